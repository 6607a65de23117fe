// Switching activity of the scan shift, for the power estimate of shift mode.
// The scan shift bench runs unchanged inside; its dut's nets are written to a
// SAIF file from the first shift edge to the end of the run. The file name
// comes from +saif=PATH.
`timescale 1ns / 1ps

module scan_power_tb;

  parameter int EXTRA = 400;

  // The bench releases both resets after eight clock periods of 40 ns and
  // shifts from the ninth falling edge on (scan_shift_tb).
  localparam realtime SHIFT_START_NS = 340.0;

  scan_shift_tb #(.EXTRA(EXTRA)) u_shift ();

  initial begin
    string path;
    if (!$value$plusargs("saif=%s", path)) begin
      $fatal(1, "scan_power_tb: FAIL no +saif=PATH given");
    end
    #(SHIFT_START_NS);
    $dumpfile(path);
    $dumpvars(1, u_shift.dut);
  end

endmodule
