Elara-MC design review
======================

The plan was reviewed before any design work by reviewers who had only the requirements
and the plan. They worked concrete cases through it in three passes: ordinary operation
(O), limits, errors and mode changes (L), and budgets (B). The fixed plan then went
through a second review, which worked reset and link cases through it (R). Only faults
shown with a failing case are listed. Each fix is now part of the design plan or the
interface specification.

The last column names the testbench run, model or flow run that covers each case. The
models are the link model and the schedule-and-pack model, run by ``make model``. Whether
each run passes on the current RTL is recorded in the README and in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A control flit with three read responses is followed by their data flits D0 to D2
       and then the control flit whose CRC covers them. D0 leaves the RX FIFO in cycle 2,
       but it cannot be released before that CRC checks in cycle 10, so it reaches
       ``fab_rd`` in cycle 11 against a bound of 6. A run left open by an idle sender adds
       up to ``ACK_INTERVAL``.
     - serious
     - A sender closes each run at once with a normal control flit. The RX bound counts
       from the first half of the covering control flit leaving the RX FIFO (the interface
       specification, section Latency bounds).
     - ``+test=latency``, runs of 1, 2 and 3 data flits
   * - O2
     - A single full write from an idle block. With the 64-bit mask split over two rows
       behind one read port, its control flit entered the TX FIFO in cycle 8, with no
       room left for sequence, CRC and replay stages.
     - serious
     - The TX bound ends when the first half of the control flit enters the TX FIFO. The
       staging rows were later reorganised (R4) and both rows of a write are now read ahead
       of the pick, so the budget in the design plan, section Latency budgets, reaches the
       FIFO at the end of cycle 6.
     - ``+test=latency``, reads, full and partial writes, from an idle block
   * - O3
     - Back-to-back RX traffic with ``clk_rxphy`` 100 ppm fast overflows an 8-entry RX
       FIFO after about 40,000 cycles, because the PHY cannot be stalled.
     - serious
     - The PHY compensates up to 500 ppm with an idle cycle at least once in every 1,024
       cycles while ``clk_rxphy`` is the faster. The RX FIFO is sized for the drift
       between two gaps.
     - ``+test=drift``, ``clk_rxphy`` 0.05% fast with PHY gaps, sustained reads
   * - O4
     - A burst ends with two writes picked, the queue empty and no fabric valid. The
       ingress gate closes before the staging reads, and the DIMM receives stale data
       with a good CRC.
     - serious
     - Each region's enable includes every event that needs its flops or SRAMs, listed
       in the interface specification, section Regional clock gates. For ingress this
       includes a staging read still to come.
     - ``+test=latency`` and ``+test=ordering``, bursts that end on picked writes with gating on
   * - O5
     - Three slots per control flit cap line data at 19,200 MB/s, and a write-only stream
       leaves the RX bus nearly idle, so the throughput figures had no defined meaning.
     - minor
     - ``tx_mbps`` and ``rx_mbps`` count valid half-flits on each PHY bus in a 1:1 mix
       at 1.25 ns, and the line-data rate is reported beside them.
     - ``+test=workload``
   * - L1
     - A DIMM flit fails CRC at the host, and the host's control flit carrying the
       replay request fails CRC at the DIMM. Both receivers discard, the time-out replays
       start before the numbers they expect and are discarded too, and the link stalls.
     - serious
     - A discarding receiver accepts a replay flit up to 128 numbers before its expected
       one and drops the flits it already has. The replay flit has its own CRC and carries
       the current acknowledgement and replay request.
     - link model with errors in both directions, ``+test=link`` corrupting the flit that
       carries a replay request
   * - L2
     - After an odd number of register writes the ring-side request toggle rests at 1.
       ``rst_ring_n`` alone clears it, ``clk_core`` sees a toggle and copies the cleared
       hold register into the live configuration in mid-traffic.
     - serious
     - At reset the request toggle reloads from the synchronized acknowledge, and the
       hold register is not reset.
     - ``+test=config``, ring reset after odd and even numbers of writes, in mid-traffic
   * - L3
     - ``rst_core_n`` alone resets the TX FIFO write pointer but not the read pointer, so
       stale half-flits go out and the later flits are misframed. ``rst_rxphy_n`` alone
       can start the RX FIFO on a half 1.
     - serious
     - Flit-start bits on both PHY buses and in the FIFO entries. A reset on either side
       holds both pointers in reset until both sides are out of it, and each read side
       skips to the next flit start.
     - ``+test=resets``, each reset alone in mid-traffic and an access in the first cycle
       after each reset
   * - L4
     - Ingress sleeps with the data-complete bit of write tag 5 set. ``rst_core_n`` comes
       and goes without a clock edge at those flops, so a reused tag 5 sends the old line.
     - serious
     - While ``clk_core`` is in reset all four regional gates are held open, and the
       enable flops reset to 1.
     - ``+test=sleep``, ``clk_core`` reset with all regions asleep, then reuse of all
       write tags
   * - L5
     - A replay or a full TX FIFO holds txframe after picks have started staging reads on
       a fixed pipeline, and the read data has nowhere to go.
     - minor
     - Picks and staging reads stall on txframe back-pressure, with a skid buffer for
       reads in flight.
     - schedule-and-pack model, ``+test=link`` with a replay requested during a write
       data run
   * - B1
     - The RX return bound, as in O1.
     - serious
     - As O1.
     - As O1.
   * - B2
     - With the tree builder given only the tap nets, each gate output gets no tree and
       drives about 2,500 flops, 1.2 pF against a limit of 92 fF.
     - serious
     - The tree builder is given each gate output and each ungated branch by name. The
       clock report shows each gate's fanout, depth and slew.
     - per-region clock report after clock tree synthesis
   * - B3
     - The ungated branch (one buffer) arrives about 150 ps before the gated branch (gate
       and three levels), which breaks the 80 ps skew. The ungated capture flops of the
       fabric valids sit 148 ps from the mean arrival of the port registers, where
       sign-off allows 62.5 ps.
     - serious
     - The ungated branch is padded to the gated depth. Skew is measured over the whole
       block, and port registers stay within 62.5 ps of their clock's mean arrival.
     - per-region clock report, sign-off port skew
   * - B4
     - A trunk at mid-height (y = 41 um) and the txframe tap fall inside the replay SRAMs
       (y = 40 to 82 um), where there are no rows.
     - minor
     - The trunk runs at about y = 37 um between the south macros and the replay SRAMs,
       and the txframe tap sits below the SRAMs.
     - floorplan check
   * - B5
     - With RVT clock cells the far taps see about 395 ps of insertion at SS, above
       350 ps.
     - minor
     - LVT clock buffers and gates, at most three levels below a gate, and a budget of
       about 150 ps to the taps, 50 ps through the gate and 130 ps below it.
     - per-region clock report at SS
   * - R1
     - Read tag 9 is outstanding when ``clk_core`` is reset. The fabric reuses tag 9 for
       a new read after the reset, and the DIMM's response to the old read arrives after
       initialization and is returned as the new read's line.
     - serious
     - The DIMM must finish or drop all earlier commands and discard their responses
       before it answers initialization (the interface specification, section
       Initialization).
     - link model, ``+test=sleep``, responses held at the DIMM at a ``clk_core`` reset and their tags reused
       at once
   * - R2
     - ``clk_core`` is reset while the host sends the data run of a control flit. The
       DIMM still counts data flits of that run, takes the host's initialization flits as
       line data and discards them, so the link stays down.
     - serious
     - A control bit (``phy_tx_control``, ``phy_rx_control``) beside the flit-start bit
       on both PHY buses and through both FIFOs marks control flits. An unsequenced flit
       is accepted in every receiver state when its control bit is set and its own CRC
       checks.
     - link model, ``+test=sleep`` with a ``clk_core`` reset inside a data run and while the DIMM waits for a replay
   * - R3
     - A receiver that waits for a replay cannot tell control flits from data flits. A
       data flit whose line data holds a copy of a replay control flit is taken as the
       replay, and the receiver resumes at the wrong place.
     - serious
     - As R2. Only a flit with its control bit set can be taken as a control flit.
     - link model, ``+test=link`` with line data that copies a replay flit while the host
       waits for a replay
   * - R4
     - Each write beat carries 32 mask bits and 8 metadata bits. With the whole mask in
       one row of ``u_mask`` and the metadata in another, each beat had to write part of
       both rows, two writes per beat through one write port.
     - serious
     - One row per beat, ``{tag, beat}``, holds that beat's mask and metadata, so a beat
       is one write. Both rows are read for every picked write. The workload run has a
       pass limit on the TX line-data rate (the design plan, section Throughput).
     - ``+test=ordering``, ``+test=workload``
   * - R5
     - After a ``clk_core`` reset the live configuration depended on the number of
       earlier ``CONFIG`` writes. After an odd number the reset acknowledge toggle
       differed from the ring's request, and ``clk_core`` copied the hold register. After
       an even number it kept the defaults.
     - serious
     - The ring node transfers ``CONFIG`` again after every ``clk_core`` reset, and the
       fabric ready outputs stay low until the transfer is complete.
     - ``+test=config``, ``clk_core`` reset after one and after two writes
   * - R6
     - ``clk_core`` is reset just after the ``clk_txphy`` side has sent half 0 of a
       flit. Its read pointer is reset at once, half 1 never leaves, and the PHY sees
       half a flit.
     - serious
     - The ``clk_txphy`` side finishes a flit it has started before its read pointer is
       reset. The FIFO storage is not reset, so half 1 is still there.
     - ``+test=sweep``, the reset time swept over the halves of the flits being sent

