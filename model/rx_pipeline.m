-- Cycle model of the cxl_llr receive pipeline and tracker
--
-- One rule is one core cycle. A flit reaches the unpacker at cycle 2, where we
-- decide whether it is presented and choose its tracker entries, its beats and
-- records enter their queues at cycle 3, the verdict is judged at cycle 4 and
-- registered at cycle 5, where it updates the tracker and the next-arrival
-- number. The transaction layer takes request beats when it is ready, answers
-- every read it received after any delay, and the packer looks each response up
-- one cycle ahead. We check tracker ownership, that only reads of accepted flits
-- reach the host, the verdict order, that no entry leaks and that the pipeline
-- can always drain.
--
-- Left out: INIT entry and the response drop outside RUN, alignment, the line
-- state of MemWr chunks, the packer's stall during a replay (it only delays a
-- response further), and the elastic buffer apart from the two-cycle spacing of
-- flits at the unpacker (a 68-byte flit needs at least two 32-byte beats).

const
  TRACKER_DEPTH: 2;
  SEQ_MOD: 4;
  REQUEST_DEPTH: 3;
  WRITE_DEPTH: 2;
  VERDICT_DEPTH: 3;
  SERIAL_MOD: 8;
  MAX_FLITS: 4;

  -- false: presented without a free place in the verdict queue
  VERDICT_ROOM: true;

type
  Entry: 0..TRACKER_DEPTH-1;
  Seq: 0..SEQ_MOD-1;
  Serial: 0..SERIAL_MOD-1;
  ReadCount: 0..2;
  Judgement: enum { PENDING, GOOD, BAD };

  -- Contents offered at cycle 2: beats and the reads in each beat
  Content: 0..5;

  -- Flit between cycle 2 and the verdict; serial names it for the checks only
  Stage: record
    valid: boolean;
    seq: Seq;
    crcGood: boolean;
    presented: boolean;
    beats: 0..2;
    reads: array [1..2] of ReadCount;
    index: array [0..1] of Entry;
    serial: Serial;
  end;

  Beat: record
    seq: Seq;
    serial: Serial;
    judgement: Judgement;
    reads: ReadCount;
    index: array [0..1] of Entry;
  end;

  TrackerEntry: record
    valid: boolean;
    speculative: boolean;
    cancel: boolean;
    delivered: boolean;
    stored: boolean;
    seq: Seq;
    serial: Serial;
  end;

  TrackerRecord: record
    entry: Entry;
    serial: Serial;
  end;

  Verdict: record
    good: boolean;
    seq: Seq;
    serial: Serial;
  end;

  -- a read the transaction layer has taken and must answer
  Read: record
    owed: boolean;
    serial: Serial;
    judgement: Judgement;
  end;

  Response: record
    valid: boolean;
    index: Entry;
    judgement: Judgement;
    looked: boolean;
    entryValid: boolean;
    entrySpeculative: boolean;
    entryCancel: boolean;
    entryStored: boolean;
  end;

var
  expected: Seq;
  nextArrival: Seq;
  arrivedLastCycle: boolean;
  flitsLeft: 0..MAX_FLITS;

  stage3: Stage;
  stage4: Stage;
  verdict5: record
    valid: boolean;
    presented: boolean;
    fail: boolean;
    failNow: boolean;
    good: boolean;
    seq: Seq;
    serial: Serial;
  end;

  tracker: array [Entry] of TrackerEntry;
  writeQueue: record
    count: 0..WRITE_DEPTH;
    slot: array [0..WRITE_DEPTH-1] of TrackerRecord;
  end;
  requestQueue: record
    count: 0..REQUEST_DEPTH;
    beat: array [0..REQUEST_DEPTH-1] of Beat;
  end;
  verdictQueue: record
    count: 0..VERDICT_DEPTH;
    verdict: array [0..VERDICT_DEPTH-1] of Verdict;
  end;

  reads: array [Entry] of Read;
  response: Response;

  -- checker state
  nextSerial: Serial;
  nextVerdictSerial: Serial;

-- helpers

function serialOlder(s: Serial; reference: Serial): boolean;
begin
  return (reference + SERIAL_MOD - s) % SERIAL_MOD >= 1
         & (reference + SERIAL_MOD - s) % SERIAL_MOD <= SERIAL_MOD / 2;
end;

function seqOlder(s: Seq; e: Seq): boolean;
begin
  return (e + SEQ_MOD - s) % SEQ_MOD >= 1 & (e + SEQ_MOD - s) % SEQ_MOD <= SEQ_MOD / 2;
end;

