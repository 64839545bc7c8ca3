.. ----------------------------------------------------------------------------
.. integration.rst   Hand-off datasheet of lic_refine for chip integration
.. ----------------------------------------------------------------------------

==============================
lic_refine integration
==============================

1 Block
=======

lic_refine is a hard block on ASAP7, with six ``fakeram_256x128`` SRAMs, one
supply pair (VDD, VSS) and two asynchronous clocks, ``clk`` at 1.25 GHz
(0.800 ns) and ``pclk`` at 250 MHz. The encoder carries four instances, one
for each inter-prediction pipeline. Two variants are handed off from one base
layout: the closed design and the same layout after the leakage ECO, which
changes only cell thresholds. The leakage ECO, ``lic_refine_eco``, is the
shipping block. The two have the same pins, outline and power grid, so either
can be placed without change to the top.

Release 2.0 is a new base-layer spin of release 1.2 for the faster clock. It
keeps the slot of release 1.2, the reservation of 189 x 189 um for each
instance, with the same pins, edges and pin order. Its outline follows the
2.0 netlist inside the slot. What changes for the SoC is given in the following
table.

========================== =============================== ===================
Item                       Release 1.2                     Release 2.0
========================== =============================== ===================
Core clock                 1.125 GHz (0.888 ns)            1.25 GHz (0.800 ns)
Crossing and reset bounds  0.888 ns                        0.800 ns
Descriptor bit 52          LICOFF in ``lic_refine_metal``  LICOFF in both
                           only                            designs
CONFIG                     0x00000104, 0x00000204 in       0x00000204
                           ``lic_refine_metal``
Shipping block             ``lic_refine_metal``            ``lic_refine_eco``
Slot                       189 x 189 um                    unchanged
Pins, edges, port budgets  Section 3                       unchanged
========================== =============================== ===================

Figures in this document that are measured on a layout (outline, clock
insertion and skew, power, IR drop, chain lengths and the spare pool as
placed) are release 2.0's, from its signed-off layout (run 33). Release 2.0
is 187.11 um square and release 1.2 187.92 um square. The pins keep their
edges and order, and their places along each edge scale with the die. Releases 1.0 (189.00 um
square) and 1.1 (187.38 um square) have the same pins, edges and protocols,
with CONFIG version 1 and bit 52 ignored.

2 Views
=======

``make views`` writes the closed design's views into
``build/lic_refine/views/`` and ``make eco-views`` those of the leakage ECO,
the shipping block, into ``build/lic_refine_eco/views/``. Each Liberty model
is written in a session that loads its corner alone, from the functional
constraints at 0.800 ns without the ports' driving cells. The views are
listed in the following table.

========================= ============================ =====================
File                      View                         Corner, mode
========================= ============================ =====================
lic_refine.gds            Layout, SRAMs as black boxes all
lic_refine.lef            Abstract: pins, obstructions all
lic_refine.v              Routed netlist               all
lic_refine_ss.lib         Timing model                 SS, 0.63 V, 100 C;
                                                       func
lic_refine_ff.lib         Timing model                 FF; func
lic_refine_ss.spef        Parasitics                   slow RC
lic_refine_ff.spef        Parasitics                   fast RC
lic_refine_func.sdc       Constraints                  func
lic_refine_shift.sdc      Constraints                  shift
========================= ============================ =====================

``make views-compare`` and ``make eco-views-compare`` compare the models
with the routed block's own timing at its ports. In release 2.0 input setup
and hold, clock-to-output and clock insertion delay agree within 5 ps at SS
and FF for both designs (run 33), as they did in releases 1.0 to 1.2 (runs
12, 16 and 26), where the setup slack of each reset input agreed within
0.01 ps. ``make lef-compare`` holds both LEFs to the pins, edges and order
of release 1.2 and reports the outline's change.

