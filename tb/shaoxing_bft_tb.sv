// Shaoxing-BFT testbench

`timescale 1ns/1ps

module shaoxing_bft_tb;

  localparam int MAX_BEAMS = 5;
  localparam int FIFO_DEPTH = 4;
  localparam int WORD_EDGE = 74;
  localparam int READ_EDGE = 2;
  localparam int SLOT_BUSY = 64;
  localparam int MAX_HOLDS = 8 + MAX_BEAMS;
  localparam real RING_PERIOD = 100.0;
  localparam real RING_DRIVE = 10.0;

  // Register map
  localparam logic [15:0] A_ID        = 16'h0000;
  localparam logic [15:0] A_COMMIT    = 16'h0001;
  localparam logic [15:0] A_SNAPSHOT  = 16'h0002;
  localparam logic [15:0] A_STATUS    = 16'h0003;
  localparam logic [15:0] A_CONTROL   = 16'h0010;
  localparam logic [15:0] A_REQUANT   = 16'h0011;
  localparam logic [15:0] A_THRESHOLD = 16'h0020;
  localparam logic [15:0] A_PHASE     = 16'h0100;
  localparam logic [15:0] A_COUNTERS  = 16'h0200;
  localparam logic [15:0] A_NOISE     = 16'h0210;

  localparam int CL_NONE = 0;
  localparam int CL_RO = 1;
  localparam int CL_WO = 2;
  localparam int CL_RW = 3;
  localparam int CL_HOLD = 4;

  // Counters in holding-register order
  localparam int C_COMPLETE = 0;
  localparam int C_REPEATED = 1;
  localparam int C_ABANDONED = 2;
  localparam int C_OLD = 3;
  localparam int C_BUSY = 4;
  localparam int C_LATE = 5;
  localparam int C_SENT = 6;
  localparam int C_LOST = 7;

  // Sources of the expected block results
  localparam int FROM_MODEL = 0;
  localparam int FROM_CASE = 1;

  typedef struct packed {
    logic [31:0] control;
    logic [31:0] requant;
    logic [MAX_BEAMS-1:0][7:0] threshold;
    logic [MAX_BEAMS-1:0][7:0][31:0] phase;
  } setting_t;

  typedef struct packed {
    int e0;
    int d;
    int index;
    logic [15:0] block;
    logic has;
    logic [63:0] word;
    logic [MAX_BEAMS-1:0][31:0] noise;
  } pending_t;

  typedef struct packed {
    int e0;
    int d;
    int index;
    int earliest;
    int slack;
    logic shown;
    logic [63:0] word;
  } fifo_entry_t;

  typedef struct packed {
    int edge_number;
    logic [7:0][15:0] cnt;
    logic [MAX_BEAMS-1:0][31:0] noise;
  } history_t;

  typedef struct packed {
    int t;
    logic [63:0] sent;
    logic exec;
    logic [63:0] got;
    logic [15:0] discarded;
  } ring_frame_t;

  typedef struct packed {
    int t;
    int x;
    int clk_x;
    logic [7:0] cmd;
    logic [15:0] addr;
    logic [31:0] data;
    logic busy;
    logic err;
  } response_t;

  // Ports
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

  // Clocks and edge counts

  real clk_period;
  real clk_drive;
  int clk_edge;
  int ring_edge;
  int ring_clk_at [0:1023];
  string test_name;
  bit judging;

  initial begin
    clk = 1'b0;
    clk_period = 12.121;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_drive = clk_period / 4.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #7.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) clk_edge <= clk_edge + 1;

  always @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
    ring_clk_at[(ring_edge + 1) % 1024] <= clk_edge;
  end

  // Reporting

  int failures;

  function automatic void fail(string message);
    $display("BENCH FAIL %s (test %s, clk edge %0d, ring edge %0d)", message, test_name, clk_edge, ring_edge);
    failures++;
    $fatal(1, "bench stopped");
  endfunction

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  // Register map helpers

  function automatic int reg_class(logic [15:0] a);
    if (a == A_ID || a == A_STATUS) return CL_RO;
    if (a == A_COMMIT || a == A_SNAPSHOT) return CL_WO;
    if (a == A_CONTROL || a == A_REQUANT) return CL_RW;
    if (a >= A_THRESHOLD && a < A_THRESHOLD + beams) return CL_RW;
    if (a >= A_PHASE && a < A_PHASE + 8 * beams) return CL_RW;
    if (a >= A_COUNTERS && a < A_COUNTERS + 8) return CL_HOLD;
    if (a >= A_NOISE && a < A_NOISE + beams) return CL_HOLD;
    return CL_NONE;
  endfunction

  function automatic logic [31:0] rw_mask(logic [15:0] a);
    if (a == A_CONTROL) return 32'hFFFF_0F00 | ((32'd1 << beams) - 1);
    if (a == A_REQUANT) return 32'hFFFF_FFFF;
    if (a >= A_THRESHOLD && a < A_THRESHOLD + beams) return 32'h0000_00FF;
    if (a >= A_PHASE && a < A_PHASE + 8 * beams) return 32'h0FFF_0FFF;
    return 32'h0;
  endfunction

  int beams;

  function automatic logic [31:0] id_value();
    return {24'h424654, 4'd1, 4'(beams)};
  endfunction

  function automatic int prog_count();
    return 2 + 9 * beams;
  endfunction

  // Address of programmed register i: CONTROL, REQUANT, THRESHOLD, PHASE
  function automatic logic [15:0] prog_addr(int i);
    if (i == 0) return A_CONTROL;
    if (i == 1) return A_REQUANT;
    if (i < 2 + beams) return A_THRESHOLD + 16'(i - 2);
    return A_PHASE + 16'(i - 2 - beams);
  endfunction

  // Clear the fields of beams the build does not have
  function automatic setting_t trimmed(setting_t s);
    for (int b = beams; b < MAX_BEAMS; b++) begin
      s.threshold[b] = '0;
      s.phase[b] = '0;
    end
    s.control = s.control & rw_mask(A_CONTROL);
    return s;
  endfunction

  function automatic logic [15:0] hold_addr(int i);
    return i < 8 ? A_COUNTERS + 16'(i) : A_NOISE + 16'(i - 8);
  endfunction

  function automatic int hold_index(logic [15:0] a);
    return a >= A_NOISE ? 8 + int'(a - A_NOISE) : int'(a - A_COUNTERS);
  endfunction

  function automatic logic [31:0] setting_read(setting_t s, logic [15:0] a);
    if (a == A_CONTROL) return s.control;
    if (a == A_REQUANT) return s.requant;
    if (a >= A_THRESHOLD && a < A_THRESHOLD + beams) return 32'(s.threshold[a - A_THRESHOLD]);
    if (a >= A_PHASE && a < A_PHASE + 8 * beams) return s.phase[(a - A_PHASE) / 8][(a - A_PHASE) % 8];
    return 32'h0;
  endfunction

  function automatic void setting_write(ref setting_t s, input logic [15:0] a, input logic [31:0] value);
    logic [31:0] v;
    v = value & rw_mask(a);
    if (a == A_CONTROL) s.control = v;
    else if (a == A_REQUANT) s.requant = v;
    else if (a >= A_THRESHOLD && a < A_THRESHOLD + beams) s.threshold[a - A_THRESHOLD] = v[7:0];
    else if (a >= A_PHASE && a < A_PHASE + 8 * beams) s.phase[(a - A_PHASE) / 8][(a - A_PHASE) % 8] = v;
  endfunction

  function automatic bit restart_fields_differ(setting_t a, setting_t b);
    return a.requant != b.requant || a.phase != b.phase || a.threshold != b.threshold
        || a.control[11:8] != b.control[11:8] || a.control[31:24] != b.control[31:24];
  endfunction

  // Reference arithmetic

  int unsigned med [64];
  longint noise [MAX_BEAMS];
  int warm;
  bit restart;
  setting_t active;

  longint block_power [MAX_BEAMS];
  int block_masked;
  int bin_sum [64];

  logic [255:0] slot_data [4][8][8];

  function automatic int requantize(logic [15:0] x, logic [3:0] s);
    int y;
    y = int'($signed(x));
    if (s != 0) y = (y + (1 << (s - 1))) >>> s;
    if (y > 7) y = 7;
    if (y < -7) y = -7;
    return y;
  endfunction

  function automatic int sine(int p);
    int table_value [16] = '{1, 2, 4, 5, 6, 8, 9, 10, 11, 12, 13, 14, 14, 15, 15, 15};
    int q;
    int i;
    q = (p >> 4) & 3;
    i = p & 15;
    case (q)
      0: return table_value[i];
      1: return table_value[15 - i];
      2: return -table_value[i];
      default: return -table_value[15 - i];
    endcase
  endfunction

  // Compute E, masked count and v of a slot's block
  function automatic void block_arith(int slot, setting_t s);
    int xr [8];
    int xi [8];
    longint med_sum;
    longint u;
    int re;
    int im;
    int phi;
    int p;
    int reg_write;
    int wi;
    logic [31:0] word;
    logic [31:0] ph;
    bit masked;

    med_sum = 0;
    for (int m = 0; m < 64; m++) med_sum += longint'(med[m]);
    u = longint'(s.control[31:24]);
    for (int b = 0; b < MAX_BEAMS; b++) block_power[b] = 0;
    block_masked = 0;

    for (int m = 0; m < 64; m++) begin
      bin_sum[m] = 0;
      for (int a = 0; a < 8; a++) begin
        word = slot_data[slot][a][m / 8][32 * (m % 8) +: 32];
        xr[a] = requantize(word[15:0], s.requant[4 * a +: 4]);
        xi[a] = requantize(word[31:16], s.requant[4 * a +: 4]);
        bin_sum[m] += xr[a] * xr[a] + xi[a] * xi[a];
      end
      masked = 256 * longint'(med[m]) > u * med_sum;
      if (masked) block_masked++;
      for (int b = 0; b < beams; b++) begin
        re = 0;
        im = 0;
        for (int a = 0; a < 8; a++) begin
          ph = s.phase[b][a];
          phi = (int'(ph[11:0]) + m * int'(ph[27:16])) & 4095;
          p = phi >> 6;
          reg_write = sine((p + 16) & 63);
          wi = sine(p);
          re += xr[a] * reg_write - xi[a] * wi;
          im += xr[a] * wi + xi[a] * reg_write;
        end
        if (!masked) block_power[b] += longint'(re * re + im * im);
      end
    end
  endfunction

  function automatic void median_update(setting_t s);
    int unsigned t;
    int unsigned level;
    t = int'(s.control[23:16]);
    for (int m = 0; m < 64; m++) begin
      level = 16 * bin_sum[m];
      if (level > med[m]) med[m] += t;
      else if (level < med[m]) med[m] = med[m] > t ? med[m] - t : 0;
    end
  endfunction

  // Update the noise levels and form the word, lost bit 0
  function automatic logic [63:0] block_decide(logic [15:0] n, setting_t s, bit restarting, output bit has);
    logic [MAX_BEAMS-1:0] crossing;
    int k;
    int strongest;
    logic [63:0] w;
    k = int'(s.control[11:8]);
    crossing = '0;
    if (restarting) begin
      for (int b = 0; b < beams; b++) noise[b] = block_power[b];
      warm = 1;
    end else begin
      for (int b = 0; b < beams; b++) begin
        crossing[b] = s.control[b] && warm >= (1 << k)
                      && 16 * block_power[b] > longint'(s.threshold[b]) * noise[b];
        noise[b] = noise[b] + ((block_power[b] - noise[b]) >>> k);
      end
      warm = warm + 1 > (1 << k) ? (1 << k) : warm + 1;
    end
    has = |crossing;
    strongest = 0;
    for (int b = beams - 1; b >= 0; b--)
      if (crossing[b] && (!crossing[strongest] || block_power[b] >= block_power[strongest])) strongest = b;
    w = '0;
    if (has) begin
      w[15:0] = n;
      w[16 +: MAX_BEAMS] = crossing;
      w[23:21] = 3'(strongest);
      w[52:24] = block_power[strongest][28:0];
      w[59:53] = 7'(block_masked);
    end
    return w;
  endfunction

  function automatic void model_load(setting_t s);
    if (restart_fields_differ(active, s)) restart = 1;
    active = s;
  endfunction

  // Case files

  logic [47:0] case_config [0:4095];
  logic [47:0] case_config2 [0:4095];
  logic [303:0] case_beats [0:32767];
  logic [255:0] case_blocks [0:4095];
  logic [255:0] case_blocks2 [0:4095];
  logic [31:0] case_final [0:63];
  bit case_has2;
  int case_switch;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic void need_file(string path);
    if (!file_exists(path)) fail($sformatf("case file %s is missing", path));
  endfunction

  task automatic load_case(string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    need_file({dir, "config.hex"});
    need_file({dir, "beats.hex"});
    need_file({dir, "blocks.hex"});
    need_file({dir, "final.hex"});
    case_config[0] = '1;
    case_beats[0] = '1;
    case_blocks[0] = '1;
    case_final[0] = '1;
    $readmemh({dir, "config.hex"}, case_config);
    $readmemh({dir, "beats.hex"}, case_beats);
    $readmemh({dir, "blocks.hex"}, case_blocks);
    $readmemh({dir, "final.hex"}, case_final);
    case_has2 = file_exists({dir, "config2.hex"});
    if (case_has2) begin
      need_file({dir, "blocks2.hex"});
      case_config2[0] = '1;
      case_blocks2[0] = '1;
      $readmemh({dir, "config2.hex"}, case_config2);
      $readmemh({dir, "blocks2.hex"}, case_blocks2);
      if (case_config2[0] > 4095 || case_blocks2[0] != case_blocks[0])
        fail($sformatf("%s: bad record count in config2.hex or blocks2.hex", name));
    end
    if (case_config[0] > 4095 || case_beats[0] > 32767 || case_blocks[0] > 4095 || case_final[0] < 8 + 3)
      fail($sformatf("%s: bad record count in a case file", name));
    note($sformatf("case %s: %0d writes, %0d beats, %0d blocks%s", name, case_config[0], case_beats[0],
                   case_blocks[0], case_has2 ? string'(", second setting") : string'("")));
  endtask

  // Core-side reference: block tracking, counters, trigger FIFO

  int expect_from;
  bit core_in_reset;
  int core_r;
  bit started;
  bit filling;
  logic [15:0] fill_block;
  logic [15:0] last_block;
  logic [63:0] seen;
  int busy_until [4];
  int blocks_done;
  int block_e0 [0:4095];
  logic [7:0][15:0] counters;
  logic [MAX_BEAMS-1:0][31:0] noise_levels;
  history_t history [$];
  pending_t pending [$];
  fifo_entry_t fifo [$];
  bit lost_flag;
  int latency_max;
  int words_seen;
  bit model_hold;
  int held_slot;
  logic [15:0] held_block;
  bit held_valid;
  setting_t case_second;
  bit trace_words;
  int reset_release_edge;
  bit request_done;

  function automatic void hist_push(int e);
    history_t h;
    h.edge_number = e;
    h.cnt = counters;
    h.noise = noise_levels;
    if (history.size() > 0 && history[history.size() - 1].edge_number == e)
      history[history.size() - 1] = h;
    else
      history.push_back(h);
  endfunction

  function automatic void count(int which, int e);
    counters[which] = counters[which] + 16'd1;
    hist_push(e);
  endfunction

  function automatic void core_reset_model();
    int e;
    e = clk_edge + 1;
    core_in_reset = 1;
    core_r = -1;
    started = 0;
    filling = 0;
    seen = '0;
    for (int s = 0; s < 4; s++) busy_until[s] = -1000;
    pending.delete();
    fifo.delete();
    lost_flag = 0;
    for (int m = 0; m < 64; m++) med[m] = 0;
    for (int b = 0; b < MAX_BEAMS; b++) noise[b] = 0;
    warm = 0;
    restart = 1;
    active = '0;
    counters = '0;
    noise_levels = '0;
    held_valid = 0;
    hist_push(e);
  endfunction

  // Model a complete block and queue its word
  function automatic void block_done(int e0, logic [15:0] n, int slot);
    pending_t p;
    logic [255:0] record;
    bit has;
    bit mismatch;
    logic [63:0] word;

    count(C_COMPLETE, e0);
    if (blocks_done < 4096) block_e0[blocks_done] = e0;
    p.e0 = e0;
    p.d = e0 + WORD_EDGE;
    p.index = blocks_done;
    p.block = n;
    blocks_done++;

    if (model_hold) begin
      if (held_valid) fail("bench: a second block completed while the model was on hold");
      held_valid = 1;
      held_slot = slot;
      held_block = n;
      return;
    end

    if (expect_from == FROM_CASE && case_has2 && p.index == case_switch) model_load(case_second);
    block_arith(slot, active);
    word = block_decide(n, active, restart, has);
    restart = 0;
    median_update(active);
    for (int b = 0; b < beams; b++) p.noise[b] = 32'(noise[b]);

    if (expect_from == FROM_MODEL) begin
      p.has = has;
      p.word = word;
    end else begin
      if (p.index + 1 > int'(case_blocks[0])) fail($sformatf("block %0d completed beyond the case's %0d blocks", n, case_blocks[0]));
      record = case_blocks[p.index + 1];
      if (case_has2 && p.index >= case_switch) record = case_blocks2[p.index + 1];
      if (case_has2 && p.index == case_switch) record[255:184] = '0;
      if (record[183:168] != n)
        fail($sformatf("block %0d completed where the case expects block %0d (index %0d)", n, record[183:168], p.index));
      p.has = record[191:184] != 0;
      p.word = record[255:192];
      // The directed runs rest on the bench's own arithmetic, so it must agree with every case record
      mismatch = p.has != has || (has && p.word != word) || block_masked != int'(record[167:160]);
      for (int b = 0; b < MAX_BEAMS; b++) if (block_power[b] != longint'(record[159 - 32 * b -: 32])) mismatch = 1;
      if (mismatch)
        fail($sformatf("bench arithmetic differs from the case at block %0d: word %h/%h masked %0d/%0d E0 %0d/%0d",
                       n, word, p.word, block_masked, record[167:160], block_power[0], record[159:128]));
    end
    pending.push_back(p);
  endfunction

  // Finish a held_values block with the setting the test found active
  function automatic void model_release(setting_t s);
    bit has;
    if (!held_valid) fail("bench: no held block to release");
    model_hold = 0;
    held_valid = 0;
    model_load(s);
    block_arith(held_slot, active);
    void'(block_decide(held_block, active, restart, has));
    restart = 0;
    median_update(active);
    if (has) fail($sformatf("bench: held block %0d forms a word, the trial data must not trigger", held_block));
    for (int b = 0; b < beams; b++) noise_levels[b] = 32'(noise[b]);
    hist_push(clk_edge + 1);
  endfunction

  function automatic void take_beat(int e, logic [15:0] n, logic [2:0] a, logic [2:0] g, logic [255:0] d);
    int pair;
    int s;
    logic [15:0] age;
    pair = {a, g};
    s = int'(n[1:0]);
    age = last_block - n;
    if (filling && n == fill_block) begin
      if (seen[pair]) count(C_REPEATED, e);
      slot_data[s][a][g] = d;
      seen[pair] = 1'b1;
      if (&seen) begin
        filling = 0;
        busy_until[s] = e + SLOT_BUSY;
        block_done(e, n, s);
      end
    end else if (started && age <= 16'd4) begin
      count(C_OLD, e);
    end else if (e <= busy_until[s]) begin
      count(C_BUSY, e);
    end else begin
      if (filling) count(C_ABANDONED, e);
      filling = 1;
      started = 1;
      fill_block = n;
      last_block = n;
      seen = '0;
      slot_data[s][a][g] = d;
      seen[pair] = 1'b1;
    end
  endfunction

  // Check the trigger port at edge e, returning 1 on a transfer
  function automatic bit trigger_check(int e, logic v, logic [63:0] data, logic ready);
    fifo_entry_t head;
    if (fifo.size() == 0) begin
      if (v !== 1'b0) fail($sformatf("trig_valid is high at edge %0d with no trigger word expected (trig_data %h)", e, data));
      return 0;
    end
    head = fifo[0];
    if (e < head.earliest) begin
      if (v !== 1'b0) fail($sformatf("trig_valid high at edge %0d, before the word of block %0d is due at edge %0d",
                                     e, head.word[15:0], head.earliest));
      return 0;
    end
    if (v !== 1'b1) begin
      if (head.shown) fail($sformatf("trig_valid fell at edge %0d before the word of block %0d was transferred", e, head.word[15:0]));
      if (e >= head.earliest + head.slack)
        fail($sformatf("no trigger word at edge %0d, the word %h of block %0d (last beat at edge %0d) is due at edge %0d",
                       e, head.word, head.word[15:0], head.e0, head.earliest));
      return 0;
    end
    if (data !== head.word)
      fail($sformatf("trig_data %h at edge %0d, expected %h (block %0d)", data, e, head.word, head.word[15:0]));
    fifo[0].shown = 1;
    if (ready !== 1'b1) return 0;
    if (trace_words) note($sformatf("word %h of block %0d transferred, latency %0d", data, data[15:0], e - head.e0));
    if (e - head.e0 > latency_max) latency_max = e - head.e0;
    words_seen++;
    void'(fifo.pop_front());
    if (fifo.size() > 0) begin
      fifo[0].earliest = fifo[0].d + 1 > e + 1 ? fifo[0].d + 1 : e + 1;
      fifo[0].slack = 1;
    end
    return 1;
  endfunction

  function automatic void word_enters(int e, pending_t p, bit transferred);
    fifo_entry_t f;
    for (int b = 0; b < beams; b++) noise_levels[b] = p.noise[b];
    hist_push(e);
    if (!p.has) return;
    if (fifo.size() >= FIFO_DEPTH) begin
      lost_flag = 1;
      count(C_LOST, e);
      return;
    end
    f.e0 = p.e0;
    f.d = e;
    f.index = p.index;
    f.word = p.word;
    f.word[63] = lost_flag;
    f.shown = 0;
    f.earliest = e + 1;
    f.slack = transferred ? 1 : 0;
    lost_flag = 0;
    count(C_SENT, e);
    fifo.push_back(f);
  endfunction

  function automatic void clk_monitor();
    int e;
    bit transferred;
    e = clk_edge + 1;
    if (rst_n !== 1'b1) begin
      if (!core_in_reset) core_reset_model();
      if (trig_valid !== 1'b0) fail($sformatf("trig_valid is high at edge %0d during the core reset", e));
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      core_r = e;
    end
    transferred = trigger_check(e, trig_valid, trig_data, trig_ready);
    while (pending.size() > 0 && pending[0].d <= e) begin
      if (pending[0].d < e) fail("bench: a block decision was skipped");
      word_enters(e, pending.pop_front(), transferred);
    end
    if (e >= core_r + 2 && spec_valid === 1'b1) take_beat(e, spec_block, spec_antenna, spec_group, spec_data);
  endfunction

  always @(negedge clk) if (judging) clk_monitor();

  always @(negedge rst_n) if (judging) core_reset_model();

  always @(negedge rst_n) begin
    #0.01;
    if (judging && trig_valid !== 1'b0) fail("trig_valid did not fall when rst_n was asserted");
  end

  // Ring-side reference: runs, forwarding, execution

  bit ring_in_reset;
  int ring_r;
  int ring_resets;
  logic [7:0] run_bytes [$];
  int run_start;
  bit run_tainted;
  logic [15:0] discarded;
  logic [8:0] tx_expected [int];
  logic [7:0] tx_mask [int];
  ring_frame_t ring_frames [$];
  response_t responses [int];
  setting_t prog;
  bit request_open;
  bit request_snapshot;
  bit hold_known;
  logic [31:0] hold_expected [MAX_HOLDS];
  logic [2:0] last_status;
  bit trace_ring;

  function automatic void ring_reset_model();
    ring_in_reset = 1;
    ring_r = -1;
    ring_resets++;
    run_bytes.delete();
    run_tainted = 1;
    discarded = '0;
    tx_expected.delete();
    tx_mask.delete();
    ring_frames.delete();
    prog = '0;
    request_open = 0;
    hold_known = 1;
    for (int i = 0; i < MAX_HOLDS; i++) hold_expected[i] = '0;
  endfunction

  function automatic void end_run();
    ring_frame_t f;
    logic [63:0] out;
    logic [63:0] mask;
    if (run_tainted || run_bytes.size() != 8) begin
      discarded = discarded + 16'd1;
      if (trace_ring) note($sformatf("run of %0d bytes from ring edge %0d discarded%s", run_bytes.size(), run_start,
                                     run_tainted ? string'(" (before the first idle cycle)") : string'("")));
      run_bytes.delete();
      return;
    end
    f.t = run_start;
    f.sent = '0;
    for (int i = 0; i < 8; i++) f.sent[63 - 8 * i -: 8] = run_bytes[i];
    f.got = '0;
    f.discarded = discarded;
    mask = '1;
    if (f.sent[55]) begin
      out = f.sent;
      f.exec = 0;
    end else if (f.sent[63:56] != 8'h00) begin
      out = {f.sent[63:56] - 8'd1, f.sent[55:0]};
      f.exec = 0;
    end else begin
      out = {8'h00, 1'b1, 2'b00, f.sent[52:48], f.sent[47:32], 32'h0};
      mask = {8'hFF, 8'h9F, 16'hFFFF, 32'h0};
      f.exec = 1;
    end
    for (int i = 0; i < 8; i++) begin
      tx_expected[run_start + 9 + i] = {1'b1, out[63 - 8 * i -: 8]};
      tx_mask[run_start + 9 + i] = mask[63 - 8 * i -: 8];
    end
    ring_frames.push_back(f);
    run_bytes.delete();
  endfunction

  function automatic void exec_frame(ring_frame_t f);
    response_t r;
    logic [4:0] op;
    logic [15:0] a;
    logic [31:0] sent_data;
    int cls;
    bit bad;
    bit may_busy;
    string where;

    op = f.sent[52:48];
    a = f.sent[47:32];
    sent_data = f.sent[31:0];
    cls = reg_class(a);
    r.t = f.t;
    r.x = f.t + 9;
    r.clk_x = ring_clk_at[(f.t + 9) % 1024];
    r.cmd = f.got[55:48];
    r.addr = a;
    r.data = f.got[31:0];
    r.busy = r.cmd[6];
    r.err = r.cmd[5];
    where = $sformatf("%s of 0x%04h (frame at ring edge %0d)", op == 0 ? string'("read") : op == 1 ? string'("write") : string'("operation"), a, f.t);

    bad = op > 1 || cls == CL_NONE || (op == 0 && cls == CL_WO) || (op == 1 && (cls == CL_RO || cls == CL_HOLD));
    if (bad) begin
      if (!r.err || r.busy) fail($sformatf("%s: response command %h, expected the error bit alone", where, r.cmd));
      if (r.data != sent_data) fail($sformatf("%s: error response changed the data to %h", where, r.data));
    end else begin
      may_busy = op == 1 || cls == CL_HOLD;
      if (r.err) fail($sformatf("%s: unexpected error bit", where));
      if (r.busy) begin
        if (!may_busy) fail($sformatf("%s: busy response, but this read is always served", where));
        if (!request_open) fail($sformatf("%s: busy response with no request open", where));
        if (r.data != sent_data) fail($sformatf("%s: busy response changed the data to %h", where, r.data));
      end else begin
        if (may_busy) request_open = 0;
        if (op == 0) begin
          case (cls)
            CL_RW: if (r.data != setting_read(prog, a))
                     fail($sformatf("%s returned %h, programmed value %h", where, r.data, setting_read(prog, a)));
            CL_HOLD: if (hold_known && r.data != hold_expected[hold_index(a)])
                       fail($sformatf("%s returned %h, holding value %h", where, r.data, hold_expected[hold_index(a)]));
            default:
              if (a == A_ID) begin
                if (beams != 0 && r.data != id_value()) fail($sformatf("ID read %h, expected %h", r.data, id_value()));
              end else begin
                if (r.data[31:16] != f.discarded)
                  fail($sformatf("STATUS.discarded %0d, expected %0d", r.data[31:16], f.discarded));
                if (r.data[15:3] != 0) fail($sformatf("STATUS reserved bits set: %h", r.data));
                if (r.data[1:0] == 2'b11) fail("STATUS shows a commit and a snapshot open together");
                if (r.data[1:0] != 0 && !request_open) fail($sformatf("STATUS %h shows a request open, none can be", r.data));
                if (r.data[1:0] != 0 && r.data[1] != request_snapshot)
                  fail($sformatf("STATUS %h shows the wrong kind of request open", r.data));
                if (r.data[1:0] == 0) request_open = 0;
                last_status = r.data[2:0];
              end
          endcase
        end else begin
          if (cls == CL_RW) setting_write(prog, a, sent_data);
          if (a == A_COMMIT || a == A_SNAPSHOT) begin
            request_open = 1;
            request_snapshot = a == A_SNAPSHOT;
            if (request_snapshot) hold_known = 0;
          end
        end
      end
    end
    if (trace_ring) note($sformatf("%s: response %h", where, f.got));
    responses[f.t] = r;
  endfunction

  function automatic void ring_tx_check(int k);
    logic [8:0] exp;
    logic [7:0] mask;
    ring_frame_t f;
    exp = tx_expected.exists(k) ? tx_expected[k] : 9'h0;
    mask = tx_mask.exists(k) ? tx_mask[k] : 8'hFF;
    if (tx_expected.exists(k)) begin
      tx_expected.delete(k);
      tx_mask.delete(k);
    end
    if (!exp[8]) begin
      if (ring_tx_valid !== 1'b0 || ring_tx_data !== 8'h00)
        fail($sformatf("ring_tx valid %b data %h after ring edge %0d, expected idle with data 0", ring_tx_valid, ring_tx_data, k));
      return;
    end
    if (ring_tx_valid !== 1'b1)
      fail($sformatf("ring_tx_valid low after ring edge %0d, byte %h expected (node delay nine cycles)", k, exp[7:0]));
    if (((ring_tx_data ^ exp[7:0]) & mask) != 0 || $isunknown(ring_tx_data))
      fail($sformatf("ring_tx_data %h after ring edge %0d, expected %h (mask %h)", ring_tx_data, k, exp[7:0], mask));
    if (ring_frames.size() == 0) fail("bench: ring byte expected with no frame pending");
    f = ring_frames[0];
    f.got[63 - 8 * (k - f.t - 9) -: 8] = ring_tx_data;
    ring_frames[0] = f;
    if (k == f.t + 16) begin
      void'(ring_frames.pop_front());
      if (f.exec) exec_frame(f);
      else if (trace_ring) note($sformatf("frame %h from ring edge %0d forwarded as %h", f.sent, f.t, f.got));
    end
  endfunction

  function automatic void ring_monitor();
    int k;
    int e;
    k = ring_edge;
    e = k + 1;
    if (ring_rst_n !== 1'b1) begin
      if (!ring_in_reset) ring_reset_model();
      if (ring_tx_valid !== 1'b0 || ring_tx_data !== 8'h00)
        fail($sformatf("ring_tx valid %b data %h during the ring reset", ring_tx_valid, ring_tx_data));
      return;
    end
    if (ring_in_reset) begin
      ring_in_reset = 0;
      ring_r = e;
    end
    if (e >= ring_r + 2) begin
      if (ring_rx_valid === 1'b1) begin
        if (run_bytes.size() == 0) run_start = e;
        run_bytes.push_back(ring_rx_data);
      end else begin
        if (run_bytes.size() > 0) end_run();
        run_tainted = 0;
      end
    end
    ring_tx_check(k);
  endfunction

  always @(negedge ring_clk) if (judging) ring_monitor();

  always @(negedge ring_rst_n) if (judging) ring_reset_model();

  always @(negedge ring_rst_n) begin
    #0.01;
    if (judging && (ring_tx_valid !== 1'b0 || ring_tx_data !== 8'h00))
      fail("ring_tx did not go idle when ring_rst_n was asserted");
  end

  // Snapshot candidates

  function automatic bit snap_equal(logic [31:0] got [MAX_HOLDS], history_t h);
    for (int i = 0; i < 8; i++) if (got[i] != {16'h0, h.cnt[i]}) return 0;
    for (int b = 0; b < beams; b++) if (got[8 + b] != {3'b000, h.noise[b][28:0]}) return 0;
    return 1;
  endfunction

  function automatic string snap_text(logic [31:0] got [MAX_HOLDS]);
    string s;
    s = "";
    for (int i = 0; i < 8 + beams; i++) s = {s, $sformatf(" %0d", got[i])};
    return s;
  endfunction

  // True when the values match the reference state at some edge in [lo, hi]
  function automatic bit snap_match(logic [31:0] got [MAX_HOLDS], int lo, int hi);
    int first;
    logic [31:0] want [MAX_HOLDS];
    first = 0;
    for (int i = 0; i < history.size(); i++) if (history[i].edge_number <= lo) first = i;
    for (int i = first; i < history.size(); i++) begin
      if (i > first && history[i].edge_number > hi) break;
      if (snap_equal(got, history[i])) return 1;
    end
    for (int i = 0; i < 8; i++) want[i] = {16'h0, history[first].cnt[i]};
    for (int b = 0; b < beams; b++) want[8 + b] = {3'b000, history[first].noise[b][28:0]};
    note($sformatf("snapshot read    %s", snap_text(got)));
    note($sformatf("reference at %0d %s", history[first].edge_number, snap_text(want)));
    return 0;
  endfunction

  // Stimulus: ring

  task automatic ring_drive_run(input logic [7:0] bytes [$], output int t0);
    t0 = 0;
    foreach (bytes[i]) begin
      @(posedge ring_clk);
      #(RING_DRIVE);
      if (i == 0) t0 = ring_edge + 1;
      ring_rx_valid = 1'b1;
      ring_rx_data = bytes[i];
    end
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_rx_valid = 1'b0;
    ring_rx_data = 8'h00;
  endtask

  task automatic ring_send(input logic [63:0] f, output int t0);
    logic [7:0] q [$];
    for (int i = 0; i < 8; i++) q.push_back(f[63 - 8 * i -: 8]);
    ring_drive_run(q, t0);
  endtask

  task automatic ring_wait(input int t0, output response_t r);
    int limit;
    int resets;
    limit = ring_edge + 40;
    resets = ring_resets;
    while (!responses.exists(t0)) begin
      @(posedge ring_clk);
      if (ring_resets != resets) fail("bench: waited for a response across a ring reset");
      if (ring_edge > limit) fail($sformatf("no response to the frame sent at ring edge %0d", t0));
    end
    r = responses[t0];
    responses.delete(t0);
  endtask

  // Wait until every frame sent so far has left the node
  task automatic ring_settle();
    int limit;
    limit = ring_edge + 40;
    while (ring_frames.size() > 0 || run_bytes.size() > 0) begin
      @(posedge ring_clk);
      if (ring_edge > limit) fail("ring frames did not leave the node");
    end
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic reg_access(input logic [4:0] op, input logic [15:0] addr, input logic [31:0] data, output response_t r);
    int t0;
    ring_send({8'h00, 3'b000, op, addr, data}, t0);
    ring_wait(t0, r);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    response_t r;
    reg_access(5'd1, addr, data, r);
    if (r.busy || r.err) fail($sformatf("write of %h to 0x%04h answered busy %b error %b", data, addr, r.busy, r.err));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    response_t r;
    reg_access(5'd0, addr, 32'h0, r);
    if (r.busy || r.err) fail($sformatf("read of 0x%04h answered busy %b error %b", addr, r.busy, r.err));
    data = r.data;
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    if (data != value) fail($sformatf("read of 0x%04h returned %h, expected %h", addr, data, value));
  endtask

  task automatic expect_busy(input logic [4:0] op, input logic [15:0] addr, input logic [31:0] data);
    response_t r;
    reg_access(op, addr, data, r);
    if (!r.busy || r.err) fail($sformatf("access op %0d to 0x%04h answered busy %b error %b, expected busy", op, addr, r.busy, r.err));
  endtask

  task automatic expect_error(input logic [4:0] op, input logic [15:0] addr, input logic [31:0] data);
    response_t r;
    reg_access(op, addr, data, r);
    if (r.busy || !r.err) fail($sformatf("access op %0d to 0x%04h answered busy %b error %b, expected error", op, addr, r.busy, r.err));
  endtask

  task automatic status_read(output logic [31:0] s);
    reg_read(A_STATUS, s);
  endtask

  task automatic wait_closed();
    logic [31:0] s;
    for (int i = 0; i < 40; i++) begin
      status_read(s);
      if (s[1:0] == 2'b00) return;
    end
    fail("a commit or snapshot request stayed open for 40 STATUS reads");
  endtask

  task automatic write_setting(setting_t s, bit changed_only);
    logic [15:0] a;
    s = trimmed(s);
    for (int i = 0; i < prog_count(); i++) begin
      a = prog_addr(i);
      if (!changed_only || setting_read(s, a) != setting_read(prog, a)) reg_write(a, setting_read(s, a));
    end
    if (prog != s) fail("bench: programmed setting differs from the one written");
  endtask

  // Commit with no block in flight, so the setting is active at once
  task automatic commit_idle();
    response_t c;
    reg_access(5'd1, A_COMMIT, 32'h0, c);
    if (c.busy || c.err) fail($sformatf("COMMIT answered busy %b error %b", c.busy, c.err));
    wait_closed();
    model_load(prog);
    if (last_status[2]) fail("STATUS.core_reset still set after a kept commit");
  endtask

  task automatic read_holdings(output logic [31:0] got [MAX_HOLDS]);
    int t [MAX_HOLDS];
    response_t r;
    for (int i = 0; i < 8 + beams; i++) ring_send({8'h00, 8'h00, hold_addr(i), 32'h0}, t[i]);
    for (int i = 0; i < 8 + beams; i++) begin
      ring_wait(t[i], r);
      if (r.busy || r.err) fail($sformatf("holding read of 0x%04h answered busy %b error %b", hold_addr(i), r.busy, r.err));
      got[i] = r.data;
    end
  endtask

  // Snapshot, read every holding register, and match the reference near the copy
  task automatic snapshot_check(input string what, input int lo, input int hi);
    response_t c;
    logic [31:0] got [MAX_HOLDS];
    reg_access(5'd1, A_SNAPSHOT, 32'h0, c);
    if (c.busy || c.err) fail($sformatf("SNAPSHOT answered busy %b error %b", c.busy, c.err));
    wait_closed();
    read_holdings(got);
    if (lo < 0) begin
      lo = c.clk_x - 2;
      hi = c.clk_x + 12;
    end
    if (!snap_match(got, lo, hi)) fail($sformatf("snapshot %s does not match the reference between edges %0d and %0d", what, lo, hi));
    for (int i = 0; i < 8 + beams; i++) hold_expected[i] = got[i];
    hold_known = 1;
    note($sformatf("snapshot %s:%s", what, snap_text(got)));
  endtask

  // Stimulus: spectrum stream

  logic [31:0] seed;

  function automatic logic [31:0] mix32(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] random32();
    seed = mix32(seed + 32'h9e3779b9);
    return seed;
  endfunction

  // Beat data: noise, carriers in bins 9, 33, 50, and strong or weak blocks
  localparam int D_NORMAL = 0;
  localparam int D_WEAK = 1;
  localparam int D_PULSE = 2;
  localparam int D_ZERO = 3;
  localparam int D_STEADY = 4;
  localparam int D_STEADY_HIGH = 5;

  function automatic logic [255:0] beat_data(logic [15:0] n, int a, int g, int kind);
    logic [255:0] d;
    logic [31:0] h;
    int amp;
    int re;
    int im;
    int m;
    d = '0;
    amp = 8 << (a % 4);
    if (kind == D_WEAK) amp = amp / 4;
    if (kind == D_PULSE) amp = amp * 6;
    for (int k = 0; k < 8; k++) begin
      m = 8 * g + k;
      h = mix32({n, 5'(a), 3'(g), 3'(k), 5'd0} ^ 32'h5a17_c3e1);
      re = int'(h[15:0] % (2 * amp + 1)) - amp;
      im = int'(h[31:16] % (2 * amp + 1)) - amp;
      if (kind != D_WEAK && (m == 9 || m == 33 || m == 50)) begin
        re = 3 * amp;
        im = -2 * amp + a;
      end
      if (kind == D_ZERO) begin
        re = 0;
        im = 0;
      end
      // Same in every block: v = 6 in every fourth bin and 2 elsewhere
      if (kind == D_STEADY) begin
        re = a == 0 || (m % 4 == 0 && a < 3) ? 1 : 0;
        im = re;
      end
      // Same in every block: v = 192 in every fourth bin and 64 elsewhere
      if (kind == D_STEADY_HIGH) begin
        re = m % 4 == 0 ? 4 : 2;
        im = m % 4 == 0 ? (a < 4 ? 4 : 0) : 2;
      end
      if (re > 32767) re = 32767;
      if (re < -32768) re = -32768;
      if (im > 32767) im = 32767;
      if (im < -32768) im = -32768;
      d[32 * k +: 32] = {16'(im), 16'(re)};
    end
    return d;
  endfunction

  task automatic spec_idle();
    spec_valid = 1'b0;
    spec_data = {8{random32()}};
    spec_block = random32()[15:0];
    spec_antenna = random32()[2:0];
    spec_group = random32()[2:0];
  endtask

  task automatic beat(input logic [15:0] n, input int a, input int g, input logic [255:0] d);
    @(posedge clk);
    #(clk_drive);
    spec_valid = 1'b1;
    spec_block = n;
    spec_antenna = 3'(a);
    spec_group = 3'(g);
    spec_data = d;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #(clk_drive);
      spec_idle();
    end
  endtask

  // Beat i of a block in one of three orders
  function automatic int pair_of(int i, int order);
    if (order == 1) return 63 - i;
    if (order == 2) return (i * 37 + 11) % 64;
    return i;
  endfunction

  task automatic stream_block(logic [15:0] n, int kind, int order, int gap);
    int p;
    for (int i = 0; i < 64; i++) begin
      if (gap > 0 && i % 16 == 15) idle(gap);
      p = pair_of(i, order);
      beat(n, p / 8, p % 8, beat_data(n, p / 8, p % 8, kind));
    end
    idle(1);
  endtask

  // Wait until every word has left
  task automatic drain();
    int limit;
    limit = clk_edge + 2000;
    idle(1);
    while (pending.size() > 0 || fifo.size() > 0) begin
      @(posedge clk);
      #(clk_drive);
      spec_idle();
      if (clk_edge > limit) fail($sformatf("trigger words did not drain: %0d decisions pending, %0d words in the FIFO",
                                           pending.size(), fifo.size()));
    end
    idle(4);
  endtask

  task automatic tick();
    @(posedge clk);
    #(clk_drive);
  endtask

  task automatic ring_tick();
    @(posedge ring_clk);
    #(RING_DRIVE);
  endtask

  task automatic set_ready(logic value);
    @(posedge clk);
    #(clk_drive);
    trig_ready = value;
  endtask

  // Start-up

  task automatic boot();
    response_t r;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    spec_idle();
    ring_rx_valid = 1'b0;
    ring_rx_data = 8'h00;
    #1;
    judging = 1;
    core_reset_model();
    ring_reset_model();
    repeat (3) @(posedge ring_clk);
    #(RING_DRIVE);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(clk_drive);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    note("resets released");

    // Take the beam count from ID, so that the bench serves every build from 3 to 5 beams
    reg_access(5'd0, A_ID, 32'h0, r);
    if (r.busy || r.err || r.data[31:4] != 28'h4246541 || r.data[3:0] < 4'd3 || r.data[3:0] > 4'd5)
      fail($sformatf("ID reads %h, expected 4246541 followed by a beam count from 3 to 5", r.data));
    beams = int'(r.data[3:0]);
    note($sformatf("ID reads %h: %0d beams", r.data, beams));
  endtask

  // Pulse rst_n from one clk edge to another
  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #(clk_drive);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(clk_drive);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(RING_DRIVE);
    ring_rst_n = 1'b1;
  endtask

  // Settings for the directed runs

  function automatic setting_t make_setting(int variant);
    setting_t s;
    s = '0;
    case (variant)
      0: begin
        s.control = {8'd12, 8'd16, 4'd0, 4'd2, 3'd0, 5'b11111};
        s.requant = 32'h4321_4321;
        s.threshold = {8'd20, 8'd48, 8'd40, 8'd32, 8'd24};
      end
      1: begin
        s.control = {8'd12, 8'd16, 4'd0, 4'd0, 3'd0, 5'b10101};
        s.requant = 32'h4321_4321;
        s.threshold = {8'd60, 8'd30, 8'd18, 8'd28, 8'd22};
      end
      default: begin
        s.control = {8'd12, 8'd16, 4'd0, 4'd0, 3'd0, 5'b01011};
        s.requant = 32'h3432_1234;
        s.threshold = {8'd26, 8'd20, 8'd64, 8'd19, 8'd36};
      end
    endcase
    for (int b = 0; b < beams; b++)
      for (int a = 0; a < 8; a++)
        s.phase[b][a] = {4'h0, 12'((b * 37 + a * 61 + variant * 211) & 4095), 4'h0, 12'((b * 500 + a * 300 + variant * 1000) & 4095)};
    return trimmed(s);
  endfunction

  // Print the largest latency of a run that holds trig_ready high
  function automatic void latency_figure();
    if (words_seen > 0) $display("FIGURE trigger_latency_cycles %0d", latency_max);
    else note("no trigger word in this run, so no latency figure");
  endfunction

  // Case runs

  int stream_first_edge;
  int stream_last_edge;

  // Play beats.hex, committing the second setting so that block case_switch is its first
  task automatic play_case(bit fifo_case, bit phases_case);
    logic [303:0] record;
    int n;
    int target;
    int beat_edge;
    int switch_e0;
    int commit_clk;
    response_t c;
    int t0;
    n = int'(case_beats[0]);
    commit_clk = 0;
    stream_first_edge = -1;
    beat_edge = clk_edge + 1;
    switch_e0 = -1;
    if (case_has2) begin
      // Find the last beat of block case_switch - 1, each block being 64 beats in order
      beat_edge = clk_edge + 2;
      for (int i = 1; i <= 64 * case_switch; i++) beat_edge += int'(case_beats[i][303:288]) + (i > 1 ? 1 : 0);
      switch_e0 = beat_edge;
    end
    fork
      begin
        for (int i = 1; i <= n; i++) begin
          record = case_beats[i];
          if (record[303:288] != 0) idle(int'(record[303:288]));
          beat(record[287:272], int'(record[266:264]), int'(record[258:256]), record[255:0]);
          if (stream_first_edge < 0) stream_first_edge = clk_edge + 1;
          stream_last_edge = clk_edge + 1;
        end
        idle(1);
      end
      if (case_has2) begin
        // Aim COMMIT at 27 edges after that beat. It takes effect about ten and a half ring cycles after it is sent.
        target = switch_e0 + 27 - int'(10.5 * RING_PERIOD / clk_period);
        while (clk_edge < target - 4) ring_tick();
        ring_send({8'h00, 8'h01, A_COMMIT, 32'h0}, t0);
        ring_wait(t0, c);
        if (c.busy || c.err) fail("COMMIT in the stream answered busy or error");
        note($sformatf("second setting committed at clk edge %0d, block index %0d ends at %0d", c.clk_x, case_switch - 1, switch_e0));
        commit_clk = c.clk_x;
        wait_closed();
      end
      if (fifo_case) begin
        while (blocks_done < 9) tick();
        while (clk_edge + 1 < block_e0[8] + 80) tick();
        trig_ready = 1'b1;
        note($sformatf("trig_ready raised at edge %0d", clk_edge + 1));
      end
      if (phases_case) begin
        // A snapshot after each block's decision reads its block powers
        for (int j = 0; j < int'(case_blocks[0]); j++) begin
          while (blocks_done <= j) tick();
          while (clk_edge < block_e0[j] + WORD_EDGE + 4) tick();
          phases_snapshot(j);
        end
      end
    join
    // Check that the keep window, 3 to 12 edges after COMMIT, lies between the read starts of blocks J-1 and J
    if (case_has2 && (commit_clk + 3 < block_e0[case_switch - 1] + READ_EDGE || commit_clk + 12 >= block_e0[case_switch] + READ_EDGE))
      fail($sformatf("bench: COMMIT at edge %0d does not select block index %0d (read starts %0d and %0d)", commit_clk,
                     case_switch, block_e0[case_switch - 1] + READ_EDGE, block_e0[case_switch] + READ_EDGE));
    drain();
    if (blocks_done != int'(case_blocks[0]))
      fail($sformatf("%0d blocks completed, the case has %0d", blocks_done, case_blocks[0]));
  endtask

  task automatic phases_snapshot(int j);
    response_t c;
    logic [31:0] got [MAX_HOLDS];
    logic [255:0] record;
    reg_access(5'd1, A_SNAPSHOT, 32'h0, c);
    if (c.busy || c.err) fail("SNAPSHOT answered busy or error");
    wait_closed();
    read_holdings(got);
    record = case_blocks[j + 1];
    for (int b = 0; b < beams; b++)
      if (got[8 + b] != record[159 - 32 * b -: 32])
        fail($sformatf("NOISE_LEVEL[%0d] %0d after block index %0d, block power %0d expected", b, got[8 + b], j, record[159 - 32 * b -: 32]));
    if (got[C_COMPLETE] != j + 1) fail($sformatf("BLOCKS_COMPLETE %0d after block index %0d", got[C_COMPLETE], j));
    if (!snap_match(got, c.clk_x - 2, c.clk_x + 12)) fail($sformatf("snapshot after block index %0d does not match the reference", j));
    hold_expected = got;
    hold_known = 1;
    note($sformatf("block index %0d powers read back:%s", j, snap_text(got)));
  endtask

  task automatic final_check(string name);
    response_t c;
    logic [31:0] got [MAX_HOLDS];
    reg_access(5'd1, A_SNAPSHOT, 32'h0, c);
    if (c.busy || c.err) fail("SNAPSHOT answered busy or error");
    wait_closed();
    read_holdings(got);
    for (int i = 0; i < 8 + beams; i++)
      if (got[i] != case_final[i + 1])
        fail($sformatf("%s: holding register 0x%04h reads %0d, final.hex has %0d", name, hold_addr(i), got[i], case_final[i + 1]));
    hold_expected = got;
    hold_known = 1;
    note($sformatf("final snapshot matches final.hex:%s", snap_text(got)));
  endtask

  task automatic run_case(string name);
    bit fifo_case;
    fifo_case = name == "fifo";
    load_case(name);
    case_switch = name == "commit" ? 15 : name == "gain" ? 14 : name == "mask" ? 32 : -1;
    if (case_has2 && case_switch < 1) fail($sformatf("bench: no switch block known for case %s", name));
    expect_from = FROM_CASE;
    if (fifo_case) trig_ready = 1'b0;
    boot();
    if (int'(case_final[0]) != 8 + beams)
      fail($sformatf("the case files hold %0d beams, the design reports %0d in ID", int'(case_final[0]) - 8, beams));
    for (int i = 1; i <= int'(case_config[0]); i++) reg_write(case_config[i][47:32], case_config[i][31:0]);
    commit_idle();
    note("first setting committed");
    if (case_has2) begin
      for (int i = 1; i <= int'(case_config2[0]); i++) reg_write(case_config2[i][47:32], case_config2[i][31:0]);
      case_second = prog;
      note("second setting programmed");
    end
    play_case(fifo_case, name == "phases");
    final_check(name);
    if (name == "workload") begin
      if ((stream_last_edge - stream_first_edge + 1) % blocks_done == 0)
        $display("FIGURE cycles_per_block %0d", (stream_last_edge - stream_first_edge + 1) / blocks_done);
      else
        $display("FIGURE cycles_per_block %0.2f", real'(stream_last_edge - stream_first_edge + 1) / real'(blocks_done));
    end
    if (!fifo_case) latency_figure();
  endtask

  // Directed run: ring

  task automatic run_ring();
    logic [31:0] v;
    logic [15:0] a;
    logic [15:0] bases [6];
    response_t r;
    int t0;
    setting_t s;
    logic [7:0] q [$];
    logic [7:0] hops [4] = '{8'd1, 8'd2, 8'd128, 8'd255};
    logic [15:0] edges [12];

    expect_from = FROM_MODEL;
    boot();

    note("identity, status and defaults");
    reg_expect(A_ID, id_value());
    status_read(v);
    if (v[2:0] != 3'b100) fail($sformatf("STATUS %h after both resets, expected core_reset alone", v));
    for (int i = 0; i < prog_count(); i++) begin
      a = prog_addr(i);
      reg_read(a, v);
    end
    for (int i = 0; i < 8 + beams; i++) reg_expect(hold_addr(i), 32'h0);

    note("write and read back every programmed register");
    for (int pass = 0; pass < 3; pass++) begin
      for (int i = 0; i < prog_count(); i++) begin
        a = prog_addr(i);
        reg_write(a, pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? mix32({16'h0, a}) : ~mix32({16'h0, a}));
      end
      for (int i = 0; i < prog_count(); i++) begin
        a = prog_addr(i);
        reg_read(a, v);
      end
    end

    note("addresses one bit away from each register, and just past each block");
    bases = '{A_CONTROL, A_THRESHOLD + 16'(beams - 1), A_PHASE + 16'(8 * beams - 1), A_COUNTERS + 16'd7, A_NOISE + 16'(beams - 1), A_STATUS};
    edges = '{16'h0004, 16'h000F, 16'h0012, 16'h001F, A_THRESHOLD + 16'(beams), 16'h00FF,
              A_PHASE + 16'(8 * beams), 16'h01FF, 16'h0208, 16'h020F, A_NOISE + 16'(beams), 16'hFFFF};
    foreach (bases[j]) begin
      for (int i = 0; i < 16; i++) begin
        a = bases[j] ^ (16'd1 << i);
        reg_access(5'd0, a, 32'h1234_5678, r);
        if (reg_class(a) != CL_WO) reg_access(5'd1, a, mix32({16'(j), a}), r);
      end
    end
    foreach (edges[j]) begin
      reg_access(5'd0, edges[j], 32'h0BAD_0BAD, r);
      reg_access(5'd1, edges[j], 32'h0BAD_0BAD, r);
    end
    reg_expect(A_ID, id_value());

    note("operations, misuse and command bits");
    expect_error(5'd2, A_CONTROL, 32'hA5A5_5A5A);
    expect_error(5'd3, A_ID, 32'h0000_0001);
    expect_error(5'd31, A_REQUANT, 32'hFFFF_0000);
    expect_error(5'd16, A_COMMIT, 32'h0);
    expect_error(5'd1, A_ID, 32'h0);
    expect_error(5'd1, A_STATUS, 32'hFFFF_FFFF);
    expect_error(5'd1, A_COUNTERS, 32'h1);
    expect_error(5'd1, A_NOISE + 16'(beams - 1), 32'h1);
    expect_error(5'd0, A_COMMIT, 32'h77);
    expect_error(5'd0, A_SNAPSHOT, 32'h88);
    expect_error(5'd0, 16'hFFFF, 32'h99);
    ring_send({8'h00, 8'h60, A_CONTROL, 32'hDEAD_BEEF}, t0);
    ring_wait(t0, r);
    if (r.busy || r.err) fail("read with busy and error bits set in the request was not answered as a plain read");
    reg_expect(A_ID, id_value());
    status_read(v);
    if (v[1:0] != 0) fail("a request opened without a write to COMMIT or SNAPSHOT");

    note("frames for other nodes and response frames");
    s = prog;
    foreach (hops[i]) ring_send({hops[i], 8'h01, A_CONTROL, 32'h0000_0000}, t0);
    ring_send({8'h01, 8'h01, A_COMMIT, 32'h0}, t0);
    ring_send({8'hFF, 8'h01, A_SNAPSHOT, 32'h0}, t0);
    ring_send({8'h00, 8'h81, A_CONTROL, 32'h0}, t0);
    ring_send({8'h00, 8'hE1, A_REQUANT, 32'h0}, t0);
    ring_send({8'h05, 8'hA0, A_ID, 32'h1}, t0);
    ring_send({8'h03, 8'h00, A_REQUANT, 32'h0}, t0);
    ring_settle();
    if (prog != s) fail("bench: forwarded frames changed the reference");
    reg_read(A_CONTROL, v);
    reg_read(A_REQUANT, v);
    status_read(v);
    if (v[1:0] != 0) fail("a forwarded frame opened a request");

    note("runs that are not frames");
    for (int len = 1; len <= 17; len++) begin
      if (len == 8 || (len > 3 && len < 7) || (len > 10 && len < 16)) continue;
      q.delete();
      for (int i = 0; i < len; i++) q.push_back(i == 1 ? 8'h01 : i == 2 ? 8'h00 : i == 3 ? 8'h10 : 8'h00);
      ring_drive_run(q, t0);
    end
    ring_settle();
    status_read(v);
    if (v[31:16] != 16'd8) fail($sformatf("STATUS.discarded %0d after eight short and long runs", v[31:16]));
    reg_read(A_CONTROL, v);

    note("commit and snapshot with the stream idle");
    s = make_setting(0);
    write_setting(s, 1);
    commit_idle();
    for (int i = 0; i < 3; i++) stream_block(16'(100 + i), D_NORMAL, i, 0);
    drain();
    snapshot_check("after three blocks", -1, -1);
    next_frame_checks(1);
    for (int i = 0; i < 3; i++) stream_block(16'(103 + i), i == 1 ? D_PULSE : D_NORMAL, 2, 1);
    drain();
    snapshot_check("idle", -1, -1);

    note("commit and snapshot with the stream running");
    write_setting(make_setting(1), 1);
    commit_idle();
    fork
      begin
        for (int i = 0; i < 14; i++) stream_block(16'(200 + i), i % 5 == 4 ? D_PULSE : D_NORMAL, i % 3, i % 4);
        drain();
      end
      begin
        repeat (30) @(posedge ring_clk);
        next_frame_checks(0);
        snapshot_check("with the stream running", -1, -1);
        reg_expect(A_ID, id_value());
      end
    join
    snapshot_check("at the end", -1, -1);
    latency_figure();
  endtask

  // Send a write in the frame after COMMIT and a holding read in the frame after SNAPSHOT
  task automatic next_frame_checks(bit idle_stream);
    response_t c;
    response_t r;
    int t0;
    int t1;
    logic [31:0] old_requant;
    logic [31:0] new_requant;
    logic [31:0] got [MAX_HOLDS];
    setting_t committed;

    if (prog != active) fail("bench: next-frame checks need the programmed setting active");
    committed = prog;
    old_requant = prog.requant;
    ring_send({8'h00, 8'h01, A_COMMIT, 32'h0}, t0);
    ring_send({8'h00, 8'h01, A_REQUANT, old_requant ^ 32'h1111_1111}, t1);
    ring_wait(t0, c);
    ring_wait(t1, r);
    if (c.busy || c.err) fail("COMMIT answered busy or error");
    note($sformatf("write in the frame after COMMIT answered %s", r.busy ? string'("busy") : string'("applied")));
    wait_closed();
    reg_read(A_REQUANT, new_requant);
    if (new_requant != (r.busy ? old_requant : old_requant ^ 32'h1111_1111)) fail("REQUANT does not follow the answer to the write");
    // Show on the stream that the write did not reach the active setting
    if (idle_stream) begin
      stream_block(16'(300 + clk_edge % 64), D_NORMAL, 1, 0);
      drain();
      snapshot_check("after the commit and next-frame write", -1, -1);
      reg_write(A_REQUANT, old_requant);
      commit_idle();
      if (active != committed) fail("bench: setting changed");
    end

    ring_send({8'h00, 8'h01, A_SNAPSHOT, 32'h0}, t0);
    ring_send({8'h00, 8'h00, A_COUNTERS, 32'h5555_AAAA}, t1);
    ring_wait(t0, c);
    ring_wait(t1, r);
    if (c.busy || c.err) fail("SNAPSHOT answered busy or error");
    note($sformatf("holding read in the frame after SNAPSHOT answered %s", r.busy ? string'("busy") : string'("with a value")));
    wait_closed();
    read_holdings(got);
    if (!snap_match(got, c.clk_x - 2, c.clk_x + 12)) fail("snapshot after the next-frame read does not match the reference");
    if (!r.busy && r.data != got[0]) fail($sformatf("holding read in the next frame returned %0d, the snapshot holds %0d", r.data, got[0]));
    hold_expected = got;
    hold_known = 1;
  endtask

  // Directed run: arithmetic at its boundaries

  // With every beam weighted alike and steady data, the medians settle at V after seven blocks. Every
  // fourth bin's median is then exactly u/4 times the mean, and 16 E equals 16 N in each block.
  task automatic run_arith();
    setting_t s;
    expect_from = FROM_MODEL;
    boot();
    s = '0;
    s.control = {8'd8, 8'd16, 4'd0, 4'd0, 3'd0, 5'b11111};
    s.threshold = {8'd16, 8'd17, 8'd0, 8'd15, 8'd16};
    for (int b = 0; b < beams; b++)
      for (int a = 0; a < 8; a++) s.phase[b][a] = {4'h0, 12'(a * 77), 4'h0, 12'(a * 500 + 13)};
    write_setting(s, 1);
    commit_idle();

    note("steady blocks: mask, median and threshold on their boundaries, all beams tied");
    for (int i = 0; i < 12; i++) stream_block(16'(10 + i), D_STEADY, i % 3, 0);
    note("zero blocks, then steady blocks against a zero noise level");
    for (int i = 0; i < 2; i++) stream_block(16'(22 + i), D_ZERO, 0, 0);
    for (int i = 0; i < 3; i++) stream_block(16'(24 + i), D_STEADY, 1, 0);
    drain();
    snapshot_check("after the steady blocks", -1, -1);

    note("steady blocks with every median at 1024 or 3072, from cleared medians");
    core_reset_pulse(3);
    s.control[23:16] = 8'd128;
    write_setting(s, 1);
    commit_idle();
    for (int i = 0; i < 28; i++) stream_block(16'(100 + i), D_STEADY_HIGH, i % 3, 0);
    drain();
    snapshot_check("after the large steady blocks", -1, -1);

    note("mask multiples 7 and 9 around the boundary, noise shift 4");
    s.control[31:24] = 8'd7;
    write_setting(s, 1);
    commit_idle();
    for (int i = 0; i < 4; i++) stream_block(16'(30 + i), D_STEADY, 2, 0);
    // Hold a beat of the last block on the port through the next commit, so every cycle is an old beat
    beat(16'd33, 7, 7, beat_data(16'd33, 7, 7, D_STEADY));
    s.control[31:24] = 8'd9;
    s.control[11:8] = 4'd4;
    s.control[23:16] = 8'd255;
    write_setting(s, 1);
    commit_idle();
    idle(1);
    for (int i = 0; i < 24; i++) stream_block(16'(40 + i), i % 7 == 6 ? D_PULSE : i % 5 == 4 ? D_WEAK : D_NORMAL, i % 3, 0);
    drain();
    snapshot_check("at the end", -1, -1);
    latency_figure();
  endtask

  // Directed run: core reset

  task automatic run_core_reset();
    logic [31:0] v;
    logic [31:0] held_values [MAX_HOLDS];
    response_t c;
    int t0;
    setting_t s;
    logic [7:0] q [$];

    expect_from = FROM_MODEL;
    boot();
    status_read(v);
    if (v[2] != 1'b1) fail("STATUS.core_reset clear after the core reset at start-up");
    write_setting(make_setting(0), 1);
    commit_idle();
    note("setting 0 active");

    note("blocks with trig_ready high");
    for (int i = 0; i < 8; i++) stream_block(16'(10 + i), i == 5 ? D_PULSE : D_NORMAL, i % 3, i % 2);
    drain();
    snapshot_check("after eight blocks", -1, -1);

    note("threshold 0: trig_ready low until the FIFO overflows");
    s = prog;
    for (int b = 0; b < beams; b++) s.threshold[b] = 8'd0;
    s.control[11:8] = 4'd1;
    write_setting(s, 1);
    commit_idle();
    set_ready(1'b0);
    for (int i = 0; i < 8; i++) stream_block(16'(30 + i), D_NORMAL, 0, 0);
    idle(100);
    if (fifo.size() != FIFO_DEPTH || counters[C_LOST] == 0) fail("bench: the FIFO did not fill");
    set_ready(1'b1);
    for (int i = 0; i < 3; i++) stream_block(16'(38 + i), D_NORMAL, 1, 0);
    drain();
    snapshot_check("after the overflow", -1, -1);

    note("threshold 255 with strong blocks");
    for (int b = 0; b < beams; b++) s.threshold[b] = 8'd255;
    write_setting(s, 1);
    commit_idle();
    for (int i = 0; i < 6; i++) stream_block(16'(50 + i), i >= 3 ? D_PULSE : D_WEAK, 2, 0);
    drain();

    note("trig_ready toggling");
    s = make_setting(0);
    for (int b = 0; b < beams; b++) s.threshold[b] = 8'd16;
    s.control[11:8] = 4'd0;
    write_setting(s, 1);
    commit_idle();
    fork
      for (int i = 0; i < 8; i++) stream_block(16'(60 + i), i % 2 ? D_PULSE : D_NORMAL, i % 3, 0);
      repeat (110) begin
        set_ready(random32() % 3 != 0);
        repeat (random32() % 6) @(posedge clk);
      end
    join
    set_ready(1'b1);
    drain();
    snapshot_check("after the ready pattern", -1, -1);

    note("block tracking across a core reset");
    tracking_across_reset();

    note("core reset with a commit request open: busy answers");
    write_setting(make_setting(1), 1);
    @(posedge clk);
    #(clk_drive);
    rst_n = 1'b0;
    reg_access(5'd1, A_COMMIT, 32'h0, c);
    if (c.busy || c.err) fail("COMMIT answered busy or error");
    expect_busy(5'd1, A_CONTROL, 32'h0);
    expect_busy(5'd0, A_COUNTERS + 16'd3, 32'h0);
    expect_busy(5'd0, A_NOISE, 32'h0);
    expect_busy(5'd1, A_SNAPSHOT, 32'h0);
    expect_busy(5'd1, A_COMMIT, 32'h0);
    // An error wins over busy
    expect_error(5'd1, A_ID, 32'h0);
    expect_error(5'd1, A_COUNTERS + 16'd6, 32'h0);
    expect_error(5'd0, A_SNAPSHOT, 32'h0);
    expect_error(5'd1, 16'h0012, 32'h0);
    expect_error(5'd2, A_CONTROL, 32'h0);
    reg_read(A_CONTROL, v);
    reg_expect(A_ID, id_value());
    status_read(v);
    if (v[2:0] != 3'b101) fail($sformatf("STATUS %h with the core in reset and a commit open", v));
    @(posedge clk);
    #(clk_drive);
    rst_n = 1'b1;
    model_load(prog);
    wait_closed();
    status_read(v);
    if (v[2:0] != 3'b000) fail($sformatf("STATUS %h after the commit was served", v));
    stream_block(16'd70, D_NORMAL, 0, 0);
    stream_block(16'd71, D_PULSE, 1, 0);
    drain();
    snapshot_check("after the served commit", -1, -1);

    note("core reset with a snapshot request open");
    tick();
    rst_n = 1'b0;
    reg_access(5'd1, A_SNAPSHOT, 32'h0, c);
    if (c.busy || c.err) fail("SNAPSHOT answered busy or error");
    expect_busy(5'd0, A_COUNTERS, 32'h0);
    expect_busy(5'd1, A_REQUANT, 32'h0);
    expect_busy(5'd1, A_COMMIT, 32'h0);
    status_read(v);
    if (v[2:0] != 3'b110) fail($sformatf("STATUS %h with the core in reset and a snapshot open", v));
    tick();
    rst_n = 1'b1;
    reset_release_edge = clk_edge + 1;
    wait_closed();
    read_holdings(held_values);
    if (!snap_match(held_values, reset_release_edge, reset_release_edge + 14))
      fail("snapshot served after the core reset does not match the reference after the release");
    hold_expected = held_values;
    hold_known = 1;

    note("holding registers, programmed setting and discarded runs across a core reset");
    for (int i = 0; i < 8 + beams; i++) held_values[i] = hold_expected[i];
    q = '{8'h00, 8'h01, 8'h00};
    ring_drive_run(q, t0);
    ring_settle();
    @(posedge clk);
    #(clk_drive);
    rst_n = 1'b0;
    for (int i = 0; i < 8 + beams; i++) reg_expect(hold_addr(i), held_values[i]);
    @(posedge clk);
    #(clk_drive);
    rst_n = 1'b1;
    status_read(v);
    if (v[2:0] != 3'b100) fail($sformatf("STATUS %h after a core reset, expected core_reset alone", v));
    reg_expect(hold_addr(0), held_values[0]);
    reg_expect(hold_addr(8), held_values[8]);
    for (int i = 0; i < prog_count(); i += 4) reg_read(prog_addr(i), v);
    note("blocks under the default setting");
    for (int i = 0; i < 3; i++) stream_block(16'(80 + i), i == 2 ? D_PULSE : D_NORMAL, 0, 0);
    drain();
    snapshot_check("under the default setting", -1, -1);

    note("core reset in mid-traffic with a commit in flight");
    s = make_setting(2);
    s.threshold = '0;
    write_setting(s, 1);
    commit_idle();
    write_setting(make_setting(0), 1);
    mid_traffic_reset(A_COMMIT, 16'd400);
    wait_closed();
    status_read(v);
    if (v[2:0] != 3'b000) fail($sformatf("STATUS %h after the commit was served again", v));
    snapshot_check("after the reset in mid-traffic", -1, -1);

    note("core reset in mid-traffic with a snapshot in flight");
    mid_traffic_reset(A_SNAPSHOT, 16'd600);
    status_read(v);
    if (v[2:0] != 3'b100) fail($sformatf("STATUS %h after the core reset, expected core_reset alone", v));
    snapshot_check("at the end", -1, -1);
  endtask

  // Reset the core just after one block completes and while the next fills. The busy slot is then free,
  // and the first beat starts a block whatever its number.
  task automatic tracking_across_reset();
    int e0;
    stream_block(16'd700, D_PULSE, 0, 0);
    for (int i = 0; i < 30; i++) beat(16'd701, i / 8, i % 8, beat_data(16'd701, i / 8, i % 8, D_NORMAL));
    e0 = block_e0[blocks_done - 1];
    core_reset_pulse(3);
    idle(1);
    stream_block(16'd704, D_NORMAL, 1, 0);
    if (block_e0[blocks_done - 1] - e0 > SLOT_BUSY + 64) fail("bench: block 704 did not start while slot 0 was busy");
    for (int i = 30; i < 64; i++) beat(16'd701, i / 8, i % 8, beat_data(16'd701, i / 8, i % 8, D_NORMAL));
    drain();
    if (counters[C_COMPLETE] != 1 || counters[C_OLD] != 34 || counters[C_BUSY] != 0)
      fail("bench: unexpected tracking after the first reset");
    snapshot_check("after a reset in the stream", -1, -1);
    stream_block(16'd706, D_NORMAL, 0, 0);
    core_reset_pulse(2);
    idle(1);
    stream_block(16'd706, D_NORMAL, 2, 0);
    stream_block(16'd707, D_PULSE, 0, 0);
    drain();
    if (counters[C_COMPLETE] != 2 || counters[C_OLD] != 0 || counters[C_BUSY] != 0)
      fail("bench: unexpected tracking after the second reset");
    snapshot_check("after a second reset in the stream", -1, -1);
  endtask


  // Stream strong blocks with trig_ready low, open a request and reset the core as it takes effect
  task automatic mid_traffic_reset(logic [15:0] request, logic [15:0] base);
    response_t c;
    int t0;
    int i;
    int first_block;
    logic [15:0] n;
    logic [31:0] got [MAX_HOLDS];
    request_done = 0;
    first_block = blocks_done;
    set_ready(1'b0);
    fork
      begin
        i = 0;
        while (!request_done) begin
          n = base + 16'(i / 64);
          beat(n, (i % 64) / 8, i % 8, beat_data(n, (i % 64) / 8, i % 8, D_PULSE));
          i++;
          if (i > 64 * 8) fail("bench: the request did not take effect during the stream");
        end
        for (int j = 0; j < 20; j++) beat(base + 16'd10, j / 8, j % 8, beat_data(base + 16'd10, j / 8, j % 8, D_NORMAL));
        tick();
        rst_n = 1'b1;
        trig_ready = 1'b1;
        reset_release_edge = clk_edge + 1;
        if (request == A_COMMIT) model_load(prog);
        // Edge R+1 is ignored, R+2 starts the block
        beat(base + 16'd500, 0, 0, beat_data(base + 16'd500, 0, 0, D_PULSE));
        for (int j = 63; j >= 0; j--) beat(base + 16'd11, j / 8, j % 8, beat_data(base + 16'd11, j / 8, j % 8, D_NORMAL));
        for (int j = 0; j < 3; j++) stream_block(base + 16'(12 + j), j == 2 ? D_PULSE : D_NORMAL, 0, 0);
        drain();
      end
      begin
        while (blocks_done < first_block + 2) ring_tick();
        ring_send({8'h00, 8'h01, request, 32'h0}, t0);
        while (ring_edge < t0 + 9) ring_tick();
        rst_n = 1'b0;
        request_done = 1;
        note($sformatf("rst_n asserted just after the %s frame took effect, %0d words waiting",
                       request == A_COMMIT ? string'("COMMIT") : string'("SNAPSHOT"), fifo.size()));
        ring_wait(t0, c);
        if (c.busy || c.err) fail("request frame answered busy or error");
        if (request == A_SNAPSHOT) begin
          wait_closed();
          read_holdings(got);
          if (!snap_match(got, reset_release_edge, reset_release_edge + 14))
            fail("snapshot served after the core reset does not match the reference after the release");
          hold_expected = got;
          hold_known = 1;
          note($sformatf("snapshot served after the reset:%s", snap_text(got)));
        end
      end
    join
    if (counters[C_COMPLETE] != 4 || counters[C_ABANDONED] != 0 || counters[C_OLD] != 0)
      fail("bench: unexpected tracking after the reset");
  endtask

  // Directed run: ring reset

  task automatic run_ring_reset();
    logic [31:0] v;
    logic [7:0] q [$];
    int t0;
    setting_t sa;
    setting_t sb;
    int offsets [9] = '{2, 3, 4, 5, 6, 7, 8, 10, 13};
    int snap_offsets [3] = '{1, 6, 20};

    expect_from = FROM_MODEL;
    boot();
    write_setting(make_setting(0), 1);
    commit_idle();
    stream_block(16'd1, D_NORMAL, 0, 0);
    drain();
    snapshot_check("before the ring resets", -1, -1);
    if (hold_expected[0] != 1) fail("bench: snapshot state");

    note("ring reset in mid-frame with the stream running");
    fork
      begin
        for (int i = 0; i < 6; i++) stream_block(16'(2 + i), i == 3 ? D_PULSE : D_NORMAL, i % 3, 0);
        drain();
      end
      begin
        ring_send({8'h00, 8'h00, A_CONTROL, 32'h0}, t0);
        // Reset while the response leaves and a write arrives
        q = '{8'h00, 8'h01, 8'h00, 8'h10, 8'h00, 8'h00, 8'h00, 8'h1F};
        fork
          begin
            @(posedge ring_clk);
            for (int i = 0; i < 8; i++) begin
              #(RING_DRIVE);
              ring_rx_valid = 1'b1;
              ring_rx_data = q[i];
              @(posedge ring_clk);
            end
            #(RING_DRIVE);
            ring_rx_valid = 1'b0;
            ring_rx_data = 8'h00;
          end
          begin
            repeat (3) @(posedge ring_clk);
            #(RING_DRIVE);
            ring_rst_n = 1'b0;
            repeat (2) @(posedge ring_clk);
            #(RING_DRIVE);
            ring_rst_n = 1'b1;
          end
        join
        ring_settle();
        status_read(v);
        if (v[31:16] != 16'd1 || v[2:0] != 0) fail($sformatf("STATUS %h after a release in mid-frame", v));
        for (int i = 0; i < prog_count(); i++)
          reg_expect(prog_addr(i), 32'h0);
        for (int i = 0; i < 8 + beams; i++) reg_expect(hold_addr(i), 32'h0);
        reg_expect(A_ID, id_value());
      end
    join
    snapshot_check("after the ring reset", -1, -1);

    note("bytes around the release");
    ring_reset_edges(1, 1, 0);
    ring_reset_edges(2, 1, 1);
    ring_reset_edges(2, 8, 1);
    ring_reset_edges(3, 8, 0);

    note("STATUS.core_reset across a ring reset");
    idle(1);
    core_reset_pulse(4);
    repeat (4) ring_tick();
    status_read(v);
    if (v[2:0] != 3'b100) fail($sformatf("STATUS %h after a core reset", v));
    ring_reset_pulse(3);
    repeat (5) ring_tick();
    status_read(v);
    if (v[2:0] != 3'b100) fail($sformatf("STATUS %h after a ring reset, core_reset must follow the clk side", v));

    note("ring reset with a snapshot in flight");
    foreach (snap_offsets[i]) snapshot_withdrawn(snap_offsets[i]);

    note("ring reset around the staging copy of a commit");
    sa = make_setting(1);
    sb = make_setting(2);
    for (int i = 0; i < $size(offsets); i++) commit_trial(sa, sb, offsets[i], 16'(20 + 4 * i));
    latency_figure();
  endtask

  // The holding values read over the ring stay 0 after a ring reset, whenever the clk side answers
  task automatic snapshot_withdrawn(int offset);
    int t0;
    int x_clk;
    logic [31:0] v;
    ring_send({8'h00, 8'h01, A_SNAPSHOT, 32'h0}, t0);
    while (ring_edge < t0 + 9) tick();
    x_clk = ring_clk_at[(t0 + 9) % 1024];
    while (clk_edge < x_clk + offset) tick();
    ring_rst_n = 1'b0;
    repeat (3) ring_tick();
    ring_rst_n = 1'b1;
    repeat (30) ring_tick();
    status_read(v);
    if (v[1:0] != 0) fail($sformatf("STATUS %h after the ring reset withdrew the snapshot", v));
    for (int i = 0; i < 8 + beams; i++) reg_expect(hold_addr(i), 32'h0);
    note($sformatf("snapshot withdrawn by a ring reset %0d edges after it took effect: holding values read 0", offset));
  endtask

  // Send a run of len bytes from R + first, then check that the next frame executes
  task automatic ring_reset_edges(int first, int len, int runs_expected);
    logic [31:0] v;
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #(RING_DRIVE);
    ring_rst_n = 1'b1;
    // Release is sampled at the next edge, R
    for (int i = 0; i < first - 1 + len; i++) begin
      @(posedge ring_clk);
      #(RING_DRIVE);
      ring_rx_valid = i >= first - 1;
      ring_rx_data = i == first ? 8'h01 : i == first + 2 ? 8'h10 : i == first + 6 ? 8'h0F : 8'h00;
    end
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_rx_valid = 1'b0;
    ring_rx_data = 8'h00;
    ring_settle();
    status_read(v);
    if (v[31:16] != 16'(runs_expected))
      fail($sformatf("STATUS.discarded %0d after %0d bytes from R+%0d, expected %0d", v[31:16], len, first, runs_expected));
    reg_read(A_CONTROL, v);
    note($sformatf("%0d bytes from R+%0d: %0d discarded", len, first, runs_expected));
  endtask

  // Reset the ring some clk edges after COMMIT takes effect. The active setting is then A or B, never a mixture.
  task automatic commit_trial(setting_t sa, setting_t sb, int offset, logic [15:0] n);
    int t0;
    int x_clk;
    logic [31:0] got [MAX_HOLDS];
    longint ea [MAX_BEAMS];
    longint eb [MAX_BEAMS];
    bit is_a;
    bit is_b;
    logic [31:0] v;

    write_setting(sa, 1);
    commit_idle();
    stream_block(n, D_NORMAL, 0, 0);
    drain();
    write_setting(sb, 1);
    ring_send({8'h00, 8'h01, A_COMMIT, 32'h0}, t0);
    while (ring_edge < t0 + 9) tick();
    x_clk = ring_clk_at[(t0 + 9) % 1024];
    while (clk_edge < x_clk + offset) tick();
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(RING_DRIVE);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    status_read(v);
    if (v[1:0] != 0) fail($sformatf("STATUS %h after the ring reset withdrew the commit", v));

    // One weak block decides which setting is active
    model_hold = 1;
    stream_block(n + 16'd1, D_WEAK, 1, 0);
    idle(WORD_EDGE + 8);
    if (!held_valid) fail("bench: trial block did not complete");
    block_arith(held_slot, sa);
    for (int b = 0; b < beams; b++) ea[b] = noise[b] + ((block_power[b] - noise[b]) >>> int'(sa.control[11:8]));
    if (restart) for (int b = 0; b < beams; b++) ea[b] = block_power[b];
    block_arith(held_slot, sb);
    for (int b = 0; b < beams; b++) eb[b] = block_power[b];
    snapshot_check_noise(got);
    is_a = 1;
    is_b = 1;
    for (int b = 0; b < beams; b++) begin
      if (got[8 + b] != 32'(ea[b])) is_a = 0;
      if (got[8 + b] != 32'(eb[b])) is_b = 0;
    end
    if (is_a == is_b)
      fail($sformatf("noise levels after a ring reset %0d edges into a commit match %s (read%s)", offset,
                     is_a ? string'("both settings") : string'("neither setting"), snap_text(got)));
    if (offset >= 12 && !is_b) fail($sformatf("commit kept before a ring reset %0d edges after it took effect was lost", offset));
    if (offset <= 2 && !is_a) fail($sformatf("commit applied although the ring reset came %0d edges after it took effect", offset));
    note($sformatf("ring reset %0d edges after COMMIT: setting %s active", offset, is_b ? string'("B (kept)") : string'("A (discarded)")));
    model_release(is_b ? sb : sa);
    // A strong block checks enables and thresholds of the chosen setting
    stream_block(n + 16'd2, D_PULSE, 2, 0);
    drain();
  endtask

  task automatic snapshot_check_noise(output logic [31:0] got [MAX_HOLDS]);
    response_t c;
    reg_access(5'd1, A_SNAPSHOT, 32'h0, c);
    if (c.busy || c.err) fail("SNAPSHOT answered busy or error");
    wait_closed();
    read_holdings(got);
    for (int i = 0; i < 8; i++)
      if (got[i] != {16'h0, counters[i]}) fail($sformatf("holding counter %0d reads %0d, expected %0d", i, got[i], counters[i]));
    hold_expected = got;
    hold_known = 1;
  endtask

  // Run selection, watchdog, end

  real watchdog_us;

  initial begin
    judging = 0;
    failures = 0;
    beams = 0;
    clk_edge = 0;
    ring_edge = 0;
    seed = 32'h1234_5678;
    blocks_done = 0;
    latency_max = 0;
    words_seen = 0;
    model_hold = 0;
    held_valid = 0;
    ring_resets = 0;
    case_has2 = 0;
    case_switch = -1;
    trace_words = 0;
    trace_ring = 0;
    expect_from = FROM_MODEL;
    last_status = '0;
    core_in_reset = 1;
    ring_in_reset = 1;
    core_r = -1;
    ring_r = -1;
    request_open = 0;
    request_snapshot = 0;
    prog = '0;
    active = '0;
    counters = '0;
    noise_levels = '0;
    discarded = '0;
    run_start = 0;
    run_tainted = 1;
    lost_flag = 0;
    started = 0;
    filling = 0;
    seen = '0;
    fill_block = '0;
    last_block = '0;
    warm = 0;
    restart = 1;
    for (int i = 0; i < 1024; i++) ring_clk_at[i] = 0;
    for (int s = 0; s < 4; s++) busy_until[s] = -1000;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    spec_valid = 1'b0;
    spec_data = '0;
    spec_block = '0;
    spec_antenna = '0;
    spec_group = '0;
    trig_ready = 1'b1;
    ring_rx_valid = 1'b0;
    ring_rx_data = 8'h00;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace_words = $test$plusargs("trace");
    note($sformatf("run %s, clk period %0.3f ns", test_name, clk_period));
    case (test_name)
      "workload", "beats", "commit", "gain", "mask", "phases", "limits", "fifo": run_case(test_name);
      "ring": run_ring();
      "core_reset": run_core_reset();
      "arith": run_arith();
      "ring_reset": run_ring_reset();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    ring_settle();
    if (fifo.size() != 0 || pending.size() != 0) fail("words still expected at the end of the run");
    note($sformatf("%0d blocks completed, %0d trigger words transferred", blocks_done, words_seen));
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    watchdog_us = 6000.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
  end

endmodule
