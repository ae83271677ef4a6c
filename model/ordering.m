-- ----------------------------------------------------------------------
-- ordering.m              message-level ordering and refresh model
-- ----------------------------------------------------------------------

-- ======================================================================
-- Variant switches
-- ======================================================================

-- A write takes part in row scheduling (asks for an activate, waits as a
-- miss, protects its row) only once both of its beats are stored. False
-- lets a write without data hold its row.
const WRITE_DATA_GATE     : true;

-- A request behind an older write to its line that still lacks data takes
-- no part in row scheduling either. False lets a read-back after a copy hold
-- the row that the copied read needs.
const SAME_LINE_DATA_GATE : true;

-- An urgent refresh is treated as a waiting miss. False lets a hit stream
-- keep its bank open while refreshes pile up.
const URGENT_AS_MISS      : true;

-- ======================================================================
-- Sizes
-- ======================================================================

const
  BANKS          : 2;
  ROWS           : 2;
  ADDRESSES      : 4;
  ENTRIES        : 3;
  RRB_LINES      : 2;
  WACK_DEPTH     : 1;
  ACK_TRACK      : ENTRIES + WACK_DEPTH;
  FLIGHT_BURSTS  : 2 * RRB_LINES;

  HIT_CAP        : 2;
  REFRESH_BANK   : 0;
  REFRESH_URGENT : 2;
  REFRESH_LIMIT  : 3;
  TICK_LINES     : 3;

-- ======================================================================
-- Types
-- ======================================================================

type
  bank_t         : 0 .. BANKS - 1;
  row_t          : 0 .. ROWS - 1;
  address_t      : 0 .. ADDRESSES - 1;
  burst_t        : 0 .. 1;
  beat_count_t   : 0 .. 2;
  entry_index_t  : 0 .. ENTRIES - 1;
  entry_count_t  : 0 .. ENTRIES;
  slot_index_t   : 0 .. RRB_LINES - 1;
  slot_count_t   : 0 .. RRB_LINES;
  track_index_t  : 0 .. ACK_TRACK - 1;
  track_count_t  : 0 .. ACK_TRACK;
  wack_count_t   : 0 .. WACK_DEPTH;
  flight_index_t : 0 .. FLIGHT_BURSTS - 1;
  flight_count_t : 0 .. FLIGHT_BURSTS;
  owed_t         : 0 .. REFRESH_LIMIT + 1;
  pass_t         : 0 .. HIT_CAP;
  tick_lines_t   : 0 .. TICK_LINES;
  kind_t         : enum { READ, WRITE };

  -- request queue entry, kept in age order
  entry_t : record
    kind    : kind_t;
    address : address_t;
    issued  : burst_t;
    beats   : beat_count_t;
    value   : boolean;
    slot    : slot_index_t;
  end;

  bank_state_t : record
    open   : boolean;
    row    : row_t;
    used   : boolean;
    passes : pass_t;
  end;

  -- read reorder buffer line, kept in acceptance order
  rrb_line_t : record
    got  : beat_count_t;
    sent : burst_t;
    data : array [burst_t] of boolean;
  end;

  -- read burst between its column command and its data
  flight_t : record
    slot  : slot_index_t;
    burst : burst_t;
    data  : boolean;
  end;

  -- client records
  write_expect_t : record
    value      : boolean;
    copy_wait  : slot_count_t;
    beats_sent : beat_count_t;
  end;

-- ======================================================================
-- State
-- ======================================================================

var
  queue        : array [entry_index_t] of entry_t;
  queued       : entry_count_t;
  banks        : array [bank_t] of bank_state_t;
  owed         : owed_t;
  urgent_lines : tick_lines_t;
  rrb          : array [slot_index_t] of rrb_line_t;
  rrb_count    : slot_count_t;
  flight       : array [flight_index_t] of flight_t;
  flight_count : flight_count_t;
  wack_count   : wack_count_t;

  -- DRAM contents of the watched line, address 0
  dram         : array [burst_t] of boolean;

  -- client view
  reads_expected  : array [slot_index_t] of boolean;
  writes_expected : array [track_index_t] of write_expect_t;
  writes_count    : track_count_t;
  logical         : boolean;
  draining        : boolean;

-- ======================================================================
-- Address map
-- ======================================================================

-- Four addresses cover every collision: 0 and 1 share a row, 2 is the
-- other row of bank 0, 3 is in bank 1.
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

function watched(a : address_t) : boolean;
begin
  return a = 0;
end;

-- ======================================================================
-- Queue predicates
-- ======================================================================

function entry_bank(i : entry_index_t) : bank_t;
begin
  return bank_of(queue[i].address);
end;

function hit(i : entry_index_t) : boolean;
var b : bank_t;
begin
  b := entry_bank(i);
  return banks[b].open & banks[b].row = row_of(queue[i].address);
