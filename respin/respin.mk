# ----------------------------------------------------------------------------
# respin.mk : release 4.1, the mended design in the release 4.0 outline
# ----------------------------------------------------------------------------
# Release 4.1 is the release 3.0 sources with the release 4.1 RTL and bench
# patches, synthesized with the release 3.0 script and constraints and laid
# out with the release 4.0 outline, grid and spare cells.
RESPIN_DIR          := $(BUILD_DIR)/respin
RESPIN_SRC          := $(RESPIN_DIR)/src
RESPIN_PATCHES      := $(SPEED_PATCHES) respin/rtl.patch respin/bench.patch
RESPIN_SETTINGS     ?= respin/settings.tcl
RESPIN_SIGNOFF_CFG  := signoff/$(TOP)_respin.toml
RESPIN_FINAL_DEF    := $(RESPIN_DIR)/pnr/final.def
RESPIN_PLACED_DEF   := $(RESPIN_DIR)/pnr/9_detail_place.def
RESPIN_INPUTS       := respin/settings.tcl $(COMPACT_INPUTS)

RESPIN_SRC_HASH     := $(call flow_content_hash,respin_src,$(ECO_SOURCES) $(RESPIN_PATCHES))
RESPIN_SRC_STAMP    := $(STAMP_DIR)/respin_src.$(RESPIN_SRC_HASH)
RESPIN_RTL          := $(addprefix $(RESPIN_SRC)/,$(RTL))
RESPIN_BENCH_LIST   := $(RESPIN_DIR)/checks/iqs_tb.f

# Floorplan check: the release 4.0 window and spare rule
RESPIN_FLOORPLAN_ARGS := $(COMPACT_FLOORPLAN_ARGS)

