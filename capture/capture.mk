# ----------------------------------------------------------------------------
# capture.mk : release 1.2 scan capture hold fix on the release 1.1 layout
# ----------------------------------------------------------------------------
# The release 1.1 layout is changed in place of a new one, as release 1.1
# changed release 1.0's. Stamps follow content, as in the layout flow.
CAPTURE_DIR       := $(BUILD_DIR)/capture
CAPTURE_PNR_DIR   := $(CAPTURE_DIR)/pnr
CAPTURE_SDC       := constraints/capture.sdc

# ----------------------------------------------------------------------------
# Released layout
# ----------------------------------------------------------------------------
# The fix starts only from the release 1.1 layout: the rebuilt ECO DEF must
# be byte for byte that of run r15.
ECO_RELEASED_SHA256 := 3500dc05342d2a22634d35c2a5c69659488c995452fc6fef83ab4c570d825b8b

.PHONY: check_eco_def
check_eco_def:
	@test -s $(ECO_FINAL_DEF) || { echo "FAIL  no release 1.1 layout $(ECO_FINAL_DEF)"; exit 1; }
	@sum=$$(sha256sum $(ECO_FINAL_DEF) | cut -d' ' -f1); \
	 if [ "$$sum" = "$(ECO_RELEASED_SHA256)" ]; then echo "PASS  $(ECO_FINAL_DEF) is the release 1.1 layout"; \
	 else echo "FAIL  $(ECO_FINAL_DEF) is not the release 1.1 layout (sha256 $$sum)"; exit 1; fi

# ----------------------------------------------------------------------------
# Layout stages on the release 1.1 database
# ----------------------------------------------------------------------------
CAPTURE_STAGES         := capture_1_place capture_2_route capture_3_finish
script_capture_1_place  := capture/capture_place.tcl
script_capture_2_route  := capture/capture_route.tcl
script_capture_3_finish := capture/capture_finish.tcl
capture_1_place_HASH   := $(call flow_content_hash,$(ECO_GDS_HASH),flow/settings.tcl capture/capture_settings.tcl capture/capture_place.tcl $(CAPTURE_SDC) $(TOOL_FILES))
capture_2_route_HASH   := $(call flow_content_hash,$(capture_1_place_HASH),capture/capture_route.tcl)
capture_3_finish_HASH  := $(call flow_content_hash,$(capture_2_route_HASH),capture/capture_finish.tcl)
capture_1_place_PREVIOUS  := $(ECO_GDS_STAMP)
capture_2_route_PREVIOUS  := $(STAMP_DIR)/capture_1_place.$(capture_1_place_HASH)
capture_3_finish_PREVIOUS := $(STAMP_DIR)/capture_2_route.$(capture_2_route_HASH)

define capture_stage_rule
$(STAMP_DIR)/$(1).$$($(1)_HASH): $$($(1)_PREVIOUS)
	@$(if $(filter 1,$(2)),$$(MAKE) --no-print-directory check_eco_def || exit 1)
	@rm -f $$(foreach stage,$$(wordlist $(2),9,$$(CAPTURE_STAGES)),$$(STAMP_DIR)/$$(stage).*) $$(STAMP_DIR)/capture_gds.*
	@mkdir -p $$(CAPTURE_PNR_DIR) || exit 1
	@echo "stage $(1)"
	@$$(PNR) $$(script_$(1)) > $$(CAPTURE_PNR_DIR)/$(1).log 2>&1 || { tail -20 $$(CAPTURE_PNR_DIR)/$(1).log; exit 1; }
	@touch $$@
endef
$(eval $(call capture_stage_rule,capture_1_place,1))
$(eval $(call capture_stage_rule,capture_2_route,2))
$(eval $(call capture_stage_rule,capture_3_finish,3))

CAPTURE_FINAL_DEF := $(CAPTURE_PNR_DIR)/final.def
CAPTURE_FINAL_GDS := $(CAPTURE_PNR_DIR)/final.gds
CAPTURE_GDS_HASH  := $(call flow_content_hash,$(capture_3_finish_HASH),flow/gds.py $(TOOL_FILES))
CAPTURE_GDS_STAMP := $(STAMP_DIR)/capture_gds.$(CAPTURE_GDS_HASH)

