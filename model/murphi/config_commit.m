-- Commit and reload of the configuration between the fabric and the core.

-- SIZE
const
  CORE_RESETS: 2;
  FABRIC_RESETS: 2;
  COMMITS: 2;                    -- bounded, so that no commit can stand in for a lost reload

-- SWITCHES
-- Each seeded fault flips one of these.
const
  HOLD_REGISTER_RESETS: false;   -- hresetn also clears the register that the core samples
  RELOAD_FROM_LOADED: true;      -- the reload level is the inverse of config_loaded
  RESET_MINIMUM: true;           -- a reset lasts until the other half has seen it
  SECOND_COMMIT_HELD: true;      -- a commit during a transfer waits for its end
  OUTPUT_CARRIED: true;          -- the output side takes the capture made at arming

type
  value_t: enum { RESET_VALUES, FIRST, SECOND, MIXED };
  fabric_state_t: enum { FABRIC_IDLE, FABRIC_REQUEST, FABRIC_RELEASE };
  core_state_t: enum { CORE_IDLE, CORE_ACKNOWLEDGE };

var
  -- FABRIC
  registers: value_t;
  committed: value_t;
  hold: value_t;                 -- drives the crossing while the request is high
  fabric_state: fabric_state_t;
  request: boolean;
  held_commit: boolean;
  fabric_in_reset: boolean;
  fabric_sees_acknowledge: boolean;
  fabric_sees_reload: boolean;
  fabric_resets: 0..FABRIC_RESETS;
  commits: 0..COMMITS;

  -- CORE HALF OF THE CROSSING
  core_state: core_state_t;
  acknowledge: boolean;
  reload: boolean;
  core_sees_request: boolean;
  core_copy_asserted: boolean;   -- hresetn as seen through its core synchronizer
  core_copy_pending: boolean;    -- hresetn asserted, not yet seen by the core

  -- CORE
  core_in_reset: boolean;
  core_resets: 0..CORE_RESETS;
  pending: value_t;
  config_loaded: boolean;
  swept: boolean;
  first_frame: boolean;          -- next arming is the first after the core reset
  input_valid: boolean;
  input_passed: boolean;         -- first pixel of the input frame has reached the output
  input_config: value_t;
  output_valid: boolean;
  output_config: value_t;
  output_expected: value_t;

  -- REFERENCE
  hold_disturbed: boolean;       -- hold changed while the core may still sample it
  since_reset: array [value_t] of boolean;   -- committed copies seen since the core reset

-- HELPERS

procedure start_transfer();
begin
  hold := committed;
  hold_disturbed := false;
  request := true;
  fabric_state := FABRIC_REQUEST;
end;

procedure commit();
begin
  committed := registers;
  since_reset[committed] := true;
  start_transfer();
end;

procedure update_reload();
begin
  if RELOAD_FROM_LOADED then
    reload := !core_in_reset & !config_loaded;
  end;
end;

procedure clear_core_half();
begin
  core_state := CORE_IDLE;
  acknowledge := false;
  core_sees_request := false;
  if !RELOAD_FROM_LOADED then reload := false; end;
end;

procedure arm(value: value_t);
begin
  assert value != MIXED "frame armed with a configuration sampled while it changed";
  if first_frame then
    assert since_reset[value] "first frame after a core reset uses a configuration older than the last commit";
  end;
  first_frame := false;
  input_valid := true;
  input_passed := false;
  input_config := value;
end;

function core_active(): boolean;
begin
  return !core_in_reset & !core_copy_asserted;
end;

startstate "power up"
  registers := RESET_VALUES;
  committed := RESET_VALUES;
  hold := RESET_VALUES;
  fabric_state := FABRIC_IDLE;
  request := false;
  held_commit := false;
  fabric_in_reset := false;
  fabric_sees_acknowledge := false;
  fabric_sees_reload := false;
  fabric_resets := FABRIC_RESETS;
  commits := COMMITS;
  core_state := CORE_IDLE;
  acknowledge := false;
  reload := true;
  core_sees_request := false;
  core_copy_asserted := false;
  core_copy_pending := false;
  core_in_reset := false;
  core_resets := CORE_RESETS;
  undefine pending;
  config_loaded := false;
  swept := false;
  first_frame := true;
  input_valid := false;
  input_passed := false;
  undefine input_config;
  output_valid := false;
  undefine output_config;
  undefine output_expected;
  hold_disturbed := false;
  for value: value_t do since_reset[value] := false; end;
  since_reset[RESET_VALUES] := true;
end;

-- SOFTWARE

ruleset value: value_t do
  rule "write configuration registers"
    !fabric_in_reset & (value = FIRST | value = SECOND) & registers != value
  ==>
    registers := value;
  end;
end;

rule "write CONTROL.COMMIT"
  !fabric_in_reset & !held_commit & commits > 0
==>
  commits := commits - 1;
  if fabric_state = FABRIC_IDLE then
    commit();
  elsif SECOND_COMMIT_HELD then
    held_commit := true;
  else
    committed := registers;
    since_reset[committed] := true;
    if hold != committed then
      hold := committed;
      hold_disturbed := true;
    end;
  end;
