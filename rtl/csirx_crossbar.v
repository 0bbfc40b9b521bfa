// ============================================================================
// csirx_crossbar.v: six-input, four-output beat crossbar
// ============================================================================

module csirx_crossbar (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [5:0]   head_valid,
    input  wire [893:0] head_beat,
    input  wire [23:0]  head_target,
    input  wire [5:0]   head_marker,
    output wire [5:0]   head_take,
    output wire [5:0]   head_drop,

    input  wire [3:0]   output_accept,
    output wire [3:0]   output_valid,
    output wire [607:0] output_beat
);

    // Input beats are 149 bits wide; the output beat adds the source port
    // in bits 151:149. head_target is one-hot and 0 for an empty head.
    localparam BEAT = 149;

    wire [23:0] grant_all;

    genvar input_index;
    generate
        for (input_index = 0; input_index < 6; input_index = input_index + 1) begin : gen_input
            assign head_drop[input_index] = head_valid[input_index] &&
                                            (head_target[4*input_index +: 4] == 4'd0);
            assign head_take[input_index] = head_drop[input_index]     ||
                                            grant_all[input_index]      ||
                                            grant_all[6 + input_index]  ||
                                            grant_all[12 + input_index] ||
                                            grant_all[18 + input_index];
        end
    endgenerate

    // ========================================================================
    // Per-output arbitration and select
    // ========================================================================

    // Markers and data beats are arbitrated in parallel, each round-robin
    // with its own mask, and the marker grant wins when any marker waits.
    // A mask holds the inputs above the last one granted.
    genvar output_index;
    generate
        for (output_index = 0; output_index < 4; output_index = output_index + 1) begin : gen_output
            reg  [5:0]      marker_mask;
            reg  [5:0]      data_mask;
            reg  [5:0]      request;
            reg  [BEAT-1:0] selected;
            reg  [2:0]      source;

            wire [5:0] marker_request = request & head_marker;
            wire       marker_first   = (marker_request != 6'd0);
            wire [5:0] marker_masked  = marker_request & marker_mask;
            wire [5:0] data_masked    = request & data_mask;
            wire [5:0] marker_grant   = (marker_masked != 6'd0) ? lowest(marker_masked) :
                                                                  lowest(marker_request);
            wire [5:0] data_grant     = (data_masked != 6'd0)   ? lowest(data_masked) :
                                                                  lowest(request);
            wire [5:0] grant          = marker_first ? marker_grant : data_grant;

            always @(*) begin : request_logic
                integer index;
                for (index = 0; index < 6; index = index + 1)
                    request[index] = head_target[4*index + output_index] &&
                                     output_accept[output_index];
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    marker_mask <= 6'd0;
                    data_mask   <= 6'd0;
                end else if (request != 6'd0) begin
                    if (marker_first)
                        marker_mask <= above(grant);
                    else
                        data_mask   <= above(grant);
                end
            end

            // AND-OR select on the one-hot grant
            always @(*) begin : select_logic
                integer index;
                selected = {BEAT{1'b0}};
                source   = 3'd0;
                for (index = 0; index < 6; index = index + 1) begin
                    selected = selected | ({BEAT{grant[index]}} & head_beat[BEAT*index +: BEAT]);
                    source   = source   | ({3{grant[index]}}    & index[2:0]);
                end
            end

            assign grant_all[6*output_index +: 6]       = grant;
            assign output_valid[output_index]           = (request != 6'd0);
            assign output_beat[152*output_index +: 152] = {source, selected};
        end
    endgenerate

    // ========================================================================
    // Functions
    // ========================================================================

    // Lowest set bit
    function [5:0] lowest;
        input [5:0] value;
        integer index;
        begin
            lowest[0] = value[0];
            for (index = 1; index < 6; index = index + 1)
                lowest[index] = value[index] && ((value & ((6'd1 << index) - 6'd1)) == 6'd0);
        end
    endfunction

    // Bits above a one-hot value
    function [5:0] above;
        input [5:0] value;
        integer index;
        begin
            above[0] = 1'b0;
            for (index = 1; index < 6; index = index + 1)
                above[index] = ((value & ((6'd1 << index) - 6'd1)) != 6'd0);
        end
    endfunction

endmodule
