.. ----------------------------------------------------------------------------
.. 03_first_signoff.rst   First whole sign-off run
.. ----------------------------------------------------------------------------

============================
Run 03: first whole sign-off
============================

The routed and filled layout of commit c1370d0 was judged by the whole
``signoff run signoff/lic_refine.toml``, in both modes at SS, TT and FF. It
ended in SIGNOFF FAIL. Timing, the clock tree, electrical rules, routing,
LVS, equivalence with the synthesized netlist, crossings and the power grid
passed.

================ ========== ===================================================
Check            Verdict    Cause
================ ========== ===================================================
bench            open       six runs failed in the APB bridge (run 04)
gatesim          fail       the same, on both netlists
coverage         error      needs every run to pass
mutants          error      needs every run to pass
power, ir        error      the workload failed on the final netlist
rtl              fail       carry-save bits of the vertical filter misnamed
structure        fail       108 unread reserved input bits not listed
drc              fail       102 markers of M4.S.2 at SRAM pins
record           error      no runs/signoff.csv yet
================ ========== ===================================================

The main figures were as follows.

========================== ================
Figure                     Value
========================== ================
Setup slack, func, SS      +43.4 ps
Hold slack, func, FF       +3.4 ps
Clock skew (clk)           24.8 ps
Port skew                  16.7 ps
Clock-pin slew at TT       27.0 ps
Synthesized cells          74,889
Placed cells               86,924
Die                        197.91 x 197.91 um
Utilization                58.5%
candidate_sample_cycles    1316.7 (goal 1344)
========================== ================

The rtl check reported::

    256 of 17129 registers' next states differ from the RTL:
    u_interp_v.carry_vector[0][10], u_interp_v.carry_vector[0][11], ...

The carry vector was declared with bits [WIDTH-1:2], so one reader numbered
its bits from 2 and the other from 0, and every bit met its neighbour two
places away. It is now declared from bit 0 (commit e9bd77d).

The drc check reported::

    rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm'
    at (147.24, 117.56) in lic_refine ... ; stock blocks have none

Each marker lies between a wire on an SRAM pin and the SRAM's own M4 supply
rail. The macro's abstract places about one pin in eight within the y range
of a rail, 24 nm from it, so any metal that covers such a pin is 24 nm from
the rail. This needs a change in how those pins are reached and is open.

The reserved input bits (current-block beat bits 126:80, the descriptor's
vector and reserved fields, APB write-data bits above 11, two strobes, two
protection bits and penable) were listed under ``[[allow]]`` with their
reasons.
