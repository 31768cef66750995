// ------------------------------------------------------------------
// rbl_ref_pkg.sv: transaction-level reference model of the rebalancer
// ------------------------------------------------------------------

package rbl_ref_pkg;

    // ------------------------------------------------------------------
    // Geometry and record fields
    // ------------------------------------------------------------------

    localparam int CHANNELS       = 8;
    localparam int HOSTS          = 8;
    localparam int EXTENTS        = 1024;
    localparam int BEATS          = 128;
    localparam int ENTRY_LIMIT    = 64;
    localparam int COUNTER_MAX    = 65535;
    localparam int CPL_LAT_MAX    = 1024;

    localparam int KIND_HOST_READ    = 0;
    localparam int KIND_HOST_WRITE   = 1;
    localparam int KIND_STRIPE_READ  = 2;
    localparam int KIND_STRIPE_WRITE = 3;

    // The specification gives no figure for the time from a stripe's write
    // completion to the steer stage using the advanced pointer. Requests
    // accepted this many cycles after the completion must see the new pointer.
    localparam longint POINTER_SLACK = 64;

    // ------------------------------------------------------------------
    // Planted SRAM faults
    // ------------------------------------------------------------------

    // Faults planted with +bist_faults act in the SRAM models only once the
    // bench sets this
    bit sram_faults_armed = 1'b0;

    // ------------------------------------------------------------------
    // Hashing of location contents
    // ------------------------------------------------------------------

    function automatic longint unsigned mix64(longint unsigned value);
        longint unsigned x;
        x = value + 64'h9E3779B97F4A7C15;
        x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
        x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
        return x ^ (x >> 31);
    endfunction

    function automatic longint unsigned location_key(int channel, longint unsigned stripe);
        return (longint'(channel) << 40) | stripe;
    endfunction

    // Content of a location after a given number of host writes to it
    function automatic longint unsigned content_tag(int channel, longint unsigned stripe, int version);
        return mix64(mix64(location_key(channel, stripe)) ^ longint'(version));
    endfunction

    function automatic logic [127:0] beat_data(longint unsigned tag, int beat);
        logic [127:0] data;
        data[63:0]   = mix64(tag ^ (longint'(beat) << 1));
        data[127:64] = mix64(tag ^ ((longint'(beat) << 1) | 1));
        return data;
    endfunction

    // ------------------------------------------------------------------
    // Pseudo-random source, the same in every simulator
    // ------------------------------------------------------------------

    class rbl_random;
        longint unsigned state;

        function new(longint unsigned seed);
            state = mix64(seed) | 1;
        endfunction

        function longint unsigned next();
            state = state ^ (state >> 12);
            state = state ^ (state << 25);
            state = state ^ (state >> 27);
            return state * 64'h2545F4914F6CDD1D;
        endfunction

        // Uniform in 0 to limit-1
        function int below(int limit);
            longint unsigned value;
            if (limit <= 1) return 0;
            value = next() >> 16;
            return int'(value % longint'(limit));
        endfunction

        function bit percent(int chance);
            return below(100) < chance;
        endfunction
    endclass

    // ------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------

    typedef struct {
        bit           write;
        bit [2:0]     host;
        bit [7:0]     tag;
        bit [44:0]    address;
        longint       accept_cycle;
        int           move_serial;
        int           move_index;
        bit           must_relocate;
    } host_request_t;

    typedef struct {
        bit           used;
        int           channel;
        longint       stripe;
        longint       issue_cycle;
        bit           landing;
        bit [44:0]    request_address;
    } tracked_write_t;

    typedef struct {
        int              channel;
        longint          stripe;
        longint          issue_cycle;
        longint          cycle;
        longint unsigned tag;
    } landing_t;

    typedef struct {
        int           version;
        longint unsigned tag;
    } location_t;

    typedef struct {
        bit           known;
        int           source;
        int           source_extent;
        int           destination;
        int           destination_extent;
        int           stripes;
    } move_record_t;

    function automatic bit [63:0] host_record(bit write, bit [2:0] host, bit [7:0] tag, bit [44:0] address);
        bit [63:0] record;
        record        = '0;
        record[63]    = write;
        record[62:60] = host;
        record[59:52] = tag;
        record[44:0]  = address;
        return record;
    endfunction

    // ------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------

    class rbl_ref_model;

        // Error reporting
        int              errors;
        int              error_limit;
        longint          cycle;

        // Geometry
        int              extent_log2;

        // Move state as seen from the ports
        bit              move_active;
        bit              move_known_destination;
        int              source;
        int              destination;
        int              source_extent;
        int              destination_extent;
        int              stripes;
        longint          move_begin_cycle;
        longint          power_loss_cycle;
        longint          power_return_cycle;
        longint          gap_start[$];
        longint          gap_end[$];
        bit              end_pending;

        bit              read_issued[];
        longint          read_cycle[];
        longint unsigned read_tag[];
        int              read_count[];
        bit              copy_done[];
        longint          copy_done_cycle[];
        longint unsigned latest_tag[];
        longint          last_old_write[];
        longint          first_held_write[];
        longint          last_old_completion[];
        int              held_writes;
        int              waited_reads;
        int              new_requests;
        int              next_read;
        int              next_write;
        int              reads_issued;
        int              writes_done;

        // Moves by number, for requests that leave after their move ended
        int              move_serial = 0;
        move_record_t    move_history[int];
        longint          ack_written[int];
        int              relocated_after_end = 0;

        // Last move that ended, with its stripe reads
        bit              ended_known = 0;
        int              ended_serial;
        longint          ended_cycle;
        int              ended_source;
        int              ended_extent;
        bit              ended_destination_known;
        int              ended_destination;
        int              ended_destination_extent;
        int              ended_log2;
        longint          ended_loss_cycle;
        longint          ended_read_cycle[];

        // Host writes that land only at their completion, and where each
        // landed, by the address taken at the host port
        bit              land_at_completion = 0;
        landing_t        landed[longint];

        // Source extent accesses that may follow the extent's clear
        longint          last_copy_cycle;
        int              late_host[$];
        longint          late_cycle[$];

        // Channel memory
        location_t       memory[longint unsigned];

        // Per slice state
        host_request_t   pending[CHANNELS][$];
        tracked_write_t  tracked[CHANNELS][ENTRY_LIMIT];
        int              outstanding[CHANNELS];
        int              max_outstanding[CHANNELS];
        int              highest_new_stripe[CHANNELS];
        longint          accepted[CHANNELS];
        longint          left[CHANNELS];
        longint          latency_sum[CHANNELS];
        int              latency_max[CHANNELS];
        bit              check_latency;
        bit              trace;

        // Stripe writes in progress on copy_wr, per destination slice
        int              write_stripe[CHANNELS][$];
        int              write_entry[CHANNELS][$];
        longint          write_command_cycle[CHANNELS][$];
        int              write_beats[CHANNELS];
        int              buffers_in_flight[CHANNELS][$];

        // Counters
        int              counts[CHANNELS][HOSTS * EXTENTS];

        // SPARE registers as written, and their valid bits at a move start
        int              spare_extent[CHANNELS];
        bit              spare_valid[CHANNELS];
        bit              spare_valid_at_start[CHANNELS];

        // Extent that COMPLETE cleared at each slice, while no request to it
        // may have been counted since; -1 for none
        int              empty_extent[CHANNELS];

        // Core resets seen; a completion carries the count of its request
        int              reset_epoch;

        // Bound on the time a source request spends inside the slice
        int              latency_limit;
        int              latency_channel;
        longint          latency_from;
        longint          latency_until;

        function new();
            errors             = 0;
            error_limit        = 40;
            cycle              = 0;
            extent_log2        = 24;
            move_active        = 0;
            power_loss_cycle   = -1;
            power_return_cycle = -1;
            check_latency      = 0;
            trace              = 0;
            reset_epoch        = 0;
            latency_limit      = 0;
            latency_channel    = -1;
            foreach (outstanding[c]) begin
                outstanding[c]          = 0;
                max_outstanding[c]      = 0;
                highest_new_stripe[c]   = -1;
                accepted[c]             = 0;
                left[c]                 = 0;
                latency_sum[c]          = 0;
                latency_max[c]          = 0;
                write_beats[c]          = 0;
                spare_extent[c]         = 0;
                spare_valid[c]          = 0;
                spare_valid_at_start[c] = 0;
                empty_extent[c]         = -1;
            end
            clear_counts();
        endfunction

        function void fail(string message);
            errors++;
            if (errors <= error_limit) begin
                $display("ERROR cycle %0d: %s", cycle, message);
            end
        endfunction

        // ----------------------------------------------------------------
        // Addresses
        // ----------------------------------------------------------------

        function longint stripe_of(bit [44:0] address);
            return longint'(address[44:11]);
        endfunction

        function int extent_of(longint stripe);
            return int'((stripe >> extent_log2) & 1023);
        endfunction

        function longint old_stripe(int index);
            return (longint'(source_extent) << extent_log2) | index;
        endfunction

        function longint new_stripe(int index);
            return (longint'(destination_extent) << extent_log2) | index;
        endfunction

        // Index of a stripe in the source extent, else -1
        function int source_index(int channel, longint stripe);
            if (!move_active || channel != source) return -1;
            if ((stripe >> extent_log2) != longint'(source_extent)) return -1;
            return int'(stripe & ((longint'(1) << extent_log2) - 1));
        endfunction

        function int destination_index(int channel, longint stripe);
            if (!move_active || !move_known_destination || channel != destination) return -1;
            if ((stripe >> extent_log2) != longint'(destination_extent)) return -1;
            return int'(stripe & ((longint'(1) << extent_log2) - 1));
        endfunction

        function location_t location(int channel, longint stripe);
            longint unsigned key;
            location_t       fresh;
            key = location_key(channel, stripe);
            if (!memory.exists(key)) begin
                fresh.version = 0;
                fresh.tag     = content_tag(channel, stripe, 0);
                memory[key]   = fresh;
            end
            return memory[key];
        endfunction

        function void store(int channel, longint stripe, location_t value);
            memory[location_key(channel, stripe)] = value;
        endfunction

        // ----------------------------------------------------------------
        // Move state
        // ----------------------------------------------------------------

        function void begin_move(int move_source, int move_destination, int move_source_extent,
                                 int move_destination_extent, bit destination_known);
            if (move_active) fail("a move began while another was active");
            remember_move();
            move_active            = 1;
            move_known_destination = destination_known;
            source                 = move_source;
            destination            = move_destination;
            source_extent          = move_source_extent;
            destination_extent     = move_destination_extent;
            stripes                = 1 << extent_log2;
            move_begin_cycle       = cycle;
            end_pending            = 0;
            read_issued            = new[stripes];
            read_cycle             = new[stripes];
            read_tag               = new[stripes];
            read_count             = new[stripes];
            copy_done              = new[stripes];
            copy_done_cycle        = new[stripes];
            latest_tag             = new[stripes];
            last_old_write         = new[stripes];
            first_held_write       = new[stripes];
            last_old_completion    = new[stripes];
            held_writes            = 0;
            waited_reads           = 0;
            new_requests           = 0;
            for (int index = 0; index < stripes; index++) begin
                location_t old;
                old                    = location(source, old_stripe(index));
                read_issued[index]     = 0;
                read_cycle[index]      = -1;
                read_count[index]      = 0;
                copy_done[index]       = 0;
                copy_done_cycle[index] = -1;
                latest_tag[index]      = old.tag;
                last_old_write[index]      = -1;
                first_held_write[index]    = -1;
                last_old_completion[index] = -1;
            end
            next_read    = 0;
            next_write   = 0;
            reads_issued = 0;
            writes_done  = 0;

            last_copy_cycle = -1;
            late_host.delete();
            late_cycle.delete();

            // A request to the extent that is still inside the source counts
            // when it reaches decode, which can be after COMPLETE's clear
            foreach (pending[move_source][i]) begin
                if (extent_of(stripe_of(pending[move_source][i].address)) == move_source_extent) begin
                    late_host.push_back(pending[move_source][i].host);
                    late_cycle.push_back(pending[move_source][i].accept_cycle);
                end
            end
            foreach (highest_new_stripe[c]) highest_new_stripe[c] = -1;

            // A descriptor naming a slice's spare clears its valid bit
            foreach (spare_valid[c]) spare_valid_at_start[c] = spare_valid[c];
            if (destination_known) spare_taken(move_destination, move_destination_extent);
            else detector_source_seen(move_source, move_source_extent);
        endfunction

        // ----------------------------------------------------------------
        // Spare extents
        // ----------------------------------------------------------------

        function void spare_written(int channel, bit [31:0] value);
            spare_extent[channel] = value[9:0];
            spare_valid[channel]  = value[16];
        endfunction

        function void spare_taken(int channel, int extent);
            if (spare_extent[channel] == extent) spare_valid[channel] = 0;
        endfunction

        // A move that the detector proposed must name a spare that was
        // valid when the move started
        function void detector_destination_seen();
            if (!spare_valid_at_start[destination] || spare_extent[destination] != destination_extent) begin
                fail($sformatf("detector move to channel %0d extent %0d, whose SPARE (extent %0d, valid %0d at the start) does not offer it",
                               destination, destination_extent, spare_extent[destination],
                               spare_valid_at_start[destination]));
            end
            spare_taken(destination, destination_extent);
        endfunction

        // An extent that COMPLETE emptied has a hottest count of 0 until a
        // request names it again, so the detector must not propose it
        function void detector_source_seen(int channel, int extent);
            if (empty_extent[channel] == extent) begin
                fail($sformatf("detector move of channel %0d extent %0d, which COMPLETE emptied and no request has named since",
                               channel, extent));
            end
        endfunction

        // After the last stripe the new location must hold the newest data
        function void check_move_complete();
            if (!move_active) begin
                fail("move completion checked with no move active");
                return;
            end
            for (int index = 0; index < stripes; index++) begin
                location_t copy;
                if (!copy_done[index]) begin
                    fail($sformatf("stripe %0d of the move was never written", index));
                    continue;
                end
                copy = location(destination, new_stripe(index));
                if (copy.tag != latest_tag[index]) begin
                    fail($sformatf("stripe %0d: new location does not hold the last host write (lost write)", index));
                end
            end
        endfunction

        function void remember_move();
            move_record_t finished;
            if (move_serial > 0) begin
                finished.known              = move_known_destination;
                finished.source             = source;
                finished.source_extent      = source_extent;
                finished.destination        = destination;
                finished.destination_extent = destination_extent;
                finished.stripes            = stripes;
                move_history[move_serial]   = finished;
            end
            move_serial++;
        endfunction

        function move_record_t move_of(int serial);
            move_record_t current;
            if (serial != move_serial) begin
                if (move_history.exists(serial)) return move_history[serial];
                current.known = 0;
                return current;
            end
            current.known              = move_known_destination;
            current.source             = source;
            current.source_extent      = source_extent;
            current.destination        = destination;
            current.destination_extent = destination_extent;
            current.stripes            = stripes;
            return current;
        endfunction

        // Taken when the MOVE_ACK packet is sent; the last one of a move is
        // the one that ended it
        function void acknowledge_written(longint when);
            if (move_active) ack_written[move_serial] = when;
        endfunction

        function void end_move();
            if (move_active) begin
                ended_known              = 1;
                ended_serial             = move_serial;
                ended_cycle              = cycle;
                ended_source             = source;
                ended_extent             = source_extent;
                ended_destination_known  = move_known_destination;
                ended_destination        = destination;
                ended_destination_extent = destination_extent;
                ended_log2               = extent_log2;
                ended_loss_cycle         = power_loss_cycle;
                ended_read_cycle         = new[stripes];
                for (int index = 0; index < stripes; index++) begin
                    ended_read_cycle[index] = read_issued[index] ? read_cycle[index] : -1;
                end
            end
            move_active = 0;
            end_pending = 0;
            foreach (highest_new_stripe[c]) highest_new_stripe[c] = -1;
        endfunction

        function bit move_copied();
            return move_active && writes_done == stripes;
        endfunction

        function void power_lost();
            power_loss_cycle   = cycle;
            power_return_cycle = longint'(1) << 60;
            gap_start.push_back(cycle);
            gap_end.push_back(power_return_cycle);
        endfunction

        function void power_returned();
            power_return_cycle = cycle;
            gap_end[gap_end.size() - 1] = cycle;
        endfunction

        // A stripe completed this far from every loss of region power must
        // have moved the pointer; one nearer may have lost its event.
        function bit pointer_must_advance(longint completed);
            foreach (gap_start[i]) begin
                if (completed + POINTER_SLACK >= gap_start[i] && completed <= gap_end[i] + POINTER_SLACK) return 0;
            end
            return 1;
        endfunction

        // A core reset drops every request inside the slices
        function void core_reset();
            foreach (pending[c]) pending[c].delete();
            foreach (tracked[c, e]) tracked[c][e].used = 0;
            foreach (outstanding[c]) outstanding[c] = 0;
            foreach (write_stripe[c]) begin
                buffers_in_flight[c].delete();
                write_stripe[c].delete();
                write_entry[c].delete();
                write_command_cycle[c].delete();
                write_beats[c] = 0;
            end
            if (move_active) end_move();
            extent_log2 = 24;
            clear_counts();
            foreach (spare_valid[c]) begin
                spare_extent[c] = 0;
                spare_valid[c]  = 0;
            end
            foreach (empty_extent[c]) empty_extent[c] = -1;
            reset_epoch++;
        endfunction

        // ----------------------------------------------------------------
        // Counters
        // ----------------------------------------------------------------

        function void clear_counts();
            foreach (counts[c, i]) counts[c][i] = 0;
        endfunction

        function void clear_slice_counts(int channel);
            for (int i = 0; i < HOSTS * EXTENTS; i++) counts[channel][i] = 0;
        endfunction

        function void clear_extent_counts(int channel, int extent);
            for (int host = 0; host < HOSTS; host++) counts[channel][extent * HOSTS + host] = 0;
        endfunction

        function int counter(int channel, int host, int extent);
            return counts[channel][extent * HOSTS + host];
        endfunction

        function longint total(int channel);
            longint sum;
            sum = 0;
            for (int i = 0; i < HOSTS * EXTENTS; i++) sum += counts[channel][i];
            return sum;
        endfunction

        function longint extent_sum(int channel, int extent);
            longint sum;
            sum = 0;
            for (int host = 0; host < HOSTS; host++) sum += counts[channel][extent * HOSTS + host];
            return sum;
        endfunction

        function void halve(int channel);
            for (int i = 0; i < HOSTS * EXTENTS; i++) counts[channel][i] = counts[channel][i] / 2;
        endfunction

        // ----------------------------------------------------------------
        // Host port
        // ----------------------------------------------------------------

        function void host_accepted(int channel, bit [63:0] record, longint when);
            host_request_t request;
            int            index;
            int            move_index;
            request.write        = record[63];
            request.host         = record[62:60];
            request.tag          = record[59:52];
            request.address      = record[44:0];
            request.accept_cycle = when;

            // A request to a stripe whose copy the source has certainly seen
            // belongs to the move's new location, even if it leaves after END
            request.move_serial   = -1;
            request.move_index    = -1;
            request.must_relocate = 0;
            move_index = source_index(channel, stripe_of(request.address));
            if (move_index >= 0) begin
                request.move_serial   = move_serial;
                request.move_index    = move_index;
                request.must_relocate = copy_done[move_index] && pointer_must_advance(copy_done_cycle[move_index])
                                        && when > copy_done_cycle[move_index] + POINTER_SLACK;
            end
            pending[channel].push_back(request);
            accepted[channel]++;
            index = extent_of(stripe_of(request.address)) * HOSTS + request.host;
            if (counts[channel][index] < COUNTER_MAX) counts[channel][index]++;
            if (extent_of(stripe_of(request.address)) == empty_extent[channel]) empty_extent[channel] = -1;
            if (move_active && channel == source && extent_of(stripe_of(request.address)) == source_extent
                && last_copy_cycle >= 0) begin
                late_host.push_back(request.host);
                late_cycle.push_back(when);
            end
        endfunction

        // COMPLETE clears the source extent's counters at the source some
        // cycles after the last stripe write completion. Accesses still in
        // the slice at that completion, and those accepted after it, may fall
        // on either side of the clear, so TOTAL must lie between keeping none
        // of them and keeping all of them. Every one accepted long after the
        // completion must be kept.
        function void complete_total_range(output longint low, output longint high);
            longint base;
            base = total(source) - extent_sum(source, source_extent);
            low  = base;
            high = base + late_host.size();
            foreach (late_cycle[i]) begin
                if (late_cycle[i] > last_copy_cycle + 200) low++;
            end
        endfunction

        // Takes the TOTAL read after the clear: the last accesses of the
        // late list are the ones kept
        function void complete_total_seen(longint value);
            longint base;
            int     kept;
            base = total(source) - extent_sum(source, source_extent);
            kept = int'(value - base);
            clear_extent_counts(source, source_extent);
            for (int i = late_host.size() - kept; i < late_host.size(); i++) begin
                if (i >= 0) counts[source][source_extent * HOSTS + late_host[i]]++;
            end
            empty_extent[source] = kept > 0 ? -1 : source_extent;
            late_host.delete();
            late_cycle.delete();
        endfunction

        // ----------------------------------------------------------------
        // Channel port
        // ----------------------------------------------------------------

        // Checks one transfer on chan_req of a slice; returns the tag that a
        // stripe read must return, else 0.
        function longint unsigned channel_request(int channel, bit [63:0] record, bit [15:0] side);
            int kind;
            kind = side[4:3];
            if (side[15:11] != 0) fail($sformatf("slice %0d: sideband zero bits set (%h)", channel, side));
            if (record[51:45] != 0) fail($sformatf("slice %0d: record zero bits set (%h)", channel, record));
            if (kind == KIND_HOST_READ || kind == KIND_HOST_WRITE) begin
                host_request(channel, record, side);
                return 0;
            end
            if (record[62:52] != 0) fail($sformatf("slice %0d: stripe command with host or tag set", channel));
            if (record[10:0] != 0) fail($sformatf("slice %0d: stripe command address not stripe aligned", channel));
            if (kind == KIND_STRIPE_READ) return stripe_read(channel, record, side);
            stripe_write(channel, record, side);
            return 0;
        endfunction

        function void host_request(int channel, bit [63:0] record, bit [15:0] side);
            host_request_t request;
            int            kind;
            int            target;
            int            entry;
            bit            landing;
            longint        stripe;
            longint        target_stripe;
            int            index;
            bit [44:0]     new_address;
            bit            went_new;
            int            latency;

            kind   = side[4:3];
            target = side[2:0];
            entry  = side[10:5];
            if (pending[channel].size() == 0) begin
                fail($sformatf("slice %0d: host request %h left with none accepted", channel, record));
                return;
            end
            request = pending[channel].pop_front();
            left[channel]++;
            latency = int'(cycle - request.accept_cycle);
            latency_sum[channel] += latency;
            if (latency > latency_max[channel]) latency_max[channel] = latency;
            if (check_latency && latency != 4) begin
                fail($sformatf("slice %0d: request latency %0d cycles, not 4", channel, latency));
            end
            if (latency_limit > 0 && channel == latency_channel && request.accept_cycle >= latency_from
                && request.accept_cycle <= latency_until && latency > latency_limit) begin
                fail($sformatf("slice %0d: request to %h accepted at cycle %0d waited %0d cycles in the slice, more than %0d",
                               channel, request.address, request.accept_cycle, latency, latency_limit));
            end

            // Record fields other than the address leave unchanged
            if (record[63] != request.write || record[62:60] != request.host || record[59:52] != request.tag) begin
                fail($sformatf("slice %0d: request %h left out of order or changed (expected write %0d host %0d tag %h)",
                               channel, record, request.write, request.host, request.tag));
                return;
            end
            if (kind != (request.write ? KIND_HOST_WRITE : KIND_HOST_READ)) begin
                fail($sformatf("slice %0d: host request with kind %0d", channel, kind));
            end
            if (record[10:0] != request.address[10:0]) begin
                fail($sformatf("slice %0d: byte offset changed (%h to %h)", channel, request.address, record[44:0]));
            end

            // Steering
            stripe   = stripe_of(request.address);
            index    = source_index(channel, stripe);
            went_new = 0;
            if (request.move_serial >= 0 && !(move_active && request.move_serial == move_serial)) begin
                index = -1;
                ended_move_steering(channel, request, record[44:0], target);
            end else if (index < 0) begin
                if (ended_move_relocated(channel, request, record[44:0], target)) begin
                    relocated_after_end++;
                end else if (target != channel || record[44:0] != request.address) begin
                    fail($sformatf("slice %0d: request to %h steered to channel %0d address %h, expected unchanged",
                                   channel, request.address, target, record[44:0]));
                end
            end else begin
                new_address = {34'(new_stripe(index)), request.address[10:0]};
                if (target == destination && record[44:0] == new_address && move_known_destination) begin
                    went_new = 1;
                end else if (target == channel && record[44:0] == request.address) begin
                    went_new = 0;
                end else if (!move_known_destination && target != channel) begin
                    fail($sformatf("slice %0d: stripe %0d steered to channel %0d before any stripe of the move was written",
                                   channel, index, target));
                    return;
                end else begin
                    fail($sformatf("slice %0d: stripe %0d of the move steered to channel %0d address %h",
                                   channel, index, target, record[44:0]));
                    return;
                end
                if (went_new) begin
                    new_requests++;
                    if (index > highest_new_stripe[channel]) highest_new_stripe[channel] = index;
                end else begin
                    if (index <= highest_new_stripe[channel]) begin
                        fail($sformatf("slice %0d: stripe %0d went to the old location after a later request to stripe %0d went to the new one",
                                       channel, index, highest_new_stripe[channel]));
                    end
                    if (copy_done[index] && pointer_must_advance(copy_done_cycle[index])
                        && request.accept_cycle > copy_done_cycle[index] + POINTER_SLACK) begin
                        fail($sformatf("slice %0d: stripe %0d accepted %0d cycles after its copy completed still went to the old location",
                                       channel, index, request.accept_cycle - copy_done_cycle[index]));
                    end
                end
            end

            // Evidence of the lock and pointer races
            if (index >= 0 && request.write) begin
                if (!went_new && first_held_write[index] < 0) last_old_write[index] = request.accept_cycle;
                if (went_new && request.accept_cycle < copy_done_cycle[index] + 1 && copy_done[index]) begin
                    held_writes++;
                    if (first_held_write[index] < 0) first_held_write[index] = request.accept_cycle;
                end
            end

            // Tracker entry
            landing = 0;
            if (request.write) begin
                if (entry >= ENTRY_LIMIT) begin
                    fail($sformatf("slice %0d: tracker entry %0d out of range", channel, entry));
                end else if (tracked[channel][entry].used) begin
                    fail($sformatf("slice %0d: tracker entry %0d reused before its completion", channel, entry));
                end else begin
                    tracked[channel][entry].used            = 1;
                    tracked[channel][entry].channel         = target;
                    tracked[channel][entry].stripe          = stripe_of(record[44:0]);
                    tracked[channel][entry].issue_cycle     = cycle;
                    tracked[channel][entry].landing         = land_at_completion;
                    tracked[channel][entry].request_address = request.address;
                    landing = land_at_completion;
                    outstanding[channel]++;
                    if (outstanding[channel] > max_outstanding[channel]) max_outstanding[channel] = outstanding[channel];
                end
            end else if (entry != 0) begin
                fail($sformatf("slice %0d: host read with entry field %0d", channel, entry));
            end

            // Effect at the target location
            target_stripe = stripe_of(record[44:0]);
            if (request.write) ended_move_lost_write(channel, request, target, target_stripe);
            location_access(target, target_stripe, request.write, channel, landing);
        endfunction

        // A request taken during a move that has ended since. It may leave
        // unchanged only if it was not bound to the new location, and the new
        // address goes with the channel of its own move's destination.
        function void ended_move_steering(int channel, host_request_t request, bit [44:0] address, int target);
            move_record_t moved;
            bit [44:0]    new_address;
            longint       moved_stripe;
            bit           before_ack;
            moved        = move_of(request.move_serial);
            moved_stripe = longint'(moved.destination_extent) * moved.stripes + request.move_index;
            new_address  = {34'(moved_stripe), request.address[10:0]};
            if (moved.known && address == new_address) begin
                relocated_after_end++;
                if (target != moved.destination) begin
                    fail($sformatf("slice %0d: request to %h of the ended move to channel %0d left with its new address %h for channel %0d",
                                   channel, request.address, moved.destination, address, target));
                end
                return;
            end
            if (onward_location(request, address, target)) begin
                relocated_after_end++;
                return;
            end
            if (target != channel || address != request.address) begin
                fail($sformatf("slice %0d: request to %h of an ended move steered to channel %0d address %h",
                               channel, request.address, target, address));
                return;
            end
            before_ack = !ack_written.exists(request.move_serial) || request.accept_cycle < ack_written[request.move_serial];
            if (request.must_relocate && before_ack) begin
                fail($sformatf("slice %0d: %s of stripe %0d accepted at cycle %0d, after the copy and before MOVE_ACK, left for the old location after the move ended (%s)",
                               channel, request.write ? "write" : "read", request.move_index, request.accept_cycle,
                               request.write ? "lost write" : "stale read"));
            end
        endfunction

        // A later move that copied the new location onward owns the stripe,
        // so a request of the ended move may follow it there. Reaching it
        // before that copy completed fails the new location check.
        function bit onward_location(host_request_t request, bit [44:0] address, int target);
            move_record_t moved;
            move_record_t later;
            int           channel;
            int           extent;
            moved = move_of(request.move_serial);
            if (!moved.known) return 0;
            channel = moved.destination;
            extent  = moved.destination_extent;
            for (int serial = request.move_serial + 1; serial <= move_serial; serial++) begin
                later = move_of(serial);
                if (!later.known || later.source != channel || later.source_extent != extent
                    || later.stripes != moved.stripes) continue;
                channel = later.destination;
                extent  = later.destination_extent;
                if (target == channel
                    && address == {34'(longint'(extent) * moved.stripes + request.move_index), request.address[10:0]}) begin
                    return 1;
                end
            end
            return 0;
        endfunction

        // A request to the last ended move's source extent, taken at its
        // source before the move ended there, may leave for its new location
        function bit ended_move_relocated(int channel, host_request_t request, bit [44:0] address, int target);
            longint stripe;
            longint moved_stripe;
            stripe = stripe_of(request.address);
            if (!ended_known || !ended_destination_known || channel != ended_source) return 0;
            if ((stripe >> ended_log2) != longint'(ended_extent) || request.accept_cycle > ended_cycle) return 0;
            moved_stripe = (longint'(ended_destination_extent) << ended_log2) | (stripe & ((longint'(1) << ended_log2) - 1));
            return target == ended_destination && address == {34'(moved_stripe), request.address[10:0]};
        endfunction

        // A write taken before the last ended move's MOVE_ACK was sent, to a
        // stripe of its source extent, must leave for the new location. A
        // write that passed the steer stage before the stripe's lock would
        // have held back the stripe read, so one that reaches the old
        // location after that read was lost.
        function void ended_move_lost_write(int channel, host_request_t request, int target, longint target_stripe);
            int index;
            if (!ended_known || target != ended_source || channel != ended_source) return;
            if (move_active && source == ended_source && source_index(target, target_stripe) >= 0) return;
            if ((target_stripe >> ended_log2) != longint'(ended_extent)) return;
            if (!ack_written.exists(ended_serial) || request.accept_cycle >= ack_written[ended_serial]) return;
            index = int'(target_stripe & ((longint'(1) << ended_log2) - 1));
            if (index >= ended_read_cycle.size() || ended_read_cycle[index] <= ended_loss_cycle) return;
            fail($sformatf("slice %0d: host write accepted at cycle %0d reached the old location of stripe %0d of the ended move after its stripe read (lost write)",
                           channel, request.accept_cycle, index));
        endfunction

        // A write that lands at its completion is judged against the new
        // location here and against the old one when it lands
        function void location_access(int target, longint target_stripe, bit write, int issuer, bit landing = 0);
            location_t place;
            int        old_index;
            int        new_index;
            old_index = source_index(target, target_stripe);
            new_index = destination_index(target, target_stripe);
            place     = location(target, target_stripe);
            if (new_index >= 0 && !(copy_done[new_index] && copy_done_cycle[new_index] < cycle)) begin
                fail($sformatf("slice %0d: host %s reached the new location of stripe %0d before its copy completed",
                               issuer, write ? "write" : "read", new_index));
            end
            if (write && landing) return;
            if (write) begin
                if (old_index >= 0 && read_issued[old_index] && read_cycle[old_index] > power_loss_cycle) begin
                    fail($sformatf("slice %0d: host write reached the old location of stripe %0d after its stripe read (lost write)",
                                   issuer, old_index));
                end
                place.version++;
                place.tag = content_tag(target, target_stripe, place.version);
                store(target, target_stripe, place);
                if (old_index >= 0) latest_tag[old_index] = place.tag;
                if (new_index >= 0) latest_tag[new_index] = place.tag;
            end else begin
                if (old_index >= 0 && place.tag != latest_tag[old_index]) begin
                    fail($sformatf("slice %0d: host read of stripe %0d at the old location returns stale data", issuer, old_index));
                end
                if (new_index >= 0 && place.tag != latest_tag[new_index]) begin
                    fail($sformatf("slice %0d: host read of stripe %0d at the new location returns stale data", issuer, new_index));
                end
            end
        endfunction

        function void write_landed(int issuer, int entry);
            tracked_write_t write;
            location_t      place;
            landing_t       mark;
            int             old_index;
            int             new_index;
            write     = tracked[issuer][entry];
            old_index = source_index(write.channel, write.stripe);
            new_index = destination_index(write.channel, write.stripe);
            place     = location(write.channel, write.stripe);
            if (old_index >= 0 && read_issued[old_index] && read_cycle[old_index] > power_loss_cycle) begin
                fail($sformatf("slice %0d: host write to %h landed at channel %0d address %h, the old location of stripe %0d, %0d cycles after its stripe read (lost write)",
                               issuer, write.request_address, write.channel, {34'(write.stripe), write.request_address[10:0]},
                               old_index, cycle - read_cycle[old_index]));
            end
            place.version++;
            place.tag = content_tag(write.channel, write.stripe, place.version);
            store(write.channel, write.stripe, place);
            if (old_index >= 0) latest_tag[old_index] = place.tag;
            if (new_index >= 0) latest_tag[new_index] = place.tag;
            mark.channel     = write.channel;
            mark.stripe      = write.stripe;
            mark.issue_cycle = write.issue_cycle;
            mark.cycle       = cycle;
            mark.tag         = place.tag;
            landed[longint'(write.request_address)] = mark;
        endfunction

        function longint unsigned stripe_read(int channel, bit [63:0] record, bit [15:0] side);
            longint    stripe;
            int        index;
            location_t place;
            stripe = stripe_of(record[44:0]);
            if (record[63] != 0) fail($sformatf("slice %0d: stripe read with the write bit", channel));
            if (side[10:5] != 0) fail($sformatf("slice %0d: stripe read with entry field %0d", channel, side[10:5]));
            if (side[2:0] != channel) fail($sformatf("slice %0d: stripe read to channel %0d", channel, side[2:0]));
            place = location(side[2:0], stripe);
            if (!move_active) begin
                fail($sformatf("slice %0d: stripe read of %h with no move active", channel, stripe));
                return place.tag;
            end
            index = source_index(channel, stripe);
            if (index < 0) begin
                fail($sformatf("slice %0d: stripe read of %h outside the source extent", channel, stripe));
                return place.tag;
            end
            if (index != next_read && !(power_loss_cycle >= move_begin_cycle && index < next_read)) begin
                fail($sformatf("slice %0d: stripe read of stripe %0d, expected %0d", channel, index, next_read));
            end
            if (index >= next_read) next_read = index + 1;

            // Every host write to the stripe must have completed
            for (int entry = 0; entry < ENTRY_LIMIT; entry++) begin
                if (tracked[channel][entry].used && tracked[channel][entry].channel == channel
                    && tracked[channel][entry].stripe == stripe) begin
                    fail($sformatf("slice %0d: stripe %0d read while host write in entry %0d (issued cycle %0d) has not completed",
                                   channel, index, entry, tracked[channel][entry].issue_cycle));
                end
            end
            if (last_old_completion[index] >= 0 && cycle - last_old_completion[index] <= 8) waited_reads++;
            if (!read_issued[index]) reads_issued++;
            read_issued[index] = 1;
            read_cycle[index]  = cycle;
            read_tag[index]    = place.tag;
            read_count[index]++;
            return place.tag;
        endfunction

        function void stripe_write(int channel, bit [63:0] record, bit [15:0] side);
            longint stripe;
            int     index;
            stripe = stripe_of(record[44:0]);
            if (record[63] != 1) fail($sformatf("slice %0d: stripe write without the write bit", channel));
            if (side[2:0] != channel) fail($sformatf("slice %0d: stripe write to channel %0d", channel, side[2:0]));
            if (!move_active) begin
                fail($sformatf("slice %0d: stripe write with no move active", channel));
                return;
            end
            if (!move_known_destination) begin
                destination            = channel;
                destination_extent     = int'(stripe >> extent_log2);
                move_known_destination = 1;
                detector_destination_seen();
            end
            index = destination_index(channel, stripe);
            if (index < 0) begin
                fail($sformatf("slice %0d: stripe write to %h outside the destination extent", channel, stripe));
                return;
            end
            if (index != next_write && !(power_loss_cycle >= move_begin_cycle && index < next_write)) begin
                fail($sformatf("slice %0d: stripe write of stripe %0d, expected %0d", channel, index, next_write));
            end
            if (!read_issued[index]) fail($sformatf("slice %0d: stripe %0d written before it was read", channel, index));
            if (index >= next_write) next_write = index + 1;
            foreach (buffers_in_flight[channel][i]) begin
                if (buffers_in_flight[channel][i] == side[10:5]) begin
                    fail($sformatf("slice %0d: stripe write of stripe %0d names buffer %0d, whose last write has not completed",
                                   channel, index, side[10:5]));
                end
            end
            buffers_in_flight[channel].push_back(side[10:5]);
            write_stripe[channel].push_back(index);
            write_entry[channel].push_back(side[10:5]);
            write_command_cycle[channel].push_back(cycle);
        endfunction

        // One beat taken on copy_wr; returns 1 on the last beat of a stripe
        function bit copy_write_beat(int channel, logic [127:0] data);
            int        index;
            location_t place;
            if (write_stripe[channel].size() == 0) begin
                fail($sformatf("slice %0d: copy write beat with no stripe write command", channel));
                return 0;
            end
            if (write_beats[channel] == 0 && write_command_cycle[channel][0] >= cycle) begin
                fail($sformatf("slice %0d: first copy write beat in the cycle of its command", channel));
            end
            index = write_stripe[channel][0];
            if (data !== beat_data(read_tag[index], write_beats[channel])) begin
                fail($sformatf("slice %0d: stripe %0d beat %0d carries %h, expected %h", channel, index,
                               write_beats[channel], data, beat_data(read_tag[index], write_beats[channel])));
            end
            write_beats[channel]++;
            if (write_beats[channel] < BEATS) return 0;
            write_beats[channel] = 0;
            place = location(channel, new_stripe(index));
            place.tag = read_tag[index];
            store(channel, new_stripe(index), place);
            return 1;
        endfunction

        // Entry, command cycle and stripe of the stripe write whose beats
        // have all arrived
        function int stripe_write_finished(int channel, output int entry, output longint command_cycle);
            int index;
            index         = write_stripe[channel].pop_front();
            entry         = write_entry[channel].pop_front();
            command_cycle = write_command_cycle[channel].pop_front();
            return index;
        endfunction

        function bit copy_write_busy(int channel);
            return write_stripe[channel].size() != 0;
        endfunction

        // ----------------------------------------------------------------
        // Completions, in the cycle they are driven
        // ----------------------------------------------------------------

        function void host_write_completed(int channel, int entry);
            int index;
            if (tracked[channel][entry].used) begin
                if (tracked[channel][entry].landing) write_landed(channel, entry);
                index = source_index(tracked[channel][entry].channel, tracked[channel][entry].stripe);
                if (index >= 0) last_old_completion[index] = cycle;
                tracked[channel][entry].used = 0;
                outstanding[channel]--;
            end
        endfunction

        function void stripe_write_completed(int channel, int index, int entry);
            foreach (buffers_in_flight[channel][i]) begin
                if (buffers_in_flight[channel][i] == entry) begin
                    buffers_in_flight[channel].delete(i);
                    break;
                end
            end
            if (!move_active || index < 0 || index >= stripes) return;
            if (!copy_done[index]) writes_done++;
            copy_done[index]       = 1;
            copy_done_cycle[index] = cycle;

            // Requests still inside the source slice may be counted after the
            // clear, as may every one accepted from now on
            if (writes_done == stripes) begin
                last_copy_cycle = cycle;
                late_host.delete();
                late_cycle.delete();
                foreach (pending[source][i]) begin
                    if (extent_of(stripe_of(pending[source][i].address)) == source_extent) begin
                        late_host.push_back(pending[source][i].host);
                        late_cycle.push_back(pending[source][i].accept_cycle);
                    end
                end
                empty_extent[source] = late_host.size() == 0 ? source_extent : -1;
            end
        endfunction

        // Stripes where the last write that went to the old location and the
        // first write that was held on the lock were accepted in consecutive
        // cycles: the first was in the steer stage when the lock was set.
        function int lock_boundaries();
            int count;
            count = 0;
            for (int index = 0; index < stripes; index++) begin
                if (trace) $display("stripe %0d: last write to the old location accepted %0d, first held write %0d, read %0d, copied %0d",
                                    index, last_old_write[index], first_held_write[index], read_cycle[index], copy_done_cycle[index]);
                if (last_old_write[index] >= 0 && first_held_write[index] == last_old_write[index] + 1) count++;
            end
            return count;
        endfunction

        function bit write_outstanding_to(int channel, int target, longint stripe);
            for (int entry = 0; entry < ENTRY_LIMIT; entry++) begin
                if (tracked[channel][entry].used && tracked[channel][entry].channel == target
                    && tracked[channel][entry].stripe == stripe) return 1;
            end
            return 0;
        endfunction

    endclass

endpackage
