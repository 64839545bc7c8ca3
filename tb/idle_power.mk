# ----------------------------------------------------------------------------
# idle_power.mk   Idle activity run of a routed netlist
# ----------------------------------------------------------------------------

# ==========================================================================
# Sources
# ==========================================================================

# The cell models are the idle testbench's copies of each flavour (IDLE_CELLS).
IDLE_BENCH      := model/lic_model_pkg.sv tb/lic_tb_pkg.sv tb/idle_power_tb.sv
IDLE_SEED       ?= 1
IDLE_THREADS    ?= 2

# ==========================================================================
# Activity of one netlist
# ==========================================================================

# $(1) folder, $(2) routed netlist, $(3) macro models beside the 256x128's.
# A first run goes through both windows to the second job and must pass,
# and gives the time at which each window starts. Each window's activity
# then comes from a run that writes activity from that time and ends with
# the window, so the file holds that window alone. The simulator gives the
# activity of nets, which the power tool takes only at cell pins, so each
# net's activity is written to every pin on it.
define idle_activity
	@mkdir -p $(1)
	@printf '%s\n' $(IDLE_CELLS) $(BENCH_DIR)/fakeram_256x128.v $(3) $(2) $(IDLE_BENCH) > $(1)/files.f
	$(IDLE_ACTIVITY_SIM) -f $(1)/files.f +seed=$(IDLE_SEED) > $(1)/run.log 2>&1; true
	@grep '^idle_power:' $(1)/run.log
	@grep -q '^idle_power: PASS$$' $(1)/run.log && ! grep -q '^idle_power: ERROR' $(1)/run.log \
	    || { echo "idle activity: FAIL ($(1)/run.log)"; exit 1; }
	@for window in window1 window2; do \
	    start=$$(sed -n "s/^idle_power: window $$window from \([0-9]*\)\.\([0-9]*\) ns.*/\1\2/p" $(1)/run.log); \
	    test -n "$$start" || { echo "idle activity: no start of $$window"; exit 1; }; \
	    $(IDLE_ACTIVITY_SIM) -f $(1)/files.f +seed=$(IDLE_SEED) +stop_after=$$window \
	        $(call idle_activity_window,$(1)/$$window.nets.saif,$$start) > $(1)/$$window.log 2>&1; true; \
	    grep -q "^idle_power: stopped after $$window$$" $(1)/$$window.log && ! grep -q '^idle_power: ERROR' $(1)/$$window.log \
	        && test -s $(1)/$$window.nets.saif || { echo "idle activity: FAIL ($(1)/$$window.log)"; exit 1; }; \
	    echo "idle activity: $$window from $$start ps, $$(grep -m 1 DURATION $(1)/$$window.nets.saif)"; \
	    $(PYTHON_EXE) checks/idle_power pins --netlist $(2) --saif $(1)/$$window.nets.saif --out $(1)/$$window.saif \
	        || exit 1; \
	done
endef
