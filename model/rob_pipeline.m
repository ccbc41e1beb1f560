-- Reorder buffer pipeline, one clock edge per rule, with the metadata RAM port.

const
  ENTRIES: 3;             -- reorder entries (64 in the RTL)
  JOBS: 3;                -- requests and replies in flight at the index engine
  RESETS: 2;              -- core resets and writes of OFF along one path
  LOST: ENTRIES * RESETS;

  -- With both switches false a hit reference is overwritten by the result counts.
  WORD1_CHECK_AT_WRITE: true;   -- index_hit is tested in the cycle word1 is written
  RESULT_FIRST: true;           -- result writes take the port before reply writes

  -- Set to true to withdraw a presented request when OFF is set.
  PASS_PRESENTED: false;
  -- Set to true to decide a hit as soon as the request pointer reaches it, even
  -- while the flush handshake or the request register holds the request back.
  DECIDE_ON_ARRIVAL: false;

type
  entry_t: 0..ENTRIES-1;
  job_t: 0..JOBS-1;
  job_count_t: 0..JOBS;
  use_count_t: 0..ENTRIES;
  lost_count_t: 0..LOST;
  reset_count_t: 0..RESETS;
  reply_choice_t: 0..2*JOBS;    -- 0 none, 1..JOBS miss of job k-1, then hits

  phase_t: enum { IN_RESET, FLUSH_HIGH, FLUSH_LOW, RUN };
  sketch_t: enum { SKETCH_WAIT, SKETCH_MISS, SKETCH_HIT };
  chunk_event_t: enum { NO_EVENT, ALLOCATE, SKETCH_HIT_IN, SKETCH_MISS_IN, RESULT_IN };
  word1_t: enum { WORD1_OTHER, WORD1_COUNTS, WORD1_REFERENCE };
  result_step_t: enum { RESULT_IDLE, WRITE_WORD0, WRITE_WORD1 };
  release_step_t: enum { RELEASE_IDLE, READ_WORD0, READ_WORD1, DESCRIPTOR };

  entry_rec: record
    busy: boolean;
    order: boolean;
    sketch: sketch_t;
    requested: boolean;
    outstanding: boolean;
    index_hit: boolean;
    reply_done: boolean;
    result_done: boolean;
    word0_own: boolean;         -- metadata RAM word 2e
    word1: word1_t;             -- metadata RAM word 2e+1
    index_off: boolean;         -- hit passed over (passed_q)
  end;

  job_rec: record
    epoch: boolean;
    entry: entry_t;
    owner_live: boolean;
  end;

var
  -- CONTROL
  phase: phase_t;
  core_epoch: boolean;
  register_epoch: boolean;
  resets: reset_count_t;
  restart_pending: boolean;
  core_off: boolean;
  register_off: boolean;

  -- TABLES AND POINTERS
  entries: array [entry_t] of entry_rec;
  in_use: use_count_t;
  alloc_ptr: entry_t;
  alloc_order: boolean;
  sketch_ptr: entry_t;
  request_ptr: entry_t;
  result_ptr: entry_t;
  release_ptr: entry_t;

  -- RESULT WRITE BUFFER
  result_step: result_step_t;
  result_entry: entry_t;
  result_skip_word1: boolean;

  -- REPLY HOLDING REGISTER
  hold_valid: boolean;
  hold_entry: entry_t;
  hold_owner_live: boolean;

  -- REQUEST REGISTER
  request_valid: boolean;
  request_entry: entry_t;
  request_decided: boolean;     -- hit under the request pointer decided as a request

  -- RELEASE
  release_step: release_step_t;
  read_word0_own: boolean;
  read_word1: word1_t;

  -- INDEX ENGINE
  jobs: array [job_t] of job_rec;
  job_count: job_count_t;
  flush_ack: boolean;
  engine_absent: boolean;       -- never answers, acknowledges or takes anything

  -- OFF HELD
  -- Set once OFF is set in the core with an absent engine. From then on OFF is
  -- never written and rst_n never asserted.
  held: boolean;

  -- DESCRIPTOR RECEIVER
  awaited_lost: lost_count_t;
  expected_order: boolean;

-- HELPERS

function next_entry(e: entry_t): entry_t;
begin
  return (e + 1) % ENTRIES;
end;

function flush_req(): boolean;
begin
  return phase = FLUSH_HIGH | phase = IN_RESET;
end;

function rsp_ready(): boolean;
begin
  return phase != IN_RESET & !hold_valid;
end;

