-- CONSTANTS
const
  SEQ_MOD   : 5;  -- twice the window and one, so a stale acknowledge is seen as stale
  WINDOW    : 2;  -- retained frames at each end
  CHANNEL   : 3;  -- frames in flight in each direction
  JOBS      : 3;
  TAGS      : 2;  -- job 2 reuses the tag of job 0
  IN_FRAMES : 1;  -- inbound data frames a job
  OUT_MAX   : 2;  -- outbound data frames of job 0, one fewer for each later job
  OUT_TOTAL : 3;
  BUFFER    : 1;  -- outbound data frames the ASIC can hold
  LOSSES    : 1;  -- frames lost or failing their CRC in one run
  RESETS    : 1;  -- FPGA domain resets in one run
  PATIENCE  : LOSSES + 1;  -- timer firings at one end without progress
  EARLY     : 1;  -- control repeats sent while the answer is still on its way
  FAULT     : 0;  -- planted fault for the checks that must fail, 0 for none

-- TYPES
type
  Seq      : 0..SEQ_MOD-1;
  Offset   : 0..WINDOW;
  Slot     : 0..WINDOW-1;
  Job      : 0..JOBS-1;
  JobCount : 0..JOBS;
  Tag      : 0..TAGS-1;
  Index    : 0..OUT_MAX-1;
  Frames   : 0..OUT_MAX;
  Credit   : 0..OUT_TOTAL+BUFFER;
  Epoch    : 0..RESETS;

  Kind   : enum { DESC, DATA, STATUS, CREDIT, ACK, RESYNC, RESYNC_ACK, LINK_RESET, RESET_ACK };
  Result : enum { OK, LINK_ERROR, RESET_ERROR };

  Frame : record
    kind   : Kind;
    seq    : Seq;      -- sequenced frames, RESYNC and RESYNC_ACK point
    ack    : Seq;      -- sequenced and ACK frames, accepted point of RESYNC_ACK
    nak    : boolean;  -- ACK
    job    : Job;      -- the tag is the job modulo TAGS
    index  : Index;    -- DATA
    result : Result;   -- STATUS
    value  : Credit;   -- CREDIT count, epoch of LINK_RESET and RESET_ACK
  end;

  Channel : record
    count  : 0..CHANNEL;
    frames : array [0..CHANNEL-1] of Frame;
  end;

  Sender : record
    base   : Seq;     -- oldest unacknowledged number
    count  : Offset;  -- frames numbered from base
    sent   : Offset;  -- frames from base sent since the last replay point
    frames : array [Slot] of Frame;
  end;

  Receiver : record
    expected   : Seq;
    nakSent    : boolean;
    nakPending : boolean;
    ackPending : boolean;
  end;

  AsicState : enum { A_IDLE, A_OPEN, A_DONE };

  AsicJob : record
    state    : AsicState;
    result   : Result;
    sent     : 0..IN_FRAMES;
    credit   : 0..IN_FRAMES;
    received : Frames;
  end;

  Asic : record
    tx            : Sender;
    rx            : Receiver;
    accepted      : Seq;      -- one past the last outbound frame accepted
    delivered     : Credit;   -- outbound data frames accepted since the link reset
    creditPending : boolean;  -- the grant has grown since it was last sent
    issued        : JobCount;
    jobs          : array [Job] of AsicJob;
    epoch         : Epoch;
    resyncPending : boolean;
    resyncPoint   : Seq;
    resetPending  : boolean;
  end;

  TagState : enum { F_FREE, F_INPUT, F_RUN, F_STATUS, F_SENT };

  FpgaTag : record
    state     : TagState;
    job       : Job;
    result    : Result;
    received  : 0..IN_FRAMES;
    grantSent : boolean;
    produced  : Frames;
  end;

  Fpga : record
    tx         : Sender;
    rx         : Receiver;
    resync     : boolean;  -- retain buffer lost, RESYNC not yet answered
    resyncSent : boolean;
    linkReset  : boolean;  -- LINK_RESET not yet answered
    resetSent  : boolean;
    epoch      : Epoch;    -- core resets, counted outside the core
    granted    : Credit;   -- outbound data credit from the ASIC
    used       : Credit;
    tags       : array [Tag] of FpgaTag;
    taken      : array [Job] of boolean;  -- descriptors taken, never cleared
  end;

