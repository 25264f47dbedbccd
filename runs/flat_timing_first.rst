.. ============================================================================
.. flat_timing_first.rst: first flat timing of the placed levels
.. ============================================================================

=================================
Flat timing of the placed levels
=================================

1. Run
======

The top was timed flat with all five partitions, each instance linked from its own level's placed netlist
(``8_detail_place``). No level has an extracted SPEF yet, so every level's parasitics were estimated from its
placement and read with the partition instance as path. Clocks are ideal, because no level has a clock tree. The
top's constraints of each mode were read, with the 10% derates of the macros' typical views added as in the
partitions' own constraints. The run was made with the following command::

    make -f Makefile -f checks/checks.mk flat-timing

The inputs were copies of the placed databases and netlists with the following hashes (sha256, first 12
digits). The levels were being rerun while the checks ran. This copy of the top has 6,255 cells and was placed
against an earlier view of ``hxu_mem`` than the one copied here.

==========  ==================  ==================
Level       database            netlist
==========  ==================  ==================
hxu_link    a4065c32e272        87e328cfe18f
hxu_mem     fe63c6d14f22        9b48bb0afb79
hxu_top     6cf038efd65a        a06769aa762f
==========  ==================  ==================

2. Slack
========

Crossings are grouped by the partition pin that they pass. The following table gives the worst endpoint slack
and the total negative slack of each group in func, setup at SS and hold at FF (ps).

==================  =======  =========  =========  =========  =========
Group               Paths    Setup WNS  Setup TNS  Hold WNS   Hold TNS
==================  =======  =========  =========  =========  =========
spn                 1,588    -187.8     -9,697.1   151.3      0.0
ret                 812      -0.0       -0.0       162.3      0.0
credit              12       27.5       0.0        239.0      0.0
scan                48       24.9       0.0        94.4       0.0
top                 1,038    261.2      0.0        23.1       0.0
link                1,056    304.6      0.0        2.5        0.0
inside top          3,713    24.4       0.0        -10.0      -3,638.0
inside a link       15,776   63.7       0.0        -4.5       -157.1
inside u_mem        21,773   69.2       0.0        4.3        0.0
==================  =======  =========  =========  =========  =========

The four link partitions gave the same figures inside. Shift gave the same hold figures within 2 ps, and its
smallest setup slack was 5,575 ps (scan). No crossing endpoint was left outside the crossing groups.

The 148 failing spn endpoints all end in ``u_link_y`` (57) and ``u_link_z`` (91), and none of their bits has a
repeater in this copy of the top. An inverter in ``u_mem`` drives the whole wire, as the worst path shows::

    80.05   80.05 v u_mem/g_slice[0].u_slice.spn_data[318]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   130.60  210.65 ^ u_mem/_71036_/Y (INVx2_ASAP7_75t_L)
   698.03  908.68 ^ u_link_z/spn_data_q[62]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  -249.08  720.92   library setup time
           -187.75   slack (VIOLATED)

The worst ret endpoint, in ``u_mem``, meets setup by less than 0.05 ps.

3. Budgets
==========

Each crossing path was split at the last pin of its source level and the first pin of its destination level.
The following table gives the largest share found against the budgets of the Cradock-HXU specification, section
9.2, in func at SS (ps).

========  ==========================  ===========  =======  ======  ======
Group     Crossing                    Share        Worst    Budget  Result
========  ==========================  ===========  =======  ======  ======
spn       partition to partition      source       354.0    300     over
spn       partition to partition      top          761.5    370     over
spn       partition to partition      destination  261.0    300     within
ret       partition to partition      source       344.7    300     over
ret       partition to partition      top          467.5    370     over
ret       partition to partition      destination  199.3    300     within
credit    partition to partition      top          547.4    370     over
scan      partition to partition      top          264.3    370     within
scan      top register to partition   top          468.3    300     over
top       top register to partition   top          316.7    300     over
top       partition to top register   top          591.8    370     over
link      link port to partition      top          12.1     50      within
link      partition to link port      top          85.9     50      over
========  ==========================  ===========  =======  ======  ======

The source shares over 300 ps are the delay of a partition's output driver into the top's wire. A partition is
timed alone with 10 fF on its outputs and cannot see that load, so the top has to buffer at the pin or the
partitions' output constraints need the wire's load.

The least arrival at a partition input at FF was 2.4 ps on the link ports, 38.7 ps from the top registers and
100.3 ps (scan) to 210.8 ps (credit) on the partition buses, against the minimum input delay of -40 ps. A
destination clock may therefore arrive 42 ps later than the source clock on the link ports, and 79 ps on the
top's paths, before a partition's own hold constraint stops covering the flat path.

4. Findings for the specification
=================================

A partition that meets its own constraints holds each share to 270 ps, not 300 ps, because its constraints apply
the 30 ps setup uncertainty as well. The budget table counts the uncertainty once for the whole crossing.

The port wire inside a partition (from its output driver to its pin) is counted in the top's share, because the
timer gives no arrival at a hierarchical pin.

5. Not checked
==============

Clock skew and insertion delay are not in these figures, so the hold question of the design review (DR-11) is
not decided by this run. It gives only the data arrivals above. No extracted parasitics were read. Hold inside
the levels is negative before hold repair and is not judged here. Scan paths are timed through the scan inputs
in func as well.

By default the run only reports. With ``FLAT_STRICT=1`` the same inputs gave ``FLAT TIMING FAIL`` and exit 1.
The check was seen to stop with exit 1 on a missing ``hxu_mem`` netlist, on a top whose ``u_mem`` module no
netlist defines, and on parasitics of another level (``make -f Makefile -f checks/checks.mk flat-timing-broken``).

The first attempt at this run remade the flow's own stage targets, because its copy rule named the stage outputs
as prerequisites. That remade the placement and views of both partitions and the top's flow from the checkout as
it stood. The copy rule now reads the stage outputs without naming them as prerequisites.

6. Run on the bus plan
======================

The check ran again (``make FLOW_BUILD=<build> flat-timing``) on the levels placed at commit c5ee60a, with the
channel repeaters of the x and t buses in the top and the memory partition at 310 um. The crossing groups then
read as follows.

=======  =========  ===========  ==========
Group    Paths      Setup WNS    Hold WNS
                    SS (ps)      FF (ps)
=======  =========  ===========  ==========
spn      1,588      -202.1       +146.3
ret      812        -45.8        +174.4
credit   12         +102.4       +266.0
scan     48         +24.4        +94.3
top      1,038      +296.8       +21.1
link     1,056      +304.6       +2.5
=======  =========  ===========  ==========

Hold is positive on every crossing at FF, the smallest margin being 2.5 ps on the link ports. The setup misses
on spn and ret rest on the top's placement estimate, which takes the kit's average wire values. The top's own
global route of the same commit, with M6 wire values and the routed lengths, reports a worst bus slack of +39.2 ps
(``spn_z_data[122]``) in its bus report, so the flat figures are pessimistic for the buses. Flat timing on the
top's global route parasitics was not run, and clocks are still ideal.
