const
  -- CONFIG 0 puts two virtual pages on one physical page in a two-way set.
  -- CONFIG 1 adds a third virtual page on a second physical page and keeps
  -- one way, so fills meet victims and refusals under sweep. CONFIG 2 is
  -- CONFIG 0 under the eviction retry, with one place that sweeps of other
  -- banks may hold.
  CONFIG: 0;
  RETRY: (CONFIG = 2);

  VPAGES: (CONFIG = 1 ? 3 : 2);
  PPAGES: (CONFIG = 1 ? 2 : 1);
  WAYS: (CONFIG = 1 ? 1 : 2);
  LINES: (CONFIG = 1 ? 1 : 2);
  ROWS: (CONFIG = 1 ? 1 : 2);
  PLACES: (RETRY ? 1 : 2);

  REQ_DEPTH: 1;
  RSP_DEPTH: 2;
  REPLAY_DEPTH: 2;
  INSTALL_DEPTH: 1;

  -- cut the unbounded flush and enable traffic to a finite pattern, with
  -- no enable change under the retry
  FLUSHES: 1;
  ENABLE_CHANGES: (RETRY ? 0 : 1);

  -- Installs older than a sweep place drain before its sweep can finish. The
  -- install path is a few cycles long and a sweep takes 256 row visits per
  -- bank, so this is a timing fact of the design that the message level
  -- cannot see. Set false to see the race.
  INSTALL_BOUND: true;

type
  VPage: 0..VPAGES-1;
  PPage: 0..PPAGES-1;
  Line: 0..LINES-1;
  Way: 0..WAYS-1;
  Row: 0..ROWS-1;
  Place: 0..PLACES-1;
  Count: 0..LINES;
  LineCount: 1..LINES;

  RmState: enum {FREE, LIVE, SWEEP};
  MissState: enum {IDLE, PROBING, NEED_FILL, FILLING};

  RmEntry: record
    state: RmState;
    has_remap: boolean;
    count: Count;
    ppn: PPage;
    lead: VPage;
  end;

  RemapEntry: record
    valid: boolean;
    vpn: VPage;
    lead: VPage;
    slot: Way;
    old: boolean;
  end;

  L2Req: record
    vpn: VPage;
    line: Line;
  end;

  FillRsp: record
    vpn: VPage;
    line: Line;
    victim: boolean;
    ppn: PPage;
  end;

  ProbeRsp: record
    vpn: VPage;
    line: Line;
    synonym: boolean;
    lead: VPage;
  end;

  EvictReq: record
    lines: LineCount;
    ppn: PPage;
  end;

  RetryReq: record
    valid: boolean;
    e: EvictReq;
  end;

  InstallReq: record
    vpn: VPage;
    lead: VPage;
    slot: Way;
    older: array [Place] of boolean;
  end;

  ReplayReq: record
    lead: VPage;
    line: Line;
    answered: boolean;
  end;

  SweepPlace: record
    valid: boolean;
    slot: Way;
    visited: array [Row] of boolean;
    done: boolean;
  end;

  ReqIndex: 0..REQ_DEPTH;
  RspIndex: 0..RSP_DEPTH;
  ReplayIndex: 0..REPLAY_DEPTH;
  InstallIndex: 0..INSTALL_DEPTH;

  FillQueue: record n: ReqIndex; e: array [0..REQ_DEPTH-1] of L2Req; end;
  ProbeQueue: record n: ReqIndex; e: array [0..REQ_DEPTH-1] of L2Req; end;
  EvictQueue: record n: ReqIndex; e: array [0..REQ_DEPTH-1] of EvictReq; end;
  FillRspQueue: record n: RspIndex; e: array [0..RSP_DEPTH-1] of FillRsp; end;
  ProbeRspQueue: record n: RspIndex; e: array [0..RSP_DEPTH-1] of ProbeRsp; end;
  ReplayQueue: record n: ReplayIndex; e: array [0..REPLAY_DEPTH-1] of ReplayReq; end;
  ExpectQueue: record n: ReplayIndex; e: array [0..REPLAY_DEPTH-1] of ReplayReq; end;
  InstallQueue: record n: InstallIndex; e: array [0..INSTALL_DEPTH-1] of InstallReq; end;

