-- Resolve bank pipeline

-- One bank, cycle by cycle. The rule "clock" is one clock edge: it
-- evaluates every combinational signal from the registers and the inputs it
-- is given (a fragment offered by the lanes, a strobe, the raster taking a
-- record), then loads every register. Fields of a register that holds
-- nothing are undefined, so that reading one is an error and idle data does
-- not multiply the states.

const
  NADDR: 2;       -- words per half
  NSLOT: 1;       -- history slots, word index mod NSLOT
  GROUP: 1;       -- words per written flag of the drain
  NF: 3;          -- fragments per line
  NKEY: 2;        -- depth key values
  NTAG: 2;        -- line tags in use
  QDEPTH: 4;      -- crossbar queue entries
  NSTROBE: 5;     -- strobes in the script
  AHEAD: 2;       -- drain records ahead of the raster
  DRAIN_WAIT: 3;  -- longest wait of a drain read
  HEAD_WAIT: 8;   -- longest wait of the queue head
  CHECK_LIVENESS: false;

  -- Port order: false takes a drain read ahead of the pipeline's write and
  -- buffers the write, true serves every write first.
  WRITE_FIRST: false;

  -- Faults injected on purpose, 0 for the design:
  --   1 no forwarding from the last write (stale read)
  --   2 no forwarding from the write buffer
  --   3 equal keys replace the stored record
  --   4 a line starts before the drain of the line two back
  --   5 the field action does not wait for the last drain
  --   6 the field action also waits for a line strobe, which never comes
  --   7 the last write is read from the buffer, which loads every result
  --   8 a skip ignores a fill write to its word in the same cycle
  --   9 a buffered write does not set its word's flag
  --  10 a skipped fragment meets the empty record ahead of all forwarding
  --  11 a line start leaves the word flags set
  --  12 a history hit without the index compare
  --  13 the known key ranks above the last-write forwarding
  --  14 a line start leaves the history valid
  --  15 the sweep leaves the history valid
  --  16 the history's key is carried over a write in the same cycle
  FAULT: 0;

type
  idx_t: 0..NADDR-1;
  slot_t: 0..NSLOT-1;
  half_t: 0..1;
  seq_t: 0..NF-1;
  key_t: 0..NKEY-1;
  tag_t: 0..NTAG;            -- NTAG stands for the empty tag 511
  line_t: 0..2*NTAG-1;
  word_t: 0..2*NADDR-1;
  count_t: 0..NF;
  qcount_t: 0..QDEPTH;
  strobe_t: enum { LINE, FIELD };
  op_t: enum { IDLE, SWEEP, WRITE_BUFFER, DRAIN, WRITE_RESULT, FILL };

  record_t: record
    tag: tag_t;
    key: key_t;
    seq: seq_t;
  end;

  expect_t: record
    kept: boolean;
    key: key_t;
    seq: seq_t;
  end;

  held_t: record
    half: half_t;
    tag: tag_t;
  end;

var
  -- SRAM and its output
  mem: array [half_t] of array [idx_t] of record_t;
  dout: record_t;

  -- crossbar queue, head at 0
  xq: array [0..QDEPTH-1] of seq_t;
  xq_n: qcount_t;
  xq_ready: boolean;

  -- bank pipeline
  iss_v: boolean;
  iss: seq_t;
  acc_v: boolean;
  acc: seq_t;
  cmp_v: boolean;
  cmp: seq_t;
  cap: record_t;
  res_v: boolean;
  res: seq_t;
  buf_v: boolean;
  buf: seq_t;
  lw_v: boolean;
  lw: seq_t;
  acc_skip: boolean;
  cmp_skip: boolean;
  acc_known: boolean;
  acc_key: key_t;
  cmp_known: boolean;
  cmp_key: key_t;
  drain_d1: boolean;
  drain_d2: boolean;
  empty_d1: boolean;
  empty_d2: boolean;
  word_written: array [idx_t] of boolean;
  group_written: array [half_t] of array [idx_t] of boolean;
  hist_v: array [slot_t] of boolean;
  hist_idx: array [slot_t] of idx_t;
  hist_key: array [slot_t] of key_t;
  sw_pend: boolean;
  sw_act: boolean;
  sw_ptr: word_t;

  -- line control
  strobe_pos: 0..NSTROBE;
  line: line_t;
  filling: boolean;
  fill_half: half_t;
  fill_tag: tag_t;
  walk_done: boolean;
  held: array [0..1] of held_t;
  held_n: 0..2;
  half_held: array [half_t] of boolean;

  -- readout
  draining: boolean;
  drain_half: half_t;
  drain_tag: tag_t;
  dr_next: 0..NADDR;
  dr_ret: 0..NADDR;
  dr_out: 0..AHEAD;
  dr_have: 0..AHEAD;
  dr_taken: 0..NADDR;
  dr_wait: 0..DRAIN_WAIT;
  dr_req: boolean;
  hd_wait: 0..HEAD_WAIT;
  sw_wait: 0..HEAD_WAIT;

  -- ghost: the line's fragments and the walk-order result per word
  npushed: count_t;
  fr_idx: array [seq_t] of idx_t;
  fr_key: array [seq_t] of key_t;
  fr_win: array [seq_t] of boolean;    -- walk-order winner not yet written
  expect: array [half_t] of array [idx_t] of expect_t;

