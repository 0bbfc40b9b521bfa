// ============================================================================
// csirx_port_regs.v: partition registers, ring node and counters
// ============================================================================

module csirx_port_regs #(
    parameter PIXELS_PER_CYCLE = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        scan_en,

    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,

    output reg         port_enable,
    output wire [31:0] dt_enable,

    input  wire [3:0]  lost_flags,
    input  wire        event_packet,
    input  wire        event_header_error,
    input  wire        event_crc_error,
    input  wire        event_abort,
    input  wire        event_vc_drop,
    input  wire        event_type_drop,
    input  wire        event_short_drop,
    input  wire        event_line_overflow,
    input  wire        event_marker_drop,
    input  wire        event_line_sent,
    input  wire        event_frame_sent
);

    localparam [31:0] PORT_ID = 32'h43520000 + PIXELS_PER_CYCLE;

    localparam [9:0] OFFSET_PORT_ID   = 10'h000;
    localparam [9:0] OFFSET_PORT_CTRL = 10'h001;
    localparam [9:0] OFFSET_DT_ENABLE = 10'h002;
    localparam [9:0] OFFSET_STATUS    = 10'h003;
    localparam [9:0] OFFSET_COUNTER   = 10'h004;

    localparam COUNTERS = 11;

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
    // Control registers
    // ========================================================================

    reg  [19:0] dt_enable_bits;
    wire        dt_enable_write = write_strobe && (core_address == OFFSET_DT_ENABLE);
    wire        dt_enable_clock;

    always @(posedge clk) begin
        if (!rst_n)
            port_enable <= 1'b1;
        else if (write_strobe && (core_address == OFFSET_PORT_CTRL))
            port_enable <= core_wdata[0];
    end

    csirx_clock_gate u_dt_enable_gate (
        .clk          (clk),
        .enable       (dt_enable_write),
        .reset_active (!rst_n),
        .scan_en      (scan_en),
        .gated_clk    (dt_enable_clock)
    );

    always @(posedge dt_enable_clock) begin
        if (!rst_n) begin
            dt_enable_bits <= 20'hFFFFF;
        end else begin
            dt_enable_bits[4:0]   <= core_wdata[4:0];
            dt_enable_bits[9:5]   <= core_wdata[12:8];
            dt_enable_bits[14:10] <= core_wdata[20:16];
            dt_enable_bits[19:15] <= core_wdata[28:24];
        end
    end

    assign dt_enable = {3'd0, dt_enable_bits[19:15], 3'd0, dt_enable_bits[14:10],
                        3'd0, dt_enable_bits[9:5],   3'd0, dt_enable_bits[4:0]};

    // ========================================================================
    // Events, sticky status and counters
    // ========================================================================

    reg  [COUNTERS-1:0] event_pulse;
    reg  [4:0]          sticky;
    wire [COUNTERS*16-1:0] counter_values;

    wire status_write = write_strobe && (core_address == OFFSET_STATUS);

    // Events are registered here, close to the counters.
    always @(posedge clk) begin
        if (!rst_n)
            event_pulse <= {COUNTERS{1'b0}};
        else
            event_pulse <= {event_frame_sent,    event_line_sent,
                            event_short_drop,    event_type_drop,
                            event_vc_drop,       event_marker_drop,
                            event_line_overflow, event_abort,
                            event_crc_error,     event_header_error,
                            event_packet};
    end

    // Header error, CRC error, abort, line overflow, marker drop
    wire [4:0] sticky_set = {event_pulse[5], event_pulse[4], event_pulse[3],
                             event_pulse[2], event_pulse[1]};

    always @(posedge clk) begin
        if (!rst_n)
            sticky <= 5'd0;
        else if (status_write)
            sticky <= (sticky & ~core_wdata[12:8]) | sticky_set;
        else
            sticky <= sticky | sticky_set;
    end

    genvar index;
    generate
        for (index = 0; index < COUNTERS; index = index + 1) begin : gen_counter
            localparam [9:0] OFFSET = OFFSET_COUNTER + index;

            reg  [15:0] value;
            wire        clear   = write_strobe && (core_address == OFFSET);
            wire        advance = event_pulse[index] && !(&value);
            wire        counter_clock;

            csirx_clock_gate u_gate (
                .clk          (clk),
                .enable       (clear || advance),
                .reset_active (!rst_n),
                .scan_en      (scan_en),
                .gated_clk    (counter_clock)
            );

            always @(posedge counter_clock) begin
                if (!rst_n || clear)
                    value <= 16'd0;
                else
                    value <= value + 16'd1;
            end

            assign counter_values[16*index +: 16] = value;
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
            OFFSET_PORT_ID:   core_rdata = PORT_ID;
            OFFSET_PORT_CTRL: core_rdata = {31'd0, port_enable};
            OFFSET_DT_ENABLE: core_rdata = dt_enable;
            OFFSET_STATUS:    core_rdata = {19'd0, sticky, 4'd0, lost_flags};
            10'h004:          core_rdata = {16'd0, counter_values[15:0]};
            10'h005:          core_rdata = {16'd0, counter_values[31:16]};
            10'h006:          core_rdata = {16'd0, counter_values[47:32]};
            10'h007:          core_rdata = {16'd0, counter_values[63:48]};
            10'h008:          core_rdata = {16'd0, counter_values[79:64]};
            10'h009:          core_rdata = {16'd0, counter_values[95:80]};
            10'h00A:          core_rdata = {16'd0, counter_values[111:96]};
            10'h00B:          core_rdata = {16'd0, counter_values[127:112]};
            10'h00C:          core_rdata = {16'd0, counter_values[143:128]};
            10'h00D:          core_rdata = {16'd0, counter_values[159:144]};
            10'h00E:          core_rdata = {16'd0, counter_values[175:160]};
            default:          read_error = 1'b1;
        endcase
    end

    assign core_error = read_error || (core_write && (core_address == OFFSET_PORT_ID));

endmodule