-- STATE
var
  asic     : Asic;
  fpga     : Fpga;
  inbound  : Channel;  -- ASIC to FPGA
  outbound : Channel;  -- FPGA to ASIC
  losses   : 0..LOSSES;
  resets   : 0..RESETS;
  asicWaits : 0..PATIENCE;  -- ASIC timer firings since the last progress
  fpgaWaits : 0..PATIENCE;
  early    : 0..EARLY;

-- ARITHMETIC
function Advance(s : Seq; n : Offset) : Seq;
begin
  return (s + n) % SEQ_MOD;
end;

function Distance(first : Seq; last : Seq) : Seq;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function TagOf(j : Job) : Tag;
begin
  return j % TAGS;
end;

function OutFrames(j : Job) : Frames;
begin
  if j >= OUT_MAX then
    return 0;
  else
    return OUT_MAX - j;
  endif;
end;

procedure Progress();
begin
  asicWaits := 0;
  fpgaWaits := 0;
end;

-- CHANNELS
function Room(channel : Channel) : boolean;
begin
  return channel.count < CHANNEL;
end;

function Holds(channel : Channel; kind : Kind) : boolean;
begin
  for i := 0 to CHANNEL - 1 do
    if i < channel.count then
      if channel.frames[i].kind = kind then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- TIMERS
-- The replay and repeat timers (20 us and 64 us) are far longer than a round trip and the
-- 4 us acknowledge delay, so they fire only once the link has gone quiet.
function Idle() : boolean;
begin
  return inbound.count = 0 & outbound.count = 0
    & !asic.rx.ackPending & !asic.rx.nakPending & !fpga.rx.ackPending & !fpga.rx.nakPending
    & !asic.resyncPending & !asic.resetPending & !asic.creditPending
    & asic.tx.sent = asic.tx.count & (fpga.resync | fpga.tx.sent = fpga.tx.count);
end;

function Repeatable() : boolean;
begin
  if Idle() then
    return fpgaWaits < PATIENCE;
  else
    return early < EARLY;
  endif;
end;

procedure Repeated();
begin
  if Idle() then
    fpgaWaits := fpgaWaits + 1;
  else
    early := early + 1;
  endif;
end;

procedure Push(var channel : Channel; frame : Frame);
begin
  assert channel.count < CHANNEL "channel overflow";
  channel.frames[channel.count] := frame;
  channel.count := channel.count + 1;
end;

procedure Pop(var channel : Channel);
begin
  for i := 0 to CHANNEL - 2 do
    channel.frames[i] := channel.frames[i + 1];
  end;
  undefine channel.frames[CHANNEL - 1];
  channel.count := channel.count - 1;
end;

procedure Truncate(var channel : Channel; keep : 0..CHANNEL);
begin
  for i := 0 to CHANNEL - 1 do
    if i >= keep then
      undefine channel.frames[i];
    endif;
  end;
  channel.count := keep;
end;

-- GO-BACK-N
function CanNumber(tx : Sender) : boolean;
begin
  return tx.count < WINDOW & tx.sent = tx.count;
end;

procedure Number(var tx : Sender; var rx : Receiver; var channel : Channel; frame : Frame; ack : Seq);
var
  numbered : Frame;
begin
  numbered := frame;
  numbered.seq := Advance(tx.base, tx.count);
  numbered.ack := ack;
  tx.frames[tx.count] := numbered;
  tx.count := tx.count + 1;
  tx.sent := tx.sent + 1;
  rx.ackPending := false;
  Push(channel, numbered);
  Progress();
end;

procedure Resend(var tx : Sender; var rx : Receiver; var channel : Channel; ack : Seq);
var
  frame : Frame;
