// Field and line control

module wae_ctrl #(
    parameter LANES = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             ring_rst_n,
    input  wire             test_mode,
    input  wire             scan_en,

    input  wire             strb_field,
    input  wire             strb_line,

    input  wire [33*16-1:0] stage_data,
    input  wire             commit_req,
    output wire             commit_ack,
    output wire [47:0]      status_data,
    output wire             status_req,
    input  wire             status_ack,

    output wire [12*24-1:0] live_matrix,
    output wire [15:0]      live_mesh,
    output wire [15:0]      live_du,
    output wire [15:0]      live_dv,

    output wire             tile_swap,
    input  wire             back_complete,
    input  wire             mesh_cut,

    output wire             walk_start,
    output wire [20:0]      line_ys,
    output wire [20:0]      next_ys,
    output wire [11:0]      line_width,
    output wire             fill_half,
    output wire [8:0]       fill_tag,
    output wire             line_start,
    input  wire             walk_done,
    input  wire [LANES-1:0] lane_idle,
    input  wire             xbar_idle,
    input  wire [3:0]       bank_busy,

    output wire             sweep_start,

    output wire             drain_start,
    output wire             drain_half,
    output wire [8:0]       drain_tag,
    output wire [11:0]      drain_width,
    input  wire             drain_busy,

    output wire             core_rst_n
);

    // A fill or sweep is complete after this many idle cycles in a row
    localparam [2:0] SETTLE = 3'd4;

    localparam [9:0] FIELD_LINES = 10'd1022;

    // Synchronise the core reset
    wire reset_n;

    wae_reset_sync core_reset_sync (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n     (reset_n)
    );

    assign core_rst_n = reset_n;

    // Synchronise the ring node's signals
    wire ring_running;
    wire req_sync;
    wire status_ack_sync;

    wae_sync #(
        .WIDTH (3)
    ) ring_sync (
        .clk   (clk),
        .rst_n (reset_n),
        .d     ({ring_rst_n, commit_req, status_ack}),
        .q     ({ring_running, req_sync, status_ack_sync})
    );

    // The synchronised ring reset clears the handshakes and masks their inputs
    wire req_seen        = req_sync & ring_running;
    wire status_ack_seen = status_ack_sync & ring_running;

    // Register the strobes
    reg field_in;
    reg line_in;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            field_in <= 1'b0;
            line_in <= 1'b0;
        end else begin
            field_in <= strb_field;
            line_in <= strb_line;
        end
    end

    // State of lines and fields
    reg        busy;            // fill or sweep started, not yet settled
    reg        busy_fill;
    reg [2:0]  quiet;
    reg        sweep_wanted;
    reg        filled;          // filled line waiting for its drain
    reg        draining;
    reg [9:0]  line_index;
    reg [9:0]  drain_index;

    // Pulses and line constants
    reg        walk_pulse;
    reg        sweep_pulse;
    reg        swap_pulse;
    reg        drain_pulse;
    reg [20:3] ys_line;
    reg        half_fill;
    reg [8:0]  tag_fill;
    reg        half_drain;
    reg [8:0]  tag_drain;

    // Strobe queue, head in entry 0
    reg [1:0]  queue_count;
    reg [1:0]  queue_field;
    reg [15:0] queue_age0;
    reg [15:0] queue_age1;

    // Live register set
    reg [8:0]  mesh;
    reg [15:0] du;
    reg [15:0] dv;
    reg [15:0] y0;
    reg [15:0] dy;
    reg [9:0]  quads;

    // Status
    reg        overrun;
    reg        repeated;
    reg        cut;
    reg [7:0]  cut_count;
    reg [15:0] line_max;
    reg [15:0] line_last;

    // Handshakes
    reg        ack;
    reg        status_pending;
    reg [47:0] status_word;

    // The fill is complete when the walker has issued its last triangle and
    // lanes, crossbar and banks are empty. Each unit's idle flag is a register
    // and lags the hand-over of work by a cycle or two, so an idle cycle can
    // fall between a fragment leaving one unit and showing in the next. The
    // flags must therefore hold for SETTLE cycles in a row, which covers a gap
    // of up to three cycles. The count restarts at the start decision and again
    // while the start pulse is out, when walk_done still shows the last line,
    // so it only counts once the walker has seen the pulse.
    wire all_idle = walk_done & (&lane_idle) & xbar_idle & (bank_busy == 4'd0);
    wire settled  = busy & (quiet == SETTLE);

    // Decide what may start
    wire can_line  = ~busy & ~sweep_wanted & ~(filled & draining);
    wire can_field = ~busy & ~sweep_wanted & ~filled & ~draining;

    wire head_valid = queue_count != 2'd0;
    wire head_field = queue_field[0];

    wire field_go = head_valid & head_field & can_field;
    wire line_pop = head_valid & ~head_field & can_line;
    wire bypass   = ~head_valid & line_in & ~field_in & can_line;

    // Count the line strobes of the field so far
    reg        field_queued;
    reg [9:0]  field_lines;
    reg        line_full;

    always @(*) begin
        field_queued = field_in
                     | (queue_count != 2'd0 & queue_field[0])
                     | (queue_count == 2'd2 & queue_field[1]);
        if (field_in) begin
            field_lines = 10'd0;
        end else if (queue_count == 2'd2 & queue_field[0] & ~queue_field[1]) begin
            field_lines = 10'd1;
        end else if (field_queued) begin
            field_lines = 10'd0;
        end else begin
            field_lines = line_index + {8'd0, queue_count};
        end
        line_full = field_lines >= FIELD_LINES;
    end

    wire field_room = queue_count != 2'd2;
    wire field_push = field_in & field_room;
    wire line_room  = (queue_count + {1'b0, field_push}) != 2'd2;
    wire line_drop  = line_in & (line_full | ~line_room);
    wire line_start_now = line_pop | (bypass & ~line_full);
    wire line_push  = line_in & ~line_drop & ~(bypass & ~line_full);
    wire line_held  = line_push;
    wire sweep_go   = sweep_wanted & ~busy;
    wire phase_go   = field_go | line_start_now | sweep_go;

    // Update the strobe queue
    wire [15:0] age0_next = (queue_age0 == 16'hFFFF) ? queue_age0 : queue_age0 + 16'd1;
    wire [15:0] age1_next = (queue_age1 == 16'hFFFF) ? queue_age1 : queue_age1 + 16'd1;
    wire        pop = field_go | line_pop;

    reg [1:0]  count_next;
    reg [1:0]  field_next;
    reg [15:0] age0_store;
    reg [15:0] age1_store;

    always @(*) begin
        count_next = queue_count;
        field_next = queue_field;
        age0_store = age0_next;
        age1_store = age1_next;

        // remove the head
        if (pop) begin
            count_next = queue_count - 2'd1;
            field_next = {1'b0, queue_field[1]};
            age0_store = age1_next;
        end

        // append the field strobe, then the line strobe
        if (field_push) begin
            if (count_next == 2'd0) begin
                field_next[0] = 1'b1;
                age0_store = 16'd2;
            end else begin
                field_next[1] = 1'b1;
                age1_store = 16'd2;
            end
            count_next = count_next + 2'd1;
        end
        if (line_push) begin
            if (count_next == 2'd0) begin
                field_next[0] = 1'b0;
                age0_store = 16'd2;
            end else begin
                field_next[1] = 1'b0;
                age1_store = 16'd2;
            end
            count_next = count_next + 2'd1;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            queue_count <= 2'd0;
            queue_field <= 2'b00;
            queue_age0 <= 16'd0;
            queue_age1 <= 16'd0;
        end else begin
            queue_count <= count_next;
            queue_field <= field_next;
            queue_age0 <= age0_store;
            queue_age1 <= age1_store;
        end
    end

    // Copy the commit one cycle after the field action. The staging registers
    // stay still until the ring node has seen the acknowledge, so the copy
    // enable can come from a flop, as it loads the whole live set.
    wire copy_go = field_go & req_seen & ~ack;
    reg  copy;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            copy <= 1'b0;
        end else begin
            copy <= copy_go;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ack <= 1'b0;
        end else if (!ring_running) begin
            ack <= 1'b0;
        end else if (req_seen) begin
            ack <= ack | copy_go;
        end else begin
            ack <= 1'b0;
        end
    end

    assign commit_ack = ack;

    // Load the live set, defaults the identity with w = 1. The gate also
    // opens in reset, so that simulation applies the reset on a clock edge
    // when the reset has been low from the start.
    wire live_clock;

    wae_clock_gate live_gate (
        .clk     (clk),
        .en      (copy | ~reset_n),
        .scan_en (scan_en),
        .gclk    (live_clock)
    );

    genvar coefficient;
    generate
        for (coefficient = 0; coefficient < 12; coefficient = coefficient + 1) begin : live
            localparam [23:0] DEFAULT = (coefficient == 0 || coefficient == 5 || coefficient == 11)
                                      ? 24'h010000 : 24'h000000;

            reg [23:0] value;

            always @(posedge live_clock or negedge reset_n) begin
                if (!reset_n) begin
                    value <= DEFAULT;
                end else begin
                    value <= {stage_data[16*(2*coefficient+1) +: 8],
                              stage_data[16*(2*coefficient) +: 16]};
                end
            end

            assign live_matrix[24*coefficient +: 24] = value;
        end
    endgenerate

    always @(posedge live_clock or negedge reset_n) begin
        if (!reset_n) begin
            mesh <= 9'h1FF;
            du <= 16'd0;
            dv <= 16'd0;
            y0 <= 16'd0;
            dy <= 16'h0010;
            quads <= 10'd480;
        end else begin
            mesh <= {stage_data[16*8'h18+8 +: 4], stage_data[16*8'h18 +: 5]};
            du <= stage_data[16*8'h19 +: 16];
            dv <= stage_data[16*8'h1A +: 16];
            y0 <= stage_data[16*8'h1B +: 16];
            dy <= stage_data[16*8'h1C +: 16];
            quads <= stage_data[16*8'h1D+2 +: 10];
        end
    end

    assign live_mesh = {4'd0, mesh[8:5], 3'd0, mesh[4:0]};
    assign live_du = du;
    assign live_dv = dv;

    // A width of 0 means 512 quads
    assign line_width = {(quads == 10'd0) ? 10'd512 : quads, 2'b00};
    assign drain_width = line_width;

    // Step the sample y, Y0 + L * DY, at most 1,021 steps
    reg  signed [26:0] ys_sum;
    reg                ys_reload;
    wire signed [26:0] ys_step = ys_sum + {11'd0, dy};
    wire               ys_high = ~ys_sum[26] & (ys_sum[25:16] != 10'd0);
    wire               ys_low  = ys_sum[26] & (ys_sum[25:16] != 10'h3FF);
    wire        [20:0] ys_clamped = ys_high ? 21'h0FFFFF
                                  : ys_low  ? 21'h100000
                                  : {ys_sum[16:0], 4'd0};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ys_sum <= 27'sd0;
            ys_reload <= 1'b0;
        end else begin
            ys_reload <= swap_pulse;
            if (ys_reload) begin
                ys_sum <= {{11{y0[15]}}, y0};
            end else if (line_start_now) begin
                ys_sum <= ys_step;
            end
        end
    end

    // Sequence lines, drains and sweeps
    wire drain_go   = filled & ~draining;
    wire drain_done = draining & ~drain_busy & ~drain_pulse;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
            busy_fill <= 1'b0;
            quiet <= 3'd0;
            sweep_wanted <= 1'b1;
            filled <= 1'b0;
            draining <= 1'b0;
            line_index <= 10'd0;
            drain_index <= 10'd0;
            walk_pulse <= 1'b0;
            sweep_pulse <= 1'b0;
            swap_pulse <= 1'b0;
            drain_pulse <= 1'b0;
            ys_line <= 18'd0;
            half_fill <= 1'b0;
            tag_fill <= 9'd0;
            half_drain <= 1'b0;
            tag_drain <= 9'd0;
        end else begin
            walk_pulse <= line_start_now;
            sweep_pulse <= field_go | sweep_go;
            swap_pulse <= field_go;
            drain_pulse <= drain_go;

            // count idle cycles since the last start
            if (phase_go | walk_pulse | sweep_pulse | ~all_idle) begin
                quiet <= 3'd0;
            end else if (quiet != SETTLE) begin
                quiet <= quiet + 3'd1;
            end

            if (phase_go) begin
                busy <= 1'b1;
                busy_fill <= line_start_now;
            end else if (settled) begin
                busy <= 1'b0;
            end

            if (sweep_go) begin
                sweep_wanted <= 1'b0;
            end

            if (settled & busy_fill) begin
                filled <= 1'b1;
            end else if (drain_go) begin
                filled <= 1'b0;
            end

            if (drain_go) begin
                draining <= 1'b1;
            end else if (drain_done) begin
                draining <= 1'b0;
            end

            if (field_go) begin
                line_index <= 10'd0;
                drain_index <= 10'd0;
            end else begin
                if (line_start_now) begin
                    line_index <= line_index + 10'd1;
                end
                if (drain_go) begin
                    drain_index <= drain_index + 10'd1;
                end
            end

            if (line_start_now) begin
                ys_line <= ys_clamped[20:3];
                half_fill <= line_index[0];
                tag_fill <= line_index[9:1];
            end

            if (drain_go) begin
                half_drain <= drain_index[0];
                tag_drain <= drain_index[9:1];
            end
        end
    end

    assign walk_start = walk_pulse;
    assign line_start = walk_pulse;
    // The clamped fraction bits are all ones or all zeros, so one register holds them
    assign line_ys = {ys_line, {3{ys_line[3]}}};
    // ys_sum already holds the sum of the next line to start
    assign next_ys = ys_clamped;
    assign fill_half = half_fill;
    assign fill_tag = tag_fill;
    assign sweep_start = sweep_pulse;
    assign tile_swap = swap_pulse;
    assign drain_start = drain_pulse;
    assign drain_half = half_drain;
    assign drain_tag = tag_drain;

    // Measure the line time, from the line strobe until the line's fill is
    // complete and the previous line's drain is done. The fill ended when the
    // idle run began, SETTLE cycles before it is seen as settled.
    reg  [15:0] line_timer;
    reg         timing;
    reg         fill_seen;
    reg         previous_open;
    reg  [15:0] drain_end;

    wire [15:0] start_age  = bypass ? 16'd2 : age0_next;
    wire [15:0] timer_next = (line_timer == 16'hFFFF) ? line_timer : line_timer + 16'd1;
    wire [15:0] fill_end   = (line_timer == 16'hFFFF) ? line_timer : line_timer - {13'd0, SETTLE};
    wire        fill_event = timing & settled & busy_fill;
    wire        drain_event = timing & previous_open & drain_done;

    reg         finish;
    reg  [15:0] finish_time;

    always @(*) begin
        finish = 1'b0;
        finish_time = line_timer;
        if (drain_event & (fill_seen | fill_event)) begin
            finish = 1'b1;
        end else if (fill_event & ~previous_open) begin
            finish = 1'b1;
            finish_time = (drain_end > fill_end) ? drain_end : fill_end;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            line_timer <= 16'd0;
            timing <= 1'b0;
            fill_seen <= 1'b0;
            previous_open <= 1'b0;
            drain_end <= 16'd0;
            line_max <= 16'd0;
            line_last <= 16'd0;
        end else begin
            if (line_start_now) begin
                line_timer <= start_age;
                timing <= 1'b1;
                fill_seen <= 1'b0;
                previous_open <= (filled | draining) & ~drain_done;
                drain_end <= 16'd0;
            end else begin
                line_timer <= timer_next;
                if (finish) begin
                    timing <= 1'b0;
                end
                if (fill_event) begin
                    fill_seen <= 1'b1;
                end
                if (drain_event) begin
                    previous_open <= 1'b0;
                    drain_end <= line_timer;
                end
            end

            if (copy) begin
                line_max <= 16'd0;
            end else if (finish & (finish_time > line_max)) begin
                line_max <= finish_time;
            end

            // keep every line's own time, which a commit leaves alone
            if (finish) begin
                line_last <= finish_time;
            end
        end
    end

    // Set the sticky status; a new event wins over the clear at the field action
    wire overrun_event = line_drop | line_held | (field_in & ~field_room);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            overrun <= 1'b0;
            repeated <= 1'b0;
            cut <= 1'b0;
            cut_count <= 8'd0;
        end else begin
            if (overrun_event) begin
                overrun <= 1'b1;
            end else if (field_go) begin
                overrun <= 1'b0;
            end

            if (swap_pulse & ~back_complete) begin
                repeated <= 1'b1;
            end else if (field_go) begin
                repeated <= 1'b0;
            end

            if (mesh_cut) begin
                cut <= 1'b1;
            end else if (field_go) begin
                cut <= 1'b0;
            end

            if (mesh_cut & (cut_count != 8'hFF)) begin
                cut_count <= cut_count + 8'd1;
            end
        end
    end

    // Offer a new status word once the last one is acknowledged
    wire status_load = ~status_pending & ~status_ack_seen & ring_running;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            status_pending <= 1'b0;
        end else if (!ring_running) begin
            status_pending <= 1'b0;
        end else if (status_load) begin
            status_pending <= 1'b1;
        end else if (status_ack_seen) begin
            status_pending <= 1'b0;
        end
    end

    // The held word has no reset: a reset that cleared it could change it
    // while the ring node copies it.
    always @(posedge clk) begin
        if (status_load) begin
            status_word <= {line_last, line_max, cut_count, 5'd0, cut, repeated, overrun};
        end
    end

    assign status_req = status_pending;
    assign status_data = status_word;

endmodule
