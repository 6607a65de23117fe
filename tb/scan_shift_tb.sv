// Scan shift of the placed netlist through every chain, with the macro enables watched
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int EXTRA = 400;

  `include "scan_chains.svh"

  localparam int CYCLES = LONGEST + EXTRA;
  localparam int REPORTED = 5;

  // Shift mode: both clocks at 40 ns, in phase
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #20 clk = ~clk;
  always #20 cfg_clk = ~cfg_clk;

  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire meas_ready;
  wire aid_ready;
  wire res_valid;
  wire res_last;
  wire [127:0] res_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [63:0] bist_dout;

  pfb dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .meas_valid(1'b0),
    .meas_ready(meas_ready),
    .meas_data(127'b0),
    .aid_valid(1'b0),
    .aid_ready(aid_ready),
    .aid_data(64'b0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_last(res_last),
    .res_data(res_data),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'b0),
    .reg_wdata(32'b0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .bist_en(1'b0),
    .bist_sel(3'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(8'b0),
    .bist_din(64'b0),
    .bist_bm(64'b0),
    .bist_dout(bist_dout),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Macro enables, from the first clock edge on
  bit watching = 1'b0;
  int enable_errors = 0;

  always @(posedge clk) watching <= 1'b1;

  always @(posedge clk or negedge clk or macro_men or macro_bist_men) begin
    if (watching) begin
      for (int m = 0; m < MACROS; m++) begin
        if (macro_men[m] !== 1'b0 || macro_bist_men[m] !== 1'b0) begin
          if (enable_errors < REPORTED) begin
            $display("scan_shift_tb: FAIL at %0t macro %s has A_MEN %b, A_BIST_MEN %b",
                     $time, MACRO_NAME[m], macro_men[m], macro_bist_men[m]);
          end
          enable_errors++;
        end
      end
    end
  end

  // Pattern and reference chains
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] received [CYCLES];
  logic [LONGEST-1:0] expected [CHAINS];
  int output_errors [CHAINS];
  int state_errors [CHAINS];
  longint unsigned pattern;

  function automatic longint unsigned next(longint unsigned value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  task automatic check_cycle(int n);
    logic [LONGEST-1:0] wrong;
    for (int c = 0; c < CHAINS; c++) begin
      if (n < LENGTH[c]) continue;

      if (received[n][c] !== (sent[n - LENGTH[c]][c] ^ OUT_INVERTED[c])) begin
        output_errors[c]++;
      end

      wrong = (state[c] ^ expected[c] ^ inverted[c]) & used[c];
      if (wrong != '0 || $isunknown(state[c] & used[c])) begin
        for (int p = 0; p < LENGTH[c]; p++) begin
          if (state[c][p] !== (expected[c][p] ^ inverted[c][p])) begin
            if (state_errors[c] < REPORTED) begin
              $display("scan_shift_tb: FAIL cycle %0d chain %0d flop %0d holds %b, expected %b",
                       n, c, p, state[c][p], expected[c][p] ^ inverted[c][p]);
            end
            state_errors[c]++;
          end
        end
      end
    end
  endtask

  // Cycles after which a chain's output repeats its input, if any
  function automatic int latency(int c);
    for (int d = 0; d < LONGEST + EXTRA / 2; d++) begin
      bit aligned = 1'b1;
      for (int n = LONGEST; n < CYCLES && aligned; n++) begin
        if (n - d < 0 || received[n][c] !== (sent[n - d][c] ^ OUT_INVERTED[c])) aligned = 1'b0;
      end
      if (aligned) return d;
    end
    return -1;
  endfunction

  initial begin
    int failures;
    longint unsigned seed = 1;

    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    pattern = 64'h2545_f491_4f6c_dd1d ^ seed;
    for (int c = 0; c < CHAINS; c++) begin
      output_errors[c] = 0;
      state_errors[c] = 0;
      expected[c] = '0;
    end

    // Both resets, released before the shift
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Shift
    for (int n = 0; n < CYCLES; n++) begin
      @(negedge clk);
      received[n] = scan_out;
      if (n > 0) begin
        for (int c = 0; c < CHAINS; c++) expected[c] = {expected[c][LONGEST-2:0], sent[n - 1][c]};
      end
      check_cycle(n);
      pattern = next(pattern);
      sent[n] = pattern[CHAINS-1:0];
      scan_in = sent[n];
    end

    // Results
    failures = enable_errors;
    for (int c = 0; c < CHAINS; c++) begin
      if (output_errors[c] != 0) begin
        $display("scan_shift_tb: FAIL chain %0d: %0d of %0d output bits wrong, output follows input after %0d cycles (-1: never), expected %0d",
                 c, output_errors[c], CYCLES - LENGTH[c], latency(c), LENGTH[c]);
      end else begin
        $display("scan_shift_tb: chain %0d: %0d bits out after %0d cycles, every flop checked on %0d cycles",
                 c, CYCLES - LENGTH[c], LENGTH[c], CYCLES - LENGTH[c]);
      end
      if (state_errors[c] != 0) begin
        $display("scan_shift_tb: FAIL chain %0d: %0d flop states out of order", c, state_errors[c]);
      end
      failures += output_errors[c] + state_errors[c];
    end
    if (enable_errors != 0) begin
      $display("scan_shift_tb: FAIL %0d samples with a macro enable high during shift", enable_errors);
    end else begin
      $display("scan_shift_tb: A_MEN and A_BIST_MEN of %0d macros low throughout", MACROS);
    end

    if (failures == 0) begin
      $display("scan_shift_tb: PASS %0d cycles", CYCLES);
      $finish;
    end else begin
      $fatal(1, "scan_shift_tb: FAIL");
    end
  end

endmodule

// Clock gate, which the models read from the Liberty leave out. The enable
// and test enable are latched while CLK is low.
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  reg enabled;

  always_latch begin
    if (!CLK) enabled = GATE | SCE;
  end

  assign GCLK = CLK & enabled;

endmodule
