-- ----------------------------------------------------------------------
-- pipeline.m              cycle model of the pick-and-update loop
-- ----------------------------------------------------------------------

-- ======================================================================
-- Variant switches
-- ======================================================================

-- hit bit sources
const
  HIT_FROM_REGISTERED : 0;
  HIT_FROM_NEXT_STATE : 1;
  HIT_SETTLED_LATER   : 2;

-- Where the hit bit written in Q1 comes from. Registered state with updates
-- only on grants misses a row command in the same cycle. Settling later
-- recomputes every hit bit each cycle from the registered bank table.
const HIT_UPDATE           : HIT_FROM_NEXT_STATE;

-- Queued hits and half-issued lines block precharge whatever their timing.
-- False blocks it only while a hit is eligible in the current cycle.
const PROTECT_QUEUED       : true;

-- Auto-precharge goes on the second burst of a line. False puts it on the
-- first burst.
const AUTOPRE_SECOND_BURST : true;

-- An urgent refresh is treated as a waiting miss.
const URGENT_AS_MISS       : true;

-- Once TURN_CAP column commands have passed an open-row entry held back
-- only by turnaround, no new line in the other direction starts until that
-- entry issues.
const TURN_HOLD            : true;

-- ======================================================================
-- Sizes
-- ======================================================================

const
  BANKS          : 2;
  ROWS           : 2;
  ADDRESSES      : 4;
  ENTRIES        : 3;
  REFRESH_BANK   : 0;
  REFRESH_URGENT : 2;
  HIT_CAP        : 2;
  TURN_CYCLES    : 2;
  TURN_CAP       : 2;
  TURN_BOUND     : TURN_CAP + BANKS;
  MISS_BOUND     : HIT_CAP + ENTRIES - 1;
  DRAIN_CYCLES   : 40;

-- ======================================================================
-- Types
-- ======================================================================

type
  bank_t        : 0 .. BANKS - 1;
  row_t         : 0 .. ROWS - 1;
  address_t     : 0 .. ADDRESSES - 1;
  entry_index_t : 0 .. ENTRIES - 1;
  entry_count_t : 0 .. ENTRIES;
  request_t     : 0 .. 2 * ADDRESSES;
  owed_t        : 0 .. REFRESH_URGENT;
  pass_t        : 0 .. HIT_CAP;
  urgent_line_t : 0 .. HIT_CAP + 1;
  turn_wait_t   : 0 .. TURN_CYCLES;
  turn_count_t  : 0 .. TURN_CAP;
  passed_t      : 0 .. TURN_BOUND + 1;
  miss_line_t   : 0 .. MISS_BOUND + 1;
  kind_t        : enum { READ, WRITE };
  bank_mode_t   : enum { CLOSED, ACTIVATING, OPEN, PRECHARGING, REFRESHING };

  -- request queue entry, kept in age order
  entry_t : record
    kind    : kind_t;
    address : address_t;
    hit     : boolean;
    issued  : 0 .. 1;
    data    : boolean;
    starved : boolean;
    passed  : passed_t;
  end;

  bank_state_t : record
    mode          : bank_mode_t;
    row           : row_t;
    column_recent : boolean;
    passes        : pass_t;
    miss_lines    : miss_line_t;
  end;

  slice_t : record
    input_valid   : boolean;
    input_kind    : kind_t;
    input_address : address_t;
    queue         : array [entry_index_t] of entry_t;
    queued        : entry_count_t;
    banks         : array [bank_t] of bank_state_t;
    owed          : owed_t;
    urgent_lines  : urgent_line_t;
    last_kind     : kind_t;
    turn_wait     : turn_wait_t;
    turn_count    : turn_count_t;
  end;

-- ======================================================================
-- State
-- ======================================================================

var
  s : slice_t;

-- ======================================================================
-- Address map
-- ======================================================================

-- Addresses 0 and 1 share a row, 2 is the other row of bank 0, 3 is in
-- bank 1. The two banks sit in different bank groups.
function bank_of(a : address_t) : bank_t;
begin
  if a = 3 then
    return 1;
  endif;
  return 0;
end;

function row_of(a : address_t) : row_t;
begin
  if a = 2 then
    return 1;
  endif;
  return 0;
end;

function table_hit(bank : bank_state_t; a : address_t) : boolean;
begin
  return (bank.mode = ACTIVATING | bank.mode = OPEN) & bank.row = row_of(a);
end;

