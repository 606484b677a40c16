Elara-MC design plan
====================

Elara-MC is the host side of one OMI memory channel in a server processor. It takes
64-byte reads and writes from the memory fabric, packs them with their metadata into
control flits and data flits toward a buffered DIMM, and returns read data and write
completions. A command is issued only when the DIMM has returned a credit that covers it.
The processor places sixteen copies, so the block is hardened once as a flat ASAP7 macro
with the top module ``elara_mc`` and no hardened partitions. It runs at 800 MHz at the
SS corner (0.63 V, 100 C), with a 100 MHz register ring.

This plan is the part of the specification that covers structure: the units, memories,
clocks, floorplan and power grid, and the budgets behind them. What is seen at the ports
and registers, and any rule that the plan leaves open, is in the interface
specification.

Units and data flow
-------------------

Commands enter from the fabric on the north edge, wait in the command queue, are picked
oldest first when a credit of their kind is available, and leave as flits on the PHY TX
bus on the south edge. Responses come back on the PHY RX bus, are checked and parsed, and
return to the fabric on the north edge. The strip is divided into four regions, west to
east, and each region has its own clock gate.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Region
     - Instances
     - Function
   * - ingress
     - ``u_ingress``, ``u_staging``
     - Registers every fabric input. Holds the command queue of ``QUEUE_DEPTH`` entries
       (12, accepted 12 to 24) with an age matrix for oldest-first order and a same-line
       hazard matrix filled at insert. Stages the write data of 64 lines, indexed by the
       write tag, with the per-tag state bits in flops.
   * - sched
     - ``u_sched``, ``u_tags``
     - Picks one command per cycle (eligibility, oldest-first pick, cancel mask, credit
       update), writes it into the next slot of the control flit under construction and
       starts the staging reads that its slot and data flit need. Holds the read tag table
       and the outstanding and cancelled bits of all 128 read tags, with a two-bit age of
       each that lets ``READ_LATENCY`` saturate.
   * - txframe
     - ``u_txframe``, ``u_txfifo``
     - Assigns sequence numbers, computes CRC-32, inserts acknowledgements and replay
       requests, and keeps each sent flit in the replay buffer until it is acknowledged.
       The TX FIFO carries 16 half-flits to ``clk_txphy`` and ends in the output register
       at the south pins.
   * - rxreturn
     - ``u_rxfifo``, ``u_rxparse``, ``u_return``
     - Input register at the south pins and an RX FIFO of 8 half-flits to ``clk_core``.
       CRC check, sequence tracking, replay requests, control flit parsing, a hold buffer
       for data flits until the CRC that covers them has checked, cancel discard, and the
       read return and write completion ports.
   * - west to east
     - ``u_ring``
     - Register ring node on ``clk_ring``. ``CONFIG`` crosses to ``clk_core`` by a toggle
       handshake, and status comes back the same way.
   * - top
     - ``u_clock_control``, ``u_cg_*``, ``u_*_reset``
     - Gate enable flops, the four regional clock gates at the trunk taps, and the reset
       synchronizers.

A write's two beats go into the staging SRAMs in ingress as they arrive, in either order
and before or after the command. When the write is picked, sched reads its rows back. The
mask and metadata go into the write's slot, and the line data follows as a data flit in
the run after the control flit. The staging read data is registered in sched on its way
to txframe. Every 256-bit bus that crosses a region boundary is registered once in each
region it passes, so no 256-bit path spans more than one region in a cycle.

On the way back, rxreturn needs only a narrow lookup into sched. The read tag table gives
the requester, and the outstanding and cancelled bits decide whether the data is returned
or a cancelled beat goes out instead. Picks and staging reads stall when txframe cannot
take a flit (replay, full TX FIFO, fewer than five free replay entries), and a skid buffer
catches staging reads already in flight.

Memories
--------

Each SRAM is used only through its wrapper (``elara_sram_2p128x64``,
``elara_sram_1p256x64``), and all of them are clocked by ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 18 24 20 38

   * - Use
     - Instances
     - Macro
     - Rows
   * - Write staging data
     - ``u_staging.u_data_0`` to ``u_data_3``
     - ``fakeregfile_128x64``, two-port
     - Address ``{write tag, beat}``. SRAM ``k`` holds bits ``64k+63`` to ``64k`` of the
       beat.
   * - Write staging mask and metadata
     - ``u_staging.u_mask``
     - ``fakeregfile_128x64``
     - Address ``{write tag, beat}``. Bits 31 to 0 hold the beat's 32 mask bits and bits
       39 to 32 its 8 metadata bits. Bits 63 to 40 are unused.
   * - Read tag table
     - ``u_tags.u_table``
     - ``fakeregfile_128x64``
     - Address read tag. Requester (8 bits), line address (34) and issue cycle (16),
       written at pick and read for the response.
   * - Replay buffer
     - ``u_txframe.u_replay_0`` to ``u_replay_3``
     - ``fakeram_256x64``, single-port
     - Address ``{sequence[6:0], half}``. SRAM ``k`` holds bits ``64k+63`` to ``64k`` of
       the half-flit.

