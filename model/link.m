-- Elara-MC link layer: host and DIMM sides over two lossy channels

const
  SEQ: 8;            -- sequence numbers are taken modulo SEQ
  WINDOW: 4;         -- replay buffer entries, half the sequence space
  MAXRUN: 1;         -- one slot per control flit, so runs of 0 or 1
  CHAN: 2;           -- flits in flight in each direction
  NCMD: 2;           -- commands in the fabric's script
  READCAP: 1;        -- DIMM read entries, so read credits
  WRITECAP: 1;       -- DIMM write entries, so write credits
  ERRORS: 2;         -- corrupted flits, lost flits and PHY resets in all
  RESETS: 1;         -- host clk_core resets
  TOKENS: 2;
  READTAGS: 1;
  FILLERS: 0;        -- 1 lets the DIMM send empty normal control flits
  OLD_RESEND: 0;     -- 1 re-sends control flits with the acknowledgement of their first sending
  OLD_ACK_TIMER: 0;  -- 1 holds the host's acknowledgement timer while its replay request is set

type
  side_t: enum {HOST, DIMM};
  seq_t: 0..SEQ-1;
  count_t: 0..WINDOW;
  run_t: 0..MAXRUN;
  kind_t: enum {NORMAL, DATA, REPLAY, INIT, ACKONLY};
  op_t: enum {EMPTY, READ, WRITE, READDATA, WRITEDONE};
  epoch_t: 0..RESETS;
  cmdid_t: 0..NCMD-1;
  tag_t: 0..READTAGS-1;
  value_t: 0..(RESETS+1)*NCMD;
  token_t: 0..TOKENS-1;

  -- A command or response slot. In a data flit only value, id and epoch are used.
  slot_t: record
    op: op_t;
    tag: tag_t;
    id: cmdid_t;
    epoch: epoch_t;
    value: value_t;
  end;

  flit_t: record
    kind: kind_t;
    seq: seq_t;
    ack: seq_t;
    replay: boolean;
    run: run_t;
    slot: slot_t;
    readcredits: 0..READCAP;
    writecredits: 0..WRITECAP;
    bad: boolean;
  end;

  channel_t: record
    count: 0..CHAN;
    flit: array [0..CHAN-1] of flit_t;
  end;

  mode_t: enum {EXPECT, INRUN, DISCARD};

  receiver_t: record
    expected: seq_t;
    arrival: seq_t;
    mode: mode_t;
    need: run_t;
    lastrun: run_t;
    held: slot_t;
    heldcount: 0..MAXRUN;
    heldbad: boolean;
    skip: count_t;
    replay: boolean;
    pending: slot_t;
    haspending: boolean;
  end;

  sender_t: record
    next: seq_t;
    acked: seq_t;
    count: count_t;
    buffer: array [seq_t] of flit_t;
    runleft: run_t;
    rundata: slot_t;
    close: boolean;
    replaypending: boolean;
    replaying: boolean;
    replayptr: seq_t;
    replayend: seq_t;
    holdoff: boolean;
    ackdue: boolean;
    ackexpired: boolean;
    owedticks: 0..2;
  end;

  outstanding_t: record
    valid: boolean;
    id: cmdid_t;
    known: boolean;
    expect: value_t;
  end;

  host_t: record
    up: boolean;
    initsent: boolean;
    token: token_t;
    epoch: epoch_t;
    nextcmd: 0..NCMD;
    readcredits: 0..READCAP;
    writecredits: 0..WRITECAP;
    read: array [tag_t] of outstanding_t;
    write: outstanding_t;
    line: value_t;
    lineknown: boolean;
  end;

  dimm_t: record
    echo: boolean;
    echotoken: token_t;
    readused: 0..READCAP;
    writeused: 0..WRITECAP;
    readowed: 0..READCAP;
    writeowed: 0..WRITECAP;
    responses: array [0..READCAP+WRITECAP-1] of slot_t;
    responsecount: 0..READCAP+WRITECAP;
    nextid: 0..NCMD;
    epoch: epoch_t;
    epochknown: boolean;
    line: value_t;
  end;

