# ----------------------------------------------------------------------------
# checks.mk : netlist checks of scan, reset and gear switch
# ----------------------------------------------------------------------------
ifndef SIM_RUN
include tools/sim.mk
endif
ifndef PNR
include tools/tools.mk
endif

CHECK_BUILD          := $(or $(BUILD_DIR),$(BUILD),build)/checks
CHECK_FLOW_ENV       := BUILD_DIR=$(or $(BUILD_DIR),$(BUILD),build) FLOW_SDC=$(or $(FLOW_SDC),constraints/flow.sdc)
CHECK_RTL            ?= $(or $(RTL),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
CHECK_MODELS         := models/asap7_clock_cells.sv models/fakeregfile_128x64.sv

# A simulation that hangs is stopped and fails, since it prints no verdict
CHECK_TIMEOUT        := timeout 1200

# Netlists: the synthesized one, and one written from the layout DEF, the
# placed one unless CHECK_LAYOUT_DEF names another (the routed one is
# CHECK_LAYOUT_DEF=$(FINAL_DEF))
CHECK_SYNTH_NETLIST  ?= $(or $(SYNTH_DIR),build/synth)/bindweed_iqs.v
CHECK_SYNTH_DEPS     ?= $(or $(SYNTH_STAMP),$(CHECK_SYNTH_NETLIST))
CHECK_LAYOUT_DEF     ?= $(or $(PLACED_DEF),build/pnr/9_detail_place.def)
CHECK_LAYOUT_DEPS    ?= $(or $(if $(filter $(PLACED_DEF),$(CHECK_LAYOUT_DEF)),$(9_detail_place_STAMP)),\
                          $(if $(filter $(FINAL_DEF),$(CHECK_LAYOUT_DEF)),$(13_finish_STAMP)),$(CHECK_LAYOUT_DEF))
CHECK_CHAINS         ?= $(or $(SCAN_CHAINS),build/pnr/scan_chains.json)
CHECK_LAYOUT_NAME    := $(basename $(notdir $(CHECK_LAYOUT_DEF)))
CHECK_LAYOUT_NETLIST := $(CHECK_BUILD)/netlists/$(CHECK_LAYOUT_NAME).v

.PHONY: check_scan_shift check_scan_shift_case check_reset_xprop check_reset_xprop_case check_gear_switch

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Slow-corner Liberty of the three threshold flavours in the netlists
CHECK_LIB_DIR        := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBERTY        := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
                          $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
CHECK_CELLS          := $(CHECK_BUILD)/cells/cells.v

$(CHECK_CELLS): $(SIM_TOOL_FILES) checks/common/cell_models.py $(CHECK_MODELS)
	@test $(words $(CHECK_LIBERTY)) -eq 15 || { echo "checks: expected 15 Liberty files in $(CHECK_LIB_DIR)"; exit 1; }
	@mkdir -p $(dir $@) || exit 1
	@$(call SIM_CELL_MODELS,$(CHECK_LIBERTY),$(dir $@)liberty.v) > $(dir $@)models.log 2>&1 || { tail -5 $(dir $@)models.log; exit 1; }
	@python3 checks/common/cell_models.py merge --generated $(dir $@)liberty.v --own $(CHECK_MODELS) --out $@ || exit 1

# Every cell of a netlist needs exactly one model
check_cell_models = python3 checks/common/cell_models.py check --models $(CHECK_CELLS) $(CHECK_MODELS) --netlist $(1)

# ----------------------------------------------------------------------------
# Layout netlist
# ----------------------------------------------------------------------------
$(CHECK_LAYOUT_NETLIST): $(CHECK_LAYOUT_DEPS) checks/common/write_netlist.tcl
	@test -f $(CHECK_LAYOUT_DEF) || { echo "checks: no layout $(CHECK_LAYOUT_DEF)"; exit 1; }
	@mkdir -p $(dir $@) || exit 1
	@$(CHECK_FLOW_ENV) CHECK_LAYOUT_DEF=$(CHECK_LAYOUT_DEF) CHECK_NETLIST_OUT=$@ \
	  $(PNR) checks/common/write_netlist.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@test -s $@ || { echo "checks: no netlist written from $(CHECK_LAYOUT_DEF)"; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
SCAN_BUILD           := $(CHECK_BUILD)/scan_shift
SCAN_CASE_NETLIST    := $(SCAN_BUILD)/case/faulty.v
SCAN_CASE_CHAINS     := 0,1,2

# Trace, shift and score: $(1) netlist, $(2) work folder, $(3) scoring options
define scan_shift_run
	@mkdir -p $(2) || exit 1
	@$(call check_cell_models,$(1)) || exit 1
	@python3 checks/scan_shift/scan_shift.py prepare --netlist $(1) --chains $(CHECK_CHAINS) --out $(2) || exit 1
	@(cd $(2) && $(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_NETLIST_FLAGS) $(call SIM_TOP,scan_shift_tb) $(call SIM_INCLUDE,.) \
	  $(abspath checks/scan_shift/scan_shift_tb.sv $(1) $(CHECK_CELLS) $(CHECK_MODELS))) \
	  > $(2)/sim.log 2>&1 || { tail -20 $(2)/sim.log; exit 1; }
	@python3 checks/scan_shift/scan_shift.py judge --work $(2) --chains $(CHECK_CHAINS) --log $(2)/sim.log $(3)
endef

check_scan_shift: $(CHECK_LAYOUT_NETLIST) $(CHECK_CELLS)
	$(call scan_shift_run,$(CHECK_LAYOUT_NETLIST),$(SCAN_BUILD)/$(CHECK_LAYOUT_NAME))

# A copy with one flop bypassed on chain 2 and chains 0 and 1 crossed must
# fail on exactly those chains
check_scan_shift_case: $(CHECK_LAYOUT_NETLIST) $(CHECK_CELLS)
	@mkdir -p $(dir $(SCAN_CASE_NETLIST)) || exit 1
	@python3 checks/scan_shift/scan_shift.py fault --netlist $(CHECK_LAYOUT_NETLIST) --chains $(CHECK_CHAINS) \
	  --out $(SCAN_CASE_NETLIST) || exit 1
	$(call scan_shift_run,$(SCAN_CASE_NETLIST),$(SCAN_BUILD)/case,--expect-fail $(SCAN_CASE_CHAINS))

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
XPROP_BUILD          := $(CHECK_BUILD)/reset_xprop
XPROP_BENCH          := checks/reset_xprop/reset_xprop_tb.sv
XPROP_SCOPE          := reset_xprop_tb.dut

# Flops without reset by design: the gear-mux interlock and the restart
# epoch. The two *_defined runs each start one group from a defined value
# and every other register unknown, to show what that group alone leaves
# unknown.
XPROP_GEAR_FLOPS     := ^u_clocks\.u_gear\.
XPROP_EPOCH_FLOPS    := ^u_tracker\.restart_epoch

# The layout netlist drives scan_out from the last flop of each chain, a
# data register without reset, so scan_out is reported there and not judged
XPROP_LAYOUT_ARGS    := +scan_out_judged=0

XPROP_RUNS           := rtl synth synth_gear_defined synth_epoch_defined $(CHECK_LAYOUT_NAME)

# One bench run; the scoring reads its table: $(1) run, $(2) options and sources
define xprop_run
	@mkdir -p $(XPROP_BUILD)/$(1) || exit 1
	@$(CHECK_TIMEOUT) $(SIM_RUN) $(call SIM_TOP,reset_xprop_tb) $(2) > $(XPROP_BUILD)/$(1)/sim.log 2>&1; \
	  grep -q "^XPROP \(PASS\|FAIL\)" $(XPROP_BUILD)/$(1)/sim.log || { tail -20 $(XPROP_BUILD)/$(1)/sim.log; exit 1; }
endef

# Synthesized netlist with one group of flops started defined: $(1) run, $(2) patterns
define xprop_defined_run
	@mkdir -p $(XPROP_BUILD)/$(1) || exit 1
	@python3 checks/reset_xprop/reset_xprop.py scopes --netlist $(CHECK_SYNTH_NETLIST) \
	  --pattern $(foreach pattern,$(2),'$(pattern)') --prefix $(XPROP_SCOPE) --format "$(SIM_RANDOM_SCOPE)" \
	  --out $(XPROP_BUILD)/$(1)/defined.f > $(XPROP_BUILD)/$(1)/defined.log || { cat $(XPROP_BUILD)/$(1)/defined.log; exit 1; }
	$(call xprop_run,$(1),$(call SIM_RANDOM_SEED,1) $(call SIM_OPTION_FILE,$(XPROP_BUILD)/$(1)/defined.f) \
	  $(SIM_NETLIST_FLAGS) $(XPROP_BENCH) $(CHECK_SYNTH_NETLIST) $(CHECK_CELLS) $(CHECK_MODELS))
endef

check_reset_xprop: $(CHECK_SYNTH_DEPS) $(CHECK_LAYOUT_NETLIST) $(CHECK_CELLS)
	@$(call check_cell_models,$(CHECK_SYNTH_NETLIST)) || exit 1
	@$(call check_cell_models,$(CHECK_LAYOUT_NETLIST)) || exit 1
	$(call xprop_run,rtl,$(XPROP_BENCH) $(CHECK_RTL) $(CHECK_MODELS))
	$(call xprop_run,synth,$(SIM_NETLIST_FLAGS) $(XPROP_BENCH) $(CHECK_SYNTH_NETLIST) $(CHECK_CELLS) $(CHECK_MODELS))
	$(call xprop_defined_run,synth_gear_defined,$(XPROP_GEAR_FLOPS))
	$(call xprop_defined_run,synth_epoch_defined,$(XPROP_EPOCH_FLOPS))
	$(call xprop_run,$(CHECK_LAYOUT_NAME),$(SIM_NETLIST_FLAGS) $(XPROP_LAYOUT_ARGS) $(XPROP_BENCH) \
	  $(CHECK_LAYOUT_NETLIST) $(CHECK_CELLS) $(CHECK_MODELS))
	@python3 checks/reset_xprop/reset_xprop.py judge --run $(XPROP_RUNS) \
	  --log $(foreach run,$(XPROP_RUNS),$(XPROP_BUILD)/$(run)/sim.log)

# A copy of the transmitter without the reset of phy_tx_valid must leave
# phy_tx_valid unknown
XPROP_CASE_FILE      := rtl/iqs_transmitter.sv
XPROP_CASE_REGISTER  := phy_tx_valid
XPROP_CASE_COPY      := $(XPROP_BUILD)/case/$(notdir $(XPROP_CASE_FILE))

check_reset_xprop_case:
	@mkdir -p $(dir $(XPROP_CASE_COPY)) || exit 1
	@python3 checks/reset_xprop/drop_reset.py --rtl $(XPROP_CASE_FILE) --register $(XPROP_CASE_REGISTER) \
	  --out $(XPROP_CASE_COPY) || exit 1
	$(call xprop_run,case,$(XPROP_BENCH) $(patsubst $(XPROP_CASE_FILE),$(XPROP_CASE_COPY),$(CHECK_RTL)) $(CHECK_MODELS))
	@python3 checks/reset_xprop/reset_xprop.py case --log $(XPROP_BUILD)/case/sim.log --output $(XPROP_CASE_REGISTER)

# ----------------------------------------------------------------------------
# Gear switch
# ----------------------------------------------------------------------------
# The bench's own gear-switch run, on each netlist from a zero start and two
# random starts, with both gear clocks at exactly 50 % duty. No phy_clk pulse
# may be shorter than half the faster gear period.
GEAR_BUILD           := $(CHECK_BUILD)/gear_switch
GEAR_BENCH           := tb/iqs_tb.f
GEAR_PERIOD_NS       ?= 1.0
GEAR_LOW_PERIOD_NS   := 1.6
GEAR_PLUSARGS        := +test=gearswitch +period_ns=$(GEAR_PERIOD_NS)
GEAR_PROBE           := checks/gear_switch/pulse_probe.sv
# A period off the 1 ps grid needs a finer time precision, such as 10fs
GEAR_PRECISION       ?=
GEAR_SIM_FLAGS       := $(if $(GEAR_PRECISION),$(call SIM_PRECISION,$(GEAR_PRECISION)))
GEAR_JUDGE           := python3 checks/gear_switch/gear_switch.py --period-ns $(GEAR_PERIOD_NS) \
                          --low-period-ns $(GEAR_LOW_PERIOD_NS)
GEAR_RUNS            := $(foreach netlist,synth $(CHECK_LAYOUT_NAME),$(foreach start,zero random1 random2,$(netlist)_$(start)))

gear_start_zero      := $(SIM_ZERO_START)
gear_start_random1   := $(call SIM_RANDOM_START,1,iqs_tb.dut)
gear_start_random2   := $(call SIM_RANDOM_START,2,iqs_tb.dut)

# $(1) run, $(2) netlist, $(3) start
define gear_run
	@mkdir -p $(GEAR_BUILD)/$(1) || exit 1
	@$(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_NETLIST_FLAGS) $(GEAR_SIM_FLAGS) $(gear_start_$(3)) $(call SIM_TOP,iqs_tb) $(call SIM_OPTION_FILE,$(GEAR_BENCH)) \
	  $(GEAR_PROBE) $(2) $(CHECK_CELLS) $(CHECK_MODELS) $(GEAR_PLUSARGS) > $(GEAR_BUILD)/$(1)/sim.log 2>&1; \
	  grep -q "^BENCH \(PASS\|FAIL\)" $(GEAR_BUILD)/$(1)/sim.log || { tail -20 $(GEAR_BUILD)/$(1)/sim.log; exit 1; }
endef

check_gear_switch: $(CHECK_SYNTH_DEPS) $(CHECK_LAYOUT_NETLIST) $(CHECK_CELLS)
	@$(call check_cell_models,$(CHECK_SYNTH_NETLIST)) || exit 1
	@$(call check_cell_models,$(CHECK_LAYOUT_NETLIST)) || exit 1
	$(call gear_run,synth_zero,$(CHECK_SYNTH_NETLIST),zero)
	$(call gear_run,synth_random1,$(CHECK_SYNTH_NETLIST),random1)
	$(call gear_run,synth_random2,$(CHECK_SYNTH_NETLIST),random2)
	$(call gear_run,$(CHECK_LAYOUT_NAME)_zero,$(CHECK_LAYOUT_NETLIST),zero)
	$(call gear_run,$(CHECK_LAYOUT_NAME)_random1,$(CHECK_LAYOUT_NETLIST),random1)
	$(call gear_run,$(CHECK_LAYOUT_NAME)_random2,$(CHECK_LAYOUT_NETLIST),random2)
	@$(GEAR_JUDGE) --run $(GEAR_RUNS) --log $(foreach run,$(GEAR_RUNS),$(GEAR_BUILD)/$(run)/sim.log)

# A copy of the gear mux whose high gate ignores the low gate's state must
# show a short phy_clk pulse at a switch and be rejected
GEAR_CASE_BUILD      := $(GEAR_BUILD)/case
GEAR_CASE_RTL        := $(GEAR_CASE_BUILD)/rtl

.PHONY: check_gear_switch_case
check_gear_switch_case:
	@rm -rf $(GEAR_CASE_BUILD) && mkdir -p $(GEAR_CASE_RTL) || exit 1
	@cp $(CHECK_RTL) $(GEAR_CASE_RTL)/
	@sed -i 's/hs_enable <= !low_selected \&\& !handover \&\& !hs_sees_ls_enable;/hs_enable <= !low_selected;/' $(GEAR_CASE_RTL)/iqs_gear_mux.sv
	@! cmp -s rtl/iqs_gear_mux.sv $(GEAR_CASE_RTL)/iqs_gear_mux.sv || { echo "gear case: the fault was not planted"; exit 1; }
	@$(CHECK_TIMEOUT) $(SIM_RUN) $(GEAR_SIM_FLAGS) $(SIM_ZERO_START) $(call SIM_TOP,iqs_tb) $(call SIM_OPTION_FILE,$(GEAR_BENCH)) \
	  $(GEAR_PROBE) $(addprefix $(GEAR_CASE_RTL)/,$(notdir $(CHECK_RTL))) $(CHECK_MODELS) $(GEAR_PLUSARGS) > $(GEAR_CASE_BUILD)/sim.log 2>&1; true
	@$(GEAR_JUDGE) --run faulty_rtl --log $(GEAR_CASE_BUILD)/sim.log > $(GEAR_CASE_BUILD)/judge.log 2>&1; \
	  test $$? -ne 0 || { cat $(GEAR_CASE_BUILD)/judge.log; echo "gear case: the faulty mux passed"; exit 1; }
	@grep -q "phy_clk pulse of [0-9.]* ps, below" $(GEAR_CASE_BUILD)/judge.log || \
	  { echo "gear case: rejected, but not for a short pulse"; cat $(GEAR_CASE_BUILD)/judge.log; exit 1; }
	@echo "check_gear_switch rejects a gear mux without its interlock"

# At a period off the 1 ps grid, a run without the finer precision rounds
# every half period and must be rejected for the period it simulated
GEAR_PRECISION_CASE_BUILD := $(GEAR_BUILD)/precision_case

.PHONY: check_gear_switch_precision_case
check_gear_switch_precision_case:
	@test -n "$(GEAR_PRECISION)" || { echo "gear precision case: no GEAR_PRECISION for a period of $(GEAR_PERIOD_NS) ns"; exit 1; }
	@rm -rf $(GEAR_PRECISION_CASE_BUILD) && mkdir -p $(GEAR_PRECISION_CASE_BUILD) || exit 1
	@$(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_ZERO_START) $(call SIM_TOP,iqs_tb) $(call SIM_OPTION_FILE,$(GEAR_BENCH)) \
	  $(GEAR_PROBE) $(CHECK_RTL) $(CHECK_MODELS) $(GEAR_PLUSARGS) > $(GEAR_PRECISION_CASE_BUILD)/sim.log 2>&1; true
	@$(GEAR_JUDGE) --run coarse_rtl --log $(GEAR_PRECISION_CASE_BUILD)/sim.log > $(GEAR_PRECISION_CASE_BUILD)/judge.log 2>&1; \
	  test $$? -ne 0 || { cat $(GEAR_PRECISION_CASE_BUILD)/judge.log; echo "gear precision case: the coarse run passed"; exit 1; }
	@grep -q "simulated high-gear period [0-9.]* ps, not" $(GEAR_PRECISION_CASE_BUILD)/judge.log || \
	  { echo "gear precision case: rejected, but not for its period"; cat $(GEAR_PRECISION_CASE_BUILD)/judge.log; exit 1; }
	@echo "check_gear_switch rejects a run at $(GEAR_PERIOD_NS) ns without $(GEAR_PRECISION) precision"
