# ----------------------------------------------------------------------------
# cost_pending.mk   Proof that the cost unit's result never waits
# ----------------------------------------------------------------------------

PENDING_DIR    ?= build/proofs/cost_pending
PENDING_RTL    := rtl/lic_pkg.sv $(filter-out rtl/lic_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PENDING_CELLS  := tb/models/ICGx1_ASAP7_75t_L.sv
PENDING_CHECK  := tb/formal/cost_pending.sv

# The claim first, then the lemmas that make it inductive
PENDING_ASSERT := holds queue_taken queue_filled queue_pointers queue_order queue_next \
                  queue_take_once queue_accept job_active result_head best_job best_head \
                  best_waits template_job template_order template_winner main_job main_order \
                  main_counters main_template flight_cost flight_job flight_final flight_order

.PHONY: proof-cost-pending

# ==========================================================================
# Core model
# ==========================================================================

# Whole top, flat, with the SRAM outputs, the pclk registers and the minimum
# search's comparison free. The comparison only picks which candidate the run
# registers keep, and cutting it takes the cost datapath out of the proof.
$(PENDING_DIR)/model.json: $(PENDING_RTL) $(PENDING_CELLS) $(PENDING_CHECK) tb/formal/functional_mode.sv \
                           tb/formal/sram_box.v tb/formal/core_model.py tb/formal/cost_pending.mk
	mkdir -p $(@D)
	yosys -q -l $(@D)/model.log -p " \
	    read_verilog -sv tb/formal/sram_box.v; \
	    read_slang --top lic_refine --ignore-assertions --single-unit --compat vcs \
	        $(PENDING_RTL) $(PENDING_CELLS) $(PENDING_CHECK) tb/formal/functional_mode.sv; \
	    hierarchy -top lic_refine; \
	    proc; \
	    flatten; \
	    expose -evert t:fakeram_256x128; \
	    memory_map; \
	    opt_clean; \
	    dffunmap; \
	    opt_clean; \
	    cutpoint w:u_cost.better; \
	    opt_clean; \
	    $(foreach name,$(PENDING_ASSERT),add -assert u_cost_pending.$(name) lic_refine;) \
	    add -assume u_functional_mode.holds lic_refine; \
	    write_json $(@D)/flat.json" > /dev/null
	python3 tb/formal/core_model.py $(@D)/flat.json $@

# ==========================================================================
# Proof
# ==========================================================================

proof-cost-pending: $(PENDING_DIR)/model.json tb/formal/cost_pending.sby
	cp tb/formal/cost_pending.sby $(PENDING_DIR)/
	cd $(PENDING_DIR) && sby -f cost_pending.sby > sby.log 2>&1; tail -1 sby.log
	grep -q 'DONE (PASS' $(PENDING_DIR)/sby.log
