-- ============================================================================
-- pipeline.m           update unit against the lookup pipeline
-- ============================================================================

-- ============================================================================
-- Sizes and switches
-- ============================================================================

const
  COLUMNS       : 2;  -- entries of the one bank
  ROWS          : 2;  -- rows of the one field
  POINTERS      : 2;  -- pointer values 1..POINTERS, 0 is no pointer
  COMMANDS      : 3;  -- INSERT, DELETE and SET_POINTER sent to the update unit
  MISS_COMMANDS : 0;  -- SET_POINTER and READ with ENTRY 1023 sent as well

  -- The column write of a full-size bank (128 cycles) drains the pipeline
  -- before the next-hop access. At two rows it does not, so the update unit
  -- waits for the drain as SET_POINTER does.
  DRAIN_BEFORE_NEXTHOP : true;
  DRAIN_SET_POINTER    : true;  -- SET_POINTER waits for keys ahead of its hold-off
  MISS_AT_FINISH       : true;  -- the miss pointer loads at the finish, not the capture
  HOLD_WAIT            : 1;  -- cycles between key_ready falling and the first row access

  -- Planted stalls, each set to false by one liveness counterexample
  LAST_KEY_KEPT        : true;  -- a key accepted as key_ready falls goes on
  COLUMN_WRITE_ENDS    : true;  -- the column write stops after the last row

  CHECK_LIVENESS       : false; -- set by the liveness run only

type
  column_t     : 0..COLUMNS - 1;
  row_t        : 0..ROWS - 1;
  pointer_t    : 0..POINTERS;
  wait_t       : 0..HOLD_WAIT;
  count_t      : 0..COMMANDS;
  miss_count_t : 0..MISS_COMMANDS;
  due_t        : 0..6 + COMMANDS;  -- six stages, one lost key per command at most
  step_t       : 0..2;

  answer_t : record
    hit     : boolean;
    multiple: boolean;
    pointer : pointer_t;
  end;

  -- allowed results of a key in flight, and its allowed miss pointers
  expect_t : record
    first    : answer_t;
    second   : answer_t;
    miss_old : pointer_t;
    miss_new : pointer_t;
  end;

  entry_t : record
    valid   : boolean;
    accept  : array [row_t] of boolean;
    pointer : pointer_t;
  end;

  table_t : array [column_t] of entry_t;

  -- SET_MISS and READ_MISS are SET_POINTER and READ with ENTRY 1023
  opcode_t : enum { OP_NONE, OP_INSERT, OP_DELETE, OP_SET_POINTER,
                    OP_SET_MISS, OP_READ_MISS };

  update_state : enum { U_IDLE, U_HOLD_WAIT, U_ROW_READ, U_ROW_WRITE,
                        U_DRAIN, U_NEXTHOP_READ, U_NEXTHOP_WRITE,
                        U_VALID, U_RELEASE,
                        U_SYNC, U_DECODE, U_CHECK };

var
  -- ==========================================================================
  -- Macros and valid bits
  -- ==========================================================================
  match_mem     : array [row_t] of array [column_t] of boolean;
  match_rd      : array [column_t] of boolean;
  nexthop_mem   : array [column_t] of pointer_t;
  nexthop_rd    : pointer_t;
  valid         : array [column_t] of boolean;

  -- ==========================================================================
  -- Lookup pipeline
  -- ==========================================================================
  key_ready_q   : boolean;

  ingress_valid : boolean;            -- E1
  ingress_row   : row_t;
  ingress_exp   : expect_t;

  address_valid : boolean;            -- E2 bank address register
  address_row   : row_t;
  address_exp   : expect_t;
  address_ce    : boolean;
  address_we    : boolean;

  access_valid  : boolean;            -- E3 macro access
  access_row    : row_t;
  access_exp    : expect_t;

  hit_valid     : boolean;            -- E4 hit register
  hit           : array [column_t] of boolean;
  hit_exp       : expect_t;

  encode_valid  : boolean;            -- E5 bank encode
  encode_any    : boolean;
  encode_multi  : boolean;
  encode_column : column_t;
  encode_exp    : expect_t;

  combine_valid : boolean;            -- E6 combine register
  combine_hit   : boolean;
  combine_error : boolean;
  combine_exp   : expect_t;

  keys_due      : due_t;              -- keys accepted and not yet answered

  -- ==========================================================================
  -- Update unit
  -- ==========================================================================
  update        : update_state;
  opcode        : opcode_t;
  column        : column_t;
  accept        : array [row_t] of boolean;
  pointer       : pointer_t;
  row           : row_t;
  hold_wait     : wait_t;
  step          : step_t;             -- synchronizer flops high, or DECODE cycle
  commands_left : count_t;
  misses_left   : miss_count_t;
  miss_pointer  : pointer_t;

  -- ==========================================================================
  -- Table as software sees it
  -- ==========================================================================
  table         : table_t;
  miss_written  : pointer_t;          -- POINTER of the last finished SET_POINTER 1023

