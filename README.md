# Cradock-HXU

Cradock-HXU is the halo exchange unit of a lattice QCD torus node, built in ASAP7 at 1.0 GHz. The node fabric
writes site spinors (complex FP16, 384 bits) into the unit and starts an exchange. For each of the four torus
dimensions the unit gathers the sites of the +mu and -mu faces from four banks of SRAM, projects each spinor with
(1 ± gamma_mu) to a half-spinor, frames it as a 256-bit flit with sequence number, acknowledgment and CRC-32, and
sends it on that direction's 64-bit link, keeping 64 flits for go-back-N replay. Checked flits from the eight
neighbours are written to the halo banks, where the fabric reads them. The top `hxu_top` holds four copies of the
link partition `hxu_link` (`u_link_x`, `u_link_y`, `u_link_z`, `u_link_t`) and the memory partition `hxu_mem`
(`u_mem`), with 48 SRAM macros in all.

![The top with its partitions' placed cells (blue) and SRAMs and register files (red)](doc/images/hxu_top_contents.png)

The picture shows the top (692.32 x 198.2 um) of build s16, the build of record below, with the placed cells of
every level, the SRAMs and register files at their LEF outlines, and the partitions' outlines in white (`make
image-contents`, from the merged GDS). The placement pictures of each level of the same build
(`doc/images/<level>_layout.png`, `make image-<level>`; the partitions' are of build umb, whose placed partitions
are the same to the byte) and the routed pictures of the release build
(`doc/images/<level>_routed.png`) are in `doc/images/`.

Release 1.0 is commit 692f6c8, tagged `v1.0` (`doc/release.rst`). Since then the link and memory partitions pass
their whole sign-off, and the top is open on the slew of its far bus bits, listed below.

## Targets and results

Every figure below comes from build s16, made at commit 3a967fb on a copy of build rec2 (the clean `make signoff
-j2 TOOL_THREADS=8` of commit e7bbe66): `make -j2 TOOL_THREADS=8 all` redid every stage whose inputs had changed,
the link partition from its clock tree stage, the memory partition from its floorplan (its placement equal to
build rec2's to the byte) and the top from synthesis. Each level was then signed off by a whole run, partitions
first, and the floorplan, flat timing and scan flush checks were run, as `make signoff` runs them. The top's run
recorded its figures again (`--record`), since its cell area had moved. The runs are recorded in
`runs/budget_reference.rst` and `runs/mem_tap_levels.rst`, with excerpts of the sign-off reports in
`runs/signoff/s16_*.txt`. No clean `make signoff` of commit 3a967fb or later was run. The commits after 3a967fb
change documents, run records, the pending list and the recorded figures only. The figures of build rec2 are in
`runs/clean_signoff.rst` (section 4), and the release build's in `runs/release.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Exchange of 448 half-spinors, clean links, fabric stream | at most 300 cycles | 283 cycles | sign-off bench, RTL and netlists |
| Bank-read issue to flit register | at most 7 cycles | 5 cycles | sign-off bench, RTL and netlists |
| Last beat to halo write, no contention | at most 6 cycles | 5 cycles | sign-off bench, RTL and netlists |
| Setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | link +13.8 ps; memory +3.7 ps; top +47.8 ps | whole sign-off of every level |
| Hold at FF, 8 ps uncertainty | WNS >= 0 | link +7.3 ps; memory +5.4 ps; top +8.2 ps | the same |
| Flat setup and hold, every tree propagated, extracted, SS and FF | no negative slack | every crossing met (spinor +29.3 ps, return +107.1 ps, scan +125.4 ps, link ports +55.1 ps; hold +44.4 ps least, link ports); inside every level met (top +25.9 ps, memory +15.9 ps, links +28.0 ps; hold +7.8 ps least, top); FLAT TIMING PASS | `make flat-final` |
| Each partition within its budgets | shares of 300, 370 and 300 ps | sources within; destinations up to 387.0 ps (return) and top wires up to 560.3 ps (spinor) and 698.5 ps (partition outputs to the top's registers) over; the scan port inputs' top share (28.0 ps) has no budget; FLAT BUDGETS FAIL | `make flat-final`, bus plan section 5 |
| Insertion delay and skew over every flop and SRAM clock pin | 595 ps, 100 ps | 481.2 ps, 54.0 ps at SS; 317.7 ps, 34.4 ps at FF | `make flat-final` |
| Partitions' mean register arrivals | within 20 ps | 10.3 ps at SS, 9.4 ps at FF | `make flat-final` |
| Memory partition's tree at SS | 300 ps | 262.4 to 299.8 ps (skew 37.4 ps) | flow report, final stage |
| Slew at SS, every level and mode | 320 ps | link and memory met; top 1,259 pins over at SS (1,090 at TT, 1,025 at FF), up to 1,038 ps, on the far bus bits | sign-off electrical |
| Static IR drop, partitions | 0.5% | link 0.44% (VDD), 0.43% (VSS); memory 0.24%, 0.23% | whole sign-off |
| Static IR drop, top with partitions at their own power | 2.5% | VDD 2.09%, VSS 2.22% (five bump rows on each rail); unit power 357.4 mW | whole sign-off of the top |
| DRC and LVS of the merged GDS | clean | DRC and LVS pass at every level, the top on its merged GDS | whole sign-off of every level |
| Utilization at placement entry | link 54%, memory 52%, within 0.5 point | link 54.12%, memory 51.97% (placed 55.0% and 53.4%) | floorplan check |
| Die area | link 14,650, memory 54,900, top 137,800 um2 | 14,627; 54,886; 137,218 um2 | floorplan, sign-off goals |
| Aspect ratio, channels of the top | about 3.5:1, at most 12 um | 3.49:1, 11.23 to 11.66 um | floorplan check |
| Router markers after detailed route | 0 | 0 at every level | flow |
| Scan shift through every chain | no broken chain | 8 chains at every level, 5,453 to 5,459 flops through the unit, x, y, mem, z, t, then the top's own flops | `make scan-flush` |
| Sign-off | SIGNOFF PASS at every level | link: SIGNOFF PASS (28 groups and lock, `runs/signoff/s16_hxu_link.txt`); memory: SIGNOFF PASS (28 groups and lock, `runs/signoff/s16_hxu_mem.txt`); top: SIGNOFF OPEN (28 groups pass, levels, slack, IR, DRC and LVS of the merged GDS among them; electrical listed), its figures recorded by that run (`runs/signoff/s16_hxu_top.txt`) | whole sign-off of every level |

## Cells by class

`make cells-<level>` counts the placed cells of every stage by the class that the stage gives them. The final
stage of build s16 holds the following cells.

| Level | Logic | Clock tree | Hold buffers | Port buffers | Repair buffers | Bus repeaters | Placed cells | Macros |
|---|---|---|---|---|---|---|---|---|
| `hxu_link` (each of 4) | 39,506 | 279 | 3,859 | 839 | 1,258 | 0 | 45,741 | 6 |
| `hxu_mem` | 41,022 | 502 | 5,824 | 2,928 | 4,686 | 0 | 54,962 | 24 |
| `hxu_top` (own cells) | 4,587 | 134 | 2,468 | 1,684 | 1,605 | 2,419 | 12,897 | 5 partitions |

The whole design holds 250,823 placed standard cells and 48 SRAMs and register files, over the 117,000 of the
requirements' estimate. Logic from synthesis is 203,633 of them; hold buffers for the partitions' -40 ps minimum
input delay are the largest growth.

## Hand-off

`make handoff` collects, for each partition and the top, the GDS (the top merged with its partitions at their
places and orientations), the LEF abstract, Liberty at SS, TT and FF written one corner a session, the final
netlist, SPEF of each corner and the SDC of both modes, with a manifest of each file's checksum, size, generator and
commit (`runs/handoff_manifests.txt` for the release build, `runs/handoff_manifests_rec2.txt` for build rec2, `runs/handoff_manifests_s16.txt` for build s16). Every Liberty view rests on the SRAMs' and register
files' typical-only models, derated 10% each way, so every timing figure of a path through a macro, and the
partitions' and the top's macro power and IR drop, are estimates. The top's sign-off checks each partition's LEF
and Liberty against its layout in its macros and corners groups. The bus plan with its budgets is
`doc/bus_plan.rst`, and the integration notes are `doc/integration.rst`.

## What is closed and what is open

Closed: the specification, interface, bus plan and integration notes in `doc/`, with the review table; the
reference model and the Murphi models of the link protocol; the RTL of every level with all 48 SRAMs; the
testbench, whose nine runs of the release pass at every level on the RTL and the netlists; constraints of both
modes at every level; scan chains at every level, flushed on the final netlists, with the top's chain order as the
RTL wires it; every level at the outline that its starting utilization gives, routed with 0 router markers to GDS,
with LEF and Liberty views one corner a session; the link partition and the memory partition signed off whole
(SIGNOFF PASS, recorded); the memory partition's input window, closed by holding the return bus and the spinor
credits at their source, and its designed tree within the plan's 300 ps, each tap driving the tree builder's first
level; the port budgets counted from the register that sign-off chooses, the constraints being read again once the
wires are estimated or extracted, and hold cells that a path under the setup margin no longer needs made faster in
the ECO stage; flat timing of every crossing and inside every level with every tree propagated, and the unit's
clock window, insertion delay and mean spread at both corners (FLAT TIMING PASS, FLAT CLOCK PASS); the top's scan
pins where its chains enter and leave; far bus pieces that miss setup, mended by strip repeaters in the ECO stage;
the top's sign-off on every item but its electrical one, slack, IR drop, DRC and LVS of the merged GDS and levels
among them (SIGNOFF OPEN, recorded); the hand-off views of every level (of the release build and of builds rec2
and s16).

Open, each with its figure and cause in `signoff/pending` and in the run records:

- Link resets around a start (bench OPEN at every level): the testbench run link_reset_window decides a
  partner's init request at each edge from 6 before to 6 after a start leaves the write queue, on a link UP and
  on one DOWN and never started. On the RTL of the release it fails in the windows W-7 (the partner never
  receives the face) and W-8 (flits of the lost exchange reach the partner ahead of the restarted walk), and its
  run with the restart held 80 cycles also fails in W-9 (the restart never reaches done). The fixes belong to
  the RTL (`runs/link_reset_window.rst`, `doc/design_review.rst`, section 6).

- The top's bus slews (SIGNOFF OPEN on electrical): 786 bus bits from the far slice columns of `u_mem` have no
  repeater site within 215 um, and sign-off reads 1,259 pins over 320 ps at SS, up to 1,038 ps (1,199 on build
  rec2). Far pieces that the router lengthened until they missed setup get a repeater in the north strip from the
  ECO stage (six on this build; on build rec one bit, routed 513 um for a 281 um span, had missed by 11.7 ps in the
  flow and 14.7 ps in sign-off, `runs/bus_strip_eco.rst`), but the strip holds a handful of repeaters, not the 786 bits'. The channel plan,
  north-strip repeaters, memory pins grouped by destination, wide wire and the far pins on the memory partition's
  south edge have each missed; the last broke the memory partition's own timing (-228.7 ps at global route,
  `runs/far_bits_south.rst`). The bits need a driver over the memory partition: repeater sites inside it or
  feedthrough ports that it buffers (`doc/bus_plan.rst`, section 6). The top's timing over these bits rests on
  the router's layers: far pieces of the same span reached 491 to 1,197 ps of slew, and the top's flow missed by
  up to 95 ps on one build of these views (`runs/partition_closure.rst`).
  A sixth trial, kept on the branch `mid-pins` and not in this build, grouped the memory pins by destination
  within 205 um of their side's edge: both levels routed clean and met timing in the flow, and sign-off's
  electrical check on that top read 543 pins over at SS, up to 671 ps, all on pieces within 215 um that the router
  detoured (`runs/mid_pins.rst`). Its whole sign-off was not run. A seventh trial split that middle band at the
  partition's centre, so that no far bit lay more than 154 um from its channel; the memory partition's own global
  route then stopped on congestion, 2,403 nets across the edge of its west half against 2,488 tracks. An eighth
  trial kept the grouped pins and changed the top alone: its sites beside `u_mem` stand at the depth of each bit's
  track, longest spans nearest the edge, and the north strip over `u_mem` is closed to M2 to M4. Sign-off's
  electrical check on that top read 178 pins over at SS (103 at TT, 77 at FF), up to 484 ps, on pieces routed 250
  to 350 um; its memory partition misses sign-off setup by 11.8 ps on its fabric write inputs, and the bus loads
  of its plan differ from the committed ones, so it was not taken in (`runs/mid_pins.rst`, section 7).
- The partitions' budgets: the measured shares do not fit one budget of 970 ps (`doc/bus_plan.rst`, section 5.1),
  so the flat check's budget report is over on the top wires and destinations, while every crossing meets. The
  return budget and hold moved to their source, output budgets counted from the unit's mean register and strip
  repeaters on the far pieces have each been tried; the far bits' top wire takes what the other shares leave.
  The flat check's budget verdict reads FLAT BUDGETS FAIL on build s16, so `make flat-final` and `make signoff`
  fail until the budgets are derived again and met (run record Flat budget verdict and sign-off summary).
- The top's tree builds the tree of its own registers about 420 ps deep even with the partitions off it, and
  its depth moves between builds (456 to 506 ps of insertion delay); trunks for the partitions alone did not
  change that (`runs/far_bits_south.rst`, section 4).
- The early IR estimate, fed at the midpoint of each partition supply pin as sign-off feeds it, reads 2.55% on VDD
  and 2.82% on VSS where sign-off reads 2.09% and 2.22% (build s16), so `make ir-estimate` fails on a grid that
  sign-off passes. On build rec2 the two agreed within 1.4 mV at the top's own cells, and at the partitions' pins
  the estimate read 16.5 to 17.9 mV against 13.5 to 14.7 mV. Two trials on the upper grid, its via arrays split into sub-arrays and
  its M8 and M9 straps drawn five across their width, left the figures unchanged or raised them by up to 0.6 mV;
  the node currents differ most below M7 (`runs/ir_estimate_midpoint.rst`, sections 5 and 6).

The review table's weaknesses are in `doc/design_review.rst`, among them two link reset windows around a start
that the RTL resolves wrongly (W-7, W-8), found by reading the RTL and not covered by any bench case.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's tests, the four-state reset
check (and sees it fail on a broken port gate), the sign-off command's lock, design, bench, coverage and mutant
checks at every level, the link partition's flow through detailed placement with its floorplan check (and sees it
fail on a broken copy), the equivalence check of the placed netlist against the RTL, the scan flush of the placed
link partition (and sees it fail on cut chains), and early sign-off of every level, the top's against the placed
partition views. A trial of `.ci/run` from a clean clone with an empty HOME passed in 18.5 minutes at commit
3a967fb (`ci: 9 passed, 0 failed`), with the memory partition's whole sign-off running beside it; one at commit
1b5c19d alone took 17.2 minutes. Later commits change documents only.

