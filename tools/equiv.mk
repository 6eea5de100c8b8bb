# ----------------------------------------------------------------------------
# equiv.mk : equivalence of the placed netlist and the RTL
# ----------------------------------------------------------------------------
EQUIV_TOOL     := eqcheck
EQUIV_JOB      := tools/equiv_job.yaml
EQUIV_NETLIST  := tools/equiv_netlist.tcl
EQUIV_DIR      := $(BUILD_DIR)/equiv
# The placed database unless a release proves a later one too
EQUIV_ODB      ?= $(PNR_DIR)/9_detail_place.odb
EQUIV_REMOVED  := scan_out

# Slow-corner views, as synthesis reads them
EQUIV_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS     := $(realpath \
  $(foreach vt,RVT LVT SLVT,\
    $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
    $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
  $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib)

# ----------------------------------------------------------------------------
# Placed netlist against the RTL
# ----------------------------------------------------------------------------
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real build/equiv with its inputs in in/.
.PHONY: equiv
equiv: $(SYNTH_STAMP) $(9_detail_place_STAMP)
	@set -eo pipefail
	if [ $(words $(EQUIV_LIBS)) -ne 16 ]; then
	  echo "equiv: $(words $(EQUIV_LIBS)) of 16 libraries found under '$(EQUIV_LIB_DIR)'"; exit 1
	fi
	test -d $(SYNTH_DIR)/stages || { echo "equiv: no synthesis stages in $(SYNTH_DIR)/stages"; exit 1; }
	run=$$(realpath -m $(EQUIV_DIR))
	rm -rf $$run
	mkdir -p $$run/in

	echo "equiv: reference"
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port $(EQUIV_REMOVED) \
	  --findings $$run/in/ref.findings -o $$run/in/ref.v $(RTL) > $$run/ref.log 2>&1 \
	  || { tail -20 $$run/ref.log; echo "equiv: the reference was not written"; exit 1; }

	echo "equiv: netlist of $(notdir $(EQUIV_ODB))"
	PLACED_ODB=$(EQUIV_ODB) EQUIV_NETLIST=$$run/in/placed.v \
	  $(PNR) $(EQUIV_NETLIST) > $$run/netlist.log 2>&1 \
	  || { tail -20 $$run/netlist.log; echo "equiv: the placed netlist was not written"; exit 1; }

	cp -r $(SYNTH_DIR)/stages $$run/in/stages
	liberty=$$(printf "'%s', " $(EQUIV_LIBS))
	sed "s|@LIBERTY_FILES@|$${liberty%, }|" $(EQUIV_JOB) > $$run/in/job.yaml

	echo "equiv: proof"
	cd $$run
	status=0
	$(EQUIV_TOOL) --config in/job.yaml > eqcheck.out 2>&1 || status=$$?
	grep -h "Verdict:" eqcheck.out || tail -20 eqcheck.out
	if [ $$status -ne 0 ]; then
	  echo "equiv: eqcheck exit $$status, the placed netlist is not proved equal to the RTL"; exit 1
	fi
