-- Message-level model of the cxl_llr retry protocol
--
-- Two link ends, each with a transmitter, a replay buffer, a receiver with its
-- discard state and retry timer, and the INIT/RUN link state with its exchange
-- numbers, are joined by two in-order channels. The channels can turn any flit
-- into a bad-CRC flit, and either end can take a core reset at any time
-- (MAX_RESETS). We check that protocol flits are delivered exactly once and in
-- order within a session, that no acknowledge frees a flit the partner has not
-- delivered, that the link can always settle again, and that without resets a
-- single corruption never costs a second retry request or a link error.
--
-- Exchange numbers are kept modulo EXCHANGE_MOD instead of 256. A new exchange
-- must differ from the one before, because the partner can still hold or echo
-- the number before. With one reset every end enters INIT at most once after the
-- start (its own reset, or the partner's new number seen in RUN), so no end ever
-- uses a number twice and a modulus of 2 behaves exactly as 256 does. Both ends
-- start from the same number, which loses nothing because a number is only ever
-- compared with numbers of the same end. A power loss (POWER_LOSS) takes the
-- place of the reset and may pick either number, so it covers a restart with
-- the number of the previous exchange as well as with a new one.
--
-- Left out: refusals and the next-arrival number A (the pipeline model covers
-- them), malformed flits (they behave as bad CRC), corruptions that still pass
-- the CRC, rx-path resets and alignment, what INIT entry does to the tracker
-- and the request beats, and every timing figure. The bounds are small: a
-- window of 3 in a sequence space of 8 (2 with a reset and a corruption
-- together), two flits in flight each way, one retry attempt before the link
-- error, and one reset of either end. Two resets, a reset of both ends, or a
-- power loss together with a corruption are not checked. Liveness means that
-- the link can settle from every state, not that it must. The retry timer is a
-- nondeterministic timeout that can only expire once the round trip of its last
-- retry request is over (our request has been taken or lost, the partner's
-- answer has arrived and its replay has finished), because RETRY_TIMEOUT (at
-- least 64 cycles) is longer than the round trip of a window this small.

const
  SEQ_MOD: 8;
  WINDOW: 3;
  CHANNEL_DEPTH: 2;
  MAX_CORRUPTIONS: 1;
  MAX_RESETS: 0;
  MAX_SESSIONS: 4;
  RETRY_LIMIT: 1;
  EXCHANGE_MOD: 2;

  -- Idle numbering and checking. False for both gives the first rule, where an
  -- idle carried the next transmit number and had to equal E.
  IDLE_SEQ_FROM_WIRE: true;
  IDLE_OLDER_IGNORED: true;

  -- False restores the first init rule, where any init with the flag set
  -- confirmed the exchange and only a clear flag started a new one in RUN.
  EXCHANGE_NUMBERS: true;

  -- In RUN, an init repeats the finished exchange only if its seq is the
  -- partner's number, its flag is set and its ack is our number. False
  -- restores the first rule, where the seq alone marked a repeat. A partner
  -- that restarted with the number of its previous exchange was then ignored
  -- for good, or answered with our flag set before its first idle had
  -- arrived, which confirmed its new exchange while ours ran on.
  REPEAT_NEEDS_FLAG_AND_ACK: true;

  -- The reset may be a power loss, after which the exchange number comes up
  -- with any value, that of the previous exchange included. The end stays off
  -- until its own flits have arrived and the partner has answered them, and
  -- every flit sent to it meanwhile is lost.
  POWER_LOSS: false;

  -- In RUN, answer an init of the finished exchange with one init flit in place
  -- of an idle, until the partner's first idle, protocol flit or retry request
  -- arrives. Without it a lost echo leaves the partner in INIT for good, because
  -- its inits repeat our current number and are ignored. The limit stops two
  -- ends in RUN from answering each other's answers.
  ANSWER_REPEATED_INIT: true;

  -- idles between replayed flits, not only before the first one
  REPLAY_BUBBLES: true;

  -- Drop every flit on its way to an end when its reset ends. It does not fix
  -- the init exchange and is kept to show why.
  DRAIN_AFTER_RESET: false;

type
  EndId: scalarset(2);
  Seq: 0..SEQ_MOD-1;
  Exchange: 0..EXCHANGE_MOD-1;
  Session: 0..MAX_SESSIONS;
  Kind: enum { PROTOCOL, IDLE, RETRY, INIT, BAD };
  LinkState: enum { LINK_INIT, LINK_RUN };

  -- A protocol flit is named by its sender's session and its sequence number,
  -- which is unique within the window. The session is for the checks only. An
  -- init flit carries exchange numbers in seq and ack.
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
    exchange: Exchange;
    partner: Exchange;
    receivedInit: boolean;
    confirmed: boolean;
    sentFlag: boolean;
    answerInit: boolean;
    partnerInRun: boolean;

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

function nextExchange(x: Exchange): Exchange;
begin
  return (x + 1) % EXCHANGE_MOD;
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
    undefine e.confirmed;
    undefine e.sentFlag;
    e.answerInit := false;
    e.partnerInRun := false;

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

-- partner started a new exchange: our flag is set at once
procedure enterInitFromRun(i: EndId; partner: Exchange);
begin
  alias e: ends[i] do
    e.link := LINK_INIT;
    e.exchange := nextExchange(e.exchange);
    e.partner := partner;
    e.receivedInit := true;
    e.confirmed := false;
    e.sentFlag := false;
    undefine e.answerInit;
    undefine e.partnerInRun;
    clearReceiver(e);
  end;
end;

procedure coreReset(i: EndId);
begin
  alias e: ends[i] do
    e.link := LINK_INIT;
    e.exchange := nextExchange(e.exchange);
    undefine e.partner;
    e.receivedInit := false;
    e.confirmed := false;
    e.sentFlag := false;
    undefine e.answerInit;
    undefine e.partnerInRun;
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

-- init flit received in INIT
procedure takeInit(i: EndId; flit: Flit);
begin
  alias e: ends[i] do
    if !e.receivedInit | e.partner != flit.seq then
      e.partner := flit.seq;
      e.sentFlag := false;
    end;
    e.receivedInit := true;
    if flit.flag & (!EXCHANGE_NUMBERS | flit.ack = e.exchange) then
      e.confirmed := true;
    end;
    if e.confirmed & e.sentFlag then
      enterRun(i);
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
        takeInit(i, flit);
      case IDLE, PROTOCOL:
        -- The partner is in RUN already. The flit itself is dropped.
        if e.confirmed | (!EXCHANGE_NUMBERS & e.receivedInit) then
          enterRun(i);
        end;
      case BAD, RETRY:
        -- failures and retries belong to RUN, and the init flits repeat anyway
      else
        error "unexpected flit in INIT";
      endswitch;

    case LINK_RUN:
      if flit.kind = PROTOCOL | flit.kind = IDLE | flit.kind = RETRY then
        e.partnerInRun := true;
        e.answerInit := false;
      end;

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
        if EXCHANGE_NUMBERS & REPEAT_NEEDS_FLAG_AND_ACK
           & !(flit.seq = e.partner & flit.flag & flit.ack = e.exchange) then
          enterInitFromRun(i, flit.seq);
        elsif EXCHANGE_NUMBERS & flit.seq != e.partner then
          enterInitFromRun(i, flit.seq);
        elsif !EXCHANGE_NUMBERS & !flit.flag then
          enterInitFromRun(i, flit.seq);
        elsif EXCHANGE_NUMBERS & ANSWER_REPEATED_INIT & !e.partnerInRun then
          e.answerInit := true;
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
    alias e: ends[i] do
      undefine flit;
      flit.kind := INIT;
      flit.flag := e.receivedInit;
      flit.seq := 0;
      flit.ack := 0;
      if EXCHANGE_NUMBERS then
        flit.seq := e.exchange;
      end;
      if flit.flag then
        flit.ack := e.partner;
      end;
      push(i, flit);
      if flit.flag then
        e.sentFlag := true;
        if e.confirmed then
          enterRun(i);
        end;
      end;
    end;
  end;

  -- takes the place of an idle
  rule "answer a repeated init"
    ends[i].link = LINK_RUN & channel[i].count < CHANNEL_DEPTH
    & ends[i].answerInit & !ends[i].retryPending
    & (!ends[i].replaying | !ends[i].replayStarted | REPLAY_BUBBLES)
  ==>
  var
    flit: Flit;
  begin
    alias e: ends[i] do
      undefine flit;
      flit.kind := INIT;
      flit.flag := true;
      flit.seq := e.exchange;
      flit.ack := e.partner;
      push(i, flit);
      e.answerInit := false;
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
    & !ends[i].retryPending & !ends[i].answerInit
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

  ruleset number: Exchange do
    ruleset j: EndId do
      rule "power loss"
        POWER_LOSS & j != i & resets < MAX_RESETS & channel[i].count = 0
        & !(ends[j].link = LINK_RUN & ends[j].answerInit)
      ==>
      begin
        resets := resets + 1;
        coreReset(i);
        ends[i].exchange := number;
        undefine channel[j];
        channel[j].count := 0;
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
    ends[i].exchange := 0;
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