The block bounds ``rst_n`` and ``presetn`` with a maximum delay of one core
period, 0.800 ns, that ignores clock latency, and has no hold check on them.
The router writes every setup arc of a model with the clock tree's latency
taken off, which left these two inputs up to 194 ps more lenient than the
block's bound (run 12). The view script therefore rewrites their setup arcs to
the block's own figure, the data delay plus setup time without latency, and
gives each arc the same value at every slew of the clock pin. The arcs also
take in the few gate inputs of the scan-mode reset bypass, where the bound
ends without a clock, so an arc to one clock can be more demanding than that
clock's own paths (by up to 8.3 ps in run 16). The SoC must bound both resets
as the block's SDC does, with ``set_max_delay 800 -ignore_clock_latency`` and
a false path for hold. Timed against the clock as synchronous inputs instead,
the arcs are pessimistic by about the insertion delay of section 4.

3 Pins and budgets
==================

Pins are placed by edge as the specification's floorplan section gives, on M4
on the west and east edges and on M5 on the north and south edges. The ports
and their protocols are given in the interface specification. The port
budgets assume the following outside delays, measured from the mean clock
arrival at the block's registers.

=================== ===================== =====================
Interface           Input delay (ps)      Output delay (ps)
=================== ===================== =====================
Reference fill      440                   440
Current fill, job   355                   355
Result              400                   400
APB                 1600                  1600
Scan                400                   400
=================== ===================== =====================

Inputs are characterized with a ``BUFx2_ASAP7_75t_L`` driver and outputs with a
4 fF load. In shift mode every interface keeps its functional budget.

4 Clocks
========

Both clock pins are at the south centre. The registers, the spare
flip-flops and the SRAM clock pins of ``clk`` are balanced on one tree, each
SRAM behind a clock gate of its own. Every SRAM arrives within 1.2 ps before
and 1.4 ps after the flip-flops' mean at every corner, inside the
flip-flops' range. Insertion delay and skew at the registers are given in
the following table (late rising edge), measured on the routed closed design
of release 2.0 with extracted wires (run 33). The leakage ECO changes no
clock cell and moves these figures by at most 0.2 ps (28.1 ps of skew at
SS). Release 1.2's tree had 245.9 ps of insertion and 30.5 ps of skew
at SS.

====== ======= ==================== =============== ===========
Clock  Corner  Insertion, mean (ps) Range (ps)      Skew (ps)
====== ======= ==================== =============== ===========
clk    SS      270.7                262.2 to 290.1  27.9
clk    TT      200.6                191.7 to 219.2  27.5
clk    FF      161.5                152.3 to 179.9  27.6
pclk   SS      77.1                 76.5 to 78.0    1.5
pclk   TT      55.6                 55.1 to 56.2    1.1
pclk   FF      43.5                 43.2 to 44.1    0.9
====== ======= ==================== =============== ===========

The Liberty models give the same insertion delay on each clock pin. The SoC's
clock tree must balance its own sinks against these figures at each corner.
The port budgets of section 3 count from the mean arrival.

5 Power
=======

The following table gives the power of the closed design and the leakage
ECO of release 2.0 at 1.25 GHz, beside the shipping block of release 1.2 at
1.125 GHz (run 33). Workload power comes from the sign-off run's simulated
workload at TT, and cell leakage from the sign-off power table on the same
workload. The ECO script, which gives every pin a duty of 0.5, reads about
2 uW less (27.4 uW after the ECO). The spare cells take 0.11 mW of the
workload power, most of it on the spare flip-flops' clock pins, and 1.0 uW of
the leakage. The SRAMs' figures come from their typical-only view.

=============================== ============== ============== ================
Figure                          2.0 closed     2.0 ECO        1.2 ECO (0.888)
=============================== ============== ============== ================
Power on the workload, TT       52.63 mW       51.88 mW       46.70 mW
Cell leakage, TT                81.2 uW        29.4 uW        55.5 uW
SRAM leakage, TT                773.4 uW       773.4 uW       773.4 uW
Cell leakage, SS (ECO script)   688.2 uW       272.2 uW       423.8 uW
=============================== ============== ============== ================

