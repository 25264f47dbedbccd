.. ============================================================================
.. top_reset_placement.rst: reset register placed at the north centre, a trial
.. ============================================================================

======================================
Top reset register at the north centre
======================================

1. Cause
========

Flat timing misses one group inside the top: the link valid outputs, gated by the port gate of the top's reset
registers, reach their 400 ps output delay 20.7 ps late at SS, counted from the unit's mean register arrival. The
path of the baseline build (commit c146a35, whose design inputs equal those of build s8) reads as follows.

.. code-block:: text

   434.31 ^ u_reset.rst_q1$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
   489.52 ^ u_reset.rst_q1$_DFF_P_/QN
   516.41 ^ _07248_/Y (OR2x2_ASAP7_75t_SL)
   546.60 v load_slew2713/Y (BUFx12f_ASAP7_75t_SL)
           ... ten BUFx3 and BUFx4f repair buffers, about 30 ps each ...
   942.27 v _07262_/Y (AND2x2_ASAP7_75t_SL)
   980.54 v lnk_xm_tx_valid (out)
   959.82   data required time
   -20.72   slack (VIOLATED)

The register stands at the south centre beside the reset pin, and its path crosses the die to the north edge above
``u_link_x``. The top's own registers are clocked about 18 ps after the unit's mean arrival, and the 5% derates act
on the whole 434 ps of clock path, so the top's flow, which counts the output delay from its own registers, reads
the path met (+5.6 ps) and does not repair it further.

2. Trial
========

The first reset register and the port gate were held at the north centre during global placement, between the
reset pin and the outputs that they gate, and the top was built again on the partitions of the baseline. The
change was a hook in the global placement stage and two entries in the top's settings. The flat check gave the
following figures.

==============================  ==============  ==============
Figure                          Baseline        Trial
==============================  ==============  ==============
inside the top, setup at SS     -20.7 ps        +68.6 ps
spn crossing, setup at SS       +31.6 ps        -50.6 ps
ret crossing, setup at SS       +45.7 ps        -17.4 ps
scan crossing, setup at SS      +11.9 ps        -18.0 ps
insertion delay at SS           456.4 ps        524.6 ps
mean spread at FF               13.6 ps         26.3 ps (limit 20)
top flow, setup at SS           +5.6 ps         -42.4 ps
==============================  ==============  ==============

The output path was met with 68.6 ps to spare. The register at the north centre, however, lengthened the top's own
clock tree, and the routed balance delayed every partition's branch to match it: the insertion delay grew by
68 ps, the partitions' means spread past their limit at FF, and the far bus bits, whose margins were a few
picoseconds, missed setup.

3. Outcome
==========

The trial was not kept, and the miss stays listed. A fix at the cause must leave the tree as it is: a repair of the
output paths with a margin for the offset between the top's registers and the unit's mean, or a port gate register
of each link partition's outputs beside them, which is a change of the top's RTL. Neither was run.
