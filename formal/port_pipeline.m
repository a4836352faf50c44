-- ------------------------------------------------------------------
-- port_pipeline.m
-- One input port, cycle by cycle
-- ------------------------------------------------------------------

const
  VCS     : 2;
  SLOTS   : 2;
  SEQS    : 4;
  LATENCY : 5;

type
  vc_t    : 0..VCS-1;
  slot_t  : 0..SLOTS-1;
  count_t : 0..SLOTS;
  seq_t   : 0..SEQS-1;
  epoch_t : 0..1;
  age_t   : 0..LATENCY;

  -- The sequence number stands for the flit data. A head's route is
  -- represented by its own sequence number, so a request that shows
  -- the route of another packet is caught.
  flit_t : record
    head : boolean;
    tail : boolean;
    seq  : seq_t;
  end;

  head_state_t : enum { HEAD_EMPTY, HEAD_VALID, HEAD_REFILL };

  route_stage_t : record
    valid : boolean;
    vc    : vc_t;
    slot  : slot_t;
    route : seq_t;
  end;

var
  -- link partner
  credits     : array [vc_t] of count_t;
  sending     : array [vc_t] of boolean;
  next_seq    : array [vc_t] of seq_t;

  -- input register
  in_valid    : boolean;
  in_vc       : vc_t;
  in_flit     : flit_t;
  in_epoch    : epoch_t;

  -- buffer: data in SRAM, head and tail flags and routes in flops
  buffer      : array [vc_t] of array [slot_t] of flit_t;
  write_ptr   : array [vc_t] of slot_t;
  read_ptr    : array [vc_t] of slot_t;
  occupancy   : array [vc_t] of count_t;
  route_valid : array [vc_t] of array [slot_t] of boolean;
  route_store : array [vc_t] of array [slot_t] of seq_t;

  -- SRAM read data, valid in the cycle after the read
  read_valid  : boolean;
  read_vc     : vc_t;
  read_flit   : flit_t;

  -- head registers
  head_state  : array [vc_t] of head_state_t;
  head_flit   : array [vc_t] of flit_t;

  -- route pipeline: table data and stage 1, then stage 2
  stage1      : route_stage_t;
  stage2      : route_stage_t;
  packet_route: array [vc_t] of seq_t;

  -- request registers as seen by the allocator in this cycle
  req         : array [vc_t] of boolean;
  req_more    : array [vc_t] of boolean;
  req_route   : array [vc_t] of seq_t;

  -- grant in this cycle and the route it was given for
  gnt         : boolean;
  gnt_vc      : vc_t;
  gnt_route   : seq_t;

  -- credit pulses in this cycle
  credit      : array [vc_t] of boolean;

  -- checks: next flit expected on the crossbar, route latency
  expect_seq  : array [vc_t] of seq_t;
  expect_route: array [vc_t] of seq_t;
  tracked     : array [vc_t] of boolean;
  tracked_seq : array [vc_t] of seq_t;
  tracked_age : array [vc_t] of age_t;

-- ------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------

function next_slot(s : slot_t) : slot_t;
begin
  if s = SLOTS - 1 then
    return 0;
  endif;
  return s + 1;
end;

function next_seq_of(q : seq_t) : seq_t;
begin
  if q = SEQS - 1 then
    return 0;
  endif;
  return q + 1;
end;

-- Flits of VC v that have arrived and not been granted, the one in
-- the input register included.
function waiting(v : vc_t) : 0..SLOTS+1;
begin
  if in_valid & in_vc = v then
    return occupancy[v] + 1;
  endif;
  return occupancy[v];
end;

-- ------------------------------------------------------------------
-- Start state: after reset, every credit held by the partner
-- ------------------------------------------------------------------

startstate "reset"
begin
  for v : vc_t do
    credits[v] := SLOTS;
    sending[v] := false;
    next_seq[v] := 0;
    write_ptr[v] := 0;
    read_ptr[v] := 0;
    occupancy[v] := 0;
    undefine buffer[v];
    for s : slot_t do
      route_valid[v][s] := false;
    endfor;
    undefine route_store[v];
    head_state[v] := HEAD_EMPTY;
    undefine head_flit[v];
    undefine packet_route[v];
    req[v] := false;
    req_more[v] := false;
    undefine req_route[v];
    credit[v] := false;
    expect_seq[v] := 0;
    undefine expect_route[v];
    tracked[v] := false;
    undefine tracked_seq[v];
    undefine tracked_age[v];
  endfor;
  in_valid := false;
  undefine in_vc;
  undefine in_flit;
  undefine in_epoch;
  read_valid := false;
  undefine read_vc;
  undefine read_flit;
  stage1.valid := false;
  undefine stage1.vc;
  undefine stage1.slot;
  undefine stage1.route;
  stage2 := stage1;
  gnt := false;
  undefine gnt_vc;
  undefine gnt_route;
