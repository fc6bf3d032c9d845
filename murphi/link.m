-- Aquamarine-OMU link protocol

-- One rule firing is one clk cycle of the whole link. Every register takes
-- the value of its predecessor at the same edge, so the fixed latency that
-- keeps responses in issue order is part of the model. The traversers, the
-- planner and each slice's window drain rate are free inputs. Updates wait
-- in a queue for each slice between the lane select and the crossbar
-- output register, and queries bypass the queues.

const
  SLICES : 2;
  LINK : 1;
  CREDITS : 2;
  QUEUE_DEPTH : 2;
  QUERY_LATENCY : 3;
  QUERY_CREDITS : 2;
  TAGS : 2;

  -- Offers (updates, markers, queries) between two resets
  BUDGET : 3;

  -- Cycles of full drain after which everything must have drained
  DRAIN_CYCLES : 14;

  -- Discard response-link traffic for this many cycles after a top reset,
  -- because the staged reset and the response stations still carry
  -- pre-reset credits, responses and ready for a round trip.
  RESET_HOLD : 2 * LINK + 2;

  -- Deliberate faults (0 in the real check, 1 shows a counterexample)
  FAULT_QUERY_CREDIT : 0;
  FAULT_MARKER_CREDIT : 0;
  FAULT_MARKER_PASS : 0;
  FAULT_MARKER_RETURN : 0;
  FAULT_RESET_HOLD : 0;
  FAULT_QUEUE_MARKER : 0;
  FAULT_QUEUE_IDLE : 0;
  FAULT_QUEUE_HOLD : 0;

type
  slice_t : 0..SLICES-1;
  target_t : 0..SLICES;
  tag_t : 0..TAGS-1;
  epoch_t : 0..1;
  count_t : 0..2;
  credit_t : 0..CREDITS;
  kind_t : enum { NONE, UPDATE, QUERY, MARKER };

  lane_t : record
    kind : kind_t;
    epoch : epoch_t;
    tag : tag_t;
  end;

  lanes_t : array [0..1] of lane_t;

  station_t : record
    reset : boolean;
    lanes : array [slice_t] of lanes_t;
  end;

  response_t : record
    valid : boolean;
    tag : tag_t;
    credit : count_t;
    ready : boolean;
  end;

  entry_t : record
    kind : kind_t;
    epoch : epoch_t;
  end;

  query_t : record
    valid : boolean;
    tag : tag_t;
  end;

  slice_state_t : record
    ready : boolean;
    epoch : epoch_t;
    window : array [0..CREDITS-1] of entry_t;
    used : 0..CREDITS;
    pipe : array [1..QUERY_LATENCY-1] of query_t;
    output : response_t;
  end;

  queue_t : record
    epoch : array [0..QUEUE_DEPTH-1] of epoch_t;
    used : 0..QUEUE_DEPTH;
  end;

  fifo_entry_t : record
    target : target_t;
    tag : tag_t;
    filled : boolean;
  end;

var
  -- top
  stall_forever : boolean;
  hold : 0..RESET_HOLD;
  ready_seen : array [slice_t] of boolean;
  credit : array [slice_t] of credit_t;
  pending : array [slice_t] of count_t;
  queue : array [slice_t] of queue_t;
  marker_pending : boolean;
  top_epoch : epoch_t;
  skid : record
    valid : boolean;
    target : target_t;
  end;
  next_tag : tag_t;
  offers : 0..BUDGET;
  quiet : 0..DRAIN_CYCLES;
  fifo : array [0..QUERY_CREDITS-1] of fifo_entry_t;
  fifo_used : 0..QUERY_CREDITS;
  planner_tag : tag_t;
  crossbar : station_t;

  -- links
  request : array [1..LINK] of station_t;
  response : array [1..LINK] of array [slice_t] of response_t;

  -- slices
  input : station_t;
  slice : array [slice_t] of slice_state_t;

-- Clear a lane
procedure ClearLane(var lane : lane_t);
begin
  lane.kind := NONE;
  undefine lane.epoch;
  undefine lane.tag;
