  // Start in reset, then hold operation
  always @* begin
    if ($initstate)
      assume (!in_rst_n);
    assume (!in_scan_en);
  end

  // Same operands, same product, in both lanes
  always @* begin
    if (\gold.lane.multiplier0.a == \gate.lane.multiplier0.a && \gold.lane.multiplier0.b == \gate.lane.multiplier0.b
        && \gold.lane.multiplier0.c == \gate.lane.multiplier0.c )
      assume (\gold.lane.multiplier0.p == \gate.lane.multiplier0.p );
    if (\gold.lane.multiplier1.a == \gate.lane.multiplier1.a && \gold.lane.multiplier1.b == \gate.lane.multiplier1.b
        && \gold.lane.multiplier1.c == \gate.lane.multiplier1.c )
      assume (\gold.lane.multiplier1.p == \gate.lane.multiplier1.p );
  end

  // At most one setup step at a time
  always @* assert ((\gold.lane.step & (\gold.lane.step - 16'd1)) == 16'd0);

  // Edge heights and the span width, where the setup reads them
  always @* begin
    if (\gold.lane.step [2])
      assert (\gold.lane.height_a == \gate.lane.height_a [19:0]);
    if (\gold.lane.step [3])
      assert (\gold.lane.height_b == \gate.lane.height_b [19:0]);
    if (\gold.lane.step [10])
      assert (\gold.lane.height_a == \gate.lane.span_width [19:0]);
  end

  // The y entries and vertex 2's x and u until step 13, then the gradient work parked in them
  always @* begin
    assert (\gate.lane.vertex2_y == \gold.lane.vertex_y[2] );
    if (|\gold.lane.step [14:1]) begin
      assert (\gate.lane.vertex0_y == \gold.lane.vertex_y[0] );
      assert (\gate.lane.vertex1_y == \gold.lane.vertex_y[1] );
    end
    if (\gold.lane.step [15] || \gold.lane.step [16])
      assert ({\gate.lane.vertex1_y , \gate.lane.vertex0_y } == \gold.lane.gradient_q );
    if (|\gold.lane.step [13:1]) begin
      assert (\gate.lane.vertex2_x == \gold.lane.vertex2_x );
      assert (\gate.lane.vertex2_u == \gold.lane.vertex2_u );
    end
    if (\gold.lane.step [14] || \gold.lane.step [15])
      assert ({\gate.lane.vertex2_x , \gate.lane.vertex2_u } == {{2{\gold.lane.gradient_hold [43]}}, \gold.lane.gradient_hold });
    if (\gold.lane.step [16]) begin
      assert ({\gate.lane.vertex2_x , \gate.lane.vertex2_u } == {{6{\gold.lane.gradient_u [39]}}, \gold.lane.gradient_u });
      assert (\gold.lane.gradient_hold == \gold.lane.product_hold );
    end
  end

  // The slot's valid bits agree with its stepping flag, as the gates assume, and the gradients
  // in the span register and the stepping slot agree wherever they are valid
  always @* begin
    assert (\gold.lane.stepping == (\gold.lane.acc_valid || \gold.lane.out_valid ));
    if (\gold.lane.out_valid )
      assert (\gold.lane.out_last == !\gold.lane.acc_valid );
    if (\gold.lane.ready_valid ) begin
      assert (\gate.lane.ready_gradient_q == \gold.lane.ready_gradient_q );
      assert (\gate.lane.ready_gradient_u == \gold.lane.ready_gradient_u );
      assert (\gate.lane.ready_gradient_v == \gold.lane.ready_gradient_v );
    end
    if (\gold.lane.stepping ) begin
      assert (\gate.lane.step_q == \gold.lane.step_q );
      assert (\gate.lane.step_u == \gold.lane.step_u );
      assert (\gate.lane.step_v == \gold.lane.step_v );
    end
  end

  // A reset loads the edge choice from whatever the y entries hold, and step 1 loads it again
  always @* begin
    if (|\gold.lane.step [16:2]) begin
      assert (\gate.lane.a_end_a == \gold.lane.a_end_a );
      assert (\gate.lane.b_end_a == \gold.lane.b_end_a );
      assert (\gate.lane.a_end_b == \gold.lane.a_end_b );
      assert (\gate.lane.b_end_b == \gold.lane.b_end_b );
      assert (\gate.lane.degenerate == \gold.lane.degenerate );
    end
  end

  // The older lane's output word and accumulator stage against accumulators that hold the
  // fragment on offer
  wire \last_offered = (\gold.lane.span_cur == \gold.lane.span_last );
  always @* begin
    assert (\gold.lane.acc_valid == (\gold.lane.stepping && !(\gold.lane.out_valid && \last_offered )));
    if (\gold.lane.out_valid ) begin
      assert (\gold.lane.out_last == \last_offered );
      assert (\gold.lane.out_data == \gate.lane.frag_data );
    end
    if (\gold.lane.acc_valid ) begin
      assert (\gold.lane.acc_x == \gold.lane.span_cur + {10'd0, \gold.lane.out_valid });
      assert (\gold.lane.acc_last == (\gold.lane.acc_x == \gold.lane.span_last ));
      if (\gold.lane.out_valid ) begin
        assert (\gold.lane.acc_q == \gate.lane.acc_q + \gate.lane.step_q );
        assert (\gold.lane.acc_u == \gate.lane.acc_u + \gate.lane.step_u );
        assert (\gold.lane.acc_v == \gate.lane.acc_v + \gate.lane.step_v );
      end else begin
        assert (\gold.lane.acc_q == \gate.lane.acc_q );
        assert (\gold.lane.acc_u == \gate.lane.acc_u );
        assert (\gold.lane.acc_v == \gate.lane.acc_v );
      end
    end
  end
