.. ----------------------------------------------------------------------------
.. interface.rst   Ports, formats and registers of lic_refine
.. ----------------------------------------------------------------------------

=======================
lic_refine interface
=======================

1 Ports
=======

The ports, formats and registers are those of both designs of release 2.0,
the closed design ``lic_refine`` and its leakage ECO ``lic_refine_eco``,
which changes only cell thresholds. The two are the same at every port and
register. The derivative ``lic_refine_r128`` of release 2.1 differs from them
only in its reference memories and is the same at every port and register.

All data ports except the configuration port are synchronous to ``clk``. The
configuration port is synchronous to ``pclk``. Every handshake is valid/ready:
a transfer happens at a rising edge at which both are high. A sender may not
withdraw valid or change data before the transfer.

The ports are listed in the following table.

============== ===== ======= ======= ==================================================
Port           Dir   Width   Clock   Function
============== ===== ======= ======= ==================================================
clk            in    1               Core clock, 1.25 GHz
rst_n          in    1               Core reset, active low
pclk           in    1               APB clock, 250 MHz, asynchronous to clk
presetn        in    1               APB reset, active low
ref_valid      in    1       clk     Reference fill beat valid
ref_ready      out   1       clk     Reference fill beat accepted
ref_data       in    128     clk     Reference fill beat (section 2.2)
cur_valid      in    1       clk     Current-block fill beat valid
cur_ready      out   1       clk     Current-block fill beat accepted
cur_data       in    128     clk     Current-block fill beat (section 2.3)
job_valid      in    1       clk     Job descriptor valid
job_ready      out   1       clk     Job descriptor accepted
job_data       in    64      clk     Job descriptor (section 2.1)
res_valid      out   1       clk     Result valid
res_ready      in    1       clk     Result accepted
res_data       out   64      clk     Result (section 2.4)
psel           in    1       pclk    APB select
penable        in    1       pclk    APB enable
pwrite         in    1       pclk    APB write
paddr          in    12      pclk    APB byte address
pwdata         in    32      pclk    APB write data
pstrb          in    4       pclk    APB write byte strobes
pprot          in    3       pclk    APB protection, bit 0 privileged
prdata         out   32      pclk    APB read data
pready         out   1       pclk    APB ready
pslverr        out   1       pclk    APB error response
scan_en        in    1               Scan shift enable, low in functional mode
scan_mode      in    1               Scan mode, low in functional mode
scan_in        in    20              Scan chain inputs
scan_out       out   20              Scan chain outputs
============== ===== ======= ======= ==================================================

Chains 0 to 18 are clocked by ``clk`` and chain 19 by ``pclk``. In functional
mode ``scan_en`` and ``scan_mode`` must be held low.

2 Formats
=========

The unit works on a coding unit (CU) of W x H 10-bit luma samples, with W and H
each 8, 16 or 32. Sample positions are given relative to the CU's top-left
sample at the integer motion vector, x to the right and y downwards.

2.1 Job descriptor
------------------

The descriptor fields are given in the following table.

======== ========== =========================================================
Bits     Field      Meaning
======== ========== =========================================================
1:0      WCODE      CU width: 0 = 8, 1 = 16, 2 = 32, 3 = unsupported
3:2      HCODE      CU height, coded as WCODE
15:4     MVX        Integer vector x, two's complement, for the sender's records
27:16    MVY        Integer vector y, two's complement, for the sender's records
43:28    LAMBDA     Rate weight, unsigned
51:44    TAG        Returned unchanged in the result
52       LICOFF     1 = compensation off for this job
63:53    reserved   Ignored
======== ========== =========================================================

The unit does not read MVX and MVY, because the reference window is cut
around the integer vector by the sender. The result gives the best vector as an
offset from it. A descriptor with WCODE or HCODE equal to 3 is unsupported. It is queued like
any other, takes no fill beats on either fill port, and returns a result with
status 1 in order.

A job with LICOFF set is evaluated like any other, with scale 64 and offset 0
for every candidate, so its candidates are costed on the interpolated samples
themselves (specification, section 10, LICOFF, descriptor bit 52). Its result
with status 0 carries SCALE 64 and OFFSET 0, and DX, DY and COST of the best
candidate chosen by the usual rules. Its error results are those of any other
job. An unsupported size returns status 1 and a framing error status 2 or 3,
with zero fields. With LICOFF clear a job returns the same result as in
release 1.1.

