-- Bank pipeline of one row group, cycle by cycle, with the band roll across frames.

-- SIZE
const
  ROWS: 2;                 -- physical rows of the band, all in row group 0
  WINDOW: 1;               -- eye rows in a window, ROWS - 1
  LANES: 2;                -- lanes per word
  COLUMNS: 4;              -- two words per row, word 0 in bank 0, word 1 in bank 1
  SPAN: 2;                 -- widest footprint row in columns
  PIXELS: 1;               -- source pixels per source row
  FRAME_MIN: 2;
  FRAME_MAX: 3;
  BASE_MIN: -1;            -- range of b(0)
  BASE_MAX: 4;
  DEPTH_MAX: 2;
  STALE: 1;                -- SRAM contents at power-up
  RESETS: 1;               -- core resets after power-up

-- SWITCHES
-- Each seeded fault flips one of these.
const
  BYPASS: true;            -- merge takes the pending write on an address match
  WRITE_CYCLE: 1;          -- phase of the write-back, 1 is five cycles after the read
  SWEEP: true;             -- zeros into every word after reset
  RETIRE_CLEAR: true;      -- retire writes zeros after its read
  RETIRE_WAITS_WRITES: true;   -- retire waits for the writes of earlier source rows
  RETIRE_NEEDS_STARTED_ROW: false;  -- retire rule as first written
  ADMISSION_CAP: true;     -- min(b(s), FRAME_ROWS + 1) in the admission rule
  ADMISSION_OFFSET: 1;     -- rows below Q + b(s) - ADMISSION_OFFSET must be retired
  LAST_ROW_WAIT: true;     -- last source row waits for the previous frame to retire
  FRAME_DRAIN: true;       -- first pixel of a frame waits for an empty reprojection

type
  phase_t: 0..3;
  depth_t: 0..DEPTH_MAX;
  lane_t: 0..LANES-1;
  bank_t: 0..1;
  address_t: 0..ROWS-1;
  sweep_t: 0..ROWS;
  column_t: 0..COLUMNS-1;
  frame_rows_t: FRAME_MIN..FRAME_MAX;
  source_row_t: 0..FRAME_MAX-1;
  pixel_t: 0..PIXELS-1;
  base_t: BASE_MIN..BASE_MAX+FRAME_MAX;
  relative_t: -2*FRAME_MAX..FRAME_MAX;    -- global row minus Q of the input frame
  word_t: array [lane_t] of depth_t;
  uses_t: array [bank_t] of 0..4;

  request_t: record
    valid: boolean;
    row: relative_t;
    first: column_t;
    last: column_t;
    depth: depth_t;
    older: boolean;        -- from a source row before the input's current row
    previous: boolean;     -- from the frame before the input frame
  end;

  pixel_stage_t: record
    valid: boolean;
    request: request_t;    -- the footprint row of this group, if any
  end;

  pending_t: record
    valid: array [bank_t] of boolean;
    row: relative_t;
    data: array [bank_t] of word_t;
    older: boolean;
    previous: boolean;
  end;

var
  phase: phase_t;
  resets: 0..RESETS;

  -- BANKS
  sram: array [bank_t] of array [address_t] of word_t;
  read_data: array [bank_t] of word_t;       -- undefined after a cycle without a read
  sweep: sweep_t;                            -- ROWS when done

  -- PIPELINE
  reprojection: pixel_stage_t;               -- one round between input and splat
  crossbar: request_t;                       -- four cycles from splat to bank
  merge: request_t;                          -- read in phase 0, merged in phase 1
  pending: pending_t;                        -- merged, written back in phase 1

  -- INPUT
  armed: boolean;
  choose_frame: boolean;                     -- next frame's rows and b(0) still open
  choose_step: boolean;                      -- next row's b(s) still open
  frame_rows: frame_rows_t;
  previous_rows: frame_rows_t;
  input_row: 0..ROWS-1;                      -- Q of the input frame modulo ROWS
  source_row: source_row_t;
  pixel: pixel_t;
  base: base_t;

  -- RETIRE
  retire_row: relative_t;                    -- next global row to retire
  retire_busy: boolean;                      -- read issued, clear due

  -- REFERENCE
  expected: array [address_t] of array [column_t] of depth_t;

-- HELPERS

function min_depth(a: depth_t; b: depth_t): depth_t;
begin
  if a = 0 then return b; end;
  if b = 0 then return a; end;
  if a < b then return a; end;
  return b;
end;

