// Line time probe

module line_time_probe (
    input wire        clk,
    input wire        finish,
    input wire [15:0] finish_time
);

    integer count = 0;

    // print each line's time as it finishes
    always @(posedge clk) begin
        if (finish) begin
            $display("line_time_probe: line %0d finished, %0d cycles from its strobe", count, finish_time);
            count = count + 1;
        end
    end

endmodule

module stream_gap_probe (
    input wire clk,
    input wire adr_valid,
    input wire adr_ready
);

    longint cycle = 0;
    longint last_word = -1;
    longint words = 0;

    // print every pause of more than 20 cycles between two address words
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (adr_valid & adr_ready) begin
            if (last_word >= 0 && cycle - last_word > 21)
                $display("stream_gap_probe: %0d cycles from word %0d to word %0d", cycle - last_word - 1, words - 1, words);
            last_word = cycle;
            words = words + 1;
        end
    end

endmodule

bind wae_ctrl line_time_probe line_times (
    .clk         (clk),
    .finish      (finish),
    .finish_time (finish_time)
);

bind wae stream_gap_probe stream_gaps (
    .clk       (clk),
    .adr_valid (adr_valid),
    .adr_ready (adr_ready)
);
