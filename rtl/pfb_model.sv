// Model unit: linearization of each lane's predicted state and the Jacobian row of every update.
//
// Every lane and context keeps tau and eight products (gc, gs, sc, ss, adc, ads, pgc, pgs). The
// captured amp, phi and frq and the intermediate values of a linearization live in those same
// slots until the products overwrite them. One pipelined multiplier does all the work: a row
// issues its five words for every lane back to back and takes priority, and a linearization fills
// the free issue slots under a scoreboard while two CORDICs rotate the even and the odd lanes.
module pfb_model #(parameter int LANES = 4) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cap_valid,
  input  logic cap_ctx,
  input  logic [4:0] cap_wa,
  input  logic [LANES-1:0][23:0] cap_data,
  input  logic req_valid,
  input  logic req_ctx,
  input  logic [2:0] req_k,
  output logic req_ready,
  output logic row_valid,
  output logic row_ctx,
  output logic [4:0] row_addr,
  output logic [LANES-1:0][23:0] row_data,
  output logic done_valid,
  output logic done_ctx
);

  import pfb_pkg::*;

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  localparam logic signed [23:0] C2 = 24'sd215605;
  localparam logic signed [23:0] C4 = 24'sd6650;
  localparam logic signed [23:0] TWO_C2 = 24'sd431210;
  localparam logic signed [23:0] FOUR_C4 = 24'sd26599;
  localparam logic signed [23:0] HALF_PI = 24'sd3294199;
  localparam logic signed [23:0] MINUS_ONE = -24'sd2097152;
  localparam logic signed [23:0] FREQUENCY_LIMIT = 24'sd2097152;
  localparam logic signed [23:0] HALF_CHIP = 24'sd1048576;

  // Product slots. Scratch use during a linearization: sc holds f and then f^3, gs holds f^2
  // and then s, ss holds ds, adc holds f^4 and then g, ads holds amp and then ad, pgc holds phi
  // and then c, pgs holds sn.
  localparam logic [2:0] SLOT_GC = 3'd0;
  localparam logic [2:0] SLOT_GS = 3'd1;
  localparam logic [2:0] SLOT_SC = 3'd2;
  localparam logic [2:0] SLOT_SS = 3'd3;
  localparam logic [2:0] SLOT_ADC = 3'd4;
  localparam logic [2:0] SLOT_ADS = 3'd5;
  localparam logic [2:0] SLOT_PGC = 3'd6;
  localparam logic [2:0] SLOT_PGS = 3'd7;

  // Result operations: value, saturated negation, 1 - value, or accumulate into the slot
  localparam logic [1:0] POST_MOVE = 2'd0;
  localparam logic [1:0] POST_NEGATE = 2'd1;
  localparam logic [1:0] POST_ONE_MINUS = 2'd2;
  localparam logic [1:0] POST_ADD = 2'd3;

  // Request states of a context
  localparam logic [2:0] REQUEST_IDLE = 3'd0;
  localparam logic [2:0] REQUEST_LIN_WAIT = 3'd1;
  localparam logic [2:0] REQUEST_LIN_RUN = 3'd2;
  localparam logic [2:0] REQUEST_ROW_WAIT = 3'd3;
  localparam logic [2:0] REQUEST_ROW_RUN = 3'd4;

  localparam logic [4:0] LANE_MAJOR_FIRST = 5'd9;
  localparam logic [4:0] LANE_MAJOR_LAST = 5'd14;
  localparam logic [4:0] LAST_OP = 5'd16;

  // Q2.21 product, rounded half to even and saturated to 24 bits
  function automatic logic signed [23:0] round_product(input logic signed [47:0] product);
    logic signed [27:0] quotient;
    logic round_up;
    quotient = 28'(product >>> 21);
    round_up = product[20] & ((|product[19:0]) | product[21]);
    quotient = quotient + 28'(round_up);
    if (quotient[27:23] != {5{quotient[27]}}) begin
      return quotient[27] ? 24'sh800000 : 24'sh7FFFFF;
    end
    return quotient[23:0];
  endfunction

  function automatic logic signed [23:0] saturate(input logic signed [24:0] value);
    if (value[24] != value[23]) begin
      return value[24] ? 24'sh800000 : 24'sh7FFFFF;
    end
    return value[23:0];
  endfunction

  // Linearization program: ops 0-8 and 15-16 step through the lanes for each op, ops 9-14 run
  // in full for one lane before the next, because they wait for that lane's CORDIC.
  typedef struct packed {
    logic a_constant;
    logic [2:0] a_slot;
    logic signed [23:0] a_value;
    logic [2:0] b_slot;
    logic [2:0] dest;
    logic [1:0] post;
  } lin_op_t;

  function automatic lin_op_t lin_program(input logic [4:0] index);
    lin_op_t op;
    op = '0;
    unique case (index)
      5'd0: begin // f^2
        op.a_slot = SLOT_SC;
        op.b_slot = SLOT_SC;
        op.dest = SLOT_GS;
      end
      5'd1: begin // -TWO_C2 f
        op.a_constant = 1'b1;
        op.a_value = TWO_C2;
        op.b_slot = SLOT_SC;
        op.dest = SLOT_SS;
        op.post = POST_NEGATE;
      end
      5'd2: begin // f^4
        op.a_slot = SLOT_GS;
        op.b_slot = SLOT_GS;
        op.dest = SLOT_ADC;
      end
      5'd3: begin // f^3
        op.a_slot = SLOT_GS;
        op.b_slot = SLOT_SC;
        op.dest = SLOT_SC;
      end
      5'd4: begin // s = ONE - C2 f^2
        op.a_constant = 1'b1;
        op.a_value = C2;
        op.b_slot = SLOT_GS;
        op.dest = SLOT_GS;
        op.post = POST_ONE_MINUS;
      end
      5'd5: begin // s += C4 f^4
        op.a_constant = 1'b1;
        op.a_value = C4;
        op.b_slot = SLOT_ADC;
        op.dest = SLOT_GS;
        op.post = POST_ADD;
      end
      5'd6: begin // ds += FOUR_C4 f^3
        op.a_constant = 1'b1;
        op.a_value = FOUR_C4;
        op.b_slot = SLOT_SC;
        op.dest = SLOT_SS;
        op.post = POST_ADD;
      end
      5'd7: begin // g = amp s
        op.a_slot = SLOT_ADS;
        op.b_slot = SLOT_GS;
        op.dest = SLOT_ADC;
      end
      5'd8: begin // ad = amp ds
        op.a_slot = SLOT_ADS;
        op.b_slot = SLOT_SS;
        op.dest = SLOT_ADS;
      end
      5'd9: begin // sc = s c
        op.a_slot = SLOT_GS;
        op.b_slot = SLOT_PGC;
        op.dest = SLOT_SC;
      end
      5'd10: begin // ss = s sn
        op.a_slot = SLOT_GS;
        op.b_slot = SLOT_PGS;
        op.dest = SLOT_SS;
      end
      5'd11: begin // gc = g c
        op.a_slot = SLOT_ADC;
        op.b_slot = SLOT_PGC;
        op.dest = SLOT_GC;
      end
      5'd12: begin // gs = g sn
        op.a_slot = SLOT_ADC;
        op.b_slot = SLOT_PGS;
        op.dest = SLOT_GS;
      end
      5'd13: begin // adc = ad c
        op.a_slot = SLOT_ADS;
        op.b_slot = SLOT_PGC;
        op.dest = SLOT_ADC;
      end
      5'd14: begin // ads = ad sn
        op.a_slot = SLOT_ADS;
        op.b_slot = SLOT_PGS;
        op.dest = SLOT_ADS;
      end
      5'd15: begin // pgc = HALF_PI gc
        op.a_constant = 1'b1;
        op.a_value = HALF_PI;
        op.b_slot = SLOT_GC;
        op.dest = SLOT_PGC;
      end
      default: begin // pgs = HALF_PI gs
        op.a_constant = 1'b1;
        op.a_value = HALF_PI;
        op.b_slot = SLOT_GS;
        op.dest = SLOT_PGS;
      end
    endcase
    return op;
  endfunction

  function automatic logic signed [23:0] clamp_frequency(input logic signed [23:0] value);
    if (value > FREQUENCY_LIMIT) begin
      return FREQUENCY_LIMIT;
    end
    if (value < -FREQUENCY_LIMIT) begin
      return -FREQUENCY_LIMIT;
    end
    return value;
  endfunction

  // Slot of each row word: H_amp, H_tau, H_phi, H_frq, h, for I (even k) and Q sums
  function automatic logic [2:0] row_slot(input logic [2:0] word, input logic quadrature);
    unique case (word)
      3'd0: return quadrature ? SLOT_SS : SLOT_SC;
      3'd2: return quadrature ? SLOT_PGC : SLOT_PGS;
      3'd3: return quadrature ? SLOT_ADS : SLOT_ADC;
      default: return quadrature ? SLOT_GS : SLOT_GC;
    endcase
  endfunction

  // Storage views
  logic [1:0][LANES-1:0][7:0][23:0] product;
  logic [1:0][LANES-1:0][23:0] tau;

  //--------------------------------------------------------------------------
  // Requests. Each context has at most one request outstanding, so a request is always taken.
  // When both contexts wait for the same engine, the one that asked first goes ahead.

  logic [1:0][2:0] request_state;
  logic [1:0][2:0] request_k;
  logic older;
  logic lin_start;
  logic lin_finish;
  logic lin_ctx;
  logic row_start;
  logic row_pick;
  logic row_finish;
  logic row_finish_ctx;
  logic lin_pick;
  logic [1:0] lin_waiting;
  logic [1:0] row_waiting;

  for (genvar c = 0; c < 2; c++) begin : g_waiting
    assign lin_waiting[c] = request_state[c] == REQUEST_LIN_WAIT;
    assign row_waiting[c] = request_state[c] == REQUEST_ROW_WAIT;
  end

  logic other_outstanding;

  assign lin_pick = (lin_waiting == 2'b11) ? older : lin_waiting[1];
  assign other_outstanding = request_state[!req_ctx] != REQUEST_IDLE && !(row_finish && row_finish_ctx != req_ctx);
  assign row_pick = (row_waiting == 2'b11) ? older : row_waiting[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_state <= '0;
      request_k <= '0;
      older <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      req_ready <= 1'b1;
      for (int c = 0; c < 2; c++) begin
        if (req_valid && req_ready && req_ctx == 1'(c)) begin
          request_state[c] <= (req_k == 3'd0) ? REQUEST_LIN_WAIT : REQUEST_ROW_WAIT;
          request_k[c] <= req_k;
        end else if (lin_start && lin_pick == 1'(c)) begin
          request_state[c] <= REQUEST_LIN_RUN;
        end else if (lin_finish && lin_ctx == 1'(c)) begin
          request_state[c] <= REQUEST_ROW_WAIT;
        end else if (row_start && row_pick == 1'(c)) begin
          request_state[c] <= REQUEST_ROW_RUN;
        end else if (row_finish && row_finish_ctx == 1'(c)) begin
          request_state[c] <= REQUEST_IDLE;
        end
      end
      if (req_valid && req_ready && !other_outstanding) begin
        older <= req_ctx;
      end else if (row_finish && row_finish_ctx == older) begin
        older <= !older;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Row issue: stage 1 forms u = tau + offset, stage 2 the correlation r and its slope

  logic row_busy;
  logic row_job_ctx;
  logic [2:0] row_job_k;
  logic [2:0] row_word;
  logic [LANE_BITS-1:0] row_lane;
  logic row_last_op;
  logic row_emit;
  logic emit_ctx;
  logic [2:0] emit_k;
  logic [2:0] emit_word;
  logic [LANE_BITS-1:0] emit_lane;

  assign row_last_op = row_word == 3'd4 && row_lane == LAST_LANE;
  assign row_start = (row_waiting != 2'b00) && (!row_busy || row_last_op);
  assign row_emit = row_busy || row_start;

  // A job that finds the emitter idle issues its first op at once
  always_comb begin
    if (row_busy) begin
      emit_ctx = row_job_ctx;
      emit_k = row_job_k;
      emit_word = row_word;
      emit_lane = row_lane;
    end else begin
      emit_ctx = row_pick;
      emit_k = request_k[row_pick];
      emit_word = '0;
      emit_lane = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_busy <= 1'b0;
      row_job_ctx <= 1'b0;
      row_job_k <= '0;
      row_word <= '0;
      row_lane <= '0;
    end else if (row_start) begin
      row_busy <= 1'b1;
      row_job_ctx <= row_pick;
      row_job_k <= request_k[row_pick];
      row_word <= '0;
      row_lane <= '0;
      if (!row_busy) begin
        if (LAST_LANE == '0) begin
          row_word <= 3'd1;
        end else begin
          row_lane <= LANE_BITS'(1);
        end
      end
    end else if (row_busy) begin
      if (row_lane == LAST_LANE) begin
        row_lane <= '0;
        row_word <= row_word + 3'd1;
        if (row_word == 3'd4) begin
          row_busy <= 1'b0;
        end
      end else begin
        row_lane <= row_lane + LANE_BITS'(1);
      end
    end
  end

  logic signed [23:0] row_offset;
  logic signed [23:0] row_tau;

  always_comb begin
    unique case (emit_k[2:1])
      2'd0: row_offset = HALF_CHIP;
      2'd1: row_offset = '0;
      default: row_offset = -HALF_CHIP;
    endcase
  end

  assign row_tau = tau[emit_ctx][emit_lane];

  logic stage1_valid;
  logic stage1_ctx;
  logic stage1_quadrature;
  logic [2:0] stage1_word;
  logic [LANE_BITS-1:0] stage1_lane;
  logic signed [23:0] stage1_u;
  logic stage1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= row_emit;
    end
  end

  pfb_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(row_emit | ~rst_n),
    .scan_en(scan_en),
    .gclk(stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_ctx <= 1'b0;
      stage1_quadrature <= 1'b0;
      stage1_word <= '0;
      stage1_lane <= '0;
    end else begin
      stage1_ctx <= emit_ctx;
      stage1_quadrature <= emit_k[0];
      stage1_word <= emit_word;
      stage1_lane <= emit_lane;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_u <= saturate(25'(row_tau) + 25'(row_offset));
  end

  // |u| < 1: r = 1 - |u|, slope -1 for u >= 0 and +1 below; otherwise both 0. H_tau also goes
  // through the multiplier, as slope times gc (or gs), which gives the value, its saturated
  // negation or 0 exactly and keeps every row word on one path.
  logic row_in_range;
  logic signed [23:0] row_r;
  logic signed [23:0] row_slope;
  logic signed [23:0] row_a;
  logic [2:0] row_b_slot;

  assign row_in_range = stage1_u[23] ? (stage1_u[23:21] == 3'b111 && stage1_u[20:0] != '0) : (stage1_u[23:21] == 3'b000);
  assign row_r = !row_in_range ? 24'sd0 : (stage1_u[23] ? ONE + stage1_u : ONE - stage1_u);
  assign row_slope = !row_in_range ? 24'sd0 : (stage1_u[23] ? ONE : MINUS_ONE);
  assign row_a = (stage1_word == 3'd1) ? row_slope : row_r;
  assign row_b_slot = row_slot(stage1_word, stage1_quadrature);

  //--------------------------------------------------------------------------
  // Linearization issue

  logic lin_busy;
  logic [4:0] lin_op;
  logic [LANE_BITS-1:0] lin_lane;
  logic lin_issued_all;
  lin_op_t lin_current;
  logic [LANES-1:0][7:0] pending;
  logic lin_hazard;
  logic lin_issue;
  logic cordic_finished;
  logic [1:0] cordic_write;
  logic [1:0][LANE_BITS-1:0] cordic_lane;

  assign lin_hazard = (!lin_current.a_constant && pending[lin_lane][lin_current.a_slot])
                      || pending[lin_lane][lin_current.b_slot]
                      || pending[lin_lane][lin_current.dest];
  assign lin_issue = lin_busy && !lin_issued_all && !stage1_valid && !lin_hazard;
  assign lin_start = !lin_busy && (lin_waiting != 2'b00);
  assign lin_finish = lin_busy && lin_issued_all && (pending == '0) && cordic_finished;

  // Next op of the program; its decoded fields are registered with the counters
  logic [4:0] next_op;
  logic [LANE_BITS-1:0] next_lane;
  logic next_issued_all;

  always_comb begin
    next_op = lin_op;
    next_lane = lin_lane;
    next_issued_all = lin_issued_all;
    if (lin_start) begin
      next_op = '0;
      next_lane = '0;
      next_issued_all = 1'b0;
    end else if (lin_issue) begin
      if (lin_op >= LANE_MAJOR_FIRST && lin_op <= LANE_MAJOR_LAST) begin
        if (lin_op != LANE_MAJOR_LAST) begin
          next_op = lin_op + 5'd1;
        end else if (lin_lane != LAST_LANE) begin
          next_op = LANE_MAJOR_FIRST;
          next_lane = lin_lane + LANE_BITS'(1);
        end else begin
          next_op = lin_op + 5'd1;
          next_lane = '0;
        end
      end else if (lin_lane != LAST_LANE) begin
        next_lane = lin_lane + LANE_BITS'(1);
      end else if (lin_op == LAST_OP) begin
        next_issued_all = 1'b1;
      end else begin
        next_op = lin_op + 5'd1;
        next_lane = '0;
      end
    end
  end

  // The program counters, the decoded op and the scoreboard change only from the start of a
  // linearization to its finish.
  logic lin_clk;

  pfb_clock_gate u_lin_gate (
    .clk(clk),
    .enable((lin_start | lin_busy) | ~rst_n),
    .scan_en(scan_en),
    .gclk(lin_clk)
  );

  always_ff @(posedge lin_clk or negedge rst_n) begin
    if (!rst_n) begin
      lin_busy <= 1'b0;
      lin_ctx <= 1'b0;
      lin_op <= '0;
      lin_lane <= '0;
      lin_issued_all <= 1'b0;
      lin_current <= '0;
    end else begin
      if (lin_start) begin
        lin_busy <= 1'b1;
        lin_ctx <= lin_pick;
      end else if (lin_finish) begin
        lin_busy <= 1'b0;
      end
      lin_op <= next_op;
      lin_lane <= next_lane;
      lin_issued_all <= next_issued_all;
      lin_current <= lin_program(next_op);
    end
  end

  //--------------------------------------------------------------------------
  // Multiplier pipeline: issue, two multiplier stages, rounding, result

  typedef struct packed {
    logic valid;
    logic row;
    logic ctx;
    logic [LANE_BITS-1:0] lane;
    logic [2:0] target;
    logic [1:0] post;
  } tag_t;

  tag_t issue_tag;
  tag_t [4:1] tag;
  logic issue_any;
  logic signed [23:0] read_a;
  logic signed [23:0] read_b;
  logic signed [23:0] issue_a;
  logic signed [23:0] issue_b;
  logic b_ctx;
  logic [LANE_BITS-1:0] b_lane;
  logic [2:0] b_slot;

  assign issue_any = stage1_valid || lin_issue;
  assign b_ctx = stage1_valid ? stage1_ctx : lin_ctx;
  assign b_lane = stage1_valid ? stage1_lane : lin_lane;
  assign b_slot = stage1_valid ? row_b_slot : lin_current.b_slot;
  assign read_a = product[lin_ctx][lin_lane][lin_current.a_slot];
  assign read_b = product[b_ctx][b_lane][b_slot];

  always_comb begin
    if (stage1_valid) begin
      issue_a = row_a;
      issue_b = read_b;
      issue_tag.valid = 1'b1;
      issue_tag.row = 1'b1;
      issue_tag.ctx = stage1_ctx;
      issue_tag.lane = stage1_lane;
      issue_tag.target = stage1_word;
      issue_tag.post = (stage1_word == 3'd2 && !stage1_quadrature) ? POST_NEGATE : POST_MOVE;
    end else begin
      issue_a = lin_current.a_constant ? lin_current.a_value : read_a;
      issue_b = read_b;
      issue_tag.valid = lin_issue;
      issue_tag.row = 1'b0;
      issue_tag.ctx = lin_ctx;
      issue_tag.lane = lin_lane;
      issue_tag.target = lin_current.dest;
      issue_tag.post = lin_current.post;
    end
  end

  // The tags run while an op enters or is in flight
  logic tag_clk;
  logic tag_run;

  assign tag_run = issue_any | tag[1].valid | tag[2].valid | tag[3].valid | tag[4].valid;

  pfb_clock_gate u_tag_gate (
    .clk(clk),
    .enable(tag_run | ~rst_n),
    .scan_en(scan_en),
    .gclk(tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
    end else begin
      tag <= {tag[3:1], issue_tag};
    end
  end

  logic operand_clk;
  logic multiplier_clk;
  logic round_clk;
  logic signed [23:0] operand_a;
  logic signed [23:0] operand_b;
  logic signed [47:0] multiplier_product;
  logic signed [23:0] rounded;

  pfb_clock_gate u_operand_gate (
    .clk(clk),
    .enable(issue_any | ~rst_n),
    .scan_en(scan_en),
    .gclk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= issue_a;
    operand_b <= issue_b;
  end

  pfb_clock_gate u_multiplier_gate (
    .clk(clk),
    .enable((tag[1].valid | tag[2].valid) | ~rst_n),
    .scan_en(scan_en),
    .gclk(multiplier_clk)
  );

  pfb_multiplier u_multiplier (
    .clk(multiplier_clk),
    .a(operand_a),
    .b(operand_b),
    .negate(1'b0),
    .product(multiplier_product)
  );

  pfb_clock_gate u_round_gate (
    .clk(clk),
    .enable(tag[3].valid | ~rst_n),
    .scan_en(scan_en),
    .gclk(round_clk)
  );

  always_ff @(posedge round_clk) begin
    rounded <= round_product(multiplier_product);
  end

  // Result. The base of the result operation is read with the rounding, a cycle ahead. Only s
  // and ds accumulate, so the slot read for POST_ADD covers just those two, and their earlier
  // writes are complete because the scoreboard holds the accumulating op until then.
  logic signed [23:0] accumulated;
  logic signed [23:0] base_next;
  logic signed [23:0] result_base;
  logic signed [24:0] result_sum;
  logic signed [23:0] result;

  assign accumulated = (tag[3].target == SLOT_SS) ? product[lin_ctx][tag[3].lane][SLOT_SS] : product[lin_ctx][tag[3].lane][SLOT_GS];

  always_comb begin
    unique case (tag[3].post)
      POST_MOVE: base_next = '0;
      POST_NEGATE: base_next = '0;
      POST_ONE_MINUS: base_next = ONE;
      default: base_next = accumulated;
    endcase
  end

  always_ff @(posedge round_clk) begin
    result_base <= base_next;
  end

  always_comb begin
    if (tag[4].post == POST_NEGATE || tag[4].post == POST_ONE_MINUS) begin
      result_sum = 25'(result_base) - 25'(rounded);
    end else begin
      result_sum = 25'(result_base) + 25'(rounded);
    end
  end

  assign result = saturate(result_sum);

  // Slot results are registered once more before they fan out to the storage words
  logic slot_write;
  logic [LANE_BITS-1:0] slot_write_lane;
  logic [2:0] slot_write_target;
  logic [23:0] slot_value;
  logic slot_value_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write <= 1'b0;
      slot_write_lane <= '0;
      slot_write_target <= '0;
    end else begin
      slot_write <= tag[4].valid && !tag[4].row;
      slot_write_lane <= tag[4].lane;
      slot_write_target <= tag[4].target;
    end
  end

  pfb_clock_gate u_slot_value_gate (
    .clk(clk),
    .enable((tag[4].valid && !tag[4].row) | ~rst_n),
    .scan_en(scan_en),
    .gclk(slot_value_clk)
  );

  always_ff @(posedge slot_value_clk) begin
    slot_value <= result;
  end

  //--------------------------------------------------------------------------
  // Scoreboard: a slot is pending from the issue of the op that writes it until its result is written,
  // and c and sn are pending from the start of the linearization until the CORDIC writes them.

  always_ff @(posedge lin_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int s = 0; s < 8; s++) begin
          if (lin_start && (s == int'(SLOT_PGC) || s == int'(SLOT_PGS))) begin
            pending[l][s] <= 1'b1;
          end else if (lin_issue && lin_lane == LANE_BITS'(l) && lin_current.dest == 3'(s)) begin
            pending[l][s] <= 1'b1;
          end else if (slot_write && slot_write_lane == LANE_BITS'(l) && slot_write_target == 3'(s)) begin
            pending[l][s] <= 1'b0;
          end else if (cordic_write[l % 2] && cordic_lane[l % 2] == LANE_BITS'(l) && (s == int'(SLOT_PGC) || s == int'(SLOT_PGS))) begin
            pending[l][s] <= 1'b0;
          end
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Two CORDICs, one for the even lanes and one for the odd ones, each taking its lanes in turn.
  // A CORDIC writes c and sn over its own path, so it never waits for the result stream, and
  // starts its next lane in that cycle.

  logic [1:0] cordic_running;
  logic [1:0] cordic_start;
  logic [1:0] cordic_done;
  logic [1:0][23:0] cosine;
  logic [1:0][23:0] sine;

  assign cordic_write = cordic_done;
  assign cordic_finished = cordic_running == 2'b00;

  for (genvar u = 0; u < 2; u++) begin : g_cordic
    logic [LANE_BITS:0] following_lane;
    logic [22:0] phase;
    logic running_q;
    logic [LANE_BITS-1:0] lane_q;

    assign following_lane = lin_start ? (LANE_BITS + 1)'(u) : (LANE_BITS + 1)'(lane_q) + (LANE_BITS + 1)'(2);
    assign cordic_start[u] = (lin_start || cordic_write[u]) && following_lane < (LANE_BITS + 1)'(LANES);
    assign phase = product[lin_start ? lin_pick : lin_ctx][following_lane[LANE_BITS-1:0]][SLOT_PGC][22:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        running_q <= 1'b0;
        lane_q <= '0;
      end else begin
        if (cordic_start[u]) begin
          running_q <= 1'b1;
          lane_q <= following_lane[LANE_BITS-1:0];
        end else if (cordic_done[u]) begin
          running_q <= 1'b0;
        end
      end
    end

    assign cordic_running[u] = running_q;
    assign cordic_lane[u] = lane_q;

    pfb_cordic u_cordic (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .start(cordic_start[u]),
      .phase(phase),
      .done(cordic_done[u]),
      .cosine(cosine[u]),
      .sine(sine[u])
    );
  end

  //--------------------------------------------------------------------------
  // Storage, one clock gate per word

  logic [1:0] capture_here;

  for (genvar c = 0; c < 2; c++) begin : g_ctx
    assign capture_here[c] = cap_valid && cap_ctx == 1'(c);

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [23:0] lane_value;
      logic tau_clk;
      logic [23:0] tau_q;

      // The frequency is clamped to f as it is captured, since only f is used
      assign lane_value = !capture_here[c] ? slot_value : (cap_wa == 5'd3) ? clamp_frequency(cap_data[l]) : cap_data[l];

      pfb_clock_gate u_tau_gate (
        .clk(clk),
        .enable((capture_here[c] && cap_wa == 5'd1) | ~rst_n),
        .scan_en(scan_en),
        .gclk(tau_clk)
      );

      always_ff @(posedge tau_clk) begin
        tau_q <= cap_data[l];
      end

      assign tau[c][l] = tau_q;

      for (genvar s = 0; s < 8; s++) begin : g_slot
        logic captured;
        logic written;
        logic rotated;
        logic slot_clk;
        logic [23:0] slot_q;

        if (s == int'(SLOT_ADS)) begin : g_amp
          assign captured = capture_here[c] && cap_wa == 5'd0;
        end else if (s == int'(SLOT_PGC)) begin : g_phi
          assign captured = capture_here[c] && cap_wa == 5'd2;
        end else if (s == int'(SLOT_SC)) begin : g_frq
          assign captured = capture_here[c] && cap_wa == 5'd3;
        end else begin : g_none
          assign captured = 1'b0;
        end

        assign written = slot_write && lin_ctx == 1'(c) && slot_write_lane == LANE_BITS'(l) && slot_write_target == 3'(s);
        assign rotated = cordic_write[l % 2] && lin_ctx == 1'(c) && cordic_lane[l % 2] == LANE_BITS'(l) && (s == int'(SLOT_PGC) || s == int'(SLOT_PGS));

        pfb_clock_gate u_slot_gate (
          .clk(clk),
          .enable((captured || written || rotated) | ~rst_n),
          .scan_en(scan_en),
          .gclk(slot_clk)
        );

        if (s == int'(SLOT_PGS)) begin : g_sine
          always_ff @(posedge slot_clk) begin
            slot_q <= rotated ? sine[l % 2] : slot_value;
          end
        end else if (s == int'(SLOT_PGC)) begin : g_cosine
          always_ff @(posedge slot_clk) begin
            slot_q <= rotated ? cosine[l % 2] : lane_value;
          end
        end else if (s == int'(SLOT_ADS) || s == int'(SLOT_SC)) begin : g_captured
          always_ff @(posedge slot_clk) begin
            slot_q <= lane_value;
          end
        end else begin : g_other
          always_ff @(posedge slot_clk) begin
            slot_q <= slot_value;
          end
        end

        assign product[c][l][s] = slot_q;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Row words to the lanes, and the done pulse after the last one

  logic row_result;
  logic row_word_complete;
  logic done_next;
  logic done_next_ctx;

  assign row_result = tag[4].valid && tag[4].row;
  assign row_word_complete = row_result && tag[4].lane == LAST_LANE;
  assign row_finish = done_next;
  assign row_finish_ctx = done_next_ctx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_ctx <= 1'b0;
      row_addr <= '0;
      done_next <= 1'b0;
      done_next_ctx <= 1'b0;
      done_valid <= 1'b0;
      done_ctx <= 1'b0;
    end else begin
      row_valid <= row_word_complete;
      if (row_word_complete) begin
        row_ctx <= tag[4].ctx;
        row_addr <= W_H + 5'(tag[4].target);
      end
      done_next <= row_word_complete && tag[4].target == 3'd4;
      done_next_ctx <= tag[4].ctx;
      done_valid <= done_next;
      done_ctx <= done_next_ctx;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_row_data
    logic row_data_clk;
    logic [23:0] row_data_q;

    pfb_clock_gate u_row_data_gate (
      .clk(clk),
      .enable((row_result && tag[4].lane == LANE_BITS'(l)) | ~rst_n),
      .scan_en(scan_en),
      .gclk(row_data_clk)
    );

    always_ff @(posedge row_data_clk) begin
      row_data_q <= result;
    end

    assign row_data[l] = row_data_q;
  end

endmodule
