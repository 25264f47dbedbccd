.. ============================================================================
.. mem_clock_structure.rst: memory partition clock structure and input timing
.. ============================================================================

=================================================
Memory partition, designed clock structure
=================================================

1. Design
=========

The memory partition's clock is now distributed by a structure of its own (``flow/clock_structure.tcl``, set
in ``flow/hxu_mem.tcl``), in place of the stock tree builder. It is found by query from the placed database:
the bands and lanes from the SRAM outlines, the trunk's channel as the pin channel nearest the clock pin, and
the taps from the registers' locations. Its parts are listed in the following table.

==================  ==================  =============================================================
Part                Cells               Place and load
==================  ==================  =============================================================
Root                BUFx24              at the clock pin (south centre), drives the trunk and the
                                        south branch
Trunk               BUFx24              one buffer up the pin channel at x = 130 um, at most 100 um
                                        apart
Hub                 BUFx24              middle of the north band, drives three north branches
North branches      BUFx16f             one a third of the width, four taps each
South branch        BUFx16f             beside the root, drives four south taps and one branch a lane
Lane branches       BUFx16f             south band below each lane, one lane tap each
Taps                BUFx12              at the centroid of their registers: 12 in the north band
                                        (6 x 2), 4 in the south band, 8 in the lanes
Leaves              BUFx4 to BUFx12     the tree builder on the 24 tap nets
Pads                BUFx4               in front of early taps, until each tap's mean arrival is
                                        within 10 ps of the latest
SRAM clock pins     BUFx12 each         on the parent net of the nearest leaf, as before
==================  ==================  =============================================================

Every cell of the structure is named ``clkbuf_<part>`` and is set dont_touch, and the stage writes
``reports/10_clock_tree.structure.rpt`` with each cell's place, fanout and arrival, and each tap's registers
and arrivals.

2. Where the old tree's delay went
==================================

The stock tree of build s5 had 13 levels of buffers between the pin and the registers, most of them with a
fanout of one to three: three BUFx12 in series from the pin, then a nearly binary tree down to 490 leaf
buffers. Each level took 28 to 38 ps at SS. The levels are given in the following table (``10_clock_tree.odb``
of build s5, estimated wires, late arrival at each level's outputs).

=====  =====  ==========  =========================  ============
Level  Nets   Fanout      Cells                      Arrival (ps)
=====  =====  ==========  =========================  ============
0-2    1      1           BUFx12 in series           33 to 107
3-6    1-5    1 to 3      BUFx4, BUFx8, BUFx12       136 to 230
7-10   7-20   1 to 4      BUFx4, BUFx8, BUFx12       243 to 343
11     37     up to 4     mostly BUFx8               362 to 372
12     79     up to 11    490 leaf buffers           397 to 413
=====  =====  ==========  =========================  ============

The designed structure reaches the north band's registers in seven cells: root, trunk, hub, branch, tap and
the builder's two levels. The arrivals of the new structure at the clock tree stage (build memclk, estimated
wires) are given in the following table.

=====================  ============
Cell                   Arrival (ps)
=====================  ============
Root                   29.7
Trunk                  79.8
Hub                    132.1
North branches         163.5 to 185.9
South branch           59.6
Lane branches          109.2 to 158.6
Tap registers (mean)   299.8 to 320.7
Pads                   40
=====================  ============

3. Results
==========

The partition was run from synthesis to its routed views (``make FLOW_BUILD=build/memclk finish-hxu_mem
gds-hxu_mem views-routed-hxu_mem``) at commit af3f494, and the sign-off's slack and electrical groups were run
on it. The figures before are those of build s5 at the old outline. The results are compared in the following
table.