Each fabric beat is one write into a row of its own in all five staging SRAMs, so the
single write port of each macro can take a beat each cycle. A picked write reads both of its
rows from ``u_mask``, because its slot carries all 64 mask bits and both metadata bytes,
and both rows of the data SRAMs for its data flit. The two ``u_mask`` reads share one
read port and take two cycles. This costs no throughput, because the 1:1 workload needs
only 0.6 ``u_mask`` reads per cycle and a write-only stream 0.75 (see Throughput below).

The replay buffer holds 128 flits as 256 half-flit rows. A cycle either writes a new
half-flit or reads one for replay, so one port is enough. Each flit's control bit is kept
in a flop beside its entry, so that a replayed flit carries the same ``phy_tx_control``
as the first time.

The kit's abstracts of both macros are typical-only (0.7 V, 25 C), with 218 ps from clock
to read data and 50 ps of setup, and the same figures stand at SS and FF. The figures in
this plan that rest on them are marked as estimates.

Throughput and buffer sizes
---------------------------

Throughput
~~~~~~~~~~

Each PHY bus carries one half-flit of 32 bytes per cycle, so 32 bytes x 800 MHz =
25,600 MB/s each way. The bench figures ``tx_mbps`` and ``rx_mbps`` count the valid
half-flits on each PHY bus times 32 bytes over the window of the sustained workload, a
1:1 mix of reads and writes with both PHY clocks at 1.25 ns. Their goal of 25,600 MB/s
is the full bus rate, so the window may hold no idle cycle on either bus. The host meets
this on TX because a side with something outstanding and no other flit ready sends an
acknowledge-only flit (the interface specification, section Link rules).

Line data is less than the bus rate, because control flits take part of the bus. A
control flit has three slots, and each write slot (TX) or read data slot (RX) brings one
data flit. In a 1:1 mix an average control flit carries 1.5 lines, so 2.5 flits (5 cycles)
carry 96 bytes of line data. That is 19.2 bytes per cycle, or 15,360 MB/s each way, 60%
of the bus. A write-only stream would reach 3 x 64 bytes in 4 flits, 19,200 MB/s.

The workload run reports the line-data rate on each bus (data flits times 64 bytes over
the window) beside ``tx_mbps`` and ``rx_mbps``. It fails when the TX line-data rate is
below 13,824 MB/s, which is 90% of the 1:1 ceiling. This limit catches a packer that
loses cycles on the two ``u_mask`` reads of each write (the design review, case R4). The
RX rate is reported only, because the DIMM model sets it.

The rest of the pipeline has room. At the bus rate the 1:1 mix needs three commands in five
cycles, that is 0.6 picks, 0.3 writes and 0.6 staging beats per cycle, against one pick
and one staging write per cycle.

RX FIFO
~~~~~~~

The PHY cannot be stalled, and a half-flit that finds the RX FIFO full is dropped. The
write side sees the read pointer through a synchronizer, so in its view an entry is busy
until the read pointer that passed it has come back. That takes one cycle to write, up to
three cycles for the write pointer to reach ``clk_core``, one cycle for the second half
(the read side takes a flit only when both halves are in), and up to three cycles for the
read pointer to come back. The cycle spent on the second half also covers the start of
the rxreturn clock when that region sleeps, because the first half already wakes it. One
phase cannot make both synchronizers lose a cycle, so an entry is busy for at most seven
cycles, and at one half-flit per cycle seven entries are in use.

A ``clk_rxphy`` that is 500 ppm fast gains 1,024 x 500 ppm = 0.51 cycles between two
compensation gaps. That only moves the phase of the two clocks by half a cycle before a
gap takes it back, and the count of seven holds at every phase, so the drift needs no
further entry. The eight entries (``RX_FIFO_HALVES``) leave one spare. Without the gaps
the phase would keep moving, and each whole cycle of it would add an entry until the FIFO
overflowed.

