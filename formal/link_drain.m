-- ------------------------------------------------------------------
-- link_drain.m
-- Link partners, ports, re-patch and drain controller
-- ------------------------------------------------------------------

const
  PORTS      : 2;
  VCS        : 2;
  SLOTS      : 2;

  -- Integration rules that the design relies on. Each one set to false
  -- gives a counterexample (Palmas-RTR protocol models, section 4).
  LINK_DROPS_CREDITS_WHILE_IDLE : true;
  IDLE_HELD_UNTIL_SWAP          : true;
  REBUILD_AFTER_LINKS_CLEAR     : true;

type
  port_t  : scalarset(PORTS);
  vc_t    : scalarset(VCS);
  epoch_t : 0..1;
  slot_t  : 0..SLOTS-1;
  count_t : 0..SLOTS;
  packets_t : 0..PORTS*VCS*SLOTS;

  -- link partner and link layer
  link_phase_t : enum { LINK_RUN, LINK_STOPPING, LINK_IDLE, LINK_PATCHED };

  link_kind_t : enum { FLIT, IDLE_RISE, IDLE_FALL };

  link_msg_t : record
    kind  : link_kind_t;
    vc    : vc_t;
    head  : boolean;
    tail  : boolean;
    epoch : epoch_t;
    stale : boolean;
  end;

  partner_t : record
    credits : array [vc_t] of count_t;
    busy    : array [vc_t] of boolean;
  end;

  -- input port
  flit_t : record
    tail  : boolean;
    epoch : epoch_t;
  end;

  port_state_t : record
    idle      : boolean;
    occupancy : array [vc_t] of count_t;
    buffer    : array [vc_t] of array [slot_t] of flit_t;
    open      : array [vc_t] of boolean;
    open_epoch: array [vc_t] of epoch_t;
    given     : array [vc_t] of count_t;
  end;

  -- drain controller
  unit_phase_t : enum { UNIT_READY, UNIT_REBUILDING, UNIT_BUILT, UNIT_DRAINING };

var
  link      : array [port_t] of record
                full : boolean;
                msg  : link_msg_t;
              end;
  phase     : array [port_t] of link_phase_t;
  partner   : array [port_t] of partner_t;
  port      : array [port_t] of port_state_t;

  epoch     : epoch_t;
  unit      : unit_phase_t;
  repatch   : array [port_t] of boolean;
  packets   : array [epoch_t] of packets_t;

  -- pod environment
  stamp     : epoch_t;

-- ------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------

procedure link_push(p : port_t; m : link_msg_t);
begin
  assert !link[p].full "link overflow";
  link[p].full := true;
  link[p].msg := m;
end;

function shadow_epoch_heads_on_links() : boolean;
begin
  return exists p : port_t do
    link[p].full & link[p].msg.kind = FLIT & link[p].msg.head
    & link[p].msg.epoch != epoch
  endexists;
end;

function at_boundary(p : port_t) : boolean;
begin
  return forall v : vc_t do !port[p].open[v] endforall;
end;

function quiesced(p : port_t) : boolean;
begin
  return port[p].idle & at_boundary(p);
end;

function partner_at_boundary(p : port_t) : boolean;
begin
  return forall v : vc_t do !partner[p].busy[v] endforall;
end;

function flits_on_link(p : port_t; v : vc_t) : count_t;
begin
  if link[p].full & link[p].msg.kind = FLIT & link[p].msg.vc = v then
    return 1;
  endif;
  return 0;
end;

function markers_on_link(p : port_t) : boolean;
begin
  return link[p].full & link[p].msg.kind != FLIT;
end;

function packets_held(e : epoch_t) : packets_t;
var n : packets_t;
begin
  n := 0;
  for p : port_t do
    for v : vc_t do
      for s : slot_t do
        if s < port[p].occupancy[v] then
          if port[p].buffer[v][s].tail & port[p].buffer[v][s].epoch = e then
            n := n + 1;
          endif;
        endif;
      endfor;
      if port[p].open[v] then
        if port[p].open_epoch[v] = e then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

-- ------------------------------------------------------------------
-- Port: link messages
-- ------------------------------------------------------------------

procedure port_flit(p : port_t; m : link_msg_t);
var v : vc_t;
    f : flit_t;
