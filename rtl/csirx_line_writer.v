// ============================================================================
// csirx_line_writer.v: pixel packing into line buffer words
// ============================================================================

module csirx_line_writer #(
    parameter PIXELS_PER_CYCLE = 6
) (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire                          scan_en,

    // Line start as seen on the packet stream
    input  wire                          line_announce,
    input  wire [1:0]                    line_announce_vc,
    output wire                          line_reserve,
    input  wire                          queue_full,

    // Pixel beats from the unpacker
    input  wire                          pixel_valid,
    input  wire                          pixel_start,
    input  wire                          pixel_end,
    input  wire [3:0]                    pixel_count,
    input  wire [16*PIXELS_PER_CYCLE-1:0] pixel_data,
    input  wire [1:0]                    pixel_vc,
    input  wire [5:0]                    pixel_dt,
    input  wire                          pixel_error,
    input  wire                          pixel_overflow,

    // Line buffer
    output wire                          write_valid,
    output wire [9:0]                    write_address,
    output reg  [127:0]                  write_data,
    input  wire                          word_freed,

    // Descriptor to the line queue
    output wire                          descriptor_push,
    output wire [1:0]                    descriptor_vc,
    output wire [5:0]                    descriptor_dt,
    output wire [9:0]                    descriptor_start_word,
    output wire [13:0]                   descriptor_pixel_count,
    output wire                          descriptor_error,

    // Loss
    output wire [3:0]                    lost_set,
    output reg                           event_line_overflow
);

    localparam PPC = PIXELS_PER_CYCLE;

    integer k;

    // ------------------------------------------------------------------------
    // Accept or drop each line as it starts
    // ------------------------------------------------------------------------

    // Decisions wait here until the line's first pixel beat arrives: two
    // lines held in the unpacker and one in its output register.
    reg [1:0] decision_count;
    reg [2:0] decision;

    wire       drop          = line_announce & queue_full;
    wire       take_decision = pixel_valid & pixel_start;
    wire [1:0] kept_count    = decision_count - {1'b0, take_decision};
    wire [2:0] kept          = take_decision ? {1'b0, decision[2:1]} : decision;
    wire [2:0] new_slot      = {3{line_announce}} & (3'b001 << kept_count);

    assign line_reserve = line_announce & ~queue_full;

    always @(posedge clk) begin
        if (!rst_n) begin
            decision_count <= 2'd0;
            decision       <= 3'd0;
        end else begin
            decision_count <= kept_count + {1'b0, line_announce};
            decision       <= (kept & ~new_slot) | ({3{~queue_full}} & new_slot);
        end
    end

    // ------------------------------------------------------------------------
    // Line state
    // ------------------------------------------------------------------------

    reg        line_open;
    reg        truncated;
    reg        loss_counted;
    reg [2:0]  pos;
    reg [10:0] line_words;
    reg [9:0]  start_word;
    reg [1:0]  line_vc;
    reg [5:0]  line_dt;
    reg        line_error;
    reg        flush_pending;
    reg        push_pending;

    reg [9:0]  write_ptr;

    // Buffer occupancy. The count lags by one cycle and the last step is
    // kept beside it, so no adder follows the write decision.
    reg [10:0] buffer_words;
    reg        step_up;
    reg        step_down;

    wire buffer_full = ((buffer_words == 11'd1024) & ~step_up & ~step_down) |
                       ((buffer_words == 11'd1023) & step_up) |
                       ((buffer_words == 11'd1025) & step_down);

    wire beat  = pixel_valid;
    wire start = beat & pixel_start;

    // State as it applies to this beat
    wire        open_now    = start ? decision[0] : line_open;
    wire        cut_before  = ~start & truncated;
    wire        counted_now = ~start & loss_counted;
    wire [2:0]  pos_now     = start ? 3'd0 : pos;
    wire [10:0] words_now   = start ? 11'd0 : line_words;
    wire [1:0]  vc_now      = start ? pixel_vc : line_vc;

    // Word completion and truncation
    wire       at_limit    = words_now[10];
    wire       take        = beat & open_now & ~cut_before & (pixel_count != 4'd0);
    wire [3:0] total       = {1'b0, pos_now} + pixel_count;
    wire       complete    = total[3];
    wire       cut         = take & (at_limit | (complete & buffer_full));
    wire       word_write  = take & complete & ~cut;
    wire [2:0] pos_after   = (take & ~cut) ? total[2:0] : (cut ? 3'd0 : pos_now);
    wire       line_finish = beat & pixel_end & open_now;
    wire       needs_flush = (pos_after != 3'd0);

    // The partial last word is written in the idle cycle after the end beat.
    wire flush_cut   = flush_pending & (buffer_full | line_words[10]);
    wire flush_write = flush_pending & ~flush_cut;

    assign write_valid   = word_write | flush_write;
    assign write_address = write_ptr;

    // Counter steps, formed ahead of the write decision
    wire [9:0]  write_ptr_plus     = write_ptr + 10'd1;
    wire [10:0] words_plus         = start ? 11'd1 : line_words + 11'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            line_open     <= 1'b0;
            truncated     <= 1'b0;
            loss_counted  <= 1'b0;
            pos           <= 3'd0;
            line_words    <= 11'd0;
            flush_pending <= 1'b0;
            push_pending  <= 1'b0;
            write_ptr     <= 10'd0;
            buffer_words  <= 11'd0;
            step_up       <= 1'b0;
            step_down     <= 1'b0;
        end else begin
            if (beat) begin
                line_open    <= open_now & ~pixel_end;
                truncated    <= cut_before | cut;
                loss_counted <= counted_now | cut | (line_finish & pixel_overflow);
                pos          <= pos_after;
                line_words   <= word_write ? words_plus : words_now;
            end

            if (flush_cut) begin
                truncated    <= 1'b1;
                loss_counted <= 1'b1;
                pos          <= 3'd0;
            end

            flush_pending <= line_finish & needs_flush;
            push_pending  <= (line_finish & ~needs_flush) | flush_pending;
            if (write_valid)
                write_ptr <= write_ptr_plus;
            buffer_words  <= buffer_words + {{10{step_down}}, step_up | step_down};
            step_up       <= write_valid & ~word_freed;
            step_down     <= ~write_valid & word_freed;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            start_word <= write_ptr;
            line_vc    <= pixel_vc;
            line_dt    <= pixel_dt;
        end
        if (line_finish)
            line_error <= pixel_error | pixel_overflow;
    end

    // ------------------------------------------------------------------------
    // Pixel packing
    // ------------------------------------------------------------------------

    // Pixel j of the beat goes to slot (pos + j) mod 8.
    wire [127:0] incoming = {{(128-16*PPC){1'b0}}, pixel_data};
    wire [255:0] doubled  = {incoming, incoming};
    wire [127:0] rotated  = doubled[16*(4'd8 - {1'b0, pos_now}) +: 128];

    wire [127:0] slots;
    reg  [7:0]   slot_load;
    reg  [2:0]   slot_offset;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            slot_offset  = k[2:0] - pos_now;
            slot_load[k] = take & ~cut & ({1'b0, slot_offset} < pixel_count);
        end
    end

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : slot
            reg  [15:0] pixel_q;
            wire        slot_clk;

            csirx_clock_gate u_gate (
                .clk          (clk),
                .enable       (slot_load[i]),
                .reset_active (~rst_n),
                .scan_en      (scan_en),
                .gated_clk    (slot_clk)
            );

            always @(posedge slot_clk) begin
                pixel_q <= rotated[16*i +: 16];
            end

            assign slots[16*i +: 16] = pixel_q;
        end
    endgenerate

    // Held pixels first, then the beat, zero past a line's last pixel
    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            if (k[2:0] < pos_now)
                write_data[16*k +: 16] = slots[16*k +: 16];
            else if (flush_pending)
                write_data[16*k +: 16] = 16'd0;
            else
                write_data[16*k +: 16] = rotated[16*k +: 16];
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor, one cycle after the line's last write
    // ------------------------------------------------------------------------

    assign descriptor_push        = push_pending;
    assign descriptor_vc          = line_vc;
    assign descriptor_dt          = line_dt;
    assign descriptor_start_word  = start_word;
    assign descriptor_pixel_count = {line_words, pos};
    assign descriptor_error       = line_error | truncated;

    // ------------------------------------------------------------------------
    // Loss flags and overflow events
    // ------------------------------------------------------------------------

    wire line_loss = ((cut | (line_finish & pixel_overflow)) & ~counted_now) | (flush_cut & ~loss_counted);

    assign lost_set = ({4{drop}} & (4'b0001 << line_announce_vc)) |
                      ({4{line_loss}} & (4'b0001 << vc_now));

    // Two losses in one cycle are counted over two cycles.
    reg  [1:0] event_backlog;
    wire [2:0] event_total = {1'b0, event_backlog} + {2'd0, drop} + {2'd0, line_loss};

    always @(posedge clk) begin
        if (!rst_n) begin
            event_line_overflow <= 1'b0;
            event_backlog       <= 2'd0;
        end else begin
            event_line_overflow <= (event_total != 3'd0);
            event_backlog       <= event_total[1:0] - {1'b0, event_total != 3'd0};
        end
    end

    // ------------------------------------------------------------------------
    // Assumptions on the unpacker
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(flush_pending && pixel_valid));
            assert (!(line_announce && (decision_count == 2'd3) && !take_decision));
        end
    end

endmodule
