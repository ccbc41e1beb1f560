-- Index channel and release protocol of the reorder buffer, one message at a time.

const
  ENTRIES: 3;             -- reorder entries (64 in the RTL)
  JOBS: 3;                -- requests and replies in flight at the index engine
  RESETS: 3;              -- resets of any kind and writes of OFF along one path
  LOST: ENTRIES * RESETS; -- chunks lost in resets that the receiver may still await

  -- Set USE_FLUSH to false to reproduce the stale reply of a repeated epoch.
  USE_FLUSH: true;
  -- Set USE_RESTART to false to let the receiver wait for chunks lost in a reset.
  USE_RESTART: true;
  -- Set to true to let a configuration load outside the reset sequence change the epoch.
  EPOCH_ON_ANY_LOAD: false;
  FLUSH_REQ_IN_RESET: true;
  WITH_HRESETN: true;
  -- Set to false to let hresetn alone reload OFF as 0 into the core.
  OFF_FOLLOWS_CORE: true;
  -- Set to true to decide a hit as soon as the request pointer reaches it, even
  -- while the flush handshake holds the request back.
  DECIDE_ON_ARRIVAL: false;
  -- Set to true to pass over a sent request when OFF is set.
  PASS_PRESENTED: false;

type
  entry_t: 0..ENTRIES-1;
  job_t: 0..JOBS-1;
  job_count_t: 0..JOBS;
  use_count_t: 0..ENTRIES;
  lost_count_t: 0..LOST;
  reset_count_t: 0..RESETS;

  phase_t: enum { IN_RESET, FLUSH_HIGH, FLUSH_LOW, RUN };
  sketch_t: enum { SKETCH_WAIT, SKETCH_MISS, SKETCH_HIT };
  reply_t: enum { REPLY_NONE, REPLY_OUTSTANDING, REPLY_DONE };

  entry_rec: record
    busy: boolean;
    order: boolean;         -- parity of the chunk number within this core run
    sketch: sketch_t;
    requested: boolean;     -- passed by the request pointer
    reply: reply_t;
    result_in: boolean;
    index_hit: boolean;
    own_reference: boolean; -- reference found with this chunk's fingerprint
    index_off: boolean;     -- hit passed over (passed_q)
  end;

  job_rec: record
    epoch: boolean;
    entry: entry_t;
    owner_live: boolean;    -- the requesting chunk still holds the entry
  end;

var
  -- CORE
  phase: phase_t;
  core_epoch: boolean;
  entries: array [entry_t] of entry_rec;
  in_use: use_count_t;
  alloc_ptr: entry_t;
  alloc_order: boolean;
  sketch_ptr: entry_t;
  request_ptr: entry_t;
  result_ptr: entry_t;
  release_ptr: entry_t;
  restart_pending: boolean;
  resets: reset_count_t;
  core_off: boolean;
  request_decided: boolean;   -- hit under the request pointer decided as a request

  -- REGISTER FILE
  register_epoch: boolean;
  register_off: boolean;

  -- INDEX ENGINE
  jobs: array [job_t] of job_rec;
  job_count: job_count_t;
  flush_ack: boolean;
  may_stop: boolean;          -- fixed at power-up
  engine_stopped: boolean;    -- never answers, acknowledges or takes anything again

  -- OFF HELD
  -- Set once OFF is set in the core, the engine has stopped and no request is
  -- waiting at it. From then on OFF is never written and rst_n never asserted.
  held: boolean;

  -- DESCRIPTOR RECEIVER
  awaited_lost: lost_count_t;
  expected_order: boolean;

-- HELPERS

function flush_req(): boolean;
begin
  return phase = FLUSH_HIGH | (phase = IN_RESET & USE_FLUSH & FLUSH_REQ_IN_RESET);
end;

function next_entry(e: entry_t): entry_t;
begin
  return (e + 1) % ENTRIES;
end;

function request_waiting(): boolean;
begin
  return exists e: entry_t do
    entries[e].busy & entries[e].reply = REPLY_OUTSTANDING
  endexists;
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

procedure core_reset();
begin
  phase := IN_RESET;
  if awaited_lost + in_use > LOST then
    awaited_lost := LOST;
  else
    awaited_lost := awaited_lost + in_use;
  endif;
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
  restart_pending := true;
  expected_order := false;
  core_off := false;
  request_decided := false;
  if resets < RESETS then
    resets := resets + 1;
  endif;
end;

