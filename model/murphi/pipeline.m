const
  SETS: 2;
  WAYS: 2;
  BUFFER_ENTRIES: 4;
  HOST_BOUND: 8;                  -- cycles that host work may wait at ARB
  READ_HIT_BOUND: 10;
  READ_HIT_CYCLES: 9;
  -- Every run from reset is bounded by these budgets to stay within five minutes.
  READ_BUDGET: 12;                -- NIC reads in one run
  SNOOP_BUDGET: 3;                -- snoops the host sends in one run
  MISS_BUDGET: 3;                 -- read misses that allocate in one run

type
  Set: 0..SETS-1;
  WayIndex: 0..WAYS-1;
  Tag: 0..1;
  Line: 0..3;                     -- set * 2 + tag
  BufferIndex: 0..BUFFER_ENTRIES-1;
  BufferCount: 0..BUFFER_ENTRIES;
  Credit: 0..BUFFER_ENTRIES;
  Delay: 0..3;
  HostWait: 0..HOST_BOUND+1;
  ReadCount: 0..READ_BUDGET;
  SnoopCount: 0..SNOOP_BUDGET;
  MissCount: 0..MISS_BUDGET;

  State: enum { ST_I, ST_S, ST_P };
  TagWay: record
    state: State;
    tag: Tag;
  end;
  TagWord: array[WayIndex] of TagWay;

  Kind: enum { K_NONE, K_READ, K_REPLAY, K_ALLOC, K_SNPINV, K_FILL_DATA, K_FILL_GO, K_FILL_GOI };
  DataAccess: enum { D_NONE, D_READ_HIT, D_READ_VICTIM, D_WRITE_FILL };
  Result: enum { R_NONE, R_HIT, R_MISS, R_RETRY, R_ALLOC, R_FILL_HIT, R_INSTALL, R_FREED };

  Op: record
    kind: Kind;
    line: Line;
    word: TagWord;                -- set word taken in TRD
    access: DataAccess;
    way: WayIndex;
    access_line: Line;
    target: WayIndex;             -- way whose state the op changes
    result: Result;
  end;

  EntryPhase: enum { E_FREE, E_ALLOC_WAIT, E_ALLOC_ISSUED, E_REQUESTED, E_REPLAY, E_REPLAY_ISSUED };
  DataLine: enum { DL_NONE, DL_TAG0, DL_TAG1 };

var
  -- TOP: AR port register, arbiter and table
  ar: record                      -- a NIC read takes its line when it reaches TRD
    valid: boolean;
    delay: Delay;
  end;
  arb: record
    valid: boolean;
    delay: Delay;
  end;
  arready_low: boolean;
  stream: boolean;                -- the NIC offers a read every cycle until the stream ends
  host_wait: HostWait;
  credits: Credit;
  snoop_waiting: boolean;         -- one snoop from the host waiting for the host lane
  reads: ReadCount;
  snoops: SnoopCount;
  misses: MissCount;
  entry: record                   -- one table entry for a read miss
    phase: EntryPhase;
    line: Line;
    go_arrived: boolean;
    data_arrived: boolean;
    go_issued: boolean;
    data_issued: boolean;
    goi_issued: boolean;
    killed: boolean;              -- the bank reported FILL_HIT for a SnpInv
  end;

  -- PIPELINE STAGES
  prt: Op;
  xbr: Op;
  trd: Op;
  tcm: Op;
  drd: Op;
  dout: Op;
  rsp: Op;

  -- BANK TABLES
  tags: array[Set] of TagWord;
  buffer: array[BufferIndex] of record
    set: Set;
    word: TagWord;
  end;
  buffered: BufferCount;
  data: array[Set] of array[WayIndex] of DataLine;
  fill: record
    busy: boolean;
    line: Line;
    way: WayIndex;
    granted: boolean;
    has_data: boolean;
    killed: boolean;
    installed: boolean;
  end;
  victim_busy: boolean;           -- the victim slot; its snooped flag is a protocol matter

  -- GHOST: tag state that every operation so far should have left
  ghost: array[Set] of TagWord;

-- HELPERS

