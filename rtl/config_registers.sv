// Configuration and status registers

module config_registers #(
  parameter int BEAMS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [BEAMS-1:0]     prog_enable,
  input  logic [3:0]           prog_noise_shift,
  input  logic [7:0]           prog_median_step,
  input  logic [7:0]           prog_mask_multiple,
  input  logic [31:0]          prog_requant_shift,
  input  logic [8*BEAMS-1:0]   prog_threshold,
  input  logic [96*BEAMS-1:0]  prog_phase_start,
  input  logic [96*BEAMS-1:0]  prog_phase_increment,
  input  logic                 commit_request,
  output logic                 commit_acknowledge,
  input  logic                 snapshot_request,
  output logic                 snapshot_acknowledge,
  output logic [127:0]         hold_counters,
  output logic [29*BEAMS-1:0]  hold_noise_level,
  output logic                 core_reset_flag,
  output logic [BEAMS-1:0]     cfg_enable,
  output logic [3:0]           cfg_noise_shift,
  output logic [7:0]           cfg_median_step,
  output logic [7:0]           cfg_mask_multiple,
  output logic [31:0]          cfg_requant_shift,
  output logic [8*BEAMS-1:0]   cfg_threshold,
  output logic [96*BEAMS-1:0]  cfg_phase_start,
  output logic [96*BEAMS-1:0]  cfg_phase_increment,
  output logic                 cfg_restart,
  input  logic                 read_start,
  input  logic                 block_boundary,
  input  logic                 pipeline_idle,
  input  logic                 restart_taken,
  input  logic                 event_block_complete,
  input  logic                 event_beat_repeated,
  input  logic                 event_block_abandoned,
  input  logic                 event_beat_old,
  input  logic                 event_beat_busy,
  input  logic                 event_block_late,
  input  logic                 event_trigger_sent,
  input  logic                 event_trigger_lost,
  input  logic [29*BEAMS-1:0]  noise_level
);

  // Synchronize the requests
  logic commit_request_seen;
  logic snapshot_request_seen;

  sync_2ff commit_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(commit_request),
    .q(commit_request_seen)
  );

  sync_2ff snapshot_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(snapshot_request),
    .q(snapshot_request_seen)
  );

  // Sequence the commit
  typedef enum logic [2:0] {
    COMMIT_IDLE,
    COMMIT_STAGED_1,
    COMMIT_STAGED_2,
    COMMIT_STAGED_3,
    COMMIT_KEPT,
    COMMIT_ARMED,
    COMMIT_ANSWERED
  } commit_state_t;

  commit_state_t commit_state;
  commit_state_t commit_next;
  logic staging_load;
  logic commit_kept;
  logic active_load;

  // Keep the staging copy only if the request is still seen three edges later.
  // A ring reset clears the programmed setting before the request falls on this side.
  always_comb begin
    commit_next = commit_state;
    unique case (commit_state)
      COMMIT_IDLE: begin
        if (commit_request_seen)
          commit_next = COMMIT_STAGED_1;
      end
      COMMIT_STAGED_1: begin
        commit_next = COMMIT_STAGED_2;
      end
      COMMIT_STAGED_2: begin
        commit_next = COMMIT_STAGED_3;
      end
      COMMIT_STAGED_3: begin
        if (commit_request_seen)
          commit_next = COMMIT_KEPT;
        else
          commit_next = COMMIT_IDLE;
      end
      COMMIT_KEPT: begin
        if (pipeline_idle)
          commit_next = COMMIT_ANSWERED;
        else if (read_start)
          commit_next = COMMIT_ARMED;
      end
      COMMIT_ARMED: begin
        if (block_boundary)
          commit_next = COMMIT_ANSWERED;
      end
      COMMIT_ANSWERED: begin
        if (!commit_request_seen)
          commit_next = COMMIT_IDLE;
      end
    endcase
  end

  assign staging_load = commit_state == COMMIT_IDLE && commit_request_seen;
  assign commit_kept = commit_state == COMMIT_STAGED_3 && commit_request_seen;
  assign active_load = commit_state != COMMIT_ANSWERED && commit_next == COMMIT_ANSWERED;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_state <= COMMIT_IDLE;
      commit_acknowledge <= 1'b0;
    end else begin
      commit_state <= commit_next;
      commit_acknowledge <= commit_next == COMMIT_ANSWERED;
    end
  end

  // Clear the core reset flag at the keep edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (commit_kept) begin
      core_reset_flag <= 1'b0;
    end
  end

  // Copy the programmed setting
  logic staging_clk;
  logic [BEAMS-1:0] staged_enable;
  logic [3:0] staged_noise_shift;
  logic [7:0] staged_median_step;
  logic [7:0] staged_mask_multiple;
  logic [31:0] staged_requant_shift;
  logic [8*BEAMS-1:0] staged_threshold;
  logic [96*BEAMS-1:0] staged_phase_start;
  logic [96*BEAMS-1:0] staged_phase_increment;

  clock_gate staging_gate (
    .clk(clk),
    .enable(staging_load),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_enable <= '0;
      staged_noise_shift <= 4'd0;
      staged_median_step <= 8'd0;
      staged_mask_multiple <= 8'd0;
      staged_requant_shift <= 32'd0;
      staged_threshold <= '0;
      staged_phase_start <= '0;
      staged_phase_increment <= '0;
    end else begin
      staged_enable <= prog_enable;
      staged_noise_shift <= prog_noise_shift;
      staged_median_step <= prog_median_step;
      staged_mask_multiple <= prog_mask_multiple;
      staged_requant_shift <= prog_requant_shift;
      staged_threshold <= prog_threshold;
      staged_phase_start <= prog_phase_start;
      staged_phase_increment <= prog_phase_increment;
    end
  end

  // Load the active setting
  logic active_clk;

  clock_gate active_gate (
    .clk(clk),
    .enable(active_load),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= '0;
      cfg_noise_shift <= 4'd0;
      cfg_median_step <= 8'd0;
      cfg_mask_multiple <= 8'd0;
      cfg_requant_shift <= 32'd0;
      cfg_threshold <= '0;
      cfg_phase_start <= '0;
      cfg_phase_increment <= '0;
    end else begin
      cfg_enable <= staged_enable;
      cfg_noise_shift <= staged_noise_shift;
      cfg_median_step <= staged_median_step;
      cfg_mask_multiple <= staged_mask_multiple;
      cfg_requant_shift <= staged_requant_shift;
      cfg_threshold <= staged_threshold;
      cfg_phase_start <= staged_phase_start;
      cfg_phase_increment <= staged_phase_increment;
    end
  end

  // Compare the fields that restart the noise levels
  logic restart_fields_change;

  assign restart_fields_change = staged_requant_shift != cfg_requant_shift
                                 || staged_phase_start != cfg_phase_start
                                 || staged_phase_increment != cfg_phase_increment
                                 || staged_threshold != cfg_threshold
                                 || staged_noise_shift != cfg_noise_shift
                                 || staged_mask_multiple != cfg_mask_multiple;

  // Let a new setting win over a take at the same edge, because that take belongs to an older block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_restart <= 1'b1;
    end else if (active_load && restart_fields_change) begin
      cfg_restart <= 1'b1;
    end else if (restart_taken) begin
      cfg_restart <= 1'b0;
    end
  end

  // Count the events
  logic [7:0] events;
  logic [127:0] event_counts;

  assign events = {event_trigger_lost, event_trigger_sent, event_block_late, event_beat_busy,
                   event_beat_old, event_block_abandoned, event_beat_repeated, event_block_complete};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_counts <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (events[i]) begin
          event_counts[16*i +: 16] <= event_counts[16*i +: 16] + 16'd1;
        end
      end
    end
  end

  // Acknowledge the snapshot
  logic snapshot_capture;
  logic holding_clk;

  assign snapshot_capture = snapshot_request_seen && !snapshot_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_seen;
    end
  end

  clock_gate holding_gate (
    .clk(clk),
    .enable(snapshot_capture),
    .test_enable(scan_en),
    .gated_clk(holding_clk)
  );

  // Capture the holding registers
  // These have no reset, so that a core reset cannot tear a value the ring side is copying.
  always_ff @(posedge holding_clk) begin
    hold_counters <= event_counts;
    hold_noise_level <= noise_level;
  end

endmodule