RESPIN_VARS := BUILD_DIR=$(RESPIN_DIR) RTL_DIR=$(RESPIN_SRC)/rtl FLOW_SETTINGS=$(RESPIN_SETTINGS) \
  FLOW_SDC=$(SPEED_SDC_DIR)/flow.sdc MODE_SDC_DIR=$(SPEED_SDC_DIR) FLOW_INPUTS="$(RESPIN_INPUTS)" \
  RTL="$(RESPIN_RTL)" CLOCK_MODES="func_hs func_ls shift capture" GEAR_BENCH=$(RESPIN_BENCH_LIST) \
  GEAR_PERIOD_NS=$(SPEED_PERIOD_NS) GEAR_PRECISION=10fs CLOCK_PULSE_PS=416.65 \
  HANDOFF_MODES="func_hs func_ls shift capture" LAYOUT_PICTURE=doc/layout_respin.png \
  FLOORPLAN_CHECK_ARGS="$(RESPIN_FLOORPLAN_ARGS)"

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
$(RESPIN_SRC_STAMP):
	@rm -f $(STAMP_DIR)/respin_src.*
	@rm -rf $(RESPIN_SRC) && mkdir -p $(RESPIN_SRC) $(STAMP_DIR) || exit 1
	@cp -r rtl tb model models tests $(RESPIN_SRC) || exit 1
	@for patch in $(RESPIN_PATCHES); do \
	  test -f $$patch || { echo "respin: no $$patch"; exit 1; }; \
	  log=$(RESPIN_DIR)/$$(basename $$(dirname $$patch))_$$(basename $$patch .patch).log; \
	  patch -d $(RESPIN_SRC) -p1 --no-backup-if-mismatch < $$patch > $$log 2>&1 \
	    || { cat $$log; echo "respin: $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(dir $(RESPIN_BENCH_LIST)) || exit 1
	@sed 's#^tb/#$(RESPIN_SRC)/tb/#' $(RESPIN_SRC)/tb/iqs_tb.f > $(RESPIN_BENCH_LIST)
	@echo "stage respin_src"
	@touch $@

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
RESPIN_FLOW_TARGETS := synth place route_estimate cts global_route route finish gds layout_picture handoff_case equiv \
  check_floorplan check_floorplan_case check_scan_shift check_reset_xprop check_gear_switch check_clock_targets \
  check_gear_switch_case check_gear_switch_precision_case ci_checks ci_checks_case 4_pdn 10_cts 11_global_route \
  12_detail_route 13_finish

.PHONY: respin_src $(addprefix respin_,$(RESPIN_FLOW_TARGETS)) respin respin_checks
respin_src: $(RESPIN_SRC_STAMP)

$(addprefix respin_,$(RESPIN_FLOW_TARGETS)): respin_%: $(RESPIN_SRC_STAMP)
	@$(MAKE) --no-print-directory $* $(RESPIN_VARS)

respin: respin_gds

# ----------------------------------------------------------------------------
# Bench at the release period
# ----------------------------------------------------------------------------
# Every run of the release 4.1 configuration with +period_ns last, as the
# sign-off gives it, at the configuration's time precision, from the copy's
# folder, where each run finds its data
RESPIN_BENCH_NS     ?= $(SPEED_PERIOD_NS)
RESPIN_BENCH_DIR    := $(RESPIN_DIR)/bench
RESPIN_BENCH_BIN    := $(RESPIN_BENCH_DIR)/obj/iqs_tb
RESPIN_BENCH_LOGS   := $(RESPIN_BENCH_DIR)/$(RESPIN_BENCH_NS)
RESPIN_TIMESCALE    := $(shell python3 -c 'import json; print(json.load(open("respin/design.json"))["bench"]["timescale"])')
RESPIN_DEFINES      := $(shell python3 -c 'import json; print(" ".join("-D" + d for d in json.load(open("respin/design.json"))["bench"]["defines"]))')

$(RESPIN_BENCH_BIN): $(RESPIN_SRC_STAMP) respin/design.json
	@mkdir -p $(RESPIN_BENCH_DIR)
	files=$$(python3 -c 'import json; d = json.load(open("respin/design.json")); print(" ".join(d["bench"]["files"] + d["files"]))' \
	  | sed 's#build/respin/#$(RESPIN_DIR)/#g')
	verilator --binary --timing --timescale $(RESPIN_TIMESCALE) $(RESPIN_DEFINES) -Wno-fatal --top iqs_tb -Mdir $(RESPIN_BENCH_DIR)/obj \
	  $$files $(addprefix $(RESPIN_SRC)/,$(MODELS)) -o iqs_tb -j 4 > $(RESPIN_BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(RESPIN_BENCH_DIR)/build.log; exit 1; }

.PHONY: respin_bench
respin_bench: $(RESPIN_BENCH_BIN)
	@status=0
	mkdir -p $(RESPIN_BENCH_LOGS)
	python3 -c 'import json; print("\n".join(json.load(open("respin/design.json"))["bench"]["plusargs"]))' > $(RESPIN_BENCH_LOGS)/runs.txt
	echo "release 4.1 bench, high-gear period $(RESPIN_BENCH_NS) ns, time precision $(RESPIN_TIMESCALE)"
	number=0
	while read -r run; do
	  number=$$((number + 1))
	  log=$(abspath $(RESPIN_BENCH_LOGS))/run$$number.log
	  start=$$(date +%s.%N)
	  (cd $(RESPIN_SRC) && timeout 300 $(abspath $(RESPIN_BENCH_BIN)) $$run +period_ns=$(RESPIN_BENCH_NS)) > $$log 2>&1
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc)
	  period=$$(grep -m 1 -oE 'lclk_hs period [0-9.]+ ns' $$log)
	  result=$$(grep -E '^(BENCH|FIGURE)' $$log | tr '\n' ' ')
	  printf '%-40s %5.1f s  %-26s %s\n' "$$run" "$$seconds" "$$period" "$$result"
	  [[ -n "$$period" && "$$(grep '^BENCH' $$log | tail -n 1)" == "BENCH PASS" && "$$result" != *"BENCH FAIL"* ]] || status=1
	done < $(RESPIN_BENCH_LOGS)/runs.txt
	exit $$status

