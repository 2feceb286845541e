module texel_cache_tb;
  import texel_tb_pkg::*;

  localparam logic [6:0] CTRL    = 7'h00;
  localparam logic [6:0] STATUS  = 7'h01;
  localparam logic [6:0] HIT_LO  = 7'h02;
  localparam logic [6:0] HIT_HI  = 7'h03;
  localparam logic [6:0] MISS_LO = 7'h04;
  localparam logic [6:0] MISS_HI = 7'h05;

  localparam logic [15:0] ENABLE     = 16'h0001;
  localparam logic [15:0] INVALIDATE = 16'h0002;
  localparam logic [15:0] SNAPSHOT   = 16'h0004;

  localparam int HIT_LATENCY   = 11;
  localparam int OUTPUT_SLOTS  = 6;    // texel register and five queue entries
  localparam int FIFO_CREDITS  = 64;
  // Quads between acceptance and departure: the FIFO's entries, its read register, the head register and the
  // output slots
  localparam int QUADS_HELD    = FIFO_CREDITS + 2 + OUTPUT_SLOTS;

  // CLOCKS, RESETS AND PORTS
  logic         clk = 0;
  logic         ring_clk = 0;
  logic         rst_n = 0;
  logic         ring_rst_n = 0;
  logic         scan_en = 0;
  logic [61:0]  scan_in = '0;
  logic [61:0]  scan_out;

  logic         req_valid = 0;
  logic         req_ready;
  logic [3:0]   req_line_valid = '0;
  logic [159:0] req_line_addr = '0;
  logic [31:0]  req_texel_slot = '0;
  logic [63:0]  req_texel_word = '0;
  logic [63:0]  req_sideband = '0;

  logic         tex_valid;
  logic         tex_ready = 0;
  logic [511:0] tex_data;
  logic [63:0]  tex_sideband;

  logic         l2req_valid;
  logic         l2req_ready;
  logic [39:0]  l2req_addr;
  logic [7:0]   l2req_line_id;
  logic         fill_valid;
  logic [7:0]   fill_line_id;
  logic [511:0] fill_data;

  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  texel_cache dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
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
  // A domain is in reset from the fourth edge after its port falls to the third edge after it rises.
  // The counters are updated at the edge, so the windows below describe the edge being sampled.
  int  core_low_edges = 0;
  int  core_high_edges = 0;
  bit  monitor_on = 0;
  wire core_in_reset = (!rst_n && core_low_edges + 1 >= 4) || (rst_n && core_high_edges + 1 <= 3);
  wire reset_settling = !rst_n || core_high_edges + 1 <= 4;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
    end
    if (core_in_reset)
      monitor_on <= 1;
  end

  texel_l2_model u_l2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_in_reset  (core_in_reset && monitor_on),
    .reset_settling (reset_settling || !monitor_on),
    .l2req_valid    (l2req_valid),
    .l2req_ready    (l2req_ready),
    .l2req_addr     (l2req_addr),
    .l2req_line_id  (l2req_line_id),
    .fill_valid     (fill_valid),
    .fill_line_id   (fill_line_id),
    .fill_data      (fill_data)
  );

  texel_ring_agent u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // BENCH STATE
  string       test = "workload";
  real         period_ns = 0.943;
  longint      cycle = 0;
  longint      cycle_limit = 40000;
  int          errors = 0;
  int          warnings = 0;

  quad_t       offered[$];
  accepted_t   in_flight[$];
  int unsigned next_id = 0;
  int unsigned quads_checked = 0;
  longint      accepted_at[int unsigned];
  longint      left_at[int unsigned];
  longint      last_progress = 0;

  int unsigned used_lines = 0;       // valid bank lookups since the last core reset
  int unsigned epoch_first = 0;
  int unsigned epoch_last = 0;

  int unsigned gap_pct = 0;
  bit          offer_paused = 0;
  bit          violation_expected = 0;
  bit          enable_off = 0;      // no request may be accepted
  int unsigned tex_ready_pct = 100;
  int unsigned tex_low = 0;
  int unsigned tex_high = 0;

  bit          first_after_reset = 0;
  int          first_accept_edge = -1;
  int          latency_last = 0;
  int          latency_worst = 0;

  bit          window_armed = 0;
  int unsigned window_quad = 0;
  longint      window_start = -1;
  int          window_count = 0;
  int          window_figure = -1;

  logic        tex_stalled = 0;
  logic [511:0] tex_data_held;
  logic [63:0] tex_sideband_held;
  bit          req_taken = 0;

  int unsigned watched_id = '1;     // texels of this quad are kept
  logic [511:0] watched_data;
  bit          watch_gaps = 0;
  realtime     gap_times[$];         // edges with req_ready low, core domain out of reset
  realtime     last_request_time = 0;

  bit          fill_awaited[logic [7:0]];   // line IDs requested since the last core reset and not yet filled
  int unsigned stray_fills = 0;
  longint      last_fill = -1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + u_l2.errors + u_ring.errors;
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("SUMMARY test %s: %0d quads checked, %0d L2 requests, %0d stale answers discarded, %0d stray fills, %0d ring words, %0d warnings, %0d errors",
             test, quads_checked, u_l2.total_requests, u_l2.discarded, stray_fills, u_ring.words_out, warnings,
             total_errors());
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // CLOCK GENERATION
  initial begin
    realtime high_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_time) clk = 1;
      #(high_time) clk = 0;
    end
  end

  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // WATCHDOG
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles, %0d quads in flight, %0d waiting",
                     cycle_limit, in_flight.size(), offered.size()));
      finish_run();
    end
  end

  // REQUEST, TEXEL AND RESET MONITOR
  always @(posedge clk) begin
    if (monitor_on) begin
      if (core_in_reset && req_ready)
        fail("req_ready high while the core domain is in reset");
      if (core_in_reset && tex_valid)
        fail("tex_valid high while the core domain is in reset");

      if (req_valid && two_in_one_bank({req_line_valid, req_line_addr, req_texel_slot, req_texel_word, req_sideband})) begin
        assert (violation_expected)
        else fail($sformatf("request offers two valid lines in one bank: valid %b addr %h",
                            req_line_valid, req_line_addr));
        if (violation_expected) begin
          warnings++;
          $display("WARNING %0t: request breaks the one-line-per-bank rule, as intended here", $time);
        end
      end

      // Request transfer
      if (req_valid && req_ready) begin
        accepted_t a;
        if (enable_off)
          fail("request accepted after ENABLE was cleared");
        if (first_after_reset) begin
          first_accept_edge = core_high_edges + 1;
          first_after_reset = 0;
        end
        a.quad = offered.pop_front();
        a.id = next_id;
        a.epoch_first = epoch_first;
        a.epoch_last = epoch_last;
        a.accepted = cycle;
        in_flight.push_back(a);
        accepted_at[next_id] = cycle;
        next_id++;
        used_lines += banks_used(a.quad);
        for (int b = 0; b < 4; b++)
          if (bank_owner(a.quad, b) >= 0)
            u_l2.referenced[slot_address(a.quad, bank_owner(a.quad, b))] = 1;
        req_taken = 1;
        last_progress = cycle;
      end

      // Texel transfer
      if (tex_stalled && !reset_settling) begin
        if (!tex_valid)
          fail("tex_valid dropped before its transfer");
        else if (tex_data !== tex_data_held || tex_sideband !== tex_sideband_held)
          fail("tex_data or tex_sideband changed while tex_ready was low");
      end
      tex_stalled <= tex_valid && !tex_ready;
      tex_data_held <= tex_data;
      tex_sideband_held <= tex_sideband;

      if (tex_valid && tex_ready) begin
        if (in_flight.size() == 0) begin
          fail($sformatf("quad leaves with none in flight (sideband %h)", tex_sideband));
        end else begin
          accepted_t a;
          string mismatch;
          a = in_flight.pop_front();
          if (a.id == watched_id)
            watched_data = tex_data;
          mismatch = texel_quad::mismatch(a, tex_data, tex_sideband);
          if (mismatch != "")
            fail(mismatch);
          quads_checked++;
          left_at[a.id] = cycle;
          latency_last = int'(cycle - a.accepted);
          if (window_armed && a.id == window_quad) begin
            window_armed = 0;
            window_start = cycle;
            window_count = 0;
          end
        end
        last_progress = cycle;
        if (window_start >= 0 && cycle > window_start && cycle <= window_start + 1000)
          window_count++;
      end
      if (window_start >= 0 && cycle == window_start + 1000) begin
        window_figure = window_count;
        window_start = -1;
      end

      if (in_flight.size() > QUADS_HELD)
        fail($sformatf("%0d quads in flight, more than the %0d that the FIFO credits and output slots allow",
                       in_flight.size(), QUADS_HELD));
    end
  end

  // FILL PORT
  // The L2 port discards the answer to every request accepted before a core reset, so a fill must name a line
  // ID requested since then and not yet filled. Directed stray fills are exempt.
  always @(posedge clk) begin
    if (fill_valid && u_l2.fill_injected) begin
      stray_fills++;
    end else if (fill_valid) begin
      assert (fill_awaited.exists(fill_line_id))
      else fail($sformatf("fill for line %h, which no request since the last core reset awaits", fill_line_id));
      fill_awaited.delete(fill_line_id);
      last_fill = cycle;
    end
    if (!rst_n)
      fill_awaited.delete();
    else if (l2req_valid && l2req_ready)
      fill_awaited[l2req_line_id] = 1;
  end

  // REQUEST AND TEXEL DRIVERS
  always @(negedge clk) begin
    if (!(req_valid && !req_taken)) begin
      req_taken = 0;
      if (offered.size() > 0 && !offer_paused && $urandom_range(99) >= gap_pct) begin
        req_valid <= 1;
        {req_line_valid, req_line_addr, req_texel_slot, req_texel_word, req_sideband} <= offered[0];
      end else begin
        req_valid <= 0;
        req_line_valid <= 4'($urandom);
        req_line_addr <= {$urandom, $urandom, $urandom, $urandom, $urandom};
        req_texel_slot <= $urandom;
        req_texel_word <= {$urandom, $urandom};
        req_sideband <= {$urandom, $urandom};
      end
    end

    if (tex_high > 0) begin
      tex_ready <= 1;
      tex_high = tex_high - 1;
    end else if (tex_low > 0) begin
      tex_ready <= 0;
      tex_low = tex_low - 1;
    end else begin
      tex_ready <= ($urandom_range(99) < tex_ready_pct);
    end
  end

  always @(posedge clk)
    if (l2req_valid && l2req_ready)
      last_request_time = $realtime;

  // With the cache idle and enabled, a low req_ready is an invalidate marker
  always @(posedge clk)
    if (monitor_on && watch_gaps && !core_in_reset && !req_ready)
      gap_times.push_back($realtime);

  // STIMULUS HELPERS
  // Offer a quad and return the ID it will get
  function automatic int unsigned offer(quad_t q);
    offered.push_back(q);
    return next_id + offered.size() - 1;
  endfunction

  function automatic int unsigned offer_lines(bit [3:0] banks, logic [39:0] lines[4], int zero_pct = 0);
    int order[4];
    texel_quad::random_order(order);
    return offer(texel_quad::make(banks, lines, zero_pct, order));
  endfunction

  // Random quads over lines_per_set tags from tag_base in every set of every bank
  task automatic offer_random(int count, longint tag_base, int lines_per_set, int sets = SETS,
                              int bank_pct = 100, int zero_pct = 2);
    for (int n = 0; n < count; n++) begin
      bit [3:0]    banks;
      logic [39:0] lines[4];
      for (int b = 0; b < 4; b++) begin
        banks[b] = $urandom_range(99) < bank_pct;
        lines[b] = line_address(b, $urandom_range(sets - 1), tag_base + $urandom_range(lines_per_set - 1));
      end
      void'(offer_lines(banks, lines, zero_pct));
    end
  endtask

  // One quad per line index, touching every set of every bank once per tag
  task automatic offer_sweep(longint tag_base, int lines_per_set, int sets = SETS);
    for (int k = 0; k < lines_per_set; k++)
      for (int s = 0; s < sets; s++) begin
        logic [39:0] lines[4];
        for (int b = 0; b < 4; b++)
          lines[b] = line_address(b, (s + 5 * b) % sets, tag_base + k);
        void'(offer_lines(4'hF, lines));
      end
  endtask

  // Lowest-free replacement lets a spaced sweep evict its own earlier lines, so the fills are held until
  // every line of the set has its own way.
  task automatic load_lines(longint tag_base, int lines_per_set);
    int unsigned requests_before;
    requests_before = u_l2.total_requests;
    u_l2.hold = 1;
    offer_sweep(tag_base, lines_per_set);
    wait_requests(requests_before + 4 * SETS * lines_per_set, "loading lines");
    u_l2.hold = 0;
    drain();
  endtask

  task automatic drain(int limit = 4000);
    last_progress = cycle;
    while (offered.size() > 0 || in_flight.size() > 0 || req_valid) begin
      @(posedge clk);
      if (cycle - last_progress > limit) begin
        fail($sformatf("no progress for %0d cycles: %0d quads in flight, %0d offered, req_ready %b, tex_valid %b, %0d fills outstanding",
                       limit, in_flight.size(), offered.size(), req_ready, tex_valid, u_l2.outstanding.size()));
        finish_run();
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_fills_done();
    repeat (4) @(posedge clk);
    if (u_l2.outstanding.size() != 0)
      fail($sformatf("%0d fills still outstanding after every quad has left, first for %h",
                     u_l2.outstanding.size(), u_l2.outstanding[0].addr));
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_offered();
    while (offered.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_requests(int unsigned target, string what, int limit = 3000);
    longint start;
    start = cycle;
    while (u_l2.total_requests < target) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d L2 requests of %0d after %0d cycles, %0d quads in flight",
                       what, u_l2.total_requests, target, limit, in_flight.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_left(int unsigned id, string what, int limit = 3000);
    longint start;
    start = cycle;
    while (!left_at.exists(id)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: quad %0d has not left after %0d cycles", what, id, limit));
        finish_run();
      end
    end
  endtask

  function automatic void check_expected_ids(string what);
    foreach (u_l2.expected_id[addr])
      fail($sformatf("%s: no request for %h, expected as line %h", what, addr, u_l2.expected_id[addr]));
    u_l2.expected_id.delete();
  endfunction

  // One line in slot 0 that serves every texel, words in order or reversed
  function automatic quad_t single_line_quad(logic [39:0] addr, bit reversed);
    quad_t q;
    q.line_valid = 4'b0001;
    q.line_addr = {$urandom, $urandom, $urandom, $urandom, $urandom};
    q.line_addr[39:0] = addr;
    q.texel_slot = '0;
    for (int t = 0; t < 16; t++)
      q.texel_word[4*t +: 4] = reversed ? 4'(15 - t) : 4'(t);
    q.sideband = {$urandom, $urandom};
    return q;
  endfunction

  // WAY ORDER
  // Once the cache is drained every count is zero, so each set must take new lines in way order while their
  // fills are held. The lines are then hit, which checks their tags, and the second round checks that those
  // reads released every way again.
  task automatic check_way_order(longint tag_base);
    int unsigned requests_before;
    for (int round = 0; round < 2; round++) begin
      longint base;
      base = tag_base + 16 * round;
      for (int k = 0; k < WAYS; k++)
        for (int s = 0; s < SETS; s++)
          for (int b = 0; b < 4; b++)
            u_l2.expected_id[line_address(b, (s + 5 * b) % SETS, base + k)] = line_id(b, (s + 5 * b) % SETS, k);
      load_lines(base, WAYS);
      check_expected_ids("way order");

      requests_before = u_l2.total_requests;
      offer_sweep(base, WAYS);
      drain();
      if (u_l2.total_requests != requests_before)
        fail($sformatf("%0d L2 requests when the way order lines were hit", u_l2.total_requests - requests_before));
    end
  endtask

  // RING HELPERS
  task automatic ring_expect(logic [6:0] addr, logic [15:0] value, string what);
    logic [15:0] seen;
    u_ring.read(addr, seen);
    if (seen !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, seen, value));
  endtask

  // Write 1 to a self-clearing CTRL bit and wait until it reads 0
  task automatic ring_pulse(logic [15:0] bit_mask, logic [15:0] enable, string what);
    logic [15:0] seen;
    int          tries;
    u_ring.write(CTRL, enable | bit_mask);
    tries = 0;
    do begin
      u_ring.read(CTRL, seen);
      tries++;
    end while ((seen & bit_mask) != 0 && tries < 20);
    if ((seen & bit_mask) != 0)
      fail($sformatf("%s still reads 1 after %0d reads", what, tries));
    if ((seen & ENABLE) != enable)
      fail($sformatf("ENABLE reads %0d during %s, expected %0d", seen[0], what, enable[0]));
  endtask

  task automatic check_counters(string when, logic [15:0] enable = ENABLE);
    logic [15:0] hit_lo;
    logic [15:0] hit_hi;
    logic [15:0] miss_lo;
    logic [15:0] miss_hi;
    int unsigned misses;
    int unsigned hits;
    ring_pulse(SNAPSHOT, enable, "SNAPSHOT");
    u_ring.read(HIT_LO, hit_lo);
    u_ring.read(HIT_HI, hit_hi);
    u_ring.read(MISS_LO, miss_lo);
    u_ring.read(MISS_HI, miss_hi);
    misses = u_l2.requests;
    hits = used_lines - misses;
    if ({hit_hi, hit_lo} !== hits || {miss_hi, miss_lo} !== misses)
      fail($sformatf("%s: snapshot reads %0d hits and %0d misses, bench counts %0d and %0d",
                     when, {hit_hi, hit_lo}, {miss_hi, miss_lo}, hits, misses));
    else
      $display("counters %s: %0d hits, %0d misses", when, hits, misses);
  endtask

  // RESET HELPERS
  task automatic core_reset(int low_cycles);
    @(negedge clk);
    rst_n = 0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1;
    in_flight.delete();
    used_lines = 0;
    first_after_reset = 1;
    first_accept_edge = -1;
  endtask

  task automatic ring_reset(int low_cycles);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (low_cycles) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic power_on();
    fork
      begin
        repeat (6) @(negedge ring_clk);
        ring_rst_n = 1;
      end
      begin
        repeat (20) @(negedge clk);
        rst_n = 1;
      end
    join
    repeat (8) @(posedge ring_clk);
  endtask

  task automatic finish_test();
    drain();
    check_fills_done();
    check_way_order(64'hF000);
    check_counters("at end of run");
    idle(10);
    finish_run();
  endtask


  // ENABLE HELPERS
  // The node must act on ENABLE within 4 cycles. One more edge is allowed for a registered req_ready.
  realtime last_accept_time = 0;
  realtime first_accept_time = 0;
  bit      watch_accept = 0;

  function automatic int edges_after(realtime from, realtime to);
    return int'($ceil((to - from) / period_ns));
  endfunction

  task automatic disable_requests();
    realtime data_time;
    u_ring.write(CTRL, 16'h0000);
    data_time = u_ring.data_word_time;
    enable_off = 1;
    if (last_accept_time > data_time && edges_after(data_time, last_accept_time) > 5)
      fail($sformatf("request accepted %0d cycles after the ENABLE write arrived", edges_after(data_time, last_accept_time)));
    else if (last_accept_time > data_time)
      $display("note: last request accepted %0d cycles after the ENABLE write arrived", edges_after(data_time, last_accept_time));
  endtask

  task automatic enable_requests();
    realtime data_time;
    enable_off = 0;
    watch_accept = 1;
    u_ring.write(CTRL, ENABLE);
    data_time = u_ring.data_word_time;
    repeat (200) begin
      if (!watch_accept)
        break;
      @(posedge clk);
    end
    if (watch_accept)
      fail("no request accepted after ENABLE was set again");
    else if (edges_after(data_time, first_accept_time) > 5)
      fail($sformatf("first request accepted %0d cycles after ENABLE was set", edges_after(data_time, first_accept_time)));
    else
      $display("note: acceptance resumed %0d cycles after the ENABLE write arrived", edges_after(data_time, first_accept_time));
    watch_accept = 0;
  endtask

  always @(posedge clk)
    if (monitor_on && req_valid && req_ready) begin
      last_accept_time = $realtime;
      if (watch_accept) begin
        first_accept_time = $realtime;
        watch_accept = 0;
      end
    end

  // WORKLOAD
  task automatic run_workload();
    longint      base;
    int unsigned requests_before;
    base = 64'h1000;
    u_l2.delay_min = 8;
    u_l2.delay_max = 60;
    tex_ready_pct = 95;
    gap_pct = 10;

    // Misses first
    offer_sweep(base, 2);
    offer_random(200, base, 2, 16, 90, 3);
    drain();

    // Confirm the working set is resident
    for (int pass = 0; pass < 4; pass++) begin
      requests_before = u_l2.requests;
      offer_sweep(base, 2);
      drain();
      if (u_l2.requests == requests_before)
        break;
      if (pass == 3)
        fail("two lines per set still miss after four passes");
    end

    // All hits, one quad offered in every cycle
    tex_ready_pct = 100;
    gap_pct = 0;
    requests_before = u_l2.requests;
    window_quad = next_id;
    window_armed = 1;
    offer_random(1100, base, 2, 16, 100, 0);
    drain();
    if (u_l2.requests != requests_before)
      fail($sformatf("%0d L2 requests in the all-hit phase", u_l2.requests - requests_before));
    if (window_figure < 0) begin
      fail("the 1000-cycle throughput window did not complete");
    end else begin
      $display("FIGURE hit_quads_per_kcycle %0d", window_figure);
      if (window_figure < 1000)
        fail($sformatf("%0d quads left in 1000 all-hit cycles, expected 1000", window_figure));
    end

    finish_test();
  endtask

  // LATENCY
  task automatic run_latency();
    longint      base;
    logic [39:0] lines[4];
    int unsigned requests_before;
    int unsigned id;
    int          worst;
    base = 64'h2000;
    u_l2.delay_min = 4;
    u_l2.delay_max = 12;
    offer_sweep(base, 1, 4);
    drain();

    worst = 0;
    for (int n = 0; n < 24; n++) begin
      bit [3:0] banks;
      int       latency;
      banks = (n < 4) ? 4'hF : 4'($urandom_range(15, 1));
      for (int b = 0; b < 4; b++)
        lines[b] = line_address(b, $urandom_range(3), base);
      requests_before = u_l2.requests;
      id = offer_lines(banks, lines, 2);
      drain();
      latency = int'(left_at[id] - accepted_at[id]);
      if (u_l2.requests != requests_before)
        fail($sformatf("hit quad %0d made an L2 request", id));
      if (latency != HIT_LATENCY)
        fail($sformatf("hit quad %0d left %0d cycles after its request, expected %0d", id, latency, HIT_LATENCY));
      if (latency > worst)
        worst = latency;
      idle($urandom_range(6, 2));
    end

    // No valid slot at all
    id = offer_lines(4'h0, lines, 0);
    drain();

    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 13)
      fail($sformatf("worst hit latency %0d cycles is over the limit of 13", worst));
    finish_test();
  endtask

  // CONFLICTS
  task automatic run_conflicts();
    longint      base;
    logic [39:0] lines[4];
    logic [39:0] same;
    logic [39:0] other;
    int unsigned first;
    int unsigned second;
    int unsigned accepted_before;
    base = 64'h3000;

    // Ten lines on bank 1 set 7 and eight on bank 3 set 0, with slow fills
    u_l2.delay_min = 40;
    u_l2.delay_max = 120;
    for (int n = 0; n < 60; n++) begin
      for (int b = 0; b < 4; b++)
        lines[b] = line_address(b, $urandom_range(15), base + $urandom_range(1));
      lines[1] = line_address(1, 7, base + 16 + $urandom_range(9));
      lines[3] = line_address(3, 0, base + 32 + $urandom_range(7));
      void'(offer_lines(4'hF, lines, 2));
    end
    drain();

    // Full miss queues behind a stopped L2 port
    u_l2.delay_min = 2;
    u_l2.delay_max = 20;
    u_l2.ready_low = 400;
    accepted_before = next_id;
    offer_sweep(base + 64, 2);
    idle(380);
    $display("note: %0d of 32 quads accepted while l2req_ready was low", next_id - accepted_before);
    drain();

    // Back-to-back quads on one set
    u_l2.delay_min = 30;
    u_l2.delay_max = 60;
    for (int b = 0; b < 4; b++) begin
      same = line_address(b, 4 + b, base + 200 + b);
      lines[b] = same;
      first = offer_lines(4'(1 << b), lines);
      second = offer_lines(4'(1 << b), lines);
      drain();
      if (accepted_at[second] != accepted_at[first] + 1)
        fail($sformatf("quads %0d and %0d were not accepted back to back", first, second));
      if (u_l2.count_for(same) != 1)
        fail($sformatf("line %h requested %0d times by two back-to-back quads", same, u_l2.count_for(same)));

      same = line_address(b, 12, base + 210 + b);
      other = line_address(b, 12, base + 220 + b);
      lines[b] = same;
      first = offer_lines(4'(1 << b), lines);
      lines[b] = other;
      second = offer_lines(4'(1 << b), lines);
      drain();
      if (accepted_at[second] != accepted_at[first] + 1)
        fail($sformatf("quads %0d and %0d were not accepted back to back", first, second));
      if (u_l2.count_for(same) != 1 || u_l2.count_for(other) != 1)
        fail($sformatf("lines %h and %h on one set requested %0d and %0d times",
                       same, other, u_l2.count_for(same), u_l2.count_for(other)));
    end

    for (int b = 0; b < 4; b++)
      lines[b] = line_address(b, 9, base + 230);
    first = offer_lines(4'hF, lines);
    second = offer_lines(4'hF, lines);
    drain();
    for (int b = 0; b < 4; b++)
      if (u_l2.count_for(lines[b]) != 1)
        fail($sformatf("line %h requested %0d times by two back-to-back quads", lines[b], u_l2.count_for(lines[b])));

    // Hit on a pending line
    u_l2.delay_min = 80;
    u_l2.delay_max = 80;
    same = line_address(2, 3, base + 300);
    lines[2] = same;
    first = offer_lines(4'b0100, lines);
    idle(20);
    for (int b = 0; b < 4; b++)
      if (b != 2)
        lines[b] = line_address(b, 3, base + 301);
    second = offer_lines(4'hF, lines);
    drain();
    if (u_l2.count_for(same) != 1)
      fail($sformatf("pending line %h requested %0d times", same, u_l2.count_for(same)));
    if (left_at[second] - accepted_at[first] < 80)
      fail("quad that hit a pending line left before the fill");

    // Every pattern of free ways in a set
    u_l2.delay_min = 2;
    u_l2.delay_max = 12;
    for (int pinned = 0; pinned < (1 << WAYS); pinned++)
      way_choice(pinned % 4, (3 * pinned + 1) % SETS, WAYS'(pinned), base + 400 + 16 * pinned);

    count_streams(base + 600);
    fill_under_waiting_hits(base + 700);
    finish_test();
  endtask

  // FILL UNDER WAITING HITS
  // A miss waits at the head, with four quads that hit its pending line behind it, and four more are offered
  // around the fill. The misses use sets 0 to 11 and every other line sets 12 to 15, so that no other line is
  // evicted. The fill is sampled at edge F and clears pending in the bank at F+2. The head sees that
  // through its copy from F+3, so the miss's read command is loaded at F+4 and its texels leave at F+9.
  task automatic fill_under_waiting_hits(longint tag_base);
    logic [39:0] lines[4];
    logic [39:0] missed;
    int unsigned first;
    int          bank;
    gap_pct = 0;
    tex_ready_pct = 100;
    offer_sweep(tag_base, 1);
    drain();
    for (int delay = 0; delay < 12; delay++) begin
      bank = delay % 4;
      for (int b = 0; b < 4; b++)
        lines[b] = line_address(b, $urandom_range(15, 12), tag_base);
      missed = line_address(bank, delay, tag_base + 16 + delay);
      lines[bank] = missed;
      u_l2.held[missed] = 1;
      first = offer_lines(4'hF, lines, 2);
      for (int n = 0; n < 4; n++) begin
        for (int b = 0; b < 4; b++)
          if (b != bank)
            lines[b] = line_address(b, $urandom_range(15, 12), tag_base);
        void'(offer_lines(4'hF, lines, 2));
      end
      wait_requests(u_l2.total_requests + 1, "miss under waiting hits");
      idle(8);
      u_l2.send_fill_at(missed, u_l2.cycle + delay);
      for (int n = 0; n < 4; n++)
        void'(offer_lines(4'(1 << bank) | 4'($urandom), lines, 2));
      drain();
      u_l2.held.delete();
      if (left_at[first] != last_fill + 9)
        fail($sformatf("miss quad %0d left %0d cycles after its fill, expected 9", first, left_at[first] - last_fill));
      for (int unsigned id = first + 1; id <= first + 4; id++)
        if (left_at[id] != left_at[id - 1] + 1)
          fail($sformatf("hit on the filled line, quad %0d, left %0d cycles after quad %0d", id,
                         left_at[id] - left_at[id - 1], id - 1));
    end
  endtask

  // One pattern of free ways in one set. The ways in the pinned mask are held by quads queued behind a quad
  // whose line in the next bank is not filled, and each new miss must take the lowest free way.
  task automatic way_choice(int bank, int set, bit [WAYS-1:0] pinned, longint tag_base);
    logic [39:0] lines[4];
    logic [39:0] own[WAYS];
    logic [39:0] fresh[$];
    logic [39:0] blocker;
    logic [39:0] late;
    int unsigned last_owner;
    int          other;
    bit [3:0]    banks;
    other = (bank + 1) % 4;
    blocker = line_address(other, set, tag_base + 8);
    for (int b = 0; b < 4; b++)
      lines[b] = line_address(b, set, tag_base + 9);

    // One line in each way
    for (int k = 0; k < WAYS; k++) begin
      own[k] = line_address(bank, set, tag_base + k);
      u_l2.expected_id[own[k]] = line_id(bank, set, k);
      u_l2.held[own[k]] = 1;
      lines[bank] = own[k];
      last_owner = offer_lines(4'(1 << bank), lines);
    end

    // Quads that keep the pinned ways
    u_l2.held[blocker] = 1;
    lines[other] = blocker;
    banks = 4'(1 << bank) | 4'(1 << other);
    for (int k = 0; k < WAYS; k++)
      if (pinned[k]) begin
        lines[bank] = own[k];
        void'(offer_lines(banks, lines));
        banks = 4'(1 << bank);
      end
    wait_offered();
    for (int k = 0; k < WAYS; k++)
      u_l2.held.delete(own[k]);
    wait_left(last_owner, "way pattern");

    // New misses take the free ways from the lowest up
    for (int k = 0; k < WAYS; k++)
      if (!pinned[k]) begin
        fresh.push_back(line_address(bank, set, tag_base + 4 + fresh.size()));
        u_l2.expected_id[fresh[$]] = line_id(bank, set, k);
        u_l2.held[fresh[$]] = 1;
        lines[bank] = fresh[$];
        void'(offer_lines(4'(1 << bank), lines));
      end

    // One more miss finds every way pinned and waits without a request
    late = line_address(bank, set, tag_base + 7);
    lines[bank] = late;
    void'(offer_lines(4'(1 << bank), lines));
    wait_offered();
    idle(40);
    check_expected_ids($sformatf("way pattern %b", pinned));
    if (u_l2.count_for(late) != 0)
      fail($sformatf("way pattern %b: miss on a set with every way pinned made a request", pinned));

    u_l2.held.delete();
    drain();
    if (u_l2.count_for(late) != 1)
      fail($sformatf("way pattern %b: waiting miss requested %0d times", pinned, u_l2.count_for(late)));
  endtask

  // Hits on one line in every n-th cycle. At a spacing of five the lookup of one quad and the read of the
  // quad five ahead change the line's count in the same cycle, and at six the line is looked up in the cycle
  // after its count returns to zero.
  task automatic count_streams(longint tag_base);
    logic [39:0] lines[4];
    offer_sweep(tag_base, 1);
    drain();
    gap_pct = 0;
    tex_ready_pct = 100;
    for (int spacing = 3; spacing <= 7; spacing++)
      for (int first = 0; first < SETS; first += spacing)
        for (int n = 0; n < 4 * spacing; n++) begin
          for (int b = 0; b < 4; b++)
            lines[b] = line_address(b, (first + n % spacing + 3 * b) % SETS, tag_base);
          void'(offer_lines(4'hF, lines));
        end
    drain();
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    longint      base;
    logic [39:0] lines[4];
    longint      previous;
    int unsigned first;
    base = 64'h4000;
    u_l2.delay_min = 2;
    u_l2.delay_max = 40;
    gap_pct = 5;

    // Random low periods on both ready inputs
    offer_random(400, base, 3, 16, 80, 3);
    for (int n = 0; n < 6; n++)
      void'(offer_lines(4'h0, lines));
    tex_ready_pct = 70;
    u_l2.ready_pct = 70;
    while (offered.size() > 0 || in_flight.size() > 0) begin
      case ($urandom_range(3))
        0: tex_low = $urandom_range(60, 1);
        1: u_l2.ready_low = $urandom_range(60, 1);
        2: tex_low = $urandom_range(250, 150);
        default: ;
      endcase
      idle($urandom_range(80, 10));
      if (cycle - last_progress > 1000) begin
        fail("no progress under backpressure");
        finish_run();
      end
    end
    tex_ready_pct = 100;
    u_l2.ready_pct = 100;
    drain();

    // With tex_ready low, acceptance stops only once the 64 entries of the reorder FIFO are taken
    load_lines(base + 200, 1);
    tex_low = 600;
    idle(2);
    first = next_id;
    offer_random(100, base + 200, 1, 16, 100, 0);
    idle(400);
    if (next_id - first < 64 || offered.size() == 0)
      fail($sformatf("%0d quads accepted while tex_ready was low, expected at least 64 and then a stop",
                     next_id - first));
    else
      $display("note: %0d quads accepted while tex_ready was low", next_id - first);
    tex_low = 0;
    drain();

    // A burst of misses in one bank gives one request per cycle
    gap_pct = 0;
    u_l2.delay_min = 10;
    u_l2.delay_max = 30;
    u_l2.log.delete();
    for (int n = 0; n < 24; n++) begin
      lines[3] = line_address(3, n % 16, base + 100 + n / 16);
      void'(offer_lines(4'b1000, lines));
    end
    drain();
    if (u_l2.log.size() != 24) begin
      fail($sformatf("miss burst made %0d L2 requests, expected 24", u_l2.log.size()));
    end else begin
      previous = u_l2.log[0].cycle;
      for (int n = 1; n < 24; n++) begin
        if (u_l2.log[n].cycle != previous + 1)
          fail($sformatf("miss burst: request %0d came %0d cycles after the one requests_before", n, u_l2.log[n].cycle - previous));
        previous = u_l2.log[n].cycle;
      end
    end

    finish_test();
  endtask

  // OUTPUT AND FIFO CREDITS
  task automatic run_credits();
    longint base;
    base = 64'hA000;
    u_l2.delay_min = 2;
    u_l2.delay_max = 12;
    gap_pct = 0;
    output_slots(5, base);
    output_slots(12, base + 16);
    fifo_credits_full(base + 32);
    finish_test();
  endtask

  // The output holds exactly OUTPUT_SLOTS quads while tex_ready is low. Ways 0 to 2 of one set are loaded in
  // order and then held by quads that wait at the texel port. The sixth quad releases way 2 when it issues, and
  // the seventh keeps way 1 at the head, so a new miss on the set must take way 2. One slot fewer leaves no free
  // way, and one more frees way 1 as well.
  task automatic output_slots(int set, longint tag_base);
    logic [39:0] own[WAYS];
    logic [39:0] fresh;
    int unsigned first;
    int unsigned requests_before;
    longint      start;
    for (int k = 0; k < WAYS; k++) begin
      own[k] = line_address(0, set, tag_base + k);
      u_l2.expected_id[own[k]] = line_id(0, set, k);
      u_l2.held[own[k]] = 1;
      void'(offer(single_line_quad(own[k], k[0])));
    end
    wait_requests(u_l2.total_requests + WAYS, "loading the ways");
    check_expected_ids("output slots, loading");
    u_l2.held.delete();
    drain();

    // Quads held at the texel port
    tex_low = 100000;
    first = next_id;
    for (int n = 0; n < OUTPUT_SLOTS - 1; n++)
      void'(offer(single_line_quad(own[0], n[0])));
    void'(offer(single_line_quad(own[2], 0)));
    void'(offer(single_line_quad(own[1], 0)));
    void'(offer(single_line_quad(own[0], 1)));
    wait_offered();
    idle(40);

    // The new miss shows which ways were released
    fresh = line_address(0, set, tag_base + 8);
    u_l2.expected_id[fresh] = line_id(0, set, 2);
    u_l2.held[fresh] = 1;
    requests_before = u_l2.total_requests;
    void'(offer(single_line_quad(fresh, 1)));
    start = cycle;
    while (u_l2.total_requests == requests_before && cycle - start < 100)
      @(posedge clk);
    if (u_l2.total_requests == requests_before)
      fail($sformatf("set %0d: no way released with tex_ready low, so fewer than %0d quads were issued",
                     set, OUTPUT_SLOTS));
    check_expected_ids($sformatf("set %0d with %0d quads held at the texel port", set, OUTPUT_SLOTS));

    // Released, every held quad leaves in order and without a gap. The new line's fill waits until they have
    // left, because a fill in the fill register holds back issue to its bank.
    tex_low = 0;
    wait_left(first + OUTPUT_SLOTS + 1, "quads held at the texel port");
    u_l2.held.delete();
    drain();
    for (int unsigned id = first + 1; id < first + OUTPUT_SLOTS + 2; id++)
      if (left_at[id] != left_at[id - 1] + 1)
        fail($sformatf("quad %0d left %0d cycles after quad %0d once tex_ready rose", id,
                       left_at[id] - left_at[id - 1], id - 1));
  endtask

  // With tex_ready low and every line a hit, acceptance stops with QUADS_HELD quads in flight. Each single
  // texel transfer then lets the head issue at the next edge, where the FIFO reads an entry, and the entry's
  // credit lets one waiting quad in two edges after that read.
  task automatic fifo_credits_full(longint tag_base);
    int unsigned first;
    int unsigned accepted;
    int unsigned oldest;
    longint      start;
    longint      quiet;
    load_lines(tag_base, 1);

    tex_ready_pct = 0;
    first = next_id;
    offer_random(2 * QUADS_HELD, tag_base, 1, 16, 100, 2);
    start = cycle;
    quiet = cycle;
    while (cycle - quiet < 30 && cycle - start < 500) begin
      @(posedge clk);
      if (req_ready)
        quiet = cycle;
    end
    if (req_ready || offered.size() == 0)
      fail("acceptance did not stop with tex_ready low");
    if (next_id - first != QUADS_HELD)
      fail($sformatf("%0d quads accepted with tex_ready low, expected %0d", next_id - first, QUADS_HELD));
    else
      $display("note: %0d quads accepted with tex_ready low", next_id - first);

    // One transfer at a time
    for (int n = 0; n < 4; n++) begin
      oldest = in_flight[0].id;
      accepted = next_id;
      tex_high = 1;
      idle(20);
      if (!left_at.exists(oldest)) begin
        fail($sformatf("quad %0d did not leave on a single tex_ready pulse", oldest));
      end else if (next_id != accepted + 1) begin
        fail($sformatf("%0d quads accepted after one texel transfer with the FIFO full, expected 1",
                       next_id - accepted));
      end else if (accepted_at[accepted] != left_at[oldest] + 3) begin
        fail($sformatf("quad %0d accepted %0d edges after the texel transfer that freed its credit, expected 3",
                       accepted, accepted_at[accepted] - left_at[oldest]));
      end
      if (req_ready)
        fail("req_ready high again before the next texel transfer");
    end

    // Released, the held quads and those still offered leave one in every cycle
    oldest = in_flight[0].id;
    tex_ready_pct = 100;
    drain();
    for (int unsigned id = oldest + 1; id < next_id; id++)
      if (left_at[id] != left_at[id - 1] + 1) begin
        fail($sformatf("quad %0d left %0d cycles after quad %0d in the all-hit stream after the stall", id,
                       left_at[id] - left_at[id - 1], id - 1));
        break;
      end
  endtask

  // INVALIDATE
  task automatic run_invalidate();
    longint      resident;
    longint      window;
    int unsigned requests_before;
    int unsigned counts[logic [39:0]];
    bit          done;
    resident = 64'h5000;
    window = 64'h5100;
    u_l2.delay_min = 4;
    u_l2.delay_max = 20;
    offer_sweep(resident, 1);
    drain();

    // Writing 0 starts nothing
    requests_before = u_l2.requests;
    u_ring.write(CTRL, ENABLE);
    ring_expect(CTRL, ENABLE, "CTRL after writing INVALIDATE 0");
    offer_sweep(resident, 1);
    drain();
    if (u_l2.requests != requests_before)
      fail($sformatf("%0d L2 requests for resident lines after INVALIDATE was written 0", u_l2.requests - requests_before));

    // Slow misses in flight when the invalidate is written
    u_l2.delay_min = 60;
    u_l2.delay_max = 150;
    offer_random(40, resident, 2, 16, 100, 2);
    while (offered.size() > 0)
      @(posedge clk);

    // Window quads use other lines, so their data may come from either epoch
    epoch_last = epoch_first + 1;
    u_l2.forget_lines();
    u_l2.track_lines = 0;
    done = 0;
    fork
      begin
        ring_pulse(INVALIDATE, ENABLE, "INVALIDATE");
        done = 1;
      end
      begin
        while (!done) begin
          offer_random(1, window, 1, 16, 100, 2);
          idle($urandom_range(4, 1));
        end
      end
    join
    // The epoch changes well after the last window quad, so that every request made before it carries the old epoch
    while (offered.size() > 0)
      @(posedge clk);
    idle(50);
    u_l2.forget_lines();
    u_l2.track_lines = 1;
    u_l2.epoch = u_l2.epoch + 1;
    epoch_first = u_l2.epoch;
    epoch_last = u_l2.epoch;

    // Every resident line is fetched again with the new data
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 16; s++)
        for (int k = 0; k < 2; k++)
          counts[line_address(b, s, resident + k)] = u_l2.count_for(line_address(b, s, resident + k));
    u_l2.delay_min = 4;
    u_l2.delay_max = 40;
    offer_sweep(resident, 2);
    offer_random(60, resident, 2, 16, 100, 2);
    drain();
    foreach (counts[addr])
      if (u_l2.count_for(addr) == counts[addr])
        fail($sformatf("line %h was not requested again after the invalidate", addr));

    // Invalidate while idle
    u_l2.forget_lines();
    ring_pulse(INVALIDATE, ENABLE, "INVALIDATE");
    u_l2.epoch = u_l2.epoch + 1;
    epoch_first = u_l2.epoch;
    epoch_last = u_l2.epoch;
    requests_before = u_l2.requests;
    offer_sweep(resident, 1);
    drain();
    if (u_l2.requests - requests_before != 64)
      fail($sformatf("%0d L2 requests for 64 lines after an idle invalidate", u_l2.requests - requests_before));

    invalidate_without_credit();
    replay_release_before_read();
    invalidate_while_stalled(0);
    invalidate_while_stalled(1);
    finish_test();
  endtask

  // INVALIDATE BEHIND A STALLED REQUEST STAGE
  // The texture changes in memory while four lines are cached, and INVALIDATE is written while misses stall the
  // request stage. The bit must read 1 until the marker is in the lookup stream, and the first draw after it
  // reads 0 must fetch every line again with the new data. The second pass clears ENABLE while the invalidate
  // waits, and the marker must still go.
  task automatic invalidate_while_stalled(bit disabled);
    logic [39:0] resident[4];
    logic [39:0] lines[4];
    logic [15:0] value;
    int unsigned counts[4];
    int unsigned requests_before;
    int          tries;
    longint      tag;
    tag = disabled ? 64'h5600 : 64'h5500;
    for (int b = 0; b < 4; b++)
      resident[b] = line_address(b, 6 + b, tag);
    void'(offer_lines(4'hF, resident));
    drain();

    // New texture data in memory
    u_l2.epoch = u_l2.epoch + 1;
    epoch_first = u_l2.epoch;
    epoch_last = u_l2.epoch;

    // Three quads pin set 11 of bank 0 and the six behind them wait for a way
    requests_before = u_l2.total_requests;
    for (int n = 0; n < WAYS + 6; n++) begin
      lines[0] = line_address(0, 11, tag + 16 + n);
      u_l2.held[lines[0]] = 1;
      void'(offer_lines(4'b0001, lines));
    end
    wait_requests(requests_before + WAYS, "stalling the request stage");
    idle(40);
    if (req_ready)
      fail("req_ready high with the request stage stalled");

    u_ring.write(CTRL, ENABLE | INVALIDATE);
    if (disabled)
      disable_requests();
    repeat (5) begin
      u_ring.read(CTRL, value);
      if ((value & INVALIDATE) == 0)
        fail("INVALIDATE reads 0 while the request stage is stalled");
    end

    u_l2.held.delete();
    tries = 0;
    do begin
      u_ring.read(CTRL, value);
      tries++;
    end while ((value & INVALIDATE) != 0 && tries < 20);
    if ((value & INVALIDATE) != 0)
      fail($sformatf("INVALIDATE still reads 1 %0d reads after the stall was released, ENABLE %0d", tries, !disabled));
    if ((value & ENABLE) != (disabled ? 16'h0000 : ENABLE))
      fail($sformatf("CTRL reads %h after the invalidate", value));

    // The first draw after the bit reads 0
    u_l2.forget_lines();
    for (int b = 0; b < 4; b++)
      counts[b] = u_l2.count_for(resident[b]);
    void'(offer_lines(4'hF, resident));
    if (disabled)
      enable_requests();
    drain();
    for (int b = 0; b < 4; b++)
      if (u_l2.count_for(resident[b]) == counts[b])
        fail($sformatf("line %h, valid before the invalidate, hit after INVALIDATE read 0 with ENABLE %0d",
                       resident[b], !disabled));
      else if (u_l2.count_for(resident[b]) != counts[b] + 1)
        fail($sformatf("line %h requested %0d times by one quad after the invalidate", resident[b],
                       u_l2.count_for(resident[b]) - counts[b]));
  endtask

  // The marker needs a lookup credit in every bank, so INVALIDATE must read 1 while bank 0 has none
  task automatic invalidate_without_credit();
    longint      resident;
    logic [39:0] lines[4];
    logic [15:0] value;
    int unsigned requests_before;
    int          tries;
    resident = 64'h5300;
    load_lines(resident, 1);

    // Three quads pin set 3 of bank 0, and the six behind them wait for a way
    requests_before = u_l2.total_requests;
    for (int n = 0; n < WAYS + 6; n++) begin
      lines[0] = line_address(0, 3, resident + 16 + n);
      u_l2.held[lines[0]] = 1;
      void'(offer_lines(4'b0001, lines));
    end
    wait_requests(requests_before + WAYS, "pinning a set");
    idle(40);
    if (req_ready)
      fail("req_ready high while bank 0 has no lookup credit");

    u_ring.write(CTRL, ENABLE | INVALIDATE);
    repeat (3) begin
      u_ring.read(CTRL, value);
      if ((value & INVALIDATE) == 0)
        fail("INVALIDATE reads 0 while no marker can be sent");
    end

    u_l2.held.delete();
    tries = 0;
    do begin
      u_ring.read(CTRL, value);
      tries++;
    end while ((value & INVALIDATE) != 0 && tries < 20);
    if ((value & INVALIDATE) != 0)
      fail("INVALIDATE still reads 1 after the bank was released");
    drain();

    // Every line resident before the write misses
    u_l2.forget_lines();
    requests_before = u_l2.requests;
    offer_sweep(resident, 1);
    drain();
    if (u_l2.requests - requests_before != 4 * SETS)
      fail($sformatf("%0d L2 requests for %0d lines after an invalidate that waited for credits",
                     u_l2.requests - requests_before, 4 * SETS));
  endtask

  // CASE murphi_release_before_read
  // The third way is pinned as well, so that the last miss waits for the first way as it did with two ways.
  // The fill that lets quad 0 issue is sent at several delays around the arrival of the invalidate marker.
  task automatic replay_release_before_read();
    logic [39:0] line[4];
    int unsigned first;
    int unsigned requests_before;
    for (int delay = 0; delay <= 40; delay += 4) begin
      for (int n = 0; n < 4; n++) begin
        line[n] = line_address(0, 0, 64'h5400 + 8 * delay + n);
        u_l2.held[line[n]] = 1;
      end
      u_l2.expected_id[line[0]] = line_id(0, 0, 0);
      u_l2.expected_id[line[1]] = line_id(0, 0, 1);
      u_l2.expected_id[line[2]] = line_id(0, 0, 2);
      requests_before = u_l2.total_requests;
      first = offer(single_line_quad(line[0], 0));
      void'(offer(single_line_quad(line[1], 0)));
      void'(offer(single_line_quad(line[1], 1)));
      void'(offer(single_line_quad(line[2], 0)));
      wait_requests(requests_before + 3, "release before read");
      check_expected_ids("release before read");

      u_l2.expected_id[line[3]] = line_id(0, 0, 0);
      void'(offer(single_line_quad(line[3], 0)));
      fork
        ring_pulse(INVALIDATE, ENABLE, "INVALIDATE");
        begin
          idle(delay);
          if (u_l2.count_for(line[3]) != 0)
            fail("miss on a set with every way pinned was requested before a way was released");
          u_l2.send_fill(line[0]);
        end
      join
      wait_left(first, "release before read");
      idle(10);
      if (u_l2.total_requests != requests_before + 4)
        fail($sformatf("%0d L2 requests in the release before read case, expected 4",
                       u_l2.total_requests - requests_before));
      u_l2.held.delete();
      drain();
      check_expected_ids("release before read");
    end
  endtask

  // CORE RESET
  task automatic run_core_reset();
    longint      base;
    logic [39:0] lines[4];
    int unsigned first;
    int unsigned requests_before;
    bit          polling;
    bit          saw_not_ready;
    logic [15:0] value;
    int unsigned stale;
    base = 64'h6000;
    u_l2.delay_min = 4;
    u_l2.delay_max = 20;
    offer_sweep(base, 1);
    drain();
    check_counters("before the core reset");

    // Hits held at the texel port, and every way of every set pinned behind slow fills
    tex_ready_pct = 0;
    offer_random(4, base, 1, 16, 100, 2);
    u_l2.delay_min = 150;
    u_l2.delay_max = 300;
    first = next_id + offered.size();
    offer_sweep(base + 16, WAYS);
    offer_random(20, base, 1, 16, 100, 2);
    while (next_id < first + SETS * WAYS)
      @(posedge clk);
    idle(10);

    // Core reset alone, with the ring polling
    polling = 1;
    saw_not_ready = 0;
    fork
      begin
        while (polling) begin
          u_ring.read(STATUS, value);
          if (value == 16'h0000)
            saw_not_ready = 1;
          else if (value != 16'h0001)
            fail($sformatf("STATUS reads %h", value));
          ring_expect(CTRL, ENABLE, "CTRL during the core reset");
        end
      end
      begin
        idle(20);
        fork
          core_reset(120);
          begin
            idle(30);
            u_l2.inject_fill(8'h45, {16{32'hDEAD_BEEF}});
          end
        join
        stale = u_l2.stale_count();
        tex_ready_pct = 100;
        u_l2.delay_min = 4;
        u_l2.delay_max = 30;
        idle(200);
        polling = 0;
      end
    join
    if (!saw_not_ready)
      fail("STATUS never read 0 during a 120-cycle core reset");
    if (stale == 0)
      fail("no L2 request was left inside the L2 across the core reset");
    else
      $display("note: %0d L2 requests inside the L2 across the core reset", stale);
    if (first_accept_edge != 4)
      fail($sformatf("request held across the reset was accepted at edge %0d after release, expected 4", first_accept_edge));
    ring_expect(STATUS, 16'h0001, "STATUS after the core reset");
    ring_expect(HIT_LO, 0, "HIT_LO after the core reset");
    ring_expect(HIT_HI, 0, "HIT_HI after the core reset");
    ring_expect(MISS_LO, 0, "MISS_LO after the core reset");
    ring_expect(MISS_HI, 0, "MISS_HI after the core reset");
    drain();

    // Lines pinned at the reset are invalid after it
    requests_before = u_l2.total_requests;
    offer_sweep(base + 16, WAYS);
    drain();
    if (u_l2.total_requests - requests_before != 4 * SETS * WAYS)
      fail($sformatf("%0d L2 requests for %0d lines that were valid before the core reset",
                     u_l2.total_requests - requests_before, 4 * SETS * WAYS));

    // Every count was cleared, so every way of every set takes a new line
    check_way_order(base + 32);

    // Spurious fills for resident lines are dropped
    for (int b = 0; b < 4; b++) begin
      logic [39:0] addr;
      bit          found;
      found = 0;
      foreach (u_l2.holder_of[held])
        if (!found && held[1:0] == 2'(b)) begin
          addr = held;
          found = 1;
        end
      if (!found) begin
        fail($sformatf("no resident line on record in bank %0d", b));
        continue;
      end
      u_l2.inject_fill(u_l2.holder_of[addr], ~line_data(addr, u_l2.epoch));
      idle(3);
      requests_before = u_l2.requests;
      lines[b] = addr;
      void'(offer_lines(4'(1 << b), lines));
      drain();
      if (u_l2.requests != requests_before)
        fail($sformatf("resident line %h missed after a spurious fill", addr));
    end
    // Way 3 does not exist, so its fills are dropped
    u_l2.inject_fill(8'hFF, '0);
    offer_random(40, base + 32, 4, 16, 100, 2);
    drain();

    replay_reset_outstanding_fill();
    stale_answer_across_reset();
    enable_across_core_reset();
    traffic_through_core_reset();
    if (u_l2.stale_count() != 0)
      fail($sformatf("%0d requests from before a core reset still inside the L2", u_l2.stale_count()));
    finish_test();
  endtask

  // STALE L2 ANSWER
  // Line A's request is held inside the L2 across a 10-cycle core reset, and line B of the same set then gets
  // A's line ID. The L2 answers A after that, and its port must discard the answer. With +stale_fills the L2
  // model delivers it, and the fill port check must fail.
  task automatic stale_answer_across_reset();
    logic [39:0] old_line;
    logic [39:0] new_line;
    int unsigned discarded_before;
    old_line = line_address(1, 9, 64'h6800);
    new_line = line_address(1, 9, 64'h6801);
    u_l2.held[old_line] = 1;
    u_l2.held[new_line] = 1;
    u_l2.expected_id[old_line] = line_id(1, 9, 0);
    void'(offer(single_line_quad(old_line, 0)));
    wait_requests(u_l2.total_requests + 1, "request for line A");
    check_expected_ids("line A before the reset");
    idle(5);

    core_reset(10);
    u_l2.expected_id[new_line] = line_id(1, 9, 0);
    void'(offer(single_line_quad(new_line, 1)));
    wait_requests(u_l2.total_requests + 1, "request for line B");
    check_expected_ids("line B after the reset");

    discarded_before = u_l2.discarded;
    u_l2.send_fill(old_line);
    idle(10);
    u_l2.held.delete();
    drain();
    if (!u_l2.deliver_stale && u_l2.discarded != discarded_before + 1)
      fail("the L2 answer to line A from before the reset was not discarded");
  endtask

  // ENABLE ACROSS A CORE RESET
  // ENABLE lives in the ring domain, so a core reset must leave it clear.
  task automatic enable_across_core_reset();
    int unsigned accepted;
    int          ready_edges;
    disable_requests();
    offer_random(20, 64'h6900, 1, 16, 100, 2);
    core_reset(10);
    accepted = next_id;
    ready_edges = 0;
    repeat (200) begin
      @(negedge clk);
      if (req_ready)
        ready_edges++;
    end
    if (ready_edges != 0 || next_id != accepted)
      fail($sformatf("req_ready high in %0d of 200 cycles after a core reset with ENABLE clear", ready_edges));
    ring_expect(CTRL, 16'h0000, "CTRL after a core reset with ENABLE clear");
    enable_requests();
    drain();
  endtask

  // TRAFFIC THROUGH A SHORT CORE RESET
  // The quads in flight are discarded, and the quads accepted after the reset must all leave with ENABLE still set.
  task automatic traffic_through_core_reset();
    int unsigned accepted;
    u_l2.delay_min = 10;
    u_l2.delay_max = 60;
    offer_random(300, 64'h6A00, 2, 16, 100, 2);
    idle(120);
    core_reset(10);
    accepted = next_id;
    ring_expect(CTRL, ENABLE, "CTRL after a core reset in traffic");
    drain();
    if (next_id - accepted < 100)
      fail($sformatf("only %0d quads accepted after a core reset in traffic", next_id - accepted));
    u_l2.delay_min = 4;
    u_l2.delay_max = 30;
  endtask

  // CASE murphi_reset_outstanding_fill
  // The old line ID comes back in a stray fill in the first cycle after the reset, and must be dropped before
  // the next miss reallocates that ID.
  task automatic replay_reset_outstanding_fill();
    logic [39:0] stale;
    logic [39:0] fresh;
    stale = 40'h00_0000_0041;
    fresh = 40'h00_0000_0081;
    u_l2.held[stale] = 1;
    u_l2.expected_id[stale] = 8'h40;
    void'(offer(single_line_quad(stale, 0)));
    wait_requests(u_l2.total_requests + 1, "request for the line held across the reset");
    check_expected_ids("before the reset");
    idle(5);

    core_reset(5);
    u_l2.held.delete(stale);
    while (core_high_edges < 2)
      @(negedge clk);
    u_l2.inject_fill(8'h40, line_data(stale, u_l2.epoch));

    u_l2.expected_id[fresh] = 8'h40;
    void'(offer(single_line_quad(fresh, 1)));
    drain();
    check_expected_ids("after the stray fill");
    if (u_l2.count_for(fresh) != 1)
      fail($sformatf("line %h requested %0d times after the reset", fresh, u_l2.count_for(fresh)));
  endtask

  // RING RESET
  task automatic run_ring_reset();
    longint      base;
    int unsigned requests_before;
    int unsigned accepted;
    int          resume_edges;
    longint      enable_cycle;
    base = 64'h7000;
    u_l2.delay_min = 4;
    u_l2.delay_max = 30;
    load_lines(base, 2);

    // Ring reset alone in all-hit traffic
    requests_before = u_l2.requests;
    offer_random(700, base, 2, 16, 100, 2);
    idle(50);
    ring_expect(CTRL, ENABLE, "CTRL before the ring reset");
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (3) @(posedge ring_clk);
    u_ring.send_dropped(CTRL);
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (2) @(negedge ring_clk);
    ring_expect(CTRL, ENABLE, "first access after the ring reset");
    ring_expect(STATUS, 16'h0001, "STATUS after the ring reset");
    drain();
    if (u_l2.requests != requests_before)
      fail($sformatf("%0d L2 requests for resident lines around the ring reset", u_l2.requests - requests_before));

    // A ring reset sets ENABLE again. The ring domain's reset acts at the fourth ring_clk edge after the port
    // falls, and the core must accept within 4 cycles of that edge.
    offer_random(300, base, 2, 16, 100, 2);
    idle(30);
    disable_requests();
    idle(100);
    accepted = next_id;
    fork
      ring_reset(6);
      begin
        wait (!ring_rst_n);
        repeat (4) @(posedge ring_clk);
        enable_off = 0;
        enable_cycle = cycle;
        repeat (200) begin
          if (next_id != accepted)
            break;
          @(negedge clk);
        end
      end
    join
    if (next_id == accepted) begin
      fail("requests not accepted again after a ring reset");
    end else begin
      // Edges after the ring_clk edge that set ENABLE, counting the accepting edge
      resume_edges = int'(accepted_at[accepted] - enable_cycle) + 1;
      if (resume_edges > 4)
        fail($sformatf("request accepted at clk edge %0d after a ring reset set ENABLE, limit 4", resume_edges));
      else
        $display("note: request accepted at clk edge %0d after a ring reset set ENABLE", resume_edges);
    end
    ring_expect(CTRL, ENABLE, "CTRL after a ring reset with ENABLE clear");
    drain();

    // A ring reset clears a SNAPSHOT request
    u_ring.write(CTRL, ENABLE | SNAPSHOT);
    ring_reset(6);
    ring_expect(CTRL, ENABLE, "CTRL after a ring reset during SNAPSHOT");
    if (u_l2.requests != requests_before)
      fail($sformatf("%0d L2 requests for resident lines after the ring resets", u_l2.requests - requests_before));

    // Ring reset alone in traffic with misses, which must all complete
    u_l2.delay_min = 10;
    u_l2.delay_max = 60;
    offer_random(300, base + 16, 3, 16, 100, 2);
    idle(60);
    accepted = next_id;
    ring_reset(6);
    idle(20);
    if (next_id - accepted < 10)
      fail($sformatf("only %0d quads accepted across a ring reset in traffic", next_id - accepted));
    drain();
    u_l2.delay_min = 4;
    u_l2.delay_max = 30;

    finish_test();
  endtask

  // RING REGISTERS
  task automatic run_ring_regs();
    longint      base;
    logic [15:0] value;
    int unsigned accepted;
    logic [6:0]  unlisted[7];
    base = 64'h8000;
    unlisted = '{7'h06, 7'h07, 7'h08, 7'h10, 7'h3F, 7'h40, 7'h7F};

    // Reset values
    ring_expect(CTRL, ENABLE, "CTRL reset value");
    ring_expect(STATUS, 16'h0001, "STATUS with the core running");
    for (int r = 2; r <= 5; r++)
      ring_expect(7'(r), 0, "counter register reset value");

    // Unlisted addresses, unlisted bits and read-only registers
    foreach (unlisted[i]) begin
      u_ring.write(unlisted[i], 16'hFFFF);
      ring_expect(unlisted[i], 0, "unlisted register");
    end
    u_ring.write(CTRL, 16'hFFF9);
    ring_expect(CTRL, ENABLE, "CTRL after writing unlisted bits");
    u_ring.write(STATUS, 16'hFFFE);
    ring_expect(STATUS, 16'h0001, "STATUS after a write");
    for (int r = 2; r <= 5; r++) begin
      u_ring.write(7'(r), 16'hFFFF);
      ring_expect(7'(r), 0, "counter register after a write");
    end

    // Packets for later nodes, and responses, pass through
    u_ring.access(0, 0, 1, CTRL, 16'h1234, value);
    if (value !== 16'h1234)
      fail($sformatf("forwarded read data changed to %h", value));
    u_ring.access(0, 1, 5, CTRL, 16'h0000, value);
    u_ring.access(0, 1, 127, CTRL, 16'h0000, value);
    u_ring.access(1, 1, 0, CTRL, 16'h0000, value);
    u_ring.access(1, 0, 0, STATUS, 16'hBEEF, value);
    if (value !== 16'hBEEF)
      fail($sformatf("response data changed to %h", value));
    u_ring.access(1, 1, 3, CTRL, 16'h0000, value);
    ring_expect(CTRL, ENABLE, "CTRL after packets for other nodes");

    // Counters against the bench
    u_l2.delay_min = 4;
    u_l2.delay_max = 40;
    offer_random(150, base, 3, 16, 80, 2);
    drain();
    check_counters("after the first traffic");
    offer_random(100, base, 4, 16, 80, 2);
    drain();
    check_counters("after the second traffic");

    // ENABLE cleared in traffic
    u_l2.delay_min = 30;
    u_l2.delay_max = 80;
    offer_random(300, base + 16, 3, 16, 100, 2);
    idle(40);
    disable_requests();
    ring_expect(CTRL, 16'h0000, "CTRL with ENABLE clear");
    repeat (2000) begin
      if (in_flight.size() == 0)
        break;
      @(posedge clk);
    end
    if (in_flight.size() != 0)
      fail($sformatf("%0d quads did not leave after ENABLE was cleared", in_flight.size()));
    accepted = next_id;
    idle(100);
    if (next_id != accepted || offered.size() == 0)
      fail("requests accepted, or none left waiting, while ENABLE was clear");
    enable_requests();
    drain();

    finish_test();
  endtask

  // FILLS AGAINST READS, SLOT ORDER, SLOT VIOLATIONS
  function automatic logic [39:0] hot_line(int bank);
    return line_address(bank, $urandom_range(7), 64'h9000);
  endfunction

  task automatic run_fill_read();
    logic [39:0] lines[4];
    logic [39:0] fresh;
    int          order[4];
    quad_t       q;
    logic [39:0] late[$];
    u_l2.delay_min = 2;
    u_l2.delay_max = 10;
    offer_sweep(64'h9000, 1, 8);
    drain();

    // A fill lands while the head streams reads of the same bank
    for (int d = 0; d < 16; d++) begin
      tex_ready_pct = 0;
      u_l2.hold = 1;
      u_l2.delay_min = 0;
      u_l2.delay_max = 0;
      for (int n = 0; n < 12; n++) begin
        for (int b = 0; b < 4; b++)
          lines[b] = hot_line(b);
        void'(offer_lines(4'hF, lines, 2));
      end
      fresh = line_address(d % 4, 8 + d % 8, 64'h9100 + d);
      lines[d % 4] = fresh;
      void'(offer_lines(4'hF, lines, 2));
      for (int n = 0; n < 4; n++) begin
        for (int b = 0; b < 4; b++)
          lines[b] = hot_line(b);
        void'(offer_lines(4'hF, lines, 2));
      end
      repeat (500) begin
        if (offered.size() == 0 && u_l2.outstanding.size() == 1)
          break;
        @(posedge clk);
      end
      idle(2);
      tex_ready_pct = 100;
      idle(d);
      u_l2.hold = 0;
      drain();
    end

    // Out-of-order fills
    u_l2.delay_min = 1;
    u_l2.delay_max = 80;
    offer_random(200, 64'h9200, 3, 16, 85, 3);
    void'(offer_lines(4'h0, lines));
    drain();

    // Every slot order
    for (int round = 0; round < 2; round++)
      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++)
          for (int c = 0; c < 4; c++)
            if (a != b && a != c && b != c) begin
              order = '{a, b, c, 6 - a - b - c};
              for (int k = 0; k < 4; k++)
                lines[k] = (round == 0) ? hot_line(k) : line_address(k, $urandom_range(15), 64'h9300 + a);
              void'(offer(texel_quad::make(4'hF, lines, 3, order)));
            end
    drain();

    // Two valid lines in one bank
    violation_expected = 1;
    q = texel_quad::make(4'h0, lines, 0, order);
    q.line_valid = 4'b1011;
    q.line_addr[0 +: 40] = hot_line(0);
    q.line_addr[40 +: 40] = line_address(1, 2, 64'h9400);
    q.line_addr[120 +: 40] = line_address(1, 2, 64'h9401);
    late.push_back(line_address(1, 2, 64'h9401));
    for (int t = 0; t < 16; t++)
      q.texel_slot[2*t +: 2] = 2'($urandom);
    void'(offer(q));

    q.line_valid = 4'b1111;
    for (int s = 0; s < 4; s++) begin
      q.line_addr[40*s +: 40] = line_address(2, 5, 64'h9410 + s);
      if (s > 0)
        late.push_back(line_address(2, 5, 64'h9410 + s));
    end
    void'(offer(q));

    q.line_valid = 4'b1101;
    q.line_addr[0 +: 40] = hot_line(1);
    q.line_addr[80 +: 40] = hot_line(3);
    q.line_addr[120 +: 40] = line_address(3, 11, 64'h9420);
    late.push_back(line_address(3, 11, 64'h9420));
    void'(offer(q));
    drain();
    violation_expected = 0;
    foreach (late[i])
      if (u_l2.count_for(late[i]) != 0)
        fail($sformatf("line %h of a higher slot in a shared bank was requested", late[i]));

    // Later quads are unaffected and fetch those lines normally
    foreach (late[i]) begin
      for (int b = 0; b < 4; b++)
        lines[b] = hot_line(b);
      lines[late[i][1:0]] = late[i];
      void'(offer_lines(4'hF, lines, 2));
    end
    drain();
    foreach (late[i])
      if (u_l2.count_for(late[i]) != 1)
        fail($sformatf("line %h requested %0d times, expected once", late[i], u_l2.count_for(late[i])));

    replay_fill_read_collision();
    finish_test();
  endtask

  // CASE murphi_fill_read_collision
  // Quad 0 issues three cycles after its own fill sits in the top's fill register, because the head sees pending
  // through its own copy. A spacing of three puts the second fill in that register in the cycle of the read, and
  // two and four fall either side of it.
  task automatic replay_fill_read_collision();
    logic [39:0] older;
    logic [39:0] newer;
    for (int offset = 1; offset <= 5; offset++) begin
      older = line_address(0, 0, 64'h9500 + 2 * offset);
      newer = line_address(0, 0, 64'h9501 + 2 * offset);
      u_l2.held[older] = 1;
      u_l2.held[newer] = 1;
      u_l2.expected_id[older] = line_id(0, 0, 0);
      u_l2.expected_id[newer] = line_id(0, 0, 1);
      void'(offer(single_line_quad(older, 0)));
      void'(offer(single_line_quad(newer, 1)));
      wait_requests(u_l2.total_requests + 2, "fill and read collision");
      idle(20);
      u_l2.send_fill_at(older, u_l2.cycle + 2);
      u_l2.send_fill_at(newer, u_l2.cycle + 2 + offset);
      drain();
      u_l2.held.delete();
      check_expected_ids("fill and read collision");
    end
  endtask

  // CONTROL WRITES ACROSS THE ACKNOWLEDGE WINDOW
  // Fills come one cycle after each request. The first write of a pair sends a marker, and a quad on a fresh
  // line is accepted right behind it, so that the line is valid after that marker. The second write's data word
  // is placed at ring edge first + position, from two edges after the first, across the edge at which the first
  // write's acknowledge clears the bit, and on. A try whose second data word comes before the line's quad was
  // accepted is shown and not judged.
  localparam int WINDOW_FIRST = 2;
  localparam int WINDOW_LAST  = 8;
  localparam int WINDOW_ROUNDS = 6;

  int unsigned window_tries = 0;
  int unsigned window_failed = 0;
  int          offset_seen[int];

  function automatic string request_name(bit snapshot);
    if (snapshot)
      return "SNAPSHOT";
    return "INVALIDATE";
  endfunction

  task automatic poll_ctrl(logic [15:0] bit_mask, logic [15:0] first, int limit, output logic [15:0] value,
                           output int polls);
    value = first;
    polls = 0;
    while ((value & bit_mask) != 0 && polls < limit) begin
      u_ring.read_at(CTRL, u_ring.edge_count + 3, value);
      polls++;
    end
  endtask

  task automatic read_snapshot(output int unsigned hits, output int unsigned misses);
    logic [15:0] hit_lo;
    logic [15:0] hit_hi;
    logic [15:0] miss_lo;
    logic [15:0] miss_hi;
    u_ring.read(HIT_LO, hit_lo);
    u_ring.read(HIT_HI, hit_hi);
    u_ring.read(MISS_LO, miss_lo);
    u_ring.read(MISS_HI, miss_hi);
    hits = {hit_hi, hit_lo};
    misses = {miss_hi, miss_lo};
  endtask

  // The line is fetched once more, and must come back with the contents of the current epoch. Where the write
  // came before the line's quad was accepted, the line may legally hit, and the result is only shown.
  task automatic check_refetch(logic [39:0] line, string where, bit judged, output bit failed);
    int unsigned requests_before;
    bit          missed;
    failed = 0;
    u_l2.forget_lines();
    requests_before = u_l2.count_for(line);
    epoch_first = u_l2.epoch - 1;
    epoch_last = u_l2.epoch;
    watched_id = offer(single_line_quad(line, 0));
    drain();
    epoch_first = u_l2.epoch;
    missed = u_l2.count_for(line) != requests_before;
    if (!judged) begin
      if (missed)
        $display("note: %s: before the line was looked up, not judged (missed)", where);
      else
        $display("note: %s: before the line was looked up, not judged (hit)", where);
    end else if (!missed) begin
      failed = 1;
      fail($sformatf("%s: line %h, valid before the write, hit after INVALIDATE read 0 with no L2 request, and returned %s contents",
                     where, line, watched_data === line_data(line, u_l2.epoch) ? "new" : "old"));
    end else if (watched_data !== line_data(line, u_l2.epoch)) begin
      failed = 1;
      fail($sformatf("%s: line %h fetched again but returned other than the new contents", where, line));
    end
  endtask

  task automatic window_try(bit snapshot, int position, int try_number, logic [39:0] resident[4],
                            output bit failed);
    logic [15:0] request_bit;
    logic [15:0] behind;
    logic [15:0] value;
    logic [39:0] line;
    longint      first_edge;
    longint      second_edge;
    longint      first_cycle;
    longint      second_cycle;
    realtime     second_time;
    realtime     accept_time;
    int          polls;
    int          offset;
    bit          marked;
    string       where;
    request_bit = snapshot ? SNAPSHOT : INVALIDATE;
    line = line_address(try_number % 4, (try_number / 4) % SETS, 64'hB000 + try_number);
    failed = 0;
    marked = 0;
    accept_time = 0;
    while (u_ring.busy)
      @(posedge ring_clk);
    u_ring.busy = 1;
    first_edge = u_ring.edge_count + 3;
    second_edge = first_edge + position;
    fork
      begin
        u_ring.post_word(u_ring.header(0, 1, 0, CTRL), first_edge - 1);
        u_ring.post_word(ENABLE | request_bit, first_edge);
        u_ring.post_word(u_ring.header(0, 1, 0, CTRL), first_edge + 1);
        u_ring.post_word(ENABLE | request_bit, second_edge);
        u_ring.read_at(CTRL, second_edge + 2, behind);
        poll_ctrl(request_bit, behind, 30, value, polls);
      end
      begin
        wait (u_ring.data_word_edge == second_edge);
        second_time = u_ring.data_word_time;
        second_cycle = cycle;
      end
      begin
        wait (u_ring.data_word_edge == first_edge);
        first_cycle = cycle;
        if (snapshot) begin
          // Four hits counted after the first copy
          idle(7);
          void'(offer_lines(4'hF, resident));
        end else begin
          repeat (40) begin
            @(posedge clk);
            if (!req_ready) begin
              marked = 1;
              break;
            end
          end
          void'(offer(single_line_quad(line, 1)));
          wait_requests(u_l2.total_requests + 1, "line behind the first marker");
          accept_time = last_accept_time;
          u_l2.epoch = u_l2.epoch + 1;
        end
      end
    join
    u_ring.busy = 0;
    drain();

    offset = int'(second_cycle - first_cycle);
    where = $sformatf("%s written again at ring edge +%0d (clk edge +%0d), CTRL %h right behind",
                      request_name(snapshot), position, offset, behind);
    window_tries++;
    if (!snapshot && !marked)
      fail($sformatf("%s: no marker within 40 cycles of the first write", where));
    if ((value & request_bit) != 0) begin
      failed = 1;
      fail($sformatf("%s: the bit still reads 1 after %0d polls", where, polls));
    end else if (snapshot) begin
      int unsigned hits;
      int unsigned misses;
      read_snapshot(hits, misses);
      if (hits != used_lines - u_l2.requests || misses != u_l2.requests) begin
        failed = 1;
        fail($sformatf("%s: snapshot reads %0d hits and %0d misses, bench counts %0d and %0d", where, hits,
                       misses, used_lines - u_l2.requests, u_l2.requests));
      end
    end else begin
      check_refetch(line, where, second_time > accept_time, failed);
    end
    offset_seen[offset] = 1;
    if (failed)
      window_failed++;
  endtask

  task automatic window_sweep(bit snapshot, logic [39:0] resident[4]);
    int unsigned failed_before;
    int unsigned tries_before;
    int unsigned try_number;
    bit          failed;
    string       offsets;
    failed_before = window_failed;
    tries_before = window_tries;
    try_number = 0;
    offset_seen.delete();
    for (int round = 0; round < WINDOW_ROUNDS; round++)
      for (int position = WINDOW_FIRST; position <= WINDOW_LAST; position++) begin
        // Rounds start at other clk phases against the ring edges
        idle(3 + 2 * round);
        window_try(snapshot, position, try_number, resident, failed);
        try_number++;
      end
    offsets = "";
    foreach (offset_seen[o])
      offsets = {offsets, $sformatf(" %0d", o)};
    $display("%s window: %0d of %0d tries failed, second data word at clk edges%s after the first",
             request_name(snapshot), window_failed - failed_before, window_tries - tries_before,
             offsets);
  endtask

  task automatic run_ctrl_window();
    logic [39:0] resident[4];
    cycle_limit = 100000;
    u_l2.delay_min = 1;
    u_l2.delay_max = 1;
    gap_pct = 0;
    tex_ready_pct = 100;

    window_sweep(0, resident);

    for (int b = 0; b < 4; b++)
      resident[b] = line_address(b, 15, 64'hB800);
    void'(offer_lines(4'hF, resident));
    drain();
    window_sweep(1, resident);

    if (window_failed != 0)
      fail($sformatf("%0d of %0d writes of 1 in the acknowledge window were lost", window_failed, window_tries));
    u_l2.delay_min = 4;
    u_l2.delay_max = 30;
    finish_test();
  endtask

  // CONTROL WRITES AFTER A CORE RESET
  // The write's header goes before the reset, and its data word at ring edge position after the last ring
  // edge before rst_n falls. rst_n is low for 5 cycles, so the sweep runs from inside the reset, across the
  // span in which the ring domain has not yet seen the reset or still sees it, and on. With held set, an
  // invalidate is held behind pinned ways when the reset begins.
  localparam int RESET_FIRST = 2;
  localparam int RESET_LAST  = 9;
  localparam int RESET_ROUNDS = 5;
  localparam int RESET_SETTLE = 4;    // clk edges after rst_n rises in which a data word may be dropped

  int unsigned reset_tries = 0;
  int unsigned reset_failed = 0;

  // Three misses pin set 13 of bank 2 behind held fills, six more wait, and INVALIDATE is written
  task automatic hold_invalidate(longint tag_base);
    logic [39:0] lines[4];
    logic [15:0] value;
    int unsigned requests_before;
    requests_before = u_l2.total_requests;
    for (int n = 0; n < WAYS + 6; n++) begin
      lines[2] = line_address(2, 13, tag_base + n);
      u_l2.held[lines[2]] = 1;
      void'(offer_lines(4'b0100, lines));
    end
    wait_requests(requests_before + WAYS, "pinning a set before the reset");
    idle(40);
    u_ring.write(CTRL, ENABLE | INVALIDATE);
    u_ring.read(CTRL, value);
    if ((value & INVALIDATE) == 0)
      fail("INVALIDATE reads 0 with its marker held behind pinned ways");
  endtask

  // Quads still waiting at the request port are taken back while the core domain is in reset
  task automatic withdraw_offers();
    @(negedge clk);
    offered.delete();
    req_valid <= 0;
  endtask

  task automatic reset_try(bit snapshot, bit held, int position, int phase, int try_number, output bit failed);
    logic [15:0] request_bit;
    logic [15:0] behind;
    logic [15:0] value;
    logic [39:0] lines[4];
    longint      data_edge;
    longint      rise_cycle;
    longint      data_cycle;
    realtime     data_time;
    realtime     accept_time;
    realtime     request_time;
    int unsigned requests_before;
    int          polls;
    int          offset;
    bit          go;
    string       where;
    request_bit = snapshot ? SNAPSHOT : INVALIDATE;
    for (int b = 0; b < 4; b++)
      lines[b] = line_address(b, (try_number + 3 * b) % 12, 64'hC000 + try_number);
    failed = 0;
    go = 0;
    if (held)
      hold_invalidate(64'hC800 + 8 * try_number);

    while (u_ring.busy)
      @(posedge ring_clk);
    u_ring.busy = 1;
    fork
      begin
        u_ring.post_word(u_ring.header(0, 1, 0, CTRL), u_ring.edge_count + 2);
        repeat (phase)
          @(negedge clk);
        go = 1;
        wait (!rst_n);
        data_edge = u_ring.edge_count + position;
        u_ring.post_word(ENABLE | request_bit, data_edge);
        u_ring.read_at(CTRL, data_edge + 2, behind);
        poll_ctrl(request_bit, behind, 40, value, polls);
      end
      begin
        wait (!rst_n);
        wait (u_ring.data_word_edge == data_edge);
        data_time = u_ring.data_word_time;
        data_cycle = cycle;
      end
      begin
        wait (go);
        fork
          core_reset(5);
          begin
            wait (core_low_edges >= 4);
            withdraw_offers();
            void'(offer_lines(snapshot ? 4'hF : 4'h1, lines));
          end
        join
        rise_cycle = cycle;
        requests_before = u_l2.total_requests;
        // The four banks look an idle quad up in one cycle, so its first request shows every lookup done
        wait_requests(requests_before + 1, "lines after the reset");
        accept_time = last_accept_time;
        request_time = last_request_time;
        if (snapshot)
          wait_requests(requests_before + 4, "lines after the reset");
        else
          u_l2.epoch = u_l2.epoch + 1;
      end
    join
    u_ring.busy = 0;
    drain();
    u_l2.held.delete();

    offset = int'(data_cycle - rise_cycle);
    where = $sformatf("%s written at ring edge +%0d after rst_n fell (clk edge +%0d after it rose), CTRL %h right behind",
                      request_name(snapshot), position, offset, behind);
    if (held)
      where = {where, ", invalidate held at the reset"};
    reset_tries++;
    if ((value & request_bit) != 0) begin
      failed = 1;
      fail($sformatf("%s: the bit still reads 1 after %0d polls", where, polls));
    end else if (snapshot) begin
      int unsigned hits;
      int unsigned misses;
      read_snapshot(hits, misses);
      // Before the first request the copy may lack some of the four misses
      if (offset <= RESET_SETTLE)
        $display("note: %s: inside the reset, not judged (%0d hits, %0d misses)", where, hits, misses);
      else if (hits != 0 || misses > 4 || (data_time > request_time && misses != 4)) begin
        failed = 1;
        fail($sformatf("%s: snapshot reads %0d hits and %0d misses, expected 0 and 4", where, hits, misses));
      end
    end else begin
      check_refetch(lines[0], where, offset > RESET_SETTLE && data_time > accept_time, failed);
    end
    if (failed)
      reset_failed++;
  endtask

  // A request in progress at a core reset is dropped: the bit reads 0 soon after, no marker follows, and a
  // line fetched in the first cycle after the reset stays valid
  task automatic reset_drops_request(int try_number);
    logic [39:0] lines[4];
    logic [15:0] value;
    realtime     rise_time;
    longint      ring_start;
    int unsigned requests_before;
    lines[0] = line_address(0, 14, 64'hCF00 + try_number);
    hold_invalidate(64'hCE00 + 8 * try_number);
    idle(try_number);
    gap_times.delete();
    watch_gaps = 1;
    fork
      core_reset(5);
      begin
        wait (core_low_edges >= 4);
        withdraw_offers();
        void'(offer_lines(4'h1, lines));
      end
    join
    rise_time = $realtime;
    ring_start = u_ring.edge_count;
    wait_requests(u_l2.total_requests + 1, "line fetched after the reset");

    while (u_ring.busy)
      @(posedge ring_clk);
    u_ring.busy = 1;
    do
      u_ring.read_at(CTRL, u_ring.edge_count + 3, value);
    while ((value & INVALIDATE) != 0 && u_ring.edge_count - ring_start < 40);
    u_ring.busy = 0;
    if ((value & INVALIDATE) != 0)
      fail($sformatf("held invalidate %0d: INVALIDATE still reads 1 %0d ring cycles after a core reset",
                     try_number, u_ring.edge_count - ring_start));

    idle(40);
    watch_gaps = 0;
    foreach (gap_times[i])
      if (edges_after(rise_time, gap_times[i]) > RESET_SETTLE) begin
        fail($sformatf("held invalidate %0d: req_ready low at clk edge +%0d after the reset, a marker from before it",
                       try_number, edges_after(rise_time, gap_times[i])));
        break;
      end

    requests_before = u_l2.requests;
    void'(offer_lines(4'h1, lines));
    drain();
    u_l2.held.delete();
    if (u_l2.requests != requests_before)
      fail($sformatf("held invalidate %0d: line %h fetched after the reset missed again", try_number, lines[0]));
  endtask

  task automatic reset_sweep(bit snapshot, bit held);
    int unsigned failed_before;
    int unsigned tries_before;
    int unsigned try_number;
    bit          failed;
    string       held_text;
    failed_before = reset_failed;
    tries_before = reset_tries;
    try_number = 80 * snapshot + 40 * held;
    for (int round = 0; round < RESET_ROUNDS; round++)
      for (int position = RESET_FIRST; position <= RESET_LAST; position++) begin
        reset_try(snapshot, held, position, round, try_number, failed);
        try_number++;
      end
    held_text = "";
    if (held)
      held_text = ", invalidate held";
    $display("%s after a core reset%s: %0d of %0d tries failed", request_name(snapshot), held_text,
             reset_failed - failed_before, reset_tries - tries_before);
  endtask

  task automatic run_ctrl_reset();
    cycle_limit = 100000;
    u_l2.delay_min = 1;
    u_l2.delay_max = 1;
    gap_pct = 0;
    tex_ready_pct = 100;

    for (int n = 0; n < 4; n++)
      reset_drops_request(n);

    reset_sweep(0, 0);
    reset_sweep(0, 1);
    reset_sweep(1, 0);
    reset_sweep(1, 1);
    if (reset_failed != 0)
      fail($sformatf("%0d of %0d writes of 1 after a core reset were lost", reset_failed, reset_tries));
    u_l2.delay_min = 4;
    u_l2.delay_max = 30;
    finish_test();
  endtask

  initial begin
    int unsigned seed;
    void'($value$plusargs("test=%s", test));
    seed = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("texel_cache_tb: test %s seed %0d period %0.3f ns", test, seed, period_ns);
    power_on();
    case (test)
      "workload":     run_workload();
      "latency":      run_latency();
      "conflicts":    run_conflicts();
      "backpressure": run_backpressure();
      "invalidate":   run_invalidate();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "ring_regs":    run_ring_regs();
      "fill_read":    run_fill_read();
      "credits":      run_credits();
      "ctrl_window":  run_ctrl_window();
      "ctrl_reset":   run_ctrl_reset();
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase
  end

endmodule
