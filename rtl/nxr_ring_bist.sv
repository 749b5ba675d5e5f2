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
  output logic                 result_toggle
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
  // Result snapshot
  // ----------------------------------------------------------------------------
  // The TAP copies the snapshot when it sees the toggle change with
  // result_done high, each through its own synchronizer. The snapshot is not
  // reset and is loaded only at the end of a BIST, and result_done moves two
  // cycles ahead of the toggle at the end of a BIST and at a ring reset, so
  // nothing that the TAP copies changes while the copy can be enabled.
  logic [1:0] toggle_delay;
  logic       done_previous;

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
      toggle_delay <= '0;
    end else begin
      toggle_delay <= {toggle_delay[0], done};
    end
  end

  always_ff @(posedge clk) begin
    done_previous <= result_done;
  end

  // The ring reset clears the toggle only once result_done has been low for
  // two cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!result_done && !done_previous) begin
        result_toggle <= 1'b0;
      end
    end else if (toggle_delay[1]) begin
      result_toggle <= ~result_toggle;
    end
  end

endmodule
