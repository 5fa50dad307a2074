-- Slot-buffer ordering of one ODU: two writers, the egress reader, comparator visits, switches and the bank's merge

const
  SLOTS: 1;
  RING: 5;
  FILL: 1;
  LONG_LIMIT: 3;
  DMAX: 4;
  DSTART: 4;
  WMOD: 3 * RING * SLOTS;
  QDEPTH: 4;
  BSPAN: 2 * SLOTS;
  DISTURB: 0;
  SWITCHES: 2;
  SWMAX: 2 * DMAX * SLOTS + SLOTS;

  -- Rule variants. The values set here are the rules the specification adopts.
  -- Each comment names the others: the rule as first written, or a broken one
  -- that shows the checks catch it.
  WINDOW_RULE: 2;     -- 1: ring-index window; 2: also ahead by word number; 0: no window
  LINE_MERGE: 1;      -- 0: a write's line read ignores a pending write-back
  SEED_RULE: 2;       -- 0: a seed always applies; 1: dropped unless aligned and unseeded; 2: and of the same alignment
  FIRST_RULE: 1;      -- 0: no seed while both copies are aligned; 1: the selected one is seeded
  READER_RULE: 1;     -- 0: round rule and stall count; 1: rank sequence and copy guard
  STALL_RULE: 0;      -- 1: a stall is granted only while the last one is used (reader rule 0)
  LONG_RULE: 1;       -- 0: delay from the two snapshots; 1: one-cycle sample with a word of margin
  GUARD_RULE: 1;      -- 1: the unselected copy of a hitless pair guards the reader; 0: it does not
  GAPS: 1;            -- 1: a copy may miss GAP_ROUNDS rounds of its slots
  GAP_ROUNDS: 1;
  SLIPS: 1;           -- 1: a copy may lose one round of words, found at its next marker
  LOSSES: 1;          -- 1: a copy may fall out of multiframe

type
  side_t: 0..1;
  word_t: 0..WMOD - 1;
  sword_t: -WMOD..WMOD;
  wide_t: -4 * WMOD..4 * WMOD;
  rank_t: 0..SLOTS - 1;
  round_t: 0..RING - 1;
  addr_t: 0..RING;
  fver_t: 0..2;

  label_t: record
    ok: boolean;
    truth: word_t;
    copy: side_t;
  end;

  entry_t: record
    rank: rank_t;
    addr: addr_t;
    foreign: boolean;
    lab: label_t;
    fver: fver_t;
    done: boolean;
    olab: label_t;
    ofver: fver_t;
  end;

  snap_t: record
    pos: word_t;
    aligned: boolean;
    seeded: boolean;
    mkoff: word_t;
    epoch: boolean;
    rn: word_t;
  end;

var
  -- slot calendar
  order: array[0..2] of 0..2;
  turn: 0..3;
  tick_rank: rank_t;
  idle: array[side_t] of 0..GAP_ROUNDS * SLOTS;
  budget: 0..DISTURB;
  requests: 0..SWITCHES;

  -- streams and ingress positions
  pos: array[side_t] of word_t;
  off: array[side_t] of word_t;
  mkoff: array[side_t] of word_t;
  aligned: array[side_t] of boolean;
  seeded: array[side_t] of boolean;
  epoch: array[side_t] of boolean;

  -- bank
  mem: array[rank_t] of array[round_t] of label_t;
  fmem: array[rank_t] of fver_t;
  fexp: array[rank_t] of fver_t;
  fbusy: boolean;
  q: array[0..QDEPTH - 1] of entry_t;
  qn: 0..QDEPTH;
  qdone: 0..2;

  -- egress reader
  rd_valid: boolean;
  rpos: word_t;
  rn: word_t;
  stall: boolean;

  -- comparator
  snapped: array[side_t] of boolean;
  snap: array[side_t] of snap_t;
  visited: boolean;
  stall_words: 0..SWMAX;
  hitless: boolean;
  permit: array[side_t] of boolean;

  -- arbiter
  sel: side_t;
  pending: boolean;
  new_sel: side_t;
  bnd: word_t;
  passed: array[side_t] of boolean;

  -- egress checker: the last boundary the reader has not yet passed, and the
  -- copy expected before it
  armed: boolean;
  arm_at: word_t;
  gsel: side_t;
  gb_valid: boolean;
  gb: word_t;
  gb_new: side_t;


