// ============================================================================
// orx_cdc_fifo.v : asynchronous FIFO, Gray pointers, show-ahead read
// ============================================================================

module orx_cdc_fifo #(
    parameter WIDTH      = 98,          // word bits, 1 to 256
    parameter DEPTH_LOG2 = 3            // log2 of the word count, 2 to 5
) (
    // write side
    input  wire             wclk,
    input  wire             wrst_n,
    input  wire             push,
    input  wire [WIDTH-1:0] wdata,
    output wire             full,

    // read side
    input  wire             rclk,
    input  wire             rrst_n,
    input  wire             pop,
    output wire [WIDTH-1:0] rdata,
    output wire             empty
);

    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam TOP   = DEPTH_LOG2;

    // Pointers carry one wrap bit above the address. They and their
    // synchronisers clear asynchronously, so both sides agree after a reset
    // with either clock stopped. push must be low while full, pop while empty.
    reg  [WIDTH-1:0] storage [0:DEPTH-1];

    reg  [TOP:0] write_binary;
    reg  [TOP:0] write_gray;
    reg  [TOP:0] read_binary;
    reg  [TOP:0] read_gray;
    wire [TOP:0] write_gray_sync;
    wire [TOP:0] read_gray_sync;

    wire [TOP:0] write_binary_next = write_binary + {{TOP{1'b0}}, 1'b1};
    wire [TOP:0] read_binary_next  = read_binary + {{TOP{1'b0}}, 1'b1};

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    always @(posedge wclk) begin
        if (push) begin
            storage[write_binary[TOP-1:0]] <= wdata;
        end
    end

    always @(posedge wclk or negedge wrst_n) begin
        if (!wrst_n) begin
            write_binary <= {(TOP + 1){1'b0}};
            write_gray   <= {(TOP + 1){1'b0}};
        end else if (push) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    orx_sync #(
        .WIDTH       (TOP + 1),
        .ASYNC_RESET (1)
    ) u_read_pointer_sync (
        .clk   (wclk),
        .rst_n (wrst_n),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    // full: the read pointer one lap behind
    assign full = (write_gray == {~read_gray_sync[TOP:TOP-1], read_gray_sync[TOP-2:0]});

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    always @(posedge rclk or negedge rrst_n) begin
        if (!rrst_n) begin
            read_binary <= {(TOP + 1){1'b0}};
            read_gray   <= {(TOP + 1){1'b0}};
        end else if (pop) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    orx_sync #(
        .WIDTH       (TOP + 1),
        .ASYNC_RESET (1)
    ) u_write_pointer_sync (
        .clk   (rclk),
        .rst_n (rrst_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    assign empty = (read_gray == write_gray_sync);

    // head word, stable while the FIFO is not empty
    assign rdata = storage[read_binary[TOP-1:0]];

endmodule