end;

-- FABRIC HALF

rule "fabric starts the held commit"
  !fabric_in_reset & fabric_state = FABRIC_IDLE & held_commit
==>
  held_commit := false;
  commit();
end;

rule "fabric answers a reload"
  !fabric_in_reset & fabric_state = FABRIC_IDLE & !held_commit & fabric_sees_reload
==>
  start_transfer();
end;

rule "fabric sees the acknowledge"
  !fabric_in_reset & fabric_state = FABRIC_REQUEST & fabric_sees_acknowledge
==>
  request := false;
  fabric_state := FABRIC_RELEASE;
end;

rule "fabric sees the acknowledge fall"
  !fabric_in_reset & fabric_state = FABRIC_RELEASE & !fabric_sees_acknowledge
==>
  fabric_state := FABRIC_IDLE;
end;

rule "fabric synchronizes the acknowledge"
  !fabric_in_reset & fabric_sees_acknowledge != acknowledge
==>
  fabric_sees_acknowledge := acknowledge;
  if fabric_state = FABRIC_IDLE then
    assert !fabric_sees_acknowledge "acknowledge while the fabric is idle";
  end;
end;

rule "fabric synchronizes the reload"
  !fabric_in_reset & fabric_sees_reload != reload
==>
  fabric_sees_reload := reload;
end;

-- CORE HALF

rule "core synchronizes the request"
  core_active() & core_sees_request != request
==>
  core_sees_request := request;
end;

rule "core captures the transfer"
  core_active() & core_state = CORE_IDLE & core_sees_request
==>
  if hold_disturbed then
    pending := MIXED;
  else
    pending := hold;
  end;
  config_loaded := true;
  acknowledge := true;
  core_state := CORE_ACKNOWLEDGE;
  if !RELOAD_FROM_LOADED then reload := false; end;
  update_reload();
end;

rule "core releases the acknowledge"
  core_active() & core_state = CORE_ACKNOWLEDGE & !core_sees_request
==>
  acknowledge := false;
  core_state := CORE_IDLE;
end;

-- DATA PATH

rule "sweep finishes"
  !core_in_reset & !swept
==>
  swept := true;
end;

rule "first frame armed"
  !core_in_reset & swept & config_loaded & !input_valid & !output_valid & first_frame
==>
  arm(pending);
end;

rule "frame's first pixel reaches the output"
  !core_in_reset & input_valid & !input_passed & !output_valid
==>
  input_passed := true;
  output_valid := true;
  output_expected := input_config;
  if OUTPUT_CARRIED then
    output_config := input_config;
  else
    output_config := pending;
  end;
  assert output_config = output_expected "output side of a frame uses another configuration than its input side";
end;

rule "frame's last pixel accepted"
  !core_in_reset & input_valid & input_passed
==>
  arm(pending);
end;

rule "frame's last alpha sent"
  !core_in_reset & output_valid
==>
  output_valid := false;
  undefine output_config;
  undefine output_expected;
end;

-- CORE RESET

rule "core reset asserted"
  !core_in_reset & core_resets > 0
==>
  core_resets := core_resets - 1;
  core_in_reset := true;
  clear_core_half();
  undefine pending;
  config_loaded := false;
  swept := false;
  first_frame := true;
  input_valid := false;
  input_passed := false;
  undefine input_config;
  output_valid := false;
  undefine output_config;
  undefine output_expected;
  reload := false;
  for value: value_t do since_reset[value] := false; end;
  since_reset[committed] := true;
end;

rule "core reset released"
  core_in_reset & (!RESET_MINIMUM | !fabric_sees_acknowledge)
==>
  core_in_reset := false;
  reload := true;
  update_reload();
end;

-- FABRIC RESET
-- hresetn reaches the core half through its own synchronizer, so the two halves see it at different times.

rule "hresetn asserted"
  !fabric_in_reset & fabric_resets > 0
==>
  fabric_resets := fabric_resets - 1;
  fabric_in_reset := true;
  registers := RESET_VALUES;
  committed := RESET_VALUES;
  since_reset[RESET_VALUES] := true;
  if HOLD_REGISTER_RESETS & hold != RESET_VALUES then
    hold := RESET_VALUES;
    hold_disturbed := true;
  end;
  request := false;
  fabric_state := FABRIC_IDLE;
  held_commit := false;
  fabric_sees_acknowledge := false;
  fabric_sees_reload := false;
  core_copy_pending := true;
end;

rule "core sees hresetn"
  core_copy_pending
==>
  core_copy_pending := false;
  core_copy_asserted := true;
  clear_core_half();
end;

rule "hresetn released"
  fabric_in_reset & (!RESET_MINIMUM | !core_copy_pending)
==>
  fabric_in_reset := false;
end;

rule "core sees hresetn released"
  core_copy_asserted & !fabric_in_reset
==>
  core_copy_asserted := false;
end;

-- PROGRESS

liveness "core holds a configuration" config_loaded;
liveness "a frame is armed" input_valid;
liveness "commits complete" fabric_state = FABRIC_IDLE & !held_commit & !fabric_in_reset;
