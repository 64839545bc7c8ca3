# ----------------------------------------------------------------------------
# simulation.mk   Simulator command lines of the own checks
# ----------------------------------------------------------------------------

SIMULATOR      ?= poppy

# Cells run from the kit's models without their timing, from an unknown
# state. checks/scan_shift fills in {top} and {files}.
SCAN_SHIFT_SIM  = $(SIMULATOR) sim -nospecify --seed 1 --threads $(THREADS) --top {top} -f {files}

# The idle stimulus on a routed netlist, from the kit's models without their
# timing. idle_activity_window gives the activity file and its start in ps.
# Without the scope depth the activity leaves out about 480 nets inside
# the netlist.
IDLE_ACTIVITY_SIM    = $(SIMULATOR) sim -nospecify --seed 1 --threads $(IDLE_THREADS) --public-depth 100 --top idle_power_tb
idle_activity_window = --activity $(1) --activity-scope idle_power_tb.dut --activity-from $(2)

# The idle testbench on a routed netlist, from an unknown state, with its
# compiled design kept in the folder given
idle_netlist_sim     = $(SIMULATOR) sim -nospecify --seed $(IDLE_SEED) --threads 2 --cache $(1) --top lic_idle_tb
