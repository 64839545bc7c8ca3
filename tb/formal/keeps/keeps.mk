# ----------------------------------------------------------------------------
# keeps.mk   Proofs of the registers held by dont_touch
# ----------------------------------------------------------------------------

# Each .sby file names its sources relative to the repository root, so sby
# runs from there with its work folder under KEEPS_DIR.
KEEPS_DIR    ?= build/proofs/keeps
KEEPS_LIMIT  ?= 3600
KEEPS_PROOFS := satd
KEEPS_CASES  := $(addsuffix _bad,$(KEEPS_PROOFS))

.PHONY: proofs-keeps $(addprefix keeps-,$(KEEPS_PROOFS) $(KEEPS_CASES))

proofs-keeps: $(addprefix keeps-,$(KEEPS_PROOFS) $(KEEPS_CASES))

# ==========================================================================
# Proofs, each of which must pass
# ==========================================================================

$(addprefix keeps-,$(KEEPS_PROOFS)): keeps-%: tb/formal/keeps/%.sby
	@mkdir -p $(KEEPS_DIR)
	-timeout $(KEEPS_LIMIT) sby -f -d $(KEEPS_DIR)/$* $< > $(KEEPS_DIR)/$*.log 2>&1
	@echo "$*: $$(grep -h 'DONE (' $(KEEPS_DIR)/$*.log | tail -1 | sed 's/.*DONE/DONE/')"
	@grep -q 'DONE (PASS, rc=0)' $(KEEPS_DIR)/$*.log

# ==========================================================================
# Wrong checks, each of which must fail
# ==========================================================================

# These .sby files expect FAIL and replay the counterexample with the sim
# command of Yosys (vcd_sim). A replay in z3 took 14 minutes for the SATD
# trace that PDR had found in 0.04 s, and the proofs use no Yices.
$(addprefix keeps-,$(KEEPS_CASES)): keeps-%: tb/formal/keeps/%.sby
	@mkdir -p $(KEEPS_DIR)
	-timeout $(KEEPS_LIMIT) sby -f -d $(KEEPS_DIR)/$* $< > $(KEEPS_DIR)/$*.log 2>&1
	@echo "$*: $$(grep -h 'DONE (' $(KEEPS_DIR)/$*.log | tail -1 | sed 's/.*DONE/DONE/')"
	@grep -q 'DONE (FAIL, rc=0)' $(KEEPS_DIR)/$*.log
