// Tags and line state of one set, each behind its own clock gate.
module texel_bank_tag_set #(
  parameter int WAYS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  tag_enable,
  input  logic                  state_enable,
  input  logic [33:0]           new_tag,
  input  logic [WAYS-1:0]       allocate,
  input  logic [WAYS-1:0]       increment,   // hit or allocate
  input  logic [WAYS-1:0]       decrement,   // read of the line
  input  logic [WAYS-1:0]       filled,
  input  logic                  invalidate,

  output logic [WAYS-1:0][33:0] tags,
  output logic [WAYS-1:0]       valid,
  output logic [WAYS-1:0]       pending,
  output logic [WAYS-1:0]       free         // count is zero
);

  logic tag_clk;
  logic state_clk;

  logic [WAYS-1:0][6:0] count;
  logic [WAYS-1:0][6:0] count_up;
  logic [WAYS-1:0][6:0] count_down;
  logic [WAYS-1:0]      last_reference;

  // CLOCK GATES
  texel_clock_gate u_tag_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (tag_enable),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  texel_clock_gate u_state_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (state_enable),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  // TAGS
  always_ff @(posedge tag_clk) begin
    for (int way = 0; way < WAYS; way++) begin
      if (allocate[way]) begin
        tags[way] <= new_tag;
      end
    end
  end

  // COUNT ARITHMETIC
  // Both results are formed ahead of the late increment from the tag compare.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      count_up[way] = count[way] + 7'd1;
      count_down[way] = count[way] - 7'd1;
      last_reference[way] = count[way] == 7'd1;
    end
  end

  // LINE STATE
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      valid <= '0;
      pending <= '0;
      count <= '0;
      free <= '1;
    end else begin
      if (invalidate) begin
        valid <= '0;
      end
      for (int way = 0; way < WAYS; way++) begin
        if (allocate[way]) begin
          valid[way] <= 1'b1;
          pending[way] <= 1'b1;
        end else if (filled[way]) begin
          pending[way] <= 1'b0;
        end

        if (increment[way] && !decrement[way]) begin
          count[way] <= count_up[way];
          free[way] <= 1'b0;
        end else if (decrement[way] && !increment[way]) begin
          count[way] <= count_down[way];
          free[way] <= last_reference[way];
        end
      end
    end
  end

endmodule
