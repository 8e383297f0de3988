-- SIZES
const
  NROW: 3;                -- segments of one row, two entries a row
  NHND: 5;                -- handle pool
  MAXE: 6;                -- entries a list can hold
  PRELOAD: false;         -- start from two lists longer than the pipeline
  FIFO_DEPTH: 2;          -- one result a slot
  GAP: 2;                 -- cycles between last rows of consecutive passes
  WAIT: 0;                -- cycles a command may wait for its answer, 0 for no bound
  DRAIN: 24;              -- cycles for all work to drain once traffic stops
  KINDS: 2;               -- entry kinds: use-once key 0, use-once key 1, persistent key 1
  NCMD: 4;                -- 2 * KINDS, or one more for READ_COUNTS
  SCRIPT: 0;              -- replay of a first-round trace, 0 for free inputs
  STALL: false;           -- res_ready can be low while a result waits
  P: 0;
  O: 1;

-- RULE SET
-- The RTL's guards on the write ports and the read flags. Setting one to
-- false removes it, and the checker then fails.
const
  APPEND_HOLD: true;      -- idle read behind an end-of-list row with an append queued to it
  GRANT_BLOCKS: true;     -- a direct grant closes its list in the same cycle's flags
  MASK_ODD_TAIL: true;    -- half 1 past an odd tail is marked invalid at read
  OVERFLOW_JOINS: true;   -- an overflow append joins the pass past the priority list's end

type
  hnd_t: scalarset(NHND);
  list_t: 0..1;
  half_t: 0..1;
  par_t: 0..1;
  key_t: 0..1;
  cnt_t: 0..MAXE;
  row_t: 0..NROW;
  phys_t: 0..NROW-1;
  age_t: 0..7;
  kind_t: enum { ONCE, PERSIST };
  ports_t: array[half_t] of boolean;
  tags_t: array[par_t] of array[list_t] of boolean;

  entry_t: record
    v: boolean;
    stale: boolean;       -- left past a tail, contents unknown
    h: hnd_t;
    key: key_t;
    kind: kind_t;
  end;

  -- one row in the stream
  stage_t: record
    v: boolean;           -- false for a bubble
    null: boolean;
    pass: par_t;
    l: list_t;
    j: row_t;
    e: array[half_t] of entry_t;
    first: boolean;
    last: boolean;
    eol: boolean;
  end;

  -- sequencer flags for the candidate row
  flags_t: record
    ready: boolean;
    known: boolean;       -- following row readable or past the end
    eol: boolean;
    mask: boolean;        -- list ends in half 0 of this row
    o_empty: boolean;
    o_known: boolean;
    start_o: boolean;     -- priority list known empty, between passes
    null: boolean;
  end;

  hdr_t: record
    v: boolean;
    key: key_t;
    age: age_t;           -- position among headers still owed a result
  end;

  res_t: record
    v: boolean;
    hit: boolean;
    h: hnd_t;
    l: list_t;
    unl: boolean;
    age: age_t;
  end;

  slot_t: record
    nxt: hdr_t;
    act: hdr_t;
    hit: boolean;
    h: hnd_t;
    l: list_t;
    unl: boolean;
  end;

  -- abstract reference list
  ref_t: record
    len: cnt_t;
    e: array[0..MAXE-1] of record
      h: hnd_t;
      c: 0..2;            -- 0 live, else consumed by pass parity + 1
      gone: boolean;      -- result had left when READ_COUNTS arrived
      late: boolean;      -- command written after the pass being read missed an append
    end;
    rd: 0..2;             -- pass parity + 1 of the latest reader
    cur: cnt_t;
  end;

  cmd_t: enum { AIDLE, APLACE, ADIRECT, AQUEUED, ACOUNTS };

var
  -- LIST STORAGE
  sram: array[phys_t] of array[half_t] of entry_t;
  tail: array[list_t] of cnt_t;
  hfree: array[hnd_t] of boolean;

  -- SEQUENCER
  reading: boolean;
  parity: par_t;
  cur_list: list_t;
  row: row_t;
  fl: flags_t;
  owned: tags_t;
  eol_read: tags_t;
  blocked: array[list_t] of boolean;
  eol_last: boolean;
  eol_par: par_t;
  eol_list: list_t;
  batch: 0..2;
  since_last: 0..GAP;
  lcount: 0..3;           -- cycles since the latest launch

  -- PIPELINE
  pipe: array[0..2] of stage_t;

  -- WRITE-BACK
  wb_par: par_t;
  packed: cnt_t;
  written: array[par_t] of array[list_t] of row_t;
  app_pend: boolean;
  app_half: half_t;
  app_row: phys_t;
  end_pend: boolean;
  end_par: par_t;
  end_list: list_t;
  end_tail: cnt_t;
  end_app: boolean;
  end_ref: boolean;
  dir_busy: boolean;
  dir_written: boolean;
  done: record v: boolean; q: par_t; l: list_t; n: cnt_t; app: boolean; refused: boolean; end;

  -- COMMAND
  app: record st: cmd_t; l: list_t; e: entry_t; par: par_t; wait: 0..15; late: boolean; end;
  dir_req: boolean;
  cwait: tags_t;

  -- INTAKE, SLOTS AND RESULTS
  nb: 0..2;
  nl: 0..2;
  ib: array[0..1] of hdr_t;
  slot: array[0..1] of slot_t;
  spine: array[0..1] of res_t;
  fifo: array[0..1] of res_t;
  fn: 0..2;
  owed: 0..4;
  nout: age_t;

  -- CHECKER STATE
  inflight: array[phys_t] of 0..2;  -- pass parity + 1 of the reader
  missed: boolean;        -- an append was done into a list the pass being read has passed
  ref: array[list_t] of ref_t;
  quiet: boolean;
  drain: 0..DRAIN;
  step: 0..31;

