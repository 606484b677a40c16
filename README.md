Elara-MC
========

Elara-MC is the host side of one OMI memory channel of a server processor. It takes
64-byte reads and writes from the memory fabric, packs them with their metadata into
control flits and data flits toward a buffered DIMM, issues a command only when the DIMM
has returned a credit for it, keeps every flit for replay until it is acknowledged, and
returns read data and write completions. It is one flat ASAP7 block, `elara_mc`, at
800 MHz (SS, 0.63 V, 100 C) with ten SRAMs and four asynchronous clocks, and the processor
places sixteen copies.

![elara_mc, release 1.2 (run record-1.2, final database): the ten SRAMs, the cells coloured by clock region, the clk_core trunk in yellow and the four regional gates as diamonds](runs/record-1.2.png)

Releases
--------

| Release | Content signed off | Runs | Verdict | Date |
|---|---|---|---|---|
| 1.0 | commit `775cb5c` | route-3, eco-3, signoff-4 | `SIGNOFF PASS elara_mc: 27 passed`, and the project's own checks passed | 2026-12-21 |
| 1.1 | commit `89c4708`: release 1.0 with the ECO `ack_timer` in `eco/ack_timer/` and `signoff/elara_mc_ack_timer.toml` | ack_timer-5, signoff-6, release-1.1 | `SIGNOFF PASS elara_mc_ack_timer: 30 passed` and `SIGNOFF PASS elara_mc: 29 passed`, both with `--release`, from one `make -j2 signoff` in a clean checkout with an empty build folder (release-1.1), and the project's own checks passed on both final databases | 2026-12-22 |
| 1.2 | commit `e7f3201`: release 1.1's logic with six faults repaired, and a new layout from synthesis | record-1.2, release-1.2c | `SIGNOFF PASS elara_mc: 28 passed` with `--release`, from one `make signoff` in a clean clone with an empty build folder (release-1.2c), and the project's own checks passed on its final database | 2026-12-24 |

Release 1.2 is a new layout, built by the flow from synthesis, of release 1.1's logic
with six faults repaired. Its constraints, limits and floorplan are those of release 1.1.
`make signoff` builds release 1.2 and runs its sign-off. An earlier release is rebuilt
from its own commit by `make release RELEASE=1.0`, `1.1` or `1.2`, which extracts that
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

Each testbench case fails on release 1.1's RTL and passes on release 1.2's (run
faults-1.2). The ECO `ack_timer` of release 1.1 stays in `eco/ack_timer/` with
`signoff/elara_mc_ack_timer.toml`, outside the build and CI. Its scripts and patches run
at commit `89c4708`, where `make eco-flow` and `make signoff` use them, and
`eco/ack_timer/t1_frozen.sh` at commit `e86b666` (`make eco-t1-frozen`). On release 1.2's
sources the patches no longer apply, because `rtl/` and `tb/` hold them already.

