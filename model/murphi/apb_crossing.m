-- APB bridge four-phase crossing

-- Every access is an event. One access, chosen anywhere in the run, is watched
-- and every other one is lumped together, so a register that holds the wrong
-- access shows as the wrong one of the two.

const
  -- assertions of each reset after the power-on reset
  RESETS : 3;

  -- 1 if the synchronizer flops are reset by their own domain's reset
  SYNC_RESET : 0;

  -- pclk edges after a change of req at which clk may still see the old
  -- level, 0 for any number
  REQ_DELAY : 2;

  -- 1 judges an access as started in core reset at its setup edge, 0 at the
  -- edge at which the bridge raises its request
  SETUP_IN_RESET : 0;

  -- 0 as specified, 1 without the core's wait for a low request after reset,
  -- 2 without the bridge's wait for a low acknowledge before a request
  FAULT : 0;

type
  access_t : enum { WATCHED, OTHER };
  master_t : enum { FREE, SETUP, ENABLE };
  bridge_t : enum { IDLE, REQUEST };
  core_t : enum { WAIT, ACK };
  fate_t : enum { UNUSED, ISSUED, DONE };

  response_t : record
    access : access_t;
    slverr : boolean;
  end;

var
  -- APB master
  master : master_t;
  current : access_t;

  -- pclk side; the holding registers have no reset
  preset : boolean;
  bridge : bridge_t;
  hold : access_t;
  req : boolean;
  bridge_ack : boolean;
  bridge_alive : boolean;

  -- clk side; the response holding registers have no reset
  core_reset : boolean;
  core : core_t;
  armed : boolean;
  ack : boolean;
  alive : boolean;
  core_req : boolean;
  response : response_t;

  -- what each request level and its synchronized copy stand for
  req_access : access_t;
  core_req_access : access_t;

  -- watched access
  fate : fate_t;
  performed : 0..2;
  started_in_reset : boolean;
  reset_during : boolean;
  served : boolean;

  -- the bridge has left a request without seeing its acknowledge fall
  abandoned : boolean;

  -- the alive flag has crossed into pclk since the last core reset
  alive_seen : boolean;

  -- pclk edges since req last changed
  req_edges : 0..REQ_DELAY;

  preset_left : 0..RESETS;
  core_reset_left : 0..RESETS;

-- completion of the current access

procedure complete(from_core : boolean; slverr : boolean);
begin
  if from_core then
    assert "data: response belongs to the access" response.access = current;
  else
    assert "progress: the bridge refuses no access while the core is up" !served;
  endif;
  if current = WATCHED then
    if from_core & !slverr then
      assert "okay: access reported okay was performed exactly once" performed = 1;
      cover "okay: access ended okay across a core reset" reset_during;
    endif;
    if !from_core | slverr then
      cover "error: access ended with slverr after it was performed" performed = 1;
      cover "error: access ended with slverr without being performed" performed = 0;
    endif;
    fate := DONE;
    started_in_reset := false;
    reset_during := false;
  endif;
  master := FREE;
  undefine current;
  served := false;
end;

startstate
begin
  master := FREE;
  undefine current;
  preset := true;
  bridge := IDLE;
  undefine hold;
  req := false;
  if SYNC_RESET = 1 then
    bridge_ack := false;
    bridge_alive := false;
  else
    undefine bridge_ack;
    undefine bridge_alive;
  endif;
  core_reset := true;
  core := WAIT;
  armed := false;
  ack := false;
  alive := false;
  if SYNC_RESET = 1 then
    core_req := false;
  else
    undefine core_req;
  endif;
  undefine response;
  undefine req_access;
  undefine core_req_access;
  fate := UNUSED;
  performed := 0;
  started_in_reset := false;
  reset_during := false;
  served := false;
  abandoned := false;
  alive_seen := false;
  req_edges := REQ_DELAY;
  preset_left := RESETS;
  core_reset_left := RESETS;
end;

-- pclk edge: bridge and APB master, then the synchronizers into pclk

