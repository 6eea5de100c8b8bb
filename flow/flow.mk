# ----------------------------------------------------------------------------
# flow.mk : synthesis and layout stages to GDS
# ----------------------------------------------------------------------------
ifndef PNR
include tools/tools.mk
endif

BUILD_DIR   ?= $(or $(BUILD),build)
RTL_DIR     ?= rtl
FLOW_SDC    ?= constraints/flow.sdc
# Folder of the sign-off's mode constraints, one file a mode
MODE_SDC_DIR ?= constraints
SYNTH_DIR   := $(BUILD_DIR)/synth
PNR_DIR     := $(BUILD_DIR)/pnr
STAMP_DIR   := $(BUILD_DIR)/stamps
PLACED_DEF  := $(PNR_DIR)/9_detail_place.def
SCAN_CHAINS := $(PNR_DIR)/scan_chains.json

# A release with layout settings of its own names them, with every file that
# they read, so that its stages follow their content
FLOW_SETTINGS ?=
FLOW_INPUTS   ?= $(FLOW_SETTINGS)

export BUILD_DIR FLOW_SDC FLOW_SETTINGS MODE_SDC_DIR

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------
# A stage's stamp is named by the hash of its inputs' names and contents and
# of the stamp before it, so a stage is redone when any content upstream
# changes, whatever the file dates say.
flow_content_hash = $(shell (echo $(1); cat $(2) /dev/null 2>/dev/null) | sha256sum | cut -c1-16)

