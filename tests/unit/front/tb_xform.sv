// Transform and tile testbench

`timescale 1ns / 1ps

module tb_xform;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;
    always #5 clk = ~clk;

    logic         vtx_valid = 1'b0;
    logic         vtx_ready;
    logic [63:0]  vtx_data = '0;
    logic [287:0] live_matrix = '0;
    logic [15:0]  live_mesh = '0;
    logic [15:0]  live_du = '0;
    logic [15:0]  live_dv = '0;
    logic         tile_swap = 1'b0;
    logic         back_complete;
    logic         mesh_cut;

    logic         wr_en;
    logic [8:0]   wr_addr;
    logic [63:0]  wr_data;
    logic         wr_first;
    logic         wr_last;
    logic [4:0]   mesh_cols_m1;
    logic [3:0]   mesh_rows_m1;
    logic [15:0]  mesh_du;
    logic [15:0]  mesh_dv;
    logic         row_range_we;
    logic [3:0]   row_range_row;
    logic [19:0]  row_ymin;
    logic [19:0]  row_ymax;

    logic         rd_en = 1'b0;
    logic [8:0]   rd_addr = '0;
    logic [63:0]  rd_data;
    logic         front_valid;
    logic [4:0]   front_cols_m1;
    logic [3:0]   front_rows_m1;
    logic [15:0]  front_du;
    logic [15:0]  front_dv;
    logic [319:0] front_ymin;
    logic [319:0] front_ymax;

    wae_xform xform (.*);
    wae_tile tile (.*);

    // Counters since the last reset
    int cuts = 0;
    int writes = 0;
    always @(posedge clk) begin
        if (!rst_n) begin
            cuts <= 0;
            writes <= 0;
        end else begin
            if (mesh_cut) cuts <= cuts + 1;
            if (wr_en) writes <= writes + 1;
        end
    end

    int passed = 0;
    int failed = 0;
    int errors = 0;
    string case_name = "";
    int worst_wait = 0;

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

    // Present a word and wait for the transfer
    task automatic send(input logic [63:0] data, input int limit);
        int waited = 0;
        int gap = $urandom_range(0, 3);
        repeat (gap) cycle();
        vtx_valid = 1'b1;
        vtx_data = data;
        while (1) begin
            @(posedge clk);
            if (vtx_ready) break;
            #1;
            waited++;
            if (waited > limit) begin
                error($sformatf("word %h not accepted within %0d cycles", data, limit));
                break;
            end
        end
        #1;
        if (waited > worst_wait) worst_wait = waited;
        vtx_valid = 1'b0;
        vtx_data = {$urandom, $urandom};
    endtask

    task automatic read_word(input int addr, output logic [63:0] data);
        rd_en = 1'b1;
        rd_addr = addr[8:0];
        cycle();
        rd_en = 1'b0;
        rd_addr = $urandom;
        cycle();
        data = rd_data;
        cycle();
        if (rd_data !== data) error("read data not held");
    endtask

    int fd;
    string op;
    logic [63:0] value;
    logic [63:0] data;
    logic [23:0] coefficient;
    int count;
    int arg;
    int hold;
    logic [19:0] bound_low;
    logic [19:0] bound_high;
    logic [4:0] cols_m1;
    logic [3:0] rows_m1;
    logic [15:0] du;
    logic [15:0] dv;
    logic pending = 1'b0;
    logic accepted;

    initial begin
        string path;
        if (!$value$plusargs("script=%s", path)) path = "xform.txt";
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $display("FAIL cannot open %s", path);
            $display("tb_xform: 0 passed, 1 failed");
            $finish;
        end

        while ($fscanf(fd, "%s", op) == 1) begin
            if (op == "case") begin
                close_case();
                void'($fscanf(fd, "%s", case_name));
            end else if (op == "reset") begin
                rst_n = 1'b0;
                vtx_valid = 1'b0;
                pending = 1'b0;
                repeat (4) begin
                    cycle();
                    if (vtx_ready !== 1'b0) error("vtx_ready high in reset");
                end
                rst_n = 1'b1;
                repeat (3) cycle();
            end else if (op == "live") begin
                for (int i = 0; i < 12; i++) begin
                    void'($fscanf(fd, "%h", coefficient));
                    live_matrix[i * 24 +: 24] = coefficient;
                end
                void'($fscanf(fd, "%h %h %h", live_mesh, live_du, live_dv));
            end else if (op == "send") begin
                void'($fscanf(fd, "%h", value));
                send(value, 32);
            end else if (op == "held") begin
                // The word waits, its transfer must not happen before the swap
                void'($fscanf(fd, "%h %d", value, hold));
                vtx_valid = 1'b1;
                vtx_data = value;
                repeat (hold) begin
                    @(posedge clk);
                    if (vtx_ready) error("vertex accepted before the swap");
                    #1;
                end
                pending = 1'b1;
            end else if (op == "swap" || op == "readswap") begin
                if (op == "readswap") begin
                    void'($fscanf(fd, "%d %h", arg, value));
                    rd_en = 1'b1;
                    rd_addr = arg[8:0];
                end
                tile_swap = 1'b1;
                cycle();
                tile_swap = 1'b0;
                rd_en = 1'b0;
                // The held word goes within five cycles of the swap
                accepted = !pending;
                count = 0;
                while (count < 5) begin
                    @(posedge clk);
                    if (!accepted && vtx_ready) accepted = 1'b1;
                    #1;
                    if (accepted) vtx_valid = 1'b0;
                    if (count == 0 && op == "readswap" && rd_data !== value)
                        error($sformatf("word %0d read with the swap is %h, expected %h", arg, rd_data, value));
                    count++;
                    if (accepted) break;
                end
                if (!accepted) error("held word not accepted after the swap");
                pending = 1'b0;
            end else if (op == "complete_wait") begin
                count = 0;
                while (!back_complete && count < 64) begin
                    cycle();
                    count++;
                end
                if (!back_complete) error("back tile never complete");
            end else if (op == "complete") begin
                void'($fscanf(fd, "%d", arg));
                if (back_complete !== arg[0]) error($sformatf("back_complete %b, expected %0d", back_complete, arg));
            end else if (op == "front") begin
                void'($fscanf(fd, "%d", arg));
                if (front_valid !== arg[0]) error($sformatf("front_valid %b, expected %0d", front_valid, arg));
                if (arg != 0) begin
                    void'($fscanf(fd, "%h %h %h %h", cols_m1, rows_m1, du, dv));
                    if (front_cols_m1 !== cols_m1 || front_rows_m1 !== rows_m1 || front_du !== du || front_dv !== dv)
                        error($sformatf("front mesh %h %h %h %h, expected %h %h %h %h", front_cols_m1,
                              front_rows_m1, front_du, front_dv, cols_m1, rows_m1, du, dv));
                end
            end else if (op == "range") begin
                void'($fscanf(fd, "%d %h %h", arg, bound_low, bound_high));
                if (front_ymin[arg * 20 +: 20] !== bound_low || front_ymax[arg * 20 +: 20] !== bound_high)
                    error($sformatf("row %0d range %h %h, expected %h %h", arg, front_ymin[arg * 20 +: 20],
                          front_ymax[arg * 20 +: 20], bound_low, bound_high));
            end else if (op == "word") begin
                void'($fscanf(fd, "%d %h", arg, value));
                read_word(arg, data);
                if (data !== value) error($sformatf("word %0d is %h, expected %h", arg, data, value));
            end else if (op == "cut") begin
                void'($fscanf(fd, "%d", arg));
                repeat (2) cycle();
                if (cuts != arg) error($sformatf("%0d meshes cut, expected %0d", cuts, arg));
            end else if (op == "writes") begin
                void'($fscanf(fd, "%d", arg));
                if (writes != arg) error($sformatf("%0d tile writes, expected %0d", writes, arg));
            end else if (op == "idle") begin
                void'($fscanf(fd, "%d", arg));
                repeat (arg) cycle();
            end else if (op == "end") begin
                break;
            end else begin
                error($sformatf("unknown script word %s", op));
                break;
            end
        end
        close_case();
        $display("tb_xform: longest wait for a vertex %0d cycles", worst_wait);
        $display("tb_xform: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
