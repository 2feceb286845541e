// Tag lookup and one-cycle allocate, with the result register and its credits.
module texel_bank_lookup #(
  parameter int TAG_ENTRIES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic        head_used,
  input  logic        head_invalidate,
  input  logic [3:0]  head_set,
  input  logic [33:0] head_tag,
  output logic        pop,

  output logic        res_valid,
  output logic        res_used,
  output logic        res_hit,
  output logic [5:0]  res_line,
  input  logic        res_credit,

  input  logic        miss_full,
  output logic        miss_push,
  output logic [33:0] miss_push_tag,
  output logic [5:0]  miss_push_line,

  input  logic        read_valid,
  input  logic [5:0]  read_line,
  input  logic        fill_valid,
  input  logic [5:0]  fill_line,

  output logic [63:0] pending
);

  localparam int SETS = 16;
  localparam int WAYS = TAG_ENTRIES / SETS;
  localparam int RESULT_CREDITS = 4;

  logic [SETS-1:0][WAYS-1:0][33:0] set_tags;
  logic [SETS-1:0][WAYS-1:0]       set_valid;
  logic [SETS-1:0][WAYS-1:0]       set_pending;
  logic [SETS-1:0][WAYS-1:0]       set_free;

  logic [SETS-1:0] head_select;
  logic [SETS-1:0] read_select;
  logic [SETS-1:0] fill_select;
  logic [WAYS-1:0] read_way;
  logic [WAYS-1:0] fill_way;

  logic [WAYS-1:0][33:0] way_tags;
  logic [WAYS-1:0]       way_valid;
  logic [WAYS-1:0]       way_free;
  logic [WAYS-1:0]       match;
  logic [WAYS-1:0]       first_free;
  logic [WAYS-1:0]       chosen;
  logic [1:0]            chosen_index;
  logic [1:0]            free_index;
  logic                  hit;
  logic                  any_free;
  logic                  lower_free;

  logic       quad;
  logic       marker;
  logic       miss;
  logic       stall;
  logic       lookup_done;
  logic       allocate_now;
  logic [2:0] result_credits;

  // DECODE
  for (genvar set = 0; set < SETS; set++) begin : g_set_decode
    assign head_select[set] = head_set == 4'(set);
    assign read_select[set] = read_valid && read_line[5:2] == 4'(set);
    assign fill_select[set] = fill_valid && fill_line[5:2] == 4'(set);
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_way_decode
    assign read_way[way] = read_line[1:0] == 2'(way);
    assign fill_way[way] = fill_line[1:0] == 2'(way);
  end

  // TAG COMPARE AND WAY CHOICE
  assign way_tags = set_tags[head_set];
  assign way_valid = set_valid[head_set];
  assign way_free = set_free[head_set];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      match[way] = way_valid[way] && way_tags[way] == head_tag;
    end
  end

  always_comb begin
    lower_free = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      first_free[way] = way_free[way] && !lower_free;
      lower_free = lower_free || way_free[way];
    end
  end

  assign hit = |match;
  assign any_free = |way_free;
  assign chosen = hit ? match : first_free;

  always_comb begin
    chosen_index = 2'd0;
    free_index = 2'd0;
    for (int way = 0; way < WAYS; way++) begin
      chosen_index = chosen_index | (chosen[way] ? 2'(way) : 2'd0);
      free_index = free_index | (first_free[way] ? 2'(way) : 2'd0);
    end
  end

  // STALL AND POP
  // A marker leaves at once and needs no result credit.
  assign quad = head_valid && !head_invalidate;
  assign marker = head_valid && head_invalidate;
  assign miss = head_used && !hit;
  assign stall = result_credits == 3'd0 || (miss && (!any_free || miss_full));
  assign lookup_done = quad && !stall;
  assign allocate_now = lookup_done && miss;
  assign pop = marker || lookup_done;

  // MISS PUSH
  assign miss_push = allocate_now;
  assign miss_push_tag = head_tag;
  assign miss_push_line = {head_set, free_index};

  // TAG ARRAY
  // Gate enables are decoded from registers alone to keep the late pop away from the clock gates.
  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic            tag_enable;
    logic            state_enable;
    logic [WAYS-1:0] allocate;
    logic [WAYS-1:0] increment;
    logic [WAYS-1:0] decrement;
    logic [WAYS-1:0] filled;

    assign tag_enable = quad && head_used && head_select[set];
    assign state_enable = tag_enable || marker || read_select[set] || fill_select[set];
    assign allocate = (allocate_now && head_select[set]) ? first_free : '0;
    assign increment = (lookup_done && head_used && head_select[set]) ? chosen : '0;
    assign decrement = read_select[set] ? read_way : '0;
    assign filled = fill_select[set] ? fill_way : '0;

    texel_bank_tag_set #(
      .WAYS (WAYS)
    ) u_set (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .tag_enable   (tag_enable),
      .state_enable (state_enable),
      .new_tag      (head_tag),
      .allocate     (allocate),
      .increment    (increment),
      .decrement    (decrement),
      .filled       (filled),
      .invalidate   (marker),
      .tags         (set_tags[set]),
      .valid        (set_valid[set]),
      .pending      (set_pending[set]),
      .free         (set_free[set])
    );

    for (genvar way = 0; way < 4; way++) begin : g_pending
      if (way < WAYS) begin : g_line
        assign pending[4 * set + way] = set_pending[set][way];
      end else begin : g_absent
        assign pending[4 * set + way] = 1'b0;
      end
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_used <= 1'b0;
      res_hit <= 1'b0;
      res_line <= 6'd0;
    end else begin
      res_valid <= lookup_done;
      if (lookup_done) begin
        res_used <= head_used;
        res_hit <= head_used && hit;
        res_line <= head_used ? {head_set, chosen_index} : 6'd0;
      end
    end
  end

  // RESULT CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_credits <= 3'(RESULT_CREDITS);
    end else begin
      result_credits <= result_credits + 3'(res_credit) - 3'(lookup_done);
    end
  end

endmodule