# ----------------------------------------------------------------------------
# Own checks on the release 4.1 netlist and layout
# ----------------------------------------------------------------------------
RESPIN_OWN_CHECKS := check_floorplan check_scan_shift check_reset_xprop check_gear_switch check_clock_targets
RESPIN_CASES      := check_floorplan_case check_gear_switch_case check_gear_switch_precision_case

.PHONY: respin_enables respin_equiv_final
respin_checks: respin_gds
	@status=0
	for check in $(RESPIN_OWN_CHECKS); do
	  $(MAKE) --no-print-directory $$check $(RESPIN_VARS) CHECK_LAYOUT_DEF=$(RESPIN_FINAL_DEF) \
	    || { echo "respin_checks: $$check failed"; status=1; }
	done
	for check in $(RESPIN_CASES); do
	  $(MAKE) --no-print-directory $$check $(RESPIN_VARS) || { echo "respin_checks: $$check failed"; status=1; }
	done
	$(MAKE) --no-print-directory compact_spares_case || status=1
	$(MAKE) --no-print-directory compact_spare_list_case || status=1
	exit $$status

# Register-file gate enables at SS and FF in every mode
RESPIN_GATE_BUILD := $(RESPIN_DIR)/checks/gate_enables

respin_enables: respin_gds
	@export MODE_SDC_DIR=$(SPEED_SDC_DIR); \
	 $(call gate_enables_run,$(RESPIN_FINAL_DEF),$(RESPIN_GATE_BUILD),$(GATE_MODES),$(GATE_CORNERS))

# The final netlist, spare cells included, proved equal to the RTL
respin_equiv_final: respin_gds
	@$(MAKE) --no-print-directory equiv $(RESPIN_VARS) EQUIV_ODB=$(RESPIN_DIR)/pnr/final.odb \
	  EQUIV_DIR=$(RESPIN_DIR)/equiv_final

# ----------------------------------------------------------------------------
# Hand-off views of release 4.1
# ----------------------------------------------------------------------------
# The views of every release, with the spare-cell list of both gears
RESPIN_HANDOFF_DIR := $(RESPIN_DIR)/handoff
RESPIN_SPARE_LIST  := $(RESPIN_HANDOFF_DIR)/$(TOP).spares

.PHONY: respin_handoff respin_spare_list
respin_handoff: $(RESPIN_SRC_STAMP)
	@stamp=$$($(MAKE) --no-print-directory -s --eval 'respin_gds_stamp: ; @echo $$(GDS_STAMP)' respin_gds_stamp $(RESPIN_VARS))
	if [ -z "$$stamp" ] || [ ! -f "$$stamp" ]; then
	  echo "FAIL  the release 4.1 layout is not built or not current (no stamp '$$stamp'), run make respin first"; exit 1
	fi
	$(MAKE) --no-print-directory -o $$stamp handoff $(RESPIN_VARS) || exit 1
	$(MAKE) --no-print-directory respin_spare_list

respin_spare_list:
	@mkdir -p $(RESPIN_HANDOFF_DIR)/work || exit 1
	pids=""
	for mode in $(COMPACT_SPARE_MODES); do
	  for corner in SS FF; do
	    BUILD_DIR=$(RESPIN_DIR) FLOW_SDC=$(SPEED_SDC_DIR)/flow.sdc FLOW_SETTINGS=$(RESPIN_SETTINGS) SPARE_CORNER=$$corner \
	      SPARE_MODE=$$mode SPARE_DEF=$(RESPIN_FINAL_DEF) SPARE_SPEF=$(RESPIN_DIR)/pnr/final.spef \
	      SPARE_SDC=$(SPEED_SDC_DIR)/$$mode.sdc SPARE_OUT=$(RESPIN_HANDOFF_DIR)/work/spares_$${mode}_$$corner.txt \
	      openroad -no_init -exit flow/spare_list.tcl > $(RESPIN_HANDOFF_DIR)/work/spares_$${mode}_$$corner.log 2>&1 &
	    pids="$$pids $$!"
	  done
	done
	status=0
	for pid in $$pids; do wait $$pid || status=1; done
	test $$status -eq 0 || { tail -5 $(RESPIN_HANDOFF_DIR)/work/spares_*.log; echo "respin_spare_list: a timer session failed"; exit 1; }
	python3 flow/spare_list_merge.py --modes $(COMPACT_SPARE_MODES) --out $(RESPIN_SPARE_LIST) \
	  $(foreach mode,$(COMPACT_SPARE_MODES),$(foreach corner,SS FF,$(RESPIN_HANDOFF_DIR)/work/spares_$(mode)_$(corner).txt))

