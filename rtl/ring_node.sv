// Register ring node

module ring_node #(
  parameter int BEAMS = 3
) (
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 scan_en,
  input  logic                 ring_rx_valid,
  input  logic [7:0]           ring_rx_data,
  output logic                 ring_tx_valid,
  output logic [7:0]           ring_tx_data,
  output logic [BEAMS-1:0]     prog_enable,
  output logic [3:0]           prog_noise_shift,
  output logic [7:0]           prog_median_step,
  output logic [7:0]           prog_mask_multiple,
  output logic [31:0]          prog_requant_shift,
  output logic [8*BEAMS-1:0]   prog_threshold,
  output logic [96*BEAMS-1:0]  prog_phase_start,
  output logic [96*BEAMS-1:0]  prog_phase_increment,
  output logic                 commit_request,
  input  logic                 commit_acknowledge,
  output logic                 snapshot_request,
  input  logic                 snapshot_acknowledge,
  input  logic [127:0]         hold_counters,
  input  logic [29*BEAMS-1:0]  hold_noise_level,
  input  logic                 core_reset_flag
);

  localparam int PHASES = 8 * BEAMS;
  localparam logic [3:0] FRAME_LENGTH = 4'd8;
  localparam logic [3:0] OVERLONG = 4'd9;
  localparam logic [31:0] IDENTITY = {24'h424654, 4'd1, 4'(BEAMS)};

  // Track runs
  logic [3:0] run_length;
  logic idle_seen;
  logic run_ends;
  logic run_accepted;
  logic [3:0] forward_count;
  logic [15:0] discarded_runs;

  assign run_ends = !ring_rx_valid && run_length != 4'd0;
  assign run_accepted = run_ends && idle_seen && run_length == FRAME_LENGTH;

  // Count the run, saturating at nine so that a long run never wraps to eight
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      run_length <= 4'd0;
      idle_seen <= 1'b0;
    end else if (!ring_rx_valid) begin
      run_length <= 4'd0;
      idle_seen <= 1'b1;
    end else if (run_length != OVERLONG) begin
      run_length <= run_length + 4'd1;
    end
  end

  // Count discarded runs
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      discarded_runs <= 16'd0;
    end else if (run_ends && !run_accepted) begin
      discarded_runs <= discarded_runs + 16'd1;
    end
  end

  // Count the bytes left to forward
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      forward_count <= 4'd0;
    end else if (run_accepted) begin
      forward_count <= FRAME_LENGTH;
    end else if (forward_count != 4'd0) begin
      forward_count <= forward_count - 4'd1;
    end
  end

  // Split the frame, valid while its hop count is in the last stage
  logic [7:0] delay_line [9];
  logic frame_head;
  logic [7:0] hop_count;
  logic response;
  logic [4:0] operation;
  logic [15:0] address;
  logic [31:0] write_data;
  logic for_this_node;
  logic passing_on;

  assign frame_head = forward_count == FRAME_LENGTH;
  assign hop_count = delay_line[8];
  assign response = delay_line[7][7];
  assign operation = delay_line[7][4:0];
  assign address = {delay_line[6], delay_line[5]};
  assign write_data = {delay_line[4], delay_line[3], delay_line[2], delay_line[1]};
  assign for_this_node = frame_head && !response && hop_count == 8'd0;
  assign passing_on = frame_head && !response && hop_count != 8'd0;

  // Decode the address
  logic hit_identity;
  logic hit_commit;
  logic hit_snapshot;
  logic hit_status;
  logic hit_control;
  logic hit_requant;
  logic hit_threshold;
  logic hit_phase;
  logic hit_counter;
  logic hit_noise;

  assign hit_identity = address == 16'h0000;
  assign hit_commit = address == 16'h0001;
  assign hit_snapshot = address == 16'h0002;
  assign hit_status = address == 16'h0003;
  assign hit_control = address == 16'h0010;
  assign hit_requant = address == 16'h0011;
  assign hit_threshold = address[15:3] == 13'h0004 && int'(address[2:0]) < BEAMS;
  assign hit_phase = address[15:6] == 10'h004 && int'(address[5:0]) < PHASES;
  assign hit_counter = address[15:3] == 13'h0040;
  assign hit_noise = address[15:3] == 13'h0042 && int'(address[2:0]) < BEAMS;

  // Check the access
  logic commit_acknowledge_seen;
  logic snapshot_acknowledge_seen;
  logic commit_open;
  logic snapshot_open;
  logic is_read;
  logic is_write;
  logic mapped;
  logic holding;
  logic read_only;
  logic write_only;
  logic frame_error;
  logic frame_busy;
  logic read_served;
  logic write_served;

  assign commit_open = commit_request || commit_acknowledge_seen;
  assign snapshot_open = snapshot_request || snapshot_acknowledge_seen;
  assign is_read = operation == 5'd0;
  assign is_write = operation == 5'd1;
  assign mapped = hit_identity || hit_commit || hit_snapshot || hit_status || hit_control
                  || hit_requant || hit_threshold || hit_phase || hit_counter || hit_noise;
  assign holding = hit_counter || hit_noise;
  assign read_only = hit_identity || hit_status || holding;
  assign write_only = hit_commit || hit_snapshot;
  assign frame_error = !mapped || !(is_read || is_write) || (is_read && write_only)
                       || (is_write && read_only);
  assign frame_busy = !frame_error && (commit_open || snapshot_open) && (is_write || holding);
  assign read_served = for_this_node && !frame_error && !frame_busy && is_read;
  assign write_served = for_this_node && !frame_error && !frame_busy && is_write;

  // Select the read value
  logic core_reset_seen;
  logic [127:0] held_counters;
  logic [29*BEAMS-1:0] held_noise_level;
  logic [31:0] status_value;
  logic [31:0] control_value;
  logic [31:0] threshold_value;
  logic [31:0] phase_value;
  logic [31:0] counter_value;
  logic [31:0] noise_value;
  logic [31:0] read_value;

  assign status_value = {discarded_runs, 13'd0, core_reset_seen, snapshot_open, commit_open};
  assign control_value = {prog_mask_multiple, prog_median_step, 4'd0, prog_noise_shift, 8'(prog_enable)};
  assign threshold_value = {24'd0, prog_threshold[8*address[2:0] +: 8]};
  assign phase_value = {4'd0, prog_phase_increment[12*address[5:0] +: 12], 4'd0,
                        prog_phase_start[12*address[5:0] +: 12]};
  assign counter_value = {16'd0, held_counters[16*address[2:0] +: 16]};
  assign noise_value = {3'd0, held_noise_level[29*address[2:0] +: 29]};

  assign read_value = ({32{hit_identity}} & IDENTITY)
                      | ({32{hit_status}} & status_value)
                      | ({32{hit_control}} & control_value)
                      | ({32{hit_requant}} & prog_requant_shift)
                      | ({32{hit_threshold}} & threshold_value)
                      | ({32{hit_phase}} & phase_value)
                      | ({32{hit_counter}} & counter_value)
                      | ({32{hit_noise}} & noise_value);

  // Delay the bytes and insert the response
  always_ff @(posedge ring_clk) begin
    delay_line[0] <= ring_rx_data;
    delay_line[1] <= delay_line[0];
    delay_line[2] <= read_served ? read_value[7:0] : delay_line[1];
    delay_line[3] <= read_served ? read_value[15:8] : delay_line[2];
    delay_line[4] <= read_served ? read_value[23:16] : delay_line[3];
    delay_line[5] <= read_served ? read_value[31:24] : delay_line[4];
    delay_line[6] <= delay_line[5];
    delay_line[7] <= delay_line[6];
    delay_line[8] <= for_this_node ? {1'b1, frame_busy, frame_error, operation} : delay_line[7];
  end

  // Drive the outgoing byte
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_tx_valid <= 1'b0;
      ring_tx_data <= 8'd0;
    end else if (forward_count != 4'd0) begin
      ring_tx_valid <= 1'b1;
      ring_tx_data <= passing_on ? hop_count - 8'd1 : delay_line[8];
    end else begin
      ring_tx_valid <= 1'b0;
      ring_tx_data <= 8'd0;
    end
  end

  // Synchronize the answers
  sync_2ff commit_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(commit_acknowledge),
    .q(commit_acknowledge_seen)
  );

  sync_2ff snapshot_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(snapshot_acknowledge),
    .q(snapshot_acknowledge_seen)
  );

  sync_2ff core_reset_flag_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_reset_flag),
    .q(core_reset_seen)
  );

  // Raise and drop the requests
  logic snapshot_taken;

  assign snapshot_taken = snapshot_request && snapshot_acknowledge_seen;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit_request <= 1'b0;
    end else if (write_served && hit_commit) begin
      commit_request <= 1'b1;
    end else if (commit_acknowledge_seen) begin
      commit_request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (write_served && hit_snapshot) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_acknowledge_seen) begin
      snapshot_request <= 1'b0;
    end
  end

  // Copy the holding registers
  // The copy also needs the request high, so that an acknowledge left over from before a ring reset
  // cannot refill the cleared copy.
  logic held_clk;

  clock_gate held_gate (
    .clk(ring_clk),
    .enable(snapshot_taken),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      held_counters <= '0;
      held_noise_level <= '0;
    end else begin
      held_counters <= hold_counters;
      held_noise_level <= hold_noise_level;
    end
  end

  // Store the programmed setting
  // Writes are refused while a request is open, so the clk side can copy these bits without tearing.
  logic control_clk;
  logic requant_clk;

  clock_gate control_gate (
    .clk(ring_clk),
    .enable(write_served && hit_control),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      prog_enable <= '0;
      prog_noise_shift <= 4'd0;
      prog_median_step <= 8'd0;
      prog_mask_multiple <= 8'd0;
    end else begin
      prog_enable <= write_data[BEAMS-1:0];
      prog_noise_shift <= write_data[11:8];
      prog_median_step <= write_data[23:16];
      prog_mask_multiple <= write_data[31:24];
    end
  end

  clock_gate requant_gate (
    .clk(ring_clk),
    .enable(write_served && hit_requant),
    .test_enable(scan_en),
    .gated_clk(requant_clk)
  );

  always_ff @(posedge requant_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      prog_requant_shift <= 32'd0;
    end else begin
      prog_requant_shift <= write_data;
    end
  end

  genvar b;
  genvar p;

  for (b = 0; b < BEAMS; b++) begin : threshold_register
    logic threshold_clk;
    logic [7:0] threshold;

    clock_gate threshold_gate (
      .clk(ring_clk),
      .enable(write_served && hit_threshold && int'(address[2:0]) == b),
      .test_enable(scan_en),
      .gated_clk(threshold_clk)
    );

    always_ff @(posedge threshold_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        threshold <= 8'd0;
      end else begin
        threshold <= write_data[7:0];
      end
    end

    assign prog_threshold[8*b +: 8] = threshold;
  end

  for (p = 0; p < PHASES; p++) begin : phase_register
    logic phase_clk;
    logic [11:0] start;
    logic [11:0] increment;

    clock_gate phase_gate (
      .clk(ring_clk),
      .enable(write_served && hit_phase && int'(address[5:0]) == p),
      .test_enable(scan_en),
      .gated_clk(phase_clk)
    );

    always_ff @(posedge phase_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        start <= 12'd0;
        increment <= 12'd0;
      end else begin
        start <= write_data[11:0];
        increment <= write_data[27:16];
      end
    end

    assign prog_phase_start[12*p +: 12] = start;
    assign prog_phase_increment[12*p +: 12] = increment;
  end

endmodule
