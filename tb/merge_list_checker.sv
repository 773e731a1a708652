// =============================================================================
// merge_list_checker.sv
// Rebuilds merge lists from emitted CU trees
// =============================================================================
`timescale 1ns/1ps

module merge_list_checker
  import partition_engine_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic [63:0]  word,
  input  logic         start,
  input  logic         chained_in,
  input  logic [8:0]   width8_in,
  input  logic [8:0]   height8_in,
  input  logic [3:0]   refs_in,
  input  logic [191:0] col_in,
  output int           errors,
  output int           merge_cus,
  output int           ctus_done
);

  // ---------------------------------------------------------------------------
  // CTU context
  // ---------------------------------------------------------------------------
  bit          in_ctu       = 1'b0;
  int          ctu_x        = 0;
  int          ctu_y        = 0;
  bit          chained      = 1'b0;
  int          pic_width    = 0;
  int          pic_height   = 0;
  int          refs         = 1;
  logic [31:0] col [6];
  int          words_left   = 0;
  int          last_z       = -1;

  // final motion of the blocks walked so far
  logic [30:0] motion  [8][8];
  bit          covered [8][8];

  // two-PU CU waiting for its second word
  bit          pending      = 1'b0;
  int          pend_bx0     = 0;
  int          pend_by0     = 0;
  int          pend_size    = 0;
  int          pend_part    = 0;
  logic [30:0] pend_motion  = '0;

  // motion line and left column, bit 31 is valid
  logic [31:0] line [520];
  logic [31:0] above_left      = '0;
  logic [31:0] next_above_left = '0;
  logic [30:0] left_col [8];

  initial begin
    errors    = 0;
    merge_cus = 0;
    ctus_done = 0;
    for (int i = 0; i < 520; i++) line[i] = '0;
    for (int i = 0; i < 8; i++) begin
      left_col[i] = '0;
      for (int j = 0; j < 8; j++) begin
        motion[i][j]  = '0;
        covered[i][j] = 1'b0;
      end
    end
    for (int i = 0; i < 6; i++) col[i] = '0;
  end

  // ---------------------------------------------------------------------------
  // Support functions
  // ---------------------------------------------------------------------------
  function automatic bit in_picture(int bx, int by);
    int x, y;
    x = 32 * ctu_x + 4 * bx;
    y = 32 * ctu_y + 4 * by;
    return x >= 0 && y >= 0 && x < pic_width && y < pic_height;
  endfunction

  task automatic report(string text);
    errors++;
    if (errors <= 10)
      $display("ERROR merge check: CTU (%0d,%0d): %s", ctu_x, ctu_y, text);
  endtask

  // neighbour motion, bit 31 set where available
  function automatic logic [31:0] neighbour(int bx, int by, int cu_z);
    logic [31:0] entry;
    if (!in_picture(bx, by)) return '0;
    if (by == 8) return '0;
    if (bx == 8 && by != -1) return '0;
    if (by == -1) begin
      if (ctu_y == 0 || !chained) return '0;
      entry = (bx == -1) ? above_left : line[8 * ctu_x + bx];
      return entry[31] ? entry : '0;
    end
    if (bx == -1) begin
      if (ctu_x == 0 || !chained) return '0;
      return {1'b1, left_col[by]};
    end
    if (zindex(bx, by) >= cu_z) return '0;
    if (!covered[by][bx]) return '0;
    return {1'b1, motion[by][bx]};
  endfunction

  function automatic logic [31:0] temporal(int bx0, int by0, int s);
    int bx, by, w;
    bx = bx0 + s;
    by = by0 + s;
    if (by < 8 && in_picture(bx, by)) begin
      if (bx < 8) w = (by / 4) * 2 + bx / 4;
      else        w = (by < 4) ? 4 : 5;
      if (col[w][31]) return {1'b1, 3'd0, col[w][27:0]};
    end
    bx = bx0 + s / 2;
    by = by0 + s / 2;
    w  = (by / 4) * 2 + bx / 4;
    if (col[w][31]) return {1'b1, 3'd0, col[w][27:0]};
    return '0;
  endfunction

  // lowest list index holding the motion, 5 where none does
  function automatic int list_index(int bx0, int by0, int s, logic [30:0] target,
                                    output string listing);
    logic [31:0] a1, b1, b0, a0, b2, t;
    logic [30:0] list [5];
    int n, z, cu_z, found;

    cu_z = zindex(bx0, by0);
    a1 = neighbour(bx0 - 1,     by0 + s - 1, cu_z);
    b1 = neighbour(bx0 + s - 1, by0 - 1,     cu_z);
    b0 = neighbour(bx0 + s,     by0 - 1,     cu_z);
    a0 = neighbour(bx0 - 1,     by0 + s,     cu_z);
    b2 = neighbour(bx0 - 1,     by0 - 1,     cu_z);

    n = 0;
    for (int i = 0; i < 5; i++) list[i] = '0;
    if (a1[31]) begin list[n] = a1[30:0]; n++; end
    if (b1[31] && !(a1[31] && a1[30:0] == b1[30:0])) begin list[n] = b1[30:0]; n++; end
    if (b0[31] && !(b1[31] && b1[30:0] == b0[30:0])) begin list[n] = b0[30:0]; n++; end
    if (a0[31] && !(a1[31] && a1[30:0] == a0[30:0])) begin list[n] = a0[30:0]; n++; end
    if (n < 4 && b2[31] && !(a1[31] && a1[30:0] == b2[30:0])
                        && !(b1[31] && b1[30:0] == b2[30:0])) begin
      list[n] = b2[30:0];
      n++;
    end

    t = temporal(bx0, by0, s);
    if (n < 5 && t[31]) begin list[n] = t[30:0]; n++; end

    z = 0;
    while (n < 5) begin
      list[n] = {(z < refs) ? 3'(z) : 3'd0, 28'd0};
      n++;
      z++;
    end

    found = 5;
    for (int i = 4; i >= 0; i--)
      if (list[i] == target) found = i;

    listing = $sformatf("%08h %08h %08h %08h %08h", list[0], list[1], list[2], list[3], list[4]);
    return found;
  endfunction

  task automatic fill(int bx0, int by0, int s, int part, logic [30:0] pu0, logic [30:0] pu1);
    for (int ry = 0; ry < s; ry++)
      for (int rx = 0; rx < s; rx++) begin
        motion[by0 + ry][bx0 + rx]  = (pu_of_block(part, s, rx, ry) == 0) ? pu0 : pu1;
        covered[by0 + ry][bx0 + rx] = 1'b1;
      end
  endtask

  // ---------------------------------------------------------------------------
  // CTU start and end
  // ---------------------------------------------------------------------------
  task automatic begin_ctu(logic [63:0] header);
    ctu_x      = int'(header[62:55]);
    ctu_y      = int'(header[54:47]);
    chained    = chained_in;
    pic_width  = 8 * int'(width8_in);
    pic_height = 8 * int'(height8_in);
    refs       = int'(refs_in);
    for (int i = 0; i < 6; i++) col[i] = col_in[32 * i +: 32];
    words_left = header_words(header);
    last_z     = -1;
    pending    = 1'b0;
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++) covered[i][j] = 1'b0;

    // above-left is the value the previous CTU read, before its write-back
    above_left      = next_above_left;
    next_above_left = line[8 * ctu_x + 7];
    in_ctu          = 1'b1;
  endtask

  task automatic end_ctu();
    for (int by = 0; by < 8; by++)
      for (int bx = 0; bx < 8; bx++)
        if (in_picture(bx, by) && !covered[by][bx])
          report($sformatf("block (%0d,%0d) is inside the picture but no CU covers it", bx, by));
    if (pending) report("two-PU CU without its second word");
    for (int bx = 0; bx < 8; bx++)
      line[8 * ctu_x + bx] = {in_picture(bx, 7) && covered[7][bx], motion[7][bx]};
    for (int by = 0; by < 8; by++) left_col[by] = motion[by][7];
    in_ctu = 1'b0;
    ctus_done++;
  endtask

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------
  task automatic take_record(logic [63:0] w);
    int size, s, bx0, by0, mode, part, index, found;
    string listing;

    if (record_kind(w) == 1) begin
      if (!pending) report($sformatf("second PU word %016h without a two-PU CU", w));
      else fill(pend_bx0, pend_by0, pend_size, pend_part, pend_motion, w[30:0]);
      pending = 1'b0;
      return;
    end
    if (record_kind(w) != 0) begin
      report($sformatf("record %016h has kind %0d", w, record_kind(w)));
      return;
    end
    if (pending) begin
      report("two-PU CU without its second word");
      pending = 1'b0;
    end

    size = record_size(w);
    if (size > 2) begin
      report($sformatf("record %016h has size code 3", w));
      return;
    end
    s     = 2 << size;
    bx0   = 2 * int'(w[58:57]);
    by0   = 2 * int'(w[56:55]);
    mode  = record_mode(w);
    part  = record_part(w);
    index = record_merge_index(w);

    if (bx0 % s != 0 || by0 % s != 0) begin
      report($sformatf("CU %016h is not aligned to its size", w));
      return;
    end
    if (zindex(bx0, by0) <= last_z)
      report($sformatf("CU %016h is out of z-order", w));
    last_z = zindex(bx0, by0);
    for (int ry = 0; ry < s; ry++)
      for (int rx = 0; rx < s; rx++) begin
        if (!in_picture(bx0 + rx, by0 + ry))
          report($sformatf("CU %016h covers a block outside the picture", w));
        if (covered[by0 + ry][bx0 + rx])
          report($sformatf("CU %016h overlaps an earlier CU", w));
      end
    if (mode == 3 || part > 6 || (s == 2 && part > 2))
      report($sformatf("CU %016h has mode %0d and part %0d", w, mode, part));

    if (mode == MODE_MERGE || mode == MODE_SKIP) begin
      merge_cus++;
      if (part != 0) report($sformatf("merge or skip CU %016h is not 2Nx2N", w));
      found = list_index(bx0, by0, s, w[30:0], listing);
      if (found == 5)
        report($sformatf("CU%0d at (%0d,%0d): merged motion %08h is not in the list %s",
                         4 * s, bx0, by0, w[30:0], listing));
      else if (found != index)
        report($sformatf("CU%0d at (%0d,%0d): merge_index %0d, the list gives %0d (list %s)",
                         4 * s, bx0, by0, index, found, listing));
    end else if (index != 0) begin
      report($sformatf("AMVP CU %016h has merge_index %0d", w, index));
    end

    if (part == 0 || mode != MODE_AMVP) begin
      fill(bx0, by0, s, 0, w[30:0], w[30:0]);
    end else begin
      pending     = 1'b1;
      pend_bx0    = bx0;
      pend_by0    = by0;
      pend_size   = s;
      pend_part   = part;
      pend_motion = w[30:0];
    end
  endtask

  // ---------------------------------------------------------------------------
  // Word stream
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (word_valid) begin
      if (start) begin
        begin_ctu(word);
        if (words_left == 0) end_ctu();
      end else if (in_ctu) begin
        take_record(word);
        words_left--;
        if (words_left == 0) end_ctu();
      end
    end
    if (!rst_n) in_ctu = 1'b0;
  end

endmodule
