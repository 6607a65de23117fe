// Metal-programmable revision field: the version byte of the ID register.
//
// Each bit has a tie-high and a tie-low cell of the kit side by side, and the
// bit's net is on one of them. Both cells stay through synthesis and layout
// (dont_touch), and the layout places all sixteen in one group beside the
// register file, so that a later revision changes the value by moving each
// bit's net from one cell to the other in metal and via only. VALUE is the
// revision that the base layers carry.
module pfb_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] rev
);

  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI(high)
    );

    sg13g2_tielo u_low (
      .L_LO(low)
    );

    assign rev[i] = VALUE[i] ? high : low;
  end

endmodule
