  // Hold functional mode, toggle clk every step and start in reset
  reg first = 1'b1;
  reg past_clock;

  always @($global_clock) begin
    first <= 1'b0;
    past_clock <= in_clk;
  end

  always @* begin
    assume (!in_scan_en);
    if (first) begin
      assume (!in_rst_n);
    end else begin
      assume (in_clk != past_clock);
    end
  end

  // Compare the ports, the tile word and row range only where the tile takes them
  always @* begin
    assert (gold_vtx_ready == gate_vtx_ready);
    assert (gold_back_complete == gate_back_complete);
    assert (gold_mesh_cut == gate_mesh_cut);
    assert (gold_wr_en == gate_wr_en);
    assert (gold_wr_addr == gate_wr_addr);
    assert (gold_wr_first == gate_wr_first);
    assert (gold_wr_last == gate_wr_last);
    assert (gold_mesh_cols_m1 == gate_mesh_cols_m1);
    assert (gold_mesh_rows_m1 == gate_mesh_rows_m1);
    assert (gold_mesh_du == gate_mesh_du);
    assert (gold_mesh_dv == gate_mesh_dv);
    assert (gold_row_range_we == gate_row_range_we);
    assert (gold_row_range_row == gate_row_range_row);
    if (gold_wr_en)
      assert (gold_wr_data == gate_wr_data);
    if (gold_row_range_we) begin
      assert (gold_row_ymin == gate_row_ymin);
      assert (gold_row_ymax == gate_row_ymax);
    end
  end

  // Relate the changed registers in every cycle. The row range holds the
  // row's vertices from the write of its column 0 on.
  wire [4:0] step = \gold.step ;
  wire       busy = \gold.busy ;
  wire       rested = !busy && step == 5'd19;

  always @* begin
    assert (busy ? step <= 5'd18 : (step == 5'd0 || step == 5'd19));
    assert (!busy || !\gold.ready );
    assert (!busy || (\gold.hold == \gold.vertex_last && \gold.in_mesh != \gold.vertex_last ));
    assert (busy || step != 5'd0 || !\gold.in_mesh );
    assert (!\gold.complete || (\gold.hold && !\gold.ready && !busy));
    if (\gold.vertex_col != 5'd0 || rested) begin
      assert (\gold.row_min [19:8] == \gate.row_min );
      assert (\gold.row_max [19:8] == \gate.row_max );
    end
    if (\gold.in_mesh ) begin
      assert (\gold.next_index == \gold.vertex_index + 9'd1);
      assert (\gold.next_col == (\gold.vertex_row_end ? 5'd0 : \gold.vertex_col + 5'd1));
      assert (\gold.next_row == (\gold.vertex_row_end ? \gold.vertex_row + 4'd1 : \gold.vertex_row ));
    end
    if (busy) begin
      assert (\gold.vx == {{3{\gate.vx [20]}}, \gate.vx });
      assert (\gold.vy == {{3{\gate.vy [20]}}, \gate.vy });
      assert (\gold.vz == {{3{\gate.vz [20]}}, \gate.vz });
    end
    if (busy && step >= 5'd1) begin
      assert (\gold.op_a == \gate.op_a );
      assert (\gold.op_b == \gate.op_b );
    end
    if (busy && step >= 5'd2)
      assert (\gold.product == \gate.product );
    if (busy && step >= 5'd3)
      assert (\gold.acc == \gate.acc );
    if (busy && step >= 5'd7) begin
      assert (\gold.mant == \gate.mant );
      assert (\gold.aq_shift == \gate.aq_shift );
    end
    if (busy && step >= 5'd9)
      assert (\gold.x_sum == \gate.x_sum );
    if (busy && step >= 5'd10)
      assert (\gold.seed == \gate.seed );
    if (busy && step >= 5'd12)
      assert (\gold.y_sum == \gate.y_sum );
    if (busy && step >= 5'd14)
      assert (\gold.aq == \gate.aq );
    if (busy && step >= 5'd17)
      assert (\gold.sx == \gate.sx );
    if ((busy && step >= 5'd18) || rested)
      assert (\gold.sy == \gate.sy );
  end

  // Same operands, same product, in both copies
  always @* begin
    if (\gold.op_a == \gate.op_a && \gold.op_b == \gate.op_b )
      assume (\gold.proof_cut0 == \gate.proof_cut0 );
  end
