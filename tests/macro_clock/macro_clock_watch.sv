// ============================================================================
// macro_clock_watch.sv : clock pin watch bound onto every SRAM macro
// ============================================================================

`timescale 1ns/1ps

module macro_clock_watch (
    input wire clk,
    input wire ce_in
);

    localparam int REPORTED_EDGES = 4;

    // The testbench drives scan_en and rst_n; the watch reads them there,
    // because the flat netlist keeps no wrapper port to bind to.
    wire scan_en = lychee_orx_tb.scan_en;
    wire rst_n   = lychee_orx_tb.rst_n;

    longint enabled_rises  = 0;
    longint start_rises    = 0;
    longint idle_rises     = 0;
    longint stray_falls    = 0;
    longint shift_edges    = 0;
    bit     rise_enabled   = 1'b0;
    bit     reset_released = 1'b0;

    // ------------------------------------------------------------------------
    // Edges
    // ------------------------------------------------------------------------
    // ce_in is sampled at the rising edge as the macro model samples it, so
    // the watch sees the value that the macro acts on.
    //
    // Enabled rises before the first reset release are counted apart. The
    // request registers have no reset, so in those edges ce_in and the gate
    // hold the simulator's start value, which differs between the RTL and a
    // netlist whose flops store the inverted bit.
    always @(posedge clk) begin
        if (rst_n)
            reset_released = 1'b1;
        if (scan_en) begin
            shift_edges++;
        end else if (ce_in && !reset_released) begin
            start_rises++;
            if (start_rises <= REPORTED_EDGES)
                $display("macro_clock: enabled rising edge before the first reset release at %0.3f ns in %m", $realtime);
        end else if (ce_in) begin
            enabled_rises++;
        end else begin
            idle_rises++;
            if (idle_rises + stray_falls <= REPORTED_EDGES)
                $display("macro_clock: rising edge without ce_in at %0.3f ns in %m", $realtime);
        end
        rise_enabled = !scan_en && ce_in;
    end

    // A falling edge passes only after an enabled rising edge, which also
    // catches a pin that falls without a rise seen before it.
    always @(negedge clk) begin
        if (scan_en) begin
            shift_edges++;
        end else if (!rise_enabled) begin
            stray_falls++;
            if (idle_rises + stray_falls <= REPORTED_EDGES)
                $display("macro_clock: falling edge after no enabled rise at %0.3f ns in %m", $realtime);
        end
        rise_enabled = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    final
        $display("macro_clock: watch %m enabled_rises %0d idle_rises %0d stray_falls %0d shift_edges %0d start_rises %0d",
                 enabled_rises, idle_rises, stray_falls, shift_edges, start_rises);

endmodule

bind fakeram_256x64  macro_clock_watch u_clock_watch (.clk(clk), .ce_in(ce_in));
bind fakeram_256x128 macro_clock_watch u_clock_watch (.clk(clk), .ce_in(ce_in));