begin
  frame := tx.frames[tx.sent];
  frame.ack := ack;
  tx.sent := tx.sent + 1;
  rx.ackPending := false;
  Push(channel, frame);
end;

function InWindow(tx : Sender; a : Seq) : boolean;
begin
  return Distance(tx.base, a) <= tx.count;
end;

function Behind(tx : Sender; a : Seq) : boolean;
begin
  return a != tx.base & Distance(a, tx.base) <= WINDOW;
end;

procedure Release(var tx : Sender; a : Seq);
var
  d : Offset;
begin
  d := Distance(tx.base, a);
  for i := 0 to WINDOW - 1 do
    if i + d < tx.count then
      tx.frames[i] := tx.frames[i + d];
    else
      undefine tx.frames[i];
    endif;
  end;
  tx.base := a;
  tx.count := tx.count - d;
  if tx.sent > d then
    tx.sent := tx.sent - d;
  else
    tx.sent := 0;
  endif;
  if d > 0 then
    Progress();
  endif;
end;

procedure Receive(var rx : Receiver; seq : Seq; var accepted : boolean);
begin
  if seq = rx.expected then
    rx.expected := Advance(rx.expected, 1);
    rx.nakSent := false;
    rx.ackPending := true;
    accepted := true;
    Progress();
  else
    if !rx.nakSent then
      rx.nakPending := true;
      rx.nakSent := true;
    endif;
    -- fault 3: only the first drop is answered
    if FAULT != 3 then
      rx.ackPending := true;
    endif;
    accepted := false;
  endif;
end;

procedure ClearSender(var tx : Sender);
begin
  tx.base := 0;
  tx.count := 0;
  tx.sent := 0;
  undefine tx.frames;
end;

procedure ClearReceiver(var rx : Receiver);
begin
  rx.expected := 0;
  rx.nakSent := false;
  rx.nakPending := false;
  rx.ackPending := false;
end;

procedure SendAck(var rx : Receiver; var channel : Channel; ack : Seq);
var
  frame : Frame;
begin
  undefine frame;
  frame.kind := ACK;
  if rx.nakPending then
    frame.ack := rx.expected;
  else
    frame.ack := ack;
  endif;
  frame.nak := rx.nakPending;
  rx.ackPending := false;
  rx.nakPending := false;
  Push(channel, frame);
end;

-- FPGA
procedure FreeTag(t : Tag);
begin
  undefine fpga.tags[t];
  fpga.tags[t].state := F_FREE;
end;

procedure FpgaRelease(a : Seq);
var
  d : Offset;
begin
  if Behind(fpga.tx, a) then
    cover "stale acknowledge ignored" true;
    return;
  endif;
  if !InWindow(fpga.tx, a) then
    error "FPGA: acknowledge outside the window";
  endif;
  d := Distance(fpga.tx.base, a);
  for i := 0 to WINDOW - 1 do
    if i < d then
      if fpga.tx.frames[i].kind = STATUS then
        assert fpga.tags[TagOf(fpga.tx.frames[i].job)].state = F_SENT "FPGA: status acknowledged twice";
        FreeTag(TagOf(fpga.tx.frames[i].job));
      endif;
    endif;
  end;
  Release(fpga.tx, a);
end;

function UnackedData(t : Tag) : boolean;
begin
  for i := 0 to WINDOW - 1 do
    if i < fpga.tx.count then
      if fpga.tx.frames[i].kind = DATA & TagOf(fpga.tx.frames[i].job) = t then
        return true;
      endif;
    endif;
  end;
  return false;
end;

procedure FpgaDesc(j : Job);
begin
  assert !fpga.taken[j] "FPGA: descriptor taken twice";
  fpga.taken[j] := true;
  alias tag : fpga.tags[TagOf(j)] do
    assert tag.state = F_FREE "FPGA: descriptor on an open tag";
    tag.state := F_INPUT;
    tag.job := j;
    tag.received := 0;
    tag.grantSent := false;
  end;
end;

