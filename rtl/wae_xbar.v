// Fragment crossbar

module wae_xbar #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire             scan_en,
    input  wire [LANES-1:0]   frag_valid,
    input  wire [LANES*66-1:0] frag_data,
    output wire [LANES-1:0]   frag_accept,
    output wire [3:0]         q_valid,
    output wire [4*64-1:0]    q_data,
    input  wire [3:0]         q_pop,
    output wire               xbar_idle
);

    wire [LANES-1:0] grant_of_bank [0:3];
    wire [3:0]       bank_empty;

    genvar b;
    genvar i;
    genvar slot;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank

            // lanes offering a fragment to this bank
            wire [LANES-1:0] request;
            for (i = 0; i < LANES; i = i + 1) begin : offer
                assign request[i] = frag_valid[i] & (frag_data[66 * i + 55 +: 2] == b);
            end

            // Round robin: the first requesting lane above the last one
            // granted, else the first requesting lane.
            reg  [LANES-1:0] last_grant;
            reg              ready;
            wire [LANES-1:0] above = ~((last_grant << 1) - {{(LANES - 1){1'b0}}, 1'b1});
            wire [LANES-1:0] request_above = request & above;
            wire [LANES-1:0] first_above = request_above & (~request_above + {{(LANES - 1){1'b0}}, 1'b1});
            wire [LANES-1:0] first_any = request & (~request + {{(LANES - 1){1'b0}}, 1'b1});
            wire [LANES-1:0] pick = (request_above != {LANES{1'b0}}) ? first_above : first_any;
            wire [LANES-1:0] grant = ready ? pick : {LANES{1'b0}};
            wire             push = grant != {LANES{1'b0}};

            assign grant_of_bank[b] = grant;

            // granted fragment as {idx, record}, an AND-OR select
            reg [63:0] incoming;
            integer lane;
            always @(*) begin
                incoming = 64'd0;
                for (lane = 0; lane < LANES; lane = lane + 1) begin
                    if (grant[lane])
                        incoming = incoming | {frag_data[66 * lane + 57 +: 9], frag_data[66 * lane +: 55]};
                end
            end

            // four-entry queue
            wire [4*64-1:0] words;
            reg  [1:0]      write_pointer;
            reg  [1:0]      read_pointer;
            reg  [2:0]      count;
            wire            pop = q_pop[b] & (count != 3'd0);
            wire [2:0]      count_next = count + {2'd0, push} - {2'd0, pop};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    last_grant <= {1'b1, {(LANES - 1){1'b0}}};
                    ready <= 1'b1;
                    write_pointer <= 2'd0;
                    read_pointer <= 2'd0;
                    count <= 3'd0;
                end else begin
                    if (push) begin
                        last_grant <= grant;
                        write_pointer <= write_pointer + 2'd1;
                    end
                    if (pop)
                        read_pointer <= read_pointer + 2'd1;
                    count <= count_next;
                    ready <= count_next != 3'd4;
                end
            end

            // Take the enable from the registered ready and the offers, not
            // from the round-robin pick, to keep it short.
            wire offered = request != {LANES{1'b0}};

            for (slot = 0; slot < 4; slot = slot + 1) begin : entry
                wire       write = push & (write_pointer == slot);
                wire       entry_enable = ready & offered & (write_pointer == slot) | ~rst_n;
                wire       entry_clock;
                reg [63:0] word;

                // Entry: open only on a write to it
                wae_clock_gate entry_gate (
                    .clk     (clk),
                    .en      (entry_enable),
                    .scan_en (scan_en),
                    .gclk    (entry_clock)
                );

                always @(posedge clk) begin
                    if (!entry_enable)
                        assert (!write) else $error("xbar bank %0d entry %0d written while its gate is shut", b, slot);
                end

                always @(posedge entry_clock) begin
                    word <= incoming;
                end

                assign words[64 * slot +: 64] = word;
            end

            assign q_valid[b] = count != 3'd0;
            assign q_data[64 * b +: 64] = words[64 * read_pointer +: 64];
            assign bank_empty[b] = count == 3'd0;
        end
    endgenerate

    // A lane offers to one bank only, so at most one grant is set per lane.
    assign frag_accept = grant_of_bank[0] | grant_of_bank[1] | grant_of_bank[2] | grant_of_bank[3];

    assign xbar_idle = &bank_empty;

endmodule
