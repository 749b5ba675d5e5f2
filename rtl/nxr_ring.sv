// ----------------------------------------------------------------------------
// nxr_ring.sv   Lintel-NXR ring top level
// ----------------------------------------------------------------------------

module nxr_ring
  import nxr_pkg::*;
(
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       step_sync,
  input  logic                       fab_clk,
  input  logic                       fab_rst_n,

  input  logic                       ahb_hsel,
  // Bits above 15 are decoded by the system
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                ahb_haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  // Burst, protection and lock carry nothing for this slave
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                 ahb_hburst,
  input  logic [3:0]                 ahb_hprot,
  input  logic                       ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,
  output logic [31:0]                ahb_hrdata,

  input  logic                       tap_tck,
  input  logic                       tap_tms,
  input  logic                       tap_tdi,
  input  logic                       tap_trst_n,
  output logic                       tap_tdo,

  input  logic                       scan_en,
  input  logic                       test_mode,
  // Top chains 8 to 11 are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]                scan_out,

  input  logic [LANES*LANE_BITS-1:0] cluster0_inject_data,
  input  logic [LANES-1:0]           cluster0_inject_valid,
  output logic [LANES*LANE_BITS-1:0] cluster0_drop_data,
  output logic [LANES-1:0]           cluster0_drop_valid,
  input  logic [LANES*LANE_BITS-1:0] cluster1_inject_data,
  input  logic [LANES-1:0]           cluster1_inject_valid,
  output logic [LANES*LANE_BITS-1:0] cluster1_drop_data,
  output logic [LANES-1:0]           cluster1_drop_valid,
  input  logic [LANES*LANE_BITS-1:0] cluster2_inject_data,
  input  logic [LANES-1:0]           cluster2_inject_valid,
  output logic [LANES*LANE_BITS-1:0] cluster2_drop_data,
  output logic [LANES-1:0]           cluster2_drop_valid,
  input  logic [LANES*LANE_BITS-1:0] cluster3_inject_data,
  input  logic [LANES-1:0]           cluster3_inject_valid,
  output logic [LANES*LANE_BITS-1:0] cluster3_drop_data,
  output logic [LANES-1:0]           cluster3_drop_valid,
  input  logic [LANES*LANE_BITS-1:0] cluster4_inject_data,
  input  logic [LANES-1:0]           cluster4_inject_valid,
  output logic [LANES*LANE_BITS-1:0] cluster4_drop_data,
  output logic [LANES-1:0]           cluster4_drop_valid,
  input  logic [LANES*LANE_BITS-1:0] cluster5_inject_data,
  input  logic [LANES-1:0]           cluster5_inject_valid,
  output logic [LANES*LANE_BITS-1:0] cluster5_drop_data,
  output logic [LANES-1:0]           cluster5_drop_valid,
  input  logic [LANES*LANE_BITS-1:0] cluster6_inject_data,
  input  logic [LANES-1:0]           cluster6_inject_valid,
  output logic [LANES*LANE_BITS-1:0] cluster6_drop_data,
  output logic [LANES-1:0]           cluster6_drop_valid,
  input  logic [LANES*LANE_BITS-1:0] cluster7_inject_data,
  input  logic [LANES-1:0]           cluster7_inject_valid,
  output logic [LANES*LANE_BITS-1:0] cluster7_drop_data,
  output logic [LANES-1:0]           cluster7_drop_valid
);

  localparam int HOPS     = 8;
  localparam int HOP_BITS = $clog2(HOPS);

  // ----------------------------------------------------------------------------
  // Ring reset
  // ----------------------------------------------------------------------------
  logic rst_n;
  logic ring_ready;

  nxr_ring_reset u_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .ready     (ring_ready)
  );

  // ----------------------------------------------------------------------------
  // AHB slave and request crossing
  // ----------------------------------------------------------------------------
  logic        request;
  logic [15:2] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        ack;
  logic [31:0] response_rdata;
  logic        response_error;

  nxr_ring_ahb_slave u_ahb_slave (
    .clk            (fab_clk),
    .rst_n          (fab_rst_n),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr[15:0]),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .hrdata         (ahb_hrdata),
    .ring_ready     (ring_ready),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .ack            (ack),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  // ----------------------------------------------------------------------------
  // Schedule loader
  // ----------------------------------------------------------------------------
  logic [1:0]           state;
  logic                 running;
  logic [ADDR_BITS-1:0] step_last;
  logic                 load_begin;
  logic                 load_end;
  logic                 arm;
  logic                 stop;
  logic                 bist_go;
  logic                 step_write;
  logic [ADDR_BITS-1:0] step_value;
  logic                 load_read;
  logic                 load_write;
  logic [HOP_BITS-1:0]  load_hop;
  logic                 load_dir;
  logic [ADDR_BITS-1:0] load_addr;
  logic [WORD_BITS-1:0] load_wdata;
  logic [WORD_BITS-1:0] gather_rdata;
  logic [2*HOPS-1:0]    gather_fail;
  logic [2*HOPS-1:0]    result_fail;
  logic                 result_pass;
  logic                 result_done;
  logic                 result_valid;
  logic                 result_request;
  logic                 result_ack;

  nxr_ring_loader #(
    .HOPS (HOPS)
  ) u_loader (
    .clk            (ring_clk),
    .rst_n          (rst_n),
    .ring_ready     (ring_ready),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .ack            (ack),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .state          (state),
    .running        (running),
    .step_last      (step_last),
    .bist_done      (result_done),
    .bist_pass      (result_pass),
    .bist_fail      (result_fail),
    .load_begin     (load_begin),
    .load_end       (load_end),
    .arm            (arm),
    .stop           (stop),
    .bist_go        (bist_go),
    .step_write     (step_write),
    .step_value     (step_value),
    .mem_read       (load_read),
    .mem_write      (load_write),
    .mem_hop        (load_hop),
    .mem_dir        (load_dir),
    .mem_addr       (load_addr),
    .mem_wdata      (load_wdata),
    .rdata          (gather_rdata)
  );

  // ----------------------------------------------------------------------------
  // Memory BIST
  // ----------------------------------------------------------------------------
  logic                 bist_start;
  logic                 bist_done;
  logic                 bist_clear;
  logic                 bist_read;
  logic                 bist_write;
  logic [ADDR_BITS-1:0] bist_addr;
  logic                 bist_data;

  nxr_ring_bist #(
    .HOPS (HOPS)
  ) u_bist (
    .clk           (ring_clk),
    .rst_n         (rst_n),
    .start         (bist_start),
    .done          (bist_done),
    .mem_clear     (bist_clear),
    .mem_read      (bist_read),
    .mem_write     (bist_write),
    .mem_addr      (bist_addr),
    .mem_data      (bist_data),
    .fail          (gather_fail),
    .result_fail   (result_fail),
    .result_pass   (result_pass),
    .result_done    (result_done),
    .result_valid   (result_valid),
    .result_request (result_request),
    .result_ack     (result_ack)
  );

  // ----------------------------------------------------------------------------
  // Test access port
  // ----------------------------------------------------------------------------
  logic tap_request;
  logic tap_refused;

  nxr_ring_tap #(
    .HOPS (HOPS)
  ) u_tap (
    .tck           (tap_tck),
    .tms           (tap_tms),
    .tdi           (tap_tdi),
    .trst_n        (tap_trst_n),
    .tdo           (tap_tdo),
    .bist_request  (tap_request),
    .ring_ready    (ring_ready),
    .refused       (tap_refused),
    .result_request (result_request),
    .result_valid   (result_valid),
    .result_pass    (result_pass),
    .result_fail    (result_fail),
    .result_ack     (result_ack)
  );

  // ----------------------------------------------------------------------------
  // Slot sequencer
  // ----------------------------------------------------------------------------
  logic                 head_slot_start;
  logic                 head_slot_run;
  logic                 head_select;
  logic [HOP_BITS-1:0]  head_hop;
  logic                 head_dir;
  logic [ADDR_BITS-1:0] head_addr;
  logic                 head_write;
  logic                 head_read;
  logic [WORD_BITS-1:0] head_wdata;
  logic                 head_bist_mode;
  logic                 head_bist_clear;

  nxr_ring_sequencer #(
    .HOPS (HOPS)
  ) u_sequencer (
    .clk            (ring_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ring_ready     (ring_ready),
    .step_sync      (step_sync),
    .load_begin     (load_begin),
    .load_end       (load_end),
    .arm            (arm),
    .stop           (stop),
    .bist_go        (bist_go),
    .step_write     (step_write),
    .step_value     (step_value),
    .state          (state),
    .running        (running),
    .step_last      (step_last),
    .load_read      (load_read),
    .load_write     (load_write),
    .load_hop       (load_hop),
    .load_dir       (load_dir),
    .load_addr      (load_addr),
    .load_wdata     (load_wdata),
    .bist_start     (bist_start),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_done      (bist_done),
    .tap_request    (tap_request),
    .tap_refused    (tap_refused),
    .slot_start     (head_slot_start),
    .slot_run       (head_slot_run),
    .mem_select     (head_select),
    .mem_hop        (head_hop),
    .mem_dir        (head_dir),
    .mem_addr       (head_addr),
    .mem_write      (head_write),
    .mem_read       (head_read),
    .mem_wdata      (head_wdata),
    .mem_bist_mode  (head_bist_mode),
    .mem_bist_clear (head_bist_clear)
  );

  // ----------------------------------------------------------------------------
  // Control pipeline
  // ----------------------------------------------------------------------------
  logic [HOPS-1:0]                 hop_rst_n;
  logic [HOPS-1:0]                 hop_slot_start;
  logic [HOPS-1:0]                 hop_slot_run;
  logic [HOPS-1:0][ADDR_BITS-1:0]  hop_step_last;
  logic [HOPS-1:0]                 hop_mem_select;
  logic [HOPS-1:0]                 hop_mem_dir;
  logic [HOPS-1:0][ADDR_BITS-1:0]  hop_mem_addr;
  logic [HOPS-1:0]                 hop_mem_write;
  logic [HOPS-1:0]                 hop_mem_read;
  logic [HOPS-1:0][WORD_BITS-1:0]  hop_mem_wdata;
  logic [HOPS-1:0]                 hop_bist_mode;
  logic [HOPS-1:0]                 hop_bist_clear;
  logic [HOPS-1:0][WORD_BITS-1:0]  hop_mem_rdata;
  logic [HOPS-1:0][1:0]            hop_bist_fail;

  nxr_ring_control_pipe #(
    .HOPS (HOPS)
  ) u_control_pipe (
    .clk            (ring_clk),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .slot_start     (head_slot_start),
    .slot_run       (head_slot_run),
    .step_last      (step_last),
    .mem_select     (head_select),
    .mem_hop        (head_hop),
    .mem_dir        (head_dir),
    .mem_addr       (head_addr),
    .mem_write      (head_write),
    .mem_read       (head_read),
    .mem_wdata      (head_wdata),
    .bist_mode      (head_bist_mode),
    .bist_clear     (head_bist_clear),
    .rdata          (gather_rdata),
    .fail           (gather_fail),
    .hop_rst_n      (hop_rst_n),
    .hop_slot_start (hop_slot_start),
    .hop_slot_run   (hop_slot_run),
    .hop_step_last  (hop_step_last),
    .hop_mem_select (hop_mem_select),
    .hop_mem_dir    (hop_mem_dir),
    .hop_mem_addr   (hop_mem_addr),
    .hop_mem_write  (hop_mem_write),
    .hop_mem_read   (hop_mem_read),
    .hop_mem_wdata  (hop_mem_wdata),
    .hop_bist_mode  (hop_bist_mode),
    .hop_bist_clear (hop_bist_clear),
    .hop_mem_rdata  (hop_mem_rdata),
    .hop_bist_fail  (hop_bist_fail)
  );

  // ----------------------------------------------------------------------------
  // Ring links
  // ----------------------------------------------------------------------------
  // Eastbound link k enters hop k from the west. Westbound link k leaves
  // hop k to the west, so hop k takes link k+1 from the east.
  logic [HOPS:0][LANES*LANE_BITS-1:0] east_data;
  logic [HOPS:0][LANES-1:0]           east_valid;
  logic [HOPS:0][LANES*LANE_BITS-1:0] west_data;
  logic [HOPS:0][LANES-1:0]           west_valid;
  logic [HOPS:0][7:0]                 scan_chain;

  // ----------------------------------------------------------------------------
  // Turnarounds
  // ----------------------------------------------------------------------------
  // Each end takes its reset from the pipeline tap of its neighbouring hop.
  nxr_ring_turnaround u_west_turnaround (
    .clk       (ring_clk),
    .rst_n     (hop_rst_n[0]),
    .scan_en   (scan_en),
    .in_data   (west_data[0]),
    .in_valid  (west_valid[0]),
    .out_data  (east_data[0]),
    .out_valid (east_valid[0])
  );

  nxr_ring_turnaround u_east_turnaround (
    .clk       (ring_clk),
    .rst_n     (hop_rst_n[HOPS-1]),
    .scan_en   (scan_en),
    .in_data   (east_data[HOPS]),
    .in_valid  (east_valid[HOPS]),
    .out_data  (west_data[HOPS]),
    .out_valid (west_valid[HOPS])
  );

  // ----------------------------------------------------------------------------
  // Hops
  // ----------------------------------------------------------------------------
  assign scan_chain[0] = scan_in[7:0];

  nxr_hop u_hop0 (
    .ring_clk       (ring_clk),
    .ring_rst_n     (hop_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1]),
    .east_in_data   (east_data[0]),
    .east_in_valid  (east_valid[0]),
    .east_out_data  (east_data[1]),
    .east_out_valid (east_valid[1]),
    .west_in_data   (west_data[1]),
    .west_in_valid  (west_valid[1]),
    .west_out_data  (west_data[0]),
    .west_out_valid (west_valid[0]),
    .inject_data    (cluster0_inject_data),
    .inject_valid   (cluster0_inject_valid),
    .drop_data      (cluster0_drop_data),
    .drop_valid     (cluster0_drop_valid),
    .slot_start     (hop_slot_start[0]),
    .slot_run       (hop_slot_run[0]),
    .step_last      (hop_step_last[0]),
    .mem_select     (hop_mem_select[0]),
    .mem_dir        (hop_mem_dir[0]),
    .mem_addr       (hop_mem_addr[0]),
    .mem_write      (hop_mem_write[0]),
    .mem_read       (hop_mem_read[0]),
    .mem_wdata      (hop_mem_wdata[0]),
    .mem_rdata      (hop_mem_rdata[0]),
    .bist_mode      (hop_bist_mode[0]),
    .bist_clear     (hop_bist_clear[0]),
    .bist_fail      (hop_bist_fail[0])
  );

  nxr_hop u_hop1 (
    .ring_clk       (ring_clk),
    .ring_rst_n     (hop_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2]),
    .east_in_data   (east_data[1]),
    .east_in_valid  (east_valid[1]),
    .east_out_data  (east_data[2]),
    .east_out_valid (east_valid[2]),
    .west_in_data   (west_data[2]),
    .west_in_valid  (west_valid[2]),
    .west_out_data  (west_data[1]),
    .west_out_valid (west_valid[1]),
    .inject_data    (cluster1_inject_data),
    .inject_valid   (cluster1_inject_valid),
    .drop_data      (cluster1_drop_data),
    .drop_valid     (cluster1_drop_valid),
    .slot_start     (hop_slot_start[1]),
    .slot_run       (hop_slot_run[1]),
    .step_last      (hop_step_last[1]),
    .mem_select     (hop_mem_select[1]),
    .mem_dir        (hop_mem_dir[1]),
    .mem_addr       (hop_mem_addr[1]),
    .mem_write      (hop_mem_write[1]),
    .mem_read       (hop_mem_read[1]),
    .mem_wdata      (hop_mem_wdata[1]),
    .mem_rdata      (hop_mem_rdata[1]),
    .bist_mode      (hop_bist_mode[1]),
    .bist_clear     (hop_bist_clear[1]),
    .bist_fail      (hop_bist_fail[1])
  );

  nxr_hop u_hop2 (
    .ring_clk       (ring_clk),
    .ring_rst_n     (hop_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3]),
    .east_in_data   (east_data[2]),
    .east_in_valid  (east_valid[2]),
    .east_out_data  (east_data[3]),
    .east_out_valid (east_valid[3]),
    .west_in_data   (west_data[3]),
    .west_in_valid  (west_valid[3]),
    .west_out_data  (west_data[2]),
    .west_out_valid (west_valid[2]),
    .inject_data    (cluster2_inject_data),
    .inject_valid   (cluster2_inject_valid),
    .drop_data      (cluster2_drop_data),
    .drop_valid     (cluster2_drop_valid),
    .slot_start     (hop_slot_start[2]),
    .slot_run       (hop_slot_run[2]),
    .step_last      (hop_step_last[2]),
    .mem_select     (hop_mem_select[2]),
    .mem_dir        (hop_mem_dir[2]),
    .mem_addr       (hop_mem_addr[2]),
    .mem_write      (hop_mem_write[2]),
    .mem_read       (hop_mem_read[2]),
    .mem_wdata      (hop_mem_wdata[2]),
    .mem_rdata      (hop_mem_rdata[2]),
    .bist_mode      (hop_bist_mode[2]),
    .bist_clear     (hop_bist_clear[2]),
    .bist_fail      (hop_bist_fail[2])
  );

  nxr_hop u_hop3 (
    .ring_clk       (ring_clk),
    .ring_rst_n     (hop_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4]),
    .east_in_data   (east_data[3]),
    .east_in_valid  (east_valid[3]),
    .east_out_data  (east_data[4]),
    .east_out_valid (east_valid[4]),
    .west_in_data   (west_data[4]),
    .west_in_valid  (west_valid[4]),
    .west_out_data  (west_data[3]),
    .west_out_valid (west_valid[3]),
    .inject_data    (cluster3_inject_data),
    .inject_valid   (cluster3_inject_valid),
    .drop_data      (cluster3_drop_data),
    .drop_valid     (cluster3_drop_valid),
    .slot_start     (hop_slot_start[3]),
    .slot_run       (hop_slot_run[3]),
    .step_last      (hop_step_last[3]),
    .mem_select     (hop_mem_select[3]),
    .mem_dir        (hop_mem_dir[3]),
    .mem_addr       (hop_mem_addr[3]),
    .mem_write      (hop_mem_write[3]),
    .mem_read       (hop_mem_read[3]),
    .mem_wdata      (hop_mem_wdata[3]),
    .mem_rdata      (hop_mem_rdata[3]),
    .bist_mode      (hop_bist_mode[3]),
    .bist_clear     (hop_bist_clear[3]),
    .bist_fail      (hop_bist_fail[3])
  );

  nxr_hop u_hop4 (
    .ring_clk       (ring_clk),
    .ring_rst_n     (hop_rst_n[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[5]),
    .east_in_data   (east_data[4]),
    .east_in_valid  (east_valid[4]),
    .east_out_data  (east_data[5]),
    .east_out_valid (east_valid[5]),
    .west_in_data   (west_data[5]),
    .west_in_valid  (west_valid[5]),
    .west_out_data  (west_data[4]),
    .west_out_valid (west_valid[4]),
    .inject_data    (cluster4_inject_data),
    .inject_valid   (cluster4_inject_valid),
    .drop_data      (cluster4_drop_data),
    .drop_valid     (cluster4_drop_valid),
    .slot_start     (hop_slot_start[4]),
    .slot_run       (hop_slot_run[4]),
    .step_last      (hop_step_last[4]),
    .mem_select     (hop_mem_select[4]),
    .mem_dir        (hop_mem_dir[4]),
    .mem_addr       (hop_mem_addr[4]),
    .mem_write      (hop_mem_write[4]),
    .mem_read       (hop_mem_read[4]),
    .mem_wdata      (hop_mem_wdata[4]),
    .mem_rdata      (hop_mem_rdata[4]),
    .bist_mode      (hop_bist_mode[4]),
    .bist_clear     (hop_bist_clear[4]),
    .bist_fail      (hop_bist_fail[4])
  );

  nxr_hop u_hop5 (
    .ring_clk       (ring_clk),
    .ring_rst_n     (hop_rst_n[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6]),
    .east_in_data   (east_data[5]),
    .east_in_valid  (east_valid[5]),
    .east_out_data  (east_data[6]),
    .east_out_valid (east_valid[6]),
    .west_in_data   (west_data[6]),
    .west_in_valid  (west_valid[6]),
    .west_out_data  (west_data[5]),
    .west_out_valid (west_valid[5]),
    .inject_data    (cluster5_inject_data),
    .inject_valid   (cluster5_inject_valid),
    .drop_data      (cluster5_drop_data),
    .drop_valid     (cluster5_drop_valid),
    .slot_start     (hop_slot_start[5]),
    .slot_run       (hop_slot_run[5]),
    .step_last      (hop_step_last[5]),
    .mem_select     (hop_mem_select[5]),
    .mem_dir        (hop_mem_dir[5]),
    .mem_addr       (hop_mem_addr[5]),
    .mem_write      (hop_mem_write[5]),
    .mem_read       (hop_mem_read[5]),
    .mem_wdata      (hop_mem_wdata[5]),
    .mem_rdata      (hop_mem_rdata[5]),
    .bist_mode      (hop_bist_mode[5]),
    .bist_clear     (hop_bist_clear[5]),
    .bist_fail      (hop_bist_fail[5])
  );

  nxr_hop u_hop6 (
    .ring_clk       (ring_clk),
    .ring_rst_n     (hop_rst_n[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[6]),
    .scan_out       (scan_chain[7]),
    .east_in_data   (east_data[6]),
    .east_in_valid  (east_valid[6]),
    .east_out_data  (east_data[7]),
    .east_out_valid (east_valid[7]),
    .west_in_data   (west_data[7]),
    .west_in_valid  (west_valid[7]),
    .west_out_data  (west_data[6]),
    .west_out_valid (west_valid[6]),
    .inject_data    (cluster6_inject_data),
    .inject_valid   (cluster6_inject_valid),
    .drop_data      (cluster6_drop_data),
    .drop_valid     (cluster6_drop_valid),
    .slot_start     (hop_slot_start[6]),
    .slot_run       (hop_slot_run[6]),
    .step_last      (hop_step_last[6]),
    .mem_select     (hop_mem_select[6]),
    .mem_dir        (hop_mem_dir[6]),
    .mem_addr       (hop_mem_addr[6]),
    .mem_write      (hop_mem_write[6]),
    .mem_read       (hop_mem_read[6]),
    .mem_wdata      (hop_mem_wdata[6]),
    .mem_rdata      (hop_mem_rdata[6]),
    .bist_mode      (hop_bist_mode[6]),
    .bist_clear     (hop_bist_clear[6]),
    .bist_fail      (hop_bist_fail[6])
  );

  nxr_hop u_hop7 (
    .ring_clk       (ring_clk),
    .ring_rst_n     (hop_rst_n[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[7]),
    .scan_out       (scan_chain[8]),
    .east_in_data   (east_data[7]),
    .east_in_valid  (east_valid[7]),
    .east_out_data  (east_data[8]),
    .east_out_valid (east_valid[8]),
    .west_in_data   (west_data[8]),
    .west_in_valid  (west_valid[8]),
    .west_out_data  (west_data[7]),
    .west_out_valid (west_valid[7]),
    .inject_data    (cluster7_inject_data),
    .inject_valid   (cluster7_inject_valid),
    .drop_data      (cluster7_drop_data),
    .drop_valid     (cluster7_drop_valid),
    .slot_start     (hop_slot_start[7]),
    .slot_run       (hop_slot_run[7]),
    .step_last      (hop_step_last[7]),
    .mem_select     (hop_mem_select[7]),
    .mem_dir        (hop_mem_dir[7]),
    .mem_addr       (hop_mem_addr[7]),
    .mem_write      (hop_mem_write[7]),
    .mem_read       (hop_mem_read[7]),
    .mem_wdata      (hop_mem_wdata[7]),
    .mem_rdata      (hop_mem_rdata[7]),
    .bist_mode      (hop_bist_mode[7]),
    .bist_clear     (hop_bist_clear[7]),
    .bist_fail      (hop_bist_fail[7])
  );

  // Top chains are tied off until scan insertion
  assign scan_out = {4'b0000, scan_chain[HOPS]};

endmodule
