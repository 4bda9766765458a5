-- Requests, credits and responses between the top and the banks

const
  BANKS: 2;
  INGRESS_DEPTH: 2;
  QUEUE_DEPTH: 2;
  RSP_CREDITS: 2;
  OUTPUT_DEPTH: 2;
  PIPE_STAGES: 3;
  STARVE_CYCLES: 2;
  ACKS_MAX: 3;
  LOOKUPS_MAX: 3;
  REQUESTS_MAX: 6;
  DRAIN_CYCLES: 40;
  STALL_MASKS: 3;

type
  bank_t: 0..BANKS-1;
  bank_choice_t: 0..BANKS;
  stall_t: 0..STALL_MASKS;
  stream_t: enum { ACK, LKP };

  -- A request is named by its rank: the number of requests accepted before
  -- it that are still in the block. An acknowledgment leaves when its bank
  -- issues it, a lookup when its response is transferred at the port. The
  -- rank stands for the tag and for the top's sequence number.
  rank_t: 0..REQUESTS_MAX-1;
  count_t: 0..REQUESTS_MAX;

  ingress_t: record
    valid: boolean;
    rank: rank_t;
    bank: bank_t;
  end;

  bus_t: record
    valid: boolean;
    rank: rank_t;
  end;

  queued_t: record
    valid: boolean;
    stream: stream_t;
    rank: rank_t;
    free: boolean;
  end;

  response_t: record
    valid: boolean;
    rank: rank_t;
    free: boolean;
    age: 0..STARVE_CYCLES;
  end;

  output_t: record
    valid: boolean;
    rank: rank_t;
    bank: bank_t;
  end;

  state_t: record
    issue_cycle: boolean;
    acks: 0..ACKS_MAX;
    lookups: 0..LOOKUPS_MAX;
    ack_ingress: array[0..INGRESS_DEPTH-1] of ingress_t;
    lkp_ingress: array[0..INGRESS_DEPTH-1] of ingress_t;
    ack_credit: array[bank_t] of 0..QUEUE_DEPTH;
    lkp_credit: array[bank_t] of 0..QUEUE_DEPTH;
    ack_bus: array[bank_t] of bus_t;
    lkp_bus: array[bank_t] of bus_t;
    bank_queue: array[bank_t] of array[0..2*QUEUE_DEPTH-1] of queued_t;
    pipe: array[bank_t] of array[0..PIPE_STAGES-1] of queued_t;
    rsp_reg: array[bank_t] of response_t;
    rsp_credit: array[bank_t] of 0..RSP_CREDITS;
    ack_credit_pulse: array[bank_t] of boolean;
    lkp_credit_pulse: array[bank_t] of boolean;
    egress: array[bank_t] of array[0..RSP_CREDITS-1] of response_t;
    rsp_credit_pulse: array[bank_t] of boolean;
    output: array[0..OUTPUT_DEPTH-1] of output_t;
  end;

var
  s: state_t;


-- Counts and queries

function Outstanding(): count_t;
begin
  return s.acks + s.lookups;
end;

function AcksQueued(bank: bank_t): 0..2*QUEUE_DEPTH;
var n: 0..2*QUEUE_DEPTH;
begin
  n := 0;
  for i: 0..2*QUEUE_DEPTH-1 do
    if s.bank_queue[bank][i].valid & s.bank_queue[bank][i].stream = ACK then
      n := n + 1;
    end;
  end;
  return n;
end;

function LookupsQueued(bank: bank_t): 0..2*QUEUE_DEPTH;
var n: 0..2*QUEUE_DEPTH;
begin
  n := 0;
  for i: 0..2*QUEUE_DEPTH-1 do
    if s.bank_queue[bank][i].valid & s.bank_queue[bank][i].stream = LKP then
      n := n + 1;
    end;
  end;
  return n;
end;

