-- ============================================================================
-- buffers.m : message-level model of the block-buffer protocol
-- ============================================================================

-- Two lanes of one read port each share one group of two coefficients, so
-- lane k always reads coefficient k. With two limbs the two lanes would never
-- meet on a bank, so the block has three limbs: lane 0 reads banks 0, 1, 2
-- and lane 1 reads banks 2, 3, 0.

const
  LANES           : 2;
  LIMBS           : 3;
  BANKS           : 4;
  RING            : 2;
  OLDEST_FIRST    : false;
  MAX_WAIT        : 3;
  EARLY_RELEASE   : false;
  CONFIG_ANYWHERE : false;
  CREDIT_BARRIER  : true;
  ANY_LIMB_ORDER  : true;

type
  lane_t  : 0..LANES-1;
  coef_t  : 0..LANES-1;
  limb_t  : 0..LIMBS-1;
  buf_t   : 0..1;
  bank_t  : 0..BANKS-1;
  addr_t  : 0..3;
  seq_t   : 0..3;
  entry_t : 0..RING-1;
  count_t : 0..LIMBS;
  owed_t  : 0..RING;
  wait_t  : 0..MAX_WAIT+1;
  slot_t  : 0..1;
  fill_t  : 0..2;

  word_t : record
    seq    : seq_t;
    coef   : coef_t;
    limb   : limb_t;
    unread : boolean;
  end;

  beat_t : record
    config : boolean;
    seq    : seq_t;
    limb   : limb_t;
  end;

var
  -- writer
  wseq    : seq_t;
  wsent   : array [limb_t] of boolean;
  wconfig : boolean;

  -- input queue and write staging
  inq      : array [slot_t] of beat_t;
  incount  : fill_t;
  stg      : array [slot_t] of beat_t;
  stgcount : fill_t;

  -- block state
  count  : array [buf_t] of count_t;
  oldest : buf_t;

  -- read ports
  pbuf    : array [lane_t] of buf_t;
  plimb   : array [lane_t] of limb_t;
  passed  : array [lane_t] of array [buf_t] of boolean;
  owed    : array [lane_t] of owed_t;
  wait    : array [lane_t] of wait_t;
  rot     : lane_t;
  refused : boolean;

  -- banks
  mem : array [bank_t] of array [addr_t] of word_t;

  -- lanes
  rf      : array [lane_t] of array [entry_t] of word_t;
  fill    : array [lane_t] of entry_t;
  use     : array [lane_t] of entry_t;
  expseq  : array [lane_t] of seq_t;
  explimb : array [lane_t] of limb_t;
  credit  : array [lane_t] of owed_t;

-- ----------------------------------------------------------------------------
-- functions
-- ----------------------------------------------------------------------------

function full(b : buf_t) : boolean;
begin
  return count[b] = LIMBS;
end;

function read_bank(k : lane_t) : bank_t;
begin
  return (2 * k + plimb[k]) % BANKS;
end;

function write_bank(c : coef_t; l : limb_t) : bank_t;
begin
  return (2 * c + l) % BANKS;
end;

function requesting(k : lane_t) : boolean;
begin
  return full(pbuf[k]) & !passed[k][pbuf[k]] & owed[k] < RING;
end;

function write_ready() : boolean;
begin
  return stgcount > 0 & !full(stg[0].seq % 2);
end;

function lane_idle(k : lane_t) : boolean;
begin
  return forall e : entry_t do isundefined(rf[k][e].seq) endforall;
end;

-- A port counts as past the end of a buffer once its last read is granted.
-- The broken variant counts it one read early.
function done_with(k : lane_t; b : buf_t) : boolean;
begin
  if EARLY_RELEASE then
    return passed[k][b] | (pbuf[k] = b & plimb[k] = LIMBS-1 & full(b));
  endif;
  return passed[k][b];
end;

procedure push_input(config : boolean; seq : seq_t; l : limb_t);
begin
  inq[incount].config := config;
  if !config then
    inq[incount].seq := seq;
    inq[incount].limb := l;
  endif;
  incount := incount + 1;
end;

