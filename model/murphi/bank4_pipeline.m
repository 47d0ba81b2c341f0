-- Bank pipeline of the four-bank derivative, one bank cycle by cycle, with the round counter, the eye-pixel FIFO and the band roll.

-- SIZE
const
  ROWS: 2;                 -- physical rows of the band, all in bank 0
  WINDOW: 1;               -- eye rows in a window, ROWS - 1
  LANES: 2;                -- lanes per word
  WORDS: 2;                -- words per row
  COLUMNS: 4;              -- LANES * WORDS
  ADDRESSES: 4;            -- ROWS * WORDS
  SPAN: 2;                 -- footprint row in columns, before clipping
  PIXELS: 1;               -- source pixels per source row
  FRAME_MIN: 2;
  FRAME_MAX: 3;
  BASE_MIN: -1;            -- range of b(0)
  BASE_MAX: 4;
  DEPTH_MAX: 1;            -- a lane records whether a splat reached it
  FIFO_DEPTH: 2;           -- eye pixels, one more than the reprojection holds
  STALE: 1;                -- SRAM contents at power-up

-- SWITCHES
-- Each seeded fault flips one of these.
const
  BYPASS: true;            -- word A's merge takes the pending word on an address match
  FIRST_ORDER: false;      -- six-cycle round of the first plan: B read in slot 2, retire in 3 and 4, A written in 5
  RETIRE_SLOT_SIX: 4;      -- retire read in a six-cycle round, its clear in the slot after
  ADVANCE_SIX: true;       -- the splat advances the round counter by six after a crossing row
  CROSS_CLIPPED: true;     -- crossing decided on the clipped columns
  FIFO_IN_DRAIN: true;     -- a frame's first pixel waits for an empty FIFO
  PENDING_VALID: true;     -- the bypass compare is qualified by the pending word's valid bit
  RETIRE_CLEAR: true;      -- retire writes zeros after its read

type
  slot_t: 0..5;
  quarter_t: 0..3;
  depth_t: 0..DEPTH_MAX;
  lane_t: 0..LANES-1;
  word_index_t: 0..WORDS-1;
  physical_t: 0..ROWS-1;
  address_t: 0..ADDRESSES-1;
  sweep_t: 0..ADDRESSES;
  column_t: 0..COLUMNS-1;
  start_t: -1..COLUMNS-1;                 -- first column of a footprint row before clipping
  frame_rows_t: FRAME_MIN..FRAME_MAX;
  source_row_t: 0..FRAME_MAX-1;
  pixel_t: 0..PIXELS-1;
  base_t: BASE_MIN..BASE_MAX+FRAME_MAX;
  relative_t: -2*FRAME_MAX..FRAME_MAX;    -- global row minus Q of the input frame
  word_t: array [lane_t] of depth_t;
  uses_t: 0..2;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;

  eye_pixel_t: record
    valid: boolean;
    splat: boolean;        -- has a footprint row in this bank's window
    row: relative_t;
    older: boolean;        -- from a source row before the input's current row
    previous: boolean;     -- from the frame before the input frame
  end;

  request_t: record
    valid: boolean;
    row: relative_t;
    first: column_t;       -- clipped columns
    last: column_t;
    depth: depth_t;
    older: boolean;
    previous: boolean;
  end;

  merge_t: record
    valid: boolean;
    row: relative_t;
    word: word_index_t;
    first: column_t;
    last: column_t;
    depth: depth_t;
    bypass: boolean;       -- address match registered in the read cycle
    older: boolean;
    previous: boolean;
  end;

  pending_t: record
    valid: boolean;
    row: relative_t;
    word: word_index_t;
    address: address_t;
    age: 0..7;             -- cycles since its read
    data: word_t;
    older: boolean;
    previous: boolean;
  end;

