// Register file on cfg_clk.
//
// A request sampled at one edge is performed at the next, and reg_ack rises at
// the edge after that. It falls one edge after reg_req is sampled low. Every
// writable register has a clock gate of its own, opened by its write, and the
// status counters are read as the crossing last delivered them.
module pfb_regfile
  import pfb_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic scan_en,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output pfb_cfg_t cfg_set,
  input  pfb_status_t status
);

  // ID: the block's name "PFB", then the version byte from the
  // metal-programmable revision field
  localparam logic [23:0] BLOCK_NAME = 24'h504642;
  localparam logic [7:0] REVISION = 8'h01;
  localparam int SERVED = (32 * LANES < 128) ? 32 * LANES : 128;
  localparam logic [31:0] BUILD = {16'd0, 8'(SERVED), 4'd0, 4'(LANES)};

  // Word addresses
  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_BUILD = 10'h001;
  localparam logic [9:0] A_X0_AMP = 10'h004;
  localparam logic [9:0] A_P0 = 10'h005;
  localparam logic [9:0] A_Q = 10'h00A;
  localparam logic [9:0] A_KAPPA = 10'h00F;
  localparam logic [9:0] A_MEAS_SHIFT = 10'h010;
  localparam logic [9:0] A_CN0_SHIFT = 10'h011;
  localparam logic [9:0] A_STATUS = 10'h040;

  // Handshake
  logic req_q;
  logic done;
  logic access;
  logic [9:0] word;

  assign access = req_q & ~done;
  assign word = reg_addr[11:2];

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_q <= 1'b0;
      done <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      req_q <= reg_req;
      done <= req_q;
      reg_ack <= done & req_q;
    end
  end

  // Writable registers. The gates also open during reset, so that the reset
  // values load in a simulator that applies the reset only at clock edges.
  logic write;
  logic in_reset;
  logic [23:0] field;

  assign write = access & reg_we;
  assign in_reset = ~cfg_rst_n;
  assign field = reg_wdata[23:0];

  logic [23:0] x0_amp;
  logic [4:0][23:0] p0;
  logic [4:0][23:0] q;
  logic [23:0] kappa;
  logic [3:0] meas_shift;
  logic [2:0] cn0_shift;
  logic x0_clk;

  pfb_clock_gate u_x0_gate (
    .clk(cfg_clk),
    .enable(in_reset | (write & (word == A_X0_AMP))),
    .scan_en(scan_en),
    .gclk(x0_clk)
  );

  always_ff @(posedge x0_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      x0_amp <= 24'h200000;
    end else begin
      x0_amp <= field;
    end
  end

  localparam logic [4:0][23:0] P0_RESET = {24'h008000, 24'h100000, 24'h200000, 24'h020000, 24'h040000};
  localparam logic [4:0][23:0] Q_RESET = {24'h000200, 24'h000800, 24'h001000, 24'h000100, 24'h000400};

  for (genvar i = 0; i < 5; i++) begin : g_state
    logic p0_clk;
    logic q_clk;
    logic [23:0] p0_value;
    logic [23:0] q_value;

    pfb_clock_gate u_p0_gate (
      .clk(cfg_clk),
      .enable(in_reset | (write & (word == A_P0 + 10'(i)))),
      .scan_en(scan_en),
      .gclk(p0_clk)
    );

    pfb_clock_gate u_q_gate (
      .clk(cfg_clk),
      .enable(in_reset | (write & (word == A_Q + 10'(i)))),
      .scan_en(scan_en),
      .gclk(q_clk)
    );

    always_ff @(posedge p0_clk or negedge cfg_rst_n) begin
      if (!cfg_rst_n) begin
        p0_value <= P0_RESET[i];
      end else begin
        p0_value <= field;
      end
    end

    always_ff @(posedge q_clk or negedge cfg_rst_n) begin
      if (!cfg_rst_n) begin
        q_value <= Q_RESET[i];
      end else begin
        q_value <= field;
      end
    end

    assign p0[i] = p0_value;
    assign q[i] = q_value;
  end

  logic kappa_clk;
  logic shift_clk;

  pfb_clock_gate u_kappa_gate (
    .clk(cfg_clk),
    .enable(in_reset | (write & (word == A_KAPPA))),
    .scan_en(scan_en),
    .gclk(kappa_clk)
  );

  pfb_clock_gate u_shift_gate (
    .clk(cfg_clk),
    .enable(in_reset | (write & ((word == A_MEAS_SHIFT) | (word == A_CN0_SHIFT)))),
    .scan_en(scan_en),
    .gclk(shift_clk)
  );

  always_ff @(posedge kappa_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      kappa <= 24'h000154;
    end else begin
      kappa <= field;
    end
  end

  always_ff @(posedge shift_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      meas_shift <= 4'd7;
      cn0_shift <= 3'd4;
    end else if (word == A_MEAS_SHIFT) begin
      meas_shift <= reg_wdata[3:0];
    end else begin
      cn0_shift <= reg_wdata[2:0];
    end
  end

  assign cfg_set = '{
    x0_amp: x0_amp,
    p0: p0,
    q: q,
    kappa: kappa,
    meas_shift: meas_shift,
    cn0_shift: cn0_shift
  };

  // Revision field, set in metal
  logic [7:0] revision;

  pfb_revision #(
    .VALUE(REVISION)
  ) u_revision (
    .rev(revision)
  );

  // Read data
  logic [31:0] read_value;
  logic [6:0][31:0] counters;

  assign counters = {status.cfg_landed, status.results, status.saturated, status.recip_clamped,
                     status.unaided, status.aid_dropped, status.meas_dropped};

  always_comb begin
    read_value = '0;
    if (word == A_ID) begin
      read_value = {BLOCK_NAME, revision};
    end
    if (word == A_BUILD) begin
      read_value = BUILD;
    end
    if (word == A_X0_AMP) begin
      read_value = {8'd0, x0_amp};
    end
    for (int i = 0; i < 5; i++) begin
      if (word == A_P0 + 10'(i)) begin
        read_value = {8'd0, p0[i]};
      end
      if (word == A_Q + 10'(i)) begin
        read_value = {8'd0, q[i]};
      end
    end
    if (word == A_KAPPA) begin
      read_value = {8'd0, kappa};
    end
    if (word == A_MEAS_SHIFT) begin
      read_value = {28'd0, meas_shift};
    end
    if (word == A_CN0_SHIFT) begin
      read_value = {29'd0, cn0_shift};
    end
    for (int i = 0; i < 7; i++) begin
      if (word == A_STATUS + 10'(i)) begin
        read_value = counters[i];
      end
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reg_rdata <= '0;
    end else if (access) begin
      reg_rdata <= read_value;
    end
  end

endmodule
