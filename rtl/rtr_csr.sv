// ------------------------------------------------------------------
// rtr_csr.sv
// Register file and handshake, core clock side
// ------------------------------------------------------------------

module rtr_csr #(
    parameter int VCS = 4
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        reg_reset,       // reg_rst_n synchronized into clk
    input  logic        scan_en,

    // handshake from the register clock side
    input  logic        request,         // register clock level
    input  logic        request_we,
    input  logic [13:0] request_addr,
    input  logic [11:0] request_wdata,
    output logic        acknowledge,
    output logic [31:0] response_rdata,
    output logic        response_err,
    output logic        irq,

    // configuration
    output logic [10:0] cfg_dim,
    output logic [11:0] cfg_coord,
    output logic [7:0]  cfg_twist,
    output logic [11:0] cfg_patch,
    output logic [2:0]  cfg_dateline,
    output logic [7:0]  cfg_repatch,

    // commands
    output logic        rebuild_start,
    output logic        drain_start,
    output logic        epoch_write,
    output logic        epoch_value,

    // coordinate engine and drain controller
    input  logic        rebuild_busy,
    input  logic        rebuild_done,    // pulse in the first cycle without busy
    input  logic        drain_busy,
    input  logic        swap,            // pulse in the first cycle of the new epoch
    input  logic        epoch,
    input  logic [7:0]  quiesced,

    // ports
    input  logic [7:0]  port_empty,
    input  logic [63:0] port_old_packets,
    input  logic [7:0]  port_err_link,
    input  logic [7:0]  port_err_grant,
    input  logic [7:0]  port_err_shadow,
    input  logic [7:0]  port_err_route
);

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam int ID          = 0;
    localparam int EPOCH       = 1;
    localparam int DIM         = 2;
    localparam int COORD       = 3;
    localparam int TWIST       = 4;
    localparam int PATCH       = 5;
    localparam int DATELINE    = 6;
    localparam int REPATCH     = 7;
    localparam int COMMAND     = 8;
    localparam int STATUS      = 9;
    localparam int IRQ_ENABLE  = 10;
    localparam int OLD_PACKETS = 11;
    localparam int QUIESCED    = 12;
    localparam int REGISTERS   = 13;

    localparam logic [15:0] ID_CODE = 16'h5254;
    localparam logic [3:0]  ID_VCS  = 4'(VCS);

    // The old packet sum lags an epoch change by four register stages, and
    // seven cycles leave room for up to four more inside the ports.
    localparam logic [2:0] SETTLE_CYCLES = 3'd7;

    logic                 handshake_reset;
    logic                 request_sync;
    logic                 access_active;
    logic                 access_start;
    logic                 capture_clk;
    logic                 capture_valid;
    logic                 capture_we;
    logic [13:0]          capture_addr;
    logic [11:0]          capture_wdata;
    logic                 decode_valid;
    logic [REGISTERS-1:0] select;
    logic [7:0]           select_errors;

    logic [2:0]           dim_x;
    logic [2:0]           dim_y;
    logic [2:0]           dim_z;
    logic [1:0]           irq_enable;
    logic [1:0]           status_done;
    logic                 status_rebuild_busy;
    logic                 status_drain_busy;
    logic                 status_empty;
    logic                 rebuild_ready;
    logic [2:0]           settle_count;
    logic [7:0]           empty_in;
    logic [63:0]          old_packets_in;
    logic [35:0]          old_packets_pair;
    logic [19:0]          old_packets_quad;
    logic [10:0]          old_packets_total;
    logic [7:0]           err_link_in;
    logic [7:0]           err_grant_in;
    logic [7:0]           err_shadow_in;
    logic [7:0]           err_route_in;
    logic [31:0]          error_counts [8];

    logic                 write;
    logic                 control_busy;
    logic                 old_packets_pending;
    logic                 epoch_refused;
    logic [1:0]           command;
    logic                 command_refused;
    logic                 access_error;
    logic [7:0]           errors_clear;
    logic [31:0]          read_registers;
    logic [31:0]          read_errors;
    logic [31:0]          read_data;

    assign handshake_reset = reset | reg_reset;

    // ------------------------------------------------------------------
    // Handshake and access pipeline
    // ------------------------------------------------------------------

    rtr_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    assign access_active = capture_valid | decode_valid | acknowledge;
    assign access_start  = request_sync & !access_active;

    // held access taken across the clocks
    rtr_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (access_start),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_we    <= request_we;
        capture_addr  <= request_addr;
        capture_wdata <= request_wdata;
    end

    always_ff @(posedge clk) begin
        if (handshake_reset) begin
            capture_valid <= 1'b0;
            decode_valid  <= 1'b0;
        end else begin
            capture_valid <= access_start;
            decode_valid  <= capture_valid;
        end
    end

    // address decode, word address 0x00 to 0x30 and 0x40 to 0x5C
    always_ff @(posedge clk) begin
        for (int r = 0; r < REGISTERS; r++) begin
            select[r] <= (capture_addr == 14'(r));
        end
        for (int p = 0; p < 8; p++) begin
            select_errors[p] <= (capture_addr == 14'(16 + p));
        end
    end

    always_ff @(posedge clk) begin
        if (handshake_reset) begin
            acknowledge <= 1'b0;
        end else if (decode_valid) begin
            acknowledge <= 1'b1;
        end else if (!request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Access checks
    // ------------------------------------------------------------------

    assign write               = decode_valid & capture_we;
    assign control_busy        = status_rebuild_busy | status_drain_busy | rebuild_start | drain_start;
    assign old_packets_pending = (old_packets_total != '0) | (settle_count != '0);
    assign epoch_refused       = control_busy | !status_empty;
    assign command             = capture_wdata[1:0];

    always_comb begin
        case (command)
            2'b01:   command_refused = control_busy | old_packets_pending;
            2'b10:   command_refused = control_busy | !rebuild_ready;
            2'b11:   command_refused = 1'b1;
            default: command_refused = 1'b0;
        endcase
    end

    always_comb begin
        access_error = !(|select) & !(|select_errors);
        if (capture_we) begin
            access_error |= select[ID] | select[OLD_PACKETS] | select[QUIESCED];
            access_error |= select[EPOCH] & epoch_refused;
            access_error |= select[COMMAND] & command_refused;
        end
    end

    // ------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            dim_x        <= '0;
            dim_y        <= '0;
            dim_z        <= '0;
            cfg_coord    <= '0;
            cfg_twist    <= '0;
            cfg_patch    <= '0;
            cfg_dateline <= '0;
            cfg_repatch  <= '0;
            irq_enable   <= '0;
        end else if (write) begin
            if (select[DIM]) begin
                dim_x <= capture_wdata[2:0];
                dim_y <= capture_wdata[6:4];
                dim_z <= capture_wdata[10:8];
            end
            if (select[COORD]) begin
                cfg_coord <= capture_wdata[11:0];
            end
            if (select[TWIST]) begin
                cfg_twist <= capture_wdata[7:0];
            end
            if (select[PATCH]) begin
                cfg_patch <= capture_wdata[11:0];
            end
            if (select[DATELINE]) begin
                cfg_dateline <= capture_wdata[2:0];
            end
            if (select[REPATCH]) begin
                cfg_repatch <= capture_wdata[7:0];
            end
            if (select[IRQ_ENABLE]) begin
                irq_enable <= capture_wdata[1:0];
            end
        end
    end

    assign cfg_dim = {dim_z, 1'b0, dim_y, 1'b0, dim_x};

    // ------------------------------------------------------------------
    // Commands and epoch write
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            rebuild_start <= 1'b0;
            drain_start   <= 1'b0;
            epoch_write   <= 1'b0;
            epoch_value   <= 1'b0;
        end else begin
            rebuild_start <= write & select[COMMAND] & !command_refused & (command == 2'b01);
            drain_start   <= write & select[COMMAND] & !command_refused & (command == 2'b10);
            epoch_write   <= write & select[EPOCH] & !epoch_refused;
            epoch_value   <= capture_wdata[0];
        end
    end

    // ------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------

    // Busy flags are copied so that they change in the same cycle as the
    // done bits, which follow the engine's and controller's pulses.
    always_ff @(posedge clk) begin
        if (reset) begin
            status_rebuild_busy <= 1'b0;
            status_drain_busy   <= 1'b0;
            empty_in            <= '0;
            status_empty        <= 1'b0;
        end else begin
            status_rebuild_busy <= rebuild_busy;
            status_drain_busy   <= drain_busy;
            empty_in            <= port_empty;
            status_empty        <= &empty_in;
        end
    end

    // done bits, an event wins over a clear
    always_ff @(posedge clk) begin
        if (reset) begin
            status_done <= '0;
        end else begin
            if (rebuild_done) begin
                status_done[0] <= 1'b1;
            end else if (write & select[STATUS] & capture_wdata[8]) begin
                status_done[0] <= 1'b0;
            end
            if (swap) begin
                status_done[1] <= 1'b1;
            end else if (write & select[STATUS] & capture_wdata[9]) begin
                status_done[1] <= 1'b0;
            end
        end
    end

    // a drain needs a rebuild of the current shadow table
    always_ff @(posedge clk) begin
        if (reset) begin
            rebuild_ready <= 1'b0;
        end else if (rebuild_done) begin
            rebuild_ready <= 1'b1;
        end else if (rebuild_start | swap | epoch_write) begin
            rebuild_ready <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            irq <= 1'b0;
        end else begin
            irq <= |(status_done & irq_enable);
        end
    end

    // ------------------------------------------------------------------
    // Old packet count
    // ------------------------------------------------------------------

    // The ports recount against the new epoch after a swap or an epoch
    // write, so a rebuild stays refused until the sum has caught up.
    always_ff @(posedge clk) begin
        if (reset) begin
            settle_count <= '0;
        end else if (swap | epoch_write) begin
            settle_count <= SETTLE_CYCLES;
        end else if (settle_count != '0) begin
            settle_count <= settle_count - 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            old_packets_in    <= '0;
            old_packets_pair  <= '0;
            old_packets_quad  <= '0;
            old_packets_total <= '0;
        end else begin
            old_packets_in <= port_old_packets;
            for (int i = 0; i < 4; i++) begin
                old_packets_pair[9*i +: 9] <= 9'(old_packets_in[16*i +: 8]) + 9'(old_packets_in[16*i+8 +: 8]);
            end
            for (int i = 0; i < 2; i++) begin
                old_packets_quad[10*i +: 10] <= 10'(old_packets_pair[18*i +: 9]) + 10'(old_packets_pair[18*i+9 +: 9]);
            end
            old_packets_total <= 11'(old_packets_quad[9:0]) + 11'(old_packets_quad[19:10]);
        end
    end

    // ------------------------------------------------------------------
    // Error counters
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            err_link_in   <= '0;
            err_grant_in  <= '0;
            err_shadow_in <= '0;
            err_route_in  <= '0;
        end else begin
            err_link_in   <= port_err_link;
            err_grant_in  <= port_err_grant;
            err_shadow_in <= port_err_shadow;
            err_route_in  <= port_err_route;
        end
    end

    assign errors_clear = {8{write}} & select_errors;

    // saturating counts, a clear wins over an error in the same cycle
    always_ff @(posedge clk) begin
        for (int p = 0; p < 8; p++) begin
            if (reset | errors_clear[p]) begin
                error_counts[p] <= '0;
            end else begin
                if (err_link_in[p] & (error_counts[p][7:0] != 8'hFF)) begin
                    error_counts[p][7:0] <= error_counts[p][7:0] + 8'd1;
                end
                if (err_grant_in[p] & (error_counts[p][15:8] != 8'hFF)) begin
                    error_counts[p][15:8] <= error_counts[p][15:8] + 8'd1;
                end
                if (err_shadow_in[p] & (error_counts[p][23:16] != 8'hFF)) begin
                    error_counts[p][23:16] <= error_counts[p][23:16] + 8'd1;
                end
                if (err_route_in[p] & (error_counts[p][31:24] != 8'hFF)) begin
                    error_counts[p][31:24] <= error_counts[p][31:24] + 8'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------

    always_comb begin
        read_registers = '0;
        read_registers |= {32{select[ID]}}          & {ID_CODE, 12'd0, ID_VCS};
        read_registers |= {32{select[EPOCH]}}       & {31'd0, epoch};
        read_registers |= {32{select[DIM]}}         & {21'd0, cfg_dim};
        read_registers |= {32{select[COORD]}}       & {20'd0, cfg_coord};
        read_registers |= {32{select[TWIST]}}       & {24'd0, cfg_twist};
        read_registers |= {32{select[PATCH]}}       & {20'd0, cfg_patch};
        read_registers |= {32{select[DATELINE]}}    & {29'd0, cfg_dateline};
        read_registers |= {32{select[REPATCH]}}     & {24'd0, cfg_repatch};
        read_registers |= {32{select[STATUS]}}      & {22'd0, status_done, 5'd0, status_empty, status_drain_busy, status_rebuild_busy};
        read_registers |= {32{select[IRQ_ENABLE]}}  & {30'd0, irq_enable};
        read_registers |= {32{select[OLD_PACKETS]}} & {21'd0, old_packets_total};
        read_registers |= {32{select[QUIESCED]}}    & {24'd0, quiesced};
    end

    always_comb begin
        read_errors = '0;
        for (int p = 0; p < 8; p++) begin
            read_errors |= {32{select_errors[p]}} & error_counts[p];
        end
    end

    assign read_data = read_registers | read_errors;

    // Response held until the next access. It is not reset, because a
    // core reset can clear it after the acknowledge has left for the
    // register side, which would then take zeros for a completed read.
    always_ff @(posedge clk) begin
        if (decode_valid) begin
            response_rdata <= capture_we ? '0 : read_data;
            response_err   <= access_error;
        end
    end

    // ------------------------------------------------------------------
    // Handshake rules
    // ------------------------------------------------------------------

    response_stable: assert property (
        @(posedge clk) disable iff (handshake_reset)
        acknowledge |=> !acknowledge || $stable({response_rdata, response_err})
    );

    acknowledge_only_on_request: assert property (
        @(posedge clk) disable iff (handshake_reset)
        $rose(acknowledge) |-> request_sync
    );

    one_access_at_a_time: assert property (
        @(posedge clk) disable iff (handshake_reset)
        $onehot0({capture_valid, decode_valid, acknowledge & !$past(acknowledge)})
    );

endmodule
