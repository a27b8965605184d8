-- Message-level model of the cxl_llr retry protocol
--
-- Two link ends, each with a transmitter, a replay buffer, a receiver with its
-- discard state and retry timer, and the INIT/RUN link state, are joined by two
-- in-order channels. The channels can turn any flit into a bad-CRC flit, and
-- either end can take a core reset at any time (MAX_RESETS) and restart with
-- INIT. We check that protocol flits are delivered exactly once and in order
-- within a session, that the link can always settle again, and that a single
-- corruption never costs a second retry request or a link error.
--
-- Left out: refusals and the next-arrival number A (the pipeline model covers
-- them), malformed flits (they behave as bad CRC), rx-path resets and alignment,
-- and every timing figure. The passing runs have no core reset, because a
-- single reset already breaks the init exchange while flits of the previous
-- exchange are still on the wire (make counterexamples shows it). The retry timer is a nondeterministic timeout that
-- can only expire once the round trip of its last retry request is over (our
-- request has been taken or lost, the partner's answer has arrived and its
-- replay has finished), because RETRY_TIMEOUT (at least 64 cycles) is longer
-- than the round trip of a window this small.

const
  SEQ_MOD: 8;
  WINDOW: 3;
  CHANNEL_DEPTH: 2;
  MAX_CORRUPTIONS: 1;
  MAX_RESETS: 0;
  MAX_SESSIONS: 4;
  RETRY_LIMIT: 1;

  -- idle numbering and checking, false for both as the interface is written
  IDLE_SEQ_FROM_WIRE: true;
  IDLE_OLDER_IGNORED: true;

  -- idles between replayed flits, not only before the first one
  REPLAY_BUBBLES: true;

  -- Drop every flit on its way to an end when its reset ends. It does not fix
  -- the init exchange and is kept to show why.
  DRAIN_AFTER_RESET: false;

type
  EndId: scalarset(2);
  Seq: 0..SEQ_MOD-1;
  Session: 0..MAX_SESSIONS;
  Kind: enum { PROTOCOL, IDLE, RETRY, INIT, BAD };
  LinkState: enum { LINK_INIT, LINK_RUN };

  -- A protocol flit is named by its sender's session and its sequence number,
  -- which is unique within the window. The session is for the checks only.
  Flit: record
    kind: Kind;
    seq: Seq;
    ack: Seq;
    flag: boolean;
    session: Session;
  end;

  Channel: record
    count: 0..CHANNEL_DEPTH;
    slot: array [0..CHANNEL_DEPTH-1] of Flit;
  end;

  LinkEnd: record
    link: LinkState;

    -- init exchange
    receivedInit: boolean;
    receivedFlag: boolean;
    sentFlag: boolean;

    -- receiver
    expected: Seq;
    discarding: boolean;
    retryPending: boolean;
    attempts: 0..RETRY_LIMIT;
    linkError: boolean;

    -- transmitter and replay buffer
    nextSeq: Seq;
    oldest: Seq;
    wireSeq: Seq;
    replaying: boolean;
    replayPointer: Seq;
    replayStarted: boolean;
    answerOwed: boolean;

    -- checker state
    session: Session;
    rxSession: Session;
    rxNext: Seq;
    rxFresh: boolean;
  end;

var
  ends: array [EndId] of LinkEnd;
  channel: array [EndId] of Channel;
  corruptions: 0..MAX_CORRUPTIONS;
  resets: 0..MAX_RESETS;
  retriesStarted: 0..MAX_CORRUPTIONS;

-- sequence arithmetic

function distance(first: Seq; last: Seq): Seq;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function older(s: Seq; e: Seq): boolean;
begin
  return distance(s, e) >= 1 & distance(s, e) <= SEQ_MOD / 2;
end;

function newer(s: Seq; e: Seq): boolean;
begin
  return distance(e, s) >= 1 & distance(e, s) <= SEQ_MOD / 2 - 1;
end;

function increment(s: Seq): Seq;
begin
  return (s + 1) % SEQ_MOD;
end;

-- channels

