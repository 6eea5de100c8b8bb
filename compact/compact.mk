# ----------------------------------------------------------------------------
# compact.mk : release 4.0, the compact derivative, layout and checks
# ----------------------------------------------------------------------------
# Release 4.0 is the release 3.0 netlist in a 16,000 um2 outline with spare
# cells. Its synthesis is a copy of release 3.0's, so that the netlist is
# exactly the one signed off there, and the layout flow runs from the
# floorplan on in a build folder of its own with compact/settings.tcl.
COMPACT_DIR          := $(BUILD_DIR)/compact
COMPACT_SETTINGS     ?= compact/settings.tcl
COMPACT_SIGNOFF_CFG  := signoff/$(TOP)_compact.toml
COMPACT_FINAL_DEF    := $(COMPACT_DIR)/pnr/final.def
COMPACT_PLACED_DEF   := $(COMPACT_DIR)/pnr/9_detail_place.def
COMPACT_INPUTS       := compact/settings.tcl compact/measure.tcl $(SPEED_SETTINGS) $(GATING_SETTINGS) \
  $(SPEED_SDC_DIR)/flow_capture.sdc

# Floorplan check of release 4.0: the utilization window around its own
# starting utilization (63.6 %, 4 points below to 16 points above, the rule
# that gave 50 to 70 % around 54 %), and the spare rule with the areas of
# compact/settings.tcl, read from it by flow/spare_areas.py (an empty answer
# fails the rule's spare count), and the fences of the placement stage
COMPACT_SPARE_AREAS     = $(shell python3 flow/spare_areas.py $(COMPACT_SETTINGS))
COMPACT_FLOORPLAN_ARGS := --min-utilization 0.60 --max-utilization 0.80 \
  $(addprefix --spare-area ,$(COMPACT_SPARE_AREAS)) \
  --port-register-ports phy_tx_data* phy_tx_sop phy_tx_eop phy_tx_abort phy_tx_valid phy_tx_ready

# Variables of every make call into the release 4.0 flow
compact_vars = BUILD_DIR=$(1) RTL_DIR=$(SPEED_SRC)/rtl FLOW_SETTINGS=$(2) \
  FLOW_SDC=$(SPEED_SDC_DIR)/flow.sdc MODE_SDC_DIR=$(SPEED_SDC_DIR) FLOW_INPUTS="$(COMPACT_INPUTS)" \
  RTL="$(SPEED_RTL)" CLOCK_MODES="func_hs func_ls shift capture" GEAR_BENCH=$(SPEED_BENCH_LIST) \
  GEAR_PERIOD_NS=$(SPEED_PERIOD_NS) GEAR_PRECISION=10fs CLOCK_PULSE_PS=416.65 \
  HANDOFF_MODES="func_hs func_ls shift capture" LAYOUT_PICTURE=doc/layout_compact.png \
  FLOORPLAN_CHECK_ARGS="$(COMPACT_FLOORPLAN_ARGS)"
COMPACT_VARS := $(call compact_vars,$(COMPACT_DIR),$(COMPACT_SETTINGS))

# ----------------------------------------------------------------------------
# Netlist of release 3.0
# ----------------------------------------------------------------------------
# The synthesis folder and its stamp are copied, so the flow below finds its
# netlist current and starts at the floorplan. A new release 3.0 netlist
# replaces the copy and every stage after it.
# $(1) build folder
compact_netlist = $(MAKE) --no-print-directory speed_synth || exit 1; \
	stamp=$$(ls $(SPEED_DIR)/stamps/synth.* 2>/dev/null | head -n 1); \
	test -n "$$stamp" || { echo "compact: no release 3.0 synthesis stamp"; exit 1; }; \
	if [ ! -f $(1)/stamps/$$(basename $$stamp) ] || ! cmp -s $(SPEED_DIR)/synth/$(TOP).v $(1)/synth/$(TOP).v; then \
	  rm -rf $(1)/synth $(1)/stamps && mkdir -p $(1)/stamps && cp -a $(SPEED_DIR)/synth $(1)/synth \
	    && touch $(1)/stamps/$$(basename $$stamp) && echo "stage compact_netlist"; \
	fi

.PHONY: compact_netlist
compact_netlist: $(SPEED_SRC_STAMP)
	@$(call compact_netlist,$(COMPACT_DIR))

# ----------------------------------------------------------------------------
# Measurement in the new outline
# ----------------------------------------------------------------------------
# The release 3.0 netlist and settings in the release 4.0 outline, with the
# placement density that the outline needs, to global route
COMPACT_MEASURE_DIR  := $(BUILD_DIR)/compact_measure
COMPACT_MEASURE_VARS := $(call compact_vars,$(COMPACT_MEASURE_DIR),compact/measure.tcl)

.PHONY: compact_measure
compact_measure: $(SPEED_SRC_STAMP)
	@$(call compact_netlist,$(COMPACT_MEASURE_DIR))
	$(MAKE) --no-print-directory place route_estimate 11_global_route $(COMPACT_MEASURE_VARS)