function script(n: 0..NSTROBE-1): strobe_t;
begin
  if n = 3 then
    return FIELD;
  end;
  return LINE;
end;

function matches(r: record_t; e: expect_t; t: tag_t): boolean;
begin
  if !e.kept then
    return r.tag != t;
  end;
  return r.tag = t & r.key = e.key & r.seq = e.seq;
end;

procedure clear_record(var r: record_t);
begin
  r.tag := NTAG;
  undefine r.key;
  undefine r.seq;
end;

procedure fill_record(var r: record_t; s: seq_t);
begin
  r.tag := fill_tag;
  r.key := fr_key[s];
  r.seq := s;
end;

-- check a write against walk order and retire its ghost winner
procedure check_write(s: seq_t);
begin
  assert filling "write outside a fill";
  assert fr_win[s] "write of a fragment that is no walk-order winner, or written twice";
  for t: seq_t do
    if t < s then
      assert !(fr_win[t] & fr_idx[t] = fr_idx[s]) "writes to one word out of walk order";
    end;
  end;
  fr_win[s] := false;
end;

-- did the fragment in compare win against the newest record
function compare_wins(s: seq_t): boolean;
var
  i: idx_t;
  k: key_t;
  stored: key_t;
begin
  i := fr_idx[s];
  k := fr_key[s];
  if FAULT = 10 & cmp_skip then
    return true;
  end;
  if res_v & fr_idx[res] = i then
    stored := fr_key[res];
  elsif FAULT != 2 & buf_v & fr_idx[buf] = i then
    stored := fr_key[buf];
  elsif FAULT = 7 & lw_v & fr_idx[buf] = i then
    stored := fr_key[buf];
  elsif FAULT = 13 & cmp_known then
    stored := cmp_key;
  elsif FAULT != 1 & FAULT != 7 & lw_v & fr_idx[lw] = i then
    stored := fr_key[lw];
  elsif cmp_known then
    stored := cmp_key;
  elsif cmp_skip | cap.tag != fill_tag then
    return true;
  else
    stored := cap.key;
  end;
  if FAULT = 3 then
    return k >= stored;
  end;
  return k > stored;
end;

function bank_busy(): boolean;
begin
  return sw_pend | sw_act | iss_v | acc_v | cmp_v | res_v | buf_v;
end;

function finished(): boolean;
begin
  return strobe_pos = NSTROBE & !filling & !draining & held_n = 0 & !bank_busy();
end;

ruleset push: 0..NADDR*NKEY; go: boolean; ask: boolean do
rule "clock"
  (push = 0 | (filling & !walk_done & xq_ready))
  & (!ask | (draining & !dr_req))
  & (!go | strobe_pos < NSTROBE)
==>
var
  op: op_t;
  drain_read: boolean;
  drain_empty: boolean;
  fill_write: boolean;
  written_seq: seq_t;
  issue_written: boolean;
  same_write: boolean;
  history_hit: boolean;
  issue_known: boolean;
  known_key: key_t;
  slot: slot_t;
  fill_skip: boolean;
  fill_next: boolean;
  q_pop: boolean;
  win: boolean;
  fill_done: boolean;
  drain_done: boolean;
  line_go: boolean;
  field_go: boolean;
  sweep_start: boolean;
  pipe_empty: boolean;
  new_half: half_t;
  pi: idx_t;
  pk: key_t;
  read: record_t;
  xq_n_next: qcount_t;