-- ======================================================================
-- Entry predicates on the registered state
-- ======================================================================

function entry_bank(i : entry_index_t) : bank_t;
begin
  return bank_of(s.queue[i].address);
end;

function has_data(i : entry_index_t) : boolean;
begin
  return s.queue[i].kind = READ | s.queue[i].data;
end;

function older_on_line(i : entry_index_t) : boolean;
begin
  for j : entry_index_t do
    if j < i & s.queue[j].address = s.queue[i].address then
      return true;
    endif;
  endfor;
  return false;
end;

function older_on_line_without_data(i : entry_index_t) : boolean;
begin
  for j : entry_index_t do
    if j < i & s.queue[j].address = s.queue[i].address & !has_data(j) then
      return true;
    endif;
  endfor;
  return false;
end;

function takes_part(i : entry_index_t) : boolean;
begin
  return has_data(i) & !older_on_line_without_data(i);
end;

function refresh_urgent(b : bank_t) : boolean;
begin
  return b = REFRESH_BANK & s.owed >= REFRESH_URGENT;
end;

function urgent(b : bank_t) : boolean;
begin
  return URGENT_AS_MISS & refresh_urgent(b);
end;

function bank_open(b : bank_t) : boolean;
begin
  return s.banks[b].mode = ACTIVATING | s.banks[b].mode = OPEN;
end;

-- oldest waiting miss, ENTRIES when none
function oldest_miss(b : bank_t) : entry_count_t;
begin
  for i : entry_index_t do
    if i < s.queued & entry_bank(i) = b & !s.queue[i].hit & takes_part(i) then
      return i;
    endif;
  endfor;
  return ENTRIES;
end;

function waiting(b : bank_t) : boolean;
begin
  return bank_open(b) & (oldest_miss(b) < ENTRIES | urgent(b));
end;

function passes_miss(i : entry_index_t) : boolean;
var b : bank_t;
begin
  b := entry_bank(i);
  return waiting(b) & (urgent(b) | i > oldest_miss(b));
end;

function capped(i : entry_index_t) : boolean;
var b : bank_t;
begin
  b := entry_bank(i);
  if !s.queue[i].hit | s.queue[i].issued = 1 | !bank_open(b) then
    return false;
  endif;
  return s.banks[b].passes = HIT_CAP & passes_miss(i);
end;

function turn_allows(k : kind_t) : boolean;
begin
  return s.turn_wait = 0 | k = s.last_kind;
end;

-- an open-row entry held back only by bus turnaround
function turn_candidate(i : entry_index_t) : boolean;
begin
  return s.queue[i].hit
       & s.banks[entry_bank(i)].mode = OPEN
       & s.queue[i].issued = 0
       & !capped(i)
       & has_data(i)
       & !older_on_line(i)
       & !turn_allows(s.queue[i].kind);
end;

function candidate_exists() : boolean;
begin
  for i : entry_index_t do
    if i < s.queued & turn_candidate(i) then
      return true;
    endif;
  endfor;
  return false;
end;

-- new lines of this kind are held for a starved entry
function held(k : kind_t) : boolean;
begin
  for i : entry_index_t do
    if i < s.queued & s.queue[i].starved & s.queue[i].kind != k then
      return true;
    endif;
  endfor;
  return false;
end;

function column_ready(i : entry_index_t) : boolean;
var b : bank_t;
begin
  b := entry_bank(i);
  if !s.queue[i].hit | s.banks[b].mode != OPEN | s.banks[b].column_recent then
    return false;
  endif;
  if !turn_allows(s.queue[i].kind) then
    return false;
  endif;
  if s.queue[i].issued = 1 then
    return true;
  endif;
  return !capped(i) & has_data(i) & !older_on_line(i) & !held(s.queue[i].kind);
end;

function protecting(i : entry_index_t) : boolean;
begin
  if !s.queue[i].hit then
    return false;
  endif;
  if s.queue[i].issued = 1 then
    return true;
  endif;
  return !capped(i) & takes_part(i);
end;

function protected_except(b : bank_t; k : entry_count_t) : boolean;
begin
  for i : entry_index_t do
    if i < s.queued & i != k & entry_bank(i) = b then
      if PROTECT_QUEUED & protecting(i) then
        return true;
      endif;
      if !PROTECT_QUEUED & column_ready(i) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function queued_to(b : bank_t) : boolean;
begin
  for i : entry_index_t do
    if i < s.queued & entry_bank(i) = b then
      return true;
    endif;
  endfor;
  return false;
