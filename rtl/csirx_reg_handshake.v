// ============================================================================
// csirx_reg_handshake.v: register access toggle handshake, ring_clk to clk
// ============================================================================

module csirx_reg_handshake (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        scan_en,

    // Ring side, held stable while ring_request is 1
    input  wire        ring_request,
    input  wire        ring_write,
    input  wire [9:0]  ring_address,
    input  wire [31:0] ring_wdata,
    output wire        ring_done,
    output wire [31:0] ring_rdata,
    output wire        ring_error,

    // Core side
    output wire        core_access,
    output reg         core_write,
    output reg  [9:0]  core_address,
    output reg  [31:0] core_wdata,
    input  wire [31:0] core_rdata,
    input  wire        core_error
);

    // ========================================================================
    // Crossings
    // ========================================================================

    reg         ring_up;
    reg         request_toggle;
    reg         acknowledge_toggle;
    reg         acknowledge_error;
    reg  [31:0] acknowledge_rdata;

    wire        ring_up_core;
    wire        request_sync;
    wire        core_up_ring;
    wire        acknowledge_sync;

    csirx_sync u_ring_state_sync (
        .clk      (clk),
        .async_in (ring_up),
        .sync_out (ring_up_core)
    );

    csirx_sync u_request_sync (
        .clk      (clk),
        .async_in (request_toggle),
        .sync_out (request_sync)
    );

    csirx_sync u_core_state_sync (
        .clk      (ring_clk),
        .async_in (rst_n),
        .sync_out (core_up_ring)
    );

    csirx_sync u_acknowledge_sync (
        .clk      (ring_clk),
        .async_in (acknowledge_toggle),
        .sync_out (acknowledge_sync)
    );

    // ========================================================================
    // Ring side
    // ========================================================================

    reg  [1:0] settle_count;
    reg        launched;

    wire ring_ready  = (settle_count == 2'd3);
    wire busy        = request_toggle ^ acknowledge_sync;
    wire waiting     = ring_rst_n && ring_request && !launched && ring_ready;
    wire launch      = waiting && core_up_ring;
    wire refuse      = waiting && !core_up_ring;
    wire complete    = ring_rst_n && launched && !busy;

    assign ring_done  = complete || refuse;
    assign ring_error = refuse || acknowledge_error;
    assign ring_rdata = acknowledge_rdata;

    // Reset state seen by the core side
    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            ring_up <= 1'b0;
        else
            ring_up <= 1'b1;
    end

    // After a ring reset, acknowledge edges caused by the reset can still be
    // in the synchronizer for three cycles, so no request is launched before.
    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            settle_count <= 2'd0;
        else if (!ring_ready)
            settle_count <= settle_count + 2'd1;
    end

    // The toggle is cleared one cycle after ring_up falls and ring_up rises
    // at least one cycle after that, so the core side is in reset while the
    // change crosses. A core reset leaves the toggle alone: the core side
    // follows it instead, because a short core reset can end before the ring
    // side sees it.
    always @(posedge ring_clk) begin
        if (!ring_up)
            request_toggle <= 1'b0;
        else if (launch)
            request_toggle <= !request_toggle;
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            launched <= 1'b0;
        else if (launch)
            launched <= 1'b1;
        else if (complete)
            launched <= 1'b0;
    end

    always @(posedge ring_clk) begin
        if (ring_rst_n && ring_ready && !launched)
            assert (!busy);
    end

    // ========================================================================
    // Core side
    // ========================================================================

    reg  request_seen;
    reg  access_valid;

    wire core_active   = rst_n && ring_up_core;
    wire request_edge  = core_active && (request_sync != request_seen);
    wire pending       = (acknowledge_toggle != request_sync);
    wire request_clock;
    wire acknowledge_clock;

    assign core_access = core_active && access_valid;

    // Edge detector, follows the request toggle in reset as well
    always @(posedge clk) begin
        request_seen <= request_sync;
    end

    always @(posedge clk) begin
        if (!core_active)
            access_valid <= 1'b0;
        else
            access_valid <= request_edge;
    end

    // Request capture. The two data banks have no reset and keep their gates
    // closed in reset, so qualified data never changes under the other side.
    csirx_clock_gate u_request_gate (
        .clk          (clk),
        .enable       (request_edge),
        .reset_active (1'b0),
        .scan_en      (scan_en),
        .gated_clk    (request_clock)
    );

    always @(posedge request_clock) begin
        core_write   <= ring_write;
        core_address <= ring_address;
        core_wdata   <= ring_wdata;
    end

    // Acknowledge. In reset the toggle takes the request toggle's value, so
    // a request that arrives then is answered with error and performs
    // nothing. The status changes only together with the toggle, or while
    // the ring side is in reset and not listening.
    always @(posedge clk) begin
        if (!core_active) begin
            acknowledge_toggle <= request_sync;
            if (pending || !ring_up_core)
                acknowledge_error <= 1'b1;
        end else if (access_valid) begin
            acknowledge_toggle <= request_seen;
            acknowledge_error  <= core_error;
        end
    end

    csirx_clock_gate u_acknowledge_gate (
        .clk          (clk),
        .enable       (core_access),
        .reset_active (1'b0),
        .scan_en      (scan_en),
        .gated_clk    (acknowledge_clock)
    );

    always @(posedge acknowledge_clock) begin
        acknowledge_rdata <= core_rdata;
    end

endmodule