2.2 Reference fill beat
-----------------------

The reference window holds (W+9) x (H+9) samples, from position (-5, -5) to
(W+3, H+3). Window row r and column c hold the sample at x = c-5, y = r-5. A row
is sent as P = ceil((W+9)/12) beats (2, 3 or 4 for W = 8, 16, 32), so a window
is (H+9) x P beats (164 beats for 32x32). Rows are sent from the top, and the
beats of a row from the left.

======== ========== =========================================================
Bits     Field      Meaning
======== ========== =========================================================
119:0    SAMPLE     Twelve samples, column 12k+i of the row in bits 10i+9:10i
126:120  reserved   Ignored
127      LAST       Set on the last beat of the window only
======== ========== =========================================================

Columns beyond W+8 in the last beat of a row are ignored.

``ref_ready`` falls in the cycle after a beat with LAST is taken, and the port
takes no beat until the job queue has moved on to the next job's buffer
half. The gap is given in the following table, counted in ``clk`` cycles
after the edge that takes the LAST beat. It holds for a LAST that ends a
fill normally, early, or after the discarded beats of a missing LAST.

=============================================== =============================================
Next job at the LAST                            ``ref_ready`` after the LAST
=============================================== =============================================
Descriptor of a supported size queued in the    Low for exactly 3 cycles. The next beat can be
other half                                      taken at the fourth edge
Any other case                                  Low for at least 3 cycles, and until one cycle
                                                after the next descriptor of a supported size
                                                is accepted. The next beat can be taken at the
                                                second edge after the descriptor's
=============================================== =============================================

A half holds its job until the job's result is accepted, so with both halves
busy the gap ends at the earliest three edges after that result (one for the
descriptor, two for the port). An unsupported descriptor takes no beats but
holds its half like any other job. While ENABLE is clear no descriptor is
accepted, and in a core reset ``ref_ready`` is low (section 5).

2.3 Current-block fill beat
---------------------------

A current-block fill carries the CU's top template (the W samples at y = -1,
x = 0 to W-1), then its left template (the H samples at x = -1, y = 0 to H-1),
then the CU rows from the top. Every beat holds eight samples, so a fill is
W/8 + H/8 + W x H / 8 beats (136 beats for 32x32).

======== ========== =========================================================
Bits     Field      Meaning
======== ========== =========================================================
79:0     SAMPLE     Eight samples, the first (leftmost or topmost) in bits 9:0
126:80   reserved   Ignored
127      LAST       Set on the last beat of the fill only
======== ========== =========================================================

``cur_ready`` follows the table of section 2.2 with 2 cycles in place of 3.

2.4 Result
----------

One result is returned for every accepted descriptor, in the order in which
the descriptors were accepted.

======== ========== =========================================================
Bits     Field      Meaning
======== ========== =========================================================
25:0     COST       Cost of the best candidate, unsigned
35:26    OFFSET     LIC offset b of the best candidate, two's complement
42:36    SCALE      LIC scale a of the best candidate, unsigned, 1/64 units
45:43    DX         Best vector x offset from MVX, quarter samples, -3 to 3
48:46    DY         Best vector y offset from MVY, quarter samples, -3 to 3
50:49    STATUS     0 done, 1 unsupported size, 2 reference framing error,
                    3 current-block framing error
58:51    TAG        The descriptor's TAG
63:59    reserved   Zero
======== ========== =========================================================

With a status other than 0, COST, OFFSET, SCALE, DX and DY are zero. When both
fills of a job have framing errors, the status is 2.

3 Job flow and ordering
=======================

3.1 Normal operation
--------------------

