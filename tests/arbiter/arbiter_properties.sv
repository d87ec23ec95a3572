// Output arbiter properties

module arbiter_properties (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         frame_start,
    input  wire [3:0]   beat_ready,
    input  wire [127:0] engine_data,
    input  wire [15:0]  engine_keep,
    input  wire [3:0]   engine_last,
    input  wire         m_axis_tready
);

    wire [3:0]   beat_take;
    wire [3:0]   engine_held;
    wire         m_axis_tvalid;
    wire [127:0] m_axis_tdata;
    wire [15:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire [1:0]   m_axis_tid;
    wire         m_axis_tuser;
    wire         record_sent;

    bitstream_assembler dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .frame_start     (frame_start),
        .engine_bs_valid (beat_ready),
        .engine_bs_data  (engine_data),
        .engine_bs_keep  (engine_keep),
        .engine_bs_last  (engine_last),
        .engine_bs_ready (beat_take),
        .engine_bs_held  (engine_held),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tkeep    (m_axis_tkeep),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tid      (m_axis_tid),
        .m_axis_tuser    (m_axis_tuser),
        .record_sent     (record_sent)
    );

    // Start in reset
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) reset_seen <= 1'b1;
    end

    always @(*) begin
        if (!reset_seen) assume (!rst_n);
    end

    // Last granted engine and the granted engines whose beats are still held
    reg [1:0] pointer;
    reg [1:0] held;
    reg [1:0] oldest;
    reg [1:0] newest;

    wire       fire = m_axis_tvalid & m_axis_tready;
    wire       push = beat_take != 4'd0;
    wire [1:0] granted = beat_take[1] ? 2'd1 : beat_take[2] ? 2'd2 : beat_take[3] ? 2'd3 : 2'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            pointer <= 2'd3;
            held <= 2'd0;
        end else begin
            held <= held + {1'b0, push} - {1'b0, fire};
            if (push) pointer <= granted;
            if (fire) oldest <= newest;
            if (push && held - {1'b0, fire} == 2'd0) oldest <= granted;
            if (push) newest <= granted;
        end
    end

    // Expected grant: the first ready engine after the last granted one
    reg [3:0] expected_take;
    reg [1:0] candidate;
    integer   step;

    always @(*) begin
        expected_take = 4'd0;
        for (step = 4; step >= 1; step = step - 1) begin
            candidate = pointer + step[1:0];
            if (beat_ready[candidate]) expected_take = 4'd1 << candidate;
        end
        if (held == 2'd2) expected_take = 4'd0;
    end

    always @(*) begin
        if (reset_seen) begin
            assert (held != 2'd3);
            assert (beat_take == expected_take);
            assert (m_axis_tvalid == (held != 2'd0));
            if (m_axis_tvalid) assert (m_axis_tid == oldest);
        end
    end

endmodule
