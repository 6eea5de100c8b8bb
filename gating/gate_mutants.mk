# ----------------------------------------------------------------------------
# gate_mutants.mk : register-file gate check against hand mutants
# ----------------------------------------------------------------------------
# Each mutant is the release 2.0 RTL with one patch of gating/mutants on top,
# in a folder of its own. The bench is built as the release 2.0 sign-off
# builds it, with its defines, and the release 2.0 runs go in order until one
# fails. A mutant counts as caught only when that run stops on the gate
# check's message. The clean RTL must pass every run.
GATE_MUTANT_DIR     := $(GATING_DIR)/gate_mutants
GATE_MUTANTS        := write_gate_enable_high read_gate_enable_high gate_enables_swapped \
                       write_gate_test_enable_low fifo_gate_crossed
GATE_MUTANT_MESSAGE := register-file gate check: .* clock edges in the cycle
GATE_BUILD_JOBS     ?= 4
GATE_RUN_SECONDS    ?= 120

GATE_DESIGN    := gating/design.json
GATE_RTL_NAMES := $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATE_DESIGN)"))["files"]))'))
GATE_BENCH     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATE_DESIGN)"))["bench"]["files"]))')
GATE_DEFINES   := $(shell python3 -c 'import json; print(" ".join("-D" + name for name in json.load(open("$(GATE_DESIGN)"))["bench"]["defines"]))')
GATE_TIMESCALE := $(shell python3 -c 'import json; print(json.load(open("$(GATE_DESIGN)"))["bench"]["timescale"])')
GATE_PERIOD    := $(shell python3 -c 'import json; print(json.load(open("$(GATE_DESIGN)"))["clocks"][0]["period_ns"])')

.PHONY: gating_gate_mutants
gating_gate_mutants: $(GATING_SRC_STAMP)
	@rm -rf $(GATE_MUTANT_DIR) && mkdir -p $(GATE_MUTANT_DIR) || exit 1
	python3 -c 'import json; print("\n".join(json.load(open("$(GATE_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(GATE_MUTANT_DIR)/runs.txt || exit 1
	report=$(GATE_MUTANT_DIR)/report.txt
	status=0

	# Bench on a copy of the release 2.0 RTL, with a patch or without
	build_bench() {
	  local dir=$(GATE_MUTANT_DIR)/$$1
	  mkdir -p $$dir/src && cp -r $(GATING_SRC)/rtl $$dir/src/ || return 1
	  if [ -n "$$2" ]; then
	    test -f $$2 || { echo "gate mutants: no $$2"; return 1; }
	    patch -d $$dir/src -p1 --no-backup-if-mismatch < $$2 > $$dir/patch.log 2>&1 \
	      || { cat $$dir/patch.log; echo "gate mutants: $$2 does not apply"; return 1; }
	  fi
	  verilator --binary --timing --timescale $(GATE_TIMESCALE) -Wno-fatal $(GATE_DEFINES) --top iqs_tb -Mdir $$dir/obj \
	    --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    $(GATE_BENCH) $(addprefix $$dir/src/rtl/,$(GATE_RTL_NAMES)) $(MODELS) -o iqs_tb -j $(GATE_BUILD_JOBS) \
	    > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; echo "gate mutants: $$1 does not build"; return 1; }
	}

	# Runs in order, up to the first that fails, whose name and log it prints.
	# The simulator's own report after the bench's last line is left out.
	run_bench() {
	  local dir=$(GATE_MUTANT_DIR)/$$1 number=0 plusargs log
	  while read -r plusargs; do
	    number=$$((number + 1))
	    log=$$dir/run$$number.log
	    timeout $(GATE_RUN_SECONDS) $$dir/obj/iqs_tb $$plusargs +period_ns=$(GATE_PERIOD) > $$log 2>&1
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" $$log; then
	      echo "$$(echo $$plusargs | tr -d '+' | tr ' ' ',') $$log"
	      return 1
	    fi
	  done < $(GATE_MUTANT_DIR)/runs.txt
	}

	echo "clean sources"
	build_bench clean "" || exit 1
	if failed=$$(run_bench clean); then
	  echo "clean                       passes all $$(grep -c . $(GATE_MUTANT_DIR)/runs.txt) runs" | tee -a $$report
	else
	  echo "clean                       fails run $${failed%% *}" | tee -a $$report
	  grep -m 3 "BENCH FAIL\|%Error" $${failed#* }
	  status=1
	fi
	rm -rf $(GATE_MUTANT_DIR)/clean/obj

	for mutant in $(GATE_MUTANTS); do
	  echo "mutant $$mutant"
	  if ! build_bench $$mutant gating/mutants/$$mutant.patch; then
	    status=1
	    continue
	  fi
	  if failed=$$(run_bench $$mutant); then
	    printf '%-27s survives every run\n' $$mutant | tee -a $$report
	    status=1
	  elif message=$$(grep -m 1 -E "$(GATE_MUTANT_MESSAGE)" $${failed#* }); then
	    printf '%-27s caught by %s: %s\n' $$mutant "$${failed%% *}" "$$message" | tee -a $$report
	  else
	    printf '%-27s fails run %s without the gate check message\n' $$mutant "$${failed%% *}" | tee -a $$report
	    grep -m 3 "BENCH FAIL\|%Error" $${failed#* }
	    status=1
	  fi
	  rm -rf $(GATE_MUTANT_DIR)/$$mutant/obj
	done
	exit $$status
