// Ring node: forwards every ring byte through one register and acts on frames addressed to this block.
// A write frame becomes a request to the core once its last byte has passed, and a status read
// becomes one as soon as its address has passed, so the answer can replace bytes B11 to B19 of the
// same frame. Requests cross to the core by a four-phase req/ack handshake. A write that finds the
// core in reset waits for it, a request cut by a core reset is given up, and a frame that comes
// while a request is pending is dropped.
module pfv_ring #(
  parameter int LANES = 8
) (
  // ring domain
  input  logic           ring_clk,
  input  logic           rst_ring_n,
  input  logic           rst_ring_port_n,
  input  logic [7:0]     ring_in,
  input  logic [2:0]     ring_id,
  output logic [7:0]     ring_out_q,

  // core domain
  input  logic           clk,
  input  logic           rst_core_n,
  input  logic           rst_core_port_n,
  input  logic           test_mode,

  output logic           enable,
  output logic           ring_idle,
  input  logic           mbist_hold,
  input  logic           mbist_clear_enable,
  input  logic           mbist_done,
  input  logic           mbist_active,
  input  logic           walker_idle,
  input  logic           oq_empty,

  input  logic           ev_verdict,
  input  logic           ev_opened,
  input  logic           ev_kept,
  input  logic           ev_dropped,
  input  logic           ev_sop_close,
  input  logic           ev_outside,
  input  logic           ev_cut,

  output logic           tw_valid,
  output logic [2:0]     tw_space,
  output logic [15:0]    tw_addr,
  output logic [127:0]   tw_data,
  input  logic           tw_ready
);

  localparam logic [4:0]  LAST_BYTE = 5'd19;
  localparam logic [15:0] ADDR_FRAMES_DROPPED = 16'h0020;
  localparam logic [15:0] ADDR_WRITES_ABANDONED = 16'h0021;

  logic          in_frame;
  logic [4:0]    byte_index;
  logic          frame_start;
  logic          frame_end;
  logic          frame_read;
  logic          frame_for_us;
  logic [151:0]  frame_bytes;

  logic          act_write;
  logic          act_read;
  logic [7:0]    write_space;
  logic [7:0]    read_space;
  logic [15:0]   read_addr;
  logic          start_write;
  logic          start_read;
  logic          local_read;

  logic          ack;
  logic          armed;
  logic [63:0]   read_data;
  logic          ack_sync;
  logic          armed_sync;
  logic          core_port_sync;
  logic          core_ready;
  logic          busy;
  logic          write_take;
  logic          read_launch;
  logic          load_request;
  logic          write_pending;
  logic          raise_write;
  logic          frame_dropped;
  logic          abandon;
  logic          request_clk;

  logic          req;
  logic          req_read;
  logic [2:0]    req_space;
  logic [15:0]   req_addr;
  logic [127:0]  req_data;

  logic          read_waiting;
  logic          answer_valid;
  logic [63:0]   answer;
  logic          answer_active;
  logic          answer_first;
  logic [2:0]    answer_index;
  logic [7:0]    out_byte;

  logic [31:0]   frames_dropped;
  logic [31:0]   writes_abandoned;

  // Frame position
  assign frame_start = !in_frame && ring_in[7];
  assign frame_end = in_frame && byte_index == LAST_BYTE;

  always_ff @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      in_frame <= 1'b0;
      byte_index <= 5'd0;
      frame_read <= 1'b0;
      frame_for_us <= 1'b0;
    end else if (frame_start) begin
      in_frame <= 1'b1;
      byte_index <= 5'd1;
      frame_read <= ring_in[6];
      frame_for_us <= ring_in[5:3] == 3'd0 && ring_in[2:0] == ring_id;
    end else if (in_frame) begin
      in_frame <= !frame_end;
      byte_index <= byte_index + 5'd1;
    end
  end

  // Frame bytes shift through with no enable, so the last 19 bytes are always at hand
  always_ff @(posedge ring_clk) begin
    frame_bytes <= {ring_in, frame_bytes[151:8]};
  end

  // Action points: a write after B19, a read after B3
  always_ff @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      act_write <= 1'b0;
      act_read <= 1'b0;
    end else begin
      act_write <= frame_end && frame_for_us && !frame_read;
      act_read <= in_frame && byte_index == 5'd3 && frame_for_us && frame_read;
    end
  end

  // After B19 the shift register holds B1 in its low byte, and after B3 it holds B3 on top
  assign write_space = frame_bytes[7:0];
  assign read_space = frame_bytes[135:128];
  assign read_addr = frame_bytes[151:136];

  assign start_write = act_write && write_space <= 8'd4;
  assign local_read = act_read && read_space == 8'd0 && (read_addr == ADDR_FRAMES_DROPPED || read_addr == ADDR_WRITES_ABANDONED);
  assign start_read = act_read && read_space == 8'd0 && !local_read;

  // Crossings from the core domain
  pfv_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  pfv_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_armed_sync (
    .clk (ring_clk),
    .d   (armed),
    .q   (armed_sync)
  );

  pfv_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_sync (
    .clk (ring_clk),
    .d   (rst_core_port_n),
    .q   (core_port_sync)
  );

  // The core reset pin is watched as well as the armed flag, so a request is given up even while
  // the core clock is stopped in reset.
  assign core_ready = core_port_sync && armed_sync;
  assign busy = req || write_pending || ack_sync;

  // A read that finds the core in reset is not answered and not counted
  assign write_take = start_write && !busy;
  assign read_launch = start_read && !busy && core_ready;
  assign load_request = write_take || read_launch;
  assign frame_dropped = (start_write || start_read) && busy;
  assign raise_write = write_pending && core_ready;
  assign abandon = req && !ack_sync && !core_ready;

  // Request handshake
  always_ff @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      req <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_take || (write_pending && !raise_write);
      if (read_launch || raise_write) begin
        req <= 1'b1;
      end else if (ack_sync || abandon) begin
        req <= 1'b0;
      end
    end
  end

  // Request register, stable from the frame's action point until the handshake ends
  pfv_icg u_request_icg (
    .clk       (ring_clk),
    .enable    (load_request),
    .test_en   (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_read <= act_read;
    req_space <= act_read ? read_space[2:0] : write_space[2:0];
    req_addr <= act_read ? read_addr : frame_bytes[23:8];
    req_data <= frame_bytes[151:24];
  end

  // Read answer for the frame in flight
  always_ff @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      read_waiting <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      read_waiting <= (read_waiting && !frame_end && !ack_sync) || read_launch;
      answer_valid <= (answer_valid && !frame_start) || local_read || (req && ack_sync && read_waiting);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (local_read) begin
      answer <= {32'd0, read_addr[0] ? writes_abandoned : frames_dropped};
    end else if (req && ack_sync && read_waiting) begin
      answer <= read_data;
    end
  end

  // Read substitution: B11 becomes 8'h01 and B12 to B19 carry the answer, low byte first
  assign answer_first = in_frame && byte_index == 5'd11 && answer_valid;
  assign answer_index = 3'(byte_index - 5'd12);

  always_ff @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      answer_active <= 1'b0;
    end else begin
      answer_active <= answer_first || (answer_active && !frame_end);
    end
  end

  always_comb begin
    out_byte = ring_in;
    if (answer_first) begin
      out_byte = 8'h01;
    end else if (answer_active) begin
      out_byte = answer[8*answer_index +: 8];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      ring_out_q <= 8'h00;
    end else begin
      ring_out_q <= out_byte;
    end
  end

  // Ring-domain counters
  always_ff @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      frames_dropped <= 32'd0;
      writes_abandoned <= 32'd0;
    end else begin
      frames_dropped <= frames_dropped + {31'd0, frame_dropped};
      writes_abandoned <= writes_abandoned + {31'd0, abandon && !req_read};
    end
  end

  // Core side
  pfv_ring_port #(
    .LANES (LANES)
  ) u_port (
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .test_mode          (test_mode),
    .rst_ring_port_n    (rst_ring_port_n),
    .req                (req),
    .req_read           (req_read),
    .req_space          (req_space),
    .req_addr           (req_addr),
    .req_data           (req_data),
    .ack                (ack),
    .armed              (armed),
    .read_data          (read_data),
    .enable             (enable),
    .ring_idle          (ring_idle),
    .mbist_hold         (mbist_hold),
    .mbist_clear_enable (mbist_clear_enable),
    .mbist_done         (mbist_done),
    .mbist_active       (mbist_active),
    .walker_idle        (walker_idle),
    .oq_empty           (oq_empty),
    .ev_verdict         (ev_verdict),
    .ev_opened          (ev_opened),
    .ev_kept            (ev_kept),
    .ev_dropped         (ev_dropped),
    .ev_sop_close       (ev_sop_close),
    .ev_outside         (ev_outside),
    .ev_cut             (ev_cut),
    .tw_valid           (tw_valid),
    .tw_space           (tw_space),
    .tw_addr            (tw_addr),
    .tw_data            (tw_data),
    .tw_ready           (tw_ready)
  );

endmodule
