// Result port of the PFB.
//
// When a slot retires we read each unmasked lane's state and variances through
// the lanes' read ports, five words a beat, into two assembly registers that
// take turns, and send the two beats of each lane in lane order. The state
// words go back to the state bank before a lane's first beat leaves. The
// sequencer may load the next channels' state as soon as the last lane's state
// has been read, and their measurements once the last word has been read.
module pfb_result
  import pfb_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic hold,
  input  logic bist_en,

  // retiring slot
  input  logic retire_valid,
  output logic retire_ready,
  input  logic retire_ctx,
  input  logic [LANES-1:0] retire_mask,
  input  logic [LANES-1:0][6:0] retire_channel,
  input  logic [LANES-1:0] retire_unaided,
  output logic state_free,
  output logic slice_free,
  output logic busy,
  output logic [LANES-1:0] busy_lanes,
  output logic [LANES-1:0][6:0] busy_channel,
  output logic sent,

  // C/N0 codes as the estimator delivers them
  input  logic cn0_valid,
  input  logic cn0_ctx,
  input  logic [LANES-1:0][7:0] cn0_code,

  // lanes' result read ports
  output logic rdp_ctx,
  output logic [4:0] rdp_addr,
  input  logic [LANES-1:0][23:0] rdp_data,

  // state write-back
  output logic state_wr_valid,
  output logic [7:0] state_wr_addr,
  output logic [63:0] state_wr_data,
  input  logic state_wr_ready,

  // result port
  output logic res_valid,
  input  logic res_ready,
  output logic res_last,
  output logic [127:0] res_data
);

  // C/N0 codes of both contexts
  logic [1:0][LANES-1:0][7:0] code_table;

  for (genvar c = 0; c < 2; c++) begin : g_code
    logic code_clk;
    logic [LANES-1:0][7:0] codes;

    pfb_clock_gate u_gate (
      .clk(clk),
      .enable((cn0_valid & (cn0_ctx == 1'(c))) | ~rst_n),
      .scan_en(scan_en),
      .gclk(code_clk)
    );

    always_ff @(posedge code_clk) begin
      codes <= cn0_code;
    end

    assign code_table[c] = codes;
  end

  // Slot being sent
  logic work_ctx;
  logic [LANES-1:0] work_unaided;
  logic [LANES-1:0][7:0] work_code;
  logic [LANES-1:0] read_left;
  logic [4:0] beats_left;
  logic take;

  assign retire_ready = ~busy & ~hold;
  assign take = retire_valid & retire_ready;

  function automatic logic [4:0] beat_count(logic [LANES-1:0] lanes);
    logic [4:0] total;
    total = '0;
    for (int l = 0; l < LANES; l++) begin
      total = total + {3'd0, lanes[l], 1'b0};
    end
    return total;
  endfunction

  // Reader: ten words a lane, x then the variances
  logic reading;
  logic [1:0] read_lane;
  logic [3:0] read_word;
  logic fill_select;
  logic [1:0] assembly_full;
  logic read_go;
  logic [LANES-1:0] lanes_after;
  logic [1:0] next_lane;

  always_comb begin
    lanes_after = read_left;
    for (int l = 0; l < LANES; l++) begin
      if (2'(l) <= read_lane) begin
        lanes_after[l] = 1'b0;
      end
    end
    next_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lanes_after[l]) begin
        next_lane = 2'(l);
      end
    end
  end

  assign read_go = reading & ~assembly_full[fill_select] & ~hold;

  function automatic logic [1:0] first_lane(logic [LANES-1:0] lanes);
    logic [1:0] index;
    index = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lanes[l]) begin
        index = 2'(l);
      end
    end
    return index;
  endfunction

  // Tags of the words in flight: address cycle, then data cycle
  typedef struct packed {
    logic       valid;
    logic       select;
    logic [1:0] lane;
    logic [2:0] slot;
    logic       beat;
  } tag_t;

  tag_t address_tag;
  tag_t data_tag;

  // Between reads the address rests on a word that the slice does not have,
  // which keeps the lanes' read registers closed.
  localparam logic [4:0] READ_IDLE = 5'(SLICE_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      reading <= 1'b0;
      read_lane <= '0;
      read_word <= '0;
      read_left <= '0;
      fill_select <= 1'b0;
      work_ctx <= 1'b0;
      busy_lanes <= '0;
      state_free <= 1'b0;
      slice_free <= 1'b0;
      address_tag <= '0;
      data_tag <= '0;
      rdp_ctx <= 1'b0;
      rdp_addr <= READ_IDLE;
    end else if (hold) begin
      busy <= 1'b0;
      reading <= 1'b0;
      read_left <= '0;
      fill_select <= 1'b0;
      busy_lanes <= '0;
      state_free <= 1'b0;
      slice_free <= 1'b0;
      address_tag <= '0;
      data_tag <= '0;
      rdp_addr <= READ_IDLE;
    end else begin
      state_free <= 1'b0;
      slice_free <= 1'b0;
      data_tag <= address_tag;
      address_tag <= '0;
      rdp_addr <= READ_IDLE;
      if (take) begin
        busy <= 1'b1;
        reading <= 1'b1;
        work_ctx <= retire_ctx;
        busy_lanes <= ~retire_mask;
        read_left <= ~retire_mask;
        read_lane <= first_lane(~retire_mask);
        read_word <= '0;
      end else if (read_go) begin
        rdp_ctx <= work_ctx;
        rdp_addr <= (read_word < 4'd5) ? (W_X + 5'(read_word)) : (W_VAR + 5'(read_word - 4'd5));
        address_tag <= '{valid: 1'b1, select: fill_select, lane: read_lane,
                         slot: (read_word < 4'd5) ? 3'(read_word) : 3'(read_word - 4'd5),
                         beat: (read_word >= 4'd5)};
        if (read_word == 4'd4 || read_word == 4'd9) begin
          fill_select <= ~fill_select;
        end
        if (read_word == 4'd4 && lanes_after == '0) begin
          state_free <= 1'b1;
        end
        if (read_word == 4'd9) begin
          read_word <= '0;
          read_lane <= next_lane;
          if (lanes_after == '0) begin
            reading <= 1'b0;
            slice_free <= 1'b1;
          end
        end else begin
          read_word <= read_word + 4'd1;
        end
      end
      if (busy && !take && beats_left == '0 && !reading) begin
        busy <= 1'b0;
        busy_lanes <= '0;
      end
    end
  end

  // Records of the slot being sent
  logic work_clk;

  pfb_clock_gate u_work_gate (
    .clk(clk),
    .enable(take | ~rst_n),
    .scan_en(scan_en),
    .gclk(work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_unaided <= retire_unaided;
    work_code <= code_table[retire_ctx];
    busy_channel <= retire_channel;
  end

  // Assembly registers, one beat each, behind the result clock gate
  logic [1:0][4:0][23:0] assembly;
  logic [1:0] assembly_beat;
  logic [1:0][1:0] assembly_lane;
  logic gate_enable;
  logic result_clk;
  logic out_select;
  logic out_free;
  logic move;
  logic [1:0] state_done;

  assign out_free = ~res_valid | res_ready;

  pfb_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable | ~rst_n),
    .scan_en(scan_en),
    .gclk(result_clk)
  );

  assign gate_enable = data_tag.valid | move;

  always_ff @(posedge result_clk) begin
    if (data_tag.valid) begin
      assembly[data_tag.select][data_tag.slot] <= rdp_data[data_tag.lane];
      assembly_beat[data_tag.select] <= data_tag.beat;
      assembly_lane[data_tag.select] <= data_tag.lane;
    end
    if (move) begin
      if (assembly_beat[out_select]) begin
        res_data <= {work_code[assembly_lane[out_select]],
                     assembly[out_select][0], assembly[out_select][1], assembly[out_select][2],
                     assembly[out_select][3], assembly[out_select][4]};
      end else begin
        res_data <= {busy_channel[assembly_lane[out_select]], work_unaided[assembly_lane[out_select]],
                     assembly[out_select][0], assembly[out_select][1], assembly[out_select][2],
                     assembly[out_select][3], assembly[out_select][4]};
      end
    end
  end

  // State words of a lane, written before its first beat leaves
  logic [23:0] state_phi;
  logic state_pick;

  assign state_phi = assembly[out_select][2];
  assign state_pick = ~state_done[0];
  assign state_wr_valid = assembly_full[out_select] & ~assembly_beat[out_select] & ~(&state_done) & ~hold;
  assign state_wr_addr = {busy_channel[assembly_lane[out_select]], ~state_pick};
  assign state_wr_data = state_pick ? {assembly[out_select][0], assembly[out_select][1], state_phi[23:8]}
                                    : {state_phi[7:0], assembly[out_select][3], assembly[out_select][4], 8'd0};

  assign move = assembly_full[out_select] & out_free & (assembly_beat[out_select] | (&state_done)) & ~hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_full <= '0;
      out_select <= 1'b0;
      state_done <= '0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
      beats_left <= '0;
      sent <= 1'b0;
    end else if (hold) begin
      assembly_full <= '0;
      out_select <= 1'b0;
      state_done <= '0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
      beats_left <= '0;
      sent <= 1'b0;
    end else begin
      sent <= res_valid & res_ready & res_last;
      if (take) begin
        beats_left <= beat_count(~retire_mask);
      end else if (res_valid && res_ready) begin
        beats_left <= beats_left - 5'd1;
      end
      if (data_tag.valid && data_tag.slot == 3'd4) begin
        assembly_full[data_tag.select] <= 1'b1;
      end
      if (state_wr_valid && state_wr_ready) begin
        state_done[state_pick ? 0 : 1] <= 1'b1;
      end
      if (move) begin
        assembly_full[out_select] <= 1'b0;
        out_select <= ~out_select;
        state_done <= '0;
        res_valid <= 1'b1;
        res_last <= assembly_beat[out_select];
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end

      // A beat not yet taken when bist_en is sampled high is withdrawn,
      // because the hold clears the port at the next edge.
      if (bist_en) begin
        res_valid <= 1'b0;
      end
    end
  end

endmodule
