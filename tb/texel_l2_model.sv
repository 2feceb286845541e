module texel_l2_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_in_reset,  // internal core reset window, from the bench
  input  logic         reset_settling, // rst_n low or just released
  input  logic         l2req_valid,
  output logic         l2req_ready,
  input  logic [39:0]  l2req_addr,
  input  logic [7:0]   l2req_line_id,
  output logic         fill_valid,
  output logic [7:0]   fill_line_id,
  output logic [511:0] fill_data
);
  import texel_tb_pkg::*;

  typedef struct {
    logic [7:0]  line_id;
    logic [39:0] addr;
    int unsigned epoch;
    longint      due;
    bit          stale;           // accepted before the last core reset
  } fetch_t;

  typedef struct {
    longint      cycle;
    logic [39:0] addr;
    logic [7:0]  line_id;
  } request_t;

  // CONTROL, SET BY THE TESTS
  int unsigned ready_pct = 100;
  int unsigned ready_low = 0;     // cycles of l2req_ready forced low
  int unsigned delay_min = 2;
  int unsigned delay_max = 30;
  int unsigned epoch = 0;
  bit          hold = 0;          // keep every fill back
  bit          track_lines = 1;   // off while an invalidate may fall between two requests
  bit          held[logic [39:0]];          // fills kept back for these addresses
  bit          deliver_stale = 0; // answer requests from before a core reset, which breaks the port rule
  logic [7:0]  expected_id[logic [39:0]];   // line ID that the next request for an address must carry

  // STATE AND RECORDS
  longint      cycle = 0;
  int          errors = 0;
  int unsigned requests = 0;      // since the last core reset
  int unsigned total_requests = 0;
  int unsigned discarded = 0;     // responses dropped because their request came before a core reset
  fetch_t      outstanding[$];
  request_t    log[$];
  int unsigned request_count[logic [39:0]];
  bit          referenced[logic [39:0]];

  // A line ID holds its address from the request until the ID is requested again or an invalidate
  logic [7:0]  holder_of[logic [39:0]];
  logic [39:0] held_by[logic [7:0]];

  bit          inject_now = 0;
  bit          fill_injected = 0; // the fill on the port is a directed stray one
  logic [7:0]  inject_id;
  logic [511:0] inject_data;

  logic [39:0] send_addr[$];       // fills to send at a set cycle, whether held or not
  longint      send_cycle[$];

  bit          stalled = 0;
  logic [39:0] stalled_addr;
  logic [7:0]  stalled_id;

  initial begin
    l2req_ready = 0;
    fill_valid = 0;
    deliver_stale = $test$plusargs("stale_fills");
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t l2: %s", $time, text);
  endfunction

  function automatic void forget_lines();
    holder_of.delete();
    held_by.delete();
  endfunction

  function automatic int unsigned count_for(logic [39:0] addr);
    return request_count.exists(addr) ? request_count[addr] : 0;
  endfunction

  function automatic bit is_outstanding(logic [39:0] addr);
    foreach (outstanding[i])
      if (outstanding[i].addr == addr)
        return 1;
    return 0;
  endfunction

  function automatic int unsigned stale_count();
    int unsigned n = 0;
    foreach (outstanding[i])
      if (outstanding[i].stale)
        n++;
    return n;
  endfunction

  task automatic inject_fill(logic [7:0] line_id, logic [511:0] data);
    @(posedge clk);
    inject_id = line_id;
    inject_data = data;
    inject_now = 1;
    @(posedge clk);
    while (inject_now)
      @(posedge clk);
  endtask

  // Sent at the first falling edge at which cycle has reached at, held or not
  function automatic void send_fill_at(logic [39:0] addr, longint at);
    if (!is_outstanding(addr))
      fail($sformatf("no outstanding fill for %h to send", addr));
    send_addr.push_back(addr);
    send_cycle.push_back(at);
  endfunction

  task automatic send_fill(logic [39:0] addr);
    send_fill_at(addr, cycle);
    while (send_addr.size() > 0)
      @(posedge clk);
  endtask

  // REQUEST SIDE
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (core_in_reset && l2req_valid)
      fail("l2req_valid high while the core domain is in reset");

    if (stalled && !reset_settling) begin
      if (!l2req_valid)
        fail($sformatf("l2req_valid dropped before its transfer (addr %h id %h)", stalled_addr, stalled_id));
      else if (l2req_addr != stalled_addr || l2req_line_id != stalled_id)
        fail($sformatf("l2req payload changed while stalled: %h/%h became %h/%h",
                       stalled_addr, stalled_id, l2req_addr, l2req_line_id));
    end
    stalled <= l2req_valid && !l2req_ready;
    stalled_addr <= l2req_addr;
    stalled_id <= l2req_line_id;

    // The L2 is not reset with the core. Requests inside it stay until they are due, and are then
    // discarded at the port.
    if (!rst_n) begin
      foreach (outstanding[i])
        outstanding[i].stale = 1;
      if (l2req_valid && l2req_ready) begin
        fetch_t f;
        f.line_id = l2req_line_id;
        f.addr = l2req_addr;
        f.epoch = epoch;
        f.due = cycle + $urandom_range(delay_max, delay_min);
        f.stale = 1;
        outstanding.push_back(f);
      end
      forget_lines();
      requests <= 0;
    end else if (l2req_valid && l2req_ready) begin
      fetch_t f;
      request_t r;
      if (l2req_line_id[7:6] != l2req_addr[1:0] || l2req_line_id[5:2] != l2req_addr[5:2])
        fail($sformatf("line ID %h does not match bank and set of address %h", l2req_line_id, l2req_addr));
      if (l2req_line_id[1:0] >= WAYS)
        fail($sformatf("line ID %h of address %h names way %0d of %0d", l2req_line_id, l2req_addr,
                       l2req_line_id[1:0], WAYS));
      if (expected_id.exists(l2req_addr)) begin
        if (l2req_line_id != expected_id[l2req_addr])
          fail($sformatf("address %h requested as line %h, expected line %h", l2req_addr, l2req_line_id,
                         expected_id[l2req_addr]));
        expected_id.delete(l2req_addr);
      end
      if (!referenced.exists(l2req_addr))
        fail($sformatf("request for address %h that no accepted quad uses", l2req_addr));
      foreach (outstanding[i])
        if (!outstanding[i].stale && outstanding[i].line_id == l2req_line_id)
          fail($sformatf("line ID %h requested again (addr %h) while its fill for %h is outstanding",
                         l2req_line_id, l2req_addr, outstanding[i].addr));
      if (track_lines && holder_of.exists(l2req_addr))
        fail($sformatf("address %h requested again as line %h while line %h still holds it",
                       l2req_addr, l2req_line_id, holder_of[l2req_addr]));

      if (held_by.exists(l2req_line_id) && holder_of.exists(held_by[l2req_line_id])
          && holder_of[held_by[l2req_line_id]] == l2req_line_id)
        holder_of.delete(held_by[l2req_line_id]);
      held_by[l2req_line_id] = l2req_addr;
      holder_of[l2req_addr] = l2req_line_id;

      f.line_id = l2req_line_id;
      f.addr = l2req_addr;
      f.epoch = epoch;
      f.due = cycle + $urandom_range(delay_max, delay_min);
      f.stale = 0;
      outstanding.push_back(f);
      r.cycle = cycle;
      r.addr = l2req_addr;
      r.line_id = l2req_line_id;
      log.push_back(r);
      request_count[l2req_addr] = count_for(l2req_addr) + 1;
      requests <= requests + 1;
      total_requests <= total_requests + 1;
    end
  end

  // FILL SIDE
  task automatic answer(int pick);
    if (outstanding[pick].stale && !deliver_stale) begin
      discarded++;
    end else begin
      fill_valid <= 1;
      fill_line_id <= outstanding[pick].line_id;
      fill_data <= line_data(outstanding[pick].addr, outstanding[pick].epoch);
    end
    outstanding.delete(pick);
  endtask

  always @(negedge clk) begin
    if (ready_low > 0) begin
      l2req_ready <= 0;
      ready_low = ready_low - 1;
    end else begin
      l2req_ready <= ($urandom_range(99) < ready_pct);
    end

    fill_valid <= 0;
    fill_injected <= 0;
    fill_line_id <= 8'($urandom);
    fill_data <= {16{$urandom}};
    if (inject_now) begin
      fill_valid <= 1;
      fill_injected <= 1;
      fill_line_id <= inject_id;
      fill_data <= inject_data;
      inject_now = 0;
    end else if (send_addr.size() > 0 && send_cycle[0] <= cycle) begin
      int pick;
      pick = -1;
      foreach (outstanding[i])
        if (pick < 0 && outstanding[i].addr == send_addr[0])
          pick = i;
      if (pick < 0)
        fail($sformatf("fill for %h was gone when it was due", send_addr[0]));
      else
        answer(pick);
      void'(send_addr.pop_front());
      void'(send_cycle.pop_front());
    end else if (rst_n && !hold) begin
      int ready[$];
      ready.delete();
      foreach (outstanding[i])
        if (outstanding[i].due <= cycle && !held.exists(outstanding[i].addr))
          ready.push_back(i);
      if (ready.size() > 0) begin
        int pick;
        pick = ready[$urandom_range(ready.size() - 1)];
        answer(pick);
      end
    end
  end

endmodule