procedure push(i: EndId; flit: Flit);
begin
  assert channel[i].count < CHANNEL_DEPTH "push into a full channel";
  channel[i].slot[channel[i].count] := flit;
  channel[i].count := channel[i].count + 1;
end;

procedure pop(i: EndId; var flit: Flit);
begin
  flit := channel[i].slot[0];
  for k: 0..CHANNEL_DEPTH-2 do
    channel[i].slot[k] := channel[i].slot[k + 1];
  end;
  undefine channel[i].slot[CHANNEL_DEPTH - 1];
  channel[i].count := channel[i].count - 1;
end;

function retryInFlight(i: EndId): boolean;
begin
  for k: 0..CHANNEL_DEPTH-1 do
    if k < channel[i].count then
      if channel[i].slot[k].kind = RETRY then
        return true;
      end;
    end;
  end;
  return false;
end;

-- link state changes

procedure clearReceiver(var e: LinkEnd);
begin
  undefine e.expected;
  undefine e.discarding;
  undefine e.retryPending;
  undefine e.attempts;
  undefine e.nextSeq;
  undefine e.oldest;
  undefine e.wireSeq;
  undefine e.replaying;
  undefine e.replayPointer;
  undefine e.replayStarted;
  undefine e.answerOwed;
end;

procedure enterRun(i: EndId);
begin
  alias e: ends[i] do
    e.link := LINK_RUN;
    undefine e.receivedInit;
    undefine e.receivedFlag;
    undefine e.sentFlag;

    e.expected := 0;
    e.discarding := false;
    e.retryPending := false;
    e.attempts := 0;

    e.nextSeq := 0;
    e.oldest := 0;
    e.wireSeq := 0;
    e.replaying := false;
    undefine e.replayPointer;
    undefine e.replayStarted;
    e.answerOwed := false;

    assert e.session < MAX_SESSIONS "more sessions than the model bound";
    e.session := e.session + 1;
    e.rxFresh := true;
  end;
end;

-- partner restarted: our flag is set at once
procedure enterInitFromRun(i: EndId);
begin
  alias e: ends[i] do
    e.link := LINK_INIT;
    e.receivedInit := true;
    e.receivedFlag := false;
    e.sentFlag := false;
    clearReceiver(e);
  end;
end;

procedure coreReset(i: EndId);
begin
  alias e: ends[i] do
    e.link := LINK_INIT;
    e.receivedInit := false;
    e.receivedFlag := false;
    e.sentFlag := false;
    e.linkError := false;
    clearReceiver(e);
  end;
end;

-- acknowledges

-- The partner must have delivered every message that an acknowledge frees.
procedure freeUpTo(i: EndId; ack: Seq);
var
  q: Seq;
begin
  alias e: ends[i] do
    q := e.oldest;
    while q != ack do
      for j: EndId do
        if j != i then
          assert !isundefined(ends[j].rxSession) & ends[j].rxSession = e.session
                 & older(q, ends[j].rxNext)
                 "acknowledge frees a flit that was never delivered";
        end;
      end;
      q := increment(q);
    end;
    e.oldest := ack;
  end;
end;

function ackInRange(e: LinkEnd; ack: Seq): boolean;
begin
  return distance(e.oldest, ack) <= distance(e.oldest, e.nextSeq);
end;

procedure applyAck(i: EndId; ack: Seq);
begin
  if ackInRange(ends[i], ack) then
    freeUpTo(i, ack);
  end;
end;

-- receiver

procedure leaveDiscard(var e: LinkEnd);
begin
  e.discarding := false;
  e.attempts := 0;
end;

procedure failure(i: EndId);
begin
  alias e: ends[i] do
    if !e.discarding then
      e.discarding := true;
      e.retryPending := true;
      if resets = 0 then
        assert retriesStarted < corruptions "retry request without a corruption";
        retriesStarted := retriesStarted + 1;
      end;
    end;
  end;
end;

