# Cradock-HXU

Cradock-HXU is the halo exchange unit of a lattice QCD torus node, built in ASAP7 at 1.0 GHz. The node fabric
writes site spinors (complex FP16, 384 bits) into the unit and starts an exchange. For each of the four torus
dimensions the unit gathers the sites of the +mu and -mu faces from four banks of SRAM, projects each spinor with
(1 ± gamma_mu) to a half-spinor, frames it as a 256-bit flit with sequence number, acknowledgment and CRC-32, and
sends it on that direction's 64-bit link, keeping 64 flits for go-back-N replay. Checked flits from the eight
neighbours are written to the halo banks, where the fabric reads them. The top `hxu_top` holds four copies of the
link partition `hxu_link` (`u_link_x`, `u_link_y`, `u_link_z`, `u_link_t`) and the memory partition `hxu_mem`
(`u_mem`), with 48 SRAM macros in all.

![Routed top level: link partitions x and y, the memory partition, link partitions z and t](doc/images/hxu_top_routed.png)

The picture shows the routed top level (692.32 x 198.2 um) with its partitions as hardened blocks, drawn from
the final layout of build s8, made from commit 6e6aae5. The routed partitions of the same build are beside it in
`doc/images/` (`hxu_link_routed.png`, `hxu_mem_routed.png`), drawn by `flow/image.tcl` with `STAGE=17_final`.

## Targets and results

