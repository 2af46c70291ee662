// Lane multiplier against the Booth tree

module tb_multiplier;

    localparam A_WIDTH = 26;
    localparam B_WIDTH = 27;
    localparam P_WIDTH = 53;

    logic [A_WIDTH-1:0] a;
    logic [B_WIDTH-1:0] b;
    logic [P_WIDTH-1:0] c;
    wire  [P_WIDTH-1:0] product;
    wire  [P_WIDTH-1:0] product_booth;

    wae_lane_multiplier #(.A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH), .P_WIDTH(P_WIDTH)) multiplier (
        .a(a),
        .b(b),
        .c(c),
        .p(product)
    );

    wae_lane_multiplier_booth #(.A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH), .P_WIDTH(P_WIDTH)) booth (
        .a(a),
        .b(b),
        .c(c),
        .p(product_booth)
    );

    int unsigned vectors;
    int unsigned failures;
    int unsigned corner_vectors;

    // Work out the product in 64 bits, apart from both designs
    function automatic logic [P_WIDTH-1:0] expected(input logic [A_WIDTH-1:0] x, input logic [B_WIDTH-1:0] y,
                                                    input logic [P_WIDTH-1:0] z);
        longint signed wide_x;
        longint signed wide_y;
        longint signed sum;
        wide_x = longint'($signed(x));
        wide_y = longint'($signed(y));
        sum = wide_x * wide_y + longint'({11'd0, z});
        return sum[P_WIDTH-1:0];
    endfunction

    task automatic check(input logic [A_WIDTH-1:0] x, input logic [B_WIDTH-1:0] y, input logic [P_WIDTH-1:0] z);
        logic [P_WIDTH-1:0] want;
        a = x;
        b = y;
        c = z;
        #1;
        want = expected(x, y, z);
        vectors++;
        if (product !== product_booth || product !== want) begin
            failures++;
            if (failures <= 10)
                $display("FAIL a=%h b=%h c=%h: operator %h, Booth %h, expected %h", x, y, z, product, product_booth, want);
        end
    endtask

    // Corner operands of each width
    logic [A_WIDTH-1:0] corners_a [$];
    logic [B_WIDTH-1:0] corners_b [$];
    logic [P_WIDTH-1:0] corners_c [$];

    initial begin
        int unsigned random_vectors;
        int unsigned seed;
        logic [A_WIDTH-1:0] x;
        logic [B_WIDTH-1:0] y;
        logic [P_WIDTH-1:0] z;
        logic [P_WIDTH-1:0] digest;

        if (!$value$plusargs("vectors=%d", random_vectors))
            random_vectors = 1000000;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        // Collect zero, one, two, all ones, the extremes and alternating bits
        corners_a = '{'0, 1, 2, '1, '1 - 1, {1'b0, {(A_WIDTH-1){1'b1}}}, {1'b1, {(A_WIDTH-1){1'b0}}},
                      {1'b1, {(A_WIDTH-2){1'b0}}, 1'b1}, {(A_WIDTH/2){2'b10}}, {(A_WIDTH/2){2'b01}},
                      {1'b0, {(A_WIDTH-2){1'b1}}, 1'b0}};
        corners_b = '{'0, 1, 2, '1, '1 - 1, {1'b0, {(B_WIDTH-1){1'b1}}}, {1'b1, {(B_WIDTH-1){1'b0}}},
                      {1'b1, {(B_WIDTH-2){1'b0}}, 1'b1}, {1'b1, {(B_WIDTH/2){2'b01}}}, {1'b0, {(B_WIDTH/2){2'b10}}},
                      {1'b0, {(B_WIDTH-2){1'b1}}, 1'b0}};
        corners_c = '{'0, 1, '1, {1'b1, {(P_WIDTH-1){1'b0}}}, {1'b0, {(P_WIDTH-1){1'b1}}},
                      {1'b1, {(P_WIDTH/2){2'b01}}}, {1'b0, {(P_WIDTH/2){2'b10}}}};

        // Run every combination of corners
        $display("corners: %0d x %0d x %0d", corners_a.size(), corners_b.size(), corners_c.size());
        foreach (corners_a[i])
            foreach (corners_b[j])
                foreach (corners_c[k])
                    check(corners_a[i], corners_b[j], corners_c[k]);

        // Walk one bit, and one clear bit, through each operand against the corners
        for (int bit_a = 0; bit_a < A_WIDTH; bit_a++)
            foreach (corners_b[j]) begin
                x = '0;
                x[bit_a] = 1'b1;
                check(x, corners_b[j], '0);
                check(~x, corners_b[j], '1);
            end
        for (int bit_b = 0; bit_b < B_WIDTH; bit_b++)
            foreach (corners_a[i]) begin
                y = '0;
                y[bit_b] = 1'b1;
                check(corners_a[i], y, '1);
                check(corners_a[i], ~y, '0);
            end
        corner_vectors = vectors;
        $display("corner vectors: %0d, %0d failed", corner_vectors, failures);

        // Random operands, a quarter of them with a corner in one place
        digest = '0;
        for (int unsigned n = 0; n < random_vectors; n++) begin
            x = {$urandom, $urandom};
            y = {$urandom, $urandom};
            z = {$urandom, $urandom};
            case ($urandom_range(7))
                0: x = corners_a[$urandom_range(corners_a.size() - 1)];
                1: y = corners_b[$urandom_range(corners_b.size() - 1)];
                default: ;
            endcase
            check(x, y, z);
            digest = {digest[P_WIDTH-2:0], digest[P_WIDTH-1]} ^ {x, y} ^ z;
            if ((n + 1) % 250000 == 0)
                $display("random vectors: %0d, %0d failed so far", n + 1, failures);
        end

        $display("vectors: %0d (%0d corner, %0d random, seed %0d, operand digest %h)", vectors, corner_vectors,
                 random_vectors, seed, digest);
        $display("%0d passed, %0d failed", vectors - failures, failures);
        $finish;
    end

endmodule