Release 1.2 is signed off by run release-1.2c: one `make signoff` of commit `e7f3201` in
a clean clone with an empty build folder and an empty HOME, from synthesis to the GDS,
`signoff run --release` and the project's own checks. The command ended `SIGNOFF PASS
elara_mc: 28 passed` under the release bars, and every project check passed: the clock
report at SS, FF and TT (`clk_core` 317.3 ps of insertion and 44.1 ps of skew at SS), the
gate enables, the scan shift simulation, the four-state reset simulation, the reset enable
check, the cell report and the floorplan check. The layout is the flow of commit `723553f`,
whose tree stage feeds a leaf buffer that lies more than 40 um from its mid buffer from the
nearest mid buffer of its region; the release run rebuilt the database of run record-1.2,
which wrote the record that the release compares with, with the same figures. In the clean
clone the command's `lock` check had no locked limits to compare with and stood not
applicable; `signoff lock` in the project's own checkout at the same commit passed.

Targets
-------

The 1.2 column is the release run release-1.2c on its final database: the `signoff`
command's figures under the release bars, and the project's checks on the same database.
They equal run record-1.2's, whose database the release run rebuilt. The 1.1 column is
run release-1.1 (and ack_timer-5 for the ECO's own extraction).

| Target | Limit | 1.1 | 1.2 |
|---|---|---|---|
| Setup at SS, 5% OCV, both modes | WNS 0 or better | +17.7 ps at the worst | +9.1 ps at the worst (`u_rxparse.release_buffer_reg` to `u_return.run_meta[28]_reg`) |
| Hold at SS and FF, `func` and `shift` | 0 or better | +8.1 ps at FF, +15.4 ps at SS | +7.1 ps at FF, +15.5 ps at TT, +30.5 ps at SS |
| Slew, capacitance | Liberty (320 ps) | no pin over its limit | no pin over: worst slew 273.2 ps at FF, capacitance 11.6 fF against 23.0 fF |
| `clk_core` insertion | at most 350 ps | 335.9 ps at SS, 213.8 ps at FF, extracted | 317.3 ps at SS, 215.6 ps at FF, 251.6 ps at TT, extracted |
| `clk_core` skew | at most 80 ps | 68.9 ps at SS, 43.0 ps at FF, extracted | 44.1 ps at SS, 43.7 ps at FF, extracted |
| PHY clock insertion and skew | 350 ps, 80 ps | `clk_txphy` 174.1 and 20.8 ps, `clk_rxphy` 196.9 and 14.4 ps at SS | `clk_txphy` 167.5 and 17.9 ps, `clk_rxphy` 195.2 and 10.9 ps at SS |
| Port registers against their clock's mean | within 62.5 ps | `clk_core` -24.6 to +25.9 ps at SS | `clk_core` -16.0 to +18.5 ps at SS |
| `clk_core` flops behind a regional gate | at least 85% | 98.3% (14,051 of 14,293) | 98.3% (14,339 of 14,587) |
| Regional gate enables at SS and FF | slack 0 or better | worst setup +691.9 ps, hold +141.8 ps | worst setup +693.1 ps, hold +156.3 ps |
| Worst clock-pin slew | 60 ps at TT | 54.5 ps (`clk_txphy`) | 49.9 ps (`clk_txphy`) |
| Scan shift through every chain | no mismatch | pass, 16 chains, 17,239 stages | pass, 16 chains, 17,537 stages |
| SLVT share | at most 35% | 3.4% of 87,078 cells | 3.5% at placement (84,029 cells) and 3.5% of 89,538 cells on the final database |
| Starting utilization | 52% | 51.3% at the floorplan, 55.3% placed | 51.9% at the floorplan, 56.0% placed, same floorplan and core |
| Static IR drop | 3% per rail | VDD 2.34% (16.4 mV) | VDD 2.34% (16.3 mV), VSS 1.26% |
| Power | within the specification | 83.75 mW in the workload run at TT | 84.41 mW in the workload run at TT |
| `tx_mbps`, `rx_mbps` | at least 25,600 | 25,600 and 25,600 | 25,600 and 25,600 |
| Line-data rate, 1:1 mix | at least 13,824 MB/s (the plan's 90%) | TX 14,073, RX 13,987 MB/s, checked against 85% | TX 14,073, RX 13,987 MB/s, checked against 90% (13,824 MB/s) |
| Command accept to flit at the TX FIFO, no contention | at most 8 cycles (14 at the pins) | not listed | worst 11.18 of 14 cycles at the pins over 51 commands, `+test=latency` (record-1.2's probe bench, which a release run does not run; `QUEUE_DEPTH` 12) |
| RX FIFO output to fabric read data, CRC check included | at most 6 cycles (12 at the pins) | not listed | worst 9.59 of 12 cycles at the pins over 37 reads, `+test=latency` (record-1.2's probe bench, which a release run does not run; `QUEUE_DEPTH` 12) |
| Owed control flit (rule 4 of Sending) | within `ACK_INTERVAL` | 39.8 cycles for 50 on an idle link; 174.8 cycles for 40 during a replay (fault) | 15.8 cycles for 40 during a replay, 16.8 for isolated advances, `+test=link` (faults-1.2) |
| Bus idle with work outstanding (rule 5) | fewer than 8 cycles | up to 974 cycles (faults) | fewer than 8 in every run |
| Placed cells | about 48,000 | 87,078 | 89,538 on the final database (84,029 placed before the tree, 85,044 at synthesis) |
| Coverage | 90% of lines and branches | 100% and 99.1% | 99.8% and 98.9% |
| Mutants | 85% of all, 70% of control | 27 of 30 and 19 of 20 | 27 of 30 and 19 of 20 by the main bench, which binds at a release (survivors 7, 8, 12 and 91) |
| Protocol models | no error | no error | release 1.1's models, not run again (the rules they model did not change; they leave out the new acknowledge-only exceptions) |
| Four-state reset simulation | no unknown control output | pass | pass |
| Reset enable check (own) | no unlisted register | not run (fails on its RTL) | pass, 9 registers allowed with reasons |
| Gate-level simulation, equivalence, DRC, LVS, crossings | pass | pass, release-1.1 | pass, release-1.2c (gate-level 24 of 24) |

Sign-off timing is the `signoff` command's own, on the routed and extracted layout. The
clock report figures are the project's own (`make clock-report`), on the final database
with extracted parasitics read back into the timer; its text for SS, FF and TT is kept in
`runs/record-1.2/clock_report.*.txt`, each naming its database by path and hash; the
release run's reports on its final database are the same files byte for byte. Release
1.1's are in `runs/ack_timer/`.

What is open:

* hold at FF is +7.1 ps, and a flat timing of the chip can read hold inside a block a few picoseconds worse than the block alone.
* the ECO stage's detailed route after new cells stopped with `DRT-1231` and `DRT-0206` in run release-1.2, and its cause was not found; record-1.2 needed no new cell, so that route did not run.
* mutant survivors 7, 8, 12 (all) and 91 (control) of the main bench, which no test at the block's pins that the specification allows can catch. Survivor 12 (the `txframe` gate's enable held on) is caught by the probe bench at the regional gates (`+test=credits`), but sign-off counts only the main bench at a release; no main-bench test for it was written.
* review findings F3, F4, F7, F8 and F9 of the floorplan and clock change (`doc/design_review.rst`).
* every timing, power and drop figure on a path through an SRAM rests on the kit's typical-only SRAM views, and the SRAMs are empty cells in the GDS.
* the link model leaves out the acknowledge-only exceptions of release 1.2 (`model/README.rst`); a version with the replay exception ran past its five minutes.
* `ACK_INTERVAL` of 8 and below acts as 8 by the framer's design, but no test checks the owed flit behind a packer run of three data flits at those values, where by reading it can come about a cycle late.
* the views of release 1.2 were not compared with release 1.1's.
* the reset enable check is structural: it does not judge metastability, and the three single-flop handshake registers on its allow list rest on their written reasons. By reasoning, a status sample taken at the edge where a `clk_core` reset arrives can hold counters half cleared; it is never sent, because a sample is sent only two cycles later with no reset seen.
* the testbench cases for rule 4 during a replay and for rule 2 hold back the DIMM model's acknowledgement, which a DIMM under rule 3 would not do; the bench runs only at `QUEUE_DEPTH` 12.
* release 1.0 keeps review cases T1 and T2 and its hold slack of +3.4 ps, and release 1.1 the six faults above.

Sources and layout
------------------

The RTL was frozen at commit `b0befdb` for release 1.0, and release 1.1 changed it only
by the ECO `ack_timer` on 1.0's routed database. Release 1.2 takes its repairs in `rtl/`,
`tb/` and `flow/` directly, and its layout is a new run. `constraints/` and the locked limits
(`signoff/elara_mc.limits.toml`) stay as released; `signoff/pending` holds no row. The outline of the
first freeze is kept: die 385.56 x 84.24 um, core 383.40 x 82.08 um (31,469 um2), with the
ten SRAMs where `flow/floorplan.tcl` places them.

Documents
---------

| Document | Contents |
|---|---|
| `doc/plan.rst` | design plan: units, memories, clocks, the trunk as built, floorplan, power, sizes by unit and budgets |
| `doc/interface.rst` | interface specification: ports, flit formats, link rules, registers, resets |
| `doc/design_review.rst` | review tables of the plan, of the link change, of the floorplan and clock change, and the cases found by mutants |
| `doc/integration.rst` | integration notes for the chip team on release 1.2: changes from 1.1, views, pins, clocks, resets, scan, power, open items |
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
| `make signoff` | the flow to GDS, `signoff run --release`, and the project's own checks on the final database; `SIGNOFF_FLAGS=--record` in place of `--release` renews `runs/signoff.csv` (the command refuses the two together) |
| `make release RELEASE=1.0`, `1.1` or `1.2` | a release rebuilt and signed off from its own commit in `build/releases/` (hours, outside CI) |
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
routing are the defaults, and they gave the recorded runs. Detailed routing peaked at 33.7 GB with 14 threads (record-1.2).

`build/` is a scratch folder; on a development machine it is best a link to a folder
outside the checkout.