-- word numbers

function wrap(x: wide_t): word_t;
begin
  return ((x % WMOD) + WMOD) % WMOD;
end;

function sdiff(a: word_t; b: word_t): sword_t;
var w: word_t;
begin
  w := wrap(a - b);
  if w >= WMOD / 2 then
    return w - WMOD;
  end;
  return w;
end;

function round_of(n: word_t): round_t;
begin
  return (n / SLOTS) % RING;
end;

function rank_of(n: word_t): rank_t;
begin
  return n % SLOTS;
end;

-- next word after n in rank p, by the round rule
function nextpos(n: word_t; p: rank_t): word_t;
var last: rank_t;
begin
  last := rank_of(n);
  if p > last then
    return wrap(n + p - last);
  end;
  return wrap(n + SLOTS - last + p);
end;

function other(x: side_t): side_t;
begin
  return 1 - x;
end;

function reader_n(): word_t;
begin
  if READER_RULE = 0 then
    return rn;
  end;
  return rpos;
end;


-- bank lines: rank 0 starts its ring on an even word, rank 1 on an odd one,
-- and the odd ring length leaves one line shared with the neighbouring ring

function bpar(r: rank_t): addr_t;
begin
  return r % 2;
end;

function faddr(r: rank_t): addr_t;
begin
  if bpar(r) = 0 then
    return RING;
  end;
  return 0;
end;

function partner(a: addr_t): addr_t;
begin
  if a % 2 = 0 then
    return a + 1;
  end;
  return a - 1;
end;

-- egress read, served from the youngest queued write of the word
function egress_read(r: rank_t; a: addr_t): label_t;
var lab: label_t;
    hit: boolean;
begin
  hit := false;
  for i: 0..QDEPTH - 1 do
    if i < qn then
      if !q[i].foreign & q[i].rank = r & q[i].addr = a then
        lab := q[i].lab;
        hit := true;
      end;
    end;
  end;
  if hit then
    return lab;
  end;
  return mem[r][a - bpar(r)];
end;

function shared_line_busy(r: rank_t): boolean;
begin
  for i: 0..QDEPTH - 1 do
    if i < qn then
      if !q[i].foreign & q[i].rank = r & partner(q[i].addr) = faddr(r) then
        return true;
      end;
    end;
  end;
  return false;
end;


-- sides

function in_service(x: side_t): boolean;
begin
  return aligned[x] & seeded[x];
end;

function role(x: side_t): boolean;
begin
  if pending & passed[x] then
    return new_sel = x;
  end;
  return sel = x;
end;

-- A word may leave once every copy that guards the reader has taken it: the
-- selected copy, the new one of a pending switch, and both while hitless. The
-- RTL leaves out the last (GUARD_RULE = 0).
function guard_ok(w: word_t): boolean;
begin
  for g: side_t do
    if in_service(g) & (g = sel | pending | (hitless & GUARD_RULE = 1)) then
      if sdiff(pos[g], w) < 0 then
        return false;
      end;
    end;
  end;
  return true;
end;


-- checker

procedure disarm();
begin
  armed := false;
  undefine arm_at;
  undefine gsel;
end;

procedure drop_if_expected(x: side_t);
begin
  if x = sel | (pending & x = new_sel) then
    disarm();
  end;
end;

function expected_copy(n: word_t): side_t;
begin
  if gb_valid then
    if sdiff(n, gb) >= 0 then
      return gb_new;
    end;
  end;
  return gsel;
end;

