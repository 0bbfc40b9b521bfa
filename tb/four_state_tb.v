// ============================================================================
// four_state_tb.v: reset, idle run and one ring read of a gate netlist
// ============================================================================

`timescale 1ps / 1ps

module four_state_tb;

    localparam CORE_HIGH    = 454;
    localparam CORE_LOW     = 455;
    localparam RING_HALF    = 2500;
    localparam RESET_CYCLES = 32;
    localparam IDLE_CYCLES  = 400;
    localparam RING_TIMEOUT = 600;

    integer errors      = 0;
    integer checks      = 0;
    integer ring_cycles = 0;
    reg     checking    = 1'b0;
    reg [31:0] read_data;
    reg        read_error;

    // Generated from the netlist's port list: declarations, the instance
    // and the check_controls task over every one-bit output
    `include "four_state_ports.vh"

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever begin
            #CORE_LOW clk = 1'b1;
            #CORE_HIGH clk = 1'b0;
        end
    end

    initial begin
        ring_clk = 1'b0;
        #1000;
        forever #RING_HALF ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------------
    // Control outputs, checked at every falling edge after reset
    // ------------------------------------------------------------------------

    always @(negedge clk)
        if (checking) begin
            checks = checks + 1;
            check_controls;
        end

    always @(posedge ring_clk)
        ring_cycles = ring_cycles + 1;

    task wait_ring(input integer count);
        repeat (count) @(negedge ring_clk);
    endtask

    // ------------------------------------------------------------------------
    // Register read over the ring
    // ------------------------------------------------------------------------

`ifdef LEVEL_TOP
    // PORT_ID of u_port5 (node 6), so the frame passes every node
    task ring_read;
        integer waited;
        begin
            wait_ring(1);
            waited = 0;
            while (ring_req_ready !== 1'b1 && waited < RING_TIMEOUT) begin
                wait_ring(1);
                waited = waited + 1;
            end
            if (ring_req_ready !== 1'b1)
                fail_read("ring_req_ready never rose");
            ring_rsp_ready = 1'b1;
            ring_req_node  = 3'd6;
            ring_req_addr  = 12'h000;
            ring_req_write = 1'b0;
            ring_req_valid = 1'b1;
            wait_ring(1);
            ring_req_valid = 1'b0;
            waited = 0;
            while (ring_rsp_valid !== 1'b1 && waited < RING_TIMEOUT) begin
                if (ring_rsp_valid !== 1'b0)
                    fail_read("ring_rsp_valid unknown while waiting");
                wait_ring(1);
                waited = waited + 1;
            end
            if (ring_rsp_valid !== 1'b1)
                fail_read("no response");
            read_data  = ring_rsp_rdata;
            read_error = ring_rsp_error;
            $display("four_state: ring read node 6 address 000h: data %h error %b after %0d ring cycles",
                     read_data, read_error, waited);
        end
    endtask
`else
    // PORT_ID of this node: a request frame on ring_in, the response on
    // ring_out
    reg [7:0] frame [0:6];

    task ring_read;
        integer index;
        integer waited;
        begin
            wait_ring(1);
            frame[0] = 8'h00;
            frame[1] = 8'h00;
            frame[2] = 8'h00;
            for (index = 3; index < 7; index = index + 1)
                frame[index] = 8'h00;
            for (index = 0; index < 7; index = index + 1) begin
                ring_in_valid = 1'b1;
                ring_in_data  = frame[index];
                wait_ring(1);
            end
            ring_in_valid = 1'b0;
            ring_in_data  = 8'h00;
            waited = 0;
            while (ring_out_valid !== 1'b1 && waited < RING_TIMEOUT) begin
                if (ring_out_valid !== 1'b0)
                    fail_read("ring_out_valid unknown while waiting");
                wait_ring(1);
                waited = waited + 1;
            end
            if (ring_out_valid !== 1'b1)
                fail_read("no response frame");
            for (index = 0; index < 7; index = index + 1) begin
                if (ring_out_valid !== 1'b1)
                    fail_read("response frame shorter than 7 bytes");
                frame[index] = ring_out_data;
                wait_ring(1);
            end
            read_data  = {frame[6], frame[5], frame[4], frame[3]};
            read_error = frame[1][6] | !frame[1][7];
            $display("four_state: ring read address 000h: frame %h %h %h, data %h error %b after %0d ring cycles",
                     frame[0], frame[1], frame[2], read_data, read_error, waited);
        end
    endtask
`endif

    task fail_read(input [8*48:1] reason);
        begin
            $display("four_state: ring read failed: %0s", reason);
            errors = errors + 1;
            finish_run;
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    // Ends away from the falling edge, so that its check is complete
    task finish_run;
        begin
            #10;
            show_controls;
            $display("four_state: %0d checks of %0d control outputs, %0d errors", checks, CONTROL_COUNT, errors);
            if (errors == 0)
                $display("FOUR_STATE PASS");
            else
                $display("FOUR_STATE FAIL");
            $finish;
        end
    endtask

    initial begin
        drive_inputs_low;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        test_mode  = 1'b0;
        scan_en    = 1'b0;

        // Release between the edges of both clocks
        wait_ring(RESET_CYCLES);
        #1234;
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        $display("four_state: reset released at %0d ps after %0d ring cycles", $time, ring_cycles);

        @(negedge clk);
        checking = 1'b1;
        repeat (IDLE_CYCLES) @(negedge clk);

        ring_read;
        if (read_data[31:8] !== 24'h435200 || read_error !== 1'b0) begin
            $display("four_state: ring read returned %h error %b, PORT_ID 435200xxh without error expected",
                     read_data, read_error);
            errors = errors + 1;
        end
        repeat (16) @(negedge clk);
        finish_run;
    end

endmodule