RTL_FILES   := $(sort $(wildcard $(RTL_DIR)/*.sv))
SYNTH_HASH  := $(call flow_content_hash,synth,$(RTL_FILES) $(FLOW_SDC) $(TOOL_FILES))
SYNTH_STAMP := $(STAMP_DIR)/synth.$(SYNTH_HASH)

PNR_STAGES := 1_floorplan 2_pins 3_macros 4_pdn 5_taps 6_scan_swap 7_global_place 8_scan_stitch 9_detail_place
script_1_floorplan    := flow/floorplan.tcl
script_2_pins         := flow/pins.tcl
script_3_macros       := flow/macros.tcl
script_4_pdn          := flow/pdn.tcl
script_5_taps         := flow/taps.tcl
script_6_scan_swap    := flow/scan_swap.tcl
script_7_global_place := flow/place.tcl
script_8_scan_stitch  := flow/scan_stitch.tcl
script_9_detail_place := flow/detail.tcl
inputs_5_taps         := flow/spares.tcl
inputs_9_detail_place := flow/timing.tcl

# Each stage's stamp, with the stamps of the stages after it
define flow_stage_rules
$(1)_HASH  := $$(call flow_content_hash,$$($(2)_HASH),flow/settings.tcl $$(FLOW_INPUTS) $$(script_$(1)) $$(inputs_$(1)) $$(FLOW_SDC) $$(TOOL_FILES))
$(1)_STAMP := $$(STAMP_DIR)/$(1).$$($(1)_HASH)
$$($(1)_STAMP): $$($(2)_STAMP)
	@rm -f $$(foreach stage,$$(wordlist $(3),99,$$(PNR_STAGES)),$$(STAMP_DIR)/$$(stage).*) $$(STAMP_DIR)/picture.* $$(STAMP_DIR)/route_estimate.*
	@mkdir -p $$(PNR_DIR) $$(STAMP_DIR) || exit 1
	@echo "stage $(1)"
	@$$(PNR) $$(script_$(1)) > $$(PNR_DIR)/$(1).log 2>&1 || { tail -20 $$(PNR_DIR)/$(1).log; exit 1; }
	@touch $$@
.PHONY: $(1)
$(1): $$($(1)_STAMP)
endef

synth_HASH  := $(SYNTH_HASH)
synth_STAMP := $(SYNTH_STAMP)
flow_previous := synth
flow_position := 1
$(foreach stage,$(PNR_STAGES),\
  $(eval $(call flow_stage_rules,$(stage),$(flow_previous),$(flow_position)))\
  $(eval flow_previous := $(stage))\
  $(eval flow_position := $(words x $(wordlist 1,$(flow_position),$(PNR_STAGES)))))

# ----------------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------------
ROUTE_STAGES := 10_cts 11_global_route 12_detail_route 13_finish
PNR_STAGES   += $(ROUTE_STAGES)
script_10_cts          := flow/cts.tcl
script_11_global_route := flow/global_route.tcl
script_12_detail_route := flow/detail_route.tcl
script_13_finish       := flow/finish.tcl
$(foreach stage,$(ROUTE_STAGES),$(eval inputs_$(stage) := flow/timing.tcl $(PNR_HOOKS)))

$(foreach stage,$(ROUTE_STAGES),\
  $(eval $(call flow_stage_rules,$(stage),$(flow_previous),$(flow_position)))\
  $(eval flow_previous := $(stage))\
  $(eval flow_position := $(words x $(wordlist 1,$(flow_position),$(PNR_STAGES)))))

FINAL_DEF  := $(PNR_DIR)/final.def
FINAL_GDS  := $(PNR_DIR)/final.gds
GDS_HASH   := $(call flow_content_hash,$(13_finish_HASH),flow/gds.py $(TOOL_FILES))
GDS_STAMP  := $(STAMP_DIR)/gds.$(GDS_HASH)

PICTURE_HASH  := $(call flow_content_hash,$(9_detail_place_HASH),flow/picture.tcl $(TOOL_FILES))
PICTURE_STAMP := $(STAMP_DIR)/picture.$(PICTURE_HASH)
ROUTE_HASH    := $(call flow_content_hash,$(9_detail_place_HASH),flow/route_estimate.tcl flow/timing.tcl $(TOOL_FILES))
ROUTE_STAMP   := $(STAMP_DIR)/route_estimate.$(ROUTE_HASH)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(SYNTH_STAMP):
	@test -f $(FLOW_SDC) || { echo "synth: no constraints file $(FLOW_SDC)"; exit 1; }
	@rm -f $(STAMP_DIR)/*
	@mkdir -p $(SYNTH_DIR) $(STAMP_DIR) || exit 1
	@echo "stage synth"
	@$(SYNTH) $(RTL_DIR) $(FLOW_SDC) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@touch $@

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
$(PICTURE_STAMP): $(9_detail_place_STAMP)
	@rm -f $(STAMP_DIR)/picture.*
	@echo "stage picture"
	@PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(PNR_DIR)/placed.png \
	  $(PICTURE) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail -20 $(PNR_DIR)/picture.log; exit 1; }
	@touch $@

# ----------------------------------------------------------------------------
# Global route estimate
# ----------------------------------------------------------------------------
$(ROUTE_STAMP): $(9_detail_place_STAMP)
	@rm -f $(STAMP_DIR)/route_estimate.*
	@echo "stage route_estimate"
	@$(PNR) flow/route_estimate.tcl > $(PNR_DIR)/route_estimate.log 2>&1 || { tail -20 $(PNR_DIR)/route_estimate.log; exit 1; }
	@touch $@

# ----------------------------------------------------------------------------
# GDS merge and routed picture
# ----------------------------------------------------------------------------
# The register file ships no layout and stays an empty cell in the GDS.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
$(GDS_STAMP): $(13_finish_STAMP)
	@rm -f $(STAMP_DIR)/gds.* $(FINAL_GDS)
	@echo "stage gds"
	@$(GDS_PYTHON) flow/gds.py --def $(FINAL_DEF) --top bindweed_iqs \
	  --tech $(ASAP7_DIR)/KLayout/asap7.lyt --layers $(ASAP7_DIR)/KLayout/asap7.lyp \
	  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavor,R L SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef \
	    --gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	  --lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef --allow-empty 'fakeregfile_128x64' \
	  --out $(FINAL_GDS) --picture $(PNR_DIR)/routed.png > $(PNR_DIR)/gds.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/gds.log; exit 1; }
	@touch $@

# ----------------------------------------------------------------------------
# Routed picture for the README
# ----------------------------------------------------------------------------
LAYOUT_PICTURE := doc/layout.png

.PHONY: layout_picture
layout_picture: $(GDS_STAMP)
	@PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(LAYOUT_PICTURE) PICTURE_RESOLUTION=0.25 PICTURE_ROUTING=1 \
	  $(PICTURE) flow/picture.tcl > $(PNR_DIR)/layout_picture.log 2>&1 || { tail -20 $(PNR_DIR)/layout_picture.log; exit 1; }
	@echo "wrote $(LAYOUT_PICTURE)"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth floorplan place picture route_estimate check_floorplan check_floorplan_case cts route finish gds
synth: $(SYNTH_STAMP)
floorplan: $(5_taps_STAMP)
place: $(9_detail_place_STAMP) $(PICTURE_STAMP)
picture: $(PICTURE_STAMP)
route_estimate: $(ROUTE_STAMP)
cts: $(10_cts_STAMP)
route: $(12_detail_route_STAMP)
finish: $(13_finish_STAMP) $(GDS_STAMP)
gds: $(GDS_STAMP)

# A release with its own utilization window or spare cells names them
FLOORPLAN_CHECK_ARGS ?=
check_floorplan: $(9_detail_place_STAMP)
	@python3 flow/check_floorplan.py --def $(PLACED_DEF) --chains $(SCAN_CHAINS) $(FLOORPLAN_CHECK_ARGS)

# The faulty case must fail on its planted faults, not on a crash
FLOORPLAN_CASE := tests/cases/floorplan_bad
check_floorplan_case:
	@mkdir -p $(BUILD_DIR) || exit 1
	@python3 flow/check_floorplan.py --def $(FLOORPLAN_CASE)/placed.def --chains $(FLOORPLAN_CASE)/scan_chains.json \
	  > $(BUILD_DIR)/check_floorplan_case.log 2>&1; test $$? -eq 1 || exit 1
	@for fault in "macro orientation" "scan domains" "pin sides"; do \
	  grep -q "^FAIL  $$fault" $(BUILD_DIR)/check_floorplan_case.log || { echo "case not rejected for $$fault"; exit 1; }; \
	done
	@echo "check_floorplan rejects $(FLOORPLAN_CASE)"

# ----------------------------------------------------------------------------
# CI checks of the placed design
# ----------------------------------------------------------------------------
# Unconstrained endpoints, unclocked registers, constraints that name
# nothing, illegal macros and unconnected supplies fail the build.
CI_LOG := $(PNR_DIR)/ci_checks.log
.PHONY: ci_checks ci_checks_case
ci_checks: $(9_detail_place_STAMP)
	@$(PNR) flow/ci_checks.tcl > $(CI_LOG) 2>&1; status=$$?; \
	 grep "^CI " $(CI_LOG); \
	 if grep -E "$(PNR_UNMATCHED)" $(CI_LOG); then echo "ci_checks: a constraint names nothing"; exit 1; fi; \
	 exit $$status

# A faulty copy of the flow constraints, with one clock removed and one
# exception on a missing pin, must be rejected for both faults
CI_CASE_SDC := $(BUILD_DIR)/ci_case/flow_bad.sdc
ci_checks_case: $(9_detail_place_STAMP)
	@mkdir -p $(dir $(CI_CASE_SDC)) || exit 1
	@sed '/create_clock -name dfe_clk/d' $(FLOW_SDC) > $(CI_CASE_SDC)
	@echo 'set_false_path -to [get_pins u_no_such_unit/D]' >> $(CI_CASE_SDC)
	@FLOW_SDC=$(CI_CASE_SDC) $(PNR) flow/ci_checks.tcl > $(BUILD_DIR)/ci_case/ci_checks.log 2>&1; \
	 test $$? -eq 1 || { echo "ci_checks_case: the faulty constraints passed"; exit 1; }
	@grep -q "^CI FAULT constraints" $(BUILD_DIR)/ci_case/ci_checks.log || { echo "ci_checks_case: unclocked registers not reported"; exit 1; }
	@grep -qE "$(PNR_UNMATCHED)" $(BUILD_DIR)/ci_case/ci_checks.log || { echo "ci_checks_case: unmatched name not reported"; exit 1; }
	@echo "ci_checks rejects the faulty constraints"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# One timer session runs for each functional mode and corner, and the
# high-gear slow one writes the abstract, netlist and pin file as well. A
# last session reads the abstract and the models back. The kit has one RC
# set, so the one SPEF serves every corner. The routed database is copied as
# the router wrote it.
#
# The mode SDCs count their port budgets from the mean clock arrival with
# the sign-off's helper script, which a chip's timer does not have. Each mode
# is therefore timed at each corner in a session of its own, as the sign-off
# times it, and the hand-off's SDC is written from that session with every
# budget reference resolved to a register clock pin. The pin nearest the
# mean differs between corners, so each mode has one SDC a corner. A second
# session times the written SDC, and every figure must equal the source's
# within 0.01 ps. At most eight sessions run side by side, one thread each.
HANDOFF_DIR           ?= $(BUILD_DIR)/handoff
HANDOFF_TOP           := bindweed_iqs
HANDOFF_STA           := openroad -no_init -exit
HANDOFF_JOBS          := 8
HANDOFF_MODES         ?= func_hs func_ls shift
HANDOFF_MODELS        := func_hs func_ls
HANDOFF_CORNERS       := SS FF TT
HANDOFF_SESSIONS      := $(foreach mode,$(HANDOFF_MODELS),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SDC_SESSIONS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SDC_WORK      := $(HANDOFF_DIR)/work/sdc
HANDOFF_SDC_TOLERANCE := 0.01
HANDOFF_RUNS          := $(wildcard runs/*.rst) runs/signoff.csv
FINAL_ODB             := $(PNR_DIR)/final.odb
FINAL_SPEF            := $(PNR_DIR)/final.spef

# Clock inputs of the block, from every constraints file
HANDOFF_CLOCK_PORTS := $(sort $(shell sed -nE 's/^create_clock .*\[get_ports ([A-Za-z0-9_]+)\].*/\1/p' $(wildcard constraints/*.sdc)))
export HANDOFF_CLOCK_PORTS

# Timer warnings of a constraint that names a missing clock, port, pin or cell
HANDOFF_UNMATCHED := \[WARNING STA-(0138|0349|0351|036[0-9])\]

# Views as copied, each with its source
HANDOFF_COPIES := \
  gds=$(HANDOFF_DIR)/$(HANDOFF_TOP).gds=$(FINAL_GDS) \
  odb=$(HANDOFF_DIR)/$(HANDOFF_TOP).odb=$(FINAL_ODB) \
  def=$(HANDOFF_DIR)/$(HANDOFF_TOP).def=$(FINAL_DEF) \
  spef=$(HANDOFF_DIR)/$(HANDOFF_TOP).spef=$(FINAL_SPEF) \
  $(foreach run,$(HANDOFF_RUNS),runs=$(HANDOFF_DIR)/runs/$(notdir $(run))=$(run))

# Written SDCs, each with the mode SDC that it stands for
HANDOFF_WRITTEN_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(mode)_$(corner)=$(HANDOFF_DIR)/$(mode)_$(corner).sdc=$(MODE_SDC_DIR)/$(mode).sdc))

