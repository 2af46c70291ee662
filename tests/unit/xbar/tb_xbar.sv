// Fragment crossbar testbench

module tb_xbar #(
    parameter LANES = 4
);

    // clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;

    logic [LANES-1:0]    frag_valid = '0;
    logic [LANES*66-1:0] frag_data = '0;
    logic [3:0]          q_pop;
    wire  [LANES-1:0]    frag_accept;
    wire  [3:0]          q_valid;
    wire  [4*64-1:0]     q_data;
    wire                 xbar_idle;

    wae_xbar #(
        .LANES (LANES)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .frag_valid  (frag_valid),
        .frag_data   (frag_data),
        .frag_accept (frag_accept),
        .q_valid     (q_valid),
        .q_data      (q_data),
        .q_pop       (q_pop),
        .xbar_idle   (xbar_idle)
    );

    // test settings
    string test_name;
    int    seed = 1;
    int    per_lane = 400;
    int    x_range = 64;
    int    one_bank = 0;
    int    offer_rate = 100;
    int    pop_rate = 50;
    int    cycle_limit = 100000;

    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 10)
            $display("  error: %s", message);
    endfunction

    // random numbers
    int unsigned random_state = 1;

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic bit chance(int percent);
        return (random_next() % 100) < percent;
    endfunction

    int cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // lane streams: the lane and sequence number ride in the record
    int       sent [LANES];
    int       received [LANES][4];
    int       last_seq [LANES][4];
    bit       seen [LANES][1024];
    int       occupancy [4];
    int       waited [LANES];
    int       worst_wait = 0;
    int       accepted_total = 0;

    function automatic logic [65:0] make_fragment(int lane, int seq);
        logic [10:0] x;
        logic [54:0] record;
        x = random_next() % x_range;
        if (one_bank)
            x[1:0] = 2'd2;
        record = {random_next(), random_next()};
        record[16:0] = seq[16:0];
        record[20:17] = lane[3:0];
        return {x, record};
    endfunction

    // lanes: hold the offer until it is accepted
    always @(posedge clk) begin
        if (rst_n) begin
            for (int lane = 0; lane < LANES; lane++) begin
                bit taken;
                taken = frag_valid[lane] && frag_accept[lane];
                if (taken) begin
                    sent[lane]++;
                    accepted_total++;
                end
                if (!frag_valid[lane] || taken) begin
                    if (sent[lane] < per_lane && chance(offer_rate)) begin
                        frag_valid[lane] <= 1'b1;
                        frag_data[66 * lane +: 66] <= make_fragment(lane, sent[lane]);
                    end else begin
                        frag_valid[lane] <= 1'b0;
                    end
                end
            end
        end
    end

    // grants: one per bank and cycle, to a lane that offers to it, within the queue's room
    always @(posedge clk) begin
        if (rst_n) begin
            int grants [4];
            for (int b = 0; b < 4; b++)
                grants[b] = 0;
            for (int lane = 0; lane < LANES; lane++) begin
                if (frag_accept[lane]) begin
                    int b;
                    b = frag_data[66 * lane + 55 +: 2];
                    if (!frag_valid[lane])
                        fail($sformatf("cycle %0d: lane %0d accepted without an offer", cycle, lane));
                    grants[b]++;
                end
            end
            for (int b = 0; b < 4; b++) begin
                int pops;
                pops = (q_valid[b] && q_pop[b]) ? 1 : 0;
                if (grants[b] > 1)
                    fail($sformatf("cycle %0d: bank %0d took %0d fragments", cycle, b, grants[b]));
                occupancy[b] = occupancy[b] + grants[b] - pops;
                if (occupancy[b] > 4)
                    fail($sformatf("cycle %0d: bank %0d queue holds %0d", cycle, b, occupancy[b]));
                if (occupancy[b] < 0)
                    fail($sformatf("cycle %0d: bank %0d popped while empty", cycle, b));
            end

            // fairness: a lane waits at most one grant to each other lane
            for (int lane = 0; lane < LANES; lane++) begin
                int b;
                b = frag_data[66 * lane + 55 +: 2];
                if (frag_valid[lane] && !frag_accept[lane] && grants[b] != 0) begin
                    waited[lane]++;
                    if (waited[lane] > worst_wait)
                        worst_wait = waited[lane];
                    if (waited[lane] > LANES - 1)
                        fail($sformatf("cycle %0d: lane %0d passed over %0d times", cycle, lane, waited[lane]));
                end else if (frag_accept[lane] || !frag_valid[lane]) begin
                    waited[lane] = 0;
                end
            end
        end
    end

    // banks: pop at random, check routing, identity and each lane's order
    always @(posedge clk) begin
        if (rst_n) begin
            for (int b = 0; b < 4; b++) begin
                if (q_valid[b] && q_pop[b]) begin
                    logic [63:0] word;
                    int lane;
                    int seq;
                    word = q_data[64 * b +: 64];
                    lane = word[20:17];
                    seq = word[16:0];
                    if (lane >= LANES || seq >= per_lane) begin
                        fail($sformatf("bank %0d popped a fragment that was never sent: %h", b, word));
                    end else begin
                        if (seen[lane][seq])
                            fail($sformatf("bank %0d popped lane %0d fragment %0d twice", b, lane, seq));
                        seen[lane][seq] = 1'b1;
                        if (seq <= last_seq[lane][b])
                            fail($sformatf("bank %0d: lane %0d fragment %0d after %0d", b, lane, seq, last_seq[lane][b]));
                        last_seq[lane][b] = seq;
                        received[lane][b]++;
                    end
                end
            end
            for (int b = 0; b < 4; b++)
                q_pop[b] <= chance(pop_rate);
        end
    end

    // The idle flag must follow the queues.
    always @(posedge clk) begin
        if (rst_n) begin
            bit empty;
            empty = 1'b1;
            for (int b = 0; b < 4; b++)
                if (q_valid[b])
                    empty = 1'b0;
            if (xbar_idle != empty)
                fail($sformatf("cycle %0d: xbar_idle %0d with queues %b", cycle, xbar_idle, q_valid));
        end
    end

    // Record the routed fields against what was sent.
    logic [65:0] offered [LANES][1024];
    always @(posedge clk) begin
        if (rst_n) begin
            for (int lane = 0; lane < LANES; lane++)
                if (frag_valid[lane] && frag_accept[lane])
                    offered[lane][frag_data[66 * lane +: 17]] = frag_data[66 * lane +: 66];
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            for (int b = 0; b < 4; b++) begin
                if (q_valid[b] && q_pop[b]) begin
                    logic [63:0] word;
                    logic [65:0] original;
                    int lane;
                    int seq;
                    word = q_data[64 * b +: 64];
                    lane = word[20:17];
                    seq = word[16:0];
                    if (lane < LANES && seq < per_lane) begin
                        original = offered[lane][seq];
                        if (original[56:55] != b[1:0])
                            fail($sformatf("lane %0d fragment %0d with x %0d reached bank %0d", lane, seq, original[65:55], b));
                        if (word != {original[65:57], original[54:0]})
                            fail($sformatf("lane %0d fragment %0d arrived as %h", lane, seq, word));
                    end
                end
            end
        end
    end

    task automatic configure();
        case (test_name)
            "random": begin end
            "contention": begin one_bank = 1; pop_rate = 100; end
            "contention_slow": begin one_bank = 1; pop_rate = 20; end
            "full_queues": begin pop_rate = 10; per_lane = 150; end
            "sparse": begin offer_rate = 20; pop_rate = 90; end
            "fast": begin pop_rate = 100; x_range = 2048; end
            default: begin
                $display("FAIL %s: unknown test", test_name);
                $finish;
            end
        endcase
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "random";
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
        configure();
        $display("%s: lanes %0d, seed %0d", test_name, LANES, seed);
        q_pop = 4'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            sent[lane] = 0;
            waited[lane] = 0;
            for (int b = 0; b < 4; b++) begin
                received[lane][b] = 0;
                last_seq[lane][b] = -1;
            end
        end
        for (int b = 0; b < 4; b++)
            occupancy[b] = 0;

        repeat (3) @(posedge clk);
        rst_n = 1'b1;

        // run until every fragment has been sent and popped
        while (accepted_total < LANES * per_lane || !xbar_idle) begin
            @(posedge clk);
            if (cycle > cycle_limit) begin
                fail("cycle limit reached");
                break;
            end
        end
        repeat (5) @(posedge clk);

        // every fragment arrived exactly once
        for (int lane = 0; lane < LANES; lane++) begin
            int total;
            total = 0;
            for (int b = 0; b < 4; b++)
                total += received[lane][b];
            if (total != per_lane)
                fail($sformatf("lane %0d: %0d of %0d fragments arrived", lane, total, per_lane));
        end
        $display("FIGURE worst_wait %0d cycles %0d", worst_wait, cycle);
        if (one_bank && pop_rate == 100 && worst_wait != LANES - 1)
            fail($sformatf("contention never made a lane wait for every other lane (worst %0d)", worst_wait));
        if (errors == 0)
            $display("PASS %s", test_name);
        else
            $display("FAIL %s: %0d errors", test_name, errors);
        $finish;
    end

endmodule