The budget pass also recomputed the macro area (4,494 um2), the core size at 52%, the
counts of about 12,000 flops and 48,000 cells, the pin density on the north edge, the
port budgets with registers at the pins, the SRAM path slack and the one-cycle pick, and
found them sound. The static IR drop could not be judged until the plan fixed the bump
pitch at 40 um.

Changes made during design
--------------------------

The protocol models, a loopback test of the TX path and a third review found the cases
below after the plan was fixed. The third review was given the requirements, the plan,
the design plan and the interface specification, and worked cases through the changes
only (the control bit, the unsequenced flit kinds, initialization, replay details, the
TX FIFO depth, the staging fetch, the ungated credit counters and the CONFIG transfer
after a reset). Rows marked open are not fixed in this design yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The host is reset again while the DIMM's answer to its first initialization flit
       is in flight. Both tokens are 0, the old answer brings the link up, and its old
       credits are used for a DIMM entry that is already taken.
     - serious
     - The host waits ``INIT_RETRY`` cycles after a reset before its first
       initialization flit and ignores answers until it has sent one. The DIMM answers
       within ``INIT_RETRY``.
     - link model (``link_reset``), ``+test=ring`` (initialization answer lost)
   * - M2
     - A lost acknowledge-only flit: the DIMM times out and replays, the host drops the
       re-sent flits, its acknowledgement has not advanced, so it never sends one.
     - serious
     - Accepting a replay flit counts as an advance of the acknowledgement.
     - link model (``link_errors``), ``+test=link``
   * - M3
     - A replay request that arrives in the sender's hold-off is ignored, and the
       receiver discards for ever.
     - serious
     - A set replay request is repeated at least every ``ACK_INTERVAL`` cycles.
     - link model (``link_errors``), ``+test=link``
   * - M4
     - 128 flits accepted and then replayed from 128 back: ``E - S`` is 128, outside the
       window of 0 to 127, so a link without faults takes a link error.
     - minor
     - The window is 0 to 128.
     - link model, ``+test=link``
   * - D1
     - With 8 entries the TX FIFO keeps an entry counted as used for the whole pointer
       round trip (about ten cycles), and the TX bus was busy only 68 to 73% of the
       cycles in a loopback test.
     - serious
     - 16 entries (94 to 98% in the same test).
     - ``+test=workload``
   * - C1
     - The ring reset is released after the core reset, or pulsed while the transfer
       owed to a core reset is in flight. The transfer is abandoned and the fabric ready
       outputs stay low until software writes ``CONFIG``.
     - serious
     - The transfer owed to a core reset stays pending through a ring reset and is
       cleared only when it has been acknowledged.
     - ``+test=config`` covers a ring reset followed by a core reset; a ring reset during
       the transfer has no run yet (open)
   * - C2
     - After initialization the DIMM returns credits in a normal flit. The host has
       nothing outstanding, and the rule that such a side sends nothing kept it from
       acknowledging, so the DIMM replayed for ever.
     - serious
     - A side sends nothing only when it also has no acknowledgement or replay request to
       send.
     - ``+test=latency`` (silence when nothing is outstanding), link counters of every run
   * - C3
     - ``tx_mbps`` of 25,600 leaves no idle cycle, but the closing control flit may wait a
       cycle for a staging read, and no filler flit may stand inside a run.
     - serious
     - Open. The mask rows are read ahead of the pick, which makes the wait rare; the
       measured figure is in the README.
     - ``+test=workload``
   * - C4
     - ``rx_mbps`` counts the DIMM model's own flits, so a parser that drops flits still
       shows 25,600.
     - serious
     - The workload run also requires zero link errors and zero replays.
     - ``+test=workload``
   * - C5
     - Re-sent flits carry the acknowledgement of their first sending. After a double
       failure and a long replay with a round trip of about 96 cycles or more, an old
       value can wrap into the window and free DIMM flits that the host never received.
     - serious (rare)
     - A re-sent normal control flit carries the current acknowledgement and replay
       request, and its CRC is computed again (the interface specification, section
       Replay). The framer corrects the stored CRC by the CRC columns of the changed
       bits. With the old rule the link model frees a DIMM flit the host has not
       accepted after one fault, because the model's delays are unbounded.
     - link model (``link_resend``, and ``link_resend_old`` with the old rule, which
       fails), ``+test=link`` (a 48-cycle link delay each way and three double
       failures; it fails on the RTL of the first freeze with an acknowledgement that
       goes back)
   * - C6
     - A younger write whose fetch started leaves ahead of an older write still waiting
       for a fetch buffer.
     - minor
     - The specification states that a write is eligible only once its fetch has started.
     - ``+test=ordering``
   * - C7
     - ``REPLAY_HOLDOFF`` (64 cycles) is shorter than the longest round trip the plan
       allows, so a late request starts a second, useless replay. When both sides
       discard under load, recovery waits for the time-out.
     - minor
     - ``REPLAY_HOLDOFF`` is 320 cycles, which covers the loop with ``ACK_INTERVAL`` at
       its largest (the interface specification, section Replay). The link model ends
       the hold-off after any number of steps, so its length affects only performance.
     - link model (hold-off of any length), ``+test=link`` (the DIMM's last replay
       request arrives 88 cycles after a replay ends and exactly one replay follows;
       the RTL of the first freeze gave two)
   * - C8
     - The specification says every half-flit is taken from the fourth ``clk_rxphy``
       cycle after ``rst_rxphy_n`` ends. A probe on a copy of the RTL, with the bench's
       clock phases, saw the RX FIFO write side open only between the seventh and eighth
       edge, and a flit whose half 0 came in the fourth cycle was dropped whole. A mutant
       that releases the reset one edge early takes that flit.
     - minor
     - The specification now states the window from the restart handshake's length:
       at most three ``clk_rxphy`` and three ``clk_core`` cycles, so a flit that starts
       in the sixth cycle or later is taken. The RTL is unchanged.
     - ``+test=resets`` (a flit in the sixth cycle after a quiet ``clk_rxphy`` reset,
       with no link error or replay); it catches a restart two or more cycles longer,
       not one