-- HELPERS
function rows(n: cnt_t): row_t;
begin
  return (n + 1) / 2;
end;

function place(l: list_t; j: row_t): phys_t;
begin
  assert j < NROW "row index past the list space";
  if l = P then return j; else return NROW - 1 - j; end;
end;

function gap(): 0..NROW;
begin
  assert rows(tail[P]) + rows(tail[O]) <= NROW "lists overlap";
  return NROW - rows(tail[P]) - rows(tail[O]);
end;

function is_owned(l: list_t): boolean;
begin
  return owned[0][l] | owned[1][l];
end;

function drained(): boolean;
begin
  return app.st = AIDLE & nout = 0 & !reading
         & forall q: par_t do forall l: list_t do !owned[q][l] end end;
end;

procedure invalid(var e: entry_t);
begin
  undefine e;
  e.v := false;
  e.stale := false;
end;

procedure stale(var e: entry_t);
begin
  undefine e;
  e.v := true;
  e.stale := true;
end;

procedure age_down();
begin
  for i: 0..1 do
    if ib[i].v then ib[i].age := ib[i].age - 1; end;
    if slot[i].nxt.v then slot[i].nxt.age := slot[i].nxt.age - 1; end;
    if slot[i].act.v then slot[i].act.age := slot[i].act.age - 1; end;
    if spine[i].v then spine[i].age := spine[i].age - 1; end;
    if fifo[i].v then fifo[i].age := fifo[i].age - 1; end;
  end;
end;

-- REFERENCE LIST
procedure ref_start(l: list_t; c: par_t);
begin
  ref[l].rd := c + 1;
  ref[l].cur := 0;
end;

procedure ref_skip(l: list_t; c: par_t);
begin
  while ref[l].cur < ref[l].len & ref[l].e[ref[l].cur].c != 0 & ref[l].e[ref[l].cur].c != c + 1 do
    ref[l].cur := ref[l].cur + 1;
  end;
end;

procedure ref_read(l: list_t; c: par_t; h: hnd_t);
begin
  ref_skip(l, c);
  assert ref[l].cur < ref[l].len "entry read that is not in the list";
  assert ref[l].e[ref[l].cur].h = h "entry read out of list order";
  assert ref[l].e[ref[l].cur].c = 0 "consumed entry read again";
  assert !ref[l].e[ref[l].cur].late "entry seen without an append done before its command";
  ref[l].cur := ref[l].cur + 1;
end;

procedure ref_end(l: list_t; c: par_t);
begin
  ref_skip(l, c);
  assert ref[l].cur = ref[l].len "pass ended its list before a live entry";
end;

procedure ref_consume(l: list_t; q: par_t; h: hnd_t);
var i: 0..MAXE;
begin
  i := MAXE;
  for k: 0..MAXE-1 do
    if k < ref[l].len & i = MAXE then
      if ref[l].e[k].h = h & ref[l].e[k].c = 0 then i := k; end;
    end;
  end;
  assert i < MAXE "consumed entry is not live";
  if ref[l].rd != 0 & ref[l].rd != q + 1 then
    assert i >= ref[l].cur "entry consumed after a later pass read it";
  end;
  ref[l].e[i].c := q + 1;
end;

procedure ref_done(l: list_t; q: par_t);
var k: cnt_t; before: cnt_t; len: cnt_t;
begin
  k := 0;
  before := 0;
  len := ref[l].len;
  for i: 0..MAXE-1 do
    if i < len then
      if ref[l].e[i].c = q + 1 then
        if ref[l].rd != q + 1 & i < ref[l].cur then before := before + 1; end;
      else
        ref[l].e[k] := ref[l].e[i];
        k := k + 1;
      end;
    end;
  end;
  for i: 0..MAXE-1 do
    if i >= k then undefine ref[l].e[i]; end;
  end;
  ref[l].len := k;
  if ref[l].rd = q + 1 then
    ref[l].rd := 0;
    undefine ref[l].cur;
  elsif ref[l].rd != 0 then
    ref[l].cur := ref[l].cur - before;
  end;
end;

procedure ref_append(l: list_t; h: hnd_t; late: boolean);
begin
  ref[l].e[ref[l].len].h := h;
  ref[l].e[ref[l].len].c := 0;
  ref[l].e[ref[l].len].gone := false;
  ref[l].e[ref[l].len].late := late;
  ref[l].len := ref[l].len + 1;
end;

-- SEQUENCER FLAGS
-- First row of list l seen through a pass that owns it (own) and has
-- rewritten wr of its rows.
procedure first_view(own: boolean; wr: row_t; l: list_t; blk: boolean;
                     var empty: boolean; var ready: boolean; var ends: boolean; var known: boolean);