function address_of(row: relative_t): address_t;
begin
  return (input_row + row + 4 * ROWS) % ROWS;
end;

function covers(request: request_t; bank: bank_t; lane: lane_t): boolean;
begin
  return request.first <= bank * LANES + lane & bank * LANES + lane <= request.last;
end;

function touches(request: request_t; bank: bank_t): boolean;
begin
  for lane: lane_t do
    if covers(request, bank, lane) then return true; end;
  end;
  return false;
end;

procedure clear_request(var request: request_t);
begin
  request.valid := false;
  undefine request.row;
  undefine request.first;
  undefine request.last;
  undefine request.depth;
  undefine request.older;
  undefine request.previous;
end;

procedure clear_pending();
begin
  for bank: bank_t do
    pending.valid[bank] := false;
    undefine pending.data[bank];
  end;
  undefine pending.row;
  undefine pending.older;
  undefine pending.previous;
end;

function pending_any(): boolean;
begin
  return pending.valid[0] | pending.valid[1];
end;

function in_flight(older: boolean; previous: boolean): boolean;
begin
  if reprojection.valid then
    if (older & reprojection.request.older) | (previous & reprojection.request.previous) then return true; end;
  end;
  if crossbar.valid then
    if (older & crossbar.older) | (previous & crossbar.previous) then return true; end;
  end;
  if merge.valid then
    if (older & merge.older) | (previous & merge.previous) then return true; end;
  end;
  if pending_any() then
    if (older & pending.older) | (previous & pending.previous) then return true; end;
  end;
  return false;
end;

function targets(row: relative_t): boolean;
begin
  if reprojection.valid & reprojection.request.valid then
    if reprojection.request.row = row then return true; end;
  end;
  if crossbar.valid then
    if crossbar.row = row then return true; end;
  end;
  if merge.valid then
    if merge.row = row then return true; end;
  end;
  if pending_any() then
    if pending.row = row then return true; end;
  end;
  return false;
end;

procedure use_port(var uses: uses_t; bank: bank_t);
begin
  uses[bank] := uses[bank] + 1;
  assert uses[bank] <= 1 "bank port used twice in one cycle";
end;

procedure sram_read(var uses: uses_t; bank: bank_t; address: address_t);
begin
  use_port(uses, bank);
  read_data[bank] := sram[bank][address];
end;

procedure sram_write(var uses: uses_t; bank: bank_t; address: address_t; data: word_t);
begin
  use_port(uses, bank);
  read_data[bank] := sram[bank][address];
  sram[bank][address] := data;
end;

procedure write_back(var uses: uses_t);
begin
  for bank: bank_t do
    if pending.valid[bank] then
      sram_write(uses, bank, address_of(pending.row), pending.data[bank]);
    end;
  end;
  clear_pending();
end;

-- Relative rows shift by the old frame's rows when the next frame is armed.
procedure arm_next_frame();
begin
  assert !in_flight(false, true) "a pixel of two frames back is still in flight";
  previous_rows := frame_rows;
  input_row := (input_row + frame_rows) % ROWS;
  assert retire_row >= 0 "retire is more than one frame behind the input";
  retire_row := retire_row - frame_rows;
  if reprojection.valid then
    reprojection.request.older := true;
    reprojection.request.previous := true;
    if reprojection.request.valid then
      reprojection.request.row := reprojection.request.row - frame_rows;
    end;
  end;
  if crossbar.valid then
    crossbar.row := crossbar.row - frame_rows;
    crossbar.older := true;
    crossbar.previous := true;
  end;
  if merge.valid then
    merge.row := merge.row - frame_rows;
    merge.older := true;
    merge.previous := true;
  end;
  if pending_any() then
    pending.row := pending.row - frame_rows;
    pending.older := true;
    pending.previous := true;
  end;
  undefine frame_rows;
  undefine source_row;
  undefine base;
  pixel := 0;
  choose_frame := true;
end;

procedure mark_older();
begin
  if reprojection.valid then reprojection.request.older := true; end;
  if crossbar.valid then crossbar.older := true; end;
  if merge.valid then merge.older := true; end;
  if pending_any() then pending.older := true; end;
end;

procedure core_reset();
begin
  phase := 0;
  sweep := 0;
  for bank: bank_t do undefine read_data[bank]; end;
  reprojection.valid := false;
  clear_request(reprojection.request);
  clear_request(crossbar);
  clear_request(merge);
  clear_pending();
  armed := false;
  choose_frame := false;
  choose_step := false;
  undefine frame_rows;
  undefine previous_rows;
  input_row := 0;
  undefine source_row;
  pixel := 0;
  undefine base;
  retire_row := 0;
  retire_busy := false;
  for address: address_t do
    for column: column_t do expected[address][column] := 0; end;
  end;