procedure pop_input();
begin
  if incount = 2 then
    inq[0] := inq[1];
  endif;
  incount := incount - 1;
  undefine inq[incount];
end;

procedure pop_staging();
begin
  if stgcount = 2 then
    stg[0] := stg[1];
  endif;
  stgcount := stgcount - 1;
  undefine stg[stgcount];
end;

-- ----------------------------------------------------------------------------
-- writer
-- ----------------------------------------------------------------------------

ruleset l : limb_t do
  rule "writer sends a data beat"
    incount < 2 & !wsent[l]
    & (ANY_LIMB_ORDER | forall i : limb_t do i >= l | wsent[i] endforall)
  ==>
  begin
    push_input(false, wseq, l);
    wsent[l] := true;
    wconfig := false;
    if forall i : limb_t do wsent[i] endforall then
      wseq := (wseq + 1) % 4;
      for i : limb_t do
        wsent[i] := false;
      endfor;
    endif;
  end;
endruleset;

-- A configuration beat is allowed only between blocks. The variant that
-- lifts the rule shows the stall of the barrier.
rule "writer sends a configuration beat"
  incount < 2 & !wconfig
  & (CONFIG_ANYWHERE | forall i : limb_t do !wsent[i] endforall)
==>
begin
  push_input(true, 0, 0);
  wconfig := true;
end;

-- ----------------------------------------------------------------------------
-- top input queue
-- ----------------------------------------------------------------------------

rule "data beat enters the write staging"
  incount > 0 & !inq[0].config & stgcount < 2
==>
begin
  stg[stgcount] := inq[0];
  stgcount := stgcount + 1;
  pop_input();
end;

rule "configuration beat passes the barrier"
  incount > 0 & inq[0].config
  & stgcount = 0 & count[0] = 0 & count[1] = 0
  & (forall k : lane_t do lane_idle(k) endforall)
  & (!CREDIT_BARRIER | forall k : lane_t do credit[k] = 0 endforall)
==>
begin
  pop_input();

  -- settings write realigns every port
  for k : lane_t do
    pbuf[k] := oldest;
    plimb[k] := 0;
    owed[k] := 0;
    for b : buf_t do
      passed[k][b] := false;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- scheduler cycle
-- ----------------------------------------------------------------------------

-- The rotation count rises every cycle. Two cycles of the rule are adjacent
-- clock cycles only when a read was refused in the first, because a refused
-- port asks again at once; otherwise idle cycles may pass and rot is free.
ruleset r : lane_t do
  rule "scheduler cycle"
    (write_ready() | exists k : lane_t do requesting(k) endexists)
    & (!refused | r = (rot + 1) % LANES)
  ==>
  var
    wbusy   : array [bank_t] of boolean;
    request : array [lane_t] of boolean;
    grant   : array [lane_t] of boolean;
    any     : boolean;
    wb      : buf_t;
    wl      : limb_t;
    bank    : bank_t;
    addr    : addr_t;
    other   : lane_t;
    word    : word_t;
  begin
    for bank_index : bank_t do
      wbusy[bank_index] := false;
    endfor;
    for k : lane_t do
      request[k] := requesting(k);
    endfor;

    -- write first
    if write_ready() then
      wb := stg[0].seq % 2;
      wl := stg[0].limb;
      for c : coef_t do
        bank := write_bank(c, wl);
        addr := wb * 2 + c;
        assert isundefined(mem[bank][addr].unread) | !mem[bank][addr].unread
          "write lands on an unread word";
        mem[bank][addr].seq := stg[0].seq;
        mem[bank][addr].coef := c;
        mem[bank][addr].limb := wl;
        mem[bank][addr].unread := true;
        wbusy[bank] := true;
      endfor;
      count[wb] := count[wb] + 1;
      pop_staging();
    endif;

    -- reads take the other banks
    for k : lane_t do
      grant[k] := request[k] & !wbusy[read_bank(k)];
      other := (k + 1) % LANES;
      if grant[k] & request[other] & read_bank(other) = read_bank(k) then
        if OLDEST_FIRST & pbuf[k] != pbuf[other] then
          grant[k] := pbuf[k] = oldest;
        else
          grant[k] := k = r;
        endif;
      endif;
    endfor;

    -- granted reads
    for k : lane_t do
      if grant[k] then
        assert full(pbuf[k]) "read of a buffer that is not full";
        bank := read_bank(k);
        addr := pbuf[k] * 2 + k;
        word := mem[bank][addr];
        assert !isundefined(word.unread) & word.unread "word read twice";
        mem[bank][addr].unread := false;
        assert isundefined(rf[k][fill[k]].seq) "register-file entry overwritten";
        rf[k][fill[k]] := word;
        fill[k] := (fill[k] + 1) % RING;
        owed[k] := owed[k] + 1;
        if plimb[k] = LIMBS-1 then
          passed[k][pbuf[k]] := true;
          pbuf[k] := 1 - pbuf[k];
          plimb[k] := 0;
        else
          plimb[k] := plimb[k] + 1;
        endif;
      endif;
    endfor;

    -- wait counts
    any := false;
    for k : lane_t do
      if request[k] & !grant[k] then
        wait[k] := wait[k] + 1;
        any := true;
      else
        wait[k] := 0;
      endif;
    endfor;

    -- release
    for b : buf_t do
      if full(b) & forall k : lane_t do done_with(k, b) endforall then
        assert b = oldest "newer buffer released first";
        count[b] := 0;
        oldest := 1 - oldest;
        for k : lane_t do
          passed[k][b] := false;
        endfor;
      endif;
    endfor;

    refused := any;
    if any then
      rot := r;
    else
      undefine rot;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- lanes
