// ============================================================================
// csirx_output_skid.v: output register with skid entry and event pulses
// ============================================================================

module csirx_output_skid (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [151:0] in_beat,
    output reg          in_accept,

    output reg          out_valid,
    output reg  [151:0] out_beat,
    input  wire         out_ready,

    output reg          line_sent,
    output reg          frame_sent
);

    localparam FRAME_START = 136;
    localparam LINE_END    = 139;

    reg          skid_valid;
    reg  [151:0] skid_beat;
    wire         out_clock;
    wire         skid_clock;

    // out_ready only enables registers: the crossbar sees in_accept, which
    // is low whenever the skid entry is full.
    wire out_load        = !out_valid || out_ready;
    wire skid_valid_next = out_load ? 1'b0 : (skid_valid || in_valid);

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
            in_accept  <= 1'b0;
            line_sent  <= 1'b0;
            frame_sent <= 1'b0;
        end else begin
            if (out_load)
                out_valid <= skid_valid || in_valid;
            skid_valid <= skid_valid_next;
            in_accept  <= !skid_valid_next;
            line_sent  <= out_valid && out_ready && out_beat[LINE_END];
            frame_sent <= out_valid && out_ready && out_beat[FRAME_START];
        end
    end

    csirx_clock_gate u_out_gate (
        .clk          (clk),
        .enable       (out_load),
        .reset_active (!rst_n),
        .scan_en      (scan_en),
        .gated_clk    (out_clock)
    );

    always @(posedge out_clock) begin
        out_beat <= skid_valid ? skid_beat : in_beat;
    end

    csirx_clock_gate u_skid_gate (
        .clk          (clk),
        .enable       (!skid_valid),
        .reset_active (!rst_n),
        .scan_en      (scan_en),
        .gated_clk    (skid_clock)
    );

    always @(posedge skid_clock) begin
        skid_beat <= in_beat;
    end

    always @(posedge clk) begin
        if (rst_n)
            assert (!(in_valid && !in_accept));
    end

endmodule
