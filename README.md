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

The picture shows the routed top level (703.6 x 201.44 um) with its partitions as hardened blocks, drawn from
the final layout of the build of commit 25b3ac2. The routed partitions are beside it in `doc/images/`
(`hxu_link_routed.png`, `hxu_mem_routed.png`), with the placed pictures of the first pass.

## Targets and results

The figures come from the build of commit 25b3ac2 (the top) and its partitions, made by `make gds-<level>
views-routed-<level>`, and from whole `signoff run signoff/<level>.toml` runs on that build. The run records in
`runs/` give the commands, the report lines and what went unchecked: `partition_second_route.rst`,
`hxu_top_first_route.rst`, `flat_final.rst` and `freeze_report.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Exchange of 448 half-spinors, clean links, fabric stream | at most 300 cycles | 283 cycles, RTL and final netlist of every level | sign-off bench and gate simulation |
| Bank-read issue to flit register | at most 7 cycles | 5 cycles, RTL and final netlists | sign-off bench and gate simulation |
| Last beat to halo write, no contention | at most 6 cycles | 5 cycles, RTL and final netlists | sign-off bench and gate simulation |
| Setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | link +4.2 ps; memory -36.9 ps (input ports); top +53.9 ps (flow) | sign-off; top flow report |
| Hold at FF, 8 ps uncertainty | WNS >= 0 | link +6.9 ps; memory -5.6 ps (input ports); top +12.6 ps (flow) | sign-off; top flow report |
| Clock insertion delay and skew across the hierarchy, SS | 595 ps, 100 ps | 466.8 ps, 78.2 ps (FF 308.1 ps, 54.9 ps) | `make flat-final` |
| Partitions' mean register arrivals | within 20 ps | 34.1 ps at SS, 19.0 ps at FF | `make flat-final` |
| Flat setup and hold on every crossing, extracted | no negative slack | setup +287.1 ps (spn), hold +158.1 ps (ret), ideal clocks | `make flat-final` |
| Static IR drop of a partition | 0.5% | link 0.451%; memory 0.19% VDD, 0.18% VSS | sign-off |
| Static IR drop of the top, bumps every 40 um per rail | 2.5% | 12.58% VDD, 15.22% VSS, worst in the link partitions | top sign-off |
| SLVT share of cells at placement | at most 35% | link 5.1%, memory 13.1%, top 0.3% | floorplan check |
| Utilization at placement | link 54%, memory 52% | link 52.8%, memory 52.3% (over) | floorplan check |
| Aspect ratio, channel width of the top | about 3.5:1, at most 12 um | 3.49:1, 11.62 to 11.90 um | floorplan check |
| Router markers after detailed route | 0 | 0 at every level | flow |
| Scan shift through every chain, gate netlists | no broken chain | 8 chains a level pass; top chains 5,453 to 5,459 flops long through the partitions | `make scan-flush` |
| Sign-off | SIGNOFF PASS at every level | link partition: SIGNOFF PASS; memory partition and top: fail, listed below | sign-off |

## Freeze report

The outline that each level's cells give at its target utilization is in `runs/freeze_report.rst`, generated
by `make freeze-report` from the final layouts (standard cells without fillers and tap cells).

| Level | Cells | Flops | Cell area (um2) | Macro area (um2) | Die (um) | Core (um) | Die at target (um) |
|---|---|---|---|---|---|---|---|
| `hxu_link` (each of 4) | 44,923 | 7,853 | 6,624.3 | 1,404.5 (6 register files) | 84.00 x 181.44 | 81.81 x 179.28 | 78.49 x 181.44 at 54%, same height |
| `hxu_mem` | 53,479 | 10,399 | 7,991.9 | 21,187.6 (24 SRAMs) | 310.00 x 181.44 | 307.80 x 179.28 | 206.16 x 181.44 at 52%, same height |
| `hxu_top` (own cells) | 11,643 | 1,842 | 1,561.3 | 117,210.2 (5 partitions) | 703.60 x 201.44 | 701.41 x 199.26 | as built: channels of 11.62 to 11.90 um |

The whole design holds 244,814 standard cells (synthesis: 201,063) and 48 SRAMs and register files. The memory
partition's outline at 52% counts the SRAM area but not the SRAM columns, which need about 286 um of width, so
its present die stands until the columns are arranged anew.

## What is closed and what is open

Closed: the specification and interface in `doc/`, with the review table; the reference model and the Murphi
models of the link protocol; the RTL of every level with all 48 SRAMs; the testbench, whose nine runs pass at
every level on the RTL and on the synthesized and final netlists, with coverage and the mutant bars met at every
level; constraints of both modes at every level; scan chains at every level, flushed on the netlists; every
level routed with 0 router markers to GDS, with its LEF and Liberty views one corner a session; the hand-off
views (`make handoff`); the freeze report; the link partition signed off whole: SIGNOFF PASS (28 groups).

Open, each with its figure in `signoff/pending` and in the run records:

- The memory partition's input ports: setup misses by 36.9 ps at SS and hold by 5.6 ps at FF, all from input
  ports to their capture registers. The derates act on the whole 380 ps tree on both sides of each path, and
  the hold buffers that the -40 ps input delay calls for are about 2.2 times as slow at SS, so the repair cannot
  close both (`runs/partition_second_route.rst`, section 3). Its tree is 405 ps deep against its budget of 300 ps.
- The memory partition's whole sign-off run ended with its timing audits (sdc, exceptions, clocks, constrained)
  timed out after 60 minutes, and gatesim failed there on the first reset guard of the RTL checks; with the
  final guard its gate simulation passes 18 of 18 (`runs/signoff/hxu_mem.txt`). A second whole run with the time-outs
  tripled had passed every group that had ended when this README was written, slack aside (open), and its
  gate simulations all passed (the group's one failed item is a pending row since removed).
- The top, routed clean to GDS with setup (+53.9 ps) and hold (+12.6 ps) met in its flow. Its whole sign-off
  run (`runs/signoff/hxu_top.txt`) passed 21 groups and failed equiv and rtl on the 8 partition scan inputs that
  the stitched chains rewire (listed as a limit of the command, with the scan flush standing in), electrical on
  634 slews of the unrepeated y and z bus inputs (up to 710 ps against 320 ps), slack on the memory partition's
  min_period (-5.5 ps), ir at 12.58% and 15.22% against 2.5% (worst in the link partitions), levels (the
  partitions' runs), record, and lvs and drc: its GDS had the mirrored link partitions away from their places.
  The GDS merge is mended (commit 805dba9), and LVS passes on the mended GDS (`runs/signoff/hxu_top_lvs.txt`).
  The mended GDS has not been through the DRC deck, which took over an hour on the top.
- The partitions' mean register arrivals spread by 34.1 ps at SS in the build of record. The top's ECO stage now
  balances the routed branches on each partition's earliest, mean and latest sinks, and flat timing with every
  tree propagated then reads a spread of 8.8 ps and a skew of 35.2 ps at SS on copies of those levels
  (`runs/flat_propagated.rst`). The same run reads 5.5 ps of negative setup slack on one path inside the memory
  partition.
- The memory partition's utilization at placement, 52.3% against 52%, since its bus outputs drive 120 fF.
- The review table's weaknesses (`doc/design_review.rst`), among them surviving mutants that no port shows and
  the clock gate fault that the four-state check misses.

The design is not signed off: the link partition has a whole SIGNOFF PASS, the memory partition and the top do
not.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's tests, the four-state reset
check (and sees it fail on a broken port gate), the sign-off command's lock, design, bench, coverage and mutant
checks at every level, the link partition's flow through detailed placement with its floorplan check (and sees it
fail on a broken copy), the equivalence check of the placed netlist against the RTL, the scan flush of the placed
link partition (and sees it fail on cut chains), and early sign-off of every level, the top's against the placed
partition views. A trial of `.ci/run` from a clean clone with an empty HOME passed in 18.9 minutes at commit
f0fac59.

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
| `make signoff` | every level rebuilt as far as the flow goes and signed off whole (outside CI) |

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
