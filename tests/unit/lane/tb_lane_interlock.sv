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
    reg [9:0] tri_seq;
    wire [99:0] real_state;
    reg [99:0] model_state;
    wire [99:0] shown_state;
    bit hide_setup;
    bit hide_register;

    // the negative controls show a span in setup as set up, or hide the span register
    assign shown_state = hide_setup ? (model_state | (100'(model_state[33]) << 32))
                       : hide_register ? (model_state & ~(100'd1 << 99)) : model_state;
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
    int short_percent;
    int accept_percent;

    // A lingering model span, the line's number 0, stays at its first pixel
    // until the real lane has offered the target triangle for 16 cycles. It
    // covers exactly the target's pixels, which no earlier triangle of the
    // line touches, and no other model span is issued meanwhile, so the
    // target's number is its distance from the lingering span.
    bit linger = 0;
    bit lingering = 0;
    int linger_target = -1;
    int linger_offered = 0;
    int linger_lines = 0;

    int safety_passed = 0;
    int safety_failed = 0;
    int exact_passed = 0;
    int exact_failed = 0;
    int blocked_by_setup = 0;
    int blocked_by_register = 0;
    int triangles_passed = 0;
    int triangles_failed = 0;
    int cycle = 0;

    // offers that a modulo-64 compare takes the other way, and the widest
    // distance from an offer back to a live model span
    int older_near = 0;
    int older_far = 0;
    int newer_near = 0;
    int newer_far = 0;
    int widest_gap = 0;
    bit expect_far = 0;
    localparam int LIVE_BITS[3] = '{99, 66, 33};
    localparam int NUMBER_LOWS[3] = '{89, 56, 22};

    // fragments of the real lane
    int fifo [0:4095];
    int head = 0;
    int tail = 0;
    int position = 0;
    bit bad = 0;

    // the order state, with random fields where a span is not valid or its ends not final
    function automatic logic [99:0] pack_state();
        logic [99:0] state;
        state = {4'($urandom), $urandom, $urandom, $urandom};
        state[99] = r_valid;
        if (r_valid)
            state[98:67] = {r_seq[9:0], r_xs[10:0], r_xe[10:0]};
        state[66] = a_valid;
        if (a_valid)
            state[65:34] = {a_seq[9:0], a_cur[10:0], a_xe[10:0]};
        state[33:32] = {b_valid, b_done};
        if (b_valid)
            state[31:22] = b_seq[9:0];
        if (b_valid && b_done)
            state[21:0] = {b_xs[10:0], b_xe[10:0]};
        return state;
    endfunction

    // Older is a smaller number, and with modulo set, 1 to 31 behind modulo
    // 64 as the lanes of release 2.2 took it with 6-bit numbers
    function automatic bit older(logic [9:0] other, logic [9:0] own, bit modulo);
        logic [5:0] age;
        age = own[5:0] - other[5:0];
        return modulo ? (age != 6'd0 && !age[5]) : other < own;
    endfunction

    // does this model state hold back a fragment at x of span seq
    function automatic bit blocks(logic [99:0] state, int x, logic [9:0] seq, output bit by_setup,
                                  output bit by_register);
        bit hold;
        hold = 0;
        by_setup = 0;
        by_register = 0;
        if (state[99] && older(state[98:89], seq, 0) && x >= state[88:78] && x <= state[77:67]) begin
            hold = 1;
            by_register = 1;
        end
        if (state[66] && older(state[65:56], seq, 0) && x >= state[55:45] && x <= state[44:34])
            hold = 1;
        if (state[33] && older(state[31:22], seq, 0)) begin
            if (!state[32]) begin
                hold = 1;
                by_setup = 1;
            end else if (x >= state[21:11] && x <= state[10:0])
                hold = 1;
        end
        return hold;
    endfunction

    // The distance in numbers to the farthest model span that the two
    // compares take differently, negative for a span newer than the offer
    function automatic int differing_gap(logic [99:0] state, int x, logic [9:0] seq);
        logic [9:0] numbers [3];
        bit live [3];
        bit over [3];
        int gap;
        numbers = '{state[98:89], state[65:56], state[31:22]};
        live = '{state[99], state[66], state[33]};
        over = '{x >= state[88:78] && x <= state[77:67], x >= state[55:45] && x <= state[44:34],
                 !state[32] || (x >= state[21:11] && x <= state[10:0])};
        gap = 0;
        for (int k = 0; k < 3; k++)
            if (live[k] && over[k] && older(numbers[k], seq, 0) != older(numbers[k], seq, 1)) begin
                int apart;
                apart = int'(seq) - int'(numbers[k]);
                if ((apart < 0 ? -apart : apart) > (gap < 0 ? -gap : gap))
                    gap = apart;
            end
        return gap;
    endfunction

    task automatic close_empty();
        while (tail != head && position == tcount[fifo[head]]) begin
            if (fifo[head] == linger_target)
                lingering = 0;
            if (bad)
                triangles_failed++;
            else
                triangles_passed++;
            bad = 0;
            position = 0;
            head = (head + 1) % 4096;
        end
    endtask

    // first and last pixel of a real triangle
    function automatic int first_x(int t);
        return int'(expected[tfirst[t]][65:55]);
    endfunction

    function automatic int last_x(int t);
        return int'(expected[tfirst[t] + tcount[t] - 1][65:55]);
    endfunction

    // a target numbered low to high, clear of every earlier triangle of the line
    function automatic int find_linger(int line, int low, int high);
        for (int t = line_first[line]; t < line_first[line] + line_count[line]; t++) begin
            int number;
            bit clear;
            number = t - line_first[line] + 1;
            if (number < low || number > high || tcount[t] == 0)
                continue;
            clear = 1;
            for (int k = line_first[line]; k < t; k++)
                if (tcount[k] != 0 && first_x(k) <= last_x(t) && last_x(k) >= first_x(t))
                    clear = 0;
            if (clear)
                return t;
        end
        return -1;
    endfunction

    // advance the model lane by one cycle: step, move the span register on, capture step 16, set up
    task automatic model_step(int width);
        if (a_valid && !(lingering && a_seq == 0) && $urandom_range(99) < step_percent) begin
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
        logic [9:0] seq;
        int gap;
        @(negedge clk);
        frag_accept = frag_valid && ($urandom_range(99) < accept_percent);
        #1;
        x = frag_data[65:55];
        seq = real_state[65:56];

        // the model changes at the falling edge, so the lane's view of it is
        // never older than this cycle's; never offered past an older span
        hold = blocks(model_state, x, seq, by_setup, by_register);
        if (frag_valid) begin
            if (hold) begin
                safety_failed++;
                if (safety_failed < 4)
                    $display("FAIL safety: cycle %0d, x %0d of span %0d offered past state %025h", cycle, x, seq,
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
            gap = differing_gap(model_state, x, seq);
            if (gap >= 64)
                older_far++;
            else if (gap > 0)
                older_near++;
            else if (gap <= -64)
                newer_far++;
            else if (gap < 0)
                newer_near++;
            foreach (LIVE_BITS[k])
                if (model_state[LIVE_BITS[k]] && int'(seq) - int'(model_state[NUMBER_LOWS[k] +: 10]) > widest_gap)
                    widest_gap = int'(seq) - int'(model_state[NUMBER_LOWS[k] +: 10]);
            if (frag_valid == !hold)
                exact_passed++;
            else begin
                exact_failed++;
                if (exact_failed < 4)
                    $display("FAIL interlock: cycle %0d, x %0d span %0d valid %0d, state %025h", cycle, x,
                             seq, frag_valid, model_state);
            end
        end

        // release the lingering span once the target has waited behind it
        if (lingering && tail != head && fifo[head] == linger_target && dut.out_valid) begin
            linger_offered++;
            if (linger_offered >= 16)
                lingering = 0;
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

    function automatic bit far_missing();
        return older_near == 0 || older_far == 0 || newer_near == 0 || newer_far == 0;
    endfunction

    task automatic report();
        $display("triangles: %0d passed, %0d failed", triangles_passed, triangles_failed);
        $display("offers clear of older spans: %0d passed, %0d failed", safety_passed, safety_failed);
        $display("offered exactly when clear: %0d passed, %0d failed (%0d held by a span in setup, %0d by a span register)",
                 exact_passed, exact_failed, blocked_by_setup, blocked_by_register);
        $display("offers a modulo-64 compare takes the other way past older spans: %0d at 32 to 63 numbers, %0d at 64 or more",
                 older_near, older_far);
        $display("offers a modulo-64 compare takes the other way beside newer spans: %0d at 32 to 63 numbers, %0d at 64 or more",
                 newer_near, newer_far);
        $display("widest gap from an offer back to a live model span: %0d numbers", widest_gap);
        if (linger)
            $display("lingering spans: %0d lines", linger_lines);
        if (expect_far && far_missing())
            $display("FAIL coverage: offers that a modulo-64 compare takes the other way missing in one of the four classes");
        $display("%0d passed, %0d failed", triangles_passed + safety_passed + exact_passed,
                 triangles_failed + safety_failed + exact_failed + timeout_failed + (blocked_by_setup == 0 ? 1 : 0)
                     + (blocked_by_register == 0 ? 1 : 0) + (expect_far && far_missing() ? 1 : 0));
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
        expect_far = $test$plusargs("expect_far");
        if (!$value$plusargs("short=%d", short_percent))
            short_percent = 0;
        linger = $test$plusargs("linger");
        if (!$value$plusargs("accept=%d", accept_percent))
            accept_percent = 60;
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

            // every third line runs free, so that model spans run far ahead of a long real span
            case (linger ? line % 3 : 2)
                0: linger_target = find_linger(line, 32, 63);
                1: linger_target = find_linger(line, 96, 127);
                default: linger_target = -1;
            endcase
            if (linger_target >= 0) begin
                b_valid = 1;
                b_done = 0;
                b_seq = 0;
                b_xs = first_x(linger_target);
                b_xe = last_x(linger_target);
                b_wait = 0;
                lingering = 1;
                linger_offered = 0;
                linger_lines++;
                model_state = pack_state();
                seq++;
                tick(width);
            end
            while (t < line_first[line] + line_count[line]) begin
                if (!b_valid && !lingering && $urandom_range(99) < 45) begin
                    b_valid = 1;
                    b_done = 0;
                    b_seq = seq;
                    b_xs = $urandom_range(width - 1);
                    if ($urandom_range(99) < short_percent)
                        b_xe = b_xs + $urandom_range(width - 1 - b_xs < 11 ? width - 1 - b_xs : 11);
                    else
                        b_xe = b_xs + $urandom_range(width - 1 - b_xs);
                    b_wait = $urandom_range(3) == 0 ? $urandom_range(20, 60) : $urandom_range(0, 12);
                    model_state = pack_state();
                    seq++;
                    tick(width);
                end else if (tri_ready && $urandom_range(99) < 60) begin
                    tri_p0 = tp0[t];
                    tri_p1 = tp1[t];
                    tri_p2 = tp2[t];
                    tri_seq = seq[9:0];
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
