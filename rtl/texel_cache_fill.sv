// Fill register under the fill pins, forwarded to the bank named in the line ID.
module texel_cache_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fill_valid,
  input  logic [7:0]   fill_line_id,
  input  logic [511:0] fill_data,

  output logic         fill_busy,
  output logic [1:0]   fill_bank,
  output logic [3:0]   bank_fill_valid,
  output logic [5:0]   bank_fill_line,
  output logic [511:0] bank_fill_data
);

  logic capture;
  logic data_clk;

  // FILL REGISTER
  // Fills that arrive during a core reset are dropped here.
  assign capture = rst_n && fill_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
    end else begin
      fill_busy <= fill_valid;
    end
  end

  texel_clock_gate u_data_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    fill_bank <= fill_line_id[7:6];
    bank_fill_line <= fill_line_id[5:0];
    bank_fill_data <= fill_data;
  end

  // DISTRIBUTION
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_fill_valid[b] = fill_busy && fill_bank == 2'(b);
    end
  end

endmodule