end;

-- Clear a station
procedure ClearStation(var station : station_t);
begin
  station.reset := false;
  for s : slice_t do
    for l := 0 to 1 do
      ClearLane(station.lanes[s][l]);
    end;
  end;
end;

-- Clear a response register
procedure ClearResponse(var r : response_t);
begin
  r.valid := false;
  undefine r.tag;
  r.credit := 0;
  r.ready := false;
end;

-- Reset one slice
procedure ResetSlice(s : slice_t);
begin
  slice[s].ready := false;
  slice[s].epoch := 0;
  for i := 0 to CREDITS-1 do
    slice[s].window[i].kind := NONE;
    undefine slice[s].window[i].epoch;
  end;
  slice[s].used := 0;
  for i := 1 to QUERY_LATENCY-1 do
    slice[s].pipe[i].valid := false;
    undefine slice[s].pipe[i].tag;
  end;
  ClearResponse(slice[s].output);
end;

-- Reset the top's own logic
procedure ResetTop();
begin
  for s : slice_t do
    ready_seen[s] := false;
    credit[s] := CREDITS;
    pending[s] := 0;
    for i := 0 to QUEUE_DEPTH-1 do
      undefine queue[s].epoch[i];
    end;
    queue[s].used := 0;
  end;
  marker_pending := false;
  top_epoch := 0;
  skid.valid := false;
  undefine skid.target;
  next_tag := 0;
  offers := 0;
  for i := 0 to QUERY_CREDITS-1 do
    undefine fifo[i];
  end;
  fifo_used := 0;
  planner_tag := 0;
  ClearStation(crossbar);
end;

-- Pop the head of a window
procedure PopWindow(s : slice_t);
begin
  for i := 0 to CREDITS-2 do
    slice[s].window[i] := slice[s].window[i+1];
  end;
  slice[s].window[CREDITS-1].kind := NONE;
  undefine slice[s].window[CREDITS-1].epoch;
  slice[s].used := slice[s].used - 1;
end;

-- Advance one slice by a cycle, retiring up to drain entries
procedure SliceCycle(s : slice_t; drain : count_t);
var
  freed : count_t;
  answer : query_t;
begin
  -- Reset arrives with the lanes
  if input.reset then
    ResetSlice(s);
    return;
  endif;

  -- Finish the bitmap write (drain > 0 picks the cycle)
  if !slice[s].ready then
    for l := 0 to 1 do
      if input.lanes[s][l].kind != NONE then
        error "request lane reached a slice that is not ready";
      endif;
    end;
    slice[s].output.ready := (drain > 0);
    slice[s].ready := (drain > 0);
    return;
  endif;

  -- Retire window entries in order
  freed := 0;
  for d := 1 to 2 do
    if d <= drain & slice[s].used > 0 then
      if slice[s].window[0].kind = UPDATE then
        if slice[s].window[0].epoch != slice[s].epoch then
          error "update applied under the wrong marker";
        endif;
        freed := freed + 1;
        PopWindow(s);
      elsif slice[s].window[0].kind = MARKER then
        if FAULT_MARKER_PASS = 0 then
          slice[s].epoch := 1 - slice[s].epoch;
        endif;
        if FAULT_MARKER_RETURN = 0 then
          freed := freed + 1;
        endif;
        PopWindow(s);
      else
        error "window holds an entry of an unknown kind";
      endif;
    endif;
  end;

  -- Shift the query pipeline
  answer := slice[s].pipe[QUERY_LATENCY-1];
  for i := 1 to QUERY_LATENCY-2 do
    slice[s].pipe[QUERY_LATENCY-i] := slice[s].pipe[QUERY_LATENCY-1-i];
  end;
  slice[s].pipe[1].valid := false;
  undefine slice[s].pipe[1].tag;

  -- Accept the input register
  for l := 0 to 1 do
    switch input.lanes[s][l].kind
    case NONE:
    case UPDATE, MARKER:
      if slice[s].used = CREDITS then
        error "window overflow: entry arrived without a credit";
      endif;
      slice[s].window[slice[s].used].kind := input.lanes[s][l].kind;
      slice[s].window[slice[s].used].epoch := input.lanes[s][l].epoch;
      slice[s].used := slice[s].used + 1;
      -- The faulty slice applies a marker at its input
      if FAULT_MARKER_PASS = 1 & input.lanes[s][l].kind = MARKER then
        slice[s].epoch := 1 - slice[s].epoch;
      endif;
    case QUERY:
      if slice[s].pipe[1].valid then
        error "two query lanes in one cycle";
      endif;
      slice[s].pipe[1].valid := true;
      slice[s].pipe[1].tag := input.lanes[s][l].tag;
    endswitch;
  end;

  -- Load the output register
  slice[s].output.valid := answer.valid;
  if answer.valid then
    slice[s].output.tag := answer.tag;
  else
    undefine slice[s].output.tag;
  endif;
  slice[s].output.credit := freed;
  slice[s].output.ready := true;
