// Texel cache top level: four banks, the reorder FIFO, the L2 interface and the register ring node.
module texel_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [61:0]  scan_in,
  output logic [61:0]  scan_out,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [3:0]   req_line_valid,
  input  logic [159:0] req_line_addr,
  input  logic [31:0]  req_texel_slot,
  input  logic [63:0]  req_texel_word,
  input  logic [63:0]  req_sideband,

  output logic         tex_valid,
  input  logic         tex_ready,
  output logic [511:0] tex_data,
  output logic [63:0]  tex_sideband,

  output logic         l2req_valid,
  input  logic         l2req_ready,
  output logic [39:0]  l2req_addr,
  output logic [7:0]   l2req_line_id,

  input  logic         fill_valid,
  input  logic [7:0]   fill_line_id,
  input  logic [511:0] fill_data,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  // RESETS
  logic reset_sync_n;       // to the banks, which add their own distribution register
  (* keep *) logic core_rst_n;
  (* keep *) logic west_rst_n;           // request stage
  (* keep *) logic east_rst_n;           // result queues, FIFO, head and output
  (* keep *) logic north_rst_n;          // miss arbiter and fill register
  logic port_open;          // low from the first edge of a core reset
  logic ring_reset_sync_n;
  logic ring_reset_n;

  // REQUEST AND LOOKUP
  logic              enable;
  logic              enable_sync;
  logic              fifo_release;
  logic              marker_send;
  logic              lk_valid;
  logic [3:0]        lk_used;
  logic              lk_invalidate;
  logic [3:0][3:0]   lk_set;
  logic [3:0][33:0]  lk_tag;
  logic [3:0]        lk_credit;
  logic              select_write;
  logic [63:0]       select_word;
  logic [31:0]       select_bank;
  logic [15:0]       select_zero;
  logic [63:0]       select_sideband;

  // RESULTS
  logic [3:0]        res_valid;
  logic [3:0]        res_used;
  logic [3:0]        res_hit;
  logic [3:0][5:0]   res_line;
  logic [3:0]        res_credit;
  logic [3:0]        result_waiting;
  logic [3:0][7:0]   result_head;
  logic              result_write;
  logic [3:0]        result_used;
  logic [3:0]        result_hit;
  logic [3:0][5:0]   result_line;

  // HEAD AND READ
  logic              available;
  logic              fifo_read;
  logic [63:0]       entry_word;
  logic [31:0]       entry_bank;
  logic [15:0]       entry_zero;
  logic [63:0]       entry_sideband;
  logic [3:0]        entry_used;
  logic [23:0]       entry_line;
  logic [3:0][63:0]  pending;
  logic              issue;
  logic [3:0]        rd_valid;
  logic [3:0][5:0]   rd_line;
  logic [63:0]       rd_word;
  logic [31:0]       issue_bank;
  logic [15:0]       issue_zero;
  logic [63:0]       issue_sideband;
  logic              texel_taken;

  // TEXELS
  logic [3:0][511:0] bank_texel;
  logic [15:0]       north_select;
  logic [15:0]       south_select;
  logic [15:0][31:0] north_merged;
  logic [15:0][31:0] south_merged;
  logic              strip_load;
  logic              north_stage_clk;
  logic              south_stage_clk;
  logic [15:0][31:0] north_staged;   // north strip stage register
  logic [15:0][31:0] south_staged;   // south strip stage register

  // MISSES AND FILLS
  logic [3:0]        miss_valid;
  logic [3:0][33:0]  miss_tag;
  logic [3:0][5:0]   miss_line;
  logic [3:0]        miss_credit;
  logic              fill_busy;
  logic [1:0]        fill_bank;
  logic [3:0]        bank_fill_valid;
  logic [5:0]        bank_fill_line;
  logic [511:0]      bank_fill_data;

  // RING CROSSINGS
  logic              core_ready;
  logic              core_ready_stage;
  logic              ring_active;
  logic              invalidate_toggle;
  logic              invalidate_request;
  logic              invalidate_pending;
  logic              invalidate_acknowledge;
  logic              snapshot_toggle;
  logic              snapshot_request;
  logic              snapshot_start;
  logic              snapshot_acknowledge;
  logic [31:0]       hit_snapshot;
  logic [31:0]       miss_snapshot;

  // RESET DISTRIBUTION
  texel_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= reset_sync_n;
  end

  // One register cannot reach the reset loads and clock gate enables of the whole die within the
  // cycle, so each region has a copy of core_rst_n, loaded at the same edge from the same stage.
  // core_rst_n itself serves the south strip.
  always_ff @(posedge clk) begin
    west_rst_n <= reset_sync_n;
    east_rst_n <= reset_sync_n;
    north_rst_n <= reset_sync_n;
  end

  // A separate register masks the valid outputs, so that the wide reset net stays off the port paths.
  // It is low whenever core_rst_n is, and for one more cycle after release, when the queues are empty anyway.
  always_ff @(posedge clk) begin
    port_open <= reset_sync_n && core_rst_n;
  end

  texel_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_reset_sync_n;
  end

  // SCAN
  // The flow stitches the top's own chains onto scan ports 44 to 61.
  assign scan_out[61:44] = '0;

  // REQUEST STAGE
  texel_cache_request u_request (
    .clk                (clk),
    .rst_n              (west_rst_n),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_line_valid     (req_line_valid),
    .req_line_addr      (req_line_addr),
    .req_texel_slot     (req_texel_slot),
    .req_texel_word     (req_texel_word),
    .req_sideband       (req_sideband),
    .enable             (enable_sync),
    .fifo_release       (fifo_release),
    .invalidate_pending (invalidate_pending),
    .marker_send        (marker_send),
    .lk_valid           (lk_valid),
    .lk_used            (lk_used),
    .lk_invalidate      (lk_invalidate),
    .lk_set             (lk_set),
    .lk_tag             (lk_tag),
    .lk_credit          (lk_credit),
    .select_write       (select_write),
    .select_word        (select_word),
    .select_bank        (select_bank),
    .select_zero        (select_zero),
    .select_sideband    (select_sideband)
  );

  // BANKS
  texel_bank u_bank0 (
    .clk           (clk),
    .rst_n         (reset_sync_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[10:0]),
    .scan_out      (scan_out[10:0]),
    .lk_valid      (lk_valid),
    .lk_used       (lk_used[0]),
    .lk_invalidate (lk_invalidate),
    .lk_set        (lk_set[0]),
    .lk_tag        (lk_tag[0]),
    .lk_credit     (lk_credit[0]),
    .res_valid     (res_valid[0]),
    .res_used      (res_used[0]),
    .res_hit       (res_hit[0]),
    .res_line      (res_line[0]),
    .res_credit    (res_credit[0]),
    .miss_valid    (miss_valid[0]),
    .miss_tag      (miss_tag[0]),
    .miss_line     (miss_line[0]),
    .miss_credit   (miss_credit[0]),
    .fill_valid    (bank_fill_valid[0]),
    .fill_line     (bank_fill_line),
    .fill_data     (bank_fill_data),
    .rd_valid      (rd_valid[0]),
    .rd_line       (rd_line[0]),
    .rd_word       (rd_word),
    .pending       (pending[0]),
    .texel         (bank_texel[0])
  );

  texel_bank u_bank1 (
    .clk           (clk),
    .rst_n         (reset_sync_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[21:11]),
    .scan_out      (scan_out[21:11]),
    .lk_valid      (lk_valid),
    .lk_used       (lk_used[1]),
    .lk_invalidate (lk_invalidate),
    .lk_set        (lk_set[1]),
    .lk_tag        (lk_tag[1]),
    .lk_credit     (lk_credit[1]),
    .res_valid     (res_valid[1]),
    .res_used      (res_used[1]),
    .res_hit       (res_hit[1]),
    .res_line      (res_line[1]),
    .res_credit    (res_credit[1]),
    .miss_valid    (miss_valid[1]),
    .miss_tag      (miss_tag[1]),
    .miss_line     (miss_line[1]),
    .miss_credit   (miss_credit[1]),
    .fill_valid    (bank_fill_valid[1]),
    .fill_line     (bank_fill_line),
    .fill_data     (bank_fill_data),
    .rd_valid      (rd_valid[1]),
    .rd_line       (rd_line[1]),
    .rd_word       (rd_word),
    .pending       (pending[1]),
    .texel         (bank_texel[1])
  );

  texel_bank u_bank2 (
    .clk           (clk),
    .rst_n         (reset_sync_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[32:22]),
    .scan_out      (scan_out[32:22]),
    .lk_valid      (lk_valid),
    .lk_used       (lk_used[2]),
    .lk_invalidate (lk_invalidate),
    .lk_set        (lk_set[2]),
    .lk_tag        (lk_tag[2]),
    .lk_credit     (lk_credit[2]),
    .res_valid     (res_valid[2]),
    .res_used      (res_used[2]),
    .res_hit       (res_hit[2]),
    .res_line      (res_line[2]),
    .res_credit    (res_credit[2]),
    .miss_valid    (miss_valid[2]),
    .miss_tag      (miss_tag[2]),
    .miss_line     (miss_line[2]),
    .miss_credit   (miss_credit[2]),
    .fill_valid    (bank_fill_valid[2]),
    .fill_line     (bank_fill_line),
    .fill_data     (bank_fill_data),
    .rd_valid      (rd_valid[2]),
    .rd_line       (rd_line[2]),
    .rd_word       (rd_word),
    .pending       (pending[2]),
    .texel         (bank_texel[2])
  );

  texel_bank u_bank3 (
    .clk           (clk),
    .rst_n         (reset_sync_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[43:33]),
    .scan_out      (scan_out[43:33]),
    .lk_valid      (lk_valid),
    .lk_used       (lk_used[3]),
    .lk_invalidate (lk_invalidate),
    .lk_set        (lk_set[3]),
    .lk_tag        (lk_tag[3]),
    .lk_credit     (lk_credit[3]),
    .res_valid     (res_valid[3]),
    .res_used      (res_used[3]),
    .res_hit       (res_hit[3]),
    .res_line      (res_line[3]),
    .res_credit    (res_credit[3]),
    .miss_valid    (miss_valid[3]),
    .miss_tag      (miss_tag[3]),
    .miss_line     (miss_line[3]),
    .miss_credit   (miss_credit[3]),
    .fill_valid    (bank_fill_valid[3]),
    .fill_line     (bank_fill_line),
    .fill_data     (bank_fill_data),
    .rd_valid      (rd_valid[3]),
    .rd_line       (rd_line[3]),
    .rd_word       (rd_word),
    .pending       (pending[3]),
    .texel         (bank_texel[3])
  );

  // RESULT QUEUES
  for (genvar b = 0; b < 4; b++) begin : g_result
    texel_cache_bank_queue #(
      .WIDTH      (8),
      .INDEX_BITS (2)
    ) u_result_queue (
      .clk        (clk),
      .rst_n      (east_rst_n),
      .scan_en    (scan_en),
      .push       (res_valid[b]),
      .push_data  ({res_used[b], res_hit[b], res_line[b]}),
      .head_valid (result_waiting[b]),
      .head_data  (result_head[b]),
      .pop        (result_write),
      .credit     (res_credit[b])
    );

    assign result_used[b] = result_head[b][7];
    assign result_hit[b] = result_head[b][6];
    assign result_line[b] = result_head[b][5:0];
  end

  // Every quad has one result in each bank, so the oldest quad is resolved once all four queues hold one
  assign result_write = result_waiting == 4'hf;

  // REORDER FIFO
  texel_cache_fifo u_fifo (
    .clk             (clk),
    .rst_n           (east_rst_n),
    .scan_en         (scan_en),
    .select_write    (select_write),
    .select_word     (select_word),
    .select_bank     (select_bank),
    .select_zero     (select_zero),
    .select_sideband (select_sideband),
    .result_write    (result_write),
    .result_used     (result_used),
    .result_line     (result_line),
    .available       (available),
    .read            (fifo_read),
    .release_credit  (fifo_release),
    .entry_word      (entry_word),
    .entry_bank      (entry_bank),
    .entry_zero      (entry_zero),
    .entry_sideband  (entry_sideband),
    .entry_used      (entry_used),
    .entry_line      (entry_line)
  );

  // HEAD AND READ CONTROL
  texel_cache_head u_head (
    .clk            (clk),
    .rst_n          (east_rst_n),
    .scan_en        (scan_en),
    .available      (available),
    .read           (fifo_read),
    .entry_word     (entry_word),
    .entry_bank     (entry_bank),
    .entry_zero     (entry_zero),
    .entry_sideband (entry_sideband),
    .entry_used     (entry_used),
    .entry_line     (entry_line),
    .pending        (pending),
    .fill_busy      (fill_busy),
    .fill_bank      (fill_bank),
    .texel_taken    (texel_taken),
    .issue          (issue),
    .rd_valid       (rd_valid),
    .rd_line        (rd_line),
    .rd_word        (rd_word),
    .issue_bank     (issue_bank),
    .issue_zero     (issue_zero),
    .issue_sideband (issue_sideband)
  );

  // CROSSBAR STRIPS
  // Each strip registers its stage before the texels cross to the east column, because a bank texel
  // pin leaves too little of the cycle for the wire to the output queue.
  texel_cache_merge u_merge_north (
    .select (north_select),
    .first  (bank_texel[0]),
    .second (bank_texel[1]),
    .merged (north_merged)
  );

  texel_clock_gate u_north_stage_gate (
    .clk       (clk),
    .rst_n     (north_rst_n),
    .enable    (strip_load),
    .scan_en   (scan_en),
    .gated_clk (north_stage_clk)
  );

  always_ff @(posedge north_stage_clk) begin
    north_staged <= north_merged;
  end

  texel_cache_merge u_merge_south (
    .select (south_select),
    .first  (bank_texel[2]),
    .second (bank_texel[3]),
    .merged (south_merged)
  );

  texel_clock_gate u_south_stage_gate (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (strip_load),
    .scan_en   (scan_en),
    .gated_clk (south_stage_clk)
  );

  always_ff @(posedge south_stage_clk) begin
    south_staged <= south_merged;
  end

  // OUTPUT
  texel_cache_output u_output (
    .clk            (clk),
    .rst_n          (east_rst_n),
    .north_select_rst_n (north_rst_n),
    .south_select_rst_n (core_rst_n),
    .port_open      (port_open),
    .scan_en        (scan_en),
    .issue          (issue),
    .issue_bank     (issue_bank),
    .issue_zero     (issue_zero),
    .issue_sideband (issue_sideband),
    .north_select   (north_select),
    .south_select   (south_select),
    .strip_load     (strip_load),
    .north_texel    (north_staged),
    .south_texel    (south_staged),
    .tex_valid      (tex_valid),
    .tex_ready      (tex_ready),
    .tex_data       (tex_data),
    .tex_sideband   (tex_sideband),
    .texel_taken    (texel_taken)
  );

  // MISS ARBITER
  texel_cache_miss_arbiter u_miss_arbiter (
    .clk           (clk),
    .rst_n         (north_rst_n),
    .port_open      (port_open),
    .scan_en       (scan_en),
    .miss_valid    (miss_valid),
    .miss_tag      (miss_tag),
    .miss_line     (miss_line),
    .miss_credit   (miss_credit),
    .l2req_valid   (l2req_valid),
    .l2req_ready   (l2req_ready),
    .l2req_addr    (l2req_addr),
    .l2req_line_id (l2req_line_id)
  );

  // FILL DISTRIBUTOR
  texel_cache_fill u_fill (
    .clk             (clk),
    .rst_n           (north_rst_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_line_id    (fill_line_id),
    .fill_data       (fill_data),
    .fill_busy       (fill_busy),
    .fill_bank       (fill_bank),
    .bank_fill_valid (bank_fill_valid),
    .bank_fill_line  (bank_fill_line),
    .bank_fill_data  (bank_fill_data)
  );

  // COUNTERS
  texel_cache_counters u_counters (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .result_write  (result_write),
    .result_used   (result_used),
    .result_hit    (result_hit),
    .snapshot      (snapshot_start),
    .hit_snapshot  (hit_snapshot),
    .miss_snapshot (miss_snapshot)
  );

  // CORE SIDE OF THE RING CROSSINGS
  texel_sync u_enable_sync (
    .clk (clk),
    .d   (enable),
    .q   (enable_sync)
  );

  texel_sync u_ring_active_sync (
    .clk (clk),
    .d   (ring_reset_n),
    .q   (ring_active)
  );

  // CORE_READY rises two cycles after a core reset ends, so that it stays low for longer than a ring cycle
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready_stage <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_ready_stage <= 1'b1;
      core_ready <= core_ready_stage;
    end
  end

  texel_cache_handshake u_invalidate (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ready       (core_ready),
    .ring_active (ring_active),
    .toggle      (invalidate_toggle),
    .request     (invalidate_request),
    .apply       (invalidate_pending),
    .done        (marker_send),
    .acknowledge (invalidate_acknowledge)
  );

  texel_cache_handshake u_snapshot (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ready       (core_ready),
    .ring_active (ring_active),
    .toggle      (snapshot_toggle),
    .request     (snapshot_request),
    .apply       (snapshot_start),
    .done        (snapshot_start),
    .acknowledge (snapshot_acknowledge)
  );

  // RING NODE
  texel_cache_ring_node u_ring_node (
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_reset_n),
    .ring_in_valid          (ring_in_valid),
    .ring_in_data           (ring_in_data),
    .ring_out_valid         (ring_out_valid),
    .ring_out_data          (ring_out_data),
    .enable                 (enable),
    .invalidate_toggle      (invalidate_toggle),
    .invalidate_request     (invalidate_request),
    .snapshot_toggle        (snapshot_toggle),
    .snapshot_request       (snapshot_request),
    .core_ready             (core_ready),
    .invalidate_acknowledge (invalidate_acknowledge),
    .snapshot_acknowledge   (snapshot_acknowledge),
    .hit_snapshot           (hit_snapshot),
    .miss_snapshot          (miss_snapshot)
  );

endmodule
