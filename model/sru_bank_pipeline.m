-- CONFIG 0 has one sweep place for two ways, so evictions run out of places.
-- To fit the run time, virtual page 1 fills only physical page 0, so page 1
-- is always led by virtual page 0. CONFIG 1 has two places, so two sweeps
-- overlap, and fixes the leading page (fills come from page 0, probes from
-- page 1).

const
  CONFIG: 0;
  VPAGES: 2;
  PPAGES: 2;
  WAYS: 2;
  LINES: 1;
  ROWS: 1;
  PLACES: CONFIG + 1;
  FILL_CHOICES: (CONFIG = 0 ? PPAGES + 1 : PPAGES);
  PROBE_CHOICES: (CONFIG = 0 ? VPAGES * PPAGES : PPAGES);
  WB_DEPTH: 2;
  REPLAY_DEPTH: 1;
  INSTALL_DEPTH: 1;
  WALK_FORCE: 2;

type
  VPage: 0..VPAGES-1;
  PPage: 0..PPAGES-1;
  Way: 0..WAYS-1;
  Row: 0..ROWS-1;
  Place: 0..PLACES-1;
  Count: 0..LINES;
  LineCount: 1..LINES;

  RmState: enum {FREE, LIVE, SWEEP};
  OpKind: enum {FILL, PROBE, EVICT, DONE};
  -- arbiter choices, NONE when nothing is eligible
  Grant: enum {G_FILL, G_PROBE, G_EVICT, G_DONE, G_NONE};
  WalkState: enum {W_IDLE, W_BUSY, W_CLEAR};
  RemapOp: enum {R_INSTALL, R_READ, R_CLEAR};

  RmEntry: record
    state: RmState;
    has_remap: boolean;
    count: Count;
    ppn: PPage;
    lead: VPage;
  end;
  Ways: array [Way] of RmEntry;

  Op: record
    kind: OpKind;
    vpn: VPage;
    ppn: PPage;
    lines: LineCount;
    place: Place;
  end;

  Stage: record
    valid: boolean;
    op: Op;
  end;

  BufferEntry: record
    way: Way;
    entry: RmEntry;
  end;

  -- ppn is a checker field, not held by the design
  Install: record
    row: Row;
    slot: Way;
    ppn: PPage;
  end;

  RemapEntry: record
    valid: boolean;
    slot: Way;
    ppn: PPage;
  end;

  RemapStage: record
    valid: boolean;
    kind: RemapOp;
    row: Row;
    slot: Way;
    ppn: PPage;
  end;

  SweepPlace: record
    valid: boolean;
    slot: Way;
    visits: 0..ROWS;
    writing: boolean;
  end;
  Places: array [Place] of SweepPlace;
  RemapTable: array [Row] of RemapEntry;

var
  after_edge: boolean;
  quiesce: boolean;

  -- port heads
  fill_head: Stage;
  probe_head: Stage;
  evict_head: Stage;

  -- reverse-map bank
  sram: Ways;
  reference: Ways;
  s1: Stage;
  s2: Stage;
  wb: array [0..WB_DEPTH-1] of BufferEntry;
  wb_count: 0..WB_DEPTH;

  -- install and replay
  replay_reserved: 0..REPLAY_DEPTH;
  replay_count: 0..REPLAY_DEPTH;
  install_q: array [0..INSTALL_DEPTH-1] of Install;
  install_count: 0..INSTALL_DEPTH;

  -- sweep
  places: Places;

  -- remap bank
  remap: RemapTable;
  r1: RemapStage;
  r2: RemapStage;
  walk_state: WalkState;
  walk_row: Row;
  walk_wait: 0..WALK_FORCE;

procedure clear_entry(var e: RmEntry);
begin
  e.state := FREE;
  undefine e.has_remap;
  undefine e.count;
  undefine e.ppn;
  undefine e.lead;
end;

procedure clear_stage(var s: Stage);
begin
  s.valid := false;
  undefine s.op;
end;

procedure clear_remap_stage(var s: RemapStage);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.row;
  undefine s.slot;
  undefine s.ppn;
end;

procedure clear_place(k: Place);
begin
  places[k].valid := false;
  undefine places[k].slot;
  undefine places[k].visits;
  undefine places[k].writing;
end;

procedure pop_install();
var i: 0..INSTALL_DEPTH;
begin
  i := 0;
  while i + 1 < install_count do
    install_q[i] := install_q[i+1];
    i := i + 1;
  endwhile;
  install_count := install_count - 1;
  undefine install_q[install_count];
end;

function same_entry(a: RmEntry; b: RmEntry): boolean;
begin
  if a.state != b.state then return false; endif;
  if a.state = FREE then return true; endif;
  return a.has_remap = b.has_remap & a.count = b.count & a.ppn = b.ppn & a.lead = b.lead;