var
  chan: array [side_t] of channel_t;     -- chan[s] carries flits sent by s
  tx: array [side_t] of sender_t;
  rx: array [side_t] of receiver_t;
  host: host_t;
  dimm: dimm_t;
  errors: 0..ERRORS;
  resets: 0..RESETS;


-- Helpers

function other(s: side_t): side_t;
begin
  if s = HOST then return DIMM; else return HOST; endif;
end;

function add(a: seq_t; b: 0..SEQ): seq_t;
begin
  return (a + b) % SEQ;
end;

function distance(a: seq_t; b: seq_t): 0..SEQ-1;
begin
  return (b + SEQ - a) % SEQ;
end;

function space(s: side_t): 0..CHAN;
begin
  return CHAN - chan[s].count;
end;

function scriptop(i: cmdid_t): op_t;
begin
  if i = 0 then return WRITE; else return READ; endif;
end;

function linkup(s: side_t): boolean;
begin
  if s = HOST then return host.up; else return !dimm.echo; endif;
end;

function initinflight(): boolean;
begin
  return dimm.echo
       | exists i: 0..CHAN-1 do i < chan[HOST].count & chan[HOST].flit[i].kind = INIT endexists
       | exists i: 0..CHAN-1 do i < chan[DIMM].count & chan[DIMM].flit[i].kind = INIT endexists;
end;

-- A replay request is repeated every ACK_INTERVAL cycles while it is set. The model repeats it
-- only when no earlier copy is in flight, to keep the channel from filling with copies.
function requestinflight(s: side_t): boolean;
begin
  return exists i: 0..CHAN-1 do i < chan[s].count & chan[s].flit[i].kind != DATA & chan[s].flit[i].replay endexists;
end;

-- Control flit owed
function owes(s: side_t): boolean;
begin
  return linkup(s) & (tx[s].ackdue | rx[s].replay & !requestinflight(s));
end;

-- Work outstanding
function busy(s: side_t): boolean;
begin
  if s = HOST then
    return tx[s].count > 0 | host.write.valid | exists t: tag_t do host.read[t].valid endexists;
  else
    return tx[s].count > 0;
  endif;
end;

-- Acknowledgement timer state. The old rule held the host's timer while its replay request
-- was set, and the timer then never expired on an idle link.
function timerarmed(s: side_t): boolean;
begin
  return linkup(s) & (tx[s].ackdue | rx[s].replay);
end;

function timerruns(s: side_t): boolean;
begin
  return timerarmed(s) & !(OLD_ACK_TIMER = 1 & s = HOST & rx[s].replay);
end;

procedure push(s: side_t; f: flit_t);
begin
  assert chan[s].count < CHAN "channel overflow";
  chan[s].flit[chan[s].count] := f;
  chan[s].count := chan[s].count + 1;
end;

procedure pop(s: side_t);
begin
  for i: 0..CHAN-1 do
    if i + 1 < chan[s].count then
      chan[s].flit[i] := chan[s].flit[i + 1];
    endif;
  endfor;
  chan[s].count := chan[s].count - 1;
  undefine chan[s].flit[chan[s].count];
end;

-- Replay buffer entries outside the live range hold nothing.
procedure tidy(s: side_t);
var first: seq_t;
begin
  first := add(tx[s].acked, 1);
  if tx[s].replaying & distance(tx[s].replayptr, tx[s].next) > distance(first, tx[s].next) then
    first := tx[s].replayptr;
  endif;
  for i: seq_t do
    if distance(first, i) >= distance(first, tx[s].next) then
      undefine tx[s].buffer[i];
    endif;
  endfor;
end;

procedure resetsender(s: side_t);
begin
  undefine tx[s];
  tx[s].next := 0;
  tx[s].acked := SEQ - 1;
  tx[s].count := 0;
  tx[s].runleft := 0;
  tx[s].close := false;
  tx[s].replaypending := false;
  tx[s].replaying := false;
  tx[s].holdoff := false;
  tx[s].ackdue := false;
  tx[s].ackexpired := false;
  tx[s].owedticks := 0;
