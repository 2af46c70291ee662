// Span lane

module wae_lane #(
    parameter LANES = 4,
    parameter INDEX = 0
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire               scan_en,
    input  wire                 line_start,
    input  wire [20:0]          line_ys,
    input  wire [11:0]          line_width,
    input  wire                 tri_valid,
    output wire                 tri_ready,
    input  wire [113:0]         tri_p0,
    input  wire [113:0]         tri_p1,
    input  wire [113:0]         tri_p2,
    input  wire [9:0]           tri_seq,
    input  wire [LANES*100-1:0] order_state_all,
    output wire [99:0]          order_state,
    output wire                 frag_valid,
    output wire [65:0]          frag_data,
    input  wire                 frag_accept,
    output wire                 lane_idle
);

    // setup slot control
    reg [16:1] step;
    reg [9:0]  setup_seq;
    wire       setting_up = |step;

    // span register and stepping slot control
    reg        ready_valid;
    reg        stepping;
    reg        out_valid;
    reg        blocked;
    wire       move = ready_valid & ~stepping;
    wire       accepted = frag_accept & frag_valid;

    // A finished setup is captured at the end of step 16 only if the span
    // register is free by then, else the slot stays in step 16. The next
    // triangle can be taken at the same edge, since the capture saves every
    // value that its loads overwrite.
    wire capture = step[16] & (~ready_valid | move);
    assign tri_ready = ~setting_up | capture;
    wire take = tri_valid & tri_ready;

    // capture and take as the clock gates see them
    wire slot_busy = stepping;
    wire ready_enable = step[16] & ~(ready_valid & slot_busy);
    wire take_enable = tri_valid & (~setting_up | ready_enable);

    // setup steps that load each group, which open its clock gate
    localparam [16:1] CROSSING7_STEPS = 16'b0000_0000_0100_0000;
    localparam [16:1] CROSSING8_STEPS = 16'b0000_0000_1000_0000;
    localparam [16:1] CROSSING9_STEPS = 16'b0000_0001_0000_0000;
    localparam [16:1] CROSSING10_STEPS = 16'b0000_0010_0000_0000;
    localparam [16:1] CROSSING11_STEPS = 16'b0000_0100_0000_0000;
    localparam [16:1] START_STEPS = 16'b0100_0000_0000_0000;
    localparam [16:1] EDGE_STEPS = 16'b0000_0000_0000_0001;
    localparam [16:1] ENDS_STEPS = 16'b0000_0001_0000_0000;
    localparam [16:1] GRADIENT_Q_STEPS = 16'b0010_0000_0000_0000;
    localparam [16:1] PRODUCT_HOLD_STEPS = 16'b0011_0000_0011_0010;
    localparam [16:1] GRADIENT_HOLD_STEPS = 16'b0111_0000_0000_0000;
    localparam [16:1] OPERAND_A0_STEPS = 16'b0010_1110_0010_1110;
    localparam [16:1] OPERAND_B0_STEPS = 16'b0111_1111_1110_1110;
    localparam [16:1] OPERAND_C0_STEPS = 16'b0110_0001_1110_0000;
    localparam [16:1] OPERAND_A1_STEPS = 16'b0010_1000_0101_1111;
    localparam [16:1] OPERAND_B1_STEPS = 16'b0011_1011_1101_1111;
    localparam [16:1] OPERAND_C1_STEPS = 16'b0010_0011_1100_0000;

    // vertex registers
    // The crossing of edge A overwrites entry 0, that of edge B entry 1, and
    // the span's start values entry 2, each once its last reader is done.
    // An entry's attributes are separate registers, grouped by the step
    // that overwrites them, each group behind its own clock gate.
    reg signed [19:0] vertex0_y;
    reg signed [19:0] vertex1_y;
    reg signed [19:0] vertex2_y;
    reg signed [19:0] vertex0_x;
    reg signed [19:0] vertex1_x;
    reg signed [19:0] vertex2_x;
    reg        [22:0] vertex0_q;
    reg        [22:0] vertex1_q;
    reg        [22:0] vertex2_q;
    reg        [25:0] vertex0_u;
    reg        [25:0] vertex1_u;
    reg        [25:0] vertex2_u;
    reg        [24:0] vertex0_v;
    reg        [24:0] vertex1_v;
    reg        [24:0] vertex2_v;
    wire signed [19:0] vertex_y [0:2];
    wire signed [19:0] vertex_x [0:2];
    wire       [22:0] vertex_q [0:2];
    wire       [25:0] vertex_u [0:2];
    wire       [24:0] vertex_v [0:2];

    assign vertex_y[0] = vertex0_y;
    assign vertex_y[1] = vertex1_y;
    assign vertex_y[2] = vertex2_y;
    assign vertex_x[0] = vertex0_x;
    assign vertex_x[1] = vertex1_x;
    assign vertex_x[2] = vertex2_x;
    assign vertex_q[0] = vertex0_q;
    assign vertex_q[1] = vertex1_q;
    assign vertex_q[2] = vertex2_q;
    assign vertex_u[0] = vertex0_u;
    assign vertex_u[1] = vertex1_u;
    assign vertex_u[2] = vertex2_u;
    assign vertex_v[0] = vertex0_v;
    assign vertex_v[1] = vertex1_v;
    assign vertex_v[2] = vertex2_v;

    // multiplier operands and their addend modes
    reg        [24:0] operand_a0;
    reg signed [26:0] operand_b0;
    reg signed [26:0] operand_c0;
    reg        [2:0]  mode0;
    reg signed [25:0] operand_a1;
    reg signed [26:0] operand_b1;
    reg signed [26:0] operand_c1;
    reg        [4:0]  mode1;

    localparam MODE_MR0 = 0;
    localparam MODE_R0D = 1;
    localparam MODE_LERP = 2;
    localparam MODE_AREA1 = 3;
    localparam MODE_AREA2 = 4;

    // edge choice and crossing intermediates
    reg [2:0]  a_end_a;
    reg [2:0]  b_end_a;
    reg [2:0]  a_end_b;
    reg [2:0]  b_end_b;
    reg        degenerate;
    reg [4:0]  shift_a;
    reg [4:0]  shift_b;
    reg [43:0] product_hold;
    reg        back;
    reg        left_is_a;
    reg        same_x;
    reg [11:0] span_xs;
    reg signed [12:0] span_xe;
    reg        empty;

    wire signed [52:0] product0;
    wire signed [52:0] product1;

    // unpack the triangle
    wire [113:0] tri_word [0:2];
    assign tri_word[0] = tri_p0;
    assign tri_word[1] = tri_p1;
    assign tri_word[2] = tri_p2;

    // Vertex 2's y: open on a take
    wire triangle_enable = take_enable;
    wire triangle_clock;

    wae_clock_gate triangle_gate (
        .clk     (clk),
        .en      (triangle_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (triangle_clock)
    );

    // Every rule passes on unknown values, which a four-state simulation
    // holds from time zero until the first reset.
    always @(posedge clk) begin
        if (rst_n)
            assert ((triangle_enable ^ take) !== 1'b1)
                else $error("triangle: clock gate differs from the load");
    end

    always @(posedge triangle_clock) begin
        vertex2_y <= tri_word[2][93:74];
    end

    // The y entries and vertex 2's x and u are not read after step 9, so
    // steps 13 to 15 park the gradient work in them rather than in registers
    // of its own: the products behind Gq and Gu and then Gu in vertex 2's x
    // and u, and Gq in the first two y entries. All of it is captured at the
    // end of step 16, where a take may load the entries again.
    wire signed [39:0] gradient_q = {vertex1_y, vertex0_y};
    wire signed [39:0] gradient_u = {vertex2_x[13:0], vertex2_u};
    wire        [43:0] gradient_hold = {vertex2_x[17:0], vertex2_u};
    wire signed [39:0] gradient;

    // Vertex 0 and 1's y, then Gq: open on a take and in step 14
    wire gradient_q_enable = take_enable | (|(step & GRADIENT_Q_STEPS));
    wire gradient_q_clock;

    wae_clock_gate gradient_q_gate (
        .clk     (clk),
        .en      (gradient_q_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (gradient_q_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((gradient_q_enable ^ (take | step[14])) !== 1'b1)
                else $error("y entries and Gq: clock gate differs from the load");
    end

    always @(posedge gradient_q_clock) begin
        if (take) begin
            vertex0_y <= tri_word[0][93:74];
            vertex1_y <= tri_word[1][93:74];
        end else begin
            vertex0_y <= gradient[19:0];
            vertex1_y <= gradient[39:20];
        end
    end

    // Vertex 2's x and u, then the gradient products and Gu: open on a take and in steps 13 to 15
    wire gradient_hold_enable = take_enable | (|(step & GRADIENT_HOLD_STEPS));
    wire gradient_hold_clock;

    wae_clock_gate gradient_hold_gate (
        .clk     (clk),
        .en      (gradient_hold_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (gradient_hold_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((gradient_hold_enable ^ (take | step[13] | step[14] | step[15])) !== 1'b1)
                else $error("vertex 2's x and u and the gradient work: clock gate differs from the load");
    end

    always @(posedge gradient_hold_clock) begin
        if (take) begin
            vertex2_x <= tri_word[2][113:94];
            vertex2_u <= tri_word[2][50:25];
        end else if (step[15]) begin
            vertex2_x <= {{6{gradient[39]}}, gradient[39:26]};
            vertex2_u <= gradient[25:0];
        end else begin
            vertex2_x <= {{2{product0[43]}}, product0[43:26]};
            vertex2_u <= product0[25:0];
        end
    end

    // Edge A's x: open on a take and in step 7
    wire crossing7_enable = take_enable | (|(step & CROSSING7_STEPS));
    wire crossing7_clock;

    wae_clock_gate crossing7_gate (
        .clk     (clk),
        .en      (crossing7_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (crossing7_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((crossing7_enable ^ (take | step[7])) !== 1'b1)
                else $error("edge A's x: clock gate differs from the load");
    end

    always @(posedge crossing7_clock) begin
        if (take)
            vertex0_x <= tri_word[0][113:94];
        else
            vertex0_x <= product0[43:24];
    end

    // Edge B's x and edge A's q: open on a take and in step 8
    wire crossing8_enable = take_enable | (|(step & CROSSING8_STEPS));
    wire crossing8_clock;

    wae_clock_gate crossing8_gate (
        .clk     (clk),
        .en      (crossing8_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (crossing8_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((crossing8_enable ^ (take | step[8])) !== 1'b1)
                else $error("step 8 crossings: clock gate differs from the load");
    end

    always @(posedge crossing8_clock) begin
        if (take) begin
            vertex1_x <= tri_word[1][113:94];
            vertex0_q <= tri_word[0][73:51];
        end else begin
            vertex1_x <= product1[43:24];
            vertex0_q <= product0[46:24];
        end
    end

    // Edge B's q and edge A's u: open on a take and in step 9
    wire crossing9_enable = take_enable | (|(step & CROSSING9_STEPS));
    wire crossing9_clock;

    wae_clock_gate crossing9_gate (
        .clk     (clk),
        .en      (crossing9_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (crossing9_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((crossing9_enable ^ (take | step[9])) !== 1'b1)
                else $error("step 9 crossings: clock gate differs from the load");
    end

    always @(posedge crossing9_clock) begin
        if (take) begin
            vertex1_q <= tri_word[1][73:51];
            vertex0_u <= tri_word[0][50:25];
        end else begin
            vertex1_q <= product1[46:24];
            vertex0_u <= product0[49:24];
        end
    end

    // Edge B's u and edge A's v: open on a take and in step 10
    wire crossing10_enable = take_enable | (|(step & CROSSING10_STEPS));
    wire crossing10_clock;

    wae_clock_gate crossing10_gate (
        .clk     (clk),
        .en      (crossing10_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (crossing10_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((crossing10_enable ^ (take | step[10])) !== 1'b1)
                else $error("step 10 crossings: clock gate differs from the load");
    end

    always @(posedge crossing10_clock) begin
        if (take) begin
            vertex1_u <= tri_word[1][50:25];
            vertex0_v <= tri_word[0][24:0];
        end else begin
            vertex1_u <= product1[49:24];
            vertex0_v <= product0[48:24];
        end
    end

    // Edge B's v: open on a take and in step 11
    wire crossing11_enable = take_enable | (|(step & CROSSING11_STEPS));
    wire crossing11_clock;

    wae_clock_gate crossing11_gate (
        .clk     (clk),
        .en      (crossing11_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (crossing11_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((crossing11_enable ^ (take | step[11])) !== 1'b1)
                else $error("edge B's v: clock gate differs from the load");
    end

    always @(posedge crossing11_clock) begin
        if (take)
            vertex1_v <= tri_word[1][24:0];
        else
            vertex1_v <= product1[48:24];
    end

    // Span start values: open on a take and in step 15
    wire start_enable = take_enable | (|(step & START_STEPS));
    wire start_clock;

    wae_clock_gate start_gate (
        .clk     (clk),
        .en      (start_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (start_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((start_enable ^ (take | step[15])) !== 1'b1)
                else $error("span start values: clock gate differs from the load");
    end

    always @(posedge start_clock) begin
        if (take) begin
            vertex2_q <= tri_word[2][73:51];
            vertex2_v <= tri_word[2][24:0];
        end else begin
            vertex2_q <= product0[46:24];
            vertex2_v <= product1[48:24];
        end
    end

    // select a vertex by a one-hot end
    function signed [19:0] pick_y;
        input [2:0] which;
        input signed [19:0] y0;
        input signed [19:0] y1;
        input signed [19:0] y2;
        begin
            pick_y = ({20{which[0]}} & y0) | ({20{which[1]}} & y1) | ({20{which[2]}} & y2);
        end
    endfunction

    // step 1: the two crossing edges, lower end first
    wire signed [20:0] ys = line_ys;
    wire [2:0] at_or_below = {vertex_y[2] <= ys, vertex_y[1] <= ys, vertex_y[0] <= ys};
    wire cross01 = at_or_below[0] ^ at_or_below[1];
    wire cross12 = at_or_below[1] ^ at_or_below[2];
    wire cross20 = at_or_below[2] ^ at_or_below[0];

    wire [2:0] edge_a_i = cross01 ? 3'b001 : 3'b010;
    wire [2:0] edge_a_j = cross01 ? 3'b010 : 3'b100;
    wire [2:0] edge_b_i = (cross01 & cross12) ? 3'b010 : 3'b100;
    wire [2:0] edge_b_j = (cross01 & cross12) ? 3'b100 : 3'b001;
    wire [2:0] lower_a = |(edge_a_i & at_or_below) ? edge_a_i : edge_a_j;
    wire [2:0] upper_a = |(edge_a_i & at_or_below) ? edge_a_j : edge_a_i;
    wire [2:0] lower_b = |(edge_b_i & at_or_below) ? edge_b_i : edge_b_j;
    wire [2:0] upper_b = |(edge_b_i & at_or_below) ? edge_b_j : edge_b_i;

    // Edge choice: open in step 1
    wire edge_enable = |(step & EDGE_STEPS);
    wire edge_clock;

    wae_clock_gate edge_gate (
        .clk     (clk),
        .en      (edge_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (edge_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((edge_enable ^ step[1]) !== 1'b1)
                else $error("edge choice: clock gate differs from the load");
    end

    always @(posedge edge_clock) begin
        a_end_a <= lower_a;
        b_end_a <= upper_a;
        a_end_b <= lower_b;
        b_end_b <= upper_b;
        degenerate <= ~(cross01 | cross12 | cross20);
    end

    // Edge heights from the chosen ends in steps 2 and 3, and the span's
    // width in step 10. The y and x entries hold still from step 1 to 3 and
    // from step 9 to 10, so these need no registers of their own.
    wire signed [20:0] height_a = pick_y(b_end_a, vertex_y[0], vertex_y[1], vertex_y[2])
        - pick_y(a_end_a, vertex_y[0], vertex_y[1], vertex_y[2]);
    wire signed [20:0] height_b = pick_y(b_end_b, vertex_y[0], vertex_y[1], vertex_y[2])
        - pick_y(a_end_b, vertex_y[0], vertex_y[1], vertex_y[2]);
    wire signed [20:0] span_width;

    // reciprocal seed, shared by both edges and the span
    wire [19:0] normalize_in = step[3] ? height_b[19:0] : (step[10] ? span_width[19:0] : height_a[19:0]);

    function [4:0] leading_zeros;
        input [19:0] value;
        integer j;
        begin
            leading_zeros = 5'd0;
            for (j = 0; j < 20; j = j + 1)
                if (value[j])
                    leading_zeros = 5'd19 - j[4:0];
        end
    endfunction

    wire [4:0]  normalize_zeros = leading_zeros(normalize_in);
    wire [19:0] normalized = normalize_in << normalize_zeros;
    wire [15:0] mantissa = normalized[19:4];
    wire [4:0]  exponent = 5'd19 - normalize_zeros;
    wire [15:0] seed;

    wae_recip_table recip_table (
        .index(mantissa[14:8]),
        .r0(seed)
    );

    // -seed - 1, as mantissa * (-seed - 1) + 2^31 + mantissa is 2^31 - mantissa * seed
    wire signed [26:0] seed_inverted = {11'h7FF, ~seed};

    // step 9: left and right ends, first and last pixel
    wire signed [20:0] cross_diff_ab = vertex_x[0] - vertex_x[1];
    wire signed [20:0] cross_diff_ba = vertex_x[1] - vertex_x[0];
    wire signed [20:0] start_a = (vertex_x[0] + 21'sd127) >>> 8;
    wire signed [20:0] start_b = (vertex_x[1] + 21'sd127) >>> 8;
    wire               a_is_left = cross_diff_ab[20];
    wire signed [20:0] start_left = a_is_left ? start_a : start_b;
    wire signed [20:0] start_right = a_is_left ? start_b : start_a;
    wire signed [20:0] width_signed = {9'd0, line_width};
    wire signed [20:0] end_limit = (start_right < width_signed) ? start_right : width_signed;
    wire signed [20:0] last_pixel = end_limit - 21'sd1;

    assign span_width = a_is_left ? cross_diff_ba : cross_diff_ab;

    // Span ends: open in step 9
    wire ends_enable = |(step & ENDS_STEPS);
    wire ends_clock;

    wae_clock_gate ends_gate (
        .clk     (clk),
        .en      (ends_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (ends_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((ends_enable ^ step[9]) !== 1'b1)
                else $error("span ends: clock gate differs from the load");
    end

    always @(posedge ends_clock) begin
        left_is_a <= a_is_left;
        same_x <= (cross_diff_ab == 21'sd0);
        span_xs <= start_left[20] ? 12'd0 : start_left[11:0];
        span_xe <= last_pixel[12:0];
    end

    always @(posedge clk) begin
        if (step[10])
            empty <= degenerate | same_x | ($signed({1'b0, span_xs}) > span_xe);
    end

    // exponents of the edge and span reciprocals
    always @(posedge clk) begin
        if (step[2] | step[10])
            shift_a <= exponent;
        if (step[3])
            shift_b <= exponent;
    end

    // T and F: min(SHR(P, k - 8), 2^24), as ((P << 9 >> k) + 1) >> 1
    wire [4:0]  fraction_shift = step[7] ? shift_b : shift_a;
    wire [44:0] fraction_scaled = {product_hold[35:0], 9'd0} >> fraction_shift;
    wire [26:0] fraction_rounded = {1'b0, fraction_scaled[25:0]} + 27'd1;
    wire        fraction_over = (|fraction_scaled[44:26]) | (fraction_rounded[26:1] > 26'h1000000);
    wire [24:0] fraction = fraction_over ? 25'h1000000 : fraction_rounded[25:1];

    // G: sat(SHR(D * r, k - 4), -2^39, 2^39 - 1), as ((X << 5 >>> k) + 1) >>> 1
    // Gv's product stays in product_hold from step 14 on.
    wire        [43:0] gradient_product = step[16] ? product_hold : gradient_hold;
    wire signed [48:0] gradient_scaled = $signed({gradient_product, 5'd0}) >>> shift_a;
    wire signed [48:0] gradient_rounded = gradient_scaled + 49'sd1;
    wire signed [47:0] gradient_wide = gradient_rounded[48:1];
    wire               gradient_fits = (gradient_wide[47:39] == {9{gradient_wide[39]}});
    assign gradient = gradient_fits ? gradient_wide[39:0]
        : (gradient_wide[47] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}});

    // Held product: open in steps 2, 5, 6, 13 and 14
    wire product_hold_enable = |(step & PRODUCT_HOLD_STEPS);
    wire product_hold_clock;

    wae_clock_gate product_hold_gate (
        .clk     (clk),
        .en      (product_hold_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (product_hold_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((product_hold_enable ^ (step[2] | step[6] | step[13] | step[14] | step[5])) !== 1'b1)
                else $error("held product: clock gate differs from the load");
    end

    always @(posedge product_hold_clock) begin
        if (step[2] | step[6] | step[13] | step[14])
            product_hold <= product1[43:0];
        else
            product_hold <= product0[43:0];
    end

    // step 3: back face from the sign of area - 1
    always @(posedge clk) begin
        if (step[3])
            back <= ~product1[43];
    end

    // attribute of each vertex that each multiplier interpolates this step
    wire [26:0] vertex_attribute0 [0:2];
    wire [26:0] vertex_attribute1 [0:2];

    genvar vertex;
    generate
        for (vertex = 0; vertex < 3; vertex = vertex + 1) begin : attribute
            wire [26:0] x_wide = {{7{vertex_x[vertex][19]}}, vertex_x[vertex]};
            wire [26:0] q_wide = {4'd0, vertex_q[vertex]};
            wire [26:0] u_wide = {1'b0, vertex_u[vertex]};
            wire [26:0] v_wide = {2'd0, vertex_v[vertex]};

            assign vertex_attribute0[vertex] = ({27{step[6]}} & x_wide) | ({27{step[7]}} & q_wide)
                | ({27{step[8]}} & u_wide) | ({27{step[9]}} & v_wide);
            assign vertex_attribute1[vertex] = ({27{step[7]}} & x_wide) | ({27{step[8]}} & q_wide)
                | ({27{step[9]}} & u_wide) | ({27{step[10]}} & v_wide);
        end
    endgenerate

    function [26:0] pick;
        input [2:0] which;
        input [26:0] a0;
        input [26:0] a1;
        input [26:0] a2;
        begin
            pick = ({27{which[0]}} & a0) | ({27{which[1]}} & a1) | ({27{which[2]}} & a2);
        end
    endfunction

    // span ends
    wire [26:0] q_left = {4'd0, left_is_a ? vertex_q[0] : vertex_q[1]};
    wire [26:0] q_right = {4'd0, left_is_a ? vertex_q[1] : vertex_q[0]};
    wire [26:0] u_left = {1'b0, left_is_a ? vertex_u[0] : vertex_u[1]};
    wire [26:0] u_right = {1'b0, left_is_a ? vertex_u[1] : vertex_u[0]};
    wire [26:0] v_left = {2'd0, left_is_a ? vertex_v[0] : vertex_v[1]};
    wire [26:0] v_right = {2'd0, left_is_a ? vertex_v[1] : vertex_v[0]};
    wire [19:0] x_left = left_is_a ? vertex_x[0] : vertex_x[1];
    wire [26:0] ys_wide = {{6{line_ys[20]}}, line_ys};

    // one subtractor per multiplier, whose subtrahend is also the lerp base
    wire lerp_a = step[6] | step[7] | step[8] | step[9];
    wire lerp_b = step[7] | step[8] | step[9] | step[10];

    wire [26:0] minuend0 = ({27{lerp_a}} & pick(b_end_a, vertex_attribute0[0], vertex_attribute0[1], vertex_attribute0[2]))
        | ({27{step[4]}} & ys_wide)
        | ({27{step[12] | step[14]}} & q_right)
        | ({27{step[13] | step[15]}} & u_right);
    wire [26:0] subtrahend0 = ({27{lerp_a}} & pick(a_end_a, vertex_attribute0[0], vertex_attribute0[1], vertex_attribute0[2]))
        | ({27{step[4]}} & pick(a_end_a, {{7{vertex_y[0][19]}}, vertex_y[0]}, {{7{vertex_y[1][19]}}, vertex_y[1]},
                                {{7{vertex_y[2][19]}}, vertex_y[2]}))
        | ({27{step[12] | step[14]}} & q_left)
        | ({27{step[13] | step[15]}} & u_left);
    wire [26:0] difference0 = minuend0 - subtrahend0;

    wire [26:0] minuend1 = ({27{lerp_b}} & pick(b_end_b, vertex_attribute1[0], vertex_attribute1[1], vertex_attribute1[2]))
        | ({27{step[1]}} & {{7{vertex_y[2][19]}}, vertex_y[2]})
        | ({27{step[2]}} & {{7{vertex_y[0][19]}}, vertex_y[0]})
        | ({27{step[5]}} & ys_wide)
        | ({27{step[12]}} & {7'd0, span_xs, 8'h80})
        | ({27{step[13] | step[14]}} & v_right);
    wire [26:0] subtrahend1 = ({27{lerp_b}} & pick(a_end_b, vertex_attribute1[0], vertex_attribute1[1], vertex_attribute1[2]))
        | ({27{step[1]}} & {{7{vertex_y[0][19]}}, vertex_y[0]})
        | ({27{step[2]}} & {{7{vertex_y[1][19]}}, vertex_y[1]})
        | ({27{step[5]}} & pick(a_end_b, {{7{vertex_y[0][19]}}, vertex_y[0]}, {{7{vertex_y[1][19]}}, vertex_y[1]},
                                {{7{vertex_y[2][19]}}, vertex_y[2]}))
        | ({27{step[12]}} & {{7{x_left[19]}}, x_left})
        | ({27{step[13] | step[14]}} & v_left);
    wire [26:0] difference1 = minuend1 - subtrahend1;

    // area operands for multiplier 1
    wire [20:0] area_dx = (step[1] ? {vertex_x[1][19], vertex_x[1]} : {vertex_x[2][19], vertex_x[2]})
        - {vertex_x[0][19], vertex_x[0]};

    // reciprocal from the Newton step
    wire [16:0] recip0 = product0[47:31];
    wire [16:0] recip1 = product1[47:31];

    // multiplier schedule
    // Operands load at the end of the step before the one that uses them.
    // The result of one step can feed the next step's operands directly.
    //
    //   step  multiplier 0       multiplier 1        beside them
    //   1                                            edges chosen
    //   2                        area term 1         seed of edge A
    //   3     A: m * r0          area term 2         seed of edge B
    //   4     A: r0 * d          B: m * r0
    //   5     A: (YS - ya) * r   B: r0 * d
    //   6                        B: (YS - ya) * r    T of A
    //   7     A: x lerp                              T of B
    //   8     A: q lerp          B: x lerp
    //   9     A: u lerp          B: q lerp           ends, xs, xe
    //   10    A: v lerp          B: u lerp           seed of xR - xL
    //   11    span: m * r0       B: v lerp           an empty span stops
    //   12    span: r0 * d
    //   13    Dq * r             (xs * 256 + 128 - xL) * r
    //   14    Du * r             Dv * r              F, Gq
    //   15    F * Dq + q_L       F * Dv + v_L        Gu
    //   16    F * Du + u_L                           Gv
    //
    // Operands, modes and the parked gradient work are not loaded in step 16,
    // so its results stay valid while the slot waits there for the span
    // register.

    // multiplier 0 operands
    // Multiplier 0's a and mode: open in steps 2 to 4, 6, 10 to 12 and 14
    wire operand_a0_enable = |(step & OPERAND_A0_STEPS);
    wire operand_a0_clock;

    wae_clock_gate operand_a0_gate (
        .clk     (clk),
        .en      (operand_a0_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (operand_a0_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((operand_a0_enable ^ (step[4] | step[12] | step[3] | step[11] | step[2] | step[10] |
                    step[6] | step[14])) !== 1'b1)
                else $error("multiplier 0's a: clock gate differs from the load");
    end

    always @(posedge operand_a0_clock) begin
        if (step[4] | step[12])
            operand_a0 <= {8'd0, recip0};
        else if (step[3] | step[11])
            operand_a0 <= {9'd0, ~operand_b0[15:0]};
        else if (step[2] | step[10])
            operand_a0 <= {9'd0, mantissa};
        else
            operand_a0 <= fraction;

        if (step[2] | step[10])
            mode0 <= 3'b001;
        else if (step[3] | step[11])
            mode0 <= 3'b010;
        else if (step[4] | step[12])
            mode0 <= 3'b000;
        else
            mode0 <= 3'b100;
    end

    // Multiplier 0's b: open in steps 2 to 4 and 6 to 15
    wire operand_b0_enable = |(step & OPERAND_B0_STEPS);
    wire operand_b0_clock;

    wae_clock_gate operand_b0_gate (
        .clk     (clk),
        .en      (operand_b0_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (operand_b0_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((operand_b0_enable ^ (step[3] | step[11] | step[2] | step[10] | step[4] | lerp_a |
                    step[12] | step[13] | step[14] | step[15])) !== 1'b1)
                else $error("multiplier 0's b: clock gate differs from the load");
    end

    always @(posedge operand_b0_clock) begin
        if (step[3] | step[11])
            operand_b0 <= {{3{product0[23]}}, product0[23:0]};
        else if (step[2] | step[10])
            operand_b0 <= seed_inverted;
        else
            operand_b0 <= difference0;
    end

    // Multiplier 0's lerp base: open in steps 6 to 9, 14 and 15
    wire operand_c0_enable = |(step & OPERAND_C0_STEPS);
    wire operand_c0_clock;

    wae_clock_gate operand_c0_gate (
        .clk     (clk),
        .en      (operand_c0_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (operand_c0_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((operand_c0_enable ^ (lerp_a | step[14] | step[15])) !== 1'b1)
                else $error("multiplier 0's lerp base: clock gate differs from the load");
    end

    always @(posedge operand_c0_clock) begin
        operand_c0 <= subtrahend0;
    end

    // multiplier 1 operands
    // Multiplier 1's a and mode: open in steps 1 to 5, 7, 12 and 14
    wire operand_a1_enable = |(step & OPERAND_A1_STEPS);
    wire operand_a1_clock;

    wae_clock_gate operand_a1_gate (
        .clk     (clk),
        .en      (operand_a1_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (operand_a1_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((operand_a1_enable ^ (step[5] | step[12] | step[4] | step[3] | step[1] | step[2] |
                    step[7] | step[14])) !== 1'b1)
                else $error("multiplier 1's a: clock gate differs from the load");
    end

    always @(posedge operand_a1_clock) begin
        if (step[5])
            operand_a1 <= {9'd0, recip1};
        else if (step[12])
            operand_a1 <= {9'd0, recip0};
        else if (step[4])
            operand_a1 <= {10'd0, ~operand_b1[15:0]};
        else if (step[3])
            operand_a1 <= {10'd0, mantissa};
        else if (step[1] | step[2])
            operand_a1 <= {{5{area_dx[20]}}, area_dx};
        else
            operand_a1 <= {1'b0, fraction};

        if (step[1])
            mode1 <= 5'b01000;
        else if (step[2])
            mode1 <= 5'b10000;
        else if (step[3])
            mode1 <= 5'b00001;
        else if (step[4])
            mode1 <= 5'b00010;
        else if (step[5] | step[12])
            mode1 <= 5'b00000;
        else
            mode1 <= 5'b00100;
    end

    // Multiplier 1's b: open in steps 1 to 5, 7 to 10 and 12 to 14
    wire operand_b1_enable = |(step & OPERAND_B1_STEPS);
    wire operand_b1_clock;

    wae_clock_gate operand_b1_gate (
        .clk     (clk),
        .en      (operand_b1_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (operand_b1_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((operand_b1_enable ^ (step[4] | step[3] | step[1] | step[2] | step[5] | lerp_b |
                    step[12] | step[13] | step[14])) !== 1'b1)
                else $error("multiplier 1's b: clock gate differs from the load");
    end

    always @(posedge operand_b1_clock) begin
        if (step[4])
            operand_b1 <= {{3{product1[23]}}, product1[23:0]};
        else if (step[3])
            operand_b1 <= seed_inverted;
        else
            operand_b1 <= difference1;
    end

    // Multiplier 1's lerp base: open in steps 7 to 10 and 14
    wire operand_c1_enable = |(step & OPERAND_C1_STEPS);
    wire operand_c1_clock;

    wae_clock_gate operand_c1_gate (
        .clk     (clk),
        .en      (operand_c1_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (operand_c1_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((operand_c1_enable ^ (lerp_b | step[14])) !== 1'b1)
                else $error("multiplier 1's lerp base: clock gate differs from the load");
    end

    always @(posedge operand_c1_clock) begin
        operand_c1 <= subtrahend1;
    end

    // addends: Newton constants, lerp base with its rounding half, area terms
    wire [52:0] addend0 = ({53{mode0[MODE_MR0]}} & {21'd0, 1'b1, 15'd0, operand_a0[15:0]})
        | ({53{mode0[MODE_R0D]}} & {6'd0, operand_a0[15:0], 1'b1, 30'd0})
        | ({53{mode0[MODE_LERP]}} & {{2{operand_c0[26]}}, operand_c0, 1'b1, 23'd0});
    wire [52:0] addend1 = ({53{mode1[MODE_MR0]}} & {21'd0, 1'b1, 15'd0, operand_a1[15:0]})
        | ({53{mode1[MODE_R0D]}} & {6'd0, operand_a1[15:0], 1'b1, 30'd0})
        | ({53{mode1[MODE_LERP]}} & {{2{operand_c1[26]}}, operand_c1, 1'b1, 23'd0})
        | {53{mode1[MODE_AREA1]}}
        | ({53{mode1[MODE_AREA2]}} & {{9{product_hold[43]}}, product_hold});

    // Multiplier 0's a is never negative, so its sign bit is a constant 0.
    wae_lane_multiplier #(.A_WIDTH(26), .B_WIDTH(27), .P_WIDTH(53)) multiplier0 (
        .a({1'b0, operand_a0}),
        .b(operand_b0),
        .c(addend0),
        .p(product0)
    );

    wae_lane_multiplier #(.A_WIDTH(26), .B_WIDTH(27), .P_WIDTH(53)) multiplier1 (
        .a(operand_a1),
        .b(operand_b1),
        .c(addend1),
        .p(product1)
    );

    // setup sequence
    // An empty span stops after step 10, a full span register holds step 16.
    wire [16:1] step_next = (line_start | (step[11] & empty)) ? 16'd0
        : (step[16] & ~capture) ? step : {step[15:1], take};
    wire        seq_load = take & ~line_start;

    // Setup sequence: open while setting up and on an offered triangle
    wire sequence_enable = setting_up | tri_valid;
    wire sequence_clock;

    wae_clock_gate sequence_gate (
        .clk     (clk),
        .en      (sequence_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (sequence_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((~sequence_enable & ((step_next != step) | seq_load)) !== 1'b1)
                else $error("setup sequence moved behind a shut gate");
    end

    always @(posedge sequence_clock or negedge rst_n) begin
        if (!rst_n) begin
            step <= 16'd0;
            setup_seq <= 10'd0;
        end else begin
            step <= step_next;
            if (seq_load)
                setup_seq <= tri_seq;
        end
    end

    // span register
    reg        [22:0] ready_q;
    reg        [25:0] ready_u;
    reg        [24:0] ready_v;
    reg signed [39:0] ready_gradient_q;
    reg signed [39:0] ready_gradient_u;
    reg signed [39:0] ready_gradient_v;
    reg        [10:0] ready_xs;
    reg        [10:0] ready_xe;
    reg               ready_back;
    reg        [9:0]  ready_seq;

    // Span register: open when step 16 ends into a free register
    wire ready_clock;

    wae_clock_gate ready_gate (
        .clk     (clk),
        .en      (ready_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (ready_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((ready_enable ^ capture) !== 1'b1)
                else $error("span register: clock gate differs from the capture");
    end

    // capture u/w's start and its gradient from step 16's own results
    always @(posedge ready_clock) begin
        ready_q <= vertex_q[2];
        ready_u <= product0[49:24];
        ready_v <= vertex_v[2];
        ready_gradient_q <= gradient_q;
        ready_gradient_u <= gradient_u;
        ready_gradient_v <= gradient;
        ready_xs <= span_xs[10:0];
        ready_xe <= span_xe[10:0];
        ready_back <= back;
        ready_seq <= setup_seq;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ready_valid <= 1'b0;
        else if (line_start)
            ready_valid <= 1'b0;
        else if (capture)
            ready_valid <= 1'b1;
        else if (move)
            ready_valid <= 1'b0;
    end

    // stepping slot
    reg        [9:0]  span_seq;
    reg               span_back;
    reg        [10:0] span_cur;
    reg        [10:0] span_last;
    reg signed [39:0] acc_q;
    reg signed [39:0] acc_u;
    reg signed [39:0] acc_v;
    reg signed [39:0] step_q;
    reg signed [39:0] step_u;
    reg signed [39:0] step_v;

    // accumulators on the square-root carry-select adder with Brent-Kung
    // prefix, section 4, with block carries as in the carry-select adder with
    // a parallel carry path, section 3
    wire signed [39:0] next_q;
    wire signed [39:0] next_u;
    wire signed [39:0] next_v;
    wire               carry_q;
    wire               carry_u;
    wire               carry_v;

    wae_lane_adder #(.WIDTH(40)) adder_q (
        .a(acc_q),
        .b(step_q),
        .cin(1'b0),
        .sum(next_q),
        .cout(carry_q)
    );

    wae_lane_adder #(.WIDTH(40)) adder_u (
        .a(acc_u),
        .b(step_u),
        .cin(1'b0),
        .sum(next_u),
        .cout(carry_u)
    );

    wae_lane_adder #(.WIDTH(40)) adder_v (
        .a(acc_v),
        .b(step_v),
        .cin(1'b0),
        .sum(next_v),
        .cout(carry_v)
    );

    // the accumulators carry the rounding half, so RND(ACC, 12) is a plain shift
    wire signed [27:0] round_q = acc_q[39:12];
    wire signed [27:0] round_u = acc_u[39:12];
    wire signed [27:0] round_v = acc_v[39:12];

    wire [22:0] clamp_q = (round_q < 28'sd32768) ? 23'h8000
        : ((round_q > 28'sd8388607) ? 23'h7FFFFF : round_q[22:0]);
    wire [25:0] clamp_u = round_u[27] ? 26'd0 : ((|round_u[26]) ? 26'h3FFFFFF : round_u[25:0]);
    wire [24:0] clamp_v = round_v[27] ? 25'd0 : ((|round_v[26:25]) ? 25'h1FFFFFF : round_v[24:0]);

    // shared exponent of 1/w
    wire [2:0] exponent_q = clamp_q[22] ? 3'd7 : clamp_q[21] ? 3'd6 : clamp_q[20] ? 3'd5
        : clamp_q[19] ? 3'd4 : clamp_q[18] ? 3'd3 : clamp_q[17] ? 3'd2 : clamp_q[16] ? 3'd1 : 3'd0;
    wire [22:0] shifted_q = clamp_q >> exponent_q;
    wire [25:0] shifted_u = clamp_u >> (exponent_q + 4'd1);
    wire [24:0] shifted_v = clamp_v >> (exponent_q + 4'd1);
    wire [17:0] record_u = (|shifted_u[25:18]) ? 18'h3FFFF : shifted_u[17:0];
    wire [16:0] record_v = (|shifted_v[24:17]) ? 17'h1FFFF : shifted_v[16:0];

    // Span constants: open when a full span register meets an empty slot
    wire span_enable = ready_valid & ~slot_busy;
    wire span_clock;

    wae_clock_gate span_gate (
        .clk     (clk),
        .en      (span_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (span_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((span_enable ^ move) !== 1'b1)
                else $error("span constants: clock gate differs from the load");
    end

    always @(posedge span_clock) begin
        step_q <= ready_gradient_q;
        step_u <= ready_gradient_u;
        step_v <= ready_gradient_v;
        span_back <= ready_back;
        span_seq <= ready_seq;
        span_last <= ready_xe;
    end

    // The accumulators hold the fragment on offer, and its record is formed
    // from them on the way out, so the slot needs no output word. An accept
    // steps them on to the next pixel.
    wire at_last = (span_cur == span_last);

    // Accumulators: open on a move and while the fragment is offered. The
    // crossbar's accept arrives late, so the gate opens on the offer and the
    // load still waits for the accept.
    wire offered = out_valid & ~blocked;
    wire accumulator_enable = move | offered;
    wire accumulator_clock;

    wae_clock_gate accumulator_gate (
        .clk     (clk),
        .en      (accumulator_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (accumulator_clock)
    );

    always @(posedge clk) begin
        if (rst_n)
            assert ((~accumulator_enable & (move | accepted)) !== 1'b1)
                else $error("accumulators loaded behind a shut gate");
    end

    always @(posedge accumulator_clock) begin
        if (move) begin
            acc_q <= {5'd0, ready_q, 12'h800};
            acc_u <= {2'd0, ready_u, 12'h800};
            acc_v <= {3'd0, ready_v, 12'h800};
        end else if (accepted) begin
            acc_q <= next_q;
            acc_u <= next_u;
            acc_v <= next_v;
        end
    end

    // A span is offered from the cycle after its move until its last pixel is accepted.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stepping <= 1'b0;
            out_valid <= 1'b0;
            span_cur <= 11'd0;
        end else if (line_start) begin
            stepping <= 1'b0;
            out_valid <= 1'b0;
        end else if (move) begin
            stepping <= 1'b1;
            span_cur <= ready_xs;
        end else if (accepted) begin
            span_cur <= span_cur + 11'd1;
            if (at_last) begin
                stepping <= 1'b0;
                out_valid <= 1'b0;
            end
        end else if (stepping) begin
            out_valid <= 1'b1;
        end
    end

    // order interlock
    // Spans in other lanes that hold back the next fragment, for x = cur and
    // for x = cur + 1 when this cycle's fragment is taken.
    wire [11:0]      cur_now = {1'b0, span_cur};
    wire [11:0]      cur_plus = cur_now + 12'd1;
    wire [LANES-1:0] blocks_now;
    wire [LANES-1:0] blocks_after;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : other
            if (lane == INDEX) begin : own
                assign blocks_now[lane] = 1'b0;
                assign blocks_after[lane] = 1'b0;
            end else begin : foreign
                wire [99:0] state = order_state_all[100*lane +: 100];
                wire        o_r_valid = state[99];
                wire [9:0]  o_r_seq = state[98:89];
                wire [11:0] o_r_xs = {1'b0, state[88:78]};
                wire [11:0] o_r_xe = {1'b0, state[77:67]};
                wire        o_a_valid = state[66];
                wire [9:0]  o_a_seq = state[65:56];
                wire [11:0] o_a_cur = {1'b0, state[55:45]};
                wire [11:0] o_a_xe = {1'b0, state[44:34]};
                wire        o_b_valid = state[33];
                wire        o_b_done = state[32];
                wire [9:0]  o_b_seq = state[31:22];
                wire [11:0] o_b_xs = {1'b0, state[21:11]};
                wire [11:0] o_b_xe = {1'b0, state[10:0]};

                // Numbers count the line's triangles from 0 and never wrap
                wire older_r = o_r_valid & (o_r_seq < span_seq);
                wire older_a = o_a_valid & (o_a_seq < span_seq);
                wire older_b = o_b_valid & (o_b_seq < span_seq);

                wire in_r_now = (cur_now >= o_r_xs) & (cur_now <= o_r_xe);
                wire in_r_after = (cur_plus >= o_r_xs) & (cur_plus <= o_r_xe);
                wire in_a_now = (cur_now >= o_a_cur) & (cur_now <= o_a_xe);
                wire in_a_after = (cur_plus >= o_a_cur) & (cur_plus <= o_a_xe);
                wire in_b_now = (cur_now >= o_b_xs) & (cur_now <= o_b_xe);
                wire in_b_after = (cur_plus >= o_b_xs) & (cur_plus <= o_b_xe);

                // a span in setup holds back every younger fragment
                assign blocks_now[lane] = (older_r & in_r_now) | (older_a & in_a_now)
                    | (older_b & (~o_b_done | in_b_now));
                assign blocks_after[lane] = (older_r & in_r_after) | (older_a & in_a_after)
                    | (older_b & (~o_b_done | in_b_after));
            end
        end
    endgenerate

    // a value up to a cycle old is safe, since cur only grows
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            blocked <= 1'b1;
        else if (accepted)
            blocked <= |blocks_after;
        else
            blocked <= |blocks_now;
    end

    assign frag_valid = offered;
    assign frag_data = {span_cur, span_back, 1'b0, exponent_q, shifted_q[14:0], record_u, record_v};

    // step 16's ends are final, so from then on the span blocks only its own range
    assign order_state = {ready_valid, ready_seq, ready_xs, ready_xe,
        stepping, span_seq, span_cur, span_last,
        setting_up, step[16], setup_seq, span_xs[10:0], span_xe[10:0]};

    assign lane_idle = ~stepping & ~ready_valid & ~setting_up;

endmodule
