-- CONFIG 0 has one sweep place for two ways, so evictions run out of places.
-- To fit the run time, virtual page 1 fills only physical page 0, so page 1
-- is always led by virtual page 0. CONFIG 1 has two places, so two sweeps
-- overlap, and fixes the leading page (fills come from page 0, probes from
-- page 1). CONFIG 2 is the stacked bank of RM_BANKS = 8: each way is two
-- macros deep, physical page p lives in half p, and the remap bank has one
-- row in each half. Virtual page 1 probes page 0 and installs into the row
-- of half 1, and virtual page 2 probes page 1 and installs into half 0.
-- CONFIG 3 is CONFIG 2 with a third write-buffer entry. CONFIG 4 takes the
-- eviction retry: the eviction port issues without a place credit, and an
-- eviction that would start a sweep with no place free is answered not done
-- and issued again. It has the pages of CONFIG 1, one place, the result
-- register in front of the place allocation and no lookups. CONFIG 5 is
-- CONFIG 4 with the install path of the design.

const
  CONFIG: 0;
  STACKED: (CONFIG = 2 | CONFIG = 3);
  RETRY: (CONFIG >= 4);
  DRAIN_CHECK: (CONFIG = 4);
  STACK: (STACKED ? 2 : 1);
  VPAGES: (STACKED ? 3 : 2);
  PPAGES: 2;
  WAYS: 2;
  SLOTS: STACK * WAYS;
  LINES: 1;
  HALF_ROWS: 1;
  ROWS: STACK * HALF_ROWS;
  PLACES: (CONFIG = 0 | RETRY ? 1 : 2);
  FILL_CHOICES: (CONFIG = 0 ? PPAGES + 1 : PPAGES);
  PROBE_CHOICES: (CONFIG = 0 ? VPAGES * PPAGES : PPAGES);
  WB_DEPTH: (CONFIG = 3 ? 3 : 2);
  REPLAY_DEPTH: 1;
  INSTALL_DEPTH: 1;
  WALK_FORCE: 2;
  RETRY_DEPTH: 3;
  -- cycles from a probe's stage 2 to the first remap-bank grant of its install
  INSTALL_DELAY: (CONFIG = 5 ? 5 : 0);

type
  VPage: 0..VPAGES-1;
  PPage: 0..PPAGES-1;
  Way: 0..WAYS-1;
  Half: 0..STACK-1;
  Slot: 0..SLOTS-1;
  Row: 0..ROWS-1;
  HalfRow: 0..HALF_ROWS-1;
  -- the half a lookup reads, STACK for none
  LookupHalf: (RETRY ? STACK : 0)..STACK;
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
  Halves: array [Half] of Ways;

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
    half: Half;
    way: Way;
    entry: RmEntry;
  end;

  -- ppn is a checker field, not held by the design
  Install: record
    row: Row;
    slot: Slot;
    ppn: PPage;
  end;

  RemapEntry: record
    valid: boolean;
    slot: Slot;
    ppn: PPage;
  end;

  RemapStage: record
    valid: boolean;
    kind: RemapOp;
    row: Row;
    slot: Slot;
    ppn: PPage;
  end;
  RemapStages: array [Half] of RemapStage;

  SweepPlace: record
    valid: boolean;
    slot: Slot;
    visits: array [Half] of 0..HALF_ROWS;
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
  sram: Halves;
  reference: Halves;
  s1: Stage;
  s2: Stage;
  wb: array [0..WB_DEPTH-1] of BufferEntry;
  wb_count: 0..WB_DEPTH;

  -- install and replay
  replay_reserved: 0..REPLAY_DEPTH;
  replay_count: 0..REPLAY_DEPTH;
  install_q: array [0..INSTALL_DEPTH-1] of Install;
  install_count: 0..INSTALL_DEPTH;
  install_wait: 0..INSTALL_DELAY;

  -- evictions answered not done, oldest first, ahead of the port head
  retry: array [0..RETRY_DEPTH-1] of PPage;
  retry_count: 0..RETRY_DEPTH;

  -- sweep decided in stage 2, allocated from the result register
  allocating: boolean;
  allocate_slot: Slot;

  -- sweep
  places: Places;

  -- remap bank
  remap: RemapTable;
  r1: RemapStages;
  r2: RemapStages;
  walk_state: array [Half] of WalkState;
  walk_row: array [Half] of HalfRow;
  walk_wait: array [Half] of 0..WALK_FORCE;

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

