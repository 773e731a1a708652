// -----------------------------------------------------------------------------
// xcheck_tb.sv
// Control outputs known after reset from power-up
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module xcheck_tb;

    localparam real CLK_NS        = 8.333;
    localparam real MS_CLK_NS     = 10.0;
    localparam int  RESET_CYCLES  = 8;
    localparam int  RUN_CYCLES    = 200;

    // ---- Ports ---------------------------------------------------------------

    logic         clk       = 1'b0;
    logic         ms_clk    = 1'b0;
    logic         rst_n     = 1'b0;
    logic         ms_rst_n  = 1'b0;
    logic         sad_ready;
    logic         cmd_ready;
    logic         col_ready;
    logic         dec_valid;
    logic [63:0]  dec_data;
    logic [7:0]   scan_out;

    partition_engine dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .ms_clk    (ms_clk),
        .ms_rst_n  (ms_rst_n),
        .sad_valid (1'b0),
        .sad_ready (sad_ready),
        .sad_data  (128'd0),
        .cmd_valid (1'b0),
        .cmd_ready (cmd_ready),
        .cmd_data  (64'd0),
        .col_valid (1'b0),
        .col_ready (col_ready),
        .col_data  (32'd0),
        .dec_valid (dec_valid),
        .dec_ready (1'b0),
        .dec_data  (dec_data),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (8'd0),
        .scan_out  (scan_out)
    );

    // ---- Clocks --------------------------------------------------------------

    // ms_clk starts a quarter period late, so that no edge of the two clocks
    // coincides in the first cycles.
    always #(CLK_NS / 2.0) clk = ~clk;

    initial begin
        #(MS_CLK_NS / 4.0);
        forever #(MS_CLK_NS / 2.0) ms_clk = ~ms_clk;
    end

    // ---- Control outputs -----------------------------------------------------

    // scan_out carries chain data and is defined only in shift mode. After a
    // reset in function it shows the last flop of each chain, which may have
    // no reset, so it is reported but not judged.
    wire [3:0]  control = {sad_ready, cmd_ready, col_ready, dec_valid};
    bit         checking = 1'b0;
    int         unknown_samples = 0;
    logic [7:0] scan_out_unknown = 8'd0;

    task automatic check_control(input string edge_name);
        for (int bit_index = 0; bit_index < 8; bit_index++)
            if ($isunknown(scan_out[bit_index]))
                scan_out_unknown[bit_index] = 1'b1;
        if ($isunknown(control)) begin
            unknown_samples++;
            if (unknown_samples <= 10)
                $error("at %t after %s: sad_ready=%b cmd_ready=%b col_ready=%b dec_valid=%b scan_out=%b",
                       $realtime, edge_name, sad_ready, cmd_ready, col_ready, dec_valid, scan_out);
        end
    endtask

    always @(negedge clk)    if (checking) check_control("clk");
    always @(negedge ms_clk) if (checking) check_control("ms_clk");

    // ---- Sequence ------------------------------------------------------------

    // Both resets are released together once each has seen its minimum of
    // rising edges on both clocks, as the interface requires.
    initial begin
        $timeformat(-9, 3, " ns", 0);
        fork
            repeat (RESET_CYCLES) @(posedge clk);
            repeat (RESET_CYCLES) @(posedge ms_clk);
        join
        @(negedge clk);
        rst_n    = 1'b1;
        ms_rst_n = 1'b1;
        checking = 1'b1;

        fork
            repeat (RUN_CYCLES) @(posedge clk);
            repeat (RUN_CYCLES) @(posedge ms_clk);
        join
        @(negedge clk);
        check_control("run");

        $display("XCHECK NOTE: scan_out bits unknown at some sample after reset: %b", scan_out_unknown);
        if (unknown_samples == 0)
            $display("XCHECK PASS: control outputs known for %0d cycles after reset", RUN_CYCLES);
        else
            $display("XCHECK FAIL: %0d samples with X or Z on a control output", unknown_samples);
        $finish;
    end

endmodule
