// ----------------------------------------------------------------------------
// nxr_ring_bist_tb.sv   Memory BIST on the ring netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module nxr_ring_bist_tb;

  import nxr_pkg::*;

  localparam int BUS  = LANES * LANE_BITS;
  localparam int HOPS = 8;
  localparam int RAMS = 2 * HOPS;

  // ----------------------------------------------------------------------------
  // Limits of the specification and of the bench
  // ----------------------------------------------------------------------------
  localparam real RING_PERIOD      = 0.9375;
  localparam real FAB_PERIOD       = 2.5;
  localparam real TCK_PERIOD       = 10.0;
  localparam int  RING_RESET_MIN   = 16;
  localparam int  FAB_RESET_MIN    = 2;
  localparam real TAP_RESET_MIN_NS = 10.0;
  localparam int  BIST_MIN_CYCLES  = 2560;
  localparam int  BIST_MAX_CYCLES  = 3000;
  localparam int  READY_WAIT       = 400;     // ring cycles after the reset ends
  localparam int  AHB_WAIT_MAX     = 200;     // fab_clk cycles of HREADYOUT low
  localparam real DRIVE            = 0.1;     // ns after a rising edge
  localparam real WATCHDOG_NS      = 100000.0;
  localparam int  FAULT_BIT        = 37;

  localparam logic [31:0] REG_ID        = 32'h0000;
  localparam logic [31:0] REG_FSTATUS   = 32'h0004;
  localparam logic [31:0] REG_CTRL      = 32'h0010;
  localparam logic [31:0] REG_STATUS    = 32'h0018;
  localparam logic [31:0] REG_BIST_FAIL = 32'h001C;
  localparam logic [31:0] CTRL_BIST     = 32'h0000_0004;
  localparam logic [31:0] ID_VALUE      = 32'h4E58_5200 + LANES;
  localparam logic [31:0] IDCODE        = 32'h04E5_8001;
  localparam logic [3:0]  IR_IDCODE     = 4'b0001;
  localparam logic [3:0]  IR_BIST       = 4'b1000;
  localparam int          BIST_BITS     = 21;
  localparam int          STATE_IDLE    = 0;
  localparam int          STATE_BIST    = 2;
  localparam int          PRELOAD_WORD  = 77;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------
  logic             ring_clk;
  logic             ring_rst_n;
  logic             fab_clk;
  logic             fab_rst_n;
  logic             ahb_hsel;
  logic [31:0]      ahb_haddr;
  logic [1:0]       ahb_htrans;
  logic             ahb_hwrite;
  logic [2:0]       ahb_hsize;
  logic [31:0]      ahb_hwdata;
  logic             ahb_hreadyout;
  logic             ahb_hresp;
  logic [31:0]      ahb_hrdata;
  logic             tap_tck;
  logic             tap_tms;
  logic             tap_tdi;
  logic             tap_trst_n;
  logic             tap_tdo;
  logic [11:0]      scan_out;
  logic [BUS-1:0]   drop_data  [HOPS];
  logic [LANES-1:0] drop_valid [HOPS];

  // Functional mode: scan enable and test mode low, no traffic
  nxr_ring dut (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .step_sync             (1'b0),
    .fab_clk               (fab_clk),
    .fab_rst_n             (fab_rst_n),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hburst            (3'b000),
    .ahb_hprot             (4'b0011),
    .ahb_hmastlock         (1'b0),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hreadyout),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .tap_tck               (tap_tck),
    .tap_tms               (tap_tms),
    .tap_tdi               (tap_tdi),
    .tap_trst_n            (tap_trst_n),
    .tap_tdo               (tap_tdo),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               (12'h000),
    .scan_out              (scan_out),
    .cluster0_inject_data  ('0),
    .cluster0_inject_valid ('0),
    .cluster0_drop_data    (drop_data[0]),
    .cluster0_drop_valid   (drop_valid[0]),
    .cluster1_inject_data  ('0),
    .cluster1_inject_valid ('0),
    .cluster1_drop_data    (drop_data[1]),
    .cluster1_drop_valid   (drop_valid[1]),
    .cluster2_inject_data  ('0),
    .cluster2_inject_valid ('0),
    .cluster2_drop_data    (drop_data[2]),
    .cluster2_drop_valid   (drop_valid[2]),
    .cluster3_inject_data  ('0),
    .cluster3_inject_valid ('0),
    .cluster3_drop_data    (drop_data[3]),
    .cluster3_drop_valid   (drop_valid[3]),
    .cluster4_inject_data  ('0),
    .cluster4_inject_valid ('0),
    .cluster4_drop_data    (drop_data[4]),
    .cluster4_drop_valid   (drop_valid[4]),
    .cluster5_inject_data  ('0),
    .cluster5_inject_valid ('0),
    .cluster5_drop_data    (drop_data[5]),
    .cluster5_drop_valid   (drop_valid[5]),
    .cluster6_inject_data  ('0),
    .cluster6_inject_valid ('0),
    .cluster6_drop_data    (drop_data[6]),
    .cluster6_drop_valid   (drop_valid[6]),
    .cluster7_inject_data  ('0),
    .cluster7_inject_valid ('0),
    .cluster7_drop_data    (drop_data[7]),
    .cluster7_drop_valid   (drop_valid[7])
  );

  // ----------------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------------
  int passed;
  int failed;

  task automatic check(bit good, string what);
    if (good) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  function automatic string ram_name(int index);
    return $sformatf("hop%0d.%s", index / 2, (index % 2) ? "west" : "east");
  endfunction

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------
  longint ring_cycle;

  initial begin
    ring_clk   = 1'b0;
    ring_cycle = 0;
    #0.3;
    forever begin
      ring_clk = 1'b1;
      ring_cycle++;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  initial begin
    fab_clk = 1'b0;
    #1.1;
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  initial begin
    tap_tck = 1'b0;
    #2.7;
    forever begin
      tap_tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tap_tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // ----------------------------------------------------------------------------
  // SRAM fault
  // ----------------------------------------------------------------------------
  // +sram_fault=<BIST_FAIL bit> holds one read data bit of that macro at 1.
  int fault;

  initial begin
    if (!$value$plusargs("sram_fault=%d", fault)) begin
      fault = -1;
    end
    case (fault)
      -1: ;
      0:  force dut.u_hop0.\u_sram_east.u_ram .rd_out[FAULT_BIT] = 1'b1;
      1:  force dut.u_hop0.\u_sram_west.u_ram .rd_out[FAULT_BIT] = 1'b1;
      2:  force dut.u_hop1.\u_sram_east.u_ram .rd_out[FAULT_BIT] = 1'b1;
      3:  force dut.u_hop1.\u_sram_west.u_ram .rd_out[FAULT_BIT] = 1'b1;
      4:  force dut.u_hop2.\u_sram_east.u_ram .rd_out[FAULT_BIT] = 1'b1;
      5:  force dut.u_hop2.\u_sram_west.u_ram .rd_out[FAULT_BIT] = 1'b1;
      6:  force dut.u_hop3.\u_sram_east.u_ram .rd_out[FAULT_BIT] = 1'b1;
      7:  force dut.u_hop3.\u_sram_west.u_ram .rd_out[FAULT_BIT] = 1'b1;
      8:  force dut.u_hop4.\u_sram_east.u_ram .rd_out[FAULT_BIT] = 1'b1;
      9:  force dut.u_hop4.\u_sram_west.u_ram .rd_out[FAULT_BIT] = 1'b1;
      10: force dut.u_hop5.\u_sram_east.u_ram .rd_out[FAULT_BIT] = 1'b1;
      11: force dut.u_hop5.\u_sram_west.u_ram .rd_out[FAULT_BIT] = 1'b1;
      12: force dut.u_hop6.\u_sram_east.u_ram .rd_out[FAULT_BIT] = 1'b1;
      13: force dut.u_hop6.\u_sram_west.u_ram .rd_out[FAULT_BIT] = 1'b1;
      14: force dut.u_hop7.\u_sram_east.u_ram .rd_out[FAULT_BIT] = 1'b1;
      15: force dut.u_hop7.\u_sram_west.u_ram .rd_out[FAULT_BIT] = 1'b1;
      default: $display("FAIL sram_fault %0d names no macro", fault);
    endcase
    if (fault >= 0) begin
      $display("fault: read data bit %0d of %s held at 1", FAULT_BIT, ram_name(fault));
    end
  end

  // ----------------------------------------------------------------------------
  // AHB-Lite master
  // ----------------------------------------------------------------------------
  // One transfer at a time. HREADYOUT is sampled in the middle of the cycle,
  // well after the edge that sets it.
  task automatic ahb_transfer(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                              output bit error, output logic [31:0] rdata);
    bit ready;
    int waits;
    @(posedge fab_clk);
    #(DRIVE);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    do begin
      @(negedge fab_clk);
      ready = ahb_hreadyout;
      @(posedge fab_clk);
    end while (!ready);
    #(DRIVE);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    waits      = 0;
    do begin
      @(negedge fab_clk);
      ready = ahb_hreadyout;
      error = ahb_hresp;
      rdata = ahb_hrdata;
      waits++;
      @(posedge fab_clk);
    end while (!ready && waits < AHB_WAIT_MAX);
    if (!ready) begin
      error = 1'b1;
      $display("AHB %s %08h: no answer within %0d cycles", write ? "write" : "read", addr, AHB_WAIT_MAX);
    end
  endtask

  task automatic ahb_read(input logic [31:0] addr, output bit error, output logic [31:0] rdata);
    ahb_transfer(1'b0, addr, 32'h0, error, rdata);
  endtask

  task automatic ahb_write(input logic [31:0] addr, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    ahb_transfer(1'b1, addr, wdata, error, unused);
  endtask

  function automatic logic [31:0] window_address(int hop, int dir, int word, int half);
    return 32'h8000 | (32'(hop) << 12) | (32'(dir) << 11) | (32'(word) << 3) | (32'(half) << 2);
  endfunction

  // Known word contents of every macro before the test
  function automatic logic [63:0] preload(int index);
    return {32'hA5C3_0F00 | 32'(index), 32'h5A3C_F0FF ^ (32'(index) << 8)};
  endfunction

  // ----------------------------------------------------------------------------
  // TAP driver
  // ----------------------------------------------------------------------------
  // TMS and TDI change after the falling edge; TDO, which changes on the
  // falling edge, is read at the rising edge that shifts.
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    #(DRIVE);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] ir);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, ir[index], tdo);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_dr(input int length, input logic [31:0] data, output logic [31:0] captured);
    bit tdo;
    captured = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data[index], tdo);
      captured[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // ----------------------------------------------------------------------------
  // BIST
  // ----------------------------------------------------------------------------
  // Waits for the state to leave BIST; returns the ring cycles from the start
  task automatic wait_bist_end(input longint started, input string what, output logic [31:0] status,
                               output longint cycles);
    bit error;
    do begin
      ahb_read(REG_STATUS, error, status);
    end while (!error && status[1:0] == STATE_BIST && ring_cycle - started < BIST_MAX_CYCLES + 400);
    cycles = ring_cycle - started;
    check(!error && status[1:0] == STATE_IDLE,
          $sformatf("%s.end state %0d after %0d ring cycles", what, status[1:0], cycles));
    check(cycles >= BIST_MIN_CYCLES && cycles <= BIST_MAX_CYCLES + 400,
          $sformatf("%s.length %0d ring cycles from the start to IDLE seen", what, cycles));
  endtask

  // One line per macro from the fail flags read back
  task automatic judge_flags(input string what, input logic [15:0] flags);
    for (int index = 0; index < RAMS; index++) begin
      check(flags[index] === 1'b0, $sformatf("%s.%s fail flag %b", what, ram_name(index), flags[index]));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------
  initial begin
    bit          error;
    bit          all_good;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] captured;
    logic [63:0] word;
    longint      started;
    longint      cycles;

    passed = 0;
    failed = 0;

    // Reset as the ring testbench gives it
    ring_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    tap_trst_n = 1'b0;
    tap_tms    = 1'b1;
    tap_tdi    = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = '0;
    #(TAP_RESET_MIN_NS + 9.3);
    tap_trst_n = 1'b1;
    repeat (FAB_RESET_MIN + 2) @(posedge fab_clk);
    #(DRIVE);
    fab_rst_n = 1'b1;
    repeat (RING_RESET_MIN + 8) @(posedge ring_clk);
    #(DRIVE);
    ring_rst_n = 1'b1;

    started = ring_cycle;
    do begin
      ahb_read(REG_FSTATUS, error, value);
    end while (!(value[0] === 1'b1) && ring_cycle - started < READY_WAIT);
    check(value[0] === 1'b1, $sformatf("ready RING_READY after %0d ring cycles", ring_cycle - started));
    ahb_read(REG_ID, error, value);
    check(!error && value === ID_VALUE, $sformatf("ahb.id %08h", value));
    ahb_read(REG_STATUS, error, status);
    check(!error && status === 32'h0, $sformatf("ahb.status_after_reset %08h", status));

    // TAP in Run-Test/Idle, IDCODE selected by the reset
    tap_step(1'b0, 1'b0, error);
    tap_ir(IR_IDCODE);
    tap_dr(32, 32'h0, captured);
    check(captured === IDCODE, $sformatf("tap.idcode %08h", captured));

    // A known word in every macro, read back through the window
    for (int index = 0; index < RAMS; index++) begin
      word = preload(index);
      ahb_write(window_address(index / 2, index % 2, PRELOAD_WORD, 0), word[31:0], error);
      all_good = !error;
      ahb_write(window_address(index / 2, index % 2, PRELOAD_WORD, 1), word[63:32], error);
      all_good &= !error;
      ahb_read(window_address(index / 2, index % 2, PRELOAD_WORD, 1), error, value);
      check(all_good && !error && value === word[63:32],
            $sformatf("load.%s word %0d upper half %08h", ram_name(index), PRELOAD_WORD, value));
    end

    // BIST started from AHB
    ahb_write(REG_CTRL, CTRL_BIST, error);
    started = ring_cycle;
    check(!error, "ahb.start CTRL BIST accepted");
    wait_bist_end(started, "ahb", status, cycles);
    check(status[4:3] === 2'b11, $sformatf("ahb.result STATUS %08h, BIST_DONE %b BIST_PASS %b", status,
                                           status[3], status[4]));
    ahb_read(REG_BIST_FAIL, error, value);
    check(!error && value[31:16] === 16'h0, $sformatf("ahb.bist_fail BIST_FAIL %08h", value));
    judge_flags("ahb", value[15:0]);

    // BIST leaves every word at 0
    for (int index = 0; index < RAMS; index++) begin
      ahb_read(window_address(index / 2, index % 2, PRELOAD_WORD, 0), error, value);
      all_good = !error && value === 32'h0;
      ahb_read(window_address(index / 2, index % 2, PRELOAD_WORD, 1), error, status);
      all_good &= !error && status === 32'h0;
      check(all_good, $sformatf("cleared.%s word %0d %08h_%08h", ram_name(index), PRELOAD_WORD, status, value));
    end

    // BIST started from the TAP: request 0 to 1 through Update-DR
    tap_ir(IR_BIST);
    tap_dr(BIST_BITS, 32'h1, captured);
    check(captured[1] === 1'b1 && captured[0] === 1'b0,
          $sformatf("tap.start request written, captured %06h", captured[BIST_BITS-1:0]));
    started = ring_cycle;
    ahb_read(REG_STATUS, error, status);
    check(!error && status[1:0] == STATE_BIST, $sformatf("tap.running STATUS %08h", status));
    wait_bist_end(started, "tap", status, cycles);
    check(status[4:3] === 2'b11, $sformatf("tap.status STATUS %08h, BIST_DONE %b BIST_PASS %b", status,
                                           status[3], status[4]));

    // TAP copy through the result handshake
    repeat (8) @(posedge tap_tck);
    tap_dr(BIST_BITS, 32'h0, captured);
    check(captured[4:0] === 5'b01111,
          $sformatf("tap.result REQUEST %b RING_READY %b DONE %b PASS %b REFUSED %b", captured[0], captured[1],
                    captured[2], captured[3], captured[4]));
    judge_flags("tap", captured[20:5]);
    ahb_read(REG_BIST_FAIL, error, value);
    judge_flags("tap_ahb", value[15:0]);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("FAIL watchdog: the run did not end within %0.0f ns", WATCHDOG_NS);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
