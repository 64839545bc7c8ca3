.. ----------------------------------------------------------------------------
.. 05_second_signoff.rst   Whole sign-off after the bridge and bench fixes
.. ----------------------------------------------------------------------------

===================================
Run 05: second whole sign-off
===================================

The layout of commit 4c89afb (four-phase APB bridge, placement-stage setup
repair, reserved inputs listed) was judged whole. It ended in SIGNOFF FAIL
with 26 checks passed and two failed, rtl and drc. The bench, coverage,
mutants, gate-level simulation, power and static drop passed for the first
time.

=========================== ============= =============
Figure                      Run 03        Run 05
=========================== ============= =============
Checks passed               19            26
Setup slack, func, SS       +43.4 ps      +32.2 ps
Hold slack (worst corner)   +3.4 ps       +5.2 ps
Power (workload)            not measured  79.9 mW
Mutants caught              not run       29 of 30, 17 of 20 (control)
DRC markers beyond stock    102           86
=========================== ============= =============

The rtl check still found unpaired registers in the vertical filter::

    40 of 17047 registers' next states differ from the RTL:
    u_interp_v.vf_sample[20], ...
    100 registers of the RTL have no partner: u_interp_v.sum_vector[76], ...

The sum vector was loaded as one whole array, so one reader of the RTL
flattened it into a single index while the netlist kept lane and bit. It is
now loaded lane by lane (commit dbda9e2). The netlist did not change.

The 86 M4.S.2 markers all lay between the SRAM abstract's own pin and rail
shapes, 24 nm apart, which the GDS merge had copied into the macro's cell.
The SRAM has no layout, so its cell is now left empty, as a black box
(commit dbda9e2). The router's own check, which holds the wires to the
abstract, had found no violation.

The four surviving mutants were judged unreachable by the bench: a result
slot bit that only delays a held result by a cycle, a context register
loaded one cycle late and unread in that cycle, a redundant term of the SATD
clock-gate enable, and a repeated register access that is idempotent.
