# ----------------------------------------------------------------------------
# power.mk : register-file port duty and expected power
# ----------------------------------------------------------------------------
DUTY_BUILD        := $(BUILD_DIR)/checks/port_duty
DUTY_SCRIPT       := checks/power/port_duty.py
DUTY_COUNTER      := checks/power/port_duty.sv
DUTY_RUN          := +test=workload +period_ns=1.0
DUTY_TIMEOUT      := timeout 600

# Sources, release 2.0 unless overridden. The bench runs in the copy's own
# folder, where it finds its tests/cases data.
DUTY_NAME         ?= release_2_0
DUTY_SRC          ?= $(GATING_SRC)
DUTY_SRC_STAMP    ?= $(GATING_SRC_STAMP)
DUTY_RTL          ?= $(GATING_RTL)
DUTY_BENCH        ?= $(GATING_BENCH_LIST)
DUTY_MODELS       ?= $(addprefix $(DUTY_SRC)/,$(MODELS))
DUTY_REPORT       ?= $(BUILD_DIR)/checks/port_duty.rpt

DUTY_DIR          := $(DUTY_BUILD)/$(DUTY_NAME)
DUTY_BIN          := $(DUTY_DIR)/obj/iqs_tb
DUTY_LOG          := $(DUTY_DIR)/sim.log

