#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# synth.sh   Keep, free and final synthesis passes
# ----------------------------------------------------------------------------
# Settings come from the environment, as tools/synth.tcl reads them. The final
# pass writes SYNTH_DIR and SYNTH_NETLIST, the other two their own folders.
# With SYNTH_LIKE_DIR, each pass is built like the same pass of the run that
# wrote that folder, from a copy of its choices.
set -euo pipefail
here=$(dirname "$0")
python=${PYTHON_EXE:-python3}
synthesis=${SYNTHESIS:-gatesyn}

# ---- Keep pass --------------------------------------------------------------
keep_dir=$SYNTH_DIR/keep
free_dir=$SYNTH_DIR/free
mkdir -p "$keep_dir" "$free_dir"

like() {
    if [ -n "${SYNTH_LIKE_DIR:-}" ]; then
        cp "$SYNTH_LIKE_DIR/$1synth_choices.txt" "$SYNTH_DIR/like_$2.txt"
        echo "SYNTH_LIKE=$SYNTH_DIR/like_$2.txt"
    fi
}

env $(like keep/ keep) SYNTH_POLICY=keep SYNTH_DIR="$keep_dir" SYNTH_NETLIST="$keep_dir/$DESIGN.v" \
    "$synthesis" "$here/synth.tcl"

# ---- Free pass --------------------------------------------------------------
env $(like free/ free) SYNTH_POLICY=free SYNTH_DIR="$free_dir" SYNTH_NETLIST="$free_dir/$DESIGN.v" \
    "$synthesis" "$here/synth.tcl"
"$python" "$here/register_keeps.py" list "$keep_dir/synth_registers.tsv" \
    "$free_dir/synth_registers.tsv" "$SYNTH_DIR/register_keeps.sdc"

# ---- Final pass -------------------------------------------------------------
# The list changes what the free policy joins, so the final pass can join a
# register that the free pass kept. Such registers join the list, and the
# final pass runs once more.
final_pass() {
    env $(like "" final) SYNTH_POLICY=free SYNTH_KEEP_SDC="$SYNTH_DIR/register_keeps.sdc" "$synthesis" "$here/synth.tcl"
}

final_pass
if ! "$python" "$here/register_keeps.py" check "$keep_dir/synth_registers.tsv" "$SYNTH_DIR/synth_registers.tsv"; then
    "$python" "$here/register_keeps.py" list "$keep_dir/synth_registers.tsv" "$free_dir/synth_registers.tsv" \
        "$SYNTH_DIR/synth_registers.tsv" "$SYNTH_DIR/register_keeps.sdc"
    final_pass
    "$python" "$here/register_keeps.py" check "$keep_dir/synth_registers.tsv" "$SYNTH_DIR/synth_registers.tsv"
fi
