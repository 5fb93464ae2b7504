-- ===========================================================================
-- reg_bus.m : register bus handshake, cycle level, both clocks
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  TAGS           : 4;   -- tag modulus, 16 in the design
  ACCESSES       : 3;   -- accesses issued by the host
  TARGET_RESETS  : 1;
  USB_RESETS     : 1;

type
  tag_t    : 0..TAGS-1;
  id_t     : 0..ACCESSES;          -- 0 is no access
  count_t  : 0..ACCESSES;
  warm_t   : 0..2;
  report_t : enum { NONE, OK, FAIL, LOST };

  m_state_t : enum { L_DIRTY, L_IDLE, L_ARM, L_WAIT, L_COMMIT, L_DRAIN };
  t_state_t : enum { T_BLOCK, T_IDLE, T_READ, T_ACK, T_ACKED };

var
  -- requester outputs, with write and the access id as the bundled data
  w_req     : boolean;
  w_commit  : boolean;
  w_tag     : tag_t;
  w_write   : boolean;
  w_id      : id_t;

  -- target outputs, with the read value standing for the access it answers
  w_ack      : boolean;
  w_ack_tag  : tag_t;
  w_rdata    : id_t;
  w_seen_req : boolean;
  w_seen_tag : tag_t;
  w_reset    : boolean;

  -- wires changed at the latest edge of their source, the only changes that
  -- can reach the other side's flops inside their setup window
  f_req      : boolean;
  f_commit   : boolean;
  f_tag      : boolean;
  f_ack      : boolean;
  f_ack_tag  : boolean;
  f_seen_req : boolean;
  f_seen_tag : boolean;
  f_reset    : boolean;

  -- requester, clk_usb
  m_state      : m_state_t;
  m_pending    : boolean;
  m_id         : id_t;
  m_clean_prev : boolean;
  ms_ack       : boolean;
  ms_ack_tag   : tag_t;
  ms_seen_req  : boolean;
  ms_seen_tag  : tag_t;
  ms_reset     : boolean;
  ml_ack       : boolean;           -- wire values at the previous usb edge
  ml_ack_tag   : tag_t;
  ml_seen_req  : boolean;
  ml_seen_tag  : tag_t;
  ml_reset     : boolean;

  -- target, its own clock
  t_state      : t_state_t;
  t_warm       : warm_t;
  t_held_valid : boolean;
  t_held_tag   : tag_t;
  t_current    : tag_t;
  t_write      : boolean;
  t_id         : id_t;
  ts_req       : boolean;
  ts_tag       : tag_t;
  ts_commit    : boolean;
  tp_req       : boolean;
  tp_tag       : tag_t;
  tl_req       : boolean;           -- wire values at the previous target edge
  tl_tag       : tag_t;
  tl_commit    : boolean;

  -- checker state, not part of the design
  issued        : count_t;
  target_resets : 0..TARGET_RESETS;
  usb_resets    : 0..USB_RESETS;
  reported      : array [id_t] of report_t;
  committed     : array [id_t] of boolean;
  voided        : array [id_t] of boolean;   -- accepted, then the target reset
  ok_write      : id_t;

-- ---------------------------------------------------------------------------
-- Gray tags and sampling
-- ---------------------------------------------------------------------------

function gray_next(t: tag_t): tag_t;
begin
  switch t
    case 0: return 1;
    case 1: return 3;
    case 3: return 2;
    else    return 0;
  endswitch;
end;

-- A flop whose input changed at the source's latest edge resolves to the
-- old or the new value. Each bit of a tag resolves on its own. An input that
-- changed at an earlier source edge is sampled new.
function sample_bit(old: boolean; new: boolean; fresh: boolean; pick: boolean): boolean;
begin
  if fresh & old != new & !pick then return old; endif;
  return new;
end;

-- Picking the old value is offered only where it differs from the new one,
-- so that no two choices lead to the same state
function pickable(old: boolean; new: boolean; fresh: boolean; pick: boolean): boolean;
begin
  return pick | (fresh & old != new);
