// ------------------------------------------------------------------
// tisza_rbl_tb.sv: self-checking testbench of the rebalancer top
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tisza_rbl_tb;

    import rbl_ref_pkg::*;

    // ------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------

    string       test_name;
    int          seed;
    real         clk_period;
    real         ring_period;
    real         ring_phase;
    real         watchdog_us;

    rbl_ref_model model;
    rbl_random    rng;

    initial begin
        int limit;
        model = new();
        if ($value$plusargs("error_limit=%d", limit)) model.error_limit = limit;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        rng = new(longint'(seed) * 7919 + longint'(test_name.len()));
    end

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    logic clk;
    logic ring_clk;

    // ring_clk is 10 ns less 0.3%, so that its edges walk across the clk
    // cycle instead of repeating every 9 clk cycles.
    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.111;
        clk = 0;
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial begin
        if (!$value$plusargs("ring_ns=%f", ring_period)) ring_period = 9.97;
        if (!$value$plusargs("ring_phase_ns=%f", ring_phase)) ring_phase = 0.37 + 0.71 * (seed % 13);
        ring_clk = 0;
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------

    logic            rst_n;
    logic            ring_rst_n;
    logic            pwr_good;
    logic            test_mode;
    logic            scan_en;
    logic [17:0]     scan_in;
    wire  [17:0]     scan_out;
    logic            ring_in_valid;
    logic [47:0]     ring_in_data;
    wire             ring_out_valid;
    wire  [47:0]     ring_out_data;
    logic [7:0]      host_req_valid;
    wire  [7:0]      host_req_ready;
    logic [511:0]    host_req_data;
    wire  [7:0]      chan_req_valid;
    logic [7:0]      chan_req_ready;
    wire  [511:0]    chan_req_data;
    wire  [127:0]    chan_req_side;
    logic [7:0]      chan_cpl_valid;
    logic [63:0]     chan_cpl_data;
    logic [7:0]      copy_rd_valid;
    logic [1023:0]   copy_rd_data;
    wire  [7:0]      copy_wr_valid;
    logic [7:0]      copy_wr_ready;
    wire  [1023:0]   copy_wr_data;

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

    // ------------------------------------------------------------------
    // Host generators and channel fabric settings
    // ------------------------------------------------------------------

    localparam int GEN_OFF      = 0;
    localparam int GEN_RANDOM   = 1;
    localparam int GEN_ALIGNED8 = 2;
    localparam int GEN_ALIGNED4 = 3;
    localparam int GEN_FIXED    = 4;
    localparam int GEN_HAZARD   = 5;
    localparam int GEN_PROBE    = 6;
    localparam int GEN_CROWD    = 7;

    // Extents whose counter words all lie in bank 0, and in bank 3
    localparam int CROWD_EXTENTS = 11;
    int          crowd_extent[2][CROWD_EXTENTS] = '{'{0, 5, 10, 15, 16, 21, 26, 31, 32, 37, 42},
                                                   '{3, 6, 9, 12, 19, 22, 25, 28, 35, 38, 41}};
    int          crowd_bank;

    int          gen_mode[CHANNELS];
    int          gen_rate[CHANNELS];
    int          gen_write_pct[CHANNELS];
    int          gen_source_pct[CHANNELS];
    int          gen_source_stripe[CHANNELS];
    int          gen_count[CHANNELS];
    int          gen_avoid[CHANNELS];
    int          gen_avoid_source[CHANNELS];
    int          gen_host[CHANNELS];
    int          gen_extent[CHANNELS];
    int          gen_turn[CHANNELS];
    int          gen_hot_pct[CHANNELS];
    int          gen_span[CHANNELS];
    int          gen_hot_extent[CHANNELS];
    int          gen_target_pct[CHANNELS];
    int          gen_target_extent[CHANNELS];
    int          gen_target_stripe[CHANNELS];
    int          gen_target_span[CHANNELS];
    int          gen_target_write_pct[CHANNELS];
    bit          inject_pending[CHANNELS];
    int          inject_extent[CHANNELS];
    int          inject_stripe[CHANNELS];
    bit          inject_write[CHANNELS];
    bit [7:0]    gen_tag[CHANNELS];

    int          read_latency[CHANNELS];
    int          write_latency[CHANNELS];
    int          stripe_latency[CHANNELS];
    int          chan_ready_pct[CHANNELS];
    bit          chan_ready_pulse[CHANNELS];
    int          copy_ready_pct[CHANNELS];
    int          read_gap_pct[CHANNELS];
    int          stray_beats[CHANNELS];
    int          even_stripe_delay[CHANNELS];
    int          slow_stripe;
    int          slow_stripe_delay;
    bit          hold_completions;
    bit          host_cpl_held[CHANNELS];

    initial begin
        for (int c = 0; c < CHANNELS; c++) begin
            gen_mode[c]             = GEN_OFF;
            gen_rate[c]             = 100;
            gen_write_pct[c]        = 30;
            gen_source_pct[c]       = 0;
            gen_source_stripe[c]    = -1;
            gen_count[c]            = -1;
            gen_avoid[c]            = -1;
            gen_avoid_source[c]     = -1;
            gen_host[c]             = 0;
            gen_extent[c]           = 0;
            gen_turn[c]             = 0;
            gen_hot_pct[c]          = 0;
            gen_span[c]             = 0;
            gen_hot_extent[c]       = 0;
            gen_target_pct[c]       = 0;
            gen_target_extent[c]    = 0;
            gen_target_stripe[c]    = 0;
            gen_target_span[c]      = 1;
            gen_target_write_pct[c] = 0;
            inject_pending[c]       = 0;
            inject_extent[c]        = 0;
            inject_stripe[c]        = 0;
            inject_write[c]         = 0;
            gen_tag[c]              = 0;
            read_latency[c]         = 32;
            write_latency[c]        = 48;
            stripe_latency[c]       = 48;
            chan_ready_pct[c]       = 100;
            chan_ready_pulse[c]     = 0;
            copy_ready_pct[c]       = 100;
            read_gap_pct[c]         = 0;
            stray_beats[c]          = 0;
            even_stripe_delay[c]    = 0;
            host_cpl_held[c]        = 0;
        end
        hold_completions  = 0;
        slow_stripe       = -1;
        slow_stripe_delay = 0;
    end

    // ------------------------------------------------------------------
    // Per cycle state
    // ------------------------------------------------------------------

    longint      cycle = 0;
    bit          started;
    bit          figures_on;

    bit [63:0]   host_record_q[CHANNELS];
    bit          host_valid_q[CHANNELS];

    // Completions waiting in the fabric, with the cycle of their request
    // and the count of core resets at that time
    longint      cpl_due[CHANNELS][$];
    bit [7:0]    cpl_byte[CHANNELS][$];
    int          cpl_stripe[CHANNELS][$];
    longint      cpl_issue[CHANNELS][$];
    int          cpl_epoch[CHANNELS][$];
    bit          cpl_seen_valid[CHANNELS];
    bit [7:0]    cpl_seen_byte[CHANNELS];
    int          cpl_seen_stripe[CHANNELS];
    bit          cpl_seen_stale[CHANNELS];
    int          stale_completions;

    // Stripe reads waiting for their beats
    longint      read_start[CHANNELS][$];
    longint unsigned read_content[CHANNELS][$];
    int          read_stripe[CHANNELS][$];
    int          read_beat[CHANNELS];

    // Ready values driven for the next edge
    bit          chan_ready_q[CHANNELS];
    bit          copy_ready_q[CHANNELS];

    // Reset and power windows
    int          core_low_cycles;
    bit          ready_early_seen;
    longint      core_rise_cycle;
    bit          core_reset_seen;
    longint      pwr_fall_cycle;
    longint      pwr_rise_cycle;
    bit          region_frozen;
    bit          resume_pending;
    int          loss_offset;
    longint      loss_cycle;
    int          loss_stripe;

    // Workload figures
    longint      window_start;
    longint      window_end;
    longint      window_accepted;
    longint      stripe_read_cycle[64];
    longint      stripe_fill_cycle[64];
    longint      stripe_done_cycle[64];
    longint      stripe_stall[64];
    int          rd_lat_min_setting;
    int          stripe_reads_seen;
    int          stripe_fills_seen;
    int          stripe_writes_done;

    // Port events, for runs that wait on them
    int          stripe_read_count[CHANNELS];
    int          stripe_write_count[CHANNELS];
    int          fill_count[CHANNELS];
    int          copy_beat_count[CHANNELS];
    bit          auto_move;
    longint      first_stripe_command;
    bit          resume_read_watch;
    int          resume_read_index;

    // Traces for debugging
    bit          copy_trace;
    initial copy_trace = $test$plusargs("copy_trace");
    initial #1 model.trace = copy_trace;

    // Aligned stream check
    bit          stall_check;
    longint      stall_cycles;

    initial begin
        started            = 0;
        figures_on         = 0;
        core_low_cycles    = 0;
        core_rise_cycle    = -100000;
        core_reset_seen    = 0;
        pwr_fall_cycle     = -100000;
        pwr_rise_cycle     = -100000;
        region_frozen      = 0;
        resume_pending     = 0;
        loss_offset        = -1;
        loss_cycle         = -1;
        loss_stripe        = -1;
        rd_lat_min_setting = 32;
        stall_check        = 0;
        stall_cycles       = 0;
        clear_figures();
        for (int c = 0; c < CHANNELS; c++) begin
            host_valid_q[c]   = 0;
            host_record_q[c]  = '0;
            read_beat[c]      = 0;
            chan_ready_q[c]   = 1;
            copy_ready_q[c]   = 1;
            cpl_seen_valid[c] = 0;
            stripe_read_count[c]  = 0;
            stripe_write_count[c] = 0;
            fill_count[c]         = 0;
            copy_beat_count[c]    = 0;
        end
        auto_move            = 0;
        first_stripe_command = -1;
        resume_read_watch    = 0;
        resume_read_index    = -1;
        stale_completions    = 0;
    end

    function automatic void clear_figures();
        window_start       = -1;
        window_end         = -1;
        window_accepted    = 0;
        stripe_reads_seen  = 0;
        stripe_fills_seen  = 0;
        stripe_writes_done = 0;
        for (int k = 0; k < 64; k++) begin
            stripe_read_cycle[k] = -1;
            stripe_fill_cycle[k] = -1;
            stripe_done_cycle[k] = -1;
            stripe_stall[k]      = 0;
        end
    endfunction

    // ------------------------------------------------------------------
    // Host request generation
    // ------------------------------------------------------------------

    function automatic bit [44:0] stripe_address(int extent, longint index, int offset);
        longint stripe;
        stripe = (longint'(extent) << model.extent_log2) | index;
        return {stripe[33:0], offset[10:0]};
    endfunction

    function automatic longint random_index();
        if (model.extent_log2 == 0) return 0;
        return longint'(rng.next() & ((64'd1 << model.extent_log2) - 1));
    endfunction

    function automatic int random_extent(int c);
        int extent;
        do begin
            extent = rng.below(EXTENTS);
        end while (extent == gen_avoid[c] || extent == gen_avoid_source[c]);
        return extent;
    endfunction

    int hazard_target = 0;

    // Single probe writes, each placed a number of cycles after the read
    // command three stripes before its own. A stripe's lock is set shortly
    // after the read command of the stripe before it, and the source's two
    // buffers make the read commands alternate between two spacings, so the
    // anchor lies one buffer cycle back. The offset rises by two after a
    // probe that went to the old location and falls by three after one that
    // was held, which visits every cycle near the lock. No other write names
    // the source extent, so a probe is the only write that the stripe's
    // first tracker check can find.
    int     probe_offset   = 276;
    int     probe_stripe   = -1;
    longint probe_time     = -1;
    bit     probe_due      = 0;
    int     probes_old     = 0;
    int     probes_held    = 0;

    always @(posedge clk) begin
        if (model.move_active && !model.move_copied() && gen_mode[model.source] == GEN_PROBE && model.stripes > 4) begin
            if (probe_stripe >= 0 && model.next_read > probe_stripe) begin
                if (model.last_old_write[probe_stripe] >= 0) begin
                    probes_old++;
                    probe_offset += 2;
                end else begin
                    probes_held++;
                    probe_offset = probe_offset > 3 ? probe_offset - 3 : 0;
                end
                probe_stripe = -1;
            end
            if (probe_stripe < 0 && model.next_read > 0 && model.next_read + 2 < model.stripes) begin
                probe_stripe = model.next_read + 2;
                probe_time   = model.read_cycle[model.next_read - 1] + probe_offset;
            end
            if (probe_stripe >= 0 && cycle == probe_time) begin
                probe_due = 1;
                if (copy_trace) $display("copy trace %0d: probe write to stripe %0d at offset %0d", cycle, probe_stripe, probe_offset);
            end
        end
    end

    // Byte offset of an injected request, or -1 for a random one
    int     inject_offset[CHANNELS] = '{default: -1};

    function automatic bit [63:0] next_request(int c);
        bit        write;
        int        host;
        int        extent;
        longint    index;
        int        offset;
        offset = rng.below(128) * 16;
        host   = rng.below(HOSTS);
        write  = rng.percent(gen_write_pct[c]);
        extent = 0;
        index  = 0;
        if (inject_pending[c]) begin
            inject_pending[c] = 0;
            gen_tag[c]++;
            return host_record(inject_write[c], host[2:0], gen_tag[c],
                               stripe_address(inject_extent[c], inject_stripe[c],
                                              inject_offset[c] >= 0 ? inject_offset[c] : offset));
        end
        case (gen_mode[c])
            GEN_ALIGNED8: begin
                host   = gen_turn[c] % 8;
                extent = 128 * host;
                index  = random_index();
                write  = 0;
                gen_turn[c]++;
            end
            GEN_ALIGNED4: begin
                host   = gen_turn[c] % 4;
                extent = 4 * host;
                index  = random_index();
                write  = 0;
                gen_turn[c]++;
            end
            GEN_CROWD: begin
                extent = crowd_extent[crowd_bank][rng.below(CROWD_EXTENTS)];
                index  = random_index();
                write  = 0;
            end
            GEN_FIXED: begin
                host   = gen_host[c];
                extent = gen_extent[c];
                index  = random_index();
                write  = 0;
            end
            GEN_PROBE: begin
                extent = random_extent(c);
                index  = random_index();
                write  = 0;
                if (probe_due && model.move_active && c == model.source) begin
                    extent    = model.source_extent;
                    index     = probe_stripe;
                    write     = 1;
                    probe_due = 0;
                end
            end
            GEN_HAZARD: begin
                // Writes go to one stripe from before its READ until one of
                // them is held on its lock, so that one is in the steer stage
                // as the lock is set. A READ is taken shortly after the
                // previous stripe's read command, so the target is the stripe
                // after the next one to be read.
                if (model.move_active && c == model.source && !model.move_copied()
                    && gen_avoid_source[c] < 0 && rng.percent(85)) begin
                    extent = model.source_extent;
                    if (hazard_target < model.next_read || hazard_target >= model.stripes
                        || model.first_held_write[hazard_target] >= 0) begin
                        hazard_target = model.next_read + 1;
                    end
                    if (hazard_target >= model.stripes) hazard_target = model.stripes - 1;
                    index = write ? hazard_target : rng.below(model.stripes);
                end else begin
                    extent = random_extent(c);
                    index  = random_index();
                end
            end
            default: begin
                if (gen_target_pct[c] > 0 && rng.percent(gen_target_pct[c])) begin
                    extent = gen_target_extent[c];
                    index  = gen_target_stripe[c] + rng.below(gen_target_span[c]);
                    write  = rng.percent(gen_target_write_pct[c]);
                end else if (gen_hot_pct[c] > 0 && rng.percent(gen_hot_pct[c])) begin
                    host   = 2;
                    extent = gen_hot_extent[c];
                    index  = random_index();
                end else if (gen_span[c] > 0) begin
                    host   = rng.below(2);
                    do begin
                        extent = 64 * c + rng.below(gen_span[c]);
                    end while (extent == gen_avoid_source[c] && gen_span[c] > 1);
                    index  = random_index();
                end else if (model.move_active && c == model.source && gen_avoid_source[c] < 0
                    && rng.percent(gen_source_pct[c])) begin
                    extent = model.source_extent;
                    index  = rng.below(model.stripes);
                    if (gen_source_stripe[c] >= 0 && gen_source_stripe[c] < model.stripes && rng.percent(50)) begin
                        index = gen_source_stripe[c];
                        write = 1;
                    end
                end else begin
                    extent = random_extent(c);
                    index  = random_index();
                end
            end
        endcase
        gen_tag[c]++;
        return host_record(write, host[2:0], gen_tag[c], stripe_address(extent, index, offset));
    endfunction

    // ------------------------------------------------------------------
    // Clock domain process: hosts, fabric and checks
    // ------------------------------------------------------------------

    // The fabric returns every completion within CPL_LAT_MAX of its
    // request. A margin of 64 cycles leaves room for completions that fall
    // due together, since one a cycle is driven.
    localparam int CPL_DUE_MAX = CPL_LAT_MAX - 64;

    function automatic void schedule_completion(int c, longint issue, longint due, bit [7:0] data, int stripe);
        int position;
        if (due > issue + CPL_DUE_MAX) due = issue + CPL_DUE_MAX;
        position = cpl_due[c].size();
        while (position > 0 && cpl_due[c][position - 1] > due) position--;
        cpl_due[c].insert(position, due);
        cpl_byte[c].insert(position, data);
        cpl_stripe[c].insert(position, stripe);
        cpl_issue[c].insert(position, issue);
        cpl_epoch[c].insert(position, model.reset_epoch);
    endfunction

    function automatic bit core_in_reset();
        return (rst_n === 1'b0 && core_low_cycles >= 4) || (cycle - core_rise_cycle <= 2);
    endfunction

    function automatic bit stripe_commands_blocked();
        if (region_frozen) return 1;
        if (pwr_good === 1'b0 && cycle >= pwr_fall_cycle + 8) return 1;
        if (pwr_good === 1'b1 && cycle < pwr_rise_cycle + 18) return 1;
        return 0;
    endfunction

    // A slice is owed every stripe write completion still in the fabric
    function automatic bit stripe_completion_owed();
        for (int c = 0; c < CHANNELS; c++) begin
            foreach (cpl_byte[c][i]) begin
                if (cpl_byte[c][i][7:6] == 2'd3) return 1;
            end
        end
        return 0;
    endfunction

    function automatic bit fabric_copy_busy();
        for (int c = 0; c < CHANNELS; c++) begin
            if (read_start[c].size() != 0 || model.copy_write_busy(c)) return 1;
        end
        return 0;
    endfunction

    always @(posedge clk) begin
        bit [63:0]        record;
        bit [15:0]        side;
        longint unsigned  content;
        int               kind;
        int               index;
        int               entry;
        longint           command_cycle;
        longint           since_rise;

        cycle       = cycle + 1;
        model.cycle = cycle;

        if (rst_n === 1'b0) core_low_cycles++;
        else core_low_cycles = 0;

        // Control outputs are never unknown once reset has acted
        if (started) begin
            if ($isunknown(host_req_ready) || $isunknown(chan_req_valid) || $isunknown(copy_wr_valid)) begin
                model.fail($sformatf("unknown control output: host_req_ready %b chan_req_valid %b copy_wr_valid %b",
                                     host_req_ready, chan_req_valid, copy_wr_valid));
            end
        end

        // No port takes or gives a transfer while its logic is in reset
        if (started && core_in_reset()) begin
            if (host_req_ready !== 8'h00) model.fail($sformatf("host_req_ready %b during core reset", host_req_ready));
            if (chan_req_valid !== 8'h00) model.fail($sformatf("chan_req_valid %b during core reset", chan_req_valid));
            if (copy_wr_valid !== 8'h00) model.fail($sformatf("copy_wr_valid %b during core reset", copy_wr_valid));
        end
        // One report for each reset is enough
        since_rise = cycle - core_rise_cycle;
        if (since_rise <= 1) ready_early_seen = 0;
        if (started && core_reset_seen && since_rise < CPL_LAT_MAX && host_req_ready !== 8'h00 && !ready_early_seen) begin
            ready_early_seen = 1;
            model.fail($sformatf("host_req_ready %b only %0d cycles after core reset, within CPL_LAT_MAX",
                                 host_req_ready, since_rise));
        end
        if (rst_n === 1'b0 && core_low_cycles == 4) model.core_reset();

        // Host ports
        for (int c = 0; c < CHANNELS; c++) begin
            if (host_valid_q[c] && host_req_ready[c] === 1'b1) begin
                model.host_accepted(c, host_record_q[c], cycle);
                host_valid_q[c] = 0;
                if (figures_on && window_start >= 0) window_accepted++;
            end else if (stall_check && host_valid_q[c]) begin
                stall_cycles++;
            end
        end

        // Channel request ports, judged once the power-on reset has acted
        for (int c = 0; c < CHANNELS; c++) begin
            if (started && chan_req_valid[c] === 1'b1 && chan_ready_q[c]) begin
                record  = chan_req_data[64 * c +: 64];
                side    = chan_req_side[16 * c +: 16];
                kind    = side[4:3];
                if (kind >= KIND_STRIPE_READ) begin
                    if (stripe_commands_blocked()) begin
                        model.fail($sformatf("slice %0d: stripe command kind %0d while the region is not ready", c, kind));
                    end
                    if (resume_pending) begin
                        if (fabric_copy_busy()) begin
                            model.fail($sformatf("slice %0d: move resumed while a stripe of another slice is still in flight", c));
                        end
                        if (stripe_completion_owed()) begin
                            model.fail($sformatf("slice %0d: move resumed while a stripe write completion is still owed", c));
                        end
                        resume_pending = 0;
                    end
                end
                if (kind == KIND_STRIPE_READ) stripe_read_count[c]++;
                if (kind == KIND_STRIPE_WRITE) stripe_write_count[c]++;
                if (kind >= KIND_STRIPE_READ && first_stripe_command < 0) first_stripe_command = cycle;
                if (kind == KIND_STRIPE_READ && resume_read_watch) begin
                    resume_read_watch = 0;
                    resume_read_index = int'(model.stripe_of(record[44:0]) & ((64'd1 << model.extent_log2) - 1));
                end
                if (auto_move && !model.move_active && kind == KIND_STRIPE_READ) begin
                    model.begin_move(c, 0, int'(model.stripe_of(record[44:0]) >> model.extent_log2), 0, 0);
                end
                if (copy_trace && kind >= KIND_STRIPE_READ) begin
                    $display("copy trace %0d: slice %0d %s stripe %h entry %0d", cycle, c,
                             kind == KIND_STRIPE_READ ? "read" : "write", record[44:11], side[10:5]);
                end
                content = model.channel_request(c, record, side);
                case (kind)
                    KIND_HOST_WRITE: begin
                        schedule_completion(c, cycle, cycle + write_latency[c], {2'd1, side[10:5]}, -1);
                    end
                    KIND_STRIPE_READ: begin
                        read_start[c].push_back(read_start[c].size() != 0 ?
                            (read_start[c][$] + BEATS > cycle + read_latency[c] ? read_start[c][$] + BEATS : cycle + read_latency[c])
                            : cycle + read_latency[c]);
                        read_content[c].push_back(content);
                        index = int'(model.stripe_of(record[44:0]) & ((64'd1 << model.extent_log2) - 1));
                        read_stripe[c].push_back(index);
                        if (figures_on && index < 64) begin
                            if (stripe_read_cycle[index] < 0) stripe_reads_seen++;
                            stripe_read_cycle[index] = cycle;
                            if (window_start < 0) window_start = cycle;
                        end
                    end
                    default: ;
                endcase
            end
        end

        // Copy write beats
        for (int c = 0; c < CHANNELS; c++) begin
            if (started && copy_wr_valid[c] === 1'b1 && copy_ready_q[c]) begin
                copy_beat_count[c]++;
                if (model.copy_write_beat(c, copy_wr_data[128 * c +: 128])) begin
                    index = model.stripe_write_finished(c, entry, command_cycle);
                    schedule_completion(c, command_cycle,
                                        cycle + stripe_latency[c] + (index % 2 == 0 ? even_stripe_delay[c] : 0)
                                        + (index == slow_stripe ? slow_stripe_delay : 0),
                                        {2'd3, entry[5:0]}, index);
                end
            end
        end

        // Completions driven in the last cycle are seen by the slices now,
        // after the requests that were decided before they arrived
        for (int c = 0; c < CHANNELS; c++) begin
            if (cpl_seen_valid[c] && cpl_seen_stale[c]) begin
                stale_completions++;
            end else if (cpl_seen_valid[c]) begin
                if (cpl_seen_byte[c][7:6] == 2'd1) begin
                    model.host_write_completed(c, cpl_seen_byte[c][5:0]);
                end else begin
                    if (copy_trace) $display("copy trace %0d: slice %0d stripe %0d write completed", cycle, c, cpl_seen_stripe[c]);
                    model.stripe_write_completed(c, cpl_seen_stripe[c], cpl_seen_byte[c][5:0]);
                    if (figures_on && cpl_seen_stripe[c] >= 0 && cpl_seen_stripe[c] < 64) begin
                        if (stripe_done_cycle[cpl_seen_stripe[c]] < 0) stripe_writes_done++;
                        stripe_done_cycle[cpl_seen_stripe[c]] = cycle;
                        window_end = cycle;
                    end
                end
            end
        end

        // Tracker stall of the next stripe read, measured from the ports
        if (figures_on && model.move_active && stripe_reads_seen < model.stripes && stripe_reads_seen > 0) begin
            index = stripe_reads_seen;
            if (index < 64 && cycle > stripe_read_cycle[index - 1]
                && (index < 2 || (stripe_fill_cycle[index - 2] >= 0
                    && cycle >= stripe_fill_cycle[index - 2] + BEATS + 1 - rd_lat_min_setting))
                && model.write_outstanding_to(model.source, model.source, model.old_stripe(index))) begin
                stripe_stall[index]++;
            end
        end

        // Drive completions. A hold ends for a completion that has reached
        // its time limit. A completion whose request came before the last
        // core reset is still driven, and the model leaves it out.
        chan_cpl_valid <= '0;
        for (int c = 0; c < CHANNELS; c++) begin
            cpl_seen_valid[c] = 0;
            if (cpl_due[c].size() != 0 && cpl_due[c][0] <= cycle
                && (!(hold_completions || host_cpl_held[c]) || cycle - cpl_issue[c][0] >= CPL_DUE_MAX)) begin
                if (loss_offset >= 0 && c == model.destination && cpl_byte[c][0][7:6] == 2'd3) begin
                    loss_cycle  = cycle + loss_offset;
                    loss_stripe = cpl_stripe[c][0];
                    loss_offset = -1;
                end
                if (cycle + 1 - cpl_issue[c][0] > CPL_LAT_MAX) begin
                    model.fail($sformatf("fabric: completion %h at slice %0d arrives %0d cycles after its request, beyond CPL_LAT_MAX",
                                         cpl_byte[c][0], c, cycle + 1 - cpl_issue[c][0]));
                end
                chan_cpl_valid[c]           <= 1'b1;
                chan_cpl_data[8 * c +: 8]   <= cpl_byte[c][0];
                cpl_seen_valid[c]           = 1;
                cpl_seen_byte[c]            = cpl_byte[c][0];
                cpl_seen_stripe[c]          = cpl_stripe[c][0];
                cpl_seen_stale[c]           = cpl_epoch[c][0] != model.reset_epoch;
                void'(cpl_due[c].pop_front());
                void'(cpl_byte[c].pop_front());
                void'(cpl_stripe[c].pop_front());
                void'(cpl_issue[c].pop_front());
                void'(cpl_epoch[c].pop_front());
            end
        end

        // Loss of power-good a set number of cycles after a completion
        if (loss_cycle >= 0 && cycle == loss_cycle) begin
            model.power_lost();
            pwr_good       <= 1'b0;
            pwr_fall_cycle = cycle + 1;
            loss_cycle     = -1;
        end

        // Drive stripe read beats, in order, with optional gaps
        copy_rd_valid <= '0;
        for (int c = 0; c < CHANNELS; c++) begin
            if (read_start[c].size() != 0 && read_start[c][0] <= cycle
                && !(read_beat[c] > 0 && rng.percent(read_gap_pct[c]))) begin
                copy_rd_valid[c]              <= 1'b1;
                copy_rd_data[128 * c +: 128]  <= beat_data(read_content[c][0], read_beat[c]);
                read_beat[c]++;
                if (read_beat[c] == BEATS) begin
                    fill_count[c]++;
                    if (figures_on && read_stripe[c][0] < 64) begin
                        stripe_fill_cycle[read_stripe[c][0]] = cycle + 1;
                        stripe_fills_seen++;
                    end
                    read_beat[c] = 0;
                    void'(read_start[c].pop_front());
                    void'(read_content[c].pop_front());
                    void'(read_stripe[c].pop_front());
                end
            end else if (read_start[c].size() == 0 && stray_beats[c] > 0) begin
                copy_rd_valid[c]              <= 1'b1;
                copy_rd_data[128 * c +: 128]  <= {4{rng.next()[31:0]}};
                stray_beats[c]--;
            end
        end

        // Ready values of the fabric
        for (int c = 0; c < CHANNELS; c++) begin
            chan_ready_q[c] = rng.percent(chan_ready_pct[c]) | chan_ready_pulse[c];
            chan_ready_pulse[c] = 0;
            copy_ready_q[c] = rng.percent(copy_ready_pct[c]);
            chan_req_ready[c] <= chan_ready_q[c];
            copy_wr_ready[c]  <= copy_ready_q[c];
        end

        // Host generators
        for (int c = 0; c < CHANNELS; c++) begin
            if (!host_valid_q[c] && gen_mode[c] != GEN_OFF && gen_count[c] != 0 && rng.percent(gen_rate[c])) begin
                host_record_q[c] = next_request(c);
                host_valid_q[c]  = 1;
                if (gen_count[c] > 0) gen_count[c]--;
            end
            host_req_valid[c]             <= host_valid_q[c];
            host_req_data[64 * c +: 64]   <= host_valid_q[c] ? host_record_q[c] : 64'd0;
        end
    end

    // ------------------------------------------------------------------
    // Ring management driver
    // ------------------------------------------------------------------

    int          ring_timeout = 400;
    bit          ring_abandon = 0;

    localparam int STATUS_DONE     = 0;
    localparam int STATUS_REFUSED  = 1;
    localparam int STATUS_NO_REG   = 2;
    localparam int STATUS_IN_RESET = 3;

    logic [47:0] ring_response;
    longint      ring_sent_cycle;
    longint      ring_sent_edge;
    longint      ring_edges = 0;
    bit          ring_response_seen;
    bit          ring_waiting;
    bit          ring_tolerant;
    longint      ring_accesses;
    longint      ring_cycles_total;

    initial begin
        ring_waiting       = 0;
        ring_response_seen = 0;
        ring_tolerant      = 0;
        ring_accesses      = 0;
        ring_cycles_total  = 0;
    end

    bit ring_trace;
    initial ring_trace = $test$plusargs("ring_trace");

    always @(posedge ring_clk) begin
        ring_edges++;
        if (ring_trace && (ring_in_valid === 1'b1 || ring_out_valid === 1'b1 || ring_rst_n !== 1'b1)) begin
            $display("ring trace %0.3f ns: ring_rst_n %b in %b %h out %b %h", $realtime, ring_rst_n, ring_in_valid, ring_in_data,
                     ring_out_valid, ring_out_data);
        end
        if (started && $isunknown(ring_out_valid)) model.fail("ring_out_valid unknown");
        if (started && ring_out_valid === 1'b1) begin
            if (ring_waiting && !ring_response_seen) begin
                ring_response      = ring_out_data;
                ring_response_seen = 1;
            end else if (!ring_tolerant) begin
                model.fail($sformatf("ring packet %h with no request in flight", ring_out_data));
            end
        end
    end

    task automatic ring_access(input int node, input bit write, input int register, input logic [31:0] data,
                               output int status, output logic [31:0] read_data, output bit answered);
        logic [47:0] packet;
        int          waited;
        packet             = {node[3:0], write, 1'b0, 2'b00, register[7:0], data};
        ring_response_seen = 0;
        ring_waiting       = 1;
        // Drive clear of the edge, so that every simulator samples the packet
        // at the next edge alone
        @(posedge ring_clk);
        #(1.0);
        ring_in_valid   = 1'b1;
        ring_in_data    = packet;
        ring_sent_cycle = cycle;
        ring_sent_edge  = ring_edges;
        @(posedge ring_clk);
        #(1.0);
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
        waited = 0;
        while (!ring_response_seen && waited < ring_timeout && !ring_abandon) begin
            @(posedge ring_clk);
            waited++;
        end
        ring_waiting = 0;
        answered     = ring_response_seen;
        status       = -1;
        read_data    = '0;
        ring_accesses++;
        ring_cycles_total += waited;
        if (!answered) return;
        status    = ring_response[41:40];
        read_data = ring_response[31:0];
        if (ring_response[47:44] != node[3:0] || ring_response[43] != write || ring_response[42] != 1'b1
            || ring_response[39:32] != register[7:0]) begin
            model.fail($sformatf("ring response %h does not answer request %h", ring_response, packet));
        end
    endtask

    task automatic ring_expect(input int node, input bit write, input int register, input logic [31:0] data,
                               input int expected_status, output logic [31:0] read_data);
        int status;
        bit answered;
        // The detector can act on a spare before the write's response is
        // back, so the model takes it when the write is sent
        if (write && node < CHANNELS && register == 8'h06) model.spare_written(node, data);
        ring_access(node, write, register, data, status, read_data, answered);
        if (!answered) begin
            model.fail($sformatf("ring %s of node %0d register %h got no response",
                                 write ? "write" : "read", node, register));
        end else if (status != expected_status) begin
            model.fail($sformatf("ring %s of node %0d register %h answered status %0d, expected %0d",
                                 write ? "write" : "read", node, register, status, expected_status));
        end else if (write && status == STATUS_DONE && read_data !== data) begin
            model.fail($sformatf("ring write of node %0d register %h answered data %h, written %h",
                                 node, register, read_data, data));
        end
    endtask

    task automatic ring_read(input int node, input int register, output logic [31:0] value);
        ring_expect(node, 0, register, 32'd0, STATUS_DONE, value);
    endtask

    task automatic ring_write(input int node, input int register, input logic [31:0] value);
        logic [31:0] unused;
        ring_expect(node, 1, register, value, STATUS_DONE, unused);
    endtask

    task automatic ring_check(input int node, input int register, input logic [31:0] mask,
                              input logic [31:0] expected, input string what);
        logic [31:0] value;
        ring_read(node, register, value);
        if ((value & mask) !== (expected & mask)) begin
            model.fail($sformatf("%s: node %0d register %h reads %h, expected %h under mask %h",
                                 what, node, register, value, expected, mask));
        end
    endtask

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam int NODE_TOP = 8;

    localparam int S_ID             = 8'h00;
    localparam int S_CONTROL        = 8'h01;
    localparam int S_STATUS         = 8'h02;
    localparam int S_EXTENT_LOG2    = 8'h03;
    localparam int S_RD_LAT_MIN     = 8'h04;
    localparam int S_HALVE_INTERVAL = 8'h05;
    localparam int S_SPARE          = 8'h06;
    localparam int S_BIST           = 8'h07;
    localparam int S_DISCARDS       = 8'h08;
    localparam int S_TOTAL          = 8'h09;
    localparam int S_HOT            = 8'h0A;
    localparam int S_COUNTER_SELECT = 8'h0B;
    localparam int S_COUNTER_VALUE  = 8'h0C;
    localparam int S_MOVE_STATE     = 8'h0D;

    localparam int T_ID               = 8'h00;
    localparam int T_CONFIG_LOCK      = 8'h01;
    localparam int T_DETECT_INTERVAL  = 8'h02;
    localparam int T_DETECT_THRESHOLD = 8'h03;
    localparam int T_CONTROL          = 8'h04;
    localparam int T_STATUS           = 8'h05;
    localparam int T_MOVE_DESC        = 8'h06;
    localparam int T_MOVE_PTR         = 8'h07;
    localparam int T_MOVE_COUNT       = 8'h08;
    localparam int T_MOVE_REQUEST     = 8'h09;
    localparam int T_EXTENT_LOG2      = 8'h0A;
    localparam int T_MOVE_ACK         = 8'h0B;

    // ------------------------------------------------------------------
    // Responses leaving the ring
    // ------------------------------------------------------------------

    // An accepted MOVE_ACK is answered only after END, so the move ends in
    // the model in the clk cycle in which the response leaves ring_out.
    // Requests accepted after that cycle must find no move in any slice.
    bit          ack_watch;
    longint      ack_leave_cycle;
    int          ack_read_channel;

    initial begin
        ack_watch        = 0;
        ack_leave_cycle  = -1;
        ack_read_channel = -1;
    end

    always @(posedge ring_out_valid) begin
        if (started && ack_watch && ring_out_data[47:44] == NODE_TOP && ring_out_data[43] && ring_out_data[42]
            && ring_out_data[39:32] == T_MOVE_ACK && ring_out_data[41:40] == STATUS_DONE) begin
            ack_watch       = 0;
            ack_leave_cycle = cycle;
            if (model.move_active) begin
                if (ack_read_channel >= 0) begin
                    gen_target_extent[ack_read_channel]    = model.source_extent;
                    gen_target_stripe[ack_read_channel]    = 0;
                    gen_target_span[ack_read_channel]      = model.stripes;
                    gen_target_write_pct[ack_read_channel] = 0;
                    gen_target_pct[ack_read_channel]       = 100;
                end
                model.end_move();
            end
        end
    end

    // MOVE_ACK packets, as management sends them
    always @(posedge ring_clk) begin
        if (started && ring_in_valid === 1'b1 && ring_in_data[47:44] == NODE_TOP && ring_in_data[43]
            && !ring_in_data[42] && ring_in_data[39:32] == T_MOVE_ACK) begin
            model.acknowledge_written(ring_sent_cycle);
        end
    end

    // ------------------------------------------------------------------
    // Common sequences
    // ------------------------------------------------------------------

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_ready(input int limit, input string what);
        int waited;
        waited = 0;
        while (host_req_ready !== 8'hFF && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (host_req_ready !== 8'hFF) model.fail($sformatf("%s: host_req_ready %b after %0d cycles", what, host_req_ready, limit));
    endtask

    task automatic wait_region_ready(input int limit);
        logic [31:0] value;
        int          tries;
        tries = 0;
        value = 0;
        while (tries < limit) begin
            ring_read(NODE_TOP, T_STATUS, value);
            if (value[0]) break;
            tries++;
        end
        if (!value[0]) model.fail("region never reported ready");
    endtask

    // Host traffic pauses while the extent size changes, because a request
    // is counted at the extent that the size in force gives it
    task automatic set_extent_log2(input int log2);
        int modes[CHANNELS];
        int waited;
        bit busy;
        for (int c = 0; c < CHANNELS; c++) begin
            modes[c]    = gen_mode[c];
            gen_mode[c] = GEN_OFF;
        end
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
            busy = 0;
            for (int c = 0; c < CHANNELS; c++) begin
                if (host_valid_q[c] || model.pending[c].size() != 0) busy = 1;
            end
        end while (busy && waited < 4000);
        if (busy) model.fail("host requests still in the slices while the extent size changes");
        for (int node = 0; node < CHANNELS; node++) ring_write(node, S_EXTENT_LOG2, log2);
        ring_write(NODE_TOP, T_EXTENT_LOG2, log2);
        model.extent_log2 = log2;
        for (int c = 0; c < CHANNELS; c++) gen_mode[c] = modes[c];
    endtask

    task automatic all_generators(input int mode, input int rate, input int write_pct);
        for (int c = 0; c < CHANNELS; c++) begin
            gen_mode[c]      = mode;
            gen_rate[c]      = rate;
            gen_write_pct[c] = write_pct;
        end
    endtask

    // Waits until every offered request has left and every write completed
    task automatic drain(input int limit, input string what);
        int  waited;
        bit  busy;
        for (int c = 0; c < CHANNELS; c++) gen_mode[c] = GEN_OFF;
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
            busy = 0;
            for (int c = 0; c < CHANNELS; c++) begin
                if (host_valid_q[c] || model.pending[c].size() != 0 || model.outstanding[c] != 0
                    || cpl_due[c].size() != 0) busy = 1;
            end
        end while (busy && waited < limit);
        if (busy) begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (host_valid_q[c] || model.pending[c].size() != 0 || model.outstanding[c] != 0) begin
                    model.fail($sformatf("%s: slice %0d did not drain (offered %0d, in flight %0d, writes outstanding %0d)",
                                         what, c, host_valid_q[c], model.pending[c].size(), model.outstanding[c]));
                end
            end
        end
        wait_cycles(8);
    endtask

    function automatic logic [31:0] descriptor(int source, int destination, int source_extent, int destination_extent);
        return {6'd0, source[2:0], destination[2:0], source_extent[9:0], destination_extent[9:0]};
    endfunction

    task automatic start_move(input int source, input int destination, input int source_extent,
                              input int destination_extent, input int settle = 64);
        gen_avoid[destination]        = destination_extent;
        gen_avoid_source[source]      = -1;

        // Requests to the spare that were accepted before the avoid took
        // effect must leave the slice before the model treats the spare
        // as the move's new location
        repeat (settle) @(posedge clk);
        model.begin_move(source, destination, source_extent, destination_extent, 1);
        ring_write(NODE_TOP, T_MOVE_REQUEST, descriptor(source, destination, source_extent, destination_extent));
    endtask

    task automatic wait_copied(input int limit, input string what);
        int waited;
        waited = 0;
        while (!model.move_copied() && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (!model.move_copied()) begin
            model.fail($sformatf("%s: move not copied after %0d cycles (%0d of %0d stripes written, %0d read)",
                                 what, limit, model.writes_done, model.stripes, model.reads_issued));
        end
    endtask

    // COMPLETE takes the moved extent's count off the source's TOTAL. The
    // source's traffic pauses until its requests have been counted.
    task automatic check_complete_total(input string what);
        logic [31:0] value;
        longint      low;
        longint      high;
        int          source;
        int          mode;
        int          waited;
        source = model.source;
        mode   = gen_mode[source];
        gen_mode[source] = GEN_OFF;
        waited = 0;
        while ((host_valid_q[source] || model.pending[source].size() != 0) && waited < 4000) begin
            @(posedge clk);
            waited++;
        end
        wait_cycles(30);
        ring_read(source, S_TOTAL, value);
        model.complete_total_range(low, high);
        if (host_valid_q[source] || model.pending[source].size() != 0) begin
            model.fail($sformatf("%s: source ingress did not drain for the TOTAL check", what));
        end else if (value < low || value > high) begin
            model.fail($sformatf("%s: source TOTAL %0d after COMPLETE, expected %0d to %0d", what, value, low, high));
        end else begin
            model.complete_total_seen(value);
        end
        gen_mode[source] = mode;
    endtask

    // MOVE_ACK of a complete move answers status 0 once END has reached
    // the slices, so the source shows no move right after the response
    task automatic acknowledge_move(input string what, input bit read_slices = 1);
        logic [31:0] value;
        int          source;
        int          destination;
        source      = model.source;
        destination = model.destination;
        ack_watch   = 1;
        ring_expect(NODE_TOP, 1, T_MOVE_ACK, 1, STATUS_DONE, value);
        if (ack_watch) begin
            ack_watch = 0;
            model.fail($sformatf("%s: no MOVE_ACK response with status 0 left the ring", what));
            model.end_move();
        end
        if (read_slices) begin
            ring_check(source, S_STATUS, 32'h2, 32'h0, {what, ": source move active right after the MOVE_ACK response"});
            ring_check(destination, S_STATUS, 32'h2, 32'h0, {what, ": destination move active after the MOVE_ACK response"});
        end
    endtask

    // Ends a copied move the way management does: stop the traffic that
    // still names the source extent, acknowledge, and wait for the end.
    task automatic finish_move(input string what);
        logic [31:0] value;
        int          tries;
        int          source;
        int          destination;
        int          count_before;
        source      = model.source;
        destination = model.destination;
        gen_avoid_source[source] = model.source_extent;
        wait_cycles(40);
        tries = 0;
        do begin
            ring_read(NODE_TOP, T_STATUS, value);
            tries++;
        end while (!value[3] && tries < 40);
        if (!value[3] || !value[2]) model.fail($sformatf("%s: top status %h does not show a complete move", what, value));
        check_complete_total(what);
        if (value[9:7] != source || value[12:10] != destination) begin
            model.fail($sformatf("%s: top status %h names source %0d destination %0d", what, value, value[9:7], value[12:10]));
        end
        ring_check(NODE_TOP, T_MOVE_PTR, 32'h01FF_FFFF, model.stripes, {what, ": top pointer at the end"});
        ring_check(source, S_MOVE_STATE, 32'h01FF_FFFF, model.stripes, {what, ": source pointer at the end"});
        ring_check(source, S_STATUS, 32'h0000_000E, 32'h0000_0006, {what, ": source status during the move"});
        ring_check(destination, S_STATUS, 32'h0000_000E, 32'h0000_000A, {what, ": destination status during the move"});
        ring_read(NODE_TOP, T_MOVE_COUNT, value);
        count_before = value;
        model.check_move_complete();
        acknowledge_move(what);
        tries = 0;
        do begin
            ring_read(NODE_TOP, T_STATUS, value);
            tries++;
        end while (value[2] && tries < 40);
        if (value[2]) model.fail($sformatf("%s: move still active after MOVE_ACK", what));
        ring_check(NODE_TOP, T_MOVE_COUNT, 32'hFFFF_FFFF, count_before + 1, {what, ": moves ended"});
        ring_check(source, S_STATUS, 32'h0000_000E, 32'h0, {what, ": source status after the end"});
        model.end_move();
        gen_avoid[destination] = -1;
    endtask

    // ------------------------------------------------------------------
    // Resets and power
    // ------------------------------------------------------------------

    // rst_n changes half a cycle away from a rising clk edge. Callers come
    // here straight from @(posedge clk); a fall in that same time step
    // raced the design's first reset stage against this bench's count of
    // reset cycles, and which of them saw the new level first depended on
    // the simulator's process order. Under the four-state simulator with
    // the netlists the first stage took rst_n one edge after the bench had
    // counted it, so host_req_ready was still high at the fourth edge that
    // the bench counted (RL-05 in doc/design_review.rst).
    task automatic core_reset_pulse(input real length_ns);
        @(negedge clk);
        rst_n = 1'b0;
        #(length_ns);
        @(negedge clk);
        rst_n = 1'b1;
        core_reset_seen = 1;
        @(posedge clk);
        core_rise_cycle = cycle;
    endtask

    task automatic ring_reset_pulse(input real length_ns);
        ring_rst_n = 1'b0;
        #(length_ns);
        ring_rst_n = 1'b1;
    endtask

    task automatic power_loss();
        model.power_lost();
        pwr_good = 1'b0;
        @(posedge clk);
        pwr_fall_cycle = cycle;
    endtask

    task automatic power_return();
        pwr_good = 1'b1;
        @(posedge clk);
        pwr_rise_cycle = cycle;
        model.power_returned();
        resume_pending = 1;
    endtask

    // ------------------------------------------------------------------
    // Run: sustained workload
    // ------------------------------------------------------------------

    // The tracker stall of a stripe is counted from the ports. It is the
    // number of cycles, after the previous stripe read and after the buffer
    // rule would have let the read go, in which a host write to the stripe's
    // old location was still outstanding. The no-stall time from READ to the
    // stripe read command is therefore left out.
    task automatic run_workload();
        real accept_pct;
        real stripe_cycles;
        real stall_cycles_mean;
        int  log2;
        int  source;
        int  destination;
        int  spare;
        log2        = 4;
        source      = 2;
        destination = 5;
        spare       = 1000;
        set_extent_log2(log2);
        all_generators(GEN_RANDOM, 100, 30);
        wait_cycles(300);
        clear_figures();
        figures_on = 1;
        start_move(source, destination, 77, spare);
        wait_copied(20000, "workload");
        figures_on = 0;
        accept_pct    = 100.0 * real'(window_accepted) / (8.0 * real'(window_end - window_start + 1));
        stripe_cycles = real'(stripe_done_cycle[model.stripes - 1] - stripe_done_cycle[0]) / real'(model.stripes - 1);
        stall_cycles_mean = 0.0;
        for (int k = 1; k < model.stripes; k++) stall_cycles_mean += real'(stripe_stall[k]);
        stall_cycles_mean = stall_cycles_mean / real'(model.stripes - 1);
        $display("FIGURE accept_pct %0.2f", accept_pct);
        $display("FIGURE stripe_cycles %0.2f", stripe_cycles);
        $display("FIGURE stripe_stall_cycles %0.2f", stall_cycles_mean);
        $display("FIGURE cycles %0d", window_end - window_start);
        for (int c = 0; c < CHANNELS; c++) begin
            $display("workload: slice %0d accepted %0d requests, %0d writes in flight at most, mean latency %0.1f cycles",
                     c, model.accepted[c], model.max_outstanding[c],
                     real'(model.latency_sum[c]) / real'(model.left[c] > 0 ? model.left[c] : 1));
        end
        finish_move("workload");
        drain(3000, "workload");
    endtask

    // ------------------------------------------------------------------
    // Run: hazards of host writes against the copy
    // ------------------------------------------------------------------

    // A crafted case that never reached its target fails the run
    task automatic hazard_evidence(input string what, input bit boundary_needed);
        $display("%s: %0d lock boundaries, %0d writes held across the pointer advance, %0d reads waited on a write",
                 what, model.lock_boundaries(), model.held_writes, model.waited_reads);
        if (boundary_needed && model.lock_boundaries() == 0) model.fail($sformatf("%s: no write was in the steer stage as a lock was set", what));
        if (model.held_writes == 0) model.fail($sformatf("%s: no write was held across a pointer advance", what));
        if (model.waited_reads == 0) model.fail($sformatf("%s: no stripe read waited on a tracked write", what));
    endtask

    // One-stripe moves, each with a single write to the stripe placed a
    // number of cycles after the MOVE_REQUEST packet. At the start of a move
    // both source buffers are free, so the stripe read follows its READ at
    // once and a write that slipped past the lock would be read over.
    task automatic move_start_probes(input int moves);
        int offset;
        int old_count;
        int held_count;
        offset     = 20;
        old_count  = 0;
        held_count = 0;
        set_extent_log2(0);
        gen_mode[5] = GEN_PROBE;
        gen_rate[5] = 100;
        for (int move = 0; move < moves; move++) begin
            fork
                start_move(5, 1, 200 + move, 300 + move);
                begin
                    wait (ring_in_valid === 1'b1);
                    repeat (offset) @(posedge clk);
                    probe_stripe = 0;
                    probe_due    = 1;
                end
            join
            wait_copied(4000, "move start probe");
            if (copy_trace) begin
                $display("copy trace %0d: move start probe at offset %0d, read %0d cycles after the request packet",
                         cycle, offset, model.read_cycle[0] - ring_sent_cycle);
            end
            if (model.last_old_write[0] >= 0) begin
                old_count++;
                offset += 1;
            end else begin
                held_count++;
                offset = offset > 2 ? offset - 2 : 0;
            end
            probe_stripe = -1;
            quick_finish();
        end
        $display("hazards move start probes: %0d went to the old location, %0d were held, offset %0d",
                 old_count, held_count, offset);
        if (old_count < 2 || held_count < 2) model.fail("hazards move start probes did not straddle the lock");
        gen_mode[5] = GEN_RANDOM;
        gen_rate[5] = 60;
    endtask

    // Ends a copied move with the data check and MOVE_ACK alone
    task automatic quick_finish();
        logic [31:0] value;
        int          tries;
        gen_avoid_source[model.source] = model.source_extent;
        wait_cycles(20);
        model.check_move_complete();
        tries = 0;
        do begin
            ring_read(NODE_TOP, T_STATUS, value);
            tries++;
        end while (!value[3] && tries < 40);
        acknowledge_move("quick finish", 0);
        tries = 0;
        do begin
            ring_read(NODE_TOP, T_STATUS, value);
            tries++;
        end while (value[2] && tries < 40);
        if (value[2]) model.fail("move still active after MOVE_ACK");
        gen_avoid[model.destination] = -1;
        model.end_move();
    endtask

    task automatic run_hazards();
        set_extent_log2(5);
        all_generators(GEN_RANDOM, 60, 30);

        // Writes stream at the stripe about to be read
        gen_mode[1]      = GEN_HAZARD;
        gen_rate[1]      = 100;
        gen_write_pct[1] = 100;
        start_move(1, 6, 300, 900);
        wait_copied(30000, "hazards first move");
        hazard_evidence("hazards first move", 1);
        finish_move("hazards first move");

        // Single writes swept across the cycle in which the lock is set
        set_extent_log2(6);
        gen_mode[1]      = GEN_RANDOM;
        gen_rate[1]      = 60;
        gen_mode[4]      = GEN_PROBE;
        gen_rate[4]      = 100;
        start_move(4, 2, 64, 65);
        wait_copied(30000, "hazards probe move");
        $display("hazards probe move: %0d probes went to the old location, %0d were held, offset %0d",
                 probes_old, probes_held, probe_offset);
        if (probes_old < 4 || probes_held < 4) model.fail("hazards probe move: probes did not straddle the lock");
        finish_move("hazards probe move");
        gen_mode[4]      = GEN_RANDOM;
        gen_rate[4]      = 60;

        move_start_probes(12);

        // Writes with gaps between them, so that the lock meets writes at
        // other offsets in the pipeline
        set_extent_log2(3);
        gen_mode[3]      = GEN_HAZARD;
        gen_rate[3]      = 70;
        gen_write_pct[3] = 40;
        gen_mode[1]      = GEN_RANDOM;
        gen_rate[1]      = 60;
        start_move(3, 0, 5, 1023);
        wait_copied(30000, "hazards second move");
        hazard_evidence("hazards second move", 0);
        finish_move("hazards second move");
        drain(3000, "hazards");
    endtask

    // ------------------------------------------------------------------
    // Run: region power loss and freeze
    // ------------------------------------------------------------------

    localparam int EVENT_STRIPE_READ  = 0;
    localparam int EVENT_STRIPE_WRITE = 1;
    localparam int EVENT_FILL         = 2;
    localparam int EVENT_COPY_BEAT    = 3;

    function automatic int event_count(int which, int channel);
        case (which)
            EVENT_STRIPE_READ:  return stripe_read_count[channel];
            EVENT_STRIPE_WRITE: return stripe_write_count[channel];
            EVENT_FILL:         return fill_count[channel];
            default:            return copy_beat_count[channel];
        endcase
    endfunction

    // Waits for a number of further port events of one kind at a channel
    task automatic wait_events(input int which, input int channel, input int more, input int limit,
                               input string what);
        int waited;
        int target;
        waited = 0;
        target = event_count(which, channel) + more;
        while (event_count(which, channel) < target && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (event_count(which, channel) < target) model.fail($sformatf("%s: not seen after %0d cycles", what, limit));
    endtask

    task automatic power_cycle(input string what, input int off_cycles);
        power_loss();
        power_off_period(what, off_cycles);
    endtask

    task automatic power_off_period(input string what, input int off_cycles);
        logic [31:0] value;
        $display("%s: pwr_good low at cycle %0d, %0d stripes written", what, cycle, model.writes_done);
        ring_check(NODE_TOP, T_STATUS, 32'h1, 32'h0, {what, ": region ready while pwr_good is low"});
        wait_cycles(off_cycles);
        if (fabric_copy_busy()) model.fail($sformatf("%s: a stripe already issued did not run to its end", what));
        power_return();
        ring_read(model.source, S_MOVE_STATE, value);
        $display("%s: pwr_good high at cycle %0d, source pointer %0d", what, pwr_rise_cycle, value);
    endtask

    // Drops pwr_good a number of cycles after the next stripe write
    // completion at the destination. The pointer advance of that stripe
    // then reaches the clamps near the cycle in which they close. Host
    // writes to the stripe during the loss reach its old location, so the
    // stripe must be copied again unless the slices and the held pointer
    // both saw the advance.
    task automatic power_cycle_after_completion(input string what, input int offset, input int off_cycles);
        int waited;
        int source_pct;
        source_pct  = gen_source_pct[model.source];
        loss_offset = offset;
        waited      = 0;
        while (pwr_good === 1'b1 && waited < 4000) begin
            @(posedge clk);
            waited++;
        end
        if (pwr_good === 1'b1) begin
            model.fail($sformatf("%s: no stripe write completion to time the loss on", what));
            loss_offset = -1;
            return;
        end
        gen_source_pct[model.source]    = 60;
        gen_source_stripe[model.source] = loss_stripe;
        power_off_period($sformatf("%s, stripe %0d", what, loss_stripe), off_cycles);
        gen_source_pct[model.source]    = source_pct;
        gen_source_stripe[model.source] = -1;
    endtask

    task automatic run_power();
        logic [31:0] value;
        int          source;
        int          destination;
        int          tries;
        source      = 0;
        destination = 1;
        set_extent_log2(3);
        all_generators(GEN_RANDOM, 50, 30);
        gen_source_pct[source] = 10;
        start_move(source, destination, 12, 600);

        // Loss with a stripe read outstanding
        wait_events(EVENT_STRIPE_READ, source, 2, 3000, "power: second stripe read");
        wait_cycles(5);
        power_cycle("power, read outstanding", 400);

        // Loss while the source streams to the copy bus
        wait_events(EVENT_FILL, source, 1, 3000, "power: stripe filled");
        wait_cycles(30);
        power_cycle("power, streaming", 400);

        // Loss in the middle of a stripe write burst
        wait_events(EVENT_STRIPE_WRITE, destination, 1, 4000, "power: stripe write");
        wait_events(EVENT_COPY_BEAT, destination, 60, 1000, "power: 60 beats");
        power_cycle("power, write burst", 400);

        // Planned freeze, rail cut and power-up
        wait_events(EVENT_STRIPE_READ, source, 1, 4000, "power: read before freeze");
        ring_write(NODE_TOP, T_CONTROL, 32'h2);
        tries = 0;
        do begin
            ring_read(NODE_TOP, T_STATUS, value);
            tries++;
        end while (!value[1] && tries < 60);
        if (value[1]) begin
            region_frozen = 1;
            if (fabric_copy_busy()) model.fail("power: freeze reported with a stripe still in flight");
            power_loss();
            wait_cycles(300);
            ring_check(NODE_TOP, T_STATUS, 32'h3, 32'h2, "power: status with the rail cut");
            ring_write(NODE_TOP, T_CONTROL, 32'h0);
            ring_write(NODE_TOP, T_DETECT_INTERVAL, 6000);
            region_frozen = 0;
            power_return();
            wait_region_ready(20);
            ring_check(NODE_TOP, T_DETECT_INTERVAL, 32'hFFFF_FFFF, 6000, "power: shadow written while the rail was cut");
        end else begin
            model.fail("power: freeze never reported that the rail may be cut");
            ring_write(NODE_TOP, T_CONTROL, 32'h0);
        end
        wait_copied(30000, "power");
        finish_move("power");

        // Loss just after a READ, with a stripe write completion owed to the
        // destination until long after power returns. No slice may take a
        // stripe command before that completion arrives.
        source      = 1;
        destination = 0;
        set_extent_log2(4);
        gen_source_pct[source] = 10;
        start_move(source, destination, 33, 34);
        wait_events(EVENT_STRIPE_WRITE, destination, 2, 6000, "power: second stripe write");
        stripe_latency[destination] = 800;
        wait_events(EVENT_STRIPE_WRITE, destination, 1, 3000, "power: stripe write with a late completion");
        wait_events(EVENT_STRIPE_READ, source, 1, 3000, "power: stripe read after the late write");
        wait_cycles(3);
        power_cycle("power, completion owed", 300);
        stripe_latency[destination] = 48;

        // Losses timed on pointer advances
        for (int offset = 1; offset <= 3; offset++) begin
            power_cycle_after_completion("power, timed loss", offset, 300);
        end
        wait_copied(30000, "power second move");
        finish_move("power second move");
        drain(3000, "power");
    endtask

    // ------------------------------------------------------------------
    // Run: memory BIST
    // ------------------------------------------------------------------

    task automatic run_bist();
        logic [31:0] value;
        int          tries;
        int          busy_extent;
        set_extent_log2(3);
        all_generators(GEN_RANDOM, 40, 30);
        start_move(6, 2, 40, 41);

        // Start refused during a move, even with ingress held
        wait_cycles(200);
        ring_write(2, S_CONTROL, 1);
        ring_expect(2, 1, S_BIST, 1, STATUS_REFUSED, value);
        ring_check(2, S_BIST, 32'h7, 32'h4, "bist refused at the destination");
        ring_write(2, S_CONTROL, 0);
        ring_expect(6, 1, S_BIST, 1, STATUS_REFUSED, value);
        ring_check(6, S_BIST, 32'h7, 32'h4, "bist refused at the source");
        wait_copied(30000, "bist move");

        // Refused while the copied move waits for MOVE_ACK, with ingress
        // held, the tracker empty and both buffers idle
        ring_write(2, S_CONTROL, 1);
        ring_write(6, S_CONTROL, 1);
        wait_cycles(200);
        ring_check(2, S_STATUS, 32'h1E, 32'h1A, "destination idle, tracker empty, move active");
        ring_check(6, S_STATUS, 32'h1E, 32'h16, "source idle, tracker empty, move active");
        ring_expect(2, 1, S_BIST, 1, STATUS_REFUSED, value);
        ring_expect(6, 1, S_BIST, 1, STATUS_REFUSED, value);
        ring_check(2, S_BIST, 32'h7, 32'h4, "bist refused at the destination of a copied move");
        ring_write(2, S_CONTROL, 0);
        ring_write(6, S_CONTROL, 0);
        finish_move("bist move");

        // Refused with ingress not held, and with writes in the tracker
        ring_expect(0, 1, S_BIST, 1, STATUS_REFUSED, value);
        gen_mode[0] = GEN_OFF;
        tries = 0;
        while ((host_valid_q[0] || model.pending[0].size() != 0 || model.outstanding[0] != 0) && tries < 2000) begin
            @(posedge clk);
            tries++;
        end
        gen_mode[0]      = GEN_RANDOM;
        write_latency[0] = CPL_DUE_MAX;
        gen_write_pct[0] = 100;
        gen_count[0]     = 16;
        tries = 0;
        while ((gen_count[0] != 0 || host_valid_q[0] || model.pending[0].size() != 0) && tries < 2000) begin
            @(posedge clk);
            tries++;
        end
        ring_write(0, S_CONTROL, 1);
        ring_check(0, S_STATUS, 32'h0000_FF10, 32'h0000_1000, "sixteen writes in the tracker");
        ring_expect(0, 1, S_BIST, 1, STATUS_REFUSED, value);
        ring_write(0, S_CONTROL, 0);
        write_latency[0] = 48;
        gen_write_pct[0] = 30;
        gen_count[0]     = -1;
        write_latency[3] = CPL_DUE_MAX;
        gen_write_pct[3] = 100;
        wait_cycles(300);
        ring_write(3, S_CONTROL, 1);
        ring_check(3, S_STATUS, 32'h10, 32'h0, "tracker holds writes");
        ring_expect(3, 1, S_BIST, 1, STATUS_REFUSED, value);
        ring_write(3, S_CONTROL, 0);
        write_latency[3] = 48;
        gen_write_pct[3] = 30;
        drain(6000, "bist");

        // Every macro of every slice passes. A counter read selected during
        // the march cannot be answered until the banks are clear again, and
        // no earlier read's value may stand in for it.
        for (int c = 0; c < CHANNELS; c++) ring_write(c, S_CONTROL, 1);
        busy_extent = 0;
        while (model.counter(0, 1, busy_extent) == 0 && busy_extent < EXTENTS - 1) busy_extent++;
        check_counter(0, 1, busy_extent, "counter before bist");
        for (int c = 0; c < CHANNELS; c++) begin
            ring_check(c, S_STATUS, 32'h13, 32'h11, "ready, tracker empty before bist");
            ring_write(c, S_BIST, 1);
        end
        ring_check(7, S_BIST, 32'h7, 32'h1, "bist busy once started");
        ring_check(0, S_STATUS, 32'h1, 32'h0, "slice not ready during bist");
        ring_write(0, S_COUNTER_SELECT, {19'd0, 10'(busy_extent + 1), 3'd1});
        ring_read(0, S_COUNTER_VALUE, value);
        if (value[31] && value[15:0] != 0) begin
            model.fail($sformatf("counter read during bist reads %h, valid with a value the clear cannot leave", value));
        end
        for (int c = 0; c < CHANNELS; c++) begin
            tries = 0;
            do begin
                ring_read(c, S_BIST, value);
                tries++;
            end while (!value[1] && tries < 400);
            if (value[3:0] != 4'b1010 || value[15:8] != 0) begin
                model.fail($sformatf("slice %0d: bist reads %h, expected done and pass with no failing macro", c, value));
            end
            model.clear_slice_counts(c);
        end
        for (int c = 0; c < CHANNELS; c++) ring_write(c, S_CONTROL, 0);
        wait_ready(2000, "after bist");
        for (int c = 0; c < CHANNELS; c++) ring_check(c, S_TOTAL, 32'hFFFF_FFFF, 0, "total after bist");
        all_generators(GEN_RANDOM, 80, 30);
        wait_cycles(500);
        drain(3000, "after bist");
        wait_cycles(100);
        for (int c = 0; c < CHANNELS; c++) ring_check(c, S_TOTAL, 32'hFFFF_FFFF, model.total(c), "total after bist traffic");

        // Planted faults after the clean march, from a core reset
        if ($test$plusargs("bist_faults")) begin
            fresh_counters("bist faults");
            run_bist_faults();
        end
    endtask

    // ------------------------------------------------------------------
    // Run: memory BIST with planted SRAM faults
    // ------------------------------------------------------------------

    // The SRAM models plant the faults that +sram_fault and its companions,
    // or the lines of the file named by +sram_fault_list, give by instance
    // path. Each path is mapped here to its slice and to its bit of the
    // failing-macro field (banks 0 to 3, then the low and high SRAMs of
    // buffer 0 and of buffer 1). With +bist_faults the models hold the
    // faults back until this run arms them, and the bist run calls it after
    // its own fault-free march.
    logic [7:0] fault_expected[CHANNELS];
    string      fault_planted[CHANNELS];

    function automatic int path_find(input string path, input string part);
        for (int i = 0; i + part.len() <= path.len(); i++) begin
            if (path.substr(i, i + part.len() - 1) == part) return i;
        end
        return -1;
    endfunction

    function automatic int digit_after(input string path, input string part);
        int at;
        at = path_find(path, part) + part.len();
        if (at < part.len() || at >= path.len() || path[at] < "0" || path[at] > "9") return -1;
        return path[at] - "0";
    endfunction

    task automatic expect_fault(input string kind, input string path);
        int slice;
        int buffer;
        int macro;
        slice  = digit_after(path, "u_slice");
        buffer = digit_after(path, "u_buffer");
        macro  = -1;
        if (path_find(path, "g_bank[") >= 0) macro = digit_after(path, "g_bank[");
        else if (buffer >= 0 && path_find(path, "u_low") >= 0) macro = 4 + 2 * buffer;
        else if (buffer >= 0 && path_find(path, "u_high") >= 0) macro = 5 + 2 * buffer;
        if (slice < 0 || slice >= CHANNELS || macro < 0 || macro > 7) begin
            model.fail($sformatf("bist faults: %s at '%s' names no SRAM of a slice", kind, path));
        end else begin
            fault_expected[slice][macro] = 1'b1;
            fault_planted[slice]         = {fault_planted[slice], " ", kind, " in SRAM ", $sformatf("%0d", macro)};
        end
    endtask

    task automatic read_faults();
        string kind;
        string path;
        string list;
        string line;
        int    file;
        for (int c = 0; c < CHANNELS; c++) begin
            fault_expected[c] = 8'd0;
            fault_planted[c]  = "";
        end
        if ($value$plusargs("sram_fault=%s", kind)) begin
            path = "";
            void'($value$plusargs("sram_fault_at=%s", path));
            expect_fault(kind, path);
        end
        if ($value$plusargs("sram_fault_list=%s", list)) begin
            file = $fopen(list, "r");
            if (file == 0) begin
                model.fail($sformatf("bist faults: cannot read %s", list));
                return;
            end
            while ($fgets(line, file) > 0) begin
                if ($sscanf(line, "%s %s", kind, path) == 2 && kind.substr(0, 0) != "#") expect_fault(kind, path);
            end
            $fclose(file);
        end
    endtask

    // Every slice marches at once, and each must end done, with pass only
    // where nothing is planted and with exactly its planted SRAMs failing
    task automatic run_bist_faults();
        logic [31:0] value;
        logic [3:0]  flags;
        string       result;
        int          tries;
        read_faults();
        if ($test$plusargs("bist_faults")) $display("bist faults: held faults armed at cycle %0d", cycle);
        sram_faults_armed = 1'b1;
        for (int c = 0; c < CHANNELS; c++) ring_write(c, S_CONTROL, 1);
        for (int c = 0; c < CHANNELS; c++) begin
            ring_check(c, S_STATUS, 32'h13, 32'h11, "bist faults: ready, tracker empty before bist");
            ring_write(c, S_BIST, 1);
        end
        for (int c = 0; c < CHANNELS; c++) begin
            tries = 0;
            do begin
                ring_read(c, S_BIST, value);
                tries++;
            end while (!value[1] && tries < 400);
            flags  = {fault_expected[c] == 8'd0, 3'b010};
            result = flags[3] ? "done and pass" : "done without pass";
            $display("bist faults: slice %0d reads %h, failing SRAMs %b, planted%s", c, value, value[15:8],
                     fault_planted[c] == "" ? " none" : fault_planted[c]);
            if (value[3:0] !== flags || value[15:8] !== fault_expected[c]) begin
                model.fail($sformatf("bist faults: slice %0d reads %h, expected %s and failing SRAMs %b",
                                     c, value, result, fault_expected[c]));
            end
        end
        for (int c = 0; c < CHANNELS; c++) ring_write(c, S_CONTROL, 0);
        wait_ready(2000, "after bist faults");
    endtask

    // ------------------------------------------------------------------
    // Run: aligned extent streams
    // ------------------------------------------------------------------

    task automatic run_aligned();
        for (int c = 0; c < CHANNELS; c++) begin
            gen_mode[c] = c < 4 ? GEN_ALIGNED8 : GEN_ALIGNED4;
            gen_rate[c] = 100;
        end
        model.check_latency = 1;
        wait_cycles(50);
        stall_cycles = 0;
        stall_check  = 1;
        wait_cycles(3000);
        stall_check  = 0;
        if (stall_cycles != 0) model.fail($sformatf("aligned streams stalled for %0d slice cycles", stall_cycles));
        drain(1000, "aligned");
        model.check_latency = 0;

        // Eleven extents of one bank at one access a cycle fill the merge
        // table, so that every entry is allocated and hit and misses stall.
        // Banks 0 and 3 between them set and clear both bank select bits.
        for (int bank = 0; bank < 2; bank++) begin
            crowd_bank = bank;
            all_generators(GEN_CROWD, 100, 0);
            wait_cycles(700);
            drain(1000, "crowded bank");
        end
        wait_cycles(100);
        for (int c = 0; c < CHANNELS; c++) begin
            ring_check(c, S_TOTAL, 32'hFFFF_FFFF, model.total(c), "total after aligned and crowded streams");
            for (int host = 0; host < (c < 4 ? 8 : 4); host += 3) begin
                check_counter(c, host, c < 4 ? 128 * host : 4 * host, "aligned stream count");
            end
            check_counter(c, c, crowd_extent[c % 2][c], "crowded bank count");
        end
    endtask

    task automatic check_counter(input int c, input int host, input int extent, input string what);
        logic [31:0] value;
        int          tries;
        ring_write(c, S_COUNTER_SELECT, {19'd0, extent[9:0], host[2:0]});
        tries = 0;
        do begin
            ring_read(c, S_COUNTER_VALUE, value);
            tries++;
        end while (!value[31] && tries < 10);
        if (!value[31] || value[15:0] != model.counter(c, host, extent)) begin
            model.fail($sformatf("%s: slice %0d host %0d extent %0d counter reads %h, expected %0d",
                                 what, c, host, extent, value, model.counter(c, host, extent)));
        end
    endtask

    // ------------------------------------------------------------------
    // Run: one dominant extent
    // ------------------------------------------------------------------

    task automatic run_detector();
        int     hot_extent;
        int     spare;
        int     waited;
        longint enable_cycle;
        hot_extent = 37;
        spare      = 777;
        set_extent_log2(2);
        for (int c = 0; c < CHANNELS; c++) begin
            ring_write(c, S_SPARE, {15'd0, 1'b1, 6'd0, spare[9:0]});
            gen_avoid[c] = spare;
        end
        ring_write(NODE_TOP, T_DETECT_INTERVAL, 1024);
        ring_write(NODE_TOP, T_DETECT_THRESHOLD, 50);

        // Totals grow at each slice's rate, with no halving. The background
        // falls on two hosts and four extents of each slice. Slice 0 takes
        // 0.7 requests a cycle, 0.3 of them to the dominant extent, and the
        // others 0.5, so the spread (0.2 t) stays below the hot extent's
        // count (0.3 t) and no move may start.
        all_generators(GEN_RANDOM, 50, 20);
        for (int c = 0; c < CHANNELS; c++) gen_span[c] = 4;
        gen_rate[0]       = 70;
        gen_hot_pct[0]    = 43;
        gen_hot_extent[0] = hot_extent;
        auto_move         = 1;
        ring_write(NODE_TOP, T_CONTROL, 32'h1);
        wait_cycles(3072);
        if (model.move_active) model.fail("detector: a move of an extent whose count is above the spread");

        // Slice 7 drops to 0.1. By 7700 cycles the spread (about 3400) is
        // above the hot count (about 2300) but below the threshold.
        ring_write(NODE_TOP, T_DETECT_THRESHOLD, 100000);
        gen_rate[7] = 10;
        wait_cycles(4600);
        if (model.move_active) model.fail("detector: a move with the spread below the threshold");
        ring_check(NODE_TOP, T_MOVE_COUNT, 32'hFFFF_FFFF, 0, "detector: no move yet");

        // A threshold of 2600 lets the move start. Once the hot traffic
        // follows its extent to slice 7, every slice takes 0.5 and the
        // spread stays at about 1900, so no second move may start. The
        // detector is off while the threshold changes, and its first compare
        // after it is enabled again waits one whole interval.
        ring_write(NODE_TOP, T_CONTROL, 32'h0);
        ring_write(NODE_TOP, T_DETECT_THRESHOLD, 2600);
        ring_write(NODE_TOP, T_CONTROL, 32'h1);
        enable_cycle = ring_sent_cycle;

        // The first stripe read names the move
        waited = 0;
        while (!model.move_active && waited < 6000) begin
            @(posedge clk);
            waited++;
        end
        auto_move = 0;
        if (!model.move_active) begin
            model.fail("detector: no move after the threshold was lowered");
            return;
        end
        if (model.move_begin_cycle < enable_cycle + 1024 || model.move_begin_cycle > enable_cycle + 1024 + 400) begin
            model.fail($sformatf("detector: move began %0d cycles after the enable was sent, expected one interval of 1024 and at most 400 more",
                                 model.move_begin_cycle - enable_cycle));
        end
        if (model.source != 0 || model.source_extent != hot_extent) begin
            model.fail($sformatf("detector: move of channel %0d extent %0d, expected channel 0 extent %0d",
                                 model.source, model.source_extent, hot_extent));
        end
        wait_copied(20000, "detector");
        if (model.destination != 7 || model.destination_extent != spare) begin
            model.fail($sformatf("detector: move to channel %0d extent %0d, expected channel 7 extent %0d",
                                 model.destination, model.destination_extent, spare));
        end
        ring_check(NODE_TOP, T_MOVE_DESC, 32'h03FF_FFFF, descriptor(0, 7, hot_extent, spare), "detector descriptor");
        ring_check(7, S_SPARE, 32'h0001_03FF, spare, "detector: SPARE of the destination once the move started");
        ring_check(6, S_SPARE, 32'h0001_03FF, 32'h0001_0000 | spare, "detector: SPARE of another slice");

        // Management sends the hot traffic to its new home, then acknowledges
        gen_hot_pct[0]    = 0;
        gen_rate[0]       = 50;
        gen_rate[7]       = 50;
        gen_hot_pct[7]    = 60;
        gen_hot_extent[7] = spare;
        finish_move("detector");
        gen_avoid[7] = -1;
        wait_cycles(6 * 1024);
        ring_check(NODE_TOP, T_MOVE_COUNT, 32'hFFFF_FFFF, 1, "detector: moves in total");
        ring_check(NODE_TOP, T_STATUS, 32'h4, 32'h0, "detector: no second move");
        if (stripe_read_count[0] != 4) begin
            model.fail($sformatf("detector: %0d stripe reads at channel 0, expected the 4 of one move", stripe_read_count[0]));
        end
        for (int c = 1; c < CHANNELS; c++) begin
            if (stripe_read_count[c] != 0) model.fail($sformatf("detector: stripe reads at channel %0d", c));
        end
        ring_write(NODE_TOP, T_CONTROL, 32'h0);
        gen_hot_pct[7] = 0;
        for (int c = 0; c < CHANNELS; c++) gen_span[c] = 0;
        drain(3000, "detector");
    endtask

    // ------------------------------------------------------------------
    // Run: resets
    // ------------------------------------------------------------------

    // Values written before a reset, to see which reset keeps them
    task automatic mark_registers();
        ring_write(3, S_SPARE, 32'h0001_0155);
        ring_write(NODE_TOP, T_DETECT_INTERVAL, 5000);
    endtask

    task automatic check_marks(input bit kept, input string what);
        ring_check(3, S_SPARE, 32'hFFFF_FFFF, kept ? 32'h0001_0155 : 32'h0, what);
        ring_check(NODE_TOP, T_DETECT_INTERVAL, 32'hFFFF_FFFF, kept ? 5000 : 4096, what);
    endtask

    // The ring has no ready, so the first request after a ring reset is
    // placed in the first cycle after the two-flop synchronizer has let the
    // ring logic out of reset (the third ring_clk edge after the pin rises).
    task automatic first_ring_access(input int node, input string what);
        logic [31:0] value;
        int          settle;
        if (!$value$plusargs("ring_settle=%d", settle)) settle = 0;
        repeat (1 + settle) @(posedge ring_clk);
        ring_expect(node, 0, node == NODE_TOP ? T_ID : S_ID, 0, STATUS_DONE, value);
        if (value != (node == NODE_TOP ? 32'h5242_0008 : 32'h5242_0000 | node)) begin
            model.fail($sformatf("%s: first access after reset read ID %h from node %0d", what, value, node));
        end
    endtask

    task automatic in_flight_access(input int node, input int register, input bit core_reset_hits,
                                    input logic [31:0] old_value, input logic [31:0] reset_value, input string what);
        int          status;
        logic [31:0] value;
        bit          answered;
        ring_access(node, 0, register, 0, status, value, answered);
        if (core_reset_hits) begin
            // rst_n alone never loses a ring request
            if (!answered) begin
                model.fail($sformatf("%s: ring read of node %0d lost by the core reset", what, node));
            end else if (status == STATUS_DONE) begin
                if (value != old_value && value != reset_value) begin
                    model.fail($sformatf("%s: ring read across core reset gave %h, expected %h or %h", what, value,
                                         old_value, reset_value));
                end
            end else if (status != STATUS_IN_RESET) begin
                model.fail($sformatf("%s: ring read across core reset answered status %0d", what, status));
            end
        end else if (answered && (status != STATUS_DONE || value != old_value)) begin
            model.fail($sformatf("%s: ring read across ring reset answered status %0d value %h", what, status, value));
        end
    endtask

    real         clk_rise_ns;
    always @(posedge clk) clk_rise_ns = $realtime;

    // rst_n alone falls a set time after the ring_clk edge that takes a
    // read of a top register from ring_in, and is held five ring_clk
    // cycles and 0.5 ns. The answer must be status 3, or status 0 with the
    // value written before or the reset value.
    task automatic top_reset_read(input int register, input real delay_ns, input logic [31:0] old_value,
                                  input logic [31:0] reset_value, inout int in_reset);
        int          status;
        logic [31:0] value;
        bit          answered;
        fork
            ring_access(NODE_TOP, 0, register, 0, status, value, answered);
            begin
                @(posedge ring_in_valid);
                @(posedge ring_clk);
                #(delay_ns);
                // A fall in the time step of a rising clk edge races this
                // bench's count of reset cycles against the design, so it
                // is moved 0.1 ns later
                if ($realtime - clk_rise_ns < 0.05 || $realtime - clk_rise_ns > clk_period - 0.05) #(0.1);
                rst_n = 1'b0;
                #(5.0 * ring_period + 0.5);
                @(negedge clk);
                rst_n = 1'b1;
                core_reset_seen = 1;
                @(posedge clk);
                core_rise_cycle = cycle;
            end
        join
        if (!answered) begin
            model.fail($sformatf("top reset sweep: read of register %h lost with rst_n falling %0.3f ns after it",
                                 register, delay_ns));
        end else if (status == STATUS_IN_RESET) begin
            in_reset++;
        end else if (status != STATUS_DONE || (value !== old_value && value !== reset_value)) begin
            model.fail($sformatf("top reset sweep: read of register %h with rst_n falling %0.3f ns after it answered status %0d data %h, expected status 3 or data %h%s",
                                 register, delay_ns, status, value, old_value,
                                 reset_value == old_value ? "" : $sformatf(" or %h", reset_value)));
        end

        // The ring side sees the release three ring_clk cycles late
        repeat (4) @(posedge ring_clk);
    endtask

    // Reads of the top's ID and of DETECT_INTERVAL, with the core reset
    // falling at every half clk cycle, and at every clk cycle, of their
    // whole trip from ring_in to ring_out
    task automatic top_reset_sweep();
        logic [31:0] value;
        longint      earlier;
        real         span;
        real         step;
        int          steps;
        int          id_in_reset;
        int          interval_in_reset;
        earlier = ring_cycles_total;
        ring_read(NODE_TOP, T_ID, value);
        span  = real'(ring_cycles_total - earlier) * ring_period;
        step  = clk_period / 2.0;
        steps = int'(span / step) + 1;
        id_in_reset       = 0;
        interval_in_reset = 0;
        for (int k = 0; k < steps; k++) begin
            top_reset_read(T_ID, k * step, 32'h5242_0008, 32'h5242_0008, id_in_reset);
        end
        for (int k = 0; k < steps; k += 2) begin
            ring_write(NODE_TOP, T_DETECT_INTERVAL, 5000 + k);
            top_reset_read(T_DETECT_INTERVAL, k * step, 5000 + k, 4096, interval_in_reset);
        end
        $display("resets: top reads with rst_n falling 0 to %0.1f ns after the request, %0d of %0d ID reads and %0d of %0d DETECT_INTERVAL reads answered status 3",
                 (steps - 1) * step, id_in_reset, steps, interval_in_reset, (steps + 1) / 2);
        if (id_in_reset == 0 || interval_in_reset == 0) model.fail("top reset sweep: no read was in flight at the core reset");
        wait_ready(3000, "after the top reset sweep");
    endtask

    task automatic run_resets();
        int          access_cycles;
        longint      earlier;
        int          node;
        int          register;
        logic [31:0] old_value;
        logic [31:0] reset_value;
        real         fraction;

        all_generators(GEN_RANDOM, 60, 30);
        mark_registers();

        // Length of one ring access, in ring_clk cycles
        earlier = ring_cycles_total;
        ring_read(5, S_ID, old_value);
        access_cycles = int'(ring_cycles_total - earlier) + 2;
        ring_timeout  = 2 * access_cycles + 20;
        $display("resets: a ring access takes %0d ring_clk cycles", access_cycles);

        // Ring reset alone, at every cycle of a ring access
        for (int step = 0; step <= access_cycles; step++) begin
            node     = step % 9;
            register = node == NODE_TOP ? T_DETECT_INTERVAL : S_EXTENT_LOG2;
            old_value = node == NODE_TOP ? 5000 : 24;
            fraction  = real'(rng.below(100)) / 100.0;
            fork
                in_flight_access(node, register, 0, old_value, old_value, "ring reset");
                begin
                    repeat (step) @(posedge ring_clk);
                    #(fraction * ring_period);
                    ring_tolerant = 1;
                    ring_abandon  = 1;
                    ring_reset_pulse(50.0);
                end
            join
            ring_abandon  = 0;
            ring_tolerant = 0;
            first_ring_access((step + 4) % 9, "ring reset");
            if (step % 8 == 0) check_marks(1, "after ring reset");
        end

        // Core reset alone, at every cycle of a ring access to a clk register
        for (int step = 0; step <= access_cycles; step++) begin
            node        = step % 9;
            register    = node == NODE_TOP ? T_DETECT_INTERVAL : S_SPARE;
            old_value   = node == NODE_TOP ? 5000 : 32'h0001_0155;
            reset_value = node == NODE_TOP ? 4096 : 0;
            if (node == 3 || node == NODE_TOP) begin
                mark_registers();
            end else begin
                ring_write(node, S_SPARE, 32'h0001_0155);
            end
            fraction = real'(rng.below(100)) / 100.0;
            // The host generators hold a request across the reset, so that one
            // is offered in the first cycle after it. The ring takes its next
            // request as soon as the one in flight is answered.
            fork
                in_flight_access(node, register, 1, old_value, reset_value, "core reset");
                begin
                    repeat (step) @(posedge ring_clk);
                    #(fraction * ring_period);
                    core_reset_pulse(50.0);
                end
            join
            first_ring_access(node, "core reset");
            ring_check(node, register, 32'hFFFF_FFFF, reset_value, "register after core reset");
            wait_ready(3000, "after core reset");
            if (step % 8 == 0) begin
                ring_check(NODE_TOP, T_EXTENT_LOG2, 32'h1F, 24, "top extent size after core reset");
                ring_check(NODE_TOP, T_CONFIG_LOCK, 32'h1, 0, "lock after core reset");
                ring_check(node == NODE_TOP ? 0 : node, S_EXTENT_LOG2, 32'h1F, 24, "slice extent size after core reset");
            end
            wait_cycles(rng.below(200));
        end

        // Core reset alone over reads of top registers
        top_reset_sweep();

        // Both resets together
        mark_registers();
        for (int step = 0; step < 4; step++) begin
            fraction = real'(rng.below(100)) / 100.0;
            fork
                in_flight_access(NODE_TOP, T_DETECT_INTERVAL, 0, 5000, 5000, "both resets");
                begin
                    repeat (step * 3) @(posedge ring_clk);
                    #(fraction * ring_period);
                    ring_tolerant = 1;
                    ring_abandon  = 1;
                    rst_n         = 1'b0;
                    ring_rst_n    = 1'b0;
                    #(50.0);
                    rst_n         = 1'b1;
                    ring_rst_n    = 1'b1;
                    @(posedge clk);
                    core_rise_cycle = cycle;
                end
            join
            ring_abandon  = 0;
            ring_tolerant = 0;
            first_ring_access(step * 2, "both resets");
            check_marks(0, "after both resets");
            wait_ready(3000, "after both resets");
            mark_registers();
        end
        ring_timeout = 400;

        // Counting restarted from zero after the last reset
        drain(3000, "resets");
        wait_cycles(100);
        for (int c = 0; c < CHANNELS; c++) ring_check(c, S_TOTAL, 32'hFFFF_FFFF, model.total(c), "total after resets");
    endtask

    // ------------------------------------------------------------------
    // Run: registers, error statuses and the configuration lock
    // ------------------------------------------------------------------

    task automatic check_refused_write(input int node, input int register, input string what);
        logic [31:0] earlier;
        logic [31:0] after;
        logic [31:0] unused;
        ring_read(node, register, earlier);
        ring_expect(node, 1, register, ~earlier, STATUS_REFUSED, unused);
        ring_read(node, register, after);
        if (after != earlier) model.fail($sformatf("%s: node %0d register %h changed from %h to %h", what, node, register,
                                                  earlier, after));
    endtask

    task automatic check_readback(input int node, input int register, input logic [31:0] value,
                                  input logic [31:0] restore, input string what);
        ring_write(node, register, value);
        ring_check(node, register, 32'hFFFF_FFFF, value, what);
        ring_write(node, register, restore);
    endtask

    task automatic run_registers();
        logic [31:0] value;

        // Reset values, all of them at the first and last slice
        for (int c = 0; c < CHANNELS; c++) begin
            ring_check(c, S_ID, 32'hFFFF_FFFF, 32'h5242_0000 | c, "slice ID");
            ring_check(c, S_STATUS, 32'h0000_FF7F, 32'h11, "slice STATUS when idle");
            if (c != 0 && c != CHANNELS - 1) continue;
            ring_check(c, S_CONTROL, 32'hFFFF_FFFF, 0, "slice CONTROL reset");
            ring_check(c, S_EXTENT_LOG2, 32'hFFFF_FFFF, 24, "slice EXTENT_LOG2 reset");
            ring_check(c, S_RD_LAT_MIN, 32'hFFFF_FFFF, 32, "slice RD_LAT_MIN reset");
            ring_check(c, S_HALVE_INTERVAL, 32'hFFFF_FFFF, 0, "slice HALVE_INTERVAL reset");
            ring_check(c, S_SPARE, 32'hFFFF_FFFF, 0, "slice SPARE reset");
            ring_check(c, S_BIST, 32'h0000_FF0F, 0, "slice BIST reset");
            ring_check(c, S_DISCARDS, 32'h0000_FFFF, 0, "slice DISCARDS reset");
            ring_check(c, S_TOTAL, 32'hFFFF_FFFF, 0, "slice TOTAL reset");
            ring_check(c, S_HOT, 32'h1FFF_FFFF, 0, "slice HOT reset");
            ring_check(c, S_COUNTER_SELECT, 32'hFFFF_FFFF, 0, "slice COUNTER_SELECT reset");
            ring_check(c, S_MOVE_STATE, 32'h01FF_FFFF, 0, "slice MOVE_STATE reset");
        end
        ring_check(NODE_TOP, T_ID, 32'hFFFF_FFFF, 32'h5242_0008, "top ID");
        ring_check(NODE_TOP, T_CONFIG_LOCK, 32'hFFFF_FFFF, 0, "top CONFIG_LOCK reset");
        ring_check(NODE_TOP, T_DETECT_INTERVAL, 32'hFFFF_FFFF, 4096, "top DETECT_INTERVAL reset");
        ring_check(NODE_TOP, T_DETECT_THRESHOLD, 32'hFFFF_FFFF, 1024, "top DETECT_THRESHOLD reset");
        ring_check(NODE_TOP, T_CONTROL, 32'hFFFF_FFFF, 0, "top CONTROL reset");
        ring_check(NODE_TOP, T_STATUS, 32'h0000_200F, 32'h1, "top STATUS when idle");
        ring_check(NODE_TOP, T_MOVE_DESC, 32'hFFFF_FFFF, 0, "top MOVE_DESC reset");
        ring_check(NODE_TOP, T_MOVE_PTR, 32'hFFFF_FFFF, 0, "top MOVE_PTR reset");
        ring_check(NODE_TOP, T_MOVE_COUNT, 32'hFFFF_FFFF, 0, "top MOVE_COUNT reset");
        ring_check(NODE_TOP, T_EXTENT_LOG2, 32'hFFFF_FFFF, 24, "top EXTENT_LOG2 reset");

        // Read and write registers hold what is written
        for (int c = 0; c < CHANNELS; c += CHANNELS - 1) begin
            check_readback(c, S_CONTROL, 1, 0, "slice CONTROL");
            check_readback(c, S_EXTENT_LOG2, 5 + c, 24, "slice EXTENT_LOG2");
            check_readback(c, S_RD_LAT_MIN, 45, 32, "slice RD_LAT_MIN");
            check_readback(c, S_HALVE_INTERVAL, 32'h1234_5678 + c, 0, "slice HALVE_INTERVAL");
            check_readback(c, S_SPARE, 32'h0001_0123 + c, 0, "slice SPARE");
            check_readback(c, S_COUNTER_SELECT, 32'h0000_1ABC + c, 0, "slice COUNTER_SELECT");
        end
        check_readback(NODE_TOP, T_DETECT_INTERVAL, 32'h0001_2345, 4096, "top DETECT_INTERVAL");
        check_readback(NODE_TOP, T_DETECT_THRESHOLD, 777, 1024, "top DETECT_THRESHOLD");
        check_readback(NODE_TOP, T_EXTENT_LOG2, 7, 24, "top EXTENT_LOG2");
        check_readback(NODE_TOP, T_CONTROL, 32'h2, 0, "top CONTROL");

        // Writes to read-only registers are refused and change nothing
        for (int c = 0; c < CHANNELS; c += 5) begin
            check_refused_write(c, S_ID, "slice ID");
            check_refused_write(c, S_STATUS, "slice STATUS");
            check_refused_write(c, S_TOTAL, "slice TOTAL");
            check_refused_write(c, S_HOT, "slice HOT");
            check_refused_write(c, S_COUNTER_VALUE, "slice COUNTER_VALUE");
            check_refused_write(c, S_MOVE_STATE, "slice MOVE_STATE");
        end
        check_refused_write(NODE_TOP, T_ID, "top ID");
        check_refused_write(NODE_TOP, T_STATUS, "top STATUS");
        check_refused_write(NODE_TOP, T_MOVE_DESC, "top MOVE_DESC");
        check_refused_write(NODE_TOP, T_MOVE_PTR, "top MOVE_PTR");
        check_refused_write(NODE_TOP, T_MOVE_COUNT, "top MOVE_COUNT");

        // MOVE_ACK with no complete move is refused, and both write-only
        // registers read 0
        ring_expect(NODE_TOP, 1, T_MOVE_ACK, 1, STATUS_REFUSED, value);
        ring_expect(NODE_TOP, 0, T_MOVE_ACK, 0, STATUS_DONE, value);
        if (value != 0) model.fail($sformatf("MOVE_ACK reads %h", value));
        ring_expect(NODE_TOP, 0, T_MOVE_REQUEST, 0, STATUS_DONE, value);
        if (value != 0) model.fail($sformatf("MOVE_REQUEST reads %h", value));
        ring_check(NODE_TOP, T_MOVE_COUNT, 32'hFFFF_FFFF, 0, "MOVE_COUNT after a refused MOVE_ACK");

        // Addresses and nodes that hold no register
        ring_expect(2, 0, 8'h0E, 0, STATUS_NO_REG, value);
        ring_expect(7, 1, 8'h80, 32'h55, STATUS_NO_REG, value);
        ring_expect(0, 0, 8'hFF, 0, STATUS_NO_REG, value);
        ring_expect(NODE_TOP, 0, 8'h0C, 0, STATUS_NO_REG, value);
        ring_expect(NODE_TOP, 1, 8'hFF, 32'h1, STATUS_NO_REG, value);
        ring_expect(9, 0, 8'h00, 0, STATUS_NO_REG, value);
        ring_expect(15, 1, 8'h01, 32'h1, STATUS_NO_REG, value);

        // Copy read beats with no read outstanding are counted
        for (int c = 0; c < CHANNELS; c++) stray_beats[c] = c == 6 ? 3 : 2 + c;
        wait_cycles(20);
        for (int c = 0; c < CHANNELS; c++) begin
            ring_check(c, S_DISCARDS, 32'h0000_FFFF, c == 6 ? 3 : 2 + c, "DISCARDS after stray beats");
        end
        ring_write(2, S_DISCARDS, 0);
        ring_check(2, S_DISCARDS, 32'h0000_FFFF, 0, "DISCARDS after a write");
        ring_check(6, S_DISCARDS, 32'h0000_FFFF, 3, "DISCARDS of another slice");

        // A move request while a move is active is refused
        all_generators(GEN_RANDOM, 50, 30);
        set_extent_log2(1);
        start_move(5, 3, 2, 3);
        ring_expect(NODE_TOP, 1, T_MOVE_ACK, 1, STATUS_REFUSED, value);
        ring_expect(NODE_TOP, 1, T_MOVE_REQUEST, descriptor(1, 2, 3, 4), STATUS_REFUSED, value);
        ring_check(NODE_TOP, T_STATUS, 32'h0000_3F84, {18'd0, 1'b0, 3'd3, 3'd5, 3'd0, 1'b0, 1'b1, 2'd0}, "top STATUS during a move");
        ring_check(NODE_TOP, T_MOVE_DESC, 32'h03FF_FFFF, descriptor(5, 3, 2, 3), "MOVE_DESC during a move");
        wait_copied(20000, "registers move");
        finish_move("registers move");

        // Configuration lock
        ring_write(NODE_TOP, T_CONFIG_LOCK, 1);
        ring_check(NODE_TOP, T_CONFIG_LOCK, 32'h1, 1, "CONFIG_LOCK set");
        check_refused_write(NODE_TOP, T_DETECT_INTERVAL, "locked DETECT_INTERVAL");
        check_refused_write(NODE_TOP, T_DETECT_THRESHOLD, "locked DETECT_THRESHOLD");
        check_refused_write(NODE_TOP, T_EXTENT_LOG2, "locked EXTENT_LOG2");
        check_readback(NODE_TOP, T_CONTROL, 32'h2, 0, "CONTROL while locked");
        ring_write(NODE_TOP, T_CONFIG_LOCK, 0);
        ring_check(NODE_TOP, T_CONFIG_LOCK, 32'h1, 1, "CONFIG_LOCK after writing 0");
        ring_reset_pulse(50.0);
        wait_cycles(30);
        ring_check(NODE_TOP, T_CONFIG_LOCK, 32'h1, 1, "CONFIG_LOCK after a ring reset");
        drain(3000, "registers");
        core_reset_pulse(50.0);
        wait_ready(3000, "registers core reset");
        ring_check(NODE_TOP, T_CONFIG_LOCK, 32'h1, 0, "CONFIG_LOCK after a core reset");
        check_readback(NODE_TOP, T_DETECT_THRESHOLD, 999, 1024, "DETECT_THRESHOLD after unlock");
    endtask

    // ------------------------------------------------------------------
    // Run: tracker full
    // ------------------------------------------------------------------

    task automatic run_tracker();
        logic [31:0] value;
        int          depth;
        all_generators(GEN_RANDOM, 100, 90);
        for (int c = 0; c < CHANNELS; c++) write_latency[c] = 300;
        wait_cycles(1500);
        depth = model.max_outstanding[0];
        $display("tracker: %0d writes in flight at most", depth);
        if (depth < 24 || depth > 48) model.fail($sformatf("tracker holds %0d writes, outside 24 to 48", depth));
        for (int c = 0; c < CHANNELS; c++) begin
            if (model.max_outstanding[c] != depth) begin
                model.fail($sformatf("slice %0d holds %0d writes, slice 0 holds %0d", c, model.max_outstanding[c], depth));
            end
        end

        // Entries in use, read while the tracker is full and no write
        // completes. Each hold is short, so that no completion is held
        // beyond CPL_LAT_MAX.
        for (int c = 0; c < CHANNELS; c += 2) begin
            hold_completions = 1;
            wait_cycles(100);
            ring_read(c, S_STATUS, value);
            if (value[15:8] != model.outstanding[c] || model.outstanding[c] != depth) begin
                model.fail($sformatf("slice %0d: STATUS shows %0d entries in use with %0d writes in flight", c,
                                     value[15:8], model.outstanding[c]));
            end
            if (value[4]) model.fail($sformatf("slice %0d: STATUS shows the tracker empty while full", c));
            hold_completions = 0;
            wait_cycles(200);
        end

        // A move whose stripes are checked against a full tracker
        set_extent_log2(4);
        gen_source_pct[0] = 30;
        start_move(0, 5, 9, 10);
        wait_copied(40000, "tracker move");
        $display("tracker move: %0d stripe reads waited on a write", model.waited_reads);
        if (model.waited_reads == 0) model.fail("tracker move: no stripe read waited on a tracked write");
        finish_move("tracker move");
        for (int c = 0; c < CHANNELS; c++) write_latency[c] = 48;
        drain(6000, "tracker");
        for (int c = 0; c < CHANNELS; c += 3) ring_check(c, S_STATUS, 32'h0000_FF10, 32'h10, "tracker empty after drain");

        // One write to the stripe of a one-stripe move, taken while all but
        // a few entries hold other writes, must hold back the stripe read
        set_extent_log2(0);
        all_generators(GEN_OFF, 100, 100);
        gen_mode[0]      = GEN_RANDOM;
        write_latency[0] = CPL_DUE_MAX;
        gen_count[0]     = depth - 4;
        while (gen_count[0] != 0 || host_valid_q[0] || model.pending[0].size() != 0) @(posedge clk);
        gen_count[0]      = 1;
        gen_source_pct[0] = 100;
        // Only channel 0 generates, so nothing can be on its way to the
        // spare, and the write must still be in flight when the move starts
        start_move(0, 3, 700, 701, 0);
        gen_count[0]      = -1;
        gen_source_pct[0] = 0;
        gen_write_pct[0]  = 0;
        wait_copied(4000, "tracker late entry move");
        if (model.waited_reads == 0) model.fail("tracker late entry move: the stripe read did not wait on the write");
        write_latency[0]  = 48;
        all_generators(GEN_RANDOM, 50, 30);
        finish_move("tracker late entry move");
        drain(3000, "tracker");
    endtask

    // ------------------------------------------------------------------
    // Run: counter saturation and halving
    // ------------------------------------------------------------------

    task automatic run_counters();
        logic [31:0] value;
        bit          halved[CHANNELS];
        longint      hot_count[CHANNELS];
        int          remaining;
        int          rounds;
        for (int c = 0; c < CHANNELS; c++) begin
            gen_mode[c]   = GEN_FIXED;
            gen_rate[c]   = 100;
            gen_host[c]   = c;
            gen_extent[c] = 100 + 3 * c;
        end
        wait_cycles(COUNTER_MAX + 300);

        // A little traffic elsewhere, so that the total covers more than one
        // counter. A saturated counter reads the same while other words of
        // its bank are being updated.
        all_generators(GEN_RANDOM, 50, 30);
        wait_cycles(100);
        check_counter(0, 0, 100, "saturated counter under traffic");
        check_counter(5, 5, 115, "saturated counter under traffic");
        drain(3000, "counters");
        wait_cycles(100);
        for (int c = 0; c < CHANNELS; c++) begin
            check_counter(c, c, 100 + 3 * c, "saturated counter");
            ring_check(c, S_TOTAL, 32'hFFFF_FFFF, model.total(c), "total with a saturated counter");
            ring_check(c, S_HOT, 32'h1FFF_FFFF, {3'd0, 19'(model.extent_sum(c, 100 + 3 * c)), 10'(100 + 3 * c)},
                       "hottest extent at saturation");
        end

        // One halving sweep on every slice, then halving off again
        for (int c = 0; c < CHANNELS; c++) begin
            ring_write(c, S_HALVE_INTERVAL, 4000);
            halved[c] = 0;
        end
        remaining = CHANNELS;
        rounds    = 0;
        while (remaining > 0 && rounds < 60) begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (!halved[c]) begin
                    ring_read(c, S_TOTAL, value);
                    if (value != model.total(c)) begin
                        ring_write(c, S_HALVE_INTERVAL, 0);
                        halved[c] = 1;
                        remaining--;
                        hot_count[c] = model.extent_sum(c, 100 + 3 * c) / 2;
                        model.halve(c);
                    end
                end
            end
            rounds++;
        end
        if (remaining != 0) model.fail("counters: halving never seen");
        wait_cycles(2000);
        for (int c = 0; c < CHANNELS; c++) begin
            check_counter(c, c, 100 + 3 * c, "halved counter");
            ring_check(c, S_TOTAL, 32'hFFFF_FFFF, model.total(c), "total after halving");
            ring_check(c, S_HOT, 32'h1FFF_FFFF, {3'd0, 19'(hot_count[c]), 10'(100 + 3 * c)}, "hottest extent after halving");
        end
    endtask

    // ------------------------------------------------------------------
    // Run: counting where the banks reopen, and the detector threshold
    // ------------------------------------------------------------------

    string       counting_only;

    function automatic bit counting_selected(input string name);
        return counting_only == "" || counting_only == name;
    endfunction

    // Each case starts from a core reset, and a failed one also ends with
    // one, so that a lost count stays with the case that lost it
    task automatic counting_verdict(input string name, input int errors_before);
        if (model.errors == errors_before) begin
            $display("counting %s: PASS", name);
            return;
        end
        $display("counting %s: FAIL, %0d errors", name, model.errors - errors_before);
        auto_move = 0;
        for (int c = 0; c < CHANNELS; c++) gen_mode[c] = GEN_OFF;
        wait_cycles(20);
        core_reset_pulse(50.0);
        wait_ready(4000, "counting reset after a failed case");
    endtask

    // Reads at one host and extent per slice, one offered every cycle
    task automatic counting_traffic(input int extent_base);
        for (int c = 0; c < CHANNELS; c++) begin
            gen_mode[c]   = GEN_FIXED;
            gen_rate[c]   = 100;
            gen_count[c]  = -1;
            gen_host[c]   = c;
            gen_extent[c] = extent_base + c;
        end
    endtask

    // Exactly the given number of reads at one slice
    task automatic counting_requests(input int c, input int host, input int extent, input int count);
        int waited;
        gen_host[c]   = host;
        gen_extent[c] = extent;
        gen_rate[c]   = 100;
        gen_count[c]  = count;
        gen_mode[c]   = GEN_FIXED;
        waited = 0;
        while ((gen_count[c] != 0 || host_valid_q[c]) && waited < 1000) begin
            @(posedge clk);
            waited++;
        end
        gen_mode[c]  = GEN_OFF;
        gen_count[c] = -1;
    endtask

    // TOTAL of every slice, and COUNTER_VALUE of every counter that the
    // model holds above 0, once the merge tables have drained
    task automatic counting_check(input string what);
        drain(4000, what);
        wait_cycles(100);
        for (int c = 0; c < CHANNELS; c++) begin
            ring_check(c, S_TOTAL, 32'hFFFF_FFFF, model.total(c), {what, ": TOTAL"});
            for (int index = 0; index < HOSTS * EXTENTS; index++) begin
                if (model.counts[c][index] != 0) check_counter(c, index % HOSTS, index / HOSTS, what);
            end
        end
    endtask

    // Ingress released during the BIST, at a rising offset from each
    // slice's BIST packet. The march takes about 3,860 cycles and the bank
    // clear 256 more, so slices 0 to 4 are released in the march, 5 and 6
    // in the bank clear and 7 after it. A slice released in the march holds
    // a read in decode through the release cycle, and the reads behind it
    // wait through the bank clear.
    int          counting_release[CHANNELS] = '{1700, 2300, 2900, 3400, 3700, 3950, 4050, 4300};

    task automatic counting_bist();
        logic [31:0] value;
        longint      bist_sent[CHANNELS];
        int          tries;
        fresh_counters("counting across a BIST");
        counting_traffic(300);
        for (int c = 0; c < CHANNELS; c++) ring_write(c, S_CONTROL, 1);
        wait_cycles(20);
        for (int c = 0; c < CHANNELS; c++) begin
            ring_write(c, S_BIST, 1);
            bist_sent[c] = ring_sent_cycle;
            model.clear_slice_counts(c);
        end

        // Hold released at rising offsets
        for (int c = 0; c < CHANNELS; c++) begin
            while (cycle < bist_sent[c] + counting_release[c]) @(posedge clk);
            ring_write(c, S_CONTROL, 0);
            $display("counting across a BIST: slice %0d released %0d cycles after its BIST packet",
                     c, ring_sent_cycle - bist_sent[c]);
        end

        // Traffic goes on until every BIST is done
        for (int c = 0; c < CHANNELS; c++) begin
            tries = 0;
            do begin
                ring_read(c, S_BIST, value);
                tries++;
            end while (!value[1] && tries < 60);
            if (value[3:0] != 4'b1010 || value[15:8] != 0) begin
                model.fail($sformatf("counting across a BIST: slice %0d BIST reads %h, expected done and pass", c, value));
            end
        end
        wait_cycles(300);
        counting_check("counting across a BIST");
    endtask

    // Reads offered before, during and after a core reset. Counting
    // reopens at the end of the bank clear, 256 cycles after the reset,
    // while ingress stays closed for CPL_LAT_MAX.
    task automatic counting_reset();
        fresh_counters("counting across a core reset");
        counting_traffic(500);
        wait_cycles(300);
        core_reset_pulse(50.0);
        wait_ready(4000, "counting across a core reset");
        wait_cycles(300);
        counting_check("counting across a core reset");
    endtask

    // A halving sweep started under traffic. The sweep visits the counter
    // words in extent order, one a cycle at most, so reads to extents 1016
    // to 1023 reach their banks long before it passes them and are all
    // halved, and reads to extents 0 to 7 that start 400 cycles after the
    // sweep find it gone. The bench cannot see the sweep pass a word, so
    // traffic stays off an extent while the sweep may be at it. Each
    // slice's interval is set from the time of its write, so that the
    // eight sweeps start close together.
    task automatic counting_halve();
        longint start;
        int     waited;
        bit     busy;
        fresh_counters("counting across halving");
        counting_traffic(0);
        wait_cycles(400);
        for (int c = 0; c < CHANNELS; c++) begin
            gen_host[c]   = (c + 1) % HOSTS;
            gen_extent[c] = 1016 + c;
        end
        start = cycle + 3300;
        for (int c = 0; c < CHANNELS; c++) ring_write(c, S_HALVE_INTERVAL, 32'(start - cycle));
        $display("counting across halving: sweeps due from cycle %0d", start);
        while (cycle < start + 250) @(posedge clk);

        // Every read of the high extents counted before the halving
        for (int c = 0; c < CHANNELS; c++) gen_mode[c] = GEN_OFF;
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
            busy = 0;
            for (int c = 0; c < CHANNELS; c++) begin
                if (host_valid_q[c] || model.pending[c].size() != 0) busy = 1;
            end
        end while (busy && waited < 1000);
        if (busy) model.fail("counting across halving: reads still in the slices at the halving");
        for (int c = 0; c < CHANNELS; c++) model.halve(c);
        while (cycle < start + 400) @(posedge clk);
        counting_traffic(0);

        // One sweep only
        for (int c = CHANNELS - 1; c >= 0; c--) ring_write(c, S_HALVE_INTERVAL, 0);
        while (cycle < start + 2500) @(posedge clk);
        counting_check("counting across halving");
    endtask

    // The detector proposes a move only when the spread is above
    // DETECT_THRESHOLD. Slice 0 alone takes requests, so the spread is its
    // TOTAL, and the hottest extent holds a quarter of it.
    task automatic counting_threshold();
        int          spare;
        int          waited;
        longint      spread;
        spare = 900;
        fresh_counters("detector threshold");
        set_extent_log2(0);
        ring_write(1, S_SPARE, {15'd0, 1'b1, 6'd0, spare[9:0]});
        ring_write(NODE_TOP, T_DETECT_INTERVAL, 256);
        for (int extent = 20; extent < 24; extent++) counting_requests(0, 0, extent, 10);
        drain(2000, "detector threshold");
        wait_cycles(100);
        for (int c = 0; c < CHANNELS; c++) begin
            ring_check(c, S_TOTAL, 32'hFFFF_FFFF, model.total(c), "detector threshold: TOTAL before the compares");
        end
        spread = model.total(0);

        // Spread equal to the threshold
        ring_write(NODE_TOP, T_DETECT_THRESHOLD, 32'(spread));
        auto_move = 1;
        ring_write(NODE_TOP, T_CONTROL, 32'h1);
        wait_cycles(4 * 256);
        if (model.move_active) model.fail($sformatf("detector threshold: a move with the spread %0d equal to DETECT_THRESHOLD", spread));
        ring_check(NODE_TOP, T_STATUS, 32'h0000_2004, 32'h0, "detector threshold: no move with the spread equal to the threshold");

        // One request more, to a fifth extent
        counting_requests(0, 0, 24, 1);
        waited = 0;
        while (!model.move_active && waited < 3 * 256 + 400) begin
            @(posedge clk);
            waited++;
        end
        auto_move = 0;
        ring_write(NODE_TOP, T_CONTROL, 32'h0);
        if (!model.move_active) begin
            model.fail($sformatf("detector threshold: no move with the spread %0d one above DETECT_THRESHOLD", spread + 1));
            return;
        end
        if (model.source != 0) model.fail($sformatf("detector threshold: move from channel %0d, expected 0", model.source));
        wait_copied(4000, "detector threshold");
        if (model.destination != 1 || model.destination_extent != spare) begin
            model.fail($sformatf("detector threshold: move to channel %0d extent %0d, expected channel 1 extent %0d",
                                 model.destination, model.destination_extent, spare));
        end
        quick_finish();
        drain(2000, "detector threshold");
    endtask

    task automatic run_counting();
        int errors_before;
        if (!$value$plusargs("case=%s", counting_only)) counting_only = "";
        if (counting_selected("bist")) begin
            errors_before = model.errors;
            counting_bist();
            counting_verdict("across a BIST", errors_before);
        end
        if (counting_selected("reset")) begin
            errors_before = model.errors;
            counting_reset();
            counting_verdict("across a core reset", errors_before);
        end
        if (counting_selected("halve")) begin
            errors_before = model.errors;
            counting_halve();
            counting_verdict("across halving", errors_before);
        end
        if (counting_selected("threshold")) begin
            errors_before = model.errors;
            counting_threshold();
            counting_verdict("detector threshold", errors_before);
        end
    endtask

    // ------------------------------------------------------------------
    // Run: copy path under gaps and backpressure
    // ------------------------------------------------------------------

    task automatic run_copystress();
        for (int c = 0; c < CHANNELS; c++) begin
            read_gap_pct[c]   = 20;
            copy_ready_pct[c] = 70;
            chan_ready_pct[c] = 85;
            read_latency[c]   = 32 + rng.below(16);
            stripe_latency[c] = 20 + rng.below(80);
        end
        all_generators(GEN_RANDOM, 70, 30);

        // A one-stripe extent, from the last extent to the first
        set_extent_log2(0);
        gen_source_pct[0] = 20;
        start_move(0, 7, 1023, 0);
        wait_copied(20000, "copystress one stripe");
        finish_move("copystress one stripe");

        // A longer move with the read latency floor raised
        set_extent_log2(4);
        for (int c = 0; c < CHANNELS; c++) begin
            ring_write(c, S_RD_LAT_MIN, 40);
            read_latency[c] = 40 + rng.below(10);
        end
        rd_lat_min_setting = 40;
        gen_source_pct[7]  = 10;
        start_move(7, 0, 512, 513);
        wait_copied(40000, "copystress sixteen stripes");
        finish_move("copystress sixteen stripes");

        // Completions of even stripes held back by more than a stripe time,
        // so that a destination buffer drains and refills and stripe k+1
        // completes before stripe k
        set_extent_log2(3);
        for (int c = 0; c < CHANNELS; c++) begin
            read_gap_pct[c]      = 0;
            copy_ready_pct[c]    = 100;
            chan_ready_pct[c]    = 100;
            stripe_latency[c]    = 48;
            even_stripe_delay[c] = 300;
        end
        gen_source_pct[6] = 40;
        gen_write_pct[6]  = 50;
        start_move(6, 0, 100, 101);
        wait_copied(40000, "copystress late completions");
        finish_move("copystress late completions");
        gen_source_pct[6] = 0;
        gen_write_pct[6]  = 30;
        for (int c = 0; c < CHANNELS; c++) even_stripe_delay[c] = 0;
        steering_moves();
        drain(4000, "copystress");
    endtask

    // One-stripe moves from every slice to channels c^1 and c^6, so that
    // every bit of the destination channel is seen both set and clear at
    // every source. Requests to the moved extent between the copy and the
    // acknowledge must leave with the destination's channel and extent.
    task automatic steering_moves();
        logic [31:0] value;
        int          destination;
        int          tries;
        set_extent_log2(0);
        for (int round = 0; round < 2; round++) begin
            for (int source = 0; source < CHANNELS; source++) begin
                destination = round == 0 ? source ^ 1 : source ^ 6;
                gen_source_pct[source] = 40;
                start_move(source, destination, 400 + source, 500 + 8 * round + source);
                wait_copied(4000, "steering move");
                wait_cycles(60);
                gen_avoid_source[source] = model.source_extent;
                gen_source_pct[source]   = 0;
                wait_cycles(10);
                model.check_move_complete();
                if (model.new_requests == 0) begin
                    model.fail($sformatf("steering move %0d to %0d: no request reached the new location", source, destination));
                end
                acknowledge_move("steering move", 0);
                tries = 0;
                do begin
                    ring_read(NODE_TOP, T_STATUS, value);
                    tries++;
                end while (value[2] && tries < 20);
                if (value[2]) model.fail($sformatf("steering move %0d to %0d still active after MOVE_ACK", source, destination));
                gen_avoid[destination] = -1;
                model.end_move();
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Run: power loss, spare, BIST and MOVE_ACK races, core reset
    // ------------------------------------------------------------------

    string       review_only;

    function automatic bit review_selected(input string name);
        return review_only == "" || review_only == name;
    endfunction

    // Sequencer's view of slice_ready
    //
    // A slice keeps slice_ready low until the requests of an ended move
    // have passed its steer stage, so at the top a move can no longer start
    // on a stale slice_ready. A case that needs such a start to reach the
    // slice's own handling asks for the sequencer's input to be forced
    // high. The force lives in tb/slice_inputs.sv, which the own check
    // review-slice-inputs adds, because the sign-off's bench may not reach
    // inside the design; without it these cases are reported as not run.
    // The slices' STATUS bit 0 is left alone.
    bit          sequencer_ready_forced = 0;
    bit          slice_inputs_driver    = 0;

    task automatic force_sequencer_ready(input bit on);
        sequencer_ready_forced = on;
        #0;
    endtask

    function automatic bit slice_inputs_selected(input string name);
        if (!review_selected(name)) return 0;
        if (slice_inputs_driver) return 1;
        if (review_only == name) begin
            model.fail($sformatf("review %s: needs the slice input driver (tb/slice_inputs.sv)", name));
        end else begin
            $display("review %s: not run, needs the slice input driver (tb/slice_inputs.sv)", name);
        end
        return 0;
    endfunction

    // A case that fails leaves the design in an unknown state, so the core
    // is reset before the next one. Every case ends with the sequencer's
    // slice_ready released, whichever way it returned.
    task automatic review_verdict(input string name, input int errors_before);
        if (sequencer_ready_forced) force_sequencer_ready(0);
        if (model.errors == errors_before) begin
            $display("review %s: PASS", name);
            return;
        end
        $display("review %s: FAIL, %0d errors", name, model.errors - errors_before);
        if (pwr_good !== 1'b1) power_return();
        region_frozen = 0;
        auto_move     = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            gen_mode[c]       = GEN_OFF;
            gen_target_pct[c] = 0;
        end
        wait_cycles(20);
        core_reset_pulse(50.0);
        wait_ready(4000, "review reset after a failed case");
    endtask

    task automatic wait_top_status(input int bit_index, input bit level, input int tries_max,
                                   input string what, output logic [31:0] value);
        int tries;
        tries = 0;
        do begin
            ring_read(NODE_TOP, T_STATUS, value);
            tries++;
        end while (value[bit_index] !== level && tries < tries_max);
        if (value[bit_index] !== level) model.fail($sformatf("%s: top STATUS %h, bit %0d never %0d", what, value, bit_index, level));
    endtask

    function automatic int stripe_reads_total();
        int sum;
        sum = 0;
        for (int c = 0; c < CHANNELS; c++) sum += stripe_read_count[c];
        return sum;
    endfunction

    // The detector's choice of channels follows the rates of a case only
    // when every count starts from zero, which a core reset gives
    task automatic fresh_counters(input string what);
        drain(3000, what);
        core_reset_pulse(50.0);
        wait_ready(4000, {what, ": core reset before the case"});
    endtask

    task automatic inject_request(input int c, input int extent, input int stripe, input bit write);
        inject_extent[c]  = extent;
        inject_stripe[c]  = stripe;
        inject_write[c]   = write;
        inject_pending[c] = 1;
    endtask

    // Power loss without a freeze, after stripe k was read and its
    // destination write issued, with the pointer at k. A write to stripe k
    // waits on its lock when the loss comes. The source must drop every
    // lock at once, so that writes to stripes k and k+1 pass while the rail
    // is off, and the resumed move copies stripe k again.
    task automatic review_unfrozen_loss();
        logic [31:0] value;
        int          source;
        int          destination;
        int          stripe;
        bit          probe_held;
        longint      loss_at;
        longint      accepted_before;
        source      = 2;
        destination = 6;
        stripe      = 3;
        set_extent_log2(3);
        all_generators(GEN_RANDOM, 50, 30);
        slow_stripe       = stripe;
        slow_stripe_delay = 500;
        start_move(source, destination, 21, 22);

        // Destination write of stripe k issued, stripe k-1 done, and the
        // write of stripe k held back in the fabric for 500 cycles
        wait_until_copy_point(destination, stripe, 6000, "power loss without a freeze");
        wait_cycles(70);
        if (model.copy_done[stripe]) model.fail("power loss without a freeze: stripe k completed before the loss");
        ring_check(source, S_MOVE_STATE, 32'h01FF_FFFF, stripe, "power loss without a freeze: source pointer before the loss");

        // A write to stripe k, held on the lock
        inject_request(source, model.source_extent, stripe, 1);
        wait_cycles(10);
        probe_held = 0;
        foreach (model.pending[source][i]) begin
            if (model.pending[source][i].write && model.stripe_of(model.pending[source][i].address) == model.old_stripe(stripe)) begin
                probe_held = 1;
            end
        end
        if (!probe_held) model.fail("power loss without a freeze: the write to stripe k was not held on its lock");
        power_loss();
        loss_at = cycle;
        model.latency_limit   = 12;
        model.latency_channel = source;
        model.latency_from    = loss_at + 8;
        model.latency_until   = longint'(1) << 60;
        gen_target_extent[source]    = model.source_extent;
        gen_target_stripe[source]    = stripe;
        gen_target_span[source]      = 2;
        gen_target_write_pct[source] = 70;
        gen_target_pct[source]       = 40;
        wait_cycles(24);
        foreach (model.pending[source][i]) begin
            if (model.pending[source][i].accept_cycle < loss_at + 8) begin
                model.fail($sformatf("power loss without a freeze: request to %h accepted at cycle %0d still in the source 24 cycles after the loss",
                                     model.pending[source][i].address, model.pending[source][i].accept_cycle));
            end
        end
        accepted_before = model.accepted[source];
        ring_check(NODE_TOP, T_STATUS, 32'h1, 32'h0, "power loss without a freeze: region ready while pwr_good is low");
        ring_check(source, S_MOVE_STATE, 32'h01FF_FFFF, stripe, "power loss without a freeze: source pointer while the rail is off");
        wait_cycles(400);
        if (!model.copy_done[stripe]) model.fail("power loss without a freeze: the issued write of stripe k did not complete");
        if (fabric_copy_busy()) model.fail("power loss without a freeze: a stripe already issued did not run to its end");
        if (model.accepted[source] - accepted_before < 100) begin
            model.fail($sformatf("power loss without a freeze: source took only %0d requests while the rail was off",
                                 model.accepted[source] - accepted_before));
        end
        gen_target_pct[source] = 0;
        model.latency_until    = cycle;
        $display("power loss without a freeze: write to stripe %0d %s at the loss, %0d requests taken with the rail off",
                 stripe, probe_held ? "held" : "not held", model.accepted[source] - accepted_before);

        // The resumed move starts again at the held pointer
        resume_read_watch = 1;
        power_return();
        wait_copied(20000, "power loss without a freeze");
        if (resume_read_index != stripe) begin
            model.fail($sformatf("power loss without a freeze: first stripe read after power-up names stripe %0d, expected %0d",
                                 resume_read_index, stripe));
        end
        if (model.read_count[stripe] < 2) model.fail("power loss without a freeze: stripe k was not copied again");
        finish_move("power loss without a freeze");
        slow_stripe         = -1;
        model.latency_limit = 0;
        drain(3000, "power loss without a freeze");
    endtask

    task automatic wait_until_copy_point(input int destination, input int stripe, input int limit, input string what);
        int waited;
        waited = 0;
        while ((stripe_write_count[destination] < stripe + 1 || model.writes_done < stripe) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit) model.fail($sformatf("%s: stripe %0d never reached its destination write", what, stripe));
    endtask

    // MOVE_ACK is refused while the move is not complete and while the
    // region is off, and the move then stays complete with the source
    // steering to the new location. An accepted MOVE_ACK answers only once
    // END has reached the slices: reads of the old source extent accepted
    // after the response leaves the ring must leave unchanged.
    task automatic review_ack_off();
        logic [31:0] value;
        int          source;
        int          destination;
        int          count_before;
        int          new_before;
        source      = 4;
        destination = 3;
        set_extent_log2(2);
        all_generators(GEN_RANDOM, 50, 30);
        gen_source_pct[source] = 30;
        start_move(source, destination, 44, 45);
        ring_expect(NODE_TOP, 1, T_MOVE_ACK, 1, STATUS_REFUSED, value);
        wait_copied(20000, "MOVE_ACK while the region is off");
        wait_top_status(3, 1, 40, "MOVE_ACK while the region is off", value);
        ring_read(NODE_TOP, T_MOVE_COUNT, value);
        count_before = value;
        wait_cycles(100);

        // Refused with the rail off
        power_loss();
        wait_cycles(10);
        new_before = model.new_requests;
        ring_expect(NODE_TOP, 1, T_MOVE_ACK, 1, STATUS_REFUSED, value);
        ring_check(source, S_STATUS, 32'h6, 32'h6, "MOVE_ACK while the region is off: source keeps the move");
        wait_cycles(300);
        if (model.new_requests == new_before) model.fail("MOVE_ACK while the region is off: no request reached the new location");
        power_return();
        wait_region_ready(20);
        ring_check(NODE_TOP, T_STATUS, 32'h0000_200C, 32'h0000_000C, "MOVE_ACK while the region is off: move still complete after power-up");
        ring_check(NODE_TOP, T_MOVE_COUNT, 32'hFFFF_FFFF, count_before, "MOVE_ACK while the region is off: no move ended");

        // Accepted once the region is ready
        gen_avoid_source[source] = model.source_extent;
        gen_source_pct[source]   = 0;
        wait_cycles(40);
        model.check_move_complete();
        ack_read_channel = source;
        acknowledge_move("MOVE_ACK after power-up");
        wait_cycles(60);
        ack_read_channel       = -1;
        gen_target_pct[source] = 0;
        $display("MOVE_ACK after power-up: response left ring_out at cycle %0d", ack_leave_cycle);
        wait_top_status(2, 0, 20, "MOVE_ACK after power-up", value);
        ring_check(NODE_TOP, T_MOVE_COUNT, 32'hFFFF_FFFF, count_before + 1, "MOVE_ACK after power-up: moves ended");
        gen_avoid[destination] = -1;
        drain(3000, "MOVE_ACK while the region is off");
    endtask

    // The detector moves an extent of the hottest channel to the spare of
    // channel 1, the only valid one. After each MOVE_ACK, placed at another
    // offset in the detector's compare interval, no move may follow until
    // SPARE is written again.
    task automatic review_spare_reuse();
        logic [31:0] value;
        int          interval;
        int          rounds;
        int          spare;
        int          phase;
        int          offset;
        int          waited;
        int          reads_before;
        interval = 128;
        rounds   = 6;
        phase    = -1;
        fresh_counters("spare reuse");
        set_extent_log2(0);
        all_generators(GEN_RANDOM, 25, 20);
        for (int c = 0; c < CHANNELS; c++) gen_span[c] = 4;
        gen_rate[0] = 60;
        gen_mode[1] = GEN_OFF;
        ring_write(NODE_TOP, T_DETECT_INTERVAL, interval);
        ring_write(NODE_TOP, T_DETECT_THRESHOLD, 16);
        auto_move = 1;
        ring_write(NODE_TOP, T_CONTROL, 32'h1);
        for (int round = 0; round < rounds; round++) begin
            spare = 900 + round;
            ring_write(1, S_SPARE, {15'd0, 1'b1, 6'd0, spare[9:0]});
            waited = 0;
            while (!model.move_active && waited < 3 * interval + 600) begin
                @(posedge clk);
                waited++;
            end
            if (!model.move_active) begin
                model.fail($sformatf("spare reuse: no move to the spare after SPARE was written (round %0d)", round));
                break;
            end
            wait_copied(4000, "spare reuse");
            if (model.destination != 1 || model.destination_extent != spare) begin
                model.fail($sformatf("spare reuse: move to channel %0d extent %0d, expected channel 1 extent %0d",
                                     model.destination, model.destination_extent, spare));
            end
            ring_check(1, S_SPARE, 32'h0001_03FF, spare, "spare reuse: SPARE once the move started");
            gen_avoid_source[model.source] = model.source_extent;
            wait_top_status(3, 1, 20, "spare reuse", value);
            model.check_move_complete();

            // MOVE_ACK at a chosen offset from the detector's compares,
            // whose phase the first move start gives
            if (phase < 0) phase = int'(model.move_begin_cycle % interval);
            offset = round * interval / rounds;
            while ((cycle - phase - offset) % interval != 0) @(posedge clk);
            reads_before = stripe_reads_total();
            acknowledge_move($sformatf("spare reuse round %0d", round), 0);
            $display("spare reuse round %0d: MOVE_ACK sent at offset %0d of the compare interval",
                     round, int'((ring_sent_cycle - phase) % interval));
            gen_avoid_source[model.source] = -1;
            gen_avoid[1] = -1;
            wait_cycles(2 * interval + 200);
            if (stripe_reads_total() != reads_before || model.move_active) begin
                model.fail($sformatf("spare reuse round %0d: a move started after MOVE_ACK with no valid spare", round));
                if (model.move_active) begin
                    wait_copied(4000, "spare reuse, extra move");
                    quick_finish();
                end
            end
        end
        ring_write(NODE_TOP, T_CONTROL, 32'h0);
        auto_move = 0;
        for (int c = 0; c < CHANNELS; c++) gen_span[c] = 0;
        drain(3000, "spare reuse");
    endtask

    // The detector moves the hottest extent of channel 5 to the spare of
    // channel 2. COMPLETE empties it, and with no request at channel 5 it
    // stays the hottest extent with a count of 0, so a new spare on
    // channel 2 must bring no move. Once channel 5 takes requests again,
    // a move of another extent must follow. Channel 5 is idle before the
    // detector is enabled, because a write held on the stripe's lock
    // stalls the requests behind it until the copy completes, and those
    // would be counted after the clear.
    task automatic review_empty_source();
        logic [31:0] value;
        int          source;
        int          destination;
        int          hot_extent;
        int          spare;
        int          interval;
        int          waited;
        int          reads_before;
        source      = 5;
        destination = 2;
        hot_extent  = 903;
        spare       = 1023;
        interval    = 256;
        fresh_counters("empty source");
        set_extent_log2(0);

        // Channel 5 far above the rest, with one extent hottest. Channel 2
        // stays idle, so it is the coldest.
        all_generators(GEN_RANDOM, 10, 20);
        for (int c = 0; c < CHANNELS; c++) gen_span[c] = 4;
        gen_mode[destination]  = GEN_OFF;
        gen_rate[source]       = 80;
        gen_hot_pct[source]    = 40;
        gen_hot_extent[source] = hot_extent;
        ring_write(destination, S_SPARE, {15'd0, 1'b1, 6'd0, spare[9:0]});
        ring_write(NODE_TOP, T_DETECT_INTERVAL, interval);
        ring_write(NODE_TOP, T_DETECT_THRESHOLD, 200);
        wait_cycles(1200);

        // No request reaches channel 5 from here until the second part
        gen_mode[source] = GEN_OFF;
        waited = 0;
        while ((host_valid_q[source] || model.pending[source].size() != 0) && waited < 1000) begin
            @(posedge clk);
            waited++;
        end
        wait_cycles(30);
        auto_move = 1;
        ring_write(NODE_TOP, T_CONTROL, 32'h1);
        waited = 0;
        while (!model.move_active && waited < 3 * interval + 600) begin
            @(posedge clk);
            waited++;
        end
        if (!model.move_active) begin
            model.fail("empty source: the detector started no move");
            auto_move = 0;
            return;
        end

        if (model.source != source || model.source_extent != hot_extent) begin
            model.fail($sformatf("empty source: move of channel %0d extent %0d, expected channel %0d extent %0d",
                                 model.source, model.source_extent, source, hot_extent));
        end
        wait_copied(4000, "empty source");
        if (model.destination != destination || model.destination_extent != spare) begin
            model.fail($sformatf("empty source: move to channel %0d extent %0d, expected channel %0d extent %0d",
                                 model.destination, model.destination_extent, destination, spare));
        end
        wait_top_status(3, 1, 20, "empty source", value);
        check_complete_total("empty source");
        ring_check(source, S_HOT, 32'h1FFF_FFFF, hot_extent, "empty source: HOT of the source after COMPLETE");

        // Host map to the new location, MOVE_ACK and a new spare
        gen_mode[destination]       = GEN_RANDOM;
        gen_rate[destination]       = 5;
        gen_hot_pct[destination]    = 100;
        gen_hot_extent[destination] = spare;
        wait_cycles(40);
        model.check_move_complete();
        acknowledge_move("empty source");
        spare = spare - 1;
        reads_before = stripe_reads_total();
        ring_write(destination, S_SPARE, {15'd0, 1'b1, 6'd0, spare[9:0]});
        wait_cycles(2 * interval + 200);
        if (stripe_reads_total() != reads_before || model.move_active) begin
            model.fail("empty source: a move started after the new spare while channel 5 took no request");
            if (model.move_active) begin
                wait_copied(4000, "empty source, extra move");
                quick_finish();
            end
            spare = spare - 1;
            ring_write(destination, S_SPARE, {15'd0, 1'b1, 6'd0, spare[9:0]});
        end
        ring_check(source, S_HOT, 32'h1FFF_FFFF, hot_extent, "empty source: HOT of the idle source");

        // Requests at channel 5 name a new hottest extent, which may move
        gen_mode[source]    = GEN_RANDOM;
        gen_hot_pct[source] = 0;
        waited = 0;
        while (!model.move_active && waited < 3 * interval + 600) begin
            @(posedge clk);
            waited++;
        end
        auto_move = 0;
        if (!model.move_active) begin
            model.fail("empty source: no move once channel 5 took requests again");
        end else begin
            if (model.source != source || model.source_extent == hot_extent) begin
                model.fail($sformatf("empty source: second move of channel %0d extent %0d, expected channel %0d and not extent %0d",
                                     model.source, model.source_extent, source, hot_extent));
            end
            wait_copied(4000, "empty source, second move");
            if (model.destination != destination || model.destination_extent != spare) begin
                model.fail($sformatf("empty source: second move to channel %0d extent %0d, expected channel %0d extent %0d",
                                     model.destination, model.destination_extent, destination, spare));
            end
            $display("empty source: channel %0d extent %0d moved once channel %0d took requests again",
                     model.source, model.source_extent, source);
            finish_move("empty source, second move");
        end
        ring_write(NODE_TOP, T_CONTROL, 32'h0);
        gen_hot_pct[destination] = 0;
        for (int c = 0; c < CHANNELS; c++) gen_span[c] = 0;
        drain(3000, "empty source");
    endtask

    // A held move request issues its first stripe read about 30 cycles
    // after pwr_good rises. With pwr_good rising 44 or 46 cycles after the
    // BIST packet, the move met the request inside the guard, so the sweep
    // runs 12 cycles either side of that.
    localparam int BIST_SWEEP_FIRST = 32;
    localparam int BIST_SWEEP_STEPS = 11;

    // A move request waits in the always-on flag while the rail is off. A
    // BIST start is sent to the idle source slice, and pwr_good rises at a
    // swept offset from it, so that the move starts in the cycles around
    // the BIST request. Either the BIST is refused and the move runs, or
    // the BIST runs and no stripe command comes until it is done.
    task automatic review_bist_race();
        logic [31:0] value;
        logic [31:0] result;
        int          slice;
        int          destination;
        int          status;
        bit          answered;
        int          offset;
        int          refused_at_once;
        int          refused_after_guard;
        int          bist_ran;
        int          tries;
        longint      bist_sent;
        longint      poll_sent;
        longint      total_left;
        slice               = 3;
        destination         = 4;
        refused_at_once     = 0;
        refused_after_guard = 0;
        bist_ran            = 0;
        set_extent_log2(0);
        all_generators(GEN_RANDOM, 30, 30);
        wait_cycles(300);
        gen_mode[slice] = GEN_OFF;
        tries = 0;
        while ((host_valid_q[slice] || model.pending[slice].size() != 0 || model.outstanding[slice] != 0) && tries < 2000) begin
            @(posedge clk);
            tries++;
        end
        ring_write(slice, S_CONTROL, 1);

        // Earlier moves may have cleared extents of this slice that the
        // model still counts, so the total is taken from the slice itself
        wait_cycles(20);
        ring_read(slice, S_TOTAL, value);
        total_left = value;

        for (int step = 0; step < BIST_SWEEP_STEPS; step++) begin
            offset = BIST_SWEEP_FIRST + 2 * step;
            result = '0;
            power_loss();
            wait_cycles(20);
            start_move(slice, destination, 600 + step, 700 + step);
            if (step == 0) begin
                ring_check(NODE_TOP, T_STATUS, 32'h0000_2004, 32'h0000_2000, "BIST and move start: request waiting with the rail off");
            end
            first_stripe_command = -1;
            fork
                ring_access(slice, 1, S_BIST, 1, status, value, answered);
                begin
                    wait (ring_in_valid === 1'b1);
                    bist_sent = cycle;
                    repeat (offset) @(posedge clk);
                    power_return();
                end
            join

            // Outcome of the request
            if (!answered) begin
                model.fail("BIST and move start: BIST write got no response");
            end else if (status == STATUS_REFUSED) begin
                refused_at_once++;
                ring_check(slice, S_BIST, 32'h5, 32'h4, "BIST and move start: refused bit after a refused start");
            end else if (status == STATUS_DONE) begin
                tries = 0;
                do begin
                    ring_read(slice, S_BIST, result);
                    poll_sent = ring_sent_cycle;
                    if (result[0] && first_stripe_command >= 0 && poll_sent > first_stripe_command + 2) begin
                        model.fail($sformatf("BIST and move start: BIST busy at cycle %0d after a stripe command at cycle %0d",
                                             poll_sent, first_stripe_command));
                    end
                    tries++;
                end while (result[0] && tries < 200);
                if (result[2:0] == 3'b100) begin
                    refused_after_guard++;
                end else if (result[3:0] == 4'b1010 && result[15:8] == 0) begin
                    bist_ran++;
                    model.clear_slice_counts(slice);
                    total_left = 0;
                end else begin
                    model.fail($sformatf("BIST and move start: BIST reads %h, neither refused nor done and passed", result));
                end
            end else begin
                model.fail($sformatf("BIST and move start: BIST write answered status %0d", status));
            end
            $display("BIST and move start: pwr_good rose %0d cycles after the BIST packet, status %0d, first stripe command %0d cycles after it",
                     offset, status, first_stripe_command < 0 ? -1 : first_stripe_command - bist_sent);

            // The move runs in every case, with its data intact. A refused
            // BIST leaves the counters as they were, less the moved extent.
            wait_copied(8000, "BIST and move start");
            wait_cycles(60);
            total_left -= model.extent_sum(slice, model.source_extent);
            model.clear_extent_counts(slice, model.source_extent);
            if (status != STATUS_DONE || result[2]) begin
                ring_check(slice, S_TOTAL, 32'hFFFF_FFFF, total_left, "BIST and move start: source TOTAL");
            end
            quick_finish();
        end
        $display("BIST and move start: %0d refused at once, %0d refused after the guard, %0d ran before the move",
                 refused_at_once, refused_after_guard, bist_ran);
        if (refused_after_guard == 0 || (refused_at_once == 0 && bist_ran == 0)) begin
            model.fail("BIST and move start: the sweep did not meet the move start inside the guard");
        end
        ring_write(slice, S_CONTROL, 0);
        drain(3000, "BIST and move start");
    endtask

    // The management procedure before a core reset, with a move from the
    // detector. A freeze first shows that it stops the move unfinished.
    task automatic review_reset_procedure();
        logic [31:0] value;
        int          source;
        int          destination;
        int          spare;
        int          reads_before;
        int          waited;
        source      = 2;
        destination = 5;
        spare       = 610;
        fresh_counters("core reset procedure");
        set_extent_log2(6);
        all_generators(GEN_RANDOM, 40, 30);
        for (int c = 0; c < CHANNELS; c++) gen_span[c] = 4;
        gen_rate[source]      = 70;
        gen_rate[destination] = 10;
        ring_write(destination, S_SPARE, {15'd0, 1'b1, 6'd0, spare[9:0]});
        ring_write(NODE_TOP, T_DETECT_INTERVAL, 256);
        ring_write(NODE_TOP, T_DETECT_THRESHOLD, 200);
        ring_write(NODE_TOP, T_CONFIG_LOCK, 1);
        auto_move = 1;
        ring_write(NODE_TOP, T_CONTROL, 32'h1);
        waited = 0;
        while (!model.move_active && waited < 3000) begin
            @(posedge clk);
            waited++;
        end
        auto_move = 0;
        if (!model.move_active) begin
            model.fail("core reset procedure: the detector started no move");
            return;
        end
        gen_source_pct[model.source] = 20;
        while (model.writes_done < 20 && waited < 20000) begin
            @(posedge clk);
            waited++;
        end

        // A freeze stops the move halfway, so it cannot precede a core reset
        ring_write(NODE_TOP, T_CONTROL, 32'h3);
        wait_top_status(1, 1, 60, "core reset procedure, freeze", value);
        region_frozen = 1;
        if (value[3]) model.fail("core reset procedure: a freeze reported the move complete");
        ring_read(NODE_TOP, T_MOVE_PTR, value);
        $display("core reset procedure: a freeze stopped the move at pointer %0d of %0d, not complete", value, model.stripes);
        if (value >= model.stripes) model.fail("core reset procedure: the freeze finished the move");
        power_loss();
        wait_cycles(100);
        ring_write(NODE_TOP, T_CONTROL, 32'h1);
        region_frozen = 0;
        power_return();
        wait_region_ready(20);

        // Step 1 at pointer 40: the detector is switched off
        while (model.writes_done < 40 && waited < 40000) begin
            @(posedge clk);
            waited++;
        end
        ring_write(NODE_TOP, T_CONTROL, 32'h0);
        ring_read(NODE_TOP, T_MOVE_PTR, value);
        $display("core reset procedure: detector off at pointer %0d", value);

        // Step 2: wait for completion, move the host map, acknowledge
        wait_copied(20000, "core reset procedure");
        wait_top_status(3, 1, 60, "core reset procedure", value);
        source      = model.source;
        destination = model.destination;
        gen_avoid_source[source]   = model.source_extent;
        gen_source_pct[source]     = 0;
        gen_hot_extent[destination] = model.destination_extent;
        gen_hot_pct[destination]   = 50;
        wait_cycles(40);
        model.check_move_complete();
        acknowledge_move("core reset procedure");
        reads_before = stripe_reads_total();

        // A spare offered again starts nothing with the detector off
        ring_write(destination, S_SPARE, {15'd0, 1'b1, 6'd0, 10'(spare + 1)});

        // Step 3: no move and no request waiting, then the core reset
        wait_top_status(2, 0, 20, "core reset procedure", value);
        if (value[13]) model.fail($sformatf("core reset procedure: top STATUS %h shows a move request waiting", value));
        wait_cycles(600);
        core_reset_pulse(50.0);
        wait_ready(4000, "core reset procedure");
        wait_cycles(1000);
        if (stripe_reads_total() != reads_before) model.fail("core reset procedure: a move started after the MOVE_ACK");
        ring_check(NODE_TOP, T_STATUS, 32'h0000_200C, 32'h0, "core reset procedure: top STATUS after the core reset");
        ring_check(NODE_TOP, T_MOVE_COUNT, 32'hFFFF_FFFF, 0, "core reset procedure: MOVE_COUNT after the core reset");
        gen_hot_pct[destination] = 0;
        for (int c = 0; c < CHANNELS; c++) gen_span[c] = 0;
        drain(3000, "core reset procedure");
    endtask

    // One host write per slice, with its completion due at a different
    // time after a core reset that starts while all are in flight. Writes
    // after the reset hold their entries for 600 cycles, so a completion
    // from before the reset that freed one would let the entry be given
    // twice, which the tracker entry check sees.
    task automatic review_stale_completions();
        int latency[CHANNELS] = '{40, 170, 300, 430, 560, 690, 820, 950};
        int entries[CHANNELS];
        int stale_before;
        int waited;
        for (int round = 0; round < 2; round++) begin
            drain(3000, "completions from before a core reset");
            for (int c = 0; c < CHANNELS; c++) begin
                write_latency[c] = round == 0 ? latency[c] : latency[CHANNELS - 1 - c];
                gen_mode[c]      = GEN_RANDOM;
                gen_rate[c]      = 100;
                gen_write_pct[c] = 100;
                gen_count[c]     = 1;
            end
            waited = 0;
            while (waited < 200) begin
                bit all_out;
                all_out = 1;
                for (int c = 0; c < CHANNELS; c++) begin
                    if (gen_count[c] != 0 || host_valid_q[c] || model.pending[c].size() != 0) all_out = 0;
                end
                if (all_out) break;
                @(posedge clk);
                waited++;
            end
            for (int c = 0; c < CHANNELS; c++) begin
                entries[c] = -1;
                for (int e = 0; e < ENTRY_LIMIT; e++) if (model.tracked[c][e].used) entries[c] = e;
            end
            $display("completions from before a core reset, round %0d: entries %0d %0d %0d %0d %0d %0d %0d %0d", round,
                     entries[0], entries[1], entries[2], entries[3], entries[4], entries[5], entries[6], entries[7]);
            stale_before = stale_completions;
            core_reset_pulse(50.0);
            for (int c = 0; c < CHANNELS; c++) begin
                gen_count[c]     = -1;
                gen_write_pct[c] = 60;
                write_latency[c] = 600;
            end
            wait_ready(4000, "completions from before a core reset");
            wait_cycles(1200);
            if (stale_completions - stale_before != CHANNELS) begin
                model.fail($sformatf("completions from before a core reset: %0d of %0d arrived after the reset",
                                     stale_completions - stale_before, CHANNELS));
            end
            for (int c = 0; c < CHANNELS; c++) gen_mode[c] = GEN_OFF;
        end
        for (int c = 0; c < CHANNELS; c++) write_latency[c] = 48;
        drain(3000, "completions from before a core reset");
        all_generators(GEN_RANDOM, 50, 30);
    endtask

    // One request offered at slice c and taken alone, with the generator
    // limited to it
    task automatic offer_request(input int c, input int extent, input int stripe, input bit write, input int offset,
                                 input string what);
        longint taken;
        int     waited;
        taken = model.accepted[c];
        inject_request(c, extent, stripe, write);
        inject_offset[c] = offset;
        gen_rate[c]      = 100;
        gen_count[c]     = 1;
        if (gen_mode[c] == GEN_OFF) gen_mode[c] = GEN_RANDOM;
        waited = 0;
        while (model.accepted[c] == taken && waited < 40) begin
            @(posedge clk);
            waited++;
        end
        if (model.accepted[c] == taken) model.fail($sformatf("%s: slice %0d took no request in 40 cycles", what, c));
        inject_offset[c] = -1;
    endtask

    task automatic wait_slice_empty(input int c, input int limit, input string what);
        int waited;
        waited = 0;
        while ((host_valid_q[c] || model.pending[c].size() != 0 || model.outstanding[c] != 0) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit) begin
            model.fail($sformatf("%s: slice %0d still holds %0d requests and %0d writes after %0d cycles",
                                 what, c, model.pending[c].size(), model.outstanding[c], limit));
        end
    endtask

    // Stalls the source's channel port once the move is complete, until
    // the given number of requests to its extent are inside the slice.
    // One to six of them fill the slice's stages in turn, from the channel
    // port back to the host port, where ingress then stops.
    task automatic hold_source_requests(input int held, input int stripe_first, input int stripe_step, input int offset,
                                        input string what);
        int source;
        source = model.source;
        chan_ready_pct[source] = 0;
        wait_cycles(2);
        for (int k = 0; k < held; k++) begin
            offer_request(source, model.source_extent, (stripe_first + stripe_step * k) % model.stripes, k % 2 == 0,
                          offset >= 0 ? offset : 16 * rng.below(128), what);
        end
        wait_cycles(8);
        if (model.pending[source].size() != held) begin
            model.fail($sformatf("%s: %0d of %0d requests inside the source with its port held low",
                                 what, model.pending[source].size(), held));
        end
        if (model.pending[source].size() != 0 && model.pending[source][0].accept_cycle <= model.last_copy_cycle + POINTER_SLACK) begin
            model.fail($sformatf("%s: requests taken only %0d cycles after the last stripe write completion",
                                 what, model.pending[source][0].accept_cycle - model.last_copy_cycle));
        end
    endtask

    // Requests of a finished move held in the source over MOVE_ACK and the
    // next MOVE_REQUEST. The port is released once the next move's first
    // stripe read shows that its descriptor has reached the slices, and
    // each held request must leave for its own move's destination channel.
    // The design may hold the next move back until the held requests have
    // left, so the release also comes 300 cycles after the request's
    // response.
    task automatic review_stalled_next_move();
        int          sources[7]      = '{1, 4, 6, 2, 5, 3, 0};
        int          destinations[7] = '{0, 5, 3, 7, 1, 6, 4};
        logic [31:0] value;
        int          previous_log2;
        int          source;
        int          destination;
        int          next_source;
        int          reads_before;
        int          relocated_before;
        int          waited;
        bit          started_first;
        string       what;
        previous_log2 = model.extent_log2;
        drain(3000, "requests held over the next move");
        set_extent_log2(1);
        start_move(sources[0], destinations[0], 200, 700);
        for (int held = 1; held <= 6; held++) begin
            what        = $sformatf("requests held over the next move, %0d held", held);
            source      = sources[held - 1];
            destination = destinations[held - 1];
            next_source = sources[held];
            wait_copied(4000, what);
            wait_top_status(3, 1, 20, what, value);
            check_complete_total(what);
            relocated_before = model.relocated_after_end;
            hold_source_requests(held, 1, 1, -1, what);
            model.check_move_complete();

            reads_before = stripe_read_count[next_source];
            acknowledge_move(what, 0);
            gen_avoid[destination] = -1;
            start_move(next_source, destinations[held], 200 + held, 700 + held, 0);
            waited = 0;
            while (stripe_read_count[next_source] == reads_before && waited < 300) begin
                @(posedge clk);
                waited++;
            end
            started_first = stripe_read_count[next_source] != reads_before;
            if (started_first) wait_cycles(8);
            chan_ready_pct[source] = 100;
            wait_slice_empty(source, 400, what);
            $display("%s: slice %0d released %0d cycles after the MOVE_ACK response, %s, %0d requests left for the new location",
                     what, source, cycle - ack_leave_cycle, started_first ? "next move started" : "next move waiting",
                     model.relocated_after_end - relocated_before);
        end
        wait_copied(4000, "requests held over the next move, last move");
        finish_move("requests held over the next move, last move");
        for (int c = 0; c < CHANNELS; c++) begin
            gen_mode[c]  = GEN_OFF;
            gen_count[c] = -1;
        end
        set_extent_log2(previous_log2);
        all_generators(GEN_RANDOM, 50, 30);
    endtask

    // Requests to one beat held in the source over MOVE_ACK, after a write
    // to that beat went to the new location. The port is released 20
    // cycles after the response, with the move ended, and every held
    // request must still leave for the new location. Six rounds from slice
    // 5 hold one to six requests, then eight rounds hold four at each slice
    // in turn, because only four or more keep a counted request waiting in
    // decode over END.
    localparam int STALLED_ACK_HELD_ROUNDS = 6;
    localparam int STALLED_ACK_ROUNDS      = STALLED_ACK_HELD_ROUNDS + CHANNELS;

    task automatic review_stalled_ack();
        logic [31:0] value;
        int          previous_log2;
        int          source;
        int          destination;
        int          held;
        int          extent;
        int          offset;
        int          new_before;
        int          relocated_before;
        int          errors_before;
        string       what;
        previous_log2 = model.extent_log2;
        drain(3000, "requests held over MOVE_ACK");
        set_extent_log2(1);
        for (int round = 0; round < STALLED_ACK_ROUNDS; round++) begin
            if (round < STALLED_ACK_HELD_ROUNDS) begin
                source = 5;
                held   = round + 1;
                extent = 300 + held;
            end else begin
                source = round - STALLED_ACK_HELD_ROUNDS;
                held   = 4;
                extent = 310 + source;
            end
            destination   = (source + 5) % CHANNELS;
            what          = $sformatf("requests held over MOVE_ACK, slice %0d, %0d held", source, held);
            errors_before = model.errors;
            start_move(source, destination, extent, extent + 40);
            wait_copied(4000, what);
            wait_top_status(3, 1, 20, what, value);
            check_complete_total(what);

            // A write to stripe 1 reaches the new location and completes
            offset     = 16 * rng.below(128);
            new_before = model.new_requests;
            offer_request(source, extent, 1, 1, offset, what);
            wait_slice_empty(source, 400, what);
            if (model.new_requests == new_before) model.fail($sformatf("%s: the write to stripe 1 did not reach the new location", what));

            relocated_before = model.relocated_after_end;
            hold_source_requests(held, 1, 0, offset, what);
            model.check_move_complete();
            acknowledge_move(what, 0);
            wait_cycles(20);
            chan_ready_pct[source] = 100;
            wait_slice_empty(source, 400, what);
            $display("%s: %0d requests left for the new location after the move ended, %0d errors", what,
                     model.relocated_after_end - relocated_before, model.errors - errors_before);
            wait_top_status(2, 0, 20, what, value);
            gen_avoid[destination] = -1;
        end
        for (int c = 0; c < CHANNELS; c++) begin
            gen_mode[c]  = GEN_OFF;
            gen_count[c] = -1;
        end
        set_extent_log2(previous_log2);
        all_generators(GEN_RANDOM, 50, 30);
    endtask

    // Requests to the next move's extent taken while the ended move's
    // requests still retire. The source keeps slice_ready low over them, so
    // the sequencer's input is forced high from MOVE_ACK until the next
    // stripe read, as a sequencer that started on a stale slice_ready would
    // see it. The detector scans about every 12 cycles, so the MOVE_ACK
    // delay steps across rounds.
    localparam int RETIRE_ROUNDS = 12;
    localparam int RETIRE_STEP   = 5;

    task automatic retire_requests(input int source, input int extent, input string what);
        int offsets[6] = '{-1, -1, -1, 'h660, 'h450, 'h030};
        bit writes[6]  = '{0, 0, 0, 1, 0, 1};
        for (int k = 0; k < 6; k++) begin
            offer_request(source, extent, 0, writes[k], offsets[k] >= 0 ? offsets[k] : 16 * rng.below(128), what);
        end
        gen_mode[source] = GEN_OFF;
        wait_cycles(8);
        if (model.pending[source].size() != 6) begin
            model.fail($sformatf("%s: %0d of 6 requests inside the source with its port held low",
                                 what, model.pending[source].size()));
        end
    endtask

    // The source's slice_ready after END
    //
    // STATUS is read until bit 0 is 1. A 1 is wrong while the bench still
    // counts a request inside the source or a write of it in flight at the
    // response, and a 0 is wrong in a read sent READY_SETTLE cycles after the
    // last of them left and landed. The settle time covers the completion's
    // input register and the registered slice_ready.
    localparam int READY_SETTLE    = 8;
    localparam int READY_TRIES_MAX = 100;
    localparam int READY_LATENCY   = 400;

    task automatic ready_until_landed(input int source, input string what, output int low_waiting,
                                      output int low_landing, output int low_partial);
        logic [31:0] value;
        int          tries;
        int          in_flight;
        int          peak;
        bit          polled;
        bit          late;
        longint      clear_cycle;
        low_waiting = 0;
        low_landing = 0;
        low_partial = 0;
        peak        = 0;
        polled      = 0;
        late        = 0;
        clear_cycle = -1;
        fork
            begin
                while ((model.pending[source].size() != 0 || model.outstanding[source] != 0) && !polled) begin
                    @(posedge clk);
                end
                if (!polled) clear_cycle = cycle;
            end
            begin
                tries = 0;
                do begin
                    in_flight = model.outstanding[source];
                    if (in_flight > peak) peak = in_flight;
                    ring_read(source, S_STATUS, value);
                    tries++;
                    if (value[0] === 1'b1) begin
                        if (model.pending[source].size() != 0 || model.outstanding[source] != 0) begin
                            model.fail($sformatf("%s: source STATUS %h, slice_ready 1 with %0d requests inside and %0d writes in flight",
                                                 what, value, model.pending[source].size(), model.outstanding[source]));
                        end
                    end else if (clear_cycle >= 0 && ring_sent_cycle > clear_cycle + READY_SETTLE) begin
                        model.fail($sformatf("%s: source STATUS %h, slice_ready still 0 in a read sent %0d cycles after its last request left and its last write landed",
                                             what, value, ring_sent_cycle - clear_cycle));
                        late = 1;
                    end else if (model.pending[source].size() != 0) begin
                        low_waiting++;
                    end else if (model.outstanding[source] != 0) begin
                        low_landing++;
                        if (in_flight < peak) low_partial++;
                    end
                end while (value[0] !== 1'b1 && !late && tries < READY_TRIES_MAX);
                polled = 1;
                if (value[0] !== 1'b1 && !late) begin
                    model.fail($sformatf("%s: source STATUS %h, slice_ready not 1 in %0d reads", what, value, tries));
                end
            end
        join
        $display("%s: slice_ready read 0 %0d times with requests inside and %0d with only writes in flight (%0d after a write landed), then %b in a read sent %s",
                 what, low_waiting, low_landing, low_partial, value[0],
                 clear_cycle >= 0 ? $sformatf("%0d cycles after the last write landed", ring_sent_cycle - clear_cycle)
                                  : "with requests or writes outstanding");
    endtask

    // Channel 5 alone takes requests, to extents 800 upwards with falling
    // counts. Each round holds six requests to the hottest extent left in
    // the source, acknowledges the complete move after a stepped delay and
    // opens the port for single edges until the next move's stripe read
    // has left. The port then stays low until the pointer has passed the
    // stripe, so that a write decided while the stripe was locked shows
    // where it went.
    //
    // With second_end set, the first round whose stripe read passes the
    // held writes keeps the port low over that move's own COMPLETE and
    // MOVE_ACK as well, so that its END meets requests that still retire
    // from the END before it; that MOVE_ACK is written as soon as the move
    // is complete. With poll_ready also set, the source's STATUS is read
    // before that MOVE_ACK and after its response with the port still low,
    // and then, with the port open and the writes given a long completion
    // latency, until slice_ready rises.
    task automatic review_retire_next_lock(input bit second_end = 0, input bit poll_ready = 0);
        logic [31:0] value;
        int          source;
        int          destination;
        int          extent_base;
        int          spare;
        int          waited;
        int          reads_before;
        int          still_inside;
        int          early_rounds;
        int          errors_before;
        int          relocated_before;
        int          latency_before;
        int          low_waiting;
        int          low_landing;
        int          low_partial;
        longint      read_cycle;
        string       what;
        string       name;
        name         = poll_ready ? "retire second end ready" : second_end ? "retire second end" : "retire next lock";
        source       = 5;
        destination  = 0;
        extent_base  = 800;
        spare        = 1023;
        early_rounds = 0;
        fresh_counters(name);
        for (int c = 0; c < CHANNELS; c++) gen_mode[c] = GEN_OFF;
        set_extent_log2(0);

        // Falling counts, so that each clear leaves the next extent hottest
        for (int k = 0; k < RETIRE_ROUNDS + 3; k++) counting_requests(source, 1, extent_base + k, 80 - 2 * k);
        ring_write(NODE_TOP, T_DETECT_INTERVAL, 0);
        ring_write(NODE_TOP, T_DETECT_THRESHOLD, 10);
        ring_write(destination, S_SPARE, {15'd0, 1'b1, 6'd0, spare[9:0]});
        auto_move = 1;
        ring_write(NODE_TOP, T_CONTROL, 32'h1);
        waited = 0;
        while (!model.move_active && waited < 600) begin
            @(posedge clk);
            waited++;
        end
        if (!model.move_active) begin
            model.fail({name, ": the detector started no move"});
            ring_write(NODE_TOP, T_CONTROL, 32'h0);
            auto_move = 0;
            return;
        end

        for (int round = 0; round < RETIRE_ROUNDS; round++) begin
            what = $sformatf("%s, round %0d", name, round);
            if (model.source != source || model.source_extent != extent_base + round) begin
                model.fail($sformatf("%s: move of channel %0d extent %0d, expected channel %0d extent %0d",
                                     what, model.source, model.source_extent, source, extent_base + round));
            end
            wait_copied(4000, what);
            wait_top_status(3, 1, 20, what, value);
            check_complete_total(what);
            model.check_move_complete();

            // New spare, then six requests held in the source
            spare = spare - 1;
            ring_write(destination, S_SPARE, {15'd0, 1'b1, 6'd0, spare[9:0]});
            chan_ready_pct[source] = 0;
            wait_cycles(2);
            retire_requests(source, extent_base + round + 1, what);
            wait_cycles(RETIRE_STEP * round);
            reads_before = stripe_read_count[source];
            force_sequencer_ready(1);
            acknowledge_move(what, 0);

            // Single edges until the next stripe read has left
            waited = 0;
            while (stripe_read_count[source] == reads_before && waited < 800) begin
                chan_ready_pulse[source] = 1;
                wait_cycles(8);
                waited += 8;
            end
            force_sequencer_ready(0);
            if (stripe_read_count[source] == reads_before || !model.move_active) begin
                model.fail($sformatf("%s: no stripe read of the next move", what));
                break;
            end
            read_cycle   = model.read_cycle[0];
            still_inside = model.pending[source].size();
            if (still_inside >= 3) early_rounds++;
            $display("%s: MOVE_ACK delay %0d, next stripe read %0d cycles after the response with %0d of 6 requests inside%s",
                     what, RETIRE_STEP * round, read_cycle - ack_leave_cycle, still_inside,
                     still_inside >= 3 ? ", both writes behind it" : "");

            // Second END while the first one's requests still retire
            if (second_end && still_inside >= 3) begin
                wait_copied(4000, what);
                wait_top_status(3, 1, 20, what, value);
                model.check_move_complete();
                if (poll_ready) begin
                    errors_before    = model.errors;
                    relocated_before = model.relocated_after_end;
                    ring_read(source, S_STATUS, value);
                    if (value[0] !== 1'b0) begin
                        model.fail($sformatf("%s: source STATUS %h after COMPLETE, slice_ready not 0 before MOVE_ACK", what, value));
                    end
                    still_inside = model.pending[source].size();
                    acknowledge_move(what, 0);

                    // Held requests first, then their writes in flight
                    ring_read(source, S_STATUS, value);
                    if (model.pending[source].size() == 0) begin
                        model.fail($sformatf("%s: the held requests left before the STATUS read after the MOVE_ACK response", what));
                    end else if (value[0] !== 1'b0) begin
                        model.fail($sformatf("%s: source STATUS %h with %0d requests inside after the MOVE_ACK response, slice_ready not 0",
                                             what, value, model.pending[source].size()));
                    end
                    latency_before         = write_latency[source];
                    write_latency[source]  = READY_LATENCY;
                    chan_ready_pct[source] = 100;
                    ready_until_landed(source, what, low_waiting, low_landing, low_partial);
                    write_latency[source] = latency_before;
                    if (low_landing == 0) begin
                        model.fail($sformatf("%s: no STATUS read fell while only the held writes were in flight", what));
                    end
                end else begin
                    still_inside = model.pending[source].size();
                    acknowledge_move(what, 0);
                    wait_cycles(20);
                    errors_before    = model.errors;
                    relocated_before = model.relocated_after_end;
                    chan_ready_pct[source] = 100;
                end
                wait_slice_empty(source, 400, what);
                $display("%s: %0d of 6 requests inside at the move's own MOVE_ACK, %0d left for its new location, %0d errors",
                         what, still_inside, model.relocated_after_end - relocated_before, model.errors - errors_before);
                break;
            end

            // Port low until the pointer has passed stripe 0
            waited = 0;
            while (!(model.copy_done[0] && cycle > model.copy_done_cycle[0] + POINTER_SLACK) && waited < 2000) begin
                @(posedge clk);
                waited++;
            end
            chan_ready_pct[source] = 100;
            wait_slice_empty(source, 400, what);
        end

        if (early_rounds == 0) begin
            model.fail($sformatf("%s: in none of %0d rounds did the next move's stripe read pass the held writes",
                                 name, RETIRE_ROUNDS));
        end
        ring_write(NODE_TOP, T_CONTROL, 32'h0);
        auto_move = 0;
        if (model.move_active) begin
            wait_copied(4000, {name, ", last move"});
            finish_move({name, ", last move"});
        end
        gen_count[source] = -1;

        drain(3000, name);
        all_generators(GEN_RANDOM, 50, 30);
    endtask

    // Writes sent to the new location still in the fabric at END. After
    // COMPLETE the source's port is held while two writes and a read to the
    // source extent are taken. The writes then leave one at a time, with
    // completions due LANDING_FIRST and LANDING_LAST cycles later, so that
    // the source's slice_ready after the MOVE_ACK response must wait for
    // the second completion.
    localparam int LANDING_SOURCE      = 2;
    localparam int LANDING_DESTINATION = 7;
    localparam int LANDING_EXTENT      = 330;
    localparam int LANDING_FIRST       = 400;
    localparam int LANDING_LAST        = 800;

    task automatic release_one_request(input int source, input string what);
        int held;
        int waited;
        held   = model.pending[source].size();
        waited = 0;
        while (model.pending[source].size() == held && waited < 200) begin
            chan_ready_pulse[source] = 1;
            wait_cycles(4);
            waited += 4;
        end
        if (model.pending[source].size() == held) model.fail($sformatf("%s: no request left slice %0d on a single edge", what, source));
    endtask

    task automatic review_ready_after_landing();
        logic [31:0] value;
        int          previous_log2;
        int          source;
        int          destination;
        int          extent;
        int          new_before;
        int          latency_before;
        int          low_waiting;
        int          low_landing;
        int          low_partial;
        int          waited;
        string       what;
        what          = "slice_ready after landing";
        previous_log2 = model.extent_log2;
        source        = LANDING_SOURCE;
        destination   = LANDING_DESTINATION;
        extent        = LANDING_EXTENT;
        drain(3000, what);
        set_extent_log2(1);
        start_move(source, destination, extent, extent + 40);
        wait_copied(4000, what);
        wait_top_status(3, 1, 20, what, value);
        check_complete_total(what);
        model.check_move_complete();

        // Two writes and a read held at the port
        chan_ready_pct[source] = 0;
        wait_cycles(2);
        offer_request(source, extent, 0, 1, 16 * rng.below(128), what);
        offer_request(source, extent, 1, 1, 16 * rng.below(128), what);
        offer_request(source, extent, 0, 0, 16 * rng.below(128), what);
        gen_mode[source]  = GEN_OFF;
        gen_count[source] = -1;
        wait_cycles(8);
        if (model.pending[source].size() != 3) begin
            model.fail($sformatf("%s: %0d of 3 requests inside the source with its port held low", what,
                                 model.pending[source].size()));
        end

        // Writes out one at a time, the second landing last
        new_before     = model.new_requests;
        latency_before = write_latency[source];
        write_latency[source] = LANDING_FIRST;
        release_one_request(source, what);
        write_latency[source] = LANDING_LAST;
        release_one_request(source, what);
        write_latency[source]  = latency_before;
        chan_ready_pct[source] = 100;
        waited = 0;
        while (model.pending[source].size() != 0 && waited < 100) begin
            @(posedge clk);
            waited++;
        end
        if (model.new_requests - new_before != 3 || model.outstanding[source] != 2) begin
            model.fail($sformatf("%s: %0d of 3 requests reached the new location, %0d writes in flight", what,
                                 model.new_requests - new_before, model.outstanding[source]));
        end

        // Source STATUS after END
        acknowledge_move(what, 0);
        ready_until_landed(source, what, low_waiting, low_landing, low_partial);
        if (low_partial == 0) begin
            model.fail($sformatf("%s: no STATUS read fell between the two completions", what));
        end
        wait_top_status(2, 0, 20, what, value);
        gen_avoid[destination] = -1;
        drain(3000, what);
        set_extent_log2(previous_log2);
        all_generators(GEN_RANDOM, 50, 30);
    endtask

    // Requests of two moves held in the source over the second END, with
    // every slice as source in turn. A full tracker keeps them waiting
    // ahead of the steer stage while the port stays open for the second
    // move's stripe read. MOVE_REQUEST is refused until END, so the second
    // move comes from the detector. The source keeps slice_ready low while
    // the requests wait, so the sequencer's input is forced high from the
    // first MOVE_ACK until the second move's stripe read. The detector's
    // scans restart at the enabling write, so the first MOVE_ACK is sent a
    // set number of ring cycles after that write, one more after each miss.
    localparam int TWO_ENDS_TRACKER  = 48;
    localparam int TWO_ENDS_TRIES    = 4;
    localparam int TWO_ENDS_GAP      = 20;
    localparam int TWO_ENDS_PRELOAD  = 160;
    localparam int TWO_ENDS_HELD     = 3;

    task automatic fill_tracker_and_hold(input int source, input int first_extent, input int second_extent,
                                         input int filler_extent, input string what);
        int waited;

        // Writes to a third extent take every entry
        host_cpl_held[source]        = 1;
        gen_target_extent[source]    = filler_extent;
        gen_target_stripe[source]    = 0;
        gen_target_span[source]      = 1;
        gen_target_write_pct[source] = 100;
        gen_target_pct[source]       = 100;
        gen_rate[source]             = 100;
        gen_count[source]            = TWO_ENDS_TRACKER;
        gen_mode[source]             = GEN_RANDOM;
        waited = 0;
        while ((gen_count[source] != 0 || host_valid_q[source] || model.pending[source].size() != 0) && waited < 400) begin
            @(posedge clk);
            waited++;
        end
        gen_target_pct[source] = 0;

        // Held set: decode, then both capture slots
        offer_request(source, first_extent, 0, 1, 16 * rng.below(128), what);
        offer_request(source, second_extent, 0, 1, 16 * rng.below(128), what);
        offer_request(source, first_extent, 0, 0, 16 * rng.below(128), what);
        gen_mode[source]  = GEN_OFF;
        gen_count[source] = -1;
        wait_cycles(8);
        if (model.pending[source].size() != TWO_ENDS_HELD || model.outstanding[source] != TWO_ENDS_TRACKER) begin
            model.fail($sformatf("%s: %0d requests inside and %0d writes in flight, expected %0d and %0d",
                                 what, model.pending[source].size(), model.outstanding[source], TWO_ENDS_HELD,
                                 TWO_ENDS_TRACKER));
        end
    endtask

    task automatic review_held_two_ends();
        logic [31:0] value;
        int          previous_log2;
        int          gap;
        int          attempt;
        int          first_extent;
        int          second_extent;
        int          first_destination;
        int          cold;
        longint      lowest;
        longint      highest;
        longint      extra;
        int          reads_before;
        int          relocated_before;
        int          waited;
        int          misses;
        int          margin;
        bit          reached;
        longint      enable_edge;
        string       what;
        previous_log2 = model.extent_log2;
        fresh_counters("requests held over two ENDs");
        for (int c = 0; c < CHANNELS; c++) gen_mode[c] = GEN_OFF;
        set_extent_log2(0);
        ring_write(NODE_TOP, T_DETECT_INTERVAL, 0);
        ring_write(NODE_TOP, T_DETECT_THRESHOLD, 10);
        auto_move = 1;
        gap       = TWO_ENDS_GAP;
        attempt   = 0;

        for (int source = 0; source < CHANNELS; source++) begin
            second_extent = 400 + source;

            // The detector's destination is the coldest channel, lower
            // channel on a tie. Reads to a fourth extent, then the preload
            // of the second extent, make the source the hottest channel with
            // a spread above the preload, which stays the hottest count.
            cold    = -1;
            lowest  = 0;
            highest = 0;
            for (int c = 0; c < CHANNELS; c++) begin
                if (c != source && (cold < 0 || model.total(c) < lowest)) begin
                    cold   = c;
                    lowest = model.total(c);
                end
                if (c != source && model.total(c) > highest) highest = model.total(c);
            end
            first_destination = (source + 4) % CHANNELS;
            if (first_destination == cold) first_destination = (source + 5) % CHANNELS;
            extra = lowest;
            if (highest - TWO_ENDS_PRELOAD - TWO_ENDS_TRACKER + 8 > extra) extra = highest - TWO_ENDS_PRELOAD - TWO_ENDS_TRACKER + 8;
            if (extra >= TWO_ENDS_PRELOAD) begin
                model.fail($sformatf("requests held over two ENDs, slice %0d: %0d reads needed to make it the hottest channel",
                                     source, extra));
            end
            if (extra > 0) counting_requests(source, 2, 450 + source, int'(extra));
            counting_requests(source, 1, second_extent, TWO_ENDS_PRELOAD);
            ring_write(cold, S_SPARE, {15'd0, 1'b1, 6'd0, 10'(1020 - source)});

            reached = 0;
            misses  = 0;
            while (!reached && misses < TWO_ENDS_TRIES) begin
                what          = $sformatf("requests held over two ENDs, slice %0d, gap %0d", source, gap);
                first_extent  = 500 + attempt;
                start_move(source, first_destination, first_extent, 700 + attempt);
                wait_copied(4000, what);
                wait_top_status(3, 1, 20, what, value);
                check_complete_total(what);
                model.check_move_complete();

                fork
                    ring_write(NODE_TOP, T_CONTROL, 32'h1);
                    fill_tracker_and_hold(source, first_extent, second_extent, 600 + attempt, what);
                join
                attempt++;

                // First MOVE_ACK a set number of ring cycles after the enable.
                // The port is low until the response, so that the second
                // move's stripe read leaves after the model has ended the first.
                enable_edge = ring_sent_edge;
                if (ring_edges >= enable_edge + gap - 1) begin
                    model.fail($sformatf("%s: the held requests were in place only %0d ring cycles after the enable",
                                         what, ring_edges - enable_edge));
                end
                wait (ring_edges >= enable_edge + gap - 1);
                chan_ready_pct[source] = 0;
                reads_before = stripe_read_count[source];
                force_sequencer_ready(1);
                acknowledge_move(what, 0);
                chan_ready_pct[source] = 100;
                gen_avoid[first_destination] = -1;
                waited = 0;
                while (stripe_read_count[source] == reads_before && waited < 64) begin
                    @(posedge clk);
                    waited++;
                end
                reached = stripe_read_count[source] != reads_before && model.move_active
                          && model.source == source && model.source_extent == second_extent;
                force_sequencer_ready(0);

                if (!reached) begin
                    ring_write(NODE_TOP, T_CONTROL, 32'h0);
                    host_cpl_held[source] = 0;
                    wait_slice_empty(source, 1200, what);
                    if (model.move_active) begin
                        model.fail($sformatf("%s: a move of slice %0d extent %0d started after the miss", what,
                                             model.source, model.source_extent));
                        break;
                    end
                    $display("%s: no second move within 64 cycles of the MOVE_ACK response", what);
                    misses++;
                    gap++;
                    continue;
                end

                // Second move, acknowledged as soon as it is complete
                wait_copied(4000, what);
                wait_cycles(8);
                model.check_move_complete();
                relocated_before = model.relocated_after_end;
                acknowledge_move(what, 0);
                margin = cpl_due[source].size() != 0 ? CPL_DUE_MAX - (cycle - cpl_issue[source][0]) : 0;
                if (model.pending[source].size() != TWO_ENDS_HELD || model.outstanding[source] != TWO_ENDS_TRACKER) begin
                    model.fail($sformatf("%s: %0d requests inside and %0d writes in flight at the second MOVE_ACK response",
                                         what, model.pending[source].size(), model.outstanding[source]));
                end
                ring_write(NODE_TOP, T_CONTROL, 32'h0);
                host_cpl_held[source] = 0;
                wait_slice_empty(source, 1200, what);
                if (model.relocated_after_end - relocated_before != TWO_ENDS_HELD) begin
                    model.fail($sformatf("%s: %0d of %0d held requests left for the new location of their own move",
                                         what, model.relocated_after_end - relocated_before, TWO_ENDS_HELD));
                end
                check_complete_total(what);
                $display("%s: second move to channel %0d after %0d misses, response %0d cycles before the first completion was due, %0d held requests relocated",
                         what, model.destination, misses, margin, model.relocated_after_end - relocated_before);
            end
            if (!reached) begin
                model.fail($sformatf("requests held over two ENDs, slice %0d: no second move reached the source in %0d tries",
                                     source, TWO_ENDS_TRIES));
            end
        end

        auto_move = 0;
        for (int c = 0; c < CHANNELS; c++) host_cpl_held[c] = 0;
        drain(3000, "requests held over two ENDs");
        set_extent_log2(previous_log2);
        all_generators(GEN_RANDOM, 50, 30);
    endtask

    // Host writes of an ended move held at its source while the next move
    // copies their new location onward. The writes land only when their
    // completions return, which is the latest that the fabric allows, so
    // a stripe read of the next move must wait for them, or they must
    // follow the stripe to its new owner.
    localparam int ONWARD_HELD    = 4;
    localparam int ONWARD_RELEASE = 300;
    localparam int ONWARD_LIMIT   = 3000;

    task automatic onward_first_move(input int source, input int destination, input int source_extent,
                                     input int destination_extent, input string what);
        logic [31:0] value;
        start_move(source, destination, source_extent, destination_extent);
        wait_copied(4000, what);
        wait_top_status(3, 1, 20, what, value);
        check_complete_total(what);
        model.check_move_complete();
    endtask

    // Reads first, so that single ready edges can let them out ahead of
    // the writes
    task automatic onward_hold(input int source, input bit [44:0] reads[2], input bit [44:0] writes[2],
                               input string what);
        longint mask;
        mask = (longint'(1) << model.extent_log2) - 1;
        chan_ready_pct[source] = 0;
        wait_cycles(2);
        for (int k = 0; k < 4; k++) begin
            bit [44:0] address;
            address = k < 2 ? reads[k] : writes[k - 2];
            offer_request(source, int'(longint'(address[44:11]) >> model.extent_log2), int'(longint'(address[44:11]) & mask),
                          k >= 2, int'(address[10:0]), what);
        end
        wait_cycles(8);
        if (model.pending[source].size() != ONWARD_HELD) begin
            model.fail($sformatf("%s: %0d of %0d requests inside slice %0d with its port held low",
                                 what, model.pending[source].size(), ONWARD_HELD, source));
        end
        if (model.pending[source].size() != 0 && model.pending[source][0].accept_cycle <= model.last_copy_cycle + POINTER_SLACK) begin
            model.fail($sformatf("%s: requests taken only %0d cycles after the last stripe write completion",
                                 what, model.pending[source][0].accept_cycle - model.last_copy_cycle));
        end
    endtask

    // Each held write must be found at the stripe's last owner
    task automatic onward_check_writes(input int source, input bit [44:0] writes[2], input string what);
        location_t last;
        landing_t  mark;
        longint    index;
        longint    owner_stripe;
        foreach (writes[k]) begin
            index        = longint'(writes[k][44:11]) & ((longint'(1) << model.extent_log2) - 1);
            owner_stripe = (longint'(model.destination_extent) << model.extent_log2) | index;
            if (!model.landed.exists(longint'(writes[k]))) begin
                model.fail($sformatf("%s: write to %h taken at slice %0d never landed", what, writes[k], source));
                continue;
            end
            mark = model.landed[longint'(writes[k])];
            last = model.location(model.destination, owner_stripe);
            $display("%s: write to %h left at cycle %0d, landed at channel %0d address %h at cycle %0d, stripe %0d read at cycle %0d",
                     what, writes[k], mark.issue_cycle, mark.channel, {34'(mark.stripe), writes[k][10:0]}, mark.cycle,
                     index, model.read_cycle[index]);
            if (last.tag != mark.tag) begin
                model.fail($sformatf("%s: write to %h taken at slice %0d is missing at channel %0d address %h, which holds the data from before it (lost write)",
                                     what, writes[k], source, model.destination, {34'(owner_stripe), writes[k][10:0]}));
            end
        end
    endtask

    // Move 6/304 to 5/399, then 5/399 to 1/0 with two writes of the first
    // move still held at slice 6. Single ready edges let the two reads
    // out first. The port opens once the onward move is copied, or when
    // it has read no stripe 300 cycles after the request's response.
    task automatic review_onward_held_writes();
        bit [44:0]   reads[2]  = '{45'h1304df, 45'h130a20};
        bit [44:0]   writes[2] = '{45'h1306c8, 45'h130df7};
        logic [31:0] value;
        int          previous_log2;
        int          reads_before;
        int          waited;
        longint      response_cycle;
        string       what;
        what          = "onward held writes";
        previous_log2 = model.extent_log2;
        fresh_counters(what);
        for (int c = 0; c < CHANNELS; c++) gen_mode[c] = GEN_OFF;
        set_extent_log2(1);
        model.land_at_completion = 1;

        onward_first_move(6, 5, 304, 399, what);
        onward_hold(6, reads, writes, what);
        model.check_move_complete();
        acknowledge_move(what, 0);
        gen_avoid[5] = -1;

        // Reads out on single edges
        waited = 0;
        while (model.pending[6].size() > 2 && waited < 400) begin
            chan_ready_pulse[6] = 1;
            wait_cycles(8);
            waited += 8;
        end
        if (model.pending[6].size() != 2) begin
            model.fail($sformatf("%s: %0d requests inside slice 6 after the single edges, expected the 2 writes",
                                 what, model.pending[6].size()));
        end
        ring_read(6, S_STATUS, value);
        $display("%s: slice 6 STATUS %h with the writes held", what, value);

        // Onward move
        reads_before = stripe_read_count[5];
        start_move(5, 1, 399, 0, 0);
        response_cycle = cycle;
        waited = 0;
        while (!model.move_copied() && waited < ONWARD_LIMIT
               && !(waited >= ONWARD_RELEASE && stripe_read_count[5] == reads_before)) begin
            @(posedge clk);
            waited++;
        end
        chan_ready_pct[6] = 100;
        $display("%s: slice 6 released %0d cycles after the MOVE_REQUEST response, %0d stripes of the onward move copied",
                 what, cycle - response_cycle, model.writes_done);

        wait_slice_empty(6, 1200, what);
        wait_copied(ONWARD_LIMIT, what);
        if (model.move_copied()) onward_check_writes(6, writes, what);
        model.land_at_completion = 0;
        finish_move(what);
        counting_check(what);
        set_extent_log2(previous_log2);
        all_generators(GEN_RANDOM, 50, 30);
    endtask

    // Move 3/471 to 0/382, two reads and two writes held at slice 3 over
    // MOVE_ACK and the request of 0/382 to 6/421, and the port opened 20
    // cycles after that response. A write that has left its slice may
    // still be in the fabric when the onward stripe read leaves.
    task automatic review_onward_short_hold();
        bit [44:0]   reads[2];
        bit [44:0]   writes[2];
        int          previous_log2;
        longint      response_cycle;
        string       what;
        what          = "onward short hold";
        previous_log2 = model.extent_log2;
        fresh_counters(what);
        for (int c = 0; c < CHANNELS; c++) gen_mode[c] = GEN_OFF;
        set_extent_log2(1);
        model.land_at_completion = 1;
        for (int k = 0; k < 2; k++) begin
            reads[k]  = stripe_address(471, k, 16 * rng.below(128));
            writes[k] = stripe_address(471, k, 16 * rng.below(128));
        end

        onward_first_move(3, 0, 471, 382, what);
        onward_hold(3, reads, writes, what);
        model.check_move_complete();
        acknowledge_move(what, 0);
        gen_avoid[0] = -1;
        start_move(0, 6, 382, 421, 0);
        response_cycle = cycle;
        wait_cycles(20);
        chan_ready_pct[3] = 100;

        wait_slice_empty(3, 1200, what);
        wait_copied(ONWARD_LIMIT, what);
        $display("%s: onward move copied %0d cycles after the MOVE_REQUEST response", what, cycle - response_cycle);
        if (model.move_copied()) onward_check_writes(3, writes, what);
        model.land_at_completion = 0;
        finish_move(what);
        counting_check(what);
        set_extent_log2(previous_log2);
        all_generators(GEN_RANDOM, 50, 30);
    endtask

    task automatic run_review();
        int errors_before;
        if (!$value$plusargs("case=%s", review_only)) review_only = "";
        wait_cycles(2);
        if (review_selected("unfrozen_loss")) begin
            errors_before = model.errors;
            review_unfrozen_loss();
            review_verdict("power loss without a freeze", errors_before);
        end
        if (review_selected("ack_off")) begin
            errors_before = model.errors;
            review_ack_off();
            review_verdict("MOVE_ACK while the region is off", errors_before);
        end
        if (review_selected("spare_reuse")) begin
            errors_before = model.errors;
            review_spare_reuse();
            review_verdict("used spare never proposed again", errors_before);
        end
        if (review_selected("empty_source")) begin
            errors_before = model.errors;
            review_empty_source();
            review_verdict("emptied source extent never proposed", errors_before);
        end
        if (review_selected("bist_race")) begin
            errors_before = model.errors;
            review_bist_race();
            review_verdict("BIST request and move start together", errors_before);
        end
        if (review_selected("reset_procedure")) begin
            errors_before = model.errors;
            review_reset_procedure();
            review_verdict("core reset procedure", errors_before);
        end
        if (review_selected("old_completions")) begin
            errors_before = model.errors;
            review_stale_completions();
            review_verdict("completions from before a core reset", errors_before);
        end
        if (review_selected("stalled_next_move")) begin
            errors_before = model.errors;
            review_stalled_next_move();
            review_verdict("requests held over the next move", errors_before);
        end
        if (review_selected("stalled_ack")) begin
            errors_before = model.errors;
            review_stalled_ack();
            review_verdict("requests held over MOVE_ACK", errors_before);
        end
        if (slice_inputs_selected("retire_next_lock")) begin
            errors_before = model.errors;
            review_retire_next_lock();
            review_verdict("requests of the next move taken before END", errors_before);
        end
        if (slice_inputs_selected("retire_second_end")) begin
            errors_before = model.errors;
            review_retire_next_lock(1);
            review_verdict("second END while requests of the first retire", errors_before);
        end
        if (slice_inputs_selected("retire_second_end_ready")) begin
            errors_before = model.errors;
            review_retire_next_lock(1, 1);
            review_verdict("slice_ready low while requests of an ended move wait", errors_before);
        end
        if (review_selected("ready_after_landing")) begin
            errors_before = model.errors;
            review_ready_after_landing();
            review_verdict("slice_ready held until writes to the new location land", errors_before);
        end
        if (slice_inputs_selected("held_two_ends")) begin
            errors_before = model.errors;
            review_held_two_ends();
            review_verdict("requests of two moves held over the second END", errors_before);
        end
        if (review_selected("onward_held_writes")) begin
            errors_before = model.errors;
            review_onward_held_writes();
            review_verdict("writes held over the onward move", errors_before);
        end
        if (review_selected("onward_short_hold")) begin
            errors_before = model.errors;
            review_onward_short_hold();
            review_verdict("writes in the fabric at the onward move", errors_before);
        end
    endtask

    // ------------------------------------------------------------------
    // Watchdog and verdict
    // ------------------------------------------------------------------

    task automatic finish_run();
        if (model.errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", model.errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    initial begin
        if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 400.0;
        #(watchdog_us * 1000.0);
        model.fail($sformatf("watchdog: run %s not finished after %0.1f us", test_name, watchdog_us));
        finish_run();
    end

    // ------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------

    initial begin
        rst_n          = 1'b0;
        ring_rst_n     = 1'b0;
        pwr_good       = 1'b1;
        test_mode      = 1'b0;
        scan_en        = 1'b0;
        scan_in        = '0;
        ring_in_valid  = 1'b0;
        ring_in_data   = '0;
        host_req_valid = '0;
        host_req_data  = '0;
        chan_req_ready = '1;
        chan_cpl_valid = '0;
        chan_cpl_data  = '0;
        copy_rd_valid  = '0;
        copy_rd_data   = '0;
        copy_wr_ready  = '1;

        // Both resets at their minimum length from the power-on state
        #(20.0);
        #(50.0);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        @(posedge clk);
        core_rise_cycle = cycle;
        core_reset_seen = 1;
        started         = 1;
        wait_ready(3000, "after power-on reset");
        $display("run %s seed %0d clk %0.3f ns ring_clk %0.3f ns phase %0.2f ns", test_name, seed,
                 clk_period, ring_period, ring_phase);

        // Held faults are armed by the bist runs alone
        if ($test$plusargs("bist_faults") && test_name != "bist" && test_name != "bist_faults") begin
            model.fail($sformatf("+bist_faults has no effect on run %s", test_name));
        end

        case (test_name)
            "workload":    run_workload();
            "hazards":     run_hazards();
            "power":       run_power();
            "bist":        run_bist();
            "bist_faults": run_bist_faults();
            "aligned":     run_aligned();
            "detector":    run_detector();
            "resets":      run_resets();
            "registers":   run_registers();
            "tracker":     run_tracker();
            "counters":    run_counters();
            "counting":    run_counting();
            "copystress":  run_copystress();
            "review":      run_review();
            default:       model.fail($sformatf("no run named %s", test_name));
        endcase

        // The counting cases may follow another run, since the bench is
        // held to twelve runs
        if (test_name != "counting" && $test$plusargs("counting")) run_counting();

        wait_cycles(20);
        $display("run %s: %0d cycles, %0d ring accesses, mean ring access %0.1f ring cycles", test_name, cycle,
                 ring_accesses, ring_accesses == 0 ? 0.0 : real'(ring_cycles_total) / real'(ring_accesses));
        finish_run();
    end

endmodule