Review of the link change
-------------------------

The change for cases C5 and C7 (refreshed fields in re-sent control flits, and the longer
hold-off) was reviewed once more by a reviewer given the requirements, the plan and the
changed interface specification. It worked sequence wrap with 128 flits outstanding, a
replay inside a data run, the CRC correction against a full recomputation (200 random
cases), stale replay requests, a request lost in one direction and a ``clk_core`` reset in
the middle of a replay, and found them sound. It found the three cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - After two errors the DIMM replays flits the host already has and, during that
       replay, accepts new host flits. Its re-sent control flits carry the new
       acknowledgement, the host drops them, and the DIMM model counted them as the
       control flit it owed, so the host timed out and replayed for nothing.
     - minor
     - Rule 4 of Sending now says that a re-sent control flit does not count as the
       control flit owed. The host's framer already kept the duty; the DIMM model now
       does too.
     - ``+test=link``
   * - K2
     - The 320-cycle hold-off counts the DIMM's acknowledgement interval at 255 cycles,
       the largest value of the host's own field, but nothing bounded the DIMM's. A DIMM
       that answers after 400 cycles starts a second, useless replay.
     - minor
     - The specification (section Replay) requires the DIMM to send a control flit
       within 255 cycles of accepting a replay flit, and states the 33 cycles left for
       the PHYs and the DIMM's pipeline as an assumption.
     - none (a requirement on the DIMM)
   * - K3
     - The cycle that ends a replay and the point at which a request arrives were not
       defined, so a request 310 to 330 cycles after a replay had no single required
       outcome.
     - minor
     - Both points are defined in section Replay, and a request within the last 33
       cycles of the hold-off may or may not start a second replay. Both are correct,
       since a second replay loses nothing.
     - ``+test=link`` (a request 88 cycles after a replay, well inside the hold-off)

