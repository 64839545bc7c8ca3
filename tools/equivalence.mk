# ----------------------------------------------------------------------------
# equivalence.mk   Equivalence of the placed netlist and the RTL
# ----------------------------------------------------------------------------

EQUIVALENCE   ?= eqcheck
EQ_STAGE      := 3_4_place
EQ_DIR        := $(BUILD)/eqcheck
EQ_BUDGET_S   ?= 1200

# ---- Libraries --------------------------------------------------------------
# The same views as synthesis, the SRAMs' last.
EQ_LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
EQ_LIBS       := $(foreach vt,LVT RVT SLVT, \
    $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach macro,$(MACRO_MASTERS),$(EQ_LIB_DIR)/$(macro).lib)
empty         :=
comma         := ,
EQ_LIB_LIST   := $(subst $(empty) ,$(comma) ,$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))

# ---- Equivalence ------------------------------------------------------------
# Two proofs: the synthesized netlist against the RTL, with the synthesis
# stages as hints and the RTL's registers named as the bit-wise synthesis
# names them, then the placed netlist against the synthesized one, since
# placement renames the complemented registers. eqcheck refuses paths through
# a symbolic link and inputs in its working folder, so each job runs in the
# real build folder with its inputs in in/. The reference and both netlist
# copies lose scan_out, which the RTL ties low.
.PHONY: equivalence
equivalence: $(BUILD)/$(EQ_STAGE).odb
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/rtl/in $(EQ_DIR)/rtl/out $(EQ_DIR)/place/in $(EQ_DIR)/place/out
	NETLIST_STAGE=synth NETLIST_DIR=$(EQ_DIR)/rtl/in $(call stage,flow/netlist.tcl,eqcheck_synth)
	mv $(EQ_DIR)/rtl/in/synth_functional.v $(EQ_DIR)/rtl/in/net.v
	cp $(EQ_DIR)/rtl/in/net.v $(EQ_DIR)/place/in/synth.v
	NETLIST_STAGE=$(EQ_STAGE) NETLIST_DIR=$(EQ_DIR)/place/in $(call stage,flow/netlist.tcl,eqcheck_netlist)
	mv $(EQ_DIR)/place/in/$(EQ_STAGE)_functional.v $(EQ_DIR)/place/in/net.v
	$(SYNTHESIS) ref --top $(TOP) $(addprefix -D ,$(RTL_DEFINES)) --names slang $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/rtl/in/ref_findings.txt -o $(EQ_DIR)/rtl/in/ref.v $(RTL) \
	    > $(LOGS)/eqcheck_ref.log 2>&1 || { tail -20 $(LOGS)/eqcheck_ref.log; exit 1; }
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" \
	    -e "s|@HINTS@|$$(readlink -f $(BUILD)/synth/stages)|" \
	    -e "s|@BUDGET@|$(EQ_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" \
	    tools/eqcheck.yaml > $(EQ_DIR)/rtl/job.yaml
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" \
	    -e "s|@BUDGET@|$(EQ_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" \
	    tools/eqcheck_netlists.yaml > $(EQ_DIR)/place/job.yaml
	@for job in rtl place; do \
	    cd $$(readlink -f $(EQ_DIR)/$$job) && { $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; echo "eqcheck $$job:"; grep -h "Verdict" eqcheck.log | cut -c1-400; \
	    if [ $$status -ne 0 ]; then echo "eqcheck $$job: exit $$status, not proved"; exit 1; fi; }; \
	    cd - > /dev/null; \
	done
