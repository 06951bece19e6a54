// Phase ramp and weight table

module phase_generator (
  input  logic        clk,
  input  logic        first,
  input  logic [11:0] phase_start,
  input  logic [11:0] phase_increment,
  output logic [4:0]  weight_real,
  output logic [4:0]  weight_imag
);

  // Look up round(15 sin((p + 1/2) 2 pi / 64))
  function automatic logic [4:0] sine(input logic [5:0] step);
    logic [3:0] index;
    logic [4:0] magnitude;
    index = step[4] ? ~step[3:0] : step[3:0];
    case (index)
      4'd0:  magnitude = 5'd1;
      4'd1:  magnitude = 5'd2;
      4'd2:  magnitude = 5'd4;
      4'd3:  magnitude = 5'd5;
      4'd4:  magnitude = 5'd6;
      4'd5:  magnitude = 5'd8;
      4'd6:  magnitude = 5'd9;
      4'd7:  magnitude = 5'd10;
      4'd8:  magnitude = 5'd11;
      4'd9:  magnitude = 5'd12;
      4'd10: magnitude = 5'd13;
      4'd11: magnitude = 5'd14;
      4'd12: magnitude = 5'd14;
      default: magnitude = 5'd15;
    endcase
    return step[5] ? -magnitude : magnitude;
  endfunction

  // Restart the ramp at bin 0 and step once per bin
  logic [11:0] phase;
  logic [11:0] current;

  assign current = first ? phase_start : phase;

  always_ff @(posedge clk) begin
    phase <= current + phase_increment;
    weight_real <= sine(current[11:6] + 6'd16);
    weight_imag <= sine(current[11:6]);
  end

endmodule
