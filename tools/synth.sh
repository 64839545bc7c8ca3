#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# synth.sh   Keep, free and final synthesis passes
# ----------------------------------------------------------------------------
# Settings come from the environment, as tools/synth.tcl reads them. The final
# pass writes SYNTH_DIR and SYNTH_NETLIST, the other two their own folders.
set -euo pipefail
here=$(dirname "$0")
python=${PYTHON_EXE:-python3}
synthesis=${SYNTHESIS:-gatesyn}

# ---- Keep pass --------------------------------------------------------------
keep_dir=$SYNTH_DIR/keep
free_dir=$SYNTH_DIR/free
mkdir -p "$keep_dir" "$free_dir"

env SYNTH_POLICY=keep SYNTH_DIR="$keep_dir" SYNTH_NETLIST="$keep_dir/$DESIGN.v" \
    "$synthesis" "$here/synth.tcl"

# ---- Free pass --------------------------------------------------------------
env SYNTH_POLICY=free SYNTH_DIR="$free_dir" SYNTH_NETLIST="$free_dir/$DESIGN.v" \
    "$synthesis" "$here/synth.tcl"
"$python" "$here/register_keeps.py" list "$keep_dir/synth_registers.tsv" \
    "$free_dir/synth_registers.tsv" "$SYNTH_DIR/register_keeps.sdc"

# ---- Final pass -------------------------------------------------------------
# The final pass may join a register that the free pass left alone. That
# register is then added to the dont_touch list and the pass runs again, up
# to three times in all.
for attempt in 1 2 3; do
    env SYNTH_POLICY=free SYNTH_KEEP_SDC="$SYNTH_DIR/register_keeps.sdc" "$synthesis" "$here/synth.tcl"
    if "$python" "$here/register_keeps.py" check "$keep_dir/synth_registers.tsv" \
        "$SYNTH_DIR/synth_registers.tsv"; then
        exit 0
    fi
    if [ "$attempt" -lt 3 ]; then
        "$python" "$here/register_keeps.py" extend "$keep_dir/synth_registers.tsv" \
            "$SYNTH_DIR/synth_registers.tsv" "$SYNTH_DIR/register_keeps.sdc"
    fi
done
exit 1
