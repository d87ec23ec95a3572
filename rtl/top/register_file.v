// Control and status registers

module register_file (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        request,
    input  wire [9:0]  request_address,
    input  wire        request_write,
    input  wire [31:0] request_wdata,
    output reg         acknowledge,
    output reg  [31:0] response_data,
    output reg         response_error,
    output reg         alive,
    output reg         interrupt_pending,
    output reg         frame_start,
    output reg  [9:0]  tile_count,
    output reg  [9:0]  update_tile,
    output reg         init_bank,
    input  wire        start_allowed,
    input  wire        frame_busy,
    input  wire        save_busy,
    input  wire        load_busy,
    input  wire [3:0]  engine_idle,
    input  wire        frame_done,
    output reg         window_request,
    output wire        window_write,
    output wire [9:0]  window_row,
    output wire [2:0]  window_word,
    output wire [31:0] window_wdata,
    input  wire        window_done,
    input  wire [31:0] window_rdata
);

    localparam IDLE = 2'd0;
    localparam EXECUTE = 2'd1;
    localparam WINDOW = 2'd2;
    localparam ANSWER = 2'd3;

    localparam [31:0] ID_VALUE = 32'h4C454331;

    wire request_seen;

    sync_2ff_no_reset u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_seen)
    );

    // Capture the held request once it is seen
    reg [1:0]  state;
    reg        armed;
    reg [9:0]  address;
    reg        write;
    reg [31:0] wdata;

    wire take = (state == IDLE) & armed & request_seen;

    always @(posedge clk) begin
        if (take) begin
            address <= request_address;
            write <= request_write;
            wdata <= request_wdata;
        end
    end

    // Control and status registers
    reg        irq_status;
    reg        irq_enable;
    reg [12:0] window_address;

    assign window_write = write;
    assign window_row = window_address[12:3];
    assign window_word = window_address[2:0];
    assign window_wdata = wdata;

    wire mapped = address[9:3] == 7'd0;
    wire clear_irq = (state == EXECUTE) & mapped & write & (address[2:0] == 3'd4) & wdata[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            alive <= 1'b0;
            interrupt_pending <= 1'b0;
            irq_status <= 1'b0;
        end else begin
            alive <= 1'b1;
            interrupt_pending <= irq_status & irq_enable;
            irq_status <= frame_done | (irq_status & !clear_irq);
        end
    end

    // Serve one access per request, a new one only after the request was seen low.
    // response_data and response_error keep the last answer through rst_n: the
    // slave takes them on its synchronized copy of acknowledge, which lags the
    // reset by up to two hclk edges.
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            armed <= 1'b0;
            acknowledge <= 1'b0;
            frame_start <= 1'b0;
            tile_count <= 10'd0;
            update_tile <= 10'd0;
            init_bank <= 1'b0;
            irq_enable <= 1'b0;
            window_address <= 13'd0;
            window_request <= 1'b0;
        end else begin
            frame_start <= 1'b0;
            window_request <= 1'b0;
            if (!request_seen) begin
                armed <= 1'b1;
            end
            case (state)
                IDLE: begin
                    if (take) begin
                        state <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    state <= ANSWER;
                    acknowledge <= 1'b1;
                    response_data <= 32'd0;
                    response_error <= 1'b0;
                    if (mapped) begin
                        case (address[2:0])
                            3'd0: begin
                                response_data <= write ? 32'd0 : ID_VALUE;
                            end
                            3'd1: begin
                                if (write & wdata[0]) begin
                                    if (start_allowed & (tile_count != 10'd0)) begin
                                        frame_start <= 1'b1;
                                    end else begin
                                        response_error <= 1'b1;
                                    end
                                end
                            end
                            3'd2: begin
                                if (write) begin
                                    tile_count <= wdata[9:0];
                                    update_tile <= wdata[25:16];
                                    init_bank <= wdata[28];
                                end else begin
                                    response_data <= {3'd0, init_bank, 2'd0, update_tile, 6'd0, tile_count};
                                end
                            end
                            3'd3: begin
                                if (!write) begin
                                    response_data <= {24'd0, engine_idle, 1'b0, load_busy, save_busy, frame_busy};
                                end
                            end
                            3'd4: begin
                                if (!write) begin
                                    response_data <= {31'd0, irq_status};
                                end
                            end
                            3'd5: begin
                                if (write) begin
                                    irq_enable <= wdata[0];
                                end else begin
                                    response_data <= {31'd0, irq_enable};
                                end
                            end
                            3'd6: begin
                                if (write) begin
                                    window_address <= wdata[12:0];
                                end else begin
                                    response_data <= {19'd0, window_address};
                                end
                            end
                            default: begin
                                if (frame_busy | save_busy) begin
                                    response_error <= 1'b1;
                                end else begin
                                    acknowledge <= 1'b0;
                                    window_request <= 1'b1;
                                    state <= WINDOW;
                                end
                            end
                        endcase
                    end
                end
                WINDOW: begin
                    if (window_done) begin
                        acknowledge <= 1'b1;
                        response_data <= write ? 32'd0 : window_rdata;
                        window_address <= window_address + 13'd1;
                        state <= ANSWER;
                    end
                end
                default: begin
                    if (!request_seen) begin
                        acknowledge <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
