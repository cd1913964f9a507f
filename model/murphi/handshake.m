-- ============================================================================
-- handshake.m          command handshake between register port and core
-- ============================================================================

-- ============================================================================
-- Sizes and switches
-- ============================================================================

const
  COMMANDS     : 2;      -- COMMAND writes issued by software
  CONTROLS     : 1;      -- CONTROL writes issued by software
  CORE_RESETS  : 1;      -- rst_n pulses after power-up
  MGMT_RESETS  : 1;      -- mgmt_rst_n pulses after power-up
  CORE_PER_MGMT: 2;      -- clk edges at least between two mgmt_clk edges
  SETTLE       : 4;      -- management cycles after reset before a launch

  -- Fixes under test. With every FIX switch false the model is the protocol
  -- as first decided. Each switch set to false gives one counterexample of
  -- the README.
  FIX_PENDING_ABORT : true;   -- abort a waiting COMMAND write on a core reset
  FIX_ACK_GATE      : true;   -- reg_ack also low while the port is in reset
  FIX_ACCESS_GATE   : true;   -- no request taken while the port's arst_n is low
  FIX_LOCK          : true;   -- core locked after reset until CORE_RESET clears
  LOCK_IN_ORDER     : true;   -- reset_seen first, then reset_flag
  LOCK_FLAG_SET     : true;   -- after reset_seen, wait for reset_flag set first
  BUSY_UNTIL_IDLE   : true;   -- busy high from reset to WAIT_LOW and until done falls
  SEEN_FROM_CORE    : true;   -- port's view of the core reset from the core synchronizer
  SEEN_AFTER_LOCK   : true;   -- port's view of the core reset from the core's lock flop

  -- Once started after rst_n rises, clk runs until software has cleared
  -- CORE_RESET. When false, clk may stop once more before the clear.
  CLOCK_RUNS_TO_CLEAR : true;

  -- Planted stall, set to false by the liveness counterexample
  CORE_FINISHES : true;       -- the core ends every command that it takes

  -- Only the liveness runs set CHECK_LIVENESS. The resets and clock stops
  -- left may then be given up at any point, so that a reset that may never
  -- come cannot end a command that is stuck.
  CHECK_LIVENESS : false;

type
  command_id : 0..COMMANDS;           -- 0 is no command
  tag_t      : 0..1;
  settle_t   : 0..SETTLE;
  ratio_t    : 0..CORE_PER_MGMT;

  core_state : enum { C_LOCK_SEEN, C_LOCK_FLAG, C_LOCK_CLEAR, C_WAIT_LOW, C_IDLE, C_RUN, C_DONE };
  port_state : enum { P_IDLE, P_WAIT_IDLE, P_WAIT_DONE, P_ACK };
  sw_state   : enum { S_IDLE, S_WAIT_ACK, S_WAIT_ACK_LOW };
  access_t   : enum { A_COMMAND, A_CONTROL };
  status_t   : enum { ST_OK, ST_ABORTED, ST_STALE, ST_NONE };

  -- two-flop level synchronizer without reset
  sync_t : record
    first  : boolean;
    second : boolean;
  end;

  -- reset synchronizer: two flops cleared at once, two plain flops
  reset_sync_t : record
    clear0 : boolean;
    clear1 : boolean;
    plain0 : boolean;
    plain1 : boolean;
  end;

  ack_record : enum { R_NONE, R_OK, R_ABORTED, R_STALE };

