// ============================================================================
// csirx_deskew.v: trio deskew buffers and word merge
// ============================================================================

module csirx_deskew (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [47:0] word_data,
    input  wire [2:0]  word_valid,
    input  wire [2:0]  word_sync,
    input  wire        word_enable,
    input  wire        payload_open,
    input  wire        payload_last,
    input  wire [15:0] packet_wc,
    output reg         merge_valid,
    output reg  [2:0]  merge_index,
    output reg         merge_abort,
    output reg  [47:0] merge_header_data,
    output reg  [47:0] merge_payload_data
);

    reg  [2:0]  header_count;

    wire [2:0]  head_present;
    wire [2:0]  head_sync;
    wire [47:0] head_data;
    wire [2:0]  head_start;
    wire [2:0]  held_empty;
    wire [2:0]  held_over;
    wire [2:0]  overflow;
    wire [2:0]  cut;
    wire [2:0]  copy_good;
    wire [2:0]  copy_open;
    wire [14:0] copy_count;
    wire [47:0] copy_wc;
    wire [2:0]  copy_short;

    // Packet state
    // While the sixth header word sits in the merge register the vote is
    // being taken, so the packet may or may not go on. The next word is
    // merged on speculation then: a payload word, or a sync word on every
    // trio as the next packet's first word. The decode aborts a long packet
    // that such a start cuts off.
    wire in_packet    = (header_count != 3'd0);
    wire in_payload   = (header_count == 3'd6);
    wire vote         = merge_valid & (merge_index == 3'd5);
    wire payload_word = merge_valid & (merge_index == 3'd6);
    wire continues    = payload_open & ~(payload_word & payload_last);
    wire open         = in_packet & (~in_payload | vote | continues);
    wire idle         = ~open;
    wire flush        = ~word_enable;

    // Abort rules
    // The skew rule before a merge waits out the cycle in which a packet
    // closes, because the lanes drop the closed packet's words in it.
    wire any_sync      = |(head_present & head_sync);
    wire any_overflow  = |overflow;
    wire any_cut       = |cut;
    wire start_present = idle & ~in_packet & (|head_start);
    wire rules_apply   = open | start_present;
    wire skew          = (|held_empty) & (|held_over);
    wire sync_abort    = open & ~vote & any_sync;
    wire abort         = sync_abort | any_cut | (rules_apply & (flush | skew | any_overflow));

    // Merge decision
    // A skew or sync abort always leaves a lane without a mergeable head, so
    // only overflow, flush and a cut need blocking here.
    wire merge_start = (idle | vote) & (&head_start) & ~any_overflow & ~flush & ~any_cut;
    wire merge_word  = open & (&head_present) & ~any_sync & ~any_overflow & ~flush & ~any_cut;
    wire merge_pop   = merge_start | merge_word;

    // Buffer clean-up
    // close ends the open packet in every lane. front_abort drops the
    // buffered packet that a skew, an overflow or a cut before the merge
    // aborted, in every lane in the same cycle.
    wire close       = in_packet & (idle | abort) & ~merge_start;
    wire front_abort = ((start_present & (skew | any_overflow)) | (idle & any_cut)) & ~flush;

    // Trio lanes
    // Each lane sees the header copies of the other two, in trio order.
    genvar trio;
    generate
        for (trio = 0; trio < 3; trio = trio + 1) begin : g_lane
            localparam NEXT = (trio + 1) % 3;
            localparam LAST = (trio + 2) % 3;

            csirx_deskew_lane u_lane (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .in_valid      (word_valid[trio]),
                .in_sync       (word_sync[trio]),
                .in_data       (word_data[16*trio +: 16]),
                .flush         (flush),
                .idle          (idle),
                .merge_start   (merge_start),
                .merge_pop     (merge_pop),
                .close         (close),
                .front_abort   (front_abort),
                .header_open   (payload_open),
                .header_wc     (packet_wc),
                .peer_good     ({copy_good[LAST], copy_good[NEXT]}),
                .peer_open     ({copy_open[LAST], copy_open[NEXT]}),
                .peer_count    ({copy_count[5*LAST +: 5], copy_count[5*NEXT +: 5]}),
                .peer_wc       ({copy_wc[16*LAST +: 16], copy_wc[16*NEXT +: 16]}),
                .peer_short    ({copy_short[LAST], copy_short[NEXT]}),
                .head_present  (head_present[trio]),
                .head_sync     (head_sync[trio]),
                .head_data     (head_data[16*trio +: 16]),
                .head_start    (head_start[trio]),
                .held_empty    (held_empty[trio]),
                .held_over     (held_over[trio]),
                .overflow      (overflow[trio]),
                .cut           (cut[trio]),
                .copy_good     (copy_good[trio]),
                .copy_open     (copy_open[trio]),
                .copy_count    (copy_count[5*trio +: 5]),
                .copy_wc       (copy_wc[16*trio +: 16]),
                .copy_short    (copy_short[trio])
            );
        end
    endgenerate

    // Merge control
    always @(posedge clk) begin
        if (!rst_n) begin
            header_count <= 3'd0;
            merge_valid  <= 1'b0;
            merge_index  <= 3'd0;
            merge_abort  <= 1'b0;
        end else begin
            merge_valid <= merge_pop;
            merge_abort <= abort;
            if (merge_start) begin
                header_count <= 3'd1;
                merge_index  <= 3'd0;
            end else if (merge_word) begin
                merge_index <= header_count;
                if (header_count != 3'd6) begin
                    header_count <= header_count + 3'd1;
                end
            end else if (idle || abort) begin
                header_count <= 3'd0;
            end
        end
    end

    // Merge register
    // Two copies, one for the six header checkers and one for the payload
    // CRC and packet stream. Each has its own clock gate, which also keeps
    // synthesis from merging the copies.
    wire merge_header_clk;
    wire merge_payload_clk;

    csirx_clock_gate u_merge_header_gate (
        .clk          (clk),
        .enable       (merge_pop),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (merge_header_clk)
    );

    csirx_clock_gate u_merge_payload_gate (
        .clk          (clk),
        .enable       (merge_pop),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (merge_payload_clk)
    );

    always @(posedge merge_header_clk) begin
        merge_header_data <= head_data;
    end

    always @(posedge merge_payload_clk) begin
        merge_payload_data <= head_data;
    end

    // An abort never comes with a merged word, so the decode never sees an
    // abort and a packet start together.
    always @(posedge clk) begin
        if (rst_n) assert (!(abort && merge_pop));
    end

endmodule
