// Queue that lands one bank's pushes and returns a credit for every entry it frees.
module texel_cache_bank_queue #(
  parameter int WIDTH = 8,
  parameter int INDEX_BITS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,
  output logic             credit
);

  localparam int DEPTH = 1 << INDEX_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS:0]   count;
  logic                  empty;
  logic                  store;
  logic                  release_entry;

  // HEAD WITH BYPASS
  assign empty = count == '0;
  assign head_valid = !empty || push;
  assign head_data = empty ? push_data : entries[read_index];

  // A push taken in its own cycle never occupies an entry
  assign store = push && !(empty && pop);
  assign release_entry = pop && !empty;

  // STORAGE
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    texel_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (store && write_index == INDEX_BITS'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entries[e] = stored;
  end

  // POINTERS AND CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (store) begin
        write_index <= write_index + 1'b1;
      end
      if (release_entry) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + (INDEX_BITS+1)'(store) - (INDEX_BITS+1)'(release_entry);
      credit <= pop;
    end
  end

endmodule
