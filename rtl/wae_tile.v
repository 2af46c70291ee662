// Tile memory

module wae_tile (
    input  wire          clk,
    input  wire          rst_n,
    input  wire        scan_en,

    input  wire          wr_en,
    input  wire [8:0]    wr_addr,
    input  wire [63:0]   wr_data,
    input  wire          wr_first,
    input  wire          wr_last,
    input  wire [4:0]    mesh_cols_m1,
    input  wire [3:0]    mesh_rows_m1,
    input  wire [15:0]   mesh_du,
    input  wire [15:0]   mesh_dv,
    input  wire          row_range_we,
    input  wire [3:0]    row_range_row,
    input  wire [19:0]   row_ymin,
    input  wire [19:0]   row_ymax,
    input  wire          tile_swap,

    input  wire          rd_en,
    input  wire [8:0]    rd_addr,
    output wire [63:0]   rd_data,
    output wire          front_valid,
    output wire [4:0]    front_cols_m1,
    output wire [3:0]    front_rows_m1,
    output wire [15:0]   front_du,
    output wire [15:0]   front_dv,
    output wire [319:0]  front_ymin,
    output wire [319:0]  front_ymax
);

    // Bank 1 is the front when front is set
    reg        front;
    reg [1:0]  valid;
    reg [4:0]  cols0_m1;
    reg [4:0]  cols1_m1;
    reg [3:0]  rows0_m1;
    reg [3:0]  rows1_m1;
    reg [15:0] du0;
    reg [15:0] du1;
    reg [15:0] dv0;
    reg [15:0] dv1;
    reg [319:0] ymin0;
    reg [319:0] ymin1;
    reg [319:0] ymax0;
    reg [319:0] ymax1;

    wire back = ~front;
    wire swap = tile_swap & valid[back];

    // Swap only onto a complete back mesh, and retire the old front
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front <= 1'b0;
            valid <= 2'b00;
        end else if (swap) begin
            front <= back;
            valid[front] <= 1'b0;
        end else if (wr_en & wr_last) begin
            valid[back] <= 1'b1;
        end else if (wr_en & wr_first) begin
            valid[back] <= 1'b0;
        end
    end

    // Mesh data of each tile: open on the first write of a mesh into it
    // while it is the back tile
    wire mesh_load = wr_en & wr_first;
    wire mesh0_open = (wr_en & wr_first & front) | ~rst_n;
    wire mesh1_open = (wr_en & wr_first & ~front) | ~rst_n;
    wire mesh0_clock;
    wire mesh1_clock;

    wae_clock_gate mesh0_gate (
        .clk     (clk),
        .en      (mesh0_open),
        .scan_en (scan_en),
        .gclk    (mesh0_clock)
    );

    wae_clock_gate mesh1_gate (
        .clk     (clk),
        .en      (mesh1_open),
        .scan_en (scan_en),
        .gclk    (mesh1_clock)
    );

    always @(posedge mesh0_clock or negedge rst_n) begin
        if (!rst_n) begin
            cols0_m1 <= 5'd0;
            rows0_m1 <= 4'd0;
            du0 <= 16'd0;
            dv0 <= 16'd0;
        end else begin
            cols0_m1 <= mesh_cols_m1;
            rows0_m1 <= mesh_rows_m1;
            du0 <= mesh_du;
            dv0 <= mesh_dv;
        end
    end

    always @(posedge mesh1_clock or negedge rst_n) begin
        if (!rst_n) begin
            cols1_m1 <= 5'd0;
            rows1_m1 <= 4'd0;
            du1 <= 16'd0;
            dv1 <= 16'd0;
        end else begin
            cols1_m1 <= mesh_cols_m1;
            rows1_m1 <= mesh_rows_m1;
            du1 <= mesh_du;
            dv1 <= mesh_dv;
        end
    end

    // Check each tile's mesh data is taken on every first write into it,
    // and holds that mesh's du after it
    reg [1:0]  mesh_taken;
    reg [15:0] mesh_taken_du;

    always @(posedge clk) begin
        mesh_taken <= {2{rst_n & mesh_load}} & {back, ~back};
        mesh_taken_du <= mesh_du;
        if (rst_n & mesh_taken[0]) begin
            assert (du0 === mesh_taken_du) else $error("tile: mesh data of tile 0 not taken on its first write");
        end
        if (rst_n & mesh_taken[1]) begin
            assert (du1 === mesh_taken_du) else $error("tile: mesh data of tile 1 not taken on its first write");
        end
        if (rst_n & ~mesh0_open) begin
            assert (!(mesh_load & (back == 1'b0))) else $error("tile: mesh data of tile 0 missed a first write");
        end
        if (rst_n & ~mesh1_open) begin
            assert (!(mesh_load & (back == 1'b1))) else $error("tile: mesh data of tile 1 missed a first write");
        end
    end

    // Row ranges of each tile: open on a row range write while it is the
    // back tile
    wire range0_open = (row_range_we & front) | ~rst_n;
    wire range1_open = (row_range_we & ~front) | ~rst_n;
    wire range0_clock;
    wire range1_clock;

    wae_clock_gate range0_gate (
        .clk     (clk),
        .en      (range0_open),
        .scan_en (scan_en),
        .gclk    (range0_clock)
    );

    wae_clock_gate range1_gate (
        .clk     (clk),
        .en      (range1_open),
        .scan_en (scan_en),
        .gclk    (range1_clock)
    );

    // One register a row and tile
    wire [15:0] range0_load;
    wire [15:0] range1_load;

    genvar row;
    generate
        for (row = 0; row < 16; row = row + 1) begin : g_row
            wire load = row_range_we & (row_range_row == row);

            assign range0_load[row] = load & ~back;
            assign range1_load[row] = load & back;

            always @(posedge range0_clock) begin
                if (load) begin
                    ymin0[20*row +: 20] <= row_ymin;
                    ymax0[20*row +: 20] <= row_ymax;
                end
            end

            always @(posedge range1_clock) begin
                if (load) begin
                    ymin1[20*row +: 20] <= row_ymin;
                    ymax1[20*row +: 20] <= row_ymax;
                end
            end
        end
    endgenerate

    // Check no row of a tile is written behind its shut gate
    always @(posedge clk) begin
        if (rst_n & ~range0_open) begin
            assert (range0_load == 16'd0) else $error("tile: row range of tile 0 written behind a shut gate");
        end
        if (rst_n & ~range1_open) begin
            assert (range1_load == 16'd0) else $error("tile: row range of tile 1 written behind a shut gate");
        end
    end

    // Front is read, back is written
    wire [63:0] dout0;
    wire [63:0] dout1;

    wae_sram_512x64 tile0 (
        .clk  (clk),
        .en   (front ? wr_en : rd_en),
        .we   (front),
        .addr (front ? wr_addr : rd_addr),
        .din  (wr_data),
        .dout (dout0)
    );

    wae_sram_512x64 tile1 (
        .clk  (clk),
        .en   (front ? rd_en : wr_en),
        .we   (~front),
        .addr (front ? rd_addr : wr_addr),
        .din  (wr_data),
        .dout (dout1)
    );

    // Capture flops at each macro's pins, then the front select
    reg [63:0] capture0;
    reg [63:0] capture1;
    reg        read_return;
    reg        read_bank;
    reg        data_bank;

    always @(posedge clk) begin
        read_return <= rd_en;
        read_bank <= front;
        data_bank <= read_bank;
    end

    // Capture of each tile: open in the cycle after a read of that tile,
    // when its macro drives new data. A macro's output holds between
    // reads, so a shut capture already holds it.
    wire capture0_open = (read_return & ~read_bank) | ~rst_n;
    wire capture1_open = (read_return & read_bank) | ~rst_n;
    wire capture0_clock;
    wire capture1_clock;

    wae_clock_gate capture0_gate (
        .clk     (clk),
        .en      (capture0_open),
        .scan_en (scan_en),
        .gclk    (capture0_clock)
    );

    wae_clock_gate capture1_gate (
        .clk     (clk),
        .en      (capture1_open),
        .scan_en (scan_en),
        .gclk    (capture1_clock)
    );

    always @(posedge capture0_clock) begin
        capture0 <= dout0;
    end

    always @(posedge capture1_clock) begin
        capture1 <= dout1;
    end

    // Check a shut capture holds what its macro drives
    always @(posedge clk) begin
        if (rst_n & ~capture0_open) begin
            assert (capture0 === dout0) else $error("tile: capture 0 stopped while tile 0 drives new data");
        end
        if (rst_n & ~capture1_open) begin
            assert (capture1 === dout1) else $error("tile: capture 1 stopped while tile 1 drives new data");
        end
    end

    assign rd_data = data_bank ? capture1 : capture0;

    assign front_valid = valid[front];
    assign front_cols_m1 = front ? cols1_m1 : cols0_m1;
    assign front_rows_m1 = front ? rows1_m1 : rows0_m1;
    assign front_du = front ? du1 : du0;
    assign front_dv = front ? dv1 : dv0;
    assign front_ymin = front ? ymin1 : ymin0;
    assign front_ymax = front ? ymax1 : ymax0;

endmodule
