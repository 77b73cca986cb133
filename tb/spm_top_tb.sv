`timescale 1ns/1ps
// Self-checking testbench of spm_top
module spm_top_tb;
  import spm_pkg::*;
  import spm_ref_pkg::*;

  localparam int LATENCY = 14;
  localparam int RING = 128;
  localparam real FABRIC_PERIOD = 4.0;
  localparam real SCAN_PERIOD = 5.0;
  localparam real CORE_RESET_MIN = 16.0;
  localparam real WATCHDOG_NS = 60000.0;

  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_FULL = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_OVERFLOW = 3;
  localparam int TRAFFIC_QUEUE = 4;
  localparam int TRAFFIC_STATION = 5;

  // Ports

  logic                      core_clk = 1'b0;
  logic                      core_rst_n = 1'b0;
  logic [N_SLOTS-1:0]        seg_valid = '0;
  logic [N_SLOTS*SEG_W-1:0]  seg_data = '0;
  wire  [N_INNER-1:0]        cand_valid;
  wire  [N_INNER*CAND_W-1:0] cand_data;
  logic                      ahb_hclk = 1'b0;
  logic                      ahb_hresetn = 1'b0;
  logic                      ahb_hsel = 1'b0;
  logic [11:0]               ahb_haddr = '0;
  logic [1:0]                ahb_htrans = 2'b00;
  logic                      ahb_hwrite = 1'b0;
  logic [2:0]                ahb_hsize = 3'd2;
  logic [31:0]               ahb_hwdata = '0;
  wire                       ahb_hready;
  wire                       ahb_hreadyout;
  wire                       ahb_hresp;
  wire  [31:0]               ahb_hrdata;
  logic                      test_mode = 1'b0;
  logic                      scan_en = 1'b0;
  logic [3:0]                scan_clk = '0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
  wire  [SCAN_CHAINS-1:0]    scan_out;

  logic hready_low = 1'b0;
  assign ahb_hready = ahb_hreadyout && !hready_low;

  spm_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .seg_valid    (seg_valid),
    .seg_data     (seg_data),
    .cand_valid   (cand_valid),
    .cand_data    (cand_data),
    .ahb_hclk     (ahb_hclk),
    .ahb_hresetn  (ahb_hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_clk0    (scan_clk[0]),
    .scan_clk1    (scan_clk[1]),
    .scan_clk2    (scan_clk[2]),
    .scan_clk3    (scan_clk[3]),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run control

  string test_name;
  int seed;
  int core_reset_edges;
  real period_ns;
  realtime core_high;
  realtime core_low;
  realtime fabric_phase;
  realtime fabric_release_edge = 0.0;
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (time %0.3f ns)", test_name, reason, $realtime);
    end
    $finish;
  endtask

  // Clocks

  bit core_run = 1'b1;
  bit fabric_run = 1'b1;
  bit scan_run = 1'b0;
  bit scan_aligned = 1'b0;
  bit scan_phases_held = 1'b0;

  task automatic core_clock();
    forever begin
      if (core_run) begin
        core_clk = 1'b1;
        #(core_high);
        core_clk = 1'b0;
        #(core_low);
      end else begin
        core_clk = 1'b0;
        #(core_high + core_low);
      end
    end
  endtask

  task automatic fabric_clock();
    #(fabric_phase);
    forever begin
      ahb_hclk = fabric_run;
      #(FABRIC_PERIOD / 2);
      ahb_hclk = 1'b0;
      #(FABRIC_PERIOD / 2);
    end
  endtask

  // Phase k starts 1.25 ns times k after phase 0, or with it for capture, where phases 1 to 3 may also stay low
  task automatic scan_clock(input int k);
    forever begin
      wait (scan_run);
      if (k > 0 && !scan_aligned)
        #(SCAN_PERIOD * k / 4);
      while (scan_run) begin
        scan_clk[k] = k == 0 || !scan_phases_held;
        #(SCAN_PERIOD / 2);
        scan_clk[k] = 1'b0;
        #(SCAN_PERIOD / 2);
      end
    end
  endtask

  // Core domain bookkeeping

  int edge_count = 0;
  bit rst_sample [RING];
  bit reset_at [RING];
  realtime edge_time [RING];
  int first_reset_edge = -1;
  int release_edge = -100;

  always @(posedge core_clk) begin
    edge_count++;
    rst_sample[edge_count % RING] = core_rst_n;
    edge_time[edge_count % RING] = $realtime;
    reset_at[edge_count % RING] = edge_count >= 3 && !rst_sample[(edge_count - 2) % RING];
    if (reset_at[edge_count % RING] && first_reset_edge < 0 && !test_mode)
      first_reset_edge = edge_count;
    if (edge_count >= 2 && core_rst_n && !rst_sample[(edge_count - 1) % RING])
      release_edge = edge_count;
  end

  // Windows as the scoreboard knows them

  logic [31:0] win_cur [N_TILES][N_WINDOWS] = '{default: '{default: '0}};
  logic [31:0] win_new [N_TILES][N_WINDOWS] = '{default: '{default: '0}};
  win_cfg_t cfg_cur [N_TILES] = '{default: '0};
  win_cfg_t cfg_new [N_TILES] = '{default: '0};
  bit windows_known = 1'b0;
  int switches_seen = 0;
  bit pending = 1'b0;
  bit switched = 1'b0;
  int last_old = -1;
  int first_new = -1;
  realtime last_old_time;
  realtime first_new_time;

  function automatic void refresh_cfg();
    for (int s = 0; s < N_TILES; s++)
      for (int w = 0; w < N_WINDOWS; w++) begin
        cfg_cur[s][w*WIN_W +: WIN_W] = win_cur[s][w][WIN_W-1:0];
        cfg_new[s][w*WIN_W +: WIN_W] = win_new[s][w][WIN_W-1:0];
      end
  endfunction

  // Sector stream

  typedef struct {
    logic [N_SLOTS-1:0] valid;
    logic [N_SLOTS*SEG_W-1:0] data;
    bit has_file;
    logic [N_INNER-1:0] file_valid;
    logic [N_INNER*CAND_W-1:0] file_data;
  } sector_t;

  sector_t sector_ring [RING];
  bit station_toggle = 1'b0;
  sector_t sector_queue [$];
  int traffic = TRAFFIC_IDLE;
  bit check_enable = 1'b1;

  // Counts for figures and for the tests
  int compared = 0;
  int compared_live = 0;
  int compared_rich = 0;
  int zero_by_reset_rich = 0;
  bit accumulate = 1'b0;
  longint drops_inner = 0;
  longint drops_outer = 0;
  int drop_log [$];
  realtime drop_log_time [$];
  bit drop_logging = 1'b0;
  int e3_edge = -100;
  bit e3_seen = 1'b0;
  int e1_rich = 0;

  function automatic sector_t next_sector();
    sector_t sector;
    logic [SEG_W-1:0] word;
    win_cfg_t windows [N_TILES];

    sector.has_file = 1'b0;
    sector.file_valid = '0;
    sector.file_data = '0;
    windows = pending ? cfg_new : cfg_cur;
    case (traffic)
      TRAFFIC_FULL:
        random_sector(windows, 1'b1, sector.valid, sector.data);
      TRAFFIC_RANDOM:
        random_sector(windows, $urandom_range(3) == 0, sector.valid, sector.data);
      TRAFFIC_OVERFLOW: begin
        random_sector(windows, 1'b1, sector.valid, sector.data);
        // push one station past six slots
        for (int slot = 0; slot < N_SLOTS; slot++)
          if ($urandom_range(9) < 7) begin
            word = sector.data[slot*SEG_W +: SEG_W];
            word[STATION_LSB +: STATION_W] = (slot % 2 == 0) ? STATION_INNER : STATION_OUTER;
            sector.data[slot*SEG_W +: SEG_W] = word;
          end
        for (int slot = 0; slot < 7; slot++)
          sector.data[(2*slot)*SEG_W + STATION_LSB +: STATION_W] = STATION_INNER;
      end
      TRAFFIC_STATION: begin
        sector.valid = '1;
        station_toggle = !station_toggle;
        for (int slot = 0; slot < N_SLOTS; slot++)
          sector.data[slot*SEG_W +: SEG_W] = random_segment(station_toggle ? STATION_OUTER : STATION_INNER);
      end
      TRAFFIC_QUEUE:
        if (sector_queue.size() > 0) begin
          sector = sector_queue.pop_front();
        end else begin
          sector.valid = '0;
          sector.data = {N_SLOTS{$urandom}};
        end
      default: begin
        sector.valid = '0;
        sector.data = {N_SLOTS{$urandom}};
      end
    endcase
    return sector;
  endfunction

  function automatic string hex_candidates(input logic [N_INNER-1:0] valid, input logic [N_INNER*CAND_W-1:0] data);
    return $sformatf("valid %b data %h", valid, data);
  endfunction

  // Compare the outputs after edge m with the sector sampled at m-13
  task automatic check_outputs(input int m);
    int n;
    bit flushed;
    sector_t sector;
    logic [N_INNER-1:0] exp_valid;
    logic [N_INNER*CAND_W-1:0] exp_data;
    logic [N_INNER-1:0] new_valid;
    logic [N_INNER*CAND_W-1:0] new_data;
    bit free;
    bit match_old;
    bit match_new;

    if (first_reset_edge < 0 || first_reset_edge > m)
      return;
    n = m - (LATENCY - 1);
    flushed = 1'b0;
    for (int e = n; e <= m; e++)
      if (reset_at[e % RING])
        flushed = 1'b1;
    sector = sector_ring[n % RING];

    if (flushed) begin
      if (cand_valid !== '0 || cand_data !== '0)
        fail($sformatf("edge %0d: outputs not zero while the core is reset or flushed: %s", m,
                       hex_candidates(cand_valid, cand_data)));
      if (windows_known && n >= first_reset_edge) begin
        match_sector(sector.valid, sector.data, cfg_cur, exp_valid, exp_data);
        if (exp_valid != '0) begin
          zero_by_reset_rich++;
          if (n == release_edge || n == release_edge + 1)
            e1_rich++;
        end
      end
      return;
    end

    free = window_free(sector.valid, sector.data);
    if (!free && !windows_known)
      return;
    match_sector(sector.valid, sector.data, cfg_cur, exp_valid, exp_data);
    compared++;
    if (n == e3_edge && exp_valid != '0)
      e3_seen = 1'b1;

    if (sector.has_file && (sector.file_valid !== exp_valid || sector.file_data !== exp_data))
      fail($sformatf("edge %0d: bench model and Python model disagree: bench %s, file %s", m,
                     hex_candidates(exp_valid, exp_data), hex_candidates(sector.file_valid, sector.file_data)));

    if (!pending || free) begin
      if (cand_valid !== exp_valid || cand_data !== exp_data)
        fail($sformatf("edge %0d: sector of edge %0d: expected %s, got %s", m, n,
                       hex_candidates(exp_valid, exp_data), hex_candidates(cand_valid, cand_data)));
    end else begin
      match_sector(sector.valid, sector.data, cfg_new, new_valid, new_data);
      match_old = cand_valid === exp_valid && cand_data === exp_data;
      match_new = cand_valid === new_valid && cand_data === new_data;
      if (!match_old && !match_new)
        fail($sformatf("edge %0d: sector of edge %0d matches neither window value: old %s, new %s, got %s", m, n,
                       hex_candidates(exp_valid, exp_data), hex_candidates(new_valid, new_data),
                       hex_candidates(cand_valid, cand_data)));
      if (switched && !match_new)
        fail($sformatf("edge %0d: sector of edge %0d went back to the old window value", m, n));
      if (match_old && !match_new) begin
        last_old = n;
        last_old_time = edge_time[n % RING];
      end
      if (match_new && !match_old && !switched) begin
        switched = 1'b1;
        first_new = n;
        first_new_time = edge_time[n % RING];
      end
    end
    if (exp_valid != '0)
      compared_rich++;
    compared_live++;
  endtask

  // Core stimulus and scoreboard

  always @(negedge core_clk) begin
    sector_t sector;
    int inner_drops;
    int outer_drops;
    seg_bus_t bus;

    if (check_enable && !test_mode)
      check_outputs(edge_count);

    sector = next_sector();
    sector_ring[(edge_count + 1) % RING] = sector;
    seg_valid <= sector.valid;
    seg_data <= sector.data;

    bus = crossbar(sector.valid, sector.data, inner_drops, outer_drops);
    if (accumulate) begin
      drops_inner += inner_drops;
      drops_outer += outer_drops;
    end
    if (drop_logging) begin
      drop_log.push_back(inner_drops);
      drop_log_time.push_back($realtime + core_low);
    end
  end

  task automatic core_cycles(input int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  // core_rst_n moves only away from the rising edges of both clocks, so the bench knows which edge samples it
  function automatic bit near_edge(input realtime t);
    realtime period;
    realtime phase;
    period = core_high + core_low;
    phase = t - $floor(t / period) * period;
    if (phase < 0.03 || phase > period - 0.03)
      return 1'b1;
    phase = t - fabric_phase;
    phase = phase - $floor(phase / FABRIC_PERIOD) * FABRIC_PERIOD;
    return phase < 0.03 || phase > FABRIC_PERIOD - 0.03;
  endfunction

  task automatic drive_core_reset(input bit asserted);
    while (near_edge($realtime))
      #(0.02);
    core_rst_n = !asserted;
    if (asserted)
      fabric_release_edge = 1.0e9;
  endtask

  task automatic set_core_reset(input bit asserted);
    @(negedge core_clk);
    #(0.001 + $urandom_range(400) / 1000.0);
    drive_core_reset(asserted);
  endtask

  task automatic pulse_core_reset(input realtime length);
    set_core_reset(1'b1);
    #(length);
    drive_core_reset(1'b0);
  endtask

  // Fabric side view of core_rst_n

  bit fabric_rst_sample = 1'b0;
  always @(posedge ahb_hclk) begin
    if (core_rst_n && !fabric_rst_sample)
      fabric_release_edge = $realtime;
    fabric_rst_sample = core_rst_n;
  end

  // AHB-Lite master

  localparam int KIND_TRANSFER = 0;
  localparam int KIND_GHOST = 1;

  typedef struct {
    int kind;
    bit [11:0] addr;
    bit write;
    bit [2:0] size;
    bit [31:0] wdata;
    bit [1:0] trans;
    bit sel;
    bit pipelined;
  } ahb_req_t;

  typedef struct {
    bit error;
    bit aborted;
    bit [31:0] rdata;
    int waits;
    realtime t_addr;
    realtime t_end;
  } ahb_rsp_t;

  ahb_req_t req_queue [$];
  ahb_rsp_t rsp_queue [$];
  int fabric_reset_request = 0;
  int max_waits = 12;

  ahb_req_t bus_req;
  bit bus_active = 1'b0;
  bit bus_taken = 1'b0;
  ahb_req_t data_req;
  bit data_active = 1'b0;
  bit data_error = 1'b0;
  int data_waits = 0;
  bit data_rdata_moved = 1'b0;
  bit [31:0] data_rdata;
  realtime fabric_first_edge;
  realtime data_t_addr;
  bit hresetn_driven = 1'b0;
  bit fabric_known = 1'b0;
  bit [31:0] hrdata_expected = '0;

  function automatic void drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= 12'($urandom);
    ahb_hwrite <= 1'($urandom);
    ahb_hsize <= 3'($urandom);
  endfunction

  function automatic void abort_transfers();
    ahb_rsp_t rsp;
    rsp.error = 1'b0;
    rsp.aborted = 1'b1;
    rsp.rdata = '0;
    rsp.waits = data_waits;
    rsp.t_addr = data_t_addr;
    rsp.t_end = $realtime;
    if (data_active)
      rsp_queue.push_back(rsp);
    if (bus_active)
      rsp_queue.push_back(rsp);
    data_active = 1'b0;
    bus_active = 1'b0;
    bus_taken = 1'b0;
  endfunction

  always @(negedge ahb_hclk) begin
    bit ready;
    bit resp;
    bit [31:0] rdata;
    bit busy;
    ahb_rsp_t rsp;

    ready = ahb_hreadyout;
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    hready_low <= 1'b0;

    if (test_mode) begin
      // shift and capture: nothing to judge
    end else if (!hresetn_driven) begin
      fabric_known = 1'b1;
      hrdata_expected = '0;
      if (!ready || resp || rdata != '0)
        fail($sformatf("fabric reset: hreadyout %b hresp %b hrdata %h", ready, resp, rdata));
      abort_transfers();
    end else if (fabric_known) begin
      // data phase taken at the last rising edge
      if (bus_taken) begin
        data_req = bus_req;
        data_active = 1'b1;
        data_error = 1'b0;
        data_waits = 0;
        data_rdata_moved = 1'b0;
        data_t_addr = $realtime - FABRIC_PERIOD / 2;
        bus_active = 1'b0;
      end
      busy = data_active;

      if (data_active) begin
        ahb_hwdata <= data_req.write ? data_req.wdata : $urandom;
        if (ready) begin
          if (data_error && !resp)
            fail("second ERROR cycle without hresp");
          if (!data_error && resp)
            fail($sformatf("hresp high with hreadyout, no first ERROR cycle (address %h)", data_req.addr));
          if (data_req.write || resp || !(data_req.sel && data_req.trans[1])) begin
            if (rdata != hrdata_expected)
              fail($sformatf("hrdata changed to %h at a transfer that is no OKAY read (was %h)", rdata, hrdata_expected));
          end else begin
            if (data_rdata_moved && rdata != data_rdata)
              fail($sformatf("hrdata moved twice in one read (%h, then %h)", data_rdata, rdata));
            hrdata_expected = rdata;
          end
          rsp.error = resp;
          rsp.aborted = 1'b0;
          rsp.rdata = rdata;
          rsp.waits = data_waits;
          rsp.t_addr = data_t_addr;
          rsp.t_end = $realtime + FABRIC_PERIOD / 2;
          rsp_queue.push_back(rsp);
          data_active = 1'b0;
        end else begin
          if (data_error)
            fail("hreadyout low in the second ERROR cycle");
          if (resp)
            data_error = 1'b1;
          else
            data_waits++;
          if (data_waits > max_waits)
            fail($sformatf("transfer to %h takes more than %0d wait states", data_req.addr, max_waits));
          // a read may load its data during wait states, once
          if (rdata != hrdata_expected) begin
            if (data_req.write || !data_req.sel || !data_req.trans[1] || (data_rdata_moved && rdata != data_rdata))
              fail($sformatf("hrdata changed to %h during a wait state (was %h)", rdata, hrdata_expected));
            data_rdata_moved = 1'b1;
            data_rdata = rdata;
          end
        end
      end else begin
        ahb_hwdata <= $urandom;
        if (!ready || resp)
          fail($sformatf("hreadyout %b hresp %b outside a data phase", ready, resp));
        if (rdata != hrdata_expected)
          fail($sformatf("hrdata moved to %h outside a read (was %h)", rdata, hrdata_expected));
      end

      // address phase for the next rising edge
      if (!bus_active && req_queue.size() > 0 && (req_queue[0].pipelined || !busy)) begin
        bus_req = req_queue.pop_front();
        bus_active = 1'b1;
      end
      if (bus_active) begin
        ahb_hsel <= bus_req.sel;
        ahb_htrans <= bus_req.trans;
        ahb_haddr <= bus_req.addr;
        ahb_hwrite <= bus_req.write;
        ahb_hsize <= bus_req.size;
        if (bus_req.kind == KIND_GHOST) begin
          // another slave holds hready low, so this address phase is not taken
          hready_low <= 1'b1;
          rsp.error = 1'b0;
          rsp.aborted = 1'b0;
          rsp.rdata = '0;
          rsp.waits = 0;
          rsp.t_addr = $realtime;
          rsp.t_end = $realtime;
          rsp_queue.push_back(rsp);
          bus_active = 1'b0;
          bus_taken = 1'b0;
        end else begin
          bus_taken = ready;
        end
      end else begin
        drive_idle();
        bus_taken = 1'b0;
      end
    end

    // fabric reset for the next rising edge
    if (fabric_reset_request > 0) begin
      fabric_reset_request--;
      ahb_hresetn <= 1'b0;
      hresetn_driven = 1'b0;
      drive_idle();
    end else if (!hresetn_driven) begin
      ahb_hresetn <= 1'b1;
      hresetn_driven = 1'b1;
      fabric_first_edge = $realtime + FABRIC_PERIOD / 2;
      if (req_queue.size() > 0) begin
        bus_req = req_queue.pop_front();
        bus_active = 1'b1;
        bus_taken = 1'b1;
        ahb_hsel <= bus_req.sel;
        ahb_htrans <= bus_req.trans;
        ahb_haddr <= bus_req.addr;
        ahb_hwrite <= bus_req.write;
        ahb_hsize <= bus_req.size;
      end
    end
  end

  // Transfers

  function automatic ahb_req_t request(input bit [11:0] addr, input bit write, input bit [31:0] wdata);
    ahb_req_t req;
    req.kind = KIND_TRANSFER;
    req.addr = addr;
    req.write = write;
    req.size = 3'd2;
    req.wdata = wdata;
    req.trans = 2'b10;
    req.sel = 1'b1;
    req.pipelined = 1'b0;
    return req;
  endfunction

  task automatic transfer(input ahb_req_t req, output ahb_rsp_t rsp);
    int waiting;
    waiting = rsp_queue.size();
    req_queue.push_back(req);
    while (rsp_queue.size() <= waiting)
      @(posedge ahb_hclk);
    rsp = rsp_queue.pop_front();
  endtask

  task automatic ahb_write(input bit [11:0] addr, input bit [31:0] data, input bit expect_error = 1'b0);
    ahb_rsp_t rsp;
    transfer(request(addr, 1'b1, data), rsp);
    if (rsp.aborted || rsp.error != expect_error)
      fail($sformatf("write %h to %h answered %s, expected %s", data, addr,
                     rsp.aborted ? "nothing" : rsp.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(input bit [11:0] addr, output bit [31:0] data, input bit expect_error = 1'b0);
    ahb_rsp_t rsp;
    transfer(request(addr, 1'b0, $urandom), rsp);
    if (rsp.aborted || rsp.error != expect_error)
      fail($sformatf("read of %h answered %s, expected %s", addr,
                     rsp.aborted ? "nothing" : rsp.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    data = rsp.rdata;
  endtask

  task automatic read_check(input bit [11:0] addr, input bit [31:0] expected, input string what);
    bit [31:0] data;
    ahb_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, addr, expected));
  endtask

  function automatic bit [11:0] win_addr(input int s, input int w);
    return 12'(16 * s + 4 * w);
  endfunction

  function automatic bit [31:0] stored_window(input bit [31:0] value, input bit inject);
    return {^value[30:0] ^ inject, value[30:0]};
  endfunction

  function automatic void start_window_change(input int s, input int w, input bit [31:0] stored);
    win_new = win_cur;
    win_new[s][w] = stored;
    refresh_cfg();
    pending = 1'b1;
    switched = 1'b0;
    last_old = -1;
    first_new = -1;
  endfunction

  // Settle a window change once every sector of the old value has left
  task automatic finish_window_change(input bit taken, input int settle = LATENCY + 4);
    core_cycles(settle);
    if (!taken && switched)
      fail($sformatf("sectors from edge %0d used a window value that was never stored", first_new));
    if (taken)
      win_cur = win_new;
    else
      win_new = win_cur;
    refresh_cfg();
    pending = 1'b0;
  endtask

  // The switch edge w lies in the wait states, and the first new sector was sampled at w-2
  task automatic check_switch_time(input ahb_rsp_t rsp);
    realtime period;
    period = core_high + core_low;
    if (first_new < 0)
      return;
    switches_seen++;
    if (first_new_time + 2 * period <= rsp.t_addr)
      fail($sformatf("sector of edge %0d (%0.3f ns) used the new window before the write's address phase at %0.3f ns",
                     first_new, first_new_time, rsp.t_addr));
    if (last_old >= 0 && last_old_time + 3 * period >= rsp.t_end)
      fail($sformatf("sector of edge %0d (%0.3f ns) used the old window after the write completed at %0.3f ns",
                     last_old, last_old_time, rsp.t_end));
  endtask

  // Window write during traffic, OKAY expected
  task automatic window_write(input int s, input int w, input bit [31:0] value, input bit inject = 1'b0,
                              input int settle = LATENCY + 4);
    ahb_rsp_t rsp;
    start_window_change(s, w, stored_window(value, inject));
    transfer(request(win_addr(s, w), 1'b1, value), rsp);
    if (rsp.aborted || rsp.error)
      fail($sformatf("window write to %h answered %s", win_addr(s, w), rsp.aborted ? "nothing" : "ERROR"));
    finish_window_change(1'b1, settle);
    check_switch_time(rsp);
  endtask

  task automatic write_all_windows();
    for (int s = 0; s < N_TILES; s++)
      for (int w = 0; w < N_WINDOWS; w++)
        window_write(s, w, {1'($urandom), random_window()});
    windows_known = 1'b1;
  endtask

  task automatic read_all_windows(input string what);
    for (int s = 0; s < N_TILES; s++)
      for (int w = 0; w < N_WINDOWS; w++)
        read_check(win_addr(s, w), win_cur[s][w], what);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count)
      @(negedge ahb_hclk);
  endtask

  task automatic fabric_reset(input int cycles);
    @(posedge ahb_hclk);
    fabric_reset_request = cycles;
    while (fabric_reset_request > 0)
      @(posedge ahb_hclk);
    @(posedge ahb_hclk);
  endtask

  // Resets at the start of a run, clocks running
  task automatic start_up(input realtime core_length, input int fabric_length);
    if (core_rst_n)
      drive_core_reset(1'b1);
    fabric_reset_request = fabric_length;
    #(core_length);
    drive_core_reset(1'b0);
    while (fabric_reset_request > 0 || !hresetn_driven)
      @(posedge ahb_hclk);
    fabric_cycles(4);
  endtask

  // Counters after traffic has stopped

  task automatic drain();
    traffic = TRAFFIC_IDLE;
    core_cycles(LATENCY + 4);
  endtask

  task automatic check_counters(input string what);
    read_check(ADDR_INNER_DROPS, 32'(drops_inner > 65535 ? 65535 : drops_inner), {what, ", INNER_DROPS"});
    read_check(ADDR_OUTER_DROPS, 32'(drops_outer > 65535 ? 65535 : drops_outer), {what, ", OUTER_DROPS"});
  endtask

  task automatic clear_counters();
    ahb_write(ADDR_INNER_DROPS, $urandom);
    ahb_write(ADDR_OUTER_DROPS, $urandom);
    drops_inner = 0;
    drops_outer = 0;
  endtask

  // Tests

  task automatic test_workload();
    realtime t_start;
    int start_compared;
    int cycles;
    int latency;
    sector_t probe;
    real rate;
    real measured_period;

    start_up(40.0, 3);
    write_all_windows();

    // latency from one lone sector
    traffic = TRAFFIC_QUEUE;
    core_cycles(LATENCY + 4);
    probe.valid = 16'h0003;
    probe.data = '0;
    probe.data[0 +: SEG_W] = {STATION_INNER, 3'd7, 7'd10, 8'd0, 12'd2000};
    probe.data[SEG_W +: SEG_W] = track_outer(probe.data[0 +: SEG_W], win_cur[0][0][WIN_W-1:0]);
    probe.has_file = 1'b0;
    @(posedge core_clk);
    sector_queue.push_back(probe);
    @(negedge core_clk);
    latency = 0;
    while (cand_valid == '0 && latency < 40) begin
      @(negedge core_clk);
      latency++;
    end
    $display("FIGURE latency_cycles %0d", latency);
    if (latency != LATENCY)
      fail($sformatf("latency %0d cycles, expected %0d", latency, LATENCY));

    // full traffic
    traffic = TRAFFIC_FULL;
    core_cycles(LATENCY + 2);
    start_compared = compared_live;
    t_start = $realtime;
    cycles = 2500;
    // the functional workload's power window: full traffic alone
    $display("FIGURE power_from_ns %0.3f", t_start);
    core_cycles(cycles);
    $display("FIGURE power_to_ns %0.3f", $realtime);
    measured_period = ($realtime - t_start) / cycles;
    rate = real'(compared_live - start_compared) / cycles;
    $display("FIGURE sectors_per_crossing %0.2f", rate * 25.0 / measured_period);
    $display("workload: %0d sectors compared, %0d with candidates", compared_live - start_compared, compared_rich);
    if (rate < 1.0)
      fail($sformatf("%0.3f sectors per cycle", rate));
    drain();
  endtask

  // Capture with the scan clocks aligned, where the matcher runs on them as it does on core_clk
  task automatic capture_sectors(input int count);
    sector_t sectors [$];
    sector_t sector;
    logic [N_INNER-1:0] exp_valid;
    logic [N_INNER*CAND_W-1:0] exp_data;
    int rich;

    scan_aligned = 1'b1;
    scan_run = 1'b1;
    @(negedge scan_clk[0]);
    core_rst_n = 1'b0;
    seg_valid <= '0;
    repeat (2)
      @(negedge scan_clk[0]);
    core_rst_n = 1'b1;

    // the sector driven at negedge k is judged at negedge k + LATENCY
    rich = 0;
    for (int k = 0; k < count + LATENCY; k++) begin
      if (k >= LATENCY) begin
        sector = sectors.pop_front();
        match_sector(sector.valid, sector.data, cfg_cur, exp_valid, exp_data);
        if (cand_valid !== exp_valid || cand_data !== exp_data)
          fail($sformatf("capture, sector %0d: expected %s, got %s", k - LATENCY, hex_candidates(exp_valid, exp_data),
                         hex_candidates(cand_valid, cand_data)));
        rich += int'(exp_valid != '0);
      end
      if (k < count)
        random_sector(cfg_cur, 1'b1, sector.valid, sector.data);
      else
        sector.valid = '0;
      sectors.push_back(sector);
      seg_valid <= sector.valid;
      seg_data <= sector.data;
      @(negedge scan_clk[0]);
    end
    $display("capture: %0d sectors, %0d with candidates", count, rich);
    if (rich < count / 2)
      fail("too few candidates in capture");
    scan_run = 1'b0;
    #(SCAN_PERIOD);
    scan_aligned = 1'b0;
  endtask

  // Pipelined transfers on scan_clk0 in capture mode, with core_rst_n low across exactly reset_length rising edges
  // of scan_clk0. The first is reset_edge edges after the first address phase, so 0 is the address phase itself.
  task automatic capture_transfers(input ahb_req_t reqs [$], input int reset_edge, input int reset_length,
                                   output ahb_rsp_t rsps [$], output realtime reset_time);
    ahb_req_t bus;
    ahb_req_t data;
    ahb_rsp_t rsp;
    bit on_bus;
    bit taken;
    bit in_data;
    bit error_seen;
    bit ready;
    bit resp;
    bit [31:0] rdata;
    int waits;
    int cycle;

    rsps = {};
    reset_time = 1.0e9;
    on_bus = 1'b0;
    taken = 1'b0;
    in_data = 1'b0;
    error_seen = 1'b0;
    waits = 0;
    cycle = 0;
    while (on_bus || in_data || reqs.size() > 0 || (cycle > reset_edge && cycle <= reset_edge + reset_length)) begin
      @(negedge scan_clk[0]);
      core_rst_n = cycle < reset_edge || cycle >= reset_edge + reset_length;
      if (cycle == reset_edge)
        reset_time = $realtime + SCAN_PERIOD / 2;
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      rdata = ahb_hrdata;

      // data phase taken at the last rising edge
      if (taken) begin
        data = bus;
        in_data = 1'b1;
        on_bus = 1'b0;
        error_seen = 1'b0;
        waits = 0;
        rsp.t_addr = $realtime - SCAN_PERIOD / 2;
      end

      if (in_data) begin
        ahb_hwdata <= data.write ? data.wdata : $urandom;
        if (ready) begin
          if (resp && !error_seen)
            fail($sformatf("capture: hresp high with hreadyout, no first ERROR cycle (address %h)", data.addr));
          if (!resp && error_seen)
            fail("capture: second ERROR cycle without hresp");
          if (data.write || resp || !(data.sel && data.trans[1])) begin
            if (rdata != hrdata_expected)
              fail($sformatf("capture: hrdata changed to %h at a transfer that is no OKAY read (was %h)", rdata,
                             hrdata_expected));
          end else begin
            hrdata_expected = rdata;
          end
          rsp.error = resp;
          rsp.aborted = 1'b0;
          rsp.rdata = rdata;
          rsp.waits = waits;
          rsp.t_end = $realtime + SCAN_PERIOD / 2;
          rsps.push_back(rsp);
          in_data = 1'b0;
        end else begin
          if (error_seen)
            fail("capture: hreadyout low in the second ERROR cycle");
          if (resp)
            error_seen = 1'b1;
          else
            waits++;
          if (waits > 40)
            fail($sformatf("capture: transfer to %h takes more than 40 wait states", data.addr));
          if (rdata != hrdata_expected)
            fail($sformatf("capture: hrdata changed to %h during a wait state (was %h)", rdata, hrdata_expected));
        end
      end else begin
        ahb_hwdata <= $urandom;
        if (!ready || resp)
          fail($sformatf("capture: hreadyout %b hresp %b outside a data phase", ready, resp));
        if (rdata != hrdata_expected)
          fail($sformatf("capture: hrdata moved to %h outside a read (was %h)", rdata, hrdata_expected));
      end

      // address phase for the next rising edge, held until taken
      if (!on_bus && reqs.size() > 0) begin
        bus = reqs.pop_front();
        on_bus = 1'b1;
      end
      if (on_bus) begin
        ahb_hsel <= bus.sel;
        ahb_htrans <= bus.trans;
        ahb_haddr <= bus.addr;
        ahb_hwrite <= bus.write;
        ahb_hsize <= bus.size;
        taken = ready;
      end else begin
        drive_idle();
        taken = 1'b0;
      end
      cycle++;
    end
    core_rst_n = 1'b1;
  endtask

  function automatic bit meets_reset(input ahb_rsp_t rsp, input realtime reset_time, input int reset_length);
    return rsp.t_addr < reset_time + (reset_length - 0.5) * SCAN_PERIOD && reset_time < rsp.t_end - SCAN_PERIOD / 2;
  endfunction

  // A core reset of reset_length scan_clk0 edges swept over a window write or read, with three reads right behind
  // it. The reads start in the cycle the first transfer ends, because a core side that acknowledges a request it
  // has not seen low since the reset pairs its stray acknowledge with the next request.
  task automatic capture_reset_sweep(input int reset_length);
    ahb_req_t reqs [$];
    ahb_rsp_t rsps [$];
    ahb_rsp_t again [$];
    realtime reset_time;
    realtime unused;
    bit [31:0] value;
    bit [31:0] previous;
    bit [31:0] readback;
    int s;
    int w;
    int other_s;
    int other_w;
    int errors;
    int oks;
    string at;

    errors = 0;
    oks = 0;
    hrdata_expected = ahb_hrdata;
    for (int reset_edge = 0; reset_edge < 16; reset_edge++) begin
      at = $sformatf("a %0d-edge core reset at edge %0d", reset_length, reset_edge);
      for (int write = 1; write >= 0; write--) begin
        s = $urandom_range(N_TILES - 1);
        w = $urandom_range(N_WINDOWS - 1);
        previous = win_cur[s][w];
        do
          value = {1'($urandom), random_window()};
        while (stored_window(value, 1'b0) == previous || stored_window(value, 1'b0) == 32'(N_WINDOWS));

        // second read: a window whose word differs from every word the core can hold from earlier reads
        do begin
          other_s = $urandom_range(N_TILES - 1);
          other_w = $urandom_range(N_WINDOWS - 1);
        end while ((other_s == s && other_w == w) || win_cur[other_s][other_w] == previous
                   || win_cur[other_s][other_w] == stored_window(value, 1'b0)
                   || win_cur[other_s][other_w] == 32'(N_WINDOWS));

        reqs = {};
        reqs.push_back(request(win_addr(s, w), 1'(write), write ? value : $urandom));
        reqs.push_back(request(win_addr(other_s, other_w), 1'b0, $urandom));
        reqs.push_back(request(win_addr(s, w), 1'b0, $urandom));
        reqs.push_back(request(ADDR_ID, 1'b0, $urandom));
        capture_transfers(reqs, reset_edge, reset_length, rsps, reset_time);

        if (rsps[0].error)
          errors++;
        else
          oks++;
        for (int k = 2; k < 4; k++)
          if (rsps[k].error != meets_reset(rsps[k], reset_time, reset_length))
            fail($sformatf("capture: read %0d with %s answered %s", k, at, rsps[k].error ? "ERROR" : "OKAY"));

        if (!rsps[1].error && rsps[1].rdata != win_cur[other_s][other_w])
          fail($sformatf("capture: read right after %s gave %h from WIN[%0d][%0d], expected %h", at, rsps[1].rdata,
                         other_s, other_w, win_cur[other_s][other_w]));
        if (!rsps[3].error && rsps[3].rdata != 32'(N_WINDOWS))
          fail($sformatf("capture: ID read %h after %s", rsps[3].rdata, at));

        // A reset that starts as the first transfer ends also reaches the second read, so the window is read again.
        // The re-read places its reset wholly before its first cycle, so that it runs without one at any length.
        readback = rsps[2].rdata;
        if (rsps[2].error) begin
          capture_transfers('{request(win_addr(s, w), 1'b0, $urandom)}, -(reset_length + 8), reset_length, again,
                            unused);
          if (again[0].error)
            fail($sformatf("capture: read of WIN[%0d][%0d] well after %s answered ERROR", s, w, at));
          readback = again[0].rdata;
        end

        // the write took effect once, or not at all if answered ERROR
        if (write) begin
          if (readback != stored_window(value, 1'b0) && (!rsps[0].error || readback != previous))
            fail($sformatf("capture: write %s with %s left %h in WIN[%0d][%0d] (old %h, new %h)",
                           rsps[0].error ? "ERROR" : "OKAY", at, readback, s, w, previous, stored_window(value, 1'b0)));
          win_cur[s][w] = readback;
        end else begin
          if (readback != previous)
            fail($sformatf("capture: WIN[%0d][%0d] read %h after %s, expected %h", s, w, readback, at, previous));
          if (!rsps[0].error && rsps[0].rdata != previous)
            fail($sformatf("capture: read answered OKAY with %h, %s, expected %h", rsps[0].rdata, at, previous));
        end

        repeat (2)
          @(negedge scan_clk[0]);
      end
    end
    win_new = win_cur;
    refresh_cfg();
    $display("capture: %0d-edge core reset across transfers, %0d ERROR, %0d OKAY", reset_length, errors, oks);
    if (errors == 0 || oks == 0)
      fail($sformatf("capture: the %0d-edge sweep did not reach both outcomes", reset_length));
  endtask

  task automatic test_shift();
    start_up(40.0, 2);
    write_all_windows();
    traffic = TRAFFIC_FULL;
    core_cycles(300);

    // capture, entered and left with every clock stopped
    traffic = TRAFFIC_IDLE;
    check_enable = 1'b0;
    core_run = 1'b0;
    fabric_run = 1'b0;
    #(10.0);
    test_mode = 1'b1;
    #(1.0);
    capture_sectors(80);
    #(10.0);

    // capture once more with scan_clk1 to scan_clk3 held low, because every tile runs on scan_clk0 in capture
    scan_phases_held = 1'b1;
    capture_sectors(80);
    scan_phases_held = 1'b0;
    #(10.0);

    // register transfers in capture
    scan_aligned = 1'b1;
    scan_run = 1'b1;
    // The interface's minimum core reset in the test modes is two scan_clk0 edges, because the request
    // synchronizer is not reset. +core_reset_edges=1 sweeps a shorter reset instead, as a probe below that
    // minimum, which fails as the interface describes.
    capture_reset_sweep(core_reset_edges);
    scan_run = 1'b0;
    #(SCAN_PERIOD);
    scan_aligned = 1'b0;
    #(10.0);

    // shift
    scan_en = 1'b1;
    #(1.0);
    scan_run = 1'b1;

    // new chain data halfway between the edges of neighbouring phases;
    // the shift workload's power window is this loop alone
    #(SCAN_PERIOD / 8);
    $display("FIGURE power_from_ns %0.3f", $realtime);
    for (int step = 0; step < 4 * 240; step++) begin
      scan_in = {$urandom, $urandom};
      #(SCAN_PERIOD / 4);
    end
    $display("FIGURE power_to_ns %0.3f", $realtime);
    scan_run = 1'b0;
    #(10.0);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #(1.0);
    first_reset_edge = -1;
    fabric_known = 1'b0;
    windows_known = 1'b0;
    core_run = 1'b1;
    fabric_run = 1'b1;
    check_enable = 1'b1;

    // back in func: reset, rewrite the windows, traffic
    start_up(CORE_RESET_MIN, 1);
    read_check(ADDR_CTRL, 32'h0, "CTRL after shift and reset");
    read_check(ADDR_PARITY_STATUS, 32'h0, "PARITY_STATUS after shift and reset");
    write_all_windows();
    read_all_windows("after shift");
    traffic = TRAFFIC_FULL;
    core_cycles(600);
    drain();
  endtask

  // Core reset of minimum length in traffic, then swept across transfers
  task automatic test_core_reset();
    bit [31:0] value;
    bit [31:0] data;
    ahb_rsp_t rsp;
    int s;
    int w;
    int errors;
    int oks;
    realtime when;

    start_up(40.0, 2);
    write_all_windows();
    traffic = TRAFFIC_FULL;
    core_cycles(60);

    // mid-traffic
    for (int k = 0; k < 6; k++) begin
      ahb_write(ADDR_CTRL, 32'h1);
      pulse_core_reset(CORE_RESET_MIN);
      @(posedge core_clk);
      @(posedge core_clk);
      e3_edge = release_edge + 2;
      core_cycles(LATENCY + 10 + $urandom_range(30));
      read_check(ADDR_CTRL, 32'h0, "CTRL after core reset");
    end
    if (!e3_seen)
      fail("no sector sampled at E3 with candidates came out");
    if (e1_rich == 0)
      fail("no sector sampled at E1 or E2 with candidates was seen dropped");
    $display("core reset: %0d sectors with candidates lost to resets, %0d of them at E1 and E2", zero_by_reset_rich,
             e1_rich);

    // across a write and a read
    max_waits = 16;
    errors = 0;
    oks = 0;
    for (int offset = 0; offset < 18; offset++) begin
      for (int write = 1; write >= 0; write--) begin
        s = $urandom_range(N_TILES - 1);
        w = $urandom_range(N_WINDOWS - 1);
        value = {1'($urandom), random_window()};
        if (write)
          start_window_change(s, w, stored_window(value, 1'b0));
        @(negedge ahb_hclk);
        when = $realtime + FABRIC_PERIOD / 2 + offset * FABRIC_PERIOD / 2 + $urandom_range(1500) / 1000.0;
        fork
          transfer(request(win_addr(s, w), write, write ? value : $urandom), rsp);
          begin
            if (when - $realtime > 0.3)
              #(when - $realtime - 0.3);
            pulse_core_reset(CORE_RESET_MIN);
          end
        join
        if (rsp.aborted)
          fail("transfer lost during a core reset");
        if (rsp.error)
          errors++;
        else
          oks++;
        fabric_cycles(4);
        ahb_read(win_addr(s, w), data);
        if (write) begin
          if (data != win_new[s][w] && (!rsp.error || data != win_cur[s][w]))
            fail($sformatf("write %s during a core reset left %h in WIN[%0d][%0d] (old %h, new %h)",
                           rsp.error ? "ERROR" : "OKAY", data, s, w, win_cur[s][w], win_new[s][w]));
          finish_window_change(data == win_new[s][w]);
        end else begin
          if (data != win_cur[s][w])
            fail($sformatf("WIN[%0d][%0d] read %h after a core reset, expected %h", s, w, data, win_cur[s][w]));
          if (!rsp.error && rsp.rdata != win_cur[s][w])
            fail($sformatf("read answered OKAY with %h during a core reset, expected %h", rsp.rdata, win_cur[s][w]));
        end
      end
    end
    $display("core reset across transfers: %0d ERROR, %0d OKAY", errors, oks);
    if (errors == 0 || oks == 0)
      fail("the sweep did not reach both outcomes");
    max_waits = 12;
    read_all_windows("after the sweep");
    drain();
  endtask

  // Reads of ID after a core reset ends. With H1 the first ahb_hclk edge that samples core_rst_n high, an
  // address phase at H1 or before must get ERROR, and one at H1 + 2 cycles or later OKAY. H1 + 1 cycle may
  // get either, because the synchronizer output changes at that very edge.
  int release_counts [4] = '{default: 0};

  task automatic probe_release(input int attempts);
    ahb_rsp_t rsp;
    bit okay_seen;

    okay_seen = 1'b0;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      // idle cycles move the address phases over the edges H1 to H1 + 2 cycles
      if (attempt > 0)
        fabric_cycles($urandom_range(2));
      transfer(request(ADDR_ID, 1'b0, $urandom), rsp);
      if (rsp.aborted)
        fail("ID read lost after a core reset");
      if (rsp.t_addr < fabric_release_edge + 0.001) begin
        release_counts[0]++;
        if (!rsp.error)
          fail($sformatf("ID read at %0.3f ns answered OKAY, fabric edge H1 at %0.3f ns", rsp.t_addr,
                         fabric_release_edge));
      end else if (rsp.t_addr < fabric_release_edge + FABRIC_PERIOD + 0.001) begin
        release_counts[rsp.error ? 1 : 2]++;
      end else begin
        if (rsp.t_addr < fabric_release_edge + 2 * FABRIC_PERIOD + 0.001)
          release_counts[3]++;
        if (rsp.error)
          fail($sformatf("ID read at %0.3f ns answered ERROR, fabric edge H1 at %0.3f ns", rsp.t_addr,
                         fabric_release_edge));
      end
      if (okay_seen && rsp.error)
        fail("ERROR after an OKAY once the core had left reset");
      if (!rsp.error) begin
        okay_seen = 1'b1;
        if (rsp.rdata != 32'(N_WINDOWS))
          fail($sformatf("ID read %h", rsp.rdata));
      end
    end
    if (!okay_seen)
      fail("no OKAY after the core reset ended");
  endtask

  task automatic accesses_after_core_release(input int rounds);
    for (int k = 0; k < rounds; k++) begin
      // the reads start once the fabric side must see the reset, some cycles before it ends
      fork
        pulse_core_reset(CORE_RESET_MIN + (k % 4) * 1.0 + $urandom_range(999) / 1000.0);
        begin
          #(12.0 + $urandom_range(3900) / 1000.0);
          probe_release(7);
        end
      join
    end
    report_release();
  endtask

  function automatic void report_release();
    $display("after core release: %0d reads at H1 or before, at H1 + 1 cycle %0d ERROR and %0d OKAY, %0d at H1 + 2 cycles",
             release_counts[0], release_counts[1], release_counts[2], release_counts[3]);
  endfunction

  task automatic test_fabric_reset();
    bit [31:0] value;
    bit [31:0] value2;
    bit [31:0] data;
    ahb_rsp_t rsp;
    ahb_rsp_t rsp2;
    int s;
    int w;
    int s2;
    int w2;
    int taken;

    start_up(40.0, 2);
    write_all_windows();
    traffic = TRAFFIC_FULL;
    core_cycles(40);

    // mid-traffic, no transfer
    fabric_reset(1);
    core_cycles(40);

    // mid-transfer, swept over the wait states
    taken = 0;
    for (int offset = 0; offset < 12; offset++) begin
      s = $urandom_range(N_TILES - 1);
      w = $urandom_range(N_WINDOWS - 1);
      value = {1'($urandom), random_window()};
      start_window_change(s, w, stored_window(value, 1'b0));
      @(posedge ahb_hclk);
      // the write of CTRL waits in the queue, so it takes the first edge after the fabric reset
      fork
        transfer(request(win_addr(s, w), 1'b1, value), rsp);
        begin
          repeat (offset + 1)
            @(posedge ahb_hclk);
          fabric_reset_request = 1;
          while (fabric_reset_request > 0)
            @(posedge ahb_hclk);
          req_queue.push_back(request(ADDR_CTRL, 1'b1, 32'(offset % 2)));
        end
      join
      while (rsp_queue.size() == 0)
        @(posedge ahb_hclk);
      rsp2 = rsp_queue.pop_front();
      if (rsp2.error || rsp2.aborted)
        fail("write in the first cycle after the fabric reset not answered OKAY");
      if (rsp2.t_addr > fabric_first_edge + 0.001 || rsp2.t_addr < fabric_first_edge - 0.001)
        fail($sformatf("write address phase at %0.3f ns, first edge after the fabric reset at %0.3f ns",
                       rsp2.t_addr, fabric_first_edge));
      read_check(ADDR_CTRL, 32'(offset % 2), "CTRL written in the first cycle after a fabric reset");

      ahb_read(win_addr(s, w), data);
      if (data != win_new[s][w] && (data != win_cur[s][w] || (!rsp.aborted && !rsp.error)))
        fail($sformatf("WIN[%0d][%0d] holds %h after a fabric reset in its write (old %h, new %h)", s, w, data,
                       win_cur[s][w], win_new[s][w]));
      if (data == win_new[s][w])
        taken++;
      finish_window_change(data == win_new[s][w]);
    end
    $display("fabric reset across a write: %0d of 12 writes had taken effect", taken);

    // With the core clock stopped, an acknowledge can still be high when the settling cycles after a fabric reset
    // are over. The next transfer must then wait for it to drop, and an OKAY write must have taken effect.
    traffic = TRAFFIC_IDLE;
    core_cycles(LATENCY + 4);
    max_waits = 60;
    taken = 0;
    for (int offset = 0; offset < 10; offset++) begin
      s = $urandom_range(N_TILES - 1);
      w = $urandom_range(N_WINDOWS - 1);
      s2 = (s + 1 + $urandom_range(N_TILES - 2)) % N_TILES;
      w2 = $urandom_range(N_WINDOWS - 1);
      value = {1'($urandom), random_window()};
      value2 = {1'($urandom), random_window()};
      value2[HW_LSB] = ~win_cur[s2][w2][HW_LSB];
      @(posedge ahb_hclk);
      fork
        transfer(request(win_addr(s, w), 1'b1, value), rsp);
        begin
          repeat (2)
            @(posedge ahb_hclk);
          #(offset * FABRIC_PERIOD / 2 + $urandom_range(1000) / 1000.0);
          core_run = 1'b0;
          fabric_cycles(1);
          fabric_reset(1);
        end
      join
      fork
        transfer(request(win_addr(s2, w2), 1'b1, value2), rsp2);
        begin
          fabric_cycles(8 + $urandom_range(6));
          core_run = 1'b1;
        end
      join
      if (rsp2.aborted || rsp2.error)
        fail("write after a fabric reset with the core clock stopped not answered OKAY");
      read_check(win_addr(s2, w2), stored_window(value2, 1'b0),
                 "window written after a fabric reset with the core clock stopped");
      win_cur[s2][w2] = stored_window(value2, 1'b0);
      ahb_read(win_addr(s, w), data);
      if (data != stored_window(value, 1'b0) && (data != win_cur[s][w] || (!rsp.aborted && !rsp.error)))
        fail($sformatf("WIN[%0d][%0d] holds %h after a fabric reset with the core clock stopped (old %h, new %h)", s, w,
                       data, win_cur[s][w], stored_window(value, 1'b0)));
      if (data == stored_window(value, 1'b0))
        taken++;
      win_cur[s][w] = data;
      refresh_cfg();
    end
    max_waits = 12;
    $display("fabric reset with the core clock stopped: %0d of 10 abandoned writes had taken effect", taken);
    traffic = TRAFFIC_FULL;

    // access in the first cycles after a core reset ends
    accesses_after_core_release(6);
    read_all_windows("after fabric resets");
    drain();
  endtask

  task automatic test_both_resets();
    ahb_rsp_t rsp;

    // minimum lengths from the very start: core 16 ns, fabric one edge
    #(CORE_RESET_MIN);
    drive_core_reset(1'b0);
    probe_release(6);
    read_check(ADDR_CTRL, 32'h0, "CTRL after the first reset");
    read_check(ADDR_PARITY_STATUS, 32'h0, "PARITY_STATUS after the first reset");
    read_check(ADDR_INNER_DROPS, 32'h0, "INNER_DROPS after the first reset");
    read_check(ADDR_OUTER_DROPS, 32'h0, "OUTER_DROPS after the first reset");
    write_all_windows();
    read_all_windows("after the first reset");

    // together in traffic, some in a transfer
    traffic = TRAFFIC_FULL;
    max_waits = 16;
    for (int k = 0; k < 6; k++) begin
      ahb_write(ADDR_CTRL, 32'h1);
      core_cycles(30 + $urandom_range(20));
      fork
        if (k % 2 == 1) begin
          transfer(request(ADDR_CTRL, 1'b0, 0), rsp);
          if (!rsp.aborted && !rsp.error && rsp.rdata > 1)
            fail($sformatf("CTRL read %h across both resets", rsp.rdata));
        end
        begin
          fabric_cycles(k % 2 == 1 ? $urandom_range(5, 1) : 0);
          fork
            pulse_core_reset(CORE_RESET_MIN);
            fabric_reset(1);
          join
        end
      join
      probe_release(6);
      read_check(ADDR_CTRL, 32'h0, "CTRL after both resets");
    end
    max_waits = 12;
    report_release();
    read_all_windows("after both resets");
    drain();
  endtask

  // Writes of whole window values in full traffic
  task automatic test_window_write();
    ahb_rsp_t rsp;
    bit [31:0] value;
    int s;
    int w;

    start_up(40.0, 2);
    write_all_windows();
    traffic = TRAFFIC_FULL;
    core_cycles(30);
    for (int k = 0; k < 24; k++) begin
      s = $urandom_range(N_TILES - 1);
      w = $urandom_range(N_WINDOWS - 1);
      // change every field, so a mixed sector shows
      value = random_window();
      value[COEF_LSB +: COEF_W] = ~win_cur[s][w][COEF_LSB +: COEF_W];
      value[HW_LSB +: HW_W] = win_cur[s][w][HW_LSB +: HW_W] > 255 ? 9'($urandom_range(120)) : 9'($urandom_range(511, 380));
      value[TOF_LO_LSB +: TOF_W] = 6'($urandom_range(12));
      value[TOF_HI_LSB +: TOF_W] = 6'($urandom_range(60, 20));
      window_write(s, w, value, 1'b0, LATENCY + 40);
      core_cycles($urandom_range(10));
    end
    $display("window writes: %0d of 24 showed their switch point", switches_seen);
    if (switches_seen < 12)
      fail($sformatf("only %0d of 24 window writes changed a candidate", switches_seen));
    read_all_windows("after window writes");

    // back-to-back writes to one register
    for (int k = 0; k < 4; k++) begin
      s = $urandom_range(N_TILES - 1);
      w = $urandom_range(N_WINDOWS - 1);
      value = random_window();
      window_write(s, w, value);
      value = random_window();
      window_write(s, w, value);
    end
    read_all_windows("after back-to-back writes");
    drain();
  endtask

  task automatic test_parity();
    bit [31:0] value;
    bit [31:0] data;
    int s;
    int w;
    int s2;
    int w2;

    // unwritten windows, checking off
    start_up(40.0, 2);
    traffic = TRAFFIC_FULL;
    core_cycles(50);
    read_check(ADDR_CTRL, 32'h0, "CTRL after reset");
    read_check(ADDR_PARITY_STATUS, 32'h0, "PARITY_STATUS with checking off and unwritten windows");
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFC);
    read_check(ADDR_CTRL, 32'h0, "CTRL unused bits");
    read_check(ADDR_PARITY_STATUS, 32'h0, "PARITY_STATUS after an empty CTRL write");
    traffic = TRAFFIC_IDLE;
    write_all_windows();
    traffic = TRAFFIC_FULL;

    // intact registers with checking on
    ahb_write(ADDR_CTRL, 32'h1);
    core_cycles(20);
    read_check(ADDR_PARITY_STATUS, 32'h0, "PARITY_STATUS with intact windows");
    read_check(ADDR_CTRL, 32'h1, "CTRL");

    // injection with checking off
    ahb_write(ADDR_CTRL, 32'h2);
    read_check(ADDR_CTRL, 32'h2, "CTRL with PARITY_INJECT");
    ahb_write(ADDR_INNER_DROPS, 32'h0);
    read_check(ADDR_CTRL, 32'h2, "PARITY_INJECT after a write to a counter");
    s = $urandom_range(N_TILES - 1);
    w = $urandom_range(N_WINDOWS - 1);
    value = {1'($urandom), random_window()};
    window_write(s, w, value, 1'b1);
    read_check(ADDR_CTRL, 32'h0, "PARITY_INJECT after one window write");
    read_check(win_addr(s, w), {~^value[30:0], value[30:0]}, "injected parity");
    core_cycles(20);
    read_check(ADDR_PARITY_STATUS, 32'h0, "PARITY_STATUS with checking off");
    s2 = (s + 3) % N_TILES;
    w2 = $urandom_range(N_WINDOWS - 1);
    value = {1'($urandom), random_window()};
    window_write(s2, w2, value, 1'b0);
    read_check(win_addr(s2, w2), {^value[30:0], value[30:0]}, "parity after the injecting write");

    // checking on finds the bad register only
    ahb_write(ADDR_CTRL, 32'h1);
    core_cycles(4);
    read_check(ADDR_PARITY_STATUS, 32'h1 << (4 * s + w), "PARITY_STATUS after enabling the check");
    ahb_write(ADDR_PARITY_STATUS, ~(32'h1 << (4 * s + w)));
    read_check(ADDR_PARITY_STATUS, 32'h1 << (4 * s + w), "PARITY_STATUS after clearing other bits");
    ahb_write(ADDR_PARITY_STATUS, 32'h1 << (4 * s + w));
    core_cycles(2);
    read_check(ADDR_PARITY_STATUS, 32'h1 << (4 * s + w), "PARITY_STATUS cleared while the error stays");

    // repair, then clear
    value = {1'($urandom), random_window()};
    window_write(s, w, value, 1'b0);
    read_check(ADDR_PARITY_STATUS, 32'h1 << (4 * s + w), "PARITY_STATUS is sticky");
    ahb_write(ADDR_PARITY_STATUS, 32'hFFFF_FFFF);
    read_check(ADDR_PARITY_STATUS, 32'h0, "PARITY_STATUS after write 1 to clear");

    // injection with checking on
    for (int k = 0; k < 3; k++) begin
      s = $urandom_range(N_TILES - 1);
      w = $urandom_range(N_WINDOWS - 1);
      ahb_write(ADDR_CTRL, 32'h3);
      value = {1'($urandom), random_window()};
      window_write(s, w, value, 1'b1);
      read_check(ADDR_CTRL, 32'h1, "CTRL after an injecting write with checking on");
      read_check(ADDR_PARITY_STATUS, 32'h1 << (4 * s + w), "PARITY_STATUS after an injecting write");
      read_check(win_addr(s, w), {~^value[30:0], value[30:0]}, "injected parity");
      value = {1'($urandom), random_window()};
      window_write(s, w, value, 1'b0);
      ahb_write(ADDR_PARITY_STATUS, 32'h1 << (4 * s + w));
      read_check(ADDR_PARITY_STATUS, 32'h0, "PARITY_STATUS after repair and clear");
    end

    // a core reset clears status and control, and keeps the windows
    ahb_write(ADDR_CTRL, 32'h2);
    window_write(0, 0, win_cur[0][0], 1'b1);
    ahb_write(ADDR_CTRL, 32'h1);
    core_cycles(4);
    read_check(ADDR_PARITY_STATUS, 32'h1, "PARITY_STATUS before a core reset");
    pulse_core_reset(CORE_RESET_MIN);
    fabric_cycles(4);
    read_check(ADDR_CTRL, 32'h0, "CTRL after a core reset");
    read_check(ADDR_PARITY_STATUS, 32'h0, "PARITY_STATUS after a core reset");
    read_all_windows("windows after a core reset");
    drain();
  endtask

  task automatic test_overflow();
    bit [31:0] data;
    longint sum;
    int p;
    ahb_rsp_t rsp;
    realtime period;

    start_up(40.0, 2);
    write_all_windows();
    traffic = TRAFFIC_IDLE;
    core_cycles(10);
    read_check(ADDR_INNER_DROPS, 32'h0, "INNER_DROPS after reset");
    read_check(ADDR_OUTER_DROPS, 32'h0, "OUTER_DROPS after reset");

    // counts over a stretch of traffic
    for (int k = 0; k < 3; k++) begin
      clear_counters();
      accumulate = 1'b1;
      traffic = k == 0 ? TRAFFIC_RANDOM : TRAFFIC_OVERFLOW;
      core_cycles(150 + $urandom_range(100));
      accumulate = 1'b0;
      drain();
      $display("overflow: %0d inner and %0d outer drops", drops_inner, drops_outer);
      if (k > 0 && drops_inner == 0)
        fail("overflow traffic made no drops");
      check_counters("drop counters");
    end

    // all sixteen slots inner, then all outer
    clear_counters();
    begin
      sector_t sector;
      sector.has_file = 1'b0;
      traffic = TRAFFIC_QUEUE;
      accumulate = 1'b1;
      for (int k = 0; k < 20; k++) begin
        sector.valid = '1;
        for (int slot = 0; slot < N_SLOTS; slot++)
          sector.data[slot*SEG_W +: SEG_W] = random_segment(k < 10 ? STATION_INNER : STATION_OUTER);
        sector_queue.push_back(sector);
      end
      while (sector_queue.size() > 0)
        @(negedge core_clk);
      core_cycles(2);
      accumulate = 1'b0;
      drain();
      check_counters("sixteen of one station");
    end

    // a clear during traffic keeps the drops of its own cycle
    period = core_high + core_low;
    for (int k = 0; k < 4; k++) begin
      traffic = TRAFFIC_OVERFLOW;
      core_cycles(20);
      drop_log.delete();
      drop_log_time.delete();
      drop_logging = 1'b1;
      core_cycles(10);
      transfer(request(ADDR_INNER_DROPS, 1'b1, $urandom), rsp);
      core_cycles(10);
      drop_logging = 1'b0;
      traffic = TRAFFIC_IDLE;
      core_cycles(LATENCY);
      begin
        ahb_read(ADDR_INNER_DROPS, data);
        sum = 0;
        p = -1;
        for (int n = drop_log.size() - 1; n >= 0; n--) begin
          sum += drop_log[n];
          if (sum == data && drop_log[n] != 0)
            p = n;
        end
        if (p < 0)
          fail($sformatf("INNER_DROPS %0d after a clear in traffic is no sum of the drops since", data));
        else if (drop_log_time[p] < rsp.t_addr - 3 * period || drop_log_time[p] > rsp.t_end)
          fail($sformatf("INNER_DROPS counts from a sector at %0.3f ns, outside the clear at %0.3f to %0.3f ns",
                         drop_log_time[p], rsp.t_addr, rsp.t_end));
        ahb_write(ADDR_INNER_DROPS, 0);
      end
    end
    clear_counters();
    read_check(ADDR_INNER_DROPS, 32'h0, "INNER_DROPS cleared");

    // ten drops in every other sector reach the limits after 13108 sectors
    accumulate = 1'b1;
    traffic = TRAFFIC_STATION;
    core_cycles(13000);
    accumulate = 1'b0;
    drain();
    check_counters("drop counters just below their limit");
    accumulate = 1'b1;
    traffic = TRAFFIC_STATION;
    core_cycles(120);
    accumulate = 1'b0;
    drain();
    if (drops_inner <= 65535 || drops_outer <= 65535)
      fail("saturation not reached");
    check_counters("drop counters at their limit");
    clear_counters();
    check_counters("drop counters cleared after saturation");
    drain();
  endtask

  task automatic queue_extreme_sectors(input int count);
    sector_t sector;
    logic [SEG_W-1:0] inner;
    int slot;

    sector.has_file = 1'b0;
    for (int k = 0; k < count; k++) begin
      sector.valid = $urandom_range(7) == 0 ? '0 : ($urandom_range(1) ? '1 : 16'($urandom));
      for (int n = 0; n < N_SLOTS; n++)
        sector.data[n*SEG_W +: SEG_W] = extreme_segment(2'($urandom_range(3) == 0 ? $urandom_range(3, 2) : $urandom_range(1)));
      // outer segments on the tracks of inner ones, keeping their extreme quality
      for (int n = 1; n < N_SLOTS; n += 2)
        if ($urandom_range(1) && sector.data[(n-1)*SEG_W + STATION_LSB +: STATION_W] == STATION_INNER) begin
          inner = track_outer(sector.data[(n-1)*SEG_W +: SEG_W],
                              cfg_cur[$urandom_range(N_TILES - 1)][$urandom_range(N_WINDOWS - 1)*WIN_W +: WIN_W]);
          inner[QUAL_LSB +: QUAL_W] = sector.data[n*SEG_W + QUAL_LSB +: QUAL_W];
          sector.data[n*SEG_W +: SEG_W] = inner;
        end

      // copies of one outer segment make ties over outer positions
      if ($urandom_range(1)) begin
        slot = $urandom_range(N_SLOTS - 2);
        inner = sector.data[slot*SEG_W +: SEG_W];
        inner[STATION_LSB +: STATION_W] = STATION_OUTER;
        sector.data[slot*SEG_W +: SEG_W] = inner;
        sector.data[(slot+1)*SEG_W +: SEG_W] = inner;
        inner[STATION_LSB +: STATION_W] = STATION_INNER;
        sector.data[0 +: SEG_W] = inner;
      end
      sector_queue.push_back(sector);
    end
  endtask

  // Sweep sectors on every closeness threshold, in every slice, window and pair position
  task automatic queue_sweep_sectors(input logic [WIN_W-1:0] windows [SWEEP_WINDOWS]);
    sweep_t sweep;
    sector_t sector;
    logic [N_INNER-1:0] exp_valid;
    logic [N_INNER*CAND_W-1:0] exp_data;
    logic [N_SLOTS-1:0] used;
    logic [SEG_W-1:0] word;
    int slots [N_INNER+N_OUTER];
    bit stations [$];
    int inner_count;
    int outer_count;
    int slot;
    int half_width;
    int closeness;
    int score;
    int outer;

    sector.has_file = 1'b0;
    for (int n = 0; n < sweep_sectors(SWEEP_WINDOWS); n++) begin
      sweep = sweep_sector(windows, SWEEP_WINDOWS, n);

      // twelve slots in rising order, inner and outer segments interleaved at random
      used = '0;
      for (int k = 0; k < N_INNER + N_OUTER; k++) begin
        slot = $urandom_range(N_SLOTS - 1);
        while (used[slot])
          slot = (slot + 1) % N_SLOTS;
        used[slot] = 1'b1;
      end
      stations.delete();
      for (int k = 0; k < N_INNER + N_OUTER; k++)
        stations.push_back(k >= N_INNER);
      stations.shuffle();
      inner_count = 0;
      outer_count = 0;
      for (int k = 0; k < N_SLOTS; k++)
        if (used[k]) begin
          if (stations.pop_front()) begin
            slots[N_INNER+outer_count] = k;
            outer_count++;
          end else begin
            slots[inner_count] = k;
            inner_count++;
          end
        end

      sector.valid = 16'($urandom) | used;
      for (int k = 0; k < N_SLOTS; k++)
        sector.data[k*SEG_W +: SEG_W] = random_segment(2'($urandom_range(3, 2)));
      for (int i = 0; i < N_INNER; i++)
        sector.data[slots[i]*SEG_W +: SEG_W] = sweep.inner[i];
      for (int j = 0; j < N_OUTER; j++)
        sector.data[slots[N_INNER+j]*SEG_W +: SEG_W] = sweep.outer[j];

      // each candidate comes from the one pair under test
      match_sector(sector.valid, sector.data, cfg_cur, exp_valid, exp_data);
      for (int i = 0; i < N_INNER; i++) begin
        half_width = int'(windows[sweep.window[i]][HW_LSB +: HW_W]);
        outer = (i + n) % N_OUTER;
        word = sweep.outer[outer];
        closeness = int'(sweep.distance[i] <= half_width / 4) + int'(sweep.distance[i] <= half_width / 2)
                  + int'(sweep.distance[i] <= half_width - half_width / 4);
        score = 4 * (int'(sweep.inner[i][QUAL_LSB +: QUAL_W]) + int'(word[QUAL_LSB +: QUAL_W])) + closeness;
        if (exp_valid[i] != (sweep.distance[i] <= half_width)
            || (exp_valid[i] && (int'(exp_data[i*CAND_W + 26 +: 6]) != score
                                 || int'(exp_data[i*CAND_W + 23 +: 3]) != sweep.window[i] / N_WINDOWS)))
          fail($sformatf("sweep sector %0d, inner %0d: candidate %h is not from its own pair", n, i,
                         exp_data[i*CAND_W +: CAND_W]));
      end
      sector_queue.push_back(sector);
    end
  endtask

  task automatic test_extremes();
    sector_t sector;
    bit [31:0] value;
    logic [WIN_W-1:0] sweep_windows [SWEEP_WINDOWS];
    int delays [$];

    start_up(40.0, 2);
    write_all_windows();
    traffic = TRAFFIC_QUEUE;

    // all slots invalid, then stations 2 and 3 only
    sector.has_file = 1'b0;
    for (int k = 0; k < 8; k++) begin
      sector.valid = k < 4 ? '0 : '1;
      for (int n = 0; n < N_SLOTS; n++)
        sector.data[n*SEG_W +: SEG_W] = random_segment(k < 4 ? 2'($urandom) : 2'($urandom_range(3, 2)));
      sector_queue.push_back(sector);
    end
    while (sector_queue.size() > 0)
      @(negedge core_clk);
    core_cycles(LATENCY + 2);
    if (compared_rich != 0)
      fail("the bench model found candidates in sectors without inner and outer segments");

    // windows at their limits
    for (int round = 0; round < 6; round++) begin
      for (int s = 0; s < N_TILES; s++)
        for (int w = 0; w < N_WINDOWS; w++)
          window_write(s, w, {1'($urandom), extreme_window()});
      // equal windows in several slices make ties over slices and windows
      if (round % 2 == 1) begin
        value = {1'b0, extreme_window()};
        for (int s = 0; s < N_TILES; s += 1 + round / 2)
          for (int w = 0; w < N_WINDOWS; w++)
            window_write(s, w, value);
      end
      queue_extreme_sectors(120);
      while (sector_queue.size() > 0)
        @(negedge core_clk);
    end
    core_cycles(LATENCY + 2);
    $display("extremes: %0d sectors compared, %0d with candidates", compared_live, compared_rich);

    // distances at and next to every threshold, twice with new half-widths
    for (int round = 0; round < 2; round++) begin
      delays.delete();
      for (int c = 0; c < SWEEP_WINDOWS; c++)
        delays.push_back(c);
      delays.shuffle();
      foreach (sweep_windows[c]) begin
        sweep_windows[c] = sweep_window(delays[c]);
        window_write(c / N_WINDOWS, c % N_WINDOWS, {1'($urandom), sweep_windows[c]});
      end
      queue_sweep_sectors(sweep_windows);
      while (sector_queue.size() > 0)
        @(negedge core_clk);
    end
    core_cycles(LATENCY + 2);
    $display("extremes with the threshold sweep: %0d sectors compared, %0d with candidates", compared_live,
             compared_rich);
    read_all_windows("after extremes");
    drain();
  endtask

  task automatic test_ahb();
    bit [31:0] data;
    bit [31:0] saved;
    ahb_req_t req;
    ahb_req_t second;
    ahb_rsp_t rsp;
    int s;
    int w;
    bit [11:0] addr;

    start_up(40.0, 2);
    read_check(ADDR_ID, 32'(N_WINDOWS), "ID");
    ahb_write(ADDR_ID, 32'hFFFF_FFFF);
    read_check(ADDR_ID, 32'(N_WINDOWS), "ID after a write");
    write_all_windows();
    traffic = TRAFFIC_FULL;
    read_all_windows("windows");
    ahb_write(ADDR_CTRL, 32'h1);

    // sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      s = $urandom_range(N_TILES - 1);
      w = $urandom_range(N_WINDOWS - 1);
      req = request(win_addr(s, w), 1'b1, $urandom);
      req.size = 3'(size);
      transfer(req, rsp);
      if (!rsp.error)
        fail($sformatf("write of size %0d answered OKAY", size));
      req = request(ADDR_CTRL, 1'b1, 32'h2);
      req.size = 3'(size);
      transfer(req, rsp);
      if (!rsp.error)
        fail($sformatf("write of size %0d to CTRL answered OKAY", size));
      req = request(ADDR_ID, 1'b0, 0);
      req.size = 3'(size);
      transfer(req, rsp);
      if (!rsp.error)
        fail($sformatf("read of size %0d answered OKAY", size));
    end

    // unaligned
    for (int k = 0; k < 12; k++) begin
      addr = k < 6 ? win_addr($urandom_range(N_TILES - 1), $urandom_range(N_WINDOWS - 1)) : ADDR_CTRL;
      addr[1:0] = 2'($urandom_range(3, 1));
      ahb_write(addr, $urandom, 1'b1);
      ahb_read(addr, data, 1'b1);
    end

    // unmapped, among them windows beyond N_WINDOWS
    for (int s2 = 0; s2 < N_TILES; s2++)
      for (int w2 = N_WINDOWS; w2 < 4; w2++) begin
        ahb_write(win_addr(s2, w2), $urandom, 1'b1);
        ahb_read(win_addr(s2, w2), data, 1'b1);
      end
    for (int k = 0; k < 16; k++) begin
      addr = 12'($urandom_range(4095, 12'h094)) & 12'hFFC;
      ahb_write(addr, $urandom, 1'b1);
      ahb_read(addr, data, 1'b1);
    end
    ahb_write(12'h094, $urandom, 1'b1);
    ahb_write(12'hFFC, $urandom, 1'b1);
    read_all_windows("after erroneous writes");
    read_check(ADDR_CTRL, 32'h1, "CTRL after erroneous writes");

    // transfers that are no transfers
    for (int k = 0; k < 12; k++) begin
      s = $urandom_range(N_TILES - 1);
      w = $urandom_range(N_WINDOWS - 1);
      req = request(win_addr(s, w), 1'b1, $urandom);
      case (k % 4)
        0: req.trans = 2'b00;
        1: req.trans = 2'b01;
        2: req.sel = 1'b0;
        default: req.kind = KIND_GHOST;
      endcase
      transfer(req, rsp);
      if (rsp.error || rsp.waits != 0)
        fail($sformatf("idle, busy or unselected cycle answered with %0d waits, hresp %b", rsp.waits, rsp.error));
      req.addr = ADDR_CTRL;
      req.wdata = 32'h2;
      transfer(req, rsp);
      fabric_cycles(1);
    end
    read_all_windows("after idle and busy cycles");
    read_check(ADDR_CTRL, 32'h1, "CTRL after idle and busy cycles");

    // back-to-back transfers, the second address phase in the first's wait states
    for (int k = 0; k < 8; k++) begin
      s = $urandom_range(N_TILES - 1);
      w = $urandom_range(N_WINDOWS - 1);
      saved = {1'($urandom), random_window()};
      start_window_change(s, w, stored_window(saved, 1'b0));
      req = request(win_addr(s, w), 1'b1, saved);
      second = request(k % 2 ? win_addr(s, w) : ADDR_ID, 1'b0, 0);
      second.pipelined = 1'b1;
      if (k >= 6) begin
        second.trans = 2'b11;
        second.size = k == 7 ? 3'd0 : 3'd2;
      end
      req_queue.push_back(req);
      req_queue.push_back(second);
      while (rsp_queue.size() < 2)
        @(posedge ahb_hclk);
      rsp = rsp_queue.pop_front();
      if (rsp.error || rsp.aborted)
        fail("first of two back-to-back transfers failed");
      rsp = rsp_queue.pop_front();
      if (k == 7) begin
        if (!rsp.error)
          fail("byte read after a write answered OKAY");
      end else if (rsp.error || rsp.aborted || rsp.rdata != (k % 2 ? stored_window(saved, 1'b0) : 32'(N_WINDOWS)))
        fail($sformatf("back-to-back read answered %b with %h", rsp.error, rsp.rdata));
      finish_window_change(1'b1);
    end

    // unused bits of every register read 0
    ahb_write(ADDR_INNER_DROPS, 0);
    ahb_write(ADDR_OUTER_DROPS, 0);
    ahb_read(ADDR_INNER_DROPS, data);
    if (data[31:16] != 0)
      fail("INNER_DROPS upper bits");
    ahb_read(ADDR_OUTER_DROPS, data);
    if (data[31:16] != 0)
      fail("OUTER_DROPS upper bits");
    read_check(ADDR_PARITY_STATUS, 32'h0, "PARITY_STATUS");
    ahb_write(ADDR_CTRL, 32'h0);
    read_check(ADDR_CTRL, 32'h0, "CTRL");

    // hrdata returns to 0 with a fabric reset
    fabric_reset(1);
    fabric_cycles(2);
    read_check(ADDR_ID, 32'(N_WINDOWS), "ID after a fabric reset");
    drain();
  endtask

  // Vectors from the Python model
  logic [31:0] vectors [0:16383];

  task automatic test_vectors();
    int count;
    int index;
    sector_t sector;
    longint inner_total;
    longint outer_total;

    $readmemh("tests/cases/spm_vectors.hex", vectors);
    count = vectors[0];
    if (count <= 0 || count > 600)
      fail($sformatf("vector file holds %0d sectors", count));
    start_up(40.0, 2);
    index = 1;
    for (int s = 0; s < N_TILES; s++)
      for (int w = 0; w < N_WINDOWS; w++) begin
        window_write(s, w, vectors[index]);
        index++;
      end
    windows_known = 1'b1;
    clear_counters();
    traffic = TRAFFIC_QUEUE;
    inner_total = 0;
    outer_total = 0;
    for (int k = 0; k < count; k++) begin
      sector.valid = vectors[index][N_SLOTS-1:0];
      for (int slot = 0; slot < N_SLOTS; slot++)
        sector.data[slot*SEG_W +: SEG_W] = vectors[index + 1 + slot];
      sector.has_file = 1'b1;
      sector.file_valid = vectors[index + 17][N_INNER-1:0];
      for (int i = 0; i < N_INNER; i++)
        sector.file_data[i*CAND_W +: CAND_W] = vectors[index + 18 + i];
      inner_total += vectors[index + 24][15:0];
      outer_total += vectors[index + 24][31:16];
      index += 25;
      sector_queue.push_back(sector);
    end
    accumulate = 1'b1;
    while (sector_queue.size() > 0)
      @(negedge core_clk);
    core_cycles(LATENCY + 4);
    accumulate = 1'b0;
    if (drops_inner != inner_total || drops_outer != outer_total)
      fail($sformatf("drops in the file %0d/%0d, bench %0d/%0d", inner_total, outer_total, drops_inner, drops_outer));
    check_counters("drops of the vector file");
    $display("vectors: %0d sectors, %0d with candidates, agree with the Python model", count, compared_rich);
    if (compared_live < count)
      fail("not every vector was compared");
  endtask

  // Main

  bit started = 1'b0;

  initial begin
    wait (started);
    fork
      core_clock();
      fabric_clock();
      scan_clock(0);
      scan_clock(1);
      scan_clock(2);
      scan_clock(3);
    join_none
  end

  // Watchdog, in simulated time
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

  // Rings and windows
  initial begin
    for (int k = 0; k < RING; k++) begin
      rst_sample[k] = 1'b0;
      reset_at[k] = 1'b0;
      edge_time[k] = 0.0;
      sector_ring[k].valid = '0;
      sector_ring[k].data = '0;
      sector_ring[k].has_file = 1'b0;
      sector_ring[k].file_valid = '0;
      sector_ring[k].file_data = '0;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("core_reset_edges=%d", core_reset_edges))
      core_reset_edges = 2;
    if (core_reset_edges < 1)
      fail($sformatf("core_reset_edges must be at least 1, got %0d", core_reset_edges));
    void'($urandom(seed));
    core_high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    core_low = period_ns - core_high;
    fabric_phase = 0.3 + $urandom_range(3400) / 1000.0 + 0.0007;

    started = 1'b1;

    case (test_name)
      "workload": test_workload();
      "shift": test_shift();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_resets": test_both_resets();
      "window_write": test_window_write();
      "parity": test_parity();
      "overflow": test_overflow();
      "extremes": test_extremes();
      "ahb": test_ahb();
      "vectors": test_vectors();
      default: fail("unknown test");
    endcase
    if (compared == 0)
      fail("no output was compared");
    $display("%s: %0d output cycles compared, %0d with candidates, %0.1f ns", test_name, compared, compared_rich,
             $realtime);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
