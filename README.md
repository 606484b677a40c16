Elara-MC
========

Elara-MC is the host side of one OMI memory channel of a server processor. It takes
64-byte reads and writes from the memory fabric, packs them with their metadata into
control flits and data flits toward a buffered DIMM, issues a command only when the DIMM
has returned a credit for it, keeps every flit for replay until it is acknowledged, and
returns read data and write completions. It is one flat ASAP7 block, `elara_mc`, at
800 MHz (SS, 0.63 V, 100 C) with ten SRAMs and four asynchronous clocks, and the processor
places sixteen copies.

![elara_mc routed and filled (run route-1)](runs/route-1.png)

The design is **not signed off**. The RTL is frozen, and the RTL, testbench, protocol
models and constraints are complete. The frozen RTL has been taken from synthesis through
scan stitching, the clock trunk and trees, timing repair at SS and FF in both modes,
global routing, detailed routing with no violation, fill and the GDS (run route-1), with
no ECO stage yet. The bench, coverage and mutant figures
below are for the RTL of commit `723e432` and the testbench of this commit; the layout
figures are for the runs named in `runs/runs.rst`.

Targets
-------

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, `func` | WNS 0 or better | -31.6 ps at global route after repair (+1.1 ps after the tree, placement parasitics) | route-1 |
| Hold at SS and FF, `func` and `shift` | 0 or better | +5.5 ps at global route, both corners; `shift` +14.7 ps after the tree | route-1 |
| `clk_core` insertion | at most 350 ps | 342.6 ps at SS on the extracted final database (449.0 ps with placement parasitics at global route) | route-1 clock report |
| `clk_core` skew | at most 80 ps | 129.9 ps at SS on the extracted final database (71.8 ps with placement parasitics): the regions were balanced on estimated wires | route-1 clock report |
| PHY clock insertion and skew | 350 ps, 80 ps | `clk_txphy` 83.9 and 2.2 ps, `clk_rxphy` 115.2 and 3.1 ps, SS, extracted | route-1 clock report |
| `clk_core` flops behind a regional gate | at least 85% | 98.3% | route-1 clock report |
| Regional gate enables at SS and FF | slack 0 or better | worst enable setup +843.2 ps and hold +198.2 ps at SS, extracted; at FF +138.7 ps hold with placement parasitics | route-1 clock report |
| Worst clock-pin slew | 60 ps at TT (sign-off) | 43.6 ps at SS, extracted | route-1 clock report |
| Scan shift through every chain | no mismatch | pass, 16 chains, 17,587 stages, on a netlist written from route-1's global-route database with the final stage's net renaming; the final netlist not yet simulated | route-1, `scripts/scan_shift_sim.py` |
| SLVT share | at most 35% | 3.8% | route-1, `make cell-report` |
| Starting utilization | 52% | 52.0% at the floorplan, 56.2% placed | route-1 |
| Static IR drop | 3% per rail | not run; the feed points under the bump sites are in `signoff/elara_mc.toml` | none |
| `tx_mbps`, `rx_mbps` | at least 25,600 | 25,600 and 25,600 | bench `+test=workload` |
| Line-data rate, 1:1 mix (own limit) | at least 13,056 MB/s | TX 14,073, RX 13,987 MB/s | bench `+test=workload` |
| Accept to TX FIFO | at most 8 cycles | met on every checked command (worst 11.18 of 14 cycles at the pins, FIFO crossing included) | bench, all runs |
| RX FIFO to read data | at most 6 cycles | met on every checked read (worst 9.59 of 12 cycles at the pins) | bench, all runs |
| Placed cells | about 48,000 | 84,688 placed (85,780 at synthesis), 98,288 after the tree and repair | route-1 |
| Coverage | 90% of lines and branches | 100% and 99.1% | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 25 of 30 (open), 18 of 20 | `signoff --only mutants` |
| Protocol models | no error | no error, liveness proved (5.4 M, 1.1 M and 0.56 M states) | `make model` |
| Four-state reset simulation | no unknown control output | pass on the frozen RTL | `make reset-sim` |
| Gate-level simulation | every run, random and all-ones starts | 12 of 12 runs pass on the synthesized netlist of the frozen RTL, with the bench before the C8 and error-count checks; the final netlist not yet run | `signoff --only gatesim` |
| Detailed routing | no violation | 0 violations after seven iterations (80 minutes at 14 threads), 597,734 um of wire on M2 to M7, no antenna violation; the first attempt stopped at 93 Rect Only markers on the double-width trunk | route-1 |
| DRC, LVS, sign-off timing, power | `signoff run` whole | not run | none |

