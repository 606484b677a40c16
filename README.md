Elara-MC
========

Elara-MC is the host side of one OMI memory channel of a server processor. It takes
64-byte reads and writes from the memory fabric, packs them with their metadata into
control flits and data flits toward a buffered DIMM, issues a command only when the DIMM
has returned a credit for it, keeps every flit for replay until it is acknowledged, and
returns read data and write completions. It is one flat ASAP7 block, `elara_mc`, at
800 MHz (SS, 0.63 V, 100 C) with ten SRAMs and four asynchronous clocks, and the processor
places sixteen copies.

![elara_mc after routing (run route-3): the ten SRAMs, the cells coloured by clock region, the clk_core trunk in yellow and the four regional gates as diamonds](runs/route-3.png)

The design is **signed off** at release 1.0. `make signoff SIGNOFF_FLAGS=--record` in a clean clone of commit `775cb5c` (run route-3 with eco-3 and signoff-4, recorded in `runs/runs.rst` and `runs/signoff.csv`) ended with `SIGNOFF PASS elara_mc: 27 passed`, and the project's own checks that the command does not make passed on the same database: the clock report at SS, FF and TT, the gate enables, the scan shift simulation, the reset simulation, the cell report and the floorplan and scan check. The clone's build folder was given route-3's stages up to detailed routing, whose inputs are the same in content at that commit, so that make run began at the ECO stage; everything from the ECO on, and the whole sign-off, ran at `775cb5c`. The tag `v1.0` marks that commit. Later commits change only records, documents, the gate-enable script and `signoff/pending` (which then held only the project's own clock-report rows), and none of the flow's inputs. Every figure below is from that run unless its row names another.