var
  -- ==========================================================================
  -- Resets
  -- ==========================================================================
  rst_n           : boolean;
  mgmt_rst_n      : boolean;
  core_reset_left : 0..CORE_RESETS;
  mgmt_reset_left : 0..MGMT_RESETS;
  core_low_edges  : 0..1;          -- clk edges seen while rst_n is low
  core_started    : boolean;       -- clk edge seen since rst_n rose
  core_rsync      : reset_sync_t;  -- core domain, input rst_n
  mgmt_rsync      : reset_sync_t;  -- management domain, input mgmt_rst_n
  seen_rsync      : reset_sync_t;  -- management domain, input from seen_input()
  lock_passed     : boolean;       -- core flop, set once past C_LOCK_FLAG

  -- ==========================================================================
  -- Register port (mgmt_clk)
  -- ==========================================================================
  port            : port_state;
  ack_q           : boolean;
  rdata_status    : status_t;
  rdata_id        : command_id;
  stale           : boolean;
  settle          : settle_t;
  core_reset_flag : boolean;       -- CONTROL.CORE_RESET, no management reset
  pending_id      : command_id;    -- arguments held in PREFIX..POINTER
  x_req           : boolean;
  x_tag           : tag_t;
  x_command       : command_id;    -- crossing registers, no reset
  busy_sync       : sync_t;
  done_sync       : sync_t;
  tag_sync        : sync_t;

  -- ==========================================================================
  -- Core sequencer (clk)
  -- ==========================================================================
  core            : core_state;
  busy            : boolean;
  done            : boolean;
  seen_low        : boolean;
  copy_id         : command_id;    -- command copy, no reset
  copy_tag        : tag_t;
  result_id       : command_id;    -- held results, no reset
  done_tag        : tag_t;
  req_sync        : sync_t;
  reset_seen_sync : sync_t;        -- inverted core_running, no reset
  reset_flag_sync : sync_t;        -- CONTROL.CORE_RESET, no reset

  -- ==========================================================================
  -- Interleaving of the two clocks
  -- ==========================================================================
  core_edges      : ratio_t;       -- clk edges since the last mgmt_clk edge
  clk_running     : boolean;
  stops_left      : 0..1;          -- clk stops still allowed while rst_n is low
  restop_left     : boolean;       -- clk stop still allowed after its start
  clear_due       : boolean;       -- core reset not yet followed by a CORE_RESET clear

  -- Each flag records that a value changed since the receiving clock's last
  -- edge, so that the next edge may resolve either value.
  req_changed     : boolean;
  command_changed : boolean;
  tag_changed     : boolean;
  busy_changed    : boolean;
  done_changed    : boolean;
  dtag_changed    : boolean;
  result_changed  : boolean;
  seen_changed    : boolean;
  flag_changed    : boolean;
  rst_rose        : boolean;
  arst_rose       : boolean;       -- core_rsync.clear1 rose since the last mgmt_clk edge
  lock_rose       : boolean;       -- lock_passed rose since the last mgmt_clk edge
  seen_cleared    : boolean;

  -- ==========================================================================
  -- Requester
  -- ==========================================================================
  reg_req         : boolean;
  access          : access_t;
  sw              : sw_state;
  sw_id           : command_id;
  next_id         : 1..COMMANDS + 1;
  controls_left   : 0..CONTROLS;

  -- ==========================================================================
  -- History for the checks
  -- ==========================================================================
  issued          : array [command_id] of boolean;
  runs            : array [command_id] of 0..2;
  acked           : array [command_id] of ack_record;
  before_reset    : array [command_id] of boolean;
  in_table        : array [command_id] of boolean;
  after_fall      : array [command_id] of boolean;
  mgmt_fell       : boolean;       -- mgmt_rst_n fell, port not yet out of reset
  req_sampled     : boolean;       -- reg_req seen by a mgmt_clk edge
  req_after_fall  : boolean;       -- reg_req first seen after mgmt_rst_n fell

-- ============================================================================
-- Helpers
-- ============================================================================

function reg_ack() : boolean;
begin
  return ack_q & mgmt_rsync.clear1 & (!FIX_ACK_GATE | mgmt_rsync.plain1);
end;

function core_in_reset() : boolean;
begin
  return !core_rsync.plain1;
end;

function core_released() : boolean;
begin
  return core_rsync.clear0 & core_rsync.clear1 & core_rsync.plain0 & core_rsync.plain1;
end;

function port_in_reset() : boolean;
begin
  return !mgmt_rsync.plain1;
end;

