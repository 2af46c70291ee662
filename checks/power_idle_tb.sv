// Idle block activity

`timescale 1ns/1ps

module power_idle_tb;

    real    period_ns      = 9.708;
    real    ring_period_ns = 40.0;
    integer settle_cycles  = 1000;
    integer record_cycles  = 4096;
    string  vcd_file       = "idle.vcd";

    reg        clk = 1'b0;
    reg        ring_clk = 1'b0;
    reg        rst_n = 1'b0;
    reg        ring_rst_n = 1'b0;
    wire       vtx_ready;
    wire       adr_valid;
    wire [32:0] adr_data;
    wire       ring_out_valid;
    wire [15:0] ring_out_data;
    wire [7:0] scan_out;

    wae dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .vtx_valid      (1'b0),
        .vtx_ready      (vtx_ready),
        .vtx_data       (64'b0),
        .adr_valid      (adr_valid),
        .adr_ready      (1'b1),
        .adr_data       (adr_data),
        .strb_field     (1'b0),
        .strb_line      (1'b0),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (16'b0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'b0),
        .scan_out       (scan_out)
    );

    always #(period_ns / 2.0) clk = ~clk;
    always #(ring_period_ns / 2.0) ring_clk = ~ring_clk;

    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // count output changes while recording
    integer recording = 0;
    integer output_changes = 0;
    always @(vtx_ready or adr_valid or adr_data or ring_out_valid or ring_out_data)
        if (recording != 0) output_changes = output_changes + 1;

    initial begin
        void'($value$plusargs("vcd=%s", vcd_file));
        void'($value$plusargs("settle=%d", settle_cycles));
        void'($value$plusargs("record=%d", record_cycles));

        // hold both resets, then release them away from the edges
        repeat (16) @(posedge clk);
        #1 rst_n = 1'b1;
        ring_rst_n = 1'b1;
        $display("idle: reset released at %0t ps", $time);

        repeat (settle_cycles) @(posedge clk);
        #(period_ns / 4.0);
        $display("idle: recording %0d cycles from %0t ps to %s", record_cycles, $time, vcd_file);
        $dumpfile(vcd_file);
        $dumpvars(1, dut);
        recording = 1;
        repeat (record_cycles) @(posedge clk);
        #(period_ns / 4.0);
        recording = 0;
        $dumpflush;
        $display("idle: vtx_ready %b adr_valid %b ring_out_valid %b, %0d output changes while recording",
                 vtx_ready, adr_valid, ring_out_valid, output_changes);
        // An idle block after reset is ready for a vertex and sends nothing.
        if (vtx_ready !== 1'b1 || adr_valid !== 1'b0 || ring_out_valid !== 1'b0 || output_changes != 0)
            $fatal(1, "idle: FAIL the block is not idle after reset");
        $display("idle: done at %0t ps", $time);
        $finish;
    end

endmodule
