// Behavioural kit cells for the lockstep bench: the clock gate, in place of the kit's cell, and the revision field's tie cells
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// Tie cells of the revision field
module sg13g2_tiehi (
  output logic L_HI
);

  assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
  output logic L_LO
);

  assign L_LO = 1'b0;

endmodule
