// ============================================================================
// csirx_bank.v: line buffer bank with write holding register
// ============================================================================

module csirx_bank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         read_enable,
    input  wire [7:0]   read_row,
    input  wire         write_enable,
    input  wire [7:0]   write_row,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    // Macro pin registers
    reg         ram_enable;
    reg         ram_write;
    reg [7:0]   ram_row;
    reg [127:0] ram_data;

    // Holding register state (the data waits in ram_data)
    reg         hold_full;
    reg [7:0]   hold_row;

    // A read wins the macro, and the refused write is held
    wire hold_load = write_enable & read_enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write  <= 1'b0;
            hold_full  <= 1'b0;
        end else begin
            ram_enable <= read_enable | hold_full | write_enable;
            ram_write  <= ~read_enable & (hold_full | write_enable);
            hold_full  <= hold_load | (hold_full & read_enable);
        end
    end

    always @(posedge clk) begin
        if (read_enable)
            ram_row <= read_row;
        else if (hold_full)
            ram_row <= hold_row;
        else if (write_enable)
            ram_row <= write_row;
    end

    always @(posedge clk) begin
        if (hold_load)
            hold_row <= write_row;
    end

    // Write data register
    wire data_clk;

    csirx_clock_gate u_data_gate (
        .clk          (clk),
        .enable       (write_enable),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (data_clk)
    );

    always @(posedge data_clk) begin
        ram_data <= write_data;
    end

    // A new write while one is held would overwrite the held word.
    always @(posedge clk) begin
        if (rst_n)
            assert (!(hold_full && write_enable));
    end

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (ram_enable),
        .we_in   (ram_write),
        .addr_in (ram_row),
        .wd_in   (ram_data),
        .rd_out  (read_data)
    );

endmodule
