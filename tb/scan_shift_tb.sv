// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 256;
  localparam int LONGEST = 4096;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire trig_valid;
  wire [63:0] trig_data;
  wire ring_tx_valid;
  wire [7:0] ring_tx_data;

  int length [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int finished = 0;

  // Hold test mode and shift, with both resets released
  shaoxing_bft dut (
    .clk(clk),
    .rst_n(1'b1),
    .spec_valid(1'b0),
    .spec_data(256'd0),
    .spec_antenna(3'd0),
    .spec_group(3'd0),
    .spec_block(16'd0),
    .trig_valid(trig_valid),
    .trig_data(trig_data),
    .trig_ready(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_rx_valid(1'b0),
    .ring_rx_data(8'd0),
    .ring_tx_valid(ring_tx_valid),
    .ring_tx_data(ring_tx_data),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks at the 20 MHz shift rate, ring_clk a third of a period behind
  always #25 clk = ~clk;
  initial begin
    #17;
    forever #25 ring_clk = ~ring_clk;
  end

  // Shift the pattern into every chain of one clock and compare it at scan_out
  task automatic shift(input int first, input int last, input bit ring);
    int cycles;
    int delay;
    cycles = 0;
    for (int chain = first; chain <= last; chain++) begin
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    cycles += PATTERN;
    $display("shifting chains %0d to %0d on %s for %0d cycles", first, last, ring ? "ring_clk" : "clk", cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (ring) @(negedge ring_clk);
      else @(negedge clk);
      for (int chain = first; chain <= last; chain++) begin
        delay = cycle - length[chain];
        if (delay >= 0 && delay < PATTERN) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][delay]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              $display("chain %0d: shift %0d gave %b at scan_out, expected pattern bit %0d = %b",
                       chain, cycle, scan_out[chain], delay, pattern[chain][delay]);
            end
          end
        end
        if (delay == 0) begin
          $display("chain %0d: first pattern bit due at scan_out after %0d shifts", chain, cycle);
        end
        scan_in[chain] = (cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 250 == 249) begin
        $display("%s: %0d of %0d shifts", ring ? "ring_clk" : "clk", cycle + 1, cycles);
      end
    end
    finished++;
  endtask

  initial begin
    // Read the chain lengths traced from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1 || value > LONGEST) begin
        $display("SCAN SHIFT FAIL no usable +length%0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Start each pattern with 1100 and 10 runs, shifted in from bit 0, then random bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 32'h5555_3333};
    end

    fork
      shift(0, CHAINS - 2, 1'b0);
      shift(CHAINS - 1, CHAINS - 1, 1'b1);
    join

    // Judge every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong", chain, length[chain], compared[chain],
               mismatches[chain]);
      if (compared[chain] != PATTERN || mismatches[chain] != 0) begin
        $display("SCAN SHIFT FAIL chain %0d", chain);
        $fatal(1);
      end
    end
    $display("SCAN SHIFT PASS %0d chains", CHAINS);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #((LONGEST + PATTERN) * 50 + 1000);
    $display("SCAN SHIFT FAIL watchdog expired");
    $fatal(1);
  end

endmodule
