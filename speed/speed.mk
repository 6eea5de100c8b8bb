# ----------------------------------------------------------------------------
# speed.mk : release 3.0, the 1.2 GHz speed grade, netlist and layout
# ----------------------------------------------------------------------------
# Release 3.0 is the release 2.0 sources (release 1.1 and 2.0 patches) with
# the release 3.0 patch, in a copy under the build folder, taken through the
# whole flow at a high-gear period of 833.3 ps with the constraints under
# speed/constraints and the settings of speed/settings.tcl.
SPEED_DIR          ?= $(BUILD_DIR)/speed
SPEED_SRC          := $(SPEED_DIR)/src
SPEED_RTL_PATCH    ?= speed/rtl.patch
SPEED_PATCHES      := $(GATING_PATCHES) $(SPEED_RTL_PATCH)
SPEED_SETTINGS     := speed/settings.tcl
SPEED_SDC_DIR      := speed/constraints
SPEED_SIGNOFF_CFG  := signoff/$(TOP)_speed.toml
SPEED_PERIOD_NS    := 0.8333

SPEED_SRC_HASH     := $(call flow_content_hash,speed_src,$(ECO_SOURCES) $(SPEED_PATCHES))
SPEED_SRC_STAMP    := $(STAMP_DIR)/speed_src.$(SPEED_SRC_HASH)
SPEED_RTL          := $(addprefix $(SPEED_SRC)/,$(RTL))
SPEED_BENCH_LIST   := $(SPEED_DIR)/checks/iqs_tb.f
SPEED_FINAL_DEF    := $(SPEED_DIR)/pnr/final.def
SPEED_PLACED_DEF   := $(SPEED_DIR)/pnr/9_detail_place.def

