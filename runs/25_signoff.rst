.. ----------------------------------------------------------------------------
.. 25_signoff.rst   Sign-off of release 1.2, three designs
.. ----------------------------------------------------------------------------

========================================
Run 25: sign-off of release 1.2
========================================

The three designs of release 1.2 were signed off whole, one run at a time, on
the layouts of commit 3841f3c: the closed design with the spare pool (run
23), its leakage ECO, and the metal-only LICOFF ECO (run 24). The closed
design's and the leakage ECO's layouts are those of commit 0d1b57b, whose
flow inputs are unchanged since. Each run ended as follows::

    SIGNOFF PASS lic_refine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL lic_refine_metal (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first run of ``lic_refine_metal`` failed only its record check, because
``runs/signoff.csv`` had no row for the new design::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lic_refine_metal: run once with --record, and commit it

It was run again with ``--record``, which wrote its rows and passed (the
record check does not judge the run that writes it). The two other
designs' figures lie within the record check's 2% of release 1.1's rows.
An earlier run of ``lic_refine_metal`` failed its parasitics check on 17
nets (partial parasitics at the four spare flip-flops that the ECO had
renamed), because the new names carried unescaped bus bits, which the DEF
read as bits of another instance. The ECO now escapes them (commit 3841f3c).

1 Slack
=======

The following table gives the worst slack of each design by mode and
corner, setup and then hold, from the runs' reports.

================= ======= ============== ============== ==============
Design            Mode    SS (ps)        TT (ps)        FF (ps)
================= ======= ============== ============== ==============
lic_refine        func    +31.4 / +27.9  +173.2 / +16.7 +226.4 / +9.6
lic_refine        shift   +680.9 / +27.9 +748.7 / +16.7 +785.1 / +9.6
lic_refine_eco    func    +14.1 / +30.8  +151.1 / +18.2 +213.2 / +10.3
lic_refine_eco    shift   +649.1 / +30.8 +728.8 / +18.2 +774.6 / +10.3
lic_refine_metal  func    +14.1 / +30.8  +149.5 / +18.2 +213.1 / +10.3
lic_refine_metal  shift   +649.1 / +30.8 +728.8 / +18.2 +774.6 / +10.3
================= ======= ============== ============== ==============

2 Figures
=========

The following table gives the main figures of the three runs, with the
spare cells counted where a figure counts cells. Without them the closed
design has 59,985 placed cells and 47.347 mW (run 23).

=============================== =============== =============== ================
Figure                          lic_refine      lic_refine_eco  lic_refine_metal
=============================== =============== =============== ================
Placed cells                    60,995          60,995          60,995
Synthesized cells               54,406          54,406          54,808
Registers (synthesized)         15,000          15,000          15,004
Die                             187.92 um sq.   187.92 um sq.   187.92 um sq.
Workload power at TT            47.451 mW       46.654 mW       46.654 mW
Cell leakage at TT, power table 118.4 uW        47.2 uW         47.2 uW
Static IR drop, VSS and VDD     1.41%, 1.14%    1.40%, 1.13%    1.40%, 1.13%
Register clock slew at TT       24.5 ps         24.0 ps         24.0 ps
Lines, branches covered         99.1%, 99.1%    99.1%, 99.1%    99.1%, 99.1%
Mutants caught                  28/30, 17/20    28/30, 17/20    28/30, 17/20
DRC markers beyond stock        0               0               0
=============================== =============== =============== ================

The LICOFF design's bench holds 12 runs, the release's 11 and the run
``licoff``, and its gate-level check runs them on both netlists (24 items).
Its workload holds bit 52 low, so its power equals the leakage ECO's.

3 Own checks
============

The project's checks ran on the three layouts (``make signoff-checks``,
which runs ``eco-checks`` and ``metal-checks`` too). Every one passed:

- scan shift through the 20 chains of each netlist, with 0 of 97 or 98 bits
  wrong on each chain;
- the clock tree at SS, TT and FF in both modes: worst skew 29.3 ps, worst
  clock-pin slew 76.9 ps against the libraries' 320 ps;
- the threshold shares: SLVT 11.8% at closure; after the ECO RVT 76.5% and
  SLVT 4.5%, the same in ``lic_refine_metal``, all without spares (75.4%
  RVT with them);
- the power breakdown, which reconciles 47.451, 46.654 and 46.654 mW and the
  60,995 placed cells of each design with the sign-off reports;
- the floorplan and route checks, the pool's share (1.66%) and reach
  (14.8 um) among them;
- the views against the routed blocks at SS and FF, within 5 ps;
- the SRAM clock arrivals, within 1.4 ps before and 3.3 ps after the
  flip-flops' mean;
- the four-state runs of the release RTL and of the patched copy.

4 Supply pins of the spares
===========================

After these runs, the continuous-integration flow on a clean clone stopped
at the placement check::

    check: FAIL supply pin spare_result_nand2_0/VSS is unconnected
    Error: check.tcl, 85 check: 2020 failures

The spare stage placed its cells after the power grid's global connection,
so their supply pins stayed open until the fill stage connected them. The
routed layouts above were whole, and the grid, LVS and IR checks passed on
them, but the placement stage was not. The spare stage now runs the grid's
connection rules itself (commit 944bac1). With the supplies connected from
placement on, the global router takes a slightly different path: the layouts
are identical through the scan restitch and differ from global routing on
(setup at global route +19.4 ps, against +19.9 ps). The leakage swap then
ends differently, and the ECO script's leakage after the swap reads 52.8 uW,
against 44.5 uW above and 49.6 uW in release 1.1. The release was signed off
on the corrected layouts (run 26), and its figures replace those of this
run.
