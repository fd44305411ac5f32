-- ============================================================================
-- pipeline.m : cycle-level model of the read pipeline and ring
-- ============================================================================

-- One rule firing is one clock cycle. The writer and the lanes are free to
-- act or wait in every cycle; the scheduler, the SRAM access and the release
-- path follow the fixed timing. Sizes match the message-level model.
--
-- The writer sends the limbs of a block from the last down to 0, so the first
-- beat of a block rewrites the words that the lanes read last. Any order
-- multiplies the states by about five and takes longer than the run allows.

const
  LANES         : 2;
  LIMBS         : 3;
  BANKS         : 4;
  RING          : 2;
  OLDEST_FIRST  : false;
  WRITE_STAGE   : 1;
  READ_STAGE    : 1;
  READ_STAGES   : 6;
  CREDIT_STAGES : 2;
  ANY_LIMB_ORDER : false;
  STALL_LIMIT   : 5;

type
  lane_t   : 0..LANES-1;
  coef_t   : 0..LANES-1;
  limb_t   : 0..LIMBS-1;
  offer_t  : 0..LIMBS;
  buf_t    : 0..1;
  bank_t   : 0..BANKS-1;
  addr_t   : 0..3;
  seq_t    : 0..3;
  entry_t  : 0..RING-1;
  count_t  : 0..LIMBS;
  owed_t   : 0..RING;
  wstage_t : 0..1;
  rstage_t : 0..READ_STAGES-1;
  cstage_t : 0..CREDIT_STAGES-1;
  stall_t  : 0..STALL_LIMIT+1;

  word_t : record
    seq  : seq_t;
    coef : coef_t;
    limb : limb_t;
  end;

  -- before the SRAM access a read holds its buffer and limb, after it the word
  read_t : record
    valid : boolean;
    buf   : buf_t;
    limb  : limb_t;
    word  : word_t;
  end;

  write_t : record
    valid : boolean;
    seq   : seq_t;
    limb  : limb_t;
  end;

var
  -- writer and write staging
  wseq  : seq_t;
  wsent : array [limb_t] of boolean;
  stg   : write_t;

  -- scheduler
  count  : array [buf_t] of count_t;
  oldest : buf_t;
  rot    : lane_t;
  pbuf   : array [lane_t] of buf_t;
  plimb  : array [lane_t] of limb_t;
  passed : array [lane_t] of array [buf_t] of boolean;
  owed   : array [lane_t] of owed_t;

  -- pipelines
  wpipe : array [wstage_t] of write_t;
  rpipe : array [lane_t] of array [rstage_t] of read_t;
  fpipe : array [lane_t] of array [cstage_t] of boolean;

  -- banks
  mem : array [bank_t] of array [addr_t] of word_t;

  -- lane register files
  rf       : array [lane_t] of array [entry_t] of word_t;
  fill     : array [lane_t] of entry_t;
  use      : array [lane_t] of entry_t;
  expseq   : array [lane_t] of seq_t;
  explimb  : array [lane_t] of limb_t;
  operand  : array [lane_t] of entry_t;
  operword : array [lane_t] of word_t;

  -- cycles without a grant or an issue while the writer and lanes are eager
  stall : stall_t;

-- ----------------------------------------------------------------------------
-- functions
-- ----------------------------------------------------------------------------

function full(b : buf_t) : boolean;
begin
  return count[b] = LIMBS;
end;

function requesting(k : lane_t) : boolean;
begin
  return full(pbuf[k]) & !passed[k][pbuf[k]] & owed[k] < RING;
end;

function read_bank(k : lane_t; l : limb_t) : bank_t;
begin
  return (2 * k + l) % BANKS;
end;

function write_bank(c : coef_t; l : limb_t) : bank_t;
begin
  return (2 * c + l) % BANKS;
end;

-- ----------------------------------------------------------------------------
-- clock cycle
-- ----------------------------------------------------------------------------

