# ----------------------------------------------------------------------------
# gating.mk : release 2.0 netlist and layout with gated register files
# ----------------------------------------------------------------------------
# Release 2.0 is the release 1.1 sources with the clock-gating patch, in a
# copy under the build folder. The layout flow runs on that copy in a build
# folder of its own, with the release's settings over the block's, so that
# the release 1.0 layout and its stamps are left as they are.
GATING_DIR        := $(BUILD_DIR)/gating
GATING_SRC        := $(GATING_DIR)/src
GATING_PATCHES    := $(ECO_PATCHES) gating/rtl.patch
GATING_SETTINGS   := gating/settings.tcl
GATING_SIGNOFF_CFG := signoff/$(TOP)_gating.toml

GATING_SRC_HASH   := $(call flow_content_hash,gating_src,$(ECO_SOURCES) $(GATING_PATCHES))
GATING_SRC_STAMP  := $(STAMP_DIR)/gating_src.$(GATING_SRC_HASH)
GATING_RTL        := $(addprefix $(GATING_SRC)/,$(RTL))
GATING_BENCH_LIST := $(GATING_DIR)/checks/iqs_tb.f
GATING_FINAL_DEF  := $(GATING_DIR)/pnr/final.def
GATING_PLACED_DEF := $(GATING_DIR)/pnr/9_detail_place.def