var free: boolean; one: boolean;
begin
  free := !own & !blk;
  one := rows(tail[l]) <= 1;
  empty := free & rows(tail[l]) = 0;
  if own then ready := wr != 0; else ready := free & rows(tail[l]) != 0; end;
  ends := free & one;
  if own then known := ends | wr > 1; else known := ends | (free & !one); end;
end;

-- flags for the first row of a pass, or of O when start_o is forced
procedure first_flags(own0: boolean; own1: boolean; wr0: row_t; wr1: row_t;
                      blk0: boolean; blk1: boolean; only_o: boolean; var f: flags_t);
var e0: boolean; r0: boolean; n0: boolean; k0: boolean;
    e1: boolean; r1: boolean; n1: boolean; k1: boolean;
begin
  first_view(own0, wr0, P, blk0, e0, r0, n0, k0);
  first_view(own1, wr1, O, blk1, e1, r1, n1, k1);
  f.o_known := e1 | r1;
  f.o_empty := e1;
  if only_o then
    f.null := false;
    f.start_o := false;
  else
    f.null := e0 & e1;
    f.start_o := e0;
  end;
  if only_o | e0 then
    f.mask := n1 & tail[O] % 2 = 1;
    f.eol := n1;
    f.known := k1;
    f.ready := r1;
  else
    f.mask := n0 & tail[P] % 2 = 1;
    f.eol := n0;
    f.known := k0;
    f.ready := r0;
  end;
end;

-- flags for row + k of the list being read
procedure next_flags(here: list_t; k: 0..1; blk0: boolean; blk1: boolean; var f: flags_t);
var own: boolean; wr: row_t; n: row_t; free: boolean; j: 0..NROW + 2;
    ready0: boolean; ready1: boolean; ends1: boolean; oe: boolean; ordy: boolean;
    blk: boolean;
begin
  own := owned[1 - parity][here];
  wr := written[1 - parity][here];
  n := rows(tail[here]);
  if here = P then blk := blk0; else blk := blk1; end;
  free := !own & !blk;
  j := row + k;
  if own then
    ready0 := j < wr;
    ready1 := j + 1 < wr;
  else
    ready0 := free & j < n;
    ready1 := free & j + 1 < n;
  end;
  ends1 := free & j + 1 >= n;

  oe := !owned[1 - parity][O] & !blk1 & tail[O] = 0;
  if owned[1 - parity][O] then
    ordy := written[1 - parity][O] != 0;
  else
    ordy := !blk1 & tail[O] != 0;
  end;

  f.null := false;
  f.start_o := false;
  f.o_known := oe | ordy;
  f.o_empty := oe;
  f.mask := ends1 & tail[here] % 2 = 1;
  f.eol := ends1;
  f.known := ready1 | ends1;
  f.ready := ready0;
end;

-- SLOTS
procedure slot_step(k: 0..1);
var q: par_t;
begin
  if pipe[k].v then
    q := pipe[k].pass;
    if pipe[k].first then
      slot[k].act := slot[k].nxt;
      undefine slot[k].nxt;
      slot[k].nxt.v := false;
      undefine slot[k].h;
      undefine slot[k].l;
      slot[k].hit := false;
      slot[k].unl := false;
    end;
    if !pipe[k].null then
      for x: half_t do
        if slot[k].act.v & !slot[k].hit & pipe[k].e[x].v then
          if pipe[k].e[x].key = slot[k].act.key then
            slot[k].hit := true;
            slot[k].h := pipe[k].e[x].h;
            slot[k].l := pipe[k].l;
            if pipe[k].e[x].kind = ONCE then
              slot[k].unl := true;
              ref_consume(pipe[k].l, q, pipe[k].e[x].h);
              invalid(pipe[k].e[x]);
            end;
          end;
        end;
      end;
    end;
    if pipe[k].last then
      if slot[k].act.v then
        spine[k].v := true;
        spine[k].hit := slot[k].hit;
        if slot[k].hit then
          spine[k].h := slot[k].h;
          spine[k].l := slot[k].l;
          spine[k].unl := slot[k].unl;
        end;
        spine[k].age := slot[k].act.age;
      end;
      undefine slot[k].act;
      slot[k].act.v := false;
      undefine slot[k].h;
      undefine slot[k].l;
      undefine slot[k].hit;
      undefine slot[k].unl;
    end;
  end;
end;

-- SCRIPTS
-- Inputs of the three first-round counterexamples as hin * 100 + ain * 10
-- + rr, one a cycle, followed by idle cycles with res_ready high. A step
-- whose command or header cannot be taken yet is held, and the cycle runs
-- without inputs, as the register port holds a command while busy.
function script(k: 0..31): 0..999;
begin
  switch SCRIPT
  case 1:
    -- end of list against the next pass, with the preloaded lists
    switch k
    case 0, 5: return 201;
    else return 1;
    end;
  case 2:
    -- direct append against the write-back
    switch k
    case 0: return 21;
    case 1: return 101;
    case 2: return 11;
    case 6: return 41;
    else return 1;
    end;
  case 3:
    -- queue decision against the end of list
    switch k
    case 0: return 211;
    case 4: return 11;
    else return 1;
    end;
  else
    return 1;
  end;
end;

function takes(x: 0..999): boolean;
begin
  return (x / 100 = 0 | nb < 2) & ((x / 10) % 10 = 0 | app.st = AIDLE);
end;

