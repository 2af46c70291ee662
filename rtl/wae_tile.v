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
    input  wire [11:0]   row_ymin,
    input  wire [11:0]   row_ymax,
    input  wire          tile_swap,

    input  wire          rd_en,
    input  wire [8:0]    rd_addr,
    output wire [63:0]   rd_data,
    output wire          front_valid,
    output wire [4:0]    front_cols_m1,
    output wire [3:0]    front_rows_m1,
    output wire [15:0]   front_du,
    output wire [15:0]   front_dv,
    output wire [191:0]  front_ymin,
    output wire [191:0]  front_ymax
);

    // Bank 1 is the front when front is set
    reg        front;
    reg [1:0]  valid;
    reg [4:0]  cols_m1 [0:1];
    reg [3:0]  rows_m1 [0:1];
    reg [15:0] du [0:1];
    reg [15:0] dv [0:1];
    reg [191:0] ymin0;
    reg [191:0] ymin1;
    reg [191:0] ymax0;
    reg [191:0] ymax1;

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

    // Mesh data of the back tile
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cols_m1[0] <= 5'd0;
            cols_m1[1] <= 5'd0;
            rows_m1[0] <= 4'd0;
            rows_m1[1] <= 4'd0;
            du[0] <= 16'd0;
            du[1] <= 16'd0;
            dv[0] <= 16'd0;
            dv[1] <= 16'd0;
        end else if (wr_en & wr_first) begin
            cols_m1[back] <= mesh_cols_m1;
            rows_m1[back] <= mesh_rows_m1;
            du[back] <= mesh_du;
            dv[back] <= mesh_dv;
        end
    end

    // Row ranges of the back tile, one register a row and tile
    genvar row;
    generate
        for (row = 0; row < 16; row = row + 1) begin : g_row
            wire load = row_range_we & (row_range_row == row);

            always @(posedge clk) begin
                if (load & ~back) begin
                    ymin0[12*row +: 12] <= row_ymin;
                    ymax0[12*row +: 12] <= row_ymax;
                end
                if (load & back) begin
                    ymin1[12*row +: 12] <= row_ymin;
                    ymax1[12*row +: 12] <= row_ymax;
                end
            end
        end
    endgenerate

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
    reg        read_bank;
    reg        data_bank;

    always @(posedge clk) begin
        capture0 <= dout0;
        capture1 <= dout1;
        read_bank <= front;
        data_bank <= read_bank;
    end

    assign rd_data = data_bank ? capture1 : capture0;

    assign front_valid = valid[front];
    assign front_cols_m1 = cols_m1[front];
    assign front_rows_m1 = rows_m1[front];
    assign front_du = du[front];
    assign front_dv = dv[front];
    assign front_ymin = front ? ymin1 : ymin0;
    assign front_ymax = front ? ymax1 : ymax0;

endmodule
