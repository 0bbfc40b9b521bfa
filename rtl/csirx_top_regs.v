// ============================================================================
// csirx_top_regs.v: top registers, routes and output counters
// ============================================================================

module csirx_top_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         scan_en,

    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data,

    output wire [71:0]  route,
    input  wire [5:0]   route_drop,
    input  wire [3:0]   line_sent,
    input  wire [3:0]   frame_sent
);

    localparam [31:0] TOP_ID = 32'h43540001;

    localparam [9:0] OFFSET_TOP_ID      = 10'h000;
    localparam [9:0] OFFSET_ROUTE       = 10'h001;
    localparam [9:0] OFFSET_ROUTE_DROPS = 10'h007;
    localparam [9:0] OFFSET_OUT_COUNTER = 10'h008;

    // ========================================================================
    // Ring node and handshake
    // ========================================================================

    wire        access_request;
    wire        access_write;
    wire [9:0]  access_address;
    wire [31:0] access_wdata;
    wire        access_done;
    wire [31:0] access_rdata;
    wire        access_error;

    wire        core_access;
    wire        core_write;
    wire [9:0]  core_address;
    // Only the defined register bits of the write data are stored.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] core_wdata;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [31:0] core_rdata;
    wire        core_error;

    csirx_ring_node u_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .access_request (access_request),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_rdata   (access_rdata),
        .access_error   (access_error)
    );

    csirx_reg_handshake u_handshake (
        .clk          (clk),
        .rst_n        (rst_n),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .scan_en      (scan_en),
        .ring_request (access_request),
        .ring_write   (access_write),
        .ring_address (access_address),
        .ring_wdata   (access_wdata),
        .ring_done    (access_done),
        .ring_rdata   (access_rdata),
        .ring_error   (access_error),
        .core_access  (core_access),
        .core_write   (core_write),
        .core_address (core_address),
        .core_wdata   (core_wdata),
        .core_rdata   (core_rdata),
        .core_error   (core_error)
    );

    wire write_strobe = core_access && core_write;

    // ========================================================================
    // Routes
    // ========================================================================

    // Three bits per VC, enable and output, taken from each nibble of the
    // register. Port P starts on output P mod 4.
    genvar port;
    generate
        for (port = 0; port < 6; port = port + 1) begin : gen_route
            localparam [9:0]  OFFSET = OFFSET_ROUTE + port;
            localparam [2:0]  RESET  = 3'd4 + (port % 4);

            reg  [11:0] value;
            wire        route_clock;

            csirx_clock_gate u_gate (
                .clk          (clk),
                .enable       (write_strobe && (core_address == OFFSET)),
                .reset_active (!rst_n),
                .scan_en      (scan_en),
                .gated_clk    (route_clock)
            );

            always @(posedge route_clock) begin
                if (!rst_n)
                    value <= {RESET, RESET, RESET, RESET};
                else
                    value <= {core_wdata[14:12], core_wdata[10:8],
                              core_wdata[6:4],   core_wdata[2:0]};
            end

            assign route[12*port +: 12] = value;
        end
    endgenerate

    // ========================================================================
    // Route drop counter
    // ========================================================================

    reg  [5:0]  drop_pulse;
    reg  [15:0] route_drops;
    wire        drops_clock;

    always @(posedge clk) begin
        if (!rst_n)
            drop_pulse <= 6'd0;
        else
            drop_pulse <= route_drop;
    end

    // Up to six beats are dropped in one cycle.
    wire [2:0]  drop_count = {2'd0, drop_pulse[0]} + {2'd0, drop_pulse[1]} +
                             {2'd0, drop_pulse[2]} + {2'd0, drop_pulse[3]} +
                             {2'd0, drop_pulse[4]} + {2'd0, drop_pulse[5]};
    wire [16:0] drops_sum  = {1'b0, route_drops} + {14'd0, drop_count};
    wire        drops_clear = write_strobe && (core_address == OFFSET_ROUTE_DROPS);
    wire        drops_advance = (drop_pulse != 6'd0) && !(&route_drops);

    csirx_clock_gate u_drops_gate (
        .clk          (clk),
        .enable       (drops_clear || drops_advance),
        .reset_active (!rst_n),
        .scan_en      (scan_en),
        .gated_clk    (drops_clock)
    );

    always @(posedge drops_clock) begin
        if (!rst_n || drops_clear)
            route_drops <= 16'd0;
        else if (drops_sum[16])
            route_drops <= 16'hFFFF;
        else
            route_drops <= drops_sum[15:0];
    end

    // ========================================================================
    // Output counters
    // ========================================================================

    // Counter 2N counts lines of output N, counter 2N+1 its frames.
    wire [7:0]   counter_event = {frame_sent[3], line_sent[3], frame_sent[2], line_sent[2],
                                  frame_sent[1], line_sent[1], frame_sent[0], line_sent[0]};
    wire [255:0] counter_values;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : gen_counter
            localparam [9:0] OFFSET = OFFSET_OUT_COUNTER + index;

            reg  [31:0] value;
            wire        clear = write_strobe && (core_address == OFFSET);
            wire        counter_clock;

            csirx_clock_gate u_gate (
                .clk          (clk),
                .enable       (clear || counter_event[index]),
                .reset_active (!rst_n),
                .scan_en      (scan_en),
                .gated_clk    (counter_clock)
            );

            always @(posedge counter_clock) begin
                if (!rst_n || clear)
                    value <= 32'd0;
                else
                    value <= value + 32'd1;
            end

            assign counter_values[32*index +: 32] = value;
        end
    endgenerate

    // ========================================================================
    // Read data and access errors
    // ========================================================================

    reg read_error;

    always @(*) begin
        core_rdata = 32'd0;
        read_error = 1'b0;
        case (core_address)
            10'h000: core_rdata = TOP_ID;
            10'h001: core_rdata = route_word(route[11:0]);
            10'h002: core_rdata = route_word(route[23:12]);
            10'h003: core_rdata = route_word(route[35:24]);
            10'h004: core_rdata = route_word(route[47:36]);
            10'h005: core_rdata = route_word(route[59:48]);
            10'h006: core_rdata = route_word(route[71:60]);
            10'h007: core_rdata = {16'd0, route_drops};
            10'h008: core_rdata = counter_values[31:0];
            10'h009: core_rdata = counter_values[63:32];
            10'h00A: core_rdata = counter_values[95:64];
            10'h00B: core_rdata = counter_values[127:96];
            10'h00C: core_rdata = counter_values[159:128];
            10'h00D: core_rdata = counter_values[191:160];
            10'h00E: core_rdata = counter_values[223:192];
            10'h00F: core_rdata = counter_values[255:224];
            default: read_error = 1'b1;
        endcase
    end

    assign core_error = read_error || (core_write && (core_address == OFFSET_TOP_ID));

    function [31:0] route_word;
        input [11:0] value;
        begin
            route_word = {16'd0, 1'b0, value[11:9], 1'b0, value[8:6],
                          1'b0, value[5:3], 1'b0, value[2:0]};
        end
    endfunction

endmodule
