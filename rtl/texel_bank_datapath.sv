// Data RAMs of the bank with their fill, read and word select stages.
module texel_bank_datapath (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fill_valid,
  input  logic [5:0]   fill_line,
  input  logic [511:0] fill_data,

  input  logic         rd_valid,
  input  logic [5:0]   rd_line,
  input  logic [63:0]  rd_word,

  input  logic [63:0]  pending,
  output logic         fill_valid_reg,
  output logic [5:0]   fill_line_reg,
  output logic         read_valid_reg,
  output logic [5:0]   read_line_reg,

  output logic [511:0] texel
);

  logic         fill_clk;
  logic         texel_clk;
  logic [511:0] fill_data_reg;
  logic [63:0]  read_word_reg;

  logic         fill_write;
  logic         ram_enable;
  logic [5:0]   ram_addr;
  logic [511:0] line_data;

  logic         select_valid;
  logic [63:0]  select_word;
  logic [31:0]  line_words [16];
  logic [511:0] selected;
  logic         texel_loaded;

  // FILL REGISTER
  texel_clock_gate u_fill_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (fill_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data_reg <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_reg <= 1'b0;
      fill_line_reg <= 6'd0;
    end else begin
      fill_valid_reg <= fill_valid;
      fill_line_reg <= fill_line;
    end
  end

  // READ COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_reg <= 1'b0;
      read_line_reg <= 6'd0;
    end else begin
      read_valid_reg <= rd_valid;
      read_line_reg <= rd_line;
    end
  end

  always_ff @(posedge clk) begin
    read_word_reg <= rd_word;
  end

  // RAM PORT
  // A fill for a line that is not pending is dropped here. The top keeps fills and reads apart, and a fill wins if they meet.
  assign fill_write = fill_valid_reg && pending[fill_line_reg];
  assign ram_enable = fill_write || read_valid_reg;
  assign ram_addr = fill_write ? fill_line_reg : read_line_reg;

  texel_data_ram u_ram_low (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (fill_write),
    .addr       (ram_addr),
    .write_data (fill_data_reg[255:0]),
    .read_data  (line_data[255:0])
  );

  texel_data_ram u_ram_high (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (fill_write),
    .addr       (ram_addr),
    .write_data (fill_data_reg[511:256]),
    .read_data  (line_data[511:256])
  );

  // WORD SELECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid_reg;
    end
  end

  always_ff @(posedge clk) begin
    select_word <= read_word_reg;
  end

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      line_words[word] = line_data[32 * word +: 32];
    end
    for (int slot = 0; slot < 16; slot++) begin
      selected[32 * slot +: 32] = select_valid ? line_words[select_word[4 * slot +: 4]] : 32'd0;
    end
  end

  // TEXEL REGISTER
  // The gate stays open for one cycle after the last read to load zeros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      texel_loaded <= 1'b0;
    end else begin
      texel_loaded <= select_valid;
    end
  end

  texel_clock_gate u_texel_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (select_valid || texel_loaded),
    .scan_en   (scan_en),
    .gated_clk (texel_clk)
  );

  always_ff @(posedge texel_clk) begin
    texel <= selected;
  end

endmodule
