.. ============================================================================
.. sizing.rst: choice of the projector lane count
.. ============================================================================

==================
LANES sizing
==================

1. Rule
=======

``LANES`` sets the number of FP16 adders in the projector of each link partition, from 6 to 12, and must be at
least 8 by DR-1. It takes the value whose link partition comes nearest 21,000 cells, among the values for which
the workload exchange, with the fabric write stream, stays under 300 cycles with margin and the send latency stays
within 7 cycles in the worst case.

2. Runs
=======

All runs were made on the tree that carries this record, based on commit d02575b and including the arbiter fix of
the exchange time margin record, with ``LANES`` changed in a copy of ``rtl/hxu_pkg.sv`` for each value. The
following table lists the runs behind each figure.

=====================  =================================================================================
Figure                 Run
=====================  =================================================================================
exchange cycles        ``FIGURE exchange_cycles`` of the workload run. At ``LANES`` = 12 from the bench
                       check, ``signoff run signoff/hxu_top.toml --only bench``. At 8 to 11 from the same
                       testbench compiled in Verilator against the copy of the RTL (``+test=workload``), with
                       monitors added in a copy in the build folder.
worst send latency     Derived from the projector below, and compared with the largest latency traced in
                       those runs.
cells, registers,      ``FLOW-040`` line of ``1_synth.log`` from ``make -f flow.mk synth-hxu_link`` with
area, slack            ``RTL_FILES`` naming the copy.
=====================  =================================================================================

The other eight bench runs (latency, link_errors, unit_reset, partner_reset, next_exchange, contention, reset,
config) passed at every value of ``LANES`` in the same way.

3. Worst send latency
=====================

The send latency counts the edges from the bank read issue to the staging write. At ``LANES`` = 12 every spinor
takes one pass, and the staging write is at edge 5. Below 12 a spinor alone takes two passes and is written at
edge 6. Behind a busy projector it can wait one cycle in the spinor input register for a lane, which gives edge 7
at ``LANES`` = 8 to 11. The issue budget never lets a second spinor arrive while one waits. At 6 and 7 a spinor
can wait two cycles, which gives edge 8.

These edges were confirmed by a search over every issue pattern that the budget allows, on a model of the hold
slot and the budget kept in the build folder (not in the repository). The same search reports a spinor entering
the projector without room once the budget is removed. In the workload runs the largest traced latency was 7 at
``LANES`` = 8, 9 and 10, and 6 at ``LANES`` = 11.

4. Results
==========

The figures for each value are given in the following table. Area is the library area of the standard cells in
um2, and the slack is the estimate that synthesis makes of the layout.

=======  ================  ====================  ======  =========  =======  ===============
LANES    Exchange cycles   Worst send latency    Cells   Registers  Area     Slack estimate
=======  ================  ====================  ======  =========  =======  ===============
8        284               7                     39,760  8,239      7,166.3  0 ps, met
9        283               7                     41,012  8,295      7,334.8  -2 ps
10       283               7                     42,180  8,351      7,460.5  -2 ps
11       283               7                     44,313  8,407      7,664.1  0 ps, missed
12       283               5                     39,227  7,853      7,014.1  -3 ps
=======  ================  ====================  ======  =========  =======  ===============

Every value keeps the workload at least 16 cycles under the bound and the send latency within 7 cycles.

5. Choice
=========

``LANES`` stays at 12. It gives the smallest link partition, 39,227 cells, and so the value nearest 21,000. Below
12 the projector needs the hold slot, the waiting spinor and the assembly registers, which cost more than the
adders they save. ``LANES`` = 12 also gives the shortest send latency, 5 cycles, and the budget never blocks
there.

The slack estimate misses by up to 3 ps at 9 to 12. In each case the latest path runs from ``ret_valid`` or
``ret_data`` to its port. This path is independent of the projector and missed by the same 3 ps at d02575b. It is
left to the constraints of the link partition's ports and was not changed here.
