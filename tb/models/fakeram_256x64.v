// ============================================================================
// fakeram_256x64.v : capture macro model, writes replace the word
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

    // contents live in the bench package, so the bench sees every write
    int id;

    initial id = orx_tb_pkg::cap_register($sformatf("%m"));

    // A read returns the word before a write at the same edge, as the kit's
    // model does. Without ce_in the kit's model drives X; here the output
    // takes a random value, so that a design that relies on it fails.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= orx_tb_pkg::cap_mem[id][addr_in];
            if (we_in)
                orx_tb_pkg::cap_write(id, addr_in, wd_in);
        end else begin
            rd_out <= {orx_tb_pkg::model_rand32(), orx_tb_pkg::model_rand32()};
        end
    end

endmodule
