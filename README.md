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

The picture shows the top (692.32 x 198.68 um) of the build of release 1.1 (commit b8daab4), with the placed cells
of every level, the SRAMs and register files at their LEF outlines, and the partitions' outlines in white
(`make image-contents`, from the merged GDS). The feedthrough repeaters stand in the memory partition's north band
over its middle column. The placement pictures of earlier builds (`doc/images/<level>_layout.png`) and the routed
pictures of the release 1.0 build (`doc/images/<level>_routed.png`) are in `doc/images/`.

Release 1.1 is commit b8daab4, tagged `v1.1` (`doc/release.rst`); release 1.0 is commit 692f6c8. Release 1.1
passes the far bus bits of the memory partition's outer columns through feedthrough repeaters of that partition,
resolves the link reset windows W-7, W-8 and W-9, clocks the top's own registers from a designed spine, repairs bus
pieces over the slew aim by ECO on the routed top, and ends `make signoff` with one summary line. An earlier build
of the same RTL at commit 56d8c1d was not signed off. In the clean `make signoff` of commit b8daab4 the link and memory partitions read SIGNOFF PASS and the top SIGNOFF OPEN on its electrical item alone, with 2 pins over the slew limit at SS, and the flat check's budget verdict fails, so the summary line reads SIGNOFF SUMMARY FAIL; the design is not signed off, as listed below.

## Targets and results

Every figure below comes from the build of one `make -j2 TOOL_THREADS=7 signoff SIGNOFF_ARGS=--record` of commit
b8daab4 on a clean checkout with an empty build folder and the locked limits beside the checkout (the release
build), unless its row names another run. The run took 144 minutes: the flows 14, the link partition's sign-off 14, the memory partition's 84 and the top's 31, then the project's checks, and its last line reads `SIGNOFF SUMMARY FAIL: hxu_link PASS, hxu_mem PASS, hxu_top OPEN, check-hxu_link pass, check-hxu_mem pass, check-hxu_top pass, flat-final fail, scan-flush pass`. The run is recorded in `runs/release_1_1_signoff.rst`, with
excerpts of the sign-off reports in `runs/signoff/rel_*.txt`. The trials that led to it, on builds of this machine
with the sign-off groups run alone, are in `runs/bus_slew_eco.rst`. Later commits change documents, run records,
the pending list and the cell class report.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Exchange of 448 half-spinors, clean links, fabric stream | at most 300 cycles | 283 cycles | sign-off bench and gate simulation at every level |
| Bank-read issue to flit register | at most 7 cycles | 5 cycles | the same |
| Last beat to halo write, no contention | at most 6 cycles | 5 cycles | the same |
| Link resets around a start (W-7, W-8, W-9) | every edge from 6 before to 6 after | 26 of 26 cases, at once and with the restart 80 cycles later | link_reset_window in the same runs |
| Setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | link +20.6 ps; memory +1.6 ps; top +105.2 ps | whole sign-off of every level |
| Hold at FF, 8 ps uncertainty | WNS >= 0 | link +7.5 ps; memory +5.1 ps; top +8.5 ps | the same |
| Flat setup and hold, every tree propagated, extracted, SS and FF | no negative slack | every crossing met (spinor +202.4 ps, return +203.6 ps, scan +141.1 ps, link ports +110.5 ps; hold +45.8 ps least, scan); inside every level met (top +66.4 ps, memory +49.8 ps, links +33.0 ps; hold +8.1 ps least, links); FLAT TIMING PASS | `make flat-final` in the same run |
| Each partition within its budgets | rows within 885 ps between clock branches, 550 ps at a link port | credits and the scan inputs within; the top's shares of the spinor (404.1 ps), return (318.4 ps) and scan (286.8 ps) crossings over their rows of 285 ps; the top's wire to its registers 612.0 ps against 585 ps; the link ports' top shares 40.5 and 94.3 ps against 30 ps; FLAT BUDGETS FAIL, 6 shares over | the same |
| Insertion delay and skew over every flop and SRAM clock pin | 595 ps, 100 ps | 375.5 ps, 53.2 ps at SS; 256.9 ps, 39.0 ps at FF | the same |
| Partitions' mean register arrivals | within 20 ps | 11.6 ps at SS, 5.1 ps at FF | the same |
| Memory partition's tree at SS | 300 ps | 267.3 to 303.2 ps (skew 35.9 ps) | flow report, final stage |
| Slew at SS, every level and mode | 320 ps | link and memory met; top 2 pins over at SS, `u_mem/ft_z_in[71]` at 341.5 ps and `u_link_y/scan_en` at 308.7 ps against their views' 319.8 and 304.3 ps, none at TT or FF (64 pins up to 454.8 ps in the first build of release 1.1) | sign-off electrical |
| Static IR drop, partitions | 0.5% | link 0.44%; memory 0.20% (VDD) | whole sign-off |
| Static IR drop, top with partitions at their own power | 2.5% | VDD 2.13%, VSS 2.20% (five bump rows on each rail) | the same |
| DRC and LVS of the merged GDS | clean | pass at every level | sign-off |
| Utilization at placement entry | link 54%, memory 52%, within 0.5 point | link 54.15%, memory 52.11% | floorplan check |
| Die area | link 14,650, memory 54,900, top 137,800 um2 | 14,627; 54,886; 137,550 um2 | floorplan, sign-off goals |
| Aspect ratio, channels of the top | about 3.5:1, at most 12 um | 3.48:1, 11.23 to 11.66 um | floorplan check |
| Bus pieces between two drivers | at most 160 um of span | at most 161.0 um; 3 of 6,445 pieces over 320 ps at the flow's extraction, up to 333.9 ps | bus report, final stage |
| Router markers after detailed route | 0 | 0 at every level | flow |
| Sign-off | SIGNOFF PASS at every level | link SIGNOFF PASS and memory SIGNOFF PASS (28 groups each, lock compared); top SIGNOFF OPEN, 28 groups pass and electrical open (`runs/signoff/rel_*.txt`) | `make signoff` of commit b8daab4 |

