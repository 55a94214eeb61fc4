const
  MAX_VERSION: 2;                 -- writes (NIC and host) over both lines
  NIC_READS: 2;

type
  Line: scalarset(2);
  Version: 0..MAX_VERSION;
  Reader: scalarset(NIC_READS);
  Requester: enum { READ_ENTRY, WRITE_ENTRY, VICTIM };

  WayState: enum { WAY_I, WAY_S, WAY_E, WAY_P };
  GoState: enum { GO_S, GO_E, GO_I, GO_ERR };   -- GO-M is handled exactly as GO-E
  Snoop: enum { SNP_INV, SNP_DATA, SNP_CUR };
  SnoopResponse: enum { RSP_IHITI, RSP_VHITV, RSP_IHITSE, RSP_SHITSE, RSP_IFWDM, RSP_VFWDV };
  Request: enum { RDSHARED, RDOWN, RDOWNNODATA, DIRTYEVICT, CLEANEVICT };
  HostResponse: enum { H_GO, H_PULL, H_DROP };
  Directory: enum { DIR_I, DIR_S, DIR_E };
  WritePhase: enum { W_FREE, W_MERGE, W_CLOSING, W_WAIT_GO, W_WAIT_DATA, W_MODIFIED, W_PULL, W_DONE };

var
  -- HOST
  latest: array[Line] of Version;       -- newest value of the line anywhere
  memory: array[Line] of Version;
  writes: Version;                      -- writes started, bounds the versions
  directory: array[Line] of Directory;
  host: array[Requester] of record
    busy: boolean;
    request: Request;
    line: Line;
    grant: GoState;
    go_sent: boolean;
    data_sent: boolean;
  end;

  -- DEVICE
  way: record                           -- one cache way shared by both lines
    state: WayState;
    line: Line;
    version: Version;
  end;
  victim: record
    busy: boolean;
    line: Line;
    version: Version;
    snooped: boolean;
  end;
  fill: record                          -- the read entry and its fill slot
    busy: boolean;
    line: Line;
    go_received: boolean;
    grant: GoState;
    data_received: boolean;
    version: Version;
    killed: boolean;                    -- SnpInv turned the fill into GO-I
  end;
  entry: record                         -- the write entry
    phase: WritePhase;
    line: Line;
    full: boolean;
    go_received: boolean;
    grant: GoState;
    data_received: boolean;
    host_version: Version;
    version: Version;
    lost: boolean;
    snoop_waiting: boolean;
    snoop: Snoop;
  end;
  nic: array[Reader] of record
    busy: boolean;
    line: Line;
    oldest: Version;                    -- latest version when the read was accepted
    joined: boolean;
    early: boolean;                     -- joined before the GO arrived
  end;

  -- CHANNELS
  d2h_request: array[Requester] of record
    valid: boolean;
    request: Request;
    line: Line;
  end;
  h2d_response: array[Requester] of record
    valid: boolean;
    kind: HostResponse;
    grant: GoState;
    line: Line;
  end;
  h2d_data: array[Requester] of record
    valid: boolean;
    version: Version;
    line: Line;
  end;
  d2h_data: array[Requester] of record  -- pull data
    valid: boolean;
    line: Line;
    version: Version;
    bogus: boolean;
  end;
  h2d_snoop: record
    valid: boolean;
    line: Line;
    snoop: Snoop;
  end;
  d2h_response: record
    valid: boolean;
    line: Line;
    response: SnoopResponse;
    forwarded: boolean;
    version: Version;
  end;

-- HELPERS

function holds_data(request: Request): boolean;
begin
  return request = RDSHARED | request = RDOWN;
end;

function pull_data_in_flight(line: Line): boolean;
begin
  return exists requester: Requester do d2h_data[requester].valid & d2h_data[requester].line = line end;
end;

function snoop_pending(line: Line): boolean;
begin
  return (h2d_snoop.valid & h2d_snoop.line = line)
       | (d2h_response.valid & d2h_response.line = line)
       | (entry.phase != W_FREE & entry.snoop_waiting & entry.line = line);
end;

function go_in_flight(line: Line): boolean;
begin
  return exists requester: Requester do
    h2d_response[requester].valid & h2d_response[requester].line = line
  end;