procedure deliver(i: EndId; flit: Flit);
begin
  alias e: ends[i] do
    if e.rxFresh then
      assert flit.seq = 0 "session does not start with its first message";
      assert isundefined(e.rxSession) | flit.session > e.rxSession
             "message of an old session delivered";
      e.rxSession := flit.session;
      e.rxFresh := false;
    else
      assert flit.session = e.rxSession "messages of two sessions mixed";
      assert flit.seq = e.rxNext "message lost, repeated or out of order";
    end;
    e.rxNext := increment(flit.seq);
  end;
end;

procedure startReplay(i: EndId; start: Seq);
begin
  alias e: ends[i] do
    e.answerOwed := true;
    if !ackInRange(e, start) then
      error "retry request outside the window";
    end;
    freeUpTo(i, start);
    if start = e.nextSeq then
      e.replaying := false;
      undefine e.replayPointer;
      undefine e.replayStarted;
    else
      e.replaying := true;
      e.replayPointer := start;
      e.replayStarted := false;
    end;
  end;
end;

procedure receive(i: EndId; flit: Flit);
begin
  alias e: ends[i] do
    switch e.link

    case LINK_INIT:
      switch flit.kind
      case INIT:
        e.receivedInit := true;
        if flit.flag then
          e.receivedFlag := true;
          if e.sentFlag then
            enterRun(i);
          end;
        end;
      case IDLE, PROTOCOL:
        if e.receivedInit then
          enterRun(i);
        else
          -- left over from the partner's last session
        end;
      case BAD, RETRY:
        -- failures and retries belong to RUN, and the init flits repeat anyway
      else
        error "unexpected flit in INIT";
      endswitch;

    case LINK_RUN:
      switch flit.kind
      case BAD:
        failure(i);
      case PROTOCOL:
        applyAck(i, flit.ack);
        if flit.seq = e.expected then
          deliver(i, flit);
          e.expected := increment(e.expected);
          leaveDiscard(e);
        elsif older(flit.seq, e.expected) then
          -- duplicate
        elsif newer(flit.seq, e.expected) then
          failure(i);
        else
          error "protocol flit neither older nor newer";
        end;
      case IDLE:
        applyAck(i, flit.ack);
        if flit.seq = e.expected then
          leaveDiscard(e);
        elsif IDLE_OLDER_IGNORED & older(flit.seq, e.expected) then
          -- sent before the transmitter had caught up with our acknowledge
        else
          failure(i);
        end;
      case RETRY:
        applyAck(i, flit.ack);
        startReplay(i, flit.ack);
      case INIT:
        if !flit.flag then
          enterInitFromRun(i);
        end;
      else
        error "unexpected flit in RUN";
      endswitch;

    endswitch;
  end;
end;

-- transmitter

procedure sendFlit(i: EndId; flit: Flit);
begin
  push(i, flit);
  ends[i].answerOwed := false;
end;

