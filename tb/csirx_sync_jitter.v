// ============================================================================
// csirx_sync_jitter.v: synchronizer bench model, random settling edge
// ============================================================================

module csirx_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] async_in,
    output wire [WIDTH-1:0] sync_out
);

    // A first stage that samples a changing input may resolve to the old
    // value, here at most once per change, so every change reaches the
    // output two or three edges after it arrives.
    reg [WIDTH-1:0] sync_stage1;
    reg [WIDTH-1:0] sync_stage2;
    reg [WIDTH-1:0] held = {WIDTH{1'b0}};

    integer seed;

    // Seed
    // All processes share one generator in Verilator, so the instances
    // draw from one stream and their delays do not repeat one another.
    // Seed 0 gives the plain two-flop synchronizer. The stages read the
    // seed for it, which also keeps the seeding call from being removed
    // as dead code.
    initial begin
        if (!$value$plusargs("jitter_seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
    end

    // Stages
    always @(posedge clk) begin
        for (int i = 0; i < WIDTH; i++) begin
            if (seed != 0 && async_in[i] !== sync_stage1[i] && !held[i] && $urandom % 2 == 1) begin
                held[i] <= 1'b1;
            end else begin
                sync_stage1[i] <= async_in[i];
                held[i]        <= 1'b0;
            end
        end
        sync_stage2 <= sync_stage1;
    end

    assign sync_out = sync_stage2;

endmodule
