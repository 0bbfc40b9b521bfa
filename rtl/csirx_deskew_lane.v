// ============================================================================
// csirx_deskew_lane.v: elastic buffer of one trio
// ============================================================================

module csirx_deskew_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire        in_sync,
    input  wire [15:0] in_data,
    input  wire        flush,
    input  wire        packet_active,
    input  wire        idle,
    input  wire        merge_pop,
    input  wire        drop_arm,
    output wire        head_present,
    output wire        head_sync,
    output wire [15:0] head_data,
    output wire        head_start,
    output wire        held_empty,
    output wire        held_over,
    output wire        overflow
);

    reg  [15:0]      write_select;
    reg  [15:0]      read_select;
    reg  [4:0]       occupancy;
    reg  [4:0]       sync_count;
    reg              drop_sync;
    reg  [2:0]       header_words;
    reg              payload_seen;
    reg  [16:0]      payload_bytes;
    reg              length_reached;
    reg  [15:0]      first_id;
    reg  [15:0]      first_wc;
    reg              copies_agree;
    wire [16*17-1:0] entries;

    // Word acceptance
    // After a sync word the lane takes words until its share of the packet
    // is complete. The length comes from the lane's own two header copies
    // when they agree, so trailing words are dropped at the input and never
    // count towards the skew. A lane without a sync word buffered belongs to
    // the open packet and stops with it.
    wire first_short = (first_id[5:4] == 2'b00);
    wire complete    = copies_agree & (header_words == 3'd6) & (first_short | length_reached);
    wire accept      = ~complete & ((sync_count != 5'd0) | packet_active);
    wire candidate   = in_valid & (in_sync | accept);
    wire empty       = (occupancy == 5'd0);
    wire full        = occupancy[4];
    wire store       = candidate & ~full;

    // Lane head, bypassing an empty buffer
    // The pointers are one-hot, so the head read is an AND-OR of the
    // entries and no pointer bit fans out to the whole read mux.
    wire [16:0] stored;

    genvar field_bit;
    genvar slot;
    generate
        for (field_bit = 0; field_bit < 17; field_bit = field_bit + 1) begin : g_read
            wire [15:0] column;
            for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
                assign column[slot] = entries[17*slot + field_bit] & read_select[slot];
            end
            assign stored[field_bit] = |column;
        end
    endgenerate

    assign head_present = ~empty | candidate;
    assign head_sync    = empty ? in_sync : stored[16];
    assign head_data    = empty ? in_data : stored[15:0];
    assign head_start   = head_present & head_sync & ~drop_sync;

    // Skew and overflow conditions
    assign held_empty = empty & ~candidate;
    assign held_over  = (occupancy > 5'd9) | ((occupancy == 5'd9) & candidate);
    assign overflow   = full & candidate;

    // Pop and write
    wire discard = idle & head_present & (~head_sync | drop_sync);
    wire pop     = merge_pop | discard;
    wire take    = pop & ~empty;
    wire write   = store & ~(pop & empty);

    // Counter steps are formed ahead so the late pop only selects them.
    wire [4:0] occupancy_up    = occupancy + 5'd1;
    wire [4:0] occupancy_down  = occupancy - 5'd1;
    wire [4:0] sync_count_up   = sync_count + 5'd1;
    wire [4:0] sync_count_down = sync_count - 5'd1;
    wire       sync_in         = write & in_sync;
    wire       sync_out        = take & stored[16];

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            write_select <= 16'd1;
            read_select  <= 16'd1;
            occupancy    <= 5'd0;
            sync_count   <= 5'd0;
            drop_sync    <= 1'b0;
        end else begin
            if (write) begin
                write_select <= {write_select[14:0], write_select[15]};
            end
            if (take) begin
                read_select <= {read_select[14:0], read_select[15]};
            end
            if (write && !take) begin
                occupancy <= occupancy_up;
            end else if (take && !write) begin
                occupancy <= occupancy_down;
            end
            if (sync_in && !sync_out) begin
                sync_count <= sync_count_up;
            end else if (sync_out && !sync_in) begin
                sync_count <= sync_count_down;
            end

            // The clear wins. A lane that discards its dropped sync word has
            // no part in an abort of the same cycle, and a flag left set
            // would cost it the next packet's sync word.
            if (discard && head_sync) begin
                drop_sync <= 1'b0;
            end else if (drop_arm && sync_count != 5'd0) begin
                drop_sync <= 1'b1;
            end
        end
    end

    // Buffer storage
    // An entry is loaded whenever a word is stored, also when the word
    // bypasses the buffer. The write pointer does not move then, so the
    // entry stays free, and the gate enable does not wait for the pop.
    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            wire       entry_clk;
            reg [16:0] word;

            csirx_clock_gate u_gate (
                .clk          (clk),
                .enable       (store & write_select[entry]),
                .reset_active (~rst_n),
                .scan_en      (scan_en),
                .gated_clk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= {in_sync, in_data};
            end

            assign entries[17*entry +: 17] = word;
        end
    endgenerate

    // Words of the lane's packet
    // payload_bytes holds 6 x (payload words) - 2, so the lane has delivered
    // its share of a long packet once payload_bytes >= WC.
    reg [2:0]  header_words_next;
    reg        payload_seen_next;
    reg [16:0] payload_bytes_next;

    always @(*) begin
        header_words_next  = header_words;
        payload_seen_next  = payload_seen;
        payload_bytes_next = payload_bytes;
        if (store) begin
            if (in_sync) begin
                header_words_next  = 3'd1;
                payload_seen_next  = 1'b0;
                payload_bytes_next = 17'd0;
            end else if (header_words != 3'd6) begin
                header_words_next  = header_words + 3'd1;
            end else if (!payload_seen) begin
                payload_seen_next  = 1'b1;
                payload_bytes_next = 17'd4;
            end else begin
                payload_bytes_next = payload_bytes + 17'd6;
            end
        end
    end

    // The compare is formed from registers and the late store only selects.
    wire wc_small     = (first_wc <= 16'd4);
    wire step_reached = ({1'b0, payload_bytes} + 18'd6 >= {2'b00, first_wc});

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            header_words   <= 3'd0;
            payload_seen   <= 1'b0;
            payload_bytes  <= 17'd0;
            length_reached <= 1'b0;
        end else begin
            header_words   <= header_words_next;
            payload_seen   <= payload_seen_next;
            payload_bytes  <= payload_bytes_next;
            if (store) begin
                if (in_sync || header_words != 3'd6) begin
                    length_reached <= 1'b0;
                end else if (!payload_seen) begin
                    length_reached <= wc_small;
                end else begin
                    length_reached <= step_reached;
                end
            end
        end
    end

    // Lane header copies
    // Words 0 and 1 are kept and compared with words 3 and 4. The CRC is
    // left to the header check, and a lane whose copies differ keeps taking
    // words until the merge closes the packet.
    wire id_load = store & in_sync;
    wire wc_load = store & ~in_sync & (header_words == 3'd1);
    wire id_clk;
    wire wc_clk;

    csirx_clock_gate u_id_gate (
        .clk          (clk),
        .enable       (id_load),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (id_clk)
    );

    csirx_clock_gate u_wc_gate (
        .clk          (clk),
        .enable       (wc_load),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (wc_clk)
    );

    always @(posedge id_clk) begin
        first_id <= in_data;
    end

    always @(posedge wc_clk) begin
        first_wc <= in_data;
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            copies_agree <= 1'b0;
        end else if (store) begin
            if (in_sync) begin
                copies_agree <= 1'b0;
            end else if (header_words == 3'd3) begin
                copies_agree <= (in_data == first_id);
            end else if (header_words == 3'd4) begin
                copies_agree <= copies_agree & (in_data == first_wc);
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n) assert ((read_select == write_select) == (occupancy == 5'd0 || occupancy == 5'd16));
    end

endmodule