end;

-- The sweep writes one address of both banks in every cycle until it is done.
procedure sweep_step(var uses: uses_t);
var zero: word_t;
begin
  if sweep < ROWS then
    if SWEEP then
      for lane: lane_t do zero[lane] := 0; end;
      for bank: bank_t do
        sram_write(uses, bank, sweep, zero);
      end;
    end;
    sweep := sweep + 1;
    if sweep = ROWS then choose_frame := true; end;
  end;
end;

procedure idle_ports(uses: uses_t);
begin
  for bank: bank_t do
    if uses[bank] = 0 then undefine read_data[bank]; end;
  end;
end;

-- ADMISSION AND RETIRE RULES

function admitted(): boolean;
var bound: base_t;
begin
  if pixel != 0 then return true; end;
  if FRAME_DRAIN & source_row = 0 & reprojection.valid then return false; end;
  bound := base;
  if ADMISSION_CAP & bound > frame_rows + 1 then bound := frame_rows + 1; end;
  if retire_row < bound - ADMISSION_OFFSET then return false; end;
  if LAST_ROW_WAIT & source_row = frame_rows - 1 & retire_row < 0 then return false; end;
  return true;
end;

function may_retire(): boolean;
begin
  if retire_row < 0 then
    -- final rows of the previous frame
    return !RETIRE_WAITS_WRITES | !in_flight(false, true);
  end;
  if retire_row >= frame_rows | retire_row >= base then return false; end;
  if RETIRE_NEEDS_STARTED_ROW & source_row = 0 & pixel = 0 then return false; end;
  return !RETIRE_WAITS_WRITES | !in_flight(true, false);
end;

-- STARTUP

startstate "power up"
  resets := RESETS;
  for bank: bank_t do
    for address: address_t do
      for lane: lane_t do sram[bank][address][lane] := STALE; end;
    end;
  end;
  core_reset();
end;

-- CONFIGURATION CHOICES
-- The configuration of a frame is open until it is armed, and b(s) moves by zero or one per row.

ruleset rows: frame_rows_t; first_base: BASE_MIN..BASE_MAX do
  rule "arm frame"
    choose_frame
  ==>
    frame_rows := rows;
    base := first_base;
    source_row := 0;
    pixel := 0;
    armed := true;
    choose_frame := false;
  end;
end;

ruleset step: 0..1 do
  rule "next row base"
    choose_step
  ==>
    base := base + step;
    choose_step := false;
  end;
end;

-- CORE RESET

rule "core reset"
  resets > 0
==>
  resets := resets - 1;
  core_reset();
end;

-- CYCLE
-- Phase 0: splat read of the arriving request, splat issue, input.
-- Phase 1: merge with bypass, write-back of the older request.
-- Phase 2: retire read.  Phase 3: retire clear.

function target_row_ok(target: 0..WINDOW): boolean;
begin
  if target = 0 then return true; end;
  return base + target - 1 >= 0 & base + target - 1 < frame_rows;
end;

-- The lanes and depth of a request are chosen where it reaches the bank, because the stages before only carry them.
ruleset accept: boolean; target: 0..WINDOW; first: column_t; last: column_t; depth: 1..DEPTH_MAX do
  rule "cycle, phase 0"
    phase = 0 & !choose_frame & !choose_step
    & (crossbar.valid | (first = 0 & last = 0 & depth = 1))
    & first <= last & last - first < SPAN
    & (accept -> (armed & sweep = ROWS & admitted() & target_row_ok(target)))
    & (!accept -> target = 0)
  ==>
  var
    uses: uses_t;
    row: relative_t;
    address: address_t;
  begin
    uses[0] := 0;
    uses[1] := 0;
    sweep_step(uses);

    -- splat read
    assert !merge.valid "merge stage still busy";
    if crossbar.valid then
      merge := crossbar;
      merge.first := first;
      merge.last := last;
      merge.depth := depth;
      address := address_of(merge.row);
      for bank: bank_t do
        if touches(merge, bank) then
          sram_read(uses, bank, address);
        end;
      end;
      for column: column_t do
        if first <= column & column <= last then
          expected[address][column] := min_depth(expected[address][column], depth);
        end;
      end;
    end;
    if WRITE_CYCLE = 0 then write_back(uses); end;
    idle_ports(uses);

    -- splat issue
    clear_request(crossbar);
    if reprojection.valid & reprojection.request.valid then
      crossbar := reprojection.request;
      row := crossbar.row;
      assert row >= retire_row "splat to a row that was already retired";
      assert row < retire_row + ROWS "splat to a physical row whose old row is not retired";
    end;

    -- input
    reprojection.valid := false;
    clear_request(reprojection.request);
    if accept then
      reprojection.valid := true;
      reprojection.request.older := false;
      reprojection.request.previous := false;
      if target != 0 then
        reprojection.request.valid := true;
        reprojection.request.row := base + target - 1;
      end;
      if pixel < PIXELS - 1 then
        pixel := pixel + 1;
      else
        pixel := 0;
        mark_older();
        if source_row < frame_rows - 1 then
          source_row := source_row + 1;
          choose_step := true;
        else
          arm_next_frame();
        end;
      end;
    end;

    phase := 1;
  end;
