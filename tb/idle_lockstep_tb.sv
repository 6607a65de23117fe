// pfb in lockstep with its copy whose four stage gates never close
`timescale 1ps/1ps
module idle_lockstep_tb #(
  parameter int LANES = 4
);

  localparam int CLK_HALF = 3394;
  localparam int CFG_HALF = 10000;
  localparam int SETTLE = 1000;
  localparam int SHOWN = 10;

  // Inputs of both copies
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic meas_valid = 1'b0;
  logic [126:0] meas_data = '0;
  logic aid_valid = 1'b0;
  logic [63:0] aid_data = '0;
  logic res_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic bist_en = 1'b0;
  logic [2:0] bist_sel = '0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [7:0] bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  // Outputs of the gated design
  logic gated_meas_ready;
  logic gated_aid_ready;
  logic gated_res_valid;
  logic gated_res_last;
  logic [127:0] gated_res_data;
  logic gated_reg_ack;
  logic [31:0] gated_reg_rdata;
  logic [63:0] gated_bist_dout;
  logic [7:0] gated_scan_out;

  // Outputs of the open copy
  logic open_meas_ready;
  logic open_aid_ready;
  logic open_res_valid;
  logic open_res_last;
  logic [127:0] open_res_data;
  logic open_reg_ack;
  logic [31:0] open_reg_rdata;
  logic [63:0] open_bist_dout;
  logic [7:0] open_scan_out;

  pfb #(.LANES(LANES)) dut (
    .clk, .rst_n, .cfg_clk, .cfg_rst_n,
    .meas_valid, .meas_ready(gated_meas_ready), .meas_data,
    .aid_valid, .aid_ready(gated_aid_ready), .aid_data,
    .res_valid(gated_res_valid), .res_ready, .res_last(gated_res_last), .res_data(gated_res_data),
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack(gated_reg_ack), .reg_rdata(gated_reg_rdata),
    .bist_en, .bist_sel, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_din, .bist_bm,
    .bist_dout(gated_bist_dout),
    .test_mode, .scan_en, .scan_in, .scan_out(gated_scan_out)
  );

  pfb_open #(.LANES(LANES)) reference (
    .clk, .rst_n, .cfg_clk, .cfg_rst_n,
    .meas_valid, .meas_ready(open_meas_ready), .meas_data,
    .aid_valid, .aid_ready(open_aid_ready), .aid_data,
    .res_valid(open_res_valid), .res_ready, .res_last(open_res_last), .res_data(open_res_data),
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack(open_reg_ack), .reg_rdata(open_reg_rdata),
    .bist_en, .bist_sel, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_din, .bist_bm,
    .bist_dout(open_bist_dout),
    .test_mode, .scan_en, .scan_in, .scan_out(open_scan_out)
  );

  // Run counters
  longint cycle = 0;
  longint limit;
  int seed;
  bit directed;
  longint mismatches = 0;
  longint sleeps = 0;
  longint records = 0;
  longint results = 0;
  longint wake_record = 0;
  longint wake_aiding = 0;
  longint wake_bist = 0;
  longint wake_configuration = 0;
  longint wake_reset = 0;
  longint wake_other = 0;
  longint events [10];

  // Compare every output
  task automatic report(string name, logic [127:0] gated, logic [127:0] open);
    $display("idle_lockstep_tb: MISMATCH   %s %0h, open copy %0h", name, gated, open);
  endtask

  task automatic compare(string edge_name);
    logic [260:0] gated;
    logic [260:0] open;
    gated = {gated_meas_ready, gated_aid_ready, gated_res_valid, gated_res_last, gated_res_data,
             gated_reg_ack, gated_reg_rdata, gated_bist_dout, gated_scan_out};
    open = {open_meas_ready, open_aid_ready, open_res_valid, open_res_last, open_res_data,
            open_reg_ack, open_reg_rdata, open_bist_dout, open_scan_out};
    if (gated !== open) begin
      mismatches++;
      if (mismatches <= SHOWN) begin
        $display("idle_lockstep_tb: MISMATCH before %s edge at %0t ps, cycle %0d, asleep %b",
                 edge_name, $time, cycle, dut.u_wake.asleep);
        if (gated_meas_ready !== open_meas_ready) report("meas_ready", gated_meas_ready, open_meas_ready);
        if (gated_aid_ready !== open_aid_ready) report("aid_ready", gated_aid_ready, open_aid_ready);
        if (gated_res_valid !== open_res_valid) report("res_valid", gated_res_valid, open_res_valid);
        if (gated_res_last !== open_res_last) report("res_last", gated_res_last, open_res_last);
        if (gated_res_data !== open_res_data) report("res_data", gated_res_data, open_res_data);
        if (gated_reg_ack !== open_reg_ack) report("reg_ack", gated_reg_ack, open_reg_ack);
        if (gated_reg_rdata !== open_reg_rdata) report("reg_rdata", gated_reg_rdata, open_reg_rdata);
        if (gated_bist_dout !== open_bist_dout) report("bist_dout", gated_bist_dout, open_bist_dout);
        if (gated_scan_out !== open_scan_out) report("scan_out", gated_scan_out, open_scan_out);
      end
    end
  endtask

  // Clocks. The compare runs 1 ps before each rising edge. Every input
  // changes on an even picosecond and every edge lies on one, so nothing
  // moves under it.
  always begin
    #(CLK_HALF - 1);
    compare("clk");
    #1 clk = 1'b1;
    #CLK_HALF clk = 1'b0;
  end

  always begin
    #(CFG_HALF - 1);
    compare("cfg_clk");
    #1 cfg_clk = 1'b1;
    #CFG_HALF cfg_clk = 1'b0;
  end

  // Sleeps, wakes and results
  logic asleep_before = 1'b0;
  logic meas_taken = 1'b0;
  logic aid_taken = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    asleep_before <= dut.u_wake.asleep;
    meas_taken <= meas_valid & gated_meas_ready;
    aid_taken <= aid_valid & gated_aid_ready;
    if (dut.u_wake.asleep && !asleep_before) begin
      sleeps <= sleeps + 1;
    end
    if (meas_valid && gated_meas_ready) begin
      records <= records + 1;
    end
    if (gated_res_valid && res_ready) begin
      results <= results + 1;
    end
    if (dut.u_wake.asleep && rst_n) begin
      if (meas_valid) begin
        wake_record <= wake_record + 1;
      end else if (aid_valid) begin
        wake_aiding <= wake_aiding + 1;
      end else if (bist_en) begin
        wake_bist <= wake_bist + 1;
      end else if (dut.u_wake.cfg_pending) begin
        wake_configuration <= wake_configuration + 1;
      end else if (!dut.u_wake.quiet_now) begin
        wake_other <= wake_other + 1;
      end
    end
  end

  always @(negedge rst_n) begin
    if (dut.u_wake.asleep) begin
      wake_reset++;
    end
  end

  // Stimulus
  function automatic logic [126:0] record(int channel);
    logic [126:0] value;
    value = '0;
    for (int i = 0; i < 6; i++) begin
      value[i*20 +: 20] = 20'($urandom_range(0, 2000)) - 20'd1000;
    end
    value[126:120] = 7'(channel);
    return value;
  endfunction

  function automatic logic [63:0] aiding(int channel);
    return {7'(channel), 57'({$urandom, $urandom})};
  endfunction

  // Even delay in picoseconds
  function automatic int delay(int low, int high);
    return 2 * $urandom_range(low / 2, high / 2);
  endfunction

  task automatic after_clk();
    @(posedge clk);
    #SETTLE;
  endtask

  task automatic after_cfg_clk();
    @(posedge cfg_clk);
    #SETTLE;
  endtask

  task automatic send_record(int channel);
    wait (!meas_valid);
    meas_valid = 1'b1;
    meas_data = record(channel);
    do after_clk(); while (!meas_taken);
    meas_valid = 1'b0;
  endtask

  task automatic send_aiding(int channel);
    wait (!aid_valid);
    aid_valid = 1'b1;
    aid_data = aiding(channel);
    do after_clk(); while (!aid_taken);
    aid_valid = 1'b0;
  endtask

  // Four-phase access; a second caller waits for the port
  bit register_busy = 1'b0;

  task automatic register_access(bit write, logic [11:0] address, logic [31:0] data);
    wait (!register_busy);
    register_busy = 1'b1;
    after_cfg_clk();
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    while (!gated_reg_ack) after_cfg_clk();
    reg_req = 1'b0;
    while (gated_reg_ack) after_cfg_clk();
    register_busy = 1'b0;
  endtask

  task automatic status_read();
    register_access(1'b0, 12'h100 + 12'(4 * $urandom_range(0, 6)), '0);
  endtask

  task automatic configuration_write();
    int pick;
    pick = $urandom_range(0, 3);
    case (pick)
      0: register_access(1'b1, 12'h03C, 32'($urandom_range(200, 500)));
      1: register_access(1'b1, 12'h040, 32'($urandom_range(4, 9)));
      2: register_access(1'b1, 12'h044, 32'($urandom_range(2, 6)));
      default: register_access(1'b1, 12'h014 + 12'(4 * $urandom_range(0, 4)), 32'($urandom_range(1 << 15, 1 << 21)));
    endcase
  endtask

  task automatic compute_reset(int cycles);
    #(delay(100, 6000));
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(delay(100, 6000));
    rst_n = 1'b1;
  endtask

  task automatic register_reset(int cycles);
    #(delay(100, 19000));
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #(delay(100, 19000));
    cfg_rst_n = 1'b1;
  endtask

  // Reads from the fifth cycle, when the request reaches the macros
  task automatic bist_session(int cycles, bit reads_only);
    bist_en = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      if (i >= 4) begin
        bist_sel = 3'($urandom_range(0, 6));
        bist_men = $urandom;
        bist_wen = reads_only ? 1'b0 : 1'($urandom);
        bist_ren = reads_only ? 1'b1 : 1'($urandom);
        bist_addr = 8'($urandom);
        bist_din = {$urandom, $urandom};
        bist_bm = {$urandom, $urandom};
      end
      after_clk();
    end
    bist_en = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  // Random traffic on every port
  task automatic random_traffic();
    fork
      forever begin
        int pick;
        repeat ($urandom_range(1, 400)) @(posedge cfg_clk);
        pick = $urandom_range(0, 99);
        if (pick < 35) begin
          configuration_write();
        end else if (pick < 38) begin
          register_reset($urandom_range(1, 4));
          if ($urandom_range(0, 1)) begin
            status_read();
          end
        end else begin
          status_read();
        end
      end
    join_none

    // A taken record leaves the port, also during idle stretches and BIST
    fork
      forever begin
        after_clk();
        if (meas_taken) begin
          meas_valid = 1'b0;
        end
        if (aid_taken) begin
          aid_valid = 1'b0;
        end
      end
    join_none

    forever begin
      int pick;
      after_clk();
      pick = $urandom_range(0, 999);
      if (pick < 600) begin
        if (!meas_valid) begin
          meas_valid = 1'b1;
          meas_data = record($urandom_range(0, 127));
        end
      end else if (pick < 750) begin
        if (!aid_valid) begin
          aid_valid = 1'b1;
          aid_data = aiding($urandom_range(0, 127));
        end
      end else if (pick < 900) begin
        repeat ($urandom_range(0, 3) == 0 ? $urandom_range(60, 3000) : $urandom_range(0, 70)) after_clk();
      end else if (pick < 910) begin
        bist_session($urandom_range(1, 12), 1'b0);
      end else if (pick < 913) begin
        fork
          compute_reset($urandom_range(1, 4));
        join_none
      end
    end
  endtask

  // Directed wakes: a burst, the block falls asleep, then one event some
  // cycles into the sleep
  task automatic directed_traffic();
    register_access(1'b1, 12'h03C, 32'd340);
    forever begin
      int records;
      int offset;
      int pick;
      if ($urandom_range(0, 1)) begin
        send_aiding($urandom_range(0, 127));
      end
      records = $urandom_range(0, 12);
      repeat (records) send_record($urandom_range(0, 127));

      do after_clk(); while (!dut.u_wake.asleep);
      offset = $urandom_range(0, 3) == 0 ? $urandom_range(0, 300) : $urandom_range(0, 6);
      repeat (offset) after_clk();

      pick = $urandom_range(0, 9);
      events[pick]++;
      case (pick)
        0: fork send_record($urandom_range(0, 127)); join_none
        1: fork send_aiding($urandom_range(0, 127)); join_none
        2: bist_session($urandom_range(1, 10), 1'b1);
        3: begin
          compute_reset($urandom_range(1, 3));
          if ($urandom_range(0, 1)) begin
            fork send_record($urandom_range(0, 127)); join_none
          end
        end
        4: begin
          register_reset($urandom_range(1, 3));
          if ($urandom_range(0, 1)) begin
            fork configuration_write(); join_none
          end
        end
        5: fork register_access(1'b1, 12'h03C, 32'($urandom_range(200, 500))); join_none
        6: fork register_access(1'b1, 12'h040, 32'($urandom_range(4, 9))); join_none
        7: begin
          fork register_access(1'b1, 12'h014, 32'($urandom_range(1 << 15, 1 << 21))); join_none
          repeat ($urandom_range(0, 12)) after_clk();
          fork send_record($urandom_range(0, 127)); join_none
        end
        8: begin
          bist_session(1, 1'b1);
          repeat ($urandom_range(0, 8)) after_clk();
          fork send_record($urandom_range(0, 127)); join_none
        end
        default: fork begin status_read(); register_access(1'b0, 12'h114, '0); end join_none
      endcase
      repeat ($urandom_range(5, 200)) after_clk();
    end
  endtask

  // Result port backpressure
  initial begin
    forever begin
      after_clk();
      res_ready = $urandom_range(0, 9) < 7;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", limit)) limit = 200000;
    directed = $test$plusargs("directed");
    void'($urandom(seed));

    fork
      begin
        repeat (3) @(posedge cfg_clk);
        #SETTLE cfg_rst_n = 1'b1;
      end
    join_none
    repeat (5) @(posedge clk);
    #SETTLE rst_n = 1'b1;

    fork
      if (directed) directed_traffic();
      else random_traffic();
    join_none
    wait (cycle >= limit);

    if (directed) begin
      $display("idle_lockstep_tb: events record %0d aiding %0d BIST %0d compute reset %0d register reset %0d KAPPA %0d MEAS_SHIFT %0d P0_AMP then record %0d BIST pulse then record %0d status reads %0d",
               events[0], events[1], events[2], events[3], events[4], events[5], events[6], events[7], events[8], events[9]);
    end
    $display("idle_lockstep_tb: %0d cycles, %0d sleeps, wakes record %0d aiding %0d BIST %0d configuration %0d reset %0d other %0d, %0d records, %0d result beats, %0d mismatches",
             cycle, sleeps, wake_record, wake_aiding, wake_bist, wake_configuration, wake_reset, wake_other, records, results,
             mismatches);
    if (mismatches != 0) begin
      $display("idle_lockstep_tb: FAIL %0d compares differ", mismatches);
    end else if (sleeps == 0) begin
      $display("idle_lockstep_tb: FAIL the block never fell asleep");
    end else begin
      $display("idle_lockstep_tb: PASS");
    end
    $finish;
  end

endmodule
