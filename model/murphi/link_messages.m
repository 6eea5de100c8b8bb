-- ----------------------------------------------------------------------------
-- link_messages.m : link protocol, message-level model (Murphi, rumur)
-- ----------------------------------------------------------------------------
--
-- Block (transmitter with replay ring), modem (receiver with C buffers) and
-- the two in-order channels between them. Frames may arrive with a bad CRC
-- (nondeterministic at reception) and a frame in flight may be cut by an
-- abort beat. Return symbols are never lost. IDLE symbols are not modelled.
--
-- Checked: in-order delivery of exactly the closed frames (ghost identity),
-- ownership of ring entries (freed only once delivered), credit conservation,
-- unexpected messages (Murphi error), deadlock (rumur stuttering detection)
-- and progress: from every reachable state the link can return to quiescence
-- with no further faults (rumur liveness, i.e. AG EF, with a ghost 'quiet'
-- switch that turns the faults off for good).
--
-- Protocol options (see the constants):
--   RESTART_FIX 0  restart exactly as stated: RESTART_ACK outside RESTART is
--                  an unexpected message
--               1  RESTART_ACK outside RESTART is ignored, no epoch
--               2  restart frame and RESTART_ACK carry an epoch bit, toggled
--                  on every link reset; a mismatching RESTART_ACK is ignored
--               3  as 2, but the epoch is toggled only by a link reset that
--                  happens outside RESTART
--   RANGE_FIX   0  ACK(s) acts if s is outstanding (front..window-1), NAK(s)
--                  if s is in front..window; a NAK outside that range is an
--                  unexpected message
--               1  ACK(s) and NAK(s) act if s names a frame in the ring
--                  (front..back-1, and back for NAK); otherwise ignored
--               2  ranges as 0, but a NAK outside front..window is ignored

const
  F           : 3;  -- frame-position entries = closed frames the ring holds
  M           : 4;  -- sequence numbers modulo M (M > F)
  G           : 8;  -- ghost frame identity modulo G (G = 2*M)
  C           : 2;  -- modem buffers = full credit
  CAP         : 2;  -- capacity of each channel, in messages
  RESTART_FIX : 3;
  RANGE_FIX   : 1;

type
  Seq   : 0..M-1;
  Gid   : 0..G-1;
  Cnt   : 0..F;
  Cred  : 0..C;
  QIdx  : 0..CAP-1;
  QLen  : 0..CAP;
  FKind : enum { FDATA, FRESTART };
  RKind : enum { RACK, RNAK, RCREDIT, RRESTART_ACK };
  FMsg  : record
            k   : FKind;
            g   : Gid;      -- DATA: ghost identity; seq on the wire = g % M
            cut : boolean;  -- DATA: ended by an abort beat
            ep  : boolean;  -- RESTART: epoch bit (RESTART_FIX >= 2)
          end;
  RMsg  : record
            k   : RKind;
            s   : Seq;      -- ACK, NAK
            n   : Cred;     -- CREDIT, RESTART_ACK
            ep  : boolean;  -- RESTART_ACK: epoch bit (RESTART_FIX >= 2)
          end;

var
  -- block
  b_rst   : boolean;  -- in RESTART
  b_ep    : boolean;  -- restart epoch
  b_cred  : Cred;     -- credit count
  b_fg    : Gid;      -- identity of the front frame (next frame when empty)
  b_nring : Cnt;      -- back - front: closed, unacknowledged frames
  b_nsent : Cnt;      -- window - front
  b_wr    : boolean;  -- framer is writing a frame (not yet closed)
  -- channels, oldest first
  fq      : array [QIdx] of FMsg;  fn : QLen;  -- block to modem
  rq      : array [QIdx] of RMsg;  rn : QLen;  -- modem to block
  -- modem (m_gexp % M is the expected seq; the rest of m_gexp is ghost)
  m_gexp  : Gid;
  m_nak   : boolean;  -- NAK already sent for the current expected seq
  m_used  : Cred;     -- buffers holding delivered, unfreed frames
  -- ghost: once set, no further corruption, carrier flush or link reset
  quiet   : boolean;

-- ------------------------------------------------------------- functions

procedure fpush(k : FKind; g : Gid; ep : boolean);
begin
  assert fn < CAP "forward channel overflow";
  undefine fq[fn];
  fq[fn].k := k;
  fq[fn].cut := false;
  if k = FDATA then fq[fn].g := g; else fq[fn].ep := ep; end;
  fn := fn + 1;