end;

-- bank contents as a read with bypass sees them, youngest buffer entry last
function merged(): Ways;
var e: Ways;
begin
  e := sram;
  for i: 0..WB_DEPTH-1 do
    if i < wb_count then
      e[wb[i].way] := wb[i].entry;
    endif;
  endfor;
  return e;
end;

function free_places(): 0..PLACES;
var n: 0..PLACES;
begin
  n := 0;
  for k: Place do
    if !places[k].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function evictions_in_flight(): 0..2;
var n: 0..2;
begin
  n := 0;
  if s1.valid & s1.op.kind = EVICT then n := n + 1; endif;
  if s2.valid & s2.op.kind = EVICT then n := n + 1; endif;
  return n;
end;

function slot_swept_in(p: Places; s: Way): boolean;
begin
  return exists k: Place do p[k].valid & p[k].slot = s endexists;
end;

function walk_needed_in(p: Places): boolean;
begin
  return exists k: Place do p[k].valid & p[k].visits < ROWS endexists;
end;

function done_place(): 0..PLACES;
begin
  for k: Place do
    if places[k].valid & places[k].visits = ROWS & !places[k].writing then
      return k;
    endif;
  endfor;
  return PLACES;
end;

-- every granted op takes a buffer slot as it leaves stage 2, whether it
-- writes or not. An empty stage 1 means a drain at the next edge, and after
-- any other grant the bank is refused in the next cycle unless its buffer is
-- empty, so a drain comes first.
function credit(): boolean;
begin
  return !s1.valid | wb_count = 0 | wb_count = 1 & !s2.valid;
end;

function eligible(g: Grant): boolean;
begin
  switch g
  case G_FILL:
    return credit() & fill_head.valid;
  case G_PROBE:
    return credit() & probe_head.valid & replay_reserved < REPLAY_DEPTH;
  case G_EVICT:
    return credit() & evict_head.valid & free_places() > evictions_in_flight();
  case G_DONE:
    return credit() & done_place() < PLACES;
  case G_NONE:
    return !(credit() & (fill_head.valid | probe_head.valid & replay_reserved < REPLAY_DEPTH
             | evict_head.valid & free_places() > evictions_in_flight()
             | done_place() < PLACES));
  endswitch;
end;

-- Functional rules of one reverse-map operation on the two ways of a set.
-- Returns the way written (WAYS for none), whether the probe found a
-- synonym and whether an eviction started a sweep.
procedure execute(o: Op; var e: Ways; var written: 0..WAYS; var synonym: boolean;
                  var sweep: boolean);
var w: 0..WAYS;
begin
  written := WAYS;
  synonym := false;
  sweep := false;

  if o.kind = DONE then
    clear_entry(e[places[o.place].slot]);
    written := places[o.place].slot;
    return;
  endif;

  w := WAYS;
  for x: Way do
    if e[x].state != FREE & e[x].ppn = o.ppn then w := x; endif;
  endfor;

  switch o.kind
  case FILL:
    if w < WAYS then
      if e[w].state = LIVE & e[w].lead = o.vpn & e[w].count < LINES then
        e[w].count := e[w].count + 1;
        written := w;
      endif;
    else
      for x: Way do
        if written = WAYS & e[x].state = FREE then
          e[x].state := LIVE;
          e[x].has_remap := false;
          e[x].count := 1;
          e[x].ppn := o.ppn;
          e[x].lead := o.vpn;
          written := x;
        endif;
      endfor;
    endif;

  case PROBE:
    if w < WAYS then
      if e[w].state = LIVE & e[w].lead != o.vpn then
        synonym := true;
        if !e[w].has_remap then
          e[w].has_remap := true;
          written := w;
        endif;
      endif;
    endif;

  case EVICT:
    if w < WAYS then
      if e[w].state = LIVE then
        if o.lines < e[w].count then
          e[w].count := e[w].count - o.lines;
        elsif e[w].has_remap then
          e[w].state := SWEEP;
          e[w].count := 0;
          sweep := true;
        else
          clear_entry(e[w]);
        endif;
        written := w;
      endif;
    endif;
  endswitch;
end;

startstate
begin
  after_edge := false;
  quiesce := false;
  clear_stage(fill_head);
  clear_stage(probe_head);
  clear_stage(evict_head);
  for w: Way do
    clear_entry(sram[w]);
    clear_entry(reference[w]);
  endfor;
  clear_stage(s1);
  clear_stage(s2);
  undefine wb;
  wb_count := 0;
  replay_reserved := 0;
  replay_count := 0;
  undefine install_q;
  install_count := 0;
  for k: Place do clear_place(k); endfor;
  for r: Row do
    remap[r].valid := false;
    undefine remap[r].slot;
    undefine remap[r].ppn;
  endfor;
  clear_remap_stage(r1);
  clear_remap_stage(r2);
  walk_state := W_IDLE;
  walk_row := 0;
  walk_wait := 0;
