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

Releases
--------

| Release | Content signed off | Runs | Verdict | Date |
|---|---|---|---|---|
| 1.0 | commit `775cb5c` | route-3, eco-3, signoff-4 | `SIGNOFF PASS elara_mc: 27 passed`, and the project's own checks passed | 2026-12-21 |
| 1.1 | commit `89c4708`: release 1.0 with the ECO `ack_timer` in `eco/ack_timer/` and `signoff/elara_mc_ack_timer.toml` | ack_timer-5, signoff-6, release-1.1 | `SIGNOFF PASS elara_mc_ack_timer: 30 passed` and `SIGNOFF PASS elara_mc: 29 passed`, both with `--release`, from one `make -j2 signoff` in a clean checkout with an empty build folder (release-1.1), and the project's own checks passed on both final databases | 2026-12-22 |


Release 1.2 is a new layout, built by the flow from synthesis, of release 1.1's logic
with six faults repaired. Its constraints, limits, floorplan and flow settings are those of
release 1.1. `make signoff` builds and signs off release 1.2. An earlier release is rebuilt
from its own commit by `make release RELEASE=1.0` or `RELEASE=1.1`, which extracts that
commit into `build/releases/` and runs its own `make signoff` there. Git tags are a
convenience only; this table is the record of a release.

| Fault of release 1.1 | Repair in release 1.2 | Testbench case |
|---|---|---|
| no fresh control flit while a replay re-sends its flits (rule 4 of Sending) | an owed acknowledge-only flit goes at the next flit boundary, also inside a re-sent run | `ACK-IN-REPLAY`, `+test=link` |
| an acknowledge-only flit inside a DIMM run taken as a link error (receiving rule 3) | the run's CRC chain goes back to where it stood before the flit | `ACK-ONLY-IN-RUN`, `+test=link` |
| the acknowledge-only fill stopped with a read outstanding (rule 5) | the fill follows the reads released and the writes done | `FILL-READ-RETRY`, `FILL-UNKNOWN-TAG`, `+test=latency` |
| no fill while rule 2 holds the next control flit back (rule 5) | the fill goes then, also ahead of a held closing control flit | `FILL-RULE2`, `FILL-RULE2-CLOSE`, `+test=latency` |
| `READ_LATENCY` wrapped at 65,536 cycles | each read tag counts the turnovers of the cycle count, and the register saturates | `READ-LATENCY-SAT`, `+test=latency` |
| a reset's asynchronous assertion could tear the `CONFIG` copy and the status copies | the copies' load enables see each reset through two plain stages in the loading clock | `make reset-enables` (structural) |