begin
  v := m.vc;

  if port[p].idle then
    error "flit on a link while lnk_idle is 1";
  endif;
  if port[p].given[v] = 0 then
    error "flit without a credit";
  endif;
  port[p].given[v] := port[p].given[v] - 1;

  -- route lookup on arrival
  if m.head then
    if port[p].open[v] then
      error "head inside an open packet";
    endif;
    if unit = UNIT_REBUILDING & m.epoch != epoch then
      error "lookup reads a table while it is written";
    endif;
    if m.stale then
      error "packet routed by a table of a later rebuild";
    endif;
    packets[m.epoch] := packets[m.epoch] + 1;
    port[p].open[v] := true;
    port[p].open_epoch[v] := m.epoch;
  else
    if !port[p].open[v] then
      error "body flit outside a packet";
    endif;
  endif;

  -- buffer write
  f.tail := m.tail;
  if m.tail then
    f.epoch := port[p].open_epoch[v];
  else
    undefine f.epoch;
  endif;
  assert port[p].occupancy[v] < SLOTS "buffer overflow";
  port[p].buffer[v][port[p].occupancy[v]] := f;
  port[p].occupancy[v] := port[p].occupancy[v] + 1;

  if m.tail then
    port[p].open[v] := false;
    undefine port[p].open_epoch[v];
  endif;
end;

-- Credits go out as the slots free. A pulse that the link layer sees
-- while it drives lnk_idle is dropped, because the partner that would
-- get it is stopped or already replaced. Pulses to a stopped partner
-- are void and not modelled.
procedure port_credit(p : port_t; v : vc_t; n : count_t);
var deliver : boolean;
begin
  port[p].given[v] := port[p].given[v] + n;

  deliver := phase[p] = LINK_RUN | phase[p] = LINK_STOPPING
             | (phase[p] = LINK_PATCHED & !LINK_DROPS_CREDITS_WHILE_IDLE);
  if deliver then
    if partner[p].credits[v] + n > SLOTS then
      error "partner receives more credits than slots";
    endif;
    partner[p].credits[v] := partner[p].credits[v] + n;
  endif;
end;

procedure port_idle_rise(p : port_t);
begin
  if port[p].idle then
    error "lnk_idle rises twice";
  endif;
  if !at_boundary(p) then
    error "lnk_idle rises inside a packet";
  endif;
  port[p].idle := true;
  for v : vc_t do
    port[p].given[v] := 0;
  endfor;
end;

procedure port_idle_fall(p : port_t);
begin
  if !port[p].idle then
    error "lnk_idle falls while low";
  endif;
  port[p].idle := false;
  for v : vc_t do
    port_credit(p, v, SLOTS - port[p].occupancy[v]);
  endfor;
end;

-- ------------------------------------------------------------------
-- Start state: tables built, every credit held by the partners
-- ------------------------------------------------------------------

startstate "reset"
begin
  epoch := 0;
  unit := UNIT_READY;
  stamp := 0;
  clear packets;
  for p : port_t do
    link[p].full := false;
    undefine link[p].msg;
    phase[p] := LINK_RUN;
    repatch[p] := false;
    for v : vc_t do
      partner[p].credits[v] := SLOTS;
      partner[p].busy[v] := false;
      port[p].occupancy[v] := 0;
      undefine port[p].buffer[v];
      port[p].open[v] := false;
      undefine port[p].open_epoch[v];
      port[p].given[v] := SLOTS;
    endfor;
    port[p].idle := false;
  endfor;
end;

-- ------------------------------------------------------------------
-- Link partner
-- ------------------------------------------------------------------

ruleset p : port_t; v : vc_t; last : boolean do
  rule "partner sends a flit"
    partner[p].credits[v] > 0
    & !link[p].full
    & phase[p] != LINK_IDLE
    & (phase[p] != LINK_STOPPING | partner[p].busy[v])
    & (!partner[p].busy[v] | last)
  ==>
  var m : link_msg_t;
  begin
    m.kind := FLIT;
    m.vc := v;
    m.head := !partner[p].busy[v];
    m.tail := partner[p].busy[v] | last;
    if m.head then
      m.epoch := stamp;
      m.stale := false;
    endif;
    link_push(p, m);
    partner[p].credits[v] := partner[p].credits[v] - 1;
    partner[p].busy[v] := !m.tail;
  end;
end;

-- ------------------------------------------------------------------
-- Link layer: stop, idle, re-patch
-- ------------------------------------------------------------------

ruleset p : port_t do
  rule "link layer raises lnk_idle"
    phase[p] = LINK_STOPPING
    & partner_at_boundary(p)
    & !link[p].full
  ==>
  var m : link_msg_t;
  begin
    m.kind := IDLE_RISE;
    link_push(p, m);
    phase[p] := LINK_IDLE;
  end;

  -- The old partner and its credits are gone. The new partner holds
  -- no credit.
  rule "link is re-patched"
    phase[p] = LINK_IDLE
  ==>
  begin
    phase[p] := LINK_PATCHED;
    for v : vc_t do
      partner[p].credits[v] := 0;
      partner[p].busy[v] := false;
    endfor;
  end;

  rule "link layer lowers lnk_idle"
    phase[p] = LINK_PATCHED
    & !link[p].full
    & (!IDLE_HELD_UNTIL_SWAP | unit != UNIT_DRAINING)
  ==>
  var m : link_msg_t;
  begin
    m.kind := IDLE_FALL;
    link_push(p, m);
    phase[p] := LINK_RUN;
  end;