function set_of(line: Line): Set;
begin
  return line / 2;
end;

function tag_of(line: Line): Tag;
begin
  return line % 2;
end;

function line_of(set: Set; tag: Tag): Line;
begin
  return set * 2 + tag;
end;

function data_of(line: Line): DataLine;
begin
  return tag_of(line) = 0 ? DL_TAG0 : DL_TAG1;
end;

function tag_writing(kind: Kind): boolean;
begin
  return kind = K_ALLOC | kind = K_SNPINV | kind = K_FILL_DATA | kind = K_FILL_GO | kind = K_FILL_GOI;
end;

function looks_up(kind: Kind): boolean;
begin
  return kind != K_NONE;
end;

procedure load_word(set: Set; var word: TagWord);
begin
  word := tags[set];
  for index: BufferIndex do
    if index < buffered then
      if buffer[index].set = set then
        word := buffer[index].word;
      end;
    end;
  end;
end;

function matches_ghost(set: Set): boolean;
var word: TagWord;
begin
  load_word(set, word);
  return word = ghost[set];
end;

function find(word: TagWord; line: Line): WayIndex;
var found: WayIndex;
begin
  found := 0;
  for way: WayIndex do
    if word[way].state != ST_I & word[way].tag = tag_of(line) then
      found := way;
    end;
  end;
  return found;
end;

function holds(word: TagWord; line: Line): boolean;
begin
  return exists way: WayIndex do word[way].state = ST_S & word[way].tag = tag_of(line) end;
end;

function pending(word: TagWord; line: Line): boolean;
begin
  return exists way: WayIndex do word[way].state = ST_P & word[way].tag = tag_of(line) end;
end;

procedure empty_stage(var op: Op);
begin
  undefine op;
  op.kind := K_NONE;
end;

procedure push(set: Set; word: TagWord);
begin
  assert buffered < BUFFER_ENTRIES "tag write buffer overflow";
  buffer[buffered].set := set;
  buffer[buffered].word := word;
  buffered := buffered + 1;
end;

procedure drain();
begin
  tags[buffer[0].set] := buffer[0].word;
  for index: BufferIndex do
    if index + 1 < buffered then
      buffer[index] := buffer[index + 1];
    end;
  end;
  undefine buffer[buffered - 1];
  buffered := buffered - 1;
  credits := credits + 1;
end;

-- TCM: compare and modify, on the word taken in TRD

