// Request stage: port register, slot routing to the banks, lookup credits and invalidate markers.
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
  input  logic              fifo_full,
  output logic              accept,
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

  logic             quad_valid;
  logic             marker;
  logic             input_clk;
  logic [3:0]       line_valid;
  logic [159:0]     line_addr;
  logic [15:0][1:0] texel_slot;
  logic [63:0]      texel_word;
  logic [63:0]      sideband;

  logic [3:0][2:0]  credits;
  logic             have_credits;
  logic             consume;

  logic [3:0]       bank_used;
  logic [3:0][3:0]  bank_set;
  logic [3:0][33:0] bank_tag;
  logic [15:0][1:0] texel_bank;
  logic [3:0][1:0]  line_bank;

  // ACCEPTANCE
  always_comb begin
    have_credits = 1'b1;
    for (int b = 0; b < 4; b++) begin
      have_credits = have_credits && credits[b] != 3'd0;
    end
  end

  assign marker_send = rst_n && invalidate_pending && have_credits;
  assign req_ready = rst_n && enable && !fifo_full && have_credits && !marker_send;
  assign accept = req_valid && req_ready;
  assign consume = accept || marker_send;

  // INPUT REGISTER
  texel_clock_gate u_input_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    line_valid <= req_line_valid;
    line_addr <= req_line_addr;
    texel_slot <= req_texel_slot;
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

  // SLOT ROUTING
  // Scan from the highest slot down so that the lowest valid slot of a bank wins.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_used[b] = 1'b0;
      bank_set[b] = '0;
      bank_tag[b] = '0;
      for (int s = 3; s >= 0; s--) begin
        if (line_valid[s] && line_bank[s] == 2'(b)) begin
          bank_used[b] = 1'b1;
          bank_set[b] = line_addr[40*s+2 +: 4];
          bank_tag[b] = line_addr[40*s+6 +: 34];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      line_bank[s] = line_addr[40*s +: 2];
    end
    for (int t = 0; t < 16; t++) begin
      texel_bank[t] = line_bank[texel_slot[t]];
      select_zero[t] = !line_valid[texel_slot[t]];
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
  assign select_sideband = sideband;

endmodule
