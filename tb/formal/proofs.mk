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

# Proofs on the core model: checker file and asserted wire, and the signals
# that a proof cuts to free values with the rules that it assumes for them.
# The gate term depends only on the stream behind the main path, so its
# proof cuts the sequencer's launch, which the main path takes only when it
# accepts. The sum parity depends on the order of candidates but not on
# when a job is released or a winner is found, so that proof cuts the
# release and the winner, which ties the SATD and cost control back to the
# sequencer.
gate_term_CHECK     := tb/formal/gate_term_check.sv
gate_term_WIRE      := u_satd.u_gate_term_check.holds
gate_term_CUT       := mp_launch mp_launch_ctx
gate_term_ASSUME    := u_functional_mode.launch_accepted
late_context_CHECK  := tb/formal/parameter_taint_check.sv
late_context_WIRE   := u_template_acc.u_parameter_taint_check.context_holds
sum_parity_CHECK    := tb/formal/parameter_taint_check.sv
sum_parity_WIRE     := u_template_acc.u_parameter_taint_check.sum_holds
sum_parity_CUT      := head_release win_valid win_qx win_qy
sum_parity_ASSUME   := u_functional_mode.release_filled
discard_write_CHECK := tb/formal/discard_write_check.sv
discard_write_WIRE  := u_cur_fill.u_discard_write_check.holds

# SymbiYosys runs PDR in its anytime schedule, which times a single
# property out in passes of doubling length and pushes every clause again
# from the first frame in each new pass. The discarded-write proof, whose
# clause sets grow largest, runs PDR once without it (the repeated -l
# toggles the schedule off).
discard_write_ENGINE := abc pdr -l

# Proofs from reset on the derivative. Their checkers hold the reset at the
# start, and every register starts at any value. The sequencer's starts and
# takes are cut to free values, since the read addresses stay in range for
# any start. The head job's release is cut too, and the checkers assume it
# only for a filled slot.
ref_address_CHECK   := tb/formal/ref_address_check.sv
ref_address_WIRE    := u_ref_address_check.holds
ref_address_ASSUME  := u_ref_address_check.assumed u_functional_mode.release_filled
ref_address_START   := reset
ref_address_DEFINES := LIC_REF_R128
ref_address_CUT     := head_release job_take job_take_slot mp_launch mp_launch_ctx tl_start tl_ctx
ready_gap_CHECK     := tb/formal/ready_gap_check.sv
ready_gap_WIRE      := u_ready_gap_check.holds
ready_gap_ASSUME    := u_ready_gap_check.assumed u_functional_mode.release_filled
ready_gap_START     := reset
ready_gap_DEFINES   := LIC_REF_R128
ready_gap_CUT       := $(ref_address_CUT)

# The same checks written wrong, each of which must fail
gate_term_bad_CHECK     := tests/cases/gate_term_bad.sv
gate_term_bad_WIRE      := $(gate_term_WIRE)
gate_term_bad_CUT       := $(gate_term_CUT)
gate_term_bad_ASSUME    := $(gate_term_ASSUME)
late_context_bad_CHECK  := tests/cases/parameter_taint_bad.sv
late_context_bad_WIRE   := $(late_context_WIRE)
sum_parity_bad_CHECK    := tests/cases/parameter_taint_bad.sv
sum_parity_bad_WIRE     := $(sum_parity_WIRE)
sum_parity_bad_CUT      := $(sum_parity_CUT)
sum_parity_bad_ASSUME   := $(sum_parity_ASSUME)
discard_write_bad_CHECK := tests/cases/discard_write_bad.sv
discard_write_bad_WIRE  := $(discard_write_WIRE)

ref_address_bad_CHECK   := $(ref_address_CHECK)
ref_address_bad_WIRE    := $(ref_address_WIRE)
ref_address_bad_ASSUME  := $(ref_address_ASSUME)
ref_address_bad_START   := reset
ref_address_bad_DEFINES := $(ref_address_DEFINES) REF_HIGHEST_WORD=79
ref_address_bad_CUT     := $(ref_address_CUT)
ready_gap_bad_CHECK     := $(ready_gap_CHECK)
ready_gap_bad_WIRE      := $(ready_gap_WIRE)
ready_gap_bad_ASSUME    := $(ready_gap_ASSUME)
ready_gap_bad_START     := reset
ready_gap_bad_DEFINES   := $(ready_gap_DEFINES) READY_GAP_CLAIM=2
ready_gap_bad_CUT       := $(ready_gap_CUT)

# The address proof on a fill that also stores its discarded beats
ref_address_surplus_CHECK   := $(ref_address_CHECK)
ref_address_surplus_WIRE    := $(ref_address_WIRE)
ref_address_surplus_ASSUME  := $(ref_address_ASSUME)
ref_address_surplus_START   := reset
ref_address_surplus_DEFINES := $(ref_address_DEFINES)
ref_address_surplus_CUT     := $(ref_address_CUT)
ref_address_surplus_RTL     := $(subst rtl/lic_fill_framing.sv,$(PROOF_DIR)/surplus/lic_fill_framing.sv,$(PROOF_RTL))