end;

procedure resetreceiver(s: side_t);
begin
  undefine rx[s];
  rx[s].expected := 0;
  rx[s].arrival := 0;
  rx[s].mode := EXPECT;
  rx[s].need := 0;
  rx[s].lastrun := 0;
  rx[s].heldcount := 0;
  rx[s].heldbad := false;
  rx[s].skip := 0;
  rx[s].replay := false;
  rx[s].haspending := false;
end;

procedure resethost();
begin
  host.up := false;
  host.initsent := false;
  host.token := 0;
  host.nextcmd := 0;
  host.readcredits := 0;
  host.writecredits := 0;
  for t: tag_t do
    undefine host.read[t];
    host.read[t].valid := false;
  endfor;
  undefine host.write;
  host.write.valid := false;
  undefine tx[HOST];
  undefine rx[HOST];
end;

procedure resetdimm();
begin
  dimm.readused := 0;
  dimm.writeused := 0;
  dimm.readowed := 0;
  dimm.writeowed := 0;
  undefine dimm.responses;
  dimm.responsecount := 0;
  dimm.nextid := 0;
  undefine dimm.epoch;
  dimm.epochknown := false;
  resetsender(DIMM);
  resetreceiver(DIMM);
end;

-- Control flit fields common to every kind
procedure controlflit(s: side_t; k: kind_t; var f: flit_t);
begin
  undefine f;
  f.kind := k;
  f.ack := add(rx[s].expected, SEQ - 1);
  f.replay := rx[s].replay;
  f.run := 0;
  f.slot.op := EMPTY;
  f.readcredits := 0;
  f.writecredits := 0;
  f.bad := false;
end;

-- Fresh control flit sent
procedure controlsent(s: side_t);
begin
  tx[s].ackdue := false;
  tx[s].ackexpired := false;
  tx[s].owedticks := 0;
end;


-- Application side of a receiver

procedure dimmcommand(c: slot_t);
begin
  if dimm.epochknown then
    assert c.epoch = dimm.epoch "DIMM received a command from before the initialization";
  else
    dimm.epoch := c.epoch;
    dimm.epochknown := true;
  endif;
  assert c.id = dimm.nextid "DIMM received a command lost, repeated or out of order";
  dimm.nextid := dimm.nextid + 1;
  assert dimm.responsecount < READCAP + WRITECAP "DIMM response queue overflow";
  if c.op = READ then
    dimm.responses[dimm.responsecount] := c;
    dimm.responses[dimm.responsecount].op := READDATA;
    dimm.responses[dimm.responsecount].value := dimm.line;
  else
    dimm.line := c.value;
    dimm.responses[dimm.responsecount] := c;
    dimm.responses[dimm.responsecount].op := WRITEDONE;
    undefine dimm.responses[dimm.responsecount].value;
  endif;
  dimm.responsecount := dimm.responsecount + 1;
end;

procedure hostresponse(r: slot_t);
begin
  assert r.epoch = host.epoch "host received a response to a command from before its reset";
  if r.op = READDATA then
    assert host.read[r.tag].valid "read response for a tag that is not outstanding";
    assert host.read[r.tag].id = r.id "read response for another command with this tag";
    if host.read[r.tag].known then
      assert host.read[r.tag].expect = r.value "read returned the wrong data";
    endif;
    undefine host.read[r.tag];
    host.read[r.tag].valid := false;
  else
    assert host.write.valid "write completion for a write that is not outstanding";
    assert host.write.id = r.id "write completion for another write";
    undefine host.write;
    host.write.valid := false;
  endif;
end;