-- START
-- The preload gives P three entries in two rows and O four entries in two
-- rows, so a pass is longer than the pipeline. Only entry a of O has key 1.
procedure preload();
var m: 0..NHND; hs: array[0..6] of hnd_t; r: phys_t; p: cnt_t; l: list_t;
begin
  m := 0;
  for h: hnd_t do
    if m < 7 then hs[m] := h; hfree[h] := false; m := m + 1; end;
  end;
  for i: 0..6 do
    if i < 3 then l := P; p := i; else l := O; p := i - 3; end;
    r := place(l, p / 2);
    sram[r][p % 2].v := true;
    sram[r][p % 2].stale := false;
    sram[r][p % 2].h := hs[i];
    sram[r][p % 2].kind := ONCE;
    sram[r][p % 2].key := (i = 3 ? 1 : 0);
    ref_append(l, hs[i], false);
  end;
  stale(sram[place(P, 1)][1]);
  tail[P] := 3;
  tail[O] := 4;
end;

startstate
begin
  undefine sram;
  for l: list_t do
    tail[l] := 0;
    undefine ref[l];
    ref[l].len := 0;
    ref[l].rd := 0;
    blocked[l] := false;
  end;
  for h: hnd_t do
    hfree[h] := true;
  end;
  for r: phys_t do
    inflight[r] := 0;
  end;
  missed := false;

  reading := false;
  parity := 0;
  cur_list := P;
  row := 0;
  for q: par_t do
    for l: list_t do
      owned[q][l] := false;
      eol_read[q][l] := false;
      written[q][l] := 0;
      cwait[q][l] := false;
    end;
  end;
  eol_last := false;
  undefine eol_par;
  undefine eol_list;
  batch := 0;
  since_last := GAP;
  lcount := 3;

  for i: 0..2 do
    undefine pipe[i];
    pipe[i].v := false;
  end;

  wb_par := 0;
  packed := 0;
  app_pend := false;
  undefine app_half;
  undefine app_row;
  end_pend := false;
  undefine end_par;
  undefine end_list;
  undefine end_tail;
  undefine end_app;
  undefine end_ref;
  dir_busy := false;
  dir_written := false;
  undefine done;
  done.v := false;

  undefine app;
  app.st := AIDLE;
  dir_req := false;

  nb := 0;
  nl := 0;
  for i: 0..1 do
    undefine ib[i];
    ib[i].v := false;
    undefine slot[i];
    slot[i].nxt.v := false;
    slot[i].act.v := false;
    undefine spine[i];
    spine[i].v := false;
    undefine fifo[i];
    fifo[i].v := false;
  end;
  fn := 0;
  owed := 0;
  nout := 0;

  quiet := false;
  drain := 0;
  step := 0;
  if PRELOAD then preload(); end;

  -- flags as the first cycle after reset computes them
  first_flags(false, false, 0, 0, false, false, false, fl);
end;

-- CLOCK
-- One firing is one core cycle with its inputs: hin is no header (0) or a
-- header with key hin - 1, ain is no command (0), an append to list
-- (ain - 1) / KINDS of kind (ain - 1) % KINDS or READ_COUNTS
-- (2 * KINDS + 1), and rr is res_ready. Every register is computed from
-- the values at the clock edge. The SRAM read and write registers are both
-- left out, which moves reads and writes by the same cycle.
ruleset hin: 0..2; ain: 0..NCMD; rr: boolean do
rule "cycle"
  (hin = 0 | nb < 2) &
  (ain = 0 | app.st = AIDLE) &
  (rr | (STALL & (fn > 0 | spine[0].v | spine[1].v))) &
  (!quiet | (hin = 0 & ain = 0 & rr)) &
  (SCRIPT = 0 | script(step) = hin * 100 + ain * 10 + (rr ? 1 : 0)
   | (hin = 0 & ain = 0 & rr & !takes(script(step))))
==>
var
  -- sequencer
  here: list_t;
  dl: list_t;
  blk0: boolean;
  blk1: boolean;
  grant: boolean;
  hold: boolean;
  end_ok: boolean;
  at_last: boolean;
  known: boolean;
  rd: boolean;
  rnull: boolean;
  pend: boolean;
  launch: boolean;
  idx: row_t;
  nf: flags_t;
  rowin: stage_t;
  rp: phys_t;

  -- write-back
  lrow: boolean;
  wl: list_t;
  live: ports_t;
  odd: boolean;
  pnext: cnt_t;
  pv: ports_t;
  pe: array[half_t] of entry_t;
  pr: array[half_t] of phys_t;
  end_here: boolean;
  app_here: boolean;
  refused: boolean;
  appended: boolean;
  app_go: boolean;
  dir_half: half_t;
  dir_row: phys_t;
  dir_go: boolean;
  done_now: boolean;
  wrote: array[half_t] of record v: boolean; r: phys_t; end;

  -- command
  cl: list_t;
  open0: boolean;
  open1: boolean;
  overflow: boolean;
  closed: boolean;
  join: boolean;
  unowned: boolean;
  full: boolean;
  finish: boolean;
  target: boolean;
  trow: phys_t;
  landed: boolean;
  landed_list: list_t;

  h: hnd_t;
  arrive: 0..2;
