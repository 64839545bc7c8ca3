# ----------------------------------------------------------------------------
# result_reset.mk   Result port reset race testbench and release 2.2.1
# ----------------------------------------------------------------------------

RESULT_DIR        := build/result_reset
RESULT_RELEASE221 := d758acf
RESULT_SEED       ?= 1
RESULT_TIMEOUT    ?= 120
RESULT_BENCH      := tb/result_reset_tb.sv
RESULT_RTL        := rtl/lic_pkg.sv rtl/lic_reset_sync.sv

VERILATOR_RESULT := verilator --binary --timing --assert -j 4 -Wno-fatal -Itb --top-module result_reset_tb

# A run passes on exit status 0 with one verdict line, RESULT PASS, and
# fails with status 1 on one verdict line, RESULT FAIL. A run without a
# verdict gives status 2, so that it never counts as a refusal.
define result_run
timeout $(RESULT_TIMEOUT) $(1) +seed=$(RESULT_SEED) > $(2) 2>&1; status=$$?; \
    verdicts=$$(grep -c '^RESULT \(PASS\|FAIL\)' $(2)); \
    grep '^template [0-9]*:' $(2); sed -n '/^template  /,/^$$/p; /^cases in which/,/^$$/p' $(2); \
    if [ $$status -eq 0 ] && [ $$verdicts -eq 1 ] && grep -q '^RESULT PASS' $(2); then \
        grep '^RESULT PASS' $(2); \
    elif [ $$status -ne 0 ] && [ $$verdicts -eq 1 ] && grep -q '^RESULT FAIL' $(2); then \
        grep -m 12 '^ERROR' $(2); grep '^template [0-9]* failed at' $(2); \
        sed -n '/^failed cases/,/^RESULT FAIL/p' $(2); exit 1; \
    else \
        tail -5 $(2); echo "result-reset: no single verdict (status $$status, $(2))"; exit 2; \
    fi
endef

.PHONY: result-reset result-reset-bad

# ==========================================================================
# Current RTL
# ==========================================================================

$(RESULT_DIR)/current/result_reset_tb: $(RESULT_RTL) rtl/lic_result.sv $(RESULT_BENCH) tb/reset_race.svh
	mkdir -p $(@D)
	$(VERILATOR_RESULT) -Mdir $(@D) -o result_reset_tb $(RESULT_RTL) rtl/lic_result.sv $(RESULT_BENCH) \
	    > $(@D).build.log 2>&1 || (tail -30 $(@D).build.log; exit 1)

result-reset: $(RESULT_DIR)/current/result_reset_tb
	@$(call result_run,$<,$(RESULT_DIR)/current.log)

# ==========================================================================
# Release 2.2.1
# ==========================================================================

# The release's result register takes its load decision on either reset
# stage. It is taken from its commit and has the same ports.
$(RESULT_DIR)/release221_rtl/lic_result.sv:
	mkdir -p $(@D)
	git show $(RESULT_RELEASE221):rtl/lic_result.sv > $@.new
	mv $@.new $@

$(RESULT_DIR)/release221/result_reset_tb: $(RESULT_RTL) $(RESULT_DIR)/release221_rtl/lic_result.sv $(RESULT_BENCH) \
    tb/reset_race.svh
	mkdir -p $(@D)
	$(VERILATOR_RESULT) -Mdir $(@D) -o result_reset_tb $(RESULT_RTL) $(RESULT_DIR)/release221_rtl/lic_result.sv \
	    $(RESULT_BENCH) > $(@D).build.log 2>&1 || (tail -30 $(@D).build.log; exit 1)

result-reset-bad: $(RESULT_DIR)/release221/result_reset_tb
	$(call refuse,($(call result_run,$<,$(RESULT_DIR)/release221.log)))
