// Address stream readout

module wae_readout (
    input  wire            clk,
    input  wire            rst_n,
    input  wire          scan_en,
    input  wire            drain_start,
    input  wire            drain_half,
    input  wire [8:0]      drain_tag,
    input  wire [11:0]     drain_width,
    output wire            drain_busy,
    output wire [3:0]      dr_req,
    output wire [4*10-1:0] dr_addr,
    input  wire [3:0]      dr_ack,
    input  wire [3:0]      dr_rvalid,
    input  wire [4*64-1:0] dr_rdata,
    output wire            adr_valid,
    input  wire            adr_ready,
    output wire [32:0]     adr_data
);

    // line state
    reg        busy;
    reg        half;
    reg [8:0]  tag;
    reg [11:0] pixels_left;
    reg [1:0]  pick;

    // A drain_start while busy is ignored, so a line is never cut short.
    wire start = drain_start & ~busy;

    // Stall on a full skid register, so adr_ready drives only the output stage.
    reg  skid_valid;
    wire advance = ~skid_valid;

    wire [3:0]      head_valid;
    wire [4*52-1:0] head_record;
    wire            pop = advance & (pixels_left != 12'd0) & head_valid[pick];

    // drain reads and record buffers per bank
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            reg [9:0]  request_left;
            reg [8:0]  request_index;
            reg [1:0]  credit;
            reg        request;
            reg [1:0]  fill;
            reg        write_slot;
            reg        read_slot;
            reg [51:0] slot0;
            reg [51:0] slot1;

            wire [63:0] rdata = dr_rdata[64*b +: 64];
            wire        fire = request & dr_ack[b];
            wire        take = pop & (pick == b);
            wire        rvalid = dr_rvalid[b];

            // count the bank's records in the line
            wire [12:0] line_records = ({1'b0, drain_width} + 13'd3 - b) >> 2;

            // allow two reads ahead of the raster
            wire [1:0] credit_next = credit + {1'b0, fire} - {1'b0, take};
            wire       left_after = fire ? (request_left != 10'd1) : (request_left != 10'd0);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    credit <= 2'd0;
                    request <= 1'b0;
                end else if (start) begin
                    credit <= 2'd0;
                    request <= line_records != 13'd0;
                end else begin
                    credit <= credit_next;
                    request <= left_after & (credit_next != 2'd2);
                end
            end

            // Read address and count: open on a drain start and while a read is requested
            wire address_enable = drain_start | request | ~rst_n;
            wire address_clock;

            wae_clock_gate address_gate (
                .clk     (clk),
                .en      (address_enable),
                .scan_en (scan_en),
                .gclk    (address_clock)
            );

            always @(posedge clk) begin
                if (!address_enable)
                    assert (!(start | fire)) else $error("readout bank %0d address gate shut on a start or a read", b);
            end

            always @(posedge address_clock or negedge rst_n) begin
                if (!rst_n) begin
                    request_left <= 10'd0;
                    request_index <= 9'd0;
                end else if (start) begin
                    request_left <= line_records[9:0];
                    request_index <= 9'd0;
                end else if (fire) begin
                    request_left <= request_left - 10'd1;
                    request_index <= request_index + 9'd1;
                end
            end

            // track the two slots
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    fill <= 2'd0;
                    write_slot <= 1'b0;
                    read_slot <= 1'b0;
                end else begin
                    fill <= fill + {1'b0, rvalid} - {1'b0, take};
                    if (rvalid)
                        write_slot <= ~write_slot;
                    if (take)
                        read_slot <= ~read_slot;
                end
            end

            // keep covered, back, qm, uq and vq
            wire [51:0] record_in = {rdata[63:55] == tag, rdata[54], rdata[49:35], rdata[34:0]};

            // Slot 0: open when a record returns into it
            wire slot0_enable = rvalid & ~write_slot | ~rst_n;
            wire slot0_clock;

            wae_clock_gate slot0_gate (
                .clk     (clk),
                .en      (slot0_enable),
                .scan_en (scan_en),
                .gclk    (slot0_clock)
            );

            always @(posedge clk) begin
                if (!slot0_enable)
                    assert (!rvalid || write_slot) else $error("readout bank %0d slot 0 gate shut on a record for it", b);
            end

            always @(posedge slot0_clock) begin
                slot0 <= record_in;
            end

            // Slot 1: open when a record returns into it
            wire slot1_enable = rvalid & write_slot | ~rst_n;
            wire slot1_clock;

            wae_clock_gate slot1_gate (
                .clk     (clk),
                .en      (slot1_enable),
                .scan_en (scan_en),
                .gclk    (slot1_clock)
            );

            always @(posedge clk) begin
                if (!slot1_enable)
                    assert (!rvalid || !write_slot) else $error("readout bank %0d slot 1 gate shut on a record for it", b);
            end

            always @(posedge slot1_clock) begin
                slot1 <= record_in;
            end

            assign head_valid[b] = fill != 2'd0;
            assign head_record[52*b +: 52] = read_slot ? slot1 : slot0;
            assign dr_req[b] = request;
            assign dr_addr[10*b +: 10] = {half, request_index};
        end
    endgenerate

    // count pixels into the pipeline
    reg out_valid;
    reg out_last;
    wire sent = out_valid & adr_ready;

    // Line state: open while busy and on a drain start
    wire line_enable = busy | drain_start | ~rst_n;
    wire line_clock;

    wae_clock_gate line_gate (
        .clk     (clk),
        .en      (line_enable),
        .scan_en (scan_en),
        .gclk    (line_clock)
    );

    always @(posedge clk) begin
        if (!line_enable)
            assert (!(start | pop | sent & out_last)) else $error("readout line gate shut on a start, a pop or the end of a line");
    end

    always @(posedge line_clock or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            half <= 1'b0;
            tag <= 9'd0;
            pixels_left <= 12'd0;
            pick <= 2'd0;
        end else if (start) begin
            busy <= drain_width != 12'd0;
            half <= drain_half;
            tag <= drain_tag;
            pixels_left <= drain_width;
            pick <= 2'd0;
        end else begin
            if (sent & out_last)
                busy <= 1'b0;
            if (pop) begin
                pixels_left <= pixels_left - 12'd1;
                pick <= pick + 2'd1;
            end
        end
    end

    assign drain_busy = busy;

    // shift valid and last flags
    reg  [4:1] valid_pipe;
    reg  [4:1] last_pipe;
    wire [4:1] valid_next = advance ? {valid_pipe[3:1], pop} : valid_pipe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= 4'd0;
            last_pipe <= 4'd0;
        end else begin
            valid_pipe <= valid_next;
            if (advance)
                last_pipe <= {last_pipe[3:1], pixels_left == 12'd1};
        end
    end

    // A stage gate opens only when the stage takes a valid pixel. Each
    // assertion allows a shut gate only if the stage's valid bit is low in
    // the next cycle or the stage holds the word it would have loaded.

    // select the bank in turn
    wire [51:0] picked = head_record[52*pick +: 52];

    // stage 1: look up r0
    wire [15:0] seed;

    wae_recip_table seed_table (
        .index (picked[49:43]),
        .r0    (seed)
    );

    reg  [15:0] s1_r0;
    reg  [14:0] s1_qm;
    reg  [36:0] s1_pass;
    wire [67:0] stage1_in = {seed, picked[49:35], picked[51:50], picked[34:0]};

    // Stage 1: open on a pop
    wire stage1_enable = pop | ~rst_n;
    wire stage1_clock;

    wae_clock_gate stage1_gate (
        .clk     (clk),
        .en      (stage1_enable),
        .scan_en (scan_en),
        .gclk    (stage1_clock)
    );

    always @(posedge clk) begin
        if (!stage1_enable)
            assert (!valid_next[1] || {s1_r0, s1_qm, s1_pass} == (advance ? stage1_in : {s1_r0, s1_qm, s1_pass}))
                else $error("readout stage 1 gate shut on a valid pixel");
    end

    always @(posedge stage1_clock) begin
        s1_r0 <= stage1_in[67:52];
        s1_qm <= stage1_in[51:37];
        s1_pass <= stage1_in[36:0];
    end

    // stage 2: d = 2^31 - m * r0
    // Only the low 24 bits are formed, where 2^31 vanishes, because |d| < 2^23 for every m.
    wire [23:0] seed_product = {1'b1, s1_qm} * s1_r0;
    wire [23:0] residual = 24'd0 - seed_product;

    reg  [23:0] s2_d;
    reg  [15:0] s2_r0;
    reg  [36:0] s2_pass;
    wire [76:0] stage2_in = {residual, s1_r0, s1_pass};

    // Stage 2: open when stage 1 moves on a valid pixel
    wire stage2_enable = advance & valid_pipe[1] | ~rst_n;
    wire stage2_clock;

    wae_clock_gate stage2_gate (
        .clk     (clk),
        .en      (stage2_enable),
        .scan_en (scan_en),
        .gclk    (stage2_clock)
    );

    always @(posedge clk) begin
        if (!stage2_enable)
            assert (!valid_next[2] || {s2_d, s2_r0, s2_pass} == (advance ? stage2_in : {s2_d, s2_r0, s2_pass}))
                else $error("readout stage 2 gate shut on a valid pixel");
    end

    always @(posedge stage2_clock) begin
        s2_d <= stage2_in[76:53];
        s2_r0 <= stage2_in[52:37];
        s2_pass <= stage2_in[36:0];
    end

    // stage 3: r = r0 + RND(r0 * d, 31)
    // r0 enters the sum as r0 * 2^31, which gives the same floor without a second adder.
    // r lies in [0x8000, 0xFFFF] for every m, so bit 15 is implied and not stored.
    wire signed [46:0] newton_product = $signed({1'b0, s2_r0}) * $signed(s2_d);
    wire [46:0] newton_sum = {s2_r0, 31'd0} + 47'h0000_4000_0000 + newton_product;

    reg  [14:0] s3_r;
    reg  [36:0] s3_pass;
    wire [51:0] stage3_in = {newton_sum[45:31], s2_pass};

    // Stage 3: open when stage 2 moves on a valid pixel
    wire stage3_enable = advance & valid_pipe[2] | ~rst_n;
    wire stage3_clock;

    wae_clock_gate stage3_gate (
        .clk     (clk),
        .en      (stage3_enable),
        .scan_en (scan_en),
        .gclk    (stage3_clock)
    );

    always @(posedge clk) begin
        if (!stage3_enable)
            assert (!valid_next[3] || {s3_r, s3_pass} == (advance ? stage3_in : {s3_r, s3_pass}))
                else $error("readout stage 3 gate shut on a valid pixel");
    end

    always @(posedge stage3_clock) begin
        s3_r <= stage3_in[51:37];
        s3_pass <= stage3_in[36:0];
    end

    // stage 4: round u and v at bit 17 and clamp
    wire        covered = s3_pass[36];
    wire        back = s3_pass[35];
    wire [17:0] uq = s3_pass[34:17];
    wire [16:0] vq = s3_pass[16:0];
    wire [33:0] u_sum = uq * {1'b1, s3_r} + 34'd65536;
    wire [32:0] v_sum = vq * {1'b1, s3_r} + 33'd65536;
    wire [15:0] u = u_sum[33] ? 16'hFFFF : u_sum[32:17];
    wire [14:0] v = v_sum[32] ? 15'h7FFF : v_sum[31:17];

    reg  [32:0] s4_word;
    wire [32:0] stage4_in = covered ? {1'b1, back, u, v} : 33'd0;

    // Stage 4: open when stage 3 moves on a valid pixel
    wire stage4_enable = advance & valid_pipe[3] | ~rst_n;
    wire stage4_clock;

    wae_clock_gate stage4_gate (
        .clk     (clk),
        .en      (stage4_enable),
        .scan_en (scan_en),
        .gclk    (stage4_clock)
    );

    always @(posedge clk) begin
        if (!stage4_enable)
            assert (!valid_next[4] || s4_word == (advance ? stage4_in : s4_word))
                else $error("readout stage 4 gate shut on a valid pixel");
    end

    always @(posedge stage4_clock) begin
        s4_word <= stage4_in;
    end

    // hold the word for the sink
    wire       incoming = advance & valid_pipe[4];
    wire       incoming_last = last_pipe[4];
    reg [32:0] out_word;
    reg [32:0] skid_word;
    reg        skid_last;

    wire       stalled = out_valid & ~adr_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (stalled) begin
            if (incoming)
                skid_valid <= 1'b1;
        end else if (skid_valid) begin
            out_valid <= 1'b1;
            skid_valid <= 1'b0;
        end else begin
            out_valid <= incoming;
        end
    end

    // Output and skid words: open while a word waits in the skid register
    // or leaves stage 4
    wire output_enable = skid_valid | valid_pipe[4] | ~rst_n;
    wire output_clock;

    wae_clock_gate output_gate (
        .clk     (clk),
        .en      (output_enable),
        .scan_en (scan_en),
        .gclk    (output_clock)
    );

    always @(posedge clk) begin
        if (!output_enable)
            assert (!incoming && !(skid_valid && !stalled)) else $error("readout output gate shut on a word to load");
    end

    always @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            out_last <= 1'b0;
            out_word <= 33'd0;
            skid_last <= 1'b0;
            skid_word <= 33'd0;
        end else if (stalled) begin
            if (incoming) begin
                skid_last <= incoming_last;
                skid_word <= s4_word;
            end
        end else if (skid_valid) begin
            out_last <= skid_last;
            out_word <= skid_word;
        end else if (incoming) begin
            out_last <= incoming_last;
            out_word <= s4_word;
        end
    end

    assign adr_valid = out_valid;
    assign adr_data = out_word;

endmodule