-- A slot that needs no data takes effect at once, one that needs data waits.
procedure takeslot(s: side_t; c: slot_t);
begin
  if c.op = EMPTY then
    return;
  endif;
  if s = DIMM then
    assert c.op = READ | c.op = WRITE "DIMM received a response opcode";
    if c.op = READ then
      assert dimm.readused < READCAP "read credit over-used";
      dimm.readused := dimm.readused + 1;
      dimmcommand(c);
    else
      assert dimm.writeused < WRITECAP "write credit over-used";
      dimm.writeused := dimm.writeused + 1;
      rx[s].pending := c;
      rx[s].haspending := true;
    endif;
  else
    assert c.op = READDATA | c.op = WRITEDONE "host received a command opcode";
    if c.op = READDATA then
      rx[s].pending := c;
      rx[s].haspending := true;
    else
      hostresponse(c);
    endif;
  endif;
end;

procedure commitheld(s: side_t);
var c: slot_t;
begin
  if rx[s].haspending then
    assert rx[s].heldcount = 1 "covered run length does not match its slot";
    assert rx[s].held.id = rx[s].pending.id & rx[s].held.epoch = rx[s].pending.epoch
      "data flit belongs to another slot";
    c := rx[s].pending;
    c.value := rx[s].held.value;
    undefine rx[s].pending;
    rx[s].haspending := false;
    if s = DIMM then
      dimmcommand(c);
    else
      hostresponse(c);
    endif;
  else
    assert rx[s].heldcount = 0 "data flits without a slot";
  endif;
  undefine rx[s].held;
  rx[s].heldcount := 0;
  rx[s].heldbad := false;
end;


-- Link rules of a receiver

procedure linkerror(s: side_t);
begin
  assert errors < ERRORS "link error without a channel fault";
  undefine rx[s].held;
  rx[s].heldcount := 0;
  rx[s].heldbad := false;
  rx[s].need := 0;
  rx[s].skip := 0;
  rx[s].mode := DISCARD;
  rx[s].replay := true;
  tx[s].ackdue := true;
end;

-- Acknowledgement and replay request carried by every control flit
procedure takecontrol(s: side_t; f: flit_t);
var d: 0..SEQ-1;
begin
  d := distance(tx[s].acked, f.ack);
  if d >= 1 & d <= tx[s].count then
    -- Flits from before a host reset are left out, as both sides start again after it.
    if host.up & !dimm.echo then
      assert d <= distance(tx[s].acked, add(rx[other(s)].expected, SEQ - 1))
        "acknowledgement frees a flit that the other side has not accepted";
    endif;
    tx[s].acked := f.ack;
    tx[s].count := tx[s].count - d;
    tidy(s);
  endif;
  if f.replay & !tx[s].replaying & !tx[s].holdoff then
    tx[s].replaypending := true;
  endif;
end;

procedure resume(s: side_t);
begin
  rx[s].need := rx[s].lastrun;
  if rx[s].lastrun > 0 then rx[s].mode := INRUN; else rx[s].mode := EXPECT; endif;
end;

procedure acceptnormal(s: side_t; f: flit_t);
begin
  commitheld(s);
  takeslot(s, f.slot);
  if s = HOST then
    assert host.readcredits + f.readcredits <= READCAP "read credits above the DIMM's entries";
    assert host.writecredits + f.writecredits <= WRITECAP "write credits above the DIMM's entries";
    host.readcredits := host.readcredits + f.readcredits;
    host.writecredits := host.writecredits + f.writecredits;
  endif;
  takecontrol(s, f);
  rx[s].expected := add(f.seq, 1);
  rx[s].arrival := rx[s].expected;
  rx[s].lastrun := f.run;
  resume(s);
  tx[s].ackdue := true;
end;

procedure acceptreplay(s: side_t; f: flit_t);
var back: 0..SEQ-1;
begin
  takecontrol(s, f);
  back := distance(f.seq, rx[s].expected);
  if back <= WINDOW then
    undefine rx[s].held;
    rx[s].heldcount := 0;
    rx[s].heldbad := false;
    rx[s].skip := back;
    rx[s].arrival := f.seq;
    rx[s].replay := false;
    resume(s);
  endif;
  tx[s].ackdue := true;
