# ----------------------------------------------------------------------------
# reset_sweep.mk   Core reset at every clock edge of a job's life
# ----------------------------------------------------------------------------

ifndef BENCH_FILES
include tb/bench.mk
endif

# ==========================================================================
# Sources
# ==========================================================================

SWEEP_DIR     := build/reset_sweep/$(DESIGN)
SWEEP_SEED    ?= 1
SWEEP_TIMEOUT ?= 900
SWEEP_SOURCES := model/lic_model_pkg.sv tb/lic_tb_pkg.sv tb/lic_tb_runs_pkg.sv tb/reset_sweep_pkg.sv

# Cases: a clock and pulse, and the size of the job under reset.
#   short    rated clock, a 0.2 ns pulse, which the core logic sees at two edges
#   minimum  rated clock, the interface's minimum of four pclk periods
#   slow     clk at the pclk rate, the lowest that the interface allows, and
#            the minimum, which the core logic then sees at about six edges
#   8x8      one block a candidate; 16x16 four, two to a block row
SWEEP_PULSES       := short minimum slow
SWEEP_SIZES        := 8x8 16x16
SWEEP_CASES        := $(foreach pulse,$(SWEEP_PULSES),$(addprefix $(pulse)-,$(SWEEP_SIZES)))
SWEEP_ARGS_short   := +period_ns=$(BENCH_PERIOD_NS) +pulse_ns=0.2
SWEEP_ARGS_minimum := +period_ns=$(BENCH_PERIOD_NS)
SWEEP_ARGS_slow    := +period_ns=4.000
SWEEP_ARGS_8x8     := +wcode=0 +hcode=0
SWEEP_ARGS_16x16   := +wcode=1 +hcode=1
sweep_args          = $(foreach part,$(subst -, ,$(1)),$(SWEEP_ARGS_$(part)))

VERILATOR_SWEEP := verilator --binary --timing --assert -j 4 -Wno-fatal --top-module lic_refine_tb
# The fault's build leaves out the RTL's own assertions, so that its refusal
# rests on what the ports show.
VERILATOR_PORTS := verilator --binary --timing --no-assert -j 4 -Wno-fatal --top-module lic_refine_tb

# The testbench's top with its runs taken from the sweep's class. Both
# substitutions must take, or the build stops.
$(SWEEP_DIR)/reset_sweep_tb.sv: tb/lic_refine_tb.sv
	mkdir -p $(@D)
	sed -e 's/^  import lic_tb_runs_pkg::\*;$$/&\n  import lic_reset_sweep_pkg::*;/' \
	    -e 's/^    lic_runs runs;$$/    lic_sweep_runs runs;/' $< > $@.new
	grep -q '^  import lic_reset_sweep_pkg::\*;$$' $@.new
	grep -q '^    lic_sweep_runs runs;$$' $@.new
	mv $@.new $@

# A case passes on exit status 0 with BENCH PASS and no failure printed. It
# is refused on a failure printed by the testbench's port checks (an ERROR
# line and BENCH FAIL). Anything else, such as a crash, a time-out or an
# assertion inside the RTL alone, gives status 2 and is no refusal.
define sweep_run
timeout $(SWEEP_TIMEOUT) $(1) +test=reset_sweep +seed=$(SWEEP_SEED) $(call sweep_args,$(2)) > $(3) 2>&1; status=$$?; \
    grep '^sweep: [0-9]* cases' $(3); \
    if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(3) && ! grep -q '^ERROR\|BENCH FAIL\|%Error\|%Fatal' $(3); then \
        echo "reset-sweep $(2): pass"; \
    elif grep -q '^ERROR' $(3) && grep -q '^BENCH FAIL' $(3); then \
        grep -m 4 -A 2 '^ERROR' $(3); grep -m 4 '^sweep: case' $(3); \
        echo "reset-sweep $(2): FAIL, $$(grep -c '^sweep: case' $(3)) cases failed ($(3))"; exit 1; \
    else \
        tail -8 $(3); echo "reset-sweep $(2): no verdict from the port checks (status $$status, $(3))"; exit 2; \
    fi
endef

.PHONY: reset-sweep reset-sweep-bad

# ==========================================================================
# Current RTL
# ==========================================================================