procedure FpgaData(j : Job; i : Index);
begin
  alias tag : fpga.tags[TagOf(j)] do
    if tag.state = F_INPUT then
      assert tag.job = j "FPGA: data of another job";
      assert i = tag.received "FPGA: inbound data out of order";
      tag.received := tag.received + 1;
      if tag.received = IN_FRAMES then
        undefine tag.received;
        undefine tag.grantSent;
        if OutFrames(j) = 0 then
          tag.state := F_STATUS;
          tag.result := OK;
        else
          tag.state := F_RUN;
          tag.produced := 0;
        endif;
      endif;
    elsif tag.state != F_FREE then
      -- replayed data of a job ended by an rx reset is taken and dropped
      cover "replayed data of an ended job dropped" true;
      assert tag.job = j "FPGA: data of another job";
      assert tag.state != F_RUN "FPGA: data for a job whose input is complete";
      assert tag.result = LINK_ERROR "FPGA: data for a job whose input is complete";
    endif;
  end;
end;

-- Frames from the accepted point on never reached the ASIC. A job with such a data frame
-- ends with RESET_ERROR, and a status among them is sent again as it was.
procedure FpgaResynced(a : Seq);
var
  t : Tag;
begin
  if !InWindow(fpga.tx, a) then
    error "FPGA: RESYNC_ACK outside the window";
  endif;
  cover "frame accepted after the tx reset" Distance(fpga.tx.base, a) > 0;
  FpgaRelease(a);
  for i := 0 to WINDOW - 1 do
    if i < fpga.tx.count then
      t := TagOf(fpga.tx.frames[i].job);
      cover "void data frame" fpga.tx.frames[i].kind = DATA;
      cover "void status sent again" fpga.tx.frames[i].kind = STATUS;
      assert fpga.tags[t].job = fpga.tx.frames[i].job "FPGA: void frame of a freed tag";
      if fpga.tx.frames[i].kind = DATA then
        fpga.used := fpga.used - 1;
        if fpga.tags[t].state = F_RUN | fpga.tags[t].state = F_STATUS then
          fpga.tags[t].state := F_STATUS;
          fpga.tags[t].result := RESET_ERROR;
          undefine fpga.tags[t].produced;
        endif;
      else
        fpga.tags[t].state := F_STATUS;
      endif;
    endif;
  end;
  fpga.tx.base := Advance(fpga.tx.base, fpga.tx.count);
  fpga.tx.count := 0;
  fpga.tx.sent := 0;
  undefine fpga.tx.frames;
  fpga.resync := false;
  fpga.resyncSent := false;
  Progress();
end;

procedure FpgaTake(frame : Frame);
var
  accepted : boolean;
begin
  -- until LINK_RESET is answered every frame is from before the reset
  if fpga.linkReset then
    if frame.kind = RESET_ACK then
      -- fault 4: LINK_RESET without an epoch
      if frame.value = fpga.epoch | FAULT = 4 then
        fpga.linkReset := false;
        fpga.resetSent := false;
        Progress();
      endif;
    endif;
    return;
  endif;

  switch frame.kind
  case DESC, DATA:
    -- fault 7: acknowledges ignored until RESYNC is answered
    if FAULT != 7 | !fpga.resync then
      FpgaRelease(frame.ack);
    endif;
    Receive(fpga.rx, frame.seq, accepted);
    if accepted then
      if frame.kind = DESC then
        FpgaDesc(frame.job);
      else
        FpgaData(frame.job, frame.index);
      endif;
    endif;
  case ACK:
    if FAULT != 7 | !fpga.resync then
      FpgaRelease(frame.ack);
    endif;
    if frame.nak & !fpga.resync then
      fpga.tx.sent := 0;
    endif;
  case CREDIT:
    if frame.value > fpga.granted then
      fpga.granted := frame.value;
      Progress();
    endif;
  case RESYNC_ACK:
    if fpga.resync & frame.seq = Advance(fpga.tx.base, fpga.tx.count) then
      FpgaResynced(frame.ack);
    endif;
  case RESET_ACK:
    -- answer to a repeated LINK_RESET
  else
    error "FPGA: unexpected frame kind";
  endswitch;