end;

-- Take the response links at the merge
procedure MergeArrivals();
var
  arrival : array [slice_t] of response_t;
  oldest : 0..QUERY_CREDITS;
  answered : 0..SLICES;
begin
  for s : slice_t do
    arrival[s] := response[LINK][s];
  end;

  -- Discard the round trip after reset
  if hold > 0 then
    hold := hold - 1;
    return;
  endif;

  -- Return credits and note ready
  for s : slice_t do
    if credit[s] + arrival[s].credit > CREDITS then
      error "credit counter overflow";
    endif;
    credit[s] := credit[s] + arrival[s].credit;
    ready_seen[s] := arrival[s].ready;
  end;

  -- Find the oldest query still waiting for its response
  answered := 0;
  for s : slice_t do
    if arrival[s].valid then
      answered := answered + 1;
    endif;
  end;
  if answered = 0 then
    return;
  endif;
  oldest := QUERY_CREDITS;
  for i := QUERY_CREDITS-1 to 0 by -1 do
    if i < fifo_used then
      if !fifo[i].filled then
        oldest := i;
      endif;
    endif;
  end;
  if oldest = QUERY_CREDITS then
    error "response with no query waiting for it";
  endif;

  -- Match it to the arriving lanes
  if fifo[oldest].target = SLICES then
    if answered != SLICES then
      error "status answers did not arrive together";
    endif;
    for s : slice_t do
      if arrival[s].tag != fifo[oldest].tag then
        error "status response out of issue order";
      endif;
    end;
  else
    if answered != 1 | !arrival[fifo[oldest].target].valid then
      error "voxel response from the wrong slice";
    endif;
    if arrival[fifo[oldest].target].tag != fifo[oldest].tag then
      error "voxel response out of issue order";
    endif;
  endif;
  fifo[oldest].filled := true;
end;

-- Hand the head response to the planner
procedure PlannerTake(ready : boolean);
begin
  if ready & fifo_used > 0 then
    if fifo[0].filled then
      if fifo[0].tag != planner_tag then
        error "planner got a response out of order";
      endif;
      planner_tag := (planner_tag + 1) % TAGS;
      for i := 0 to QUERY_CREDITS-2 do
        fifo[i] := fifo[i+1];
      end;
      undefine fifo[QUERY_CREDITS-1];
      fifo_used := fifo_used - 1;
    endif;
  endif;
end;

-- Pop the head of a slice's queue
procedure PopQueue(s : slice_t);
begin
  for i := 0 to QUEUE_DEPTH-2 do
    if i + 1 < queue[s].used then
      queue[s].epoch[i] := queue[s].epoch[i+1];
    else
      undefine queue[s].epoch[i];
    endif;
  end;
  undefine queue[s].epoch[QUEUE_DEPTH-1];
  queue[s].used := queue[s].used - 1;
end;

-- Every queue empty
function QueuesEmpty() : boolean;
begin
  return forall s : slice_t do queue[s].used = 0 endforall;
end;

