// ============================================================================
// step_counters.v : per-step history registers for proofs on several clocks
// ============================================================================

// One prover cycle is one step, and each clock may change in any step.
// step_previous holds its input of the step before.
module step_previous (
    input  wire signal,
    output reg  previous
);

    initial previous = 1'b0;

    always @($global_clock) begin
        previous <= signal;
    end

endmodule

// Counts steps with count set since the last step with clear set, and
// stops at limit. A step with both clears. The limit is a port, because the
// wrappers that use these modules are read by another frontend, which sees
// no parameters here.
module step_count (
    input  wire       clear,
    input  wire       count,
    input  wire [3:0] limit,
    output reg  [3:0] value
);

    initial value = 4'd0;

    always @($global_clock) begin
        if (clear)
            value <= 4'd0;
        else if (count && (value != limit))
            value <= value + 4'd1;
    end

endmodule
