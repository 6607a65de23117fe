// Top-level testbench of the PFB, run by a case file from the model's generator
`timescale 1ns/1ps

module pfb_tb;

  // case file opcodes
  localparam logic [11:0] OP_END = 12'h000;
  localparam logic [11:0] OP_MEAS = 12'h001;
  localparam logic [11:0] OP_AID = 12'h002;
  localparam logic [11:0] OP_REG_WRITE = 12'h003;
  localparam logic [11:0] OP_REG_EXPECT = 12'h004;
  localparam logic [11:0] OP_IDLE = 12'h005;
  localparam logic [11:0] OP_DRAIN = 12'h006;
  localparam logic [11:0] OP_EXPECT = 12'h007;
  localparam logic [11:0] OP_EXPECT_BEAT1 = 12'h008;
  localparam logic [11:0] OP_COMPUTE_RESET = 12'h009;
  localparam logic [11:0] OP_CFG_RESET = 12'h00A;
  localparam logic [11:0] OP_DISCARD = 12'h00B;
  localparam logic [11:0] OP_READY_MODE = 12'h00C;
  localparam logic [11:0] OP_EPOCH_MARK = 12'h00D;
  localparam logic [11:0] OP_BIST = 12'h00E;
  localparam logic [11:0] OP_BIST_MODE = 12'h00F;
  localparam logic [11:0] OP_MEAS_GAP = 12'h010;
  localparam logic [11:0] OP_BIST_PULSE = 12'h011;
  localparam logic [11:0] OP_MEAS_LATE = 12'h012;
  localparam logic [11:0] OP_AID_LATE = 12'h013;
  localparam logic [11:0] OP_EXPECT_AIDED = 12'h014;
  localparam logic [11:0] OP_EXPECT_RESULTS = 12'h015;

  localparam int CASE_WORDS = 65536;

  // timeouts in clk cycles, register port in cfg_clk cycles
  localparam int PORT_TIMEOUT = 100000;
  localparam int DRAIN_TIMEOUT = 200000;
  localparam int REG_TIMEOUT = 64;
  localparam longint RUN_LIMIT = 2000000;

  // stray results are looked for this long after the last expected one
  localparam int END_GUARD = 500;

  localparam int PRINTED_ERRORS = 30;
  localparam int ERROR_LIMIT = 200;

  localparam logic [31:0] ID_VALUE = 32'h5046_4201;

  // Register handshake in cfg_clk drive points after reg_req is raised. Ack
  // rises two edges after the edge that samples the request, and falls at the
  // edge after the one that samples it low.
  localparam int ACK_RISE_STEPS = 3;
  localparam int ACK_FALL_STEPS = 2;

  // After a register reset the request is held off by the reset synchronizer
  // (two edges), then accepted at the next edge, so ack cannot show earlier.
  localparam int ACK_AFTER_RESET_STEPS = 5;

  // Edges after rst_n rises that must not take a record. The reset
  // synchronizer takes two, and the third is the first that can set a ready flop.
  localparam int READY_HOLD_EDGES = 3;

  // Edges of bist_en high before the ready outputs and res_valid must be low.
  // Only the first edge that samples bist_en high may still take a transfer.
  localparam int BIST_READY_EDGES = 1;

  // Edges after bist_en falls that must not take a transfer. The logic is
  // released after a session of any length, and a waiting record is taken
  // at the seventh edge.
  localparam int BIST_RELEASE_EDGES = 6;

  // A record presented as bist_en falls must be taken within this many cycles
  localparam int BIST_RESUME_LIMIT = 16;

  // Samples of cfg_rst_n low before the compute side must stop taking
  // records. The interface gives no figure, so this allows the synchronizer
  // and a few registers.
  localparam int CFG_RESET_READY_SAMPLES = 8;

  localparam int BIST_READ_EDGES = 5;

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

  logic bist_en = 1'b0;
  logic [2:0] bist_sel = '0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [7:0] bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  logic [63:0] bist_dout;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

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
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(bist_dout),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real clk_period_ns = 6.788;
  real cfg_period_ns = 20.0;
  int unsigned seed = 1;
  string case_name = "workload";

  logic [139:0] case_words [CASE_WORDS];

  // bench state
  longint cycle = 0;
  int errors = 0;
  bit checking = 1'b0;
  bit finished = 1'b0;

  typedef struct packed {
    logic [127:0] beat0;
    logic [127:0] beat1;
  } result_t;

  result_t pool [$];
  bit discarding = 1'b0;
  int unsigned matched = 0;
  int unsigned discarded = 0;
  int unsigned meas_sent = 0;
  int unsigned results_taken = 0;

  int unsigned ready_percent = 100;
  int unsigned gap_percent = 100;
  logic [31:0] ready_random;
  logic [31:0] gap_random;

  // epoch windows
  bit window_armed = 1'b0;
  bit window_started = 1'b0;
  bit window_figures = 1'b0;
  longint window_start = 0;
  longint window_last_beat = 0;
  realtime window_start_time = 0;
  realtime window_end_time = 0;
  bit [127:0] window_channels = '0;
  longint window_model = 0;
  longint window_tolerance = 0;
  int unsigned window_count = 0;

  // the epoch whose window gives the run's figures
  bit figures_taken = 1'b0;
  longint figure_window = 0;
  int unsigned figure_channels = 0;
  realtime figure_start_time = 0;
  realtime figure_end_time = 0;

  // compute reset in the background
  bit reset_pending = 1'b0;

  // the record after BIST_MODE 0 is presented as bist_en falls
  bit bist_resume = 1'b0;

  // short BIST pulses in mid-traffic
  bit pulse_pending = 1'b0;
  logic [127:0] pulse_operand = '0;
  bit pulse_started = 1'b0;
  bit meas_after_pulse = 1'b0;
  bit aid_after_pulse = 1'b0;
  bit [127:0] late_aided = '0;
  bit resume_watch = 1'b0;
  int resume_edges = 0;

  // BIST read-back
  logic [63:0] bist_last_read = '0;

  // Reporting

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("results matched %0d, discarded %0d, measurements sent %0d, cycles %0d",
             matched, discarded, meas_sent, cycle);
    if (figures_taken) begin
      $display("FIGURE dump_to_result_cycles %0d", figure_window);
      $display("FIGURE channels_served %0d", figure_channels);
      $display("FIGURE epoch_start_ns %0d", longint'(figure_start_time));
      $display("FIGURE epoch_end_ns %0d", longint'(figure_end_time));
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;

    // the simulation stops at the end of this time step, so nothing else may print
    forever @(posedge clk);
  endtask

  task automatic error(input string message);
    if (finished)
      return;
    errors++;
    if (errors <= PRINTED_ERRORS)
      $display("ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    if (errors == PRINTED_ERRORS)
      $display("further errors are counted without a message");
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic fatal(input string message);
    error(message);
    finish_run();
  endtask

  // Random streams

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // cfg_clk starts at a phase of its own, taken from the seed
  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(1.3 + real'(seed % 17) * 0.71);
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  // cycle count and overall watchdog
  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      if (cycle >= RUN_LIMIT)
        fatal($sformatf("run limit of %0d cycles reached", RUN_LIMIT));
    end
  end

  // Inputs change a quarter period after the rising edge and are sampled
  // at the falling edge.
  task automatic clk_step();
    @(posedge clk);
    #(clk_period_ns / 4.0);
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(cfg_period_ns / 4.0);
  endtask

  // Result ready pattern

  initial begin
    forever begin
      clk_step();
      if (ready_percent >= 100) begin
        res_ready = 1'b1;
      end else begin
        ready_random = xorshift(ready_random);
        res_ready = (ready_random % 100) < ready_percent;
      end
    end
  end

  // Result pool

  function automatic int find_entry(input logic [6:0] channel);
    foreach (pool[index])
      if (pool[index].beat0[127:121] == channel)
        return index;
    return -1;
  endfunction

  task automatic result_arrived(input logic [127:0] beat0, input logic [127:0] beat1);
    logic [6:0] channel;
    int index;

    channel = beat0[127:121];
    if (discarding) begin
      discarded++;
      return;
    end

    index = find_entry(channel);
    if (index < 0) begin
      error($sformatf("unexpected result for channel %0d: %h %h", channel, beat0, beat1));
      return;
    end

    if (pool[index].beat0 !== beat0 || pool[index].beat1 !== beat1) begin
      error($sformatf("result mismatch, channel %0d", channel));
      if (errors <= PRINTED_ERRORS) begin
        $display("  beat 0 got %h expected %h", beat0, pool[index].beat0);
        $display("  beat 1 got %h expected %h", beat1, pool[index].beat1);
      end
    end else begin
      matched++;
    end
    pool.delete(index);
  endtask

  // Port monitor
  //
  // The falling edge shows each port as the next rising edge will take it:
  // inputs set after the last edge and outputs registered at it. Values with
  // the prefix last_ are those of the previous sample, the ones the last
  // edge took.

  bit last_rst_n = 1'b0;
  bit last_bist_en = 1'b0;
  int bist_edges = 0;
  bit last_meas_valid = 1'b0;
  bit last_meas_transfer = 1'b0;
  bit last_res_valid = 1'b0;
  bit last_res_ready = 1'b0;
  bit last_res_last = 1'b0;
  logic [127:0] last_res_data = '0;
  int edges_since_reset = 0;
  int edges_since_bist = BIST_RELEASE_EDGES;
  int cfg_reset_samples = 0;
  int outstanding = 0;
  bit beat_pending = 1'b0;
  logic [127:0] pending_beat0 = '0;

  task automatic sample_ports();
    bit meas_transfer;
    bit aid_transfer;
    bit res_transfer;
    bit held;

    meas_transfer = meas_valid && meas_ready;
    aid_transfer = aid_valid && aid_ready;
    res_transfer = res_valid && res_ready;
    if (finished)
      return;

    if (rst_n && !last_rst_n)
      edges_since_reset = 0;
    else if (rst_n && edges_since_reset < READY_HOLD_EDGES)
      edges_since_reset++;

    if (!bist_en && last_bist_en)
      edges_since_bist = 0;
    else if (!bist_en && edges_since_bist < BIST_RELEASE_EDGES)
      edges_since_bist++;

    if (!cfg_rst_n) begin
      if (cfg_reset_samples < CFG_RESET_READY_SAMPLES)
        cfg_reset_samples++;
    end else begin
      cfg_reset_samples = 0;
    end

    if (checking) begin

      // compute reset
      if (!rst_n) begin
        assert (!meas_ready && !aid_ready)
        else error("ready output high while rst_n is low");
        assert (!res_valid)
        else error("res_valid high while rst_n is low");
        assert (bist_dout == '0)
        else error("bist_dout not 0 while rst_n is low");
      end else if (edges_since_reset < READY_HOLD_EDGES) begin
        assert (!meas_ready && !aid_ready)
        else error($sformatf("ready output high at edge %0d after rst_n rose", edges_since_reset));
      end

      // register reset seen from the compute side
      if (cfg_reset_samples >= CFG_RESET_READY_SAMPLES) begin
        assert (!meas_ready && !aid_ready)
        else error("ready output high while cfg_rst_n is low");
      end

      // BIST mode
      if (bist_en && bist_edges >= BIST_READY_EDGES) begin
        assert (!meas_ready && !aid_ready)
        else error("ready output high while bist_en is high");
        assert (!res_valid)
        else error("res_valid high while bist_en is high");
      end
      if (!bist_en && edges_since_bist < BIST_RELEASE_EDGES) begin
        assert (!meas_ready && !aid_ready)
        else error($sformatf("ready output high at edge %0d after bist_en fell, before the logic is released",
                             edges_since_bist));
        assert (!res_valid)
        else error($sformatf("res_valid high at edge %0d after bist_en fell", edges_since_bist));
      end

      // measurement port
      if (last_meas_transfer) begin
        assert (!meas_ready)
        else error("meas_ready high in the cycle after a transfer");
      end

      // aiding waits for every measurement to leave
      if (last_meas_valid) begin
        assert (!aid_ready)
        else error("aid_ready high while a measurement waits at its port");
      end
      if (outstanding > 0) begin
        assert (!aid_ready)
        else error($sformatf("aid_ready high with %0d measurements queued or in flight", outstanding));
      end

      // result beats held until taken, or withdrawn after the first edge that samples bist_en high
      if (last_res_valid && !last_res_ready && rst_n && !last_bist_en) begin
        assert (res_valid)
        else error("res_valid fell before the beat was taken");
        assert (res_data == last_res_data && res_last == last_res_last)
        else error("res_data or res_last changed while the beat waited");
      end

    end

    // The first edge that samples bist_en high may still take a transfer,
    // which is lost. Until the release no transfer may be taken, and one that
    // the checks above reject is not counted, as the block drops it.
    held = last_bist_en || (!bist_en && edges_since_bist < BIST_RELEASE_EDGES);
    if (!rst_n || last_bist_en) begin
      outstanding = 0;
      beat_pending = 1'b0;
    end

    if (meas_transfer && !held) begin
      outstanding++;
      meas_sent++;
      if (window_armed && !window_started) begin
        window_started = 1'b1;
        window_start = cycle + 1;
        window_start_time = $realtime + clk_period_ns / 2.0;
      end
    end

    if (res_transfer && !held) begin
      if (!beat_pending) begin
        assert (!res_last)
        else error("res_last high on the first beat of a result");
        pending_beat0 = res_data;
        beat_pending = 1'b1;
      end else begin
        assert (res_last)
        else error("res_last low on the second beat of a result");
        beat_pending = 1'b0;
        results_taken++;
        if (outstanding > 0)
          outstanding--;
        if (window_started) begin
          window_last_beat = cycle + 1;
          window_end_time = $realtime + clk_period_ns / 2.0;
          window_channels[pending_beat0[127:121]] = 1'b1;
        end
        result_arrived(pending_beat0, res_data);
      end
    end

    // a transfer after the release is served
    if (meas_transfer)
      meas_after_pulse = pulse_started && !held;
    if (aid_transfer)
      aid_after_pulse = pulse_started && !held;
    if (pulse_pending && bist_en && !last_bist_en)
      pulse_started = 1'b1;

    // a record waiting as a pulse ends is taken at the first edge after the release
    if (resume_watch) begin
      if (meas_transfer || aid_transfer || (!meas_valid && !aid_valid)) begin
        resume_watch = 1'b0;
      end else begin
        resume_edges++;
        if (resume_edges > BIST_RELEASE_EDGES) begin
          error($sformatf("no transfer at edge m+%0d after a BIST pulse, with a record waiting", resume_edges));
          resume_watch = 1'b0;
        end
      end
    end
    if (pulse_pending && !bist_en && last_bist_en) begin
      resume_watch = 1'b1;
      resume_edges = 1;
    end

    last_rst_n = rst_n;
    last_bist_en = bist_en;
    if (!bist_en)
      bist_edges = 0;
    else if (bist_edges < BIST_READY_EDGES)
      bist_edges++;
    last_meas_valid = meas_valid;
    last_meas_transfer = meas_transfer;
    last_res_valid = res_valid;
    last_res_ready = res_ready;
    last_res_last = res_last;
    last_res_data = res_data;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      sample_ports();
    end
  end

  initial begin
    forever begin
      @(negedge cfg_clk);
      if (checking && !cfg_rst_n) begin
        assert (!reg_ack)
        else error("reg_ack high while cfg_rst_n is low");
      end
    end
  end

  // Measurement and aiding ports

  task automatic wait_gap();
    forever begin
      if (gap_percent >= 100)
        return;
      gap_random = xorshift(gap_random);
      if ((gap_random % 100) < gap_percent)
        return;
      clk_step();
    end
  endtask

  task automatic check_resume(input int waited, input string kind);
    if (!bist_resume)
      return;
    bist_resume = 1'b0;
    assert (waited <= BIST_RESUME_LIMIT)
    else error($sformatf("%s presented as bist_en fell was taken only after %0d cycles", kind, waited));
  endtask

  task automatic send_meas(input logic [126:0] record);
    int waited;

    meas_data = record;
    meas_valid = 1'b1;
    waited = 0;
    while (!meas_ready) begin
      clk_step();
      waited++;
      if (waited > PORT_TIMEOUT)
        fatal($sformatf("measurement for channel %0d not taken", record[126:120]));
    end
    check_resume(waited, "measurement");
    clk_step();
    meas_valid = 1'b0;
  endtask

  task automatic send_aid(input logic [63:0] record);
    int waited;

    aid_data = record;
    aid_valid = 1'b1;
    waited = 0;
    while (!aid_ready) begin
      clk_step();
      waited++;
      if (waited > PORT_TIMEOUT)
        fatal($sformatf("aiding for channel %0d not taken", record[63:57]));
    end
    check_resume(waited, "aiding record");
    clk_step();
    aid_valid = 1'b0;
  endtask

  // Register port

  // Starts at a cfg_clk drive point with the request already raised, and
  // returns at one with the handshake closed.
  task automatic reg_handshake(input logic [11:0] address, input int rise_steps, input bit exact,
                               output logic [31:0] data);
    int steps;

    steps = 0;
    while (!reg_ack) begin
      cfg_step();
      steps++;
      if (steps > REG_TIMEOUT)
        fatal($sformatf("no reg_ack for address %h", address));
    end
    if (exact) begin
      assert (steps == rise_steps)
      else error($sformatf("reg_ack rose %0d cfg_clk edges after the edge that took reg_req, expected %0d",
                           steps - 1, rise_steps - 1));
    end else begin
      assert (steps >= rise_steps)
      else error($sformatf("reg_ack rose %0d cfg_clk edges after cfg_rst_n rose, before the reset synchronizer let the request through",
                           steps - 1));
    end
    data = reg_rdata;

    reg_req = 1'b0;
    steps = 0;
    while (reg_ack) begin
      cfg_step();
      steps++;
      if (steps > REG_TIMEOUT)
        fatal($sformatf("reg_ack held for address %h", address));
    end
    assert (steps == ACK_FALL_STEPS)
    else error($sformatf("reg_ack fell %0d cfg_clk edges after the edge that took reg_req low, expected %0d",
                         steps - 1, ACK_FALL_STEPS - 1));
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    cfg_step();
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_handshake(address, ACK_RISE_STEPS, 1'b1, read_data);
    clk_step();
  endtask

  // Resets

  // The commands after a compute reset go on while it lasts, so a register
  // write can land inside it. A measurement or aiding record reached meanwhile
  // is presented in the cycle that rst_n rises, so the first edge with rst_n
  // high already sees it.
  task automatic release_compute_reset(input int unsigned cycles);
    repeat (cycles) clk_step();
    rst_n = 1'b1;
    reset_pending = 1'b0;
  endtask

  task automatic compute_reset(input int unsigned cycles);
    wait (!reset_pending);
    rst_n = 1'b0;
    reset_pending = 1'b1;
    fork
      release_compute_reset(cycles);
    join_none
  endtask

  task automatic cfg_reset(input int unsigned cycles);
    logic [31:0] id;

    cfg_step();
    cfg_rst_n = 1'b0;
    repeat (cycles) cfg_step();

    // access in the first cfg_clk cycle after the reset ends
    cfg_rst_n = 1'b1;
    reg_we = 1'b0;
    reg_addr = 12'h000;
    reg_wdata = '0;
    reg_req = 1'b1;
    reg_handshake(12'h000, ACK_AFTER_RESET_STEPS, 1'b0, id);
    assert (id == ID_VALUE)
    else error($sformatf("ID read %h after the register reset, expected %h", id, ID_VALUE));
    clk_step();
  endtask

  // BIST

  task automatic bist_access(input logic [75:0] operand);
    logic [63:0] mask;
    logic [63:0] expected;
    bit write;

    write = operand[11];
    mask = (operand[2:0] >= 3'd3) ? 64'h0000_FFFF_FFFF_FFFF : '1;
    expected = operand[75:12] & mask;

    if (!bist_en)
      error("BIST access while bist_en is low");
    bist_sel = operand[2:0];
    bist_addr = operand[10:3];
    bist_din = operand[75:12];
    bist_bm = '1;
    bist_wen = write;
    bist_ren = !write;
    bist_men = 1'b1;
    clk_step();
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    if (write)
      return;

    // old data until the read's latency has passed
    repeat (BIST_READ_EDGES - 1) clk_step();
    if ((bist_last_read & mask) != expected) begin
      assert ((bist_dout & mask) == (bist_last_read & mask))
      else error($sformatf("BIST read of macro %0d word %0d arrived early", operand[2:0], operand[10:3]));
    end
    clk_step();
    assert ((bist_dout & mask) == expected)
    else error($sformatf("BIST read of macro %0d word %0d gave %h, expected %h",
                         operand[2:0], operand[10:3], bist_dout & mask, expected));
    bist_last_read = bist_dout;
  endtask

  task automatic bist_mode(input bit enable, input bit resume);
    bist_en = enable;
    if (!enable && resume) begin
      bist_resume = 1'b1;
      return;
    end
    repeat (8) clk_step();
    if (enable) begin
      assert (bist_dout == '0)
      else error("bist_dout not 0 before the first BIST read");
      bist_last_read = '0;
    end
  endtask

  // Raises bist_en for a few cycles while the commands after this one go
  // on. The first register access after the pulse reads back a register,
  // and when asked for, a write of the value it holds is taken by the
  // cfg_clk edge inside the pulse.
  task automatic bist_pulse();
    logic [127:0] operand;
    logic [31:0] read_data;
    realtime requested;
    bit during;

    operand = pulse_operand;
    during = operand[11];
    repeat (operand[7:0]) clk_step();

    if (during) begin
      cfg_step();
      reg_we = 1'b1;
      reg_addr = operand[23:12];
      reg_wdata = operand[63:32];
      reg_req = 1'b1;
      requested = $realtime;
      clk_step();
      while ($realtime + clk_period_ns < requested + 0.75 * cfg_period_ns)
        clk_step();
    end

    bist_en = 1'b1;
    fork
      begin
        repeat (operand[10:8]) clk_step();
        bist_en = 1'b0;
        if (operand[24])
          discarding = 1'b0;
      end
      begin
        if (during)
          reg_handshake(operand[23:12], ACK_RISE_STEPS, 1'b1, read_data);
      end
    join

    cfg_step();
    reg_we = 1'b0;
    reg_addr = operand[23:12];
    reg_wdata = '0;
    reg_req = 1'b1;
    reg_handshake(operand[23:12], ACK_RISE_STEPS, 1'b1, read_data);
    assert (read_data == operand[63:32])
    else error($sformatf("register %h read %h after a BIST pulse, expected %h", operand[23:12], read_data, operand[63:32]));
    pulse_pending = 1'b0;
  endtask

  // Waits

  task automatic drain(input string reason);
    int waited;

    waited = 0;
    while (pool.size() > 0) begin
      clk_step();
      waited++;
      if (waited > DRAIN_TIMEOUT)
        fatal($sformatf("%s: %0d expected results missing after %0d cycles, first channel %0d",
                        reason, pool.size(), DRAIN_TIMEOUT, pool[0].beat0[127:121]));
    end
  endtask

  task automatic end_case();
    wait (!reset_pending);
    wait (!pulse_pending);
    drain("end of case");
    repeat (END_GUARD) clk_step();
    if (beat_pending)
      error("a result stopped after its first beat");
    if (window_armed)
      error("the measured epoch was never closed");
    finish_run();
  endtask

  // Epoch windows

  task automatic open_window(input bit figures, input logic [31:0] model, input logic [31:0] tolerance);
    window_armed = 1'b1;
    window_started = 1'b0;
    window_figures = figures;
    window_channels = '0;
    window_model = longint'(model);
    window_tolerance = longint'(tolerance);
  endtask

  // The schedule model gives the window of the same traffic, and the RTL
  // must come within the tolerance above it. A slower sequencer or result
  // port fails here long before it reaches the specification's limit.
  task automatic close_window();
    longint measured;

    drain("end of the measured epoch");
    window_armed = 1'b0;
    window_count++;
    if (!window_started) begin
      error($sformatf("measured epoch %0d took no record", window_count));
      return;
    end
    measured = window_last_beat - window_start;
    $display("epoch window %0d: %0d cycles, %0d channels, schedule model %0d, tolerance %0d",
             window_count, measured, $countones(window_channels), window_model, window_tolerance);
    if (window_model == 0)
      error($sformatf("measured epoch %0d has no figure of the schedule model", window_count));
    assert (measured <= window_model + window_tolerance)
    else error($sformatf("epoch window %0d of %0d cycles exceeds the schedule model's %0d by more than %0d",
                         window_count, measured, window_model, window_tolerance));
    if (window_figures) begin
      figures_taken = 1'b1;
      figure_window = measured;
      figure_channels = $countones(window_channels);
      figure_start_time = window_start_time;
      figure_end_time = window_end_time;
    end
  endtask

  // Command interpreter

  // Opcode of the next command that takes time
  function automatic logic [11:0] next_timed(input int pc);
    for (int index = pc + 1; index < CASE_WORDS; index++) begin
      if (!(case_words[index][139:128] inside {OP_EXPECT, OP_EXPECT_BEAT1, OP_DISCARD, OP_READY_MODE, OP_MEAS_GAP}))
        return case_words[index][139:128];
    end
    return OP_END;
  endfunction

  initial begin
    int handle;
    int pc;
    logic [11:0] opcode;
    logic [127:0] operand;
    logic [31:0] read_data;
    string path;
    string folder = "tests/cases";

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", folder));
    ready_random = 32'h9E37_79B9 ^ seed;
    gap_random = 32'h85EB_CA6B ^ (seed * 32'd2654435761);
    if (ready_random == 0)
      ready_random = 1;
    if (gap_random == 0)
      gap_random = 1;

    foreach (case_words[index])
      case_words[index] = '0;
    $display("case %s, seed %0d, clk period %0.3f ns", case_name, seed, clk_period_ns);
    path = {folder, "/", case_name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0)
      fatal({"cannot open ", path});
    $fclose(handle);
    $readmemh(path, case_words);

    // both resets at the start, released apart
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    checking = 1'b1;
    repeat (4) cfg_step();
    cfg_rst_n = 1'b1;
    repeat (24) clk_step();
    rst_n = 1'b1;
    clk_step();

    pc = 0;
    forever begin
      opcode = case_words[pc][139:128];
      operand = case_words[pc][127:0];
      case (opcode)
        OP_END: end_case();
        OP_MEAS: begin
          if (reset_pending)
            wait (!reset_pending);
          else if (!bist_resume)
            wait_gap();
          send_meas(operand[126:0]);
        end
        OP_AID: begin
          wait (!reset_pending);
          send_aid(operand[63:0]);
        end
        OP_REG_WRITE: begin
          wait (!pulse_pending);
          reg_access(1'b1, operand[43:32], operand[31:0], read_data);
        end
        OP_REG_EXPECT: begin
          wait (!pulse_pending);
          reg_access(1'b0, operand[43:32], '0, read_data);
          assert (read_data == operand[31:0])
          else error($sformatf("register %h read %h, expected %h", operand[43:32], read_data, operand[31:0]));
        end
        OP_IDLE: repeat (operand[31:0]) clk_step();
        OP_DRAIN: drain("drain");
        OP_EXPECT: begin
          if (case_words[pc + 1][139:128] != OP_EXPECT_BEAT1)
            fatal($sformatf("case word %0d: expected result without its second beat", pc));
          pool.push_back('{beat0: operand, beat1: case_words[pc + 1][127:0]});
          pc++;
        end
        OP_COMPUTE_RESET: compute_reset(operand[31:0]);
        OP_CFG_RESET: begin
          wait (!pulse_pending);
          cfg_reset(operand[31:0]);
        end
        OP_DISCARD: begin
          discarding = operand[0];
          if (discarding)
            pool.delete();
        end
        OP_READY_MODE: ready_percent = int'(operand[7:0]);
        OP_EPOCH_MARK: begin
          if (operand[0])
            open_window(operand[1], operand[63:32], operand[95:64]);
          else
            close_window();
        end
        OP_BIST: bist_access(operand[75:0]);
        OP_BIST_MODE: begin
          wait (!pulse_pending);
          bist_mode(operand[0], next_timed(pc) inside {OP_MEAS, OP_AID});
        end
        OP_MEAS_GAP: gap_percent = int'(operand[7:0]);
        OP_BIST_PULSE: begin
          wait (!pulse_pending);
          pulse_pending = 1'b1;
          pulse_started = 1'b0;
          late_aided = '0;
          pulse_operand = operand;
          fork
            bist_pulse();
          join_none
        end

        // a record offered around a pulse, with its result if it is served
        OP_MEAS_LATE: begin
          if (case_words[pc + 1][139:128] != OP_EXPECT || case_words[pc + 2][139:128] != OP_EXPECT_BEAT1)
            fatal($sformatf("case word %0d: late measurement without its result", pc));
          send_meas(operand[126:0]);
          if (meas_after_pulse)
            pool.push_back('{beat0: case_words[pc + 1][127:0], beat1: case_words[pc + 2][127:0]});
          pc += 2;
        end
        OP_AID_LATE: begin
          send_aid(operand[63:0]);
          late_aided[operand[63:57]] = aid_after_pulse;
        end

        // results with and without the channel's late aiding record
        OP_EXPECT_AIDED: begin
          if (case_words[pc + 1][139:128] != OP_EXPECT_BEAT1 || case_words[pc + 2][139:128] != OP_EXPECT ||
              case_words[pc + 3][139:128] != OP_EXPECT_BEAT1)
            fatal($sformatf("case word %0d: aided result without its other outcome", pc));
          if (late_aided[operand[127:121]])
            pool.push_back('{beat0: operand, beat1: case_words[pc + 1][127:0]});
          else
            pool.push_back('{beat0: case_words[pc + 2][127:0], beat1: case_words[pc + 3][127:0]});
          pc += 3;
        end

        // the status counter against the results whose second beat was taken
        OP_EXPECT_RESULTS: begin
          wait (!pulse_pending);
          reg_access(1'b0, operand[43:32], '0, read_data);
          assert (read_data == results_taken)
          else error($sformatf("register %h read %0d, but %0d results were taken", operand[43:32], read_data, results_taken));
        end
        default: fatal($sformatf("case word %0d: unknown opcode %h", pc, opcode));
      endcase
      pc++;
      if (pc >= CASE_WORDS)
        fatal("case ran past its last word without END");
    end
  end

endmodule
