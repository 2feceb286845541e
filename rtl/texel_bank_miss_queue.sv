// Eight-entry miss queue that pushes its head to the top under credits.
module texel_bank_miss_queue #(
  parameter int MISS_CREDITS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [33:0] push_tag,
  input  logic [5:0]  push_line,
  output logic        full,

  output logic        miss_valid,
  output logic [33:0] miss_tag,
  output logic [5:0]  miss_line,
  input  logic        miss_credit
);

  localparam int DEPTH = 8;

  logic [33:0] tags [DEPTH];
  logic [5:0]  lines [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  credits;        // up to 15 credits
  logic        send;

  assign full = count == 4'(DEPTH);
  assign send = count != 4'd0 && credits != 4'd0;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      tags[write_pointer] <= push_tag;
      lines[write_pointer] <= push_line;
    end
  end

  // POINTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      credits <= 4'(MISS_CREDITS);
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(send);
      count <= count + 4'(push) - 4'(send);
      credits <= credits + 4'(miss_credit) - 4'(send);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_tag <= 34'd0;
      miss_line <= 6'd0;
    end else begin
      miss_valid <= send;
      if (send) begin
        miss_tag <= tags[read_pointer];
        miss_line <= lines[read_pointer];
      end
    end
  end

endmodule
