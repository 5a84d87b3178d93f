// ============================================================================
// fakeram_256x128.v : sums macro model on random start and idle words
// ============================================================================

`include "tb/orx_tb_pkg.sv"
`timescale 1ns/1ps

module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg  [127:0] rd_out;
    input  wire [7:0]   addr_in;
    input  wire         we_in;
    input  wire [127:0] wd_in;
    input  wire         clk;
    input  wire         ce_in;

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

    function automatic logic [127:0] random_word();
        return {next_random(), next_random(), next_random(), next_random()};
    endfunction

    // Start words
    // Drawn here for the reason given in the capture macro's model.
    initial begin
        id = orx_tb_pkg::sums_register($sformatf("%m"));
        if (!$value$plusargs("macro_seed=%d", seed))
            seed = 1;
        state = 32'hBB67_AE85 ^ (seed * 32'h9E37_79B9) ^ ((id + 1) * 32'hC2B2_AE35);
        if (state == 0)
            state = 1;
        bench_start_words = 0;
        start_words = 0;
        for (int a = 0; a < 256; a++) begin
            if (orx_tb_pkg::sums_mem[id][a] != 128'd0)
                bench_start_words++;
            orx_tb_pkg::sums_mem[id][a] = random_word();
            if (orx_tb_pkg::sums_mem[id][a] != 128'd0)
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
    // As in the capture macro's model: the read word holds for one and a
    // half core periods and then turns into a random word.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                rd_out <= orx_tb_pkg::sums_mem[id][addr_in];
                orx_tb_pkg::sums_write(id, addr_in, wd_in);
                written[addr_in] = 1;
            end else begin
                if (!written[addr_in])
                    start_reads++;
                orx_tb_pkg::sums_read(id, addr_in);
                rd_out <= orx_tb_pkg::sums_mem[id][addr_in];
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