end;

function oldest_dataless_write() : entry_count_t;
begin
  for i : entry_index_t do
    if i < s.queued & s.queue[i].kind = WRITE & !s.queue[i].data then
      return i;
    endif;
  endfor;
  return ENTRIES;
end;

function request_ready() : boolean;
var taken : entry_count_t;
begin
  taken := s.queued;
  if s.input_valid then
    taken := taken + 1;
  endif;
  return taken < ENTRIES;
end;

-- ======================================================================
-- One core cycle
-- ======================================================================

procedure clock_cycle(request : request_t; data_done : boolean; tick : boolean);
var n          : slice_t;
var column     : entry_count_t;
var activate   : entry_count_t;
var precharge  : 0 .. BANKS;
var refresh    : boolean;
var autopre    : boolean;
var b          : bank_t;
var r          : row_t;
var best       : 0 .. ENTRIES + 1;
var miss       : entry_count_t;
var row_count  : 0 .. 3;
var candidates : boolean;
var starve     : entry_count_t;
var marked     : boolean;
var data_entry : entry_count_t;
begin
  n := s;

  -- Q2: column pick
  column := ENTRIES;
  for i : entry_index_t do
    if column = ENTRIES & i < s.queued & column_ready(i) then
      column := i;
    endif;
  endfor;

  -- Q2: row picks
  activate := ENTRIES;
  for i : entry_index_t do
    if activate = ENTRIES & i < s.queued & takes_part(i) & !s.queue[i].hit then
      b := entry_bank(i);
      if s.banks[b].mode = CLOSED & !refresh_urgent(b) then
        activate := i;
      endif;
    endif;
  endfor;

  precharge := BANKS;
  best := ENTRIES + 1;
  for k : bank_t do
    if s.banks[k].mode = OPEN & waiting(k) & !protected_except(k, ENTRIES) then
      miss := oldest_miss(k);
      if miss < best then
        precharge := k;
        best := miss;
      endif;
    endif;
  endfor;

  refresh := s.banks[REFRESH_BANK].mode = CLOSED
           & s.owed > 0
           & (s.owed >= REFRESH_URGENT | !queued_to(REFRESH_BANK));

  -- command slot rules
  row_count := 0;
  if activate < ENTRIES then
    row_count := row_count + 1;
  endif;
  if precharge < BANKS then
    row_count := row_count + 1;
  endif;
  if refresh then
    row_count := row_count + 1;
  endif;
  assert row_count <= 2 "more than two row commands in a cycle";
  if column < ENTRIES then
    b := entry_bank(column);
    assert !(activate < ENTRIES & entry_bank(activate) = b) "activate and column command to one bank";
    assert !(precharge = b) "precharge and column command to one bank";
    assert !(refresh & b = REFRESH_BANK) "refresh and column command to one bank";
  endif;
  if activate < ENTRIES & refresh then
    assert entry_bank(activate) != REFRESH_BANK "activate and refresh to one bank";
  endif;

  -- turnaround hold and its check, from the registered state
  candidates := candidate_exists();
  for i : entry_index_t do
    if i < s.queued then
      if turn_candidate(i) then
        if isundefined(s.queue[i].passed) then
          n.queue[i].passed := 0;
        endif;
        if column < ENTRIES & n.queue[i].passed <= TURN_BOUND then
          n.queue[i].passed := n.queue[i].passed + 1;
        endif;
      else
        undefine n.queue[i].passed;
      endif;
    endif;
  endfor;
  if !candidates then
    n.turn_count := 0;
  elsif column < ENTRIES & s.turn_count < TURN_CAP then
    n.turn_count := s.turn_count + 1;
  endif;
  if TURN_HOLD & candidates & n.turn_count = TURN_CAP then
    marked := false;
    starve := ENTRIES;
    for i : entry_index_t do
      if i < s.queued then
        if s.queue[i].starved then
          marked := true;
        endif;
        if starve = ENTRIES & turn_candidate(i) then
          starve := i;
        endif;
      endif;
    endfor;
    if !marked then
      n.queue[starve].starved := true;
    endif;
  endif;

  -- line starts while a miss waits
  for k : bank_t do
    if bank_open(k) & oldest_miss(k) < ENTRIES then
      if isundefined(s.banks[k].miss_lines) then
        n.banks[k].miss_lines := 0;
      endif;
      if column < ENTRIES & n.banks[k].miss_lines <= MISS_BOUND then
        if entry_bank(column) = k & s.queue[column].issued = 0 then
          n.banks[k].miss_lines := n.banks[k].miss_lines + 1;
        endif;
      endif;
    else
      undefine n.banks[k].miss_lines;
    endif;
  endfor;

  -- bank timers
  for k : bank_t do
    n.banks[k].column_recent := false;
    switch s.banks[k].mode
      case ACTIVATING:
        n.banks[k].mode := OPEN;
      case PRECHARGING, REFRESHING:
        n.banks[k].mode := CLOSED;
      else
    endswitch;
  endfor;
  if s.turn_wait > 0 then
    n.turn_wait := s.turn_wait - 1;
  endif;

  -- column grant
  autopre := false;
  if column < ENTRIES then
    b := entry_bank(column);
    assert s.banks[b].mode = OPEN "column command to a bank that is not open";
    assert s.banks[b].row = row_of(s.queue[column].address) "column command to the wrong row";

    if s.queue[column].issued = 0 then
      if passes_miss(column) & s.banks[b].passes < HIT_CAP then
        n.banks[b].passes := s.banks[b].passes + 1;
      endif;
      if refresh_urgent(b) & s.urgent_lines <= HIT_CAP then
        n.urgent_lines := s.urgent_lines + 1;
      endif;
      n.queue[column].starved := false;
    endif;

    if AUTOPRE_SECOND_BURST then
      autopre := s.queue[column].issued = 1 & waiting(b) & !protected_except(b, column);
    else
      autopre := s.queue[column].issued = 0 & waiting(b) & !protected_except(b, column);
    endif;

    n.banks[b].column_recent := true;
    n.last_kind := s.queue[column].kind;
    n.turn_wait := TURN_CYCLES;
    n.queue[column].issued := 1;
  endif;

  -- row grants
  if activate < ENTRIES then
    b := entry_bank(activate);
    r := row_of(s.queue[activate].address);
    assert s.banks[b].mode = CLOSED "activate to a bank that is not closed";
    n.banks[b].mode := ACTIVATING;
    n.banks[b].row := r;
    n.banks[b].passes := 0;
    if HIT_UPDATE != HIT_SETTLED_LATER then
      for i : entry_index_t do
        if i < s.queued & entry_bank(i) = b then
          n.queue[i].hit := row_of(s.queue[i].address) = r;
        endif;
      endfor;
    endif;
  endif;

  if precharge < BANKS | autopre then
    if autopre then
      b := entry_bank(column);
    else
      b := precharge;
      assert s.banks[b].mode = OPEN "precharge to a bank that is not open";
    endif;
    for i : entry_index_t do
      if i < s.queued & entry_bank(i) = b & i != column then
        assert s.queue[i].issued = 0 "precharge with a line half issued";
        assert !(table_hit(s.banks[b], s.queue[i].address) & protecting(i))
          "precharge under an uncapped hit";
      endif;
    endfor;
    n.banks[b].mode := PRECHARGING;
    undefine n.banks[b].row;
    undefine n.banks[b].passes;
    if HIT_UPDATE != HIT_SETTLED_LATER then
      for i : entry_index_t do
        if i < s.queued & entry_bank(i) = b then
          n.queue[i].hit := false;
        endif;
      endfor;
    endif;
  endif;

  if refresh then
    n.banks[REFRESH_BANK].mode := REFRESHING;
    n.owed := s.owed - 1;
  endif;

  -- refresh timer
  if tick then
    n.owed := n.owed + 1;
  endif;
  if n.owed < REFRESH_URGENT then
    undefine n.urgent_lines;
  elsif isundefined(n.urgent_lines) then
    n.urgent_lines := 0;
  endif;

  -- write data stored
  data_entry := ENTRIES;
  if data_done then
    data_entry := oldest_dataless_write();
    if data_entry < ENTRIES then
      n.queue[data_entry].data := true;
    endif;
  endif;

  -- entry leaves after its second burst
  if column < ENTRIES & s.queue[column].issued = 1 then
    for i : entry_index_t do
      if i >= column & i < s.queued - 1 then
        n.queue[i] := n.queue[i + 1];
      endif;
    endfor;
    undefine n.queue[s.queued - 1];
    n.queued := s.queued - 1;
  endif;

  -- Q1: entry write with its hit bit
  if s.input_valid then
    n.queue[n.queued].kind := s.input_kind;
    n.queue[n.queued].address := s.input_address;
    n.queue[n.queued].issued := 0;
    if s.input_kind = WRITE then
      n.queue[n.queued].data := false;
    endif;
    n.queue[n.queued].starved := false;
    b := bank_of(s.input_address);
    if HIT_UPDATE = HIT_FROM_NEXT_STATE then
      n.queue[n.queued].hit := table_hit(n.banks[b], s.input_address);
    else
      n.queue[n.queued].hit := table_hit(s.banks[b], s.input_address);
    endif;
    n.queued := n.queued + 1;
  endif;

  -- per-cycle hit update from the registered bank table
  if HIT_UPDATE = HIT_SETTLED_LATER then
    for i : entry_index_t do
      if i < n.queued then
        n.queue[i].hit := table_hit(s.banks[bank_of(n.queue[i].address)], n.queue[i].address);
      endif;
    endfor;
  endif;

  -- Q0: input register
  n.input_valid := request > 0;
  if request > 0 then
    if request > ADDRESSES then
      n.input_kind := WRITE;
      n.input_address := request - ADDRESSES - 1;
    else
      n.input_kind := READ;
      n.input_address := request - 1;
    endif;
  else
    undefine n.input_kind;
    undefine n.input_address;
  endif;

  s := n;