var
  -- l2 and load-store unit
  resident: array [VPage] of array [Line] of boolean;
  miss: array [VPage] of array [Line] of MissState;
  fill_q: FillQueue;
  probe_q: ProbeQueue;
  evict_q: EvictQueue;
  -- eviction answered not done, issued again ahead of the queue, and
  -- whether one eviction granted behind it may still go first
  evict_retry: RetryReq;
  retry_pass: boolean;
  fill_rsp_q: FillRspQueue;
  probe_rsp_q: ProbeRspQueue;
  expected_replays: ExpectQueue;

  -- unit
  rm: array [Way] of RmEntry;
  remap: array [Row] of RemapEntry;
  install_q: InstallQueue;
  replay_q: ReplayQueue;
  replay_reserved: ReplayIndex;
  places: array [Place] of SweepPlace;
  -- places held by sweeps of other banks
  foreign_places: 0..PLACES;
  walk_row: Row;
  synonym_enable: boolean;
  flush_busy: boolean;
  flush_row: Row;
  flushes_left: 0..FLUSHES;
  enable_changes_left: 0..ENABLE_CHANGES;

function trans(v: VPage): PPage;
begin
  if CONFIG != 1 | v < 2 then
    return 0;
  else
    return 1;
  endif;
end;

function row_of(v: VPage): Row;
begin
  return v % ROWS;
end;

-- way matching a page, WAYS when absent
function find_way(p: PPage): 0..WAYS;
begin
  for w: Way do
    if rm[w].state != FREE & rm[w].ppn = p then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function held(p: PPage): 0..VPAGES*LINES;
var n: 0..VPAGES*LINES;
begin
  n := 0;
  for v: VPage do
    for l: Line do
      if resident[v][l] & trans(v) = p then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

-- lines counted at the reverse map but not yet resident or not yet released
function in_flight(p: PPage): 0..(RSP_DEPTH+(REQ_DEPTH+1)*LINES);
var n: 0..(RSP_DEPTH+(REQ_DEPTH+1)*LINES);
begin
  n := 0;
  for i: 0..RSP_DEPTH-1 do
    if i < fill_rsp_q.n then
      if !fill_rsp_q.e[i].victim & trans(fill_rsp_q.e[i].vpn) = p then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: 0..REQ_DEPTH-1 do
    if i < evict_q.n then
      if evict_q.e[i].ppn = p then
        n := n + evict_q.e[i].lines;
      endif;
    endif;
  endfor;
  if evict_retry.valid & evict_retry.e.ppn = p then
    n := n + evict_retry.e.lines;
  endif;
  return n;
end;

function free_places(): 0..PLACES;
var n: 0..PLACES;
begin
  n := 0;
  for k: Place do
    if !places[k].valid then
      n := n + 1;
    endif;
  endfor;
  return n - foreign_places;
end;

function slot_swept(s: Way): boolean;
begin
  return exists k: Place do places[k].valid & places[k].slot = s endexists;
end;

-- queue upkeep

procedure pop_fill();
var i: 0..REQ_DEPTH;
begin
  i := 0;
  while i + 1 < fill_q.n do
    fill_q.e[i] := fill_q.e[i+1];
    i := i + 1;
  endwhile;
  fill_q.n := fill_q.n - 1;
  undefine fill_q.e[fill_q.n];
end;

procedure pop_probe();
var i: 0..REQ_DEPTH;
begin
  i := 0;
  while i + 1 < probe_q.n do
    probe_q.e[i] := probe_q.e[i+1];
    i := i + 1;
  endwhile;
  probe_q.n := probe_q.n - 1;
  undefine probe_q.e[probe_q.n];
end;

procedure pop_evict();
var i: 0..REQ_DEPTH;
begin
  i := 0;
  while i + 1 < evict_q.n do
    evict_q.e[i] := evict_q.e[i+1];
    i := i + 1;
  endwhile;
  evict_q.n := evict_q.n - 1;
  undefine evict_q.e[evict_q.n];
end;

procedure pop_fill_rsp();
var i: 0..RSP_DEPTH;
begin
  i := 0;
  while i + 1 < fill_rsp_q.n do
    fill_rsp_q.e[i] := fill_rsp_q.e[i+1];
    i := i + 1;
  endwhile;
  fill_rsp_q.n := fill_rsp_q.n - 1;
  undefine fill_rsp_q.e[fill_rsp_q.n];
end;

procedure pop_probe_rsp();
var i: 0..RSP_DEPTH;
begin
  i := 0;
  while i + 1 < probe_rsp_q.n do
    probe_rsp_q.e[i] := probe_rsp_q.e[i+1];
    i := i + 1;
  endwhile;
  probe_rsp_q.n := probe_rsp_q.n - 1;
  undefine probe_rsp_q.e[probe_rsp_q.n];