-- every word read by the reader goes through here
procedure check_egress(lab: label_t; step_ok: boolean);
var c: side_t;
begin
  if !isundefined(arm_at) then
    if sdiff(rpos, arm_at) >= 1 then
      armed := true;
      undefine arm_at;
    end;
  end;
  if armed then
    c := expected_copy(rpos);
    if !in_service(c) | off[c] != mkoff[c] then
      disarm();
    end;
  end;
  if armed then
    assert step_ok "reader word count differs from its ring position";
    assert lab.ok "egress got a word no copy wrote";
    assert lab.truth = rpos "egress word lost or repeated";
    assert lab.copy = c "egress word from the unselected copy";
  end;
  if gb_valid then
    if sdiff(rpos, gb) >= 0 then
      if !isundefined(gsel) then
        gsel := gb_new;
      end;
      gb_valid := false;
      undefine gb;
      undefine gb_new;
    end;
  end;
end;


-- alignment

procedure lose_alignment(x: side_t);
begin
  drop_if_expected(x);
  aligned[x] := false;
  seeded[x] := false;
  if SEED_RULE = 2 then
    epoch[x] := !epoch[x];
  end;
  undefine mkoff[x];
end;


-- reader load from side x, for a seed, a re-centre or an immediate switch

procedure load_reader(x: side_t; counted: boolean);
begin
  if armed & !counted then
    error "reader moved outside a counted hit";
  end;
  rpos := wrap(pos[x] - FILL * SLOTS);
  if READER_RULE = 0 then
    rn := rpos;
  end;
  rd_valid := true;
  disarm();
  gb_valid := false;
  undefine gb;
  undefine gb_new;
  if x = sel & in_service(x) & off[x] = mkoff[x] then
    arm_at := pos[x];
    gsel := sel;
    if pending then
      gb_valid := true;
      gb := bnd;
      gb_new := new_sel;
    end;
  end;
end;


-- seeds

function seed_taken(x: side_t; sx: snap_t): boolean;
begin
  if aligned[x] & !seeded[x] & (SEED_RULE < 2 | epoch[x] = sx.epoch) then
    return true;
  end;
  if SEED_RULE = 0 then
    error "seed for a side that is not aligned and unseeded";
  end;
  return false;
end;

-- The first copy defines the common numbering. Its marker offset becomes zero
-- and every stored word is marked stale, because the labels are renumbered.
procedure seed_first(x: side_t);
var sh: word_t;
begin
  sh := mkoff[x];
  for s: side_t do
    off[s] := wrap(off[s] - sh);
    if aligned[s] then
      mkoff[s] := wrap(mkoff[s] - sh);
    end;
  end;
  for r: rank_t do
    for i: round_t do
      mem[r][i].ok := false;
      undefine mem[r][i].truth;
      undefine mem[r][i].copy;
    end;
  end;
  disarm();
  seeded[x] := true;
end;

procedure seed_later(y: side_t; delta: word_t);
begin
  pos[y] := wrap(pos[y] + delta);
  off[y] := wrap(off[y] - delta);
  mkoff[y] := wrap(mkoff[y] - delta);
  seeded[y] := true;
end;


-- start: both copies out of multiframe, any delay, any calendar phase

ruleset perm: 0..5; dd: -DSTART..DSTART do
startstate "start"
var a: 0..2;
    b: 0..2;
begin
  a := perm / 2;
  b := (a + 1 + perm % 2) % 3;
  order[0] := a;
  order[1] := b;
  order[2] := 3 - a - b;
  turn := 0;
  tick_rank := 0;
  budget := DISTURB;
  requests := SWITCHES;

  pos[1] := WMOD - 1;
  pos[0] := wrap(WMOD - 1 + dd * SLOTS);
  for s: side_t do
    idle[s] := 0;
    off[s] := 0;
    undefine mkoff[s];
    aligned[s] := false;
    seeded[s] := false;
    epoch[s] := false;
    snapped[s] := false;
    undefine snap[s];
    permit[s] := false;
    passed[s] := false;
  end;

  for r: rank_t do
    for i: round_t do
      mem[r][i].ok := false;
      undefine mem[r][i].truth;
      undefine mem[r][i].copy;
    end;
    fmem[r] := 0;
    fexp[r] := 0;
  end;
  fbusy := false;
  undefine q;
  qn := 0;
  qdone := 0;

  rd_valid := false;
  undefine rpos;
  undefine rn;
  stall := false;

  stall_words := 0;
  hitless := false;
  visited := false;

  sel := 0;
  pending := false;
  undefine new_sel;
  undefine bnd;

  armed := false;
  undefine arm_at;
  undefine gsel;
  gb_valid := false;
  undefine gb;
  undefine gb_new;