procedure compare(var op: Op);
var set: Set;
var word: TagWord;
var way: WayIndex;
begin
  set := set_of(op.line);
  word := op.word;
  op.access := D_NONE;
  op.result := R_NONE;

  switch op.kind
  case K_READ, K_REPLAY:
    if holds(word, op.line) then
      -- Data writes happen only in the DRD cycle of an op ahead, so the data
      -- that this hit will read in DRD is already in place now.
      way := find(word, op.line);
      assert data[set][way] = data_of(op.line) "lookup hit a line whose data is not written";
      op.result := R_HIT;
    else
      op.result := R_MISS;
    end;

  case K_ALLOC:
    if holds(word, op.line) then
      way := find(word, op.line);
      op.result := R_HIT;
      op.access := D_READ_HIT;
      op.way := way;
      op.access_line := op.line;
    elsif fill.busy | pending(word, op.line) then
      op.result := R_RETRY;
    else
      -- invalid way first, never a P way; the PLRU choice is not modelled
      if word[0].state = ST_I then
        way := 0;
      elsif word[1].state = ST_I then
        way := 1;
      elsif word[0].state != ST_P then
        way := 0;
      else
        way := 1;
      end;
      if word[way].state = ST_P | (word[way].state = ST_S & victim_busy) then
        op.result := R_RETRY;
      else
        if word[way].state = ST_S then
          victim_busy := true;
          op.access := D_READ_VICTIM;
          op.way := way;
          op.access_line := line_of(set, word[way].tag);
        end;
        word[way].state := ST_P;
        word[way].tag := tag_of(op.line);
        op.target := way;
        fill.busy := true;
        fill.line := op.line;
        fill.way := way;
        fill.granted := false;
        fill.has_data := false;
        fill.killed := false;
        fill.installed := false;
        op.result := R_ALLOC;
      end;
    end;

  case K_SNPINV:
    if holds(word, op.line) then
      way := find(word, op.line);
      word[way].state := ST_I;
      word[way].tag := 0;
      op.target := way;
      -- the data of an invalid way is never read again
      data[set][way] := DL_NONE;
      op.result := R_HIT;
    elsif fill.busy & fill.line = op.line & fill.granted & !fill.installed & !fill.killed then
      fill.killed := true;
      op.result := R_FILL_HIT;
    else
      op.result := R_MISS;
    end;

  case K_FILL_DATA, K_FILL_GO:
    assert fill.busy & fill.line = op.line "fill op without its slot";
    if op.kind = K_FILL_DATA then
      fill.has_data := true;
    else
      fill.granted := true;
    end;
    if fill.has_data & fill.granted & !fill.killed & !fill.installed then
      -- install: tag pushed here, data macros written in this op's DRD cycle
      assert word[fill.way].state = ST_P & word[fill.way].tag = tag_of(op.line) "install finds its way changed";
      word[fill.way].state := ST_S;
      op.target := fill.way;
      fill.installed := true;
      op.access := D_WRITE_FILL;
      op.way := fill.way;
      op.access_line := op.line;
      op.result := R_INSTALL;
    end;

  case K_FILL_GOI:
    assert fill.busy & fill.line = op.line & !fill.installed "GO-I op without its slot";
    assert word[fill.way].state = ST_P "GO-I finds its way changed";
    word[fill.way].state := ST_I;
    word[fill.way].tag := 0;
    op.target := fill.way;
    undefine fill;
    fill.busy := false;
    op.result := R_FREED;

  end;

  -- Every tag-writing op takes a buffer entry, changed or not, so that its credit
  -- comes back through the normal drain.
  if tag_writing(op.kind) then
    push(set, word);
  end;
end;

-- THE CLOCK

