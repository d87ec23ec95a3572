// Staging stand-in for the arbiter proof

module byte_staging #(
    parameter [1:0] ENGINE = 2'd0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         frame_start,
    input  wire         engine_valid,
    input  wire [31:0]  engine_data,
    input  wire [3:0]   engine_keep,
    input  wire         engine_last,
    output wire         engine_ready,
    output wire         boundary_held,
    output wire         beat_ready,
    output wire [127:0] beat_data,
    output wire [15:0]  beat_keep,
    output wire         beat_last,
    output wire         beat_user,
    input  wire         beat_take
);

    // Carry the arbiter's side of the staging to the assembler's ports
    // The engine port stands for the staging buffer's beat port, so that the
    // proof reads each beat_ready and beat_take at a port of bitstream_assembler
    // and needs no hierarchical name.
    assign beat_ready = engine_valid;
    assign engine_ready = beat_take;

    assign beat_data = {4{engine_data}};
    assign beat_keep = {4{engine_keep}};
    assign beat_last = engine_last;
    assign beat_user = 1'b0;
    assign boundary_held = 1'b0;

endmodule
