// ============================================================================
// csirx_payload_crc.v: payload CRC-16, one to six bytes a cycle
// ============================================================================

module csirx_payload_crc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        crc_init,
    input  wire        word_valid,
    input  wire [2:0]  word_bytes,
    input  wire [47:0] word_data,
    output reg  [15:0] crc_value
);

    // ------------------------------------------------------------------------
    // CRC-16 x^16 + x^12 + x^5 + 1, data least significant bit first
    // ------------------------------------------------------------------------

    function [15:0] crc_bits;
        input [15:0]  state;
        input [47:0]  data;
        input integer count;
        integer       bit_index;
        reg   [15:0]  value;
        begin
            value = state;
            for (bit_index = 0; bit_index < count; bit_index = bit_index + 1) begin
                value = (value >> 1) ^ ({16{value[0] ^ data[bit_index]}} & 16'h8408);
            end
            crc_bits = value;
        end
    endfunction

    // Taps of every output bit over the data, from a zero state
    function [767:0] data_matrix;
        input integer count;
        integer       column;
        integer       out_bit;
        reg   [15:0]  value;
        begin
            for (column = 0; column < 48; column = column + 1) begin
                value = crc_bits(16'd0, 48'd1 << column, count);
                for (out_bit = 0; out_bit < 16; out_bit = out_bit + 1) begin
                    data_matrix[48*out_bit + column] = value[out_bit];
                end
            end
        end
    endfunction

    // Taps of every output bit over the state, after a number of zero bytes
    function [255:0] state_matrix;
        input integer bytes;
        integer       column;
        integer       out_bit;
        reg   [15:0]  value;
        begin
            for (column = 0; column < 16; column = column + 1) begin
                value = crc_bits(16'd1 << column, 48'd0, 8 * bytes);
                for (out_bit = 0; out_bit < 16; out_bit = out_bit + 1) begin
                    state_matrix[16*out_bit + column] = value[out_bit];
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Data term, one stage ahead of the state loop
    // ------------------------------------------------------------------------

    // The valid bytes are moved to the top of the six-byte window. Leading
    // zero bytes leave a zero state unchanged, so one six-byte network gives
    // the term for every byte count.
    reg [47:0] aligned;

    always @(*) begin
        case (word_bytes)
            3'd1:    aligned = {word_data[7:0],  40'd0};
            3'd2:    aligned = {word_data[15:0], 32'd0};
            3'd3:    aligned = {word_data[23:0], 24'd0};
            3'd4:    aligned = {word_data[31:0], 16'd0};
            3'd5:    aligned = {word_data[39:0], 8'd0};
            default: aligned = word_data;
        endcase
    end

    localparam [767:0] DATA_TAPS = data_matrix(48);

    wire [15:0] term_next;

    genvar out_bit;
    generate
        for (out_bit = 0; out_bit < 16; out_bit = out_bit + 1) begin : g_term
            assign term_next[out_bit] = ^(aligned & DATA_TAPS[48*out_bit +: 48]);
        end
    endgenerate

    reg [15:0] term;
    reg [2:0]  term_bytes;
    reg        term_valid;
    wire       term_clk;

    csirx_clock_gate u_term_gate (
        .clk          (clk),
        .enable       (word_valid),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (term_clk)
    );

    always @(posedge term_clk) begin
        term       <= term_next;
        term_bytes <= word_bytes;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= word_valid;
        end
    end

    // ------------------------------------------------------------------------
    // State loop
    // ------------------------------------------------------------------------

    wire [95:0] advanced;

    genvar bytes;
    generate
        for (bytes = 1; bytes <= 6; bytes = bytes + 1) begin : g_advance
            localparam [255:0] STATE_TAPS = state_matrix(bytes);

            for (out_bit = 0; out_bit < 16; out_bit = out_bit + 1) begin : g_bit
                assign advanced[16*(bytes-1) + out_bit] = ^(crc_value & STATE_TAPS[16*out_bit +: 16]);
            end
        end
    endgenerate

    reg [15:0] advanced_select;

    always @(*) begin
        case (term_bytes)
            3'd1:    advanced_select = advanced[15:0];
            3'd2:    advanced_select = advanced[31:16];
            3'd3:    advanced_select = advanced[47:32];
            3'd4:    advanced_select = advanced[63:48];
            3'd5:    advanced_select = advanced[79:64];
            default: advanced_select = advanced[95:80];
        endcase
    end

    wire state_clk;

    csirx_clock_gate u_state_gate (
        .clk          (clk),
        .enable       (crc_init | term_valid),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (state_clk)
    );

    always @(posedge state_clk) begin
        if (crc_init) begin
            crc_value <= 16'hFFFF;
        end else begin
            crc_value <= advanced_select ^ term;
        end
    end

    always @(posedge clk) begin
        if (rst_n) assert (!(crc_init && term_valid));
    end

endmodule