function contentBeats(c: Content): 0..2;
begin
  switch c
  case 0: return 0;
  case 1, 2, 3: return 1;
  else return 2;
  endswitch;
end;

function contentReads(c: Content; b: 1..2): ReadCount;
begin
  switch c
  case 2: if b = 1 then return 1; else return 0; end;
  case 3: if b = 1 then return 2; else return 0; end;
  case 4: if b = 2 then return 1; else return 0; end;
  case 5: return 1;
  else return 0;
  endswitch;
end;

function freeEntries(): 0..TRACKER_DEPTH;
var
  n: 0..TRACKER_DEPTH;
begin
  n := 0;
  for k: Entry do
    if !tracker[k].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function beatsOf(serial: Serial): boolean;
begin
  for k: 0..REQUEST_DEPTH-1 do
    if k < requestQueue.count then
      if requestQueue.beat[k].serial = serial then
        return true;
      end;
    end;
  end;
  return false;
end;

-- verdicts queued or on their way, seen from cycle 2 after the later stages moved
function verdictsInFlight(): 0..VERDICT_DEPTH + 2;
var
  n: 0..VERDICT_DEPTH + 2;
begin
  n := verdictQueue.count;
  if verdict5.valid then
    if verdict5.presented then
      n := n + 1;
    end;
  end;
  if stage3.valid then
    if stage3.presented then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure freeEntry(k: Entry);
begin
  tracker[k].valid := false;
  undefine tracker[k].speculative;
  undefine tracker[k].cancel;
  undefine tracker[k].delivered;
  undefine tracker[k].stored;
  undefine tracker[k].seq;
  undefine tracker[k].serial;
end;

procedure dropBeat(k: 0..REQUEST_DEPTH-1);
begin
  for m: 0..REQUEST_DEPTH-2 do
    if m >= k then
      requestQueue.beat[m] := requestQueue.beat[m + 1];
    end;
  end;
  undefine requestQueue.beat[REQUEST_DEPTH - 1];
  requestQueue.count := requestQueue.count - 1;
end;

procedure judge(serial: Serial; judgement: Judgement);
begin
  for m: 0..REQUEST_DEPTH-1 do
    if m < requestQueue.count then
      if requestQueue.beat[m].serial = serial then
        requestQueue.beat[m].judgement := judgement;
      end;
    end;
  end;
  for k: Entry do
    if reads[k].owed then
      if reads[k].judgement = PENDING then
        if reads[k].serial = serial then
          reads[k].judgement := judgement;
          undefine reads[k].serial;
        end;
      end;
    end;
  end;
end;

-- The serial of an entry is needed until its read is delivered and its record stored.
procedure forgetSerial(k: Entry);
begin
  if tracker[k].delivered & tracker[k].stored then
    undefine tracker[k].serial;
  end;
end;

-- one core cycle

