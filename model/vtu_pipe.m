-- SIZES AND STEPPING

const
  ENTRIES: 2;                  -- 3 for the parked-context run
  SLOTS: 2;
  PAGES: 2;                    -- one TLB set per page
  PARKS: 2;
  QUEUE_DEPTH: 4;
  HOLE_WAIT: 1;                -- cycles a fill-return beat loses the port
  INVALIDATIONS: true;
  CONTEXT_CHANGES: false;
  RESETS: false;
  STEPPING_B: false;           -- false models the A stepping

-- TYPES

type
  EntryId: 0..ENTRIES-1;
  SlotId: 0..SLOTS-1;
  SlotChoice: 0..SLOTS;        -- SLOTS means no L2 response
  PageId: 0..PAGES-1;
  ParkIndex: 0..PARKS-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  CreditCount: 0..ENTRIES;
  HoleCount: 0..HOLE_WAIT;
  SweepCount: 0..PAGES;
  ContextId: 0..1;
  OpShape: 0..4;               -- 0 none, 1 and 2 one page, 3 and 4 two pages

  PageState: enum { Absent, Pending, InPipe, Marked, Waiting, Queued, Sent };
  SlotState: enum { Free, Walking, Finished };
  ItemKind: enum { Empty, Group, FillRead, FillWrite, SweepStep, Hole };
  FillPhase: enum { FillIdle, Drop1, Drop2, WriteNext, Writing };
  ResetPhase: enum { Clearing, Crediting, Running };

  Item: record
    Kind: ItemKind;
    Entry: EntryId;
    Page: PageId;
    Slot: SlotId;
    First: boolean;
    Hit: boolean;              -- MRG only, read in CMP
    Context: ContextId;
  end;

  PvtEntry: record
    Busy: boolean;
    Context: ContextId;
    FirstPage: PageId;
    State: array [PageId] of PageState;
    Wait: array [SlotId] of boolean;
  end;

  WalkSlot: record
    State: SlotState;
    Page: PageId;
    Context: ContextId;
    Open: boolean;
    FillPending: boolean;
  end;

  TlbSet: record
    Valid: boolean;
    Context: ContextId;
  end;

  Park: record
    Valid: boolean;
    Entry: EntryId;
    Issued: boolean;           -- its group is in GEN
  end;

  Beat: record
    Entry: EntryId;
    Page: PageId;
  end;

  PortBeat: record
    Valid: boolean;
    Entry: EntryId;
    Page: PageId;
    Last: boolean;
  end;

  DecStage: record
    Valid: boolean;
    Entry: EntryId;
  end;

-- STATE

var
  Pvt: array [EntryId] of PvtEntry;
  Walker: array [SlotId] of WalkSlot;
  L2Out: array [SlotId] of boolean;
  Tlb: array [PageId] of TlbSet;
  Dec: DecStage;
  Gen: Item;
  Cmp: Item;
  Mrg: Item;
  Parked: array [ParkIndex] of Park;
  Queue: array [QueueIndex] of Beat;
  QueueUsed: QueueCount;
  Port: PortBeat;
  ReqReady: boolean;
  Credits: CreditCount;        -- held by dispatch
  CreditOut: CreditCount;      -- disp_credit_count register
  Fill: FillPhase;
  FillSlot: SlotId;
  HoleWait: HoleCount;
  HolePending: boolean;        -- idle GEN slot asked for
  InvValid: boolean;           -- inv_valid pin
  InvPending: boolean;         -- inv_valid register
  InvReady: boolean;
  Window: boolean;
  SweepIssued: SweepCount;
  SweepDone: SweepCount;
  InvAccept: boolean;          -- inv_accept register
  BFlag: boolean;              -- fill_block_q
  CtxValid: boolean;           -- ctx_valid pin
  CtxPending: boolean;         -- ctx_valid register
  CtxReady: boolean;
  Context: ContextId;
  Phase: ResetPhase;
  ClearStep: SweepCount;
  ResetTaken: boolean;

-- HELPERS

function AnySlotBusy(): boolean;
begin
  return exists s: SlotId do Walker[s].State != Free end;
end;

function AnyEntryBusy(): boolean;
begin
  return exists e: EntryId do Pvt[e].Busy end;
