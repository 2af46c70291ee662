// Tile and walker testbench

`timescale 1ns / 1ps

module tb_walk;

    parameter LANES = 4;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;
    always #5 clk = ~clk;

    logic         wr_en = 1'b0;
    logic [8:0]   wr_addr = '0;
    logic [63:0]  wr_data = '0;
    logic         wr_first = 1'b0;
    logic         wr_last = 1'b0;
    logic [4:0]   mesh_cols_m1 = '0;
    logic [3:0]   mesh_rows_m1 = '0;
    logic [15:0]  mesh_du = '0;
    logic [15:0]  mesh_dv = '0;
    logic         row_range_we = 1'b0;
    logic [3:0]   row_range_row = '0;
    logic [19:0]  row_ymin = '0;
    logic [19:0]  row_ymax = '0;
    logic         tile_swap = 1'b0;

    logic         rd_en;
    logic [8:0]   rd_addr;
    logic [63:0]  rd_data;
    logic         front_valid;
    logic [4:0]   front_cols_m1;
    logic [3:0]   front_rows_m1;
    logic [15:0]  front_du;
    logic [15:0]  front_dv;
    logic [319:0] front_ymin;
    logic [319:0] front_ymax;

    logic             walk_start = 1'b0;
    logic [20:0]      line_ys = '0;
    logic [20:0]      next_ys = '0;
    logic             walk_done;
    logic [LANES-1:0] tri_valid;
    logic [LANES-1:0] tri_ready = '0;
    logic [LANES*100-1:0] order_state_all = '0;
    logic [113:0]     tri_p0;
    logic [113:0]     tri_p1;
    logic [113:0]     tri_p2;
    logic [9:0]       tri_seq;

    wae_tile tile (.*);
    wae_walk #(.LANES(LANES)) walk (.*);

    // Writes to the back tile run beside the walk
    typedef struct packed {
        logic        is_range;
        logic [8:0]  addr;
        logic [63:0] data;
        logic        first;
        logic        last;
        logic [4:0]  cols_m1;
        logic [3:0]  rows_m1;
        logic [15:0] du;
        logic [15:0] dv;
        logic [3:0]  row;
        logic [19:0] ymin;
        logic [19:0] ymax;
    } write_t;

    write_t writes[$];

    always @(negedge clk) begin
        wr_en <= 1'b0;
        row_range_we <= 1'b0;
        if (writes.size() > 0 && $urandom_range(0, 3) != 0) begin
            write_t w;
            w = writes.pop_front();
            if (w.is_range) begin
                row_range_we <= 1'b1;
                row_range_row <= w.row;
                row_ymin <= w.ymin;
                row_ymax <= w.ymax;
            end else begin
                wr_en <= 1'b1;
                wr_addr <= w.addr;
                wr_data <= w.data;
                wr_first <= w.first;
                wr_last <= w.last;
                mesh_cols_m1 <= w.cols_m1;
                mesh_rows_m1 <= w.rows_m1;
                mesh_du <= w.du;
                mesh_dv <= w.dv;
            end
        end
    end

    // Lane readiness
    int ready_mode = 0;
    always @(negedge clk) begin
        for (int i = 0; i < LANES; i++) begin
            case (ready_mode)
                0: tri_ready[i] <= 1'b1;
                1: tri_ready[i] <= ($urandom_range(0, 1) == 1);
                default: tri_ready[i] <= ($urandom_range(0, 9) == 0);
            endcase
        end
    end

    // Spans ahead of a new one in each lane's order state: 0 none, 1 random,
    // 2 a long stepping span in lane 0, 3 long and summed spans in lanes 0 to 2,
    // 4 totals of 31 to 33 pixels, 5 random with live spans at any number
    // below the next triangle's
    int busy_mode = 0;

    localparam int NEAR_PIXELS = 32;

    // Place one span of the given length in entry 0 (span register), 1 (stepping) or 2 (step 16)
    function automatic logic [99:0] place_span(logic [99:0] state, int entry, int length);
        logic [10:0] first;
        logic [10:0] last;
        first = 11'($urandom_range(0, 2048 - length));
        last = first + 11'(length - 1);
        case (entry)
            0: begin
                state[99] = 1'b1;
                state[88:78] = first;
                state[77:67] = last;
            end
            1: begin
                state[66] = 1'b1;
                state[55:45] = first;
                state[44:34] = last;
            end
            default: begin
                state[33:32] = 2'b11;
                state[21:11] = first;
                state[10:0] = last;
            end
        endcase
        return state;
    endfunction

    // Random fields with no valid span, then spans in count random entries adding up to total pixels
    function automatic logic [99:0] spans_totalling(int total, int count);
        logic [99:0] state;
        int parts[3];
        int entries[3];
        int cut0;
        int cut1;
        state = {4'($urandom), $urandom, $urandom, $urandom};
        state[99] = 1'b0;
        state[66] = 1'b0;
        case ($urandom_range(0, 2))
            0: state[33:32] = 2'b00;
            1: state[33:32] = 2'b01;
            default: state[33:32] = 2'b10;
        endcase
        if (count == 0) return state;

        // cut the total into count parts of at least one pixel each
        cut0 = $urandom_range(1, total - count + 1);
        cut1 = (count == 3) ? $urandom_range(cut0 + 1, total - 1) : total;
        parts[0] = (count == 1) ? total : cut0;
        parts[1] = (count == 2) ? total - cut0 : cut1 - cut0;
        parts[2] = total - cut1;

        // spread them over distinct entries
        entries[0] = 0;
        entries[1] = 1;
        entries[2] = 2;
        entries.shuffle();
        for (int k = 0; k < count; k++)
            state = place_span(state, entries[k], parts[k]);
        return state;
    endfunction

    // Valid bits and sequence numbers of the span register, the stepping span
    // and the span in setup
    localparam int LIVE_BITS[3] = '{99, 66, 33};
    localparam int SEQ_TOPS[3] = '{98, 65, 31};

    // Number each live span below the next triangle, 1 to 31 behind it or,
    // with far set, anywhere down to the line's first number. Before the
    // line's first triangle no span can be live.
    function automatic logic [99:0] number_spans(logic [99:0] state, bit far);
        int behind;
        int reach;
        reach = int'(tri_seq);
        foreach (LIVE_BITS[k]) begin
            if (reach == 0) begin
                state[LIVE_BITS[k]] = 1'b0;
                continue;
            end
            if (!far)
                behind = $urandom_range(1, reach < 31 ? reach : 31);
            else
                case ($urandom_range(0, 3))
                    0: behind = reach;
                    1: behind = $urandom_range(1, reach);
                    2: behind = reach < 32 ? reach : $urandom_range(32, reach < 63 ? reach : 63);
                    default: behind = reach < 64 ? reach : $urandom_range(64, reach);
                endcase
            if (state[LIVE_BITS[k]]) state[SEQ_TOPS[k] -: 10] = tri_seq - 10'(behind);
        end
        return state;
    endfunction

    always @(negedge clk) begin
        for (int i = 0; i < LANES; i++) begin
            int count;
            int total;
            logic [99:0] state;
            case (busy_mode)
                0: state = spans_totalling(0, 0);
                1, 5: begin
                    count = $urandom_range(0, 3);
                    case ($urandom_range(0, 9))
                        0, 1, 2, 3, 4: total = count + $urandom_range(0, 40);
                        5, 6, 7: total = count + $urandom_range(0, 100);
                        default: total = count + $urandom_range(0, 2048 - count);
                    endcase
                    state = spans_totalling(count == 0 ? 0 : total, count);
                end
                2: begin
                    state = spans_totalling(0, 0);
                    if (i == 0) begin
                        state[66] = 1'b1;
                        state[55:45] = 11'd100;
                        state[44:34] = 11'd400;
                    end
                end
                3: begin
                    if (i == 0) begin
                        state = spans_totalling(0, 0);
                        state = place_span(state, $urandom_range(0, 1) ? 0 : 2, 301);
                        if ($urandom_range(0, 1)) state = place_span(state, 1, $urandom_range(1, 20));
                    end else if (i == 1) begin
                        state = spans_totalling($urandom_range(NEAR_PIXELS + 1, 80), $urandom_range(2, 3));
                    end else if (i == 2) begin
                        total = $urandom_range(1, NEAR_PIXELS - 1);
                        count = $urandom_range(1, 3);
                        state = spans_totalling(total, count > total ? total : count);
                    end else begin
                        state = spans_totalling(0, 0);
                    end
                end
                default: state = spans_totalling($urandom_range(NEAR_PIXELS - 1, NEAR_PIXELS + 1), $urandom_range(1, 3));
            endcase
            order_state_all[i * 100 +: 100] <= number_spans(state, busy_mode == 5);
        end
    end

    // Pixels still to step ahead of a new span: the stepping span's, the span
    // register's and a span in step 16
    function automatic int pixels_ahead(int i);
        logic [99:0] state;
        int ahead;
        state = order_state_all[i * 100 +: 100];
        ahead = 0;
        if (state[99]) ahead += int'(state[77:67]) - int'(state[88:78]) + 1;
        if (state[66]) ahead += int'(state[44:34]) - int'(state[55:45]) + 1;
        if (state[33] && state[32]) ahead += int'(state[10:0]) - int'(state[21:11]) + 1;
        return ahead;
    endfunction

    // Lanes that may take a triangle: tri_ready and at most 32 pixels ahead
    function automatic logic [LANES-1:0] open_lanes();
        logic [LANES-1:0] open;
        for (int i = 0; i < LANES; i++)
            open[i] = tri_ready[i] && pixels_ahead(i) <= NEAR_PIXELS;
        return open;
    endfunction

    // Numbers from the farthest live span to the next triangle
    function automatic int farthest_behind();
        logic [99:0] state;
        int behind;
        int farthest;
        farthest = 0;
        for (int i = 0; i < LANES; i++) begin
            state = order_state_all[i * 100 +: 100];
            foreach (LIVE_BITS[k]) begin
                behind = int'(tri_seq) - int'(state[SEQ_TOPS[k] -: 10]);
                if (state[LIVE_BITS[k]] && behind > farthest) farthest = behind;
            end
        end
        return farthest;
    endfunction

    // Offers made with a live span 32 to 63 and 64 or more numbers behind
    int far_offers_32 = 0;
    int far_offers_64 = 0;

    function automatic string ahead_list();
        string text;
        text = "";
        for (int i = 0; i < LANES; i++)
            text = {text, $sformatf(" %0d", pixels_ahead(i))};
        return text;
    endfunction

    int passed = 0;
    int failed = 0;
    int errors = 0;
    string case_name = "";

    task automatic error(input string text);
        if (errors < 5) $display("  %s: %s", case_name, text);
        errors++;
    endtask

    task automatic close_case();
        if (case_name != "") begin
            if (errors == 0) begin
                passed++;
                $display("PASS %s", case_name);
            end else begin
                failed++;
                $display("FAIL %s (%0d errors)", case_name, errors);
            end
        end
        errors = 0;
    endtask

    task automatic cycle();
        @(posedge clk);
        #1;
    endtask

    // next_ys to set with the next walk start, as the control does
    logic [20:0] start_next_ys;
    bit start_next_set = 0;

    // Walk reads expected of the next line: 0 a full scan, 1 the search's runs, 2 either
    int expect_mode = 2;
    int expect_hit = 0;
    int expect_full = 0;

    logic [113:0] expect_p0[$];
    logic [113:0] expect_p1[$];
    logic [113:0] expect_p2[$];

    // One line: every triangle in order, to the lowest open lane
    task automatic run_line(input logic [20:0] ys, input int count, input int once, input int limit, input string name);
        int issued = 0;
        int cycles = 0;
        int done_seen = 0;
        int done_cycle = 0;
        int reads = 0;
        int lane;
        logic [LANES-1:0] open;
        @(negedge clk);
        line_ys = ys;
        walk_start = 1'b1;
        if (start_next_set) begin
            next_ys = start_next_ys;
            start_next_set = 0;
        end
        @(negedge clk);
        walk_start = 1'b0;
        line_ys = $urandom;
        if (tri_seq !== 10'd0) error($sformatf("ys %h: number %0d after the walk start", ys, tri_seq));
        if (once == 1 && !walk_done) error($sformatf("ys %h: walk_done not high at once", ys));
        if (once == 0 && walk_done) error($sformatf("ys %h: walk_done high after the start", ys));
        while (cycles < 40000) begin
            @(posedge clk);
            cycles++;
            if (walk.issue) reads++;
            if (tri_valid != 0) begin
                if (farthest_behind() >= 64) far_offers_64++;
                else if (farthest_behind() >= 32) far_offers_32++;
                lane = -1;
                open = open_lanes();
                for (int i = LANES - 1; i >= 0; i--) if (open[i]) lane = i;
                if (!$onehot(tri_valid) || lane < 0 || !tri_valid[lane])
                    error($sformatf("cycle %0d: tri_valid %b with tri_ready %b, open lanes %b, pixels ahead%s",
                                    cycles, tri_valid, tri_ready, open, ahead_list()));
                if (done_seen) error("triangle after walk_done");
                if (issued >= count) begin
                    error($sformatf("ys %h: extra triangle %h", ys, tri_p0));
                end else begin
                    if (tri_p0 !== expect_p0[issued] || tri_p1 !== expect_p1[issued] || tri_p2 !== expect_p2[issued])
                        error($sformatf("ys %h: triangle %0d is %h %h %h, expected %h %h %h", ys, issued,
                              tri_p0, tri_p1, tri_p2, expect_p0[issued], expect_p1[issued], expect_p2[issued]));
                    if (tri_seq !== 10'(issued)) error($sformatf("triangle %0d has number %0d", issued, tri_seq));
                end
                issued++;
            end else if (walk.have && open_lanes() != '0) begin
                error($sformatf("cycle %0d: triangle held with open lanes %b, pixels ahead%s", cycles, open_lanes(),
                                ahead_list()));
            end
            if (walk_done) begin
                if (!done_seen && issued != count) error($sformatf("ys %h: walk_done after %0d of %0d triangles", ys, issued, count));
                if (!done_seen) done_cycle = cycles;
                done_seen++;
                if (done_seen > 3) break;
            end
        end
        if (!done_seen) error($sformatf("ys %h: walk not done", ys));
        if (done_seen && tri_seq !== 10'(count)) error($sformatf("ys %h: number %0d after %0d triangles", ys, tri_seq, count));
        if (ready_mode == 0 && busy_mode == 0 && done_cycle > limit)
            error($sformatf("ys %h: line took %0d cycles, more than %0d", ys, done_cycle, limit));
        if (expect_mode == 0 && reads != expect_full)
            error($sformatf("ys %h: %0d walk reads, expected a full scan of %0d", ys, reads, expect_full));
        if (expect_mode == 1 && reads != expect_hit)
            error($sformatf("ys %h: %0d walk reads, expected the search's %0d", ys, reads, expect_hit));
        if (expect_mode == 2 && reads != expect_hit && reads != expect_full)
            error($sformatf("ys %h: %0d walk reads, expected %0d or %0d", ys, reads, expect_hit, expect_full));
        if (name != "-") $display("FIGURE %s lanes %0d ready %0d triangles %0d reads %0d cycles %0d limit %0d", name, LANES,
                                  ready_mode, count, reads, done_cycle, limit);
        expect_mode = 2;
        #1;
    endtask

    int fd;
    string op;
    string name;
    logic [63:0] value;
    logic [113:0] p0;
    logic [113:0] p1;
    logic [113:0] p2;
    logic [20:0] ys;
    int arg;
    int count;
    int once;
    int limit;
    int first;
    int last;
    logic [4:0] cols_m1;
    logic [3:0] rows_m1;
    logic [15:0] du;
    logic [15:0] dv;
    logic [19:0] bound_low;
    logic [19:0] bound_high;
    write_t w;

    initial begin
        string path;
        if (!$value$plusargs("script=%s", path)) path = "walk.txt";
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $display("FAIL cannot open %s", path);
            $display("tb_walk: 0 passed, 1 failed");
            $finish;
        end

        while ($fscanf(fd, "%s", op) == 1) begin
            if (op == "case") begin
                close_case();
                void'($fscanf(fd, "%s", case_name));
            end else if (op == "reset") begin
                rst_n = 1'b0;
                repeat (4) cycle();
                if (walk_done !== 1'b1 || front_valid !== 1'b0) error("reset state");
                rst_n = 1'b1;
                repeat (2) cycle();
            end else if (op == "ready") begin
                void'($fscanf(fd, "%d", ready_mode));
            end else if (op == "busy") begin
                void'($fscanf(fd, "%d", busy_mode));
            end else if (op == "far_offers") begin
                $display("  %s: %0d offers with a live span 32 to 63 numbers back, %0d with one 64 or more back", case_name,
                         far_offers_32, far_offers_64);
                if (far_offers_32 == 0) error("no offer with a live span 32 to 63 numbers back");
                if (far_offers_64 == 0) error("no offer with a live span 64 or more numbers back");
                far_offers_32 = 0;
                far_offers_64 = 0;
            end else if (op == "wr") begin
                w = '0;
                void'($fscanf(fd, "%d %h %d %d %h %h %h %h", arg, value, first, last, cols_m1, rows_m1, du, dv));
                w.addr = arg[8:0];
                w.data = value;
                w.cols_m1 = cols_m1;
                w.rows_m1 = rows_m1;
                w.du = du;
                w.dv = dv;
                w.first = first[0];
                w.last = last[0];
                writes.push_back(w);
            end else if (op == "range") begin
                w = '0;
                w.is_range = 1'b1;
                void'($fscanf(fd, "%d %h %h", arg, bound_low, bound_high));
                w.row = arg[3:0];
                w.ymin = bound_low;
                w.ymax = bound_high;
                writes.push_back(w);
            end else if (op == "sync") begin
                while (writes.size() > 0) cycle();
                repeat (2) cycle();
            end else if (op == "next") begin
                void'($fscanf(fd, "%h", ys));
                @(negedge clk);
                next_ys = ys;
            end else if (op == "next_at_start") begin
                void'($fscanf(fd, "%h", start_next_ys));
                start_next_set = 1;
            end else if (op == "wait") begin
                void'($fscanf(fd, "%d", arg));
                repeat (arg) @(negedge clk);
            end else if (op == "expect") begin
                void'($fscanf(fd, "%d %d %d", expect_mode, expect_hit, expect_full));
            end else if (op == "swap") begin
                @(negedge clk);
                tile_swap = 1'b1;
                @(negedge clk);
                tile_swap = 1'b0;
            end else if (op == "line") begin
                void'($fscanf(fd, "%h %d %d %d %s", ys, count, once, limit, name));
                expect_p0.delete();
                expect_p1.delete();
                expect_p2.delete();
                for (int i = 0; i < count; i++) begin
                    void'($fscanf(fd, "%s %h %h %h", op, p0, p1, p2));
                    expect_p0.push_back(p0);
                    expect_p1.push_back(p1);
                    expect_p2.push_back(p2);
                end
                run_line(ys, count, once, limit, name);
            end else if (op == "end") begin
                break;
            end else begin
                error($sformatf("unknown script word %s", op));
                break;
            end
        end
        close_case();
        $display("tb_walk: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