function flush_step_possible(): boolean;
begin
  return (flush_req() & !flush_ack & job_count = 0) | (!flush_req() & flush_ack);
end;

function release_possible(): boolean;
begin
  return entries[release_ptr].busy & entries[release_ptr].result_done
         & entries[release_ptr].requested
         & (entries[release_ptr].sketch = SKETCH_MISS | entries[release_ptr].reply_done
            | entries[release_ptr].index_off);
end;

function chunk_event_possible(event: chunk_event_t): boolean;
begin
  switch event
    case NO_EVENT:
      return true;
    case ALLOCATE:
      return phase != IN_RESET & !entries[alloc_ptr].busy;
    case SKETCH_HIT_IN, SKETCH_MISS_IN:
      return entries[sketch_ptr].busy & entries[sketch_ptr].sketch = SKETCH_WAIT;
    case RESULT_IN:
      return entries[result_ptr].busy & !entries[result_ptr].result_done
             & result_step = RESULT_IDLE;
  endswitch;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].busy := false;
  for j: job_t do
    if j < job_count then
      if jobs[j].entry = e then
        jobs[j].owner_live := false;
      endif;
    endif;
  endfor;
end;

procedure remove_job(j: job_t);
begin
  for k: job_t do
    if k >= j & k + 1 < job_count then
      jobs[k] := jobs[k + 1];
    endif;
  endfor;
  undefine jobs[job_count - 1];
  job_count := job_count - 1;
end;

procedure flush_step();
begin
  if flush_req() & !flush_ack & job_count = 0 then
    flush_ack := true;
  elsif !flush_req() & flush_ack then
    flush_ack := false;
  endif;
end;

procedure clear_core();
begin
  for e: entry_t do
    clear_entry(e);
  endfor;
  in_use := 0;
  alloc_ptr := 0;
  alloc_order := false;
  sketch_ptr := 0;
  request_ptr := 0;
  result_ptr := 0;
  release_ptr := 0;
  result_step := RESULT_IDLE;
  undefine result_entry;
  undefine result_skip_word1;
  hold_valid := false;
  undefine hold_entry;
  undefine hold_owner_live;
  request_valid := false;
  undefine request_entry;
  request_decided := false;
  release_step := RELEASE_IDLE;
  undefine read_word0_own;
  undefine read_word1;
  restart_pending := true;
  expected_order := false;
  core_off := false;
end;

ruleset absent: boolean do
  startstate "power up"
  begin
    undefine entries;
    undefine jobs;
    job_count := 0;
    clear_core();
    phase := IN_RESET;
    core_epoch := false;
    register_epoch := false;
    resets := 0;
    job_count := 0;
    flush_ack := false;
    awaited_lost := 0;
    register_off := false;
    engine_absent := absent;
    held := false;
  end;
end;

-- RESETS

-- With an absent engine a core reset is always allowed.
ruleset with_hresetn: boolean do
  rule "core reset"
    phase != IN_RESET & (resets < RESETS | engine_absent) & !held
  ==>
  begin
    if awaited_lost + in_use > LOST then
      awaited_lost := LOST;
    else
      awaited_lost := awaited_lost + in_use;
    endif;
    clear_core();
    phase := IN_RESET;
    if resets < RESETS then
      resets := resets + 1;
    endif;
    if with_hresetn then
      register_epoch := false;
      register_off := false;
    endif;
  end;
end;

rule "core leaves reset"
  phase = IN_RESET
==>
begin
  register_epoch := !register_epoch;
  core_epoch := register_epoch;
  core_off := register_off;
  phase := FLUSH_HIGH;
end;

rule "edge in reset, engine flush step"
  phase = IN_RESET & flush_step_possible() & !engine_absent
==>
begin
  flush_step();
end;

-- INDEX_CTRL AND THE ENGINE

-- The configuration crossing is taken as atomic, between two edges. In the core
-- reset the write waits for the load at the end of the reset.
ruleset off: boolean do
  rule "write INDEX_CTRL.OFF"
    register_off != off & resets < RESETS & !held
  ==>
  begin
    register_off := off;
    resets := resets + 1;
    if phase != IN_RESET then
      core_off := off;
    endif;
  end;
end;

rule "OFF held with the engine absent"
  !held & engine_absent & core_off & register_off
==>
begin
  held := true;
end;

-- CLOCK EDGE

