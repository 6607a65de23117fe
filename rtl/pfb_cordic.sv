// Iterative rotation-mode CORDIC: start takes phase (phi[22:0]), done pulses 21 cycles later, cosine and sine then hold until the next start
module pfb_cordic (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic [22:0] phase,
  output logic done,
  output logic signed [23:0] cosine,
  output logic signed [23:0] sine
);

  import pfb_pkg::*;

  localparam logic signed [23:0] GAIN_INVERSE = 24'sd1273502;
  localparam int ITERATIONS = 20;

  // Iteration count
  logic busy;
  logic [4:0] iteration;
  logic last;

  assign last = iteration == 5'(ITERATIONS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      iteration <= '0;
    end else begin
      done <= busy && last && !start;
      if (start) begin
        busy <= 1'b1;
        iteration <= '0;
      end else if (busy) begin
        iteration <= iteration + 5'd1;
        if (last) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Arctangent table, quarter cycles in Q2.21. The angle of the next iteration is looked up a
  // cycle ahead, so the z update starts from a register.
  function automatic logic [20:0] arctangent(input logic [4:0] index);
    unique case (index)
      5'd0: return 21'd1048576;
      5'd1: return 21'd619011;
      5'd2: return 21'd327068;
      5'd3: return 21'd166025;
      5'd4: return 21'd83335;
      5'd5: return 21'd41708;
      5'd6: return 21'd20859;
      5'd7: return 21'd10430;
      5'd8: return 21'd5215;
      5'd9: return 21'd2608;
      5'd10: return 21'd1304;
      5'd11: return 21'd652;
      5'd12: return 21'd326;
      5'd13: return 21'd163;
      5'd14: return 21'd81;
      5'd15: return 21'd41;
      5'd16: return 21'd20;
      5'd17: return 21'd10;
      5'd18: return 21'd5;
      5'd19: return 21'd3;
      default: return '0;
    endcase
  endfunction

  logic [20:0] angle;

  // Rotation
  logic datapath_clk;
  logic signed [23:0] x;
  logic signed [23:0] y;
  logic signed [23:0] z;
  logic [1:0] quadrant;
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  pfb_clock_gate u_datapath_gate (
    .clk(clk),
    .enable((start | busy) | ~rst_n),
    .scan_en(scan_en),
    .gclk(datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      x <= GAIN_INVERSE;
      y <= '0;
      z <= {3'b000, phase[20:0]};
      quadrant <= phase[22:21];
      angle <= arctangent(5'd0);
    end else begin
      angle <= arctangent(iteration + 5'd1);
      if (z[23]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + 24'(angle);
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - 24'(angle);
      end
    end
  end

  // Quadrant. The rotated vector stays within 1.0, so the negations cannot overflow.
  always_comb begin
    unique case (quadrant)
      2'd0: begin
        cosine = x;
        sine = y;
      end
      2'd1: begin
        cosine = -y;
        sine = x;
      end
      2'd2: begin
        cosine = -x;
        sine = -y;
      end
      default: begin
        cosine = y;
        sine = -x;
      end
    endcase
  end

endmodule
