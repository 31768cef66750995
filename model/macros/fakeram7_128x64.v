// ------------------------------------------------------------------
// fakeram7_128x64.v: simulation model of the 128x64 SRAM macro
// ------------------------------------------------------------------

module fakeram7_128x64 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [6:0]   addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] mem [0:127];

    // ------------------------------------------------------------------
    // Planted fault
    // ------------------------------------------------------------------

    // Simulation only, and off unless +sram_fault or a line of the file
    // named by +sram_fault_list gives a kind and a path that this
    // instance's path contains, name by name
    localparam FAULT_NONE   = 0;
    localparam FAULT_STUCK0 = 1;
    localparam FAULT_STUCK1 = 2;
    localparam FAULT_RISE   = 3;
    localparam FAULT_FALL   = 4;
    localparam FAULT_ALIAS  = 5;
    localparam FAULT_MULTI  = 6;
    localparam FAULT_FLIP   = 7;
    localparam FAULT_FORCE  = 8;

    localparam WORDS = 128;
    localparam BITS  = 64;

    integer fault_kind;
    integer fault_word;
    integer fault_bit;
    integer fault_other;

    // With +bist_faults a planted fault waits until the bench sets
    // sram_faults_armed in its reference package, so that the run can march
    // the fault-free SRAMs first. The flag is read from the package because
    // these models also run under netlists and other benches.
    bit     fault_held;

    // Escapes, spaces and the u_ prefixes of instance names are dropped
    // before the compare, so that one name matches in the RTL and in a
    // netlist, where flattening can add a prefix of its own
    function automatic string plain_path(input string path);
        string plain;
        bit    name_start;
        plain      = ".";
        name_start = 1;
        for (int i = 0; i < path.len(); i++) begin
            if (path[i] == "\\" || path[i] == " ") continue;
            if (name_start && i + 1 < path.len() && path.substr(i, i + 1) == "u_") begin
                i++;
                continue;
            end
            name_start = (path[i] == ".");
            plain      = {plain, path.substr(i, i)};
        end
        return {plain, "."};
    endfunction

    function automatic bit path_holds(input string path, input string part);
        for (int i = 0; i + part.len() <= path.len(); i++) begin
            if (path.substr(i, i + part.len() - 1) == part) return 1;
        end
        return 0;
    endfunction

    task automatic plant(input string own, input string kind, input string at,
                         input integer word, input integer bit_index, input integer other);
        integer code;
        case (kind)
            "stuck0":        code = FAULT_STUCK0;
            "stuck1":        code = FAULT_STUCK1;
            "no_rise":       code = FAULT_RISE;
            "no_fall":       code = FAULT_FALL;
            "decoder_alias": code = FAULT_ALIAS;
            "decoder_multi": code = FAULT_MULTI;
            "couple_flip":   code = FAULT_FLIP;
            "couple_force":  code = FAULT_FORCE;
            default:         $fatal(1, "sram fault: unknown kind '%s'", kind);
        endcase
        if (at.len() == 0) begin
            $fatal(1, "sram fault: %s names no instance", kind);
        end
        if (path_holds(plain_path(own), plain_path(at))) begin
            if (word < 0 || word >= WORDS || other < 0 || other >= WORDS || bit_index < 0 || bit_index >= BITS) begin
                $fatal(1, "sram fault: %s at word %0d bit %0d other %0d lies outside the %0d words of %0d bits of %s",
                       kind, word, bit_index, other, WORDS, BITS, own);
            end
            if (code >= FAULT_ALIAS && other == word) begin
                $fatal(1, "sram fault: %s needs two different words, both are %0d", kind, word);
            end
            fault_kind  = code;
            fault_word  = word;
            fault_bit   = bit_index;
            fault_other = other;
            $display("sram fault: %s in %s, word %0d bit %0d other %0d%s", kind, own, word, bit_index, other,
                     fault_held ? ", held until armed" : "");
        end
    endtask

    task automatic read_plusargs(input string own);
        string  kind;
        string  at;
        string  list;
        string  line;
        integer word;
        integer bit_index;
        integer other;
        integer file;

        // One fault from its own plusargs
        if ($value$plusargs("sram_fault=%s", kind)) begin
            at        = "";
            word      = 0;
            bit_index = 0;
            other     = 0;
            void'($value$plusargs("sram_fault_at=%s", at));
            void'($value$plusargs("sram_fault_word=%d", word));
            void'($value$plusargs("sram_fault_bit=%d", bit_index));
            void'($value$plusargs("sram_fault_other=%d", other));
            plant(own, kind, at, word, bit_index, other);
        end

        // Several, one a line: kind, path, word, bit, other word
        if ($value$plusargs("sram_fault_list=%s", list)) begin
            file = $fopen(list, "r");
            if (file == 0) $fatal(1, "sram fault: cannot read %s", list);
            while ($fgets(line, file) > 0) begin
                word      = 0;
                bit_index = 0;
                other     = 0;
                if ($sscanf(line, "%s %s %d %d %d", kind, at, word, bit_index, other) >= 2 && kind.substr(0, 0) != "#") begin
                    plant(own, kind, at, word, bit_index, other);
                end
            end
            $fclose(file);
        end
    endtask

    initial begin
        fault_kind  = FAULT_NONE;
        fault_word  = 0;
        fault_bit   = 0;
        fault_other = 0;
        fault_held  = $test$plusargs("bist_faults");
        read_plusargs($sformatf("%m"));
    end

    // ------------------------------------------------------------------
    // Access
    // ------------------------------------------------------------------

    integer access_kind;
    integer access_row;

    // A decoder alias sends its address to the other word
    function automatic integer row_of(input [6:0] address);
        row_of = (access_kind == FAULT_ALIAS && address == fault_word) ? fault_other : address;
    endfunction

    function automatic [BITS-1:0] read_row(input integer row);
        read_row = mem[row];
        if (row == fault_word && access_kind == FAULT_STUCK0) read_row[fault_bit] = 1'b0;
        if (row == fault_word && access_kind == FAULT_STUCK1) read_row[fault_bit] = 1'b1;
    endfunction

    function automatic [BITS-1:0] written_row(input integer row, input [BITS-1:0] data);
        written_row = data;
        if (row == fault_word && access_kind == FAULT_RISE && mem[row][fault_bit] == 1'b0) written_row[fault_bit] = 1'b0;
        if (row == fault_word && access_kind == FAULT_FALL && mem[row][fault_bit] == 1'b1) written_row[fault_bit] = 1'b1;
    endfunction

    // Read returns the old word on a write
    always @(posedge clk) begin
        if (ce_in) begin
            access_kind = (fault_held && !rbl_ref_pkg::sram_faults_armed) ? FAULT_NONE : fault_kind;
            access_row  = row_of(addr_in);
            if (we_in) begin
                mem[access_row] <= written_row(access_row, wd_in);
                if (access_kind == FAULT_MULTI && access_row == fault_word) begin
                    mem[fault_other] <= wd_in;
                end
                if (access_kind >= FAULT_FLIP && access_row == fault_word && mem[access_row][fault_bit] != wd_in[fault_bit]) begin
                    mem[fault_other][fault_bit] <= (access_kind == FAULT_FLIP) ? !mem[fault_other][fault_bit] : wd_in[fault_bit];
                end
            end
            rd_out <= read_row(access_row);
        end
    end

endmodule
