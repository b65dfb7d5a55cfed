-- Bank read-modify-write and forwarding

-- Each subtraction and each word written by the sample unit is an event. A word
-- holds a set of events, so a read is right when it holds exactly the events
-- that came before its read edge. The bank never looks at data, so it is enough
-- to follow one event, chosen anywhere in the run: a word is the count of that
-- event in it (0, 1, or 2 for a repeat).

const
  LANES : 2;
  ROWS : 2;

  -- edges from the eviction read to the earliest write of the new word
  FILL_GAP : 3;

  -- edges that an eviction may wait for an idle read edge, 0 for no bound
  EVICT_BOUND : 0;

  -- 0 as specified, 1 without the forward from R-2, 2 without the one from R-4
  FAULT : 0;

  PERIOD : 4 * LANES;
  SLOTS : 2 * LANES;
  NO_ROW : ROWS;
  WRITE_BOUND : 4;

type
  lane_t : 0..LANES - 1;
  row_t : 0..ROWS - 1;
  request_t : 0..ROWS;
  phase_t : 0..PERIOD - 1;
  slot_t : 0..SLOTS - 1;
  count_t : 0..2;
  kind_t : enum { IDLE, CORR, RMW, EVICT };
  fill_t : enum { USED, EVICTING, FILLING };

  read_t : record
    kind : kind_t;
    row : row_t;
    data : count_t;
    expect : count_t;
  end;

  old_t : record
    busy : boolean;
    row : row_t;
    data : count_t;
  end;

  sub_t : record
    busy : boolean;
    valid : boolean;
    data : count_t;
  end;

  wdata_t : record
    busy : boolean;
    write : boolean;
    row : row_t;
    data : count_t;
  end;

  lane_sub_t : record
    valid : boolean;
    data : count_t;
  end;

var
  phase : phase_t;
  macro : array [row_t] of count_t;
  reference : array [row_t] of count_t;
  fill : array [row_t] of fill_t;
  watched : boolean;

  read_out : read_t;
  capture : read_t;
  old : old_t;
  sub : sub_t;
  wdata : wdata_t;

  -- a lane's subtrahend register holds this bank's subtrahend only from e+2 to
  -- e+3 and another bank's before and after, which is undefined here
  lane_sub : array [lane_t] of lane_sub_t;
  lane_plan : array [lane_t] of sub_t;

  since : 0..FILL_GAP;
  ready : boolean;
  write_wait : 0..WRITE_BOUND + 1;
  evict_wait : 0..EVICT_BOUND + 1;

-- owner table

function owner_of(slot : slot_t) : lane_t;
begin
  if slot % 2 = 0 then
    return (SLOTS - slot) / 2 % LANES;
  else
    return (2 * SLOTS - slot - 3) / 2 % LANES;
  endif;
end;

function kind_of(slot : slot_t) : kind_t;
begin
  if slot % 2 = 0 then
    return CORR;
  else
    return RMW;
  endif;
end;

function saturate(value : 0..4) : count_t;
begin
  if value > 2 then
    return 2;
  else
    return value;
  endif;
end;

-- pipeline contents

procedure clear_read(var stage : read_t);
begin
  undefine stage;
  stage.kind := IDLE;
end;

function rmw_pending(row : row_t) : boolean;
begin
  return (read_out.kind = RMW & read_out.row = row)
       | (capture.kind = RMW & capture.row = row)
       | (old.busy & old.row = row)
       | (wdata.busy & wdata.write & wdata.row = row);
end;

function rmw_before_wdata() : 0..3;
var count : 0..3;
begin
  count := 0;
  if read_out.kind = RMW then count := count + 1; endif;
  if capture.kind = RMW then count := count + 1; endif;
  if old.busy then count := count + 1; endif;
  return count;
end;

function evicting_row() : request_t;
begin
  for row : row_t do
    if fill[row] = EVICTING then
      return row;
    endif;
  endfor;
  return NO_ROW;
