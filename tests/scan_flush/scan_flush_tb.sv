// ============================================================================
// scan_flush_tb.sv : shift a pattern through every scan chain
// ============================================================================
// Plusargs: +lengths=FILE, twelve chain lengths in hex, one a line, as the
// stitching stage wrote them.
//
// test_mode and scan_en are high and only scan_clk runs. Each chain gets its
// own pseudo-random bit stream on scan_in. A bit driven before rising edge c
// leaves the chain's last flop after edge c + L - 1, inverted once for every
// flop (SDFH has QN only), so scan_out before edge n must equal the bit of
// cycle n - L, inverted when L is odd. Every cycle from the L-th on is
// compared, on every chain.

`timescale 1ns/10ps

module scan_flush_tb;

    localparam integer CHAINS = 12;
    localparam integer DEPTH  = 8192;       // longest chain plus compared cycles
    localparam integer EXTRA  = 512;        // cycles compared after the longest chain fills
    localparam real    HALF   = 5.0;        // scan_clk at 100 MHz

    reg               scan_clk = 1'b0;
    reg  [CHAINS-1:0] scan_in  = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    wire        rx_cap_req;
    wire        rx_band_sel;
    wire [5:0]  rx_gain_step;
    wire        coef_valid;
    wire [31:0] coef_data;
    wire [3:0]  coef_index;
    wire        coef_band;
    wire [7:0]  ring_out;
    wire        ring_out_frame;

    lychee_orx dut (
        .core_clk       (1'b0),
        .obs_w_clk      (1'b0),
        .obs_n_clk      (1'b0),
        .ring_clk       (1'b0),
        .scan_clk       (scan_clk),
        .rst_n          (1'b1),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .rx_data        (96'd0),
        .rx_valid       (1'b0),
        .rx_band        (1'b0),
        .rx_cap_req     (rx_cap_req),
        .rx_band_sel    (rx_band_sel),
        .rx_gain_step   (rx_gain_step),
        .coef_ready     (1'b0),
        .coef_valid     (coef_valid),
        .coef_data      (coef_data),
        .coef_index     (coef_index),
        .coef_band      (coef_band),
        .ring_in        (8'd0),
        .ring_in_frame  (1'b0),
        .ring_out       (ring_out),
        .ring_out_frame (ring_out_frame)
    );

    reg [31:0] lengths [0:CHAINS-1];
    reg        sent [0:CHAINS-1][0:DEPTH-1];
    reg [31:0] lfsr [0:CHAINS-1];
    integer    compared [0:CHAINS-1];
    integer    mismatches [0:CHAINS-1];
    integer    first_miss [0:CHAINS-1];

    string  lengths_file;
    integer longest;
    integer cycles;
    integer cycle;
    integer chain;
    integer failed;
    reg     expected;

    // Galois LFSR, x^32 + x^22 + x^2 + x + 1
    function automatic [31:0] lfsr_next(input [31:0] state);
        lfsr_next = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
    endfunction

    initial begin
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $fatal(1, "scan_flush: no +lengths=FILE");
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lengths[chain] = 32'hffff_ffff;
        end
        $readmemh(lengths_file, lengths);

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (lengths[chain] == 32'hffff_ffff || lengths[chain] == 0) begin
                $fatal(1, "scan_flush: no length for chain %0d in %s", chain, lengths_file);
            end
            if (lengths[chain] > longest) begin
                longest = lengths[chain];
            end
            lfsr[chain]       = 32'h1234_5678 + chain * 32'h0101_0101;
            compared[chain]   = 0;
            mismatches[chain] = 0;
            first_miss[chain] = -1;
        end
        cycles = longest + EXTRA;
        if (cycles > DEPTH) begin
            $fatal(1, "scan_flush: chains of %0d flops exceed the history of %0d cycles", longest, DEPTH);
        end

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            // drive the bits for rising edge 'cycle'
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr[chain] = lfsr_next(lfsr[chain]);
                sent[chain][cycle] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
            end
            #(HALF);

            // outputs as left by rising edge 'cycle - 1'
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= lengths[chain]) begin
                    expected = sent[chain][cycle - lengths[chain]] ^ lengths[chain][0];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (first_miss[chain] < 0) begin
                            first_miss[chain] = cycle;
                        end
                    end
                end
            end

            scan_clk = 1'b1;
            #(HALF);
            scan_clk = 1'b0;
        end

        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan_flush: chain %2d length %4d inverted %0d compared %4d mismatches %4d%s",
                     chain, lengths[chain], lengths[chain][0], compared[chain], mismatches[chain],
                     mismatches[chain] > 0 ? $sformatf(" first at cycle %0d", first_miss[chain]) : "");
            if (mismatches[chain] > 0 || compared[chain] < EXTRA) begin
                failed = failed + 1;
            end
        end
        if (failed > 0) begin
            $fatal(1, "scan_flush: %0d of %0d chains FAIL", failed, CHAINS);
        end
        $display("scan_flush: all %0d chains pass", CHAINS);
        $finish;
    end

endmodule
