// ============================================================================
// csirx_sync.v: two-flop level synchronizer
// ============================================================================

module csirx_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] async_in,
    output wire [WIDTH-1:0] sync_out
);

    // No reset: the stages settle within two edges, and a reset term on
    // the first stage would gate the foreign signal.
    reg [WIDTH-1:0] sync_stage1;
    reg [WIDTH-1:0] sync_stage2;

    always @(posedge clk) begin
        sync_stage1 <= async_in;
        sync_stage2 <= sync_stage1;
    end

    assign sync_out = sync_stage2;

endmodule