end;
end;


-- ingress word of side x in its calendar turn

ruleset x: side_t do
rule "ingress word"
  turn < 3 & order[turn] = x
==>
var y: side_t;
    p: rank_t;
    ny: round_t;
    lead: 0..RING - 1;
    w: boolean;
begin
  turn := turn + 1;
  if idle[x] > 0 then
    idle[x] := idle[x] - 1;
  else
    y := other(x);
    p := tick_rank;
    assert nextpos(pos[x], p) = wrap(pos[x] + 1) "ingress word out of slot order";
    pos[x] := wrap(pos[x] + 1);

    -- switch boundary
    if pending & aligned[x] & !passed[x] then
      if sdiff(pos[x], bnd) >= 0 then
        passed[x] := true;
      end;
    end;

    -- write decision
    w := false;
    if in_service(x) then
      if role(x) then
        w := true;
      elsif permit[x] then
        if p <= rank_of(pos[y]) then
          ny := (round_of(pos[y]) + 1) % RING;
        else
          ny := round_of(pos[y]);
        end;
        lead := (round_of(pos[x]) - ny + 1 + RING) % RING;
        if WINDOW_RULE = 0 then
          w := true;
        elsif lead >= 2 & lead <= RING - 1 - FILL then
          w := WINDOW_RULE = 1 | sdiff(pos[x], pos[y]) > 0;
        end;
      end;
    end;
    if w then
      if qn = QDEPTH then
        error "bank write queue overflow";
      end;
      q[qn].rank := p;
      q[qn].addr := bpar(p) + round_of(pos[x]);
      q[qn].foreign := false;
      q[qn].lab.ok := true;
      q[qn].lab.truth := wrap(pos[x] + off[x]);
      q[qn].lab.copy := x;
      undefine q[qn].fver;
      q[qn].done := false;
      undefine q[qn].olab;
      undefine q[qn].ofver;
      qn := qn + 1;
    end;

    -- switch completes once both sides passed the boundary
    if pending & passed[0] & passed[1] then
      sel := new_sel;
      pending := false;
      undefine new_sel;
      undefine bnd;
      passed[0] := false;
      passed[1] := false;
    end;
  end;
end;
end;


-- A word the reader has taken is of no further use until it is written again,
-- so its label is dropped. A later read of it without a write is then caught.
-- A queued write of the word keeps its own label.
procedure forget(r: rank_t; i: round_t);
begin
  mem[r][i].ok := false;
  undefine mem[r][i].truth;
  undefine mem[r][i].copy;
end;


-- egress request in the reader's calendar turn

rule "egress request"
  turn < 3 & order[turn] = 2
==>
var lab: label_t;
    next: word_t;
begin
  turn := turn + 1;
  if rd_valid then
    if READER_RULE = 0 then
      if stall then
        stall := false;
      else
        next := nextpos(rpos, tick_rank);
        rpos := next;
        rn := wrap(rn + 1);
        lab := egress_read(tick_rank, bpar(tick_rank) + round_of(rpos));
        check_egress(lab, next = rn);
        forget(tick_rank, round_of(rpos));
      end;
    else
      next := wrap(rpos + 1);
      if tick_rank = rank_of(next) & guard_ok(next) then
        rpos := next;
        lab := egress_read(tick_rank, bpar(tick_rank) + round_of(rpos));
        check_egress(lab, true);
        forget(tick_rank, round_of(rpos));
      end;
    end;
  end;
end;