end;

function filling_row() : request_t;
begin
  for row : row_t do
    if fill[row] = FILLING then
      return row;
    endif;
  endfor;
  return NO_ROW;
end;

-- forwarding, evaluated two edges after the read edge

function result_of_old() : count_t;
begin
  if sub.valid then
    return saturate(old.data + sub.data);
  else
    return old.data;
  endif;
end;

function forward(row : row_t; data : count_t) : count_t;
begin
  if FAULT != 1 & old.busy & old.row = row then
    return result_of_old();
  elsif FAULT != 2 & wdata.busy & wdata.row = row then
    return wdata.data;
  else
    return data;
  endif;
end;

-- read edge R

procedure read_edge(edge : phase_t; request : request_t; valid : boolean; mark : boolean; take : boolean);
var
  slot : slot_t;
  owner : lane_t;
  result : count_t;
  evict : request_t;
  accesses : 0..2;
begin
  -- finish the read of R-2
  if capture.kind != IDLE then
    result := forward(capture.row, capture.data);
    assert "data: read sees exactly the earlier events" result = capture.expect;
  endif;

  -- load the write-data register of the read-modify-write at R-4
  if old.busy then
    wdata.busy := true;
    wdata.write := sub.valid;
    wdata.row := old.row;
    wdata.data := result_of_old();
  else
    undefine wdata;
    wdata.busy := false;
  endif;
  undefine sub;
  sub.busy := false;

  -- load the corrected old value of the read-modify-write at R-2
  if capture.kind = RMW then
    old.busy := true;
    old.row := capture.row;
    old.data := result;
  else
    undefine old;
    old.busy := false;
  endif;
  clear_read(capture);

  -- move each lane's subtrahend into its output register
  for lane : lane_t do
    undefine lane_sub[lane];
    if lane_plan[lane].busy then
      lane_sub[lane].valid := lane_plan[lane].valid;
      lane_sub[lane].data := lane_plan[lane].data;
      undefine lane_plan[lane];
      lane_plan[lane].busy := false;
    endif;
  endfor;

  -- read the macro for the owner or the sample unit
  slot := edge / 2;
  owner := owner_of(slot);
  evict := evicting_row();
  accesses := 0;
  if request != NO_ROW then
    accesses := accesses + 1;
    read_out.kind := kind_of(slot);
    read_out.row := request;
    read_out.data := macro[request];
    read_out.expect := reference[request];
    if read_out.kind = RMW then
      lane_plan[owner].busy := true;
      lane_plan[owner].valid := valid;
      if valid & mark then
        lane_plan[owner].data := 1;
        reference[request] := reference[request] + 1;
        watched := true;
      else
        lane_plan[owner].data := 0;
      endif;
    endif;
  endif;
  if request = NO_ROW & evict != NO_ROW & take then
    accesses := accesses + 1;
    read_out.kind := EVICT;
    read_out.row := evict;
    read_out.data := macro[evict];
    read_out.expect := reference[evict];
    fill[evict] := FILLING;
    since := 0;
  endif;
  if accesses = 0 then
    clear_read(read_out);
  endif;
  assert "ownership: one read per read edge" accesses <= 1;
end;

-- write edge W

procedure write_edge(edge : phase_t; mark : boolean);
var
  slot : slot_t;
  owner : lane_t;
  row : request_t;
  accesses : 0..2;
begin
  -- capture the macro output of R = W-1
  capture := read_out;
  clear_read(read_out);

  -- sample the subtrahend of the read-modify-write at W-3
  if old.busy then
    slot := ((edge + PERIOD - 3) % PERIOD) / 2;
    owner := owner_of(slot);
    sub.busy := true;
    sub.valid := lane_sub[owner].valid;
    sub.data := lane_sub[owner].data;
  endif;

  -- the write edge belongs to the read-modify-write at W-5, else it is idle
  accesses := 0;
  if wdata.busy & wdata.write then
    accesses := accesses + 1;
    macro[wdata.row] := wdata.data;
  endif;
  row := filling_row();
  if !wdata.busy & row != NO_ROW & ready then
    accesses := accesses + 1;
    assert "order: new word written after every read-modify-write of the old one" !rmw_pending(row);
    if mark then
      macro[row] := 1;
      watched := true;
    else
      macro[row] := 0;
    endif;
    reference[row] := macro[row];
    fill[row] := USED;
    ready := false;
    undefine since;
  endif;
  assert "ownership: one write per write edge" accesses <= 1;
