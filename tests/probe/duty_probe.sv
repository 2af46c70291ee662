// Load enable duty probe

module wae_duty_probe #(
    parameter int    GROUPS = 1,
    parameter string NAMES  = "",
    parameter [32*GROUPS-1:0] WIDTHS = '0
) (
    input wire              clk,
    input wire              reset_n,
    input wire [GROUPS-1:0] load,
    input wire [GROUPS-1:0] valid
);

    longint          cycles;
    longint          running;
    longint          loads [GROUPS];
    longint          valids [GROUPS];

    initial begin
        cycles = 0;
        running = 0;
        for (int group = 0; group < GROUPS; group++) begin
            loads[group] = 0;
            valids[group] = 0;
        end
    end

    // count every edge; loads and valids only out of reset
    always @(posedge clk) begin
        cycles = cycles + 1;
        if (reset_n === 1'b1) begin
            running = running + 1;
            for (int group = 0; group < GROUPS; group++) begin
                if (load[group] === 1'b1)
                    loads[group] = loads[group] + 1;
                if (valid[group] === 1'b1)
                    valids[group] = valids[group] + 1;
            end
        end
    end

    final begin
        $write("DUTY\t%m\tcycles %0d running %0d\tnames %s\twidths", cycles, running, NAMES);
        for (int group = 0; group < GROUPS; group++)
            $write(" %0d", WIDTHS[32*group +: 32]);
        $write("\tloads");
        for (int group = 0; group < GROUPS; group++)
            $write(" %0d", loads[group]);
        $write("\tvalids");
        for (int group = 0; group < GROUPS; group++)
            $write(" %0d", valids[group]);
        $write("\n");
    end

endmodule


// Transform: live set, vertex, schedule, product and accumulator, row range
bind wae_xform wae_duty_probe #(
    .GROUPS (5),
    .NAMES  ("live_set vertex schedule accumulator row_range"),
    .WIDTHS ({32'($bits(row_min) + $bits(row_max)),
              32'($bits(product) + $bits(acc)),
              32'($bits(op_a) + $bits(op_b) + $bits(x_sum) + $bits(y_sum) + $bits(mant) + $bits(aq_shift)
                  + $bits(aq) + $bits(sx) + $bits(sy)),
              32'($bits(vx) + $bits(vy) + $bits(vz)),
              32'($bits(matrix) + $bits(cols_m1) + $bits(rows_m1) + $bits(du) + $bits(dv))})
) duty_probe (
    .clk     (clk),
    .reset_n (rst_n),
    .load    ({write,
               busy,
               busy & ((step <= 5'd9) | (step == 5'd11) | ((step >= 5'd13) & (step <= 5'd17))),
               start,
               accept & word_first}),
    .valid   ({write, busy, busy, start, accept & word_first})
);

// Tiles: row ranges, mesh data, read capture
bind wae_tile wae_duty_probe #(
    .GROUPS (3),
    .NAMES  ("row_ranges mesh capture"),
    .WIDTHS ({32'($bits(capture0) + $bits(capture1)),
              32'($bits(cols0_m1) + $bits(cols1_m1) + $bits(rows0_m1) + $bits(rows1_m1) + $bits(du0) + $bits(du1)
                  + $bits(dv0) + $bits(dv1)),
              32'($bits(ymin0) + $bits(ymin1) + $bits(ymax0) + $bits(ymax1))})
) duty_probe (
    .clk     (clk),
    .reset_n (rst_n),
    .load    ({read_return, wr_en & wr_first, row_range_we}),
    .valid   ({read_return, wr_en & wr_first, row_range_we})
);

// Walker: line constants, addresses, read flight, queue, operands, quad, search, runs
bind wae_walk wae_duty_probe #(
    .GROUPS (8),
    .NAMES  ("line address flight queue operand quad search runs"),
    .WIDTHS ({32'($bits(run_first) + $bits(run_last) + $bits(run_any)),
              32'($bits(row_low) + $bits(corner_above) + $bits(corner_below) + $bits(run_open) + $bits(run_start)
                  + $bits(run_end)),
              32'($bits(quad_a) + $bits(quad_b) + $bits(quad_c) + $bits(quad_d) + $bits(right_first)),
              32'($bits(operand_sx) + $bits(operand_sy) + $bits(operand_aq) + $bits(operand_u)
                  + $bits(operand_v) + $bits(operand_bottom) + $bits(operand_first)),
              32'($bits(queue0) + $bits(queue1)),
              32'($bits(flight1_meta) + $bits(flight2_meta)),
              32'($bits(addr_top) + $bits(addr_bottom) + $bits(row_top)),
              32'($bits(ys) + $bits(cols_m1) + $bits(du) + $bits(dv))})
) duty_probe (
    .clk     (clk),
    .reset_n (rst_n),
    .load    ({record_write, search_return, accept, load, queue0_load | queue1_load, issue | flight1_valid,
               address_load, walk_start}),
    .valid   ({record_write, search_return, accept, load, queue0_load | queue1_load, issue | flight1_valid,
               address_load, walk_start})
);

// Lane: setup, span register, stepping
bind wae_lane wae_duty_probe #(
    .GROUPS (3),
    .NAMES  ("setup span_register stepping"),
    .WIDTHS ({32'($bits(acc_q) + $bits(acc_u) + $bits(acc_v) + $bits(step_q) + $bits(step_u) + $bits(step_v)
                  + $bits(span_back) + $bits(span_seq) + $bits(span_last)),
              32'($bits(ready_q) + $bits(ready_u) + $bits(ready_v) + $bits(ready_gradient_q)
                  + $bits(ready_gradient_u) + $bits(ready_gradient_v) + $bits(ready_xs) + $bits(ready_xe)
                  + $bits(ready_back) + $bits(ready_seq)),
              32'($bits(vertex0_x) + $bits(vertex1_x) + $bits(vertex2_x) + $bits(vertex0_y) + $bits(vertex1_y)
                  + $bits(vertex2_y) + $bits(vertex0_q) + $bits(vertex1_q) + $bits(vertex2_q) + $bits(vertex0_u)
                  + $bits(vertex1_u) + $bits(vertex2_u) + $bits(vertex0_v) + $bits(vertex1_v) + $bits(vertex2_v)
                  + $bits(operand_a0) + $bits(operand_b0) + $bits(operand_c0) + $bits(mode0)
                  + $bits(operand_a1) + $bits(operand_b1) + $bits(operand_c1) + $bits(mode1)
                  + $bits(a_end_a) + $bits(b_end_a) + $bits(a_end_b) + $bits(b_end_b) + $bits(degenerate)
                  + $bits(shift_a) + $bits(shift_b) + $bits(product_hold) + $bits(back) + $bits(left_is_a)
                  + $bits(same_x) + $bits(span_xs) + $bits(span_xe) + $bits(empty))})
) duty_probe (
    .clk     (clk),
    .reset_n (rst_n),
    .load    ({move | accepted, capture, take | (|step[15:1])}),
    .valid   ({stepping | move, capture, take | setting_up})
);