ruleset start : boolean; mark : boolean; sample_ack : boolean; sample_alive : boolean do
  rule "pclk"
    (!start | (master = FREE & !preset))
    & (!mark | (start & fate = UNUSED))
    & (!sample_ack | isundefined(bridge_ack) | bridge_ack != ack)
    & (!sample_alive | isundefined(bridge_alive) | bridge_alive != alive)
    & (!(sample_ack | sample_alive) | !preset | SYNC_RESET = 0)
    & (REQ_DELAY = 0 | req_edges < REQ_DELAY | isundefined(core_req) | core_req = req
       | (core_reset & SYNC_RESET = 1))
  ==>
  var
    expected : boolean;
    was_req : boolean;
  begin
    expected := bridge = REQUEST | abandoned;
    was_req := req;

    if !preset then
      -- the bridge forgets an abandoned request once its acknowledge is low
      if bridge = IDLE & !bridge_ack then
        abandoned := false;
      endif;

      -- APB access
      switch master
      case FREE:
        if start then
          master := SETUP;
          if mark then
            current := WATCHED;
            fate := ISSUED;
            started_in_reset := SETUP_IN_RESET = 1 & core_reset;
            reset_during := false;
          else
            current := OTHER;
          endif;
          served := !core_reset & alive_seen;
        endif;

      case SETUP:
        hold := current;
        master := ENABLE;

      case ENABLE:
        if bridge = IDLE then
          if !bridge_alive then
            complete(false, true);
          elsif !bridge_ack | FAULT = 2 then
            req := true;
            req_access := hold;
            bridge := REQUEST;
            if current = WATCHED & core_reset then
              started_in_reset := true;
            endif;
          endif;
        else
          if !bridge_alive then
            complete(false, true);
            req := false;
            undefine req_access;
            bridge := IDLE;
            abandoned := true;
          elsif bridge_ack then
            complete(true, response.slverr);
            req := false;
            undefine req_access;
            bridge := IDLE;
          endif;
        endif;
      endswitch;
    endif;

    -- count pclk edges since req changed
    if req != was_req then
      req_edges := 0;
    elsif req_edges < REQ_DELAY then
      req_edges := req_edges + 1;
    endif;

    -- synchronizers
    if sample_ack then
      if !preset & !isundefined(bridge_ack) then
        assert "message: acknowledge rises only for a request"
          bridge_ack | !ack | expected;
      endif;
      bridge_ack := ack;
    endif;
    if sample_alive then
      bridge_alive := alive;
      if alive then
        alive_seen := true;
      endif;
    endif;
  end;
endruleset;

-- clk edge: the core's side, then the synchronizer into clk

ruleset sample_req : boolean; slverr : boolean do
  rule "clk"
    (!sample_req | isundefined(core_req) | core_req != req)
    & (!sample_req | !core_reset | SYNC_RESET = 0)
    & (!slverr | (!core_reset & core = WAIT & core_req & (armed | FAULT = 1)))
  ==>
  begin
    if !core_reset then
      alive := true;
      switch core
      case WAIT:
        if core_req & (armed | FAULT = 1) then
          -- sample the holding registers once and perform the access
          assert "data: access performed with its own address and data" hold = core_req_access;
          if hold = WATCHED then
            assert "twice: access performed at most once" performed = 0;
            assert "reset: access started in core reset has no effect" !started_in_reset;
            performed := performed + 1;
          endif;
          response.access := hold;
          response.slverr := slverr;
          ack := true;
          core := ACK;
        elsif !core_req then
          armed := true;
        endif;

      case ACK:
        if !core_req then
          ack := false;
          core := WAIT;
        endif;
      endswitch;
    endif;

    if sample_req then
      if !core_reset & !isundefined(core_req) then
        assert "message: request rises only while the core waits" core_req | !req | core = WAIT;
        assert "message: request falls only after it was answered" !core_req | req | core = ACK | !armed;
      endif;
      core_req := req;
      if req then
        core_req_access := req_access;
      else
        undefine core_req_access;
      endif;
    endif;
  end;
endruleset;

-- resets; each is held until the other side has seen it

ruleset flush : boolean do
  rule "presetn asserted"
    !preset & preset_left > 0 & (flush = (SYNC_RESET = 1))
  ==>
  begin
    preset := true;
    preset_left := preset_left - 1;
    if master != FREE then
      if current = WATCHED then
        fate := DONE;
        started_in_reset := false;
        reset_during := false;
      endif;
      master := FREE;
      undefine current;
      served := false;
    endif;
    bridge := IDLE;
    if req then
      req_edges := 0;
    endif;
    req := false;
    undefine req_access;
    abandoned := true;
    if flush then
      bridge_ack := false;
      bridge_alive := false;
    endif;
  end;

  rule "rst_n asserted"
    !core_reset & core_reset_left > 0 & (flush = (SYNC_RESET = 1))
  ==>
  begin
    core_reset := true;
    core_reset_left := core_reset_left - 1;
    core := WAIT;
    armed := false;
    ack := false;
    alive := false;
    alive_seen := false;
    served := false;
    if master != FREE then
      if current = WATCHED then
        reset_during := true;
      endif;
    endif;
    if flush then
      core_req := false;
      undefine core_req_access;
    endif;
  end;
endruleset;

rule "presetn released"
  preset & !isundefined(bridge_ack) & !isundefined(bridge_alive)
  & !isundefined(core_req) & !core_req & !ack
==>
begin
  preset := false;
end;

rule "rst_n released"
  core_reset & !isundefined(core_req)
  & !isundefined(bridge_alive) & !bridge_alive & !req
==>
begin
  core_reset := false;
end;

invariant "twice: no access performed twice"
  performed <= 1;

liveness "progress: the crossing returns to idle"
  master = FREE & !preset & !core_reset & bridge = IDLE & !req & !ack;
