// C/N0 estimator: power averages, measurement noise R and the C/N0 code of every lane of one context.
//
// A job brings the sums and the noise word of each lane. The pairs to be squared go into a shift
// register, prompt sums and early-minus-late differences of each lane in turn, and a two-stage unit
// forms one sum of two squares a cycle from its head. Behind it a pipeline updates the lane's
// averages in place and derives R and the code, one lane every two cycles. The results of all
// lanes are presented together 2 LANES + 7 cycles after the job (15 at four lanes), and the next
// job is taken from that cycle on.
module pfb_cn0 #(parameter int LANES = 4) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] meas_shift,
  input  logic [2:0] cn0_shift,
  input  logic job_valid,
  input  logic job_ctx,
  output logic job_ready,
  input  logic [LANES-1:0] job_fresh,
  input  logic [LANES-1:0][119:0] job_sums,
  input  logic [LANES-1:0][63:0] job_noise,
  output logic out_valid,
  output logic out_ctx,
  output logic [LANES-1:0][23:0] out_r,
  output logic [LANES-1:0][7:0] out_cn0,
  output logic [LANES-1:0][63:0] out_noise
);

  import pfb_pkg::*;

  localparam int PAIRS = 2 * LANES;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);
  localparam logic [23:0] R_MAX = 24'h7FFFFF;
  localparam logic signed [23:0] CODE_OFFSET = 24'sd991232;

  typedef struct packed {
    logic valid;
    logic noise;
    logic [LANE_BITS-1:0] lane;
  } pair_tag_t;

  typedef struct packed {
    logic valid;
    logic [LANE_BITS-1:0] lane;
  } lane_tag_t;

  // Control
  logic take;
  logic busy;
  logic squaring;
  logic finish;
  pair_tag_t square_tag;
  pair_tag_t product_tag;
  pair_tag_t power_tag;
  lane_tag_t step_tag;
  lane_tag_t average_tag;
  lane_tag_t noise_tag;
  lane_tag_t log_tag;

  assign take = job_valid && job_ready;
  assign finish = log_tag.valid && log_tag.lane == LAST_LANE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      squaring <= 1'b0;
      job_ready <= 1'b0;
      out_valid <= 1'b0;
      out_ctx <= 1'b0;
      square_tag <= '0;
    end else begin
      out_valid <= finish;
      if (take) begin
        busy <= 1'b1;
        job_ready <= 1'b0;
        out_ctx <= job_ctx;
      end else if (finish || !busy) begin
        busy <= 1'b0;
        job_ready <= 1'b1;
      end

      if (take) begin
        squaring <= 1'b1;
        square_tag <= '{valid: 1'b1, noise: 1'b0, lane: '0};
      end else if (squaring) begin
        square_tag.noise <= !square_tag.noise;
        if (square_tag.noise) begin
          square_tag.lane <= square_tag.lane + LANE_BITS'(1);
          if (square_tag.lane == LAST_LANE) begin
            squaring <= 1'b0;
            square_tag.valid <= 1'b0;
          end
        end
      end
    end
  end

  logic pipeline_clk;

  pfb_clock_gate u_pipeline_gate (
    .clk(clk),
    .enable(busy | ~rst_n),
    .scan_en(scan_en),
    .gclk(pipeline_clk)
  );

  // Every tag is idle again by the end of a job, so the tags share the pipeline's gate
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_tag <= '0;
      power_tag <= '0;
      step_tag <= '0;
      average_tag <= '0;
      noise_tag <= '0;
      log_tag <= '0;
    end else begin
      product_tag <= square_tag;
      power_tag <= product_tag;
      step_tag <= '{valid: power_tag.valid && power_tag.noise, lane: power_tag.lane};
      average_tag <= step_tag;
      noise_tag <= average_tag;
      log_tag <= noise_tag;
    end
  end

  // Pairs to square: prompt I and Q, then early minus late I and Q, of each lane
  logic pairs_clk;
  logic [PAIRS-1:0][20:0] pair_x;
  logic [PAIRS-1:0][20:0] pair_y;
  logic [LANES-1:0] fresh;
  logic fresh_clk;

  pfb_clock_gate u_pairs_gate (
    .clk(clk),
    .enable((take || squaring) | ~rst_n),
    .scan_en(scan_en),
    .gclk(pairs_clk)
  );

  always_ff @(posedge pairs_clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (take) begin
        pair_x[2 * j] <= 21'(signed'(job_sums[j][79:60]));
        pair_y[2 * j] <= 21'(signed'(job_sums[j][59:40]));
        pair_x[2 * j + 1] <= 21'(signed'(job_sums[j][119:100])) - 21'(signed'(job_sums[j][39:20]));
        pair_y[2 * j + 1] <= 21'(signed'(job_sums[j][99:80])) - 21'(signed'(job_sums[j][19:0]));
      end else begin
        pair_x[2 * j] <= pair_x[2 * j + 1];
        pair_y[2 * j] <= pair_y[2 * j + 1];
        pair_x[2 * j + 1] <= (j == LANES - 1) ? '0 : pair_x[2 * j + 2];
        pair_y[2 * j + 1] <= (j == LANES - 1) ? '0 : pair_y[2 * j + 2];
      end
    end
  end

  pfb_clock_gate u_fresh_gate (
    .clk(clk),
    .enable(take | ~rst_n),
    .scan_en(scan_en),
    .gclk(fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    fresh <= job_fresh;
  end

  // Squares, stage 1: with x = 1024 h + l, x^2 = 2^20 h^2 + 2^11 h l + l^2
  logic signed [10:0] upper_x;
  logic signed [10:0] upper_y;
  logic [9:0] lower_x;
  logic [9:0] lower_y;
  logic signed [21:0] high_x;
  logic signed [21:0] high_y;
  logic signed [21:0] cross_x;
  logic signed [21:0] cross_y;
  logic [19:0] low_x;
  logic [19:0] low_y;

  assign upper_x = pair_x[0][20:10];
  assign upper_y = pair_y[0][20:10];
  assign lower_x = pair_x[0][9:0];
  assign lower_y = pair_y[0][9:0];

  always_ff @(posedge pipeline_clk) begin
    high_x <= 22'(upper_x * upper_x);
    high_y <= 22'(upper_y * upper_y);
    cross_x <= 22'(upper_x * signed'({1'b0, lower_x}));
    cross_y <= 22'(upper_y * signed'({1'b0, lower_y}));
    low_x <= lower_x * lower_x;
    low_y <= lower_y * lower_y;
  end

  // Squares, stage 2: the power, sum of squares >> 10
  logic [41:0] square_sum;
  logic [31:0] power;
  logic [31:0] prompt_power;

  assign square_sum = ((42'(high_x) + 42'(high_y)) << 20) + ((42'(cross_x) + 42'(cross_y)) << 11) + 42'(low_x) + 42'(low_y);

  always_ff @(posedge pipeline_clk) begin
    power <= 32'(square_sum >> 10);
    if (power_tag.valid && !power_tag.noise) begin
      prompt_power <= power;
    end
  end

  // Averages: the step toward the new power, then the sum
  logic [LANES-1:0][31:0] average_prompt;
  logic [LANES-1:0][31:0] average_noise;
  logic signed [32:0] delta_prompt;
  logic signed [32:0] delta_noise;
  logic [31:0] step_prompt;
  logic [31:0] step_noise;

  assign delta_prompt = signed'({1'b0, prompt_power}) - signed'({1'b0, average_prompt[power_tag.lane]});
  assign delta_noise = signed'({1'b0, power}) - signed'({1'b0, average_noise[power_tag.lane]});

  always_ff @(posedge pipeline_clk) begin
    if (fresh[power_tag.lane]) begin
      step_prompt <= prompt_power;
      step_noise <= power;
    end else begin
      step_prompt <= 32'(delta_prompt >>> cn0_shift);
      step_noise <= 32'(delta_noise >>> cn0_shift);
    end
  end

  logic [31:0] sum_prompt;
  logic [31:0] sum_noise;

  assign sum_prompt = (fresh[step_tag.lane] ? 32'd0 : average_prompt[step_tag.lane]) + step_prompt;
  assign sum_noise = (fresh[step_tag.lane] ? 32'd0 : average_noise[step_tag.lane]) + step_noise;

  // R from the noise average, 2 MEAS_SHIFT - 9 places to the left, within 1 .. 2^23 - 1
  logic signed [5:0] noise_shift;
  logic [31:0] selected_prompt;
  logic [31:0] selected_noise;
  logic [54:0] noise_left;
  logic [31:0] noise_right;
  logic [23:0] noise_value;

  assign noise_shift = signed'({1'b0, meas_shift, 1'b0}) - 6'sd9;
  assign selected_prompt = average_prompt[average_tag.lane];
  assign selected_noise = average_noise[average_tag.lane];
  assign noise_left = 55'(selected_noise) << noise_shift[4:0];
  assign noise_right = selected_noise >> (-noise_shift);

  always_comb begin
    if (!noise_shift[5]) begin
      noise_value = (noise_left[54:23] != '0) ? R_MAX : noise_left[23:0];
    end else begin
      noise_value = (noise_right[31:23] != '0) ? R_MAX : noise_right[23:0];
    end
    if (noise_value == '0) begin
      noise_value = 24'd1;
    end
  end

  // Signal power over half the noise power, both as piecewise-linear logarithms
  function automatic logic [10:0] log2_linear(input logic [31:0] value);
    logic [4:0] position;
    position = '0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        position = 5'(i);
      end
    end
    return {position, 6'(({value, 6'b000000}) >> position)};
  endfunction

  logic signed [32:0] signal_power;
  logic [30:0] half_noise;
  logic signal_positive;
  logic signed [11:0] log_ratio;
  logic no_code;

  always_ff @(posedge pipeline_clk) begin
    signal_power <= signed'({1'b0, selected_prompt}) - signed'({2'b00, selected_noise[31:1]});
    half_noise <= selected_noise[31:1];
  end

  assign signal_positive = !signal_power[32] && (signal_power != '0);

  always_ff @(posedge pipeline_clk) begin
    log_ratio <= signed'({1'b0, log2_linear(signal_power[31:0])}) - signed'({1'b0, log2_linear({1'b0, half_noise})});
    no_code <= !signal_positive || (half_noise == '0);
  end

  // Code: 60 + ((ratio * 1541 + 8192) >>> 14), with the 60 folded into the offset
  logic signed [23:0] ratio_scaled;
  logic signed [9:0] code_wide;
  logic [7:0] code;

  assign ratio_scaled = (24'(log_ratio) <<< 10) + (24'(log_ratio) <<< 9) + (24'(log_ratio) <<< 2) + 24'(log_ratio) + CODE_OFFSET;
  assign code_wide = 10'(ratio_scaled >>> 14);

  always_comb begin
    if (no_code || code_wide < 0) begin
      code = '0;
    end else if (code_wide > 10'sd255) begin
      code = 8'd255;
    end else begin
      code = code_wide[7:0];
    end
  end

  // Result registers of each lane; the averages are also the new noise words
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic average_write;
    logic noise_write;
    logic code_write;
    logic average_clk;
    logic noise_clk;
    logic code_clk;
    logic [31:0] average_prompt_q;
    logic [31:0] average_noise_q;
    logic [23:0] noise_q;
    logic [7:0] code_q;

    assign average_write = take || (step_tag.valid && step_tag.lane == LANE_BITS'(j));
    assign noise_write = average_tag.valid && average_tag.lane == LANE_BITS'(j);
    assign code_write = log_tag.valid && log_tag.lane == LANE_BITS'(j);

    pfb_clock_gate u_average_gate (
      .clk(clk),
      .enable(average_write | ~rst_n),
      .scan_en(scan_en),
      .gclk(average_clk)
    );

    pfb_clock_gate u_noise_gate (
      .clk(clk),
      .enable(noise_write | ~rst_n),
      .scan_en(scan_en),
      .gclk(noise_clk)
    );

    pfb_clock_gate u_code_gate (
      .clk(clk),
      .enable(code_write | ~rst_n),
      .scan_en(scan_en),
      .gclk(code_clk)
    );

    always_ff @(posedge average_clk) begin
      if (take) begin
        average_prompt_q <= job_noise[j][63:32];
        average_noise_q <= job_noise[j][31:0];
      end else begin
        average_prompt_q <= sum_prompt;
        average_noise_q <= sum_noise;
      end
    end

    always_ff @(posedge noise_clk) begin
      noise_q <= noise_value;
    end

    always_ff @(posedge code_clk) begin
      code_q <= code;
    end

    assign average_prompt[j] = average_prompt_q;
    assign average_noise[j] = average_noise_q;
    assign out_noise[j] = {average_prompt_q, average_noise_q};
    assign out_r[j] = noise_q;
    assign out_cn0[j] = code_q;
  end

endmodule