# handoff_check.py MODELS FIGURES REPORT [ABSTRACT] [WRITTEN_SDCS]
handoff_check = python3 flow/handoff_check.py --top $(HANDOFF_TOP) --def $(HANDOFF_DIR)/$(HANDOFF_TOP).def \
  --copies $(HANDOFF_COPIES) --written-sdc $(or $(5),$(HANDOFF_WRITTEN_SDCS)) \
  --lef $(or $(4),$(HANDOFF_DIR)/$(HANDOFF_TOP).lef) --netlist $(HANDOFF_DIR)/$(HANDOFF_TOP).v \
  --pins $(HANDOFF_DIR)/$(HANDOFF_TOP).pins --liberty $(1) \
  --mode-sdc $(foreach mode,$(HANDOFF_MODELS),$(mode)=$(MODE_SDC_DIR)/$(mode).sdc) \
  --figures $(2) --report $(3) --arcs $(basename $(3))_arcs.rpt

# sdc_compare.py timing REPORT [SESSIONS WITH THEIR FIGURES]
handoff_sdc_compare = python3 flow/sdc_compare.py timing --tolerance-ps $(HANDOFF_SDC_TOLERANCE) --report $(1) \
  --session $(or $(2),$(foreach session,$(HANDOFF_SDC_SESSIONS),\
    $(session)=$(HANDOFF_SDC_WORK)/$(session).source=$(HANDOFF_SDC_WORK)/$(session).written))

