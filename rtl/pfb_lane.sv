// One MAC lane of the PFB with its register slice and covariance bank port.
//
// An operation reads its operands from the slice, the bank read register and
// the broadcast word in its issue cycle. It is multiplied in two stages,
// accumulated with 48-bit saturation in one cycle and rounded half to even,
// with 24-bit saturation, in a stage of its own. The last operation of a sum
// writes its result to the slice or the innovation register five cycles after
// issue, and to the bank a cycle later. Every register group that holds while
// no operation passes it has a clock gate, opened by the valid, first or last
// bit of the operation entering it.
module pfb_lane
  import pfb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic op_valid,
  input  logic op_ctx,
  input  lane_op_t op,
  input  logic signed [23:0] bcast,

  input  logic rd_valid,
  input  logic rd_ctx,
  input  logic [2:0] rd_word,
  input  logic rd_init,

  input  logic [1:0][4:0] ctx_slot,
  input  logic [1:0] ctx_mask,
  input  logic [4:0][23:0] p0,

  input  logic ld_valid,
  input  logic ld_ctx,
  input  logic [4:0] ld_addr,
  input  logic [23:0] ld_data,
  input  logic row_valid,
  input  logic row_ctx,
  input  logic [4:0] row_addr,
  input  logic [23:0] row_data,

  input  logic r_valid,
  input  logic r_ctx,
  input  logic [23:0] r_data,
  input  logic invs_valid,
  input  logic invs_ctx,
  input  logic [23:0] invs_mant,
  input  logic [4:0] invs_pos,

  input  logic rdp_ctx,
  input  logic [4:0] rdp_addr,
  output logic [23:0] rdp_data,

  output logic wb_valid,
  output logic wb_ctx,
  output logic signed [23:0] wb_data,
  output logic wb_lin,
  output logic wb_ws,
  output logic [4:0] wb_wa,
  output logic sat_pulse,

  output logic bank_men,
  output logic bank_wen,
  output logic bank_ren,
  output logic [7:0] bank_addr,
  output logic [47:0] bank_din,
  input  logic [47:0] bank_dout
);

  // Fields that travel with the last operation of a sum to its write-back
  typedef struct packed {
    logic       ctx;
    logic       wslice;
    logic [4:0] wa;
    logic       wnu;
    logic       ws;
    logic       lin;
    logic [1:0] wbank;
    logic [2:0] word;
    logic [4:0] pos;
  } tail_t;

  // Issue register (stage I)
  logic issue_valid;
  logic issue_ctx;
  lane_op_t issue;
  logic signed [23:0] issue_bcast;
  logic issue_clk;
  logic bcast_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= op_valid;
    end
  end

  pfb_clock_gate u_issue_gate (
    .clk(clk),
    .enable(op_valid | ~rst_n),
    .scan_en(scan_en),
    .gclk(issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_ctx <= 1'b0;
      issue <= '0;
    end else begin
      issue_ctx <= op_ctx;
      issue <= op;
    end
  end

  // The broadcast word is read only by operations that select it
  pfb_clock_gate u_bcast_gate (
    .clk(clk),
    .enable((op_valid & (op.b == B_BCAST)) | ~rst_n),
    .scan_en(scan_en),
    .gclk(bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    issue_bcast <= bcast;
  end

  // Write-back stage registers, declared here for the slice writes
  logic signed [23:0] result_q;
  logic wb_wslice;
  logic wb_wnu;
  logic [1:0] wb_wbank;
  logic [2:0] wb_word;

  assign wb_data = result_q;

  // Slice write decode
  logic slice_write;
  logic nu_write;

  assign slice_write = wb_valid & wb_wslice;
  assign nu_write = wb_valid & wb_wnu;

  // Register slice. Every word and register has a clock gate of its own,
  // opened by its write, so the slice needs no hold multiplexers. Words W_H to
  // W_HPRED are written only by the row port and every other word only by the
  // load port or the write-back. A context is never loaded while it runs, so
  // the load and the write-back share one data bus per context.
  logic [1:0][23:0] x_read;
  logic [1:0][23:0] y_read;
  logic [1:0][23:0] port_read;
  logic [1:0][23:0] r_read;
  logic [1:0][23:0] nu_read;
  logic [1:0][23:0] invs_mant_read;
  logic [1:0][4:0] invs_pos_read;

  for (genvar k = 0; k < 2; k++) begin : g_context
    logic result_here;
    logic [23:0] write_data;
    logic [SLICE_WORDS-1:0][23:0] words;

    assign result_here = slice_write & (wb_ctx == k);
    assign write_data = result_here ? result_q : ld_data;

    for (genvar w = 0; w < SLICE_WORDS; w++) begin : g_word
      logic write;
      logic [23:0] data;
      logic word_clk;
      logic [23:0] value;

      if (w >= int'(W_H) && w <= int'(W_HPRED)) begin : g_row
        assign write = row_valid & (row_ctx == k) & (row_addr == 5'(w));
        assign data = row_data;
      end else begin : g_other
        assign write = (result_here & (wb_wa == 5'(w))) | (ld_valid & (ld_ctx == k) & (ld_addr == 5'(w)));
        assign data = write_data;
      end

      pfb_clock_gate u_gate (
        .clk(clk),
        .enable(write | ~rst_n),
        .scan_en(scan_en),
        .gclk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        value <= data;
      end

      assign words[w] = value;
    end

    // Scalar registers
    logic r_write;
    logic nu_here;
    logic invs_write;
    logic r_clk;
    logic nu_clk;
    logic invs_clk;
    logic [23:0] r_store;
    logic [23:0] nu_store;
    logic [23:0] invs_mant_store;
    logic [4:0] invs_pos_store;

    assign r_write = r_valid & (r_ctx == k);
    assign nu_here = nu_write & (wb_ctx == k);
    assign invs_write = invs_valid & (invs_ctx == k);

    pfb_clock_gate u_r_gate (
      .clk(clk),
      .enable(r_write | ~rst_n),
      .scan_en(scan_en),
      .gclk(r_clk)
    );

    pfb_clock_gate u_nu_gate (
      .clk(clk),
      .enable(nu_here | ~rst_n),
      .scan_en(scan_en),
      .gclk(nu_clk)
    );

    pfb_clock_gate u_invs_gate (
      .clk(clk),
      .enable(invs_write | ~rst_n),
      .scan_en(scan_en),
      .gclk(invs_clk)
    );

    always_ff @(posedge r_clk) begin
      r_store <= r_data;
    end

    always_ff @(posedge nu_clk) begin
      nu_store <= result_q;
    end

    always_ff @(posedge invs_clk) begin
      invs_mant_store <= invs_mant;
      invs_pos_store <= invs_pos;
    end

    // Read multiplexers. The result port reads only the state and variances.
    logic [23:0] x_pick;
    logic [23:0] y_pick;
    logic [23:0] port_pick;

    always_comb begin
      x_pick = '0;
      y_pick = '0;
      port_pick = '0;
      for (int w = 0; w < SLICE_WORDS; w++) begin
        x_pick |= words[w] & {24{issue.xa == 5'(w)}};
        y_pick |= words[w] & {24{issue.ya == 5'(w)}};
      end
      for (int i = 0; i < 5; i++) begin
        port_pick |= words[int'(W_X) + i] & {24{rdp_addr == W_X + 5'(i)}};
        port_pick |= words[int'(W_VAR) + i] & {24{rdp_addr == W_VAR + 5'(i)}};
      end
    end

    assign x_read[k] = x_pick;
    assign y_read[k] = y_pick;
    assign port_read[k] = port_pick;
    assign r_read[k] = r_store;
    assign nu_read[k] = nu_store;
    assign invs_mant_read[k] = invs_mant_store;
    assign invs_pos_read[k] = invs_pos_store;
  end

  // Result read port. The result port parks its address on the unused word
  // SLICE_WORDS between reads, and reads the data only in the cycle after it
  // presents an address.
  logic rdp_clk;

  pfb_clock_gate u_rdp_gate (
    .clk(clk),
    .enable((rdp_addr != 5'(SLICE_WORDS)) | ~rst_n),
    .scan_en(scan_en),
    .gclk(rdp_clk)
  );

  always_ff @(posedge rdp_clk) begin
    rdp_data <= port_read[rdp_ctx];
  end

  // Bank read tracking. The wrapper's read register changes at the edge that
  // ends cycle t - 1. A request for the initial covariance changes only the
  // select.
  logic rd1_valid;
  logic rd1_init;
  logic [2:0] rd1_word;
  logic rd2_valid;
  logic rd2_init;
  logic [2:0] rd2_word;
  logic init_select;
  logic [2:0] init_index;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd1_valid <= 1'b0;
      rd2_valid <= 1'b0;
    end else begin
      rd1_valid <= rd_valid;
      rd2_valid <= rd1_valid;
    end
  end

  pfb_clock_gate u_read_gate (
    .clk(clk),
    .enable((rd_valid | rd1_valid | rd2_valid) | ~rst_n),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd1_init <= 1'b0;
      rd1_word <= '0;
      rd2_init <= 1'b0;
      rd2_word <= '0;
      init_select <= 1'b0;
      init_index <= '0;
    end else begin
      rd1_init <= rd_init;
      rd1_word <= rd_word;
      rd2_init <= rd1_init;
      rd2_word <= rd1_word;
      if (rd2_valid) begin
        init_select <= rd2_init;
        init_index <= rd2_word;
      end
    end
  end

  // Initial covariance word: the diagonal entries (0,0), (1,1), (2,2), (3,3)
  // and (4,4) are entries 0, 5, 9, 12 and 14 of the packed upper triangle.
  logic [47:0] init_word;

  always_comb begin
    init_word = '0;
    case (init_index)
      3'd0: init_word[23:0] = p0[0];
      3'd2: init_word[47:24] = p0[1];
      3'd4: init_word[47:24] = p0[2];
      3'd6: init_word[23:0] = p0[3];
      3'd7: init_word[23:0] = p0[4];
      default: init_word = '0;
    endcase
  end

  logic [47:0] bank_word;
  logic [23:0] bank_half;

  assign bank_word = init_select ? init_word : bank_dout;
  assign bank_half = issue.half ? bank_word[47:24] : bank_word[23:0];

  // Operand selection
  logic [23:0] x_word;
  logic [23:0] y_word;
  logic [23:0] operand_a;
  logic [23:0] operand_b;
  logic [23:0] operand_c;
  logic [4:0] round_pos;

  assign x_word = x_read[issue_ctx];
  assign y_word = y_read[issue_ctx];

  always_comb begin
    case (issue.a)
      A_X: operand_a = x_word;
      A_Y: operand_a = y_word;
      A_BANK: operand_a = bank_half;
      default: operand_a = ONE;
    endcase

    case (issue.b)
      B_Y: operand_b = y_word;
      B_BCAST: operand_b = issue_bcast;
      B_NU: operand_b = nu_read[issue_ctx];
      default: operand_b = invs_mant_read[issue_ctx];
    endcase

    case (issue.c)
      C_X: operand_c = x_word;
      C_Y: operand_c = y_word;
      C_BANK: operand_c = bank_half;
      C_R: operand_c = r_read[issue_ctx];
      default: operand_c = '0;
    endcase

    round_pos = issue.scaled ? invs_pos_read[issue_ctx] : 5'd21;
  end

  // Stage 1: operands
  logic signed [23:0] a_q;
  logic signed [23:0] b_q;
  logic signed [23:0] c_q;
  logic neg_q;
  logic operand_clk;

  pfb_clock_gate u_operand_gate (
    .clk(clk),
    .enable(issue_valid | ~rst_n),
    .scan_en(scan_en),
    .gclk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
    neg_q <= issue.neg;
  end

  // Stages 1 to 3: C waits for the product. Only the first operation of a sum
  // adds C, so the other operations leave these stages closed.
  logic signed [23:0] c_2;
  logic signed [23:0] c_3;
  logic addend_clk;
  logic addend_2_clk;
  logic addend_3_clk;

  pfb_clock_gate u_addend_gate (
    .clk(clk),
    .enable((issue_valid & issue.first) | ~rst_n),
    .scan_en(scan_en),
    .gclk(addend_clk)
  );

  always_ff @(posedge addend_clk) begin
    c_q <= operand_c;
  end

  // Control pipeline, stages 1 to 4. A sum ends at its last operation, and
  // only then are its write-back fields and rounding position needed.
  tail_t issue_tail;
  logic [3:1] valid_pipe;
  logic [3:1] first_pipe;
  logic [4:1] end_pipe;
  tail_t [4:1] tail_pipe;
  logic issue_end;

  assign issue_end = issue_valid & issue.last;

  assign issue_tail = '{
    ctx: issue_ctx,
    wslice: issue.wslice,
    wa: issue.wa,
    wnu: issue.wnu,
    ws: issue.ws,
    lin: issue.lin,
    wbank: issue.wbank,
    word: issue.word,
    pos: round_pos
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      end_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:1], issue_valid};
      first_pipe <= {first_pipe[2:1], issue.first};
      end_pipe <= {end_pipe[3:1], issue_end};
    end
  end

  pfb_clock_gate u_addend_2_gate (
    .clk(clk),
    .enable((valid_pipe[1] & first_pipe[1]) | ~rst_n),
    .scan_en(scan_en),
    .gclk(addend_2_clk)
  );

  pfb_clock_gate u_addend_3_gate (
    .clk(clk),
    .enable((valid_pipe[2] & first_pipe[2]) | ~rst_n),
    .scan_en(scan_en),
    .gclk(addend_3_clk)
  );

  always_ff @(posedge addend_2_clk) begin
    c_2 <= c_q;
  end

  always_ff @(posedge addend_3_clk) begin
    c_3 <= c_2;
  end

  logic [4:1] tail_load;

  assign tail_load = {end_pipe[3:1], issue_end};

  for (genvar k = 1; k <= 4; k++) begin : g_tail
    logic tail_clk;

    pfb_clock_gate u_gate (
      .clk(clk),
      .enable(tail_load[k] | ~rst_n),
      .scan_en(scan_en),
      .gclk(tail_clk)
    );

    tail_t tail_in;
    tail_t tail_q;

    if (k == 1) begin : g_first
      assign tail_in = issue_tail;
    end else begin : g_next
      assign tail_in = tail_pipe[k - 1];
    end

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_q <= '0;
      end else begin
        tail_q <= tail_in;
      end
    end

    assign tail_pipe[k] = tail_q;
  end

  // Multiplier stages 1 and 2, open while either holds an operation
  logic signed [47:0] product;
  logic multiplier_clk;

  pfb_clock_gate u_multiplier_gate (
    .clk(clk),
    .enable((valid_pipe[1] | valid_pipe[2]) | ~rst_n),
    .scan_en(scan_en),
    .gclk(multiplier_clk)
  );

  pfb_multiplier u_multiplier (
    .clk(multiplier_clk),
    .a(a_q),
    .b(b_q),
    .negate(neg_q),
    .product(product)
  );

  // Stage 4: saturating accumulate. The gate replaces the hold multiplexer,
  // which keeps the loop to the adder and the saturation.
  logic signed [47:0] acc;
  logic [47:0] addend;
  logic [48:0] acc_sum;
  logic [47:0] acc_next;
  logic acc_clk;

  assign addend = first_pipe[3] ? {{3{c_3[23]}}, c_3, 21'd0} : acc;
  assign acc_sum = {addend[47], addend} + {product[47], product};
  assign acc_next = (acc_sum[48] != acc_sum[47]) ? {acc_sum[48], {47{~acc_sum[48]}}} : acc_sum[47:0];

  pfb_clock_gate u_acc_gate (
    .clk(clk),
    .enable(valid_pipe[3] | ~rst_n),
    .scan_en(scan_en),
    .gclk(acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc <= acc_next;
  end

  // Stage 5: round half to even at tail_pipe[4].pos and saturate to 24 bits
  logic signed [47:0] shifted;
  logic [21:0] half_mask;
  logic [21:0] sticky_mask;
  logic fits;
  logic half;
  logic sticky;
  logic round_up;
  logic at_max;
  logic high_ones;
  logic saturate;
  logic [23:0] rounded;

  always_comb begin
    for (int i = 0; i < 22; i++) begin
      half_mask[i] = tail_pipe[4].pos == 5'(i + 1);
      sticky_mask[i] = tail_pipe[4].pos > 5'(i + 1);
    end
  end

  assign shifted = acc >>> tail_pipe[4].pos;
  assign fits = (&shifted[47:23]) | ~(|shifted[47:23]);
  assign half = |(acc[21:0] & half_mask);
  assign sticky = |(acc[21:0] & sticky_mask);
  assign round_up = half & (sticky | shifted[0]);
  assign at_max = ~shifted[23] & (&shifted[22:0]);
  assign high_ones = &shifted[47:24];

  // Rounding up can leave the range at 2^23 - 1 and enter it at -2^23 - 1
  assign saturate = (round_up & at_max) ? ~high_ones : ~fits;
  assign rounded = saturate ? {acc[47], {23{~acc[47]}}} : shifted[23:0] + 24'(round_up);

  // Write-back registers, loaded by the last operation of a sum
  logic result_load;
  logic result_clk;

  assign result_load = end_pipe[4];

  pfb_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load | ~rst_n),
    .scan_en(scan_en),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_q <= rounded;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      sat_pulse <= 1'b0;
    end else begin
      wb_valid <= result_load;
      sat_pulse <= result_load & saturate & ~ctx_mask[tail_pipe[4].ctx];
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_ctx <= 1'b0;
      wb_lin <= 1'b0;
      wb_ws <= 1'b0;
      wb_wa <= '0;
      wb_wslice <= 1'b0;
      wb_wnu <= 1'b0;
      wb_wbank <= BW_NONE;
      wb_word <= '0;
    end else begin
      wb_ctx <= tail_pipe[4].ctx;
      wb_lin <= tail_pipe[4].lin;
      wb_ws <= tail_pipe[4].ws;
      wb_wa <= tail_pipe[4].wa;
      wb_wslice <= tail_pipe[4].wslice;
      wb_wnu <= tail_pipe[4].wnu;
      wb_wbank <= tail_pipe[4].wbank;
      wb_word <= tail_pipe[4].word;
    end
  end

  // Bank writes: the even entry waits in the pair register for the odd one
  logic [23:0] pair_low;
  logic bank_write;
  logic bank_read;
  logic pair_clk;

  pfb_clock_gate u_pair_gate (
    .clk(clk),
    .enable((wb_valid & (wb_wbank == BW_LATCH_LO)) | ~rst_n),
    .scan_en(scan_en),
    .gclk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_low <= result_q;
  end

  assign bank_write = wb_valid & ((wb_wbank == BW_WRITE) | (wb_wbank == BW_WRITE_ZERO_HI)) & ~ctx_mask[wb_ctx];
  assign bank_read = rd_valid & ~rd_init;

  // The enables take their reset through a synchronizer, so a reset never
  // ends an access inside the macro's setup window.
  logic bank_run;

  pfb_sync #(.WIDTH(1)) u_bank_reset (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(bank_run)
  );

  always_ff @(posedge clk) begin
    if (!bank_run) begin
      bank_men <= 1'b0;
      bank_wen <= 1'b0;
      bank_ren <= 1'b0;
    end else begin
      bank_men <= bank_write | bank_read;
      bank_wen <= bank_write;
      bank_ren <= bank_read & ~bank_write;
    end
  end

  // Bank address and data, held while the macro is not selected
  logic address_clk;
  logic data_clk;

  pfb_clock_gate u_address_gate (
    .clk(clk),
    .enable((bank_write | bank_read) | ~rst_n),
    .scan_en(scan_en),
    .gclk(address_clk)
  );

  pfb_clock_gate u_data_gate (
    .clk(clk),
    .enable(bank_write | ~rst_n),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge address_clk) begin
    bank_addr <= bank_write ? {ctx_slot[wb_ctx], wb_word} : {ctx_slot[rd_ctx], rd_word};
  end

  always_ff @(posedge data_clk) begin
    bank_din <= (wb_wbank == BW_WRITE_ZERO_HI) ? {24'd0, result_q} : {result_q, pair_low};
  end

endmodule
