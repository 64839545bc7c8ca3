.. ----------------------------------------------------------------------------
.. 24_metal_eco.rst   LICOFF change as a metal-only ECO from spare cells
.. ----------------------------------------------------------------------------

=====================================================
Run 24: the LICOFF change as a metal-only ECO
=====================================================

The change of descriptor bit 52 (specification, section 10) was made on the
routed database of the leakage ECO of run 23, the block as it ships, by
``eco/licoff_eco.tcl`` (``make metal``). No cell was added, removed, moved,
resized or swapped. The script connects spare cells of the pool and routes
the nets whose pins changed. Its RTL, model and bench counterparts are
the patches in ``eco/``, which make applies to a copy under
``build/lic_refine_metal``. The patched RTL is synthesized like the closed
design (the synthesis reads the closed design's choices), so that its
registers keep the polarities of the layout. Of 15,293 register bits only two
differ from the closed design's record, and both are new.

The figures of this run are those of the layout before the spare cells'
supply pins were connected at placement (run 25, section 4). That fix
changed the layout from global routing on, and the release's figures are
given in run 26.

1 What the change needs in the layout
=====================================

Two findings of the netlist shaped the script.

- Synthesis of the closed design removed the slot bit of the candidate
  context in ``lic_template_acc`` (``sum_ctx[14]``) and ``lic_derive``
  (``param_ctx[14]``), because nothing read it. The derivation selects the
  flag by that bit, so two more spare flip-flops rebuild it, loading on
  ``mp_start`` and ``sum_valid`` as the RTL does. The patched synthesis
  stores ``sum_ctx[14]`` complemented, and the spare that holds it does too
  (``_inverted`` and the QN net under the source name, as the floorplan
  names such registers).
- Gate and net names of the layout carry no RTL meaning. ``eco/licoff_nets.py``
  therefore finds each net that the change joins by what it computes: it
  simulates the routed netlist on 256 random values of every register and
  port, with the register address drawn at or one bit from CONFIG, and
  matches each wanted signal, written over RTL register names, against every
  net. Each slot's load-or-reset select, the core reset, ``mp_start``,
  ``sum_valid``, the CONFIG decode and the APB response load were found, in
  both polarities where the layout has both. A missing polarity costs one
  spare inverter.

The following table gives the logic that the script builds. The flags and
the two context bits are spare flip-flops on the ungated core clock, already
on their scan chains.

================================== =============================================== ===============
Function                           Spare cells                                     Drives
================================== =============================================== ===============
Flag of each queue slot            SDFH and AOI22 each, NAND2 shared, 3 BUF        slot_licoff[1:0]
                                   carrying job_data[52] from its pin
Slot bit of the template sums      SDFH, AOI22                                     sum_ctx[14]
Slot bit of the derivation context SDFH, AOI22, two INV                            param_ctx[14]
Flag of the candidate's slot       INV, AOI22                                      the two forces
DEN = 0 decision                   OR2                                             den_zero_3
Reciprocal index 0                 four OR2, in front of nt_eighth's readers       recip_9
CONFIG version 2                   NAND2, NOR2, two OR2, AND2                      response_rdata[9:8]
================================== =============================================== ===============

The nearest free spare of each kind is taken. ``job_data[52]`` has its pin
at the west end of the north edge, 127 um from the queue, so three spare
buffers carry it, one about every 40 um.

2 Attempts
==========

The first attempt put two delay cells at the pin, as the plan expected
(25 to 40 ps of hold padding for a port with a 0 ps minimum input delay), and
three buffers behind them. It routed clean but missed setup at the flags::

    licoff_eco: extracted u_job_queue.slot_licoff[0]$_DFFE_PP_  setup  -22.6 ps, hold  61.0 ps
    worst slack max -25.2

The path starts at the port's 355 ps input delay and crosses 127 um, and the
two delay cells took about 100 ps of it. The 127 um of wire and three buffers
already give the hold padding, so the second attempt adds delay cells only
while the flags' hold slack at FF on estimated wires is below the flow's
10 ps margin. None was needed: the estimate read 68.1 ps with no delay cell.
The second attempt is the one signed off.

The following table gives the worst slack of the new paths in both attempts,
at SS for setup and FF for hold, from the script's own timing (estimated
wires before routing, extracted wires after).

=================================== ============= ============= ============= =============
Endpoint                            Attempt 1     Attempt 1     Attempt 2     Attempt 2
                                    estimated     extracted     estimated     extracted