$(CAPTURE_GDS_STAMP): $(STAMP_DIR)/capture_3_finish.$(capture_3_finish_HASH)
	@rm -f $(STAMP_DIR)/capture_gds.* $(CAPTURE_FINAL_GDS)
	@echo "stage capture_gds"
	@$(GDS_PYTHON) flow/gds.py --def $(CAPTURE_FINAL_DEF) --top bindweed_iqs \
	  --tech $(ASAP7_DIR)/KLayout/asap7.lyt --layers $(ASAP7_DIR)/KLayout/asap7.lyp \
	  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavor,R L SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef \
	    --gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	  --lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef --allow-empty 'fakeregfile_128x64' \
	  --out $(CAPTURE_FINAL_GDS) --picture $(CAPTURE_PNR_DIR)/routed.png > $(CAPTURE_PNR_DIR)/gds.log 2>&1 \
	  || { tail -20 $(CAPTURE_PNR_DIR)/gds.log; exit 1; }
	@touch $@

.PHONY: capture
capture: $(CAPTURE_GDS_STAMP)

# ----------------------------------------------------------------------------
# Paths by clock tree, before and after the fix
# ----------------------------------------------------------------------------
# One timer session a mode and corner, side by side
CAPTURE_CLASS_RUNS := capture_FF capture_SS func_hs_SS func_ls_SS func_hs_FF func_ls_FF shift_FF

