  // Hold functional mode
  always @* begin
    assume (!in_test_mode);
    assume (!in_scan_en);
  end

  // Count ring_clk rising edges while ring_rst_n is low
  reg       first = 1'b1;
  reg       past_clock;
  reg       past_reset_n;
  reg [3:0] reset_edges;

  always @($global_clock) begin
    first <= 1'b0;
    past_clock <= in_ring_clk;
    past_reset_n <= in_ring_rst_n;
    if (in_ring_rst_n)
      reset_edges <= 4'd0;
    else if (in_ring_clk && !past_clock && reset_edges != 4'd15)
      reset_edges <= reset_edges + 4'd1;
  end

  // Toggle ring_clk every step, start in reset and release only after 8 rising edges
  always @* begin
    if (first) begin
      assume (!in_ring_rst_n);
    end else begin
      assume (in_ring_clk != past_clock);
      if (!past_reset_n && in_ring_rst_n)
        assume (reset_edges >= 4'd8);
    end
  end
