# ----------------------------------------------------------------------------
# proofs.mk   Proofs that surviving mutants cannot be seen
# ----------------------------------------------------------------------------

# ==========================================================================
# Sources
# ==========================================================================

PROOF_DIR   ?= build/proofs
PROOF_RTL   := rtl/lic_pkg.sv $(filter-out rtl/lic_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PROOF_CELLS := tb/models/ICGx1_ASAP7_75t_L.sv
PROOF_HOME  := $(abspath tb/formal)

# Proofs on the core model: checker file and asserted wire
gate_term_CHECK     := tb/formal/gate_term_check.sv
gate_term_WIRE      := u_satd.u_gate_term_check.holds
late_context_CHECK  := tb/formal/parameter_taint_check.sv
late_context_WIRE   := u_template_acc.u_parameter_taint_check.context_holds
sum_parity_CHECK    := tb/formal/parameter_taint_check.sv
sum_parity_WIRE     := u_template_acc.u_parameter_taint_check.sum_holds
discard_write_CHECK := tb/formal/discard_write_check.sv
discard_write_WIRE  := u_cur_fill.u_discard_write_check.holds

# The same checks written wrong, each of which must fail
gate_term_bad_CHECK     := tests/cases/gate_term_bad.sv
gate_term_bad_WIRE      := $(gate_term_WIRE)
late_context_bad_CHECK  := tests/cases/parameter_taint_bad.sv
late_context_bad_WIRE   := $(late_context_WIRE)
sum_parity_bad_CHECK    := tests/cases/parameter_taint_bad.sv
sum_parity_bad_WIRE     := $(sum_parity_WIRE)
discard_write_bad_CHECK := tests/cases/discard_write_bad.sv
discard_write_bad_WIRE  := $(discard_write_WIRE)

PROOFS := gate_term late_context sum_parity discard_write
CASES  := $(addsuffix _bad,$(PROOFS))

.SECONDARY:

.PHONY: proofs proof-cases sum-step sum-step-bad bridge-repeat ref-port ref-port-bad \
        $(addprefix proof-,$(PROOFS)) $(addprefix proof-,$(CASES))

proofs: $(addprefix proof-,$(PROOFS)) sum-step ref-port

proof-cases: $(addprefix proof-,$(CASES)) sum-step-bad ref-port-bad

# ==========================================================================
# Core model
# ==========================================================================

# Flat design with the SRAMs turned into free inputs and compared outputs,
# the checker bound in, scan held low, and the clocks made one
$(PROOF_DIR)/%/model.json: $(PROOF_RTL) tb/formal/core_model.py tb/formal/functional_mode.sv tb/formal/sram_box.v
	mkdir -p $(@D)
	yosys -q -l $(@D)/model.log -p " \
	    read_verilog -sv tb/formal/sram_box.v; \
	    read_slang --top lic_refine --ignore-assertions --single-unit --compat vcs \
	        $(PROOF_RTL) $(PROOF_CELLS) $($*_CHECK) tb/formal/functional_mode.sv; \
	    hierarchy -top lic_refine; \
	    proc; \
	    flatten; \
	    expose -evert t:fakeram_256x128; \
	    memory_map; \
	    opt_clean; \
	    dffunmap; \
	    opt_clean; \
	    add -assert $($*_WIRE) lic_refine; \
	    add -assume u_functional_mode.holds lic_refine; \
	    write_json $(@D)/flat.json" > /dev/null
	python3 tb/formal/core_model.py $(@D)/flat.json $@

# Every register starts at zero, as after the proof's reset-free start
$(PROOF_DIR)/%/proof.sby: $(PROOF_DIR)/%/model.json
	printf '%s\n' '[options]' 'mode prove' '' '[engines]' 'abc pdr' '' '[script]' \
	    'read_json model.json' 'async2sync' 'techmap' 'opt -fast' 'setundef -undriven -anyseq' \
	    'setundef -anyseq' 'setundef -init -zero' '' '[files]' 'model.json' > $@

$(addprefix proof-,$(PROOFS)): proof-%: $(PROOF_DIR)/%/proof.sby
	cd $(PROOF_DIR)/$* && sby -f proof.sby > sby.log 2>&1; tail -1 sby.log
	grep -q 'DONE (PASS' $(PROOF_DIR)/$*/sby.log

# A wrong check is searched for its counterexample, which is found sooner
# by bounded model checking than by PDR
$(PROOF_DIR)/%/cases.sby: $(PROOF_DIR)/%/model.json
	printf '%s\n' '[options]' 'mode bmc' 'depth 220' '' '[engines]' 'abc bmc3' '' '[script]' \
	    'read_json model.json' 'async2sync' 'techmap' 'opt -fast' 'setundef -undriven -anyseq' \
	    'setundef -anyseq' 'setundef -init -zero' '' '[files]' 'model.json' > $@

$(addprefix proof-,$(CASES)): proof-%: $(PROOF_DIR)/%/cases.sby
	cd $(PROOF_DIR)/$* && sby -f cases.sby > sby.log 2>&1; tail -1 sby.log
	grep -q 'DONE (FAIL' $(PROOF_DIR)/$*/sby.log

# ==========================================================================
# Arithmetic of the bit-15 sum mutant
# ==========================================================================

define sum_step_run
mkdir -p $(PROOF_DIR)/$(1)
printf '%s\n' '[options]' 'mode bmc' 'depth 1' '' '[engines]' 'smtbmc z3' '' '[script]' \
    'read -formal $(notdir $(2))' 'prep -top sum_step' '' '[files]' '$(2)' > $(PROOF_DIR)/$(1)/sum_step.sby
cd $(PROOF_DIR)/$(1) && sby -f sum_step.sby > sby.log 2>&1; tail -1 sby.log
endef

sum-step:
	$(call sum_step_run,sum_step,$(PROOF_HOME)/sum_step.sv)
	grep -q 'DONE (PASS' $(PROOF_DIR)/sum_step/sby.log

sum-step-bad:
	$(call sum_step_run,sum_step_bad,$(abspath tests/cases/sum_step_bad.sv))
	grep -q 'DONE (FAIL' $(PROOF_DIR)/sum_step_bad/sby.log

# ==========================================================================
# Repeated register access
# ==========================================================================

# The bridge with its access guard removed, against the real one. The run
# passes when the two are told apart at the APB pins.
bridge-repeat: rtl/lic_apb_bridge.sv tb/formal/bridge_repeat_miter.sv
	mkdir -p $(PROOF_DIR)/bridge_repeat
	sed 's/^module lic_apb_bridge (/module lic_apb_bridge_repeat (/; s/ \& !reg_access \& !core_reset;/ \& !core_reset;/' \
	    rtl/lic_apb_bridge.sv > $(PROOF_DIR)/bridge_repeat/lic_apb_bridge_repeat.sv
	grep -q 'lic_apb_bridge_repeat' $(PROOF_DIR)/bridge_repeat/lic_apb_bridge_repeat.sv
	! grep -q '!reg_access' $(PROOF_DIR)/bridge_repeat/lic_apb_bridge_repeat.sv
	printf '%s\n' '[options]' 'mode bmc' 'depth 40' 'multiclock on' '' '[engines]' 'smtbmc yices' '' '[script]' \
	    'read_slang --top bridge_repeat_miter --ignore-assertions --single-unit --compat vcs lic_pkg.sv lic_sync.sv lic_reset_sync.sv lic_regs.sv lic_apb_bridge.sv lic_apb_bridge_repeat.sv bridge_repeat_miter.sv' \
	    'hierarchy -top bridge_repeat_miter' 'add -assert holds bridge_repeat_miter' 'prep -top bridge_repeat_miter' \
	    'memory_map' 'opt_clean' 'setundef -undriven -anyseq' 'setundef -init -zero' '' '[files]' \
	    $(abspath rtl/lic_pkg.sv rtl/lic_sync.sv rtl/lic_reset_sync.sv rtl/lic_regs.sv rtl/lic_apb_bridge.sv) \
	    $(abspath $(PROOF_DIR)/bridge_repeat/lic_apb_bridge_repeat.sv) $(abspath tb/formal/bridge_repeat_miter.sv) \
	    > $(PROOF_DIR)/bridge_repeat/bridge.sby
	cd $(PROOF_DIR)/bridge_repeat && sby -f bridge.sby > sby.log 2>&1; grep 'Assert failed\|DONE' sby.log | tail -2
	grep -q 'DONE (FAIL' $(PROOF_DIR)/bridge_repeat/sby.log

# ==========================================================================
# Registered reference port
# ==========================================================================

# The reference fill unit alone, with its job queue's promise assumed. The
# wrong version leaves LAST at the pin out of ready and must fail.
REF_PORT_RTL := rtl/lic_pkg.sv rtl/lic_clock_gate.sv rtl/lic_ref_fill.sv $(PROOF_CELLS) tb/formal/ref_port_check.sv

define ref_port_run
mkdir -p $(PROOF_DIR)/$(1)
printf '%s\n' '[options]' 'mode prove' 'multiclock on' $(3) '' '[engines]' 'abc pdr' '' '[script]' \
    'read_slang --top lic_ref_fill --ignore-assertions --single-unit $(notdir $(REF_PORT_RTL) $(2))' \
    'hierarchy -top lic_ref_fill' 'proc' 'flatten' 'opt_clean' \
    'add -assert u_ref_port_check.holds' 'add -assume u_ref_port_check.assumed' \
    'prep -top lic_ref_fill' 'techmap' 'setundef -anyseq' '' '[files]' \
    $(abspath $(REF_PORT_RTL) $(2)) > $(PROOF_DIR)/$(1)/ref_port.sby
cd $(PROOF_DIR)/$(1) && sby -f ref_port.sby > sby.log 2>&1; tail -1 sby.log
endef

ref-port: rtl/lic_fill_framing.sv $(REF_PORT_RTL)
	$(call ref_port_run,ref_port,rtl/lic_fill_framing.sv)
	grep -q 'DONE (PASS' $(PROOF_DIR)/ref_port/sby.log

ref-port-bad: rtl/lic_fill_framing.sv $(REF_PORT_RTL)
	mkdir -p $(PROOF_DIR)/ref_port_bad
	sed 's/ready <= target_valid & !last_accept & /ready <= target_valid \& /' \
	    rtl/lic_fill_framing.sv > $(PROOF_DIR)/ref_port_bad/lic_fill_framing.sv
	! grep -q 'last_accept & !ending' $(PROOF_DIR)/ref_port_bad/lic_fill_framing.sv
	$(call ref_port_run,ref_port_bad,$(PROOF_DIR)/ref_port_bad/lic_fill_framing.sv,'expect fail')
	grep -q 'DONE (FAIL' $(PROOF_DIR)/ref_port_bad/sby.log
