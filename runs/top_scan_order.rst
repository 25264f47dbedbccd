.. ============================================================================
.. top_scan_order.rst: order of the top's scan chains
.. ============================================================================

======================
Top scan chain order
======================

1. Failure
==========

The whole sign-off of the top at commit 25b3ac2 (``runs/signoff/hxu_top.txt``) failed equiv and rtl on the
scan inputs of ``u_link_x``. Chain k ran from ``scan_in[k]`` through the top's own flops into ``u_link_x``, so
the stitch took each ``u_link_x/scan_in[k]`` off the ``scan_in[k]`` port and put it on the output of the last
top flop. Sign-off lists inserted logic by its ports only, and these partition inputs then differ from the RTL.
This is finding DR-16 of the design review. The report gave the following lines.

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 124 s
           fail macros: 8 of 3409 macro inputs differ from the synthesised netlist: u_link_x/scan_in[0], ...
   FAIL  rtl          5 of 6 items passed, 490 s
           fail macros: 8 of 3409 macro inputs differ from the RTL: u_link_x/scan_in[0], ...

2. Fix
======

Chain k now passes ``u_link_x``, ``u_link_y``, ``u_mem``, ``u_link_z`` and ``u_link_t`` as the top's RTL wires
them, and the top's own flops close it before ``scan_out[k]`` (Cradock-HXU specification, section 12). The RTL
puts the scan outputs of ``u_link_t`` on a net of their own that drives ``scan_out``, so the RTL is still a
legal chain without the top's flops. At the top, the stitch starts chain k at the net of
``u_link_t/scan_out[k]`` and ends it at the port ``scan_out[k]``, with the same column order by location as
before. That net is renamed ``u_link_t_scan_out_k``, because it keeps the port's name once the port has left
it. The top's sign-off configuration now lists only ``scan_out`` as rewired by insertion.

The partitions' stitch is unchanged. The new script and that of commit 26cf7df were run on the same global
placements (the link partition of this build, the memory partition of build s7), and their netlists, DEFs and
chain reports are byte-identical.

The floorplan check now fails a top chain that passes the partitions out of order or has top flops ahead of
``u_link_t``. On the DR-16 layout of build s5 it reports ``MISS scan chain 0 has 230 of the top's flops ahead of
u_link_t``, and so on for every chain. Its broken top cases cut chain 0 after ``u_link_t`` and swap ``u_link_z``
and ``u_link_t`` on chain 0, and both fail as expected. The scan flush reads the partitions' chain reports
first and the top's last, and refuses any other order.

3. Results
==========

The top was built from synthesis through ``17_final`` on the routed partition views of build s5, at the old
outline (``make FLOW_BUILD=build/scan finish-hxu_top``, with ``-o`` for the copied views and GDS). The figures
before and after the fix are given in the following table.

===========================================  =====================  =====================
Figure                                       Before (25b3ac2, s5)   After (build scan)
===========================================  =====================  =====================
equiv, items passed                          5 of 6                 6 of 6
rtl, items passed                            5 of 6                 6 of 6
partition inputs that differ                 8 of 3,409             0
inputs listed as rewired                     scan_in, scan_out      scan_out
top flops ahead of u_link_t on each chain    230 or 231             0
scan flush, chains passed                    8 of 8                 8 of 8
setup WNS at SS, flow (ps)                   +53.9                  +25.0
hold WNS at FF, flow (ps)                    +12.6                  +9.0
setup slack, sign-off (ps)                   +80.3                  +34.5
hold slack, sign-off (ps)                    +11.9                  +3.2
===========================================  =====================  =====================

The flush measured chain lengths of 5,453 to 5,459 flops, as the reports add up. The worst setup path is now
``scan_in[2]`` to ``u_link_x/scan_in[2]`` in the functional mode, where the port's budget leaves 450 ps. The
scan pins stand at the south centre, about 320 um from ``u_link_x``, and five slew buffers carry the input
across. Moving the ``scan_in`` pins under ``u_link_x`` would win this back. The worst hold path, from
``fab_wr_addr[0]`` into ``u_write``, has no part in the chains.

4. Runs
=======

The runs of record are listed in the following table, all in the build folder ``build/scan``.

====================================================  ==============================================
Run                                                   Result
====================================================  ==============================================
sign-off ``--only lock,design,bench``                 design and bench pass, lock not applicable
sign-off ``--only coverage,mutants``                  both pass, survivors 3, 91 and 105 as before
sign-off ``--only equiv,rtl``                         both pass, 6 of 6 items each
sign-off ``--only slack``                             open on the pending min_period row of ``u_mem``
``make check-hxu_top``, ``check-broken-hxu_top``      pass, and all four broken cases fail
``make check-hxu_link``, ``check-broken-hxu_link``    pass, and all three broken cases fail
``make equivalence-hxu_link``                         proved
``make scan-flush``, ``scan-flush-broken``            every level passes, the broken copy fails
====================================================  ==============================================

The top was not taken to GDS, and no other sign-off group was run on it. The partitions of the new outline
(build s7) could not stand in: on their views the top's floorplan stage stops with ``no move puts the pins on
the tracks``, before any scan step, so the chain order is not yet checked at that outline. CI runs the netlist equivalence only on
the link partition, and the target for the top is not used. The flush checks only the length of a chain, so
the order of a top chain rests on the floorplan check and on equiv and rtl.
