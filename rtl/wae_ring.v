// Register ring node

module wae_ring (
    input  wire             ring_clk,
    input  wire             ring_rst_n,
    input  wire             rst_n,
    input  wire             test_mode,
    input  wire             scan_en,

    input  wire             ring_in_valid,
    input  wire [15:0]      ring_in_data,
    output wire             ring_out_valid,
    output wire [15:0]      ring_out_data,

    // Staging register at address a is stage_data[16*a +: 16], a = 0x00 to 0x1D,
    // with bits outside the register's fields 0. Words 0x1E to 0x20 are 0.
    // Held while commit_req is high.
    output wire [33*16-1:0] stage_data,
    output wire             commit_req,
    input  wire             commit_ack,

    // {LINE_LAST, LINE_MAX, STATUS}, held by the core while status_req is high;
    // STATUS bits 7:3 are not read
    input  wire [47:0]      status_data,
    input  wire             status_req,
    output wire             status_ack
);

    localparam [7:0] ADDR_LAST_STAGE = 8'h1D;
    localparam [7:0] ADDR_CONTROL    = 8'h1E;
    localparam [7:0] ADDR_STATUS     = 8'h1F;
    localparam [7:0] ADDR_LINE_MAX   = 8'h20;
    localparam [7:0] ADDR_LINE_LAST  = 8'h21;

    // Synchronise the ring reset
    wire ring_reset_n;

    wae_reset_sync ring_reset_sync (
        .clk       (ring_clk),
        .arst_n    (ring_rst_n),
        .test_mode (test_mode),
        .rst_n     (ring_reset_n)
    );

    // Synchronise the core's signals
    wire core_running;
    wire ack_sync;
    wire status_req_sync;

    wae_sync #(
        .WIDTH (3)
    ) core_sync (
        .clk   (ring_clk),
        .rst_n (ring_reset_n),
        .d     ({rst_n, commit_ack, status_req}),
        .q     ({core_running, ack_sync, status_req_sync})
    );

    // The synchronised core reset clears the handshakes and masks their inputs
    wire ack_seen        = ack_sync & core_running;
    wire status_req_seen = status_req_sync & core_running;

    reg  request;
    wire pending = request | ack_seen;

    // Decode frames. After a reset, words are dropped until the first gap, so
    // a frame cut by the reset's release is lost whole.
    reg        aligned;
    reg        expect_data;
    reg        frame_act;
    reg        frame_write;
    reg        frame_refused;
    reg  [7:0] frame_addr;

    // The pin's last value is kept through the reset, so a frame that starts
    // right after the release is known to start there
    reg        idle_before;

    always @(posedge ring_clk) begin
        idle_before <= ~ring_in_valid;
    end

    wire       framed    = aligned | idle_before;
    wire       word      = ring_in_valid & framed;
    wire       header    = word & ~expect_data;
    wire       data_word = word & expect_data;
    wire [7:0] addr      = ring_in_data[7:0];
    wire       hop_zero  = ring_in_data[13:10] == 4'd0;
    wire       is_stage  = addr <= ADDR_LAST_STAGE;
    wire       is_control = addr == ADDR_CONTROL;

    // CONTROL is also refused while the core is seen in reset, because the
    // synchronised reset goes on clearing the request for up to three cycles
    // after rst_n rises and the write would be lost
    wire refuse = hop_zero & ring_in_data[15]
                & ((is_stage & pending) | (is_control & (pending | ~core_running)));

    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            aligned <= 1'b0;
            expect_data <= 1'b0;
            frame_act <= 1'b0;
            frame_write <= 1'b0;
            frame_refused <= 1'b0;
            frame_addr <= 8'd0;
        end else begin
            aligned <= framed | ~ring_in_valid;
            expect_data <= header;
            if (header) begin
                frame_act <= hop_zero;
                frame_write <= ring_in_data[15];
                frame_refused <= refuse;
                frame_addr <= addr;
            end
        end
    end

    wire act_write = data_word & frame_act & frame_write & ~frame_refused;
    wire act_read  = data_word & frame_act & ~frame_write;

    // Hold the staging registers, without reset, each behind its own clock
    // gate; unused bits are never read and fall away in synthesis
    genvar register;
    generate
        for (register = 0; register < 30; register = register + 1) begin : stage
            localparam [15:0] MASK = (register < 24) ? ((register % 2 == 1) ? 16'h00FF : 16'hFFFF)
                                   : (register == 24) ? 16'h0F1F
                                   : (register == 29) ? 16'h0FFC
                                   : 16'hFFFF;
            reg [15:0] value;
            wire       stage_clock;

            wae_clock_gate gate (
                .clk     (ring_clk),
                .en      (act_write & (frame_addr == register)),
                .scan_en (scan_en),
                .gclk    (stage_clock)
            );

            always @(posedge stage_clock) begin
                value <= ring_in_data;
            end

            assign stage_data[16*register +: 16] = value & MASK;
        end
    endgenerate

    assign stage_data[33*16-1:30*16] = {3*16{1'b0}};

    // Raise and drop the commit request
    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            request <= 1'b0;
        end else if (!core_running) begin
            request <= 1'b0;
        end else if (ack_seen) begin
            request <= 1'b0;
        end else if (act_write & (frame_addr == ADDR_CONTROL) & ring_in_data[0]) begin
            request <= 1'b1;
        end
    end

    assign commit_req = request;

    // Copy the status word but STATUS bits 7:3, which read as 0
    reg        status_taken;
    reg [47:8] status_copy;
    reg [2:0]  status_sticky;

    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            status_taken <= 1'b0;
            status_copy <= 40'd0;
            status_sticky <= 3'd0;
        end else if (!core_running) begin
            status_taken <= 1'b0;
            status_copy <= 40'd0;
            status_sticky <= 3'd0;
        end else begin
            status_taken <= status_req_seen;
            if (status_req_seen & ~status_taken) begin
                status_copy <= status_data[47:8];
                status_sticky <= status_data[2:0];
            end
        end
    end

    assign status_ack = status_taken;

    // Select the read data
    reg [15:0] read_value;

    always @(*) begin
        if (frame_addr <= ADDR_LAST_STAGE) begin
            read_value = stage_data[16*frame_addr[4:0] +: 16];
        end else if (frame_addr == ADDR_CONTROL) begin
            read_value = {15'd0, pending};
        end else if (frame_addr == ADDR_STATUS) begin
            read_value = {status_copy[15:8], 5'd0, status_sticky};
        end else if (frame_addr == ADDR_LINE_MAX) begin
            read_value = status_copy[31:16];
        end else if (frame_addr == ADDR_LINE_LAST) begin
            read_value = status_copy[47:32];
        end else begin
            read_value = 16'd0;
        end
    end

    // Pass every word on one cycle later
    reg        out_valid;
    reg [15:0] out_data;

    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            out_valid <= 1'b0;
            out_data <= 16'd0;
        end else begin
            out_valid <= word;
            if (header) begin
                out_data <= {ring_in_data[15], ring_in_data[14] | refuse,
                             ring_in_data[13:10] - 4'd1, ring_in_data[9:0]};
            end else if (act_read) begin
                out_data <= read_value;
            end else begin
                out_data <= ring_in_data;
            end
        end
    end

    assign ring_out_valid = out_valid;
    assign ring_out_data = out_data;

endmodule
