-- SIZES AND STEPPING

const
  ENTRIES: 2;
  SLOTS: 2;
  PAGES: 2;
  WAYS: 2;
  STEPPING_B: false;           -- false models the A stepping
  CHECK_STALE: true;           -- false hides the documented A erratum

-- TYPES

type
  EntryId: scalarset(ENTRIES);
  SlotId: scalarset(SLOTS);
  PageId: scalarset(PAGES);
  WayId: scalarset(WAYS);
  Version: 0..1;
  CreditCount: 0..ENTRIES;

  PageState: enum { Absent, Lookup, Marked, Waiting, Sent };
  SlotState: enum { Free, Walking, Finished };
  WalkStep: enum { PwcLookup, HostRead, GuestRead };
  InvPhase: enum { InvIdle, InvPending, InvWindow };
  ResetPhase: enum { Clearing, Crediting, Running };

  WaitRecord: record
    Valid: boolean;
    Page: PageId;
  end;

  PvtEntry: record
    Busy: boolean;
    AfterInv: boolean;          -- accepted after the covering invalidation
    FirstIssued: boolean;       -- first group has been looked up
    State: array [PageId] of PageState;
    Wait: array [SlotId] of WaitRecord;
  end;

  WalkSlot: record
    State: SlotState;
    Page: PageId;
    Open: boolean;
    Step: WalkStep;
    Version: Version;
    Fault: boolean;
    TlbFill: boolean;           -- TLB fill step not yet ended
  end;

  PwcFillRegister: record
    Pending: boolean;
    Version: Version;
  end;

  L2Read: record
    Valid: boolean;
    Host: boolean;
  end;

  TlbWay: record
    Valid: boolean;
    Page: PageId;
    Version: Version;
  end;

  PwcWay: record
    Valid: boolean;
    Version: Version;
  end;

-- STATE

var
  Pvt: array [EntryId] of PvtEntry;
  Walker: array [SlotId] of WalkSlot;
  L2: array [SlotId] of L2Read;
  Tlb: array [WayId] of TlbWay;
  Pwc: PwcWay;
  PwcFill: PwcFillRegister;    -- one for the walker, outlives its slot
  DispatchCredits: CreditCount;
  Inv: InvPhase;
  InvCovers: boolean;
  InvAccept: boolean;          -- inv_accept, the cycle after the transfer
  BFlag: boolean;              -- fill_block_q
  Changed: boolean;
  Covered: boolean;
  Phase: ResetPhase;

-- TABLE VERSIONS

function VersionNow(): Version;
begin
  if Changed then
    return 1;
  end;
  return 0;
end;

-- HELPERS

function AnySlotBusy(): boolean;
begin
  return exists s: SlotId do Walker[s].State != Free end;
end;

function InFlight(): boolean;
begin
  return AnySlotBusy() | PwcFill.Pending;
end;

function AnyEntryBusy(): boolean;
begin
  return exists e: EntryId do Pvt[e].Busy end;
end;

function BusyEntries(): CreditCount;
var count: CreditCount;
begin
  count := 0;
  for e: EntryId do
    if Pvt[e].Busy then
      count := count + 1;
    end;
  end;
  return count;
end;

function Joinable(s: SlotId; page: PageId): boolean;
begin
  if Walker[s].State != Walking then
    return false;
  end;
  return Walker[s].Open & Walker[s].Page = page;
end;

function FillsBlocked(): boolean;
begin
  return Inv = InvWindow;
end;

function FillsSuppressed(): boolean;
begin
  return STEPPING_B & BFlag;
end;

function HoldsPage(w: WayId; page: PageId): boolean;
begin
  if !Tlb[w].Valid then
    return false;
  end;
  return Tlb[w].Page = page;
end;

procedure ClearEntry(e: EntryId);
begin
  undefine Pvt[e];
  Pvt[e].Busy := false;
end;

