# ----------------------------------------------------------------------------
# mutants.mk : miters of the mutant survivors of releases 2.0 and 3.0
# ----------------------------------------------------------------------------
MUTANT_DIR       := checks/mutants
MUTANT_TABLE     := $(MUTANT_DIR)/survivors.csv
MUTANT_WORK      := $(abspath $(or $(BUILD_DIR),$(BUILD),build))/mutants
MUTANT_LOGS      ?= $(MUTANT_WORK)/logs
MUTANT_NAMES     ?= $(shell tail -n +2 $(MUTANT_TABLE) | cut -d, -f1)

# Four proofs at a time, each on one thread. The engines need a short
# TMPDIR, since abc stops answering under a long one.
MUTANT_JOBS      ?= 4
MUTANT_PROOF_S   ?= 600
MUTANT_BOUND_S   ?= 300

.PHONY: mutant_proofs

# ----------------------------------------------------------------------------
# Every survivor, and the two cases
# ----------------------------------------------------------------------------
# A row recorded as proved fails here unless it proves again, and each case
# must come out as recorded. The rest leave their result in the logs.
mutant_proofs: $(GATING_SRC_STAMP)
	@mkdir -p $(MUTANT_WORK) $(MUTANT_LOGS)
	status=0
	printf '%s\n' $(MUTANT_NAMES) | TMPDIR=/tmp xargs -P $(MUTANT_JOBS) -I{} \
	  sh -c 'rm -f $(MUTANT_LOGS)/{}.log; timeout $$(( $(MUTANT_PROOF_S) + $(MUTANT_BOUND_S) + 600 )) python3 $(MUTANT_DIR)/miter.py --name {} \
	    --source $(GATING_SRC) --work $(MUTANT_WORK) --logs $(MUTANT_LOGS) \
	    --timeout $(MUTANT_PROOF_S) --bmc-timeout $(MUTANT_BOUND_S) > $(MUTANT_WORK)/{}.out 2>&1 \
	    || { echo "mutant_proofs: {} failed"; tail -3 $(MUTANT_WORK)/{}.out; exit 1; }' || status=1
	for name in $(MUTANT_NAMES); do
	  printf '%-20s %s\n' $$name "$$(grep -h '^result' $(MUTANT_LOGS)/$$name.log 2>/dev/null | cut -c12- || echo 'no result')"
	done
	exit $$status

# ----------------------------------------------------------------------------
# Recorded rows only
# ----------------------------------------------------------------------------
# The proved rows and the two cases, a few minutes in all. The open rows run
# for up to fifteen minutes each and stay with make mutant_proofs.
MUTANT_RECORDED  := $(shell awk -F, 'NR > 1 && $$9 != "open" {print $$1}' $(MUTANT_TABLE))

.PHONY: mutant_proofs_recorded
mutant_proofs_recorded:
	@$(MAKE) --no-print-directory mutant_proofs MUTANT_NAMES="$(MUTANT_RECORDED)"

# ----------------------------------------------------------------------------
# Release 3.0 survivors
# ----------------------------------------------------------------------------
# The survivors of the default draw on the release 3.0 sources, with their
# own table and patches, at the same job count and time limits. Each log
# names the target that wrote it.
SPEED_MUTANT_TABLE    := $(MUTANT_DIR)/survivors_speed.csv
SPEED_MUTANT_PATCHES  := $(MUTANT_DIR)/patches_speed
SPEED_MUTANT_WORK     := $(MUTANT_WORK)/speed
SPEED_MUTANT_LOGS     ?= $(SPEED_MUTANT_WORK)/logs
SPEED_MUTANT_NAMES    ?= $(shell tail -n +2 $(SPEED_MUTANT_TABLE) | cut -d, -f1)
SPEED_MUTANT_TARGET   ?= speed_mutant_proofs
SPEED_MUTANT_RECORDED := $(shell awk -F, 'NR > 1 && $$9 != "open" {print $$1}' $(SPEED_MUTANT_TABLE))

.PHONY: speed_mutant_proofs speed_mutant_proofs_recorded
speed_mutant_proofs: $(SPEED_SRC_STAMP)
	@mkdir -p $(SPEED_MUTANT_WORK) $(SPEED_MUTANT_LOGS)
	status=0
	printf '%s\n' $(SPEED_MUTANT_NAMES) | TMPDIR=/tmp xargs -P $(MUTANT_JOBS) -I{} \
	  sh -c 'rm -f $(SPEED_MUTANT_LOGS)/{}.log; timeout $$(( $(MUTANT_PROOF_S) + $(MUTANT_BOUND_S) + 600 )) python3 $(MUTANT_DIR)/miter.py --name {} \
	    --table $(SPEED_MUTANT_TABLE) --patches $(SPEED_MUTANT_PATCHES) --made-by "make $(SPEED_MUTANT_TARGET)" \
	    --source $(SPEED_SRC) --work $(SPEED_MUTANT_WORK) --logs $(SPEED_MUTANT_LOGS) \
	    --timeout $(MUTANT_PROOF_S) --bmc-timeout $(MUTANT_BOUND_S) > $(SPEED_MUTANT_WORK)/{}.out 2>&1 \
	    || { echo "speed_mutant_proofs: {} failed"; tail -3 $(SPEED_MUTANT_WORK)/{}.out; exit 1; }' || status=1
	for name in $(SPEED_MUTANT_NAMES); do
	  result=$$(grep -h '^result' $(SPEED_MUTANT_LOGS)/$$name.log 2>/dev/null | cut -c12-)
	  printf '%-22s %s\n' $$name "$${result:-no result}"
	done
	exit $$status

# The proved rows and the cases only, a few minutes in all
speed_mutant_proofs_recorded:
	@$(MAKE) --no-print-directory speed_mutant_proofs SPEED_MUTANT_NAMES="$(SPEED_MUTANT_RECORDED)" \
	  SPEED_MUTANT_TARGET=speed_mutant_proofs_recorded
