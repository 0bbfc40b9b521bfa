// ============================================================================
// csirx_tb.sv: self-checking testbench of csirx_top
// ============================================================================

`timescale 1ns / 1ps

module csirx_tb;

    // ------------------------------------------------------------------------
    // Case memories
    // ------------------------------------------------------------------------

    localparam int STIM_DEPTH = 1 << 18;
    localparam int EXP_DEPTH  = 1 << 16;
    localparam int CMD_DEPTH  = 4096;
    localparam int STREAMS    = 24;

    // Frame-start latency bound of the specification, in clk cycles
    localparam int FS_LATENCY_MAX = 24;

    logic [19:0]  stim_mem [STIM_DEPTH];
    logic [191:0] exp_mem  [EXP_DEPTH];
    logic [127:0] cmd_mem  [CMD_DEPTH];

    string test_name;
    real   run_period_ns;
    real   period_ns;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic clk        = 1'b0;
    logic ring_clk   = 1'b0;
    // Both resets fall just after time 0. A reset that is low from time 0
    // has no falling edge, so the reset synchronizers' asynchronous
    // assertion would wait for their first clock edge and the output
    // registers would clear one edge later than a real power-on reset
    // allows (gate-level runs from random starts showed it).
    logic rst_n      = 1'b1;
    logic ring_rst_n = 1'b1;

    initial begin
        #0.001;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
    end

    initial begin
        if (!$value$plusargs("period_ns=%f", run_period_ns))
            run_period_ns = 0.909;
        period_ns = run_period_ns;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial forever #2.5 ring_clk = ~ring_clk;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic [15:0]  trio_data  [18];
    logic         trio_valid [18];
    logic         trio_sync  [18];

    logic         out_valid       [4];
    logic         out_ready       [4];
    logic [127:0] out_data        [4];
    logic [7:0]   out_keep        [4];
    logic         out_frame_start [4];
    logic         out_frame_end   [4];
    logic         out_line_start  [4];
    logic         out_line_end    [4];
    logic         out_error       [4];
    logic [1:0]   out_vc          [4];
    logic [5:0]   out_dt          [4];
    logic [2:0]   out_source      [4];

    logic         ring_req_valid  = 1'b0;
    logic         ring_req_write  = 1'b0;
    logic         ring_req_ready;
    logic [2:0]   ring_req_node   = '0;
    logic [11:0]  ring_req_addr   = '0;
    logic [31:0]  ring_req_wdata  = '0;
    logic         ring_rsp_valid;
    logic         ring_rsp_ready  = 1'b1;
    logic [31:0]  ring_rsp_rdata;
    logic         ring_rsp_error;

    logic [32:0]  scan_out;

    csirx_top dut (
        .clk               (clk),
        .ring_clk          (ring_clk),
        .rst_n             (rst_n),
        .ring_rst_n        (ring_rst_n),
        .scan_en           (1'b0),
        .test_mode         (1'b0),
        .scan_in           (33'd0),
        .scan_out          (scan_out),
        .port0_trio0_data  (trio_data[0]),
        .port0_trio0_valid (trio_valid[0]),
        .port0_trio0_sync  (trio_sync[0]),
        .port0_trio1_data  (trio_data[1]),
        .port0_trio1_valid (trio_valid[1]),
        .port0_trio1_sync  (trio_sync[1]),
        .port0_trio2_data  (trio_data[2]),
        .port0_trio2_valid (trio_valid[2]),
        .port0_trio2_sync  (trio_sync[2]),
        .port1_trio0_data  (trio_data[3]),
        .port1_trio0_valid (trio_valid[3]),
        .port1_trio0_sync  (trio_sync[3]),
        .port1_trio1_data  (trio_data[4]),
        .port1_trio1_valid (trio_valid[4]),
        .port1_trio1_sync  (trio_sync[4]),
        .port1_trio2_data  (trio_data[5]),
        .port1_trio2_valid (trio_valid[5]),
        .port1_trio2_sync  (trio_sync[5]),
        .port2_trio0_data  (trio_data[6]),
        .port2_trio0_valid (trio_valid[6]),
        .port2_trio0_sync  (trio_sync[6]),
        .port2_trio1_data  (trio_data[7]),
        .port2_trio1_valid (trio_valid[7]),
        .port2_trio1_sync  (trio_sync[7]),
        .port2_trio2_data  (trio_data[8]),
        .port2_trio2_valid (trio_valid[8]),
        .port2_trio2_sync  (trio_sync[8]),
        .port3_trio0_data  (trio_data[9]),
        .port3_trio0_valid (trio_valid[9]),
        .port3_trio0_sync  (trio_sync[9]),
        .port3_trio1_data  (trio_data[10]),
        .port3_trio1_valid (trio_valid[10]),
        .port3_trio1_sync  (trio_sync[10]),
        .port3_trio2_data  (trio_data[11]),
        .port3_trio2_valid (trio_valid[11]),
        .port3_trio2_sync  (trio_sync[11]),
        .port4_trio0_data  (trio_data[12]),
        .port4_trio0_valid (trio_valid[12]),
        .port4_trio0_sync  (trio_sync[12]),
        .port4_trio1_data  (trio_data[13]),
        .port4_trio1_valid (trio_valid[13]),
        .port4_trio1_sync  (trio_sync[13]),
        .port4_trio2_data  (trio_data[14]),
        .port4_trio2_valid (trio_valid[14]),
        .port4_trio2_sync  (trio_sync[14]),
        .port5_trio0_data  (trio_data[15]),
        .port5_trio0_valid (trio_valid[15]),
        .port5_trio0_sync  (trio_sync[15]),
        .port5_trio1_data  (trio_data[16]),
        .port5_trio1_valid (trio_valid[16]),
        .port5_trio1_sync  (trio_sync[16]),
        .port5_trio2_data  (trio_data[17]),
        .port5_trio2_valid (trio_valid[17]),
        .port5_trio2_sync  (trio_sync[17]),
        .out0_valid       (out_valid[0]),
        .out0_ready       (out_ready[0]),
        .out0_data        (out_data[0]),
        .out0_keep        (out_keep[0]),
        .out0_frame_start (out_frame_start[0]),
        .out0_frame_end   (out_frame_end[0]),
        .out0_line_start  (out_line_start[0]),
        .out0_line_end    (out_line_end[0]),
        .out0_error       (out_error[0]),
        .out0_vc          (out_vc[0]),
        .out0_dt          (out_dt[0]),
        .out0_source      (out_source[0]),
        .out1_valid       (out_valid[1]),
        .out1_ready       (out_ready[1]),
        .out1_data        (out_data[1]),
        .out1_keep        (out_keep[1]),
        .out1_frame_start (out_frame_start[1]),
        .out1_frame_end   (out_frame_end[1]),
        .out1_line_start  (out_line_start[1]),
        .out1_line_end    (out_line_end[1]),
        .out1_error       (out_error[1]),
        .out1_vc          (out_vc[1]),
        .out1_dt          (out_dt[1]),
        .out1_source      (out_source[1]),
        .out2_valid       (out_valid[2]),
        .out2_ready       (out_ready[2]),
        .out2_data        (out_data[2]),
        .out2_keep        (out_keep[2]),
        .out2_frame_start (out_frame_start[2]),
        .out2_frame_end   (out_frame_end[2]),
        .out2_line_start  (out_line_start[2]),
        .out2_line_end    (out_line_end[2]),
        .out2_error       (out_error[2]),
        .out2_vc          (out_vc[2]),
        .out2_dt          (out_dt[2]),
        .out2_source      (out_source[2]),
        .out3_valid       (out_valid[3]),
        .out3_ready       (out_ready[3]),
        .out3_data        (out_data[3]),
        .out3_keep        (out_keep[3]),
        .out3_frame_start (out_frame_start[3]),
        .out3_frame_end   (out_frame_end[3]),
        .out3_line_start  (out_line_start[3]),
        .out3_line_end    (out_line_end[3]),
        .out3_error       (out_error[3]),
        .out3_vc          (out_vc[3]),
        .out3_dt          (out_dt[3]),
        .out3_source      (out_source[3]),
        .ring_req_valid    (ring_req_valid),
        .ring_req_write    (ring_req_write),
        .ring_req_ready    (ring_req_ready),
        .ring_req_node     (ring_req_node),
        .ring_req_addr     (ring_req_addr),
        .ring_req_wdata    (ring_req_wdata),
        .ring_rsp_valid    (ring_rsp_valid),
        .ring_rsp_ready    (ring_rsp_ready),
        .ring_rsp_rdata    (ring_rsp_rdata),
        .ring_rsp_error    (ring_rsp_error)
    );

    // ------------------------------------------------------------------------
    // Failure and cycle count
    // ------------------------------------------------------------------------

    longint cycle      = 0;
    longint ring_cycle = 0;
    longint watchdog   = 64'd4_000_000;
    int     command_index = 0;

    always @(posedge clk) cycle <= cycle + 1;
    always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

    bit failed = 1'b0;
    bit trace  = 1'b0;

    function automatic void fail(string message);
        if (failed)
            return;
        failed = 1'b1;
        $display("BENCH FAIL: %s (test %s, cycle %0d, time %.1f ns, command %0d)",
                 message, test_name, cycle, $realtime, command_index);
        $finish;
    endfunction

    always @(posedge clk)
        if (cycle > watchdog)
            fail("watchdog expired");

    // ------------------------------------------------------------------------
    // Trio players
    // ------------------------------------------------------------------------

    int          stim_ptr    [18];
    int          stim_idle   [18];
    logic [15:0] stim_junk   [18];
    logic [31:0] junk_lfsr = 32'h2545_F491;
    bit          stim_active [18];
    bit          stim_done   [18];
    int          go_request = 0;
    int          go_served  = 0;
    longint      seg_base [256];
    int          segment = 0;
    longint      first_word [6];
    longint      last_word  [6];

    initial begin
        for (int p = 0; p < 6; p++) begin
            first_word[p] = -1;
            last_word[p]  = -1;
        end
        for (int s = 0; s < 18; s++) begin
            trio_data[s]   = '0;
            trio_valid[s]  = 1'b0;
            trio_sync[s]   = 1'b0;
            stim_idle[s]   = 0;
            stim_active[s] = 1'b0;
            stim_done[s]   = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (go_request != go_served) begin
            go_served = go_request;
            for (int s = 0; s < 18; s++)
                if (!stim_done[s])
                    stim_active[s] = 1'b1;
        end
        junk_lfsr = junk_lfsr ^ (junk_lfsr << 13);
        junk_lfsr = junk_lfsr ^ (junk_lfsr >> 17);
        junk_lfsr = junk_lfsr ^ (junk_lfsr << 5);
        for (int s = 0; s < 18; s++) begin
            logic [19:0] record;
            if (!stim_active[s]) begin
                trio_valid[s] <= 1'b0;
                trio_sync[s]  <= 1'b0;
            end else if (stim_idle[s] > 0) begin
                stim_idle[s] = stim_idle[s] - 1;
                trio_valid[s] <= 1'b0;
                trio_sync[s]  <= 1'b0;
                trio_data[s]  <= stim_junk[s];
            end else begin
                record = stim_mem[stim_ptr[s]];
                stim_ptr[s] = stim_ptr[s] + 1;
                trio_valid[s] <= 1'b0;
                trio_sync[s]  <= 1'b0;
                if (record[19] && record[17]) begin
                    // sync and data with valid at 0, which the port ignores
                    trio_sync[s]  <= record[16];
                    trio_data[s]  <= record[15:0];
                end else if (record[19]) begin
                    trio_valid[s] <= 1'b1;
                    trio_sync[s]  <= record[16];
                    trio_data[s]  <= record[15:0];
                    if (first_word[s / 3] < 0)
                        first_word[s / 3] = cycle;
                    last_word[s / 3] = cycle;
                end else if (record[18]) begin
                    stim_active[s] = 1'b0;
                    if (record[16])
                        stim_done[s] = 1'b1;
                end else begin
                    // idle cycles carry junk data, which must be ignored
                    stim_idle[s] = int'(record[17:0]) - 1;
                    stim_junk[s] = junk_lfsr[15:0] ^ 16'(s);
                    trio_data[s] <= stim_junk[s];
                end
            end
        end
    end

    function automatic bit stim_idle_all();
        for (int s = 0; s < 18; s++)
            if (stim_active[s])
                return 1'b0;
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Output ready
    // ------------------------------------------------------------------------

    logic [3:0]  ready_mode [4];
    logic [31:0] ready_lfsr [4];

    initial
        for (int n = 0; n < 4; n++) begin
            ready_mode[n] = 4'd1;
            ready_lfsr[n] = 32'h1234_5678 + 32'(n) * 32'h0101_0101;
            out_ready[n]  = 1'b1;
        end

    always @(posedge clk)
        for (int n = 0; n < 4; n++) begin
            ready_lfsr[n] = ready_lfsr[n] ^ (ready_lfsr[n] << 13);
            ready_lfsr[n] = ready_lfsr[n] ^ (ready_lfsr[n] >> 17);
            ready_lfsr[n] = ready_lfsr[n] ^ (ready_lfsr[n] << 5);
            case (ready_mode[n])
                4'd0:    out_ready[n] <= 1'b0;
                4'd2:    out_ready[n] <= ready_lfsr[n][3:0] > 4'd3;
                4'd3:    out_ready[n] <= ready_lfsr[n][2:0] == 3'd0;
                default: out_ready[n] <= 1'b1;
            endcase
        end

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    int     exp_ptr   [STREAMS];
    int     exp_end   [STREAMS];
    bit     in_line   [STREAMS];
    int     stream_losses [STREAMS];
    int     stream_flags  [STREAMS];

    int     line_drops   [6];
    int     line_cuts    [6];
    int     marker_drops [6];
    int     seen_lines   [6];
    int     seen_frames  [6];
    longint out_lines    [4];
    longint out_frames   [4];

    longint beats_checked = 0;
    longint last_beat     = 0;
    longint intact_bits [6];
    bit     counted     [6];
    longint latency_max = -1;
    int     latency_seen = 0;
    int     latency_over = 0;
    longint latency_port [6];
    longint latency_segment [16];

    function automatic int phase_of(int index);
        return int'(exp_mem[index][187:180]);
    endfunction

    function automatic int item_last(int index);
        int i = index;
        if (exp_mem[i][136] || exp_mem[i][137])
            return i;
        while (!exp_mem[i][139] && i < EXP_DEPTH - 1)
            i++;
        return i;
    endfunction

    function automatic string describe(logic [191:0] b);
        return $sformatf("src %0d vc %0d out %0d dt %02h fs %0d fe %0d ls %0d le %0d err %0d keep %02h data %032h",
                         b[151:149], b[142:141], b[153:152], b[148:143], b[136], b[137],
                         b[138], b[139], b[140], b[135:128], b[127:0]);
    endfunction

    function automatic logic [127:0] keep_mask(logic [7:0] keep);
        logic [127:0] mask = '0;
        for (int i = 0; i < 8; i++)
            if (keep[i])
                mask[16 * i +: 16] = 16'hFFFF;
        return mask;
    endfunction

    function automatic bit is_prefix(logic [7:0] keep, logic [7:0] full);
        return ((keep & (keep + 8'd1)) == 8'd0) && ((keep & ~full) == 8'd0);
    endfunction

    // Common fields of a line or marker beat
    function automatic bit fields_match(logic [191:0] b, logic [191:0] e);
        return b[136] == e[136] && b[137] == e[137] && b[138] == e[138] &&
               b[142:141] == e[142:141] && b[148:143] == e[148:143] &&
               b[151:149] == e[151:149] && b[153:152] == e[153:152];
    endfunction

    // Beat of a line that ends before the expected one
    function automatic bit cut_match(logic [191:0] b, logic [191:0] e);
        return (e[156] || e[157]) && b[139] && b[140] &&
               is_prefix(b[135:128], e[135:128]) &&
               (b[135:128] != 8'd0 || b[138]) &&
               b[127:0] == (e[127:0] & keep_mask(b[135:128]));
    endfunction

    function automatic bit start_match(logic [191:0] b, logic [191:0] e);
        if (!fields_match(b, e))
            return 1'b0;
        if (e[136] || e[137])
            return b[139] == 1'b0 && b[138] == 1'b0 && b[135:128] == e[135:128] &&
                   b[127:0] == e[127:0] && (e[154] || b[140] == e[140]);
        if (b[139] == e[139] && b[135:128] == e[135:128] && b[127:0] == e[127:0])
            return 1'b1;
        return cut_match(b, e);
    endfunction

    function automatic void count_drop(int sid, logic [191:0] e);
        int port = sid / 4;
        stream_losses[sid]++;
        if (e[136] || e[137])
            marker_drops[port]++;
        else
            line_drops[port]++;
    endfunction

    function automatic void end_item(int sid, logic [191:0] b, logic [191:0] e, bit cut);
        int port = sid / 4;
        if (b[140] && (e[154] || cut))
            stream_flags[sid]++;
        if (e[159] && !cut && !b[140])
            intact_bits[port] += 48 * longint'(e[179:160]);
        if (e[159])
            counted[port] = 1'b1;
    endfunction

    function automatic void check_beat(int n);
        logic [191:0] b;
        logic [191:0] e;
        int sid;
        int port;
        b = '0;
        b[127:0]   = out_data[n];
        b[135:128] = out_keep[n];
        b[136]     = out_frame_start[n];
        b[137]     = out_frame_end[n];
        b[138]     = out_line_start[n];
        b[139]     = out_line_end[n];
        b[140]     = out_error[n];
        b[142:141] = out_vc[n];
        b[148:143] = out_dt[n];
        b[151:149] = out_source[n];
        b[153:152] = 2'(n);
        port = int'(out_source[n]);
        if (port > 5) begin
            fail($sformatf("beat with source %0d: %s", port, describe(b)));
            return;
        end
        sid = 4 * port + int'(out_vc[n]);
        beats_checked++;
        if (trace)
            $display("- beat cycle %0d: %s", cycle, describe(b));
        last_beat = cycle;
        if (b[139]) begin
            seen_lines[port]++;
            out_lines[n]++;
        end
        if (b[136]) begin
            seen_frames[port]++;
            out_frames[n]++;
        end

        // first beat of an item: skip items that may have been lost
        if (!in_line[sid]) begin
            forever begin
                if (exp_ptr[sid] >= exp_end[sid]) begin
                    fail($sformatf("extra beat: %s", describe(b)));
                    return;
                end
                e = exp_mem[exp_ptr[sid]];
                if (start_match(b, e))
                    break;
                if (!e[155]) begin
                    fail($sformatf("beat mismatch at expected %0d:\n  seen     %s\n  expected %s",
                                   exp_ptr[sid], describe(b), describe(e)));
                    return;
                end
                count_drop(sid, e);
                exp_ptr[sid] = item_last(exp_ptr[sid]) + 1;
            end
            if (e[136] || e[137]) begin
                if (e[158]) begin
                    longint latency = cycle - seg_base[e[191:188]] - longint'(e[179:160]) - 2;
                    latency_seen++;
                    if (latency > latency_max)
                        latency_max = latency;
                    if (latency > latency_port[port])
                        latency_port[port] = latency;
                    if (latency > latency_segment[e[191:188]])
                        latency_segment[e[191:188]] = latency;
                    // Every marker is measured before the run fails, so the report
                    // gives the whole spread.
                    if (latency > FS_LATENCY_MAX) begin
                        latency_over++;
                        $display("note: frame start reached out%0d %0d cycles after its first word, at cycle %0d: %s",
                                 n, latency, cycle, describe(b));
                    end
                end
                end_item(sid, b, e, 1'b0);
                exp_ptr[sid]++;
                return;
            end
            in_line[sid] = 1'b1;
        end

        // beat of a line
        e = exp_mem[exp_ptr[sid]];
        if (!fields_match(b, e) || b[136] || b[137]) begin
            fail($sformatf("line beat mismatch at expected %0d:\n  seen     %s\n  expected %s",
                           exp_ptr[sid], describe(b), describe(e)));
            return;
        end
        if (b[139] && (!e[139] || b[135:128] != e[135:128])) begin
            if (!cut_match(b, e)) begin
                fail($sformatf("line ends early at expected %0d:\n  seen     %s\n  expected %s",
                               exp_ptr[sid], describe(b), describe(e)));
                return;
            end
            if (e[156] && !e[157]) begin
                line_cuts[port]++;
                stream_losses[sid]++;
            end
            end_item(sid, b, e, 1'b1);
            in_line[sid] = 1'b0;
            exp_ptr[sid] = item_last(exp_ptr[sid]) + 1;
            return;
        end
        if (b[139] != e[139] || b[135:128] != e[135:128] || b[127:0] != e[127:0]) begin
            fail($sformatf("line beat mismatch at expected %0d:\n  seen     %s\n  expected %s",
                           exp_ptr[sid], describe(b), describe(e)));
            return;
        end
        if (b[139]) begin
            if (e[157] ? !b[140] : (!e[154] && b[140] != e[140])) begin
                fail($sformatf("error flag mismatch at expected %0d:\n  seen     %s\n  expected %s",
                               exp_ptr[sid], describe(b), describe(e)));
                return;
            end
            end_item(sid, b, e, 1'b0);
            in_line[sid] = 1'b0;
        end
        exp_ptr[sid]++;
    endfunction

    // Beats held while not ready, and the output checks around them
    logic [191:0] held      [4];
    bit           held_live [4];
    int           rate_state  = 0;
    int           rate_output = 0;
    int           rate_count  = 0;
    int           rate_target = 0;
    int           quiet_source = -1;
    longint       quiet_until  = 0;
    int           rst_low_edges = 0;
    int           burst_state  = 0;
    int           burst_output = 0;
    int           burst_stream = 0;
    int           burst_end    = 0;
    int           burst_count  = 0;

    // Marker round-robin windows, one per output
    bit           rr_active [4];
    logic [5:0]   rr_ports  [4];
    int           rr_target [4];
    int           rr_count  [4][6];
    int           rr_last   [4];
    int           rr_opened = 0;
    int           rr_closed = 0;

    // While every port of the window still holds markers, each port is served
    // once per round: never twice in a row, and never a round ahead.
    function automatic void round_robin(int n, int port);
        int low;
        int high;
        if (!rr_ports[n][port])
            return;
        if (port == rr_last[n])
            fail($sformatf("out%0d sent two markers of port %0d in a row while ports %06b held markers",
                           n, port, rr_ports[n]));
        rr_count[n][port]++;
        rr_last[n] = port;
        low = 1 << 30;
        high = 0;
        for (int p = 0; p < 6; p++)
            if (rr_ports[n][p]) begin
                low = rr_count[n][p] < low ? rr_count[n][p] : low;
                high = rr_count[n][p] > high ? rr_count[n][p] : high;
            end
        if (high - low > 1)
            fail($sformatf("out%0d markers out of round-robin order: port %0d served %0d times, another port %0d",
                           n, port, high, low));
        if (high >= rr_target[n]) begin
            rr_active[n] = 1'b0;
            rr_closed++;
            $display("note: out%0d served markers of ports %06b in round-robin order", n, rr_ports[n]);
        end
    endfunction

    always @(posedge clk) begin
        rst_low_edges = rst_n ? 0 : rst_low_edges + 1;
        for (int n = 0; n < 4; n++) begin
            logic [191:0] now;
            now = '0;
            now[127:0]   = out_data[n];
            now[135:128] = out_keep[n];
            now[140:136] = {out_error[n], out_line_end[n], out_line_start[n],
                            out_frame_end[n], out_frame_start[n]};
            now[142:141] = out_vc[n];
            now[148:143] = out_dt[n];
            now[151:149] = out_source[n];
            if (rst_low_edges > 0) begin
                if (out_valid[n] && rst_low_edges > 1)
                    fail($sformatf("out%0d_valid set %0d edges into a core reset", n, rst_low_edges));
                held_live[n] = 1'b0;
                continue;
            end
            if (held_live[n] && (!out_valid[n] || now != held[n]))
                fail($sformatf("out%0d changed a beat that was not taken", n));
            held_live[n] = out_valid[n] && !out_ready[n];
            held[n] = now;
            if (out_valid[n] && out_ready[n]) begin
                if (quiet_source == int'(out_source[n]) && cycle < quiet_until)
                    fail($sformatf("port %0d sent a beat on out%0d while a stalled output blocks it",
                                   out_source[n], n));
                if (rr_active[n] && (out_frame_start[n] || out_frame_end[n]) && out_source[n] < 3'd6)
                    round_robin(n, int'(out_source[n]));
                check_beat(n);
            end
        end

        // drain rate: one beat a cycle once the skid buffer is passed
        if (rate_state != 0) begin
            bit moved;
            moved = out_valid[rate_output] && out_ready[rate_output];
            case (rate_state)
                1: if (moved) begin rate_state = 2; rate_count = 1; end
                2: if (moved) begin
                       rate_count++;
                       if (rate_count == 8) begin rate_state = 3; rate_count = 0; end
                   end
                default: begin
                    if (!moved)
                        fail($sformatf("out%0d drained %0d beats, then stalled", rate_output, rate_count));
                    rate_count++;
                    if (rate_count == rate_target) begin
                        $display("note: out%0d drained %0d beats on consecutive cycles", rate_output, rate_count);
                        rate_state = 0;
                    end
                end
            endcase
        end

        // queued lines: back to back from the first beat on
        if (burst_state != 0) begin
            bit moved;
            moved = out_valid[burst_output] && out_ready[burst_output];
            if (burst_state == 2 && !moved)
                fail($sformatf("out%0d paused after %0d beats while lines of port %0d vc %0d were queued",
                               burst_output, burst_count, burst_stream / 4, burst_stream % 4));
            if (moved) begin
                burst_state = 2;
                burst_count++;
            end
            if (exp_ptr[burst_stream] >= burst_end) begin
                $display("note: out%0d sent %0d queued beats on consecutive cycles", burst_output, burst_count);
                burst_state = 0;
            end
        end
    end

    function automatic bit stream_drained(int sid, int phase);
        return !in_line[sid] && (exp_ptr[sid] >= exp_end[sid] || phase_of(exp_ptr[sid]) > phase);
    endfunction

    // Remaining items up to a phase: lost when allowed, else missing
    function automatic void settle(int phase);
        for (int sid = 0; sid < STREAMS; sid++) begin
            if (in_line[sid])
                fail($sformatf("stream port %0d vc %0d stopped inside a line at expected %0d",
                               sid / 4, sid % 4, exp_ptr[sid]));
            while (exp_ptr[sid] < exp_end[sid] && phase_of(exp_ptr[sid]) <= phase &&
                   exp_mem[exp_ptr[sid]][155]) begin
                count_drop(sid, exp_mem[exp_ptr[sid]]);
                exp_ptr[sid] = item_last(exp_ptr[sid]) + 1;
            end
            if (exp_ptr[sid] < exp_end[sid] && phase_of(exp_ptr[sid]) <= phase)
                fail($sformatf("missing beats on port %0d vc %0d from expected %0d: %s",
                               sid / 4, sid % 4, exp_ptr[sid], describe(exp_mem[exp_ptr[sid]])));
        end
    endfunction

    function automatic void clear_observed();
        for (int p = 0; p < 6; p++) begin
            line_drops[p] = 0;
            line_cuts[p] = 0;
            marker_drops[p] = 0;
            seen_lines[p] = 0;
            seen_frames[p] = 0;
        end
        for (int n = 0; n < 4; n++) begin
            out_lines[n] = 0;
            out_frames[n] = 0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Ring host
    // ------------------------------------------------------------------------

    logic [127:0] ring_cmd;
    logic [127:0] ring_posted;
    bit           ring_start = 1'b0;
    int           ring_state = 0;          // 0 idle, 1 request, 2 response, 3 done
    bit           ring_killed;
    logic [31:0]  ring_rdata;
    logic         ring_error;
    int           ring_wait;
    longint       ring_release = 0;
    int           ring_rst_low = 0;
    logic [32:0]  rsp_held;
    bit           rsp_held_live = 1'b0;

    always @(posedge ring_clk) begin
        ring_rst_low = ring_rst_n ? 0 : ring_rst_low + 1;
        if (ring_rst_low > 1 && (ring_req_ready || ring_rsp_valid))
            fail($sformatf("ring_req_ready %0d ring_rsp_valid %0d, %0d ring edges into a ring reset", ring_req_ready, ring_rsp_valid, ring_rst_low));
        if (ring_rst_low > 0) begin
            rsp_held_live = 1'b0;
            if (ring_state == 1 || ring_state == 2) begin
                ring_killed = 1'b1;
                ring_state = 3;
                ring_req_valid <= 1'b0;
                ring_rsp_ready <= 1'b1;
                ring_check(ring_cmd);
            end
        end else begin
            if (rsp_held_live && (!ring_rsp_valid || rsp_held != {ring_rsp_error, ring_rsp_rdata}))
                fail("ring response changed before it was taken");
            rsp_held_live = ring_rsp_valid && !ring_rsp_ready;
            rsp_held = {ring_rsp_error, ring_rsp_rdata};
            if (ring_rsp_valid && ring_state != 2)
                fail("ring response with no request outstanding");
            case (ring_state)
                1: begin
                    if (ring_req_ready) begin
                        ring_req_valid <= 1'b0;
                        ring_state = 2;
                        ring_wait = 0;
                        if (ring_cmd[119] && ring_cycle - ring_release > 11)
                            fail($sformatf("ring_req_ready rose %0d ring cycles after ring reset release",
                                           ring_cycle - ring_release));
                    end else if (++ring_wait > 2000)
                        fail("ring request not accepted");
                end
                2: begin
                    if (ring_rsp_valid && ring_rsp_ready) begin
                        ring_rdata = ring_rsp_rdata;
                        ring_error = ring_rsp_error;
                        ring_state = 3;
                        ring_check(ring_cmd);
                    end else if (++ring_wait > 4000)
                        fail("ring response missing");
                end
                default: ;
            endcase
        end
        // A posted request starts in the cycle that takes the last response.
        if (ring_start && ring_state != 1 && ring_state != 2) begin
            ring_cmd = ring_posted;
            ring_start = 1'b0;
            ring_killed = 1'b0;
            ring_state = 1;
            ring_wait = 0;
            ring_req_valid <= 1'b1;
            ring_req_write <= ring_cmd[112];
            ring_req_node  <= ring_cmd[106:104];
            ring_req_addr  <= ring_cmd[103:92];
            ring_req_wdata <= ring_cmd[63:32];
            ring_rsp_ready <= !ring_cmd[118];
        end
    end

    function automatic logic [31:0] observed(int kind, int arg, logic [31:0] literal);
        case (kind)
            2: return 32'(line_drops[arg] + line_cuts[arg]);
            3: return 32'(marker_drops[arg]);
            4: return 32'(seen_lines[arg]);
            5: return 32'(seen_frames[arg]);
            6: return out_lines[arg][31:0];
            7: return out_frames[arg][31:0];
            8: return literal | (line_drops[arg] + line_cuts[arg] > 0 ? 32'h800 : 32'h0)
                              | (marker_drops[arg] > 0 ? 32'h1000 : 32'h0);
            default: return literal;
        endcase
    endfunction

    // Register clears that the bench mirrors in its own counts
    function automatic void mirror_clear(logic [127:0] c);
        int node = int'(c[106:104]);
        int addr = int'({c[103:94], 2'b00});
        if (node >= 1 && node <= 6) begin
            case (addr)
                'h020: begin line_drops[node - 1] = 0; line_cuts[node - 1] = 0; end
                'h024: marker_drops[node - 1] = 0;
                'h034: seen_lines[node - 1] = 0;
                'h038: seen_frames[node - 1] = 0;
                default: ;
            endcase
        end else if (node == 0 && addr >= 'h020 && addr < 'h040) begin
            if (addr[2])
                out_frames[(addr - 'h020) / 8] = 0;
            else
                out_lines[(addr - 'h020) / 8] = 0;
        end
    endfunction

    function automatic void ring_check(logic [127:0] c);
        bit    write      = c[112];
        bit    want_error = c[113];
        bit    any_error  = c[114];
        bit    any_data   = c[115];
        bit    killed     = c[117];
        int    kind       = int'(c[111:108]);
        int    arg        = int'(c[87:64]);
        logic [31:0] want;
        string what = $sformatf("ring %s node %0d addr %03h", write ? "write" : "read ",
                                c[106:104], c[103:92]);
        if (trace)
            $display("- %s: data %08h error %0d", what, ring_rdata, ring_error);
        if (killed) begin
            if (!ring_killed)
                fail($sformatf("%s: response delivered across a ring reset", what));
            return;
        end
        if (ring_killed)
            fail($sformatf("%s: request lost", what));
        if (ring_error !== want_error && !any_error)
            fail($sformatf("%s: error %0d, expected %0d", what, ring_error, want_error));
        if (ring_error && (any_error || want_error))
            return;
        if (any_data)
            return;
        want = write ? c[63:32] : observed(kind, arg, c[31:0]);
        if (!write && kind == 1) begin
            if (ring_rdata < c[31:0] || ring_rdata > c[63:32])
                fail($sformatf("%s: read %08h, expected %08h to %08h", what, ring_rdata,
                               c[31:0], c[63:32]));
        end else if (!write && kind == 9) begin
            if (ring_rdata !== c[31:0] && ring_rdata !== c[63:32])
                fail($sformatf("%s: read %08h, expected %08h or %08h", what, ring_rdata,
                               c[31:0], c[63:32]));
        end else if (ring_rdata !== want)
            fail($sformatf("%s: read %08h, expected %08h", what, ring_rdata, want));
        if (write)
            mirror_clear(c);
    endfunction

    // ------------------------------------------------------------------------
    // Segments built by the bench
    // ------------------------------------------------------------------------

    // Words go to port 0 after the case's own records, and beats to one
    // stream after the case's own beats.
    localparam int BUILT_SPAN = 1024;

    int          built_base;
    int          built_length [3];
    int          built_stream;
    logic [31:0] pixel_lfsr = 32'h6A09_E667;

    function automatic logic [15:0] crc16(logic [15:0] crc, logic [7:0] data);
        crc = crc ^ 16'(data);
        for (int i = 0; i < 8; i++)
            crc = crc[0] ? (crc >> 1) ^ 16'h8408 : crc >> 1;
        return crc;
    endfunction

    function automatic logic [7:0] next_pixel();
        pixel_lfsr = pixel_lfsr ^ (pixel_lfsr << 13);
        pixel_lfsr = pixel_lfsr ^ (pixel_lfsr >> 17);
        pixel_lfsr = pixel_lfsr ^ (pixel_lfsr << 5);
        return pixel_lfsr[7:0];
    endfunction

    function automatic void build_open(int sid);
        built_base   = int'(stim_mem[18]);
        built_stream = sid;
        for (int t = 0; t < 3; t++)
            built_length[t] = 0;
        exp_ptr[sid] = int'(exp_mem[24]);
        exp_end[sid] = exp_ptr[sid];
    endfunction

    function automatic void build_word(int trio, logic [19:0] record);
        if (built_length[trio] >= BUILT_SPAN - 1 || built_base + 3 * BUILT_SPAN > STIM_DEPTH)
            fail("bench-built segment does not fit the stimulus memory");
        stim_mem[built_base + trio * BUILT_SPAN + built_length[trio]] = record;
        built_length[trio]++;
    endfunction

    function automatic void build_beat(logic [191:0] beat);
        if (exp_end[built_stream] >= EXP_DEPTH)
            fail("bench-built segment does not fit the expected memory");
        exp_mem[exp_end[built_stream]] = beat;
        exp_end[built_stream]++;
    endfunction

    // Packet on the three trios of port 0, all six header copies alike
    function automatic void build_packet(logic [1:0] vc, logic [5:0] dt, logic [15:0] wc,
                                         logic [7:0] payload [8]);
        logic [15:0] header [3];
        logic [7:0]  data [12];
        logic [15:0] crc;
        header[0] = {8'h00, vc, dt};
        header[1] = wc;
        crc = 16'hFFFF;
        crc = crc16(crc, header[0][7:0]);
        crc = crc16(crc, header[0][15:8]);
        crc = crc16(crc, header[1][7:0]);
        crc = crc16(crc, header[1][15:8]);
        header[2] = crc;
        for (int t = 0; t < 3; t++)
            for (int k = 0; k < 6; k++)
                build_word(t, {3'b100, k == 0, header[k % 3]});
        if (dt < 6'h10)
            return;

        // payload, CRC and filler in whole six-byte words
        crc = 16'hFFFF;
        for (int i = 0; i < 8; i++) begin
            data[i] = payload[i];
            crc = crc16(crc, payload[i]);
        end
        data[8]  = crc[7:0];
        data[9]  = crc[15:8];
        data[10] = 8'h00;
        data[11] = 8'h00;
        for (int j = 0; j < 12; j += 6)
            for (int t = 0; t < 3; t++)
                build_word(t, {4'h8, data[j + 2 * t + 1], data[j + 2 * t]});
    endfunction

    function automatic void build_idle(int cycles);
        for (int t = 0; t < 3; t++)
            build_word(t, 20'(cycles));
    endfunction

    function automatic void build_marker(logic [1:0] vc, bit frame_end, logic [15:0] frame);
        logic [7:0]   none [8];
        logic [191:0] beat = '0;
        none = '{default: 8'h00};
        build_packet(vc, frame_end ? 6'h01 : 6'h00, frame, none);
        beat[15:0]    = frame;
        beat[136]     = !frame_end;
        beat[137]     = frame_end;
        beat[142:141] = vc;
        beat[148:143] = frame_end ? 6'h01 : 6'h00;
        build_beat(beat);
    endfunction

    // RAW8 line of 8 pixels, so that every beat is a line's first
    function automatic void build_short_line(logic [1:0] vc);
        logic [7:0]   payload [8];
        logic [191:0] beat = '0;
        for (int i = 0; i < 8; i++) begin
            payload[i] = next_pixel();
            beat[16 * i +: 8] = payload[i];
        end
        build_packet(vc, 6'h2A, 16'd8, payload);
        beat[135:128] = 8'hFF;
        beat[138]     = 1'b1;
        beat[139]     = 1'b1;
        beat[142:141] = vc;
        beat[148:143] = 6'h2A;
        build_beat(beat);
    endfunction

    task automatic build_start();
        for (int t = 0; t < 3; t++) begin
            build_word(t, 20'h5_0000);
            stim_ptr[t]  = built_base + t * BUILT_SPAN;
            stim_done[t] = 1'b0;
        end
        @(posedge clk);
        seg_base[segment] = cycle + 1;
        segment++;
        go_request <= go_request + 1;
        @(posedge clk);
    endtask

    task automatic core_reset_pulse();
        @(negedge clk);
        rst_n <= 1'b0;
        @(posedge clk);
        for (int sid = 0; sid < STREAMS; sid++)
            in_line[sid] = 1'b0;
        clear_observed();
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n <= 1'b1;
        repeat (16) @(posedge clk);
    endtask

    // Frame end during a drain
    // A frame end that reaches the partition while earlier lines of its VC
    // are still queued must not hold those lines back. Sixteen lines go
    // ahead of it, so its line target wraps to zero, which after the core
    // reset is also the line count of VC 0.
    localparam int DRAIN_STREAM  = 2;
    localparam int DRAIN_LINES   = 16;
    localparam int DRAIN_GAP     = 100;
    localparam int DRAIN_STALL   = 40;
    localparam int DRAIN_RELEASE = 237;

    task automatic frame_end_in_drain();
        longint start;
        $display("note: frame end of port 0 vc 2 while its lines drain");
        watchdog = cycle + 20000;
        core_reset_pulse();
        build_open(DRAIN_STREAM);
        build_marker(2'd2, 1'b0, 16'd7);
        for (int k = 0; k < DRAIN_LINES; k++)
            build_short_line(2'd2);
        build_idle(DRAIN_GAP);
        build_marker(2'd2, 1'b1, 16'd7);
        build_start();

        // Stall and release of out0
        // The release is timed so that the frame end reaches the marker
        // queue while the reader still starts a queued line every cycle.
        // It must be moved when the front-end latency changes.
        start = seg_base[segment - 1];
        while (cycle < start + DRAIN_STALL)
            @(posedge clk);
        ready_mode[0] = 4'd0;
        while (cycle < start + DRAIN_RELEASE)
            @(posedge clk);
        ready_mode[0] = 4'd1;

        // back-to-back line beats after the release
        burst_output = 0;
        burst_stream = DRAIN_STREAM;
        burst_end    = exp_end[DRAIN_STREAM] - 1;
        burst_count  = 0;
        burst_state  = 1;

        while (!stim_idle_all() || exp_ptr[DRAIN_STREAM] < exp_end[DRAIN_STREAM]) begin
            @(posedge clk);
            if (cycle > start + 2000)
                fail("frame end segment did not drain");
        end
        if (burst_state != 0)
            fail("queued lines never drained");
    endtask

    // ------------------------------------------------------------------------
    // Command sequencer
    // ------------------------------------------------------------------------

    // One request may wait behind the one in flight, so requests marked
    // not to wait reach the master back to back.
    task automatic ring_issue(logic [127:0] c);
        @(posedge ring_clk);
        while (ring_start)
            @(posedge ring_clk);
        ring_posted = c;
        ring_start  = 1'b1;
        @(posedge ring_clk);
    endtask

    task automatic ring_collect();
        while (ring_start || ring_state == 1 || ring_state == 2)
            @(posedge ring_clk);
    endtask

    task automatic final_checks();
        for (int sid = 0; sid < STREAMS; sid++) begin
            if (in_line[sid])
                fail($sformatf("port %0d vc %0d: line not ended", sid / 4, sid % 4));
            while (exp_ptr[sid] < exp_end[sid] && exp_mem[exp_ptr[sid]][155]) begin
                count_drop(sid, exp_mem[exp_ptr[sid]]);
                exp_ptr[sid] = item_last(exp_ptr[sid]) + 1;
            end
            if (exp_ptr[sid] < exp_end[sid])
                fail($sformatf("missing beats on port %0d vc %0d from expected %0d: %s",
                               sid / 4, sid % 4, exp_ptr[sid], describe(exp_mem[exp_ptr[sid]])));
            if (stream_losses[sid] > 0 && stream_flags[sid] == 0)
                fail($sformatf("port %0d vc %0d lost %0d items with no error flag",
                               sid / 4, sid % 4, stream_losses[sid]));
        end
        if (beats_checked == 0)
            fail("no beat was checked");
    endtask

    task automatic figures();
        real lowest = -1.0;
        for (int p = 0; p < 6; p++)
            if (counted[p]) begin
                real rate;
                if (first_word[p] < 0)
                    fail($sformatf("port %0d counted with no words driven", p));
                rate = real'(intact_bits[p]) / real'(last_word[p] - first_word[p] + 1);
                $display("note: port %0d delivered %0d trio bits intact in %0d cycles",
                         p, intact_bits[p], last_word[p] - first_word[p] + 1);
                if (lowest < 0.0 || rate < lowest)
                    lowest = rate;
            end
        if (lowest >= 0.0)
            $display("FIGURE port_accept_gbps %.2f", lowest * 1.1);
        if (latency_seen > 0) begin
            $display("note: %0d frame-start markers measured", latency_seen);
            for (int p = 0; p < 6; p++)
                if (latency_port[p] >= 0)
                    $display("note: port %0d frame-start latency up to %0d cycles", p, latency_port[p]);
            for (int s = 0; s < 16; s++)
                if (latency_segment[s] >= 0)
                    $display("note: segment %0d frame-start latency up to %0d cycles", s, latency_segment[s]);
            $display("FIGURE fs_latency_cycles %0d", latency_max);
        end
        $display("FIGURE cycles %0d", cycle);
        if (latency_over > 0)
            fail($sformatf("%0d frame starts above the bound of %0d cycles, largest %0d",
                           latency_over, FS_LATENCY_MAX, latency_max));
    endtask

    initial begin
        string path;
        int    phase;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        trace = $test$plusargs("trace");
        path = $sformatf("tests/cases/%s.stim.hex", test_name);
        $readmemh(path, stim_mem);
        path = $sformatf("tests/cases/%s.exp.hex", test_name);
        $readmemh(path, exp_mem);
        path = $sformatf("tests/cases/%s.cmd.hex", test_name);
        $readmemh(path, cmd_mem);
        if (cmd_mem[0][127:120] != 8'h01)
            fail($sformatf("no command file for test %s", test_name));
        for (int s = 0; s < 18; s++)
            stim_ptr[s] = int'(stim_mem[s]);
        for (int sid = 0; sid < STREAMS; sid++) begin
            exp_ptr[sid] = int'(exp_mem[sid][31:0]);
            exp_end[sid] = int'(exp_mem[sid + 1][31:0]);
            in_line[sid] = 1'b0;
            stream_losses[sid] = 0;
            stream_flags[sid] = 0;
        end
        for (int p = 0; p < 6; p++) begin
            intact_bits[p] = 0;
            counted[p] = 1'b0;
            latency_port[p] = -1;
        end
        for (int s = 0; s < 16; s++)
            latency_segment[s] = -1;
        for (int n = 0; n < 4; n++) begin
            held_live[n] = 1'b0;
            rr_active[n] = 1'b0;
        end
        clear_observed();
        $display("note: test %s, clk period %.4f ns", test_name, period_ns);

        // both resets at start
        repeat (4) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        @(posedge clk);
        rst_n <= 1'b1;
        repeat (12) @(posedge ring_clk);

        for (command_index = 0; command_index < CMD_DEPTH; command_index++) begin
            logic [127:0] c;
            int           arg;
            c = cmd_mem[command_index];
            arg = int'(c[87:64]);
            case (c[127:120])
                8'h00: break;
                8'h01: watchdog = cycle + longint'(arg);
                8'h02: begin
                    @(posedge clk);
                    seg_base[segment] = cycle + 1;
                    segment++;
                    go_request <= go_request + 1;
                    @(posedge clk);
                end
                8'h03: while (!stim_idle_all()) @(posedge clk);
                8'h04: begin
                    phase = arg;
                    forever begin
                        bit done;
                        done = 1'b1;
                        @(posedge clk);
                        for (int sid = 0; sid < STREAMS; sid++)
                            if (!stream_drained(sid, phase))
                                done = 1'b0;
                        if (done || cycle - last_beat > longint'(c[63:32]))
                            break;
                    end
                    settle(phase);
                end
                8'h05: begin
                    ring_issue(c);
                    if (!c[116])
                        ring_collect();
                end
                8'h06: for (int n = 0; n < 4; n++) ready_mode[n] = c[32 + 4 * n +: 4];
                8'h07: begin
                    // Reset pins change between edges, so every edge sees one value.
                    @(negedge clk);
                    if (c[112]) begin
                        // flush one edge later, once no beat can be taken
                        rst_n <= 1'b0;
                        @(posedge clk);
                        for (int sid = 0; sid < STREAMS; sid++) begin
                            in_line[sid] = 1'b0;
                            while (exp_ptr[sid] < exp_end[sid] && phase_of(exp_ptr[sid]) < arg)
                                exp_ptr[sid]++;
                        end
                        clear_observed();
                    end else
                        rst_n <= 1'b1;
                end
                8'h08: begin
                    @(negedge ring_clk);
                    ring_rst_n <= c[112] ? 1'b0 : 1'b1;
                    if (!c[112])
                        ring_release = ring_cycle;
                end
                8'h13: begin
                    // ring reset pin at a given offset in ps after a ring_clk edge
                    @(posedge ring_clk);
                    #(real'(arg) / 1000.0);
                    ring_rst_n <= c[112] ? 1'b0 : 1'b1;
                    if (!c[112])
                        ring_release = ring_cycle;
                end
                8'h09: repeat (arg) @(posedge clk);
                8'h14: begin
                    // core clock period in ps, 0 for the run's own
                    @(negedge clk);
                    period_ns = arg == 0 ? run_period_ns : real'(arg) / 1000.0;
                    $display("note: clk period %.4f ns from cycle %0d", period_ns, cycle);
                end
                8'h0A: repeat (arg) @(posedge ring_clk);
                8'h0B: ring_collect();
                8'h0D: begin
                    int waited;
                    waited = 0;
                    while (!ring_rsp_valid) begin
                        @(posedge ring_clk);
                        if (++waited > 4000)
                            fail("ring response never presented");
                    end
                end
                8'h0E: begin
                    rate_output = int'(c[111:108]);
                    rate_target = arg;
                    rate_state = 1;
                end
                8'h0F: begin
                    quiet_source = int'(c[111:108]);
                    quiet_until = cycle + longint'(arg);
                end
                8'h10: begin
                    int p;
                    p = int'(c[111:108]);
                    if (arg[0] && line_drops[p] == 0)
                        fail($sformatf("port %0d dropped no line", p));
                    if (arg[1] && line_cuts[p] == 0)
                        fail($sformatf("port %0d truncated no line", p));
                    if (arg[2] && marker_drops[p] == 0)
                        fail($sformatf("port %0d dropped no marker", p));
                    $display("note: port %0d lost %0d lines, truncated %0d, dropped %0d markers",
                             p, line_drops[p], line_cuts[p], marker_drops[p]);
                end
                8'h12: begin
                    int n;
                    n = int'(c[111:108]);
                    if (rr_active[n])
                        fail($sformatf("round-robin window on out%0d opened twice", n));
                    rr_active[n] = 1'b1;
                    rr_ports[n] = arg[5:0];
                    rr_target[n] = arg[15:8];
                    rr_last[n] = -1;
                    for (int p = 0; p < 6; p++)
                        rr_count[n][p] = 0;
                    rr_opened++;
                end
                8'h11: begin
                    longint target;
                    target = seg_base[segment - 1] + longint'(arg);
                    if (cycle > target)
                        fail($sformatf("command schedule overrun: cycle %0d past %0d", cycle, target));
                    while (cycle < target)
                        @(posedge clk);
                end
                default: fail($sformatf("unknown command %02h", c[127:120]));
            endcase
        end
        if (rate_state != 0)
            fail("drain rate check never completed");
        ring_collect();
        if (rr_closed != rr_opened)
            fail($sformatf("%0d of %0d round-robin windows never completed", rr_opened - rr_closed, rr_opened));

        // late beats count as extra
        repeat (200) @(posedge clk);
        final_checks();
        if (test_name == "stall") begin
            frame_end_in_drain();
            repeat (200) @(posedge clk);
            final_checks();
        end
        figures();
        $display("note: %0d beats checked", beats_checked);
        if (!failed)
            $display("BENCH PASS");
        $finish;
    end

endmodule
