# ----------------------------------------------------------------------------
# eco.mk : release 1.1 change as an ECO on the release 1.0 layout
# ----------------------------------------------------------------------------
# The patches are applied to a copy of the sources under the build folder,
# never to the checkout, and the released layout is changed in place of a
# new one. Stamps follow content, as in the layout flow.
ECO_DIR          := $(BUILD_DIR)/eco
ECO_SRC          := $(ECO_DIR)/src
ECO_SYNTH_DIR    := $(ECO_DIR)/synth
ECO_PNR_DIR      := $(ECO_DIR)/pnr
ECO_PATCHES      ?= eco/rtl.patch eco/bench.patch
ECO_SOURCES      := $(sort $(wildcard rtl/*.sv tb/*.sv tb/runs.txt model/*.py tests/cases/*)) models/fakeregfile_128x64.sv models/asap7_clock_cells.sv

ECO_SRC_HASH     := $(call flow_content_hash,eco_src,$(ECO_SOURCES) $(ECO_PATCHES))
ECO_SRC_STAMP    := $(STAMP_DIR)/eco_src.$(ECO_SRC_HASH)
# Synthesis reads only the patched RTL, so a change of the bench alone
# leaves the netlist and the layout standing
ECO_RTL_HASH     := $(call flow_content_hash,eco_rtl,$(sort $(wildcard rtl/*.sv)) eco/rtl.patch)
ECO_SYNTH_HASH   := $(call flow_content_hash,$(ECO_RTL_HASH),$(FLOW_SDC) $(TOOL_FILES))
ECO_SYNTH_STAMP  := $(STAMP_DIR)/eco_synth.$(ECO_SYNTH_HASH)
ECO_NETLIST      := $(ECO_SYNTH_DIR)/bindweed_iqs.v

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
$(ECO_SRC_STAMP):
	@rm -f $(STAMP_DIR)/eco_src.*
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) $(STAMP_DIR) || exit 1
	@cp -r rtl tb model models tests $(ECO_SRC) || exit 1
	@for patch in $(ECO_PATCHES); do \
	  test -f $$patch || { echo "eco: no $$patch"; exit 1; }; \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch > $(ECO_DIR)/$$(basename $$patch .patch).log 2>&1 \
	    || { cat $(ECO_DIR)/$$(basename $$patch .patch).log; echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@echo "stage eco_src"
	@touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, with the release 1.0 script and constraints
# ----------------------------------------------------------------------------
$(ECO_SYNTH_STAMP): | $(ECO_SRC_STAMP)
	@rm -f $(STAMP_DIR)/eco_synth.* $(STAMP_DIR)/eco_diff.* $(STAMP_DIR)/eco_[0-9]_* $(STAMP_DIR)/eco_gds.*
	@mkdir -p $(ECO_SYNTH_DIR) || exit 1
	@echo "stage eco_synth"
	@$(SYNTH) $(ECO_SRC)/rtl $(FLOW_SDC) $(ECO_SYNTH_DIR) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@touch $@

.PHONY: eco_src eco_synth
eco_src: $(ECO_SRC_STAMP)
eco_synth: $(ECO_SYNTH_STAMP)

# ----------------------------------------------------------------------------
# Released layout
# ----------------------------------------------------------------------------
# The ECO starts only from the release 1.0 layout: the rebuilt routed DEF
# must be byte for byte that of run r10.
RELEASED_DEF     ?= $(FINAL_DEF)
RELEASED_SHA256  := 895f3061d0af52fda144c2e4092e8ae952c173114bd4010adb06de7c0b596e40

.PHONY: check_released_def
check_released_def:
	@test -s $(RELEASED_DEF) || { echo "FAIL  no released layout $(RELEASED_DEF)"; exit 1; }
	@sum=$$(sha256sum $(RELEASED_DEF) | cut -d' ' -f1); \
	 if [ "$$sum" = "$(RELEASED_SHA256)" ]; then echo "PASS  $(RELEASED_DEF) is the release 1.0 layout"; \
	 else echo "FAIL  $(RELEASED_DEF) is not the release 1.0 layout (sha256 $$sum)"; exit 1; fi

# ----------------------------------------------------------------------------
# Patch: changed registers, copied cones and dead gates
# ----------------------------------------------------------------------------
ECO_DIFF_DIR     := $(ECO_DIR)/diff
ECO_LIBERTY       = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
                      $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
                      $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                    $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
ECO_DIFF_HASH    := $(call flow_content_hash,$(ECO_SYNTH_HASH)$(13_finish_HASH),eco/eco_diff.py)
ECO_DIFF_STAMP   := $(STAMP_DIR)/eco_diff.$(ECO_DIFF_HASH)

$(ECO_DIFF_STAMP): $(ECO_SYNTH_STAMP) $(13_finish_STAMP)
	@$(MAKE) --no-print-directory check_released_def || exit 1
	@rm -f $(STAMP_DIR)/eco_diff.* $(STAMP_DIR)/eco_[0-9]_*
	@mkdir -p $(ECO_DIFF_DIR) || exit 1
	@echo "stage eco_diff"
	@python3 eco/eco_diff.py --released $(FINAL_DEF) --netlist $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
	  --dont-touch $(SYNTH_DIR)/dont_touch.txt --patch $(ECO_DIFF_DIR)/patch.tcl --report $(ECO_DIFF_DIR)/report.json \
	  --frozen-except $(ECO_DIFF_DIR)/frozen_except.toml \
	  > $(ECO_DIFF_DIR)/eco_diff.log 2>&1 || { tail -20 $(ECO_DIFF_DIR)/eco_diff.log; exit 1; }
	@cat $(ECO_DIFF_DIR)/eco_diff.log
	@touch $@

# ----------------------------------------------------------------------------
# Layout stages on the released database
# ----------------------------------------------------------------------------
ECO_STAGES       := eco_1_place eco_2_route eco_3_finish
script_eco_1_place  := eco/eco_place.tcl
script_eco_2_route  := eco/eco_route.tcl
script_eco_3_finish := eco/eco_finish.tcl
eco_1_place_HASH := $(call flow_content_hash,$(ECO_DIFF_HASH),flow/settings.tcl eco/eco_settings.tcl eco/eco_place.tcl $(TOOL_FILES))
eco_2_route_HASH := $(call flow_content_hash,$(eco_1_place_HASH),eco/eco_route.tcl)
eco_3_finish_HASH := $(call flow_content_hash,$(eco_2_route_HASH),eco/eco_finish.tcl flow/timing.tcl)
eco_1_place_PREVIOUS  := $(ECO_DIFF_STAMP)
eco_2_route_PREVIOUS  := $(STAMP_DIR)/eco_1_place.$(eco_1_place_HASH)
eco_3_finish_PREVIOUS := $(STAMP_DIR)/eco_2_route.$(eco_2_route_HASH)

define eco_stage_rule
$(STAMP_DIR)/$(1).$$($(1)_HASH): $$($(1)_PREVIOUS)
	@rm -f $$(foreach stage,$$(wordlist $(2),9,$$(ECO_STAGES)),$$(STAMP_DIR)/$$(stage).*) $$(STAMP_DIR)/eco_gds.*
	@mkdir -p $$(ECO_PNR_DIR) || exit 1
	@echo "stage $(1)"
	@$$(PNR) $$(script_$(1)) > $$(ECO_PNR_DIR)/$(1).log 2>&1 || { tail -20 $$(ECO_PNR_DIR)/$(1).log; exit 1; }
	@touch $$@
endef
$(eval $(call eco_stage_rule,eco_1_place,1))
$(eval $(call eco_stage_rule,eco_2_route,2))
$(eval $(call eco_stage_rule,eco_3_finish,3))

ECO_FINAL_DEF    := $(ECO_PNR_DIR)/final.def
ECO_FINAL_GDS    := $(ECO_PNR_DIR)/final.gds
ECO_GDS_HASH     := $(call flow_content_hash,$(eco_3_finish_HASH),flow/gds.py $(TOOL_FILES))
ECO_GDS_STAMP    := $(STAMP_DIR)/eco_gds.$(ECO_GDS_HASH)

$(ECO_GDS_STAMP): $(STAMP_DIR)/eco_3_finish.$(eco_3_finish_HASH)
	@rm -f $(STAMP_DIR)/eco_gds.* $(ECO_FINAL_GDS)
	@echo "stage eco_gds"
	@$(GDS_PYTHON) flow/gds.py --def $(ECO_FINAL_DEF) --top bindweed_iqs \
	  --tech $(ASAP7_DIR)/KLayout/asap7.lyt --layers $(ASAP7_DIR)/KLayout/asap7.lyp \
	  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavor,R L SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef \
	    --gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	  --lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef --allow-empty 'fakeregfile_128x64' \
	  --out $(ECO_FINAL_GDS) --picture $(ECO_PNR_DIR)/routed.png > $(ECO_PNR_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_PNR_DIR)/gds.log; exit 1; }
	@touch $@

.PHONY: eco_diff eco
eco_diff: $(ECO_DIFF_STAMP)
eco: $(ECO_GDS_STAMP)

# ----------------------------------------------------------------------------
# Own checks on the ECO netlist
# ----------------------------------------------------------------------------
# The checks run in a build folder of their own, on the patched RTL and
# bench, the resynthesized netlist and the ECO layout. The scan chains are
# the released ones, since every register keeps its name and place.
ECO_RTL          := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BENCH_LIST   := $(ECO_DIR)/checks/iqs_tb.f
ECO_CHECK_VARS   := BUILD_DIR=$(ECO_DIR) RTL_DIR=$(ECO_SRC)/rtl \
  CHECK_SYNTH_NETLIST=$(ECO_NETLIST) CHECK_SYNTH_DEPS=$(ECO_NETLIST) \
  CHECK_LAYOUT_DEF=$(ECO_FINAL_DEF) CHECK_LAYOUT_DEPS=$(ECO_FINAL_DEF) CHECK_CHAINS=$(SCAN_CHAINS) \
  CHECK_RTL="$(ECO_RTL)" GEAR_BENCH=$(ECO_BENCH_LIST) CLOCK_DEF=$(ECO_FINAL_DEF)

.PHONY: eco_checks eco_check_floorplan
eco_check_floorplan: $(ECO_GDS_STAMP)
	@python3 flow/check_floorplan.py --def $(ECO_PNR_DIR)/eco_placed.def --chains $(SCAN_CHAINS)

eco_checks: $(ECO_GDS_STAMP)
	@status=0
	mkdir -p $(dir $(ECO_BENCH_LIST))
	sed 's#^tb/#$(ECO_SRC)/tb/#' $(ECO_SRC)/tb/iqs_tb.f > $(ECO_BENCH_LIST)
	$(MAKE) --no-print-directory eco_check_floorplan || { echo "eco_checks: check_floorplan failed"; status=1; }
	for check in check_scan_shift check_reset_xprop check_gear_switch check_clock_targets; do
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { echo "eco_checks: $$check failed"; status=1; }
	done
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views of the ECO layout
# ----------------------------------------------------------------------------
# The release 1.0 hand-off runs again with the ECO layout in place of the
# released one. Its GDS stamp is the ECO's, held with -o, so that nothing of
# the release is remade into the ECO's names. The abstract and pin file must
# equal release 1.0's.
#
# The constraints must be those of release 1.0 as well. The mode SDCs that
# both hand-offs read must be equal, and so must each written SDC, but for
# its reference pins. The ECO replaced registers on the clock nets and
# rerouted them, which moves the mean clock arrival by a fraction of a
# picosecond, and the register nearest the mean is then often another. The
# budgets still count from the mean, so the comparison names each pin that
# moved and how far the mean moved.
ECO_HANDOFF_DIR  := $(ECO_DIR)/handoff
ECO_SAME_VIEWS   := bindweed_iqs.lef bindweed_iqs.pins
ECO_SAME_MODES   := func_hs func_ls shift
ECO_HANDOFF_VARS := FINAL_DEF=$(ECO_FINAL_DEF) FINAL_GDS=$(ECO_FINAL_GDS) FINAL_ODB=$(ECO_PNR_DIR)/final.odb \
  FINAL_SPEF=$(ECO_PNR_DIR)/final.spef HANDOFF_DIR=$(ECO_HANDOFF_DIR) GDS_STAMP=$(ECO_GDS_STAMP)

# sdc_compare.py release EARLIER LATER LABEL MODES
release_sdc_compare = python3 flow/sdc_compare.py release --earlier $(1) --later $(2) --earlier-label "$(3)" \
  --source-copies $(foreach mode,$(4),work/sdc/$(mode).sdc) \
  --written $(foreach mode,$(4),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner).sdc))

.PHONY: eco_handoff
eco_handoff: $(ECO_GDS_STAMP)
	@$(MAKE) --no-print-directory handoff || exit 1
	@$(MAKE) --no-print-directory -o $(ECO_GDS_STAMP) handoff $(ECO_HANDOFF_VARS) || exit 1
	@status=0; \
	for view in $(ECO_SAME_VIEWS); do \
	  if cmp -s $(HANDOFF_DIR)/$$view $(ECO_HANDOFF_DIR)/$$view; then echo "PASS  $$view equals release 1.0's"; \
	  else echo "FAIL  $$view differs from release 1.0's"; status=1; fi; \
	done; \
	$(call release_sdc_compare,$(HANDOFF_DIR),$(ECO_HANDOFF_DIR),release 1.0,$(ECO_SAME_MODES)) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------------------
# Added cells in red and removed cells in blue over the ECO's routing
ECO_PICTURE      := doc/layout_eco.png

.PHONY: eco_picture
eco_picture: $(ECO_GDS_STAMP)
	@$(GDS_PYTHON) eco/eco_picture.py --gds $(ECO_FINAL_GDS) --record $(ECO_PNR_DIR)/eco_place.rpt \
	  --released-def $(FINAL_DEF) --out $(ECO_PICTURE) > $(ECO_PNR_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_PNR_DIR)/picture.log; exit 1; }
	@rm -f $(ECO_PICTURE).gds
	@cat $(ECO_PNR_DIR)/picture.log
