module texel_ring_agent (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  typedef struct {
    logic [15:0] word;
    bit          any;       // read data, checked by the caller
    longint      due;
  } expect_t;

  int          errors = 0;
  longint      edge_count = 0;
  int          low_edges = 0;
  int          high_edges = 1000;
  bit          in_reset = 0;
  bit          started = 0;       // set once the power-on reset has acted

  expect_t     expected[$];
  int unsigned words_in = 0;
  int unsigned words_out = 0;
  logic [15:0] word_seen[int unsigned];
  realtime     data_word_time;
  longint      data_word_edge;

  bit          want_header = 1;
  bit          read_here;
  bit          busy = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t ring: %s", $time, text);
  endfunction

  function automatic logic [15:0] header(bit response, bit write, int hops, logic [6:0] addr);
    return {response, write, 7'(hops), addr};
  endfunction

  // MONITOR
  always @(posedge ring_clk) begin
    edge_count = edge_count + 1;
    if (!ring_rst_n) begin
      low_edges = low_edges + 1;
      high_edges = 0;
    end else begin
      high_edges = high_edges + 1;
      low_edges = 0;
    end
    in_reset = (!ring_rst_n && low_edges >= 4) || (ring_rst_n && high_edges <= 3);

    if (in_reset) begin
      started = 1;
      want_header = 1;
      if (ring_out_valid)
        fail("ring_out_valid high while the ring domain is in reset");
    end

    while (expected.size() > 0 && expected[0].due < edge_count) begin
      fail($sformatf("ring word %h not seen at its edge", expected[0].word));
      void'(expected.pop_front());
      words_out++;
    end
    if (expected.size() > 0 && expected[0].due == edge_count && in_reset) begin
      void'(expected.pop_front());
      words_out++;
    end

    if (ring_out_valid && !in_reset && started) begin
      if (expected.size() == 0 || expected[0].due != edge_count) begin
        fail($sformatf("unexpected ring word %h", ring_out_data));
      end else begin
        expect_t e;
        e = expected.pop_front();
        if (!e.any && ring_out_data !== e.word)
          fail($sformatf("ring word %h seen, %h expected", ring_out_data, e.word));
        words_out++;
        word_seen[words_out] = ring_out_data;
      end
    end

    if (ring_in_valid && !in_reset && started) begin
      expect_t e;
      e.due = edge_count + 2;
      e.any = 0;
      e.word = ring_in_data;
      if (want_header) begin
        read_here = 0;
        if (!ring_in_data[15] && ring_in_data[13:7] != 0)
          e.word[13:7] = ring_in_data[13:7] - 7'd1;
        else if (!ring_in_data[15]) begin
          e.word[15] = 1;
          read_here = !ring_in_data[14];
        end
      end else begin
        e.any = read_here;
        data_word_time = $realtime;
        data_word_edge = edge_count;
      end
      want_header = !want_header;
      expected.push_back(e);
      words_in++;
    end
  end

  // DRIVER
  task automatic send_packet(logic [15:0] head, logic [15:0] data, int gap);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = head;
    repeat (gap) begin
      @(negedge ring_clk);
      ring_in_valid = 0;
      ring_in_data = 16'($urandom);
    end
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 16'($urandom);
  endtask

  // Send one packet and return the data word that leaves the node
  task automatic access(bit response, bit write, int hops, logic [6:0] addr, logic [15:0] data,
                        output logic [15:0] result);
    int unsigned target;
    int unsigned sent;
    while (busy)
      @(posedge ring_clk);
    busy = 1;
    sent = words_in;
    send_packet(header(response, write, hops, addr), data, $urandom_range(2) == 0 ? $urandom_range(3, 1) : 0);
    target = words_in;
    if (target != sent + 2)
      fail($sformatf("packet for register %h sent while the ring domain was in reset", addr));
    repeat (6) begin
      if (words_out >= target)
        break;
      @(posedge ring_clk);
    end
    if (words_out < target || !word_seen.exists(target)) begin
      fail($sformatf("no response to packet for register %h", addr));
      result = 16'hxxxx;
    end else begin
      result = word_seen[target];
    end
    busy = 0;
  endtask

  task automatic read(logic [6:0] addr, output logic [15:0] value);
    access(0, 0, 0, addr, 16'($urandom), value);
  endtask

  task automatic write(logic [6:0] addr, logic [15:0] value);
    logic [15:0] echo;
    access(0, 1, 0, addr, value, echo);
  endtask

  // POSTED WORDS
  // A word for edge at is driven at the falling edge before it and left on the port. The caller holds busy,
  // and ends a sequence with post_end. Header and data word may be any number of edges apart.
  task automatic post_word(logic [15:0] word, longint at);
    @(negedge ring_clk);
    while (edge_count < at - 1) begin
      ring_in_valid = 0;
      ring_in_data = 16'($urandom);
      @(negedge ring_clk);
    end
    if (edge_count != at - 1)
      fail($sformatf("word %h posted for ring edge %0d at edge %0d", word, at, edge_count + 1));
    ring_in_valid = 1;
    ring_in_data = word;
  endtask

  task automatic post_end();
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 16'($urandom);
  endtask

  // Read whose data word is sampled at edge at, header one edge before
  task automatic read_at(logic [6:0] addr, longint at, output logic [15:0] value);
    int unsigned target;
    post_word(header(0, 0, 0, addr), at - 1);
    post_word(16'($urandom), at);
    post_end();
    target = words_in;
    repeat (4) begin
      if (words_out >= target)
        break;
      @(posedge ring_clk);
    end
    if (words_out < target || !word_seen.exists(target)) begin
      fail($sformatf("no response to the read of register %h at ring edge %0d", addr, at));
      value = 16'hxxxx;
    end else begin
      value = word_seen[target];
    end
  endtask

  // A packet sent while the node is in reset, which must vanish
  task automatic send_dropped(logic [6:0] addr);
    busy = 1;
    send_packet(header(0, 0, 0, addr), 16'h5A5A, 0);
    busy = 0;
  endtask

endmodule
