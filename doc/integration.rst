Elara-MC integration notes
==========================

Elara-MC is the host side of one OMI memory channel. It takes 64-byte reads and writes
from the memory fabric, sends them as flits to a buffered DIMM through the PHY, and returns
read data and write completions. It is delivered as one flat ASAP7 hard macro with the top
module ``elara_mc``, ten SRAMs and four asynchronous clocks, and it runs at 800 MHz at SS
(0.63 V, 100 C). The processor places sixteen copies. Each sits between its fabric mesh
stop to the north and its PHY to the south, and the register ring passes through every
copy from west to east.

These notes describe release 1.2, commit ``e7f3201`` (the README's Releases table). It is
signed off by run release-1.2c, one ``make signoff`` of that commit in a clean clone with an
empty build folder: ``SIGNOFF PASS elara_mc: 28 passed`` under the release bars, and every
project check passed. Its layout is the flow of commit ``723553f``; the release run rebuilt
the final database and netlist of run record-1.2 byte for byte, and the GDS differs only in
its date fields. Every figure below comes from that final database unless it names another
run; the runs are recorded in ``runs/runs.rst``. The RTL has a command queue of 12
entries (``QUEUE_DEPTH``).

Behaviour that differs from release 1.1, as the interface specification gives it:

* an acknowledge-only flit that rule 4 of Sending owes during a replay or as it ends, or
  while rule 2 holds back a run's closing control flit, goes at the next flit boundary,
  also inside a run (section Flit kinds), and the receiver keeps an acknowledge-only flit
  inside a run out of the run's CRC (Receiving, rule 3);
* the acknowledge-only fill of rule 5 follows the reads released and the writes done, and
  the TX bus is idle for fewer than 8 cycles in a row while anything is outstanding;
* ``READ_LATENCY`` saturates at 65,535 (section Register map);
* the load enables of the ``CONFIG`` and status copies see each reset through two plain
  stages in the loading clock, so a reset during a transfer leaves a copy at its old value
  or its new one (sections Resets and Crossing to ``clk_core``).

The ports, the outline, the constraints and the limits are those of release 1.1. The pin
positions follow the region spans, which the floorplan derives from each synthesis (section
Pins), and were not compared with release 1.1's. Every view is new, because the layout is a
new run from synthesis.

Views
-----

``make views`` builds the hand-off views from the final database into ``build/views/``
and then runs ``make views-check``, which reads each view back in the tool that consumes
it. A view that cannot be read fails the target.

=================  ================================  ==============================================  ==========================
View               Files                             Contents                                        Read back by
=================  ================================  ==============================================  ==========================
GDS                ``elara_mc.gds``                  routed and filled layout                        KLayout, against the LEF
                                                                                                     and the final DEF
LEF abstract       ``elara_mc.lef``                  outline, signal pins, ``VDD`` and ``VSS`` on    OpenROAD
                                                     M9, M1 to M9 blocked over the whole outline
Liberty            ``elara_mc.func.SS.lib``,         ``func`` mode at SS and at FF, with the         OpenSTA
                   ``elara_mc.func.FF.lib``          extracted parasitics, including the insertion
                                                     of every clock pin
netlist            ``elara_mc.v``                    final netlist without fill, taps or supplies,   OpenROAD, against the LEF
                                                     for simulation and equivalence
physical netlist   ``elara_mc.physical.v``           with fill, taps and supply connections, for     OpenROAD, against the LEF
                                                     LVS and placement                               and the DEF
SPEF               ``elara_mc.spef``                 parasitics extracted from the routed layout     OpenSTA
SDC                ``elara_mc.func.sdc``,            the block's own constraints, written on the     OpenSTA, each file in a
                   ``elara_mc.shift.sdc``            final netlist with propagated clocks            mode of its own
port budgets       ``elara_mc.func.budget.sdc``,     the port budgets against ideal clocks, for      OpenSTA, each file in a
                   ``elara_mc.shift.budget.sdc``     timing the chip around the block                mode of its own
=================  ================================  ==============================================  ==========================

The Liberty models are written one corner per session, because a session that loads
several corners gives the fast model the slow clock-to-output. The read-back fails a fast
model whose ``clk_core`` insertion is not below the slow one's. The models are written
without the SDC's driving cell on the inputs, because it would otherwise be counted into
every arc and make the block's hold look about 25 ps better at the top than flat timing
shows. In the models the resets have a setup check and no hold check, and ``scan_en`` has
none, since the functional mode holds it at 0. The ``shift`` mode has no Liberty model and
is timed from its SDC.

``make -j2 views`` built every view from the final database of run record-1.2, the same
database that the release run rebuilt, and read each back: ``GDS CHECK PASS`` and ``VIEWS CHECK PASS`` for both netlists and the timing
views. The views are not kept in the repository.

=================  ====================================================================
View               Read back
=================  ====================================================================
GDS                outline 385.560 x 84.240 um as in the LEF, all 1,327 pins labelled
                   on their layer, every cell with a layout except the ten SRAMs
LEF abstract       1,325 signal pins on the outline, ``VDD`` and ``VSS`` on M9, M1 to
                   M9 blocked over the outline
netlist            1,325 ports, each a LEF pin of the same direction, 89,548 instances
physical netlist   1,327 ports, 525,555 instances, of which 436,007 are fill and tap
                   cells
SPEF               every net with a load annotated (64 drivers without a load left out)
SDC                all four files read cleanly, with 4 clocks and a delay on every port
Liberty            1,325 ports, setup and hold on every budgeted input, setup on the
                   resets, insertion on the four clocks (``clk_core`` 282.6 ps at SS
                   and 196.6 ps at FF)
=================  ====================================================================

Placing the copies
------------------

The outline was fixed at the RTL freeze: die 385.56 x 84.24 um, core 383.40 x 82.08 um,
with a 1.08 um margin on every side (32,480 um2 of die in sign-off's figures of run
record-1.2), and the LEF view has the same outline.

Each copy is placed with its north edge toward the mesh stop and its south edge toward the
PHY. The views describe the block at ``R0``. A mirrored copy would take its ring input on
the east and reverse the order of the pins along both long edges. The ring runs from
``ring_out_*`` on the east edge of one copy to ``ring_in_*`` on the west edge of the next,
through the channel between them, with 4 ns for each crossing. The ring pins of two
neighbours are not at matching heights, so the channel must be routed.

The LEF blocks M1 to M9 over the whole outline, so no chip wire may cross a copy. Signals
inside use M1 to M7 only, and M8 and M9 carry only power. The chip reaches ``VDD`` and
``VSS`` from above on M9 (see Power).

Pins
----

Pins sit on M5 and M7 on the north and south edges and on M4 and M6 on the west and east
edges, alternating between the two layers. Within a group the pins are spread evenly over
the group's span in name and bit order, west to east on the long edges and south to north
on the short ones. The spans of the north and south groups follow the region spans, which
the floorplan derives from the synthesized units at each build, so the exact positions are
those of the LEF view.

=====  ==============  ================================================  =====  ================================
Edge   Group           Ports                                             Count  Span
=====  ==============  ================================================  =====  ================================
north  fabric in       ``fab_cmd_*``, ``fab_wdat_*``, ``fab_cancel_*``,  366    over ``ingress``, the west end
                       with ``fab_cmd_ready`` and ``fab_wdat_ready``
north  core clock      ``clk_core``, ``rst_core_n``                      2      a 4 um window at the middle
north  fabric out      ``fab_rd_*``, ``fab_wr_done_*``                   298    over ``rxreturn``, the east end
south  PHY transmit    ``phy_tx_*``, ``clk_txphy``, ``rst_txphy_n``      261    under ``txframe``
south  PHY receive     ``phy_rx_*``, ``clk_rxphy``, ``rst_rxphy_n``      261    under ``rxreturn``
west   ring in, scan   ``ring_in_*``, ``ring_node_id``, ``clk_ring``,    88     y = 35.68 to 83.16 um, above the
                       ``rst_ring_n``, ``scan_en``, ``scan_in``,                staging SRAMs
                       ``scan_out``
east   ring out        ``ring_out_*``                                    49     y = 35.68 to 83.16 um
=====  ==============  ================================================  =====  ================================

The budgets below are those of ``constraints/elara_mc.func.sdc`` and
``constraints/elara_mc.shift.sdc``. Each counts from the mean arrival of its clock at the
block's registers, and each minimum delay is 0. Every input is assumed to be driven by a
``BUFx2_ASAP7_75t_R`` and every output to drive 10 fF.

=====================================  =============  =========================================  ==========
Ports                                  Clock          ``func``                                   ``shift``
=====================================  =============  =========================================  ==========
``fab_*`` inputs                       ``clk_core``   input delay 500 ps                         4 ns
``fab_*`` outputs                      ``clk_core``   output delay 550 ps                        4 ns
``phy_tx_*``                           ``clk_txphy``  output delay 560 ps                        4 ns
``phy_rx_*``                           ``clk_rxphy``  input delay 620 ps                         4 ns
``ring_in_*``, ``ring_node_id``,       ``clk_ring``   4 ns each way                              4 ns
``ring_out_*``
``scan_in[i]``, ``scan_out[i]``        chain ``i``    500 ps (40% of the period), 4 ns for       4 ns
                                                      chain 15
``scan_en``                            every chain    held at 0 by case analysis                 4 ns
``rst_*_n``                            own clock      40% of the period, and at most one         4 ns
                                                      period from the pin
=====================================  =============  =========================================  ==========

Clocks
------

The four clocks are asynchronous to each other, and every crossing between them is made
inside the block. In ``shift`` all four run at 100 MHz.

Because the budgets count from the mean arrival at the block's registers, the register at
the far end of each port should see its clock about when the block's registers do, and
any difference comes off the budget. The chip must therefore match the means given below.
The table gives the insertion (the late arrival at each clock pin) from the project's
clock report (``make clock-report``) on the final database with extracted parasitics.

=============  ========  ===================  ========================================  ====================  ====================
Clock          ``func``  Pin                  Sinks (clock pins)                        SS (ps)               FF (ps)
=============  ========  ===================  ========================================  ====================  ====================
``clk_core``   1.25 ns   north, middle        all four regions through their gates,     273.2 to 317.3,       171.9 to 215.6,
                                              all SRAMs, TX FIFO storage (14,603)       mean 292.7,           mean 186.0,
                                                                                        skew 44.1             skew 43.7
``clk_txphy``  1.25 ns   south, ``txframe``   TX FIFO read side, ``phy_tx``             149.6 to 167.5,       83.1 to 98.9,
                                              registers (284)                           mean 161.6,           mean 91.4,
                                                                                        skew 17.9             skew 15.7
``clk_rxphy``  1.25 ns   south, ``rxreturn``  ``phy_rx`` registers, RX FIFO write       184.4 to 195.2,       102.7 to 114.1,
                                              side (2,344)                              mean 190.1,           mean 108.6,
                                                                                        skew 10.9             skew 11.4
``clk_ring``   10 ns     west                 ring node and its registers (334)         171.6 to 204.6,       91.4 to 121.9,
                                                                                        mean 185.4,           mean 103.3,
                                                                                        skew 33.0             skew 30.5
=============  ========  ===================  ========================================  ====================  ====================

The specification holds ``clk_core`` to 350 ps of insertion and 80 ps of skew so that the
fabric can match it, and the PHY clocks to the same figures. The block meets all of them at
SS, FF and TT, with ``clk_core`` at 317.3 ps and 44.1 ps at SS. At TT, ``clk_core`` reads
209.6 to 251.6 ps (skew 42.0 ps), and the worst clock-pin slew at TT is 49.9 ps
(``clk_txphy``) against 60 ps. The Liberty models of the views give ``clk_core`` 282.6 ps
at SS and 196.6 ps at FF of insertion; a top that balances its ``clk_core`` against the
block takes the figures of the models.

The mean that the budgets count from is taken over each clock's registers, SRAMs aside,
at the midpoint of early and late arrival, as sign-off takes it. It therefore sits below
the late-arrival means above. The port registers of every clock stay inside the
sign-off window around it:

=============  =========  ==========  ==============  ==========  ==============  ========
Clock          Port       Mean at SS  Offsets at SS   Mean at FF  Offsets at FF   Window
               registers  (ps)        (ps)            (ps)        (ps)            (ps)
=============  =========  ==========  ==============  ==========  ==============  ========
``clk_core``   684        269.0       -16.0 to +18.5  171.6       -7.7 to +20.4   62.5
``clk_txphy``  259        149.9       -10.7 to +5.3   84.9        -7.5 to +6.7    62.5
``clk_rxphy``  263        175.5       -2.5 to +3.2    100.5       -3.3 to +3.4    62.5
``clk_ring``   184        172.4       -12.4 to +18.3  96.0        -10.7 to +17.2  500
=============  =========  ==========  ==============  ==========  ==============  ========

These are the clock report's figures; sign-off's own clocks check passed in run
record-1.2. The Liberty models of the views carry the
insertion of every clock pin, so a chip timed with them needs none of these figures.

The crossings are built as follows. In both modes the SDC bounds each pair of clocks that
exchanges data at the faster period (1.25 ns in ``func``, 10 ns in ``shift``) with clock
latency ignored and no hold check, and no multicycle or false path is used within one
clock.

=========================================  ==========================  ==========================================================
Crossing                                   Clocks                      Built as
=========================================  ==========================  ==========================================================
TX FIFO                                    ``clk_core`` to             16 half-flits with a flit-start bit, Gray pointers through
                                           ``clk_txphy``               two-stage synchronizers. A flit leaves only when both of
                                                                       its halves are in.
RX FIFO                                    ``clk_rxphy`` to            8 half-flits, built the same way. The write side never
                                           ``clk_core``                waits, since the PHY cannot be stalled.
``CONFIG``                                 ``clk_ring`` to             toggle handshake with a hold register that is stable while
                                           ``clk_core``                a transfer is in progress
status registers                           ``clk_core`` to             the same handshake in a continuous loop
                                           ``clk_ring``
FIFO restart and hold levels, reset        both ways                   two-stage synchronizers
status
reset inputs                               pin to own clock            asserted asynchronously, released through a two-stage
                                                                       reset synchronizer. The load enables of the ``CONFIG``
                                                                       and status copies see the reset two stages later in
                                                                       their own clock, on assertion too.
=========================================  ==========================  ==========================================================

Sign-off's crossing check passed in both modes in run record-1.2 (11 of 11 items), with
every crossing matched to its entry, 12,624 of them into the RX FIFO storage.

A flat timing of the chip must keep the block's own crossing constraints, which are in its
SDC views.

Resets
------

Each clock domain has its own active-low reset. It is asserted asynchronously and released
inside the block through a two-stage synchronizer, so its release need not be aligned with
the clock. The SDC gives each reset input an input delay against its own clock and a bound
of one period from the pin (see Pins), and sign-off times the four reset inputs by that
bound alone. The flops behind a reset input reset synchronously, so each
clock must run while its reset is low, for at least the time that the interface
specification gives (section Resets). Until then the outputs of that domain are undefined,
and the neighbours must ignore ``fab_rd_valid``, ``fab_wr_done_valid``, ``phy_tx_valid``
and ``ring_out_valid``.

=================  ===============  ====================================================================
Reset              Clock            Used alone
=================  ===============  ====================================================================
``rst_core_n``     ``clk_core``     Commands outstanding are lost, so the fabric is reset with the
                                    block. The link restarts by initialization.
``rst_txphy_n``    ``clk_txphy``    Half-flits in the TX FIFO are lost, and the link recovers by
                                    replay. No command is lost.
``rst_rxphy_n``    ``clk_rxphy``    Received half-flits in flight are lost, and the link recovers by
                                    replay. No command is lost.
``rst_ring_n``     ``clk_ring``     The ``clk_core`` copy of ``CONFIG`` is kept and traffic goes on.
                                    Software writes ``CONFIG`` again to bring the ring side into line.
=================  ===============  ====================================================================

The four resets may be released in any order. The interface specification (section
Resets) defines each one alone and the cases where the FIFO and ring resets overlap, and
sets no order of release. At power-up the testbench holds all four low for 120 ns with
the clocks running and releases ``rst_ring_n``, ``rst_txphy_n``, ``rst_rxphy_n`` and then
``rst_core_n``. Each reset alone in mid-traffic, and an access in the first cycle after
it, is a case of the testbench (``+test=resets``).

Traffic can start only when all four are high. After a ``clk_core`` reset the fabric
ready outputs stay low until the ring node has transferred ``CONFIG`` again, which needs
``clk_ring`` running and ``rst_ring_n`` high. The link comes up only when both PHY domains
are out of reset, because each FIFO holds its pointers until both of its sides are.

Scan
----

The block has 16 scan chains, with ``scan_in[15:0]``, ``scan_out[15:0]`` and ``scan_en``
on the west edge. A chain never mixes clocks.

The chain stage follows the clock trees and cuts each clock's flops into chains whose
lengths differ by at most one flop. It writes their order to
``build/flow/scan_chains.txt``. The chains are:

==========  ===============  ========================
Chains      Clock            Flops in each chain
==========  ===============  ========================
0 to 8      ``clk_core``     1,215
9 to 11     ``clk_core``     1,216
12          ``clk_txphy``    282
13 and 14   ``clk_rxphy``    1,171
15          ``clk_ring``     330
==========  ===============  ========================

That is 17,537 scan flops, and the longest chains (9 to 11) take 1,216 shift cycles. The
scan shift simulation (``make scan-sim``) passed through all 16 chains of the final
netlist (``SCAN SHIFT PASS: 16 chains, 17537 stages``).

In ``shift`` all four clocks run at 100 MHz and ``scan_en`` is 1, which also opens every
regional clock gate through its test pin. The tester changes ``scan_en`` between the last
shift edge and the capture edge, so the shift SDC times it from its port, with 4 ns of
input delay against the clock of every chain, to every scan-enable pin and every regional
gate at the 10 ns period. In run record-1.2 the worst setup path in ``shift`` at SS started
at ``scan_en``, with 1.91 ns of slack. In ``func`` ``scan_en`` must be 0, and the
functional SDC holds it there by case analysis.

Power
-----

``VDD`` and ``VSS`` are pins on M9, on straps that run north to south. The power grid
assumes that the processor feeds each copy from bumps over it at a 40 um pitch for each
rail, with the current entering at one point on the M9 strap under each bump. Measured
from the lower left corner of the die, the feed points are at x = 31.08 + 40k um for
``VDD`` (9 straps) and x = 11.08 + 40k um for ``VSS`` (10 straps), each at y = 22.12 and
62.12 um, so 18 points for ``VDD`` and 20 for ``VSS``. Copies placed at a pitch that is a
multiple of 40 um along the strip keep these points under the same bump grid. Other bump
positions change the drop, and the analysis must then be run again with them.

=========================================  ==========================================================
Figure                                     Value
=========================================  ==========================================================
static drop, ``VDD``                       2.34% (16.3 mV) at ``u_staging.u_data_0`` on the
                                           west edge, against 3%
static drop, ``VSS``                       1.26% (8.8 mV) at the clock buffer of
                                           ``u_staging.u_data_1``, against 3%
power of the workload run                  84.41 mW (``+test=workload``, ``func``, TT), about
                                           1.35 W for sixteen copies
=========================================  ==========================================================

The drop is judged at 3% of the supply on each rail, counting 1.2 mW for each
``fakeram_256x64`` and 1.0 mW for each ``fakeregfile_128x64``, and both rails pass. The
M9 straps are 2.0 um wide, and the M5 straps are four times as dense over the staging
SRAMs, which sit 25 um from the first ``VDD`` strap. The drop in the processor's grid down
to the feed points adds to the block's drop, so the chip's budget for each rail must leave
room for both. The power leaves out glitches, because the activity comes from a simulation
without cell delays.

Estimates from the SRAM models
------------------------------

The kit gives both SRAM macros only a typical abstract (0.7 V, 25 C), with 218 ps from
clock to read data and 50 ps of setup at every corner. The SDC derates the SRAMs by 10%
each way and their setup checks by 10% more. The following rest on these models or on
fixed figures in place of them, and are estimates:

* Every setup and hold slack on a path that starts or ends at an SRAM, at both corners.
* The SRAM power counted in the static drop. It is the specification's fixed 1.2 mW and
  1.0 mW per macro (10.8 mW for the ten), not a figure from a model.
* The ``VDD`` drop, whose worst point is at a staging SRAM.
* The power of the workload run. Sign-off counts 33.7 mW of the 84.41 mW in the SRAMs,
  from what their models state.

The kit has no layout for the SRAMs either, so they are empty cells in the GDS, and DRC
and LVS of the block do not cover their inside. The chip must merge real macros in their
place.

Requirements on the neighbours
------------------------------

The rules at each interface are in the interface specification, and the points below are
the ones that the neighbours must keep.

* The fabric keeps each command steady until it is accepted, takes every read beat and
  write completion in the cycle it comes, and does not reuse a tag before the rules allow
  (sections Fabric command to Fabric write completion).
* The receive PHY leaves gaps that compensate the drift between ``clk_rxphy`` and
  ``clk_core`` (section PHY receive). The RX FIFO is sized for that and nothing more.
* The DIMM answers initialization as section Initialization requires, and sends a
  control flit within the bound of section Replay after it accepts a replay flit. The
  time left there for both PHYs and the DIMM's own pipeline is an assumption of the
  specification.
* ``ring_node_id`` is static and unique among the nodes of the ring (section Register
  ring).

Open items
----------

``signoff/pending`` lists nothing. These are open:

* Hold at FF is +7.1 ps (``u_return.status_error_count[7]_reg`` to
  ``u_ring.u_core_side.status_hold[128]_reg``), and setup at SS +9.1 ps. A flat timing of
  the chip can read hold inside a block a few picoseconds worse than the block alone, so
  the block should be timed flat as well as from its views.
* The views were not compared with release 1.1's.
* Every figure on a path through an SRAM is an estimate (section Estimates from the SRAM
  models).