The records are run faults-1.2 (each case failing on release 1.1's RTL and passing on
release 1.2's) and the release run. The ECO `ack_timer` of release 1.1 stays in
`eco/ack_timer/` with `signoff/elara_mc_ack_timer.toml`, outside the build and CI. Its
scripts and patches run at commit `89c4708`, where `make eco-flow` and `make signoff` use
them, and `eco/ack_timer/t1_frozen.sh` at commit `e86b666` (`make eco-t1-frozen`). On
release 1.2's sources the patches no longer apply, because `rtl/` and `tb/` hold them
already.

Release 1.2 is not signed off yet: its release run (one `make signoff` in a clean clone
with an empty build folder) is under way, and its figures are not in the table below.

Targets
-------

The 1.0 column is run signoff-4 and route-3 after eco-3. The 1.1 column is run release-1.1
(and ack_timer-5 for the ECO's own extraction).

| Target | Limit | 1.0 | 1.1 |
|---|---|---|---|
| Setup at SS, 5% OCV, both modes | WNS 0 or better | +17.7 ps at the worst, every mode and corner | +17.7 ps at the worst, release 1.0's own path; the timer's cone +23.0 ps at the worst; ECO check, and +17.7 ps (17.696) in release-1.1 |
| Hold at SS and FF, `func` and `shift` | 0 or better; the ECO's own target +6 ps | +3.4 ps at the worst (`fab_wdat_mask[14]` at FF) | +8.1 ps at FF, +14.7 ps at SS, both modes, ECO check; +8.1 ps at FF in release-1.1 (+15.4 ps at SS) |
| Slew, capacitance | Liberty (320 ps) | worst 285.2 ps; capacitance 11.3 fF against 23.0 fF | no pin over its limit, ECO check; electrical pass in release-1.1 |
| `clk_core` insertion | at most 350 ps | 336.2 ps at SS, 213.8 ps at FF, extracted | 335.9 ps at SS, 213.8 ps at FF, extracted (clock report) |
| `clk_core` skew | at most 80 ps | 69.1 ps at SS, 43.0 ps at FF, extracted | 68.9 ps at SS, 43.0 ps at FF, extracted (clock report) |
| PHY clock insertion and skew | 350 ps, 80 ps | `clk_txphy` 174.1 and 20.8 ps, `clk_rxphy` 196.9 and 14.4 ps at SS | `clk_txphy` 174.1 and 20.8 ps, `clk_rxphy` 196.9 and 14.4 ps at SS |
| Port registers against their clock's mean | within 62.5 ps | `clk_core` -24.6 to +25.8 ps at SS | `clk_core` -24.6 to +25.9 ps at SS |
| `clk_core` flops behind a regional gate | at least 85% | 98.3% (14,051 of 14,293) | 98.3% (14,051 of 14,293) |
| Regional gate enables at SS and FF | slack 0 or better | worst setup +692.0 ps, hold +141.8 ps | worst setup +691.9 ps, hold +141.8 ps |
| Worst clock-pin slew | 60 ps at TT | 54.5 ps (`clk_txphy`) | 54.5 ps (`clk_txphy`) |
| Scan shift through every chain | no mismatch | pass, 16 chains, 17,239 stages | pass, 16 chains, 17,239 stages |
| SLVT share | at most 35% | 3.4% of 87,025 cells | 3.4% of 87,078 cells |
| Starting utilization | 52% | 51.3% at the floorplan, 55.3% placed | unchanged (same floorplan and placement) |
| Static IR drop | 3% per rail | VDD 2.34%, VSS 1.31% | VDD 2.34% (16.4 mV), release-1.1 |
| Power | within the specification | 83.75 mW in the workload run at TT | 83.75 mW, release-1.1 |
| `tx_mbps`, `rx_mbps` | at least 25,600 | 25,600 and 25,600 | 25,600 and 25,600 (ECO function checks) |
| Line-data rate, 1:1 mix (own limit) | at least 13,824 MB/s | TX 14,073, RX 13,987 MB/s | TX 14,073, RX 13,987 MB/s (ECO function checks) |
| Accept to TX FIFO | at most 8 cycles | worst 8 of 8 at the reference points, 11.18 of 14 at the pins | same |
| RX FIFO to read data | at most 6 cycles | worst 6 of 6 at the reference points, 9.59 of 12 at the pins | same |
| Owed control flit (rule 4 of Sending) | within `ACK_INTERVAL` | fails: no request in 2,000 cycles on an idle link (T1), 54.8 cycles for 50 after a series (T2) | 39.8 cycles for 50 in both cases, `+test=link` |
| Placed cells | about 48,000 | 87,025 after the tree, repair and ECO (82,433 placed, 83,607 at synthesis) | 87,078: 79 added (27 cone cells, 3 buffers, 49 delay cells) and 26 swept |
| Coverage | 90% of lines and branches | 100% and 99.1% | 100% and 99.1% (ECO function checks) |
| Mutants | 85% of all, 70% of control | 27 of 30 (26 by the main bench alone) and 18 of 20 | 27 of 30 (26 by the main bench alone) and 19 of 20; mutant 90 proved equivalent |
| Protocol models | no error | no error (link_errors 5.59 M states) | no error with the acknowledgement timer (link_errors 8.04 M states, link_reset 1.51 M, link_resend 4.28 M, pipeline 0.56 M); the old timer rule fails in nine steps |
| Four-state reset simulation | no unknown control output | pass | pass, on the patched RTL |
| Gate-level simulation | every run, random and all-ones starts | 24 of 24 on both netlists | 24 of 24 runs pass on the new synthesis and the final netlist, release-1.1 |
| Equivalence | final netlist against synthesis and the RTL | both pass | both pass, the final netlist against the new synthesis and the patched RTL (12 of 53,586 points on random cycles), release-1.1 |
| Frozen layout | ports, pins, pin order, outline, clock tree, placement kept | not applicable | pass: 79 cells added, 26 removed (the listed exceptions), 87 resized, none moved, 159 nets rerouted |
| Detailed routing | no violation | 0 violations (route-3, eco-3) | 0 violations, 124 nets rerouted in 14 minutes (ack_timer-4) |
| DRC | no class beyond a stock block's | pass | pass, release-1.1 |
| LVS, parasitics, routing, crossings, placement, grid, clocks | pass | pass | pass, release-1.1 |

Sign-off timing is the `signoff` command's own, on the routed and extracted layout. The
clock report figures are the project's own (`make clock-report`), on the final database
with extracted parasitics read back into the timer; its text for SS, FF and TT is kept in
`runs/clock_report.*.txt` (release 1.0) and `runs/ack_timer/clock_report.*.txt` (release
1.1), each naming its database by path and hash.

What is open:

* the release run of release 1.2.

Sources and layout
------------------

The RTL was frozen at commit `b0befdb` for release 1.0, and release 1.1 changed it only
by the ECO `ack_timer` on 1.0's routed database. Release 1.2 takes its repairs in `rtl/`,
`tb/` and `flow/` directly, and its layout is a new run. `constraints/`, the locked limits
(`signoff/elara_mc.limits.toml`) and the pending list stay as released. The outline of the
first freeze is kept: die 385.56 x 84.24 um, core 383.40 x 82.08 um (31,469 um2), with the
ten SRAMs where `flow/floorplan.tcl` places them.

Documents
---------

| Document | Contents |
|---|---|
| `doc/plan.rst` | design plan: units, memories, clocks, the trunk as built, floorplan, power, sizes by unit and budgets |
| `doc/interface.rst` | interface specification: ports, flit formats, link rules, registers, resets |
| `doc/design_review.rst` | review tables of the plan, of the link change, of the floorplan and clock change, and the cases found by mutants |
| `doc/integration.rst` | integration notes for the chip team: views, pins, clocks, resets, scan, power, releases 1.1 and 1.2, open items |
| `model/README.rst` | the Murphi models of the link and of the schedule-and-pack pipeline |
| `runs/runs.rst` | table of runs and a record of each run that decided something |

Tools
-----

The project needs these tools on the path, as the chip machine image provides them:
`signoff` (the sign-off command; only its SIGNOFF PASS signs the block off), Yosys with
`read_slang` and `yosys-abc`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, `git` for `make release`, and
`rumur` (Debian package) for `make model`. Debian packages that CI uses are installed by
`scripts/ci_install.sh`.

Running
-------

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test command: sign-off lock, design, bench, coverage and mutants; the flow through placement; early sign-off on the placed database; the floorplan and scan check; the four-state reset simulation; the reset enable check |
| `make place` | synthesis, floorplan, taps, power grid, scan flops and placement into `build/flow/`, with the flow check |
| `make groute` | clock trunk and trees, scan chains along the trees, timing repair in both modes at SS and FF, global routing with repair |
| `make gds` | detailed routing, the ECO stage on the routed database (`ECO=0` leaves it out), fill, the final database and netlist, and the GDS |
| `make signoff` | the flow to GDS, `signoff run --release`, and the project's own checks on the final database; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release RELEASE=1.0` or `1.1` | an earlier release rebuilt and signed off from its own commit in `build/releases/` (hours, outside CI) |
| `make project-checks CHECK_DIR=...` | clock report, gate enables, scan shift simulation, reset simulation, reset enable check, cell report and floorplan check of one final database |
| `make clock-report` | per-region insertion, skew, register boxes, trunk cells, segments, gate enables, port registers and the gating share, at SS, FF and TT |
| `make gate-enables` | setup and hold at each regional gate's enable, both modes, SS and FF, on the final netlist |
| `make views` | the hand-off views into `build/views/`, each read back by the tool that consumes it |
| `make scan-sim` | scan shift simulation through every chain of the final netlist |
| `make floorplan-check` | the placed design against the floorplan and scan targets |
| `make reset-sim` | four-state reset simulation in Icarus (`RESET_SIM_RTL` names the RTL folder) |
| `make reset-enables` | every register whose load enable an asynchronously asserted reset can reach without clearing it, against `signoff/reset_enables.txt` (`RTL_DIR` names another RTL folder) |
| `scripts/bench_rtl.sh` | the design file's testbench (`-p` the probe bench) around the RTL of any folder (`RTL_DIR`), with Verilator |
| `make cell-report DB=...` | cells by kind and SLVT share of a database against the 35% limit |
| `make unit-sizes` | cells, flops and area by unit from a hierarchical synthesis |
| `make picture DB=... PNG=...` | the layout picture of a database (`HIGHLIGHT` picks out cells by name, `WINDOW` crops) |
| `make feed-points` | the IR feed points under the bump sites, for the sign-off configuration |
| `make model`, `make model-old` | the Murphi models (outside CI, about seven minutes), and the old rules of review cases C5 and T1, each of which must fail |

Thread counts are pinned: `THREADS=8` for the stages and `ROUTE_THREADS=14` for detailed
routing are the defaults, and they gave the recorded runs. Detailed routing peaked at 33.5 GB with 14 threads (eco-3).

`build/` is a scratch folder; on a development machine it is best a link to a folder
outside the checkout.
