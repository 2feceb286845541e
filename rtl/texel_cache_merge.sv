// One 2:1 crossbar stage that picks each texel slot from one of two banks.
module texel_cache_merge (
  input  logic [15:0]       select,
  input  logic [15:0][31:0] first,
  input  logic [15:0][31:0] second,
  output logic [15:0][31:0] merged
);

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      merged[t] = select[t] ? second[t] : first[t];
    end
  end

endmodule