end;

function host_busy_with(line: Line): boolean;
begin
  return exists requester: Requester do
       (host[requester].busy & host[requester].line = line)
     | (h2d_response[requester].valid & h2d_response[requester].line = line)
     | (h2d_data[requester].valid & h2d_data[requester].line = line)
  end;
end;

function outstanding(requester: Requester; line: Line): boolean;
begin
  switch requester
  case READ_ENTRY:
    return fill.busy & fill.line = line;
  case WRITE_ENTRY:
    return entry.phase != W_FREE & entry.line = line
         & (entry.phase = W_WAIT_GO | entry.phase = W_WAIT_DATA | entry.phase = W_PULL);
  case VICTIM:
    return victim.busy & victim.line = line;
  end;
end;

procedure free_host(requester: Requester);
begin
  undefine host[requester];
  host[requester].busy := false;
end;

procedure free_entry();
begin
  undefine entry;
  entry.phase := W_FREE;
end;

procedure free_fill();
begin
  undefine fill;
  fill.busy := false;
end;

procedure free_victim();
begin
  undefine victim;
  victim.busy := false;
end;

procedure free_reader(reader: Reader);
begin
  undefine nic[reader];
  nic[reader].busy := false;
end;

procedure send_request(requester: Requester; request: Request; line: Line);
begin
  assert !d2h_request[requester].valid "request channel slot busy";
  d2h_request[requester].valid := true;
  d2h_request[requester].request := request;
  d2h_request[requester].line := line;
end;

procedure respond(line: Line; response: SnoopResponse; forwarded: boolean; version: Version);
begin
  assert !d2h_response.valid "second snoop response in flight";
  d2h_response.valid := true;
  d2h_response.line := line;
  d2h_response.response := response;
  d2h_response.forwarded := forwarded;
  if forwarded then
    d2h_response.version := version;
  else
    undefine d2h_response.version;
  end;
end;

procedure return_read(reader: Reader; version: Version);
begin
  assert version >= nic[reader].oldest "NIC read returned a value older than the one at its accept";
  free_reader(reader);
end;

procedure forward(snoop: Snoop);
begin
  if snoop = SNP_CUR then
    respond(entry.line, RSP_VFWDV, true, entry.version);
  else
    respond(entry.line, RSP_IFWDM, true, entry.version);
    entry.lost := true;
  end;
end;

procedure merge_host_data();
begin
  assert entry.host_version = latest[entry.line] "RdOwn merged stale host data";
  latest[entry.line] := latest[entry.line] + 1;
  entry.version := latest[entry.line];
  entry.phase := W_MODIFIED;
  undefine entry.host_version;
end;

-- NIC READS

ruleset reader: Reader; line: Line do
  rule "NIC read accepted"
    !nic[reader].busy
  ==>
  begin
    nic[reader].busy := true;
    nic[reader].line := line;
    nic[reader].oldest := latest[line];
    nic[reader].joined := false;
    nic[reader].early := false;
  end;
end;

ruleset reader: Reader do
  rule "NIC read lookup"
    nic[reader].busy & !nic[reader].joined
  ==>
  var line: Line;
  begin
    line := nic[reader].line;
    if entry.phase != W_FREE & entry.line = line then
      -- A read closes a merging write and waits for it to retire.
      if entry.phase = W_MERGE then
        entry.phase := W_CLOSING;
      end;
    elsif fill.busy & fill.line = line then
      -- No read joins a fill once SnpInv killed it or a GO-I or GO-Err has arrived.
      if !fill.killed & !(fill.go_received & (fill.grant = GO_I | fill.grant = GO_ERR)) then
        nic[reader].joined := true;
        nic[reader].early := !fill.go_received;
      end;
    elsif victim.busy & victim.line = line then
      -- wait for the eviction
    elsif (way.state = WAY_S | way.state = WAY_E) & way.line = line then
      return_read(reader, way.version);
    elsif !fill.busy & !(way.state != WAY_I & victim.busy) then
      if way.state = WAY_S | way.state = WAY_E then
        victim.busy := true;
        victim.line := way.line;
        victim.version := way.version;
        victim.snooped := false;
        send_request(VICTIM, CLEANEVICT, way.line);
      end;
      way.state := WAY_P;
      way.line := line;
      undefine way.version;
      fill.busy := true;
      fill.line := line;
      fill.go_received := false;
      fill.data_received := false;
      fill.killed := false;
      send_request(READ_ENTRY, RDSHARED, line);
      nic[reader].joined := true;
      nic[reader].early := true;
    end;
  end;
