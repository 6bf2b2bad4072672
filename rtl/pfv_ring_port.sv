// Core side of the ring: performs ring requests on the table-write bus and answers status reads.
// A request is taken once its synchronized req is seen while armed, copied into core registers and
// then acknowledged, and ack falls when req has fallen. The port is disarmed by a core reset and
// while the ring is in reset, and re-arms only after seeing req low, so a request cut by either
// reset is dropped rather than performed late.
module pfv_ring_port #(
  parameter int LANES = 8
) (
  input  logic           clk,
  input  logic           rst_core_n,
  input  logic           test_mode,

  // handshake with the ring domain
  input  logic           rst_ring_port_n,
  input  logic           req,
  input  logic           req_read,
  input  logic [2:0]     req_space,
  input  logic [15:0]    req_addr,
  input  logic [127:0]   req_data,
  output logic           ack,
  output logic           armed,
  output logic [63:0]    read_data,

  // control and status
  output logic           enable,
  output logic           ring_idle,
  input  logic           mbist_hold,
  input  logic           mbist_clear_enable,
  input  logic           mbist_done,
  input  logic           mbist_active,
  input  logic           walker_idle,
  input  logic           oq_empty,

  // event pulses
  input  logic           ev_verdict,
  input  logic           ev_opened,
  input  logic           ev_kept,
  input  logic           ev_dropped,
  input  logic           ev_sop_close,
  input  logic           ev_outside,
  input  logic           ev_cut,

  // table-write bus
  output logic           tw_valid,
  output logic [2:0]     tw_space,
  output logic [15:0]    tw_addr,
  output logic [127:0]   tw_data,
  input  logic           tw_ready
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WRITE,
    ACK
  } port_state_t;

  localparam logic [63:0] ID_VALUE = {40'd0, 4'd1, 4'(LANES), 16'h5046};

  port_state_t  state_q;
  port_state_t  state_next;
  logic         req_sync;
  logic         ring_port_sync;
  logic         ring_down;
  logic         accept;
  logic         abandon;
  logic         capture_clk;
  logic         read_clk;
  logic         read_load;
  logic         control_write;
  logic         table_write;
  logic         req_read_q;
  logic [63:0]  read_value;
  logic [63:0]  state_value;

  logic [31:0]  count_verdict;
  logic [31:0]  count_opened;
  logic [31:0]  count_kept;
  logic [31:0]  count_dropped;
  logic [31:0]  count_sop_close;
  logic [31:0]  count_outside;
  logic [31:0]  count_cut;

  // Crossings from the ring domain
  pfv_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  pfv_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ring_reset_sync (
    .clk (clk),
    .d   (rst_ring_port_n),
    .q   (ring_port_sync)
  );

  assign ring_down = !ring_port_sync;

  // Arming: a req already high when the port comes out of reset is never taken
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      armed <= 1'b0;
    end else if (ring_down) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  // Request sequence. During a memory test a write waits and a read is still answered. The ring
  // holds req_read stable while req is high.
  assign accept = state_q == IDLE && armed && req_sync && !ring_down && (req_read || !mbist_hold);

  // A ring reset drops the request in progress, so it is never performed after the ring restarts
  assign abandon = ring_down;

  assign control_write = state_q == DECODE && !req_read_q && tw_space == 3'd0;
  assign table_write = state_q == DECODE && !req_read_q && tw_space != 3'd0 && tw_space <= 3'd4;

  always_comb begin
    state_next = state_q;
    if (abandon) begin
      state_next = IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_next = DECODE;
          end
        end
        DECODE: begin
          state_next = table_write ? WRITE : ACK;
        end
        WRITE: begin
          if (tw_ready) begin
            state_next = ACK;
          end
        end
        ACK: begin
          if (!req_sync) begin
            state_next = IDLE;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      state_q <= IDLE;
      ack <= 1'b0;
      tw_valid <= 1'b0;
      ring_idle <= 1'b1;
    end else begin
      state_q <= state_next;
      ack <= state_next == ACK;
      tw_valid <= state_next == WRITE;
      ring_idle <= state_next == IDLE || state_next == ACK;
    end
  end

  // Request copy, taken while the ring holds it stable under req
  pfv_icg u_capture_icg (
    .clk       (clk),
    .enable    (accept),
    .test_en   (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    req_read_q <= req_read;
    tw_space <= req_space;
    tw_addr <= req_addr;
    tw_data <= req_data;
  end

  // Control register
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      enable <= 1'b0;
    end else if (mbist_clear_enable) begin
      enable <= 1'b0;
    end else if (control_write && !abandon && tw_addr == 16'h0001) begin
      enable <= tw_data[0];
    end
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      count_verdict <= 32'd0;
      count_opened <= 32'd0;
      count_kept <= 32'd0;
      count_dropped <= 32'd0;
      count_sop_close <= 32'd0;
      count_outside <= 32'd0;
      count_cut <= 32'd0;
    end else begin
      count_verdict <= count_verdict + {31'd0, ev_verdict};
      count_opened <= count_opened + {31'd0, ev_opened};
      count_kept <= count_kept + {31'd0, ev_kept};
      count_dropped <= count_dropped + {31'd0, ev_dropped};
      count_sop_close <= count_sop_close + {31'd0, ev_sop_close};
      count_outside <= count_outside + {31'd0, ev_outside};
      count_cut <= count_cut + {31'd0, ev_cut};
    end
  end

  // Status read
  assign state_value = {59'd0, oq_empty, walker_idle, mbist_done, mbist_active, enable};

  always_comb begin
    case (tw_addr)
      16'h0000: read_value = ID_VALUE;
      16'h0001: read_value = {63'd0, enable};
      16'h0002: read_value = state_value;
      16'h0010: read_value = {32'd0, count_verdict};
      16'h0011: read_value = {32'd0, count_opened};
      16'h0012: read_value = {32'd0, count_kept};
      16'h0013: read_value = {32'd0, count_dropped};
      16'h0014: read_value = {32'd0, count_sop_close};
      16'h0015: read_value = {32'd0, count_outside};
      16'h0016: read_value = {32'd0, count_cut};
      default: read_value = 64'd0;
    endcase
  end

  // Read data stays stable under ack for the ring domain
  assign read_load = state_q == DECODE && req_read_q && tw_space == 3'd0;

  pfv_icg u_read_icg (
    .clk       (clk),
    .enable    (read_load),
    .test_en   (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
