// ------------------------------------------------------------------
// rtr_link_rx.sv
// Link input register, flit checks and quiesce state
// ------------------------------------------------------------------

module rtr_link_rx #(
    parameter int VCS = 4
) (
    input  logic           clk,
    input  logic           rst,
    input  logic           scan_en,

    // link
    input  logic           lnk_valid,
    input  logic           lnk_head,
    input  logic           lnk_tail,
    input  logic [2:0]     lnk_vc,
    input  logic [255:0]   lnk_data,
    input  logic           lnk_idle,

    input  logic [VCS-1:0] credit_ok,
    input  logic           epoch,
    input  logic           rebuild_busy,

    // input register
    output logic           flit_valid,
    output logic           flit_head,
    output logic           flit_tail,
    output logic [2:0]     flit_vc,
    output logic [255:0]   flit_data,
    output logic [VCS-1:0] arrive,

    output logic           shadow_lookup,
    output logic           quiesced,
    output logic           err_link,
    output logic           err_shadow
);

    // ------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------

    logic idle_q;
    logic data_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            flit_valid <= 1'b0;
            idle_q     <= 1'b0;
        end else begin
            flit_valid <= lnk_valid;
            idle_q     <= lnk_idle;
        end
    end

    always_ff @(posedge clk) begin
        flit_head <= lnk_head;
        flit_tail <= lnk_tail;
        flit_vc   <= lnk_vc;
    end

    rtr_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (lnk_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        flit_data <= lnk_data;
    end

    // ------------------------------------------------------------------
    // Shadow table lookup
    // ------------------------------------------------------------------

    // Every head on the link reads its table in the next cycle. The flag is
    // taken from the pins to make it a register. The rebuild raises busy two
    // cycles before its first write, which makes this early sample of busy
    // and epoch cover every write.
    always_ff @(posedge clk) begin
        if (rst) begin
            shadow_lookup <= 1'b0;
            err_shadow    <= 1'b0;
        end else begin
            shadow_lookup <= lnk_valid && lnk_head && (lnk_data[8] != epoch) && rebuild_busy;
            err_shadow    <= shadow_lookup;
        end
    end

    // ------------------------------------------------------------------
    // Flit checks
    // ------------------------------------------------------------------

    // A VC number at or above VCS finds no credit and is refused.
    logic [7:0] credit_all;
    logic       accept;

    assign credit_all = 8'(credit_ok);
    assign accept     = flit_valid && !idle_q && credit_all[flit_vc];

    for (genvar v = 0; v < VCS; v++) begin : g_arrive
        assign arrive[v] = accept && (flit_vc == 3'(v));
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            err_link <= 1'b0;
        end else begin
            err_link <= flit_valid && !accept;
        end
    end

    // ------------------------------------------------------------------
    // Packet boundary of each VC
    // ------------------------------------------------------------------

    logic [VCS-1:0] last_tail;

    always_ff @(posedge clk) begin
        if (rst) begin
            last_tail <= '1;
        end else begin
            for (int v = 0; v < VCS; v++) begin
                if (arrive[v]) begin
                    last_tail[v] <= flit_tail;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            quiesced <= 1'b0;
        end else begin
            quiesced <= idle_q && (&last_tail);
        end
    end

endmodule
