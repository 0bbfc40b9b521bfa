// ============================================================================
// csirx_unpacker.v: payload byte gearbox and pixel unpacking
// ============================================================================

module csirx_unpacker #(
    parameter PIXELS_PER_CYCLE = 6
) (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire                          scan_en,

    // Packet stream from the front end
    input  wire                          pkt_valid,
    input  wire                          pkt_start,
    input  wire                          pkt_end,
    input  wire [1:0]                    pkt_vc,
    input  wire [5:0]                    pkt_dt,
    input  wire [2:0]                    pkt_bytes,
    input  wire [47:0]                   pkt_data,
    input  wire                          pkt_crc_error,
    input  wire                          pkt_abort,

    // Pixel beats to the line writer
    output reg                           pixel_valid,
    output reg                           pixel_start,
    output reg                           pixel_end,
    output reg  [3:0]                    pixel_count,
    output reg  [16*PIXELS_PER_CYCLE-1:0] pixel_data,
    output reg  [1:0]                    pixel_vc,
    output reg  [5:0]                    pixel_dt,
    output reg                           pixel_error,
    output reg                           pixel_overflow
);

    localparam PPC = PIXELS_PER_CYCLE;

    // Offsets reached inside a 4-pixel or 2-pixel group
    localparam STEP4     = (PPC % 4 == 0) ? 4 : ((PPC % 2 == 0) ? 2 : 1);
    localparam SUB4_MAX  = (STEP4 == 4) ? 0 : 4 - STEP4;
    localparam SUB2_MAX  = PPC % 2;

    // Bytes needed for a full beat, worst case per format
    localparam NEED_RAW10 = 5 * ((SUB4_MAX + PPC + 3) / 4);
    localparam NEED_RAW12 = 3 * ((SUB2_MAX + PPC + 1) / 2);
    localparam NEED_RAW14 = 7 * ((SUB4_MAX + PPC + 3) / 4);
    localparam NEED_YUV   = 2 * PPC;
    localparam NEED_A     = (NEED_RAW10 > NEED_RAW12) ? NEED_RAW10 : NEED_RAW12;
    localparam NEED_B     = (NEED_RAW14 > NEED_YUV) ? NEED_RAW14 : NEED_YUV;
    localparam NEED_MAX   = (NEED_A > NEED_B) ? NEED_A : NEED_B;

    // Room for a full beat plus one input word and a spare byte, enough
    // for 6 bytes a cycle in every format at 6 pixels a cycle and above.
    localparam BUFFER_BYTES = NEED_MAX + 7;
    localparam ROOM         = BUFFER_BYTES - 6;

    localparam [4:0] ROOM_LIMIT = ROOM[4:0];
    localparam [4:0] PPC_BYTES  = PPC[4:0];
    localparam [4:0] YUV_BYTES  = NEED_YUV[4:0];
    localparam [3:0] PPC_COUNT  = PPC[3:0];

    // Format flags {yuv, raw14, raw12, raw10}, none set for RAW8
    function [3:0] format_of;
        input [5:0] dt;
        reg raw10;
        reg raw12;
        reg raw14;
        reg yuv;
        begin
            raw10     = (dt == 6'h2B);
            raw12     = (dt == 6'h2C);
            raw14     = (dt == 6'h2D);
            yuv       = (dt == 6'h1E);
            format_of = {yuv, raw14, raw12, raw10};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Line records: the line being unpacked and the line behind it
    // ------------------------------------------------------------------------

    reg       head_valid;
    reg [1:0] head_vc;
    reg [5:0] head_dt;
    reg [3:0] head_format;
    reg       head_end;
    reg       head_crc_error;
    reg       head_abort;
    reg       head_truncated;

    reg       next_valid;
    reg [1:0] next_vc;
    reg [5:0] next_dt;
    reg [3:0] next_format;
    reg       next_end;
    reg       next_crc_error;
    reg       next_abort;
    reg       next_truncated;

    // ------------------------------------------------------------------------
    // Byte buffer, oldest byte at index 0
    // ------------------------------------------------------------------------

    reg [8*BUFFER_BYTES-1:0] buffer;
    reg [4:0]                count;
    reg [4:0]                head_bytes;
    reg [1:0]                sub;
    reg                      draining;
    reg                      gap;
    reg                      first_pending;
    reg [2:0]                tail_groups;
    reg                      tail_partial;

    wire raw10 = head_format[0];
    wire raw12 = head_format[1];
    wire raw14 = head_format[2];
    wire yuv   = head_format[3];

    // Bytes needed for a full beat, bytes it frees and the offset after it
    function [11:0] beat_plan;
        input [3:0] format;
        input [1:0] offset;
        reg   [3:0] sum;
        reg   [2:0] groups4;
        reg   [3:0] groups2;
        begin
            sum     = {2'd0, offset} + PPC_COUNT;
            groups4 = {1'b0, sum[3:2]} + {2'd0, |sum[1:0]};
            groups2 = {1'b0, sum[3:1]} + {3'd0, sum[0]};
            if (format[0])
                beat_plan = {5'd5 * {2'd0, groups4}, 5'd5 * {3'd0, sum[3:2]}, sum[1:0]};
            else if (format[1])
                beat_plan = {5'd3 * {1'b0, groups2}, 5'd3 * {2'd0, sum[3:1]}, 1'b0, sum[0]};
            else if (format[2])
                beat_plan = {5'd7 * {2'd0, groups4}, 5'd7 * {3'd0, sum[3:2]}, sum[1:0]};
            else if (format[3])
                beat_plan = {YUV_BYTES, YUV_BYTES, 2'd0};
            else
                beat_plan = {PPC_BYTES, PPC_BYTES, 2'd0};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Packet stream side
    // ------------------------------------------------------------------------

    wire start   = pkt_valid & pkt_start;
    wire finish  = pkt_valid & pkt_end;
    wire payload = pkt_valid & ~pkt_start & ~pkt_end;

    // Records as seen after this cycle's pop
    wire kept_head_valid = draining ? next_valid : head_valid;
    wire kept_next_valid = ~draining & next_valid;
    wire load_head       = start & ~kept_head_valid;

    // Payload and end beats belong to the newest line.
    wire newest_is_head   = ~kept_next_valid;
    wire newest_truncated = (kept_next_valid | draining) ? next_truncated : head_truncated;

    // ------------------------------------------------------------------------
    // Beat decision
    // ------------------------------------------------------------------------

    // The plan for the current format and offset was registered a cycle
    // ahead, so only a compare stands before the buffer shift.
    reg [4:0] need;
    reg [4:0] take;
    reg [1:0] sub_after;

    wire running  = head_valid & ~draining & ~gap;
    wire fire     = running & (head_bytes >= need);
    wire to_drain = running & ~fire & head_end;
    wire emit     = fire | draining;

    wire [3:0] format_next = load_head ? format_of(pkt_dt) : (draining ? next_format : head_format);
    wire [1:0] sub_next    = fire ? sub_after : (draining ? 2'd0 : sub);

    // One plan per offset, so the arithmetic folds into constants
    wire [11:0] plan0 = beat_plan(format_next, 2'd0);
    wire [11:0] plan1 = beat_plan(format_next, 2'd1);
    wire [11:0] plan2 = beat_plan(format_next, 2'd2);
    wire [11:0] plan3 = beat_plan(format_next, 2'd3);

    always @(posedge clk) begin
        case (sub_next)
            2'd0:    {need, take, sub_after} <= plan0;
            2'd1:    {need, take, sub_after} <= plan1;
            2'd2:    {need, take, sub_after} <= plan2;
            default: {need, take, sub_after} <= plan3;
        endcase
    end

    // Byte counts for each outcome, ahead of the select
    wire [4:0] base_fire  = count - take;
    wire [4:0] base_drain = count - head_bytes;
    wire [4:0] head_fire  = head_bytes - take;
    wire       room_fire  = (base_fire <= ROOM_LIMIT);
    wire       room_drain = (base_drain <= ROOM_LIMIT);
    wire       room_idle  = (count <= ROOM_LIMIT);

    wire [4:0] consume   = fire ? take : (draining ? head_bytes : 5'd0);
    wire [4:0] base      = fire ? base_fire : (draining ? base_drain : count);
    wire [4:0] head_kept = fire ? head_fire : head_bytes;
    wire       room      = fire ? room_fire : (draining ? room_drain : room_idle);
    wire       accept    = payload & ~newest_truncated & room;
    wire       overflow  = payload & ~newest_truncated & ~room;

    // Whole groups left at the line end, from the settled byte count. A
    // tail is shorter than a full beat, so at most 2 RAW10 or RAW14
    // groups, 3 RAW12 groups, 7 YUV pixels or 7 RAW8 pixels remain.
    always @(posedge clk) begin
        if (raw10 | raw14) begin
            tail_groups  <= (head_bytes >= (raw10 ? 5'd10 : 5'd14)) ? 3'd2 :
                            (head_bytes >= (raw10 ? 5'd5 : 5'd7)) ? 3'd1 : 3'd0;
            tail_partial <= (head_bytes != 5'd0) &
                            (head_bytes != (raw10 ? 5'd5 : 5'd7)) &
                            (head_bytes != (raw10 ? 5'd10 : 5'd14));
        end else if (raw12) begin
            tail_groups  <= (head_bytes >= 5'd9) ? 3'd3 :
                            (head_bytes >= 5'd6) ? 3'd2 :
                            (head_bytes >= 5'd3) ? 3'd1 : 3'd0;
            tail_partial <= (head_bytes != 5'd0) & (head_bytes != 5'd3) &
                            (head_bytes != 5'd6) & (head_bytes != 5'd9);
        end else if (yuv) begin
            tail_groups  <= head_bytes[3:1];
            tail_partial <= head_bytes[0];
        end else begin
            tail_groups  <= head_bytes[2:0];
            tail_partial <= 1'b0;
        end
    end

    reg [3:0] drain_pixels;

    always @(*) begin
        if (raw10 | raw14)
            drain_pixels = {tail_groups[1:0], 2'b00} - {2'd0, sub};
        else if (raw12)
            drain_pixels = {tail_groups[1:0], 1'b0} - {2'd0, sub};
        else
            drain_pixels = {1'b0, tail_groups};
    end

    // ------------------------------------------------------------------------
    // Record update
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            if (draining) begin
                head_valid     <= next_valid;
                head_vc        <= next_vc;
                head_dt        <= next_dt;
                head_format    <= next_format;
                head_end       <= next_end;
                head_crc_error <= next_crc_error;
                head_abort     <= next_abort;
                head_truncated <= next_truncated;
                next_valid     <= 1'b0;
            end

            if (start && !load_head) begin
                next_valid     <= 1'b1;
                next_vc        <= pkt_vc;
                next_dt        <= pkt_dt;
                next_format    <= format_of(pkt_dt);
                next_end       <= 1'b0;
                next_crc_error <= 1'b0;
                next_abort     <= 1'b0;
                next_truncated <= 1'b0;
            end else if (load_head) begin
                head_valid     <= 1'b1;
                head_vc        <= pkt_vc;
                head_dt        <= pkt_dt;
                head_format    <= format_of(pkt_dt);
                head_end       <= 1'b0;
                head_crc_error <= 1'b0;
                head_abort     <= 1'b0;
                head_truncated <= 1'b0;
            end

            if (overflow && newest_is_head)
                head_truncated <= 1'b1;
            if (overflow && !newest_is_head)
                next_truncated <= 1'b1;

            if (finish && newest_is_head) begin
                head_end       <= 1'b1;
                head_crc_error <= pkt_crc_error;
                head_abort     <= pkt_abort;
            end
            if (finish && !newest_is_head) begin
                next_end       <= 1'b1;
                next_crc_error <= pkt_crc_error;
                next_abort     <= pkt_abort;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Byte buffer update
    // ------------------------------------------------------------------------

    // Sums with the new bytes are formed beside the beat decision.
    wire [4:0] bytes_in      = {2'd0, pkt_bytes};
    wire [4:0] fire_in       = base_fire + bytes_in;
    wire [4:0] drain_in      = base_drain + bytes_in;
    wire [4:0] idle_in       = count + bytes_in;
    wire [4:0] head_fire_in  = head_fire + bytes_in;
    wire [4:0] head_idle_in  = head_bytes + bytes_in;

    wire [4:0] base_in    = fire ? fire_in : (draining ? drain_in : idle_in);
    wire [4:0] head_in    = fire ? head_fire_in : head_idle_in;
    wire [4:0] count_next = accept ? base_in : base;

    always @(posedge clk) begin
        if (!rst_n) begin
            count         <= 5'd0;
            head_bytes    <= 5'd0;
            sub           <= 2'd0;
            draining      <= 1'b0;
            gap           <= 1'b0;
            first_pending <= 1'b1;
        end else begin
            count <= count_next;
            if (draining)
                head_bytes <= count_next;
            else
                head_bytes <= (accept && newest_is_head) ? head_in : head_kept;
            sub <= sub_next;
            draining <= to_drain;
            gap      <= draining;
            if (emit)
                first_pending <= draining;
        end
    end

    // Remaining bytes move down, new bytes land above them.
    wire [8*BUFFER_BYTES-1:0] shifted = buffer >> {consume, 3'b000};
    wire [8*BUFFER_BYTES-1:0] placed  = {{(8*BUFFER_BYTES-48){1'b0}}, pkt_data} << {base, 3'b000};

    reg [8*BUFFER_BYTES-1:0] buffer_next;
    integer b;

    always @(*) begin
        for (b = 0; b < BUFFER_BYTES; b = b + 1)
            buffer_next[8*b +: 8] = (b < base) ? shifted[8*b +: 8] : placed[8*b +: 8];
    end

    wire buffer_clk;

    csirx_clock_gate u_buffer_gate (
        .clk          (clk),
        .enable       (accept | (consume != 5'd0)),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        buffer <= buffer_next;
    end

    // ------------------------------------------------------------------------
    // Pixel decode from the head of the buffer
    // ------------------------------------------------------------------------

    // Options per output pixel and group offset; offsets that the
    // parameter never reaches are left at zero.
    wire [15:0] raw10_option [0:4*PPC-1];
    wire [15:0] raw12_option [0:4*PPC-1];
    wire [15:0] raw14_option [0:4*PPC-1];
    wire [16*PPC-1:0] pixels;

    genvar j;
    genvar s;
    generate
        for (j = 0; j < PPC; j = j + 1) begin : pixel
            for (s = 0; s < 4; s = s + 1) begin : offset
                localparam G4 = (s + j) / 4;
                localparam I4 = (s + j) % 4;
                localparam G2 = (s + j) / 2;
                localparam I2 = (s + j) % 2;

                if (s % STEP4 == 0) begin : four
                    assign raw10_option[4*j+s] = {6'd0, buffer[8*(5*G4+I4) +: 8], buffer[8*5*G4+32+2*I4 +: 2]};
                    assign raw14_option[4*j+s] = {2'd0, buffer[8*(7*G4+I4) +: 8], buffer[8*7*G4+32+6*I4 +: 6]};
                end else begin : four_unused
                    assign raw10_option[4*j+s] = 16'd0;
                    assign raw14_option[4*j+s] = 16'd0;
                end

                if (s <= SUB2_MAX) begin : two
                    assign raw12_option[4*j+s] = {4'd0, buffer[8*(3*G2+I2) +: 8], buffer[8*3*G2+16+4*I2 +: 4]};
                end else begin : two_unused
                    assign raw12_option[4*j+s] = 16'd0;
                end
            end

            assign pixels[16*j +: 16] = raw10 ? raw10_option[4*j+sub] :
                                        raw12 ? raw12_option[4*j+sub] :
                                        raw14 ? raw14_option[4*j+sub] :
                                        yuv   ? {buffer[16*j +: 8], buffer[16*j+8 +: 8]} :
                                                {8'd0, buffer[8*j +: 8]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output beat
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n)
            pixel_valid <= 1'b0;
        else
            pixel_valid <= emit;
    end

    always @(posedge clk) begin
        if (emit) begin
            pixel_start    <= first_pending;
            pixel_end      <= draining;
            pixel_count    <= draining ? drain_pixels : PPC_COUNT;
            pixel_vc       <= head_vc;
            pixel_dt       <= head_dt;
            pixel_error    <= draining & (head_crc_error | head_abort | tail_partial);
            pixel_overflow <= draining & head_truncated;
        end
    end

    wire data_clk;

    csirx_clock_gate u_data_gate (
        .clk          (clk),
        .enable       (emit),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (data_clk)
    );

    always @(posedge data_clk) begin
        pixel_data <= pixels;
    end

    // A third line can only start here if the front end broke the packet
    // spacing, because each packet carries six header words.
    always @(posedge clk) begin
        if (rst_n)
            assert (!(start && kept_head_valid && kept_next_valid));
    end

endmodule
