.. ============================================================================
.. clean_signoff.rst: make signoff on a clean checkout, and the top built again on its partitions
.. ============================================================================

=====================================================================
Clean make signoff, and the top's scan pins
=====================================================================

1. Run
======

``make signoff TOOL_THREADS=8`` ran on a clean clone of commit 8775e0c (build clean), from synthesis of every
level, started at 16:48. The partitions came out the same as build fb4 to the byte: the link partition's netlist,
its global placement, global and detailed routes, and the memory partition's ECO and final databases have the same
checksums, and so do the partitions' models that the top reads. Their whole sign-off runs read as before:

.. code-block:: text

   SIGNOFF PASS hxu_link: 29 passed   setup +11.6 ps, hold +3.8 ps, IR 0.44%, 54.7 mW   (runs/signoff/clean_hxu_link.txt)
   SIGNOFF PASS hxu_mem: 29 passed    setup +8.9 ps, hold +0.18 ps, IR 0.24%, 132.0 mW  (runs/signoff/clean_hxu_mem.txt)

The builds of all three levels were done at 17:14, the link partition's sign-off at 17:35 and the memory
partition's at 18:25.

The top did not come out the same. Its synthesis read the partitions' current SS models and wrote a netlist other
than build fb4's, whose top had been synthesized on earlier partition models: the synthesis stage was redone only
when the partitions' abstracts changed, not their models. Commit ae1806d makes the models inputs of that stage.
The clean top's flow ended at -5.2 ps of setup, and sign-off's slack group on it (run alone while the memory
partition's sign-off ran) read:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.00922 ns (at least 0), scan_in[0] to u_link_x/scan_in[0]; 1 of 7083 endpoints miss

The scan ports had no place in the top's pin plan, and the pin placer had put them at south centre beside the
clock, so ``scan_in[0]`` ran 134 ps of buffered wire to ``u_link_x`` at the west end. The make was stopped at the
top's whole sign-off, since its result was known to fail.

2. Fixes and trials on the top
==============================

All on the partitions of build clean, in a build of their own (build fix), eight threads.

=====================================================  ==============  ==============  ===========================
Top                                                    Flow setup      Sign-off slack  Outcome
                                                       (ps)            (ps)
=====================================================  ==============  ==============  ===========================
scan pins at south centre (clean make, commit          -5.2            -9.2            scan_in[0] misses
8775e0c)
scan inputs under u_link_x, outputs under u_link_t     -11.7           -14.7           one far bus bit misses
(commits 2e316b3, dfe4d31)
as above, M2 to M4 closed in the north strip over      n/r             n/r             global route stopped
u_mem (not committed)
=====================================================  ==============  ==============  ===========================

With the scan pins where the chains enter and leave, the scan paths meet (the next worst path in the flow,
``scan_out[4]``, +7.1 ps). The one endpoint that misses is a far bus bit, ``u_mem/spn_y_data[371]`` to
``u_link_y``: its first piece, from the memory pin to its channel repeater, was routed 512.9 um for a 280.5 um span
(1,151 ps of slew), mostly on M6 and M7. Bus nets are held from repair, so no stage can fix it, and the far bits'
delays follow their routes from build to build; build fb4's top, on the same sources, met at +14.5 ps. The north
strip closed to M2 to M4, which helped the depth plan's trial (run record Memory partition bus pins grouped by
destination, section 7), stopped the global route on this top with the memory pins over their columns:

.. code-block:: text

   [WARNING GRT-9012] 15% of the die asks for more than detailed routing can fill, up to 165% near (296.4, 181.3) um.
   [ERROR GRT-0116] Global routing finished with congestion.

3. Build of record
==================

Build fix (the partitions of build clean, the top of commit dfe4d31) is the build of record from here: every level
of it comes from committed files by ``make``. ``hxu_top:slack`` joins the pending list with its figure and cause.
The top's whole sign-off on it (``signoff run signoff/hxu_top.toml -D build=... -D bumps=...``) was cut off by
the machine's shutdown before its drc, levels and record groups; by then electrical (1,201 pins over at SS) and
slack (-14.7 ps, the far bit below) read OPEN and every other group through lvs had passed, the IR drop at 2.09%
(VDD) and 2.21% (VSS). Its log was lost with the machine, so no excerpt stands in ``runs/signoff/``. The project's
checks on the same build read:

.. code-block:: text

   flat timing: spn crossing -23.8 ps at SS (the same far bit), inside the top +15.6 ps, inside u_mem +14.3 ps,
                inside the link partitions +33.9 ps; hold +2.3 ps least (inside the top)
   clock: insertion 494.1 ps and skew 56.4 ps at SS, 329.5 ps and 33.9 ps at FF; mean spread 17.4 and 7.0 ps;
          FLAT CLOCK PASS; FLAT TIMING FAIL (the crossing, and budgets over by up to 253.0 ps)
   scan flush: PASS at hxu_link hxu_mem hxu_top
   floorplan checks: PASS at every level

