// ============================================================================
// csirx_ring_node.v: register ring node, forwarding and local access
// ============================================================================

module csirx_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,

    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output reg         ring_out_valid,
    output reg  [7:0]  ring_out_data,

    // Local access, held while access_request is 1
    output wire        access_request,
    output wire        access_write,
    output wire [9:0]  access_address,
    output wire [31:0] access_wdata,
    input  wire        access_done,
    input  wire [31:0] access_rdata,
    input  wire        access_error
);

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_RECEIVE = 3'd1;
    localparam [2:0] STATE_ACCESS  = 3'd2;
    localparam [2:0] STATE_RESPOND = 3'd3;
    localparam [2:0] STATE_SEND    = 3'd4;

    reg  [2:0]  state;
    reg         in_valid;
    reg  [7:0]  in_data;
    reg  [2:0]  in_position;
    reg         forwarding;
    reg  [2:0]  send_position;
    reg  [5:0]  frame_flags;
    reg  [7:0]  frame_address;
    reg  [31:0] frame_data;
    reg         frame_error;
    reg  [7:0]  response_byte;

    // ========================================================================
    // Frame decision
    // ========================================================================

    // Byte 0 sits in the input register while byte 1, with the done bit,
    // is on the ring input, so each frame is judged one cycle after it
    // arrives.
    wire frame_first  = in_valid && (in_position == 3'd0);
    wire in_done      = ring_in_data[7];
    wire addressed    = (in_data == 8'd0) && !in_done;
    wire forward_byte = in_valid && forwarding &&
                        (in_position != 3'd0) && (in_position != 3'd7);
    wire send_start   = (state == STATE_RESPOND) && !forward_byte;
    wire judge_frame  = frame_first && ring_in_valid;
    wire take_frame   = judge_frame && addressed && (state == STATE_IDLE);
    wire pass_frame   = judge_frame && !addressed &&
                        (state != STATE_SEND) && !send_start;

    always @(posedge ring_clk) begin
        in_data <= ring_in_data;
        if (!ring_rst_n) begin
            in_valid    <= 1'b0;
            in_position <= 3'd0;
        end else begin
            in_valid <= ring_in_valid;
            if (!in_valid)
                in_position <= 3'd0;
            else if (in_position != 3'd7)
                in_position <= in_position + 3'd1;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            forwarding <= 1'b0;
        else if (frame_first)
            forwarding <= pass_frame;
    end

    // ========================================================================
    // Local access
    // ========================================================================

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (take_frame)
                        state <= STATE_RECEIVE;
                end
                STATE_RECEIVE: begin
                    if (!in_valid)
                        state <= STATE_IDLE;
                    else if (in_position == 3'd6)
                        state <= STATE_ACCESS;
                end
                STATE_ACCESS: begin
                    if (access_done)
                        state <= STATE_RESPOND;
                end
                STATE_RESPOND: begin
                    if (send_start)
                        state <= STATE_SEND;
                end
                default: begin
                    if (send_position == 3'd7)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Request fields, then the response in their place
    always @(posedge ring_clk) begin
        if (state == STATE_RECEIVE) begin
            case (in_position)
                3'd1:    frame_flags        <= in_data[5:0];
                3'd2:    frame_address      <= in_data;
                3'd3:    frame_data[7:0]    <= in_data;
                3'd4:    frame_data[15:8]   <= in_data;
                3'd5:    frame_data[23:16]  <= in_data;
                3'd6:    frame_data[31:24]  <= in_data;
                default: ;
            endcase
        end else if ((state == STATE_ACCESS) && access_done) begin
            frame_error <= access_error;
            if (!frame_flags[4] && !access_error)
                frame_data <= access_rdata;
        end
    end

    assign access_request = (state == STATE_ACCESS);
    assign access_write   = frame_flags[4];
    assign access_address = {frame_flags[3:0], frame_address[7:2]};
    assign access_wdata   = frame_data;

    // ========================================================================
    // Ring output
    // ========================================================================

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            send_position <= 3'd0;
        else if (state == STATE_SEND)
            send_position <= send_position + 3'd1;
    end

    always @(*) begin
        case (send_position)
            3'd0:    response_byte = 8'd0;
            3'd1:    response_byte = {1'b1, frame_error, frame_flags};
            3'd2:    response_byte = frame_address;
            3'd3:    response_byte = frame_data[7:0];
            3'd4:    response_byte = frame_data[15:8];
            3'd5:    response_byte = frame_data[23:16];
            default: response_byte = frame_data[31:24];
        endcase
    end

    // The cycle that starts the response and the eighth send cycle are
    // left empty as the gaps around it.
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
        end else if (state == STATE_SEND) begin
            ring_out_valid <= (send_position != 3'd7);
            ring_out_data  <= response_byte;
        end else if (pass_frame) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= in_done ? in_data : in_data - 8'd1;
        end else if (forward_byte) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= in_data;
        end else begin
            ring_out_valid <= 1'b0;
        end
    end

endmodule
