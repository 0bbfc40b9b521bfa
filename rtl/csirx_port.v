// ============================================================================
// csirx_port.v: receive port partition
// ============================================================================

module csirx_port #(
    parameter PIXELS_PER_CYCLE = 7
) (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [4:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [4:0]   scan_out,

    input  wire [15:0]  trio0_data,
    input  wire         trio0_valid,
    input  wire         trio0_sync,
    input  wire [15:0]  trio1_data,
    input  wire         trio1_valid,
    input  wire         trio1_sync,
    input  wire [15:0]  trio2_data,
    input  wire         trio2_valid,
    input  wire         trio2_sync,

    output wire         stream_valid,
    input  wire         stream_ready,
    output wire [127:0] stream_data,
    output wire [7:0]   stream_keep,
    output wire         stream_line_start,
    output wire         stream_line_end,
    output wire         stream_error,
    output wire [1:0]   stream_vc,
    output wire [5:0]   stream_dt,

    output wire         stream_marker_valid,
    input  wire [3:0]   stream_marker_ready,
    output wire         stream_marker_frame_end,
    output wire [1:0]   stream_marker_vc,
    output wire [15:0]  stream_marker_number,
    output wire         stream_marker_error,

    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data
);

    localparam PPC = PIXELS_PER_CYCLE;

    // Scan chains are stitched by the flow.
    assign scan_out = 5'd0;

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    wire core_reset_n;
    wire ring_reset_n;

    csirx_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    csirx_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_reset_n)
    );

    // ------------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------------

    wire        port_enable;
    wire [31:0] dt_enable;

    wire        pkt_valid;
    wire        pkt_start;
    wire        pkt_end;
    wire [1:0]  pkt_vc;
    wire [5:0]  pkt_dt;
    wire [2:0]  pkt_bytes;
    wire [47:0] pkt_data;
    wire        pkt_crc_error;
    wire        pkt_abort;

    wire        marker_valid;
    wire        marker_frame_end;
    wire [1:0]  marker_vc;
    wire [15:0] marker_frame_number;

    wire [3:0]  front_lost_set;
    wire        event_packet;
    wire        event_header_error;
    wire        event_crc_error;
    wire        event_abort;
    wire        event_vc_drop;
    wire        event_type_drop;
    wire        event_short_drop;

    csirx_front_end u_front_end (
        .clk                 (clk),
        .rst_n               (core_reset_n),
        .scan_en             (scan_en),
        .trio0_data          (trio0_data),
        .trio0_valid         (trio0_valid),
        .trio0_sync          (trio0_sync),
        .trio1_data          (trio1_data),
        .trio1_valid         (trio1_valid),
        .trio1_sync          (trio1_sync),
        .trio2_data          (trio2_data),
        .trio2_valid         (trio2_valid),
        .trio2_sync          (trio2_sync),
        .port_enable         (port_enable),
        .dt_enable           (dt_enable),
        .pkt_valid           (pkt_valid),
        .pkt_start           (pkt_start),
        .pkt_end             (pkt_end),
        .pkt_vc              (pkt_vc),
        .pkt_dt              (pkt_dt),
        /* verilator lint_off PINCONNECTEMPTY */
        .pkt_wc              (),
        /* verilator lint_on PINCONNECTEMPTY */
        .pkt_bytes           (pkt_bytes),
        .pkt_data            (pkt_data),
        .pkt_crc_error       (pkt_crc_error),
        .pkt_abort           (pkt_abort),
        .marker_valid        (marker_valid),
        .marker_frame_end    (marker_frame_end),
        .marker_vc           (marker_vc),
        .marker_frame_number (marker_frame_number),
        .lost_set            (front_lost_set),
        .event_packet        (event_packet),
        .event_header_error  (event_header_error),
        .event_crc_error     (event_crc_error),
        .event_abort         (event_abort),
        .event_vc_drop       (event_vc_drop),
        .event_type_drop     (event_type_drop),
        .event_short_drop    (event_short_drop)
    );

    // ------------------------------------------------------------------------
    // Unpacker
    // ------------------------------------------------------------------------

    wire                 pixel_valid;
    wire                 pixel_start;
    wire                 pixel_end;
    wire [3:0]           pixel_count;
    wire [16*PPC-1:0]    pixel_data;
    wire [1:0]           pixel_vc;
    wire [5:0]           pixel_dt;
    wire                 pixel_error;
    wire                 pixel_overflow;

    csirx_unpacker #(
        .PIXELS_PER_CYCLE (PPC)
    ) u_unpacker (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .pkt_valid      (pkt_valid),
        .pkt_start      (pkt_start),
        .pkt_end        (pkt_end),
        .pkt_vc         (pkt_vc),
        .pkt_dt         (pkt_dt),
        .pkt_bytes      (pkt_bytes),
        .pkt_data       (pkt_data),
        .pkt_crc_error  (pkt_crc_error),
        .pkt_abort      (pkt_abort),
        .pixel_valid    (pixel_valid),
        .pixel_start    (pixel_start),
        .pixel_end      (pixel_end),
        .pixel_count    (pixel_count),
        .pixel_data     (pixel_data),
        .pixel_vc       (pixel_vc),
        .pixel_dt       (pixel_dt),
        .pixel_error    (pixel_error),
        .pixel_overflow (pixel_overflow)
    );

    // ------------------------------------------------------------------------
    // Line writer
    // ------------------------------------------------------------------------

    wire         line_announce = pkt_valid & pkt_start;
    wire         line_reserve;
    wire         queue_full;
    wire         write_valid;
    wire [9:0]   write_address;
    wire [127:0] write_data;
    wire         word_freed;
    wire         descriptor_push;
    wire [1:0]   descriptor_vc;
    wire [5:0]   descriptor_dt;
    wire [9:0]   descriptor_start_word;
    wire [13:0]  descriptor_pixel_count;
    wire         descriptor_error;
    wire [3:0]   writer_lost_set;
    wire         event_line_overflow;

    csirx_line_writer #(
        .PIXELS_PER_CYCLE (PPC)
    ) u_line_writer (
        .clk                    (clk),
        .rst_n                  (core_reset_n),
        .scan_en                (scan_en),
        .line_announce          (line_announce),
        .line_announce_vc       (pkt_vc),
        .line_reserve           (line_reserve),
        .queue_full             (queue_full),
        .pixel_valid            (pixel_valid),
        .pixel_start            (pixel_start),
        .pixel_end              (pixel_end),
        .pixel_count            (pixel_count),
        .pixel_data             (pixel_data),
        .pixel_vc               (pixel_vc),
        .pixel_dt               (pixel_dt),
        .pixel_error            (pixel_error),
        .pixel_overflow         (pixel_overflow),
        .write_valid            (write_valid),
        .write_address          (write_address),
        .write_data             (write_data),
        .word_freed             (word_freed),
        .descriptor_push        (descriptor_push),
        .descriptor_vc          (descriptor_vc),
        .descriptor_dt          (descriptor_dt),
        .descriptor_start_word  (descriptor_start_word),
        .descriptor_pixel_count (descriptor_pixel_count),
        .descriptor_error       (descriptor_error),
        .lost_set               (writer_lost_set),
        .event_line_overflow    (event_line_overflow)
    );

    // ------------------------------------------------------------------------
    // Line buffer
    // ------------------------------------------------------------------------

    wire         read_valid;
    wire [9:0]   read_address;
    wire [127:0] read_data;

    csirx_line_buffer u_line_buffer (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid),
        .write_address (write_address),
        .write_data    (write_data),
        .read_valid    (read_valid),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // ------------------------------------------------------------------------
    // Line and marker queues
    // ------------------------------------------------------------------------

    wire         line_pop;
    wire         head_valid;
    wire [1:0]   head_vc;
    wire [5:0]   head_dt;
    wire [9:0]   head_start_word;
    wire [13:0]  head_pixel_count;
    wire         head_error;

    csirx_line_queue u_line_queue (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .reserve          (line_reserve),
        .full             (queue_full),
        .push             (descriptor_push),
        .push_vc          (descriptor_vc),
        .push_dt          (descriptor_dt),
        .push_start_word  (descriptor_start_word),
        .push_pixel_count (descriptor_pixel_count),
        .push_error       (descriptor_error),
        .pop              (line_pop),
        .head_valid       (head_valid),
        .head_vc          (head_vc),
        .head_dt          (head_dt),
        .head_start_word  (head_start_word),
        .head_pixel_count (head_pixel_count),
        .head_error       (head_error)
    );

    wire         marker_queue_push;
    wire         marker_queue_pop;
    wire [3:0]   marker_open;
    wire         queued_valid;
    wire         queued_frame_end;
    wire [1:0]   queued_vc;
    wire [15:0]  queued_frame_number;
    wire         line_begin;
    wire [1:0]   line_begin_vc;
    wire         line_leave;
    wire [1:0]   line_leave_vc;
    wire [3:0]   vc_idle;
    wire [3:0]   vc_held;
    wire [3:0]   marker_lost_set;
    wire         event_marker_drop;

    csirx_marker_queue u_marker_queue (
        .clk               (clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .arrival           (marker_valid),
        .push              (marker_queue_push),
        .push_frame_end    (marker_frame_end),
        .push_vc           (marker_vc),
        .push_frame_number (marker_frame_number),
        .vc_open           (marker_open),
        .pop               (marker_queue_pop),
        .head_valid        (queued_valid),
        .head_frame_end    (queued_frame_end),
        .head_vc           (queued_vc),
        .head_frame_number (queued_frame_number),
        .line_enter        (line_reserve),
        .line_enter_vc     (pkt_vc),
        .line_begin        (line_begin),
        .line_begin_vc     (line_begin_vc),
        .line_leave        (line_leave),
        .line_leave_vc     (line_leave_vc),
        .vc_idle           (vc_idle),
        .vc_held           (vc_held),
        .lost_set          (marker_lost_set),
        .event_marker_drop (event_marker_drop)
    );

    // ------------------------------------------------------------------------
    // Line reader and stream register
    // ------------------------------------------------------------------------

    wire [3:0] lost_set = front_lost_set | writer_lost_set | marker_lost_set;
    wire [3:0] lost_flags;
    wire       event_line_sent;
    wire       event_frame_sent;

    csirx_line_reader u_line_reader (
        .clk                     (clk),
        .rst_n                   (core_reset_n),
        .scan_en                 (scan_en),
        .head_valid              (head_valid),
        .head_vc                 (head_vc),
        .head_dt                 (head_dt),
        .head_start_word         (head_start_word),
        .head_pixel_count        (head_pixel_count),
        .head_error              (head_error),
        .line_pop                (line_pop),
        .read_valid              (read_valid),
        .read_address            (read_address),
        .read_data               (read_data),
        .word_freed              (word_freed),
        .marker_valid            (marker_valid),
        .marker_frame_end        (marker_frame_end),
        .marker_vc               (marker_vc),
        .marker_frame_number     (marker_frame_number),
        .vc_idle                 (vc_idle),
        .vc_held                 (vc_held),
        .queued_valid            (queued_valid),
        .queued_frame_end        (queued_frame_end),
        .queued_vc               (queued_vc),
        .queued_frame_number     (queued_frame_number),
        .marker_open             (marker_open),
        .marker_queue_push       (marker_queue_push),
        .marker_queue_pop        (marker_queue_pop),
        .line_begin              (line_begin),
        .line_begin_vc           (line_begin_vc),
        .line_leave              (line_leave),
        .line_leave_vc           (line_leave_vc),
        .lost_set                (lost_set),
        .lost_flags              (lost_flags),
        .stream_valid            (stream_valid),
        .stream_ready            (stream_ready),
        .stream_data             (stream_data),
        .stream_keep             (stream_keep),
        .stream_line_start       (stream_line_start),
        .stream_line_end         (stream_line_end),
        .stream_error            (stream_error),
        .stream_vc               (stream_vc),
        .stream_dt               (stream_dt),
        .stream_marker_valid     (stream_marker_valid),
        .stream_marker_ready     (stream_marker_ready),
        .stream_marker_frame_end (stream_marker_frame_end),
        .stream_marker_vc        (stream_marker_vc),
        .stream_marker_number    (stream_marker_number),
        .stream_marker_error     (stream_marker_error),
        .event_line_sent         (event_line_sent),
        .event_frame_sent        (event_frame_sent)
    );

    // ------------------------------------------------------------------------
    // Register block and ring node
    // ------------------------------------------------------------------------

    csirx_port_regs #(
        .PIXELS_PER_CYCLE (PPC)
    ) u_regs (
        .clk                 (clk),
        .rst_n               (core_reset_n),
        .ring_clk            (ring_clk),
        .ring_rst_n          (ring_reset_n),
        .scan_en             (scan_en),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_out_valid),
        .ring_out_data       (ring_out_data),
        .port_enable         (port_enable),
        .dt_enable           (dt_enable),
        .lost_flags          (lost_flags),
        .event_packet        (event_packet),
        .event_header_error  (event_header_error),
        .event_crc_error     (event_crc_error),
        .event_abort         (event_abort),
        .event_vc_drop       (event_vc_drop),
        .event_type_drop     (event_type_drop),
        .event_short_drop    (event_short_drop),
        .event_line_overflow (event_line_overflow),
        .event_marker_drop   (event_marker_drop),
        .event_line_sent     (event_line_sent),
        .event_frame_sent    (event_frame_sent)
    );

endmodule
