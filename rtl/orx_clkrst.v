// ============================================================================
// orx_clkrst.v : rate mux, test muxes and reset synchronisers
// ============================================================================

module orx_clkrst (
    input  wire core_clk,
    input  wire obs_w_clk,
    input  wire obs_n_clk,
    input  wire ring_clk,
    input  wire scan_clk,
    input  wire rst_n,
    input  wire test_mode,
    input  wire cap_rate,
    output wire core_clk_root,
    output wire cap_clk_root,
    output wire ring_clk_root,
    output wire core_rst_n,
    output wire cap_rst_n,
    output wire ring_rst_n,
    output reg  en_w,
    output reg  en_n
);

    wire wide_rst_n;
    wire narrow_rst_n;
    wire wide_gated_clk;
    wire narrow_gated_clk;
    wire rate_clk;
    wire test_mode_n;

    // ------------------------------------------------------------------------
    // Enable chain resets
    // ------------------------------------------------------------------------
    // Each chain is cleared by a synchroniser on its own clock, so a reset
    // never cuts a phase: the enable falls only on its clock's falling edge.
    orx_reset_sync u_wide_reset_sync (
        .clk       (obs_w_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (wide_rst_n)
    );

    orx_reset_sync u_narrow_reset_sync (
        .clk       (obs_n_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (narrow_rst_n)
    );

    // ------------------------------------------------------------------------
    // Wide enable chain, obs_w falling edge
    // ------------------------------------------------------------------------
    reg  wide_select_stage1;
    reg  wide_select_stage2;
    reg  wide_other_stage1;
    reg  wide_other_stage2;
    wire wide_rate_select;

    // Each mode holds the synchronised select here by case analysis. A kit
    // cell keeps the pin's name and polarity, which the second stage's own
    // output loses in synthesis (an inverting flop with a generated name).
    BUFx2_ASAP7_75t_R u_wide_select_buf (
        .A (wide_select_stage2),
        .Y (wide_rate_select)
    );

    always @(negedge obs_w_clk) begin
        if (!wide_rst_n) begin
            wide_select_stage1 <= 1'b0;
            wide_select_stage2 <= 1'b0;
            wide_other_stage1  <= 1'b0;
            wide_other_stage2  <= 1'b0;
            en_w               <= 1'b0;
        end else begin
            wide_select_stage1 <= ~cap_rate;
            wide_select_stage2 <= wide_select_stage1;
            wide_other_stage1  <= en_n;
            wide_other_stage2  <= wide_other_stage1;
            en_w               <= wide_rate_select & ~wide_other_stage2;
        end
    end

    // ------------------------------------------------------------------------
    // Narrow enable chain, obs_n falling edge
    // ------------------------------------------------------------------------
    // The narrow select waits for the ring reset to end. A short rst_n pulse
    // could otherwise restart the narrow chain on the CAP_RATE of before the
    // reset, which the ring clears a ring_clk cycle later, while the wide
    // chain starts on the cleared value. Both inputs are ring-domain flops
    // and CAP_RATE is already 0 when the ring reset ends, so the AND output
    // changes once per event and never glitches.
    wire narrow_select = cap_rate & ring_rst_n;

    reg  narrow_select_stage1;
    reg  narrow_select_stage2;
    reg  narrow_other_stage1;
    reg  narrow_other_stage2;
    wire narrow_rate_select;

    BUFx2_ASAP7_75t_R u_narrow_select_buf (
        .A (narrow_select_stage2),
        .Y (narrow_rate_select)
    );

    always @(negedge obs_n_clk) begin
        if (!narrow_rst_n) begin
            narrow_select_stage1 <= 1'b0;
            narrow_select_stage2 <= 1'b0;
            narrow_other_stage1  <= 1'b0;
            narrow_other_stage2  <= 1'b0;
            en_n                 <= 1'b0;
        end else begin
            narrow_select_stage1 <= narrow_select;
            narrow_select_stage2 <= narrow_select_stage1;
            narrow_other_stage1  <= en_w;
            narrow_other_stage2  <= narrow_other_stage1;
            en_n                 <= narrow_rate_select & ~narrow_other_stage2;
        end
    end

    // ------------------------------------------------------------------------
    // Rate mux
    // ------------------------------------------------------------------------
    // Kit cells keep synthesis off the clock path.
    AND2x4_ASAP7_75t_SL u_rate_and_w (
        .A (obs_w_clk),
        .B (en_w),
        .Y (wide_gated_clk)
    );

    AND2x4_ASAP7_75t_SL u_rate_and_n (
        .A (obs_n_clk),
        .B (en_n),
        .Y (narrow_gated_clk)
    );

    OR2x4_ASAP7_75t_SL u_rate_or (
        .A (wide_gated_clk),
        .B (narrow_gated_clk),
        .Y (rate_clk)
    );

    // ------------------------------------------------------------------------
    // Test muxes
    // ------------------------------------------------------------------------
    INVx2_ASAP7_75t_SL u_test_mode_inv (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x2_ASAP7_75t_SL u_test_mux_core (
        .A1 (test_mode),
        .A2 (scan_clk),
        .B1 (test_mode_n),
        .B2 (core_clk),
        .Y  (core_clk_root)
    );

    AO22x2_ASAP7_75t_SL u_test_mux_cap (
        .A1 (test_mode),
        .A2 (scan_clk),
        .B1 (test_mode_n),
        .B2 (rate_clk),
        .Y  (cap_clk_root)
    );

    AO22x2_ASAP7_75t_SL u_test_mux_ring (
        .A1 (test_mode),
        .A2 (scan_clk),
        .B1 (test_mode_n),
        .B2 (ring_clk),
        .Y  (ring_clk_root)
    );

    // ------------------------------------------------------------------------
    // Domain reset synchronisers
    // ------------------------------------------------------------------------
    // The capture reset releases only once the selected enable runs the
    // capture root.
    orx_reset_sync u_core_reset_sync (
        .clk       (core_clk_root),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    orx_reset_sync u_cap_reset_sync (
        .clk       (cap_clk_root),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (cap_rst_n)
    );

    orx_reset_sync u_ring_reset_sync (
        .clk       (ring_clk_root),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_n)
    );

endmodule