-- Word numbers move by whole rings so that protect's lies in the first ring.
-- Ring indices and line halves stay as they are.

function shift(n: word_t; sh: word_t): word_t;
begin
  return wrap(n - sh);
end;

procedure normalize();
var sh: word_t;
begin
  sh := (pos[1] / (RING * SLOTS)) * (RING * SLOTS);
  if sh != 0 then
    for s: side_t do
      pos[s] := shift(pos[s], sh);
      if snapped[s] then
        snap[s].pos := shift(snap[s].pos, sh);
        if !isundefined(snap[s].rn) then
          snap[s].rn := shift(snap[s].rn, sh);
        end;
      end;
    end;
    for r: rank_t do
      for i: round_t do
        if mem[r][i].ok then
          mem[r][i].truth := shift(mem[r][i].truth, sh);
        end;
      end;
    end;
    if rd_valid then
      rpos := shift(rpos, sh);
      if READER_RULE = 0 then
        rn := shift(rn, sh);
      end;
    end;
    if pending then
      bnd := shift(bnd, sh);
    end;
    if !isundefined(arm_at) then
      arm_at := shift(arm_at, sh);
    end;
    if gb_valid then
      gb := shift(gb, sh);
    end;
  end;
end;

-- A calendar slot ends once the bank is idle and the comparator's visit is
-- over, which holds while the ODU has few slots. The comparator visits the ODU
-- at most once a slot.
rule "next slot"
  turn = 3 & qn = 0 & !snapped[0] & !snapped[1]
==>
begin
  turn := 0;
  tick_rank := (tick_rank + 1) % SLOTS;
  visited := false;
  normalize();

  -- no write holds a captured half now, so the neighbour's version restarts
  for r: rank_t do
    fmem[r] := 0;
    fexp[r] := 0;
  end;
end;


-- bank read-merge-write

rule "bank line read"
  qdone < qn & qdone < 2
==>
var a: addr_t;
    r: rank_t;
begin
  r := q[qdone].rank;
  a := partner(q[qdone].addr);
  if a = faddr(r) then
    q[qdone].ofver := fmem[r];
  else
    q[qdone].olab := mem[r][a - bpar(r)];
  end;

  -- merge of a write still waiting for its write-back
  if LINE_MERGE = 1 then
    for i: 0..1 do
      if i < qdone then
        if q[i].rank = r & q[i].addr = a then
          if a = faddr(r) then
            q[qdone].ofver := q[i].fver;
          else
            q[qdone].olab := q[i].lab;
          end;
        end;
      end;
    end;
  end;
  q[qdone].done := true;
  qdone := qdone + 1;
end;

rule "bank line write"
  qdone > 0
==>
var e: entry_t;
    a: addr_t;
    r: rank_t;
begin
  e := q[0];
  r := e.rank;
  if e.foreign then
    fmem[r] := e.fver;
    fexp[r] := e.fver;
    fbusy := false;
  else
    mem[r][e.addr - bpar(r)] := e.lab;
  end;
  a := partner(e.addr);
  if a = faddr(r) then
    fmem[r] := e.ofver;
  else
    mem[r][a - bpar(r)] := e.olab;
  end;
  if a = faddr(r) | e.addr = faddr(r) then
    assert fmem[r] = fexp[r] "neighbour ring's word lost in a shared line";
  end;
  for i: 0..QDEPTH - 2 do
    if i + 1 < qn then
      q[i] := q[i + 1];
    end;
  end;
  undefine q[qn - 1];
  qn := qn - 1;
  qdone := qdone - 1;
end;

-- The neighbouring ring writes into the shared line while one of ours waits.
-- Only the last rank has a neighbour: rank 0 shares its last word's line when
-- the ODU has one slot, rank 1 its first word's line when it has two.
ruleset r: rank_t do
rule "neighbour write"
  r = SLOTS - 1 & !fbusy & qn < QDEPTH & shared_line_busy(r)