end;

procedure pop_replay();
var i: 0..REPLAY_DEPTH;
begin
  i := 0;
  while i + 1 < replay_q.n do
    replay_q.e[i] := replay_q.e[i+1];
    i := i + 1;
  endwhile;
  replay_q.n := replay_q.n - 1;
  undefine replay_q.e[replay_q.n];
end;

procedure pop_expected();
var i: 0..REPLAY_DEPTH;
begin
  i := 0;
  while i + 1 < expected_replays.n do
    expected_replays.e[i] := expected_replays.e[i+1];
    i := i + 1;
  endwhile;
  expected_replays.n := expected_replays.n - 1;
  undefine expected_replays.e[expected_replays.n];
end;

procedure push_evict(n: LineCount; p: PPage);
begin
  evict_q.e[evict_q.n].lines := n;
  evict_q.e[evict_q.n].ppn := p;
  evict_q.n := evict_q.n + 1;
end;

procedure push_fill_rsp(v: VPage; l: Line; victim: boolean; p: PPage);
begin
  fill_rsp_q.e[fill_rsp_q.n].vpn := v;
  fill_rsp_q.e[fill_rsp_q.n].line := l;
  fill_rsp_q.e[fill_rsp_q.n].victim := victim;
  fill_rsp_q.e[fill_rsp_q.n].ppn := p;
  fill_rsp_q.n := fill_rsp_q.n + 1;
end;

procedure push_probe_rsp(v: VPage; l: Line; synonym: boolean; lead: VPage);
begin
  probe_rsp_q.e[probe_rsp_q.n].vpn := v;
  probe_rsp_q.e[probe_rsp_q.n].line := l;
  probe_rsp_q.e[probe_rsp_q.n].synonym := synonym;
  if synonym then
    probe_rsp_q.e[probe_rsp_q.n].lead := lead;
  endif;
  probe_rsp_q.n := probe_rsp_q.n + 1;
end;

procedure pop_install();
var i: 0..INSTALL_DEPTH;
begin
  i := 0;
  while i + 1 < install_q.n do
    install_q.e[i] := install_q.e[i+1];
    i := i + 1;
  endwhile;
  install_q.n := install_q.n - 1;
  undefine install_q.e[install_q.n];
end;

procedure free_way(w: Way);
begin
  rm[w].state := FREE;
  undefine rm[w].has_remap;
  undefine rm[w].count;
  undefine rm[w].ppn;
  undefine rm[w].lead;
end;

procedure clear_remap(r: Row);
begin
  remap[r].valid := false;
  undefine remap[r].vpn;
  undefine remap[r].lead;
  undefine remap[r].slot;
  undefine remap[r].old;
end;

procedure clear_place(k: Place);
begin
  places[k].valid := false;
  undefine places[k].slot;
  undefine places[k].visited;
  undefine places[k].done;
end;

startstate
begin
  for v: VPage do
    for l: Line do
      resident[v][l] := false;
      miss[v][l] := IDLE;
    endfor;
  endfor;
  fill_q.n := 0; undefine fill_q.e;
  probe_q.n := 0; undefine probe_q.e;
  evict_q.n := 0; undefine evict_q.e;
  evict_retry.valid := false; undefine evict_retry.e;
  retry_pass := false;
  foreign_places := 0;
  fill_rsp_q.n := 0; undefine fill_rsp_q.e;
  probe_rsp_q.n := 0; undefine probe_rsp_q.e;
  expected_replays.n := 0; undefine expected_replays.e;
  install_q.n := 0; undefine install_q.e;
  replay_q.n := 0; undefine replay_q.e;
  replay_reserved := 0;
  for w: Way do free_way(w); endfor;
  for r: Row do clear_remap(r); endfor;
  for k: Place do clear_place(k); endfor;
  walk_row := 0;
  synonym_enable := true;
  flush_busy := false;
  flush_row := 0;
  flushes_left := FLUSHES;
  enable_changes_left := ENABLE_CHANGES;
end;

-- l2 side