end;

-- NIC WRITES

ruleset line: Line; full: boolean do
  rule "NIC write allocates the entry"
    entry.phase = W_FREE & writes < MAX_VERSION & !(fill.busy & fill.line = line)
  ==>
  begin
    writes := writes + 1;
    entry.line := line;
    entry.full := full;
    entry.phase := full ? W_CLOSING : W_MERGE;
    entry.go_received := false;
    entry.data_received := false;
    entry.lost := false;
    entry.snoop_waiting := false;
  end;
end;

rule "close timer"
  entry.phase = W_MERGE
==>
begin
  entry.phase := W_CLOSING;
end;

rule "write entry closes"
  entry.phase = W_CLOSING
==>
begin
  if (way.state = WAY_S | way.state = WAY_E) & way.line = entry.line then
    way.state := WAY_I;
    undefine way.line;
    undefine way.version;
  end;
  if !(victim.busy & victim.line = entry.line) then
    send_request(WRITE_ENTRY, entry.full ? RDOWNNODATA : RDOWN, entry.line);
    entry.phase := W_WAIT_GO;
  end;
end;

rule "write entry holds the line modified"
  entry.phase = W_MODIFIED & !entry.snoop_waiting
==>
begin
  if entry.lost then
    -- The line went to the host with the snoop data, so no DirtyEvict is sent.
    entry.phase := W_DONE;
  else
    send_request(WRITE_ENTRY, DIRTYEVICT, entry.line);
    entry.phase := W_PULL;
  end;
end;

rule "waiting snoop answered after the merge"
  (entry.phase = W_MODIFIED | entry.phase = W_PULL) & entry.snoop_waiting
==>
begin
  entry.snoop_waiting := false;
  forward(entry.snoop);
  undefine entry.snoop;
end;

rule "write response"
  entry.phase = W_DONE
==>
var line: Line;
begin
  line := entry.line;
  if entry.go_received & entry.grant != GO_ERR then
    assert memory[line] >= entry.version
         | (d2h_data[WRITE_ENTRY].valid & !d2h_data[WRITE_ENTRY].bogus & d2h_data[WRITE_ENTRY].version = entry.version)
         | (d2h_response.valid & d2h_response.forwarded & d2h_response.version = entry.version)
      "B sent before the written line reached the host";
  end;
  free_entry();
end;

-- DEVICE RECEIVES H2D RESPONSES AND DATA

