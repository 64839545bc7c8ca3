# ----------------------------------------------------------------------------
# equivalence.mk   Equivalence of the placed netlist and the RTL
# ----------------------------------------------------------------------------

EQUIVALENCE   ?= eqcheck
EQ_STAGE      := 3_3_place
EQ_DIR        := $(BUILD)/eqcheck
EQ_BUDGET_S   ?= 1200

# ---- Libraries --------------------------------------------------------------
# The same views as synthesis, the SRAM's last.
EQ_LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
EQ_LIBS       := $(foreach vt,LVT RVT SLVT, \
    $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(EQ_LIB_DIR)/fakeram_256x128.lib
empty         :=
comma         := ,
EQ_LIB_LIST   := $(subst $(empty) ,$(comma) ,$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))

# ---- Equivalence ------------------------------------------------------------
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs in in/. The
# reference and the netlist copy both lose scan_out, which the RTL ties low.
.PHONY: equivalence
equivalence: $(BUILD)/$(EQ_STAGE).odb
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in $(EQ_DIR)/out
	NETLIST_STAGE=$(EQ_STAGE) NETLIST_DIR=$(EQ_DIR)/in $(call stage,flow/netlist.tcl,eqcheck_netlist)
	mv $(EQ_DIR)/in/$(EQ_STAGE)_functional.v $(EQ_DIR)/in/net.v
	$(SYNTHESIS) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/ref_findings.txt -o $(EQ_DIR)/in/ref.v $(RTL) \
	    > $(LOGS)/eqcheck_ref.log 2>&1 || { tail -20 $(LOGS)/eqcheck_ref.log; exit 1; }
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" \
	    -e "s|@HINTS@|$$(readlink -f $(BUILD)/synth/stages)|" \
	    -e "s|@BUDGET@|$(EQ_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" \
	    tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(readlink -f $(EQ_DIR)) && { $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; grep -h "Verdict" eqcheck.log | cut -c1-400; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi; }
