// ============================================================================
// csirx_stream_skid.v: partition stream registers, marker slots and routes
// ============================================================================

module csirx_stream_skid #(
    parameter RESET_OUTPUT = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [11:0]  route,

    // Data beats from the partition
    input  wire         stream_valid,
    output reg          stream_ready,
    input  wire [146:0] stream_beat,

    // Markers from the partition
    input  wire         marker_valid,
    output reg  [3:0]   marker_ready,
    input  wire         marker_frame_end,
    input  wire [1:0]   marker_vc,
    input  wire [15:0]  marker_number,
    input  wire         marker_error,

    // Data head to the crossbar
    output wire [146:0] head_beat,
    output wire [3:0]   head_request,
    input  wire         head_take,

    // Marker slots to the crossbar, one per VC
    output wire [15:0]  slot_request,
    output wire [3:0]   slot_frame_end,
    output wire [3:0]   slot_error,
    output wire [63:0]  slot_number,
    input  wire [3:0]   slot_take,

    output wire         route_drop
);

    // Data beat fields used here: vc 140:139
    localparam VC_LSB = 139;

    integer k;

    // ========================================================================
    // Active routes
    // ========================================================================

    // Each VC keeps the route that was in the table when its last frame
    // start passed, so a table write never splits a line or a frame.
    localparam [2:0] RESET_ROUTE = {1'b1, RESET_OUTPUT[1:0]};

    reg  [11:0] active_route;
    wire [3:0]  fill;

    wire [3:0]  frame_start_fill = fill & {4{!marker_frame_end}};

    always @(posedge clk) begin
        if (!rst_n) begin
            active_route <= {RESET_ROUTE, RESET_ROUTE, RESET_ROUTE, RESET_ROUTE};
        end else begin
            for (k = 0; k < 4; k = k + 1)
                if (frame_start_fill[k])
                    active_route[3*k +: 3] <= route[3*k +: 3];
        end
    end

    // One-hot output of a route, 0 when disabled
    function [3:0] target_of;
        input [2:0] entry;
        begin
            target_of = {4{entry[2]}} & (4'b0001 << entry[1:0]);
        end
    endfunction

    // ========================================================================
    // Marker slots
    // ========================================================================

    // A marker records which data entries of its VC are ahead of it (bit 0
    // head, bit 1 skid) and may leave once they have gone. Data of its VC
    // that enters later waits behind it.
    reg  [3:0]  slot_valid;
    reg  [7:0]  slot_ahead;
    wire [15:0] slot_target;

    reg          head_valid;
    reg  [146:0] head_beat_q;
    reg  [3:0]   head_target;
    reg          head_blocked;
    reg          skid_valid;
    reg  [146:0] skid_beat;
    reg  [3:0]   skid_target;
    reg          skid_blocked;

    wire [1:0] head_vc   = head_beat_q[VC_LSB +: 2];
    wire [1:0] skid_vc   = skid_beat[VC_LSB +: 2];
    wire [1:0] stream_vc = stream_beat[VC_LSB +: 2];

    wire [3:0] head_onehot = {4{head_valid}} & (4'b0001 << head_vc);
    wire [3:0] skid_onehot = {4{skid_valid}} & (4'b0001 << skid_vc);

    wire [3:0] slot_eligible;
    wire [3:0] slot_disabled;

    genvar v;
    generate
        for (v = 0; v < 4; v = v + 1) begin : gen_eligible
            assign slot_eligible[v] = slot_valid[v] && (slot_ahead[2*v +: 2] == 2'b00);
            assign slot_disabled[v] = slot_eligible[v] && (slot_target[4*v +: 4] == 4'd0);
            assign slot_request[4*v +: 4] = {4{slot_eligible[v]}} & slot_target[4*v +: 4];
        end
    endgenerate

    // Discards: the data head first, then one marker a cycle, so the route
    // drop counter sees at most one beat of a port per cycle.
    wire       data_drop   = head_valid && !head_blocked && (head_target == 4'd0);
    wire [3:0] marker_drop = {4{!data_drop}} & slot_disabled & ~((slot_disabled << 1) | (slot_disabled << 2) | (slot_disabled << 3));
    wire [3:0] slot_leave  = slot_take | marker_drop;
    wire       head_leave  = head_take || data_drop;

    assign route_drop = data_drop || (marker_drop != 4'd0);

    assign fill = {4{marker_valid}} & marker_ready & (4'b0001 << marker_vc);

    wire [3:0] slot_valid_next = fill | (slot_valid & ~slot_leave);

    // Entries ahead of a new marker, after this cycle's moves. A beat that
    // enters with it is taken as the later one.
    wire [7:0] ahead_fill;
    wire [7:0] ahead_kept;

    generate
        for (v = 0; v < 4; v = v + 1) begin : gen_ahead
            assign ahead_fill[2*v +: 2] = head_leave ? {1'b0, skid_onehot[v]} :
                                                       {skid_onehot[v], head_onehot[v]};
            assign ahead_kept[2*v +: 2] = head_leave ? {1'b0, slot_ahead[2*v + 1]} :
                                                       slot_ahead[2*v +: 2];
        end
    endgenerate

    reg [15:0] fill_target;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1)
            fill_target[4*k +: 4] = marker_frame_end ? target_of(active_route[3*k +: 3]) :
                                                       target_of(route[3*k +: 3]);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid   <= 4'd0;
            slot_ahead   <= 8'd0;
            marker_ready <= 4'd0;
        end else begin
            slot_valid <= slot_valid_next;
            for (k = 0; k < 4; k = k + 1)
                slot_ahead[2*k +: 2] <= fill[k] ? ahead_fill[2*k +: 2] : ahead_kept[2*k +: 2];
            marker_ready <= ~slot_valid_next;
        end
    end

    generate
        for (v = 0; v < 4; v = v + 1) begin : gen_slot
            reg  [3:0]  target_q;
            reg         frame_end_q;
            reg         error_q;
            reg  [15:0] number_q;
            wire        slot_clock;

            csirx_clock_gate u_gate (
                .clk          (clk),
                .enable       (fill[v]),
                .reset_active (!rst_n),
                .scan_en      (scan_en),
                .gated_clk    (slot_clock)
            );

            always @(posedge slot_clock) begin
                target_q    <= fill_target[4*v +: 4];
                frame_end_q <= marker_frame_end;
                error_q     <= marker_error;
                number_q    <= marker_number;
            end

            assign slot_target[4*v +: 4]  = target_q;
            assign slot_frame_end[v]      = frame_end_q;
            assign slot_error[v]          = error_q;
            assign slot_number[16*v +: 16] = number_q;
        end
    endgenerate

    // ========================================================================
    // Data entries
    // ========================================================================

    wire incoming  = stream_valid && stream_ready;
    wire head_load = !head_valid || head_leave;

    // The output is looked up on entry from the active route, so the
    // crossbar sees a one-hot target, 0 when the route is disabled.
    wire [3:0] stream_target = target_of(active_route[3*stream_vc +: 3]);

    // An entry is blocked while the slot of its VC holds a marker that came
    // before it.
    wire stream_blocked  = slot_valid_next[stream_vc];
    wire head_kept_block = head_blocked && slot_valid_next[head_vc];
    wire skid_kept_block = skid_blocked && slot_valid_next[skid_vc];

    assign head_beat    = head_beat_q;
    assign head_request = {4{head_valid && !head_blocked}} & head_target;

    // The skid entry only fills while the head waits, and stream_ready is
    // low whenever it is full.
    wire skid_valid_next = head_load ? 1'b0 : (skid_valid || incoming);

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid   <= 1'b0;
            head_target  <= 4'd0;
            head_blocked <= 1'b0;
            skid_valid   <= 1'b0;
            skid_blocked <= 1'b0;
            stream_ready <= 1'b0;
        end else begin
            if (head_load) begin
                head_valid   <= skid_valid || incoming;
                head_target  <= skid_valid ? skid_target : stream_target;
                head_blocked <= skid_valid ? skid_kept_block : stream_blocked;
            end else begin
                head_blocked <= head_kept_block;
            end
            skid_blocked <= skid_valid ? skid_kept_block : stream_blocked;
            skid_valid   <= skid_valid_next;
            stream_ready <= !skid_valid_next;
        end
    end

    wire head_clock;
    wire skid_clock;

    csirx_clock_gate u_head_gate (
        .clk          (clk),
        .enable       (head_load),
        .reset_active (!rst_n),
        .scan_en      (scan_en),
        .gated_clk    (head_clock)
    );

    always @(posedge head_clock) begin
        head_beat_q <= skid_valid ? skid_beat : stream_beat;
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
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // The partition sends a marker only after every earlier beat of its VC
    // and holds later beats of that VC back until the marker has gone, so
    // the two never enter together.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(head_take && !(head_valid && !head_blocked)));
            assert (!(incoming && skid_valid));
            assert ((fill & slot_valid) == 4'd0);
            assert ((slot_take & ~slot_eligible) == 4'd0);
            assert (!(head_leave && slot_valid[head_vc] && !slot_ahead[2*head_vc]));
            assert (!(incoming && fill[stream_vc]));
        end
    end

endmodule