end;

function pickable_tag(old: tag_t; new: tag_t; fresh: boolean; pick: 0..3): boolean;
begin
  return (pick % 2 = 1 | (fresh & old % 2 != new % 2))
         & (pick / 2 = 1 | (fresh & old / 2 != new / 2));
end;

function sample_tag(old: tag_t; new: tag_t; fresh: boolean; pick: 0..3): tag_t;
var low, high: 0..1;
begin
  if fresh & old % 2 != new % 2 & pick % 2 = 0 then low := old % 2; else low := new % 2; endif;
  if fresh & old / 2 != new / 2 & pick / 2 = 0 then high := old / 2; else high := new / 2; endif;
  return high * 2 + low;
end;

-- ---------------------------------------------------------------------------
-- Checks
-- ---------------------------------------------------------------------------

procedure report(status: report_t);
begin
  if status = OK then
    if !w_write then
      assert w_rdata = m_id "read answered with the value of another access";
    else
      ok_write := m_id;
    endif;
  else
    assert !committed[m_id] "write reported as failed took effect";
  endif;
  reported[m_id] := status;
  m_pending := false;
  undefine m_id;
end;

procedure commit(id: id_t);
begin
  assert id != 0 "commit without an access";
  assert reported[id] = OK "write committed that was not reported ok";
  assert !committed[id] "write committed twice";
  committed[id] := true;
end;

-- Fields that mean nothing while the target is idle are left undefined, so
-- that idle states do not multiply
procedure target_idle();
begin
  undefine t_current;
  undefine t_write;
  undefine t_id;
end;

-- ---------------------------------------------------------------------------
-- Host
-- ---------------------------------------------------------------------------

ruleset is_write: boolean do
  rule "host issues an access"
    !m_pending & issued < ACCESSES
  ==>
  begin
    issued    := issued + 1;
    m_id      := issued;
    m_pending := true;
    w_id      := issued;
    w_write   := is_write;
  end;
end;

-- ---------------------------------------------------------------------------
-- Requester clock edge
-- ---------------------------------------------------------------------------

ruleset p_ack: boolean; p_ack_tag: 0..3; p_seen_req: boolean; p_seen_tag: 0..3;
        p_reset: boolean; expired: boolean do
  rule "usb edge"
    (m_pending | !expired)
    & pickable(ml_ack, w_ack, f_ack, p_ack)
    & pickable_tag(ml_ack_tag, w_ack_tag, f_ack_tag, p_ack_tag)
    & pickable(ml_seen_req, w_seen_req, f_seen_req, p_seen_req)
    & pickable_tag(ml_seen_tag, w_seen_tag, f_seen_tag, p_seen_tag)
    & pickable(ml_reset, w_reset, f_reset, p_reset)
  ==>
  var clean_now, clean, matched: boolean;
      old_req, old_commit: boolean;
      old_tag: tag_t;
  begin
    ms_ack      := sample_bit(ml_ack, w_ack, f_ack, p_ack);
    ms_ack_tag  := sample_tag(ml_ack_tag, w_ack_tag, f_ack_tag, p_ack_tag);
    ms_seen_req := sample_bit(ml_seen_req, w_seen_req, f_seen_req, p_seen_req);
    ms_seen_tag := sample_tag(ml_seen_tag, w_seen_tag, f_seen_tag, p_seen_tag);
    ms_reset    := sample_bit(ml_reset, w_reset, f_reset, p_reset);
    old_req     := w_req;
    old_commit  := w_commit;
    old_tag     := w_tag;
    ml_ack      := w_ack;
    ml_ack_tag  := w_ack_tag;
    ml_seen_req := w_seen_req;
    ml_seen_tag := w_seen_tag;
    ml_reset    := w_reset;

    clean_now    := !ms_ack & !ms_seen_req & ms_seen_tag = w_tag;
    clean        := clean_now & m_clean_prev;
    m_clean_prev := clean_now;
    matched      := ms_ack & ms_ack_tag = w_tag;

    switch m_state
      case L_DIRTY:
        if clean then
          m_state := L_IDLE;
          if ok_write != 0 then
            assert committed[ok_write] | voided[ok_write]
              "write reported ok was not committed";
            ok_write := 0;
          endif;
        endif;
        if m_pending & (ms_reset | expired) then report(FAIL); endif;

      case L_IDLE:
        if !clean then
          m_state := L_DIRTY;
        elsif m_pending & ms_reset then
          report(FAIL);
        elsif m_pending then
          m_state  := L_ARM;
          w_tag    := gray_next(w_tag);
          w_commit := false;
        endif;

      case L_ARM:
        m_state := L_WAIT;
        w_req   := true;

      case L_WAIT:
        if matched then
          m_state  := L_COMMIT;
          w_commit := true;
          report(OK);
        elsif ms_reset | expired then
          m_state := L_DIRTY;
          w_req   := false;
          report(FAIL);
        endif;

      case L_COMMIT:
        m_state := L_DRAIN;
        w_req   := false;

      case L_DRAIN:
        if !ms_ack then
          m_state  := L_DIRTY;
          w_commit := false;
        endif;
    endswitch;

    f_req    := w_req != old_req;
    f_commit := w_commit != old_commit;
    f_tag    := w_tag != old_tag;
  end;