# Later stages of the measurement layout, for comparison only
compact_measure_%: $(SPEED_SRC_STAMP)
	@$(MAKE) --no-print-directory $* $(COMPACT_MEASURE_VARS)

# The release 4.0 settings without spare cells, to GDS, for comparison only
COMPACT_NOSPARES_DIR  := $(BUILD_DIR)/compact_nospares
COMPACT_NOSPARES_VARS := $(call compact_vars,$(COMPACT_NOSPARES_DIR),compact/nospares.tcl)

.PHONY: compact_nospares
compact_nospares: $(SPEED_SRC_STAMP)
	@$(call compact_netlist,$(COMPACT_NOSPARES_DIR))
	$(MAKE) --no-print-directory gds $(COMPACT_NOSPARES_VARS) FLOW_INPUTS="$(COMPACT_INPUTS) compact/nospares.tcl"

# ----------------------------------------------------------------------------
# Flow stages of release 4.0
# ----------------------------------------------------------------------------
COMPACT_FLOW_TARGETS := place route_estimate cts global_route route finish gds layout_picture handoff_case equiv \
  check_floorplan check_floorplan_case check_scan_shift check_reset_xprop check_gear_switch check_clock_targets \
  check_gear_switch_case check_gear_switch_precision_case ci_checks ci_checks_case 4_pdn 10_cts 11_global_route \
  12_detail_route 13_finish

.PHONY: $(addprefix compact_,$(COMPACT_FLOW_TARGETS)) compact
$(addprefix compact_,$(COMPACT_FLOW_TARGETS)): compact_%: compact_netlist
	@$(MAKE) --no-print-directory $* $(COMPACT_VARS)

compact: compact_gds

# ----------------------------------------------------------------------------
# Own checks on the release 4.0 netlist and layout
# ----------------------------------------------------------------------------
# The checks of release 3.0, with the floorplan check's spare rule, and the
# equivalence of the final netlist beside the placed one
COMPACT_OWN_CHECKS := check_floorplan check_scan_shift check_reset_xprop check_gear_switch check_clock_targets
COMPACT_CASES      := check_floorplan_case check_gear_switch_case check_gear_switch_precision_case

.PHONY: compact_checks compact_enables compact_equiv_final compact_spares_case compact_spare_list_case
compact_checks: compact_gds
	@status=0
	for check in $(COMPACT_OWN_CHECKS); do
	  $(MAKE) --no-print-directory $$check $(COMPACT_VARS) CHECK_LAYOUT_DEF=$(COMPACT_FINAL_DEF) \
	    || { echo "compact_checks: $$check failed"; status=1; }
	done
	for check in $(COMPACT_CASES); do
	  $(MAKE) --no-print-directory $$check $(COMPACT_VARS) || { echo "compact_checks: $$check failed"; status=1; }
	done
	$(MAKE) --no-print-directory compact_spares_case || status=1
	$(MAKE) --no-print-directory compact_spare_list_case || status=1
	exit $$status

# Register-file gate enables at SS and FF in every mode
COMPACT_GATE_BUILD := $(COMPACT_DIR)/checks/gate_enables

compact_enables: compact_gds
	@export MODE_SDC_DIR=$(SPEED_SDC_DIR); \
	 $(call gate_enables_run,$(COMPACT_FINAL_DEF),$(COMPACT_GATE_BUILD),$(GATE_MODES),$(GATE_CORNERS))

# The final netlist, spare cells included, proved equal to the RTL
compact_equiv_final: compact_gds
	@$(MAKE) --no-print-directory equiv $(COMPACT_VARS) EQUIV_ODB=$(COMPACT_DIR)/pnr/final.odb \
	  EQUIV_DIR=$(COMPACT_DIR)/equiv_final

# A placement whose spare flops hang on a gated leaf and in a scan chain,
# with a spare input left open, a spare left movable and one inside the
# link clock root fence, must fail the spare rule for each fault
SPARES_CASE := tests/cases/spares_bad

