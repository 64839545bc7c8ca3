# ----------------------------------------------------------------------------
# release20.mk   Default configuration against the release 2.0 RTL
# ----------------------------------------------------------------------------

# ==========================================================================
# Sources
# ==========================================================================

RELEASE20       := caba3bf
RELEASE20_DIR   ?= build/release20
RELEASE20_CELLS := tb/models/ICGx1_ASAP7_75t_L.sv
RELEASE20_BOXES := tb/formal/sram_box.v
DERIVED_BOXES   := tb/macros/fakeram7_128x64.v

json_files = python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'

CURRENT_RTL   := $(shell $(json_files) < design.json)
DERIVED_RTL   := $(shell $(json_files) < designs/lic_refine_r128.json)
RELEASE20_RTL := $(addprefix $(RELEASE20_DIR)/release/,$(shell git show $(RELEASE20):design.json | $(json_files)))

.PHONY: release20-equivalence release20-equivalence-bad release20-derived-bad release20-inverted-bad

# Release 2.0 as committed, file by file
$(RELEASE20_DIR)/release/%:
	@mkdir -p $(@D)
	git show $(RELEASE20):$* > $@

# One bit of the first reference bank's write data inverted
$(RELEASE20_DIR)/inverted/rtl/lic_refine.sv: rtl/lic_refine.sv
	@mkdir -p $(@D)
	sed '0,/\.wdata *(ref_sram_wdata)/s//.wdata (ref_sram_wdata ^ 128'"'"'d1)/' $< > $@
	! cmp -s $< $@

# ==========================================================================
# Proof
# ==========================================================================

# Each side is read whole and flat. The SRAM macros are turned inside out,
# so their read data become free inputs and their pins compared outputs.
# Asynchronous resets are read as synchronous on both sides alike.
define release20_side
read_verilog -sv $(RELEASE20_BOXES); \
read_verilog -lib $(DERIVED_BOXES); \
read_slang --top lic_refine --ignore-assertions --single-unit --compat vcs $(2) $(1) $(RELEASE20_CELLS); \
hierarchy -top lic_refine; \
proc; \
flatten; \
expose -evert t:fakeram_256x128 t:fakeram7_128x64; \
memory_map; \
opt_clean; \
async2sync; \
rename lic_refine $(3); \
design -stash $(3);
endef

# Gates and registers are paired by name, merged where both sides build them
# alike, and what is left is proved by SAT and then by induction.
release20_proof = yosys -q -l $(2) -p " \
    $(call release20_side,$(RELEASE20_RTL),,gold) \
    $(call release20_side,$(1),$(3),gate) \
    design -copy-from gold -as gold gold; \
    design -copy-from gate -as gate gate; \
    equiv_make gold gate equiv; \
    hierarchy -top equiv; \
    equiv_struct -icells; \
    equiv_simple; \
    equiv_induct; \
    equiv_status -assert" > /dev/null

release20-equivalence: $(RELEASE20_RTL)
	$(call release20_proof,$(CURRENT_RTL),$(RELEASE20_DIR)/equivalence.log)
	@grep -A2 'Executing EQUIV_STATUS' $(RELEASE20_DIR)/equivalence.log | tail -2

# ==========================================================================
# Wrong versions
# ==========================================================================

# The derivative's banks have other macro pins, which the pairing refuses.
# The inverted bit leaves a cell unproven. Any other error is not a refusal.
define release20_refuse
	@$(1); status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $(2); then \
	    grep -h '$(3)' $(2) | tail -1; echo "$@: refused, as it must be"; \
	else echo "$@: status $$status, not refused"; exit 1; fi
endef

release20-equivalence-bad: release20-derived-bad release20-inverted-bad

release20-derived-bad: $(RELEASE20_RTL)
	$(call release20_refuse,$(call release20_proof,$(DERIVED_RTL),$(RELEASE20_DIR)/derived.log,-D LIC_REF_R128),$(RELEASE20_DIR)/derived.log,match gate port)

release20-inverted-bad: $(RELEASE20_RTL) $(RELEASE20_DIR)/inverted/rtl/lic_refine.sv
	$(call release20_refuse,$(call release20_proof,$(patsubst rtl/lic_refine.sv,$(RELEASE20_DIR)/inverted/rtl/lic_refine.sv,$(CURRENT_RTL)),$(RELEASE20_DIR)/inverted.log),$(RELEASE20_DIR)/inverted.log,unproven \$$equiv cells)
