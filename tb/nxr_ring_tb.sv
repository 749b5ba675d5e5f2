// ----------------------------------------------------------------------------
// nxr_ring_tb.sv   Self-checking testbench of the ring top level
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module nxr_ring_tb;

  import nxr_pkg::LANES;
  import nxr_ring_model_pkg::*;
  import nxr_ring_tb_pkg::*;

  localparam int BUS = 64 * LANES;

  // ----------------------------------------------------------------------------
  // Limits of the specification and of the bench
  // ----------------------------------------------------------------------------
  localparam int  RING_RESET_MIN   = 16;      // ring_clk cycles
  localparam int  FAB_RESET_MIN    = 2;       // fab_clk cycles
  localparam real TAP_RESET_MIN_NS = 10.0;
  localparam int  READY_FALL_MAX   = 6;       // ring cycles, ring_rst_n low to ready low
  localparam int  RESET_REACH      = 16;      // ring cycles, ring_rst_n low to idle drops
  localparam int  READY_RISE_MAX   = 400;     // ring cycles after release
  localparam int  RING_WAIT_MIN    = 1;       // fab cycles of HREADYOUT low, ring side
  localparam int  RING_WAIT_RING   = 64;      // bound: ring cycles plus fab cycles
  localparam int  RING_WAIT_FAB    = 8;
  localparam int  BIST_MIN_CYCLES  = 2560;    // ten March operations on 256 words
  localparam int  BIST_MAX_CYCLES  = 3000;
  localparam int  STEP_RESET       = 255;
  localparam int  STOP_REACH       = 16;      // ring cycles, STOP seen to the last step decided
  localparam int  IDLE_AFTER_STOP  = 200;     // ring cycles, last slot to state IDLE
  localparam int  ACK_WINDOW       = 28;      // ring cycles before an access ends, cut in every cycle
  localparam int  CUT_STEP         = 4;       // ring cycles between cuts before that window
  localparam real DRIVE            = 0.1;     // ns after a rising edge
  localparam real SAMPLE           = 0.1;     // ns before a rising edge

  localparam int  FABRIC           = 0;
  localparam int  RING             = 1;

  // ----------------------------------------------------------------------------
  // Design ports
  // ----------------------------------------------------------------------------
  logic             ring_clk;
  logic             ring_rst_n;
  logic             step_sync;
  logic             fab_clk;
  logic             fab_rst_n;
  logic             ahb_hsel;
  logic [31:0]      ahb_haddr;
  logic [1:0]       ahb_htrans;
  logic             ahb_hwrite;
  logic [2:0]       ahb_hsize;
  logic [2:0]       ahb_hburst;
  logic [3:0]       ahb_hprot;
  logic             ahb_hmastlock;
  logic [31:0]      ahb_hwdata;
  logic             ahb_hready;
  logic             ahb_hreadyout;
  logic             ahb_hresp;
  logic [31:0]      ahb_hrdata;
  logic             tap_tck;
  logic             tap_tms;
  logic             tap_tdi;
  logic             tap_trst_n;
  logic             tap_tdo;
  logic             scan_en;
  logic             test_mode;
  logic [11:0]      scan_in;
  logic [11:0]      scan_out;
  logic [BUS-1:0]   inject_data  [HOPS];
  logic [LANES-1:0] inject_valid [HOPS];
  logic [BUS-1:0]   drop_data    [HOPS];
  logic [LANES-1:0] drop_valid   [HOPS];

  bit               foreign_busy;
  bit               foreign_ready;

  assign ahb_hready = foreign_busy ? foreign_ready : ahb_hreadyout;

  nxr_ring dut (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .step_sync             (step_sync),
    .fab_clk               (fab_clk),
    .fab_rst_n             (fab_rst_n),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hburst            (ahb_hburst),
    .ahb_hprot             (ahb_hprot),
    .ahb_hmastlock         (ahb_hmastlock),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .tap_tck               (tap_tck),
    .tap_tms               (tap_tms),
    .tap_tdi               (tap_tdi),
    .tap_trst_n            (tap_trst_n),
    .tap_tdo               (tap_tdo),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .cluster0_inject_data  (inject_data[0]),
    .cluster0_inject_valid (inject_valid[0]),
    .cluster0_drop_data    (drop_data[0]),
    .cluster0_drop_valid   (drop_valid[0]),
    .cluster1_inject_data  (inject_data[1]),
    .cluster1_inject_valid (inject_valid[1]),
    .cluster1_drop_data    (drop_data[1]),
    .cluster1_drop_valid   (drop_valid[1]),
    .cluster2_inject_data  (inject_data[2]),
    .cluster2_inject_valid (inject_valid[2]),
    .cluster2_drop_data    (drop_data[2]),
    .cluster2_drop_valid   (drop_valid[2]),
    .cluster3_inject_data  (inject_data[3]),
    .cluster3_inject_valid (inject_valid[3]),
    .cluster3_drop_data    (drop_data[3]),
    .cluster3_drop_valid   (drop_valid[3]),
    .cluster4_inject_data  (inject_data[4]),
    .cluster4_inject_valid (inject_valid[4]),
    .cluster4_drop_data    (drop_data[4]),
    .cluster4_drop_valid   (drop_valid[4]),
    .cluster5_inject_data  (inject_data[5]),
    .cluster5_inject_valid (inject_valid[5]),
    .cluster5_drop_data    (drop_data[5]),
    .cluster5_drop_valid   (drop_valid[5]),
    .cluster6_inject_data  (inject_data[6]),
    .cluster6_inject_valid (inject_valid[6]),
    .cluster6_drop_data    (drop_data[6]),
    .cluster6_drop_valid   (drop_valid[6]),
    .cluster7_inject_data  (inject_data[7]),
    .cluster7_inject_valid (inject_valid[7]),
    .cluster7_drop_data    (drop_data[7]),
    .cluster7_drop_valid   (drop_valid[7])
  );

  // ----------------------------------------------------------------------------
  // Run control and failures
  // ----------------------------------------------------------------------------
  string  test_name;
  int     seed;
  int     errors;
  real    watchdog_ns;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0.3f ns ring cycle %0d: %s", $realtime, ring_cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------
  // Periods are a little off the round values and the phases drawn from the
  // seed, so the three clocks slide against one another over a run.
  real    ring_period;
  real    fab_period;
  real    tck_period;
  real    last_fab_rise;
  event   fab_sample;
  event   tck_sample;

  initial begin : ring_clock
    real edge_time;
    ring_clk  = 1'b0;
    edge_time = 0.3 + 0.001 * real'($urandom_range(400));
    #(edge_time);
    forever begin
      ring_clk = 1'b1;
      edge_time += ring_period / 2.0;
      #(edge_time - $realtime);
      ring_clk = 1'b0;
      edge_time += ring_period / 2.0;
      #(edge_time - $realtime);
    end
  end

  initial begin : fab_clock
    real edge_time;
    fab_clk   = 1'b0;
    edge_time = 1.0 + 0.001 * real'($urandom_range(1400));
    forever begin
      #(edge_time - SAMPLE - $realtime);
      -> fab_sample;
      #(edge_time - $realtime);
      fab_clk       = 1'b1;
      last_fab_rise = $realtime;
      edge_time    += fab_period / 2.0;
      #(edge_time - $realtime);
      fab_clk       = 1'b0;
      edge_time    += fab_period / 2.0;
    end
  end

  // TCK stop at either level
  bit     tck_stop_request;
  bit     tck_stop_level;
  bit     tck_stopped;

  // Holds TCK after the edge that left it at the requested level, and moves
  // the next edge to half a period after the restart.
  task automatic tck_hold(inout real edge_time);
    tck_stopped = 1'b1;
    wait (!tck_stop_request);
    tck_stopped = 1'b0;
    edge_time   = $realtime + tck_period / 2.0;
  endtask

  initial begin : tap_clock
    real edge_time;
    tap_tck          = 1'b0;
    tck_stop_request = 1'b0;
    tck_stopped      = 1'b0;
    edge_time        = 2.0 + 0.001 * real'($urandom_range(5000));
    forever begin
      #(edge_time - 0.5 - $realtime);
      -> tck_sample;
      #(edge_time - $realtime);
      tap_tck    = 1'b1;
      edge_time += tck_period / 2.0;
      if (tck_stop_request && tck_stop_level) begin
        tck_hold(edge_time);
      end
      #(edge_time - $realtime);
      tap_tck    = 1'b0;
      edge_time += tck_period / 2.0;
      if (tck_stop_request && !tck_stop_level) begin
        tck_hold(edge_time);
      end
    end
  end

  task automatic tck_stop(bit level);
    tck_stop_level   = level;
    tck_stop_request = 1'b1;
    wait (tck_stopped);
  endtask

  task automatic tck_restart();
    tck_stop_request = 1'b0;
    wait (!tck_stopped);
  endtask

  // ----------------------------------------------------------------------------
  // Ring domain: clusters, step_sync and the model
  // ----------------------------------------------------------------------------
  nxr_ring_model model;
  longint        ring_cycle;
  event          ring_ticked;
  bit            drops_checked;
  longint        checks_from;
  int            inject_mode;          // 0 random, 1 every lane valid, 2 none
  bit            sync_request;
  longint        sync_cycle;
  bit            reset_window;
  longint        reset_window_end;
  bit            reset_hit;
  bit            stop_window;
  longint        stop_lo;
  longint        stop_hi;
  longint        drops_valid_seen;
  bit            traffic_expected;

  function automatic bit drops_match();
    bit [63:0] data;
    for (int hop = 0; hop < HOPS; hop++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        data = drop_data[hop][64*lane +: 64];
        if (drop_valid[hop][lane] !== model.drop[hop][lane].valid) begin
          return 1'b0;
        end
        if ((model.drop[hop][lane].valid || model.drop_known[hop][lane]) && data !== model.drop[hop][lane].data) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Every drop lane invalid and holding its data from the cycle before
  function automatic bit drops_quiet(ref lane_t saved [HOPS][LANES], ref bit saved_known [HOPS][LANES]);
    for (int hop = 0; hop < HOPS; hop++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (drop_valid[hop][lane] !== 1'b0) begin
          return 1'b0;
        end
        if (saved_known[hop][lane] && drop_data[hop][64*lane +: 64] !== saved[hop][lane].data) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic void quiet_model(ref lane_t saved [HOPS][LANES], ref bit saved_known [HOPS][LANES]);
    for (int hop = 0; hop < HOPS; hop++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        model.drop[hop][lane]       = saved[hop][lane];
        model.drop[hop][lane].valid = 1'b0;
        model.drop_known[hop][lane] = saved_known[hop][lane];
      end
    end
  endfunction

  task automatic report_drop_mismatch();
    bit [63:0] data;
    int        seen_valid;
    int        model_valid;
    seen_valid  = 0;
    model_valid = 0;
    for (int hop = 0; hop < HOPS; hop++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        seen_valid  += int'(drop_valid[hop][lane]);
        model_valid += int'(model.drop[hop][lane].valid);
      end
    end
    $display("drops at ring cycle %0d: %0d valid seen, %0d expected, reset window %0b, stop window %0b",
             ring_cycle, seen_valid, model_valid, reset_window, stop_window);
    for (int hop = 0; hop < HOPS; hop++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        data = drop_data[hop][64*lane +: 64];
        if (drop_valid[hop][lane] !== model.drop[hop][lane].valid ||
            ((model.drop[hop][lane].valid || model.drop_known[hop][lane]) && data !== model.drop[hop][lane].data)) begin
          fail($sformatf("cluster%0d drop lane %0d: expected valid %0b data %016h, seen valid %0b data %016h (slot %0d active %0b)",
                         hop, lane, model.drop[hop][lane].valid, model.drop[hop][lane].data,
                         drop_valid[hop][lane], data, model.slot, model.slot_active));
          return;
        end
      end
    end
  endtask

  task automatic ring_tick();
    lane_t  saved       [HOPS][LANES];
    bit     saved_known [HOPS][LANES];
    longint at_edge;
    longint step;
    bit     fresh;

    ring_cycle++;
    saved       = model.drop;
    saved_known = model.drop_known;
    model.step(step_sync);

    if (drops_checked && !drops_match()) begin
      if (reset_window && !reset_hit && drops_quiet(saved, saved_known)) begin
        reset_hit = 1'b1;
        model.reset();
        quiet_model(saved, saved_known);
      end else if (stop_window && drops_quiet(saved, saved_known)) begin
        // the ring stopped at a step end inside the window of the STOP request
        at_edge = model.cycle - 1 - model.slot0_cycle;
        step = at_edge / (model.step_last + 1) - 1;
        if (step < stop_lo || step > stop_hi) begin
          fail($sformatf("ring stopped after step %0d, STOP allows steps %0d to %0d", step, stop_lo, stop_hi));
        end
        model.stop_after(step);
        model.refresh_slot();
        quiet_model(saved, saved_known);
        stop_window = 1'b0;
      end else begin
        report_drop_mismatch();
        quiet_model(saved, saved_known);
        for (int hop = 0; hop < HOPS; hop++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            model.drop[hop][lane].valid = drop_valid[hop][lane];
            model.drop[hop][lane].data  = drop_data[hop][64*lane +: 64];
          end
        end
      end
    end
    if (!drops_checked && ring_cycle >= checks_from) begin
      drops_checked = 1'b1;
    end
    for (int hop = 0; hop < HOPS; hop++) begin
      drops_valid_seen += $countones(drop_valid[hop]);
    end

    if (reset_window && ring_cycle >= reset_window_end) begin
      if (!reset_hit) begin
        model.reset();
      end
      reset_window = 1'b0;
    end
    if (stop_window && model.step_of(model.cycle) > stop_hi + 1) begin
      stop_window = 1'b0;
    end

    // Cluster inject for the next edge. Data is drawn only while the ring is
    // armed or running, because the ring ignores it otherwise. The valid
    // bits change in every cycle.
    fresh = model.armed || model.running();
    for (int hop = 0; hop < HOPS; hop++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bit [63:0] data;
        bit        valid;
        valid = (inject_mode == 1) ? 1'b1 : (inject_mode == 2) ? 1'b0 : 1'($urandom_range(1));
        if (fresh) begin
          data                              = {$urandom(), $urandom()};
          inject_data[hop][64*lane +: 64]   = data;
          model.inject_data_next[hop][lane] = data;
        end
        inject_valid[hop][lane]             = valid;
        model.inject_valid_next[hop][lane]  = valid;
      end
    end
    scan_in = 12'($urandom());

    // step_sync for the next edge
    step_sync = 1'b0;
    if (sync_request) begin
      step_sync    = 1'b1;
      sync_cycle   = ring_cycle + 1;
      sync_request = 1'b0;
    end
    -> ring_ticked;
  endtask

  always @(negedge ring_clk) begin
    ring_tick();
  end

  task automatic ring_wait(longint cycles);
    longint deadline;
    deadline = ring_cycle + cycles;
    while (ring_cycle < deadline) begin
      @(ring_ticked);
    end
  endtask

  task automatic ring_wait_until(longint cycle);
    while (ring_cycle < cycle) begin
      @(ring_ticked);
    end
  endtask

  // One step_sync pulse; returns the edge that samples it
  task automatic pulse_step_sync(output longint at_edge);
    @(ring_ticked);
    sync_request = 1'b1;
    @(ring_ticked);
    at_edge = sync_cycle;
  endtask

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------
  bit fab_rst_sampled;
  bit ahb_checks_on;
  bit tap_checks_on;

  always @(posedge fab_clk) begin
    fab_rst_sampled = fab_rst_n;
    if (!fab_rst_n) begin
      ahb_checks_on = 1'b1;
    end
  end

  // Asserted between edges; the drops must fall quiet within the reach
  task automatic ring_reset_assert();
    #(0.05 + 0.001 * real'($urandom_range(300)));
    ring_rst_n       = 1'b0;
    reset_window     = 1'b1;
    reset_hit        = 1'b0;
    reset_window_end = ring_cycle + RESET_REACH;
    stop_window      = 1'b0;
  endtask

  task automatic ring_reset_release();
    #(0.05 + 0.001 * real'($urandom_range(300)));
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int cycles);
    ring_reset_assert();
    #(ring_period * real'(cycles));
    ring_reset_release();
  endtask

  task automatic fab_align();
    if ($realtime - last_fab_rise < DRIVE - 0.0005 || $realtime - last_fab_rise > DRIVE + 0.0005) begin
      @(posedge fab_clk);
      #(DRIVE);
    end
  endtask

  task automatic fab_wait(int cycles);
    fab_align();
    repeat (cycles) begin
      @(posedge fab_clk);
      #(DRIVE);
    end
  endtask

  // ----------------------------------------------------------------------------
  // AHB-Lite master
  // ----------------------------------------------------------------------------
  xfer_t xf [64];
  xres_t xr [64];
  bit    dut_data_phase;

  function automatic bit active(bit [1:0] trans);
    return trans == HTRANS_NONSEQ || trans == HTRANS_SEQ;
  endfunction

  task automatic drive_address(int index);
    ahb_hburst    = 3'($urandom());
    ahb_hprot     = 4'($urandom());
    ahb_hmastlock = 1'($urandom());
    if (index < 0) begin
      ahb_hsel   = 1'($urandom());
      ahb_htrans = $urandom_range(1) ? HTRANS_IDLE : HTRANS_BUSY;
      ahb_haddr  = $urandom();
      ahb_hwrite = 1'($urandom());
      ahb_hsize  = 3'($urandom());
    end else begin
      ahb_hsel   = xf[index].sel;
      ahb_htrans = xf[index].trans;
      ahb_haddr  = xf[index].addr;
      ahb_hwrite = xf[index].write;
      ahb_hsize  = xf[index].size;
    end
  endtask

  task automatic drive_idle();
    drive_address(-1);
    ahb_hwdata     = $urandom();
    dut_data_phase = 1'b0;
    foreign_busy   = 1'b0;
  endtask

  // Transfers xf[0..count-1] back to back; xr holds the answers. One
  // process drives the bus, so the driver is not copied into every caller.
  bit ahb_busy;
  int ahb_count;

  task automatic ahb_run(int count);
    ahb_count = count;
    ahb_busy  = 1'b1;
    wait (!ahb_busy);
  endtask

  initial begin : ahb_master
    ahb_busy = 1'b0;
    forever begin
      wait (ahb_busy);
      ahb_execute(ahb_count);
      ahb_busy = 1'b0;
    end
  end

  task automatic ahb_execute(int count);
    int        address_index;
    int        data_index;
    int        next;
    int        foreign_count;
    bit        ready;
    bit        resp;
    bit [31:0] rdata;
    bit        error_first;

    fab_align();
    for (int index = 0; index < count; index++) begin
      xr[index] = '{default: 0};
    end
    next          = 1;
    data_index    = -1;
    address_index = 0;
    error_first   = 1'b0;
    foreign_count = 0;
    drive_address(0);
    ahb_hwdata     = $urandom();
    dut_data_phase = 1'b0;
    foreign_busy   = 1'b0;

    forever begin
      @(fab_sample);
      ready = ahb_hready;
      resp  = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        for (int index = 0; index < count; index++) begin
          if (!xr[index].done) begin
            xr[index].aborted = 1'b1;
          end
        end
        #(DRIVE);
        dut_data_phase = 1'b0;
        foreign_busy   = 1'b0;
        return;
      end
      #(DRIVE);

      // answer of the transfer in its data phase
      if (data_index >= 0) begin
        if (xf[data_index].sel && active(xf[data_index].trans)) begin
          if (error_first && !(ready && resp)) begin
            fail($sformatf("AHB %08h: first ERROR cycle not followed by HREADYOUT 1 with HRESP 1", xf[data_index].addr));
          end
          if (ready) begin
            if (resp && !error_first) begin
              fail($sformatf("AHB %08h: ERROR with no first cycle of HREADYOUT 0", xf[data_index].addr));
            end
            xr[data_index].done     = 1'b1;
            xr[data_index].err      = resp;
            xr[data_index].rdata    = rdata;
            xr[data_index].end_ring = ring_cycle;
            error_first             = 1'b0;
          end else begin
            xr[data_index].waits++;
            error_first = resp;
          end
        end else if (ready) begin
          xr[data_index].done     = 1'b1;
          xr[data_index].end_ring = ring_cycle;
        end
      end

      // address phase
      if (ready) begin
        if (address_index >= 0) begin
          xr[address_index].start_ring = ring_cycle;
        end
        data_index    = address_index;
        address_index = -1;
        if (next < count) begin
          address_index = next;
          next++;
        end
        foreign_count = 0;
      end else if (error_first && address_index >= 0 && xf[address_index].cancel) begin
        // the master drops the next transfer in the second ERROR cycle and repeats it later
        xf[address_index].cancel = 1'b0;
        next                     = address_index;
        address_index            = -1;
      end
      if (data_index < 0 && address_index < 0) begin
        drive_idle();
        return;
      end

      drive_address(address_index);
      ahb_hwdata     = (data_index >= 0 && xf[data_index].write) ? xf[data_index].wdata : $urandom();
      dut_data_phase = data_index >= 0 && xf[data_index].sel && active(xf[data_index].trans);
      foreign_busy   = data_index >= 0 && !xf[data_index].sel && active(xf[data_index].trans);
      if (foreign_busy) begin
        foreign_ready = foreign_count >= xf[data_index].foreign_waits;
        foreign_count++;
      end
    end
  endtask

  // Every cycle outside a data phase of this slave: ready and OKAY; in reset also zero data
  always @(fab_sample) begin
    if (ahb_checks_on) begin
      if (!fab_rst_sampled) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0) begin
          fail($sformatf("AHB in fab reset: HREADYOUT %0b HRESP %0b HRDATA %08h, expected 1 0 0",
                         ahb_hreadyout, ahb_hresp, ahb_hrdata));
        end
      end else if (!dut_data_phase) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("AHB outside a data phase: HREADYOUT %0b HRESP %0b, expected 1 0", ahb_hreadyout, ahb_hresp));
        end
      end
    end
  end

  task automatic ahb_access(bit write, bit [31:0] addr, bit [31:0] wdata, bit [2:0] size,
                            output bit err, output bit [31:0] rdata, output int waits);
    xf[0] = xfer(write, addr, wdata, size);
    ahb_run(1);
    err   = xr[0].err;
    rdata = xr[0].rdata;
    waits = xr[0].waits;
  endtask

  // Longest wait of a ring-side access, in fab_clk cycles; doubled for the first access after a fab reset
  int wait_factor;

  function automatic int ring_wait_max();
    return wait_factor * int'((real'(RING_WAIT_RING) * ring_period + real'(RING_WAIT_FAB) * fab_period) / fab_period);
  endfunction

  // Response against the answer the register map gives. An ERROR may follow
  // wait states on either side; fabric registers answer OKAY with none.
  task automatic check_answer(string what, int side, bit expect_error, int index);
    int low;
    int high;
    if (xr[index].err !== expect_error) begin
      fail($sformatf("%s: expected %s, seen %s after %0d wait cycles", what,
                     expect_error ? "ERROR" : "OKAY", xr[index].err ? "ERROR" : "OKAY", xr[index].waits));
      return;
    end
    low  = (side == FABRIC && !expect_error) ? 0 : RING_WAIT_MIN;
    high = (side == FABRIC && !expect_error) ? 0 : ring_wait_max();
    if (xr[index].waits < low || xr[index].waits > high) begin
      fail($sformatf("%s: %0d cycles of HREADYOUT low, expected %0d to %0d", what, xr[index].waits, low, high));
    end
    if (side == RING) begin
      wait_factor = 1;
    end
  endtask

  task automatic do_reg_read(bit [31:0] addr, int side, bit [31:0] expected, bit [31:0] mask, output bit [31:0] value);
    xf[0] = xfer(1'b0, addr, $urandom(), 3'd2);
    ahb_run(1);
    value = xr[0].rdata;
    check_answer($sformatf("read %08h", addr), side, 1'b0, 0);
    if (!xr[0].err && (value & mask) !== (expected & mask)) begin
      fail($sformatf("read %08h: HRDATA %08h, expected %08h under mask %08h", addr, value, expected, mask));
    end
  endtask

  task automatic do_reg_write(bit [31:0] addr, bit [31:0] data, int side, bit expect_error);
    xf[0] = xfer(1'b1, addr, data, 3'd2);
    ahb_run(1);
    check_answer($sformatf("write %08h <= %08h", addr, data), side, expect_error, 0);
  endtask

  task automatic do_expect_error(bit write, bit [31:0] addr, bit [2:0] size, int side);
    xf[0] = xfer(write, addr, $urandom(), size);
    ahb_run(1);
    check_answer($sformatf("%s %08h size %0d", write ? "write" : "read", addr, size), side, 1'b1, 0);
  endtask

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------
  int  step_last_reg;
  bit  bist_done_exp;
  bit  bist_pass_exp;

  task automatic do_check_status(int state, int running, string what);
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] mask;
    expected = {27'b0, bist_pass_exp, bist_done_exp, 1'(running), 2'(state)};
    mask     = (running < 0) ? 32'hFFFF_FFFB : 32'hFFFF_FFFF;
    xf[0] = xfer(1'b0, REG_STATUS, $urandom(), 3'd2);
    ahb_run(1);
    value = xr[0].rdata;
    check_answer({"STATUS ", what}, RING, 1'b0, 0);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("STATUS %s: %08h, expected %08h under mask %08h", what, value, expected, mask));
    end
  endtask

  function automatic int status_state(bit [31:0] value);
    return int'(value[1:0]);
  endfunction

  task automatic do_read_status(output bit [31:0] value);
    xf[0] = xfer(1'b0, REG_STATUS, $urandom(), 3'd2);
    ahb_run(1);
    value = xr[0].rdata;
    check_answer("STATUS", RING, 1'b0, 0);
  endtask

  task automatic read_ready(output bit ready);
    bit [31:0] value;
    reg_read(REG_FSTATUS, FABRIC, 32'h0, 32'hFFFF_FFFE, value);
    ready = value[0];
  endtask

  task automatic wait_ready(string what);
    bit     ready;
    longint deadline;
    deadline = ring_cycle + READY_RISE_MAX;
    do begin
      read_ready(ready);
    end while (!ready && ring_cycle < deadline);
    if (!ready) begin
      fail({"RING_READY stays low: ", what});
    end
  endtask

  task automatic set_step(int last, bit expect_error);
    bit [31:0] value;
    reg_write(REG_STEP, {24'($urandom()), 8'(last)}, RING, expect_error);
    if (!expect_error) begin
      step_last_reg = last;
    end
    reg_read(REG_STEP, RING, 32'(step_last_reg), 32'hFFFF_FFFF, value);
  endtask

  task automatic arm(bit expect_error);
    reg_write(REG_CTRL, CTRL_ARM | (32'($urandom()) << 3), RING, expect_error);
    if (!expect_error) begin
      model.arm(step_last_reg);
    end
  endtask

  // STOP while running: the last step lies between the step at the request and the step just after the answer
  task automatic stop_running();
    fab_align();
    stop_lo     = model.step_of(ring_cycle);
    stop_hi     = longint'(1) << 40;
    stop_window = 1'b1;
    xf[0] = xfer(1'b1, REG_CTRL, CTRL_STOP | (32'($urandom()) << 3), 3'd2);
    ahb_run(1);
    check_answer("CTRL STOP", RING, 1'b0, 0);
    stop_lo     = model.step_of(xr[0].start_ring);
    stop_hi     = model.step_of(xr[0].end_ring + STOP_REACH);
    if (stop_lo < 0) begin
      stop_lo = 0;
    end
    if (stop_window) begin
      model.stop_after(stop_hi);
    end
    $display("STOP at ring cycles %0d to %0d: last step %0d to %0d, slot 0 at %0d", xr[0].start_ring, xr[0].end_ring,
             stop_lo, stop_hi, model.slot0_cycle);
  endtask

  task automatic wait_idle(longint limit, string what);
    bit [31:0] value;
    longint    deadline;
    deadline = ring_cycle + limit;
    do begin
      read_status(value);
    end while (status_state(value) != STATE_IDLE && ring_cycle < deadline);
    if (status_state(value) != STATE_IDLE) begin
      fail($sformatf("%s: state %0d, expected IDLE within %0d ring cycles", what, status_state(value), limit));
    end
  endtask

  // STOP, then the ring must reach IDLE soon after its last slot
  task automatic stop_and_wait();
    longint last_slot;
    stop_running();
    ring_wait_until(model.slot0_cycle + (stop_hi + 1) * (step_last_reg + 1) + 4);
    wait_idle(IDLE_AFTER_STOP + 400, "after STOP");
    check_status(STATE_IDLE, 0, "after STOP");
  endtask

  // ----------------------------------------------------------------------------
  // Schedule window
  // ----------------------------------------------------------------------------
  task automatic do_window_write(int hop, int dir, int word, int half, bit [31:0] value);
    do_reg_write(window_address(hop, dir, word, half), value, RING, 1'b0);
    if (!xr[0].err) begin
      model.write_half(hop, dir, word, half, value);
    end
  endtask

  task automatic do_window_read(int hop, int dir, int word, int half);
    bit [31:0] value;
    xf[0] = xfer(1'b0, window_address(hop, dir, word, half), $urandom(), 3'd2);
    ahb_run(1);
    check_answer($sformatf("window read hop %0d dir %0d word %0d half %0d", hop, dir, word, half), RING, 1'b0, 0);
    if (xr[0].err) begin
      return;
    end
    value = xr[0].rdata;
    if (model.half_known(hop, dir, word, half)) begin
      if (value !== model.read_half(hop, dir, word, half)) begin
        fail($sformatf("window read hop %0d dir %0d word %0d half %0d: %08h, expected %08h", hop, dir, word, half,
                       value, model.read_half(hop, dir, word, half)));
      end
    end else begin
      model.write_half(hop, dir, word, half, value);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Register and window operations, served by one process
  // ----------------------------------------------------------------------------
  // Every call site only posts its arguments, so the checks below exist once.
  localparam int OP_READ         = 0;
  localparam int OP_WRITE        = 1;
  localparam int OP_ERROR        = 2;
  localparam int OP_STATUS       = 3;
  localparam int OP_READ_STATUS  = 4;
  localparam int OP_WINDOW_WRITE = 5;
  localparam int OP_WINDOW_READ  = 6;

  bit        op_busy;
  int        op_code;
  bit [31:0] op_addr;
  bit [31:0] op_data;
  bit [31:0] op_mask;
  bit [31:0] op_value;
  bit [2:0]  op_size;
  int        op_side;
  bit        op_flag;
  int        op_hop;
  int        op_dir;
  int        op_word;
  int        op_half;
  int        op_state;
  int        op_running;
  string     op_what;

  initial begin : op_server
    op_busy = 1'b0;
    forever begin
      wait (op_busy);
      case (op_code)
        OP_READ:         do_reg_read(op_addr, op_side, op_data, op_mask, op_value);
        OP_WRITE:        do_reg_write(op_addr, op_data, op_side, op_flag);
        OP_ERROR:        do_expect_error(op_flag, op_addr, op_size, op_side);
        OP_STATUS:       do_check_status(op_state, op_running, op_what);
        OP_READ_STATUS:  do_read_status(op_value);
        OP_WINDOW_WRITE: do_window_write(op_hop, op_dir, op_word, op_half, op_data);
        default:         do_window_read(op_hop, op_dir, op_word, op_half);
      endcase
      op_busy = 1'b0;
    end
  end

  task automatic op_run(int code);
    op_code = code;
    op_busy = 1'b1;
    wait (!op_busy);
  endtask

  task automatic reg_read(bit [31:0] addr, int side, bit [31:0] expected, bit [31:0] mask, output bit [31:0] value);
    op_addr = addr;
    op_side = side;
    op_data = expected;
    op_mask = mask;
    op_run(OP_READ);
    value = op_value;
  endtask

  task automatic reg_write(bit [31:0] addr, bit [31:0] data, int side, bit expect_error);
    op_addr = addr;
    op_data = data;
    op_side = side;
    op_flag = expect_error;
    op_run(OP_WRITE);
  endtask

  task automatic expect_error(bit write, bit [31:0] addr, bit [2:0] size, int side);
    op_flag = write;
    op_addr = addr;
    op_size = size;
    op_side = side;
    op_run(OP_ERROR);
  endtask

  task automatic check_status(int state, int running, string what);
    op_state   = state;
    op_running = running;
    op_what    = what;
    op_run(OP_STATUS);
  endtask

  task automatic read_status(output bit [31:0] value);
    op_run(OP_READ_STATUS);
    value = op_value;
  endtask

  task automatic window_write(int hop, int dir, int word, int half, bit [31:0] value);
    op_hop  = hop;
    op_dir  = dir;
    op_word = word;
    op_half = half;
    op_data = value;
    op_run(OP_WINDOW_WRITE);
  endtask

  task automatic window_read(int hop, int dir, int word, int half);
    op_hop  = hop;
    op_dir  = dir;
    op_word = word;
    op_half = half;
    op_run(OP_WINDOW_READ);
  endtask

  task automatic write_word(int hop, int dir, int word, bit [63:0] value);
    if ($urandom_range(1)) begin
      window_write(hop, dir, word, 0, value[31:0]);
      window_write(hop, dir, word, 1, value[63:32]);
    end else begin
      window_write(hop, dir, word, 1, value[63:32]);
      window_write(hop, dir, word, 0, value[31:0]);
    end
  endtask

  task automatic read_word(int hop, int dir, int word);
    window_read(hop, dir, word, 0);
    window_read(hop, dir, word, 1);
  endtask

  // Window writes queued in xf and sent back to back, each to be answered OKAY
  int queued;

  task automatic queue_half(int hop, int dir, int word, int half, bit [31:0] value);
    xf[queued] = xfer(1'b1, window_address(hop, dir, word, half), value, 3'd2);
    queued++;
  endtask

  task automatic queue_word(int hop, int dir, int word, bit [63:0] value);
    int first;
    first = $urandom_range(1);
    queue_half(hop, dir, word, first, first ? value[63:32] : value[31:0]);
    queue_half(hop, dir, word, 1 - first, first ? value[31:0] : value[63:32]);
  endtask

  task automatic send_queued();
    bit [31:0] addr;
    if (queued == 0) begin
      return;
    end
    ahb_run(queued);
    for (int index = 0; index < queued; index++) begin
      addr = xf[index].addr;
      check_answer($sformatf("back to back window write %04h <= %08h", addr[15:0], xf[index].wdata), RING, 1'b0,
                   index);
      if (!xr[index].err) begin
        model.write_half(int'(addr[14:12]), int'(addr[11]), int'(addr[10:3]), int'(addr[2]), xf[index].wdata);
      end
    end
    queued = 0;
  endtask

  task automatic load_random(int last, int idle_percent);
    for (int word = 0; word <= last; word++) begin
      for (int hop = 0; hop < HOPS; hop++) begin
        for (int dir = 0; dir < 2; dir++) begin
          queue_word(hop, dir, word, random_word(dir, idle_percent));
        end
      end
      send_queued();
    end
  endtask

  // ----------------------------------------------------------------------------
  // BIST through AHB
  // ----------------------------------------------------------------------------
  task automatic bist_finish(longint started, longint accepted, string what);
    bit [31:0] value;
    longint    last_busy;
    longint    deadline;
    last_busy = accepted;
    deadline     = accepted + BIST_MAX_CYCLES + 400;
    do begin
      fab_wait(12);
      xf[0] = xfer(1'b0, REG_STATUS, $urandom(), 3'd2);
      ahb_run(1);
      check_answer({"STATUS in ", what}, RING, 1'b0, 0);
      value = xr[0].rdata;
      if (status_state(value) == STATE_BIST) begin
        last_busy = xr[0].start_ring;
      end else if (status_state(value) != STATE_IDLE) begin
        fail($sformatf("%s: state %0d", what, status_state(value)));
      end
    end while (status_state(value) != STATE_IDLE && ring_cycle < deadline);
    if (status_state(value) != STATE_IDLE) begin
      fail({what, ": BIST does not end"});
    end
    if (xr[0].end_ring - started < BIST_MIN_CYCLES) begin
      fail($sformatf("%s: BIST ended within %0d ring cycles, March C- needs %0d", what, xr[0].end_ring - started,
                     BIST_MIN_CYCLES));
    end
    if (last_busy - accepted > BIST_MAX_CYCLES) begin
      fail($sformatf("%s: BIST still running %0d ring cycles after the start", what, last_busy - accepted));
    end
    model.bist_clear();
    bist_done_exp = 1'b1;
    bist_pass_exp = 1'b1;
    check_status(STATE_IDLE, 0, {"after ", what});
    reg_read(REG_BIST_FAIL, RING, 32'h0, 32'hFFFF_FFFF, value);
  endtask

  task automatic bist_by_ahb();
    xf[0] = xfer(1'b1, REG_CTRL, CTRL_BIST | (32'($urandom()) << 3), 3'd2);
    ahb_run(1);
    check_answer("CTRL BIST", RING, 1'b0, 0);
    check_status(STATE_BIST, 0, "BIST from AHB");
    bist_finish(xr[0].start_ring, xr[0].end_ring, "BIST from AHB");
  endtask

  // ----------------------------------------------------------------------------
  // TAP driver and TDO checker
  // ----------------------------------------------------------------------------
  nxr_tap_model tap;
  bit           tap_tms_queue [$];
  bit           tap_tdi_queue [$];
  longint       tck_count;
  bit           tdo_seen;
  bit           tap_next_tms;
  bit           tap_next_tdi;

  always @(negedge tap_trst_n) begin
    tap.reset();
    tap_checks_on = 1'b1;
  end

  always @(negedge tap_tck) begin
    if (!tap_trst_n) begin
      tap.reset();
    end
    tap.falling();
    #(DRIVE);
    if (tap_tms_queue.size() > 0) begin
      tap_next_tms = tap_tms_queue.pop_front();
      tap_next_tdi = tap_tdi_queue.pop_front();
    end else begin
      tap_next_tms = 1'b0;
      tap_next_tdi = 1'($urandom());
    end
    tap_tms = tap_next_tms;
    tap_tdi = tap_next_tdi;
  end

  always @(tck_sample) begin
    tdo_seen = tap_tdo;
    if (tap_checks_on && tap.tdo_known && tap_tdo !== tap.tdo) begin
      fail($sformatf("TDO %0b, expected %0b (TAP state %s)", tap_tdo, tap.tdo, tap.state.name()));
    end
  end

  always @(posedge tap_tck) begin
    tck_count++;
    if (tap_trst_n) begin
      tap.rising(tap_tms, tap_tdi, tdo_seen);
    end else begin
      tap.reset();
    end
  end

  task automatic tap_push(bit tms, bit tdi);
    tap_tms_queue.push_back(tms);
    tap_tdi_queue.push_back(tdi);
  endtask

  task automatic tap_flush();
    while (tap_tms_queue.size() > 0) begin
      @(posedge tap_tck);
    end
    @(posedge tap_tck);
    #(DRIVE);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_queue_ir(bit [3:0] ir);
    tap_push(1, 0);
    tap_push(1, 0);
    tap_push(0, 0);
    tap_push(0, 0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_push(bit_index == 3, ir[bit_index]);
    end
    tap_push(1, 0);
    tap_push(0, 0);
  endtask

  task automatic tap_queue_dr(int length, bit [31:0] data);
    tap_push(1, 0);
    tap_push(0, 0);
    tap_push(0, 0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_push(bit_index == length - 1, data[bit_index]);
    end
    tap_push(1, 0);
    tap_push(0, 0);
  endtask

  // BIST register shift left in Shift-DR before its last bit
  task automatic tap_queue_dr_hold(bit [31:0] data);
    tap_push(1, 0);
    tap_push(0, 0);
    tap_push(0, 0);
    for (int bit_index = 0; bit_index < BIST_BITS - 1; bit_index++) begin
      tap_push(0, data[bit_index]);
    end
  endtask

  task automatic tap_ir(bit [3:0] ir);
    tap_queue_ir(ir);
    tap_flush();
    if (tap.shifted_out[3:0] !== 4'b0001) begin
      fail($sformatf("IR capture shifted out %04b, expected 0001", tap.shifted_out[3:0]));
    end
  endtask

  task automatic tap_dr(int length, bit [31:0] data);
    tap_queue_dr(length, data);
    tap_flush();
  endtask

  // Returns at the rising TCK edge that enters Update-DR
  task automatic wait_update_dr();
    do begin
      @(posedge tap_tck);
      #(0.01);
    end while (tap.state != EXIT1_DR);
    @(posedge tap_tck);
  endtask

  task automatic tap_check_idcode();
    tap_ir(IR_IDCODE);
    tap_dr(32, $urandom());
    if (tap.shifted_out !== IDCODE) begin
      fail($sformatf("IDCODE shifted out %08h, expected %08h", tap.shifted_out, IDCODE));
    end
  endtask

  // BIST register: bits known to the test are checked while they shift out
  function automatic bit [20:0] bist_capture(bit ready, bit done, bit pass, bit refused, bit [15:0] fail_flags);
    return {fail_flags, refused, pass, done, ready, 1'b0};
  endfunction

  task automatic tap_bist(bit request, bit [20:0] expected, bit [20:0] known, output bit [20:0] seen);
    tap.bist_expect       = expected;
    tap.bist_expect_known = known;
    tap_dr(BIST_BITS, {11'($urandom()), 20'($urandom()), request});
    seen = tap.shifted_out[20:0];
  endtask

  // ----------------------------------------------------------------------------
  // Start of every run
  // ----------------------------------------------------------------------------
  task automatic start_up();
    bit [31:0] value;
    ring_rst_n  = 1'b0;
    fab_rst_n   = 1'b0;
    tap_trst_n  = 1'b0;
    step_sync   = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    tap_tms     = 1'b1;
    tap_tdi     = 1'b0;
    drive_idle();
    for (int hop = 0; hop < HOPS; hop++) begin
      inject_data[hop]  = '0;
      inject_valid[hop] = '0;
    end
    checks_from = RESET_REACH + 2;
    tap.reset();
    tap_checks_on = 1'b1;
    #(TAP_RESET_MIN_NS + 9.3);
    tap_trst_n = 1'b1;
    fab_wait(FAB_RESET_MIN + 2);
    fab_rst_n = 1'b1;
    ring_wait(RING_RESET_MIN + 8);
    ring_reset_release();
    wait_ready("after power-up");
    bist_done_exp = 1'b0;
    bist_pass_exp = 1'b0;
    reg_read(REG_ID, FABRIC, ID_VALUE, 32'hFFFF_FFFF, value);
    check_status(STATE_IDLE, 0, "after power-up");
    reg_read(REG_BIST_FAIL, RING, 32'h0, 32'hFFFF_FFFF, value);
    reg_read(REG_STEP, RING, 32'(STEP_RESET), 32'hFFFF_FFFF, value);
    step_last_reg = STEP_RESET;
  endtask

  // ----------------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------------
  // ----------------------------------------------------------------------------
  // Shared steps of the runs
  // ----------------------------------------------------------------------------
  // Random schedule on slots 0..last, then ARM and step_sync
  task automatic start_traffic(int last, int idle_percent);
    longint at_edge;
    traffic_expected = 1'b1;
    set_step(last, 1'b0);
    load_random(last, idle_percent);
    arm(1'b0);
    check_status(STATE_RUN, 0, "armed");
    ring_wait($urandom_range(60, 5));
    pulse_step_sync(at_edge);
    ring_wait(SYNC_TO_INJECT + 4);
  endtask

  // Schedules survive a ring reset, so traffic can restart on the loaded slots
  task automatic restart_traffic(int last);
    longint t0;
    set_step(last, 1'b0);
    if (!model.slots_known(last)) begin
      fail("restart on schedule words the bench does not know");
    end
    arm(1'b0);
    ring_wait($urandom_range(60, 5));
    pulse_step_sync(t0);
    ring_wait(SYNC_TO_INJECT + 4);
  endtask

  // FSTATUS, a window read and FSTATUS back to back: with ready low on both
  // sides the read must be refused at once, with ready high on both it must
  // be answered, and the first read after ready rises must be answered.
  task automatic probe_not_ready(int hop, int dir, int word, bit rising, output bit ready_before, output bit ready_after);
    xf[0] = xfer(1'b0, REG_FSTATUS, $urandom(), 3'd2);
    xf[1] = xfer(1'b0, window_address(hop, dir, word, 0), $urandom(), 3'd2);
    xf[2] = xfer(1'b0, REG_FSTATUS, $urandom(), 3'd2);
    ahb_run(3);
    ready_before = xr[0].rdata[0];
    ready_after  = xr[2].rdata[0];
    if (xr[0].err || xr[2].err || xr[0].waits != 0 || xr[2].waits != 0) begin
      fail("FSTATUS answered with ERROR or wait states");
    end
    if (!ready_before && !ready_after) begin
      if (!xr[1].err || xr[1].waits > ring_wait_max()) begin
        fail($sformatf("window read while RING_READY low: %s after %0d cycles, expected ERROR",
                       xr[1].err ? "ERROR" : "OKAY", xr[1].waits));
      end
    end
    if (rising && ready_before) begin
      if (xr[1].err) begin
        fail("window read right after RING_READY rose answered ERROR");
      end else if (model.half_known(hop, dir, word, 0) && xr[1].rdata !== model.read_half(hop, dir, word, 0)) begin
        fail($sformatf("window read right after RING_READY rose: %08h, expected %08h", xr[1].rdata,
                       model.read_half(hop, dir, word, 0)));
      end
    end
  endtask

  task automatic probe_until_ready(int hop, int dir, int word, output int refused);
    bit     ready_before;
    bit     ready_after;
    bit     seen_low;
    longint deadline;
    longint low_deadline;
    refused      = 0;
    seen_low     = 1'b0;
    deadline     = ring_cycle + READY_RISE_MAX + 200;
    low_deadline = ring_cycle + 60;
    forever begin
      probe_not_ready(hop, dir, word, seen_low, ready_before, ready_after);
      if (!ready_before && !ready_after) begin
        refused++;
      end
      if (!ready_before || !ready_after) begin
        seen_low = 1'b1;
      end
      if (ready_before && (seen_low || ring_cycle > low_deadline)) begin
        break;
      end
      if (ring_cycle > deadline) begin
        fail("RING_READY does not rise after the ring reset");
        break;
      end
    end
  endtask

  // State after a ring reset: IDLE, BIST status clear, STEP as after power-up
  task automatic after_ring_reset(string what);
    bit [31:0] value;
    bist_done_exp = 1'b0;
    bist_pass_exp = 1'b0;
    check_status(STATE_IDLE, 0, what);
    reg_read(REG_BIST_FAIL, RING, 32'h0, 32'hFFFF_FFFF, value);
    reg_read(REG_STEP, RING, 32'(STEP_RESET), 32'hFFFF_FFFF, value);
    step_last_reg = STEP_RESET;
  endtask

  // Words the model knows are read back, a sample of at most count words
  task automatic check_known_words(int count);
    int seen;
    seen = 0;
    for (int hop = 0; hop < HOPS && seen < count; hop++) begin
      for (int dir = 0; dir < 2 && seen < count; dir++) begin
        for (int word = 0; word < WORDS && seen < count; word++) begin
          if (model.sched_known[hop][dir][word] == 2'b11) begin
            read_word(hop, dir, word);
            seen++;
          end
        end
      end
    end
  endtask

  // Memories start unknown in netlist simulation, so a word that the model
  // has not seen is read before a write that may be cut
  task automatic learn_word(int hop, int dir, int word);
    if (model.sched_known[hop][dir][word] != 2'b11) begin
      model.forget_word(hop, dir, word);
      read_word(hop, dir, word);
    end
  endtask

  // A window write cut by a ring reset: done whole if answered OKAY, else
  // whole or not at all; read back once the ring is ready again
  task automatic settle_cut_write(int hop, int dir, int word, int half, bit [31:0] value, bit [63:0] old_word,
                                  bit cut);
    bit [31:0] seen;
    bit [31:0] other;
    if (!cut) begin
      model.write_half(hop, dir, word, half, value);
      read_word(hop, dir, word);
      return;
    end
    model.forget_word(hop, dir, word);
    read_word(hop, dir, word);
    seen  = model.read_half(hop, dir, word, half);
    other = model.read_half(hop, dir, word, 1 - half);
    if (other !== (half ? old_word[31:0] : old_word[63:32]) ||
        (seen !== value && seen !== (half ? old_word[63:32] : old_word[31:0]))) begin
      fail($sformatf("window write cut by ring reset: word %016h, old %016h, written half %0d %08h",
                     model.sched[hop][dir][word], old_word, half, value));
    end
  endtask

  task automatic forget_all();
    for (int hop = 0; hop < HOPS; hop++) begin
      for (int dir = 0; dir < 2; dir++) begin
        for (int word = 0; word < WORDS; word++) begin
          model.forget_word(hop, dir, word);
        end
      end
    end
  endtask

  // Undisturbed length of one window write, in ring cycles
  task automatic measure_write(int hop, int dir, int word, output int cycles);
    bit [31:0] value;
    value = $urandom();
    window_write(hop, dir, word, 0, value);
    cycles = int'(xr[0].end_ring - xr[0].start_ring);
  endtask

  // Ring reset falling the given ring cycles after the address phase in flight
  task automatic cut_after_address(int cycles);
    wait (dut_data_phase);
    ring_wait(cycles);
    ring_reset_pulse(RING_RESET_MIN);
  endtask

  // Reset sweeps over an access of the given undisturbed length cut it in
  // every ring cycle from ACK_WINDOW before its end, where the acknowledge
  // crosses back, and every CUT_STEP cycles before that
  function automatic int ack_window_start(int length);
    return (length > ACK_WINDOW) ? length - ACK_WINDOW : 0;
  endfunction

  function automatic int next_cut(int offset, int length);
    if (offset + CUT_STEP <= ack_window_start(length)) begin
      return offset + CUT_STEP;
    end
    return offset + 1;
  endfunction

  // A ring-side transfer cut by a ring reset still answers within the bound
  task automatic check_cut_waits(string what);
    if (xr[0].waits < RING_WAIT_MIN || xr[0].waits > ring_wait_max()) begin
      fail($sformatf("%s: %0d cycles of HREADYOUT low, expected %0d to %0d", what, xr[0].waits, RING_WAIT_MIN,
                     ring_wait_max()));
    end
  endtask

  // A read cut by a ring reset answers ERROR, or OKAY with the data
  task automatic check_cut_read(string what, bit [31:0] expected, ref int answered);
    check_cut_waits(what);
    if (!xr[0].err) begin
      answered++;
      if (xr[0].rdata !== expected) begin
        fail($sformatf("%s: OKAY with %08h after %0d wait cycles, expected %08h or ERROR", what, xr[0].rdata,
                       xr[0].waits, expected));
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Decode sweep
  // ----------------------------------------------------------------------------
  // Only the halves that differ from the known word are written
  task automatic queue_changed(int hop, int dir, int word, bit [63:0] value);
    int first;
    int half;
    first = $urandom_range(1);
    for (int index = 0; index < 2; index++) begin
      half = first ^ index;
      if (!model.half_known(hop, dir, word, half) ||
          model.read_half(hop, dir, word, half) !== (half ? value[63:32] : value[31:0])) begin
        queue_half(hop, dir, word, half, half ? value[63:32] : value[31:0]);
      end
    end
  endtask

  // A swept word takes every code in every field over CODES slots, with every
  // source valid and every output dropped at the hop or downstream, as far as
  // the roles of its neighbours allow
  task automatic decode_sweep(sweep_roles_t roles);
    longint t0;
    set_step(CODES - 1, 1'b0);
    for (int slot = 0; slot < CODES; slot++) begin
      for (int hop = 0; hop < HOPS; hop++) begin
        for (int dir = 0; dir < 2; dir++) begin
          if (roles[hop][dir] != ROLE_KEEP) begin
            queue_changed(hop, dir, slot, role_word(roles[hop][dir], dir, slot));
          end
        end
      end
      send_queued();
    end
    if (!model.slots_known(CODES - 1)) begin
      fail("decode sweep on schedule words the bench does not know");
    end
    inject_mode = 1;
    arm(1'b0);
    ring_wait($urandom_range(30, 3));
    pulse_step_sync(t0);
    ring_wait_until(t0 + SYNC_TO_INJECT + 3 * CODES);
    check_status(STATE_RUN, 1, "decode sweep");
    stop_and_wait();
  endtask

  task automatic sweep_middle_hops(int hops [$]);
    sweep_roles_t roles;
    keep_all(roles);
    foreach (hops[index]) begin
      sweep_middle(roles, hops[index]);
    end
    decode_sweep(roles);
  endtask

  // Both end hops, with one hop in the middle swept alongside
  task automatic sweep_end_hops(bit second, int middle);
    sweep_roles_t roles;
    keep_all(roles);
    sweep_ends(roles, second);
    sweep_middle(roles, middle);
    decode_sweep(roles);
  endtask

  // ----------------------------------------------------------------------------
  // r1_slot_reference
  // ----------------------------------------------------------------------------
  task automatic run_r1_slot_reference();
    localparam int STEP_LAST = 19;
    int        lane_a;
    int        lane_c;
    int        lane_f;
    int        inject_b;
    int        inject_e;
    int        drop_a;
    int        drop_b;
    bit [63:0] word;
    bit [63:0] sent_a [4];
    bit [63:0] sent_b [4];
    longint    t0;
    longint    offset;
    int        step;
    int        delays [2];

    start_up();
    inject_mode = 1;
    bist_by_ahb();
    set_step(STEP_LAST, 1'b0);

    lane_a   = 3 % LANES;
    lane_c   = 5 % LANES;
    lane_f   = 2 % LANES;
    inject_b = 1;
    inject_e = LANES - 1;
    drop_a   = LANES - 1;
    drop_b   = 0;

    // eastbound: inject at hop 2 in slot 5, pass at hops 3 and 4, drop at hop 5 in slot 11
    word = with_field(idle_word(EAST), out_lsb(lane_a), LANES + inject_b);
    write_word(2, EAST, 5, word);
    word = with_field(idle_word(EAST), out_lsb(lane_a), lane_a);
    write_word(3, EAST, 7, word);
    write_word(4, EAST, 9, word);
    word = with_field(idle_word(WEST), drop_lsb(drop_a), LANES + lane_a);
    write_word(5, WEST, 11, word);

    // through the east turnaround: inject at hop 6 in slot 3, back at hop 6 in slot 11
    word = with_field(idle_word(EAST), out_lsb(lane_c), LANES + inject_e);
    write_word(6, EAST, 3, word);
    word = with_field(idle_word(EAST), out_lsb(lane_c), lane_c);
    write_word(7, EAST, 5, word);
    word = with_field(idle_word(WEST), out_lsb(lane_f), lane_c);
    write_word(7, WEST, 9, word);
    word = with_field(idle_word(EAST), drop_lsb(drop_b), LANES + lane_f);
    write_word(6, EAST, 11, word);

    // a pulse before ARM starts nothing
    pulse_step_sync(t0);
    ring_wait(60);
    check_status(STATE_IDLE, 0, "step_sync while not armed");

    delays[0] = 37;
    delays[1] = 411;
    for (int trial = 0; trial < 2; trial++) begin
      arm(1'b0);
      check_status(STATE_RUN, 0, "armed");
      fab_wait(2);
      ring_wait(delays[trial]);
      pulse_step_sync(t0);

      // slot s is injected in the cycle ending at t0 + 13 + s and dropped from t0 + 14 + s
      while (ring_cycle < t0 + 14 + 11 + 3 * (STEP_LAST + 1)) begin
        @(ring_ticked);
        offset = ring_cycle - t0;
        for (step = 0; step < 4; step++) begin
          if (offset == 12 + 5 + step * (STEP_LAST + 1)) begin
            sent_a[step] = inject_data[2][64*inject_b +: 64];
          end
          if (offset == 12 + 3 + step * (STEP_LAST + 1)) begin
            sent_b[step] = inject_data[6][64*inject_e +: 64];
          end
        end
        for (step = 0; step < 3; step++) begin
          if (offset == 14 + 11 + step * (STEP_LAST + 1)) begin
            if (drop_valid[5][drop_a] !== 1'b1 || drop_data[5][64*drop_a +: 64] !== sent_a[step]) begin
              fail($sformatf("arming delay %0d step %0d: cluster5 drop lane %0d at t0+%0d: valid %0b data %016h, expected the slot 5 inject %016h of cluster2",
                             delays[trial], step, drop_a, offset, drop_valid[5][drop_a], drop_data[5][64*drop_a +: 64], sent_a[step]));
            end
            if (drop_valid[6][drop_b] !== 1'b1 || drop_data[6][64*drop_b +: 64] !== sent_b[step]) begin
              fail($sformatf("arming delay %0d step %0d: cluster6 drop lane %0d at t0+%0d: valid %0b data %016h, expected the slot 3 inject %016h of cluster6",
                             delays[trial], step, drop_b, offset, drop_valid[6][drop_b], drop_data[6][64*drop_b +: 64], sent_b[step]));
            end
          end
          if (offset == 13 + 11 + step * (STEP_LAST + 1) || offset == 15 + 11 + step * (STEP_LAST + 1)) begin
            if (drop_valid[5][drop_a] !== 1'b0 || drop_valid[6][drop_b] !== 1'b0) begin
              fail($sformatf("arming delay %0d: drop valid one cycle off slot 11 at t0+%0d", delays[trial], offset));
            end
          end
        end
        if (offset == 14 + 2 * (STEP_LAST + 1) + 7) begin
          // ignored while running
          sync_request = 1'b1;
        end
      end
      check_status(STATE_RUN, 1, "running");
      stop_and_wait();
    end

    // every select code of the words at the ends that face away from the turnarounds, and at hop 3
    sweep_end_hops(1'b0, 3);
  endtask

  // ----------------------------------------------------------------------------
  // Power virus
  // ----------------------------------------------------------------------------
  // Loads a virus schedule, runs it with every inject lane valid and counts
  // the frames that leave the hops over a window after the fill
  task automatic run_virus(nxr_virus_schedule virus, int window, bit all_seen);
    longint t0;
    longint window_start;
    longint full;

    set_step(virus.slots - 1, 1'b0);
    for (int slot = 0; slot < virus.slots; slot++) begin
      for (int hop = 0; hop < HOPS; hop++) begin
        for (int dir = 0; dir < 2; dir++) begin
          write_word(hop, dir, slot, virus.words[hop][dir][slot]);
        end
      end
    end
    inject_mode          = 1;
    model.track          = 1'b1;
    model.window_departs = 0;
    model.witnessed      = 0;
    model.window_cycles  = 0;
    arm(1'b0);
    ring_wait($urandom_range(40, 3));
    pulse_step_sync(t0);

    window_start = t0 + SYNC_TO_INJECT + virus.fill_cycles + 8;
    ring_wait_until(window_start);
    model.window = 1'b1;
    ring_wait(window);
    model.window = 1'b0;
    ring_wait(virus.fill_cycles + 2 * LOOP_CYCLES);
    model.track = 1'b0;

    full = longint'(2 * HOPS * LANES) * model.window_cycles;
    if (model.window_departs != full) begin
      fail($sformatf("steady window: %0d frames left the hops in %0d cycles, a full ring gives %0d",
                     model.window_departs, model.window_cycles, full));
    end
    if (all_seen && model.witnessed != model.window_departs) begin
      fail($sformatf("steady window: %0d of %0d frame departures seen again in a drop", model.witnessed,
                     model.window_departs));
    end
    $display("virus over %0d cycles: %0d frame departures, %0d of them seen again in a later drop, fill %0d cycles",
             model.window_cycles, model.window_departs, model.witnessed, virus.fill_cycles);
    check_status(STATE_RUN, 1, "virus running");
    inject_mode = 0;
    stop_and_wait();
  endtask

  // ----------------------------------------------------------------------------
  // workload
  // ----------------------------------------------------------------------------
  // The figure counts the frames that the model sends out of the hops over
  // the window. Every drop of the run is checked against the same model, and
  // in this schedule every frame that a hop passes has been delivered there
  // as a copy.
  task automatic run_workload();
    localparam int SLOTS  = 4;
    localparam int WINDOW = 1024;
    nxr_virus_schedule virus;
    real               figure;

    start_up();
    virus = new();
    virus.fixed(SLOTS);
    if (LANES == 8 && (virus.words[0][EAST][0] !== 64'h0188_2018_8205_A928 ||
                       virus.words[0][WEST][0] !== 64'h0188_2018_8207_B9AC)) begin
      fail($sformatf("virus words %016h %016h differ from the specification", virus.words[0][EAST][0],
                     virus.words[0][WEST][0]));
    end
    run_virus(virus, WINDOW, 1'b0);
    figure = 64.0 * real'(model.window_departs) / (2.0 * HOPS * real'(model.window_cycles));
    if (errors == 0 && model.window_departs * 64 == longint'(2 * HOPS * 64 * LANES) * model.window_cycles) begin
      $display("FIGURE hop_bits_per_cycle %0d", 64 * LANES);
    end else begin
      $display("FIGURE hop_bits_per_cycle %0.2f", (errors == 0) ? figure : 0.0);
    end
  endtask

  // ----------------------------------------------------------------------------
  // ring_reset_mid_traffic
  // ----------------------------------------------------------------------------
  task automatic run_ring_reset_mid_traffic();
    int        refused;
    int        length;
    int        trials;
    int        answered;
    bit [31:0] value;
    bit [31:0] old_half;
    bit [63:0] old_word;
    bit        cut;
    int        hop;
    int        dir;
    int        word;

    start_up();
    start_traffic(1, 25);

    // minimum length in mid-traffic, with TAP and fabric working through it
    fork
      begin
        ring_reset_pulse(RING_RESET_MIN);
      end
      begin
        tap_check_idcode();
      end
      begin
        repeat (6) begin
          reg_read(REG_ID, FABRIC, ID_VALUE, 32'hFFFF_FFFF, value);
        end
      end
    join
    probe_until_ready(0, EAST, 0, refused);
    after_ring_reset("after a ring reset in traffic");
    check_known_words(16);

    // a long reset: ready falls in time, stays low through it, and window reads are refused
    restart_traffic(1);
    fork
      ring_reset_pulse(300);
      begin
        real fall;
        bit  ready;
        #(0.5);
        fall = $realtime;
        do begin
          read_ready(ready);
        end while (ready && $realtime - fall < 20.0 * fab_period);
        if ($realtime - fall > real'(READY_FALL_MAX) * ring_period + 6.0 * fab_period) begin
          fail($sformatf("FSTATUS.RING_READY read 0 only %0.1f ns after ring_rst_n fell", $realtime - fall));
        end
        while (!ring_rst_n) begin
          read_ready(ready);
          if (ready && !ring_rst_n) begin
            fail("FSTATUS.RING_READY reads 1 while ring_rst_n is low");
          end
        end
        probe_until_ready(1, WEST, 2, refused);
      end
    join
    if (refused == 0) begin
      fail("no window read was seen refused during a ring reset of 300 cycles");
    end
    after_ring_reset("after a long ring reset");

    // reset across a window write, in every ring cycle near its acknowledge
    measure_write(2, EAST, 40, length);
    trials = length + 6;
    for (int offset = 0; offset < trials; offset = next_cut(offset, length)) begin
      hop  = offset % HOPS;
      dir  = (offset / HOPS) % 2;
      word = 1 + offset % 3;
      learn_word(hop, dir, word);
      old_word = model.sched[hop][dir][word];
      old_half = $urandom();
      fork
        begin
          xf[0] = xfer(1'b1, window_address(hop, dir, word, offset % 2), old_half, 3'd2);
          ahb_run(1);
        end
        begin
          fab_wait(1);
          ring_wait(offset);
          ring_reset_pulse(RING_RESET_MIN);
        end
      join
      cut = xr[0].err;
      probe_until_ready(hop, dir, 0, refused);
      settle_cut_write(hop, dir, word, offset % 2, old_half, old_word, cut);
      if (offset % 8 == 0) begin
        after_ring_reset($sformatf("after a ring reset %0d cycles into a window write", offset));
        read_word(hop, dir, 0);
      end
    end
    $display("window writes of %0d ring cycles cut by a ring reset at 0 to %0d ring cycles, every cycle from %0d",
             length, trials - 1, ack_window_start(length));
    after_ring_reset("after resets in window writes");

    // reset in each cycle of a STATUS read; the read answers or is refused, never hangs
    for (int offset = 0; offset < trials; offset += 5) begin
      fork
        begin
          xf[0] = xfer(1'b0, REG_STATUS, $urandom(), 3'd2);
          ahb_run(1);
        end
        begin
          fab_wait(1);
          ring_wait(offset);
          ring_reset_pulse(RING_RESET_MIN);
        end
      join
      if (!xr[0].err && xr[0].rdata[31:2] !== 30'h0) begin
        fail($sformatf("STATUS read across a ring reset: %08h", xr[0].rdata));
      end
      probe_until_ready(0, WEST, 33, refused);
    end
    after_ring_reset("after resets in STATUS reads");

    // reset in each ring cycle of a window read in IDLE
    write_word(7, EAST, 178, {32'h1FD2_9697, $urandom()});
    window_read(7, EAST, 178, 1);
    length   = int'(xr[0].end_ring - xr[0].start_ring);
    answered = 0;
    for (int offset = 0; offset <= length + 2; offset = next_cut(offset, length)) begin
      fork
        begin
          xf[0] = xfer(1'b0, window_address(7, EAST, 178, 1), $urandom(), 3'd2);
          ahb_run(1);
        end
        cut_after_address(offset);
      join
      check_cut_read($sformatf("window read cut %0d ring cycles after its address phase", offset), 32'h1FD2_9697,
                     answered);
      wait_ready("after a ring reset in a window read");
      if (offset % 4 == 0) begin
        window_read(7, EAST, 178, 1);
      end
    end
    $display("window reads of %0d ring cycles cut by a ring reset at 0 to %0d ring cycles, every cycle from %0d: %0d answered OKAY",
             length, length + 2, ack_window_start(length), answered);
    if (answered == 0 || answered > length + 2) begin
      fail("the window read sweep does not reach from a cut access to an answered one");
    end
    after_ring_reset("after resets in window reads");
    read_word(7, EAST, 178);

    // the same for STEP, rewritten before each read since the ring reset sets it to 255
    reg_read(REG_STEP, RING, 32'(STEP_RESET), 32'hFFFF_FFFF, value);
    length   = int'(xr[0].end_ring - xr[0].start_ring);
    answered = 0;
    for (int offset = 0; offset <= length + 2; offset = next_cut(offset, length)) begin
      step_last_reg = 1 + (37 * offset) % 253;
      reg_write(REG_STEP, {24'($urandom()), 8'(step_last_reg)}, RING, 1'b0);
      fork
        begin
          xf[0] = xfer(1'b0, REG_STEP, $urandom(), 3'd2);
          ahb_run(1);
        end
        cut_after_address(offset);
      join
      check_cut_read($sformatf("STEP read cut %0d ring cycles after its address phase", offset), 32'(step_last_reg),
                     answered);
      step_last_reg = STEP_RESET;
      wait_ready("after a ring reset in a STEP read");
      if (offset % 8 == 0) begin
        after_ring_reset($sformatf("after a ring reset %0d cycles into a STEP read", offset));
      end
    end
    $display("STEP reads of %0d ring cycles cut by a ring reset at 0 to %0d ring cycles, every cycle from %0d: %0d answered OKAY",
             length, length + 2, ack_window_start(length), answered);
    if (answered == 0 || answered > length + 2) begin
      fail("the STEP read sweep does not reach from a cut access to an answered one");
    end
    after_ring_reset("after resets in STEP reads");
    restart_traffic(1);
    stop_and_wait();
  endtask

  // ----------------------------------------------------------------------------
  // fab_reset_first_access
  // ----------------------------------------------------------------------------
  // fab_rst_n low for the minimum, with junk transfers on the bus that must not be taken
  task automatic fab_reset_pulse(bit [31:0] junk_address, bit [31:0] junk_data);
    fab_align();
    fab_rst_n = 1'b0;
    for (int cycle = 0; cycle < FAB_RESET_MIN; cycle++) begin
      @(posedge fab_clk);
      #(DRIVE);
      ahb_hsel       = 1'b1;
      ahb_htrans     = HTRANS_NONSEQ;
      ahb_haddr      = junk_address;
      ahb_hwrite     = 1'b1;
      ahb_hsize      = 3'd2;
      ahb_hwdata     = junk_data;
      dut_data_phase = 1'b0;
      foreign_busy   = 1'b0;
    end
    fab_rst_n   = 1'b1;
    wait_factor = 2;
    drive_idle();
  endtask

  task automatic run_fab_reset_first_access();
    bit [31:0] value;
    bit [31:0] old_half;
    bit [31:0] new_half;
    int        length;
    int        word;

    start_up();
    start_traffic(0, 20);

    // ring keeps running: resets in ring-side reads, STOP written during reset
    for (int offset = 0; offset < 12; offset += 1 + offset / 4) begin
      fork
        begin
          xf[0] = xfer(1'b0, (offset % 2) ? REG_STATUS : REG_STEP, $urandom(), 3'd2);
          ahb_run(1);
        end
        begin
          fab_wait(1 + offset);
          fab_reset_pulse(REG_CTRL, CTRL_STOP);
        end
      join
      case (offset % 3)
        0: reg_read(REG_ID, FABRIC, ID_VALUE, 32'hFFFF_FFFF, value);
        1: reg_read(REG_STEP, RING, 32'(step_last_reg), 32'hFFFF_FFFF, value);
        default: check_status(STATE_RUN, 1, "first access after fab reset");
      endcase
    end
    check_status(STATE_RUN, 1, "after fab resets");
    stop_and_wait();

    // resets in each cycle of a window write, then a read of it in the first cycle
    measure_write(1, WEST, 7, length);
    for (int offset = 0; offset < length / 2 + 4; offset++) begin
      word     = 100 + offset;
      write_word(offset % HOPS, offset % 2, word, {$urandom(), $urandom()});
      old_half = model.read_half(offset % HOPS, offset % 2, word, 1);
      new_half = $urandom();
      fork
        begin
          xf[0] = xfer(1'b1, window_address(offset % HOPS, offset % 2, word, 1), new_half, 3'd2);
          ahb_run(1);
        end
        begin
          fab_wait(1 + offset);
          fab_reset_pulse(window_address(offset % HOPS, offset % 2, word, 0), $urandom());
        end
      join
      if (xr[0].done) begin
        if (xr[0].err) begin
          fail("window write in IDLE answered ERROR");
        end
        model.write_half(offset % HOPS, offset % 2, word, 1, new_half);
        old_half = new_half;
      end
      xf[0] = xfer(1'b0, window_address(offset % HOPS, offset % 2, word, 1), $urandom(), 3'd2);
      ahb_run(1);
      check_answer("first window read after fab reset", RING, 1'b0, 0);
      if (xr[0].err) begin
        fail("first window read after fab reset answered ERROR");
      end else if (xr[0].rdata !== old_half && xr[0].rdata !== new_half) begin
        fail($sformatf("window write cut by fab reset: half reads %08h, expected %08h or %08h",
                       xr[0].rdata, old_half, new_half));
      end
      model.write_half(offset % HOPS, offset % 2, word, 1, xr[0].rdata);
      window_read(offset % HOPS, offset % 2, word, 0);
    end

    // a write in the first cycle after reset is taken
    fab_reset_pulse(REG_CTRL, CTRL_ARM);
    window_write(3, EAST, 9, 0, 32'hA5C3_0F96);
    read_word(3, EAST, 9);
    check_status(STATE_IDLE, 0, "after junk ARM in fab reset");
    fab_reset_pulse(REG_STEP, 32'h0000_0011);
    restart_traffic(0);
    fab_reset_pulse(REG_CTRL, CTRL_STOP);
    check_status(STATE_RUN, 1, "running through fab reset");
    stop_and_wait();
  endtask

  // ----------------------------------------------------------------------------
  // tap_reset_first_shift
  // ----------------------------------------------------------------------------
  // trst released 5.6 ns before a rising TCK edge, which is the first edge
  // of the instruction shift queued behind it
  task automatic tap_reset_then_ir(bit [3:0] ir);
    @(negedge tap_tck);
    #(3.3);
    tap_trst_n = 1'b0;
    tap_tms_queue.delete();
    tap_tdi_queue.delete();
    #(TAP_RESET_MIN_NS - 3.3 - 0.6);
    @(posedge tap_tck);
    #(0.05);
    tap_push(0, 0);
    tap_queue_ir(ir);
    #(tck_period / 2.0 - 0.65);
    tap_trst_n = 1'b1;
    tap_flush();
    if (tap.shifted_out[3:0] !== 4'b0001) begin
      fail($sformatf("IR shift right after trst: captured %04b, expected 0001", tap.shifted_out[3:0]));
    end
  endtask

  task automatic run_tap_reset_first_shift();
    bit [31:0] value;
    bit [20:0] seen;

    start_up();
    start_traffic(0, 25);

    // IDCODE after trst, with no IR scan
    tap_dr(32, $urandom());
    if (tap.shifted_out !== IDCODE) begin
      fail($sformatf("IDCODE after trst: %08h", tap.shifted_out));
    end

    fork
      begin
        tap_reset_then_ir(IR_BYPASS);
        tap_dr(24, $urandom());
        tap_reset_then_ir(IR_IDCODE);
        tap_dr(32, $urandom());
        if (tap.shifted_out !== IDCODE) begin
          fail($sformatf("IDCODE after trst and IR scan: %08h", tap.shifted_out));
        end
      end
      begin
        repeat (10) begin
          reg_read(REG_ID, FABRIC, ID_VALUE, 32'hFFFF_FFFF, value);
          check_status(STATE_RUN, 1, "running through trst");
        end
      end
    join

    // trst in the middle of a DR shift and in the middle of an IR shift
    for (int cut = 0; cut < 2; cut++) begin
      tap_ir(IR_BYPASS);
      if (cut == 0) begin
        tap_queue_dr(30, $urandom());
      end else begin
        tap_queue_ir(4'b0110);
      end
      repeat (cut == 0 ? 12 : 6) begin
        @(posedge tap_tck);
      end
      #(3.3);
      tap_trst_n = 1'b0;
      tap_tms_queue.delete();
      tap_tdi_queue.delete();
      #(TAP_RESET_MIN_NS);
      tap_trst_n = 1'b1;
      repeat (2) begin
        @(posedge tap_tck);
      end
      tap_dr(32, $urandom());
      if (tap.shifted_out !== IDCODE) begin
        fail($sformatf("IDCODE after trst cut a shift: %08h", tap.shifted_out));
      end
    end

    // instructions other than IDCODE and BIST select BYPASS
    for (int code = 0; code < 16; code++) begin
      if (4'(code) != IR_BIST) begin
        tap_ir(4'(code));
        tap_dr(4, $urandom());
      end
    end

    // trst clears REQUEST and REFUSED of a request refused while running
    tap_ir(IR_BIST);
    tap_bist(1'b1, bist_capture(1'b1, 1'b0, 1'b0, 1'b0, 16'h0), 21'h1F, seen);
    ring_wait(40);
    tap_reset_then_ir(IR_BIST);
    tap_bist(1'b0, bist_capture(1'b1, 1'b0, 1'b0, 1'b0, 16'h0), 21'h1FFFFF, seen);
    check_status(STATE_RUN, 1, "TAP request while running");
    tap_bist(1'b0, bist_capture(1'b1, 1'b0, 1'b0, 1'b0, 16'h0), 21'h03, seen);
    stop_and_wait();
  endtask

  // ----------------------------------------------------------------------------
  // owner_conflicts
  // ----------------------------------------------------------------------------
  // Every AHB request that the owner table refuses in the current state
  task automatic refused_in(int state, int running, string what);
    bit [31:0] value;
    bit        done_save;
    reg_write(window_address(4, WEST, 17, 1), $urandom(), RING, 1'b1);
    expect_error(1'b0, window_address(5, EAST, 18, 0), 3'd2, RING);
    reg_write(REG_CTRL, CTRL_ARM, RING, 1'b1);
    reg_write(REG_CTRL, CTRL_BIST, RING, 1'b1);
    if (state == STATE_BIST) begin
      reg_write(REG_CTRL, CTRL_STOP, RING, 1'b1);
    end
    reg_write(REG_STEP, 32'h0000_0042, RING, 1'b1);
    reg_read(REG_STEP, RING, 32'(step_last_reg), 32'hFFFF_FFFF, value);
    reg_read(REG_ID, FABRIC, ID_VALUE, 32'hFFFF_FFFF, value);
    reg_read(REG_FSTATUS, FABRIC, 32'h1, 32'hFFFF_FFFF, value);
    xf[0] = xfer(1'b0, REG_STATUS, 0, 3'd2);
    ahb_run(1);
    check_answer({"STATUS in ", what}, RING, 1'b0, 0);
    if (status_state(xr[0].rdata) != state || (running >= 0 && xr[0].rdata[2] != 1'(running))) begin
      fail($sformatf("STATUS in %s: %08h", what, xr[0].rdata));
    end
    xf[0] = xfer(1'b0, REG_BIST_FAIL, 0, 3'd2);
    ahb_run(1);
    check_answer({"BIST_FAIL in ", what}, RING, 1'b0, 0);
  endtask

  // TAP request 0 -> 1 in a state that refuses it; REFUSED is set, then
  // cleared by a 0. The first capture is 6 TCK cycles after the Update-DR,
  // the earliest at which the refusal must show.
  task automatic tap_refused(string what);
    bit [20:0] seen;
    tap_bist(1'b1, 21'h0, 21'h0, seen);
    @(posedge tap_tck);
    tap_bist(1'b1, {16'h0, 1'b1, 4'b0011}, 21'h13, seen);
    tap_bist(1'b0, {16'h0, 1'b1, 4'b0011}, 21'h13, seen);
    tap_bist(1'b0, {16'h0, 1'b0, 4'b0010}, 21'h13, seen);
  endtask

  task automatic run_owner_conflicts();
    bit [31:0] value;
    bit [20:0] seen;
    longint    t0;
    int        length;
    int        outcome_refused;
    int        outcome_started;
    int        ahb_won;
    int        tap_won;
    real       delay;
    longint    started;

    start_up();
    tap_ir(IR_BIST);

    // IDLE
    write_word(4, WEST, 17, {$urandom(), $urandom()});
    read_word(4, WEST, 17);
    reg_write(REG_CTRL, CTRL_STOP, RING, 1'b0);
    check_status(STATE_IDLE, 0, "STOP in IDLE");
    reg_write(REG_CTRL, 32'h0, RING, 1'b1);
    reg_write(REG_CTRL, 32'h3, RING, 1'b1);
    reg_write(REG_CTRL, 32'h5, RING, 1'b1);
    reg_write(REG_CTRL, 32'h6, RING, 1'b1);
    reg_write(REG_CTRL, 32'h7, RING, 1'b1);
    expect_error(1'b0, REG_CTRL, 3'd2, RING);
    check_status(STATE_IDLE, 0, "after refused CTRL values");
    set_step(2, 1'b0);

    // BIST from AHB: everything but reads is refused, the TAP request too
    xf[0] = xfer(1'b1, REG_CTRL, CTRL_BIST, 3'd2);
    ahb_run(1);
    check_answer("CTRL BIST", RING, 1'b0, 0);
    started = xr[0].start_ring;
    refused_in(STATE_BIST, 0, "BIST");
    tap_refused("BIST");
    bist_finish(started, xr[0].end_ring, "BIST from AHB with requests");

    // RUN, armed and waiting
    write_word(0, EAST, 0, random_word(EAST, 30));
    load_random(0, 30);
    arm(1'b0);
    refused_in(STATE_RUN, 0, "RUN waiting");
    tap_refused("RUN waiting");
    reg_write(REG_CTRL, CTRL_STOP, RING, 1'b0);
    model.disarm();
    check_status(STATE_IDLE, 0, "STOP while waiting");
    read_word(4, WEST, 17);
    pulse_step_sync(t0);
    ring_wait(40);
    check_status(STATE_IDLE, 0, "step_sync after STOP while waiting");

    // RUN, running
    arm(1'b0);
    ring_wait(10);
    pulse_step_sync(t0);
    ring_wait(30);
    refused_in(STATE_RUN, 1, "RUN running");
    tap_refused("RUN running");
    stop_running();
    reg_write(REG_CTRL, CTRL_STOP, RING, 1'b0);
    ring_wait_until(model.slot0_cycle + (stop_hi + 1) * (step_last_reg + 1) + 4);
    wait_idle(IDLE_AFTER_STOP + 400, "after STOP twice");

    // LOAD: a TAP request raised inside a window write is refused; the
    // window write takes the sequencer at a ring edge the bench cannot see,
    // so the request is swept across the write and every outcome is checked
    measure_write(6, EAST, 60, length);
    outcome_refused = 0;
    outcome_started = 0;
    for (int trial = 0; trial < 3; trial++) begin
      bit [31:0] half;
      half = $urandom();
      tap_queue_dr_hold(32'h1);
      tap.bist_expect       = 21'h0;
      tap.bist_expect_known = 21'h0;
      // the TAP sits in Shift-DR with one bit to go
      while (tap_tms_queue.size() > 0) begin
        @(posedge tap_tck);
      end
      delay = ring_period * real'(length) * real'(trial) / 4.0 - 8.0;
      fork
        begin
          xf[0] = xfer(1'b1, window_address(6, EAST, 61 + trial, 0), half, 3'd2);
          ahb_run(1);
        end
        begin
          if (delay > 0.0) begin
            #(delay);
          end
          tap_push(1'b1, 1'b0);
          tap_push(1'b1, 1'b0);
          tap_push(1'b0, 1'b0);
        end
      join
      tap_flush();
      repeat (12) begin
        @(posedge tap_tck);
      end
      read_status(value);
      tap_bist(1'b1, 21'h0, 21'h0, seen);
      if (seen[4]) begin
        // refused while loading: the write was done, no BIST
        outcome_refused++;
        if (xr[0].err || status_state(value) != STATE_IDLE) begin
          fail($sformatf("TAP request refused but the window write %s and state is %0d", xr[0].err ? "failed" : "was done",
                         status_state(value)));
        end
        model.write_half(6, EAST, 61 + trial, 0, half);
        read_word(6, EAST, 61 + trial);
      end else begin
        // started a BIST before or after the write
        outcome_started++;
        if (status_state(value) != STATE_BIST && status_state(value) != STATE_IDLE) begin
          fail($sformatf("TAP request taken but state is %0d", status_state(value)));
        end
        bist_finish(ring_cycle - BIST_MIN_CYCLES, ring_cycle, "BIST from TAP beside a window write");
      end
      tap_bist(1'b0, 21'h0, 21'h0, seen);
      tap_bist(1'b0, 21'h0, 21'h10, seen);
    end
    $display("owner_conflicts: TAP request inside a window write refused %0d times, taken %0d times",
             outcome_refused, outcome_started);
    if (outcome_refused == 0) begin
      fail("no TAP request landed inside a window write");
    end

    // AHB and TAP BIST starts close together: exactly one wins
    ahb_won = 0;
    tap_won = 0;
    for (int trial = 0; trial < 2; trial++) begin
      tap_queue_dr_hold(32'h1);
      tap.bist_expect       = 21'h0;
      tap.bist_expect_known = 21'h0;
      while (tap_tms_queue.size() > 0) begin
        @(posedge tap_tck);
      end
      fork
        begin
          #(12.0 + 9.3 * real'(trial));
          xf[0] = xfer(1'b1, REG_CTRL, CTRL_BIST, 3'd2);
          ahb_run(1);
        end
        begin
          tap_push(1'b1, 1'b0);
          tap_push(1'b1, 1'b0);
          tap_push(1'b0, 1'b0);
        end
      join
      started = xr[0].start_ring;
      tap_flush();
      repeat (12) begin
        @(posedge tap_tck);
      end
      tap_bist(1'b1, 21'h0, 21'h0, seen);
      if (!xr[0].err && seen[4]) begin
        ahb_won++;
      end else if (xr[0].err && !seen[4]) begin
        tap_won++;
      end else begin
        fail($sformatf("BIST starts together: AHB %s, TAP %s", xr[0].err ? "ERROR" : "OKAY",
                       seen[4] ? "refused" : "taken"));
      end
      bist_finish(started - 40, ring_cycle, "BIST of AHB and TAP together");
      tap_bist(1'b0, 21'h0, 21'h0, seen);
      tap_bist(1'b0, {16'h0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0}, 21'h1F, seen);
    end
    $display("owner_conflicts: BIST starts together, AHB won %0d, TAP won %0d", ahb_won, tap_won);

    // every select code of the words at the ends that face the turnarounds, and at hop 4
    sweep_end_hops(1'b1, 4);
  endtask

  // ----------------------------------------------------------------------------
  // tap_bist_survives_reset
  // ----------------------------------------------------------------------------
  // DONE, PASS and FAIL of the BIST register
  localparam bit [20:0] COPY_FIELDS = 21'h1F_FFEC;

  // Ring resets behind a refused TAP request, in ring cycles after the edge
  // that enters Update-DR. REQUEST changes at the falling edge 5 ns later,
  // the ring refuses it within the 3 ring cycles of its synchronizer, and
  // the ring's registers are reset at the third ring edge after ring_rst_n
  // falls. A reset from REFUSAL_SURE on (6.6 ns) therefore comes after the
  // refusal, and an earlier one may find the request not yet seen. The
  // sweep steps by one cycle where the request reaches the ring.
  localparam int        REFUSAL_CUT_MAX   = 88;
  localparam int        REFUSAL_CUT_STEP  = 4;
  localparam int        REFUSAL_SURE      = 7;
  localparam int        REFUSAL_FINE_FROM = 4;
  localparam int        REFUSAL_FINE_TO   = 12;

  // Ring resets across the end of a BIST, in ring cycles. The BIST ends
  // before the ring takes the first window read that is answered, which is
  // at most 6 cycles after its address phase, and the start's crossing moves
  // by up to 4 cycles from one BIST to the next.
  localparam int        END_MARGIN        = 10;
  localparam int        END_STEP          = 20;

  // Run-Test/Idle cycles after a TCK restart before Select-DR. The capture
  // takes effect at the edge that leaves Capture-DR, three edges later.
  localparam int        RESTART_IDLE       = 6;
  localparam int        RESTART_IDLE_TIGHT = 2;

  // TAP copy cleared in Test-Logic-Reset, then the BIST register selected
  task automatic tap_clear_copy();
    repeat (5) begin
      tap_push(1, 0);
    end
    tap_push(0, 0);
    tap_flush();
    tap_ir(IR_BIST);
  endtask

  // BIST ends from AHB while TCK is stopped in Run-Test/Idle, then captures
  // after the restart
  task automatic bist_ends_under_stopped_tck(bit level, int ends, int idle);
    bit [20:0] seen;
    bit [20:0] copy;
    bit [20:0] result;
    bit [20:0] later;
    longint    restart_count;
    int        edges;
    string     what;

    what   = $sformatf("TCK stopped at %0b over %0d BIST %s, capture at rising edge %0d after the restart", level, ends,
                       (ends == 1) ? string'("end") : string'("ends"), idle + 3);
    result = bist_capture(1'b0, 1'b1, 1'b1, 1'b0, 16'h0);

    // cleared copy
    tap_clear_copy();
    tap_bist(1'b0, bist_capture(1'b1, 1'b0, 1'b0, 1'b0, 16'h0), 21'h13, seen);
    copy = seen & COPY_FIELDS;
    if (copy !== 21'h0) begin
      fail($sformatf("%s: capture before the stop DONE %0b PASS %0b FAIL %04h, expected all 0 after Test-Logic-Reset", what,
                     copy[2], copy[3], copy[20:5]));
    end

    // BIST ends with TCK stopped
    tck_stop(level);
    repeat (ends) begin
      bist_by_ahb();
    end

    // With TCK stopped at 0 the first rising edge takes the TMS already
    // driven, so one idle bit fewer is queued.
    repeat (level ? idle : idle - 1) begin
      tap_push(0, 0);
    end
    restart_count = tck_count;
    tck_restart();
    fork
      tap_bist(1'b0, bist_capture(1'b1, 1'b0, 1'b0, 1'b0, 16'h0), 21'h13, seen);
      begin
        do begin
          @(posedge tap_tck);
          #(0.01);
        end while (tap.state != SHIFT_DR);
        edges = int'(tck_count - restart_count);
      end
    join
    if (edges != idle + 3) begin
      fail($sformatf("%s: the bench left Capture-DR at rising edge %0d", what, edges));
    end
    copy = seen & COPY_FIELDS;
    if (copy === 21'h0) begin
      fail($sformatf("%s: DONE 0 PASS 0 FAIL 0000, an older result than the last BIST's DONE 1 PASS 1 FAIL 0000", what));
    end else if (copy !== result) begin
      fail($sformatf("%s: DONE %0b PASS %0b FAIL %04h, not a whole result", what, copy[2], copy[3], copy[20:5]));
    end

    // a later capture
    tap_bist(1'b0, bist_capture(1'b1, 1'b0, 1'b0, 1'b0, 16'h0), 21'h13, seen);
    later = seen & COPY_FIELDS;
    if (later !== result) begin
      fail($sformatf("%s: the next capture DONE %0b PASS %0b FAIL %04h, expected DONE 1 PASS 1 FAIL 0000", what, later[2],
                     later[3], later[20:5]));
    end
    $display("%s: DONE %0b PASS %0b FAIL %04h, next capture DONE %0b PASS %0b FAIL %04h", what, copy[2], copy[3],
             copy[20:5], later[2], later[3], later[20:5]);
  endtask

  // BIST from AHB while the TAP captures the BIST register over and over.
  // With cut_at < 0 the BIST runs undisturbed and refused window reads find
  // its end, else the ring reset falls cut_at ring cycles after the address
  // phase of the start.
  task automatic bist_under_capture(longint cut_at, ref longint refused_at, ref longint taken_at,
                                    output bit loaded, output bit [20:0] last_copy);
    bit [20:0] seen;
    bit [20:0] copy;
    longint    started;
    int        captures;
    int        captures_until;

    xf[0] = xfer(1'b1, REG_CTRL, CTRL_BIST | (32'($urandom()) << 3), 3'd2);
    ahb_run(1);
    check_answer("CTRL BIST under TAP captures", RING, 1'b0, 0);
    started        = xr[0].start_ring;
    captures       = 0;
    captures_until = 1 << 30;
    loaded         = 1'b0;
    fork
      begin
        if (cut_at < 0) begin
          refused_at = -1;
          ring_wait_until(started + BIST_MIN_CYCLES - 100);
          do begin
            xf[0] = xfer(1'b0, window_address(3, WEST, 90, 0), $urandom(), 3'd2);
            ahb_run(1);
            if (xr[0].err) begin
              refused_at = xr[0].start_ring - started;
            end
          end while (xr[0].err && ring_cycle < started + BIST_MAX_CYCLES + 400);
          taken_at = xr[0].start_ring - started;
          if (xr[0].err || xr[0].rdata !== 32'h0) begin
            fail($sformatf("window read after a BIST: %s with %08h, expected OKAY with 0", xr[0].err ? "ERROR" : "OKAY",
                           xr[0].rdata));
          end
          // the capture after the one in flight starts over 5 TCK edges after the end
          captures_until = captures + 2;
          model.bist_clear();
          bist_done_exp = 1'b1;
          bist_pass_exp = 1'b1;
          check_status(STATE_IDLE, 0, "after a BIST under TAP captures");
        end else begin
          ring_wait_until(started + cut_at);
          ring_reset_pulse(RING_RESET_MIN);
          wait_ready("after a ring reset at the end of a BIST");
          captures_until = captures + 2;
          after_ring_reset($sformatf("after a ring reset %0d ring cycles after a BIST start", cut_at));
        end
      end
      begin
        // the copy is cleared while the BIST runs, long before it ends
        tap_clear_copy();
        while (captures < captures_until) begin
          tap_bist(1'b0, 21'h0, 21'h11, seen);
          captures++;
          copy = seen & COPY_FIELDS;
          if (copy !== 21'h0 && copy !== bist_capture(1'b0, 1'b1, 1'b1, 1'b0, 16'h0)) begin
            fail($sformatf("TAP capture of the BIST copy, ring reset %0d ring cycles after the start: DONE %0b PASS %0b FAIL %04h, expected all 0 or DONE 1 PASS 1 FAIL 0",
                           cut_at, seen[2], seen[3], seen[20:5]));
          end
          if (loaded && copy === 21'h0) begin
            fail($sformatf("TAP capture of the BIST copy, ring reset %0d ring cycles after the start: all 0 after a capture that showed the result",
                           cut_at));
          end
          loaded    = loaded | seen[2];
          last_copy = copy;
        end
      end
    join
  endtask

  task automatic run_tap_bist_survives_reset();
    bit [31:0] value;
    bit [20:0] seen;
    int        refused;
    bit [20:0] copy;
    bit        loaded;
    int        kept;
    int        trials;
    longint    refused_at;
    longint    taken_at;
    longint    end_bound;
    longint    copy_from;
    bit        sure;
    int        capture_at;
    int        refused_from;
    int        not_refused;

    start_up();
    tap_ir(IR_BIST);
    tap_bist(1'b1, bist_capture(1'b1, 1'b0, 1'b0, 1'b0, 16'h0), 21'h1F, seen);
    check_status(STATE_BIST, 0, "BIST from TAP");
    bist_finish(ring_cycle - 200, ring_cycle, "BIST from TAP");
    repeat (8) begin
      @(posedge tap_tck);
    end
    tap_bist(1'b1, {bist_capture(1'b1, 1'b1, 1'b1, 1'b0, 16'h0)} | 21'h1, 21'h1FFFFF, seen);

    // a request left at 1 through a ring reset starts nothing and erases nothing
    for (int word = 0; word < 6; word++) begin
      write_word(word, word % 2, 200 + word, {$urandom(), $urandom()});
    end
    ring_reset_pulse(RING_RESET_MIN);
    probe_until_ready(0, EAST, 200, refused);
    after_ring_reset("ring reset with the TAP request at 1");
    ring_wait(200);
    check_status(STATE_IDLE, 0, "request held at 1 after ring reset");
    for (int word = 0; word < 6; word++) begin
      read_word(word, word % 2, 200 + word);
    end
    tap_bist(1'b1, bist_capture(1'b1, 1'b1, 1'b1, 1'b0, 16'h0) | 21'h1, 21'h1FFFFF, seen);

    // a request raised while the ring is in reset starts nothing either
    tap_bist(1'b0, 21'h0, 21'h1, seen);
    fork
      ring_reset_pulse(400);
      begin
        ring_wait(80);
        tap_bist(1'b1, bist_capture(1'b0, 1'b1, 1'b1, 1'b0, 16'h0), COPY_FIELDS, seen);
        if (seen[1]) begin
          fail("TAP RING_READY high during a ring reset");
        end
      end
    join
    probe_until_ready(0, EAST, 201, refused);
    after_ring_reset("request raised during ring reset");
    ring_wait(200);
    check_status(STATE_IDLE, 0, "request raised during ring reset");
    for (int word = 0; word < 6; word++) begin
      read_word(word, word % 2, 200 + word);
    end

    // a later 0 -> 1 starts BIST
    tap_bist(1'b0, bist_capture(1'b1, 1'b0, 1'b0, 1'b0, 16'h0) | 21'h1, 21'h13, seen);
    tap_bist(1'b1, bist_capture(1'b1, 1'b0, 1'b0, 1'b0, 16'h0), 21'h13, seen);
    check_status(STATE_BIST, 0, "TAP request after ring reset");
    bist_finish(ring_cycle - 200, ring_cycle, "BIST from TAP after ring reset");
    repeat (8) begin
      @(posedge tap_tck);
    end
    tap_bist(1'b0, bist_capture(1'b1, 1'b1, 1'b1, 1'b0, 16'h0) | 21'h1, 21'h1FFFFF, seen);
    for (int word = 0; word < 6; word++) begin
      read_word(word, word % 2, 200 + word);
    end

    // TAP request refused while armed, then a ring reset at each delay
    // after its Update-DR. The capture between the 1 and the 0 comes 6 TCK
    // cycles after the Update-DR at the earliest, and 5 after the latest
    // fall of ring_rst_n, to which ring_reset_pulse adds up to 0.35 ns.
    tap_clear_copy();
    arm(1'b0);
    refused_from = -1;
    not_refused  = 0;
    for (int delay = 0; delay <= REFUSAL_CUT_MAX;
         delay += (delay >= REFUSAL_FINE_FROM && delay < REFUSAL_FINE_TO) ? 1 : REFUSAL_CUT_STEP) begin
      sure       = delay >= REFUSAL_SURE;
      capture_at = int'($ceil((real'(delay) * ring_period + 0.35) / tck_period)) + 5;
      if (capture_at < 6) begin
        capture_at = 6;
      end
      @(posedge tap_tck);
      fork
        begin
          tap_bist(1'b1, bist_capture(1'b1, 1'b0, 1'b0, 1'b0, 16'h0), 21'h1FFFEF, seen);
          if (seen[4]) begin
            fail($sformatf("REFUSED still 1 in the first capture after REQUEST was written 0 (next ring reset at %0d ring cycles)",
                           delay));
          end
          repeat (capture_at - 5) begin
            @(posedge tap_tck);
          end

          // Five bits bring REFUSED out, and the Update-DR writes the
          // captured FAIL bit 0, which is 0, into REQUEST.
          tap.bist_expect       = bist_capture(1'b0, 1'b0, 1'b0, 1'b1, 16'h0);
          tap.bist_expect_known = COPY_FIELDS;
          tap_dr(5, $urandom());
          seen = 21'(tap.shifted_out[4:0]);
        end
        begin
          wait_update_dr();
          #(real'(delay) * ring_period);
          ring_reset_pulse(RING_RESET_MIN);
          wait_ready("after a ring reset behind a refused TAP request");
          bist_done_exp = 1'b0;
          bist_pass_exp = 1'b0;
          step_last_reg = STEP_RESET;
          check_status(STATE_IDLE, 0, $sformatf("ring reset %0d ring cycles after a refused TAP request", delay));
          arm(1'b0);
        end
      join
      if (seen[4] && refused_from < 0) begin
        refused_from = delay;
      end
      if (!seen[4]) begin
        not_refused++;
        if (sure) begin
          fail($sformatf("TAP request refused in RUN, ring reset %0d ring cycles after its Update-DR: REFUSED 0 in the capture %0d TCK cycles after the Update-DR",
                         delay, capture_at));
        end
      end
    end
    @(posedge tap_tck);
    tap_bist(1'b0, bist_capture(1'b1, 1'b0, 1'b0, 1'b0, 16'h0), 21'h1FFFFF, seen);
    reg_write(REG_CTRL, CTRL_STOP, RING, 1'b0);
    model.disarm();
    check_status(STATE_IDLE, 0, "STOP after the refused TAP requests");
    $display("TAP requests refused in RUN with a ring reset 0 to %0d ring cycles after Update-DR, every %0d and every cycle from %0d to %0d: REFUSED 1 from %0d on (required from %0d), %0d not refused",
             REFUSAL_CUT_MAX, REFUSAL_CUT_STEP, REFUSAL_FINE_FROM, REFUSAL_FINE_TO, refused_from, REFUSAL_SURE,
             not_refused);

    // every select code of every field at two more hops
    sweep_middle_hops('{2, 6});

    // ring reset across the end of a BIST, from a TAP copy cleared before each BIST
    bist_under_capture(-1, refused_at, taken_at, loaded, copy);
    if (copy !== bist_capture(1'b0, 1'b1, 1'b1, 1'b0, 16'h0)) begin
      fail($sformatf("TAP copy after an undisturbed BIST: %06h, expected DONE 1 PASS 1 FAIL 0", copy));
    end
    if (refused_at < 0) begin
      fail($sformatf("BIST already over at the first read, %0d ring cycles after its start", taken_at));
      refused_at = taken_at;
    end

    // The first reset falls 4 cycles before the last refused read, so it
    // cancels the BIST, which must leave the copy cleared. The last two fall
    // 5 TCK cycles or more after the latest end, and the copy must show the
    // result.
    end_bound = taken_at + END_MARGIN;
    copy_from = end_bound + longint'($ceil(5.0 * tck_period / ring_period));
    kept      = 0;
    trials    = 0;
    for (longint offset = refused_at - 4; offset < copy_from + 2 * END_STEP; offset += END_STEP) begin
      bist_under_capture(offset, refused_at, taken_at, loaded, copy);
      trials++;
      if (copy != 21'h0) begin
        kept++;
      end
      if (loaded && offset <= refused_at - 4) begin
        fail($sformatf("BIST cancelled by a ring reset %0d ring cycles after its start loaded the TAP copy", offset));
      end
      if (offset >= copy_from && copy !== bist_capture(1'b0, 1'b1, 1'b1, 1'b0, 16'h0)) begin
        fail($sformatf("ring reset %0d ring cycles after a BIST start, 5 TCK cycles after its end at %0d or earlier: TAP copy DONE %0b PASS %0b FAIL %04h, expected DONE 1 PASS 1 FAIL 0",
                       offset, end_bound, copy[2], copy[3], copy[20:5]));
      end
    end
    $display("%0d ring resets from %0d ring cycles after a BIST start, every %0d (running at %0d, ended by %0d, copy required from %0d): TAP copy kept the result %0d times",
             trials, refused_at - 4, END_STEP, refused_at, end_bound, copy_from, kept);

    // BIST ends under a stopped TCK
    for (int level = 0; level < 2; level++) begin
      for (int ends = 1; ends <= 3; ends++) begin
        bist_ends_under_stopped_tck(1'(level), ends, RESTART_IDLE);
      end
    end

    // capture at the fifth edge
    for (int level = 0; level < 2; level++) begin
      bist_ends_under_stopped_tck(1'(level), 2, RESTART_IDLE_TIGHT);
    end
    forget_all();
  endtask

  // ----------------------------------------------------------------------------
  // reset_assert_during_write
  // ----------------------------------------------------------------------------
  task automatic run_reset_assert_during_write();
    int        length;
    int        refused;
    int        hop;
    int        dir;
    int        word;
    int        half;
    int        spots [16][3];
    bit [31:0] value;
    bit [63:0] old_word;
    bit        cut;
    string     access;
    string     what;

    start_up();

    // random start state: words, step, a BIST result, traffic
    for (int index = 0; index < 16; index++) begin
      spots[index][0] = $urandom_range(HOPS - 1);
      spots[index][1] = $urandom_range(1);
      spots[index][2] = $urandom_range(WORDS - 1);
    end
    if ($urandom_range(1)) begin
      bist_by_ahb();
    end
    start_traffic($urandom_range(1), 40);
    stop_and_wait();
    for (int index = 0; index < 16; index++) begin
      write_word(spots[index][0], spots[index][1], spots[index][2], {$urandom(), $urandom()});
    end
    measure_write(spots[0][0], spots[0][1], spots[0][2], length);
    read_word(spots[0][0], spots[0][1], spots[0][2]);

    // The cuts fall halfway between the early cuts of the window write
    // sweep in ring_reset_mid_traffic.
    for (int offset = CUT_STEP / 2; offset < length + 4; offset += CUT_STEP) begin
      hop   = spots[(offset / CUT_STEP) % 16][0];
      dir   = spots[(offset / CUT_STEP) % 16][1];
      word  = spots[(offset / CUT_STEP) % 16][2];
      half     = $urandom_range(1);
      value    = $urandom();
      learn_word(hop, dir, word);
      old_word = model.sched[hop][dir][word];
      fork
        begin
          xf[0] = xfer(1'b1, window_address(hop, dir, word, half), value, 3'd2);
          ahb_run(1);
        end
        begin
          fab_wait(1);
          ring_wait(offset);
          ring_reset_pulse(RING_RESET_MIN);
        end
      join
      cut = xr[0].err;
      probe_until_ready(hop, dir, (word + 1) % WORDS, refused);
      if ((offset / CUT_STEP) % 2 == 0) begin
        after_ring_reset("ring reset in a window write");
      end
      settle_cut_write(hop, dir, word, half, value, old_word, cut);
      for (int index = 0; index < 16; index += 8) begin
        read_word(spots[(index + offset) % 16][0], spots[(index + offset) % 16][1], spots[(index + offset) % 16][2]);
      end
    end

    // window write and read refused in RUN, cut in each ring cycle
    write_word(2, EAST, 5, 64'h1111_1111_2222_2222);
    for (int write = 1; write >= 0; write--) begin
      access = "read";
      if (write) begin
        access = "write";
      end
      arm(1'b0);
      check_status(STATE_RUN, 0, "armed with no step_sync");
      xf[0] = xfer(1'(write), window_address(2, EAST, 5, 0), 32'hDEAD_BEEF, 3'd2);
      ahb_run(1);
      check_answer({"window ", access, " in RUN"}, RING, 1'b1, 0);
      length = int'(xr[0].end_ring - xr[0].start_ring);
      reg_write(REG_CTRL, CTRL_STOP, RING, 1'b0);
      model.disarm();
      for (int offset = 0; offset <= length + 2; offset = next_cut(offset, length)) begin
        arm(1'b0);
        fork
          begin
            xf[0] = xfer(1'(write), window_address(2, EAST, 5, 0), 32'hDEAD_BEEF, 3'd2);
            ahb_run(1);
          end
          cut_after_address(offset);
        join
        what = $sformatf("window %s refused in RUN, cut %0d ring cycles after its address phase", access, offset);
        check_cut_waits(what);
        if (!xr[0].err) begin
          fail($sformatf("%s: OKAY with HRDATA %08h, expected ERROR", what, xr[0].rdata));
        end
        wait_ready("after a ring reset in a refused window access");
        if (write || offset % 4 == 0) begin
          window_read(2, EAST, 5, 0);
        end
      end
      $display("window %ss refused in RUN after %0d ring cycles, cut by a ring reset at 0 to %0d ring cycles, every cycle from %0d",
               access, length, length + 2, ack_window_start(length));
    end
    read_word(2, EAST, 5);
    after_ring_reset("after resets in refused window accesses");
  endtask

  // ----------------------------------------------------------------------------
  // step_sync_while_running
  // ----------------------------------------------------------------------------
  task automatic run_step_sync_while_running();
    longint t0;
    int     slots [2];

    start_up();
    bist_by_ahb();
    inject_mode = 1;

    // step length 1
    set_step(0, 1'b0);
    for (int hop = 0; hop < HOPS; hop++) begin
      write_word(hop, EAST, 0, random_word(EAST, 20));
      write_word(hop, WEST, 0, random_word(WEST, 20));
    end
    for (int round = 0; round < 2; round++) begin
      arm(1'b0);
      ring_wait($urandom_range(30, 3));
      pulse_step_sync(t0);
      for (int pulse = 0; pulse < 6; pulse++) begin
        ring_wait($urandom_range(9, 1));
        pulse_step_sync(t0);
      end
      ring_wait(50);
      check_status(STATE_RUN, 1, "step length 1");
      stop_and_wait();
    end

    // step length 256, with schedules in slots 0 and 255 and zero words elsewhere
    set_step(255, 1'b0);
    slots = '{0, 255};
    for (int index = 0; index < 2; index++) begin
      for (int hop = 0; hop < HOPS; hop++) begin
        write_word(hop, EAST, slots[index], random_word(EAST, 25));
        write_word(hop, WEST, slots[index], random_word(WEST, 25));
      end
    end
    arm(1'b0);
    ring_wait($urandom_range(300, 3));
    pulse_step_sync(t0);
    for (int pulse = 0; pulse < 5; pulse++) begin
      ring_wait($urandom_range(200, 20));
      pulse_step_sync(t0);
    end

    // one pulse on the last slot and one on slot 0 of the next step
    ring_wait_until(model.slot0_cycle + 2 * 256 - 14);
    pulse_step_sync(t0);
    ring_wait(1);
    pulse_step_sync(t0);
    ring_wait_until(model.slot0_cycle + 2 * 256 + 20);
    check_status(STATE_RUN, 1, "step length 256");
    stop_and_wait();

    // every select code of every field at two more hops
    sweep_middle_hops('{1, 5});
  endtask

  // ----------------------------------------------------------------------------
  // half_word_write
  // ----------------------------------------------------------------------------
  task automatic run_half_word_write();
    int        hop;
    int        dir;
    int        word;
    bit [31:0] value;

    start_up();
    for (int trial = 0; trial < 6; trial++) begin
      hop  = $urandom_range(HOPS - 1);
      dir  = $urandom_range(1);
      word = $urandom_range(WORDS - 1);
      write_word(hop, dir, word, {$urandom(), $urandom()});
      read_word(hop, dir, word);
      window_write(hop, dir, word, trial % 2, $urandom());
      read_word(hop, dir, word);
      window_write(hop, dir, word, 1 - trial % 2, $urandom());
      read_word(hop, dir, word);

      // narrow, wide and unaligned transfers are refused and change nothing
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          expect_error(1'b1, window_address(hop, dir, word, trial % 2), 3'(size), FABRIC);
          expect_error(1'b0, window_address(hop, dir, word, trial % 2), 3'(size), FABRIC);
        end
      end
      for (int low = 1; low < 4; low++) begin
        expect_error(1'b1, window_address(hop, dir, word, 1 - trial % 2) | 32'(low), 3'd2, FABRIC);
        expect_error(1'b0, window_address(hop, dir, word, trial % 2) | 32'(low), 3'(low % 2), FABRIC);
      end
      expect_error(1'b1, REG_STEP | 32'h1, 3'd0, FABRIC);
      expect_error(1'b1, REG_STEP, 3'd1, FABRIC);
      read_word(hop, dir, word);
      reg_read(REG_STEP, RING, 32'(step_last_reg), 32'hFFFF_FFFF, value);
    end

    // back to back halves, reads between, and a transfer to another slave
    hop  = 5;
    dir  = WEST;
    word = 201;
    write_word(hop, dir, word, {$urandom(), $urandom()});
    write_word(hop, dir, word + 1, {$urandom(), $urandom()});
    xf[0] = xfer(1'b1, window_address(hop, dir, word, 0), $urandom(), 3'd2);
    xf[1] = xfer(1'b0, window_address(hop, dir, word, 1), 0, 3'd2);
    xf[2] = xfer(1'b1, window_address(hop, dir, word, 1), $urandom(), 3'd2);
    xf[3] = xfer(1'b1, window_address(hop, dir, word + 1, 1), $urandom(), 3'd2);
    xf[3].sel           = 1'b0;
    xf[3].foreign_waits = 3;
    xf[4] = xfer(1'b0, window_address(hop, dir, word, 0), 0, 3'd2);
    xf[5] = xfer(1'b0, REG_ID, 0, 3'd2);
    xf[6] = xfer(1'b1, REG_ID, 0, 3'd2);
    xf[7] = xfer(1'b0, REG_ID, 0, 3'd2);
    xf[6].cancel = 1'b1;
    xf[7].cancel = 1'b1;
    ahb_run(8);
    for (int index = 0; index < 8; index++) begin
      if (!xr[index].done) begin
        fail($sformatf("back to back transfer %0d not answered", index));
      end
    end
    if (xr[0].err || xr[1].err || xr[2].err || xr[4].err || xr[5].err || !xr[6].err || xr[7].err) begin
      fail("back to back transfers: wrong answers");
    end
    if (xr[1].rdata !== model.read_half(hop, dir, word, 1)) begin
      fail($sformatf("back to back read of the high half: %08h, expected %08h", xr[1].rdata, model.read_half(hop, dir, word, 1)));
    end
    model.write_half(hop, dir, word, 0, xf[0].wdata);
    model.write_half(hop, dir, word, 1, xf[2].wdata);
    if (xr[4].rdata !== xf[0].wdata || xr[5].rdata !== ID_VALUE || xr[7].rdata !== ID_VALUE) begin
      fail("back to back reads: wrong data");
    end
    read_word(hop, dir, word);
    read_word(hop, dir, word + 1);
  endtask

  // ----------------------------------------------------------------------------
  // load_bist_access: register map, load and readback, BIST through AHB and TAP
  // ----------------------------------------------------------------------------
  task automatic run_load_bist_access();
    bit [31:0]         value;
    bit [20:0]         seen;
    bit [31:0]         addresses [10];
    nxr_virus_schedule virus;
    int                refused;
    int                word;

    start_up();
    tap_check_idcode();

    // register map
    expect_error(1'b1, REG_ID, 3'd2, FABRIC);
    expect_error(1'b1, REG_FSTATUS, 3'd2, FABRIC);
    expect_error(1'b1, REG_STATUS, 3'd2, RING);
    expect_error(1'b1, REG_BIST_FAIL, 3'd2, RING);
    expect_error(1'b0, REG_CTRL, 3'd2, RING);
    addresses = '{32'h0008, 32'h000C, 32'h0020, 32'h0024, 32'h003C, 32'h0100, 32'h1000, 32'h4000, 32'h7FFC, 32'h0040};
    foreach (addresses[index]) begin
      expect_error(1'b0, addresses[index], 3'd2, FABRIC);
      expect_error(1'b1, addresses[index], 3'd2, FABRIC);
    end
    reg_read(REG_ID, FABRIC, ID_VALUE, 32'hFFFF_FFFF, value);
    reg_read(REG_FSTATUS, FABRIC, 32'h1, 32'hFFFF_FFFF, value);

    // a transfer with hsel low, and IDLE and BUSY transfers, change nothing
    write_word(2, EAST, 3, {$urandom(), $urandom()});
    xf[0] = xfer(1'b1, window_address(2, EAST, 3, 0), $urandom(), 3'd2);
    xf[0].sel = 1'b0;
    xf[1] = xfer(1'b1, window_address(2, EAST, 3, 1), $urandom(), 3'd2);
    xf[1].trans = HTRANS_IDLE;
    xf[2] = xfer(1'b1, window_address(2, EAST, 3, 1), $urandom(), 3'd2);
    xf[2].trans = HTRANS_BUSY;
    xf[3] = xfer(1'b1, REG_CTRL, CTRL_BIST, 3'd2);
    xf[3].sel = 1'b0;
    xf[3].foreign_waits = 2;
    xf[4] = xfer(1'b0, REG_ID, 0, 3'd2);
    ahb_run(5);
    if (xr[4].err || xr[4].rdata !== ID_VALUE || xr[4].waits != 0) begin
      fail("ID read after transfers to another slave");
    end
    read_word(2, EAST, 3);
    check_status(STATE_IDLE, 0, "after unselected and idle transfers");

    // load and read back all sixteen memories, at the first, the last or a one-hot word
    for (int hop = 0; hop < HOPS; hop++) begin
      for (int dir = 0; dir < 2; dir++) begin
        case ((2 * hop + dir) % 3)
          0:       word = 0;
          1:       word = 255;
          default: word = 1 << $urandom_range(7);
        endcase
        write_word(hop, dir, word, {$urandom(), $urandom()});
      end
    end
    check_known_words(32);

    // BIST through AHB leaves every word at zero
    bist_by_ahb();
    for (int hop = 0; hop < HOPS; hop++) begin
      read_word(hop, hop % 2, 255 - hop);
      read_word(hop, 1 - hop % 2, 1 << (hop % 8));
    end

    // BIST through the TAP
    write_word(7, WEST, 9, {$urandom(), $urandom()});
    tap_ir(IR_BIST);
    tap_bist(1'b1, bist_capture(1'b1, 1'b1, 1'b1, 1'b0, 16'h0), 21'h1FFFFF, seen);
    check_status(STATE_BIST, 0, "BIST from TAP");
    fork
      begin
        // TAP status reads while the test runs
        repeat (4) begin
          tap_bist(1'b1, bist_capture(1'b1, 1'b1, 1'b1, 1'b0, 16'h0) | 21'h1, 21'h13, seen);
        end
      end
      begin
        bist_finish(ring_cycle - 200, ring_cycle, "BIST from TAP");
      end
    join
    repeat (8) begin
      @(posedge tap_tck);
    end
    tap_bist(1'b0, bist_capture(1'b1, 1'b1, 1'b1, 1'b0, 16'h0) | 21'h1, 21'h1FFFFF, seen);
    read_word(7, WEST, 9);
    reg_read(REG_BIST_FAIL, RING, 32'h0, 32'hFFFF_FFFF, value);

    // a drawn virus in which every frame is delivered before it is lost
    virus = new();
    virus.draw(2);
    run_virus(virus, 256, 1'b1);

    // ring reset cancels a BIST
    reg_write(REG_CTRL, CTRL_BIST, RING, 1'b0);
    ring_wait(200);
    ring_reset_pulse(RING_RESET_MIN);
    forget_all();
    probe_until_ready(0, EAST, 0, refused);
    after_ring_reset("ring reset during BIST");
    ring_wait(300);
    check_status(STATE_IDLE, 0, "after BIST cancelled");
    start_traffic(0, 20);
    stop_and_wait();
  endtask

  // ----------------------------------------------------------------------------
  // all_resets_together
  // ----------------------------------------------------------------------------
  task automatic run_all_resets_together();
    bit [31:0] value;
    bit [20:0] seen;
    int        refused;
    int        last;

    start_up();
    if ($urandom_range(1)) begin
      bist_by_ahb();
    end
    for (int index = 0; index < 12; index++) begin
      write_word($urandom_range(HOPS - 1), $urandom_range(1), $urandom_range(WORDS - 1), {$urandom(), $urandom()});
    end
    last = $urandom_range(1);
    start_traffic(last, 30);

    for (int round = 0; round < 3; round++) begin
      tap_ir(round == 1 ? IR_BIST : IR_BYPASS);
      tap_queue_dr(28, $urandom());
      fork
        begin
          xf[0] = xfer(1'b0, REG_STATUS, 0, 3'd2);
          ahb_run(1);
        end
        begin
          fab_wait($urandom_range(5, 1));
          #(0.001 * real'($urandom_range(2000)));
          fork
            ring_reset_pulse(RING_RESET_MIN);
            begin
              #(0.001 * real'($urandom_range(900)));
              tap_trst_n = 1'b0;
              tap_tms_queue.delete();
              tap_tdi_queue.delete();
              #(TAP_RESET_MIN_NS);
              tap_trst_n = 1'b1;
              repeat (2) begin
                @(posedge tap_tck);
              end
            end
            fab_reset_pulse(REG_CTRL, CTRL_ARM);
          join
        end
      join
      reg_read(REG_ID, FABRIC, ID_VALUE, 32'hFFFF_FFFF, value);
      tap_dr(32, $urandom());
      if (tap.shifted_out !== IDCODE) begin
        fail($sformatf("IDCODE after all resets: %08h", tap.shifted_out));
      end
      probe_until_ready(0, EAST, 0, refused);
      after_ring_reset("after all resets");
      check_known_words(12);
      restart_traffic(last);
    end
    stop_and_wait();
  endtask

  task automatic run_test();
    case (test_name)
      "r1_slot_reference":        run_r1_slot_reference();
      "workload":                 run_workload();
      "ring_reset_mid_traffic":   run_ring_reset_mid_traffic();
      "fab_reset_first_access":   run_fab_reset_first_access();
      "tap_reset_first_shift":    run_tap_reset_first_shift();
      "owner_conflicts":          run_owner_conflicts();
      "tap_bist_survives_reset":  run_tap_bist_survives_reset();
      "reset_assert_during_write": run_reset_assert_during_write();
      "step_sync_while_running":  run_step_sync_while_running();
      "half_word_write":          run_half_word_write();
      "load_bist_access":         run_load_bist_access();
      "all_resets_together":      run_all_resets_together();
      default:                    fail({"unknown run ", test_name});
    endcase
  endtask

  initial begin
    errors           = 0;
    ring_cycle       = 0;
    drops_checked    = 1'b0;
    inject_mode      = 0;
    sync_request     = 1'b0;
    reset_window     = 1'b0;
    stop_window      = 1'b0;
    drops_valid_seen = 0;
    tck_count        = 0;
    ahb_checks_on    = 1'b0;
    tap_checks_on    = 1'b0;
    foreign_busy     = 1'b0;
    foreign_ready    = 1'b1;
    wait_factor      = 1;
    queued           = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", ring_period)) begin
      ring_period = 0.9375;
    end
    void'($urandom(seed));
    fab_period  = 2.5 * 1.00037;
    tck_period  = 10.0 * 0.99971;
    model       = new();
    tap         = new();
    watchdog_ns = 200000.0;
    traffic_expected = 1'b0;
    run_test();
    ring_wait(40);
    if ((traffic_expected || test_name == "r1_slot_reference" || test_name == "workload") && drops_valid_seen < 8) begin
      fail($sformatf("only %0d valid drops in a run that sends traffic", drops_valid_seen));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    $display("ERROR watchdog: run %s did not end within %0.0f ns", test_name, watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