procedure pop_retry();
var i: 0..RETRY_DEPTH;
begin
  i := 0;
  while i + 1 < retry_count do
    retry[i] := retry[i+1];
    i := i + 1;
  endwhile;
  retry_count := retry_count - 1;
  undefine retry[retry_count];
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
function merged(): Halves;
var e: Halves;
begin
  e := sram;
  for i: 0..WB_DEPTH-1 do
    if i < wb_count then
      e[wb[i].half][wb[i].way] := wb[i].entry;
    endif;
  endfor;
  return e;
end;

function op_half(o: Op): Half;
begin
  if o.kind = DONE then
    return places[o.place].slot / WAYS;
  endif;
  return o.ppn % STACK;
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

-- Under the retry, a place is free for the eviction in stage 2 when the
-- places not valid outnumber the sweeps decided but not yet allocated. The
-- one decided in the cycle before is still in the result register.
function place_room(): boolean;
begin
  return free_places() > (allocating ? 1 : 0);
end;

function eviction_ready(): boolean;
begin
  if RETRY then
    return retry_count > 0 | evict_head.valid;
  endif;
  return evict_head.valid & free_places() > evictions_in_flight();
end;

function slot_swept_in(p: Places; s: Slot): boolean;
begin
  return exists k: Place do p[k].valid & p[k].slot = s endexists;
end;

function walk_needed_in(p: Places; h: Half): boolean;
begin
  return exists k: Place do p[k].valid & p[k].visits[h] < HALF_ROWS endexists;
end;

function done_place(): 0..PLACES;
begin
  for k: Place do
    if places[k].valid & !places[k].writing
       & forall h: Half do places[k].visits[h] = HALF_ROWS endforall then
      return k;
    endif;
  endfor;
  return PLACES;
end;

-- every granted op takes a buffer slot as it leaves stage 2, whether it
-- writes or not. An empty stage 1 means a drain at the next edge, and after
-- any other grant the bank is refused in the next cycle unless the buffer
-- and stage 2 together hold fewer ops than the buffer has entries, so a
-- drain comes first.
function credit(): boolean;
begin
  return !s1.valid | wb_count + (s2.valid ? 1 : 0) < WB_DEPTH;
end;

function eligible(g: Grant): boolean;
begin
  switch g
  case G_FILL:
    return credit() & fill_head.valid;
  case G_PROBE:
    return credit() & probe_head.valid & replay_reserved < REPLAY_DEPTH;
  case G_EVICT:
    return credit() & eviction_ready();
  case G_DONE:
    return credit() & done_place() < PLACES;
  case G_NONE:
    return !(credit() & (fill_head.valid | probe_head.valid & replay_reserved < REPLAY_DEPTH
             | eviction_ready()
             | done_place() < PLACES));
  endswitch;
end;

-- Functional rules of one reverse-map operation on the two ways of a set.
-- Returns the way written (WAYS for none), whether the probe found a
-- synonym, whether an eviction started a sweep and whether it was answered
-- not done for want of a place.
procedure execute(o: Op; room: boolean; var e: Ways; var written: 0..WAYS;
                  var synonym: boolean; var sweep: boolean; var not_done: boolean);
var w: 0..WAYS;
begin
  written := WAYS;
  synonym := false;
  sweep := false;
  not_done := false;

  if o.kind = DONE then
    clear_entry(e[places[o.place].slot % WAYS]);
    written := places[o.place].slot % WAYS;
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
          written := w;
        elsif !e[w].has_remap then
          clear_entry(e[w]);
          written := w;
        elsif room then
          e[w].state := SWEEP;
          e[w].count := 0;
          sweep := true;
          written := w;
        else
          not_done := true;
        endif;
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
  for h: Half do
    for w: Way do
      clear_entry(sram[h][w]);
      clear_entry(reference[h][w]);
    endfor;
  endfor;
  clear_stage(s1);
  clear_stage(s2);
  undefine wb;
  wb_count := 0;
  replay_reserved := 0;
  replay_count := 0;
  undefine install_q;
  install_count := 0;
  install_wait := 0;
  undefine retry;
  retry_count := 0;
  allocating := false;
  undefine allocate_slot;
  for k: Place do clear_place(k); endfor;
  for r: Row do
    remap[r].valid := false;
    undefine remap[r].slot;
    undefine remap[r].ppn;
  endfor;
  for h: Half do
    clear_remap_stage(r1[h]);
    clear_remap_stage(r2[h]);
    walk_state[h] := W_IDLE;
    walk_row[h] := 0;
    walk_wait[h] := 0;
  endfor;