Software writes the rate table while the unit is idle and disabled, then sets
CTRL.ENABLE. While ENABLE is set, the unit accepts descriptors into a
two-entry queue. Each queue entry owns one half of the reference and current
buffers, and entries are used alternately. The reference fill port accepts
beats for the oldest queued job whose reference fill is not complete, and the
current fill port likewise for its own fill. A job is evaluated once both of
its fills are complete, and its entry is released when its result is
accepted. Fills for the next job therefore proceed while a job is evaluated.
Once risen, a fill port's ready stays high until its beat with LAST is taken,
or a core reset. At an open gate ``job_ready`` is high while ENABLE is set and
the next queue entry is free, so descriptors can be taken at consecutive
edges.

Clearing ENABLE stops descriptor acceptance only. Jobs already queued are
filled, evaluated and returned.

3.2 Framing
-----------

Each fill port counts the beats of its job and checks the LAST bit.

- LAST on the expected last beat: the fill is complete.
- LAST on an earlier beat: the fill ends with that beat and the job's status
  becomes a framing error.
- No LAST on the expected last beat: the job's status becomes a framing
  error, and the port goes on accepting and discarding beats for that job up
  to and including the next beat with LAST set. Only then does the port move to
  the next job.

A framing error on one port does not change what the other port does with
that job: the other port takes its own beats for the job through its own LAST
beat. A job with a framing error is not evaluated, and returns its error
result in order once both of its fills have ended.

A LAST that the sender never sends makes later fills on that port land one
job late until a core reset, so the sender should answer any framing error
with a core reset (section 5).

3.3 Requests that meet
----------------------

- A descriptor and fill beats for the same job may arrive in any order. Fill
  beats wait (ready low) until the descriptor is queued and its buffer half is
  free.
- The two fill ports are independent, and either may run ahead of the other
  by a whole job.
- Results are returned strictly in descriptor order, including error results.
  A result that is complete while the result ahead of it waits on the port is
  offered in the second cycle after that result is accepted, so ``res_valid``
  is low for one cycle between them.
- The two queue entries may hold jobs with different LICOFF values, and at
  the change from one job to the next the candidates of both are in
  evaluation at once. Each job uses its own LICOFF for every candidate, so
  back-to-back jobs with alternating LICOFF return the results that each
  would return alone.
- An APB access is carried out in full before the next one starts. A rate-table
  write and a job cannot meet, because rate writes are refused while the unit
  is enabled or not idle.

4 Registers
===========

The registers are reached through the APB port at byte addresses in
``paddr``. Every register is 32 bits wide and word aligned, and its bits not
listed read 0. The register map is given in the following table.

========= ========= ====== ========== ================================================
Address   Name      Access Reset      Fields
========= ========= ====== ========== ================================================
0x000     CTRL      RW     0x00000000 [0] ENABLE: accept descriptors
0x004     STATUS    RO     0x00000001 [0] IDLE, [2:1] JOBS queued (0 to 2)
0x008     CONFIG    RO     0x00000204 [7:0] samples per cycle (4), [15:8] version (2)
0x040+4i  RATE[i]   RW     0x00000000 [11:0] rate of candidate i, i = 0 to 15
========= ========= ====== ========== ================================================

CONFIG reads 0x00000204 in ``lic_refine`` and ``lic_refine_eco``. Version 2
is the first that carries LICOFF (section 2.1), and a block that reads
version 1 (0x00000104) ignores descriptor bit 52.

IDLE is set when no descriptor is queued, no job is being filled, evaluated or
returned, and no fill beat of a partial fill has been taken. JOBS counts the
queue entries in use. A STATUS read returns the state at one ``clk`` edge
between the start of the access phase and ``pready``.

The access rules are as follows.

- Reads are allowed with any ``pprot``. A read of an unmapped address returns 0
  with ``pslverr``. An address with ``paddr[1:0]`` not zero is unmapped.
- A write needs ``pprot[0]`` set. Otherwise it ends with ``pslverr`` and
  changes nothing.
- A write to STATUS, CONFIG or an unmapped address ends with ``pslverr``.
- A RATE write while ENABLE is set or IDLE is clear ends with ``pslverr`` and
  changes nothing.
- Bytes whose ``pstrb`` bit is clear are not written.
- An access that meets a core reset (section 5) either completes as it would
  have without the reset or ends with ``pslverr``. A read never returns wrong
  data without ``pslverr``. A write that ends with ``pslverr`` in a core reset
  leaves every register at its reset value.

