--- a/tb/bevel_mc_tb.sv
+++ b/tb/bevel_mc_tb.sv
@@ -38,6 +38,12 @@
     logic rst_n   = 1'b1;
     logic hresetn = 1'b1;
 
+    // The DUT's hresetn, which a test can hold low past the bench's own release
+    logic hresetn_late = 1'b0;
+    logic dut_hresetn;
+
+    assign dut_hresetn = hresetn && !hresetn_late;
+
     logic [STREAMS-1:0]         cmd_valid;
     logic [STREAMS-1:0]         cmd_ready;
     logic [STREAMS*10-1:0]      cmd_x;
@@ -90,7 +96,7 @@
         .clk           (clk),
         .rst_n         (rst_n),
         .hclk          (hclk),
-        .hresetn       (hresetn),
+        .hresetn       (dut_hresetn),
         .cmd_valid     (cmd_valid),
         .cmd_ready     (cmd_ready),
         .cmd_x         (cmd_x),
@@ -522,6 +528,7 @@
     int          result_waits;
     real         taken_ns;
     bit          taken_in_reset;
+    bit          present_in_reset = 1'b0;
 
     // Edges of the last core reset
     real         core_fall_ns = 0.0;
@@ -633,6 +640,20 @@
             bus_state = BUS_IDLE;
             bus_idle = 1'b1;
             error_first_cycle = 1'b0;
+
+            // Present an address phase while the slave is still in reset, as a master whose own reset ended
+            // earlier does, so that the slave takes it on the first hclk edge after hresetn rises
+            if (present_in_reset && request_pending) begin
+                present_in_reset = 1'b0;
+                request_pending  = 1'b0;
+                ahb_hsel   <= 1'b1;
+                ahb_htrans <= 2'b10;
+                ahb_haddr  <= request_address;
+                ahb_hwrite <= request_write;
+                ahb_hsize  <= request_size;
+                bus_state = BUS_ADDRESS;
+                bus_idle = 1'b0;
+            end
         end else begin
             case (bus_state)
                 BUS_DATA: begin
@@ -2490,6 +2511,341 @@
         $display("FIGURE hit_latency_alignment_max %0d", worst);
     endtask
 
