// Reciprocal of the innovation variances S of one context, as a mantissa and a rounding position.
//
// Each context has its own engine, so the jobs of the two contexts can overlap. An engine takes the
// S of every lane in one cycle, normalizes one lane a cycle and runs the two Newton steps of all
// lanes on its own multiplier, one lane an issue slot, so with four lanes the multiplier is busy in
// every slot. The results of all lanes are presented together 3 max(LANES, 4) + LANES + 5 cycles
// after the job, 21 at four lanes.
module pfb_reciprocal #(parameter int LANES = 4) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic s_valid,
  input  logic s_ctx,
  input  logic [LANES-1:0][23:0] s_data,
  output logic invs_valid,
  output logic invs_ctx,
  output logic [LANES-1:0][23:0] invs_mant,
  output logic [LANES-1:0][4:0] invs_pos,
  output logic [LANES-1:0] clamped
);

  import pfb_pkg::*;

  localparam int ROUND = (LANES < 4) ? 4 : LANES;
  localparam int LANE_BITS = $clog2(ROUND);
  localparam logic signed [24:0] TWO = 25'sd4194304;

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

  // 2^21 / (1 + (i + 0.5) / 32), rounded
  function automatic logic signed [23:0] seed(input logic [4:0] index);
    unique case (index)
      5'd0: return 24'sd2064888;
      5'd1: return 24'sd2003250;
      5'd2: return 24'sd1945184;
      5'd3: return 24'sd1890391;
      5'd4: return 24'sd1838599;
      5'd5: return 24'sd1789570;
      5'd6: return 24'sd1743087;
      5'd7: return 24'sd1698959;
      5'd8: return 24'sd1657009;
      5'd9: return 24'sd1617081;
      5'd10: return 24'sd1579032;
      5'd11: return 24'sd1542733;
      5'd12: return 24'sd1508064;
      5'd13: return 24'sd1474920;
      5'd14: return 24'sd1443201;
      5'd15: return 24'sd1412818;
      5'd16: return 24'sd1383688;
      5'd17: return 24'sd1355735;
      5'd18: return 24'sd1328888;
      5'd19: return 24'sd1303085;
      5'd20: return 24'sd1278264;
      5'd21: return 24'sd1254371;
      5'd22: return 24'sd1231355;
      5'd23: return 24'sd1209169;
      5'd24: return 24'sd1187768;
      5'd25: return 24'sd1167111;
      5'd26: return 24'sd1147160;
      5'd27: return 24'sd1127880;
      5'd28: return 24'sd1109237;
      5'd29: return 24'sd1091201;
      5'd30: return 24'sd1073742;
      default: return 24'sd1056833;
    endcase
  endfunction

  logic [1:0] finish;
  logic [1:0][LANES-1:0][23:0] engine_mantissa;
  logic [1:0][LANES-1:0][4:0] engine_position;
  logic [1:0][LANES-1:0] engine_clamped;

  for (genvar e = 0; e < 2; e++) begin : g_engine

    // Sequence: the cycle after the job normalizes lane 0, and each later cycle the next lane.
    // Issue slots start one cycle after that, ROUND slots for each of the four half steps.
    logic start;
    logic normalize;
    logic [LANE_BITS-1:0] normalize_lane;
    logic issuing;
    logic [LANE_BITS-1:0] issue_lane;
    logic [1:0] issue_half;
    logic issue;
    logic [3:1] tag_valid;
    logic [3:1] tag_odd;
    logic [3:1][LANE_BITS-1:0] tag_lane;

    assign start = s_valid && (s_ctx == 1'(e));
    assign issue = issuing && (32'(issue_lane) < LANES);
    assign finish[e] = tag_valid[3] && tag_odd[3] && !issuing && !tag_valid[2];

    // The engine's counters and tags hold from its last result to the next start
    logic control_clk;

    pfb_clock_gate u_control_gate (
      .clk(clk),
      .enable((start | normalize | issuing | (|tag_valid)) | ~rst_n),
      .scan_en(scan_en),
      .gclk(control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        normalize <= 1'b0;
        normalize_lane <= '0;
        issuing <= 1'b0;
        issue_lane <= '0;
        issue_half <= '0;
      end else if (start) begin
        normalize <= 1'b1;
        normalize_lane <= '0;
        issuing <= 1'b0;
        issue_lane <= '0;
        issue_half <= '0;
      end else begin
        if (normalize) begin
          normalize_lane <= normalize_lane + LANE_BITS'(1);
          if (normalize_lane == LANE_BITS'(LANES - 1)) begin
            normalize <= 1'b0;
          end
          if (normalize_lane == '0) begin
            issuing <= 1'b1;
          end
        end
        if (issuing) begin
          issue_lane <= issue_lane + LANE_BITS'(1);
          if (issue_lane == LANE_BITS'(ROUND - 1)) begin
            issue_lane <= '0;
            issue_half <= issue_half + 2'd1;
            if (issue_half == 2'd3) begin
              issuing <= 1'b0;
            end
          end
        end
      end
    end

    // Half-step tags through the multiplier and the rounding
    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_valid <= '0;
        tag_odd <= '0;
        tag_lane <= '0;
      end else begin
        tag_valid <= {tag_valid[2:1], issue};
        tag_odd <= {tag_odd[2:1], issue_half[0]};
        tag_lane <= {tag_lane[2:1], issue_lane};
      end
    end

    // Lane registers: m holds S until that lane is normalized
    logic [LANES-1:0][23:0] mantissa;
    logic [LANES-1:0][23:0] estimate;
    logic [LANES-1:0][23:0] scaled_estimate;

    // Normalization
    logic [23:0] norm_input;
    logic norm_clamp;
    logic [4:0] norm_exponent;
    logic [21:0] norm_shifted;

    assign norm_input = mantissa[normalize_lane];

    always_comb begin
      norm_exponent = '0;
      for (int i = 0; i < 23; i++) begin
        if (norm_input[i]) begin
          norm_exponent = 5'(i);
        end
      end
      norm_clamp = norm_input[23] || (norm_input == '0);
      if (norm_exponent == 5'd22) begin
        norm_shifted = norm_input[22:1];
      end else begin
        norm_shifted = norm_input[21:0] << (5'd21 - norm_exponent);
      end
    end

    // Operands: t = m y on even half steps, y = y sat(2 - t) on odd ones. The first Newton step
    // takes y from the seed table, the second from the estimate register.
    logic signed [23:0] lane_estimate;
    logic signed [24:0] correction;
    logic signed [23:0] correction_saturated;
    logic signed [23:0] operand_a;
    logic signed [23:0] operand_b;
    logic operand_clk;
    logic multiplier_clk;
    logic signed [47:0] product;
    logic signed [23:0] rounded;

    assign lane_estimate = issue_half[1] ? estimate[issue_lane] : seed(mantissa[issue_lane][20:16]);
    assign correction = TWO - 25'(signed'(scaled_estimate[issue_lane]));
    assign correction_saturated = (correction[24] != correction[23]) ? {correction[24], {23{~correction[24]}}} : correction[23:0];

    pfb_clock_gate u_operand_gate (
      .clk(clk),
      .enable(issue | ~rst_n),
      .scan_en(scan_en),
      .gclk(operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      if (issue_half[0]) begin
        operand_a <= lane_estimate;
        operand_b <= correction_saturated;
      end else begin
        operand_a <= mantissa[issue_lane];
        operand_b <= lane_estimate;
      end
    end

    pfb_clock_gate u_multiplier_gate (
      .clk(clk),
      .enable((tag_valid[1] | tag_valid[2]) | ~rst_n),
      .scan_en(scan_en),
      .gclk(multiplier_clk)
    );

    pfb_multiplier u_multiplier (
      .clk(multiplier_clk),
      .a(operand_a),
      .b(operand_b),
      .negate(1'b0),
      .product(product)
    );

    assign rounded = round_product(product);

    for (genvar j = 0; j < LANES; j++) begin : g_lane
      logic normalize_here;
      logic mantissa_write;
      logic estimate_write;
      logic scaled_write;
      logic mantissa_clk;
      logic estimate_clk;
      logic scaled_clk;
      logic [23:0] mantissa_q;
      logic [23:0] estimate_q;
      logic [23:0] scaled_estimate_q;
      logic [4:0] exponent_q;
      logic clamp_q;

      assign normalize_here = normalize && normalize_lane == LANE_BITS'(j);
      assign mantissa_write = start || normalize_here;
      assign estimate_write = tag_valid[3] && tag_odd[3] && tag_lane[3] == LANE_BITS'(j);
      assign scaled_write = tag_valid[3] && !tag_odd[3] && tag_lane[3] == LANE_BITS'(j);

      pfb_clock_gate u_mantissa_gate (
        .clk(clk),
        .enable(mantissa_write | ~rst_n),
        .scan_en(scan_en),
        .gclk(mantissa_clk)
      );

      pfb_clock_gate u_estimate_gate (
        .clk(clk),
        .enable(estimate_write | ~rst_n),
        .scan_en(scan_en),
        .gclk(estimate_clk)
      );

      pfb_clock_gate u_scaled_gate (
        .clk(clk),
        .enable(scaled_write | ~rst_n),
        .scan_en(scan_en),
        .gclk(scaled_clk)
      );

      // The exponent and clamp flag take a stray value at the job and their own at normalization
      always_ff @(posedge mantissa_clk) begin
        mantissa_q <= start ? s_data[j] : {2'b00, norm_shifted};
        exponent_q <= norm_exponent;
        clamp_q <= norm_clamp;
      end

      always_ff @(posedge estimate_clk) begin
        estimate_q <= rounded;
      end

      always_ff @(posedge scaled_clk) begin
        scaled_estimate_q <= rounded;
      end

      assign mantissa[j] = mantissa_q;
      assign estimate[j] = estimate_q;
      assign scaled_estimate[j] = scaled_estimate_q;

      assign engine_mantissa[e][j] = clamp_q ? ONE : estimate_q;
      assign engine_position[e][j] = clamp_q ? 5'd0 : exponent_q;
      assign engine_clamped[e][j] = clamp_q;
    end

  end

  // Results, held in the engine until its next job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invs_valid <= 1'b0;
      invs_ctx <= 1'b0;
    end else begin
      invs_valid <= |finish;
      invs_ctx <= finish[1];
    end
  end

  assign invs_mant = engine_mantissa[invs_ctx];
  assign invs_pos = engine_position[invs_ctx];
  assign clamped = engine_clamped[invs_ctx];

endmodule
