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
    input  wire [319:0]     front_ymin,
    input  wire [319:0]     front_ymax,

    output wire [LANES-1:0] tri_valid,
    input  wire [LANES-1:0] tri_ready,
    input  wire [LANES*100-1:0] order_state_all,
    output wire [113:0]     tri_p0,
    output wire [113:0]     tri_p1,
    output wire [113:0]     tri_p2,
    output wire [9:0]       tri_seq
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

    // Row pairs whose y range holds the line, min SY <= YS < max SY
    reg  [15:0] below;
    reg  [15:0] above;
    reg  [14:0] pair_hit;
    reg  [14:0] pair_exists;

    always @(*) begin
        for (row = 0; row < 16; row = row + 1) begin
            below[row] = $signed(line_ys) < $signed({front_ymin[row * 20 + 19], front_ymin[row * 20 +: 20]});
            above[row] = $signed(line_ys) >= $signed({front_ymax[row * 20 + 19], front_ymax[row * 20 +: 20]});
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

    // The walk's copy of the crossing columns, so that the search can go on
    // to the next line's y during the walk
    reg [74:0] walk_first;
    reg [74:0] walk_last;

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
    reg [3:0]  row_top;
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
    wire [4:0]  pair_first = use_runs ? walk_first[pair * 5 +: 5] : 5'd0;
    wire [4:0]  pair_end = use_runs ? walk_last[pair * 5 +: 5] + 5'd1 : cols_m1;

    wire [5:0]  cols = {1'b0, cols_m1} + 6'd1;
    wire [9:0]  pair_base = pair * cols;
    wire [8:0]  pair_top = pair_base[8:0] + {4'd0, pair_first};

    wire issue = (state == SCAN) & (credit_used != CREDITS);
    wire column_end = (col == end_col);

    // Read pipeline metadata: bottom row, first column, column, row. The
    // row rather than its v travels with the word, and v is formed at the
    // operand register, to keep the pipeline and queue narrow.
    reg        flight1_valid;
    reg [10:0] flight1_meta;
    reg        flight2_valid;
    reg [10:0] flight2_meta;
    wire [3:0]  issue_row = row_top + {3'd0, bottom};
    wire [10:0] issue_meta = {bottom, leading, col, issue_row};

    // Queue of tile words waiting for the operand register. The credits let
    // no read be in flight while three words wait, so the third word's
    // metadata stays in the second flight stage. Its data gets a register of
    // its own, because search reads reuse the tile's capture meanwhile.
    reg [74:0] queue0;
    reg [74:0] queue1;
    reg [63:0] queue2;
    reg [1:0]  queue_count;

    wire queue_empty = (queue_count == 2'd0);
    wire [74:0] incoming = {flight2_meta, rd_data};
    wire [74:0] source = queue_empty ? incoming : queue0;
    wire source_valid = ~queue_empty | flight2_valid;
    wire source_bottom = source[74];
    wire source_first = source[73];
    wire [4:0] source_col = source[72:68];
    wire [3:0] source_row = source[67:64];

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
    reg [9:0]   seq;

    // A triangle waits here rather than in a lane with more than 32 pixels
    // still to step ahead of it, because a set-up span that waits for its
    // lane holds back every younger span over its x range in the other lanes.
    // The pixels ahead are those of the stepping span, the span register and
    // a span that finishes its setup in this cycle.
    wire [LANES-1:0] lane_open;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_open
            wire [99:0] state = order_state_all[lane * 100 +: 100];
            wire        waiting = state[99];
            wire        stepping = state[66];
            wire        setting_up = state[33];
            wire        finishing = state[33] & state[32];
            wire [10:0] waiting_left = state[77:67] - state[88:78];
            wire [10:0] stepping_left = state[44:34] - state[55:45];
            wire [10:0] finishing_left = state[10:0] - state[21:11];

            // count each span's pixels less one, and one more per span behind the first
            wire [12:0] ahead = ({13{waiting}} & {2'd0, waiting_left})
                + ({13{stepping}} & {2'd0, stepping_left})
                + ({13{finishing}} & {2'd0, finishing_left})
                + {11'd0, waiting & stepping} + {11'd0, finishing & (waiting | stepping)};
            assign lane_open[lane] = tri_ready[lane] & (ahead < {2'd0, NEAR});

            // Check every live span is older than the next triangle. The checks
            // fail only on a known miss, since the lanes' state is unknown before reset.
            always @(posedge clk) begin
                if (rst_n) begin
                    assert ((waiting & (state[98:89] >= seq)) !== 1'b1)
                        else $error("walk: span register of lane %0d holds number %0d, next is %0d", lane, state[98:89], seq);
                    assert ((stepping & (state[65:56] >= seq)) !== 1'b1)
                        else $error("walk: stepping span of lane %0d holds number %0d, next is %0d", lane, state[65:56], seq);
                    assert ((setting_up & (state[31:22] >= seq)) !== 1'b1)
                        else $error("walk: span in setup in lane %0d holds number %0d, next is %0d", lane, state[31:22], seq);
                end
            end
        end
    endgenerate

    // Triangle issue to the lowest open lane. Triangles are numbered from 0
    // in each line, and a mesh has at most 930, so the number never wraps and
    // the lanes compare ages exactly.
    wire have = pending0 | pending1;
    wire fire = have & (|lane_open);

    always @(posedge clk) begin
        if (rst_n)
            assert ((fire & (&seq)) !== 1'b1) else $error("walk: triangle number wrapped");
    end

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

    // v of the row, saturating
    wire [19:0] v_product = source_row * dv;
    wire [14:0] source_v = (v_product > 20'd32767) ? 15'h7FFF : v_product[14:0];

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
            seq <= 10'd0;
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
            seq <= 10'd0;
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
                seq <= seq + 10'd1;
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

    // Line constants: open on a walk start
    wire line_load = walk_start;
    wire line_open = walk_start | ~rst_n;
    wire line_clock;

    wae_clock_gate line_gate (
        .clk     (clk),
        .en      (line_open),
        .scan_en (scan_en),
        .gclk    (line_clock)
    );

    always @(posedge line_clock) begin
        ys <= line_ys;
        cols_m1 <= front_cols_m1;
        du <= front_du;
        dv <= front_dv;
    end

    // Check every walk start reaches the line constants, and that the walk
    // then works on the y it started with
    reg        line_started;
    reg [20:0] line_started_ys;

    always @(posedge clk) begin
        line_started <= rst_n & line_load;
        line_started_ys <= line_ys;
        if (rst_n & ~line_open) begin
            assert (!line_load) else $error("walk: line constants missed a walk start");
        end
        if (rst_n & line_started) begin
            assert (ys === line_started_ys) else $error("walk: walk started without its line's y");
        end
    end

    // Row pair's top row: open in the pair step
    wire pair_load = (state == PAIR);
    wire pair_open = (state == PAIR) | ~rst_n;
    wire pair_clock;

    wae_clock_gate pair_gate (
        .clk     (clk),
        .en      (pair_open),
        .scan_en (scan_en),
        .gclk    (pair_clock)
    );

    always @(posedge pair_clock) begin
        row_top <= pair;
    end

    // Check the row is taken in every pair step and holds the pair after it
    reg       pair_taken;
    reg [3:0] pair_taken_row;

    always @(posedge clk) begin
        pair_taken <= rst_n & pair_load;
        pair_taken_row <= pair;
        if (rst_n & ~pair_open) begin
            assert (!pair_load) else $error("walk: row pair's row missed a pair step");
        end
        if (rst_n & pair_taken) begin
            assert (row_top === pair_taken_row) else $error("walk: row pair's row not taken in its pair step");
        end
    end

    // Addresses: open in the pair step and on each bottom read of a column
    wire address_load = (state == PAIR) | (issue & bottom);
    wire address_open = (state == PAIR) | (issue & bottom) | ~rst_n;
    wire address_clock;

    wae_clock_gate address_gate (
        .clk     (clk),
        .en      (address_open),
        .scan_en (scan_en),
        .gclk    (address_clock)
    );

    always @(posedge address_clock) begin
        if (state == PAIR) begin
            addr_top <= pair_top;
            addr_bottom <= pair_top + {3'd0, cols};
        end else begin
            addr_top <= addr_top + 9'd1;
            addr_bottom <= addr_bottom + 9'd1;
        end
    end

    // Check the addresses start in every pair step and step on every bottom
    // read
    reg       address_taken;
    reg [8:0] address_taken_top;

    always @(posedge clk) begin
        address_taken <= rst_n & address_load;
        address_taken_top <= (state == PAIR) ? pair_top : addr_top + 9'd1;
        if (rst_n & ~address_open) begin
            assert (!address_load) else $error("walk: addresses missed a pair step or a bottom read");
        end
        if (rst_n & address_taken) begin
            assert (addr_top === address_taken_top) else $error("walk: address not taken in a pair step or a bottom read");
        end
    end

    // Read metadata, first stage: open on a read
    wire flight1_open = issue | ~rst_n;
    wire flight1_clock;

    wae_clock_gate flight1_gate (
        .clk     (clk),
        .en      (flight1_open),
        .scan_en (scan_en),
        .gclk    (flight1_clock)
    );

    always @(posedge flight1_clock) begin
        flight1_meta <= issue_meta;
    end

    // Read metadata, second stage: open while the first stage holds a read
    wire flight2_open = flight1_valid | ~rst_n;
    wire flight2_clock;

    wae_clock_gate flight2_gate (
        .clk     (clk),
        .en      (flight2_open),
        .scan_en (scan_en),
        .gclk    (flight2_clock)
    );

    always @(posedge flight2_clock) begin
        flight2_meta <= flight1_meta;
    end

    // Check no read is in flight in a stage stopped at the edge before
    reg flight1_shut;
    reg flight2_shut;

    always @(posedge clk) begin
        flight1_shut <= ~flight1_open;
        flight2_shut <= ~flight2_open;
        if (rst_n & flight1_shut) begin
            assert (!flight1_valid) else $error("walk: read in flight behind the first stage's shut gate");
        end
        if (rst_n & flight2_shut) begin
            assert (!flight2_valid) else $error("walk: read in flight behind the second stage's shut gate");
        end
    end

    // A word at the source can move on unless a top word waits in the
    // operand register for both triangles of its quad. Taken from the
    // pending triangles, which keeps the lanes' ready off the enables.
    wire operand_move = ~operand_valid | operand_bottom | ~(pending0 & pending1);

    // Queue entries: the head opens while a word returns or the queue can
    // pop, the second entry while the queue holds a word that returns or
    // can pop
    wire [1:0] push_slot = queue_count - {1'b0, pop};
    wire queue0_load = pop | (push & (push_slot == 2'd0));
    wire queue1_load = pop | (push & (push_slot == 2'd1));
    wire queue0_open = flight2_valid | (~queue_empty & operand_move) | ~rst_n;
    wire queue1_open = (~queue_empty & (flight2_valid | operand_move)) | ~rst_n;
    wire queue0_clock;
    wire queue1_clock;

    wae_clock_gate queue0_gate (
        .clk     (clk),
        .en      (queue0_open),
        .scan_en (scan_en),
        .gclk    (queue0_clock)
    );

    wae_clock_gate queue1_gate (
        .clk     (clk),
        .en      (queue1_open),
        .scan_en (scan_en),
        .gclk    (queue1_clock)
    );

    always @(posedge queue0_clock) begin
        if (pop) begin
            queue0 <= queue1;
        end
        if (push & (push_slot == 2'd0)) begin
            queue0 <= incoming;
        end
    end

    // Take the second entry from the arriving word, or on a pop of a full
    // queue from the third word
    always @(posedge queue1_clock) begin
        if (queue1_load) begin
            queue1 <= (queue_count == 2'd3) ? {flight2_meta, queue2} : incoming;
        end
    end

    // Third entry's data: open while a word arrives at a queue of two
    wire queue2_load = push & (push_slot == 2'd2);
    wire queue2_open = (flight2_valid & (queue_count == 2'd2)) | ~rst_n;
    wire queue2_clock;

    wae_clock_gate queue2_gate (
        .clk     (clk),
        .en      (queue2_open),
        .scan_en (scan_en),
        .gclk    (queue2_clock)
    );

    always @(posedge queue2_clock) begin
        queue2 <= rd_data;
    end

    // Check no entry is written behind its shut gate, and that no read is
    // in flight while three words wait
    always @(posedge clk) begin
        if (rst_n & ~queue2_open) begin
            assert (!queue2_load) else $error("walk: third queue entry written behind a shut gate");
        end
        if (rst_n & (queue_count == 2'd3)) begin
            assert (!flight1_valid & !flight2_valid) else $error("walk: read in flight while three words wait");
        end
        if (rst_n & ~queue0_open) begin
            assert (!queue0_load) else $error("walk: queue head written behind a shut gate");
        end
        if (rst_n & ~queue1_open) begin
            assert (!queue1_load) else $error("walk: second queue entry written behind a shut gate");
        end
    end

    // Operands: open while a word waits at the source and can move on
    wire operand_open = (source_valid & operand_move) | ~rst_n;
    wire operand_clock;

    wae_clock_gate operand_gate (
        .clk     (clk),
        .en      (operand_open),
        .scan_en (scan_en),
        .gclk    (operand_clock)
    );

    always @(posedge operand_clock) begin
        if (load) begin
            operand_bottom <= source_bottom;
            operand_first <= source_first;
            operand_v <= source_v;
            operand_sx <= source[63:44];
            operand_sy <= source[43:24];
            operand_aq <= source[22:0];
            operand_u <= source_u;
        end
    end

    // Check every operand load passes an open gate
    always @(posedge clk) begin
        if (rst_n & ~operand_open) begin
            assert (!load) else $error("walk: operand load behind a shut gate");
        end
    end

    // Bottom right corner: open on a bottom word in the operand register,
    // which always moves on
    wire corner_load = accept & operand_bottom;
    wire corner_open = (operand_valid & operand_bottom) | ~rst_n;
    wire corner_clock;

    wae_clock_gate corner_gate (
        .clk     (clk),
        .en      (corner_open),
        .scan_en (scan_en),
        .gclk    (corner_clock)
    );

    always @(posedge corner_clock) begin
        quad_d <= record;
    end

    // Check the corner is taken exactly with each bottom word, and holds
    // that word's position after it
    reg        corner_taken;
    reg [39:0] corner_taken_position;

    always @(posedge clk) begin
        corner_taken <= rst_n & corner_load;
        corner_taken_position <= record[114:75];
        if (rst_n) begin
            assert (corner_open === corner_load) else $error("walk: bottom right corner gate differs from its load");
        end
        if (rst_n & corner_taken) begin
            assert (quad_d[114:75] === corner_taken_position) else $error("walk: bottom word not taken into the corner");
        end
    end

    // Other corners: open on a top word in the operand register unless
    // both triangles of the quad still wait
    wire quad_load = accept & ~operand_bottom;
    wire quad_open = (operand_valid & ~operand_bottom & ~(pending0 & pending1)) | ~rst_n;
    wire quad_clock;

    wae_clock_gate quad_gate (
        .clk     (clk),
        .en      (quad_open),
        .scan_en (scan_en),
        .gclk    (quad_clock)
    );

    always @(posedge quad_clock) begin
        if (accept) begin
            quad_a <= quad_b;
            quad_c <= quad_d;
            quad_b <= record;
            right_first <= operand_first;
        end
    end

    // Check every top word moving on passes an open gate
    always @(posedge clk) begin
        if (rst_n & ~quad_open) begin
            assert (!quad_load) else $error("walk: top word moved on behind a shut gate");
        end
    end

    // The search reads the front tile for next_ys in every cycle that the
    // walk does not. A tile swap or a move of next_ys drops a search in
    // progress, and only a swap drops a finished one, which stays true for
    // its own y. The move is seen a cycle late to keep the compare off the
    // tile's read enable, and a search that ends meanwhile is still true for
    // the y it searched.
    wire search_stop = tile_swap | (search_active & search_moved);
    wire search_go = ~search_stop & ~search_active & mesh_ok
                   & ~(search_valid & (search_ys == next_ys));
    wire search_issue = search_active & ~search_issued & ~issue & ~search_stop;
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

    // Search registers: open when a search starts and while it runs
    wire search_load = search_go | search_issue | search_return;
    wire search_open = search_go | search_active | ~rst_n;
    wire search_clock;

    wae_clock_gate search_gate (
        .clk     (clk),
        .en      (search_open),
        .scan_en (scan_en),
        .gclk    (search_clock)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_moved <= 1'b0;
        end else if (search_go) begin
            search_moved <= 1'b0;
        end else begin
            search_moved <= search_ys != next_ys;
        end
    end

    always @(posedge search_clock or negedge rst_n) begin
        if (!rst_n) begin
            search_ys <= 21'd0;
            search_addr <= 9'd0;
            search_col <= 5'd0;
            search_row <= 4'd0;
            return_col <= 5'd0;
            return_row <= 4'd0;
        end else if (search_go) begin
            search_ys <= next_ys;
            search_addr <= 9'd0;
            search_col <= 5'd0;
            search_row <= 4'd0;
            return_col <= 5'd0;
            return_row <= 4'd0;
        end else begin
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

    // Check every read and return of a search falls inside the search, and
    // that a search starts on the y it was started for
    reg        search_started;
    reg [20:0] search_started_ys;

    always @(posedge clk) begin
        search_started <= rst_n & search_go;
        search_started_ys <= next_ys;
        if (rst_n & ~search_open) begin
            assert (!search_load) else $error("walk: search registers stepped behind a shut gate");
        end
        if (rst_n & search_started) begin
            assert (search_ys === search_started_ys) else $error("walk: search started without its y");
        end
    end

    // Low flags of the row above and the open run: open on each return
    wire return_open = search_return | ~rst_n;
    wire return_clock;

    wae_clock_gate return_gate (
        .clk     (clk),
        .en      (return_open),
        .scan_en (scan_en),
        .gclk    (return_clock)
    );

    // Replace the low flags as the row below comes in
    always @(posedge return_clock) begin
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

    // Check these registers change only for the search in progress, and
    // take each returning word's low flag
    reg return_taken;
    reg return_taken_low;

    always @(posedge clk) begin
        return_taken <= rst_n & search_return;
        return_taken_low <= return_low;
        if (rst_n & return_open) begin
            assert (search_active) else $error("walk: search return outside a search");
        end
        if (rst_n & return_taken) begin
            assert (corner_below === return_taken_low) else $error("walk: search return not taken");
        end
    end

    // Crossing columns of each row pair: open on each row pair's record
    wire [14:0] record_load;
    wire record_open = record_write | ~rst_n;
    wire record_clock;

    wae_clock_gate record_gate (
        .clk     (clk),
        .en      (record_open),
        .scan_en (scan_en),
        .gclk    (record_clock)
    );

    genvar pair_slot;
    generate
        for (pair_slot = 0; pair_slot < 15; pair_slot = pair_slot + 1) begin : g_run
            assign record_load[pair_slot] = search_return & return_row_end & (return_row == pair_slot + 1);

            always @(posedge record_clock) begin
                if (record_pair == pair_slot) begin
                    run_first[pair_slot * 5 +: 5] <= start_next;
                    run_last[pair_slot * 5 +: 5] <= end_next;
                    run_any[pair_slot] <= open_next;
                end
            end
        end
    endgenerate

    // Check no row pair is recorded behind the shut gate, that a record
    // is taken, and that the records hold while a walk reads them
    reg       record_taken;
    reg [3:0] record_taken_pair;
    reg [4:0] record_taken_last;

    always @(posedge clk) begin
        record_taken <= rst_n & record_write;
        record_taken_pair <= record_pair;
        record_taken_last <= end_next;
        if (rst_n & record_taken) begin
            assert (run_last[record_taken_pair * 5 +: 5] === record_taken_last) else $error("walk: row pair record not taken");
        end
        if (rst_n & ~record_open) begin
            assert (record_load == 15'd0) else $error("walk: row pair recorded behind a shut gate");
        end
        if (rst_n & record_open) begin
            assert (!search_valid) else $error("walk: row pair records changed under a finished search");
        end
    end

    // Walk's copy of the crossing columns: open on a walk start that uses
    // the search
    wire runs_load = walk_start & search_hit;
    wire runs_open = runs_load | ~rst_n;
    wire runs_clock;

    wae_clock_gate runs_gate (
        .clk     (clk),
        .en      (runs_open),
        .scan_en (scan_en),
        .gclk    (runs_clock)
    );

    always @(posedge runs_clock) begin
        walk_first <= run_first;
        walk_last <= run_last;
    end

    // Check the copy is taken on every walk start that uses the search
    reg        runs_taken;
    reg [74:0] runs_taken_last;

    always @(posedge clk) begin
        runs_taken <= rst_n & runs_load;
        runs_taken_last <= run_last;
        if (rst_n & runs_taken) begin
            assert (walk_last === runs_taken_last) else $error("walk: crossing columns not copied at the walk start");
        end
    end

    // Tile port, the walk's reads first and the search's in the cycles between
    assign rd_en = issue | search_issue;
    assign rd_addr = issue ? (bottom ? addr_bottom : addr_top) : search_addr;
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
