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

The picture shows the top (692.32 x 198.68 um) of the build of commit df5898c below, with the placed cells
of every level, the SRAMs and register files at their LEF outlines, and the partitions' outlines in white (`make
image-contents`, from the merged GDS). The feedthrough repeaters stand in the memory partition's north band over
its middle column. The placement pictures of earlier builds (`doc/images/<level>_layout.png`) and the routed
pictures of the release 1.0 build (`doc/images/<level>_routed.png`) are in `doc/images/`.

Release 1.2 is commit 4ab28ed, tagged `v1.2` (`doc/release.rst`); release 1.1 is commit b8daab4 and release 1.0
commit 692f6c8. The work after release 1.2 closes the reset window of weakness W-10, in which a reset of either end
of a link between the two ends' completion of an exchange still paired different exchanges. Each link keeps an
exchange count, which the fabric writes after every unit reset and the unit raises at each done; the exchange bit
is bit 0 of that count, and the init requests and answers carry each end's position. A clear or an answer whose
partner is one exchange ahead counts the open part of the link as complete, with no event and no flit, so both
ends go on with the same exchange. A link acknowledges a flit only once the return path has taken it, and the
memory partition finishes the halo writes on that path within a unit reset, which must therefore last 24 cycles.
So a part counted complete after a reset has its halos (weakness W-13, closed). A start of a link with both counts
0 leaves it expecting the exchange bit before its count, so a neighbour's next exchange waits for the unit's start.
Done still waits for the acknowledgment of every half-spinor, so the exchange holds 300 cycles up to a PHY latency
and credit turnaround of 4, and takes 302 and 307 cycles at 6 and 8 (weakness W-12, a listed miss). Every level
reads SIGNOFF PASS in the build below. The sign-off summary fails only on the flat check's budget verdict, as in
release 1.2.

## Targets and results

Every figure below comes from `make -j2 TOOL_THREADS=7 signoff SIGNOFF_ARGS=--record` at commit df5898c, with the
locked limits beside the checkout, unless its row names another run. The RTL is that of commit 666a062 and the
flows those of commit 497af0b. The build folder was a copy of that of commit 9b5aa73, and synthesis and every
stage of every level ran again, since the RTL and the link partition's settings had changed. A second `make signoff`
of the same commit in a fresh clone on an empty build folder took 110 minutes, rebuilt every synthesis netlist,
final database and GDS byte for byte the same, and gave the same verdicts, figures and last line. The first
sign-off run took 102 minutes: the link partition 17, the memory partition 52 and the top
31, then the project's checks, and its last line reads `SIGNOFF SUMMARY FAIL: hxu_link PASS, hxu_mem PASS, hxu_top
PASS, check-hxu_link pass, check-hxu_mem pass, check-hxu_top pass, flat-final fail, scan-flush pass, scan-enable
pass, slvt-final pass`. The run is recorded in `runs/return_drain.rst`, with excerpts of the sign-off reports in
`runs/signoff/rd_*.txt`. Later commits change documents and run records alone.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Exchange of 448 half-spinors, clean links, fabric stream | at most 300 cycles | 298 cycles (bench PHY of latency 2) | sign-off bench and gate simulation at every level |
| The same, first exchange after reset, PHY latency and credit turnaround 2, 4, 6 and 8 | at most 300 cycles | 298, 300, 302 and 307 cycles; fails at 6 and 8 | `make exchange-time-miss`, a listed miss |
| Bank-read issue to flit register | at most 7 cycles | 5 cycles | sign-off bench at every level |
| Last beat to halo write, no contention | at most 6 cycles | 5 cycles | the same |
| Link protocol cases: a lost beat, partner resets across exchanges, an exchange with no flit, resets of either end between the two ends' completion, both ends reset, an empty first start, a unit reset with halo writes queued on one bank | recovered, halos of the same exchange at both ends, no hang | 13 of 13 pass; the three cases of the reset window failed on the RTL of release 1.2, empty_first_start and unit_reset_acked on that of commit 2a65861 | the same, run records Protocol cases, Exchange counts and Acknowledgment after the return |
| Link resets around a start (W-7, W-8, W-9) | every edge from 6 before to 6 after | 26 of 26 cases, at once and with the restart 80 cycles later | link_reset_window in the same runs |
| Setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | link +9.6 ps; memory +1.2 ps; top +100.6 ps | whole sign-off of every level |
| Hold at FF, 8 ps uncertainty | WNS >= 0 | link +7.2 ps; memory +6.0 ps; top +8.9 ps | the same |
| Port buffers | a buffer between every port and its logic | met at every level | sign-off electrical |
| Flat setup and hold, every tree propagated, extracted, SS and FF | no negative slack | every crossing met (spinor +232.0 ps, return +212.5 ps, scan +138.6 ps, link ports +117.9 ps; hold +41.3 ps least); inside every level met (top +61.6 ps, memory +40.8 ps, links +31.9 ps; hold +8.1 ps least); FLAT TIMING PASS | `make flat-final` in the same run |
| Each partition within its budgets | rows within 885 ps between clock branches, 550 ps at a link port | credits within, and the spinor (299.8 ps) and return (298.7 ps) destination shares within 300 ps; the top's shares of the spinor (360.1 ps) and return (338.6 ps) crossings against 285 ps, the top's wire from its registers 352.9 ps against 300 ps and to them 672.5 ps against 585 ps, the scan crossing's top share into the top's registers 594.9 ps against 585 ps, the link ports' top shares 30.6 and 91.8 ps against 30 ps; FLAT BUDGETS FAIL, 7 shares over | the same |
| Insertion delay and skew over every flop and SRAM clock pin | 595 ps, 100 ps | 372.0 ps, 45.8 ps at SS; 255.3 ps, 33.6 ps at FF | the same |
| Partitions' mean register arrivals | within 20 ps | 13.1 ps at SS, 6.5 ps at FF | the same |
| Memory partition's tree at SS | 300 ps | 271.3 to 303.5 ps (skew 32.2 ps), over by 3.5 ps | flow report, final stage |
| Slew at SS, every level and mode | 320 ps | met at every level and corner | sign-off electrical |
| Static IR drop, partitions | 0.5% | link 0.44%; memory 0.22% (VDD) | whole sign-off |
| Static IR drop, top with partitions at their own power | 2.5% | VDD 2.13%, VSS 2.20% (five bump rows on each rail) | the same |
| SLVT share of the final standard cells (fill, tap and decap cells, macros and partitions left out) | at most 35% of cells | link 9.02%, memory 22.29%, top 4.52%, unit 11.78% | `make slvt-final` in the same run |
| `scan_en` settled before the capture pulse | 2 functional cycles, as the integration notes state | latest 1,523.0 ps at SS (`u_link_t/u_port_p.u_tx.flit[146]/SE`), 723.0 ps to spare at two cycles | `make scan-enable` in the same run |
| DRC and LVS of the merged GDS | clean | pass at every level | sign-off |
| Utilization at placement entry | link 54%, memory 52%, within 0.5 point | link 54.43%, memory 52.35% | floorplan check |
| Die area | link 14,650, memory 54,900, top 137,800 um2 | 14,627; 54,886; 137,550 um2 | floorplan, sign-off goals |
| Aspect ratio, channels of the top | about 3.5:1, at most 12 um | 3.48:1, 11.23 to 11.66 um | floorplan check |
| Bus pieces between two drivers | at most 160 um of span | at most 161.5 um, 12 pieces over 160 um; 0 of 6,411 pieces over 320 ps at the flow's extraction, up to 274.7 ps | bus report, final stage |
| Router markers after detailed route | 0 | 0 at every level | flow |
| Hand-off SDC of every level and mode | reads alone, budgets from sign-off's reference | 6 of 6 read alone with 0 faults; `make handoff-compare` not run on this build (on the build of commit 9b5aa73 port setup at SS equal to sign-off's at both partitions, hold at FF up to 0.17 ps and 5.18 ps apart) | `make handoff` on this build, `runs/handoff_manifests_rd.txt` |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at `hxu_link`, `hxu_mem` and `hxu_top`, lock compared (`runs/signoff/rd_*.txt`) | `make signoff` at commit df5898c |

## Cells by class

`make cells-<level>` counts the placed cells of every stage by the class that the stage gives them. The final
stage of the build above holds the following cells.

| Level | Logic | Clock tree | Hold buffers | Port buffers | Repair buffers | Bus repeaters | Placed cells | Macros |
|---|---|---|---|---|---|---|---|---|
| `hxu_link` (each of 4) | 40,036 | 316 | 3,347 | 905 | 1,194 | 0 | 45,798 | 6 |
| `hxu_mem` | 42,000 | 561 | 6,158 | 2,898 | 5,574 | 0 | 57,191 | 24 |
| `hxu_top` (own cells) | 4,762 | 123 | 1,917 | 1,684 | 1,469 | 3,231 | 13,186 | 5 partitions |

The whole design holds 253,569 placed standard cells and 48 SRAMs and register files, over the 117,000 of the
requirements' estimate. Logic from synthesis is 206,906 of them, the memory partition's 768 feedthrough repeaters
among them; hold buffers for the partitions' -40 ps minimum input delay are the largest growth. The top's bus
repeaters are the plan's and the ECO stage's strip repeaters. The memory partition's port buffer and slew
split repeaters of the ECO stage count as logic there.

## Hand-off

`make handoff` collects, for each partition and the top, the GDS (the top merged with its partitions at their
places and orientations), the LEF abstract, Liberty at SS, TT and FF written one corner a session, the final
netlist, SPEF of each corner and the SDC of both modes, with a manifest of each file's checksum, size, generator and
commit. Each SDC has every sourced file and the bus loads written in, and counts the port budgets from the register
that sign-off's timing session at SS took as its reference. It reads alone in a fresh timing session, which `make
handoff` checks. On the build of commit 9b5aa73 `make handoff-compare` found it exact at SS and up to 5.2 ps apart
from sign-off at FF, where sign-off takes another register; it was not run on the build of commit df5898c. The manifests of this build's hand-off are `runs/handoff_manifests_rd.txt`, and those of the release build's
`runs/handoff_manifests_r12.txt`. Every Liberty view
rests on the SRAMs' and register files' typical-only models, derated 10% each way, so every timing figure of a path
through a macro, and the partitions' and the top's macro power and IR drop, are estimates. The top's sign-off
checks each partition's LEF and Liberty against its layout in its macros and corners groups. The bus plan with its
budgets is `doc/bus_plan.rst`, and the integration notes are `doc/integration.rst`, which give the fabric's rules
after a link reset event and after its own unit reset, the unit reset of at least 24 cycles, and the 2 cycles that
the tester must leave after a `scan_en` edge.

## What is closed and what is open

Closed: the specification, interface, bus plan and integration notes in `doc/`, with the review table; the
reference model and the Murphi models of the link protocol, which carry the exchange counts and positions, pass
with a reset of either end at any point and catch each old rule; the RTL of every level with all 48 SRAMs, with
the link protocol repaired at commit 0ceac9c, the reset window of W-10 closed at commits 2a72b2b and 2a65861, and
at commit 666a062 the halos of acknowledged flits kept across a unit reset (W-13) and a neighbour's flits held after
an empty first start; the testbench, whose twelve entries pass at every level on the RTL and the netlists, the link
reset windows and the thirteen protocol and reset cases among them; constraints of both modes at every level, and a hand-off SDC of
each that reads alone; scan chains at every level, and the settling of `scan_en` held to 2 cycles; the SLVT share
on the final database of every level; every level at the outline that its starting utilization gives, routed with
0 router markers to GDS, with LEF and Liberty views one corner a session; every level signed off whole (SIGNOFF
PASS, lock compared), with the port buffers kept after each repair, SRAM hold passes until none is left under the
margin, long nets over the slew limit split, and the top's bus pieces aimed under the partitions' own pin limits;
the top's bus slews, with the routed top's ECO stage repeating every bus piece over the slew
aim and routing again those that the memory partition drives; the top's own registers and the partition clock pins
on a designed spine; flat timing of every crossing and inside every level with every tree propagated, and the
unit's clock window, insertion delay and mean spread at both corners; the flat check's budget verdict and the
sign-off summary line, each seen to fail on a broken case.

Open, each with its figure and cause in `signoff/pending`, the review table and the run records:

- The memory partition's tree at SS: 271.3 to 303.5 ps in the final stage against its 300 ps budget (264.0 to 295.0
  ps in release 1.2). Flat clock timing of the unit passes.
- The partitions' budgets (`flat_budgets`): with each budget row fitted to its crossing's allowance, 7 shares are
  over (the figures above), FLAT BUDGETS FAIL, while every crossing meets with setup slack to spare. The spinor and
  return destination shares came back within their budgets with this layout, and the scan crossing's top share
  into the top's registers went over by 9.9 ps. A station beside `u_mem` and the top's status registers placed by
  their partitions are the fixes left.
- The exchange time at a PHY latency and credit turnaround of 6 and 8 (weakness W-12): 302 and 307 cycles against
  300, since done waits for the acknowledgment round trip. `make exchange-time-miss` keeps the run in CI as a
  listed miss. A prototype without the wait met 289 cycles at 8 but needs about 1.3% more link area than the
  outline holds at 54%, and left the half-spinors still in staging at done unprotected (`runs/exchange_counts.rst`,
  sections 5 and 6). At latency 8 the links carry data for 256 cycles without a gap, and the acknowledgment round trip and
  status path after a port's last flit take 38 cycles, so no change short of that rule gains the 7 cycles. The
  acknowledgment after the return costs no cycle on clean links, and the figures are those of the build before.
- Bus pieces: 12 of 6,411 pieces span more than the plan's 160 um between two drivers, up to 161.5 um (163.2 um
  in the build of commit 9b5aa73). None is over the slew limit.
- Weaknesses W-15 and W-16 of the new test unit_reset_acked, found by probes on copies of the RTL: it still passes
  with the acknowledgment at the decision while the drain stays, and with a drain of 4, 8 or 12 edges instead of
  20, since no case holds a flit in the receive output register long enough or fills one halo bank with 16
  entries. The 20 edges rest on the bound derived in the specification, section 2.
- The early IR estimate (`ir_estimate_top`) was not run on this build (`runs/ir_estimate_midpoint.rst`).
- Mutant survivors that no test catches, at every level (review table, W-6), survivor 26 of the link partition
  among them, which by reasoning no legal stimulus reaches (`runs/exchange_counts.rst`, section 7). They are the
  survivors of the build of commit 9b5aa73.
- Weakness W-14: the bench takes its stimulus data from its own `+seed` argument, 1 unless given, and not from the
  simulator's seed, so runs with two simulator seeds repeat the same stimulus.
- `signoff run --release` was not run, since the summary line fails on the flat budgets.

The review table's findings and weaknesses are in `doc/design_review.rst`; DR-38 to DR-41 are the findings of this
work, and W-12 and W-14 to W-16 its open weaknesses.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's tests, the four-state reset
check (and sees it fail on a broken port gate), the exchange time at slow PHYs as a listed miss (it passes while
the miss stands), the sign-off command's lock, design, bench, coverage and mutant
checks at every level, the link partition's flow through detailed placement with its floorplan check (and sees it
fail on a broken copy), the equivalence check of the placed netlist against the RTL, the scan flush of the placed
link partition (and sees it fail on cut chains), and early sign-off of every level, the top's against the placed
partition views. A trial of `.ci/run` from a clean clone with an empty HOME passed in 20.3 minutes at commit
df5898c, beside a sign-off run on the same machine (`ci: 10 passed, 0 failed`); the commits after it change
documents and run records alone.

The sign-off command `signoff` is a required tool; only its SIGNOFF PASS signs a level off. The tools that run
each flow step, and their versions, are listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the checks above |
| `make exchange-time-miss` | the exchange_time run at PHY latency 2, 4, 6 and 8, which passes while the run fails at 6 or 8 only |
| `make place-<level>` | synthesis and layout of `hxu_link`, `hxu_mem` or `hxu_top` through detailed placement |
| `make reports-<level>`, `make image-<level>` | placement reports and the layout picture |
| `make check-<level>`, `make check-broken-<level>` | the floorplan check of a placed level, and its broken cases |
| `make finish-<level>`, `make gds-<level>`, `make views-routed-<level>` | clock tree, repair, routing, the ECO stage on the routed database, fill, final database, GDS, and LEF and Liberty views one corner a session |
| `make handoff`, `make handoff-sdc-broken`, `make handoff-compare` | the hand-off views of every level (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes that read alone) with a manifest; the SDC check on broken files; the port slacks of the hand-off SDC against sign-off's constraints |
| `make freeze-report` | cell, flop and area counts of every level and the outlines at the target utilization |
| `make scan-flush`, `make scan-flush-broken` | the scan shift flush of every chain of every level on the final netlists |
| `make scan-enable`, `make scan-enable-broken` | the settling of `scan_en` at every scan and test enable pin against the stated 2 cycles |
| `make slvt-final`, `make slvt-final-broken` | the SLVT share of the final standard cells of every level and of the unit, at most 35% |
| `make flat-final`, `make flat-final-broken` | flat timing, insertion delay, skew and the partitions' mean arrivals on the final netlists and extracted parasitics, and the budget verdict (FLAT BUDGETS), which fails on a crossing share over its budget or without one |
| `make flat-budgets-broken` | the flat check with one budget lowered under its measured share and every other row raised over its crossing's allowance, which must read FLAT BUDGETS FAIL on both |
| `make flat-timing`, `make ir-estimate` | flat timing across the placed levels, early IR estimate of the top |
| `make bump-sources` | the top's bump feed points for sign-off, from its routed grid, into the build folder (`make signoff` passes them with `-D bumps`) |
| `make image-contents` | the top's picture with every level's placed cells and macros, from the merged GDS |
| `make model` | the Murphi models of the link protocol (outside CI; needs the Debian package rumur) |
| `make signoff` | every level rebuilt to GDS and views, signed off whole, then the floorplan, flat timing, scan flush, scan enable and SLVT checks (outside CI; 102 minutes at `-j2 TOOL_THREADS=7` for the build of commit df5898c); its last line, SIGNOFF SUMMARY PASS or FAIL, names every level's verdict and every check's result, and the target fails unless every level reads SIGNOFF PASS and every check passes |
| `make signoff-summary-broken` | the summary on saved sign-off reports (`SUMMARY_RUNS`) with the top's verdict OPEN, unreadable, missing or stale, and a failed check |
| `make cells-<level>` | placed cells by class at every stage of a build |

Required tools: the installed `signoff` command, which is the project's sign-off; the synthesis, layout, simulation
and equivalence tools listed with their versions in `tools/README.rst`; OpenROAD and OpenSTA for pictures and the
hand-off SDC check; Verilator; Python 3 with NumPy and pytest. build/ holds every generated result and is never
committed. A whole sign-off run can judge another build folder with `-D build=FOLDER`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs and clock gates behind wrappers |
| `tb/` | the testbench `hxu_tb` and the macro models for simulation |
| `model/` | the reference model, its tests and the Murphi link models |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `constraints/` | SDC of every level and mode |
| `flow/` | the layout stages, the settings of each level and the hand-off |
| `tools/` | the tool layer: make include, synthesis script, equivalence job, versions |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | the run table, the records of the runs that decided something, excerpts of the sign-off reports (`runs/signoff/`) and the freeze report |
| `checks/` | flat timing and clock arrivals across the levels, the IR estimate, the bump feed points, the scan enable settling, the SLVT share, the hand-off SDC, the sign-off summary |
| `tests/` | the four-state check, the floorplan check, the scan flush and their cases |
