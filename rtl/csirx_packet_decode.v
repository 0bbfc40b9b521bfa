// ============================================================================
// csirx_packet_decode.v: packet decode, markers and packet stream
// ============================================================================

module csirx_packet_decode (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] dt_enable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        merge_valid,
    input  wire [2:0]  merge_index,
    input  wire        merge_abort,
    input  wire [47:0] merge_data,
    input  wire        header_accept,
    input  wire [3:0]  header_vc,
    input  wire [5:0]  header_dt,
    input  wire [15:0] header_wc,
    input  wire [15:0] crc_value,
    output reg         payload_open,
    output reg         payload_last,
    output reg         crc_init,
    output reg         crc_word_valid,
    output reg         pkt_valid,
    output reg         pkt_start,
    output reg         pkt_end,
    output reg  [2:0]  pkt_bytes,
    output reg  [47:0] pkt_data,
    output wire [1:0]  pkt_vc,
    output wire [5:0]  pkt_dt,
    output wire [15:0] pkt_wc,
    output reg         pkt_crc_error,
    output reg         pkt_abort,
    output reg         marker_valid,
    output wire        marker_frame_end,
    output wire [1:0]  marker_vc,
    output wire [15:0] marker_frame_number,
    output reg  [3:0]  lost_set,
    output reg         event_packet,
    output reg         event_header_error,
    output reg         event_crc_error,
    output wire        event_abort,
    output reg         event_vc_drop,
    output reg         event_type_drop,
    output reg         event_short_drop
);

    // ------------------------------------------------------------------------
    // Header decode
    // ------------------------------------------------------------------------

    wire header_done    = merge_valid & (merge_index == 3'd5);
    wire vc_supported   = (header_vc[3:2] == 2'b00);
    wire dt_short       = (header_dt[5:4] == 2'b00);
    wire dt_frame_start = (header_dt == 6'h00);
    wire dt_frame_end   = (header_dt == 6'h01);

    // DT_ENABLE bit of each supported format
    reg [4:0] format;

    always @(*) begin
        case (header_dt)
            6'h2A:   format = 5'b00001;
            6'h2B:   format = 5'b00010;
            6'h2C:   format = 5'b00100;
            6'h2D:   format = 5'b01000;
            6'h1E:   format = 5'b10000;
            default: format = 5'b00000;
        endcase
    end

    reg [4:0] vc_enable;

    always @(*) begin
        case (header_vc[1:0])
            2'd0:    vc_enable = dt_enable[4:0];
            2'd1:    vc_enable = dt_enable[12:8];
            2'd2:    vc_enable = dt_enable[20:16];
            default: vc_enable = dt_enable[28:24];
        endcase
    end

    wire accepted   = header_done & header_accept;
    wire type_ok    = |(format & vc_enable);
    wire is_line    = accepted & vc_supported & type_ok;
    wire is_long    = accepted & ~dt_short;
    wire is_marker  = accepted & vc_supported & (dt_frame_start | dt_frame_end);

    // Header fields
    reg  [1:0]  packet_vc;
    reg  [5:0]  packet_dt;
    reg  [15:0] packet_wc;
    wire        header_clk;

    csirx_clock_gate u_header_gate (
        .clk          (clk),
        .enable       (header_done),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (header_clk)
    );

    always @(posedge header_clk) begin
        packet_vc <= header_vc[1:0];
        packet_dt <= header_dt;
        packet_wc <= header_wc;
    end

    assign pkt_vc              = packet_vc;
    assign pkt_dt              = packet_dt;
    assign pkt_wc              = packet_wc;
    assign marker_vc           = packet_vc;
    assign marker_frame_end    = packet_dt[0];
    assign marker_frame_number = packet_wc;

    // ------------------------------------------------------------------------
    // Payload words
    // ------------------------------------------------------------------------

    // remaining counts the payload bytes still to come. The CRC follows the
    // payload, and its high byte opens one more word when the low byte is
    // the sixth byte of a word.
    reg  [15:0] remaining;
    reg         crc_high_pending;
    reg         line_open;
    reg  [15:0] crc_received;

    wire payload_word   = merge_valid & (merge_index == 3'd6) & payload_open;
    wire remaining_full = (remaining[15:3] != 13'd0) | (remaining[2:1] == 2'b11);
    wire crc_in_word    = ~crc_high_pending & ~remaining_full;
    wire crc_straddles  = crc_in_word & (remaining[2:0] == 3'd5);

    // A first header word while a long packet is open comes from sync words
    // that the deskew merged during the vote, so the long packet is aborted.
    wire sync_cut     = merge_valid & (merge_index == 3'd0) & payload_open;
    wire packet_abort = merge_abort | sync_cut;

    reg [2:0] word_bytes;

    always @(*) begin
        if (crc_high_pending) begin
            word_bytes = 3'd0;
        end else if (remaining_full) begin
            word_bytes = 3'd6;
        end else begin
            word_bytes = remaining[2:0];
        end
    end

    reg [47:0] word_mask;

    always @(*) begin
        case (word_bytes)
            3'd0:    word_mask = 48'h0000_0000_0000;
            3'd1:    word_mask = 48'h0000_0000_00FF;
            3'd2:    word_mask = 48'h0000_0000_FFFF;
            3'd3:    word_mask = 48'h0000_00FF_FFFF;
            3'd4:    word_mask = 48'h0000_FFFF_FFFF;
            3'd5:    word_mask = 48'h00FF_FFFF_FFFF;
            default: word_mask = 48'hFFFF_FFFF_FFFF;
        endcase
    end

    // Received CRC bytes
    reg [7:0] crc_low_byte;
    reg [7:0] crc_high_byte;

    always @(*) begin
        case (remaining[2:0])
            3'd0:    crc_low_byte = merge_data[7:0];
            3'd1:    crc_low_byte = merge_data[15:8];
            3'd2:    crc_low_byte = merge_data[23:16];
            3'd3:    crc_low_byte = merge_data[31:24];
            3'd4:    crc_low_byte = merge_data[39:32];
            default: crc_low_byte = merge_data[47:40];
        endcase
    end

    always @(*) begin
        if (crc_high_pending) begin
            crc_high_byte = merge_data[7:0];
        end else begin
            case (remaining[2:0])
                3'd0:    crc_high_byte = merge_data[15:8];
                3'd1:    crc_high_byte = merge_data[23:16];
                3'd2:    crc_high_byte = merge_data[31:24];
                3'd3:    crc_high_byte = merge_data[39:32];
                default: crc_high_byte = merge_data[47:40];
            endcase
        end
    end

    wire remaining_load = header_done | (payload_word & remaining_full);
    wire remaining_clk;

    csirx_clock_gate u_remaining_gate (
        .clk          (clk),
        .enable       (remaining_load),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (remaining_clk)
    );

    always @(posedge remaining_clk) begin
        if (header_done) begin
            remaining <= header_wc;
        end else begin
            remaining <= remaining - 16'd6;
        end
    end

    always @(posedge clk) begin
        if (payload_word && crc_in_word) begin
            crc_received[7:0] <= crc_low_byte;
        end
        if (payload_word && (crc_high_pending || (crc_in_word && !crc_straddles))) begin
            crc_received[15:8] <= crc_high_byte;
        end
    end

    // Packet state
    // payload_last flags the next payload word as the packet's last. It is
    // registered because it feeds the merge decision in the deskew.
    always @(posedge clk) begin
        if (!rst_n) begin
            payload_open     <= 1'b0;
            payload_last     <= 1'b0;
            line_open        <= 1'b0;
            crc_high_pending <= 1'b0;
        end else if (header_done) begin
            payload_open     <= is_long;
            payload_last     <= (header_wc <= 16'd4);
            line_open        <= is_line;
            crc_high_pending <= 1'b0;
        end else if (packet_abort) begin
            payload_open     <= 1'b0;
        end else if (payload_word) begin
            if (payload_last) begin
                payload_open <= 1'b0;
            end
            if (crc_straddles) begin
                crc_high_pending <= 1'b1;
                payload_last     <= 1'b1;
            end else if (remaining_full) begin
                payload_last     <= (remaining <= 16'd10);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Packet end
    // ------------------------------------------------------------------------

    // The end beat waits three cycles for the last payload word to pass the
    // CRC term stage and the state loop.
    reg [2:0] end_valid;
    reg [2:0] end_aborted;
    reg [2:0] end_line;

    always @(posedge clk) begin
        if (!rst_n) begin
            end_valid   <= 3'b000;
            end_aborted <= 3'b000;
            end_line    <= 3'b000;
        end else begin
            end_valid   <= {end_valid[1:0], (payload_word & payload_last) | (packet_abort & payload_open)};
            end_aborted <= {end_aborted[1:0], packet_abort};
            end_line    <= {end_line[1:0], line_open};
        end
    end

    // The abort event is the first stage of end_aborted, which registers
    // the same signal.
    assign event_abort = end_aborted[0];

    wire crc_mismatch = (crc_value != crc_received);
    wire end_checked  = end_valid[2] & ~end_aborted[2];

    // ------------------------------------------------------------------------
    // Packet stream
    // ------------------------------------------------------------------------

    wire start_beat   = is_line;
    wire payload_beat = payload_word & line_open & (word_bytes != 3'd0);
    wire end_beat     = end_valid[2] & end_line[2];

    // The register clears on every header, not only on a line start, so
    // that the gate's enable stays off the vote, which missed the gate's
    // setup after the clock tree. pkt_valid qualifies its content.
    wire data_load    = payload_word | header_done | end_beat;
    wire data_clk;

    csirx_clock_gate u_data_gate (
        .clk          (clk),
        .enable       (data_load),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (data_clk)
    );

    // The data register also feeds the payload CRC for long packets that are
    // dropped, so those are checked as well.
    always @(posedge data_clk) begin
        if (payload_word) begin
            pkt_bytes <= word_bytes;
            pkt_data  <= merge_data & word_mask;
        end else begin
            pkt_bytes <= 3'd0;
            pkt_data  <= 48'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pkt_valid      <= 1'b0;
            pkt_start      <= 1'b0;
            pkt_end        <= 1'b0;
            pkt_crc_error  <= 1'b0;
            pkt_abort      <= 1'b0;
            crc_init       <= 1'b0;
            crc_word_valid <= 1'b0;
        end else begin
            pkt_valid      <= start_beat | payload_beat | end_beat;
            pkt_start      <= start_beat;
            pkt_end        <= end_beat;
            pkt_crc_error  <= end_beat & ~end_aborted[2] & crc_mismatch;
            pkt_abort      <= end_beat & end_aborted[2];
            crc_init       <= is_long;
            crc_word_valid <= payload_word & (word_bytes != 3'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Markers and events
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            marker_valid       <= 1'b0;
            lost_set           <= 4'b0000;
            event_packet       <= 1'b0;
            event_header_error <= 1'b0;
            event_crc_error    <= 1'b0;
            event_vc_drop      <= 1'b0;
            event_type_drop    <= 1'b0;
            event_short_drop   <= 1'b0;
        end else begin
            marker_valid       <= is_marker;
            lost_set           <= {4{(header_done & ~header_accept) | (merge_abort & ~payload_open)}};
            event_packet       <= accepted;
            event_header_error <= header_done & ~header_accept;
            event_crc_error    <= end_checked & crc_mismatch;
            event_vc_drop      <= accepted & ~vc_supported;
            event_type_drop    <= accepted & vc_supported & ~dt_short & ~type_ok;
            event_short_drop   <= accepted & vc_supported & dt_short & ~dt_frame_start & ~dt_frame_end;
        end
    end

    always @(posedge clk) begin
        if (rst_n) assert (!(end_beat && (start_beat || payload_beat)));
    end

endmodule
