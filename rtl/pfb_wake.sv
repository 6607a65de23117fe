// Idle control: stops the clock of the four compute stages between epochs.
//
// The block falls asleep once it has been quiet for IDLE_DELAY cycles in a row,
// and every stage gate then closes. A record or an aiding record opens the
// intake gate in the same cycle, straight from the port, and the sequencer,
// common and lane stages follow one edge apart. bist_en opens every stage from
// the next edge. A configuration waiting in the
// crossing opens every gate at once, so it lands in the same cycle as awake.
//
// Quiet means no record queued and no channel in flight, the result port
// empty, no BIST hold, no configuration waiting and the three ports low. The
// registers behind the gates then change only in short tails, which 64 cycles
// flush: the intake's own quiet count (64), the KAPPA_SQ product after a
// landing (26), the status increments (3) and the multiplier and tag pipelines
// of the units (under 10). Every other counter of the units runs only under a
// job, and no job is open while the sequencer is quiet. A sleeping stage reads
// only the ports, the always-on registers and the other stages, and each of
// these wakes the block before it changes what the stage would load.
module pfb_wake #(
  parameter int IDLE_DELAY = 64
) (
  input  logic clk,
  input  logic rst_n,

  input  logic meas_valid,
  input  logic aid_valid,
  input  logic bist_en,
  input  logic quiet,
  input  logic res_valid,
  input  logic bist_hold,
  input  logic cfg_pending,

  output logic intake_enable,
  output logic sequencer_enable,
  output logic common_enable,
  output logic lane_enable,
  output logic asleep
);

  localparam int COUNT_BITS = $clog2(IDLE_DELAY + 1);

  // Quiet cycles in a row
  logic quiet_now;
  logic settled;
  logic [COUNT_BITS-1:0] quiet_count;

  assign quiet_now = quiet & ~res_valid & ~bist_hold & ~cfg_pending & ~meas_valid & ~aid_valid & ~bist_en;
  assign settled = (quiet_count == COUNT_BITS'(IDLE_DELAY));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (!quiet_now) begin
      quiet_count <= '0;
    end else if (!settled) begin
      quiet_count <= quiet_count + COUNT_BITS'(1);
    end
  end

  // Stage enables. The intake takes the ports at once, so the edge that
  // takes the first record is already clocked. Every later stage reads only
  // stages that wake before it, except that the lanes read the sequencer's
  // loads and context slots, which change no earlier than when a record has
  // reached a queue head, three edges after it was taken and once the lanes
  // run. BIST opens all stages at the next edge, because the wrappers and
  // the holds must see bist_en_q as they do awake. At the edge that first
  // samples bist_en only the intake's ready flops change, and they run on the
  // ungated clock, so bist_en stays off the intake gate's enable: the path
  // from the left edge to that gate near the clock root was the tightest of
  // the design (0.16 ns after the tree).
  // A waiting configuration opens them all in its own cycle and keeps them
  // open in the next, so the copy and the landed pulse reach every consumer.
  logic sequencer_on;
  logic common_on;
  logic lane_on;

  assign intake_enable = ~settled | meas_valid | aid_valid | cfg_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequencer_on <= 1'b1;
      common_on <= 1'b1;
      lane_on <= 1'b1;
    end else begin
      sequencer_on <= intake_enable | bist_en;
      common_on <= sequencer_on | bist_en | cfg_pending;
      lane_on <= common_on | bist_en | cfg_pending;
    end
  end

  assign sequencer_enable = sequencer_on | cfg_pending;
  assign common_enable = common_on | cfg_pending;
  assign lane_enable = lane_on | cfg_pending;
  assign asleep = settled;

endmodule
