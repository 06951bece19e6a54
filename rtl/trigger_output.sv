// Trigger word FIFO and port

module trigger_output #(
  parameter int BEAMS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             mask,
  input  logic             mask_first,
  input  logic [15:0]      complete_block,
  input  logic             trigger_valid,
  input  logic [BEAMS-1:0] trigger_crossing,
  input  logic [2:0]       trigger_strongest,
  input  logic [28:0]      trigger_power,
  input  logic             trig_ready,
  output logic             trig_valid,
  output logic [63:0]      trig_data,
  output logic             event_trigger_sent,
  output logic             event_trigger_lost
);

  localparam int WIDTH = 56 + BEAMS;

  // Count the masked bins
  logic [6:0] masked_count;
  logic [6:0] masked;

  always_ff @(posedge clk) begin
    masked_count <= (mask_first ? 7'd0 : masked_count) + 7'(mask);
    masked <= masked_count;
  end

  // Keep the block number until its word is formed
  logic block_load;
  logic block_clk;
  logic [15:0] block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      block_load <= 1'b0;
    else
      block_load <= mask_first;
  end

  clock_gate block_gate (
    .clk(clk),
    .enable(block_load),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block <= complete_block;
  end

  // Push, pop or lose a word
  logic [3:0] occupied;
  logic pop;
  logic push;
  logic lost;
  logic lost_pending;
  logic [WIDTH-1:0] word;

  assign pop = occupied[0] && trig_ready;
  assign push = trigger_valid && (!occupied[3] || pop);
  assign lost = trigger_valid && occupied[3] && !pop;
  assign word = {lost_pending, masked, trigger_power, trigger_strongest, trigger_crossing, block};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pending <= 1'b0;
      event_trigger_sent <= 1'b0;
      event_trigger_lost <= 1'b0;
    end else begin
      if (lost)
        lost_pending <= 1'b1;
      else if (push)
        lost_pending <= 1'b0;
      event_trigger_sent <= push;
      event_trigger_lost <= lost;
    end
  end

  // Shift the entries towards the output register
  logic [WIDTH-1:0] entries [4];
  logic [3:0] place;
  logic [3:0] advance;
  logic [3:0] occupied_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic below;
      logic above;
      below = (i == 0) ? 1'b1 : occupied[i-1];
      above = (i == 3) ? 1'b0 : occupied[i+1];
      place[i] = push && (pop ? occupied[i] && !above : below && !occupied[i]);
      advance[i] = pop && above;
      occupied_next[i] = (pop ? above : occupied[i]) || place[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      occupied <= 4'd0;
    else
      occupied <= occupied_next;
  end

  for (genvar i = 0; i < 4; i++) begin : entry
    logic entry_clk;
    logic [WIDTH-1:0] stored;
    logic [WIDTH-1:0] following;

    clock_gate entry_gate (
      .clk(clk),
      .enable(place[i] || advance[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    if (i == 3) begin : tail
      assign following = word;
    end else begin : inner
      assign following = place[i] ? word : entries[i+1];
    end

    always_ff @(posedge entry_clk) begin
      stored <= following;
    end

    assign entries[i] = stored;
  end

  // Drive the port from the head entry
  assign trig_valid = occupied[0];
  assign trig_data = {entries[0][WIDTH-1], 3'd0, entries[0][WIDTH-2:16+BEAMS], 5'(entries[0][16 +: BEAMS]), entries[0][15:0]};

endmodule