Targets
-------

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, both modes | WNS 0 or better | +17.7 ps at the worst, every mode and corner (+5.7 ps in signoff-2) | signoff-4 |
| Hold at SS and FF, `func` and `shift` | 0 or better | +3.4 ps at the worst (-6.8 ps at FF in signoff-3, before eco-3) | signoff-4 |
| Slew, capacitance | Liberty (320 ps) | worst 285.2 ps; capacitance 11.3 fF against 23.0 fF | signoff-4 |
| `clk_core` insertion | at most 350 ps | 336.2 ps at SS, 213.8 ps at FF, extracted (428.9 ps in route-2) | route-3 after eco-3, clock report |
| `clk_core` skew | at most 80 ps | 69.1 ps at SS, 43.0 ps at FF, extracted (82.5 ps in route-2) | route-3 after eco-3, clock report |
| PHY clock insertion and skew | 350 ps, 80 ps | `clk_txphy` 174.1 and 20.8 ps, `clk_rxphy` 196.9 and 14.4 ps at SS, extracted | route-3, clock report |
| Port registers against their clock's mean | within 62.5 ps | `clk_core` -24.6 to +25.8 ps at SS (+66.7 ps in cts-3 before the taps moved) | route-3, clock report; sign-off clocks check |
| `clk_core` flops behind a regional gate | at least 85% | 98.3% (14,051 of 14,293) | route-3, clock report |
| Regional gate enables at SS and FF | slack 0 or better | worst enable setup +692.0 ps and hold +141.8 ps over both modes at SS and FF; each enable is one inverter from its enable flop | route-3 after eco-3, `make gate-enables` |
| Worst clock-pin slew | 60 ps at TT | 54.5 ps (`clk_txphy`) at TT | route-3, clock report, and the sign-off clocks check |
| Scan shift through every chain | no mismatch | pass, 16 chains, 17,239 stages, on the final netlist | route-3 after eco-3, `make scan-sim` |
| SLVT share | at most 35% | 3.4% of 87,025 cells | route-3 after eco-3, `make cell-report` |
| Starting utilization | 52% | 51.3% at the floorplan, 55.3% placed | route-3, `make floorplan-check` |
| Static IR drop | 3% per rail | VDD 2.34% (16.4 mV at `u_staging.u_data_0`), VSS 1.31% (3.22% VDD in signoff-2) | signoff-4 |
| Power | within the specification | 83.75 mW in the workload run at TT | signoff-4 |
| `tx_mbps`, `rx_mbps` | at least 25,600 | 25,600 and 25,600 | signoff-4 bench |
| Line-data rate, 1:1 mix (own limit) | at least 13,824 MB/s | TX 14,073, RX 13,987 MB/s | signoff-4 bench |
| Accept to TX FIFO | at most 8 cycles | worst 8 of 8 at the specification's reference points (probe bench), 11.18 of 14 at the pins | bench and probe bench, all runs |
| RX FIFO to read data | at most 6 cycles | worst 6 of 6 at the reference points, 9.59 of 12 at the pins | bench and probe bench, all runs |
| Placed cells | about 48,000 | 82,433 placed (83,607 at synthesis), 87,025 after the tree, repair and ECO, of them 2,728 hold and 812 clock buffers | route-3 |
| Coverage | 90% of lines and branches | 100% of lines and 99.1% of branches | signoff-4 |
| Mutants | 85% of all, 70% of control | 27 of 30 (26 by the design's own bench alone, which binds at a release) and 18 of 20 | signoff-4 |
| Protocol models | no error | no error, liveness proved (link_errors 5.59 M states, link_reset 1.10 M, link_resend 3.23 M, pipeline 0.56 M); the old re-send rule fails as it should | `make model` at commit `b0befdb` |
| Four-state reset simulation | no unknown control output | pass | `make reset-sim`, CI |
| Gate-level simulation | every run, random and all-ones starts | 24 of 24 runs pass on the synthesized and the final netlist | signoff-4 |
| Equivalence | final netlist against synthesis and the RTL | both pass; against the RTL, 12 of 53,586 points rest on 20,000 random cycles | signoff-4 |
| Detailed routing | no violation | 0 violations after six iterations (44 minutes at 14 threads), 571,622 um of wire; the ECO's 29 nets routed clean | route-3, eco-3 |
| DRC | no class beyond a stock block's | pass (the deck ran on 71 of 351 windows; 18 rules that stock blocks break are not judged) | signoff-4 |
| LVS, parasitics, routing, crossings, placement, grid, clocks | pass | pass (the kit has no LVS deck: wiring traced to the cells' pins) | signoff-4 |

Sign-off timing is the `signoff` command's own, on the routed and extracted layout. The
clock report figures are the project's own (`make clock-report`), on the final database
with extracted parasitics read back into the timer; its text for SS, FF and TT is kept in
`runs/clock_report.*.txt`.

What is closed: every check of the `signoff` command (signoff-4), every target of the project's own scripts, the specification, the review tables of the plan and of the link change, both protocol models, the RTL and its testbench, the hand-off views (`make views` built and read back every view on the release database, run eco-3), the trunk plan and gate enable table in `doc/plan.rst`, and the integration notes. `signoff/pending` is empty.

What is open, none of it a failing check:

* review case T1: on an idle link the framer holds its acknowledgement timer while a replay request is set, so after a corrupted DIMM control flit the link recovers only by the DIMM's replay time-out (`doc/design_review.rst`). The RTL of this release has it, and no bench case for it is in the bench, because it fails on this RTL.
* five mutant survivors, 7, 8 and 29 (all) and 90 and 91 (control), which no test that the specification allows can catch; mutant 90 led to case T1.
* the bench checks the TX line-data rate against 85% of the 1:1 ceiling (13,056 MB/s), where the plan states 90% (13,824 MB/s); the measured 14,073 MB/s meets both.
* the hold slack is thin (+3.4 ps at sign-off). A flat timing of the chip can read hold inside a block a few picoseconds worse than the block alone, so the chip team should time the block flat as well as from its views.
* review findings F3, F4, F7, F8 and F9 of the floorplan and clock change (`doc/design_review.rst`), which the closure did not need.
* every timing, power and drop figure on a path through an SRAM rests on the kit's typical-only SRAM views, and the SRAMs are empty cells in the GDS.

RTL freeze
----------

The RTL was frozen again at commit `b0befdb`, after the change for review cases C5 and C7
(refreshed acknowledgements in re-sent control flits, and the replay hold-off from the
longest round trip) and the queue depth of 12. Nothing in `rtl/` has changed since. The
outline of the first freeze is kept: die 385.56 x 84.24 um, core 383.40 x 82.08 um
(31,469 um2), with the ten SRAMs where `flow/floorplan.tcl` places them. An RTL change
needs a reason from a report, a review case or a failing test, named in its commit.

Documents
---------

| Document | Contents |
|---|---|
| `doc/plan.rst` | design plan: units, memories, clocks, the trunk as built, floorplan, power, sizes by unit and budgets |
| `doc/interface.rst` | interface specification: ports, flit formats, link rules, registers, resets |
| `doc/design_review.rst` | review tables of the plan, of the link change and of the floorplan and clock change |
| `doc/integration.rst` | integration notes for the chip team: views, pins, clocks, resets, scan, power, open items |
| `model/README.rst` | the Murphi models of the link and of the schedule-and-pack pipeline |
| `runs/runs.rst` | table of runs and a record of each run that decided something |

Tools
-----

The project needs these tools on the path, as the chip machine image provides them:
`signoff` (the sign-off command; only its SIGNOFF PASS signs the block off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and `rumur` (Debian package) for `make model`.
Debian packages that CI uses are installed by `scripts/ci_install.sh`.

Running
-------

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test command: sign-off lock, design, bench, coverage and mutants; the flow through placement; early sign-off on the placed database; the floorplan and scan check; the four-state reset simulation |
| `signoff run signoff/elara_mc.toml --only lock,design,bench,coverage,mutants` | the function checks that CI runs |
| `make place` | synthesis, floorplan, taps, power grid, scan flops and placement into `build/flow/`, with the flow check |
| `make groute` | clock trunk and trees, scan chains along the trees, timing repair in both modes at SS and FF, global routing with repair |
| `make gds` | detailed routing, the ECO on the routed database (`ECO=0` leaves it out), fill, the final database and netlist, and the GDS |
| `make signoff SIGNOFF_FLAGS=--record` | the flow to GDS, the whole `signoff run`, and the project's own checks: clock report, scan shift simulation, reset simulation, cell report, floorplan check |
| `make clock-report` | per-region insertion, skew, register boxes, trunk cells, segments, gate enables, port registers and the gating share, at SS, FF and TT, into `build/flow/clock_report.*.txt` |
| `make gate-enables` | setup and hold at each regional gate's enable, both modes, SS and FF, on the final netlist |
| `make views` | the hand-off views into `build/views/` (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC and port budgets), each read back by the tool that consumes it |
| `make scan-sim` | scan shift simulation through every chain of the final netlist |
| `make floorplan-check` | the placed design against the floorplan and scan targets |
| `make reset-sim` | four-state reset simulation in Icarus |
| `make cell-report DB=...` | cells by kind and SLVT share of a database against the 35% limit |
| `make unit-sizes` | cells, flops and area by unit from a hierarchical synthesis |
| `make picture DB=... PNG=...` | the layout picture of a database |
| `make feed-points` | the IR feed points under the bump sites, for `signoff/elara_mc.toml` |
| `make model` | the Murphi models (outside CI, about seven minutes) |

Thread counts are pinned: `THREADS=8` for the stages and `ROUTE_THREADS=14` for detailed
routing and the ECO's routing gave the recorded runs. Detailed routing took 32 GB at its
peak with 14 threads.

`build/` is a scratch folder; on a development machine it is best a link to a folder
outside the checkout.
