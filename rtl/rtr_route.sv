// ------------------------------------------------------------------
// rtr_route.sv
// Route tables, route compute, route store and requests
// ------------------------------------------------------------------

module rtr_route #(
    parameter  int VCS     = 4,
    localparam int LOCAL_W = $clog2((128 + VCS - 1) / VCS)
) (
    input  logic                        clk,
    input  logic                        rst,

    // input register
    input  logic                        flit_valid,
    input  logic                        flit_head,
    input  logic                        flit_tail,
    input  logic [2:0]                  flit_vc,
    input  logic [9:0]                  flit_header,
    input  logic [VCS-1:0]              arrive,
    input  logic [LOCAL_W-1:0]          write_local,

    // tables and configuration
    input  logic                        epoch,
    // Bits 3 and 7 lie between the fields of the ring-size register.
    // verilator lint_off UNUSEDSIGNAL
    input  logic [10:0]                 cfg_dim,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [11:0]                 cfg_coord,
    input  logic                        tbl_wr_en,
    input  logic [7:0]                  tbl_wr_addr,
    input  logic [31:0]                 tbl_wr_data,

    // VC state
    input  logic [VCS-1:0]              count_zero,
    input  logic [VCS-1:0]              count_one,
    input  logic [VCS-1:0]              count_two,
    input  logic [VCS-1:0]              count_more,
    input  logic [VCS-1:0]              front_tail,
    input  logic [VCS-1:0]              next_tail,
    input  logic [VCS-1:0][LOCAL_W-1:0] next_local,
    input  logic [VCS-1:0]              served,

    // requests
    output logic [VCS-1:0]              sa_req,
    output logic [VCS-1:0]              sa_req_more,
    output logic [3*VCS-1:0]            sa_req_port,
    output logic [VCS-1:0]              sa_req_class,

    output logic                        err_route
);

    localparam int SHARE_LOW = 128 / VCS;
    localparam int SHARE_REM = 128 % VCS;

    function automatic int share(input int vc);
        return SHARE_LOW + ((vc < SHARE_REM) ? 1 : 0);
    endfunction

    typedef struct packed {
        logic       above;
        logic [3:0] direct;
        logic [3:0] wrap;
    } hops_t;

    // offsets in the next dimension after a wraparound, for a shift by
    // +twist and by -twist, mod 16
    typedef struct packed {
        logic [3:0] add;
        logic [3:0] sub;
    } offset_t;

    // ------------------------------------------------------------------
    // Ring arithmetic
    // ------------------------------------------------------------------

    function automatic logic [3:0] ring_mask(input logic [2:0] log_size);
        case (log_size)
            3'd0:    return 4'h0;
            3'd1:    return 4'h1;
            3'd2:    return 4'h3;
            3'd3:    return 4'h7;
            default: return 4'hf;
        endcase
    endfunction

    // hops toward the target in the direct and the wraparound direction,
    // with the own coordinate already masked
    function automatic hops_t ring_hops(input logic [3:0] target, input logic [3:0] own,
                                        input logic [3:0] mask);
        logic [3:0] plus;
        logic [3:0] minus;
        hops_t      hops;
        plus        = (target - own) & mask;
        minus       = (own - target) & mask;
        hops.above  = (target & mask) > own;
        hops.direct = hops.above ? plus : minus;
        hops.wrap   = hops.above ? minus : plus;
        return hops;
    endfunction

    // Each sum has three rows and at most a carry in, so the negated own
    // coordinate is registered for the difference.
    function automatic offset_t next_offsets(input logic [3:0] target, input logic [3:0] own,
                                             input logic [3:0] own_neg, input logic [3:0] twist);
        offset_t offsets;
        offsets.add = target + twist - own;
        offsets.sub = target - twist + own_neg;
        return offsets;
    endfunction

    // ------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------

    // The ring masks and own coordinates are registered for route stage 1
    // and copied once more for route stage 2, so that neither stage decodes
    // the configuration and both stages of a head see the same values.
    logic [3:0] mask_x;
    logic [3:0] mask_y;
    logic [3:0] mask_z;
    logic [3:0] own_x;
    logic [3:0] own_y;
    logic [3:0] own_z;
    logic [3:0] own_neg_y;
    logic [3:0] own_neg_z;
    logic [3:0] second_mask_y;
    logic [3:0] second_mask_z;
    logic [3:0] second_half_y;
    logic [3:0] second_half_z;

    always_ff @(posedge clk) begin
        mask_x        <= ring_mask(cfg_dim[2:0]);
        mask_y        <= ring_mask(cfg_dim[6:4]);
        mask_z        <= ring_mask(cfg_dim[10:8]);
        own_x         <= cfg_coord[3:0] & ring_mask(cfg_dim[2:0]);
        own_y         <= cfg_coord[7:4] & ring_mask(cfg_dim[6:4]);
        own_z         <= cfg_coord[11:8] & ring_mask(cfg_dim[10:8]);
        own_neg_y     <= -cfg_coord[7:4];
        own_neg_z     <= -cfg_coord[11:8];
        second_mask_y <= mask_y;
        second_mask_z <= mask_z;
        second_half_y <= mask_y ^ (mask_y >> 1);
        second_half_z <= mask_z ^ (mask_z >> 1);
    end

    // ------------------------------------------------------------------
    // Table lookup (input register cycle)
    // ------------------------------------------------------------------

    // Every head on the link reads its table, so a lookup never waits. The
    // rebuild withholds its write in that cycle, and the write enable is
    // also masked here so that the lookup always wins.
    logic        lookup;
    logic [1:0]  lookup_table;
    logic [1:0]  write_table;
    logic [1:0]  table_en;
    logic [7:0]  table_addr [2];
    logic [31:0] table_data [2];

    assign lookup          = flit_valid && flit_head;
    assign lookup_table[0] = lookup && !flit_header[8];
    assign lookup_table[1] = lookup && flit_header[8];
    assign write_table[0]  = tbl_wr_en && epoch && !lookup_table[0];
    assign write_table[1]  = tbl_wr_en && !epoch && !lookup_table[1];

    for (genvar t = 0; t < 2; t++) begin : g_table
        assign table_en[t]   = lookup_table[t] || write_table[t];
        assign table_addr[t] = lookup_table[t] ? flit_header[7:0] : tbl_wr_addr;

        a_no_write_collision: assert property (@(posedge clk) disable iff (rst)
            !(lookup_table[t] && tbl_wr_en && (epoch != 1'(t))));
    end

    rtr_sram_1p_256x32 u_table0 (
        .clk   (clk),
        .en    (table_en[0]),
        .we    (write_table[0]),
        .addr  (table_addr[0]),
        .wdata (tbl_wr_data),
        .rdata (table_data[0])
    );

    rtr_sram_1p_256x32 u_table1 (
        .clk   (clk),
        .en    (table_en[1]),
        .we    (write_table[1]),
        .addr  (table_addr[1]),
        .wdata (tbl_wr_data),
        .rdata (table_data[1])
    );

    // ------------------------------------------------------------------
    // Lookup pipeline registers
    // ------------------------------------------------------------------

    logic               first_valid;
    logic [2:0]         first_vc;
    logic [LOCAL_W-1:0] first_local;
    logic               first_table;
    logic               first_endpoint;

    always_ff @(posedge clk) begin
        if (rst) begin
            first_valid <= 1'b0;
        end else begin
            first_valid <= (|arrive) && flit_head;
        end
    end

    always_ff @(posedge clk) begin
        first_vc       <= flit_vc;
        first_local    <= write_local;
        first_table    <= flit_header[8];
        first_endpoint <= flit_header[9];
    end

    // ------------------------------------------------------------------
    // Route stage 1 (table data cycle)
    // ------------------------------------------------------------------

    // Entry bits 31 to 24 are written as zero and not used.
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0] entry;
    // verilator lint_on UNUSEDSIGNAL
    logic        entry_valid;
    hops_t       hops_x;
    hops_t       hops_y;
    hops_t       hops_z;
    offset_t     offset_y;
    offset_t     offset_z;
    logic        move_x;
    logic        move_y;
    logic        move_z;
    logic [2:0]  select;
    logic [1:0]  port_high;
    logic        port_low;

    assign entry       = first_table ? table_data[1] : table_data[0];
    assign entry_valid = entry[23];
    assign hops_x      = ring_hops(entry[3:0], own_x, mask_x);
    assign hops_y      = ring_hops(entry[7:4], own_y, mask_y);
    assign hops_z      = ring_hops(entry[11:8], own_z, mask_z);
    assign offset_y    = next_offsets(entry[7:4], own_y, own_neg_y, entry[15:12]);
    assign offset_z    = next_offsets(entry[11:8], own_z, own_neg_z, entry[19:16]);

    assign move_x = (entry[3:0] & mask_x) != own_x;
    assign move_y = (entry[7:4] & mask_y) != own_y;
    assign move_z = (entry[11:8] & mask_z) != own_z;

    // dimension of the move, one-hot, and the port bits that need no cost
    always_comb begin
        select    = 3'b000;
        port_high = 2'b11;
        port_low  = 1'b0;
        if (!entry_valid) begin
            port_high = 2'b11;
        end else if (move_x) begin
            select[0] = 1'b1;
            port_high = 2'b00;
        end else if (move_y) begin
            select[1] = 1'b1;
            port_high = 2'b01;
        end else if (move_z) begin
            select[2] = 1'b1;
            port_high = 2'b10;
        end else begin
            port_low  = first_endpoint;
        end
    end

    logic               second_valid;
    logic [2:0]         second_vc;
    logic [LOCAL_W-1:0] second_local;
    logic               second_entry_valid;
    logic [2:0]         second_dateline;
    logic [2:0]         second_select;
    logic [1:0]         second_port_high;
    logic               second_port_low;
    hops_t              second_hops_x;
    hops_t              second_hops_y;
    hops_t              second_hops_z;
    offset_t            second_offset_y;
    offset_t            second_offset_z;

    always_ff @(posedge clk) begin
        if (rst) begin
            second_valid <= 1'b0;
        end else begin
            second_valid <= first_valid;
        end
    end

    always_ff @(posedge clk) begin
        second_vc          <= first_vc;
        second_local       <= first_local;
        second_entry_valid <= entry_valid;
        second_dateline    <= entry[22:20];
        second_select      <= select;
        second_port_high   <= port_high;
        second_port_low    <= port_low;
        second_hops_x      <= hops_x;
        second_hops_y      <= hops_y;
        second_hops_z      <= hops_z;
        second_offset_y    <= offset_y;
        second_offset_z    <= offset_z;
    end

    // ------------------------------------------------------------------
    // Route stage 2
    // ------------------------------------------------------------------

    // The ring distance of an offset in the upper half of the ring is its
    // negation, formed as the inverted bits here and a carry into the cost
    // sum, so that no incrementer sits before the compare.
    logic [3:0] near_y;
    logic [3:0] near_z;
    logic [3:0] far_y;
    logic [3:0] far_z;
    logic       far_flip_y;
    logic       far_flip_z;
    logic [3:0] far_bits_y;
    logic [3:0] far_bits_z;
    logic       wrap_x;
    logic       wrap_y;
    logic       wrap_z;
    logic [3:0] route;

    assign near_y       = (|(second_hops_y.direct & second_half_y)) ? second_hops_y.wrap : second_hops_y.direct;
    assign near_z       = (|(second_hops_z.direct & second_half_z)) ? second_hops_z.wrap : second_hops_z.direct;
    assign far_y        = second_hops_x.above ? second_offset_y.add : second_offset_y.sub;
    assign far_z        = second_hops_y.above ? second_offset_z.add : second_offset_z.sub;
    assign far_flip_y   = |(far_y & second_half_y);
    assign far_flip_z   = |(far_z & second_half_z);
    assign far_bits_y   = (far_y ^ {4{far_flip_y}}) & second_mask_y;
    assign far_bits_z   = (far_z ^ {4{far_flip_z}}) & second_mask_z;

    assign wrap_x = 5'(second_hops_x.wrap) + 5'(far_bits_y) + 5'(far_flip_y)
                  < 5'(second_hops_x.direct) + 5'(near_y);
    assign wrap_y = 5'(second_hops_y.wrap) + 5'(far_bits_z) + 5'(far_flip_z)
                  < 5'(second_hops_y.direct) + 5'(near_z);
    assign wrap_z = second_hops_z.wrap < second_hops_z.direct;

    // The minus direction is taken when it is the direct one and the
    // wraparound is not cheaper, or when it is the cheaper wraparound.
    assign route[2:1] = second_port_high;
    assign route[0]   = (second_select[0] && (second_hops_x.above ~^ wrap_x))
                     || (second_select[1] && (second_hops_y.above ~^ wrap_y))
                     || (second_select[2] && (second_hops_z.above ~^ wrap_z))
                     || second_port_low;
    assign route[3]   = (second_select[0] && wrap_x && second_dateline[0])
                     || (second_select[1] && wrap_y && second_dateline[1])
                     || (second_select[2] && wrap_z && second_dateline[2]);

    always_ff @(posedge clk) begin
        if (rst) begin
            err_route <= 1'b0;
        end else begin
            err_route <= second_valid && !second_entry_valid;
        end
    end

    // The route store is written one cycle after the result, from a copy,
    // to keep its 128 write loads off the result. The read of a slot whose
    // write is pending takes the copy.
    logic               third_valid;
    logic [2:0]         third_vc;
    logic [LOCAL_W-1:0] third_local;
    logic [3:0]         third_route;

    always_ff @(posedge clk) begin
        if (rst) begin
            third_valid <= 1'b0;
        end else begin
            third_valid <= second_valid;
        end
    end

    always_ff @(posedge clk) begin
        third_vc    <= second_vc;
        third_local <= second_local;
        third_route <= route;
    end

    // ------------------------------------------------------------------
    // Route store and requests, per VC
    // ------------------------------------------------------------------

    for (genvar v = 0; v < VCS; v++) begin : g_vc
        localparam int SHARE = share(v);

        logic [3:0] route_store [SHARE];
        logic       store_pending;
        logic [3:0] store_route;
        logic       result_here;
        logic       first_behind;
        logic       second_behind;
        logic       route_ok;
        logic [3:0] route_q;

        // route store write, one slot a head
        always_ff @(posedge clk) begin
            if (third_valid && third_vc == 3'(v)) begin
                route_store[third_local] <= third_route;
            end
        end

        assign store_route   = store_pending ? third_route : route_store[next_local[v]];
        assign result_here   = second_valid && (second_vc == 3'(v));
        assign first_behind  = first_valid && (first_vc == 3'(v)) && (first_local == next_local[v]);
        assign second_behind = result_here && (second_local == next_local[v]);

        // The copy is read while its write is pending when its slot is next
        // in the VC. A grant in this cycle moves the next slot on by one,
        // so both slots are compared ahead and the grant selects the result,
        // which keeps the compare off the request path.
        logic [LOCAL_W-1:0] local_following;
        logic               second_following;

        assign local_following  = (next_local[v] == LOCAL_W'(SHARE - 1)) ? '0 : next_local[v] + 1'b1;
        assign second_following = result_here && (second_local == local_following);

        always_ff @(posedge clk) begin
            if (rst) begin
                store_pending <= 1'b0;
            end else begin
                store_pending <= served[v] ? second_following : second_behind;
            end
        end

        // next request without a grant in this cycle
        logic       front_any;
        logic       known_hold;
        logic       tail_hold;
        logic       two_hold;
        logic       req_hold;
        logic       more_hold;

        assign front_any  = !count_zero[v] || arrive[v];
        assign known_hold = route_ok || result_here;
        assign tail_hold  = count_zero[v] ? flit_tail : front_tail[v];
        assign two_hold   = count_two[v] || count_more[v] || (count_one[v] && arrive[v]);
        assign req_hold   = front_any && known_hold;
        assign more_hold  = known_hold && two_hold && !tail_hold;

        // next request after a grant in this cycle, for the flit behind the
        // front, which starts a packet when the front was a tail
        logic       behind_buffered;
        logic       known_behind;
        logic       behind_any;
        logic       known_next;
        logic       tail_next;
        logic       two_next;
        logic       req_next;
        logic       more_next;

        assign behind_buffered = count_two[v] || count_more[v];
        assign known_behind    = behind_buffered && !first_behind;
        assign behind_any      = behind_buffered || (count_one[v] && arrive[v]);
        assign known_next      = front_tail[v] ? known_behind : route_ok;
        assign tail_next       = behind_buffered ? next_tail[v] : flit_tail;
        assign two_next        = count_more[v] || (count_two[v] && arrive[v]);
        assign req_next        = behind_any && known_next;
        assign more_next       = known_next && two_next && !tail_next;

        // route of the packet whose flit is granted next
        always_ff @(posedge clk) begin
            if (rst) begin
                route_ok <= 1'b0;
            end else if (served[v] && front_tail[v]) begin
                route_ok <= known_behind;
            end else if (result_here) begin
                route_ok <= 1'b1;
            end
        end

        // The new result and the grant enter only the last gates of the
        // route and request registers. For either outcome of the grant,
        // each register takes the new result or a route that is known
        // before the cycle starts.
        logic       refresh;
        logic       fresh_served;
        logic [3:0] kept_served;
        logic [3:0] kept_unserved;
        logic [3:0] route_served;
        logic [3:0] route_unserved;

        assign refresh        = !route_ok && result_here;
        assign fresh_served   = front_tail[v] ? second_behind : refresh;
        assign kept_unserved  = refresh ? 4'd0 : route_q;
        assign kept_served    = front_tail[v] ? (second_behind ? 4'd0 : store_route) : kept_unserved;
        assign route_served   = (route & {4{fresh_served}}) | kept_served;
        assign route_unserved = (route & {4{refresh}}) | kept_unserved;

        always_ff @(posedge clk) begin
            route_q <= served[v] ? route_served : route_unserved;
        end

        logic       fresh_next;
        logic       fresh_hold;
        logic [3:0] kept_next;
        logic [3:0] kept_hold;
        logic [3:0] request_next;
        logic [3:0] request_hold;

        assign fresh_next   = req_next && front_tail[v] && second_behind;
        assign fresh_hold   = req_hold && !route_ok;
        assign kept_next    = (req_next && !fresh_next) ? (front_tail[v] ? store_route : route_q) : 4'd0;
        assign kept_hold    = (req_hold && route_ok) ? route_q : 4'd0;
        assign request_next = (route & {4{fresh_next}}) | kept_next;
        assign request_hold = (route & {4{fresh_hold}}) | kept_hold;

        // request registers, selected late by this cycle's grant
        always_ff @(posedge clk) begin
            if (rst) begin
                sa_req[v]              <= 1'b0;
                sa_req_more[v]         <= 1'b0;
                sa_req_port[3*v +: 3]  <= '0;
                sa_req_class[v]        <= 1'b0;
            end else if (served[v]) begin
                sa_req[v]              <= req_next;
                sa_req_more[v]         <= more_next;
                sa_req_port[3*v +: 3]  <= request_next[2:0];
                sa_req_class[v]        <= request_next[3];
            end else begin
                sa_req[v]              <= req_hold;
                sa_req_more[v]         <= more_hold;
                sa_req_port[3*v +: 3]  <= request_hold[2:0];
                sa_req_class[v]        <= request_hold[3];
            end
        end

        // invariants
        a_request_route: assert property (@(posedge clk) disable iff (rst)
            !sa_req[v] || route_ok);
        a_served_route: assert property (@(posedge clk) disable iff (rst)
            !served[v] || route_ok);
        a_more_request: assert property (@(posedge clk) disable iff (rst)
            !sa_req_more[v] || sa_req[v]);
    end

endmodule
