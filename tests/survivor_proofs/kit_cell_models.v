// ============================================================================
// kit_cell_models.v : logic of the rate mux's kit cells, for proofs
// ============================================================================

module BUFx2_ASAP7_75t_R (
    input  wire A,
    output wire Y
);
    assign Y = A;
endmodule

module INVx2_ASAP7_75t_SL (
    input  wire A,
    output wire Y
);
    assign Y = ~A;
endmodule

module AND2x4_ASAP7_75t_SL (
    input  wire A,
    input  wire B,
    output wire Y
);
    assign Y = A & B;
endmodule

module OR2x4_ASAP7_75t_SL (
    input  wire A,
    input  wire B,
    output wire Y
);
    assign Y = A | B;
endmodule

module AO22x2_ASAP7_75t_SL (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);
    assign Y = (A1 & A2) | (B1 & B2);
endmodule
