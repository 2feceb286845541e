// Register ring node on the ring clock, with the ring side of the core crossings.
module texel_cache_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        enable,
  output logic        invalidate_toggle,
  output logic        invalidate_request,
  output logic        snapshot_toggle,
  output logic        snapshot_request,
  input  logic        core_ready,
  input  logic        invalidate_acknowledge,
  input  logic        snapshot_acknowledge,
  input  logic [31:0] hit_snapshot,
  input  logic [31:0] miss_snapshot
);

  localparam logic [6:0] ADDR_CTRL = 7'h00;
  localparam logic [6:0] ADDR_STATUS = 7'h01;
  localparam logic [6:0] ADDR_HIT_LO = 7'h02;
  localparam logic [6:0] ADDR_HIT_HI = 7'h03;
  localparam logic [6:0] ADDR_MISS_LO = 7'h04;
  localparam logic [6:0] ADDR_MISS_HI = 7'h05;

  logic        core_ready_sync;
  logic        invalidate_acknowledge_sync;
  logic        snapshot_acknowledge_sync;

  logic        arrive;
  logic        header;
  logic        data_expected;
  logic        target;
  logic        target_write;
  logic [6:0]  target_address;
  logic        execute_write;
  logic [15:0] forwarded;

  logic        held_valid;
  logic [15:0] held_data;
  logic        held_read;

  logic        ring_ready;
  logic        invalidate;
  logic        snapshot;
  logic        invalidate_set;
  logic        snapshot_set;
  logic        invalidate_raise;
  logic        snapshot_raise;
  logic        invalidate_done;
  logic        snapshot_done;
  logic        invalidate_again;   // written while a request was raised
  logic        snapshot_again;
  logic [31:0] hit_copy;
  logic [31:0] miss_copy;
  logic [15:0] read_value;

  // CROSSINGS FROM THE CORE
  texel_sync u_core_ready_sync (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  texel_sync u_invalidate_sync (
    .clk (ring_clk),
    .d   (invalidate_acknowledge),
    .q   (invalidate_acknowledge_sync)
  );

  texel_sync u_snapshot_sync (
    .clk (ring_clk),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledge_sync)
  );

  // PACKET DECODE
  // Writes take effect at the edge that samples the data word, which keeps ENABLE within four core cycles of it.
  assign arrive = ring_rst_n && ring_in_valid;
  assign header = !data_expected;
  assign execute_write = arrive && data_expected && target && target_write;

  always_comb begin
    forwarded = ring_in_data;
    if (header && !ring_in_data[15]) begin
      if (ring_in_data[13:7] == 7'd0) begin
        forwarded[15] = 1'b1;
      end else begin
        forwarded[13:7] = ring_in_data[13:7] - 7'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_expected <= 1'b0;
      target <= 1'b0;
      target_write <= 1'b0;
      target_address <= '0;
    end else if (arrive) begin
      data_expected <= header;
      if (header) begin
        target <= !ring_in_data[15] && ring_in_data[13:7] == 7'd0;
        target_write <= ring_in_data[14];
        target_address <= ring_in_data[6:0];
      end
    end
  end

  // TWO-STAGE PASS
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held_valid <= 1'b0;
      held_read <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      held_valid <= arrive;
      held_read <= arrive && data_expected && target && !target_write;
      ring_out_valid <= held_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (arrive) begin
      held_data <= forwarded;
    end
    if (held_valid) begin
      ring_out_data <= held_read ? read_value : held_data;
    end
  end

  // REGISTER READ
  always_comb begin
    case (target_address)
      ADDR_CTRL:    read_value = {13'd0, snapshot, invalidate, enable};
      ADDR_STATUS:  read_value = {15'd0, core_ready_sync};
      ADDR_HIT_LO:  read_value = hit_copy[15:0];
      ADDR_HIT_HI:  read_value = hit_copy[31:16];
      ADDR_MISS_LO: read_value = miss_copy[15:0];
      ADDR_MISS_HI: read_value = miss_copy[31:16];
      default:      read_value = 16'd0;
    endcase
  end

  // CTRL
  assign invalidate_set = execute_write && target_address == ADDR_CTRL && ring_in_data[1];
  assign snapshot_set = execute_write && target_address == ADDR_CTRL && ring_in_data[2];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable <= 1'b1;
    end else if (execute_write && target_address == ADDR_CTRL) begin
      enable <= ring_in_data[0];
    end
  end

  // WRITE TOGGLES
  // Every write of 1 changes its toggle, which the core follows through its own resets. A reset of this domain
  // returns the toggles to zero two cycles after it asserts, once the core sees the reset, so that change is no write.
  always_ff @(posedge ring_clk) begin
    ring_ready <= ring_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_ready) begin
      invalidate_toggle <= 1'b0;
      snapshot_toggle <= 1'b0;
    end else begin
      if (invalidate_set) begin
        invalidate_toggle <= !invalidate_toggle;
      end
      if (snapshot_set) begin
        snapshot_toggle <= !snapshot_toggle;
      end
    end
  end

  // STATUS REQUESTS
  // A request is raised a cycle after the writes it asks about. An acknowledge of a request that was
  // already raised at a write may predate that write, so the bit then asks once more.
  assign invalidate_raise = invalidate && !invalidate_request && !invalidate_acknowledge_sync;
  assign snapshot_raise = snapshot && !snapshot_request && !snapshot_acknowledge_sync;
  assign invalidate_done = invalidate_request && invalidate_acknowledge_sync && core_ready_sync;
  assign snapshot_done = snapshot_request && snapshot_acknowledge_sync && core_ready_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      invalidate <= 1'b0;
      invalidate_again <= 1'b0;
      invalidate_request <= 1'b0;
    end else if (invalidate_done) begin
      invalidate <= invalidate_again || invalidate_set;
      invalidate_again <= 1'b0;
      invalidate_request <= 1'b0;
    end else begin
      if (invalidate_set) begin
        invalidate <= 1'b1;
      end
      if (invalidate_set && (invalidate_request || invalidate_raise)) begin
        invalidate_again <= 1'b1;
      end
      if (invalidate_raise) begin
        invalidate_request <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot <= 1'b0;
      snapshot_again <= 1'b0;
      snapshot_request <= 1'b0;
    end else if (snapshot_done) begin
      snapshot <= snapshot_again || snapshot_set;
      snapshot_again <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (snapshot_set) begin
        snapshot <= 1'b1;
      end
      if (snapshot_set && (snapshot_request || snapshot_raise)) begin
        snapshot_again <= 1'b1;
      end
      if (snapshot_raise) begin
        snapshot_request <= 1'b1;
      end
    end
  end

  // SNAPSHOT COPY
  // The core holds its snapshot while it acknowledges, so the copy is taken only on the synchronised acknowledge.
  // The core acknowledges only after CORE_READY rises, and this domain has then seen the reset that clears the copy.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_ready_sync) begin
      hit_copy <= '0;
      miss_copy <= '0;
    end else if (snapshot_done) begin
      hit_copy <= hit_snapshot;
      miss_copy <= miss_snapshot;
    end
  end

endmodule
