// Shaoxing-BFT top

module shaoxing_bft #(
  parameter int BEAMS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         spec_valid,
  input  logic [255:0] spec_data,
  input  logic [2:0]   spec_antenna,
  input  logic [2:0]   spec_group,
  input  logic [15:0]  spec_block,
  output logic         trig_valid,
  output logic [63:0]  trig_data,
  input  logic         trig_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_rx_valid,
  input  logic [7:0]   ring_rx_data,
  output logic         ring_tx_valid,
  output logic [7:0]   ring_tx_data,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 8'd0;

  // Synchronize the resets
  logic core_rst_n;
  logic ring_core_rst_n;

  reset_sync core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(core_rst_n)
  );

  reset_sync ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(ring_core_rst_n)
  );

  // Connect the ring and the settings
  logic [BEAMS-1:0] prog_enable;
  logic [3:0] prog_noise_shift;
  logic [7:0] prog_median_step;
  logic [7:0] prog_mask_multiple;
  logic [31:0] prog_requant_shift;
  logic [8*BEAMS-1:0] prog_threshold;
  logic [96*BEAMS-1:0] prog_phase_start;
  logic [96*BEAMS-1:0] prog_phase_increment;
  logic commit_request;
  logic commit_acknowledge;
  logic snapshot_request;
  logic snapshot_acknowledge;
  logic [127:0] hold_counters;
  logic [29*BEAMS-1:0] hold_noise_level;
  logic core_reset_flag;

  logic [BEAMS-1:0] cfg_enable;
  logic [3:0] cfg_noise_shift;
  logic [7:0] cfg_median_step;
  logic [7:0] cfg_mask_multiple;
  logic [31:0] cfg_requant_shift;
  logic [8*BEAMS-1:0] cfg_threshold;
  logic [96*BEAMS-1:0] cfg_phase_start;
  logic [96*BEAMS-1:0] cfg_phase_increment;
  logic cfg_restart;

  logic read_start;
  logic block_boundary;
  logic pipeline_idle;
  logic restart_taken;
  logic event_beat_repeated;
  logic event_block_abandoned;
  logic event_beat_old;
  logic event_beat_busy;
  logic event_block_late;
  logic event_trigger_sent;
  logic event_trigger_lost;
  logic [29*BEAMS-1:0] noise_level;

  ring_node #(.BEAMS(BEAMS)) ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_core_rst_n),
    .scan_en(scan_en),
    .ring_rx_valid(ring_rx_valid),
    .ring_rx_data(ring_rx_data),
    .ring_tx_valid(ring_tx_valid),
    .ring_tx_data(ring_tx_data),
    .prog_enable(prog_enable),
    .prog_noise_shift(prog_noise_shift),
    .prog_median_step(prog_median_step),
    .prog_mask_multiple(prog_mask_multiple),
    .prog_requant_shift(prog_requant_shift),
    .prog_threshold(prog_threshold),
    .prog_phase_start(prog_phase_start),
    .prog_phase_increment(prog_phase_increment),
    .commit_request(commit_request),
    .commit_acknowledge(commit_acknowledge),
    .snapshot_request(snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .hold_counters(hold_counters),
    .hold_noise_level(hold_noise_level),
    .core_reset_flag(core_reset_flag)
  );

  logic block_complete;

  config_registers #(.BEAMS(BEAMS)) settings (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .prog_enable(prog_enable),
    .prog_noise_shift(prog_noise_shift),
    .prog_median_step(prog_median_step),
    .prog_mask_multiple(prog_mask_multiple),
    .prog_requant_shift(prog_requant_shift),
    .prog_threshold(prog_threshold),
    .prog_phase_start(prog_phase_start),
    .prog_phase_increment(prog_phase_increment),
    .commit_request(commit_request),
    .commit_acknowledge(commit_acknowledge),
    .snapshot_request(snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .hold_counters(hold_counters),
    .hold_noise_level(hold_noise_level),
    .core_reset_flag(core_reset_flag),
    .cfg_enable(cfg_enable),
    .cfg_noise_shift(cfg_noise_shift),
    .cfg_median_step(cfg_median_step),
    .cfg_mask_multiple(cfg_mask_multiple),
    .cfg_requant_shift(cfg_requant_shift),
    .cfg_threshold(cfg_threshold),
    .cfg_phase_start(cfg_phase_start),
    .cfg_phase_increment(cfg_phase_increment),
    .cfg_restart(cfg_restart),
    .read_start(read_start),
    .block_boundary(block_boundary),
    .pipeline_idle(pipeline_idle),
    .restart_taken(restart_taken),
    .event_block_complete(block_complete),
    .event_beat_repeated(event_beat_repeated),
    .event_block_abandoned(event_block_abandoned),
    .event_beat_old(event_beat_old),
    .event_beat_busy(event_beat_busy),
    .event_block_late(event_block_late),
    .event_trigger_sent(event_trigger_sent),
    .event_trigger_lost(event_trigger_lost),
    .noise_level(noise_level)
  );

  // Take the spectrum stream
  logic [255:0] beat_data;
  logic [2:0] beat_antenna;
  logic [2:0] beat_group;
  logic [1:0] beat_slot;
  logic beat_write;
  logic [15:0] complete_block;
  logic read_busy;

  spectrum_input spectrum (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .spec_valid(spec_valid),
    .spec_data(spec_data),
    .spec_antenna(spec_antenna),
    .spec_group(spec_group),
    .spec_block(spec_block),
    .read_busy(read_busy),
    .beat_data(beat_data),
    .beat_antenna(beat_antenna),
    .beat_group(beat_group),
    .beat_slot(beat_slot),
    .beat_write(beat_write),
    .block_complete(block_complete),
    .complete_block(complete_block),
    .event_beat_repeated(event_beat_repeated),
    .event_block_abandoned(event_block_abandoned),
    .event_beat_old(event_beat_old),
    .event_beat_busy(event_beat_busy)
  );

  // Turn the corner through the eight banks
  logic write_select_n;
  logic [7:0] write_address;
  logic [255:0] write_data;
  logic read_select_n;
  logic [63:0] read_address;
  logic [255:0] read_data;
  logic sample_valid;
  logic sample_first;
  logic sample_last;
  logic [2:0] fetch_offset;
  logic [255:0] sample_data;
  logic block_decided;

  corner_turn turn (
    .clk(clk),
    .rst_n(core_rst_n),
    .beat_data(beat_data),
    .beat_antenna(beat_antenna),
    .beat_group(beat_group),
    .beat_slot(beat_slot),
    .beat_write(beat_write),
    .write_select_n(write_select_n),
    .write_address(write_address),
    .write_data(write_data),
    .read_data(read_data),
    .fetch_offset(fetch_offset),
    .sample_data(sample_data)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : banks
    sram_bank bank_memory (
      .clk(clk),
      .write_select_n(write_select_n),
      .write_address(write_address),
      .write_data(write_data[32*bank +: 32]),
      .read_select_n(read_select_n),
      .read_address(read_address[8*bank +: 8]),
      .read_data(read_data[32*bank +: 32])
    );
  end

  read_sequencer sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .block_complete(block_complete),
    .read_slot(complete_block[1:0]),
    .block_decided(block_decided),
    .read_busy(read_busy),
    .read_select_n(read_select_n),
    .read_address(read_address),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_last(sample_last),
    .fetch_offset(fetch_offset),
    .read_start(read_start),
    .block_boundary(block_boundary),
    .pipeline_idle(pipeline_idle),
    .event_block_late(event_block_late)
  );

  // Requantize and generate the weights
  logic [31:0] sample_real;
  logic [31:0] sample_imag;
  logic [40*BEAMS-1:0] weight_real;
  logic [40*BEAMS-1:0] weight_imag;

  requantizer requantize (
    .clk(clk),
    .sample_data(sample_data),
    .requant_shift(cfg_requant_shift),
    .sample_real(sample_real),
    .sample_imag(sample_imag)
  );

  for (genvar weight = 0; weight < 8*BEAMS; weight++) begin : phases
    phase_generator generator (
      .clk(clk),
      .first(sample_first),
      .phase_start(cfg_phase_start[12*weight +: 12]),
      .phase_increment(cfg_phase_increment[12*weight +: 12]),
      .weight_real(weight_real[5*weight +: 5]),
      .weight_imag(weight_imag[5*weight +: 5])
    );
  end

  // Form the beams
  logic [12*BEAMS-1:0] beam_real;
  logic [12*BEAMS-1:0] beam_imag;

  for (genvar beam = 0; beam < BEAMS; beam++) begin : beams
    beam_former former (
      .clk(clk),
      .sample_real(sample_real),
      .sample_imag(sample_imag),
      .weight_real(weight_real[40*beam +: 40]),
      .weight_imag(weight_imag[40*beam +: 40]),
      .beam_real(beam_real[12*beam +: 12]),
      .beam_imag(beam_imag[12*beam +: 12])
    );
  end

  // Mask the interference
  logic mask;
  logic mask_first;
  logic mask_last;

  rfi_mask interference (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sample_real(sample_real),
    .sample_imag(sample_imag),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_last(sample_last),
    .median_step(cfg_median_step),
    .mask_multiple(cfg_mask_multiple),
    .mask(mask),
    .mask_first(mask_first),
    .mask_last(mask_last)
  );

  // Accumulate and compare
  logic trigger_valid;
  logic [BEAMS-1:0] trigger_crossing;
  logic [2:0] trigger_strongest;
  logic [28:0] trigger_power;

  beam_power #(.BEAMS(BEAMS)) block_power (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beam_real(beam_real),
    .beam_imag(beam_imag),
    .mask(mask),
    .mask_first(mask_first),
    .mask_last(mask_last),
    .cfg_enable(cfg_enable),
    .cfg_noise_shift(cfg_noise_shift),
    .cfg_threshold(cfg_threshold),
    .cfg_restart(cfg_restart),
    .restart_taken(restart_taken),
    .block_decided(block_decided),
    .noise_level(noise_level),
    .trigger_valid(trigger_valid),
    .trigger_crossing(trigger_crossing),
    .trigger_strongest(trigger_strongest),
    .trigger_power(trigger_power)
  );

  // Send the trigger words
  trigger_output #(.BEAMS(BEAMS)) trigger (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .mask(mask),
    .mask_first(mask_first),
    .complete_block(complete_block),
    .trigger_valid(trigger_valid),
    .trigger_crossing(trigger_crossing),
    .trigger_strongest(trigger_strongest),
    .trigger_power(trigger_power),
    .trig_ready(trig_ready),
    .trig_valid(trig_valid),
    .trig_data(trig_data),
    .event_trigger_sent(event_trigger_sent),
    .event_trigger_lost(event_trigger_lost)
  );

endmodule
