// Texel alignment, strip selects, last crossbar stage and the output queue that ends in the texel register.
module texel_cache_output (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              north_select_rst_n,  // strip copies of rst_n
  input  logic              south_select_rst_n,
  input  logic              port_open,
  input  logic              scan_en,

  input  logic              issue,
  input  logic [31:0]       issue_bank,
  input  logic [15:0]       issue_zero,
  input  logic [63:0]       issue_sideband,

  output logic [15:0]       north_select,
  output logic [15:0]       south_select,
  output logic              strip_load,
  input  logic [15:0][31:0] north_texel,
  input  logic [15:0][31:0] south_texel,

  output logic              tex_valid,
  input  logic              tex_ready,
  output logic [511:0]      tex_data,
  output logic [63:0]       tex_sideband,
  output logic              texel_taken
);

  localparam int STAGES = 4;
  localparam int ENTRIES = 5;

  logic              head_valid;
  logic [STAGES-1:0]             align_valid;
  logic [STAGES-1:0]             align_clk;
  logic [STAGES-1:0][15:0][1:0]  align_bank;
  logic [STAGES-1:0][15:0]       align_zero;
  logic [STAGES-1:0][63:0]       align_sideband;

  logic [31:0]       arriving_bank;
  logic [31:0]       staged_bank;
  logic [15:0]       strip_select;
  logic              north_clk;
  logic              south_clk;
  logic [15:0]       east_select;
  logic [15:0][31:0] merged;
  logic [511:0]      arriving_data;
  logic [575:0]      arriving;
  logic [575:0]      head_next;

  logic [ENTRIES-1:0][575:0] entries;
  logic [ENTRIES-1:0]        entry_clk;
  logic [ENTRIES-1:0]        entry_write;
  logic [2:0]        read_index;
  logic [2:0]        write_index;
  logic [2:0]        count;
  logic              queue_empty;
  logic              arrive;
  logic              head_free;
  logic              store;
  logic              refill;
  logic              bypass;
  logic              head_load;
  logic              head_clk;

  // ALIGNMENT WITH THE BANK READ
  // Bank texels appear three cycles after the read command and pass the strip registers one cycle later,
  // so the selects and sideband follow in four stages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= '0;
    end else begin
      align_valid <= {align_valid[STAGES-2:0], issue};
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_align
    logic             load;
    logic [15:0][1:0] bank;
    logic [15:0]      zero;
    logic [63:0]      sideband;

    if (s == 0) begin : g_first
      assign load = issue;
    end else begin : g_next
      assign load = align_valid[s-1];
    end

    texel_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (align_clk[s])
    );

    if (s == 0) begin : g_first_data
      always_ff @(posedge align_clk[s]) begin
        bank <= issue_bank;
        zero <= issue_zero;
        sideband <= issue_sideband;
      end
    end else begin : g_next_data
      always_ff @(posedge align_clk[s]) begin
        bank <= align_bank[s-1];
        zero <= align_zero[s-1];
        sideband <= align_sideband[s-1];
      end
    end

    assign align_bank[s] = bank;
    assign align_zero[s] = zero;
    assign align_sideband[s] = sideband;
  end

  // LAST CROSSBAR STAGE
  always_comb begin
    arriving_bank = align_bank[STAGES-1];
    for (int t = 0; t < 16; t++) begin
      east_select[t] = arriving_bank[2*t+1];
    end
  end

  // STRIP SELECT COPIES
  // Each strip gets its own copy of the stage-two select, behind its own gate so that synthesis keeps both,
  // because one register in the east column cannot reach both strips and return within the cycle.
  texel_clock_gate u_north_gate (
    .clk       (clk),
    .rst_n     (north_select_rst_n),
    .enable    (align_valid[STAGES-3]),
    .scan_en   (scan_en),
    .gated_clk (north_clk)
  );

  texel_clock_gate u_south_gate (
    .clk       (clk),
    .rst_n     (south_select_rst_n),
    .enable    (align_valid[STAGES-3]),
    .scan_en   (scan_en),
    .gated_clk (south_clk)
  );

  always_comb begin
    staged_bank = align_bank[STAGES-3];
    for (int t = 0; t < 16; t++) begin
      strip_select[t] = staged_bank[2*t];
    end
  end

  always_ff @(posedge north_clk) begin
    north_select <= strip_select;
  end

  always_ff @(posedge south_clk) begin
    south_select <= strip_select;
  end

  // Opens the strip registers in the cycle that the bank texels of an issued quad appear
  assign strip_load = align_valid[STAGES-2];

  texel_cache_merge u_merge_east (
    .select (east_select),
    .first  (north_texel),
    .second (south_texel),
    .merged (merged)
  );

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      arriving_data[32*t +: 32] = align_zero[STAGES-1][t] ? 32'd0 : merged[t];
    end
  end

  assign arriving = {align_sideband[STAGES-1], arriving_data};

  // OUTPUT QUEUE
  // The texel register is the head of the queue, and the entries behind it refill it in order.
  assign arrive = align_valid[STAGES-1];
  // Masked at the port by the reset so that no transfer completes at the edge that clears the queue.
  // The queue itself runs on the unmasked valid, to keep the wide reset net off the select path.
  assign tex_valid = head_valid && port_open;
  assign texel_taken = head_valid && tex_ready;

  // tex_ready only opens the texel register and moves the indices. The register's source depends on
  // the queue count alone, to keep the port off the 576-bit select.
  assign queue_empty = count == 3'd0;
  assign head_free = !head_valid || tex_ready;
  assign bypass = arrive && queue_empty && head_free;
  assign refill = !queue_empty && head_free;
  assign store = arrive && !bypass;
  assign head_load = bypass || refill;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [575:0] stored;

    assign entry_write[e] = store && write_index == 3'(e);

    texel_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (entry_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored <= arriving;
    end

    assign entries[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (store) begin
        write_index <= write_index == 3'(ENTRIES-1) ? 3'd0 : write_index + 3'd1;
      end
      if (refill) begin
        read_index <= read_index == 3'(ENTRIES-1) ? 3'd0 : read_index + 3'd1;
      end
      count <= count + 3'(store) - 3'(refill);
      head_valid <= head_load || (head_valid && !texel_taken);
    end
  end

  // TEXEL REGISTER
  texel_clock_gate u_head_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  // One-hot AND-OR select, which maps to fewer cells than a mux tree
  always_comb begin
    head_next = arriving & {576{queue_empty}};
    for (int e = 0; e < ENTRIES; e++) begin
      head_next = head_next | (entries[e] & {576{!queue_empty && read_index == 3'(e)}});
    end
  end

  always_ff @(posedge head_clk) begin
    tex_sideband <= head_next[575:512];
    tex_data <= head_next[511:0];
  end

endmodule
