// ------------------------------------------------------------------
// fakeregfile_128x64.sv
// Simulation model of the 128x64 two-port register file
// ------------------------------------------------------------------

module fakeregfile_128x64 (
    output logic [63:0] rdata_out,
    input  logic [63:0] wdata_in,
    input  logic [6:0]  raddr_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wmask_in,
    input  logic        wen_in,
    input  logic        ren_in,
    input  logic        wclk,
    input  logic        rclk
);

    logic [63:0] memory [128];
    logic        collision;

    // write under mask
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Bits written in the read cycle come back unknown, as the macro gives no
    // write-through or read-first guarantee.
    assign collision = wen_in && (waddr_in == raddr_in);

    always_ff @(posedge rclk) begin
        if (ren_in) begin
            if (collision) begin
                rdata_out <= (memory[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

endmodule