TX FIFO
~~~~~~~

The ``clk_txphy`` side sends a flit only when both of its halves are in the FIFO, and the
``clk_core`` side reuses an entry only after it sees the read pointer pass it. Unlike the
RX FIFO, whose write side never waits, the TX write side decides from a registered count
of free entries, so an entry stays counted as used for the whole loop: the write, the write
pointer through two ``clk_txphy`` synchronizer stages, the read, the read pointer through two
``clk_core`` stages, and the registered count. That is about ten cycles. We first sized the
FIFO at eight entries from the seven-cycle occupancy alone, and a loopback test of the TX
path then kept the bus busy only 68 to 73% of the cycles. Sixteen entries
(``TX_FIFO_HALVES``) reached 94 to 98% in the same test, for about 2,100 more flops.

Replay buffer
~~~~~~~~~~~~~

Sequence numbers are 8 bits wide, 256 values. The sender keeps at most 128 flits
unacknowledged (``REPLAY_FLITS``), half the number space. A receiver can therefore place
any number ``S`` it sees by ``E - S`` modulo 256 (0 to 127 is at or behind its expected
number ``E``), and the low seven bits of a sequence number name a unique replay entry
among the unacknowledged flits. The host starts a normal control flit only with five
entries free, so new flits stop at 123 unacknowledged. At the bus rate that is 246 cycles
of traffic, which the acknowledgement must beat to avoid a pause. The host's part of the
loop (TX FIFO and output register, input register, RX FIFO and CRC check) is about 15
cycles, which leaves more than 200 cycles for the PHYs, the DIMM and its acknowledgement
interval.

Latency budgets
---------------

The interface specification (section Latency bounds) sets both bounds. In the tables
below the starting event is in cycle 0, and a stage in cycle ``k`` loads its register at
the end of cycle ``k``.

Command accept to TX FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~

A write would be the longest case if its slot waited for the two ``u_mask`` reads after
the pick. We read both rows ahead instead: as soon as a write's beats are staged, no
older queued command has its line, one of the two fetch buffers in the packer is free and
no other write's rows are being read, ingress reads its two ``u_mask`` rows into that
buffer in two consecutive cycles through the one read port, the oldest such write first,
and the write becomes eligible once its fetch has started. Reads and writes then take the
same path.

=====  ================  ==============================================================
Cycle  Stage             Work
=====  ================  ==============================================================
0      accept            fabric fields captured at the end of the accept cycle
1      input register    same-line compare with the queued commands, age row, first
                         ``u_mask`` row read for a staged write
2      pick              eligibility, oldest-first pick, cancel mask, credit update
3      slot fill         slot written, flit closed, half 0 into the packer's output queue
4      packer output     half 0 offered to txframe (``pack_valid``)
5      framing           sequence number and acknowledgement, CRC of half 0
6      FIFO write        half 0 written into the TX FIFO and the replay buffer
=====  ================  ==============================================================

Half 0 is in the TX FIFO at the end of cycle 6, two cycles inside the bound of 8. A write
whose last beat arrives in the same cycle as its command takes one cycle more. The pick is
estimated at 0.7 to 0.9 ns of the 1.25 ns cycle. The staging read cycles rest on the SRAM
abstract and are estimates.

RX FIFO to read data
~~~~~~~~~~~~~~~~~~~~

The bound starts when the first half of the normal control flit whose CRC covers the
read's data flit leaves the RX FIFO. The read data slot sits in the control flit before
the run, so its tag table lookup is done while the data flits arrive, and the CRC of
those data flits is accumulated as they pass. Only the covering control flit is on this
path.

=====  ================  ==============================================================
Cycle  Stage             Work
=====  ================  ==============================================================
0      FIFO read         half 0 into the parser register
1      CRC, half 0       CRC update over half 0, half 1 read from the FIFO
2      CRC, half 1       CRC update over half 1 with its crc field as zero
3      check             CRC compare, sequence and framing checks, acceptance
4      release           outstanding and cancelled bits read and cleared, beat 0 with
                         its requester and status loaded into the ``fab_rd``
                         registers
5      port              beat 0 at ``fab_rd``
=====  ================  ==============================================================

