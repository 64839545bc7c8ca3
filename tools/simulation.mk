# ----------------------------------------------------------------------------
# simulation.mk   Simulator command lines of the own checks
# ----------------------------------------------------------------------------

SIMULATOR      ?= poppy

# Cells run from the kit's models without their timing, from an unknown
# state. checks/scan_shift fills in {top} and {files}.
SCAN_SHIFT_SIM  = $(SIMULATOR) sim -nospecify --seed 1 --threads $(THREADS) --top {top} -f {files}
