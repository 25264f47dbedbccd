.. ============================================================================
.. README.rst: table of flow runs and their records
.. ============================================================================

======================
Cradock-HXU flow runs
======================

1. Runs
=======

Each row below is one run of one level, and the run's record in this directory gives the report lines, the
diagnosis and what went unchecked. WNS and TNS are the setup figures at SS, and hold is the worst hold slack at FF.
Overflow is the global route overflow in tracks, summed over the signal layers. Area is the standard-cell area
without macros and tap cells, taken from the library in synthesis and from the cell footprints after placement.
An entry of n/r means that the stage does not report the figure. The runs are listed in the following table.

==========================  ==================  ==========  ========  =========  ========  =========  ==========
Run                         Stage reached       WNS (ps)    TNS (ps)  Hold (ps)  Overflow  DRC count  Area (um2)
==========================  ==================  ==========  ========  =========  ========  =========  ==========
first_synthesis, hxu_link   synthesis           -3 (est.)   n/r       n/r        n/r       n/r        5,610
first_synthesis, hxu_mem    synthesis           +1 (est.)   n/r       n/r        n/r       n/r        5,282
first_synthesis, hxu_top    synthesis           +21 (est.)  n/r       n/r        n/r       n/r        822
first_placement, hxu_link   detailed placement  +63.7       0.0       -49.9      n/r       n/r        6,285
first_placement, hxu_mem    detailed placement  +70.3       0.0       -49.9      n/r       n/r        6,935
first_placement, hxu_top    detailed placement  +51.9       0.0       -10.0      n/r       n/r        2,096
mem_pin_channels, hxu_mem   global route        +70.3       0.0       -49.9      0         n/r        6,935
exchange_margin, hxu_mem    placement           +60.0       0.0       -49.9      n/r       n/r        7,101
top_bus_plan, hxu_top       global route        +5.9        0.0       -10.0      0         n/r        1,170
hxu_link_first_signoff      GDS, sign-off       +12.5       0.0       +5.5       0         0          6,606
hxu_mem_first_signoff       detailed route      -17.1       -112.0    +0.6       0         6          n/r
partition_second_route,     GDS, sign-off       +4.2        0.0       +6.9       0         0          6,624
hxu_link
partition_second_route,     GDS, sign-off       -36.9       -2893.0   -5.6       0         0          7,992
hxu_mem
hxu_top_first_route         GDS, sign-off       +53.9       0.0       +12.6      0         0          1,561
flat_final                  flat, extracted     +28.6       0.0       +9.5       n/r       n/r        n/r
top_scan_order, hxu_top     17_final            +25.0       0.0       +9.0       n/r       0          1,513
flat_propagated             flat, extracted     -5.5        -5.5      +6.3       n/r       0          n/r
top_grid, hxu_top           final, IR sign-off  +44.9       0.0       +10.4      2         0          n/r
mem_clock_structure         GDS, sign-off       +7.9        0.0       -9.6       n/r       0          n/r
top_bus_repeaters           final route         +33.0       0.0       +9.6       13        0          1,760
top_bus_repeaters, wide     global route        -293.2      -10819.9  -11.2      16,014    n/r        n/r
wire
outline_integration,        GDS, sign-off       +6.8        0.0       +7.4       n/r       0          6,654
hxu_link
outline_integration,        GDS, sign-off       -1.1        -1.1      -8.6       n/r       0          7,893
hxu_mem
outline_integration,        GDS, by group       +5.6        0.0       +9.3       n/r       0          n/r
hxu_top
outline_integration, flat   flat, extracted     -20.7       -108.5    +6.0       n/r       n/r        n/r
far_bits_south, hxu_mem     detailed route      -228.7      -4153.2   +2.7       5         927        n/r
                            (stopped)