procedure ClearSlot(s: SlotId);
begin
  undefine Walker[s];
  Walker[s].State := Free;
  undefine L2[s];
  L2[s].Valid := false;
end;

procedure ClearTlbWay(w: WayId);
begin
  undefine Tlb[w];
  Tlb[w].Valid := false;
end;

procedure ClearPwc();
begin
  undefine Pwc;
  Pwc.Valid := false;
end;

procedure ClearPwcFill();
begin
  undefine PwcFill;
  PwcFill.Pending := false;
end;

procedure IssueRead(s: SlotId; host: boolean);
begin
  L2[s].Valid := true;
  L2[s].Host := host;
end;

procedure FinishWalk(s: SlotId);
begin
  Walker[s].State := Finished;
  Walker[s].Open := false;
  undefine Walker[s].Step;
  Walker[s].TlbFill := !Walker[s].Fault;
end;

-- A suppressed fill ends without a write as soon as the flag is seen, in
-- or out of a window, because its enable falls at the walker.
function FillCanEnd(): boolean;
begin
  return !FillsBlocked() | FillsSuppressed();
end;

procedure WritePwc();
begin
  if !FillsSuppressed() then
    Pwc.Valid := true;
    Pwc.Version := PwcFill.Version;
  end;
  ClearPwcFill();
end;

-- A host leaf that finds the register taken is dropped.
procedure LoadPwcFill(version: Version);
begin
  if !PwcFill.Pending then
    PwcFill.Pending := true;
    PwcFill.Version := version;
    if FillCanEnd() then
      WritePwc();
    end;
  end;
end;

-- A fill is written as one step, because it owns its set for both cycles of
-- its gap. The way holding the page is reused, and otherwise any way may be
-- the victim, which covers every pseudo-LRU history.
procedure WriteTlb(s: SlotId; victim: WayId);
var way: WayId;
begin
  way := victim;
  for w: WayId do
    if HoldsPage(w, Walker[s].Page) then
      way := w;
    end;
  end;
  if !FillsSuppressed() then
    Tlb[way].Valid := true;
    Tlb[way].Page := Walker[s].Page;
    Tlb[way].Version := Walker[s].Version;
  end;
  Walker[s].TlbFill := false;
end;

-- Each translation is checked when its beat is built, because the beat
-- carries it unchanged to the port.
procedure CheckTranslation(e: EntryId; version: Version);
begin
  if CHECK_STALE then
    assert !(Pvt[e].AfterInv & version < VersionNow()) "stale translation after invalidation";
  end;
end;

procedure SendBeat(e: EntryId; p: PageId);
begin
  assert Pvt[e].State[p] != Sent "second translation of a page";
  Pvt[e].State[p] := Sent;
  if forall q: PageId do Pvt[e].State[q] = Sent | Pvt[e].State[q] = Absent end then
    ClearEntry(e);
    assert DispatchCredits < ENTRIES "dispatch holds more credits than entries";
    DispatchCredits := DispatchCredits + 1;
  end;
end;

procedure LookUp(e: EntryId; p: PageId);
var hit: boolean;
    way: WayId;
begin
  hit := false;
  for w: WayId do
    if HoldsPage(w, p) then
      assert !hit "page held twice at lookup";
      hit := true;
      way := w;
    end;
  end;

  if hit then
    CheckTranslation(e, Tlb[way].Version);
    SendBeat(e, p);
  else
    Pvt[e].State[p] := Marked;
  end;
end;

procedure ResetUnit();
begin
  for e: EntryId do
    ClearEntry(e);
  end;
  for s: SlotId do
    ClearSlot(s);
  end;
  ClearPwcFill();
  DispatchCredits := 0;
  Inv := InvIdle;
  undefine InvCovers;
  InvAccept := false;
  BFlag := false;
  Phase := Clearing;
end;

-- START

startstate "power on"
begin
  ResetUnit();
  for w: WayId do
    ClearTlbWay(w);
  end;
  ClearPwc();
  Changed := false;
  Covered := false;
