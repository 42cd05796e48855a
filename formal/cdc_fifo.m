-- Reset handshake of the cross-domain FIFO, depth 2, both sides and their synchronizers

const
  STALE: 4;
  CALM_ROUNDS: 17;

type
  side_t: 0..1;
  count_t: 0..3;
  tag_t: 0..4;
  phase_t: enum { OPEN, REQ, CLEARED, CLOSING };

  bit_sync_t: record
    s1: boolean;
    s2: boolean;
  end;

  ptr_sync_t: record
    s1: count_t;
    s2: count_t;
  end;

  side_state_t: record
    rst: boolean;
    rst_seen: boolean;
    phase: phase_t;
    ack: boolean;
    open: boolean;
    ptr: count_t;
    seq: count_t;

    -- A source changed since the far side last sampled it
    req_fresh: boolean;
    ack_fresh: boolean;
    ptr_fresh: boolean;
    ptr_prev: count_t;

    -- Far side signals as seen through the 2-flop synchronizers
    req_in: bit_sync_t;
    ack_in: bit_sync_t;
    ptr_in: ptr_sync_t;
  end;

var
  side: array [side_t] of side_state_t;
  mem: array [0..1] of tag_t;

  -- Rounds in which both clocks ran with neither reset asserted
  calm: 0..CALM_ROUNDS;
  ticked: array [side_t] of boolean;

-- Pointers are kept in binary here and cross as 2-bit gray codes
function gray(b: count_t): count_t;
begin
  switch b
    case 0: return 0;
    case 1: return 1;
    case 2: return 3;
    else return 2;
  endswitch;
end;

function binary(g: count_t): count_t;
begin
  switch g
    case 0: return 0;
    case 1: return 1;
    case 3: return 2;
    else return 3;
  endswitch;
end;

-- A synchronizer flop that samples a changing bus takes each bit from the old or the new value
function mix(old_value: count_t; new_value: count_t; mask: count_t): count_t;
var high: count_t; low: count_t;
begin
  high := (mask >= 2) ? gray(new_value) / 2 : gray(old_value) / 2;
  low  := (mask % 2 = 1) ? gray(new_value) % 2 : gray(old_value) % 2;
  return binary(high * 2 + low);
end;

function requesting(p: phase_t): boolean;
begin
  return p = REQ | p = CLEARED;
end;

-- Ghost bookkeeping of a pointer clear: a write-side clear flushes every stored word
procedure clear_pointer(s: side_t);
begin
  if side[s].ptr != 0 then
    side[s].ptr_prev := side[s].ptr;
    side[s].ptr_fresh := true;
    side[s].ptr := 0;
  endif;
  side[s].seq := 0;
  if s = 0 then
    for i: 0..1 do mem[i] := STALE; endfor;
  endif;
end;

procedure step_pointer(s: side_t);
begin
  side[s].ptr_prev := side[s].ptr;
  side[s].ptr_fresh := true;
  side[s].ptr := (side[s].ptr + 1) % 4;
  side[s].seq := (side[s].seq + 1) % 4;
end;

-- Environment: local resets
ruleset s: side_t do
  rule "reset asserted"
    !side[s].rst
  ==>
    side[s].rst := true;
    side[s].rst_seen := false;
    calm := 0;
    for t: side_t do ticked[t] := false; endfor;
  endrule;

  -- The reset synchronizer holds the reset for at least one edge of the side's own clock
  rule "reset released"
    side[s].rst & side[s].rst_seen
  ==>
    side[s].rst := false;
    undefine side[s].rst_seen;
  endrule;
endruleset;

