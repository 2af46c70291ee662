  // Start in reset, with scan shift off and the clock toggling in every step
  always @* if ($initstate) assume (!in_rst_n);
  always @* assume (!in_scan_en);
  reg clock_seen = 1'b0;
  reg clock_last;
  always @($global_clock) begin
    clock_seen <= 1'b1;
    clock_last <= in_clk;
  end
  always @* if (clock_seen) assume (in_clk != clock_last);

  // Products of a row and dv from a table of 16, free but held while dv holds
  (* anyseq *) wire [319:0] row_table;
  reg [319:0] row_table_last;
  reg [15:0] dv_last;
  always @($global_clock) begin
    row_table_last <= row_table;
    dv_last <= \gold.dv ;
  end
  always @* if (clock_seen && \gold.dv == dv_last) assume (row_table == row_table_last);

  // v of a row, as release 1.3 carried it
  function [14:0] row_v(input [3:0] row);
    reg [19:0] product;
    begin
      product = row_table[row * 20 +: 20];
      row_v = (product > 20'd32767) ? 15'h7FFF : product[14:0];
    end
  endfunction

  // Each copy's products come from the table, or agree where their operands do
  always @* begin
    assume (\gold.pair_v == row_table[\gold.pair * 20 +: 20]);
    if (\gold.pair <= 4'd14)
      assume (\gold.pair_v_next == row_table[(\gold.pair + 4'd1) * 20 +: 20]);
    assume (\gate.v_product == row_table[\gate.source_row * 20 +: 20]);
    if (\gold.source_col == \gate.source_col && \gold.du == \gate.du )
      assume (\gold.u_product == \gate.u_product );
    if (\gold.pair == \gate.pair && \gold.cols == \gate.cols )
      assume (\gold.pair_base == \gate.pair_base );
  end

  // A word in flight or queued carries its row where release 1.3 carried v
  wire flight1_alike = \gold.flight1_meta [21:15] == \gate.flight1_meta [10:4]
                     && \gold.flight1_meta [14:0] == row_v(\gate.flight1_meta [3:0]);
  wire flight2_alike = \gold.flight2_meta [21:15] == \gate.flight2_meta [10:4]
                     && \gold.flight2_meta [14:0] == row_v(\gate.flight2_meta [3:0]);
  wire queue0_alike = \gold.queue0 [85:79] == \gate.queue0 [74:68] && \gold.queue0 [63:0] == \gate.queue0 [63:0]
                    && \gold.queue0 [78:64] == row_v(\gate.queue0 [67:64]);
  wire queue1_alike = \gold.queue1 [85:79] == \gate.queue1 [74:68] && \gold.queue1 [63:0] == \gate.queue1 [63:0]
                    && \gold.queue1 [78:64] == row_v(\gate.queue1 [67:64]);

  // The third queued word stands at the tile and in the second flight stage
  wire queue2_alike = \gold.queue2 [85:79] == \gate.flight2_meta [10:4] && \gold.queue2 [63:0] == in_rd_data
                    && \gold.queue2 [78:64] == row_v(\gate.flight2_meta [3:0]);

  // The tile holds its last word while three words wait, as the walker asserts
  reg [63:0] rd_data_last;
  always @($global_clock) rd_data_last <= in_rd_data;
  always @* if (clock_seen && \gold.queue_count == 2'd3) assume (in_rd_data == rd_data_last);

  // The pair's rows while it is read
  wire rows_alike = \gate.row_top <= 4'd14
                  && \gold.v_top == row_v(\gate.row_top )
                  && \gold.v_bottom == row_v(\gate.row_top + 4'd1);

  // Power up in related states
  always @* if ($initstate) begin
    assume (flight1_alike && flight2_alike && queue0_alike && queue1_alike && queue2_alike);
    assume (\gate.row_top <= 4'd14);
    assume (\gold.v_top == row_v(\gate.row_top ));
    assume (\gold.v_bottom == row_v(\gate.row_top + 4'd1));
  end

  // Keep them related wherever release 1.3 reads them
  always @* begin
    if (\gold.flight1_valid ) assert (flight1_alike);
    if (\gold.flight2_valid ) assert (flight2_alike);
    if (\gold.queue_count > 2'd0) assert (queue0_alike);
    if (\gold.queue_count > 2'd1) assert (queue1_alike);
    if (\gold.queue_count > 2'd2) assert (queue2_alike);
    if (\gold.state == 2'd2) assert (rows_alike);
  end

  // Each credit in use is one word in flight, queued or in the operand register
  always @* begin
    assert (\gold.credit_used <= 3'd4);
    assert (\gold.credit_used == {2'd0, \gold.flight1_valid } + {2'd0, \gold.flight2_valid }
                                + {1'd0, \gold.queue_count } + {2'd0, \gold.operand_valid });
    if (\gold.queue_count != 2'd0) assert (\gold.operand_valid );
  end

  // Same operands, same attribute products, in both copies
  always @* begin
    if (\gold.operand_u == \gate.operand_u && \gold.operand_aq == \gate.operand_aq )
      assume (\gold.au_product == \gate.au_product );
    if (\gold.operand_v == \gate.operand_v && \gold.operand_aq == \gate.operand_aq )
      assume (\gold.av_product == \gate.av_product );
  end
