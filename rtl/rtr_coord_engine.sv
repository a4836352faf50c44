// ------------------------------------------------------------------
// rtr_coord_engine.sv
// Shadow route table rebuild, one entry a cycle
// ------------------------------------------------------------------

module rtr_coord_engine (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // from the register file
    input  logic        start,
    input  logic [10:0] cfg_dim,
    input  logic [7:0]  cfg_twist,
    input  logic [11:0] cfg_patch,
    input  logic [2:0]  cfg_dateline,

    // OR of the ports' shadow lookups in this cycle
    input  logic        any_shadow_lookup,

    // shadow table write, the same for all eight ports
    output logic        tbl_wr_en,
    output logic [7:0]  tbl_wr_addr,
    output logic [31:0] tbl_wr_data,

    output logic        busy,
    output logic        done             // pulse in the first cycle without busy
);

    logic [2:0]  dim_x;
    logic [2:0]  dim_y;
    logic [2:0]  dim_z;
    logic [3:0]  mask_x;
    logic [3:0]  mask_y;
    logic [3:0]  mask_z;
    logic [3:0]  shift_z;
    logic [4:0]  shift_valid;

    logic        advance;
    logic        pipe_clk;
    logic [7:0]  count;
    logic        count_valid;
    logic [7:0]  slice_addr;
    logic [3:0]  slice_x;
    logic [3:0]  slice_y;
    logic [3:0]  slice_z;
    logic        slice_in_range;
    logic        slice_valid;
    logic        write_valid;
    logic        last_written;
    logic [3:0]  entry_x;
    logic [3:0]  entry_y;
    logic [3:0]  entry_z;
    logic [3:0]  entry_twist_y;
    logic [3:0]  entry_twist_z;
    logic [2:0]  entry_dateline;

    // ------------------------------------------------------------------
    // Ring sizes
    // ------------------------------------------------------------------

    assign dim_x = cfg_dim[2:0];
    assign dim_y = cfg_dim[6:4];
    assign dim_z = cfg_dim[10:8];

    // Coordinate fields are four bits wide, so a ring above 16 chips keeps
    // the low four bits of the coordinate.
    assign mask_x = (dim_x >= 3'd4) ? 4'hF : 4'((5'd1 << dim_x) - 5'd1);
    assign mask_y = (dim_y >= 3'd4) ? 4'hF : 4'((5'd1 << dim_y) - 5'd1);
    assign mask_z = (dim_z >= 3'd4) ? 4'hF : 4'((5'd1 << dim_z) - 5'd1);

    assign shift_z     = 4'(dim_x) + 4'(dim_y);
    assign shift_valid = 5'(dim_x) + 5'(dim_y) + 5'(dim_z);

    // ------------------------------------------------------------------
    // Pipeline clock
    // ------------------------------------------------------------------

    // A shadow lookup in any port holds the whole pipeline for the cycle,
    // so the entry on the write bus repeats. Gating the clock keeps the
    // logic behind the cross-die OR down to one gate.
    assign advance = reset | start | (busy & !any_shadow_lookup);

    rtr_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    // ------------------------------------------------------------------
    // Entry counter
    // ------------------------------------------------------------------

    always_ff @(posedge pipe_clk) begin
        if (reset) begin
            count       <= '0;
            count_valid <= 1'b0;
        end else if (start) begin
            count       <= '0;
            count_valid <= 1'b1;
        end else if (count_valid) begin
            count       <= count + 8'd1;
            count_valid <= (count != 8'hFF);
        end
    end

    // ------------------------------------------------------------------
    // Stage 1, place of the group in the slice
    // ------------------------------------------------------------------

    always_ff @(posedge pipe_clk) begin
        if (reset) begin
            slice_valid <= 1'b0;
        end else begin
            slice_valid <= count_valid;
        end
    end

    always_ff @(posedge pipe_clk) begin
        slice_addr     <= count;
        slice_x        <= count[3:0] & mask_x;
        slice_y        <= 4'(count >> dim_x) & mask_y;
        slice_z        <= 4'(count >> shift_z) & mask_z;
        slice_in_range <= (count >> shift_valid) == 8'd0;
    end

    // ------------------------------------------------------------------
    // Stage 2, entry fields
    // ------------------------------------------------------------------

    assign entry_x        = (slice_x + cfg_patch[3:0]) & mask_x;
    assign entry_y        = (slice_y + cfg_patch[7:4]) & mask_y;
    assign entry_z        = (slice_z + cfg_patch[11:8]) & mask_z;
    assign entry_twist_y  = cfg_twist[3:0] & mask_y;
    assign entry_twist_z  = cfg_twist[7:4] & mask_z;
    assign entry_dateline = cfg_dateline & {dim_z != 3'd0, dim_y != 3'd0, dim_x != 3'd0};

    always_ff @(posedge pipe_clk) begin
        if (reset) begin
            write_valid  <= 1'b0;
            last_written <= 1'b0;
        end else begin
            write_valid  <= slice_valid;
            last_written <= write_valid & (tbl_wr_addr == 8'hFF);
        end
    end

    always_ff @(posedge pipe_clk) begin
        tbl_wr_addr <= slice_addr;
        tbl_wr_data <= {8'd0, slice_in_range, entry_dateline, entry_twist_z, entry_twist_y, entry_z, entry_y, entry_x};
    end

    assign tbl_wr_en = write_valid & !any_shadow_lookup;

    // ------------------------------------------------------------------
    // Busy and done
    // ------------------------------------------------------------------

    // busy rises two cycles ahead of the first write and falls one cycle
    // after the last, so the ports see it around every write
    always_ff @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= busy & last_written;
            if (start) begin
                busy <= 1'b1;
            end else if (last_written) begin
                busy <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Write rules
    // ------------------------------------------------------------------

    withheld_write_repeats: assert property (
        @(posedge clk) disable iff (reset)
        write_valid && any_shadow_lookup |=> write_valid && $stable({tbl_wr_addr, tbl_wr_data})
    );

    writes_in_order: assert property (
        @(posedge clk) disable iff (reset)
        tbl_wr_en && (tbl_wr_addr != 8'hFF) |=> write_valid && (tbl_wr_addr == $past(tbl_wr_addr) + 8'd1)
    );

    writes_inside_busy: assert property (
        @(posedge clk) disable iff (reset)
        write_valid |-> busy
    );

endmodule