-- One clock edge of side s. Stopped clocks are edges that are not taken.
ruleset s: side_t; want: boolean; mask_req: boolean; mask_ack: boolean; mask_ptr: count_t do
  rule "clock edge"
    true
  ==>
  var
    o: side_t;
    seen_req: boolean;
    seen_ack: boolean;
    seen_ptr: count_t;
    sample_req: boolean;
    sample_ack: boolean;
    sample_ptr: count_t;
    was_requesting: boolean;
    was_acking: boolean;
  begin
    o := 1 - s;
    seen_req := side[s].req_in.s2;
    seen_ack := side[s].ack_in.s2;
    seen_ptr := side[s].ptr_in.s2;

    -- Synchronizers
    sample_req := requesting(side[o].phase);
    if side[o].req_fresh & mask_req then sample_req := !sample_req; endif;
    sample_ack := side[o].ack;
    if side[o].ack_fresh & mask_ack then sample_ack := !sample_ack; endif;
    sample_ptr := side[o].ptr;
    if side[o].ptr_fresh then
      sample_ptr := mix(side[o].ptr_prev, side[o].ptr, mask_ptr);
    endif;
    side[s].req_in.s2 := side[s].req_in.s1;
    side[s].req_in.s1 := sample_req;
    side[s].ack_in.s2 := side[s].ack_in.s1;
    side[s].ack_in.s1 := sample_ack;
    side[s].ptr_in.s2 := side[s].ptr_in.s1;
    side[s].ptr_in.s1 := sample_ptr;
    side[o].req_fresh := false;
    side[o].ack_fresh := false;
    side[o].ptr_fresh := false;
    undefine side[o].ptr_prev;

    if side[s].rst then side[s].rst_seen := true; endif;

    -- Port transfer
    if side[s].open & !side[s].rst & want then
      assert side[s].phase = OPEN & !side[s].ack "transfer while the port is closed";
      if s = 0 then
        if (side[0].ptr + 4 - seen_ptr) % 4 < 2 then
          mem[side[0].ptr % 2] := side[0].seq;
          step_pointer(0);
        endif;
      else
        if side[1].ptr != seen_ptr then
          assert mem[side[1].ptr % 2] != STALE "word from before a flush read";
          assert mem[side[1].ptr % 2] = side[1].seq "word lost, repeated or out of order";
          step_pointer(1);
        endif;
      endif;
    endif;

    was_requesting := requesting(side[s].phase);
    was_acking := side[s].ack;

    -- Responder
    if !side[s].ack & seen_req then
      side[s].ack := true;
      side[s].ack_fresh := true;
      clear_pointer(s);
    elsif side[s].ack & !seen_req & seen_ptr = 0 then
      side[s].ack := false;
      side[s].ack_fresh := true;
    endif;

    -- Requester
    switch side[s].phase
      case OPEN:
        assert !seen_ack "acknowledge without a request";
        if side[s].rst then side[s].phase := REQ; endif;
      case REQ:
        if seen_ack then
          clear_pointer(s);
          side[s].phase := CLEARED;
        endif;
      case CLEARED:
        if !side[s].rst & seen_ptr = 0 then side[s].phase := CLOSING; endif;
      case CLOSING:
        if !seen_ack then
          side[s].phase := OPEN;
        endif;
    endswitch;
    if requesting(side[s].phase) != was_requesting then side[s].req_fresh := true; endif;

    side[s].open := side[s].phase = OPEN & !side[s].ack & !side[s].rst;

    -- Progress count
    if side[0].rst | side[1].rst then
      calm := 0;
      for t: side_t do ticked[t] := false; endfor;
    elsif calm < CALM_ROUNDS then
      ticked[s] := true;
      if ticked[0] & ticked[1] then
        calm := calm + 1;
        for t: side_t do ticked[t] := false; endfor;
      endif;
    endif;
  endrule;
endruleset;

startstate "board reset"
begin
  for s: side_t do
    side[s].rst := false;
    undefine side[s].rst_seen;
    side[s].phase := OPEN;
    side[s].ack := false;
    side[s].open := true;
    side[s].ptr := 0;
    side[s].seq := 0;
    side[s].req_fresh := false;
    side[s].ack_fresh := false;
    side[s].ptr_fresh := false;
    undefine side[s].ptr_prev;
    side[s].req_in.s1 := false;
    side[s].req_in.s2 := false;
    side[s].ack_in.s1 := false;
    side[s].ack_in.s2 := false;
    side[s].ptr_in.s1 := 0;
    side[s].ptr_in.s2 := 0;
  endfor;
  for i: 0..1 do mem[i] := STALE; endfor;
  calm := 0;
  for t: side_t do ticked[t] := false; endfor;
end;

invariant "pointers within depth"
  side[0].open & side[1].open ->
  (side[0].ptr + 4 - side[1].ptr) % 4 <= 2;

invariant "both ports reopen"
  calm = CALM_ROUNDS -> side[0].open & side[1].open;
