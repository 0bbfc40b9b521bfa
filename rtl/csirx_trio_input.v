// ============================================================================
// csirx_trio_input.v: trio word input registers
// ============================================================================

module csirx_trio_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        port_enable,
    input  wire [15:0] trio0_data,
    input  wire        trio0_valid,
    input  wire        trio0_sync,
    input  wire [15:0] trio1_data,
    input  wire        trio1_valid,
    input  wire        trio1_sync,
    input  wire [15:0] trio2_data,
    input  wire        trio2_valid,
    input  wire        trio2_sync,
    output reg  [47:0] word_data,
    output reg  [2:0]  word_valid,
    output reg  [2:0]  word_sync,
    output reg         word_enable
);

    // Pin registers
    always @(posedge clk) begin
        word_data <= {trio2_data, trio1_data, trio0_data};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid  <= 3'b000;
            word_sync   <= 3'b000;
            word_enable <= 1'b0;
        end else begin
            word_valid  <= {trio2_valid, trio1_valid, trio0_valid} & {3{port_enable}};
            word_sync   <= {trio2_sync, trio1_sync, trio0_sync};
            word_enable <= port_enable;
        end
    end

endmodule