var
  slot: slot_t;                              -- bank slot in the round
  six: boolean;                              -- the round has six slots
  quarter: quarter_t;                        -- free-running phase of the reprojection

  -- BANK
  sram: array [address_t] of word_t;
  read_data: word_t;                         -- undefined after a cycle without a read
  sweep: sweep_t;                            -- ADDRESSES when done
  request: request_t;                        -- word B still to read
  merge: merge_t;                            -- read in the last cycle, merged in this one
  pending: pending_t;                        -- the one pending word

  -- EYE PIXELS
  reprojection: eye_pixel_t;                 -- one round between input and FIFO
  fifo: array [fifo_index_t] of eye_pixel_t;
  fifo_count: fifo_count_t;
  crossbar: eye_pixel_t;                     -- four cycles from splat to bank
  crossbar_due: 0..4;                        -- cycles until it reaches the bank

  -- INPUT
  armed: boolean;
  choose_frame: boolean;                     -- next frame's rows and b(0) still open
  choose_step: boolean;                      -- next row's b(s) still open
  frame_rows: frame_rows_t;
  previous_rows: frame_rows_t;
  input_row: physical_t;                     -- Q of the input frame modulo ROWS
  source_row: source_row_t;
  pixel: pixel_t;
  base: base_t;

  -- RETIRE
  retire_row: relative_t;                    -- next global row to retire
  retire_word: word_index_t;                 -- next word of that row
  retire_busy: boolean;                      -- read issued, clear due

  -- REFERENCE
  expected: array [physical_t] of array [column_t] of depth_t;

-- HELPERS

function min_depth(a: depth_t; b: depth_t): depth_t;
begin
  if a = 0 then return b; end;
  if b = 0 then return a; end;
  if a < b then return a; end;
  return b;
end;

function physical_of(row: relative_t): physical_t;
begin
  return (input_row + row + 4 * ROWS) % ROWS;
end;

function address_of(row: relative_t; word: word_index_t): address_t;
begin
  return physical_of(row) * WORDS + word;
end;

-- Word of a column that may lie outside the frame.
function word_of(column: -LANES..COLUMNS+LANES): -1..WORDS+1;
begin
  return (column + LANES) / LANES - 1;
end;

function covers(first: column_t; last: column_t; word: word_index_t; lane: lane_t): boolean;
begin
  return first <= word * LANES + lane & word * LANES + lane <= last;
end;

function a_write_slot(): slot_t;
begin
  if FIRST_ORDER then return 5; end;
  return 2;
end;

function b_read_slot(): slot_t;
begin
  if FIRST_ORDER then return 2; end;
  return 3;
end;

function retire_slot(): slot_t;
begin
  if !six then return 2; end;
  if FIRST_ORDER then return 3; end;
  return RETIRE_SLOT_SIX;
end;

function round_length(): 4..6;
begin
  if six then return 6; end;
  return 4;
end;

procedure clear_pixel(var stage: eye_pixel_t);
begin
  stage.valid := false;
  stage.splat := false;
  undefine stage.row;
  undefine stage.older;
  undefine stage.previous;
end;

procedure clear_request();
begin
  request.valid := false;
  undefine request.row;
  undefine request.first;
  undefine request.last;
  undefine request.depth;
  undefine request.older;
  undefine request.previous;
end;

procedure clear_merge();
begin
  merge.valid := false;
  undefine merge.row;
  undefine merge.word;
  undefine merge.first;
  undefine merge.last;
  undefine merge.depth;
  undefine merge.bypass;
  undefine merge.older;
  undefine merge.previous;
end;

-- Without the valid bit in the compare, the register keeps the address and data of its last write-back.
procedure clear_pending();
begin
  pending.valid := false;
  undefine pending.row;
  undefine pending.word;
  undefine pending.age;
  undefine pending.older;
  undefine pending.previous;
  if PENDING_VALID then
    undefine pending.address;
    undefine pending.data;
  end;
end;

function pixel_in_flight(stage: eye_pixel_t; older: boolean; previous: boolean): boolean;
begin
  return stage.valid & ((older & stage.older) | (previous & stage.previous));
end;

function in_flight(older: boolean; previous: boolean): boolean;
begin
  if pixel_in_flight(reprojection, older, previous) then return true; end;
  for entry: fifo_index_t do
    if entry < fifo_count then
      if pixel_in_flight(fifo[entry], older, previous) then return true; end;
    end;
  end;
  if pixel_in_flight(crossbar, older, previous) then return true; end;
  if request.valid then
    if (older & request.older) | (previous & request.previous) then return true; end;
  end;
  if merge.valid then
    if (older & merge.older) | (previous & merge.previous) then return true; end;
  end;
  if pending.valid then
    if (older & pending.older) | (previous & pending.previous) then return true; end;
  end;
  return false;
end;

function pixel_targets(stage: eye_pixel_t; row: relative_t): boolean;
begin
  return stage.valid & stage.splat & stage.row = row;
end;

