.. ============================================================================
.. unit_mean_budgets.rst: the top's repair with output budgets from the unit's mean register
.. ============================================================================

=====================================================================
Top repair with output budgets counted from the unit's mean register
=====================================================================

1. Cause
========

Flat timing of build fb4 (commit 66647a4, run record Partition closure, section 3) missed one group inside the
top: ``u_reset.rst_q1`` to ``lnk_xp_rx_credit``, -4.1 ps at SS against the 400 ps output delay. The ECO stage's
repair aims 30 ps over setup, and the top's own timing read the same path at +35.9 ps, so the repair left it. The
two timings differ in the register that the output budget counts from. The constraints take the register nearest
the mean clock arrival. In the top, whose partitions are views, that is one of the top's own registers, whose clock
path the reset register shares for most of its length, and the timer credits that shared part back. In flat
timing it is a register of ``u_link_x``, which shares only the root. The required times of the path in both
timings, from the same layout, read as follows (flat report of build fb4, and a session on its top's final
database and SPEF, commit d0128ee's ``flow/unit_mean_budgets.tcl`` sourced by hand).

.. code-block:: text

   flat:   1422.05 ^ u_link_x/u_proj.g_lane[7].u_add.s1_limit_mark[13]$_DFF_P_/CLK
            -30.00   clock uncertainty
              3.54   clock reconvergence pessimism
           -400.00   output external delay
            995.59   data required time ... -4.11 slack (VIOLATED)
   top:    1035.58   data required time ... 35.88 slack (MET)
   top, counted from u_link_x/core_clk less its mean latency (202.6 ps):
           1003.83   data required time ... 4.13 slack (MET)

The top's reference register lies at the unit's mean to 0.4 ps (482.4 against 482.8 ps, late arrivals at SS), so
the gap is not the mean's place but the shared clock path that the reference brings.

2. Change
=========

The ECO stage of a level with partitions now counts the output budgets that the constraints take from the mean
arrival from the unit's mean register for its repair, and sets the constraints' budgets back after it
(``flow/unit_mean_budgets.tcl``, sourced by ``flow/eco.tcl``; commit d0128ee). It finds the partition whose mean
flop arrival (its clock pin's arrival plus the mean latency from the file of its own final stage) lies nearest the
mean over every flop of the unit, and sets each listed output's maximum delay from that partition's clock pin, less
its mean latency taken to the early derate. The ports and their budgets are listed in ``unit_mean_outputs`` of
``flow/hxu_top.tcl``: the link outputs (400 ps), the fabric outputs and the scan outputs (550 ps). The partitions'
own ECO stages are unchanged: run again on the same inputs, they wrote the same databases to the byte.

3. Run
======

The top was built again from its floorplan on the partitions of build fb4 (``make all``, eight threads, build umb);
every stage before the ECO wrote the same database as build fb4. The ECO stage's log reads as follows.

.. code-block:: text

   eco: before, setup -61.7 ps at ss, hold 9.4 ps at ff
   unit mean budgets: ss, 43725 flops, unit mean 482.8 ps; u_link_x at 255.8 ps, its mean 479.7 ps
   unit mean budgets: output budgets counted from u_link_x/core_clk less 202.6 ps for the repair
   eco: setup -61.7 ps at ss with the unit's mean
   eco: after, setup 5.3 ps at ss, hold 9.4 ps at ff

Build fb4's ECO stage ended at +5.2 ps and +9.4 ps. The flat run on the final netlists and SPEF (``make
flat-final``) reads as follows.

.. code-block:: text

   mode   group                  paths setup_wns  setup_tns   paths  hold_wns   hold_tns
   func   spn                     1588      42.9        0.0    1588     152.0        0.0
   func   ret                      812      69.3        0.0     812     136.6        0.0
   func   credit                    12     167.2        0.0      12     183.8        0.0
   func   scan                      48       8.4        0.0      48     109.2        0.0
   func   top                     1038      49.7        0.0    1038      50.8        0.0
   func   link                    1056      57.9        0.0    1056      36.5        0.0
   func   inside top              3713      28.6        0.0    3713       1.6        0.0
   func   inside u_mem           22109      14.3        0.0   22109      11.9        0.0
   corner insertion  limit     skew  limit   spread  limit
   ss         506.4    595     50.3    100     11.3     20
   ff         342.6    595     49.9    100     19.0     20
   FLAT CLOCK PASS
   Budgets: a share is over its budget by up to 402.1 ps, beyond the tolerance of 0 ps.
   FLAT TIMING PASS

The worst path inside the top is now the same one, ``u_reset.rst_q1`` to ``lnk_xp_rx_credit``, at +28.6 ps. The
top's registers as destinations gained as well (+49.7 ps from +27.6 ps). The budget report is unchanged but for the
top's wire from partition outputs to the top's own registers (772.1 ps from 794.0 ps), and stays over the planned
shares (``flat_budgets`` in the pending list). The scan flush passes every chain of every level (``make
scan-flush``).

The top's whole sign-off on this build (``runs/signoff/unit_mean_hxu_top.txt``) reads ``SIGNOFF OPEN hxu_top: 28
passed; open: electrical``, setup +14.5 ps and hold +8.9 ps, with electrical unchanged (1,204 pins over at SS, up to
966 ps); its figures were recorded in ``runs/signoff.csv``. The partitions' own sign-off runs are those of build fb4,
whose databases, netlists and GDS this build holds unchanged.

4. Outcome
==========

Flat timing inside the top is met, and ``flat_top_outputs`` leaves the pending list. The check that this repair
reads the flat figure was made once by hand on build fb4's top (the +4.13 ps above against flat timing's -4.11 ps);
the 8 ps between them is the distance of flat timing's reference register from the partition's mean, and the 30 ps
repair margin covers it. Nothing in the flow compares the two on later builds.
