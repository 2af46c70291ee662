// Back-face cull testbench

`timescale 1ns/1ps

module trial_tb;

  localparam real CLK_PERIOD_NS = 9.708;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int PIXELS = 1920;
  localparam int LINES = 2;
  localparam int COLUMNS = 32;
  localparam int ROWS = 16;

  localparam logic [7:0] REG_DU = 8'h19;
  localparam logic [7:0] REG_DV = 8'h1A;
  localparam logic [7:0] REG_WIDTH = 8'h1D;
  localparam logic [7:0] REG_CONTROL = 8'h1E;

  // WIDTH of 1,920 pixels, with and without CULL
  localparam logic [15:0] WIDTH_PLAIN = 16'h0780;
  localparam logic [15:0] WIDTH_CULL = 16'h8780;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        vtx_valid = 1'b0;
  wire         vtx_ready;
  logic [63:0] vtx_data = 64'd0;
  wire         adr_valid;
  logic        adr_ready = 1'b1;
  wire  [32:0] adr_data;
  logic        strb_field = 1'b0;
  logic        strb_line = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'd0;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  wire  [7:0]  scan_out;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  wae dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .vtx_valid      (vtx_valid),
    .vtx_ready      (vtx_ready),
    .vtx_data       (vtx_data),
    .adr_valid      (adr_valid),
    .adr_ready      (adr_ready),
    .adr_data       (adr_data),
    .strb_field     (strb_field),
    .strb_line      (strb_line),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("  pass: %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // Count accepted vertices and collect the address stream
  int vertices_taken = 0;
  logic [32:0] stream [$];

  always @(posedge clk) begin
    if (vtx_valid && vtx_ready === 1'b1)
      vertices_taken++;
    if (adr_valid === 1'b1 && adr_ready)
      stream.push_back(adr_data);
  end

  // Stop a run that hangs
  initial begin
    #(20_000_000);
    $display("FAIL watchdog: the run did not finish in 20 ms");
    $display("trial: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // Send one ring frame and return the words that come back
  task automatic ring_frame(input bit write, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] header_back, output logic [15:0] data_back);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write, 1'b0, 4'd0, 2'b00, address};
    @(negedge ring_clk);
    header_back = ring_out_valid === 1'b1 ? ring_out_data : 16'hxxxx;
    ring_in_data = data;
    @(negedge ring_clk);
    data_back = ring_out_valid === 1'b1 ? ring_out_data : 16'hxxxx;
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
    @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] header_back;
    logic [15:0] data_back;
    ring_frame(1'b1, address, data, header_back, data_back);
    if (header_back !== {1'b1, 1'b0, 4'hF, 2'b00, address}) begin
      failed++;
      $display("FAIL write of %04h to %02h came back with header %04h", data, address, header_back);
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [15:0] header_back;
    ring_frame(1'b0, address, 16'd0, header_back, value);
  endtask

  // Stage the identity with M22 set, DU and DV set, and WIDTH as given
  task automatic stage_set(input logic [15:0] width);
    for (int address = 0; address < 24; address++) begin
      // M00, M11 and M23 are 1.0, held in their _HI registers, and M22 is 2^-12
      ring_write(8'(address), (address == 1 || address == 11 || address == 23) ? 16'h0001
                              : (address == 20) ? 16'h1000 : 16'h0000);
    end
    ring_write(8'h18, 16'h0F1F);
    ring_write(REG_DU, 16'h0100);
    ring_write(REG_DV, 16'h0080);
    ring_write(8'h1B, 16'h0000);
    ring_write(8'h1C, 16'h0010);
    ring_write(REG_WIDTH, width);
  endtask

  task automatic expect_width(input logic [15:0] value, input string when);
    logic [15:0] back;
    ring_read(REG_WIDTH, back);
    check(back === value, $sformatf("WIDTH reads %04h %s, expected %04h", back, when, value));
  endtask

  task automatic commit_request();
    ring_write(REG_CONTROL, 16'h0001);
  endtask

  // Wait until the ring side sees the commit applied
  task automatic commit_wait();
    logic [15:0] value;
    for (int poll = 0; poll < 400; poll++) begin
      ring_read(REG_CONTROL, value);
      if (value === 16'h0000) begin
        passed++;
        return;
      end
    end
    failed++;
    $display("FAIL the commit is still pending after 400 reads of CONTROL");
  endtask

  // Send a folded mesh: columns 0 to 16 run right from x = 100, columns 17 to 31 run
  // back to x = 0, so the two parts wind in opposite senses and overlap from x = 100 to 900.
  // Columns 17 to 23 of the folded part lie at z = -64, which M22 brings nearer than the
  // unfolded part, and columns 24 to 31 at z = 64, further away.
  task automatic send_mesh();
    logic signed [20:0] x;
    logic signed [20:0] y;
    logic signed [20:0] z;
    int count;
    count = 0;
    @(negedge clk);
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        x = (column <= 16) ? 21'((100 + 50 * column) * 256) : 21'((900 - 60 * (column - 16)) * 256);
        y = 21'((16 * row - 8) * 256);
        z = (column <= 16) ? 21'd0 : (column <= 23) ? 21'(-64 * 256) : 21'(64 * 256);
        vtx_valid = 1'b1;
        vtx_data = {row == 0 && column == 0, x, y, z};
        count = vertices_taken + 1;
        while (vertices_taken < count)
          @(negedge clk);
      end
    end
    vtx_valid = 1'b0;

    // let the transform write the last vertex before the field strobe asks for the swap
    repeat (200) @(posedge clk);
  endtask

  task automatic strobe(input bit field);
    @(negedge clk);
    if (field)
      strb_field = 1'b1;
    else
      strb_line = 1'b1;
    @(negedge clk);
    strb_field = 1'b0;
    strb_line = 1'b0;
  endtask

  // Run a field of two lines at y = 0 and 1 and return its address words
  task automatic run_field(output logic [32:0] words [$], input bit with_commit);
    stream.delete();
    strobe(1'b1);
    repeat (4300) @(posedge clk);
    if (with_commit)
      commit_wait();
    for (int line = 0; line < LINES; line++) begin
      strobe(1'b0);
      repeat (3100) @(posedge clk);
    end
    for (int wait_cycles = 0; wait_cycles < 20000 && stream.size() < LINES * PIXELS; wait_cycles++)
      @(posedge clk);
    repeat (50) @(posedge clk);
    check(stream.size() == LINES * PIXELS,
          $sformatf("%0d address words for %0d lines", stream.size(), LINES));
    words = stream;
  endtask

  function automatic int count_back(input logic [32:0] words [$]);
    int total;
    total = 0;
    foreach (words[index])
      if (words[index][32] && words[index][31])
        total++;
    return total;
  endfunction

  function automatic int count_front(input logic [32:0] words [$]);
    int total;
    total = 0;
    foreach (words[index])
      if (words[index][32] && !words[index][31])
        total++;
    return total;
  endfunction

  task automatic core_reset();
    @(negedge ring_clk);
    rst_n = 1'b0;
    repeat (10) @(negedge ring_clk);
    rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
  endtask

  logic [32:0] plain [$];
  logic [32:0] culled [$];
  logic [32:0] plain_again [$];
  logic [32:0] after_reset [$];

  initial begin : script
    int back_words;
    int front_words;
    int kept;
    int hidden;
    int revealed;
    int wrong;
    int changed;

    // Reset both domains
    repeat (10) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    $display("trial: reset done");

    // Apply the staged set first, since the mesh takes DU and DV at its first vertex
    $display("trial: staging the live set with CULL = 0");
    stage_set(WIDTH_PLAIN);
    expect_width(WIDTH_PLAIN, "after a write of 0780");
    commit_request();
    strobe(1'b1);
    repeat (4300) @(posedge clk);
    commit_wait();
    send_mesh();

    // Field 1: CULL committed as 0
    $display("trial: field with CULL = 0");
    run_field(plain, 1'b0);
    back_words = count_back(plain);
    front_words = count_front(plain);
    $display("trial: %0d back-face words, %0d front-face words", back_words, front_words);
    check(back_words >= 100 && front_words >= 100, "the folded mesh shows both faces");

    // Field 2: CULL staged and committed as 1, reads back from the staging copy
    $display("trial: field with CULL = 1");
    ring_write(REG_WIDTH, WIDTH_CULL);
    expect_width(WIDTH_CULL, "after a write of 8780");
    commit_request();
    run_field(culled, 1'b1);
    expect_width(WIDTH_CULL, "after the commit");
    kept = 0;
    hidden = 0;
    revealed = 0;
    wrong = 0;
    changed = 0;
    for (int index = 0; index < plain.size() && index < culled.size(); index++) begin
      if (culled[index] !== plain[index])
        changed++;
      if (plain[index][32] && !plain[index][31]) begin
        // a front face that was nearest stays nearest
        if (culled[index] === plain[index])
          kept++;
        else
          wrong++;
      end else if (!plain[index][32]) begin
        if (culled[index] !== 33'd0)
          wrong++;
      end else if (culled[index] === 33'd0) begin
        hidden++;
      end else if (culled[index][32] && !culled[index][31]) begin
        revealed++;
      end else begin
        wrong++;
      end
    end
    $display("trial: %0d front words kept, %0d back words now uncovered, %0d now showing the front face, %0d wrong",
             kept, hidden, revealed, wrong);
    check(count_back(culled) == 0, $sformatf("%0d back-face words with CULL = 1", count_back(culled)));
    check(wrong == 0, $sformatf("%0d words differ other than by dropping back faces", wrong));
    check(kept == front_words, $sformatf("%0d of %0d front-face words unchanged", kept, front_words));
    check(changed == back_words && hidden + revealed == back_words,
          $sformatf("%0d words changed, all %0d back-face words", changed, back_words));
    check(hidden >= 100 && revealed >= 100, "culling both uncovers pixels and shows the faces behind");

    // Field 3: CULL back to 0 gives the first field's stream again
    $display("trial: field with CULL = 0 again");
    ring_write(REG_WIDTH, WIDTH_PLAIN);
    expect_width(WIDTH_PLAIN, "after a write of 0780");
    commit_request();
    run_field(plain_again, 1'b1);
    check(plain_again == plain, "the stream with CULL = 0 again equals the first field's");

    // Core reset with CULL live: staging keeps 1, the live copy returns to 0
    $display("trial: core reset with CULL = 1 live");
    ring_write(REG_WIDTH, WIDTH_CULL);
    commit_request();
    strobe(1'b1);
    repeat (4300) @(posedge clk);
    commit_wait();
    core_reset();
    expect_width(WIDTH_CULL, "after the core reset");
    send_mesh();
    run_field(after_reset, 1'b0);
    wrong = 0;
    for (int index = 0; index < plain.size() && index < after_reset.size(); index++) begin
      // The default set has DU, DV and M22 at 0, so only coverage compares, and u and v are 0
      if (after_reset[index][32] !== plain[index][32] || after_reset[index][30:0] !== 31'd0)
        wrong++;
    end
    check(count_back(after_reset) >= 100,
          $sformatf("after the core reset %0d back-face words, so CULL is 0", count_back(after_reset)));
    check(wrong == 0, $sformatf("after the core reset %0d words off the first field's coverage", wrong));

    $display("trial: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
