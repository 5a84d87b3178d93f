// ============================================================================
// orx_rx_front.v : receiver port registers and capture control
// ============================================================================

module orx_rx_front (
    input  wire        clk,
    input  wire        rst_n,

    // receiver port
    input  wire [95:0] rx_data,
    input  wire        rx_valid,
    input  wire        rx_band,
    output reg         rx_cap_req,
    output reg         rx_band_sel,
    output reg  [5:0]  rx_gain_step,

    // gain steps from the ring
    input  wire [5:0]  gain_step0,
    input  wire [5:0]  gain_step1,

    // capture commands from the core
    input  wire        cmd_toggle,
    input  wire        cmd_start,
    input  wire        cmd_band,
    output wire        cmd_ack_toggle,

    // FIFO write side
    output wire        fifo_push,
    output wire [97:0] fifo_wdata,
    input  wire        fifo_full
);

    localparam [8:0] SAMPLE_510 = 9'd510;
    localparam [8:0] SAMPLE_511 = 9'd511;

    // ------------------------------------------------------------------------
    // Input port registers
    // ------------------------------------------------------------------------
    // No reset and no logic ahead of them, for input hold. The sample is
    // qualified downstream by the request sampled at the same edge.
    reg [95:0] port_data;
    reg        port_valid;
    reg        port_band;

    always @(posedge clk) begin
        port_data  <= rx_data;
        port_valid <= rx_valid;
        port_band  <= rx_band;
    end

    // ------------------------------------------------------------------------
    // Command handshake
    // ------------------------------------------------------------------------
    // The acknowledge is the last command toggle acted on: it follows the
    // synchronised toggle at the edge that carries out the command. cmd_start
    // and cmd_band are held by the core until then.
    wire cmd_toggle_sync;
    reg  cmd_seen;

    orx_sync u_cmd_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cmd_toggle),
        .q     (cmd_toggle_sync)
    );

    wire cmd_new   = cmd_toggle_sync ^ cmd_seen;
    wire start_now = cmd_new & cmd_start;
    wire abort_now = cmd_new & ~cmd_start;

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_seen <= 1'b0;
        end else begin
            cmd_seen <= cmd_toggle_sync;
        end
    end

    assign cmd_ack_toggle = cmd_seen;

    // ------------------------------------------------------------------------
    // Sample accept
    // ------------------------------------------------------------------------
    // request_at_edge and band_at_edge hold the request as the pins saw it at
    // the edge that took the sample in the port registers.
    reg       request_at_edge;
    reg       band_at_edge;
    reg [8:0] stored_count;

    wire sample_taken = port_valid & request_at_edge & (port_band == band_at_edge);

    // The cap writer pops a word every core cycle, so the FIFO never fills.
    assign fifo_push  = sample_taken & ~fifo_full & ~abort_now;
    assign fifo_wdata = {stored_count == SAMPLE_511, band_at_edge, port_data};

    always @(posedge clk) begin
        if (!rst_n) begin
            request_at_edge <= 1'b0;
            band_at_edge    <= 1'b0;
        end else begin
            request_at_edge <= rx_cap_req & ~abort_now;
            band_at_edge    <= rx_band_sel;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stored_count <= 9'd0;
        end else if (start_now) begin
            stored_count <= 9'd0;
        end else if (fifo_push) begin
            stored_count <= stored_count + 9'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Capture request
    // ------------------------------------------------------------------------
    // The request falls at the edge that takes the 512th sample, so it is
    // decided from the pins: one match term past the port. 511 samples are
    // taken once the count and the sample in flight add up to 511.
    wire last_armed = ((stored_count == SAMPLE_511) & ~sample_taken) |
                      ((stored_count == SAMPLE_510) & sample_taken);
    wire last_at_pin = last_armed & rx_valid & (rx_band == rx_band_sel);

    // The request clears asynchronously so that it falls at once with the
    // reset, even with the capture clock stopped.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_cap_req <= 1'b0;
        end else if (start_now) begin
            rx_cap_req <= 1'b1;
        end else if (abort_now | last_at_pin) begin
            rx_cap_req <= 1'b0;
        end
    end

    // band and gain step, stable while the request is high
    always @(posedge clk) begin
        if (!rst_n) begin
            rx_band_sel  <= 1'b0;
            rx_gain_step <= 6'd0;
        end else if (start_now) begin
            rx_band_sel  <= cmd_band;
            rx_gain_step <= cmd_band ? gain_step1 : gain_step0;
        end
    end

endmodule
