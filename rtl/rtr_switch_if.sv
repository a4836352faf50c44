// ------------------------------------------------------------------
// rtr_switch_if.sv
// Grant decode, buffer read address and flit output
// ------------------------------------------------------------------

module rtr_switch_if #(
    parameter int VCS = 4
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    // allocator
    input  logic                  sa_gnt,
    input  logic [2:0]            sa_gnt_vc,
    input  logic [VCS-1:0]        sa_req,
    input  logic [VCS-1:0]        sa_req_more,

    // VC state
    input  logic [VCS-1:0][6:0]   next_slot,
    input  logic [VCS-1:0]        count_two,
    input  logic [VCS-1:0]        count_more,
    input  logic [VCS-1:0]        front_head,
    input  logic [VCS-1:0]        front_tail,
    input  logic [VCS-1:0]        refill,
    input  logic [VCS-1:0][255:0] head_data,
    input  logic [255:0]          read_data,

    // packet accounting
    input  logic                  epoch,
    input  logic                  head_arrive,
    input  logic                  head_epoch,

    output logic [VCS-1:0]        served,
    output logic                  read_enable,
    output logic [6:0]            read_slot,

    // crossbar
    output logic                  xb_valid,
    output logic                  xb_head,
    output logic                  xb_tail,
    output logic [2:0]            xb_vc,
    output logic [255:0]          xb_data,

    output logic [7:0]            old_packets,
    output logic                  err_grant
);

    // ------------------------------------------------------------------
    // Grant rule
    // ------------------------------------------------------------------

    logic [VCS-1:0] granted;
    logic [VCS-1:0] allow;
    logic [VCS-1:0] allow_next;

    for (genvar v = 0; v < VCS; v++) begin : g_rule
        assign granted[v]    = sa_gnt && (sa_gnt_vc == 3'(v));
        assign allow_next[v] = sa_req[v] && (sa_req_more[v] || !granted[v]);
        assign served[v]     = granted[v] && allow[v];

        // the registered rule follows the request outputs
        a_rule_request: assert property (@(posedge clk) disable iff (rst)
            !allow_next[v] || sa_req[v]);
        a_rule_repeat: assert property (@(posedge clk) disable iff (rst)
            !(allow_next[v] && granted[v]) || sa_req_more[v]);
        a_rule_served: assert property (@(posedge clk) disable iff (rst)
            !served[v] || allow[v]);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            allow <= '0;
        end else begin
            allow <= allow_next;
        end
    end

    // ------------------------------------------------------------------
    // Same-cycle buffer read
    // ------------------------------------------------------------------

    // Only the grant's select of precomputed registers sits on this path.
    // The read slot and the read condition of each VC are ready before the
    // grant arrives.
    logic [7:0][6:0] slot_all;
    logic [7:0]      read_ok_all;
    logic [7:0]      allow_all;
    logic [7:0]      refill_all;
    logic [7:0]      head_all;
    logic [7:0]      tail_all;

    always_comb begin
        slot_all    = '0;
        read_ok_all = '0;
        allow_all   = '0;
        refill_all  = '0;
        head_all    = '0;
        tail_all    = '0;
        for (int v = 0; v < VCS; v++) begin
            slot_all[v]    = next_slot[v];
            read_ok_all[v] = allow[v] && (count_two[v] || count_more[v]);
            allow_all[v]   = allow[v];
            refill_all[v]  = refill[v];
            head_all[v]    = front_head[v];
            tail_all[v]    = front_tail[v];
        end
    end

    // The slot and flit selects decode only the VC bits that a legal
    // grant uses, to keep the top bit off the grant's two paths. A grant
    // at or above VCS aliases a real VC there, but then neither the read
    // nor the output register is enabled.
    localparam int SELECT_W = $clog2(VCS);

    logic [SELECT_W-1:0] grant_select;

    assign grant_select = sa_gnt_vc[SELECT_W-1:0];

    assign read_slot   = slot_all[3'(grant_select)];
    assign read_enable = sa_gnt && read_ok_all[sa_gnt_vc];

    // ------------------------------------------------------------------
    // Flit output register
    // ------------------------------------------------------------------

    logic         servable;
    logic         output_clk;
    logic [255:0] flit_out;

    assign servable = sa_gnt && allow_all[sa_gnt_vc];

    // head register of the VC, or the read data while that VC refills
    always_comb begin
        flit_out = refill_all[3'(grant_select)] ? read_data : '0;
        for (int v = 0; v < VCS; v++) begin
            if (grant_select == SELECT_W'(v) && !refill[v]) begin
                flit_out = flit_out | head_data[v];
            end
        end
    end

    rtr_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (servable),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        xb_data <= flit_out;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            xb_valid <= 1'b0;
            xb_head  <= 1'b0;
            xb_tail  <= 1'b0;
            xb_vc    <= '0;
        end else begin
            xb_valid <= servable;
            if (servable) begin
                xb_head <= head_all[3'(grant_select)];
                xb_tail <= tail_all[3'(grant_select)];
                xb_vc   <= sa_gnt_vc;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            err_grant <= 1'b0;
        end else begin
            err_grant <= sa_gnt && !servable;
        end
    end

    // ------------------------------------------------------------------
    // Packets of each epoch
    // ------------------------------------------------------------------

    // A packet leaves with its tail. Its epoch bit is taken from the header
    // of its head flit as that flit passes the output register.
    logic [VCS-1:0] packet_epoch;
    logic [7:0]     packet_epoch_all;
    logic           depart;
    logic           depart_epoch;
    logic [7:0]     epoch0_packets;
    logic [7:0]     epoch1_packets;

    always_ff @(posedge clk) begin
        if (rst) begin
            packet_epoch <= '0;
        end else begin
            for (int v = 0; v < VCS; v++) begin
                if (xb_valid && xb_head && xb_vc == 3'(v)) begin
                    packet_epoch[v] <= xb_data[8];
                end
            end
        end
    end

    assign packet_epoch_all = 8'(packet_epoch);
    assign depart           = xb_valid && xb_tail;
    assign depart_epoch     = xb_head ? xb_data[8] : packet_epoch_all[xb_vc];

    // Arrivals are counted a cycle late, to keep the credit check out of
    // the counter path.
    logic arrive_q;
    logic arrive_epoch_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            arrive_q <= 1'b0;
        end else begin
            arrive_q <= head_arrive;
        end
    end

    always_ff @(posedge clk) begin
        arrive_epoch_q <= head_epoch;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            epoch0_packets <= '0;
            epoch1_packets <= '0;
            old_packets    <= '0;
        end else begin
            epoch0_packets <= epoch0_packets + 8'(arrive_q && !arrive_epoch_q) - 8'(depart && !depart_epoch);
            epoch1_packets <= epoch1_packets + 8'(arrive_q && arrive_epoch_q) - 8'(depart && depart_epoch);
            old_packets    <= epoch ? epoch0_packets : epoch1_packets;
        end
    end

endmodule