partition_closure fb1,      GDS, 20 sign-off    n/r         n/r       -0.95      n/r       0          n/r
hxu_mem                     groups
partition_closure fb1,      final route         -95.3       -786.8    +10.6      n/r       0          n/r
hxu_top
partition_closure fb3,      GDS, sign-off       +11.6       0.0       +3.8       n/r       0          6,638
hxu_link
partition_closure fb3,      GDS, sign-off       n/r         n/r       -0.05      n/r       0          n/r
hxu_mem
partition_closure fb3,      final route         -83.9       n/r       +8.1       n/r       0          n/r
hxu_top
partition_closure fb4,      GDS, sign-off       +8.9        0.0       +0.2       n/r       0          7,990   
hxu_mem
partition_closure fb4,      GDS, sign-off       +13.7       0.0       +8.9       n/r       0          n/r
hxu_top
partition_closure fb4,      flat, extracted     -4.1        -9.4      +1.6       n/r       n/r        n/r
flat
mid_pins, hxu_mem           GDS (flow)          +1.8        0.0       +3.4       n/r       0          n/r
mid_pins, hxu_top           GDS, sign-off       +11.2       0.0       +8.7       n/r       0          n/r
                            electrical
mid_pins split, hxu_mem     global route        n/r         n/r       n/r        stopped   n/r        n/r
                            (stopped)
