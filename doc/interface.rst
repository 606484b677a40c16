Elara-MC interface specification
================================

Elara-MC is the host side of one OMI memory channel. It takes 64-byte reads and writes
from the memory fabric, packs them into 64-byte flits toward a buffered DIMM, and returns
read data and write completions. This document specifies what is seen at every port and
register, fully enough to verify the block from. The floorplan, clocking and budgets are
in the design plan.

Terms
-----

A *line* is 64 bytes. A *flit* is 512 bits, sent as two *halves* of 256 bits in
consecutive cycles, half 0 (flit bits 255 to 0) first. A *control flit* carries commands
or responses in three *slots* and a *trailer*. A *data flit* carries one line and nothing
else. A control flit announces a *run* of 0 to 3 data flits that follow it. A cycle is one
period of the clock named for the port. A value is in cycle ``n`` when the rising edge that
ends cycle ``n`` samples it.

Parameters
----------

=====================  =======  ===========================================================
Name                   Value    Meaning
=====================  =======  ===========================================================
``QUEUE_DEPTH``        12       command queue entries (accepted range 12 to 24)
``READ_TAGS``          128      read tags, 7 bits
``WRITE_TAGS``         64       write tags and staging lines, 6 bits
``REPLAY_FLITS``       128      unacknowledged flits held for replay
``TX_FIFO_HALVES``     16       TX FIFO entries (half-flits)
``RX_FIFO_HALVES``     8        RX FIFO entries (half-flits)
``REPLAY_HOLDOFF``     320      cycles after a replay ends in which replay requests are ignored
``INIT_RETRY``         1024     cycles between initialization flits while the link is down
``CREDIT_MAX``         127      largest value of each credit counter
=====================  =======  ===========================================================

``ACK_INTERVAL`` and ``REPLAY_TIMEOUT`` are fields of the ``CONFIG`` register.

Ports
-----

Every port is synchronous to the clock in the table. Inputs are sampled at the rising
edge. An input not named as qualified by a valid is don't care while its valid is low.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  ============================================================
Port               Dir    Width   Description
=================  =====  ======  ============================================================
``clk_core``       in     1       800 MHz fabric clock, all SRAMs and most logic
``clk_txphy``      in     1       800 MHz PHY transmit clock, asynchronous to the others
``clk_rxphy``      in     1       800 MHz PHY receive clock, asynchronous to the others
``clk_ring``       in     1       100 MHz register ring clock, asynchronous to the others
``rst_core_n``     in     1       ``clk_core`` domain reset, active low, asynchronous assert
``rst_txphy_n``    in     1       ``clk_txphy`` domain reset
``rst_rxphy_n``    in     1       ``clk_rxphy`` domain reset
``rst_ring_n``     in     1       ``clk_ring`` domain reset
``scan_en``        in     1       scan shift enable, 0 in functional mode
``scan_in``        in     16      scan chain inputs
``scan_out``       out    16      scan chain outputs
=================  =====  ======  ============================================================

Scan chains never mix clocks. Chains 0 to 11 are on ``clk_core``, chain 12 on
``clk_txphy``, chains 13 and 14 on ``clk_rxphy`` and chain 15 on ``clk_ring``. In
functional mode ``scan_en`` must be 0 and ``scan_out`` carries no function.

