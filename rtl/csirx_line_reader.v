// ============================================================================
// csirx_line_reader.v: line readout, marker insertion and stream register
// ============================================================================

module csirx_line_reader (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Line descriptor
    input  wire         head_valid,
    input  wire [1:0]   head_vc,
    input  wire [5:0]   head_dt,
    input  wire [9:0]   head_start_word,
    input  wire [13:0]  head_pixel_count,
    input  wire         head_error,
    output wire         line_pop,

    // Line buffer
    output wire         read_valid,
    output wire [9:0]   read_address,
    input  wire [127:0] read_data,
    output wire         word_freed,

    // Marker from the front end
    input  wire         marker_valid,
    input  wire         marker_frame_end,
    input  wire [1:0]   marker_vc,
    input  wire [15:0]  marker_frame_number,

    // Marker queue
    input  wire [3:0]   vc_idle,
    input  wire [3:0]   vc_held,
    input  wire         queued_valid,
    input  wire         queued_frame_end,
    input  wire [1:0]   queued_vc,
    input  wire [15:0]  queued_frame_number,
    output wire [3:0]   marker_open,
    output wire         marker_queue_push,
    output wire         marker_queue_pop,
    output wire         line_begin,
    output wire [1:0]   line_begin_vc,
    output wire         line_leave,
    output wire [1:0]   line_leave_vc,

    // Lost flags
    input  wire [3:0]   lost_set,
    output reg  [3:0]   lost_flags,

    // Stream data output
    output reg          stream_valid,
    input  wire         stream_ready,
    output reg  [127:0] stream_data,
    output reg  [7:0]   stream_keep,
    output reg          stream_line_start,
    output reg          stream_line_end,
    output reg          stream_error,
    output reg  [1:0]   stream_vc,
    output reg  [5:0]   stream_dt,

    // Stream marker output
    output reg          stream_marker_valid,
    input  wire [3:0]   stream_marker_ready,
    output reg          stream_marker_frame_end,
    output reg  [1:0]   stream_marker_vc,
    output reg  [15:0]  stream_marker_number,
    output reg          stream_marker_error,

    output reg          event_line_sent,
    output reg          event_frame_sent
);

    // Beat tag: {start, end, keep, vc, dt, error}
    localparam TAG_BITS = 19;

    // ------------------------------------------------------------------------
    // Current line and word reads
    // ------------------------------------------------------------------------

    reg        line_active;
    reg        line_empty;
    reg        first_word;
    reg [9:0]  address;
    reg [10:0] words_left;
    reg [7:0]  last_keep;
    reg [1:0]  line_vc;
    reg [5:0]  line_dt;
    reg        line_error;

    // Each beat holds one of four slots from its read to the stream register.
    reg [2:0]  outstanding;

    // A line's first word waits while a marker of its VC that arrived
    // before the line is still in the partition.
    wire line_held  = first_word & (vc_held[line_vc] | (stream_marker_valid & (stream_marker_vc == line_vc)));
    wire issue      = line_active & ~outstanding[2] & ~line_held;
    wire issue_last = line_empty | (words_left == 11'd1);
    wire load       = head_valid & (~line_active | (issue & issue_last));

    assign line_pop      = load;
    assign read_valid    = issue & ~line_empty;
    assign read_address  = address;
    assign word_freed    = read_valid;
    assign line_begin    = issue & first_word;
    assign line_begin_vc = line_vc;

    wire [2:0]  count_low   = head_pixel_count[2:0];
    wire [10:0] words_total = head_pixel_count[13:3] + {10'd0, count_low != 3'd0};
    wire [7:0]  keep_total  = (count_low == 3'd0) ? 8'hFF : (8'hFF >> (4'd8 - {1'b0, count_low}));

    always @(posedge clk) begin
        if (!rst_n)
            line_active <= 1'b0;
        else if (load)
            line_active <= 1'b1;
        else if (issue && issue_last)
            line_active <= 1'b0;
    end

    always @(posedge clk) begin
        if (load) begin
            line_empty <= (head_pixel_count == 14'd0);
            first_word <= 1'b1;
            address    <= head_start_word;
            words_left <= words_total;
            last_keep  <= keep_total;
            line_vc    <= head_vc;
            line_dt    <= head_dt;
            line_error <= head_error;
        end else if (issue) begin
            first_word <= 1'b0;
            address    <= address + 10'd1;
            words_left <= words_left - 11'd1;
        end
    end

    wire [7:0]          issue_keep = line_empty ? 8'h00 : (issue_last ? last_keep : 8'hFF);
    wire [TAG_BITS-1:0] issue_tag  = {first_word, issue_last, issue_keep, line_vc, line_dt, line_error};

    // ------------------------------------------------------------------------
    // Tags follow the two-cycle bank and macro latency
    // ------------------------------------------------------------------------

    reg                tag1_valid;
    reg                tag1_data;
    reg [TAG_BITS-1:0] tag1;
    reg                tag2_valid;
    reg                tag2_data;
    reg [TAG_BITS-1:0] tag2;

    always @(posedge clk) begin
        if (!rst_n) begin
            tag1_valid <= 1'b0;
            tag2_valid <= 1'b0;
        end else begin
            tag1_valid <= issue;
            tag2_valid <= tag1_valid;
        end
    end

    always @(posedge clk) begin
        tag1_data <= read_valid;
        tag1      <= issue_tag;
        tag2_data <= tag1_data;
        tag2      <= tag1;
    end

    // ------------------------------------------------------------------------
    // Beat FIFO, written straight from the macro outputs
    // ------------------------------------------------------------------------

    reg [1:0] fifo_write_ptr;
    reg [1:0] fifo_read_ptr;
    reg [2:0] fifo_count;

    wire [127:0] fifo_write_data = read_data & {128{tag2_data}};

    wire [4*128-1:0]      fifo_data;
    wire [4*TAG_BITS-1:0] fifo_tag;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : entry
            localparam [1:0] INDEX = i;

            reg  [127:0]         data_q;
            reg  [TAG_BITS-1:0]  tag_q;
            wire                 entry_clk;

            csirx_clock_gate u_gate (
                .clk          (clk),
                .enable       (tag2_valid && (fifo_write_ptr == INDEX)),
                .reset_active (~rst_n),
                .scan_en      (scan_en),
                .gated_clk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                data_q <= fifo_write_data;
                tag_q  <= tag2;
            end

            assign fifo_data[128*i +: 128]          = data_q;
            assign fifo_tag[TAG_BITS*i +: TAG_BITS] = tag_q;
        end
    endgenerate

    wire                fifo_valid = (fifo_count != 3'd0);
    wire [127:0]        head_data  = fifo_data[128*fifo_read_ptr +: 128];
    wire [TAG_BITS-1:0] head_tag   = fifo_tag[TAG_BITS*fifo_read_ptr +: TAG_BITS];

    wire       beat_start = head_tag[18];
    wire       beat_end   = head_tag[17];
    wire [7:0] beat_keep  = head_tag[16:9];
    wire [1:0] beat_vc    = head_tag[8:7];
    wire [5:0] beat_dt    = head_tag[6:1];
    wire       beat_error = head_tag[0];

    // ------------------------------------------------------------------------
    // Stream data register
    // ------------------------------------------------------------------------

    wire data_free = ~stream_valid | stream_ready;
    wire data_take = fifo_valid & data_free;

    always @(posedge clk) begin
        if (!rst_n) begin
            fifo_write_ptr <= 2'd0;
            fifo_read_ptr  <= 2'd0;
            fifo_count     <= 3'd0;
            outstanding    <= 3'd0;
        end else begin
            fifo_write_ptr <= fifo_write_ptr + {1'b0, tag2_valid};
            fifo_read_ptr  <= fifo_read_ptr + {1'b0, data_take};
            fifo_count     <= fifo_count + {2'd0, tag2_valid} - {2'd0, data_take};
            outstanding    <= outstanding + {2'd0, issue} - {2'd0, data_take};
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            stream_valid <= 1'b0;
        else
            stream_valid <= data_take | (stream_valid & ~stream_ready);
    end

    wire data_error = beat_end & (beat_error | lost_flags[beat_vc]);

    // The flags reset so that no control output is unknown after reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            stream_line_start <= 1'b0;
            stream_line_end   <= 1'b0;
            stream_error      <= 1'b0;
        end else if (data_take) begin
            stream_line_start <= beat_start;
            stream_line_end   <= beat_end;
            stream_error      <= data_error;
        end
    end

    always @(posedge clk) begin
        if (data_take) begin
            stream_keep <= beat_keep;
            stream_vc   <= beat_vc;
            stream_dt   <= beat_dt;
        end
    end

    wire stream_data_clk;

    csirx_clock_gate u_stream_gate (
        .clk          (clk),
        .enable       (data_take),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (stream_data_clk)
    );

    always @(posedge stream_data_clk) begin
        stream_data <= head_data;
    end

    // ------------------------------------------------------------------------
    // Stream marker register, bypassing the queue when it can
    // ------------------------------------------------------------------------

    // The top's ready bit of a VC is registered from its marker slot, and is
    // sampled here once more. A marker is loaded only when its VC's slot is
    // known to be free on the next cycle: the slot was free on the previous
    // cycle, and no marker of that VC was sent then or is presented now. So
    // the register never waits, and a marker of one VC never holds up
    // another VC's.
    reg  [3:0] ready_seen;
    reg  [3:0] marker_sent;
    wire [3:0] marker_presented = {4{stream_marker_valid}} & (4'b0001 << stream_marker_vc);

    assign marker_open = ready_seen & ~marker_sent & ~marker_presented;

    wire marker_taken = stream_marker_valid & stream_marker_ready[stream_marker_vc];
    wire marker_free  = ~stream_marker_valid | marker_taken;

    // Markers still waiting for lines of their own VC do not hold back a
    // new marker whose VC is idle, so only a queued marker that can go
    // blocks the bypass.
    wire bypass      = marker_valid & ~queued_valid & vc_idle[marker_vc] & marker_open[marker_vc] & marker_free;
    wire queued_take = queued_valid & marker_free;
    wire load_marker = bypass | queued_take;

    assign marker_queue_push = marker_valid & ~bypass;
    assign marker_queue_pop  = queued_take;

    wire        mark_frame_end = bypass ? marker_frame_end    : queued_frame_end;
    wire [1:0]  mark_vc        = bypass ? marker_vc           : queued_vc;
    wire [15:0] mark_number    = bypass ? marker_frame_number : queued_frame_number;
    wire        bypass_error   = marker_frame_end & lost_flags[marker_vc];
    wire        queued_error   = queued_frame_end & lost_flags[queued_vc];
    wire        mark_error     = bypass ? bypass_error : queued_error;

    always @(posedge clk) begin
        if (!rst_n) begin
            stream_marker_valid <= 1'b0;
            ready_seen          <= 4'd0;
            marker_sent         <= 4'd0;
        end else begin
            stream_marker_valid <= load_marker | (stream_marker_valid & ~marker_taken);
            ready_seen          <= stream_marker_ready;
            marker_sent         <= {4{marker_taken}} & marker_presented;
        end
    end

    wire marker_clk;

    csirx_clock_gate u_marker_gate (
        .clk          (clk),
        .enable       (load_marker),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (marker_clk)
    );

    always @(posedge marker_clk) begin
        stream_marker_frame_end <= mark_frame_end;
        stream_marker_vc        <= mark_vc;
        stream_marker_number    <= mark_number;
        stream_marker_error     <= mark_error;
    end

    always @(posedge clk) begin
        if (rst_n)
            assert (!(stream_marker_valid && !stream_marker_ready[stream_marker_vc]));
    end

    // ------------------------------------------------------------------------
    // Lost flags: applied to a VC's next line or frame end
    // ------------------------------------------------------------------------

    wire [3:0] marker_clear = {4{load_marker & mark_frame_end}} & (4'b0001 << mark_vc);
    wire [3:0] data_clear   = {4{data_take & beat_end}} & (4'b0001 << beat_vc);
    wire [3:0] lost_clear   = marker_clear | data_clear;

    always @(posedge clk) begin
        if (!rst_n)
            lost_flags <= 4'd0;
        else
            lost_flags <= (lost_flags & ~lost_clear) | lost_set;
    end

    // ------------------------------------------------------------------------
    // Transfer events and line leave
    // ------------------------------------------------------------------------

    // A line leaves one cycle after its last beat is transferred, which only
    // delays the markers that wait for it.
    reg [1:0] sent_line_vc;

    always @(posedge clk) begin
        if (!rst_n) begin
            event_line_sent  <= 1'b0;
            event_frame_sent <= 1'b0;
        end else begin
            event_line_sent  <= stream_valid & stream_ready & stream_line_end;
            event_frame_sent <= marker_taken & ~stream_marker_frame_end;
        end
    end

    always @(posedge clk) begin
        sent_line_vc <= stream_vc;
    end

    assign line_leave    = event_line_sent;
    assign line_leave_vc = sent_line_vc;

endmodule
