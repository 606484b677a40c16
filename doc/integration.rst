Elara-MC integration notes
==========================

Elara-MC is the host side of one OMI memory channel. It takes 64-byte reads and writes
from the memory fabric, sends them as flits to a buffered DIMM through the PHY, and returns
read data and write completions. It is delivered as one flat ASAP7 hard macro with the top
module ``elara_mc``, ten SRAMs and four asynchronous clocks, and it runs at 800 MHz at SS
(0.63 V, 100 C). The processor places sixteen copies. Each sits between its fabric mesh
stop to the north and its PHY to the south, and the register ring passes through every
copy from west to east.

The block is not signed off. Unless a figure says otherwise, it comes from run route-2
(the routed and extracted layout) or run signoff-2 (the whole ``signoff run`` on it),
both recorded in ``runs/runs.rst``. Those runs were built from an earlier RTL, with a
command queue of 16 entries and before the framer change for review case C5, and from
an earlier flow and power grid. No run of the current RTL and flow has reached layout
yet, and its figures will replace the ones below.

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

No recorded run has built the views yet. They are built by ``make views`` on the final
database of a full run of the current flow, and until then the chip team has no view of
the current RTL.

Placing the copies
------------------

The outline was fixed at the RTL freeze: die 385.56 x 84.24 um, core 383.40 x 82.08 um,
with a 1.08 um margin on every side. Route-2 was built before the Makefile pinned the
core width, and its core came out 0.27 um narrower (die 385.29 x 84.24 um, 32,456.8 um2
in signoff-2). The next build returns to the frozen outline.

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
``scan_en``                            every chain    held at 0                                  4 ns
``rst_*_n``                            own clock      40% of the period, and at most one         4 ns
                                                      period from the pin
=====================================  =============  =========================================  ==========

Clocks
------

The four clocks are asynchronous to each other, and every crossing between them is made
inside the block. In ``shift`` all four run at 100 MHz.

Because the budgets count from the mean arrival at the block's registers, the register at
the far end of each port should see its clock about when the block's registers do, and
any difference comes off the budget. The chip must therefore match the insertion below.
The Liberty models of the delivered views carry the insertion of every clock pin and
replace these figures.

=============  ========  ===================  ==========================================  =================================  ======================
Clock          ``func``  Pin                  Sinks                                       Insertion at SS                    Run
=============  ========  ===================  ==========================================  =================================  ======================
``clk_core``   1.25 ns   north, middle        all four regions through their gates, all   346.5 to 428.9 ps, mean 382.6 ps   route-2, extracted
                                              SRAMs, TX FIFO storage                      (at FF at most 301.9 ps)
``clk_txphy``  1.25 ns   south, ``txframe``   TX FIFO read side, ``phy_tx`` registers     135.1 to 161.3 ps                  route-2, extracted
``clk_rxphy``  1.25 ns   south, ``rxreturn``  ``phy_rx`` registers, RX FIFO write side    174.6 to 187.3 ps                  route-2, extracted
``clk_ring``   10 ns     west                 ring node and its registers                 177.7 to 207.9 ps, mean 197.0 ps   route-1, global route
=============  ========  ===================  ==========================================  =================================  ======================

The specification holds ``clk_core`` to 350 ps of insertion and 80 ps of skew so that the
fabric can match it, and route-2 misses both (see Open items). The ``clk_ring`` figure is
only from the older run route-1, timed on placement parasitics before detailed routing.
The clock report of route-2 gives no mean for the PHY clocks. Sign-off's clock check in
signoff-2 found every port register within its window of the mean arrival.

The crossings are built as follows. In both modes the SDC bounds each pair of clocks that
exchanges data at the faster period (1.25 ns in ``func``, 10 ns in ``shift``) with clock
latency ignored and no hold check, and no multicycle or false path is used within one
clock. Sign-off's crossing check passed in signoff-2.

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
                                                                       reset synchronizer
=========================================  ==========================  ==========================================================

A flat timing of the chip must keep the block's own crossing constraints, which are in its
SDC views.

Resets
------

Each clock domain has its own active-low reset. It is asserted asynchronously and released
inside the block through a two-stage synchronizer, so its release need not be aligned
with the clock. The SDC still gives each reset input a budget against its own clock (see
Pins). The flops behind it reset synchronously, so each clock must run while its reset
is low, for at least the time that the interface specification gives (section Resets).
Until then the outputs of that domain are undefined, and the neighbours must ignore
``fab_rd_valid``, ``fab_wr_done_valid``, ``phy_tx_valid`` and ``ring_out_valid``.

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