Beat 0 reaches the port in cycle 5, one cycle inside the bound of 6.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 28 36 12

   * - Clock
     - Period
     - Source and entry
     - Sinks
     - Scan chains
   * - ``clk_core``
     - 1.25 ns
     - fabric, north edge over the east replay pair
     - four regions through their gates, all SRAMs, TX FIFO storage
     - 0 to 11
   * - ``clk_txphy``
     - 1.25 ns
     - PHY, south edge under txframe
     - TX FIFO read side, PHY TX output register
     - 12
   * - ``clk_rxphy``
     - 1.25 ns
     - PHY, south edge under rxreturn
     - PHY RX input register, RX FIFO write side and storage
     - 13 and 14
   * - ``clk_ring``
     - 10 ns
     - ring, west edge
     - ring node and registers
     - 15

The four clocks are asynchronous to each other. The crossings are the two asynchronous
FIFOs (gray pointers through ``elara_sync``), the toggle handshakes of the ring node, the
reset-status synchronizers and the four reset inputs. No multicycle or false path is used
inside one clock.

There are two modes. In ``func`` the clocks run at the periods above and ``scan_en`` is 0.
In ``shift`` all four clocks run at 10 ns and ``scan_en`` is 1. The regional gates then
pass their clocks through their test pins, and all ports are budgeted at 40% of their
clock's period each way. Scan chains never mix clocks.

Each domain has its own active-low reset (``rst_core_n``, ``rst_txphy_n``,
``rst_rxphy_n``, ``rst_ring_n``), asserted asynchronously and released through
``elara_reset_sync``. Flops use a synchronous active-high reset from it, because the ASAP7
scan flop has no asynchronous reset. Datapath registers that need no reset have none.
What a reset of one domain alone does, and how long it must be held, is in the interface
specification (section Resets). Two structural points follow from it. While ``clk_core``
is in reset all four regional gates are held open and the enable flops reset to 1, so
that sleeping regions see the reset. A reset on either side of an asynchronous FIFO holds
both pointers in reset until both sides are out of it, and the ``clk_txphy`` side first
finishes a flit it has started. The FIFO storage and the hold register of each ring
handshake are not reset. The copies that a handshake loads (the ``clk_core`` copy of
``CONFIG``, the status hold register, ``config_hold`` and the ring side's status copy) must
keep their value through a reset of the other domain, so their load enables see each reset
only through ``elara_reset_retime``, two plain stages in the loading clock. A reset that
asserts close to an edge then reaches every bit of a copy in the same cycle. ``make
reset-enables`` lists every register whose load enable an asynchronously asserted reset
can reach without clearing it, and fails on one that is not in
``signoff/reset_enables.txt`` with its reason.

Clock trunk and regional gates
------------------------------

``clk_core`` enters on the north edge over the east replay pair (x = 191.8 um) and feeds
a root buffer in the top row. The root drives the trunk, which drops to y = 37.9 um,
midway between the tops of the south macros and the bottoms of the replay SRAMs, and runs
west and east on M6. The trunk feeds one branch buffer for each region, midway between
the root and the region's tap, and each branch buffer drives its tap directly. The tap of
a region is at the middle of its gated registers (from the 5th to the 95th percentile of
their x), not at the middle of its span, because the timing-driven placer pulls some
registers of a region well into its neighbours. Each tap drives its region's gate
(``ICGx8DC_ASAP7_75t_L`` in ``elara_clock_gate``, test pin on ``scan_en``) and a small
ungated branch. The enable flop sits beside the gate on the ungated branch.

Below each gate the flow builds three LVT levels itself, rather than leaving them to the
tree builder, which took the largest region five levels deep. The registers are split
by count along the longer side of their box: spine buffers (``BUFx16f``), one for every
eight mid buffers and at least one for every 80 um of the region's registers, then mid
buffers (``BUFx16f``) each over eight leaves, then leaf buffers (``BUFx12f``) each over
about 28 registers. Every buffer sits at the centre of its loads. Registers that end up
more than 40 um from their leaf buffer move, in groups of neighbours, to a buffer of their
own. Because the split goes by count, a mid buffer can serve two clusters of registers far
apart and sit between them, so a leaf buffer more than 40 um from its mid buffer is then
fed by the nearest mid buffer of its region that drives fewer than 12 loads, and each mid
buffer whose loads changed moves to their centre. Each SRAM clock pin gets its own buffer beside it, fed from the mid level, because
its two large pins on a shared leaf slowed that leaf's edge. The ungated branches and the
PHY and ring clocks get ordinary trees from the tree builder.

The regions are then balanced. Each ungated branch is padded with small buffers until its
registers see the clock with the gated ones, and each region earlier than the latest gets
pad buffers at its tap, chosen from several drive strengths, until its mean arrival is
within a few picoseconds of the latest region's.

===================================================  ==============
Segment at SS                                        Budget
===================================================  ==============
pin to tap (root, trunk and branch buffer)           about 110 ps
regional clock gate                                  about 35 ps
below the gate, three LVT levels                     about 200 ps
total to a flop or SRAM clock pin                    at most 350 ps
===================================================  ==============

The budgets come from the tree stage of run cts-4 on placement parasitics, where the
latest region, ``rxreturn``, spent 107.9 ps to its gate, 33.9 ps in it and 201.6 ps below
it. The extracted figures of the final run are in the clock report (Measured figures
below). RVT clock cells would put the far taps alone near 395 ps, so the clock buffers
and gates are LVT. Skew is held to 80 ps over the whole block, not only within a region,
and port registers stay within 62.5 ps of their clock's mean arrival, as the sign-off
port check requires. The PHY clocks have no gates and get ordinary trees within the same
350 ps and 80 ps. The clock report gives insertion and skew per region at each corner,
the register box of each region, each trunk cell with its place and arrival, and each
gate's fanout, depth, slew and enable slack.

Trunk as built
~~~~~~~~~~~~~~

The table lists the trunk of run route-3 as the clock report (``make clock-report``)
reads it on the final database with extracted parasitics. Places are the cells' origins,
and arrivals are the late arrival at the cell's output. Clock nets route on M5 to M7,
the trunk nets at double spacing and normal width (at double width their joints left
shapes that are not rectangles, run route-1), and each branch buffer drives its tap with
no second buffer. Besides the cells below, each region has pad
buffers (``BUFx2`` to ``BUFx12f``) at its tap and on its ungated branch, 3 to 6 of them,
which the tree stage adds to balance the regions.

====================================  ===============  =================  ===========  ===========
Cell                                  Master           Place x, y (um)    SS (ps)      FF (ps)
====================================  ===============  =================  ===========  ===========
``clk_core_root_buffer``              ``BUFx16f``      199.3, 82.9        39.8         20.8
``clk_core_ingress_trunk_buffer``     ``BUFx16f``      124.6, 37.8        116.3        81.2
``clk_core_sched_trunk_buffer``       ``BUFx16f``      128.8, 37.8        116.5        81.4
``clk_core_txframe_trunk_buffer``     ``BUFx16f``      188.7, 38.1        100.1        67.7
``clk_core_rxreturn_trunk_buffer``    ``BUFx16f``      212.2, 37.5        98.9         65.2
``u_cg_ingress.u_icg``                ``ICGx8DC``      59.5, 37.8         174.1        116.7
``u_cg_sched.u_icg``                  ``ICGx8DC``      67.8, 37.8         189.0        122.6
``u_cg_txframe.u_icg``                ``ICGx8DC``      187.6, 37.8        172.4        103.9
``u_cg_rxreturn.u_icg``               ``ICGx8DC``      234.6, 37.8        132.6        82.2
====================================  ===============  =================  ===========  ===========

Each gate serves its own region's units only (``ingress``: ``u_ingress``, ``u_staging``;
``sched``: ``u_sched``, ``u_tags``; ``txframe``: ``u_txframe``, ``u_txfifo``;
``rxreturn``: ``u_rxfifo`` read side, ``u_rxparse``, ``u_return``). Against the budget
at SS, the extracted segments were:

