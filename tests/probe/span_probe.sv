// Span cycle probe

module wae_lane_probe #(
    parameter INDEX = 0
) (
    input wire        clk,
    input wire        rst_n,
    input wire        line_start,
    input wire        take,
    input wire [16:1] step,
    input wire        stop_empty,
    input wire        done,
    input wire        move,
    input wire        capture,
    input wire        ready_valid,
    input wire        stepping,
    input wire        out_valid,
    input wire        blocked,
    input wire        frag_valid,
    input wire        frag_accept,
    input wire        tri_valid,
    input wire        tri_ready
);

    integer file;
    longint cycle;
    string  folder;

    initial begin
        cycle = 0;
        if (!$value$plusargs("probe_dir=%s", folder))
            folder = ".";
        file = $fopen($sformatf("%s/lane%0d.tsv", folder, INDEX), "w");
        if (file == 0)
            $fatal(1, "span probe: cannot write %s/lane%0d.tsv", folder, INDEX);
        $fwrite(file, "cycle\trst_n\tline_start\ttake\tstep\tstop_empty\tdone\tmove\tcapture\tready_valid");
        $fwrite(file, "\tstepping\tout_valid\tblocked\tfrag_valid\tfrag_accept\ttri_valid\ttri_ready\n");
    end

    // Every probe counts the edges of clk from time 0, so that the cycle
    // numbers of all files agree. The row holds the values that the edge
    // samples, before it updates them.
    always @(posedge clk) begin
        $fwrite(file, "%0d\t%b\t%b\t%b\t%h\t%b\t%b\t%b\t%b\t%b", cycle, rst_n, line_start, take, step,
                stop_empty, done, move, capture, ready_valid);
        $fwrite(file, "\t%b\t%b\t%b\t%b\t%b\t%b\t%b\n", stepping, out_valid, blocked, frag_valid,
                frag_accept, tri_valid, tri_ready);
        cycle = cycle + 1;
    end

    final
        $fclose(file);

endmodule


module wae_walk_probe #(
    parameter LANES = 3
) (
    input wire             clk,
    input wire             rst_n,
    input wire             have,
    input wire [LANES-1:0] lane_open,
    input wire [LANES-1:0] tri_valid,
    input wire [LANES-1:0] tri_ready
);

    integer file;
    longint cycle;
    string  folder;

    initial begin
        cycle = 0;
        if (!$value$plusargs("probe_dir=%s", folder))
            folder = ".";
        file = $fopen($sformatf("%s/walk.tsv", folder), "w");
        if (file == 0)
            $fatal(1, "span probe: cannot write %s/walk.tsv", folder);
        $fwrite(file, "# lanes %0d, lane 0 in the last bit of each mask\n", LANES);
        $fwrite(file, "cycle\trst_n\thave\tlane_open\ttri_valid\ttri_ready\n");
    end

    always @(posedge clk) begin
        $fwrite(file, "%0d\t%b\t%b\t%b\t%b\t%b\n", cycle, rst_n, have, lane_open, tri_valid, tri_ready);
        cycle = cycle + 1;
    end

    final
        $fclose(file);

endmodule


module wae_ctrl_probe (
    input wire        clk,
    input wire        rst_n,
    input wire        line_in,
    input wire        line_drop,
    input wire        line_push,
    input wire        line_bypass,
    input wire        line_pop,
    input wire        line_start,
    input wire        fill_event,
    input wire [15:0] line_timer,
    input wire [15:0] fill_end,
    input wire        finish,
    input wire [15:0] finish_time
);

    integer file;
    longint cycle;
    string  folder;

    initial begin
        cycle = 0;
        if (!$value$plusargs("probe_dir=%s", folder))
            folder = ".";
        file = $fopen($sformatf("%s/line.tsv", folder), "w");
        if (file == 0)
            $fatal(1, "span probe: cannot write %s/line.tsv", folder);
        $fwrite(file, "cycle\trst_n\tline_in\tline_drop\tline_push\tline_bypass\tline_pop\tline_start");
        $fwrite(file, "\tfill_event\tline_timer\tfill_end\tfinish\tfinish_time\n");
    end

    // write only the cycles with a line event or a reset
    always @(posedge clk) begin
        if (!rst_n | line_in | line_pop | line_start | fill_event | finish) begin
            $fwrite(file, "%0d\t%b\t%b\t%b\t%b\t%b\t%b\t%b", cycle, rst_n, line_in, line_drop, line_push,
                    line_bypass, line_pop, line_start);
            $fwrite(file, "\t%b\t%0d\t%0d\t%b\t%0d\n", fill_event, line_timer, fill_end, finish, finish_time);
        end
        cycle = cycle + 1;
    end

    final
        $fclose(file);

endmodule


// Lane of release 1.1: the finished setup waits in SLOT_DONE until it moves
`ifndef SPAN_PROBE_CAPTURE
bind wae_lane wae_lane_probe #(
    .INDEX (INDEX)
) span_probe (
    .clk         (clk),
    .rst_n       (rst_n),
    .line_start  (line_start),
    .take        (take),
    .step        (step),
    .stop_empty  (step[11] & empty),
    .done        (slot_state == SLOT_DONE),
    .move        (move),
    .capture     (1'b0),
    .ready_valid (1'b0),
    .stepping    (stepping),
    .out_valid   (out_valid),
    .blocked     (blocked),
    .frag_valid  (frag_valid),
    .frag_accept (frag_accept),
    .tri_valid   (tri_valid),
    .tri_ready   (tri_ready)
);
`endif

// Lane with a span register: step 16 ends in a capture, or holds
`ifdef SPAN_PROBE_CAPTURE
bind wae_lane wae_lane_probe #(
    .INDEX (INDEX)
) span_probe (
    .clk         (clk),
    .rst_n       (rst_n),
    .line_start  (line_start),
    .take        (take),
    .step        (step),
    .stop_empty  (step[11] & empty),
    .done        (1'b0),
    .move        (1'b0),
    .capture     (capture),
    .ready_valid (ready_valid),
    .stepping    (stepping),
    .out_valid   (out_valid),
    .blocked     (blocked),
    .frag_valid  (frag_valid),
    .frag_accept (frag_accept),
    .tri_valid   (tri_valid),
    .tri_ready   (tri_ready)
);
`endif

bind wae_walk wae_walk_probe #(
    .LANES (LANES)
) span_probe (
    .clk       (clk),
    .rst_n     (rst_n),
    .have      (have),
    .lane_open (lane_open),
    .tri_valid (tri_valid),
    .tri_ready (tri_ready)
);

bind wae_ctrl wae_ctrl_probe span_probe (
    .clk         (clk),
    .rst_n       (reset_n),
    .line_in     (line_in),
    .line_drop   (line_drop),
    .line_push   (line_push),
    .line_bypass (bypass & ~line_full),
    .line_pop    (line_pop),
    .line_start  (line_start),
    .fill_event  (fill_event),
    .line_timer  (line_timer),
    .fill_end    (fill_end),
    .finish      (finish),
    .finish_time (finish_time)
);