begin
  -- COMMAND WIRES
  overflow := reading & cur_list = O;
  closed := false;
  join := false;
  unowned := false;
  full := false;
  target := false;
  if app.st = APLACE | app.st = ADIRECT | app.st = AQUEUED then
    cl := app.l;
    open0 := owned[0][cl] & !eol_read[0][cl];
    open1 := owned[1][cl] & !eol_read[1][cl];
    closed := OVERFLOW_JOINS & cl = O & overflow;
    join := open0 | open1 | closed;
    unowned := !owned[0][cl] & !owned[1][cl];
    full := tail[cl] % 2 = 0 & gap() = 0;
    dl := cl;
  end;

  -- rows an append will write
  if app.st = ADIRECT then
    target := true;
    trow := place(app.l, tail[app.l] / 2);
  elsif app_pend then
    target := true;
    trow := app_row;
  elsif end_pend & end_app then
    target := true;
    trow := place(end_list, (end_tail - 1) / 2);
  end;

  -- SEQUENCER DECISION
  if reading then here := cur_list; elsif fl.start_o then here := O; else here := P; end;
  grant := false;
  if dir_req then
    grant := !owned[0][dl] & !owned[1][dl] & !(OVERFLOW_JOINS & dl = O & overflow);
    cover "direct grant refused past the priority list's end" !owned[0][dl] & !owned[1][dl] & dl = O & overflow;
  end;
  hold := grant;
  if APPEND_HOLD & eol_last & app.st = AQUEUED then
    if app.par = eol_par & app.l = eol_list then hold := true; end;
  end;
  blk0 := blocked[P];
  blk1 := blocked[O];
  if grant & GRANT_BLOCKS then
    if dl = P then blk0 := true; else blk1 := true; end;
  end;

  end_ok := since_last >= GAP;
  if reading then
    end_ok := end_ok & FIFO_DEPTH - fn - owed >= batch;
  else
    end_ok := end_ok & FIFO_DEPTH - fn - owed >= nb;
  end;
  at_last := fl.eol & (here = O | fl.o_empty);
  known := fl.known & (!fl.eol | here = O | fl.o_known);
  rd := !hold & (reading | (nb > 0 & nl = nb)) & fl.ready & known & (!at_last | end_ok);
  rnull := !hold & !reading & nb > 0 & nl = nb & fl.null & end_ok;
  pend := (rd & at_last) | rnull;
  launch := (rd | rnull) & !reading;
  cover "last row at the minimum gap with results on the spine" pend & since_last = GAP & owed > 0;

  -- LIST READ
  undefine rowin;
  rowin.v := false;
  if rd then
    rp := place(here, row);
    assert inflight[rp] = 0 "row read while in flight";
    assert !(target & trow = rp) "row read while an append to it is pending";
    rowin.v := true;
    rowin.null := false;
    rowin.pass := parity;
    rowin.l := here;
    rowin.j := row;
    rowin.e := sram[rp];
    if fl.mask then
      cover "half 1 past an odd tail masked" rowin.e[1].stale;
      if MASK_ODD_TAIL then invalid(rowin.e[1]); end;
    end;
    rowin.first := !reading;
    rowin.last := at_last;
    rowin.eol := fl.eol;
    inflight[rp] := parity + 1;
    if row = 0 then
      assert !owned[parity][here] "list started while the pass before last owns it";
      ref_start(here, parity);
    end;
    for x: half_t do
      if rowin.e[x].v then
        assert !rowin.e[x].stale "stale half past an odd tail read as valid";
        ref_read(here, parity, rowin.e[x].h);
      end;
    end;
    if fl.eol then ref_end(here, parity); end;
  elsif rnull then
    cover "null pass while results are on the spine" owed > 0;
    rowin.v := true;
    rowin.null := true;
    rowin.pass := parity;
    rowin.first := true;
    rowin.last := true;
    rowin.eol := false;
  end;

  -- NEXT FLAGS, FROM THE STATE AT THE EDGE
  if pend then
    first_flags(owned[parity][P] | (here = P & (reading | !fl.null)),
                owned[parity][O] | (here = O & (reading | !fl.null)),
                (here = P & row = 0 ? 0 : written[parity][P]),
                (here = O & row = 0 ? 0 : written[parity][O]),
                blk0, blk1, false, nf);
  elsif rd & fl.eol then
    first_flags(owned[1 - parity][P], owned[1 - parity][O], written[1 - parity][P], written[1 - parity][O],
                blk0, blk1, true, nf);
  elsif rd then
    next_flags(here, 1, blk0, blk1, nf);
  elsif reading then
    next_flags(here, 0, blk0, blk1, nf);
  else
    first_flags(owned[1 - parity][P], owned[1 - parity][O], written[1 - parity][P], written[1 - parity][O],
                blk0, blk1, false, nf);
  end;

  -- WRITE-BACK
  lrow := pipe[2].v & !pipe[2].null;
  for x: half_t do
    live[x] := lrow & pipe[2].e[x].v;
    pv[x] := false;
    wrote[x].v := false;
  end;
  pnext := packed;
  end_here := false;
  appended := false;
  refused := false;
  if lrow then
    wl := pipe[2].l;
    assert pipe[2].pass = wb_par "row returned to the write-back of another pass";
    assert owned[wb_par][wl] "row returned for a list its pass does not own";
    odd := packed % 2 = 1;
    pnext := packed + (live[0] ? 1 : 0) + (live[1] ? 1 : 0);
    if odd then
      pv[0] := live[0] & live[1];
      pv[1] := live[0] | live[1];
    else
      pv[0] := live[0] | live[1];
      pv[1] := live[0] & live[1];
    end;
    if pv[0] then
      if !odd & live[0] then pe[0] := pipe[2].e[0]; else pe[0] := pipe[2].e[1]; end;
      pr[0] := place(wl, packed / 2 + (odd ? 1 : 0));
    end;
    if pv[1] then
      if odd & live[0] then pe[1] := pipe[2].e[0]; else pe[1] := pipe[2].e[1]; end;
      pr[1] := place(wl, packed / 2);
    end;
    for x: half_t do
      if pv[x] then
        idx := packed / 2;
        if odd & x = 0 then idx := idx + 1; end;
        assert idx <= pipe[2].j "write ahead of the read position";
        assert inflight[pr[x]] = wb_par + 1 "write to a row this pass has not read";
      end;
    end;

    -- end of list and a queued append
    end_here := pipe[2].eol;
    if end_here then
      app_here := app.st = AQUEUED & app.par = wb_par & app.l = wl;
      refused := app_here & pnext % 2 = 0 & pnext / 2 = rows(tail[wl]) & gap() = 0;
      appended := app_here & !refused;
      cover "queued append takes a new segment" appended & pnext % 2 = 0 & pnext / 2 = rows(tail[wl]);
    end;
  end;

  app_go := app_pend & !pv[app_half];
  dir_go := false;
  if app.st = ADIRECT & !dir_busy then
    dir_half := tail[app.l] % 2;
    dir_row := place(app.l, tail[app.l] / 2);
    dir_go := !app_pend & !pv[dir_half];
    cover "direct append waits for its half" !dir_go;
  end;
  assert !app_pend | app_go "queued append not written in the cycle after its end of list";
  done_now := end_pend & (!app_pend | app_go);
  assert !(end_here & end_pend & !done_now) "end of list lost behind a pending append";
  assert !(appended & app_pend & !app_go) "queued append overwritten before it was written";

  -- WRITE PORTS
  for x: half_t do
    if pv[x] then
      wrote[x].v := true;
      wrote[x].r := pr[x];
      sram[pr[x]][x] := pe[x];
      if x = 1 then inflight[pr[x]] := 0; end;
    end;
  end;
  if app_go then
    assert app.st = AQUEUED "queued append written without its command";
    assert !wrote[app_half].v "two writes to one half in a cycle";
    wrote[app_half].v := true;
    wrote[app_half].r := app_row;
    sram[app_row][app_half] := app.e;
  end;
  if dir_go then
    assert !wrote[dir_half].v "two writes to one half in a cycle";
    assert tail[app.l] / 2 < NROW - rows(tail[1 - app.l]) "direct append into the other list";
    wrote[dir_half].v := true;
    wrote[dir_half].r := dir_row;
    sram[dir_row][dir_half] := app.e;
    if dir_half = 0 then stale(sram[dir_row][1]); end;
  end;
  if rd then
    for x: half_t do
      assert !(wrote[x].v & wrote[x].r = rp) "row read in the cycle it is written";
    end;
  end;

  -- COMMAND
  finish := false;
  if app.st = ACOUNTS then
    for q: par_t do
      for l: list_t do
        cwait[q][l] := cwait[q][l] & owned[q][l];
      end;
    end;
    if forall q: par_t do forall l: list_t do !cwait[q][l] end end then
      -- counts are the tails at this edge
      for l: list_t do
        for k: 0..MAXE-1 do
          if k < ref[l].len then
            assert !ref[l].e[k].gone "READ_COUNTS counted an entry whose result had left";
          end;
        end;
      end;
      for l: list_t do
        for k: 0..MAXE-1 do
          if k < ref[l].len then ref[l].e[k].gone := false; end;
        end;
      end;
      finish := true;
    end;
  end;
  if app.st = APLACE then
    if unowned & !join & full then
      cover "append refused at the command" true;
      finish := true;
    elsif grant then
      app.st := ADIRECT;
    elsif join then
      app.st := AQUEUED;
      if open0 | open1 then app.par := (open1 ? 1 : 0); else app.par := parity; end;
      cover "append joins a pass while the pass before owns the list" owned[0][cl] & owned[1][cl];
      cover "overflow append joins a pass that missed a priority append" !open0 & !open1 & missed;
    else
      cover "append waits for the end of a list already read" !unowned;
    end;
  end;
  dir_req := app.st = APLACE & !grant & !join & unowned & !full;

  -- LIST DONE
  landed := false;
  if done.v then
    assert owned[done.q][done.l] "list done by a pass that does not own it";
    owned[done.q][done.l] := false;
    eol_read[done.q][done.l] := false;
    written[done.q][done.l] := 0;
    for k: 0..NROW-1 do
      if k < rows(tail[done.l]) then
        if inflight[place(done.l, k)] = done.q + 1 then inflight[place(done.l, k)] := 0; end;
      end;
      if k >= rows(done.n) & k < rows(tail[done.l]) then
        cover "segment freed while the next pass reads" reading & parity != done.q;
        undefine sram[place(done.l, k)];
      end;
    end;
    if done.n % 2 = 1 then stale(sram[place(done.l, done.n / 2)][1]); end;
    tail[done.l] := done.n;
    ref_done(done.l, done.q);
    if done.app then
      assert app.st = AQUEUED & app.l = done.l "queued append written without its command";
      cover "queued append written while the next pass reads" reading & parity != done.q;
      ref_append(done.l, app.e.h, app.late);
      hfree[app.e.h] := false;
      landed := true;
      landed_list := done.l;
      finish := true;
    end;
    if done.refused then
      assert app.st = AQUEUED "append refused without its command";
      cover "queued append refused" true;
      finish := true;
    end;
    assert ref[done.l].len = done.n "write-back count differs from the reference list";
  end;
  if dir_written then
    assert app.st = ADIRECT "direct append written without its command";
    cover "direct append takes a segment while the other list is owned" is_owned(1 - app.l) & tail[app.l] % 2 = 0;
    tail[app.l] := tail[app.l] + 1;
    ref_append(app.l, app.e.h, app.late);
    hfree[app.e.h] := false;
    landed := true;
    landed_list := app.l;
    blocked[app.l] := false;
    finish := true;
  end;
  if grant then blocked[dl] := true; end;
  if finish then
    undefine app;
    app.st := AIDLE;
  elsif app.st != AIDLE then
    assert WAIT = 0 | app.wait < WAIT "append or count waits too long";
    if WAIT != 0 then app.wait := app.wait + 1; end;
  end;

  -- WRITE-BACK REGISTERS
  if lrow then
    if end_here then packed := 0; else packed := pnext; end;
    if !(rd & row = 0 & parity = wb_par & here = wl) then
      written[wb_par][wl] := pnext / 2;
    end;
  end;
  if rd & row = 0 then
    assert !(lrow & parity = wb_par & here = wl) "written count cleared under its write-back";
    written[parity][here] := 0;
  end;
  if appended then
    app_pend := true;
    app_half := pnext % 2;
    app_row := place(wl, pnext / 2);
  elsif app_go then
    app_pend := false;
    undefine app_half;
    undefine app_row;
  end;
  dir_busy := dir_go | (dir_busy & app.st = ADIRECT);
  dir_written := dir_go;

  undefine done;
  done.v := false;
  if done_now then
    done.v := true;
    done.q := end_par;
    done.l := end_list;
    done.n := end_tail;
    done.app := end_app;
    done.refused := end_ref;
  end;
  if end_here then
    end_pend := true;
    end_par := wb_par;
    end_list := wl;
    end_tail := pnext + (appended ? 1 : 0);
    end_app := appended;
    end_ref := refused;
  elsif done_now then
    end_pend := false;
    undefine end_par;
    undefine end_list;
    undefine end_tail;
    undefine end_app;
    undefine end_ref;
  end;
  if pipe[2].v & pipe[2].last then wb_par := 1 - wb_par; end;

  -- SEQUENCER REGISTERS
  if rd then
    if row = 0 then
      owned[parity][here] := true;
      eol_read[parity][here] := false;
    end;
    if fl.eol then eol_read[parity][here] := true; end;
  end;
  eol_last := rd & fl.eol;
  if eol_last then
    eol_par := parity;
    eol_list := here;
  else
    undefine eol_par;
    undefine eol_list;
  end;

  if launch then batch := nb; end;
  if pend then
    owed := owed + batch;
    since_last := 0;
    batch := 0;
    reading := false;
    parity := 1 - parity;
    cur_list := P;
    row := 0;
  elsif rd then
    reading := true;
    if fl.eol then
      cur_list := O;
      row := 0;
    else
      cur_list := here;
      row := row + 1;
    end;
  end;
  if launch then
    nb := 0;
    nl := 0;
    lcount := 0;
  end;
  fl := nf;

  -- APPENDS THE PASS MISSED
  -- An entry done after the pass has read past its list is not seen by
  -- that pass, so no entry whose command is written later may be seen by
  -- it either. The marks only concern the pass being read and are cleared
  -- at its end.
  if pend then
    missed := false;
    for l: list_t do
      for k: 0..MAXE-1 do
        if k < ref[l].len then ref[l].e[k].late := false; end;
      end;
    end;
    if app.st = APLACE | app.st = ADIRECT | app.st = AQUEUED then app.late := false; end;
  end;
  if landed & reading then
    if eol_read[parity][landed_list] | (landed_list = P & cur_list = O) then missed := true; end;
  end;

  -- RESULTS REACHING THE FIFO
  arrive := 0;
  for k: 0..1 do
    if spine[k].v then
      arrive := arrive + 1;
      assert arrive = 1 "two results on the spine in one cycle";
      assert fn < FIFO_DEPTH "result FIFO overflow";
      fifo[fn] := spine[k];
      fn := fn + 1;
      owed := owed - 1;
      undefine spine[k];
      spine[k].v := false;
    end;
  end;

  -- SLOTS
  slot_step(1);
  slot_step(0);

  -- RESULT DELIVERY
  if rr & fn > 0 then
    assert fifo[0].age = 0 "result out of header order";
    if fifo[0].hit & fifo[0].unl then
      assert !hfree[fifo[0].h] "result read a freed handle";
      hfree[fifo[0].h] := true;
    end;
    fifo[0] := fifo[1];
    undefine fifo[1];
    fifo[1].v := false;
    fn := fn - 1;
    nout := nout - 1;
    age_down();
  end;

  -- PIPELINE ADVANCE
  pipe[2] := pipe[1];
  pipe[1] := pipe[0];
  pipe[0] := rowin;

  -- HEADER LOADS, TIMED FROM THE LAUNCH
  if nl < nb & lcount >= nl + 2 then
    assert !slot[nl].nxt.v "header load overwrote a header not yet taken";
    slot[nl].nxt := ib[nl];
    undefine ib[nl];
    ib[nl].v := false;
    nl := nl + 1;
  end;

  -- HEADER INTAKE
  if hin != 0 then
    ib[nb].v := true;
    ib[nb].key := hin - 1;
    ib[nb].age := nout;
    nb := nb + 1;
    nout := nout + 1;
  end;

  -- COMMAND INPUT
  -- The handle stays in the pool until the append completes.
  if ain = 2 * KINDS + 1 then
    app.st := ACOUNTS;
    app.wait := 0;
    for q: par_t do
      for l: list_t do
        cwait[q][l] := owned[q][l] & (!reading | q != parity);
      end;
    end;
    for l: list_t do
      for k: 0..MAXE-1 do
        if k < ref[l].len then
          if ref[l].e[k].c != 0 & hfree[ref[l].e[k].h] then ref[l].e[k].gone := true; end;
        end;
      end;
    end;
  elsif ain != 0 then
    undefine h;
    for k: hnd_t do
      if hfree[k] & isundefined(h) then h := k; end;
    end;
    if !isundefined(h) then
      app.st := APLACE;
      app.wait := 0;
      app.late := reading & missed;
      app.l := (ain - 1) / KINDS;
      app.e.v := true;
      app.e.stale := false;
      app.e.h := h;
      app.e.key := ((ain - 1) % KINDS + 1) / 2;
      if (ain - 1) % KINDS < 2 then app.e.kind := ONCE; else app.e.kind := PERSIST; end;
    end;
  end;
  if app.st != ACOUNTS then
    for q: par_t do
      for l: list_t do
        cwait[q][l] := false;
      end;
    end;
  end;

  if since_last < GAP then since_last := since_last + 1; end;
  if lcount < 3 then lcount := lcount + 1; end;
  -- work left once traffic stops
  if quiet & !drained() then
    assert drain < DRAIN "work does not drain once traffic stops";
    drain := drain + 1;
  end;

  if SCRIPT != 0 & step < 31 & script(step) = hin * 100 + ain * 10 + (rr ? 1 : 0) then
    step := step + 1;
  end;
