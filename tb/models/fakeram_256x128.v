// ============================================================================
// fakeram_256x128.v : sums macro model, writes replace the word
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

    // contents live in the bench package, which checks folds and clears
    int id;

    initial id = orx_tb_pkg::sums_register($sformatf("%m"));

    // A read returns the word before a write at the same edge, as the kit's
    // model does. Without ce_in the output takes a random value in place of
    // the kit model's X.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                rd_out <= orx_tb_pkg::sums_mem[id][addr_in];
                orx_tb_pkg::sums_write(id, addr_in, wd_in);
            end else begin
                orx_tb_pkg::sums_read(id, addr_in);
                rd_out <= orx_tb_pkg::sums_mem[id][addr_in];
            end
        end else begin
            rd_out <= {orx_tb_pkg::model_rand32(), orx_tb_pkg::model_rand32(),
                       orx_tb_pkg::model_rand32(), orx_tb_pkg::model_rand32()};
        end
    end

endmodule