# $(1) DEF, $(2) output folder
capture_classes_run = mkdir -p $(2) && rm -f $(2)/*; \
	pids=""; \
	for run in $(CAPTURE_CLASS_RUNS); do \
	  CAPTURE_MODE=$${run%_*} CAPTURE_CORNER=$${run\#\#*_} CAPTURE_DEF=$(1) CAPTURE_SPEF=$(basename $(1)).spef \
	    CAPTURE_REPORT=$(2)/$$run openroad -no_init -exit capture/capture_classes.tcl > $(2)/$$run.log 2>&1 & \
	  pids="$$pids $$!:$$run"; \
	done; \
	status=0; \
	for item in $$pids; do \
	  wait $${item%%:*} || { echo "capture_classes: $${item\#*:} session failed"; tail -5 $(2)/$${item\#*:}.log; status=1; }; \
	done; \
	exit $$status

.PHONY: capture_classes_before capture_classes
capture_classes_before: $(ECO_GDS_STAMP)
	@$(call capture_classes_run,$(ECO_FINAL_DEF),$(CAPTURE_DIR)/before)

capture_classes: $(CAPTURE_GDS_STAMP)
	@$(call capture_classes_run,$(CAPTURE_FINAL_DEF),$(CAPTURE_DIR)/after)

# ----------------------------------------------------------------------------
# Own checks on the release 1.2 netlist
# ----------------------------------------------------------------------------
# As for release 1.1, in a build folder of their own, with the release 1.1
# sources, bench and synthesis and the release 1.2 layout. The clock targets
# add the capture mode.
CAPTURE_BENCH_LIST := $(CAPTURE_DIR)/checks/iqs_tb.f
CAPTURE_CHECK_VARS := BUILD_DIR=$(CAPTURE_DIR) RTL_DIR=$(ECO_SRC)/rtl \
  CHECK_SYNTH_NETLIST=$(ECO_NETLIST) CHECK_SYNTH_DEPS=$(ECO_NETLIST) \
  CHECK_LAYOUT_DEF=$(CAPTURE_FINAL_DEF) CHECK_LAYOUT_DEPS=$(CAPTURE_FINAL_DEF) CHECK_CHAINS=$(SCAN_CHAINS) \
  CHECK_RTL="$(ECO_RTL)" GEAR_BENCH=$(CAPTURE_BENCH_LIST) CLOCK_DEF=$(CAPTURE_FINAL_DEF) \
  CLOCK_MODES="func_hs func_ls shift capture"

.PHONY: capture_checks capture_check_floorplan
capture_check_floorplan: $(CAPTURE_GDS_STAMP)
	@python3 flow/check_floorplan.py --def $(CAPTURE_PNR_DIR)/capture_placed.def --chains $(SCAN_CHAINS)

capture_checks: $(CAPTURE_GDS_STAMP)
	@status=0
	mkdir -p $(dir $(CAPTURE_BENCH_LIST))
	sed 's#^tb/#$(ECO_SRC)/tb/#' $(ECO_SRC)/tb/iqs_tb.f > $(CAPTURE_BENCH_LIST)
	$(MAKE) --no-print-directory capture_check_floorplan || { echo "capture_checks: check_floorplan failed"; status=1; }
	for check in check_scan_shift check_reset_xprop check_gear_switch check_clock_targets; do
	  $(MAKE) --no-print-directory $$check $(CAPTURE_CHECK_VARS) || { echo "capture_checks: $$check failed"; status=1; }
	done
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views of release 1.2
# ----------------------------------------------------------------------------
# The hand-off runs on the release 1.2 layout with capture.sdc among the
# constraints. Its GDS stamp is held with -o, as for release 1.1. The
# abstract and pin file must equal release 1.1's, and the functional and
# shift constraints are compared as for release 1.1. The fix added delay
# cells and rerouted their nets, which can move the register nearest a
# clock's mean arrival, so a written SDC may differ from release 1.1's in
# its reference pins alone. The written capture SDCs must come from
# constraints/capture.sdc, one a corner.
CAPTURE_HANDOFF_DIR  := $(CAPTURE_DIR)/handoff
CAPTURE_SAME_VIEWS   := bindweed_iqs.lef bindweed_iqs.pins
CAPTURE_SAME_MODES   := func_hs func_ls shift
CAPTURE_HANDOFF_VARS := FINAL_DEF=$(CAPTURE_FINAL_DEF) FINAL_GDS=$(CAPTURE_FINAL_GDS) \
  FINAL_ODB=$(CAPTURE_PNR_DIR)/final.odb FINAL_SPEF=$(CAPTURE_PNR_DIR)/final.spef \
  HANDOFF_DIR=$(CAPTURE_HANDOFF_DIR) GDS_STAMP=$(CAPTURE_GDS_STAMP) \
  HANDOFF_MODES="func_hs func_ls shift capture"

.PHONY: capture_handoff
capture_handoff: $(CAPTURE_GDS_STAMP)
	@$(MAKE) --no-print-directory eco_handoff || exit 1
	@$(MAKE) --no-print-directory -o $(CAPTURE_GDS_STAMP) handoff $(CAPTURE_HANDOFF_VARS) || exit 1
	@status=0; \
	for view in $(CAPTURE_SAME_VIEWS); do \
	  if cmp -s $(ECO_HANDOFF_DIR)/$$view $(CAPTURE_HANDOFF_DIR)/$$view; then echo "PASS  $$view equals release 1.1's"; \
	  else echo "FAIL  $$view differs from release 1.1's"; status=1; fi; \
	done; \
	$(call release_sdc_compare,$(ECO_HANDOFF_DIR),$(CAPTURE_HANDOFF_DIR),release 1.1,$(CAPTURE_SAME_MODES)) || status=1; \
	if cmp -s $(CAPTURE_SDC) $(CAPTURE_HANDOFF_DIR)/work/sdc/capture.sdc; then echo "PASS  capture.sdc is the source of the hand-off's capture constraints"; \
	else echo "FAIL  the hand-off's capture constraints do not come from $(CAPTURE_SDC)"; status=1; fi; \
	for corner in $(HANDOFF_CORNERS); do \
	  if grep -q "^# Written by the hand-off from capture.sdc (sha256 $$(sha256sum $(CAPTURE_SDC) | cut -c1-16))" \
	       $(CAPTURE_HANDOFF_DIR)/capture_$$corner.sdc 2>/dev/null; then echo "PASS  capture_$$corner.sdc is written from capture.sdc"; \
	  else echo "FAIL  capture_$$corner.sdc is missing or not written from capture.sdc"; status=1; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------------------
# Added delay cells in red over the release 1.2 routing
CAPTURE_PICTURE := doc/layout_capture.png

.PHONY: capture_picture
capture_picture: $(CAPTURE_GDS_STAMP)
	@$(GDS_PYTHON) eco/eco_picture.py --gds $(CAPTURE_FINAL_GDS) --record $(CAPTURE_PNR_DIR)/capture_place.rpt \
	  --released-def $(ECO_FINAL_DEF) --out $(CAPTURE_PICTURE) > $(CAPTURE_PNR_DIR)/picture.log 2>&1 \
	  || { tail -20 $(CAPTURE_PNR_DIR)/picture.log; exit 1; }
	@rm -f $(CAPTURE_PICTURE).gds
	@cat $(CAPTURE_PNR_DIR)/picture.log
