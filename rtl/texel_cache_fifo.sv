// Reorder FIFO of 64 quads in four register files, with its write stage and pointers.
module texel_cache_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        select_write,
  input  logic [63:0] select_word,
  input  logic [31:0] select_bank,
  input  logic [15:0] select_zero,
  input  logic [63:0] select_sideband,

  input  logic        result_write,
  input  logic [3:0]  result_used,
  input  logic [23:0] result_line,

  output logic        available,
  input  logic        read,
  output logic        release_credit,
  output logic [63:0] entry_word,
  output logic [31:0] entry_bank,
  output logic [15:0] entry_zero,
  output logic [63:0] entry_sideband,
  output logic [3:0]  entry_used,
  output logic [23:0] entry_line
);

  logic [5:0]  write_index;
  logic [5:0]  result_index;
  logic [5:0]  read_index;
  logic [6:0]  resolved;       // results written and not yet read

  logic        write_valid;
  logic        write_clk;
  logic [63:0] write_word;
  logic [47:0] write_route;
  logic [63:0] write_sideband;

  logic [63:0] route_data;
  logic [63:0] result_data;
  logic [63:0] route_read;
  logic [63:0] result_read;

  // WRITE STAGE
  // The selects arrive from the west column, so they are registered here and written one edge later.
  // Results are written at the following edge at the earliest, and the head reads only resolved entries.
  texel_clock_gate u_write_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (select_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= select_word;
    write_route <= {select_zero, select_bank};
    write_sideband <= select_sideband;
  end

  // POINTERS AND CREDIT RETURN
  assign available = resolved != 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_index <= '0;
      result_index <= '0;
      read_index <= '0;
      resolved <= '0;
      release_credit <= 1'b0;
    end else begin
      write_valid <= select_write;
      if (write_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (result_write) begin
        result_index <= result_index + 1'b1;
      end
      if (read) begin
        read_index <= read_index + 1'b1;
      end
      resolved <= resolved + 7'(result_write) - 7'(read);
      release_credit <= read;
    end
  end

  // WORD SELECTS
  texel_fifo_ram u_word_ram (
    .clk        (clk),
    .write      (write_valid),
    .write_addr (write_index),
    .write_data (write_word),
    .read       (read),
    .read_addr  (read_index),
    .read_data  (entry_word)
  );

  // BANK SELECTS AND ZERO FLAGS
  assign route_data = {16'd0, write_route};

  texel_fifo_ram u_route_ram (
    .clk        (clk),
    .write      (write_valid),
    .write_addr (write_index),
    .write_data (route_data),
    .read       (read),
    .read_addr  (read_index),
    .read_data  (route_read)
  );

  assign entry_bank = route_read[31:0];
  assign entry_zero = route_read[47:32];

  // SIDEBAND
  texel_fifo_ram u_sideband_ram (
    .clk        (clk),
    .write      (write_valid),
    .write_addr (write_index),
    .write_data (write_sideband),
    .read       (read),
    .read_addr  (read_index),
    .read_data  (entry_sideband)
  );

  // LOOKUP RESULTS
  assign result_data = {36'd0, result_used, result_line};

  texel_fifo_ram u_result_ram (
    .clk        (clk),
    .write      (result_write),
    .write_addr (result_index),
    .write_data (result_data),
    .read       (read),
    .read_addr  (read_index),
    .read_data  (result_read)
  );

  assign entry_line = result_read[23:0];
  assign entry_used = result_read[27:24];

endmodule
