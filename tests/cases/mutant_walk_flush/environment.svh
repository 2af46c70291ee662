  // Start in reset, out of scan shift
  always @* begin
    if ($initstate)
      assume (!in_rst_n);
    assume (!in_scan_en);
  end

  // The mutant stays in FLUSH where the original goes idle, and only once done is set
  always @* begin
    assert (\gold.state == \gate.state
            || (\gold.state == 2'd0 && \gate.state == 2'd3 && \gold.done && \gate.done ));
  end

  // Same operands, same products, in both copies. The case cuts the products to free values to
  // keep the multipliers out of the solver, which gave no answer on them in 30 minutes.
  always @* begin
    if (\gold.operand_u == \gate.operand_u && \gold.operand_aq == \gate.operand_aq )
      assume (\gold.au_product == \gate.au_product );
    if (\gold.operand_v == \gate.operand_v && \gold.operand_aq == \gate.operand_aq )
      assume (\gold.av_product == \gate.av_product );
    if (\gold.source_col == \gate.source_col && \gold.du == \gate.du )
      assume (\gold.u_product == \gate.u_product );
    if (\gold.source_row == \gate.source_row && \gold.dv == \gate.dv )
      assume (\gold.v_product == \gate.v_product );
    if (\gold.pair == \gate.pair && \gold.cols == \gate.cols )
      assume (\gold.pair_base == \gate.pair_base );
  end
