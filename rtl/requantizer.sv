// Requantizer to 4+4 bits

module requantizer (
  input  logic         clk,
  input  logic [255:0] sample_data,
  input  logic [31:0]  requant_shift,
  output logic [31:0]  sample_real,
  output logic [31:0]  sample_imag
);

  // Round, shift and saturate one part
  // Shift 2x by s and round on the last bit. One shifter then serves every s including 0, and the saturation check needs no wide adder.
  function automatic logic [3:0] requantize(input logic [15:0] part, input logic [3:0] shift);
    logic signed [16:0] halved;
    logic [3:0] rounded;
    halved = signed'({part, 1'b0}) >>> shift;
    rounded = halved[4:1] + 4'(halved[0]);
    if (halved > 17'sd14)
      return 4'd7;
    else if (halved < -17'sd15)
      return 4'b1001;
    else
      return rounded;
  endfunction

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 8; antenna++) begin
      sample_real[4*antenna +: 4] <= requantize(sample_data[32*antenna +: 16], requant_shift[4*antenna +: 4]);
      sample_imag[4*antenna +: 4] <= requantize(sample_data[32*antenna+16 +: 16], requant_shift[4*antenna +: 4]);
    end
  end

endmodule
