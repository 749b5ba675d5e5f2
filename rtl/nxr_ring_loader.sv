// ----------------------------------------------------------------------------
// nxr_ring_loader.sv   Ring side of the AHB request crossing
// ----------------------------------------------------------------------------

module nxr_ring_loader
  import nxr_pkg::*;
#(
  parameter int HOPS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_ready,

  input  logic                     request,
  input  logic [15:2]              request_addr,
  input  logic                     request_write,
  input  logic [31:0]              request_wdata,
  output logic                     ack,
  output logic [31:0]              response_rdata,
  output logic                     response_error,

  input  logic [1:0]               state,
  input  logic                     running,
  input  logic [ADDR_BITS-1:0]     step_last,
  input  logic                     bist_done,
  input  logic                     bist_pass,
  input  logic [2*HOPS-1:0]        bist_fail,

  output logic                     load_begin,
  output logic                     load_end,
  output logic                     arm,
  output logic                     stop,
  output logic                     bist_go,
  output logic                     step_write,
  output logic [ADDR_BITS-1:0]     step_value,

  output logic                     mem_read,
  output logic                     mem_write,
  output logic [$clog2(HOPS)-1:0]  mem_hop,
  output logic                     mem_dir,
  output logic [ADDR_BITS-1:0]     mem_addr,
  output logic [WORD_BITS-1:0]     mem_wdata,
  input  logic [WORD_BITS-1:0]     rdata
);

  localparam int HOP_BITS = $clog2(HOPS);

  // Last wait cycle of a window read: head register, HOPS pipeline stages,
  // the hop's command register and two hop cycles, then HOPS gather stages
  // for the hop furthest east
  localparam int READ_LAST  = 2 * HOPS + 3;
  localparam int COUNT_BITS = $clog2(READ_LAST + 1);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN  = 2'd3;

  localparam logic [2:0] REG_CTRL   = 3'd4;
  localparam logic [2:0] REG_STEP   = 3'd5;
  localparam logic [2:0] REG_STATUS = 3'd6;

  typedef enum logic [2:0] {
    L_IDLE,
    L_DECODE,
    L_READ,
    L_WAIT,
    L_WRITE,
    L_ACK
  } loader_t;

  loader_t lstate;

  // ----------------------------------------------------------------------------
  // Request capture
  // ----------------------------------------------------------------------------
  // After a ring reset or a withdrawn request, the request must be seen low
  // before a new one is taken, so a stale request is never repeated.
  logic        request_sync;
  logic        armed;
  logic        withdrawn;
  logic        accept;
  logic [15:2] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;

  nxr_sync #(
    .STAGES (2)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign accept = (lstate == L_IDLE) & request_sync & armed & ring_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end else if (accept) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      withdrawn <= 1'b0;
    end else if (!request_sync) begin
      withdrawn <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      addr_q  <= request_addr;
      write_q <= request_write;
      wdata_q <= request_wdata;
    end
  end

  // ----------------------------------------------------------------------------
  // Register decode
  // ----------------------------------------------------------------------------
  logic        window;
  logic [2:0]  register_index;
  logic        half;
  logic        ctrl_arm;
  logic        ctrl_stop;
  logic        ctrl_bist;
  logic        decode_error;
  logic [31:0] decode_rdata;

  assign window         = addr_q[15];
  assign register_index = addr_q[4:2];
  assign half           = addr_q[2];

  // Exactly one of the three command bits
  assign ctrl_arm  = (wdata_q[2:0] == 3'b001);
  assign ctrl_stop = (wdata_q[2:0] == 3'b010);
  assign ctrl_bist = (wdata_q[2:0] == 3'b100);

  always_comb begin
    decode_error = 1'b0;
    decode_rdata = '0;
    arm          = 1'b0;
    stop         = 1'b0;
    bist_go      = 1'b0;
    step_write   = 1'b0;
    load_begin   = 1'b0;

    if (lstate == L_DECODE) begin
      if (window) begin
        load_begin   = (state == IDLE);
        decode_error = (state != IDLE);
      end else begin
        case (register_index)
          REG_CTRL: begin
            arm          = ctrl_arm & (state == IDLE);
            stop         = ctrl_stop & (state == RUN);
            bist_go      = ctrl_bist & (state == IDLE);
            decode_error = ~(arm | bist_go | (ctrl_stop & ((state == IDLE) | (state == RUN))));
          end
          REG_STEP: begin
            step_write   = write_q & (state == IDLE);
            decode_error = write_q & (state != IDLE);
            decode_rdata = 32'(step_last);
          end
          REG_STATUS: begin
            decode_rdata = 32'({bist_pass & bist_done, bist_done, running, state});
          end
          default: begin
            decode_rdata = 32'(bist_done ? bist_fail : '0);
          end
        endcase
      end
    end
  end

  assign step_value = wdata_q[ADDR_BITS-1:0];

  // ----------------------------------------------------------------------------
  // Window access
  // ----------------------------------------------------------------------------
  // A window write reads the whole word first and writes it back with only
  // its own half replaced.
  logic [COUNT_BITS-1:0] wait_count;
  logic                  wait_done;
  logic [WORD_BITS-1:0]  word;
  logic [WORD_BITS-1:0]  word_next;

  assign word_next = word | rdata;
  assign wait_done = (wait_count == COUNT_BITS'(READ_LAST));

  always_ff @(posedge clk) begin
    if (lstate == L_READ) begin
      wait_count <= '0;
      word       <= '0;
    end else if (lstate == L_WAIT) begin
      wait_count <= wait_count + 1'b1;
      word       <= word_next;
    end
  end

  assign mem_read  = (lstate == L_READ);
  assign mem_write = (lstate == L_WRITE);
  assign mem_hop   = addr_q[12 +: HOP_BITS];
  assign mem_dir   = addr_q[11];
  assign mem_addr  = addr_q[10:3];
  assign mem_wdata = half ? {wdata_q, word[31:0]} : {word[63:32], wdata_q};
  assign load_end  = ((lstate == L_WAIT) & wait_done & ~write_q) | (lstate == L_WRITE);

  // ----------------------------------------------------------------------------
  // Response
  // ----------------------------------------------------------------------------
  logic        respond;
  logic [31:0] respond_rdata;
  logic        respond_error;

  always_comb begin
    respond       = 1'b0;
    respond_rdata = decode_rdata;
    respond_error = decode_error;

    case (lstate)
      L_DECODE: respond = ~window | decode_error;
      L_WAIT:   respond = wait_done & ~write_q;
      L_WRITE:  respond = 1'b1;
      default:  respond = 1'b0;
    endcase

    // The last wait cycle still carries data from the hop furthest east
    if (lstate != L_DECODE) begin
      respond_rdata = half ? word_next[63:32] : word_next[31:0];
      respond_error = 1'b0;
    end
  end

  // The fabric side copies the response up to two of its cycles after the
  // acknowledge, even when a ring reset has cleared the acknowledge since, so
  // the ring reset leaves the response as it is.
  always_ff @(posedge clk) begin
    if (respond) begin
      response_rdata <= respond_rdata;
      response_error <= respond_error;
    end
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------
  // A request withdrawn by a fabric reset is carried out but never
  // acknowledged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lstate <= L_IDLE;
      ack    <= 1'b0;
    end else begin
      case (lstate)
        L_IDLE: begin
          if (accept) begin
            lstate <= L_DECODE;
          end
        end

        L_DECODE: begin
          if (window && !decode_error) begin
            lstate <= L_READ;
          end
        end

        L_READ: begin
          lstate <= L_WAIT;
        end

        L_WAIT: begin
          if (wait_done && write_q) begin
            lstate <= L_WRITE;
          end
        end

        L_ACK: begin
          if (!request_sync) begin
            lstate <= L_IDLE;
            ack    <= 1'b0;
          end
        end

        default: begin
          lstate <= L_IDLE;
        end
      endcase

      if (respond) begin
        if (withdrawn || !request_sync) begin
          lstate <= L_IDLE;
        end else begin
          lstate <= L_ACK;
          ack    <= 1'b1;
        end
      end
    end
  end

endmodule
