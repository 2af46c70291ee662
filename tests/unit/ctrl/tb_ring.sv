// Ring node testbench

`timescale 1ps/1ps

module tb_ring;

    localparam int RING_HALF = 20000;
    localparam int CLK_HALF  = 4854;

    logic ring_clk = 1'b0;
    logic clk = 1'b0;
    logic ring_rst_n = 1'b0;
    logic rst_n = 1'b0;

    logic        in_valid = 1'b0;
    logic [15:0] in_data = 16'd0;
    wire         out_valid;
    wire  [15:0] out_data;
    wire [527:0] stage_data;
    wire         commit_req;
    logic        commit_ack = 1'b0;
    logic [31:0] status_data = 32'd0;
    logic        status_req = 1'b0;
    wire         status_ack;

    always #(RING_HALF) ring_clk = ~ring_clk;
    always #(CLK_HALF) clk = ~clk;

    wae_ring dut (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .rst_n          (rst_n),
        .test_mode      (1'b0),
        .scan_en   (1'b0),
        .ring_in_valid  (in_valid),
        .ring_in_data   (in_data),
        .ring_out_valid (out_valid),
        .ring_out_data  (out_data),
        .stage_data     (stage_data),
        .commit_req     (commit_req),
        .commit_ack     (commit_ack),
        .status_data    (status_data),
        .status_req     (status_req),
        .status_ack     (status_ack)
    );

    // Stand-in for the core end: acknowledge follows the synchronised request
    logic       core_answers = 1'b1;
    logic [1:0] request_sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_sync <= 2'b00;
            commit_ack <= 1'b0;
        end else begin
            request_sync <= {request_sync[0], commit_req};
            if (core_answers) begin
                commit_ack <= request_sync[1];
            end
        end
    end

    // Field masks of the register map
    function automatic logic [15:0] mask_of(input int addr);
        if (addr < 24) return (addr % 2 == 1) ? 16'h00FF : 16'hFFFF;
        if (addr == 24) return 16'h0F1F;
        if (addr == 29) return 16'h0FFC;
        if (addr < 30) return 16'hFFFF;
        return 16'h0000;
    endfunction

    function automatic logic [15:0] header(input logic write, input logic [3:0] hop, input logic [7:0] addr);
        return {write, 1'b0, hop, 2'b00, addr};
    endfunction

    // Test bookkeeping
    int    passed = 0;
    int    failed = 0;
    int    errors = 0;
    string current;

    task automatic begin_test(input string name);
        current = name;
        errors = 0;
        $display("test %s", name);
    endtask

    task automatic expect_true(input logic condition, input string what);
        if (!condition) begin
            errors++;
            if (errors <= 5) $display("  error in %s: %s", current, what);
        end
    endtask

    task automatic end_test();
        if (errors == 0) begin
            passed++;
            $display("PASS %s", current);
        end else begin
            failed++;
            $display("FAIL %s (%0d errors)", current, errors);
        end
    endtask

    // Pass-through monitor: while the node runs, every word leaves one cycle
    // later; in reset nothing leaves
    logic monitor_on = 1'b0;
    int   passthrough_errors = 0;

    always @(posedge ring_clk) begin
        #1;
        if (monitor_on && out_valid !== in_valid) begin
            passthrough_errors++;
        end
        if (!ring_rst_n && out_valid !== 1'b0) begin
            passthrough_errors++;
        end
    end

    // One frame; returns the words that left the node
    task automatic frame(input logic [15:0] head, input logic [15:0] data,
                         output logic [15:0] head_out, output logic [15:0] data_out);
        @(negedge ring_clk);
        in_valid = 1'b1;
        in_data = head;
        @(negedge ring_clk);
        expect_true(out_valid === 1'b1, "header not passed on");
        head_out = out_data;
        in_data = data;
        @(negedge ring_clk);
        expect_true(out_valid === 1'b1, "data word not passed on");
        data_out = out_data;
        in_valid = 1'b0;
        in_data = 16'hDEAD;
        @(negedge ring_clk);
        expect_true(out_valid === 1'b0, "gap not passed on");
    endtask

    task automatic write(input logic [7:0] addr, input logic [15:0] data, output logic refused);
        logic [15:0] head_out;
        logic [15:0] data_out;
        frame(header(1'b1, 4'd0, addr), data, head_out, data_out);
        expect_true(head_out[13:10] == 4'd15, "hop not decremented");
        expect_true(head_out[15] == 1'b1 && head_out[9:0] == {2'b00, addr}, "header changed");
        expect_true(data_out == data, "write data changed");
        refused = head_out[14];
    endtask

    task automatic read(input logic [7:0] addr, output logic [15:0] value);
        logic [15:0] head_out;
        frame(header(1'b0, 4'd0, addr), 16'h5A5A, head_out, value);
        expect_true(head_out == header(1'b0, 4'd15, addr), "read header changed");
    endtask

    logic [15:0] shadow [0:29];
    logic        refused;
    logic [15:0] value;

    task automatic check_registers();
        for (int a = 0; a < 30; a++) begin
            read(a[7:0], value);
            expect_true(value == (shadow[a] & mask_of(a)),
                        $sformatf("register 0x%02X reads %04X, expected %04X", a, value, shadow[a] & mask_of(a)));
            expect_true(stage_data[16*a +: 16] == (shadow[a] & mask_of(a)),
                        $sformatf("stage_data word 0x%02X", a));
        end
    endtask

    task automatic ring_cycles(input int n);
        repeat (n) @(negedge ring_clk);
    endtask

    task automatic wait_idle();
        int guard = 0;
        do begin
            read(8'h1E, value);
            guard++;
        end while (value != 16'd0 && guard < 100);
        expect_true(value == 16'd0, "commit still pending");
    endtask

    logic [15:0] head_out;
    logic [15:0] data_out;
    logic [527:0] held;
    int seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));

        // start with both resets for 8 ring cycles
        ring_cycles(8);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        ring_cycles(4);
        monitor_on = 1'b1;

        // words outside a frame of hop 0 pass unchanged but for the hop count
        begin_test("pass_through");
        for (int i = 0; i < 200; i++) begin
            logic [15:0] head;
            logic [15:0] data;
            head = $urandom;
            data = $urandom;
            if (head[13:10] == 4'd0) head[13:10] = 4'd1;
            frame(head, data, head_out, data_out);
            expect_true(head_out == {head[15:14], head[13:10] - 4'd1, head[9:0]},
                        $sformatf("header %04X left as %04X", head, head_out));
            expect_true(data_out == data, "data word changed on a frame for another node");
        end
        expect_true(passthrough_errors == 0, "valid not passed one cycle later");
        end_test();

        // write every staging register and read it back
        begin_test("write_read");
        for (int a = 0; a < 30; a++) begin
            shadow[a] = $urandom;
            write(a[7:0], shadow[a], refused);
            expect_true(!refused, "write refused");
        end
        check_registers();
        end_test();

        // a frame for another node changes nothing
        begin_test("hop_addressing");
        for (int hop = 1; hop < 16; hop++) begin
            frame(header(1'b1, hop[3:0], 8'h05), 16'h1234, head_out, data_out);
            expect_true(head_out[13:10] == hop[3:0] - 4'd1 && !head_out[14], "header of a passing write");
            frame(header(1'b0, hop[3:0], 8'h05), 16'h4321, head_out, data_out);
            expect_true(data_out == 16'h4321, "read for another node answered");
        end
        check_registers();
        end_test();

        // unused addresses read 0 and take no writes; read-only ones ignore writes
        begin_test("unused_addresses");
        for (int a = 8'h21; a < 256; a = a + 7) begin
            write(a[7:0], 16'hFFFF, refused);
            expect_true(!refused, "write to an unused address refused");
            read(a[7:0], value);
            expect_true(value == 16'd0, $sformatf("unused 0x%02X reads %04X", a, value));
        end
        write(8'h1F, 16'hFFFF, refused);
        expect_true(!refused, "write to STATUS refused");
        write(8'h20, 16'hFFFF, refused);
        expect_true(!refused, "write to LINE_MAX refused");
        read(8'h1F, value);
        expect_true(value == 16'd0, "STATUS changed by a write");
        read(8'h20, value);
        expect_true(value == 16'd0, "LINE_MAX changed by a write");
        write(8'h1E, 16'hFFFE, refused);
        read(8'h1E, value);
        expect_true(value == 16'd0 && !commit_req, "CONTROL write of 0 started a commit");
        check_registers();
        end_test();

        // writes refused while a commit is pending, held data steady
        begin_test("refused_while_pending");
        core_answers = 1'b0;
        write(8'h1E, 16'h0001, refused);
        expect_true(!refused, "commit request refused");
        expect_true(commit_req === 1'b1, "commit_req not raised");
        held = stage_data;
        read(8'h1E, value);
        expect_true(value == 16'd1, "CONTROL does not read 1 while pending");
        for (int a = 0; a < 30; a++) begin
            write(a[7:0], ~shadow[a], refused);
            expect_true(refused, $sformatf("write to 0x%02X not refused", a));
        end
        write(8'h1E, 16'h0001, refused);
        expect_true(refused, "CONTROL write of 1 not refused");
        write(8'h1E, 16'h0000, refused);
        expect_true(refused, "CONTROL write of 0 not refused");
        write(8'h25, 16'h0001, refused);
        expect_true(!refused, "unused address refused while pending");
        expect_true(stage_data == held, "staging registers moved while pending");
        check_registers();
        core_answers = 1'b1;
        wait_idle();
        expect_true(commit_req === 1'b0 && commit_ack === 1'b0, "handshake not at rest");
        shadow[3] = 16'h7777;
        write(8'h03, shadow[3], refused);
        expect_true(!refused, "write refused after the commit");
        check_registers();
        end_test();

        // a refused bit set upstream is kept
        begin_test("refused_bit_passes");
        frame(16'h4000 | header(1'b1, 4'd2, 8'h01), 16'h0101, head_out, data_out);
        expect_true(head_out[14] == 1'b1, "upstream refused bit dropped");
        frame(16'h4000 | header(1'b1, 4'd0, 8'h01), 16'h0202, head_out, data_out);
        expect_true(head_out[14] == 1'b1, "refused bit dropped at this node");
        shadow[1] = 16'h0202;
        check_registers();
        end_test();

        // CONTROL is refused while the core is seen in reset, staging is not
        begin_test("control_in_core_reset");
        @(negedge ring_clk);
        rst_n = 1'b0;
        ring_cycles(3);
        write(8'h1E, 16'h0001, refused);
        expect_true(refused, "CONTROL taken during the core reset");
        expect_true(commit_req === 1'b0, "commit_req raised during the core reset");
        shadow[7] = 16'h1357;
        write(8'h07, shadow[7], refused);
        expect_true(!refused, "staging write refused during the core reset");
        ring_cycles(4);
        rst_n = 1'b1;
        write(8'h1E, 16'h0001, refused);
        expect_true(refused, "CONTROL taken in the first cycle after the core reset");
        ring_cycles(3);
        write(8'h1E, 16'h0001, refused);
        expect_true(!refused, "CONTROL refused after the core reset");
        wait_idle();
        check_registers();
        end_test();

        // a core reset cancels a pending commit
        begin_test("core_reset_cancels");
        core_answers = 1'b0;
        write(8'h1E, 16'h0001, refused);
        expect_true(commit_req === 1'b1, "commit_req not raised");
        @(negedge ring_clk);
        rst_n = 1'b0;
        ring_cycles(8);
        rst_n = 1'b1;
        expect_true(commit_req === 1'b0, "commit_req survives the core reset");
        core_answers = 1'b1;
        ring_cycles(3);
        read(8'h1E, value);
        expect_true(value == 16'd0, "commit pending after the core reset");
        end_test();

        // status crosses through a four-phase handshake
        begin_test("status_copy");
        for (int i = 0; i < 20; i++) begin
            logic [31:0] word;
            word = $urandom;
            @(negedge clk);
            status_data = word;
            status_req = 1'b1;
            wait (status_ack === 1'b1);
            repeat (3) @(negedge clk);
            status_req = 1'b0;
            status_data = 32'hXXXXXXXX;
            wait (status_ack === 1'b0);
            read(8'h1F, value);
            expect_true(value == {word[15:8], 5'd0, word[2:0]}, "STATUS copy, bits 7:3 read as 0");
            read(8'h20, value);
            expect_true(value == word[31:16], "LINE_MAX copy");
        end
        status_data = 32'h12345678;
        @(negedge ring_clk);
        rst_n = 1'b0;
        ring_cycles(8);
        read(8'h1F, value);
        expect_true(value == 16'd0, "STATUS not 0 during the core reset");
        read(8'h20, value);
        expect_true(value == 16'd0, "LINE_MAX not 0 during the core reset");
        rst_n = 1'b1;
        ring_cycles(4);
        end_test();

        // ring reset: nothing leaves, frames are lost, staging kept
        begin_test("ring_reset");
        @(negedge ring_clk);
        monitor_on = 1'b0;
        in_valid = 1'b1;
        in_data = header(1'b1, 4'd0, 8'h09);
        @(negedge ring_clk);
        in_data = 16'hAAAA;
        ring_rst_n = 1'b0;
        #1;
        expect_true(out_valid === 1'b0, "ring_out_valid high in reset");
        @(negedge ring_clk);
        in_valid = 1'b0;
        for (int i = 0; i < 8; i++) begin
            in_valid = i[0];
            in_data = header(1'b1, 4'd0, 8'h0A);
            @(negedge ring_clk);
            expect_true(out_valid === 1'b0, "word passed in reset");
        end
        in_valid = 1'b0;
        ring_rst_n = 1'b1;

        // a frame in the first cycle after the pin rises is dropped whole
        @(negedge ring_clk);
        in_valid = 1'b1;
        in_data = header(1'b1, 4'd0, 8'h0B);
        @(negedge ring_clk);
        expect_true(out_valid === 1'b0, "header left while the reset releases");
        in_data = 16'hBBBB;
        @(negedge ring_clk);
        expect_true(out_valid === 1'b0, "cut frame passed on");
        in_valid = 1'b0;
        @(negedge ring_clk);
        expect_true(out_valid === 1'b0, "cut frame passed on");
        monitor_on = 1'b1;
        check_registers();
        expect_true(passthrough_errors == 0, "pass-through broken");
        end_test();

        // a write is done only if its data word came before the ring reset
        begin_test("ring_reset_mid_frame");
        @(negedge ring_clk);
        in_valid = 1'b1;
        in_data = header(1'b1, 4'd0, 8'h0C);
        @(negedge ring_clk);
        in_data = 16'hCCCC;
        @(negedge ring_clk);
        in_valid = 1'b0;
        monitor_on = 1'b0;
        ring_rst_n = 1'b0;
        shadow[12] = 16'hCCCC;
        ring_cycles(8);
        ring_rst_n = 1'b1;
        ring_cycles(3);
        @(negedge ring_clk);
        in_valid = 1'b1;
        in_data = header(1'b1, 4'd0, 8'h0D);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        in_data = 16'hDDDD;
        @(negedge ring_clk);
        in_valid = 1'b0;
        ring_cycles(8);
        ring_rst_n = 1'b1;
        ring_cycles(3);
        monitor_on = 1'b1;
        check_registers();
        expect_true(passthrough_errors == 0, "pass-through broken");
        end_test();

        // a ring reset cancels a commit the core has not taken
        begin_test("ring_reset_cancels");
        core_answers = 1'b0;
        write(8'h1E, 16'h0001, refused);
        expect_true(commit_req === 1'b1, "commit_req not raised");
        @(negedge ring_clk);
        monitor_on = 1'b0;
        ring_rst_n = 1'b0;
        #1;
        expect_true(commit_req === 1'b0, "commit_req kept in the ring reset");
        ring_cycles(8);
        ring_rst_n = 1'b1;
        core_answers = 1'b1;
        ring_cycles(3);
        monitor_on = 1'b1;
        read(8'h1E, value);
        expect_true(value == 16'd0, "commit pending after the ring reset");
        write(8'h1E, 16'h0001, refused);
        expect_true(!refused, "new commit refused");
        wait_idle();
        end_test();

        $display("ring: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(64'd2_000_000_000);
        $display("FAIL timeout");
        $display("ring: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
