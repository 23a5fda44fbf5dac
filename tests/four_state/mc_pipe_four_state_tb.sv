// Partition four-state testbench

`timescale 1ns/1ps

module mc_pipe_four_state_tb;

    localparam int RESET_CYCLES = 6;
    localparam int IDLE_CYCLES = 40;
    localparam int TRAFFIC_CYCLES = 4000;
    localparam int FILL_LATENCY = 30;
    localparam int COMMANDS = 3;

    // Every length nibble says one beat, and a zero beat is a valid one-beat block
    localparam logic [127:0] LENGTH_BEAT = {32{4'h1}};
    localparam logic [127:0] BLOCK_BEAT = '0;

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    logic         cmd_valid;
    logic         cmd_ready;
    logic [9:0]   cmd_x;
    logic [9:0]   cmd_y;
    logic [3:0]   cmd_w;
    logic [3:0]   cmd_h;
    logic [15:0]  cmd_mvx;
    logic [15:0]  cmd_mvy;
    logic [3:0]   cmd_ref;
    logic         cmd_newpic;
    logic         pred_valid;
    logic         pred_ready;
    logic [63:0]  pred_data;
    logic         pred_plane;
    logic         pred_last;
    logic         miss_valid;
    logic         miss_ready;
    logic         miss_kind;
    logic [3:0]   miss_ref;
    logic         miss_plane;
    logic [7:0]   miss_ux;
    logic [9:0]   miss_uy;
    logic [2:0]   miss_beats;
    logic         fill_valid;
    logic [127:0] fill_data;
    logic         fill_last;
    logic         fill_err;
    logic         cfg_enable;
    logic [9:0]   cfg_width;
    logic [9:0]   cfg_height;
    logic         sts_idle;
    logic         sts_err;
    logic         sts_hit;
    logic         sts_miss;
    logic         scan_en;
    logic         test_mode;
    logic [3:0]   scan_in;
    logic [3:0]   scan_out;

    mc_pipe dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .cmd_valid  (cmd_valid),
        .cmd_ready  (cmd_ready),
        .cmd_x      (cmd_x),
        .cmd_y      (cmd_y),
        .cmd_w      (cmd_w),
        .cmd_h      (cmd_h),
        .cmd_mvx    (cmd_mvx),
        .cmd_mvy    (cmd_mvy),
        .cmd_ref    (cmd_ref),
        .cmd_newpic (cmd_newpic),
        .pred_valid (pred_valid),
        .pred_ready (pred_ready),
        .pred_data  (pred_data),
        .pred_plane (pred_plane),
        .pred_last  (pred_last),
        .miss_valid (miss_valid),
        .miss_ready (miss_ready),
        .miss_kind  (miss_kind),
        .miss_ref   (miss_ref),
        .miss_plane (miss_plane),
        .miss_ux    (miss_ux),
        .miss_uy    (miss_uy),
        .miss_beats (miss_beats),
        .fill_valid (fill_valid),
        .fill_data  (fill_data),
        .fill_last  (fill_last),
        .fill_err   (fill_err),
        .cfg_enable (cfg_enable),
        .cfg_width  (cfg_width),
        .cfg_height (cfg_height),
        .sts_idle   (sts_idle),
        .sts_err    (sts_err),
        .sts_hit    (sts_hit),
        .sts_miss   (sts_miss),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    always #5 clk = ~clk;

    // Control outputs, and the fields of a valid miss
    localparam int CONTROLS = 12;
    localparam string CONTROL_NAMES [CONTROLS] = '{"cmd_ready", "pred_valid", "pred_plane", "pred_last",
        "miss_valid", "miss_kind", "sts_idle", "sts_err", "sts_hit", "sts_miss", "miss_plane", "miss fields"};

    function automatic logic [CONTROLS-1:0] control_known();
        logic [CONTROLS-1:0] known;
        known[0] = !$isunknown(cmd_ready);
        known[1] = !$isunknown(pred_valid);
        known[2] = !$isunknown(pred_plane);
        known[3] = !$isunknown(pred_last);
        known[4] = !$isunknown(miss_valid);
        known[5] = !$isunknown(miss_kind);
        known[6] = !$isunknown(sts_idle);
        known[7] = !$isunknown(sts_err);
        known[8] = !$isunknown(sts_hit);
        known[9] = !$isunknown(sts_miss);
        known[10] = miss_valid !== 1'b1 || !$isunknown(miss_plane);
        known[11] = miss_valid !== 1'b1 || !$isunknown({miss_ref, miss_ux, miss_uy, miss_beats});
        return known;
    endfunction

    int unknown_cycles = 0;
    int checked_cycles = 0;
    int reset_cycles_checked = 0;
    int reset_faults = 0;
    int unknown_count [CONTROLS];
    time first_unknown [CONTROLS];
    time last_unknown [CONTROLS];
    bit in_reset = 1'b0;
    bit checking = 1'b0;

    // Check every cycle, between the edges
    always @(negedge clk) begin
        logic [CONTROLS-1:0] known;
        if (in_reset) begin
            reset_cycles_checked++;
            if (cmd_ready !== 1'b0 || pred_valid !== 1'b0 || miss_valid !== 1'b0) begin
                reset_faults++;
                $display("four_state_tb: handshake output not low in reset at %0t: cmd_ready %b pred_valid %b miss_valid %b",
                         $time, cmd_ready, pred_valid, miss_valid);
            end
        end
        if (checking) begin
            checked_cycles++;
            known = control_known();
            if (!(&known)) begin
                unknown_cycles++;
            end
            for (int i = 0; i < CONTROLS; i++) begin
                if (!known[i]) begin
                    if (unknown_count[i] == 0) begin
                        first_unknown[i] = $time;
                        $display("four_state_tb: %s unknown at %0t", CONTROL_NAMES[i], $time);
                    end
                    unknown_count[i]++;
                    last_unknown[i] = $time;
                end
            end
        end
    end

    // Memory side: each miss is answered in order after a fixed latency
    int fill_due [$];
    int fill_beats [$];
    bit fill_length [$];
    int cycle = 0;
    int misses = 0;
    int fill_beats_sent = 0;
    int beat = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && miss_valid === 1'b1) begin
            fill_due.push_back(cycle + FILL_LATENCY);
            fill_beats.push_back(miss_kind ? 1 : int'(miss_beats));
            fill_length.push_back(miss_kind);
            misses++;
        end
        if (fill_due.size() > 0 && fill_due[0] <= cycle) begin
            fill_valid <= 1'b1;
            fill_data <= fill_length[0] ? LENGTH_BEAT : BLOCK_BEAT;
            fill_last <= (beat == fill_beats[0] - 1);
            fill_err <= 1'b0;
            fill_beats_sent++;
            if (beat == fill_beats[0] - 1) begin
                beat = 0;
                void'(fill_due.pop_front());
                void'(fill_beats.pop_front());
                void'(fill_length.pop_front());
            end else begin
                beat++;
            end
        end else begin
            fill_valid <= 1'b0;
            fill_data <= 'x;
            fill_last <= 1'bx;
            fill_err <= 1'bx;
        end
    end

    // Command side: valid only while the registered ready copy is high
    logic ready_copy = 1'b0;
    int commands_sent = 0;
    int commands_done = 0;
    int beats_received = 0;
    bit traffic = 1'b0;

    always @(posedge clk) begin
        ready_copy <= rst_n && cmd_ready === 1'b1;
        if (pred_valid === 1'b1) begin
            beats_received++;
            if (pred_last === 1'b1) begin
                commands_done++;
            end
        end
        if (traffic && ready_copy && commands_sent < COMMANDS) begin
            cmd_valid <= 1'b1;
            cmd_x <= 10'd2 + 10'(commands_sent);
            cmd_y <= 10'd1;
            cmd_w <= 4'd3;
            cmd_h <= 4'd1;
            cmd_mvx <= 16'sd5 + 16'(commands_sent);
            cmd_mvy <= -16'sd3;
            cmd_ref <= 4'd2;
            cmd_newpic <= commands_sent == 0;
            commands_sent++;
        end else begin
            cmd_valid <= 1'b0;
            cmd_x <= 'x;
            cmd_y <= 'x;
            cmd_w <= 'x;
            cmd_h <= 'x;
            cmd_mvx <= 'x;
            cmd_mvy <= 'x;
            cmd_ref <= 'x;
            cmd_newpic <= 1'bx;
        end
    end

    initial begin
        $timeformat(-9, 1, " ns", 0);
        cmd_valid = 1'b0;
        pred_ready = 1'b1;
        miss_ready = 1'b1;
        fill_valid = 1'b0;
        fill_data = 'x;
        fill_last = 1'bx;
        fill_err = 1'bx;
        cfg_enable = 1'b0;
        cfg_width = 10'd63;
        cfg_height = 10'd31;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 'x;

        // Apply reset
        $display("four_state_tb: reset for %0d cycles", RESET_CYCLES);
        #1 rst_n = 1'b0;
        in_reset = 1'b1;
        repeat (RESET_CYCLES) @(posedge clk);
        #1 rst_n = 1'b1;
        in_reset = 1'b0;

        // Idle after reset
        checking = 1'b1;
        $display("four_state_tb: reset released, idle for %0d cycles", IDLE_CYCLES);
        repeat (IDLE_CYCLES) @(posedge clk);

        // A little traffic
        $display("four_state_tb: enabling the stream and sending %0d commands", COMMANDS);
        cfg_enable = 1'b1;
        traffic = 1'b1;
        for (int n = 0; n < TRAFFIC_CYCLES && commands_done < COMMANDS; n++) begin
            @(posedge clk);
            if (n % 1000 == 999) begin
                $display("four_state_tb: %0d traffic cycles, %0d commands done, %0d misses", n + 1, commands_done, misses);
            end
        end
        repeat (20) @(posedge clk);

        // Disable and drain
        cfg_enable = 1'b0;
        for (int n = 0; n < 400 && sts_idle !== 1'b1; n++) begin
            @(posedge clk);
        end
        repeat (5) @(posedge clk);

        $display("four_state_tb: %0d cycles checked after reset, %0d with an unknown control output",
                 checked_cycles, unknown_cycles);
        $display("four_state_tb: %0d cycles checked in reset, %0d with a handshake output not low",
                 reset_cycles_checked, reset_faults);
        for (int i = 0; i < CONTROLS; i++) begin
            if (unknown_count[i] != 0) begin
                $display("four_state_tb: %s unknown in %0d cycles, from %0t to %0t",
                         CONTROL_NAMES[i], unknown_count[i], first_unknown[i], last_unknown[i]);
            end
        end
        $display("four_state_tb: %0d commands sent, %0d done, %0d prediction beats, %0d misses, %0d fill beats, idle %b",
                 commands_sent, commands_done, beats_received, misses, fill_beats_sent, sts_idle);
        if (unknown_cycles != 0 || reset_faults != 0 || checked_cycles == 0 || reset_cycles_checked == 0) begin
            $error("four_state_tb: FAIL, control outputs unknown after reset or handshake outputs live in reset");
        end else if (commands_done != COMMANDS || sts_idle !== 1'b1) begin
            $error("four_state_tb: FAIL, the traffic did not complete");
        end else begin
            $display("four_state_tb: PASS");
        end
        $finish;
    end

endmodule
