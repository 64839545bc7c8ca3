.. ----------------------------------------------------------------------------
.. 08_n4_synthesis.rst   First synthesis at four samples per cycle
.. ----------------------------------------------------------------------------

==========================================
Run 08: first synthesis at N = 4
==========================================

The RTL at N = 4 (commit b3ef6e4) was synthesized flat at the slow corner,
with the same script and settings as run 01 and run 06. The synthesis report
reads::

    61388 cells, 14998 of them registers, area 17461.6

The following table compares the N = 8 netlist of the signed-off design
(commit dbda9e2, 74,986 cells in the same synthesis version) with N = 4, by
unit. Registers were counted in the flat netlists by the instance-name prefix
of each unit. Combinational cells carry no unit name in a flat netlist, so
cells by unit come from a second synthesis of each RTL that keeps the module
boundaries after optimizing across them. Its totals equal the flat runs', and
its register counts equal the prefix counts.

======================== ========== ========= ========== ========= ==========
Unit                     N = 8      N = 8     N = 4      N = 4     Change
                         cells      registers cells      registers cells
======================== ========== ========= ========== ========= ==========
u_satd                   18,993     5,085     17,506     4,933     -1,487
u_interp_v               11,338     510       7,203      280       -4,135
u_template_left          8,659      1,342     8,341      1,342     -318
u_interp_h               8,216      1,367     4,794      1,031     -3,422
u_template_acc           5,744      923       3,697      724       -2,047
u_derive                 4,234      539       4,214      539       -20
u_line_buffer            4,136      3,584     5,292      3,584     +1,156
Top-level glue           3,732      0         2,438      0         -1,294
u_delay_line             3,452      1,768     2,166      1,105     -1,286
u_apply                  2,022      280       1,172      194       -850
u_cost                   1,503      256       1,547      256       +44
u_ref_read               652        236       667        240       +15
Control and fill units   2,347      800       2,372      800       +25
Total                    74,986     16,660    61,388     14,998    -13,598
======================== ========== ========= ========== ========= ==========

Control and fill units are the register file, the APB bridge, both fill
ports, the job queue, the result port, the sequencer, the SRAM wrappers and
the reset synchronizers.

N = 4 saves 13,598 cells (18%), less than run 01's estimate of 17,000. The
line buffer grew by 1,156 cells, because its group select is now an 8:1 mux
over 448 bits in place of a 4:1 mux over 896. The SATD keeps its column
accumulators (4,352 flip-flops) at every N and remains the largest unit. The
template unit and the derivation do not depend on N.

The synthesis estimate of the layout met the 888 ps clock with no margin
left. The worst path before layout repair, by the unit-level run, is in
u_template_left (-191 ps, from the candidate context through its lane filter),
followed by u_interp_v (-126 ps) and u_template_acc (-98 ps). At N = 8 the
SATD (-172 ps) and the compensation (-141 ps) were worst.
