// Miss landing buffers and the round-robin arbiter into the L2 request register.
module texel_cache_miss_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_open,
  input  logic             scan_en,

  input  logic [3:0]       miss_valid,
  input  logic [3:0][33:0] miss_tag,
  input  logic [3:0][5:0]  miss_line,
  output logic [3:0]       miss_credit,

  output logic             l2req_valid,
  input  logic             l2req_ready,
  output logic [39:0]      l2req_addr,
  output logic [7:0]       l2req_line_id
);

  // One entry per credit of the bank's miss queue, which defaults to four
  localparam int LANDING_INDEX_BITS = 2;

  logic                  request_valid;
  logic [3:0]            waiting;
  logic [3:0][39:0]      waiting_miss;
  logic [3:0]            grant;
  logic [1:0]            grant_bank;
  logic                  any_waiting;
  logic                  load;
  logic [1:0]            last_bank;
  logic [39:0]           granted;
  logic [33:0]           granted_tag;
  logic [5:0]            granted_line;

  // LANDING BUFFERS
  for (genvar b = 0; b < 4; b++) begin : g_landing
    texel_cache_bank_queue #(
      .WIDTH      (40),
      .INDEX_BITS (LANDING_INDEX_BITS)
    ) u_landing (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (miss_valid[b]),
      .push_data  ({miss_tag[b], miss_line[b]}),
      .head_valid (waiting[b]),
      .head_data  (waiting_miss[b]),
      .pop        (grant[b]),
      .credit     (miss_credit[b])
    );
  end

  // ROUND-ROBIN ARBITER
  // Search from the bank after the last one served.
  // Masked by the reset so that no transfer completes at the edge that clears the register
  assign l2req_valid = request_valid && port_open;
  assign load = !request_valid || l2req_ready;
  assign any_waiting = waiting != 4'd0;

  always_comb begin
    grant_bank = last_bank;
    for (int step = 4; step >= 1; step--) begin
      if (waiting[2'(last_bank + 2'(step))]) begin
        grant_bank = 2'(last_bank + 2'(step));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      grant[b] = load && waiting[b] && grant_bank == 2'(b);
    end
  end

  assign granted = waiting_miss[grant_bank];
  assign granted_tag = granted[39:6];
  assign granted_line = granted[5:0];

  // L2 REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      last_bank <= 2'd3;
    end else if (load) begin
      request_valid <= any_waiting;
      if (any_waiting) begin
        last_bank <= grant_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && any_waiting) begin
      l2req_addr <= {granted_tag, granted_line[5:2], grant_bank};
      l2req_line_id <= {grant_bank, granted_line};
    end
  end

endmodule
