// ============================================================================
// csirx_header_check.v: packet header CRC check and vote
// ============================================================================

module csirx_header_check (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        merge_valid,
    input  wire [2:0]  merge_index,
    input  wire [47:0] merge_data,
    output wire        header_accept,
    output wire [3:0]  header_vc,
    output wire [5:0]  header_dt,
    output wire [15:0] header_wc
);

    // ------------------------------------------------------------------------
    // CRC-16 x^16 + x^12 + x^5 + 1, data least significant bit first
    // ------------------------------------------------------------------------

    function [15:0] crc_word;
        input [15:0]  state;
        input [15:0]  data;
        input integer count;
        integer       bit_index;
        reg   [15:0]  value;
        begin
            value = state;
            for (bit_index = 0; bit_index < count; bit_index = bit_index + 1) begin
                value = (value >> 1) ^ ({16{value[0] ^ data[bit_index]}} & 16'h8408);
            end
            crc_word = value;
        end
    endfunction

    // Taps of every output bit over {state, data}, 32 columns per bit
    function [511:0] crc_matrix;
        input integer count;
        integer       column;
        integer       out_bit;
        reg   [31:0]  unit;
        reg   [15:0]  value;
        begin
            for (column = 0; column < 32; column = column + 1) begin
                unit  = 32'd1 << column;
                value = crc_word(unit[31:16], unit[15:0], count);
                for (out_bit = 0; out_bit < 16; out_bit = out_bit + 1) begin
                    crc_matrix[32*out_bit + column] = value[out_bit];
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Per-trio CRC of the two header copies
    // ------------------------------------------------------------------------

    wire first_copy_id  = merge_valid & (merge_index == 3'd0);
    wire first_copy_wc  = merge_valid & (merge_index == 3'd1);
    wire first_copy_crc = merge_valid & (merge_index == 3'd2);
    wire second_copy_id = merge_valid & (merge_index == 3'd3);
    wire second_copy_wc = merge_valid & (merge_index == 3'd4);
    wire crc_seed       = (merge_index == 3'd0) | (merge_index == 3'd3);
    wire crc_load       = first_copy_id | first_copy_wc | second_copy_id | second_copy_wc;

    reg  [47:0] crc_state;
    wire [47:0] crc_next;
    wire [2:0]  crc_match;
    reg  [2:0]  first_good;

    localparam [511:0] CRC_TAPS = crc_matrix(16);

    genvar trio;
    genvar out_bit;
    generate
        for (trio = 0; trio < 3; trio = trio + 1) begin : g_trio
            wire [15:0] word     = merge_data[16*trio +: 16];
            wire [15:0] state    = crc_state[16*trio +: 16];
            wire [15:0] state_in = crc_seed ? 16'hFFFF : state;

            for (out_bit = 0; out_bit < 16; out_bit = out_bit + 1) begin : g_bit
                assign crc_next[16*trio + out_bit] = ^({state_in, word} & CRC_TAPS[32*out_bit +: 32]);
            end

            assign crc_match[trio] = (state == word);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Copy registers
    // ------------------------------------------------------------------------

    wire crc_clk;
    wire first_id_clk;
    wire first_wc_clk;
    wire second_id_clk;
    wire second_wc_clk;

    csirx_clock_gate u_crc_gate (
        .clk          (clk),
        .enable       (crc_load),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (crc_clk)
    );

    csirx_clock_gate u_first_id_gate (
        .clk          (clk),
        .enable       (first_copy_id),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (first_id_clk)
    );

    csirx_clock_gate u_first_wc_gate (
        .clk          (clk),
        .enable       (first_copy_wc),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (first_wc_clk)
    );

    csirx_clock_gate u_second_id_gate (
        .clk          (clk),
        .enable       (second_copy_id),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (second_id_clk)
    );

    csirx_clock_gate u_second_wc_gate (
        .clk          (clk),
        .enable       (second_copy_wc),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (second_wc_clk)
    );

    // Data ID and VCX are word bits 9:0. Bits 15:10 are reserved and only
    // enter the CRC.
    reg [29:0] first_id;
    reg [47:0] first_wc;
    reg [29:0] second_id;
    reg [47:0] second_wc;

    always @(posedge crc_clk) begin
        crc_state <= crc_next;
    end

    always @(posedge first_id_clk) begin
        first_id <= {merge_data[41:32], merge_data[25:16], merge_data[9:0]};
    end

    always @(posedge first_wc_clk) begin
        first_wc <= merge_data;
    end

    always @(posedge second_id_clk) begin
        second_id <= {merge_data[41:32], merge_data[25:16], merge_data[9:0]};
    end

    always @(posedge second_wc_clk) begin
        second_wc <= merge_data;
    end

    always @(posedge clk) begin
        if (first_copy_crc) begin
            first_good <= crc_match;
        end
    end

    // ------------------------------------------------------------------------
    // Vote
    // ------------------------------------------------------------------------

    // Copies 0..2 are the first copies of trios 0..2, copies 3..5 the second.
    // Valid while the sixth header word is in the merge register.
    wire [5:0] good = {crc_match, first_good};

    wire [25:0] copy_field [0:5];

    assign copy_field[0] = {first_wc[15:0],   first_id[9:0]};
    assign copy_field[1] = {first_wc[31:16],  first_id[19:10]};
    assign copy_field[2] = {first_wc[47:32],  first_id[29:20]};
    assign copy_field[3] = {second_wc[15:0],  second_id[9:0]};
    assign copy_field[4] = {second_wc[31:16], second_id[19:10]};
    assign copy_field[5] = {second_wc[47:32], second_id[29:20]};

    // Every field bit must read the same in every good copy.
    wire [25:0] good_ones;
    wire [25:0] good_zeros;

    genvar field_bit;
    generate
        for (field_bit = 0; field_bit < 26; field_bit = field_bit + 1) begin : g_vote
            wire [5:0] column = {copy_field[5][field_bit], copy_field[4][field_bit],
                                 copy_field[3][field_bit], copy_field[2][field_bit],
                                 copy_field[1][field_bit], copy_field[0][field_bit]};
            assign good_ones[field_bit]  = |(good & column);
            assign good_zeros[field_bit] = |(good & ~column);
        end
    endgenerate

    assign header_accept = (|good) & ~(|(good_ones & good_zeros));
    assign header_wc     = good_ones[25:10];
    assign header_vc     = good_ones[9:6];
    assign header_dt     = good_ones[5:0];

endmodule