begin
  -- drain of an unwritten group, answered without the port
  drain_read := dr_req & group_written[drain_half][dr_next / GROUP];
  drain_empty := dr_req & !group_written[drain_half][dr_next / GROUP];

  -- port: buffered write, drain read, pipeline write, fill read
  if sw_act then
    op := SWEEP;
  elsif buf_v then
    op := WRITE_BUFFER;
  elsif WRITE_FIRST & res_v then
    op := WRITE_RESULT;
  elsif drain_read then
    op := DRAIN;
  elsif res_v then
    op := WRITE_RESULT;
  else
    op := IDLE;
  end;

  -- Skip the fill read of a word whose record is known without it: the
  -- line has not written the word, the history holds the word's last write,
  -- or the word is written in this cycle. A write in this cycle reaches
  -- neither the flags nor the last-write register in time for the compare,
  -- so the skip carries its key.
  fill_write := op = WRITE_BUFFER | op = WRITE_RESULT;
  if op = WRITE_BUFFER then
    written_seq := buf;
  elsif op = WRITE_RESULT then
    written_seq := res;
  end;
  issue_written := false;
  same_write := false;
  history_hit := false;
  if iss_v then
    issue_written := word_written[fr_idx[iss]];
    same_write := FAULT != 8 & fill_write & fr_idx[written_seq] = fr_idx[iss];
    slot := fr_idx[iss] % NSLOT;
    history_hit := hist_v[slot] & (FAULT = 12 | hist_idx[slot] = fr_idx[iss]);
    if FAULT = 16 & history_hit then
      known_key := hist_key[slot];
    elsif same_write then
      known_key := fr_key[written_seq];
    elsif history_hit then
      known_key := hist_key[slot];
    end;
  end;
  issue_known := same_write | history_hit;
  fill_skip := !sw_act & iss_v & ((!issue_written & !same_write) | issue_known);
  if op = IDLE & iss_v & !fill_skip then
    op := FILL;
  end;
  fill_next := op = FILL | fill_skip;

  assert !(buf_v & op != WRITE_BUFFER) "buffered write displaced";
  assert !(sw_act & (iss_v | acc_v | cmp_v | res_v | buf_v)) "sweep beside a fragment";
  if dr_req & op != DRAIN & !drain_empty then
    assert dr_wait < DRAIN_WAIT "drain read starved";
  end;

  -- compare
  win := false;
  if cmp_v then
    win := compare_wins(cmp);
  end;

  -- control, from registered state
  fill_done := filling & walk_done & xq_n = 0 & !bank_busy();
  drain_done := draining & dr_taken = NADDR;
  line_go := false;
  field_go := false;
  new_half := line % 2;
  if go & !filling & !bank_busy() then
    if script(strobe_pos) = LINE then
      line_go := FAULT = 4 | !half_held[new_half];
    else
      field_go := FAULT = 5 | (FAULT != 6 & held_n = 0 & !draining);
    end;
  end;
  sweep_start := field_go;

  -- crossbar pop
  pipe_empty := !iss_v & !acc_v & !cmp_v & !res_v & !buf_v;
  q_pop := xq_n > 0 & !sw_pend & !sw_act & (!iss_v | fill_next);
  if xq_n > 0 & !sw_pend & !sw_act & !q_pop then
    assert hd_wait < HEAD_WAIT "queue head starved";
  end;
  if sw_pend & !pipe_empty then
    assert sw_wait < HEAD_WAIT "sweep held off";
  end;

  -- drain data, checked against walk order in request order
  if drain_d2 then
    assert draining "drain data outside a drain";
    assert matches(cap, expect[drain_half][dr_ret], drain_tag) "drained record differs from walk order";
  end;
  if empty_d2 then
    assert draining "drain data outside a drain";
    assert !expect[drain_half][dr_ret].kept "drained record differs from walk order";
  end;

  ------------------------------------------------------------------ edge

  -- SRAM access and capture
  if (acc_v & !acc_skip) | drain_d1 then
    cap := dout;
  else
    undefine cap;
  end;
  undefine dout;
  switch op
  case SWEEP:
    clear_record(mem[sw_ptr / NADDR][sw_ptr % NADDR]);
  case WRITE_BUFFER:
    check_write(buf);
    fill_record(mem[fill_half][fr_idx[buf]], buf);
  case WRITE_RESULT:
    check_write(res);
    fill_record(mem[fill_half][fr_idx[res]], res);
  case DRAIN:
    assert !(filling & drain_half = fill_half) "drain read in the half being filled";
    dout := mem[drain_half][dr_next];
  case FILL:
    dout := mem[fill_half][fr_idx[iss]];
  else
  end;

  -- word and group flags
  if fill_write then
    if FAULT != 9 | op != WRITE_BUFFER then
      word_written[fr_idx[written_seq]] := true;
    end;
    group_written[fill_half][fr_idx[written_seq] / GROUP] := true;
  end;
  if sw_act then
    for i: idx_t do
      word_written[i] := false;
      for h: half_t do
        group_written[h][i] := false;
      end;
    end;
  end;

  -- write history: the last fill write to each slot, cleared by the sweep
  -- here and at a line start below
  if fill_write then
    slot := fr_idx[written_seq] % NSLOT;
    hist_v[slot] := true;
    hist_idx[slot] := fr_idx[written_seq];
    hist_key[slot] := fr_key[written_seq];
  end;
  if sw_act & FAULT != 15 then
    for j: slot_t do
      hist_v[j] := false;
      undefine hist_idx[j];
      undefine hist_key[j];
    end;
  end;

  -- last-write register
  lw_v := fill_write;
  if fill_write then
    lw := written_seq;
  else
    undefine lw;
  end;

  -- write buffer holds a displaced result
  buf_v := res_v & op != WRITE_RESULT;
  if FAULT = 7 then
    if res_v then
      buf := res;
    elsif !lw_v then
      undefine buf;
    end;
  elsif buf_v then
    buf := res;
  else
    undefine buf;
  end;

  -- result register
  if win then
    res_v := true;
    res := cmp;
  else
    res_v := false;
    undefine res;
  end;

  -- compare and access stages
  if acc_v then
    cmp_v := true;
    cmp := acc;
  else
    cmp_v := false;
    undefine cmp;
  end;
  cmp_skip := acc_skip;
  cmp_known := acc_known;
  if acc_known then
    cmp_key := acc_key;
  else
    undefine cmp_key;
  end;
  if fill_next then
    acc_v := true;
    acc := iss;
  else
    acc_v := false;
    undefine acc;
  end;
  acc_skip := fill_skip;
  acc_known := fill_skip & issue_known;
  if fill_skip & issue_known then
    acc_key := known_key;
  else
    undefine acc_key;
  end;

  -- read issue register
  if q_pop then
    iss_v := true;
    iss := xq[0];
  elsif fill_next then
    iss_v := false;
    undefine iss;
  end;

  -- drain return
  if drain_d2 | empty_d2 then
    dr_ret := dr_ret + 1;
    dr_out := dr_out - 1;
    dr_have := dr_have + 1;
  end;
  drain_d2 := drain_d1;
  drain_d1 := op = DRAIN;
  empty_d2 := empty_d1;
  empty_d1 := drain_empty;

  -- sweep
  if sweep_start then
    sw_pend := true;
    sw_act := false;
    undefine sw_ptr;
  elsif sw_pend & pipe_empty then
    sw_pend := false;
    sw_act := true;
    sw_ptr := 0;
  elsif sw_act then
    if sw_ptr = 2*NADDR-1 then
      sw_act := false;
      undefine sw_ptr;
    else
      sw_ptr := sw_ptr + 1;
    end;
  end;

  -- wait counters
  if xq_n > 0 & !sw_pend & !sw_act & !q_pop then
    hd_wait := hd_wait + 1;
  else
    hd_wait := 0;
  end;
  if sw_pend & !pipe_empty then
    sw_wait := sw_wait + 1;
  else
    sw_wait := 0;
  end;

  -- crossbar queue with registered ready
  xq_n_next := xq_n;
  if q_pop then
    for j := 0 to QDEPTH-1 do
      if j + 1 < xq_n then
        xq[j] := xq[j+1];
      else
        undefine xq[j];
      end;
    end;
    xq_n_next := xq_n_next - 1;
  end;
  if push > 0 then
    pi := (push - 1) / NKEY;
    pk := (push - 1) % NKEY;
    xq[xq_n_next] := npushed;
    xq_n_next := xq_n_next + 1;
    fr_idx[npushed] := pi;
    fr_key[npushed] := pk;
    if !expect[fill_half][pi].kept | pk > expect[fill_half][pi].key then
      fr_win[npushed] := true;
      expect[fill_half][pi].kept := true;
      expect[fill_half][pi].key := pk;
      expect[fill_half][pi].seq := npushed;
    else
      fr_win[npushed] := false;
    end;
    npushed := npushed + 1;
    if npushed = NF then
      walk_done := true;
    end;
  end;
  xq_n := xq_n_next;
  xq_ready := xq_n_next < QDEPTH;

  -- readout requests and the raster
  if dr_req & (op = DRAIN | drain_empty) then
    dr_next := dr_next + 1;
    dr_out := dr_out + 1;
    dr_wait := 0;
  elsif dr_req then
    dr_wait := dr_wait + 1;
  elsif draining then
    dr_wait := 0;
  end;
  if draining & dr_have > 0 then
    dr_have := dr_have - 1;
    dr_taken := dr_taken + 1;
  end;

  -- the readout raises a request when it chooses and holds it until taken
  if draining & !(dr_req & op != DRAIN & !drain_empty) then
    dr_req := ask & dr_next < NADDR & dr_out + dr_have < AHEAD;
  end;

  -- fill complete: the line is held for its drain
  if fill_done then
    for t: seq_t do
      assert !fr_win[t] "walk-order winner never written";
    end;
    for i: idx_t do
      assert matches(mem[fill_half][i], expect[fill_half][i], fill_tag) "final record differs from walk order";
    end;
    filling := false;
    walk_done := false;
    held[held_n].half := fill_half;
    held[held_n].tag := fill_tag;
    held_n := held_n + 1;
    half_held[fill_half] := true;
    undefine fill_half;
    undefine fill_tag;
    undefine npushed;
    undefine fr_idx;
    undefine fr_key;
    undefine fr_win;
  end;

  -- drain complete
  if drain_done then
    draining := false;
    dr_req := false;
    half_held[drain_half] := false;
    if !(filling & fill_half = drain_half) then
      undefine expect[drain_half];
    end;
    undefine drain_half;
    undefine drain_tag;
    undefine dr_next;
    undefine dr_ret;
    undefine dr_out;
    undefine dr_have;
    undefine dr_taken;
    undefine dr_wait;
  end;

  -- drain start, oldest held line first
  if !draining & held_n > 0 & !(drain_done) then
    draining := true;
    drain_half := held[0].half;
    drain_tag := held[0].tag;
    if held_n = 2 then
      held[0] := held[1];
    else
      undefine held[0];
    end;
    undefine held[1];
    held_n := held_n - 1;
    dr_next := 0;
    dr_ret := 0;
    dr_out := 0;
    dr_have := 0;
    dr_taken := 0;
    dr_wait := 0;
  end;

  -- line start and field action
  if line_go | field_go then
    strobe_pos := strobe_pos + 1;
  end;
  if line_go then
    filling := true;
    fill_half := new_half;
    fill_tag := line / 2;
    walk_done := false;
    npushed := 0;
    for i: idx_t do
      if FAULT != 11 then
        word_written[i] := false;
      end;
      group_written[new_half][i] := false;
    end;
    if FAULT != 14 then
      for j: slot_t do
        hist_v[j] := false;
        undefine hist_idx[j];
        undefine hist_key[j];
      end;
    end;
    for i: idx_t do
      expect[new_half][i].kept := false;
      undefine expect[new_half][i].key;
      undefine expect[new_half][i].seq;
    end;
    for t: seq_t do
      fr_win[t] := false;
    end;
    if line < 2*NTAG-1 then
      line := line + 1;
    end;
  end;
  if field_go then
    line := 0;
  end;