ruleset requester: Requester do
  rule "device receives H2D response"
    h2d_response[requester].valid
  ==>
  var message: HostResponse;
  var grant: GoState;
  begin
    message := h2d_response[requester].kind;
    if message = H_GO then
      grant := h2d_response[requester].grant;
    end;
    undefine h2d_response[requester];
    h2d_response[requester].valid := false;
    switch requester
    case READ_ENTRY:
      if message != H_GO | !fill.busy | fill.go_received then
        error "unexpected H2D response for the read entry";
      end;
      fill.go_received := true;
      fill.grant := grant;
    case WRITE_ENTRY:
      if message = H_GO then
        if entry.phase != W_WAIT_GO | entry.go_received then
          error "unexpected GO for the write entry";
        end;
        entry.go_received := true;
        entry.grant := grant;
        if grant = GO_ERR then
          entry.phase := W_DONE;
        elsif entry.full then
          latest[entry.line] := latest[entry.line] + 1;
          entry.version := latest[entry.line];
          entry.phase := W_MODIFIED;
        elsif entry.data_received then
          merge_host_data();
        else
          entry.phase := W_WAIT_DATA;
        end;
      elsif message = H_PULL then
        if entry.phase != W_PULL then
          error "unexpected GO_WritePull for the write entry";
        end;
        assert !d2h_data[WRITE_ENTRY].valid "pull data slot busy";
        d2h_data[WRITE_ENTRY].valid := true;
        d2h_data[WRITE_ENTRY].line := entry.line;
        d2h_data[WRITE_ENTRY].version := entry.version;
        d2h_data[WRITE_ENTRY].bogus := entry.lost;
        entry.phase := W_DONE;
      else
        error "unexpected GO_WritePull_Drop for the write entry";
      end;
    case VICTIM:
      if message = H_GO | !victim.busy then
        error "unexpected H2D response for the victim";
      end;
      if message = H_PULL then
        assert !d2h_data[VICTIM].valid "pull data slot busy";
        d2h_data[VICTIM].valid := true;
        d2h_data[VICTIM].line := victim.line;
        d2h_data[VICTIM].version := victim.version;
        d2h_data[VICTIM].bogus := victim.snooped;
      end;
      free_victim();
    end;
  end;

  rule "device receives H2D data"
    h2d_data[requester].valid
  ==>
  var version: Version;
  begin
    version := h2d_data[requester].version;
    undefine h2d_data[requester];
    h2d_data[requester].valid := false;
    switch requester
    case READ_ENTRY:
      if !fill.busy | fill.data_received | (fill.go_received & fill.grant = GO_ERR) then
        error "unexpected H2D data for the read entry";
      end;
      fill.data_received := true;
      fill.version := version;
    case WRITE_ENTRY:
      if entry.phase = W_FREE | entry.full | entry.data_received
         | !(entry.phase = W_WAIT_GO | entry.phase = W_WAIT_DATA) then
        error "unexpected H2D data for the write entry";
      end;
      entry.data_received := true;
      entry.host_version := version;
      if entry.phase = W_WAIT_DATA then
        merge_host_data();
      end;
    case VICTIM:
      error "unexpected H2D data for the victim";
    end;
  end;
end;

rule "fill completes"
  fill.busy & fill.go_received & (fill.grant = GO_ERR | fill.data_received)
==>
begin
  if fill.grant = GO_ERR then
    -- SLVERR to every joined read
    for reader: Reader do
      if nic[reader].busy & nic[reader].joined & nic[reader].line = fill.line then
        free_reader(reader);
      end;
    end;
    way.state := WAY_I;
    undefine way.line;
  elsif (fill.grant = GO_S | fill.grant = GO_E) & !fill.killed then
    way.state := fill.grant = GO_S ? WAY_S : WAY_E;
    way.version := fill.version;
    -- joined reads return by a lookup
    for reader: Reader do
      if nic[reader].busy & nic[reader].joined & nic[reader].line = fill.line then
        nic[reader].joined := false;
      end;
    end;
  else
    for reader: Reader do
      if nic[reader].busy & nic[reader].joined & nic[reader].line = fill.line then
        -- A read that joined before the GO is ordered at the host's answer, so a
        -- host write after a GO-I does not make its data stale.
        if nic[reader].early & !fill.killed then
          free_reader(reader);
        else
          return_read(reader, fill.version);
        end;
      end;
    end;
    way.state := WAY_I;
    undefine way.line;
  end;
  free_fill();
end;

-- DEVICE ANSWERS SNOOPS

rule "device takes a snoop"
  h2d_snoop.valid
==>
var line: Line;
var snoop: Snoop;
begin
  line := h2d_snoop.line;
  snoop := h2d_snoop.snoop;
  undefine h2d_snoop;
  h2d_snoop.valid := false;

  if entry.phase != W_FREE & entry.line = line & entry.phase = W_MERGE then
    entry.phase := W_CLOSING;
  end;

  if entry.phase = W_WAIT_DATA & entry.line = line then
    -- GO without the host data: the snoop waits in the entry.
    entry.snoop_waiting := true;
    entry.snoop := snoop;
  elsif (entry.phase = W_MODIFIED | entry.phase = W_PULL) & entry.line = line & !entry.lost then
    forward(snoop);
  elsif (way.state = WAY_S | way.state = WAY_E) & way.line = line then
    switch snoop
    case SNP_INV:
      way.state := WAY_I;
      undefine way.line;
      undefine way.version;
      respond(line, RSP_IHITSE, false, 0);
    case SNP_DATA:
      way.state := WAY_S;
      respond(line, RSP_SHITSE, false, 0);
    case SNP_CUR:
      respond(line, RSP_VHITV, false, 0);
    end;
  elsif victim.busy & victim.line = line then
    victim.snooped := true;
    respond(line, snoop = SNP_CUR ? RSP_VHITV : RSP_IHITSE, false, 0);
  elsif fill.busy & fill.line = line & fill.go_received & !fill.killed
        & (fill.grant = GO_S | fill.grant = GO_E) then
    switch snoop
    case SNP_INV:
      fill.killed := true;
      respond(line, RSP_IHITSE, false, 0);
    case SNP_DATA:
      fill.grant := GO_S;
      respond(line, RSP_SHITSE, false, 0);
    case SNP_CUR:
      respond(line, RSP_VHITV, false, 0);
    end;
  else
    respond(line, RSP_IHITI, false, 0);
  end;