# Variables of every make call into the release 2.0 flow
GATING_VARS := BUILD_DIR=$(GATING_DIR) RTL_DIR=$(GATING_SRC)/rtl FLOW_SETTINGS=$(GATING_SETTINGS) \
  FLOW_INPUTS="$(GATING_SETTINGS) constraints/flow_capture.sdc" \
  RTL="$(GATING_RTL)" CLOCK_MODES="func_hs func_ls shift capture" GEAR_BENCH=$(GATING_BENCH_LIST) \
  HANDOFF_MODES="func_hs func_ls shift capture" LAYOUT_PICTURE=doc/layout_gating.png

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
$(GATING_SRC_STAMP):
	@rm -f $(STAMP_DIR)/gating_src.*
	@rm -rf $(GATING_SRC) && mkdir -p $(GATING_SRC) $(STAMP_DIR) || exit 1
	@cp -r rtl tb model models tests $(GATING_SRC) || exit 1
	@for patch in $(GATING_PATCHES); do \
	  test -f $$patch || { echo "gating: no $$patch"; exit 1; }; \
	  patch -d $(GATING_SRC) -p1 --no-backup-if-mismatch < $$patch > $(GATING_DIR)/$$(basename $$(dirname $$patch))_$$(basename $$patch .patch).log 2>&1 \
	    || { cat $(GATING_DIR)/$$(basename $$(dirname $$patch))_$$(basename $$patch .patch).log; echo "gating: $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(dir $(GATING_BENCH_LIST)) || exit 1
	@sed 's#^tb/#$(GATING_SRC)/tb/#' $(GATING_SRC)/tb/iqs_tb.f > $(GATING_BENCH_LIST)
	@echo "stage gating_src"
	@touch $@

# ----------------------------------------------------------------------------
# Flow stages on the patched copy
# ----------------------------------------------------------------------------
# The flow's own targets, run in the release 2.0 build folder
GATING_FLOW_TARGETS := synth place route_estimate cts route finish gds layout_picture handoff_case equiv \
  check_floorplan check_floorplan_case check_scan_shift check_reset_xprop check_gear_switch check_clock_targets \
  ci_checks ci_checks_case

.PHONY: gating_src $(addprefix gating_,$(GATING_FLOW_TARGETS)) gating gating_checks
gating_src: $(GATING_SRC_STAMP)

$(addprefix gating_,$(GATING_FLOW_TARGETS)): gating_%: $(GATING_SRC_STAMP)
	@$(MAKE) --no-print-directory $* $(GATING_VARS)

gating: gating_gds

# ----------------------------------------------------------------------------
# Own checks on the release 2.0 netlist
# ----------------------------------------------------------------------------
GATING_OWN_CHECKS := check_floorplan check_scan_shift check_reset_xprop check_gear_switch check_clock_targets

gating_checks: gating_gds
	@status=0
	for check in $(GATING_OWN_CHECKS); do
	  $(MAKE) --no-print-directory $$check $(GATING_VARS) CHECK_LAYOUT_DEF=$(GATING_FINAL_DEF) \
	    || { echo "gating_checks: $$check failed"; status=1; }
	done
	exit $$status

# ----------------------------------------------------------------------------
# Gate enable timing
# ----------------------------------------------------------------------------
# One timer session a mode and corner on the routed layout, side by side.
# The case runs on the release 1.2 layout, which has no gates, and must be
# rejected for it.
GATE_BUILD   := $(GATING_DIR)/checks/gate_enables
GATE_MODES   := func_hs func_ls shift capture
GATE_CORNERS := SS FF

# $(1) DEF, $(2) output folder, $(3) modes, $(4) corners
gate_enables_run = mkdir -p $(2) && rm -f $(2)/*; \
	pids=""; \
	for mode in $(3); do for corner in $(4); do \
	  GATE_MODE=$$mode GATE_CORNER=$$corner GATE_DEF=$(1) GATE_SPEF=$(basename $(1)).spef \
	    GATE_FIGURES=$(2)/$${mode}_$$corner.figures openroad -no_init -exit gating/gate_enables.tcl \
	    > $(2)/$${mode}_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid; done; \
	python3 gating/gate_enables.py --figures $(2) --report $(2)/gate_enables.rpt --modes $(3) --corners $(4)

.PHONY: gating_enables gating_enables_case
gating_enables: gating_gds
	@$(call gate_enables_run,$(GATING_FINAL_DEF),$(GATE_BUILD),$(GATE_MODES),$(GATE_CORNERS))

gating_enables_case: $(CAPTURE_GDS_STAMP)
	@$(call gate_enables_run,$(CAPTURE_FINAL_DEF),$(GATE_BUILD)_case,func_hs,SS) > /dev/null; \
	 test $$? -eq 1 || { echo "gating_enables_case: the release 1.2 layout passed"; exit 1; }
	@grep -q "has no register-file clock gate" $(GATE_BUILD)_case/func_hs_SS.log \
	  || { echo "gating_enables_case: the missing gates were not reported"; exit 1; }
	@echo "gate enable check rejects a layout without register-file clock gates"

# ----------------------------------------------------------------------------
# Hand-off views of release 2.0
# ----------------------------------------------------------------------------
# The hand-off runs on the release 2.0 layout with all four modes, after the
# release 1.2 hand-off that it is compared with. The layout must be built
# and current, which its content-hashed GDS stamp shows, and that stamp is
# held with -o, so that the hand-off never starts the release 2.0 flow. The
# clock gates add no port, so the abstract and pin file must equal release
# 1.2's, which holds the outline, every pin with its layer and place, and
# the pins' order.
GATING_HANDOFF_DIR := $(GATING_DIR)/handoff
GATING_SAME_VIEWS  := bindweed_iqs.lef bindweed_iqs.pins

.PHONY: gating_handoff
gating_handoff: $(GATING_SRC_STAMP)
	@stamp=$$($(MAKE) --no-print-directory -s --eval 'gating_gds_stamp: ; @echo $$(GDS_STAMP)' gating_gds_stamp $(GATING_VARS))
	if [ -z "$$stamp" ] || [ ! -f "$$stamp" ]; then
	  echo "FAIL  the release 2.0 layout is not built or not current (no stamp '$$stamp'), run make gating first"; exit 1
	fi

	$(MAKE) --no-print-directory capture_handoff || exit 1
	$(MAKE) --no-print-directory -o $$stamp handoff $(GATING_VARS) || exit 1

	status=0
	for view in $(GATING_SAME_VIEWS); do
	  if cmp -s $(CAPTURE_HANDOFF_DIR)/$$view $(GATING_HANDOFF_DIR)/$$view; then
	    echo "PASS  $$view equals release 1.2's"
	  else
	    echo "FAIL  $$view differs from release 1.2's"
	    diff $(CAPTURE_HANDOFF_DIR)/$$view $(GATING_HANDOFF_DIR)/$$view | head -10
	    status=1
	  fi
	done
	exit $$status

# ----------------------------------------------------------------------------
# Register-file gate check against hand mutants
# ----------------------------------------------------------------------------
include gating/gate_mutants.mk