ruleset v: VPage; l: Line do
  rule "l2 miss sends probe"
    miss[v][l] = IDLE & !resident[v][l] & probe_q.n < REQ_DEPTH
    & probe_q.n + probe_rsp_q.n < RSP_DEPTH & replay_reserved < REPLAY_DEPTH
  ==>
  begin
    probe_q.e[probe_q.n].vpn := v;
    probe_q.e[probe_q.n].line := l;
    probe_q.n := probe_q.n + 1;
    replay_reserved := replay_reserved + 1;
    miss[v][l] := PROBING;
  end;

  rule "l2 sends fill"
    miss[v][l] = NEED_FILL & fill_q.n < REQ_DEPTH & fill_q.n + fill_rsp_q.n < RSP_DEPTH
  ==>
  begin
    fill_q.e[fill_q.n].vpn := v;
    fill_q.e[fill_q.n].line := l;
    fill_q.n := fill_q.n + 1;
    miss[v][l] := FILLING;
  end;

  rule "l2 evicts a line"
    resident[v][l] & evict_q.n < REQ_DEPTH
  ==>
  begin
    resident[v][l] := false;
    push_evict(1, trans(v));
  end;
endruleset;

rule "l2 takes probe response"
  probe_rsp_q.n > 0
==>
var r: ProbeRsp;
begin
  r := probe_rsp_q.e[0];
  pop_probe_rsp();

  if miss[r.vpn][r.line] != PROBING then
    error "probe response without a probe";
  endif;

  if r.synonym then
    miss[r.vpn][r.line] := IDLE;
    expected_replays.e[expected_replays.n].lead := r.lead;
    expected_replays.e[expected_replays.n].line := r.line;
    expected_replays.e[expected_replays.n].answered := true;
    expected_replays.n := expected_replays.n + 1;
    -- the replay of this probe may leave from now on
    for i: 0..REPLAY_DEPTH-1 do
      if i < replay_q.n & !replay_q.e[i].answered then
        replay_q.e[i].answered := true;
        return;
      endif;
    endfor;
    error "synonym answer without a queued replay";
  else
    miss[r.vpn][r.line] := NEED_FILL;
  endif;
end;

rule "l2 takes fill response"
  fill_rsp_q.n > 0
==>
var r: FillRsp;
var n: 0..VPAGES*LINES;
var q: PPage;
begin
  r := fill_rsp_q.e[0];
  pop_fill_rsp();

  if miss[r.vpn][r.line] != FILLING then
    error "fill response without a fill";
  endif;
  miss[r.vpn][r.line] := IDLE;

  if !r.victim then
    resident[r.vpn][r.line] := true;
  elsif r.ppn != trans(r.vpn) then
    -- victim: drop every line of that page, then miss again later
    q := r.ppn;
    n := held(q);
    if n > 0 & evict_q.n < REQ_DEPTH then
      for v: VPage do
        for l: Line do
          if trans(v) = q then
            resident[v][l] := false;
          endif;
        endfor;
      endfor;
      push_evict(n, q);
    endif;
  endif;
end;

rule "load-store unit takes replay"
  replay_q.n > 0 & replay_q.e[0].answered
==>
var r: ReplayReq;
begin
  r := replay_q.e[0];
  pop_replay();
  replay_reserved := replay_reserved - 1;

  if expected_replays.n = 0 then
    error "replay ahead of its probe response";
  endif;
  if expected_replays.e[0].lead != r.lead | expected_replays.e[0].line != r.line then
    error "replay out of probe order";
  endif;
  pop_expected();
end;

ruleset v: VPage do
  rule "lookup"
    !flush_busy
  ==>
  var r: Row;
  begin
    r := row_of(v);
    if remap[r].valid & remap[r].vpn = v & !slot_swept(remap[r].slot) & synonym_enable then
      if remap[r].old then
        error "lookup answered from an entry older than the flush";
      endif;
      if rm[remap[r].slot].state != LIVE & rm[remap[r].slot].state != SWEEP then
        error "lookup remapped through a free slot";
      endif;
    endif;
  end;
endruleset;

-- reverse map, one grant at a time

rule "grant fill"
  fill_q.n > 0
==>
var v: VPage;
var l: Line;
var p: PPage;
var w: 0..WAYS;
var victim: 0..WAYS;
begin
  v := fill_q.e[0].vpn;
  l := fill_q.e[0].line;
  p := trans(v);
  pop_fill();
  w := find_way(p);

  if w < WAYS then
    if rm[w].state = LIVE & rm[w].lead = v & rm[w].count < LINES then
      rm[w].count := rm[w].count + 1;
      push_fill_rsp(v, l, false, p);
    else
      push_fill_rsp(v, l, true, p);
    endif;
    return;
  endif;

  for x: Way do
    if rm[x].state = FREE then
      rm[x].state := LIVE;
      rm[x].has_remap := false;
      rm[x].count := 1;
      rm[x].ppn := p;
      rm[x].lead := v;
      push_fill_rsp(v, l, false, p);
      return;
    endif;
  endfor;

  victim := WAYS;
  for x: Way do
    if rm[x].state = LIVE then
      if victim = WAYS then
        victim := x;
      elsif rm[x].count < rm[victim].count then
        victim := x;
      endif;
    endif;
  endfor;

  if victim = WAYS then
    push_fill_rsp(v, l, true, p);
  else
    if rm[victim].count = 0 then
      error "victim with no lines";
    endif;
    push_fill_rsp(v, l, true, rm[victim].ppn);
  endif;