``pready`` is low in the first cycle of the access phase and rises when the
access has been carried out in the core domain. At the rated clocks every
access has at most 5 wait states, and at least 3 unless a core reset refuses
it.

5 Resets
========

Each reset is asynchronous at the pin and is caught by a reset synchronizer
in its own domain, so a pulse of any length asserts it. Release is synchronous
to that domain's clock. Clocks must run during reset. Outside reset ``pclk``
may stop between APB accesses. ``clk`` may run at any frequency up to
1.25 GHz that is not below that of ``pclk``, and ``pclk`` at any frequency up
to 250 MHz.

The minimum asserted length of ``rst_n`` is 4 periods of ``pclk``, and that
of ``presetn`` is 4 periods of ``pclk`` and one period of ``clk``. This covers
the two-stage synchronizers of both domains and one further edge for the
domain logic. The extra ``clk`` period of ``presetn`` is the edge at which
the idle gate's enable register (section 6) opens the gate, so that a
``presetn`` alone also clears the core half of the bridge at a closed gate.

Ready and valid outputs fall at the first edge at which the synchronized reset
is seen, and the rest of the domain clears one edge later. A transfer that
completes on that first edge is discarded, except on the result port, where
it carries the job's own complete result.

A core reset (``rst_n``) alone:

- discards all queued jobs, partial fills and pending results, and clears
  ENABLE and the rate table;
- holds ``ref_ready``, ``cur_ready``, ``job_ready`` and ``res_valid`` low until
  the core logic is out of reset;
- ends with ``pslverr`` every APB access whose setup phase ends while
  ``rst_n`` is low or within three ``pclk`` cycles after it rises. An access
  in progress when ``rst_n`` falls either completes normally, with the right
  read data, or ends with ``pslverr``.

After a core reset both senders restart at a job boundary: the next beat on
each fill port is the first beat of the fill of the next descriptor accepted.

An APB reset (``presetn``) alone:

- clears the APB side of the bridge and holds ``pready`` and ``pslverr`` low;
- also resets the core side of the bridge, so no access is carried out after
  the reset. An access cut off by the reset may or may not have taken effect.
  The core registers keep their values.

An access may start in the first ``pclk`` cycle after ``presetn`` rises, and
completes normally unless the core reset rule above refuses it. For that rule
its setup phase ends no earlier than the fourth ``pclk`` edge after
``presetn`` rises.

When both resets are asserted together, each domain behaves as above.

6 Idle
======

From release 2.2 the core clock stops behind an idle gate while nothing is in
flight (specification, section 12). The gate closes at the 17th ``clk`` edge
after the last activity ends: the edge that takes a result, the third ``clk``
edge after ``pready`` rises, or the third ``clk`` edge after ``rst_n`` or
``presetn`` rises.
Idle is seen at the ports as follows, and no transfer is lost, taken twice or
taken in reset.

The behaviour of each port at a closed gate is given in the following table.

============= ==================================================================
Port          At a closed gate
============= ==================================================================
``job_ready`` High while ENABLE is set. A descriptor taken at a closed gate
              waits in the input stage, and ``job_ready`` falls at the edge
              that takes it. The gate passes its first edge two edges later,
              which moves the descriptor into its queue entry, and
              ``job_ready`` rises after that edge if the other entry is free,
              so the next descriptor can be taken at the third edge after
              the first.
``ref_ready`` Low, as for any empty queue (section 3.3). It rises at the
``cur_ready`` edge after the descriptor reaches its queue entry, the third
              after the descriptor, two edges later than at an open gate.
              Where an APB access or a reset opens the gate at about the
              same edge, the rise comes one or two edges earlier.
``res_valid`` Low. A result on the port keeps the gate open until it is
              accepted.
APB           An access opens the gate once its request has crossed, and
              completes as at an open gate, with up to two more ``clk``
              cycles before ``pready``.
============= ==================================================================

A job whose descriptor arrives at a closed gate returns its result at most
two ``clk`` cycles later than the same job in release 2.1. A core or APB
reset opens the gate at the edge after its synchronizer asserts, and the
gate stays open through the reset and for 16 edges after it.
