// =============================================================================
// partition_engine_tb.sv
// Self-checking top-level testbench of the partition engine
// =============================================================================
`timescale 1ns/1ps

module partition_engine_tb;

  import partition_engine_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Ports of the engine
  // ---------------------------------------------------------------------------
  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         ms_clk    = 1'b0;
  logic         ms_rst_n  = 1'b0;
  logic         sad_valid = 1'b0;
  logic         sad_ready;
  logic [127:0] sad_data  = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data  = '0;
  logic         col_valid = 1'b0;
  logic         col_ready;
  logic [31:0]  col_data  = '0;
  logic         dec_valid;
  logic         dec_ready = 1'b0;
  logic [63:0]  dec_data;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;

  // Reset pulses under test_mode reach the pins alone, so the stream models
  // and the scoreboard carry on as if nothing happened.
  logic         test_rst_n    = 1'b1;
  logic         test_ms_rst_n = 1'b1;

  partition_engine dut (
    .clk       (clk),
    .rst_n     (rst_n & test_rst_n),
    .ms_clk    (ms_clk),
    .ms_rst_n  (ms_rst_n & test_ms_rst_n),
    .sad_valid (sad_valid),
    .sad_ready (sad_ready),
    .sad_data  (sad_data),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .col_valid (col_valid),
    .col_ready (col_ready),
    .col_data  (col_data),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  string test_name = "workload";
  string case_name = "workload";
  // Folder of the case folders: the 12-candidate block's by default, the
  // 20-candidate derivative's with +cases=tests/cases_c20
  string cases_dir = "tests/cases";
  string revision  = "a0";
  int    seed      = 1;
  real   clk_ns    = 8.333;
  real   ms_clk_ns = 10.0;
  int    ms_phase_ps = 0;

  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RECOVERY_CYCLES = 12000;
  localparam int LOSS_PER_RESET  = 6;

  // ---------------------------------------------------------------------------
  // Case storage
  // ---------------------------------------------------------------------------
  localparam int DEPTH     = 1 << 16;
  localparam int CTU_DEPTH = 1 << 12;

  logic [127:0] sad_mem       [DEPTH];
  logic [63:0]  cmd_mem       [DEPTH];
  logic [31:0]  col_mem       [DEPTH];
  logic [63:0]  dec_mem       [DEPTH];
  logic [63:0]  unchained_mem [DEPTH];
  logic [63:0]  ctu_mem       [CTU_DEPTH];
  logic [31:0]  len_mem       [8];

  int sad_lines       = 0;
  int cmd_lines       = 0;
  int col_lines       = 0;
  int dec_lines       = 0;
  int unchained_lines = 0;
  int ctu_count  = 0;
  int candidates = 16;
  int beats      = 128;

  int          ctu_cmd_first      [CTU_DEPTH];
  int          ctu_cmd_end        [CTU_DEPTH];
  int          ctu_dec_first      [CTU_DEPTH];
  int          ctu_dec_len        [CTU_DEPTH];
  int          ctu_unchained_first[CTU_DEPTH];
  int          ctu_unchained_len  [CTU_DEPTH];
  logic [23:0] ctu_tag            [CTU_DEPTH];
  logic [63:0] ctu_config         [CTU_DEPTH];

  // CTUs are numbered over the whole run: loop * ctu_count + index in the case
  int loops      = 1;
  int total_ctus = 0;

  function automatic int case_ctu(int number);
    return number % ctu_count;
  endfunction

  // ---------------------------------------------------------------------------
  // Errors and the end of a run
  // ---------------------------------------------------------------------------
  int  errors       = 0;
  int  checker_errors;
  int  checker_merge_cus;
  int  checker_ctus;
  bit  bench_live   = 1'b0;

  // Kept apart from report_error, since the end of a run reports errors too
  function automatic void note_error(string text);
    errors++;
    if (errors <= 12) $display("ERROR %t: %s", $realtime, text);
    if (errors == 12) $display("ERROR further errors are counted only");
  endfunction

  // Run-level rules are printed past the limit, so that their failure shows.
  function automatic void closing_error(string text);
    errors++;
    $display("ERROR %t: %s", $realtime, text);
  endfunction

  task automatic report_error(string text);
    note_error(text);
    if (errors >= 200) finish_run();
  endtask

  task automatic fatal(string text);
    errors++;
    $display("ERROR %t: %s", $realtime, text);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  int clk_high_ps = 0;
  int clk_low_ps  = 0;
  int ms_high_ps  = 0;
  int ms_low_ps   = 0;
  int clk_cycle = 0;

  initial begin
    wait (clk_high_ps > 0);
    forever begin
      #(clk_low_ps / 1000.0)  clk = 1'b1;
      #(clk_high_ps / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    wait (ms_high_ps > 0);
    #(ms_phase_ps / 1000.0);
    forever begin
      #(ms_low_ps / 1000.0)  ms_clk = 1'b1;
      #(ms_high_ps / 1000.0) ms_clk = 1'b0;
    end
  end

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus controls set by the scenarios
  // ---------------------------------------------------------------------------
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_AFTER  = 2;
  localparam int READY_LOW    = 3;

  int  sad_stall   = 0;
  int  cmd_stall   = 0;
  int  col_stall   = 0;
  int  ready_mode  = READY_ALWAYS;
  int  ready_pct   = 50;
  int  sad_gate    = 1 << 30;
  int  cmd_gate    = 1 << 30;
  real pace_ns     = 0.0;
  real pace_origin = 0.0;

  // ---------------------------------------------------------------------------
  // Motion search: SAD and command streams
  // ---------------------------------------------------------------------------
  int          sad_ctu        = 0;
  int          sad_beat       = 0;
  bit          sad_shown      = 1'b0;
  int          cmd_ctu        = 0;
  int          cmd_pos        = 0;
  bit          cmd_shown      = 1'b0;
  bit          cmd_inserted   = 1'b0;
  bit          insert_config  = 1'b0;
  bit          config_since_reset = 1'b0;
  logic [63:0] last_config    = '0;
  int          header_sent_max = -1;
  int          sad_transfers  = 0;
  int          cmd_transfers  = 0;
  int          sad_done_pos   = 0;
  int          ms_resets      = 0;
  int          core_resets    = 0;
  int          test_resets    = 0;
  int          ms_edges       = 0;
  int          core_resets_seen_ms = 0;
  int          rst_low_edges  = 0;
  bit          ms_in_reset    = 1'b0;
  bit          ms_release_check = 1'b0;
  event        sad_moved;

  // An abandoned group is a header of no CTU of the case with fewer than N
  // entries, sent before the next header of the case. With abandon_stop the
  // command stream then pauses, so that a reset finds the group open.
  int          abandon_entries = -1;
  int          abandon_pos    = 0;
  bit          abandon_shown  = 1'b0;
  bit          abandon_stop   = 1'b0;
  bit          cmd_paused     = 1'b0;
  bit          group_open     = 1'b0;
  real         group_begin    = 0.0;
  int          abandoned      = 0;

  // collocated groups, one per header sent, in the core domain
  int          col_queue [DEPTH];
  int          col_head       = 0;
  int          col_tail       = 0;
  int          col_word       = 0;
  bit          col_shown      = 1'b0;
  int          col_transfers  = 0;
  bit          core_in_reset  = 1'b0;
  bit          core_release_check = 1'b0;
  int          clk_edges      = 0;

  function automatic bit paced(int number);
    if (pace_ns <= 0.0) return 1'b1;
    return $realtime >= pace_origin + number * pace_ns;
  endfunction

  function automatic int section_end(int number);
    return ctu_cmd_end[case_ctu(number)];
  endfunction

  // restart both streams at a CTU boundary after the motion-search reset
  task automatic restart_streams();
    int first;
    first = (sad_ctu < cmd_ctu) ? sad_ctu : cmd_ctu;
    if (first >= total_ctus) first = total_ctus;
    sad_gate = 1 << 30;
    cmd_gate = 1 << 30;
    sad_ctu  = first;
    sad_beat = 0;
    cmd_ctu  = first;
    cmd_pos  = (first < total_ctus) ? ctu_cmd_first[case_ctu(first)] : 0;
    cmd_inserted = 1'b0;
    group_open   = 1'b0;
    // with the core in reset too, its configuration is gone
    if (first < total_ctus && (last_config != ctu_config[case_ctu(first)] || !rst_n))
      insert_config = 1'b1;
  endtask

  task automatic show_sad(bit force_show);
    bit can;
    can = sad_ctu < total_ctus && sad_ctu <= sad_gate && (sad_beat != 0 || paced(sad_ctu));
    if (can && (force_show || !chance(sad_stall))) begin
      sad_shown = 1'b1;
      sad_valid <= 1'b1;
      sad_data  <= sad_mem[case_ctu(sad_ctu) * beats + sad_beat];
    end else begin
      sad_shown = 1'b0;
      sad_valid <= 1'b0;
      sad_data  <= '0;
    end
  endtask

  task automatic show_cmd(bit force_show);
    bit can;
    logic [63:0] word;
    can = cmd_ctu < total_ctus && cmd_ctu <= cmd_gate && paced(cmd_ctu) && !cmd_paused;
    if (can && (force_show || !chance(cmd_stall))) begin
      word = cmd_mem[cmd_pos];
      cmd_inserted = insert_config && cmd_type(word) == CMD_HEADER;
      abandon_shown = !insert_config && abandon_entries >= 0 && cmd_type(word) == CMD_HEADER;
      if (cmd_inserted) word = ctu_config[case_ctu(cmd_ctu)];
      // the abandoned header names row 255, which no case uses, and its
      // entries are those of the CTU that follows
      if (abandon_shown) begin
        if (abandon_pos == 0) word[15:8] = 8'hff;
        else word = cmd_mem[cmd_pos + abandon_pos];
      end
      cmd_shown = 1'b1;
      cmd_valid <= 1'b1;
      cmd_data  <= word;
    end else begin
      cmd_shown = 1'b0;
      cmd_valid <= 1'b0;
      cmd_data  <= '0;
    end
  endtask

  task automatic take_sad();
    sad_transfers++;
    if (sad_beat == 0) beat_start[sad_ctu % CTU_DEPTH] = $realtime;
    sad_done_pos = sad_ctu * beats + sad_beat + 1;
    sad_beat++;
    if (sad_beat == beats) begin
      sad_beat = 0;
      sad_ctu++;
    end
    -> sad_moved;
  endtask

  task automatic take_cmd();
    logic [63:0] word;
    cmd_transfers++;
    if (cmd_inserted) begin
      config_since_reset = 1'b1;
      last_config   = ctu_config[case_ctu(cmd_ctu)];
      insert_config = 1'b0;
      cmd_inserted  = 1'b0;
      return;
    end
    if (abandon_shown) begin
      abandon_shown = 1'b0;
      if (abandon_pos == 0) begin
        group_open  = 1'b1;
        group_begin = $realtime;
        abandoned++;
      end
      abandon_pos++;
      if (abandon_pos > abandon_entries) begin
        abandon_entries = -1;
        abandon_pos     = 0;
        cmd_paused      = abandon_stop;
        abandon_stop    = 1'b0;
      end
      return;
    end
    word = cmd_mem[cmd_pos];
    if (cmd_type(word) == CMD_CONFIG) begin
      last_config = word;
      config_since_reset = 1'b1;
    end
    if (cmd_type(word) == CMD_HEADER) begin
      configured[cmd_ctu % CTU_DEPTH] = config_since_reset;
      // a CTU's command group begins with the first header after the last
      // complete group, so one that abandons a group begins with that group
      header_start[cmd_ctu % CTU_DEPTH] = group_open ? group_begin : $realtime;
      group_open = 1'b0;
      col_queue[col_tail % DEPTH] = cmd_ctu;
      col_tail++;
      if (cmd_ctu > header_sent_max) header_sent_max = cmd_ctu;
    end
    cmd_pos++;
    if (cmd_pos == section_end(cmd_ctu)) begin
      cmd_ctu++;
      if (cmd_ctu < total_ctus) cmd_pos = ctu_cmd_first[case_ctu(cmd_ctu)];
    end
  endtask

  always @(posedge ms_clk) begin : motion_search
    bit sad_taken, cmd_taken;
    ms_edges++;
    rst_low_edges = rst_n ? 0 : rst_low_edges + 1;
    if (!rst_n) config_since_reset = 1'b0;

    if (!ms_rst_n) begin
      if (!ms_in_reset) begin
        ms_in_reset = 1'b1;
        restart_streams();
      end
      if (bench_live && (sad_ready !== 1'b0 || cmd_ready !== 1'b0))
        report_error("sad_ready or cmd_ready is not 0 during ms_rst_n");
      show_sad(1'b1);
      show_cmd(1'b1);
    end else begin
      if (ms_in_reset) ms_release_check = 1'b1;
      ms_in_reset = 1'b0;

      if (bench_live && ($isunknown(sad_ready) || $isunknown(cmd_ready)))
        report_error("sad_ready or cmd_ready is unknown after reset");
      if (bench_live && rst_low_edges >= 4 && (sad_ready === 1'b1 || cmd_ready === 1'b1))
        report_error("sad_ready or cmd_ready is 1 during rst_n");

      // a valid word must stand on both ports in the first cycle after a reset
      if (ms_release_check) begin
        ms_release_check = 1'b0;
        if (sad_ctu < total_ctus && !(sad_shown && cmd_shown) && sad_stall == 0 && cmd_stall == 0
            && sad_gate >= total_ctus && cmd_gate >= total_ctus && pace_ns <= 0.0)
          report_error("no valid word on the motion-search ports after reset");
      end

      sad_taken = sad_shown && sad_ready === 1'b1;
      cmd_taken = cmd_shown && cmd_ready === 1'b1;
      if (sad_taken) take_sad();
      if (cmd_taken) take_cmd();
      if (!sad_shown || sad_taken) show_sad(1'b0);
      if (!cmd_shown || cmd_taken) show_cmd(1'b0);
    end

    // the motion search carries on after rst_n and sends a configuration first
    if (rst_low_edges == 0 && core_resets_seen_ms != core_resets) begin
      core_resets_seen_ms = core_resets;
      insert_config = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Motion-store fabric: collocated groups
  // ---------------------------------------------------------------------------
  task automatic show_col(bit force_show);
    if (col_head < col_tail && (force_show || !chance(col_stall))) begin
      col_shown = 1'b1;
      col_valid <= 1'b1;
      col_data  <= col_mem[7 * case_ctu(col_queue[col_head % DEPTH]) + col_word];
    end else begin
      col_shown = 1'b0;
      col_valid <= 1'b0;
      col_data  <= '0;
    end
  endtask

  always @(posedge clk) begin : fabric
    bit taken;
    clk_cycle++;
    clk_edges++;
    if (!rst_n) begin
      if (bench_live && col_ready !== 1'b0) report_error("col_ready is not 0 during rst_n");
      core_in_reset = 1'b1;
      col_word = 0;
      show_col(1'b1);
    end else begin
      if (core_in_reset) core_release_check = 1'b1;
      core_in_reset = 1'b0;
      if (bench_live && $isunknown(col_ready)) report_error("col_ready is unknown after reset");
      if (core_release_check) begin
        core_release_check = 1'b0;
        if (col_head < col_tail && !col_shown && col_stall == 0)
          report_error("no valid word on the collocated port after reset");
      end
      taken = col_shown && col_ready === 1'b1;
      if (taken) begin
        col_transfers++;
        col_word++;
        if (col_word == 7) begin
          col_word = 0;
          col_head++;
        end
      end
      if (!col_shown || taken) show_col(1'b0);
    end
  end

  // ---------------------------------------------------------------------------
  // Residual pipeline: decision receiver and scoreboard
  // ---------------------------------------------------------------------------
  int          dec_transfers   = 0;
  int          emitted_ctus    = 0;
  int          last_emitted    = -1;
  real         reset_end       = 0.0;
  real         core_reset_end  = 0.0;
  real         beat_start   [CTU_DEPTH];
  real         header_start [CTU_DEPTH];
  bit          configured  [CTU_DEPTH];
  int          lost_ctus       = 0;
  int          cut_sets        = 0;
  int          after_wait      = 0;
  int          last_progress   = 0;
  int          mismatches      = 0;
  int          flag_set        = 0;
  int          flag_clear      = 0;

  // record set in progress
  bit          expect_header   = 1'b1;
  bit          tracked         = 1'b0;
  int          set_ctu         = 0;
  bit          set_chained     = 1'b0;
  int          set_base        = 0;
  int          set_len         = 0;
  int          set_index       = 0;
  int          set_words       = 0;
  int          set_cus         = 0;
  int          seen_cus        = 0;
  bit          second_due      = 1'b0;

  // previous decided CTU, for chaining
  bit          prev_valid      = 1'b0;
  bit          prev_chained    = 1'b0;
  logic [23:0] prev_tag        = '0;

  // header times for the throughput figure
  int          header_cycle [CTU_DEPTH];
  int          headers_timed  = 0;

  // merge list checker inputs
  logic         check_valid   = 1'b0;
  logic [63:0]  check_word    = '0;
  logic         check_start   = 1'b0;
  logic         check_chained = 1'b0;
  logic [8:0]   check_width8  = '0;
  logic [8:0]   check_height8 = '0;
  logic [3:0]   check_refs    = 4'd1;
  logic [191:0] check_col     = '0;

  merge_list_checker u_merge_list_checker (
    .clk        (clk),
    .rst_n      (rst_n),
    .word_valid (check_valid),
    .word       (check_word),
    .start      (check_start),
    .chained_in (check_chained),
    .width8_in  (check_width8),
    .height8_in (check_height8),
    .refs_in    (check_refs),
    .col_in     (check_col),
    .errors     (checker_errors),
    .merge_cus  (checker_merge_cus),
    .ctus_done  (checker_ctus)
  );

  function automatic bit is_chained(logic [23:0] tag, logic [63:0] config_word);
    int x, y, px, py, row;
    x   = int'(tag[7:0]);
    y   = int'(tag[15:8]);
    px  = int'(prev_tag[7:0]);
    py  = int'(prev_tag[15:8]);
    row = ceil_div(int'(config_word[16:8]), 4);
    if (x == 0 && y == 0) return 1'b1;
    if (!prev_valid || !prev_chained || prev_tag[23:16] != tag[23:16]) return 1'b0;
    if (x > 0) return px == x - 1 && py == y;
    return py == y - 1 && px == row - 1;
  endfunction

  task automatic mismatch(int index, logic [63:0] got, logic [63:0] expected);
    mismatches++;
    if (mismatches <= 8)
      $display("MISMATCH test=%s case=%s CTU %0d (x %0d, y %0d, picture %0d, %s) word %0d: got %016h, expected %016h",
               test_name, case_name, case_ctu(set_ctu), ctu_tag[case_ctu(set_ctu)][7:0],
               ctu_tag[case_ctu(set_ctu)][15:8], ctu_tag[case_ctu(set_ctu)][23:16],
               set_chained ? "chained" : "unchained", index, got, expected);
    report_error("decision word differs from the model");
  endtask

  task automatic take_header(logic [63:0] word);
    logic [23:0] tag;
    logic [63:0] config_word, expected;
    int found, gap, index;

    if (word[27]) flag_set++;
    else flag_clear++;

    tag   = header_tag(word);
    found = -1;
    for (int n = last_emitted + 1; n <= header_sent_max && found < 0; n++)
      if (ctu_tag[case_ctu(n)] == tag) found = n;
    if (found < 0) begin
      if (last_emitted >= 0 && ctu_tag[case_ctu(last_emitted)] == tag)
        report_error($sformatf("CTU %0d emitted twice (header %016h)", case_ctu(last_emitted), word));
      else
        report_error($sformatf("header %016h names no CTU that was sent", word));
      tracked = 1'b0;
      set_words = header_words(word);
      set_cus = header_cus(word);
      set_index = 1;
      seen_cus = 0;
      return;
    end

    // A CTU may be lost only where a reset ended after its input began, or
    // where its header found no configuration after rst_n. A header held on
    // the port through rst_n goes out as it is.
    gap = found - last_emitted - 1;
    for (int n = last_emitted + 1; n < found; n++) begin
      lost_ctus++;
      if (rst_n && ms_rst_n && configured[n % CTU_DEPTH]
          && beat_start[n % CTU_DEPTH] >= reset_end && header_start[n % CTU_DEPTH] >= reset_end)
        report_error($sformatf("CTU %0d was never emitted, with no reset during its input", case_ctu(n)));
    end
    // after rst_n only CTUs sent in full after the release, behind a
    // configuration packet, may be decided
    if (core_resets > 0 && (beat_start[found % CTU_DEPTH] < core_reset_end
                            || header_start[found % CTU_DEPTH] < core_reset_end))
      report_error($sformatf("CTU %0d was emitted, but its input began before rst_n was released", case_ctu(found)));
    if (!configured[found % CTU_DEPTH])
      report_error($sformatf("CTU %0d was emitted with no configuration packet after rst_n", case_ctu(found)));
    if (lost_ctus > LOSS_PER_RESET * (core_resets + ms_resets))
      report_error($sformatf("%0d CTUs lost in %0d resets", lost_ctus, core_resets + ms_resets));
    last_emitted = found;

    index       = case_ctu(found);
    config_word = ctu_config[index];
    set_ctu     = found;
    set_chained = is_chained(tag, config_word);
    set_base    = set_chained ? ctu_dec_first[index] : ctu_unchained_first[index];
    set_len     = set_chained ? ctu_dec_len[index]   : ctu_unchained_len[index];
    set_words   = header_words(word);
    set_cus     = header_cus(word);
    set_index   = 1;
    seen_cus    = 0;
    second_due  = 1'b0;
    tracked     = 1'b1;

    prev_valid   = 1'b1;
    prev_chained = set_chained;
    prev_tag     = tag;

    expected = set_chained ? dec_mem[set_base] : unchained_mem[set_base];
    if (set_len == 0) report_error($sformatf("the model has no words for CTU %0d", index));
    else if (word !== expected) mismatch(0, word, expected);
    if (set_words == 0 || set_cus == 0) report_error($sformatf("header %016h has no records", word));
    if (revision == "a1") begin
      if (word[26:20] != 0) report_error($sformatf("header %016h has bits 26:20 set", word));
      if (set_len > 0 && word[27] !== expected[27])
        report_error($sformatf("header %016h of CTU %0d has chained flag %0b, the model %0b",
                               word, index, word[27], expected[27]));
    end else if (word[27:20] != 0) begin
      report_error($sformatf("header %016h has bits 27:20 set", word));
    end

    if (headers_timed < CTU_DEPTH) begin
      header_cycle[headers_timed] = clk_cycle;
      headers_timed++;
    end

    check_start   <= 1'b1;
    check_chained <= set_chained;
    check_width8  <= config_word[16:8];
    check_height8 <= config_word[25:17];
    check_refs    <= 4'(int'(config_word[28:26]) + 1);
    check_col     <= {col_mem[7 * index + 6], col_mem[7 * index + 5], col_mem[7 * index + 4],
                      col_mem[7 * index + 3], col_mem[7 * index + 2], col_mem[7 * index + 1]};
    if (col_mem[7 * index][23:0] != tag)
      report_error($sformatf("collocated tag %08h of CTU %0d does not match its header", col_mem[7 * index], index));
  endtask

  task automatic take_record(logic [63:0] word);
    logic [63:0] expected;
    if (tracked) begin
      if (set_index >= set_len) begin
        expected = 'x;
        mismatch(set_index, word, expected);
      end else begin
        expected = set_chained ? dec_mem[set_base + set_index] : unchained_mem[set_base + set_index];
        if (word !== expected) mismatch(set_index, word, expected);
      end
    end
    if (record_kind(word) == 0) begin
      if (second_due) report_error("two-PU CU without its second word");
      seen_cus++;
      second_due = record_part(word) != 0 && record_mode(word) == MODE_AMVP;
    end else if (record_kind(word) == 1) begin
      if (!second_due) report_error($sformatf("second PU word %016h without a two-PU CU", word));
      if (word[60:31] != 0) report_error($sformatf("second PU word %016h has bits 60:31 set", word));
      second_due = 1'b0;
    end else begin
      report_error($sformatf("record %016h has kind %0d", word, record_kind(word)));
    end
    set_index++;
  endtask

  task automatic take_decision(logic [63:0] word);
    dec_transfers++;
    last_progress = clk_cycle;
    if ($isunknown(word)) report_error($sformatf("dec_data %016h is unknown", word));
    check_valid <= 1'b1;
    check_word  <= word;
    check_start <= 1'b0;
    if (expect_header) begin
      if (!word[63]) begin
        report_error($sformatf("record word %016h where a header was due", word));
        return;
      end
      take_header(word);
      expect_header = set_words == 0;
      if (expect_header) emitted_ctus++;
    end else begin
      if (word[63]) begin
        report_error($sformatf("header %016h after %0d of %0d words", word, set_index - 1, set_words));
        take_header(word);
        expect_header = set_words == 0;
        return;
      end
      take_record(word);
      if (set_index > set_words) begin
        if (seen_cus != set_cus)
          report_error($sformatf("header promised %0d CUs, %0d followed", set_cus, seen_cus));
        if (second_due) report_error("record set ends inside a two-PU CU");
        if (tracked && set_index != set_len)
          report_error($sformatf("record set of CTU %0d has %0d words, the model %0d",
                          case_ctu(set_ctu), set_index, set_len));
        expect_header = 1'b1;
        emitted_ctus++;
      end
    end
  endtask

  task automatic next_ready();
    case (ready_mode)
      READY_ALWAYS: dec_ready <= 1'b1;
      READY_LOW:    dec_ready <= 1'b0;
      READY_RANDOM: dec_ready <= chance(ready_pct);
      default: begin
        // raise ready only after dec_valid has been seen without it
        if (dec_valid === 1'b1 && dec_ready !== 1'b1) begin
          if (after_wait == 0) dec_ready <= 1'b1;
          else after_wait--;
        end else begin
          dec_ready <= 1'b0;
          after_wait = random_range(0, 3);
        end
      end
    endcase
  endtask

  always @(posedge clk) begin : receiver
    check_valid <= 1'b0;
    check_start <= 1'b0;
    if (!rst_n) begin
      if (bench_live && dec_valid !== 1'b0) report_error("dec_valid is not 0 during rst_n");
      if (!expect_header) cut_sets++;
      expect_header = 1'b1;
      tracked       = 1'b0;
      prev_valid    = 1'b0;
      dec_ready <= 1'b1;
    end else begin
      if (bench_live && $isunknown(dec_valid)) report_error("dec_valid is unknown after reset");
      if (bench_live && dec_valid === 1'b1 && dec_ready === 1'b1) take_decision(dec_data);
      next_ready();
    end
    if (ready_mode == READY_LOW) last_progress = clk_cycle;
    if (bench_live && clk_cycle - last_progress > WATCHDOG_CYCLES)
      fatal($sformatf("watchdog: no decision word for %0d cycles", WATCHDOG_CYCLES));
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Hold for the given number of rising edges of both clocks, then release a
  // fixed 200 ps after the edge that completes the count or at a random phase.
  task automatic hold_reset(int edges, bit exact);
    int clk_start, ms_start;
    clk_start = clk_edges;
    ms_start  = ms_edges;
    wait (clk_edges >= clk_start + edges && ms_edges >= ms_start + edges);
    if (exact) #0.2;
    else #(random_range(100, 8000) / 1000.0);
    avoid_edges();
  endtask

  // Resets never change within 100 ps of a rising clock edge, to keep the
  // bench's own sampling free of races.
  function automatic bit near_edge(longint now_ps, longint first_ps, longint period_ps);
    longint offset;
    if (now_ps < first_ps) return 1'b0;
    offset = (now_ps - first_ps) % period_ps;
    return offset < 100 || offset > period_ps - 100;
  endfunction

  task automatic avoid_edges();
    longint now_ps;
    now_ps = longint'($realtime * 1000.0 + 0.5);
    while (near_edge(now_ps, longint'(clk_low_ps), longint'(clk_low_ps + clk_high_ps))
           || near_edge(now_ps, longint'(ms_phase_ps + ms_low_ps), longint'(ms_low_ps + ms_high_ps))) begin
      #0.05;
      now_ps = longint'($realtime * 1000.0 + 0.5);
    end
  endtask

  task automatic core_reset(int edges, bit exact);
    avoid_edges();
    rst_n = 1'b0;
    core_resets++;
    hold_reset(edges, exact);
    rst_n = 1'b1;
    reset_end = $realtime;
    core_reset_end = $realtime;
  endtask

  task automatic ms_reset(int edges, bit exact);
    avoid_edges();
    ms_rst_n = 1'b0;
    ms_resets++;
    hold_reset(edges, exact);
    ms_rst_n = 1'b1;
    reset_end = $realtime;
  endtask

  // test_mode holds the internal resets off, so the engine must not notice
  task automatic test_mode_reset(bit core, bit ms);
    avoid_edges();
    test_mode = 1'b1;
    wait_clk(2);
    wait_ms(2);
    avoid_edges();
    test_rst_n    = !core;
    test_ms_rst_n = !ms;
    test_resets++;
    hold_reset(10, 1'b0);
    test_rst_n    = 1'b1;
    test_ms_rst_n = 1'b1;

    // both synchronizers must be out of reset before test_mode falls
    hold_reset(4, 1'b0);
    test_mode = 1'b0;
  endtask

  task automatic both_resets(int edges, bit exact);
    int clk_start, ms_start;
    avoid_edges();
    rst_n    = 1'b0;
    ms_rst_n = 1'b0;
    core_resets++;
    ms_resets++;
    clk_start = clk_edges;
    ms_start  = ms_edges;
    // each reset is released on its own count, a fixed distance after its edge
    fork
      begin
        wait (clk_edges >= clk_start + edges && ms_edges >= ms_start + edges);
        if (exact) #0.2; else #(random_range(100, 8000) / 1000.0);
        avoid_edges();
        rst_n = 1'b1;
        reset_end = $realtime;
        core_reset_end = $realtime;
      end
      begin
        wait (clk_edges >= clk_start + edges && ms_edges >= ms_start + edges);
        if (exact) #0.3; else #(random_range(100, 8000) / 1000.0);
        avoid_edges();
        ms_rst_n = 1'b1;
        reset_end = $realtime;
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Scenario support
  // ---------------------------------------------------------------------------
  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ms(int cycles);
    repeat (cycles) @(posedge ms_clk);
  endtask

  // a scenario step needs a few CTUs of input after the given one
  task automatic need_input(int number);
    if (number + 3 >= total_ctus)
      fatal($sformatf("the run has too few CTUs for its scenario (CTU %0d of %0d)", number, total_ctus));
  endtask

  // returns once the given beat of the given CTU has been transferred
  task automatic wait_beat(int number, int beat);
    int target;
    need_input(number);
    target = number * beats + beat + 1;
    while (sad_done_pos != target) begin
      @(sad_moved);
      if (sad_done_pos > target + beats) begin
        number = sad_ctu + 1;
        need_input(number);
        target = number * beats + beat + 1;
      end
    end
  endtask

  task automatic wait_emitted(int count, string what);
    int start;
    start = clk_cycle;
    while (emitted_ctus < count) begin
      @(posedge clk);
      if (clk_cycle - start > RECOVERY_CYCLES)
        fatal($sformatf("no CTU emitted within %0d cycles %s", RECOVERY_CYCLES, what));
    end
  endtask

  task automatic wait_streams(int sad_target, int cmd_target, string what);
    int start;
    start = clk_cycle;
    while (!(sad_ctu == sad_target && cmd_ctu == cmd_target)) begin
      @(posedge ms_clk);
      if (clk_cycle - start > RECOVERY_CYCLES)
        fatal($sformatf("input stalled %s (SAD at CTU %0d, commands at CTU %0d)", what, sad_ctu, cmd_ctu));
    end
  endtask

  task automatic random_phase(real period_ns);
    #(random_range(50, int'(period_ns * 1000.0) - 50) / 1000.0);
  endtask

  // CTUs needed so that every scenario step finds fresh input
  task automatic set_loops(int ctus_needed);
    loops = ceil_div(ctus_needed, ctu_count);
    if (loops < 1) loops = 1;
    total_ctus = loops * ctu_count;
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    wait_input_end();
  endtask

  task automatic run_stalls();
    sad_stall = 25;
    cmd_stall = 25;
    col_stall = 25;
    while (emitted_ctus < total_ctus - 1 && last_emitted < total_ctus - 1) begin
      ready_mode = READY_RANDOM;
      ready_pct  = 50;
      wait_clk(1500);
      ready_mode = READY_AFTER;
      wait_clk(1500);
      ready_mode = READY_RANDOM;
      ready_pct  = 85;
      wait_clk(1500);
    end
  endtask

  task automatic run_configs();
    sad_stall = 65;
    wait_input_end();
  endtask

  task automatic run_edges();
    sad_stall = 10;
    cmd_stall = 10;
    col_stall = 10;
    ready_mode = READY_RANDOM;
    ready_pct  = 80;
    wait_input_end();
  endtask

  // paced input, with rst_n, ms_rst_n and both pulsed under test_mode
  task automatic run_long();
    pace_ns     = 490.0 * clk_ns;
    pace_origin = $realtime;
    for (int i = 0; i < 3; i++) begin
      wait_beat(sad_ctu + 2, random_range(0, beats - 1));
      random_phase(ms_clk_ns);
      test_mode_reset(i != 1, i != 0);
    end
    wait_input_end();
  endtask

  // rst_n alone after every beat of a CTU while the motion search carries
  // on, then after abandoned command groups
  task automatic run_core_reset();
    int number;
    for (int beat = 0; beat < beats; beat++) begin
      number = sad_ctu + 1;
      wait_beat(number, beat);
      random_phase(ms_clk_ns);
      core_reset(10, 1'b0);
      wait_emitted(emitted_ctus + 1, $sformatf("after rst_n at beat %0d", beat));
    end
    abandon_resets();
    wait_input_end();
  endtask

  // ms_rst_n alone: last ten beats, SADs ahead of commands, commands ahead
  task automatic run_ms_reset();
    int number, window;
    for (int i = 0; i < 10; i++) begin
      number = sad_ctu + 1;
      wait_beat(number, beats - 10 + i);
      random_phase(ms_clk_ns);
      ms_reset(10, 1'b0);
      wait_emitted(emitted_ctus + 2, $sformatf("after ms_rst_n at beat %0d", beats - 10 + i));
    end

    window = candidates + 8;
    for (int delay = 0; delay < window; delay++) begin
      number = ((sad_ctu > cmd_ctu) ? sad_ctu : cmd_ctu) + 1;
      need_input(number);
      sad_gate = number;
      cmd_gate = number - 1;
      wait_streams(number + 1, number, "with SADs sent ahead");
      @(posedge ms_clk);
      cmd_gate = number;
      wait_ms(delay);
      random_phase(ms_clk_ns);
      ms_reset(10, 1'b0);
      wait_emitted(emitted_ctus + 2, $sformatf("after ms_rst_n with SADs ahead, delay %0d", delay));
    end

    for (int i = 0; i < 10; i++) begin
      number = ((sad_ctu > cmd_ctu) ? sad_ctu : cmd_ctu) + 1;
      need_input(number);
      sad_gate = number - 1;
      cmd_gate = number;
      wait_streams(number, number + 1, "with commands sent ahead");
      sad_gate = number;
      wait_beat(number, beats - 10 + i);
      random_phase(ms_clk_ns);
      ms_reset(10, 1'b0);
      wait_emitted(emitted_ctus + 2, $sformatf("after ms_rst_n with commands ahead, beat %0d", beats - 10 + i));
    end
    wait_input_end();
  endtask

  // both resets at their minimum length, from a state reached in mid-traffic
  task automatic run_both_resets(int count);
    int number, beat;
    for (int i = 0; i < count; i++) begin
      number = sad_ctu + 1;
      beat = (i < 10) ? beats - 10 + i : random_range(0, beats - 1);
      wait_beat(number, beat);
      random_phase(ms_clk_ns);
      both_resets(8, 1'b1);
      wait_emitted(emitted_ctus + 2, $sformatf("after both resets at beat %0d", beat));
    end
    wait_input_end();
  endtask

  // dec_ready low with the queue full, then random toggling
  task automatic run_backpressure();
    int quiet, start;
    wait_emitted(3, "before the back-pressure phase");
    for (int round = 0; round < 2; round++) begin
      ready_mode = READY_LOW;
      quiet = 0;
      start = clk_cycle;
      while (quiet < 300 && clk_cycle - start < 40000) begin
        @(posedge ms_clk);
        quiet = (sad_valid === 1'b1 && sad_ready === 1'b0) ? quiet + 1 : 0;
      end
      if (quiet < 300) fatal("the SAD stream never stalled with dec_ready low");
      $display("NOTE dec_ready low for %0d cycles until the SAD stream had stalled for 300", clk_cycle - start);
      wait_clk(350);
      ready_mode = READY_RANDOM;
      ready_pct  = 50;
      wait_clk(3000);
    end
    ready_pct = 30;
    wait_input_end();
  endtask

  // rst_n alone after abandoned groups of 0 and N-1 entries: the reset finds
  // the streams level, the commands one CTU ahead, the SADs one CTU ahead,
  // or the last group abandoned still open with the streams level or the
  // SADs ahead. The engine is idle at each reset.
  task automatic abandon_resets();
    int number, entries, skew, target, start;
    bit open;
    for (int round = 0; round < 10; round++) begin
      entries = (round % 2 == 0) ? 0 : candidates - 1;
      skew    = round / 2;
      open    = skew >= 3;
      number  = ((sad_ctu > cmd_ctu) ? sad_ctu : cmd_ctu) + 1;
      need_input(number + 3);
      target   = open ? number : number + 2;
      sad_gate = target - 1 + ((skew == 2 || skew == 4) ? 1 : 0);
      cmd_gate = open ? (1 << 30) : target - 1 + ((skew == 1) ? 1 : 0);
      abandon_stop    = open;
      abandon_entries = entries;
      wait_streams(sad_gate + 1, open ? number : cmd_gate + 1,
                   $sformatf("before rst_n in abandon round %0d", round));
      start = clk_cycle;
      while (!(last_emitted == target - 1 && expect_header && (cmd_paused || !open))) begin
        @(posedge clk);
        if (clk_cycle - start > RECOVERY_CYCLES)
          fatal($sformatf("CTU %0d not emitted before rst_n in abandon round %0d", target - 1, round));
      end
      wait_clk(20);
      random_phase(ms_clk_ns);
      core_reset(10, 1'b0);
      // the motion search places its configuration packet first
      wait_ms(2);
      sad_gate   = 1 << 30;
      cmd_gate   = 1 << 30;
      cmd_paused = 1'b0;
      wait_emitted(emitted_ctus + 2, $sformatf("after rst_n in abandon round %0d", round));
    end
  endtask

  task automatic wait_input_end();
    wait (sad_ctu >= total_ctus && cmd_ctu >= total_ctus);
  endtask

  // ---------------------------------------------------------------------------
  // Case loading
  // ---------------------------------------------------------------------------
  task automatic load_case();
    string dir, suffix;
    logic [63:0] current;
    int header_index, first;

    dir = {cases_dir, "/", case_name, "/"};
    $readmemh({dir, "len.hex"}, len_mem);
    sad_lines       = int'(len_mem[0]);
    cmd_lines       = int'(len_mem[1]);
    col_lines       = int'(len_mem[2]);
    dec_lines       = int'(len_mem[3]);
    unchained_lines = int'(len_mem[4]);
    ctu_count       = int'(len_mem[5]);
    candidates      = int'(len_mem[6]);
    beats           = 8 * candidates;

    if (ctu_count <= 0 || ctu_count > CTU_DEPTH || candidates <= 0
        || sad_lines != beats * ctu_count || col_lines != 7 * ctu_count
        || sad_lines > DEPTH || cmd_lines > DEPTH || dec_lines > DEPTH || unchained_lines > DEPTH)
      fatal($sformatf("case %s: inconsistent len.hex (%0d CTUs, N %0d, %0d beats, %0d collocated words)",
                      case_name, ctu_count, candidates, sad_lines, col_lines));

    $readmemh({dir, "sad.hex"}, sad_mem, 0, sad_lines - 1);
    $readmemh({dir, "cmd.hex"}, cmd_mem, 0, cmd_lines - 1);
    $readmemh({dir, "col.hex"}, col_mem, 0, col_lines - 1);
    $readmemh({dir, "ctu.hex"}, ctu_mem, 0, ctu_count - 1);
    // A0 expectations carry no suffix
    suffix = (revision == "a0") ? "" : {"_", revision};
    if (dec_lines > 0) $readmemh({dir, "dec", suffix, ".hex"}, dec_mem, 0, dec_lines - 1);
    if (unchained_lines > 0)
      $readmemh({dir, "dec_unchained", suffix, ".hex"}, unchained_mem, 0, unchained_lines - 1);

    for (int i = 0; i < ctu_count; i++) begin
      ctu_cmd_first[i]       = (i == 0) ? 0 : int'(ctu_mem[i][15:0]);
      ctu_dec_first[i]       = int'(ctu_mem[i][31:16]);
      ctu_unchained_first[i] = int'(ctu_mem[i][47:32]);
    end
    for (int i = 0; i < ctu_count; i++) begin
      ctu_cmd_end[i]       = (i + 1 < ctu_count) ? ctu_cmd_first[i + 1] : cmd_lines;
      ctu_dec_len[i]       = ((i + 1 < ctu_count) ? ctu_dec_first[i + 1] : dec_lines) - ctu_dec_first[i];
      ctu_unchained_len[i] = ((i + 1 < ctu_count) ? ctu_unchained_first[i + 1] : unchained_lines)
                             - ctu_unchained_first[i];
    end

    // header and configuration in force for each CTU
    current = '0;
    first = 0;
    for (int i = 0; i < ctu_count; i++) begin
      header_index = -1;
      for (int w = first; w < ctu_cmd_end[i] && header_index < 0; w++) begin
        if (cmd_type(cmd_mem[w]) == CMD_CONFIG) current = cmd_mem[w];
        if (cmd_type(cmd_mem[w]) == CMD_HEADER) header_index = w;
      end
      if (header_index < 0) fatal($sformatf("case %s: CTU %0d has no header", case_name, i));
      ctu_tag[i]       = cmd_tag(cmd_mem[header_index]);
      ctu_config[i]    = current;
      for (int w = header_index; w < ctu_cmd_end[i]; w++)
        if (cmd_type(cmd_mem[w]) == CMD_CONFIG) current = cmd_mem[w];
      first = ctu_cmd_end[i];
      if (ctu_config[i] == '0) fatal($sformatf("case %s: CTU %0d has no configuration", case_name, i));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  bit finishing = 1'b0;

  task automatic finish_run();
    int figure, span;
    if (finishing) return;
    finishing = 1'b1;
    $display("SUMMARY test=%s case=%s seed=%0d: %0d of %0d CTUs emitted, %0d lost to resets, %0d record sets cut",
             test_name, case_name, seed, emitted_ctus, total_ctus, lost_ctus, cut_sets);
    $display("SUMMARY transfers: sad %0d, cmd %0d, col %0d, dec %0d; resets: rst_n %0d, ms_rst_n %0d, under test_mode %0d",
             sad_transfers, cmd_transfers, col_transfers, dec_transfers, core_resets, ms_resets, test_resets);
    $display("SUMMARY merge check: %0d CTUs, %0d merge or skip CUs, %0d errors",
             checker_ctus, checker_merge_cus, checker_errors);
    $display("SUMMARY revision %s: %0d headers with bit 27 set, %0d with it clear",
             revision, flag_set, flag_clear);
    if (abandoned > 0) $display("SUMMARY %0d command groups abandoned", abandoned);

    // Every run emits chained CTUs, and a reset outside test_mode breaks the
    // chain, so such a run must also emit unchained ones.
    if (revision == "a1") begin
      if (flag_set == 0) closing_error("no header with the chained flag set");
      if (core_resets + ms_resets > 0 && flag_clear == 0)
        closing_error("no header with the chained flag clear, though the chain was broken by a reset");
    end
    if (test_name == "workload") begin
      if (headers_timed < 5) begin
        note_error("too few CTUs to measure the throughput");
      end else begin
        span   = header_cycle[headers_timed - 1] - header_cycle[2];
        figure = ceil_div(span, headers_timed - 3);
        $display("FIGURE cycles_per_ctu %0d", figure);
        $display("NOTE the specification's steady state is %0d cycles per CTU", 11 * candidates + 7 * 21 + 10);
        if (figure > 450) note_error($sformatf("%0d cycles per CTU, above 450", figure));
      end
    end
    if (errors + checker_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors, %0d merge check errors)", errors, checker_errors);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  initial begin : main
    int clk_ps, ms_ps, resets;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("revision=%s", revision));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_ns));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);

    clk_ps      = int'(clk_ns * 1000.0);
    ms_ps       = int'(ms_clk_ns * 1000.0);
    ms_phase_ps = 100 + int'((seed * 7919 + test_name.len() * 1013) % (ms_ps - 200));
    $display("RUN test=%s case=%s seed=%0d revision=%s clk %0d ps, ms_clk %0d ps at phase %0d ps",
             test_name, case_name, seed, revision, clk_ps, ms_ps, ms_phase_ps);
    if (revision != "a0" && revision != "a1") fatal($sformatf("unknown revision %s", revision));

    load_case();
    total_ctus = ctu_count;
    case (test_name)
      "core_reset":   set_loops(5 * beats + 10 * 10 + 8);
      "ms_reset":     set_loops(6 * (20 + candidates + 8) + 8);
      "both_resets":  set_loops(6 * 24 + 8);
      "backpressure": set_loops(96);
      default:        set_loops(ctu_count);
    endcase

    clk_low_ps  = clk_ps / 2;
    clk_high_ps = clk_ps - clk_low_ps;
    ms_low_ps   = ms_ps / 2;
    ms_high_ps  = ms_ps - ms_low_ps;

    // power-on reset, both clocks running
    wait_clk(12);
    wait_ms(12);
    avoid_edges();
    rst_n    = 1'b1;
    #(random_range(100, 3000) / 1000.0);
    avoid_edges();
    ms_rst_n = 1'b1;
    wait_clk(2);
    bench_live    = 1'b1;
    last_progress = clk_cycle;

    case (test_name)
      "workload":     run_workload();
      "stalls":       run_stalls();
      "configs":      run_configs();
      "edges":        run_edges();
      "long":         run_long();
      "core_reset":   run_core_reset();
      "ms_reset":     run_ms_reset();
      "both_resets":  run_both_resets(24);
      "backpressure": run_backpressure();
      "directed":     run_workload();
      default:        fatal($sformatf("unknown test %s", test_name));
    endcase

    // the last CTU must come out with no further input
    ready_mode = (ready_mode == READY_LOW) ? READY_ALWAYS : ready_mode;
    wait_emitted_last();
    wait_clk(20);
    if (!expect_header) report_error("the last record set is incomplete");
    if (last_emitted != total_ctus - 1)
      report_error($sformatf("the last CTU was not emitted (last emitted %0d of %0d)", last_emitted, total_ctus));
    finish_run();
  end

  task automatic wait_emitted_last();
    int start;
    start = clk_cycle;
    while (!(last_emitted == total_ctus - 1 && expect_header)) begin
      @(posedge clk);
      if (clk_cycle - start > RECOVERY_CYCLES) begin
        report_error($sformatf("input ended, but CTU %0d did not come out within %0d cycles",
                        case_ctu(total_ctus - 1), RECOVERY_CYCLES));
        return;
      end
    end
  endtask

  // global limit on simulated time
  initial begin
    #20ms;
    fatal("watchdog: simulated time limit reached");
  end

endmodule
