# ----------------------------------------------------------------------------
# frames_wrap.mk : FRAMES across its wrap on preloaded RTL
# ----------------------------------------------------------------------------
ifndef SIM_RUN
include tools/sim.mk
endif

# The sign-off bench may not reach into the design, so this check runs
# outside it. A bound module sets the FRAMES counter just below the wrap
# after the first link reset, and the workload run counts every frame across
# it. FRAMES_WRAP_RTL is the RTL folder of a release: rtl for release 1.0,
# $(GATING_SRC)/rtl for release 2.0.
FRAMES_WRAP_RTL       ?= rtl
FRAMES_WRAP_BUILD     := $(or $(BUILD_DIR),$(BUILD),build)/checks/frames_wrap
FRAMES_WRAP_NAME       = $(subst /,_,$(patsubst $(or $(BUILD_DIR),$(BUILD),build)/%,%,$(FRAMES_WRAP_RTL)))
FRAMES_WRAP_PRELOADER := checks/frames_wrap/frames_preload.sv
FRAMES_WRAP_PRELOAD   := fffffff9
FRAMES_WRAP_RUN       := +test=workload +frames_preload=$(FRAMES_WRAP_PRELOAD) +period_ns=1.0
FRAMES_WRAP_TIMEOUT   := timeout 600
FRAMES_WRAP_FILES      = $(addprefix $(1)/,$(notdir $(RTL)))

.PHONY: frames_wrap frames_wrap_case

