-- ----------------------------------------------------------------------------
-- ring_pipeline.m : replay ring and transmit pipeline, cycle model
-- ----------------------------------------------------------------------------
--
-- One rule firing is one link clock cycle. All registers are computed from
-- their values at the start of the cycle (no bypass unless stated); the
-- nondeterministic inputs of a cycle are the rule parameters: the modem's
-- ready, the return symbol arriving on the pins, the framer's action and a
-- CRC error on a frame whose last beat leaves this cycle.
--
-- Modelled: frame-position ring (F entries: start word, length), content
-- ring (W words), indices front/window/back (modulo 2F), write pointer and
-- word count, credit register, registered 'may start' decision, the return
-- symbol pipeline (pin register, decode register, apply), the reader and
-- its read pipeline (address, bank data, bank select registers), the output
-- register with valid/ready and a one-entry skid buffer, the abort beat.
--
-- Return symbol pipeline, for a NAK:
--   cycle 1  symbol captured in the pin register
--   cycle 2  decoded, NAK registered
--   cycle 3  front := s, window := s (rewind); abort beat into the output
--            register once the beat held there is taken; read pipeline and
--            skid buffer flushed
--   cycle 4  ring read address registered
--   cycle 5  bank read, data registered
--   cycle 6  bank select registered
--   cycle 7  first replayed beat in the output register (valid high)
-- ACK and CREDIT use cycles 1 to 3 as well (front advanced, credit added).
--
-- The read pipeline advances while the skid buffer is empty (the stall is
-- registered); a beat leaving the pipeline while the output register holds
-- an untaken beat goes to the skid buffer. The output register is loaded,
-- in priority order, with a pending abort beat, the skid beat, or the beat
-- leaving the pipeline.
--
-- The ring is read once per beat (the word address is repeated for each
-- beat of a word); frames are 1..LMAX words of BEATS beats.
--
-- The modem is a ghost: it receives the beats taken from the output
-- register, accepts a complete frame with good CRC whose index is the
-- expected one (one buffer each), and answers ACK(last accepted),
-- NAK(expected) at most once per expected value after an error, and
-- CREDIT(1) when it frees a buffer. No timeout is modelled, so after a
-- repeated error the link may stall; deadlock detection is off for this
-- model (progress is checked in link_messages.m).
--
-- Checked: the reader reads only words of closed, unacknowledged frames
-- that the writer has not overwritten; the writer writes only free words;
-- an abort beat is sent exactly when a frame in flight is cut; the beats on
-- the wire are the ring's frames in order, none lost or repeated across a
-- ready drop; a frame never closes without credit and the modem never
-- receives a frame without a free buffer; NAK-to-first-replayed-beat
-- latency with ready high never exceeds LAT_MAX cycles.
--
-- MAYSTART_FIX 0  may_start is registered from the registered credit
--                 count and frame-position count of the current cycle
--              1  may_start is registered from the next-cycle values
--                 (credit after this cycle's close and returned credit,
--                 frame-position entries after this cycle's start/close)
--              2  as 0, and the framer waits HOLDOFF cycles after a frame
--                 closes or is flushed before it may start another

const
  F            : 3;  -- frame-position entries
  W            : 4;  -- content ring words
  LMAX         : 2;  -- words per frame, at most
  BEATS        : 2;  -- beats per word
  C            : 2;  -- modem buffers = full credit
  LAT_MAX      : 9;  -- NAK-to-first-replayed-beat bound, cycles
  MAYSTART_FIX : 2;
  HOLDOFF      : 2;  -- MAYSTART_FIX 2 only

type
  FIx   : 0..2*F-1;          -- frame index, with wrap bit
  FSlot : 0..F-1;
  FCnt  : 0..F;
  WIx   : 0..W-1;
  WCnt  : 0..W;
  WdIx  : 0..LMAX-1;
  WdCnt : 0..LMAX;
  BtIx  : 0..BEATS-1;
  Cred  : 0..C;
  SymK  : enum { S_NONE, S_ACK, S_NAK, S_CREDIT };
  BeatK : enum { B_DATA, B_ABORT };
  Sym   : record k : SymK; s : FIx; end;
  FPos  : record start : WIx; len : 1..LMAX; end;
  -- a beat in the read pipeline
  Tok   : record
            v    : boolean;
            fr   : FIx;      -- frame
            wd   : WdIx;     -- word within the frame
            bt   : BtIx;     -- beat within the word
            last : boolean;  -- last beat of the frame
            wa   : WIx;      -- ring word address (address stage only)
            st   : boolean;  -- ghost: stream (toggled by every rewind)
          end;
  -- a beat in the output register or the skid buffer
  Beat  : record
            v    : boolean;
            k    : BeatK;
            fr   : FIx;
            wd   : WdIx;
            bt   : BtIx;
            last : boolean;
            st   : boolean;  -- ghost
            old  : boolean;  -- ghost: held across a rewind (output only)
          end;
  Lat   : 0..LAT_MAX+1;

var
  -- rings and indices
  fpos     : array [FSlot] of FPos;
  front    : FIx;
  window   : FIx;
  back     : FIx;
  wp       : WIx;        -- write pointer
  wused    : WCnt;       -- words from the front frame's start to wp
  -- framer
  writing  : boolean;
  wlen     : WdCnt;      -- words written into the open frame
  credit   : Cred;
  may_start: boolean;    -- registered decision
  holdoff  : 0..HOLDOFF; -- cycles left before the framer may start
  -- return symbol pipeline
  pin      : Sym;
  dec      : Sym;
  -- reader and read pipeline
  rw       : WdIx;       -- next word of frame 'window' to issue
  rb       : BtIx;       -- next beat of that word
  s_addr   : Tok;
  s_data   : Tok;
  s_sel    : Tok;
  skid     : Beat;
  outr     : Beat;
  ab_pend  : boolean;    -- abort beat waiting for the output register
  tx_mid   : boolean;    -- the beats loaded into outr end inside a frame
  -- ghosts
  wtag     : array [WIx] of FIx;  -- frame owning each ring word
  strm     : boolean;    -- current stream
  w_mid    : boolean;    -- wire: taken beats end inside a frame
  w_fr     : FIx;        -- wire: frame of the last taken data beat
  w_wd     : WdIx;
  w_bt     : BtIx;
  w_next   : FIx;        -- wire: frame expected to start next
  rw_pend  : boolean;    -- a rewind happened; next new frame starts at rw_tgt
  rw_tgt   : FIx;
  m_exp    : FIx;        -- modem: expected frame
  m_acked  : FIx;        -- modem: next frame to acknowledge
  m_used   : Cred;
  m_err    : boolean;    -- modem saw an error since the last good frame
  m_naked  : boolean;    -- NAK sent for the current expected frame
  lat_on   : boolean;
  lat      : Lat;
  lat_rdy  : boolean;    -- ready stayed high since the NAK was captured
  lat_rw   : boolean;    -- that NAK has rewound the window

-- ------------------------------------------------------------- functions

function dist(a : FIx; b : FIx) : FIx;   -- b - a modulo 2F
begin
  return (b + 2*F - a) % (2*F);
end;

function nxt(a : FIx) : FIx;
begin
  return (a + 1) % (2*F);
end;

function slot(a : FIx) : FSlot;
begin
  return a % F;
end;

-- frame a is in the ring (closed, not acknowledged)
function in_ring(a : FIx) : boolean;
begin
  return dist(front, a) < dist(front, back);
end;

procedure clear_tok(var t : Tok);
begin
  undefine t;
  t.v := false;
end;

procedure clear_beat(var b : Beat);
begin
  undefine b;
  b.v := false;
end;

-- free frames front .. upto-1 (acknowledged)
procedure free_to(upto : FIx);
var a : FIx;
begin
  while front != upto do
    a := front;
    for i : WdIx do
      if i < fpos[slot(a)].len then
        assert wtag[(fpos[slot(a)].start + i) % W] = a "ring word owner lost";
        undefine wtag[(fpos[slot(a)].start + i) % W];
      end;
    end;
    wused := wused - fpos[slot(a)].len;
    undefine fpos[slot(a)];
    front := nxt(a);
  end;
end;

-- ghost: a beat leaves the output register towards the modem
procedure wire_take(b : Beat; crc_bad : boolean);
var
  exp_fr : FIx;
begin
  if b.k = B_ABORT then
    assert w_mid "abort beat sent with no frame in flight";
    w_mid := false;
    -- the modem discards the partial frame
  else
    if w_mid then
      assert b.fr = w_fr "wire: beat of another frame inside a frame";
      if w_bt = BEATS - 1 then
        assert b.wd = w_wd + 1 & b.bt = 0 "wire: beat lost or repeated";
      else
        assert b.wd = w_wd & b.bt = w_bt + 1 "wire: beat lost or repeated";
      end;
    else
      assert b.wd = 0 & b.bt = 0 "wire: frame starts without its first beat";
      if rw_pend & !b.old then
        exp_fr := rw_tgt;
        rw_pend := false;
      else
        exp_fr := w_next;
      end;
      assert b.fr = exp_fr "wire: frame out of order";
    end;
    w_fr := b.fr; w_wd := b.wd; w_bt := b.bt;
    w_mid := !b.last;
    if b.last then
      w_next := nxt(b.fr);
      -- modem receives a complete frame
      if crc_bad then
        m_err := true;
      elsif b.fr = m_exp then
        assert m_used < C "modem: frame received with no free buffer";
        m_used := m_used + 1;
        m_exp := nxt(m_exp);
        m_err := false;
        m_naked := false;
      else
        m_err := true;
      end;
    end;
  end;
end;

-- ------------------------------------------------------------------ start

startstate "reset"
begin
  undefine fpos;
  front := 0; window := 0; back := 0;
  wp := 0; wused := 0;
  writing := false; wlen := 0;
  credit := C; may_start := false; holdoff := 0;
  pin.k := S_NONE; undefine pin.s;
  dec.k := S_NONE; undefine dec.s;
  rw := 0; rb := 0;
  clear_tok(s_addr); clear_tok(s_data); clear_tok(s_sel);
  clear_beat(skid); clear_beat(outr);
  ab_pend := false; tx_mid := false;
  undefine wtag;
  strm := false;
  w_mid := false; undefine w_fr; undefine w_wd; undefine w_bt;
  w_next := 0; rw_pend := false; undefine rw_tgt;
  m_exp := 0; m_acked := 0; m_used := 0; m_err := false; m_naked := false;
  lat_on := false; lat := 0; lat_rdy := false; lat_rw := false;
end;

-- ------------------------------------------------------------------ cycle
--
-- wact: 0 framer idle, 1 write a word, 2 write the last word and close the
-- frame, 3 carrier FIFO flush (abort the open frame).

ruleset rdy : boolean; sym : SymK; wact : 0..3; crc_bad : boolean do
rule "clock"
  -- return symbols the modem can send now
  (sym != S_ACK | m_acked != m_exp) &
  (sym != S_NAK | (m_err & !m_naked)) &
  (sym != S_CREDIT | m_used > 0) &
  -- CRC errors matter only on a frame's last beat leaving this cycle
  (!crc_bad | (rdy & outr.v & outr.k = B_DATA & outr.last)) &
  -- the framer acts only when it has something to do
  (wact = 0 | (wact = 3 & writing) |
   (wact = 1 & ((writing & wlen < LMAX - 1) |
                (!writing & may_start & holdoff = 0 & LMAX > 1))) |
   (wact = 2 & (writing | (may_start & holdoff = 0))))
==>
var
  take     : boolean;
  o_front  : FIx;
  o_back   : FIx;
  o_credit : Cred;
  o_wused  : WCnt;
  o_writing: boolean;
  rewind   : boolean;
  adv      : boolean;
  pb       : Beat;       -- beat leaving the read pipeline
  nt       : Tok;
  cin      : 0..1;
  close_now: boolean;
  used     : 0..F+1;
begin
  o_front := front; o_back := back; o_credit := credit;
  o_wused := wused; o_writing := writing;
  take := outr.v & rdy;
  rewind := false;
  cin := 0;
  close_now := false;

  -- ghost latency: count this cycle
  if lat_on then
    if lat < LAT_MAX + 1 then lat := lat + 1; end;
    lat_rdy := lat_rdy & rdy;
  end;

  -- beat taken by the modem this cycle
  if take then
    wire_take(outr, crc_bad);
  end;

  -- cycle 3: apply the decoded symbol
  switch dec.k
  case S_ACK:
    if in_ring(dec.s) then
      assert dist(front, dec.s) < dist(front, window)
        "ACK for a frame the reader has not passed";
      free_to(nxt(dec.s));
    end;
  case S_NAK:
    if dist(front, dec.s) <= dist(front, back) then
      free_to(dec.s);
      window := dec.s; rw := 0; rb := 0;
      rewind := true;
      strm := !strm;
      if tx_mid then ab_pend := true; end;
      rw_pend := true; rw_tgt := dec.s;
      lat_rw := true;
      if outr.v & !take then outr.old := true; end;
      if dec.s = back then lat_on := false; end;  -- nothing to replay
    else
      lat_on := false;                         -- NAK ignored
    end;
  case S_CREDIT:
    cin := 1;
    assert credit < C "credit count above full credit";
    credit := credit + 1;
  else
  end;

  -- cycle 2: decode
  dec := pin;
  -- cycle 1: capture the symbol on the pins
  undefine pin;
  pin.k := sym;
  switch sym
  case S_ACK:
    pin.s := (m_exp + 2*F - 1) % (2*F);
    m_acked := m_exp;
  case S_NAK:
    pin.s := m_exp;
    m_naked := true;
    lat_on := true; lat := 1; lat_rdy := rdy; lat_rw := false;
  case S_CREDIT:
    m_used := m_used - 1;
  else
  end;

  -- read pipeline, output register and skid buffer
  adv := !skid.v;
  clear_beat(pb);
  if rewind then
    clear_tok(s_addr); clear_tok(s_data); clear_tok(s_sel);
    clear_beat(skid);
  elsif adv then
    if s_sel.v then
      pb.v := true; pb.k := B_DATA;
      pb.fr := s_sel.fr; pb.wd := s_sel.wd; pb.bt := s_sel.bt;
      pb.last := s_sel.last; pb.st := s_sel.st; pb.old := false;
    end;
    -- cycle 6: bank select
    s_sel := s_data;
    -- cycle 5: bank read
    if s_addr.v then
      assert in_ring(s_addr.fr) "reader reads a frame that is not closed and unacknowledged";
      assert !isundefined(wtag[s_addr.wa]) "reader reads a free ring word";
      assert wtag[s_addr.wa] = s_addr.fr "reader reads a word the writer overwrote";
      s_data := s_addr;
      undefine s_data.wa;
    else
      clear_tok(s_data);
    end;
    -- cycle 4: issue a read address for the frame at window
    clear_tok(nt);
    if dist(o_front, window) < dist(o_front, o_back) then
      nt.v := true;
      nt.fr := window; nt.wd := rw; nt.bt := rb;
      nt.wa := (fpos[slot(window)].start + rw) % W;
      nt.last := (rw = fpos[slot(window)].len - 1) & (rb = BEATS - 1);
      nt.st := strm;
      if rb = BEATS - 1 then
        rb := 0;
        if nt.last then rw := 0; window := nxt(window); else rw := rw + 1; end;
      else
        rb := rb + 1;
      end;
    end;
    s_addr := nt;
  end;

  if !outr.v | take then
    if ab_pend then
      clear_beat(outr);
      outr.v := true; outr.k := B_ABORT; outr.old := false;
      ab_pend := false;
      tx_mid := false;
      if pb.v then skid := pb; end;
    elsif skid.v then
      outr := skid;
      clear_beat(skid);
    elsif pb.v then
      outr := pb;
    else
      clear_beat(outr);
    end;
    if outr.v & outr.k = B_DATA then
      assert outr.st = strm "beat of a flushed stream reaches the output register";
      tx_mid := !outr.last;
      if lat_on & lat_rw then
        -- first replayed beat in the output register
        if lat_rdy then
          assert lat <= LAT_MAX "NAK to first replayed beat latency exceeded";
        end;
        lat_on := false;
      end;
    end;
  else
    if pb.v then
      assert !skid.v "skid buffer overflow";
      skid := pb;
    end;
  end;

  -- framer: writes one word a cycle, checks room with the start-of-cycle
  -- registers (no bypass of this cycle's acknowledge)
  if wact = 3 then
    if writing then
      for i : WdIx do
        if i < wlen then undefine wtag[(fpos[slot(o_back)].start + i) % W]; end;
      end;
      wp := fpos[slot(o_back)].start;
      wused := wused - wlen;
      undefine fpos[slot(o_back)];
      writing := false; wlen := 0;
    end;
  elsif wact != 0 & o_wused < W & (writing | (may_start & holdoff = 0)) then
    if !writing then
      writing := true; wlen := 0;
      assert isundefined(fpos[slot(o_back)].start) "frame-position entry in use";
      fpos[slot(o_back)].start := wp;
    end;
    close_now := wact = 2;
    assert isundefined(wtag[wp]) "writer overwrites an unacknowledged ring word";
    wtag[wp] := o_back;
    wp := (wp + 1) % W;
    wused := wused + 1;
    wlen := wlen + 1;
    if close_now then
      assert o_credit > 0 "frame closed with no credit";
      fpos[slot(o_back)].len := wlen;
      credit := credit - 1;
      back := nxt(o_back);
      writing := false; wlen := 0;
    end;
  end;

  -- holdoff after a close or a flush
  if MAYSTART_FIX = 2 then
    if close_now | wact = 3 then
      holdoff := HOLDOFF;
    elsif holdoff > 0 then
      holdoff := holdoff - 1;
    end;
  end;

  -- registered 'may start' decision
  if MAYSTART_FIX != 1 then
    used := dist(o_front, o_back) + (o_writing ? 1 : 0);
    may_start := o_credit > 0 & used < F;
  else
    used := dist(front, back) + (writing ? 1 : 0);
    may_start := credit > 0 & used < F;
  end;
end;
endruleset;

-- ------------------------------------------------------------- properties

invariant "index order: front <= window <= back"
  dist(front, window) <= dist(front, back);

invariant "frame-position entries"
  dist(front, back) + (writing ? 1 : 0) <= F;

invariant "content ring count"
  wused <= W;

invariant "an abort beat is pending only with a frame cut"
  !ab_pend | w_mid | (outr.v & outr.k = B_DATA & !outr.last);
