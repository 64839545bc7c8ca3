.. ----------------------------------------------------------------------------
.. 34_release20_clean.rst   Release 2.0 from a clean checkout
.. ----------------------------------------------------------------------------

=========================================
Run 34: release 2.0 from a clean checkout
=========================================

Commit 86b0d9d was cloned next to the project's other checkouts, with an
empty build folder, and built with four threads by ``make power-sources gds
views eco-gds eco-views``. Its synthesized netlist and the final DEFs of
both designs were byte-identical to those of run 33. The clone was then
brought to commit caba3bf, which adds the records of run 33, the picture,
documents and the netlist copy of the project's equivalence proof, none of
which ``make signoff`` reads, and ``make signoff`` found every stage current and ran the two whole sign-off runs and
the project's own checks::

    SIGNOFF PASS lic_refine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Here the lock check compared the project's copies with the locked files and
passed, and the record check held every main figure to ``runs/signoff.csv``
as run 33 wrote it (18 of 18 items). Every figure equals run 33's: setup at
SS +29.9 and +11.3 ps, hold at FF +9.9 and +10.1 ps, workload power 52.634
and 51.885 mW, 59,701 placed cells, 52,157 synthesized cells.

The own checks passed on both designs, and ``make signoff`` ended with exit
0 after 54 minutes (the build before it took 15). Scan shift moved a
pattern through all 20 chains with no wrong bit (chains of 817 or 818
flip-flops on ``clk`` and 51 on ``pclk``). The four-state run from reset
passed. The clock check read a worst skew of 27.9 ps (28.1 ps after the ECO)
at SS, within the tree's 30 ps, and a worst clock-pin slew of 60.7 ps
against the libraries' 320 ps. The floorplan and route checks, the Vt shares
(SLVT 4.6% closed, RVT 83.0% and SLVT 1.3% after the ECO, without spares),
the views against both layouts, the SRAM clock arrivals, the power
breakdowns and the LEF comparison with release 1.2 passed.

The release runs (``signoff run --release``) followed in the same build,
each in a folder of its own, one after the other::

    SIGNOFF PASS lic_refine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The eco run took 20 minutes and the closed design's 18 minutes. The
continuous-integration list (``.ci/run`` on a clean clone with an empty
HOME) passed on commit 0b1cb4e with 6 passed and 0 failed, beside the
release runs.
