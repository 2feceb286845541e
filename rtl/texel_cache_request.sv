// Request stage: slot routing to the banks, port register, lookup and FIFO credits, and invalidate markers.
module texel_cache_request (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              req_valid,
  output logic              req_ready,
  input  logic [3:0]        req_line_valid,
  input  logic [159:0]      req_line_addr,
  input  logic [31:0]       req_texel_slot,
  input  logic [63:0]       req_texel_word,
  input  logic [63:0]       req_sideband,

  input  logic              enable,
  input  logic              fifo_release,
  input  logic              invalidate_pending,
  output logic              marker_send,

  output logic              lk_valid,
  output logic [3:0]        lk_used,
  output logic              lk_invalidate,
  output logic [3:0][3:0]   lk_set,
  output logic [3:0][33:0]  lk_tag,
  input  logic [3:0]        lk_credit,

  output logic              select_write,
  output logic [63:0]       select_word,
  output logic [31:0]       select_bank,
  output logic [15:0]       select_zero,
  output logic [63:0]       select_sideband
);

  localparam logic [2:0] LOOKUP_CREDITS = 3'd5;
  localparam logic [6:0] FIFO_ENTRIES = 7'd64;

  logic             quad_valid;
  logic             marker;
  logic             accept;
  logic             input_clk;

  logic [3:0][1:0]  line_bank;
  logic [3:0]       next_used;
  logic [3:0][3:0]  next_set;
  logic [3:0][33:0] next_tag;
  logic [15:0][1:0] next_bank;
  logic [15:0]      next_zero;

  logic [3:0]       bank_used;
  logic [3:0][3:0]  bank_set;
  logic [3:0][33:0] bank_tag;
  logic [15:0][1:0] texel_bank;
  logic [15:0]      texel_zero;
  logic [63:0]      texel_word;
  logic [63:0]      sideband;

  logic [3:0][2:0]  credits;
  logic             have_credits;
  logic             consume;
  logic [6:0]       fifo_credits;    // free FIFO entries, returned after the head reads

  // ACCEPTANCE
  always_comb begin
    have_credits = 1'b1;
    for (int b = 0; b < 4; b++) begin
      have_credits = have_credits && credits[b] != 3'd0;
    end
  end

  assign marker_send = rst_n && invalidate_pending && have_credits;
  assign req_ready = rst_n && enable && fifo_credits != 7'd0 && have_credits && !marker_send;
  assign accept = req_valid && req_ready;
  assign consume = accept || marker_send;

  // SLOT ROUTING
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      line_bank[s] = req_line_addr[40*s +: 2];
    end
  end

  // Scan from the highest slot down so that the lowest valid slot of a bank wins.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      next_used[b] = 1'b0;
      next_set[b] = '0;
      next_tag[b] = '0;
      for (int s = 3; s >= 0; s--) begin
        if (req_line_valid[s] && line_bank[s] == 2'(b)) begin
          next_used[b] = 1'b1;
          next_set[b] = req_line_addr[40*s+2 +: 4];
          next_tag[b] = req_line_addr[40*s+6 +: 34];
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      next_bank[t] = line_bank[req_texel_slot[2*t +: 2]];
      next_zero[t] = !req_line_valid[req_texel_slot[2*t +: 2]];
    end
  end

  // INPUT REGISTER
  texel_clock_gate u_input_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    bank_used <= next_used;
    bank_set <= next_set;
    bank_tag <= next_tag;
    texel_bank <= next_bank;
    texel_zero <= next_zero;
    texel_word <= req_texel_word;
    sideband <= req_sideband;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      marker <= 1'b0;
    end else begin
      quad_valid <= accept;
      marker <= marker_send;
    end
  end

  // LOOKUP CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        credits[b] <= LOOKUP_CREDITS;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        credits[b] <= credits[b] + 3'(lk_credit[b]) - 3'(consume);
      end
    end
  end

  // FIFO CREDITS
  // Markers take no FIFO entry, so only accepted quads consume a credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_credits <= FIFO_ENTRIES;
    end else begin
      fifo_credits <= fifo_credits + 7'(fifo_release) - 7'(accept);
    end
  end

  // LOOKUPS
  assign lk_valid = quad_valid || marker;
  assign lk_invalidate = marker;
  assign lk_set = bank_set;
  assign lk_tag = bank_tag;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lk_used[b] = quad_valid && bank_used[b];
    end
  end

  // FIFO WRITE
  assign select_write = quad_valid;
  assign select_word = texel_word;
  assign select_bank = texel_bank;
  assign select_zero = texel_zero;
  assign select_sideband = sideband;

endmodule
