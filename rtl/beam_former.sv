// Beam former for one beam

module beam_former (
  input  logic        clk,
  input  logic [31:0] sample_real,
  input  logic [31:0] sample_imag,
  input  logic [39:0] weight_real,
  input  logic [39:0] weight_imag,
  output logic [11:0] beam_real,
  output logic [11:0] beam_imag
);

  // Form the complex product of each antenna
  logic signed [8:0] xr [8];
  logic signed [8:0] xi [8];
  logic signed [8:0] wr [8];
  logic signed [8:0] wi [8];
  logic signed [8:0] product_real [8];
  logic signed [8:0] product_imag [8];

  always_comb begin
    for (int antenna = 0; antenna < 8; antenna++) begin
      xr[antenna] = 9'(signed'(sample_real[4*antenna +: 4]));
      xi[antenna] = 9'(signed'(sample_imag[4*antenna +: 4]));
      wr[antenna] = 9'(signed'(weight_real[5*antenna +: 5]));
      wi[antenna] = 9'(signed'(weight_imag[5*antenna +: 5]));
    end
  end

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 8; antenna++) begin
      product_real[antenna] <= xr[antenna] * wr[antenna] - xi[antenna] * wi[antenna];
      product_imag[antenna] <= xr[antenna] * wi[antenna] + xi[antenna] * wr[antenna];
    end
  end

  // Sum over the antennas
  logic signed [11:0] sum_real;
  logic signed [11:0] sum_imag;

  always_comb begin
    sum_real = 12'sd0;
    sum_imag = 12'sd0;
    for (int antenna = 0; antenna < 8; antenna++) begin
      sum_real = sum_real + 12'(product_real[antenna]);
      sum_imag = sum_imag + 12'(product_imag[antenna]);
    end
  end

  always_ff @(posedge clk) begin
    beam_real <= sum_real;
    beam_imag <= sum_imag;
  end

endmodule
