// ============================================================================
// csirx_marker_queue.v: frame marker queue ordered behind lines
// ============================================================================

module csirx_marker_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Marker from the front end, and whether it missed the bypass
    input  wire        arrival,
    input  wire        push,
    input  wire        push_frame_end,
    input  wire [1:0]  push_vc,
    input  wire [15:0] push_frame_number,

    // Oldest marker whose own lines have all left and whose VC is open
    input  wire [3:0]  vc_open,
    input  wire        pop,
    output reg         head_valid,
    output reg         head_frame_end,
    output reg  [1:0]  head_vc,
    output reg  [15:0] head_frame_number,

    // Lines of each VC between start and last beat
    input  wire        line_enter,
    input  wire [1:0]  line_enter_vc,
    input  wire        line_begin,
    input  wire [1:0]  line_begin_vc,
    input  wire        line_leave,
    input  wire [1:0]  line_leave_vc,
    output wire [3:0]  vc_idle,
    output reg  [3:0]  vc_held,

    // Loss
    output wire [3:0]  lost_set,
    output reg         event_marker_drop
);

    integer k;

    // ------------------------------------------------------------------------
    // Line numbers per VC
    // ------------------------------------------------------------------------

    // Lines that entered and left, counted modulo 16 per VC. A line leaves
    // when its last beat is transferred on the stream port. A marker
    // records the entered count of its VC, and the lines ahead of it are
    // that number less the left count. At most 15 lines of a VC are
    // pending (8 in the line queue, 5 in the reader, one in the stream
    // register and one leave in flight), so four bits do not alias.
    reg  [15:0] entered;
    reg  [15:0] left;
    reg  [15:0] entered_next;
    wire [3:0]  enter_onehot = {4{line_enter}} & (4'b0001 << line_enter_vc);
    wire [3:0]  leave_onehot = {4{line_leave}} & (4'b0001 << line_leave_vc);

    always @(*) begin
        for (k = 0; k < 4; k = k + 1)
            entered_next[4*k +: 4] = entered[4*k +: 4] + {3'd0, enter_onehot[k]};
    end

    reg [15:0] left_plus;
    reg [15:0] left_next;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            left_plus[4*k +: 4] = left[4*k +: 4] + 4'd1;
            left_next[4*k +: 4] = leave_onehot[k] ? left_plus[4*k +: 4] : left[4*k +: 4];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            entered <= 16'd0;
            left    <= 16'd0;
        end else begin
            entered <= entered_next;
            left    <= left_next;
        end
    end

    // Lines whose first word the reader has issued
    reg  [15:0] started;
    reg  [15:0] started_next;
    wire [3:0]  begin_onehot = {4{line_begin}} & (4'b0001 << line_begin_vc);

    always @(*) begin
        for (k = 0; k < 4; k = k + 1)
            started_next[4*k +: 4] = started[4*k +: 4] + {3'd0, begin_onehot[k]};
    end

    always @(posedge clk) begin
        if (!rst_n)
            started <= 16'd0;
        else
            started <= started_next;
    end

    // A line that starts in the marker's own cycle is taken as the earlier one.
    genvar v;
    generate
        for (v = 0; v < 4; v = v + 1) begin : idle
            assign vc_idle[v] = (entered[4*v +: 4] == left[4*v +: 4]) & ~enter_onehot[v];
        end
    endgenerate

    wire [3:0] push_target = entered_next[4*push_vc +: 4];

    // ------------------------------------------------------------------------
    // Entries in arrival order, oldest at index 0
    // ------------------------------------------------------------------------

    localparam ENTRIES = 10;

    wire [ENTRIES-1:0]    valid;
    wire [ENTRIES-1:0]    frame_end;
    wire [2*ENTRIES-1:0]  vc;
    wire [16*ENTRIES-1:0] frame_number;
    wire [4*ENTRIES-1:0]  target_above;
    wire [ENTRIES-1:0]    holds;

    // Drop on full
    wire full = valid[ENTRIES-1];
    wire drop = push & full;

    assign lost_set = {4{drop}} & (4'b0001 << push_vc);

    always @(posedge clk) begin
        if (!rst_n)
            event_marker_drop <= 1'b0;
        else
            event_marker_drop <= drop;
    end

    // Oldest entry whose VC has let all earlier lines go and may send a
    // marker. Eligibility is registered from the next state, so the choice
    // starts at flops.
    wire [ENTRIES-1:0] eligible;
    reg  [ENTRIES-1:0] candidate;
    reg  [ENTRIES-1:0] select;
    reg  [ENTRIES-1:0] at_or_above;

    always @(*) begin
        for (k = 0; k < ENTRIES; k = k + 1)
            candidate[k] = eligible[k] & vc_open[vc[2*k +: 2]];
        select[0]      = candidate[0];
        at_or_above[0] = candidate[0];
        for (k = 1; k < ENTRIES; k = k + 1) begin
            select[k]      = candidate[k] & ~at_or_above[k-1];
            at_or_above[k] = candidate[k] | at_or_above[k-1];
        end
    end

    always @(*) begin
        head_valid        = |candidate;
        head_frame_end    = 1'b0;
        head_vc           = 2'd0;
        head_frame_number = 16'd0;
        for (k = 0; k < ENTRIES; k = k + 1) begin
            head_frame_end    = head_frame_end    | (select[k] & frame_end[k]);
            head_vc           = head_vc           | ({2{select[k]}} & vc[2*k +: 2]);
            head_frame_number = head_frame_number | ({16{select[k]}} & frame_number[16*k +: 16]);
        end
    end

    // Collapse above the popped entry, an empty entry entering at the top
    wire [ENTRIES-1:0]    shift        = {ENTRIES{pop}} & at_or_above;
    wire [ENTRIES-1:0]    valid_above  = {1'b0, valid[ENTRIES-1:1]};
    wire [ENTRIES-1:0]    end_above    = {1'b0, frame_end[ENTRIES-1:1]};
    wire [2*ENTRIES-1:0]  vc_above     = {2'd0, vc[2*ENTRIES-1:2]};
    wire [16*ENTRIES-1:0] number_above = {16'd0, frame_number[16*ENTRIES-1:16]};

    assign target_above[4*ENTRIES-1 -: 4] = 4'd0;

    // Eligibility after this cycle of each entry and of a new marker. Both
    // outcomes of this cycle's line leave are compared ahead of it.
    wire [ENTRIES-1:0] ready;
    wire [ENTRIES-1:0] ready_above = {1'b0, ready[ENTRIES-1:1]};
    wire       push_enter   = enter_onehot[push_vc];
    wire       push_leave   = leave_onehot[push_vc];
    wire       push_none    = (entered[4*push_vc +: 4] == left[4*push_vc +: 4]);
    wire       push_one     = (entered[4*push_vc +: 4] == left_plus[4*push_vc +: 4]);
    wire       push_ready   = (push_enter ^ push_leave) ? (push_leave & push_one) : push_none;

    // New marker goes to the first free slot after the collapse
    reg [ENTRIES-1:0] kept_valid;
    reg [ENTRIES-1:0] push_here;

    always @(*) begin
        for (k = 0; k < ENTRIES; k = k + 1)
            kept_valid[k] = shift[k] ? valid_above[k] : valid[k];
        push_here[0] = push & ~full & ~kept_valid[0];
        for (k = 1; k < ENTRIES; k = k + 1)
            push_here[k] = push & ~full & ~kept_valid[k] & kept_valid[k-1];
    end

    // Entry registers
    genvar i;
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : entry
            reg        valid_q;
            reg        frame_end_q;
            reg [1:0]  vc_q;
            reg [15:0] frame_number_q;
            reg [3:0]  target_q;
            reg        eligible_q;

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid_q    <= 1'b0;
                    eligible_q <= 1'b0;
                end else begin
                    valid_q    <= push_here[i] | kept_valid[i];
                    eligible_q <= push_here[i] ? push_ready : (shift[i] ? ready_above[i] : ready[i]);
                end
            end

            wire payload_clk;

            // The gate opens while the queue holds a marker or one arrives,
            // so that its enable comes straight from registers. Taken from
            // the push and pop, it missed the gate's setup after the clock
            // tree. Entries that neither load nor move keep their value
            // through the select below.
            csirx_clock_gate u_gate (
                .clk          (clk),
                .enable       (arrival | valid[0]),
                .reset_active (~rst_n),
                .scan_en      (scan_en),
                .gated_clk    (payload_clk)
            );

            always @(posedge payload_clk) begin
                if (push_here[i]) begin
                    frame_end_q    <= push_frame_end;
                    vc_q           <= push_vc;
                    frame_number_q <= push_frame_number;
                    target_q       <= push_target;
                end else if (shift[i]) begin
                    frame_end_q    <= end_above[i];
                    vc_q           <= vc_above[2*i +: 2];
                    frame_number_q <= number_above[16*i +: 16];
                    target_q       <= target_above[4*i +: 4];
                end
            end

            // Eligibility of this entry after the cycle, wherever it moves
            wire leave_here = leave_onehot[vc_q];
            wire match_now  = (left[4*vc_q +: 4] == target_q);
            wire match_next = (left_plus[4*vc_q +: 4] == target_q);

            assign ready[i] = valid_q & (leave_here ? match_next : match_now);

            assign valid[i]                 = valid_q;
            assign eligible[i]              = eligible_q;
            assign frame_end[i]             = frame_end_q;
            assign vc[2*i +: 2]             = vc_q;
            assign frame_number[16*i +: 16] = frame_number_q;

            // Each entry's target also feeds the collapse of the entry below.
            if (i > 0) begin : below
                assign target_above[4*i-4 +: 4] = target_q;
            end

            // This entry waits ahead of the next line to start on its VC.
            assign holds[i] = valid_q & (started_next[4*vc_q +: 4] == target_q);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // VCs whose next line must wait for a marker
    // ------------------------------------------------------------------------

    // A line may not start while a marker that arrived before it is still in
    // the partition. Such a marker's target equals the started count of its
    // VC. An entry popped in this cycle still holds its VC for one more
    // cycle, which the stream marker register covers anyway.
    wire       push_holds = push & ~full & (started_next[4*push_vc +: 4] == push_target);
    reg  [3:0] held_next;

    always @(*) begin
        held_next = {4{push_holds}} & (4'b0001 << push_vc);
        for (k = 0; k < ENTRIES; k = k + 1)
            held_next = held_next | ({4{holds[k]}} & (4'b0001 << vc[2*k +: 2]));
    end

    always @(posedge clk) begin
        if (!rst_n)
            vc_held <= 4'd0;
        else
            vc_held <= held_next;
    end

endmodule