-- A read or snoop takes its line when it reaches TRD, which is the first place
-- that uses it, so one choice of line per cycle covers every address stream.
ruleset offer: boolean; pick: Line; event: 0..4 do
  rule "clock"
    -- offer false ends the NIC stream for good
    -- event 0 none, 1 a SnpInv, 2 GO, 3 fill data, 4 victim pulled or dropped
    (!stream -> offer)
    & (event = 1 -> !snoop_waiting & snoops < SNOOP_BUDGET)
    & (event = 2 -> entry.phase = E_REQUESTED & !entry.go_arrived)
    & (event = 3 -> entry.phase = E_REQUESTED & !entry.data_arrived)
    & (event = 4 -> victim_busy)
    & (!(trd.kind = K_READ | trd.kind = K_SNPINV) -> pick = 0)
  ==>
  var issue: Op;
  var set: Set;
  var host_kind: Kind;
  var host_ready: boolean;
  var yielded: boolean;
  var took_host: boolean;
  begin
    -- RSP: the top takes the bank's answer
    switch rsp.kind
    case K_READ:
      if rsp.result = R_MISS & entry.phase = E_FREE & misses < MISS_BUDGET then
        misses := misses + 1;
        entry.phase := E_ALLOC_WAIT;
        entry.line := rsp.line;
        entry.go_arrived := false;
        entry.data_arrived := false;
        entry.go_issued := false;
        entry.data_issued := false;
        entry.goi_issued := false;
        entry.killed := false;
      end;
      -- a miss to a busy entry joins it, or retries later, and is not modelled further
    case K_REPLAY:
      if rsp.result = R_HIT then
        undefine entry;
        entry.phase := E_FREE;
      else
        entry.phase := E_ALLOC_WAIT;
        entry.go_arrived := false;
        entry.data_arrived := false;
        entry.go_issued := false;
        entry.data_issued := false;
        entry.goi_issued := false;
        entry.killed := false;
      end;
    case K_ALLOC:
      switch rsp.result
      case R_RETRY:
        entry.phase := E_ALLOC_WAIT;
      case R_ALLOC:
        entry.phase := E_REQUESTED;
      case R_HIT:
        undefine entry;
        entry.phase := E_FREE;
      else
      end;
    case K_SNPINV:
      if rsp.result = R_FILL_HIT then
        assert entry.phase = E_REQUESTED & entry.line = rsp.line "FILL_HIT without its entry";
        entry.killed := true;
      end;
    case K_FILL_DATA, K_FILL_GO:
      if rsp.result = R_INSTALL then
        entry.phase := E_REPLAY;
      end;
    case K_FILL_GOI:
      -- the read returns from the entry's merge word
      undefine entry;
      entry.phase := E_FREE;
    else
    end;

    -- DRD: data macros, read or fill write
    if drd.kind != K_NONE then
      switch drd.access
      case D_READ_HIT, D_READ_VICTIM:
        assert data[set_of(drd.access_line)][drd.way] = data_of(drd.access_line)
          "lookup hit a line whose data is not written";
        if drd.access = D_READ_VICTIM then
          data[set_of(drd.access_line)][drd.way] := DL_NONE;
        end;
      case D_WRITE_FILL:
        data[set_of(drd.access_line)][drd.way] := data_of(drd.access_line);
        undefine fill;
        fill.busy := false;
      else
      end;
    end;
    rsp := dout;
    dout := drd;
    -- Past DRD only what the top acts on is kept, the rest of the op is dropped.
    if dout.kind != K_NONE then
      undefine dout.word;
      undefine dout.access;
      undefine dout.way;
      undefine dout.access_line;
      undefine dout.target;
      if (dout.kind = K_READ & dout.result != R_MISS)
         | (dout.kind = K_SNPINV & dout.result != R_FILL_HIT)
         | ((dout.kind = K_FILL_DATA | dout.kind = K_FILL_GO) & dout.result != R_INSTALL) then
        empty_stage(dout);
      end;
    end;

    -- TCM
    if tcm.kind != K_NONE then
      set := set_of(tcm.line);
      compare(tcm);
      switch tcm.result
      case R_HIT:
        if tcm.kind = K_SNPINV then
          for way: WayIndex do
            if ghost[set][way].state = ST_S & ghost[set][way].tag = tag_of(tcm.line) then
              ghost[set][way].state := ST_I;
              ghost[set][way].tag := 0;
            end;
          end;
        end;
      case R_ALLOC:
        assert ghost[set][tcm.target].state != ST_P "allocation over a pending way";
        ghost[set][tcm.target].state := ST_P;
        ghost[set][tcm.target].tag := tag_of(tcm.line);
      case R_INSTALL:
        assert ghost[set][tcm.target].state = ST_P & ghost[set][tcm.target].tag = tag_of(tcm.line)
          "install without its pending way";
        ghost[set][tcm.target].state := ST_S;
      case R_FREED:
        ghost[set][tcm.target].state := ST_I;
        ghost[set][tcm.target].tag := 0;
      else
      end;
    end;
    drd := tcm;
    if drd.kind = K_READ & (drd.result = R_HIT | misses = MISS_BUDGET) then
      empty_stage(drd);
    end;
    if drd.kind != K_NONE then
      undefine drd.word;
      undefine drd.target;
      if drd.access = D_NONE then
        undefine drd.way;
        undefine drd.access_line;
      end;
    end;

    -- TRD: tag read with bypass from TCM and the newest buffer entry of the set
    if trd.kind = K_READ | trd.kind = K_SNPINV then
      trd.line := pick;
    end;
    if looks_up(trd.kind) then
      load_word(set_of(trd.line), trd.word);
    elsif buffered > 0 then
      drain();
    end;
    tcm := trd;
    trd := xbr;
    xbr := prt;

    -- ARB: host work
    host_kind := K_NONE;
    if entry.phase = E_REQUESTED & entry.data_arrived & !entry.data_issued then
      host_kind := K_FILL_DATA;
    elsif entry.phase = E_REQUESTED & entry.go_arrived & !entry.go_issued then
      host_kind := K_FILL_GO;
    elsif entry.phase = E_REQUESTED & entry.killed & entry.data_issued & entry.go_issued & !entry.goi_issued then
      host_kind := K_FILL_GOI;
    elsif entry.phase = E_REPLAY then
      host_kind := K_REPLAY;
    elsif snoop_waiting then
      host_kind := K_SNPINV;
    elsif entry.phase = E_ALLOC_WAIT then
      host_kind := K_ALLOC;
    end;
    host_ready := host_kind != K_NONE & (!tag_writing(host_kind) | credits > 0);

    -- ARB: the NIC lane yields once, and only a read with no delay so far
    if !arb.valid & ar.valid then
      arb := ar;
      undefine ar;
      ar.valid := false;
    end;
    yielded := false;
    took_host := false;
    empty_stage(issue);
    if arb.valid then
      if arb.delay = 0 & ((host_ready & host_wait >= 2) | buffered = BUFFER_ENTRIES) then
        yielded := true;
      else
        assert READ_HIT_CYCLES + arb.delay <= READ_HIT_BOUND "read hit held past its bound";
        issue.kind := K_READ;
        undefine arb;
        arb.valid := false;
      end;
    end;
    if issue.kind = K_NONE & host_ready then
      issue.kind := host_kind;
      switch host_kind
      case K_REPLAY:
        issue.line := entry.line;
        entry.phase := E_REPLAY_ISSUED;
      case K_FILL_DATA:
        issue.line := entry.line;
        entry.data_issued := true;
      case K_FILL_GO:
        issue.line := entry.line;
        entry.go_issued := true;
      case K_FILL_GOI:
        issue.line := entry.line;
        entry.goi_issued := true;
      case K_SNPINV:
        snoop_waiting := false;
      case K_ALLOC:
        issue.line := entry.line;
        entry.phase := E_ALLOC_ISSUED;
      end;
      if tag_writing(host_kind) then
        credits := credits - 1;
      end;
      took_host := true;
    end;
    if host_kind != K_NONE & !took_host then
      assert host_wait < HOST_BOUND "host lane starved";
      host_wait := host_wait + 1;
    else
      host_wait := 0;
    end;
    prt := issue;

    -- AR handshake, arready low for one cycle after a yield
    if arb.valid then
      arb.delay := arb.delay + 1;
    end;
    if ar.valid then
      ar.delay := ar.delay + 1;
    end;
    if !offer then
      stream := false;
    end;
    if stream & !ar.valid & !arready_low & reads < READ_BUDGET then
      reads := reads + 1;
      ar.valid := true;
      ar.delay := 0;
    end;
    arready_low := yielded;

    -- HOST EVENTS
    if event = 1 then
      snoop_waiting := true;
      snoops := snoops + 1;
    elsif event = 2 then
      entry.go_arrived := true;
    elsif event = 3 then
      entry.data_arrived := true;
    elsif event = 4 then
      -- GO_WritePull or GO_WritePull_Drop: the victim data leaves from flops
      victim_busy := false;
    end;
  end;
end;

startstate "reset"
begin
  undefine ar;
  ar.valid := false;
  undefine arb;
  arb.valid := false;
  arready_low := false;
  stream := true;
  host_wait := 0;
  credits := BUFFER_ENTRIES;
  snoop_waiting := false;
  reads := 0;
  snoops := 0;
  misses := 0;
  undefine entry;
  entry.phase := E_FREE;
  empty_stage(prt);
  empty_stage(xbr);
  empty_stage(trd);
  empty_stage(tcm);
  empty_stage(drd);
  empty_stage(dout);
  empty_stage(rsp);
  for set: Set do
    for way: WayIndex do
      tags[set][way].state := ST_I;
      tags[set][way].tag := 0;
      data[set][way] := DL_NONE;
    end;
  end;
  ghost := tags;
  undefine buffer;
  buffered := 0;
  undefine fill;
  fill.busy := false;
  victim_busy := false;
end;

invariant "no invalidation or install lost"
  forall set: Set do matches_ghost(set) end;

invariant "credits cover the buffer"
  credits + buffered <= BUFFER_ENTRIES;
