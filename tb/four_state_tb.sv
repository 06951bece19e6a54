// Shaoxing-BFT four-state start-up check

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 12.121;
  localparam real RING_PERIOD = 100.0;

  logic clk;
  logic rst_n;
  logic spec_valid;
  logic [255:0] spec_data;
  logic [2:0] spec_antenna;
  logic [2:0] spec_group;
  logic [15:0] spec_block;
  logic trig_valid;
  logic [63:0] trig_data;
  logic trig_ready;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_rx_valid;
  logic [7:0] ring_rx_data;
  logic ring_tx_valid;
  logic [7:0] ring_tx_data;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  shaoxing_bft dut (
    .clk(clk),
    .rst_n(rst_n),
    .spec_valid(spec_valid),
    .spec_data(spec_data),
    .spec_antenna(spec_antenna),
    .spec_group(spec_group),
    .spec_block(spec_block),
    .trig_valid(trig_valid),
    .trig_data(trig_data),
    .trig_ready(trig_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_rx_valid(ring_rx_valid),
    .ring_rx_data(ring_rx_data),
    .ring_tx_valid(ring_tx_valid),
    .ring_tx_data(ring_tx_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #7.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Judge each output from the second edge after its domain's release
  integer core_edges;
  integer ring_edges;
  integer errors;
  bit core_judged;
  bit ring_judged;

  initial begin
    core_edges = 0;
    ring_edges = 0;
    errors = 0;
    core_judged = 0;
    ring_judged = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) core_edges = core_edges + 1;
    else core_edges = 0;
    if (core_edges >= 2) core_judged = 1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1) ring_edges = ring_edges + 1;
    else ring_edges = 0;
    if (ring_edges >= 2) ring_judged = 1;
  end

  always @(negedge clk) begin
    if (core_judged && $isunknown(trig_valid)) report("trig_valid", trig_valid);
    if (core_judged && $isunknown(scan_out[6:0])) report("scan_out[6:0]", scan_out[6:0]);
    if (core_judged && trig_valid === 1'b1 && $isunknown(trig_data)) report("trig_data while trig_valid", trig_data);
  end

  always @(negedge ring_clk) begin
    if (ring_judged && $isunknown(ring_tx_valid)) report("ring_tx_valid", ring_tx_valid);
    if (ring_judged && $isunknown(scan_out[7])) report("scan_out[7]", scan_out[7]);
    if (ring_judged && $isunknown(ring_tx_data)) report("ring_tx_data", ring_tx_data);
  end

  task automatic report(input string name, input logic [255:0] value);
    errors = errors + 1;
    if (errors <= 10) $display("FOUR-STATE ERROR %s is %b at %t", name, value[7:0], $realtime);
  endtask

  // Ring frame with one idle cycle after it
  task automatic ring_frame(input logic [63:0] frame);
    for (int i = 0; i < 8; i++) begin
      @(posedge ring_clk);
      #10;
      ring_rx_valid = 1'b1;
      ring_rx_data = frame[63 - 8 * i -: 8];
    end
    @(posedge ring_clk);
    #10;
    ring_rx_valid = 1'b0;
    ring_rx_data = 8'h00;
  endtask

  task automatic stream_block(input logic [15:0] n);
    for (int i = 0; i < 64; i++) begin
      @(posedge clk);
      #3;
      spec_valid = 1'b1;
      spec_block = n;
      spec_antenna = 3'(i / 8);
      spec_group = 3'(i % 8);
      for (int k = 0; k < 8; k++) spec_data[32 * k +: 32] = {16'(i * 7 - k * 13 + n), 16'(k * 29 - i * 5)};
    end
    @(posedge clk);
    #3;
    spec_valid = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("four-state check: every input X except the clocks");
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    spec_valid = 1'bx;
    spec_data = 'x;
    spec_antenna = 'x;
    spec_group = 'x;
    spec_block = 'x;
    trig_ready = 1'bx;
    ring_rx_valid = 1'bx;
    ring_rx_data = 'x;
    scan_mode = 1'bx;
    scan_en = 1'bx;
    scan_in = 'x;
    #250;

    $display("asserting both resets");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #250;

    $display("driving the inputs to idle");
    spec_valid = 1'b0;
    spec_data = '0;
    spec_antenna = '0;
    spec_group = '0;
    spec_block = '0;
    trig_ready = 1'b1;
    ring_rx_valid = 1'b0;
    ring_rx_data = 8'h00;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    #250;

    $display("releasing rst_n, then ring_rst_n");
    @(posedge clk);
    #3;
    rst_n = 1'b1;
    #330;
    @(posedge ring_clk);
    #10;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    $display("idle for 2 us, then a commit and two blocks");
    #2000;
    ring_frame({8'h00, 8'h01, 16'h0010, 32'h2010_001F});
    ring_frame({8'h00, 8'h01, 16'h0001, 32'h0000_0000});
    repeat (20) @(posedge ring_clk);
    stream_block(16'd7);
    stream_block(16'd8);
    repeat (200) @(posedge clk);
    ring_frame({8'h00, 8'h00, 16'h0003, 32'h0000_0000});
    repeat (20) @(posedge ring_clk);

    if (!core_judged || !ring_judged) begin
      $display("FOUR-STATE FAIL the resets were never released");
      $fatal(1);
    end
    if (errors != 0) begin
      $display("FOUR-STATE FAIL %0d unknown values on the outputs after reset", errors);
      $fatal(1);
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