end;

procedure dimminit(token: token_t);
begin
  resetdimm();
  dimm.echo := true;
  dimm.echotoken := token;
end;

procedure receive(s: side_t);
var f: flit_t;
begin
  f := chan[other(s)].flit[0];
  pop(other(s));

  -- Host with the link down takes initialization flits only
  if s = HOST & !host.up then
    if f.kind = INIT & !f.bad & host.initsent & f.ack = host.token then
      host.up := true;
      resetsender(HOST);
      resetreceiver(HOST);
    endif;
    return;
  endif;

  -- Unsequenced flits, in every receiver state
  if f.kind = REPLAY | f.kind = INIT | f.kind = ACKONLY then
    if f.bad then
      linkerror(s);
    elsif f.kind = INIT then
      if s = DIMM then dimminit(f.seq); endif;
    elsif f.kind = ACKONLY then
      takecontrol(s, f);
    else
      acceptreplay(s, f);
    endif;
    return;
  endif;

  -- Sequenced flits
  if rx[s].mode = DISCARD then
    return;
  endif;
  if rx[s].skip > 0 then
    rx[s].skip := rx[s].skip - 1;
    rx[s].arrival := add(rx[s].arrival, 1);
    return;
  endif;
  if rx[s].mode = INRUN then
    if f.kind = DATA then
      rx[s].held := f.slot;
      rx[s].heldcount := rx[s].heldcount + 1;
      rx[s].heldbad := rx[s].heldbad | f.bad;
      rx[s].arrival := add(rx[s].arrival, 1);
      rx[s].need := rx[s].need - 1;
      if rx[s].need = 0 then rx[s].mode := EXPECT; endif;
    else
      linkerror(s);
    endif;
    return;
  endif;
  if f.kind = DATA | f.bad | rx[s].heldbad | f.seq != rx[s].arrival then
    linkerror(s);
    return;
  endif;
  acceptnormal(s, f);
end;


-- Link rules of a sender

procedure sendsequenced(s: side_t; f: flit_t);
begin
  tx[s].buffer[tx[s].next] := f;
  tx[s].next := add(tx[s].next, 1);
  tx[s].count := tx[s].count + 1;
  push(s, f);
end;

function newflitallowed(s: side_t): boolean;
begin
  return linkup(s) & !tx[s].replaying & !tx[s].replaypending & space(s) > 0;
end;

-- Slot the application side would put into the next normal control flit
function hostcanissue(): boolean;
var i: cmdid_t;
begin
  if host.nextcmd >= NCMD then return false; endif;
  i := host.nextcmd;
  if scriptop(i) = WRITE then
    return host.writecredits > 0 & !host.write.valid;
  else
    return host.readcredits > 0 & !host.read[0].valid;
  endif;
end;

procedure hostissue(var c: slot_t);
var i: cmdid_t;
begin
  i := host.nextcmd;
  undefine c;
  c.op := scriptop(i);
  c.tag := 0;
  c.id := i;
  c.epoch := host.epoch;
  if c.op = WRITE then
    c.value := host.epoch * NCMD + i + 1;
    host.writecredits := host.writecredits - 1;
    host.write.valid := true;
    host.write.id := i;
    host.line := c.value;
    host.lineknown := true;
  else
    host.readcredits := host.readcredits - 1;
    host.read[0].valid := true;
    host.read[0].id := i;
    host.read[0].known := host.lineknown;
    if host.lineknown then host.read[0].expect := host.line; endif;
  endif;
  host.nextcmd := host.nextcmd + 1;
end;

