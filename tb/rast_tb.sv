// Homburg-RAST die testbench

module rast_tb;

  import rast_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIMULUS_DEPTH = 2048;
  localparam int EXPECTED_DEPTH = 2048;

  // Stimulus operations
  localparam logic [3:0] OP_PACKET = 4'h0;
  localparam logic [3:0] OP_RESET = 4'h1;
  localparam logic [3:0] OP_END = 4'h2;
  localparam logic [3:0] OP_HEADER = 4'hF;

  // Expected tags
  localparam logic [7:0] TAG_BEAT = 8'h00;
  localparam logic [7:0] TAG_LAST = 8'h01;
  localparam logic [7:0] TAG_RESET = 8'h10;
  localparam logic [7:0] TAG_END = 8'hFF;

  // The internal reset of the die must have acted this many edges after rst_n is first sampled low
  localparam int RESET_SETTLE = 3;

  // Idle cycles that must follow the last expected beat
  localparam int DRAIN_CYCLES = 64;

  // The specification's limit from a close at the figure port to its window's last beat, with
  // pix_ready high and no earlier window waiting
  localparam int LATENCY_LIMIT = 20;

  // Cycles with no transfer at all before the run is declared hung
  localparam int STUCK_CYCLES = 2000;

  localparam int MAX_ERRORS = 10;

  // Ports
  logic clk;
  logic rst_n;
  logic fig_valid;
  logic fig_ready;
  logic [PACKET_BITS-1:0] fig_data;
  logic pix_valid;
  logic pix_ready;
  logic pix_last;
  logic [DIE_PIX_BITS-1:0] pix_data;
  logic [DIE_CHAINS-1:0] scan_in;
  logic [DIE_CHAINS-1:0] scan_out;
  logic scan_en;
  logic test_mode;

  rast_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fig_valid(fig_valid),
    .fig_ready(fig_ready),
    .fig_data(fig_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_last(pix_last),
    .pix_data(pix_data),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Case files
  logic [159:0] stimulus [STIMULUS_DEPTH];
  logic [135:0] expected [EXPECTED_DEPTH];
  string test_name;
  string stimulus_file;
  string expected_file;

  // Run settings from the stimulus header
  int unsigned cycle_limit;
  int unsigned valid_gap_pct;
  int unsigned valid_gap_max;
  int unsigned stall_pct;
  int unsigned stall_max;
  bit measure;
  bit verbose;
  bit capture;

  real period_ns;
  int unsigned seed;
  int unsigned random_state;

  // Driver state
  int stimulus_index;
  int gap_count;
  int reset_count;
  bit offering;
  bit resetting;
  bit draining;
  int drain_count;
  int forced_delay;
  int forced_length;
  int random_stall;

  // Checker state
  longint cycle;
  int expected_index;
  int errors;
  bit finished;
  int packets_sent;
  int beats_seen;
  int windows_seen;
  int resets_done;
  bit armed;
  bit reset_zone;
  int low_run;
  int edges_since_reset;
  bit pending_beat;
  logic [DIE_PIX_BITS-1:0] pending_data;
  logic pending_last;
  longint last_transfer;

  // Latency and throughput
  longint close_cycles [$];
  bit close_timed [$];
  longint first_beat_cycle;
  longint last_beat_cycle;
  int measured_beats;
  longint worst_latency;

  // Draw a number in [0, range) from the run's own generator
  function automatic int unsigned draw(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    if (range == 0) begin
      return 0;
    end
    return random_state % range;
  endfunction

  function automatic bit carries_close(logic [PACKET_BITS-1:0] packet);
    if (packet[127:126] == KIND_CLOSE) begin
      return 1'b1;
    end
    return packet[127:126] == KIND_FIGURE && packet[125];
  endfunction

  function automatic int unsigned random_gap();
    if (valid_gap_pct != 0 && draw(100) < valid_gap_pct) begin
      return 1 + draw(valid_gap_max);
    end
    return 0;
  endfunction

  task automatic fail(string message);
    if (finished) begin
      return;
    end
    $display("ERROR: %s: cycle %0d: %s", test_name, cycle, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    real pixels_per_cycle;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (measure) begin
      pixels_per_cycle = 0.0;
      if (first_beat_cycle >= 0) begin
        pixels_per_cycle = real'(measured_beats * DIE_PIX_BITS / GRAY_BITS) /
                           real'(last_beat_cycle - first_beat_cycle + 1);
      end
      $display("FIGURE gray_pixels_per_cycle %0.2f", pixels_per_cycle);
      $display("FIGURE close_latency_cycles %0d", worst_latency);
      if (pixels_per_cycle < 32.0) begin
        $display("ERROR: %s: %0.2f gray pixels a cycle, the goal is at least 32", test_name, pixels_per_cycle);
        errors++;
      end
      if (worst_latency > LATENCY_LIMIT || worst_latency == 0) begin
        $display("ERROR: %s: close latency %0d cycles, the goal is at most %0d", test_name, worst_latency,
                 LATENCY_LIMIT);
        errors++;
      end
    end
    if (errors == 0 && expected[expected_index][135:128] != TAG_END) begin
      $display("ERROR: %s: run ended at expected beat %0d before the end of the stream", test_name, expected_index);
      errors++;
    end
    if (errors == 0 && capture) begin
      check_capture();
    end
    $display("%s: %0d cycles, %0d packets, %0d beats, %0d windows, %0d resets, %0d errors",
             test_name, cycle, packets_sent, beats_seen, windows_seen, resets_done, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Capture-mode check
  // Three windows are sent with both test pins low, then with test_mode high and scan_en low, then
  // with both low again. scan_en alone is never raised, because on the netlists that this bench also
  // runs it shifts the scan chains.
  localparam int CAPTURE_PACKETS = 4;
  localparam int CAPTURE_BEATS = 12;
  localparam int CAPTURE_CYCLES = 200;

  function automatic logic [PACKET_BITS-1:0] full_figure(bit close);
    // rows 0 to SUBROWS - 1, x from 0 to 16384, which covers every window of the run
    return {KIND_FIGURE, close, 1'b0, 16'd0, 8'(SUBROWS), 24'd0, 24'h40_0000, 16'd0, 16'd0, 20'd0};
  endfunction

  // In capture the back buffer loads the emptied front buffer at the edge after the copy, so only
  // group 0 of a window that no figure follows keeps its pixels. The figure of the last window is
  // dropped at binning (see check_capture).
  function automatic logic [DIE_PIX_BITS-1:0] capture_beat(bit test, int beat);
    int window;
    int group;
    window = beat / GROUPS;
    group = beat % GROUPS;
    if (window == 1 || (test && (window == 2 || group != 0))) begin
      return '0;
    end
    return {(DIE_PIX_BITS / GRAY_BITS){4'hF}};
  endfunction

  task automatic check_capture();
    logic [PACKET_BITS-1:0] packet [CAPTURE_PACKETS];
    int gap [CAPTURE_PACKETS];
    logic [DIE_PIX_BITS-1:0] want;
    int sent;
    int wait_count;
    int beat;
    int phase_cycles;

    // In capture the binning copies of oy load bits 31:16 of every packet that enters binning. A bare
    // close ignores those bits, so this one moves every copy to row 256 and the figure right behind
    // it reaches no tile.
    packet[0] = full_figure(1'b1);
    packet[1] = {KIND_CLOSE, 94'd0, 16'd256, 16'd0};
    packet[2] = full_figure(1'b0);
    packet[3] = {KIND_CLOSE, 126'd0};
    gap = '{8, 0, 8, 0};

    // Reset in functional mode
    $display("%s: cycle %0d, capture check, rst_n low for 10 cycles", test_name, cycle);
    fig_valid <= 1'b0;
    fig_data <= '0;
    pix_ready <= 1'b1;
    scan_en <= 1'b0;
    test_mode <= 1'b0;
    rst_n <= 1'b0;
    repeat (10) begin
      @(posedge clk);
      cycle++;
    end
    rst_n <= 1'b1;

    for (int phase = 0; phase < 3; phase++) begin
      test_mode <= phase == 1;
      $display("%s: cycle %0d, capture check, scan_en 0, test_mode %0d", test_name, cycle, phase == 1);
      repeat (4) begin
        @(posedge clk);
        cycle++;
      end

      // Send the packets and check the beats
      sent = 0;
      wait_count = 0;
      beat = 0;
      phase_cycles = 0;
      while (beat < CAPTURE_BEATS) begin
        @(posedge clk);
        cycle++;
        phase_cycles++;
        if (phase_cycles > CAPTURE_CYCLES) begin
          $display("ERROR: %s: cycle %0d: capture check, test_mode %0d: %0d of %0d beats after %0d cycles",
                   test_name, cycle, phase == 1, beat, CAPTURE_BEATS, CAPTURE_CYCLES);
          errors++;
          return;
        end

        if (pix_valid === 1'b1) begin
          want = capture_beat(phase == 1, beat);
          if (pix_data !== want || pix_last !== (beat % GROUPS == GROUPS - 1)) begin
            $display("ERROR: %s: cycle %0d: capture check, test_mode %0d, window %0d beat %0d: got %h last %0d, expected %h last %0d",
                     test_name, cycle, phase == 1, beat / GROUPS, beat % GROUPS, pix_data, pix_last, want,
                     beat % GROUPS == GROUPS - 1);
            errors++;
            return;
          end
          beat++;
        end

        if (fig_valid && fig_ready) begin
          wait_count = gap[sent];
          sent++;
        end
        if (sent < CAPTURE_PACKETS && wait_count == 0) begin
          fig_valid <= 1'b1;
          fig_data <= packet[sent];
        end
        else begin
          fig_valid <= 1'b0;
          fig_data <= '0;
          if (wait_count > 0) begin
            wait_count--;
          end
        end
      end
      $display("%s: cycle %0d, capture check, test_mode %0d, %0d beats correct", test_name, cycle, phase == 1, beat);

      // Let the die run empty before the pins change
      repeat (8) begin
        @(posedge clk);
        cycle++;
      end
    end
  endtask

  // Move to the stimulus entry at index and set up its gap
  task automatic load_entry(int index, bit immediate);
    logic [159:0] entry;
    stimulus_index = index;
    entry = stimulus[index];
    offering = 1'b0;
    gap_count = 0;
    if (entry[159:156] == OP_PACKET && !immediate) begin
      gap_count = int'(entry[155:144]) + random_gap();
    end
    if (entry[159:156] == OP_RESET) begin
      gap_count = int'(entry[155:144]);
      reset_count = int'(entry[143:128]);
    end
  endtask

  // Clock
  initial begin
    period_ns = 0.909;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Load the case and start in reset
  initial begin
    logic [127:0] header;
    rst_n = 1'b0;
    fig_valid = 1'b0;
    fig_data = '0;
    pix_ready = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    verbose = $test$plusargs("verbose");
    capture = $test$plusargs("capture");
    seed = 1;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (random_state == 0) begin
      random_state = 1;
    end
    foreach (stimulus[i]) begin
      stimulus[i] = {OP_END, 156'd0};
    end
    foreach (expected[i]) begin
      expected[i] = {TAG_END, 128'd0};
    end
    stimulus_file = {"tests/cases/", test_name, ".stim.hex"};
    expected_file = {"tests/cases/", test_name, ".exp.hex"};
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    if (stimulus[0][159:156] != OP_HEADER) begin
      $display("ERROR: %s: no header in %s", test_name, stimulus_file);
      $display("BENCH FAIL");
      $finish;
    end
    header = stimulus[0][127:0];
    cycle_limit = header[31:0];
    valid_gap_pct = header[39:32];
    valid_gap_max = header[47:40];
    stall_pct = header[55:48];
    stall_max = header[63:56];
    measure = header[64];
    $display("test %s, seed %0d, cycle limit %0d, valid gaps %0d%%, ready stalls %0d%%",
             test_name, seed, cycle_limit, valid_gap_pct, stall_pct);

    cycle = 0;
    errors = 0;
    finished = 1'b0;
    expected_index = 0;
    packets_sent = 0;
    beats_seen = 0;
    windows_seen = 0;
    resets_done = 0;
    armed = 1'b0;
    reset_zone = 1'b1;
    low_run = 0;
    edges_since_reset = 0;
    pending_beat = 1'b0;
    pending_data = '0;
    pending_last = 1'b0;
    last_transfer = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    measured_beats = 0;
    worst_latency = 0;
    draining = 1'b0;
    drain_count = 0;
    forced_delay = 0;
    forced_length = 0;
    random_stall = 0;
    resetting = 1'b1;
    reset_count = 10;
    load_entry(1, 1'b1);
    gap_count = 0;
  end

  // Check the outputs and drive the next inputs at every rising edge
  always @(posedge clk) begin
    if (!finished) begin
      check_and_drive();
    end
  end

  task automatic check_and_drive();
    logic fig_fire;
    logic pix_fire;
    logic [135:0] want;
    logic [159:0] entry;
    bit ready_next;
    cycle++;

    // Transfers at this edge
    fig_fire = fig_valid && fig_ready && rst_n;
    // The die's east edge cannot see the rst_n pin in time, so its pixel link has no reset term
    pix_fire = pix_valid && pix_ready;

    // Reset: fig_ready low after any edge that sampled rst_n low, pix_valid low once reset has acted
    if (armed && low_run > 0 && fig_ready !== 1'b0) begin
      fail("fig_ready high in the cycle after rst_n was sampled low");
    end
    if (armed && reset_zone && edges_since_reset >= RESET_SETTLE && pix_valid !== 1'b0) begin
      fail($sformatf("pix_valid high %0d cycles after reset began, before any packet was accepted",
                     edges_since_reset));
    end

    // Pixel link: a beat offered stays offered and stable until taken
    if (armed && !reset_zone && pending_beat) begin
      if (pix_valid !== 1'b1) begin
        fail("pix_valid fell before its beat was taken");
      end
      else if (pix_data !== pending_data || pix_last !== pending_last) begin
        fail("pix_data or pix_last changed while the beat waited for pix_ready");
      end
    end
    if (armed && !rst_n) begin
      pending_beat = 1'b0;
    end
    else begin
      pending_beat = pix_valid === 1'b1 && !pix_fire;
      pending_data = pix_data;
      pending_last = pix_last;
    end

    if (verbose) begin
      $display("cycle %0d: rst_n %0d fig %0d%0d pix %0d%0d last %0d data %h", cycle, rst_n, fig_valid,
               fig_ready, pix_valid, pix_ready, pix_last, pix_data);
    end

    // Compare each beat with the expected stream
    // Judge no beat of the power-up reset: the state it starts from is unknown, and no window was closed before it
    if (armed && pix_fire && reset_zone && resets_done == 0) begin
      last_transfer = cycle;
    end
    else if (armed && pix_fire) begin
      want = expected[expected_index];
      last_transfer = cycle;
      if (want[135:128] != TAG_BEAT && want[135:128] != TAG_LAST) begin
        fail($sformatf("extra beat %h (last %0d) after the expected stream of this segment ended",
                       pix_data, pix_last));
      end
      else begin
        if (pix_data !== want[127:0] || pix_last !== want[128]) begin
          fail($sformatf("window %0d beat %0d: got %h last %0d, expected %h last %0d",
                         windows_seen, expected_index, pix_data, pix_last, want[127:0], want[128]));
        end
        expected_index++;
      end
      beats_seen++;
      if (measure) begin
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        measured_beats++;
      end
      if (pix_last === 1'b1) begin
        windows_seen++;
        if (close_cycles.size() > 0) begin
          if (cycle - close_cycles[0] > worst_latency) begin
            worst_latency = cycle - close_cycles[0];
          end
          if (close_timed[0] && cycle - close_cycles[0] > LATENCY_LIMIT) begin
            fail($sformatf("window %0d: last beat %0d cycles after its close, with pix_ready high and no earlier window waiting",
                           windows_seen - 1, cycle - close_cycles[0]));
          end
          void'(close_cycles.pop_front());
          void'(close_timed.pop_front());
        end
        if (windows_seen % 50 == 0) begin
          $display("%s: cycle %0d, %0d packets sent, %0d windows checked", test_name, cycle,
                   packets_sent, windows_seen);
        end
      end
    end

    // Packet accepted
    entry = stimulus[stimulus_index];
    if (armed && fig_fire) begin
      last_transfer = cycle;
      if (!offering || entry[159:156] != OP_PACKET) begin
        fail("packet accepted while none was offered");
      end
      else begin
        if (reset_zone && resets_done > 0) begin
          // Skip what the reset cut off, so the next segment is compared whole
          while (expected[expected_index][135:128] != TAG_RESET &&
                 expected[expected_index][135:128] != TAG_END) begin
            expected_index++;
          end
          if (expected[expected_index][135:128] != TAG_RESET) begin
            fail("expected stream has no segment for traffic after this reset");
          end
          else begin
            expected_index++;
          end
        end
        reset_zone = 1'b0;
        if (carries_close(entry[127:0])) begin
          // Hold a window to the latency limit only if no earlier window is still waiting
          close_timed.push_back(close_cycles.size() == 0);
          close_cycles.push_back(cycle);
        end
        packets_sent++;
        load_entry(stimulus_index + 1, 1'b0);
      end
    end

    // Free the windows still waiting from the latency limit while pix_ready is low
    if (pix_ready !== 1'b1) begin
      foreach (close_timed[i]) begin
        close_timed[i] = 1'b0;
      end
    end

    // Reset bookkeeping for the edge just sampled
    if (!rst_n) begin
      if (!armed || low_run == 0) begin
        edges_since_reset = 0;
      end
      armed = 1'b1;
      low_run++;
      reset_zone = 1'b1;
      pending_beat = 1'b0;
      close_cycles.delete();
      close_timed.delete();
    end
    else begin
      low_run = 0;
    end
    if (reset_zone) begin
      edges_since_reset++;
    end

    // Watchdogs
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: cycle limit %0d reached at stimulus entry %0d, expected beat %0d",
                     cycle_limit, stimulus_index, expected_index));
      finish_run();
    end
    if (armed && !resetting && cycle - last_transfer > STUCK_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d cycles at stimulus entry %0d, expected beat %0d",
                     STUCK_CYCLES, stimulus_index, expected_index));
      finish_run();
    end

    // Drive rst_n and the figure link
    entry = stimulus[stimulus_index];
    if (resetting) begin
      reset_count--;
      if (reset_count <= 0) begin
        resetting = 1'b0;
        rst_n <= 1'b1;
        last_transfer = cycle;
        if (resets_done > 0 || stimulus_index > 1) begin
          // Offer the next packet in the first cycle after reset
          load_entry(stimulus_index + 1, 1'b1);
        end
        else begin
          load_entry(stimulus_index, 1'b1);
        end
        entry = stimulus[stimulus_index];
      end
    end
    if (!resetting) begin
      case (entry[159:156])
        OP_PACKET: begin
          if (!offering && gap_count > 0) begin
            gap_count--;
          end
          else if (!offering) begin
            offering = 1'b1;
            fig_valid <= 1'b1;
            fig_data <= entry[127:0];
            if (entry[135:128] != 0) begin
              forced_delay = int'(entry[143:136]);
              forced_length = int'(entry[135:128]);
            end
          end
          if (!offering) begin
            fig_valid <= 1'b0;
          end
        end
        OP_RESET: begin
          fig_valid <= 1'b0;
          if (gap_count > 0) begin
            gap_count--;
          end
          else begin
            resetting = 1'b1;
            resets_done++;
            rst_n <= 1'b0;
            $display("%s: cycle %0d, rst_n low for %0d cycles", test_name, cycle, reset_count);
          end
        end
        default: begin
          fig_valid <= 1'b0;
          if (!draining) begin
            if (expected[expected_index][135:128] == TAG_END) begin
              draining = 1'b1;
            end
          end
          else begin
            drain_count++;
            if (drain_count >= DRAIN_CYCLES) begin
              finish_run();
            end
          end
        end
      endcase
    end
    else begin
      fig_valid <= 1'b0;
    end

    // Drive pix_ready from the forced and random stalls
    ready_next = 1'b1;
    if (forced_delay > 0) begin
      forced_delay--;
    end
    else if (forced_length > 0) begin
      forced_length--;
      ready_next = 1'b0;
    end
    if (random_stall > 0) begin
      random_stall--;
      ready_next = 1'b0;
    end
    else if (stall_pct != 0 && draw(100) < stall_pct) begin
      random_stall = int'(draw(stall_max));
      ready_next = 1'b0;
    end
    pix_ready <= ready_next;
  endtask

endmodule
