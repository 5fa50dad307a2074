-- Context pipeline of one side, cycle by cycle: SRAM read at C0, update at C1, write at C2

const
  ODUS: 2;
  NMOD: 2;            -- word numbers are kept modulo this
  FCMOD: 4;           -- frame count: markers add one, merges add two
  MAXRUN: 2;          -- marker ops in consecutive cycles before a free slot must come

  -- Rule variants. 1 is the planned pipeline; 0 removes one of its paths.
  BYPASS_C1: 1;       -- 0: no bypass from the op one cycle ahead
  BYPASS_C2: 1;       -- 0: no bypass from the op two cycles ahead, whose write meets the read
  SNAP_AFTER_I2: 1;   -- 0: the position snapshot misses the word in I2 in the same cycle

type
  odu_t: 0..ODUS - 1;
  n_t: 0..NMOD - 1;
  fc_t: 0..FCMOD - 1;
  flags_t: 0..1;

  ctx_t: record
    fc: fc_t;
    nmk: n_t;         -- word number of the last marker
    flags: flags_t;   -- comparator's field
  end;

  kind_t: enum { MARKER, READ, MERGE };

  op_t: record
    valid: boolean;
    kind: kind_t;
    odu: odu_t;
    n: n_t;           -- marker: its word number; comparator op: position snapshot
    flags: flags_t;
    add: 0..1;
    byp: boolean;     -- C0 captured the write of the op two cycles ahead
    bval: ctx_t;
    rdata: ctx_t;     -- SRAM read data, valid in C1
    before: ctx_t;    -- expected context ahead of this op
    since: n_t;       -- expected words since the last marker, for comparator ops
    after: ctx_t;     -- expected context after this op
    newval: ctx_t;    -- C1 result, written in C2
  end;

  req_t: record
    valid: boolean;
    kind: kind_t;
    odu: odu_t;
    flags: flags_t;
    add: 0..1;
  end;

var
  ram: array[odu_t] of ctx_t;
  c1: op_t;
  c2: op_t;
  n: array[odu_t] of n_t;
  since: array[odu_t] of n_t;
  run: 0..MAXRUN;

  -- comparator side
  req: req_t;
  wait: 0..MAXRUN;
  outstanding: 0..2;
  out_odu: array[0..1] of odu_t;

  -- reference context, updated when an op is accepted
  model: array[odu_t] of ctx_t;


procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

function apply(op: op_t; base: ctx_t): ctx_t;
var c: ctx_t;
begin
  c := base;
  switch op.kind
  case MARKER:
    c.fc := (c.fc + 1) % FCMOD;
    c.nmk := op.n;
  case MERGE:
    c.fc := (c.fc + 2 * op.add) % FCMOD;
    c.flags := op.flags;
  case READ:
  end;
  return c;
end;


startstate
begin
  for o: odu_t do
    ram[o].fc := 0;
    ram[o].nmk := 0;
    ram[o].flags := 0;
    model[o] := ram[o];
    n[o] := 0;
    since[o] := 0;
  end;
  clear_op(c1);
  clear_op(c2);
  run := 0;
  undefine req;
  req.valid := false;
  wait := 0;
  outstanding := 0;
  undefine out_odu;
end;


-- One clock cycle. The word in I2 (none, or a word or marker of one ODU) and
-- the comparator's next request are the inputs.

ruleset word: 0..2 * ODUS; newreq: 0..ODUS * 5 do
rule "cycle"
  (word = 0 | (word - 1) % 2 = 0 | run < MAXRUN)
  & (newreq = 0 | !req.valid)
==>
var wodu: odu_t;
    marker: boolean;
    op0: op_t;
    base: ctx_t;
    rsp_ctx: ctx_t;
    rsp_n: n_t;
    rsp_valid: boolean;
    rsp_odu: odu_t;
    nn: array[odu_t] of n_t;
    k: 0..4;