end;

-- A lookup wanting a half of the remap bank and a replay leaving are inputs
-- of the edge. A replay waits for its probe response, which the L2 may hold
-- back, so it may leave in any cycle. New requests enter the empty port heads
-- right after the edge.

ruleset g: Grant; lookup: LookupHalf; replay_leaves: boolean do
  rule "clock"
    !after_edge & eligible(g) & (!replay_leaves | replay_count > 0)
  ==>
  var view: Halves;
  var half: Half;
  var written: 0..WAYS;
  var synonym: boolean;
  var sweep: boolean;
  var not_done: boolean;
  var room: boolean;
  var retries: 0..RETRY_DEPTH;
  var before: Ways;
  var ref_written: 0..WAYS;
  var ref_synonym: boolean;
  var ref_sweep: boolean;
  var ref_not_done: boolean;
  var k: 0..PLACES;
  var oldest: 0..WB_DEPTH;
  var uses: array [Half] of array [Way] of 0..2;
  var pre_places: Places;
  var pre_remap: RemapTable;
  var wants_walk: array [Half] of boolean;
  var forced: array [Half] of boolean;
  var take_walk: array [Half] of boolean;
  var install_go: boolean;
  var install_half: Half;
  var accesses: 0..3;
  var new_r1: RemapStages;
  begin
    pre_places := places;
    pre_remap := remap;
    room := !RETRY | place_room();
    retries := retry_count;

    -- result register: the sweep decided in the cycle before takes the lowest
    -- free place, or place 0 when none is free, as the RTL does
    if allocating then
      k := 0;
      for x: Place do
        if !places[PLACES-1-x].valid then k := PLACES-1-x; endif;
      endfor;
      places[k].valid := true;
      places[k].slot := allocate_slot;
      for h: Half do places[k].visits[h] := 0; endfor;
      places[k].writing := false;
      allocating := false;
      undefine allocate_slot;
    endif;

    -- stage 2: read with bypass and update
    written := WAYS;
    undefine half;
    if s2.valid then
      half := op_half(s2.op);
      view := merged();
      for h: Half do
        for w: Way do
          if !same_entry(view[h][w], reference[h][w]) then
            error "stage 2 read differs from the reference (lost write)";
          endif;
        endfor;
      endfor;

      before := view[half];
      execute(s2.op, room, view[half], written, synonym, sweep, not_done);
      execute(s2.op, room, reference[half], ref_written, ref_synonym, ref_sweep, ref_not_done);

      -- not done: the bank is left as it was and the port issues it again
      if not_done then
        if written < WAYS | exists w: Way do !same_entry(before[w], view[half][w]) endexists then
          error "not-done eviction changed the bank";
        endif;
        if retry_count = RETRY_DEPTH then
          error "retry queue overflow";
        endif;
        retry[retry_count] := s2.op.ppn;
        retry_count := retry_count + 1;
      endif;

      if s2.op.kind = PROBE then
        if synonym then
          if replay_count = REPLAY_DEPTH then
            error "replay queue overflow";
          endif;
          replay_count := replay_count + 1;
          -- a full install queue drops the install
          if install_count < INSTALL_DEPTH then
            if install_count = 0 then
              install_wait := INSTALL_DELAY;
            endif;
            for x: Way do
              if view[half][x].state = LIVE & view[half][x].ppn = s2.op.ppn then
                install_q[install_count].row := s2.op.vpn % ROWS;
                install_q[install_count].slot := half * WAYS + x;
                install_q[install_count].ppn := s2.op.ppn;
              endif;
            endfor;
            install_count := install_count + 1;
          endif;
        else
          replay_reserved := replay_reserved - 1;
        endif;
      endif;

      if sweep & RETRY then
        allocating := true;
        allocate_slot := half * WAYS + written;
      elsif sweep then
        if free_places() = 0 then
          error "sweep without a free place";
        endif;
        k := PLACES;
        for x: Place do
          if k = PLACES & !places[x].valid then k := x; endif;
        endfor;
        places[k].valid := true;
        places[k].slot := half * WAYS + written;
        for h: Half do places[k].visits[h] := 0; endfor;
        places[k].writing := false;
      endif;

      if s2.op.kind = DONE then
        for r: Row do
          if pre_remap[r].valid & pre_remap[r].slot = places[s2.op.place].slot then
            error "place freed while a remap entry points to its slot";
          endif;
        endfor;
        -- every queued install predates the place, since a probe of a swept
        -- page queues none
        for i: 0..INSTALL_DEPTH-1 do
          if i < install_count & install_q[i].slot = places[s2.op.place].slot then
            error "place freed while an install for its slot is queued";
          endif;
        endfor;
        clear_place(s2.op.place);
      endif;
    endif;

    -- drains: the oldest entry of every half that no read uses this edge
    for h: Half do
      for w: Way do uses[h][w] := 0; endfor;
    endfor;
    if s1.valid then
      for w: Way do uses[op_half(s1.op)][w] := 1; endfor;
    endif;
    for h: Half do
      if !(s1.valid & op_half(s1.op) = h) then
        oldest := WB_DEPTH;
        for i: 0..WB_DEPTH-1 do
          if oldest = WB_DEPTH & i < wb_count & wb[i].half = h then oldest := i; endif;
        endfor;
        if oldest < WB_DEPTH then
          uses[h][wb[oldest].way] := uses[h][wb[oldest].way] + 1;
          sram[h][wb[oldest].way] := wb[oldest].entry;
          for i: 0..WB_DEPTH-2 do
            if i >= oldest then wb[i] := wb[i+1]; endif;
          endfor;
          wb_count := wb_count - 1;
          undefine wb[wb_count];
        endif;
      endif;
    endfor;
    for h: Half do
      for w: Way do
        if uses[h][w] > 1 then
          error "reverse-map macro with two accesses in one cycle";
        endif;
      endfor;
    endfor;

    -- then the new entry
    if s2.valid & wb_count = WB_DEPTH then
      error "stage 2 op finds no free buffer slot";
    endif;
    if written < WAYS then
      wb[wb_count].half := half;
      wb[wb_count].way := written;
      wb[wb_count].entry := view[half][written];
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
    -- the port sees a not-done answer one cycle after stage 2, so the
    -- eviction granted at that edge still comes from the port head
    case G_EVICT:
      if retries > 0 then
        s1.valid := true;
        s1.op.kind := EVICT;
        undefine s1.op.vpn;
        s1.op.ppn := retry[0];
        s1.op.lines := 1;
        undefine s1.op.place;
        pop_retry();
      else
        s1 := evict_head;
        clear_stage(evict_head);
      endif;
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

    for h: Half do
      -- remap half, stage 2: walker compare against places valid this cycle
      if r2[h].valid then
        if pre_remap[r2[h].row].valid & slot_swept_in(pre_places, pre_remap[r2[h].row].slot) then
          walk_state[h] := W_CLEAR;
        else
          for x: Place do
            if pre_places[x].valid & places[x].valid & pre_places[x].visits[h] < HALF_ROWS then
              places[x].visits[h] := places[x].visits[h] + 1;
            endif;
          endfor;
          walk_row[h] := (walk_row[h] + 1) % HALF_ROWS;
          walk_state[h] := W_IDLE;
        endif;
      endif;

      -- remap half, stage 1: the SRAM write or read is sampled here
      clear_remap_stage(r2[h]);
      if r1[h].valid then
        switch r1[h].kind
        case R_INSTALL:
          if !slot_swept_in(pre_places, r1[h].slot) then
            remap[r1[h].row].valid := true;
            remap[r1[h].row].slot := r1[h].slot;
            remap[r1[h].row].ppn := r1[h].ppn;
          endif;
        case R_CLEAR:
          remap[r1[h].row].valid := false;
          undefine remap[r1[h].row].slot;
          undefine remap[r1[h].row].ppn;
          for x: Place do
            if pre_places[x].valid & places[x].valid & pre_places[x].visits[h] < HALF_ROWS then
              places[x].visits[h] := places[x].visits[h] + 1;
            endif;
          endfor;
          walk_row[h] := (walk_row[h] + 1) % HALF_ROWS;
          walk_state[h] := W_IDLE;
        case R_READ:
          r2[h] := r1[h];
        endswitch;
      endif;
    endfor;

    -- remap arbitration: forced walker, install, lookup, walker. A walker
    -- takes its half when no install or lookup is granted there.
    for h: Half do
      wants_walk[h] := walk_needed_in(pre_places, h) & walk_state[h] != W_BUSY;
      forced[h] := wants_walk[h] & walk_wait[h] = WALK_FORCE;
    endfor;
    install_go := false;
    undefine install_half;
    if install_count > 0 then
      install_half := install_q[0].row / HALF_ROWS;
      install_go := !forced[install_half] & install_wait = 0;
    endif;
    for h: Half do
      take_walk[h] := wants_walk[h]
        & (forced[h] | !(install_go & install_half = h) & !(!install_go & lookup = h));
      accesses := 0;
      if take_walk[h] then accesses := accesses + 1; endif;
      if install_go & install_half = h then accesses := accesses + 1; endif;
      if !install_go & lookup = h & !forced[h] then accesses := accesses + 1; endif;
      if accesses > 1 then
        error "remap macro with two accesses in one cycle";
      endif;
    endfor;

    for h: Half do
      clear_remap_stage(new_r1[h]);
      if take_walk[h] then
        new_r1[h].valid := true;
        new_r1[h].row := h * HALF_ROWS + walk_row[h];
        if walk_state[h] = W_CLEAR then
          new_r1[h].kind := R_CLEAR;
        else
          new_r1[h].kind := R_READ;
        endif;
        walk_state[h] := W_BUSY;
        walk_wait[h] := 0;
      elsif install_go & install_half = h then
        new_r1[h].valid := true;
        new_r1[h].kind := R_INSTALL;
        new_r1[h].row := install_q[0].row;
        new_r1[h].slot := install_q[0].slot;
        new_r1[h].ppn := install_q[0].ppn;
      endif;
      if wants_walk[h] & !take_walk[h] & walk_wait[h] < WALK_FORCE then
        walk_wait[h] := walk_wait[h] + 1;
      endif;
      if !walk_needed_in(places, h) then
        walk_wait[h] := 0;
      endif;
    endfor;
    if install_go then
      pop_install();
    elsif install_wait > 0 then
      install_wait := install_wait - 1;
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
        probe_head.op.vpn := (STACKED ? probe_in : 1);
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
var e: Halves;
begin
  e := merged();
  for h: Half do
    for w: Way do
      if !same_entry(e[h][w], reference[h][w]) then return false; endif;
    endfor;
  endfor;
  return true;