# ----------------------------------------------------------------------------
# The new tests on the release 4.0.1 RTL
# ----------------------------------------------------------------------------
# The release 4.1 bench built with the release 3.0 RTL, which release 4.0.1
# delivers, must fail each run that carries a test of a mended fault, with
# that fault's message
RESPIN_DELIVERED_DIR := $(RESPIN_DIR)/bench_delivered
RESPIN_DELIVERED_BIN := $(RESPIN_DELIVERED_DIR)/obj/iqs_tb

$(RESPIN_DELIVERED_BIN): $(RESPIN_SRC_STAMP) $(SPEED_SRC_STAMP) respin/design.json
	@mkdir -p $(RESPIN_DELIVERED_DIR)
	files=$$(python3 -c 'import json; d = json.load(open("respin/design.json")); print(" ".join(d["bench"]["files"] + d["files"]))' \
	  | sed 's#build/respin/src/rtl/#$(SPEED_SRC)/rtl/#g; s#build/respin/#$(RESPIN_DIR)/#g')
	verilator --binary --timing --timescale $(RESPIN_TIMESCALE) $(RESPIN_DEFINES) -Wno-fatal --top iqs_tb -Mdir $(RESPIN_DELIVERED_DIR)/obj \
	  $$files $(addprefix $(SPEED_SRC)/,$(MODELS)) -o iqs_tb -j 4 > $(RESPIN_DELIVERED_DIR)/build.log 2>&1 \
	  || { tail -20 $(RESPIN_DELIVERED_DIR)/build.log; exit 1; }

.PHONY: respin_bench_delivered
respin_bench_delivered: $(RESPIN_DELIVERED_BIN)
	@status=0
	expect_failure() {
	  local run=$$1 message=$$2 log=$(abspath $(RESPIN_DELIVERED_DIR))/$$3.log
	  (cd $(RESPIN_SRC) && timeout 300 $(abspath $(RESPIN_DELIVERED_BIN)) $$run +period_ns=$(SPEED_PERIOD_NS)) > $$log 2>&1
	  if [ "$$(grep '^BENCH' $$log | tail -n 1)" == "BENCH PASS" ] || ! grep -q "^BENCH FAIL" $$log; then
	    echo "respin_bench_delivered: '$$run' passed on the release 4.0.1 RTL"; status=1
	  elif ! grep -qE "$$message" $$log; then
	    echo "respin_bench_delivered: '$$run' failed for another reason:"; grep -m 5 "^BENCH FAIL" $$log; status=1
	  else
	    echo "respin_bench_delivered: '$$run' fails: $$(grep -m 1 -E "$$message" $$log)"
	  fi
	}
	expect_failure "+test=gearswitch +testmode +gearcut" "gearswitch: presetn .* phy_clk low for [0-9]+ ps" gearcut
	expect_failure "+test=replay +seed=2 +lostframe" "replay: carrier [0-3] dropped [0-9]+ packets" lostframe
	expect_failure "+test=bchange +busy +clockstop +bkeep" "bkeep: [1-5] of 5 cases failed" bkeep
	exit $$status
