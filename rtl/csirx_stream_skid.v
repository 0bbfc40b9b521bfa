// ============================================================================
// csirx_stream_skid.v: partition stream register stage with route lookup
// ============================================================================

module csirx_stream_skid (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [11:0]  route,

    input  wire         stream_valid,
    output reg          stream_ready,
    input  wire [148:0] stream_beat,

    output reg          head_valid,
    output reg  [148:0] head_beat,
    output reg  [3:0]   head_target,
    output reg          head_marker,
    input  wire         head_take
);

    // Beat fields used here: frame_start 136, frame_end 137, vc 142:141
    localparam FRAME_START = 136;
    localparam FRAME_END   = 137;
    localparam VC_LSB      = 141;

    reg          skid_valid;
    reg  [148:0] skid_beat;
    reg  [3:0]   skid_target;
    reg          skid_marker;
    reg  [3:0]   stream_target;
    wire         head_clock;
    wire         skid_clock;

    wire incoming  = stream_valid && stream_ready;
    wire head_load = !head_valid || head_take;

    // ========================================================================
    // Route lookup
    // ========================================================================

    // The output is looked up on entry, so the crossbar sees a one-hot
    // target, 0 when the head is empty or its route is disabled. The marker
    // flag is also prepared here to keep the crossbar shallow.
    wire [1:0] stream_vc     = stream_beat[VC_LSB +: 2];
    wire [2:0] route_entry   = route[3*stream_vc +: 3];
    wire       stream_marker = stream_beat[FRAME_START] || stream_beat[FRAME_END];

    always @(*) begin
        stream_target = 4'd0;
        if (route_entry[2])
            stream_target[route_entry[1:0]] = 1'b1;
    end

    // ========================================================================
    // Entries
    // ========================================================================

    // The skid entry only fills while the head waits, and stream_ready is
    // low whenever it is full.
    wire skid_valid_next = head_load ? 1'b0 : (skid_valid || incoming);

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid   <= 1'b0;
            head_target  <= 4'd0;
            skid_valid   <= 1'b0;
            stream_ready <= 1'b0;
        end else begin
            if (head_load) begin
                head_valid  <= skid_valid || incoming;
                head_target <= skid_valid ? skid_target :
                               incoming   ? stream_target : 4'd0;
            end
            skid_valid   <= skid_valid_next;
            stream_ready <= !skid_valid_next;
        end
    end

    csirx_clock_gate u_head_gate (
        .clk          (clk),
        .enable       (head_load),
        .reset_active (!rst_n),
        .scan_en      (scan_en),
        .gated_clk    (head_clock)
    );

    always @(posedge head_clock) begin
        head_beat   <= skid_valid ? skid_beat   : stream_beat;
        head_marker <= skid_valid ? skid_marker : stream_marker;
    end

    csirx_clock_gate u_skid_gate (
        .clk          (clk),
        .enable       (!skid_valid),
        .reset_active (!rst_n),
        .scan_en      (scan_en),
        .gated_clk    (skid_clock)
    );

    always @(posedge skid_clock) begin
        skid_beat   <= stream_beat;
        skid_target <= stream_target;
        skid_marker <= stream_marker;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(head_take && !head_valid));
            assert (!(incoming && skid_valid));
        end
    end

endmodule
