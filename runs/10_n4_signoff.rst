.. ----------------------------------------------------------------------------
.. 10_n4_signoff.rst   Whole sign-off run of the N = 4 design
.. ----------------------------------------------------------------------------

=========================================
Run 10: whole sign-off at N = 4
=========================================

The layout of commit cb933dc (N = 4, scan chains stitched again after the
clock tree, run 09) was taken through the whole sign-off run in both modes at
SS, TT and FF, with ``signoff run signoff/lic_refine.toml --record``. It
passed at the first attempt, in 19 minutes::

    SIGNOFF PASS lic_refine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The worst setup and hold slack of each mode and corner are given in the
following table, with the endpoint of the worst path.

====== ====== ========== ===================================================
Mode   Corner Setup (ps) Hold (ps), endpoint of the worst hold path
====== ====== ========== ===================================================
func   SS     +30.7      +30.2, u_interp_h.command_last_row
func   TT     +215.7     +17.2, a SATD ring scan link
func   FF     +260.8     +4.6, u_cur_sram_1 write data
shift  SS     +686.6     +30.2, u_interp_h.command_last_row
shift  TT     +752.8     +17.2, a SATD ring scan link
shift  FF     +789.8     +4.6, u_cur_sram_1 write data
====== ====== ========== ===================================================

The worst setup path at SS runs in the template unit, from the candidate
context to a vertical pair sum (u_template_left.vertical_pair). Other figures
of the run:

======================================= ===================================
Figure                                  Value
======================================= ===================================
Synthesized cells                       61,382
Die, core                               189.00 um square, 35,721 um2;
                                        core 34,107 um2
Throughput, workload run                324.66 cycles a candidate,
                                        1,298.6 against 1,344 at N = 4
Power on the workload at TT             62.59 mW
Static IR drop, VDD and VSS             1.10% and 1.63% (11.4 mV)
Clock port skew, clk at SS              14.3 ps (at most 44.4)
Clock-pin slew at TT                    32.4 ps (at most 60)
Lines and branches covered              99.1% and 99.1%
Mutants caught                          28 of 30, 17 of 20 (control)
DRC markers beyond stock rules          0, on 73 of 361 windows
Router violations, opens, shorts        0, 0, 0
======================================= ===================================

Five mutants survived and are treated in run 13. The DRC deck ran on the
windows that the sign-off command draws, and 43,118 markers of 13 rules that
stock blocks break too were not judged. The SRAMs have only a typical timing
view, so paths that touch them are estimates.