end;

function has_data(i : entry_index_t) : boolean;
begin
  return queue[i].kind = READ | queue[i].beats = 2;
end;

function older_on_line(i : entry_index_t) : boolean;
begin
  for j : entry_index_t do
    if j < i & queue[j].address = queue[i].address then
      return true;
    endif;
  endfor;
  return false;
end;

function older_on_line_without_data(i : entry_index_t) : boolean;
begin
  for j : entry_index_t do
    if j < i & queue[j].address = queue[i].address & !has_data(j) then
      return true;
    endif;
  endfor;
  return false;
end;

-- asks for an activate, waits as a miss, protects its row as a hit
function takes_part(i : entry_index_t) : boolean;
begin
  if !WRITE_DATA_GATE then
    return true;
  endif;
  return has_data(i) & (!SAME_LINE_DATA_GATE | !older_on_line_without_data(i));
end;

function queued_to(b : bank_t) : boolean;
begin
  for i : entry_index_t do
    if i < queued & entry_bank(i) = b then
      return true;
    endif;
  endfor;
  return false;
end;

function urgent(b : bank_t) : boolean;
begin
  return URGENT_AS_MISS & b = REFRESH_BANK & owed >= REFRESH_URGENT;
end;

-- oldest waiting miss to a bank, ENTRIES when none
function oldest_miss(b : bank_t) : entry_count_t;
begin
  for i : entry_index_t do
    if i < queued & entry_bank(i) = b & !hit(i) & takes_part(i) then
      return i;
    endif;
  endfor;
  return ENTRIES;
end;

function waiting(b : bank_t) : boolean;
begin
  return banks[b].open & (oldest_miss(b) < ENTRIES | urgent(b));
end;

-- a line start that counts toward the hit cap
function passes_miss(i : entry_index_t) : boolean;
var b : bank_t;
begin
  b := entry_bank(i);
  return waiting(b) & (urgent(b) | i > oldest_miss(b));
end;

function capped(i : entry_index_t) : boolean;
begin
  if !hit(i) | queue[i].issued = 1 then
    return false;
  endif;
  return banks[entry_bank(i)].passes = HIT_CAP & passes_miss(i);
end;

function protecting(i : entry_index_t) : boolean;
begin
  if !hit(i) then
    return false;
  endif;
  if queue[i].issued = 1 then
    return true;
  endif;
  return !capped(i) & takes_part(i);
end;

function protected_except(b : bank_t; k : entry_count_t) : boolean;
begin
  for i : entry_index_t do
    if i < queued & i != k & entry_bank(i) = b & protecting(i) then
      return true;
    endif;
  endfor;
  return false;
end;

function column_eligible(i : entry_index_t) : boolean;
begin
  if queue[i].issued = 1 then
    return true;
  endif;
  return hit(i) & !capped(i) & has_data(i) & !older_on_line(i);
end;

-- ======================================================================
-- Table updates
-- ======================================================================

procedure remove_entry(i : entry_index_t);
begin
  for j : entry_index_t do
    if j >= i & j < queued - 1 then
      queue[j] := queue[j + 1];
    endif;
  endfor;
  undefine queue[queued - 1];
  queued := queued - 1;
end;

procedure close_bank(b : bank_t);
begin
  banks[b].open := false;
  undefine banks[b].row;
  undefine banks[b].used;
  undefine banks[b].passes;
end;

procedure pop_read();
begin
  for j : slot_index_t do
    if j < rrb_count - 1 then
      rrb[j] := rrb[j + 1];
      if isundefined(reads_expected[j + 1]) then
        undefine reads_expected[j];
      else
        reads_expected[j] := reads_expected[j + 1];
      endif;
    endif;
  endfor;
  undefine rrb[rrb_count - 1];
  undefine reads_expected[rrb_count - 1];
  rrb_count := rrb_count - 1;

  -- slot numbers follow the compacted buffer
  for i : entry_index_t do
    if i < queued & queue[i].kind = READ then
      queue[i].slot := queue[i].slot - 1;
    endif;
  endfor;
  for f : flight_index_t do
    if f < flight_count then
      flight[f].slot := flight[f].slot - 1;
    endif;
  endfor;

  -- copies waiting on this read
  for w : track_index_t do
    if w < writes_count & writes_expected[w].copy_wait > 0 then
      writes_expected[w].copy_wait := writes_expected[w].copy_wait - 1;
    endif;
  endfor;
end;

-- ======================================================================
-- Start states
-- ======================================================================