end;

procedure fpop();
begin
  for i : QIdx do
    if i < CAP - 1 then fq[i] := fq[i + 1]; end;
  end;
  fn := fn - 1;
  undefine fq[fn];
end;

procedure rpush(k : RKind; s : Seq; n : Cred; ep : boolean);
begin
  assert rn < CAP "return channel overflow";
  undefine rq[rn];
  rq[rn].k := k;
  if k = RACK | k = RNAK then rq[rn].s := s; end;
  if k = RCREDIT | k = RRESTART_ACK then rq[rn].n := n; end;
  if k = RRESTART_ACK then rq[rn].ep := ep; end;
  rn := rn + 1;
end;

procedure rpop();
begin
  for i : QIdx do
    if i < CAP - 1 then rq[i] := rq[i + 1]; end;
  end;
  rn := rn - 1;
  undefine rq[rn];
end;

-- abort beat: the block's last frame, if still on the wire, is cut
procedure cut_in_flight(cut : boolean);
begin
  if cut & fn > 0 then
    if fq[fn - 1].k = FDATA then fq[fn - 1].cut := true; end;
  end;
end;

-- frame g has been delivered by the modem (it is behind the expected one)
function delivered(g : Gid) : boolean;
var d : 0..G-1;
begin
  d := (m_gexp + G - g) % G;
  return d >= 1 & d <= F;
end;

-- ring frames that the modem has not delivered yet
function undelivered() : Cnt;
var d : 0..G-1;
begin
  d := (m_gexp + G - b_fg) % G;
  if d <= b_nring then return b_nring - d; else return b_nring; end;
end;

function credits_in_return() : 0..C*CAP;
var t : 0..C*CAP;
begin
  t := 0;
  for i : QIdx do
    if i < rn then
      if rq[i].k = RCREDIT then t := t + rq[i].n; end;
    end;
  end;
  return t;
end;

function restart_pending() : boolean;
begin
  if b_rst then return true; end;
  for i : QIdx do
    if i < fn then
      if fq[i].k = FRESTART then return true; end;
    end;
  end;
  return false;
end;

-- free the k oldest ring frames (acknowledged)
procedure release(k : Cnt);
begin
  for j : Cnt do
    if j < k then
      assert delivered((b_fg + j) % G) "ownership: ring entry freed before delivery";
    end;
  end;
  b_fg := (b_fg + k) % G;
  b_nring := b_nring - k;
  if b_nsent > k then b_nsent := b_nsent - k; else b_nsent := 0; end;
end;

-- ------------------------------------------------------------------ start

startstate "link up, idle"
begin
  b_rst := false; b_ep := false; b_cred := C;
  b_fg := 0; b_nring := 0; b_nsent := 0; b_wr := false;
  fn := 0; rn := 0;
  undefine fq; undefine rq;
  m_gexp := 0; m_nak := false; m_used := 0;
  quiet := false;
end;

rule "environment: no further faults from here on"
  !quiet
==>
begin
  quiet := true;
end;

-- ------------------------------------------------------------------ block

rule "framer: start frame"
  !b_rst & !b_wr & b_cred > 0 & b_nring < F
==>
begin
  b_wr := true;
end;

rule "framer: close frame (commit seq and credit)"
  b_wr
==>
begin
  b_wr := false;
  b_nring := b_nring + 1;
  b_cred := b_cred - 1;
end;

rule "framer: carrier FIFO flush aborts the frame being written"
  b_wr & !quiet
==>
begin
  b_wr := false;
end;

rule "reader: send frame at window"
  !b_rst & b_nsent < b_nring & fn < CAP
==>
begin
  fpush(FDATA, (b_fg + b_nsent) % G, false);
  b_nsent := b_nsent + 1;
end;

ruleset cut : boolean do

rule "timeout: rewind window to front"
  !b_rst & b_nsent > 0
==>
begin
  b_nsent := 0;
  cut_in_flight(cut);
end;

rule "link reset of the block"
  !quiet
==>
begin
  if RESTART_FIX = 2 | (RESTART_FIX = 3 & !b_rst) then b_ep := !b_ep; end;
  b_rst := true;
  b_cred := 0;
  b_fg := 0; b_nring := 0; b_nsent := 0; b_wr := false;
  cut_in_flight(cut);
end;

rule "block: receive return symbol"
  rn > 0
==>
var
  r : RMsg;
  lim : Cnt;
  k : Cnt;
  found : boolean;
