// Vertex transform

module wae_xform (
    input  wire          clk,
    input  wire          rst_n,
    input  wire        scan_en,

    input  wire          vtx_valid,
    output wire          vtx_ready,
    input  wire [63:0]   vtx_data,

    input  wire [287:0]  live_matrix,
    input  wire [15:0]   live_mesh,
    input  wire [15:0]   live_du,
    input  wire [15:0]   live_dv,

    input  wire          tile_swap,
    output wire          back_complete,
    output wire          mesh_cut,

    output wire          wr_en,
    output wire [8:0]    wr_addr,
    output wire [63:0]   wr_data,
    output wire          wr_first,
    output wire          wr_last,
    output wire [4:0]    mesh_cols_m1,
    output wire [3:0]    mesh_rows_m1,
    output wire [15:0]   mesh_du,
    output wire [15:0]   mesh_dv,
    output wire          row_range_we,
    output wire [3:0]    row_range_row,
    output wire [19:0]   row_ymin,
    output wire [19:0]   row_ymax
);

    localparam [4:0] STEP_WRITE = 5'd18;

    // Control state
    reg        ready;
    reg        busy;
    reg [4:0]  step;
    reg        in_mesh;
    reg        hold;
    reg        complete;
    reg        cut;

    reg [8:0]  vertex_index;
    reg [4:0]  vertex_col;
    reg [3:0]  vertex_row;
    reg        vertex_first;
    reg        vertex_last;
    reg        vertex_row_end;

    // Mesh constants, latched at the first vertex
    reg [287:0] matrix;
    reg [4:0]   cols_m1;
    reg [3:0]   rows_m1;
    reg [15:0]  du;
    reg [15:0]  dv;

    // Datapath
    reg signed [20:0] vx;
    reg signed [20:0] vy;
    reg signed [20:0] vz;
    reg signed [23:0] op_a;
    reg signed [23:0] op_b;
    reg signed [47:0] product;
    reg signed [47:0] acc;
    reg [15:0]        mant;
    reg [2:0]         aq_shift;
    reg [22:0]        aq;
    reg [23:0]        x_sum;
    reg [23:0]        y_sum;
    reg [19:0]        sx;
    reg [19:0]        sy;
    reg [19:0]        row_min;
    reg [19:0]        row_max;

    wire accept = ready & vtx_valid;
    wire word_first = vtx_data[63];
    wire start = accept & (word_first | in_mesh);
    wire swap = tile_swap & complete;
    wire write = busy & (step == STEP_WRITE);

    wire [4:0] live_cols_m1 = live_mesh[4:0];
    wire [3:0] live_rows_m1 = live_mesh[11:8];

    // Step on from the last vertex. Only a first word starts outside a
    // mesh, so the vertex registers hold a started vertex whenever the
    // step is taken.
    wire [8:0] next_index = vertex_index + 9'd1;
    wire [4:0] next_col = vertex_row_end ? 5'd0 : vertex_col + 5'd1;
    wire [3:0] next_row = vertex_row_end ? vertex_row + 4'd1 : vertex_row;

    // Position of the accepted word in its mesh
    wire [4:0] start_cols_m1 = word_first ? live_cols_m1 : cols_m1;
    wire [3:0] start_rows_m1 = word_first ? live_rows_m1 : rows_m1;
    wire [8:0] start_index = word_first ? 9'd0 : next_index;
    wire [4:0] start_col = word_first ? 5'd0 : next_col;
    wire [3:0] start_row = word_first ? 4'd0 : next_row;
    wire start_row_end = (start_col == start_cols_m1);
    wire start_last = start_row_end & (start_row == start_rows_m1);

    // Sequencing and mesh bookkeeping
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
            busy <= 1'b0;
            step <= 5'd0;
            hold <= 1'b0;
            complete <= 1'b0;
            cut <= 1'b0;
        end else begin
            cut <= accept & word_first & in_mesh;

            if (start) begin
                busy <= 1'b1;
                step <= 5'd0;
                hold <= start_last;
            end else if (busy) begin
                step <= step + 5'd1;
                if (write) begin
                    busy <= 1'b0;
                end
            end

            if (write & vertex_last) begin
                complete <= 1'b1;
            end else if (swap) begin
                complete <= 1'b0;
                hold <= 1'b0;
            end

            // Ready again once the word is written, unless the mesh is complete
            if (accept) begin
                ready <= ~start;
            end else if (write) begin
                ready <= ~hold;
            end else if (swap) begin
                ready <= 1'b1;
            end else if (~busy & ~hold) begin
                ready <= 1'b1;
            end
        end
    end

    // Mesh constants: open on the take of a mesh's first word. The
    // transform holds ready between meshes, so the take comes while busy
    // is still low and the enable is taken from the port, not from busy.
    wire constants_load = accept & word_first;
    wire constants_open = (vtx_valid & ready & word_first) | ~rst_n;
    wire constants_clock;

    wae_clock_gate constants_gate (
        .clk     (clk),
        .en      (constants_open),
        .scan_en (scan_en),
        .gclk    (constants_clock)
    );

    always @(posedge constants_clock) begin
        matrix <= live_matrix;
        cols_m1 <= live_cols_m1;
        rows_m1 <= live_rows_m1;
        du <= live_du;
        dv <= live_dv;
    end

    // Check the constants are never taken during a vertex, that every
    // first vertex in work was a take of them, and that they hold the
    // mesh size of that take
    reg       constants_taken;
    reg [8:0] constants_taken_mesh;

    always @(posedge clk) begin
        constants_taken <= rst_n & constants_load;
        constants_taken_mesh <= {live_rows_m1, live_cols_m1};
        if (rst_n & ~constants_open) begin
            assert (!constants_load) else $error("xform: mesh constants missed a first word");
        end
        if (rst_n & constants_open) begin
            assert (!busy) else $error("xform: mesh constants changed during a vertex");
        end
        if (rst_n & busy & (step == 5'd0) & vertex_first) begin
            assert (constants_taken) else $error("xform: first vertex started without a take of its constants");
        end
        if (rst_n & constants_taken) begin
            assert ({rows_m1, cols_m1} === constants_taken_mesh) else $error("xform: mesh constants not taken with a first word");
        end
    end

    // Vertex and its place in the mesh: open on every take that starts a
    // vertex, the first of a mesh included
    wire vertex_load = start;
    wire vertex_open = (vtx_valid & ready & (word_first | in_mesh)) | ~rst_n;
    wire vertex_clock;

    wae_clock_gate vertex_gate (
        .clk     (clk),
        .en      (vertex_open),
        .scan_en (scan_en),
        .gclk    (vertex_clock)
    );

    always @(posedge vertex_clock or negedge rst_n) begin
        if (!rst_n) begin
            in_mesh <= 1'b0;
            vertex_index <= 9'd0;
            vertex_col <= 5'd0;
            vertex_row <= 4'd0;
            vertex_first <= 1'b0;
            vertex_last <= 1'b0;
            vertex_row_end <= 1'b0;
        end else begin
            vertex_index <= start_index;
            vertex_col <= start_col;
            vertex_row <= start_row;
            vertex_first <= word_first;
            vertex_last <= start_last;
            vertex_row_end <= start_row_end;
            in_mesh <= ~start_last;
        end
    end

    always @(posedge vertex_clock) begin
        vx <= vtx_data[62:42];
        vy <= vtx_data[41:21];
        vz <= vtx_data[20:0];
    end

    // Check every vertex in work was a start, that its registers hold the
    // started word and that they hold while it is in work
    reg        vertex_taken;
    reg [20:0] vertex_taken_x;

    always @(posedge clk) begin
        vertex_taken <= rst_n & vertex_load;
        vertex_taken_x <= vtx_data[62:42];
        if (rst_n & ~vertex_open) begin
            assert (!vertex_load) else $error("xform: vertex gate missed a start");
        end
        if (rst_n & vertex_open) begin
            assert (!busy) else $error("xform: vertex registers changed during a vertex");
        end
        if (rst_n & busy & (step == 5'd0)) begin
            assert (vertex_taken) else $error("xform: vertex in work without a start");
        end
        if (rst_n & vertex_taken) begin
            assert (vx === vertex_taken_x) else $error("xform: started word not taken");
        end
    end

    // Coefficients
    wire signed [23:0] m00 = matrix[0*24 +: 24];
    wire signed [23:0] m01 = matrix[1*24 +: 24];
    wire signed [23:0] m02 = matrix[2*24 +: 24];
    wire signed [23:0] m03 = matrix[3*24 +: 24];
    wire signed [23:0] m10 = matrix[4*24 +: 24];
    wire signed [23:0] m11 = matrix[5*24 +: 24];
    wire signed [23:0] m12 = matrix[6*24 +: 24];
    wire signed [23:0] m13 = matrix[7*24 +: 24];
    wire signed [23:0] m20 = matrix[8*24 +: 24];
    wire signed [23:0] m21 = matrix[9*24 +: 24];
    wire signed [23:0] m22 = matrix[10*24 +: 24];
    wire signed [23:0] m23 = matrix[11*24 +: 24];

    // Sign-extend the vertex to the multiplier's width
    wire signed [23:0] vx_wide = {{3{vx[20]}}, vx};
    wire signed [23:0] vy_wide = {{3{vy[20]}}, vy};
    wire signed [23:0] vz_wide = {{3{vz[20]}}, vz};

    // Offset column with the rounding half of RND(., 16)
    wire [47:0] bias_w = {{8{m23[23]}}, m23, 16'h8000};
    wire [47:0] bias_x = {{8{m03[23]}}, m03, 16'h8000};
    wire [47:0] bias_y = {{8{m13[23]}}, m13, 16'h8000};

    // Row sums, saturated to 24 bits
    wire sum_overflow = ~(&acc[47:39] | ~|acc[47:39]);
    wire [23:0] sum_sat = sum_overflow ? {acc[47], {23{~acc[47]}}} : acc[39:16];

    // w saturated to [2^13, 2^19 - 1]
    wire w_low = acc[47] | ~|acc[46:29];
    wire w_high = |acc[46:35];
    wire [18:0] w_sat = w_low ? 19'h02000 : (w_high ? 19'h7FFFF : acc[34:16]);

    // Normalise w to a 16-bit mantissa
    reg [15:0] w_mant;
    reg [2:0]  w_shift;

    always @(*) begin
        if (w_sat[18]) begin
            w_mant = w_sat[18:3];
            w_shift = 3'd1;
        end else if (w_sat[17]) begin
            w_mant = w_sat[17:2];
            w_shift = 3'd2;
        end else if (w_sat[16]) begin
            w_mant = w_sat[16:1];
            w_shift = 3'd3;
        end else if (w_sat[15]) begin
            w_mant = w_sat[15:0];
            w_shift = 3'd4;
        end else if (w_sat[14]) begin
            w_mant = {w_sat[14:0], 1'b0};
            w_shift = 3'd5;
        end else begin
            w_mant = {w_sat[13:0], 2'b0};
            w_shift = 3'd6;
        end
    end

    // Reciprocal seed and Newton residual. The mantissa holds from step 5
    // to the next vertex's step 5, so the seed is read from the table in
    // steps 9 to 13 and needs no register.
    wire [15:0] seed;
    wae_recip_table recip_table (
        .index (mant[14:8]),
        .r0    (seed)
    );
    wire [31:0] residual = 32'h80000000 - product[31:0];

    // Newton step, then 1/w at unit 2^-19
    wire [47:0] correction_sum = product + 48'h000040000000;
    wire [16:0] recip = {1'b0, seed} + correction_sum[47:31];
    wire [22:0] aq_next = {7'b0, recip[15:0]} << aq_shift;

    // Screen position, RND(., 19) and saturated to 20 bits
    wire [47:0] screen_sum = product + 48'h000000040000;
    wire screen_overflow = ~(&screen_sum[47:38] | ~|screen_sum[47:38]);
    wire [19:0] screen_sat = screen_overflow ? {screen_sum[47], {19{~screen_sum[47]}}} : screen_sum[38:19];

    // Row y range, restarted at column 0
    wire first_in_row = (vertex_col == 5'd0);
    wire below = $signed(sy) < $signed(row_min);
    wire above = $signed(sy) > $signed(row_max);
    wire [19:0] range_min = (first_in_row | below) ? sy : row_min;
    wire [19:0] range_max = (first_in_row | above) ? sy : row_max;

    // Multiplier and accumulator: open while a vertex is in work. Between
    // vertices the step rests past the write, so nothing picks up their
    // values until step 0 has reloaded the operands.
    wire datapath_open = busy | ~rst_n;
    wire datapath_clock;

    wae_clock_gate datapath_gate (
        .clk     (clk),
        .en      (datapath_open),
        .scan_en (scan_en),
        .gclk    (datapath_clock)
    );

    // Operand schedule over the one multiplier
    always @(posedge datapath_clock) begin
        case (step)
            5'd0: begin
                op_a <= m20;
                op_b <= vx_wide;
            end
            5'd1: begin
                op_a <= m21;
                op_b <= vy_wide;
            end
            5'd2: begin
                op_a <= m22;
                op_b <= vz_wide;
            end
            5'd3: begin
                op_a <= m00;
                op_b <= vx_wide;
            end
            5'd4: begin
                op_a <= m01;
                op_b <= vy_wide;
            end
            5'd5: begin
                op_a <= m02;
                op_b <= vz_wide;
            end
            5'd6: begin
                op_a <= m10;
                op_b <= vx_wide;
            end
            5'd7: begin
                op_a <= m11;
                op_b <= vy_wide;
            end
            5'd8: begin
                op_a <= m12;
                op_b <= vz_wide;
            end
            5'd9: begin
                op_a <= {8'b0, mant};
                op_b <= {8'b0, seed};
            end
            5'd11: begin
                op_a <= {8'b0, seed};
                op_b <= residual[23:0];
            end
            5'd14: begin
                op_a <= x_sum;
                op_b <= {1'b0, aq};
            end
            5'd15: begin
                op_a <= y_sum;
                op_b <= {1'b0, aq};
            end
            default: begin
                op_a <= op_a;
                op_b <= op_b;
            end
        endcase

        product <= op_a * op_b;

        // Accumulate each row of the matrix
        case (step)
            5'd2: acc <= bias_w + product;
            5'd5: acc <= bias_x + product;
            5'd8: acc <= bias_y + product;
            default: acc <= acc + product;
        endcase
    end

    // Check the step rests outside the schedule while idle, so the
    // multiplier's stopped values feed no stage
    always @(posedge clk) begin
        if (rst_n & ~datapath_open) begin
            assert ((step == 5'd0) || (step > STEP_WRITE)) else $error("xform: idle inside the step schedule");
        end
    end

    // Mantissa and shift of w: open in step 5
    wire w_load = (step == 5'd5);
    wire w_open = (busy & (step == 5'd5)) | ~rst_n;
    wire w_clock;

    wae_clock_gate w_gate (
        .clk     (clk),
        .en      (w_open),
        .scan_en (scan_en),
        .gclk    (w_clock)
    );

    always @(posedge w_clock) begin
        mant <= w_mant;
        aq_shift <= w_shift;
    end

    always @(posedge clk) begin
        if (rst_n & ~w_open) begin
            assert (!w_load) else $error("xform: w step reached while idle");
        end
    end

    // X: open in step 8
    wire x_sum_load = (step == 5'd8);
    wire x_sum_open = (busy & (step == 5'd8)) | ~rst_n;
    wire x_sum_clock;

    wae_clock_gate x_sum_gate (
        .clk     (clk),
        .en      (x_sum_open),
        .scan_en (scan_en),
        .gclk    (x_sum_clock)
    );

    always @(posedge x_sum_clock) begin
        x_sum <= sum_sat;
    end

    always @(posedge clk) begin
        if (rst_n & ~x_sum_open) begin
            assert (!x_sum_load) else $error("xform: X step reached while idle");
        end
    end

    // Y: open in step 11
    wire y_sum_load = (step == 5'd11);
    wire y_sum_open = (busy & (step == 5'd11)) | ~rst_n;
    wire y_sum_clock;

    wae_clock_gate y_sum_gate (
        .clk     (clk),
        .en      (y_sum_open),
        .scan_en (scan_en),
        .gclk    (y_sum_clock)
    );

    always @(posedge y_sum_clock) begin
        y_sum <= sum_sat;
    end

    always @(posedge clk) begin
        if (rst_n & ~y_sum_open) begin
            assert (!y_sum_load) else $error("xform: Y step reached while idle");
        end
    end

    // 1/w: open in step 13
    wire recip_load = (step == 5'd13);
    wire recip_open = (busy & (step == 5'd13)) | ~rst_n;
    wire recip_clock;

    wae_clock_gate recip_gate (
        .clk     (clk),
        .en      (recip_open),
        .scan_en (scan_en),
        .gclk    (recip_clock)
    );

    always @(posedge recip_clock) begin
        aq <= aq_next;
    end

    always @(posedge clk) begin
        if (rst_n & ~recip_open) begin
            assert (!recip_load) else $error("xform: 1/w step reached while idle");
        end
    end

    // SX: open in step 16
    wire sx_load = (step == 5'd16);
    wire sx_open = (busy & (step == 5'd16)) | ~rst_n;
    wire sx_clock;

    wae_clock_gate sx_gate (
        .clk     (clk),
        .en      (sx_open),
        .scan_en (scan_en),
        .gclk    (sx_clock)
    );

    always @(posedge sx_clock) begin
        sx <= screen_sat;
    end

    always @(posedge clk) begin
        if (rst_n & ~sx_open) begin
            assert (!sx_load) else $error("xform: SX step reached while idle");
        end
    end

    // SY: open in step 17
    wire sy_load = (step == 5'd17);
    wire sy_open = (busy & (step == 5'd17)) | ~rst_n;
    wire sy_clock;

    wae_clock_gate sy_gate (
        .clk     (clk),
        .en      (sy_open),
        .scan_en (scan_en),
        .gclk    (sy_clock)
    );

    always @(posedge sy_clock) begin
        sy <= screen_sat;
    end

    always @(posedge clk) begin
        if (rst_n & ~sy_open) begin
            assert (!sy_load) else $error("xform: SY step reached while idle");
        end
    end

    // Row y range: open in the write step. It carries over from one
    // vertex to the next in a row, so the gate must never open on an idle
    // step, which would load it without a write.
    wire range_load = write;
    wire range_open = (step == STEP_WRITE) | ~rst_n;
    wire range_clock;

    wae_clock_gate range_gate (
        .clk     (clk),
        .en      (range_open),
        .scan_en (scan_en),
        .gclk    (range_clock)
    );

    always @(posedge range_clock) begin
        row_min <= range_min;
        row_max <= range_max;
    end

    always @(posedge clk) begin
        if (rst_n & range_open) begin
            assert (range_load) else $error("xform: row range gate open without a write");
        end
    end

    assign vtx_ready = ready;
    assign back_complete = complete;
    assign mesh_cut = cut;

    assign wr_en = write;
    assign wr_addr = vertex_index;
    assign wr_data = {sx, sy, 1'b0, aq};
    assign wr_first = vertex_first;
    assign wr_last = vertex_last;
    assign mesh_cols_m1 = cols_m1;
    assign mesh_rows_m1 = rows_m1;
    assign mesh_du = du;
    assign mesh_dv = dv;

    assign row_range_we = write & vertex_row_end;
    assign row_range_row = vertex_row;
    assign row_ymin = range_min;
    assign row_ymax = range_max;

endmodule
