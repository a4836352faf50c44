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

    typedef struct packed {
        logic [3:0] direct;
        logic [3:0] direct_neg;
        logic [3:0] wrap;
        logic [3:0] wrap_neg;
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

    // hops toward the target in the direct and the wraparound direction
    function automatic hops_t ring_hops(input logic [3:0] target, input logic [3:0] own,
                                                                            input logic [3:0] mask);
        logic [3:0] plus;
        logic [3:0] minus;
        hops_t      hops;
        plus        = (target - own) & mask;
        minus       = (own - target) & mask;
        hops.above  = (target & mask) > (own & mask);
        hops.direct = hops.above ? plus : minus;
        hops.wrap   = hops.above ? minus : plus;
        return hops;
    endfunction

    // offsets in the next dimension, before and after the wraparound twist,
    // each with its negation so that the ring distance needs only a select
    function automatic offset_t next_offsets(input logic [3:0] target, input logic [3:0] own,
                                                                                      input logic [3:0] twist, input logic above,
                                                                                      input logic [3:0] mask);
        offset_t offsets;
        offsets.direct     = (target - own) & mask;
        offsets.direct_neg = (own - target) & mask;
        offsets.wrap       = (above ? target - own + twist : target - own - twist) & mask;
        offsets.wrap_neg   = (above ? own - target - twist : own - target + twist) & mask;
        return offsets;
    endfunction

    // Each candidate sum is formed before the ring distance is selected, to
    // keep the second route stage short.
    function automatic logic [4:0] route_cost(input logic [3:0] hops, input logic [3:0] offset,
                                                                                        input logic [3:0] offset_neg, input logic [3:0] half);
        logic [4:0] cost_pos;
        logic [4:0] cost_neg;
        cost_pos = {1'b0, hops} + {1'b0, offset};
        cost_neg = {1'b0, hops} + {1'b0, offset_neg};
        return (|(offset & half)) ? cost_neg : cost_pos;
    endfunction

    logic [3:0] mask_x;
    logic [3:0] mask_y;
    logic [3:0] mask_z;
    logic [3:0] half_y;
    logic [3:0] half_z;

    // The ring masks are registered here, to keep the wire from the
    // register file out of the route stages.
    always_ff @(posedge clk) begin
        mask_x <= ring_mask(cfg_dim[2:0]);
        mask_y <= ring_mask(cfg_dim[6:4]);
        mask_z <= ring_mask(cfg_dim[10:8]);
    end

    assign half_y = mask_y ^ (mask_y >> 1);
    assign half_z = mask_z ^ (mask_z >> 1);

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
    hops_t       hops_x;
    hops_t       hops_y;
    hops_t       hops_z;
    offset_t     offset_y;
    offset_t     offset_z;

    assign entry    = first_table ? table_data[1] : table_data[0];
    assign hops_x   = ring_hops(entry[3:0], cfg_coord[3:0], mask_x);
    assign hops_y   = ring_hops(entry[7:4], cfg_coord[7:4], mask_y);
    assign hops_z   = ring_hops(entry[11:8], cfg_coord[11:8], mask_z);
    assign offset_y = next_offsets(entry[7:4], cfg_coord[7:4], entry[15:12], hops_x.above, mask_y);
    assign offset_z = next_offsets(entry[11:8], cfg_coord[11:8], entry[19:16], hops_y.above, mask_z);

    logic               second_valid;
    logic [2:0]         second_vc;
    logic [LOCAL_W-1:0] second_local;
    logic               second_endpoint;
    logic               second_entry_valid;
    logic [2:0]         second_dateline;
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
        second_endpoint    <= first_endpoint;
        second_entry_valid <= entry[23];
        second_dateline    <= entry[22:20];
        second_hops_x      <= hops_x;
        second_hops_y      <= hops_y;
        second_hops_z      <= hops_z;
        second_offset_y    <= offset_y;
        second_offset_z    <= offset_z;
    end

    // ------------------------------------------------------------------
    // Route stage 2
    // ------------------------------------------------------------------

    logic       move_x;
    logic       move_y;
    logic       move_z;
    logic       wrap_x;
    logic       wrap_y;
    logic       wrap_z;
    logic [2:0] route_port;
    logic       route_class;
    logic [3:0] route;

    assign move_x = (second_hops_x.direct != '0);
    assign move_y = (second_hops_y.direct != '0);
    assign move_z = (second_hops_z.direct != '0);

    assign wrap_x = route_cost(second_hops_x.wrap, second_offset_y.wrap, second_offset_y.wrap_neg, half_y)
                                < route_cost(second_hops_x.direct, second_offset_y.direct, second_offset_y.direct_neg, half_y);
    assign wrap_y = route_cost(second_hops_y.wrap, second_offset_z.wrap, second_offset_z.wrap_neg, half_z)
                                < route_cost(second_hops_y.direct, second_offset_z.direct, second_offset_z.direct_neg, half_z);
    assign wrap_z = second_hops_z.wrap < second_hops_z.direct;

    // The minus direction is taken when it is the direct one and the
    // wraparound is not cheaper, or when it is the cheaper wraparound.
    always_comb begin
        if (!second_entry_valid) begin
            route_port  = 3'd6;
            route_class = 1'b0;
        end else if (move_x) begin
            route_port  = {2'b00, second_hops_x.above ~^ wrap_x};
            route_class = wrap_x && second_dateline[0];
        end else if (move_y) begin
            route_port  = {2'b01, second_hops_y.above ~^ wrap_y};
            route_class = wrap_y && second_dateline[1];
        end else if (move_z) begin
            route_port  = {2'b10, second_hops_z.above ~^ wrap_z};
            route_class = wrap_z && second_dateline[2];
        end else begin
            route_port  = {2'b11, second_endpoint};
            route_class = 1'b0;
        end
    end

    assign route = {route_class, route_port};

    always_ff @(posedge clk) begin
        if (rst) begin
            err_route <= 1'b0;
        end else begin
            err_route <= second_valid && !second_entry_valid;
        end
    end

    // ------------------------------------------------------------------
    // Route store and requests, per VC
    // ------------------------------------------------------------------

    for (genvar v = 0; v < VCS; v++) begin : g_vc
        localparam int SHARE = share(v);

        logic [3:0] route_store [SHARE];
        logic [3:0] store_route;
        logic       result_here;
        logic       first_behind;
        logic       second_behind;
        logic       route_ok;
        logic [3:0] route_q;

        // route store write, one slot a head
        always_ff @(posedge clk) begin
            if (second_valid && second_vc == 3'(v)) begin
                route_store[second_local] <= route;
            end
        end

        assign store_route   = route_store[next_local[v]];
        assign result_here   = second_valid && (second_vc == 3'(v));
        assign first_behind  = first_valid && (first_vc == 3'(v)) && (first_local == next_local[v]);
        assign second_behind = result_here && (second_local == next_local[v]);

        // next request without a grant in this cycle
        logic       front_any;
        logic       known_hold;
        logic       tail_hold;
        logic       two_hold;
        logic       req_hold;
        logic       more_hold;
        logic [3:0] route_hold;

        assign front_any  = !count_zero[v] || arrive[v];
        assign known_hold = route_ok || result_here;
        assign tail_hold  = count_zero[v] ? flit_tail : front_tail[v];
        assign two_hold   = count_two[v] || count_more[v] || (count_one[v] && arrive[v]);
        assign req_hold   = front_any && known_hold;
        assign more_hold  = known_hold && two_hold && !tail_hold;
        assign route_hold = route_ok ? route_q : route;

        // next request after a grant in this cycle, for the flit behind the
        // front, which starts a packet when the front was a tail
        logic       behind_buffered;
        logic       known_behind;
        logic [3:0] route_behind;
        logic       behind_any;
        logic       known_next;
        logic       tail_next;
        logic       two_next;
        logic       req_next;
        logic       more_next;
        logic [3:0] route_next;

        assign behind_buffered = count_two[v] || count_more[v];
        assign known_behind    = behind_buffered && !first_behind;
        assign route_behind    = second_behind ? route : store_route;
        assign behind_any      = behind_buffered || (count_one[v] && arrive[v]);
        assign known_next      = front_tail[v] ? known_behind : route_ok;
        assign tail_next       = behind_buffered ? next_tail[v] : flit_tail;
        assign two_next        = count_more[v] || (count_two[v] && arrive[v]);
        assign req_next        = behind_any && known_next;
        assign more_next       = known_next && two_next && !tail_next;
        assign route_next      = front_tail[v] ? route_behind : route_q;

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

        always_ff @(posedge clk) begin
            if (served[v] && front_tail[v]) begin
                route_q <= route_behind;
            end else if (!route_ok && result_here) begin
                route_q <= route;
            end
        end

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
                sa_req_port[3*v +: 3]  <= req_next ? route_next[2:0] : 3'd0;
                sa_req_class[v]        <= req_next && route_next[3];
            end else begin
                sa_req[v]              <= req_hold;
                sa_req_more[v]         <= more_hold;
                sa_req_port[3*v +: 3]  <= req_hold ? route_hold[2:0] : 3'd0;
                sa_req_class[v]        <= req_hold && route_hold[3];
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