==========  ==============  ============  =================  ==============
Region      Pin to gate     Gate          Below the gate     Latest sink
==========  ==============  ============  =================  ==============
ingress     151.4 ps        22.7 ps       138.7 ps           312.8 ps
sched       163.2 ps        25.8 ps       115.6 ps           304.6 ps
txframe     136.7 ps        35.6 ps       163.8 ps           336.2 ps
rxreturn    102.3 ps        30.3 ps       190.5 ps           323.2 ps
==========  ==============  ============  =================  ==============

The budget of about 110 ps to the gate holds for ``rxreturn`` only. The other regions
spend 35 to 60 ps more there, most of it in pad buffers that bring their mean arrival to
the latest region's, and less below their gates. The latest sink is 336.2 ps, inside the
350 ps limit, and the skew over all of ``clk_core`` is 69.3 ps (FF 213.7 ps and 43.0 ps).

A gate at a tap sees its clock earlier than the flops below it, so its enable is a flop
placed beside the gate on the ungated branch. The enable is computed one cycle ahead from
the region's events, which the interface specification lists (section Regional clock
gates), and its path is timed at SS and FF. The fabric ready outputs are low while
ingress sleeps.

The table gives each gate's enable slack on the final database of run route-3 after the
ECO (eco-3), from ``make gate-enables``: the final netlist with the extracted parasitics,
timed in each mode and corner in a session of its own with the sign-off SDC, as the
``signoff`` command times it (its slack check, which covers these clock-gating checks,
passed in signoff-4). The text is kept in ``runs/gate_enables.txt``.