end;

-- ASIC
function OpenJob(t : Tag) : JobCount;
begin
  for j : Job do
    if TagOf(j) = t & asic.jobs[j].state = A_OPEN then
      return j;
    endif;
  end;
  return JOBS;
end;

function AsicAck() : Seq;
begin
  -- fault 5: the acknowledge follows the expected number across a RESYNC
  if FAULT = 5 then
    return asic.rx.expected;
  else
    return asic.accepted;
  endif;
end;

procedure EndJob(j : Job; result : Result);
begin
  undefine asic.jobs[j];
  asic.jobs[j].state := A_DONE;
  asic.jobs[j].result := result;
  Progress();
end;

procedure AsicRelease(a : Seq);
begin
  if !InWindow(asic.tx, a) then
    error "ASIC: acknowledge outside the window";
  endif;
  Release(asic.tx, a);
end;

procedure AsicPayload(frame : Frame);
var
  j : JobCount;
begin
  j := OpenJob(TagOf(frame.job));
  if j = JOBS then
    error "ASIC: frame for a tag with no open job";
  endif;
  assert j = frame.job "ASIC: frame of another job on this tag";
  alias job : asic.jobs[j] do
    if frame.kind = DATA then
      assert frame.index = job.received "ASIC: output data out of order or twice";
      job.received := job.received + 1;
      asic.delivered := asic.delivered + 1;
      asic.creditPending := true;
    else
      if frame.result = OK then
        assert job.received = OutFrames(j) "ASIC: status OK before all output data";
      endif;
      cover "LINK_ERROR status" frame.result = LINK_ERROR;
      cover "RESET_ERROR status" frame.result = RESET_ERROR;
      EndJob(j, frame.result);
    endif;
  end;
end;

procedure AsicLinkReset(epoch : Epoch);
begin
  cover "open job ended by LINK_RESET" exists j : Job do asic.jobs[j].state = A_OPEN end;
  for j : Job do
    if asic.jobs[j].state = A_OPEN then
      EndJob(j, RESET_ERROR);
    endif;
  end;
  ClearSender(asic.tx);
  ClearReceiver(asic.rx);
  asic.accepted := 0;
  asic.delivered := 0;
  asic.creditPending := true;
  asic.epoch := epoch;
  asic.resyncPending := false;
  undefine asic.resyncPoint;
  Progress();
end;

procedure AsicTake(frame : Frame);
var
  accepted : boolean;
  j : JobCount;
begin
  switch frame.kind
  case DATA, STATUS:
    AsicRelease(frame.ack);
    Receive(asic.rx, frame.seq, accepted);
    if accepted then
      asic.accepted := asic.rx.expected;
      AsicPayload(frame);
    endif;
  case ACK:
    AsicRelease(frame.ack);
    cover "nak taken by the ASIC" frame.nak;
    if frame.nak then
      asic.tx.sent := 0;
    endif;
  case CREDIT:
    j := OpenJob(TagOf(frame.job));
    if j != JOBS then
      assert j = frame.job "ASIC: credit of an ended job applied to a new one";
      if frame.value > asic.jobs[j].credit then
        asic.jobs[j].credit := frame.value;
        Progress();
      endif;
    endif;
  case RESYNC:
    -- the expected number jumps, the acknowledge stays at the last frame accepted
    asic.resyncPending := true;
    asic.resyncPoint := frame.seq;
    asic.rx.expected := frame.seq;
    asic.rx.nakSent := false;
    -- fault 6: a nak owed before the RESYNC is still sent
    if FAULT != 6 then
      asic.rx.nakPending := false;
    endif;
  case LINK_RESET:
    cover "repeated LINK_RESET" frame.value = asic.epoch;
    if frame.value != asic.epoch | FAULT = 4 then
      AsicLinkReset(frame.value);
    endif;
    asic.resetPending := true;
  else
    error "ASIC: unexpected frame kind";
  endswitch;
end;