The following table splits the closed design's workload power by group.
Eighteen milliwatts of it are the sign-off's allowance of 3 mW for each SRAM,
which no design change moves.

=========================================== =========
Group, release 2.0 closed design             mW
=========================================== =========
Register clock pins and internal             13.19
Clock tree, clock gates included             7.09
Register outputs                             1.74
Combinational logic                          8.03
Spare cells                                  0.11
SRAMs, view                                  4.39
SRAMs, allowance                             18.00
Cell leakage                                 0.08
Total                                        52.63
=========================================== =========

The block's static IR drop is 1.53% on VSS and 1.35% on VDD (10.7 mV worst)
of the 3% rail budget, and 1.52% after the ECO, with each SRAM taken at 3 mW
(1.41% in release 1.2). The drop is judged with the supply fed at the SoC's
bump array: a bump every 50 um in x and y for each rail, the two rails 25 um
apart in x, and each bump's 16 um pad feeding the M9 straps under it at its
centre and edges. The block's straps run on M8 and M9, where the SoC grid
joins them from above.

6 Scan
======

The block has 20 scan chains, stitched in the order of the clock tree after
the tree is built. The spare flip-flops are on the chains like any other. In
shift mode ``scan_en`` and ``scan_mode`` are held high, both resets are held
released, and both clocks run at 200 MHz. The chains are given in the
following table.

======== ========= ============ ================ ==========================
Chains   Clock     Length       Ports            Budgets in shift
======== ========= ============ ================ ==========================
0 to 18  clk       817 or 818   scan_in[18:0],   400 ps in and out; other
                                scan_out[18:0]   ports functional
19       pclk      51           scan_in[19],     400 ps in and out
                                scan_out[19]
======== ========= ============ ================ ==========================

7 Resets
========

``rst_n`` (core) and ``presetn`` (APB) are asynchronous at the pins and each
is synchronized in both clock domains inside the block. ``rst_n`` must be
asserted for at least 4 periods of ``pclk``, and from release 2.2
``presetn`` for 4 periods of ``pclk`` and one of ``clk``, with both clocks
running. The interface
specification gives what each reset alone does.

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

8 Keep-out
==========

The 30 x 30 um square at the northeast corner is reserved for the die's
process and thermal monitor. The specification allows no cells and no routing
below M6 there. The block places no cell there and obstructs M1 to M6 in its
abstract, one layer more than the rule, so its own wires cross the keep-out
only on M7. The SoC may route over it on M6 and above.

9 Estimates
===========

The SRAMs have a typical-only timing and power view, so the following
figures are estimates: every timing path that starts or ends at an SRAM pin,
the SRAMs' leakage, and the power and IR drop, where each SRAM is taken at
3 mW. The block's constraints carry three derates, given in the following
table.

================================ ============== =============================
Derate                           Early, late    Covers
================================ ============== =============================
Every cell and net delay         0.95, 1.05     On-chip variation
SRAM delays (clock to read data) 0.90, 1.10     The view's missing corners
SRAM setup and hold checks       1.10, 1.10     The view's missing corners,
                                                each check 10% more demanding
================================ ============== =============================

The hold check takes the early factor, so its factor is above one too. A
hold time of 50 ps is timed as 55 ps and a setup time of 50 ps as 55 ps. The SoC's sign-off must
redo these with the real memories' views at SS and FF: setup and hold at the
SRAM pins, clock insertion to the SRAM clock pins, the block's power and its
static drop with the memories' real currents, and leakage.

10 Spare cells
==============