=====================================  ==================  ==================
Figure                                 Before (s5)         After (memclk)
=====================================  ==================  ==================
Insertion delay, clock tree stage      415.4 ps            329.1 ps
Insertion delay, final (extracted)     405.1 ps            327.0 ps
Skew, final                            28.3 ps             42.4 ps
Flow setup after the ECO, SS           -43.5 ps            +0.4 ps
Flow hold after the ECO, FF            +0.3 ps             +3.8 ps
Sign-off setup, SS                     -36.9 ps (319)      +7.9 ps
Sign-off output setup, SS              met                 -9.8 ps (1)
Sign-off hold, FF                      -5.6 ps (47)        -9.6 ps (229)
Sign-off slew, SS                      met                 -23.3 ps (19 pins)
Minimum period of the SS view          1005.47 ps          973.06 ps
Hold cells at the input ports          n/r                 4,941 on 1,232 ports
=====================================  ==================  ==================

The sign-off run was ``signoff run signoff/hxu_mem.toml -D build=build/memclk --only slack,electrical --out
build/memclk/so_slack``. Its failing items were these:

.. code-block:: text

   fail output_setup/func/SS: -0.009797 ns (at least 0), g_slice[0].u_slice.spn_data[268]$_DFF_P_/QN to
        spn_z_data[12]; 1 of 1796 endpoints miss
   fail hold/func/FF: -0.009589 ns (at least 0), ret_z_data[7] to g_ret[2].u_ret.in_entry_q[7]$_DFF_P_/D;
        229 of 23330 endpoints miss, by 0.7762 ns in all
   fail hold/shift/FF: the same
   fail slew/func/SS: 19 pins over; worst _60715_/A2 0.3433 ns (at most 0.32)
   fail slew/shift/SS: the same

Setup at the input ports now passes at SS (+7.9 ps, ``wr_data[301]``), and the views' minimum period passes at
every corner. Hold at FF misses on the ``ret_?_data`` inputs: the flow ended its ECO at +3.8 ps, short of its
5 ps margin, and the sign-off's extraction read them 13 ps worse. The slew misses lie on the fanout of two AO32
cells (nets ``_27414_`` and its neighbours) at 0.343 ns against 0.32 ns, logic that the structure does not
touch. The output setup miss is one bus output with a 120 fF load.

The worst setup path at the final stage still runs from ``wr_data`` to ``u_write.capture_data_q``, through the
port buffer and five hold buffers:

.. code-block:: text

   700.00 1012.60 v input external delay
    33.61 1047.85 v input7408/Y (BUFx2_ASAP7_75t_L)
    27.85 1075.70 v hold16704/Y (HB1xp67_ASAP7_75t_SL)
    18.24 1093.94 v hold16705/Y (BUFx2_ASAP7_75t_SL)
    24.00 1117.94 v hold19930/Y (HB1xp67_ASAP7_75t_L)
    58.59 1176.52 v hold19931/Y (HB3xp67_ASAP7_75t_L)
    43.00 1219.52 v hold25499/Y (HB2xp67_ASAP7_75t_L)

The minimum period of the SS view is the register-to-register minimum period of the partition without
uncertainty (``report_clock_min_period`` on the final database at SS gave 972.87 ps, and 994.40 ps with the
port paths). It fell below the period with the shallower tree, which clears the top's ``min_period`` item on
``u_mem/core_clk`` once the top reads these views. The top was not run.

The hold cells at the inputs were counted on the final database from every input port forward through
buffers: 1,584 on ``wr_data``, 704 to 804 on each ``ret_?_data`` bus, and the rest on addresses, indexes and
scan inputs. That is about four a port, because the capture registers still stand where placement put them.

4. Not done
===========

The slack check does not pass, so the pending row of the memory partition's slack stays, with the figures of
this run, and the slew misses are listed as pending too.

The capture registers of the input ports were not moved to their pins, so the hold buffers at the inputs
are not few. The insertion delay of 327 ps at the final stage is over the partition's 300 ps budget: the
latest pins are the SRAM clock pins (327 ps), and the registers end 285 to about 320 ps. Padding to the
latest tap sets the latest north tap as the aim, and the padded taps overshoot it by up to 12 ps. The
groups ``clocks``, ``sdc`` and the rest of the sign-off were not run, nor the shift mode at SS outside the
``slack`` group.

The link partition's clock tree stage was run in the same build folder with the script of this commit and with
that of commit 26cf7df on the same placed database. Both gave the same tree report and the same DEF. The
top's tree takes the same path through the script and was not run.