-- COMPLETION
function TagFree() : boolean;
begin
  if asic.issued = JOBS then
    return false;
  elsif asic.issued < TAGS then
    return true;
  else
    return asic.jobs[asic.issued - TAGS].state = A_DONE;
  endif;
end;

function Settled() : boolean;
begin
  return asic.issued = JOBS
    & (forall j : Job do asic.jobs[j].state = A_DONE end)
    & (forall t : Tag do fpga.tags[t].state = F_FREE end)
    & Idle() & asic.tx.count = 0 & fpga.tx.count = 0
    & !fpga.resync & !fpga.linkReset;
end;

-- A repeat is modelled only where the peer lacks the value, because repeating a cumulative
-- value that the peer holds changes nothing.
function AsicCreditNeeded() : boolean;
begin
  return !fpga.linkReset & fpga.epoch = asic.epoch & fpga.granted < asic.delivered + BUFFER;
end;

function FpgaCreditNeeded(t : Tag) : boolean;
var
  j : JobCount;
begin
  j := OpenJob(t);
  if j = JOBS then
    return false;
  else
    return j = fpga.tags[t].job & asic.jobs[j].credit < IN_FRAMES;
  endif;
end;

-- START
startstate "reset"
begin
  undefine asic;
  undefine fpga;
  undefine inbound;
  undefine outbound;

  ClearSender(asic.tx);
  ClearReceiver(asic.rx);
  asic.accepted := 0;
  asic.delivered := 0;
  asic.creditPending := true;
  asic.issued := 0;
  for j : Job do
    asic.jobs[j].state := A_IDLE;
  end;
  asic.epoch := 0;
  asic.resyncPending := false;
  asic.resetPending := false;

  ClearSender(fpga.tx);
  ClearReceiver(fpga.rx);
  fpga.resync := false;
  fpga.resyncSent := false;
  fpga.linkReset := false;
  fpga.resetSent := false;
  fpga.epoch := 0;
  fpga.granted := 0;
  fpga.used := 0;
  for t : Tag do
    FreeTag(t);
  end;
  for j : Job do
    fpga.taken[j] := false;
  end;

  inbound.count := 0;
  outbound.count := 0;
  losses := 0;
  resets := 0;
  asicWaits := 0;
  fpgaWaits := 0;
  early := 0;
end;

-- ASIC RULES
rule "ASIC issues a job"
  TagFree() & CanNumber(asic.tx) & Room(inbound)
==>
var
  frame : Frame;
begin
  undefine frame;
  cover "tag reused before the FPGA freed it" fpga.tags[TagOf(asic.issued)].state != F_FREE;
  frame.kind := DESC;
  frame.job := asic.issued;
  Number(asic.tx, asic.rx, inbound, frame, AsicAck());
  alias job : asic.jobs[asic.issued] do
    job.state := A_OPEN;
    job.sent := 0;
    job.credit := 0;
    job.received := 0;
  end;
  asic.issued := asic.issued + 1;
end;

ruleset j : Job do
  rule "ASIC sends job data"
    asic.jobs[j].state = A_OPEN & CanNumber(asic.tx) & Room(inbound)
    & asic.jobs[j].sent < asic.jobs[j].credit
  ==>
  var
    frame : Frame;
  begin
    undefine frame;
    frame.kind := DATA;
    frame.job := j;
    frame.index := asic.jobs[j].sent;
    Number(asic.tx, asic.rx, inbound, frame, AsicAck());
    asic.jobs[j].sent := asic.jobs[j].sent + 1;
  end;
end;

rule "ASIC resends a retained frame"
  asic.tx.sent < asic.tx.count & Room(inbound)
==>
begin
  Resend(asic.tx, asic.rx, inbound, AsicAck());
end;

rule "ASIC replay timeout"
  asic.tx.count > 0 & asic.tx.sent = asic.tx.count & Idle() & asicWaits < PATIENCE
==>
begin
  asic.tx.sent := 0;
  asicWaits := asicWaits + 1;
end;

rule "ASIC sends ACK"
  (asic.rx.ackPending | asic.rx.nakPending) & Room(inbound)