The base layout carries a pool of spare cells for late functional fixes in
metal only. Groups stand on a square grid over the core, with groups moved
into the channels between the SRAMs where a grid point falls in a macro halo,
and one more group each at the derivation, the register file and the result
unit. In release 1.2 the grid was 9 x 9 at 20.40 um, every logic cell lay
within 14.8 um of a group, and the pool held 74 groups and 1,010 cells, 1.66%
of the closed design's placed cells. In release 2.0 the grid is 9 x 9 at
20.31 um, and the pool holds 73 groups and 997 cells, 1.67% of the placed
cells (run 33), since the result unit's centre is blocked and its grid
neighbour serves it. Its cells are fixed, their inputs tied to their group's own tie cells and their
outputs open. The following table gives a group.

========================== ======= ============ =====================================
Cell                       Count   Threshold    Note
========================== ======= ============ =====================================
NAND2x1, NOR2x1, INVx1     1 each  LVT
AND2x2, OR2x2              1 each  LVT
AOI22x1                    1       LVT          Two-input multiplexer with an inverter
XOR2x1                     1       LVT
BUFx2                      2       LVT          Repeaters
HB4xp67                    1       RVT          Hold delay
SDFHx1                     1       LVT          Scan flip-flop, on a chain
TIELOx1, TIEHIx1           1 each  LVT          The group's ties
BUFx2, HB4xp67             1, 2    LVT, RVT     North and west edge groups only
========================== ======= ============ =====================================

The spare flip-flops are clocked from the ungated ``clk``, except that of
the group at the register file, which is on ``pclk``. Each takes its clock
from the nearest leaf of the built tree that no clock gate lies above, or,
far from every ungated register, from a leaf that the tree builder gives
it, and they are stitched into
the scan chains, so a fix that uses one makes no clock or scan change. Their
data inputs are tied low and their scan outputs drive the next flip-flop of
their chain. The leakage ECO leaves every spare at its closure threshold, so
a metal fix finds fast cells. Spare cells are named
``spare_<group>_<cell>_<index>``, with the group named by its grid row and
column (``r4c5``) or by its unit. In release 1.2 the metal ECO used 26 of them
for LICOFF (run 24). In release 2.0 LICOFF is in the RTL, so the whole pool
is free for later fixes.

11 Derivative lic_refine_r128
=============================

Release 2.1 adds the derivative ``lic_refine_r128`` for a second, lower-cost
encoder SoC that also carries four instances at 1.25 GHz. It has the same
ports, registers, clocks, port budgets, pin edges and pin order as release
2.0, and differs in its reference memories and its smaller outline. Each of
its four reference banks is a pair of ``fakeram7_128x64`` macros (bits 63:0
in ``u_ram_low``, 127:64 in ``u_ram_high``) behind the bank's one clock
gate. Its leakage ECO, ``lic_refine_r128_eco``, is the shipping block of
the derivative. The figures of this section come from the signed-off
layouts of run 39 and its leakage figures from the sign-off power
tables.

11.1 Outline, pins and memories
-------------------------------

The die is 171.99 um square (29,581 um2), against 187.11 um for release
2.0. West and south pins keep their release 2.0 places scaled by the die
(0.919). North and east pins keep their order and are spread from their
scaled first place to the keep-out, less release 2.0's clearance on that
edge: north pins from 0.670 to 141.749 um and east pins from 67.841 to
129.657 um along the edge. Pins are on M4 (west, east) and M5 (north,
south), as in release 2.0. ``make DESIGN=lic_refine_r128 lef-compare``
holds the derivative's LEFs to release 2.0's edges and order, and the
outline to 30,400 um2. The views are those of section 2, under
``build/lic_refine_r128/views/`` and ``build/lic_refine_r128_eco/views/``,
named ``lic_refine_r128``; the LEF macro and the Liberty cell are
``lic_refine``.

The macros of the derivative are listed in the following table.

=================================== ================== ======== ============================
Instances                           Macro              Count    Place
=================================== ================== ======== ============================
u_ref_sram_w*_b*.u_ram_low, _high   fakeram7_128x64    8        West, two columns of four,
                                                                centred on the reference pins
u_cur_sram_0, u_cur_sram_1          fakeram_256x128    2        North, west of the keep-out
=================================== ================== ======== ============================

