.. ----------------------------------------------------------------------------
.. 01_first_synthesis.rst   First synthesis of the full RTL, choice of N
.. ----------------------------------------------------------------------------

================================
Run 01: first synthesis and N
================================

The full RTL at N = 8 (commit f495c38) was synthesized flat at the slow
corner with registers kept under their RTL names. Two earlier snapshots of the
RTL, taken while units were still being completed, were synthesized too and
are listed for reference only.

=================== ======== ========= ============ ==================
RTL                 Cells    Registers Cell area    Worst slack (est.)
=================== ======== ========= ============ ==================
Snapshot, partial   87,511   16,980    not kept     not kept
Snapshot, partial   57,527   13,934    8,552 um2    -220 ps
Commit f495c38      75,517   16,646    11,063 um2   -242 ps
=================== ======== ========= ============ ==================

The synthesis report of commit f495c38 reads::

    cells 75517
    registers 16646
    area 19318.994
    worst slack -242.2772

The count is 51% over the plan's estimate of 50,000 cells and within the
limit of 100,000. About 3,200 cells are inverters behind the line buffer's
3,584 register bits, because the scan flip-flops of the library have only an
inverted output. Per unit, the front end (read scheduling, filters, line
buffer, template unit) counted 33,700 cells and the back end (template sums,
derivation, delay line, compensation, SATD, cost) 34,000 in their own trial
syntheses.

N = 4 would halve the filter lanes, the delay line, the compensation and the
SATD row transform, an estimated 17,000 cells, and leave the line buffer, the
template unit and the SATD column sums. N = 8 was kept for this landing,
because N = 4 needs a new read schedule with four-column groups and a new SATD
row assembly, and it was not built or measured. The choice stays open.
