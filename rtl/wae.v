// Warp address engine

module wae #(
    parameter LANES = 3
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        vtx_valid,
    output wire        vtx_ready,
    input  wire [63:0] vtx_data,

    output wire        adr_valid,
    input  wire        adr_ready,
    output wire [32:0] adr_data,

    input  wire        strb_field,
    input  wire        strb_line,

    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [15:0] ring_out_data,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // chains are stitched in the layout
    assign scan_out = 8'b0;

    wire core_rst_n;

    // ring to control
    wire [33*16-1:0] stage_data;
    wire             commit_req;
    wire             commit_ack;
    wire [47:0]      status_data;
    wire             status_req;
    wire             status_ack;

    // live set
    wire [12*24-1:0] live_matrix;
    wire [15:0]      live_mesh;
    wire [15:0]      live_du;
    wire [15:0]      live_dv;

    // field and line control
    wire        tile_swap;
    wire        back_complete;
    wire        mesh_cut;
    wire        walk_start;
    wire        walk_done;
    wire        line_start;
    wire [20:0] line_ys;
    wire [20:0] next_ys;
    wire [11:0] line_width;
    wire        fill_half;
    wire [8:0]  fill_tag;
    wire        sweep_start;
    wire [3:0]  bank_busy;
    wire        drain_start;
    wire        drain_half;
    wire [8:0]  drain_tag;
    wire [11:0] drain_width;
    wire        drain_busy;

    // transform to tiles
    wire        wr_en;
    wire [8:0]  wr_addr;
    wire [63:0] wr_data;
    wire        wr_first;
    wire        wr_last;
    wire [4:0]  mesh_cols_m1;
    wire [3:0]  mesh_rows_m1;
    wire [15:0] mesh_du;
    wire [15:0] mesh_dv;
    wire        row_range_we;
    wire [3:0]  row_range_row;
    wire [19:0] row_ymin;
    wire [19:0] row_ymax;

    // tiles to walker
    wire         rd_en;
    wire [8:0]   rd_addr;
    wire [63:0]  rd_data;
    wire         front_valid;
    wire [4:0]   front_cols_m1;
    wire [3:0]   front_rows_m1;
    wire [15:0]  front_du;
    wire [15:0]  front_dv;
    wire [319:0] front_ymin;
    wire [319:0] front_ymax;

    // walker to lanes
    wire [LANES-1:0] tri_valid;
    wire [LANES-1:0] tri_ready;
    wire [113:0]     tri_p0;
    wire [113:0]     tri_p1;
    wire [113:0]     tri_p2;
    wire [9:0]       tri_seq;

    // lanes to crossbar
    wire [LANES*100-1:0] order_state_all;
    wire [LANES-1:0]    frag_valid;
    wire [LANES*66-1:0] frag_data;
    wire [LANES-1:0]    frag_accept;
    wire [LANES-1:0]    lane_idle;

    // crossbar to banks
    wire [3:0]     q_valid;
    wire [4*64-1:0] q_data;
    wire [3:0]     q_pop;
    wire           xbar_idle;

    // banks to readout
    wire [3:0]      dr_req;
    wire [4*10-1:0] dr_addr;
    wire [3:0]      dr_ack;
    wire [3:0]      dr_rvalid;
    wire [4*64-1:0] dr_rdata;

    // ring node
    wae_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .stage_data     (stage_data),
        .commit_req     (commit_req),
        .commit_ack     (commit_ack),
        .status_data    (status_data),
        .status_req     (status_req),
        .status_ack     (status_ack)
    );

    // field and line control
    wae_ctrl #(
        .LANES (LANES)
    ) u_ctrl (
        .clk           (clk),
        .rst_n         (rst_n),
        .ring_rst_n    (ring_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .strb_field    (strb_field),
        .strb_line     (strb_line),
        .stage_data    (stage_data),
        .commit_req    (commit_req),
        .commit_ack    (commit_ack),
        .status_data   (status_data),
        .status_req    (status_req),
        .status_ack    (status_ack),
        .live_matrix   (live_matrix),
        .live_mesh     (live_mesh),
        .live_du       (live_du),
        .live_dv       (live_dv),
        .tile_swap     (tile_swap),
        .back_complete (back_complete),
        .mesh_cut      (mesh_cut),
        .walk_start    (walk_start),
        .line_ys       (line_ys),
        .next_ys       (next_ys),
        .line_width    (line_width),
        .fill_half     (fill_half),
        .fill_tag      (fill_tag),
        .line_start    (line_start),
        .walk_done     (walk_done),
        .lane_idle     (lane_idle),
        .xbar_idle     (xbar_idle),
        .bank_busy     (bank_busy),
        .sweep_start   (sweep_start),
        .drain_start   (drain_start),
        .drain_half    (drain_half),
        .drain_tag     (drain_tag),
        .drain_width   (drain_width),
        .drain_busy    (drain_busy),
        .core_rst_n    (core_rst_n)
    );

    // vertex transform
    wae_xform u_xform (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .vtx_valid     (vtx_valid),
        .vtx_ready     (vtx_ready),
        .vtx_data      (vtx_data),
        .live_matrix   (live_matrix),
        .live_mesh     (live_mesh),
        .live_du       (live_du),
        .live_dv       (live_dv),
        .tile_swap     (tile_swap),
        .back_complete (back_complete),
        .mesh_cut      (mesh_cut),
        .wr_en         (wr_en),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data),
        .wr_first      (wr_first),
        .wr_last       (wr_last),
        .mesh_cols_m1  (mesh_cols_m1),
        .mesh_rows_m1  (mesh_rows_m1),
        .mesh_du       (mesh_du),
        .mesh_dv       (mesh_dv),
        .row_range_we  (row_range_we),
        .row_range_row (row_range_row),
        .row_ymin      (row_ymin),
        .row_ymax      (row_ymax)
    );

    // tile memory
    wae_tile u_tile (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .wr_en         (wr_en),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data),
        .wr_first      (wr_first),
        .wr_last       (wr_last),
        .mesh_cols_m1  (mesh_cols_m1),
        .mesh_rows_m1  (mesh_rows_m1),
        .mesh_du       (mesh_du),
        .mesh_dv       (mesh_dv),
        .row_range_we  (row_range_we),
        .row_range_row (row_range_row),
        .row_ymin      (row_ymin),
        .row_ymax      (row_ymax),
        .tile_swap     (tile_swap),
        .rd_en         (rd_en),
        .rd_addr       (rd_addr),
        .rd_data       (rd_data),
        .front_valid   (front_valid),
        .front_cols_m1 (front_cols_m1),
        .front_rows_m1 (front_rows_m1),
        .front_du      (front_du),
        .front_dv      (front_dv),
        .front_ymin    (front_ymin),
        .front_ymax    (front_ymax)
    );

    // mesh walker
    wae_walk #(
        .LANES (LANES)
    ) u_walk (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .walk_start    (walk_start),
        .line_ys       (line_ys),
        .next_ys       (next_ys),
        .walk_done     (walk_done),
        .rd_en         (rd_en),
        .rd_addr       (rd_addr),
        .rd_data       (rd_data),
        .tile_swap     (tile_swap),
        .front_valid   (front_valid),
        .front_cols_m1 (front_cols_m1),
        .front_rows_m1 (front_rows_m1),
        .front_du      (front_du),
        .front_dv      (front_dv),
        .front_ymin    (front_ymin),
        .front_ymax    (front_ymax),
        .tri_valid     (tri_valid),
        .tri_ready     (tri_ready),
        .order_state_all (order_state_all),
        .tri_p0        (tri_p0),
        .tri_p1        (tri_p1),
        .tri_p2        (tri_p2),
        .tri_seq       (tri_seq)
    );

    // span lanes
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wae_lane #(
                .LANES (LANES),
                .INDEX (lane)
            ) u_lane (
                .clk             (clk),
                .rst_n           (core_rst_n),
                .scan_en         (scan_en),
                .line_start      (line_start),
                .line_ys         (line_ys),
                .line_width      (line_width),
                .tri_valid       (tri_valid[lane]),
                .tri_ready       (tri_ready[lane]),
                .tri_p0          (tri_p0),
                .tri_p1          (tri_p1),
                .tri_p2          (tri_p2),
                .tri_seq         (tri_seq),
                .order_state_all (order_state_all),
                .order_state     (order_state_all[lane*100 +: 100]),
                .frag_valid      (frag_valid[lane]),
                .frag_data       (frag_data[lane*66 +: 66]),
                .frag_accept     (frag_accept[lane]),
                .lane_idle       (lane_idle[lane])
            );
        end
    endgenerate

    // fragment crossbar
    wae_xbar #(
        .LANES (LANES)
    ) u_xbar (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .frag_valid  (frag_valid),
        .frag_data   (frag_data),
        .frag_accept (frag_accept),
        .q_valid     (q_valid),
        .q_data      (q_data),
        .q_pop       (q_pop),
        .xbar_idle   (xbar_idle)
    );

    // resolve banks
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wae_bank u_bank (
                .clk         (clk),
                .rst_n       (core_rst_n),
                .scan_en     (scan_en),
                .fill_half   (fill_half),
                .fill_tag    (fill_tag),
                .line_start  (line_start),
                .q_valid     (q_valid[bank]),
                .q_data      (q_data[bank*64 +: 64]),
                .q_pop       (q_pop[bank]),
                .sweep_start (sweep_start),
                .bank_busy   (bank_busy[bank]),
                .dr_req      (dr_req[bank]),
                .dr_addr     (dr_addr[bank*10 +: 10]),
                .dr_ack      (dr_ack[bank]),
                .dr_rvalid   (dr_rvalid[bank]),
                .dr_rdata    (dr_rdata[bank*64 +: 64])
            );
        end
    endgenerate

    // readout
    wae_readout u_readout (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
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

endmodule