mid_pins depth plan,        final route and     +30.7       0.0       +8.2       n/r       0          n/r
hxu_top                     electrical
mid_pins, hxu_mem (slack)   sign-off slack      -11.8       -737.9    +1.8       n/r       n/r        n/r
unit_mean_budgets, hxu_top  GDS, sign-off       +14.5       0.0       +8.9       n/r       0          n/r
unit_mean_budgets, flat     flat, extracted     +8.4        0.0       +1.6       n/r       n/r        n/r
ir_estimate_midpoint        IR estimate         n/r         n/r       n/r        n/r       n/r        n/r
clean_signoff, hxu_link     GDS, sign-off       +11.6       0.0       +3.8       0         0          n/r
clean_signoff, hxu_mem      GDS, sign-off       +8.9        0.0       +0.2       0         0          n/r
clean_signoff, hxu_top      sign-off slack      -9.2        n/r       n/r        n/r       n/r        n/r
clean_signoff, top fix      sign-off, cut off   -14.7       n/r       +8.5       0         n/r        n/r
clean_signoff, flat         flat, extracted     -23.8       n/r       +2.3       n/r       n/r        n/r
clean_signoff, strip        global route        n/r         n/r       n/r        stopped   n/r        n/r
bus_strip_eco, hxu_top      sign-off slack      +50.1       0.0       +8.5       n/r       0          n/r
rec2, hxu_link              GDS, sign-off       +11.6       0.0       +3.8       0         0          n/r
rec2, hxu_mem               GDS, sign-off       +8.9        0.0       +0.2       0         0          n/r
rec2, hxu_top               GDS, sign-off       +50.1       0.0       +8.5       0         0          n/r
rec2, flat                  flat, extracted     +14.3       0.0       +2.3       n/r       n/r        n/r
mem_tap_levels, hxu_mem     sign-off slack      -15.9       -1549.0   n/r        n/r       n/r        n/r
budget_reference, ECO       sign-off slack      -4.4        -46.1     +6.3       n/r       n/r        n/r
reading, hxu_mem
budget_reference, every     sign-off slack      -1.8        -1.8      n/r        n/r       n/r        n/r
stage reading, hxu_mem
s16, hxu_link               GDS, sign-off       +13.8       0.0       +7.3       0         0          n/r
s16, hxu_mem                GDS, sign-off       +3.7        0.0       +5.4       0         0          n/r
s16, hxu_top                GDS, sign-off       +47.8       0.0       +8.2       0         0          n/r
s16, flat                   flat, extracted     +15.9       0.0       +7.8       n/r       n/r        n/r
signoff_summary, flat       flat, extracted     +15.9       0.0       +7.8       n/r       n/r        n/r
top_clock_spine, hxu_top    GDS, routed views   +37.9       0.0       +9.1       n/r       0          n/r
on s16 views
top_clock_spine, flat on    flat, extracted     +15.9       0.0       +8.1       n/r       n/r        n/r
s16 views
top_clock_spine, hxu_top    GDS, routed views   +49.2       0.0       +8.9       n/r       0          n/r
on rec2 views
top_clock_spine, flat on    flat, extracted     +14.3       0.0       +6.5       n/r       n/r        n/r
rec2 views
feedthrough_plan, hxu_mem   global route        n/r         n/r       n/r        0         n/r        n/r
feedthrough_plan, hxu_top   global route        +16.8       0.0       +8.8       0         n/r        n/r
release_1_1, hxu_link       GDS, sign-off       +10.2       0.0       +6.5       0         0          6,643
release_1_1, hxu_mem        GDS, sign-off       -0.9        -0.9      +4.9       0         0          n/r
release_1_1, hxu_top        GDS, --only         +73.2       0.0       +8.7       0         0          n/r
release_1_1, flat           flat, extracted     +20.9       0.0       +8.1       n/r       n/r        n/r
bus_slew_eco, hxu_top t2    GDS, --only         +83.9       0.0       +8.2       0         0          n/r
bus_slew_eco, hxu_mem t2    GDS, --only         +0.1        0.0       +4.9       0         0          n/r
bus_slew_eco, hxu_top t3    GDS, --only         +91.5       0.0       +7.8       0         0          n/r
bus_slew_eco, hxu_mem t3    GDS, --only         +1.6        0.0       +3.4       0         0          n/r
bus_slew_eco, hxu_top t4    GDS, --only         +87.6       0.0       +7.2       0         0          n/r
bus_slew_eco, hxu_mem t4    GDS, --only         +1.8        0.0       -0.7       0         0          n/r
bus_slew_eco, hxu_link t4   GDS, --only         +20.6       0.0       +7.5       0         0          n/r
bus_slew_eco, hxu_top t5    GDS, --only         +87.7       0.0       +7.2       0         0          n/r
bus_slew_eco, hxu_top t6    GDS, --only         +105.2      0.0       +8.5       0         0          n/r
bus_slew_eco, hxu_mem t6    GDS, --only         +1.6        0.0       +5.1       0         0          n/r
bus_slew_eco, hxu_top t7    detailed route      n/r         n/r       n/r        n/r       52         n/r
bus_slew_eco, hxu_top t7b   GDS, --only         +71.5       0.0       +8.3       0         0          n/r
bus_slew_eco, hxu_mem t7b   GDS, --only         +3.1        0.0       +1.5       0         0          n/r
bus_slew_eco, hxu_top t8    GDS, --only         +77.4       0.0       +7.4       0         0          n/r
bus_slew_eco, hxu_mem t8    GDS, --only         +7.6        0.0       -2.3       0         0          n/r
release_1_1_signoff, link   GDS, sign-off       +20.6       0.0       +7.5       0         0          6,640
release_1_1_signoff, mem    GDS, sign-off       +1.6        0.0       +5.1       0         0          8,156
release_1_1_signoff, top    GDS, sign-off       +105.2      0.0       +8.5       0         0          1,786
release_1_1_signoff, flat   flat, extracted     +33.0       0.0       +8.1       n/r       n/r        n/r
release_1_2 b2, hxu_link    GDS, --only         +15.3       0.0       +6.7       0         0          n/r
release_1_2 b2, hxu_mem     GDS, --only         -3.6        -13.8     -2.4       0         0          n/r
release_1_2 b2, hxu_top     GDS, --only         +86.5       0.0       +8.9       0         0          n/r
release_1_2 b2d, hxu_mem    GDS, --only         +0.1        0.0       +7.2       0         0          n/r
release_1_2 b2d, hxu_top    GDS, --only         +98.6       0.0       +9.1       0         0          n/r
release_1_2 b2e, hxu_top    GDS, --only         +98.6       0.0       +9.1       0         0          n/r
release_1_2_signoff, link   GDS, sign-off       +15.3       0.0       +6.7       0         0          6,640
release_1_2_signoff, mem    GDS, sign-off       +0.1        0.0       +7.2       0         0          8,097
release_1_2_signoff, top    GDS, sign-off       +98.6       0.0       +9.1       0         0          1,812
release_1_2_signoff, flat   flat, extracted     +34.5       0.0       +8.1       n/r       n/r        n/r
exchange_counts, hxu_link   GDS, sign-off       +9.9        0.0       +8.9       0         0          6,774
exchange_counts, hxu_mem    GDS, sign-off       +4.3        0.0       -1.3       0         0          8,281
exchange_counts, hxu_top    GDS, sign-off       +81.8       0.0       +9.7       0         0          1,858
exchange_counts, flat       flat, extracted     +32.0       0.0       +9.0       n/r       n/r        n/r
port_buffer_signoff,        GDS, sign-off       +9.9        0.0       +8.9       0         0          6,774
hxu_link
port_buffer_signoff,        GDS, sign-off       +2.0        0.0       +7.5       0         0          8,289
hxu_mem
port_buffer_signoff,        GDS, sign-off       +83.3       0.0       +9.2       0         0          1,869
hxu_top
port_buffer_signoff, flat   flat, extracted     +32.0       0.0       +9.4       n/r       n/r        n/r
return_drain, hxu_link      detailed route      n/r         n/r       n/r        n/r       137        n/r
return_drain, hxu_link      GDS, sign-off       +9.6        0.0       +7.2       0         0          6,701
return_drain, hxu_mem       GDS, sign-off       +1.2        0.0       +6.0       0         0          8,196
return_drain, hxu_top       GDS, sign-off       +100.6      0.0       +8.9       0         0          1,845
return_drain, flat          flat, extracted     +31.9       0.0       +8.1       n/r       n/r        n/r
==========================  ==================  ==========  ========  =========  ========  =========  ==========

