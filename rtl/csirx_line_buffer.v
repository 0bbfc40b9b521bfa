// ============================================================================
// csirx_line_buffer.v: four-bank pixel line buffer
// ============================================================================

module csirx_line_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         write_valid,
    input  wire [9:0]   write_address,
    input  wire [127:0] write_data,
    input  wire         read_valid,
    input  wire [9:0]   read_address,
    output reg  [127:0] read_data
);

    // Bank decode: word w lives in bank w mod 4, row w div 4
    wire [3:0] write_bank = {4{write_valid}} & (4'b0001 << write_address[1:0]);
    wire [3:0] read_bank  = {4{read_valid}}  & (4'b0001 << read_address[1:0]);

    wire [127:0] bank0_data;
    wire [127:0] bank1_data;
    wire [127:0] bank2_data;
    wire [127:0] bank3_data;

    csirx_bank u_bank0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .read_enable  (read_bank[0]),
        .read_row     (read_address[9:2]),
        .write_enable (write_bank[0]),
        .write_row    (write_address[9:2]),
        .write_data   (write_data),
        .read_data    (bank0_data)
    );

    csirx_bank u_bank1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .read_enable  (read_bank[1]),
        .read_row     (read_address[9:2]),
        .write_enable (write_bank[1]),
        .write_row    (write_address[9:2]),
        .write_data   (write_data),
        .read_data    (bank1_data)
    );

    csirx_bank u_bank2 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .read_enable  (read_bank[2]),
        .read_row     (read_address[9:2]),
        .write_enable (write_bank[2]),
        .write_row    (write_address[9:2]),
        .write_data   (write_data),
        .read_data    (bank2_data)
    );

    csirx_bank u_bank3 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .read_enable  (read_bank[3]),
        .read_row     (read_address[9:2]),
        .write_enable (write_bank[3]),
        .write_row    (write_address[9:2]),
        .write_data   (write_data),
        .read_data    (bank3_data)
    );

    // Read data select, two cycles after the request
    reg [1:0] read_select_pipe;
    reg [1:0] read_select;

    always @(posedge clk) begin
        read_select_pipe <= read_address[1:0];
        read_select      <= read_select_pipe;
    end

    always @(*) begin
        case (read_select)
            2'd0:    read_data = bank0_data;
            2'd1:    read_data = bank1_data;
            2'd2:    read_data = bank2_data;
            default: read_data = bank3_data;
        endcase
    end

endmodule
