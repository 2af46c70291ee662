// Resolve bank

module wae_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire      scan_en,
    input  wire        fill_half,
    input  wire [8:0]  fill_tag,
    input  wire        line_start,
    input  wire        q_valid,
    input  wire [63:0] q_data,
    output wire        q_pop,
    input  wire        sweep_start,
    output wire        bank_busy,
    input  wire        dr_req,
    input  wire [9:0]  dr_addr,
    output wire        dr_ack,
    output wire        dr_rvalid,
    output wire [63:0] dr_rdata
);

    // Key compare: the carry out of a + ~b is set exactly when a > b. Only the
    // carry is needed, so the group generate and propagate of the Brent-Kung
    // prefix tree are reduced in pairs over five levels (square-root
    // carry-select adder with Brent-Kung prefix, sections 3.2 and 3.4). Bits
    // above the key propagate and never generate.
    function key_greater;
        input [18:0] a;
        input [18:0] b;
        reg [31:0] group_generate;
        reg [31:0] group_propagate;
        integer width;
        integer i;
        begin
            group_generate = {13'h0000, a & ~b};
            group_propagate = {13'h1fff, a | ~b};
            for (width = 16; width >= 1; width = width / 2) begin
                for (i = 0; i < width; i = i + 1) begin
                    group_generate[i] = group_generate[2 * i + 1] | (group_propagate[2 * i + 1] & group_generate[2 * i]);
                    group_propagate[i] = group_propagate[2 * i + 1] & group_propagate[2 * i];
                end
            end
            key_greater = group_generate[0];
        end
    endfunction

    // pipeline registers, {idx, back, e, qm, uq, vq}
    reg        issue_valid;
    reg [63:0] issue_data;
    reg        access_valid;
    reg [63:0] access_data;
    reg        compare_valid;
    reg [63:0] compare_data;
    reg [63:0] capture;
    reg        result_valid;
    reg [63:0] result_data;
    reg        buffer_valid;
    reg [63:0] buffer_data;
    reg        last_valid;
    reg [8:0]  last_index;
    reg [18:0] last_key;
    reg        access_skip;
    reg        compare_skip;
    reg        access_known;
    reg        compare_known;
    reg [18:0] access_key;
    reg [18:0] compare_key_known;
    reg        drain_access;
    reg        drain_return;
    reg        empty_access;
    reg        empty_return;
    wire [63:0] written;
    wire [479:0] word_written;
    wire [24:0] history [0:15];
    reg        sweep_pending;
    reg        sweep_active;
    reg [9:0]  sweep_address;

    wire pipe_empty = ~issue_valid & ~access_valid & ~compare_valid & ~result_valid & ~buffer_valid;

    // A drain read of a group that the fill never wrote is answered at once
    // with the empty record and leaves the port to the fill.
    wire drain_written = written[dr_addr[9:4]];
    wire drain_read = dr_req & drain_written;
    wire drain_empty = dr_req & ~drain_written;

    // Port order: sweep, buffered write, drain read, pipeline write, fill
    // read. A drain read displaces the pipeline's write into the buffer, and
    // the buffer writes in the next cycle, so it never overflows.
    wire write_buffer = ~sweep_active & buffer_valid;
    wire drain_go = ~sweep_active & ~buffer_valid & drain_read;
    wire write_result = ~sweep_active & ~buffer_valid & ~drain_read & result_valid;

    // A fragment needs no fill read when its word's record is known without
    // one: the line has not written the word, so it holds an older line's
    // record, or the write history holds the word's last write, or the word
    // is written in this very cycle. The fragment skips the port and carries
    // the known key, or none for the empty record, to the compare.
    wire fill_write = write_buffer | write_result;
    wire [8:0] write_index = write_buffer ? buffer_data[63:55] : result_data[63:55];
    wire [18:0] write_key = write_buffer ? buffer_data[53:35] : result_data[53:35];
    wire [8:0] issue_index = issue_data[63:55];
    wire same_write = fill_write & (write_index == issue_index);
    wire issue_unwritten = (issue_index < 9'd480) & ~word_written[issue_index] & ~same_write;
    wire [24:0] history_slot = history[issue_index[3:0]];
    wire history_hit = history_slot[24] & (history_slot[23:19] == issue_index[8:4]);
    wire issue_known = same_write | history_hit;
    wire [18:0] known_key = same_write ? write_key : history_slot[18:0];
    wire fill_skip = ~sweep_active & issue_valid & (issue_unwritten | issue_known);
    wire fill_go = ~sweep_active & ~buffer_valid & ~drain_read & ~result_valid & issue_valid
                 & ~issue_unwritten & ~issue_known;
    wire fill_next = fill_go | fill_skip;

    wire [9:0] buffer_address = {fill_half, buffer_data[63:55]};
    wire [9:0] result_address = {fill_half, result_data[63:55]};
    wire [9:0] issue_address = {fill_half, issue_data[63:55]};

    reg [9:0]  sram_address;
    reg [63:0] sram_write_data;

    always @(*) begin
        if (sweep_active)
            sram_address = sweep_address;
        else if (buffer_valid)
            sram_address = buffer_address;
        else if (drain_read)
            sram_address = dr_addr;
        else if (result_valid)
            sram_address = result_address;
        else
            sram_address = issue_address;
    end

    always @(*) begin
        if (sweep_active)
            sram_write_data = {9'd511, 55'd0};
        else if (buffer_valid)
            sram_write_data = {fill_tag, buffer_data[54:0]};
        else
            sram_write_data = {fill_tag, result_data[54:0]};
    end

    wire sram_enable = sweep_active | buffer_valid | drain_read | result_valid | fill_go;
    wire sram_write = sweep_active | buffer_valid | (~drain_read & result_valid);
    wire [63:0] sram_read_data;

    wae_sram_1024x64 sram (
        .clk  (clk),
        .en   (sram_enable),
        .we   (sram_write),
        .addr (sram_address),
        .din  (sram_write_data),
        .dout (sram_read_data)
    );

    // Compare against the newest record for the word. Writes still pending
    // are in the result register and the buffer, newest first. A write made
    // in the cycle after the read went out, or after the fragment skipped the
    // port, is in the SRAM but not in the captured data or the known key, so
    // the last write's index and key are kept for it.
    wire [8:0]  compare_index = compare_data[63:55];
    wire [18:0] compare_key = compare_data[53:35];

    wire hit_result = result_valid & (result_data[63:55] == compare_index);
    wire hit_buffer = buffer_valid & (buffer_data[63:55] == compare_index);
    wire hit_last = last_valid & (last_index == compare_index);

    wire beats_result = key_greater(compare_key, result_data[53:35]);
    wire beats_buffer = key_greater(compare_key, buffer_data[53:35]);
    wire beats_last = key_greater(compare_key, last_key);
    wire beats_known = key_greater(compare_key, compare_key_known);
    wire beats_capture = key_greater(compare_key, capture[53:35]);
    wire capture_stale = capture[63:55] != fill_tag;

    reg wins;

    always @(*) begin
        if (hit_result)
            wins = beats_result;
        else if (hit_buffer)
            wins = beats_buffer;
        else if (hit_last)
            wins = beats_last;
        else if (compare_known)
            wins = beats_known;
        else
            wins = compare_skip | capture_stale | beats_capture;
    end

    // queue head to read issue
    assign q_pop = q_valid & ~sweep_pending & ~sweep_active & (~issue_valid | fill_next);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
        end else if (q_pop) begin
            issue_valid <= 1'b1;
        end else if (fill_next) begin
            issue_valid <= 1'b0;
        end
    end

    // Issue register: open on a pop of the queue head
    wire issue_enable = q_pop | ~rst_n;
    wire issue_clock;
    wire issue_load = q_valid & ~sweep_pending & ~sweep_active & (~issue_valid | fill_next);

    wae_clock_gate issue_gate (
        .clk     (clk),
        .en      (issue_enable),
        .scan_en (scan_en),
        .gclk    (issue_clock)
    );

    always @(posedge clk) begin
        if (!issue_enable)
            assert (!issue_load) else $error("bank issue gate shut on a pop of the queue head");
    end

    always @(posedge issue_clock) begin
        issue_data <= q_data;
    end

    // Stage data loads every cycle and the valid bits qualify it, so the
    // buffer always holds the result displaced in the previous cycle.
    wire compare_valid_next = access_valid;
    wire result_valid_next = compare_valid & wins;
    wire buffer_valid_next = result_valid & ~write_result;
    wire last_valid_next = write_buffer | write_result;
    wire drain_return_next = drain_access;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            compare_valid <= 1'b0;
            result_valid <= 1'b0;
            buffer_valid <= 1'b0;
            last_valid <= 1'b0;
            access_skip <= 1'b0;
            compare_skip <= 1'b0;
            access_known <= 1'b0;
            compare_known <= 1'b0;
            drain_access <= 1'b0;
            drain_return <= 1'b0;
            empty_access <= 1'b0;
            empty_return <= 1'b0;
        end else begin
            access_valid <= fill_next;
            access_skip <= fill_skip;
            access_known <= fill_skip & issue_known;
            compare_valid <= compare_valid_next;
            compare_skip <= access_skip;
            compare_known <= access_known;
            result_valid <= result_valid_next;
            buffer_valid <= buffer_valid_next;
            last_valid <= last_valid_next;
            drain_access <= drain_go;
            drain_return <= drain_return_next;
            empty_access <= drain_empty;
            empty_return <= empty_access;
        end
    end

    // A stage gate may stay shut while the stage's data goes unused: each
    // assertion below allows a shut gate only if the valid bit of the stage
    // is low in the next cycle or the held word equals the incoming one.

    // Access stage: open while a record waits to issue
    wire access_enable = issue_valid | ~rst_n;
    wire access_clock;

    wae_clock_gate access_gate (
        .clk     (clk),
        .en      (access_enable),
        .scan_en (scan_en),
        .gclk    (access_clock)
    );

    always @(posedge clk) begin
        if (!access_enable)
            assert (!fill_next || (access_data == issue_data && access_key == known_key))
                else $error("bank access gate shut on a fill read or skip");
    end

    always @(posedge access_clock) begin
        access_data <= issue_data;
        access_key <= known_key;
    end

    // Compare stage: open while the access stage is valid
    wire compare_enable = access_valid | ~rst_n;
    wire compare_clock;

    wae_clock_gate compare_gate (
        .clk     (clk),
        .en      (compare_enable),
        .scan_en (scan_en),
        .gclk    (compare_clock)
    );

    always @(posedge clk) begin
        if (!compare_enable)
            assert (!compare_valid_next || (compare_data == access_data && compare_key_known == access_key))
                else $error("bank compare gate shut on a valid access");
    end

    always @(posedge compare_clock) begin
        compare_data <= access_data;
        compare_key_known <= access_key;
    end

    // Result register: open while the compare stage is valid
    wire result_enable = compare_valid | ~rst_n;
    wire result_clock;

    wae_clock_gate result_gate (
        .clk     (clk),
        .en      (result_enable),
        .scan_en (scan_en),
        .gclk    (result_clock)
    );

    always @(posedge clk) begin
        if (!result_enable)
            assert (!result_valid_next || result_data == compare_data) else $error("bank result gate shut on a winning compare");
    end

    always @(posedge result_clock) begin
        result_data <= compare_data;
    end

    // Write buffer: open while the result is valid
    // The buffer also stands for the last write, so it loads a result that
    // is written as well as one that is displaced.
    wire buffer_enable = result_valid | ~rst_n;
    wire buffer_clock;

    wae_clock_gate buffer_gate (
        .clk     (clk),
        .en      (buffer_enable),
        .scan_en (scan_en),
        .gclk    (buffer_clock)
    );

    always @(posedge clk) begin
        if (!buffer_enable)
            assert (!(buffer_valid_next | write_result) || buffer_data == result_data)
                else $error("bank buffer gate shut on a displaced or written result");
    end

    always @(posedge buffer_clock) begin
        buffer_data <= result_data;
    end

    // Capture: open in the cycle after a fill read or a drain read
    wire capture_enable = (access_valid & ~access_skip) | drain_access | ~rst_n;
    wire capture_clock;

    wae_clock_gate capture_gate (
        .clk     (clk),
        .en      (capture_enable),
        .scan_en (scan_en),
        .gclk    (capture_clock)
    );

    // The capture is read in the compare stage and as drain data, so a shut
    // gate must leave neither stage valid, unless the word is unchanged.
    always @(posedge clk) begin
        if (!capture_enable)
            assert (!((compare_valid_next & ~access_skip) | drain_return_next) || capture == sram_read_data)
                else $error("bank capture gate shut before a compare or a drain return");
    end

    // Nothing but this flop may load the macro's output, whose read takes
    // most of the cycle.
    always @(posedge capture_clock) begin
        capture <= sram_read_data;
    end

    // sweep, once the fragments taken before the request have been written
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_pending <= 1'b0;
            sweep_active <= 1'b0;
            sweep_address <= 10'd0;
        end else if (sweep_start) begin
            sweep_pending <= 1'b1;
            sweep_active <= 1'b0;
        end else if (sweep_pending & pipe_empty) begin
            sweep_pending <= 1'b0;
            sweep_active <= 1'b1;
            sweep_address <= 10'd0;
        end else if (sweep_active) begin
            sweep_address <= sweep_address + 10'd1;
            if (sweep_address == 10'd1023)
                sweep_active <= 1'b0;
        end
    end

    assign bank_busy = sweep_pending | sweep_active | ~pipe_empty;

    // Last write: open on a fill write
    wire last_enable = fill_write | ~rst_n;
    wire last_clock;

    wae_clock_gate last_gate (
        .clk     (clk),
        .en      (last_enable),
        .scan_en (scan_en),
        .gclk    (last_clock)
    );

    always @(posedge last_clock) begin
        last_index <= write_index;
        last_key <= write_key;
    end

    // Written flags, one per group of 16 words in each half. A fill write
    // sets its group's flag. A line start clears the flags of the half it
    // fills, since the drain of that half's last line is over by then, and
    // the sweep clears them all.
    wire [4:0] write_group = write_index[8:4];

    // A fragment already past the read issue would keep a key from the line
    // before, since the line start clears the write history only at its edge.
    always @(posedge clk) begin
        if (line_start)
            assert (!fill_write) else $error("bank fill write in the cycle a line starts");
        if (line_start)
            assert (!issue_valid & !access_valid & !compare_valid) else $error("bank fragment in the pipeline when a line starts");
    end

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : flags
            wire        filling = fill_half == half;
            wire        clear = sweep_active | (line_start & filling);
            wire        set = fill_write & filling;
            reg  [31:0] bits;
            wire [31:0] bits_next = clear ? 32'd0 : bits | ({31'd0, set} << write_group);

            // Flags of the half: open on a fill write, a line start or the sweep
            wire flags_enable = clear | set | ~rst_n;
            wire flags_clock;

            wae_clock_gate flags_gate (
                .clk     (clk),
                .en      (flags_enable),
                .scan_en (scan_en),
                .gclk    (flags_clock)
            );

            always @(posedge clk) begin
                if (!flags_enable)
                    assert (!(sram_enable & sram_write & sram_address[9] == half) & !(line_start & filling))
                        else $error("bank flags gate of half %0d shut on a write or a line start", half);
            end

            always @(posedge flags_clock or negedge rst_n) begin
                if (!rst_n)
                    bits <= 32'd0;
                else
                    bits <= bits_next;
            end

            assign written[32 * half +: 32] = bits;
        end
    endgenerate

    // Word flags of the half being filled, one per word of a 1,920-pixel
    // line, cleared like the group flags, in groups of 16 behind a gate each
    genvar group;
    generate
        for (group = 0; group < 30; group = group + 1) begin : words
            wire        clear = sweep_active | line_start;
            wire        set = fill_write & (write_group == group);
            reg  [15:0] bits;

            wire words_enable = clear | set | ~rst_n;
            wire words_clock;

            wae_clock_gate words_gate (
                .clk     (clk),
                .en      (words_enable),
                .scan_en (scan_en),
                .gclk    (words_clock)
            );

            always @(posedge words_clock or negedge rst_n) begin
                if (!rst_n)
                    bits <= 16'd0;
                else if (clear)
                    bits <= 16'd0;
                else
                    bits <= bits | (16'd1 << write_index[3:0]);
            end

            assign word_written[16 * group +: 16] = bits;
        end
    endgenerate

    // Write history, one slot per word index mod 16, each with the index and
    // key of the last fill write to it. A line start and the sweep clear it,
    // like the word flags.
    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : slots
            wire       clear = sweep_active | line_start;
            wire       set = fill_write & (write_index[3:0] == slot);
            reg        valid;
            reg [4:0]  index_high;
            reg [18:0] key;

            // Slot: open on a fill write to it, a line start or the sweep
            wire slot_enable = clear | set | ~rst_n;
            wire slot_clock;

            wae_clock_gate slot_gate (
                .clk     (clk),
                .en      (slot_enable),
                .scan_en (scan_en),
                .gclk    (slot_clock)
            );

            always @(posedge clk) begin
                if (!slot_enable)
                    assert (!(fill_write & (write_index[3:0] == slot)))
                        else $error("bank history gate of slot %0d shut on a fill write", slot);
            end

            always @(posedge slot_clock or negedge rst_n) begin
                if (!rst_n)
                    valid <= 1'b0;
                else
                    valid <= ~clear;
            end

            always @(posedge slot_clock) begin
                index_high <= write_index[8:4];
                key <= write_key;
            end

            assign history[slot] = {valid, index_high, key};
        end
    endgenerate

    // drain reads return two cycles after they are issued, read or not
    assign dr_ack = drain_go | drain_empty;
    assign dr_rvalid = drain_return | empty_return;
    assign dr_rdata = empty_return ? {9'd511, 55'd0} : capture;

endmodule
