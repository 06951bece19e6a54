// Corner turn rotators

module corner_turn (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] beat_data,
  input  logic [2:0]   beat_antenna,
  input  logic [2:0]   beat_group,
  input  logic [1:0]   beat_slot,
  input  logic         beat_write,
  output logic         write_select_n,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,
  input  logic [255:0] read_data,
  input  logic [2:0]   fetch_offset,
  output logic [255:0] sample_data
);

  // Rotate the beat into the bank write registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_select_n <= 1'b1;
    else
      write_select_n <= !beat_write;
  end

  always_ff @(posedge clk) begin
    write_address <= {beat_slot, beat_group, beat_antenna};
    for (int bank = 0; bank < 8; bank++) begin
      write_data[32*bank +: 32] <= beat_data[32*3'(bank - beat_antenna) +: 32];
    end
  end

  // Rotate the read words back to antenna order. Each antenna registers its
  // own bank index, so that each copy drives only its own slice of the
  // rotator and no adder sits on the select. keep stops synthesis from merging
  // the copies, whose bits repeat across antennas.
  for (genvar antenna = 0; antenna < 8; antenna++) begin : rotate
    logic [2:0] sample_bank;

    (* keep *)
    always_ff @(posedge clk)
      sample_bank <= fetch_offset + 3'(antenna);

    assign sample_data[32*antenna +: 32] = read_data[32*sample_bank +: 32];
  end

endmodule