procedure sendnormal(s: side_t; withslot: boolean);
var f: flit_t;
begin
  controlflit(s, NORMAL, f);
  f.seq := tx[s].next;
  if withslot then
    if s = HOST then
      hostissue(f.slot);
      if f.slot.op = WRITE then f.run := 1; endif;
    else
      if dimm.responsecount > 0 then
        f.slot := dimm.responses[0];
        if f.slot.op = READDATA then
          f.run := 1;
          dimm.readused := dimm.readused - 1;
          dimm.readowed := dimm.readowed + 1;
        else
          dimm.writeused := dimm.writeused - 1;
          dimm.writeowed := dimm.writeowed + 1;
        endif;
        for i: 0..READCAP+WRITECAP-2 do
          dimm.responses[i] := dimm.responses[i + 1];
        endfor;
        dimm.responsecount := dimm.responsecount - 1;
        undefine dimm.responses[dimm.responsecount];
      endif;
      f.readcredits := dimm.readowed;
      f.writecredits := dimm.writeowed;
      dimm.readowed := 0;
      dimm.writeowed := 0;
    endif;
  endif;
  if f.run > 0 then
    tx[s].rundata := f.slot;
    if s = DIMM then undefine f.slot.value; endif;
  endif;
  if s = HOST & f.slot.op = WRITE then undefine f.slot.value; endif;
  sendsequenced(s, f);
  tx[s].runleft := f.run;
  tx[s].close := false;
  controlsent(s);
end;

function hasslot(s: side_t): boolean;
begin
  if s = HOST then
    return hostcanissue();
  else
    return dimm.responsecount > 0 | dimm.readowed > 0 | dimm.writeowed > 0;
  endif;
end;

ruleset s: side_t do

  rule "send normal control flit with a slot"
    newflitallowed(s) & tx[s].runleft = 0 & hasslot(s)
    & WINDOW - tx[s].count >= MAXRUN + 2
  ==>
  begin
    sendnormal(s, true);
  end;

  rule "close a run with an empty control flit"
    newflitallowed(s) & tx[s].close
  ==>
  begin
    sendnormal(s, false);
  end;

  -- Empty normal control flits stand for the DIMM's responses in a long stream of traffic,
  -- which the small script cannot produce. To keep the run short they are sent only while
  -- a host flit is unacknowledged.
  rule "DIMM sends an empty normal control flit"
    FILLERS = 1 & s = DIMM & newflitallowed(s) & tx[s].runleft = 0 & !tx[s].close
    & tx[s].count < WINDOW & !hasslot(s) & host.up & tx[HOST].count > 0
  ==>
  begin
    sendnormal(s, false);
  end;

  rule "send data flit"
    newflitallowed(s) & tx[s].runleft > 0
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.kind := DATA;
    f.slot := tx[s].rundata;
    f.bad := false;
    undefine tx[s].rundata;
    sendsequenced(s, f);
    tx[s].runleft := tx[s].runleft - 1;
    if tx[s].runleft = 0 then tx[s].close := true; endif;
  end;

  rule "send acknowledge-only flit"
    linkup(s) & !tx[s].replaying & tx[s].runleft = 0 & !tx[s].close & space(s) > 0
    & (tx[s].ackdue | rx[s].replay & !requestinflight(s))
  ==>
  var f: flit_t;
  begin
    controlflit(s, ACKONLY, f);
    undefine f.seq;
    push(s, f);
    controlsent(s);
  end;

  -- A replay request, or a time-out while flits stay unacknowledged. REPLAY_TIMEOUT is longer
  -- than a round trip, so the time-out fires only when nothing is in flight.
  rule "start replay"
    linkup(s) & !tx[s].replaying & space(s) > 0
    & (tx[s].replaypending
       | tx[s].count > 0 & chan[HOST].count = 0 & chan[DIMM].count = 0)
  ==>
  var f: flit_t;
  begin
    controlflit(s, REPLAY, f);
    f.seq := add(tx[s].acked, 1);
    push(s, f);
    controlsent(s);
    tx[s].replaypending := false;
    tx[s].replayptr := f.seq;
    tx[s].replayend := tx[s].next;
    tx[s].replaying := tx[s].replayptr != tx[s].replayend;
    if !tx[s].replaying then tx[s].holdoff := true; endif;
  end;

  -- A re-sent normal control flit carries the acknowledgement and replay request as they
  -- stand now. Data flits go again as they were.
  rule "re-send a flit"
    linkup(s) & tx[s].replaying & space(s) > 0
  ==>
  var f: flit_t;
  begin
    f := tx[s].buffer[tx[s].replayptr];
    if f.kind = NORMAL & OLD_RESEND = 0 then
      f.ack := add(rx[s].expected, SEQ - 1);
      f.replay := rx[s].replay;
    endif;
    push(s, f);
    tx[s].replayptr := add(tx[s].replayptr, 1);
    if tx[s].replayptr = tx[s].replayend then
      tx[s].replaying := false;
      tx[s].holdoff := true;
      undefine tx[s].replayptr;
      undefine tx[s].replayend;
    endif;
    tidy(s);
  end;

  rule "replay hold-off ends"
    linkup(s) & tx[s].holdoff
  ==>
  begin
    tx[s].holdoff := false;
  end;

  rule "receive a flit"
    chan[other(s)].count > 0
  ==>
  begin
    receive(s);
  end;

  -- Channel faults
  rule "corrupt a flit"
    errors > 0 & chan[s].count > 0 & !chan[s].flit[0].bad
  ==>
  begin
    chan[s].flit[0].bad := true;
    errors := errors - 1;
  end;

  rule "lose a flit"
    errors > 0 & chan[s].count > 0
  ==>
  begin
    pop(s);
    errors := errors - 1;
  end;

  rule "PHY reset loses every flit in flight"
    errors > 0 & chan[s].count > 1
  ==>
  begin
    for i: 0..CHAN-1 do undefine chan[s].flit[i]; endfor;
    chan[s].count := 0;
    errors := errors - 1;
  end;

