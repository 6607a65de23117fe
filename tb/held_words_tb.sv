// Held words of the configuration crossing under either reset, swept over the
// reset's phase against the handshakes
//
// The crossing alone (pfb_cfg_cdc) runs its two handshakes continually: the
// register file's set changes before every try, the compute side is quiet
// three cycles in four, and a stand-in for the status counters counts every
// clk cycle and is cleared by the compute reset, so every sample of it holds a
// new word. Each try asserts one reset, a given time after a request has
// risen, and holds it for a number of edges of its own clock:
//
//  - a compute reset, DELAY after the status request rises: from its
//    assertion until the register side sees it (compute_live low before a
//    cfg_clk edge), the register side may still load the held counters, and
//    they must not change in that time if it does;
//  - a register reset, DELAY after the configuration request rises: from its
//    assertion until the compute side sees it (cfg_alive low before a clk
//    edge), the compute side may still load the held set, and it must not
//    change in that time if it does.
//
// Every load of a held word, in every try and between tries, must also find
// the word unchanged for at least one period of the loading clock. After each
// try both handshakes must run again: the set lands and equals the register
// file's, and the status copy is refilled with a sample taken after the reset.
`timescale 1ns/1ps

module held_words_tb;
  import pfb_pkg::*;

  localparam real CLK_PERIOD = 6.788;
  localparam real CFG_PERIOD = 20.0;

  // Tries of each reset, and the span of the reset's assertion after the
  // request's rise. A status round takes about 150 ns and a configuration
  // copy about 100 ns, so the spans cover a whole round at steps of 53 ps and
  // 40 ps, which no period of either clock divides.
  localparam int COMPUTE_TRIES = 3000;
  localparam real COMPUTE_SPAN = 160.0;
  localparam int REGISTER_TRIES = 2000;
  localparam real REGISTER_SPAN = 80.0;

  // Reset lengths in edges of the reset's own clock, cycled over the tries;
  // every seventh compute reset is long. A reset synchronizer releases its
  // reset at the second edge after the port rises at the earliest, so the
  // shortest reset ends at the second edge after its assertion.
  localparam int SHORTEST_EDGES = 2;
  localparam int COMPUTE_EDGES = 6;
  localparam int COMPUTE_LONG_EDGES = 40;
  localparam int REGISTER_EDGES = 3;

  // Edges of the loading clock within which the handshakes must run again
  localparam int RECOVER_CFG_EDGES = 60;
  localparam real TIME_LIMIT = 20.0e6;
  localparam int PRINTED_ERRORS = 30;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  pfb_cfg_t cfg_set = '0;
  pfb_status_t cfg_status;
  logic quiet = 1'b1;
  pfb_cfg_t cfg;
  logic pending;
  logic cfg_landed;
  logic landed_pulse;
  pfb_status_t status;

  logic [31:0] count;

  pfb_cfg_cdc dut (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cfg_set(cfg_set),
    .cfg_status(cfg_status),
    .quiet(quiet),
    .asleep(1'b0),
    .pending(pending),
    .cfg(cfg),
    .cfg_landed(cfg_landed),
    .landed_pulse(landed_pulse),
    .status(status)
  );

  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // Status counters' stand-in, cleared by the compute reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + 32'd1;
  end

  assign status = {7{count}};

  always @(posedge clk) begin
    quiet <= ($urandom % 4) != 0;
  end

  // Bench state
  int errors = 0;
  int tries = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= PRINTED_ERRORS)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == PRINTED_ERRORS)
      $display("further errors are counted without a message");
  endtask

  // Changes and loads of the held words. A load is read before the edge that
  // makes it, as the loading flops see it.
  realtime status_changed = 0.0;
  realtime sent_changed = 0.0;
  realtime status_least = 1.0e9;
  realtime sent_least = 1.0e9;
  int status_loads = 0;
  int sent_loads = 0;

  always @(dut.status_hold) status_changed = $realtime;
  always @(dut.sent) sent_changed = $realtime;

  // Windows in which the other side may still load a word after a reset
  bit status_window = 1'b0;
  bit sent_window = 1'b0;
  realtime window_start = 0.0;
  int window_loads = 0;
  int window_changed_loads = 0;
  int window_changes = 0;
  int windows = 0;

  always @(negedge rst_n) begin
    status_window = 1'b1;
    window_start = $realtime;
    windows++;
  end

  always @(negedge cfg_rst_n) begin
    sent_window = 1'b1;
    window_start = $realtime;
    windows++;
  end

  always @(dut.status_hold) begin
    if (status_window && $realtime >= window_start)
      window_changes++;
  end

  always @(dut.sent) begin
    if (sent_window && $realtime >= window_start)
      window_changes++;
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n && dut.compute_live && dut.status_take) begin
      status_loads++;
      if ($realtime - status_changed < status_least)
        status_least = $realtime - status_changed;
      if ($realtime - status_changed < CFG_PERIOD)
        error($sformatf("the register side loaded held counters that changed %0.3f ns before",
                        $realtime - status_changed));
      if (status_window) begin
        window_loads++;
        if (status_changed >= window_start) begin
          window_changed_loads++;
          error($sformatf("the register side loaded held counters that changed %0.3f ns after the compute reset's assertion and %0.3f ns before the load",
                          status_changed - window_start, $realtime - status_changed));
        end
      end
    end
    if (!dut.compute_live)
      status_window = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n && dut.apply) begin
      sent_loads++;
      if ($realtime - sent_changed < sent_least)
        sent_least = $realtime - sent_changed;
      if ($realtime - sent_changed < CLK_PERIOD)
        error($sformatf("the compute side loaded a held set that changed %0.3f ns before",
                        $realtime - sent_changed));
      if (sent_window) begin
        window_loads++;
        if (sent_changed >= window_start) begin
          window_changed_loads++;
          error($sformatf("the compute side loaded a held set that changed %0.3f ns after the register reset's assertion and %0.3f ns before the load",
                          sent_changed - window_start, $realtime - sent_changed));
        end
      end
    end
    if (!dut.cfg_alive)
      sent_window = 1'b0;
  end

  // Resets: asserted at any time, released just after an edge of their own
  // clock, as the block's reset synchronizers do
  task automatic compute_reset(input int edges);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic register_reset(input int edges);
    cfg_rst_n = 1'b0;
    repeat (edges) @(posedge cfg_clk);
    #0.1;
    cfg_rst_n = 1'b1;
  endtask

  // A new set in the register file, a quarter period after a cfg_clk edge
  task automatic new_set();
    @(posedge cfg_clk);
    #(CFG_PERIOD / 4.0);
    cfg_set.x0_amp = cfg_set.x0_amp + 24'd1;
    cfg_set.kappa = 24'($urandom);
  endtask

  // Both handshakes run again: the register file's set lands, and the status
  // copy holds a sample taken after the reset
  task automatic recover(input string point, input logic [31:0] prior);
    int edges;

    edges = 0;
    while (!(cfg_landed && cfg == cfg_set && cfg_status.cfg_landed != '0 &&
             cfg_status.cfg_landed != prior)) begin
      @(posedge cfg_clk);
      edges++;
      if (edges > RECOVER_CFG_EDGES) begin
        error($sformatf("%s: the handshakes did not run again (landed %0b, set %s, copy %h)", point,
                        cfg_landed, cfg == cfg_set ? "equal" : "differs", cfg_status.cfg_landed));
        return;
      end
    end
    if (cfg_status != {7{cfg_status.cfg_landed}})
      error($sformatf("%s: the status copy is not one sample: %h", point, cfg_status));
  endtask

  task automatic compute_try(input int k);
    realtime delay;
    int edges;
    logic [31:0] prior;
    string point;

    delay = COMPUTE_SPAN * k / COMPUTE_TRIES;
    edges = (k % 7 == 6) ? COMPUTE_LONG_EDGES : SHORTEST_EDGES + k % COMPUTE_EDGES;
    point = $sformatf("compute reset %0.3f ns after the status request, %0d edges", delay, edges);
    new_set();
    // the request's level is sampled at clk edges, so wait for the next rise
    @(negedge dut.status_req);
    @(posedge dut.status_req);
    #(delay);
    prior = cfg_status.cfg_landed;
    compute_reset(edges);
    recover(point, prior);
    tries++;
  endtask

  task automatic register_try(input int k);
    realtime delay;
    int edges;
    string point;

    delay = REGISTER_SPAN * k / REGISTER_TRIES;
    edges = SHORTEST_EDGES + k % REGISTER_EDGES;
    point = $sformatf("register reset %0.3f ns after the configuration request, %0d edges", delay, edges);
    new_set();
    @(posedge dut.send_req);
    #(delay);
    register_reset(edges);
    // the register file's stand-in keeps its set through the reset
    recover(point, 32'hffff_ffff);
    tries++;
  endtask

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "held_words_tb: FAIL, %0d tries done after %0.0f ns, a handshake stopped", tries, TIME_LIMIT);
  end

  initial begin
    // both resets at time 0, released apart
    #1;
    repeat (4) @(posedge cfg_clk);
    #0.1;
    cfg_rst_n = 1'b1;
    repeat (24) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    recover("first copy", '0);
    windows = 0;

    for (int k = 0; k < COMPUTE_TRIES; k++)
      compute_try(k);
    for (int k = 0; k < REGISTER_TRIES; k++)
      register_try(k);

    $display("held_words_tb: %0d resets; %0d loads of held words in a window after a reset before the loading side saw it, %0d of them of a word changed in that window; %0d changes in windows",
             windows, window_loads, window_changed_loads, window_changes);
    $display("held_words_tb: %0d loads of the held counters, unchanged for at least %0.3f ns; %0d loads of the held set, unchanged for at least %0.3f ns",
             status_loads, status_least, sent_loads, sent_least);
    if (errors == 0 && tries == COMPUTE_TRIES + REGISTER_TRIES) begin
      $display("held_words_tb: PASS %0d compute resets and %0d register resets", COMPUTE_TRIES, REGISTER_TRIES);
      $finish;
    end else begin
      $fatal(1, "held_words_tb: FAIL %0d errors in %0d tries", errors, tries);
    end
  end

endmodule
