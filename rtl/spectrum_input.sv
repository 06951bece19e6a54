// Spectrum input and block tracking

module spectrum_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         spec_valid,
  input  logic [255:0] spec_data,
  input  logic [2:0]   spec_antenna,
  input  logic [2:0]   spec_group,
  input  logic [15:0]  spec_block,
  input  logic         read_busy,
  output logic [255:0] beat_data,
  output logic [2:0]   beat_antenna,
  output logic [2:0]   beat_group,
  output logic [1:0]   beat_slot,
  output logic         beat_write,
  output logic         block_complete,
  output logic [15:0]  complete_block,
  output logic         event_beat_repeated,
  output logic         event_block_abandoned,
  output logic         event_beat_old,
  output logic         event_beat_busy
);

  // Register the port
  logic beat_valid;
  logic [15:0] beat_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= spec_valid;
  end

  always_ff @(posedge clk) begin
    beat_data <= spec_data;
    beat_antenna <= spec_antenna;
    beat_group <= spec_group;
    beat_block <= spec_block;
  end

  assign beat_slot = beat_block[1:0];

  // Hold the filling block
  logic filling;
  logic started;
  logic [15:0] last_block;
  logic [5:0] pairs_seen;
  logic [63:0] seen;

  // Classify the beat
  logic [5:0] pair;
  logic [15:0] age;
  logic current;
  logic repeated;
  logic old;
  logic slot_busy;
  logic start;
  logic first_write;
  logic completes;

  assign pair = {beat_antenna, beat_group};
  assign age = last_block - beat_block;
  assign current = beat_valid && filling && beat_block == last_block;
  assign repeated = current && seen[pair];
  assign old = beat_valid && !current && started && age <= 16'd4;
  assign slot_busy = beat_valid && !current && !old
                     && (block_complete || read_busy) && complete_block[1:0] == beat_slot;
  assign start = beat_valid && !current && !old && !slot_busy;
  assign first_write = current && !seen[pair];
  assign completes = first_write && pairs_seen == 6'd63;
  assign beat_write = current || start;

  // Update the filling block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      started <= 1'b0;
      last_block <= 16'd0;
      pairs_seen <= 6'd0;
    end else if (start) begin
      filling <= 1'b1;
      started <= 1'b1;
      last_block <= beat_block;
      pairs_seen <= 6'd1;
    end else if (first_write) begin
      filling <= !completes;
      pairs_seen <= pairs_seen + 6'd1;
    end
  end

  // Mark the pairs received
  logic seen_load;
  logic seen_clk;

  assign seen_load = start || first_write;

  clock_gate seen_gate (
    .clk(clk),
    .enable(seen_load),
    .test_enable(scan_en),
    .gated_clk(seen_clk)
  );

  always_ff @(posedge seen_clk) begin
    seen <= (start ? 64'd0 : seen) | (64'd1 << pair);
  end

  // Hand a complete block to the reader
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      block_complete <= 1'b0;
    else
      block_complete <= completes;
  end

  always_ff @(posedge clk) begin
    if (completes)
      complete_block <= beat_block;
  end

  // Count beat cases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_beat_repeated <= 1'b0;
      event_block_abandoned <= 1'b0;
      event_beat_old <= 1'b0;
      event_beat_busy <= 1'b0;
    end else begin
      event_beat_repeated <= repeated;
      event_block_abandoned <= start && filling;
      event_beat_old <= old;
      event_beat_busy <= slot_busy;
    end
  end

endmodule