The build of commit 66647a4 with the top of commit d0128ee (build umb, run record Top repair with output budgets
counted from the unit's mean register) read SIGNOFF OPEN on electrical alone and FLAT TIMING PASS, but its top's
netlist came from earlier partition models and cannot be made again from the committed files.

4. Make signoff on a new machine, with strip repeaters
======================================================

The machine that held builds clean and fix was replaced, and every build folder went with it. ``make signoff -j2
TOOL_THREADS=8`` then ran on a clean clone of commit e7bbe66 (build rec2), which adds the ECO's strip repeaters
(run record Strip repeaters on far bus pieces that miss setup, by ECO) and writes GDS without timestamps. Every level
was built from synthesis in about 25 minutes. A first make of commit b4510c2 on the new machine (build rec) had
reproduced build fix's flow figures (the top's final stage -11.7 ps at SS, hold +8.8 ps at FF) before it was
stopped in the memory partition's sign-off for this one.

The partitions' whole runs read the same as in build clean, group for group and figure for figure:

.. code-block:: text

   SIGNOFF PASS hxu_link: 29 passed   setup +11.6 ps, hold +3.8 ps, 54.7 mW   (runs/signoff/rec2_hxu_link.txt)
   SIGNOFF PASS hxu_mem: 29 passed    setup +8.9 ps, hold +0.18 ps, 132.0 mW  (runs/signoff/rec2_hxu_mem.txt)

The top's figures moved with the strip repeaters, and sign-off's record group compares them with
``runs/signoff.csv``. Its run from the make was stopped as it started, and the same command ran at once with
``--record`` added on the same build (``make signoff SIGNOFF_ARGS=--record`` does this from commit 3d7e36e on).
The make went on with the project's checks meanwhile:

.. code-block:: text

   floorplan check: PASS (hxu_link, hxu_mem, hxu_top)
   func  spn          1588 paths  setup +26.1 ps  hold +139.9 ps
   func  ret           812 paths  setup +96.7 ps  hold +148.8 ps
   func  scan           48 paths  setup +118.6 ps hold +39.6 ps
   func  link         1056 paths  setup +60.2 ps  hold +36.6 ps
   func  inside top   3713 paths  setup +19.2 ps  hold +2.3 ps
   func  inside u_mem 22109 paths setup +14.3 ps  hold +11.9 ps
   func  inside u_link_* 15776 paths each, setup +33.9 ps, hold +8.1 ps
   ss  insertion 494.1 ps, skew 56.4 ps, spread of the partitions' mean arrivals 17.4 ps
   ff  insertion 329.5 ps, skew 33.9 ps, spread 7.0 ps
   FLAT CLOCK PASS
   Budgets: a share is over its budget by up to 253.0 ps, beyond the tolerance of 0 ps.
   FLAT TIMING PASS
   scan: 8 passed, 0 failed (chains of 5,453 to 5,459 flops); scan: PASS at hxu_link hxu_mem hxu_top

The spinor crossing, -23.8 ps on build fix, meets at +26.1 ps, and ``flat_spn_far_bit`` leaves the pending list.
The budget report still finds the shares over their budgets that ``flat_budgets`` lists.

The top's whole run with ``--record`` on build rec2 read:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 1199 pins over; worst bus_repeater_channel1626/A 1.055 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed    (VDD 14.6 mV, 2.09%; VSS 15.5 mV, 2.21%; 357.7 mW with the partitions)
   PASS  lvs          7 of 7 items passed
   PASS  drc, levels, goals
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.050096 hold_slack_ns=0.00852 synth_cells=4565 wire_length_um=1.0774e+06
   SIGNOFF OPEN hxu_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt,
   faults, record

(``runs/signoff/rec2_hxu_top.txt``.) Setup at SS is +50.1 ps on ``u_mem/spn_z_data[70]`` to ``u_link_z``, where the
flow's final stage reads +14.6 ps on another endpoint. ``hxu_top:slack`` left the pending list with the ECO; the
electrical row's figures are those of this run. Build rec2 is the build of record. The top's final stage holds
13,486 placed cells (4,565 logic, 135 clock tree, 3,412 hold buffers, 1,684 port buffers, 1,275 repair buffers,
2,415 bus repeaters, two of them in the strip), and the whole design 249,759.

``make handoff TOOL_THREADS=8`` on build rec2 then collected the GDS, LEF, Liberty at SS, TT and FF, final netlist,
SPEF and SDC of both modes of every level without building anything again; its manifests, each naming commit e7bbe66
without changes in the checkout, stand in ``runs/handoff_manifests_rec2.txt``.