-- Load the crossbar output register
procedure CrossbarIssue();
var
  all_ready : boolean;
  lane : 0..2;
  marker_ok : boolean;
begin
  ClearStation(crossbar);
  all_ready := forall s : slice_t do ready_seen[s] endforall;
  if !all_ready | hold > 0 then
    return;
  endif;

  -- Send a marker to every slice in a cycle of its own, once the queues are empty
  if marker_pending & (QueuesEmpty() | FAULT_QUEUE_MARKER = 1 | FAULT_QUEUE_HOLD = 1) then
    if FAULT_MARKER_CREDIT = 1 then
      marker_ok := exists s : slice_t do credit[s] > 0 endexists;
    else
      marker_ok := forall s : slice_t do credit[s] > 0 endforall;
    endif;

    -- The faulty top holds the queues while the marker waits for them
    if !QueuesEmpty() & FAULT_QUEUE_MARKER = 0 then
      marker_ok := false;
    endif;

    if marker_ok then
      for s : slice_t do
        if credit[s] = 0 then
          error "credit counter went negative";
        endif;
        credit[s] := credit[s] - 1;
        crossbar.lanes[s][0].kind := MARKER;
        crossbar.lanes[s][0].epoch := top_epoch;
      end;
      top_epoch := 1 - top_epoch;
      marker_pending := false;
    endif;
    return;
  endif;

  -- Admit the skid query against a response FIFO credit, unless a marker waits
  if skid.valid & !marker_pending & (fifo_used < QUERY_CREDITS | FAULT_QUERY_CREDIT = 1) then
    if fifo_used = QUERY_CREDITS then
      error "response FIFO overflow: a response has no place";
    endif;
    fifo[fifo_used].target := skid.target;
    fifo[fifo_used].tag := next_tag;
    fifo[fifo_used].filled := false;
    fifo_used := fifo_used + 1;
    for s : slice_t do
      if skid.target = SLICES | skid.target = s then
        crossbar.lanes[s][0].kind := QUERY;
        crossbar.lanes[s][0].tag := next_tag;
      endif;
    end;
    next_tag := (next_tag + 1) % TAGS;
    skid.valid := false;
    undefine skid.target;
  endif;

  -- Fill the free lanes from the queue heads that hold a credit
  for s : slice_t do
    lane := (crossbar.lanes[s][0].kind = NONE) ? 0 : 1;
    while lane < 2 & queue[s].used > 0 & credit[s] > 0 do
      crossbar.lanes[s][lane].kind := UPDATE;
      crossbar.lanes[s][lane].epoch := queue[s].epoch[0];
      credit[s] := credit[s] - 1;
      PopQueue(s);
      lane := lane + 1;
    end;
  end;
end;

-- Grant the lane select's updates on the queue space of the cycle's start
procedure QueueEnter(s : slice_t; space : 0..QUEUE_DEPTH);
var
  granted : 0..QUEUE_DEPTH;
begin
  granted := 0;
  while granted < space & pending[s] > 0 do
    queue[s].epoch[queue[s].used] := top_epoch;
    queue[s].used := queue[s].used + 1;
    pending[s] := pending[s] - 1;
    granted := granted + 1;
  end;
end;

-- Take new work from the traversers and the planner
procedure Inputs(work : 0..4; ask : 0..3);
var
  all_ready : boolean;
begin
  all_ready := (forall s : slice_t do ready_seen[s] endforall) & hold = 0;
  if !all_ready | offers = BUDGET then
    return;
  endif;
  if work > 0 | (ask > 0 & !skid.valid) then
    offers := offers + 1;
  endif;

  -- Offer updates or a marker once the traversers are drained
  if !marker_pending & pending[0] = 0 & pending[1] = 0 then
    switch work
    case 1: pending[0] := 1;
    case 2: pending[0] := 2;
    case 3: pending[0] := 1; pending[1] := 1;
    case 4: marker_pending := true;
    endswitch;
  endif;

  -- Fill the skid register (ask = SLICES + 1 means status)
  if !skid.valid & ask > 0 then
    skid.valid := true;
    skid.target := ask - 1;
  endif;
