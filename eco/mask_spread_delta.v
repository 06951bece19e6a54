// Mask-spread logic difference

// The logic that the ECO adds to the kit-update database. Its inputs are nets that the
// database already has, its outputs replace the next-state nets of five registers, and
// the five new registers are placed by flow/spread_eco.tcl around it. The equivalence check
// of shaoxing_bft-spread proves the result against the patched RTL's synthesis.
module mask_spread_delta (
  input  wire [3:0]  forward_count,
  input  wire [7:0]  hop_count,
  input  wire [7:0]  command,
  input  wire [15:0] address,
  input  wire        prog_mask_spread,
  input  wire        identity_low_next,
  input  wire        identity_high_next,
  input  wire        control_spread_next,
  output wire        identity_low,
  output wire        identity_high,
  output wire        control_spread,
  input  wire        active_load,
  input  wire        staged_mask_spread,
  input  wire        cfg_mask_spread,
  input  wire        restart_next,
  output wire        restart,
  input  wire [13:0] median_old,
  input  wire [27:0] sum_scaled,
  input  wire [21:0] last_scaled,
  input  wire        compare_first,
  input  wire        compare_last,
  input  wire        spread,
  input  wire        previous_mask,
  input  wire        own_mask,
  output wire        mask
);

  // Decode reads of ID and CONTROL. Neither can be an error or busy frame.
  wire read_here = forward_count == 4'd8 && !command[7] && hop_count == 8'd0 && command[4:0] == 5'd0;
  wire identity_read = read_here && address == 16'h0000;
  wire control_read = read_here && address == 16'h0010;

  // Move the map version from ID bit 4 to bit 5, and return CONTROL bit 12
  assign identity_low = identity_low_next && !identity_read;
  assign identity_high = identity_high_next || identity_read;
  assign control_spread = control_spread_next || (control_read && prog_mask_spread);

  // Restart the noise levels when the active mask_spread changes. restart_next, the frozen
  // design's restart, arrives late (11.9 ns after the edge at ss in run r23), so it enters
  // the last gate, a kit cell that synthesis keeps and the ECO places beside
  // settings.cfg_restart, and the comparison of the two copies is formed apart. Left to
  // synthesis, restart_next entered the first gate of three and crossed two long wires.
  wire restart_change = active_load && (staged_mask_spread != cfg_mask_spread);
  sky130_fd_sc_hd__or2_2 restart_gate (.A(restart_next), .B(restart_change), .X(restart));

  // Exclude the neighbours of masked bins. The look-ahead compare is the median rule's
  // {median_old, 8'd0} > scaled_mean, with scaled_mean = sum_scaled + last_scaled wrapped to
  // 28 bits as in the RTL. It is written as one three-operand sum, so that synthesis maps it
  // as a carry-save row and one carry chain in place of an adder followed by a comparator:
  // with difference = sum_scaled + last_scaled - {median_old, 8'd0} in 30 bits, the median is
  // above the wrapped mean when the difference is negative, or when the sum carries out of
  // 28 bits and 0 <= difference < 2^28.
  wire        carry_out = ({1'b0, sum_scaled} + {7'd0, last_scaled}) >> 28;
  wire [29:0] difference = {2'b00, sum_scaled} + {8'd0, last_scaled} - {8'd0, median_old, 8'd0};
  wire        below = difference[29] || (carry_out && difference[29:28] == 2'b00);
  wire        next_mask = !compare_last && below;
  assign mask = own_mask || (spread && ((previous_mask && !compare_first) || next_mask));

endmodule
