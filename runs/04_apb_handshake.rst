.. ----------------------------------------------------------------------------
.. 04_apb_handshake.rst   APB bridge replay after a short core reset
.. ----------------------------------------------------------------------------

=====================================
Run 04: APB bridge and bench drive
=====================================

Six of the eleven bench runs failed on commit c1370d0 with APB symptoms: an
access completed with ``pready`` in its first cycle, or idle bus values were
written to CTRL or RATE. Two faults were behind them.

The first was in the RTL. A core reset shorter than the APB side's view of
it let the core side of the bridge leave reset while the request toggle was
still set, so it replayed the last access with its held fields. In run
reset_core a 0.2 ns ``rst_n`` pulse after a CTRL write of 1 gave::

    ERROR at 4067.484 ns, cycle 4580: descriptor accepted while CTRL.ENABLE is clear

The bridge now carries each access over a four-phase request and acknowledge
(commit c140663). After either reset the core side takes no request until it
has seen the request low, so a stale request is never carried out, and a new
access waits for the previous acknowledge to fall.

The second was in the bench. A monitor on the bridge showed ``psel`` low at
the port and the bridge's start term still high at the next rising edge::

    3183301 (pclk fall)  psel=0  start=1  state IDLE
    3185301 (pclk rise)  psel=0  start=1  -> access started with idle values

The bench's drive of the DUT inputs was reworked so that every input changes
at its falling edge in a way the simulator orders correctly.

=============================== ============ ============
Bench runs                      Before       After
=============================== ============ ============
Passing runs (of 11)            5            11
candidate_cycles (workload)     164.59       164.59
=============================== ============ ============