function seen_in_reset() : boolean;
begin
  return !seen_rsync.plain1;
end;

-- input of the port's reset synchronizer, and whether it rose since the last
-- mgmt_clk edge
function seen_input() : boolean;
begin
  if SEEN_AFTER_LOCK then
    return lock_passed;
  endif;
  return (SEEN_FROM_CORE ? core_rsync.clear1 : rst_n);
end;

function seen_input_rose() : boolean;
begin
  if SEEN_AFTER_LOCK then
    return lock_rose;
  endif;
  return (SEEN_FROM_CORE ? arst_rose : rst_rose);
end;

procedure sample(var s : sync_t; value : boolean; changed : boolean; pick : boolean);
begin
  s.second := s.first;
  if changed then
    s.first := pick;
  else
    s.first := value;
  endif;
end;

procedure step_reset_sync(var r : reset_sync_t; input : boolean);
begin
  r.plain1 := r.plain0;
  r.plain0 := r.clear1;
  r.clear1 := r.clear0 & input;
  r.clear0 := input;
end;

procedure acknowledge(status : status_t; id : command_id);
begin
  ack_q := true;
  rdata_status := status;
  if status = ST_OK then
    rdata_id := id;
  else
    undefine rdata_id;
  endif;
  port := P_ACK;
end;

procedure set_x_req(value : boolean);
begin
  if x_req != value then
    req_changed := true;
  endif;
  x_req := value;
end;

procedure set_x_tag(value : tag_t);
begin
  if x_tag != value then
    tag_changed := true;
  endif;
  x_tag := value;
end;

-- ============================================================================
-- Start: both domains out of reset, CORE_RESET cleared, no command yet
-- ============================================================================

startstate "idle"
  rst_n := true;
  mgmt_rst_n := true;
  core_reset_left := CORE_RESETS;
  mgmt_reset_left := MGMT_RESETS;
  core_low_edges := 0;
  core_started := true;
  core_rsync.clear0 := true; core_rsync.clear1 := true;
  core_rsync.plain0 := true; core_rsync.plain1 := true;
  mgmt_rsync.clear0 := true; mgmt_rsync.clear1 := true;
  mgmt_rsync.plain0 := true; mgmt_rsync.plain1 := true;
  seen_rsync.clear0 := true; seen_rsync.clear1 := true;
  seen_rsync.plain0 := true; seen_rsync.plain1 := true;
  lock_passed := true;

  port := P_IDLE;
  ack_q := false;
  rdata_status := ST_NONE;
  undefine rdata_id;
  stale := false;
  settle := SETTLE;
  core_reset_flag := false;
  pending_id := 0;
  x_req := false;
  x_tag := 0;
  x_command := 0;
  busy_sync.first := false; busy_sync.second := false;
  done_sync.first := false; done_sync.second := false;
  tag_sync.first := false;  tag_sync.second := false;

  core := C_IDLE;
  busy := false;
  done := false;
  seen_low := false;
  copy_id := 0;
  copy_tag := 0;
  result_id := 0;
  done_tag := 0;
  req_sync.first := false; req_sync.second := false;
  reset_seen_sync.first := false; reset_seen_sync.second := false;
  reset_flag_sync.first := false; reset_flag_sync.second := false;

  core_edges := CORE_PER_MGMT;
  clk_running := true;
  stops_left := 0;
  restop_left := false;
  clear_due := false;
  req_changed := false;
  command_changed := false;
  tag_changed := false;
  busy_changed := false;
  done_changed := false;
  dtag_changed := false;
  result_changed := false;
  seen_changed := false;
  flag_changed := false;
  rst_rose := false;
  arst_rose := false;
  lock_rose := false;
  seen_cleared := false;

  reg_req := false;
  access := A_CONTROL;
  sw := S_IDLE;
  sw_id := 0;
  next_id := 1;
  controls_left := CONTROLS;

  for i : command_id do
    issued[i] := false;
    runs[i] := 0;
    acked[i] := R_NONE;
    before_reset[i] := false;
    in_table[i] := false;
    after_fall[i] := false;
  endfor;
  mgmt_fell := false;
  req_sampled := false;
  req_after_fall := false;