==>
begin
  SendAck(asic.rx, inbound, AsicAck());
end;

rule "ASIC grants outbound credit"
  asic.creditPending & Room(inbound)
==>
var
  frame : Frame;
begin
  undefine frame;
  frame.kind := CREDIT;
  frame.value := asic.delivered + BUFFER;
  asic.creditPending := false;
  Push(inbound, frame);
end;

rule "ASIC repeats outbound credit"
  !asic.creditPending & Idle() & asicWaits < PATIENCE & AsicCreditNeeded()
==>
var
  frame : Frame;
begin
  undefine frame;
  frame.kind := CREDIT;
  frame.value := asic.delivered + BUFFER;
  Push(inbound, frame);
  asicWaits := asicWaits + 1;
end;

rule "ASIC answers RESYNC"
  asic.resyncPending & Room(inbound)
==>
var
  frame : Frame;
begin
  undefine frame;
  frame.kind := RESYNC_ACK;
  frame.seq := asic.resyncPoint;
  frame.ack := AsicAck();
  asic.resyncPending := false;
  undefine asic.resyncPoint;
  Push(inbound, frame);
end;

rule "ASIC answers LINK_RESET"
  asic.resetPending & Room(inbound)
==>
var
  frame : Frame;
begin
  undefine frame;
  frame.kind := RESET_ACK;
  frame.value := asic.epoch;
  asic.resetPending := false;
  Push(inbound, frame);
end;

rule "ASIC takes a frame"
  outbound.count > 0
==>
var
  frame : Frame;
begin
  frame := outbound.frames[0];
  Pop(outbound);
  AsicTake(frame);
end;

-- FPGA RULES
ruleset t : Tag do
  rule "FPGA sends output data"
    fpga.tags[t].state = F_RUN & !fpga.resync & !fpga.linkReset
    & CanNumber(fpga.tx) & Room(outbound) & fpga.used < fpga.granted
  ==>
  var
    frame : Frame;
  begin
    alias tag : fpga.tags[t] do
      undefine frame;
      frame.kind := DATA;
      frame.job := tag.job;
      frame.index := tag.produced;
      Number(fpga.tx, fpga.rx, outbound, frame, fpga.rx.expected);
      fpga.used := fpga.used + 1;
      tag.produced := tag.produced + 1;
      if tag.produced = OutFrames(tag.job) then
        tag.state := F_STATUS;
        tag.result := OK;
        undefine tag.produced;
      endif;
    end;
  end;

  rule "FPGA sends a status"
    fpga.tags[t].state = F_STATUS & !fpga.resync & !fpga.linkReset
    & CanNumber(fpga.tx) & Room(outbound)
    & (FAULT = 1 | !UnackedData(t))  -- fault 1: status before the data is acknowledged
  ==>
  var
    frame : Frame;
  begin
    undefine frame;
    frame.kind := STATUS;
    frame.job := fpga.tags[t].job;
    frame.result := fpga.tags[t].result;
    Number(fpga.tx, fpga.rx, outbound, frame, fpga.rx.expected);
    fpga.tags[t].state := F_SENT;
  end;

  rule "FPGA grants inbound credit"
    fpga.tags[t].state = F_INPUT & !fpga.linkReset & Room(outbound)
    & (!fpga.tags[t].grantSent | Idle() & fpgaWaits < PATIENCE & FpgaCreditNeeded(t))
  ==>
  var
    frame : Frame;
  begin
    undefine frame;
    frame.kind := CREDIT;
    frame.job := fpga.tags[t].job;
    frame.value := IN_FRAMES;
    if fpga.tags[t].grantSent then
      fpgaWaits := fpgaWaits + 1;
    endif;
    fpga.tags[t].grantSent := true;
    Push(outbound, frame);
  end;
end;

rule "FPGA resends a retained frame"
  fpga.tx.sent < fpga.tx.count & !fpga.resync & Room(outbound)
==>
begin
  Resend(fpga.tx, fpga.rx, outbound, fpga.rx.expected);
end;

