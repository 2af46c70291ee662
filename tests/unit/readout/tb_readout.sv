// Readout unit testbench

`timescale 1ns / 1ps

module tb_readout;

    localparam int MAX_LINES = 256;
    localparam int MAX_RECORDS = 1 << 18;
    localparam int RETURN_DEPTH = 16;
    localparam int MEASURE_LIMIT = 1920 + 16;

    // clock and device
    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg         rst_n = 1'b0;
    reg         drain_start = 1'b0;
    reg         drain_half = 1'b0;
    reg  [8:0]  drain_tag = 9'd0;
    reg  [11:0] drain_width = 12'd0;
    wire        drain_busy;
    wire [3:0]  dr_req;
    wire [39:0] dr_addr;
    reg  [3:0]  dr_ack = 4'd0;
    reg  [3:0]  dr_rvalid = 4'd0;
    reg  [255:0] dr_rdata = 256'd0;
    wire        adr_valid;
    reg         adr_ready = 1'b0;
    wire [32:0] adr_data;

    wae_readout dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .drain_start (drain_start),
        .drain_half  (drain_half),
        .drain_tag   (drain_tag),
        .drain_width (drain_width),
        .drain_busy  (drain_busy),
        .dr_req      (dr_req),
        .dr_addr     (dr_addr),
        .dr_ack      (dr_ack),
        .dr_rvalid   (dr_rvalid),
        .dr_rdata    (dr_rdata),
        .adr_valid   (adr_valid),
        .adr_ready   (adr_ready),
        .adr_data    (adr_data)
    );

    // vectors
    reg [31:0] config_words [0:1];
    reg [31:0] line_words [0:MAX_LINES-1];
    reg [63:0] records [0:MAX_RECORDS-1];
    reg [32:0] expected [0:MAX_RECORDS-1];
    reg [63:0] bank_memory [0:3][0:1023];

    // deterministic random numbers
    int unsigned random_state = 32'h1234_5678;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic bit chance(int unsigned percent);
        return (next_random() % 100) < percent;
    endfunction

    // line under test
    int  line_base;
    int  line_width;
    int  line_half;
    int  ack_mode;
    int  ready_mode;
    bit  line_active = 0;
    int  words_seen;
    int  line_errors;
    int  total_errors = 0;
    int  lines_passed = 0;
    int  lines_failed = 0;
    int  cycle = 0;
    bit  ready_burst = 0;

    // stand-in banks
    int  next_index [4];
    int  bank_records [4];
    int  acks [4];
    int  pops [4];
    int  return_address [4][RETURN_DEPTH];
    int  return_due [4][RETURN_DEPTH];
    int  return_head [4];
    int  return_count [4];
    int  last_due [4];

    bit        held = 0;
    reg [32:0] held_word;
    bit        busy_expected = 0;

    // control acts just after each rising edge, the sink and banks at the falling edge
    int edge_count = 0;
    always @(posedge clk)
        edge_count++;

    task automatic step();
        @(posedge clk);
        #1;
    endtask

    task automatic fail(string message);
        if (line_errors < 8)
            $display("  error at cycle %0d: %s", cycle, message);
        line_errors++;
    endtask

    task automatic clear_banks();
        for (int b = 0; b < 4; b++) begin
            return_head[b] = 0;
            return_count[b] = 0;
            last_due[b] = 0;
        end
    endtask

    // drive the banks and the sink between clock edges
    always @(negedge clk) begin
        cycle++;
        dr_rvalid = 4'd0;
        dr_ack = 4'd0;
        if (!rst_n) begin
            adr_ready = 1'b0;
            if (adr_valid !== 1'b0 || drain_busy !== 1'b0 || dr_req !== 4'd0)
                fail("outputs not idle in reset");
            clear_banks();
            held = 0;
        end else begin
            // address sink
            case (ready_mode)
                0: adr_ready = 1'b1;
                1: adr_ready = chance(50);
                2: adr_ready = chance(15);
                default: begin
                    if (chance(3))
                        ready_burst = ~ready_burst;
                    adr_ready = ready_burst;
                end
            endcase
            if (held && (adr_valid !== 1'b1 || adr_data !== held_word))
                fail("address word changed while held");
            if (adr_valid === 1'b1 && !line_active)
                fail("address word outside a line");
            if (adr_valid === 1'b1 && line_active && adr_ready) begin
                if (words_seen >= line_width)
                    fail("extra address word");
                else if (adr_data !== expected[line_base + words_seen])
                    fail($sformatf("pixel %0d: got %09h, expected %09h", words_seen, adr_data,
                                   expected[line_base + words_seen]));
                words_seen++;
            end
            held = adr_valid === 1'b1 && !adr_ready;
            held_word = adr_data;
            if (line_active && drain_busy !== busy_expected)
                fail($sformatf("drain_busy %b, expected %b", drain_busy, busy_expected));
            if (line_active && words_seen == line_width)
                busy_expected = 0;

            for (int b = 0; b < 4; b++) begin
                // return the oldest read when due
                if (return_count[b] != 0 && return_due[b][return_head[b]] <= cycle) begin
                    dr_rvalid[b] = 1'b1;
                    dr_rdata[64*b +: 64] = bank_memory[b][return_address[b][return_head[b]]];
                    return_head[b] = (return_head[b] + 1) % RETURN_DEPTH;
                    return_count[b]--;
                end

                // take a request
                if (dr_req[b] === 1'b1 && acks[b] - pops[b] >= 2)
                    fail($sformatf("bank %0d: request with two records ahead", b));
                if (dr_req[b] === 1'b1) begin
                    case (ack_mode)
                        0, 3: dr_ack[b] = 1'b1;
                        1: dr_ack[b] = chance(50);
                        default: dr_ack[b] = chance(15);
                    endcase
                end
                if (dr_ack[b]) begin
                    int latency;
                    int due;
                    latency = ack_mode == 0 ? 1 : ack_mode == 3 ? 3 : 1 + next_random() % 3;
                    due = cycle + latency;
                    if (due <= last_due[b])
                        due = last_due[b] + 1;
                    last_due[b] = due;
                    if (!line_active || next_index[b] >= bank_records[b])
                        fail($sformatf("bank %0d: read past the line", b));
                    else if (dr_addr[10*b +: 10] !== {line_half[0], next_index[b][8:0]})
                        fail($sformatf("bank %0d: address %03h, expected %03h", b, dr_addr[10*b +: 10],
                                       {line_half[0], next_index[b][8:0]}));
                    acks[b]++;
                    if (acks[b] - pops[b] > 2)
                        fail($sformatf("bank %0d: reads run %0d records ahead", b, acks[b] - pops[b]));
                    if (return_count[b] == RETURN_DEPTH)
                        fail($sformatf("bank %0d: return queue overflow", b));
                    else begin
                        return_address[b][(return_head[b] + return_count[b]) % RETURN_DEPTH] =
                            {line_half[0], next_index[b][8:0]};
                        return_due[b][(return_head[b] + return_count[b]) % RETURN_DEPTH] = due;
                        return_count[b]++;
                    end
                    next_index[b]++;
                end
            end

            // raster pops seen inside the device, for the two-record rule
            if (dut.pop)
                pops[dut.pick]++;
        end
    end

    // load one line into the banks; the rest of every bank holds decoys
    task automatic load_banks();
        for (int b = 0; b < 4; b++) begin
            for (int a = 0; a < 1024; a++)
                bank_memory[b][a] = {next_random(), next_random()};
            next_index[b] = 0;
            bank_records[b] = (line_width + 3 - b) / 4;
            acks[b] = 0;
            pops[b] = 0;
        end
        for (int x = 0; x < line_width; x++)
            bank_memory[x % 4][{line_half[0], x[10:2]}] = records[line_base + x];
    endtask

    task automatic start_line(int index);
        bit [31:0] word;
        word = line_words[index];
        line_width = word[11:0];
        line_half = word[12];
        ack_mode = word[23:22];
        ready_mode = word[25:24];
        load_banks();
        words_seen = 0;
        line_errors = 0;
        drain_start = 1'b1;
        drain_half = word[12];
        drain_tag = word[21:13];
        drain_width = word[11:0];
        step();
        start_cycle = edge_count;
        drain_start = 1'b0;
        drain_half = ~drain_half;
        drain_tag = ~drain_tag;
        drain_width = 12'd4;
        line_active = 1;
        busy_expected = 1;
    endtask

    task automatic finish_line(int index, string name);
        if (line_errors == 0 && words_seen != line_width)
            fail($sformatf("%0d words of %0d", words_seen, line_width));
        if (line_errors == 0) begin
            lines_passed++;
            $display("PASS line %0d %s, %0d pixels", index, name, line_width);
        end else begin
            lines_failed++;
            $display("FAIL line %0d %s, %0d pixels, %0d errors", index, name, line_width, line_errors);
        end
        total_errors += line_errors;
    endtask

    string vector_dir;
    int    line_count;
    int    timeout;
    int    start_cycle;

    initial begin
        if (!$value$plusargs("dir=%s", vector_dir))
            vector_dir = ".";
        if ($value$plusargs("seed=%d", random_state))
            random_state = random_state * 32'h9E37_79B9 + 1;
        $readmemh({vector_dir, "/config.hex"}, config_words);
        $readmemh({vector_dir, "/lines.hex"}, line_words);
        $readmemh({vector_dir, "/records.hex"}, records);
        $readmemh({vector_dir, "/expect.hex"}, expected);
        line_count = config_words[0];
        if (line_count > MAX_LINES || config_words[1] > MAX_RECORDS) begin
            $display("FAIL vectors larger than the testbench arrays");
            $finish;
        end
        $display("readout: %0d lines, %0d pixels from %s", line_count, config_words[1], vector_dir);

        // check outputs in reset
        ack_mode = 0;
        ready_mode = 0;
        line_errors = 0;
        line_width = 0;
        words_seen = 0;
        repeat (4) step();
        rst_n = 1'b1;
        repeat (2) step();
        if (adr_valid !== 1'b0 || drain_busy !== 1'b0 || dr_req !== 4'd0)
            fail("outputs not idle after reset");

        // a drain of no pixels does nothing
        drain_start = 1'b1;
        drain_width = 12'd0;
        step();
        drain_start = 1'b0;
        repeat (10) begin
            step();
            if (adr_valid !== 1'b0 || drain_busy !== 1'b0 || dr_req !== 4'd0)
                fail("drain of no pixels started");
        end
        finish_line(-1, "after reset");

        line_base = 0;
        for (int index = 0; index < line_count; index++) begin
            bit [31:0] word;
            string name;
            word = line_words[index];
            name = word[28] ? "measured" : word[27] ? "reset" : word[26] ? "poke" : "random";
            repeat (next_random() % 4) step();
            start_line(index);

            timeout = 64 + 400 * line_width;
            if (word[27]) begin
                // reset once part of the line has left
                while (words_seen < line_width / 3 && timeout > 0) begin
                    step();
                    timeout--;
                end
                rst_n = 1'b0;
                line_active = 0;
                repeat (3) step();
                rst_n = 1'b1;
                repeat (2) step();
                if (adr_valid !== 1'b0 || drain_busy !== 1'b0 || dr_req !== 4'd0)
                    fail("outputs not idle after reset");
                words_seen = line_width;
            end else begin
                while (drain_busy === 1'b1 && timeout > 0) begin
                    if (word[26] && words_seen == line_width / 2) begin
                        drain_start = 1'b1;
                        drain_width = 12'd8;
                    end else
                        drain_start = 1'b0;
                    step();
                    timeout--;
                end
                drain_start = 1'b0;
                if (timeout == 0)
                    fail("line timed out");
                if (word[28]) begin
                    int cycles;
                    cycles = edge_count - start_cycle;
                    $display("FIGURE readout_line_cycles %0d for %0d pixels, read latency %0d", cycles,
                             line_width, ack_mode == 3 ? 3 : 1);
                    if (cycles > MEASURE_LIMIT)
                        fail($sformatf("line took %0d cycles, limit %0d", cycles, MEASURE_LIMIT));
                end
                // idle for a while: nothing more may leave
                repeat (12) step();
                line_active = 0;
            end
            finish_line(index, name);
            line_base += line_width;
        end

        $display("readout: %0d lines passed, %0d failed", lines_passed, lines_failed);
        $finish;
    end

endmodule
