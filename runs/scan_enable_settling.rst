.. ============================================================================
.. scan_enable_settling.rst: scan_en settling before the capture pulse
.. ============================================================================

=====================================
scan_en settling before capture
=====================================

1. Cause
========

Both modes hold ``scan_en`` by case analysis, at 1 in ``shift`` and at 0 in ``func``, and no other constraint
times it. Capture runs at the functional clock and is timed in ``func`` (integration notes, section 8, Scan), so
the falling edge of ``scan_en`` must reach every scan enable and every clock gate test enable of the unit before
the capture pulse. The net drives 43,705 such pins through chains of repair buffers at every level, and at the
top it runs at the slew limit. Its settling time had not been measured.

2. Check
========

``make scan-enable`` (``checks/scan_enable.tcl`` and ``checks/scan_enable.py``) reads the final netlists and
extracted parasitics of every level, as ``make flat-final`` copies them, at SS and FF. It times each partition
alone from its own ``scan_en`` pin, and the unit from the top's port through each partition's pin. In each
reading the functional constraints are read, case analysis on ``scan_en`` is removed, and ``scan_en`` gets an
input delay of 0 from ``core_clk`` with the driving cell of the constraints. The worst path to every pin named SE
(the enables of the scan flops and of the clock gates) is reported as a setup check one cycle after the edge,
with its arrival, its slack and the slew at every pin on the way. A pin whose slack at one cycle is S needs
1 + ceil(-S / 1000 ps) cycles, or one cycle where S is not negative.

The check fails when any pin needs more cycles than the stated count (``SCAN_ENABLE_CYCLES`` in
``checks/checks.mk``), and when an SE pin of the netlist is on no path from ``scan_en``. It is in the sign-off
target's list of checks, so that the summary line of ``make signoff`` names it.

3. Result
=========

The run on the build of commit 66df4b0 reads as follows (``make scan-enable``, two threads, one minute). Latest
is the arrival at an SE pin, slew the largest at any pin on the way, and slack that of a capture one cycle after
the edge.

.. code-block:: text

   scope     corner level         ends    pins   latest    slew    slack cycles  latest pin
   hxu_link  ss     hxu_link      7864    8305    908.8   255.7    186.4      1  u_port_p.u_tx.flit[124]$_SDFFE_PP0P_/SE
   hxu_link  ff     hxu_link      7864    8305    480.4   116.3    567.0      1  u_port_m.u_rx.rx_data[191]$_DFFE_PP_/SE
   hxu_mem   ss     hxu_mem      10407   11082    855.1   173.4    337.3      1  g_ret[0].u_ret.u_queue.entries[2][25]$_DFFE_PP_/SE
   hxu_mem   ff     hxu_mem      10407   11082    530.2   156.1    600.4      1  g_ret[0].u_ret.u_queue.entries[2][37]$_DFFE_PP_/SE
   hxu_top   ss     unit         43705   46552   1958.0   315.8   -729.1      2  u_link_x/u_port_p.u_tx.flit[134]$_SDFFE_PP0P_/SE
   hxu_top   ff     unit         43705   46552   1021.0   156.1    124.7      1  u_link_x/u_port_m.u_tx.flit[79]$_SDFFE_PP0P_/SE
   SCAN ENABLE PASS: every pin settles within the stated 2 cycles (needed 2)

The unit's figures at SS by level are given in the following table. The entry is the earliest arrival at a pin
inside the partition, which stands for the arrival at its ``scan_en`` pin.

==========  ==========  ===========  ============  ===============  ==========  ========
Level       SE pins     Entry (ps)   Latest (ps)   Slack, 1 cycle   Slew (ps)   Cycles
==========  ==========  ===========  ============  ===============  ==========  ========
hxu_top     1,842       -            1,009.0       +229.2           313.6       1
u_mem       10,407      286.5        1,139.0       +102.0           171.8       1
u_link_z    7,864       622.7        1,526.0       -293.9           255.7       2
u_link_t    7,864       811.9        1,704.0       -472.1           255.7       2
u_link_y    7,864       867.5        1,792.0       -560.7           315.8       2
u_link_x    7,864       1,066.0      1,958.0       -729.1           255.7       2
==========  ==========  ===========  ============  ===============  ==========  ========

The latest pin is ``u_link_x/u_port_p.u_tx.flit[134]$_SDFFE_PP0P_/SE``, at 1,958.0 ps after the edge at SS. The
top carries ``scan_en`` to ``u_link_x`` through 14 repair buffers in series (1,062 ps), and the partition adds
seven more (about 900 ps). The path with the least slack, to ``flit[148]`` of the same register, reads:

.. code-block:: text

     12.9    33.9  scan_en (hxu_top)
    852.1   312.4  load_slew3100/Y (HB1xp67_ASAP7_75t_L)
   1062.0    43.1  load_slew6622/Y (BUFx4f_ASAP7_75t_L)
   1129.0    98.8  u_link_x/load_slew385/Y (BUFx5_ASAP7_75t_L)
   1953.0   243.6  u_link_x/load_slew516/Y (BUFx2_ASAP7_75t_L)
   1957.0   243.8  u_link_x/u_port_p.u_tx.flit[148]$_SDFFE_PP0P_/SE (SDFHx2_ASAP7_75t_L)
   arrival 1957.0, capture clock 312.0 + 1000, setup 53.8, uncertainty 30, slack -729.1 ps

4. Statement
============

The tester must leave at least two functional cycles (2 ns at 1 GHz) between the falling edge of ``scan_en`` at
the top's port and the capture pulse. The edge counts from a rising edge of ``core_clk`` at its port. With two
cycles the latest pin keeps 270.9 ps at SS, and a tester that moves ``scan_en`` later than that clock edge takes
the delay from this margin. Each partition alone settles within one cycle (186.4 ps left in the link partition).
At FF the whole unit settles within one cycle.

5. Failing case
===============

``make scan-enable-broken`` runs the memory partition alone with every resistance and capacitance of its
parasitics scaled by 8, and the unit's paths against one cycle fewer than stated. Both must fail:

.. code-block:: text

   SCAN ENABLE FAIL: 7689 pins need more than the stated 2 cycles (up to 10)
   slow_memory_wires: failed as expected
   SCAN ENABLE FAIL: 14392 pins need more than the stated 1 cycles (up to 2)
   fewer_cycles: failed as expected

6. Not done
===========

The timer's reports give times to four digits, so arrivals over 1 ns are known to 1 ps. Each pin's figures are
those of its worst path; the other edge of ``scan_en`` was not reported apart. The earliest arrivals, which bear
on hold where ``scan_en`` changes at a clock edge, and the rising edge before shift, which has the 10 ns period
of the shift clock, were not judged. The constraints still hold ``scan_en`` by case analysis in both modes, as
sign-off reads them. The check was run by its own target on the build folder, not inside a whole
``make signoff``.
