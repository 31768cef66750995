// ------------------------------------------------------------------
// rbl_counter_banks.v: per-host extent counters with merge table
// ------------------------------------------------------------------

module rbl_counter_banks (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         count_valid,
    input  wire [2:0]   count_host,
    input  wire [9:0]   count_extent,
    output wire         count_ready,
    input  wire [31:0]  halve_interval,
    input  wire         clear_valid,
    input  wire [9:0]   clear_extent,
    input  wire         read_valid,
    input  wire [12:0]  read_select,
    output reg          read_done,
    output reg  [15:0]  read_value,
    output reg  [31:0]  total,
    output reg  [9:0]   hot_extent,
    output reg  [18:0]  hot_count,
    output wire         clearing,
    input  wire         restart_clear,
    input  wire         bist_sel,
    input  wire [3:0]   bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire [127:0] bist_wdata,
    output wire [511:0] bist_rdata
);

    localparam ENTRIES = 8;

    localparam [1:0] OP_INCREMENT = 2'd0;
    localparam [1:0] OP_HALVE     = 2'd1;
    localparam [1:0] OP_CLEAR     = 2'd2;
    localparam [1:0] OP_READ      = 2'd3;

    // ------------------------------------------------------------------
    // Bank clear after reset and after BIST
    // ------------------------------------------------------------------

    reg       clear_active;
    reg [7:0] clear_index;

    always @(posedge clk) begin
        if (reset || restart_clear) begin
            clear_active <= 1'b1;
            clear_index  <= 8'd0;
        end else if (clear_active) begin
            clear_index  <= clear_index + 8'd1;
            clear_active <= (clear_index != 8'hff);
        end
    end

    assign clearing = clear_active;

    wire flush = reset || restart_clear;

    // ------------------------------------------------------------------
    // Merge table
    // ------------------------------------------------------------------

    wire                  table_hit;
    wire                  table_full;
    wire [ENTRIES-1:0]    drain;
    wire [ENTRIES-1:0]    entry_valid;
    wire [ENTRIES*10-1:0] entry_extent;
    wire [ENTRIES*2-1:0]  entry_bank;
    wire [ENTRIES*64-1:0] entry_increment;

    // A miss finds no free entry in a full table, so the table takes the
    // access without count_ready, which keeps ready off the increment path.
    // Counting stays closed in the BIST's release cycle, since the flush at
    // its end would drop an increment taken then.
    wire count_open = !clear_active && !bist_sel && !restart_clear;

    assign count_ready = count_open && (table_hit || !table_full);

    rbl_merge_table #(
        .ENTRIES (ENTRIES)
    ) u_table (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .flush           (restart_clear),
        .access_valid    (count_valid && count_open),
        .access_host     (count_host),
        .access_extent   (count_extent),
        .access_hit      (table_hit),
        .full            (table_full),
        .drain           (drain),
        .entry_valid     (entry_valid),
        .entry_extent    (entry_extent),
        .entry_bank      (entry_bank),
        .entry_increment (entry_increment)
    );

    // ------------------------------------------------------------------
    // Pending clear and counter read
    // ------------------------------------------------------------------

    reg        clear_pending;
    reg [9:0]  clear_target;
    reg        read_pending;
    reg [12:0] read_target;
    wire       issue_clear;
    wire       issue_read;

    always @(posedge clk) begin
        if (flush) begin
            clear_pending <= 1'b0;
        end else begin
            clear_pending <= (clear_pending && !issue_clear) || clear_valid;
        end
        if (clear_valid) begin
            clear_target <= clear_extent;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= (read_pending && !issue_read) || read_valid;
        end
        if (read_valid) begin
            read_target <= read_select;
        end
    end

    // ------------------------------------------------------------------
    // Halving sweep
    // ------------------------------------------------------------------

    reg  [31:0] halve_timer;
    reg         halve_armed;
    reg         sweep_request;
    reg         sweep_active;
    reg  [9:0]  sweep_index;
    reg         sweep_turn;
    wire        issue_sweep;
    wire        issue_entry;
    wire        halve_due = halve_armed && (halve_timer == 32'd0);

    // The timer counts down from HALVE_INTERVAL - 1, so a new interval
    // takes effect at the next reload unless the register passes 0 first
    always @(posedge clk) begin
        if (flush || halve_interval == 32'd0) begin
            halve_armed <= 1'b0;
            halve_timer <= 32'd0;
        end else if (!halve_armed || halve_due) begin
            halve_armed <= 1'b1;
            halve_timer <= halve_interval - 32'd1;
        end else begin
            halve_timer <= halve_timer - 32'd1;
        end
    end

    // A sweep visits bank 0 to 3 of word 0, then of word 1, and so on.
    // Increments still in the merge table when it passes are added whole.
    always @(posedge clk) begin
        if (flush) begin
            sweep_request <= 1'b0;
            sweep_active  <= 1'b0;
            sweep_index   <= 10'd0;
        end else begin
            if (!sweep_active && sweep_request) begin
                sweep_active  <= 1'b1;
                sweep_index   <= 10'd0;
                sweep_request <= halve_due;
            end else begin
                if (issue_sweep) begin
                    sweep_index  <= sweep_index + 10'd1;
                    sweep_active <= (sweep_index != 10'h3ff);
                end
                if (halve_due) begin
                    sweep_request <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------

    reg         read_stage_valid;
    reg  [1:0]  read_stage_op;
    reg  [1:0]  read_stage_bank;
    reg  [7:0]  read_stage_word;
    reg  [9:0]  read_stage_extent;
    reg  [63:0] read_stage_increment;
    reg  [2:0]  read_stage_host;

    // An operation is chosen one cycle ahead of its read, and its bank
    // writes in the cycle after the read. A bank being read therefore
    // takes no new operation, which also orders two updates of one word.
    wire [3:0] bank_busy  = {4{read_stage_valid}} & (4'd1 << read_stage_bank);
    wire       issue_open = !clear_active && !bist_sel && !restart_clear;

    // Bank from extent bits 1:0, 3:2 and 8:7, word from bits 9:2, so that
    // both extents 128h and extents 0, 4, 8, 12 spread over the banks
    wire [1:0] clear_bank = clear_target[1:0] ^ clear_target[3:2] ^ clear_target[8:7];
    wire [1:0] read_bank  = read_target[4:3] ^ read_target[6:5] ^ read_target[11:10];
    wire [1:0] sweep_bank = sweep_index[1:0];

    assign issue_clear = issue_open && clear_pending && !bank_busy[clear_bank];
    assign issue_read  = issue_open && !issue_clear && read_pending && !bank_busy[read_bank];

    wire slot_open = issue_open && !issue_clear && !issue_read;

    // Entries ready for their bank
    reg [ENTRIES-1:0] entry_ready;
    reg [ENTRIES-1:0] clear_match;
    integer           k;

    always @* begin
        for (k = 0; k < ENTRIES; k = k + 1) begin
            entry_ready[k] = entry_valid[k] && !bank_busy[entry_bank[2*k+:2]];
            clear_match[k] = entry_valid[k] && (entry_extent[10*k+:10] == clear_target);
        end
    end

    // Round robin over the entries. The pointer stays on an entry that its
    // busy bank held back, so that entry goes first once the bank is free
    // and no entry waits more than about twenty cycles. This bound keeps
    // the 8-bit increments from wrapping.
    reg [2:0] pointer;
    reg [2:0] grant;
    reg       grant_found;
    reg [2:0] candidate;
    integer   step;

    always @* begin
        grant       = 3'd0;
        grant_found = 1'b0;
        for (step = 0; step < ENTRIES; step = step + 1) begin
            candidate = pointer + step[2:0];
            if (entry_ready[candidate] && !grant_found) begin
                grant       = candidate;
                grant_found = 1'b1;
            end
        end
    end

    wire sweep_ready = sweep_active && !bank_busy[sweep_bank];

    // Sweep and entries take turns while both wait
    assign issue_sweep = slot_open && sweep_ready && (sweep_turn || !grant_found);
    assign issue_entry = slot_open && grant_found && !issue_sweep;

    wire pointer_held = entry_valid[pointer] && !entry_ready[pointer];

    always @(posedge clk) begin
        if (flush) begin
            pointer    <= 3'd0;
            sweep_turn <= 1'b0;
        end else begin
            if (issue_entry && !pointer_held) begin
                pointer <= grant + 3'd1;
            end
            if (issue_sweep) begin
                sweep_turn <= 1'b0;
            end else if (issue_entry) begin
                sweep_turn <= 1'b1;
            end
        end
    end

    // Increments merged into a cleared extent are dropped with its entry
    assign drain = ({{(ENTRIES-1){1'b0}}, issue_entry} << grant)
                 | (clear_match & {ENTRIES{issue_clear}});

    // Operation chosen this cycle
    reg  [1:0] issue_op;
    reg  [1:0] issue_bank;
    reg  [7:0] issue_word;
    reg  [9:0] issue_extent;
    wire       issue_any = issue_clear || issue_read || issue_sweep || issue_entry;
    wire [7:0] sweep_word = sweep_index[9:2];

    always @* begin
        if (issue_clear) begin
            issue_op     = OP_CLEAR;
            issue_extent = clear_target;
            issue_bank   = clear_bank;
        end else if (issue_read) begin
            issue_op     = OP_READ;
            issue_extent = read_target[12:3];
            issue_bank   = read_bank;
        end else if (issue_sweep) begin
            issue_op     = OP_HALVE;
            issue_extent = {sweep_word, sweep_bank ^ sweep_word[1:0] ^ sweep_word[6:5]};
            issue_bank   = sweep_bank;
        end else begin
            issue_op     = OP_INCREMENT;
            issue_extent = entry_extent[10*grant+:10];
            issue_bank   = entry_bank[2*grant+:2];
        end
        issue_word = issue_extent[9:2];
    end

    // ------------------------------------------------------------------
    // Read and update stages
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (flush) begin
            read_stage_valid <= 1'b0;
        end else begin
            read_stage_valid <= issue_any;
        end
        if (issue_any) begin
            read_stage_op        <= issue_op;
            read_stage_bank      <= issue_bank;
            read_stage_word      <= issue_word;
            read_stage_extent    <= issue_extent;
            read_stage_increment <= entry_increment[64*grant+:64];
            read_stage_host      <= read_target[2:0];
        end
    end

    reg         update_valid;
    reg  [1:0]  update_op;
    reg  [1:0]  update_bank;
    reg  [7:0]  update_word;
    reg  [9:0]  update_extent;
    reg  [63:0] update_increment;
    reg  [2:0]  update_host;

    always @(posedge clk) begin
        if (flush) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= read_stage_valid;
        end
        if (read_stage_valid) begin
            update_op        <= read_stage_op;
            update_bank      <= read_stage_bank;
            update_word      <= read_stage_word;
            update_extent    <= read_stage_extent;
            update_increment <= read_stage_increment;
            update_host      <= read_stage_host;
        end
    end

    // ------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------

    wire [511:0] bank_rdata;
    reg  [127:0] word_old;
    reg  [127:0] word_new;
    wire         write_back = update_valid && (update_op != OP_READ);

    always @* begin
        case (update_bank)
            2'd0:    word_old = bank_rdata[127:0];
            2'd1:    word_old = bank_rdata[255:128];
            2'd2:    word_old = bank_rdata[383:256];
            default: word_old = bank_rdata[511:384];
        endcase
    end

    // Word update: saturating add, halve or clear
    genvar h;
    generate
        for (h = 0; h < 8; h = h + 1) begin : g_host
            wire [15:0] counter_old = word_old[16*h+15:16*h];
            wire [16:0] counter_sum = {1'b0, counter_old} + {9'd0, update_increment[8*h+7:8*h]};
            always @* begin
                case (update_op)
                    OP_INCREMENT: word_new[16*h+15:16*h] = counter_sum[16] ? 16'hffff : counter_sum[15:0];
                    OP_HALVE:     word_new[16*h+15:16*h] = {1'b0, counter_old[15:1]};
                    default:      word_new[16*h+15:16*h] = 16'd0;
                endcase
            end
        end
    endgenerate

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire       write_here = write_back && (update_bank == b);
            wire       read_here  = read_stage_valid && (read_stage_bank == b);
            wire       ce         = clear_active || write_here || read_here;
            wire       we         = clear_active || write_here;
            wire [7:0] addr       = clear_active ? clear_index
                                  : write_here   ? update_word
                                  :                read_stage_word;

            rbl_sram_256x128 u_sram (
                .clk        (clk),
                .ce         (ce),
                .we         (we),
                .addr       (addr),
                .wdata      (clear_active ? 128'd0 : word_new),
                .rdata      (bank_rdata[128*b+127:128*b]),
                .bist_sel   (bist_sel),
                .bist_ce    (bist_ce[b]),
                .bist_we    (bist_we),
                .bist_addr  (bist_addr),
                .bist_wdata (bist_wdata)
            );
        end
    endgenerate

    assign bist_rdata = bank_rdata;

    // ------------------------------------------------------------------
    // Counter read
    // ------------------------------------------------------------------

    // The value is the bank's, so increments still in the merge table are
    // not in it
    always @(posedge clk) begin
        if (reset) begin
            read_done  <= 1'b0;
            read_value <= 16'd0;
        end else begin
            read_done <= update_valid && (update_op == OP_READ);
            if (update_valid && update_op == OP_READ) begin
                read_value <= word_old[16*update_host+:16];
            end
        end
    end

    // ------------------------------------------------------------------
    // Word sums
    // ------------------------------------------------------------------

    reg         words_valid;
    reg [1:0]   words_op;
    reg [9:0]   words_extent;
    reg [127:0] words_old;
    reg [127:0] words_new;

    always @(posedge clk) begin
        if (flush) begin
            words_valid <= 1'b0;
        end else begin
            words_valid <= write_back;
        end
        if (write_back) begin
            words_op     <= update_op;
            words_extent <= update_extent;
            words_old    <= word_old;
            words_new    <= word_new;
        end
    end

    // The eight-counter sums take two cycles, four counters in each half
    function [17:0] half_sum;
        input [63:0] half;
        begin
            half_sum = {2'd0, half[15:0]} + {2'd0, half[31:16]} + {2'd0, half[47:32]} + {2'd0, half[63:48]};
        end
    endfunction

    reg        halves_valid;
    reg [1:0]  halves_op;
    reg [9:0]  halves_extent;
    reg [17:0] halves_old_low;
    reg [17:0] halves_old_high;
    reg [17:0] halves_new_low;
    reg [17:0] halves_new_high;

    always @(posedge clk) begin
        if (flush) begin
            halves_valid <= 1'b0;
        end else begin
            halves_valid <= words_valid;
        end
        if (words_valid) begin
            halves_op       <= words_op;
            halves_extent   <= words_extent;
            halves_old_low  <= half_sum(words_old[63:0]);
            halves_old_high <= half_sum(words_old[127:64]);
            halves_new_low  <= half_sum(words_new[63:0]);
            halves_new_high <= half_sum(words_new[127:64]);
        end
    end

    reg        sums_valid;
    reg [1:0]  sums_op;
    reg [9:0]  sums_extent;
    reg [18:0] sums_old;
    reg [18:0] sums_new;

    always @(posedge clk) begin
        if (flush) begin
            sums_valid <= 1'b0;
        end else begin
            sums_valid <= halves_valid;
        end
        if (halves_valid) begin
            sums_op      <= halves_op;
            sums_extent  <= halves_extent;
            sums_old     <= {1'b0, halves_old_low} + {1'b0, halves_old_high};
            sums_new     <= {1'b0, halves_new_low} + {1'b0, halves_new_high};
        end
    end

    // ------------------------------------------------------------------
    // Running total and hottest extent
    // ------------------------------------------------------------------

    // The hottest count halves when the sweep reaches its extent. A cleared
    // hottest extent keeps its name with count 0, so that the detector does
    // not choose it again.
    wire hot_same = (sums_extent == hot_extent);

    always @(posedge clk) begin
        if (flush) begin
            total      <= 32'd0;
            hot_extent <= 10'd0;
            hot_count  <= 19'd0;
        end else if (sums_valid) begin
            total <= total + {13'd0, sums_new} - {13'd0, sums_old};
            case (sums_op)
                OP_INCREMENT: begin
                    if (hot_same || sums_new > hot_count) begin
                        hot_extent <= sums_extent;
                        hot_count  <= sums_new;
                    end
                end
                OP_HALVE: begin
                    if (hot_same) begin
                        hot_count <= {1'b0, hot_count[18:1]};
                    end
                end
                default: begin
                    if (hot_same) begin
                        hot_count <= 19'd0;
                    end
                end
            endcase
        end
    end

endmodule