end;

invariant "no lost write"
  buffer_matches();

invariant "remap entries point to live or swept slots"
  forall r: Row do
    !remap[r].valid | reference[remap[r].slot / WAYS][remap[r].slot % WAYS].state != FREE
    & reference[remap[r].slot / WAYS][remap[r].slot % WAYS].ppn = remap[r].ppn
  endforall;

function holders(s: Slot): 0..PLACES+1;
var n: 0..PLACES+1;
begin
  n := 0;
  for k: Place do
    if places[k].valid & places[k].slot = s then n := n + 1; endif;
  endfor;
  if allocating & allocate_slot = s then n := n + 1; endif;
  return n;
end;

-- two sweeps that share a place leave one of them without a place
invariant "every swept way holds one place"
  forall h: Half do forall w: Way do
    holders(h * WAYS + w) = (reference[h][w].state = SWEEP ? 1 : 0)
  endforall endforall;

function drained(): boolean;
begin
  return !fill_head.valid & !probe_head.valid & !evict_head.valid & !s1.valid & !s2.valid
    & wb_count = 0 & install_count = 0 & replay_count = 0
    & retry_count = 0 & !allocating
    & forall h: Half do !r1[h].valid & !r2[h].valid endforall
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

-- From every state the bank can reach one with no eviction waiting for a
-- retry or in its stages, which a retry that keeps the sweep-done writer out
-- for ever would prevent.
liveness "retried evictions complete"
  !DRAIN_CHECK | retry_count = 0 & !(s1.valid & s1.op.kind = EVICT) & !(s2.valid & s2.op.kind = EVICT);
