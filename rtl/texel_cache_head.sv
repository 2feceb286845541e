// Head of the reorder FIFO: prefetch, head register, issue decision and bank read commands.
module texel_cache_head #(
  parameter int TAG_ENTRIES = 48      // as in texel_bank
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             available,
  output logic             read,
  input  logic [63:0]      entry_word,
  input  logic [31:0]      entry_bank,
  input  logic [15:0]      entry_zero,
  input  logic [63:0]      entry_sideband,
  input  logic [3:0]       entry_used,
  input  logic [23:0]      entry_line,

  input  logic [3:0][63:0] pending,
  input  logic             fill_busy,
  input  logic [1:0]       fill_bank,
  input  logic             texel_taken,

  output logic             issue,
  output logic [3:0]       rd_valid,
  output logic [3:0][5:0]  rd_line,
  output logic [63:0]      rd_word,
  output logic [31:0]      issue_bank,
  output logic [15:0]      issue_zero,
  output logic [63:0]      issue_sideband
);

  localparam logic [2:0] OUTPUT_CREDITS = 3'd6;

  logic            fetched;        // RAM read data holds the next entry
  logic            head_valid;
  logic            head_load;
  logic            head_clk;
  logic [3:0]      head_used;
  logic [3:0][5:0] head_line;
  logic [2:0]      credits;
  logic [3:0][63:0] pending_copy;
  logic            line_pending;
  logic [63:0]     bank_pending;
  logic            fill_conflict;

  // PREFETCH
  // The RAM output register holds its word while read is low, so it acts as the stage ahead of the head.
  assign head_load = fetched && (!head_valid || issue);
  assign read = available && (!fetched || head_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      fetched <= read || (fetched && !head_load);
      head_valid <= head_load || (head_valid && !issue);
    end
  end

  // HEAD REGISTER
  texel_clock_gate u_head_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    rd_word <= entry_word;
    issue_bank <= entry_bank;
    issue_zero <= entry_zero;
    issue_sideband <= entry_sideband;
    head_used <= entry_used;
    head_line <= entry_line;
  end

  // PENDING COPY
  // Loaded in every cycle and never reset, because the banks hold their vectors clear through a core reset.
  // A copy one cycle old only delays issue after a fill. A pending bit rises only when a line is
  // allocated, which needs a zero count, and no quad in the FIFO holds such a line.
  // Only ways that exist are copied. The bank ties the pending bits of a missing way low, and they
  // have no clock arc in its timing view.
  localparam int WAYS = TAG_ENTRIES / 16;
  localparam logic [3:0] SET_WAYS = 4'b1111 >> (4 - WAYS);

  always_ff @(posedge clk) begin
    pending_copy <= pending & {64{SET_WAYS}};
  end

  // ISSUE DECISION
  always_comb begin
    line_pending = 1'b0;
    for (int b = 0; b < 4; b++) begin
      bank_pending = pending_copy[b];
      line_pending = line_pending || (head_used[b] && bank_pending[head_line[b]]);
    end
  end

  // A fill in the fill register takes the bank's RAM port at the same edge as a read issued now.
  assign fill_conflict = fill_busy && head_used[fill_bank];

  assign issue = head_valid && credits != 3'd0 && !line_pending && !fill_conflict;

  // READ COMMANDS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rd_valid[b] = issue && head_used[b];
      rd_line[b] = head_line[b];
    end
  end

  // OUTPUT CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= OUTPUT_CREDITS;
    end else begin
      credits <= credits + 3'(texel_taken) - 3'(issue);
    end
  end

endmodule