11.2 Power
----------

The following table gives the workload power of the derivative's closed
design at 1.25 GHz beside release 2.0's, by group, from the sign-off runs'
power tables on the workload at TT. Each of the ten macros takes the
sign-off's allowance of 3 mW, 30 mW in all against 18 mW in release 2.0.

=========================================== ============== ==============
Group                                       2.1 derivative 2.0
=========================================== ============== ==============
Register clock pins and internal            13.20 mW       13.19 mW
Clock tree, clock gates included            6.63 mW        7.09 mW
Register outputs                            1.79 mW        1.74 mW
Combinational logic                         8.17 mW        8.03 mW
Spare cells                                 0.09 mW        0.11 mW
SRAMs, view                                 7.05 mW        4.39 mW
SRAMs, allowance                            30.00 mW       18.00 mW
Cell leakage                                0.09 mW        0.08 mW
Total                                       67.03 mW       52.63 mW
=========================================== ============== ==============

The static IR drop of the derivative is 1.77% (12.4 mV) of the 3% rail
budget, with every macro at 3 mW and the supply fed from the bump array of
section 5. The derivative's grid halves the M8 and M9 pitch over the whole
die and the M7 pitch over the reference array, so the SoC grid joins it on
M8 and M9 as before.

11.3 Scan and spare cells
-------------------------

The derivative has 20 scan chains as in section 6: chains 0 to 18 on
``clk`` with 816 to 818 flip-flops each, and chain 19 on ``pclk`` with 51.
Its spare pool stands on an 8 x 8 grid at 20.96 um and holds 60 groups and
825 cells, 1.40% of the placed cells, with every logic cell within 14.9 um
of a group. Spare flip-flops are clocked as in section 10.

11.4 Leakage
------------

The following table gives the cell leakage at TT of both derivative
designs beside release 2.0's, without the spare cells and, in
parentheses, with them (run 39). The leakage ECO of the derivative swaps
80.4% of the cells to RVT and keeps SLVT at 1.6%.

=================================== ================= =================
Cell leakage at TT                  Derivative        Release 2.0
=================================== ================= =================
Closed, power table                 84.6 uW (85.3)    80.2 uW (81.2)
ECO, power table                    31.6 uW (32.4)    28.4 uW (29.4)
ECO, ECO script                     29.7 uW (30.5)    26.5 uW (27.4)
=================================== ================= =================

12 Release 2.2: idle gate
=========================

From release 2.2 both products stop their core clock behind one idle gate
while nothing is in flight (specification, section 12). Pins, outline,
slots, port budgets and protocols are those of release 2.1, and each
product's LEF has the pins, edges, order and outline of its release 2.1
LEF. What changes for the SoC is given in the following table.

============================== ============================ ============================
Item                           Release 2.1                  Release 2.2
============================== ============================ ============================
Core clock at idle             Runs to every ungated        Stopped behind the idle gate
                               register and unit gate       but for 82 always-on
                                                            registers
Minimum ``presetn``            4 pclk periods               4 pclk periods and 1 clk
                                                            period
Descriptor after idle          Taken at once, next one      Taken at once into the input
                               at the next edge             stage, next one three edges
                                                            later
Latency of a job after idle    5,425 cycles (idle           5,427 cycles, two more
                               testbench)
Fill ready after idle          One edge after the           Two edges later
                               descriptor's entry
============================== ============================ ============================

Releases 2.2.1 and 2.2.2 keep these pins, outlines and port behaviour with
three mends. The idle gate is transparent in scan capture, so capture
patterns clock every register below it. The APB bridge decides on the
registered stages of its reset synchronizers, which gives the refusal
window of the interface specification, section 5. The result register
decides its load on the registered stage of the core reset, so a result
taken at the edge at which a core reset is first seen is the job's own and
complete. The figures of this section come from release 2.2.2's layouts.

12.1 Wake behaviour
-------------------