end;

-- ------------------------------------------------------------------
-- Port
-- ------------------------------------------------------------------

ruleset p : port_t do
  rule "port takes a link message"
    link[p].full
  ==>
  var m : link_msg_t;
  begin
    m := link[p].msg;
    link[p].full := false;
    undefine link[p].msg;
    switch m.kind
      case FLIT:
        port_flit(p, m);
      case IDLE_RISE:
        port_idle_rise(p);
      case IDLE_FALL:
        port_idle_fall(p);
    endswitch;
  end;
end;

ruleset p : port_t; v : vc_t do
  -- The allocator and crossbar are abstracted to taking the oldest
  -- flit of a VC at any time.
  rule "flit leaves for the crossbar"
    port[p].occupancy[v] > 0
  ==>
  var f : flit_t;
  begin
    f := port[p].buffer[v][0];
    for s : 0..SLOTS-2 do
      if s + 1 < port[p].occupancy[v] then
        port[p].buffer[v][s] := port[p].buffer[v][s + 1];
      endif;
    endfor;
    port[p].occupancy[v] := port[p].occupancy[v] - 1;
    undefine port[p].buffer[v][port[p].occupancy[v]];

    if f.tail then
      if packets[f.epoch] = 0 then
        error "packet count underflow";
      endif;
      packets[f.epoch] := packets[f.epoch] - 1;
    endif;

    if !port[p].idle then
      port_credit(p, v, 1);
    endif;
  end;
end;

-- ------------------------------------------------------------------
-- Software and drain controller
-- ------------------------------------------------------------------

-- Software starts a rebuild only after the whole pod has swapped, and
-- the unit refuses it while packets of the shadow epoch remain.
rule "software starts a rebuild"
  unit = UNIT_READY
  & stamp = epoch
  & (!REBUILD_AFTER_LINKS_CLEAR | !shadow_epoch_heads_on_links())
==>
begin
  if packets[1 - epoch] = 0 then
    unit := UNIT_REBUILDING;

    -- mark heads that were sent for the table now rebuilt
    for p : port_t do
      if link[p].full & link[p].msg.kind = FLIT & link[p].msg.head then
        if link[p].msg.epoch != epoch then
          link[p].msg.stale := true;
        endif;
      endif;
    endfor;
  endif;
end;

rule "rebuild done"
  unit = UNIT_REBUILDING
==>
begin
  unit := UNIT_BUILT;
end;

ruleset p : port_t do
  rule "software marks a port re-patched"
    unit = UNIT_BUILT & !repatch[p] & phase[p] = LINK_RUN
  ==>
  begin
    repatch[p] := true;
  end;
end;

rule "software starts a drain"
  unit = UNIT_BUILT
==>
begin
  unit := UNIT_DRAINING;
  for p : port_t do
    if repatch[p] then
      phase[p] := LINK_STOPPING;
    endif;
  endfor;
end;

rule "epoch swap"
  unit = UNIT_DRAINING
  & forall p : port_t do repatch[p] -> quiesced(p) endforall
==>
begin
  epoch := 1 - epoch;
  unit := UNIT_READY;
  for p : port_t do
    repatch[p] := false;
  endfor;
end;

-- Other chips swap in any order around this one, but none before
-- every rebuild in the pod is done.
rule "neighbours swap"
  stamp = epoch & (unit = UNIT_BUILT | unit = UNIT_DRAINING)
==>
begin
  stamp := 1 - epoch;
end;

rule "last neighbours swap"
  stamp != epoch & unit = UNIT_READY
==>
begin
  stamp := epoch;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

invariant "old-epoch count matches the buffered packets"
  forall e : epoch_t do packets[e] = packets_held(e) endforall;

invariant "credits are conserved on a running link"
  forall p : port_t do
    (phase[p] = LINK_RUN & !port[p].idle & !markers_on_link(p))
    -> forall v : vc_t do
         partner[p].credits[v] + flits_on_link(p, v)
           = port[p].given[v]
         & port[p].given[v] + port[p].occupancy[v] = SLOTS
       endforall
  endforall;

liveness "the drain completes"
  unit != UNIT_DRAINING;

liveness "every packet in progress completes"
  forall p : port_t do
    partner_at_boundary(p) & at_boundary(p)
  endforall;
