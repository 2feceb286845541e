// Hit and miss counters in the core domain, with the snapshot that the ring reads.
module texel_cache_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_write,
  input  logic [3:0]  result_used,
  input  logic [3:0]  result_hit,
  input  logic        snapshot,
  output logic [31:0] hit_snapshot,
  output logic [31:0] miss_snapshot
);

  logic        input_write;
  logic [3:0]  input_used;
  logic [3:0]  input_hit;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [2:0]  hits;
  logic [2:0]  misses;
  logic [2:0]  hit_increment;
  logic [2:0]  miss_increment;

  // INPUT REGISTER
  // The result queues sit in the east column, so their outputs land here before any logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_write <= 1'b0;
      input_used <= '0;
      input_hit <= '0;
    end else begin
      input_write <= result_write;
      input_used <= result_used;
      input_hit <= result_hit;
    end
  end

  // RESULTS OF ONE QUAD
  always_comb begin
    hits = 3'd0;
    misses = 3'd0;
    for (int b = 0; b < 4; b++) begin
      hits = hits + 3'(input_used[b] && input_hit[b]);
      misses = misses + 3'(input_used[b] && !input_hit[b]);
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_increment <= '0;
      miss_increment <= '0;
      hit_count <= '0;
      miss_count <= '0;
    end else begin
      hit_increment <= input_write ? hits : 3'd0;
      miss_increment <= input_write ? misses : 3'd0;
      hit_count <= hit_count + 32'(hit_increment);
      miss_count <= miss_count + 32'(miss_increment);
    end
  end

  // SNAPSHOT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_snapshot <= '0;
      miss_snapshot <= '0;
    end else if (snapshot) begin
      hit_snapshot <= hit_count;
      miss_snapshot <= miss_count;
    end
  end

endmodule