+    // ------------------------------------------------------------------
+    // Commands that the top's command slice holds when ENABLE is cleared
+
+    // Beats that the result slice may still hold when its pipe reports idle
+    localparam int RESULT_SLICE_BEATS = 6;
+
+    // Cycles from the last beat and burst of a disabled stream to STATUS.IDLE
+    localparam int IDLE_CYCLES = 8;
+
+    bit  ready_watch [STREAMS];
+    bit  ready_rose [STREAMS];
+    bit  drain_watch [STREAMS];
+    int  drained_cycle [STREAMS];
+    real drained_ns [STREAMS];
+
+    initial begin
+        for (int s = 0; s < STREAMS; s++) begin
+            ready_watch[s]   = 1'b0;
+            ready_rose[s]    = 1'b0;
+            drain_watch[s]   = 1'b0;
+            drained_cycle[s] = -1;
+            drained_ns[s]    = 0.0;
+        end
+    end
+
+    // Note a rise of cmd_ready, and the cycle after which a disabled stream has no beat or burst to come
+    always @(posedge clk) begin
+        for (int s = 0; s < stream_count; s++) begin
+            if (ready_watch[s] && cmd_ready[s]) begin
+                ready_rose[s] = 1'b1;
+            end
+            if (drain_watch[s] && drained_cycle[s] < 0 && expect_queue[s].size() == 0 && u_memory.outstanding(s) == 0) begin
+                drained_cycle[s] = cycle;
+                drained_ns[s]    = $realtime;
+            end
+        end
+    end
+
+    // A layout write while the stream drains must be dropped with CFG_ERR. The write is executed between its
+    // address phase and its response, and beats only leave after a disable, so beats still to come at the
+    // response were still to come when it was executed.
+    task automatic drain_config_write(int s, string round);
+        logic [31:0] size_value;
+        logic [31:0] status;
+        logic [31:0] size_read;
+        int remaining;
+        int bursts;
+        size_value = {6'd0, 10'd1, 6'd0, 10'd3};
+        register_write(stream_register(s, PIC_SIZE), size_value);
+        remaining = expect_queue[s].size();
+        bursts    = u_memory.outstanding(s);
+        register_read(stream_register(s, STATUS), status);
+        register_read(stream_register(s, PIC_SIZE), size_read);
+        if ((remaining > RESULT_SLICE_BEATS || bursts > 0) &&
+            (!status[3] || size_read !== mc_bus::layout_value(stream_config[s], 0))) begin
+            fail($sformatf("disable_drain %s: PIC_SIZE write taken with %0d beats of accepted commands still to come and %0d burst beats outstanding: STATUS %08h, PIC_SIZE %08h",
+                           round, remaining, bursts, status, size_read));
+        end
+        register_write(stream_register(s, STATUS), 32'h0000_0008);
+    endtask
+
+    // Poll STATUS from the disable until IDLE, trying layout writes while beats are still to come. A read
+    // taken IDLE_CYCLES after the last beat and burst is executed later still, so it must show IDLE.
+    task automatic drain_polls(int s, string round, output int attempts, output int idle_read);
+        logic [31:0] status;
+        int polls;
+        int remaining;
+        int bursts;
+        polls     = 0;
+        attempts  = 0;
+        idle_read = -1;
+        forever begin
+            register_read(stream_register(s, STATUS), status);
+            remaining = expect_queue[s].size();
+            bursts    = u_memory.outstanding(s);
+            polls++;
+            if (status[1]) begin
+                fail($sformatf("disable_drain %s: STATUS %08h after ENABLE was cleared", round, status));
+            end
+            if (status[0]) begin
+                idle_read = int'($floor((taken_ns - drained_ns[s]) / period_ns));
+                if (remaining > RESULT_SLICE_BEATS || bursts > 0) begin
+                    fail($sformatf("disable_drain %s: STATUS.IDLE read 1 with %0d beats of %0d accepted commands still to come and %0d burst beats outstanding",
+                                   round, remaining, open_commands[s].size(), bursts));
+                    drain_config_write(s, round);
+                    attempts++;
+                end
+                break;
+            end
+            if (drained_cycle[s] >= 0 && taken_ns >= drained_ns[s] + IDLE_CYCLES * period_ns) begin
+                fail($sformatf("disable_drain %s: STATUS.IDLE read 0 in a read taken %0d cycles after the last beat and burst",
+                               round, int'($floor((taken_ns - drained_ns[s]) / period_ns))));
+                break;
+            end
+            if (polls % 3 == 1 && remaining > RESULT_SLICE_BEATS) begin
+                drain_config_write(s, round);
+                attempts++;
+            end
+            if (polls == IDLE_POLLS) begin
+                fail($sformatf("disable_drain %s: STATUS.IDLE still 0 after %0d polls, %0d beats still to come", round, polls, remaining));
+                break;
+            end
+        end
+    endtask
+
+    // Disable a stream whose command slice is full
+    // The parser keeps cmd_valid high with more commands than the pipe queue and the slice can hold. While
+    // the stream is enabled, a low cmd_ready means a full slice, so cmd_ready low from then until the write's
+    // response shows that the slice held commands on the edge that cleared ENABLE.
+    task automatic disable_round(int s, string round, command_list_t commands, int delay, int stall_cycles);
+        logic [31:0] size_read;
+        int waited;
+        int refused;
+        int attempts;
+        int idle_read;
+        int first_open;
+        drain_watch[s]   = 1'b0;
+        drained_cycle[s] = -1;
+        ready_rose[s]    = 1'b0;
+        if (stall_cycles > 0) begin
+            ready_percent = 0;
+        end
+        append(s, commands);
+
+        // Wait until the parser has held a command against a low cmd_ready for 20 cycles
+        waited  = 0;
+        refused = 0;
+        do begin
+            @(negedge clk);
+            waited++;
+            refused = (cmd_valid[s] && !cmd_ready[s]) ? refused + 1 : 0;
+        end while (refused < 20 && waited < 5000);
+        if (refused < 20) begin
+            fail($sformatf("disable_drain %s: cmd_ready never stayed low with a command waiting", round));
+        end
+        ready_watch[s] = 1'b1;
+        wait_cycles(delay);
+
+        // Clear ENABLE, and release pred_ready some time later
+        register_write(stream_register(s, CTRL), 32'd0);
+        ready_watch[s] = 1'b0;
+        drain_watch[s] = 1'b1;
+        first_open = open_commands[s].size() > 0 ? open_commands[s][0] : command_count;
+        $display("disable_drain %s: ENABLE cleared, commands %0d to %0d accepted and %0d beats to come, cmd_ready low since cycle %0d",
+                 round, first_open, command_count - 1, expect_queue[s].size(), cycle - refused - delay);
+        if (ready_rose[s]) begin
+            fail($sformatf("disable_drain %s: cmd_ready rose before ENABLE was cleared, so the command slice was not full", round));
+        end
+        if (stall_cycles > 0) begin
+            wait_cycles(stall_cycles);
+            ready_percent = 100;
+        end
+
+        drain_polls(s, round, attempts, idle_read);
+        wait_cycles(40);
+        if (expect_queue[s].size() != 0 || u_memory.outstanding(s) != 0) begin
+            fail($sformatf("disable_drain %s: %0d beats of accepted commands and %0d burst beats still outstanding after STATUS.IDLE",
+                           round, expect_queue[s].size(), u_memory.outstanding(s)));
+        end else begin
+            $display("disable_drain %s: last beat and burst at cycle %0d, first IDLE read taken %0d cycles after it, %0d layout writes tried while draining",
+                     round, drained_cycle[s], idle_read, attempts);
+        end
+        register_expect(stream_register(s, STATUS), 32'h1, 32'hb);
+
+        // Put the layout back if a write got through, then enable again for the waiting commands
+        register_read(stream_register(s, PIC_SIZE), size_read);
+        if (size_read !== mc_bus::layout_value(stream_config[s], 0)) begin
+            register_write(stream_register(s, PIC_SIZE), mc_bus::layout_value(stream_config[s], 0));
+        end
+        register_write(stream_register(s, STATUS), 32'h0000_0008);
+        drain_watch[s] = 1'b0;
+        register_write(stream_register(s, CTRL), 32'd1);
+        wait_stream(s);
+    endtask
+
+    // Case: ENABLE cleared while the top's slice holds accepted commands, with pred_ready high and low
+    task automatic run_disable_drain();
+        command_list_t commands;
+        command_t command;
+        u_memory.latency_min = 1;
+        u_memory.latency_max = 10;
+        setup_stream(1, 128, 64, 1, 1);
+
+        // 4x4 commands without motion, pred_ready high
+        commands.delete();
+        for (int i = 0; i < 9; i++) begin
+            commands.push_back(make_command(random_range(0, 31), random_range(0, 15), 0, 0, 0, 0, 0));
+        end
+        disable_round(1, "4x4", commands, 130, 0);
+
+        // A 32x32 command that fills the result port, small ones for the pipe queue and 64x64 ones for the slice
+        commands.delete();
+        commands.push_back(make_command(random_range(0, 24), random_range(0, 8), 7, 7, random_range(-40, 40), random_range(-40, 40), 0));
+        for (int i = 0; i < 4; i++) begin
+            commands.push_back(make_command(random_range(0, 31), random_range(0, 15), 0, 0, 0, 0, 0));
+        end
+        for (int i = 0; i < 2; i++) begin
+            commands.push_back(make_command(random_range(0, 16), 0, 15, 15, random_range(-40, 40), random_range(-40, 40), 0));
+        end
+        for (int i = 0; i < 2; i++) begin
+            commands.push_back(make_command(random_range(0, 31), random_range(0, 15), 0, 0, 0, 0, 0));
+        end
+        disable_round(1, "stalled", commands, 100, 400);
+
+        // Larger commands with fractional vectors and slower reads, pred_ready high
+        u_memory.latency_min = 20;
+        u_memory.latency_max = 120;
+        commands.delete();
+        for (int i = 0; i < 9; i++) begin
+            command = make_command(0, 0, random_range(3, 7), random_range(3, 7), random_range(-60, 60), random_range(-60, 60), 0);
+            command.x = random_range(0, 31 - command.w);
+            command.y = random_range(0, 15 - command.h);
+            commands.push_back(command);
+        end
+        disable_round(1, "16x16 to 32x32", commands, 60, 0);
+        check_counters(1, 1'b0);
+    endtask
+
+    // ------------------------------------------------------------------
+    // Register accesses taken on the first hclk edge after hresetn rises
+
+    // Hold hresetn low for four hclk periods and release it 100 ps before the edge that takes the access.
+    // With late set, the DUT's hresetn rises 10 ps after that edge instead. This is how a release inside the
+    // recovery window of the bus reset synchronizer's first stage shows without delays: the stage takes the
+    // release one edge late, and the synchronized reset stays low over the next two edges. With core_low set,
+    // rst_n is low for ten hclk periods and rises in the cycle before that edge, so the access is taken while
+    // core_up is low and held.
+    task automatic access_at_release(bit write, logic [11:0] address, logic [31:0] data, bit late, bit core_low,
+                                     output logic [31:0] read_data, output bit error);
+        wait (!request_pending && bus_idle);
+        @(posedge hclk);
+        if (core_low) begin
+            #0.3;
+            rst_n = 1'b0;
+        end
+        repeat (6) @(posedge hclk);
+        #(hclk_period_ns - 0.1);
+        hresetn      = 1'b0;
+        hresetn_late = late;
+        repeat (3) @(posedge hclk);
+        #0.2;
+        request_write    = write;
+        request_address  = address;
+        request_data     = data;
+        request_size     = 3'd2;
+        result_done      = 1'b0;
+        result_aborted   = 1'b0;
+        request_pending  = 1'b1;
+        present_in_reset = 1'b1;
+        @(posedge hclk);
+        if (core_low) begin
+            #0.5;
+            rst_n = 1'b1;
+            #(hclk_period_ns - 0.6);
+        end else begin
+            #(hclk_period_ns - 0.1);
+        end
+        hresetn = 1'b1;
+        @(posedge hclk);
+        #0.01;
+        hresetn_late = 1'b0;
+        if (bus_state != BUS_DATA) begin
+            fail($sformatf("fabric_release: %s of %03h not taken on the first edge after hresetn", access_name(write), address));
+        end
+        wait (result_done);
+        read_data = result_data;
+        error     = result_error | result_aborted;
+    endtask
+
+    // Read back a write taken after hresetn, then write another value. A second execution of the first write
+    // after its response would show in the last read.
+    task automatic check_release_write(logic [11:0] address, logic [31:0] written, logic [31:0] other, string what);
+        logic [31:0] data;
+        register_read(address, data);
+        if (data !== written) begin
+            fail($sformatf("fabric_release: %s answered OKAY, the register reads %08h, expected %08h", what, data, written));
+        end
+        register_write(address, other);
+        wait_cycles(crossing_recovery);
+        register_read(address, data);
+        if (data !== other) begin
+            fail($sformatf("fabric_release: %s executed again, the register reads %08h after %08h was written over it", what, data, other));
+        end
+    endtask
+
+    // Case: an access on the first hclk edge after hresetn, with the bus reset synchronizer on time and late
+    task automatic run_fabric_release();
+        logic [31:0] data;
+        logic [31:0] expected;
+        bit error;
+        string what;
+        string timing;
+        bit late;
+        for (int round = 0; round < 2; round++) begin
+            late   = round == 1;
+            timing = late ? "late" : "on time";
+
+            // Read STATUS of a disabled, idle stream, then a written DPB_BASE
+            what = $sformatf("read of STATUS, synchronizer %s", timing);
+            access_at_release(1'b0, stream_register(0, STATUS), 32'h0, late, 1'b0, data, error);
+            $display("fabric_release: %s: %s with %08h", what, response_name(error), data);
+            if (error || data !== 32'h0000_0001) begin
+                fail($sformatf("fabric_release: %s: %s with %08h, expected OKAY with 00000001", what, response_name(error), data));
+            end
+            expected = 32'h0abc_0000 + 32'(random_range(0, 65535));
+            register_write(stream_register(0, DPB_BASE), expected);
+            what = $sformatf("read of DPB_BASE, synchronizer %s", timing);
+            access_at_release(1'b0, stream_register(0, DPB_BASE), 32'h0, late, 1'b0, data, error);
+            $display("fabric_release: %s: %s with %08h", what, response_name(error), data);
+            if (error || data !== expected) begin
+                fail($sformatf("fabric_release: %s: %s with %08h, expected OKAY with %08h", what, response_name(error), data, expected));
+            end
+
+            // Write with the core up
+            expected = 32'h0123_0000 + 32'(random_range(0, 65535));
+            what = $sformatf("write of DPB_BASE, synchronizer %s", timing);
+            access_at_release(1'b1, stream_register(0, DPB_BASE), expected, late, 1'b0, data, error);
+            $display("fabric_release: %s: %s", what, response_name(error));
+            if (error) begin
+                fail($sformatf("fabric_release: %s: ERROR, expected OKAY", what));
+            end
+            check_release_write(stream_register(0, DPB_BASE), expected, expected ^ 32'h00ff_0000, what);
+
+            // Write taken while core_up is low after a core reset, which the slave holds
+            expected = {6'd0, 10'(random_range(1, 1023)), 6'd0, 10'(random_range(1, 1023))};
+            what = $sformatf("held write of PIC_SIZE, synchronizer %s", timing);
+            access_at_release(1'b1, stream_register(0, PIC_SIZE), expected, late, 1'b1, data, error);
+            $display("fabric_release: %s: %s after %0d wait states", what, response_name(error), result_waits);
+            if (error) begin
+                fail($sformatf("fabric_release: %s: ERROR, expected OKAY", what));
+            end
+            check_release_write(stream_register(0, PIC_SIZE), expected, expected ^ 32'h0005_0003, what);
+        end
+    endtask
+
     task automatic run_test(string name);
         case (name)
             "workload":     run_workload();
@@ -2509,6 +2865,8 @@
             "alignments":   run_alignments();
             "reset_access": run_reset_access();
             "short_reset":  run_short_reset();
+            "disable_drain": run_disable_drain();
+            "fabric_release": run_fabric_release();
             default:        fail($sformatf("unknown test %s", name));
         endcase
     endtask
--- a/tb/unit/mc_handshake_tb.sv
+++ b/tb/unit/mc_handshake_tb.sv
@@ -94,6 +94,7 @@
     int clk_phase;
     int hclk_phase;
     int scenarios = 300;
+    int acknowledge_cases = 30;
     int error_cycles = 8;
     int kinds = 'h3ff;
     int mode;
@@ -136,6 +137,7 @@
     logic [RESPONSE_WIDTH-1:0] entry_data [ENTRIES];
     longint                    entry_start [ENTRIES];
     longint                    entry_executed_at [ENTRIES];
+    longint                    entry_completed_at [ENTRIES];
     int                        entry_executions [ENTRIES];
     bit                        entry_closed [ENTRIES];
     bit                        entry_abandoned [ENTRIES];
@@ -165,6 +167,7 @@
             random_state = 64'h1;
         end
         void'($value$plusargs("scenarios=%d", scenarios));
+        void'($value$plusargs("acknowledge_cases=%d", acknowledge_cases));
         void'($value$plusargs("error_cycles=%d", error_cycles));
         void'($value$plusargs("kinds=%h", kinds));
         if ((kinds & 'h3ff) == 0) begin
@@ -295,6 +298,7 @@
             fail($sformatf("request #%0d answered with unknown response_error", id));
         end
         entry_closed[id] = 1'b1;
+        entry_completed_at[id] = $time;
         note($sformatf("bus: request #%0d answered %s", id, response_error ? "ERROR" : "OKAY"));
     endfunction
 
@@ -320,6 +324,7 @@
             entry_word[current]        = request;
             entry_start[current]       = $time;
             entry_executions[current]  = 0;
+            entry_completed_at[current] = -1;
             entry_closed[current]      = 1'b0;
             entry_abandoned[current]   = 1'b0;
             entries++;
@@ -455,6 +460,30 @@
         end
     end
 
+    // Error flag of the response, which the bus side samples without a synchronizer
+    // The flag may change only on a clk edge that also changes the acknowledge toggle, so it stays stable
+    // from the toggle until the bus side has taken the response. Both are read before and after each edge.
+    logic   error_before;
+    logic   acknowledge_before;
+    int     error_flag_changes = 0;
+
+    always @(posedge clk) begin
+        error_before       = u_dut.response_error_q;
+        acknowledge_before = u_dut.acknowledge_toggle;
+    end
+
+    always @(negedge clk) begin
+        if (initialised && !$isunknown({error_before, acknowledge_before, u_dut.response_error_q, u_dut.acknowledge_toggle})) begin
+            if (u_dut.response_error_q !== error_before) begin
+                error_flag_changes++;
+            end
+            error_flag_stable: assert (u_dut.response_error_q === error_before || u_dut.acknowledge_toggle !== acknowledge_before)
+                else fail($sformatf("response_error changed from %b to %b on the last clk edge, which left acknowledge_toggle at %b",
+                                    error_before, u_dut.response_error_q, acknowledge_before));
+        end
+    end
+
+    always @(u_dut.response_error_q) note($sformatf("clk: response_error %b", u_dut.response_error_q));
     always @(hresetn) note($sformatf("hresetn %b", hresetn));
     always @(rst_n) note($sformatf("rst_n %b", rst_n));
     always @(bus_rst_n) note($sformatf("bus_rst_n %b", bus_rst_n));
@@ -654,6 +683,83 @@
         endcase
     endtask
 
+    // Core reset two to three hclk periods after an acknowledge toggle
+    // The bus side takes the response on the third hclk edge after the toggle, so the first clk edge of the
+    // reset can come while the bus side is still synchronizing the acknowledge. Every other case puts the fall
+    // in the part of the window that lies ahead of the last clk edge before that hclk edge, where there is one.
+    int acknowledge_resets = 0;
+    int acknowledge_okay = 0;
+    int acknowledge_races = 0;
+
+    function automatic longint last_edge_before(longint at, int phase, int period);
+        return at - 1 - (at - 1 - phase) % period;
+    endfunction
+
+    task automatic acknowledge_reset(bit aimed);
+        int limit;
+        int id;
+        bit toggled;
+        bit okay;
+        longint toggle_time;
+        longint reset_edge;
+        longint sample;
+        longint fall;
+        longint latest;
+
+        // Wait for the core to be up and for the next acknowledge
+        limit = 400;
+        while (limit > 0 && core_up !== 1'b1) begin
+            @(posedge hclk);
+            limit--;
+        end
+        toggled = 1'b0;
+        fork
+            begin
+                @(u_dut.acknowledge_toggle);
+                toggled = 1'b1;
+            end
+            #(200 * (clk_period + hclk_period));
+        join_any
+        disable fork;
+        if (!toggled) begin
+            note("acknowledge reset skipped, no acknowledge");
+            return;
+        end
+        toggle_time = $time;
+        id = current;
+        #1;
+        okay = u_dut.response_error_q === 1'b0;
+
+        // Reset the core and note its first clk edge
+        fall   = toggle_time + between(2 * hclk_period, 3 * hclk_period);
+        sample = toggle_time + 2 * hclk_period + hclk_period - (toggle_time - hclk_phase) % hclk_period;
+        latest = last_edge_before(sample, clk_phase, clk_period);
+        if (latest > toggle_time + 3 * hclk_period) begin
+            latest = toggle_time + 3 * hclk_period;
+        end
+        if (aimed && latest - 1 > toggle_time + 2 * hclk_period) begin
+            fall = toggle_time + 2 * hclk_period + between(0, int'(latest - 1 - toggle_time - 2 * hclk_period));
+        end
+        #(fall - $time);
+        acknowledge_resets++;
+        note($sformatf("acknowledge reset %0d ps after the toggle for request #%0d", $time - toggle_time, id));
+        reset_edge = -1;
+        fork
+            core_pulse(0, between(2 * clk_period, 4 * clk_period + 4 * hclk_period));
+            begin
+                @(posedge clk);
+                reset_edge = $time;
+            end
+        join
+        if (okay) begin
+            acknowledge_okay++;
+            if (id >= 0 && (entry_completed_at[id] < 0 || reset_edge < entry_completed_at[id])) begin
+                acknowledge_races++;
+            end
+        end
+        #(between(0, 20 * hclk_period));
+    endtask
+
     // Run
     initial begin
         int slow;
@@ -686,6 +792,13 @@
             end
         end
 
+        // Core resets right after acknowledges
+        for (int n = 0; n < acknowledge_cases; n++) begin
+            acknowledge_reset(n % 2 == 1);
+        end
+        $display("handshake: core resets 2 to 3 hclk periods after an acknowledge %0d, after an OKAY %0d, first reset edge before the bus took the response %0d",
+                 acknowledge_resets, acknowledge_okay, acknowledge_races);
+
         // Quiet traffic, then drain
         #(200 * slow);
         traffic_enable = 1'b0;
@@ -707,6 +820,7 @@
         $display("handshake: core releases with toggle 1: %0d, with toggle 0: %0d, clears of toggle 1: %0d",
                  release_odd_count, release_even_count, cleared_odd_count);
         $display("handshake: longest closed clear before the bus opened it again: %0d clk cycles", reopened_max);
+        $display("handshake: response_error changed on %0d clk edges, each with the acknowledge", error_flag_changes);
         if (failures != 0) begin
             $display("handshake: FAIL, %0d failures", failures);
             $fatal(1, "handshake: %0d failures", failures);
--- a/tb/unit/mc_register_port_tb.sv
+++ b/tb/unit/mc_register_port_tb.sv
@@ -370,6 +370,29 @@
     always @(u_crossing.open_core) note($sformatf("clk: open_core %b", u_crossing.open_core));
     always @(u_crossing.follow) note($sformatf("clk: follow %b", u_crossing.follow));
 
+    // Error flag of the crossing's response, which the slave samples without a synchronizer
+    // The flag may change only on a clk edge that also changes the acknowledge toggle, so it stays stable
+    // from the toggle until the slave has taken the response. Both are read before and after each edge.
+    logic error_before;
+    logic acknowledge_before;
+    int   error_flag_changes = 0;
+
+    always @(posedge clk) begin
+        error_before       = u_crossing.response_error_q;
+        acknowledge_before = u_crossing.acknowledge_toggle;
+    end
+
+    always @(negedge clk) begin
+        if (running && !$isunknown({error_before, acknowledge_before, u_crossing.response_error_q, u_crossing.acknowledge_toggle})) begin
+            if (u_crossing.response_error_q !== error_before) begin
+                error_flag_changes++;
+            end
+            error_flag_stable: assert (u_crossing.response_error_q === error_before || u_crossing.acknowledge_toggle !== acknowledge_before)
+                else fail("error flag without an acknowledge", $sformatf("response_error changed from %b to %b on the last clk edge, which left acknowledge_toggle at %b",
+                                                                         error_before, u_crossing.response_error_q, acknowledge_before));
+        end
+    end
+
     // Bus master
     // Transfers are issued back to back or after idle cycles, and each holds its address and write data through
     // the wait states. The master resets with hresetn at once, which abandons the transfer in its data phase.
@@ -1229,6 +1252,7 @@
 
         $display("port: transfers %0d, OKAY %0d, ERROR %0d, abandoned %0d, starts %0d, executions %0d",
                  transfers, okay_count, error_count, abandoned_count, requests, executed_count);
+        $display("port: response_error changed on %0d clk edges, each with the acknowledge", error_flag_changes);
         $display("port: closed clears between two answers %0d, with an access pending %0d (held %0d, issuing %0d, waiting %0d, in ERROR %0d, taken %0d); issue waits across a core reset %0d",
                  closed_gaps, gaps_pending, gaps_held, gaps_issuing, gaps_waiting, gaps_erring, gaps_taken,
                  issue_across_reset);