The sign-off command `signoff` is a required tool; only its SIGNOFF PASS signs a level off. The tools that run
each flow step, and their versions, are listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the checks above |
| `make place-<level>` | synthesis and layout of `hxu_link`, `hxu_mem` or `hxu_top` through detailed placement |
| `make reports-<level>`, `make image-<level>` | placement reports and the layout picture |
| `make check-<level>`, `make check-broken-<level>` | the floorplan check of a placed level, and its broken cases |
| `make finish-<level>`, `make gds-<level>`, `make views-routed-<level>` | clock tree, repair, routing, the ECO stage on the routed database, fill, final database, GDS, and LEF and Liberty views one corner a session |
| `make handoff` | the hand-off views of every level (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes) with a manifest |
| `make freeze-report` | cell, flop and area counts of every level and the outlines at the target utilization |
| `make scan-flush`, `make scan-flush-broken` | the scan shift flush of every chain of every level on the final netlists |
| `make flat-final`, `make flat-final-broken` | flat timing, insertion delay, skew and the partitions' mean arrivals on the final netlists and extracted parasitics, and the budget verdict (FLAT BUDGETS), which fails on a crossing share over its budget or without one |
| `make flat-budgets-broken` | the flat check with one budget lowered under its measured share, which must read FLAT BUDGETS FAIL |
| `make flat-timing`, `make ir-estimate` | flat timing across the placed levels, early IR estimate of the top |
| `make bump-sources` | the top's bump feed points for sign-off, from its routed grid, into the build folder (`make signoff` passes them with `-D bumps`) |
| `make image-contents` | the top's picture with every level's placed cells and macros, from the merged GDS |
| `make model` | the Murphi models of the link protocol (outside CI; needs the Debian package rumur) |
| `make signoff` | every level rebuilt to GDS and views, signed off whole, then the floorplan, flat timing and scan flush checks (outside CI; 159 minutes for the release build at `-j2`); its last line, SIGNOFF SUMMARY PASS or FAIL, names every level's verdict and every check's result, and the target fails unless every level reads SIGNOFF PASS and every check passes |
| `make signoff-summary-broken` | the summary on saved sign-off reports (`SUMMARY_RUNS`) with the top's verdict OPEN, unreadable, missing or stale, and a failed check |
| `make cells-<level>` | placed cells by class at every stage of a build |

Required tools: the installed `signoff` command, which is the project's sign-off; the synthesis, layout, simulation
and equivalence tools listed with their versions in `tools/README.rst`; OpenROAD for pictures; Verilator; Python 3
with NumPy and pytest. build/ holds every generated result and is never committed. A whole sign-off run can judge
another build folder with `-D build=FOLDER`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs and clock gates behind wrappers |
| `tb/` | the testbench `hxu_tb` and the macro models for simulation |
| `model/` | the reference model, its tests and the Murphi link models |
| `doc/` | specification, interface, design review, integration notes |
| `constraints/` | SDC of every level and mode |
| `flow/` | the layout stages and the settings of each level |
| `tools/` | the tool layer: make include, synthesis script, equivalence job, versions |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | the run table, the records of the runs that decided something, excerpts of the sign-off reports (`runs/signoff/`) and the freeze report |
| `checks/` | flat timing and clock arrivals across the levels, the IR estimate, the bump feed points, the sign-off summary |
| `tests/` | the four-state check, the floorplan check, the scan flush and their cases |