-- ============================================================================
-- Reference answer
-- ============================================================================

function answer(t : table_t; key : row_t) : answer_t;
var
  result  : answer_t;
  matches : 0..COLUMNS;
begin
  matches := 0;
  result.pointer := 0;
  for c : column_t do
    if t[c].valid & t[c].accept[key] then
      matches := matches + 1;
      result.pointer := t[c].pointer;
    endif;
  endfor;
  result.hit := matches > 0;
  result.multiple := matches > 1;
  if matches != 1 then
    result.pointer := 0;
  endif;
  return result;
end;

function same(a : answer_t; b : answer_t) : boolean;
begin
  return a.hit = b.hit & a.multiple = b.multiple & a.pointer = b.pointer;
end;

-- a SET_POINTER 1023 between its request and its finish
function miss_window() : boolean;
begin
  if update = U_SYNC | update = U_DECODE | update = U_CHECK then
    return opcode = OP_SET_MISS;
  endif;
  return false;
end;

function on_miss_pointer(op : opcode_t) : boolean;
begin
  return op = OP_SET_MISS | op = OP_READ_MISS;
end;

function in_flight() : boolean;
begin
  return ingress_valid | address_valid | access_valid | hit_valid | encode_valid;
end;

-- ============================================================================
-- Start: empty table after reset
-- ============================================================================

startstate "after reset"
  for r : row_t do
    for c : column_t do
      match_mem[r][c] := false;
    endfor;
  endfor;
  for c : column_t do
    match_rd[c] := false;
    nexthop_mem[c] := 0;
    valid[c] := false;
    table[c].valid := false;
    for r : row_t do
      table[c].accept[r] := false;
    endfor;
    table[c].pointer := 0;
    undefine hit[c];
  endfor;
  undefine nexthop_rd;
  key_ready_q := true;

  ingress_valid := false; undefine ingress_row; undefine ingress_exp;
  address_valid := false; undefine address_row; undefine address_exp;
  address_ce := false; address_we := false;
  access_valid := false; undefine access_row; undefine access_exp;
  hit_valid := false; undefine hit_exp;
  encode_valid := false; undefine encode_any; undefine encode_multi;
  undefine encode_column; undefine encode_exp;
  combine_valid := false; undefine combine_hit; undefine combine_error;
  undefine combine_exp;
  keys_due := 0;

  update := U_IDLE;
  undefine opcode; undefine column; undefine accept; undefine pointer;
  undefine row; undefine hold_wait; undefine step;
  commands_left := COMMANDS;
  misses_left := MISS_COMMANDS;
  miss_pointer := 0;
  miss_written := 0;
endstartstate;

-- ============================================================================
-- One clk edge
-- ============================================================================

