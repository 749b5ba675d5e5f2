// ----------------------------------------------------------------------------
// nxr_ring_tap.sv   IEEE 1149.1 test access port with BIST register
// ----------------------------------------------------------------------------

module nxr_ring_tap #(
  parameter int HOPS = 8
) (
  input  logic              tck,
  input  logic              tms,
  input  logic              tdi,
  input  logic              trst_n,
  output logic              tdo,

  output logic              bist_request,
  input  logic              ring_ready,
  input  logic              refused,
  input  logic              result_request,
  input  logic              result_valid,
  input  logic              result_pass,
  input  logic [2*HOPS-1:0] result_fail,
  output logic              result_ack
);

  localparam logic [3:0]  IR_IDCODE  = 4'b0001;
  localparam logic [3:0]  IR_BIST    = 4'b1000;
  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE     = 32'h04E5_8001;

  localparam int IDCODE_BITS = 32;
  localparam int BIST_BITS   = 5 + 2 * HOPS;

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  // ----------------------------------------------------------------------------
  // Controller
  // ----------------------------------------------------------------------------
  logic [3:0] tstate;
  logic [3:0] next_state;

  always_comb begin
    case (tstate)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  // Asynchronous reset, non-scan
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tstate <= TEST_LOGIC_RESET;
    end else begin
      tstate <= next_state;
    end
  end

  // ----------------------------------------------------------------------------
  // Instruction register
  // ----------------------------------------------------------------------------
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck) begin
    if (tstate == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (tstate == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Updated on the falling edge; asynchronous reset, non-scan
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (tstate == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (tstate == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // ----------------------------------------------------------------------------
  // Ring-domain inputs
  // ----------------------------------------------------------------------------
  logic ready_sync;
  logic refused_sync;

  nxr_sync #(
    .STAGES (2)
  ) u_ready_sync (
    .clk (tck),
    .d   (ring_ready),
    .q   (ready_sync)
  );

  nxr_sync #(
    .STAGES (2)
  ) u_refused_sync (
    .clk (tck),
    .d   (refused),
    .q   (refused_sync)
  );

  // ----------------------------------------------------------------------------
  // BIST result copy
  // ----------------------------------------------------------------------------
  // The request, the valid flag and every bit of the ring's snapshot are
  // sampled at the same TCK edge, each through its own two-flop synchronizer.
  // The ring changes the snapshot only while the valid flag is low, two ring
  // cycles after it falls and two before it rises, so a sample that finds the
  // flag high holds one whole result. A request that differs from the
  // acknowledge in such a sample copies that result and is acknowledged; one
  // sampled with the flag low waits for a later sample. Each sample is fresh,
  // so after TCK stops and runs again the copy is the result of the last BIST
  // that ended before the sample, however many ended meanwhile. A ring reset
  // clears the valid flag and leaves the snapshot as it is, so the copy stays
  // as it was until the next BIST ends. Test-Logic-Reset clears the copy and
  // takes every request that it sees as acknowledged.
  logic              request_sync;
  logic              valid_sync;
  logic              pass_sync;
  logic [2*HOPS-1:0] fail_sync;
  logic              copy;
  logic              status_done;
  logic              status_pass;
  logic              status_refused;
  logic [2*HOPS-1:0] status_fail;

  nxr_sync #(
    .STAGES (2)
  ) u_request_sync (
    .clk (tck),
    .d   (result_request),
    .q   (request_sync)
  );

  nxr_sync #(
    .STAGES (2)
  ) u_valid_sync (
    .clk (tck),
    .d   (result_valid),
    .q   (valid_sync)
  );

  nxr_sync #(
    .STAGES (2)
  ) u_pass_sync (
    .clk (tck),
    .d   (result_pass),
    .q   (pass_sync)
  );

  for (genvar bit_index = 0; bit_index < 2 * HOPS; bit_index++) begin : g_fail_sync
    nxr_sync #(
      .STAGES (2)
    ) u_fail_sync (
      .clk (tck),
      .d   (result_fail[bit_index]),
      .q   (fail_sync[bit_index])
    );
  end

  assign copy = (request_sync != result_ack) & valid_sync;

  always_ff @(posedge tck) begin
    if ((tstate == TEST_LOGIC_RESET) || copy) begin
      result_ack <= request_sync;
    end
  end

  always_ff @(posedge tck) begin
    if (tstate == TEST_LOGIC_RESET) begin
      status_done <= 1'b0;
      status_pass <= 1'b0;
      status_fail <= '0;
    end else if (copy) begin
      status_done <= 1'b1;
      status_pass <= pass_sync;
      status_fail <= fail_sync;
    end
  end

  // Sticky until the request is written 0
  always_ff @(posedge tck) begin
    if (!bist_request) begin
      status_refused <= 1'b0;
    end else if (refused_sync) begin
      status_refused <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Data registers
  // ----------------------------------------------------------------------------
  // One shift register serves all three data registers. TDI enters at the
  // top bit of the selected register's length.
  logic                   select_idcode;
  logic                   select_bist;
  logic [IDCODE_BITS-1:0] dr_shift;
  logic [IDCODE_BITS-1:0] dr_next;
  logic [BIST_BITS-1:0]   bist_capture;

  assign select_idcode = (ir == IR_IDCODE);
  assign select_bist   = (ir == IR_BIST);

  assign bist_capture = {status_fail, status_refused, status_pass, status_done, ready_sync, bist_request};

  always_comb begin
    dr_next = {tdi, dr_shift[IDCODE_BITS-1:1]};
    if (select_bist) begin
      dr_next[BIST_BITS-1] = tdi;
    end else if (!select_idcode) begin
      dr_next[0] = tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (tstate == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE;
      end else if (select_bist) begin
        dr_shift <= IDCODE_BITS'(bist_capture);
      end else begin
        dr_shift <= '0;
      end
    end else if (tstate == SHIFT_DR) begin
      dr_shift <= dr_next;
    end
  end

  // Updated on the falling edge; asynchronous reset, non-scan
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (tstate == TEST_LOGIC_RESET) begin
      bist_request <= 1'b0;
    end else if (tstate == UPDATE_DR && select_bist) begin
      bist_request <= dr_shift[0];
    end
  end

  // ----------------------------------------------------------------------------
  // Test data out
  // ----------------------------------------------------------------------------
  // Asynchronous reset, non-scan
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (tstate == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (tstate == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
