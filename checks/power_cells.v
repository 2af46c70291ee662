// Scan flops for netlist simulation

// The kit's models clock through wires that only a timing check drives, and
// a simulator without timing checks leaves them floating. These two stand in
// for them with the same function.
module sg13g2_sdfrbpq_1 (
    output reg Q,
    input wire CLK,
    input wire D,
    input wire RESET_B,
    input wire SCD,
    input wire SCE
);

    always @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= SCE ? SCD : D;
    end

endmodule


module sg13g2_sdfrbpq_2 (
    output reg Q,
    input wire CLK,
    input wire D,
    input wire RESET_B,
    input wire SCD,
    input wire SCE
);

    always @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= SCE ? SCD : D;
    end

endmodule