compact_spares_case:
	@mkdir -p $(COMPACT_DIR) || exit 1
	@python3 flow/check_floorplan.py --def $(SPARES_CASE)/placed.def --chains $(SPARES_CASE)/scan_chains.json \
	  $(COMPACT_FLOORPLAN_ARGS) > $(COMPACT_DIR)/spares_case.log 2>&1; test $$? -eq 1 \
	  || { cat $(COMPACT_DIR)/spares_case.log; echo "compact_spares_case: the faulty spares passed"; exit 1; }
	@for fault in "spare clocks .*spare_01_flop0 on dfe behind a gate" "spare scan .*spare_01_flop1" \
	              "spare ties .*spare_01_nand/B" "spare fixed .*spare_01_inv" \
	              "spare fences .*spare_02_tie in the link clock root fence"; do \
	  grep -qE "^FAIL  $$fault" $(COMPACT_DIR)/spares_case.log \
	    || { cat $(COMPACT_DIR)/spares_case.log; echo "compact_spares_case: not rejected: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan rejects $(SPARES_CASE)"

# ----------------------------------------------------------------------------
# Hand-off views of release 4.0
# ----------------------------------------------------------------------------
# The views of every release, with the spare-cell list: each spare's master
# and place, and for each flop its leaf net and, in each gear, its clock and
# rise arrival at the clock pin, late at SS and early at FF, from one timer
# session a mode and corner.
COMPACT_HANDOFF_DIR := $(COMPACT_DIR)/handoff
COMPACT_SPARE_LIST  := $(COMPACT_HANDOFF_DIR)/$(TOP).spares
COMPACT_SPARE_MODES := func_hs func_ls

.PHONY: compact_handoff compact_spare_list
compact_handoff: compact_netlist
	@stamp=$$($(MAKE) --no-print-directory -s --eval 'compact_gds_stamp: ; @echo $$(GDS_STAMP)' compact_gds_stamp $(COMPACT_VARS))
	if [ -z "$$stamp" ] || [ ! -f "$$stamp" ]; then
	  echo "FAIL  the release 4.0 layout is not built or not current (no stamp '$$stamp'), run make compact first"; exit 1
	fi
	$(MAKE) --no-print-directory -o $$stamp handoff $(COMPACT_VARS) || exit 1
	$(MAKE) --no-print-directory compact_spare_list

compact_spare_list:
	@mkdir -p $(COMPACT_HANDOFF_DIR)/work || exit 1
	pids=""
	for mode in $(COMPACT_SPARE_MODES); do
	  for corner in SS FF; do
	    BUILD_DIR=$(COMPACT_DIR) FLOW_SDC=$(SPEED_SDC_DIR)/flow.sdc FLOW_SETTINGS=$(COMPACT_SETTINGS) SPARE_CORNER=$$corner \
	      SPARE_MODE=$$mode SPARE_DEF=$(COMPACT_FINAL_DEF) SPARE_SPEF=$(COMPACT_DIR)/pnr/final.spef \
	      SPARE_SDC=$(SPEED_SDC_DIR)/$$mode.sdc SPARE_OUT=$(COMPACT_HANDOFF_DIR)/work/spares_$${mode}_$$corner.txt \
	      openroad -no_init -exit flow/spare_list.tcl > $(COMPACT_HANDOFF_DIR)/work/spares_$${mode}_$$corner.log 2>&1 &
	    pids="$$pids $$!"
	  done
	done
	status=0
	for pid in $$pids; do wait $$pid || status=1; done
	test $$status -eq 0 || { tail -5 $(COMPACT_HANDOFF_DIR)/work/spares_*.log; echo "compact_spare_list: a timer session failed"; exit 1; }
	python3 flow/spare_list_merge.py --modes $(COMPACT_SPARE_MODES) --out $(COMPACT_SPARE_LIST) \
	  $(foreach mode,$(COMPACT_SPARE_MODES),$(foreach corner,SS FF,$(COMPACT_HANDOFF_DIR)/work/spares_$(mode)_$(corner).txt))

# Session lists in which one flop lost its arrival must stop the merge
SPARE_LIST_CASE := tests/cases/spare_list_bad

.PHONY: compact_spare_list_case
compact_spare_list_case:
	@mkdir -p $(COMPACT_DIR) || exit 1
	python3 flow/spare_list_merge.py --modes $(COMPACT_SPARE_MODES) --out $(COMPACT_DIR)/spare_list_case.txt \
	  $(foreach mode,$(COMPACT_SPARE_MODES),$(foreach corner,SS FF,$(SPARE_LIST_CASE)/spares_$(mode)_$(corner).txt)) \
	  > $(COMPACT_DIR)/spare_list_case.log 2>&1; test $$? -eq 1 \
	  || { cat $(COMPACT_DIR)/spare_list_case.log; echo "compact_spare_list_case: the faulty lists were merged"; exit 1; }
	grep -q "flop spare_30_flop1 without a clock or an arrival" $(COMPACT_DIR)/spare_list_case.log \
	  || { cat $(COMPACT_DIR)/spare_list_case.log; echo "compact_spare_list_case: not rejected for the lost arrival"; exit 1; }
	echo "spare_list_merge rejects $(SPARE_LIST_CASE)"

# Setup endpoints of the measurement layout below 100 ps, placed (with
# placement parasitics and ideal clocks) and routed, sorted by unit and cause
.PHONY: compact_measure_paths
compact_measure_paths:
	@$(call speed_paths_run,$(COMPACT_MEASURE_DIR)/pnr/9_detail_place.def,placement,$(COMPACT_MEASURE_DIR)/paths_placed,100)
	@$(call speed_paths_run,$(COMPACT_MEASURE_DIR)/pnr/final.def,$(COMPACT_MEASURE_DIR)/pnr/final.spef,$(COMPACT_MEASURE_DIR)/paths_routed,100)