ruleset arrive: boolean; seqOffset: 0..SEQ_MOD-1; crcGood: boolean; content: Content;
        ready: boolean; answer: 0..TRACKER_DEPTH do
  rule "cycle"
    (arrive | (seqOffset = 0 & crcGood & content = 0))
    & !(arrive & arrivedLastCycle) & (!arrive | flitsLeft > 0)
    & (answer = TRACKER_DEPTH | (!response.valid & reads[answer].owed))
  ==>
  var
    stage2: Stage;
    next3: Stage;
    next4: Stage;
    accept: boolean;
    fail: boolean;
    failNow: boolean;
    freeNow: array [Entry] of boolean;
    chosen: 0..2;
    newExpected: Seq;
    newArrival: Seq;
  begin
    for k: Entry do
      freeNow[k] := false;
    end;

    -- packer: use last cycle's look-up
    if response.valid & response.looked then
      if !response.entryValid then
        error "response to an entry that is not allocated";
      elsif response.entryCancel then
        assert response.judgement != GOOD "read of an accepted flit dropped";
        freeNow[response.index] := true;
        undefine response;
        response.valid := false;
      elsif response.entrySpeculative | !response.entryStored then
        -- hold, look again below
      else
        assert response.judgement = GOOD "read answered to the host without a good verdict";
        freeNow[response.index] := true;
        undefine response;
        response.valid := false;
      end;
    end;

    -- packer: look the entry up, one cycle ahead
    if response.valid then
      alias t: tracker[response.index] do
        response.looked := true;
        response.entryValid := t.valid;
        if t.valid then
          response.entrySpeculative := t.speculative;
          response.entryCancel := t.cancel;
          response.entryStored := t.stored;
        else
          undefine response.entrySpeculative;
          undefine response.entryCancel;
          undefine response.entryStored;
        end;
      end;
    end;

    -- transaction layer offers a response
    if answer < TRACKER_DEPTH then
      response.valid := true;
      response.index := answer;
      response.judgement := reads[answer].judgement;
      response.looked := false;
      undefine reads[answer];
      reads[answer].owed := false;
    end;

    -- tracker macro write port
    if writeQueue.count > 0 then
      alias t: tracker[writeQueue.slot[0].entry] do
        if t.valid then
          assert t.serial = writeQueue.slot[0].serial "record of a freed read marks a new entry stored";
          t.stored := true;
          forgetSerial(writeQueue.slot[0].entry);
        end;
      end;
      for m: 0..WRITE_DEPTH-2 do
        writeQueue.slot[m] := writeQueue.slot[m + 1];
      end;
      undefine writeQueue.slot[WRITE_DEPTH - 1];
      writeQueue.count := writeQueue.count - 1;
    end;

    -- request port
    if requestQueue.count > 0 & ready then
      alias b: requestQueue.beat[0] do
        assert !serialOlder(b.serial, nextVerdictSerial) "beat offered after its flit's verdict";
        for r: 0..1 do
          if r < b.reads then
            alias t: tracker[b.index[r]] do
              assert t.valid "read delivered for a free entry";
              assert !t.cancel "read delivered for a cancelled entry";
              assert t.serial = b.serial & !t.delivered "read delivered for another flit's entry";
              assert !reads[b.index[r]].owed "two reads outstanding for one entry";
              t.delivered := true;
              forgetSerial(b.index[r]);
              reads[b.index[r]].owed := true;
              reads[b.index[r]].judgement := b.judgement;
              if b.judgement = PENDING then
                reads[b.index[r]].serial := b.serial;
              end;
            end;
          end;
        end;
      end;
      dropBeat(0);
    end;

    -- verdict port, behind the flit's last beat
    if verdictQueue.count > 0 then
      if !beatsOf(verdictQueue.verdict[0].serial) then
        assert verdictQueue.verdict[0].serial = nextVerdictSerial "verdict out of order";
        nextVerdictSerial := (nextVerdictSerial + 1) % SERIAL_MOD;
        for m: 0..VERDICT_DEPTH-2 do
          verdictQueue.verdict[m] := verdictQueue.verdict[m + 1];
        end;
        undefine verdictQueue.verdict[VERDICT_DEPTH - 1];
        verdictQueue.count := verdictQueue.count - 1;
      end;
    end;

    -- cycle 5: verdict register updates the tracker and the request queue
    newArrival := nextArrival;
    failNow := verdict5.valid & verdict5.fail;
    if verdict5.valid then
      if verdict5.presented then
        assert verdictQueue.count < VERDICT_DEPTH "verdict queue overflow";
        verdictQueue.verdict[verdictQueue.count].good := verdict5.good;
        verdictQueue.verdict[verdictQueue.count].seq := verdict5.seq;
        verdictQueue.verdict[verdictQueue.count].serial := verdict5.serial;
        verdictQueue.count := verdictQueue.count + 1;
      end;
      if verdict5.good then
        for k: Entry do
          if tracker[k].valid then
            if tracker[k].speculative & tracker[k].seq = verdict5.seq then
              tracker[k].speculative := false;
            end;
          end;
        end;
      elsif verdict5.presented then
        for k: Entry do
          if tracker[k].valid then
            if tracker[k].speculative then
              if tracker[k].delivered then
                tracker[k].speculative := false;
                tracker[k].cancel := true;
              else
                freeNow[k] := true;
              end;
            end;
          end;
        end;
        for m := REQUEST_DEPTH-1 to 0 by -1 do
          if m < requestQueue.count then
            if requestQueue.beat[m].serial = verdict5.serial then
              dropBeat(m);
            end;
          end;
        end;
      end;
      if verdict5.fail then
        newArrival := expected;
      end;
    end;

    -- cycle 4: verdict
    newExpected := expected;
    undefine verdict5;
    verdict5.valid := false;
    if stage4.valid then
      accept := stage4.crcGood & stage4.presented & stage4.seq = expected;
      fail := !accept & !(stage4.crcGood & seqOlder(stage4.seq, expected));
      if accept then
        newExpected := (expected + 1) % SEQ_MOD;
      end;
      if stage4.presented then
        if accept then
          judge(stage4.serial, GOOD);
        else
          judge(stage4.serial, BAD);
        end;
      end;
      verdict5.valid := true;
      verdict5.presented := stage4.presented;
      verdict5.fail := fail;
      verdict5.good := accept;
      verdict5.seq := stage4.seq;
      if stage4.presented then
        verdict5.serial := stage4.serial;
      end;
    end;

    -- cycle 3: beats, tracker flops and records
    if stage3.valid & stage3.presented then
      for b: 1..2 do
        if b <= stage3.beats then
          assert requestQueue.count < REQUEST_DEPTH "request queue overflow";
          alias q: requestQueue.beat[requestQueue.count] do
            q.seq := stage3.seq;
            q.serial := stage3.serial;
            q.judgement := PENDING;
            q.reads := stage3.reads[b];
            if b = 1 then
              for r: 0..1 do
                if r < stage3.reads[1] then
                  q.index[r] := stage3.index[r];
                end;
              end;
            elsif stage3.reads[2] = 1 then
              q.index[0] := stage3.index[stage3.reads[1]];
            end;
          end;
          requestQueue.count := requestQueue.count + 1;
        end;
      end;
      for r: 0..1 do
        if r < stage3.reads[1] + stage3.reads[2] then
          alias t: tracker[stage3.index[r]] do
            assert !t.valid "entry allocated twice";
            t.valid := true;
            t.speculative := true;
            t.cancel := false;
            t.delivered := false;
            t.stored := false;
            t.seq := stage3.seq;
            t.serial := stage3.serial;
          end;
          assert writeQueue.count < WRITE_DEPTH "write queue overflow";
          writeQueue.slot[writeQueue.count].entry := stage3.index[r];
          writeQueue.slot[writeQueue.count].serial := stage3.serial;
          writeQueue.count := writeQueue.count + 1;
        end;
      end;
    end;

    -- cycle 2: presentation, tracker indices chosen
    undefine stage2;
    stage2.valid := arrive;
    if arrive then
      stage2.seq := (nextArrival + seqOffset) % SEQ_MOD;
      stage2.crcGood := crcGood;
      stage2.beats := contentBeats(content);
      stage2.reads[1] := contentReads(content, 1);
      stage2.reads[2] := contentReads(content, 2);
      stage2.presented := stage2.seq = nextArrival
                          & REQUEST_DEPTH - requestQueue.count >= 2
                          & WRITE_DEPTH - writeQueue.count >= 2
                          & freeEntries() >= stage2.reads[1] + stage2.reads[2]
                          & (!VERDICT_ROOM | verdictsInFlight() < VERDICT_DEPTH);
      if stage2.presented then
        stage2.serial := nextSerial;
        nextSerial := (nextSerial + 1) % SERIAL_MOD;
        chosen := 0;
        for k: Entry do
          if !tracker[k].valid & chosen < stage2.reads[1] + stage2.reads[2] then
            stage2.index[chosen] := k;
            chosen := chosen + 1;
          end;
        end;
        if !failNow then
          newArrival := (nextArrival + 1) % SEQ_MOD;
        end;
      end;
    end;

    -- frees take effect with the clock
    for k: Entry do
      if freeNow[k] then
        assert tracker[k].valid "entry freed twice";
        freeEntry(k);
      end;
    end;

    -- clock edge
    expected := newExpected;
    nextArrival := newArrival;
    arrivedLastCycle := arrive;
    if arrive then
      flitsLeft := flitsLeft - 1;
    end;
    stage4 := stage3;
    stage3 := stage2;
  end;