end;

-- CLEARING SWEEP

rule "clearing sweep"
  Phase = Clearing
==>
begin
  for w: WayId do
    ClearTlbWay(w);
  end;
  ClearPwc();
  Phase := Crediting;
end;

rule "credits after reset"
  Phase = Crediting
==>
begin
  DispatchCredits := ENTRIES;
  Phase := Running;
end;

-- DISPATCH

function RequestReady(): boolean;
begin
  return Phase = Running & Inv = InvIdle & DispatchCredits > 0;
end;

procedure Accept(e: EntryId);
begin
  DispatchCredits := DispatchCredits - 1;
  Pvt[e].Busy := true;
  Pvt[e].AfterInv := Covered;
  Pvt[e].FirstIssued := false;
  for s: SlotId do
    Pvt[e].Wait[s].Valid := false;
  end;
end;

ruleset e: EntryId do
  rule "two-page op accepted"
    RequestReady() & !Pvt[e].Busy
  ==>
  begin
    Accept(e);
    for p: PageId do
      Pvt[e].State[p] := Lookup;
    end;
  end;
end;

ruleset e: EntryId; page: PageId do
  rule "one-page op accepted"
    RequestReady() & !Pvt[e].Busy
  ==>
  begin
    Accept(e);
    for p: PageId do
      Pvt[e].State[p] := Absent;
    end;
    Pvt[e].State[page] := Lookup;
  end;
end;

-- LOOKUP

ruleset e: EntryId do
  rule "first group looked up"
    Pvt[e].Busy & !Pvt[e].FirstIssued
  ==>
  begin
    Pvt[e].FirstIssued := true;
    for p: PageId do
      if Pvt[e].Busy then
        if Pvt[e].State[p] = Lookup then
          LookUp(e, p);
        end;
      end;
    end;
  end;
end;

-- A bank conflict cuts the first group after its lead page. Parked groups
-- wait while an invalidation is in its window, because the sweep takes GEN.
ruleset e: EntryId; lead: PageId do
  rule "cut first group looked up"
    Pvt[e].Busy & !Pvt[e].FirstIssued
    & forall p: PageId do Pvt[e].State[p] = Lookup end
  ==>
  begin
    Pvt[e].FirstIssued := true;
    LookUp(e, lead);
  end;

  rule "parked group looked up"
    Pvt[e].Busy & Pvt[e].FirstIssued & Pvt[e].State[lead] = Lookup & Inv != InvWindow
  ==>
  begin
    LookUp(e, lead);
  end;
end;

-- WALK ALLOCATION

ruleset e: EntryId; p: PageId; s: SlotId do
  rule "marked page joins walk"
    Pvt[e].Busy & Pvt[e].State[p] = Marked & Joinable(s, p) & !FillsSuppressed()
  ==>
  begin
    assert !Pvt[e].Wait[s].Valid "entry already waits on this slot";
    Pvt[e].Wait[s].Valid := true;
    Pvt[e].Wait[s].Page := p;
    Pvt[e].State[p] := Waiting;
  end;

  rule "marked page starts walk"
    Pvt[e].Busy & Pvt[e].State[p] = Marked & Walker[s].State = Free & !FillsBlocked()
    & !FillsSuppressed() & !exists t: SlotId do Joinable(t, p) end
  ==>
  begin
    assert !L2[s].Valid "free slot with a read in the L2";
    Walker[s].State := Walking;
    Walker[s].Page := p;
    Walker[s].Open := true;
    Walker[s].Step := PwcLookup;
    Walker[s].Fault := false;
    Walker[s].TlbFill := false;
    Pvt[e].Wait[s].Valid := true;
    Pvt[e].Wait[s].Page := p;
    Pvt[e].State[p] := Waiting;
  end;
end;

-- WALK

