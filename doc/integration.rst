.. ----------------------------------------------------------------------------
.. integration.rst   Notes for placing lic_refine in the SoC
.. ----------------------------------------------------------------------------

==========================
lic_refine integration
==========================

1 Placement in the SoC
======================

The encoder carries four instances of lic_refine, one for each inter-prediction
pipeline. Each is a hard block with its pins on the edges that face its
partners: the reference cache on the west, mode decision (current block and
job descriptor) on the north, the result consumer on the east, and the APB
fabric, clocks, resets and scan on the south. The 30 x 30 um keep-out at the
northeast corner is reserved for the die's process and thermal monitor. The
SoC may route over it on M7 and above, and over the rest of the block on M8 and
M9 only, which carry the block's power.

The port budgets assume the following outside delays, measured from the mean
clock arrival at the block's registers.

=================== ===================== =====================
Interface           Input delay (ps)      Output delay (ps)
=================== ===================== =====================
Reference fill      440                   440
Current fill, job   355                   355
Result              400                   400
APB                 1600                  1600
Scan                400                   400
=================== ===================== =====================

In shift mode every interface keeps its functional budget, and both clocks
run at 200 MHz.

Inputs are characterized with a ``BUFx2_ASAP7_75t_L`` driver and outputs with a
4 fF load.

2 Clocks and resets
===================

``clk`` (1.125 GHz) and ``pclk`` (250 MHz) are asynchronous. Both must run
while either reset is asserted, and each reset must be asserted for at least
4 periods of ``pclk``. The block synchronizes both resets itself, so ``rst_n``
and ``presetn`` can come straight from the SoC's reset controller.

3 Restart after a core reset
============================

A core reset discards every queued job and every partial fill, and clears
ENABLE and the rate table. The reference cache and mode decision must
therefore restart at a job boundary:

1. Stop sending fill beats and descriptors while ``rst_n`` is asserted. The
   block holds ``ref_ready``, ``cur_ready`` and ``job_ready`` low.
2. Drop every job whose result has not been received.
3. Software reloads the rate table and sets ENABLE again.
4. Resend descriptors and their fills from the first beat of a window.

An APB reset alone leaves the core and its jobs running. An APB access cut off
by it may or may not have taken effect, so software should read back what it
was writing.

4 Power
=======

The block has one supply pair, VDD and VSS, on M8 and M9 straps that join the
SoC grid from above. The static drop was judged with supply points modelling
the SoC's bump array at the pitch given in the specification's floorplan
section, with each SRAM taken at 3 mW.