function targets(row: relative_t): boolean;
begin
  if pixel_targets(reprojection, row) | pixel_targets(crossbar, row) then return true; end;
  for entry: fifo_index_t do
    if entry < fifo_count then
      if pixel_targets(fifo[entry], row) then return true; end;
    end;
  end;
  if request.valid then
    if request.row = row then return true; end;
  end;
  if merge.valid then
    if merge.row = row then return true; end;
  end;
  if pending.valid then
    if pending.row = row then return true; end;
  end;
  return false;
end;

procedure use_port(var uses: uses_t);
begin
  uses := uses + 1;
  assert uses <= 1 "bank port used twice in one cycle";
end;

procedure sram_read(var uses: uses_t; address: address_t);
begin
  use_port(uses);
  read_data := sram[address];
end;

procedure sram_write(var uses: uses_t; address: address_t; data: word_t);
begin
  use_port(uses);
  undefine read_data;
  sram[address] := data;
end;

procedure shift_row(var stage: eye_pixel_t);
begin
  if stage.valid then
    stage.older := true;
    stage.previous := true;
    if stage.splat then
      stage.row := stage.row - frame_rows;
    end;
  end;
end;

-- Relative rows shift by the old frame's rows when the next frame is armed.
procedure arm_next_frame();
begin
  assert !in_flight(false, true) "a pixel of two frames back is still in flight";
  previous_rows := frame_rows;
  input_row := (input_row + frame_rows) % ROWS;
  assert retire_row >= 0 "retire is more than one frame behind the input";
  retire_row := retire_row - frame_rows;
  shift_row(reprojection);
  for entry: fifo_index_t do
    if entry < fifo_count then shift_row(fifo[entry]); end;
  end;
  shift_row(crossbar);
  if request.valid then
    request.row := request.row - frame_rows;
    request.older := true;
    request.previous := true;
  end;
  if merge.valid then
    merge.row := merge.row - frame_rows;
    merge.older := true;
    merge.previous := true;
  end;
  if pending.valid then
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
  if reprojection.valid then reprojection.older := true; end;
  for entry: fifo_index_t do
    if entry < fifo_count then fifo[entry].older := true; end;
  end;
  if crossbar.valid then crossbar.older := true; end;
  if request.valid then request.older := true; end;
  if merge.valid then merge.older := true; end;
  if pending.valid then pending.older := true; end;
end;

procedure core_reset();
begin
  slot := 0;
  six := false;
  quarter := 0;
  sweep := 0;
  undefine read_data;
  clear_request();
  clear_merge();
  clear_pending();
  clear_pixel(reprojection);
  for entry: fifo_index_t do clear_pixel(fifo[entry]); end;
  fifo_count := 0;
  clear_pixel(crossbar);
  undefine crossbar_due;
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
  retire_word := 0;
  retire_busy := false;
  for row: physical_t do
    for column: column_t do expected[row][column] := 0; end;
  end;
end;

-- The sweep writes one address in every cycle until it is done.
procedure sweep_step(var uses: uses_t);
var zero: word_t;
begin
  if sweep < ADDRESSES then
    for lane: lane_t do zero[lane] := 0; end;
    sram_write(uses, sweep, zero);
    sweep := sweep + 1;
    if sweep = ADDRESSES then choose_frame := true; end;
  end;
end;

-- ADMISSION AND RETIRE RULES
-- As confirmed by the eight-bank model, with the FIFO counted as in flight.

function admitted(): boolean;
var bound: base_t;
begin
  if pixel != 0 then return true; end;
  if source_row = 0 & reprojection.valid then return false; end;
  if FIFO_IN_DRAIN & source_row = 0 & fifo_count > 0 then return false; end;
  bound := base;
  if bound > frame_rows + 1 then bound := frame_rows + 1; end;
  if retire_row < bound - 1 then return false; end;
  if source_row = frame_rows - 1 & retire_row < 0 then return false; end;
  return true;
end;

function may_retire(): boolean;
begin
  if retire_row < 0 then
    -- final rows of the previous frame
    return !in_flight(false, true);
  end;
  if retire_row >= frame_rows | retire_row >= base then return false; end;
  return !in_flight(true, false);
end;

-- A free entry of the FIFO, counting the pixel in the reprojection that will reach it.
function credit(): boolean;
begin
  if reprojection.valid then
    return fifo_count + 1 < FIFO_DEPTH;
  end;
  return fifo_count < FIFO_DEPTH;
end;

procedure deliver();
begin
  if reprojection.valid then
    assert fifo_count < FIFO_DEPTH "eye pixel reaches a full FIFO";
    fifo[fifo_count] := reprojection;
    fifo_count := fifo_count + 1;
  end;
  clear_pixel(reprojection);
