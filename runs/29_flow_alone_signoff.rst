.. ----------------------------------------------------------------------------
.. 29_flow_alone_signoff.rst   Whole sign-off of the flow-only layout at 0.800 ns
.. ----------------------------------------------------------------------------

==========================================================
Run 29: whole sign-off of the flow-only layout at 0.800 ns
==========================================================

The layout of run 28, the LICOFF RTL through the unchanged 1.2 flow at
0.800 ns, was rebuilt at commit 33b0c53 with four threads (the same netlist
and slack as in run 28) and given the whole sign-off run. Every check passed
except the record, whose figures are still those of release 1.2::

    FAIL  record       11 of 18 items passed, 0 s
          fail period_ns: 0.8, recorded as 0.888 (within 0.0178)
          fail power_mw: 51.788, recorded as 47.447 (within 0.949)
          fail synth_cells: 56076, recorded as 54406 (within 1.09e+03)
    SIGNOFF FAIL lic_refine (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 34 minutes beside other work on the machine. The following
table gives the worst slack by mode and corner, setup and then hold.

======= ============== ============== ==============
Mode    SS (ps)        TT (ps)        FF (ps)
======= ============== ============== ==============
func    +29.0 / +30.2  +117.3 / +17.0 +163.2 / +9.6
shift   +600.8 / +30.2 +665.6 / +17.0 +700.3 / +9.6
======= ============== ============== ==============

Its other figures were 51.788 mW of workload power at TT (47.447 mW in
release 1.2 at 1.125 GHz), 1.28% static drop, 25.9 ps of clock skew, a
mean insertion delay of 242 ps, 10,958 um2 of cells in 35,619 um2 of die
(188.73 um square) and 412 mm of wire. The flow alone therefore closes the
LICOFF RTL at 0.800 ns in sign-off, with the SLVT share of run 28 (20.5%).

The sign-off command does not judge the pin order, and on this layout the
pin placer had ordered the new netlist's pins differently from release 1.2
on every edge. Run 30 places them where release 1.2 did. The project's own
checks were not run on this layout.