procedure clear_all();
begin
  undefine queue;
  queued := 0;
  undefine rrb;
  rrb_count := 0;
  undefine flight;
  flight_count := 0;
  wack_count := 0;
  undefine reads_expected;
  undefine writes_expected;
  writes_count := 0;
  draining := false;
  dram[0] := false;
  dram[1] := false;
  logical := false;
  for b : bank_t do
    close_bank(b);
  endfor;
end;

startstate "idle"
  clear_all();
  owed := 0;
  undefine urgent_lines;
endstartstate;

-- A bank leaves a core reset owing its full refresh limit, so it is
-- refreshed before its first activate.
startstate "after core reset"
  clear_all();
  owed := REFRESH_LIMIT;
  urgent_lines := 0;
endstartstate;

-- ======================================================================
-- Client: requests
-- ======================================================================

ruleset a : address_t do
  rule "read request"
    !draining & queued < ENTRIES & rrb_count < RRB_LINES
  ==>
  begin
    queue[queued].kind := READ;
    queue[queued].address := a;
    queue[queued].issued := 0;
    queue[queued].slot := rrb_count;
    queued := queued + 1;

    rrb[rrb_count].got := 0;
    rrb[rrb_count].sent := 0;
    if watched(a) then
      reads_expected[rrb_count] := logical;
    endif;
    rrb_count := rrb_count + 1;
  endrule;
endruleset;

-- A copy write sends its data only after the responses of every read
-- accepted before it.
ruleset a : address_t; v : boolean; c : boolean do
  rule "write request"
    !draining
    & queued < ENTRIES
    & rrb_count < RRB_LINES
    & writes_count < ACK_TRACK
    & (watched(a) | !v)
    & (rrb_count > 0 | !c)
  ==>
  begin
    queue[queued].kind := WRITE;
    queue[queued].address := a;
    queue[queued].issued := 0;
    queue[queued].beats := 0;
    queued := queued + 1;

    writes_expected[writes_count].beats_sent := 0;
    if c then
      writes_expected[writes_count].copy_wait := rrb_count;
    else
      writes_expected[writes_count].copy_wait := 0;
    endif;
    if watched(a) then
      writes_expected[writes_count].value := v;
      logical := v;
    endif;
    writes_count := writes_count + 1;
  endrule;
endruleset;

-- ======================================================================
-- Client: write data, acknowledges and responses
-- ======================================================================

function next_sender() : track_count_t;
begin
  for w : track_index_t do
    if w < writes_count & writes_expected[w].beats_sent < 2 then
      return w;
    endif;
  endfor;
  return ACK_TRACK;
end;

function wdata_ready() : boolean;
begin
  if wack_count = WACK_DEPTH then
    return false;
  endif;
  for i : entry_index_t do
    if i < queued & queue[i].kind = WRITE & queue[i].beats < 2 then
      return true;
    endif;
  endfor;
  return false;
end;

rule "write data beat"
  next_sender() < ACK_TRACK
  & writes_expected[next_sender()].copy_wait = 0
  & wdata_ready()
==>
var sender   : track_index_t;
var receiver : entry_count_t;
begin
  sender := next_sender();
  writes_expected[sender].beats_sent := writes_expected[sender].beats_sent + 1;

  -- the oldest write still short of a beat takes it
  receiver := ENTRIES;
  for i : entry_index_t do
    if receiver = ENTRIES & i < queued & queue[i].kind = WRITE & queue[i].beats < 2 then
      receiver := i;
    endif;
  endfor;
  assert receiver < ENTRIES "write beat with no write waiting for data";
  queue[receiver].beats := queue[receiver].beats + 1;
  if watched(queue[receiver].address) then
    queue[receiver].value := writes_expected[sender].value;
  endif;

  if queue[receiver].beats = 2 then
    wack_count := wack_count + 1;
  endif;
endrule;

rule "write acknowledge"
  wack_count > 0
==>
begin
  assert writes_count > 0 "write acknowledge with no write outstanding";
  assert writes_expected[0].beats_sent = 2 "write acknowledged before its data";

  for w : track_index_t do
    if w < writes_count - 1 then
      writes_expected[w] := writes_expected[w + 1];
    endif;
  endfor;
  undefine writes_expected[writes_count - 1];
  writes_count := writes_count - 1;
  wack_count := wack_count - 1;
endrule;

rule "read response beat"
  rrb_count > 0 & rrb[0].got > rrb[0].sent
==>
var beat : burst_t;
begin
  beat := rrb[0].sent;
  if !isundefined(reads_expected[0]) then
    assert rrb[0].data[beat] = reads_expected[0] "read returned stale or later data";
  endif;

  if beat = 1 then
    pop_read();
  else
    rrb[0].sent := 1;
  endif;
endrule;

-- ======================================================================
-- DRAM: read data in column order
-- ======================================================================

rule "read data return"
  flight_count > 0