end;

-- The splat takes the oldest eye pixel, or runs an empty round.
procedure splat_issue();
begin
  if fifo_count > 0 then
    crossbar := fifo[0];
    crossbar_due := 4;
    for entry: fifo_index_t do
      if entry < FIFO_DEPTH - 1 then fifo[entry] := fifo[entry + 1]; end;
    end;
    clear_pixel(fifo[FIFO_DEPTH - 1]);
    fifo_count := fifo_count - 1;
    if crossbar.splat then
      assert crossbar.row > retire_row | (crossbar.row = retire_row & retire_word = 0 & !retire_busy) "splat to a row that was already retired";
      assert crossbar.row < retire_row + ROWS "splat to a physical row whose old row is not retired";
    end;
  end;
end;

function arrives(): boolean;
begin
  return crossbar.valid & crossbar_due = 0;
end;

function target_row_ok(target: 0..WINDOW): boolean;
begin
  if target = 0 then return true; end;
  return base + target - 1 >= 0 & base + target - 1 < frame_rows;
end;

-- STARTUP

-- A core reset clears every register and leaves only the SRAM, so stale words at power-up stand for a reset in any cycle.
startstate "power up"
  for address: address_t do
    for lane: lane_t do sram[address][lane] := STALE; end;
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

-- CYCLE
-- Four-cycle round: 0 read A, 1 write-back of the last word of the previous request, 2 retire read, 3 retire clear.
-- Six-cycle round: 0 read A, 1 write-back as above, 2 write-back of A, 3 read B, 4 retire read, 5 retire clear.
-- The columns and depth of a request are chosen where it reaches the bank, because the stages before only carry them,
-- and so is whether a pixel without a row in this bank crosses a word boundary in another bank. All rows of a footprint
-- have the same columns, so a request in a six-cycle round always has two words.