PROOFS := gate_term late_context sum_parity discard_write ref_address ready_gap
CASES  := $(addsuffix _bad,$(PROOFS)) ref_address_surplus

# Wall-clock limit of each run, in seconds
PROOF_LIMIT ?= 7200

.SECONDARY:

.PHONY: proofs proof-cases sum-step sum-step-bad bridge-repeat ref-port ref-port-bad \
        ref-address ref-address-bad ready-gap ready-gap-bad \
        $(addprefix proof-,$(PROOFS)) $(addprefix proof-,$(CASES))

proofs: $(addprefix proof-,$(PROOFS)) sum-step ref-port

proof-cases: $(addprefix proof-,$(CASES)) sum-step-bad ref-port-bad

ref-address: proof-ref_address
ref-address-bad: proof-ref_address_bad proof-ref_address_surplus
ready-gap: proof-ready_gap
ready-gap-bad: proof-ready_gap_bad

# ==========================================================================
# Core model
# ==========================================================================

# Flat design with the SRAMs turned into free inputs and compared outputs,
# the checker bound in, scan held low, and the clocks made one.
#
# The cost unit's comparison is cut to a free value. It only chooses the
# candidate that the run registers keep, and through the quarter-pel centre
# it pulled the whole SATD and cost datapath into every proof (14,959 state
# bits, against about 750 without it). A free comparison allows more
# behaviour than the design has, so a proof that passes still holds.
$(PROOF_DIR)/%/model.json: $(PROOF_RTL) tb/formal/core_model.py tb/formal/functional_mode.sv tb/formal/sram_box.v \
                           tb/formal/proofs.mk
	mkdir -p $(@D)
	yosys -q -l $(@D)/model.log -p " \
	    read_verilog -sv tb/formal/sram_box.v; \
	    read_slang --top lic_refine --ignore-assertions --single-unit --compat vcs \
	        $(addprefix -D ,$($*_DEFINES)) \
	        $(or $($*_RTL),$(PROOF_RTL)) $(PROOF_CELLS) $($*_CHECK) tb/formal/functional_mode.sv; \
	    hierarchy -top lic_refine; \
	    proc; \
	    flatten; \
	    expose -evert t:fakeram_256x128 t:fakeram7_128x64; \
	    memory_map; \
	    opt_clean; \
	    dffunmap; \
	    opt_clean; \
	    cutpoint w:u_cost.better $(addprefix w:,$($*_CUT)); \
	    opt_clean; \
	    add -assert $($*_WIRE) lic_refine; \
	    $(foreach wire,$($*_ASSUME),add -assume $(wire) lic_refine;) \
	    add -assume u_functional_mode.holds lic_refine; \
	    write_json $(@D)/flat.json" > /dev/null
	python3 tb/formal/core_model.py $(@D)/flat.json $@

# A fill that stores the beats it should discard after a missing LAST, whose
# surplus rows must break the address proof
$(PROOF_DIR)/ref_address_surplus/model.json: $(PROOF_DIR)/surplus/lic_fill_framing.sv

$(PROOF_DIR)/surplus/lic_fill_framing.sv: rtl/lic_fill_framing.sv
	mkdir -p $(@D)
	sed 's/assign store       = taken & !discarding;/assign store       = taken;/' $< > $@
	! grep -q 'taken & !discarding' $@

# Every register starts at zero, as after the proof's reset-free start,
# unless the checker holds the reset itself
core_script = 'read_json model.json' 'async2sync' 'techmap' 'opt -fast' 'setundef -undriven -anyseq' \
              'setundef -anyseq' $(if $(filter reset,$($(1)_START)),,'setundef -init -zero')

$(PROOF_DIR)/%/proof.sby: $(PROOF_DIR)/%/model.json
	printf '%s\n' '[options]' 'mode prove' '' '[engines]' '$(or $($*_ENGINE),abc pdr)' '' '[script]' \
	    $(call core_script,$*) '' '[files]' 'model.json' > $@

$(addprefix proof-,$(PROOFS)): proof-%: $(PROOF_DIR)/%/proof.sby
	cd $(PROOF_DIR)/$* && timeout $(PROOF_LIMIT) sby -f proof.sby > sby.log 2>&1; tail -1 sby.log
	grep -q 'DONE (PASS' $(PROOF_DIR)/$*/sby.log

# A wrong check is searched for its counterexample, which is found sooner
# by bounded model checking than by PDR. The trace is replayed in the Yosys
# simulator.
$(PROOF_DIR)/%/cases.sby: $(PROOF_DIR)/%/model.json
	printf '%s\n' '[options]' 'mode bmc' 'depth 220' 'vcd_sim on' '' '[engines]' 'abc bmc3' '' '[script]' \
	    $(call core_script,$*) '' '[files]' 'model.json' > $@

$(addprefix proof-,$(CASES)): proof-%: $(PROOF_DIR)/%/cases.sby
	cd $(PROOF_DIR)/$* && timeout $(PROOF_LIMIT) sby -f cases.sby > sby.log 2>&1; tail -1 sby.log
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
