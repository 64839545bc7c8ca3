.. ----------------------------------------------------------------------------
.. 42_idle_gate_layouts.rst   Layouts and sign-off of both products with the idle gate
.. ----------------------------------------------------------------------------

=====================================================
Run 42: both products with the idle gate, to sign-off
=====================================================

The idle gate of the specification, section 12, was added to the RTL
(commits 99a9bf6 and da92c00) and both products were laid out again with
the flow changes of commit 60af8e7: the gate placed in the core's first row
on the ``clk`` pin and held there, spare flip-flops clocked from its output,
and release 2.1's die side kept, so that pins and outline stay on their
places. The filters' shared carry-save tables (commit eb61f3f) left both
synthesized netlists byte-identical, and the layout was rebuilt once to show
it: the final DEF of ``lic_refine`` came out with the same SHA-256
(54cd2b8c...) as the layout signed off before the change.

1 Layout
========

Both products went from synthesis to GDS in one pass with no change of
settings. The gate's enable was timed at global route before detailed
routing. The figures are given in the following table.

============================================ ================== ==================
Figure                                       lic_refine         lic_refine_r128
============================================ ================== ==================
Die (kept from release 2.1)                  187.11 um square   171.99 um square
Utilization at floorplan, with the pool      52.95%             53.43%
Synthesized cells                            52,251 (52,157)    53,167 (51,565)
Setup at placement, after repair (ideal)     +23.0 ps           +19.2 ps
Setup, hold at global route (estimate)       +18.1, +10.1 ps    +24.5, +10.0 ps
Tree skew after the tree stage               10.9 ps            11.9 ps
Spare flip-flops joined to / buffered on     28 / 43            29 / 31
leaves below the idle gate
Setup, hold after routed repair (flow)       +22.1, +5.4 ps     +28.0, +5.2 ps
Router violations                            0                  0
============================================ ================== ==================

Release 2.1's figures are in parentheses. The tree builder hung the whole
tree below the idle gate and gave the always-on set a branch of its own from
``clkbuf_0_clk``, whose leaves arrive at about 305 ps with the gated
registers. At global route it reported::

    [WARNING CTS-0927] clk reaches a clock gate or divider 281.5 ps before its last register.
    [INFO CTS-0901]  Latency 299.5 - 310.4 ps, skew 10.9 ps, largest slew at a register 38.3 ps, wire 31318 um

The always-on set holds 82 registers on ``clk`` (the reset synchronizers,
the request synchronizer, the four port registers, the stage's valid bit and
64 data bits, ``idle_enable`` and the 4-bit hold count), as the idle power
script counts them. No spare flip-flop is among them: all 70 of ``clk`` sit
below the idle gate.

2 The gate's enable
===================

``make idle-gate-timing`` reads the enable's clock-gating check on the
routed layout's extraction, setup at SS and hold at FF, each with that
corner alone. The enable starts at ``idle_enable`` (stored complemented,
``idle_enable_inverted``) on a leaf of the always-on branch at 305 ps and
reaches the gate's ENA through one buffer at 439 ps, against a required
time of 747 ps at the gate's clock pin behind the root buffer::

    idle_gate_timing: u_idle_gate.u_icg/ENA setup slack 308.4 ps at SS, from idle_enable_inverted$_DFF_P_/QN
    idle_gate_timing: u_idle_gate.u_icg/ENA hold slack 211.2 ps at FF, from idle_enable_inverted$_DFF_P_/QN

The following table gives all four designs.

======================= ============== ===========
Design                  Setup at SS    Hold at FF
======================= ============== ===========
lic_refine              +308.4 ps      +211.2 ps
lic_refine_eco          +283.3 ps      +218.5 ps
lic_refine_r128         +344.5 ps      +195.3 ps
lic_refine_r128_eco     +309.1 ps      +203.6 ps
======================= ============== ===========

3 Sign-off
==========

