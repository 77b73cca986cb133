`timescale 1ns/1ps
// Self-checking testbench of spm_tile
module spm_tile_tb;
  import spm_pkg::*;
  import spm_ref_pkg::*;

  localparam int LATENCY = 6;
  localparam int RING = 32;
  localparam real WATCHDOG_NS = 20000.0;

  // Ports

  logic         clk;
  logic         rst_n;
  seg_bus_t     seg_in;
  wire seg_bus_t seg_out;
  win_cfg_t     win_cfg;
  wire match_t  match;
  logic         scan_en;
  logic [TILE_CHAINS-1:0] scan_in;
  wire  [TILE_CHAINS-1:0] scan_out;

  spm_tile dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .seg_in  (seg_in),
    .seg_out (seg_out),
    .win_cfg (win_cfg),
    .match   (match),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Run control

  string test_name;
  int seed;
  real period_ns;
  realtime clk_high;
  realtime clk_low;
  bit started = 1'b0;
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (time %0.3f ns)", test_name, reason, $realtime);
    end
    $finish;
  endtask

  initial begin
    wait (started);
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

  // Scoreboard

  localparam int STIM_IDLE = 0;
  localparam int STIM_FULL = 1;
  localparam int STIM_RANDOM = 2;
  localparam int STIM_EXTREME = 3;

  // Initialised where declared, so that the main process never holds them as constants
  int edge_count = 0;
  int first_reset_edge = -1;
  bit reset_at [RING] = '{default: 1'b0};
  seg_bus_t ring_bus [RING] = '{default: '0};
  win_cfg_t ring_cfg [RING] = '{default: '0};
  int stimulus = STIM_IDLE;
  bit window_per_cycle = 1'b0;
  bit renew_windows = 1'b0;
  bit check_enable = 1'b1;
  int compared = 0;
  int compared_valid = 0;
  int lost_to_reset = 0;
  int tie_outer = 0;
  int tie_window = 0;
  seg_bus_t sweep_bus [$];
  win_cfg_t sweep_cfg [$];

  always @(posedge clk) begin
    edge_count++;
    reset_at[edge_count % RING] = !rst_n;
    if (!rst_n && first_reset_edge < 0 && !scan_en)
      first_reset_edge = edge_count;
  end

  // Random bus: inner positions first, outer ones on tracks of the inner segments
  function automatic seg_bus_t next_bus(input win_cfg_t windows);
    seg_bus_t bus;
    logic [SEG_W-1:0] word;
    logic [N_INNER+N_OUTER-1:0] valid;
    int source;

    bus = '0;
    case (stimulus)
      STIM_FULL: valid = '1;
      STIM_RANDOM, STIM_EXTREME: valid = $urandom_range(3) == 0 ? '1 : 12'($urandom);
      default: valid = '0;
    endcase
    for (int i = 0; i < N_INNER; i++) begin
      word = stimulus == STIM_EXTREME ? extreme_segment(STATION_INNER) : random_segment(STATION_INNER);
      bus[i*(SEG_W+1) +: SEG_W+1] = {valid[i], word};
    end
    for (int j = 0; j < N_OUTER; j++) begin
      source = $urandom_range(N_INNER - 1);
      if (stimulus == STIM_EXTREME && $urandom_range(2) == 0)
        word = extreme_segment(STATION_OUTER);
      else if ($urandom_range(9) < 7)
        word = track_outer(bus[source*(SEG_W+1) +: SEG_W], windows[$urandom_range(N_WINDOWS - 1)*WIN_W +: WIN_W]);
      else
        word = random_segment(STATION_OUTER);
      // equal outer segments make ties over outer positions
      if (stimulus == STIM_EXTREME && j > 0 && $urandom_range(3) == 0)
        word = bus[(N_INNER+j-1)*(SEG_W+1) +: SEG_W];
      bus[(N_INNER+j)*(SEG_W+1) +: SEG_W+1] = {valid[N_INNER+j], word};
    end
    return bus;
  endfunction

  function automatic win_cfg_t next_windows();
    win_cfg_t windows;
    for (int w = 0; w < N_WINDOWS; w++)
      windows[w*WIN_W +: WIN_W] = stimulus == STIM_EXTREME ? extreme_window() : random_window();
    // equal windows make ties over windows
    if (stimulus == STIM_EXTREME && $urandom_range(2) == 0)
      windows[WIN_W +: WIN_W] = windows[0 +: WIN_W];
    return windows;
  endfunction

  // Ties: more than one pair reaches the best score of an inner segment
  task automatic count_ties(input seg_bus_t bus, input win_cfg_t windows, input match_t expected);
    int best;
    int hits_outer;
    int hits_window;
    for (int i = 0; i < N_INNER; i++) begin
      if (!expected[i*MATCH_W + MATCH_W - 1])
        continue;
      best = int'(expected[i*MATCH_W + 5 +: 6]);
      hits_outer = 0;
      hits_window = 0;
      for (int j = 0; j < N_OUTER; j++)
        for (int w = 0; w < N_WINDOWS; w++)
          if (pair_score(bus[i*(SEG_W+1) +: SEG_W+1], bus[(N_INNER+j)*(SEG_W+1) +: SEG_W+1],
                         windows[w*WIN_W +: WIN_W]) == best) begin
            if (j != int'(expected[i*MATCH_W + 2 +: 3]))
              hits_outer++;
            else if (w != int'(expected[i*MATCH_W +: 2]))
              hits_window++;
          end
      if (hits_outer > 0)
        tie_outer++;
      if (hits_window > 0)
        tie_window++;
    end
  endtask

  always @(negedge clk) begin
    int n;
    bit flushed;
    match_t expected;
    seg_bus_t bus;

    // match six edges after the sample edge
    if (check_enable && !scan_en && first_reset_edge >= 0 && first_reset_edge <= edge_count) begin
      n = edge_count - LATENCY;
      flushed = 1'b0;
      for (int e = (n > 0 ? n : 0); e <= edge_count; e++)
        if (reset_at[e % RING])
          flushed = 1'b1;
      if (flushed) begin
        if (match !== '0)
          fail($sformatf("edge %0d: match %h while reset or flushed", edge_count, match));
        if (n >= first_reset_edge && tile_match(ring_bus[n % RING], ring_cfg[n % RING]) != '0)
          lost_to_reset++;
      end else begin
        expected = tile_match(ring_bus[n % RING], ring_cfg[n % RING]);
        if (match !== expected)
          fail($sformatf("edge %0d: sample of edge %0d: expected match %h, got %h", edge_count, n, expected, match));
        if (stimulus == STIM_EXTREME)
          count_ties(ring_bus[n % RING], ring_cfg[n % RING], expected);
        compared++;
        for (int i = 0; i < N_INNER; i++)
          compared_valid += int'(expected[i*MATCH_W + MATCH_W - 1]);
      end
    end
    if (!scan_en && seg_out !== seg_in)
      fail($sformatf("seg_out %h differs from seg_in %h", seg_out, seg_in));

    // inputs for the next edge
    if (sweep_bus.size() > 0) begin
      win_cfg = sweep_cfg.pop_front();
      bus = sweep_bus.pop_front();
    end else begin
      if (window_per_cycle || renew_windows)
        win_cfg = next_windows();
      bus = next_bus(win_cfg);
    end
    renew_windows = 1'b0;
    seg_in = bus;
    ring_bus[(edge_count + 1) % RING] = bus;
    ring_cfg[(edge_count + 1) % RING] = win_cfg;
  end

  // seg_out passes seg_in through with no register
  always @(seg_in) begin
    #(0.001);
    if (!scan_en && seg_out !== seg_in)
      fail("seg_out does not follow seg_in within the cycle");
  end

  task automatic cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // rst_n is synchronous, so it moves between edges
  task automatic reset_for(input int count);
    @(negedge clk);
    #(clk_low / 2);
    rst_n = 1'b0;
    cycles(count);
    #(clk_low / 2);
    rst_n = 1'b1;
  endtask

  // Tests

  // Power windows: sign-off averages the workload's power between the times
  // that power_from_ns and power_to_ns give
  task automatic test_workload();
    reset_for(3);
    stimulus = STIM_FULL;
    renew_windows = 1'b1;
    // full traffic, from the first match of a full sector on
    cycles(LATENCY);
    $display("FIGURE power_from_ns %0.3f", $realtime);
    cycles(2000 - LATENCY);
    $display("FIGURE power_to_ns %0.3f", $realtime);
    $display("FIGURE cycles 2000");
  endtask

  task automatic test_reset();
    reset_for(2);
    stimulus = STIM_FULL;
    renew_windows = 1'b1;
    cycles(20);
    for (int k = 0; k < 12; k++) begin
      reset_for(1 + $urandom_range(k % 3));
      cycles(LATENCY + $urandom_range(20));
      if (k % 4 == 3)
        renew_windows = 1'b1;
    end
    if (lost_to_reset == 0)
      fail("no valid match was lost to a reset");
  endtask

  // Distances at and next to every threshold, for every window and pair position
  task automatic queue_sweep(input int rounds);
    logic [WIN_W-1:0] windows [SWEEP_WINDOWS];
    win_cfg_t cfg;
    sweep_t sweep;
    seg_bus_t bus;
    match_t expected;
    int delays [$];
    int half_width;
    int closeness;
    int score;
    logic [SEG_W-1:0] word;
    logic [MATCH_W-1:0] wanted;

    for (int round = 0; round < rounds; round++) begin
      delays.delete();
      for (int w = 0; w < N_WINDOWS; w++)
        delays.push_back(w);
      delays.shuffle();
      foreach (windows[c])
        windows[c] = sweep_window(c < N_WINDOWS ? delays[c] : SWEEP_WINDOWS - 1);
      for (int w = 0; w < N_WINDOWS; w++)
        cfg[w*WIN_W +: WIN_W] = windows[w];

      for (int n = 0; n < sweep_sectors(N_WINDOWS); n++) begin
        sweep = sweep_sector(windows, N_WINDOWS, n);
        for (int i = 0; i < N_INNER; i++)
          bus[i*(SEG_W+1) +: SEG_W+1] = {1'b1, sweep.inner[i]};
        for (int j = 0; j < N_OUTER; j++)
          bus[(N_INNER+j)*(SEG_W+1) +: SEG_W+1] = {1'b1, sweep.outer[j]};

        // each match comes from the one pair under test
        expected = tile_match(bus, cfg);
        for (int i = 0; i < N_INNER; i++) begin
          half_width = int'(windows[sweep.window[i]][HW_LSB +: HW_W]);
          word = sweep.outer[(i + n) % N_OUTER];
          closeness = int'(sweep.distance[i] <= half_width / 4) + int'(sweep.distance[i] <= half_width / 2)
                    + int'(sweep.distance[i] <= half_width - half_width / 4);
          score = 4 * (int'(sweep.inner[i][QUAL_LSB +: QUAL_W]) + int'(word[QUAL_LSB +: QUAL_W])) + closeness;
          if (sweep.distance[i] <= half_width)
            wanted = {1'b1, 6'(score), 3'((i + n) % N_OUTER), 2'(sweep.window[i])};
          else
            wanted = '0;
          if (expected[i*MATCH_W +: MATCH_W] != wanted)
            fail($sformatf("sweep sector %0d, inner %0d: match %h is not from its own pair", n, i,
                           expected[i*MATCH_W +: MATCH_W]));
        end
        sweep_bus.push_back(bus);
        sweep_cfg.push_back(cfg);
      end
    end
  endtask

  task automatic test_extremes();
    reset_for(2);
    stimulus = STIM_EXTREME;
    window_per_cycle = 1'b1;
    cycles(1500);
    stimulus = STIM_RANDOM;
    cycles(300);
    window_per_cycle = 1'b0;
    queue_sweep(4);
    while (sweep_bus.size() > 0)
      @(negedge clk);
    stimulus = STIM_IDLE;
    cycles(20);
    $display("extremes: ties over outer positions %0d, over windows %0d", tie_outer, tie_window);
    if (tie_outer == 0 || tie_window == 0)
      fail("ties over outer positions and windows were not both reached");
  endtask

  task automatic test_shift();
    reset_for(2);
    stimulus = STIM_FULL;
    renew_windows = 1'b1;
    cycles(100);

    // shift at the scan period, nothing functional to judge
    check_enable = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    first_reset_edge = -1;
    // the shift workload's power window: the shift loop alone
    $display("FIGURE power_from_ns %0.3f", $realtime);
    for (int k = 0; k < 300; k++) begin
      scan_in = 4'($urandom);
      @(negedge clk);
    end
    $display("FIGURE power_to_ns %0.3f", $realtime);
    scan_en = 1'b0;
    check_enable = 1'b1;
    reset_for(2);
    cycles(300);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    void'($urandom(seed));
    clk_high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low = period_ns - clk_high;

    clk = 1'b0;
    rst_n = 1'b0;
    seg_in = '0;
    win_cfg = '0;
    scan_en = 1'b0;
    scan_in = '0;
    started = 1'b1;

    case (test_name)
      "workload": test_workload();
      "reset": test_reset();
      "extremes": test_extremes();
      "shift": test_shift();
      default: fail("unknown test");
    endcase
    if (compared == 0 || compared_valid == 0)
      fail("no valid match was compared");
    $display("%s: %0d cycles compared, %0d valid matches", test_name, compared, compared_valid);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
