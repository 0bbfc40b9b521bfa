// ============================================================================
// csirx_crossbar.v: six-input, four-output beat crossbar
// ============================================================================

module csirx_crossbar (
    input  wire         clk,
    input  wire         rst_n,

    // Data heads: one-hot target, 0 when empty, blocked or dropped
    input  wire [881:0] head_beat,
    input  wire [23:0]  head_request,
    output wire [5:0]   head_take,

    // Marker slots, four per input: one-hot target, 0 when not eligible
    input  wire [95:0]  slot_request,
    input  wire [23:0]  slot_frame_end,
    input  wire [23:0]  slot_error,
    input  wire [383:0] slot_number,
    output wire [23:0]  slot_take,

    input  wire [3:0]   output_accept,
    output wire [3:0]   output_valid,
    output wire [607:0] output_beat
);

    // Data beats: data 127:0, keep 135:128, line_start 136, line_end 137,
    // error 138, vc 140:139, dt 146:141. The output beat adds the frame
    // flags and the source port in the layout of the out<N>_ ports.
    localparam BEAT = 147;

    wire [23:0] data_grant_all;
    wire [95:0] slot_grant_all;

    genvar input_index;
    genvar slot_index;
    generate
        for (input_index = 0; input_index < 6; input_index = input_index + 1) begin : gen_input
            assign head_take[input_index] = data_grant_all[input_index]      ||
                                            data_grant_all[6 + input_index]  ||
                                            data_grant_all[12 + input_index] ||
                                            data_grant_all[18 + input_index];
            for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin : gen_slot
                localparam SLOT = 4 * input_index + slot_index;
                assign slot_take[SLOT] = slot_grant_all[SLOT]      ||
                                         slot_grant_all[24 + SLOT] ||
                                         slot_grant_all[48 + SLOT] ||
                                         slot_grant_all[72 + SLOT];
            end
        end
    endgenerate

    // ========================================================================
    // Per-output arbitration and select
    // ========================================================================

    // Markers and data beats are arbitrated in parallel, each round-robin
    // over the inputs with its own mask, and the marker grant wins when any
    // marker waits. A mask holds the inputs above the last one granted.
    // Each input offers its lowest eligible slot for the output, chosen
    // beside the arbitration.
    genvar output_index;
    generate
        for (output_index = 0; output_index < 4; output_index = output_index + 1) begin : gen_output
            reg  [5:0]      marker_mask;
            reg  [5:0]      data_mask;
            reg  [5:0]      data_request;
            reg  [5:0]      marker_request;
            reg  [23:0]     slot_pick;
            reg  [BEAT-1:0] data_selected;
            reg  [2:0]      data_source;
            reg  [23:0]     slot_grant;
            reg  [15:0]     marker_number;
            reg             marker_frame_end;
            reg             marker_error;
            reg  [1:0]      marker_vc;
            reg  [2:0]      marker_source;

            always @(*) begin : request_logic
                integer index;
                reg [3:0] hit;
                for (index = 0; index < 6; index = index + 1) begin
                    hit = {slot_request[16*index + 12 + output_index],
                           slot_request[16*index + 8 + output_index],
                           slot_request[16*index + 4 + output_index],
                           slot_request[16*index + output_index]};
                    slot_pick[4*index +: 4] = hit & ~{hit[2:0] | {hit[1:0], 1'b0} | {hit[0], 2'b00}, 1'b0};
                    data_request[index]     = head_request[4*index + output_index] && output_accept[output_index];
                    marker_request[index]   = (hit != 4'd0) && output_accept[output_index];
                end
            end

            wire       marker_first  = (marker_request != 6'd0);
            wire [5:0] marker_masked = marker_request & marker_mask;
            wire [5:0] data_masked   = data_request & data_mask;
            wire [5:0] marker_grant  = (marker_masked != 6'd0) ? lowest(marker_masked) :
                                                                 lowest(marker_request);
            wire [5:0] data_pick     = (data_masked != 6'd0)   ? lowest(data_masked) :
                                                                 lowest(data_request);
            wire [5:0] data_grant    = marker_first ? 6'd0 : data_pick;

            always @(posedge clk) begin
                if (!rst_n) begin
                    marker_mask <= 6'd0;
                    data_mask   <= 6'd0;
                end else if (marker_first) begin
                    marker_mask <= above(marker_grant);
                end else if (data_request != 6'd0) begin
                    data_mask   <= above(data_grant);
                end
            end

            // AND-OR select on the one-hot grants
            always @(*) begin : select_logic
                integer index;
                integer slot;
                data_selected    = {BEAT{1'b0}};
                data_source      = 3'd0;
                marker_number    = 16'd0;
                marker_frame_end = 1'b0;
                marker_error     = 1'b0;
                marker_vc        = 2'd0;
                marker_source    = 3'd0;
                for (index = 0; index < 6; index = index + 1) begin
                    data_selected = data_selected | ({BEAT{data_grant[index]}} & head_beat[BEAT*index +: BEAT]);
                    data_source   = data_source   | ({3{data_grant[index]}}    & index[2:0]);
                    marker_source = marker_source | ({3{marker_grant[index]}}  & index[2:0]);
                    for (slot = 0; slot < 4; slot = slot + 1) begin
                        slot_grant[4*index + slot] = marker_grant[index] && slot_pick[4*index + slot];
                        marker_number    = marker_number    | ({16{slot_grant[4*index + slot]}} &
                                                               slot_number[16*(4*index + slot) +: 16]);
                        marker_frame_end = marker_frame_end | (slot_grant[4*index + slot] &&
                                                               slot_frame_end[4*index + slot]);
                        marker_error     = marker_error     | (slot_grant[4*index + slot] &&
                                                               slot_error[4*index + slot]);
                        marker_vc        = marker_vc        | ({2{slot_grant[4*index + slot]}} & slot[1:0]);
                    end
                end
            end

            // Marker beat: frame number in data bits 15:0, keep 0, dt 00h or 01h
            wire [151:0] beat = {data_source | marker_source,
                                 data_selected[146:141] | {5'd0, marker_frame_end},
                                 data_selected[140:139] | marker_vc,
                                 data_selected[138] | marker_error,
                                 data_selected[137:136],
                                 marker_frame_end,
                                 marker_first && !marker_frame_end,
                                 data_selected[135:16],
                                 data_selected[15:0] | marker_number};

            assign data_grant_all[6*output_index +: 6]  = data_grant;
            assign slot_grant_all[24*output_index +: 24] = slot_grant;
            assign output_valid[output_index]           = marker_first || (data_request != 6'd0);
            assign output_beat[152*output_index +: 152] = beat;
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