end;

-- HOST

ruleset requester: Requester; grant: GoState do
  rule "host takes a D2H request"
    d2h_request[requester].valid & !host[requester].busy
    & (d2h_request[requester].request = RDSHARED
       | ((d2h_request[requester].request = RDOWN | d2h_request[requester].request = RDOWNNODATA)
          & (grant = GO_E | grant = GO_ERR))
       | ((d2h_request[requester].request = DIRTYEVICT | d2h_request[requester].request = CLEANEVICT)
          & grant = GO_I))
    & !snoop_pending(d2h_request[requester].line) & !pull_data_in_flight(d2h_request[requester].line)
  ==>
  begin
    host[requester].busy := true;
    host[requester].request := d2h_request[requester].request;
    host[requester].line := d2h_request[requester].line;
    host[requester].grant := grant;
    host[requester].go_sent := false;
    host[requester].data_sent := false;
    undefine d2h_request[requester];
    d2h_request[requester].valid := false;
  end;
end;

ruleset requester: Requester do
  rule "host sends GO"
    host[requester].busy & !host[requester].go_sent & !h2d_response[requester].valid
    & host[requester].request != DIRTYEVICT & host[requester].request != CLEANEVICT
    & !snoop_pending(host[requester].line)
  ==>
  var line: Line;
  begin
    line := host[requester].line;
    h2d_response[requester].valid := true;
    h2d_response[requester].kind := H_GO;
    h2d_response[requester].grant := host[requester].grant;
    h2d_response[requester].line := line;
    switch host[requester].grant
    case GO_S:
      directory[line] := DIR_S;
    case GO_E:
      directory[line] := DIR_E;
    else
    end;
    host[requester].go_sent := true;
    if host[requester].data_sent | !holds_data(host[requester].request) | host[requester].grant = GO_ERR then
      free_host(requester);
    end;
  end;

  rule "host sends data"
    host[requester].busy & !host[requester].data_sent & !h2d_data[requester].valid
    & holds_data(host[requester].request) & host[requester].grant != GO_ERR
  ==>
  var line: Line;
  begin
    line := host[requester].line;
    h2d_data[requester].valid := true;
    h2d_data[requester].version := memory[line];
    h2d_data[requester].line := line;
    host[requester].data_sent := true;
    if host[requester].go_sent then
      free_host(requester);
    end;
  end;

  rule "host sends GO_WritePull"
    host[requester].busy & !host[requester].go_sent & !h2d_response[requester].valid
    & (host[requester].request = DIRTYEVICT | host[requester].request = CLEANEVICT)
    & !snoop_pending(host[requester].line)
  ==>
  begin
    h2d_response[requester].valid := true;
    h2d_response[requester].kind := H_PULL;
    undefine h2d_response[requester].grant;
    h2d_response[requester].line := host[requester].line;
    host[requester].go_sent := true;
  end;

  rule "host sends GO_WritePull_Drop"
    host[requester].busy & !host[requester].go_sent & !h2d_response[requester].valid
    & host[requester].request = CLEANEVICT
    & !snoop_pending(host[requester].line)
  ==>
  begin
    h2d_response[requester].valid := true;
    h2d_response[requester].kind := H_DROP;
    undefine h2d_response[requester].grant;
    h2d_response[requester].line := host[requester].line;
    directory[host[requester].line] := DIR_I;
    free_host(requester);
  end;

  rule "host receives pull data"
    d2h_data[requester].valid
  ==>
  var line: Line;
  begin
    line := d2h_data[requester].line;
    if !host[requester].busy | !host[requester].go_sent | host[requester].line != line then
      error "unexpected pull data";
    end;
    if !d2h_data[requester].bogus then
      assert d2h_data[requester].version = latest[line] "written-back data is not the latest";
      memory[line] := d2h_data[requester].version;
    end;
    directory[line] := DIR_I;
    undefine d2h_data[requester];
    d2h_data[requester].valid := false;
    free_host(requester);
  end;