end;

rule "grant probe"
  probe_q.n > 0
==>
var v: VPage;
var l: Line;
var p: PPage;
var w: 0..WAYS;
begin
  v := probe_q.e[0].vpn;
  l := probe_q.e[0].line;
  p := trans(v);
  pop_probe();
  w := find_way(p);

  if w < WAYS then
    if rm[w].state = LIVE & rm[w].lead != v then
      rm[w].has_remap := true;
      push_probe_rsp(v, l, true, rm[w].lead);
      replay_q.e[replay_q.n].lead := rm[w].lead;
      replay_q.e[replay_q.n].line := l;
      replay_q.e[replay_q.n].answered := false;
      replay_q.n := replay_q.n + 1;
      if synonym_enable & install_q.n < INSTALL_DEPTH then
        install_q.e[install_q.n].vpn := v;
        install_q.e[install_q.n].lead := rm[w].lead;
        install_q.e[install_q.n].slot := w;
        for k: Place do
          install_q.e[install_q.n].older[k] := false;
        endfor;
        install_q.n := install_q.n + 1;
      endif;
      return;
    endif;
  endif;

  push_probe_rsp(v, l, false, v);
  replay_reserved := replay_reserved - 1;
end;

-- An eviction that would start a sweep with no place free is answered not
-- done. It changes nothing and goes back ahead of the queue.
procedure evict(n: LineCount; p: PPage);
var w: 0..WAYS;
var k: Place;
begin
  w := find_way(p);

  if w = WAYS then
    error "eviction of an absent page";
  endif;
  if rm[w].state = SWEEP then
    error "eviction of a page under sweep";
  endif;
  if n > rm[w].count then
    error "count underflow";
  endif;

  if n < rm[w].count then
    rm[w].count := rm[w].count - n;
  elsif !rm[w].has_remap then
    free_way(w);
  elsif free_places() = 0 then
    if evict_retry.valid then
      error "second eviction answered not done";
    endif;
    evict_retry.valid := true;
    evict_retry.e.lines := n;
    evict_retry.e.ppn := p;
    retry_pass := true;
  else
    rm[w].state := SWEEP;
    rm[w].count := 0;
    for x: Place do
      if !places[x].valid then
        k := x;
      endif;
    endfor;
    places[k].valid := true;
    places[k].slot := w;
    places[k].done := false;
    for r: Row do places[k].visited[r] := false; endfor;
    for i: 0..INSTALL_DEPTH-1 do
      if i < install_q.n then
        install_q.e[i].older[k] := true;
      endif;
    endfor;
  endif;
end;

-- An eviction is granted only with a free place, so the case that needs a
-- place never waits inside the bank. Under the retry it needs no place, and
-- only an eviction granted before a not-done answer goes ahead of the retry.
rule "grant eviction"
  evict_q.n > 0 & (RETRY ? !evict_retry.valid | retry_pass : free_places() > 0)
==>
var n: LineCount;
var p: PPage;
begin
  n := evict_q.e[0].lines;
  p := evict_q.e[0].ppn;
  pop_evict();
  retry_pass := false;
  evict(n, p);
end;

rule "grant retried eviction"
  evict_retry.valid
==>
var n: LineCount;
var p: PPage;
begin
  n := evict_retry.e.lines;
  p := evict_retry.e.ppn;
  evict_retry.valid := false;
  undefine evict_retry.e;
  retry_pass := false;
  evict(n, p);
end;

rule "sweep of another bank takes a place"
  RETRY & free_places() > 0
==>
begin
  foreign_places := foreign_places + 1;
end;

rule "sweep of another bank ends"
  foreign_places > 0
==>
begin
  foreign_places := foreign_places - 1;
end;

