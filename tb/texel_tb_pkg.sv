package texel_tb_pkg;

  // TAG ARRAY OF ONE BANK
  localparam int SETS = 16;
  localparam int WAYS = 3;

  // QUAD AS OFFERED AT THE REQUEST PORT
  typedef struct packed {
    logic [3:0]   line_valid;
    logic [159:0] line_addr;
    logic [31:0]  texel_slot;
    logic [63:0]  texel_word;
    logic [63:0]  sideband;
  } quad_t;

  // QUAD AS ACCEPTED, WITH ITS DATA EPOCHS
  typedef struct packed {
    quad_t       quad;
    int unsigned id;
    int unsigned epoch_first;
    int unsigned epoch_last;
    longint      accepted;
  } accepted_t;

  // The upper 18 tag bits are spread from the lower 16, so that every tag bit takes both values in a run.
  // Distinct tags stay distinct.
  function automatic logic [39:0] line_address(int unsigned bank, int unsigned set, longint unsigned tag);
    logic [31:0] spread;
    logic [33:0] stored;
    spread = 32'(tag[15:0]) * 32'h9E37_79B1;
    stored = tag[33:0] ^ {spread[31:14], 16'd0};
    return {stored, set[3:0], bank[1:0]};
  endfunction

  function automatic logic [7:0] line_id(int unsigned bank, int unsigned set, int unsigned way);
    return {bank[1:0], set[3:0], way[1:0]};
  endfunction

  // Word w of line a in data epoch e, as the L2 model returns it
  function automatic logic [31:0] line_word(logic [39:0] addr, int unsigned word, int unsigned epoch);
    logic [63:0] x;
    x = {24'd0, addr} ^ (64'(word) << 40) ^ (64'(epoch) << 48);
    x = x * 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 32);
    return x[31:0];
  endfunction

  function automatic logic [511:0] line_data(logic [39:0] addr, int unsigned epoch);
    logic [511:0] data;
    for (int w = 0; w < 16; w++)
      data[32*w +: 32] = line_word(addr, w, epoch);
    return data;
  endfunction

  function automatic logic [39:0] slot_address(quad_t q, int slot);
    return q.line_addr[40*slot +: 40];
  endfunction

  // Lowest valid slot whose line falls in the bank, or -1
  function automatic int bank_owner(quad_t q, int bank);
    for (int s = 0; s < 4; s++)
      if (q.line_valid[s] && q.line_addr[40*s +: 2] == 2'(bank))
        return s;
    return -1;
  endfunction

  function automatic int banks_used(quad_t q);
    int n = 0;
    for (int b = 0; b < 4; b++)
      if (bank_owner(q, b) >= 0)
        n++;
    return n;
  endfunction

  function automatic bit two_in_one_bank(quad_t q);
    for (int s = 0; s < 4; s++)
      for (int r = s + 1; r < 4; r++)
        if (q.line_valid[s] && q.line_valid[r] && q.line_addr[40*s +: 2] == q.line_addr[40*r +: 2])
          return 1;
    return 0;
  endfunction

  // STIMULUS AND EXPECTED TEXELS
  // Kept in a class so that the simulator compiles them once rather than at every call.
  class texel_quad;

    static function quad_t make(bit [3:0] banks, logic [39:0] lines[4], int zero_pct, int order[4]);
      quad_t q;
      int    valid_slots[$];
      q.line_valid = '0;
      q.line_addr = {$urandom, $urandom, $urandom, $urandom, $urandom};
      for (int b = 0; b < 4; b++)
        if (banks[b]) begin
          q.line_valid[order[b]] = 1;
          q.line_addr[40*order[b] +: 40] = lines[b];
          valid_slots.push_back(order[b]);
        end
      for (int t = 0; t < 16; t++) begin
        if (valid_slots.size() == 0 || $urandom_range(99) < zero_pct)
          q.texel_slot[2*t +: 2] = 2'($urandom);
        else
          q.texel_slot[2*t +: 2] = 2'(valid_slots[$urandom_range(valid_slots.size() - 1)]);
        q.texel_word[4*t +: 4] = 4'($urandom);
      end
      q.sideband = {$urandom, $urandom};
      return q;
    endfunction

    static function void random_order(output int order[4]);
      for (int i = 0; i < 4; i++)
        order[i] = i;
      for (int i = 3; i > 0; i--) begin
        int j;
        int keep;
        j = $urandom_range(i);
        keep = order[i];
        order[i] = order[j];
        order[j] = keep;
      end
    endfunction

    // Returns a description of the first wrong texel, or an empty string
    static function string mismatch(accepted_t a, logic [511:0] data, logic [63:0] sideband);
      quad_t q;
      int    bad;
      string text;
      q = a.quad;
      bad = 0;
      text = "";
      if (sideband !== q.sideband)
        text = $sformatf("quad %0d: sideband %h, expected %h", a.id, sideband, q.sideband);
      for (int t = 0; t < 16; t++) begin
        int          slot;
        int          owner;
        int          word;
        logic [39:0] addr;
        logic [31:0] seen;
        bit          match;
        slot = int'(q.texel_slot[2*t +: 2]);
        word = int'(q.texel_word[4*t +: 4]);
        seen = data[32*t +: 32];
        if (!q.line_valid[slot]) begin
          match = (seen === 32'd0);
          addr = 'x;
        end else begin
          owner = bank_owner(q, int'(q.line_addr[40*slot +: 2]));
          addr = slot_address(q, owner);
          match = 0;
          for (int unsigned e = a.epoch_first; e <= a.epoch_last; e++)
            if (seen === line_word(addr, word, e))
              match = 1;
        end
        if (!match) begin
          bad++;
          if (bad == 1 && text == "")
            text = $sformatf("quad %0d accepted at cycle %0d: texel %0d (slot %0d, line %h, word %0d) is %h, expected %s",
                             a.id, a.accepted, t, slot, addr, word, seen,
                             q.line_valid[slot] ? $sformatf("%h", line_word(addr, word, a.epoch_first)) : "zero");
        end
      end
      if (bad > 1)
        text = {text, $sformatf(", %0d of 16 texels wrong", bad)};
      return text;
    endfunction

  endclass

endpackage