end;

-- ---------------------------------------------------------------------------
-- Target clock edge, never while the target is in reset
-- ---------------------------------------------------------------------------

ruleset p_req: boolean; p_tag: 0..3; p_commit: boolean do
  rule "target edge"
    !w_reset
    & pickable(tl_req, w_req, f_req, p_req)
    & pickable_tag(tl_tag, w_tag, f_tag, p_tag)
    & pickable(tl_commit, w_commit, f_commit, p_commit)
  ==>
  var stable, seen_low, seen_new, accept: boolean;
      old_ack, old_seen_req: boolean;
      old_ack_tag, old_seen_tag: tag_t;
  begin
    tp_req    := ts_req;
    tp_tag    := ts_tag;
    ts_req    := sample_bit(tl_req, w_req, f_req, p_req);
    ts_tag    := sample_tag(tl_tag, w_tag, f_tag, p_tag);
    ts_commit := sample_bit(tl_commit, w_commit, f_commit, p_commit);
    old_ack      := w_ack;
    old_ack_tag  := w_ack_tag;
    old_seen_req := w_seen_req;
    old_seen_tag := w_seen_tag;
    tl_req    := w_req;
    tl_tag    := w_tag;
    tl_commit := w_commit;

    stable   := t_warm = 2 & ts_req = tp_req & ts_tag = tp_tag;
    seen_low := stable & !ts_req;
    seen_new := stable & ts_req & t_held_valid & ts_tag != t_held_tag;
    accept   := stable & ts_req & (t_state = T_IDLE | (t_state = T_BLOCK & seen_new));
    if t_warm < 2 then t_warm := t_warm + 1; endif;

    if accept then
      t_held_valid := false;
      undefine t_held_tag;
      t_state    := T_READ;
      t_current  := ts_tag;
      w_seen_req := true;
      w_seen_tag := ts_tag;
      t_write    := w_write;
      t_id       := w_id;
    else
      switch t_state
        case T_BLOCK:
          if seen_low then
            t_state    := T_IDLE;
            w_seen_req := false;
            w_seen_tag := ts_tag;
            t_held_valid := false;
            undefine t_held_tag;
          elsif stable & !t_held_valid then
            t_held_valid := true;
            t_held_tag   := ts_tag;
          endif;

        case T_IDLE:
          if seen_low then
            w_seen_req := false;
            w_seen_tag := ts_tag;
          endif;

        case T_READ:
          t_state   := T_ACK;
          w_rdata   := t_id;
          w_ack_tag := t_current;

        case T_ACK:
          t_state := T_ACKED;
          w_ack   := true;

        case T_ACKED:
          if seen_low then
            t_state    := T_IDLE;
            w_ack      := false;
            w_seen_req := false;
            w_seen_tag := ts_tag;
            if t_write & ts_commit then commit(t_id); endif;
            target_idle();
          elsif stable & ts_tag != t_current then
            t_state := T_IDLE;
            w_ack   := false;
            target_idle();
          endif;
      endswitch;
    endif;

    f_ack      := w_ack != old_ack;
    f_ack_tag  := w_ack_tag != old_ack_tag;
    f_seen_req := w_seen_req != old_seen_req;
    f_seen_tag := w_seen_tag != old_seen_tag;
    f_reset    := false;
  end;