endruleset;


-- Acknowledgement timer

-- One tick stands for ACK_INTERVAL cycles and every other step takes no time. A timer that
-- has run for a tick has expired, and the owed control flit then leaves before the next
-- tick, as does one owed by a busy side, which fills the bus with acknowledge-only flits.
-- Time passes only while a control flit is owed, as nothing else depends on it.
rule "ACK_INTERVAL passes"
  (exists s: side_t do owes(s) endexists)
  & (forall s: side_t do !owes(s) | !tx[s].ackexpired & !busy(s) endforall)
==>
begin
  for s: side_t do
    if linkup(s) then
      if timerruns(s) then
        tx[s].ackexpired := true;
      endif;
      if !owes(s) then
        tx[s].owedticks := 0;
      elsif tx[s].owedticks < 2 then
        tx[s].owedticks := tx[s].owedticks + 1;
      endif;
    endif;
  endfor;
end;


-- Initialization

-- After a reset the host waits INIT_RETRY cycles before its first initialization flit, so that
-- an answer to an initialization flit sent before the reset cannot bring the link up.
rule "host sends its first initialization flit"
  !host.up & !host.initsent & space(HOST) > 0 & !initinflight()
==>
var f: flit_t;
begin
  undefine f;
  f.kind := INIT;
  f.seq := host.token;
  f.ack := 0;
  f.replay := false;
  f.run := 0;
  f.slot.op := EMPTY;
  f.readcredits := 0;
  f.writecredits := 0;
  f.bad := false;
  push(HOST, f);
  host.initsent := true;
end;

-- A retry waits for the earlier exchange to finish or fail, since INIT_RETRY is longer than a round trip.
rule "host repeats initialization with the next token"
  !host.up & host.initsent & space(HOST) > 0 & !initinflight()
==>
var f: flit_t;
begin
  host.token := (host.token + 1) % TOKENS;
  undefine f;
  f.kind := INIT;
  f.seq := host.token;
  f.ack := 0;
  f.replay := false;
  f.run := 0;
  f.slot.op := EMPTY;
  f.readcredits := 0;
  f.writecredits := 0;
  f.bad := false;
  push(HOST, f);
end;

rule "DIMM answers initialization"
  dimm.echo & space(DIMM) > 0