# ----------------------------------------------------------------------------
# Hand-off timer sessions
# ----------------------------------------------------------------------------
# Model views of one functional mode at one corner
$(HANDOFF_DIR)/$(HANDOFF_TOP)_%.lib:
	@session=$*; views=liberty
	if [ $$session = func_hs_SS ]; then views="layout liberty"; fi
	HANDOFF_MODE=$${session%_*} HANDOFF_CORNER=$${session##*_} HANDOFF_VIEWS="$$views" HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_DEF=$(FINAL_DEF) HANDOFF_SPEF=$(FINAL_SPEF) HANDOFF_SDC=$(MODE_SDC_DIR)/$${session%_*}.sdc \
	  $(HANDOFF_STA) flow/handoff.tcl > $(HANDOFF_DIR)/work/$$session.log 2>&1 \
	  || { echo "handoff: $$session session failed"; tail -5 $(HANDOFF_DIR)/work/$$session.log; exit 1; }

# Mode SDC as signed off, with the record of its budget references
$(HANDOFF_SDC_WORK)/%.source $(HANDOFF_SDC_WORK)/%.arrivals:
	@session=$*
	HANDOFF_MODE=$${session%_*} HANDOFF_CORNER=$${session##*_} HANDOFF_DEF=$(FINAL_DEF) HANDOFF_SPEF=$(FINAL_SPEF) \
	  HANDOFF_SDC=$(HANDOFF_SDC_WORK)/$${session%_*}.sdc SDC_ROLE=source SDC_FIGURES=$(HANDOFF_SDC_WORK)/$$session.source \
	  SDC_ARRIVALS=$(HANDOFF_SDC_WORK)/$$session.arrivals \
	  $(HANDOFF_STA) flow/handoff_sdc.tcl > $(HANDOFF_SDC_WORK)/$$session.source.log 2>&1 \
	  || { echo "handoff: $$session source SDC session failed"; tail -5 $(HANDOFF_SDC_WORK)/$$session.source.log; exit 1; }

# Written SDC of one mode and corner
$(HANDOFF_DIR)/%.sdc: $(HANDOFF_SDC_WORK)/%.arrivals
	@session=$*
	python3 flow/sdc_resolve.py --source $(HANDOFF_SDC_WORK)/$${session%_*}.sdc --arrivals $< \
	  --mode $${session%_*} --corner $${session##*_} --out $@ > $(HANDOFF_SDC_WORK)/$$session.resolve.log 2>&1 \
	  || { cat $(HANDOFF_SDC_WORK)/$$session.resolve.log; exit 1; }

# Written SDC timed alone
$(HANDOFF_SDC_WORK)/%.written: $(HANDOFF_DIR)/%.sdc
	@session=$*
	HANDOFF_MODE=$${session%_*} HANDOFF_CORNER=$${session##*_} HANDOFF_DEF=$(FINAL_DEF) HANDOFF_SPEF=$(FINAL_SPEF) \
	  HANDOFF_SDC=$< SDC_ROLE=written SDC_FIGURES=$@ \
	  $(HANDOFF_STA) flow/handoff_sdc.tcl > $(HANDOFF_SDC_WORK)/$$session.written.log 2>&1 \
	  || { echo "handoff: $$session written SDC session failed"; tail -5 $(HANDOFF_SDC_WORK)/$$session.written.log; exit 1; }

# Every file is named, so that none is removed as intermediate
HANDOFF_SESSION_FILES := $(HANDOFF_SESSIONS:%=$(HANDOFF_DIR)/$(HANDOFF_TOP)_%.lib) \
  $(foreach session,$(HANDOFF_SDC_SESSIONS),$(HANDOFF_SDC_WORK)/$(session).source $(HANDOFF_SDC_WORK)/$(session).arrivals \
    $(HANDOFF_DIR)/$(session).sdc $(HANDOFF_SDC_WORK)/$(session).written)

.PHONY: handoff_sessions
handoff_sessions: $(HANDOFF_SESSION_FILES)

# ----------------------------------------------------------------------------
# Hand-off and its checks
# ----------------------------------------------------------------------------
.PHONY: handoff handoff_case handoff_sdc_case
handoff: $(GDS_STAMP)
	@for file in $(FINAL_DEF) $(FINAL_ODB) $(FINAL_SPEF) $(FINAL_GDS) $(HANDOFF_RUNS) $(HANDOFF_MODES:%=$(MODE_SDC_DIR)/%.sdc); do \
	  test -s $$file || { echo "handoff: no $$file"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_SDC_WORK) $(HANDOFF_DIR)/runs || exit 1
	@cp $(FINAL_GDS) $(HANDOFF_DIR)/$(HANDOFF_TOP).gds && cp $(FINAL_ODB) $(HANDOFF_DIR)/$(HANDOFF_TOP).odb \
	  && cp $(FINAL_DEF) $(HANDOFF_DIR)/$(HANDOFF_TOP).def && cp $(FINAL_SPEF) $(HANDOFF_DIR)/$(HANDOFF_TOP).spef \
	  && cp $(HANDOFF_MODES:%=$(MODE_SDC_DIR)/%.sdc) $(HANDOFF_SDC_WORK) \
	  && cp $(HANDOFF_RUNS) $(HANDOFF_DIR)/runs || exit 1
	@echo "stage handoff"
	@$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) handoff_sessions \
	  || { echo "handoff: a timer session failed or left no views"; exit 1; }
	@if grep -E "$(HANDOFF_UNMATCHED)" $(HANDOFF_DIR)/work/*.log $(HANDOFF_SDC_WORK)/*.log; then \
	  echo "handoff: a constraint names nothing"; exit 1; fi
	@HANDOFF_VIEWS=readback HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(HANDOFF_STA) flow/handoff.tcl > $(HANDOFF_DIR)/work/readback.log 2>&1 \
	  || { echo "handoff: views not read back"; tail -5 $(HANDOFF_DIR)/work/readback.log; exit 1; }
	@status=0
	$(call handoff_sdc_compare,$(HANDOFF_DIR)/work/sdc_compare.rpt) || status=1
	$(call handoff_check,$(foreach session,$(HANDOFF_SESSIONS),$(session)=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(session).lib),$(HANDOFF_DIR)/work,$(HANDOFF_DIR)/work/handoff_check.rpt) || status=1
	exit $$status

# Faults planted in copies of the built views: a high-gear slow model that
# is the fast one, a low-gear typical model with every table 10 % up, an
# abstract whose M5 obstruction leaves a strip along the south edge,
# high-gear constraints whose forwarded clock is gone, so that the PHY port
# delays name nothing, and a written high-gear SDC that still sources the
# sign-off's helper. Each must be rejected for its own fault.
HANDOFF_CASE_DIR := $(BUILD_DIR)/handoff_case
handoff_case:
	@for session in $(HANDOFF_SESSIONS); do \
	  test -s $(HANDOFF_DIR)/$(HANDOFF_TOP)_$$session.lib || { echo "handoff_case: no $$session model, run make handoff first"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_CASE_DIR) && mkdir -p $(HANDOFF_CASE_DIR)/work || exit 1
	@cp $(HANDOFF_DIR)/$(HANDOFF_TOP)_func_hs_FF.lib $(HANDOFF_CASE_DIR)/$(HANDOFF_TOP)_func_hs_SS.lib || exit 1
	@awk '/values\(/ { line = $$0; out = ""; \
	    while (match(line, /-?[0-9]+\.[0-9]+/)) { \
	      out = out substr(line, 1, RSTART - 1) sprintf("%.5f", 1.1 * substr(line, RSTART, RLENGTH)); \
	      line = substr(line, RSTART + RLENGTH) } \
	    print out line; next } { print }' \
	  $(HANDOFF_DIR)/$(HANDOFF_TOP)_func_ls_TT.lib > $(HANDOFF_CASE_DIR)/$(HANDOFF_TOP)_func_ls_TT.lib || exit 1
	@sed '/create_generated_clock/d' $(MODE_SDC_DIR)/func_hs.sdc > $(HANDOFF_CASE_DIR)/func_hs_bad.sdc || exit 1
	@awk '/LAYER M5 ;/ { strip = 1 } strip && /RECT/ { sub(/RECT  0 0 /, "RECT  0 0.229 "); strip = 0 } { print }' \
	  $(HANDOFF_DIR)/$(HANDOFF_TOP).lef > $(HANDOFF_CASE_DIR)/$(HANDOFF_TOP).lef || exit 1
	@! cmp -s $(HANDOFF_DIR)/$(HANDOFF_TOP).lef $(HANDOFF_CASE_DIR)/$(HANDOFF_TOP).lef || { echo "handoff_case: the abstract fault was not planted"; exit 1; }
	@test -s $(HANDOFF_DIR)/func_hs_SS.sdc || { echo "handoff_case: no written func_hs_SS.sdc, run make handoff first"; exit 1; }
	@awk '/^set_input_delay/ && !planted { print "source /opt/signoff/sdc.tcl"; planted = 1 } { print }' \
	  $(HANDOFF_DIR)/func_hs_SS.sdc > $(HANDOFF_CASE_DIR)/func_hs_SS.sdc || exit 1
	@! cmp -s $(HANDOFF_DIR)/func_hs_SS.sdc $(HANDOFF_CASE_DIR)/func_hs_SS.sdc || { echo "handoff_case: the SDC fault was not planted"; exit 1; }
	@$(call handoff_check,$(foreach session,$(HANDOFF_SESSIONS),$(session)=$(if $(filter func_hs_SS func_ls_TT,$(session)),$(HANDOFF_CASE_DIR),$(HANDOFF_DIR))/$(HANDOFF_TOP)_$(session).lib),$(HANDOFF_DIR)/work,$(HANDOFF_CASE_DIR)/work/handoff_check.rpt,$(HANDOFF_CASE_DIR)/$(HANDOFF_TOP).lef,$(subst $(HANDOFF_DIR)/func_hs_SS.sdc,$(HANDOFF_CASE_DIR)/func_hs_SS.sdc,$(HANDOFF_WRITTEN_SDCS))) \
	  > $(HANDOFF_CASE_DIR)/work/handoff_check.log 2>&1; \
	 test $$? -eq 1 || { echo "handoff_case: the faulty models passed"; exit 1; }
	@for fault in "bindweed_iqs_func_hs_SS.lib .*clock to output against routed" \
	              "bindweed_iqs_func_hs_SS.lib .*setup against routed" \
	              "bindweed_iqs_func_ls_TT.lib .*clock to output against routed" \
	              "bindweed_iqs_func_ls_TT.lib .*forwarded clock against routed" \
	              "bindweed_iqs.lef .*obstructions .*not on M5" \
	              "func_hs_SS.sdc .*stands alone .*sources /opt/signoff/sdc.tcl"; do \
	  grep -E "$$fault.* FAIL$$" $(HANDOFF_CASE_DIR)/work/handoff_check.rpt > /dev/null \
	    || { echo "handoff_case: not rejected: $$fault"; exit 1; }; \
	done
	@HANDOFF_MODE=func_hs HANDOFF_CORNER=SS HANDOFF_VIEWS=liberty HANDOFF_DIR=$(HANDOFF_CASE_DIR) \
	  HANDOFF_DEF=$(HANDOFF_DIR)/$(HANDOFF_TOP).def HANDOFF_SPEF=$(HANDOFF_DIR)/$(HANDOFF_TOP).spef \
	  HANDOFF_SDC=$(HANDOFF_CASE_DIR)/func_hs_bad.sdc \
	  $(HANDOFF_STA) flow/handoff.tcl > $(HANDOFF_CASE_DIR)/work/func_hs_bad.log 2>&1; \
	 test $$? -ne 0 || { echo "handoff_case: the constraints without phy_clk passed"; exit 1; }
	@grep -q "ports lost their constraints" $(HANDOFF_CASE_DIR)/work/func_hs_bad.log \
	  || { echo "handoff_case: lost port delays not reported"; exit 1; }
	@grep -qE "$(HANDOFF_UNMATCHED)" $(HANDOFF_CASE_DIR)/work/func_hs_bad.log \
	  || { echo "handoff_case: missing clock not warned"; exit 1; }
	@echo "handoff checks reject the wrong-corner model, the scaled model, the open abstract, the lost port delays and the SDC that is not self-contained"

# Faults planted in copies of the written high-gear SDC at SS: the front-end
# budgets counted from the register that the fast corner chose, and the APB
# output budget 0.1 ps longer. Each copy is timed in a session of its own
# and must fail the comparison with the source on the ports that it moves.
# A source SDC that hides at_mean_arrival in another command must stop the
# writer.
HANDOFF_SDC_CASE_DIR := $(BUILD_DIR)/handoff_sdc_case
handoff_sdc_case:
	@for file in $(HANDOFF_DIR)/func_hs_SS.sdc $(HANDOFF_DIR)/func_hs_FF.sdc \
	             $(HANDOFF_SDC_WORK)/func_hs_SS.source $(HANDOFF_SDC_WORK)/func_hs_SS.arrivals; do
	  test -s $$file || { echo "handoff_sdc_case: no $$file, run make handoff first"; exit 1; }
	done
	rm -rf $(HANDOFF_SDC_CASE_DIR) && mkdir -p $(HANDOFF_SDC_CASE_DIR) || exit 1

	reference='-clock dfe_clk -reference_pin \[get_pins \{[^}]*\}\]'
	slow_pin=$$(grep -oE -m 1 -- "$$reference" $(HANDOFF_DIR)/func_hs_SS.sdc)
	fast_pin=$$(grep -oE -m 1 -- "$$reference" $(HANDOFF_DIR)/func_hs_FF.sdc)
	if [ -z "$$slow_pin" ] || [ -z "$$fast_pin" ] || [ "$$slow_pin" = "$$fast_pin" ]; then
	  echo "handoff_sdc_case: the corners share the dfe_clk reference pin, the fault cannot be planted"; exit 1
	fi
	awk -v old="$$slow_pin" -v new="$$fast_pin" \
	  '{ at = index($$0, old); if (at) $$0 = substr($$0, 1, at - 1) new substr($$0, at + length(old)); print }' \
	  $(HANDOFF_DIR)/func_hs_SS.sdc > $(HANDOFF_SDC_CASE_DIR)/fast_pin.sdc || exit 1
	sed -E 's/^(set_output_delay .*-max )5000\.0( +\$$apb_outputs)$$/\15000.1\2/' \
	  $(HANDOFF_DIR)/func_hs_SS.sdc > $(HANDOFF_SDC_CASE_DIR)/apb_budget.sdc || exit 1
	for fault in fast_pin apb_budget; do
	  ! cmp -s $(HANDOFF_DIR)/func_hs_SS.sdc $(HANDOFF_SDC_CASE_DIR)/$$fault.sdc \
	    || { echo "handoff_sdc_case: the $$fault fault was not planted"; exit 1; }
	done

	pids=""
	for fault in fast_pin apb_budget; do
	  HANDOFF_MODE=func_hs HANDOFF_CORNER=SS HANDOFF_DEF=$(HANDOFF_DIR)/$(HANDOFF_TOP).def \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(HANDOFF_TOP).spef HANDOFF_SDC=$(HANDOFF_SDC_CASE_DIR)/$$fault.sdc \
	    SDC_ROLE=written SDC_FIGURES=$(HANDOFF_SDC_CASE_DIR)/$$fault.written \
	    $(HANDOFF_STA) flow/handoff_sdc.tcl > $(HANDOFF_SDC_CASE_DIR)/$$fault.log 2>&1 &
	  pids="$$pids $$!:$$fault"
	done
	for item in $$pids; do
	  wait $${item%%:*} || { echo "handoff_sdc_case: the $${item#*:} session failed"; tail -5 $(HANDOFF_SDC_CASE_DIR)/$${item#*:}.log; exit 1; }
	done

	for fault in fast_pin apb_budget; do
	  $(call handoff_sdc_compare,$(HANDOFF_SDC_CASE_DIR)/$$fault.rpt,func_hs_SS=$(HANDOFF_SDC_WORK)/func_hs_SS.source=$(HANDOFF_SDC_CASE_DIR)/$$fault.written) \
	    > $(HANDOFF_SDC_CASE_DIR)/$$fault.log 2>&1
	  test $$? -eq 1 || { echo "handoff_sdc_case: the $$fault SDC passed"; exit 1; }
	done
	grep -qE "^func_hs SS: setup from port fe_[a-z0-9_]+(\[[0-9]+\])? .* written$$" $(HANDOFF_SDC_CASE_DIR)/fast_pin.rpt \
	  || { echo "handoff_sdc_case: the front-end budgets of the fast corner's pin not reported"; exit 1; }
	grep -qE "^func_hs +SS +[0-9]+ +-0\.(09[5-9]|10[0-4])[0-9] .* FAIL$$" $(HANDOFF_SDC_CASE_DIR)/apb_budget.rpt \
	  && grep -qE "^func_hs SS: setup to port apb_prdata\[0\] .* written$$" $(HANDOFF_SDC_CASE_DIR)/apb_budget.rpt \
	  || { echo "handoff_sdc_case: the longer APB output budget not reported"; exit 1; }

	sed -E 's/^set dfe \[at_mean_arrival dfe_clk\]$$/set dfe [concat [at_mean_arrival dfe_clk]]/' \
	  $(MODE_SDC_DIR)/func_hs.sdc > $(HANDOFF_SDC_CASE_DIR)/hidden_call.sdc || exit 1
	! cmp -s $(MODE_SDC_DIR)/func_hs.sdc $(HANDOFF_SDC_CASE_DIR)/hidden_call.sdc \
	  || { echo "handoff_sdc_case: the hidden call was not planted"; exit 1; }
	python3 flow/sdc_resolve.py --source $(HANDOFF_SDC_CASE_DIR)/hidden_call.sdc \
	  --arrivals $(HANDOFF_SDC_WORK)/func_hs_SS.arrivals --mode func_hs --corner SS \
	  --out $(HANDOFF_SDC_CASE_DIR)/hidden_call_SS.sdc > $(HANDOFF_SDC_CASE_DIR)/hidden_call.log 2>&1
	test $$? -eq 1 || { echo "handoff_sdc_case: the hidden call was written"; exit 1; }
	grep -q "at_mean_arrival in '\[concat \[at_mean_arrival dfe_clk\]\]'" $(HANDOFF_SDC_CASE_DIR)/hidden_call.log \
	  || { echo "handoff_sdc_case: the hidden call not reported"; exit 1; }
	test ! -e $(HANDOFF_SDC_CASE_DIR)/hidden_call_SS.sdc || { echo "handoff_sdc_case: a partial SDC was left"; exit 1; }
	echo "handoff SDC checks reject the fast corner's reference pin, the longer APB budget and the hidden budget reference"