Every figure below comes from build s8, made from commit 6e6aae5 by `make gds-<level> views-routed-<level>`;
the build inputs have not changed since. The runs are recorded in `runs/outline_integration.rst`, with
excerpts of the sign-off reports in `runs/signoff/`. The records of each closure fix are
`runs/top_scan_order.rst`, `runs/mem_clock_structure.rst`, `runs/top_bus_repeaters.rst`, `runs/top_grid.rst`
and `runs/flat_propagated.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Exchange of 448 half-spinors, clean links, fabric stream | at most 300 cycles | 283 cycles | sign-off bench, RTL and gate netlists |
| Bank-read issue to flit register | at most 7 cycles | 5 cycles | sign-off bench, RTL and gate netlists |
| Last beat to halo write, no contention | at most 6 cycles | 5 cycles | sign-off bench, RTL and gate netlists |
| Setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | link +6.8 ps; memory -1.1 ps on 1 return input; top: every timing item met | whole sign-off of link and memory; top `--only slack` |
| Hold at FF, 8 ps uncertainty | WNS >= 0 | link +7.4 ps; memory -8.6 ps on 265 return inputs; top: met | as above |
| Flat setup and hold, every tree propagated, extracted, SS and FF | no negative slack | every crossing met (setup +11.9 ps least, scan); inside the top -20.7 ps on link valid outputs from the reset register | `make flat-final` |
| Insertion delay and skew over every flop and SRAM clock pin | 595 ps, 100 ps | 456.4 ps, 46.3 ps at SS; 302.9 ps, 33.2 ps at FF | `make flat-final` |
| Partitions' mean register arrivals | within 20 ps | 9.5 ps at SS, 13.6 ps at FF | `make flat-final` |
| Memory partition's tree at SS | 300 ps | 292.4 to 326.4 ps | flow report, final stage |
| Slew at SS, every level and mode | 320 ps | link met; memory 5 logic pins at 332 ps; top 1,271 pins over, up to 1,066 ps, on the far bus bits | sign-off electrical |
| Static IR drop, partitions | 0.5% | link 0.45%; memory 0.24% | whole sign-off |
| Static IR drop, top with partitions at their own power | 2.5% | VDD 1.91%, VSS 2.80% (over), worst at `u_link_z`; the grid's own build read 2.16% and 2.29% | top `--only ir` |
| Utilization at placement entry | link 54%, memory 52%, within 0.5 point | link 54.12%, memory 51.97% (placed 55.3% and 53.4%) | floorplan check |
| Die area | link 14,650, memory 54,900, top 137,800 um2 | 14,627; 54,886; 137,218 um2 | floorplan, sign-off goals |
| Aspect ratio, channels of the top | about 3.5:1, at most 12 um | 3.49:1, 11.23 to 11.66 um | floorplan check |
| SLVT share of cells | at most 35% | link 1.4%, memory 12.5%, top 0.8% | floorplan check |
| Router markers after detailed route | 0 | 0 at every level | flow |
| Scan shift through every chain | no broken chain | 8 chains a level; the top's run x, y, mem, z, t, then its own flops | `make scan-flush` |
| Equivalence of the top with its stitched chains | pass | equiv and rtl 6 of 6 items each | top `--only equiv,rtl` |
| Sign-off | SIGNOFF PASS at every level | link: SIGNOFF PASS; memory: SIGNOFF OPEN (26 groups pass; slack and electrical listed); top: not run whole | sign-off |

## Cells by class

`make cells-<level>` counts the placed cells of every stage by the class that the stage gives them. The final
stage of build s8 holds the following cells.

| Level | Logic | Clock tree | Hold buffers | Port buffers | Repair buffers | Bus repeaters | Placed cells | Macros |
|---|---|---|---|---|---|---|---|---|
| `hxu_link` (each of 4) | 39,854 | 341 | 3,365 | 850 | 1,266 | 0 | 45,676 | 6 |
| `hxu_mem` | 40,948 | 537 | 4,962 | 3,036 | 3,867 | 0 | 53,350 | 24 |
| `hxu_top` (own cells) | 4,584 | 97 | 2,497 | 1,012 | 1,839 | 2,413 | 12,442 | 5 partitions |

The whole design holds 248,496 placed standard cells and 48 SRAMs and register files, over the 117,000 of the
requirements' estimate. Logic from synthesis is 204,948 of them; hold buffers for the partitions' -40 ps minimum
input delay are the largest growth.

## What is closed and what is open

Closed: the specification, interface, bus plan and integration notes in `doc/`, with the review table; the
reference model and the Murphi models of the link protocol; the RTL of every level with all 48 SRAMs; the
testbench, whose nine runs pass at every level on the RTL and the netlists; constraints of both modes at every
level; scan chains at every level, flushed on the final netlists, with the top's chain order as the RTL wires
it; every level at the outline that its starting utilization gives, routed with 0 router markers to GDS, with
LEF and Liberty views one corner a session; the link partition signed off whole at the new outline (SIGNOFF
PASS, 28 groups, recorded); the top's equivalence and RTL checks; the top's timing in sign-off; flat timing of every crossing with every tree propagated, and the unit's clock window,
insertion delay and mean spread at both corners; placed cells by class at every stage.

Open, each with its figure in `signoff/pending` and in the run records:

- The memory partition's input window: its whole sign-off on build s8 completes with every audit passed
  (patience 4, 87 minutes) and is SIGNOFF OPEN on slack and electrical. Hold misses by 8.6 ps at FF on 265 return
  inputs and setup by 1.1 ps at SS on one, and 5 logic pins reach 332 ps of slew. The designed clock structure
  took the tree from 405 to 326 ps, still over its 300 ps budget, and the input capture registers are not yet
  placed at their pins (`runs/mem_clock_structure.rst`, `runs/signoff/hxu_mem.txt`).
- The top's bus slews: 786 bus bits from the far slice columns of `u_mem` have no repeater site within 215 um,
  and sign-off reads 1,271 pins over 320 ps at SS, up to 1,066 ps. The channel plan, north-strip repeaters
  (three trials), memory pins grouped by destination (the partition then did not route) and wide wire (not
  enough M6 tracks over `u_mem`) have each missed. The bits need a driver over the memory partition: repeater
  sites reserved inside it or feedthrough ports that it buffers (`runs/top_bus_repeaters.rst`).
- Flat timing inside the top: the reset gating of the link valid outputs misses its output delay by 20.7 ps
  counted from the unit's mean arrival (`runs/outline_integration.rst`, section 3).
- The top's static drop on VSS: 2.80% against 2.5% on build s8 (VDD 1.91%), worst at `u_link_z`. VSS has 360
  feed points in four bump rows where VDD has 450 in five at this die height, which is not yet checked as the
  cause. The early IR estimate reads a fifth of the sign-off drop (`runs/top_grid.rst`).
- The top's whole sign-off, and so its DRC on this GDS, levels and record, were not run in this build.
- The review table's weaknesses (`doc/design_review.rst`).

The design is not signed off: the link partition has a whole SIGNOFF PASS, the memory partition and the top do
not. Hand-off views (`make handoff`) build from the same flow, from the best routed database.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's tests, the four-state reset
check (and sees it fail on a broken port gate), the sign-off command's lock, design, bench, coverage and mutant
checks at every level, the link partition's flow through detailed placement with its floorplan check (and sees it
fail on a broken copy), the equivalence check of the placed netlist against the RTL, the scan flush of the placed
link partition (and sees it fail on cut chains), and early sign-off of every level, the top's against the placed
partition views. A trial of `.ci/run` from a clean clone with an empty HOME passed in 17.1 minutes at commit
5407f98 (`ci: 9 passed, 0 failed`); later commits change documents, run records and the pending list only.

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
| `make flat-final`, `make flat-final-broken` | flat timing, insertion delay, skew and the partitions' mean arrivals on the final netlists and extracted parasitics |
| `make flat-timing`, `make ir-estimate` | flat timing across the placed levels, early IR estimate of the top |
| `make bump-sources` | the top's bump feed points for sign-off, from its routed grid |
| `make model` | the Murphi models of the link protocol (outside CI; needs the Debian package rumur) |
| `make signoff` | every level rebuilt to GDS and views, signed off whole, then the floorplan, flat timing and scan flush checks (outside CI) |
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
| `checks/` | flat timing and clock arrivals across the levels, the IR estimate, the bump feed points |
| `tests/` | the four-state check, the floorplan check, the scan flush and their cases |
