// ============================================================================
// csirx_front_end.v: trio input, deskew, header check and decode
// ============================================================================

module csirx_front_end (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [15:0] trio0_data,
    input  wire        trio0_valid,
    input  wire        trio0_sync,
    input  wire [15:0] trio1_data,
    input  wire        trio1_valid,
    input  wire        trio1_sync,
    input  wire [15:0] trio2_data,
    input  wire        trio2_valid,
    input  wire        trio2_sync,
    input  wire        port_enable,
    input  wire [31:0] dt_enable,
    output wire        pkt_valid,
    output wire        pkt_start,
    output wire        pkt_end,
    output wire [2:0]  pkt_bytes,
    output wire [47:0] pkt_data,
    output wire [1:0]  pkt_vc,
    output wire [5:0]  pkt_dt,
    output wire [15:0] pkt_wc,
    output wire        pkt_crc_error,
    output wire        pkt_abort,
    output wire        marker_valid,
    output wire        marker_frame_end,
    output wire [1:0]  marker_vc,
    output wire [15:0] marker_frame_number,
    output wire [3:0]  lost_set,
    output wire        event_packet,
    output wire        event_header_error,
    output wire        event_crc_error,
    output wire        event_abort,
    output wire        event_vc_drop,
    output wire        event_type_drop,
    output wire        event_short_drop
);

    // Trio input
    wire [47:0] word_data;
    wire [2:0]  word_valid;
    wire [2:0]  word_sync;
    wire        word_enable;

    csirx_trio_input u_trio_input (
        .clk         (clk),
        .rst_n       (rst_n),
        .port_enable (port_enable),
        .trio0_data  (trio0_data),
        .trio0_valid (trio0_valid),
        .trio0_sync  (trio0_sync),
        .trio1_data  (trio1_data),
        .trio1_valid (trio1_valid),
        .trio1_sync  (trio1_sync),
        .trio2_data  (trio2_data),
        .trio2_valid (trio2_valid),
        .trio2_sync  (trio2_sync),
        .word_data   (word_data),
        .word_valid  (word_valid),
        .word_sync   (word_sync),
        .word_enable (word_enable)
    );

    // Deskew and merge
    wire        payload_open;
    wire        payload_last;
    wire        merge_valid;
    wire [2:0]  merge_index;
    wire        merge_abort;
    wire [47:0] merge_header_data;
    wire [47:0] merge_payload_data;

    csirx_deskew u_deskew (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .word_data          (word_data),
        .word_valid         (word_valid),
        .word_sync          (word_sync),
        .word_enable        (word_enable),
        .payload_open       (payload_open),
        .payload_last       (payload_last),
        .packet_wc          (pkt_wc),
        .merge_valid        (merge_valid),
        .merge_index        (merge_index),
        .merge_abort        (merge_abort),
        .merge_header_data  (merge_header_data),
        .merge_payload_data (merge_payload_data)
    );

    // Header check and vote
    wire        header_accept;
    wire [3:0]  header_vc;
    wire [5:0]  header_dt;
    wire [15:0] header_wc;

    csirx_header_check u_header_check (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .merge_valid   (merge_valid),
        .merge_index   (merge_index),
        .merge_data    (merge_header_data),
        .header_accept (header_accept),
        .header_vc     (header_vc),
        .header_dt     (header_dt),
        .header_wc     (header_wc)
    );

    // Packet decode
    wire [15:0] crc_value;
    wire        crc_init;
    wire        crc_word_valid;

    csirx_packet_decode u_packet_decode (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .dt_enable           (dt_enable),
        .merge_valid         (merge_valid),
        .merge_index         (merge_index),
        .merge_abort         (merge_abort),
        .merge_data          (merge_payload_data),
        .header_accept       (header_accept),
        .header_vc           (header_vc),
        .header_dt           (header_dt),
        .header_wc           (header_wc),
        .crc_value           (crc_value),
        .payload_open        (payload_open),
        .payload_last        (payload_last),
        .crc_init            (crc_init),
        .crc_word_valid      (crc_word_valid),
        .pkt_valid           (pkt_valid),
        .pkt_start           (pkt_start),
        .pkt_end             (pkt_end),
        .pkt_bytes           (pkt_bytes),
        .pkt_data            (pkt_data),
        .pkt_vc              (pkt_vc),
        .pkt_dt              (pkt_dt),
        .pkt_wc              (pkt_wc),
        .pkt_crc_error       (pkt_crc_error),
        .pkt_abort           (pkt_abort),
        .marker_valid        (marker_valid),
        .marker_frame_end    (marker_frame_end),
        .marker_vc           (marker_vc),
        .marker_frame_number (marker_frame_number),
        .lost_set            (lost_set),
        .event_packet        (event_packet),
        .event_header_error  (event_header_error),
        .event_crc_error     (event_crc_error),
        .event_abort         (event_abort),
        .event_vc_drop       (event_vc_drop),
        .event_type_drop     (event_type_drop),
        .event_short_drop    (event_short_drop)
    );

    // Payload CRC
    csirx_payload_crc u_payload_crc (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .crc_init   (crc_init),
        .word_valid (crc_word_valid),
        .word_bytes (pkt_bytes),
        .word_data  (pkt_data),
        .crc_value  (crc_value)
    );

endmodule
