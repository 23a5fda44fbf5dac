// Top four-state testbench

`timescale 1ns/1ps

module bevel_mc_four_state_tb;

    localparam int STREAMS = 8;
    localparam int RESET_CYCLES = 12;
    // The register port answers ERROR until the crossing has recovered from the core reset, eight hclk and
    // 72 clk cycles by the integration notes
    localparam int IDLE_CYCLES = 120;
    localparam int TRAFFIC_CYCLES = 8000;
    localparam int READ_LATENCY = 30;
    localparam int COMMANDS = 2;
    localparam int AHB_WAIT_LIMIT = 200;

    // Every length nibble says one beat, so every read is one beat of this pattern
    localparam logic [127:0] READ_BEAT = {32{4'h1}};

    // Registers of stream 0
    localparam logic [11:0] STREAM_BASE = 12'h100;
    localparam logic [11:0] CTRL = 12'h00;
    localparam logic [11:0] STATUS = 12'h04;
    localparam logic [11:0] PIC_SIZE = 12'h08;
    localparam logic [11:0] DPB_BASE = 12'h0C;
    localparam logic [11:0] SLOT_STRIDE = 12'h10;
    localparam logic [11:0] CHROMA_OFFSET = 12'h14;
    localparam logic [11:0] LENMAP_OFFSET = 12'h18;
    localparam logic [11:0] ROW_PAGES = 12'h1C;
    localparam logic [11:0] HIT_COUNT = 12'h20;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b1;
    logic hresetn = 1'b1;

    logic [STREAMS-1:0]         cmd_valid;
    logic [STREAMS-1:0]         cmd_ready;
    logic [STREAMS*10-1:0]      cmd_x;
    logic [STREAMS*10-1:0]      cmd_y;
    logic [STREAMS*4-1:0]       cmd_w;
    logic [STREAMS*4-1:0]       cmd_h;
    logic [STREAMS*16-1:0]      cmd_mvx;
    logic [STREAMS*16-1:0]      cmd_mvy;
    logic [STREAMS*4-1:0]       cmd_ref;
    logic [STREAMS-1:0]         cmd_newpic;
    logic [STREAMS-1:0]         pred_valid;
    logic [STREAMS-1:0]         pred_ready;
    logic [STREAMS*64-1:0]      pred_data;
    logic [STREAMS-1:0]         pred_plane;
    logic [STREAMS-1:0]         pred_last;
    logic                       axi_arvalid;
    logic                       axi_arready;
    logic [3:0]                 axi_arid;
    logic [39:0]                axi_araddr;
    logic [7:0]                 axi_arlen;
    logic [2:0]                 axi_arsize;
    logic [1:0]                 axi_arburst;
    logic [3:0]                 axi_arcache;
    logic [2:0]                 axi_arprot;
    logic                       axi_rvalid;
    logic                       axi_rready;
    logic [3:0]                 axi_rid;
    logic [127:0]               axi_rdata;
    logic [1:0]                 axi_rresp;
    logic                       axi_rlast;
    logic                       ahb_hsel;
    logic [11:0]                ahb_haddr;
    logic [1:0]                 ahb_htrans;
    logic                       ahb_hwrite;
    logic [2:0]                 ahb_hsize;
    logic [2:0]                 ahb_hburst;
    logic [3:0]                 ahb_hprot;
    logic [31:0]                ahb_hwdata;
    logic                       ahb_hready;
    logic                       ahb_hreadyout;
    logic [31:0]                ahb_hrdata;
    logic                       ahb_hresp;
    logic                       scan_en;
    logic                       test_mode;
    logic [STREAMS*4+4:0]       scan_in;
    logic [STREAMS*4+4:0]       scan_out;

    bevel_mc dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .cmd_valid     (cmd_valid),
        .cmd_ready     (cmd_ready),
        .cmd_x         (cmd_x),
        .cmd_y         (cmd_y),
        .cmd_w         (cmd_w),
        .cmd_h         (cmd_h),
        .cmd_mvx       (cmd_mvx),
        .cmd_mvy       (cmd_mvy),
        .cmd_ref       (cmd_ref),
        .cmd_newpic    (cmd_newpic),
        .pred_valid    (pred_valid),
        .pred_ready    (pred_ready),
        .pred_data     (pred_data),
        .pred_plane    (pred_plane),
        .pred_last     (pred_last),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_arid      (axi_arid),
        .axi_araddr    (axi_araddr),
        .axi_arlen     (axi_arlen),
        .axi_arsize    (axi_arsize),
        .axi_arburst   (axi_arburst),
        .axi_arcache   (axi_arcache),
        .axi_arprot    (axi_arprot),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .axi_rid       (axi_rid),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .axi_rlast     (axi_rlast),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Clocks of unrelated periods
    always #5 clk = ~clk;
    always #13.5 hclk = ~hclk;

    // The only slave on the bus
    assign ahb_hready = ahb_hreadyout;

    // Core outputs
    localparam int CORE_CONTROLS = 7;
    localparam string CORE_NAMES [CORE_CONTROLS] = '{"cmd_ready", "pred_valid", "pred_plane", "pred_last",
        "axi_arvalid", "axi_rready", "axi_ar fields"};

    function automatic logic [CORE_CONTROLS-1:0] core_known();
        logic [CORE_CONTROLS-1:0] known;
        known[0] = !$isunknown(cmd_ready);
        known[1] = !$isunknown(pred_valid);
        known[2] = !$isunknown(pred_plane);
        known[3] = !$isunknown(pred_last);
        known[4] = !$isunknown(axi_arvalid);
        known[5] = !$isunknown(axi_rready);
        known[6] = axi_arvalid !== 1'b1 ||
                   !$isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot});
        return known;
    endfunction

    int core_unknown [CORE_CONTROLS];
    time core_first [CORE_CONTROLS];
    time core_last [CORE_CONTROLS];
    int core_cycles = 0;
    int core_unknown_cycles = 0;
    int core_reset_cycles = 0;
    int reset_faults = 0;
    bit core_in_reset = 1'b0;
    bit core_checking = 1'b0;

    always @(negedge clk) begin
        logic [CORE_CONTROLS-1:0] known;
        if (core_in_reset) begin
            core_reset_cycles++;
            if (cmd_ready !== '0 || pred_valid !== '0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0) begin
                reset_faults++;
                $display("four_state_tb: core handshake output not low in reset at %0t: cmd_ready %b pred_valid %b arvalid %b rready %b",
                         $time, cmd_ready, pred_valid, axi_arvalid, axi_rready);
            end
        end
        if (core_checking) begin
            core_cycles++;
            known = core_known();
            if (!(&known)) begin
                core_unknown_cycles++;
            end
            for (int i = 0; i < CORE_CONTROLS; i++) begin
                if (!known[i]) begin
                    if (core_unknown[i] == 0) begin
                        core_first[i] = $time;
                        $display("four_state_tb: %s unknown at %0t", CORE_NAMES[i], $time);
                    end
                    core_unknown[i]++;
                    core_last[i] = $time;
                end
            end
        end
    end

    // Fabric outputs
    int fabric_unknown = 0;
    time fabric_first = 0;
    time fabric_last = 0;
    int fabric_cycles = 0;
    int fabric_reset_cycles = 0;
    bit fabric_in_reset = 1'b0;
    bit fabric_checking = 1'b0;

    // The synthesized slave takes two hclk edges in reset to set its registered ahb_hreadyout, so
    // the check in reset starts at the second edge.
    int fabric_reset_edges = 0;

    always @(posedge hclk) begin
        fabric_reset_edges <= hresetn === 1'b0 ? fabric_reset_edges + 1 : 0;
    end

    always @(negedge hclk) begin
        if (fabric_in_reset && fabric_reset_edges >= 2) begin
            fabric_reset_cycles++;
            if (ahb_hreadyout !== 1'b1) begin
                reset_faults++;
                $display("four_state_tb: ahb_hreadyout is %b in reset at %0t", ahb_hreadyout, $time);
            end
        end
        if (fabric_checking) begin
            fabric_cycles++;
            if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
                if (fabric_unknown == 0) begin
                    fabric_first = $time;
                    $display("four_state_tb: ahb_hreadyout %b ahb_hresp %b at %0t", ahb_hreadyout, ahb_hresp, $time);
                end
                fabric_unknown++;
                fabric_last = $time;
            end
        end
    end

    // AXI memory: reads answered in order after a fixed latency
    int read_due [$];
    logic [3:0] read_id [$];
    int read_beats [$];
    int cycle = 0;
    int reads = 0;
    int read_beats_sent = 0;
    int beat = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (axi_arvalid === 1'b1 && axi_arready) begin
            read_due.push_back(cycle + READ_LATENCY);
            read_id.push_back(axi_arid);
            read_beats.push_back(int'(axi_arlen) + 1);
            reads++;
        end
        if (axi_rvalid && axi_rready === 1'b1) begin
            read_beats_sent++;
            if (beat == read_beats[0] - 1) begin
                beat = 0;
                void'(read_due.pop_front());
                void'(read_id.pop_front());
                void'(read_beats.pop_front());
            end else begin
                beat++;
            end
        end
        if (read_due.size() > 0 && read_due[0] <= cycle + 1) begin
            axi_rvalid <= 1'b1;
            axi_rid <= read_id[0];
            axi_rdata <= READ_BEAT;
            axi_rresp <= 2'b00;
            axi_rlast <= (beat == read_beats[0] - 1);
        end else begin
            axi_rvalid <= 1'b0;
            axi_rid <= 'x;
            axi_rdata <= 'x;
            axi_rresp <= 'x;
            axi_rlast <= 1'bx;
        end
    end

    // Commands of stream 0, held until taken
    logic [9:0] command_x [COMMANDS] = '{10'd2, 10'd6};
    int commands_sent = 0;
    int commands_done = 0;
    int beats_received = 0;
    bit traffic = 1'b0;

    always @(posedge clk) begin
        if (pred_valid[0] === 1'b1 && pred_ready[0]) begin
            beats_received++;
            if (pred_last[0] === 1'b1) begin
                commands_done++;
            end
        end
        if (cmd_valid[0] && cmd_ready[0] === 1'b1) begin
            commands_sent++;
        end
    end

    always @(negedge clk) begin
        if (traffic && commands_sent < COMMANDS) begin
            cmd_valid[0] = 1'b1;
            cmd_x[9:0] = command_x[commands_sent];
            cmd_y[9:0] = 10'd1;
            cmd_w[3:0] = 4'd3;
            cmd_h[3:0] = 4'd1;
            cmd_mvx[15:0] = 16'sd5;
            cmd_mvy[15:0] = -16'sd3;
            cmd_ref[3:0] = 4'd2;
            cmd_newpic[0] = commands_sent == 0;
        end else begin
            cmd_valid[0] = 1'b0;
            cmd_x[9:0] = 'x;
            cmd_y[9:0] = 'x;
            cmd_w[3:0] = 'x;
            cmd_h[3:0] = 'x;
            cmd_mvx[15:0] = 'x;
            cmd_mvy[15:0] = 'x;
            cmd_ref[3:0] = 'x;
            cmd_newpic[0] = 1'bx;
        end
    end

    // One AHB-Lite access, address phase then data phase
    int ahb_errors = 0;

    task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic response);
        int waited;
        @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = address;
        ahb_hwrite = write;
        ahb_hsize = 3'b010;
        ahb_hburst = 3'b000;
        ahb_hprot = 4'b0011;
        for (waited = 0; ahb_hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT; waited++) begin
            @(negedge hclk);
        end
        @(negedge hclk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = 'x;
        ahb_hwrite = 1'bx;
        ahb_hsize = 'x;
        ahb_hburst = 'x;
        ahb_hprot = 'x;
        ahb_hwdata = write ? data : 'x;
        for (waited = 0; ahb_hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT; waited++) begin
            @(negedge hclk);
        end
        if (waited == AHB_WAIT_LIMIT) begin
            ahb_errors++;
            $display("four_state_tb: AHB access to %h waited %0d cycles", address, AHB_WAIT_LIMIT);
        end
        read_data = ahb_hrdata;
        response = ahb_hresp;
        @(posedge hclk);
        #1 ahb_hwdata = 'x;
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] read_data;
        logic response;
        ahb_access(1'b1, address, data, read_data, response);
        if (response !== 1'b0) begin
            ahb_errors++;
            $display("four_state_tb: write of %h to %h answered %b", data, address, response);
        end
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        logic response;
        ahb_access(1'b0, address, 'x, data, response);
        if (response !== 1'b0) begin
            ahb_errors++;
            $display("four_state_tb: read of %h answered %b", address, response);
        end
    endtask

    initial begin
        logic [31:0] value;
        $timeformat(-9, 1, " ns", 0);
        cmd_valid = '0;
        cmd_x = 'x;
        cmd_y = 'x;
        cmd_w = 'x;
        cmd_h = 'x;
        cmd_mvx = 'x;
        cmd_mvy = 'x;
        cmd_ref = 'x;
        cmd_newpic = 'x;
        pred_ready = '1;
        axi_arready = 1'b1;
        axi_rvalid = 1'b0;
        axi_rid = 'x;
        axi_rdata = 'x;
        axi_rresp = 'x;
        axi_rlast = 1'bx;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = 'x;
        ahb_hwrite = 1'bx;
        ahb_hsize = 'x;
        ahb_hburst = 'x;
        ahb_hprot = 'x;
        ahb_hwdata = 'x;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 'x;

        // Apply both resets
        $display("four_state_tb: both resets for %0d core cycles", RESET_CYCLES);
        #1;
        rst_n = 1'b0;
        hresetn = 1'b0;
        @(posedge clk);
        core_in_reset = 1'b1;
        fabric_in_reset = 1'b1;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge hclk);
        hresetn = 1'b1;
        fabric_in_reset = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        core_in_reset = 1'b0;

        // Idle after reset
        core_checking = 1'b1;
        fabric_checking = 1'b1;
        $display("four_state_tb: resets released, idle for %0d cycles", IDLE_CYCLES);
        repeat (IDLE_CYCLES) @(posedge clk);

        // Configure and enable stream 0
        $display("four_state_tb: configuring stream 0");
        ahb_read(12'h000, value);
        $display("four_state_tb: ID reads %h", value);
        ahb_write(STREAM_BASE + PIC_SIZE, {6'd0, 10'd31, 6'd0, 10'd63});
        ahb_write(STREAM_BASE + DPB_BASE, 32'h100);
        ahb_write(STREAM_BASE + SLOT_STRIDE, 32'h40);
        ahb_write(STREAM_BASE + CHROMA_OFFSET, 32'h20);
        ahb_write(STREAM_BASE + LENMAP_OFFSET, 32'h30);
        ahb_write(STREAM_BASE + ROW_PAGES, 32'h1);
        ahb_write(STREAM_BASE + CTRL, 32'h1);
        ahb_read(STREAM_BASE + STATUS, value);
        $display("four_state_tb: stream 0 status %h", value);

        // A little traffic
        $display("four_state_tb: sending %0d commands on stream 0", COMMANDS);
        traffic = 1'b1;
        for (int n = 0; n < TRAFFIC_CYCLES && commands_done < COMMANDS; n++) begin
            @(posedge clk);
            if (n % 1000 == 999) begin
                $display("four_state_tb: %0d traffic cycles, %0d commands done, %0d reads", n + 1, commands_done, reads);
            end
        end
        repeat (20) @(posedge clk);
        ahb_read(STREAM_BASE + HIT_COUNT, value);
        $display("four_state_tb: stream 0 hit count %h", value);

        // Results
        $display("four_state_tb: %0d core cycles checked after reset, %0d with an unknown control output",
                 core_cycles, core_unknown_cycles);
        for (int i = 0; i < CORE_CONTROLS; i++) begin
            if (core_unknown[i] != 0) begin
                $display("four_state_tb: %s unknown in %0d cycles, from %0t to %0t",
                         CORE_NAMES[i], core_unknown[i], core_first[i], core_last[i]);
            end
        end
        $display("four_state_tb: %0d fabric cycles checked after reset, %0d with ahb_hreadyout or ahb_hresp unknown",
                 fabric_cycles, fabric_unknown);
        if (fabric_unknown != 0) begin
            $display("four_state_tb: ahb_hreadyout or ahb_hresp unknown from %0t to %0t", fabric_first, fabric_last);
        end
        $display("four_state_tb: %0d core and %0d fabric cycles checked in reset, %0d with a handshake output wrong",
                 core_reset_cycles, fabric_reset_cycles, reset_faults);
        $display("four_state_tb: %0d commands sent, %0d done, %0d prediction beats, %0d reads, %0d read beats, %0d AHB faults",
                 commands_sent, commands_done, beats_received, reads, read_beats_sent, ahb_errors);
        if (core_unknown_cycles != 0 || fabric_unknown != 0 || reset_faults != 0 || core_cycles == 0 || fabric_cycles == 0) begin
            $error("four_state_tb: FAIL, control outputs unknown after reset or handshake outputs live in reset");
        end else if (commands_done != COMMANDS || ahb_errors != 0) begin
            $error("four_state_tb: FAIL, the traffic did not complete");
        end else begin
            $display("four_state_tb: PASS");
        end
        $finish;
    end

endmodule