end;

-- ======================================================================
-- Start states
-- ======================================================================

procedure clear_all();
begin
  undefine s;
  s.input_valid := false;
  s.queued := 0;
  for k : bank_t do
    s.banks[k].mode := CLOSED;
    s.banks[k].column_recent := false;
  endfor;
  s.turn_wait := 0;
  s.turn_count := 0;
end;

startstate "idle"
  clear_all();
  s.owed := 0;
endstartstate;

-- A bank leaves a core reset owing enough refreshes to be urgent.
startstate "after core reset"
  clear_all();
  s.owed := REFRESH_URGENT;
  s.urgent_lines := 0;
endstartstate;

-- ======================================================================
-- Clock
-- ======================================================================

-- Request 0 is none, 1 to 4 read addresses 0 to 3, 5 to 8 write them.
ruleset request : request_t; data_done : boolean; tick : boolean do
  rule "clock"
    (request = 0 | request_ready())
    & (!data_done | oldest_dataless_write() < ENTRIES)
    & (!tick | s.owed < REFRESH_URGENT)
  ==>
  begin
    clock_cycle(request, data_done, tick);
  endrule;
endruleset;

-- ======================================================================
-- Drain
-- ======================================================================

function drained() : boolean;
begin
  return s.queued = 0 & !s.input_valid & s.owed < REFRESH_URGENT;