-- ----------------------------------------------------------------------------

ruleset k : lane_t do
  rule "lane uses and releases its oldest entry"
    !isundefined(rf[k][use[k]].seq)
  ==>
  begin
    assert rf[k][use[k]].seq = expseq[k] "word of another block";
    assert rf[k][use[k]].coef = k "word of another coefficient";
    assert rf[k][use[k]].limb = explimb[k] "word out of order";
    undefine rf[k][use[k]];
    use[k] := (use[k] + 1) % RING;
    credit[k] := credit[k] + 1;
    if explimb[k] = LIMBS-1 then
      explimb[k] := 0;
      expseq[k] := (expseq[k] + 1) % 4;
    else
      explimb[k] := explimb[k] + 1;
    endif;
  end;

  rule "release reaches the scheduler"
    credit[k] > 0
  ==>
  begin
    assert owed[k] > 0 "release that the scheduler does not expect";
    credit[k] := credit[k] - 1;
    owed[k] := owed[k] - 1;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- reset state
-- ----------------------------------------------------------------------------

startstate
begin
  wseq := 0;
  wconfig := false;
  for i : limb_t do
    wsent[i] := false;
  endfor;
  incount := 0;
  stgcount := 0;
  for b : buf_t do
    count[b] := 0;
  endfor;
  oldest := 0;
  refused := false;
  for k : lane_t do
    pbuf[k] := 0;
    plimb[k] := 0;
    owed[k] := 0;
    wait[k] := 0;
    fill[k] := 0;
    use[k] := 0;
    expseq[k] := 0;
    explimb[k] := 0;
    credit[k] := 0;
    for b : buf_t do
      passed[k][b] := false;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- properties
-- ----------------------------------------------------------------------------

invariant "refused read waits at most MAX_WAIT cycles"
  forall k : lane_t do wait[k] <= MAX_WAIT endforall;

invariant "released count never passes the grants"
  forall k : lane_t do credit[k] <= owed[k] endforall;

liveness "the writer reaches the start of block 0 again"
  wseq = 0 & forall i : limb_t do !wsent[i] endforall;

cover "read waits 1 cycle"  exists k : lane_t do wait[k] = 1 endexists;
cover "read waits 2 cycles" exists k : lane_t do wait[k] = 2 endexists;
cover "read waits 3 cycles" exists k : lane_t do wait[k] = 3 endexists;
cover "lanes read different buffers"
  pbuf[0] != pbuf[1] & requesting(0) & requesting(1) & read_bank(0) = read_bank(1);