=================================== ============= ============= ============= =============
slot_licoff[0], setup / hold (ps)   -91.5 / 68.1  -22.6 / 61.0  -48.0 / 68.1  +80.5 / 55.8
slot_licoff[1], setup / hold (ps)   -89.1 / 69.5  -25.2 / 61.8  -45.5 / 69.5  +78.2 / 59.0
Worst of the block, setup / hold    n/a           -25.2 / 10.5  n/a           +9.5 / +10.5
=================================== ============= ============= ============= =============

Placement estimates read the 127 um net about 125 ps slower than
extraction, so the estimate alone would have called for a third attempt.

3 Result
========

The second attempt connects 26 spares (four SDFH, five AOI22, seven OR2,
three INV, three BUF, two NAND2, one NOR2 and one AND2), changes 62 nets,
routes them with no DRC and no antenna violation and takes 31 s. ``make metal-layers`` compares the routing with the shipping layout::

    wire_layers: NETS: 64 nets differ; segments that differ by layer: M1 339, M2 1103, M3 890, M4 587, M5 443, M6 238, M7 59
    wire_layers: SPECIALNETS: 0 nets differ; segments that differ by layer: none

The 64 nets are the 62 that the script changed, the slot net of
``sum_ctx[14]`` once more under its spare name, and one neighbour
(``_022335_``) that the router moved. M1 to M7 changed, and the power stripes
and rings on M8 and M9 and their vias did not.

The following table gives each new path's worst slack in the functional
mode: estimated on placement wires after the spares were connected and
before routing, and signed off on the sign-off run's extraction
(``make metal-new-paths``). Setup is at SS and hold at FF. The reciprocal
row is the worst of the 14 bits of ``recip_9`` (of the four the script
reports, for the estimate).

================================ ===================== =====================
Endpoint                         Estimated, setup /    Signed off, setup /
                                 hold (ps)             hold (ps)
================================ ===================== =====================
slot_licoff[0]                   -48.0 / +68.1         +83.0 / +53.7
slot_licoff[1]                   -45.5 / +69.5         +81.2 / +57.5
sum_ctx[14]                      +372.3 / +42.8        +417.2 / +40.7
param_ctx[14]                    +475.3 / +40.3        +506.0 / +38.2
den_zero_3                       +111.6 / +71.5        +131.0 / +63.8
response_rdata[8]                +222.0 / +70.2        +245.6 / +66.9
response_rdata[9]                +230.5 / +68.0        +247.1 / +64.3
recip_9, worst bit               +113.2 / +90.4        +219.7 / +61.2
================================ ===================== =====================

In the shift mode every new path has over 4 ns of setup slack and the same
hold slack. The whole sign-off run of ``lic_refine_metal`` (run 25) passed
every check but the record, which had no row for the new design yet, and
passed that too once the figures were recorded. The following table gives its
worst slack by mode and corner, the same as the leakage ECO's within 1.6 ps:
no path of the change is the worst anywhere.

======= ============= ============= ============= ============= ============= =============
Mode    SS setup      SS hold       TT setup      TT hold       FF setup      FF hold
======= ============= ============= ============= ============= ============= =============
func    +14.1 ps      +30.8 ps      +149.5 ps     +18.2 ps      +213.1 ps     +10.3 ps
shift   +649.1 ps     +30.8 ps      +728.8 ps     +18.2 ps      +774.6 ps     +10.3 ps
======= ============= ============= ============= ============= ============= =============

The other checks of the run judge the changed function against the patched
copy: equiv proves the ECO netlist against the patched synthesis, the rtl
check pairs its registers with the patched RTL, the bench, the gate-level
runs of both netlists (24 items, the run ``licoff`` among them), coverage
(99.1% of lines, 99.1% of branches) and mutants (28 of 30, 17 of 20) pass.
The frozen check holds placement, base layers, pins, pin order, outline,
ports and the layers M8, M9 and V7 to V9; the four spare flip-flops that took
register names are listed under its ``except``, because the placement item
reads a rename as a removal.

4 What was not done
===================

The reset clear of the flags is not seen at the ports, since every
descriptor loads its slot's flag before any candidate reads it; a flag that
a core reset left set would not change a result, and no test can show it.
The plan's three attempts were not needed: the second met every target, so
no all-layer ECO was made.