==>
begin
  q[qn].rank := r;
  q[qn].addr := faddr(r);
  q[qn].foreign := true;
  undefine q[qn].lab;
  if fexp[r] = 1 then
    q[qn].fver := 2;
  else
    q[qn].fver := 1;
  end;
  q[qn].done := false;
  undefine q[qn].olab;
  undefine q[qn].ofver;
  qn := qn + 1;
  fbusy := true;
end;
end;


-- Comparator steps touch nothing the bank does, so they are taken only while
-- the bank is idle.

ruleset x: side_t do
rule "comparator snapshot"
  qn = 0 & !visited & !snapped[x]
==>
begin
  snapped[x] := true;
  snap[x].pos := pos[x];
  snap[x].aligned := aligned[x];
  snap[x].seeded := seeded[x];
  if SEED_RULE = 2 then
    snap[x].epoch := epoch[x];
  end;
  if aligned[x] then
    snap[x].mkoff := mkoff[x];
  end;
  if rd_valid then
    snap[x].rn := reader_n();
  end;
end;
end;


-- comparator visit, with the arbiter's decision on the same data

ruleset request: boolean; boff: 1..BSPAN do
rule "comparator visit"
  qn = 0 & snapped[0] & snapped[1]
==>
var sv: array[side_t] of snap_t;
    svc: array[side_t] of boolean;
    x: side_t;
    d: sword_t;
    lead_p: boolean;
    long_pair: boolean;
    trail: sword_t;
    low: sword_t;
    load_side: side_t;
    load_cmp: boolean;
    load_counted: boolean;
    load_arb: boolean;
    target: side_t;
    top: word_t;
begin
  sv := snap;
  visited := true;
  snapped[0] := false;
  snapped[1] := false;
  undefine snap;
  for s: side_t do
    svc[s] := sv[s].aligned & sv[s].seeded;
  end;
  lead_p := false;
  load_cmp := false;
  load_counted := false;
  load_arb := false;

  -- first copy
  if sv[0].aligned & !sv[0].seeded & sv[1].aligned & !sv[1].seeded then
    if FIRST_RULE = 0 then
      error "both copies aligned and neither can be seeded";
    end;
    if seed_taken(sel, sv[sel]) then
      seed_first(sel);
      load_cmp := true;
      load_side := sel;
    end;
  end;
  for s: side_t do
    if sv[s].aligned & !sv[s].seeded & !sv[other(s)].aligned & !sv[other(s)].seeded then
      if seed_taken(s, sv[s]) then
        seed_first(s);
        load_cmp := true;
        load_side := s;
      end;
    end;
  end;

  -- later copy, seeded from the other one
  for s: side_t do
    x := other(s);
    if sv[s].aligned & !sv[s].seeded & sv[x].seeded then
      d := sdiff(wrap(sv[x].pos + sv[x].mkoff), wrap(sv[s].pos + sv[s].mkoff));
      if seed_taken(s, sv[s]) then
        seed_later(s, wrap(sv[s].mkoff - sv[x].mkoff));
        if READER_RULE = 0 & d > 0 & rd_valid then
          assert stall_words + d <= SWMAX "stall count overflow";
          stall_words := stall_words + d;
        end;
      end;
    end;
  end;

  -- lead, long and hitless
  hitless := false;
  if sv[0].seeded & sv[1].seeded then
    if LONG_RULE = 0 then
      d := sdiff(sv[0].pos, sv[1].pos);
      long_pair := d > LONG_LIMIT * SLOTS | d < -LONG_LIMIT * SLOTS;
    else
      d := sdiff(pos[0], pos[1]);
      long_pair := d >= LONG_LIMIT * SLOTS | d <= -LONG_LIMIT * SLOTS;
    end;
    lead_p := d < 0;
    hitless := svc[0] & svc[1] & !long_pair & stall_words = 0;
  end;
  permit[0] := hitless & !lead_p;
  permit[1] := hitless & lead_p;

  -- reader supervision
  if !hitless & rd_valid & svc[sel] then
    if READER_RULE = 0 then
      trail := sdiff(sv[sel].pos, rn);
      low := FILL * SLOTS;
    else
      trail := sdiff(sv[sel].pos, sv[sel].rn);
      low := 0;
    end;
    if trail < low | trail > (RING - 1) * SLOTS then
      load_cmp := true;
      load_counted := true;
      load_side := sel;
      stall_words := 0;
    end;
  end;
  if stall_words > 0 & (STALL_RULE = 0 | !stall) then
    if stall then
      error "stall granted while the previous one is unused";
    end;
    stall := true;
    stall_words := stall_words - 1;
  end;

  -- arbiter
  if pending then
    -- a pending switch whose copy fails ends on the copy still in service
    if !(svc[0] & svc[1]) then
      if svc[new_sel] then
        sel := new_sel;
      end;
      pending := false;
      undefine new_sel;
      undefine bnd;
      passed[0] := false;
      passed[1] := false;
      load_arb := true;
    end;
  else
    target := other(sel);
    if svc[target] & (!svc[sel] | (request & requests > 0)) then
      if svc[sel] then
        requests := requests - 1;
      end;
      if hitless & svc[0] & svc[1] then
        -- frames are far longer than a ring, so the reader has passed the
        -- last boundary before the next can be committed
        if !gb_valid then
          if sdiff(pos[0], pos[1]) >= 0 then
            top := pos[0];
          else
            top := pos[1];
          end;
          pending := true;
          new_sel := target;
          bnd := wrap(top + boff);
          gb_valid := true;
          gb := bnd;
          gb_new := target;
          if !in_service(target) then
            disarm();
          end;
        end;
      else
        sel := target;
        load_arb := true;
      end;
    end;
  end;

  -- selector load, the arbiter's wins
  if load_arb then
    load_reader(sel, true);
  elsif load_cmp then
    load_reader(load_side, load_counted);
  end;
