# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off of bindweed_iqs
# ----------------------------------------------------------------------------
SHELL        := /bin/bash
.ONESHELL:
.DELETE_ON_ERROR:

BUILD        ?= build
TOP          := bindweed_iqs
SIGNOFF_CFG  := signoff/$(TOP).toml

RTL          := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODELS       := models/fakeregfile_128x64.sv models/asap7_clock_cells.sv

include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include tools/sim.mk
include checks/checks.mk
include checks/clocks/clocks.mk
include eco/eco.mk
include capture/capture.mk
include gating/gating.mk
include speed/speed.mk
include compact/compact.mk
include respin/respin.mk
include checks/frames_wrap/frames_wrap.mk
include checks/mutants/mutants.mk
include checks/power/power.mk

.PHONY: help sim model ci signoff early clean

# ----------------------------------------------------------------------------
# Testbench runs on the RTL
# ----------------------------------------------------------------------------
BENCH_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_BIN    := $(BUILD)/sim/obj/iqs_tb

$(BENCH_BIN): $(RTL) $(MODELS) $(BENCH_FILES)
	@mkdir -p $(BUILD)/sim
	verilator --binary --timing -Wno-fatal --top iqs_tb -Mdir $(BUILD)/sim/obj $(BENCH_FILES) $(RTL) $(MODELS) -o iqs_tb -j 8 > $(BUILD)/sim/build.log 2>&1 || { tail -20 $(BUILD)/sim/build.log; exit 1; }

sim: $(BENCH_BIN)
	@status=0
	while read -r run; do
	  [[ -z "$$run" || "$$run" == \#* ]] && continue
	  result=$$($(BENCH_BIN) $$run +period_ns=1.0 2>&1 | grep -E '^(BENCH|FIGURE)' | tr '\n' ' ')
	  printf '%-28s %s\n' "$$run" "$$result"
	  [[ "$$result" == *"BENCH PASS"* && "$$result" != *"BENCH FAIL"* ]] || status=1
	done < tb/runs.txt
	exit $$status

# ----------------------------------------------------------------------------
# Release 2.0 bench at another high-gear period (outside CI and sign-off)
# ----------------------------------------------------------------------------
# Every run of the release 2.0 configuration, with +period_ns last as the
# sign-off gives it, from the copy's folder, where each run finds its data
PERIOD_NS     ?= 1.0
PERIOD_CONFIG := gating/design.json
PERIOD_BUILD  := $(BUILD)/bench_period
PERIOD_BIN    := $(PERIOD_BUILD)/obj/iqs_tb
PERIOD_LOGS   := $(PERIOD_BUILD)/$(PERIOD_NS)

$(PERIOD_BIN): $(GATING_SRC_STAMP) $(PERIOD_CONFIG)
	@mkdir -p $(PERIOD_BUILD)
	files=$$(python3 -c 'import json; d = json.load(open("$(PERIOD_CONFIG)")); print(" ".join(d["bench"]["files"] + d["files"]))')
	verilator --binary --timing -Wno-fatal --top iqs_tb -Mdir $(PERIOD_BUILD)/obj $$files $(addprefix $(GATING_SRC)/,$(MODELS)) \
	  -o iqs_tb -j 4 > $(PERIOD_BUILD)/build.log 2>&1 || { tail -20 $(PERIOD_BUILD)/build.log; exit 1; }

.PHONY: bench_period
bench_period: $(PERIOD_BIN)
	@status=0
	mkdir -p $(PERIOD_LOGS)
	python3 -c 'import json; print("\n".join(json.load(open("$(PERIOD_CONFIG)"))["bench"]["plusargs"]))' > $(PERIOD_LOGS)/runs.txt
	echo "high-gear period $(PERIOD_NS) ns"
	number=0
	while read -r run; do
	  number=$$((number + 1))
	  log=$(abspath $(PERIOD_LOGS))/run$$number.log
	  start=$$(date +%s.%N)
	  (cd $(GATING_SRC) && timeout 300 $(abspath $(PERIOD_BIN)) $$run +period_ns=$(PERIOD_NS)) > $$log 2>&1
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc)
	  result=$$(grep -E '^(BENCH|FIGURE)' $$log | tr '\n' ' ')
	  printf '%-28s %5.1f s  %s\n' "$$run" "$$seconds" "$$result"
	  [[ "$$(grep '^BENCH' $$log | tail -n 1)" == "BENCH PASS" && "$$result" != *"BENCH FAIL"* ]] || status=1
	done < $(PERIOD_LOGS)/runs.txt
	exit $$status

help:
	@echo "make sim | model | synth | place | equiv | ci | signoff"

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/model

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# Release 4.1 is the design now worked on: its bench quality checks, flow to
# detailed placement with the floorplan and spare checks, equivalence proof
# and early sign-off run here. The earlier releases' configurations get
# their lock, design and bench checks. Release 4.0 has release 3.0's sources
# and bench, which the release 3.0 configuration runs.
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
CI_RELEASE_CHECKS := lock,design,bench

# Steps in order, stopping at the first failure. The sign-off exits 0 on
# PASS, OPEN and PARTIAL, and its last verdict line is checked as well.
ci:
	@set -eo pipefail
	signoff_gate() {
	  local log=$$1.log config=$$2 status=0 verdict
	  shift 2
	  mkdir -p $(BUILD)/signoff
	  signoff run $$config "$$@" 2>&1 | tee $$log || status=$$?
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $$log | tail -n 1 | cut -d' ' -f2)
	  if [ $$status -ne 0 ] || ! [[ $$verdict =~ ^(PASS|PARTIAL)$$ ]]; then
	    echo "ci: sign-off exit $$status, verdict '$$verdict'"; exit 1
	  fi
	}

	signoff_gate $(BUILD)/signoff/ci $(SIGNOFF_CFG) --only $(CI_RELEASE_CHECKS) --out $(BUILD)/signoff/ci
	$(MAKE) eco_src gating_src
	signoff_gate $(BUILD)/signoff/ci_eco $(ECO_SIGNOFF_CFG) --only $(CI_RELEASE_CHECKS) --out $(BUILD)/signoff/ci_eco
	signoff_gate $(BUILD)/signoff/ci_capture $(CAPTURE_SIGNOFF_CFG) --only $(CI_RELEASE_CHECKS) --out $(BUILD)/signoff/ci_capture
	signoff_gate $(BUILD)/signoff/ci_gating $(GATING_SIGNOFF_CFG) --only $(CI_RELEASE_CHECKS) --out $(BUILD)/signoff/ci_gating
	$(MAKE) speed_src
	signoff_gate $(BUILD)/signoff/ci_speed $(SPEED_SIGNOFF_CFG) --only $(CI_RELEASE_CHECKS) --out $(BUILD)/signoff/ci_speed
	$(MAKE) respin_src
	signoff_gate $(BUILD)/signoff/ci_respin $(RESPIN_SIGNOFF_CFG) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff/ci_respin
	$(MAKE) frames_wraps frames_wrap_case
	$(MAKE) respin_place
	$(MAKE) respin_ci_checks respin_ci_checks_case
	$(MAKE) respin_check_floorplan respin_check_floorplan_case compact_spares_case
	$(MAKE) respin_equiv
	signoff_gate $(BUILD)/signoff/early $(RESPIN_SIGNOFF_CFG) --early $(RESPIN_PLACED_DEF) --out $(BUILD)/signoff/early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
