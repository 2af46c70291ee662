// Drain path for proofs

module wae_drain (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             fill_half,
    input  wire [8:0]       fill_tag,
    input  wire [3:0]       q_valid,
    input  wire [4*64-1:0]  q_data,
    output wire [3:0]       q_pop,
    input  wire             sweep_start,
    output wire [3:0]       bank_busy,
    input  wire             drain_start,
    input  wire             drain_half,
    input  wire [8:0]       drain_tag,
    input  wire [11:0]      drain_width,
    output wire             drain_busy,
    output wire             adr_valid,
    input  wire             adr_ready,
    output wire [32:0]      adr_data
);

    wire [3:0]      dr_req;
    wire [4*10-1:0] dr_addr;
    wire [3:0]      dr_ack;
    wire [3:0]      dr_rvalid;
    wire [4*64-1:0] dr_rdata;

    // four banks answer the readout's drain reads
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wae_bank u_bank (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (scan_en),
                .fill_half   (fill_half),
                .fill_tag    (fill_tag),
                .q_valid     (q_valid[b]),
                .q_data      (q_data[64*b +: 64]),
                .q_pop       (q_pop[b]),
                .sweep_start (sweep_start),
                .bank_busy   (bank_busy[b]),
                .dr_req      (dr_req[b]),
                .dr_addr     (dr_addr[10*b +: 10]),
                .dr_ack      (dr_ack[b]),
                .dr_rvalid   (dr_rvalid[b]),
                .dr_rdata    (dr_rdata[64*b +: 64])
            );
        end
    endgenerate

    wae_readout u_readout (
        .clk         (clk),
        .rst_n       (rst_n),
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