The synthesis WNS is the estimate that synthesis makes of the layout (wires, clock tree and port buffers). Synthesis
gives no TNS on that basis. The placement figures are timed with ideal clocks and estimated wires, before the
clock tree and before any hold repair. The two back-end rows are timed after the clock tree and hold repair: the
link partition's on parasitics extracted by sign-off, the memory partition's at its global route, since its
detailed route stopped on 6 router markers. Their DRC count is the router's markers; the link partition's GDS
also passes the kit's DRC deck in sign-off. The rows of the second pass give the sign-off's setup and hold for
the partitions, and the flow's extracted figures for the top (its sign-off times the partitions by their views);
the flat rows give the least slack in any group of the flat run, with ideal clocks on the crossings in the first
and every tree propagated in the second, whose DRC count is the top's router markers after its ECO stage.
Their area is the standard-cell area of the final layout without fillers and tap cells.

2. Sources
==========

The first rows were made from commit d02575b and the later ones from the commits named, and their figures were read
from the files given in the following table.

=================  ==========================================  ======================================================
Run                Make targets                                Figures read from
=================  ==========================================  ======================================================
first_synthesis    ``synth-hxu_link``, ``synth-hxu_mem``,      ``build/<level>/1_synth.log``,
                   ``synth-hxu_top``                           ``build/<level>/1_synth/results.rpt``
first_placement    ``place-<level>``, then                     ``build/<level>/reports/8_detail_place.rpt``
                   ``reports-<level>``
mem_pin_channels   ``check-route-hxu_mem``                     ``build/hxu_mem/reports/9_global_route.overflow.rpt``,
                                                               ``build/hxu_mem/9_global_route.log``
exchange_margin    ``place-hxu_mem``, ``reports-hxu_mem``      ``build/hxu_mem/reports/8_detail_place.rpt``
                   at commit 31387a1
top_bus_plan       ``groute-hxu_top``, ``reports-hxu_top``     ``build/hxu_top/reports/9_global_route.rpt``,
                   on the RTL of commit d02575b                the bus report of the global route stage
hxu_link_first\_   ``finish-hxu_link``, ``gds-hxu_link``,      ``build/hxu_link/reports/17_final*.rpt``, the sign-off
signoff            whole sign-off, at commit c5ee60a           report (``build/signoff/hxu_link/report.json``)
hxu_mem_first\_    ``finish-hxu_mem`` at commit c5ee60a        ``build/hxu_mem/reports/13_route_global*.rpt``,
signoff                                                        ``14_route_detail.drc.rpt``
partition\_        ``gds-<level>``, ``views-routed-<level>``,  ``build/<level>/reports/15_eco.rpt``, the sign-off
second_route       whole sign-off, commits 30cbbf0 to 25b3ac2  excerpts in ``runs/signoff/``
hxu_top_first\_    ``gds-hxu_top``, whole sign-off, at commit  ``build/hxu_top/reports/17_final*.rpt``,
route              25b3ac2                                     ``runs/signoff/hxu_top.txt``
flat_final         ``flat-final`` on the build of commit       ``build/flat/final/flat_timing.rpt``
                   25b3ac2
