// ============================================================================
// csirx_ring_master.v: register ring master and host port
// ============================================================================

module csirx_ring_master (
    input  wire        ring_clk,
    input  wire        ring_rst_n,

    input  wire        ring_req_valid,
    output wire        ring_req_ready,
    input  wire        ring_req_write,
    input  wire [2:0]  ring_req_node,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] ring_req_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] ring_req_wdata,
    output wire        ring_rsp_valid,
    input  wire        ring_rsp_ready,
    output reg  [31:0] ring_rsp_rdata,
    output reg         ring_rsp_error,

    output reg         ring_out_valid,
    output reg  [7:0]  ring_out_data,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data
);

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_SEND    = 2'd1;
    localparam [1:0] STATE_WAIT    = 2'd2;
    localparam [1:0] STATE_RESPOND = 2'd3;

    reg  [1:0]  state;
    reg         ring_up;
    reg         request_write;
    reg  [2:0]  request_node;
    reg  [9:0]  request_address;
    reg         request_tag;
    reg  [2:0]  send_position;
    reg  [7:0]  timer;
    reg  [7:0]  send_byte;

    reg         in_valid;
    reg  [7:0]  in_data;
    reg  [2:0]  in_position;
    reg         receiving;
    reg         returned_done;
    reg         returned_error;

    assign ring_req_ready = ring_up && (state == STATE_IDLE);
    assign ring_rsp_valid = (state == STATE_RESPOND);

    wire accept    = ring_req_valid && ring_req_ready;
    wire time_out  = (state == STATE_WAIT) && (timer == 8'hFF);
    wire frame_end = receiving && in_valid && (in_position == 3'd6);

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            ring_up <= 1'b0;
        else
            ring_up <= 1'b1;
    end

    // ========================================================================
    // Request and response
    // ========================================================================

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (accept)
                        state <= (ring_req_node == 3'd7) ? STATE_RESPOND : STATE_SEND;
                end
                STATE_SEND: begin
                    if (send_position == 3'd6)
                        state <= STATE_WAIT;
                end
                STATE_WAIT: begin
                    if (time_out || frame_end)
                        state <= STATE_RESPOND;
                end
                default: begin
                    if (ring_rsp_ready)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Each request carries a new tag in the reserved bit 5 of byte 1, so a
    // frame that returns after its time-out is told from the next one.
    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            request_tag <= 1'b0;
        else if (accept)
            request_tag <= !request_tag;
    end

    always @(posedge ring_clk) begin
        if (accept) begin
            request_write   <= ring_req_write;
            request_node    <= ring_req_node;
            request_address <= ring_req_addr[11:2];
        end
    end

    // The data register is sent out and then overwritten by the returning
    // frame, so a read that fails returns 0 and a write its own data.
    always @(posedge ring_clk) begin
        if (accept)
            ring_rsp_rdata <= ring_req_write ? ring_req_wdata : 32'd0;
        else if (receiving && in_valid && (state == STATE_WAIT)) begin
            case (in_position)
                3'd3:    ring_rsp_rdata[7:0]   <= in_data;
                3'd4:    ring_rsp_rdata[15:8]  <= in_data;
                3'd5:    ring_rsp_rdata[23:16] <= in_data;
                3'd6:    ring_rsp_rdata[31:24] <= in_data;
                default: ;
            endcase
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            ring_rsp_error <= 1'b0;
        else if (accept)
            ring_rsp_error <= (ring_req_node == 3'd7);
        else if (time_out)
            ring_rsp_error <= 1'b1;
        else if (frame_end && (state == STATE_WAIT))
            ring_rsp_error <= returned_error || !returned_done;
    end

    // ========================================================================
    // Frame out
    // ========================================================================

    always @(*) begin
        case (send_position)
            3'd0:    send_byte = {5'd0, request_node};
            3'd1:    send_byte = {2'b00, request_tag, request_write, request_address[9:6]};
            3'd2:    send_byte = {request_address[5:0], 2'b00};
            3'd3:    send_byte = ring_rsp_rdata[7:0];
            3'd4:    send_byte = ring_rsp_rdata[15:8];
            3'd5:    send_byte = ring_rsp_rdata[23:16];
            default: send_byte = ring_rsp_rdata[31:24];
        endcase
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            send_position  <= 3'd0;
            ring_out_valid <= 1'b0;
        end else if (state == STATE_SEND) begin
            send_position  <= (send_position == 3'd6) ? 3'd0 : send_position + 3'd1;
            ring_out_valid <= 1'b1;
        end else begin
            ring_out_valid <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        ring_out_data <= send_byte;
    end

    // Time-out counts from the cycle the first byte is on the ring.
    always @(posedge ring_clk) begin
        if ((state == STATE_SEND) && (send_position == 3'd0))
            timer <= 8'd0;
        else if (state != STATE_IDLE)
            timer <= timer + 8'd1;
    end

    // ========================================================================
    // Frame in
    // ========================================================================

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

    // A frame is taken from byte 1 on when it carries the current tag and a
    // request is waiting; late or foreign frames are discarded.
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            receiving <= 1'b0;
        end else if (in_valid && (in_position == 3'd1)) begin
            receiving      <= (state == STATE_WAIT) && (in_data[5] == request_tag);
            returned_done  <= in_data[7];
            returned_error <= in_data[6];
        end else if (!in_valid || frame_end || (state != STATE_WAIT)) begin
            receiving <= 1'b0;
        end
    end

endmodule