function LookupsUnderWay(bank: bank_t): 0..PIPE_STAGES+1;
var n: 0..PIPE_STAGES+1;
begin
  n := 0;
  for i: 0..PIPE_STAGES-1 do
    if s.pipe[bank][i].valid & s.pipe[bank][i].stream = LKP then
      n := n + 1;
    end;
  end;
  if s.rsp_reg[bank].valid then
    n := n + 1;
  end;
  return n;
end;

function EgressCount(bank: bank_t): 0..RSP_CREDITS;
var n: 0..RSP_CREDITS;
begin
  n := 0;
  for i: 0..RSP_CREDITS-1 do
    if s.egress[bank][i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function BankBusy(bank: bank_t): boolean;
begin
  return s.bank_queue[bank][0].valid
       | s.rsp_reg[bank].valid
       | exists i: 0..PIPE_STAGES-1 do s.pipe[bank][i].valid end;
end;

function Starving(): boolean;
begin
  return exists b: bank_t do
           exists i: 0..RSP_CREDITS-1 do
             s.egress[b][i].valid & s.egress[b][i].age = STARVE_CYCLES
           end
         end;
end;

function AckReady(): boolean;
begin
  return !s.ack_ingress[INGRESS_DEPTH-1].valid & s.acks < ACKS_MAX;
end;

function LookupReady(): boolean;
begin
  return !s.lkp_ingress[INGRESS_DEPTH-1].valid & s.lookups < LOOKUPS_MAX & !Starving();
end;

-- Requests for this bank, older than the given rank, not yet issued
function OlderWaiting(rank: rank_t; bank: bank_t): boolean;
begin
  for i: 0..INGRESS_DEPTH-1 do
    if s.ack_ingress[i].valid then
      if s.ack_ingress[i].bank = bank & s.ack_ingress[i].rank < rank then
        return true;
      end;
    end;
    if s.lkp_ingress[i].valid then
      if s.lkp_ingress[i].bank = bank & s.lkp_ingress[i].rank < rank then
        return true;
      end;
    end;
  end;
  if s.ack_bus[bank].valid then
    if s.ack_bus[bank].rank < rank then
      return true;
    end;
  end;
  if s.lkp_bus[bank].valid then
    if s.lkp_bus[bank].rank < rank then
      return true;
    end;
  end;
  for i: 0..2*QUEUE_DEPTH-1 do
    if s.bank_queue[bank][i].valid then
      if s.bank_queue[bank][i].rank < rank then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Lookups for this bank, older than the given rank, without a response yet
function OlderLookupOutstanding(rank: rank_t; bank: bank_t): boolean;
begin
  for i: 0..INGRESS_DEPTH-1 do
    if s.lkp_ingress[i].valid then
      if s.lkp_ingress[i].bank = bank & s.lkp_ingress[i].rank < rank then
        return true;
      end;
    end;
  end;
  if s.lkp_bus[bank].valid then
    if s.lkp_bus[bank].rank < rank then
      return true;
    end;
  end;
  for i: 0..2*QUEUE_DEPTH-1 do
    if s.bank_queue[bank][i].valid & s.bank_queue[bank][i].stream = LKP then
      if s.bank_queue[bank][i].rank < rank then
        return true;
      end;
    end;
  end;
  for i: 0..PIPE_STAGES-1 do
    if s.pipe[bank][i].valid & s.pipe[bank][i].stream = LKP then
      if s.pipe[bank][i].rank < rank then
        return true;
      end;
    end;
  end;
  if s.rsp_reg[bank].valid then
    if s.rsp_reg[bank].rank < rank then
      return true;
    end;
  end;
  for i: 0..RSP_CREDITS-1 do
    if s.egress[bank][i].valid then
      if s.egress[bank][i].rank < rank then
        return true;
      end;
    end;
  end;
  for i: 0..OUTPUT_DEPTH-1 do
    if s.output[i].valid then
      if s.output[i].bank = bank & s.output[i].rank < rank then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Every request that is still in the block is held in exactly one place
function HeldOnce(): boolean;
var copies: array[rank_t] of 0..REQUESTS_MAX;
    n: count_t;
begin
  for r: rank_t do
    copies[r] := 0;
  end;
  n := 0;
  for i: 0..INGRESS_DEPTH-1 do
    if s.ack_ingress[i].valid then
      copies[s.ack_ingress[i].rank] := copies[s.ack_ingress[i].rank] + 1;
      n := n + 1;
    end;
    if s.lkp_ingress[i].valid then
      copies[s.lkp_ingress[i].rank] := copies[s.lkp_ingress[i].rank] + 1;
      n := n + 1;
    end;
  end;
  for b: bank_t do
    if s.ack_bus[b].valid then
      copies[s.ack_bus[b].rank] := copies[s.ack_bus[b].rank] + 1;
      n := n + 1;
    end;
    if s.lkp_bus[b].valid then
      copies[s.lkp_bus[b].rank] := copies[s.lkp_bus[b].rank] + 1;
      n := n + 1;
    end;
    for i: 0..2*QUEUE_DEPTH-1 do
      if s.bank_queue[b][i].valid then
        copies[s.bank_queue[b][i].rank] := copies[s.bank_queue[b][i].rank] + 1;
        n := n + 1;
      end;
    end;
    for i: 0..PIPE_STAGES-1 do
      if s.pipe[b][i].valid & s.pipe[b][i].stream = LKP then
        copies[s.pipe[b][i].rank] := copies[s.pipe[b][i].rank] + 1;
        n := n + 1;
      end;
    end;
    if s.rsp_reg[b].valid then
      copies[s.rsp_reg[b].rank] := copies[s.rsp_reg[b].rank] + 1;
      n := n + 1;
    end;
    for i: 0..RSP_CREDITS-1 do
      if s.egress[b][i].valid then
        copies[s.egress[b][i].rank] := copies[s.egress[b][i].rank] + 1;
        n := n + 1;
      end;
    end;
  end;
  for i: 0..OUTPUT_DEPTH-1 do
    if s.output[i].valid then
      copies[s.output[i].rank] := copies[s.output[i].rank] + 1;
      n := n + 1;
    end;
  end;
  if n != Outstanding() then
    return false;
  end;
  for r: rank_t do
    if r < Outstanding() & copies[r] != 1 then
      return false;
    end;
  end;
  return true;
end;

function Idle(): boolean;
begin
  return Outstanding() = 0
       & forall b: bank_t do
           !s.ack_credit_pulse[b] & !s.lkp_credit_pulse[b] & !s.rsp_credit_pulse[b]
           & s.ack_credit[b] = QUEUE_DEPTH & s.lkp_credit[b] = QUEUE_DEPTH
           & s.rsp_credit[b] = RSP_CREDITS
         end;
end;


-- Retire a request: every younger one moves up a rank

procedure Retire(rank: rank_t);
begin
  for i: 0..INGRESS_DEPTH-1 do
    if s.ack_ingress[i].valid then
      if s.ack_ingress[i].rank > rank then s.ack_ingress[i].rank := s.ack_ingress[i].rank - 1; end;
    end;
    if s.lkp_ingress[i].valid then
      if s.lkp_ingress[i].rank > rank then s.lkp_ingress[i].rank := s.lkp_ingress[i].rank - 1; end;
    end;
  end;
  for b: bank_t do
    if s.ack_bus[b].valid then
      if s.ack_bus[b].rank > rank then s.ack_bus[b].rank := s.ack_bus[b].rank - 1; end;
    end;
    if s.lkp_bus[b].valid then
      if s.lkp_bus[b].rank > rank then s.lkp_bus[b].rank := s.lkp_bus[b].rank - 1; end;
    end;
    for i: 0..2*QUEUE_DEPTH-1 do
      if s.bank_queue[b][i].valid then
        if s.bank_queue[b][i].rank > rank then s.bank_queue[b][i].rank := s.bank_queue[b][i].rank - 1; end;
      end;
    end;
    for i: 0..PIPE_STAGES-1 do
      if s.pipe[b][i].valid & s.pipe[b][i].stream = LKP then
        if s.pipe[b][i].rank > rank then s.pipe[b][i].rank := s.pipe[b][i].rank - 1; end;
      end;
    end;
    if s.rsp_reg[b].valid then
      if s.rsp_reg[b].rank > rank then s.rsp_reg[b].rank := s.rsp_reg[b].rank - 1; end;
    end;
    for i: 0..RSP_CREDITS-1 do
      if s.egress[b][i].valid then
        if s.egress[b][i].rank > rank then s.egress[b][i].rank := s.egress[b][i].rank - 1; end;
      end;
    end;
  end;
  for i: 0..OUTPUT_DEPTH-1 do
    if s.output[i].valid then
      if s.output[i].rank > rank then s.output[i].rank := s.output[i].rank - 1; end;
    end;
  end;
end;


-- Response port

procedure Deliver();
var rank: rank_t;
begin
  rank := s.output[0].rank;
  if OlderLookupOutstanding(rank, s.output[0].bank) then
    error "responses of one bank out of lookup order";
  end;

  for i: 0..OUTPUT_DEPTH-2 do
    s.output[i] := s.output[i+1];
  end;
  undefine s.output[OUTPUT_DEPTH-1];
  s.output[OUTPUT_DEPTH-1].valid := false;

  Retire(rank);
  s.lookups := s.lookups - 1;
end;


-- Egress

-- A response that has waited STARVE_CYCLES first, then the oldest whose
-- lookup found its bank free, then the oldest. Returns bank + 1, or 0.
function EgressPick(): bank_choice_t;
var best: bank_choice_t;
    best_class: 0..3;
    best_rank: rank_t;
    class: 0..3;
begin
  best := 0;
  best_class := 0;
  best_rank := 0;
  for b: bank_t do
    if s.egress[b][0].valid then
      if s.egress[b][0].age = STARVE_CYCLES then
        class := 3;
      elsif s.egress[b][0].free then
        class := 2;
      else
        class := 1;
      end;
      if class > best_class | (class = best_class & s.egress[b][0].rank < best_rank) then
        best := b + 1;
        best_class := class;
        best_rank := s.egress[b][0].rank;
      end;
    end;
  end;
  return best;
end;

procedure Egress(var credit_next: array[bank_t] of boolean);
var pick: bank_choice_t;
    b: bank_t;
    placed: boolean;
begin
  -- load the output buffer
  if !s.output[OUTPUT_DEPTH-1].valid then
    pick := EgressPick();
    if pick != 0 then
      b := pick - 1;
      placed := false;
      for i: 0..OUTPUT_DEPTH-1 do
        if !placed & !s.output[i].valid then
          s.output[i].valid := true;
          s.output[i].rank := s.egress[b][0].rank;
          s.output[i].bank := b;
          placed := true;
        end;
      end;
      for i: 0..RSP_CREDITS-2 do
        s.egress[b][i] := s.egress[b][i+1];
      end;
      undefine s.egress[b][RSP_CREDITS-1];
      s.egress[b][RSP_CREDITS-1].valid := false;
      credit_next[b] := true;
    end;
  end;

  -- waiting time
  for bank: bank_t do
    for i: 0..RSP_CREDITS-1 do
      if s.egress[bank][i].valid then
        if s.egress[bank][i].age < STARVE_CYCLES then
          s.egress[bank][i].age := s.egress[bank][i].age + 1;
        end;
      end;
    end;
  end;

  -- responses arriving from the banks
  for bank: bank_t do
    if s.rsp_reg[bank].valid then
      if s.egress[bank][RSP_CREDITS-1].valid then
        error "response into a full egress queue";
      end;
      placed := false;
      for i: 0..RSP_CREDITS-1 do
        if !placed & !s.egress[bank][i].valid then
          s.egress[bank][i] := s.rsp_reg[bank];
          s.egress[bank][i].age := 0;
          placed := true;
        end;
      end;
    end;
  end;
end;


-- Banks

procedure BankIssue(bank: bank_t; var ack_next: boolean; var lkp_next: boolean);
var head: queued_t;
begin
  head := s.bank_queue[bank][0];
  if head.valid then
    if head.stream = ACK | s.rsp_credit[bank] > 0 then
      if OlderWaiting(head.rank, bank) then
        error "bank issued out of acceptance order";
      end;

      for i: 0..2*QUEUE_DEPTH-2 do
        s.bank_queue[bank][i] := s.bank_queue[bank][i+1];
      end;
      undefine s.bank_queue[bank][2*QUEUE_DEPTH-1];
      s.bank_queue[bank][2*QUEUE_DEPTH-1].valid := false;

      s.pipe[bank][0].valid := true;
      s.pipe[bank][0].stream := head.stream;
      if head.stream = ACK then
        ack_next := true;
        Retire(head.rank);
        s.acks := s.acks - 1;
      else
        assert s.rsp_credit[bank] > 0 "response credit underflow";
        lkp_next := true;
        s.rsp_credit[bank] := s.rsp_credit[bank] - 1;
        s.pipe[bank][0].rank := head.rank;
        s.pipe[bank][0].free := head.free;
      end;
    end;
  end;
end;

procedure BankQueuePush(bank: bank_t; stream: stream_t; rank: rank_t; free: boolean);
var placed: boolean;
begin
  placed := false;
  for i: 0..2*QUEUE_DEPTH-1 do
    if !placed & !s.bank_queue[bank][i].valid then
      s.bank_queue[bank][i].valid := true;
      s.bank_queue[bank][i].stream := stream;
      s.bank_queue[bank][i].rank := rank;
      if stream = LKP then
        s.bank_queue[bank][i].free := free;
      end;
      placed := true;
    end;
  end;
end;

-- Bit b of the mask: bank b loses this cycle's issue
function Stalls(mask: stall_t; bank: bank_t): boolean;
var rest: stall_t;
begin
  rest := mask;
  for b: bank_t do
    if b < bank then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

procedure Banks(stall: stall_t;
                var ack_next: array[bank_t] of boolean;
                var lkp_next: array[bank_t] of boolean);
var free: boolean;
begin
  for bank: bank_t do
    -- pipeline and response register
    undefine s.rsp_reg[bank];
    s.rsp_reg[bank].valid := false;
    if s.pipe[bank][PIPE_STAGES-1].valid & s.pipe[bank][PIPE_STAGES-1].stream = LKP then
      s.rsp_reg[bank].valid := true;
      s.rsp_reg[bank].rank := s.pipe[bank][PIPE_STAGES-1].rank;
      s.rsp_reg[bank].free := s.pipe[bank][PIPE_STAGES-1].free;
      s.rsp_reg[bank].age := 0;
    end;
    for i := PIPE_STAGES-1 to 1 by -1 do
      s.pipe[bank][i] := s.pipe[bank][i-1];
    end;
    undefine s.pipe[bank][0];
    s.pipe[bank][0].valid := false;

    -- issue in read cycles, unless the scrub or the flowlet hold takes the slot
    if s.issue_cycle & !Stalls(stall, bank) then
      BankIssue(bank, ack_next[bank], lkp_next[bank]);
    end;

    -- response credits returned by the egress
    if s.rsp_credit_pulse[bank] then
      if s.rsp_credit[bank] = RSP_CREDITS then
        error "response credit overflow";
      end;
      s.rsp_credit[bank] := s.rsp_credit[bank] + 1;
    end;

    -- requests arriving from the top
    if s.ack_bus[bank].valid & s.lkp_bus[bank].valid then
      error "acknowledgment and lookup reach one bank in one cycle";
    end;
    free := !BankBusy(bank);
    if s.ack_bus[bank].valid then
      if AcksQueued(bank) = QUEUE_DEPTH then
        error "acknowledgment into a full bank queue";
      end;
      BankQueuePush(bank, ACK, s.ack_bus[bank].rank, free);
    end;
    if s.lkp_bus[bank].valid then
      if LookupsQueued(bank) = QUEUE_DEPTH then
        error "lookup into a full bank queue";
      end;
      BankQueuePush(bank, LKP, s.lkp_bus[bank].rank, free);
    end;
  end;
end;


-- Top: hash and dispatch

function OlderOtherStreamWaiting(var other: array[0..INGRESS_DEPTH-1] of ingress_t;
                                 rank: rank_t; bank: bank_t): boolean;
begin
  return exists i: 0..INGRESS_DEPTH-1 do
           other[i].valid & other[i].bank = bank & other[i].rank < rank
         end;
end;

-- An older lookup of the same bank still waits at the top
function OlderLookupSameBank(entry: 0..INGRESS_DEPTH-1): boolean;
begin
  return exists i: 0..INGRESS_DEPTH-1 do
           i < entry & s.lkp_ingress[i].valid & s.lkp_ingress[i].bank = s.lkp_ingress[entry].bank
         end;
end;

procedure Dispatch();
var send_ack: boolean;
    pick: 0..INGRESS_DEPTH;
    bank: bank_t;
begin
  for b: bank_t do
    undefine s.ack_bus[b];
    s.ack_bus[b].valid := false;
    undefine s.lkp_bus[b];
    s.lkp_bus[b].valid := false;
  end;

  send_ack := false;
  if s.ack_ingress[0].valid then
    bank := s.ack_ingress[0].bank;
    send_ack := s.ack_credit[bank] > 0
              & !OlderOtherStreamWaiting(s.lkp_ingress, s.ack_ingress[0].rank, bank);
  end;

  -- The younger of the two lookups goes first when both can, since the older
  -- one has waited and so never found its bank free. A lookup never passes an
  -- older one of its own bank.
  pick := INGRESS_DEPTH;
  for i := INGRESS_DEPTH-1 to 0 by -1 do
    if pick = INGRESS_DEPTH & s.lkp_ingress[i].valid then
      bank := s.lkp_ingress[i].bank;
      if s.lkp_credit[bank] > 0
         & !OlderOtherStreamWaiting(s.ack_ingress, s.lkp_ingress[i].rank, bank)
         & !OlderLookupSameBank(i) then
        pick := i;
      end;
    end;
  end;

  if send_ack then
    bank := s.ack_ingress[0].bank;
    s.ack_credit[bank] := s.ack_credit[bank] - 1;
    s.ack_bus[bank].valid := true;
    s.ack_bus[bank].rank := s.ack_ingress[0].rank;
    for i: 0..INGRESS_DEPTH-2 do
      s.ack_ingress[i] := s.ack_ingress[i+1];
    end;
    undefine s.ack_ingress[INGRESS_DEPTH-1];
    s.ack_ingress[INGRESS_DEPTH-1].valid := false;
  end;
  if pick != INGRESS_DEPTH then
    bank := s.lkp_ingress[pick].bank;
    s.lkp_credit[bank] := s.lkp_credit[bank] - 1;
    s.lkp_bus[bank].valid := true;
    s.lkp_bus[bank].rank := s.lkp_ingress[pick].rank;
    for i: 0..INGRESS_DEPTH-2 do
      if i >= pick then
        s.lkp_ingress[i] := s.lkp_ingress[i+1];
      end;
    end;
    undefine s.lkp_ingress[INGRESS_DEPTH-1];
    s.lkp_ingress[INGRESS_DEPTH-1].valid := false;
  end;
end;

procedure ReturnCredits();
begin
  for b: bank_t do
    if s.ack_credit_pulse[b] then
      if s.ack_credit[b] = QUEUE_DEPTH then
        error "acknowledgment credit overflow";
      end;
      s.ack_credit[b] := s.ack_credit[b] + 1;
    end;
    if s.lkp_credit_pulse[b] then
      if s.lkp_credit[b] = QUEUE_DEPTH then
        error "lookup credit overflow";
      end;
      s.lkp_credit[b] := s.lkp_credit[b] + 1;
    end;
  end;
end;

procedure Push(var fifo: array[0..INGRESS_DEPTH-1] of ingress_t; rank: rank_t; bank: bank_t);
var placed: boolean;
begin
  placed := false;
  for i: 0..INGRESS_DEPTH-1 do
    if !placed & !fifo[i].valid then
      fifo[i].valid := true;
      fifo[i].rank := rank;
      fifo[i].bank := bank;
      placed := true;
    end;
  end;
  assert placed "request accepted while its ready is low";
end;

-- An acknowledgment and a lookup accepted at one edge: the acknowledgment
-- is the older.
procedure Accept(ack: bank_choice_t; lkp: bank_choice_t);
begin
  if ack != 0 then
    Push(s.ack_ingress, Outstanding(), ack - 1);
    s.acks := s.acks + 1;
  end;
  if lkp != 0 then
    Push(s.lkp_ingress, Outstanding(), lkp - 1);
    s.lookups := s.lookups + 1;
  end;
end;


-- One clock cycle

procedure Cycle(ack: bank_choice_t; lkp: bank_choice_t; rsp_ready: boolean; stall: stall_t);
var rsp_credit_next: array[bank_t] of boolean;
    ack_credit_next: array[bank_t] of boolean;
    lkp_credit_next: array[bank_t] of boolean;
begin
  for b: bank_t do
    rsp_credit_next[b] := false;
    ack_credit_next[b] := false;
    lkp_credit_next[b] := false;
  end;

  if rsp_ready & s.output[0].valid then
    Deliver();
  end;
  Egress(rsp_credit_next);
  Banks(stall, ack_credit_next, lkp_credit_next);
  Dispatch();
  ReturnCredits();
  Accept(ack, lkp);

  s.rsp_credit_pulse := rsp_credit_next;
  s.ack_credit_pulse := ack_credit_next;
  s.lkp_credit_pulse := lkp_credit_next;
  s.issue_cycle := !s.issue_cycle;
end;


startstate
begin
  undefine s;
  s.issue_cycle := true;
  s.acks := 0;
  s.lookups := 0;
  for i: 0..INGRESS_DEPTH-1 do
    s.ack_ingress[i].valid := false;
    s.lkp_ingress[i].valid := false;
  end;
  for b: bank_t do
    s.ack_credit[b] := QUEUE_DEPTH;
    s.lkp_credit[b] := QUEUE_DEPTH;
    s.ack_bus[b].valid := false;
    s.lkp_bus[b].valid := false;
    for i: 0..2*QUEUE_DEPTH-1 do
      s.bank_queue[b][i].valid := false;
    end;
    for i: 0..PIPE_STAGES-1 do
      s.pipe[b][i].valid := false;
    end;
    s.rsp_reg[b].valid := false;
    s.rsp_credit[b] := RSP_CREDITS;
    s.ack_credit_pulse[b] := false;
    s.lkp_credit_pulse[b] := false;
    for i: 0..RSP_CREDITS-1 do
      s.egress[b][i].valid := false;
    end;
    s.rsp_credit_pulse[b] := false;
  end;
  for i: 0..OUTPUT_DEPTH-1 do
    s.output[i].valid := false;
  end;
end;


-- Environment: a new acknowledgment and a new lookup for any bank, any
-- rsp_ready, and any bank may lose an issue slot to its scrub or to the
-- flowlet hold. Bank choice 0 is no request.

ruleset ack: bank_choice_t; lkp: bank_choice_t; rsp_ready: boolean; stall: stall_t do
  rule "cycle"
    (ack = 0 | AckReady()) & (lkp = 0 | LookupReady()) & (stall = 0 | s.issue_cycle)
  ==>
  begin
    Cycle(ack, lkp, rsp_ready, stall);
  end;
end;

-- From every state, with no new request, rsp_ready held high and no slot
-- lost, the block must empty and get back every credit within DRAIN_CYCLES.
-- The state is restored afterwards, so this rule only checks. A state before
-- a write cycle reaches one before a read cycle in one such cycle, so only
-- those are checked.
rule "drain"
  s.issue_cycle
==>
var saved: state_t;
begin
  saved := s;
  for i: 1..DRAIN_CYCLES do
    if !Idle() then
      Cycle(0, 0, true, 0);
    end;
  end;
  if !Idle() then
    error "the block does not drain";
  end;
  s := saved;
end;


-- Properties

invariant "acknowledgment credits are conserved"
  forall b: bank_t do
    s.ack_credit[b] + (s.ack_bus[b].valid ? 1 : 0) + AcksQueued(b)
      + (s.ack_credit_pulse[b] ? 1 : 0) = QUEUE_DEPTH
  end;

invariant "lookup credits are conserved"
  forall b: bank_t do
    s.lkp_credit[b] + (s.lkp_bus[b].valid ? 1 : 0) + LookupsQueued(b)
      + (s.lkp_credit_pulse[b] ? 1 : 0) = QUEUE_DEPTH
  end;

invariant "response credits are conserved"
  forall b: bank_t do
    s.rsp_credit[b] + LookupsUnderWay(b) + EgressCount(b)
      + (s.rsp_credit_pulse[b] ? 1 : 0) = RSP_CREDITS
  end;

invariant "every request is held exactly once until it leaves"
  HeldOnce();

cover "an acknowledgment waits at the top for a credit"
  s.ack_ingress[0].valid & s.ack_credit[s.ack_ingress[0].bank] = 0;

cover "a lookup with a credit waits behind an older acknowledgment"
  s.lkp_ingress[0].valid & s.lkp_credit[s.lkp_ingress[0].bank] > 0
  & OlderOtherStreamWaiting(s.ack_ingress, s.lkp_ingress[0].rank, s.lkp_ingress[0].bank);

cover "an acknowledgment with a credit waits behind an older lookup"
  s.ack_ingress[0].valid & s.ack_credit[s.ack_ingress[0].bank] > 0
  & OlderOtherStreamWaiting(s.lkp_ingress, s.ack_ingress[0].rank, s.ack_ingress[0].bank);

cover "a lookup passes an older lookup that can not go"
  s.lkp_ingress[0].valid & s.lkp_ingress[1].valid
  & s.lkp_ingress[0].bank != s.lkp_ingress[1].bank
  & (s.lkp_credit[s.lkp_ingress[0].bank] = 0
     | OlderOtherStreamWaiting(s.ack_ingress, s.lkp_ingress[0].rank, s.lkp_ingress[0].bank))
  & s.lkp_credit[s.lkp_ingress[1].bank] > 0
  & !OlderOtherStreamWaiting(s.ack_ingress, s.lkp_ingress[1].rank, s.lkp_ingress[1].bank);

cover "both lookups can go, and the younger goes first"
  s.lkp_ingress[0].valid & s.lkp_ingress[1].valid
  & s.lkp_ingress[0].bank != s.lkp_ingress[1].bank
  & s.lkp_credit[s.lkp_ingress[0].bank] > 0
  & !OlderOtherStreamWaiting(s.ack_ingress, s.lkp_ingress[0].rank, s.lkp_ingress[0].bank)
  & s.lkp_credit[s.lkp_ingress[1].bank] > 0
  & !OlderOtherStreamWaiting(s.ack_ingress, s.lkp_ingress[1].rank, s.lkp_ingress[1].bank);

cover "a lookup waits in its bank for a response credit"
  exists b: bank_t do
    s.bank_queue[b][0].valid & s.bank_queue[b][0].stream = LKP & s.rsp_credit[b] = 0
  end;

cover "a bank holds both streams"
  exists b: bank_t do AcksQueued(b) > 0 & LookupsQueued(b) > 0 end;

cover "a response has waited the starvation bound"
  Starving();

cover "a free response overtakes an older one"
  exists b: bank_t do
    exists c: bank_t do
      s.egress[b][0].valid & s.egress[c][0].valid & s.egress[b][0].free
      & !s.egress[c][0].free & s.egress[c][0].rank < s.egress[b][0].rank
    end
  end;
