# ----------------------------------------------------------------------------
# tools.mk   Tools of the flow and their command lines
# ----------------------------------------------------------------------------

# ---- Tools ------------------------------------------------------------------
SYNTHESIS    ?= gatesyn
ROUTER       ?= laypnr
LAYOUT_TOOL  ?= klayout

# ---- Synthesis --------------------------------------------------------------
# The script reads its settings from the environment (DESIGN, RTL_FILES,
# SDC_FUNC, SYNTH_DIR, SYNTH_NETLIST, SYNTH_EFFORT, THREADS, PLATFORM_DIR).
SYNTH_EFFORT ?= medium
SYNTH_CMD     = SYNTHESIS=$(SYNTHESIS) tools/synth.sh

# ---- Router -----------------------------------------------------------------
# One flow stage a call, with THREADS taken from the environment
ROUTER_CMD    = $(ROUTER) -no_init -no_splash -exit

# Timing repair on extracted wires, sourced by flow/route_repair.tcl
export ROUTE_REPAIR_HOOK := tools/route_repair.tcl

# ---- GDS -------------------------------------------------------------------
GDS_CMD       = $(PYTHON_EXE)
