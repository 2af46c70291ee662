// Multiplier cut to a free product

module wae_lane_multiplier #(
    parameter A_WIDTH = 26,
    parameter B_WIDTH = 27,
    parameter P_WIDTH = 53
) (
    (* keep *) input wire [A_WIDTH-1:0] a,
    (* keep *) input wire [B_WIDTH-1:0] b,
    (* keep *) input wire [P_WIDTH-1:0] c,
    output wire [P_WIDTH-1:0] p
);

    // Give any product in any cycle, and keep the operands for the proof, which ties the two
    // copies' products together
    (* anyseq *) wire [P_WIDTH-1:0] product;
    assign p = product;

endmodule
