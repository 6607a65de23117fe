// Channel sequencer of the PFB.
//
// Each lane holds two contexts, and a slot is one context index across all
// lanes. We fetch the next records of the lane queues, with their aiding,
// state and noise words, into a staging register while the slots run, and
// load them into a slot as soon as the result port has read its state words.
// The channel program then issues to every lane one whole block at a time,
// and at each block boundary the older slot whose next block may start goes.
module pfb_sequencer
  import pfb_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic hold,

  // the initial covariance and CN0_SHIFT go straight to the lanes and the
  // estimator
  /* verilator lint_off UNUSEDSIGNAL */
  input  pfb_cfg_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic landed_pulse,

  // lane queues and aiding table
  input  logic [LANES-1:0] head_valid,
  input  logic [LANES-1:0][6:0] head_channel,
  input  logic [LANES-1:0][3:0] head_entry,
  input  logic [LANES-1:0] head_expired,
  output logic [LANES-1:0] pop,
  input  logic [127:0] aid_flags,
  output logic aid_clear,
  output logic [6:0] aid_clear_channel,
  input  logic restart_valid,
  input  logic [6:0] restart_channel,
  input  logic intake_idle,
  output logic busy,
  output logic quiet,

  // buffer reads, through the intake's port; the channel bits of a record
  // word are not needed
  output logic buf_rd_valid,
  output logic [7:0] buf_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] buf_dout,
  /* verilator lint_on UNUSEDSIGNAL */

  // state and noise banks
  output logic state_men,
  output logic state_wen,
  output logic state_ren,
  output logic [7:0] state_addr,
  output logic [63:0] state_din,
  input  logic [63:0] state_dout,
  output logic noise_men,
  output logic noise_wen,
  output logic noise_ren,
  output logic [7:0] noise_addr,
  output logic [63:0] noise_din,
  input  logic [63:0] noise_dout,

  // result port
  output logic retire_valid,
  input  logic retire_ready,
  output logic retire_ctx,
  output logic [LANES-1:0] retire_mask,
  output logic [LANES-1:0][6:0] retire_channel,
  output logic [LANES-1:0] retire_unaided,
  input  logic state_free,
  input  logic slice_free,
  input  logic result_busy,
  input  logic [LANES-1:0] result_lanes,
  input  logic [LANES-1:0][6:0] result_channel,
  input  logic result_sent,
  input  logic state_wr_valid,
  input  logic [7:0] state_wr_addr,
  input  logic [63:0] state_wr_data,
  output logic state_wr_ready,

  // lanes, ahead of the lane-pair registers
  output logic op_valid,
  output logic op_ctx,
  output lane_op_t op,
  output logic signed [23:0] bcast,
  output logic rd_valid,
  output logic rd_ctx,
  output logic [2:0] rd_word,
  output logic [LANES-1:0] rd_init,
  output logic [LANES-1:0][1:0][4:0] ctx_slot,
  output logic [LANES-1:0][1:0] ctx_mask,
  output logic ld_valid,
  output logic ld_ctx,
  output logic [4:0] ld_addr,
  output logic [LANES-1:0][23:0] ld_data,
  input  logic wb_valid,
  input  logic wb_ctx,
  input  logic wb_lin,
  input  logic [4:0] wb_wa,
  input  logic [LANES-1:0] sat_pulse,

  // model unit
  output logic req_valid,
  output logic req_ctx,
  output logic [2:0] req_k,
  input  logic req_ready,
  input  logic done_valid,
  input  logic done_ctx,

  // reciprocal
  input  logic invs_valid,
  input  logic invs_ctx,
  input  logic [LANES-1:0] clamped,

  // C/N0 estimator
  output logic job_valid,
  output logic job_ctx,
  input  logic job_ready,
  output logic [LANES-1:0] job_fresh,
  output logic [LANES-1:0][119:0] job_sums,
  output logic [LANES-1:0][63:0] job_noise,
  input  logic cn0_valid,
  input  logic cn0_ctx,
  input  logic [LANES-1:0][63:0] cn0_noise,

  // status counters
  output logic [31:0] unaided_count,
  output logic [31:0] clamped_count,
  output logic [31:0] saturated_count,
  output logic [31:0] results_count,
  output logic [31:0] landed_count
);

  // Channel program

  localparam logic [1:0] SEG_XPRED = 2'd0;
  localparam logic [1:0] SEG_PPRED = 2'd1;
  localparam logic [1:0] SEG_UPDATE = 2'd2;
  localparam logic [1:0] SEG_XFINAL = 2'd3;

  localparam int XPRED_OPS = 9;
  localparam int PPRED_OPS = 67;
  localparam int UPDATE_OPS = 54;
  localparam int XFINAL_OPS = 5;
  localparam int UPDATES = 6;

  // block offsets within an update
  localparam int NU_AT = 20;
  localparam int S_AT = 25;
  localparam int K_AT = 29;
  localparam int P_AT = 34;
  localparam int D_AT = 49;

  localparam int AMP = 0;
  localparam int TAU = 1;
  localparam int PHI = 2;
  localparam int FRQ = 3;
  localparam int RATE = 4;

  // Transition matrix by rows: column and factor of each nonzero term, the
  // factors coded 0 for 1, 1 for 1/2, 2 for k and 3 for k/2
  localparam int F_TERMS [5] = '{1, 3, 3, 2, 1};
  localparam int F_COLUMN [5][3] = '{'{AMP, 0, 0}, '{TAU, FRQ, RATE}, '{PHI, FRQ, RATE}, '{FRQ, RATE, 0}, '{RATE, 0, 0}};
  localparam int F_FACTOR [5][3] = '{'{0, 0, 0}, '{0, 2, 3}, '{0, 0, 1}, '{0, 0, 0}, '{0, 0, 0}};

  localparam logic [3:0] PRODUCT_CODE [4][4] = '{
    '{BC_ONE, BC_HALF, BC_KAPPA, BC_KAPPA_HALF},
    '{BC_HALF, BC_QUARTER, BC_KAPPA_HALF, BC_KAPPA_QUARTER},
    '{BC_KAPPA, BC_KAPPA_HALF, BC_KAPPA_SQ, BC_KAPPA_SQ_HALF},
    '{BC_KAPPA_HALF, BC_KAPPA_QUARTER, BC_KAPPA_SQ_HALF, BC_KAPPA_SQ_QUARTER}
  };

  localparam logic [3:0] Q_CODE [5] = '{BC_Q_AMP, BC_Q_TAU, BC_Q_PHI, BC_Q_FRQ, BC_Q_RATE};

  // Tables are packed arrays so that every tool can build them as constants
  localparam int OP_BITS = $bits(lane_op_t);
  typedef logic [127:0][OP_BITS-1:0] ppred_table_t;
  typedef logic [63:0][OP_BITS-1:0] update_table_t;

  function automatic lane_op_t blank_op();
    lane_op_t result;
    result = '0;
    result.first = 1'b1;
    result.last = 1'b1;
    result.b = B_BCAST;
    result.bc = BC_ZERO;
    return result;
  endfunction

  // index of an upper-triangle covariance entry in row-major order
  function automatic int entry_of(int row, int column);
    int low;
    int high;
    low = (row < column) ? row : column;
    high = (row < column) ? column : row;
    return 5 * low - (low * (low - 1)) / 2 + high - low;
  endfunction

  function automatic logic [1:0] entry_write(int index);
    if (index % 2 == 1) begin
      return BW_WRITE;
    end
    return (index == 14) ? BW_WRITE_ZERO_HI : BW_LATCH_LO;
  endfunction

  function automatic lane_op_t xpred_op(logic [3:0] index);
    lane_op_t result;
    result = blank_op();
    result.a = A_Y;
    case (index)
      4'd0: begin
        result.last = 1'b0;
        result.c = C_X;
        result.xa = W_X + 5'(TAU);
        result.ya = W_X + 5'(FRQ);
        result.bc = BC_KAPPA;
      end
      4'd1: begin
        result.first = 1'b0;
        result.last = 1'b0;
        result.ya = W_X + 5'(RATE);
        result.bc = BC_KAPPA_HALF;
      end
      4'd2: begin
        result.first = 1'b0;
        result.ya = W_U_PHI;
        result.bc = BC_KAPPA;
        result.wslice = 1'b1;
        result.wa = W_X + 5'(TAU);
        result.lin = 1'b1;
      end
      4'd3: begin
        result.last = 1'b0;
        result.c = C_X;
        result.xa = W_X + 5'(PHI);
        result.ya = W_X + 5'(FRQ);
        result.bc = BC_ONE;
      end
      4'd4: begin
        result.first = 1'b0;
        result.last = 1'b0;
        result.ya = W_X + 5'(RATE);
        result.bc = BC_HALF;
      end
      4'd5: begin
        result.first = 1'b0;
        result.ya = W_U_PHI;
        result.bc = BC_ONE;
        result.wslice = 1'b1;
        result.wa = W_X + 5'(PHI);
        result.lin = 1'b1;
      end
      4'd6: begin
        result.last = 1'b0;
        result.c = C_X;
        result.xa = W_X + 5'(FRQ);
        result.ya = W_X + 5'(RATE);
        result.bc = BC_ONE;
      end
      4'd7: begin
        result.first = 1'b0;
        result.ya = W_U_FRQ;
        result.bc = BC_ONE;
        result.wslice = 1'b1;
        result.wa = W_X + 5'(FRQ);
        result.lin = 1'b1;
      end
      default: begin
        result.a = A_X;
        result.xa = W_X + 5'(AMP);
        result.bc = BC_ONE;
        result.wslice = 1'b1;
        result.wa = W_X + 5'(AMP);
        result.lin = 1'b1;
      end
    endcase
    return result;
  endfunction

  // P' = F P F' + Q in place, one sum for each upper-triangle entry. The
  // entry's own term P(i, j) comes last, so the last term reads the word that
  // the entry is written to. The diagonal term of F is the first of each row,
  // so counting the term pairs from 1 and wrapping puts P(i, j) last.
  function automatic ppred_table_t ppred_table();
    ppred_table_t table_out;
    lane_op_t term;
    int terms;
    logic [1:0] ti;
    logic [1:0] tj;
    int count;
    int loaded;
    int entry;
    int head;
    int word;
    for (int n = 0; n < 128; n++) begin
      table_out[n] = blank_op();
    end
    count = 0;
    loaded = -1;
    entry = 0;
    for (int i = 0; i < 5; i++) begin
      for (int j = i; j < 5; j++) begin
        head = count;
        terms = F_TERMS[i] * F_TERMS[j];
        for (int n = 1; n <= terms; n++) begin
          ti = 2'((n % terms) / F_TERMS[j]);
          tj = 2'((n % terms) % F_TERMS[j]);
          word = entry_of(F_COLUMN[i][ti], F_COLUMN[j][tj]) / 2;
          term = blank_op();
          term.first = 1'b0;
          term.last = 1'b0;
          term.a = A_BANK;
          term.bc = PRODUCT_CODE[F_FACTOR[i][ti]][F_FACTOR[j][tj]];
          term.word = 3'(word);
          term.half = 1'(entry_of(F_COLUMN[i][ti], F_COLUMN[j][tj]) % 2);
          if (loaded != word) begin
            term.bank_read = 1'b1;
            loaded = word;
          end
          table_out[count] = term;
          count++;
        end
        if (i == j) begin
          term = blank_op();
          term.first = 1'b0;
          term.last = 1'b0;
          term.a = A_ONE;
          term.bc = Q_CODE[i];
          table_out[count] = term;
          count++;
        end
        term = table_out[head];
        term.first = 1'b1;
        table_out[head] = term;
        term = table_out[count - 1];
        term.last = 1'b1;
        term.word = 3'(entry / 2);
        term.wbank = entry_write(entry);
        table_out[count - 1] = term;
        entry++;
      end
    end
    return table_out;
  endfunction

  // One scalar update, k = 0; the block of update k differs only in the
  // measurement word of nu and, for the last update, the variance writes.
  function automatic update_table_t update_table();
    update_table_t table_out;
    lane_op_t term;
    int count;
    int loaded;
    int entry;
    int word;
    for (int n = 0; n < 64; n++) begin
      table_out[n] = blank_op();
    end
    count = 0;

    // P H'
    loaded = -1;
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 4; j++) begin
        word = entry_of(i, j) / 2;
        term = blank_op();
        term.first = 1'(j == 0);
        term.last = 1'(j == 3);
        term.a = A_BANK;
        term.b = B_Y;
        term.ya = W_H + 5'(j);
        term.word = 3'(word);
        term.half = 1'(entry_of(i, j) % 2);
        if (loaded != word) begin
          term.bank_read = 1'b1;
          loaded = word;
        end
        if (j == 3) begin
          term.wslice = 1'b1;
          term.wa = W_PH + 5'(i);
        end
        table_out[count] = term;
        count++;
      end
    end

    // nu = z - h - H d
    term = blank_op();
    term.last = 1'b0;
    term.c = C_X;
    term.xa = W_Z;
    term.a = A_Y;
    term.ya = W_HPRED;
    term.bc = BC_MINUS_ONE;
    table_out[count] = term;
    count++;
    for (int j = 0; j < 4; j++) begin
      term = blank_op();
      term.first = 1'b0;
      term.last = 1'(j == 3);
      term.a = A_X;
      term.xa = W_D + 5'(j);
      term.b = B_Y;
      term.ya = W_H + 5'(j);
      term.neg = 1'b1;
      term.wnu = 1'(j == 3);
      table_out[count] = term;
      count++;
    end

    // S = H P H' + R
    for (int j = 0; j < 4; j++) begin
      term = blank_op();
      term.first = 1'(j == 0);
      term.last = 1'(j == 3);
      term.c = (j == 0) ? C_R : C_ZERO;
      term.a = A_X;
      term.xa = W_PH + 5'(j);
      term.b = B_Y;
      term.ya = W_H + 5'(j);
      term.ws = 1'(j == 3);
      table_out[count] = term;
      count++;
    end

    // K = P H' / S
    for (int i = 0; i < 5; i++) begin
      term = blank_op();
      term.a = A_X;
      term.xa = W_PH + 5'(i);
      term.b = B_INVS;
      term.scaled = 1'b1;
      term.wslice = 1'b1;
      term.wa = W_K + 5'(i);
      table_out[count] = term;
      count++;
    end

    // P = P - K (P H')'
    entry = 0;
    for (int i = 0; i < 5; i++) begin
      for (int j = i; j < 5; j++) begin
        term = blank_op();
        term.c = C_BANK;
        term.word = 3'(entry / 2);
        term.half = 1'(entry % 2);
        term.a = A_X;
        term.xa = W_K + 5'(i);
        term.b = B_Y;
        term.ya = W_PH + 5'(j);
        term.neg = 1'b1;
        term.bank_read = 1'(entry % 2 == 0);
        term.wbank = entry_write(entry);
        table_out[count] = term;
        count++;
        entry++;
      end
    end

    // d = d + K nu
    for (int i = 0; i < 5; i++) begin
      term = blank_op();
      term.c = C_X;
      term.xa = W_D + 5'(i);
      term.a = A_Y;
      term.ya = W_K + 5'(i);
      term.b = B_NU;
      term.wslice = 1'b1;
      term.wa = W_D + 5'(i);
      table_out[count] = term;
      count++;
    end
    return table_out;
  endfunction

  function automatic lane_op_t xfinal_op(logic [2:0] index);
    lane_op_t result;
    result = blank_op();
    result.c = C_X;
    result.xa = W_X + 5'(index);
    result.a = A_Y;
    result.ya = W_D + 5'(index);
    result.bc = BC_ONE;
    result.wslice = 1'b1;
    result.wa = W_X + 5'(index);
    return result;
  endfunction

  localparam ppred_table_t PPRED = ppred_table();
  localparam update_table_t UPDATE = update_table();

  function automatic lane_op_t op_at(logic [1:0] segment, logic [2:0] update, logic [6:0] offset);
    lane_op_t result;
    case (segment)
      SEG_XPRED: result = xpred_op(offset[3:0]);
      SEG_PPRED: result = lane_op_t'(PPRED[offset]);
      SEG_UPDATE: begin
        result = lane_op_t'(UPDATE[offset[5:0]]);
        if (int'(offset) == NU_AT) begin
          result.xa = W_Z + 5'(update);
        end
        if (update == 3'(UPDATES - 1)) begin
          case (int'(offset))
            P_AT: begin
              result.wslice = 1'b1;
              result.wa = W_VAR + 5'(AMP);
            end
            P_AT + 5: begin
              result.wslice = 1'b1;
              result.wa = W_VAR + 5'(TAU);
            end
            P_AT + 9: begin
              result.wslice = 1'b1;
              result.wa = W_VAR + 5'(PHI);
            end
            P_AT + 12: begin
              result.wslice = 1'b1;
              result.wa = W_VAR + 5'(FRQ);
            end
            P_AT + 14: begin
              result.wslice = 1'b1;
              result.wa = W_VAR + 5'(RATE);
            end
            default: ;
          endcase
        end
      end
      default: result = xfinal_op(offset[2:0]);
    endcase
    return result;
  endfunction

  // Block boundaries and the waits before each block
  localparam logic [1:0] WAIT_NONE = 2'd0;
  localparam logic [1:0] WAIT_ROW = 2'd1;
  localparam logic [1:0] WAIT_R = 2'd2;
  localparam logic [1:0] WAIT_INVS = 2'd3;

  typedef struct packed {
    logic       last;
    logic [1:0] gap;
    logic [1:0] wait_for;
    logic       frees_row;
  } block_info_t;

  function automatic block_info_t block_at(logic [1:0] segment, logic [6:0] offset);
    block_info_t info;
    info = '0;
    case (segment)
      SEG_XPRED: info.last = (int'(offset) == XPRED_OPS - 1);
      SEG_PPRED: info.last = (int'(offset) == PPRED_OPS - 1);
      SEG_UPDATE: begin
        case (int'(offset))
          0: info.wait_for = WAIT_ROW;
          S_AT: info.wait_for = WAIT_R;
          K_AT: info.wait_for = WAIT_INVS;
          P_AT: info.gap = 2'd2;
          default: ;
        endcase
        info.last = (int'(offset) == S_AT - 1) | (int'(offset) == NU_AT - 1) | (int'(offset) == K_AT - 1)
                  | (int'(offset) == D_AT - 1) | (int'(offset) == P_AT - 1) | (int'(offset) == UPDATE_OPS - 1);
        info.frees_row = (int'(offset) == K_AT - 1);
      end
      default: begin
        info.gap = 2'd2;
        info.last = (int'(offset) == XFINAL_OPS - 1);
      end
    endcase
    return info;
  endfunction

  // Broadcast table

  // KAPPA_SQ = mul(KAPPA, KAPPA), by shift and add. The configuration
  // changes only while no channel is in flight, and fetching waits for the
  // product, so the serial multiplier never holds up a running channel.
  localparam logic [1:0] SQUARE_IDLE = 2'd0;
  localparam logic [1:0] SQUARE_RUN = 2'd1;
  localparam logic [1:0] SQUARE_ROUND = 2'd2;

  logic [1:0] square_phase;
  logic signed [23:0] kappa_seen;
  logic signed [23:0] kappa_sq;
  logic [4:0] square_step;
  logic [23:0] square_base;
  logic [47:0] square_acc;
  logic [23:0] kappa_magnitude;
  logic [24:0] square_sum;
  logic square_up;
  logic [26:0] square_rounded;
  logic table_ready;

  assign kappa_magnitude = cfg.kappa[23] ? 24'(-cfg.kappa) : cfg.kappa;
  assign square_sum = {1'b0, square_acc[47:24]} + (square_acc[0] ? {1'b0, square_base} : 25'd0);
  assign square_up = square_acc[20] & ((|square_acc[19:0]) | square_acc[21]);
  assign square_rounded = square_acc[47:21] + 27'(square_up);
  assign table_ready = (square_phase == SQUARE_IDLE) & (kappa_seen == cfg.kappa);

  logic square_clk;

  pfb_clock_gate u_square_gate (
    .clk(clk),
    .enable(((square_phase != SQUARE_IDLE) | (kappa_seen != cfg.kappa)) | ~rst_n),
    .scan_en(scan_en),
    .gclk(square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_phase <= SQUARE_IDLE;
      kappa_seen <= '0;
      kappa_sq <= '0;
      square_step <= '0;
      square_base <= '0;
      square_acc <= '0;
    end else begin
      case (square_phase)
        SQUARE_IDLE: begin
          if (kappa_seen != cfg.kappa) begin
            square_phase <= SQUARE_RUN;
            kappa_seen <= cfg.kappa;
            square_base <= kappa_magnitude;
            square_acc <= {24'd0, kappa_magnitude};
            square_step <= 5'd24;
          end
        end
        SQUARE_RUN: begin
          square_acc <= {square_sum, square_acc[23:1]};
          square_step <= square_step - 5'd1;
          if (square_step == 5'd1) begin
            square_phase <= SQUARE_ROUND;
          end
        end
        default: begin
          kappa_sq <= (square_rounded > 27'h7FFFFF) ? 24'h7FFFFF : square_rounded[23:0];
          square_phase <= SQUARE_IDLE;
        end
      endcase
    end
  end

  function automatic logic signed [23:0] broadcast(logic [3:0] code, logic signed [23:0] kappa,
                                                   logic signed [23:0] square, logic [4:0][23:0] noise);
    case (code)
      BC_ONE: return ONE;
      BC_MINUS_ONE: return -ONE;
      BC_HALF: return ONE >>> 1;
      BC_QUARTER: return ONE >>> 2;
      BC_KAPPA: return kappa;
      BC_KAPPA_HALF: return kappa >>> 1;
      BC_KAPPA_QUARTER: return kappa >>> 2;
      BC_KAPPA_SQ: return square;
      BC_KAPPA_SQ_HALF: return square >>> 1;
      BC_KAPPA_SQ_QUARTER: return square >>> 2;
      BC_Q_AMP: return noise[0];
      BC_Q_TAU: return noise[1];
      BC_Q_PHI: return noise[2];
      BC_Q_FRQ: return noise[3];
      BC_Q_RATE: return noise[4];
      default: return '0;
    endcase
  endfunction

  // Slots

  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_RUN = 3'd2;
  localparam logic [2:0] SLOT_RETIRE = 3'd3;
  localparam logic [2:0] SLOT_OUT = 3'd4;

  logic [1:0][2:0] slot_state;
  logic [1:0][LANES-1:0] slot_lanes;
  logic [1:0][LANES-1:0][6:0] slot_channel;
  logic [1:0][LANES-1:0] slot_fresh;
  logic [1:0][LANES-1:0] slot_unaided;
  logic [1:0][LANES-1:0][4:0] slot_index;
  logic older;
  logic out_ctx;

  for (genvar l = 0; l < LANES; l++) begin : g_context_ports
    for (genvar c = 0; c < 2; c++) begin : g_context
      assign ctx_slot[l][c] = slot_index[c][l];
      assign ctx_mask[l][c] = ~slot_lanes[c][l];
    end
  end

  // Channels in flight, for the start rule: both slots and the result port
  logic [LANES-1:0] in_flight;
  logic [LANES-1:0] startable;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      in_flight[l] = result_busy & result_lanes[l] & (result_channel[l] == head_channel[l]);
      for (int c = 0; c < 2; c++) begin
        if (slot_state[c] != SLOT_FREE && slot_lanes[c][l] && slot_channel[c][l] == head_channel[l]) begin
          in_flight[l] = 1'b1;
        end
      end
    end
  end

  assign startable = head_valid & ~in_flight;

  // Channel-valid flags. A channel's flag is looked up only from its own
  // lane, so with four lanes the lane bits of the index are constants.
  function automatic logic [6:0] flag_index(logic [6:0] channel, logic [1:0] lane);
    if (LANES == 4) begin
      return {channel[6:2], lane};
    end
    return channel;
  endfunction

  logic [127:0] channel_valid;
  logic retire_take;
  logic retire_pick;
  logic channel_clk;

  pfb_clock_gate u_channel_gate (
    .clk(clk),
    .enable((hold | restart_valid | retire_take) | ~rst_n),
    .scan_en(scan_en),
    .gclk(channel_clk)
  );

  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_valid <= '0;
    end else if (hold) begin
      channel_valid <= '0;
    end else begin
      if (restart_valid) begin
        channel_valid[restart_channel] <= 1'b0;
      end
      if (retire_take) begin
        for (int l = 0; l < LANES; l++) begin
          if (slot_lanes[retire_pick][l]) begin
            channel_valid[flag_index(slot_channel[retire_pick][l], 2'(l))] <= 1'b1;
          end
        end
      end
    end
  end

  // Fetch into the staging register

  localparam logic [1:0] FETCH_IDLE = 2'd0;
  localparam logic [1:0] FETCH_READ = 2'd1;
  localparam logic [1:0] FETCH_DRAIN = 2'd2;
  localparam logic [1:0] FETCH_FULL = 2'd3;

  logic [1:0] fetch_state;
  logic fetch_ctx;
  logic [1:0] fetch_lane;
  logic [1:0] fetch_phase;
  logic [2:0] drain_count;
  logic fetch_go;
  logic fetch_target;
  logic [1:0] slot_open;

  logic [LANES-1:0] stage_lanes;
  logic [LANES-1:0][6:0] stage_channel;
  logic [LANES-1:0][3:0] stage_entry;
  logic [LANES-1:0] stage_fresh;
  logic [LANES-1:0] stage_aided;
  logic [LANES-1:0][119:0] stage_sums;
  logic [LANES-1:0][119:0] stage_state;
  logic [LANES-1:0][47:0] stage_aid;
  logic [LANES-1:0][63:0] stage_noise;

  logic job_pending;
  logic job_waiting;
  logic [LANES-1:0] noise_pending;
  logic loading;
  logic loaded;
  logic [4:0] load_step;
  logic load_go;
  logic stage_done;

  always_comb begin
    // A slot still waiting for the result port is not fetched for, because
    // the new C/N0 job would replace its codes before the port takes them.
    for (int c = 0; c < 2; c++) begin
      slot_open[c] = (slot_state[c] == SLOT_FREE) | (slot_state[c] == SLOT_OUT);
    end
    if (slot_state[0] == SLOT_FREE) begin
      fetch_target = 1'b0;
    end else if (slot_state[1] == SLOT_FREE) begin
      fetch_target = 1'b1;
    end else begin
      fetch_target = ~slot_open[0];
    end
  end

  assign fetch_go = (fetch_state == FETCH_IDLE) & (|slot_open) & table_ready & ~hold & (|startable)
                  & ((&startable) | (|(head_valid & head_expired)));

  // Reads of the lane being fetched
  logic fetch_reading;
  logic [LANES-1:0] lane_now;
  logic want_buffer;
  logic want_state;
  logic want_noise;
  logic [6:0] channel_now;
  logic [3:0] entry_now;
  logic fresh_now;
  logic aided_now;
  logic valid_now;

  assign fetch_reading = (fetch_state == FETCH_READ);

  always_comb begin
    channel_now = '0;
    entry_now = '0;
    fresh_now = 1'b1;
    aided_now = 1'b0;
    valid_now = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_now[l] = fetch_reading & (fetch_lane == 2'(l));
      if (fetch_lane == 2'(l)) begin
        channel_now = stage_channel[l];
        entry_now = stage_entry[l];
        fresh_now = stage_fresh[l];
        aided_now = stage_aided[l];
        valid_now = stage_lanes[l];
      end
    end
    want_buffer = fetch_reading & valid_now & ((fetch_phase != 2'd2) | aided_now);
    want_state = fetch_reading & valid_now & ~fresh_now & (fetch_phase != 2'd2);
    want_noise = fetch_reading & valid_now & ~fresh_now & (fetch_phase == 2'd0);
  end

  assign pop = lane_now & stage_lanes & {LANES{fetch_phase == 2'd1}};
  assign aid_clear = fetch_reading & valid_now & aided_now & (fetch_phase == 2'd2);
  assign aid_clear_channel = channel_now;

  // Read-data tags: the buffer returns in four cycles through the intake's
  // port register, the state and noise banks in three
  typedef struct packed {
    logic       valid;
    logic [1:0] lane;
    logic [1:0] phase;
  } tag_t;

  tag_t [3:0] buffer_tag;
  tag_t [2:0] state_tag;
  tag_t [2:0] noise_tag;
  logic buffer_tag_clk;
  logic state_tag_clk;
  logic noise_tag_clk;
  logic buffer_tag_run;
  logic state_tag_run;
  logic noise_tag_run;

  // Each tag pipeline runs while a read enters or is in flight
  always_comb begin
    buffer_tag_run = want_buffer;
    state_tag_run = want_state;
    noise_tag_run = want_noise;
    for (int i = 0; i < 4; i++) begin
      buffer_tag_run |= buffer_tag[i].valid;
    end
    for (int i = 0; i < 3; i++) begin
      state_tag_run |= state_tag[i].valid;
      noise_tag_run |= noise_tag[i].valid;
    end
  end

  pfb_clock_gate u_buffer_tag_gate (
    .clk(clk),
    .enable(buffer_tag_run | ~rst_n),
    .scan_en(scan_en),
    .gclk(buffer_tag_clk)
  );

  pfb_clock_gate u_state_tag_gate (
    .clk(clk),
    .enable(state_tag_run | ~rst_n),
    .scan_en(scan_en),
    .gclk(state_tag_clk)
  );

  pfb_clock_gate u_noise_tag_gate (
    .clk(clk),
    .enable(noise_tag_run | ~rst_n),
    .scan_en(scan_en),
    .gclk(noise_tag_clk)
  );

  always_ff @(posedge buffer_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_tag <= '0;
    end else begin
      buffer_tag <= {buffer_tag[2:0], tag_t'{want_buffer & ~hold, fetch_lane, fetch_phase}};
    end
  end

  always_ff @(posedge state_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_tag <= '0;
    end else begin
      state_tag <= {state_tag[1:0], tag_t'{want_state & ~hold, fetch_lane, fetch_phase}};
    end
  end

  always_ff @(posedge noise_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_tag <= '0;
    end else begin
      noise_tag <= {noise_tag[1:0], tag_t'{want_noise & ~hold, fetch_lane, fetch_phase}};
    end
  end

  // Staging words, each group behind its own clock gate. A lane's sums and
  // noise word are cleared when a fetch leaves the lane without a record.
  logic noise_all;

  assign noise_all = cn0_valid & job_waiting;

  for (genvar l = 0; l < LANES; l++) begin : g_stage
    logic buffer_here;
    logic state_here;
    logic noise_here;
    logic sums_clear;
    logic noise_clear;
    logic sums_high_clk;
    logic sums_low_clk;
    logic aid_clk;
    logic state_high_clk;
    logic state_low_clk;
    logic noise_clk;
    logic [56:0] sums_high;
    logic [62:0] sums_low;
    logic [47:0] aid_value;
    logic [63:0] state_high;
    logic [55:0] state_low;
    logic [63:0] noise_value;

    assign buffer_here = buffer_tag[3].valid & (buffer_tag[3].lane == 2'(l));
    assign state_here = state_tag[2].valid & (state_tag[2].lane == 2'(l));
    assign noise_here = ~noise_all & noise_tag[2].valid & (noise_tag[2].lane == 2'(l));
    assign sums_clear = ~buffer_tag[3].valid & fetch_go & ~startable[l];
    assign noise_clear = ~noise_all & ~noise_tag[2].valid & fetch_go & ~startable[l];

    pfb_clock_gate u_sums_high_gate (
      .clk(clk),
      .enable(((buffer_here & (buffer_tag[3].phase == 2'd0)) | sums_clear) | ~rst_n),
      .scan_en(scan_en),
      .gclk(sums_high_clk)
    );

    pfb_clock_gate u_sums_low_gate (
      .clk(clk),
      .enable(((buffer_here & (buffer_tag[3].phase == 2'd1)) | sums_clear) | ~rst_n),
      .scan_en(scan_en),
      .gclk(sums_low_clk)
    );

    pfb_clock_gate u_aid_gate (
      .clk(clk),
      .enable((buffer_here & buffer_tag[3].phase[1]) | ~rst_n),
      .scan_en(scan_en),
      .gclk(aid_clk)
    );

    pfb_clock_gate u_state_high_gate (
      .clk(clk),
      .enable((state_here & (state_tag[2].phase == 2'd0)) | ~rst_n),
      .scan_en(scan_en),
      .gclk(state_high_clk)
    );

    pfb_clock_gate u_state_low_gate (
      .clk(clk),
      .enable((state_here & (state_tag[2].phase != 2'd0)) | ~rst_n),
      .scan_en(scan_en),
      .gclk(state_low_clk)
    );

    pfb_clock_gate u_noise_gate (
      .clk(clk),
      .enable((noise_all | noise_here | noise_clear) | ~rst_n),
      .scan_en(scan_en),
      .gclk(noise_clk)
    );

    always_ff @(posedge sums_high_clk) begin
      sums_high <= buffer_here ? buf_dout[56:0] : '0;
    end

    always_ff @(posedge sums_low_clk) begin
      sums_low <= buffer_here ? buf_dout[62:0] : '0;
    end

    always_ff @(posedge aid_clk) begin
      aid_value <= buf_dout[47:0];
    end

    always_ff @(posedge state_high_clk) begin
      state_high <= state_dout;
    end

    always_ff @(posedge state_low_clk) begin
      state_low <= state_dout[63:8];
    end

    always_ff @(posedge noise_clk) begin
      if (noise_all) begin
        noise_value <= cn0_noise[l];
      end else if (noise_here) begin
        noise_value <= noise_dout;
      end else begin
        noise_value <= '0;
      end
    end

    assign stage_sums[l] = {sums_high, sums_low};
    assign stage_aid[l] = aid_value;
    assign stage_state[l] = {state_high, state_low};
    assign stage_noise[l] = noise_value;
  end

  logic [LANES-1:0] head_aided;
  logic [LANES-1:0] head_known;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_aided[l] = aid_flags[flag_index(head_channel[l], 2'(l))];
      head_known[l] = channel_valid[flag_index(head_channel[l], 2'(l))];
    end
  end

  assign stage_done = (fetch_state == FETCH_FULL) & loaded & ~job_pending & ~job_waiting & (noise_pending == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_ctx <= 1'b0;
      fetch_lane <= '0;
      fetch_phase <= '0;
      drain_count <= '0;
      stage_lanes <= '0;
    end else if (hold) begin
      fetch_state <= FETCH_IDLE;
      fetch_lane <= '0;
      fetch_phase <= '0;
      drain_count <= '0;
      stage_lanes <= '0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_go) begin
            fetch_state <= FETCH_READ;
            fetch_ctx <= fetch_target;
            fetch_lane <= '0;
            fetch_phase <= '0;
            stage_lanes <= startable;
          end
        end
        FETCH_READ: begin
          if (fetch_phase == 2'd2) begin
            fetch_phase <= '0;
            if (fetch_lane == 2'(LANES - 1)) begin
              fetch_state <= FETCH_DRAIN;
              drain_count <= 3'd4;
            end else begin
              fetch_lane <= fetch_lane + 2'd1;
            end
          end else begin
            fetch_phase <= fetch_phase + 2'd1;
          end
        end
        FETCH_DRAIN: begin
          drain_count <= drain_count - 3'd1;
          if (drain_count == 3'd1) begin
            fetch_state <= FETCH_FULL;
          end
        end
        default: begin
          if (stage_done) begin
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase
    end
  end

  // Records of the fetch, taken as it starts
  logic stage_clk;

  pfb_clock_gate u_stage_gate (
    .clk(clk),
    .enable(fetch_go | ~rst_n),
    .scan_en(scan_en),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_channel <= '0;
      stage_entry <= '0;
      stage_fresh <= '0;
      stage_aided <= '0;
    end else begin
      stage_channel <= head_channel;
      stage_entry <= head_entry;
      stage_fresh <= ~startable | ~head_known;
      stage_aided <= startable & head_aided;
    end
  end

  // C/N0 job and the noise write-back
  logic noise_write;
  logic [1:0] noise_lane;

  assign job_valid = job_pending;
  assign job_ctx = fetch_ctx;
  assign job_fresh = stage_fresh;
  assign job_sums = stage_sums;
  assign job_noise = stage_noise;

  always_comb begin
    noise_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (noise_pending[l]) begin
        noise_lane = 2'(l);
      end
    end
  end

  assign noise_write = (noise_pending != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_pending <= 1'b0;
      job_waiting <= 1'b0;
      noise_pending <= '0;
    end else if (hold) begin
      job_pending <= 1'b0;
      job_waiting <= 1'b0;
      noise_pending <= '0;
    end else begin
      if (fetch_state == FETCH_DRAIN && drain_count == 3'd1) begin
        job_pending <= 1'b1;
      end else if (job_pending && job_ready) begin
        job_pending <= 1'b0;
        job_waiting <= 1'b1;
      end
      if (cn0_valid && job_waiting) begin
        job_waiting <= 1'b0;
        noise_pending <= stage_lanes;
      end else if (noise_write) begin
        noise_pending[noise_lane] <= 1'b0;
      end
    end
  end

  // State and noise bank ports. The enables take their reset through a
  // synchronizer, so a reset never ends an access inside the setup window.
  logic macro_run;

  pfb_sync #(.WIDTH(1)) u_macro_reset (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(macro_run)
  );

  assign state_wr_ready = ~want_state;

  always_ff @(posedge clk) begin
    if (!macro_run || hold) begin
      state_men <= 1'b0;
      state_wen <= 1'b0;
      state_ren <= 1'b0;
      noise_men <= 1'b0;
      noise_wen <= 1'b0;
      noise_ren <= 1'b0;
    end else begin
      state_men <= want_state | state_wr_valid;
      state_wen <= ~want_state & state_wr_valid;
      state_ren <= want_state;
      noise_men <= want_noise | noise_write;
      noise_wen <= ~want_noise & noise_write;
      noise_ren <= want_noise;
    end
  end

  // Bank addresses and data, held while the macros are not selected
  logic state_write;
  logic noise_bank_write;
  logic state_address_clk;
  logic state_data_clk;
  logic noise_address_clk;
  logic noise_data_clk;

  assign state_write = ~want_state & state_wr_valid;
  assign noise_bank_write = ~want_noise & noise_write;

  pfb_clock_gate u_state_address_gate (
    .clk(clk),
    .enable((want_state | state_wr_valid) | ~rst_n),
    .scan_en(scan_en),
    .gclk(state_address_clk)
  );

  pfb_clock_gate u_state_data_gate (
    .clk(clk),
    .enable(state_write | ~rst_n),
    .scan_en(scan_en),
    .gclk(state_data_clk)
  );

  pfb_clock_gate u_noise_address_gate (
    .clk(clk),
    .enable((want_noise | noise_write) | ~rst_n),
    .scan_en(scan_en),
    .gclk(noise_address_clk)
  );

  pfb_clock_gate u_noise_data_gate (
    .clk(clk),
    .enable(noise_bank_write | ~rst_n),
    .scan_en(scan_en),
    .gclk(noise_data_clk)
  );

  always_ff @(posedge state_address_clk) begin
    state_addr <= want_state ? {channel_now, fetch_phase[0]} : state_wr_addr;
  end

  always_ff @(posedge state_data_clk) begin
    state_din <= state_wr_data;
  end

  always_ff @(posedge noise_address_clk) begin
    noise_addr <= want_noise ? {1'b0, channel_now} : {1'b0, stage_channel[noise_lane]};
  end

  always_ff @(posedge noise_data_clk) begin
    noise_din <= stage_noise[noise_lane];
  end

  // Buffer read request, registered ahead of the intake's port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_rd_valid <= 1'b0;
      buf_rd_addr <= '0;
    end else begin
      buf_rd_valid <= want_buffer & ~hold;
      if (want_buffer) begin
        buf_rd_addr <= (fetch_phase == 2'd2) ? {1'b0, channel_now} : {1'b1, fetch_lane, entry_now, fetch_phase[0]};
      end
    end
  end

  // Slice load

  localparam int LOAD_WORDS = 18;
  localparam logic [4:0] Z_STEP = 5'd12;

  function automatic logic [4:0] load_address(logic [4:0] step);
    if (step < 5'd5) begin
      return W_X + step;
    end else if (step == 5'd5) begin
      return W_U_PHI;
    end else if (step == 5'd6) begin
      return W_U_FRQ;
    end else if (step < 5'd12) begin
      return W_D + (step - 5'd7);
    end
    return W_Z + (step - 5'd12);
  endfunction

  function automatic logic [23:0] scale_sum(logic signed [19:0] sum, logic [3:0] shift);
    logic signed [39:0] wide;
    wide = 40'(sum) <<< (6'd2 + 6'(shift));
    if (wide > 40'sh7FFFFF) begin
      return 24'h7FFFFF;
    end else if (wide < -40'sh800000) begin
      return 24'h800000;
    end
    return wide[23:0];
  endfunction

  function automatic logic [19:0] pick_sum(logic [4:0] step, logic [119:0] sums);
    case (step)
      5'd12: return sums[119:100];
      5'd13: return sums[99:80];
      5'd14: return sums[79:60];
      5'd15: return sums[59:40];
      5'd16: return sums[39:20];
      default: return sums[19:0];
    endcase
  endfunction

  function automatic logic [23:0] load_word(logic [4:0] step, logic lane_used, logic fresh, logic aided,
                                            logic [23:0] measurement, logic [119:0] state, logic [47:0] aid,
                                            logic [23:0] x0_amp);
    logic [23:0] value;
    value = '0;
    case (step)
      5'd0: value = fresh ? x0_amp : state[119:96];
      5'd1: value = fresh ? 24'd0 : state[95:72];
      5'd2: value = fresh ? 24'd0 : state[71:48];
      5'd3: value = fresh ? 24'd0 : state[47:24];
      5'd4: value = fresh ? 24'd0 : state[23:0];
      5'd5: value = aided ? aid[47:24] : 24'd0;
      5'd6: value = aided ? aid[23:0] : 24'd0;
      5'd12, 5'd13, 5'd14, 5'd15, 5'd16, 5'd17: value = measurement;
      default: value = '0;
    endcase
    return lane_used ? value : 24'd0;
  endfunction

  // A slot runs from its first load step. The lane's issue stage is five
  // cycles behind, so xpred, even back to back, reads each word of x and u in
  // the cycle after its load or later. A load step waits while the slot's own
  // write-back holds the context's write bus, and the measurements, which go
  // into the words of the variances, wait until the result port has read them.
  logic [1:0][8:0] slice_writes;
  logic out_reading;
  logic out_state_read;
  logic load_wait;

  assign load_wait = slice_writes[fetch_ctx][8] | ((load_step >= Z_STEP) & out_reading & (out_ctx == fetch_ctx));
  assign load_go = (fetch_state == FETCH_FULL) & ~loaded & ~loading & ~hold
                 & ((slot_state[fetch_ctx] == SLOT_FREE)
                  | ((slot_state[fetch_ctx] == SLOT_OUT) & (out_ctx == fetch_ctx) & (out_state_read | state_free)));

  logic load_write;
  logic load_clk;

  assign load_write = loading & ~load_wait & ~hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
    end else begin
      ld_valid <= load_write;
    end
  end

  pfb_clock_gate u_load_gate (
    .clk(clk),
    .enable(load_write | ~rst_n),
    .scan_en(scan_en),
    .gclk(load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_ctx <= 1'b0;
      ld_addr <= '0;
    end else begin
      ld_ctx <= fetch_ctx;
      ld_addr <= load_address(load_step);
    end
  end

  // One scaler a lane, on the sum of this step
  logic [LANES-1:0][23:0] measurement;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      measurement[l] = scale_sum(pick_sum(load_step, stage_sums[l]), cfg.meas_shift);
    end
  end

  always_ff @(posedge load_clk) begin
    for (int l = 0; l < LANES; l++) begin
      ld_data[l] <= load_word(load_step, stage_lanes[l], stage_fresh[l], stage_aided[l],
                              measurement[l], stage_state[l], stage_aid[l], cfg.x0_amp);
    end
  end

  // Issue

  // The K block takes 1/S in the lane's issue stage, five cycles after it
  // leaves here, so it may go before the reciprocal answers. We count the
  // reciprocal's fixed latency from the issue of the S block's last operation
  // instead of waiting for invs_valid, which would lose those five cycles.
  localparam int RECIP_LATENCY = 3 * ((LANES < 4) ? 4 : LANES) + LANES + 5;
  localparam int INVS_WAIT = WB_DELAY + RECIP_LATENCY;

  logic [1:0][1:0] segment;
  logic [1:0][2:0] update;
  logic [1:0][6:0] offset;
  logic [1:0] finished;
  logic [1:0][3:0] settle;
  logic [1:0] just_issued;
  logic [1:0] row_ready;
  logic [1:0] r_ready;
  logic [1:0] invs_ready;
  logic [1:0][5:0] invs_count;
  logic [1:0][2:0] row_delay;
  logic block_open;
  logic open_ctx;
  logic [7:0] write_history;

  block_info_t [1:0] info;
  logic [1:0] block_go;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic wait_met;
      info[c] = block_at(segment[c], offset[c]);
      // An update also waits for the end of the load, whose measurements may
      // have waited for the result port.
      case (info[c].wait_for)
        WAIT_ROW: wait_met = row_ready[c] & ~(loading & (fetch_ctx == 1'(c)));
        WAIT_R: wait_met = r_ready[c];
        WAIT_INVS: wait_met = invs_ready[c];
        default: wait_met = 1'b1;
      endcase
      block_go[c] = (slot_state[c] == SLOT_RUN) & ~finished[c] & ~((info[c].gap == 2'd2) & just_issued[c]) & wait_met;
    end
  end

  logic candidate_valid;
  logic candidate;
  // Only the bank fields of the candidate are looked at before issue
  /* verilator lint_off UNUSEDSIGNAL */
  lane_op_t candidate_op;
  block_info_t candidate_info;
  /* verilator lint_on UNUSEDSIGNAL */
  logic candidate_write;
  logic issue;
  logic block_first;

  always_comb begin
    if (block_open) begin
      candidate = open_ctx;
      candidate_valid = 1'b1;
    end else if (block_go[older]) begin
      candidate = older;
      candidate_valid = 1'b1;
    end else begin
      candidate = ~older;
      candidate_valid = block_go[~older];
    end
  end

  assign candidate_op = op_at(segment[candidate], update[candidate], offset[candidate]);
  assign candidate_info = info[candidate];
  assign candidate_write = (candidate_op.wbank == BW_WRITE) | (candidate_op.wbank == BW_WRITE_ZERO_HI);

  // An operation whose bank read would meet a bank write of either slot at
  // the macro waits a cycle; the write was issued eight cycles earlier.
  assign issue = candidate_valid & ~(candidate_op.bank_read & write_history[7]) & ~hold;
  assign block_first = ~block_open;

  // The K block relies on the reciprocal's fixed latency rather than on
  // invs_valid, so we check that 1/S has reached the lanes when the block's
  // first operation gets to their issue stage, five cycles after it leaves.
  logic [1:0] invs_arrived;
  logic [1:0][4:0] k_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invs_arrived <= '0;
      k_flight <= '0;
    end else if (hold) begin
      invs_arrived <= '0;
      k_flight <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        k_flight[c] <= {k_flight[c][3:0], issue & (candidate == 1'(c)) & block_first & (candidate_info.wait_for == WAIT_INVS)};
        if (invs_valid && invs_ctx == 1'(c)) begin
          invs_arrived[c] <= 1'b1;
        end else if (issue && candidate == 1'(c) && candidate_op.ws) begin
          invs_arrived[c] <= 1'b0;
        end
        assert (!(k_flight[c][4] && !invs_arrived[c])) else $error("1/S of slot %0d reached the lanes after its K block", c);
      end
    end
  end


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      open_ctx <= 1'b0;
      write_history <= '0;
      slice_writes <= '0;
      just_issued <= '0;
    end else if (hold) begin
      block_open <= 1'b0;
      write_history <= '0;
      slice_writes <= '0;
      just_issued <= '0;
    end else begin
      write_history <= {write_history[6:0], issue & candidate_write};
      for (int c = 0; c < 2; c++) begin
        slice_writes[c] <= {slice_writes[c][7:0], issue & (candidate == 1'(c)) & candidate_op.last & candidate_op.wslice};
      end
      just_issued <= {issue & candidate, issue & ~candidate};
      if (issue) begin
        block_open <= ~candidate_info.last;
        open_ctx <= candidate;
      end
    end
  end

  // Program position and waits of each slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= '0;
      segment <= '0;
      update <= '0;
      offset <= '0;
      finished <= '0;
      settle <= '0;
      row_ready <= '0;
      r_ready <= '0;
      invs_ready <= '0;
      invs_count <= '0;
      row_delay <= '0;
      older <= 1'b0;
      out_ctx <= 1'b0;
      out_reading <= 1'b0;
      out_state_read <= 1'b0;
      loading <= 1'b0;
      loaded <= 1'b0;
      load_step <= '0;
      slot_lanes <= '0;
    end else if (hold) begin
      slot_state <= '0;
      finished <= '0;
      settle <= '0;
      row_ready <= '0;
      r_ready <= '0;
      invs_ready <= '0;
      invs_count <= '0;
      row_delay <= '0;
      out_reading <= 1'b0;
      out_state_read <= 1'b0;
      loading <= 1'b0;
      loaded <= 1'b0;
      load_step <= '0;
      slot_lanes <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin

        // write-back countdown
        if (issue && candidate == 1'(c)) begin
          if (candidate_write) begin
            settle[c] <= 4'd8;
          end else if (settle[c] < 4'd6) begin
            settle[c] <= 4'd5;
          end else begin
            settle[c] <= settle[c] - 4'd1;
          end
        end else if (settle[c] != '0) begin
          settle[c] <= settle[c] - 4'd1;
        end

        // flags of the common units
        if (done_valid && done_ctx == 1'(c)) begin
          row_ready[c] <= 1'b1;
        end
        if (cn0_valid && cn0_ctx == 1'(c)) begin
          r_ready[c] <= 1'b1;
        end
        if (issue && candidate == 1'(c) && candidate_op.ws) begin
          invs_count[c] <= 6'(INVS_WAIT);
        end else if (invs_count[c] != '0) begin
          invs_count[c] <= invs_count[c] - 6'd1;
        end
        if (invs_count[c] == 6'd1) begin
          invs_ready[c] <= 1'b1;
        end
        if (row_delay[c] != '0) begin
          row_delay[c] <= row_delay[c] - 3'd1;
        end

        // program position
        if (issue && candidate == 1'(c)) begin
          if (block_first && candidate_info.wait_for == WAIT_ROW) begin
            row_ready[c] <= 1'b0;
          end
          if (block_first && candidate_info.wait_for == WAIT_INVS) begin
            invs_ready[c] <= 1'b0;
          end
          if (candidate_info.frees_row && update[c] != 3'(UPDATES - 1)) begin
            row_delay[c] <= 3'd4;
          end
          case (segment[c])
            SEG_XPRED: begin
              if (int'(offset[c]) == XPRED_OPS - 1) begin
                segment[c] <= SEG_PPRED;
                offset[c] <= '0;
              end else begin
                offset[c] <= offset[c] + 7'd1;
              end
            end
            SEG_PPRED: begin
              if (int'(offset[c]) == PPRED_OPS - 1) begin
                segment[c] <= SEG_UPDATE;
                update[c] <= '0;
                offset[c] <= '0;
              end else begin
                offset[c] <= offset[c] + 7'd1;
              end
            end
            SEG_UPDATE: begin
              if (int'(offset[c]) == UPDATE_OPS - 1) begin
                offset[c] <= '0;
                if (update[c] == 3'(UPDATES - 1)) begin
                  segment[c] <= SEG_XFINAL;
                end else begin
                  update[c] <= update[c] + 3'd1;
                end
              end else begin
                offset[c] <= offset[c] + 7'd1;
              end
            end
            default: begin
              if (int'(offset[c]) == XFINAL_OPS - 1) begin
                finished[c] <= 1'b1;
              end else begin
                offset[c] <= offset[c] + 7'd1;
              end
            end
          endcase
        end

        // retire once the final state has written back
        if (slot_state[c] == SLOT_RUN && finished[c] && settle[c] == '0) begin
          slot_state[c] <= SLOT_RETIRE;
        end
      end

      // hand a retired slot to the result port
      if (retire_take) begin
        slot_state[retire_pick] <= SLOT_OUT;
        out_ctx <= retire_pick;
        out_reading <= 1'b1;
        out_state_read <= 1'b0;
      end
      if (state_free) begin
        out_state_read <= 1'b1;
      end
      if (slice_free) begin
        out_reading <= 1'b0;
        if (slot_state[out_ctx] == SLOT_OUT) begin
          slot_state[out_ctx] <= SLOT_FREE;
        end
      end

      // load the staged records into a free slot
      if (fetch_go) begin
        r_ready[fetch_target] <= 1'b0;
      end
      if (load_go) begin
        loading <= 1'b1;
        load_step <= '0;
        slot_state[fetch_ctx] <= SLOT_RUN;
        segment[fetch_ctx] <= SEG_XPRED;
        update[fetch_ctx] <= '0;
        offset[fetch_ctx] <= '0;
        finished[fetch_ctx] <= 1'b0;
        row_ready[fetch_ctx] <= 1'b0;
        invs_ready[fetch_ctx] <= 1'b0;
        older <= (slot_state[~fetch_ctx] == SLOT_RUN) ? ~fetch_ctx : fetch_ctx;
        slot_lanes[fetch_ctx] <= stage_lanes;
      end else if (loading && !load_wait) begin
        load_step <= load_step + 5'd1;
        if (int'(load_step) == LOAD_WORDS - 1) begin
          loading <= 1'b0;
          loaded <= 1'b1;
        end
      end
      if (stage_done) begin
        loaded <= 1'b0;
      end
    end
  end

  // Records of each slot, taken at its load
  for (genvar c = 0; c < 2; c++) begin : g_slot
    logic record_clk;
    logic [LANES-1:0][6:0] channel;
    logic [LANES-1:0] fresh;
    logic [LANES-1:0] unaided;
    logic [LANES-1:0][4:0] index;

    pfb_clock_gate u_record_gate (
      .clk(clk),
      .enable((load_go & (fetch_ctx == 1'(c))) | ~rst_n),
      .scan_en(scan_en),
      .gclk(record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
      if (!rst_n) begin
        channel <= '0;
        fresh <= '0;
        unaided <= '0;
        index <= '0;
      end else begin
        channel <= stage_channel;
        fresh <= stage_fresh;
        unaided <= ~stage_aided;
        for (int l = 0; l < LANES; l++) begin
          index[l] <= 5'(stage_channel[l] / 7'(LANES));
        end
      end
    end

    assign slot_channel[c] = channel;
    assign slot_fresh[c] = fresh;
    assign slot_unaided[c] = unaided;
    assign slot_index[c] = index;
  end

  // Retire handshake with the result port
  always_comb begin
    if (slot_state[0] == SLOT_RETIRE && slot_state[1] == SLOT_RETIRE) begin
      retire_pick = older;
    end else begin
      retire_pick = (slot_state[1] == SLOT_RETIRE);
    end
  end

  assign retire_valid = ((slot_state[0] == SLOT_RETIRE) | (slot_state[1] == SLOT_RETIRE)) & ~hold;
  assign retire_take = retire_valid & retire_ready;
  assign retire_ctx = retire_pick;
  assign retire_mask = ~slot_lanes[retire_pick];
  assign retire_channel = slot_channel[retire_pick];
  assign retire_unaided = slot_unaided[retire_pick];

  // Operation pipeline to the lane-pair registers
  logic p1_valid;
  logic p1_ctx;
  logic [1:0] p1_segment;
  logic [2:0] p1_update;
  logic [6:0] p1_offset;
  logic p2_valid;
  logic p2_ctx;
  logic [1:0] p2_segment;
  logic [2:0] p2_update;
  logic [6:0] p2_offset;
  lane_op_t p2_op;

  assign p2_op = op_at(p2_segment, p2_update, p2_offset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_ctx <= 1'b0;
      p1_segment <= '0;
      p1_update <= '0;
      p1_offset <= '0;
      p2_valid <= 1'b0;
      p2_ctx <= 1'b0;
      p2_segment <= '0;
      p2_update <= '0;
      p2_offset <= '0;
      op_valid <= 1'b0;
      rd_valid <= 1'b0;
      rd_ctx <= 1'b0;
      rd_word <= '0;
      rd_init <= '0;
    end else begin
      p1_valid <= issue;
      p1_ctx <= candidate;
      p1_segment <= segment[candidate];
      p1_update <= update[candidate];
      p1_offset <= offset[candidate];
      p2_valid <= p1_valid & ~hold;
      p2_ctx <= p1_ctx;
      p2_segment <= p1_segment;
      p2_update <= p1_update;
      p2_offset <= p1_offset;
      op_valid <= p2_valid & ~hold;
      rd_valid <= issue & candidate_op.bank_read;
      rd_ctx <= candidate;
      rd_word <= candidate_op.word;
      rd_init <= ~slot_lanes[candidate] | (slot_fresh[candidate] & {LANES{segment[candidate] == SEG_PPRED}});
    end
  end

  // Operation and broadcast word, loaded only with a valid operation
  logic op_clk;

  pfb_clock_gate u_op_gate (
    .clk(clk),
    .enable(p2_valid | ~rst_n),
    .scan_en(scan_en),
    .gclk(op_clk)
  );

  always_ff @(posedge op_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_ctx <= 1'b0;
      op <= '0;
    end else begin
      op_ctx <= p2_ctx;
      op <= p2_op;
    end
  end

  always_ff @(posedge op_clk) begin
    bcast <= broadcast(p2_op.bc, cfg.kappa, kappa_sq, cfg.q);
  end

  // Model unit requests

  logic [1:0] req_pending;
  logic [1:0][2:0] req_update;
  logic req_pick;

  always_comb begin
    if (req_pending[0] && req_pending[1]) begin
      req_pick = older;
    end else begin
      req_pick = req_pending[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_pending <= '0;
      req_update <= '0;
      req_valid <= 1'b0;
      req_ctx <= 1'b0;
      req_k <= '0;
    end else if (hold) begin
      req_pending <= '0;
      req_valid <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (wb_valid && wb_lin && wb_wa == W_X + 5'(AMP) && wb_ctx == 1'(c)) begin
          req_pending[c] <= 1'b1;
          req_update[c] <= '0;
        end else if (row_delay[c] == 3'd1) begin
          req_pending[c] <= 1'b1;
          req_update[c] <= update[c] + 3'd1;
        end
      end
      if (!req_valid || req_ready) begin
        req_valid <= |req_pending;
        if (|req_pending) begin
          req_ctx <= req_pick;
          req_k <= req_update[req_pick];
          req_pending[req_pick] <= 1'b0;
        end
      end
    end
  end

  // Busy, quiet and status

  assign busy = (slot_state[0] != SLOT_FREE) | (slot_state[1] != SLOT_FREE) | (fetch_state != FETCH_IDLE) | result_busy;
  assign quiet = intake_idle & ~busy;

  function automatic logic [2:0] ones(logic [LANES-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int l = 0; l < LANES; l++) begin
      total = total + 3'(bits[l]);
    end
    return total;
  endfunction

  // Counter increments are registered first, because their sources arrive
  // late (the aiding flags behind the queue heads) or from far away (lanes).
  logic [2:0] unaided_add;
  logic [2:0] clamped_add;
  logic [2:0] saturated_add;
  logic sent_add;
  logic landed_add;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unaided_add <= '0;
      clamped_add <= '0;
      saturated_add <= '0;
      sent_add <= 1'b0;
      landed_add <= 1'b0;
    end else begin
      unaided_add <= fetch_go ? ones(startable & ~head_aided) : 3'd0;
      clamped_add <= invs_valid ? ones(clamped & slot_lanes[invs_ctx]) : 3'd0;
      saturated_add <= ones(sat_pulse);
      sent_add <= result_sent;
      landed_add <= landed_pulse;
    end
  end

  // Each counter's clock runs only in a cycle in which it counts
  logic [4:0] count_step;
  logic [4:0] count_clk;

  assign count_step = {landed_add, sent_add, saturated_add != '0, clamped_add != '0, unaided_add != '0};

  for (genvar i = 0; i < 5; i++) begin : g_count
    pfb_clock_gate u_gate (
      .clk(clk),
      .enable(count_step[i] | ~rst_n),
      .scan_en(scan_en),
      .gclk(count_clk[i])
    );
  end

  always_ff @(posedge count_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      unaided_count <= '0;
    end else begin
      unaided_count <= unaided_count + 32'(unaided_add);
    end
  end

  always_ff @(posedge count_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      clamped_count <= '0;
    end else begin
      clamped_count <= clamped_count + 32'(clamped_add);
    end
  end

  always_ff @(posedge count_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      saturated_count <= '0;
    end else begin
      saturated_count <= saturated_count + 32'(saturated_add);
    end
  end

  always_ff @(posedge count_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      results_count <= '0;
    end else begin
      results_count <= results_count + 32'(sent_add);
    end
  end

  always_ff @(posedge count_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      landed_count <= '0;
    end else begin
      landed_count <= landed_count + 32'(landed_add);
    end
  end

endmodule