Review of the floorplan and clock change
----------------------------------------

The derived region spans, the unfenced placement and the new trees below the regional
gates were reviewed once by a reviewer given the requirements, the plan, the changed flow
scripts and their figures. The review ran alongside the first full run of the change
(route-3's tree stage, run cts-3), not before it. The reviewer ran no flow stage, and its
delay figures came from its own wire and cell model, so they are estimates. It found the
cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Finding
     - Severity
     - Action
     - Status
   * - F1
     - Without fences the ``rxreturn`` registers spread over most of the strip, and a
       three-level tree from a gate at the centre of the region's span cannot reach
       350 ps and 80 ps. Estimated 440 ps for a uniform spread.
     - serious
     - Measured in cts-3: 402.4 ps and 99.2 ps at SS on placement parasitics. Each tap
       now goes to the middle of its gated registers, and a region gets a spine for
       every 80 um of its registers (cts-4: 343.4 ps and 61.2 ps).
     - fixed at the tree stage; the extracted figures are route-3's
   * - F2
     - The clock report called a procedure that nothing defined, so it stopped before
       any verdict.
     - serious
     - The mean arrival of a clock's registers is defined in the report, as sign-off
       takes it (midpoint of early and late, over the clock's flops).
     - fixed
   * - F3
     - The decision to drop the fences rests on one run (place-3) that also left out
       the placer's timing mode, and the fences were inclusive regions by default.
     - serious
     - place-3 is recorded with both causes named. A fence on the ``rxreturn``
       registers alone, with timing-driven placement, was not tried, because the taps
       of F1 reached the clock targets on placement parasitics without one.
     - open as an alternative, not needed at the tree stage; the ECO ``ack_timer`` keeps
       1.0's placement and changes nothing here
   * - F4
     - Pad buffers are timed stacked at the gate before legalization, which fits the
       10 to 20 ps by which padded regions came out later once extracted.
     - minor
     - Not changed. The extracted figures of route-3 show the gap.
     - open
   * - F5
     - Port registers of ``fab_rd`` and ``fab_wr_done`` lie far west of their pins, in
       the tail of ``rxreturn``, and may leave the 62.5 ps window.
     - minor
     - Measured in cts-3: +66.7 ps, outside the window. With the taps of F1, +36.2 ps
       (cts-4).
     - fixed at the tree stage
   * - F6
     - The hold margin went from 15 to 10 ps while the closure rests on an ECO that had
       not completed a run.
     - minor
     - Kept at 10 ps. The ECO stage is the default before fill and is recorded with
       route-3.
     - see route-3
   * - F7
     - SRAM clock pins hang one level up. This helps hold at their inputs, at an
       unmeasured setup cost, and the report neither lists SRAM offsets nor checks the
       depth rule.
     - note
     - Not changed.
     - open; the ECO ``ack_timer`` leaves the clock tree and the SRAMs' clock pins as
       they were
   * - F8
     - The clock root buffer sits over the east replay pair and is legalized into its
       pin channel.
     - note
     - Not changed. Detailed routing of route-3 shows whether the channel suffers.
     - open; route-3 and the ECO ``ack_timer`` routed clean, and the ECO's new cells and
       rerouted nets lie west of the first replay SRAM, far from that channel
   * - F9
     - The span model reproduces the spans. A region held at its pin-pitch width is
       rounded to the nearest site and could fall short of it, and the tag SRAM is
       142 um from ``rxreturn``, whose lookups cross ``txframe``.
     - minor
     - Not changed. The width rounding stops the floorplan with an error if it bites.
     - open; the ECO ``ack_timer`` keeps 1.0's floorplan and spans
   * - F10
     - The plan described a fixed trunk band, span-centre taps, a fanout of 14 and
       the tree builder below the gates, none of which the flow now does.
     - minor
     - The plan's floorplan and clock sections describe the flow as built.
     - fixed

Found while testing the surviving mutants
-----------------------------------------

Mutant 90 (the acknowledgement timer's re-arm condition stuck at 0) survived every bench
run of release 1.0. Working out why showed a fault in the design, not in the bench (T1).
The first patch for T1 still left mutant 90 alive, and that showed a second way the
timer broke the same rule (T2). Both are fixed by the ECO ``ack_timer`` of release 1.1,
which changes only the timer's enable: the timer now runs from the first advance or
replay request that owes a control flit, and nothing after that holds it. With that
enable, sign-off's mutant run proves mutant 90 equivalent and draws another in its place.
The fix restores rule 4 of Sending as the specification already states it, so it had
no design review of its own. Both cases fail on the RTL of release 1.0, which keeps it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 14 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Release 1.0
     - Release 1.1
   * - T1
     - The framer holds its acknowledgement timer while its replay request is set. With
       the block idle, a corrupted DIMM control flit is counted as a link error, but no
       control flit carrying the replay request follows (none within 2,000 cycles in a
       directed run), so the link recovers only by the DIMM's replay time-out. This
       breaks rule 4 of Sending and case M3's fix, which the bench checked only with
       traffic flowing. The mutant, which lets the timer run, sent the request after
       43 cycles.
     - serious
     - An advance or the replay request arms the timer only while no control flit is
       owed, and the armed timer runs. Directed case in ``+test=link``: one corrupted DIMM control
       flit on an idle link, and the request must reach the PHY within
       ``ACK_INTERVAL`` plus 18 cycles between the pins and the framer (50 in all).
     - open: fails in ``+test=link`` on the RTL, with the bench's lines in run t1-frozen;
       no run on a 1.0 netlist is on record
     - fixed: 39.8 cycles in ``+test=link`` on the ECO's RTL, and the link
       model finds no error; the old rule fails in nine steps. Release run
       release-1.1: bench and gate-level runs on both netlists pass
   * - T2
     - The timer also stopped for a cycle at each further DIMM control flit that
       arrived while a control flit was owed. A series of 16 DIMM control flits, each
       returning one held credit to an idle host, brought the acknowledgement to the
       PHY 54.8 cycles after the first, against the 50 of T1. Rule 4 counts from the
       first advance.
     - serious
     - As T1: a later advance sets nothing and holds nothing. Directed case in
       ``+test=link`` after the T1 case.
     - open: fails in ``+test=link`` (54.8 cycles, run t1-frozen)
     - fixed: 39.8 cycles in ``+test=link`` on the ECO's RTL (release-1.1)