end;

-- A lookup wanting the remap bank and a replay leaving are inputs of the
-- edge. A replay waits for its probe response, which the L2 may hold back,
-- so it may leave in any cycle. New requests enter the empty port heads
-- right after the edge.

ruleset g: Grant; lookup_wants: boolean; replay_leaves: boolean do
  rule "clock"
    !after_edge & eligible(g) & (!replay_leaves | replay_count > 0)
  ==>
  var view: Ways;
  var written: 0..WAYS;
  var synonym: boolean;
  var sweep: boolean;
  var ref_written: 0..WAYS;
  var ref_synonym: boolean;
  var ref_sweep: boolean;
  var k: 0..PLACES;
  var pre_places: Places;
  var pre_remap: RemapTable;
  var wants_walk: boolean;
  var take_walk: boolean;
  var new_r1: RemapStage;
  begin
    pre_places := places;
    pre_remap := remap;

    -- stage 2: read with bypass and update
    written := WAYS;
    if s2.valid then
      view := merged();
      for w: Way do
        if !same_entry(view[w], reference[w]) then
          error "stage 2 read differs from the reference (lost write)";
        endif;
      endfor;

      execute(s2.op, view, written, synonym, sweep);
      execute(s2.op, reference, ref_written, ref_synonym, ref_sweep);

      if s2.op.kind = PROBE then
        if synonym then
          if replay_count = REPLAY_DEPTH then
            error "replay queue overflow";
          endif;
          replay_count := replay_count + 1;
          -- a full install queue drops the install
          if install_count < INSTALL_DEPTH then
            for x: Way do
              if view[x].state = LIVE & view[x].ppn = s2.op.ppn then
                install_q[install_count].row := s2.op.vpn % ROWS;
                install_q[install_count].slot := x;
                install_q[install_count].ppn := s2.op.ppn;
              endif;
            endfor;
            install_count := install_count + 1;
          endif;
        else
          replay_reserved := replay_reserved - 1;
        endif;
      endif;

      if sweep then
        if free_places() = 0 then
          error "sweep without a free place";
        endif;
        k := PLACES;
        for x: Place do
          if k = PLACES & !places[x].valid then k := x; endif;
        endfor;
        places[k].valid := true;
        places[k].slot := written;
        places[k].visits := 0;
        places[k].writing := false;
      endif;

      if s2.op.kind = DONE then
        for r: Row do
          if pre_remap[r].valid & pre_remap[r].slot = places[s2.op.place].slot then
            error "place freed while a remap entry points to its slot";
          endif;
        endfor;
        clear_place(s2.op.place);
      endif;
    endif;

    -- drain in a cycle without a read, then take the new entry
    if !s1.valid & wb_count > 0 then
      sram[wb[0].way] := wb[0].entry;
      for i: 0..WB_DEPTH-2 do wb[i] := wb[i+1]; endfor;
      wb_count := wb_count - 1;
      undefine wb[wb_count];
    endif;
    if s2.valid & wb_count = WB_DEPTH then
      error "stage 2 op finds no free buffer slot";
    endif;
    if written < WAYS then
      wb[wb_count].way := written;
      wb[wb_count].entry := view[written];
      wb_count := wb_count + 1;
    endif;

    -- stage 1 to stage 2, the read is sampled here
    s2 := s1;

    -- arbitration
    switch g
    case G_FILL:
      s1 := fill_head;
      clear_stage(fill_head);
    case G_PROBE:
      s1 := probe_head;
      clear_stage(probe_head);
      replay_reserved := replay_reserved + 1;
    case G_EVICT:
      s1 := evict_head;
      clear_stage(evict_head);
    case G_DONE:
      k := done_place();
      s1.valid := true;
      s1.op.kind := DONE;
      undefine s1.op.vpn;
      undefine s1.op.ppn;
      undefine s1.op.lines;
      s1.op.place := k;
      places[k].writing := true;
    case G_NONE:
      clear_stage(s1);
    endswitch;

    -- remap bank, stage 2: walker compare against places valid this cycle
    if r2.valid then
      if pre_remap[r2.row].valid & slot_swept_in(pre_places, pre_remap[r2.row].slot) then
        walk_state := W_CLEAR;
      else
        for x: Place do
          if pre_places[x].valid & pre_places[x].visits < ROWS then
            places[x].visits := places[x].visits + 1;
          endif;
        endfor;
        walk_row := (walk_row + 1) % ROWS;
        walk_state := W_IDLE;
      endif;
    endif;

    -- remap bank, stage 1: the SRAM write or read is sampled here
    clear_remap_stage(r2);
    if r1.valid then
      switch r1.kind
      case R_INSTALL:
        if !slot_swept_in(pre_places, r1.slot) then
          remap[r1.row].valid := true;
          remap[r1.row].slot := r1.slot;
          remap[r1.row].ppn := r1.ppn;
        endif;
      case R_CLEAR:
        remap[r1.row].valid := false;
        undefine remap[r1.row].slot;
        undefine remap[r1.row].ppn;
        for x: Place do
          if pre_places[x].valid & pre_places[x].visits < ROWS then
            places[x].visits := places[x].visits + 1;
          endif;
        endfor;
        walk_row := (walk_row + 1) % ROWS;
        walk_state := W_IDLE;
      case R_READ:
        r2 := r1;
      endswitch;
    endif;

    -- remap bank arbitration: forced walker, install, lookup, walker
    wants_walk := walk_needed_in(pre_places) & walk_state != W_BUSY;
    take_walk := wants_walk & (walk_wait = WALK_FORCE | (install_count = 0 & !lookup_wants));
    clear_remap_stage(new_r1);
    if take_walk then
      new_r1.valid := true;
      new_r1.row := walk_row;
      if walk_state = W_CLEAR then
        new_r1.kind := R_CLEAR;
      else
        new_r1.kind := R_READ;
      endif;
      walk_state := W_BUSY;
      walk_wait := 0;
    elsif install_count > 0 then
      new_r1.valid := true;
      new_r1.kind := R_INSTALL;
      new_r1.row := install_q[0].row;
      new_r1.slot := install_q[0].slot;
      new_r1.ppn := install_q[0].ppn;
      pop_install();
    endif;
    if wants_walk & !take_walk & walk_wait < WALK_FORCE then
      walk_wait := walk_wait + 1;
    endif;
    if !walk_needed_in(places) then
      walk_wait := 0;
    endif;
    r1 := new_r1;

    if replay_leaves then
      replay_count := replay_count - 1;
      replay_reserved := replay_reserved - 1;
    endif;
    after_edge := !quiesce;
  end;