endstartstate;

-- ============================================================================
-- Reset pins
-- ============================================================================

rule "rst_n falls"
  rst_n & core_reset_left > 0
==>
  rst_n := false;
  core_reset_left := core_reset_left - 1;
  core_low_edges := 0;
  core_started := false;
  clear_due := true;
  stops_left := 1;
  restop_left := !CLOCK_RUNS_TO_CLEAR;
  core_rsync.clear0 := false;
  core_rsync.clear1 := false;
  lock_passed := false;
  if seen_rsync.clear1 then
    seen_cleared := true;
  endif;
  seen_rsync.clear0 := false;
  seen_rsync.clear1 := false;
endrule;

-- rst_n must stay low for at least one clk cycle, unless clk is stopped
rule "rst_n rises"
  !rst_n & (core_low_edges = 1 | !clk_running)
==>
  rst_n := true;
  rst_rose := true;
endrule;

rule "mgmt_rst_n falls"
  mgmt_rst_n & mgmt_reset_left > 0
==>
  mgmt_rst_n := false;
  mgmt_reset_left := mgmt_reset_left - 1;
  mgmt_rsync.clear0 := false;
  mgmt_rsync.clear1 := false;
  mgmt_fell := true;
endrule;

-- mgmt_rst_n is not timed against mgmt_clk, so no edge is needed in between
rule "mgmt_rst_n rises"
  !mgmt_rst_n
==>
  mgmt_rst_n := true;
endrule;

-- ============================================================================
-- Core clock stop
-- ============================================================================

-- clk may stop once while rst_n is low and stay stopped when it rises. Once
-- it has started after the rise, it may stop once more before CORE_RESET is
-- cleared, unless CLOCK_RUNS_TO_CLEAR.
rule "clk stops"
  clk_running & stops_left > 0 & (!rst_n | !core_started)
==>
  clk_running := false;
  stops_left := 0;
endrule;

rule "clk stops again"
  clk_running & restop_left & rst_n & core_started & clear_due
==>
  clk_running := false;
  restop_left := false;
endrule;

-- The first edge after the start may come at any point of a mgmt_clk cycle
rule "clk starts"
  !clk_running
==>
  clk_running := true;
  core_edges := CORE_PER_MGMT;
endrule;

-- ============================================================================
-- End of resets and clock stops
-- ============================================================================

rule "no further resets or clock stops"
  CHECK_LIVENESS & (core_reset_left > 0 | mgmt_reset_left > 0 | stops_left > 0 | restop_left)
==>
  core_reset_left := 0;
  mgmt_reset_left := 0;
  stops_left := 0;
  restop_left := false;
endrule;

-- ============================================================================
-- Requester
-- ============================================================================

ruleset kind : access_t do
  rule "software raises a request"
    sw = S_IDLE & !reg_ack()
    & ((kind = A_CONTROL & controls_left > 0) | (kind = A_COMMAND & next_id <= COMMANDS))
  ==>
    reg_req := true;
    access := kind;
    if kind = A_COMMAND then
      sw_id := next_id;
      issued[next_id] := true;
      next_id := next_id + 1;
    else
      controls_left := controls_left - 1;
      sw_id := 0;
    endif;
    sw := S_WAIT_ACK;
  endrule;
endruleset;

rule "software takes the acknowledge"
  sw = S_WAIT_ACK & reg_ack()
==>
  if access = A_COMMAND then
    switch rdata_status
    case ST_OK:
      assert rdata_id = sw_id "software got the result of another command";
      assert runs[sw_id] = 1 "OK returned for a command that did not run";
      acked[sw_id] := R_OK;
    case ST_ABORTED:
      acked[sw_id] := R_ABORTED;
    case ST_STALE:
      acked[sw_id] := R_STALE;
    else
      error "COMMAND write acknowledged without a status";
    endswitch;
  endif;
  reg_req := false;
  req_sampled := false;
  req_after_fall := false;
  undefine sw_id;
  sw := S_WAIT_ACK_LOW;
