# ----------------------------------------------------------------------------
# bridge_reset.mk   APB bridge reset race testbench and release 2.2
# ----------------------------------------------------------------------------

BRIDGE_DIR       := build/bridge_reset
BRIDGE_RELEASE22 := f60d405
BRIDGE_SEED      ?= 1
BRIDGE_TIMEOUT   ?= 300
BRIDGE_BENCH     := tb/bridge_reset_tb.sv
BRIDGE_RTL       := rtl/lic_pkg.sv rtl/lic_sync.sv rtl/lic_reset_sync.sv rtl/lic_regs.sv

VERILATOR_BRIDGE := verilator --binary --timing --assert -j 4 -Wno-fatal -Itb --top-module bridge_reset_tb

# A run passes on exit status 0 with one verdict line, BRIDGE PASS, and
# fails with status 1 on one verdict line, BRIDGE FAIL. A run without a
# verdict gives status 2, so that it never counts as a refusal.
define bridge_run
timeout $(BRIDGE_TIMEOUT) $(1) +seed=$(BRIDGE_SEED) > $(2) 2>&1; status=$$?; \
    verdicts=$$(grep -c '^BRIDGE \(PASS\|FAIL\)' $(2)); \
    sed -n '/^direction /,/^$$/p; /^cases in which/,/^$$/p' $(2); \
    if [ $$status -eq 0 ] && [ $$verdicts -eq 1 ] && grep -q '^BRIDGE PASS' $(2); then \
        grep '^BRIDGE PASS' $(2); \
    elif [ $$status -ne 0 ] && [ $$verdicts -eq 1 ] && grep -q '^BRIDGE FAIL' $(2); then \
        grep -m 12 '^ERROR' $(2); sed -n '/^failed cases/,/^BRIDGE FAIL/p' $(2); exit 1; \
    else \
        tail -5 $(2); echo "bridge-reset: no single verdict (status $$status, $(2))"; exit 2; \
    fi
endef

.PHONY: bridge-reset bridge-reset-bad

# ==========================================================================
# Current RTL
# ==========================================================================

$(BRIDGE_DIR)/current/bridge_reset_tb: $(BRIDGE_RTL) rtl/lic_apb_bridge.sv $(BRIDGE_BENCH) tb/reset_race.svh
	mkdir -p $(@D)
	$(VERILATOR_BRIDGE) -Mdir $(@D) -o bridge_reset_tb $(BRIDGE_RTL) rtl/lic_apb_bridge.sv $(BRIDGE_BENCH) \
	    > $(@D).build.log 2>&1 || (tail -30 $(@D).build.log; exit 1)

bridge-reset: $(BRIDGE_DIR)/current/bridge_reset_tb
	@$(call bridge_run,$<,$(BRIDGE_DIR)/current.log)

# ==========================================================================
# Release 2.2
# ==========================================================================

# The release's bridge is taken from its commit and has three more reset
# inputs, the early stages, which the define connects.
$(BRIDGE_DIR)/release22_rtl/lic_apb_bridge.sv:
	mkdir -p $(@D)
	git show $(BRIDGE_RELEASE22):rtl/lic_apb_bridge.sv > $@.new
	mv $@.new $@

$(BRIDGE_DIR)/release22/bridge_reset_tb: $(BRIDGE_RTL) $(BRIDGE_DIR)/release22_rtl/lic_apb_bridge.sv $(BRIDGE_BENCH) \
    tb/reset_race.svh
	mkdir -p $(@D)
	$(VERILATOR_BRIDGE) +define+BRIDGE_EARLY_RESETS -Mdir $(@D) -o bridge_reset_tb $(BRIDGE_RTL) \
	    $(BRIDGE_DIR)/release22_rtl/lic_apb_bridge.sv $(BRIDGE_BENCH) \
	    > $(@D).build.log 2>&1 || (tail -30 $(@D).build.log; exit 1)

bridge-reset-bad: $(BRIDGE_DIR)/release22/bridge_reset_tb
	$(call refuse,($(call bridge_run,$<,$(BRIDGE_DIR)/release22.log)))