-- offer: 0 no key, 1 key row 0, 2 key row 1
-- op: OP_NONE, else a command with its arguments
ruleset offer : 0..ROWS; op : opcode_t; target : column_t;
        accept0 : boolean; accept1 : boolean; new_pointer : 1..POINTERS do
  rule "clk edge"
    (op = OP_NONE | (update = U_IDLE & on_miss_pointer(op) & misses_left > 0)
                  | (update = U_IDLE & !on_miss_pointer(op) & commands_left > 0))
    & (op = OP_INSERT | (!accept0 & !accept1))
    & (op != OP_INSERT | accept0 | accept1)
    & (op = OP_INSERT | op = OP_SET_POINTER | op = OP_SET_MISS | new_pointer = 1)
    & (op = OP_DELETE | op = OP_SET_POINTER | target = 0)
  ==>
  var
    accepted    : boolean;
    lookup_bar  : boolean;
    update_bar  : boolean;
    update_nh   : boolean;
    lookup_nh   : boolean;
    free        : 0..COLUMNS;
    next_rd     : array [column_t] of boolean;
    write_data  : array [column_t] of boolean;
    exp         : expect_t;
    new_table   : table_t;
    result      : answer_t;
    count       : 0..COLUMNS;
  begin
    ----------------------------------------------------------------------------
    -- E7 result register, checked against the reference
    ----------------------------------------------------------------------------
    if combine_valid then
      result.hit := combine_hit;
      result.multiple := combine_error;
      result.pointer := 0;
      if combine_hit & !combine_error then
        result.pointer := nexthop_rd;
      endif;
      assert same(result, combine_exp.first) | same(result, combine_exp.second)
        "lookup result matches no allowed table state";

      -- miss pointer on a miss, as sampled at this edge
      if !combine_hit then
        result.pointer := miss_pointer;
        assert result.pointer = combine_exp.miss_old | result.pointer = combine_exp.miss_new
          "miss returned a miss pointer its key may not see";
      endif;
      keys_due := keys_due - 1;
    endif;

    ----------------------------------------------------------------------------
    -- Macro accesses at this edge
    ----------------------------------------------------------------------------
    lookup_nh := encode_valid;
    update_nh := update = U_NEXTHOP_READ | update = U_NEXTHOP_WRITE;
    assert !(lookup_nh & update_nh) "next-hop macro accessed twice at one edge";

    -- next-hop macro
    if lookup_nh then
      if encode_any then
        nexthop_rd := nexthop_mem[encode_column];
      else
        undefine nexthop_rd;
      endif;
    elsif update = U_NEXTHOP_READ then
      nexthop_rd := nexthop_mem[column];
    elsif update = U_NEXTHOP_WRITE then
      nexthop_mem[column] := pointer;
    endif;

    -- match macro, driven from the bank address register
    for c : column_t do
      next_rd[c] := match_rd[c];
    endfor;
    if address_ce & !address_we then
      for c : column_t do
        next_rd[c] := match_mem[address_row][c];
      endfor;
    elsif address_ce & address_we then
      for c : column_t do
        if c = column then
          write_data[c] := accept[address_row];
        else
          write_data[c] := match_rd[c];
        endif;
        match_mem[address_row][c] := write_data[c];
      endfor;
    endif;

    ----------------------------------------------------------------------------
    -- E6 combine register
    ----------------------------------------------------------------------------
    combine_valid := encode_valid;
    if encode_valid then
      combine_hit := encode_any;
      combine_error := encode_multi;
      combine_exp := encode_exp;
    else
      undefine combine_hit; undefine combine_error; undefine combine_exp;
    endif;

    ----------------------------------------------------------------------------
    -- E5 bank encode
    ----------------------------------------------------------------------------
    encode_valid := hit_valid;
    if hit_valid then
      count := 0;
      undefine encode_column;
      for c : column_t do
        if hit[c] then
          count := count + 1;
          encode_column := c;
        endif;
      endfor;
      encode_any := count > 0;
      encode_multi := count > 1;
      encode_exp := hit_exp;
    else
      undefine encode_any; undefine encode_multi; undefine encode_column;
      undefine encode_exp;
    endif;

    ----------------------------------------------------------------------------
    -- E4 hit register, reads the valid bits of this cycle
    ----------------------------------------------------------------------------
    hit_valid := access_valid;
    if access_valid then
      for c : column_t do
        hit[c] := valid[c] & match_rd[c];
      endfor;
      hit_exp := access_exp;
    else
      for c : column_t do
        undefine hit[c];
      endfor;
      undefine hit_exp;
    endif;

    ----------------------------------------------------------------------------
    -- E3 macro access
    ----------------------------------------------------------------------------
    access_valid := address_valid;
    if address_valid then
      access_row := address_row;
      access_exp := address_exp;
    else
      undefine access_row;
      undefine access_exp;
    endif;
    for c : column_t do
      match_rd[c] := next_rd[c];
    endfor;

    ----------------------------------------------------------------------------
    -- E2 bank address register, lookup or update access
    ----------------------------------------------------------------------------
    lookup_bar := ingress_valid;
    update_bar := update = U_ROW_READ | update = U_ROW_WRITE;
    assert !(lookup_bar & update_bar) "bank address register wanted by a lookup and an update";
    address_valid := lookup_bar;
    if lookup_bar then
      address_row := ingress_row;
      address_exp := ingress_exp;
      address_ce := true;
      address_we := false;
    elsif update_bar then
      address_row := row;
      undefine address_exp;
      address_ce := true;
      address_we := update = U_ROW_WRITE;
    else
      undefine address_row;
      undefine address_exp;
      address_ce := false;
      address_we := false;
    endif;

    ----------------------------------------------------------------------------
    -- E1 ingress, judged against the table before this edge's command
    ----------------------------------------------------------------------------
    accepted := key_ready_q & offer > 0;
    ingress_valid := accepted;
    if accepted then
      keys_due := keys_due + 1;
      ingress_row := offer - 1;
      exp.first := answer(table, offer - 1);
      exp.second := exp.first;
      exp.miss_old := miss_written;
      exp.miss_new := miss_written;
      if miss_window() then
        exp.miss_new := pointer;
      endif;
      ingress_exp := exp;
    else
      undefine ingress_row;
      undefine ingress_exp;
    endif;

    ----------------------------------------------------------------------------
    -- Update unit
    ----------------------------------------------------------------------------
    switch update
    case U_IDLE:
      if on_miss_pointer(op) then
        misses_left := misses_left - 1;
      elsif op != OP_NONE then
        commands_left := commands_left - 1;
      endif;
      if op != OP_NONE then
        opcode := op;
        switch op
        case OP_INSERT:
          free := COLUMNS;
          for c : column_t do
            if !valid[c] & free = COLUMNS then
              free := c;
            endif;
          endfor;
          if free < COLUMNS then
            column := free;
            for r : row_t do
              accept[r] := (r = 0 & accept0) | (r = 1 & accept1);
            endfor;
            pointer := new_pointer;
            key_ready_q := false;
            hold_wait := 0;
            update := U_HOLD_WAIT;
            table[free].valid := true;
            table[free].accept := accept;
            table[free].pointer := new_pointer;
          endif;

        case OP_DELETE:
          -- Keys in flight were accepted after reg_req rose, because the
          -- crossing takes longer than the three cycles to the hit register.
          valid[target] := false;
          new_table := table;
          new_table[target].valid := false;
          if ingress_valid then
            ingress_exp.second := answer(new_table, ingress_row);
          endif;
          if address_valid then
            address_exp.second := answer(new_table, address_row);
          endif;
          if access_valid then
            access_exp.second := answer(new_table, access_row);
          endif;
          table := new_table;
          undefine opcode;

        case OP_SET_POINTER:
          column := target;
          pointer := new_pointer;
          key_ready_q := false;
          if DRAIN_SET_POINTER then
            update := U_DRAIN;
          else
            update := U_NEXTHOP_READ;
          endif;
          table[target].pointer := new_pointer;

        -- This edge sets the first synchronizer flop. The request rose
        -- before it, so a key accepted here may already see the new value.
        case OP_SET_MISS, OP_READ_MISS:
          if op = OP_SET_MISS then
            pointer := new_pointer;
            if accepted then
              ingress_exp.miss_new := new_pointer;
            endif;
          endif;
          step := 1;
          update := U_SYNC;
        endswitch;
      endif;

    -- ENTRY 1023 fails the entry check and finishes in CHECK, with no hold-off
    case U_SYNC:
      if step = 2 then
        step := 0;
        update := U_DECODE;
        if !MISS_AT_FINISH & opcode = OP_SET_MISS then
          miss_pointer := pointer;
        endif;
      else
        step := step + 1;
      endif;

    case U_DECODE:
      if step = 2 then
        undefine step;
        update := U_CHECK;
      else
        step := step + 1;
      endif;

    case U_CHECK:
      if opcode = OP_SET_MISS then
        if MISS_AT_FINISH then
          miss_pointer := pointer;
        endif;
        miss_written := pointer;
      else
        assert miss_pointer = miss_written "READ 1023 returned another miss pointer";
      endif;
      update := U_IDLE;
      undefine opcode; undefine pointer;

    case U_HOLD_WAIT:
      if hold_wait = HOLD_WAIT - 1 then
        row := 0;
        update := U_ROW_READ;
      else
        hold_wait := hold_wait + 1;
      endif;

    case U_ROW_READ:
      update := U_ROW_WRITE;

    case U_ROW_WRITE:
      if row = ROWS - 1 & COLUMN_WRITE_ENDS then
        undefine row;
        if DRAIN_BEFORE_NEXTHOP then
          update := U_DRAIN;
        else
          update := U_NEXTHOP_READ;
        endif;
      elsif row = ROWS - 1 then
        row := 0;
        update := U_ROW_READ;
      else
        row := row + 1;
        update := U_ROW_READ;
      endif;

    case U_DRAIN:
      if !in_flight() then
        update := U_NEXTHOP_READ;
      endif;

    case U_NEXTHOP_READ:
      update := U_NEXTHOP_WRITE;

    case U_NEXTHOP_WRITE:
      if opcode = OP_INSERT then
        update := U_VALID;
      else
        update := U_RELEASE;
      endif;

    case U_VALID:
      valid[column] := true;
      update := U_RELEASE;

    case U_RELEASE:
      key_ready_q := true;
      update := U_IDLE;
      undefine opcode; undefine column; undefine accept; undefine pointer;
      undefine hold_wait;
    endswitch;

    -- planted stall, key lost as key_ready falls
    if !LAST_KEY_KEPT & accepted & !key_ready_q then
      ingress_valid := false;
      undefine ingress_row;
      undefine ingress_exp;
    endif;
  endrule;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "valid bits agree with the table when idle"
  update = U_IDLE -> forall c : column_t do valid[c] = table[c].valid endforall;

invariant "no lookup accepted during a column write"
  (update = U_ROW_READ | update = U_ROW_WRITE) -> !ingress_valid;

invariant "no hold-off for a command on the miss pointer"
  (update = U_SYNC | update = U_DECODE | update = U_CHECK) -> key_ready_q;

liveness "every command ends"
  !CHECK_LIVENESS | update = U_IDLE;

liveness "every accepted key returns a result"
  !CHECK_LIVENESS | keys_due = 0;
