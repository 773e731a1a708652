// =============================================================================
// partition_engine_tb_pkg.sv
// Word fields and CU geometry for the testbench
// =============================================================================

`timescale 1ns/1ps

package partition_engine_tb_pkg;

  // ---------------------------------------------------------------------------
  // Command words
  // ---------------------------------------------------------------------------
  localparam logic [3:0] CMD_CONFIG = 4'd1;
  localparam logic [3:0] CMD_HEADER = 4'd2;

  function automatic logic [3:0] cmd_type(logic [63:0] word);
    return word[63:60];
  endfunction

  function automatic logic [23:0] cmd_tag(logic [63:0] word);
    return word[23:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Decision words
  // ---------------------------------------------------------------------------
  localparam int MODE_AMVP  = 0;
  localparam int MODE_MERGE = 1;
  localparam int MODE_SKIP  = 2;

  function automatic logic [23:0] header_tag(logic [63:0] word);
    return {word[46:39], word[54:47], word[62:55]};
  endfunction

  function automatic int header_words(logic [63:0] word);
    return int'(word[33:28]);
  endfunction

  function automatic int header_cus(logic [63:0] word);
    return int'(word[38:34]);
  endfunction

  function automatic int record_kind(logic [63:0] word);
    return int'(word[62:61]);
  endfunction

  function automatic int record_size(logic [63:0] word);
    return int'(word[60:59]);
  endfunction

  function automatic int record_mode(logic [63:0] word);
    return int'(word[54:53]);
  endfunction

  function automatic int record_part(logic [63:0] word);
    return int'(word[52:50]);
  endfunction

  function automatic int record_merge_index(logic [63:0] word);
    return int'(word[49:47]);
  endfunction

  // ---------------------------------------------------------------------------
  // Geometry
  // ---------------------------------------------------------------------------
  // z = y2 x2 y1 x1 y0 x0
  function automatic int zindex(int bx, int by);
    return (((by >> 2) & 1) << 5) | (((bx >> 2) & 1) << 4) |
           (((by >> 1) & 1) << 3) | (((bx >> 1) & 1) << 2) |
           ((by & 1) << 1) | (bx & 1);
  endfunction

  // PU of a block at (rx, ry) inside a CU of s blocks
  function automatic int pu_of_block(int part, int s, int rx, int ry);
    int q;
    q = s / 4;
    case (part)
      1:       return (ry >= s / 2) ? 1 : 0;
      2:       return (rx >= s / 2) ? 1 : 0;
      3:       return (ry >= q) ? 1 : 0;
      4:       return (ry >= s - q) ? 1 : 0;
      5:       return (rx >= q) ? 1 : 0;
      6:       return (rx >= s - q) ? 1 : 0;
      default: return 0;
    endcase
  endfunction

  function automatic int ceil_div(int a, int b);
    return (a + b - 1) / b;
  endfunction

endpackage