end;

-- ---------------------------------------------------------------------------
-- Resets
-- ---------------------------------------------------------------------------

procedure target_reset_state();
begin
  t_state      := T_BLOCK;
  t_warm       := 0;
  t_held_valid := false;
  undefine t_held_tag;
  target_idle();
  ts_req       := true;
  ts_tag       := 0;
  ts_commit    := false;
  tp_req       := true;
  tp_tag       := 0;
  tl_req       := w_req;
  tl_tag       := w_tag;
  tl_commit    := w_commit;
  w_ack        := false;
  w_seen_req   := true;
  w_seen_tag   := 0;
end;

-- A reset clears the target's registers, so a write that the target had
-- accepted and not yet committed is lost with them, even if it is reported ok
-- afterwards. The response tag and value are held.
rule "target reset asserts"
  !w_reset & target_resets < TARGET_RESETS
==>
begin
  target_resets := target_resets + 1;
  w_reset       := true;
  ok_write      := 0;
  if t_state != T_BLOCK & t_state != T_IDLE then voided[t_id] := true; endif;
  f_ack         := w_ack;
  f_seen_req    := !w_seen_req;
  f_seen_tag    := w_seen_tag != 0;
  f_reset       := true;
  target_reset_state();
end;

rule "target reset releases"
  w_reset
==>
begin
  w_reset := false;
  f_reset := true;
end;

rule "usb reset"
  usb_resets < USB_RESETS
==>
begin
  usb_resets   := usb_resets + 1;
  f_req        := w_req;
  f_commit     := w_commit;
  f_tag        := w_tag != 0;
  if m_pending then reported[m_id] := LOST; endif;
  m_pending    := false;
  undefine m_id;
  m_state      := L_DIRTY;
  m_clean_prev := false;
  w_req        := false;
  w_commit     := false;
  w_tag        := 0;
  ms_ack       := false;
  ms_ack_tag   := 0;
  ms_seen_req  := true;
  ms_seen_tag  := 0;
  ms_reset     := true;
  ok_write     := 0;
end;

-- ---------------------------------------------------------------------------
-- Start and properties
-- ---------------------------------------------------------------------------

startstate
begin
  w_req    := false;
  w_commit := false;
  w_tag    := 0;
  w_write  := false;
  w_id     := 0;
  w_reset  := false;
  target_reset_state();
  w_ack_tag := 0;
  w_rdata   := 0;
  f_req      := false;
  f_commit   := false;
  f_tag      := false;
  f_ack      := false;
  f_ack_tag  := false;
  f_seen_req := false;
  f_seen_tag := false;
  f_reset    := false;

  m_state      := L_DIRTY;
  m_pending    := false;
  undefine m_id;
  m_clean_prev := false;
  ms_ack       := false;
  ms_ack_tag   := 0;
  ms_seen_req  := true;
  ms_seen_tag  := 0;
  ms_reset     := false;
  ml_ack       := false;
  ml_ack_tag   := 0;
  ml_seen_req  := true;
  ml_seen_tag  := 0;
  ml_reset     := false;

  issued        := 0;
  target_resets := 0;
  usb_resets    := 0;
  ok_write      := 0;
  for i: id_t do
    reported[i]  := NONE;
    committed[i] := false;
    voided[i]    := false;
  endfor;
end;

-- Every access finishes and the channel comes back clean, whatever happened
liveness "channel returns to idle"
  m_state = L_IDLE & !m_pending;
