// ----------------------------------------------------------------------------
// nxr_ring_bist.sv   March C- controller for all schedule SRAMs
// ----------------------------------------------------------------------------

module nxr_ring_bist
  import nxr_pkg::*;
#(
  parameter int HOPS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 done,

  output logic                 mem_clear,
  output logic                 mem_read,
  output logic                 mem_write,
  output logic [ADDR_BITS-1:0] mem_addr,
  output logic                 mem_data,
  input  logic [2*HOPS-1:0]    fail,

  output logic [2*HOPS-1:0]    result_fail,
  output logic                 result_pass,
  output logic                 result_done,
  output logic                 result_valid,
  output logic                 result_request,
  input  logic                 result_ack
);

  // Last drain cycle: the last compare reaches the west end of the fail
  // gather after the same delay as a window read
  localparam int DRAIN_LAST = 2 * HOPS + 3;
  localparam int DRAIN_BITS = $clog2(DRAIN_LAST + 1);

  // Elements: {up w0} {up r0 w1} {up r1 w0} {down r0 w1} {down r1 w0} {up r0}
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    B_IDLE,
    B_CLEAR,
    B_MARCH,
    B_DRAIN
  } bist_t;

  bist_t bstate;

  // ----------------------------------------------------------------------------
  // March element decode
  // ----------------------------------------------------------------------------
  logic [2:0]           element;
  logic                 phase;
  logic [ADDR_BITS-1:0] addr;
  logic                 pair;
  logic                 down;
  logic                 next_down;
  logic                 read_op;
  logic                 read_value;
  logic                 write_value;
  logic                 word_last;
  logic                 element_last;

  assign pair        = (element >= 3'd1) & (element <= 3'd4);
  assign down        = (element == 3'd3) | (element == 3'd4);
  assign next_down   = (element == 3'd2) | (element == 3'd3);
  assign read_op     = (element == LAST_ELEMENT) | (pair & ~phase);
  assign read_value  = (element == 3'd2) | (element == 3'd4);
  assign write_value = element[0];

  assign word_last    = ~pair | phase;
  assign element_last = word_last & (down ? (addr == '0) : (addr == '1));

  assign mem_clear = (bstate == B_CLEAR);
  assign mem_read  = (bstate == B_MARCH) & read_op;
  assign mem_write = (bstate == B_MARCH) & ~read_op;
  assign mem_addr  = addr;
  assign mem_data  = read_op ? read_value : write_value;

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------
  logic [DRAIN_BITS-1:0] drain_count;
  logic                  test_start;
  logic                  march;
  logic                  draining;
  logic                  march_end;
  logic                  element_step;
  logic                  addr_step;
  bist_t                 bstate_next;

  assign test_start   = (bstate == B_IDLE) & start;
  assign march        = (bstate == B_MARCH);
  assign draining     = (bstate == B_DRAIN);
  assign march_end    = march & element_last & (element == LAST_ELEMENT);
  assign element_step = march & element_last & (element != LAST_ELEMENT);
  assign addr_step    = march & word_last & ~element_last;

  assign done = draining & (drain_count == DRAIN_BITS'(DRAIN_LAST));

  always_comb begin
    bstate_next = bstate;

    case (bstate)
      B_IDLE: begin
        if (start) begin
          bstate_next = B_CLEAR;
        end
      end

      B_CLEAR: begin
        bstate_next = B_MARCH;
      end

      B_MARCH: begin
        if (march_end) begin
          bstate_next = B_DRAIN;
        end
      end

      B_DRAIN: begin
        if (done) begin
          bstate_next = B_IDLE;
        end
      end

      default: begin
        bstate_next = B_IDLE;
      end
    endcase
  end

  // Each state register has its reset alone in the first branch, so that
  // synthesis keeps a reset term that four-state netlist simulation resolves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bstate <= B_IDLE;
    end else begin
      bstate <= bstate_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element <= '0;
    end else if (test_start || element_step) begin
      element <= test_start ? '0 : element + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else if (test_start || march) begin
      phase <= march & ~word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr <= '0;
    end else if (test_start) begin
      addr <= '0;
    end else if (element_step) begin
      addr <= next_down ? '1 : '0;
    end else if (addr_step) begin
      addr <= down ? addr - 1'b1 : addr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (march_end || draining) begin
      drain_count <= draining ? drain_count + 1'b1 : '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Result snapshot and its handshake with the TAP
  // ----------------------------------------------------------------------------
  // The snapshot is not reset and is loaded only at the end of a BIST.
  // result_valid falls two cycles before the load and rises two cycles after
  // it, and a ring reset clears it, so the snapshot holds still whenever
  // result_valid is high and for two cycles on either side of that.
  //
  // The TAP samples result_request, result_valid and every snapshot bit at
  // the same TCK edge, each through its own two-flop synchronizer, and copies
  // the sampled snapshot when the request differs from its acknowledge and
  // result_valid was high in that sample. result_request changes only once
  // its previous change has come back as result_ack. A BIST end that finds a
  // change not yet acknowledged stays pending until it has been, and the
  // request then changes again, so every end after the TAP's last copy leads
  // to a copy of the newest snapshot however long TCK stops.
  logic [1:0] load_delay;
  logic       load_soon;
  logic       load_seen;
  logic       ack_sync;
  logic       pending;
  logic       announce;

  assign load_soon = draining & (drain_count == DRAIN_BITS'(DRAIN_LAST - 2));
  assign load_seen = load_delay[1];

  always_ff @(posedge clk) begin
    if (done) begin
      result_fail <= fail;
      result_pass <= ~|fail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_done <= 1'b0;
    end else if (done) begin
      result_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_delay <= '0;
    end else begin
      load_delay <= {load_delay[0], done};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (load_soon) begin
      result_valid <= 1'b0;
    end else if (load_seen) begin
      result_valid <= 1'b1;
    end
  end

  nxr_sync #(
    .STAGES (2)
  ) u_ack_sync (
    .clk (clk),
    .d   (result_ack),
    .q   (ack_sync)
  );

  assign announce = (pending | load_seen) & (result_request == ack_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_request <= 1'b0;
    end else if (announce) begin
      result_request <= ~result_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= (pending | load_seen) & ~announce;
    end
  end

endmodule