==>
var s : slot_index_t;
var b : burst_t;
begin
  s := flight[0].slot;
  b := flight[0].burst;
  assert rrb[s].got = b "read data beats out of order";
  if isundefined(flight[0].data) then
    undefine rrb[s].data[b];
  else
    rrb[s].data[b] := flight[0].data;
  endif;
  rrb[s].got := rrb[s].got + 1;

  for f : flight_index_t do
    if f < flight_count - 1 then
      flight[f] := flight[f + 1];
    endif;
  endfor;
  undefine flight[flight_count - 1];
  flight_count := flight_count - 1;
endrule;

-- ======================================================================
-- Refresh timer
-- ======================================================================

-- While the refresh is urgent, the next tick needs TICK_LINES line starts
-- to the bank. Line starts stand for time here, because only a hit stream
-- can hold an urgent refresh off.
rule "refresh tick"
  !draining & (owed < REFRESH_URGENT | urgent_lines = TICK_LINES)
==>
begin
  owed := owed + 1;
  if owed >= REFRESH_URGENT then
    urgent_lines := 0;
  endif;
endrule;

-- ======================================================================
-- Column scheduler
-- ======================================================================

ruleset i : entry_index_t do
  rule "column command"
    i < queued & column_eligible(i)
  ==>
  var b       : bank_t;
  var burst   : burst_t;
  var autopre : boolean;
  begin
    b := entry_bank(i);
    burst := queue[i].issued;

    assert banks[b].open "column command to a closed bank";
    assert banks[b].row = row_of(queue[i].address) "column command to the wrong row";
    banks[b].used := true;

    -- hit cap and refresh pacing count line starts
    if burst = 0 then
      if passes_miss(i) & banks[b].passes < HIT_CAP then
        banks[b].passes := banks[b].passes + 1;
      endif;
      if b = REFRESH_BANK & owed >= REFRESH_URGENT & urgent_lines < TICK_LINES then
        urgent_lines := urgent_lines + 1;
      endif;
    endif;

    -- data
    if queue[i].kind = WRITE then
      if watched(queue[i].address) then
        dram[burst] := queue[i].value;
      endif;
    else
      flight[flight_count].slot := queue[i].slot;
      flight[flight_count].burst := burst;
      if watched(queue[i].address) then
        flight[flight_count].data := dram[burst];
      endif;
      flight_count := flight_count + 1;
    endif;

    -- auto-precharge on the second burst of the last hit holding the row
    autopre := burst = 1 & waiting(b) & !protected_except(b, i);

    if burst = 1 then
      remove_entry(i);
    else
      queue[i].issued := 1;
    endif;

    if autopre then
      close_bank(b);
    endif;
  endrule;
endruleset;

-- ======================================================================
-- Row scheduler
-- ======================================================================

ruleset b : bank_t do
  rule "activate"
    !banks[b].open
    & !(b = REFRESH_BANK & owed >= REFRESH_URGENT)
    & exists i : entry_index_t do
        i < queued & entry_bank(i) = b & takes_part(i)
      endexists
  ==>
  var chosen : entry_count_t;
  begin
    chosen := ENTRIES;
    for i : entry_index_t do
      if chosen = ENTRIES & i < queued & entry_bank(i) = b & takes_part(i) then
        chosen := i;
      endif;
    endfor;

    banks[b].open := true;
    banks[b].row := row_of(queue[chosen].address);
    banks[b].used := false;
    banks[b].passes := 0;
  endrule;

  rule "precharge"
    waiting(b) & !protected_except(b, ENTRIES)
  ==>
  begin
    assert forall i : entry_index_t do
        i >= queued | entry_bank(i) != b | queue[i].issued = 0
      endforall "precharge with a line half issued";
    assert banks[b].used "row precharged before any column command used it";
    close_bank(b);
  endrule;
endruleset;

rule "per-bank refresh"
  !banks[REFRESH_BANK].open
  & owed > 0
  & (owed >= REFRESH_URGENT | !queued_to(REFRESH_BANK))
==>
begin
  owed := owed - 1;
  if owed < REFRESH_URGENT then
    undefine urgent_lines;
  endif;
endrule;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "refresh owed within its limit"
  owed <= REFRESH_LIMIT;

invariant "no line left half issued on a closed bank"
  forall i : entry_index_t do
    i >= queued | queue[i].issued = 0 | hit(i)
  endforall;

-- ======================================================================
-- Drain
-- ======================================================================

-- The client may stop sending at any time, and the refresh timer stops with
-- it. Every accepted request must then complete. A drain with no rule
-- enabled and work outstanding is reported as a deadlock, and the row
-- precharge check above keeps a drain from cycling without progress.
rule "stop sending"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & queued = 0 & rrb_count = 0 & writes_count = 0
==>
begin
  draining := false;
end;