end;

-- From every state, stop the requests and the refresh timer, deliver write
-- data at once and run the loop. Every accepted request must complete.
rule "drain"
  true
==>
var saved  : slice_t;
var cycles : 0 .. DRAIN_CYCLES;
begin
  saved := s;
  cycles := 0;
  while cycles < DRAIN_CYCLES & !drained() do
    clock_cycle(0, true, false);
    cycles := cycles + 1;
  end;
  assert s.queued = 0 & !s.input_valid "accepted request never completes";
  assert s.owed < REFRESH_URGENT "urgent refresh never issued";
  s := saved;
endrule;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "hit bit matches the bank table"
  HIT_UPDATE != HIT_FROM_NEXT_STATE
  | forall i : entry_index_t do
      i >= s.queued
      | s.queue[i].hit = table_hit(s.banks[bank_of(s.queue[i].address)], s.queue[i].address)
    endforall;

invariant "half-issued line keeps its row open"
  forall i : entry_index_t do
    i >= s.queued
    | s.queue[i].issued = 0
    | (s.banks[bank_of(s.queue[i].address)].mode = OPEN
       & s.banks[bank_of(s.queue[i].address)].row = row_of(s.queue[i].address))
  endforall;

invariant "waiting miss passed by a bounded number of lines"
  forall k : bank_t do
    isundefined(s.banks[k].miss_lines) | s.banks[k].miss_lines <= MISS_BOUND
  endforall;

invariant "urgent refresh passed by at most the hit cap"
  isundefined(s.urgent_lines) | s.urgent_lines <= HIT_CAP;

invariant "turnaround candidate passed by a bounded number of commands"
  forall i : entry_index_t do
    i >= s.queued | isundefined(s.queue[i].passed) | s.queue[i].passed <= TURN_BOUND
  endforall;