Sign-off timing is the `signoff` command's own, on the routed and extracted layout; the
flow's slacks above use placement or global-route parasitics. The clock report figures
are on the final database with extracted parasitics unless a row says otherwise.

What is closed: the specification, the review tables, both protocol models, the full RTL
(frozen) and its testbench (all twelve runs pass, coverage above 90%), the constraints of
both modes, scan chains, detailed routing with no violation, the GDS, the `clk_core`
insertion and the PHY clocks in the flow's clock report, the gating share, the clock-pin
slew in the flow's report, the SLVT share, the starting utilization and the floorplan and
scan targets.

What is open (each also in `signoff/pending` or the review table):

* the whole `signoff run` in both modes, including DRC, LVS, parasitics, sign-off
  timing, power and static IR drop: the GDS of route-1 came at the end of this pass, and
  the run on it has no recorded result yet;
* the `clk_core` skew target: 129.9 ps at SS on the extracted final database against
  80. The tree stage balanced the regions on placement-estimated wires (71.8 ps there),
  and the routed clock wires are faster than estimated, so the pad buffers now over-delay
  the earlier regions (rxreturn 224 ps mean, the ungated sched branch 342 ps); insertion
  meets its target there (342.6 ps against 350);
* setup at global route, -31.6 ps on the read return path to `fab_rd_data`; the ECO
  stage (`flow/eco.tcl`, `make eco`) is written but has only been tried on an unrouted
  copy;
* 11,793 hold buffers, 7,105 of them on scan inputs, which the functional mode also
  times at FF; the cell count after repair is 98,288 against the plan's estimate of
  48,000, with the queue kept at its planned 16 entries;
* the tree stage still gives the trunk a double-width rule and names each trunk pad
  buffer like its output net; routing and the final stage mend both, and the tree stage
  should do it itself at its next change;
* mutants at 25 of 30 against 26, with five survivors that no test from the
  specification reaches (`signoff/pending`);
* review cases C3 (a closing control flit that waits for a staging read leaves a TX
  cycle idle), C5 (stale acknowledgements in re-sent flits after a double failure with a
  long round trip) and C7 (replay hold-off shorter than the longest round trip).

RTL freeze
----------

The RTL is frozen at commit `723e432`; nothing in `rtl/` has changed since. The outline
that the frozen RTL gave at 52% starting utilization is kept from here on: die 385.56 x
84.24 um, core 383.40 x 82.08 um (31,469 um2), with the ten SRAMs where
`flow/floorplan.tcl` places them. From the freeze on, an RTL change needs a reason from a
report, a review case or a failing test, named in its commit, and CI runs the coverage
check with the other function checks.

Documents
---------

| Document | Contents |
|---|---|
| `doc/plan.rst` | design plan: units, memories, clocks, floorplan, power, derived sizes and budgets |
| `doc/interface.rst` | interface specification: ports, flit formats, link rules, registers, resets |
| `doc/design_review.rst` | review table of the plan and of the changes made since |
| `doc/integration.rst` | integration notes for the chip team |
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
| `make groute` | scan chains, clock trunk and trees, timing repair in both modes at SS and FF, global routing with repair |
| `make gds ECO=0` | detailed routing, fill, the final database and netlist, and the GDS (`ECO=1`, the default, puts the ECO stage before fill) |
| `make signoff SIGNOFF_FLAGS=--record ECO=0` | the flow to GDS, the whole `signoff run`, and the project's own checks: clock report, scan shift simulation, cell report, floorplan check, reset simulation |
| `make clock-report CLOCK_DB=...` | per-region clock insertion, skew, slew, gate enables and the gating share, at SS and FF |
| `make scan-sim` | scan shift simulation through every chain of the final netlist |
| `make floorplan-check` | the placed design against the floorplan and scan targets |
| `make reset-sim` | four-state reset simulation in Icarus |
| `make cell-report DB=...` | SLVT share of a database against the 35% limit |
| `make feed-points` | the IR feed points under the bump sites, for `signoff/elara_mc.toml` |
| `make model` | the Murphi models (outside CI, about five minutes) |

Thread counts are pinned: `THREADS=8` for the stages and `ROUTE_THREADS=10` for detailed
routing gave the recorded runs.

`build/` is a scratch folder; on a development machine it is best a link to a folder
outside the checkout.
