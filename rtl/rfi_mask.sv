// Interference mask from running bin medians

module rfi_mask (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] sample_real,
  input  logic [31:0] sample_imag,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic [7:0]  median_step,
  input  logic [7:0]  mask_multiple,
  output logic        mask,
  output logic        mask_first,
  output logic        mask_last
);

  // Follow the bin through the stages
  logic square_valid;
  logic square_first;
  logic square_last;
  logic update_valid;
  logic update_first;
  logic update_last;
  logic compare_valid;
  logic compare_first;
  logic compare_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
      update_valid <= 1'b0;
      update_first <= 1'b0;
      update_last <= 1'b0;
      compare_valid <= 1'b0;
      compare_first <= 1'b0;
      compare_last <= 1'b0;
      mask_first <= 1'b0;
      mask_last <= 1'b0;
    end else begin
      square_valid <= sample_valid;
      square_first <= sample_first;
      square_last <= sample_last;
      update_valid <= square_valid;
      update_first <= square_first;
      update_last <= square_last;
      compare_valid <= update_valid;
      compare_first <= update_first;
      compare_last <= update_last;
      mask_first <= compare_first;
      mask_last <= compare_last;
    end
  end

  // Sum the antenna powers in two halves
  // Three magnitude bits are enough because the requantizer never gives -8.
  function automatic logic [5:0] square(input logic [3:0] part);
    logic [2:0] magnitude;
    magnitude = part[3] ? 3'(-part) : part[2:0];
    return 6'(magnitude) * 6'(magnitude);
  endfunction

  logic [8:0] lower_sum;
  logic [8:0] upper_sum;
  logic [8:0] lower_power;
  logic [8:0] upper_power;

  always_comb begin
    lower_sum = 9'd0;
    upper_sum = 9'd0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      lower_sum = lower_sum + 9'(square(sample_real[4*antenna +: 4])) + 9'(square(sample_imag[4*antenna +: 4]));
      upper_sum = upper_sum + 9'(square(sample_real[4*antenna+16 +: 4])) + 9'(square(sample_imag[4*antenna+16 +: 4]));
    end
  end

  always_ff @(posedge clk) begin
    lower_power <= lower_sum;
    upper_power <= upper_sum;
  end

  // Take the median step with bin 0
  logic [7:0] step;

  always_ff @(posedge clk) begin
    if (square_first)
      step <= median_step;
  end

  // Rotate the median store once per bin
  logic [13:0] store [64];
  logic medians_cleared;
  logic [13:0] median_old;
  logic [13:0] median_last;
  logic [13:0] level;
  logic [13:0] median_new;

  // Read the store as zero after a core reset until every bin has been written once. This avoids a reset on each entry.
  assign median_old = medians_cleared ? 14'd0 : store[0];
  assign median_last = medians_cleared ? 14'd0 : store[63];
  assign level = {10'(lower_power) + 10'(upper_power), 4'd0};

  always_comb begin
    if (level > median_old)
      median_new = median_old + 14'(step);
    else if (level < median_old)
      median_new = median_old > 14'(step) ? median_old - 14'(step) : 14'd0;
    else
      median_new = median_old;
  end

  logic store_clk;

  clock_gate store_gate (
    .clk(clk),
    .enable(update_valid),
    .test_enable(scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    for (int bin = 0; bin < 63; bin++) begin
      store[bin] <= store[bin + 1];
    end
    store[63] <= median_new;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      medians_cleared <= 1'b1;
    else if (update_valid && update_last)
      medians_cleared <= 1'b0;
  end

  // Sum the new medians of bins 0 to 62
  logic [19:0] median_sum;

  always_ff @(posedge clk) begin
    if (compare_valid && !compare_last)
      median_sum <= (compare_first ? 20'd0 : median_sum) + 20'(store[63]);
  end

  // Scale the sum by the mask multiple with bin 0
  // Scale bin 63 apart from bins 0 to 62, because its new median arrives only one cycle before the next block's bin 0 is compared.
  logic [27:0] sum_scaled;
  logic [21:0] last_scaled;
  logic [19:0] sum_seen;
  logic scale_clk;

  assign sum_seen = medians_cleared ? 20'd0 : median_sum;

  clock_gate scale_gate (
    .clk(clk),
    .enable(update_first),
    .test_enable(scan_en),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    sum_scaled <= 28'(mask_multiple) * 28'(sum_seen);
    last_scaled <= 22'(mask_multiple) * 22'(median_last);
  end

  // Compare each old median with the scaled mean
  logic [13:0] median_compare;

  always_ff @(posedge clk) begin
    median_compare <= median_old;
    mask <= 28'({median_compare, 8'd0}) > sum_scaled + 28'(last_scaled);
  end

endmodule
