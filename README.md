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

The picture shows the top (692.32 x 198.68 um) of the release 1.1 build, with the placed cells of every level, the
SRAMs and register files at their LEF outlines, and the partitions' outlines in white (`make image-contents`, from
the merged GDS). The feedthrough repeaters stand in the memory partition's north band over its middle column. The placement pictures of earlier builds (`doc/images/<level>_layout.png`) and the routed pictures of the
release 1.0 build (`doc/images/<level>_routed.png`) are in `doc/images/`.

Release 1.1 is commit 56d8c1d, tagged `v1.1` (`doc/release.rst`); release 1.0 is commit 692f6c8. Release 1.1
passes the far bus bits of the memory partition's outer columns through feedthrough repeaters of that partition,
resolves the link reset windows W-7, W-8 and W-9, clocks the top's own registers from a designed spine, and ends
`make signoff` with one summary line. It is not signed off: the memory partition misses setup by 0.9 ps on one
scan input path, and the top's bus slews are open on 64 pins, as listed below.

## Targets and results

Every figure below comes from the build of one `make -j2 TOOL_THREADS=8 signoff` of commit 56d8c1d on a clean
checkout with an empty build folder and the locked limits beside the checkout (the release 1.1 build). The run
rebuilt every level from the RTL in 25 minutes and signed the link partition off whole with its lock group
compared. When this work session ended, the memory partition's run had finished every group but four constraint
audits (clocks, constrained, exceptions, sdc), which were still running after more than 100 minutes, and the top's
whole run, the summary line and the project's checks had not started. The top's groups were therefore run alone
with `--only` on the same build, every group but those four audits and the coverage and mutant checks (its drc,
levels, goals and record were still running at the end), and the floorplan, flat timing and scan flush checks were
run by hand on it. The runs are recorded in `runs/release_1_1.rst`, with excerpts of the sign-off reports in
`runs/signoff/r11_*.txt`. Later commits change documents, run records, the pending list and the flat check, whose
fix is described in the run record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Exchange of 448 half-spinors, clean links, fabric stream | at most 300 cycles | 283 cycles | sign-off bench and gate simulation at every level |
| Bank-read issue to flit register | at most 7 cycles | 5 cycles | the same |
| Last beat to halo write, no contention | at most 6 cycles | 5 cycles | the same |
| Link resets around a start (W-7, W-8, W-9) | every edge from 6 before to 6 after | 26 of 26 cases, at once and with the restart 80 cycles later | link_reset_window in the same runs |
| Setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | link +10.2 ps; memory -0.9 ps on one scan input path, 1 of 23,346 endpoints; top +73.2 ps | whole sign-off of the link and memory partitions; the top's slack group alone |
| Hold at FF, 8 ps uncertainty | WNS >= 0 | link +6.5 ps; memory +4.9 ps; top +8.7 ps | the same |
| Flat setup and hold, every tree propagated, extracted, SS and FF | no negative slack | every crossing met (spinor +186.5 ps, return +135.2 ps, scan +130.5 ps, link ports +94.6 ps; hold +40.1 ps least, link ports); inside every level met (top +36.3 ps, memory +35.9 ps, links +20.9 ps; hold +8.1 ps least, links); FLAT TIMING PASS | `make flat-final` at commit 01a0179 on the build's final levels |
| Each partition within its budgets | rows within 885 ps between clock branches, 550 ps at a link port | credits and scan within; spinor 197.2, 373.5 and 323.4 ps and return 236.7, 370.2 and 314.3 ps over their rows of 300, 285 and 300 ps; the top's wire to its registers 694.6 ps against 585 ps; link ports' top share 93.1 ps against 30 ps; FLAT BUDGETS FAIL, 9 shares over | the same |
| Insertion delay and skew over every flop and SRAM clock pin | 595 ps, 100 ps | 381.8 ps, 43.5 ps at SS; 260.9 ps, 34.9 ps at FF | the same |
| Partitions' mean register arrivals | within 20 ps | 2.3 ps at SS, 6.0 ps at FF | the same |
| Memory partition's tree at SS | 300 ps | 270.3 to 307.3 ps (skew 37.1 ps) | flow report, final stage |
| Slew at SS, every level and mode | 320 ps | link and memory met; top 64 pins over at SS (18 at TT, 9 at FF), up to 454.8 ps (1,259 pins up to 1,038 ps in build s16) | sign-off electrical; the top's with `--only` |
| Static IR drop, partitions | 0.5% | link 0.44%; memory 0.20% (VDD) | whole sign-off |
| Static IR drop, top with partitions at their own power | 2.5% | VDD 2.06%, VSS 2.21% (five bump rows on each rail) | the top's ir group alone |
| DRC and LVS of the merged GDS | clean | link and memory pass; top LVS passes, its DRC was still running at the end of the session | sign-off; the top's groups alone |
| Utilization at placement entry | link 54%, memory 52%, within 0.5 point | link 54.08%, memory 52.11% | floorplan check |
| Die area | link 14,650, memory 54,900, top 137,800 um2 | 14,627; 54,886; 137,550 um2 | floorplan, sign-off goals |
| Aspect ratio, channels of the top | about 3.5:1, at most 12 um | 3.48:1, 11.23 to 11.66 um | floorplan check |
| Bus pieces between two drivers | at most 160 um of span | at most 161 um; 92 of 6,112 pieces over 320 ps at the flow's extraction | bus report, final stage |
| Router markers after detailed route | 0 | 0 at every level | flow |
| Sign-off | SIGNOFF PASS at every level | link: SIGNOFF PASS (29 groups and lock); memory: every group that finished passes but slack, its four constraint audits still running at the end of the session; top: electrical open, and the 19 other groups run alone pass (slack, IR, LVS, gate simulation, equivalence and bench among them), while its DRC, levels, goals and record were still running and its constraint audits, coverage and mutants were not run (`runs/signoff/r11_hxu_top.txt`) | `make signoff` at commit 56d8c1d, with the top's groups run alone beside it |

