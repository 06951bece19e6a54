// Block read sequencer

module read_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_complete,
  input  logic [1:0]  read_slot,
  input  logic        block_decided,
  output logic        read_busy,
  output logic        read_select_n,
  output logic [63:0] read_address,
  output logic        sample_valid,
  output logic        sample_first,
  output logic        sample_last,
  output logic [2:0]  fetch_offset,
  output logic        read_start,
  output logic        block_boundary,
  output logic        pipeline_idle,
  output logic        event_block_late
);

  // Start a read two edges after the last beat
  logic launch;
  logic [5:0] bin;
  logic [5:0] next_bin;

  // Drop a block that completes while a read runs. Every block takes at least 64 beats, so completions are 64 cycles apart and this never happens.
  assign read_start = block_complete && !read_busy;
  assign event_block_late = block_complete && read_busy;
  assign launch = read_start || read_busy;
  assign next_bin = read_start ? 6'd0 : bin + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      bin <= 6'd0;
    end else if (launch) begin
      read_busy <= next_bin != 6'd63;
      bin <= next_bin;
    end
  end

  // Launch one bin of every antenna per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_select_n <= 1'b1;
    else
      read_select_n <= !launch;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      read_address[8*bank +: 8] <= {read_slot, next_bin[5:3], 3'(bank - next_bin[2:0])};
    end
  end

  // Follow each bin to the read registers
  logic launch_first;
  logic launch_last;
  logic [2:0] launch_offset;
  logic fetch_valid;
  logic fetch_first;
  logic fetch_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_first <= 1'b0;
      launch_last <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      launch_first <= read_start;
      launch_last <= launch && next_bin == 6'd63;
      fetch_valid <= !read_select_n;
      fetch_first <= launch_first;
      fetch_last <= launch_last;
      sample_valid <= fetch_valid;
      sample_first <= fetch_first;
      sample_last <= fetch_last;
    end
  end

  always_ff @(posedge clk) begin
    launch_offset <= next_bin[2:0];
    fetch_offset <= launch_offset;
  end

  assign block_boundary = fetch_first;

  // Count blocks between read start and trigger decision
  logic [1:0] in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_flight <= 2'd0;
    else
      in_flight <= in_flight + 2'(read_start) - 2'(block_decided);
  end

  assign pipeline_idle = !read_start && in_flight == 2'd0;

endmodule
