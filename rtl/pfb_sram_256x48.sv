// 256 x 48 single-port SRAM with its read-data register and BIST entry register.
//
// The functional pins come straight from the caller's flops. The BIST pins pass
// through a register here, at the macro, whose data bits take an edge only
// while BIST runs. Both memory enables are held low while scan_en is high and
// for one cycle on each side of a change of A_BIST_EN, as the macro requires.
// The read-data register takes A_DOUT at the edge after a read and holds it
// until the next one.
module pfb_sram_256x48 (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic men,
  input  logic wen,
  input  logic ren,
  input  logic [7:0] addr,
  input  logic [47:0] din,
  input  logic [47:0] bm,
  output logic [47:0] dout,
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [7:0] bist_addr,
  input  logic [47:0] bist_din,
  input  logic [47:0] bist_bm
);

  // The enable registers take their reset through a synchronizer, so a
  // reset never ends an access inside the macro's setup window.
  logic macro_run;

  pfb_sync #(.WIDTH(1)) u_reset (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(macro_run)
  );

  // BIST register
  logic bist_en_q;
  logic bist_en_last;
  logic bist_men_q;
  logic bist_wen_q;
  logic bist_ren_q;
  logic [7:0] bist_addr_q;
  logic [47:0] bist_din_q;
  logic [47:0] bist_bm_q;

  always_ff @(posedge clk) begin
    if (!macro_run) begin
      bist_en_q <= 1'b0;
      bist_en_last <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_en_last <= bist_en_q;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  // BIST data, loaded only while BIST runs
  logic bist_data_clk;

  pfb_clock_gate u_bist_gate (
    .clk(clk),
    .enable(bist_en | ~rst_n),
    .scan_en(scan_en),
    .gclk(bist_data_clk)
  );

  always_ff @(posedge bist_data_clk) begin
    bist_addr_q <= bist_addr;
    bist_din_q <= bist_din;
    bist_bm_q <= bist_bm;
  end

  // Enable guard around a change of A_BIST_EN and during scan shift
  logic guard;
  logic macro_men;
  logic macro_bist_men;

  assign guard = scan_en | (bist_en != bist_en_q) | (bist_en_q != bist_en_last);
  assign macro_men = men & ~guard;
  assign macro_bist_men = bist_men_q & ~guard;

  logic [47:0] macro_dout;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en_q),
    .A_BIST_MEN(macro_bist_men),
    .A_BIST_WEN(bist_wen_q),
    .A_BIST_REN(bist_ren_q),
    .A_BIST_ADDR(bist_addr_q),
    .A_BIST_DIN(bist_din_q),
    .A_BIST_BM(bist_bm_q)
  );

  // Read-data register
  logic read_done;

  always_ff @(posedge clk) begin
    if (!macro_run) begin
      read_done <= 1'b0;
    end else begin
      read_done <= bist_en_q ? (macro_bist_men & bist_ren_q) : (macro_men & ren);
    end
  end

  logic read_clk;

  pfb_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_done | ~rst_n),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    dout <= macro_dout;
  end

endmodule