ruleset event: chunk_event_t; reply: reply_choice_t; req_ready: boolean;
        desc_ready: boolean; engine_flush: boolean do
  rule "clock edge"
    phase != IN_RESET
    & chunk_event_possible(event)
    & (reply = 0 | (rsp_ready() & (reply - 1) % JOBS < job_count & !engine_absent))
    & (req_ready -> request_valid & job_count < JOBS & !engine_absent)
    & (desc_ready -> release_step = DESCRIPTOR)
    & (engine_flush -> flush_step_possible() & !engine_absent)
  ==>
  var
    job: job_t;
    hit: boolean;
    e: entry_t;
    port_busy: boolean;
    accepted: boolean;
    hit_accepted: boolean;
    hit_entry: entry_t;
    next_hold_valid: boolean;
    next_phase: phase_t;
    start_release: boolean;
    presented: boolean;
    presented_entry: entry_t;
  begin
    -- The body reads the flops as they were before the edge and writes their
    -- next values. Where a table bit is both read and written, the read comes first.
    port_busy := false;
    hit_accepted := false;
    undefine hit_entry;
    next_hold_valid := hold_valid;
    next_phase := phase;
    start_release := release_step = RELEASE_IDLE & release_possible();

    -- FLUSH HANDSHAKE
    if phase = FLUSH_HIGH & flush_ack then
      next_phase := FLUSH_LOW;
    elsif phase = FLUSH_LOW & !flush_ack then
      next_phase := RUN;
    endif;
    if phase = RUN & flush_ack then
      error "flush ack high while the core runs";
    endif;

    -- METADATA RAM PORT
    if result_step = WRITE_WORD0 & (RESULT_FIRST | !hold_valid) then
      port_busy := true;
      entries[result_entry].word0_own := true;
      result_step := WRITE_WORD1;
    elsif result_step = WRITE_WORD1 & (RESULT_FIRST | !hold_valid) then
      port_busy := true;
      e := result_entry;
      if (WORD1_CHECK_AT_WRITE & !entries[e].index_hit)
         | (!WORD1_CHECK_AT_WRITE & !result_skip_word1) then
        entries[e].word1 := WORD1_COUNTS;
      endif;
      entries[e].result_done := true;
      result_step := RESULT_IDLE;
      undefine result_entry;
      undefine result_skip_word1;
    elsif hold_valid then
      port_busy := true;
      if !hold_owner_live then
        error "reply written into a later chunk's entry";
      endif;
      entries[hold_entry].word1 := WORD1_REFERENCE;
      entries[hold_entry].reply_done := true;
      next_hold_valid := false;
    endif;

    -- RELEASE READS
    if start_release then
      release_step := READ_WORD0;
    elsif release_step = READ_WORD0 & !port_busy then
      read_word0_own := entries[release_ptr].word0_own;
      release_step := READ_WORD1;
    elsif release_step = READ_WORD1 & !port_busy then
      read_word1 := entries[release_ptr].word1;
      release_step := DESCRIPTOR;
    elsif release_step = DESCRIPTOR & desc_ready then
      e := release_ptr;
      if !read_word0_own then
        error "descriptor carries another chunk's results";
      endif;
      if entries[e].index_hit & read_word1 != WORD1_REFERENCE then
        error "dedupe descriptor without its reference";
      endif;
      if !entries[e].index_hit & read_word1 != WORD1_COUNTS then
        error "descriptor carries another chunk's counts or a reference";
      endif;
      if entries[e].index_off != (entries[e].sketch = SKETCH_HIT & !entries[e].reply_done) then
        error "index off flag differs from the pass-over";
      endif;
      if entries[e].index_off & entries[e].index_hit then
        error "passed-over chunk released with an index hit";
      endif;
      if restart_pending then
        awaited_lost := 0;
      endif;
      if awaited_lost != 0 then
        error "receiver takes the descriptor for a chunk lost in a reset";
      endif;
      if entries[e].order != expected_order then
        error "descriptor out of chunk order";
      endif;
      expected_order := !expected_order;
      restart_pending := false;
      clear_entry(e);
      in_use := in_use - 1;
      release_ptr := next_entry(release_ptr);
      release_step := RELEASE_IDLE;
      undefine read_word0_own;
      undefine read_word1;
    endif;

    -- INDEX REPLY
    if reply != 0 then
      job := (reply - 1) % JOBS;
      hit := reply > JOBS;
      e := jobs[job].entry;
      accepted := phase = RUN & jobs[job].epoch = core_epoch
                  & entries[e].busy & entries[e].outstanding;
      if accepted then
        if !jobs[job].owner_live then
          error "reply applied to a later chunk in its entry";
        endif;
        if entries[e].index_off then
          error "reply applied to a passed-over chunk";
        endif;
        entries[e].outstanding := false;
        if hit then
          hit_accepted := true;
          hit_entry := e;
          next_hold_valid := true;
          hold_entry := e;
          hold_owner_live := jobs[job].owner_live;
        else
          entries[e].reply_done := true;
        endif;
      endif;
      remove_job(job);
    endif;
    if !next_hold_valid then
      undefine hold_entry;
      undefine hold_owner_live;
    endif;
    hold_valid := next_hold_valid;

    -- INDEX REQUEST
    -- A hit is decided when the request register can take it, with the OFF value
    -- of that edge. A passed-over hit steps like a miss.
    presented := request_valid & !req_ready;
    if presented then
      presented_entry := request_entry;
    else
      undefine presented_entry;
    endif;
    e := request_ptr;
    if request_valid & req_ready then
      if entries[request_entry].index_off then
        error "request presented for a passed-over chunk";
      endif;
      jobs[job_count].epoch := core_epoch;
      jobs[job_count].entry := request_entry;
      jobs[job_count].owner_live := true;
      job_count := job_count + 1;
      entries[request_entry].outstanding := true;
      request_valid := false;
      undefine request_entry;
    elsif request_valid & PASS_PRESENTED & core_off then
      entries[request_entry].index_off := true;
      request_valid := false;
      undefine request_entry;
    elsif !request_valid & phase = RUN & entries[e].busy & !entries[e].requested
          & entries[e].sketch = SKETCH_HIT & (request_decided | !core_off) then
      request_valid := true;
      request_entry := e;
      request_decided := false;
      entries[e].requested := true;
      request_ptr := next_entry(e);
    elsif (!request_valid | phase != RUN) & entries[e].busy & !entries[e].requested
          & (entries[e].sketch = SKETCH_MISS
             | (entries[e].sketch = SKETCH_HIT & core_off & !request_decided)) then
      if entries[e].sketch = SKETCH_HIT then
        entries[e].index_off := true;
      endif;
      entries[e].requested := true;
      request_ptr := next_entry(e);
    elsif DECIDE_ON_ARRIVAL & entries[e].busy & !entries[e].requested
          & entries[e].sketch = SKETCH_HIT & !core_off then
      request_decided := true;
    endif;
    if presented & (!request_valid | request_entry != presented_entry) then
      error "index request withdrawn before it was taken";
    endif;

    -- CHUNK EVENTS
    switch event
      case ALLOCATE:
        e := alloc_ptr;
        entries[e].busy := true;
        entries[e].order := alloc_order;
        entries[e].sketch := SKETCH_WAIT;
        entries[e].requested := false;
        entries[e].outstanding := false;
        entries[e].index_hit := false;
        entries[e].reply_done := false;
        entries[e].result_done := false;
        entries[e].word0_own := false;
        entries[e].word1 := WORD1_OTHER;
        entries[e].index_off := false;
        alloc_ptr := next_entry(alloc_ptr);
        alloc_order := !alloc_order;
        in_use := in_use + 1;
      case SKETCH_HIT_IN:
        entries[sketch_ptr].sketch := SKETCH_HIT;
        sketch_ptr := next_entry(sketch_ptr);
      case SKETCH_MISS_IN:
        entries[sketch_ptr].sketch := SKETCH_MISS;
        sketch_ptr := next_entry(sketch_ptr);
      case RESULT_IN:
        result_step := WRITE_WORD0;
        result_entry := result_ptr;
        result_skip_word1 := entries[result_ptr].index_hit;
        result_ptr := next_entry(result_ptr);
    endswitch;

    -- The hit flag is set at the edge after the reply is taken.
    if hit_accepted then
      entries[hit_entry].index_hit := true;
    endif;

    if engine_flush then
      flush_step();
    endif;
    phase := next_phase;
  end;
end;

-- PROPERTIES

invariant "pointers meet when the buffer is empty"
  in_use = 0 -> (request_ptr = alloc_ptr & release_ptr = alloc_ptr & result_ptr = alloc_ptr);

invariant "result buffer serves an allocated entry"
  result_step != RESULT_IDLE -> entries[result_entry].busy;

-- With OFF set, draining is checked in the protocol model only. Checking it here
-- as well brings this run to about five minutes.
liveness "everything drains"
  engine_absent | register_off | (in_use = 0 & job_count = 0 & awaited_lost = 0);

liveness "ingest goes on with OFF held and the engine absent"
  !held | (in_use = 0 & awaited_lost = 0);
