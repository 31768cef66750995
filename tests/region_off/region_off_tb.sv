// ------------------------------------------------------------------
// region_off_tb.sv: four-state run with the region unpowered
// ------------------------------------------------------------------

`timescale 1ns/1ps

module region_off_tb;

    localparam real CLK_PERIOD  = 1.111;
    localparam real RING_PERIOD = 9.97;
    localparam int  CHANNELS    = 8;

    // ------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------

    logic                 clk = 1'b0;
    logic                 ring_clk = 1'b0;
    logic                 rst_n = 1'b0;
    logic                 ring_rst_n = 1'b0;
    logic                 pwr_good = 1'b0;
    logic                 test_mode = 1'b0;
    logic                 scan_en = 1'b0;
    logic [17:0]          scan_in = '0;
    wire  [17:0]          scan_out;
    logic                 ring_in_valid = 1'b0;
    logic [47:0]          ring_in_data = '0;
    wire                  ring_out_valid;
    wire  [47:0]          ring_out_data;
    logic [7:0]           host_req_valid = '0;
    wire  [7:0]           host_req_ready;
    logic [511:0]         host_req_data = '0;
    wire  [7:0]           chan_req_valid;
    logic [7:0]           chan_req_ready = '0;
    wire  [511:0]         chan_req_data;
    wire  [127:0]         chan_req_side;
    logic [7:0]           chan_cpl_valid = '0;
    logic [63:0]          chan_cpl_data = '0;
    logic [7:0]           copy_rd_valid = '0;
    logic [1023:0]        copy_rd_data = '0;
    wire  [7:0]           copy_wr_valid;
    logic [7:0]           copy_wr_ready = '0;
    wire  [1023:0]        copy_wr_data;

    tisza_rbl dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .pwr_good       (pwr_good),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .host_req_valid (host_req_valid),
        .host_req_ready (host_req_ready),
        .host_req_data  (host_req_data),
        .chan_req_valid (chan_req_valid),
        .chan_req_ready (chan_req_ready),
        .chan_req_data  (chan_req_data),
        .chan_req_side  (chan_req_side),
        .chan_cpl_valid (chan_cpl_valid),
        .chan_cpl_data  (chan_cpl_data),
        .copy_rd_valid  (copy_rd_valid),
        .copy_rd_data   (copy_rd_data),
        .copy_wr_valid  (copy_wr_valid),
        .copy_wr_ready  (copy_wr_ready),
        .copy_wr_data   (copy_wr_data)
    );

    // Region forces and slice input probes, written from the RTL
    `include "region_hooks.svh"

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #(0.37);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------

    string test_name;
    int    cycle;
    int    failures;
    bit    checking;
    bit    traffic_on;
    int    host_rate;
    int    requests_taken;
    int    move_descriptors;
    int    move_reads;
    int    all_ready_cycle;
    int    descriptor_cycle;
    int    region_outputs_unknown;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        failures++;
        if (failures <= 20) begin
            $display("FAIL %0.3f ns cycle %0d: %s", $realtime, cycle, message);
        end
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // ------------------------------------------------------------------
    // Unknown-value checks
    // ------------------------------------------------------------------

    wire all_slices_ready = &dut.slice_ready;

    function automatic string top_unknown_outputs();
        string names;
        names = "";
        if ($isunknown(scan_out))       names = {names, " scan_out"};
        if ($isunknown(ring_out_valid)) names = {names, " ring_out_valid"};
        if ($isunknown(ring_out_data))  names = {names, " ring_out_data"};
        if ($isunknown(host_req_ready)) names = {names, " host_req_ready"};
        if ($isunknown(chan_req_valid)) names = {names, " chan_req_valid"};
        if ($isunknown(chan_req_data))  names = {names, " chan_req_data"};
        if ($isunknown(chan_req_side))  names = {names, " chan_req_side"};
        if ($isunknown(copy_wr_valid))  names = {names, " copy_wr_valid"};
        if ($isunknown(copy_wr_data))   names = {names, " copy_wr_data"};
        return names;
    endfunction

    // Sampled mid-cycle, where every input has settled
    always @(negedge clk) begin
        if (checking) begin
            string names;
            names = top_unknown_outputs();
            if (names != "") begin
                fail($sformatf("top outputs unknown:%s", names));
            end
            for (int slice = 0; slice < SLICES; slice++) begin
                names = slice_unknown_inputs(slice);
                if (names != "") begin
                    fail($sformatf("slice %0d inputs unknown:%s", slice, names));
                end
            end
        end
    end

    // A move starts or resumes only with the region and every slice ready,
    // as the sequencer saw them in the cycle before the descriptor, and no
    // other strobe reaches a slice before that start, but the END of a move
    // that was complete before the loss. A source holds its
    // slice_ready low from its last stripe's READ, so pointer and command
    // strobes of a started move are checked against rb_ready alone.
    bit   ready_seen;
    bit   move_started;
    logic [SLICES-1:0] ready_seen_vector;

    function automatic bit end_alone(input int slice);
        return $countones(slice_strobes[slice]) == 1 && dut.move_cmd_valid === 1'b1 && dut.move_cmd_code === 3'd4;
    endfunction

    always @(negedge clk) begin
        if (checking) begin
            for (int slice = 0; slice < SLICES; slice++) begin
                if (slice_starts[slice] !== 1'b0 && !(dut.rb_ready === 1'b1 && ready_seen)) begin
                    fail($sformatf("descriptor strobe at slice %0d with rb_ready %b and slice_ready %b in the cycle before",
                                   slice, dut.rb_ready, ready_seen_vector));
                end else if (slice_strobes[slice] !== '0 && slice_starts[slice] !== 1'b1
                             && !(dut.rb_ready === 1'b1 && (move_started || end_alone(slice)))) begin
                    fail($sformatf("move strobe %b at slice %0d with rb_ready %b before a move started",
                                   slice_strobes[slice], slice, dut.rb_ready));
                end
            end
            if (dut.rb_ready !== 1'b1) begin
                move_started = 1'b0;
            end else if (dut.move_desc_valid === 1'b1) begin
                move_started = 1'b1;
            end
        end else begin
            move_started = 1'b0;
        end
        ready_seen        = dut.rb_ready === 1'b1 && all_slices_ready === 1'b1;
        ready_seen_vector = dut.slice_ready;
    end

    always @(posedge clk) begin
        if (checking && dut.move_desc_valid === 1'b1) begin
            move_descriptors <= move_descriptors + 1;
            if (move_descriptors == 0) begin
                descriptor_cycle <= cycle;
            end
        end
        if (dut.rb_ready !== 1'b1 || all_slices_ready !== 1'b1) begin
            all_ready_cycle <= -1;
        end else if (all_ready_cycle < 0) begin
            all_ready_cycle <= cycle;
        end
        if (checking && dut.move_cmd_valid === 1'b1 && dut.move_cmd_code === 3'd1) begin
            move_reads <= move_reads + 1;
        end
        if ($isunknown(dut.region_move_desc_valid) || $isunknown(dut.region_move_cmd_valid)) begin
            region_outputs_unknown <= region_outputs_unknown + 1;
        end
    end

    // ------------------------------------------------------------------
    // Host requests
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (host_req_valid[channel] === 1'b1 && host_req_ready[channel] === 1'b1) begin
                requests_taken++;
                host_req_valid[channel] <= 1'b0;
            end
            if ((host_req_valid[channel] !== 1'b1 || host_req_ready[channel] === 1'b1)
                && traffic_on && $urandom_range(99) < host_rate) begin
                logic [63:0] record;
                record        = '0;
                record[63]    = ($urandom_range(99) < 30);
                record[62:60] = $urandom_range(7);
                record[59:52] = $urandom;
                // Stripes 0 to 15 of extents 0 to 3 at EXTENT_LOG2 = 2
                record[44:11] = $urandom_range(15);
                record[10:4]  = $urandom;
                host_req_valid[channel]           <= 1'b1;
                host_req_data[64 * channel +: 64] <= record;
            end
        end
    end

    // ------------------------------------------------------------------
    // Channel fabric
    // ------------------------------------------------------------------

    // Completions return 20 cycles after a host write or after the last
    // beat of a stripe write, and a stripe read returns 128 beats after
    // 32 cycles.
    int         completion_due  [CHANNELS][$];
    logic [7:0] completion_data [CHANNELS][$];
    int         read_due        [CHANNELS][$];
    logic [5:0] stripe_entries  [CHANNELS][$];
    int         write_beats     [CHANNELS];
    int         read_beats_left [CHANNELS];

    always @(posedge clk) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
            chan_req_ready[channel] <= traffic_on && ($urandom_range(99) < 85);
            copy_wr_ready[channel]  <= traffic_on && ($urandom_range(99) < 90);

            if (chan_req_valid[channel] === 1'b1 && chan_req_ready[channel] === 1'b1) begin
                logic [15:0] side;
                side = chan_req_side[16 * channel +: 16];
                case (side[4:3])
                    2'd1: begin
                        completion_due[channel].push_back(cycle + 20);
                        completion_data[channel].push_back({2'd1, side[10:5]});
                    end
                    2'd2: read_due[channel].push_back(cycle + 32);
                    2'd3: stripe_entries[channel].push_back(side[10:5]);
                    default: ;
                endcase
            end

            if (copy_wr_valid[channel] === 1'b1 && copy_wr_ready[channel] === 1'b1) begin
                write_beats[channel]++;
                if (write_beats[channel] == 128) begin
                    write_beats[channel] = 0;
                    if (stripe_entries[channel].size() == 0) begin
                        fail($sformatf("stripe write beats at channel %0d with no stripe write command", channel));
                    end else begin
                        completion_due[channel].push_back(cycle + 20);
                        completion_data[channel].push_back({2'd3, stripe_entries[channel].pop_front()});
                    end
                end
            end

            chan_cpl_valid[channel] <= 1'b0;
            if (completion_due[channel].size() > 0 && completion_due[channel][0] <= cycle) begin
                void'(completion_due[channel].pop_front());
                chan_cpl_valid[channel]         <= 1'b1;
                chan_cpl_data[8 * channel +: 8] <= completion_data[channel].pop_front();
            end

            copy_rd_valid[channel] <= 1'b0;
            if (read_beats_left[channel] == 0 && read_due[channel].size() > 0 && read_due[channel][0] <= cycle) begin
                void'(read_due[channel].pop_front());
                read_beats_left[channel] = 128;
            end
            if (read_beats_left[channel] > 0) begin
                read_beats_left[channel]--;
                copy_rd_valid[channel]             <= 1'b1;
                copy_rd_data[128 * channel +: 128] <= {$urandom, $urandom, $urandom, $urandom};
            end
        end
    end

    // ------------------------------------------------------------------
    // Ring driver
    // ------------------------------------------------------------------

    logic [47:0] ring_response;
    bit          ring_response_seen;

    always @(posedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            ring_response      <= ring_out_data;
            ring_response_seen <= 1'b1;
        end
    end

    task automatic ring_access(input int node, input bit write, input int register, input logic [31:0] data,
                               output logic [31:0] read_data);
        logic [47:0] packet;
        int          waited;
        packet = {node[3:0], write, 1'b0, 2'b00, register[7:0], data};
        @(posedge ring_clk);
        #(1.0);
        ring_response_seen = 1'b0;
        ring_in_valid      = 1'b1;
        ring_in_data       = packet;
        @(posedge ring_clk);
        #(1.0);
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
        waited = 0;
        while (!ring_response_seen && waited < 200) begin
            @(posedge ring_clk);
            waited++;
        end
        #(1.0);
        read_data = ring_response[31:0];
        if (!ring_response_seen) begin
            fail($sformatf("ring %s of node %0d register %h got no response", write ? "write" : "read", node, register));
        end else if (ring_response[41:40] != 2'd0) begin
            fail($sformatf("ring %s of node %0d register %h answered status %0d", write ? "write" : "read", node,
                           register, ring_response[41:40]));
        end
    endtask

    task automatic ring_write(input int node, input int register, input logic [31:0] data);
        logic [31:0] ignored;
        ring_access(node, 1'b1, register, data, ignored);
    endtask

    task automatic ring_read(input int node, input int register, output logic [31:0] data);
        ring_access(node, 1'b0, register, 32'd0, data);
    endtask

    // ------------------------------------------------------------------
    // Sequences
    // ------------------------------------------------------------------

    localparam int TOP_NODE          = 8;
    localparam int TOP_STATUS        = 'h05;
    localparam int TOP_MOVE_REQUEST  = 'h09;
    localparam int TOP_EXTENT_LOG2   = 'h0A;
    localparam int TOP_MOVE_ACK      = 'h0B;
    localparam int SLICE_EXTENT_LOG2 = 'h03;

    // Source, destination, source extent and destination extent
    localparam logic [25:0] MOVE        = {3'd1, 3'd2, 10'd1, 10'd3};
    localparam logic [25:0] SECOND_MOVE = {3'd4, 3'd6, 10'd2, 10'd0};

    // Both resets are released apart from each other and off the clock
    // edges, and checks start once the synchronized resets have fallen
    task automatic reset_both();
        checking   = 1'b0;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #(63.3);
        ring_rst_n = 1'b1;
        #(7.9);
        rst_n = 1'b1;
        wait (dut.core_reset === 1'b0 && dut.ring_reset === 1'b0);
        wait_cycles(1);
        checking = 1'b1;
    endtask

    task automatic configure_move();
        logic [31:0] status;
        for (int node = 0; node < CHANNELS; node++) begin
            ring_write(node, SLICE_EXTENT_LOG2, 32'd2);
        end
        ring_write(TOP_NODE, TOP_EXTENT_LOG2, 32'd2);
        ring_write(TOP_NODE, TOP_MOVE_REQUEST, {6'd0, MOVE});
        ring_read(TOP_NODE, TOP_STATUS, status);
        $display("top STATUS %h after the move request, power state %0d", status, status[6:4]);
    endtask

    task automatic wait_region_ready(input int limit);
        int waited;
        waited = 0;
        while (dut.rb_ready !== 1'b1 && waited < limit) begin
            wait_cycles(1);
            waited++;
        end
        if (dut.rb_ready !== 1'b1) begin
            fail($sformatf("region not ready %0d cycles after power-good", limit));
        end else begin
            $display("region ready in cycle %0d, slice_ready %b", cycle, dut.slice_ready);
        end
    endtask

    // The rail leaves regulation 12 cycles after power-good falls, two
    // cycles more than the board must allow
    task automatic power_loss();
        #(0.29);
        pwr_good = 1'b0;
        wait_cycles(12);
        region_rail_off();
    endtask

    task automatic power_return();
        region_rail_on();
        wait_cycles(20);
        #(0.41);
        pwr_good = 1'b1;
    endtask

    task automatic expect_move_start(input int limit, input string what);
        int waited;
        waited = 0;
        while ((move_descriptors == 0 || move_reads == 0) && waited < limit) begin
            wait_cycles(1);
            waited++;
        end
        if (move_descriptors == 0 || move_reads == 0) begin
            fail($sformatf("%s: no move started within %0d cycles (descriptors %0d, reads %0d)", what, limit,
                           move_descriptors, move_reads));
        end else begin
            $display("%s: move started in cycle %0d, region and slices ready from cycle %0d, %0d stripe reads",
                     what, descriptor_cycle, all_ready_cycle, move_reads);
        end
    endtask

    // A move that was not complete resumes by itself, while a complete
    // one waits for MOVE_ACK, after which a second request is sent
    task automatic resume_or_restart();
        logic [31:0] status;
        ring_read(TOP_NODE, TOP_STATUS, status);
        $display("top STATUS %h after power-up: move active %b, complete %b", status, status[2], status[3]);
        if (status[2] && !status[3]) begin
            expect_move_start(3000, "resumed move");
        end else begin
            if (status[3]) begin
                ring_write(TOP_NODE, TOP_MOVE_ACK, 32'd0);
            end
            ring_write(TOP_NODE, TOP_MOVE_REQUEST, {6'd0, SECOND_MOVE});
            expect_move_start(3000, "second move");
        end
    endtask

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------

    initial begin
        int watchdog_us;
        if (!$value$plusargs("test=%s", test_name)) test_name = "unpowered";
        if (!$value$plusargs("rate=%d", host_rate)) host_rate = 60;
        $display("run %s, %0d region outputs and %0d region registers forced while the rail is off",
                 test_name, REGION_OUTPUTS, REGION_FLOPS);

        case (test_name)

            // The rail is off from the start, a move request waits in the
            // always-on flags, and power returns, is lost mid-move and
            // returns again
            "unpowered": begin
                region_rail_off();
                reset_both();
                traffic_on = 1'b1;
                configure_move();
                wait_cycles(3000);
                if (region_outputs_unknown == 0) begin
                    fail("region outputs were never unknown while the rail was off");
                end
                $display("rail off until cycle %0d, %0d host requests taken", cycle, requests_taken);

                power_return();
                wait_region_ready(200);
                expect_move_start(2000, "first power-up");

                // The seed moves the loss across the stripes of the move
                wait_cycles(100 + $urandom_range(900));

                power_loss();
                wait_cycles(2000);
                $display("second rail off: %0d host requests taken in all", requests_taken);
                move_descriptors = 0;
                move_reads       = 0;
                power_return();
                wait_region_ready(200);
                resume_or_restart();
                wait_cycles(1000);
            end

            // Short run with the region powered throughout
            "powered": begin
                pwr_good = 1'b1;
                reset_both();
                traffic_on = 1'b1;
                wait_region_ready(400);
                configure_move();
                expect_move_start(4000, "powered");
                wait_cycles(1500);
            end

            default: fail($sformatf("unknown run %s", test_name));
        endcase

        if (requests_taken == 0) begin
            fail("no host request was taken");
        end
        $display("%0d cycles, %0d host requests taken, %0d failures", cycle, requests_taken, failures);
        if (failures == 0) begin
            $display("REGION-OFF PASS %s", test_name);
        end else begin
            $error("REGION-OFF FAIL %s: %0d failures", test_name, failures);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(400us);
        $error("REGION-OFF FAIL %s: watchdog", test_name);
        $finish;
    end

endmodule