$(SWEEP_DIR)/current/lic_refine_tb: $(RTL_FILES) $(SWEEP_SOURCES) $(SWEEP_DIR)/reset_sweep_tb.sv $(BENCH_CELLS)
	mkdir -p $(@D)
	$(VERILATOR_SWEEP) $(BENCH_DEFINES) -Mdir $(@D) -o lic_refine_tb $(RTL_FILES) $(BENCH_CELLS) \
	    $(SWEEP_SOURCES) $(SWEEP_DIR)/reset_sweep_tb.sv > $(@D).build.log 2>&1 || (tail -30 $(@D).build.log; exit 1)

reset-sweep: $(addprefix reset-sweep-,$(SWEEP_CASES))
	@echo "reset-sweep $(DESIGN): $(words $(SWEEP_CASES)) cases passed"

reset-sweep-%: $(SWEEP_DIR)/current/lic_refine_tb
	@$(call sweep_run,$<,$*,$(SWEEP_DIR)/current.$*.log)

# ==========================================================================
# Faults
# ==========================================================================

# The SATD unit with one reset assignment removed, so that the register keeps
# its value through a reset. SWEEP_FAULT names the register, by default the
# second butterfly stage's valid, half_valid, which the sweep must refuse at
# the ports in every case. The edit must change exactly one line.
SWEEP_FAULT     ?= half_valid
SWEEP_FAULT_DIR := $(SWEEP_DIR)/fault_$(SWEEP_FAULT)
SWEEP_REACH     := data_valid word_valid diff_valid half_valid row_valid block_valid block_upper \
                   quad_valid part_valid restart satd_valid

$(SWEEP_FAULT_DIR)/lic_satd.sv: rtl/lic_satd.sv
	mkdir -p $(@D)
	sed 's/^\( *\)$(SWEEP_FAULT) *<= 1'\''b[01];$$/\1;/' $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" -eq 1
	mv $@.new $@

$(SWEEP_FAULT_DIR)/lic_refine_tb: $(RTL_FILES) $(SWEEP_FAULT_DIR)/lic_satd.sv $(SWEEP_SOURCES) \
    $(SWEEP_DIR)/reset_sweep_tb.sv $(BENCH_CELLS)
	$(VERILATOR_PORTS) $(BENCH_DEFINES) -Mdir $(@D)/obj -o ../lic_refine_tb \
	    $(filter-out rtl/lic_satd.sv,$(RTL_FILES)) $(SWEEP_FAULT_DIR)/lic_satd.sv $(BENCH_CELLS) \
	    $(SWEEP_SOURCES) $(SWEEP_DIR)/reset_sweep_tb.sv > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

reset-sweep-bad: $(addprefix reset-sweep-fault-,$(SWEEP_CASES))
	@echo "reset-sweep-bad $(DESIGN): $(SWEEP_FAULT) without its reset refused in all $(words $(SWEEP_CASES)) cases"

reset-sweep-fault-%: $(SWEEP_FAULT_DIR)/lic_refine_tb
	$(call refuse,($(call sweep_run,$<,$*,$(SWEEP_FAULT_DIR)/$*.log)))

# The sweep's reach: each reset assignment of the SATD unit's valid and
# restart registers removed in turn, and the cases that refuse it. A case
# without a verdict stops the target.
.PHONY: reset-sweep-reach reset-sweep-reach-one

reset-sweep-reach:
	@for register in $(SWEEP_REACH); do \
	    $(MAKE) --no-print-directory SWEEP_FAULT=$$register reset-sweep-reach-one || exit 1; \
	done

reset-sweep-reach-one: $(addprefix reset-sweep-reach-,$(SWEEP_CASES))
	@refused=""; for case in $(SWEEP_CASES); do \
	    grep -q '^refused$$' $(SWEEP_FAULT_DIR)/$$case.verdict && refused="$$refused $$case"; \
	done; \
	echo "reset-sweep-reach $(SWEEP_FAULT): refused in $$(echo $$refused | wc -w) of $(words $(SWEEP_CASES)) cases:$${refused:- none}"

reset-sweep-reach-%: $(SWEEP_FAULT_DIR)/lic_refine_tb
	@($(call sweep_run,$<,$*,$(SWEEP_FAULT_DIR)/$*.log)) > /dev/null 2>&1; status=$$?; \
	case $$status in \
	    0) echo pass > $(SWEEP_FAULT_DIR)/$*.verdict ;; \
	    1) echo refused > $(SWEEP_FAULT_DIR)/$*.verdict ;; \
	    *) echo "reset-sweep-reach $(SWEEP_FAULT) $*: no verdict ($(SWEEP_FAULT_DIR)/$*.log)"; exit 1 ;; \
	esac