end;

startstate "after reset"
begin
  expected := 0;
  nextArrival := 0;
  arrivedLastCycle := false;
  flitsLeft := MAX_FLITS;
  undefine stage3;
  stage3.valid := false;
  undefine stage4;
  stage4.valid := false;
  undefine verdict5;
  verdict5.valid := false;
  for k: Entry do
    undefine tracker[k];
    tracker[k].valid := false;
    undefine reads[k];
    reads[k].owed := false;
  end;
  undefine writeQueue;
  writeQueue.count := 0;
  undefine requestQueue;
  requestQueue.count := 0;
  undefine verdictQueue;
  verdictQueue.count := 0;
  undefine response;
  response.valid := false;
  nextSerial := 0;
  nextVerdictSerial := 0;
end;

-- properties

function quiet(): boolean;
begin
  return !stage3.valid & !stage4.valid & !verdict5.valid & requestQueue.count = 0
         & verdictQueue.count = 0 & writeQueue.count = 0 & !response.valid
         & forall k: Entry do !reads[k].owed end;
end;

invariant "no entry leaks"
  quiet() -> forall k: Entry do !tracker[k].valid end;

invariant "an owed read keeps its entry"
  forall k: Entry do reads[k].owed -> tracker[k].valid & tracker[k].delivered end;

liveness "the pipeline can drain"
  quiet();