endrule;

rule "software sees the acknowledge fall"
  sw = S_WAIT_ACK_LOW & !reg_ack()
==>
  sw := S_IDLE;
  sw_id := 0;
endrule;

-- ============================================================================
-- Core clock edge
-- ============================================================================

ruleset req_pick : boolean; level_pick : boolean; flag_pick : boolean;
        finish : boolean do
  rule "clk edge"
    clk_running & (!level_pick | seen_changed) & (!flag_pick | flag_changed)
  ==>
    var
      req_seen : boolean;
      was_busy : boolean;
      was_done : boolean;
      was_tag  : tag_t;
      was_id   : command_id;
      was_arst : boolean;
      passed   : boolean;
  begin
    req_seen := req_sync.second;
    was_busy := busy;
    was_done := done;
    was_tag := done_tag;
    was_id := result_id;
    passed := core_rsync.clear1 & !core_in_reset()
              & core != C_LOCK_SEEN & core != C_LOCK_FLAG;

    if core_in_reset() then
      core := (FIX_LOCK ? C_LOCK_SEEN : C_WAIT_LOW);
      busy := false;
      done := false;
      seen_low := false;
      for i : command_id do
        if issued[i] then
          before_reset[i] := true;
        endif;
        in_table[i] := false;
      endfor;
    else
      switch core
      case C_LOCK_SEEN:
        if LOCK_IN_ORDER & reset_seen_sync.second then
          core := (LOCK_FLAG_SET ? C_LOCK_FLAG : C_LOCK_CLEAR);
        elsif !LOCK_IN_ORDER & reset_seen_sync.second & !reset_flag_sync.second then
          core := C_WAIT_LOW;
        endif;

      case C_LOCK_FLAG:
        if reset_flag_sync.second then
          core := C_LOCK_CLEAR;
        endif;

      case C_LOCK_CLEAR:
        if !reset_flag_sync.second then
          core := C_WAIT_LOW;
        endif;

      case C_WAIT_LOW:
        if !req_seen then
          core := C_IDLE;
        endif;

      case C_IDLE:
        if req_seen then
          assert !command_changed "core copied the command while it changed";
          assert x_command != 0 "core took a request that carries no command";
          copy_id := x_command;
          if tag_changed then
            copy_tag := (req_pick ? 1 : 0);
          else
            copy_tag := x_tag;
          endif;
          seen_low := false;
          busy := true;
          core := C_RUN;
        endif;

      case C_RUN:
        if !req_seen then
          seen_low := true;
        endif;
        if finish & CORE_FINISHES then
          assert issued[copy_id] "core ran a command that software never issued";
          assert runs[copy_id] = 0 "command ran twice";
          -- With clk stopped when rst_n fell, the reset reaches the sequencer
          -- only at the third edge after clk starts, and the command can end
          -- before that. The reset then clears the table.
          assert acked[copy_id] != R_ABORTED | !core_released()
            "command ran after its ABORTED acknowledge";
          assert !before_reset[copy_id] "command ran after a core reset";
          runs[copy_id] := runs[copy_id] + 1;
          in_table[copy_id] := true;
          result_id := copy_id;
          done_tag := copy_tag;
          busy := BUSY_UNTIL_IDLE;
          done := true;
          core := C_DONE;
        endif;

      case C_DONE:
        if !req_seen | seen_low then
          done := false;
          core := C_IDLE;
        endif;
      endswitch;
      if BUSY_UNTIL_IDLE then
        busy := !(core = C_WAIT_LOW | core = C_IDLE);
      endif;
    endif;

    -- A change at this edge can be resolved either way by a mgmt_clk edge
    -- that follows before the next clk edge.
    busy_changed := busy != was_busy;
    done_changed := done != was_done;
    dtag_changed := done_tag != was_tag;
    result_changed := result_id != was_id;

    -- synchronizers and reset synchronizer
    sample(req_sync, x_req, req_changed, req_pick);
    sample(reset_seen_sync, seen_in_reset(), seen_changed, level_pick);
    sample(reset_flag_sync, core_reset_flag, flag_changed, flag_pick);
    req_changed := false;
    seen_changed := false;
    flag_changed := false;
    command_changed := false;
    tag_changed := false;
    was_arst := core_rsync.clear1;
    step_reset_sync(core_rsync, rst_n);
    if core_rsync.clear1 & !was_arst then
      arst_rose := true;
    endif;
    if SEEN_AFTER_LOCK & passed & !lock_passed then
      lock_passed := true;
      lock_rose := true;
    endif;
    if !rst_n & core_low_edges = 0 then
      core_low_edges := 1;
    endif;
    if rst_n then
      core_started := true;
    endif;

    if core_edges < CORE_PER_MGMT then
      core_edges := core_edges + 1;
    endif;
  endrule;
