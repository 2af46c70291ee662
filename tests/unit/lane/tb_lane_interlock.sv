// Span lane interlock testbench

`timescale 1ns / 1ps

module tb_lane_interlock;

    parameter MAX_WORDS = 1 << 21;

    localparam TAG_LINE = 1;
    localparam TAG_TRIANGLE = 5;
    localparam TAG_END = 15;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg line_start = 1'b0;
    reg [20:0] line_ys = 21'd0;
    reg [11:0] line_width = 12'd0;
    reg tri_valid = 1'b0;
    wire tri_ready;
    reg [113:0] tri_p0;
    reg [113:0] tri_p1;
    reg [113:0] tri_p2;
    reg [5:0] tri_seq;
    wire [87:0] real_state;
    reg [87:0] model_state;
    wire [87:0] shown_state;
    bit hide_setup;
    bit hide_register;

    // the negative controls show a span in setup as set up, or hide the span register
    assign shown_state = hide_setup ? (model_state | (88'(model_state[29]) << 28))
                       : hide_register ? (model_state & ~(88'd1 << 87)) : model_state;
    wire frag_valid;
    wire [65:0] frag_data;
    reg frag_accept;
    wire lane_idle;

    always #5 clk = ~clk;

    // lane 0 is real, lane 1 is the testbench's model of another lane
    wae_lane #(.LANES(2), .INDEX(0)) dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .line_start(line_start),
        .line_ys(line_ys),
        .line_width(line_width),
        .tri_valid(tri_valid),
        .tri_ready(tri_ready),
        .tri_p0(tri_p0),
        .tri_p1(tri_p1),
        .tri_p2(tri_p2),
        .tri_seq(tri_seq),
        .order_state_all({shown_state, real_state}),
        .order_state(real_state),
        .frag_valid(frag_valid),
        .frag_data(frag_data),
        .frag_accept(frag_accept),
        .lane_idle(lane_idle)
    );

    // vectors
    logic [127:0] words [0:MAX_WORDS-1];
    int line_first [$];
    int line_count [$];
    logic [20:0] line_ys_list [$];
    logic [11:0] line_width_list [$];
    logic [113:0] tp0 [$];
    logic [113:0] tp1 [$];
    logic [113:0] tp2 [$];
    int tfirst [$];
    int tcount [$];
    logic [65:0] expected [$];

    // model lane slots
    bit r_valid;
    int r_seq;
    int r_xs;
    int r_xe;
    bit a_valid;
    int a_seq;
    int a_cur;
    int a_xe;
    bit b_valid;
    bit b_done;
    int b_seq;
    int b_xs;
    int b_xe;
    int b_wait;
    int step_percent;

    int safety_passed = 0;
    int safety_failed = 0;
    int exact_passed = 0;
    int exact_failed = 0;
    int blocked_by_setup = 0;
    int blocked_by_register = 0;
    int triangles_passed = 0;
    int triangles_failed = 0;
    int cycle = 0;

    // fragments of the real lane
    int fifo [0:4095];
    int head = 0;
    int tail = 0;
    int position = 0;
    bit bad = 0;

    // the order state, with random fields where a span is not valid or its ends not final
    function automatic logic [87:0] pack_state();
        logic [87:0] state;
        state = {24'($urandom), $urandom, $urandom};
        state[87] = r_valid;
        if (r_valid)
            state[86:59] = {r_seq[5:0], r_xs[10:0], r_xe[10:0]};
        state[58] = a_valid;
        if (a_valid)
            state[57:30] = {a_seq[5:0], a_cur[10:0], a_xe[10:0]};
        state[29:28] = {b_valid, b_done};
        if (b_valid)
            state[27:22] = b_seq[5:0];
        if (b_valid && b_done)
            state[21:0] = {b_xs[10:0], b_xe[10:0]};
        return state;
    endfunction

    // does this model state hold back a fragment at x of span seq
    function automatic bit blocks(logic [87:0] state, int x, logic [5:0] seq, output bit by_setup,
                                  output bit by_register);
        logic [5:0] age_r;
        logic [5:0] age_a;
        logic [5:0] age_b;
        bit hold;
        age_r = seq - state[86:81];
        age_a = seq - state[57:52];
        age_b = seq - state[27:22];
        hold = 0;
        by_setup = 0;
        by_register = 0;
        if (state[87] && age_r != 0 && age_r < 32 && x >= state[80:70] && x <= state[69:59]) begin
            hold = 1;
            by_register = 1;
        end
        if (state[58] && age_a != 0 && age_a < 32 && x >= state[51:41] && x <= state[40:30])
            hold = 1;
        if (state[29] && age_b != 0 && age_b < 32) begin
            if (!state[28]) begin
                hold = 1;
                by_setup = 1;
            end else if (x >= state[21:11] && x <= state[10:0])
                hold = 1;
        end
        return hold;
    endfunction

    task automatic close_empty();
        while (tail != head && position == tcount[fifo[head]]) begin
            if (bad)
                triangles_failed++;
            else
                triangles_passed++;
            bad = 0;
            position = 0;
            head = (head + 1) % 4096;
        end
    endtask

    // advance the model lane by one cycle: step, move the span register on, capture step 16, set up
    task automatic model_step(int width);
        if (a_valid && $urandom_range(99) < step_percent) begin
            a_cur++;
            if (a_cur > a_xe)
                a_valid = 0;
        end
        if (!a_valid && r_valid) begin
            a_valid = 1;
            a_seq = r_seq;
            a_cur = r_xs;
            a_xe = r_xe;
            r_valid = 0;
        end
        if (!r_valid && b_valid && b_done) begin
            r_valid = 1;
            r_seq = b_seq;
            r_xs = b_xs;
            r_xe = b_xe;
            b_valid = 0;
            b_done = 0;
        end
        if (b_valid && !b_done) begin
            if (b_wait == 0)
                b_done = 1;
            else
                b_wait--;
        end
    endtask

    task automatic tick(int width);
        bit by_setup;
        bit by_register;
        bit hold;
        int x;
        logic [5:0] seq;
        @(negedge clk);
        frag_accept = frag_valid && ($urandom_range(99) < 60);
        #1;
        x = frag_data[65:55];
        seq = real_state[57:52];

        // the model changes at the falling edge, so the lane's view of it is
        // never older than this cycle's; never offered past an older span
        hold = blocks(model_state, x, seq, by_setup, by_register);
        if (frag_valid) begin
            if (hold) begin
                safety_failed++;
                if (safety_failed < 4)
                    $display("FAIL safety: cycle %0d, x %0d of span %0d offered past state %022h", cycle, x, seq,
                             model_state);
            end else
                safety_passed++;
        end

        // and offered whenever nothing holds it back
        if (dut.out_valid) begin
            if (hold && by_setup)
                blocked_by_setup++;
            if (hold && by_register)
                blocked_by_register++;
            if (frag_valid == !hold)
                exact_passed++;
            else begin
                exact_failed++;
                if (exact_failed < 4)
                    $display("FAIL interlock: cycle %0d, x %0d span %0d valid %0d, state %022h", cycle, x,
                             seq, frag_valid, model_state);
            end
        end

        // data of every fragment taken
        if (frag_valid && frag_accept) begin
            close_empty();
            if (tail == head) begin
                $display("FAIL fragment with no triangle left");
                triangles_failed++;
            end else begin
                if (frag_data !== expected[tfirst[fifo[head]] + position]) begin
                    if (!bad)
                        $display("FAIL triangle %0d fragment %0d", fifo[head], position);
                    bad = 1;
                end
                position++;
                close_empty();
            end
        end

        model_step(width);
        model_state = pack_state();
        cycle++;
    endtask

    int timeout_failed = 0;

    task automatic report();
        $display("triangles: %0d passed, %0d failed", triangles_passed, triangles_failed);
        $display("offers clear of older spans: %0d passed, %0d failed", safety_passed, safety_failed);
        $display("offered exactly when clear: %0d passed, %0d failed (%0d held by a span in setup, %0d by a span register)",
                 exact_passed, exact_failed, blocked_by_setup, blocked_by_register);
        $display("%0d passed, %0d failed", triangles_passed + safety_passed + exact_passed,
                 triangles_failed + safety_failed + exact_failed + timeout_failed + (blocked_by_setup == 0 ? 1 : 0)
                     + (blocked_by_register == 0 ? 1 : 0));
    endtask

    initial begin
        string path;
        int seed;
        int n;
        int seq;
        int timeout;
        if (!$value$plusargs("vectors=%s", path))
            path = "lane_vectors.hex";
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        hide_setup = $test$plusargs("hide_setup");
        hide_register = $test$plusargs("hide_register");
        $readmemh(path, words);
        n = 0;
        while (words[n][127:124] != TAG_END) begin
            if (words[n][127:124] == TAG_LINE) begin
                line_ys_list.push_back(words[n][20:0]);
                line_width_list.push_back(words[n][43:32]);
                line_first.push_back(tcount.size());
                line_count.push_back(0);
                n++;
            end else if (words[n][127:124] == TAG_TRIANGLE) begin
                line_count[line_count.size() - 1]++;
                tcount.push_back(int'(words[n][15:0]));
                tp0.push_back(words[n + 1][113:0]);
                tp1.push_back(words[n + 2][113:0]);
                tp2.push_back(words[n + 3][113:0]);
                tfirst.push_back(expected.size());
                for (int k = 0; k < int'(words[n][15:0]); k++)
                    expected.push_back(words[n + 6 + k][65:0]);
                n += 6 + int'(words[n][15:0]);
            end else begin
                $display("FAIL vectors: unknown tag at word %0d", n);
                $finish;
            end
        end
        $display("loaded %0d lines, %0d triangles", line_ys_list.size(), tcount.size());

        r_valid = 0;
        a_valid = 0;
        b_valid = 0;
        b_done = 0;
        model_state = pack_state();
        frag_accept = 0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        for (int line = 0; line < line_ys_list.size(); line++) begin
            int width;
            int t;
            width = line_width_list[line] > 2048 ? 2048 : line_width_list[line];
            if (width == 0)
                width = 64;
            line_ys = line_ys_list[line];
            line_width = line_width_list[line];
            step_percent = $urandom_range(10, 90);
            line_start = 1'b1;
            tick(width);
            line_start = 1'b0;

            // issue real triangles and model spans in one walk order
            seq = 0;
            t = line_first[line];
            timeout = 0;
            while (t < line_first[line] + line_count[line]) begin
                if (!b_valid && $urandom_range(99) < 45) begin
                    b_valid = 1;
                    b_done = 0;
                    b_seq = seq % 64;
                    b_xs = $urandom_range(width - 1);
                    b_xe = b_xs + $urandom_range(width - 1 - b_xs);
                    b_wait = $urandom_range(3) == 0 ? $urandom_range(20, 60) : $urandom_range(0, 12);
                    model_state = pack_state();
                    seq++;
                    tick(width);
                end else if (tri_ready && $urandom_range(99) < 60) begin
                    tri_p0 = tp0[t];
                    tri_p1 = tp1[t];
                    tri_p2 = tp2[t];
                    tri_seq = seq[5:0];
                    tri_valid = 1'b1;
                    fifo[tail] = t;
                    tail = (tail + 1) % 4096;
                    seq++;
                    t++;
                    tick(width);
                    tri_valid = 1'b0;
                end else
                    tick(width);
                if (++timeout > 400000) begin
                    $display("FAIL timeout issuing line %0d", line);
                    timeout_failed++;
                    report();
                    $finish;
                end
            end

            // drain both lanes
            timeout = 0;
            while (tail != head || !lane_idle || r_valid || a_valid || b_valid) begin
                close_empty();
                if (tail == head && lane_idle && !r_valid && !a_valid && !b_valid)
                    break;
                tick(width);
                if (++timeout > 400000) begin
                    $display("FAIL timeout draining line %0d", line);
                    triangles_failed += (tail - head + 4096) % 4096;
                    timeout_failed++;
                    report();
                    $finish;
                end
            end
            tick(width);
        end

        report();
        $finish;
    end

endmodule