# The restart epoch has no reset, and a four-state run never brings the link
# up, so every register starts at zero.
# $(1) work folder, $(2) RTL folder, $(3) preload module or nothing
define frames_wrap_run
	@for file in $(call FRAMES_WRAP_FILES,$(2)) $(CHECK_MODELS) $(3); do \
	  test -f $$file || { echo "frames_wrap: no $$file"; exit 1; }; \
	done
	@mkdir -p $(1) || exit 1
	@$(FRAMES_WRAP_TIMEOUT) $(SIM_RUN) $(SIM_ZERO_START) $(call SIM_TOP,iqs_tb) $(call SIM_OPTION_FILE,tb/iqs_tb.f) $(3) \
	  $(call FRAMES_WRAP_FILES,$(2)) $(CHECK_MODELS) $(FRAMES_WRAP_RUN) > $(1)/sim.log 2>&1; \
	  grep -q "^BENCH \(PASS\|FAIL\)" $(1)/sim.log || { tail -20 $(1)/sim.log; echo "frames_wrap: the run gave no verdict"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
frames_wrap:
	$(call frames_wrap_run,$(FRAMES_WRAP_BUILD)/$(FRAMES_WRAP_NAME),$(FRAMES_WRAP_RTL),$(FRAMES_WRAP_PRELOADER))
	@log=$(FRAMES_WRAP_BUILD)/$(FRAMES_WRAP_NAME)/sim.log; \
	grep -E "frames preload|^FRAMES|^BENCH FAIL" $$log; \
	if grep -q "^BENCH FAIL" $$log || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || ! grep -q "^FRAMES wrap: preload" $$log; then \
	  echo "frames_wrap: FAIL on $(FRAMES_WRAP_RTL)"; exit 1; \
	fi; \
	echo "frames_wrap: PASS on $(FRAMES_WRAP_RTL)"

# ----------------------------------------------------------------------------
# Faulty inputs
# ----------------------------------------------------------------------------
# A copy of the RTL whose counter stops at 0xFFFF_FFFF must fail at the wrap,
# and a run without the preload module must fail at the first read.
FRAMES_WRAP_CASE      := $(FRAMES_WRAP_BUILD)/case
FRAMES_WRAP_CASE_RTL  := $(FRAMES_WRAP_CASE)/rtl

frames_wrap_case:
	@rm -rf $(FRAMES_WRAP_CASE) && mkdir -p $(FRAMES_WRAP_CASE_RTL) || exit 1
	@cp $(call FRAMES_WRAP_FILES,$(FRAMES_WRAP_RTL)) $(FRAMES_WRAP_CASE_RTL)/ || exit 1
	@sed -i -E "s/(frames_closed +<= )frames_closed \+ 32'd1;/\1frames_closed + 32'(~\&frames_closed);/" \
	  $(FRAMES_WRAP_CASE_RTL)/iqs_framer.sv
	@! cmp -s $(FRAMES_WRAP_RTL)/iqs_framer.sv $(FRAMES_WRAP_CASE_RTL)/iqs_framer.sv \
	  || { echo "frames_wrap_case: the saturating counter was not planted"; exit 1; }
	$(call frames_wrap_run,$(FRAMES_WRAP_CASE)/saturating,$(FRAMES_WRAP_CASE_RTL),$(FRAMES_WRAP_PRELOADER))
	$(call frames_wrap_run,$(FRAMES_WRAP_CASE)/no_preload,$(FRAMES_WRAP_RTL),)
	@status=0; \
	expect_failure() { \
	  local name=$$1 message=$$2 log=$(FRAMES_WRAP_CASE)/$$1/sim.log; \
	  if ! grep -q "^BENCH FAIL" $$log; then echo "frames_wrap_case: $$name passed"; status=1; \
	  elif ! grep -qE "$$message" $$log; then \
	    echo "frames_wrap_case: $$name failed for another reason:"; grep "^BENCH FAIL" $$log | head -5; status=1; \
	  else echo "frames_wrap_case: $$name rejected: $$(grep -m 1 -E "$$message" $$log)"; fi; \
	}; \
	expect_failure saturating "FRAMES reads ffffffff after [0-9]+ frames from $(FRAMES_WRAP_PRELOAD), expected 00000000"; \
	expect_failure no_preload "the preload of $(FRAMES_WRAP_PRELOAD) did not take"; \
	exit $$status

# ----------------------------------------------------------------------------
# Every release
# ----------------------------------------------------------------------------
# Release 1.0, releases 1.1 and 1.2 (one RTL), release 2.0, and releases
# 3.0 and 4.1 with the split counter
.PHONY: frames_wraps
frames_wraps: $(ECO_SRC_STAMP) $(GATING_SRC_STAMP) $(SPEED_SRC_STAMP) $(RESPIN_SRC_STAMP)
	@status=0
	for rtl in rtl $(ECO_SRC)/rtl $(GATING_SRC)/rtl; do
	  $(MAKE) --no-print-directory frames_wrap FRAMES_WRAP_RTL=$$rtl || status=1
	done
	for rtl in $(SPEED_SRC)/rtl $(RESPIN_SRC)/rtl; do
	  $(MAKE) --no-print-directory frames_wrap FRAMES_WRAP_RTL=$$rtl FRAMES_WRAP_PRELOADER=$(FRAMES_WRAP_SPLIT_PRELOADER) || status=1
	done
	$(MAKE) --no-print-directory frames_wrap_split_case || status=1
	exit $$status

# ----------------------------------------------------------------------------
# Release 3.0 split counter
# ----------------------------------------------------------------------------
# A copy of the release 3.0 RTL whose high half never steps must fail at the
# wrap with the split preload. It is the sign-off's default-draw mutant 8 of
# the release 3.0 sources, which the saturation phase of the sign-off bench
# also catches from release 3.0.1, after 65,536 frames.
FRAMES_WRAP_SPLIT_PRELOADER := checks/frames_wrap/frames_preload_split.sv
FRAMES_WRAP_SPLIT_CASE      := $(FRAMES_WRAP_BUILD)/split_case
FRAMES_WRAP_SPLIT_CASE_RTL  := $(FRAMES_WRAP_SPLIT_CASE)/rtl

.PHONY: frames_wrap_split_case
frames_wrap_split_case: $(SPEED_SRC_STAMP)
	@rm -rf $(FRAMES_WRAP_SPLIT_CASE) && mkdir -p $(FRAMES_WRAP_SPLIT_CASE_RTL) || exit 1
	@cp $(call FRAMES_WRAP_FILES,$(SPEED_SRC)/rtl) $(FRAMES_WRAP_SPLIT_CASE_RTL)/ || exit 1
	@sed -i -E "s/if \(frames_low_full\) begin/if (1'b0 \&\& frames_low_full) begin/" \
	  $(FRAMES_WRAP_SPLIT_CASE_RTL)/iqs_framer.sv
	@! cmp -s $(SPEED_SRC)/rtl/iqs_framer.sv $(FRAMES_WRAP_SPLIT_CASE_RTL)/iqs_framer.sv \
	  || { echo "frames_wrap_split_case: the stuck high half was not planted"; exit 1; }
	$(call frames_wrap_run,$(FRAMES_WRAP_SPLIT_CASE)/stuck_high,$(FRAMES_WRAP_SPLIT_CASE_RTL),$(FRAMES_WRAP_SPLIT_PRELOADER))
	@log=$(FRAMES_WRAP_SPLIT_CASE)/stuck_high/sim.log; \
	if ! grep -q "^BENCH FAIL" $$log; then echo "frames_wrap_split_case: the stuck high half passed"; exit 1; fi; \
	if ! grep -qE "FRAMES reads ffff0000 after [0-9]+ frames from $(FRAMES_WRAP_PRELOAD), expected 00000000" $$log; then \
	  echo "frames_wrap_split_case: failed for another reason:"; grep "^BENCH FAIL" $$log | head -5; exit 1; fi; \
	echo "frames_wrap_split_case: stuck high half rejected: $$(grep -m 1 -E 'FRAMES reads ffff0000' $$log)"
