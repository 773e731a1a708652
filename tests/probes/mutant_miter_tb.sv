// =============================================================================
// mutant_miter_tb.sv
// Original and mutated engine run side by side
// =============================================================================
`timescale 1ns/1ps

module mutant_miter_tb;

  // ---------------------------------------------------------------------------
  // Shared inputs
  // ---------------------------------------------------------------------------
  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         ms_clk    = 1'b0;
  logic         ms_rst_n  = 1'b0;
  logic         sad_valid = 1'b0;
  logic [127:0] sad_data  = '0;
  logic         cmd_valid = 1'b0;
  logic [63:0]  cmd_data  = '0;
  logic         col_valid = 1'b0;
  logic [31:0]  col_data  = '0;
  logic         dec_ready = 1'b0;

  // ---------------------------------------------------------------------------
  // Engines
  // ---------------------------------------------------------------------------
  logic         gold_sad_ready, gate_sad_ready;
  logic         gold_cmd_ready, gate_cmd_ready;
  logic         gold_col_ready, gate_col_ready;
  logic         gold_dec_valid, gate_dec_valid;
  logic [63:0]  gold_dec_data,  gate_dec_data;
  logic [7:0]   gold_scan_out,  gate_scan_out;

  partition_engine gold (
    .clk (clk), .rst_n (rst_n), .ms_clk (ms_clk), .ms_rst_n (ms_rst_n),
    .sad_valid (sad_valid), .sad_ready (gold_sad_ready), .sad_data (sad_data),
    .cmd_valid (cmd_valid), .cmd_ready (gold_cmd_ready), .cmd_data (cmd_data),
    .col_valid (col_valid), .col_ready (gold_col_ready), .col_data (col_data),
    .dec_valid (gold_dec_valid), .dec_ready (dec_ready), .dec_data (gold_dec_data),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out (gold_scan_out)
  );

  mutant_partition_engine gate (
    .clk (clk), .rst_n (rst_n), .ms_clk (ms_clk), .ms_rst_n (ms_rst_n),
    .sad_valid (sad_valid), .sad_ready (gate_sad_ready), .sad_data (sad_data),
    .cmd_valid (cmd_valid), .cmd_ready (gate_cmd_ready), .cmd_data (cmd_data),
    .col_valid (col_valid), .col_ready (gate_col_ready), .col_data (col_data),
    .dec_valid (gate_dec_valid), .dec_ready (dec_ready), .dec_data (gate_dec_data),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out (gate_scan_out)
  );

  // ---------------------------------------------------------------------------
  // Settings and case
  // ---------------------------------------------------------------------------
  string case_name = "workload";
  int    seed      = 1;
  int    max_cycles = 200000;

  localparam int DEPTH = 1 << 16;

  logic [127:0] sad_mem [DEPTH];
  logic [63:0]  cmd_mem [DEPTH];
  logic [31:0]  col_mem [DEPTH];
  logic [63:0]  dec_mem [DEPTH];
  logic [31:0]  len_mem [8];
  int sad_lines, cmd_lines, col_lines, dec_lines, ctu_count;

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  int clk_cycle = 0;

  initial begin
    #2;
    forever begin
      #4.166 clk = 1'b1;
      #4.167 clk = 1'b0;
    end
  end

  real ms_phase_ns;

  initial begin
    ms_phase_ns = 0.1 + ((seed * 7919) % 9800) / 1000.0;
    #(ms_phase_ns);
    forever begin
      #5.0 ms_clk = 1'b1;
      #5.0 ms_clk = 1'b0;
    end
  end

  always @(posedge clk) clk_cycle++;

  // ---------------------------------------------------------------------------
  // Stall profile, redrawn every epoch
  // ---------------------------------------------------------------------------
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_AFTER  = 3;

  int sad_stall  = 0;
  int cmd_stall  = 0;
  int col_stall  = 0;
  bit sad_hold   = 1'b0;
  bit col_hold   = 1'b0;
  int ready_mode = READY_ALWAYS;
  int ready_pct  = 100;
  bit draining   = 1'b0;
  int epochs     = 0;

  int stall_levels [6] = '{0, 10, 25, 50, 80, 97};

  task automatic draw_profile();
    epochs++;
    sad_stall  = stall_levels[pick(0, 5)];
    cmd_stall  = stall_levels[pick(0, 5)];
    col_stall  = stall_levels[pick(0, 5)];
    sad_hold   = chance(15);
    col_hold   = chance(15);
    ready_mode = pick(0, 3);
    ready_pct  = stall_levels[pick(1, 5)];
  endtask

  // ---------------------------------------------------------------------------
  // Motion search: SAD and command streams
  // ---------------------------------------------------------------------------
  int sad_pos = 0;
  int sad_refused = 0;
  int backed_up = 0;
  int cmd_pos = 0;
  int headers_sent = 0;
  bit sad_shown = 1'b0;
  bit cmd_shown = 1'b0;

  always @(posedge ms_clk) begin : motion_search
    if (ms_rst_n) begin
      sad_refused = (sad_shown && !gold_sad_ready) ? sad_refused + 1 : 0;
      if (sad_shown && gold_sad_ready) begin
        sad_pos++;
        sad_shown = 1'b0;
      end
      if (cmd_shown && gold_cmd_ready) begin
        if (cmd_mem[cmd_pos][63:60] == 4'd2) headers_sent++;
        cmd_pos++;
        cmd_shown = 1'b0;
      end
      if (!sad_shown && sad_pos < sad_lines && (draining || (!sad_hold && !chance(sad_stall))))
        sad_shown = 1'b1;
      if (!cmd_shown && cmd_pos < cmd_lines && (draining || !chance(cmd_stall)))
        cmd_shown = 1'b1;
    end
    sad_valid <= sad_shown;
    sad_data  <= sad_shown ? sad_mem[sad_pos] : '0;
    cmd_valid <= cmd_shown;
    cmd_data  <= cmd_shown ? cmd_mem[cmd_pos] : '0;
  end

  // ---------------------------------------------------------------------------
  // Motion-store fabric and decision receiver
  // ---------------------------------------------------------------------------
  // A group goes out only after its header, as the fabric does.
  int col_pos = 0;
  bit col_shown = 1'b0;
  int dec_words = 0;
  int dec_matched = 0;
  int dec_wrong = 0;
  int ready_delay = 0;

  always @(posedge clk) begin : fabric
    if (rst_n) begin
      if (col_shown && gold_col_ready) begin
        col_pos++;
        col_shown = 1'b0;
      end
      if (!col_shown && col_pos < col_lines && col_pos / 7 < headers_sent
          && (draining || (!col_hold && !chance(col_stall))))
        col_shown = 1'b1;

      if (gold_dec_valid && dec_ready) begin
        if (dec_words < dec_lines && gold_dec_data == dec_mem[dec_words])
          dec_matched++;
        else
          dec_wrong++;
        dec_words++;
      end

      case (draining ? READY_ALWAYS : ready_mode)
        READY_ALWAYS: dec_ready <= 1'b1;
        READY_RANDOM: dec_ready <= chance(ready_pct);
        READY_LOW:    dec_ready <= 1'b0;
        default: begin
          if (!gold_dec_valid || (dec_ready && gold_dec_valid)) begin
            dec_ready   <= 1'b0;
            ready_delay = pick(0, 6);
          end else if (ready_delay > 0) begin
            ready_delay--;
          end else begin
            dec_ready <= 1'b1;
          end
        end
      endcase
    end
    col_valid <= col_shown;
    col_data  <= col_shown ? col_mem[col_pos] : '0;
  end

  // ---------------------------------------------------------------------------
  // Miter at the ports
  // ---------------------------------------------------------------------------
  int  differences = 0;
  int  first_cycle = -1;
  string first_port = "";

  string       last_port = "";
  logic [63:0] last_expected, last_got;

  // A word held under backpressure is listed once
  task automatic port_difference(string port, logic [63:0] expected, logic [63:0] got);
    differences++;
    if (first_cycle < 0) begin
      first_cycle = clk_cycle;
      first_port  = port;
    end
    if (differences <= 40 && !(port == last_port && expected == last_expected && got == last_got))
      $display("DIFF cycle %0d %s expected %h got %h", clk_cycle, port, expected, got);
    last_port     = port;
    last_expected = expected;
    last_got      = got;
  endtask

  always @(negedge clk) begin : port_miter
    if (rst_n) begin
      if (gold_col_ready !== gate_col_ready)
        port_difference("col_ready", 64'(gold_col_ready), 64'(gate_col_ready));
      if (gold_dec_valid !== gate_dec_valid)
        port_difference("dec_valid", 64'(gold_dec_valid), 64'(gate_dec_valid));
      else if (gold_dec_valid && gold_dec_data !== gate_dec_data)
        port_difference("dec_data", gold_dec_data, gate_dec_data);
      if (gold_scan_out !== gate_scan_out)
        port_difference("scan_out", 64'(gold_scan_out), 64'(gate_scan_out));
    end
  end

  always @(negedge ms_clk) begin : port_miter_ms
    if (ms_rst_n) begin
      if (gold_sad_ready !== gate_sad_ready)
        port_difference("sad_ready", 64'(gold_sad_ready), 64'(gate_sad_ready));
      if (gold_cmd_ready !== gate_cmd_ready)
        port_difference("cmd_ready", 64'(gold_cmd_ready), 64'(gate_cmd_ready));
    end
  end

  // ---------------------------------------------------------------------------
  // Inside the merge unit
  // ---------------------------------------------------------------------------
  // Sampled on the falling edge, so every count is about the next rising
  // edge. Age is the number of rising edges from the capture register's
  // last load to the edge that uses it, 1 for a use right after the read.
  // The last bin holds every age from 7 up.
  localparam int AGE_BINS = 8;

  localparam int A_USES       = 0;
  localparam int B_USES       = 1;
  localparam int LOOP_TO_COST = 2;

  int tally [3][AGE_BINS];
  int a_last_load  = 0;
  int b_last_load  = 0;
  int edge_count   = 0;
  int loop_read_edge = -1;

  int       loop_reads       = 0;
  bit       loop_window_open = 1'b0;
  bit [2:0] loop_window_stall = 3'b000;
  int       loop_windows_stalled [3];

  int cycles_phase1     = 0;
  int cycles_prepare_wait_group = 0;
  int cycles_p3_wait    = 0;
  int cycles_slot_gap   = 0;
  int cycles_p3_held    = 0;
  int cycles_walk_stall = 0;
  int cycles_dec_stall  = 0;
  int cycles_sad_idle   = 0;
  int cycles_col_idle   = 0;
  int cycles_run_stalled = 0;

  int a_rdata_differs   = 0;
  int b_rdata_differs   = 0;
  int a_used_differs    = 0;
  int b_used_differs    = 0;
  int gate_b_unasked    = 0;
  int gate_b_phase1     = 0;
  int collisions        = 0;
  int collisions_used   = 0;
  int decision_differs  = 0;
  int collision_edge    = -100;

  wire gold_b_read = gold.cost_b_en & ~gold.cost_b_we;
  wire gate_b_read = gate.cost_b_en & ~gate.cost_b_we;

  // Starved: the port waits for a word that the case still holds
  wire sad_starved = !sad_valid && sad_pos < sad_lines;
  wire col_starved = !col_valid && col_pos < col_lines && col_pos / 7 < headers_sent;

  wire uses_loop_sad = gold.u_merge.loop_step & (gold.u_merge.slot_time == 3'd3)
                     & (|gold.u_merge.slot_loop);
  wire uses_a = gold.u_merge.tag_a3 <= 4'd10;
  wire uses_b = gold.u_merge.tag_b3 <= 4'd10;

  function automatic int bin(int age);
    return (age >= AGE_BINS) ? AGE_BINS - 1 : age;
  endfunction

  always @(negedge clk) begin : merge_monitor
    int a_age, b_age;
    if (rst_n) begin
      // uses at the next edge
      a_age = edge_count + 1 - a_last_load;
      b_age = edge_count + 1 - b_last_load;
      if (uses_loop_sad || uses_a) begin
        tally[A_USES][bin(a_age)]++;
        if (gold.u_merge_cost.a_rdata[17:0] !== gate.u_merge_cost.a_rdata[17:0]) a_used_differs++;
      end
      if (uses_b) begin
        tally[B_USES][bin(b_age)]++;
        if (gold.u_merge_cost.b_rdata[17:0] !== gate.u_merge_cost.b_rdata[17:0]) b_used_differs++;
        if (edge_count + 1 - collision_edge <= 3) collisions_used++;
      end

      // loads at the next edge
      if (gold.u_merge_cost.a_read_q) a_last_load = edge_count + 1;
      if (gold.u_merge_cost.b_read_q) b_last_load = edge_count + 1;

      // loop read to cost load
      if (gold.u_merge.loop_read) begin
        loop_reads++;
        loop_read_edge    = edge_count + 1;
        loop_window_open  = 1'b1;
        loop_window_stall = 3'b000;
      end
      if (loop_window_open) begin
        if (gold_dec_valid && !dec_ready) loop_window_stall[0] = 1'b1;
        if (sad_starved)                  loop_window_stall[1] = 1'b1;
        if (col_starved)                  loop_window_stall[2] = 1'b1;
      end
      if (loop_window_open && gold.u_merge.loop_step && gold.u_merge.slot_time == 3'd3) begin
        tally[LOOP_TO_COST][bin(edge_count + 1 - loop_read_edge)]++;
        for (int k = 0; k < 3; k++)
          if (loop_window_stall[k]) loop_windows_stalled[k]++;
        loop_window_open = 1'b0;
      end

      // stall cover
      if (gold.phase1_active) cycles_phase1++;
      if (gold.u_merge.prepare_state == 3'd3 && !gold.u_merge.head_complete) cycles_prepare_wait_group++;
      if (gold.u_merge.p3_state == 2'd1) cycles_p3_wait++;
      if (gold.u_merge.p3_state == 2'd2 && !gold.u_merge.slot_running) cycles_slot_gap++;
      if (gold.u_merge.p3_state == 2'd2 && (!dec_ready || !sad_valid || !col_valid)) cycles_run_stalled++;
      if (gold.u_sequencer.p3_wait && gold.u_sequencer.p4_busy) cycles_p3_held++;
      if (gold.u_merge.walk_state == 3'd4 && !gold.u_merge.record_ready) cycles_walk_stall++;
      if (gold_dec_valid && !dec_ready) cycles_dec_stall++;
      if (sad_starved) cycles_sad_idle++;
      if (col_starved) cycles_col_idle++;

      // mutant activity
      if (gold.u_merge_cost.a_rdata !== gate.u_merge_cost.a_rdata) a_rdata_differs++;
      if (gold.u_merge_cost.b_rdata !== gate.u_merge_cost.b_rdata) b_rdata_differs++;
      if (gate_b_read && !gold_b_read) gate_b_unasked++;
      if (gate_b_read && gate.phase1_active) gate_b_phase1++;
      if (gate_b_read && gate.cost_a_en && gate.cost_a_we && gate.cost_a_addr == gate.cost_b_addr) begin
        collisions++;
        collision_edge = edge_count + 1;
      end
      if (gold.u_merge.decision_valid !== gate.u_merge.decision_valid
          || (gold.u_merge.decision_valid
              && {gold.u_merge.decision_cu, gold.u_merge.decision_cost, gold.u_merge.decision_two_pu}
             !== {gate.u_merge.decision_cu, gate.u_merge.decision_cost, gate.u_merge.decision_two_pu})) begin
        decision_differs++;
        if (decision_differs == 1)
          $display("INTERNAL cycle %0d merge decision: expected cu %0d cost %0d got cu %0d cost %0d",
                   clk_cycle, gold.u_merge.decision_cu, gold.u_merge.decision_cost,
                   gate.u_merge.decision_cu, gate.u_merge.decision_cost);
      end
    end
  end

  always @(posedge clk) edge_count++;

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  task automatic load_case();
    string dir;
    dir = {"tests/cases/", case_name, "/"};
    $readmemh({dir, "len.hex"}, len_mem);
    sad_lines = int'(len_mem[0]);
    cmd_lines = int'(len_mem[1]);
    col_lines = int'(len_mem[2]);
    dec_lines = int'(len_mem[3]);
    ctu_count = int'(len_mem[5]);
    $readmemh({dir, "sad.hex"}, sad_mem, 0, sad_lines - 1);
    $readmemh({dir, "cmd.hex"}, cmd_mem, 0, cmd_lines - 1);
    $readmemh({dir, "col.hex"}, col_mem, 0, col_lines - 1);
    $readmemh({dir, "dec.hex"}, dec_mem, 0, dec_lines - 1);
  endtask

  function automatic string histogram(int which);
    string line;
    line = "";
    for (int i = 0; i < AGE_BINS; i++)
      if (tally[which][i] != 0)
        line = {line, $sformatf(" %0d:%0d", i, tally[which][i])};
    return (line == "") ? " none" : line;
  endfunction

  initial begin : main
    int quiet, last_words;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", max_cycles));
    void'($urandom(seed));
    load_case();
    draw_profile();

    repeat (12) @(posedge clk);
    #1.3 rst_n = 1'b1;
    @(negedge ms_clk);
    #1.1 ms_rst_n = 1'b1;

    // stalled input and output, epoch by epoch
    while (clk_cycle < max_cycles && (sad_pos < sad_lines || cmd_pos < cmd_lines || col_pos < col_lines)) begin
      // Some receiver stalls last until the engine refuses SAD beats, as
      // only a full decision queue holds up phase 4.
      if (ready_mode == READY_LOW && chance(50)) begin
        int limit;
        sad_hold    = 1'b0;
        sad_refused = 0;
        limit       = clk_cycle + 60000;
        while (sad_refused < 300 && clk_cycle < limit && clk_cycle < max_cycles && sad_pos < sad_lines)
          @(posedge clk);
        if (sad_refused >= 300) backed_up++;
      end
      repeat (pick(300, 4000)) begin
        @(posedge clk);
        if (first_cycle >= 0 && clk_cycle > first_cycle + 200) break;
      end
      if (first_cycle >= 0 && clk_cycle > first_cycle + 200) break;
      draw_profile();
    end

    // drain with the streams free
    draining   = 1'b1;
    quiet      = 0;
    last_words = dec_words;
    while (clk_cycle < max_cycles && quiet < 3000 && dec_words < dec_lines
           && !(first_cycle >= 0 && clk_cycle > first_cycle + 200)) begin
      @(posedge clk);
      quiet = (dec_words == last_words) ? quiet + 1 : 0;
      last_words = dec_words;
    end
    repeat (4) @(posedge clk);

    $display("STIMULUS case %s seed %0d cycles %0d epochs %0d input sad %0d/%0d cmd %0d/%0d col %0d/%0d",
             case_name, seed, clk_cycle, epochs, sad_pos, sad_lines, cmd_pos, cmd_lines, col_pos, col_lines);
    $display("REFERENCE gold words %0d of %0d, matching dec.hex %0d, other %0d",
             dec_words, dec_lines, dec_matched, dec_wrong);
    $display("STALLS phase1 %0d group_wait %0d p3_wait %0d slot_gap %0d run_with_port_stall %0d p3_held_by_p4 %0d walk_hold %0d dec_stall %0d sad_starved %0d col_starved %0d backed_up %0d",
             cycles_phase1, cycles_prepare_wait_group, cycles_p3_wait, cycles_slot_gap, cycles_run_stalled,
             cycles_p3_held, cycles_walk_stall, cycles_dec_stall, cycles_sad_idle, cycles_col_idle, backed_up);
    $display("LOOP reads %0d, windows with dec_ready stall %0d, SAD starvation %0d, collocated starvation %0d, read-to-cost edges%s",
             loop_reads, loop_windows_stalled[0], loop_windows_stalled[1], loop_windows_stalled[2],
             histogram(LOOP_TO_COST));
    $display("AGE a_rdata uses%s ; b_rdata uses%s", histogram(A_USES), histogram(B_USES));
    $display("ACTIVITY a_rdata_differs %0d a_used_differs %0d b_rdata_differs %0d b_used_differs %0d gate_b_unasked %0d gate_b_phase1 %0d collisions %0d collisions_used %0d decision_differs %0d",
             a_rdata_differs, a_used_differs, b_rdata_differs, b_used_differs, gate_b_unasked, gate_b_phase1,
             collisions, collisions_used, decision_differs);
    if (first_cycle >= 0)
      $display("RESULT DETECTED at cycle %0d by output %s", first_cycle, first_port);
    else
      $display("RESULT NOT DETECTED in %0d cycles", clk_cycle);
    $finish;
  end

endmodule