Fabric command (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ======  ===========================================================
Port                Dir    Width   Description
==================  =====  ======  ===========================================================
``fab_cmd_valid``   in     1       a command is offered
``fab_cmd_ready``   out    1       the block accepts it in this cycle
``fab_cmd_write``   in     1       1 for a write, 0 for a read
``fab_cmd_spec``    in     1       speculative read, which may be cancelled (0 for writes)
``fab_cmd_tag``     in     7       read tag, or write tag in bits 5 to 0 (bit 6 is 0 for writes)
``fab_cmd_src``     in     8       requester, returned with the response
``fab_cmd_addr``    in     34      line address (byte address bits 39 to 6)
==================  =====  ======  ===========================================================

A command is accepted in a cycle in which ``fab_cmd_valid`` and ``fab_cmd_ready`` are both
1. The fabric keeps a command and its fields steady until it is accepted. ``fab_cmd_ready``
is 1 when the queue has a free entry, the ingress region is clocked, and the configuration
has been loaded since the last ``clk_core`` reset (see `Resets`_). It does not depend on
``fab_cmd_valid``.

Fabric write data (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  ======  ==========================================================
Port                 Dir    Width   Description
===================  =====  ======  ==========================================================
``fab_wdat_valid``   in     1       a write data beat is offered
``fab_wdat_ready``   out    1       the block accepts it in this cycle
``fab_wdat_tag``     in     6       write tag (staging line)
``fab_wdat_beat``    in     1       0 for bytes 31 to 0 of the line, 1 for bytes 63 to 32
``fab_wdat_data``    in     256     data, byte ``i`` of the beat in bits ``8i+7`` to ``8i``
``fab_wdat_mask``    in     32      byte enables, bit ``i`` for byte ``i`` of the beat
``fab_wdat_meta``    in     8       metadata of the beat
===================  =====  ======  ==========================================================

Every write has exactly two beats, each with its own mask and metadata. They may arrive
before, with or after the write command, in either order. A write whose 64 mask bits are
all 1 is a *full* write, any other a *partial* write. A write may be picked for sending only
when both beats are staged. ``fab_wdat_ready`` is 1 when the ingress region is clocked and
the configuration has been loaded since the last ``clk_core`` reset. The fabric must not
send a beat for a write tag twice before that tag's completion.

Fabric cancel (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  ========================================================
Port                   Dir    Width   Description
=====================  =====  ======  ========================================================
``fab_cancel_valid``   in     1       cancel the speculative read with this tag
``fab_cancel_tag``     in     7       read tag
=====================  =====  ======  ========================================================

A cancel has no ready and is always taken, except while ``clk_core`` is in reset, when it is
dropped. A cancel applies only to a speculative read accepted in an earlier cycle and not
yet answered. Any other cancel is ignored. The outcomes are given in `Cancels`_.

Fabric read return (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ======  ===========================================================
Port                Dir    Width   Description
==================  =====  ======  ===========================================================
``fab_rd_valid``    out    1       a read response beat
``fab_rd_tag``      out    7       read tag
``fab_rd_src``      out    8       requester of the read
``fab_rd_beat``     out    1       0 for bytes 31 to 0, 1 for bytes 63 to 32
``fab_rd_data``     out    256     data, byte order as for write data
``fab_rd_meta``     out    8       metadata of the beat
``fab_rd_status``   out    2       0 good, 1 cancelled, 2 DIMM error, 3 never used
==================  =====  ======  ===========================================================

The fabric always accepts a beat. Every accepted read gets exactly one response: either
two beats in consecutive cycles, beat 0 first, with status 0 or 2, or one beat with status
1 (cancelled), beat 0, data and metadata zero. A status 2 response carries the data the DIMM
sent. Responses of different tags may come in any order. The fabric may reuse a read tag
in the cycle after its last response beat.

Fabric write completion (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  ======  =======================================================
Port                    Dir    Width   Description
======================  =====  ======  =======================================================
``fab_wr_done_valid``   out    1       a write has completed at the DIMM
``fab_wr_done_tag``     out    6       write tag
``fab_wr_done_src``     out    8       requester of the write
======================  =====  ======  =======================================================

Each accepted write gets exactly one completion, one cycle long, after the DIMM reports
it done. Completions may come in any order. The write tag and its staging line are free
from the cycle after the completion, and the fabric may then reuse the tag.

PHY transmit (``clk_txphy``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  ======  =========================================================
Port                  Dir    Width   Description
====================  =====  ======  =========================================================
``phy_tx_valid``      out    1       a half-flit is sent in this cycle
``phy_tx_first``      out    1       it is half 0 of a flit
``phy_tx_control``    out    1       it belongs to a control flit
``phy_tx_data``       out    256     the half-flit
====================  =====  ======  =========================================================

The two halves of a flit are always sent in consecutive cycles. Gaps may occur between
flits. ``phy_tx_control`` is the same in both halves of a flit. The PHY cannot stall the
block. The outputs come straight from registers clocked by ``clk_txphy``.

PHY receive (``clk_rxphy``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  ======  =========================================================
Port                  Dir    Width   Description
====================  =====  ======  =========================================================
``phy_rx_valid``      in     1       a half-flit is received in this cycle
``phy_rx_first``      in     1       it is half 0 of a flit
``phy_rx_control``    in     1       it belongs to a control flit
``phy_rx_data``       in     256     the half-flit
====================  =====  ======  =========================================================

The PHY keeps the same rules as the transmit side. It may leave gaps between flits, never
between the halves of one. It compensates up to 500 ppm of drift between ``clk_rxphy`` and
``clk_core`` by leaving at least one idle cycle in every 1,024 cycles whenever
``clk_rxphy`` is the faster. The block cannot stall the PHY, and the RX FIFO absorbs the
drift in between. A half-flit that breaks the framing (a half 1 without its half 0, or a
half 0 followed by another half 0) is dropped by the receiver, which then treats the flit
as lost.

Register ring (``clk_ring``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  ========================================================
Port                   Dir    Width   Description
=====================  =====  ======  ========================================================
``ring_in_valid``      in     1       a packet arrives from the west neighbour
``ring_in_packet``     in     48      the packet
``ring_out_valid``     out    1       a packet leaves to the east neighbour
``ring_out_packet``    out    48      the packet
``ring_node_id``       in     4       this node's number, static
=====================  =====  ======  ========================================================

The ring format and the registers are in `Registers`_.

Flit formats
------------

Control flit
~~~~~~~~~~~~

=============  ==================  ======================================================
Flit bits      Field               Contents
=============  ==================  ======================================================
143 to 0       slot 0              first command or response
287 to 144     slot 1              second
431 to 288     slot 2              third
511 to 432     trailer             see below
=============  ==================  ======================================================

Half 0 therefore holds slot 0 and the low 112 bits of slot 1, and half 1 holds the rest of
slot 1, slot 2 and the trailer. Slots are filled from slot 0 upward. An unused slot is all
zero (opcode 0).

Command slot, host to DIMM:

==========  ==========  =====================================================================
Slot bits   Field       Contents
==========  ==========  =====================================================================
3 to 0      opcode      0 empty, 1 read, 2 write
10 to 4     tag         read tag, or ``{0, write tag}``
44 to 11    address     line address
60 to 45    metadata    write metadata, beat 1 in bits 60 to 53, beat 0 in bits 52 to 45
124 to 61   mask        write byte mask, bit ``i`` for byte ``i`` of the line
143 to 125  reserved    zero
==========  ==========  =====================================================================

For a read, metadata and mask are zero.

Response slot, DIMM to host:

==========  ==========  =====================================================================
Slot bits   Field       Contents
==========  ==========  =====================================================================
3 to 0      opcode      0 empty, 8 read data, 9 write done
10 to 4     tag         read tag, or ``{0, write tag}``
12 to 11    status      read data: 0 good, 1 error
28 to 13    metadata    read metadata, beat 1 in bits 28 to 21, beat 0 in bits 20 to 13
143 to 29   reserved    zero
==========  ==========  =====================================================================

Each write slot (toward the DIMM) and each read data slot (from it) has one data flit in the
run that follows the control flit, in slot order. Empty, read and write done slots have none.
A receiver takes a slot with an opcode that its direction does not use as a link error.

Trailer (trailer bit ``t`` is flit bit ``432 + t``):

==============  ===============  =================================================================
Trailer bits    Field            Contents
==============  ===============  =================================================================
31 to 0         crc              CRC-32, see `CRC`_
39 to 32        sequence         this flit's sequence number, or as the kind says
47 to 40        acknowledge      sequence number of the last control flit accepted from the other side
48              replay request   the sender's receiver asks for a replay
50 to 49        run              number of data flits that follow (0 to 3)
52 to 51        kind             0 normal, 1 replay, 2 initialization, 3 acknowledge-only
56 to 53        read credits     read credits returned (DIMM to host only)
60 to 57        write credits    write credits returned (DIMM to host only)
79 to 61        reserved         zero
==============  ===============  =================================================================

The host always sends zero credits. Reserved bits are sent as zero, covered by the CRC and
otherwise ignored.

Data flit
~~~~~~~~~

A data flit holds one line, byte ``i`` in flit bits ``8i+7`` to ``8i``. Half 0 is beat 0 of
the line. Bytes of a partial write whose mask bit is 0 are sent as the fabric gave them and
the DIMM ignores them.

Flit kinds
~~~~~~~~~~

*Normal* control flits and data flits form the *sequenced stream*. Each takes the next
8-bit sequence number, the data flits of a run following on from their control flit, and
each is held in the sender's replay buffer until acknowledged. The other three kinds are
*unsequenced*. Their sequence field has the meaning given below (zero in an
acknowledge-only flit), their slots and credits are zero, their run is 0, their CRC covers
only themselves, and they are never replayed. An initialization flit from the host carries
the acknowledgement of a link that has just started, 255, and no replay request.

============================  =================================================================
Kind                          Use
============================  =================================================================
normal (0)                    commands or responses, credits, acknowledgement; closes runs
replay (1)                    starts a replay; sequence field = first re-sent sequence number
initialization (2)            link start after a ``clk_core`` reset, see `Initialization`_
acknowledge-only (3)          carries an acknowledgement and replay request alone
============================  =================================================================

Acknowledge-only flits are sent only between runs, with two exceptions. An acknowledge-only
flit that rule 4 of `Sending`_ owes during a replay, or as it ends, is sent at the next
flit boundary, also inside a re-sent run or the run that the replay leaves to be completed.
While rule 2 of `Sending`_ holds back the normal control flit that closes a run, the host
sends acknowledge-only flits after the run's last data flit as rules 4 and 5 ask. A replay
flit is sent at the next flit boundary, also inside a run, and after a ``clk_core`` reset
an initialization flit can follow a run that the reset cut short.

CRC
~~~

The CRC is CRC-32 with polynomial 0x04C11DB7, register preset to 0xFFFFFFFF, no reflection
and no final inversion. Bits enter the register most significant first: each half-flit
from bit 255 down to bit 0, halves in the order sent. While a flit's own CRC is computed,
its crc field (flit bits 463 to 432) counts as zero.

The CRC of a normal control flit covers the data flits of the run announced by the normal
control flit before it, in order, and then the control flit itself. The register is preset
again after each normal control flit. An unsequenced flit's CRC covers only that flit, from
a fresh preset. As an example, in the sequence C1 (run 2), D1, D2, C2 (run 0), C3, the CRC
in C2 covers D1, D2 and C2, and the CRC in C3 covers C3 alone.

Link rules
----------

Both sides keep the same link rules. The host's side is the block. The DIMM's side is
given here only as far as the host relies on it.

Sending
~~~~~~~

1. A sender closes every run at once: the flit after a run's last data flit is a normal
   control flit, empty if nothing else is ready. It may be delayed, but no other flit
   comes between except a replay flit and the acknowledge-only flits that `Flit kinds`_
   allows.
2. The sender keeps at most ``REPLAY_FLITS`` (128) sequenced flits unacknowledged. The
   host starts a normal control flit only when at least five entries of its replay buffer
   are free (the flit, up to three data flits, and the control flit that closes them).
3. Every control flit, of any kind, carries the sender's current acknowledgement and
   replay request.
4. A side whose acknowledgement has advanced, or whose replay request is set, and which
   has not sent a control flit since, sends one within ``ACK_INTERVAL`` cycles: a normal
   control flit if it has one to send, else an acknowledge-only flit. Accepting a replay
   flit counts as an advance of the acknowledgement. A re-sent control flit does not count
   as a control flit sent here, because a receiver that already has it drops it with its
   acknowledgement. While its replay request is set, a side sends a control flit carrying
   it at least every ``ACK_INTERVAL`` cycles, until it accepts a replay flit. At the host
   ``ACK_INTERVAL`` is counted in ``clk_core`` cycles from the acceptance check of the flit
   that advanced the acknowledgement or set the replay request to the cycle in which the
   first half of the control flit enters the TX FIFO. At the pins the parts of the loop in
   `Replay`_ come on top, up to 12 cycles before the acceptance check and 20 after the TX
   FIFO.
5. While the link is up and the side has anything outstanding (the host: a read or write
   sent and not answered, or a sequenced flit not acknowledged), a side that has no other
   flit ready sends an acknowledge-only flit rather than leave the bus idle. A read counts
   as answered when it is released (see `Responses`_), so a read data slot for a tag that
   is not outstanding answers nothing, and a normal control flit that rule 2 holds back is
   not ready. At the pins the bus is then idle for fewer than 8 cycles in a row. A side with
   nothing outstanding and no acknowledgement or replay request to send under rule 4 sends
   nothing.

Receiving
~~~~~~~~~

The receiver keeps two sequence numbers: the *expected* number ``E``, one past the last
normal control flit it accepted, and the *arrival* number, which counts sequenced flits
received since then. It acknowledges ``E - 1``. At link start ``E`` is 0 and the
acknowledgement is 255.

1. A normal control flit is accepted when it comes where a control flit is expected, its
   sequence field equals the arrival number, and its CRC checks. Acceptance commits the
   data flits it covers and its own slots, credits, acknowledgement and replay request,
   and sets ``E`` past it.
2. Data flits are held, not used, until the control flit that covers them is accepted.
3. An unsequenced flit is accepted in every receiver state, also inside a run and while
   discarding, when its ``phy_rx_control`` bit is set and its own CRC checks. Its
   acknowledgement and replay request are used at once. An acknowledge-only flit inside a
   run leaves the run going on, and it is not part of the run's CRC.
4. Anything else is a link error: a CRC that fails, a sequence field that differs from the
   arrival number, a data flit where a control flit is expected, a control flit inside a
   run that is not an accepted unsequenced flit, a framing error, or a slot opcode that
   does not belong to the direction. On a link error the receiver drops the data flits
   it holds (slots of accepted control flits that wait for their data are kept), counts
   the error, sets its replay request, and discards everything except unsequenced flits.
   A discarding receiver counts no further link error.
5. A replay flit with sequence field ``S`` is accepted when ``E - S`` (modulo 256) is 0 to
   128. The receiver then counts the re-sent flits from ``S``, drops those numbered before
   ``E`` without checking their CRC, and resumes at ``E`` in the state it had just after
   accepting flit ``E - 1``, dropping the data flits it holds.
   A discarding receiver leaves that state and clears its replay request. A replay flit
   outside that window is ignored.
6. An acknowledgement ``A`` frees the sender's entries up to and including ``A`` when
   ``A`` lies within the unacknowledged flits. Any other value is ignored.

Replay
~~~~~~

The sender starts a replay when it accepts a replay request (outside ``REPLAY_HOLDOFF``
cycles after its last replay ended), or when sequenced flits have stayed unacknowledged
for ``REPLAY_TIMEOUT`` cycles since the later of the last advance of the acknowledgement
and the end of the last replay. At the next flit boundary it sends a replay flit whose
sequence field is one past the last acknowledged flit, then every unacknowledged flit
again, in order, and then goes on with new flits. A run cut short by the replay is
completed after it, so new flits continue the sequence where it stood. A replay re-sends
every flit from its first number to the last flit sent before it started, even when
acknowledgements free some of them during the replay, and no new flit is written to the
replay buffer until it ends. A replay is sent even when no flit is unacknowledged, so that
a discarding receiver can leave that state.

At the host a time-out shows at the TX FIFO as follows. The replay flit's first half enters
it ``REPLAY_TIMEOUT`` + 7 ``clk_core`` cycles after the acceptance check of the control
flit that last advanced the acknowledgement, ``REPLAY_TIMEOUT`` + 4 cycles after the last
replay ended, or ``REPLAY_TIMEOUT`` + 3 cycles after the first half of the oldest
unacknowledged flit entered it, whichever is latest, or one cycle after that when another
flit is just starting. At the pins the parts of the loop below come on top, as for
``ACK_INTERVAL``.

Re-sent data flits are sent verbatim. A re-sent normal control flit carries the sender's
acknowledgement and replay request as they stand when it is sent again, not those of its
first sending, and its CRC is computed again over the re-sent run and the flit. Its other
fields are as first sent. The old acknowledgement must not be sent again, because a
control flit can be re-sent long after its first sending. By then the other side's
sequence numbers may have gone round the whole space, so that the old value lies among its
unacknowledged flits again and would free flits that were never received.

A replay request that arrives while a replay is in progress, or within ``REPLAY_HOLDOFF``
cycles after it ended, is ignored, because the other side may have sent it before it
accepted the replay flit. Such a request arrives at the latest just ahead of the first
control flit that the other side sends after accepting the replay flit, and that flit is
sent within ``ACK_INTERVAL``, since accepting a replay flit counts as an advance of the
acknowledgement. The hold-off starts as the replay flit's second half enters the TX FIFO
when nothing is re-sent, which is the shortest replay. It covers this loop, counted in
cycles of 1.25 ns:

========================================================================  ======
Part of the loop                                                          Cycles
========================================================================  ======
TX FIFO with 14 halves ahead, pointer crossing, output register           20
DIMM's ``ACK_INTERVAL`` at its largest (the 8-bit field of ``CONFIG``)    255
input register, RX FIFO, parsing up to the acceptance check               12
total                                                                     287
========================================================================  ======

``REPLAY_HOLDOFF`` is 320 cycles, which leaves 33 cycles for both PHYs and the DIMM's own
pipeline. The DIMM must therefore send a control flit within 255 cycles of accepting a
replay flit, whatever its own acknowledgement interval, and the 33 cycles for the PHYs and
the DIMM's pipeline are an assumption of this specification, not a bound it sets. A replay
ends in the cycle the second half of its last re-sent flit (or of the replay flit, when
nothing is re-sent) enters the TX FIFO, and the hold-off counts from that cycle. A request
counts from the cycle in which the control flit that carries it passes the acceptance
check. A request that arrives within those 33 cycles of the end of the hold-off may or may
not start a second replay. Either outcome is correct, because a second replay costs time
but loses nothing, since the receiver drops the flits it already has.

The host stores every sequenced half-flit it sends in the replay buffer at address
``{sequence[6:0], half}`` and keeps each flit's control bit beside it, so that replayed
flits carry the same ``phy_tx_control`` as the first time. The buffer keeps each flit as
first sent, and a re-sent control flit gets its new fields and CRC on the way out.

Initialization
~~~~~~~~~~~~~~

After a ``clk_core`` reset the link is down. The host sends its first initialization flit
``INIT_RETRY`` cycles after the reset ends, with token 0. An initialization flit's
sequence field is the token, and the host repeats the flit every ``INIT_RETRY`` cycles
with the next token until it accepts an initialization flit from the DIMM whose acknowledge field equals the
latest token. The link is then up. Both directions start at sequence number 0 with
``E = 0``, the replay buffer empty and both credit counters at 0. While the link is down the
host sends no sequenced flit and ignores every received flit but initialization flits.
An initialization flit from the DIMM with another token, or while the link is up, is
ignored.

The DIMM side must, on every initialization flit it accepts from the host:

1. answer so that the answer reaches the host within ``INIT_RETRY`` cycles of the flit's
   sending;
2. finish or drop every command it received before, and discard their responses, so that
   nothing from before the reset reaches the host;
3. restart its own link state as above;
4. answer with an initialization flit that echoes the token in its acknowledge field;
5. only then return credits, for its whole capacity, in normal control flits.

This rule keeps a read tag or write tag that the fabric reuses after a ``clk_core`` reset
from meeting a response to an earlier command. Together with the host's wait it keeps an
answer to an initialization flit sent before a ``clk_core`` reset from bringing the link
up.

Credits
~~~~~~~

The host keeps a read credit counter and a write credit counter, each 0 after the link
comes up. A normal control flit accepted from the DIMM adds its read and write credit
fields to them. A read or write is picked only when its counter is not 0, and picking it
takes one. A credit returned in a cycle can be used from the next cycle on. The DIMM must
never return more credits than it has entries; the counters saturate at ``CREDIT_MAX``.

Command handling
----------------

Queue and pick
~~~~~~~~~~~~~~

Accepted commands enter a queue of ``QUEUE_DEPTH`` entries. In each cycle the scheduler
picks at most one queued command, the oldest among those that are *eligible*:

* no older queued command has the same line address;
* for a write, both beats are staged;
* a credit of its kind is available;
* it is not cancelled in this cycle;
* the transmit path can take it (link up, not replaying, room in the flit under
  construction).

The picked command is written into the next slot of the control flit under construction.
A write's slot takes its mask and metadata from the staging memory, and its data flit
follows in the run. Both mask and metadata rows of a write are read ahead of the pick, in
two consecutive cycles, as soon as its beats are staged, no older queued command has its
line, one of the two fetch buffers is free and no other write's rows are being read, the
oldest such write first. A buffer is freed when its write is picked, so a read can leave
ahead of an older staged write that waits for a buffer or for the rows of other writes. A
write is eligible only once its read has started. A control flit is handed to framing when
its three slots are full, or when the transmit path is free and no command was picked in
the cycle, or when a run must be closed, and only once the staging reads of its write
slots have returned. Picks and staging reads stall while framing cannot take half-flits
(during a replay, an unsequenced flit or a full TX FIFO), and an output queue of three
half-flits in the packer holds what is already in flight.

Commands to the same line leave in the order they were accepted. Other commands leave
oldest first among those that are eligible. Note that a write waiting for its mask and
metadata read is not yet eligible, so a younger write whose read has started can leave
ahead of it.

Cancels
~~~~~~~

A cancel for a speculative read takes effect as follows.

====================================  ==============================================================
Where the read is                     Outcome
====================================  ==============================================================
queued                                dropped from the queue; one cancelled beat is returned
picked in the same cycle              the cancel wins the pick: the read is not picked and is dropped as if queued, and the pick takes the next-oldest eligible command
picked in an earlier cycle            the tag is marked; the data is discarded when it returns and one cancelled beat is returned then
response released in the same cycle   the cancel is ignored and the read returns its data
answered already, or not speculative  the cancel is ignored
====================================  ==============================================================

A cancel therefore never both wins the pick and marks the tag, and never does neither. A
cancel marks a tag only while the tag is outstanding and not released in the same cycle. A
release clears the tag's outstanding and cancelled bits, and a pick clears its cancelled
bit. A
cancel accepted in cycle ``n`` is applied in cycle ``n + 2``, the same stage at which a
command accepted in cycle ``n`` is first eligible. A cancel that is accepted in the same
cycle as its read, or before it, is ignored.

Responses
~~~~~~~~~

A read data slot is released when the normal control flit that covers its data flit is
accepted. The tag table gives its requester. If the tag is marked cancelled the data is
dropped and one cancelled beat goes out. A read data slot for a tag that is not outstanding
is dropped and counted in ``STATUS``. A write done slot is released when its own control
flit is accepted, and its completion goes out with the requester of the write. The host
passes every write done to the fabric as a completion, so the DIMM must never send a write
done for a write that is not outstanding. When several responses are ready, read data beats
go first, then cancelled beats of framed reads, then cancelled beats of queued reads, and
write completions use their own port.

Latency bounds
~~~~~~~~~~~~~~

Both bounds hold without contention, from an idle block too, and are checked by the
testbench on every command and read. An acknowledge-only flit that the block starts on its
own counts as contention for at most one cycle, and the first bound holds with it.

* From the cycle a command is accepted to the cycle the first half of the control flit
  that carries it enters the TX FIFO: at most 8 cycles. For a write, both beats are staged
  before the command is accepted.
* From the cycle the first half of the normal control flit whose CRC covers a read's data
  flit leaves the RX FIFO to the cycle of the read's first beat at ``fab_rd``: at most 6
  cycles. The bound counts from that control flit, because the data cannot be released
  before its CRC has checked. The reads of one run are covered by the same control flit
  and share the one return port, two beats each, so they contend with each other: the
  bound applies to the first read of each run, and the read in position ``k`` of a run
  (``k`` = 0, 1, 2) may take ``2k`` cycles more.

At the pins, with the clocks at 1.25 ns, these are 14 cycles from the ``clk_core`` edge
that accepts the command to the ``clk_txphy`` edge that samples half 0 on ``phy_tx``, and
12 cycles (plus ``2k``) from the ``clk_rxphy`` edge that samples half 0 of the covering
control flit to the ``clk_core`` edge that samples beat 0 on ``fab_rd``.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a
two-stage reset synchronizer. A domain's reset *ends* at the second rising edge of its clock
after its reset input rises, and the *first cycle after the reset* is the cycle that starts
there. Each reset must be held low for at least 8 cycles of its clock. No port accepts a
transfer while the logic behind it is in reset.

``rst_core_n`` alone
  Every ``clk_core`` register is reset: the queue, staging state, tag table state, credit
  counters, link state (down) and the ``clk_core`` copy of the configuration (defaults). The
  SRAM contents are kept but unused. All four regional clock gates are held open, so
  sleeping regions see the reset. The first rising edge of ``clk_core`` with
  ``rst_core_n`` low sets the gate enables and the second resets the gated registers, so
  the fabric outputs are 0 from the third edge on. ``fab_cmd_ready`` and ``fab_wdat_ready`` stay 0 until the
  ring node has transferred every configuration register again after the reset (about 40
  ``clk_core`` cycles at the nominal clocks). ``fab_rd_valid`` and ``fab_wr_done_valid`` are
  0. Every command outstanding before the reset is lost; the fabric is reset with the
  block. The TX FIFO and RX FIFO restart empty (see below), and the link starts again by
  initialization.

``rst_txphy_n`` alone
  The TX FIFO's read side and the output registers are reset and ``phy_tx_valid`` is 0.
  Half-flits in the TX FIFO are lost. The link recovers by replay, so no command is lost.

``rst_rxphy_n`` alone
  The input registers and the RX FIFO's write side are reset. Half-flits received during
  the reset or left in the RX FIFO are lost, and the link recovers by replay. The write
  side starts again only after a handshake with the ``clk_core`` side. Its restart flag
  clears at the end of the first cycle after the reset and reaches ``clk_core`` through a
  two-stage synchronizer. The read side then drops its holding flag, which comes back
  through another two-stage synchronizer. The write side therefore opens at most three
  ``clk_rxphy`` cycles plus three ``clk_core`` cycles after the reset ends. With both
  clocks at 800 MHz and up to 500 ppm apart, half-flits received in the first five
  ``clk_rxphy`` cycles after the reset ends can be lost, and a flit whose half 0 is lost
  is dropped whole. Every flit that starts in the sixth cycle or later is taken. Unless an
  edge of ``clk_core`` falls close to one of ``clk_rxphy``, the write side opens a cycle
  earlier and also takes a flit that starts in the fifth cycle.

``rst_ring_n`` alone
  The ring node is reset. ``ring_out_valid`` is 0 and incoming packets are dropped until
  the reset ends. The ring-side registers return to their reset values, but the
  ``clk_core`` copy of the configuration is kept and traffic goes on. A ring reset during a
  transfer leaves the ``clk_core`` copy at the old value or the new one. Each handshake
  reloads its request toggle from its synchronized acknowledge, and the handshake's hold
  register is not reset, so a ring reset never starts a transfer while the ``clk_core`` copy
  is loaded.
  Software must write the configuration again to make the ring-side values match. A
  transfer owed to a ``clk_core`` reset is kept through a ring reset and made once both
  resets have ended.

Asynchronous FIFOs
  A reset on either side of an asynchronous FIFO holds the other side's pointers in reset
  until both sides are out of it, so the FIFO restarts empty. The FIFO storage is not reset.
  When ``clk_core`` is reset while the ``clk_txphy`` side has sent half 0 of a flit, that
  side sends half 1 before its read pointer is reset, so the PHY never sees a flit cut in
  half. After a restart each read side skips half-flits up to the next flit start.

Regional clock gates
--------------------

``clk_core`` reaches four regions through their own clock gates. Each gate's enable is a
register beside the gate, computed one cycle ahead. A region is clocked in a cycle if any
of its events held in the cycle before, or if gating is off (``CONFIG.gate`` is 0), or while
``clk_core`` is in reset (the enables reset to 1), and only then. While the ingress region
sleeps, both fabric ready outputs are 0, so on a sleeping block a fabric valid is first
accepted in the cycle after the one in which it appears.

==========  =================================  ===========================================
Region      Units                              Events that enable it
==========  =================================  ===========================================
ingress     fabric ingress, command queue,     a fabric command, write data or cancel
            write staging                      valid at the port; a command in the input
                                               register or queue; a cancel captured; a
                                               staging read still to come for a picked
                                               write; a queued cancel response pending; a
                                               write completion releasing a staging line;
                                               a configuration transfer
sched       scheduler and frame packer,        a command in the input register or queue; a
            tag tables, cancel vector          cancel captured; a credit return; a tag
                                               table lookup or release for a response; a
                                               pick in flight (slot, staging read, skid
                                               buffer); a control flit under construction
txframe     TX framing, replay buffer,         a flit from the packer; an open run; a
            TX FIFO write side                 replay requested or in progress; an
                                               acknowledgement or replay request to send;
                                               a sequenced flit unacknowledged; the
                                               replay hold-off counting; the link down
                                               (initialization)
rxreturn    RX FIFO read side, RX parsing,     the RX FIFO not empty (from the
            read return, write completion      synchronized write pointer); held data
                                               flits or responses; a read return or
                                               completion pending; the receiver
                                               discarding
==========  =================================  ===========================================

The registers that capture ``fab_cmd_valid``, ``fab_wdat_valid`` and the cancel port, the
gate enables, the read and write credit counters, the FIFO pointer synchronizers, the
reset synchronizers and the ring handshake registers on the ``clk_core`` side are not
gated. The credit counters are ungated because a credit return lasts one cycle and can
arrive while the sched region sleeps.

Registers
---------

Ring packets
~~~~~~~~~~~~

===========  ===========  =============================================================
Bits         Field        Contents
===========  ===========  =============================================================
47 to 46     operation    0 read, 1 write, 2 read response, 3 write response
45 to 42     target       node number the packet is for
41 to 38     source       node number that sent it
37 to 32     index        register index
31 to 0      data         write data, or the register's value in a response
===========  ===========  =============================================================

Every packet that enters the node leaves it two ``clk_ring`` cycles later. A read or write
whose target is ``ring_node_id`` leaves as its response: operation 2 or 3, target set to the
request's source, source set to ``ring_node_id``, the same index, and data set to the
register's value after the access. Other packets leave unchanged. A write to a read-only
register or an unused index changes nothing, and a read of an unused index returns 0.

Register map
~~~~~~~~~~~~

=====  =================  ======  ==================================================================
Index  Name               Access  Fields (reset value)
=====  =================  ======  ==================================================================
0      ``CONFIG``         rw      bit 0 ``gate``: regional clock gating on (1);
                                  bits 15 to 8 ``ack_interval`` (32; below 8 acts as 8);
                                  bits 31 to 16 ``replay_timeout`` (512; below 64 acts as 64;
                                  it should exceed ``ack_interval`` plus the round trip, or
                                  every quiet period ends in a replay)
1      ``STATUS``         ro      bit 0 link up; bit 1 receiver discarding; bit 2 replay in
                                  progress; bit 3 configuration loaded; bits 31 to 16 count
                                  of responses for tags that were not outstanding
2      ``CREDITS``        ro      bits 6 to 0 read credits; bits 14 to 8 write credits;
                                  bits 20 to 16 queue occupancy
3      ``LINK_ERRORS``    ro      bits 15 to 0 link errors counted by the receiver;
                                  bits 31 to 16 replays started by the sender
4      ``READ_LATENCY``   ro      bits 15 to 0 longest read round trip, in ``clk_core``
                                  cycles from pick to release (reads cancelled after their
                                  pick count too), saturates at 65,535
5      ``ERROR_ADDRESS``  ro      bits 31 to 0 line address bits 31 to 0 of the last read
                                  answered with DIMM error status (0)
6      ``ERROR_COUNT``    ro      bits 1 to 0 line address bits 33 to 32 of that read (0);
                                  bits 31 to 16 count of reads answered with error status
7      ``ID``             ro      0x454C4D43
8      ``SCRATCH``        rw      32 bits (0), ring side only
=====  =================  ======  ==================================================================

Counters saturate at their largest value. They and the error address clear on a
``clk_core`` reset. Bits without a field read as 0, and writes to them are ignored.

Crossing to ``clk_core``
~~~~~~~~~~~~~~~~~~~~~~~~

``CONFIG`` crosses to ``clk_core`` by a toggle handshake: the ring side loads a hold
register, toggles its request, and the ``clk_core`` side copies the hold register when it
sees the toggle and toggles its acknowledge back. A write made while a transfer is in
progress is sent when that transfer completes. A value written to ``CONFIG`` while no
transfer is in progress takes effect in ``clk_core`` within 3 ``clk_ring`` cycles and 4
``clk_core`` cycles. A change of ``gate`` reaches ``fab_cmd_ready`` and ``fab_wdat_ready``
at most 2 ``clk_core`` cycles after it takes effect. After every ``clk_core`` reset the ring
side transfers ``CONFIG`` again, whatever was written before, and the fabric ready outputs
stay 0 until that transfer is complete. So the ``clk_core`` copy after a reset never
depends on the number of earlier writes.

The status registers (indexes 1 to 6) are copied back the same way in a continuous loop.
A read returns a copy at most 8 ``clk_ring`` cycles old. While ``clk_core`` is in reset the
ring side keeps its last copy. The first copy arrives within 9 ``clk_ring`` cycles after
both ``clk_core`` and ``clk_ring`` are out of reset. Until then a read returns the last
copy, or an undefined value after power-up. A reset of either domain during a transfer
leaves the copy at its old value or its new one.

Where requests meet
-------------------

=======================================  ====================================================
Case                                     Outcome
=======================================  ====================================================
two commands to one line                 they leave in accepted order
a read and a write of one line           as above; the DIMM sees them in that order
cancel and pick of the read, one cycle   the cancel wins the pick
cancel and release of the read           the cancel is ignored
credit return and pick in one cycle      the pick sees the counter before the return
replay request and new flits             the replay goes first at the next flit boundary;
                                         a run cut short is completed after the replay
write data and its command               either order; the write waits for both beats
staging write and read of one line       cannot happen: a write is picked only when staged,
                                         and its tag is not reused before completion
tag reuse after a response               allowed from the next cycle
two responses ready in one cycle         read data, then framed-read cancels, then queued
                                         cancels; completions use their own port
ring write during a transfer             sent when the transfer completes
``clk_core`` reset and DIMM responses    the DIMM drops them before answering initialization
reset during an initialization exchange  the earlier answer arrives before the first
                                         initialization flit after the reset and is ignored
replay flit inside a run                 accepted; held data flits are dropped and the run is
                                         re-sent
replay request during a replay or its    ignored; the receiver repeats it every
hold-off                                 ``ACK_INTERVAL`` cycles
cancel and its read accepted in one      the cancel is ignored and the read returns data
cycle
cancel applied as its read is picked,    the read is dropped and the other command is picked
with another command eligible
write picked just before a run ends      the closing control flit waits for its staging
                                         read; nothing else is sent in between, except as
                                         rule 1 of Sending allows
framing stalls with a staging read in    the half-flit waits in the packer's output queue
flight                                   and is sent first
=======================================  ====================================================