==========  ======  ======  ============  ===========
Gate        Mode    Corner  Setup (ps)    Hold (ps)
==========  ======  ======  ============  ===========
ingress     func    SS      728.1         361.2
sched       func    SS      824.7         276.3
txframe     func    SS      692.0         395.8
rxreturn    func    SS      710.6         379.1
ingress     func    FF      958.3         185.8
sched       func    FF      1,013.4       141.8
txframe     func    FF      932.5         207.9
rxreturn    func    FF      946.1         197.2
ingress     shift   SS      9,478.1       361.2
sched       shift   SS      9,574.7       276.3
txframe     shift   SS      9,442.0       395.8
rxreturn    shift   SS      9,460.6       379.1
ingress     shift   FF      9,708.3       185.8
sched       shift   FF      9,763.4       141.8
txframe     shift   FF      9,682.5       207.9
rxreturn    shift   FF      9,696.1       197.2
==========  ======  ======  ============  ===========

Every enable comes from its region's enable flop (``u_clock_control.REGION_enable_reg``)
through one inverter to the gate's ``ENA``. The path is short because the flop sits beside
the gate, and its value is computed a cycle ahead from the region's events. The flop and
the inverter take about 155 ps at SS, so the setup slack stays large in a 1.25 ns cycle
even though the flop's clock arrives about 165 ps after the gate's (the flop is on the
padded ungated branch). That late clock is also why the hold slack is large. In
``shift`` the gates pass the clock through their test pins, and the enable is timed at the
10 ns shift period.

The ungated ``clk_core`` flops are the four enable flops, the capture of
``fab_cmd_valid``, ``fab_wdat_valid`` and the cancel port, the FIFO pointer and reset
synchronizers, the free-running cycle counter and the ``clk_core`` side of the ring
handshakes, whose copy of ``CONFIG`` and status sample take about 160 bits. That is
about 250 of about 9,000 ``clk_core`` flops, so about 97% sit behind a regional gate
against the target of 85%.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The cell area is estimated from about 12,000 flops and 36,000 other cells. As scan flops
(``SDFHx1``, 0.36 um2) the flops take about 4,400 um2, and the other cells at about
0.14 um2 each take about 5,100 um2, so 9,500 um2 in all. The macros take

* six ``fakeregfile_128x64`` at 8.36 x 33.6 um = 280.9 um2 each, 1,685.4 um2,
* four ``fakeram_256x64`` at 16.72 x 42.0 um = 702.2 um2 each, 2,809.0 um2,

which is 4,494.3 um2. At the starting utilization of 52%, counted as standard cells plus
macros over the core area, the core needs (9,500 + 4,494) / 0.52 = 26,912 um2. A strip
four times as long as tall is then sqrt(26,912 / 4) = 82.0 um high and 328 um long. The
height is set to 82.08 um (304 rows), the south macros (33.6 um), the trunk band
(6.48 um) and the replay SRAMs (42.0 um) stacked, and the length follows from the area.

The cell estimate is the weakest figure. ``QUEUE_DEPTH`` moves it most, because the age
and hazard matrices grow with the square of the depth, and any depth from 12 to 24 keeps
the throughput. The first synthesis replaces the estimate, and the outline is fixed at
RTL freeze.

Regions and macros
~~~~~~~~~~~~~~~~~~

The floorplan stage derives each region's span from what it holds: the synthesized cell
area of its units at the mean density of the core's free area, plus its macros with their
halos, and at least the width that its macro rows and its pin groups need. The spans are
written into the database (the string property ``region_spans``), and the pins, macros,
taps and gates are placed from them. With ``QUEUE_DEPTH`` 12 they came out as below
(run route-3). The tap is where the tree stage put it, at the middle of the region's gated
registers.

==========  ================  ============  ===========================================================
Region      x (um)            Tap x (um)    Macros
==========  ================  ============  ===========================================================
ingress     1.08 to 74.30     58.8          five staging SRAMs along the south edge, all ``MY``
sched       74.30 to 110.38   67.1          read tag SRAM along the south edge near the east end, ``MY``
txframe     110.38 to 247.16  186.9         four replay SRAMs along the north edge, two facing pairs
rxreturn    247.16 to 384.48  233.9         none
==========  ================  ============  ===========================================================