end;

ruleset line: Line; snoop: Snoop do
  rule "host sends a snoop"
    !h2d_snoop.valid & !d2h_response.valid & !(entry.phase != W_FREE & entry.snoop_waiting)
    & !go_in_flight(line)
  ==>
  begin
    h2d_snoop.valid := true;
    h2d_snoop.line := line;
    h2d_snoop.snoop := snoop;
  end;
end;

rule "host receives the snoop response"
  d2h_response.valid
==>
var line: Line;
begin
  line := d2h_response.line;
  if d2h_response.forwarded then
    assert directory[line] = DIR_E "modified data forwarded for a line the device does not own";
    assert d2h_response.version = latest[line] "forwarded data is not the latest";
    memory[line] := d2h_response.version;
  end;
  switch d2h_response.response
  case RSP_IHITI, RSP_IHITSE, RSP_IFWDM:
    directory[line] := DIR_I;
  case RSP_SHITSE:
    directory[line] := DIR_S;
  else
  end;
  undefine d2h_response;
  d2h_response.valid := false;
end;

ruleset line: Line do
  rule "host core writes the line"
    directory[line] = DIR_I & writes < MAX_VERSION & !host_busy_with(line)
    & !pull_data_in_flight(line)
  ==>
  begin
    writes := writes + 1;
    latest[line] := latest[line] + 1;
    memory[line] := latest[line];
  end;
end;

startstate "reset"
begin
  writes := 0;
  for line: Line do
    latest[line] := 0;
    memory[line] := 0;
    directory[line] := DIR_I;
  end;
  for requester: Requester do
    free_host(requester);
    undefine d2h_request[requester];
    d2h_request[requester].valid := false;
    undefine h2d_response[requester];
    h2d_response[requester].valid := false;
    undefine h2d_data[requester];
    h2d_data[requester].valid := false;
    undefine d2h_data[requester];
    d2h_data[requester].valid := false;
  end;
  for reader: Reader do
    free_reader(reader);
  end;
  undefine way;
  way.state := WAY_I;
  free_victim();
  free_fill();
  free_entry();
  undefine h2d_snoop;
  h2d_snoop.valid := false;
  undefine d2h_response;
  d2h_response.valid := false;
end;

-- OWNERSHIP

invariant "modified line owned by the device alone"
  (entry.phase = W_MODIFIED | entry.phase = W_PULL) & !entry.lost
  -> directory[entry.line] = DIR_E & entry.version = latest[entry.line];

invariant "cached line is current"
  (way.state = WAY_S | way.state = WAY_E)
  -> way.version = latest[way.line] & directory[way.line] != DIR_I;

invariant "exclusive line only under an exclusive grant"
  way.state = WAY_E -> directory[way.line] = DIR_E;

-- DATA

invariant "clean victim is current unless snooped"
  victim.busy & !victim.snooped -> victim.version = latest[victim.line];

invariant "granted fill is current until a SnpInv"
  fill.busy & fill.go_received & fill.data_received & !fill.killed
  & (fill.grant = GO_S | fill.grant = GO_E)
  -> fill.version = latest[fill.line];

-- ORDER

invariant "one D2H request per line"
  forall line: Line do
    (outstanding(READ_ENTRY, line) ? 1 : 0) + (outstanding(WRITE_ENTRY, line) ? 1 : 0)
    + (outstanding(VICTIM, line) ? 1 : 0) <= 1
  end;

-- PROGRESS

liveness "every NIC request completes"
  entry.phase = W_FREE & forall reader: Reader do !nic[reader].busy end;