top_scan_order     ``finish-hxu_top`` on the partition views   ``build/scan/hxu_top/reports/17_final.rpt``, the
                   of build s5, at commit c8ddc09              sign-off reports of ``--only equiv,rtl`` and ``slack``
flat_propagated    the top's ``15_eco`` to ``17_final``, then  ``build/flat_h/flat/final/flat_timing.rpt``,
                   ``flat-final``, on copies of the build of   ``build/flat_h/hxu_top/reports/15_eco.balance.rpt``
                   commit 25b3ac2, at commit 510501f
top_grid           ``finish-hxu_top``, ``groute-hxu_top``,     ``build/grid/hxu_top/reports/17_final.rpt``,
                   sign-off ``ir`` alone, at commit d979d1e    ``9_global_route.overflow.rpt``, ``build/grid/so_ir2``
mem_clock\_        ``finish-hxu_mem``, ``gds-hxu_mem``,        ``build/memclk/hxu_mem/reports/*.rpt``, sign-off
structure          ``views-routed-hxu_mem``, sign-off          ``build/memclk/so_slack/report.json``
                   ``slack,electrical``, at commit af3f494
top_bus\_          ``groute-hxu_top``, ``finish-hxu_top`` at   ``build/bus/hxu_top/reports/17_final*.rpt``, the bus
repeaters          commit 5487180, sign-off electrical and     reports of both stages, ``build/bus/so_elec``
                   slack
top_bus\_          ``groute-hxu_top`` with a wide rule on the  ``build/bus2/hxu_top/reports/9_global_route*.rpt``,
repeaters, wide    far pieces, and on the plan of commit       ``build/bus2/base/hxu_top/reports``, the router's log
wire               df35aba
outline\_          ``gds-<level>``, ``views-routed-<level>``,  ``build/s8/<level>/reports/17_final*.rpt``, the
integration        ``flat-final``, ``scan-flush``, sign-off,   sign-off excerpts in ``runs/signoff/``,
                   build s8 from commit 6e6aae5                ``build/s8/flat/final/flat_timing.rpt``
far_bits_south     ``views-routed-hxu_mem`` on the branch      ``build/hxu_mem/13_route_global.log``, its
                   ``far-pins`` (commit 5c60f08)               congestion report, ``14_route_detail.log``
partition\_        ``gds-<level>``, ``views-routed-<level>``,  ``reports/15_eco.rpt`` and ``17_final*.rpt`` of each
closure            sign-off, ``flat-final``, ``scan-flush``,   level, the sign-off logs and excerpts in
                   builds fb1 (2318ace), fb3 (c5d0e29) and     ``runs/signoff/``, ``build/flat/final/flat_timing.rpt``
                   fb4 (66647a4)
mid_pins           ``make all`` on the branch ``mid-pins``     ``reports/13_route_global.rpt``, ``17_final.rpt`` and
                   (commit 9f1289a), sign-off electrical of    ``17_final.bus.rpt`` of each level, the sign-off
                   the top alone                               excerpt ``runs/signoff/mid_pins_electrical.txt``
mid_pins split     ``make all`` on the branch ``pins2``        ``hxu_mem/13_route_global.log``
                   (commit ed288b5), stopped at the memory
                   partition's global route
mid_pins depth     ``finish-hxu_top`` on the branch ``pins3``  ``hxu_top/reports/17_final*.rpt``, the sign-off
plan               (commit 9d12963), sign-off electrical of    excerpt ``runs/signoff/depth_plan_electrical.txt``,
                   the top and slack of the memory partition   ``runs/depth_plan_bus.txt``
unit_mean\_        ``make all``, the top from its floorplan    ``build/hxu_top/15_eco.log``,
budgets            on build fb4's partitions; ``flat-final``,  ``build/flat/final/flat_timing.rpt``, the sign-off
                   ``scan-flush``, whole sign-off of the top;  excerpt ``runs/signoff/unit_mean_hxu_top.txt``
                   build umb from commit d0128ee
ir_estimate\_      ``ir-estimate``, ``ir-estimate-broken``     ``build/flat/ir/ir_estimate.rpt``, sign-off's
midpoint           on build umb, and a scratch copy of the     ``ir/VDD.current.csv`` of the top's whole run
                   check with the solver's wire currents
clean\_signoff     ``make signoff TOOL_THREADS=8`` on a clean  ``hxu_link/signoff`` and ``hxu_mem/signoff``
                   clone of commit 8775e0c (build clean); the  reports, excerpts ``runs/signoff/clean_hxu_link.txt``
                   top again at commit dfe4d31 (build fix),    and ``clean_hxu_mem.txt``; the top's
                   its whole sign-off cut off after lvs;       ``17_final*.rpt``, ``build/flat/final/flat_timing.rpt``
                   ``flat-final``, ``scan-flush``; a strip
                   closure trial stopped at global route
bus_strip\_eco     the ECO stage of commit e7bbe66 alone, on   ``hxu_top/reports/15_eco.strip.rpt``, ``15_eco.rpt``,
                   a copy of build rec's ``15_antenna``, fill  ``17_final.bus_pieces.rpt``; sign-off ``report.json``
                   and final; sign-off slack and electrical
rec2               ``make signoff -j2 TOOL_THREADS=8`` on      the sign-off reports, excerpts
                   a clean clone of commit e7bbe66; the top's  ``runs/signoff/rec2_*.txt``; the make's log
                   run again with ``--record``                 (``build/flat/final/flat_timing.rpt``, scan flush)
mem_tap_levels     the memory partition from its clock tree    ``hxu_mem/reports/10_clock_tree*.rpt``,
                   stage on a copy of build rec2 at commit     ``17_final.tree.rpt``, the partition's
                   18b6649, sign-off of the partition          sign-off ``report.json``
budget\_           the memory partition's whole sign-off on    the sign-off's ``timing/func/SS/setup.rpt``
reference          the copy, with the constraints read again   and its log; the ECO's log
                   in the ECO stage, then in every stage
                   (commit 360e277)
s16                ``make -j2 TOOL_THREADS=8 all`` at commit   the sign-off reports, excerpts
                   3a967fb on a copy of build rec2, every      ``runs/signoff/s16_*.txt``; ``17_final*.rpt``,
                   level signed off whole; ``flat-final``,     ``15_eco.log`` and ``15_eco.hold_trim.rpt`` of
                   ``scan-flush``, ``check-<level>``           each level; ``build/flat/final/flat_timing.rpt``
signoff\_          ``flat-final`` and ``flat-budgets-broken``  ``build/flat/final/flat_timing.rpt``,
summary            on build s16 at commit ec8b3d4;             ``build/flat/final/broken/lowered_budget``, the
                   ``signoff-summary-broken`` on copies of     summary's outputs in ``build/summary_broken``
                   build s16's sign-off reports
top_clock\_        ``gds-hxu_top``, ``views-routed-hxu_top``   ``hxu_top/reports/10_clock_tree*.rpt``,
spine              and ``flat-final`` at commit 284a486, on a  ``15_eco.balance.rpt`` and ``17_final*.rpt``,
                   copy of build s16 and on build rec2's       ``flat/final/flat_timing.rpt`` of each build folder
                   routed partition views, the partitions'
                   views held with ``-o``
feedthrough\_      global routes and detailed routes of both   ``13_route_global.log``,
plan               levels in a second work tree on copies of   ``reports/13_route_global.congestion.rpt`` and
                   build s16, commits 0ae8577 to b75d5fa       ``reports/14_route_detail.drc.rpt`` of each level
release\_1\_1      ``make -j2 TOOL_THREADS=8 signoff`` at      ``build/signoff/<level>/``, the top's
                   commit 56d8c1d on a clean checkout;         ``--only`` runs' folders, ``17_final*.rpt``,
                   ``flat-final`` at commit 01a0179 on that    ``flat/final/flat_timing.rpt``
                   build's final levels
=================  ==========================================  ======================================================

The synthesis of the top reads the partitions as black boxes through their routed views, so it follows
``views-routed-hxu_link`` and ``views-routed-hxu_mem`` (the placed views with ``TOP_VIEWS=views``).

3. Records
==========

The records of this directory are listed in the following table.

==================================  ======================================================================
Record                              Content
==================================  ======================================================================
first_synthesis.rst                 cell counts against the plan, and the floorplan derived from them
first_placement.rst                 placed utilization, timing and scan chains of every level
mem_pin_channels.rst                overflow in the pin channels of the memory partition and its fix
exchange_margin.rst                 lost cycles of the workload exchange, their cause and the arbiter fix
sizing.rst                          the projector lane count against exchange time, latency and cells
top_bus_plan.rst                    the top's global route overflow, the bus repeaters and bus delays
flat_timing_first.rst               flat timing of the placed levels across the partition crossings
ir_estimate_first.rst               early static IR drop of the top from the floorplan
mutants.rst                         surviving mutants of every level, the tests added and what remains
model_cases.rst                     the link models' counterexamples as testbench cases
hxu_link_first_signoff.rst          the link partition's first route and whole sign-off
hxu_mem_first_signoff.rst           the memory partition's first routes and sign-off
partition_second_route.rst          both partitions with bus loads and the ECO stage, and their sign-off
hxu_top_first_route.rst             the top's clock balance, detailed route and GDS
flat_final.rst                      flat timing and clock arrivals on the routed levels
flat_propagated.rst                 flat timing with propagated clocks, the routed top's clock balance
freeze_report.rst                   cell, flop and area counts and the outlines at the target utilization
top_scan_order.rst                  the top's chain order, which leaves every partition scan input as wired
top_grid.rst                        the top's static IR drop, its cause at the partitions' feed, and the new grid
mem_clock_structure.rst             the memory partition's designed clock structure and its input timing
top_bus_repeaters.rst               the bus repeater plan, piece lengths and slews, and the bus output loads
outline_integration.rst             the closure fixes built together at the new outline, and their sign-off
top_reset_placement.rst             the top's reset register at the north centre, a trial that was not kept
return_budget_trial.rst             the return bus budget and the memory partition's hold margin, a stopped trial
return_hold_trial.rst               the return bus's hold budget at its source, a trial beside the release
release.rst                         the release build by make signoff from a clean checkout, and its sign-off
far_bits_south.rst                  the far bus bits on the memory partition's south edge, a trial that was stopped
partition_closure.rst               hold at the source, slew margin and bus loads by route, with whole sign-offs
mid_pins.rst                        memory bus pins grouped by destination within reach, two trials not taken
unit_mean_budgets.rst               the top's repair with output budgets from the unit's mean register
ir_estimate_midpoint.rst            the early IR estimate fed at the partitions' pin midpoints
clean_signoff.rst                   make signoff on a clean checkout, and the top's scan pins
bus_strip_eco.rst                   strip repeaters by ECO on far bus pieces that miss setup
mem_tap_levels.rst                  the memory partition's taps driving the tree's first level
budget_reference.rst                constraints read on the extracted wires, the hold trim, build s16
signoff_summary.rst                 the flat check's budget verdict and the summary line of make signoff
link_reset_window.rst               link resets decided around a start, the windows W-7, W-8 and W-9
top_clock_spine.rst                 the top's designed clock spine, its balance and its repeat on two views
feedthrough_plan.rst                feedthrough pins and the routes over them, rows by row plan
release_1_1.rst                     the clean make signoff of release 1.1, its verdicts, misses and flat check
bus_slew_eco.rst                    bus pieces over the slew aim by ECO, feedthrough loads, the memory slack
release_1_1_signoff.rst             the clean make signoff of commit b8daab4, release 1.1 of record
exchange_counts.rst                 the reset window cases, the message model and the exchange time, and a prototype
exchange_counts_signoff.rst         the make signoff of commit 4652323, its verdicts and the memory partition's misses
port_buffer_signoff.rst             port buffers, SRAM hold passes, slew splits and bus aims, make signoff of 9b5aa73
return_drain.rst                    acknowledgment after the return, reset drain, empty starts, make signoff of df5898c
==================================  ======================================================================