ruleset k: Place do
  rule "grant sweep-done writer"
    places[k].valid & places[k].done
  ==>
  begin
    if rm[places[k].slot].state != SWEEP then
      error "sweep done for a slot not under sweep";
    endif;
    for r: Row do
      if remap[r].valid & remap[r].slot = places[k].slot then
        error "place freed while a remap entry points to its slot";
      endif;
    endfor;
    for i: 0..INSTALL_DEPTH-1 do
      if i < install_q.n then
        if install_q.e[i].slot = places[k].slot then
          error "place freed while an install for its slot is queued";
        endif;
      endif;
    endfor;
    free_way(places[k].slot);
    clear_place(k);
  end;
endruleset;

-- remap side

rule "install"
  install_q.n > 0
==>
var i: InstallReq;
var r: Row;
begin
  i := install_q.e[0];
  pop_install();
  r := row_of(i.vpn);
  if !flush_busy & !slot_swept(i.slot) then
    remap[r].valid := true;
    remap[r].vpn := i.vpn;
    remap[r].lead := i.lead;
    remap[r].slot := i.slot;
    remap[r].old := false;
  endif;
end;

rule "walker visits a row"
  exists k: Place do places[k].valid & !places[k].done endexists & !flush_busy
==>
begin
  if remap[walk_row].valid & slot_swept(remap[walk_row].slot) then
    clear_remap(walk_row);
  endif;
  for k: Place do
    if places[k].valid & !places[k].done then
      places[k].visited[walk_row] := true;
    endif;
  endfor;
  walk_row := (walk_row + 1) % ROWS;
end;

ruleset k: Place do
  rule "sweep place complete"
    places[k].valid & !places[k].done
    & forall r: Row do places[k].visited[r] endforall
    & (!INSTALL_BOUND | forall i: 0..INSTALL_DEPTH-1 do
         i >= install_q.n | !install_q.e[i].older[k] endforall)
  ==>
  begin
    places[k].done := true;
    undefine places[k].visited;
  end;
endruleset;

rule "flush start"
  !flush_busy & flushes_left > 0
==>
begin
  flushes_left := flushes_left - 1;
  flush_busy := true;
  flush_row := 0;
  while install_q.n > 0 do pop_install(); endwhile;
  for r: Row do
    if remap[r].valid then
      remap[r].old := true;
    endif;
  endfor;
end;

rule "flush clears a row"
  flush_busy
==>
begin
  clear_remap(flush_row);
  if flush_row = ROWS - 1 then
    flush_busy := false;
    flush_row := 0;
  else
    flush_row := flush_row + 1;
  endif;
end;

rule "synonym enable changes"
  enable_changes_left > 0
==>
begin
  synonym_enable := !synonym_enable;
  if synonym_enable then
    enable_changes_left := enable_changes_left - 1;
  endif;
end;

-- ownership

invariant "one way per page"
  forall x: Way do forall y: Way do
    x = y | rm[x].state = FREE | rm[y].state = FREE | rm[x].ppn != rm[y].ppn
  endforall endforall;

invariant "lines only under the leading page"
  forall v: VPage do forall l: Line do
    !resident[v][l] |
    (find_way(trans(v)) < WAYS & rm[find_way(trans(v))].state = LIVE
     & rm[find_way(trans(v))].lead = v)
  endforall endforall;

-- counts

invariant "count equals lines held and in flight"
  forall p: PPage do
    find_way(p) = WAYS & held(p) + in_flight(p) = 0
    | find_way(p) < WAYS & rm[find_way(p)].state = SWEEP & held(p) + in_flight(p) = 0
    | find_way(p) < WAYS & rm[find_way(p)].state = LIVE
      & rm[find_way(p)].count = held(p) + in_flight(p)
  endforall;

-- remap table

invariant "remap entry names a live or swept slot of its page"
  forall r: Row do
    !remap[r].valid |
    (remap[r].lead != remap[r].vpn & trans(remap[r].lead) = trans(remap[r].vpn)
     & rm[remap[r].slot].state != FREE & rm[remap[r].slot].ppn = trans(remap[r].vpn)
     & rm[remap[r].slot].has_remap)
  endforall;

invariant "no entry older than the last flush"
  flush_busy | forall r: Row do !remap[r].valid | !remap[r].old endforall;

-- deadlock

liveness "unit drains"
  fill_q.n = 0 & probe_q.n = 0 & evict_q.n = 0 & fill_rsp_q.n = 0
  & probe_rsp_q.n = 0 & replay_q.n = 0 & install_q.n = 0 & !flush_busy
  & !evict_retry.valid
  & forall k: Place do !places[k].valid endforall;