ruleset engine_may_stop: boolean do
  startstate "power up"
  begin
    undefine entries;
    undefine jobs;
    for e: entry_t do
      entries[e].busy := false;
    endfor;
    phase := IN_RESET;
    core_epoch := false;
    register_epoch := false;
    in_use := 0;
    alloc_ptr := 0;
    alloc_order := false;
    sketch_ptr := 0;
    request_ptr := 0;
    result_ptr := 0;
    release_ptr := 0;
    restart_pending := true;
    resets := 0;
    job_count := 0;
    flush_ack := false;
    awaited_lost := 0;
    expected_order := false;
    core_off := false;
    request_decided := false;
    register_off := false;
    may_stop := engine_may_stop;
    engine_stopped := false;
    held := false;
  end;
end;

-- RESETS

-- A stopped engine holds its requests until a core reset, which is then always
-- allowed. Nothing it holds can come back, so these resets leave the tags alone.
rule "rst_n alone"
  phase != IN_RESET & (resets < RESETS | engine_stopped) & !held
==>
begin
  core_reset();
end;

-- hresetn clears the epoch register, and the register file flips it again when
-- the core leaves reset.
rule "rst_n and hresetn together"
  WITH_HRESETN & phase != IN_RESET & resets < RESETS & !held
==>
begin
  core_reset();
  register_epoch := false;
  register_off := false;
end;

rule "hresetn alone"
  WITH_HRESETN & phase != IN_RESET & resets < RESETS
==>
begin
  resets := resets + 1;
  register_epoch := false;
  if EPOCH_ON_ANY_LOAD then
    core_epoch := register_epoch;
  endif;

  -- INDEX_CTRL.OFF follows the core's copy in reset, and the load at the release carries it.
  if OFF_FOLLOWS_CORE then
    register_off := core_off;
  else
    register_off := false;
  endif;
  core_off := register_off;
end;

rule "core leaves reset"
  phase = IN_RESET
==>
begin
  register_epoch := !register_epoch;
  core_epoch := register_epoch;
  core_off := register_off;
  if USE_FLUSH then
    phase := FLUSH_HIGH;
  else
    phase := RUN;
  endif;
end;

-- INDEX_CTRL

-- The configuration crossing is taken as atomic. In the core reset the write
-- waits for the load at the end of the reset.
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

rule "OFF held and the engine stopped"
  !held & engine_stopped & core_off & register_off & !request_waiting()
==>
begin
  held := true;
end;

-- FLUSH HANDSHAKE

rule "core sees flush ack high"
  phase = FLUSH_HIGH & flush_ack
==>
begin
  phase := FLUSH_LOW;
end;

rule "core sees flush ack low"
  phase = FLUSH_LOW & !flush_ack
==>
begin
  phase := RUN;
end;

-- Requests stop while idx_flush_req is high, so an empty engine has returned
-- every reply to the requests it took before the rise.
rule "engine raises flush ack"
  flush_req() & !flush_ack & job_count = 0 & !engine_stopped
==>
begin
  flush_ack := true;
end;

rule "engine lowers flush ack"
  !flush_req() & flush_ack & !engine_stopped
==>
begin
  flush_ack := false;
end;

-- The requests that a stopped engine holds can never come back, so they are dropped.
rule "engine stops"
  may_stop & !engine_stopped
==>
begin
  engine_stopped := true;
  undefine jobs;
  job_count := 0;
end;

-- CHUNKS

rule "allocate chunk"
  phase != IN_RESET & in_use < ENTRIES
==>
begin
  if entries[alloc_ptr].busy then
    error "allocation of a busy entry";
  endif;
  entries[alloc_ptr].busy := true;
  entries[alloc_ptr].order := alloc_order;
  entries[alloc_ptr].sketch := SKETCH_WAIT;
  entries[alloc_ptr].requested := false;
  entries[alloc_ptr].reply := REPLY_NONE;
  entries[alloc_ptr].result_in := false;
  entries[alloc_ptr].index_hit := false;
  entries[alloc_ptr].index_off := false;
  alloc_ptr := next_entry(alloc_ptr);
  alloc_order := !alloc_order;
  in_use := in_use + 1;
end;

ruleset hit: boolean do
  rule "sketch result"
    entries[sketch_ptr].busy & entries[sketch_ptr].sketch = SKETCH_WAIT
  ==>
  begin
    if hit then
      entries[sketch_ptr].sketch := SKETCH_HIT;
    else
      entries[sketch_ptr].sketch := SKETCH_MISS;
    endif;
    sketch_ptr := next_entry(sketch_ptr);
  end;
end;

rule "result"
  entries[result_ptr].busy & !entries[result_ptr].result_in
==>
begin
  entries[result_ptr].result_in := true;
  result_ptr := next_entry(result_ptr);
end;

-- REQUESTS

rule "skip sketch miss"
  entries[request_ptr].busy & !entries[request_ptr].requested
  & entries[request_ptr].sketch = SKETCH_MISS
==>
begin
  entries[request_ptr].requested := true;
  request_ptr := next_entry(request_ptr);
