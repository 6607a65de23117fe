// Measurement and aiding intake of the PFB.
//
// A measurement record is held at the port, written to its lane's queue in the
// measurement buffer as two words, and then shown to the sequencer at the head
// of that queue. An aiding record is written to its channel's word of the
// buffer and sets the channel's aiding-valid flag. The sequencer's reads take
// the buffer port first, and a record waits in its register meanwhile.
module pfb_intake
  import pfb_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic ready_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic hold,
  input  logic bist_en,
  input  logic cfg_landed,
  input  logic seq_busy,

  input  logic meas_valid,
  output logic meas_ready,
  input  logic [126:0] meas_data,
  input  logic aid_valid,
  output logic aid_ready,
  input  logic [63:0] aid_data,

  // queue heads
  output logic [LANES-1:0] head_valid,
  output logic [LANES-1:0][6:0] head_channel,
  output logic [LANES-1:0][3:0] head_entry,
  output logic [LANES-1:0] head_expired,
  input  logic [LANES-1:0] pop,

  // aiding flags
  output logic [127:0] aid_flags,
  input  logic aid_clear,
  input  logic [6:0] aid_clear_channel,
  output logic restart_valid,
  output logic [6:0] restart_channel,

  // buffer port
  input  logic seq_rd_valid,
  input  logic [7:0] seq_rd_addr,
  output logic buf_men,
  output logic buf_wen,
  output logic buf_ren,
  output logic [7:0] buf_addr,
  output logic [63:0] buf_din,

  output logic idle,
  output logic [31:0] meas_dropped,
  output logic [31:0] aid_dropped
);

  localparam int SERVED = (32 * LANES < 128) ? 32 * LANES : 128;
  localparam int DEPTH = 16;
  localparam int TIMEOUT = 32;
  localparam int QUIET_CYCLES = 64;

  // Measurement register at the port
  logic meas_full;
  logic [126:0] meas_hold;
  logic [6:0] meas_channel;
  logic meas_in_range;
  logic [1:0] meas_lane;

  assign meas_channel = meas_hold[126:120];
  assign meas_in_range = int'(meas_channel) < SERVED;
  assign meas_lane = 2'(meas_channel % 7'(LANES));

  // Second word of the record being written
  logic second_full;
  logic [62:0] second_data;
  logic [1:0] second_lane;
  logic [3:0] second_entry;

  // Aiding register at the port
  logic aid_full;
  logic [63:0] aid_hold;
  logic [6:0] aid_channel;
  logic aid_in_range;

  assign aid_channel = aid_hold[63:57];
  assign aid_in_range = int'(aid_channel) < SERVED;

  // Lane queues
  logic [LANES-1:0][3:0] tail;
  logic [LANES-1:0][3:0] head;
  logic [LANES-1:0][4:0] count;
  logic [LANES-1:0][4:0] shown;
  logic [LANES-1:0][DEPTH-1:0][6:0] queued_channel;
  logic [LANES-1:0][5:0] head_wait;

  // Buffer port, sequencer reads first
  logic aid_write;
  logic second_write;
  logic first_write;
  logic meas_drop;
  logic aid_drop;
  logic [3:0] first_entry;

  assign aid_write = aid_full & aid_in_range & ~seq_rd_valid;
  assign second_write = second_full & ~seq_rd_valid & ~(aid_full & aid_in_range);
  assign first_write = meas_full & meas_in_range & ~second_full & ~seq_rd_valid & ~(aid_full & aid_in_range);
  assign meas_drop = meas_full & ~meas_in_range;
  assign aid_drop = aid_full & ~aid_in_range;
  assign first_entry = tail[meas_lane];

  // The enables take their reset through a synchronizer, so a reset never
  // ends an access inside the macro's setup window.
  logic macro_run;

  pfb_sync #(.WIDTH(1)) u_macro_reset (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(macro_run)
  );

  always_ff @(posedge clk) begin
    if (!macro_run || hold) begin
      buf_men <= 1'b0;
      buf_wen <= 1'b0;
      buf_ren <= 1'b0;
    end else begin
      buf_men <= seq_rd_valid | aid_write | second_write | first_write;
      buf_wen <= aid_write | second_write | first_write;
      buf_ren <= seq_rd_valid;
    end
  end

  // Buffer address and data, held while the macro is not selected
  logic buffer_write;
  logic address_clk;
  logic data_clk;

  assign buffer_write = aid_write | second_write | first_write;

  pfb_clock_gate u_address_gate (
    .clk(clk),
    .enable((seq_rd_valid | buffer_write) | ~rst_n),
    .scan_en(scan_en),
    .gclk(address_clk)
  );

  pfb_clock_gate u_data_gate (
    .clk(clk),
    .enable(buffer_write | ~rst_n),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge address_clk) begin
    if (seq_rd_valid) begin
      buf_addr <= seq_rd_addr;
    end else if (aid_write) begin
      buf_addr <= {1'b0, aid_channel};
    end else if (second_write) begin
      buf_addr <= {1'b1, second_lane, second_entry, 1'b1};
    end else begin
      buf_addr <= {1'b1, meas_lane, first_entry, 1'b0};
    end
  end

  always_ff @(posedge data_clk) begin
    if (aid_write) begin
      buf_din <= aid_hold;
    end else if (second_write) begin
      buf_din <= {1'b0, second_data};
    end else begin
      buf_din <= meas_hold[126:63];
    end
  end

  // Port registers
  logic meas_transfer;
  logic aid_transfer;
  logic meas_clk;
  logic aid_clk;
  logic second_clk;

  assign meas_transfer = meas_valid & meas_ready;
  assign aid_transfer = aid_valid & aid_ready;

  pfb_clock_gate u_meas_gate (
    .clk(clk),
    .enable(meas_transfer | ~rst_n),
    .scan_en(scan_en),
    .gclk(meas_clk)
  );

  pfb_clock_gate u_aid_gate (
    .clk(clk),
    .enable(aid_transfer | ~rst_n),
    .scan_en(scan_en),
    .gclk(aid_clk)
  );

  pfb_clock_gate u_second_gate (
    .clk(clk),
    .enable(first_write | ~rst_n),
    .scan_en(scan_en),
    .gclk(second_clk)
  );

  always_ff @(posedge meas_clk) begin
    meas_hold <= meas_data;
  end

  always_ff @(posedge aid_clk) begin
    aid_hold <= aid_data;
  end

  always_ff @(posedge second_clk) begin
    second_data <= meas_hold[62:0];
    second_lane <= meas_lane;
    second_entry <= first_entry;
  end

  // Ready outputs, from the state after this cycle
  logic meas_full_next;
  logic second_full_next;
  logic aid_full_next;
  logic [LANES-1:0][4:0] count_next;
  logic room;
  logic empty;

  assign meas_full_next = meas_transfer | (meas_full & ~first_write & ~meas_drop);
  assign second_full_next = first_write | (second_full & ~second_write);
  assign aid_full_next = aid_transfer | (aid_full & ~aid_write & ~aid_drop);

  always_comb begin
    room = 1'b1;
    empty = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      count_next[l] = count[l] + 5'(first_write && meas_lane == 2'(l)) - 5'(pop[l]);
      if (count_next[l] >= 5'(DEPTH)) begin
        room = 1'b0;
      end
      if (count_next[l] != '0) begin
        empty = 1'b0;
      end
    end
  end

  // The ready flops run on the ungated clock, so that bist_en clears them at
  // the first edge that samples it even while the intake's clock is stopped.
  always_ff @(posedge ready_clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_ready <= 1'b0;
      aid_ready <= 1'b0;
    end else if (hold) begin
      meas_ready <= 1'b0;
      aid_ready <= 1'b0;
    end else begin
      meas_ready <= cfg_landed & ~meas_full_next & room & ~bist_en;
      aid_ready <= cfg_landed & ~aid_full_next & ~meas_valid & ~meas_full_next & ~second_full_next & empty & ~seq_busy & ~bist_en;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_full <= 1'b0;
      second_full <= 1'b0;
      aid_full <= 1'b0;
    end else if (hold) begin
      meas_full <= 1'b0;
      second_full <= 1'b0;
      aid_full <= 1'b0;
    end else begin
      meas_full <= meas_full_next;
      second_full <= second_full_next;
      aid_full <= aid_full_next;
    end
  end

  // Queue pointers, which move only with a write or a pop
  logic pointer_clk;
  logic wait_clk;
  logic waiting;

  pfb_clock_gate u_pointer_gate (
    .clk(clk),
    .enable((hold | first_write | second_write | (|pop)) | ~rst_n),
    .scan_en(scan_en),
    .gclk(pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      count <= '0;
      shown <= '0;
    end else if (hold) begin
      tail <= '0;
      head <= '0;
      count <= '0;
      shown <= '0;
    end else begin
      count <= count_next;
      for (int l = 0; l < LANES; l++) begin
        if (first_write && meas_lane == 2'(l)) begin
          tail[l] <= tail[l] + 4'd1;
        end
        if (pop[l]) begin
          head[l] <= head[l] + 4'd1;
        end
        shown[l] <= shown[l] + 5'(second_write && second_lane == 2'(l)) - 5'(pop[l]);
      end
    end
  end

  // Head timers, counting while a shown record waits
  always_comb begin
    waiting = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      waiting |= (shown[l] != '0) & (head_wait[l] != 6'(TIMEOUT));
    end
  end

  pfb_clock_gate u_wait_gate (
    .clk(clk),
    .enable((hold | (|pop) | waiting) | ~rst_n),
    .scan_en(scan_en),
    .gclk(wait_clk)
  );

  always_ff @(posedge wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_wait <= '0;
    end else if (hold) begin
      head_wait <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (pop[l]) begin
          head_wait[l] <= '0;
        end else if (shown[l] != '0 && head_wait[l] != 6'(TIMEOUT)) begin
          head_wait[l] <= head_wait[l] + 6'd1;
        end
      end
    end
  end

  // Channels of the queued records, one gate a lane
  for (genvar l = 0; l < LANES; l++) begin : g_queue
    logic queue_clk;
    logic [DEPTH-1:0][6:0] channels;

    pfb_clock_gate u_gate (
      .clk(clk),
      .enable((first_write & (meas_lane == 2'(l))) | ~rst_n),
      .scan_en(scan_en),
      .gclk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      channels[first_entry] <= meas_channel;
    end

    assign queued_channel[l] = channels;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_head
    assign head_valid[l] = (shown[l] != '0);
    assign head_channel[l] = queued_channel[l][head[l]];
    assign head_entry[l] = head[l];
    assign head_expired[l] = (head_wait[l] == 6'(TIMEOUT));
  end

  // Aiding-valid flags and the restart bit
  logic flags_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_valid <= 1'b0;
    end else if (hold) begin
      restart_valid <= 1'b0;
    end else begin
      restart_valid <= aid_write & aid_hold[56];
    end
  end

  pfb_clock_gate u_flags_gate (
    .clk(clk),
    .enable((hold | aid_clear | aid_write) | ~rst_n),
    .scan_en(scan_en),
    .gclk(flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      aid_flags <= '0;
      restart_channel <= '0;
    end else if (hold) begin
      aid_flags <= '0;
    end else begin
      if (aid_clear) begin
        aid_flags[aid_clear_channel] <= 1'b0;
      end
      if (aid_write) begin
        aid_flags[aid_channel] <= 1'b1;
      end
      restart_channel <= aid_channel;
    end
  end

  // Idle for the configuration copy
  logic [6:0] quiet_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (meas_valid) begin
      quiet_count <= '0;
    end else if (int'(quiet_count) != QUIET_CYCLES) begin
      quiet_count <= quiet_count + 7'd1;
    end
  end

  // Before a set has landed no record can enter, so a held meas_valid must
  // not stop the copy: that would keep the ready outputs low for good.
  assign idle = ((int'(quiet_count) == QUIET_CYCLES) | ~cfg_landed) & ~meas_full & ~second_full & ~aid_full & (count == '0);

  // Dropped records
  // With 128 channels served no channel number lies above the range, so the
  // counters read 0 and have no registers.
  if (SERVED < 128) begin : g_dropped
    logic dropped_clk;

    pfb_clock_gate u_dropped_gate (
      .clk(clk),
      .enable(((meas_drop | aid_drop) & ~hold) | ~rst_n),
      .scan_en(scan_en),
      .gclk(dropped_clk)
    );

    always_ff @(posedge dropped_clk or negedge rst_n) begin
      if (!rst_n) begin
        meas_dropped <= '0;
        aid_dropped <= '0;
      end else begin
        if (meas_drop && !hold) begin
          meas_dropped <= meas_dropped + 32'd1;
        end
        if (aid_drop && !hold) begin
          aid_dropped <= aid_dropped + 32'd1;
        end
      end
    end
  end else begin : g_no_dropped
    assign meas_dropped = '0;
    assign aid_dropped = '0;
  end

endmodule
