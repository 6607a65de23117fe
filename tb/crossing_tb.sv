// Register reset during a configuration copy, swept across the copy's apply
`timescale 1ns/1ps

module crossing_tb;
  import pfb_pkg::*;

  // cfg_rst_n falls DELAY clk edges after the cfg_clk edge that samples a
  // write's request, and a record is offered OFFSET clk edges from that fall.
  // The compute side applies the write's set at the eighth or ninth clk edge
  // after that cfg_clk edge, depending on the phase between the clocks, and a
  // reset one or two edges ahead of the apply meets it. The sweep therefore
  // starts at 5, so that it reaches the apply at either phase.
  localparam int FIRST_DELAY = 5;
  localparam int LAST_DELAY = 30;
  localparam int FIRST_OFFSET = -3;
  localparam int LAST_OFFSET = 6;

  localparam int RESET_CFG_CYCLES = 3;

  // Cycles after the write of the set before each try: it lands within a few
  // dozen, and the block is quiet for over 70 before the next write
  localparam int SETTLE_CYCLES = 150;

  // Quiet cycles before CFG_LANDED is read, beyond the status copy's lag of
  // 64 cfg_clk cycles
  localparam int STATUS_CYCLES = 400;

  localparam int PORT_TIMEOUT = 5000;
  localparam int RESULT_TIMEOUT = 5000;
  localparam int REG_TIMEOUT = 64;
  localparam int PRINTED_ERRORS = 30;

  localparam real CLK_PERIOD = 6.788;
  localparam real CFG_PERIOD = 20.0;

  localparam logic [11:0] A_X0_AMP = 12'h010;
  localparam logic [11:0] A_P0 = 12'h014;
  localparam logic [11:0] A_Q = 12'h028;
  localparam logic [11:0] A_KAPPA = 12'h03C;
  localparam logic [11:0] A_MEAS_SHIFT = 12'h040;
  localparam logic [11:0] A_CN0_SHIFT = 12'h044;
  localparam logic [11:0] A_CFG_LANDED = 12'h118;

  // outcomes of a try, by the set that served its record
  localparam int BEFORE = 0;
  localparam int WRITTEN = 1;
  localparam int RESET = 2;
  localparam int ZEROS = 3;
  localparam int OTHER = 4;
  localparam string SET_NAME [5] = '{"set before the write", "set with the write", "reset values",
                                     "set of zeros", "no known set"};

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;

  logic meas_valid = 1'b0;
  logic meas_ready;
  logic [126:0] meas_data = '0;

  logic aid_valid = 1'b0;
  logic aid_ready;
  logic [63:0] aid_data = '0;

  logic res_valid;
  logic res_ready = 1'b1;
  logic res_last;
  logic [127:0] res_data;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic [63:0] bist_dout;
  logic [7:0] scan_out;

  pfb dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .meas_valid(meas_valid),
    .meas_ready(meas_ready),
    .meas_data(meas_data),
    .aid_valid(aid_valid),
    .aid_ready(aid_ready),
    .aid_data(aid_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_last(res_last),
    .res_data(res_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .bist_en(1'b0),
    .bist_sel(3'd0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(8'd0),
    .bist_din(64'd0),
    .bist_bm(64'd0),
    .bist_dout(bist_dout),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // Inputs change a quarter period after the rising edge
  task automatic clk_step();
    @(posedge clk);
    #(CLK_PERIOD / 4.0);
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(CFG_PERIOD / 4.0);
  endtask

  // Case data from the model
  logic [127:0] words [12];
  logic [126:0] record;
  logic [63:0] aiding;
  logic [11:0] prior_address;
  logic [23:0] prior_value;
  logic [11:0] write_address;
  logic [23:0] write_value;
  logic [255:0] expected [4];

  // Bench state
  int errors = 0;
  bit checking = 1'b0;
  logic [255:0] results [$];
  logic [127:0] beat0 = '0;
  bit beat_pending = 1'b0;
  pfb_cfg_t reset_set;
  pfb_cfg_t before_set;
  pfb_cfg_t written_set;
  int unsigned landed = 0;
  int unsigned sets_landed [3] = '{0, 0, 0};

  // CFG_LANDED at its last read, and the sets applied by then
  int unsigned counter_read = 0;
  int unsigned landed_read = 0;
  int unsigned tries [5] = '{0, 0, 0, 0, 0};

  task automatic error(input string message);
    errors++;
    if (errors <= PRINTED_ERRORS)
      $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors == PRINTED_ERRORS)
      $display("further errors are counted without a message");
  endtask

  function automatic pfb_cfg_t with_register(input pfb_cfg_t set, input logic [11:0] address,
                                             input logic [31:0] value);
    pfb_cfg_t result;

    result = set;
    case (address)
      A_X0_AMP: result.x0_amp = value[23:0];
      A_KAPPA: result.kappa = value[23:0];
      A_MEAS_SHIFT: result.meas_shift = value[3:0];
      A_CN0_SHIFT: result.cn0_shift = value[2:0];
      default: begin
        for (int i = 0; i < 5; i++) begin
          if (address == A_P0 + 12'(4 * i))
            result.p0[i] = value[23:0];
          if (address == A_Q + 12'(4 * i))
            result.q[i] = value[23:0];
        end
      end
    endcase
    return result;
  endfunction

  function automatic int set_of(input logic [255:0] result);
    for (int kind = BEFORE; kind <= ZEROS; kind++)
      if (result === expected[kind])
        return kind;
    return OTHER;
  endfunction

  // Results
  always @(negedge clk) begin
    if (res_valid && res_ready) begin
      if (!res_last) begin
        if (beat_pending)
          error("a result's first beat came twice");
        beat0 = res_data;
        beat_pending = 1'b1;
      end else begin
        if (!beat_pending)
          error("a result's second beat came alone");
        results.push_back({beat0, res_data});
        beat_pending = 1'b0;
      end
    end
  end

  // Every set that the compute side applies must be one that the register
  // side sent, and CFG_LANDED must count each of them once. No port shows a
  // set that no record runs on, so the applied set and its pulse are read
  // inside the block. The pulse follows the edge that loads the set by a cycle.
  always @(negedge clk) begin
    if (checking && dut.landed_pulse) begin
      landed++;
      if (dut.cfg == before_set)
        sets_landed[BEFORE]++;
      else if (dut.cfg == written_set)
        sets_landed[WRITTEN]++;
      else if (dut.cfg == reset_set)
        sets_landed[RESET]++;
      else if (dut.cfg == '0)
        error("a set of zeros was applied");
      else
        error($sformatf("a set that was never sent was applied: %h", dut.cfg));
    end
  end

  // Ports

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int steps;

    cfg_step();
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    steps = 0;
    while (!reg_ack) begin
      cfg_step();
      steps++;
      if (steps > REG_TIMEOUT)
        $fatal(1, "crossing_tb: FAIL, no reg_ack for address %h", address);
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack)
      cfg_step();
    clk_step();
  endtask

  task automatic send_aid(input logic [63:0] word);
    int waited;

    aid_data = word;
    aid_valid = 1'b1;
    waited = 0;
    while (!aid_ready) begin
      clk_step();
      waited++;
      if (waited > PORT_TIMEOUT)
        $fatal(1, "crossing_tb: FAIL, aiding record not taken");
    end
    clk_step();
    aid_valid = 1'b0;
  endtask

  task automatic read_landed(output int unsigned count);
    logic [31:0] data;

    reg_access(1'b0, A_CFG_LANDED, '0, data);
    count = data;
  endtask

  // One try

  // A register reset cuts the handshake, so the request falls with it
  task automatic end_write();
    cfg_step();
    while (!reg_ack && cfg_rst_n)
      cfg_step();
    reg_req = 1'b0;
    while (reg_ack)
      cfg_step();
  endtask

  task automatic register_reset(input int delay);
    repeat (delay) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    cfg_rst_n = 1'b0;
    repeat (RESET_CFG_CYCLES) cfg_step();
    cfg_rst_n = 1'b1;
  endtask

  // The record is held until taken: while the readies are low it waits for
  // the reset values to land
  task automatic offer_record(input int edges);
    int waited;

    repeat (edges) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    meas_data = record;
    meas_valid = 1'b1;
    waited = 0;
    while (!meas_ready) begin
      clk_step();
      waited++;
      if (waited > PORT_TIMEOUT)
        $fatal(1, "crossing_tb: FAIL, record not taken");
    end
    clk_step();
    meas_valid = 1'b0;
  endtask

  task automatic try_point(input int delay, input int offset);
    logic [31:0] data;
    int unsigned start [3];
    int unsigned count;
    int waited;
    int kind;
    string point;

    point = $sformatf("delay %0d offset %0d", delay, offset);

    // fresh channel, and the set before the write landed on a quiet block
    send_aid(aiding);
    reg_access(1'b1, prior_address, 32'(prior_value), data);
    repeat (SETTLE_CYCLES) clk_step();
    if (dut.cfg != before_set)
      error($sformatf("%s: the set before the write has not landed", point));
    start = sets_landed;

    // the write, the register reset and the record
    cfg_step();
    reg_we = 1'b1;
    reg_addr = write_address;
    reg_wdata = 32'(write_value);
    reg_req = 1'b1;
    @(posedge cfg_clk);
    fork
      end_write();
      register_reset(delay);
      offer_record(delay + offset);
    join

    waited = 0;
    while (results.size() == 0) begin
      clk_step();
      waited++;
      if (waited > RESULT_TIMEOUT)
        $fatal(1, "crossing_tb: FAIL, %s: no result", point);
    end
    kind = set_of(results.pop_front());
    tries[kind]++;
    if (kind == ZEROS || kind == OTHER)
      error($sformatf("%s: the record ran on the %s", point, SET_NAME[kind]));

    // status after the reset values have landed
    repeat (STATUS_CYCLES) clk_step();
    if (results.size() != 0)
      error($sformatf("%s: %0d results more than records", point, results.size()));
    read_landed(count);
    if (count - counter_read != landed - landed_read)
      error($sformatf("%s: CFG_LANDED rose by %0d, while %0d sets were applied", point, count - counter_read,
                      landed - landed_read));
    if (sets_landed[BEFORE] - start[BEFORE] != 0 || sets_landed[WRITTEN] - start[WRITTEN] > 1 ||
        sets_landed[RESET] - start[RESET] != 1)
      error($sformatf("%s: after the write %0d sets before it, %0d with it and %0d of reset values were applied",
                      point, sets_landed[BEFORE] - start[BEFORE], sets_landed[WRITTEN] - start[WRITTEN],
                      sets_landed[RESET] - start[RESET]));
    if (kind == WRITTEN && sets_landed[WRITTEN] == start[WRITTEN])
      error($sformatf("%s: the record ran on the set with the write, which never landed", point));
    if (kind == BEFORE && sets_landed[WRITTEN] != start[WRITTEN])
      error($sformatf("%s: the set with the write landed after a record that started before it", point));
    $display("%s: record on the %s, sets applied after the write %0d", point, SET_NAME[kind],
             landed - landed_read - 1);
    counter_read = count;
    landed_read = landed;
  endtask

  // Sweep

  initial begin
    string path;
    string summary;
    logic [31:0] data;
    int points;

    path = "tests/cases/crossing_sets.hex";
    void'($value$plusargs("sets=%s", path));
    $readmemh(path, words);
    record = words[0][126:0];
    aiding = words[1][63:0];
    prior_address = words[2][43:32];
    prior_value = words[2][23:0];
    write_address = words[3][43:32];
    write_value = words[3][23:0];
    for (int kind = BEFORE; kind <= ZEROS; kind++)
      expected[kind] = {words[4 + 2 * kind], words[5 + 2 * kind]};
    if ($isunknown(words[11]))
      $fatal(1, "crossing_tb: FAIL, %s holds fewer than 12 words", path);

    // Both resets fall after time 0, so that the asynchronous resets see an
    // edge, and are released apart
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) cfg_step();
    cfg_rst_n = 1'b1;
    repeat (24) clk_step();
    rst_n = 1'b1;
    repeat (STATUS_CYCLES) clk_step();

    // the sets that may be applied
    reset_set = '0;
    for (logic [11:0] address = A_X0_AMP; address <= A_CN0_SHIFT; address += 12'd4) begin
      reg_access(1'b0, address, '0, data);
      reset_set = with_register(reset_set, address, data);
    end
    before_set = with_register(reset_set, prior_address, 32'(prior_value));
    written_set = with_register(reset_set, write_address, 32'(write_value));
    if (before_set == reset_set || written_set == before_set)
      $fatal(1, "crossing_tb: FAIL, the two writes must give sets of their own");
    if (dut.cfg != reset_set)
      $fatal(1, "crossing_tb: FAIL, the first set applied is not the reset values");
    read_landed(counter_read);
    if (counter_read != 1)
      error($sformatf("CFG_LANDED reads %0d after the first set landed, expected 1", counter_read));
    landed = counter_read;
    landed_read = landed;
    checking = 1'b1;

    points = 0;
    for (int delay = FIRST_DELAY; delay <= LAST_DELAY; delay++) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        try_point(delay, offset);
        points++;
      end
    end

    summary = $sformatf("%0d tries, records on the set before the write %0d, with it %0d, on the reset values %0d",
                        points, tries[BEFORE], tries[WRITTEN], tries[RESET]);
    $display("records on zeros %0d, on no known set %0d", tries[ZEROS], tries[OTHER]);
    $display("sets applied: before the write %0d, with it %0d, reset values %0d, CFG_LANDED %0d",
             sets_landed[BEFORE], sets_landed[WRITTEN], sets_landed[RESET], counter_read);
    if (errors == 0) begin
      $display("crossing_tb: PASS %s, %0d copies counted once each", summary, landed);
      $finish;
    end else begin
      $fatal(1, "crossing_tb: FAIL %0d errors; %s, on zeros %0d", errors, summary, tries[ZEROS]);
    end
  end

endmodule
