  // Start in reset
  always @* if ($initstate) assume (!in_rst_n);

  // Ends that meet make an empty span by themselves, in either copy
  always @* begin
    if (\gold.step [10] && \gold.same_x )
      assert ($signed({1'b0, \gold.span_xs }) > \gold.span_xe );
    if (\gate.step [10] && \gate.same_x )
      assert ($signed({1'b0, \gate.span_xs }) > \gate.span_xe );
  end

  // Same operands, same product, in both copies
  always @* begin
    if (\gold.multiplier0.a == \gate.multiplier0.a && \gold.multiplier0.b == \gate.multiplier0.b
        && \gold.multiplier0.c == \gate.multiplier0.c )
      assume (\gold.multiplier0.p == \gate.multiplier0.p );
    if (\gold.multiplier1.a == \gate.multiplier1.a && \gold.multiplier1.b == \gate.multiplier1.b
        && \gold.multiplier1.c == \gate.multiplier1.c )
      assume (\gold.multiplier1.p == \gate.multiplier1.p );
  end
