.. ============================================================================
.. first_synthesis.rst: first synthesis of every level
.. ============================================================================

================
First synthesis
================

1. Run
======

Each level was synthesized from commit d02575b with ``make synth-<level>``, with ``LANES`` = 12. The top was
synthesized last, with the two placed partitions read as black boxes through their views. The results are given
in the following table. Area is the library area in um2, and the slack is the estimate that synthesis makes of the
layout.

==========  ======  =========  ===========  ===========  ===============  ================================
Level       Cells   Registers  Area         Macro area   Slack estimate   Latest path of the estimate
==========  ======  =========  ===========  ===========  ===============  ================================
hxu_link    39,227  7,853      7,014.1      1,404.5      -3 ps            ``ret_valid`` register to the
                                                                          ``ret_valid`` port
hxu_mem     40,375  10,231     26,469.5     21,187.6     +1 ps            head of the write queue to a
                                                                          generator's row register
hxu_top     4,592   1,842      822.1        none         +21 ps           ``rst_q1`` to ``fab_wr_ready``
==========  ======  =========  ===========  ===========  ===============  ================================

The area of the top counts its own cells. The synthesis report adds the timing models of the partitions and gives
59,041.8 um2. The lines of ``build/hxu_link/1_synth/results.rpt`` read as follows. The slack there is taken with
ideal clocks and wires by fanout, before any repair.

.. code-block:: text

   cells 39227
   registers 7853
   area 7014.103
   worst slack -117.5379
   total negative slack -7389.7975

On that basis the memory partition has a worst slack of -136.4 ps and the top +176.5 ps. The worst such path of
the link partition runs from the dimension register ``cfg_dim[0]``, which fans out to the operand selection of
every projector lane, to an adder register of lane 3.

2. Diagnosis
============

Both partitions came out near twice the plan's estimate, as the following table shows.

==========================  ==================  ==================
Figure                      Plan estimate       First synthesis
==========================  ==================  ==================
link partition cells        21,000              39,227
link partition flops        4,500               7,853
memory partition cells      23,000              40,375
memory partition flops      3,000               10,231
top cells                   10,000              4,592
==========================  ==================  ==================

Each link port holds two CRC-32 trees over 224 bits (transmit and receive) and a receive buffer of 16 beats of 64
bits, 1,024 flops. In the memory partition the entries of the four return queues alone, 4 entries of 203 bits
each, hold about 3,200 flops. The plan's floorplan, sized from the estimates, could not hold these cells at 54%
and 52%.

3. Fix
======

The partitions were sized again from the synthesized areas, as derived in the Cradock-HXU specification,
section 8.1. The sizes before and after are given in the following table.

==================  ==================  ==================
Item                Plan (um)           Derived (um)
==================  ==================  ==================
link partition      55 x 147            84 x 181.44
memory partition    312 x 147           308 x 181.44
channels            10                  12
die                 582 x 167           702 x 201.44
==================  ==================  ==================

The derivation counts the cells by their footprint in the layout (5,638 um2 in the link partition and 5,830 um2 in
the memory partition), which is larger than the library area of the table in section 1.

4. Not checked
==============

The synthesis of the link partition checks its own netlist against the design, and for this run the check proved
the hierarchy, register, arithmetic and cell steps but only simulated the word and logic steps (24 of 767 words,
200 of 103,666 logic points). It is no proof. The same check proved every step for the memory partition and the
top. The placed link netlist was proved equal to the RTL by the equivalence checker (``make
equivalence-hxu_link``, with ``scan_en`` held at 0 and from a reset). The memory partition and the top have not
been checked for equivalence. ``LANES`` was not varied in this run.
