// Shared types and constants of the PFB
package pfb_pkg;

  // operand selects
  localparam logic [1:0] A_X = 2'd0;
  localparam logic [1:0] A_Y = 2'd1;
  localparam logic [1:0] A_BANK = 2'd2;
  localparam logic [1:0] A_ONE = 2'd3;

  localparam logic [1:0] B_Y = 2'd0;
  localparam logic [1:0] B_BCAST = 2'd1;
  localparam logic [1:0] B_NU = 2'd2;
  localparam logic [1:0] B_INVS = 2'd3;

  localparam logic [2:0] C_ZERO = 3'd0;
  localparam logic [2:0] C_X = 3'd1;
  localparam logic [2:0] C_Y = 3'd2;
  localparam logic [2:0] C_BANK = 3'd3;
  localparam logic [2:0] C_R = 3'd4;

  // bank write actions
  localparam logic [1:0] BW_NONE = 2'd0;
  localparam logic [1:0] BW_LATCH_LO = 2'd1;
  localparam logic [1:0] BW_WRITE = 2'd2;
  localparam logic [1:0] BW_WRITE_ZERO_HI = 2'd3;

  // broadcast codes
  localparam logic [3:0] BC_ONE = 4'd0;
  localparam logic [3:0] BC_MINUS_ONE = 4'd1;
  localparam logic [3:0] BC_HALF = 4'd2;
  localparam logic [3:0] BC_QUARTER = 4'd3;
  localparam logic [3:0] BC_KAPPA = 4'd4;
  localparam logic [3:0] BC_KAPPA_HALF = 4'd5;
  localparam logic [3:0] BC_KAPPA_QUARTER = 4'd6;
  localparam logic [3:0] BC_KAPPA_SQ = 4'd7;
  localparam logic [3:0] BC_KAPPA_SQ_HALF = 4'd8;
  localparam logic [3:0] BC_KAPPA_SQ_QUARTER = 4'd9;
  localparam logic [3:0] BC_Q_AMP = 4'd10;
  localparam logic [3:0] BC_Q_TAU = 4'd11;
  localparam logic [3:0] BC_Q_PHI = 4'd12;
  localparam logic [3:0] BC_Q_FRQ = 4'd13;
  localparam logic [3:0] BC_Q_RATE = 4'd14;
  localparam logic [3:0] BC_ZERO = 4'd15;

  // slice word map
  localparam int SLICE_WORDS = 31;
  localparam logic [4:0] W_X = 5'd0;
  localparam logic [4:0] W_D = 5'd5;
  localparam logic [4:0] W_PH = 5'd10;
  localparam logic [4:0] W_U_PHI = 5'd10;
  localparam logic [4:0] W_U_FRQ = 5'd11;
  localparam logic [4:0] W_K = 5'd15;
  localparam logic [4:0] W_H = 5'd20;
  localparam logic [4:0] W_HPRED = 5'd24;
  localparam logic [4:0] W_Z = 5'd25;
  localparam logic [4:0] W_VAR = 5'd25;

  // Q2.21 constants
  localparam logic signed [23:0] ONE = 24'sd2097152;

  // One lane operation. The sequencer adds the context bit beside it.
  typedef struct packed {
    logic       first;
    logic       last;
    logic [1:0] a;
    logic [1:0] b;
    logic [2:0] c;
    logic       neg;
    logic [4:0] xa;
    logic [4:0] ya;
    logic       bank_read;
    logic [2:0] word;
    logic       half;
    logic [3:0] bc;
    logic       wslice;
    logic [4:0] wa;
    logic       wnu;
    logic       ws;
    logic [1:0] wbank;
    logic       scaled;
    logic       lin;
  } lane_op_t;

  // Lane pipeline, counted from the cycle in which an operation sits in the
  // lane's input register (stage I, cycle t):
  //   the bank read of an operation with bank_read is presented to the macro
  //   in cycle t - 2, so its request reaches the lane RD_LEAD cycles before
  //   the operation does;
  //   the result is in the lane's result register in cycle t + WB_DELAY and
  //   is written to the slice at the end of that cycle;
  //   a bank write is presented to the macro in cycle t + BANK_WRITE_DELAY.
  localparam int RD_LEAD = 2;
  localparam int WB_DELAY = 5;
  localparam int BANK_WRITE_DELAY = 6;

  // Configuration as copied into the compute domain (register map in doc/interface.rst)
  typedef struct packed {
    logic [23:0] x0_amp;
    logic [4:0][23:0] p0;      // amp, tau, phi, frq, rate at indices 0 to 4
    logic [4:0][23:0] q;
    logic [23:0] kappa;
    logic [3:0] meas_shift;
    logic [2:0] cn0_shift;
  } pfb_cfg_t;

  // Status counters, compute domain to the register file
  typedef struct packed {
    logic [31:0] meas_dropped;
    logic [31:0] aid_dropped;
    logic [31:0] unaided;
    logic [31:0] recip_clamped;
    logic [31:0] saturated;
    logic [31:0] results;
    logic [31:0] cfg_landed;
  } pfb_status_t;

endpackage