ruleset offer : offer_t; issue0 : boolean; issue1 : boolean do
  rule "clock"
    offer = LIMBS | !wsent[offer]
    & (ANY_LIMB_ORDER | forall i : limb_t do i <= offer | wsent[i] endforall)
  ==>
  var
    wbusy   : array [bank_t] of boolean;
    edge    : array [bank_t] of boolean;
    request : array [lane_t] of boolean;
    grant   : array [lane_t] of boolean;
    issue   : array [lane_t] of boolean;
    wgrant  : boolean;
    wb      : buf_t;
    bank    : bank_t;
    other   : lane_t;
    landed  : write_t;
    sampled : read_t;
  begin

    -- requests from this cycle's state
    for k : lane_t do
      request[k] := requesting(k);
    endfor;
    issue[0] := issue0 & !isundefined(rf[0][use[0]].seq);
    issue[1] := issue1 & !isundefined(rf[1][use[1]].seq);

    -- write first
    for b : bank_t do
      wbusy[b] := false;
      edge[b] := false;
    endfor;
    wgrant := stg.valid & !full(stg.seq % 2);
    if wgrant then
      for c : coef_t do
        wbusy[write_bank(c, stg.limb)] := true;
      endfor;
    endif;

    -- reads on the other banks
    for k : lane_t do
      grant[k] := request[k] & !wbusy[read_bank(k, plimb[k])];
      other := (k + 1) % LANES;
      if grant[k] & request[other]
         & read_bank(other, plimb[other]) = read_bank(k, plimb[k]) then
        if OLDEST_FIRST & pbuf[k] != pbuf[other] then
          grant[k] := pbuf[k] = oldest;
        else
          grant[k] := k = rot;
        endif;
      endif;
    endfor;

    -- SRAM access at the end of the cycle
    landed := wpipe[WRITE_STAGE];
    if landed.valid then
      for c : coef_t do
        edge[write_bank(c, landed.limb)] := true;
      endfor;
    endif;
    for k : lane_t do
      sampled := rpipe[k][READ_STAGE];
      if sampled.valid then
        bank := read_bank(k, sampled.limb);
        assert !edge[bank] "two accesses to one bank at one edge";
        edge[bank] := true;
        rpipe[k][READ_STAGE].word := mem[bank][sampled.buf * 2 + k];
        undefine rpipe[k][READ_STAGE].buf;
        undefine rpipe[k][READ_STAGE].limb;
      endif;
    endfor;
    if landed.valid then
      for c : coef_t do
        mem[write_bank(c, landed.limb)][(landed.seq % 2) * 2 + c].seq := landed.seq;
        mem[write_bank(c, landed.limb)][(landed.seq % 2) * 2 + c].coef := c;
        mem[write_bank(c, landed.limb)][(landed.seq % 2) * 2 + c].limb := landed.limb;
      endfor;
    endif;

    -- lane operand reads, then register-file writes of the same edge
    for k : lane_t do
      if !isundefined(operand[k]) then
        assert rf[k][operand[k]] = operword[k] "entry overwritten before its last use";
        undefine rf[k][operand[k]];
        undefine operand[k];
        undefine operword[k];
      endif;
      if rpipe[k][READ_STAGES-1].valid then
        sampled := rpipe[k][READ_STAGES-1];
        assert !isundefined(sampled.word.seq) "read returned a word never written";
        assert sampled.word.seq = expseq[k] "read returned a word of another block";
        assert sampled.word.coef = k & sampled.word.limb = explimb[k]
          "read returned a word out of order";
        assert isundefined(rf[k][fill[k]].seq) "entry overwritten before its last use";
        rf[k][fill[k]] := sampled.word;
        fill[k] := (fill[k] + 1) % RING;
        if explimb[k] = LIMBS-1 then
          explimb[k] := 0;
          expseq[k] := (expseq[k] + 1) % 4;
        else
          explimb[k] := explimb[k] + 1;
        endif;
      endif;
    endfor;

    -- last use: the operand is read one edge after the issue
    for k : lane_t do
      if issue[k] then
        operand[k] := use[k];
        operword[k] := rf[k][use[k]];
        use[k] := (use[k] + 1) % RING;
      endif;
    endfor;

    -- release path, counted by the scheduler at its last stage
    for k : lane_t do
      if fpipe[k][CREDIT_STAGES-1] then
        owed[k] := owed[k] - 1;
      endif;
      for s := CREDIT_STAGES-1 to 1 by -1 do
        fpipe[k][s] := fpipe[k][s-1];
      endfor;
      fpipe[k][0] := issue[k];
    endfor;

    -- read pipeline shift and new grants
    for k : lane_t do
      for s := READ_STAGES-1 to 1 by -1 do
        rpipe[k][s] := rpipe[k][s-1];
      endfor;
      undefine rpipe[k][0];
      rpipe[k][0].valid := false;
      if grant[k] then
        rpipe[k][0].valid := true;
        rpipe[k][0].buf := pbuf[k];
        rpipe[k][0].limb := plimb[k];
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

    -- write pipeline shift and block count
    wpipe[1] := wpipe[0];
    undefine wpipe[0];
    wpipe[0].valid := false;
    if wgrant then
      wpipe[0] := stg;
      wb := stg.seq % 2;
      count[wb] := count[wb] + 1;
      undefine stg;
      stg.valid := false;
    endif;

    -- release at the end of the cycle of the last grant
    for b : buf_t do
      if full(b) & forall k : lane_t do passed[k][b] endforall then
        count[b] := 0;
        oldest := 1 - oldest;
        for k : lane_t do
          passed[k][b] := false;
        endfor;
      endif;
    endfor;

    rot := (rot + 1) % LANES;

    -- progress watchdog
    if offer < LIMBS & issue0 & issue1
       & !(wgrant | grant[0] | grant[1] | issue[0] | issue[1]) then
      stall := stall + 1;
    else
      stall := 0;
    endif;

    -- writer hands over a beat
    if !stg.valid & offer < LIMBS then
      stg.valid := true;
      stg.seq := wseq;
      stg.limb := offer;
      wsent[offer] := true;
      if forall i : limb_t do wsent[i] endforall then
        wseq := (wseq + 1) % 4;
        for i : limb_t do
          wsent[i] := false;
        endfor;
      endif;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- reset state
