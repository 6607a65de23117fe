// PFB top level: the channel prefilter and discriminator bank.
//
// The sequencer drives all lanes with one operation a cycle, registered once
// more at every pair of lanes so that each lane sees it with the same latency.
// The model unit, the reciprocal and the C/N0 estimator serve all lanes at
// once. BIST requests pass a register at the left edge and another at each
// macro, and the read data comes back through a select register and a
// register at the left edge, five cycles in all. Between epochs the clock of
// the intake, sequencer, common and lane stages stops, and only the resets,
// the idle control, the BIST entry, the configuration crossing and the two
// ready flops run.
module pfb
  import pfb_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,

  input  logic meas_valid,
  output logic meas_ready,
  input  logic [126:0] meas_data,

  input  logic aid_valid,
  output logic aid_ready,
  input  logic [63:0] aid_data,

  output logic res_valid,
  input  logic res_ready,
  output logic res_last,
  output logic [127:0] res_data,

  input  logic reg_req,
  input  logic reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic bist_en,
  input  logic [2:0] bist_sel,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [7:0] bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout,

  input  logic test_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  localparam int PAIRS = (LANES + 1) / 2;
  localparam int MACROS = 3 + LANES;

  // Resets
  logic compute_rst_n;
  logic register_rst_n;

  pfb_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(compute_rst_n)
  );

  pfb_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .rst_n_in(cfg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(register_rst_n)
  );

  // BIST entry register at the left edge
  logic bist_en_q;
  logic [2:0] bist_sel_q;
  logic bist_men_q;
  logic bist_wen_q;
  logic bist_ren_q;
  logic [7:0] bist_addr_q;
  logic [63:0] bist_din_q;
  logic [63:0] bist_bm_q;

  always_ff @(posedge clk or negedge compute_rst_n) begin
    if (!compute_rst_n) begin
      bist_en_q <= 1'b0;
      bist_sel_q <= '0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_sel_q <= bist_sel;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  // BIST data registers take an edge only around a session, from the port's
  // bist_en until the trail after it has run out, and in reset.
  logic bist_data_enable;
  logic bist_data_clk;

  pfb_clock_gate u_bist_gate (
    .clk(clk),
    .enable(bist_data_enable),
    .scan_en(scan_en),
    .gclk(bist_data_clk)
  );

  always_ff @(posedge bist_data_clk) begin
    bist_addr_q <= bist_addr;
    bist_din_q <= bist_din;
    bist_bm_q <= bist_bm;
  end

  // The macros' BIST enables stay low outside a session
  logic [MACROS-1:0] bist_macro_men;

  for (genvar m = 0; m < MACROS; m++) begin : g_bist_select
    assign bist_macro_men[m] = bist_men_q & bist_en_q & (bist_sel_q == 3'(m));
  end

  // Functional logic is held as after a compute reset while BIST runs and
  // for four cycles after, until the wrappers have left their guard cycle.
  // The lanes and the common units take this as a reset from a register, so
  // that no late result of theirs reaches the next slot. Scan bypasses the
  // register, so that the reset pin controls them.
  logic [2:0] bist_trail;
  logic bist_hold;
  logic units_run;
  logic units_rst_n;

  // The intake, the sequencer and the result port each get a registered copy
  // of the hold, set a cycle ahead from the next state of bist_en_q and
  // bist_trail, because the hold gates deep logic in all three and they lie
  // far from the BIST registers at the left edge. The holds act only from the
  // edge after bist_en is first sampled, so meas_ready, aid_ready and
  // res_valid also take bist_en straight from the port and are low from that
  // edge. That path crosses the die from the left edge within the input budget.
  logic intake_hold;
  logic sequencer_hold;
  logic result_hold;
  logic hold_next;

  assign hold_next = bist_en | bist_en_q | (bist_trail > 3'd1);

  always_ff @(posedge clk or negedge compute_rst_n) begin
    if (!compute_rst_n) begin
      bist_trail <= '0;
      units_run <= 1'b0;
      intake_hold <= 1'b0;
      sequencer_hold <= 1'b0;
      result_hold <= 1'b0;
    end else begin
      if (bist_en_q) begin
        bist_trail <= 3'd4;
      end else if (bist_trail != '0) begin
        bist_trail <= bist_trail - 3'd1;
      end
      units_run <= ~bist_hold;
      intake_hold <= hold_next;
      sequencer_hold <= hold_next;
      result_hold <= hold_next;
    end
  end

  assign bist_hold = bist_en_q | (bist_trail != '0);
  assign units_rst_n = compute_rst_n & (units_run | test_mode);
  assign bist_data_enable = bist_en | bist_hold | ~compute_rst_n;

  // Idle control and the stage clocks
  logic quiet;
  logic cfg_pending;
  logic asleep;
  logic intake_enable;
  logic sequencer_enable;
  logic common_enable;
  logic lane_enable;
  logic intake_clk;
  logic sequencer_clk;
  logic common_clk;
  logic lane_clk;

  pfb_wake u_wake (
    .clk(clk),
    .rst_n(compute_rst_n),
    .meas_valid(meas_valid),
    .aid_valid(aid_valid),
    .bist_en(bist_en),
    .quiet(quiet),
    .res_valid(res_valid),
    .bist_hold(bist_hold),
    .cfg_pending(cfg_pending),
    .intake_enable(intake_enable),
    .sequencer_enable(sequencer_enable),
    .common_enable(common_enable),
    .lane_enable(lane_enable),
    .asleep(asleep)
  );

  pfb_clock_gate u_intake_gate (
    .clk(clk),
    .enable(intake_enable),
    .scan_en(scan_en),
    .gclk(intake_clk)
  );

  pfb_clock_gate u_sequencer_gate (
    .clk(clk),
    .enable(sequencer_enable),
    .scan_en(scan_en),
    .gclk(sequencer_clk)
  );

  pfb_clock_gate u_common_gate (
    .clk(clk),
    .enable(common_enable),
    .scan_en(scan_en),
    .gclk(common_clk)
  );

  pfb_clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_enable),
    .scan_en(scan_en),
    .gclk(lane_clk)
  );

  // Register file and configuration crossing
  pfb_cfg_t cfg_set;
  pfb_cfg_t cfg;
  pfb_status_t cfg_status;
  pfb_status_t status;
  logic cfg_landed;
  logic landed_pulse;

  pfb_regfile #(.LANES(LANES)) u_regfile (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(register_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .cfg_set(cfg_set),
    .status(cfg_status)
  );

  pfb_cfg_cdc u_cfg_cdc (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(register_rst_n),
    .clk(clk),
    .rst_n(compute_rst_n),
    .scan_en(scan_en),
    .cfg_set(cfg_set),
    .cfg_status(cfg_status),
    .quiet(quiet),
    .asleep(asleep),
    .pending(cfg_pending),
    .cfg(cfg),
    .cfg_landed(cfg_landed),
    .landed_pulse(landed_pulse),
    .status(status)
  );

  // Status counters
  logic [31:0] meas_dropped;
  logic [31:0] aid_dropped;
  logic [31:0] unaided_count;
  logic [31:0] clamped_count;
  logic [31:0] saturated_count;
  logic [31:0] results_count;
  logic [31:0] landed_count;

  assign status = '{
    meas_dropped: meas_dropped,
    aid_dropped: aid_dropped,
    unaided: unaided_count,
    recip_clamped: clamped_count,
    saturated: saturated_count,
    results: results_count,
    cfg_landed: landed_count
  };

  // Intake and measurement buffer
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0][6:0] head_channel;
  logic [LANES-1:0][3:0] head_entry;
  logic [LANES-1:0] head_expired;
  logic [LANES-1:0] pop;
  logic [127:0] aid_flags;
  logic aid_clear;
  logic [6:0] aid_clear_channel;
  logic restart_valid;
  logic [6:0] restart_channel;
  logic seq_busy;
  logic intake_idle;
  logic buf_rd_valid;
  logic [7:0] buf_rd_addr;
  logic buf_men;
  logic buf_wen;
  logic buf_ren;
  logic [7:0] buf_addr;
  logic [63:0] buf_din;
  logic [63:0] buf_dout;

  pfb_intake #(.LANES(LANES)) u_intake (
    .clk(intake_clk),
    .ready_clk(clk),
    .rst_n(compute_rst_n),
    .scan_en(scan_en),
    .hold(intake_hold),
    .bist_en(bist_en),
    .cfg_landed(cfg_landed),
    .seq_busy(seq_busy),
    .meas_valid(meas_valid),
    .meas_ready(meas_ready),
    .meas_data(meas_data),
    .aid_valid(aid_valid),
    .aid_ready(aid_ready),
    .aid_data(aid_data),
    .head_valid(head_valid),
    .head_channel(head_channel),
    .head_entry(head_entry),
    .head_expired(head_expired),
    .pop(pop),
    .aid_flags(aid_flags),
    .aid_clear(aid_clear),
    .aid_clear_channel(aid_clear_channel),
    .restart_valid(restart_valid),
    .restart_channel(restart_channel),
    .seq_rd_valid(buf_rd_valid),
    .seq_rd_addr(buf_rd_addr),
    .buf_men(buf_men),
    .buf_wen(buf_wen),
    .buf_ren(buf_ren),
    .buf_addr(buf_addr),
    .buf_din(buf_din),
    .idle(intake_idle),
    .meas_dropped(meas_dropped),
    .aid_dropped(aid_dropped)
  );

  pfb_sram_256x64 u_meas_buf (
    .clk(intake_clk),
    .rst_n(compute_rst_n),
    .scan_en(scan_en),
    .men(buf_men),
    .wen(buf_wen),
    .ren(buf_ren),
    .addr(buf_addr),
    .din(buf_din),
    .bm('1),
    .dout(buf_dout),
    .bist_en(bist_en_q),
    .bist_men(bist_macro_men[0]),
    .bist_wen(bist_wen_q),
    .bist_ren(bist_ren_q),
    .bist_addr(bist_addr_q),
    .bist_din(bist_din_q),
    .bist_bm(bist_bm_q)
  );

  // Sequencer with the state and noise banks
  logic state_men;
  logic state_wen;
  logic state_ren;
  logic [7:0] state_addr;
  logic [63:0] state_din;
  logic [63:0] state_dout;
  logic noise_men;
  logic noise_wen;
  logic noise_ren;
  logic [7:0] noise_addr;
  logic [63:0] noise_din;
  logic [63:0] noise_dout;

  logic retire_valid;
  logic retire_ready;
  logic retire_ctx;
  logic [LANES-1:0] retire_mask;
  logic [LANES-1:0][6:0] retire_channel;
  logic [LANES-1:0] retire_unaided;
  logic state_free;
  logic slice_free;
  logic result_busy;
  logic [LANES-1:0] result_lanes;
  logic [LANES-1:0][6:0] result_channel;
  logic result_sent;
  logic state_wr_valid;
  logic [7:0] state_wr_addr;
  logic [63:0] state_wr_data;
  logic state_wr_ready;

  logic seq_op_valid;
  logic seq_op_ctx;
  lane_op_t seq_op;
  logic signed [23:0] seq_bcast;
  logic seq_rd_valid;
  logic seq_rd_ctx;
  logic [2:0] seq_rd_word;
  logic [LANES-1:0] seq_rd_init;
  logic [LANES-1:0][1:0][4:0] ctx_slot;
  logic [LANES-1:0][1:0] ctx_mask;
  logic ld_valid;
  logic ld_ctx;
  logic [4:0] ld_addr;
  logic [LANES-1:0][23:0] ld_data;

  // Every lane writes back in the same cycle, so the common units and the
  // sequencer take the control of lane 0 and the data of all lanes.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0] wb_valid;
  logic [LANES-1:0] wb_ctx;
  logic [LANES-1:0] wb_lin;
  logic [LANES-1:0] wb_ws;
  logic [LANES-1:0][4:0] wb_wa;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][23:0] wb_data;
  logic [LANES-1:0] sat_pulse;

  logic req_valid;
  logic req_ctx;
  logic [2:0] req_k;
  logic req_ready;
  logic done_valid;
  logic done_ctx;
  logic row_valid;
  logic row_ctx;
  logic [4:0] row_addr;
  logic [LANES-1:0][23:0] row_data;

  logic invs_valid;
  logic invs_ctx;
  logic [LANES-1:0][23:0] invs_mant;
  logic [LANES-1:0][4:0] invs_pos;
  logic [LANES-1:0] clamped;

  logic job_valid;
  logic job_ctx;
  logic job_ready;
  logic [LANES-1:0] job_fresh;
  logic [LANES-1:0][119:0] job_sums;
  logic [LANES-1:0][63:0] job_noise;
  logic cn0_valid;
  logic cn0_ctx;
  logic [LANES-1:0][23:0] cn0_r;
  logic [LANES-1:0][7:0] cn0_code;
  logic [LANES-1:0][63:0] cn0_noise;

  pfb_sequencer #(.LANES(LANES)) u_sequencer (
    .clk(sequencer_clk),
    .rst_n(compute_rst_n),
    .scan_en(scan_en),
    .hold(sequencer_hold),
    .cfg(cfg),
    .landed_pulse(landed_pulse),
    .head_valid(head_valid),
    .head_channel(head_channel),
    .head_entry(head_entry),
    .head_expired(head_expired),
    .pop(pop),
    .aid_flags(aid_flags),
    .aid_clear(aid_clear),
    .aid_clear_channel(aid_clear_channel),
    .restart_valid(restart_valid),
    .restart_channel(restart_channel),
    .intake_idle(intake_idle),
    .busy(seq_busy),
    .quiet(quiet),
    .buf_rd_valid(buf_rd_valid),
    .buf_rd_addr(buf_rd_addr),
    .buf_dout(buf_dout),
    .state_men(state_men),
    .state_wen(state_wen),
    .state_ren(state_ren),
    .state_addr(state_addr),
    .state_din(state_din),
    .state_dout(state_dout),
    .noise_men(noise_men),
    .noise_wen(noise_wen),
    .noise_ren(noise_ren),
    .noise_addr(noise_addr),
    .noise_din(noise_din),
    .noise_dout(noise_dout),
    .retire_valid(retire_valid),
    .retire_ready(retire_ready),
    .retire_ctx(retire_ctx),
    .retire_mask(retire_mask),
    .retire_channel(retire_channel),
    .retire_unaided(retire_unaided),
    .state_free(state_free),
    .slice_free(slice_free),
    .result_busy(result_busy),
    .result_lanes(result_lanes),
    .result_channel(result_channel),
    .result_sent(result_sent),
    .state_wr_valid(state_wr_valid),
    .state_wr_addr(state_wr_addr),
    .state_wr_data(state_wr_data),
    .state_wr_ready(state_wr_ready),
    .op_valid(seq_op_valid),
    .op_ctx(seq_op_ctx),
    .op(seq_op),
    .bcast(seq_bcast),
    .rd_valid(seq_rd_valid),
    .rd_ctx(seq_rd_ctx),
    .rd_word(seq_rd_word),
    .rd_init(seq_rd_init),
    .ctx_slot(ctx_slot),
    .ctx_mask(ctx_mask),
    .ld_valid(ld_valid),
    .ld_ctx(ld_ctx),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .wb_valid(wb_valid[0]),
    .wb_ctx(wb_ctx[0]),
    .wb_lin(wb_lin[0]),
    .wb_wa(wb_wa[0]),
    .sat_pulse(sat_pulse),
    .req_valid(req_valid),
    .req_ctx(req_ctx),
    .req_k(req_k),
    .req_ready(req_ready),
    .done_valid(done_valid),
    .done_ctx(done_ctx),
    .invs_valid(invs_valid),
    .invs_ctx(invs_ctx),
    .clamped(clamped),
    .job_valid(job_valid),
    .job_ctx(job_ctx),
    .job_ready(job_ready),
    .job_fresh(job_fresh),
    .job_sums(job_sums),
    .job_noise(job_noise),
    .cn0_valid(cn0_valid),
    .cn0_ctx(cn0_ctx),
    .cn0_noise(cn0_noise),
    .unaided_count(unaided_count),
    .clamped_count(clamped_count),
    .saturated_count(saturated_count),
    .results_count(results_count),
    .landed_count(landed_count)
  );

  pfb_sram_256x64 u_state (
    .clk(sequencer_clk),
    .rst_n(compute_rst_n),
    .scan_en(scan_en),
    .men(state_men),
    .wen(state_wen),
    .ren(state_ren),
    .addr(state_addr),
    .din(state_din),
    .bm('1),
    .dout(state_dout),
    .bist_en(bist_en_q),
    .bist_men(bist_macro_men[1]),
    .bist_wen(bist_wen_q),
    .bist_ren(bist_ren_q),
    .bist_addr(bist_addr_q),
    .bist_din(bist_din_q),
    .bist_bm(bist_bm_q)
  );

  pfb_sram_256x64 u_noise (
    .clk(sequencer_clk),
    .rst_n(compute_rst_n),
    .scan_en(scan_en),
    .men(noise_men),
    .wen(noise_wen),
    .ren(noise_ren),
    .addr(noise_addr),
    .din(noise_din),
    .bm('1),
    .dout(noise_dout),
    .bist_en(bist_en_q),
    .bist_men(bist_macro_men[2]),
    .bist_wen(bist_wen_q),
    .bist_ren(bist_ren_q),
    .bist_addr(bist_addr_q),
    .bist_din(bist_din_q),
    .bist_bm(bist_bm_q)
  );

  // Lane-pair registers
  logic [PAIRS-1:0] pair_op_valid;
  logic [PAIRS-1:0] pair_op_ctx;
  lane_op_t [PAIRS-1:0] pair_op;
  logic [PAIRS-1:0][23:0] pair_bcast;
  logic [PAIRS-1:0] pair_rd_valid;
  logic [PAIRS-1:0] pair_rd_ctx;
  logic [PAIRS-1:0][2:0] pair_rd_word;
  logic [LANES-1:0] lane_rd_init;

  // The lanes read an operation and a read request only under their valid
  // bits, so the fields take an edge only when one is issued and otherwise
  // keep the last one issued.
  logic read_clk;

  pfb_clock_gate u_read_gate (
    .clk(common_clk),
    .enable(seq_rd_valid | ~units_rst_n),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic op_clk;

    pfb_clock_gate u_op_gate (
      .clk(common_clk),
      .enable(seq_op_valid | ~units_rst_n),
      .scan_en(scan_en),
      .gclk(op_clk)
    );

    always_ff @(posedge common_clk or negedge units_rst_n) begin
      if (!units_rst_n) begin
        pair_op_valid[p] <= 1'b0;
        pair_rd_valid[p] <= 1'b0;
      end else begin
        pair_op_valid[p] <= seq_op_valid;
        pair_rd_valid[p] <= seq_rd_valid;
      end
    end

    always_ff @(posedge op_clk or negedge units_rst_n) begin
      if (!units_rst_n) begin
        pair_op_ctx[p] <= 1'b0;
        pair_op[p] <= '0;
      end else begin
        pair_op_ctx[p] <= seq_op_ctx;
        pair_op[p] <= seq_op;
      end
    end

    always_ff @(posedge op_clk) begin
      pair_bcast[p] <= seq_bcast;
    end

    always_ff @(posedge read_clk or negedge units_rst_n) begin
      if (!units_rst_n) begin
        pair_rd_ctx[p] <= 1'b0;
        pair_rd_word[p] <= '0;
      end else begin
        pair_rd_ctx[p] <= seq_rd_ctx;
        pair_rd_word[p] <= seq_rd_word;
      end
    end
  end

  always_ff @(posedge read_clk or negedge units_rst_n) begin
    if (!units_rst_n) begin
      lane_rd_init <= '0;
    end else begin
      lane_rd_init <= seq_rd_init;
    end
  end

  // Lanes and covariance banks
  logic rdp_ctx;
  logic [4:0] rdp_addr;
  logic [LANES-1:0][23:0] rdp_data;
  logic [LANES-1:0][47:0] cov_dout;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic bank_men;
    logic bank_wen;
    logic bank_ren;
    logic [7:0] bank_addr;
    logic [47:0] bank_din;

    pfb_lane u_lane (
      .clk(lane_clk),
      .rst_n(units_rst_n),
      .scan_en(scan_en),
      .op_valid(pair_op_valid[l / 2]),
      .op_ctx(pair_op_ctx[l / 2]),
      .op(pair_op[l / 2]),
      .bcast(pair_bcast[l / 2]),
      .rd_valid(pair_rd_valid[l / 2]),
      .rd_ctx(pair_rd_ctx[l / 2]),
      .rd_word(pair_rd_word[l / 2]),
      .rd_init(lane_rd_init[l]),
      .ctx_slot(ctx_slot[l]),
      .ctx_mask(ctx_mask[l]),
      .p0(cfg.p0),
      .ld_valid(ld_valid),
      .ld_ctx(ld_ctx),
      .ld_addr(ld_addr),
      .ld_data(ld_data[l]),
      .row_valid(row_valid),
      .row_ctx(row_ctx),
      .row_addr(row_addr),
      .row_data(row_data[l]),
      .r_valid(cn0_valid),
      .r_ctx(cn0_ctx),
      .r_data(cn0_r[l]),
      .invs_valid(invs_valid),
      .invs_ctx(invs_ctx),
      .invs_mant(invs_mant[l]),
      .invs_pos(invs_pos[l]),
      .rdp_ctx(rdp_ctx),
      .rdp_addr(rdp_addr),
      .rdp_data(rdp_data[l]),
      .wb_valid(wb_valid[l]),
      .wb_ctx(wb_ctx[l]),
      .wb_data(wb_data[l]),
      .wb_lin(wb_lin[l]),
      .wb_ws(wb_ws[l]),
      .wb_wa(wb_wa[l]),
      .sat_pulse(sat_pulse[l]),
      .bank_men(bank_men),
      .bank_wen(bank_wen),
      .bank_ren(bank_ren),
      .bank_addr(bank_addr),
      .bank_din(bank_din),
      .bank_dout(cov_dout[l])
    );

    pfb_sram_256x48 u_cov (
      .clk(lane_clk),
      .rst_n(compute_rst_n),
      .scan_en(scan_en),
      .men(bank_men),
      .wen(bank_wen),
      .ren(bank_ren),
      .addr(bank_addr),
      .din(bank_din),
      .bm('1),
      .dout(cov_dout[l]),
      .bist_en(bist_en_q),
      .bist_men(bist_macro_men[3 + l]),
      .bist_wen(bist_wen_q),
      .bist_ren(bist_ren_q),
      .bist_addr(bist_addr_q),
      .bist_din(bist_din_q[47:0]),
      .bist_bm(bist_bm_q[47:0])
    );
  end

  // Model unit, reciprocal and C/N0 estimator
  pfb_model #(.LANES(LANES)) u_model (
    .clk(common_clk),
    .rst_n(units_rst_n),
    .scan_en(scan_en),
    .cap_valid(wb_valid[0] & wb_lin[0]),
    .cap_ctx(wb_ctx[0]),
    .cap_wa(wb_wa[0]),
    .cap_data(wb_data),
    .req_valid(req_valid),
    .req_ctx(req_ctx),
    .req_k(req_k),
    .req_ready(req_ready),
    .row_valid(row_valid),
    .row_ctx(row_ctx),
    .row_addr(row_addr),
    .row_data(row_data),
    .done_valid(done_valid),
    .done_ctx(done_ctx)
  );

  pfb_reciprocal #(.LANES(LANES)) u_reciprocal (
    .clk(common_clk),
    .rst_n(units_rst_n),
    .scan_en(scan_en),
    .s_valid(wb_valid[0] & wb_ws[0]),
    .s_ctx(wb_ctx[0]),
    .s_data(wb_data),
    .invs_valid(invs_valid),
    .invs_ctx(invs_ctx),
    .invs_mant(invs_mant),
    .invs_pos(invs_pos),
    .clamped(clamped)
  );

  pfb_cn0 #(.LANES(LANES)) u_cn0 (
    .clk(common_clk),
    .rst_n(units_rst_n),
    .scan_en(scan_en),
    .meas_shift(cfg.meas_shift),
    .cn0_shift(cfg.cn0_shift),
    .job_valid(job_valid),
    .job_ctx(job_ctx),
    .job_ready(job_ready),
    .job_fresh(job_fresh),
    .job_sums(job_sums),
    .job_noise(job_noise),
    .out_valid(cn0_valid),
    .out_ctx(cn0_ctx),
    .out_r(cn0_r),
    .out_cn0(cn0_code),
    .out_noise(cn0_noise)
  );

  // Result port
  pfb_result #(.LANES(LANES)) u_result (
    .clk(common_clk),
    .rst_n(compute_rst_n),
    .scan_en(scan_en),
    .hold(result_hold),
    .bist_en(bist_en),
    .retire_valid(retire_valid),
    .retire_ready(retire_ready),
    .retire_ctx(retire_ctx),
    .retire_mask(retire_mask),
    .retire_channel(retire_channel),
    .retire_unaided(retire_unaided),
    .state_free(state_free),
    .slice_free(slice_free),
    .busy(result_busy),
    .busy_lanes(result_lanes),
    .busy_channel(result_channel),
    .sent(result_sent),
    .cn0_valid(cn0_valid),
    .cn0_ctx(cn0_ctx),
    .cn0_code(cn0_code),
    .rdp_ctx(rdp_ctx),
    .rdp_addr(rdp_addr),
    .rdp_data(rdp_data),
    .state_wr_valid(state_wr_valid),
    .state_wr_addr(state_wr_addr),
    .state_wr_data(state_wr_data),
    .state_wr_ready(state_wr_ready),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_last(res_last),
    .res_data(res_data)
  );

  // BIST read data: select register, then the output register at the left
  // edge. The read tag follows the request to the wrapper's read register.
  logic [3:1] bist_read;
  logic [3:1][2:0] bist_read_sel;
  logic [63:0] bist_pick;
  logic [63:0] bist_select_q;

  always_ff @(posedge clk or negedge compute_rst_n) begin
    if (!compute_rst_n) begin
      bist_read <= '0;
      bist_read_sel <= '0;
    end else begin
      bist_read <= {bist_read[2:1], bist_en_q & bist_men_q & bist_ren_q};
      bist_read_sel <= {bist_read_sel[2:1], bist_sel_q};
    end
  end

  always_comb begin
    bist_pick = '0;
    case (bist_read_sel[3])
      3'd0: bist_pick = buf_dout;
      3'd1: bist_pick = state_dout;
      3'd2: bist_pick = noise_dout;
      default: begin
        for (int l = 0; l < LANES; l++) begin
          if (int'(bist_read_sel[3]) == 3 + l) begin
            bist_pick = {16'd0, cov_dout[l]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge bist_data_clk or negedge compute_rst_n) begin
    if (!compute_rst_n) begin
      bist_select_q <= '0;
      bist_dout <= '0;
    end else if (!bist_en_q) begin
      bist_select_q <= '0;
      bist_dout <= '0;
    end else begin
      if (bist_read[3]) begin
        bist_select_q <= bist_pick;
      end
      bist_dout <= bist_select_q;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
