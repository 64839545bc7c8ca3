# ----------------------------------------------------------------------------
# release20_equivalence.mk   Release 2.0 netlist against the default RTL
# ----------------------------------------------------------------------------

THREADS       ?= 2
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
MACRO_MASTERS := fakeram_256x128
SYNTHESIS     ?= gatesyn

include tools/equivalence.mk
include tb/formal/release20.mk

RELEASE20_TREE  := $(RELEASE20_DIR)/checkout
RELEASE20_SYNTH := $(RELEASE20_TREE)/build/lic_refine/synth

.PHONY: release20-netlist-equivalence release20-netlist-equivalence-bad

# ---- Release 2.0 netlist ----------------------------------------------------
# Synthesized from the release commit with its own flow and scripts
$(RELEASE20_SYNTH)/lic_refine.v:
	rm -rf $(RELEASE20_TREE)
	mkdir -p $(RELEASE20_TREE)
	git archive $(RELEASE20) | tar -x -C $(RELEASE20_TREE)
	$(MAKE) -C $(RELEASE20_TREE) THREADS=$(THREADS) synth

# ---- Proof ------------------------------------------------------------------
# The reference is written from the given RTL, and the release stages serve
# as hints. eqcheck refuses a path through a symbolic link and inputs in its
# working folder, so the job runs in the real folder with its inputs in in/.
# The exit status is kept in the file status.
define release20_netlist_job
	@rm -rf $(1)
	@mkdir -p $(1)/in $(1)/out
	cp $(RELEASE20_SYNTH)/lic_refine.v $(1)/in/net.v
	$(SYNTHESIS) ref --top lic_refine --names slang $(addprefix --lib ,$(EQ_LIBS)) \
	    --findings $(1)/in/ref_findings.txt -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" -e "s|@HINTS@|$$(readlink -f $(RELEASE20_SYNTH)/stages)|" \
	    -e "s|@BUDGET@|$(EQ_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml > $(1)/job.yaml
	cd $$(readlink -f $(1)) && { $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; echo $$? > status; }
	@grep -h "Verdict" $(1)/eqcheck.log | cut -c1-400
endef

release20-netlist-equivalence: $(RELEASE20_SYNTH)/lic_refine.v
	$(call release20_netlist_job,$(RELEASE20_DIR)/netlist,$(CURRENT_RTL))
	@test "$$(cat $(RELEASE20_DIR)/netlist/status)" = 0 || { echo "eqcheck: exit $$(cat $(RELEASE20_DIR)/netlist/status), not proved"; exit 1; }

# The RTL with one bit of a reference bank's write data inverted must be told
# apart (exit 1), not merely left without an answer.
release20-netlist-equivalence-bad: $(RELEASE20_SYNTH)/lic_refine.v $(RELEASE20_DIR)/inverted/rtl/lic_refine.sv
	$(call release20_netlist_job,$(RELEASE20_DIR)/netlist_bad,$(patsubst rtl/lic_refine.sv,$(RELEASE20_DIR)/inverted/rtl/lic_refine.sv,$(CURRENT_RTL)))
	@status=$$(cat $(RELEASE20_DIR)/netlist_bad/status); \
	if [ "$$status" = 1 ]; then echo "$@: refused, as it must be"; else echo "$@: exit $$status, not 1"; exit 1; fi
