-- Link protocol between two switch ports

-- Left out of this model, to keep it small:
--   more than one network, because the vector, scalar and control networks
--   share the up wires and follow the same rules with their own credits
--   and FIFOs
--   flit payloads, which are reduced to a sequence number modulo 8
--   the switch route select and multicast, which only decide when a head
--   is taken, so they are folded into the free choice of the consumer
--   the local port, which is up whenever the tile is out of reset
--   pipeline registers on the wires between ports, which the links do not have

const
  FIFO_DEPTH: 4;
  CREDITS: 4;
  UP_DELAY: 8;
  SEQUENCE_MODULUS: 8;
  WAIT_LIMIT: 2;

type
  Side: enum { SIDE_A, SIDE_B };
  Credit: 0..CREDITS;
  Occupancy: 0..FIFO_DEPTH;
  Slot: 0..FIFO_DEPTH-1;
  Sequence: 0..SEQUENCE_MODULUS-1;
  Hold: 0..UP_DELAY-1;
  Wait: 0..WAIT_LIMIT;

  Flit: record
    sequence: Sequence;
    stale: boolean;
  end;

  Port: record
    up: boolean;
    hold: Hold;
    link: boolean;

    credits: Credit;
    loaded: boolean;
    valid_out: boolean;
    data_out: Flit;
    next_sequence: Sequence;

    fifo: array [Slot] of Flit;
    count: Occupancy;
    credit_out: boolean;
    expected: Sequence;

    wait: Wait;
    steady: boolean;
  end;

  Inputs: array [Side] of boolean;

var
  port: array [Side] of Port;

function peer(side: Side): Side;
begin
  if side = SIDE_A then
    return SIDE_B;
  else
    return SIDE_A;
  endif;
end;

function both_up(): boolean;
begin
  return port[SIDE_A].link & port[SIDE_B].link;
end;

-- Credits left after the flit on the wire, which the count takes off a cycle late
function available(state: Port): Credit;
begin
  if state.valid_out then
    return state.credits - 1;
  else
    return state.credits;
  endif;
end;

function can_send(side: Side): boolean;
begin
  return port[side].link & available(port[side]) > 0;
end;

function head_valid(side: Side): boolean;
begin
  return port[side].link & (port[side].count > 0 | port[peer(side)].valid_out);
end;

-- Clear a port's link state
procedure clear_link(var state: Port);
begin
  state.credits := 0;
  state.loaded := false;
  state.valid_out := false;
  undefine state.data_out;
  undefine state.next_sequence;
  state.count := 0;
  undefine state.fifo;
  state.credit_out := false;
  undefine state.expected;
  state.wait := 0;
  state.steady := false;
end;

-- One clock cycle of both sides
procedure clock(reset: Inputs; send: Inputs; pop: Inputs);
var
  old: array [Side] of Port;
  other: Side;
  arrival: boolean;
  head: Flit;
  push: boolean;
  count: Occupancy;
  credits: 0..CREDITS+1;
