# ----------------------------------------------------------------------------
# clocks.mk : clock targets of the routed layout
# ----------------------------------------------------------------------------
CLOCK_BUILD_ROOT        := $(or $(BUILD_DIR),$(BUILD),build)
CLOCK_BUILD             := $(CLOCK_BUILD_ROOT)/checks/clock_targets
CLOCK_REPORT            := $(CLOCK_BUILD_ROOT)/checks/clock_targets.rpt
CLOCK_DEF               ?= $(or $(FINAL_DEF),build/pnr/final.def)
CLOCK_SPEF              ?= $(basename $(CLOCK_DEF)).spef
CLOCK_STA               := openroad -no_init -exit
CLOCK_MODES             ?= func_hs func_ls shift
CLOCK_CORNERS           := SS FF

# Limits, each of which the environment can tighten
CLOCK_SKEW_PS           ?= 80
CLOCK_LINK_INSERTION_PS ?= 380
CLOCK_DFE_INSERTION_PS  ?= 350
CLOCK_GRAY_PS           ?= 400
CLOCK_SLVT_PERCENT      ?= 35
CLOCK_PULSE_PS          ?= 500

# The gear-switch runs give the simulated pulse beside the routed one
CLOCK_GEAR_LOGS          = $(filter-out %/case/sim.log,$(wildcard $(CLOCK_BUILD_ROOT)/checks/gear_switch/*/sim.log))

# $(1) folder of figures, $(2) report, $(3) limit overrides
clock_targets_judge = python3 checks/clocks/clock_targets.py --figures $(1) --report $(2) \
  --skew-ps $(CLOCK_SKEW_PS) --link-insertion-ps $(CLOCK_LINK_INSERTION_PS) \
  --dfe-insertion-ps $(CLOCK_DFE_INSERTION_PS) --gray-ps $(CLOCK_GRAY_PS) \
  --slvt-percent $(CLOCK_SLVT_PERCENT) --pulse-ps $(CLOCK_PULSE_PS) $(3) --gear-logs $(CLOCK_GEAR_LOGS) \
  --modes $(CLOCK_MODES)

.PHONY: check_clock_targets check_clock_targets_case

# ----------------------------------------------------------------------------
# Measurement and judgement
# ----------------------------------------------------------------------------
# One timer session a mode and corner, six side by side
check_clock_targets:
	@for file in $(CLOCK_DEF) $(CLOCK_SPEF); do \
	  test -s $$file || { echo "check_clock_targets: no $$file"; exit 1; }; \
	done
	@mkdir -p $(CLOCK_BUILD) || exit 1
	@rm -f $(CLOCK_BUILD)/*.figures $(CLOCK_BUILD)/*.sinks
	@pids=""; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) \
	      CLOCK_FIGURES=$(CLOCK_BUILD)/$${mode}_$$corner.figures \
	      $(CLOCK_STA) checks/clocks/clock_targets.tcl > $(CLOCK_BUILD)/$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!:$${mode}_$$corner"; \
	  done; \
	done; \
	status=0; \
	for item in $$pids; do \
	  wait $${item%%:*} || { echo "check_clock_targets: $${item#*:} session failed"; \
	    tail -5 $(CLOCK_BUILD)/$${item#*:}.log; status=1; }; \
	done; \
	$(call clock_targets_judge,$(CLOCK_BUILD),$(CLOCK_REPORT)) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Faulty inputs
# ----------------------------------------------------------------------------
# The measured figures are judged again. Skew that passes at the set limit
# must fail on skew alone at 10 ps, and a set with the shift FF session
# missing must stop with an error for it.
CLOCK_CASE := $(CLOCK_BUILD_ROOT)/checks/clock_targets_case

check_clock_targets_case:
	@ls $(CLOCK_BUILD)/*.figures > /dev/null 2>&1 || { echo "check_clock_targets_case: run check_clock_targets first"; exit 1; }
	@mkdir -p $(CLOCK_CASE)/missing || exit 1
	@$(call clock_targets_judge,$(CLOCK_BUILD),$(CLOCK_CASE)/base.rpt) > $(CLOCK_CASE)/base.log 2>&1; \
	 ! grep -E "^(ERROR|FAIL  skew)" $(CLOCK_CASE)/base.log || { echo "check_clock_targets_case: the measured figures fail on skew or are incomplete"; exit 1; }
	@CLOCK_SKEW_PS=10 $(MAKE) --no-print-directory -f checks/clocks/clocks.mk clock_targets_tight > $(CLOCK_CASE)/tight.log 2>&1; \
	 test $$? -ne 0 || { echo "check_clock_targets_case: a 10 ps skew limit passed"; exit 1; }
	@grep -q "^FAIL  skew " $(CLOCK_CASE)/tight.log || { echo "check_clock_targets_case: no skew failure reported"; exit 1; }
	@! grep -E "^(ERROR|FAIL  (insertion|gray|slvt))" $(CLOCK_CASE)/tight.log || { echo "check_clock_targets_case: failed for another reason"; exit 1; }
	@rm -f $(CLOCK_CASE)/missing/*
	@cp $(CLOCK_BUILD)/*.figures $(CLOCK_CASE)/missing/ && rm -f $(CLOCK_CASE)/missing/shift_FF.figures
	@$(call clock_targets_judge,$(CLOCK_CASE)/missing,$(CLOCK_CASE)/missing.rpt) > $(CLOCK_CASE)/missing.log 2>&1; \
	 test $$? -ne 0 || { echo "check_clock_targets_case: a missing session passed"; exit 1; }
	@grep -q "^ERROR shift FF: .*shift_FF.figures" $(CLOCK_CASE)/missing.log || { echo "check_clock_targets_case: missing session not reported"; exit 1; }
	@echo "check_clock_targets rejects a 10 ps skew limit and a missing session"

# The judgement alone on the measured figures, with the limits as set
.PHONY: clock_targets_tight
clock_targets_tight:
	@$(call clock_targets_judge,$(CLOCK_BUILD),$(CLOCK_CASE)/tight.rpt)