The gate closes about 17 edges after the last activity: a result taken, a
descriptor in the queue, an APB access on the core side, a reset or a valid
group in a pipe. With the gate closed, ``job_ready`` stays high while ENABLE
is set. A descriptor taken then waits in the always-on input stage and
``job_ready`` falls at that edge. The gate passes its first edge two edges
later, which moves the descriptor into its queue entry, and ``job_ready``
rises after it if the other entry is free. The fill ports' ready is low with
no queued job, as in release 2.1, and rises two edges later than at an open
gate. A result on the port keeps the gate open until it is taken. An APB
access at idle opens the gate once its request has crossed and completes as
at an open gate. The interface specification, section 6, gives each port.

12.2 Resets
-----------

A core reset opens the gate at the edge after its synchronizer asserts and
keeps it open through the reset and 16 edges after it. The core copy of
``presetn`` opens it too, so that an APB reset alone clears the core half of
the bridge at a closed gate. That costs one ``clk`` edge, so ``presetn`` must
be asserted for 4 ``pclk`` periods and one ``clk`` period.

12.3 Idle power
---------------

Idle power is measured by the project's idle stimulus on each routed
netlist with its macro models: reset, the rate table, one 32x32 job to its
result, 20,000 ``clk`` cycles with both clocks running and CTRL.ENABLE set
and no APB access (window 1), then 20,000 cycles in which STATUS is read
once a microsecond (window 2), then one more job, checked against the model.
The power at TT with the flow's extraction over each window alone holds the
cells' internal, switching and leakage power and the SRAM views' internal
and switching power. The SRAM views' leakage is fixed and shown beside it,
and the sign-off's 3 mW a macro is a busy allowance and is left out. The
following table gives both windows of the shipping blocks against release
2.1's layouts measured by the same script (runs 41 and 47).

======================== =========== =========== =========== ===========
Idle power at TT, uW     2.1 ECO     2.2.2 ECO   2.1 r128    2.2.2 r128
                                                 ECO         ECO
======================== =========== =========== =========== ===========
Window 1, no APB access  6,856.9     436.0       6,762.6     435.0
Window 2, STATUS polled  6,857.0     604.4       6,762.7     593.0
Share of the baseline    100%        6.4%, 8.8%  100%        6.4%, 8.8%
SRAM leakage, beside     773.4       773.4       1,289.0     1,289.0
======================== =========== =========== =========== ===========

At idle the root and always-on branches of the tree and the 82 always-on
registers draw most of what remains (269 uW and 118 uW of window 1 on
``lic_refine_eco``), with the cells' leakage (45 uW). In window 2 each STATUS
read opens the gate for a short time, and the tree and the gated registers
add 167 uW. The workload power of the sign-off, with the
gate open, is 52.29 mW for ``lic_refine_eco`` and 66.67 mW for
``lic_refine_r128_eco``, against 51.89 and 66.31 mW in release 2.1, at
324.81 cycles a candidate.

12.4 Clock tree and scan
------------------------

The idle gate stands at the south centre behind the tree's root buffer.
The always-on set has a branch of its own, balanced with the gated
registers. Insertion delay and skew at the registers are given in the
following table (late rising edge, SS), measured on the routed closed
designs with extracted wires.

================= ==================== =============== ===========
Design            Insertion, mean (ps) Range (ps)      Skew (ps)
================= ==================== =============== ===========
lic_refine        300.8                293.8 to 314.3  20.5
lic_refine_r128   294.8                287.3 to 306.3  19.0
================= ==================== =============== ===========

Both products keep 20 scan chains: chains 0 to 18 on ``clk`` with 820 to
822 flip-flops, and chain 19 on ``pclk`` with 51. ``scan_en`` holds the idle
gate open while they shift, and ``scan_mode`` makes it transparent, so a
capture clock reaches every register below it whatever its enable holds.
The spare pools hold 71 and 60 groups; every spare flip-flop on ``clk``
sits on a leaf below the idle gate with no unit gate above.