begin
  -- comparator's new request, held until accepted
  if newreq != 0 then
    req.valid := true;
    req.odu := (newreq - 1) / 5;
    k := (newreq - 1) % 5;
    if k = 0 then
      req.kind := READ;
      req.flags := 0;
      req.add := 0;
    else
      req.kind := MERGE;
      req.flags := (k - 1) / 2;
      req.add := (k - 1) % 2;
    end;
  end;

  -- I2: word numbers after this cycle's update
  nn := n;
  marker := false;
  if word != 0 then
    wodu := (word - 1) / 2;
    marker := (word - 1) % 2 = 1;
    nn[wodu] := (n[wodu] + 1) % NMOD;
    if marker then
      since[wodu] := 0;
    else
      since[wodu] := (since[wodu] + 1) % NMOD;
    end;
  end;

  -- C0: a marker op, else the comparator's op in a free slot
  clear_op(op0);
  if marker then
    op0.valid := true;
    op0.kind := MARKER;
    op0.odu := wodu;
    op0.n := nn[wodu];
    op0.flags := 0;
    op0.add := 0;
    run := run + 1;
  else
    run := 0;
    if req.valid then
      op0.valid := true;
      op0.kind := req.kind;
      op0.odu := req.odu;
      if SNAP_AFTER_I2 = 1 then
        op0.n := nn[req.odu];
      else
        op0.n := n[req.odu];
      end;
      op0.since := since[req.odu];
      op0.flags := req.flags;
      op0.add := req.add;
      req.valid := false;
      undefine req.kind;
      undefine req.odu;
      undefine req.flags;
      undefine req.add;
      assert outstanding < 2 "comparator has two ops in flight at most";
      out_odu[outstanding] := op0.odu;
      outstanding := outstanding + 1;
    end;
  end;
  if req.valid then
    assert wait < MAXRUN "comparator op starved";
    wait := wait + 1;
  else
    wait := 0;
  end;
  if op0.valid then
    op0.byp := false;
    if BYPASS_C2 = 1 & c2.valid then
      if c2.odu = op0.odu then
        op0.byp := true;
        op0.bval := c2.newval;
      end;
    end;
    op0.before := model[op0.odu];
    op0.after := apply(op0, model[op0.odu]);
    if op0.kind != READ then
      model[op0.odu] := op0.after;
    end;

    -- the read is registered at the edge and sees the SRAM before this
    -- cycle's write, as a read during a write to one address does
    op0.rdata := ram[op0.odu];
  end;

  -- C1: newest context from the SRAM or the bypass, then the update
  rsp_valid := false;
  if c1.valid then
    base := c1.rdata;
    if c1.byp then
      base := c1.bval;
    end;
    if BYPASS_C1 = 1 & c2.valid then
      if c2.odu = c1.odu then
        base := c2.newval;
      end;
    end;
    c1.newval := apply(c1, base);
    if c1.kind != MARKER then
      rsp_valid := true;
      rsp_odu := c1.odu;
      rsp_ctx := base;
      rsp_n := c1.n;
      assert rsp_ctx = c1.before "comparator snapshot misses an op ahead of it";
      assert (rsp_n + NMOD - rsp_ctx.nmk) % NMOD = c1.since "position snapshot and context disagree";
    end;
  end;

  -- C2: write
  if c2.valid then
    assert c2.newval = c2.after "context update lost";
    -- a read-only op writes its context back unchanged
    ram[c2.odu] := c2.newval;
  end;

  -- response to the comparator, one per accepted op and in order
  if rsp_valid then
    if outstanding = 0 then
      error "response without an op in flight";
    end;
    assert out_odu[0] = rsp_odu "response for another ODU";
    if outstanding = 2 then
      out_odu[0] := out_odu[1];
    end;
    undefine out_odu[outstanding - 1];
    outstanding := outstanding - 1;
  end;

  -- pipeline advances, keeping only what the next stage reads
  n := nn;
  c2 := c1;
  if c2.valid then
    undefine c2.n;
    undefine c2.flags;
    undefine c2.add;
    undefine c2.byp;
    undefine c2.bval;
    undefine c2.rdata;
    undefine c2.before;
    undefine c2.since;
  end;
  c1 := op0;
end;
end;
