// ============================================================================
// fakeram_256x64.v : capture macro model on random start and idle words
// ============================================================================

`include "tb/orx_tb_pkg.sv"
`timescale 1ns/1ps

module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg  [63:0] rd_out;
    input  wire [7:0]  addr_in;
    input  wire        we_in;
    input  wire [63:0] wd_in;
    input  wire        clk;
    input  wire        ce_in;

    int          id;
    int unsigned seed;
    int unsigned state;
    bit          written [256];
    int unsigned accesses;
    int          bench_start_words;
    int          start_words;
    int          start_reads;
    int          idle_words;

    function automatic int unsigned next_random();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic logic [63:0] random_word();
        return {next_random(), next_random()};
    endfunction

    // Start words
    // The words are drawn in a procedure from a state of this model, since
    // the simulator drops the initial value of the package's generator and
    // the bench's own start words then come out as zero.
    initial begin
        id = orx_tb_pkg::cap_register($sformatf("%m"));
        if (!$value$plusargs("macro_seed=%d", seed))
            seed = 1;
        state = 32'h6A09_E667 ^ (seed * 32'h9E37_79B9) ^ ((id + 1) * 32'h85EB_CA6B);
        if (state == 0)
            state = 1;
        bench_start_words = 0;
        start_words = 0;
        for (int a = 0; a < 256; a++) begin
            if (orx_tb_pkg::cap_mem[id][a] != 64'd0)
                bench_start_words++;
            orx_tb_pkg::cap_mem[id][a] = random_word();
            if (orx_tb_pkg::cap_mem[id][a] != 64'd0)
                start_words++;
            written[a] = 0;
        end
        rd_out = random_word();
        accesses = 0;
        start_reads = 0;
        idle_words = 0;
        $display("macro_words: start %m, bench words not zero %0d, own words not zero %0d of 256",
                 bench_start_words, start_words);
    end

    // Access
    // A read returns the word before a write at the same edge. The read word
    // holds for one and a half core periods, past the edge that samples it,
    // and then turns into a random word unless another access came.
    always @(posedge clk) begin
        if (ce_in) begin
            if (!we_in && !written[addr_in])
                start_reads++;
            rd_out <= orx_tb_pkg::cap_mem[id][addr_in];
            if (we_in) begin
                orx_tb_pkg::cap_write(id, addr_in, wd_in);
                written[addr_in] = 1;
            end
            accesses++;
            fork
                begin : idle_word
                    automatic int unsigned ticket = accesses;
                    if (orx_tb_pkg::core_period_ns <= 0.0)
                        $fatal(1, "macro_words: %m has no core period");
                    #(1.5 * orx_tb_pkg::core_period_ns);
                    if (accesses == ticket) begin
                        rd_out <= random_word();
                        idle_words++;
                    end
                end
            join_none
        end else begin
            rd_out <= random_word();
        end
    end

    final begin
        $display("macro_words: end %m, accesses %0d, reads of start words %0d, idle words %0d",
                 accesses, start_reads, idle_words);
    end

endmodule
