// ------------------------------------------------------------------
// rtr_vc_buffer.sv
// Flit buffer slices, per-VC slot pointers, occupancy and credits
// ------------------------------------------------------------------

module rtr_vc_buffer #(
    parameter  int VCS     = 4,
    localparam int LOCAL_W = $clog2((128 + VCS - 1) / VCS)
) (
    input  logic                        clk,
    input  logic                        rst,

    // accepted flit in the input register
    input  logic [VCS-1:0]              arrive,
    input  logic                        flit_valid,
    input  logic [2:0]                  flit_vc,
    input  logic                        flit_tail,
    input  logic [255:0]                flit_data,
    input  logic                        lnk_idle,

    // grant side
    input  logic [VCS-1:0]              served,
    input  logic [VCS-1:0]              bypass,
    input  logic                        read_enable,
    input  logic [6:0]                  read_slot,
    output logic [255:0]                read_data,

    // per-VC state
    output logic [VCS-1:0]              count_zero,
    output logic [VCS-1:0]              count_one,
    output logic [VCS-1:0]              count_two,
    output logic [VCS-1:0]              count_more,
    output logic [VCS-1:0][6:0]         next_slot,
    output logic [VCS-1:0][LOCAL_W-1:0] next_local,
    output logic [LOCAL_W-1:0]          write_local,
    output logic [VCS-1:0]              front_head,
    output logic [VCS-1:0]              front_tail,
    output logic [VCS-1:0]              next_tail,

    // credits
    output logic [VCS-1:0]              credit_ok,
    output logic [VCS-1:0]              lnk_credit,
    output logic                        empty
);

    // ------------------------------------------------------------------
    // Slot shares
    // ------------------------------------------------------------------

    localparam int SHARE_LOW = 128 / VCS;
    localparam int SHARE_REM = 128 % VCS;
    localparam int COUNT_W   = $clog2(SHARE_LOW + 2);

    function automatic int share(input int vc);
        return SHARE_LOW + ((vc < SHARE_REM) ? 1 : 0);
    endfunction

    function automatic int first_slot(input int vc);
        return vc * SHARE_LOW + ((vc < SHARE_REM) ? vc : SHARE_REM);
    endfunction

    logic [7:0][6:0]         write_slot_all;
    logic [7:0][LOCAL_W-1:0] write_local_all;

    // ------------------------------------------------------------------
    // Per-VC pointers, count, tail flags and credits
    // ------------------------------------------------------------------

    for (genvar v = 0; v < VCS; v++) begin : g_vc
        localparam int         SHARE = share(v);
        localparam logic [6:0] FIRST = 7'(first_slot(v));
        localparam logic [6:0] LAST  = 7'(first_slot(v) + SHARE - 1);

        logic [6:0]         write_slot;
        logic [6:0]         read_next;
        logic [COUNT_W-1:0] count;
        logic [COUNT_W-1:0] given;
        logic               room;
        logic               credit;
        logic               head_flag;
        logic               tail_flag;
        logic [SHARE-1:0]   tail_store;
        logic [LOCAL_W-1:0] write_index;
        logic [LOCAL_W-1:0] read_index;

        // The slot after the read pointer is kept as a net of its own, so
        // that synthesis does not fold the grant into the increment. The
        // grant then only selects between two values formed ahead.
        (* keep *) logic [6:0] read_following;

        assign read_following = (read_next == LAST) ? FIRST : read_next + 7'd1;

        // slot pointers
        always_ff @(posedge clk) begin
            if (rst) begin
                write_slot <= FIRST;
                read_next  <= FIRST + 7'd1;
            end else begin
                if (arrive[v]) begin
                    write_slot <= (write_slot == LAST) ? FIRST : write_slot + 7'd1;
                end
                if (served[v]) begin
                    read_next <= read_following;
                end
            end
        end

        assign write_index = LOCAL_W'(write_slot - FIRST);
        assign read_index  = LOCAL_W'(read_next - FIRST);

        // Occupancy, with the grant selecting between two sums formed ahead.
        // Both sums are kept as nets, since synthesis would otherwise build
        // one adder with the grant as an input and put its carry chain
        // behind the grant.
        (* keep *) logic [COUNT_W-1:0] count_kept;
        (* keep *) logic [COUNT_W-1:0] count_served;

        assign count_kept   = count + COUNT_W'(arrive[v]);
        assign count_served = arrive[v] ? count : count - COUNT_W'(1);

        always_ff @(posedge clk) begin
            if (rst) begin
                count <= '0;
            end else begin
                count <= served[v] ? count_served : count_kept;
            end
        end

        // credits
        // The idle pin is used unregistered, so that a credit never follows a
        // cycle in which the link layer reported idle.
        assign room = ({1'b0, count} + {1'b0, given}) < (COUNT_W + 1)'(SHARE);

        always_ff @(posedge clk) begin
            if (rst) begin
                given  <= '0;
                credit <= 1'b0;
            end else begin
                credit <= room & !lnk_idle;
                if (lnk_idle) begin
                    given <= '0;
                end else begin
                    given <= given + COUNT_W'(room) - COUNT_W'(arrive[v]);
                end
            end
        end

        // tail flag of every buffered flit
        always_ff @(posedge clk) begin
            if (arrive[v]) begin
                tail_store[write_index] <= flit_tail;
            end
        end

        // flags of the front flit
        always_ff @(posedge clk) begin
            if (rst) begin
                head_flag <= 1'b1;
                tail_flag <= 1'b1;
            end else begin
                if (served[v]) begin
                    head_flag <= tail_flag;
                end
                if (bypass[v]) begin
                    tail_flag <= flit_tail;
                end else if (served[v] && count > COUNT_W'(1)) begin
                    tail_flag <= tail_store[read_index];
                end
            end
        end

        assign count_zero[v]      = (count == '0);
        assign count_one[v]       = (count == COUNT_W'(1));
        assign count_two[v]       = (count == COUNT_W'(2));
        assign count_more[v]      = (count > COUNT_W'(2));
        assign next_slot[v]       = read_next;
        assign next_local[v]      = read_index;
        assign front_head[v]      = head_flag;
        assign front_tail[v]      = tail_flag;
        assign next_tail[v]       = tail_store[read_index];
        assign credit_ok[v]       = (given != '0);
        assign lnk_credit[v]      = credit;
        assign write_slot_all[v]  = write_slot;
        assign write_local_all[v] = write_index;

        // invariants
        a_share: assert property (@(posedge clk) disable iff (rst)
            ({1'b0, count} + {1'b0, given}) <= (COUNT_W + 1)'(SHARE));
        a_arrive_room: assert property (@(posedge clk) disable iff (rst)
            !arrive[v] || count < COUNT_W'(SHARE));
        a_served_front: assert property (@(posedge clk) disable iff (rst)
            !served[v] || count != '0);
    end

    for (genvar v = VCS; v < 8; v++) begin : g_unused
        assign write_slot_all[v]  = '0;
        assign write_local_all[v] = '0;
    end

    assign write_local = write_local_all[flit_vc];

    // ------------------------------------------------------------------
    // Buffer slices
    // ------------------------------------------------------------------

    logic       write_enable;
    logic [6:0] write_address;

    assign write_enable  = |arrive;
    assign write_address = write_slot_all[flit_vc];

    rtr_sram_2p_128x64 u_slice0 (
        .clk     (clk),
        .wr_en   (write_enable),
        .wr_addr (write_address),
        .wr_data (flit_data[63:0]),
        .rd_en   (read_enable),
        .rd_addr (read_slot),
        .rd_data (read_data[63:0])
    );

    rtr_sram_2p_128x64 u_slice1 (
        .clk     (clk),
        .wr_en   (write_enable),
        .wr_addr (write_address),
        .wr_data (flit_data[127:64]),
        .rd_en   (read_enable),
        .rd_addr (read_slot),
        .rd_data (read_data[127:64])
    );

    rtr_sram_2p_128x64 u_slice2 (
        .clk     (clk),
        .wr_en   (write_enable),
        .wr_addr (write_address),
        .wr_data (flit_data[191:128]),
        .rd_en   (read_enable),
        .rd_addr (read_slot),
        .rd_data (read_data[191:128])
    );

    rtr_sram_2p_128x64 u_slice3 (
        .clk     (clk),
        .wr_en   (write_enable),
        .wr_addr (write_address),
        .wr_data (flit_data[255:192]),
        .rd_en   (read_enable),
        .rd_addr (read_slot),
        .rd_data (read_data[255:192])
    );

    // A read in the cycle of the write to the same slot would return unknown
    // data. The bypass into the head register serves that flit instead.
    a_read_write: assert property (@(posedge clk) disable iff (rst)
        !(read_enable && write_enable && read_slot == write_address));

    // ------------------------------------------------------------------
    // Port empty
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            empty <= 1'b1;
        end else begin
            empty <= !flit_valid && (&count_zero);
        end
    end

endmodule