## Cells by class

`make cells-<level>` counts the placed cells of every stage by the class that the stage gives them. The final
stage of the release 1.1 build holds the following cells.

| Level | Logic | Clock tree | Hold buffers | Port buffers | Repair buffers | Bus repeaters | Placed cells | Macros |
|---|---|---|---|---|---|---|---|---|
| `hxu_link` (each of 4) | 39,487 | 538 | 3,632 | 889 | 1,154 | 0 | 45,700 | 6 |
| `hxu_mem` | 41,251 | 474 | 6,851 | 2,973 | 4,331 | 0 | 55,880 | 24 |
| `hxu_top` (own cells) | 4,581 | 117 | 1,774 | 1,684 | 1,118 | 2,932 | 12,206 | 5 partitions |

The whole design holds 250,886 placed standard cells and 48 SRAMs and register files, over the 117,000 of the
requirements' estimate. Logic from synthesis is 203,780 of them, the memory partition's 768 feedthrough repeaters
among them; hold buffers for the partitions' -40 ps minimum input delay are the largest growth.

## Hand-off

`make handoff` collects, for each partition and the top, the GDS (the top merged with its partitions at their
places and orientations), the LEF abstract, Liberty at SS, TT and FF written one corner a session, the final
netlist, SPEF of each corner and the SDC of both modes, with a manifest of each file's checksum, size, generator and
commit. The views of the release 1.1 build were not collected; the manifests of earlier builds are
`runs/handoff_manifests*.txt`. Every Liberty view rests on the SRAMs' and register
files' typical-only models, derated 10% each way, so every timing figure of a path through a macro, and the
partitions' and the top's macro power and IR drop, are estimates. The top's sign-off checks each partition's LEF
and Liberty against its layout in its macros and corners groups. The bus plan with its budgets is
`doc/bus_plan.rst`, and the integration notes are `doc/integration.rst`.

## What is closed and what is open