rule "FPGA replay timeout"
  fpga.tx.count > 0 & fpga.tx.sent = fpga.tx.count & !fpga.resync & Idle() & fpgaWaits < PATIENCE
==>
begin
  fpga.tx.sent := 0;
  fpgaWaits := fpgaWaits + 1;
end;

rule "FPGA sends ACK"
  (fpga.rx.ackPending | fpga.rx.nakPending) & !fpga.linkReset & Room(outbound)
==>
begin
  SendAck(fpga.rx, outbound, fpga.rx.expected);
end;

rule "FPGA sends RESYNC"
  fpga.resync & Room(outbound)
  & (!fpga.resyncSent | !Holds(outbound, RESYNC) & Repeatable())
==>
var
  frame : Frame;
begin
  if fpga.resyncSent then
    Repeated();
  endif;
  undefine frame;
  frame.kind := RESYNC;
  frame.seq := Advance(fpga.tx.base, fpga.tx.count);
  Push(outbound, frame);
  fpga.resyncSent := true;

  -- fault 2: RESYNC without an answer, so every unacknowledged frame is taken as void
  if FAULT = 2 then
    FpgaResynced(fpga.tx.base);
  endif;
end;

rule "FPGA sends LINK_RESET"
  fpga.linkReset & Room(outbound)
  & (!fpga.resetSent | !Holds(outbound, LINK_RESET) & Repeatable())
==>
var
  frame : Frame;
begin
  if fpga.resetSent then
    Repeated();
  endif;
  undefine frame;
  frame.kind := LINK_RESET;
  frame.value := fpga.epoch;
  Push(outbound, frame);
  fpga.resetSent := true;
end;

rule "FPGA takes a frame"
  inbound.count > 0
==>
var
  frame : Frame;
begin
  frame := inbound.frames[0];
  Pop(inbound);
  FpgaTake(frame);
end;

-- CHANNEL FAULTS
-- A frame that fails its CRC is dropped by the receiver, so it looks exactly like a lost one.
rule "inbound frame lost or corrupted"
  inbound.count > 0 & losses < LOSSES
==>
begin
  Pop(inbound);
  losses := losses + 1;
end;

rule "outbound frame lost or corrupted"
  outbound.count > 0 & losses < LOSSES
==>
begin
  Pop(outbound);
  losses := losses + 1;
end;

-- DOMAIN RESETS
rule "rx reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  Truncate(inbound, 0);
  -- every job without a status sent ends with LINK_ERROR
  for t : Tag do
    if fpga.tags[t].state = F_INPUT | fpga.tags[t].state = F_RUN | fpga.tags[t].state = F_STATUS then
      cover "rx reset ends a job with its input in" fpga.tags[t].state != F_INPUT;
      fpga.tags[t].state := F_STATUS;
      fpga.tags[t].result := LINK_ERROR;
      undefine fpga.tags[t].received;
      undefine fpga.tags[t].grantSent;
      undefine fpga.tags[t].produced;
    endif;
  end;
  Progress();
end;

-- Frames already through the serializer still arrive, the rest are cut.
ruleset keep : 0..CHANNEL do
  rule "tx reset"
    resets < RESETS & keep <= outbound.count
  ==>
  begin
    resets := resets + 1;
    Truncate(outbound, keep);
    fpga.resync := true;
    fpga.resyncSent := false;
    fpga.tx.sent := fpga.tx.count;
    Progress();
  end;
end;

rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  ClearSender(fpga.tx);
  ClearReceiver(fpga.rx);
  fpga.resync := false;
  fpga.resyncSent := false;
  fpga.linkReset := true;
  fpga.resetSent := false;
  fpga.epoch := fpga.epoch + 1;
  fpga.granted := 0;
  fpga.used := 0;
  for t : Tag do
    FreeTag(t);
  end;
  Progress();
end;

rule "every job ended"
  Settled()
==>
begin
end;

-- PROPERTIES
invariant "ASIC buffer never overrun"
  fpga.linkReset | fpga.epoch != asic.epoch | fpga.used <= asic.delivered + BUFFER;
