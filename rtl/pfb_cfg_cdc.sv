// Configuration crossing from cfg_clk into clk, and status counters back.
//
// The configuration side copies the register set into a hold register and
// raises a request, which stays up until the compute side, once quiet, has
// taken the set and acknowledged. Both sides return to idle before the next
// set. The status counters cross the other way in a loop of the same
// four-phase handshake, and every held word is read only behind a synchronizer.
module pfb_cfg_cdc
  import pfb_pkg::*;
(
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  pfb_cfg_t cfg_set,
  output pfb_status_t cfg_status,

  input  logic quiet,
  input  logic asleep,
  output logic pending,
  output pfb_cfg_t cfg,
  output logic cfg_landed,
  output logic landed_pulse,
  input  pfb_status_t status
);

  // Compute side out of reset, seen from the register side. The synchronizer
  // drops at once with the compute reset, and one more flop takes that edge
  // off the clock gates below. That flop is also low through a register
  // reset, so the held set cannot change then.
  logic compute_alive;
  logic compute_live;

  pfb_sync #(.WIDTH(1)) u_compute_reset_sync (
    .clk(cfg_clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(compute_alive)
  );

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      compute_live <= 1'b0;
    end else begin
      compute_live <= compute_alive;
    end
  end

  // Configuration, cfg side
  logic send_req;
  logic send_ack_sync;
  logic need_sync;
  logic resend;
  logic send;
  pfb_cfg_t sent;

  // The compute side asks for a set for as long as none has landed
  logic need;

  pfb_sync #(.WIDTH(1)) u_need_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(need),
    .q(need_sync)
  );

  logic send_ack;

  pfb_sync #(.WIDTH(1)) u_send_ack_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(send_ack),
    .q(send_ack_sync)
  );

  assign send = compute_live & ~send_req & ~send_ack_sync & (resend | need_sync | (cfg_set != sent));

  // While the compute side is in reset, no request stands and the whole set
  // is sent again once it is out, so writes made before or during that reset
  // land together as its first set.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      send_req <= 1'b0;
      resend <= 1'b1;
    end else if (!compute_live) begin
      send_req <= 1'b0;
      resend <= 1'b1;
    end else if (send) begin
      send_req <= 1'b1;
      resend <= 1'b0;
    end else if (send_ack_sync) begin
      send_req <= 1'b0;
    end
  end

  // Held set, loaded only when sent. It has no reset, because the compute
  // side may still load it in the clk edges before it sees a register reset.
  logic sent_clk;

  pfb_clock_gate u_sent_gate (
    .clk(cfg_clk),
    .enable(send),
    .scan_en(scan_en),
    .gclk(sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    sent <= cfg_set;
  end

  // Configuration, compute side
  logic send_req_sync;
  logic cfg_alive;
  logic applied;
  logic apply;

  pfb_sync #(.WIDTH(1)) u_send_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(send_req),
    .q(send_req_sync)
  );

  pfb_sync #(.WIDTH(1)) u_cfg_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_rst_n),
    .q(cfg_alive)
  );

  // A request raised before a short compute reset can still be up after its
  // release. The register side drops it for two cfg_clk cycles, so a request
  // is taken only once the synchronizer has shown it low since the reset.
  logic sampled_early;
  logic sampled;
  logic fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_early <= 1'b0;
      sampled <= 1'b0;
      fresh <= 1'b0;
    end else begin
      sampled_early <= 1'b1;
      sampled <= sampled_early;
      fresh <= fresh | (sampled & ~send_req_sync);
    end
  end

  // A set waiting here, or a landed set about to be dropped by a register
  // reset, wakes the compute side
  assign pending = (send_req_sync & fresh & ~applied & cfg_alive) | (cfg_landed & ~cfg_alive);
  assign apply = send_req_sync & fresh & ~applied & quiet & cfg_alive;
  assign need = ~cfg_landed;

  // Applied set
  logic cfg_clk_gated;

  pfb_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(apply),
    .scan_en(scan_en),
    .gclk(cfg_clk_gated)
  );

  always_ff @(posedge cfg_clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= '0;
    end else begin
      cfg <= sent;
    end
  end

  // The acknowledge follows the apply by a cycle, so need has fallen before
  // the configuration side can see the handshake end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied <= 1'b0;
      send_ack <= 1'b0;
      cfg_landed <= 1'b0;
      landed_pulse <= 1'b0;
    end else begin
      landed_pulse <= apply;
      if (!send_req_sync) begin
        applied <= 1'b0;
        send_ack <= 1'b0;
      end else begin
        applied <= applied | apply;
        send_ack <= applied;
      end
      if (!cfg_alive) begin
        cfg_landed <= 1'b0;
      end else if (apply) begin
        cfg_landed <= 1'b1;
      end
    end
  end

  // Status, compute side: sample the counters as the request rises
  logic status_req;
  logic status_ack_sync;
  pfb_status_t status_hold;

  logic status_sample;
  logic status_parked;

  // After its own reset the compute side starts no status round until it has
  // seen the register side take note of that reset: compute_live low, then
  // high again. Until then the held counters keep the word that the register
  // side may still be loading, and the register side's synchronizer sees the
  // request low before the first one after the reset. A reset can only close
  // the gate below, in a cycle in which the register side loads nothing.
  logic live_sync;
  logic live_low_seen;
  logic status_open;

  pfb_sync #(.WIDTH(1)) u_live_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(compute_live),
    .q(live_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_low_seen <= 1'b0;
      status_open <= 1'b0;
    end else begin
      live_low_seen <= live_low_seen | (sampled & ~live_sync);
      status_open <= status_open | (live_low_seen & live_sync);
    end
  end

  assign status_sample = status_open & ~status_req & ~status_ack_sync & ~status_parked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else if (status_sample) begin
      status_req <= 1'b1;
    end else if (status_req && status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

  // While the compute side sleeps its counters hold, so once a sample has
  // been taken asleep no further round starts until it wakes. A register
  // reset ends the pause, so that the cleared copy is refilled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_parked <= 1'b0;
    end else begin
      status_parked <= asleep & cfg_alive & (status_parked | status_sample);
    end
  end

  logic status_clk;

  pfb_clock_gate u_status_gate (
    .clk(clk),
    .enable(status_sample),
    .scan_en(scan_en),
    .gclk(status_clk)
  );

  // No reset: the register side may still load it in the cfg_clk edges
  // before it sees a compute reset
  always_ff @(posedge status_clk) begin
    status_hold <= status;
  end

  // Status, cfg side
  logic status_req_sync;
  logic status_ack;

  pfb_sync #(.WIDTH(1)) u_status_req_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(status_req),
    .q(status_req_sync)
  );

  pfb_sync #(.WIDTH(1)) u_status_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_ack),
    .q(status_ack_sync)
  );

  logic status_take;

  assign status_take = status_req_sync & ~status_ack;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      status_ack <= 1'b0;
    end else if (!compute_live) begin
      status_ack <= 1'b0;
    end else if (status_take) begin
      status_ack <= 1'b1;
    end else if (!status_req_sync && status_ack) begin
      status_ack <= 1'b0;
    end
  end

  // Status copy. The compute side's counters are cleared by its reset, but
  // its side of the handshake stops until the register side has seen that
  // reset, so the copy is cleared here while the compute side is in reset.
  logic copy_clk;

  pfb_clock_gate u_copy_gate (
    .clk(cfg_clk),
    .enable(~compute_live | status_take),
    .scan_en(scan_en),
    .gclk(copy_clk)
  );

  always_ff @(posedge copy_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_status <= '0;
    end else if (!compute_live) begin
      cfg_status <= '0;
    end else begin
      cfg_status <= status_hold;
    end
  end

endmodule