end;

-- A hit is decided when the request can go out, with the OFF value of that
-- moment. A stopped engine still counts as free, since the core cannot tell.
rule "pass over sketch hit"
  core_off & !request_decided
  & entries[request_ptr].busy & !entries[request_ptr].requested
  & entries[request_ptr].sketch = SKETCH_HIT
==>
begin
  entries[request_ptr].requested := true;
  entries[request_ptr].index_off := true;
  request_ptr := next_entry(request_ptr);
end;

rule "decide index request early"
  DECIDE_ON_ARRIVAL & !core_off & !request_decided
  & entries[request_ptr].busy & !entries[request_ptr].requested
  & entries[request_ptr].sketch = SKETCH_HIT
==>
begin
  request_decided := true;
end;

rule "send index request"
  phase = RUN & job_count < JOBS & (!core_off | request_decided)
  & entries[request_ptr].busy & !entries[request_ptr].requested
  & entries[request_ptr].sketch = SKETCH_HIT
==>
begin
  if USE_FLUSH & (flush_req() | flush_ack) then
    error "index engine: request while the flush handshake is open";
  endif;
  if entries[request_ptr].index_off then
    error "request presented for a passed-over chunk";
  endif;
  request_decided := false;
  if !engine_stopped then
    jobs[job_count].epoch := core_epoch;
    jobs[job_count].entry := request_ptr;
    jobs[job_count].owner_live := true;
    job_count := job_count + 1;
  endif;
  entries[request_ptr].requested := true;
  entries[request_ptr].reply := REPLY_OUTSTANDING;
  request_ptr := next_entry(request_ptr);
end;

ruleset e: entry_t do
  rule "pass over a sent request"
    PASS_PRESENTED & core_off & entries[e].busy & entries[e].reply = REPLY_OUTSTANDING
  ==>
  begin
    entries[e].reply := REPLY_NONE;
    entries[e].index_off := true;
  end;
end;

-- REPLIES

-- A reply is taken whenever the core is out of reset. Inside the flush handshake
-- it is always dropped, after it only when the tag does not match.
ruleset j: job_t; hit: boolean do
  rule "index reply"
    j < job_count & phase != IN_RESET & !engine_stopped
  ==>
  var
    e: entry_t;
  begin
    e := jobs[j].entry;
    if phase = RUN & jobs[j].epoch = core_epoch
       & entries[e].busy & entries[e].reply = REPLY_OUTSTANDING then
      if !jobs[j].owner_live then
        error "reply applied to a later chunk in its entry";
      endif;
      if entries[e].index_off then
        error "reply applied to a passed-over chunk";
      endif;
      entries[e].reply := REPLY_DONE;
      if hit then
        entries[e].index_hit := true;
        entries[e].own_reference := jobs[j].owner_live;
      endif;
    endif;
    remove_job(j);
  end;
end;

-- RELEASE

rule "release descriptor"
  entries[release_ptr].busy & entries[release_ptr].result_in
  & entries[release_ptr].requested
  & (entries[release_ptr].sketch = SKETCH_MISS | entries[release_ptr].reply = REPLY_DONE
     | entries[release_ptr].index_off)
==>
begin
  if entries[release_ptr].index_hit & !entries[release_ptr].own_reference then
    error "descriptor carries the reference of another chunk";
  endif;
  if entries[release_ptr].index_off
     != (entries[release_ptr].sketch = SKETCH_HIT & entries[release_ptr].reply = REPLY_NONE) then
    error "index off flag differs from the pass-over";
  endif;
  if entries[release_ptr].index_off & entries[release_ptr].index_hit then
    error "passed-over chunk released with an index hit";
  endif;

  -- Receiver side: the restart bit drops every chunk accepted before the reset.
  if restart_pending & USE_RESTART then
    awaited_lost := 0;
  endif;
  if awaited_lost != 0 then
    error "receiver takes the descriptor for a chunk lost in a reset";
  endif;
  if entries[release_ptr].order != expected_order then
    error "descriptor out of chunk order";
  endif;
  expected_order := !expected_order;
  restart_pending := false;

  clear_entry(release_ptr);
  release_ptr := next_entry(release_ptr);
  in_use := in_use - 1;
end;

-- PROPERTIES

invariant "no flush ack while running"
  USE_FLUSH -> !(phase = RUN & flush_ack);

invariant "pointers meet when the buffer is empty"
  in_use = 0 -> (request_ptr = alloc_ptr & release_ptr = alloc_ptr);

liveness "everything drains"
  may_stop | (in_use = 0 & job_count = 0 & awaited_lost = 0);

liveness "ingest goes on with OFF held and the engine stopped"
  !held | (in_use = 0 & awaited_lost = 0);
