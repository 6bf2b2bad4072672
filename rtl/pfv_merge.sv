// Verdict merge: keeps the flow tag of every open packet and releases verdicts in packet order.
// Each opened packet takes the order-queue entry of its sequence number, and the head packet is
// released once it is closed and no lane holds a descriptor or a match of it. Matches of the head
// packet are popped from the lanes into an accumulator as they appear, so no match queue waits on
// its own packet. A released verdict goes to the port register when that is free, else to a skid
// register, so vd_ready only selects what the port register loads and never reaches the queue.
module pfv_merge #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_core_n,
  input  logic                 test_mode,

  // packets from the walker
  input  logic                 pkt_open,
  input  logic [15:0]          pkt_flow,
  input  logic [1:0]           pkt_close_count,

  // lane progress and matches
  input  logic [LANES-1:0]     lane_busy,
  input  logic [8*LANES-1:0]   lane_seq,
  input  logic [LANES-1:0]     match_valid,
  input  logic [8*LANES-1:0]   match_seq,
  input  logic [6*LANES-1:0]   match_group,
  output logic [LANES-1:0]     match_pop,

  // queue state
  output logic                 oq_room,
  output logic                 oq_empty,

  // verdict port
  output logic                 vd_valid_q,
  input  logic                 vd_ready,
  output logic [63:0]          vd_match,
  output logic [15:0]          vd_flow,
  output logic                 ev_verdict
);

  localparam int DEPTH = 128;

  // Highest fill that leaves 8 entries for packets the walker has already taken
  localparam logic [7:0] ROOM_LIMIT = 8'd120;

  logic [7:0]             alloc_seq;
  logic [7:0]             close_seq;
  logic [7:0]             head_seq;
  logic [7:0]             used_count;
  logic [7:0]             used_next;
  logic [DEPTH-1:0][15:0] tag_store;
  logic [15:0]            head_tag;

  logic [LANES-1:0]       lane_on_head;
  logic [LANES-1:0]       match_on_head;
  logic [LANES-1:0]       pop_now;
  logic [63:0]            popped_groups;
  logic [63:0]            head_match;

  logic                   head_closed;
  logic                   release_head;
  logic                   port_load;
  logic                   vd_valid_next;
  logic                   skid_valid;
  logic                   skid_valid_next;
  logic                   skid_clk;
  logic [63:0]            skid_match;
  logic [15:0]            skid_flow;

  // Order queue pointers
  assign used_next = used_count + {7'd0, pkt_open} - {7'd0, release_head};

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      alloc_seq <= 8'd0;
      close_seq <= 8'd0;
      head_seq <= 8'd0;
      used_count <= 8'd0;
      oq_room <= 1'b0;
      oq_empty <= 1'b1;
    end else begin
      alloc_seq <= alloc_seq + {7'd0, pkt_open};
      close_seq <= close_seq + {6'd0, pkt_close_count};
      head_seq <= head_seq + {7'd0, release_head};
      used_count <= used_next;
      oq_room <= used_next <= ROOM_LIMIT;
      oq_empty <= used_next == 8'd0 && !vd_valid_next;
    end
  end

  // Flow tag store, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        write_enable;
    logic        entry_clk;
    logic [15:0] flow_q;

    assign write_enable = pkt_open && alloc_seq[6:0] == 7'(entry);

    pfv_icg u_icg (
      .clk       (clk),
      .enable    (write_enable),
      .test_en   (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flow_q <= pkt_flow;
    end

    assign tag_store[entry] = flow_q;
  end

  assign head_tag = tag_store[head_seq[6:0]];

  // Head packet checks
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_on_head[lane] = lane_busy[lane] && lane_seq[8*lane +: 8] == head_seq;
    assign match_on_head[lane] = match_valid[lane] && match_seq[8*lane +: 8] == head_seq;
  end

  // A popped match stays at the lane's output for one more cycle, so that lane is not popped
  // again then, and its stale match keeps the head from being released until the next one shows.
  assign pop_now = match_on_head & ~match_pop;

  always_comb begin
    popped_groups = 64'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pop_now[lane]) begin
        popped_groups[match_group[6*lane +: 6]] = 1'b1;
      end
    end
  end

  assign head_closed = close_seq != head_seq;
  assign release_head = head_closed && lane_on_head == '0 && match_on_head == '0 && !skid_valid;

  // Match accumulation
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      match_pop <= '0;
      head_match <= 64'd0;
    end else begin
      match_pop <= pop_now;
      head_match <= release_head ? 64'd0 : head_match | popped_groups;
    end
  end

  // Skid register, loaded with every released verdict and used only when the port register is busy
  pfv_icg u_skid_icg (
    .clk       (clk),
    .enable    (release_head),
    .test_en   (test_mode),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_match <= head_match;
    skid_flow <= head_tag;
  end

  // Port register: a verdict stays until it is taken, and vd_ready only selects its load
  assign port_load = vd_ready || !vd_valid_q;
  assign vd_valid_next = port_load ? skid_valid || release_head : 1'b1;
  assign skid_valid_next = !port_load && (skid_valid || release_head);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      vd_valid_q <= 1'b0;
      skid_valid <= 1'b0;
      ev_verdict <= 1'b0;
      vd_match <= 64'd0;
      vd_flow <= 16'd0;
    end else begin
      vd_valid_q <= vd_valid_next;
      skid_valid <= skid_valid_next;
      ev_verdict <= vd_valid_q && vd_ready;
      if (port_load) begin
        vd_match <= skid_valid ? skid_match : head_match;
        vd_flow <= skid_valid ? skid_flow : head_tag;
      end
    end
  end

endmodule
