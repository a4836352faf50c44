// ------------------------------------------------------------------
// csr_port_mutant_miter.sv
// Register port against its mutant, with the handshake
// ------------------------------------------------------------------

module csr_port_mutant_miter #(
    parameter int WDATA_BITS  = 12,
    parameter int RESET_EDGES = 3,
    parameter int CORE_EDGES  = 1
) (
    input  logic        clk,
    input  logic        reg_clk,
    input  logic        rst_n,
    input  logic        reg_rst_n,

    // register port pins
    input  logic        csr_req,
    input  logic        csr_we,
    input  logic [15:0] csr_addr,
    input  logic [31:0] csr_wdata,

    // rest of the core
    input  logic        rebuild_busy,
    input  logic        rebuild_done,
    input  logic        drain_busy,
    input  logic        swap,
    input  logic        epoch,
    input  logic [7:0]  quiesced,
    input  logic [7:0]  port_empty,
    input  logic [63:0] port_old_packets,
    input  logic [7:0]  port_err_link,
    input  logic [7:0]  port_err_grant,
    input  logic [7:0]  port_err_shadow,
    input  logic [7:0]  port_err_route
);

    // ------------------------------------------------------------------
    // Resets, connected as in the top in functional mode
    // ------------------------------------------------------------------

    logic core_reset_sync_n;
    logic reg_reset_sync_n;
    logic core_reset_in_reg_n;
    logic reg_reset_in_core_n;
    logic core_reset;
    logic reg_reset;
    logic core_reset_in_reg;
    logic reg_reset_in_core;

    rtr_sync u_core_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_reset_sync_n)
    );

    rtr_sync u_reg_reset_sync (
        .clk (reg_clk),
        .d   (reg_rst_n),
        .q   (reg_reset_sync_n)
    );

    rtr_sync u_core_reset_to_reg (
        .clk (reg_clk),
        .d   (rst_n),
        .q   (core_reset_in_reg_n)
    );

    rtr_sync u_reg_reset_to_core (
        .clk (clk),
        .d   (reg_rst_n),
        .q   (reg_reset_in_core_n)
    );

    assign core_reset        = !core_reset_sync_n;
    assign reg_reset         = !reg_reset_sync_n;
    assign core_reset_in_reg = !core_reset_in_reg_n;
    assign reg_reset_in_core = !reg_reset_in_core_n;

    // ------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------

    // One register file serves both ports and takes the original's
    // requests. The mutant's requests are asserted equal to those below,
    // so a register file of its own would see the same accesses in the
    // same cycles and give the same answers.
    logic                  request;
    logic                  request_we;
    logic [13:0]           request_addr;
    logic [WDATA_BITS-1:0] request_wdata;
    logic                  acknowledge;
    logic [31:0]           response_rdata;
    logic                  response_err;
    logic                  irq;

    rtr_csr u_csr (
        .clk              (clk),
        .reset            (core_reset),
        .reg_reset        (reg_reset_in_core),
        .scan_en          (1'b0),
        .request          (request),
        .request_we       (request_we),
        .request_addr     (request_addr),
        .request_wdata    (request_wdata),
        .acknowledge      (acknowledge),
        .response_rdata   (response_rdata),
        .response_err     (response_err),
        .irq              (irq),
        .cfg_dim          (),
        .cfg_coord        (),
        .cfg_twist        (),
        .cfg_patch        (),
        .cfg_dateline     (),
        .cfg_repatch      (),
        .rebuild_start    (),
        .drain_start      (),
        .epoch_write      (),
        .epoch_value      (),
        .rebuild_busy     (rebuild_busy),
        .rebuild_done     (rebuild_done),
        .drain_busy       (drain_busy),
        .swap             (swap),
        .epoch            (epoch),
        .quiesced         (quiesced),
        .port_empty       (port_empty),
        .port_old_packets (port_old_packets),
        .port_err_link    (port_err_link),
        .port_err_grant   (port_err_grant),
        .port_err_shadow  (port_err_shadow),
        .port_err_route   (port_err_route)
    );

    // ------------------------------------------------------------------
    // Original and mutated register ports
    // ------------------------------------------------------------------

    logic                  original_ack;
    logic [31:0]           original_rdata;
    logic                  original_err;
    logic                  original_irq;

    logic                  mutant_ack;
    logic [31:0]           mutant_rdata;
    logic                  mutant_err;
    logic                  mutant_irq;
    logic                  mutant_request;
    logic                  mutant_request_we;
    logic [13:0]           mutant_request_addr;
    logic [WDATA_BITS-1:0] mutant_request_wdata;

    rtr_csr_port u_original (
        .reg_clk        (reg_clk),
        .reg_reset      (reg_reset),
        .core_reset     (core_reset_in_reg),
        .csr_req        (csr_req),
        .csr_we         (csr_we),
        .csr_addr       (csr_addr),
        .csr_wdata      (csr_wdata),
        .csr_ack        (original_ack),
        .csr_rdata      (original_rdata),
        .csr_err        (original_err),
        .csr_irq        (original_irq),
        .request        (request),
        .request_we     (request_we),
        .request_addr   (request_addr),
        .request_wdata  (request_wdata),
        .acknowledge    (acknowledge),
        .response_rdata (response_rdata),
        .response_err   (response_err),
        .irq            (irq)
    );

    rtr_csr_port_mutant u_mutant (
        .reg_clk        (reg_clk),
        .reg_reset      (reg_reset),
        .core_reset     (core_reset_in_reg),
        .csr_req        (csr_req),
        .csr_we         (csr_we),
        .csr_addr       (csr_addr),
        .csr_wdata      (csr_wdata),
        .csr_ack        (mutant_ack),
        .csr_rdata      (mutant_rdata),
        .csr_err        (mutant_err),
        .csr_irq        (mutant_irq),
        .request        (mutant_request),
        .request_we     (mutant_request_we),
        .request_addr   (mutant_request_addr),
        .request_wdata  (mutant_request_wdata),
        .acknowledge    (acknowledge),
        .response_rdata (response_rdata),
        .response_err   (response_err),
        .irq            (irq)
    );

    // ------------------------------------------------------------------
    // Clock rule
    // ------------------------------------------------------------------

    // Every register cycle holds at least CORE_EDGES core edges. The
    // clocks give 6 or 7, so a bound of 1 leaves the ratio and the phase
    // far freer than the block will see them.
    logic       clk_last;
    logic       reg_clk_last;
    logic       core_edge;
    logic       reg_edge;
    logic [2:0] core_edges_seen;

    always @($global_clock) begin
        clk_last     <= clk;
        reg_clk_last <= reg_clk;
    end

    assign core_edge = clk & !clk_last;
    assign reg_edge  = reg_clk & !reg_clk_last;

    always @($global_clock) begin
        if (reg_edge) begin
            core_edges_seen <= 3'd0;
        end else if (core_edge && core_edges_seen != 3'd7) begin
            core_edges_seen <= core_edges_seen + 3'd1;
        end
    end

    always @* begin
        if (!$initstate && reg_edge) begin
            assume (core_edges_seen + core_edge >= CORE_EDGES);
        end
    end

    // ------------------------------------------------------------------
    // Reset rule
    // ------------------------------------------------------------------

    // A reset may end once RESET_EDGES register edges have taken it low.
    // The specification's 20 ns hold at least 4 edges, and 3 of them
    // clear of its ends, where a synchronizer can resolve either way.
    logic       rst_n_last;
    logic       reg_rst_n_last;
    logic [2:0] rst_low_edges;
    logic [2:0] reg_rst_low_edges;
    logic [2:0] power_edges;

    initial begin
        rst_low_edges     = 3'd0;
        reg_rst_low_edges = 3'd0;
        power_edges       = 3'd0;
    end

    always @($global_clock) begin
        rst_n_last     <= rst_n;
        reg_rst_n_last <= reg_rst_n;
    end

    always_ff @(posedge reg_clk) begin
        if (rst_n) begin
            rst_low_edges <= 3'd0;
        end else if (rst_low_edges != 3'd7) begin
            rst_low_edges <= rst_low_edges + 3'd1;
        end
        if (reg_rst_n) begin
            reg_rst_low_edges <= 3'd0;
        end else if (reg_rst_low_edges != 3'd7) begin
            reg_rst_low_edges <= reg_rst_low_edges + 3'd1;
        end
        if (power_edges != 3'd7) begin
            power_edges <= power_edges + 3'd1;
        end
    end

    // at least one reset at power-up
    always @* begin
        if ($initstate) begin
            assume (!rst_n || !reg_rst_n);
        end else begin
            if (!rst_n_last && rst_n) begin
                assume (rst_low_edges >= RESET_EDGES);
            end
            if (!reg_rst_n_last && reg_rst_n) begin
                assume (reg_rst_low_edges >= RESET_EDGES);
            end
        end
    end

    // ------------------------------------------------------------------
    // Miter
    // ------------------------------------------------------------------

    // The two ports power up in states of their own. From the fourth
    // register edge the power-up reset has reached all their registers
    // and both synchronizer stages, and the comparison starts.
    logic checking;

    assign checking = power_edges >= 3'd4;

    always @* begin
        if (checking) begin
            assert (mutant_ack == original_ack);
            assert (mutant_rdata == original_rdata);
            assert (mutant_err == original_err);
            assert (mutant_irq == original_irq);
            assert (mutant_request == request);
            assert (mutant_request_we == request_we);
            assert (mutant_request_addr == request_addr);
            assert (mutant_request_wdata == request_wdata);
        end
    end

    // ------------------------------------------------------------------
    // Mutated term
    // ------------------------------------------------------------------

    // copy of the port's acknowledge synchronizer, equal to it from the
    // second register edge
    logic acknowledge_sync;

    rtr_sync u_acknowledge_sync (
        .clk (reg_clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // The only state in which !csr_ack decides a start. It must come
    // with a reset, which clears the request first.
    logic term_decides;

    assign term_decides = csr_req & original_ack & !request & !acknowledge_sync;

    always @* begin
        if (checking) begin
            assert (!term_decides || core_reset_in_reg || reg_reset);
            cover (original_ack && !original_err);
            cover (original_ack && original_err);
            cover (term_decides);
        end
    end

endmodule