ruleset accept: boolean; target: 0..WINDOW; start: start_t; depth: 1..DEPTH_MAX; other: boolean; stall: boolean do
  rule "cycle"
    !choose_frame & !choose_step
    & (!(arrives() & crossbar.splat) -> (start = 0 & depth = 1))
    & (other -> (arrives() & !crossbar.splat))
    & (stall -> (slot != 0 & slot = retire_slot() & armed & sweep = ADDRESSES & may_retire()))
    & (!accept -> target = 0)
    & (accept -> (quarter = 0 & armed & sweep = ADDRESSES & credit() & admitted() & target_row_ok(target)))
  ==>
  var
    uses: uses_t;
    retire_go: boolean;
    old: word_t;
    earlier: word_t;                         -- read data of the last cycle
    merged: pending_t;
    zero: word_t;
    first: column_t;
    last: column_t;
    two: boolean;
    word: word_index_t;
    address: address_t;
    row: physical_t;
  begin
    uses := 0;
    earlier := read_data;
    retire_go := !stall & slot != 0 & slot = retire_slot() & armed & sweep = ADDRESSES & may_retire();
    for lane: lane_t do zero[lane] := 0; end;

    sweep_step(uses);

    -- merge of the word read in the last cycle
    merged.valid := false;
    undefine merged.row;
    undefine merged.word;
    undefine merged.address;
    undefine merged.age;
    undefine merged.data;
    undefine merged.older;
    undefine merged.previous;
    if merge.valid then
      if merge.bypass then
        old := pending.data;
      else
        assert !isundefined(earlier[0]) "merge sampled read data of a cycle without a read";
        old := earlier;
      end;
      for lane: lane_t do
        if covers(merge.first, merge.last, merge.word, lane) then
          merged.data[lane] := min_depth(old[lane], merge.depth);
        else
          merged.data[lane] := old[lane];
        end;
      end;
      merged.valid := true;
      merged.row := merge.row;
      merged.word := merge.word;
      merged.address := address_of(merge.row, merge.word);
      merged.age := 1;
      merged.older := merge.older;
      merged.previous := merge.previous;
      clear_merge();
    end;

    -- write-back
    if pending.valid & (slot = 1 | (six & slot = a_write_slot())) then
      assert pending.age <= 5 "write-back more than five cycles after its read";
      sram_write(uses, pending.address, pending.data);
      clear_pending();
    end;
    if merged.valid then
      assert !pending.valid "merged word meets a pending word that is not written back";
      pending := merged;
    end;

    -- retire clear of the word read in the last cycle
    if retire_busy then
      row := physical_of(retire_row);
      for lane: lane_t do
        assert !isundefined(earlier[lane]) "retire sampled read data of a cycle without a read";
        assert earlier[lane] = expected[row][retire_word * LANES + lane] "retired word differs from the minimum of its splats";
        expected[row][retire_word * LANES + lane] := 0;
      end;
      if RETIRE_CLEAR then
        sram_write(uses, address_of(retire_row, retire_word), zero);
      end;
      if retire_word = WORDS - 1 then
        retire_word := 0;
        retire_row := retire_row + 1;
      else
        retire_word := retire_word + 1;
      end;
      retire_busy := false;
    end;

    -- round start and read of word A
    if arrives() then
      assert slot = 0 "request reaches its bank outside slot 0";
      six := other;
      if crossbar.splat then
        if start < 0 then
          first := 0;
        else
          first := start;
        end;
        last := COLUMNS - 1;
        if start + SPAN - 1 < COLUMNS - 1 then last := start + SPAN - 1; end;
        if CROSS_CLIPPED then
          two := first / LANES != last / LANES;
        else
          two := word_of(start) != word_of(start + SPAN - 1);
        end;
        assert !two | first / LANES != last / LANES "six-cycle round for a footprint row in one word";
        six := two;

        row := physical_of(crossbar.row);
        for column: column_t do
          if first <= column & column <= last then
            expected[row][column] := min_depth(expected[row][column], depth);
          end;
        end;

        word := first / LANES;
        address := address_of(crossbar.row, word);
        merge.valid := true;
        merge.row := crossbar.row;
        merge.word := word;
        merge.first := first;
        merge.last := last;
        merge.depth := depth;
        if PENDING_VALID then
          merge.bypass := BYPASS & pending.valid & pending.address = address;
        else
          merge.bypass := BYPASS & !isundefined(pending.address) & pending.address = address;
        end;
        merge.older := crossbar.older;
        merge.previous := crossbar.previous;
        sram_read(uses, address);

        if two then
          request.valid := true;
          request.row := crossbar.row;
          request.first := first;
          request.last := last;
          request.depth := depth;
          request.older := crossbar.older;
          request.previous := crossbar.previous;
        end;
      end;
      clear_pixel(crossbar);
      undefine crossbar_due;
    elsif slot = 0 then
      six := false;
    end;

    -- read of word B
    if six & slot = b_read_slot() & request.valid then
      word := request.last / LANES;
      address := address_of(request.row, word);
      assert !(pending.valid & pending.address = address) "word B read while a write to its word is pending";
      merge.valid := true;
      merge.row := request.row;
      merge.word := word;
      merge.first := request.first;
      merge.last := request.last;
      merge.depth := request.depth;
      merge.bypass := false;
      merge.older := request.older;
      merge.previous := request.previous;
      sram_read(uses, address);
      clear_request();
    end;

    -- retire read
    if retire_go then
      assert !targets(retire_row) "retire read of a row with a splat in flight";
      sram_read(uses, address_of(retire_row, retire_word));
      retire_busy := true;
    end;

    -- FIFO and splat issue
    if quarter = 0 then deliver(); end;
    if (slot = 0 & (!six | !ADVANCE_SIX)) | (slot = 2 & six & ADVANCE_SIX) then
      splat_issue();
    end;

    -- input
    if accept then
      reprojection.valid := true;
      reprojection.older := false;
      reprojection.previous := false;
      if target != 0 then
        reprojection.splat := true;
        reprojection.row := base + target - 1;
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

    -- time
    if uses = 0 then undefine read_data; end;
    if crossbar.valid then
      if crossbar_due > 0 then crossbar_due := crossbar_due - 1; end;
    end;
    if pending.valid & pending.age < 7 then pending.age := pending.age + 1; end;
    quarter := (quarter + 1) % 4;
    if slot + 1 = round_length() then
      slot := 0;
    else
      slot := slot + 1;
    end;
  end;
end;

-- PROGRESS
-- Admission only needs the retire pointer to advance, so a drained pipeline in which neither the input nor the retire
-- may move is a deadlock, and any other state can still drain.

function drained(): boolean;
begin
  return !reprojection.valid & fifo_count = 0 & !crossbar.valid & !request.valid & !merge.valid & !pending.valid
         & !retire_busy;
end;

invariant "input or retire can move"
  (armed & sweep = ADDRESSES & !choose_frame & !choose_step & drained()) -> (admitted() | may_retire());
