  // Hold functional mode and start with both resets low; both clocks run freely
  always @* begin
    assume (!in_scan_en);
    assume (!in_test_mode);
    if ($initstate) begin
      assume (!in_rst_n);
      assume (!in_ring_rst_n);
    end
  end

  // Compare every port
  always @* begin
    assert (gold_ring_out_valid == gate_ring_out_valid);
    assert (gold_ring_out_data == gate_ring_out_data);
    assert (gold_live_matrix == gate_live_matrix);
    assert (gold_live_mesh == gate_live_mesh);
    assert (gold_live_du == gate_live_du);
    assert (gold_live_dv == gate_live_dv);
    assert (gold_tile_swap == gate_tile_swap);
    assert (gold_walk_start == gate_walk_start);
    assert (gold_line_ys == gate_line_ys);
    assert (gold_next_ys == gate_next_ys);
    assert (gold_line_width == gate_line_width);
    assert (gold_fill_half == gate_fill_half);
    assert (gold_fill_tag == gate_fill_tag);
    assert (gold_line_start == gate_line_start);
    assert (gold_sweep_start == gate_sweep_start);
    assert (gold_drain_start == gate_drain_start);
    assert (gold_drain_half == gate_drain_half);
    assert (gold_drain_tag == gate_drain_tag);
    assert (gold_drain_width == gate_drain_width);
    assert (gold_core_rst_n == gate_core_rst_n);
  end

  // Power up the registers that changed width with their common bits alike
  always @* if ($initstate) begin
    assume (\gold.ctrl.ys_line [20:3] == \gate.ctrl.ys_line );
    assume (\gold.ring.status_copy [47:8] == \gate.ring.status_copy );
    assume (\gold.ring.status_copy [2:0] == \gate.ring.status_sticky );
  end

  // Relate them in every cycle. Bits 7:3 of the core's word are 0 from its
  // first load on, and the ring node copies it only after a load.
  wire unloaded = \gold.ctrl.status_word [7:3] != 5'd0;

  always @* begin
    assert (\gold.ctrl.ys_line [20:3] == \gate.ctrl.ys_line );
    assert (\gold.ctrl.ys_line [2:0] == {3{\gold.ctrl.ys_line [3]}});
    assert (\gold.ring.status_copy [47:8] == \gate.ring.status_copy );
    assert (\gold.ring.status_copy [2:0] == \gate.ring.status_sticky );
    if (!$initstate) begin
      assert (\gold.ring.status_copy [7:3] == 5'd0);
      if (unloaded)
        assert (!\gold.ctrl.status_pending && !\gold.ring.core_sync.stage1 [0] && !\gold.ring.core_sync.stage2 [0]);
    end
  end