The spans hold each region's pins and macros, but not all of its registers. The placer is
timing driven and pulls registers toward the logic they talk to, so ``rxreturn``'s
registers reach west to x = 67 um, toward the read tag SRAM in sched, and the sched and
ingress registers overlap. Fences that held every region's cells within its span cost
about 280 ps of setup on the paths between regions (run place-3), so the flow does not
use them, and the clock tree follows the registers instead. txframe is wide because its
four replay SRAMs need 4 x 16.72 um plus two pin channels, and rxreturn because it holds
43% of the flops.

Both macros have all their signal pins on M4 along one vertical edge, the west edge at
``R0``.
They are therefore placed only at ``R0`` (pins west) or ``MY`` (pins east). The staging
SRAMs face east toward sched, with a channel for their pins on the east side of each. The
read tag SRAM faces east toward rxreturn, which sends it the lookups. The replay SRAMs
sit in two pairs, each an ``MY`` macro west of an ``R0`` macro, so that the pins of a pair
face each other across one shared channel. The pairs stand back to back. Below the replay
SRAMs, txframe has a 40 um logic band for the framer and the TX FIFO, next to its south
pins.

The ``clk_core`` pin on the north edge lies over the east replay pair. The macros obstruct
only M1 to M4, so the drop to the trunk runs above them.

Pins
~~~~

Pins are placed by edge on M5 and M7 (north and south) and on M4 and M6 (west and east).
Signals route on M1 to M7. M8 and M9 carry only power, and the supply pins are on M9.

=====  ======================================================================  =====
Edge   Pins                                                                    Count
=====  ======================================================================  =====
north  ``fab_cmd_*``, ``fab_wdat_*``, ``fab_cancel_*`` over ingress (366),       666
       ``clk_core`` and ``rst_core_n`` at the middle (2), ``fab_rd_*`` and
       ``fab_wr_done_*`` over rxreturn (298)
south  ``phy_tx_*``, ``clk_txphy``, ``rst_txphy_n`` under txframe (261),         522
       ``phy_rx_*``, ``clk_rxphy``, ``rst_rxphy_n`` under rxreturn (261)
west   ``ring_in_*``, ``ring_node_id``, ``clk_ring``, ``rst_ring_n``,            88
       ``scan_en``, ``scan_in``, ``scan_out``, above the staging SRAMs
east   ``ring_out_*``                                                          49
=====  ======================================================================  =====

The 664 fabric pins and the two ``clk_core`` pins make the north edge the densest. Over
328 um there are 6,833 M5 tracks (48 nm pitch) and 5,125 M7 tracks (64 nm), 11,958 in
all, so the 666 pins use 5.6% of them. They gather over ingress, where 366 pins use 12%
of the tracks over its 82 um, and over rxreturn, where 298 pins use 9.6% over 85 um. The
PHY buses each carry ``phy_tx_control`` or ``phy_rx_control`` beside the flit-start bit.
These mark control flits and were added to settle two cases of the design review (R2 and
R3).

Power
-----

The grid has M1 and M2 rails along the rows, M5 and M6 straps over the core with macro
grids over the SRAMs that reach their M4 supply pins, and M7, M8 and M9 straps above.
``VDD`` and ``VSS`` leave the block as pins on M9.

Static IR drop is judged at 3% of the supply on each rail (21 mV at the nominal 0.7 V),
at the power of the workload run with 1.2 mW added for each ``fakeram_256x64`` and 1.0 mW
for each ``fakeregfile_128x64``, 10.8 mW of macro power in all. The block is fed from the
processor's bumps over it, taken as a 40 um pitch for each rail, with one feed point on
the M9 strap under each bump rather than along every top strap. Over 328 x 82 um that
gives about 8 x 2 = 16 feed points per rail, so the M9 straps are placed to pass under the
bump sites. The drop in the processor's grid above the M9 pins comes on top of the
block's 3% (see the integration notes, section Power).