begin
  r := rq[0];
  rpop();
  if b_rst then
    if r.k = RRESTART_ACK then
      cover RESTART_FIX < 2 | r.ep = b_ep "RESTART_ACK accepted";
      cover RESTART_FIX >= 2 & r.ep != b_ep "RESTART_ACK of the other epoch ignored";
      if RESTART_FIX < 2 | r.ep = b_ep then
        b_cred := r.n;
        b_rst := false;
      end;
    end;
    -- ACK, NAK and CREDIT are ignored while restarting
    cover r.k = RACK "ACK ignored while restarting";
    cover r.k = RCREDIT "CREDIT ignored while restarting";
  else
    switch r.k
    case RACK:
      if RANGE_FIX = 1 then lim := b_nring; else lim := b_nsent; end;
      found := false; k := 0;
      for j : Cnt do
        if j < lim & !found then
          if (b_fg + j) % M = r.s then found := true; k := j; end;
        end;
      end;
      cover !found "ACK for a seq not outstanding ignored";
      if found then release(k + 1); end;
    case RNAK:
      if RANGE_FIX = 1 then lim := b_nring; else lim := b_nsent; end;
      found := false; k := 0;
      for j : Cnt do
        if j <= lim & !found then
          if (b_fg + j) % M = r.s then found := true; k := j; end;
        end;
      end;
      cover found & fn > 0 & cut "NAK cuts a frame in flight";
      if found then
        release(k);
        b_nsent := 0;
        cut_in_flight(cut);
      elsif RANGE_FIX = 0 then
        error "unexpected NAK: seq outside front..window";
      end;
    case RCREDIT:
      assert b_cred + r.n <= C "credit count above full credit";
      b_cred := b_cred + r.n;
    case RRESTART_ACK:
      cover true "RESTART_ACK received outside RESTART";
      if RESTART_FIX = 0 then
        error "unexpected RESTART_ACK outside RESTART";
      end;
    end;
  end;
end;

endruleset;

rule "block: send restart frame"
  b_rst & fn < CAP
==>
begin
  fpush(FRESTART, 0, b_ep);
end;

-- ------------------------------------------------------------------ modem

ruleset crc_bad : boolean do
rule "modem: receive frame"
  fn > 0 & rn < CAP & !(crc_bad & quiet)
==>
var
  f : FMsg;
  s : Seq;
  e : Seq;
  d : Seq;
begin
  f := fq[0];
  fpop();
  e := m_gexp % M;
  if f.k = FDATA & f.cut then
    -- abort beat: partial frame discarded
    cover true "modem discards a cut frame";
  elsif crc_bad then
    if !m_nak then rpush(RNAK, e, 0, false); m_nak := true; end;
  elsif f.k = FRESTART then
    m_gexp := 0; m_nak := false; m_used := 0;
    rpush(RRESTART_ACK, 0, C, f.ep);
  else
    s := f.g % M;
    d := (s + M - e) % M;
    if d = 0 then
      assert f.g = m_gexp "data: delivered frame is not the next closed frame";
      assert m_used < C "modem: frame accepted with no free buffer";
      m_used := m_used + 1;
      m_gexp := (m_gexp + 1) % G;
      m_nak := false;
      rpush(RACK, s, 0, false);
    elsif d < M / 2 | (M = 2 * F & d = F) then
      -- ahead (half-range compare): a frame before it was lost
      if !m_nak then rpush(RNAK, e, 0, false); m_nak := true; end;
    else
      -- behind: duplicate from a replay
      cover true "modem answers a duplicate with ACK(expected-1)";
      rpush(RACK, (e + M - 1) % M, 0, false);
    end;
  end;
end;
endruleset;

rule "modem: free a buffer, return a credit"
  m_used > 0 & rn < CAP
==>
begin
  m_used := m_used - 1;
  rpush(RCREDIT, 0, 1, false);
end;

-- ------------------------------------------------------------- properties

invariant "credit conservation"
  restart_pending() | b_cred + undelivered() + m_used + credits_in_return() = C;

invariant "ring bounds"
  b_nsent <= b_nring;

-- Every state has a fault-free successor (set quiet), so this says that
-- from every state the protocol reaches quiescence without further faults.
liveness "progress: with no further faults the link drains to quiescence"
  quiet & !b_rst & !b_wr & b_nring = 0 & fn = 0 & rn = 0 & m_used = 0 & b_cred = C;
