`timescale 1ps/1ps

module reset_check_tb;

  localparam int CORE_PERIOD = 943;
  localparam int RING_PERIOD = 5000;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PERIOD / 4);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // PORTS
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [3:0]   req_line_valid;
  logic [159:0] req_line_addr;
  logic [31:0]  req_texel_slot;
  logic [63:0]  req_texel_word;
  logic [63:0]  req_sideband;
  logic         tex_valid;
  logic         tex_ready = 1'b0;
  logic [511:0] tex_data;
  logic [63:0]  tex_sideband;
  logic         l2req_valid;
  logic         l2req_ready = 1'b0;
  logic [39:0]  l2req_addr;
  logic [7:0]   l2req_line_id;
  logic         fill_valid = 1'b0;
  logic [7:0]   fill_line_id = '0;
  logic [511:0] fill_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  texel_cache dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_line_valid (req_line_valid),
    .req_line_addr  (req_line_addr),
    .req_texel_slot (req_texel_slot),
    .req_texel_word (req_texel_word),
    .req_sideband   (req_sideband),
    .tex_valid      (tex_valid),
    .tex_ready      (tex_ready),
    .tex_data       (tex_data),
    .tex_sideband   (tex_sideband),
    .l2req_valid    (l2req_valid),
    .l2req_ready    (l2req_ready),
    .l2req_addr     (l2req_addr),
    .l2req_line_id  (l2req_line_id),
    .fill_valid     (fill_valid),
    .fill_line_id   (fill_line_id),
    .fill_data      (fill_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // RESET WINDOWS
  // Edges are counted from each change of a reset port. The internal reset acts at the third edge
  // and a registered output follows one edge later, so an output must read 0 from the fifth sampled
  // edge after the port falls until the third after it rises, and may never be X or Z from the
  // fifth edge after the first assertion on.
  int  core_low_edges = 0;
  int  core_high_edges = 0;
  int  ring_low_edges = 0;
  int  ring_high_edges = 0;
  bit  core_started = 0;
  bit  ring_started = 0;
  int  errors = 0;

  int  tex_transfers = 0;
  int  l2_transfers = 0;
  int  ring_words = 0;
  int  accepted = 0;
  bit  request_taken = 0;   // handshakes of the last rising edge
  bit  l2_taken = 0;
  logic [7:0] l2_line_id;

  task automatic report(string port, logic value, string rule);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ps: %s is %b, %s", $time, port, value, rule);
    end
  endtask

  function automatic bit known(logic value);
    return !$isunknown(value);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (core_low_edges >= 5) begin
      core_started = 1;
    end

    if (core_started) begin
      if (!known(req_ready)) report("req_ready", req_ready, "unknown after reset");
      if (!known(tex_valid)) report("tex_valid", tex_valid, "unknown after reset");
      if (!known(l2req_valid)) report("l2req_valid", l2req_valid, "unknown after reset");
      if (core_low_edges >= 5 || (rst_n && core_high_edges <= 3)) begin
        if (req_ready !== 1'b0) report("req_ready", req_ready, "not 0 in core reset");
        if (tex_valid !== 1'b0) report("tex_valid", tex_valid, "not 0 in core reset");
        if (l2req_valid !== 1'b0) report("l2req_valid", l2req_valid, "not 0 in core reset");
      end
    end

    request_taken = req_valid === 1'b1 && req_ready === 1'b1;
    l2_taken = l2req_valid === 1'b1 && l2req_ready === 1'b1;
    l2_line_id = l2req_line_id;
    if (request_taken) accepted++;
    if (l2_taken) l2_transfers++;
    if (tex_valid === 1'b1 && tex_ready === 1'b1) tex_transfers++;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end
    if (ring_low_edges >= 5) begin
      ring_started = 1;
    end

    if (ring_started) begin
      if (!known(ring_out_valid)) report("ring_out_valid", ring_out_valid, "unknown after reset");
      if (ring_low_edges >= 5 || (ring_rst_n && ring_high_edges <= 3)) begin
        if (ring_out_valid !== 1'b0) report("ring_out_valid", ring_out_valid, "not 0 in ring reset");
      end
    end

    if (ring_out_valid === 1'b1) ring_words++;
  end

  // REQUESTS
  // Slot s always holds a line of bank s, from a few tags per set, so hits and misses both occur.
  function automatic logic [159:0] random_lines();
    logic [159:0] lines;
    for (int s = 0; s < 4; s++) begin
      lines[40*s +: 40] = {34'($urandom_range(0, 5)), 4'($urandom_range(0, 15)), 2'(s)};
    end
    return lines;
  endfunction

  initial begin
    req_line_valid = '0;
    req_line_addr = '0;
    req_texel_slot = '0;
    req_texel_word = '0;
    req_sideband = '0;
  end

  // Both ready inputs stay low until 12 edges after the core reset ends. A register that lacks its
  // reset could otherwise be loaded by a handshake in the first cycle and never show its X.
  wire ready_allowed = rst_n && core_high_edges >= 12;

  always @(negedge clk) begin
    if (request_taken) begin
      req_valid <= 1'b0;
    end
    if ((!req_valid || request_taken) && $urandom_range(0, 3) != 0) begin
      req_valid <= 1'b1;
      req_line_valid <= 4'($urandom);
      req_line_addr <= random_lines();
      req_texel_slot <= $urandom;
      req_texel_word <= {$urandom, $urandom};
      req_sideband <= {$urandom, $urandom};
    end
    tex_ready <= ready_allowed && $urandom_range(0, 3) != 0;
    l2req_ready <= ready_allowed && $urandom_range(0, 3) != 0;
  end

  // L2 MODEL
  // Requests wait in a list and are answered in random order. A core reset also resets the L2
  // crossbar port, so the list is emptied while rst_n is low.
  logic [7:0] outstanding[$];

  always @(negedge clk) begin
    fill_valid <= 1'b0;
    if (!rst_n) begin
      outstanding.delete();
    end else begin
      if (l2_taken) begin
        outstanding.push_back(l2_line_id);
      end
      if (outstanding.size() != 0 && $urandom_range(0, 2) == 0) begin
        int pick;
        pick = $urandom_range(0, outstanding.size() - 1);
        fill_valid <= 1'b1;
        fill_line_id <= outstanding[pick];
        fill_data <= {16{$urandom}};
        outstanding.delete(pick);
      end
    end
  end

  // RING TRAFFIC
  // Packets alternate a STATUS read and an ENABLE write, each header followed at once by its data.
  // Nothing is sent while ring_rst_n is low, so the first word after a ring reset is a header.
  bit ring_data_next = 0;
  bit ring_write = 0;

  always @(negedge ring_clk) begin
    ring_in_valid <= 1'b0;
    if (ring_rst_n && ring_high_edges > 4) begin
      if (ring_data_next) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_write ? 16'h0001 : 16'h0000;
        ring_data_next = 0;
      end else if ($urandom_range(0, 1) == 0) begin
        ring_write = !ring_write;
        ring_in_valid <= 1'b1;
        ring_in_data <= {1'b0, ring_write, 7'd0, ring_write ? 7'h00 : 7'h01};
        ring_data_next = 1;
      end
    end else begin
      ring_data_next = 0;
    end
  end

  // SEQUENCE
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic expect_traffic(string phase, int tex_before, int l2_before, int ring_before);
    $display("%s: %0d texel transfers, %0d L2 requests, %0d ring words", phase,
             tex_transfers - tex_before, l2_transfers - l2_before, ring_words - ring_before);
    if (tex_transfers == tex_before || l2_transfers == l2_before || ring_words == ring_before) begin
      errors++;
      $display("ERROR %s: a port saw no traffic, so the phase proves nothing", phase);
    end
  endtask

  int tex_mark;
  int l2_mark;
  int ring_mark;

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("reset_check.vcd");
      $dumpvars(1, dut);
    end

    // Both resets from power-up, with every register at X
    ring_cycles(8);
    @(negedge clk) rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;
    tex_mark = tex_transfers;
    l2_mark = l2_transfers;
    ring_mark = ring_words;
    core_cycles(700);
    expect_traffic("both resets", tex_mark, l2_mark, ring_mark);

    // Core reset alone in traffic, while the ring runs on
    tex_mark = tex_transfers;
    l2_mark = l2_transfers;
    ring_mark = ring_words;
    @(negedge clk) rst_n = 1'b0;
    core_cycles(40);
    if (ring_words == ring_mark) begin
      errors++;
      $display("ERROR core reset: no ring word passed while the core was in reset");
    end
    @(negedge clk) rst_n = 1'b1;
    core_cycles(700);
    expect_traffic("core reset alone", tex_mark, l2_mark, ring_mark);

    // Ring reset alone in traffic, while the core runs on
    tex_mark = tex_transfers;
    l2_mark = l2_transfers;
    ring_mark = ring_words;
    @(negedge ring_clk) ring_rst_n = 1'b0;
    ring_cycles(8);
    if (tex_transfers == tex_mark) begin
      errors++;
      $display("ERROR ring reset: no texel transfer while the ring was in reset");
    end
    @(negedge ring_clk) ring_rst_n = 1'b1;
    core_cycles(700);
    expect_traffic("ring reset alone", tex_mark, l2_mark, ring_mark);

    if (!core_started || !ring_started) begin
      errors++;
      $display("ERROR a reset never took effect");
    end
    $display("%0d quads accepted; tex_data, tex_sideband, l2req_addr, l2req_line_id and ring_out_data were not checked",
             accepted);
    if (errors == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #50_000_000;
    $display("RESET CHECK FAIL: watchdog");
    $finish;
  end

endmodule