The first whole sign-off run of ``lic_refine`` failed two checks::

    FAIL  structure    6 of 7 items passed, 80 s
            fail listed: 35 [[allow]] names that match no finding: unread_input job_data[4], unread_input job_data[5], ...
    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 2070, recorded as 2058 (within 0.02)
            fail wire_length_um: 3.9319e+05, recorded as 3.7844e+05 (within 7.57e+03)
    SIGNOFF FAIL lic_refine (not signed off): 27 passed; failed: structure, record; ...

The input stage now reads every descriptor bit, so the allowance for unread
descriptor bits was removed (commit 026a157). The record failed because the
layout moved, as it must after a new base layout. The first run of the
derivative was stopped by the kernel for memory, while two testbench builds
of about 7 GB each shared the machine. Its second run failed the record
alone (synthesized cells 53,167 against 51,565, wire length 389,819 um
against 379,960 um). Every other check of both runs passed.

The records were then renewed: ``lic_refine_eco`` and
``lic_refine_r128_eco`` by whole runs with ``--record``, and the two closed
designs, whose whole runs had passed every other check on the same layouts,
by runs of the checks that give the recorded figures with ``--record``. The
main figures of the whole runs are given in the following table, in ps.

=================== ========== ========= ========== ========= ========= ========= ===========
Design              Setup SS   Hold SS   Setup TT   Hold TT   Setup FF  Hold FF   Shift SS
=================== ========== ========= ========== ========= ========= ========= ===========
lic_refine          +30.0      +22.4     +143.8     +13.3     +196.3    +3.8      +605.7
lic_refine_eco      +13.2      +27.0     +123.4     +15.3     +174.0    +5.2      +563.9
lic_refine_r128     +33.6      +25.3     +148.6     +14.5     +199.3    +6.7      +621.7
=================== ========== ========= ========== ========= ========= ========= ===========

Shift hold equals the functional hold at each corner for ``lic_refine``
and its ECO. The derivative's shift hold reads +29.5, +17.1 and +7.9 ps at
SS, TT and FF. Workload power at TT is 53.09 mW
for ``lic_refine`` (52.63 mW in release 2.1, 0.9% more), 52.34 mW for its ECO
(51.89 mW, 0.9% more) and 67.57 mW for the derivative (67.03 mW, 0.8% more),
and the workload still takes 324.81 cycles a candidate. The worst FF hold of
``lic_refine`` is +3.8 ps, on a reference fill port input into its write
register (``ref_data[70]``), against +9.9 ps in release 2.1.

4 Coverage and mutants
======================

With the locked bench alone, coverage reads 99.55% of lines and 98.87% of
branches (100% and 99.8% in release 2.1), and 28 of 30 mutants and 16 of 20
in control logic are caught (28 and 17 in release 2.1). The lines missed are
the input stage's capture (``lic_job_queue.sv`` lines 100 to 113), which the
locked bench never reaches because it never meets a closed gate. The new
survivor is::

    survivor 93 (control): rtl/lic_delay_line.sv:55: u_delay_line.holding stuck at 0

The delay line holds a valid group only while a queue entry is valid, which
is also in the busy term, so that mutant changes no output. The sign-off's
proof of that was undecided within its minute. The idle testbench reaches
the capture and is now listed as an extra bench of both configurations,
which counts outside release runs. In the record run of
``lic_refine_r128_eco``, the first with it, coverage read 100% of lines and
99.8% of branches, and the mutants stayed at 28 of 30 and 16 of 20.

5 What went unchecked
=====================

- A netlist build of the idle testbench was once run with ``NETLIST`` set on
  the command line, which made the synthesis target write its netlist over
  ``lic_refine_eco/final.v``. The file was written again from the ECO's
  database, and the testbench now takes ``IDLE_NETLIST``. The sign-off runs
  read the DEF and were not affected.
- The derivative's closed design has no whole sign-off run with its record
  written; its record comes from the checks that give the figures.
