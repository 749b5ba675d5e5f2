// ----------------------------------------------------------------------------
// nxr_ring_sequencer.sv   Owner state, slot start and memory port
// ----------------------------------------------------------------------------

module nxr_ring_sequencer
  import nxr_pkg::*;
#(
  parameter int HOPS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          ring_ready,
  input  logic                          step_sync,

  input  logic                          load_begin,
  input  logic                          load_end,
  input  logic                          arm,
  input  logic                          stop,
  input  logic                          bist_go,
  input  logic                          step_write,
  input  logic [ADDR_BITS-1:0]          step_value,
  output logic [1:0]                    state,
  output logic                          running,
  output logic [ADDR_BITS-1:0]          step_last,

  input  logic                          load_read,
  input  logic                          load_write,
  input  logic [$clog2(HOPS)-1:0]       load_hop,
  input  logic                          load_dir,
  input  logic [ADDR_BITS-1:0]          load_addr,
  input  logic [WORD_BITS-1:0]          load_wdata,

  output logic                          bist_start,
  input  logic                          bist_read,
  input  logic                          bist_write,
  input  logic [ADDR_BITS-1:0]          bist_addr,
  input  logic                          bist_data,
  input  logic                          bist_clear,
  input  logic                          bist_done,

  input  logic                          tap_request,
  output logic                          tap_refused,

  output logic                          slot_start,
  output logic                          slot_run,
  output logic                          mem_select,
  output logic [$clog2(HOPS)-1:0]       mem_hop,
  output logic                          mem_dir,
  output logic [ADDR_BITS-1:0]          mem_addr,
  output logic                          mem_write,
  output logic                          mem_read,
  output logic [WORD_BITS-1:0]          mem_wdata,
  output logic                          mem_bist_mode,
  output logic                          mem_bist_clear
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    LOAD = 2'd1,
    BIST = 2'd2,
    RUN  = 2'd3
  } owner_t;

  // Covers the control pipeline, the hop pipeline and both turnarounds after
  // the last slot of the last step
  localparam int DRAIN_BITS = 4;

  owner_t owner;

  assign state = owner;

  // ----------------------------------------------------------------------------
  // TAP BIST request
  // ----------------------------------------------------------------------------
  // The previous value is forced to 1 while the ring is not ready, so a
  // request level that is already high when the ring leaves reset is no edge.
  logic tap_request_sync;
  logic tap_previous;
  logic tap_rise;
  logic ahb_claim;
  logic tap_accept;

  nxr_sync #(
    .STAGES (2)
  ) u_tap_sync (
    .clk (clk),
    .d   (tap_request),
    .q   (tap_request_sync)
  );

  always_ff @(posedge clk) begin
    tap_previous <= ~ring_ready | tap_request_sync;
  end

  // An AHB request that needs IDLE wins in the same cycle. Reads, STOP and
  // requests answered with ERROR leave the TAP request alone.
  assign tap_rise   = ring_ready & tap_request_sync & ~tap_previous;
  assign ahb_claim  = load_begin | arm | bist_go | step_write;
  assign tap_accept = tap_rise & (owner == IDLE) & ~ahb_claim;

  // The TAP samples the refusal up to three TCK cycles late, so only the
  // request's fall clears it, not the ring reset.
  always_ff @(posedge clk) begin
    if (!tap_request_sync) begin
      tap_refused <= 1'b0;
    end else if (tap_rise && !tap_accept) begin
      tap_refused <= 1'b1;
    end
  end

  assign bist_start = (owner == IDLE) & (bist_go | tap_accept);

  // ----------------------------------------------------------------------------
  // Slot counter mirror
  // ----------------------------------------------------------------------------
  // The same counter as in every hop, fed by the pipeline head instead of the
  // hop port, so it runs exactly the pipeline depth ahead of the hops.
  logic                 mirror_start;
  logic                 mirror_run;
  logic                 mirror_active;
  logic [ADDR_BITS-1:0] mirror_slot;
  logic                 mirror_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mirror_start <= 1'b0;
      mirror_run   <= 1'b0;
    end else begin
      mirror_start <= slot_start;
      mirror_run   <= slot_run;
    end
  end

  assign mirror_end = (mirror_slot == step_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mirror_active <= 1'b0;
    end else if (mirror_start && mirror_run) begin
      mirror_active <= 1'b1;
    end else if (mirror_end && !mirror_run) begin
      mirror_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mirror_start && mirror_run) begin
      mirror_slot <= '0;
    end else if (mirror_active) begin
      mirror_slot <= mirror_end ? '0 : mirror_slot + 1'b1;
    end
  end

  assign running = mirror_active;

  // ----------------------------------------------------------------------------
  // Owner state
  // ----------------------------------------------------------------------------
  logic                  step_sync_q;
  logic                  waiting;
  logic                  stopped;
  logic [DRAIN_BITS-1:0] drain_count;
  logic                  drained;

  always_ff @(posedge clk) begin
    step_sync_q <= step_sync;
  end

  assign stopped = (owner == RUN) & ~waiting & ~slot_run & ~mirror_start & ~mirror_active;
  assign drained = stopped & (&drain_count);

  always_ff @(posedge clk) begin
    if (!rst_n || !stopped) begin
      drain_count <= '0;
    end else begin
      drain_count <= drain_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner      <= IDLE;
      waiting    <= 1'b0;
      slot_start <= 1'b0;
      slot_run   <= 1'b0;
      step_last  <= '1;
    end else begin
      slot_start <= 1'b0;

      case (owner)
        IDLE: begin
          if (load_begin) begin
            owner <= LOAD;
          end else if (arm) begin
            owner   <= RUN;
            waiting <= 1'b1;
          end else if (bist_start) begin
            owner <= BIST;
          end
          if (step_write) begin
            step_last <= step_value;
          end
        end

        LOAD: begin
          if (load_end) begin
            owner <= IDLE;
          end
        end

        BIST: begin
          if (bist_done) begin
            owner <= IDLE;
          end
        end

        RUN: begin
          // A stop in the same cycle as step_sync cancels the start
          if (waiting) begin
            if (stop) begin
              owner   <= IDLE;
              waiting <= 1'b0;
            end else if (step_sync_q) begin
              waiting    <= 1'b0;
              slot_start <= 1'b1;
              slot_run   <= 1'b1;
            end
          end else begin
            if (stop) begin
              slot_run <= 1'b0;
            end
            if (drained) begin
              owner <= IDLE;
            end
          end
        end

        default: begin
          owner <= IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Memory access port
  // ----------------------------------------------------------------------------
  logic select_next;
  logic read_next;
  logic write_next;
  logic access_clk;

  assign read_next   = ((owner == LOAD) & load_read) | ((owner == BIST) & bist_read);
  assign write_next  = ((owner == LOAD) & load_write) | ((owner == BIST) & bist_write);
  assign select_next = read_next | write_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_select     <= 1'b0;
      mem_read       <= 1'b0;
      mem_write      <= 1'b0;
      mem_bist_mode  <= 1'b0;
      mem_bist_clear <= 1'b0;
    end else begin
      mem_select     <= select_next;
      mem_read       <= read_next;
      mem_write      <= write_next;
      mem_bist_mode  <= (owner == BIST);
      mem_bist_clear <= (owner == BIST) & bist_clear;
    end
  end

  nxr_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (select_next),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    mem_hop   <= load_hop;
    mem_dir   <= load_dir;
    mem_addr  <= (owner == BIST) ? bist_addr : load_addr;
    mem_wdata <= (owner == BIST) ? {WORD_BITS{bist_data}} : load_wdata;
  end

endmodule