begin
  old := port;

  for side: Side do
    other := peer(side);
    arrival := old[other].valid_out;

    if reset[side] then
      port[side].up := false;
      port[side].hold := 0;
      port[side].link := false;
      clear_link(port[side]);
    else
      -- Link register, sampled from the same two up wires on both sides
      port[side].link := old[side].up & old[other].up;

      -- Up register and its hold after reset
      if !old[side].up then
        if old[side].hold = UP_DELAY-1 then
          port[side].up := true;
          undefine port[side].hold;
        else
          port[side].hold := old[side].hold + 1;
        endif;
      endif;

      if !old[side].link then
        clear_link(port[side]);
      elsif !old[side].loaded then
        -- First cycle of the link: nothing may be in flight yet
        if old[other].credit_out then
          error "credit arrived before the credits were loaded";
        endif;
        if arrival then
          error "flit arrived before the credits were loaded";
        endif;
        port[side].credits := CREDITS;
        port[side].loaded := true;
        port[side].next_sequence := 0;
        port[side].expected := 0;
        port[side].steady := true;
      else
        -- Sender: take off the flit sent in the cycle before
        credits := old[side].credits;
        if old[side].valid_out then
          credits := credits - 1;
        endif;
        if send[side] then
          port[side].data_out.sequence := old[side].next_sequence;
          port[side].data_out.stale := false;
          port[side].next_sequence := (old[side].next_sequence + 1) % SEQUENCE_MODULUS;
        else
          undefine port[side].data_out;
        endif;
        port[side].valid_out := send[side];
        if old[other].credit_out then
          if credits = CREDITS then
            error "credit arrived at a full credit count";
          endif;
          credits := credits + 1;
        endif;
        port[side].credits := credits;

        -- Receiver: take the head, from the FIFO or bypassed
        count := old[side].count;
        if pop[side] then
          if count > 0 then
            head := old[side].fifo[0];
            for slot: Slot do
              if slot < FIFO_DEPTH-1 then
                port[side].fifo[slot] := old[side].fifo[slot+1];
              endif;
            endfor;
            undefine port[side].fifo[FIFO_DEPTH-1];
            count := count - 1;
          else
            head := old[other].data_out;
          endif;
          if head.stale then
            error "flit from before the link went down was delivered";
          endif;
          if head.sequence != old[side].expected then
            error "flit delivered out of order, twice or after a loss";
          endif;
          port[side].expected := (old[side].expected + 1) % SEQUENCE_MODULUS;
        endif;

        -- Receiver: store an arrival that did not move on
        push := arrival & !(old[side].count = 0 & pop[side]);
        if push then
          if old[side].count = FIFO_DEPTH then
            error "flit arrived at a full FIFO";
          endif;
          port[side].fifo[count] := old[other].data_out;
          count := count + 1;
        endif;
        port[side].count := count;
        port[side].credit_out := pop[side];
      endif;
    endif;
  endfor;

  -- Track stalls of each sender while its peer takes every flit
  for side: Side do
    other := peer(side);
    if port[side].loaded & old[side].loaded then
      if !pop[other] & (old[other].count > 0 | old[side].valid_out) then
        port[side].steady := false;
        port[side].wait := 0;
      elsif available(old[side]) > 0 then
        port[side].wait := 0;
      elsif old[side].wait = WAIT_LIMIT then
        error "sender waits too long although its peer takes every flit";
      else
        port[side].wait := old[side].wait + 1;
      endif;
    endif;
  endfor;

  -- Mark every flit that outlives a link going down at its receiver
  for side: Side do
    if !port[side].link then
      if port[peer(side)].valid_out then
        port[peer(side)].data_out.stale := true;
      endif;
      for slot: Slot do
        if slot < port[side].count then
          port[side].fifo[slot].stale := true;
        endif;
      endfor;
    endif;
  endfor;
end;

startstate "both sides after reset"
  for side: Side do
    port[side].up := false;
    port[side].hold := 0;
    port[side].link := false;
    clear_link(port[side]);
  endfor;
end;

ruleset reset_a: boolean; reset_b: boolean do
  ruleset send_a: boolean; send_b: boolean do
    ruleset pop_a: boolean; pop_b: boolean do
      rule "clock"
        (send_a -> can_send(SIDE_A)) & (send_b -> can_send(SIDE_B)) &
        (pop_a -> head_valid(SIDE_A)) & (pop_b -> head_valid(SIDE_B)) &
        !(reset_a & (send_a | pop_a)) & !(reset_b & (send_b | pop_b))
      ==>
      var
        reset: Inputs;
        send: Inputs;
        pop: Inputs;
      begin
        reset[SIDE_A] := reset_a;
        reset[SIDE_B] := reset_b;
        send[SIDE_A] := send_a;
        send[SIDE_B] := send_b;
        pop[SIDE_A] := pop_a;
        pop[SIDE_B] := pop_b;
        clock(reset, send, pop);
      end;
    end;
  end;
end;

-- Credits, flits and FIFO entries add up to the credits loaded
invariant "credit conservation"
  forall side: Side do
    (both_up() & port[side].loaded) ->
      port[side].credits
      + port[peer(side)].count
      + (port[peer(side)].credit_out ? 1 : 0) = CREDITS
  end;

-- Four credits carry one flit per cycle
invariant "full rate while the consumer keeps up"
  forall side: Side do
    (both_up() & port[side].loaded & port[side].steady) -> available(port[side]) > 0
  end;

-- Both sides see the link come up together
invariant "credits load on both sides together"
  both_up() -> port[SIDE_A].loaded = port[SIDE_B].loaded;

-- Only a reset makes the two link registers differ, for one cycle
invariant "link state differs only after a reset"
  forall side: Side do
    (port[side].link & !port[peer(side)].link) -> !port[peer(side)].up
  end;

liveness "link comes up"
  both_up() & port[SIDE_A].loaded;

-- Corner cases the checks must reach
cover "FIFO full"
  port[SIDE_A].count = FIFO_DEPTH;

cover "sender out of credits"
  both_up() & port[SIDE_A].loaded & available(port[SIDE_A]) = 0;

cover "longest credit wait"
  port[SIDE_A].wait = WAIT_LIMIT;

cover "link down with flits stored"
  !port[SIDE_A].link & port[SIDE_A].count > 0;

cover "link down with a credit on the wire"
  !port[SIDE_B].link & port[SIDE_A].credit_out;

cover "flit sent to a peer in reset"
  port[SIDE_A].link & !port[SIDE_B].link & port[SIDE_A].valid_out;