Targets and where they are measured
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Target
     - Measured by
   * - Setup at SS with 5% OCV, hold at SS and FF, uncertainty 40 ps setup and 10 ps
       hold (``clk_ring`` 300 ps setup), in ``func`` and ``shift``
     - sign-off timing
   * - ``clk_core`` insertion at most 350 ps and skew at most 80 ps, per region, and the
       same for the PHY clocks
     - project clock report, every corner
   * - At least 85% of ``clk_core`` flops behind a regional gate
     - project gating report
   * - Regional gate enables met at SS and FF
     - sign-off gating slack, listed per gate in the clock report
   * - SLVT at most 35% of cells
     - project cell report
   * - Starting utilization 52%, outline fixed at RTL freeze
     - project floorplan check, then the ``die_area_um2`` goal
   * - Static IR drop at most 3% per rail
     - sign-off IR drop
   * - One half-flit per cycle each way, ``tx_mbps`` and ``rx_mbps`` at least 25,600
     - workload run
   * - TX line-data rate at least 13,824 MB/s in the 1:1 mix
     - workload run
   * - Accept to TX FIFO at most 8 cycles, RX FIFO to read data at most 6
     - bench assertions on every command and read
   * - About 48,000 placed cells
     - first synthesis and placement, then ``QUEUE_DEPTH``

Measured figures
----------------

The synthesis and placement of the frozen RTL replaced the estimates as below. The runs are
recorded in ``runs/runs.rst`` under their names, and the line-data rate comes from the
workload run of the testbench.

===========================================  ================  ==================  ==============
Figure                                       Estimate          Measured            Run
===========================================  ================  ==================  ==============
standard cell area at synthesis              9,500 um2         11,868 um2          route-1
standard cell area after placement           9,500 um2         13,176 um2          route-1
placed cells                                 48,000            84,688              route-1
flops                                        12,000            17,599              route-1
core outline                                 328 x 82.08 um    383.40 x 82.08 um   route-1
``clk_core`` insertion, worst region         330 ps            457.4 ps (SS)       route-1
``clk_core`` flops behind a gate             97%               98.3%               route-1
TX line-data rate, 1:1 mix                   15,360 MB/s       14,073 MB/s         workload run
===========================================  ================  ==================  ==============

The clock figures are the clock report's on the final database with extracted
parasitics read back into the timer. The latest region, ``rxreturn``, spreads its 5,153
registers over 192 by 58 um and takes five buffer levels below its gate, where the plan
counted on four, and the other regions are padded to it.

The cell count is well above the estimate, mostly in flops: the RX parser's double hold
buffer (six data flits), the TX FIFO of 16 half-flits, the RX FIFO, the queue with its
matrices and the packer's output queue, all 256 bits wide or more. The core kept its height
and grew in length to hold 52% at the floorplan.

Size by unit
~~~~~~~~~~~~

The table below is a hierarchical synthesis of the current RTL with ``QUEUE_DEPTH`` 12
(``make unit-sizes``, which keeps every unit as a module so that its cells can be counted
apart). Flat synthesis of the same RTL, which the flow uses, gives 83,617 cells, because
it merges and optimizes across the unit boundaries.

==========  ===============  =======  ======  =========  ======
Region      Instance         Cells    Flops   Area um2   Macros
==========  ===============  =======  ======  =========  ======
ingress     ``u_ingress``      6,189   1,301      813.1       0
ingress     ``u_staging``      3,397     640      439.8       5
sched       ``u_sched``        8,212   1,493    1,055.8       0
sched       ``u_tags``         2,307     384      308.7       1
txframe     ``u_txframe``      7,393     964    1,072.1       4
txframe     ``u_txfifo``      19,744   4,438    2,667.5       0
rxreturn    ``u_rxfifo``       9,261   2,361    1,402.0       0
rxreturn    ``u_rxparse``     21,325   3,882    2,880.4       0
rxreturn    ``u_return``       5,884   1,261      788.6       0
ring        ``u_ring``         2,056     499      286.5       0
top         the rest             107      28       15.8       0
total                         85,875  17,251   11,730.4      10
==========  ===============  =======  ======  =========  ======

Three units hold 58% of the cells: the RX parser, the TX FIFO and the RX FIFO. The TX
FIFO's 16 half-flit entries alone take about 4,100 of its 4,438 flops. Going from 16 to 12
queue entries saved about 2,100 cells at synthesis (82,449 against 84,589 on the RTL of
run place-2), mostly in the age and hazard matrices, which grow with the square of the
depth. The estimate of 48,000 cells counted 12,000 flops, and the design has
17,251, most of them in 256-bit registers that the interface specification requires.

After placement the flow adds cells that are not in the RTL: the clock trees, hold buffers,
tie cells, port buffers and repair buffers. Their counts on the final database come from
the cell report and are given with the final run in the Measured figures above.
