// ============================================================================
// orx_sram_256x128.v : 256x128 macro with request and read registers
// ============================================================================

module orx_sram_256x128 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [127:0] wdata,
    output reg  [127:0] rdata
);

    // request registers
    reg        request_ce;
    reg        request_we;
    reg [7:0]  request_addr;
    reg [127:0] request_wdata;
    reg        read_done;

    wire [127:0] macro_rdata;
    wire        macro_clk;

    // The request registers need no reset: the top drives ce low from reset on,
    // so they are known after the first edge.
    always @(posedge clk) begin
        request_ce    <= ce;
        request_we    <= we;
        request_addr  <= addr;
        request_wdata <= wdata;
    end

    // The macro is clocked only in the cycles in which it reads or writes:
    // request_ce, launched on the edge before, opens the gate for the edge
    // that the macro acts on, with no logic between. In shift mode the gate
    // is open, as for the unit gates.
    orx_clock_gate u_macro_gate (
        .clk         (clk),
        .enable      (request_ce),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram_256x128 u_macro (
        .rd_out  (macro_rdata),
        .addr_in (request_addr),
        .we_in   (request_we),
        .wd_in   (request_wdata),
        .clk     (macro_clk),
        .ce_in   (request_ce)
    );

    // read data register, loaded only after a read
    always @(posedge clk) begin
        read_done <= request_ce & ~request_we;
    end

    always @(posedge clk) begin
        if (read_done) begin
            rdata <= macro_rdata;
        end
    end

endmodule
