// Control and ring node joined

module field_pair (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,

    input  wire        ring_in_valid,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [15:0] ring_out_data,

    input  wire        strb_field,
    input  wire        strb_line,

    output wire [287:0] live_matrix,
    output wire [15:0]  live_mesh,
    output wire [15:0]  live_du,
    output wire [15:0]  live_dv,

    output wire        tile_swap,
    input  wire        back_complete,
    input  wire        mesh_cut,

    output wire        walk_start,
    output wire [20:0] line_ys,
    output wire [20:0] next_ys,
    output wire [11:0] line_width,
    output wire        fill_half,
    output wire [8:0]  fill_tag,
    output wire        line_start,
    input  wire        walk_done,
    input  wire [2:0]  lane_idle,
    input  wire        xbar_idle,
    input  wire [3:0]  bank_busy,

    output wire        sweep_start,

    output wire        drain_start,
    output wire        drain_half,
    output wire [8:0]  drain_tag,
    output wire [11:0] drain_width,
    input  wire        drain_busy,

    output wire        core_rst_n
);

    wire [33*16-1:0] stage_data;
    wire             commit_req;
    wire             commit_ack;
    wire [47:0]      status_data;
    wire             status_req;
    wire             status_ack;

    wae_ring ring (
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

    wae_ctrl #(
        .LANES (3)
    ) ctrl (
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

endmodule