end;
end;

-- ENVIRONMENT
rule "traffic stops"
  !quiet & SCRIPT = 0
==>
begin
  quiet := true;
end;

rule "traffic resumes"
  quiet & SCRIPT = 0 & drained()
==>
begin
  quiet := false;
  drain := 0;
end;

-- OWNERSHIP
invariant "lists within the rows"
  rows(tail[P]) + rows(tail[O]) <= NROW;

invariant "row in flight only in an owned list"
  forall r: phys_t do
    inflight[r] != 0 -> exists l: list_t do owned[inflight[r] - 1][l] end
  end;

invariant "queued append held by its pass"
  app.st = AQUEUED ->
    owned[app.par][app.l]
    | (OVERFLOW_JOINS & app.l = O & reading & cur_list = O & parity = app.par);

invariant "direct append only to a list no pass owns"
  app.st = ADIRECT -> !is_owned(app.l) & blocked[app.l];

-- DATA
invariant "tail matches the reference"
  forall l: list_t do tail[l] = ref[l].len end;

invariant "live handles unique and allocated"
  forall h: hnd_t do
    (exists l: list_t do exists k: 0..MAXE-1 do
       k < ref[l].len & ref[l].e[k].c = 0 & ref[l].e[k].h = h end end ? 1 : 0)
    + (app.st = APLACE | app.st = ADIRECT | app.st = AQUEUED ? (app.e.h = h ? 1 : 0) : 0) <= 1
    &
    (hfree[h] ->
       !(exists l: list_t do exists k: 0..MAXE-1 do
           k < ref[l].len & ref[l].e[k].c = 0 & ref[l].e[k].h = h end end)
       & !(exists k: 0..1 do
             (fifo[k].v & fifo[k].hit & fifo[k].h = h)
             | (spine[k].v & spine[k].hit & spine[k].h = h)
             | (slot[k].act.v & slot[k].hit & slot[k].h = h) end))
    &
    ((app.st = APLACE | app.st = ADIRECT | app.st = AQUEUED) & app.e.h = h -> hfree[h])
  end;

invariant "idle list matches the reference"
  forall l: list_t do
    !is_owned(l) ->
      forall k: 0..MAXE-1 do
        k < tail[l] ->
          ref[l].e[k].c = 0
          & sram[place(l, k / 2)][k % 2].v
          & !sram[place(l, k / 2)][k % 2].stale
          & sram[place(l, k / 2)][k % 2].h = ref[l].e[k].h
      end
  end;

cover "replayed trace completes" SCRIPT = 0 | step = 31;

invariant "replayed trace drains"
  SCRIPT = 0 | step < 31 | drained();

cover "append waits after traffic stops with a segment free" quiet & app.st != AIDLE & gap() > 0;