endruleset;

-- ============================================================================
-- Management clock edge
-- ============================================================================

ruleset busy_pick : boolean; done_pick : boolean; tag_pick : boolean;
        rst_pick : boolean; seen_pick : boolean do
  rule "mgmt_clk edge"
    (core_edges = CORE_PER_MGMT | !clk_running)
    & (!busy_pick | busy_changed) & (!done_pick | done_changed) & (!tag_pick | dtag_changed)
    & (!rst_pick | seen_input_rose()) & (!seen_pick | seen_cleared)
  ==>
    var
      busy_seen : boolean;
      done_seen : boolean;
      tag_seen  : tag_t;
      in_reset  : boolean;
      flag      : boolean;
  begin
    busy_seen := busy_sync.second;
    done_seen := done_sync.second;
    tag_seen := (tag_sync.second ? 1 : 0);
    in_reset := seen_in_reset();
    flag := core_reset_flag;

    -- With clk stopped, a change made a whole mgmt_clk cycle ago has settled
    -- by the first clk edge
    if !clk_running then
      req_changed := false;
      command_changed := false;
      tag_changed := false;
      seen_changed := false;
      flag_changed := false;
    endif;

    -- requests first sampled after the fall
    if mgmt_rsync.clear1 & !port_in_reset() then
      mgmt_fell := false;
    endif;
    if reg_req & !req_sampled then
      req_sampled := true;
      if mgmt_fell then
        req_after_fall := true;
        if access = A_COMMAND then
          after_fall[sw_id] := true;
        endif;
      endif;
    endif;

    -- CONTROL.CORE_RESET
    if in_reset then
      core_reset_flag := true;
    endif;

    if port_in_reset() then
      stale := reg_req;
      port := P_IDLE;
      ack_q := false;
      rdata_status := ST_NONE;
      undefine rdata_id;
      settle := 0;
      pending_id := 0;
      set_x_req(false);
      set_x_tag(0);
    else
      if !reg_req then
        stale := false;
      endif;
      if settle < SETTLE then
        settle := settle + 1;
      endif;

      switch port
      case P_IDLE:
        if reg_req then
          if stale then
            acknowledge(ST_STALE, 0);
          elsif FIX_ACCESS_GATE & !mgmt_rsync.clear1 then
            -- Wait while arst_n is low. It falls with mgmt_rst_n, but srst_n
            -- reaches the port only at the third edge after the fall.
          elsif access = A_CONTROL then
            if !seen_in_reset() then
              if core_reset_flag then
                assert !req_after_fall "CONTROL write sampled in reset cleared CORE_RESET";
                clear_due := false;
                restop_left := false;
              endif;
              core_reset_flag := false;
            endif;
            acknowledge(ST_NONE, 0);
          elsif flag | in_reset then
            acknowledge(ST_ABORTED, 0);
          else
            pending_id := sw_id;
            port := P_WAIT_IDLE;
          endif;
        endif;

      case P_WAIT_IDLE:
        if FIX_PENDING_ABORT & (flag | in_reset) then
          pending_id := 0;
          acknowledge(ST_ABORTED, 0);
        elsif !busy_seen & !done_seen & settle = SETTLE then
          x_command := pending_id;
          command_changed := true;
          set_x_tag(1 - x_tag);
          set_x_req(true);
          port := P_WAIT_DONE;
        endif;

      case P_WAIT_DONE:
        if in_reset then
          set_x_req(false);
          acknowledge(ST_ABORTED, 0);
        elsif done_seen & tag_seen = x_tag then
          assert !result_changed "port captured the results while they changed";
          set_x_req(false);
          acknowledge(ST_OK, result_id);
        endif;

      case P_ACK:
        if !reg_req then
          ack_q := false;
          port := P_IDLE;
        endif;
      endswitch;
    endif;

    -- synchronizers and reset synchronizers
    sample(busy_sync, busy, busy_changed, busy_pick);
    sample(done_sync, done, done_changed, done_pick);
    sample(tag_sync, done_tag = 1, dtag_changed, tag_pick);
    busy_changed := false;
    done_changed := false;
    dtag_changed := false;
    result_changed := false;

    step_reset_sync(mgmt_rsync, mgmt_rst_n);

    seen_rsync.plain1 := seen_rsync.plain0;
    if seen_cleared then
      seen_rsync.plain0 := seen_pick;
    else
      seen_rsync.plain0 := seen_rsync.clear1;
    endif;
    seen_rsync.clear1 := seen_rsync.clear0 & seen_input();
    if seen_input_rose() & seen_input() then
      seen_rsync.clear0 := rst_pick;
    else
      seen_rsync.clear0 := seen_input();
    endif;
    rst_rose := false;
    arst_rose := false;
    lock_rose := false;
    seen_cleared := false;
    seen_changed := seen_in_reset() != in_reset;
    flag_changed := core_reset_flag != flag;

    core_edges := 0;
  endrule;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "only issued commands are in the table"
  forall i : command_id do
    in_table[i] -> (issued[i] & runs[i] = 1)
  endforall;

