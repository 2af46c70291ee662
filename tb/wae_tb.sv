// Mealworm-WAE testbench

`timescale 1ns / 1ps

module wae_tb;

  // Set sizes and limits
  localparam int SCRIPT_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 1048576;
  localparam int MESH_DEPTH = 8192;
  localparam int LINE_QUEUE_DEPTH = 4096;
  localparam int LINE_LIMIT = 3052;
  localparam int QUIET_CYCLES = 6000;
  localparam int END_TIMEOUT = 50000;
  localparam int MISMATCH_PRINTS = 8;
  localparam int ERROR_PRINTS = 40;
  localparam int DEFAULT_WIDTH = 1920;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 13.7;
  localparam real RESET_MIN_NS = 320.0;

  // Name the script opcodes
  localparam logic [7:0] OP_RING_WRITE = 8'h01;
  localparam logic [7:0] OP_RING_WRITE_REFUSED = 8'h02;
  localparam logic [7:0] OP_RING_READ = 8'h03;
  localparam logic [7:0] OP_MESH = 8'h04;
  localparam logic [7:0] OP_MESH_WAIT = 8'h05;
  localparam logic [7:0] OP_FIELD = 8'h06;
  localparam logic [7:0] OP_LINE = 8'h07;
  localparam logic [7:0] OP_WAIT = 8'h08;
  localparam logic [7:0] OP_CORE_RESET = 8'h09;
  localparam logic [7:0] OP_RING_RESET = 8'h0A;
  localparam logic [7:0] OP_DRAIN = 8'h0B;
  localparam logic [7:0] OP_ADR_READY = 8'h0C;
  localparam logic [7:0] OP_FIGURE_LINES = 8'h0D;
  localparam logic [7:0] OP_COMMIT_WAIT = 8'h0E;
  localparam logic [7:0] OP_END = 8'hFF;

  // Name the reset sweep steps
  localparam logic [7:0] OP_SWEEP_COMMIT = 8'h10;
  localparam logic [7:0] OP_SWEEP_STATUS = 8'h11;
  localparam logic [7:0] OP_COMMIT_OUTCOME = 8'h12;

  // Name the line time steps
  localparam logic [7:0] OP_LINE_RANGE = 8'h18;
  localparam logic [7:0] OP_LAST_RANGE = 8'h19;

  // Name the registers used
  localparam logic [7:0] REG_WIDTH = 8'h1D;
  localparam logic [7:0] REG_CONTROL = 8'h1E;
  localparam logic [7:0] REG_LINE_MAX = 8'h20;
  localparam logic [7:0] REG_LINE_LAST = 8'h21;
  localparam logic [7:0] REG_STATUS_SWEEP = 8'h1F;

  // Drive both clocks
  real clk_period_ns = 9.708;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  longint clk_cycle = 0;
  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // Declare the ports
  logic rst_n = 1'b1;
  logic vtx_valid = 1'b0;
  wire vtx_ready;
  logic [63:0] vtx_data = 64'd0;
  wire adr_valid;
  logic adr_ready = 1'b1;
  wire [32:0] adr_data;
  logic strb_field = 1'b0;
  logic strb_line = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'd0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  wae dut (
    .clk(clk),
    .rst_n(rst_n),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_data(vtx_data),
    .adr_valid(adr_valid),
    .adr_ready(adr_ready),
    .adr_data(adr_data),
    .strb_field(strb_field),
    .strb_line(strb_line),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Keep the run state
  string test_name = "";
  string case_dir = "";
  int error_count = 0;
  bit run_finished = 1'b0;
  int step_index = 0;
  logic [7:0] step_opcode = 8'h00;
  longint cycle_budget = 0;

  function automatic string time_text();
    return $sformatf("%0.3f us", $realtime / 1000.0);
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= ERROR_PRINTS)
      $display("ERROR at %s: %s", time_text(), message);
    else if (error_count == ERROR_PRINTS + 1)
      $display("ERROR at %s: further errors are counted, not printed", time_text());
  endfunction

  function automatic string opcode_name(logic [7:0] opcode);
    case (opcode)
      OP_RING_WRITE: return "RING_WRITE";
      OP_RING_WRITE_REFUSED: return "RING_WRITE_REFUSED";
      OP_RING_READ: return "RING_READ";
      OP_MESH: return "MESH";
      OP_MESH_WAIT: return "MESH_WAIT";
      OP_FIELD: return "FIELD";
      OP_LINE: return "LINE";
      OP_WAIT: return "WAIT";
      OP_CORE_RESET: return "CORE_RESET";
      OP_RING_RESET: return "RING_RESET";
      OP_DRAIN: return "DRAIN";
      OP_ADR_READY: return "ADR_READY";
      OP_FIGURE_LINES: return "FIGURE_LINES";
      OP_COMMIT_WAIT: return "COMMIT_WAIT";
      OP_END: return "END";
      OP_SWEEP_COMMIT: return "SWEEP_COMMIT";
      OP_SWEEP_STATUS: return "SWEEP_STATUS";
      OP_COMMIT_OUTCOME: return "COMMIT_OUTCOME";
      OP_LINE_RANGE: return "LINE_RANGE";
      OP_LAST_RANGE: return "LAST_RANGE";
      default: return $sformatf("opcode %02h", opcode);
    endcase
  endfunction

  // Track the core reset
  bit core_reset_seen = 1'b0;
  int core_high_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
      core_high_edges <= 0;
    end else if (core_high_edges < 1000) begin
      core_high_edges <= core_high_edges + 1;
    end
  end

  // Track the ring reset
  bit ring_reset_seen = 1'b0;
  int ring_high_edges = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_seen <= 1'b1;
      ring_high_edges <= 0;
    end else if (ring_high_edges < 1000) begin
      ring_high_edges <= ring_high_edges + 1;
    end
  end

  // Check the core ports
  bit adr_was_waiting = 1'b0;
  logic [32:0] adr_waiting_data = 33'd0;

  always @(posedge clk) begin
    if (core_reset_seen) begin
      if ($isunknown(vtx_ready))
        report_error("vtx_ready is unknown");
      if ($isunknown(adr_valid))
        report_error("adr_valid is unknown");
      else if (adr_valid && $isunknown(adr_data))
        report_error($sformatf("adr_data %h is unknown while adr_valid is high", adr_data));

      // The first edge after the release still sees the core in reset, behind its synchroniser.
      if ((!rst_n || core_high_edges == 0) && (vtx_ready === 1'b1 || adr_valid === 1'b1))
        report_error($sformatf("vtx_ready %b, adr_valid %b while the core is in reset",
                               vtx_ready, adr_valid));

      if (adr_was_waiting && rst_n) begin
        if (adr_valid !== 1'b1)
          report_error("adr_valid fell while adr_ready was low");
        else if (adr_data !== adr_waiting_data)
          report_error($sformatf("adr_data changed from %h to %h while adr_ready was low",
                                 adr_waiting_data, adr_data));
      end
    end
    adr_was_waiting <= core_reset_seen && rst_n && adr_valid === 1'b1 && !adr_ready;
    adr_waiting_data <= adr_data;
  end

  // Check the ring port
  longint ring_edges = 0;
  longint ring_window_start = -10;

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
    if (ring_reset_seen) begin
      if ($isunknown(ring_out_valid))
        report_error("ring_out_valid is unknown");
      else if (ring_out_valid && $isunknown(ring_out_data))
        report_error($sformatf("ring_out_data %h is unknown while ring_out_valid is high",
                               ring_out_data));

      if ((!ring_rst_n || ring_high_edges == 0) && ring_out_valid === 1'b1)
        report_error("ring_out_valid is high while the ring side is in reset");
      else if (ring_out_valid === 1'b1
               && (ring_edges < ring_window_start || ring_edges > ring_window_start + 1))
        report_error($sformatf("ring word %h returned outside a frame", ring_out_data));
    end
  end

  // Drive adr_ready by mode
  int adr_mode = 0;

  always @(posedge clk) begin
    case (adr_mode)
      1: adr_ready <= $urandom_range(0, 99) < 60;
      2: adr_ready <= 1'b0;
      default: adr_ready <= 1'b1;
    endcase
  end

  // Shadow WIDTH for line numbers
  int width_staged = DEFAULT_WIDTH;
  int width_pending = DEFAULT_WIDTH;
  int width_live = DEFAULT_WIDTH;
  bit commit_pending = 1'b0;
  int field_number = 0;
  int line_in_field = 0;

  int line_queue_field [0:LINE_QUEUE_DEPTH-1];
  int line_queue_line [0:LINE_QUEUE_DEPTH-1];
  int line_queue_width [0:LINE_QUEUE_DEPTH-1];
  int line_queue_head = 0;
  int line_queue_tail = 0;

  function automatic void push_line();
    line_queue_field[line_queue_tail % LINE_QUEUE_DEPTH] = field_number;
    line_queue_line[line_queue_tail % LINE_QUEUE_DEPTH] = line_in_field;
    line_queue_width[line_queue_tail % LINE_QUEUE_DEPTH] = width_live;
    line_queue_tail++;
    line_in_field++;
  endfunction

  // Compare the address stream
  logic [40:0] expect_mem [0:EXPECT_DEPTH-1];
  int expect_count = 0;
  int expect_words = 0;
  int expect_markers = 0;
  int expect_pos = 0;
  int block_start = 0;
  int block_end = -1;
  bit block_used = 1'b0;
  longint words_received = 0;
  int mismatch_count = 0;
  int extra_count = 0;
  int matched_words = 0;
  int cut_words = 0;
  int quiet_count = 0;
  int lines_since_quiet = 0;
  int lines_since_drain = 0;
  bit stream_drained = 1'b0;
  bit core_was_high = 1'b0;

  int current_field = 0;
  int current_line = -1;
  int current_width = DEFAULT_WIDTH;
  int line_left = 0;

  function automatic void start_line();
    if (line_queue_head < line_queue_tail) begin
      current_field = line_queue_field[line_queue_head % LINE_QUEUE_DEPTH];
      current_line = line_queue_line[line_queue_head % LINE_QUEUE_DEPTH];
      current_width = line_queue_width[line_queue_head % LINE_QUEUE_DEPTH];
      line_queue_head++;
    end else begin
      current_line++;
    end
    line_left = current_width;
  endfunction

  function automatic void take_word(logic [32:0] word);
    logic [32:0] expected;
    int pixel;

    if (line_left == 0)
      start_line();
    pixel = current_width - line_left;
    line_left--;
    words_received++;

    // Enter a cut block
    while (block_end < 0 && expect_pos < expect_count && expect_mem[expect_pos][39]) begin
      if (expect_mem[expect_pos][15:0] != 0) begin
        block_start = expect_pos + 1;
        block_end = block_start + int'(expect_mem[expect_pos][15:0]);
        block_used = 1'b1;
      end
      expect_pos++;
    end

    if (expect_pos >= expect_count) begin
      extra_count++;
      if (extra_count <= MISMATCH_PRINTS)
        report_error($sformatf("extra word %0d after the expected stream: field %0d line %0d pixel %0d got %h",
                               words_received, current_field, current_line, pixel, word));
      return;
    end

    expected = expect_mem[expect_pos][32:0];
    if (word !== expected) begin
      mismatch_count++;
      if (mismatch_count <= MISMATCH_PRINTS)
        report_error($sformatf("mismatch at expect.hex:%0d, field %0d line %0d pixel %0d: expected %h got %h",
                               expect_pos + 1, current_field, current_line, pixel, expected, word));
      else if (mismatch_count == MISMATCH_PRINTS + 1)
        $display("ERROR at %s: further mismatches are counted, not printed", time_text());
    end else begin
      matched_words++;
    end
    expect_pos++;

    if (block_end >= 0 && expect_pos >= block_end)
      block_end = -1;
  endfunction

  // A core reset ends the cut block that the comparator stands in. If it has not entered one
  // since the last reset, a marker at its read position belongs to this reset only when a line
  // strobe came after the last DRAIN and after the stream was last quiet. Lines queued behind
  // the reset are lost.
  function automatic void cut_at_reset();
    int length;
    if (block_end >= 0) begin
      $display("  %s  core reset cuts a block after %0d of its %0d words", time_text(),
               expect_pos - block_start, block_end - block_start);
      cut_words += block_end - expect_pos;
      expect_pos = block_end;
      block_end = -1;
    end else if (!block_used && lines_since_quiet > 0 && lines_since_drain > 0
                 && expect_pos < expect_count
                 && expect_mem[expect_pos][39]) begin
      length = int'(expect_mem[expect_pos][15:0]);
      $display("  %s  core reset cuts a block before the first of its %0d words", time_text(),
               length);
      cut_words += length;
      expect_pos = expect_pos + 1 + length;
    end
    block_used = 1'b0;
    lines_since_quiet = 0;
    lines_since_drain = 0;
    line_queue_head = line_queue_tail;
    line_left = 0;
  endfunction

  always @(posedge clk) begin
    if (stream_drained && rst_n && adr_valid === 1'b1) begin
      report_error($sformatf("address word %h offered after a DRAIN and before a line strobe",
                             adr_data));
      stream_drained = 1'b0;
    end
    if (core_reset_seen && rst_n && adr_valid === 1'b1 && adr_ready)
      take_word(adr_data);
    if (!rst_n && core_was_high)
      cut_at_reset();
    core_was_high = rst_n;

    if (quiet_count >= QUIET_CYCLES)
      lines_since_quiet = 0;
    if (!rst_n || adr_valid === 1'b1 || strb_line || strb_field)
      quiet_count <= 0;
    else if (quiet_count < QUIET_CYCLES)
      quiet_count <= quiet_count + 1;
  end

  function automatic bit stream_complete();
    int position;
    position = expect_pos;
    while (position < expect_count && expect_mem[position][39] && expect_mem[position][15:0] == 0)
      position++;
    return block_end < 0 && position >= expect_count;
  endfunction

  // Send meshes
  logic [64:0] mesh_mem [0:MESH_DEPTH-1];
  int mesh_length = 0;
  int mesh_accepted = 0;
  int vertex_gap = 0;

  always @(posedge clk) begin
    if (vtx_valid && vtx_ready === 1'b1) begin
      mesh_accepted++;
      if (adr_mode == 1 && $urandom_range(0, 99) < 40)
        vertex_gap = $urandom_range(1, 6);
    end

    // Hold the word while vtx_ready is low
    if (vtx_valid && vtx_ready !== 1'b1) begin
      vtx_valid <= 1'b1;
    end else if (mesh_accepted < mesh_length && vertex_gap == 0) begin
      vtx_valid <= 1'b1;
      vtx_data <= mesh_mem[mesh_accepted][63:0];
    end else begin
      if (vertex_gap > 0)
        vertex_gap--;
      vtx_valid <= 1'b0;
      vtx_data <= {$urandom, $urandom};
    end
  end

  // Pulse a strobe
  // Every task drives and samples on the falling edge, half a cycle away from the edge that the
  // design uses, so that no simulator's ordering within a time step can move a result.
  task automatic pulse_strobe(input bit field);
    @(negedge clk);
    if (field)
      strb_field = 1'b1;
    else
      strb_line = 1'b1;
    @(negedge clk);
    strb_field = 1'b0;
    strb_line = 1'b0;
  endtask

  // Pulse the resets
  // Each reset asserts and releases at a random phase of its clock.
  task automatic core_reset_pulse(input longint cycles);
    real low_ns;
    low_ns = cycles * clk_period_ns;
    if (low_ns < RESET_MIN_NS)
      low_ns = RESET_MIN_NS;
    @(posedge clk);
    #(clk_period_ns * $urandom_range(20, 80) / 100.0);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;

    // The next step acts in the first cycle after the synchronised release
    repeat (2) @(posedge clk);
  endtask

  task automatic ring_reset_pulse(input longint cycles);
    real low_ns;
    low_ns = cycles * RING_PERIOD_NS;
    if (low_ns < RESET_MIN_NS)
      low_ns = RESET_MIN_NS;
    @(posedge ring_clk);
    #(RING_PERIOD_NS * $urandom_range(20, 80) / 100.0);
    ring_rst_n = 1'b0;
    #(low_ns);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic reset_pulses(input bit core, input longint core_cycles,
                              input bit ring, input longint ring_cycles);
    fork
      if (core) core_reset_pulse(core_cycles);
      if (ring) ring_reset_pulse(ring_cycles);
    join
    if (core) begin
      width_live = DEFAULT_WIDTH;
      commit_pending = 1'b0;
      line_in_field = 0;
    end
    if (ring)
      commit_pending = 1'b0;
  endtask

  // Send a ring frame
  task automatic ring_frame(input bit write, input logic [7:0] address, input logic [15:0] data,
                            output bit header_seen, output logic [15:0] header_back,
                            output bit data_seen, output logic [15:0] data_back);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write, 1'b0, 4'd0, 2'b00, address};
    @(negedge ring_clk);
    header_seen = ring_out_valid === 1'b1;
    header_back = ring_out_data;
    ring_in_data = data;

    // The returned header and data word are due at the next two rising edges
    ring_window_start = ring_edges;
    @(negedge ring_clk);
    data_seen = ring_out_valid === 1'b1;
    data_back = ring_out_data;
    ring_in_valid = 1'b0;
    ring_in_data = 16'($urandom);
    repeat ($urandom_range(0, 2)) @(negedge ring_clk);
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             input bit expect_refused, output logic [15:0] value);
    bit header_seen;
    bit data_seen;
    logic [15:0] header_back;
    logic [15:0] expected_header;

    ring_frame(write, address, data, header_seen, header_back, data_seen, value);
    expected_header = {write, expect_refused, 4'hF, 2'b00, address};

    if (!header_seen)
      report_error($sformatf("no header returned for the frame to %02h", address));
    else if (write && header_back[14] != expect_refused)
      report_error($sformatf("write of %04h to %02h %s", data, address,
                             expect_refused ? "was not refused" : "was refused"));
    else if (header_back !== expected_header)
      report_error($sformatf("returned header %04h for the frame to %02h, expected %04h",
                             header_back, address, expected_header));

    if (!data_seen)
      report_error($sformatf("no data word returned for the frame to %02h", address));
    else if (write && value !== data)
      report_error($sformatf("write data %04h to %02h returned as %04h", data, address, value));

    // Shadow WIDTH and commits
    if (write && !expect_refused && header_seen && !header_back[14]) begin
      if (address == REG_WIDTH)
        width_staged = data[11:2] == 0 ? 2048 : 4 * int'(data[11:2]);
      if (address == REG_CONTROL && data[0]) begin
        commit_pending = 1'b1;
        width_pending = width_staged;
      end
    end
  endtask

  // Reset sweep
  // A sweep step sends one frame and, from the edge that takes its header, counts offset
  // cycles of clk or ring_clk, then asserts its resets at a random phase of that cycle for
  // exactly the minimum length.
  realtime sweep_assert_ns = 0.0;
  realtime sweep_launch_ns = 0.0;
  realtime sweep_header_check_ns = 0.0;
  realtime sweep_data_check_ns = 0.0;
  int sweep_applied = 0;
  int sweep_cancelled = 0;
  int sweep_steps = 0;
  int sweep_cut_frames = 0;

  task automatic sweep_reset(input bit core, input bit ring, input bit ring_unit, input int offset);
    int phase;
    @(posedge ring_clk);
    if (ring_unit) begin
      repeat (offset) @(posedge ring_clk);
      // Keep clear of the falling edge, where the frame is sampled
      phase = $urandom_range(20, 69);
      if (phase >= 45)
        phase += 10;
      #(RING_PERIOD_NS * phase / 100.0);
    end else begin
      repeat (offset) @(posedge clk);
      #(clk_period_ns * $urandom_range(20, 80) / 100.0);
    end
    sweep_assert_ns = $realtime;
    if (core)
      rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    fork
      if (core) repeat (2) @(posedge clk);
      if (ring) repeat (2) @(posedge ring_clk);
    join
  endtask

  // Pulse the field strobe a fixed number of clk cycles after the launch edge
  task automatic sweep_field(input int field_delay);
    @(posedge ring_clk);
    @(posedge ring_clk);
    repeat (field_delay) @(posedge clk);
    @(negedge clk);
    strb_field = 1'b1;
    @(negedge clk);
    strb_field = 1'b0;
  endtask

  // Start on a falling ring_clk edge
  task automatic sweep_frame(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output bit header_seen, output logic [15:0] header_back,
                             output bit data_seen, output logic [15:0] data_back);
    ring_in_valid = 1'b1;
    ring_in_data = {write, 1'b0, 4'd0, 2'b00, address};
    @(posedge ring_clk);
    @(negedge ring_clk);
    sweep_header_check_ns = $realtime;
    header_seen = ring_out_valid === 1'b1;
    header_back = ring_out_data;
    ring_in_data = data;
    ring_window_start = ring_edges;
    @(posedge ring_clk);
    sweep_launch_ns = $realtime;
    @(negedge ring_clk);
    sweep_data_check_ns = $realtime;
    data_seen = ring_out_valid === 1'b1;
    data_back = ring_out_data;
    ring_in_valid = 1'b0;
    ring_in_data = 16'($urandom);
  endtask

  // Judge a frame that a reset may have cut: with the ring reset low before a check, that
  // word must be missing, else it must be there and right
  function automatic void sweep_judge(input bit ring, input bit write, input logic [7:0] address,
                                      input logic [15:0] data, input bit header_seen,
                                      input logic [15:0] header_back, input bit data_seen);
    logic [15:0] expected_header;
    bit header_due;
    bit data_due;
    expected_header = {write, 1'b0, 4'hF, 2'b00, address};
    header_due = !ring || sweep_assert_ns > sweep_header_check_ns;
    data_due = !ring || sweep_assert_ns > sweep_data_check_ns;
    if (header_seen != header_due)
      report_error($sformatf("step %0d: header to %02h %s after a ring reset at %0.3f ns",
                             step_index, address, header_seen ? "returned" : "missing",
                             sweep_assert_ns));
    else if (header_seen && header_back !== expected_header)
      report_error($sformatf("step %0d: returned header %04h for the frame to %02h, expected %04h",
                             step_index, header_back, address, expected_header));
    if (data_seen != data_due)
      report_error($sformatf("step %0d: data word to %02h %s after a ring reset at %0.3f ns",
                             step_index, address, data_seen ? "returned" : "missing",
                             sweep_assert_ns));
    if (!data_due)
      sweep_cut_frames++;
  endfunction

  task automatic sweep_commit(input logic [63:0] word);
    bit core;
    bit ring;
    bit header_seen;
    bit data_seen;
    logic [15:0] header_back;
    logic [15:0] data_back;
    core = word[0];
    ring = word[1];
    sweep_steps++;
    @(negedge ring_clk);
    fork
      sweep_frame(1'b1, REG_CONTROL, 16'h0001, header_seen, header_back, data_seen, data_back);
      sweep_reset(core, ring, word[4], int'(word[23:8]));
      sweep_field(int'(word[31:24]));
    join
    sweep_judge(ring, 1'b1, REG_CONTROL, 16'h0001, header_seen, header_back, data_seen);
    if (data_seen && data_back !== 16'h0001)
      report_error($sformatf("step %0d: write data 0001 to %02h returned as %04h", step_index,
                             REG_CONTROL, data_back));
    width_pending = width_staged;
    commit_pending = 1'b0;
    line_in_field = 0;
    if (core)
      width_live = DEFAULT_WIDTH;
    else
      field_number++;
  endtask

  task automatic sweep_status(input logic [63:0] word);
    bit core;
    bit ring;
    bit header_seen;
    bit data_seen;
    logic [15:0] header_back;
    logic [15:0] data_back;
    logic [15:0] mask;
    logic [15:0] value;
    core = word[0];
    ring = word[1];
    mask = word[39:24];
    value = word[55:40];
    sweep_steps++;
    @(negedge ring_clk);
    fork
      sweep_frame(1'b0, REG_STATUS_SWEEP, 16'($urandom), header_seen, header_back, data_seen,
                  data_back);
      sweep_reset(core, ring, word[4], int'(word[23:8]));
    join
    sweep_judge(ring, 1'b0, REG_STATUS_SWEEP, 16'h0000, header_seen, header_back, data_seen);

    // The value is the copy from before the reset, or 0 once the ring side has seen a core
    // reset that came before the data word was taken
    if (data_seen && (data_back & mask) !== (value & mask)
        && !(core && sweep_assert_ns < sweep_launch_ns && (data_back & mask) == 16'h0000))
      report_error($sformatf("step %0d: STATUS reads %04h with a reset at %0.3f ns, expected %04h under mask %04h",
                             step_index, data_back, sweep_assert_ns, value, mask));
    if (core) begin
      width_live = DEFAULT_WIDTH;
      line_in_field = 0;
      commit_pending = 1'b0;
    end
  endtask

  // Load the case
  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  logic [64:0] script_mem [0:SCRIPT_DEPTH-1];
  int script_count = 0;

  task automatic load_case(output bit ok);
    string name;
    ok = 1'b1;

    name = {case_dir, "script.hex"};
    if (!file_exists(name)) begin
      report_error($sformatf("cannot read %s", name));
      ok = 1'b0;
      return;
    end
    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script_mem[i] = {1'b1, 64'd0};
    $readmemh(name, script_mem);
    while (script_count < SCRIPT_DEPTH && !script_mem[script_count][64])
      script_count++;

    name = {case_dir, "expect.hex"};
    if (!file_exists(name)) begin
      report_error($sformatf("cannot read %s", name));
      ok = 1'b0;
      return;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_mem[i] = {1'b1, 40'd0};
    $readmemh(name, expect_mem);
    while (expect_count < EXPECT_DEPTH && !expect_mem[expect_count][40]) begin
      if (expect_mem[expect_count][39])
        expect_markers++;
      else
        expect_words++;
      expect_count++;
    end

    if (script_count == 0) begin
      report_error("the script is empty");
      ok = 1'b0;
    end
  endtask

  task automatic load_mesh(input int mesh, input int count, output bit ok);
    string name;
    int words;
    ok = 1'b1;
    name = $sformatf("%smesh%0d.hex", case_dir, mesh);
    if (!file_exists(name)) begin
      report_error($sformatf("cannot read %s", name));
      ok = 1'b0;
      return;
    end
    for (int i = 0; i < MESH_DEPTH; i++)
      mesh_mem[i] = {1'b1, 64'd0};
    $readmemh(name, mesh_mem);
    words = 0;
    while (words < MESH_DEPTH && !mesh_mem[words][64])
      words++;
    if (count > words) begin
      report_error($sformatf("%s holds %0d words, the script sends %0d", name, words, count));
      ok = 1'b0;
    end
  endtask

  // Budget cycles from the script
  function automatic longint script_budget();
    longint budget;
    logic [63:0] word;
    budget = 20000;
    for (int i = 0; i < script_count; i++) begin
      word = script_mem[i][63:0];
      case (word[63:56])
        OP_RING_WRITE, OP_RING_WRITE_REFUSED, OP_RING_READ, OP_FIGURE_LINES: budget += 60;
        OP_MESH: budget += 64 * longint'(word[31:16]) + 100;
        OP_MESH_WAIT: budget += 10000;
        OP_FIELD, OP_LINE: budget += 4;
        OP_WAIT: budget += longint'(word[31:0]);
        OP_CORE_RESET: budget += longint'(word[15:0]) + 100;
        OP_RING_RESET: budget += 5 * longint'(word[15:0]) + 100;
        OP_DRAIN: budget += longint'(word[31:0]) + longint'(QUIET_CYCLES) + 100;
        OP_COMMIT_WAIT: budget += longint'(word[31:0]) + 200;
        OP_END: budget += longint'(END_TIMEOUT) + longint'(QUIET_CYCLES);
        OP_SWEEP_COMMIT, OP_SWEEP_STATUS: budget += longint'(word[23:8]) * 5 + 200;
        OP_COMMIT_OUTCOME: budget += 60;
        OP_LINE_RANGE, OP_LAST_RANGE: budget += 60;
        default: budget += 10;
      endcase
    end
    return budget + budget / 4;
  endfunction

  // End the run
  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    $display("wae_tb: %0d words received, %0d of %0d expected words matched, %0d cut by resets",
             words_received, matched_words, expect_words, cut_words);
    if (sweep_steps > 0)
      $display("wae_tb: %0d reset sweep steps, %0d frames cut, interrupted commits %0d applied and %0d cancelled",
               sweep_steps, sweep_cut_frames, sweep_applied, sweep_cancelled);
    $display("wae_tb: %0d mismatches, %0d extra words, %0d errors", mismatch_count, extra_count,
             error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("wae_tb: %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle_budget > 0 && clk_cycle > cycle_budget && !run_finished) begin
      report_error($sformatf("watchdog: %0d cycles spent, step %0d (%s) has not finished",
                             clk_cycle, step_index, opcode_name(step_opcode)));
      finish_run();
    end
  end

  // Report progress by step group
  int group_class = -1;
  int group_first = 0;
  int group_ops [0:255];
  string group_note = "";

  function automatic int step_class(logic [7:0] opcode);
    case (opcode)
      OP_RING_WRITE, OP_RING_WRITE_REFUSED, OP_RING_READ, OP_COMMIT_WAIT: return 1;
      OP_MESH, OP_MESH_WAIT: return 2;
      OP_FIELD, OP_LINE, OP_WAIT: return 3;
      OP_CORE_RESET, OP_RING_RESET: return 4;
      OP_DRAIN: return 5;
      OP_ADR_READY: return 6;
      OP_FIGURE_LINES: return 7;
      OP_LINE_RANGE, OP_LAST_RANGE: return 7;
      default: return 8;
    endcase
  endfunction

  function automatic void flush_group(int last);
    string text;
    text = "";
    if (group_class < 0)
      return;
    for (int op = 0; op < 256; op++) begin
      if (group_ops[op] > 0) begin
        text = {text, text == "" ? "" : ", ", opcode_name(8'(op))};
        if (group_ops[op] > 1)
          text = {text, $sformatf(" x%0d", group_ops[op])};
      end
      group_ops[op] = 0;
    end
    $display("  %s  steps %0d-%0d: %s%s (%0d words in)", time_text(), group_first, last,
             text, group_note, words_received);
    group_note = "";
    group_class = -1;
  endfunction

  // Run the script
  initial begin : interpreter
    logic [63:0] word;
    logic [7:0] opcode;
    logic [7:0] next_opcode;
    logic [15:0] value;
    longint start;
    int entries;
    longint limit;
    bit ok;
    bit ended;
    int last_read;
    int low;
    int high;

    for (int op = 0; op < 256; op++)
      group_ops[op] = 0;
    ended = 1'b0;
    last_read = -1;

    // Load the case
    if (!$value$plusargs("test=%s", test_name)) begin
      report_error("no +test=NAME given");
      ok = 1'b0;
    end else begin
      case_dir = {"tests/cases/", test_name, "/"};
      load_case(ok);
    end

    if (ok) begin
      void'($value$plusargs("period_ns=%f", clk_period_ns));
      cycle_budget = script_budget();
      $display("wae_tb: case %s, %0d steps, %0d expected words, %0d cut blocks", test_name,
               script_count, expect_words, expect_markers);
      $display("wae_tb: clk %0.3f ns, ring_clk %0.1f ns, watchdog at %0d cycles", clk_period_ns,
               RING_PERIOD_NS, cycle_budget);

      // Reset both domains at power-up
      reset_pulses(1'b1, 0, 1'b1, 0);
      $display("  %s  power-up reset done", time_text());
    end

    for (int i = 0; ok && !ended && !run_finished && i < script_count; i++) begin
      word = script_mem[i][63:0];
      opcode = word[63:56];
      step_index = i;
      step_opcode = opcode;

      if (step_class(opcode) != group_class || i - group_first >= 64) begin
        flush_group(i - 1);
        group_class = step_class(opcode);
        group_first = i;
      end
      group_ops[opcode]++;

      case (opcode)
        OP_RING_WRITE, OP_RING_WRITE_REFUSED:
          ring_access(1'b1, word[23:16], word[15:0], opcode == OP_RING_WRITE_REFUSED, value);

        OP_RING_READ: begin
          ring_access(1'b0, word[23:16], 16'($urandom), 1'b0, value);
          if ((value & word[39:24]) !== (word[15:0] & word[39:24]))
            report_error($sformatf("step %0d: register %02h reads %04h, expected %04h under mask %04h",
                                   i, word[23:16], value, word[15:0], word[39:24]));
        end

        OP_MESH: begin
          while (mesh_accepted < mesh_length)
            @(posedge clk);
          load_mesh(int'(word[15:0]), int'(word[31:16]), ok);
          if (ok) begin
            @(negedge clk);
            mesh_accepted = 0;
            mesh_length = int'(word[31:16]);
          end
        end

        OP_MESH_WAIT:
          while (mesh_accepted < mesh_length)
            @(posedge clk);

        OP_FIELD: begin
          pulse_strobe(1'b1);
          field_number++;
          line_in_field = 0;
          if (commit_pending) begin
            width_live = width_pending;
            commit_pending = 1'b0;
          end
        end

        OP_LINE: begin
          stream_drained = 1'b0;
          pulse_strobe(1'b0);
          push_line();
          lines_since_quiet++;
          lines_since_drain++;
        end

        OP_WAIT:
          repeat (word[31:0]) @(posedge clk);

        // A reset step right before the other domain's reset step runs with it
        OP_CORE_RESET, OP_RING_RESET: begin
          next_opcode = i + 1 < script_count ? script_mem[i + 1][63:56] : 8'h00;
          if ((opcode == OP_CORE_RESET && next_opcode == OP_RING_RESET)
              || (opcode == OP_RING_RESET && next_opcode == OP_CORE_RESET)) begin
            if (opcode == OP_CORE_RESET)
              reset_pulses(1'b1, longint'(word[15:0]), 1'b1, longint'(script_mem[i + 1][15:0]));
            else
              reset_pulses(1'b1, longint'(script_mem[i + 1][15:0]), 1'b1, longint'(word[15:0]));
            group_ops[next_opcode]++;
            group_note = " (together)";
            i++;
          end else if (opcode == OP_CORE_RESET) begin
            reset_pulses(1'b1, longint'(word[15:0]), 1'b0, 0);
          end else begin
            reset_pulses(1'b0, 0, 1'b1, longint'(word[15:0]));
          end
        end

        // Wait for the entry count that the model gives, or else for a quiet stream
        OP_DRAIN: begin
          start = clk_cycle;
          entries = int'(word[55:32]);
          limit = longint'(word[31:0]) + (entries == 0 ? longint'(QUIET_CYCLES) : 0);
          while (clk_cycle - start <= limit && quiet_count < QUIET_CYCLES
                 && (entries == 0 || expect_pos < entries))
            @(posedge clk);
          if (entries > 0 && expect_pos < entries)
            report_error($sformatf("step %0d: %0d of %0d entries received after %0d cycles",
                                   i, expect_pos, entries, clk_cycle - start));
          else if (entries > 0 && expect_pos > entries)
            report_error($sformatf("step %0d: %0d entries received, the model has %0d before it",
                                   i, expect_pos, entries));
          else if (entries == 0 && quiet_count < QUIET_CYCLES)
            report_error($sformatf("step %0d: the address stream is still busy after %0d cycles",
                                   i, clk_cycle - start));
          else
            stream_drained = 1'b1;
          lines_since_drain = 0;
        end

        OP_ADR_READY: begin
          adr_mode = int'(word[1:0]);
          group_note = $sformatf(" (mode %0d)", adr_mode);
        end

        OP_FIGURE_LINES: begin
          ring_access(1'b0, REG_LINE_MAX, 16'($urandom), 1'b0, value);
          flush_group(i);
          $display("FIGURE line_cycles %0d", value);
          if (int'(value) > LINE_LIMIT)
            report_error($sformatf("line time %0d cycles exceeds %0d", value, LINE_LIMIT));
          else if (value == 0)
            report_error("LINE_MAX reads 0, no line was measured");
        end

        // Hold LINE_MAX to the model's bounds, for lines outside the 3,052-cycle rule
        OP_LINE_RANGE: begin
          ring_access(1'b0, REG_LINE_MAX, 16'($urandom), 1'b0, value);
          flush_group(i);
          $display("wae_tb: LINE_MAX %0d cycles, bounds %0d to %0d", value, word[47:32], word[15:0]);
          if (value < word[47:32] || value > word[15:0])
            report_error($sformatf("step %0d: LINE_MAX %0d outside %0d to %0d", i, value, word[47:32],
                                   word[15:0]));
        end

        // Hold LINE_LAST to bounds, or with bit 55 to offsets from the previous LAST_RANGE read
        OP_LAST_RANGE: begin
          ring_access(1'b0, REG_LINE_LAST, 16'($urandom), 1'b0, value);
          flush_group(i);
          if (word[55]) begin
            low = last_read + int'(signed'(word[47:32]));
            high = last_read + int'(signed'(word[15:0]));
          end else begin
            low = int'(word[47:32]);
            high = int'(word[15:0]);
          end
          $display("wae_tb: LINE_LAST %0d cycles, bounds %0d to %0d%s", value, low, high,
                   word[55] ? $sformatf(" (%0d from %0d)", int'(value) - last_read, last_read) : "");
          if (word[54:48] != 0 || word[31:16] != 0)
            report_error($sformatf("step %0d: LAST_RANGE word %h has bits set outside its fields", i, word));
          else if (word[55] && last_read < 0)
            report_error($sformatf("step %0d: no earlier LAST_RANGE to count from", i));
          else if (int'(value) < low || int'(value) > high)
            report_error($sformatf("step %0d: LINE_LAST %0d outside %0d to %0d", i, value, low, high));
          last_read = int'(value);
        end

        OP_COMMIT_WAIT: begin
          start = clk_cycle;
          value = 16'h0001;
          while (value[0] && !run_finished) begin
            ring_access(1'b0, REG_CONTROL, 16'($urandom), 1'b0, value);
            if (value[0] && clk_cycle - start > longint'(word[31:0])) begin
              report_error($sformatf("step %0d: commit still pending after %0d cycles", i,
                                     clk_cycle - start));
              value = 16'h0000;
            end
          end
        end

        OP_END: begin
          start = clk_cycle;
          limit = longint'(END_TIMEOUT) + longint'(QUIET_CYCLES);
          while (quiet_count < QUIET_CYCLES && clk_cycle - start <= limit)
            @(posedge clk);
          if (quiet_count < QUIET_CYCLES)
            report_error("the address stream is still busy at the end");
          flush_group(i);
          ended = 1'b1;
        end

        OP_SWEEP_COMMIT:
          sweep_commit(word);

        OP_SWEEP_STATUS:
          sweep_status(word);

        // LINE_MAX is 0 exactly when the last commit was applied with no line since
        OP_COMMIT_OUTCOME: begin
          ring_access(1'b0, REG_LINE_MAX, 16'($urandom), 1'b0, value);
          if (value == 0 && !word[1])
            report_error($sformatf("step %0d: the interrupted commit was applied, the model expects it cancelled", i));
          else if (value != 0 && !word[0])
            report_error($sformatf("step %0d: the interrupted commit was cancelled, the model expects it applied", i));
          if (value == 0)
            sweep_applied++;
          else
            sweep_cancelled++;
          if (value == 0 && word[1])
            width_live = width_pending;
        end

        default:
          report_error($sformatf("step %0d: unknown opcode %02h", i, opcode));
      endcase
    end

    if (ok && !ended && !run_finished)
      report_error("the script has no END step");
    else if (ok && ended && step_index + 1 < script_count)
      report_error($sformatf("%0d steps after END were never run", script_count - step_index - 1));

    // Check for missing words
    if (!run_finished && ok) begin
      if (block_end >= 0)
        report_error($sformatf("a cut block was never cut: %0d of its words missing",
                               block_end - expect_pos));
      else if (!stream_complete())
        report_error($sformatf("%0d expected entries not received, the first is %h at expect.hex:%0d",
                               expect_count - expect_pos, expect_mem[expect_pos][39:0],
                               expect_pos + 1));
    end

    finish_run();
  end

endmodule
