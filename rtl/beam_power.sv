// Beam power, noise level and threshold compare

module beam_power #(
  parameter int BEAMS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [12*BEAMS-1:0]  beam_real,
  input  logic [12*BEAMS-1:0]  beam_imag,
  input  logic                 mask,
  input  logic                 mask_first,
  input  logic                 mask_last,
  input  logic [BEAMS-1:0]     cfg_enable,
  input  logic [3:0]           cfg_noise_shift,
  input  logic [8*BEAMS-1:0]   cfg_threshold,
  input  logic                 cfg_restart,
  output logic                 restart_taken,
  output logic                 block_decided,
  output logic [29*BEAMS-1:0]  noise_level,
  output logic                 trigger_valid,
  output logic [BEAMS-1:0]     trigger_crossing,
  output logic [2:0]           trigger_strongest,
  output logic [28:0]          trigger_power
);

  // Square the beam of each bin
  logic signed [23:0] re [BEAMS];
  logic signed [23:0] im [BEAMS];
  logic [22:0] power [BEAMS];

  always_comb begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      re[beam] = 24'(signed'(beam_real[12*beam +: 12]));
      im[beam] = 24'(signed'(beam_imag[12*beam +: 12]));
    end
  end

  always_ff @(posedge clk) begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      power[beam] <= 23'(re[beam] * re[beam] + im[beam] * im[beam]);
    end
  end

  // Accumulate the unmasked bins
  logic [28:0] energy [BEAMS];

  always_ff @(posedge clk) begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      energy[beam] <= (mask_first ? 29'd0 : energy[beam]) + (mask ? 29'd0 : 29'(power[beam]));
    end
  end

  // Take the block's fields with bin 0
  logic context_clk;
  logic [BEAMS-1:0] enable;
  logic [3:0] shift;
  logic [8*BEAMS-1:0] threshold;
  logic restart;

  assign restart_taken = mask_first;

  clock_gate context_gate (
    .clk(clk),
    .enable(mask_first),
    .test_enable(scan_en),
    .gated_clk(context_clk)
  );

  always_ff @(posedge context_clk) begin
    enable <= cfg_enable;
    shift <= cfg_noise_shift;
    threshold <= cfg_threshold;
    restart <= cfg_restart;
  end

  // Precompute h * N one beam per cycle, so that one multiplier serves every beam
  // The first product is taken the cycle after the previous block's noise update, which is the latest N can change.
  logic [28:0] noise [BEAMS];
  logic [36:0] bound [BEAMS];
  logic bound_start;
  logic [BEAMS-1:0] bound_select;
  logic [7:0] selected_threshold;
  logic [28:0] selected_noise;
  logic [36:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_start <= 1'b0;
      bound_select <= '0;
    end else begin
      bound_start <= mask_first;
      bound_select <= {bound_select[BEAMS-2:0], bound_start};
    end
  end

  always_comb begin
    selected_threshold = 8'd0;
    selected_noise = 29'd0;
    for (int beam = 0; beam < BEAMS; beam++) begin
      selected_threshold = selected_threshold | (bound_select[beam] ? threshold[8*beam +: 8] : 8'd0);
      selected_noise = selected_noise | (bound_select[beam] ? noise[beam] : 29'd0);
    end
  end

  assign product = 37'(selected_threshold) * 37'(selected_noise);

  for (genvar beam = 0; beam < BEAMS; beam++) begin : bounds
    logic bound_clk;

    clock_gate bound_gate (
      .clk(clk),
      .enable(bound_select[beam]),
      .test_enable(scan_en),
      .gated_clk(bound_clk)
    );

    logic [36:0] stored;

    always_ff @(posedge bound_clk) begin
      stored <= product;
    end

    assign bound[beam] = stored;
  end

  // Decide after the last bin
  logic [15:0] warmup;
  logic warm;
  logic [BEAMS-1:0] crossing;
  logic [BEAMS-1:0] strongest;
  logic [2:0] strongest_index;
  logic [28:0] strongest_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      block_decided <= 1'b0;
    else
      block_decided <= mask_last;
  end

  assign warm = 17'(warmup) >= 17'd1 << shift;

  always_comb begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      crossing[beam] = enable[beam] && !restart && warm && 37'({energy[beam], 4'd0}) > bound[beam];
    end
  end

  // Pick the strongest crossing beam
  logic ahead [BEAMS][BEAMS];

  always_comb begin
    for (int low = 0; low < BEAMS; low++) begin
      for (int high = 0; high < BEAMS; high++) begin
        ahead[low][high] = low < high && energy[low] >= energy[high];
      end
    end
  end

  always_comb begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      strongest[beam] = crossing[beam];
      for (int other = 0; other < BEAMS; other++) begin
        if (other < beam && crossing[other] && ahead[other][beam])
          strongest[beam] = 1'b0;
        if (other > beam && crossing[other] && !ahead[beam][other])
          strongest[beam] = 1'b0;
      end
    end
  end

  always_comb begin
    strongest_index = 3'd0;
    strongest_power = 29'd0;
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (strongest[beam])
        strongest_index = strongest_index | 3'(beam);
      strongest_power = strongest_power | (strongest[beam] ? energy[beam] : 29'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      trigger_valid <= 1'b0;
    else
      trigger_valid <= block_decided && crossing != '0;
  end

  always_ff @(posedge clk) begin
    trigger_crossing <= crossing;
    trigger_strongest <= strongest_index;
    trigger_power <= strongest_power;
  end

  // Step each noise level towards the block power
  // A restart steps by the whole difference, which loads the block power.
  logic signed [29:0] noise_step [BEAMS];
  logic noise_update;

  always_ff @(posedge clk) begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      noise_step[beam] <= (signed'({1'b0, energy[beam]}) - signed'({1'b0, noise[beam]})) >>> (restart ? 4'd0 : shift);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_update <= 1'b0;
      warmup <= 16'd0;
    end else begin
      noise_update <= block_decided;
      if (block_decided)
        warmup <= restart ? 16'd1 : warm ? 16'(17'd1 << shift) : warmup + 16'd1;
    end
  end

  logic noise_clk;

  clock_gate noise_gate (
    .clk(clk),
    .enable(noise_update),
    .test_enable(scan_en),
    .gated_clk(noise_clk)
  );

  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        noise[beam] <= 29'd0;
      end
    end else begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        noise[beam] <= noise[beam] + 29'(noise_step[beam]);
      end
    end
  end

  always_comb begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      noise_level[29*beam +: 29] = noise[beam];
    end
  end

endmodule