# Variables of every make call into the release 3.0 flow
SPEED_VARS := BUILD_DIR=$(SPEED_DIR) RTL_DIR=$(SPEED_SRC)/rtl FLOW_SETTINGS=$(SPEED_SETTINGS) \
  FLOW_SDC=$(SPEED_SDC_DIR)/flow.sdc MODE_SDC_DIR=$(SPEED_SDC_DIR) \
  FLOW_INPUTS="$(SPEED_SETTINGS) $(GATING_SETTINGS) $(SPEED_SDC_DIR)/flow_capture.sdc" \
  RTL="$(SPEED_RTL)" CLOCK_MODES="func_hs func_ls shift capture" GEAR_BENCH=$(SPEED_BENCH_LIST) \
  GEAR_PERIOD_NS=$(SPEED_PERIOD_NS) GEAR_PRECISION=10fs CLOCK_PULSE_PS=416.65 \
  HANDOFF_MODES="func_hs func_ls shift capture" LAYOUT_PICTURE=doc/layout_speed.png

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
$(SPEED_SRC_STAMP):
	@rm -f $(STAMP_DIR)/speed_src.*
	@rm -rf $(SPEED_SRC) && mkdir -p $(SPEED_SRC) $(STAMP_DIR) || exit 1
	@cp -r rtl tb model models tests $(SPEED_SRC) || exit 1
	@for patch in $(SPEED_PATCHES); do \
	  test -f $$patch || { echo "speed: no $$patch"; exit 1; }; \
	  log=$(SPEED_DIR)/$$(basename $$(dirname $$patch))_$$(basename $$patch .patch).log; \
	  patch -d $(SPEED_SRC) -p1 --no-backup-if-mismatch < $$patch > $$log 2>&1 \
	    || { cat $$log; echo "speed: $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(dir $(SPEED_BENCH_LIST)) || exit 1
	@sed 's#^tb/#$(SPEED_SRC)/tb/#' $(SPEED_SRC)/tb/iqs_tb.f > $(SPEED_BENCH_LIST)
	@echo "stage speed_src"
	@touch $@

# ----------------------------------------------------------------------------
# Flow stages on the patched copy
# ----------------------------------------------------------------------------
SPEED_FLOW_TARGETS := synth place route_estimate cts global_route route finish gds layout_picture handoff_case equiv \
  check_floorplan check_floorplan_case check_scan_shift check_reset_xprop check_gear_switch check_clock_targets \
  check_gear_switch_case check_gear_switch_precision_case ci_checks ci_checks_case 10_cts 11_global_route \
  12_detail_route 13_finish

.PHONY: speed_src $(addprefix speed_,$(SPEED_FLOW_TARGETS)) speed speed_checks
speed_src: $(SPEED_SRC_STAMP)

$(addprefix speed_,$(SPEED_FLOW_TARGETS)): speed_%: $(SPEED_SRC_STAMP)
	@$(MAKE) --no-print-directory $* $(SPEED_VARS)

speed: speed_gds

# ----------------------------------------------------------------------------
# Measurement at 833.3 ps (run r23)
# ----------------------------------------------------------------------------
# The release 2.0 sources, without the release 3.0 patch, synthesized and
# placed at 833.3 ps on the release 2.0 floorplan in a folder of their own,
# and the release 2.0 routed layout timed again at 833.3 ps in every mode
# at SS and FF. Each failing setup endpoint is sorted by unit and cause.
MEASURE_DIR    := $(BUILD_DIR)/speed_measure
MEASURE_MODES  := func_hs func_ls shift capture
MEASURE_CORNERS := SS FF

# $(1) DEF, $(2) SPEF or "placement", $(3) output folder, $(4) slack below
# which endpoints are sorted
speed_paths_run = mkdir -p $(3) && rm -f $(3)/*; \
	pids=""; \
	for mode in $(MEASURE_MODES); do for corner in $(MEASURE_CORNERS); do \
	  PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_DEF=$(1) PATHS_SPEF=$(2) PATHS_SDC=$(SPEED_SDC_DIR)/$$mode.sdc \
	    PATHS_OUT=$(3)/$${mode}_$$corner.tsv openroad -no_init -exit speed/measure_paths.tcl \
	    > $(3)/$${mode}_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { echo "speed_measure: a timer session failed, see $(3)"; exit 1; }; \
	python3 speed/measure_classes.py --folder $(3) --report $(3)/classes.rpt --below $(4)

.PHONY: speed_measure speed_measure_routed speed_measure_placed
speed_measure_routed: gating_gds
	@$(call speed_paths_run,$(GATING_FINAL_DEF),$(basename $(GATING_FINAL_DEF)).spef,$(MEASURE_DIR)/routed,0)

speed_measure_placed:
	@$(MAKE) --no-print-directory speed_place SPEED_DIR=$(MEASURE_DIR)/build SPEED_RTL_PATCH=
	@$(call speed_paths_run,$(MEASURE_DIR)/build/pnr/9_detail_place.def,placement,$(MEASURE_DIR)/placed,100)

speed_measure: speed_measure_routed speed_measure_placed

# ----------------------------------------------------------------------------
# Release 3.0 bench at a chosen high-gear period
# ----------------------------------------------------------------------------
# Every run of the release 3.0 configuration with +period_ns last, as the
# sign-off gives it, built at the configuration's time precision (10 fs),
# from the copy's folder, where each run finds its data. Each run prints
# the period that it ran.
SPEED_BENCH_NS     ?= $(SPEED_PERIOD_NS)
SPEED_BENCH_DIR    := $(SPEED_DIR)/bench
SPEED_BENCH_BIN    := $(SPEED_BENCH_DIR)/obj/iqs_tb
SPEED_BENCH_LOGS   := $(SPEED_BENCH_DIR)/$(SPEED_BENCH_NS)
SPEED_TIMESCALE    := $(shell python3 -c 'import json; print(json.load(open("speed/design.json"))["bench"]["timescale"])')
SPEED_DEFINES      := $(shell python3 -c 'import json; print(" ".join("-D" + d for d in json.load(open("speed/design.json"))["bench"]["defines"]))')

$(SPEED_BENCH_BIN): $(SPEED_SRC_STAMP) speed/design.json
	@mkdir -p $(SPEED_BENCH_DIR)
	files=$$(python3 -c 'import json; d = json.load(open("speed/design.json")); print(" ".join(d["bench"]["files"] + d["files"]))' \
	  | sed 's#build/speed/#$(SPEED_DIR)/#g')
	verilator --binary --timing --timescale $(SPEED_TIMESCALE) $(SPEED_DEFINES) -Wno-fatal --top iqs_tb -Mdir $(SPEED_BENCH_DIR)/obj \
	  $$files $(addprefix $(SPEED_SRC)/,$(MODELS)) -o iqs_tb -j 4 > $(SPEED_BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(SPEED_BENCH_DIR)/build.log; exit 1; }

.PHONY: speed_bench
speed_bench: $(SPEED_BENCH_BIN)
	@status=0
	mkdir -p $(SPEED_BENCH_LOGS)
	python3 -c 'import json; print("\n".join(json.load(open("speed/design.json"))["bench"]["plusargs"]))' > $(SPEED_BENCH_LOGS)/runs.txt
	echo "release 3.0 bench, high-gear period $(SPEED_BENCH_NS) ns, time precision $(SPEED_TIMESCALE)"
	number=0
	while read -r run; do
	  number=$$((number + 1))
	  log=$(abspath $(SPEED_BENCH_LOGS))/run$$number.log
	  (cd $(SPEED_SRC) && timeout 300 $(abspath $(SPEED_BENCH_BIN)) $$run +period_ns=$(SPEED_BENCH_NS)) > $$log 2>&1
	  period=$$(grep -m 1 -oE 'lclk_hs period [0-9.]+ ns' $$log)
	  result=$$(grep -E '^(BENCH|FIGURE)' $$log | tr '\n' ' ')
	  printf '%-28s %-26s %s\n' "$$run" "$$period" "$$result"
	  [[ -n "$$period" && "$$(grep '^BENCH' $$log | tail -n 1)" == "BENCH PASS" && "$$result" != *"BENCH FAIL"* ]] || status=1
	done < $(SPEED_BENCH_LOGS)/runs.txt
	exit $$status

# ----------------------------------------------------------------------------
# Own checks on the release 3.0 netlist and layout
# ----------------------------------------------------------------------------
# The gear switch runs at 833.3 ps with 10 fs precision and holds every
# phy_clk pulse to half the faster gear period, 416.65 ps.
SPEED_OWN_CHECKS := check_floorplan check_scan_shift check_reset_xprop check_gear_switch check_clock_targets
SPEED_CASES      := check_floorplan_case check_gear_switch_case check_gear_switch_precision_case

speed_checks: speed_gds
	@status=0
	for check in $(SPEED_OWN_CHECKS); do
	  $(MAKE) --no-print-directory $$check $(SPEED_VARS) CHECK_LAYOUT_DEF=$(SPEED_FINAL_DEF) \
	    || { echo "speed_checks: $$check failed"; status=1; }
	done
	for check in $(SPEED_CASES); do
	  $(MAKE) --no-print-directory $$check $(SPEED_VARS) || { echo "speed_checks: $$check failed"; status=1; }
	done
	exit $$status

# Register-file gate enables at SS and FF in every mode
SPEED_GATE_BUILD := $(SPEED_DIR)/checks/gate_enables

.PHONY: speed_enables
speed_enables: speed_gds
	@export MODE_SDC_DIR=$(SPEED_SDC_DIR); \
	 $(call gate_enables_run,$(SPEED_FINAL_DEF),$(SPEED_GATE_BUILD),$(GATE_MODES),$(GATE_CORNERS))

# ----------------------------------------------------------------------------
# Hand-off views of release 3.0
# ----------------------------------------------------------------------------
# Written from the release 3.0 layout with its own mode constraints, after
# the release 2.0 hand-off, whose abstract and pin file they must equal.
SPEED_HANDOFF_DIR := $(SPEED_DIR)/handoff

.PHONY: speed_handoff
speed_handoff: $(SPEED_SRC_STAMP)
	@stamp=$$($(MAKE) --no-print-directory -s --eval 'speed_gds_stamp: ; @echo $$(GDS_STAMP)' speed_gds_stamp $(SPEED_VARS))
	if [ -z "$$stamp" ] || [ ! -f "$$stamp" ]; then
	  echo "FAIL  the release 3.0 layout is not built or not current (no stamp '$$stamp'), run make speed first"; exit 1
	fi

	$(MAKE) --no-print-directory gating_handoff || exit 1
	$(MAKE) --no-print-directory -o $$stamp handoff $(SPEED_VARS) || exit 1

	status=0
	for view in $(GATING_SAME_VIEWS); do
	  if cmp -s $(GATING_HANDOFF_DIR)/$$view $(SPEED_HANDOFF_DIR)/$$view; then
	    echo "PASS  $$view equals release 2.0's"
	  else
	    echo "FAIL  $$view differs from release 2.0's"
	    diff $(GATING_HANDOFF_DIR)/$$view $(SPEED_HANDOFF_DIR)/$$view | head -10
	    status=1
	  fi
	done
	exit $$status