ruleset i: EndId do

  rule "send init"
    ends[i].link = LINK_INIT & channel[i].count < CHANNEL_DEPTH
  ==>
  var
    flit: Flit;
  begin
    undefine flit;
    flit.kind := INIT;
    flit.flag := ends[i].receivedInit;
    push(i, flit);
    if flit.flag then
      ends[i].sentFlag := true;
      if ends[i].receivedFlag then
        enterRun(i);
      end;
    end;
  end;

  rule "send retry request"
    ends[i].link = LINK_RUN & channel[i].count < CHANNEL_DEPTH & ends[i].retryPending
  ==>
  var
    flit: Flit;
  begin
    undefine flit;
    flit.kind := RETRY;
    flit.ack := ends[i].expected;
    sendFlit(i, flit);
    ends[i].retryPending := false;
  end;

  rule "send replayed flit"
    ends[i].link = LINK_RUN & channel[i].count < CHANNEL_DEPTH
    & !ends[i].retryPending & ends[i].replaying
  ==>
  var
    flit: Flit;
  begin
    alias e: ends[i] do
      undefine flit;
      flit.kind := PROTOCOL;
      flit.seq := e.replayPointer;
      flit.ack := e.expected;
      flit.session := e.session;
      e.replayStarted := true;
      sendFlit(i, flit);
      e.wireSeq := increment(e.replayPointer);
      e.replayPointer := increment(e.replayPointer);
      if e.replayPointer = e.nextSeq then
        e.replaying := false;
        undefine e.replayPointer;
        undefine e.replayStarted;
      end;
    end;
  end;

  rule "send new flit"
    ends[i].link = LINK_RUN & channel[i].count < CHANNEL_DEPTH
    & !ends[i].retryPending & !ends[i].replaying
    & distance(ends[i].oldest, ends[i].nextSeq) < WINDOW
  ==>
  var
    flit: Flit;
  begin
    alias e: ends[i] do
      undefine flit;
      flit.kind := PROTOCOL;
      flit.seq := e.nextSeq;
      flit.ack := e.expected;
      flit.session := e.session;
      sendFlit(i, flit);
      e.nextSeq := increment(e.nextSeq);
      e.wireSeq := e.nextSeq;
    end;
  end;

  rule "send idle"
    ends[i].link = LINK_RUN & channel[i].count < CHANNEL_DEPTH
    & !ends[i].retryPending
    & (!ends[i].replaying | !ends[i].replayStarted | REPLAY_BUBBLES)
  ==>
  var
    flit: Flit;
  begin
    alias e: ends[i] do
      undefine flit;
      flit.kind := IDLE;
      flit.ack := e.expected;
      if IDLE_SEQ_FROM_WIRE then
        flit.seq := e.wireSeq;
      else
        flit.seq := e.nextSeq;
      end;
      sendFlit(i, flit);
    end;
  end;

  -- receive the head of the partner's channel
  ruleset j: EndId do
    rule "receive"
      j != i & channel[j].count > 0
    ==>
    var
      flit: Flit;
    begin
      pop(j, flit);
      receive(i, flit);
    end;
  end;

  -- Expires only after the round trip of the last request, as argued at the top.
  ruleset j: EndId do
    rule "retry timer expires"
      j != i & ends[i].link = LINK_RUN & ends[i].discarding & !ends[i].retryPending
      & !retryInFlight(i) & channel[j].count = 0
      & !(ends[j].link = LINK_RUN & (ends[j].answerOwed | ends[j].replaying))
    ==>
    begin
      alias e: ends[i] do
        e.retryPending := true;
        if e.attempts < RETRY_LIMIT then
          e.attempts := e.attempts + 1;
        end;
        if e.attempts = RETRY_LIMIT then
          e.linkError := true;
        end;
      end;
    end;
  end;

  -- The drain drops every flit that was on its way to us when the reset ended.
  rule "core reset"
    resets < MAX_RESETS
  ==>
  begin
    resets := resets + 1;
    coreReset(i);
    if DRAIN_AFTER_RESET then
      for j: EndId do
        if j != i then
          undefine channel[j];
          channel[j].count := 0;
        end;
      end;
    end;
  end;

  ruleset k: 0..CHANNEL_DEPTH-1 do
    rule "corrupt a flit"
      corruptions < MAX_CORRUPTIONS & k < channel[i].count & channel[i].slot[k].kind != BAD
    ==>
    begin
      corruptions := corruptions + 1;
      undefine channel[i].slot[k];
      channel[i].slot[k].kind := BAD;
    end;
  end;

end;

startstate "both ends leave core reset"
begin
  undefine ends;
  undefine channel;
  for i: EndId do
    ends[i].session := 0;
    undefine ends[i].rxSession;
    ends[i].rxFresh := true;
    coreReset(i);
    channel[i].count := 0;
  end;
  corruptions := 0;
  resets := 0;
  retriesStarted := 0;
end;

-- properties

invariant "a single corruption never sets the link error"
  resets = 0 -> forall i: EndId do !ends[i].linkError | corruptions >= 2 end;

liveness "the link can settle with every flit delivered"
  forall i: EndId do
    ends[i].link = LINK_RUN & !ends[i].discarding & !ends[i].retryPending
    & !ends[i].replaying & ends[i].oldest = ends[i].nextSeq & channel[i].count = 0
  end;