early: respin_place
	signoff run $(RESPIN_SIGNOFF_CFG) --early $(RESPIN_PLACED_DEF) --out $(BUILD)/signoff/early

# The whole sign-off of the routed block, then the project's own checks on
# the routed netlist, for release 1.0, for the release 1.1 ECO on its layout,
# for the release 1.2 capture fix on that one, for the release 2.0 layout
# for the release 3.0 layout at 1.2 GHz, for the release 4.0 compact
# layout with its spare cells and for the release 4.1 layout of the mended
# design. Releases 2.0, 3.0, 4.0 and 4.1 run with the release bars. Every step runs, and the target fails if any failed or if a
# sign-off ends other than SIGNOFF PASS.
OWN_CHECKS          := check_floorplan check_scan_shift check_reset_xprop check_gear_switch check_clock_targets
ECO_SIGNOFF_CFG     := signoff/$(TOP)_eco.toml
CAPTURE_SIGNOFF_CFG := signoff/$(TOP)_capture.toml

signoff: gds eco capture gating speed compact respin
	@status=0
	mkdir -p $(BUILD)/signoff
	$(MAKE) check_release_defs check_release_defs_case || { echo "signoff: a layout differs from its release"; status=1; }
	signoff run $(SIGNOFF_CFG) --out $(BUILD)/signoff/full 2>&1 | tee $(BUILD)/signoff/full.log
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/full.log || { echo "signoff: release 1.0 is not signed off"; status=1; }
	for check in $(OWN_CHECKS); do
	  $(MAKE) $$check CHECK_LAYOUT_DEF=$(FINAL_DEF) || { echo "signoff: $$check failed"; status=1; }
	done
	signoff run $(ECO_SIGNOFF_CFG) --out $(BUILD)/signoff/eco 2>&1 | tee $(BUILD)/signoff/eco.log
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/eco.log || { echo "signoff: the ECO is not signed off"; status=1; }
	$(MAKE) eco_checks || { echo "signoff: own checks on the ECO netlist failed"; status=1; }
	signoff run $(CAPTURE_SIGNOFF_CFG) --out $(BUILD)/signoff/capture 2>&1 | tee $(BUILD)/signoff/capture.log
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/capture.log || { echo "signoff: release 1.2 is not signed off"; status=1; }
	$(MAKE) capture_checks || { echo "signoff: own checks on the release 1.2 netlist failed"; status=1; }
	signoff run $(GATING_SIGNOFF_CFG) --release --out $(BUILD)/signoff/gating 2>&1 | tee $(BUILD)/signoff/gating.log
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/gating.log || { echo "signoff: release 2.0 is not signed off"; status=1; }
	$(MAKE) gating_checks gating_enables || { echo "signoff: own checks on the release 2.0 netlist failed"; status=1; }
	$(MAKE) frames_wraps frames_wrap_case || { echo "signoff: the FRAMES wrap check failed"; status=1; }
	$(MAKE) gating_gate_mutants || { echo "signoff: the gate check missed a hand mutant"; status=1; }
	$(MAKE) mutant_proofs_recorded || { echo "signoff: a mutant proof did not repeat"; status=1; }
	$(MAKE) bench_period PERIOD_NS=0.8333 || { echo "signoff: the release 2.0 bench failed at 1.2 GHz"; status=1; }
	signoff run $(SPEED_SIGNOFF_CFG) --release --out $(BUILD)/signoff/speed 2>&1 | tee $(BUILD)/signoff/speed.log
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/speed.log || { echo "signoff: release 3.0 is not signed off"; status=1; }
	$(MAKE) speed_checks speed_enables || { echo "signoff: own checks on the release 3.0 netlist failed"; status=1; }
	$(MAKE) speed_equiv || { echo "signoff: the release 3.0 netlist is not proved equal to its RTL"; status=1; }
	$(MAKE) speed_mutant_proofs_recorded || { echo "signoff: a release 3.0 mutant proof did not repeat"; status=1; }
	$(MAKE) speed_bench SPEED_BENCH_NS=1.0 || { echo "signoff: the release 3.0 bench failed at 1.0 ns"; status=1; }
	signoff run $(COMPACT_SIGNOFF_CFG) --release --out $(BUILD)/signoff/compact 2>&1 | tee $(BUILD)/signoff/compact.log
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/compact.log || { echo "signoff: release 4.0 is not signed off"; status=1; }
	$(MAKE) compact_checks compact_enables || { echo "signoff: own checks on the release 4.0 netlist failed"; status=1; }
	$(MAKE) compact_equiv compact_equiv_final || { echo "signoff: the release 4.0 netlists are not proved equal to the RTL"; status=1; }
	$(MAKE) compact_handoff || { echo "signoff: the release 4.0 hand-off views were not built"; status=1; }
	signoff run $(RESPIN_SIGNOFF_CFG) --release --out $(BUILD)/signoff/respin 2>&1 | tee $(BUILD)/signoff/respin.log
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/respin.log || { echo "signoff: release 4.1 is not signed off"; status=1; }
	$(MAKE) respin_checks respin_enables || { echo "signoff: own checks on the release 4.1 netlist failed"; status=1; }
	$(MAKE) respin_equiv respin_equiv_final || { echo "signoff: the release 4.1 netlists are not proved equal to the RTL"; status=1; }
	$(MAKE) respin_bench_delivered || { echo "signoff: a release 4.1 test passed on the release 4.0.1 RTL"; status=1; }
	$(MAKE) respin_handoff || { echo "signoff: the release 4.1 hand-off views were not built"; status=1; }
	exit $$status

