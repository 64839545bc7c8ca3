.. ----------------------------------------------------------------------------
.. 09_n4_layout.rst   First layouts at N = 4, scan restitch by clock tree
.. ----------------------------------------------------------------------------

=================================================
Run 09: first layouts at N = 4 and scan restitch
=================================================

The N = 4 netlist of run 08 was taken through the unchanged flow to GDS
(commit 60da21b). The floorplan stage sized the die from the netlist::

    floorplan: cells 9205.9 um2, macros 8426.9 um2, core 184.68 um, die 189.00 um

The die is 189.00 um square, 35,721 um2, against 198.18 um and 39,276 um2 at
N = 8. A partial sign-off run of the timing, layout and logic groups on this
layout passed slack in both modes at every corner (setup +43.6 ps, hold
+7.7 ps). Power and IR drop could not run, because the bench still expected
the N = 8 CONFIG value, and were run again after the bench was corrected.

Two classes of cells in the N = 8 layout served no function of the block.

Hold buffers on scan links. The chains were stitched by location after
global placement, before the clock tree, so about half of the links joined
flip-flops on two clock leaves, and hold repair buffered most of those. A new
stage after the clock tree now cuts every link, removes the buffers left
driving nothing, stitches each domain again in the depth-first order of its
clock tree, and cuts that order into chains of equal length. The tree stage
repairs setup only, and the restitch stage repairs hold once the links are
final. At N = 8, 8,034 of 16,598 links crossed a clock leaf before, and 560
after.

Inverters behind scan flip-flops. Every scannable flip-flop of the library
has only QN, and synthesis keeps each register's polarity, so a register that
is read uninverted needs an inverter (11,601 inverters are fed by a QN in the
routed N = 8 layout). Storing registers inverted where synthesis may choose
removed most of them (68,226 cells at N = 8 in place of 74,980), but the
sign-off logic check pairs registers by name and polarity with the RTL, and
failed on 10,591 of 11,919 registers. The inverters were kept.

The following table gives placed cells by kind from the routed DEF files.
Taps and the six SRAMs are not counted in the total, as in the earlier runs.

=================== ============ ============ ============
Kind                N = 8,       N = 8,       N = 4,
                    run 06       restitched   restitched
=================== ============ ============ ============
Logic               61,922       61,950       49,218
Registers           16,660       16,660       14,998
Clock gates         22           22           28
Clock tree          661          661          528
Hold buffers        6,905        1,194        1,294
Total placed        86,170       80,487       66,066
Taps                5,679        5,679        5,298
Fillers and decaps  110,093      108,264      91,437
=================== ============ ============ ============

The N = 4 layout before the restitch held 71,868 placed cells. At N = 4
the restitch stage removed 302 hold buffers of the old links (the tree stage
no longer adds them) and left 427 of 14,970 links between two clock leaves.

Setup slack fell from +37.5 ps to +25.3 ps at SS and hold stayed positive
(+6.7 ps at FF) by the flow's own report, because the new links run along the
tree and not along the south edge. The whole sign-off run of this layout is
run 10.
