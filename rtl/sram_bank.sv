// SRAM bank with read register

module sram_bank (
  input  logic        clk,
  input  logic        write_select_n,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_select_n,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] port1_data;

  sky130_sram_1kbyte_1rw1r_32x256_8 sram (
    .clk0(clk),
    .csb0(write_select_n),
    .web0(1'b0),
    .wmask0(4'hf),
    .addr0(write_address),
    .din0(write_data),
    .dout0(),
    .clk1(clk),
    .csb1(read_select_n),
    .addr1(read_address),
    .dout1(port1_data)
  );

  // Take dout1 with no logic in front, because the macro drives it only after the falling edge
  always_ff @(posedge clk) begin
    read_data <= port1_data;
  end

endmodule