# ----------------------------------------------------------------------------
# Released layouts
# ----------------------------------------------------------------------------
# Every release's routed DEF must rebuild byte for byte to the one that was
# signed off: releases 1.0 (r10), 1.1 (r15), 1.2 (r16), 2.0 (r19), the
# layout of 2.0.1 too, 3.0 (r24), 4.0 (r30) and 4.1 (r35). The case changes one byte
# of a copy and must be rejected.
RELEASE_DEFS := runs/release_defs.sha256

.PHONY: check_release_defs check_release_defs_case
check_release_defs:
	@cd $(BUILD) && sha256sum --check $(abspath $(RELEASE_DEFS))

check_release_defs_case:
	@case=$(abspath $(BUILD))/release_defs_case
	rm -rf $$case && mkdir -p $$case/speed/pnr || exit 1
	sed '0,/^DESIGN /s/^DESIGN .*/DESIGN bindweed_iqs_changed ;/' $(BUILD)/speed/pnr/final.def > $$case/speed/pnr/final.def || exit 1
	grep speed/pnr/final.def $(RELEASE_DEFS) > $$case/speed.sha256
	if (cd $$case && sha256sum --check speed.sha256 > check.log 2>&1); then
	  echo "check_release_defs_case: the changed DEF passed"; exit 1
	fi
	grep -q "FAILED" $$case/check.log || { echo "check_release_defs_case: no failure reported"; exit 1; }
	echo "check_release_defs rejects a changed release 3.0 DEF"

clean:
	rm -rf $(BUILD)/*