endruleset;

ruleset fill_in: 0..FILL_CHOICES; probe_in: 0..PROBE_CHOICES; evict_in: 0..PPAGES do
  rule "requests"
    after_edge
    & (fill_in = 0 | !fill_head.valid)
    & (probe_in = 0 | !probe_head.valid)
    & (evict_in = 0 | !evict_head.valid)
  ==>
  begin
    if fill_in > 0 then
      fill_head.valid := true;
      fill_head.op.kind := FILL;
      fill_head.op.vpn := (fill_in - 1) / PPAGES;
      fill_head.op.ppn := (fill_in - 1) % PPAGES;
    endif;
    if probe_in > 0 then
      probe_head.valid := true;
      probe_head.op.kind := PROBE;
      if CONFIG = 0 then
        probe_head.op.vpn := (probe_in - 1) % VPAGES;
        probe_head.op.ppn := (probe_in - 1) / VPAGES;
      else
        probe_head.op.vpn := 1;
        probe_head.op.ppn := probe_in - 1;
      endif;
    endif;
    if evict_in > 0 then
      evict_head.valid := true;
      evict_head.op.kind := EVICT;
      evict_head.op.ppn := evict_in - 1;
      evict_head.op.lines := 1;
    endif;
    after_edge := false;
  end;
endruleset;

function buffer_matches(): boolean;
var e: Ways;
begin
  e := merged();
  for w: Way do
    if !same_entry(e[w], reference[w]) then return false; endif;
  endfor;
  return true;
end;

invariant "no lost write"
  buffer_matches();

invariant "remap entries point to live or swept slots"
  forall r: Row do
    !remap[r].valid | reference[remap[r].slot].state != FREE
    & reference[remap[r].slot].ppn = remap[r].ppn
  endforall;

function drained(): boolean;
begin
  return !fill_head.valid & !probe_head.valid & !evict_head.valid & !s1.valid & !s2.valid
    & wb_count = 0 & install_count = 0 & replay_count = 0 & !r1.valid & !r2.valid
    & forall k: Place do !places[k].valid endforall;
end;

-- Deadlock check: once requests stop, every state must change until the bank
-- has drained, so a state that only repeats itself is reported as a deadlock.
rule "requests stop"
  !after_edge & !quiesce
==>
begin
  quiesce := true;
end;

rule "requests resume"
  quiesce & drained()
==>
begin
  quiesce := false;
end;