end;

-- Advance the whole link by one cycle
procedure Cycle(work : 0..4; ask : 0..3; planner_ready : boolean;
                drain0 : count_t; drain1 : count_t; top_reset : boolean);
var
  step : 0..LINK;
  space : array [slice_t] of 0..QUEUE_DEPTH;
begin
  -- Slices and their input register
  SliceCycle(0, drain0);
  SliceCycle(1, drain1);
  input := request[LINK];

  -- Response stations into the merge
  MergeArrivals();
  step := LINK;
  while step > 1 do
    response[step] := response[step-1];
    step := step - 1;
  end;
  for s : slice_t do
    response[1][s] := slice[s].output;
  end;
  PlannerTake(planner_ready & !stall_forever);

  -- Request stations
  step := LINK;
  while step > 1 do
    request[step] := request[step-1];
    step := step - 1;
  end;
  request[1] := crossbar;

  -- Top reset sends the staged reset behind the last lanes
  if top_reset then
    ResetTop();
    crossbar.reset := true;
    hold := (FAULT_RESET_HOLD = 1) ? 0 : RESET_HOLD;
    return;
  endif;

  -- Note the queue space before this cycle's departures
  for s : slice_t do
    space[s] := QUEUE_DEPTH - queue[s].used;
  end;

  CrossbarIssue();
  for s : slice_t do
    QueueEnter(s, space[s]);
  end;
  Inputs(work, ask);
end;

-- Offer at most one new request a cycle to keep the state space small
ruleset offer : 0..7; planner_ready : boolean;
        drain0 : count_t; drain1 : count_t do
  rule "cycle"
    true
  ==>
  begin
    Cycle((offer < 5) ? offer : 0, (offer < 5) ? 0 : offer - 4,
          planner_ready, drain0, drain1, false);

    -- Count cycles with no offer, a ready planner and full drain
    if offer = 0 & planner_ready & drain0 = 2 & drain1 = 2 then
      if quiet < DRAIN_CYCLES then
        quiet := quiet + 1;
      endif;
    else
      quiet := 0;
    endif;
  end;
end;

ruleset drain0 : count_t; drain1 : count_t do
  rule "reset cycle"
    true
  ==>
  begin
    Cycle(0, 0, false, drain0, drain1, true);
    quiet := 0;
  end;
end;

ruleset stall : boolean do
  startstate "reset"
  begin
    stall_forever := stall;
    hold := 0;
    quiet := 0;
    ResetTop();
    for i := 1 to LINK do
      ClearStation(request[i]);
      for s : slice_t do
        ClearResponse(response[i][s]);
      end;
    end;
    ClearStation(input);
    for s : slice_t do
      ResetSlice(s);
    end;
  end;
end;

-- Entries, credits and epochs
function UpdatesDrained() : boolean;
begin
  return !marker_pending
       & (forall s : slice_t do
            pending[s] = 0 & queue[s].used = 0 & slice[s].used = 0
            & credit[s] = CREDITS
          endforall);
end;

-- Idle status from the top's own terms
function StatusIdle() : boolean;
begin
  return !marker_pending & hold = 0
       & (forall s : slice_t do
            ready_seen[s] & pending[s] = 0 & credit[s] = CREDITS
            & (queue[s].used = 0 | FAULT_QUEUE_IDLE = 1)
          endforall);
end;

function QueriesDrained() : boolean;
begin
  return !skid.valid & fifo_used = 0;
end;

invariant "window within its credits"
  forall s : slice_t do slice[s].used <= CREDITS endforall;

invariant "idle status only with every update applied"
  StatusIdle() -> UpdatesDrained();

-- A stuck credit, marker or response shows as a drain that never ends
invariant "updates and markers drain, also while the planner stalls"
  quiet = DRAIN_CYCLES -> UpdatesDrained();

invariant "every query is answered unless the planner stalls"
  quiet = DRAIN_CYCLES -> (stall_forever | QueriesDrained());