end;
end;

startstate "reset"
begin
  -- the SRAM holds garbage that matches tag 0 until the reset sweep
  for h: half_t do
    for i: idx_t do
      mem[h][i].tag := 0;
      mem[h][i].key := NKEY-1;
      mem[h][i].seq := 0;
    end;
  end;
  undefine dout;
  undefine xq;
  xq_n := 0;
  xq_ready := true;
  iss_v := false;
  undefine iss;
  acc_v := false;
  undefine acc;
  cmp_v := false;
  undefine cmp;
  undefine cap;
  res_v := false;
  undefine res;
  buf_v := false;
  undefine buf;
  lw_v := false;
  undefine lw;
  acc_skip := false;
  cmp_skip := false;
  acc_known := false;
  undefine acc_key;
  cmp_known := false;
  undefine cmp_key;
  drain_d1 := false;
  drain_d2 := false;
  empty_d1 := false;
  empty_d2 := false;
  for i: idx_t do
    word_written[i] := false;
    for h: half_t do
      group_written[h][i] := false;
    end;
  end;
  for j: slot_t do
    hist_v[j] := false;
    undefine hist_idx[j];
    undefine hist_key[j];
  end;
  sw_pend := true;
  sw_act := false;
  undefine sw_ptr;
  strobe_pos := 0;
  line := 0;
  filling := false;
  undefine fill_half;
  undefine fill_tag;
  walk_done := false;
  undefine held;
  held_n := 0;
  half_held[0] := false;
  half_held[1] := false;
  draining := false;
  dr_req := false;
  undefine drain_half;
  undefine drain_tag;
  undefine dr_next;
  undefine dr_ret;
  undefine dr_out;
  undefine dr_have;
  undefine dr_taken;
  undefine dr_wait;
  hd_wait := 0;
  sw_wait := 0;
  undefine npushed;
  undefine fr_idx;
  undefine fr_key;
  undefine fr_win;
  undefine expect;
end;

liveness "every state can finish the script" !CHECK_LIVENESS | finished();