ruleset s: SlotId do
  rule "cache lookup"
    Walker[s].State = Walking & Walker[s].Step = PwcLookup & !FillsBlocked()
  ==>
  begin
    if Pwc.Valid then
      Walker[s].Version := Pwc.Version;
      Walker[s].Step := GuestRead;
      IssueRead(s, false);
    else
      Walker[s].Step := HostRead;
      IssueRead(s, true);
    end;
  end;
end;

-- Walk faults are taken on the guest read only. A host-read fault ends the
-- slot the same way. The guest read carries no version of its own, because
-- only host tables change here.
ruleset s: SlotId; failed: boolean; victim: WayId do
  rule "L2 response"
    L2[s].Valid & (!failed | !L2[s].Host)
  ==>
  var host: boolean;
  begin
    assert Walker[s].State = Walking "L2 response for a slot with no read outstanding";
    host := L2[s].Host;
    assert host = (Walker[s].Step = HostRead) "L2 response for another read";
    L2[s].Valid := false;
    undefine L2[s].Host;

    if host then
      Walker[s].Version := VersionNow();
      LoadPwcFill(Walker[s].Version);
      Walker[s].Step := GuestRead;
      IssueRead(s, false);
    else
      Walker[s].Fault := failed;
      FinishWalk(s);
      if Walker[s].TlbFill & FillCanEnd() then
        WriteTlb(s, victim);
      end;
    end;
  end;
end;

-- FILLS

rule "held cache fill"
  PwcFill.Pending & FillCanEnd()
==>
begin
  WritePwc();
end;

ruleset s: SlotId; victim: WayId do
  rule "held TLB fill"
    Walker[s].State = Finished & Walker[s].TlbFill & FillCanEnd()
  ==>
  begin
    WriteTlb(s, victim);
  end;
end;

ruleset s: SlotId do
  rule "slot frees"
    Walker[s].State = Finished & !Walker[s].TlbFill
    & !exists e: EntryId do Pvt[e].Busy & Pvt[e].Wait[s].Valid end
  ==>
  begin
    ClearSlot(s);
  end;
end;

-- OUTPUT

ruleset s: SlotId; e: EntryId do
  rule "fill-return beat built"
    Walker[s].State = Finished & Pvt[e].Busy & Pvt[e].Wait[s].Valid
  ==>
  var page: PageId;
  begin
    page := Pvt[e].Wait[s].Page;
    assert page = Walker[s].Page "entry waits for another page than the slot walks";
    assert Pvt[e].State[page] = Waiting "fill return to a page that is not waiting";
    CheckTranslation(e, Walker[s].Version);
    Pvt[e].Wait[s].Valid := false;
    undefine Pvt[e].Wait[s].Page;
    SendBeat(e, page);
  end;
end;

-- INVALIDATION

rule "invalidation presented"
  Inv = InvIdle & Phase = Running
==>
begin
  Inv := InvPending;
  InvCovers := Changed;
end;

rule "invalidation transfer"
  Inv = InvPending
==>
begin
  for s: SlotId do
    if Walker[s].State = Walking then
      Walker[s].Open := false;
    end;
  end;
  InvAccept := STEPPING_B;
  if InvCovers then
    Covered := true;
  end;
  Inv := InvWindow;
end;

rule "sweep"
  Inv = InvWindow & !InvAccept & forall e: EntryId do !Pvt[e].Busy | Pvt[e].FirstIssued end
==>
begin
  for w: WayId do
    ClearTlbWay(w);
  end;
  ClearPwc();
  Inv := InvIdle;
  undefine InvCovers;
end;

-- FILL SUPPRESSION

-- The flag is taken from the walks in flight a cycle after the transfer, so
-- a walk that ends in that cycle leaves it clear. A later invalidation that
-- finds nothing in flight clears it.
rule "invalidation accepted"
  InvAccept
==>
begin
  BFlag := InFlight();
  InvAccept := false;
end;

rule "fill suppression clears"
  BFlag & !InFlight()
==>
begin
  BFlag := false;
end;

-- TABLE CHANGE