Closed: the specification, interface, bus plan and integration notes in `doc/`, with the review table; the
reference model and the Murphi models of the link protocol; the RTL of every level with all 48 SRAMs, frozen at
commit 56d8c1d; the testbench, whose eleven runs pass at every level on the RTL and the netlists, the link reset
windows among them; constraints of both modes at every level; scan chains at every level; every level at the
outline that its starting utilization gives, routed with 0 router markers to GDS, with LEF and Liberty views one
corner a session; the link partition signed off whole (SIGNOFF PASS); the far bus bits passed through the memory
partition's feedthrough repeaters, so that every bus piece spans at most 161 um and the top's slew misses fell
from 1,259 pins to 64; the top's own registers and the partition clock pins on a designed spine, whose insertion
delay and partition means repeat within 3.7 ps between builds on different partition views; flat timing of every
crossing and inside every level with every tree propagated (FLAT TIMING PASS), and the unit's clock window,
insertion delay and mean spread at both corners (FLAT CLOCK PASS); the flat check's budget verdict and the sign-off
summary line, each seen to fail on a broken case.

Open, each with its figure and cause in `signoff/pending` and in the run records:

- The top's bus slews (`hxu_top:electrical`): sign-off reads 64 pins over 320 ps at SS (18 at TT, 9 at FF), up to
  454.8 ps, on pieces of 123 to 161 um of span that the router took 1.1 to 2.3 times that long, beyond the 1.5 times
  that the plan's 160 um limit allows for. Fifty of the 92 pieces that the flow's report finds over start at an
  output of the memory partition, whose bus output loads assume 1.15 times the span (`runs/release_1_1.rst`,
  section 4; `doc/bus_plan.rst`, section 4.1).
- The memory partition's setup (`hxu_mem:slack`): one scan input path in func, `scan_in[7]` behind four hold cells,
  is 0.9 ps short at SS in sign-off while the flow reads the partition at +10.4 ps against another reference
  register; a 15 ps ECO margin (commit 600cadf, reverted) left it 0.7 ps short.
- The partitions' budgets (`flat_budgets`): with each budget row fitted to its crossing's allowance of 885 ps, the
  measured spinor (894 ps) and return (921 ps) shares, the top's wire to its own registers (694.6 ps against
  585 ps) and the link ports' top share (93.1 ps against 30 ps) are over, FLAT BUDGETS FAIL, while every crossing
  meets with over 90 ps of setup slack. A station beside `u_mem` and the top's status registers placed by their
  partitions are the fixes left.
- The early IR estimate (`ir_estimate_top`): 2.55% on VDD and 2.82% on VSS where sign-off read 2.09% and 2.22% on
  build s16; it was not run on the release 1.1 build (`runs/ir_estimate_midpoint.rst`).

The review table's findings and weaknesses are in `doc/design_review.rst`; W-7, W-8 and W-9 are closed.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's tests, the four-state reset
check (and sees it fail on a broken port gate), the sign-off command's lock, design, bench, coverage and mutant
checks at every level, the link partition's flow through detailed placement with its floorplan check (and sees it
fail on a broken copy), the equivalence check of the placed netlist against the RTL, the scan flush of the placed
link partition (and sees it fail on cut chains), and early sign-off of every level, the top's against the placed
partition views. A trial of `.ci/run` from a clean clone with an empty HOME passed in 23.4 minutes at commit
56d8c1d (`ci: 9 passed, 0 failed`), at low priority beside the release 1.1 build's sign-off runs; one at commit
3a967fb alone took 18.5 minutes. Later commits change documents, run records, the pending list and the flat
check, whose own run on the release 1.1 build is described in `runs/release_1_1.rst`.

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
| `make flat-budgets-broken` | the flat check with one budget lowered under its measured share and every other row raised over its crossing's allowance, which must read FLAT BUDGETS FAIL on both |
| `make flat-timing`, `make ir-estimate` | flat timing across the placed levels, early IR estimate of the top |
| `make bump-sources` | the top's bump feed points for sign-off, from its routed grid, into the build folder (`make signoff` passes them with `-D bumps`) |
| `make image-contents` | the top's picture with every level's placed cells and macros, from the merged GDS |
| `make model` | the Murphi models of the link protocol (outside CI; needs the Debian package rumur) |
| `make signoff` | every level rebuilt to GDS and views, signed off whole, then the floorplan, flat timing and scan flush checks (outside CI; for the release 1.1 build the flows took 25 minutes at `-j2`, the link partition's run 16 minutes, and the memory partition's run had not finished after 115 minutes); its last line, SIGNOFF SUMMARY PASS or FAIL, names every level's verdict and every check's result, and the target fails unless every level reads SIGNOFF PASS and every check passes |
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