-- ----------------------------------------------------------------------------

startstate
begin
  wseq := 0;
  for i : limb_t do
    wsent[i] := false;
  endfor;
  stg.valid := false;
  for b : buf_t do
    count[b] := 0;
  endfor;
  oldest := 0;
  rot := 0;
  stall := 0;
  for s : wstage_t do
    wpipe[s].valid := false;
  endfor;
  for k : lane_t do
    pbuf[k] := 0;
    plimb[k] := 0;
    owed[k] := 0;
    fill[k] := 0;
    use[k] := 0;
    expseq[k] := 0;
    explimb[k] := 0;
    for b : buf_t do
      passed[k][b] := false;
    endfor;
    for s : rstage_t do
      rpipe[k][s].valid := false;
    endfor;
    for s : cstage_t do
      fpipe[k][s] := false;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- properties
-- ----------------------------------------------------------------------------

-- A deadlocked state makes no progress however eagerly the writer and the
-- lanes act, so a long enough eager run without progress is reported.
invariant "no deadlock: an eager cycle makes progress within STALL_LIMIT"
  stall <= STALL_LIMIT;

-- The closest approach of the hazard: a word is rewritten from the cycle
-- after the grant of its own last read.
cover "a word rewritten in the cycle after its last read"
  wpipe[0].valid & count[wpipe[0].seq % 2] = 1
  & exists k : lane_t do
      rpipe[k][1].valid & !isundefined(rpipe[k][1].buf)
      & rpipe[k][1].buf = wpipe[0].seq % 2 & rpipe[k][1].limb = wpipe[0].limb
    endexists;