## Cells by class

`make cells-<level>` counts the placed cells of every stage by the class that the stage gives them. The final
stage of the release build holds the following cells, counted with the class report of the commit after the
release, which counts the memory partition's SRAM delay cells as hold buffers.

| Level | Logic | Clock tree | Hold buffers | Port buffers | Repair buffers | Bus repeaters | Placed cells | Macros |
|---|---|---|---|---|---|---|---|---|
| `hxu_link` (each of 4) | 39,615 | 560 | 3,491 | 889 | 1,040 | 0 | 45,595 | 6 |
| `hxu_mem` | 41,008 | 462 | 6,879 | 2,842 | 6,062 | 0 | 57,253 | 24 |
| `hxu_top` (own cells) | 4,588 | 117 | 1,863 | 1,684 | 1,032 | 3,265 | 12,549 | 5 partitions |

The whole design holds 252,182 placed standard cells and 48 SRAMs and register files, over the 117,000 of the
requirements' estimate. Logic from synthesis is 204,056 of them, the memory partition's 768 feedthrough repeaters
among them; hold buffers for the partitions' -40 ps minimum input delay are the largest growth. The top's bus
repeaters are the plan's 3,066 and the ECO stage's 199 strip repeaters.

## Hand-off

`make handoff` collects, for each partition and the top, the GDS (the top merged with its partitions at their
places and orientations), the LEF abstract, Liberty at SS, TT and FF written one corner a session, the final
netlist, SPEF of each corner and the SDC of both modes, with a manifest of each file's checksum, size, generator and
commit. The views of the release build were not collected; the manifests of earlier builds are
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
corner a session; the link and memory partitions signed off whole (SIGNOFF PASS, lock compared); the far bus bits passed through the memory partition's feedthrough repeaters and
every other bus piece over the slew aim repeated by the routed top's ECO stage, so that the top's slew misses fell
from 1,259 pins (release 1.0) and 64 (the first build of release 1.1) to 2; the memory partition's slack,
with port paths' hold cells trimmed against the reference register that sign-off takes and delay cells at the SRAM
inputs that sign-off clocks later than the flow; the top's own registers and the partition clock pins on a designed
spine; flat timing of every crossing and inside every level with every tree propagated, and the unit's clock
window, insertion delay and mean spread at both corners; the flat check's budget verdict and the sign-off summary
line, each seen to fail on a broken case.

Open, each with its figure and cause in `signoff/pending` and in the run records:

- The top's bus slews (`hxu_top:electrical`): sign-off reads 2 pins over at SS, `u_mem/ft_z_in[71]` at 341.5 ps against the memory view's 319.8 ps and `u_link_y/scan_en` at 308.7 ps against the link view's 304.3 ps, and none at TT or FF. The first ends a piece from a memory bus output to its feedthrough pin, routed 1.92 times its span, whose driver stands inside the memory partition; the routed top's ECO stage keeps such pieces whole. The second is the top's own scan enable, which its repairs aim at the limit itself. Larger feedthrough repeaters and output loads brought the top to one pin in a trial, but failed the memory partition's own electrical and hold checks (`runs/bus_slew_eco.rst`, trial 8).
- The partitions' budgets (`flat_budgets`): with each budget row fitted to its crossing's allowance of 885 ps, the top's shares of the spinor (404.1 ps), return (318.4 ps) and scan (286.8 ps) crossings, its wire to its own registers (612.0 ps against 585 ps) and the link ports' top shares (40.5 and 94.3 ps against 30 ps) are over, FLAT BUDGETS FAIL with 6 shares over (9 in the first build of release 1.1), while every crossing meets with over 110 ps of setup slack. A station beside `u_mem` and the top's status registers placed by their partitions are the fixes left.
- The memory partition's tree (`mem_tree_depth`): 267.3 to 303.2 ps at SS against the plan's 300 ps in the release
  build; sign-off sets no bound on it, and the unit's insertion delay and window are within their limits.
- The early IR estimate (`ir_estimate_top`): 2.55% on VDD and 2.82% on VSS where sign-off read 2.09% and 2.22% on
  build s16; it was not run on the release build (`runs/ir_estimate_midpoint.rst`).

The review table's findings and weaknesses are in `doc/design_review.rst`; W-7, W-8 and W-9 are closed.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's tests, the four-state reset
check (and sees it fail on a broken port gate), the sign-off command's lock, design, bench, coverage and mutant
checks at every level, the link partition's flow through detailed placement with its floorplan check (and sees it
fail on a broken copy), the equivalence check of the placed netlist against the RTL, the scan flush of the placed
link partition (and sees it fail on cut chains), and early sign-off of every level, the top's against the placed
partition views. A trial of `.ci/run` from a clean clone with an empty HOME passed in 18.0 minutes at commit
27b3110 (`ci: 9 passed, 0 failed`), at low priority beside the release build's sign-off runs. Later commits change
documents, run records and the pending list.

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
| `make signoff` | every level rebuilt to GDS and views, signed off whole, then the floorplan, flat timing and scan flush checks (outside CI; for the release build the flows took 14 minutes at `-j2 TOOL_THREADS=7`, the link partition's run 14 minutes, the memory partition's 84 and the top's 31); its last line, SIGNOFF SUMMARY PASS or FAIL, names every level's verdict and every check's result, and the target fails unless every level reads SIGNOFF PASS and every check passes |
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
