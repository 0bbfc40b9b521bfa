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
    input  wire        idle,
    input  wire        merge_start,
    input  wire        merge_pop,
    input  wire        close,
    input  wire        front_abort,
    input  wire        header_open,
    input  wire [15:0] header_wc,
    input  wire [1:0]  peer_good,
    input  wire [1:0]  peer_open,
    input  wire [9:0]  peer_count,
    input  wire [31:0] peer_wc,
    input  wire [1:0]  peer_short,
    output wire        head_present,
    output wire        head_sync,
    output wire [15:0] head_data,
    output wire        head_start,
    output wire        held_empty,
    output wire        held_over,
    output wire        overflow,
    output wire        cut,
    output wire        copy_good,
    output wire        copy_open,
    output wire [4:0]  copy_count,
    output wire [15:0] copy_wc,
    output wire        copy_short
);

    reg  [15:0]      write_select;
    reg  [15:0]      read_select;
    reg  [4:0]       occupancy;
    reg  [4:0]       sync_count;
    reg              store_open;
    reg  [15:0]      oldest_select;
    reg  [15:0]      latest_select;
    reg  [4:0]       from_oldest;
    reg  [4:0]       from_latest;
    reg  [2:0]       header_words;
    reg              payload_seen;
    reg  [16:0]      payload_bytes;
    reg              length_reached;
    reg              shared_open;
    reg              shared_reached;
    reg  [15:0]      first_id;
    reg  [15:0]      first_wc;
    reg              copy_a_good;
    reg              copy_b_good;
    reg              lent_valid;
    reg  [15:0]      lent_wc;
    reg              lent_short;
    reg              lent_reached;
    wire [16*17-1:0] entries;

    // Length of the lane's packet
    // The length comes from a copy of the lane's own with a good PH CRC.
    // Without one, it is lent by the first good copy checked on another
    // lane while both store the same packet, which is when both hold the
    // same number of syncs not yet merged. Failing that, it comes from the
    // accepted header a cycle after the vote has opened a long packet, and
    // only while the lane still stores that packet. shared_open takes in
    // the lane's own copies so that synthesis cannot merge the three lanes'
    // registers, which the check against the RTL pairs by name.
    wire header_done = (header_words == 3'd6);
    wire own_good    = copy_a_good | copy_b_good;
    wire own_short   = (first_id[5:4] == 2'b00);
    wire in_open     = (sync_count == 5'd0);
    wire shared      = ~own_good & shared_open & in_open;
    wire lent        = ~own_good & lent_valid;
    wire known       = header_done & (own_good | shared | lent);
    wire complete    = header_done & ((own_good & (own_short | length_reached)) |
                                      (lent & (lent_short | lent_reached)) |
                                      (shared & shared_reached));

    assign copy_good  = own_good;
    assign copy_open  = store_open;
    assign copy_count = sync_count;
    assign copy_wc    = first_wc;
    assign copy_short = own_short;

    // Word acceptance
    // A lane stores from a sync word up to the end of its share, so words
    // after the end never reach the buffer. A sync word before that end cuts
    // the packet: before the merge when the packet is the one buffered, or
    // the open packet when no later sync word is buffered. The sync word
    // that cuts is stored as the next packet's first word.
    wire accept    = store_open & ~complete;
    wire cut_armed = store_open & ~complete & (~header_done | known) &
                     (idle ? (sync_count == 5'd1) : in_open);
    assign cut     = in_valid & in_sync & cut_armed;
    wire candidate = in_valid & (in_sync | accept);
    wire empty     = (occupancy == 5'd0);
    wire full      = occupancy[4];

    // Buffer clean-up
    // On a close or an abort a lane keeps words from a held sync word on,
    // in the same cycle, so that no left-over word counts as skew. An abort
    // before the merge (front_abort) drops the oldest held packet: a lane
    // holding two or more sync words keeps its words from the latest. clear
    // empties the lane and keeps only an arriving sync word.
    wire clear       = (close & in_open) | (front_abort & (sync_count <= 5'd1));
    wire keep_oldest = close & ~in_open;
    wire keep_latest = front_abort & (sync_count > 5'd1);

    // store loads the entry, the header count and the copies without
    // waiting for the clean-up, which depends on the other lanes. A word
    // that clear drops leaves them as don't-care, since store_open falls.
    wire store = candidate & ~full;
    wire kept  = store & ~(clear & ~in_sync);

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
    assign head_start   = head_present & head_sync;

    // Skew and overflow conditions
    assign held_empty = empty & ~candidate;
    assign held_over  = (occupancy > 5'd9) | ((occupancy == 5'd9) & candidate);
    assign overflow   = full & candidate;

    // Pop and write
    wire take  = merge_pop & ~empty;
    wire write = kept & ~(merge_pop & empty & ~clear);

    // Counter steps are formed ahead so the late pop only selects them.
    wire [4:0] occupancy_up    = occupancy + 5'd1;
    wire [4:0] occupancy_down  = occupancy - 5'd1;
    wire [4:0] sync_count_up   = sync_count + 5'd1;
    wire [4:0] sync_count_down = sync_count - 5'd1;
    wire       sync_in         = write & in_sync;
    wire       sync_out        = take & stored[16];

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            write_select  <= 16'd1;
            read_select   <= 16'd1;
            occupancy     <= 5'd0;
            sync_count    <= 5'd0;
            store_open    <= 1'b0;
            oldest_select <= 16'd1;
            latest_select <= 16'd1;
            from_oldest   <= 5'd0;
            from_latest   <= 5'd0;
        end else begin
            if (write) begin
                write_select <= {write_select[14:0], write_select[15]};
            end

            if (clear || (store && in_sync)) begin
                store_open <= store & in_sync;
            end

            if (sync_in) begin
                latest_select <= write_select;
                from_latest   <= 5'd1;
            end else if (write) begin
                from_latest   <= from_latest + 5'd1;
            end

            // Read side and counts
            if (clear) begin
                read_select   <= write_select;
                occupancy     <= {4'd0, sync_in};
                sync_count    <= {4'd0, sync_in};
                oldest_select <= write_select;
                from_oldest   <= {4'd0, sync_in};
            end else if (keep_latest) begin
                read_select   <= latest_select;
                occupancy     <= from_latest + {4'd0, write};
                sync_count    <= 5'd1 + {4'd0, sync_in};
                oldest_select <= latest_select;
                from_oldest   <= from_latest + {4'd0, write};
            end else begin
                if (keep_oldest) begin
                    read_select <= oldest_select;
                    occupancy   <= from_oldest + {4'd0, write};
                end else begin
                    if (take) begin
                        read_select <= {read_select[14:0], read_select[15]};
                    end
                    if (write && !take) begin
                        occupancy <= occupancy_up;
                    end else if (take && !write) begin
                        occupancy <= occupancy_down;
                    end
                end

                if (sync_in && !sync_out) begin
                    sync_count <= sync_count_up;
                end else if (sync_out && !sync_in) begin
                    sync_count <= sync_count_down;
                end

                if (sync_in && (in_open || (sync_count == 5'd1 && sync_out))) begin
                    oldest_select <= write_select;
                    from_oldest   <= 5'd1;
                end else if (sync_out && sync_count > 5'd1) begin
                    oldest_select <= latest_select;
                    from_oldest   <= from_latest + {4'd0, write};
                end else if (write) begin
                    from_oldest   <= from_oldest + 5'd1;
                end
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

    // Lent length
    // A peer lends its copy while it stores the same packet as this lane.
    // The first peer found is kept until the lane's next sync word.
    wire        packet_start = store & in_sync;
    wire [1:0]  peer_match;

    assign peer_match[0] = peer_good[0] & peer_open[0] & (peer_count[4:0] == sync_count);
    assign peer_match[1] = peer_good[1] & peer_open[1] & (peer_count[9:5] == sync_count);

    wire        lend       = store_open & ~own_good & ~lent_valid & (|peer_match) & ~packet_start;
    wire [15:0] lend_wc    = peer_match[0] ? peer_wc[15:0] : peer_wc[31:16];
    wire        lend_short = peer_match[0] ? peer_short[0] : peer_short[1];
    wire [15:0] lent_wc_next = lend ? lend_wc : lent_wc;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            lent_valid <= 1'b0;
        end else if (packet_start) begin
            lent_valid <= 1'b0;
        end else if (lend) begin
            lent_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (lend) begin
            lent_wc    <= lend_wc;
            lent_short <= lend_short;
        end
    end

    // The compares are formed from registers and the late store only selects.
    wire        payload_store  = store & ~in_sync & header_done;
    wire        wc_small       = (first_wc <= 16'd4);
    wire        step_reached   = ({1'b0, payload_bytes} + 18'd6 >= {2'b00, first_wc});
    wire [17:0] shared_step    = payload_seen ? {1'b0, payload_bytes} + 18'd6 : 18'd4;
    wire        shared_now     = payload_seen & ({1'b0, payload_bytes} >= {2'b00, header_wc});
    wire        shared_stepped = (shared_step >= {2'b00, header_wc});
    wire        lent_now       = payload_seen & ({1'b0, payload_bytes} >= {2'b00, lent_wc_next});
    wire        lent_stepped   = (shared_step >= {2'b00, lent_wc_next});

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            header_words   <= 3'd0;
            payload_seen   <= 1'b0;
            payload_bytes  <= 17'd0;
            length_reached <= 1'b0;
            shared_open    <= 1'b0;
            shared_reached <= 1'b0;
            lent_reached   <= 1'b0;
        end else begin
            header_words   <= header_words_next;
            payload_seen   <= payload_seen_next;
            payload_bytes  <= payload_bytes_next;
            shared_open    <= header_open & ~own_good;
            if (store) begin
                if (in_sync || header_words != 3'd6) begin
                    length_reached <= 1'b0;
                end else if (!payload_seen) begin
                    length_reached <= wc_small;
                end else begin
                    length_reached <= step_reached;
                end
            end
            if (store && in_sync) begin
                shared_reached <= 1'b0;
                lent_reached   <= 1'b0;
            end else begin
                shared_reached <= payload_store ? shared_stepped : shared_now;
                lent_reached   <= payload_store ? lent_stepped : lent_now;
            end
        end
    end

    // Lane header copies
    // Copy A (words 0 to 2) is kept when its PH CRC matches, else copy B
    // (words 3 to 5) is loaded over it and checked in turn.
    wire [31:0] copy_bits = {first_wc, first_id};
    reg  [15:0] copy_crc;
    integer     crc_bit;

    always @(*) begin
        copy_crc = 16'hFFFF;
        for (crc_bit = 0; crc_bit < 32; crc_bit = crc_bit + 1) begin
            copy_crc = (copy_crc >> 1) ^ ({16{copy_crc[0] ^ copy_bits[crc_bit]}} & 16'h8408);
        end
    end

    wire word_store = store & ~in_sync;
    wire id_load    = store & (in_sync | (header_words == 3'd3 & ~copy_a_good));
    wire wc_load    = word_store & ((header_words == 3'd1) | (header_words == 3'd4 & ~copy_a_good));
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
            copy_a_good <= 1'b0;
            copy_b_good <= 1'b0;
        end else if (store && in_sync) begin
            copy_a_good <= 1'b0;
            copy_b_good <= 1'b0;
        end else if (word_store && header_words == 3'd2) begin
            copy_a_good <= (copy_crc == in_data);
        end else if (word_store && header_words == 3'd5 && !copy_a_good) begin
            copy_b_good <= (copy_crc == in_data);
        end
    end

    always @(posedge clk) begin
        if (rst_n) assert ((read_select == write_select) == (occupancy == 5'd0 || occupancy == 5'd16));
    end

endmodule
