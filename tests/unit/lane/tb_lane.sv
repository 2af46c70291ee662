// Span lane unit testbench

`timescale 1ns / 1ps

module tb_lane;

    parameter NLANES = 2;
    parameter MAX_WORDS = 1 << 21;

    localparam TAG_LINE = 1;
    localparam TAG_VERTEX = 2;
    localparam TAG_FRAGMENT = 3;
    localparam TAG_TRIANGLE = 5;
    localparam TAG_GRADIENT = 6;
    localparam TAG_START = 7;
    localparam TAG_END = 15;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg line_start = 1'b0;
    reg [20:0] line_ys = 21'd0;
    reg [11:0] line_width = 12'd0;
    reg [NLANES-1:0] tri_valid = '0;
    wire [NLANES-1:0] tri_ready;
    reg [113:0] tri_p0;
    reg [113:0] tri_p1;
    reg [113:0] tri_p2;
    reg [9:0] tri_seq;
    wire [NLANES*100-1:0] order_state_all;
    wire [NLANES*100-1:0] order_state_seen;
    wire [NLANES-1:0] frag_valid;
    wire [NLANES*66-1:0] frag_data;
    reg [NLANES-1:0] frag_accept;
    wire [NLANES-1:0] lane_idle;

    bit break_interlock;
    assign order_state_seen = break_interlock ? '0 : order_state_all;

    always #5 clk = ~clk;

    // set-up span in step 16, and the span register, inside each lane
    wire [39:0] setup_gq [NLANES];
    wire [39:0] setup_gu [NLANES];
    wire [39:0] setup_gv [NLANES];
    wire [22:0] setup_sq [NLANES];
    wire [25:0] setup_su [NLANES];
    wire [24:0] setup_sv [NLANES];
    wire [11:0] setup_xs [NLANES];
    wire [12:0] setup_xe [NLANES];
    wire        setup_back [NLANES];
    wire [39:0] register_gq [NLANES];
    wire [39:0] register_gu [NLANES];
    wire [39:0] register_gv [NLANES];
    wire [22:0] register_sq [NLANES];
    wire [25:0] register_su [NLANES];
    wire [24:0] register_sv [NLANES];
    wire [10:0] register_xs [NLANES];
    wire [10:0] register_xe [NLANES];
    wire        register_back [NLANES];
    wire [9:0]  register_seq [NLANES];
    wire        offering [NLANES];

    genvar g;
    generate
        for (g = 0; g < NLANES; g = g + 1) begin : lane
            // Gv and u/w's start are step 16's own results, not yet in a register
            assign setup_gq[g] = dut.gradient_q;
            assign setup_gu[g] = dut.gradient_u;
            assign setup_gv[g] = dut.gradient;
            assign setup_sq[g] = dut.vertex_q[2];
            assign setup_su[g] = dut.product0[49:24];
            assign setup_sv[g] = dut.vertex_v[2];
            assign setup_xs[g] = dut.span_xs;
            assign setup_xe[g] = dut.span_xe;
            assign setup_back[g] = dut.back;
            assign register_gq[g] = dut.ready_gradient_q;
            assign register_gu[g] = dut.ready_gradient_u;
            assign register_gv[g] = dut.ready_gradient_v;
            assign register_sq[g] = dut.ready_q;
            assign register_su[g] = dut.ready_u;
            assign register_sv[g] = dut.ready_v;
            assign register_xs[g] = dut.ready_xs;
            assign register_xe[g] = dut.ready_xe;
            assign register_back[g] = dut.ready_back;
            assign register_seq[g] = dut.ready_seq;
            assign offering[g] = dut.out_valid;

            wae_lane #(.LANES(NLANES), .INDEX(g)) dut (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(1'b0),
                .line_start(line_start),
                .line_ys(line_ys),
                .line_width(line_width),
                .tri_valid(tri_valid[g]),
                .tri_ready(tri_ready[g]),
                .tri_p0(tri_p0),
                .tri_p1(tri_p1),
                .tri_p2(tri_p2),
                .tri_seq(tri_seq),
                .order_state_all(order_state_seen),
                .order_state(order_state_all[100*g +: 100]),
                .frag_valid(frag_valid[g]),
                .frag_data(frag_data[66*g +: 66]),
                .frag_accept(frag_accept[g]),
                .lane_idle(lane_idle[g])
            );
        end
    endgenerate

    // vectors
    logic [127:0] words [0:MAX_WORDS-1];
    int line_first_triangle [$];
    int line_triangle_count [$];
    logic [20:0] line_ys_list [$];
    logic [11:0] line_width_list [$];
    logic [113:0] triangle_p0 [$];
    logic [113:0] triangle_p1 [$];
    logic [113:0] triangle_p2 [$];
    int triangle_first [$];
    int triangle_count [$];
    logic [65:0] expected [$];
    logic [127:0] triangle_gradient [$];
    logic [127:0] triangle_start [$];
    int triangle_seq [$];

    // results
    int triangles_passed = 0;
    int triangles_failed = 0;
    int order_passed = 0;
    int order_failed = 0;
    int latency_passed = 0;
    int latency_failed = 0;
    int setup_passed = 0;
    int setup_failed = 0;
    int register_passed = 0;
    int register_failed = 0;
    int slot_passed = 0;
    int slot_failed = 0;
    int slot_errors = 0;
    int slot_cycles = 0;
    int spacing_16 = 0;
    int spacing_12 = 0;
    int spacing_held = 0;
    int spacing_failed = 0;
    int held_cycles = 0;
    int busy_offers = 0;
    int rate_passed = 0;
    int rate_failed = 0;
    int idle_failed = 0;
    int coverage_failed = 0;
    int timeout_failed = 0;
    int corrupt_index = -1;

    // run settings
    int accept_percent = 70;
    int gap_percent = 30;
    int offer_busy_percent = 0;
    int stall_permille = 0;
    bit check_rate = 0;
    bit expect_every16 = 0;
    bit expect_held = 0;
    bit late_model = 0;
    bit trace = 0;

    // per lane progress through its triangles
    int lane_fifo [NLANES][0:4095];
    int lane_head [NLANES];
    int lane_tail [NLANES];
    int lane_position [NLANES];
    bit lane_triangle_bad [NLANES];
    int lane_last_cycle [NLANES];
    int take_cycle [NLANES];
    bit take_pending [NLANES];
    int outstanding = 0;
    int cycle = 0;

    // step 16 check of each lane's set-up span
    bit in_step16 [NLANES];
    bit step16_bad [NLANES];

    // the testbench's walker: a triangle on offer and the lane meant to take it
    bit presenting = 0;
    bit offer_take [NLANES];
    int offer_triangle = 0;
    bit offer_dummy [NLANES];

    // slot model of each lane: setup step (0 free), span register, stepping slot
    int model_step [NLANES];
    int model_setup [NLANES];
    bit model_register [NLANES];
    int model_register_t [NLANES];
    bit model_stepping [NLANES];
    int model_stepping_t [NLANES];
    int model_accepted [NLANES];
    bit model_captured [NLANES];
    bit model_late [NLANES];
    bit model_bad [NLANES];
    bit accepted_now [NLANES];

    // take spacing with work waiting
    int spacing_last [NLANES];
    int spacing_min [NLANES];
    bit spacing_open [NLANES];
    int spacing_hold [NLANES];

    // per pixel order of accepted fragments
    int pixel_last [0:2047];
    int line_order_errors = 0;

    // accept willingness, stalls and bank arbitration
    reg [NLANES-1:0] willing;
    int rotate = 0;
    int stall_left = 0;

    always_comb begin
        logic [3:0] bank_taken;
        bank_taken = 4'd0;
        frag_accept = '0;
        for (int k = 0; k < NLANES; k++) begin
            int i;
            logic [1:0] bank;
            i = (k + rotate) % NLANES;
            bank = frag_data[66*i + 55 +: 2];
            if (frag_valid[i] && willing[i] && !bank_taken[bank]) begin
                frag_accept[i] = 1'b1;
                bank_taken[bank] = 1'b1;
            end
        end
    end

    function automatic string hex66(logic [65:0] value);
        return $sformatf("x=%0d rec=%014h", value[65:55], value[54:0]);
    endfunction

    function automatic bit span_empty(int t);
        return triangle_start[t][100];
    endfunction

    function automatic logic [10:0] span_first(int t);
        return triangle_start[t][84:74];
    endfunction

    function automatic logic [10:0] span_last(int t);
        return triangle_start[t][96:86];
    endfunction

    function automatic logic [99:0] state_of(int i);
        return order_state_all[100*i +: 100];
    endfunction

    // Offers that a compare of 6-bit numbers modulo 64, as the lanes of
    // release 2.2 made it, would hold or free the other way
    int modulo_near = 0;
    int modulo_far = 0;
    int widest_gap = 0;
    int expect_apart = 0;

    function automatic bit older(logic [9:0] other, logic [9:0] own, bit modulo);
        logic [5:0] age;
        age = own[5:0] - other[5:0];
        return modulo ? (age != 6'd0 && !age[5]) : other < own;
    endfunction

    // the widest distance in numbers to a span of another lane over x that the two compares take differently
    function automatic int differing_gap(logic [99:0] state, logic [10:0] x, logic [9:0] seq);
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
                if (apart < 0)
                    apart = -apart;
                if (apart > gap)
                    gap = apart;
            end
        return gap;
    endfunction

    // valid bits and number fields of the span register, stepping span and span in setup
    localparam int LIVE_BITS[3] = '{99, 66, 33};
    localparam int NUMBER_LOWS[3] = '{89, 56, 22};

    task automatic count_modulo();
        int low;
        int high;
        low = 1024;
        high = -1;
        for (int i = 0; i < NLANES; i++) begin
            logic [99:0] state;
            state = state_of(i);
            foreach (LIVE_BITS[k])
                if (state[LIVE_BITS[k]]) begin
                    int number;
                    number = int'(state[NUMBER_LOWS[k] +: 10]);
                    low = number < low ? number : low;
                    high = number > high ? number : high;
                end
            if (offering[i]) begin
                int gap;
                gap = 0;
                for (int j = 0; j < NLANES; j++)
                    if (j != i) begin
                        int apart;
                        apart = differing_gap(state_of(j), state[55:45], state[65:56]);
                        gap = apart > gap ? apart : gap;
                    end
                if (gap >= 64)
                    modulo_far++;
                else if (gap > 0)
                    modulo_near++;
            end
        end
        if (high - low > widest_gap)
            widest_gap = high - low;
    endtask

    // close out finished triangles of a lane, counting them
    task automatic close_empty(int i);
        while (lane_tail[i] != lane_head[i] && lane_position[i] == triangle_count[lane_fifo[i][lane_head[i]]]) begin
            if (lane_triangle_bad[i])
                triangles_failed++;
            else
                triangles_passed++;
            lane_triangle_bad[i] = 0;
            lane_position[i] = 0;
            lane_head[i] = (lane_head[i] + 1) % 4096;
            outstanding--;
        end
    endtask

    // check a fragment the crossbar takes this cycle
    task automatic check_transfer(int i);
        int t;
        logic [65:0] got;
        logic [65:0] want;
        got = frag_data[66*i +: 66];
        if (trace)
            $display("%0d: lane %0d accepts %s", cycle, i, hex66(got));
        close_empty(i);
        if (lane_tail[i] == lane_head[i]) begin
            $display("FAIL lane %0d: fragment %s with no triangle left", i, hex66(got));
            triangles_failed++;
            return;
        end
        t = lane_fifo[i][lane_head[i]];
        want = expected[triangle_first[t] + lane_position[i]];
        if (triangle_first[t] + lane_position[i] == corrupt_index)
            want[0] = ~want[0];
        if (got !== want) begin
            if (!lane_triangle_bad[i])
                $display("FAIL lane %0d triangle %0d fragment %0d: got %s want %s", i, t, lane_position[i],
                         hex66(got), hex66(want));
            lane_triangle_bad[i] = 1;
        end

        // walk order per pixel
        if (pixel_last[got[65:55]] >= t) begin
            if (line_order_errors < 3)
                $display("FAIL order: pixel %0d from triangle %0d after triangle %0d", got[65:55], t,
                         pixel_last[got[65:55]]);
            line_order_errors++;
        end
        pixel_last[got[65:55]] = t;

        // one fragment a clock inside a span when nothing holds it back
        if (check_rate && lane_position[i] > 0) begin
            if (cycle - lane_last_cycle[i] == 1)
                rate_passed++;
            else begin
                rate_failed++;
                if (rate_failed < 4)
                    $display("FAIL rate: lane %0d triangle %0d fragment %0d after %0d cycles", i, t,
                             lane_position[i], cycle - lane_last_cycle[i]);
            end
        end
        lane_last_cycle[i] = cycle;
        lane_position[i]++;
        close_empty(i);
    endtask

    // load and index the vectors
    task automatic load(string path);
        int n;
        int t;
        $readmemh(path, words);
        n = 0;
        while (words[n][127:124] != TAG_END) begin
            case (words[n][127:124])
                TAG_LINE: begin
                    line_ys_list.push_back(words[n][20:0]);
                    line_width_list.push_back(words[n][43:32]);
                    line_first_triangle.push_back(triangle_count.size());
                    line_triangle_count.push_back(0);
                    n++;
                end
                TAG_TRIANGLE: begin
                    line_triangle_count[line_triangle_count.size() - 1]++;
                    triangle_count.push_back(int'(words[n][15:0]));
                    triangle_p0.push_back(words[n + 1][113:0]);
                    triangle_p1.push_back(words[n + 2][113:0]);
                    triangle_p2.push_back(words[n + 3][113:0]);
                    triangle_first.push_back(expected.size());
                    triangle_seq.push_back(-1);
                    if (words[n + 4][127:124] != TAG_GRADIENT || words[n + 5][127:124] != TAG_START) begin
                        $display("FAIL vectors: setup words missing at word %0d", n);
                        $finish;
                    end
                    triangle_gradient.push_back(words[n + 4]);
                    triangle_start.push_back(words[n + 5]);
                    n += 6;
                    for (t = 0; t < triangle_count[triangle_count.size() - 1]; t++) begin
                        expected.push_back(words[n][65:0]);
                        n++;
                    end
                end
                default: begin
                    $display("FAIL vectors: unknown tag %0d at word %0d", words[n][127:124], n);
                    $finish;
                end
            endcase
        end
        $display("loaded %0d lines, %0d triangles, %0d fragments", line_ys_list.size(), triangle_count.size(),
                 expected.size());
    endtask

    // From 16 cycles after a take (12 after an empty span), a lane with work
    // waiting for it takes at once, unless step 16 waits for a full span register.
    task automatic check_spacing(int i, bit took);
        bit waiting;
        logic [99:0] state;
        state = state_of(i);
        waiting = presenting;
        for (int k = 0; k < i; k++)
            if (tri_ready[k])
                waiting = 0;
        if (took) begin
            if (spacing_last[i] >= 0 && spacing_open[i]) begin
                int interval;
                interval = cycle - spacing_last[i];
                if (interval == spacing_min[i] + spacing_hold[i]) begin
                    if (spacing_hold[i] > 0)
                        spacing_held++;
                    else if (spacing_min[i] == 12)
                        spacing_12++;
                    else
                        spacing_16++;
                end else begin
                    spacing_failed++;
                    if (spacing_failed < 4)
                        $display("FAIL spacing: lane %0d took after %0d cycles, expected %0d + %0d held", i,
                                 interval, spacing_min[i], spacing_hold[i]);
                end
            end
            spacing_last[i] = cycle;
            spacing_min[i] = span_empty(offer_triangle) ? 12 : 16;
            spacing_open[i] = 1;
            spacing_hold[i] = 0;
        end else if (spacing_last[i] >= 0 && spacing_open[i] && cycle - spacing_last[i] >= spacing_min[i]) begin
            if (!waiting)
                spacing_open[i] = 0;
            else if (spacing_min[i] == 16 && state[99] && state[66])
                spacing_hold[i]++;
            else begin
                spacing_failed++;
                spacing_open[i] = 0;
                if (spacing_failed < 4)
                    $display("FAIL spacing: lane %0d took nothing %0d cycles after its last take, with work waiting",
                             i, cycle - spacing_last[i]);
            end
        end
    endtask

    // the slot model's next state from this cycle's take and accept
    task automatic advance_model(int i, bit took);
        bit move;
        bit capture;
        int step;
        if (line_start) begin
            model_step[i] = 0;
            model_register[i] = 0;
            model_stepping[i] = 0;
            return;
        end
        move = model_register[i] && !model_stepping[i];
        capture = model_step[i] == 16 && (!model_register[i] || move);
        if (late_model && capture && !model_late[i]) begin
            capture = 0;
            model_late[i] = 1;
        end else if (capture)
            model_late[i] = 0;
        step = model_step[i];

        // setup slot
        if (step == 11 && span_empty(model_setup[i]))
            model_step[i] = 0;
        else if (step == 16 && !capture)
            model_step[i] = 16;
        else if (step == 0 || step == 16)
            model_step[i] = took ? 1 : 0;
        else
            model_step[i] = step + 1;

        // stepping slot, then span register
        if (move) begin
            model_stepping[i] = 1;
            model_stepping_t[i] = model_register_t[i];
            model_accepted[i] = 0;
        end else if (accepted_now[i]) begin
            model_accepted[i]++;
            if (model_accepted[i] == triangle_count[model_stepping_t[i]])
                model_stepping[i] = 0;
        end
        if (capture) begin
            model_register[i] = 1;
            model_register_t[i] = model_setup[i];
            model_captured[i] = 1;
        end else if (move)
            model_register[i] = 0;
        if (took)
            model_setup[i] = offer_triangle;
    endtask

    function automatic bit model_ready(int i);
        return model_step[i] == 0 || (model_step[i] == 16 && !(model_register[i] && model_stepping[i]));
    endfunction

    // the lane's tri_ready, order state and idle flag against the slot model
    task automatic compare_model(int i);
        logic [99:0] state;
        logic [99:0] want;
        logic [99:0] mask;
        int t;
        state = state_of(i);
        want = '0;
        mask = '0;
        mask[99] = 1'b1;
        want[99] = model_register[i];
        if (model_register[i]) begin
            t = model_register_t[i];
            mask[98:67] = '1;
            want[98:67] = {10'(triangle_seq[t]), span_first(t), span_last(t)};
        end
        mask[66] = 1'b1;
        want[66] = model_stepping[i];
        if (model_stepping[i]) begin
            t = model_stepping_t[i];
            mask[65:34] = '1;
            want[65:34] = {10'(triangle_seq[t]), span_first(t) + 11'(model_accepted[i]), span_last(t)};
        end
        mask[33:32] = 2'b11;
        want[33:32] = {model_step[i] != 0, model_step[i] == 16};
        if (model_step[i] != 0) begin
            t = model_setup[i];
            mask[31:22] = '1;
            want[31:22] = 10'(triangle_seq[t]);
        end
        if (model_step[i] == 16) begin
            mask[21:0] = '1;
            want[21:0] = {span_first(t), span_last(t)};
        end
        slot_cycles++;
        if ((state & mask) !== want || tri_ready[i] !== model_ready(i)
                || lane_idle[i] !== (model_step[i] == 0 && !model_register[i] && !model_stepping[i])) begin
            string slots;
            slots = "";
            if (model_register[i])
                slots = {slots, " register"};
            if (model_stepping[i])
                slots = {slots, " stepping"};
            model_bad[i] = 1;
            slot_errors++;
            if (slot_errors < 4)
                $display("FAIL slot model: cycle %0d lane %0d state %025h tri_ready %b idle %b, model step %0d%s, want %025h under %025h",
                         cycle, i, state, tri_ready[i], lane_idle[i], model_step[i], slots, want, mask);
        end
    endtask

    // set-up span in every cycle of step 16 against the model's, counted once a triangle
    task automatic check_step16(int i);
        bit done_now;
        done_now = order_state_all[100*i + 33] && order_state_all[100*i + 32];
        if (done_now) begin
            int t;
            logic [127:0] gw;
            logic [127:0] sw;
            t = lane_fifo[i][(lane_tail[i] + 4095) % 4096];
            gw = triangle_gradient[t];
            sw = triangle_start[t];
            if (!in_step16[i]) begin
                in_step16[i] = 1;
                step16_bad[i] = 0;
            end
            if (sw[100]) begin
                if (!step16_bad[i])
                    $display("FAIL setup: lane %0d set up triangle %0d, which is empty", i, t);
                step16_bad[i] = 1;
            end else if (setup_gq[i] !== gw[119:80] || setup_gu[i] !== gw[79:40] || setup_gv[i] !== gw[39:0]
                         || setup_sq[i] !== sw[22:0] || setup_su[i] !== sw[48:23] || setup_sv[i] !== sw[73:49]
                         || setup_xs[i] !== sw[85:74] || setup_xe[i] !== sw[98:86] || setup_back[i] !== sw[99]) begin
                if (!step16_bad[i] && setup_failed < 4)
                    $display("FAIL setup: cycle %0d lane %0d triangle %0d G %h %h %h S %h %h %h xs %0d xe %0d back %0d",
                             cycle, i, t, setup_gq[i], setup_gu[i], setup_gv[i], setup_sq[i], setup_su[i], setup_sv[i],
                             setup_xs[i], $signed(setup_xe[i]), setup_back[i]);
                step16_bad[i] = 1;
            end
            if (order_state_all[100*i + 99] && order_state_all[100*i + 66])
                held_cycles++;
        end else if (in_step16[i]) begin
            in_step16[i] = 0;
            if (step16_bad[i])
                setup_failed++;
            else
                setup_passed++;
        end
    endtask

    // span register after a capture against the model's set-up span
    task automatic check_register(int i);
        int t;
        logic [127:0] gw;
        logic [127:0] sw;
        t = model_register_t[i];
        gw = triangle_gradient[t];
        sw = triangle_start[t];
        if (register_gq[i] !== gw[119:80] || register_gu[i] !== gw[79:40] || register_gv[i] !== gw[39:0]
                || register_sq[i] !== sw[22:0] || register_su[i] !== sw[48:23] || register_sv[i] !== sw[73:49]
                || register_xs[i] !== sw[84:74] || register_xe[i] !== sw[96:86] || register_back[i] !== sw[99]
                || register_seq[i] !== 10'(triangle_seq[t])) begin
            register_failed++;
            if (register_failed < 4)
                $display("FAIL span register: cycle %0d lane %0d triangle %0d G %h %h %h S %h %h %h xs %0d xe %0d back %0d seq %0d",
                         cycle, i, t, register_gq[i], register_gu[i], register_gv[i], register_sq[i], register_su[i],
                         register_sv[i], register_xs[i], register_xe[i], register_back[i], register_seq[i]);
        end else
            register_passed++;
    endtask

    // one clock of the walker, crossbar and checker
    task automatic tick();
        bit took [NLANES];
        bit any_take;

        // before the edge that closes this cycle: takes, spacing, offers to busy lanes, the model's next state
        any_take = 0;
        for (int i = 0; i < NLANES; i++) begin
            took[i] = tri_valid[i] && offer_take[i];
            any_take |= offer_take[i];
        end
        if (!line_start) begin
            for (int i = 0; i < NLANES; i++)
                check_spacing(i, took[i]);
            for (int i = 0; i < NLANES; i++) begin
                offer_dummy[i] = 0;
                if (!offer_take[i] && !tri_ready[i] && $urandom_range(99) < offer_busy_percent) begin
                    offer_dummy[i] = 1;
                    tri_valid[i] = 1'b1;
                    busy_offers++;
                end
            end
            // a busy lane that took one of these would show it in its order state
            if (!any_take) begin
                tri_p0 = {18'($urandom), $urandom, $urandom, $urandom};
                tri_p1 = {18'($urandom), $urandom, $urandom, $urandom};
                tri_p2 = {18'($urandom), $urandom, $urandom, $urandom};
                tri_seq = 10'($urandom);
            end
        end
        for (int i = 0; i < NLANES; i++)
            advance_model(i, took[i]);

        // after the edge, at the falling edge
        @(negedge clk);
        for (int i = 0; i < NLANES; i++)
            if (offer_dummy[i]) begin
                tri_valid[i] = 1'b0;
                offer_dummy[i] = 0;
            end
        willing = '0;
        if (stall_left > 0)
            stall_left--;
        else begin
            for (int i = 0; i < NLANES; i++)
                willing[i] = ($urandom_range(99) < accept_percent);
            if ($urandom_range(999) < stall_permille)
                stall_left = $urandom_range(20, 300);
        end
        rotate = $urandom_range(NLANES - 1);
        #1;
        for (int i = 0; i < NLANES; i++) begin
            accepted_now[i] = frag_valid[i] && frag_accept[i];
            if (accepted_now[i])
                check_transfer(i);
        end

        count_modulo();
        for (int i = 0; i < NLANES; i++) begin
            compare_model(i);
            check_step16(i);
            if (model_captured[i]) begin
                model_captured[i] = 0;
                check_register(i);
            end
        end

        // set up 16 cycles after the take, or free by then if the span is empty
        for (int i = 0; i < NLANES; i++) begin
            if (take_pending[i] && cycle - take_cycle[i] == 15) begin
                int t;
                logic b_valid;
                logic b_done;
                t = lane_fifo[i][(lane_tail[i] + 4095) % 4096];
                b_valid = order_state_all[100*i + 33];
                b_done = order_state_all[100*i + 32];
                take_pending[i] = 0;
                if (span_empty(t) ? !b_valid : (b_valid && b_done))
                    latency_passed++;
                else begin
                    latency_failed++;
                    $display("FAIL latency: lane %0d %s 16 cycles after the take", i,
                             span_empty(t) ? "not free" : "not in step 16");
                end
            end
        end
        cycle++;
    endtask

    // pixel order and slot model of the line just run, or cut short
    task automatic close_line(int line);
        if (line_order_errors == 0)
            order_passed++;
        else begin
            order_failed++;
            $display("FAIL order: line %0d has %0d fragments out of walk order", line, line_order_errors);
        end
        for (int i = 0; i < NLANES; i++) begin
            if (model_bad[i])
                slot_failed++;
            else
                slot_passed++;
        end
    endtask

    task automatic report();
        $display("triangles: %0d passed, %0d failed", triangles_passed, triangles_failed);
        $display("pixel order by line: %0d passed, %0d failed", order_passed, order_failed);
        $display("setup within 16 cycles: %0d passed, %0d failed", latency_passed, latency_failed);
        $display("set-up spans against the model: %0d passed, %0d failed", setup_passed, setup_failed);
        $display("span register against the model: %0d passed, %0d failed", register_passed, register_failed);
        $display("slot model by line and lane: %0d passed, %0d failed (%0d lane cycles, %0d offers to busy lanes)",
                 slot_passed, slot_failed, slot_cycles, busy_offers);
        $display("takes with work waiting: %0d passed, %0d failed (%0d at 16 cycles, %0d at 12 after an empty span, %0d held)",
                 spacing_16 + spacing_12 + spacing_held, spacing_failed, spacing_16, spacing_12, spacing_held);
        $display("step 16 held by a full span register: %0d lane cycles", held_cycles);
        if (check_rate)
            $display("one fragment a clock: %0d passed, %0d failed", rate_passed, rate_failed);
        $display("idle at line start: %0d failed", idle_failed);
        $display("offers a modulo-64 compare takes the other way: %0d at 32 to 63 numbers apart, %0d at 64 or more (widest live gap %0d)",
                 modulo_near, modulo_far, widest_gap);
        $display("%0d passed, %0d failed",
                 triangles_passed + order_passed + latency_passed + rate_passed + setup_passed + register_passed
                     + slot_passed + spacing_16 + spacing_12 + spacing_held,
                 triangles_failed + order_failed + latency_failed + rate_failed + idle_failed + setup_failed
                     + register_failed + slot_failed + spacing_failed + coverage_failed + timeout_failed);
    endtask

    initial begin
        string path;
        int seed;
        int line;
        int t;
        int timeout;
        int lines_run;

        if (!$value$plusargs("vectors=%s", path))
            path = "lane_vectors.hex";
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        if (!$value$plusargs("accept=%d", accept_percent))
            accept_percent = 70;
        if (!$value$plusargs("gap=%d", gap_percent))
            gap_percent = 30;
        if (!$value$plusargs("offer_busy=%d", offer_busy_percent))
            offer_busy_percent = 0;
        if (!$value$plusargs("stall=%d", stall_permille))
            stall_permille = 0;
        trace = $test$plusargs("trace");
        if ($test$plusargs("rate"))
            check_rate = 1;
        expect_every16 = $test$plusargs("expect_every16");
        expect_held = $test$plusargs("expect_held");
        late_model = $test$plusargs("late_model");
        if (!$value$plusargs("expect_apart=%d", expect_apart))
            expect_apart = 0;
        break_interlock = $test$plusargs("break_interlock");
        if (!$value$plusargs("corrupt=%d", corrupt_index))
            corrupt_index = -1;
        load(path);

        for (int i = 0; i < NLANES; i++) begin
            lane_position[i] = 0;
            lane_triangle_bad[i] = 0;
            take_pending[i] = 0;
            in_step16[i] = 0;
            step16_bad[i] = 0;
            lane_head[i] = 0;
            lane_tail[i] = 0;
            offer_take[i] = 0;
            offer_dummy[i] = 0;
            model_step[i] = 0;
            model_setup[i] = 0;
            model_register[i] = 0;
            model_stepping[i] = 0;
            model_captured[i] = 0;
            model_late[i] = 0;
            model_bad[i] = 0;
            accepted_now[i] = 0;
            spacing_last[i] = -1;
            spacing_open[i] = 0;
        end
        willing = '0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        lines_run = 0;
        for (line = 0; line < line_ys_list.size(); line++) begin
            int first;
            int seq;
            first = line_first_triangle[line];

            // the lanes must be idle at a line start
            if (lane_idle !== {NLANES{1'b1}}) begin
                $display("FAIL idle: lanes %b busy at line %0d start", lane_idle, line);
                idle_failed++;
            end
            line_ys = line_ys_list[line];
            line_width = line_width_list[line];
            line_start = 1'b1;
            for (int x = 0; x < 2048; x++)
                pixel_last[x] = -1;
            line_order_errors = 0;
            for (int i = 0; i < NLANES; i++) begin
                spacing_last[i] = -1;
                model_bad[i] = 0;
            end
            tick();
            line_start = 1'b0;

            // walker: lowest-numbered free lane takes the next triangle
            seq = 0;
            for (t = first; t < first + line_triangle_count[line]; t++) begin
                int chosen;
                while ($urandom_range(99) < gap_percent)
                    tick();
                presenting = 1;
                chosen = -1;
                timeout = 0;
                while (chosen < 0) begin
                    for (int i = NLANES - 1; i >= 0; i--)
                        if (tri_ready[i])
                            chosen = i;
                    if (chosen < 0) begin
                        tick();
                        timeout++;
                        if (timeout > 100000) begin
                            $display("FAIL timeout: no lane free for triangle %0d", t);
                            timeout_failed++;
                            close_line(line);
                            report();
                            $finish;
                        end
                    end
                end
                tri_p0 = triangle_p0[t];
                tri_p1 = triangle_p1[t];
                tri_p2 = triangle_p2[t];
                tri_seq = seq[9:0];
                triangle_seq[t] = seq;
                tri_valid = '0;
                tri_valid[chosen] = 1'b1;
                offer_take[chosen] = 1;
                offer_triangle = t;
                if (trace)
                    $display("%0d: triangle %0d to lane %0d, %0d fragments", cycle, t, chosen, triangle_count[t]);
                lane_fifo[chosen][lane_tail[chosen]] = t;
                lane_tail[chosen] = (lane_tail[chosen] + 1) % 4096;
                outstanding++;
                if (take_pending[chosen]) begin
                    int previous;
                    previous = lane_fifo[chosen][(lane_tail[chosen] + 4094) % 4096];
                    if (span_empty(previous))
                        latency_passed++;
                    else begin
                        latency_failed++;
                        $display("FAIL latency: lane %0d took again before step 16", chosen);
                    end
                end
                take_cycle[chosen] = cycle;
                take_pending[chosen] = 1;
                tick();
                tri_valid = '0;
                offer_take[chosen] = 0;
                presenting = 0;
                seq++;
            end

            // drain the line
            timeout = 0;
            while (outstanding > 0 || lane_idle !== {NLANES{1'b1}}) begin
                for (int i = 0; i < NLANES; i++)
                    close_empty(i);
                if (outstanding == 0 && lane_idle === {NLANES{1'b1}})
                    break;
                tick();
                timeout++;
                if (timeout > 200000) begin
                    $display("FAIL timeout: line %0d did not drain, %0d triangles outstanding", line, outstanding);
                    for (int i = 0; i < NLANES; i++)
                        $display("  lane %0d state %025h valid %b idle %b", i, order_state_all[100*i +: 100],
                                 frag_valid[i], lane_idle[i]);
                    triangles_failed += outstanding;
                    timeout_failed++;
                    close_line(line);
                    report();
                    $finish;
                end
            end
            close_line(line);
            lines_run++;
            tick();
        end

        // runs meant to reach the span register's hold and the 16-cycle take must reach them
        if (expect_every16 && spacing_16 == 0) begin
            coverage_failed++;
            $display("FAIL coverage: no take 16 cycles after the one before");
        end
        if (expect_held && (spacing_held == 0 || held_cycles == 0)) begin
            coverage_failed++;
            $display("FAIL coverage: step 16 never waited for a full span register");
        end
        if (expect_apart >= 32 && modulo_near == 0 || expect_apart >= 64 && modulo_far == 0) begin
            coverage_failed++;
            $display("FAIL coverage: no offer that a modulo-64 compare takes the other way at %0d or more numbers apart",
                     modulo_near == 0 ? 32 : 64);
        end

        report();
        $finish;
    end

endmodule