invariant "no entry from before a core reset"
  forall i : command_id do
    in_table[i] -> !before_reset[i]
  endforall;

-- With clk stopped during a core reset the table keeps its entries until the
-- reset reaches the core's registers at a later edge, and no key is taken
-- before that, so this is checked once the core synchronizer has released.
invariant "no entry from an aborted command"
  forall i : command_id do
    (in_table[i] & core_released()) -> acked[i] != R_ABORTED
  endforall;

-- A request first sampled after mgmt_rst_n fell is answered STALE once the
-- port leaves reset. A COMMAND write that the port took before the fall can
-- still run.
invariant "no command from a request sampled in reset"
  forall i : command_id do
    after_fall[i] -> runs[i] = 0
  endforall;

-- Once the port sees the core running and rst_n stays high, reset_seen stays
-- 0, so a core still waiting for it would stay locked until the next reset.
invariant "core not locked on a reset that the port has passed"
  (FIX_LOCK & core = C_LOCK_SEEN & !core_in_reset() & rst_n
   & seen_rsync.clear0 & seen_rsync.clear1 & seen_rsync.plain0 & seen_rsync.plain1)
  -> (reset_seen_sync.first | reset_seen_sync.second | seen_changed);

-- Likewise CORE_RESET, once cleared, stays 0 until the next core reset
invariant "core not locked on a CORE_RESET already cleared"
  (FIX_LOCK & core = C_LOCK_FLAG & !core_in_reset() & rst_n & !core_reset_flag
   & seen_rsync.clear0 & seen_rsync.clear1 & seen_rsync.plain0 & seen_rsync.plain1)
  -> (reset_flag_sync.first | reset_flag_sync.second | flag_changed);

-- The port is idle and software has seen the acknowledge fall, so the last
-- COMMAND or CONTROL write has ended
liveness "every command ends"
  !CHECK_LIVENESS | (sw = S_IDLE & port = P_IDLE);
