.. ============================================================================
.. flat_final.rst: flat timing and clock arrivals on the routed levels
.. ============================================================================

===================================================
Flat timing and clock arrivals on the routed levels
===================================================

1. Run
======

``make flat-final`` read the final netlists and extracted parasitics of all three levels of the build of
commit 25b3ac2 (the top of ``runs/hxu_top_first_route.rst``, the partitions of
``runs/partition_second_route.rst``), each partition's SPEF with ``-path`` for each instance, at SS and FF in
both modes. The crossings are timed with ideal clocks, each partition's share against its port budget, and the
clock arrivals with the trees propagated through every level. The run took about three minutes at four
threads, and exits 1 on the clock check. The lines below are quoted from its report.

2. Slack
========

.. code-block:: text

   Slack per group (ps), one path per endpoint, crossings first
   mode   group                  paths setup_wns  setup_tns   paths  hold_wns   hold_tns
   func   spn                     1588     287.1        0.0    1588     158.3        0.0
   func   ret                      812     348.8        0.0     812     158.1        0.0
   func   credit                    12     367.4        0.0      12     202.7        0.0
   func   scan                      48     120.8        0.0      48     134.9        0.0
   func   top                     1038     173.6        0.0    1038      80.5        0.0
   func   link                    1056     166.0        0.0    1056      68.2        0.0
   func   inside top              3713     140.6        0.0    3713      14.5        0.0
   func   inside u_link_t        15776      48.4        0.0   15776      11.5        0.0
   func   inside u_link_x        15776      48.4        0.0   15776      11.5        0.0
   func   inside u_link_y        15776      48.4        0.0   15776      11.5        0.0
   func   inside u_link_z        15776      48.4        0.0   15776      11.5        0.0
   func   inside u_mem           22109      28.6        0.0   22109       9.5        0.0

Every group meets setup and hold with ideal clocks, the crossings by 158 ps of hold or more. The least arrival
at a partition input at FF is 11.7 ps on the link ports and 73.1 ps on the spn bus, against the -40 ps that the
partitions assume.

3. Port budget shares
=====================

.. code-block:: text

   Port budgets in func at SS (ps): largest share found against its budget
   group    crossing   share           worst   budget result
   credit   partition  destination     288.3    300.0 within
   credit   partition  source          134.3    300.0 within
   credit   partition  top             183.9    370.0 within
   link     port_in    destination     376.5    550.0 within
   link     port_in    top              39.8     50.0 within
   link     port_out   source          204.6    550.0 within
   link     port_out   top             106.8     50.0 over
   ret      partition  destination     330.4    300.0 over
   ret      partition  source          129.6    300.0 within
   ret      partition  top             203.8    370.0 within
   scan     from_top   destination     235.8    300.0 within
   scan     from_top   top             391.4    300.0 over
   scan     partition  destination     245.1    300.0 within
   scan     partition  source          166.2    300.0 within
   scan     partition  top             288.6    370.0 within
   scan     port_out   source          129.0    300.0 within
   spn      partition  destination     351.5    300.0 over
   spn      partition  source          184.8    300.0 within
   spn      partition  top             257.1    370.0 within
   top      from_top   destination     279.9    300.0 within
   top      from_top   top             365.4    300.0 over
   top      to_top     source          171.5    300.0 within
   top      to_top     top             656.4    370.0 over
   

The shares over their budgets are reported, not judged: every crossing still meets its setup as a whole. The
spn and ret destination shares (351.5 and 330.4 ps against 300 ps) are the partitions' input paths with their
hold buffers, and the top's own share on its register paths runs to 656.4 ps.

4. Clock arrivals
=================

.. code-block:: text

   Clock arrivals in func (ps), late rise at the flop and macro clock pins
   corner instance  tree       cells above fanout    entry  flops     mean      min      max macros      min      max
   ss     top       built         13     -     26      3.5   1842    401.6    388.6    406.0      0        -        -
   ss     u_link_t  built          6     7     32    219.4   7853    415.0    407.7    426.5     12    427.3    434.2
   ss     u_link_x  built          6     7     32    219.4   7853    415.0    407.7    426.5     12    427.3    434.2
   ss     u_link_y  built          6     8     32    226.7   7853    422.2    415.0    433.7     12    434.5    441.5
   ss     u_link_z  built          6     8     32    231.2   7853    426.7    419.4    438.2     12    439.0    445.9
   ss     u_mem     built         13     2     28     67.0  10399    449.1    438.5    464.8     24    451.8    466.8
   ff     top       built         13     -     26      2.1   1842    265.5    253.2    270.3      0        -        -
   ff     u_link_t  built          6     7     32    147.8   7853    274.3    267.3    283.9     12    283.1    287.4
   ff     u_link_x  built          6     7     32    146.2   7853    272.7    265.7    282.3     12    281.5    285.8
   ff     u_link_y  built          6     8     32    151.6   7853    278.1    271.1    287.7     12    286.9    291.2
   ff     u_link_z  built          6     8     32    152.8   7853    279.3    272.3    288.9     12    288.1    292.4
   ff     u_mem     built         13     2     28     43.1  10399    291.7    285.5    304.3     24    290.3    308.1
   
   Insertion delay, skew and spread of the partitions' mean flop arrivals (ps)
   corner insertion  limit     skew  limit   spread  limit
   ss         466.8    595     78.2    100     34.1     20
            latest u_mem/g_slice[2].u_slice.g_spinor[2].u_sram.u_macro/clk, earliest u_reset.rst_q2_z$_DFF_P_/CLK
            mean flop arrivals from u_link_x to u_mem
            latest register 466.8, in the timer's latency report 466.8
   ff         308.1    595     54.9    100     19.0     20
            latest u_mem/g_slice[2].u_slice.g_halo[2].u_sram.u_macro/clk, earliest u_reset.rst_q2_z$_DFF_P_/CLK
            mean flop arrivals from u_link_x to u_mem
            latest register 308.1, in the timer's latency report 308.1
   
   Spread of the partitions' mean flop arrivals at SS: 34.1 ps, over the limit of 20 ps. u_link_x is the earliest and u_mem the latest.
   FLAT CLOCK FAIL

Insertion delay (466.8 ps at SS) and skew (78.2 ps) are within 595 ps and 100 ps. The partitions' mean
register arrivals spread by 34.1 ps at SS against 20 ps, with ``u_mem`` the latest; at FF they spread by
19.0 ps. The check's case with the memory partition's parasitics scaled eightfold fails as expected
(``make flat-final-broken``).

5. Not checked
==============

Hold across the crossings with the propagated clocks, and the clock check in the shift mode.