end;

-- ------------------------------------------------------------------
-- One clock cycle
-- ------------------------------------------------------------------

-- link: 0 is no flit, 1 + v a flit on VC v
-- last: the flit is a tail; epoch: epoch bit of a head
-- grant: 0 is no grant in the next cycle, 1 + v a grant of VC v
ruleset link : 0..VCS; last : boolean; epoch : epoch_t; grant : 0..VCS do
  rule "cycle"
    (link = 0 -> (!last & epoch = 0))
    & (link > 0 -> credits[link - 1] > 0)
    & (link > 0 -> (!sending[link - 1] | epoch = 0))
    & (grant > 0 -> req[grant - 1])
    & (grant > 0 & gnt -> (gnt_vc != grant - 1 | req_more[grant - 1]))
  ==>
  var
    v           : vc_t;
    f           : flit_t;
    writing     : boolean;
    write_vc    : vc_t;
    write_slot  : slot_t;
    reading     : boolean;
    next_read_vc: vc_t;
    next_read   : flit_t;
    new_stage1  : route_stage_t;
    front       : flit_t;
    known       : boolean;
    route       : seq_t;
    table_read  : boolean;
    table_write : boolean;
    empty_vc    : boolean;
    seen_route  : seq_t;
  begin
    -- inputs sampled at the start of the cycle
    empty_vc := false;
    if link > 0 then
      empty_vc := waiting(link - 1) = 0;
    endif;
    undefine seen_route;
    if grant > 0 then
      seen_route := req_route[grant - 1];
    endif;

    -- ----------------------------------------------------------------
    -- Grant: same-cycle read of the next flit, output register load
    -- ----------------------------------------------------------------
    reading := false;
    undefine next_read_vc;
    undefine next_read;
    writing := in_valid;
    if writing then
      write_vc := in_vc;
      write_slot := write_ptr[in_vc];
    else
      undefine write_vc;
      undefine write_slot;
    endif;

    if gnt then
      v := gnt_vc;
      switch head_state[v]
        case HEAD_VALID:
          f := head_flit[v];
        case HEAD_REFILL:
          assert read_valid & read_vc = v "refill without read data";
          f := read_flit;
        else
          error "unservable grant: head register empty";
      endswitch;

      -- one flit on the crossbar in the next cycle, in order
      assert f.seq = expect_seq[v] "flit out of order, lost or duplicated";
      expect_seq[v] := next_seq_of(expect_seq[v]);
      if f.head then
        assert isundefined(expect_route[v]) "head inside a packet on the crossbar";
        expect_route[v] := f.seq;
      endif;
      assert gnt_route = expect_route[v] "grant carries the route of another packet";
      if f.tail then
        undefine expect_route[v];
        undefine packet_route[v];
      endif;

      -- the slot is freed when the output register loads
      assert occupancy[v] > 0 "grant of an empty VC";
      undefine buffer[v][read_ptr[v]];
      route_valid[v][read_ptr[v]] := false;
      undefine route_store[v][read_ptr[v]];
      read_ptr[v] := next_slot(read_ptr[v]);
      occupancy[v] := occupancy[v] - 1;

      -- refill from SRAM, or bypass from the input register
      if occupancy[v] > 0 then
        if writing & write_vc = v & write_slot = read_ptr[v] then
          error "read of a slot being written";
        endif;
        reading := true;
        next_read_vc := v;
        next_read := buffer[v][read_ptr[v]];
        head_state[v] := HEAD_REFILL;
        undefine head_flit[v];
      else
        head_state[v] := HEAD_EMPTY;
        undefine head_flit[v];
      endif;
    endif;

    -- head register of a VC that was refilling and not granted
    for w : vc_t do
      if head_state[w] = HEAD_REFILL & !(reading & next_read_vc = w) then
        assert read_valid & read_vc = w "refill without read data";
        head_state[w] := HEAD_VALID;
        head_flit[w] := read_flit;
      endif;
    endfor;

    -- ----------------------------------------------------------------
    -- Buffer write, bypass, route lookup
    -- ----------------------------------------------------------------
    new_stage1.valid := false;
    undefine new_stage1.vc;
    undefine new_stage1.slot;
    undefine new_stage1.route;
    table_read := false;
    table_write := true;

    if writing then
      v := write_vc;
      if occupancy[v] = SLOTS then
        error "flit without a free slot";
      endif;
      buffer[v][write_slot] := in_flit;
      write_ptr[v] := next_slot(write_slot);
      occupancy[v] := occupancy[v] + 1;
      if head_state[v] = HEAD_EMPTY then
        head_state[v] := HEAD_VALID;
        head_flit[v] := in_flit;
      endif;

      -- The coordinate engine writes the shadow table (table 1) and
      -- yields the cycle to a lookup of it.
      if in_flit.head then
        table_read := true;
        if in_epoch = 1 then
          table_write := false;
        endif;
        new_stage1.valid := true;
        new_stage1.vc := v;
        new_stage1.slot := write_slot;
        new_stage1.route := in_flit.seq;
      endif;
    endif;
    assert !(table_read & table_write & in_epoch = 1) "lookup and rebuild write on one table";

    -- ----------------------------------------------------------------
    -- Route stage 2: route store write
    -- ----------------------------------------------------------------
    if stage2.valid then
      v := stage2.vc;
      assert !isundefined(buffer[v][stage2.slot].seq) "route for a freed slot";
      assert buffer[v][stage2.slot].head & buffer[v][stage2.slot].seq = stage2.route
        "route written beside another flit";
      route_valid[v][stage2.slot] := true;
      route_store[v][stage2.slot] := stage2.route;
    endif;
    stage2 := stage1;
    stage1 := new_stage1;

    -- ----------------------------------------------------------------
    -- Request registers for the next cycle
    -- ----------------------------------------------------------------
    for w : vc_t do
      known := false;
      undefine route;
      undefine front;
      if occupancy[w] > 0 then
        front := buffer[w][read_ptr[w]];
        if front.head then
          if route_valid[w][read_ptr[w]] then
            known := true;
            route := route_store[w][read_ptr[w]];
            packet_route[w] := route;
          endif;
        else
          assert !isundefined(packet_route[w]) "body flit at the front without a route";
          known := true;
          route := packet_route[w];
        endif;
      endif;
      req[w] := known;
      if known then
        req_route[w] := route;
        req_more[w] := occupancy[w] >= 2 & !front.tail;
      else
        undefine req_route[w];
        req_more[w] := false;
      endif;

      -- route latency of a head that reached an empty VC
      if tracked[w] then
        if known & front.head & front.seq = tracked_seq[w] then
          tracked[w] := false;
          undefine tracked_seq[w];
          undefine tracked_age[w];
        else
          assert tracked_age[w] + 2 <= LATENCY "route requested later than 5 cycles";
          tracked_age[w] := tracked_age[w] + 1;
        endif;
      endif;
    endfor;

    -- ----------------------------------------------------------------
    -- Credits: pulse in the cycle after the slot is freed
    -- ----------------------------------------------------------------
    for w : vc_t do
      if credit[w] then
        assert credits[w] < SLOTS "more credits than slots";
        credits[w] := credits[w] + 1;
      endif;
      credit[w] := gnt & gnt_vc = w;
    endfor;

    -- ----------------------------------------------------------------
    -- SRAM read data and grant for the next cycle
    -- ----------------------------------------------------------------
    read_valid := reading;
    if reading then
      read_vc := next_read_vc;
      read_flit := next_read;
    else
      undefine read_vc;
      undefine read_flit;
    endif;

    if grant > 0 then
      gnt := true;
      gnt_vc := grant - 1;
      gnt_route := seen_route;
    else
      gnt := false;
      undefine gnt_vc;
      undefine gnt_route;
    endif;

    -- ----------------------------------------------------------------
    -- Link: flit on the pins, captured by the input register
    -- ----------------------------------------------------------------
    if link > 0 then
      v := link - 1;
      f.head := !sending[v];
      f.tail := last;
      f.seq := next_seq[v];

      -- cycle 0 of a head that reaches an empty VC
      if f.head & empty_vc then
        assert !tracked[v] "second tracked head";
        tracked[v] := true;
        tracked_seq[v] := f.seq;
        tracked_age[v] := 1;
      endif;

      credits[v] := credits[v] - 1;
      sending[v] := !last;
      next_seq[v] := next_seq_of(next_seq[v]);
      in_valid := true;
      in_vc := v;
      in_flit := f;
      if f.head then
        in_epoch := epoch;
      else
        undefine in_epoch;
      endif;
    else
      in_valid := false;
      undefine in_vc;
      undefine in_flit;
      undefine in_epoch;
    endif;
  end;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

invariant "requests only for buffered flits"
  forall v : vc_t do
    (req[v] -> occupancy[v] > 0) & (req_more[v] -> req[v] & occupancy[v] >= 2)
  endforall;

invariant "head register empty only with an empty VC"
  forall v : vc_t do
    (head_state[v] = HEAD_EMPTY) = (occupancy[v] = 0)
  endforall;

invariant "one SRAM read a cycle"
  read_valid -> head_state[read_vc] = HEAD_REFILL;

invariant "credits conserved"
  forall v : vc_t do
    credits[v] + (credit[v] ? 1 : 0) + waiting(v) = SLOTS
  endforall;

liveness "every VC drains"
  forall v : vc_t do occupancy[v] = 0 endforall & !in_valid;
