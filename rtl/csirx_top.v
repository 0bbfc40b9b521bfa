// ============================================================================
// csirx_top.v: six-port receive front end with crossbar and register ring
// ============================================================================

module csirx_top (
    input  wire          clk,
    input  wire          ring_clk,
    input  wire          rst_n,
    input  wire          ring_rst_n,
    input  wire          scan_en,
    input  wire          test_mode,

    // Bits 32:30 belong to the top's own chains, inserted by the flow.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [32:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [32:0]   scan_out,

    input  wire [15:0]   port0_trio0_data,
    input  wire          port0_trio0_valid,
    input  wire          port0_trio0_sync,
    input  wire [15:0]   port0_trio1_data,
    input  wire          port0_trio1_valid,
    input  wire          port0_trio1_sync,
    input  wire [15:0]   port0_trio2_data,
    input  wire          port0_trio2_valid,
    input  wire          port0_trio2_sync,

    input  wire [15:0]   port1_trio0_data,
    input  wire          port1_trio0_valid,
    input  wire          port1_trio0_sync,
    input  wire [15:0]   port1_trio1_data,
    input  wire          port1_trio1_valid,
    input  wire          port1_trio1_sync,
    input  wire [15:0]   port1_trio2_data,
    input  wire          port1_trio2_valid,
    input  wire          port1_trio2_sync,

    input  wire [15:0]   port2_trio0_data,
    input  wire          port2_trio0_valid,
    input  wire          port2_trio0_sync,
    input  wire [15:0]   port2_trio1_data,
    input  wire          port2_trio1_valid,
    input  wire          port2_trio1_sync,
    input  wire [15:0]   port2_trio2_data,
    input  wire          port2_trio2_valid,
    input  wire          port2_trio2_sync,

    input  wire [15:0]   port3_trio0_data,
    input  wire          port3_trio0_valid,
    input  wire          port3_trio0_sync,
    input  wire [15:0]   port3_trio1_data,
    input  wire          port3_trio1_valid,
    input  wire          port3_trio1_sync,
    input  wire [15:0]   port3_trio2_data,
    input  wire          port3_trio2_valid,
    input  wire          port3_trio2_sync,

    input  wire [15:0]   port4_trio0_data,
    input  wire          port4_trio0_valid,
    input  wire          port4_trio0_sync,
    input  wire [15:0]   port4_trio1_data,
    input  wire          port4_trio1_valid,
    input  wire          port4_trio1_sync,
    input  wire [15:0]   port4_trio2_data,
    input  wire          port4_trio2_valid,
    input  wire          port4_trio2_sync,

    input  wire [15:0]   port5_trio0_data,
    input  wire          port5_trio0_valid,
    input  wire          port5_trio0_sync,
    input  wire [15:0]   port5_trio1_data,
    input  wire          port5_trio1_valid,
    input  wire          port5_trio1_sync,
    input  wire [15:0]   port5_trio2_data,
    input  wire          port5_trio2_valid,
    input  wire          port5_trio2_sync,

    output wire          out0_valid,
    input  wire          out0_ready,
    output wire [127:0]  out0_data,
    output wire [7:0]    out0_keep,
    output wire          out0_frame_start,
    output wire          out0_frame_end,
    output wire          out0_line_start,
    output wire          out0_line_end,
    output wire          out0_error,
    output wire [1:0]    out0_vc,
    output wire [5:0]    out0_dt,
    output wire [2:0]    out0_source,

    output wire          out1_valid,
    input  wire          out1_ready,
    output wire [127:0]  out1_data,
    output wire [7:0]    out1_keep,
    output wire          out1_frame_start,
    output wire          out1_frame_end,
    output wire          out1_line_start,
    output wire          out1_line_end,
    output wire          out1_error,
    output wire [1:0]    out1_vc,
    output wire [5:0]    out1_dt,
    output wire [2:0]    out1_source,

    output wire          out2_valid,
    input  wire          out2_ready,
    output wire [127:0]  out2_data,
    output wire [7:0]    out2_keep,
    output wire          out2_frame_start,
    output wire          out2_frame_end,
    output wire          out2_line_start,
    output wire          out2_line_end,
    output wire          out2_error,
    output wire [1:0]    out2_vc,
    output wire [5:0]    out2_dt,
    output wire [2:0]    out2_source,

    output wire          out3_valid,
    input  wire          out3_ready,
    output wire [127:0]  out3_data,
    output wire [7:0]    out3_keep,
    output wire          out3_frame_start,
    output wire          out3_frame_end,
    output wire          out3_line_start,
    output wire          out3_line_end,
    output wire          out3_error,
    output wire [1:0]    out3_vc,
    output wire [5:0]    out3_dt,
    output wire [2:0]    out3_source,

    input  wire          ring_req_valid,
    output wire          ring_req_ready,
    input  wire          ring_req_write,
    input  wire [2:0]    ring_req_node,
    input  wire [11:0]   ring_req_addr,
    input  wire [31:0]   ring_req_wdata,
    output wire          ring_rsp_valid,
    input  wire          ring_rsp_ready,
    output wire [31:0]   ring_rsp_rdata,
    output wire          ring_rsp_error
);

    // Stream data beat: data 127:0, keep 135:128, line_start 136,
    // line_end 137, error 138, vc 140:139, dt 146:141. Output beats:
    // data 127:0, keep 135:128, frame_start 136, frame_end 137,
    // line_start 138, line_end 139, error 140, vc 142:141, dt 148:143,
    // source port 151:149.
    localparam BEAT = 147;

    // ========================================================================
    // Resets
    // ========================================================================

    wire top_rst_n;
    wire top_ring_rst_n;

    csirx_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (top_rst_n)
    );

    csirx_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (top_ring_rst_n)
    );

    // ========================================================================
    // Partitions
    // ========================================================================

    // Ring link k leaves node k: node 0 is the top's, nodes 1 to 6 are
    // u_port0 to u_port5. Link 6 returns to the master.
    wire [5:0]         stream_valid;
    wire [5:0]         stream_ready;
    wire [6*BEAT-1:0]  stream_beat;
    wire [5:0]         marker_valid;
    wire [23:0]        marker_ready;
    wire [5:0]         marker_frame_end;
    wire [11:0]        marker_vc;
    wire [95:0]        marker_number;
    wire [5:0]         marker_error;
    wire [6:0]         ring_link_valid;
    wire [55:0]        ring_link_data;

    csirx_port u_port0 (
        .clk                     (clk),
        .ring_clk                (ring_clk),
        .rst_n                   (rst_n),
        .ring_rst_n              (ring_rst_n),
        .scan_en                 (scan_en),
        .test_mode               (test_mode),
        .scan_in                 (scan_in[4:0]),
        .scan_out                (scan_out[4:0]),
        .trio0_data              (port0_trio0_data),
        .trio0_valid             (port0_trio0_valid),
        .trio0_sync              (port0_trio0_sync),
        .trio1_data              (port0_trio1_data),
        .trio1_valid             (port0_trio1_valid),
        .trio1_sync              (port0_trio1_sync),
        .trio2_data              (port0_trio2_data),
        .trio2_valid             (port0_trio2_valid),
        .trio2_sync              (port0_trio2_sync),
        .stream_valid            (stream_valid[0]),
        .stream_ready            (stream_ready[0]),
        .stream_data             (stream_beat[127:0]),
        .stream_keep             (stream_beat[135:128]),
        .stream_line_start       (stream_beat[136]),
        .stream_line_end         (stream_beat[137]),
        .stream_error            (stream_beat[138]),
        .stream_vc               (stream_beat[140:139]),
        .stream_dt               (stream_beat[146:141]),
        .stream_marker_valid     (marker_valid[0]),
        .stream_marker_ready     (marker_ready[3:0]),
        .stream_marker_frame_end (marker_frame_end[0]),
        .stream_marker_vc        (marker_vc[1:0]),
        .stream_marker_number    (marker_number[15:0]),
        .stream_marker_error     (marker_error[0]),
        .ring_in_valid           (ring_link_valid[0]),
        .ring_in_data            (ring_link_data[7:0]),
        .ring_out_valid          (ring_link_valid[1]),
        .ring_out_data           (ring_link_data[15:8])
    );

    csirx_port u_port1 (
        .clk                     (clk),
        .ring_clk                (ring_clk),
        .rst_n                   (rst_n),
        .ring_rst_n              (ring_rst_n),
        .scan_en                 (scan_en),
        .test_mode               (test_mode),
        .scan_in                 (scan_in[9:5]),
        .scan_out                (scan_out[9:5]),
        .trio0_data              (port1_trio0_data),
        .trio0_valid             (port1_trio0_valid),
        .trio0_sync              (port1_trio0_sync),
        .trio1_data              (port1_trio1_data),
        .trio1_valid             (port1_trio1_valid),
        .trio1_sync              (port1_trio1_sync),
        .trio2_data              (port1_trio2_data),
        .trio2_valid             (port1_trio2_valid),
        .trio2_sync              (port1_trio2_sync),
        .stream_valid            (stream_valid[1]),
        .stream_ready            (stream_ready[1]),
        .stream_data             (stream_beat[274:147]),
        .stream_keep             (stream_beat[282:275]),
        .stream_line_start       (stream_beat[283]),
        .stream_line_end         (stream_beat[284]),
        .stream_error            (stream_beat[285]),
        .stream_vc               (stream_beat[287:286]),
        .stream_dt               (stream_beat[293:288]),
        .stream_marker_valid     (marker_valid[1]),
        .stream_marker_ready     (marker_ready[7:4]),
        .stream_marker_frame_end (marker_frame_end[1]),
        .stream_marker_vc        (marker_vc[3:2]),
        .stream_marker_number    (marker_number[31:16]),
        .stream_marker_error     (marker_error[1]),
        .ring_in_valid           (ring_link_valid[1]),
        .ring_in_data            (ring_link_data[15:8]),
        .ring_out_valid          (ring_link_valid[2]),
        .ring_out_data           (ring_link_data[23:16])
    );

    csirx_port u_port2 (
        .clk                     (clk),
        .ring_clk                (ring_clk),
        .rst_n                   (rst_n),
        .ring_rst_n              (ring_rst_n),
        .scan_en                 (scan_en),
        .test_mode               (test_mode),
        .scan_in                 (scan_in[14:10]),
        .scan_out                (scan_out[14:10]),
        .trio0_data              (port2_trio0_data),
        .trio0_valid             (port2_trio0_valid),
        .trio0_sync              (port2_trio0_sync),
        .trio1_data              (port2_trio1_data),
        .trio1_valid             (port2_trio1_valid),
        .trio1_sync              (port2_trio1_sync),
        .trio2_data              (port2_trio2_data),
        .trio2_valid             (port2_trio2_valid),
        .trio2_sync              (port2_trio2_sync),
        .stream_valid            (stream_valid[2]),
        .stream_ready            (stream_ready[2]),
        .stream_data             (stream_beat[421:294]),
        .stream_keep             (stream_beat[429:422]),
        .stream_line_start       (stream_beat[430]),
        .stream_line_end         (stream_beat[431]),
        .stream_error            (stream_beat[432]),
        .stream_vc               (stream_beat[434:433]),
        .stream_dt               (stream_beat[440:435]),
        .stream_marker_valid     (marker_valid[2]),
        .stream_marker_ready     (marker_ready[11:8]),
        .stream_marker_frame_end (marker_frame_end[2]),
        .stream_marker_vc        (marker_vc[5:4]),
        .stream_marker_number    (marker_number[47:32]),
        .stream_marker_error     (marker_error[2]),
        .ring_in_valid           (ring_link_valid[2]),
        .ring_in_data            (ring_link_data[23:16]),
        .ring_out_valid          (ring_link_valid[3]),
        .ring_out_data           (ring_link_data[31:24])
    );

    csirx_port u_port3 (
        .clk                     (clk),
        .ring_clk                (ring_clk),
        .rst_n                   (rst_n),
        .ring_rst_n              (ring_rst_n),
        .scan_en                 (scan_en),
        .test_mode               (test_mode),
        .scan_in                 (scan_in[19:15]),
        .scan_out                (scan_out[19:15]),
        .trio0_data              (port3_trio0_data),
        .trio0_valid             (port3_trio0_valid),
        .trio0_sync              (port3_trio0_sync),
        .trio1_data              (port3_trio1_data),
        .trio1_valid             (port3_trio1_valid),
        .trio1_sync              (port3_trio1_sync),
        .trio2_data              (port3_trio2_data),
        .trio2_valid             (port3_trio2_valid),
        .trio2_sync              (port3_trio2_sync),
        .stream_valid            (stream_valid[3]),
        .stream_ready            (stream_ready[3]),
        .stream_data             (stream_beat[568:441]),
        .stream_keep             (stream_beat[576:569]),
        .stream_line_start       (stream_beat[577]),
        .stream_line_end         (stream_beat[578]),
        .stream_error            (stream_beat[579]),
        .stream_vc               (stream_beat[581:580]),
        .stream_dt               (stream_beat[587:582]),
        .stream_marker_valid     (marker_valid[3]),
        .stream_marker_ready     (marker_ready[15:12]),
        .stream_marker_frame_end (marker_frame_end[3]),
        .stream_marker_vc        (marker_vc[7:6]),
        .stream_marker_number    (marker_number[63:48]),
        .stream_marker_error     (marker_error[3]),
        .ring_in_valid           (ring_link_valid[3]),
        .ring_in_data            (ring_link_data[31:24]),
        .ring_out_valid          (ring_link_valid[4]),
        .ring_out_data           (ring_link_data[39:32])
    );

    csirx_port u_port4 (
        .clk                     (clk),
        .ring_clk                (ring_clk),
        .rst_n                   (rst_n),
        .ring_rst_n              (ring_rst_n),
        .scan_en                 (scan_en),
        .test_mode               (test_mode),
        .scan_in                 (scan_in[24:20]),
        .scan_out                (scan_out[24:20]),
        .trio0_data              (port4_trio0_data),
        .trio0_valid             (port4_trio0_valid),
        .trio0_sync              (port4_trio0_sync),
        .trio1_data              (port4_trio1_data),
        .trio1_valid             (port4_trio1_valid),
        .trio1_sync              (port4_trio1_sync),
        .trio2_data              (port4_trio2_data),
        .trio2_valid             (port4_trio2_valid),
        .trio2_sync              (port4_trio2_sync),
        .stream_valid            (stream_valid[4]),
        .stream_ready            (stream_ready[4]),
        .stream_data             (stream_beat[715:588]),
        .stream_keep             (stream_beat[723:716]),
        .stream_line_start       (stream_beat[724]),
        .stream_line_end         (stream_beat[725]),
        .stream_error            (stream_beat[726]),
        .stream_vc               (stream_beat[728:727]),
        .stream_dt               (stream_beat[734:729]),
        .stream_marker_valid     (marker_valid[4]),
        .stream_marker_ready     (marker_ready[19:16]),
        .stream_marker_frame_end (marker_frame_end[4]),
        .stream_marker_vc        (marker_vc[9:8]),
        .stream_marker_number    (marker_number[79:64]),
        .stream_marker_error     (marker_error[4]),
        .ring_in_valid           (ring_link_valid[4]),
        .ring_in_data            (ring_link_data[39:32]),
        .ring_out_valid          (ring_link_valid[5]),
        .ring_out_data           (ring_link_data[47:40])
    );

    csirx_port u_port5 (
        .clk                     (clk),
        .ring_clk                (ring_clk),
        .rst_n                   (rst_n),
        .ring_rst_n              (ring_rst_n),
        .scan_en                 (scan_en),
        .test_mode               (test_mode),
        .scan_in                 (scan_in[29:25]),
        .scan_out                (scan_out[29:25]),
        .trio0_data              (port5_trio0_data),
        .trio0_valid             (port5_trio0_valid),
        .trio0_sync              (port5_trio0_sync),
        .trio1_data              (port5_trio1_data),
        .trio1_valid             (port5_trio1_valid),
        .trio1_sync              (port5_trio1_sync),
        .trio2_data              (port5_trio2_data),
        .trio2_valid             (port5_trio2_valid),
        .trio2_sync              (port5_trio2_sync),
        .stream_valid            (stream_valid[5]),
        .stream_ready            (stream_ready[5]),
        .stream_data             (stream_beat[862:735]),
        .stream_keep             (stream_beat[870:863]),
        .stream_line_start       (stream_beat[871]),
        .stream_line_end         (stream_beat[872]),
        .stream_error            (stream_beat[873]),
        .stream_vc               (stream_beat[875:874]),
        .stream_dt               (stream_beat[881:876]),
        .stream_marker_valid     (marker_valid[5]),
        .stream_marker_ready     (marker_ready[23:20]),
        .stream_marker_frame_end (marker_frame_end[5]),
        .stream_marker_vc        (marker_vc[11:10]),
        .stream_marker_number    (marker_number[95:80]),
        .stream_marker_error     (marker_error[5]),
        .ring_in_valid           (ring_link_valid[5]),
        .ring_in_data            (ring_link_data[47:40]),
        .ring_out_valid          (ring_link_valid[6]),
        .ring_out_data           (ring_link_data[55:48])
    );

    assign scan_out[32:30] = 3'b000;

    // ========================================================================
    // Stream register stage
    // ========================================================================

    wire [71:0]        route;
    wire [6*BEAT-1:0]  head_beat;
    wire [23:0]        head_request;
    wire [5:0]         head_take;
    wire [95:0]        slot_request;
    wire [23:0]        slot_frame_end;
    wire [23:0]        slot_error;
    wire [383:0]       slot_number;
    wire [23:0]        slot_take;
    wire [5:0]         route_drop;

    genvar port;
    generate
        for (port = 0; port < 6; port = port + 1) begin : gen_stream
            csirx_stream_skid #(
                .RESET_OUTPUT (port % 4)
            ) u_skid (
                .clk              (clk),
                .rst_n            (top_rst_n),
                .scan_en          (scan_en),
                .route            (route[12*port +: 12]),
                .stream_valid     (stream_valid[port]),
                .stream_ready     (stream_ready[port]),
                .stream_beat      (stream_beat[BEAT*port +: BEAT]),
                .marker_valid     (marker_valid[port]),
                .marker_ready     (marker_ready[4*port +: 4]),
                .marker_frame_end (marker_frame_end[port]),
                .marker_vc        (marker_vc[2*port +: 2]),
                .marker_number    (marker_number[16*port +: 16]),
                .marker_error     (marker_error[port]),
                .head_beat        (head_beat[BEAT*port +: BEAT]),
                .head_request     (head_request[4*port +: 4]),
                .head_take        (head_take[port]),
                .slot_request     (slot_request[16*port +: 16]),
                .slot_frame_end   (slot_frame_end[4*port +: 4]),
                .slot_error       (slot_error[4*port +: 4]),
                .slot_number      (slot_number[64*port +: 64]),
                .slot_take        (slot_take[4*port +: 4]),
                .route_drop       (route_drop[port])
            );
        end
    endgenerate

    // ========================================================================
    // Crossbar and output registers
    // ========================================================================

    wire [3:0]    crossbar_valid;
    wire [607:0]  crossbar_beat;
    wire [3:0]    output_accept;
    wire [3:0]    output_valid;
    wire [3:0]    output_ready;
    wire [607:0]  output_beat;
    wire [3:0]    line_sent;
    wire [3:0]    frame_sent;

    csirx_crossbar u_crossbar (
        .clk            (clk),
        .rst_n          (top_rst_n),
        .head_beat      (head_beat),
        .head_request   (head_request),
        .head_take      (head_take),
        .slot_request   (slot_request),
        .slot_frame_end (slot_frame_end),
        .slot_error     (slot_error),
        .slot_number    (slot_number),
        .slot_take      (slot_take),
        .output_accept  (output_accept),
        .output_valid   (crossbar_valid),
        .output_beat    (crossbar_beat)
    );

    genvar output_index;
    generate
        for (output_index = 0; output_index < 4; output_index = output_index + 1) begin : gen_output
            csirx_output_skid u_skid (
                .clk        (clk),
                .rst_n      (top_rst_n),
                .scan_en    (scan_en),
                .in_valid   (crossbar_valid[output_index]),
                .in_beat    (crossbar_beat[152*output_index +: 152]),
                .in_accept  (output_accept[output_index]),
                .out_valid  (output_valid[output_index]),
                .out_beat   (output_beat[152*output_index +: 152]),
                .out_ready  (output_ready[output_index]),
                .line_sent  (line_sent[output_index]),
                .frame_sent (frame_sent[output_index])
            );
        end
    endgenerate

    // ========================================================================
    // Registers and ring master
    // ========================================================================

    wire       master_out_valid;
    wire [7:0] master_out_data;

    csirx_top_regs u_regs (
        .clk            (clk),
        .rst_n          (top_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (top_ring_rst_n),
        .scan_en        (scan_en),
        .ring_in_valid  (master_out_valid),
        .ring_in_data   (master_out_data),
        .ring_out_valid (ring_link_valid[0]),
        .ring_out_data  (ring_link_data[7:0]),
        .route          (route),
        .route_drop     (route_drop),
        .line_sent      (line_sent),
        .frame_sent     (frame_sent)
    );

    csirx_ring_master u_ring_master (
        .ring_clk       (ring_clk),
        .ring_rst_n     (top_ring_rst_n),
        .ring_req_valid (ring_req_valid),
        .ring_req_ready (ring_req_ready),
        .ring_req_write (ring_req_write),
        .ring_req_node  (ring_req_node),
        .ring_req_addr  (ring_req_addr),
        .ring_req_wdata (ring_req_wdata),
        .ring_rsp_valid (ring_rsp_valid),
        .ring_rsp_ready (ring_rsp_ready),
        .ring_rsp_rdata (ring_rsp_rdata),
        .ring_rsp_error (ring_rsp_error),
        .ring_out_valid (master_out_valid),
        .ring_out_data  (master_out_data),
        .ring_in_valid  (ring_link_valid[6]),
        .ring_in_data   (ring_link_data[55:48])
    );

    // ========================================================================
    // Outputs
    // ========================================================================

    assign out0_valid       = output_valid[0];
    assign output_ready[0]  = out0_ready;
    assign out0_data        = output_beat[127:0];
    assign out0_keep        = output_beat[135:128];
    assign out0_frame_start = output_beat[136];
    assign out0_frame_end   = output_beat[137];
    assign out0_line_start  = output_beat[138];
    assign out0_line_end    = output_beat[139];
    assign out0_error       = output_beat[140];
    assign out0_vc          = output_beat[142:141];
    assign out0_dt          = output_beat[148:143];
    assign out0_source      = output_beat[151:149];

    assign out1_valid       = output_valid[1];
    assign output_ready[1]  = out1_ready;
    assign out1_data        = output_beat[279:152];
    assign out1_keep        = output_beat[287:280];
    assign out1_frame_start = output_beat[288];
    assign out1_frame_end   = output_beat[289];
    assign out1_line_start  = output_beat[290];
    assign out1_line_end    = output_beat[291];
    assign out1_error       = output_beat[292];
    assign out1_vc          = output_beat[294:293];
    assign out1_dt          = output_beat[300:295];
    assign out1_source      = output_beat[303:301];

    assign out2_valid       = output_valid[2];
    assign output_ready[2]  = out2_ready;
    assign out2_data        = output_beat[431:304];
    assign out2_keep        = output_beat[439:432];
    assign out2_frame_start = output_beat[440];
    assign out2_frame_end   = output_beat[441];
    assign out2_line_start  = output_beat[442];
    assign out2_line_end    = output_beat[443];
    assign out2_error       = output_beat[444];
    assign out2_vc          = output_beat[446:445];
    assign out2_dt          = output_beat[452:447];
    assign out2_source      = output_beat[455:453];

    assign out3_valid       = output_valid[3];
    assign output_ready[3]  = out3_ready;
    assign out3_data        = output_beat[583:456];
    assign out3_keep        = output_beat[591:584];
    assign out3_frame_start = output_beat[592];
    assign out3_frame_end   = output_beat[593];
    assign out3_line_start  = output_beat[594];
    assign out3_line_end    = output_beat[595];
    assign out3_error       = output_beat[596];
    assign out3_vc          = output_beat[598:597];
    assign out3_dt          = output_beat[604:599];
    assign out3_source      = output_beat[607:605];

endmodule
