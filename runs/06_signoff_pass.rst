.. ----------------------------------------------------------------------------
.. 06_signoff_pass.rst   Whole sign-off of the frozen RTL
.. ----------------------------------------------------------------------------

===============================
Run 06: sign-off of frozen RTL
===============================

The layout of commit dbda9e2 (RTL frozen there, flow of commit 4c89afb, SRAM
cell left empty in the GDS) was judged whole with
``signoff run signoff/lic_refine.toml --record``. It ended in::

    SIGNOFF PASS lic_refine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The lines of the report that decided the two checks that failed in run 05
read::

    PASS  drc   3 of 3 items passed
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
    PASS  rtl   7 of 7 items passed
          note: not a full proof: 1484 of 52065 compare points rest on 20000 random cycles

The main figures are given in the following table, against run 05.

=========================== ============= =============
Figure                      Run 05        Run 06
=========================== ============= =============
Setup slack, func, SS       +32.2 ps      +32.2 ps
Setup slack, func, TT / FF  not kept      +211.7 / +257.7 ps
Hold slack, func, FF        +5.2 ps       +5.2 ps
Clock skew (clk)            not kept      23.4 ps
Clock-pin slew at TT        not kept      28.2 ps
Port skew                   not kept      8.6 ps
Static IR drop              not kept      1.62% (11.4 mV)
Power (workload, TT)        79.9 mW       79.9 mW
DRC markers beyond stock    86            0
rtl registers that differ   40            0
Lines / branches covered    not kept      99.1% / 98.8%
Mutants caught              29/30, 17/20  29/30, 17/20
Synthesized cells           74,980        74,980
Placed cells                not kept      86,170
Utilization                 not kept      58.2%
candidate_cycles            164.59        164.59
=========================== ============= =============

The netlist and the layout are the same as in run 05, since the last RTL
change renamed registers only and the GDS change touched the SRAM cell only.
The rtl check rests 1,484 compare points, in the compensation's products, on
random cycles, as its note says. The power and drop figures count each SRAM
at the specification's 3 mW and are estimates, because the SRAM has a
typical view only. The DRC deck ran on 80 of the die's 400 windows.