end;

rule "cycle, phase 1"
  phase = 1 & !choose_frame & !choose_step
==>
var
  uses: uses_t;
  old: word_t;
  merged: pending_t;
  address: address_t;
begin
  uses[0] := 0;
  uses[1] := 0;

  sweep_step(uses);

  -- merge
  for bank: bank_t do
    merged.valid[bank] := false;
    undefine merged.data[bank];
  end;
  undefine merged.row;
  undefine merged.older;
  undefine merged.previous;
  if merge.valid then
    address := address_of(merge.row);
    merged.row := merge.row;
    merged.older := merge.older;
    merged.previous := merge.previous;
    for bank: bank_t do
      if touches(merge, bank) then
        if BYPASS & pending.valid[bank] & address_of(pending.row) = address then
          old := pending.data[bank];
        else
          assert !isundefined(read_data[bank][0]) "merge sampled read data of a cycle without a read";
          old := read_data[bank];
        end;
        for lane: lane_t do
          if covers(merge, bank, lane) then
            merged.data[bank][lane] := min_depth(old[lane], merge.depth);
          else
            merged.data[bank][lane] := old[lane];
          end;
        end;
        merged.valid[bank] := true;
      end;
    end;
    clear_request(merge);
  end;

  -- write-back
  if WRITE_CYCLE = 1 then
    write_back(uses);
  else
    assert !pending_any() "second pending write";
  end;
  pending := merged;

  idle_ports(uses);
  phase := 2;
end;

ruleset stall: boolean do
  rule "cycle, phase 2"
    phase = 2 & !choose_frame & !choose_step
  ==>
  var
    uses: uses_t;
    address: address_t;
  begin
    uses[0] := 0;
    uses[1] := 0;

    -- retire read
    if !stall & armed & sweep = ROWS & may_retire() then
      assert !targets(retire_row) "retire read of a row with a splat in flight";
      address := address_of(retire_row);
      for bank: bank_t do
        sram_read(uses, bank, address);
      end;
      retire_busy := true;
    end;
    sweep_step(uses);

    idle_ports(uses);
    phase := 3;
  end;
end;

rule "cycle, phase 3"
  phase = 3 & !choose_frame & !choose_step
==>
var
  uses: uses_t;
  address: address_t;
  zero: word_t;
begin
  uses[0] := 0;
  uses[1] := 0;
  for lane: lane_t do zero[lane] := 0; end;

  sweep_step(uses);

  -- retire clear
  if retire_busy then
    address := address_of(retire_row);
    for bank: bank_t do
      for lane: lane_t do
        assert !isundefined(read_data[bank][lane]) "retire sampled read data of a cycle without a read";
        assert read_data[bank][lane] = expected[address][bank * LANES + lane] "retired word differs from the minimum of its splats";
      end;
      if RETIRE_CLEAR then
        sram_write(uses, bank, address, zero);
      end;
    end;
    for column: column_t do expected[address][column] := 0; end;
    retire_row := retire_row + 1;
    retire_busy := false;
  end;

  idle_ports(uses);
  phase := 0;
end;

-- PROGRESS
-- Admission only needs the retire pointer to advance, so a drained pipeline in which neither the input nor the retire
-- may move is a deadlock, and any other state can still drain.

function drained(): boolean;
begin
  return !reprojection.valid & !crossbar.valid & !merge.valid & !pending_any() & !retire_busy;
end;

invariant "input or retire can move"
  (armed & sweep = ROWS & !choose_frame & !choose_step & drained()) -> (admitted() | may_retire());