rule "host tables change"
  !Changed & Inv = InvIdle
==>
begin
  Changed := true;
end;

-- OWNERSHIP

invariant "wait only on a busy slot walking that page"
  forall e: EntryId do forall s: SlotId do
    (Pvt[e].Busy & Pvt[e].Wait[s].Valid) ->
      (Walker[s].State != Free & Walker[s].Page = Pvt[e].Wait[s].Page)
  end end;

invariant "waiting page has exactly one wait"
  forall e: EntryId do forall p: PageId do
    Pvt[e].Busy ->
      ((Pvt[e].State[p] = Waiting) =
        exists s: SlotId do Pvt[e].Wait[s].Valid & Pvt[e].Wait[s].Page = p end)
  end end;

invariant "one open walk per page"
  forall s: SlotId do forall t: SlotId do
    (s != t & Walker[s].State = Walking & Walker[t].State = Walking
     & Walker[s].Open & Walker[t].Open) ->
      Walker[s].Page != Walker[t].Page
  end end;

invariant "page never held twice"
  forall v: WayId do forall w: WayId do
    (v != w & Tlb[v].Valid & Tlb[w].Valid) ->
      Tlb[v].Page != Tlb[w].Page
  end end;

invariant "no open walk in an invalidation window"
  Inv = InvWindow -> forall s: SlotId do Walker[s].State = Walking -> !Walker[s].Open end;

invariant "read outstanding only while walking"
  forall s: SlotId do L2[s].Valid -> Walker[s].State = Walking end;

-- ORDER

invariant "credits equal freed entries"
  Phase = Running -> DispatchCredits + BusyEntries() = ENTRIES;

-- With no walk open, every walk in flight under the flag began before it,
-- so the flag lasts no longer than the walks of its invalidation.
invariant "no open walk while fills are suppressed"
  BFlag -> forall s: SlotId do Walker[s].State = Walking -> !Walker[s].Open end;

-- DEADLOCK

liveness "all work drains"
  Phase = Running & !AnyEntryBusy() & !AnySlotBusy()
  & Inv = InvIdle;

liveness "fill suppression clears"
  !BFlag;

-- REACHED

cover "two entries wait on one walk"
  exists s: SlotId do exists e: EntryId do exists f: EntryId do
    e != f & Pvt[e].Busy & Pvt[f].Busy & Pvt[e].Wait[s].Valid & Pvt[f].Wait[s].Valid
  end end end;

cover "fill held in an invalidation window"
  Inv = InvWindow & exists s: SlotId do Walker[s].State = Finished & Walker[s].TlbFill end;

cover "two walks of one page"
  exists s: SlotId do exists t: SlotId do
    s != t & Walker[s].State != Free & Walker[t].State != Free & Walker[s].Page = Walker[t].Page
  end end;

cover "op after invalidation waits on a walk"
  exists e: EntryId do Pvt[e].Busy & Pvt[e].AfterInv
    & exists s: SlotId do Pvt[e].Wait[s].Valid end end;

cover "cache fill waits with every slot free"
  PwcFill.Pending & !AnySlotBusy();

cover "flag set by a waiting cache fill alone"
  !STEPPING_B | BFlag & PwcFill.Pending & !AnySlotBusy();

cover "miss waits on the flag after the sweep"
  !STEPPING_B | BFlag & Inv = InvIdle & exists s: SlotId do Walker[s].State = Free end
  & exists e: EntryId do exists p: PageId do Pvt[e].Busy & Pvt[e].State[p] = Marked end end;

cover "every slot busy as the flag sets"
  !STEPPING_B | InvAccept & forall s: SlotId do Walker[s].State != Free end;

cover "result delivered after its fill was dropped"
  !STEPPING_B | BFlag & exists s: SlotId do Walker[s].State = Finished & !Walker[s].TlbFill
  & !Walker[s].Fault & exists e: EntryId do Pvt[e].Busy & Pvt[e].Wait[s].Valid end end;
