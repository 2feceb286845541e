// One of the four banks of the texel cache.
module texel_bank #(
  parameter int TAG_ENTRIES = 48,
  parameter int MISS_CREDITS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out,

  input  logic         lk_valid,
  input  logic         lk_used,
  input  logic         lk_invalidate,
  input  logic [3:0]   lk_set,
  input  logic [33:0]  lk_tag,
  output logic         lk_credit,

  output logic         res_valid,
  output logic         res_used,
  output logic         res_hit,
  output logic [5:0]   res_line,
  input  logic         res_credit,

  output logic         miss_valid,
  output logic [33:0]  miss_tag,
  output logic [5:0]   miss_line,
  input  logic         miss_credit,

  input  logic         fill_valid,
  input  logic [5:0]   fill_line,
  input  logic [511:0] fill_data,

  input  logic         rd_valid,
  input  logic [5:0]   rd_line,
  input  logic [63:0]  rd_word,

  output logic [63:0]  pending,
  output logic [511:0] texel
);

  logic        reset_n;

  logic        pop;
  logic        head_valid;
  logic        head_used;
  logic        head_invalidate;
  logic [3:0]  head_set;
  logic [33:0] head_tag;

  logic        miss_full;
  logic        miss_push;
  logic [33:0] miss_push_tag;
  logic [5:0]  miss_push_line;

  logic        fill_valid_reg;
  logic [5:0]  fill_line_reg;
  logic        read_valid_reg;
  logic [5:0]  read_line_reg;

  // RESET DISTRIBUTION
  // The top has already synchronised rst_n. This single register matches the top's own distribution register, and both levels leave reset in the same cycle.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // SCAN
  // Chains are stitched by the flow, which rewires scan_in and scan_out.
  assign scan_out = '0;

  // LOOKUP QUEUE
  texel_bank_lookup_queue u_lookup_queue (
    .clk             (clk),
    .rst_n           (reset_n),
    .lk_valid        (lk_valid),
    .lk_used         (lk_used),
    .lk_invalidate   (lk_invalidate),
    .lk_set          (lk_set),
    .lk_tag          (lk_tag),
    .lk_credit       (lk_credit),
    .pop             (pop),
    .head_valid      (head_valid),
    .head_used       (head_used),
    .head_invalidate (head_invalidate),
    .head_set        (head_set),
    .head_tag        (head_tag)
  );

  // LOOKUP AND ALLOCATE
  texel_bank_lookup #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_lookup (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_used       (head_used),
    .head_invalidate (head_invalidate),
    .head_set        (head_set),
    .head_tag        (head_tag),
    .pop             (pop),
    .res_valid       (res_valid),
    .res_used        (res_used),
    .res_hit         (res_hit),
    .res_line        (res_line),
    .res_credit      (res_credit),
    .miss_full       (miss_full),
    .miss_push       (miss_push),
    .miss_push_tag   (miss_push_tag),
    .miss_push_line  (miss_push_line),
    .read_valid      (read_valid_reg),
    .read_line       (read_line_reg),
    .fill_valid      (fill_valid_reg),
    .fill_line       (fill_line_reg),
    .pending         (pending)
  );

  // MISS QUEUE
  texel_bank_miss_queue #(
    .MISS_CREDITS (MISS_CREDITS)
  ) u_miss_queue (
    .clk         (clk),
    .rst_n       (reset_n),
    .push        (miss_push),
    .push_tag    (miss_push_tag),
    .push_line   (miss_push_line),
    .full        (miss_full),
    .miss_valid  (miss_valid),
    .miss_tag    (miss_tag),
    .miss_line   (miss_line),
    .miss_credit (miss_credit)
  );

  // DATA PATH
  texel_bank_datapath u_datapath (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .fill_valid     (fill_valid),
    .fill_line      (fill_line),
    .fill_data      (fill_data),
    .rd_valid       (rd_valid),
    .rd_line        (rd_line),
    .rd_word        (rd_word),
    .pending        (pending),
    .fill_valid_reg (fill_valid_reg),
    .fill_line_reg  (fill_line_reg),
    .read_valid_reg (read_valid_reg),
    .read_line_reg  (read_line_reg),
    .texel          (texel)
  );

endmodule
