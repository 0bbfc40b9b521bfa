// ============================================================================
// csirx_clock_gate.v: integrated clock gate wrapper
// ============================================================================

module csirx_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire reset_active,
    input  wire scan_en,
    output wire gated_clk
);

    // The gate is held open during reset so that gated registers see the
    // clock edges of their synchronous reset.
    wire open = enable | reset_active;

    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (open),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