==>
var f: flit_t;
begin
  controlflit(DIMM, INIT, f);
  f.seq := 0;
  f.ack := dimm.echotoken;
  f.replay := false;
  push(DIMM, f);
  dimm.echo := false;
  dimm.readowed := READCAP;
  dimm.writeowed := WRITECAP;
end;

rule "host clk_core reset"
  resets > 0
==>
begin
  resets := resets - 1;
  host.epoch := host.epoch + 1;
  host.lineknown := false;
  resethost();
end;


startstate
begin
  undefine chan;
  for s: side_t do chan[s].count := 0; endfor;
  undefine host;
  host.epoch := 0;
  host.line := 0;
  host.lineknown := true;
  resethost();
  undefine dimm;
  dimm.echo := false;
  dimm.line := 0;
  resetdimm();
  errors := ERRORS;
  resets := RESETS;
end;


-- Properties

liveness "every command answered and every flit acknowledged"
  host.up & !dimm.echo & host.nextcmd = NCMD & !host.write.valid
  & (forall t: tag_t do !host.read[t].valid endforall)
  & chan[HOST].count = 0 & chan[DIMM].count = 0
  & forall s: side_t do
      tx[s].count = 0 & !tx[s].replaying & !tx[s].replaypending & rx[s].mode != DISCARD
    endforall;

invariant "an owed control flit leaves within ACK_INTERVAL"
  forall s: side_t do !linkup(s) | tx[s].owedticks < 2 endforall;

-- Cases that must be reached
-- The reset cases are covered only when resets are allowed, the double errors when two are.
cover "initialization flit reaches the DIMM inside a run"
  RESETS = 0 | rx[DIMM].mode = INRUN & chan[HOST].count > 0 & chan[HOST].flit[0].kind = INIT;

cover "initialization flit reaches a discarding DIMM"
  RESETS = 0 | rx[DIMM].mode = DISCARD & chan[HOST].count > 0 & chan[HOST].flit[0].kind = INIT
  & !chan[HOST].flit[0].bad;

cover "replay flit reaches the host inside a run"
  NCMD < 2 | host.up & rx[HOST].mode = INRUN & chan[DIMM].count > 0 & chan[DIMM].flit[0].kind = REPLAY;

cover "host drops re-sent flits that it already has"
  host.up & rx[HOST].skip > 0;

cover "DIMM drops re-sent flits that it already has"
  rx[DIMM].skip > 0;

cover "replay request reaches the host in its hold-off"
  host.up & tx[HOST].holdoff & chan[DIMM].count > 0 & chan[DIMM].flit[0].kind != DATA
  & chan[DIMM].flit[0].replay;

cover "both receivers discard at once"
  ERRORS < 2 | host.up & rx[HOST].mode = DISCARD & rx[DIMM].mode = DISCARD;

cover "read and write outstanding at once"
  NCMD < 2 | host.up & host.read[0].valid & host.write.valid;

cover "host re-sends a control flit whose first acknowledgement now lies past what it accepted"
  FILLERS = 0 | host.up & tx[HOST].replaying & tx[HOST].buffer[tx[HOST].replayptr].kind = NORMAL
  & distance(tx[DIMM].acked, tx[HOST].buffer[tx[HOST].replayptr].ack) >= 1
  & distance(tx[DIMM].acked, tx[HOST].buffer[tx[HOST].replayptr].ack) <= tx[DIMM].count
  & distance(tx[DIMM].acked, tx[HOST].buffer[tx[HOST].replayptr].ack)
    > distance(tx[DIMM].acked, add(rx[HOST].expected, SEQ - 1));

cover "idle host owes a replay request after a tick"
  host.up & rx[HOST].replay & !busy(HOST) & owes(HOST) & tx[HOST].owedticks > 0;

cover "stale DIMM flit reaches the host after its reset"
  RESETS = 0 | !host.up & host.epoch > 0 & chan[DIMM].count > 0 & chan[DIMM].flit[0].kind = NORMAL;