// Crossbar: the four bank queues
bind wae_xbar wae_duty_probe #(
    .GROUPS (4),
    .NAMES  ("queue0 queue1 queue2 queue3"),
    .WIDTHS ({4{32'(4 * 64)}})
) duty_probe (
    .clk     (clk),
    .reset_n (rst_n),
    .load    ({bank[3].push, bank[2].push, bank[1].push, bank[0].push}),
    .valid   ({bank[3].push, bank[2].push, bank[1].push, bank[0].push})
);

// Bank: issue, access, compare, result, buffer, read capture
// The write buffer also holds the last write, in place of a register of its own.
bind wae_bank wae_duty_probe #(
    .GROUPS (6),
    .NAMES  ("issue access compare result buffer capture"),
    .WIDTHS ({32'($bits(capture)), 32'($bits(buffer_data)), 32'($bits(result_data)), 32'($bits(compare_data)),
              32'($bits(access_data)), 32'($bits(issue_data))})
) duty_probe (
    .clk     (clk),
    .reset_n (rst_n),
    .load    ({access_valid | drain_access, result_valid, compare_valid, access_valid, issue_valid, q_pop}),
    .valid   ({access_valid | drain_access, buffer_valid | last_valid, result_valid, compare_valid, access_valid,
               q_pop})
);

// Readout: record slots of each bank, stages 1 to 4, output and skid words
bind wae_readout wae_duty_probe #(
    .GROUPS (9),
    .NAMES  ("slots0 slots1 slots2 slots3 stage1 stage2 stage3 stage4 output"),
    .WIDTHS ({32'($bits(out_word) + $bits(skid_word) + $bits(out_last) + $bits(skid_last)),
              32'($bits(s4_word)),
              32'($bits(s3_r) + $bits(s3_pass)),
              32'($bits(s2_d) + $bits(s2_r0) + $bits(s2_pass)),
              32'($bits(s1_r0) + $bits(s1_qm) + $bits(s1_pass)),
              {4{32'(2 * 52)}}})
) duty_probe (
    .clk     (clk),
    .reset_n (rst_n),
    .load    ({(out_valid & ~adr_ready) ? incoming : (skid_valid | incoming),
               advance & valid_pipe[3], advance & valid_pipe[2], advance & valid_pipe[1], pop,
               dr_rvalid}),
    .valid   ({(out_valid & ~adr_ready) ? incoming : (skid_valid | incoming),
               valid_pipe[3], valid_pipe[2], valid_pipe[1], pop,
               dr_rvalid})
);

// Control: live set behind its gate, status word, line timer, queue ages
bind wae_ctrl wae_duty_probe #(
    .GROUPS (4),
    .NAMES  ("live_set status_word line_timer queue_ages"),
    .WIDTHS ({32'($bits(queue_age0) + $bits(queue_age1)),
              32'($bits(line_timer)),
              32'($bits(status_word)),
              32'(12 * 24 + $bits(mesh) + $bits(du) + $bits(dv) + $bits(y0) + $bits(dy) + $bits(quads))})
) duty_probe (
    .clk     (clk),
    .reset_n (reset_n),
    .load    ({1'b1, 1'b1, status_load, copy}),
    .valid   ({queue_count != 2'd0, timing, status_load, copy})
);

// Ring, on its own clock: staging registers behind their gates, status copy
bind wae_ring wae_duty_probe #(
    .GROUPS (2),
    .NAMES  ("staging status_copy"),
    .WIDTHS ({32'($bits(status_copy) + $bits(status_sticky)), 32'(30 * 16)})
) duty_probe (
    .clk     (ring_clk),
    .reset_n (ring_reset_n),
    .load    ({(status_req_seen & ~status_taken) | ~core_running, act_write & (frame_addr < 8'd30)}),
    .valid   ({status_req_seen & ~status_taken, act_write & (frame_addr < 8'd30)})
);
