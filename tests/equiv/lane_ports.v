// Lane at its ports

module wae_lane_ports #(
    parameter LANES = 3,
    parameter INDEX = 1
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 line_start,
    input  wire [20:0]          line_ys,
    input  wire [11:0]          line_width,
    input  wire                 tri_valid,
    output wire                 tri_ready,
    input  wire [113:0]         tri_p0,
    input  wire [113:0]         tri_p1,
    input  wire [113:0]         tri_p2,
    input  wire [5:0]           tri_seq,
    input  wire [LANES*88-1:0]  order_state_all,
    output wire [87:0]          order_state,
    output wire                 frag_valid,
    output wire [65:0]          frag_data,
    input  wire                 frag_accept,
    output wire                 lane_idle
);

    wire [65:0] word;

    wae_lane #(.LANES(LANES), .INDEX(INDEX)) lane (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .line_start      (line_start),
        .line_ys         (line_ys),
        .line_width      (line_width),
        .tri_valid       (tri_valid),
        .tri_ready       (tri_ready),
        .tri_p0          (tri_p0),
        .tri_p1          (tri_p1),
        .tri_p2          (tri_p2),
        .tri_seq         (tri_seq),
        .order_state_all (order_state_all),
        .order_state     (order_state),
        .frag_valid      (frag_valid),
        .frag_data       (word),
        .frag_accept     (frag_accept),
        .lane_idle       (lane_idle)
    );

    // Show the fragment word only while it is offered, since the crossbar
    // reads a lane's word only in a cycle where the lane offers it.
    assign frag_data = frag_valid ? word : 66'd0;

endmodule
