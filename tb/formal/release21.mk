# ----------------------------------------------------------------------------
# release21.mk   RTL against the release 2.1 RTL
# ----------------------------------------------------------------------------

# ==========================================================================
# Sources
# ==========================================================================

RELEASE21       := 755cde3
RELEASE21_DIR   ?= build/release21
RELEASE21_CELLS := tb/models/ICGx1_ASAP7_75t_L.sv
RELEASE21_BOXES := tb/formal/sram_box.v
FILTERS         := lic_interp_h lic_interp_v

json_files = python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'

CURRENT_RTL           := $(shell $(json_files) < design.json)
DERIVED_RTL           := $(shell $(json_files) < designs/lic_refine_r128.json)
RELEASE21_RTL         := $(addprefix $(RELEASE21_DIR)/release/,$(shell git show $(RELEASE21):design.json | $(json_files)))
RELEASE21_DERIVED_RTL := $(addprefix $(RELEASE21_DIR)/release/,$(shell git show $(RELEASE21):designs/lic_refine_r128.json | $(json_files)))
WRONG_RTL             := $(patsubst rtl/lic_pkg.sv,$(RELEASE21_DIR)/wrong/rtl/lic_pkg.sv,$(CURRENT_RTL))

.PHONY: release21-filters release21-filters-bad release21-top $(addprefix release21-,$(FILTERS)) \
        $(addprefix release21-bad-,$(FILTERS)) release21-top-default release21-top-derived

# Release 2.1 as committed, file by file
$(RELEASE21_DIR)/release/%:
	@mkdir -p $(@D)
	git show $(RELEASE21):$* > $@

# Tap 3 of the quarter-sample phase set to 57 instead of 58
$(RELEASE21_DIR)/wrong/rtl/lic_pkg.sv: rtl/lic_pkg.sv
	@mkdir -p $(@D)
	sed "/2'd1: *taps/s/8'sd58/8'sd57/" $< > $@
	! cmp -s $< $@

# ==========================================================================
# Proof
# ==========================================================================

# Each side is elaborated from its top and flattened. The SRAM macros are
# turned inside out, so their read data become free inputs and their pins
# compared outputs. Asynchronous resets are read as synchronous on both
# sides alike.
define release21_side
read_verilog -sv $(RELEASE21_BOXES); \
read_slang --top $(1) --ignore-assertions --single-unit --compat vcs $(3) $(2) $(RELEASE21_CELLS); \
hierarchy -top $(1); \
proc; \
flatten; \
expose -evert t:fakeram_256x128 t:fakeram7_128x64; \
memory_map; \
opt_clean; \
async2sync; \
rename $(1) $(4); \
design -stash $(4);
endef

# Registers and wires are paired by name, cells that both sides build alike
# are merged, and the rest is proved by SAT and then by induction.
# Arguments: top, release files, current files, defines, log.
release21_proof = yosys -q -l $(5) -p " \
    $(call release21_side,$(1),$(2),$(4),gold) \
    $(call release21_side,$(1),$(3),$(4),gate) \
    design -copy-from gold -as gold gold; \
    design -copy-from gate -as gate gate; \
    equiv_make gold gate equiv; \
    hierarchy -top equiv; \
    equiv_struct -icells; \
    equiv_simple; \
    equiv_induct; \
    equiv_status -assert" > /dev/null

define release21_verdict
	@grep -A2 'Executing EQUIV_STATUS' $(1) | tail -2
endef

# ---- Filters ----------------------------------------------------------------
release21-filters: $(addprefix release21-,$(FILTERS))

$(addprefix release21-,$(FILTERS)): release21-%: $(RELEASE21_RTL)
	@mkdir -p $(RELEASE21_DIR)
	$(call release21_proof,$*,$(RELEASE21_RTL),$(CURRENT_RTL),,$(RELEASE21_DIR)/$*.log)
	$(call release21_verdict,$(RELEASE21_DIR)/$*.log)

# ---- Whole top, both configurations -----------------------------------------
# This proof holds only while the units outside the filters keep their 2.1
# RTL, so it is run by hand.
release21-top: release21-top-default release21-top-derived

release21-top-default: $(RELEASE21_RTL)
	@mkdir -p $(RELEASE21_DIR)
	$(call release21_proof,lic_refine,$(RELEASE21_RTL),$(CURRENT_RTL),,$(RELEASE21_DIR)/top_default.log)
	$(call release21_verdict,$(RELEASE21_DIR)/top_default.log)

release21-top-derived: $(RELEASE21_DERIVED_RTL)
	@mkdir -p $(RELEASE21_DIR)
	$(call release21_proof,lic_refine,$(RELEASE21_DERIVED_RTL),$(DERIVED_RTL),-D LIC_REF_R128,$(RELEASE21_DIR)/top_derived.log)
	$(call release21_verdict,$(RELEASE21_DIR)/top_derived.log)

# ==========================================================================
# Wrong version
# ==========================================================================

# Each filter on the wrong package must leave cells unproven. Any other
# error is not a refusal.
release21-filters-bad: $(addprefix release21-bad-,$(FILTERS))

$(addprefix release21-bad-,$(FILTERS)): release21-bad-%: $(RELEASE21_RTL) $(RELEASE21_DIR)/wrong/rtl/lic_pkg.sv
	@$(call release21_proof,$*,$(RELEASE21_RTL),$(WRONG_RTL),,$(RELEASE21_DIR)/$*_bad.log); status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'unproven \$$equiv cells' $(RELEASE21_DIR)/$*_bad.log; then \
	    grep -h 'unproven \$$equiv cells' $(RELEASE21_DIR)/$*_bad.log | tail -1; echo "$@: refused, as it must be"; \
	else echo "$@: status $$status, not refused"; exit 1; fi
