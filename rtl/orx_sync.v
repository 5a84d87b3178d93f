// ============================================================================
// orx_sync.v : two-flop synchroniser
// ============================================================================

module orx_sync #(
    parameter WIDTH       = 1,          // bits, 1 to 64
    parameter ASYNC_RESET = 0           // 1: asynchronous reset, 0: synchronous
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    assign q = stage2;

    generate
        if (ASYNC_RESET != 0) begin : g_async
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stage1 <= {WIDTH{1'b0}};
                    stage2 <= {WIDTH{1'b0}};
                end else begin
                    stage1 <= d;
                    stage2 <= stage1;
                end
            end
        end else begin : g_sync
            always @(posedge clk) begin
                if (!rst_n) begin
                    stage1 <= {WIDTH{1'b0}};
                    stage2 <= {WIDTH{1'b0}};
                end else begin
                    stage1 <= d;
                    stage2 <= stage1;
                end
            end
        end
    endgenerate

endmodule
