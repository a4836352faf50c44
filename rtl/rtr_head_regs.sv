// ------------------------------------------------------------------
// rtr_head_regs.sv
// Head flit of each VC, loaded by bypass or refill
// ------------------------------------------------------------------

module rtr_head_regs #(
    parameter int VCS = 4
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    input  logic [VCS-1:0]        arrive,
    input  logic [VCS-1:0]        served,
    input  logic [VCS-1:0]        count_zero,
    input  logic [VCS-1:0]        count_one,
    input  logic [VCS-1:0]        count_two,
    input  logic [VCS-1:0]        count_more,
    input  logic [255:0]          flit_data,
    input  logic [255:0]          read_data,

    output logic [VCS-1:0]        bypass,
    output logic [VCS-1:0]        refill,
    output logic [VCS-1:0][255:0] head_data
);

    for (genvar v = 0; v < VCS; v++) begin : g_vc
        logic         refill_q;
        logic         load;
        logic         take_read;
        logic         head_clk;
        logic [255:0] head_q;

        // An arrival bypasses the buffer when it is the oldest flit of its VC
        // after this cycle's grant.
        assign bypass[v] = arrive[v] && (count_zero[v] || (count_one[v] && served[v]));

        // refill after a grant that leaves a buffered flit at the front
        always_ff @(posedge clk) begin
            if (rst) begin
                refill_q <= 1'b0;
            end else begin
                refill_q <= served[v] && (count_two[v] || count_more[v]);
            end
        end

        // The read data is taken unless the refilling flit was granted in this
        // cycle and the arrival behind it bypasses. Only that case puts the
        // grant into the select.
        assign load      = bypass[v] || refill_q;
        assign take_read = refill_q && !bypass[v];

        rtr_clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (head_clk)
        );

        always_ff @(posedge head_clk) begin
            head_q <= take_read ? read_data : flit_data;
        end

        assign refill[v]    = refill_q;
        assign head_data[v] = head_q;

        // refill implies a front flit
        a_refill_front: assert property (@(posedge clk) disable iff (rst)
            !refill_q || !count_zero[v]);
    end

endmodule