end;

function BusyEntries(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: EntryId do
    if Pvt[e].Busy then
      count := count + 1;
    end;
  end;
  return count;
end;

function FreeEntry(): boolean;
begin
  return exists e: EntryId do !Pvt[e].Busy end;
end;

function ParkCount(): 0..PARKS;
var count: 0..PARKS;
begin
  count := 0;
  for i: ParkIndex do
    if Parked[i].Valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function GroupsIn(item: Item): 0..1;
begin
  if item.Kind = Group then
    return 1;
  end;
  return 0;
end;

function OtherPage(p: PageId): PageId;
begin
  return PAGES - 1 - p;
end;

function HasWaiter(s: SlotId): boolean;
begin
  return exists e: EntryId do Pvt[e].Busy & Pvt[e].Wait[s] end;
end;

function OnlyPageLeft(e: EntryId; p: PageId): boolean;
begin
  return forall q: PageId do q = p | Pvt[e].State[q] = Sent | Pvt[e].State[q] = Absent end;
end;

procedure ClearItem(var item: Item);
begin
  undefine item;
  item.Kind := Empty;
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
end;

procedure ClearPark(i: ParkIndex);
begin
  undefine Parked[i];
  Parked[i].Valid := false;
end;

procedure ClearTlbSet(p: PageId);
begin
  undefine Tlb[p];
  Tlb[p].Valid := false;
end;

procedure CheckTranslation(e: EntryId; context: ContextId);
begin
  assert context = Pvt[e].Context "translation from another context";
end;

procedure ResetUnit();
begin
  for e: EntryId do
    ClearEntry(e);
  end;
  for s: SlotId do
    ClearSlot(s);
    L2Out[s] := false;
  end;
  Dec.Valid := false;
  undefine Dec.Entry;
  ClearItem(Gen);
  ClearItem(Cmp);
  ClearItem(Mrg);
  for i: ParkIndex do
    ClearPark(i);
  end;
  undefine Queue;
  QueueUsed := 0;
  undefine Port;
  Port.Valid := false;
  ReqReady := false;
  Credits := 0;
  CreditOut := 0;
  Fill := FillIdle;
  undefine FillSlot;
  HoleWait := 0;
  HolePending := false;
  InvValid := false;
  InvPending := false;
  InvReady := false;
  Window := false;
  SweepIssued := 0;
  SweepDone := 0;
  InvAccept := false;
  BFlag := false;
  CtxValid := false;
  CtxPending := false;
  CtxReady := false;
  Context := 0;
  Phase := Clearing;
  ClearStep := 0;
end;

-- PARKED CONTEXTS

-- Contexts still held when a new op accepted next cycle sends its first
-- group out of GEN, three GEN slots from now. An op accepted this cycle is
-- taken to have groups left.
function HoldersAtNewFirstGroup(accepted: boolean): 0..PARKS + 2;
var holders: 0..PARKS + 2;
    slotTaken: boolean;
    room: boolean;
begin
  holders := ParkCount();
  if Gen.Kind = Group then
    if Gen.First then
      if Pvt[Gen.Entry].State[OtherPage(Gen.Page)] = Pending then
        holders := holders + 1;
      end;
    else
      holders := holders - 1;
    end;
  end;

  -- The parked group counts as gone only if the queue is sure to take it,
  -- because parked groups wait for room.
  slotTaken := Fill = WriteNext | Fill = Drop2 | Window;
  room := QueueUsed + GroupsIn(Gen) + GroupsIn(Cmp) + GroupsIn(Mrg) + 2 <= QUEUE_DEPTH;
  if accepted then
    holders := holders + 1;
  elsif holders > 0 & !slotTaken & room then
    holders := holders - 1;
  end;
  return holders;
end;

-- START

startstate "power on"
begin
  ResetUnit();
  for p: PageId do
    ClearTlbSet(p);
  end;
  ResetTaken := !RESETS;
end;

-- ENVIRONMENT

rule "inv_valid raised"
  INVALIDATIONS & !InvValid & Phase = Running
==>
begin
  InvValid := true;
end;

rule "ctx_valid raised"
  CONTEXT_CHANGES & !CtxValid & Phase = Running
==>
begin
  CtxValid := true;
end;

-- The L2 port and dispatch are reset by the same pin, so nothing from
-- before the reset reaches the unit after it.
rule "rst_n asserted"
  RESETS & !ResetTaken
==>
begin
  ResetTaken := true;
  ResetUnit();
end;

-- CLEARING SWEEP

rule "clock in clearing sweep"
  Phase = Clearing
==>
begin
  assert !ReqReady & !InvReady & !CtxReady "ready raised during the clearing sweep";
  ClearTlbSet(ClearStep);
  if ClearStep = PAGES - 1 then
    Phase := Crediting;
  else
    ClearStep := ClearStep + 1;
  end;
end;

rule "clock returning credits"
  Phase = Crediting
==>
begin
  CreditOut := ENTRIES;
  Phase := Running;
end;

-- CLOCK

ruleset shape: OpShape; xlatReady: boolean; response: SlotChoice do
  rule "clock"
    Phase = Running
    & (shape = 0 | Credits > 0)
    & (response = SLOTS | L2Out[response])
  ==>
  var accept: boolean;
      newEntry: EntryId;
      invTransfer: boolean;
      ctxTransfer: boolean;
      inFlight: boolean;
      suppressed: boolean;
      freed: CreditCount;
      mrgBeat: Beat;
      mrgBeatValid: boolean;
      fillAvailable: boolean;
      fillLoaded: boolean;
      loaded: boolean;
      portLoaded: boolean;
      readyBefore: boolean;
      park: 0..PARKS;
      fillSource: SlotId;
      fillEntry: EntryId;
      picked: boolean;
      joined: boolean;
      page: PageId;
      next: Item;
      dropNext: boolean;
      writing: boolean;
      holders: 0..PARKS + 2;
  begin
    -- HANDSHAKES
    readyBefore := ReqReady;
    accept := shape != 0 & ReqReady;
    invTransfer := InvValid & InvReady;
    ctxTransfer := CtxValid & CtxReady;
    inFlight := AnySlotBusy();
    suppressed := STEPPING_B & BFlag;
    freed := 0;
    if accept then
      assert FreeEntry() "credit without a free entry";
    end;

    -- TRANSLATION PORT
    if Port.Valid & xlatReady then
      assert Pvt[Port.Entry].Busy "beat for a free entry";
      assert Pvt[Port.Entry].State[Port.Page] = Queued "second translation of a page";
      Pvt[Port.Entry].State[Port.Page] := Sent;
      if Port.Last then
        assert forall q: PageId do Pvt[Port.Entry].State[q] = Sent | Pvt[Port.Entry].State[q] = Absent end
          "last beat before the op is complete";
        ClearEntry(Port.Entry);
        freed := freed + 1;
      else
        assert !forall q: PageId do Pvt[Port.Entry].State[q] = Sent | Pvt[Port.Entry].State[q] = Absent end
          "op complete without a last beat";
      end;
      undefine Port;
      Port.Valid := false;
    end;

    -- L2 RESPONSE
    if response != SLOTS then
      assert Walker[response].State = Walking "L2 response for a slot with no read outstanding";
      L2Out[response] := false;
      Walker[response].State := Finished;
      Walker[response].Open := false;
      Walker[response].FillPending := true;
    end;

    -- PVT PICK, ONE MARKED PAGE A CYCLE
    picked := false;
    for e: EntryId do
      for p: PageId do
        if !picked & Pvt[e].Busy then
          if Pvt[e].State[p] = Marked then
            picked := true;
            joined := false;
            for s: SlotId do
              if !joined & !suppressed & Walker[s].State = Walking then
                if Walker[s].Open & Walker[s].Page = p & Walker[s].Context = Pvt[e].Context then
                  joined := true;
                  Pvt[e].Wait[s] := true;
                  Pvt[e].State[p] := Waiting;
                end;
              end;
            end;
            if !joined & !Window & !invTransfer & !suppressed then
              for s: SlotId do
                if !joined & Walker[s].State = Free then
                  joined := true;
                  Walker[s].State := Walking;
                  Walker[s].Page := p;
                  Walker[s].Context := Context;
                  Walker[s].Open := true;
                  Walker[s].FillPending := false;
                  L2Out[s] := true;
                  Pvt[e].Wait[s] := true;
                  Pvt[e].State[p] := Waiting;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- MRG
    mrgBeatValid := false;
    if Mrg.Kind = Group then
      assert Pvt[Mrg.Entry].Busy & Pvt[Mrg.Entry].State[Mrg.Page] = InPipe "group for a page not in the pipe";
      if Mrg.Hit then
        CheckTranslation(Mrg.Entry, Mrg.Context);
        mrgBeatValid := true;
        mrgBeat.Entry := Mrg.Entry;
        mrgBeat.Page := Mrg.Page;
        Pvt[Mrg.Entry].State[Mrg.Page] := Queued;
      else
        Pvt[Mrg.Entry].State[Mrg.Page] := Marked;
      end;
    end;

    -- OUTPUT PORT LOAD
    fillAvailable := false;
    for s: SlotId do
      if !fillAvailable & Walker[s].State = Finished then
        for e: EntryId do
          if !fillAvailable & Pvt[e].Busy then
            if Pvt[e].Wait[s] then
              fillAvailable := true;
              fillSource := s;
              fillEntry := e;
            end;
          end;
        end;
      end;
    end;

    fillLoaded := false;
    loaded := false;
    portLoaded := false;
    if !Port.Valid then
      if QueueUsed > 0 then
        Port.Entry := Queue[0].Entry;
        Port.Page := Queue[0].Page;
        loaded := true;
      elsif mrgBeatValid then
        Port.Entry := mrgBeat.Entry;
        Port.Page := mrgBeat.Page;
        mrgBeatValid := false;
      elsif fillAvailable then
        page := Walker[fillSource].Page;
        CheckTranslation(fillEntry, Walker[fillSource].Context);
        assert Pvt[fillEntry].State[page] = Waiting "fill return to a page that is not waiting";
        Pvt[fillEntry].Wait[fillSource] := false;
        Pvt[fillEntry].State[page] := Queued;
        Port.Entry := fillEntry;
        Port.Page := page;
        fillLoaded := true;
      end;

      if loaded then
        for i: QueueIndex do
          if i + 1 < QueueUsed then
            Queue[i] := Queue[i + 1];
          end;
        end;
        QueueUsed := QueueUsed - 1;
        undefine Queue[QueueUsed];
      end;

      portLoaded := !isundefined(Port.Entry);
      if portLoaded then
        Port.Valid := true;
        Port.Last := OnlyPageLeft(Port.Entry, Port.Page);
      end;
    end;

    if mrgBeatValid then
      assert QueueUsed < QUEUE_DEPTH "output queue overflow";
      Queue[QueueUsed] := mrgBeat;
      QueueUsed := QueueUsed + 1;
    end;

    -- A fill-return beat that keeps losing the port to group beats asks
    -- for an idle GEN slot.
    if fillAvailable & !fillLoaded & portLoaded then
      if HoleWait = HOLE_WAIT - 1 then
        HoleWait := 0;
        HolePending := true;
      else
        HoleWait := HoleWait + 1;
      end;
    else
      HoleWait := 0;
    end;

    -- CMP
    if Cmp.Kind = Group then
      Cmp.Hit := false;
      if Tlb[Cmp.Page].Valid then
        if Tlb[Cmp.Page].Context = Context then
          Cmp.Hit := true;
          Cmp.Context := Tlb[Cmp.Page].Context;
        end;
      end;
    elsif Cmp.Kind = FillWrite then
      assert !Window "fill written in an invalidation window";
      assert !suppressed "fill written while fills are suppressed";
      Tlb[Walker[Cmp.Slot].Page].Valid := true;
      Tlb[Walker[Cmp.Slot].Page].Context := Walker[Cmp.Slot].Context;
      Walker[Cmp.Slot].FillPending := false;
      Fill := FillIdle;
      undefine FillSlot;
    elsif Cmp.Kind = SweepStep then
      ClearTlbSet(Cmp.Page);
      SweepDone := SweepDone + 1;
      if SweepDone = PAGES then
        Window := false;
        SweepIssued := 0;
        SweepDone := 0;
      end;
    end;

    -- GEN
    if Gen.Kind = Group then
      if Gen.First & Pvt[Gen.Entry].State[OtherPage(Gen.Page)] = Pending then
        park := ParkCount();
        assert park < PARKS "parked context overflow";
        Parked[park].Valid := true;
        Parked[park].Entry := Gen.Entry;
        Parked[park].Issued := false;
      elsif !Gen.First then
        assert Parked[0].Valid & Parked[0].Issued & Parked[0].Entry = Gen.Entry "parked group out of order";
        for i: ParkIndex do
          if i + 1 < PARKS then
            Parked[i] := Parked[i + 1];
          end;
        end;
        ClearPark(PARKS - 1);
      end;
    end;

    Mrg := Cmp;
    Cmp := Gen;

    -- GEN SELECTION
    ClearItem(next);
    if Dec.Valid then
      assert Fill != Drop2 & Fill != WriteNext "fill gap holds a first group";
      next.Kind := Group;
      next.Entry := Dec.Entry;
      next.Page := Pvt[Dec.Entry].FirstPage;
      next.First := true;
      Pvt[Dec.Entry].State[next.Page] := InPipe;
    elsif Fill = Drop2 then
      next.Kind := FillRead;
      next.Slot := FillSlot;
      Fill := WriteNext;
    elsif Fill = WriteNext then
      next.Kind := FillWrite;
      next.Slot := FillSlot;
      Fill := Writing;
    elsif HolePending & !readyBefore then
      next.Kind := Hole;
      HolePending := false;
    elsif Window & SweepIssued < PAGES then
      next.Kind := SweepStep;
      next.Page := SweepIssued;
      SweepIssued := SweepIssued + 1;
    -- A parked group waits while req_ready is low and the queue holds more
    -- than one beat, and until the queue has room for every group in flight.
    elsif !(QueueUsed > 1 & !readyBefore)
          & QueueUsed + GroupsIn(Cmp) + GroupsIn(Mrg) + (accept ? 1 : 0) < QUEUE_DEPTH then
      for i: ParkIndex do
        if next.Kind = Empty & Parked[i].Valid & !Parked[i].Issued then
          next.Kind := Group;
          next.Entry := Parked[i].Entry;
          next.Page := OtherPage(Pvt[Parked[i].Entry].FirstPage);
          next.First := false;
          Parked[i].Issued := true;
          Pvt[next.Entry].State[next.Page] := InPipe;
        end;
      end;
    end;
    if Fill = Drop1 then
      Fill := Drop2;
    end;
    Gen := next;

    -- DEC
    if accept then
      newEntry := 0;
      for e: EntryId do
        if !Pvt[e].Busy then
          newEntry := e;
        end;
      end;
      Credits := Credits - 1;
      Pvt[newEntry].Busy := true;
      Pvt[newEntry].Context := Context;
      for s: SlotId do
        Pvt[newEntry].Wait[s] := false;
      end;
      for p: PageId do
        Pvt[newEntry].State[p] := Absent;
      end;
      if shape <= 2 then
        Pvt[newEntry].FirstPage := shape - 1;
      else
        Pvt[newEntry].FirstPage := shape - 3;
        Pvt[newEntry].State[OtherPage(shape - 3)] := Pending;
      end;
      Pvt[newEntry].State[Pvt[newEntry].FirstPage] := Pending;
      Dec.Valid := true;
      Dec.Entry := newEntry;
    else
      Dec.Valid := false;
      undefine Dec.Entry;
    end;

    -- INVALIDATION AND CONTEXT TRANSFERS
    if invTransfer then
      for s: SlotId do
        if Walker[s].State = Walking then
          Walker[s].Open := false;
        end;
      end;
      Window := true;
      InvValid := false;
    end;

    if ctxTransfer then
      Context := 1 - Context;
      CtxValid := false;
    end;

    -- FILL REQUEST
    -- A suppressed fill ends at once, in a window too, because its enable
    -- falls at the walker and the fill step does not wait for a gap.
    if suppressed then
      for s: SlotId do
        if Walker[s].State = Finished then
          Walker[s].FillPending := false;
        end;
      end;
    elsif Fill = FillIdle & !Window then
      for s: SlotId do
        if Fill = FillIdle & Walker[s].State = Finished then
          if Walker[s].FillPending then
            Fill := Drop1;
            FillSlot := s;
          end;
        end;
      end;
    end;

    -- SLOTS FREE
    for s: SlotId do
      if Walker[s].State = Finished & !Walker[s].FillPending & !HasWaiter(s) then
        ClearSlot(s);
      end;
    end;

    -- FILL SUPPRESSION
    BFlag := STEPPING_B & inFlight & (InvAccept | BFlag);
    InvAccept := STEPPING_B & invTransfer;

    -- CREDITS
    Credits := Credits + CreditOut;
    CreditOut := freed;

    -- READY REGISTERS
    writing := Fill = WriteNext | Fill = Writing;
    dropNext := Fill = Drop1 | Fill = Drop2 | HolePending;
    holders := HoldersAtNewFirstGroup(accept);
    ReqReady := FreeEntry() & QueueUsed + GroupsIn(Mrg) <= 1 & !dropNext & !Window
                & !InvPending & !CtxPending & holders <= 1;
    InvReady := InvPending & !invTransfer & !readyBefore & !ReqReady
                & Fill = FillIdle & !Window;
    CtxReady := CtxPending & !ctxTransfer & !readyBefore & !ReqReady & !Dec.Valid
                & !AnyEntryBusy() & !AnySlotBusy() & !Window & Gen.Kind = Empty
                & Cmp.Kind = Empty & Mrg.Kind = Empty;
    InvPending := InvValid;
    CtxPending := CtxValid;
  end;
end;

-- OWNERSHIP

invariant "wait only on a busy slot walking that page"
  forall e: EntryId do forall s: SlotId do
    (Pvt[e].Busy & Pvt[e].Wait[s]) ->
      (Walker[s].State != Free & Pvt[e].State[Walker[s].Page] = Waiting)
  end end;

invariant "one open walk per page"
  forall s: SlotId do forall t: SlotId do
    (s != t & Walker[s].State = Walking & Walker[t].State = Walking
     & Walker[s].Open & Walker[t].Open) -> Walker[s].Page != Walker[t].Page
  end end;

invariant "no open walk in an invalidation window"
  Window -> forall s: SlotId do Walker[s].State = Walking -> !Walker[s].Open end;

invariant "read outstanding only while walking"
  forall s: SlotId do L2Out[s] -> Walker[s].State = Walking end;

-- ORDER

invariant "credits equal freed entries"
  Phase = Running -> Credits + CreditOut + BusyEntries() = ENTRIES;

invariant "ready only after the clearing sweep"
  ReqReady | InvReady | CtxReady -> Phase = Running;

invariant "no open walk while fills are suppressed"
  BFlag -> forall s: SlotId do Walker[s].State = Walking -> !Walker[s].Open end;

invariant "no fill gap while fills are suppressed"
  BFlag -> Fill = FillIdle;

-- DEADLOCK

liveness "all work drains"
  ResetTaken & Phase = Running & !AnyEntryBusy() & !AnySlotBusy()
  & !InvValid & !InvPending & !Window & !CtxValid & !CtxPending;

liveness "fill suppression clears"
  !BFlag;

-- REACHED

cover "both contexts parked"
  ENTRIES < 3 | Parked[PARKS - 1].Valid;

cover "fill gap while ops park"
  Fill = Drop2 & Parked[0].Valid;

cover "fill-return beat forces a hole"
  Gen.Kind = Hole;

cover "sweep step in GEN while an op is parked"
  !INVALIDATIONS | Gen.Kind = SweepStep & Parked[0].Valid;

cover "context change waits on a walk"
  !CONTEXT_CHANGES | CtxPending & AnySlotBusy();

cover "miss waits on the flag after the sweep"
  !STEPPING_B | BFlag & !Window & exists s: SlotId do Walker[s].State = Free end
  & exists e: EntryId do exists p: PageId do Pvt[e].Busy & Pvt[e].State[p] = Marked end end;

cover "every slot busy as the flag sets"
  !STEPPING_B | InvAccept & forall s: SlotId do Walker[s].State != Free end;

cover "result waits for the port after its fill was dropped"
  !STEPPING_B | BFlag & exists s: SlotId do Walker[s].State = Finished & !Walker[s].FillPending
  & HasWaiter(s) end;

cover "flag set with every slot free"
  !STEPPING_B | BFlag & !AnySlotBusy();
