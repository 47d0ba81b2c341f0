-- Eye-pixel FIFO of the four-bank derivative, between the fixed-rate reprojection and the splat's round counter.

-- SIZE
const
  ROUNDS: 5;               -- reprojection latency in four-cycle rounds
  FIFO_DEPTH: 6;           -- eye pixels

-- SWITCHES
-- Each seeded fault flips one of these.
const
  FIFO_CREDIT: true;       -- the depth input counts the pixels in the reprojection against the FIFO
  FIFO_PASS: true;         -- a pixel can leave the FIFO in the cycle in which it is written
  ROUND_ALIGNED: true;     -- the round counter starts with the phase counter after the core reset

type
  stage_t: 1..ROUNDS;
  in_flight_t: 0..ROUNDS;

var
  quarter: 0..3;                             -- phase counter, the depth input decides in phase 3
  slot: 0..5;                                -- cycle of the splat's round
  six: boolean;                              -- the round has six cycles
  issued: boolean;                           -- decided in phase 3, enters the reprojection in phase 0
  reprojection: array [stage_t] of boolean;  -- stage k: entered k - 1 rounds ago
  fifo_count: 0..FIFO_DEPTH;
  held: boolean;                             -- the ISP holds a pixel that was refused
  behind: boolean;                           -- a six-cycle round since the FIFO last ran dry

function in_flight(): in_flight_t;
var count: in_flight_t;
begin
  count := 0;
  for stage: stage_t do
    if reprojection[stage] then count := count + 1; end;
  end;
  return count;
end;

function room(): boolean;
begin
  if FIFO_CREDIT then
    return fifo_count + in_flight() < FIFO_DEPTH;
  end;
  return fifo_count < FIFO_DEPTH;
end;

procedure write();
begin
  if reprojection[ROUNDS] then
    assert fifo_count < FIFO_DEPTH "eye pixel reaches a full FIFO";
    fifo_count := fifo_count + 1;
  end;
end;

ruleset start: 0..3 do
  startstate "core reset"
    if ROUND_ALIGNED then
      quarter := 0;
    else
      quarter := start;
    end;
    slot := 0;
    six := false;
    issued := false;
    for stage: stage_t do reprojection[stage] := false; end;
    fifo_count := 0;
    held := false;
    behind := false;
  end;
end;

-- A pixel that the splat takes crosses a word boundary or not, and the ISP offers a pixel or not.
ruleset offer: boolean; cross: boolean do
  rule "cycle"
    (offer -> quarter = 3)
    & ((held & quarter = 3) -> offer)
    & (cross -> (slot = 0 & (fifo_count > 0 | (FIFO_PASS & quarter = 0 & reprojection[ROUNDS]))))
  ==>
  var
    accept: boolean;
  begin
    accept := offer & room();

    -- FIFO write and splat round start
    if FIFO_PASS & quarter = 0 then write(); end;
    if slot = 0 then
      if fifo_count > 0 then
        fifo_count := fifo_count - 1;
        six := cross;
        if cross then behind := true; end;
      else
        six := false;
        behind := false;
      end;
    end;
    if !FIFO_PASS & quarter = 0 then write(); end;

    -- reprojection
    if quarter = 0 then
      for stage: stage_t do
        if stage < ROUNDS then reprojection[ROUNDS - stage + 1] := reprojection[ROUNDS - stage]; end;
      end;
      reprojection[1] := issued;
      issued := false;
    end;

    -- depth input
    if quarter = 3 then
      assert !offer | accept | behind "depth input refused without a six-cycle round";
      issued := accept;
      held := offer & !accept;
    end;

    -- time
    quarter := (quarter + 1) % 4;
    if (six & slot = 5) | (!six & slot = 3) then
      slot := 0;
    else
      slot := slot + 1;
    end;
  end;
end;
