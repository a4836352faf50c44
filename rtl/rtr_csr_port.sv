// ------------------------------------------------------------------
// rtr_csr_port.sv
// Register port and handshake, register clock side
// ------------------------------------------------------------------

module rtr_csr_port (
    input  logic        reg_clk,
    input  logic        reg_reset,
    input  logic        core_reset,      // rst_n synchronized into reg_clk

    // register port pins
    input  logic        csr_req,
    input  logic        csr_we,
    input  logic [15:0] csr_addr,
    input  logic [31:0] csr_wdata,
    output logic        csr_ack,
    output logic [31:0] csr_rdata,
    output logic        csr_err,
    output logic        csr_irq,

    // handshake to the core clock side
    output logic        request,
    output logic        request_we,
    output logic [13:0] request_addr,    // word address
    output logic [11:0] request_wdata,
    input  logic        acknowledge,
    input  logic [31:0] response_rdata,
    input  logic        response_err,
    input  logic        irq              // core clock level
);

    logic acknowledge_sync;
    logic irq_sync;
    logic handshake_reset;
    logic start;
    logic finish;
    logic abort;

    // ------------------------------------------------------------------
    // Synchronizers from the core clock
    // ------------------------------------------------------------------

    rtr_sync u_acknowledge_sync (
        .clk (reg_clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    rtr_sync u_irq_sync (
        .clk (reg_clk),
        .d   (irq),
        .q   (irq_sync)
    );

    // ------------------------------------------------------------------
    // Handshake control
    // ------------------------------------------------------------------

    // core_reset is the core reset synchronized into this clock, so its
    // inverse is the core-ready level that gates a new access.
    assign handshake_reset = reg_reset | core_reset;
    assign start           = csr_req & !csr_ack & !request & !acknowledge_sync & !core_reset;
    assign finish          = request & acknowledge_sync;
    assign abort           = request & core_reset;

    always_ff @(posedge reg_clk) begin
        if (handshake_reset) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (finish) begin
            request <= 1'b0;
        end
    end

    // held access
    always_ff @(posedge reg_clk) begin
        if (handshake_reset) begin
            request_we    <= 1'b0;
            request_addr  <= '0;
            request_wdata <= '0;
        end else if (start) begin
            request_we    <= csr_we;
            request_addr  <= csr_addr[15:2];
            request_wdata <= csr_wdata[11:0];
        end
    end

    // ------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------

    // A core reset ends an open access with an error; a register reset
    // drops it without an acknowledge.
    always_ff @(posedge reg_clk) begin
        if (reg_reset) begin
            csr_ack   <= 1'b0;
            csr_rdata <= '0;
            csr_err   <= 1'b0;
        end else if (abort) begin
            csr_ack   <= 1'b1;
            csr_rdata <= '0;
            csr_err   <= 1'b1;
        end else if (finish) begin
            csr_ack   <= 1'b1;
            csr_rdata <= response_rdata;
            csr_err   <= response_err;
        end else begin
            csr_ack   <= 1'b0;
            csr_rdata <= '0;
            csr_err   <= 1'b0;
        end
    end

    always_ff @(posedge reg_clk) begin
        if (reg_reset) begin
            csr_irq <= 1'b0;
        end else begin
            csr_irq <= irq_sync;
        end
    end

    // ------------------------------------------------------------------
    // Handshake rules
    // ------------------------------------------------------------------

    held_access_stable: assert property (
        @(posedge reg_clk) disable iff (handshake_reset)
        request |=> !request || $stable({request_we, request_addr, request_wdata})
    );

    request_rises_when_closed: assert property (
        @(posedge reg_clk) disable iff (handshake_reset)
        $rose(request) |-> $past(!acknowledge_sync)
    );

    acknowledge_one_cycle: assert property (
        @(posedge reg_clk) disable iff (reg_reset)
        csr_ack |=> !csr_ack
    );

    response_only_with_acknowledge: assert property (
        @(posedge reg_clk) disable iff (reg_reset)
        !csr_ack |-> (csr_rdata == '0) && !csr_err
    );

endmodule
