// Mesh walker

module wae_walk #(
    parameter LANES = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire           scan_en,

    input  wire             walk_start,
    input  wire [20:0]      line_ys,
    input  wire [20:0]      next_ys,
    output wire             walk_done,

    output wire             rd_en,
    output wire [8:0]       rd_addr,
    input  wire [63:0]      rd_data,

    input  wire             tile_swap,
    input  wire             front_valid,
    input  wire [4:0]       front_cols_m1,
    input  wire [3:0]       front_rows_m1,
    input  wire [15:0]      front_du,
    input  wire [15:0]      front_dv,
    input  wire [191:0]     front_ymin,
    input  wire [191:0]     front_ymax,

    output wire [LANES-1:0] tri_valid,
    input  wire [LANES-1:0] tri_ready,
    input  wire [LANES*88-1:0] order_state_all,
    output wire [113:0]     tri_p0,
    output wire [113:0]     tri_p1,
    output wire [113:0]     tri_p2,
    output wire [5:0]       tri_seq
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] PAIR = 2'd1;
    localparam [1:0] SCAN = 2'd2;
    localparam [1:0] FLUSH = 2'd3;

    // Credits cover the queue and the operand register
    localparam [2:0] CREDITS = 3'd4;

    // A lane stepping fewer fragments than this can take a triangle, twice
    // the setup time
    localparam [10:0] NEAR = 11'd32;

    integer row;
    integer lowest;
    integer bit_index;
    integer slot;

    // Row pairs that can hold the line
    wire signed [12:0] line_row = line_ys[20:8];
    reg  [15:0] below;
    reg  [15:0] above;
    reg  [14:0] pair_hit;
    reg  [14:0] pair_exists;

    always @(*) begin
        for (row = 0; row < 16; row = row + 1) begin
            below[row] = line_row < $signed({front_ymin[row * 12 + 11], front_ymin[row * 12 +: 12]});
            // A ymax of -2048 stands for 2048
            if (front_ymax[row * 12 +: 12] == 12'h800) begin
                above[row] = line_row >= $signed(13'h0800);
            end else begin
                above[row] = line_row >= $signed({front_ymax[row * 12 + 11], front_ymax[row * 12 +: 12]});
            end
        end
        for (row = 0; row < 15; row = row + 1) begin
            pair_exists[row] = row < front_rows_m1;
            pair_hit[row] = ~(below[row] & below[row + 1]) & ~(above[row] & above[row + 1]) & pair_exists[row];
        end
    end

    wire mesh_ok = front_valid & (front_cols_m1 != 5'd0) & (front_rows_m1 != 4'd0);

    // Look-ahead search, state
    reg        search_active;
    reg        search_valid;
    reg        search_moved;
    reg [20:0] search_ys;
    reg [8:0]  search_addr;
    reg [4:0]  search_col;
    reg [3:0]  search_row;
    reg        search_issued;
    reg        search_flight1;
    reg        search_flight2;
    reg [4:0]  return_col;
    reg [3:0]  return_row;
    reg [31:0] row_low;
    reg        corner_above;
    reg        corner_below;
    reg        run_open;
    reg [4:0]  run_start;
    reg [4:0]  run_end;

    // Crossing columns of each row pair, valid with search_valid
    reg [74:0] run_first;
    reg [74:0] run_last;
    reg [14:0] run_any;

    // Use the search when it covers this line on this front tile
    wire search_hit = search_valid & (search_ys == line_ys) & ~tile_swap;
    wire [14:0] start_mask = ~mesh_ok ? 15'd0
                           : search_hit ? (run_any & pair_exists)
                           : pair_hit;

    // Walk state
    reg [1:0]  state;
    reg        done;
    reg [20:0] ys;
    reg [14:0] mask;
    reg        use_runs;
    reg [4:0]  cols_m1;
    reg [15:0] du;
    reg [15:0] dv;
    reg [4:0]  col;
    reg [4:0]  end_col;
    reg        leading;
    reg        bottom;
    reg [8:0]  addr_top;
    reg [8:0]  addr_bottom;
    reg [14:0] v_top;
    reg [14:0] v_bottom;
    reg [2:0]  credit_used;

    // Lowest row pair left
    reg [3:0] pair;
    always @(*) begin
        pair = 4'd0;
        for (lowest = 14; lowest >= 0; lowest = lowest - 1) begin
            if (mask[lowest]) begin
                pair = lowest[3:0];
            end
        end
    end

    // Columns of the row pair, from its first crossing quad to the right
    // column of its last one
    wire [4:0]  pair_first = use_runs ? run_first[pair * 5 +: 5] : 5'd0;
    wire [4:0]  pair_end = use_runs ? run_last[pair * 5 +: 5] + 5'd1 : cols_m1;

    wire [5:0]  cols = {1'b0, cols_m1} + 6'd1;
    wire [9:0]  pair_base = pair * cols;
    wire [8:0]  pair_top = pair_base[8:0] + {4'd0, pair_first};
    wire [19:0] pair_v = pair * dv;
    wire [19:0] pair_v_next = pair_v + {4'd0, dv};
    wire [14:0] pair_v_sat = (pair_v > 20'd32767) ? 15'h7FFF : pair_v[14:0];
    wire [14:0] pair_v_next_sat = (pair_v_next > 20'd32767) ? 15'h7FFF : pair_v_next[14:0];

    wire issue = (state == SCAN) & (credit_used != CREDITS);
    wire column_end = (col == end_col);

    // Read pipeline metadata: bottom row, first column, column, v
    reg        flight1_valid;
    reg [21:0] flight1_meta;
    reg        flight2_valid;
    reg [21:0] flight2_meta;
    wire [21:0] issue_meta = {bottom, leading, col, bottom ? v_bottom : v_top};

    // Queue of tile words waiting for the operand register
    reg [85:0] queue0;
    reg [85:0] queue1;
    reg [85:0] queue2;
    reg [1:0]  queue_count;

    wire queue_empty = (queue_count == 2'd0);
    wire [85:0] incoming = {flight2_meta, rd_data};
    wire [85:0] source = queue_empty ? incoming : queue0;
    wire source_valid = ~queue_empty | flight2_valid;
    wire source_bottom = source[85];
    wire source_first = source[84];
    wire [4:0] source_col = source[83:79];

    // Multiplier operands, straight from flops
    reg         operand_valid;
    reg         operand_bottom;
    reg         operand_first;
    reg [19:0]  operand_sx;
    reg [19:0]  operand_sy;
    reg [22:0]  operand_aq;
    reg [15:0]  operand_u;
    reg [14:0]  operand_v;

    // Quad: A = top left, B = top right, C = bottom left, D = bottom right
    reg [114:0] quad_a;
    reg [114:0] quad_b;
    reg [114:0] quad_c;
    reg [114:0] quad_d;
    reg         right_first;
    reg         pending0;
    reg         pending1;
    reg [5:0]   seq;

    // A triangle waits here rather than in a lane with more than 32 pixels
    // still to step ahead of it, because a set-up span that waits for its
    // lane holds back every younger span over its x range in the other lanes.
    // The pixels ahead are those of the stepping span, the span register and
    // a span that finishes its setup in this cycle.
    wire [LANES-1:0] lane_open;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_open
            wire [87:0] state = order_state_all[lane * 88 +: 88];
            wire        waiting = state[87];
            wire        stepping = state[58];
            wire        finishing = state[29] & state[28];
            wire [10:0] waiting_left = state[69:59] - state[80:70];
            wire [10:0] stepping_left = state[40:30] - state[51:41];
            wire [10:0] finishing_left = state[10:0] - state[21:11];

            // count each span's pixels less one, and one more per span behind the first
            wire [12:0] ahead = ({13{waiting}} & {2'd0, waiting_left})
                + ({13{stepping}} & {2'd0, stepping_left})
                + ({13{finishing}} & {2'd0, finishing_left})
                + {11'd0, waiting & stepping} + {11'd0, finishing & (waiting | stepping)};
            assign lane_open[lane] = tri_ready[lane] & (ahead < {2'd0, NEAR});
        end
    endgenerate

    // Triangle issue to the lowest open lane
    wire have = pending0 | pending1;
    wire fire = have & (|lane_open);
    wire pending0_next = pending0 & ~fire;
    wire pending1_next = pending1 & ~(fire & ~pending0);
    wire quad_free = ~pending0_next & ~pending1_next;

    // A top word waits until the quad has issued its triangles
    wire accept = operand_valid & (operand_bottom | quad_free);
    wire load = source_valid & (~operand_valid | accept);
    wire pop = load & ~queue_empty;
    wire push = flight2_valid & (~queue_empty | ~load);

    // u of the column, saturating
    wire [20:0] u_product = source_col * du;
    wire [15:0] source_u = (u_product[20:16] != 5'd0) ? 16'hFFFF : u_product[15:0];

    // Attributes, RND(., 13)
    wire [38:0] au_product = operand_u * operand_aq + 39'd4096;
    wire [37:0] av_product = operand_v * operand_aq + 38'd4096;
    wire        operand_low = $signed({operand_sy[19], operand_sy}) <= $signed(ys);
    wire [114:0] record = {operand_sx, operand_sy, operand_aq, au_product[38:13], av_product[37:13], operand_low};

    // Crossing tests, min SY <= YS < max SY
    wire low_a = quad_a[0];
    wire low_b = quad_b[0];
    wire low_c = quad_c[0];
    wire low_d = operand_low;
    wire cross0 = (low_a | low_c | low_d) & ~(low_a & low_c & low_d);
    wire cross1 = (low_a | low_d | low_b) & ~(low_a & low_d & low_b);

    wire finish = (state == FLUSH) & (credit_used == 3'd0) & quad_free;

    // Sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            done <= 1'b1;
            mask <= 15'd0;
            use_runs <= 1'b0;
            col <= 5'd0;
            end_col <= 5'd0;
            leading <= 1'b0;
            bottom <= 1'b0;
            credit_used <= 3'd0;
            flight1_valid <= 1'b0;
            flight2_valid <= 1'b0;
            queue_count <= 2'd0;
            operand_valid <= 1'b0;
            pending0 <= 1'b0;
            pending1 <= 1'b0;
            seq <= 6'd0;
        end else if (walk_start) begin
            state <= (start_mask == 15'd0) ? IDLE : PAIR;
            done <= (start_mask == 15'd0);
            mask <= start_mask;
            use_runs <= search_hit;
            credit_used <= 3'd0;
            flight1_valid <= 1'b0;
            flight2_valid <= 1'b0;
            queue_count <= 2'd0;
            operand_valid <= 1'b0;
            pending0 <= 1'b0;
            pending1 <= 1'b0;
            seq <= 6'd0;
        end else begin
            case (state)
                PAIR: begin
                    if (mask == 15'd0) begin
                        state <= FLUSH;
                    end else begin
                        state <= SCAN;
                        mask[pair] <= 1'b0;
                        col <= pair_first;
                        end_col <= pair_end;
                        leading <= 1'b1;
                        bottom <= 1'b0;
                    end
                end
                SCAN: begin
                    if (issue) begin
                        bottom <= ~bottom;
                        if (bottom) begin
                            col <= col + 5'd1;
                            leading <= 1'b0;
                            if (column_end) begin
                                state <= PAIR;
                            end
                        end
                    end
                end
                FLUSH: begin
                    if (finish) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            credit_used <= credit_used + {2'b0, issue} - {2'b0, accept};
            flight1_valid <= issue;
            flight2_valid <= flight1_valid;
            queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
            if (load) begin
                operand_valid <= 1'b1;
            end else if (accept) begin
                operand_valid <= 1'b0;
            end

            if (fire) begin
                seq <= seq + 6'd1;
            end
            if (accept & operand_bottom & ~right_first) begin
                pending0 <= cross0;
                pending1 <= cross1;
            end else begin
                pending0 <= pending0_next;
                pending1 <= pending1_next;
            end
        end
    end

    // Line and pair constants, addresses
    always @(posedge clk) begin
        if (walk_start) begin
            ys <= line_ys;
            cols_m1 <= front_cols_m1;
            du <= front_du;
            dv <= front_dv;
        end
        if (state == PAIR) begin
            addr_top <= pair_top;
            addr_bottom <= pair_top + {3'd0, cols};
            v_top <= pair_v_sat;
            v_bottom <= pair_v_next_sat;
        end else if (issue & bottom) begin
            addr_top <= addr_top + 9'd1;
            addr_bottom <= addr_bottom + 9'd1;
        end
        flight1_meta <= issue_meta;
        flight2_meta <= flight1_meta;
    end

    // Queue and quad
    always @(posedge clk) begin
        if (pop) begin
            queue0 <= queue1;
            queue1 <= queue2;
        end
        if (push) begin
            case (queue_count - {1'b0, pop})
                2'd0: queue0 <= incoming;
                2'd1: queue1 <= incoming;
                default: queue2 <= incoming;
            endcase
        end

        if (load) begin
            operand_bottom <= source_bottom;
            operand_first <= source_first;
            operand_v <= source[78:64];
            operand_sx <= source[63:44];
            operand_sy <= source[43:24];
            operand_aq <= source[22:0];
            operand_u <= source_u;
        end

        if (accept) begin
            if (operand_bottom) begin
                quad_d <= record;
            end else begin
                quad_a <= quad_b;
                quad_c <= quad_d;
                quad_b <= record;
                right_first <= operand_first;
            end
        end
    end

    // The search reads the front tile for next_ys while the walker is idle.
    // A walk start, a tile swap or a move of next_ys drops a search in
    // progress, and only a swap drops a finished one, which stays true for
    // its own y. The move is seen a cycle late to keep the compare off the
    // tile's read enable, and a search that ends meanwhile is still true for
    // the y it searched.
    wire search_stop = walk_start | tile_swap | (search_active & search_moved);
    wire search_go = (state == IDLE) & ~search_stop & ~search_active & mesh_ok
                   & ~(search_valid & (search_ys == next_ys));
    wire search_issue = search_active & ~search_issued & (state == IDLE) & ~search_stop;
    wire search_row_end = search_col == front_cols_m1;
    wire search_return = search_flight2;
    wire return_row_end = return_col == front_cols_m1;
    wire return_low = $signed({rd_data[43], rd_data[43:24]}) <= $signed(search_ys);
    wire search_finish = search_return & return_row_end & (return_row == front_rows_m1);

    // Each word closes the quad to its left, which crosses unless its four
    // corners lie on one side of the line
    wire above_here = row_low[return_col];
    wire quad_closed = (return_col != 5'd0) & (return_row != 4'd0);
    wire quad_crosses = quad_closed
                      & ~((corner_above & above_here & corner_below & return_low)
                        | ~(corner_above | above_here | corner_below | return_low));
    wire [4:0] quad_col = return_col - 5'd1;
    wire open_now = (return_col != 5'd0) & run_open;
    wire open_next = open_now | quad_crosses;
    wire [4:0] start_next = (quad_crosses & ~open_now) ? quad_col : run_start;
    wire [4:0] end_next = quad_crosses ? quad_col : run_end;
    wire record_write = search_return & return_row_end & (return_row != 4'd0);
    wire [3:0] record_pair = return_row - 4'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_active <= 1'b0;
            search_valid <= 1'b0;
            search_issued <= 1'b0;
            search_flight1 <= 1'b0;
            search_flight2 <= 1'b0;
        end else if (search_stop) begin
            search_active <= 1'b0;
            if (tile_swap) begin
                search_valid <= 1'b0;
            end
            search_flight1 <= 1'b0;
            search_flight2 <= 1'b0;
        end else if (search_go) begin
            search_active <= 1'b1;
            search_valid <= 1'b0;
            search_issued <= 1'b0;
            search_flight1 <= 1'b0;
            search_flight2 <= 1'b0;
        end else begin
            search_flight1 <= search_issue;
            search_flight2 <= search_flight1;
            if (search_issue & search_row_end & (search_row == front_rows_m1)) begin
                search_issued <= 1'b1;
            end
            if (search_finish) begin
                search_active <= 1'b0;
                search_valid <= 1'b1;
            end
        end
    end

    // Search counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_moved <= 1'b0;
            search_ys <= 21'd0;
            search_addr <= 9'd0;
            search_col <= 5'd0;
            search_row <= 4'd0;
            return_col <= 5'd0;
            return_row <= 4'd0;
        end else if (search_go) begin
            search_moved <= 1'b0;
            search_ys <= next_ys;
            search_addr <= 9'd0;
            search_col <= 5'd0;
            search_row <= 4'd0;
            return_col <= 5'd0;
            return_row <= 4'd0;
        end else begin
            search_moved <= search_ys != next_ys;
            if (search_issue) begin
                search_addr <= search_addr + 9'd1;
                if (search_row_end) begin
                    search_col <= 5'd0;
                    search_row <= search_row + 4'd1;
                end else begin
                    search_col <= search_col + 5'd1;
                end
            end
            if (search_return) begin
                if (return_row_end) begin
                    return_col <= 5'd0;
                    return_row <= return_row + 4'd1;
                end else begin
                    return_col <= return_col + 5'd1;
                end
            end
        end
    end

    // Low flags of the row above, replaced as the row below comes in
    always @(posedge clk) begin
        if (search_return) begin
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
                if (return_col == bit_index) begin
                    row_low[bit_index] <= return_low;
                end
            end
            corner_above <= above_here;
            corner_below <= return_low;
            run_open <= open_next;
            run_start <= start_next;
            run_end <= end_next;
        end
    end

    // Record the crossing columns of each row pair
    always @(posedge clk) begin
        for (slot = 0; slot < 15; slot = slot + 1) begin
            if (record_write & (record_pair == slot)) begin
                run_first[slot * 5 +: 5] <= start_next;
                run_last[slot * 5 +: 5] <= end_next;
                run_any[slot] <= open_next;
            end
        end
    end

    // Tile port, the walk's reads or the search's when idle
    assign rd_en = issue | search_issue;
    assign rd_addr = (state == IDLE) ? search_addr : (bottom ? addr_bottom : addr_top);
    assign walk_done = done;

    // Lowest open lane takes the triangle
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_offer
            if (lane == 0) begin : g_first
                assign tri_valid[lane] = have & lane_open[lane];
            end else begin : g_rest
                assign tri_valid[lane] = have & lane_open[lane] & ~|lane_open[lane - 1:0];
            end
        end
    endgenerate

    // T0 = (A, C, D) first, then T1 = (A, D, B)
    assign tri_p0 = quad_a[114:1];
    assign tri_p1 = pending0 ? quad_c[114:1] : quad_d[114:1];
    assign tri_p2 = pending0 ? quad_d[114:1] : quad_b[114:1];
    assign tri_seq = seq;

endmodule