# Liberty of the macro and of the clock-gate master that the release 2.0
# layout places, both read at the clock tree's slew limit
DUTY_LIB_DIR      := $(ASAP7_DIR)/lib/NLDM
DUTY_MACRO_LIB    := $(DUTY_LIB_DIR)/fakeregfile_128x64.lib
DUTY_GATE_LIB     := $(DUTY_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib
DUTY_GATE_CELL     = $(shell sed -n 's/^set macro_clock_gate *//p' $(GATING_SETTINGS) 2>/dev/null)
DUTY_SLEW_PS       = $(shell sed -n 's/^set clock_max_slew *//p' flow/settings.tcl 2>/dev/null)

# Release 1.2 sign-off at the workload: block, register files, the share
# assumed beyond Liberty for each of the eight macros, and workload length
DUTY_BASELINE     := --baseline-block-mw 59.46 --baseline-regfile-mw 50.61 \
                     --assumed-macro-mw 1.5 --baseline-length-ns 31727.7

# Architecture plan figures, shown beside the run's and not judged
DUTY_PLAN         := --plan-duty fifo_write=7.4,fifo_read=3.7,ring_write=3.8,ring_read=3.8 --plan-block-mw 23.5

# $(1) simulation log, $(2) report
port_duty_report = python3 $(DUTY_SCRIPT) report --log $(1) --design design.json \
  --macro-liberty $(DUTY_MACRO_LIB) --gate-liberty $(DUTY_GATE_LIB) --gate-cell $(DUTY_GATE_CELL) \
  --slew-ps $(DUTY_SLEW_PS) $(DUTY_BASELINE) $(DUTY_PLAN) --report $(2)

.PHONY: port_duty port_duty_case port_duty_before

# ----------------------------------------------------------------------------
# Workload run with the counters bound in
# ----------------------------------------------------------------------------
$(DUTY_BIN): $(DUTY_SRC_STAMP) $(DUTY_BENCH) $(DUTY_COUNTER)
	@mkdir -p $(DUTY_DIR) || exit 1
	@verilator --binary --timing -Wno-fatal --top iqs_tb -Mdir $(DUTY_DIR)/obj -f $(DUTY_BENCH) \
	  $(DUTY_RTL) $(DUTY_MODELS) $(DUTY_COUNTER) -o iqs_tb -j 4 > $(DUTY_DIR)/build.log 2>&1 \
	  || { tail -20 $(DUTY_DIR)/build.log; echo "port_duty: the testbench does not build"; exit 1; }

$(DUTY_LOG): $(DUTY_BIN)
	@rm -f $@
	@(cd $(DUTY_SRC) && $(DUTY_TIMEOUT) $(abspath $(DUTY_BIN)) $(DUTY_RUN)) > $@.part 2>&1 \
	  || { tail -20 $@.part; echo "port_duty: the workload run failed"; exit 1; }
	@mv $@.part $@

port_duty: $(DUTY_LOG)
	@test -n "$(DUTY_GATE_CELL)" || { echo "port_duty: no macro_clock_gate in $(GATING_SETTINGS)"; exit 1; }
	@test -n "$(DUTY_SLEW_PS)" || { echo "port_duty: no clock_max_slew in flow/settings.tcl"; exit 1; }
	@$(call port_duty_report,$(DUTY_LOG),$(DUTY_REPORT))

# ----------------------------------------------------------------------------
# Faulty inputs
# ----------------------------------------------------------------------------
# Copies of the run's log with one instance's line removed, with a count
# garbled and without the bench verdict, and a Liberty path that does not
# exist, must each be rejected for that reason. The release comparison must
# fail on a copy with one count changed.
DUTY_CASE := $(DUTY_BUILD)/case

port_duty_case: $(DUTY_LOG)
	@mkdir -p $(DUTY_CASE) || exit 1
	@grep -v '^PORT_DUTY iqs_tb\.dut\.u_ring\.u_bank2\.' $(DUTY_LOG) > $(DUTY_CASE)/missing.log
	@sed -E '/u_fifo1\.u_memory/s/read_enabled=([0-9])/read_enabled=x\1/' $(DUTY_LOG) > $(DUTY_CASE)/garbled.log
	@grep -v '^BENCH PASS' $(DUTY_LOG) > $(DUTY_CASE)/verdict.log
	@sed -E '/u_fifo0\.u_memory/s/write_enabled=([0-9]+)/write_enabled=1\1/' $(DUTY_LOG) > $(DUTY_CASE)/changed.log
	@status=0; \
	check_case() { \
	  local name=$$1 message=$$2; shift 2; \
	  "$$@" > $(DUTY_CASE)/$$name.out 2>&1; \
	  if [ $$? -eq 0 ]; then echo "port_duty_case: $$name passed"; status=1; \
	  elif ! grep -q "$$message" $(DUTY_CASE)/$$name.out; then \
	    echo "port_duty_case: $$name failed for another reason:"; cat $(DUTY_CASE)/$$name.out; status=1; \
	  else echo "port_duty_case: $$name rejected: $$(grep -E '^(ERROR|FAIL)' $(DUTY_CASE)/$$name.out)"; fi; \
	}; \
	check_case missing "^ERROR .*no PORT_DUTY count line for u_ring.u_bank2" \
	  $(call port_duty_report,$(DUTY_CASE)/missing.log,$(DUTY_CASE)/missing.rpt); \
	check_case garbled "^ERROR .*u_fifo1.u_memory: read_enabled=x[0-9]* is not a count" \
	  $(call port_duty_report,$(DUTY_CASE)/garbled.log,$(DUTY_CASE)/garbled.rpt); \
	check_case verdict "^ERROR .*did not print BENCH PASS" \
	  $(call port_duty_report,$(DUTY_CASE)/verdict.log,$(DUTY_CASE)/verdict.rpt); \
	check_case liberty "^ERROR cannot read the Liberty file $(DUTY_CASE)/none.lib" \
	  $(subst --macro-liberty $(DUTY_MACRO_LIB),--macro-liberty $(DUTY_CASE)/none.lib,$(call port_duty_report,$(DUTY_LOG),$(DUTY_CASE)/liberty.rpt)); \
	check_case changed "^FAIL  u_fifo0.u_memory write_enabled" \
	  python3 $(DUTY_SCRIPT) compare --before $(DUTY_LOG) --after $(DUTY_CASE)/changed.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Release 1.2 against release 2.0
# ----------------------------------------------------------------------------
# Release 1.2 changed the layout alone, so its sources are the release 1.1
# copy. The enables are unchanged by the gating, so every count but the
# macro pin edges must be equal in the two runs.
DUTY_BEFORE       := $(DUTY_BUILD)/release_1_2
DUTY_BEFORE_BENCH := $(DUTY_BEFORE)/iqs_tb.f

$(DUTY_BEFORE_BENCH): $(ECO_SRC_STAMP)
	@mkdir -p $(dir $@) || exit 1
	@sed 's#^tb/#$(ECO_SRC)/tb/#' $(ECO_SRC)/tb/iqs_tb.f > $@

port_duty_before: $(DUTY_LOG) $(DUTY_BEFORE_BENCH)
	@$(MAKE) --no-print-directory port_duty DUTY_NAME=release_1_2 DUTY_SRC=$(ECO_SRC) DUTY_SRC_STAMP=$(ECO_SRC_STAMP) \
	  DUTY_RTL="$(addprefix $(ECO_SRC)/,$(RTL))" DUTY_BENCH=$(DUTY_BEFORE_BENCH) \
	  DUTY_REPORT=$(DUTY_BUILD)/release_1_2.rpt > $(DUTY_BEFORE)/report.log 2>&1 \
	  || { cat $(DUTY_BEFORE)/report.log; exit 1; }
	@python3 $(DUTY_SCRIPT) compare --before $(DUTY_BEFORE)/sim.log --after $(DUTY_LOG)
