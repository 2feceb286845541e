// Five-entry lookup queue whose head register is written directly when the queue is empty.
module texel_bank_lookup_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lk_valid,
  input  logic        lk_used,
  input  logic        lk_invalidate,
  input  logic [3:0]  lk_set,
  input  logic [33:0] lk_tag,
  output logic        lk_credit,

  input  logic        pop,
  output logic        head_valid,
  output logic        head_used,
  output logic        head_invalidate,
  output logic [3:0]  head_set,
  output logic [33:0] head_tag
);

  localparam int BACKLOG = 4;
  localparam int WIDTH = 40;

  logic [WIDTH-1:0] incoming;           // {used, invalidate, set, tag}
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] backlog [BACKLOG];
  logic [WIDTH-1:0] refill;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       backlog_count;
  logic             backlog_ready;
  logic             take;
  logic             backlog_push;
  logic             backlog_pop;

  assign incoming = {lk_used, lk_invalidate, lk_set, lk_tag};
  assign {head_used, head_invalidate, head_set, head_tag} = head;

  // CONTROL
  // Only the head register and the pointers depend on pop, which arrives late from the tag compare.
  assign backlog_ready = backlog_count != 3'd0;
  assign take = !head_valid || pop;
  assign backlog_pop = take && backlog_ready;
  assign backlog_push = lk_valid && (!take || backlog_ready);
  assign refill = backlog_ready ? backlog[read_pointer] : incoming;

  // BACKLOG
  // The slot under the write pointer is free whenever a lookup arrives, because the top holds no more credits than entries.
  always_ff @(posedge clk) begin
    if (lk_valid) begin
      backlog[write_pointer] <= incoming;
    end
  end

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (take) begin
      head <= refill;
    end
  end

  // OCCUPANCY AND CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      backlog_count <= 3'd0;
      lk_credit <= 1'b0;
    end else begin
      if (take) begin
        head_valid <= backlog_ready || lk_valid;
      end
      write_pointer <= write_pointer + 2'(backlog_push);
      read_pointer <= read_pointer + 2'(backlog_pop);
      backlog_count <= backlog_count + 3'(backlog_push) - 3'(backlog_pop);
      lk_credit <= pop;
    end
  end

endmodule
