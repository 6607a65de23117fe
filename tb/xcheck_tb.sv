// Four-state check of the outputs of pfb through reset and idle cycles
`timescale 1ns / 1ps

module xcheck_tb;

  parameter int LANES = 4;
  parameter int RESET_CYCLES = 20;
  parameter int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #3.394 clk = ~clk;

  initial begin
    #1.7;
    forever #10 cfg_clk = ~cfg_clk;
  end

  // Resets fall just after time 0, so that the asynchronous resets see an edge
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  initial begin
    #0.5;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  wire meas_ready;
  wire aid_ready;
  wire res_valid;
  wire res_last;
  wire [127:0] res_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [63:0] bist_dout;
  wire [7:0] scan_out;

  pfb #(.LANES(LANES)) dut (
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  // Outputs sampled mid-cycle in both domains once the resets have settled.
  // Data buses count only while their valid or acknowledge is high.
  localparam int OUTPUTS = 9;
  localparam string NAME [OUTPUTS] = '{"meas_ready", "aid_ready", "res_valid", "res_last", "reg_ack",
                                       "bist_dout", "scan_out", "res_data (res_valid high)",
                                       "reg_rdata (reg_ack high)"};

  bit checking = 1'b0;
  int unknown [OUTPUTS];
  int samples = 0;

  function automatic bit [OUTPUTS-1:0] unknown_now();
    return {reg_ack === 1'b1 && $isunknown(reg_rdata),
            res_valid === 1'b1 && $isunknown(res_data),
            $isunknown(scan_out),
            $isunknown(bist_dout),
            $isunknown(reg_ack),
            $isunknown(res_last),
            $isunknown(res_valid),
            $isunknown(aid_ready),
            $isunknown(meas_ready)};
  endfunction

  task automatic sample();
    bit [OUTPUTS-1:0] found;
    if (!checking) return;
    found = unknown_now();
    samples++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (found[i]) begin
        if (unknown[i] == 0) $display("xcheck_tb: FAIL %s is unknown at %0.3f ns", NAME[i], $realtime);
        unknown[i]++;
      end
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge cfg_clk) sample();

  initial begin
    int failures;

    failures = 0;
    foreach (unknown[i]) unknown[i] = 0;

    // Both resets, checked over their last cycles
    repeat (RESET_CYCLES - 4) @(posedge clk);
    checking = 1'b1;
    repeat (4) @(posedge clk);
    #1.1;
    rst_n = 1'b1;
    #2.3;
    cfg_rst_n = 1'b1;

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);

    foreach (unknown[i]) begin
      if (unknown[i] != 0) failures++;
    end
    $display("xcheck_tb: at the end meas_ready %b, aid_ready %b, res_valid %b, res_last %b, reg_ack %b, bist_dout %h, scan_out %h",
             meas_ready, aid_ready, res_valid, res_last, reg_ack, bist_dout, scan_out);
    $display("xcheck_tb: unchecked at the end, res_data %s, reg_rdata %s",
             $isunknown(res_data) ? "unknown" : "known", $isunknown(reg_rdata) ? "unknown" : "known");
    $display("xcheck_tb: %0d samples, %0d outputs unknown", samples, failures);
    if (failures == 0) begin
      $display("xcheck_tb: PASS every control output known through reset and %0d idle cycles", IDLE_CYCLES);
      $finish;
    end else begin
      $fatal(1, "xcheck_tb: FAIL");
    end
  end

endmodule