==========  ===============
Chains      Clock
==========  ===============
0 to 11     ``clk_core``
12          ``clk_txphy``
13 and 14   ``clk_rxphy``
15          ``clk_ring``
==========  ===============

Route-2's final netlist holds 17,585 scan stages in all, and the scan shift simulation
passed through every chain. The chain stage cuts each clock's flops into chains of equal
length and writes their order to ``build/flow/scan_chains.txt``, but no recorded run lists
the length of each chain.

In ``shift`` all four clocks run at 100 MHz and ``scan_en`` is 1, which also opens every
regional clock gate through its test pin. The tester changes ``scan_en`` between the last
shift edge and the capture edge, so the shift SDC times it from its port, with 4 ns of
input delay against the clock of every chain, to every scan-enable pin and every regional
gate at the 10 ns period. In ``func`` ``scan_en`` must be 0, and the functional SDC holds
it there by case analysis.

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

=========================================  ====================================================  ==========
Figure                                     Value                                                 Run
=========================================  ====================================================  ==========
static drop, ``VDD``                       3.22% (22.5 mV) at ``u_staging.u_data_0`` on the      signoff-2
                                           west edge, against 3%
static drop, ``VSS``                       within 3%                                             signoff-2
power of the workload run                  84.51 mW (``+test=workload``, ``func``), about        signoff-2
                                           1.35 W for sixteen copies
=========================================  ====================================================  ==========

The drop is judged at 3% of the supply on each rail, counting 1.2 mW for each
``fakeram_256x64`` and 1.0 mW for each ``fakeregfile_128x64``. The ``VSS`` figure of
signoff-2 is only given as a pass, and the last value recorded is 3.5% (24.7 mV) in the
older run signoff-1, on the weaker grid of that run. The drop in the processor's grid down
to the feed points adds to the block's drop, so the chip's budget for each rail must leave
room for both. Since route-2 the M9 straps have been widened from 1.6 to 2.0 um and the
staging SRAMs have M5 straps four times as dense, but no run has built that grid yet.

Estimates from the SRAM models
------------------------------

The kit gives both SRAM macros only a typical abstract (0.7 V, 25 C), with 218 ps from
clock to read data and 50 ps of setup at every corner. The SDC derates the SRAMs by 10%
each way and their setup checks by 10% more. The following rest on these models or on
fixed figures in place of them, and are estimates:

* Every setup and hold slack on a path that starts or ends at an SRAM, at both corners.
* The SRAM power counted in the static drop. It is the specification's fixed 1.2 mW and
  1.0 mW per macro (10.8 mW for the ten), not a figure from a model.
* The ``VDD`` drop of signoff-2, whose worst point is at a staging SRAM.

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

Each row of ``signoff/pending`` stands for a target that route-2 or signoff-2 missed.

====================================  ============================================================  ==========
Item                                  Figure                                                        Run
====================================  ============================================================  ==========
hold                                  -3.2 ps at SS (one endpoint) and -1.5 ps at FF (six           signoff-2
                                      endpoints, -6.5 ps in all), in ``func`` and ``shift``, all
                                      on direct scan-input hops
static drop, ``VDD``                  3.22% (22.5 mV) at ``u_staging.u_data_0``, against 3%         signoff-2
``clk_core`` insertion                428.9 ps at SS against 350 ps (301.9 ps at FF)                route-2, extracted
``clk_core`` skew                     82.5 ps at SS and 80.5 ps at FF against 80 ps, set inside     route-2, extracted
                                      ``rxreturn`` alone
====================================  ============================================================  ==========

The hold misses were repaired on global-route parasitics with a margin that extraction
used up. The ECO stage that repairs them on extracted parasitics is now part of the flow,
but it has not completed on a recorded database (run eco-1 stopped with RSZ-0074). The
``clk_core`` insertion and skew are set by ``rxreturn``, whose registers spread over 192
by 58 um and took five buffer levels below the gate in route-2. The current flow builds
three levels below each gate, but no run has measured it yet. Until the insertion meets
350 ps, the chip team should not budget the fabric interface on the block's clock latency.
