// ------------------------------------------------------------------
// rtr_drain.sv
// Drain of re-patched links and epoch swap
// ------------------------------------------------------------------

module rtr_drain (
    input  logic       clk,
    input  logic       reset,

    // from the register file
    input  logic       start,
    input  logic [7:0] repatch,
    input  logic       epoch_write,
    input  logic       epoch_value,

    // from the ports
    input  logic [7:0] port_quiesced,

    output logic       epoch,
    output logic       busy,
    output logic       swap,            // pulse in the first cycle of the new epoch
    output logic [7:0] quiesced         // registered copy for the register file
);

    logic ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            quiesced <= '0;
        end else begin
            quiesced <= port_quiesced;
        end
    end

    assign ready = busy & (&(quiesced | ~repatch));

    always_ff @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (ready) begin
            busy <= 1'b0;
        end
    end

    // This one register feeds every port, so all eight swap in one cycle.
    always_ff @(posedge clk) begin
        if (reset) begin
            epoch <= 1'b0;
        end else if (epoch_write) begin
            epoch <= epoch_value;
        end else if (ready) begin
            epoch <= !epoch;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            swap <= 1'b0;
        end else begin
            swap <= ready;
        end
    end

    swap_ends_drain: assert property (
        @(posedge clk) disable iff (reset)
        swap |-> !busy && $changed(epoch)
    );

    no_epoch_write_while_draining: assert property (
        @(posedge clk) disable iff (reset)
        epoch_write |-> !busy
    );

endmodule
