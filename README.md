# Cradock-HXU

Cradock-HXU is the halo exchange unit of a lattice QCD torus node, built in ASAP7 at 1.0 GHz. The node fabric
writes site spinors (complex FP16, 384 bits) into the unit and starts an exchange. For each of the four torus
dimensions the unit gathers the sites of the +mu and -mu faces from four banks of SRAM, projects each spinor with
(1 ± gamma_mu) to a half-spinor, frames it as a 256-bit flit with sequence number, acknowledgment and CRC-32, and
sends it on that direction's 64-bit link, keeping 64 flits for go-back-N replay. Checked flits from the eight
neighbours are written to the halo banks, where the fabric reads them. The top `hxu_top` holds four copies of the
link partition `hxu_link` (`u_link_x`, `u_link_y`, `u_link_z`, `u_link_t`) and the memory partition `hxu_mem`
(`u_mem`), with 48 SRAM macros in all.

![Placed top level: link partitions x and y, the memory partition, link partitions z and t](doc/images/hxu_top_layout.png)

The picture shows the placed top level (703.6 x 201.44 um), made by `make image-hxu_top` at commit c5ee60a. The
pictures of the placed partitions are beside it in `doc/images/`.

## Targets and results

Bench figures come from the sign-off command's bench check of every level on the RTL at commit fc676fd (the CI
run). Placement figures come from `make place-<level>` and `make reports-<level>` at commit c5ee60a, with ideal
clocks and estimated wires. The routed figures of the link partition and its sign-off come from `make
finish-hxu_link gds-hxu_link` at commit f8bf2e5 and a whole recording `signoff run signoff/hxu_link.toml` with the
testbench of commit e206179 (`runs/hxu_link_first_signoff.rst`, sections 5 and 7).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Exchange of 448 half-spinors, clean links, fabric stream | at most 300 cycles | 283 cycles | bench `workload` (RTL) |
| Bank-read issue to flit register | at most 7 cycles | 5 cycles | bench `latency` (RTL) |
| Last beat to halo write, no contention | at most 6 cycles | 5 cycles | bench `latency` (RTL) |
| Setup at SS, 5% OCV, 30 ps uncertainty, placed | WNS >= -50 ps at placement | link +63.7 ps, memory +76.1 ps, top +52.9 ps | placement |
| Setup at SS, routed link partition | WNS >= 0 | +13.2 ps (sign-off, extracted) | link sign-off |
| Hold at FF, 8 ps uncertainty, routed link partition | WNS >= 0 | +3.5 ps (sign-off, extracted) | link sign-off |
| Clock insertion delay, skew | 595 ps, 100 ps (partition budget 300, 60) | link 217 ps and 24 ps; memory 361 ps and 38 ps (over its budget) | routed partitions |
| SLVT share of cells | at most 35% | link 3.0%, memory 9.7%, top 4.1% | placement reports |
| Starting utilization | link 54%, memory 52% | link 52.9%, memory 51.8% | floorplan check |
| Aspect ratio, channel width | about 3.5:1, at most 12 um | 3.49:1, 11.90 to 11.95 um | floorplan check |
| Memory pin channels (global route) | no overflow | 0 | `check-route-hxu_mem` |
| Top global route | no overflow | 1 (M7), setup +5.0 ps on the global routes | `groute-hxu_top` |
| Hold across partition crossings at FF (flat) | no negative slack | +2.5 ps least (link ports) | `flat-timing`, ideal clocks |
| Static IR drop, link partition | 0.5% | 0.451% VDD, 0.427% VSS | link sign-off |
| Static IR drop, top | 2.5% | 2.67% VDD, 3.48% VSS (estimate) | `ir-estimate` |
| Sign-off | SIGNOFF PASS at every level | link partition: SIGNOFF PASS; memory partition: slack and ir fail; top not run whole | open |

## What is closed and what is open

Closed: the specification and interface in `doc/`, with the review table; the reference model with its map
checks; the Murphi models of the link protocol; the RTL of every level at full size with all 48 SRAMs; the
self-checking testbench, whose nine runs pass at every level in the sign-off command's bench check, with coverage
(98.7% of branches or more) and the mutant bars met at every level; the constraints of both modes at every level;
every level placed on its designed floorplan with setup met at SS; the memory partition's pin channels and the
top's bus plan through global route; the link partition routed to GDS and signed off: SIGNOFF PASS, with its run
table in `runs/signoff.csv`.

Open, each listed with its figure in `signoff/pending` and in the run records:

- The link partition's hold margin of 3.5 ps against the 5 ps kept for flat timing, which the top's flat run must
  confirm.
- The memory partition, routed clean to GDS: setup misses by 32.3 ps at SS and hold by 5.7 ps at FF in its
  sign-off, its VSS drop reads 0.526% against 0.5%, and its tree is 361 ps deep against the 300 ps budget.
- The top's clock tree, detailed route and GDS, which wait for the routed partition views.
- The top's IR estimate over its 2.5% share, and flat setup on the spn and ret crossings on placement estimates
  (the top's own global route gives +39 ps on its worst bus bit).
- The review table's weaknesses (`doc/design_review.rst`), among them surviving mutants that no port shows and
  the clock gate fault that the four-state check misses.

The design is not signed off: the link partition has a whole SIGNOFF PASS, the memory partition and the top do
not.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's tests, the four-state reset
check (and sees it fail on a broken port gate), the sign-off command's lock, design, bench, coverage and mutant
checks at every level, the link partition's flow through detailed placement with its floorplan check (and sees it
fail on a broken copy) and the equivalence check of the placed netlist against the RTL, and early sign-off of
every level.

| Command | What it does |
|---|---|
| `make ci` | the checks above |
| `make place-<level>` | synthesis and layout of `hxu_link`, `hxu_mem` or `hxu_top` through detailed placement |
| `make reports-<level>`, `make image-<level>` | placement reports and the layout picture |
| `make check-route-hxu_mem`, `make groute-hxu_top` | global routes of the memory partition (pin channel check) and the top (bus report) |
| `make finish-<level>`, `make gds-<level>` | clock tree, repair, routing, fill, final database and GDS of a partition |
| `make flat-timing`, `make ir-estimate` | flat timing across the placed levels, early IR estimate of the top |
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
| `runs/` | the run table and the records of the runs that decided something |
| `checks/` | flat timing across the levels and the IR estimate |
| `tests/` | the four-state check, the floorplan check and their cases |
