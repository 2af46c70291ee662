// Lane multiplier with addend

module wae_lane_multiplier #(
    parameter A_WIDTH = 26,
    parameter B_WIDTH = 27,
    parameter P_WIDTH = 53
) (
    input  wire [A_WIDTH-1:0] a,
    input  wire [B_WIDTH-1:0] b,
    input  wire [P_WIDTH-1:0] c,
    output wire [P_WIDTH-1:0] p
);

    // Form the signed product at the result width before adding the unsigned addend, because
    // an unsigned operand in the same expression would zero-extend a and b
    wire signed [P_WIDTH-1:0] product = $signed(a) * $signed(b);

    // p = a * b + c modulo 2^P_WIDTH
    assign p = product + c;

endmodule
