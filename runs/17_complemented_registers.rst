.. ----------------------------------------------------------------------------
.. 17_complemented_registers.rst   Registers stored complemented, logic checks
.. ----------------------------------------------------------------------------

==============================================================
Run 17: registers stored complemented and the logic checks
==============================================================

Every scan flip-flop of the kit has only QN, and synthesis kept each
register's polarity, so a register read uninverted needed an inverter. In
release 1.0, 10,558 of the 66,066 placed cells were inverters fed by a QN
(run 15). Run 09 let synthesis store registers complemented and the sign-off
rtl check failed on 10,591 of 11,919 registers. This run tried each form of
a complemented register against the sign-off rtl and equiv checks and the
project's equivalence proof, first on small parts of the design and then on
the full netlist, with ``signoff run ... --only rtl,equiv`` on a floorplanned
DEF of each netlist.

1 Forms tried
=============

The small trial (the job queue and result units, about 400 cells) passed
every form, and a netlist with one complemented register's D input inverted
failed both checks (90 of 95 registers' next states differ), so it told the
forms apart from a fault but not from each other. The cost unit alone (1,500
cells, 44 of 253 registers complemented) and the full design did. The
following table gives the rtl check on the full netlist. The equiv check
passed in every run.

================================================= =============================================
Form                                              rtl check on the full netlist
================================================= =============================================
Polarity kept (release 1.0 settings)              PASS, 1,048 of 46,944 points on random cycles
Complemented, instance and net keep the RTL name  FAIL, 9,227 of 10,491 registers differ, 728 of
                                                  834 SRAM inputs differ
Complemented, instance and net renamed            FAIL, 356 registers differ, 4,803 array bits
                                                  without partner
As above, arrays read bit by bit                  FAIL, 914 differ, 27 registers joined into
                                                  complemented ones
As above, joined and dropped registers kept       PASS, 1,070 of 45,796 points on random cycles
(instance renamed, net keeps the RTL name)
Same, with one complemented D input inverted      FAIL, 1 of 15,004 registers differs
Complemented, 6,199 registers listed as retimed   PASS, but only 2,450 of 9,125 registers proved
================================================= =============================================

Removing the same-polarity rule alone changed nothing, because the keep
policy never stores a register complemented. The retimed listing passed
because it moves the registers' fan-out onto random simulation, in which
6,310 points never changed, so it was not used.

2 Form adopted
==============

Synthesis runs three passes. A keep pass records every register by name.
A free pass may store registers complemented and joins or drops a few that
the keep pass held. The final free pass holds those by dont_touch (161 on
the current RTL), and the step fails if any register of the keep pass is
missing. Arrays are read bit by bit in every pass so that the names agree.
At the floorplan each complemented flip-flop is renamed with ``_inverted``
after its register, while its QN net keeps the register's name. The
project's equivalence proof could not pair the renamed netlist with the RTL
in one job (280 registers without partner, undecided after 900 s), so it
runs in two: the synthesized netlist against the RTL, and the placed netlist
against the synthesized one. Both prove equivalence.

On the full flow the rtl check passed with 7 of 7 items (1,092 of 46,009
compare points on random cycles, against 1,048 of 46,944 with the polarity
kept), and equiv, structure, size and crossings passed. The scan shift
simulation passed on all 20 chains.

3 Result
========

The following table gives the synthesized and placed cells with clock gating
on, before and after.

=============================== =============== ===============
Figure                          Polarity kept   Complemented
=============================== =============== ===============
Registers stored complemented   0               6,575
Synthesized cells               59,706          54,412
Placed cells                    64,793          60,320
QN inverters, placed            10,379          3,544
Hold buffers                    1,248           1,587
Repair buffers and remapping    3,442           4,155
=============================== =============== ===============

The placed count fell by 4,473, against the target of 8,000. About a third
of the inverters saved in synthesis came back as hold buffers and repair
cells: a pipeline register that feeds the next one straight from QN has no
inverter left on the path, and the delay line alone took 199 hold buffers in
place of 108. The whole sign-off run of this layout is run 19.