end;

startstate
begin
  phase := PERIOD - 1;
  for row : row_t do
    macro[row] := 0;
    reference[row] := 0;
    fill[row] := USED;
  endfor;
  watched := false;
  clear_read(read_out);
  clear_read(capture);
  undefine old;
  old.busy := false;
  undefine sub;
  sub.busy := false;
  undefine wdata;
  wdata.busy := false;
  for lane : lane_t do
    undefine lane_sub[lane];
    undefine lane_plan[lane];
    lane_plan[lane].busy := false;
  endfor;
  undefine since;
  ready := false;
  write_wait := 0;
  undefine evict_wait;
end;

-- one edge of clk

ruleset request : request_t; valid : boolean; mark : boolean; take : boolean; done : boolean do
  rule "edge"
    ((phase + 1) % 2 = 0 | (request = NO_ROW & !valid & !take))
    & (request = NO_ROW | fill[request] = USED)
    & (!valid | (request != NO_ROW & kind_of(((phase + 1) % PERIOD) / 2) = RMW))
    & (!mark | !watched)
    & (!done | filling_row() != NO_ROW)
    & (EVICT_BOUND = 0 | take | (phase + 1) % 2 = 1)
  ==>
  var edge : phase_t;
  begin
    edge := (phase + 1) % PERIOD;
    phase := edge;

    -- count edges since the eviction read and let the new word complete
    if filling_row() != NO_ROW then
      if since < FILL_GAP then
        since := since + 1;
      endif;
      if done & since = FILL_GAP then
        ready := true;
      endif;
    endif;

    if edge % 2 = 0 then
      read_edge(edge, request, valid, mark, take);
    else
      write_edge(edge, mark);
    endif;

    -- progress counters
    if ready then
      if write_wait <= WRITE_BOUND then
        write_wait := write_wait + 1;
      endif;
    else
      write_wait := 0;
    endif;
    if EVICT_BOUND > 0 then
      if evicting_row() != NO_ROW then
        if evict_wait <= EVICT_BOUND then
          evict_wait := evict_wait + 1;
        endif;
      else
        undefine evict_wait;
      endif;
    endif;
  end;
endruleset;

-- the fence passes a row: lanes make no more requests to it, and the sample
-- unit evicts it and then writes the new word

ruleset row : row_t do
  rule "fence passes row"
    forall other : row_t do fill[other] = USED endforall
  ==>
  begin
    fill[row] := EVICTING;
    if EVICT_BOUND > 0 then
      evict_wait := 0;
    endif;
  end;
endruleset;

invariant "data: a row with nothing pending holds exactly its events"
  forall row : row_t do
    rmw_pending(row) | macro[row] = reference[row]
  endforall;

invariant "data: no event applied twice"
  forall row : row_t do reference[row] <= 1 endforall;

invariant "ownership: one read-modify-write between its read and the write-data register"
  rmw_before_wdata() <= 1;

invariant "ownership: only one of R-2 and R-4 is a read-modify-write"
  !(old.busy & wdata.busy);

invariant "progress: a complete word is written within four edges"
  write_wait < WRITE_BOUND;

invariant "progress: an eviction read waits a bounded time"
  isundefined(evict_wait) | evict_wait <= EVICT_BOUND;

liveness "progress: the eviction read is issued"
  evicting_row() = NO_ROW;

liveness "progress: the new word is written"
  filling_row() = NO_ROW;