end;
end;


-- environment: path changes and alignment, at slot boundaries

function truth_delay(): sword_t;
begin
  return sdiff(wrap(pos[0] + off[0]), wrap(pos[1] + off[1]));
end;

ruleset x: side_t do

-- A gap moves the copy back by whole rounds without losing words. It keeps
-- the pair within the hitless limit, because a pair that grows past the ring
-- loses words whatever the protocol does.
rule "gap"
  GAPS = 1 & turn = 0 & budget > 0 & idle[0] = 0 & idle[1] = 0
  & (x = 0 -> truth_delay() - GAP_ROUNDS * SLOTS >= -LONG_LIMIT * SLOTS)
  & (x = 1 -> truth_delay() + GAP_ROUNDS * SLOTS <= LONG_LIMIT * SLOTS)
==>
begin
  budget := budget - 1;
  idle[x] := GAP_ROUNDS * SLOTS;
end;

rule "slip of one round"
  SLIPS = 1 & turn = 0 & budget > 0 & idle[0] = 0 & idle[1] = 0
  & (x = 0 -> truth_delay() + SLOTS <= DMAX * SLOTS)
  & (x = 1 -> truth_delay() - SLOTS >= -DMAX * SLOTS)
==>
begin
  budget := budget - 1;
  if aligned[x] then
    drop_if_expected(x);
  end;
  off[x] := wrap(off[x] + SLOTS);
end;

rule "slip found at a marker"
  turn = 0 & aligned[x] & off[x] != mkoff[x]
==>
begin
  lose_alignment(x);
end;

rule "loss of multiframe"
  LOSSES = 1 & turn = 0 & budget > 0 & aligned[x]
==>
begin
  budget := budget - 1;
  lose_alignment(x);
end;

rule "multiframe alignment"
  turn = 0 & !aligned[x]
==>
begin
  aligned[x] := true;
  mkoff[x] := off[x];
end;

end;


-- A slip of the input shows as a true offset that differs from the marker
-- offset until the next marker. A marker offset other than zero on a seeded
-- copy is the protocol's own fault.
invariant "seeded copy numbered like the copy it was seeded from"
  forall x: side_t do
    aligned[x] & seeded[x] -> mkoff[x] = 0
  end;
