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
