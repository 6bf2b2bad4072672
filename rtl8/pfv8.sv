// Protocol-field verifier: field stream in, one verdict per packet out, tables loaded over the byte ring.
// The walker splits the stream into records, keeps those a rule group covers and writes them into the
// field buffer. The lanes run each kept record through their own DFA, and the merge releases one verdict
// per packet in packet order. The ring node loads every table, and MBIST is run from the TAP.
module pfv8 #(
  parameter int LANES = 8
) (
  // core
  input  logic          clk,
  input  logic          rst_n,

  // field stream
  input  logic          fs_valid,
  output logic          fs_ready,
  input  logic [255:0]  fs_data,
  input  logic [5:0]    fs_bytes,
  input  logic          fs_sop,
  input  logic          fs_eop,
  input  logic [7:0]    fs_type,
  input  logic [15:0]   fs_flow,

  // verdict
  output logic          vd_valid,
  input  logic          vd_ready,
  output logic [63:0]   vd_match,
  output logic [15:0]   vd_flow,

  // ring
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [7:0]    ring_in,
  output logic [7:0]    ring_out,
  input  logic [2:0]    ring_id,

  // test
  input  logic          tck,
  input  logic          trst_n,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  output logic          tdo_en,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // Resets
  logic                 rst_core_port_n;
  logic                 rst_core_n;
  logic                 rst_ring_port_n;
  logic                 rst_ring_n;

  // Port registers
  logic                 fs_ready_q;
  logic                 vd_valid_q;
  logic [7:0]           ring_out_q;

  // Control and status
  logic                 enable;
  logic                 ring_idle;
  logic                 walker_idle;
  logic                 oq_room;
  logic                 oq_empty;

  // Table lookup
  logic                 walker_hold;
  logic                 lookup_valid;
  logic [7:0]           lookup_type;
  logic                 lookup_idle;
  logic                 entry_valid;
  logic [LANES-1:0]     entry_lanes;
  logic [7:0]           entry_root;
  logic                 entry_fold;

  // Buffer rows
  logic                 row_write;
  logic                 row_bank;
  logic [5:0]           row_index;
  logic [255:0]         row_data;

  // Descriptors
  logic [LANES-1:0]     credit_ok;
  logic [1:0]           bank_free;
  logic                 reserve_valid;
  logic [LANES-1:0]     reserve_lanes;
  logic                 desc_valid;
  logic [LANES-1:0]     desc_lanes;
  logic                 desc_bank;
  logic [5:0]           desc_row;
  logic [4:0]           desc_offset;
  logic [7:0]           desc_length;
  logic [7:0]           desc_root;
  logic [7:0]           desc_seq;

  // Packets
  logic                 pkt_open;
  logic [15:0]          pkt_flow;
  logic [1:0]           pkt_close_count;

  // Events
  logic                 ev_kept;
  logic                 ev_dropped;
  logic                 ev_sop_close;
  logic                 ev_outside;
  logic                 ev_cut;
  logic                 ev_opened;
  logic                 ev_verdict;

  // Lane queues
  logic [LANES-1:0]     fetch_valid;
  logic [LANES-1:0]     fetch_bank;
  logic [6*LANES-1:0]   fetch_row;
  logic [5*LANES-1:0]   fetch_offset;
  logic [8*LANES-1:0]   fetch_length;
  logic [5*LANES-1:0]   fetch_index;
  logic [LANES-1:0]     fetch_take;
  logic [LANES-1:0]     step_valid;
  logic [LANES-1:0]     step_bank;
  logic [5*LANES-1:0]   step_offset;
  logic [8*LANES-1:0]   step_length;
  logic [8*LANES-1:0]   step_root;
  logic [8*LANES-1:0]   step_seq;
  logic [5*LANES-1:0]   step_index;
  logic [LANES-1:0]     step_take;
  logic [5*LANES-1:0]   queue_tail;
  logic [LANES-1:0]     release_valid;
  logic [LANES-1:0]     release_bank;
  logic [LANES-1:0]     active;
  logic [8*LANES-1:0]   active_seq;

  // Row reads
  logic [LANES-1:0]     req_valid;
  logic [LANES-1:0]     req_bank;
  logic [6*LANES-1:0]   req_row;
  logic [1:0]           rd_valid;
  logic [11:0]          rd_row;
  logic [511:0]         rd_data;

  // Lane results
  logic [LANES-1:0]     lane_busy;
  logic [8*LANES-1:0]   lane_seq;
  logic [LANES-1:0]     match_valid;
  logic [8*LANES-1:0]   match_seq;
  logic [6*LANES-1:0]   match_group;
  logic [LANES-1:0]     match_pop;

  // Table writes
  logic                 tw_valid;
  logic [2:0]           tw_space;
  logic [15:0]          tw_addr;
  logic [127:0]         tw_data;
  logic                 tw_ready;
  logic                 tw_ready_table;
  logic [LANES-1:0]     tw_ready_dfa;

  // Memory test
  logic                 mbist_start;
  logic [2:0]           mbist_groups;
  logic                 mbist_done;
  logic [13:0]          mbist_fail;
  logic                 mbist_hold;
  logic                 mbist_clear_enable;
  logic                 mbist_active;
  logic                 test_en_dfa;
  logic                 test_en_fbuf;
  logic                 test_en_rgt;
  logic                 test_we;
  logic [7:0]           test_addr;
  logic                 test_bit;
  logic                 test_check;
  logic                 test_expect;
  logic                 test_clear;
  logic                 test_checker;
  logic [LANES-1:0]     test_fail_dfa;
  logic [1:0]           test_fail_fbuf;
  logic [1:0]           test_fail_rgt;

  // Scan ports are stitched after synthesis
  logic [8:0]           scan_unused;

  // Reset synchronizers
  pfv_rst_sync u_rst_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_n    (rst_core_port_n),
    .rst_n_out (rst_core_n)
  );

  pfv_rst_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .port_n    (rst_ring_port_n),
    .rst_n_out (rst_ring_n)
  );

  // The port gates stop every transfer as soon as a reset pin asserts, before any clock edge
  assign fs_ready = fs_ready_q & rst_core_port_n;
  assign vd_valid = vd_valid_q & rst_core_port_n;
  assign ring_out = rst_ring_port_n ? ring_out_q : 8'h00;

  assign scan_out = 8'h00;
  assign scan_unused = {scan_en, scan_in};

  // Field walker
  pfv_walker #(
    .LANES (LANES)
  ) u_walker (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .fs_valid        (fs_valid),
    .fs_ready_q      (fs_ready_q),
    .fs_data         (fs_data),
    .fs_bytes        (fs_bytes),
    .fs_sop          (fs_sop),
    .fs_eop          (fs_eop),
    .fs_type         (fs_type),
    .fs_flow         (fs_flow),
    .enable          (enable),
    .walker_hold     (walker_hold),
    .stop_at_packet  (mbist_hold),
    .oq_room         (oq_room),
    .credit_ok       (credit_ok),
    .bank_free       (bank_free),
    .lookup_valid    (lookup_valid),
    .lookup_type     (lookup_type),
    .lookup_idle     (lookup_idle),
    .entry_valid     (entry_valid),
    .entry_lanes     (entry_lanes),
    .entry_root      (entry_root),
    .entry_fold      (entry_fold),
    .row_write       (row_write),
    .row_bank        (row_bank),
    .row_index       (row_index),
    .row_data        (row_data),
    .reserve_valid   (reserve_valid),
    .reserve_lanes   (reserve_lanes),
    .desc_valid      (desc_valid),
    .desc_lanes      (desc_lanes),
    .desc_bank       (desc_bank),
    .desc_row        (desc_row),
    .desc_offset     (desc_offset),
    .desc_length     (desc_length),
    .desc_root       (desc_root),
    .desc_seq        (desc_seq),
    .pkt_open        (pkt_open),
    .pkt_flow        (pkt_flow),
    .pkt_close_count (pkt_close_count),
    .walker_idle     (walker_idle),
    .ev_kept         (ev_kept),
    .ev_dropped      (ev_dropped),
    .ev_sop_close    (ev_sop_close),
    .ev_outside      (ev_outside),
    .ev_cut          (ev_cut),
    .ev_opened       (ev_opened)
  );

  // Rule-group table
  pfv8_rgt #(
    .LANES (LANES)
  ) u_rgt (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .lookup_valid   (lookup_valid),
    .lookup_type    (lookup_type),
    .lookup_idle    (lookup_idle),
    .entry_valid    (entry_valid),
    .entry_lanes    (entry_lanes),
    .entry_root     (entry_root),
    .entry_fold     (entry_fold),
    .walker_hold    (walker_hold),
    .tw_valid       (tw_valid),
    .tw_space       (tw_space),
    .tw_addr        (tw_addr[7:0]),
    .tw_data        (tw_data[63:0]),
    .tw_ready_table (tw_ready_table),
    .test_en        (test_en_rgt),
    .test_we        (test_we),
    .test_addr      (test_addr),
    .test_bit       (test_bit),
    .test_check     (test_check),
    .test_expect    (test_expect),
    .test_clear     (test_clear),
    .test_checker   (test_checker),
    .test_fail      (test_fail_rgt)
  );

  // Field buffer
  pfv8_fbuf #(
    .LANES (LANES)
  ) u_fbuf (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .row_write    (row_write),
    .row_bank     (row_bank),
    .row_index    (row_index),
    .row_data     (row_data),
    .req_valid    (req_valid),
    .req_bank     (req_bank),
    .req_row      (req_row),
    .rd_valid     (rd_valid),
    .rd_row       (rd_row),
    .rd_data      (rd_data),
    .test_en      (test_en_fbuf),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_bit     (test_bit),
    .test_check   (test_check),
    .test_expect  (test_expect),
    .test_clear   (test_clear),
    .test_checker (test_checker),
    .test_fail    (test_fail_fbuf)
  );

  // Descriptor queues
  pfv_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .reserve_valid (reserve_valid),
    .reserve_lanes (reserve_lanes),
    .desc_valid    (desc_valid),
    .desc_lanes    (desc_lanes),
    .desc_bank     (desc_bank),
    .desc_row      (desc_row),
    .desc_offset   (desc_offset),
    .desc_length   (desc_length),
    .desc_root     (desc_root),
    .desc_seq      (desc_seq),
    .credit_ok     (credit_ok),
    .bank_free     (bank_free),
    .lane_busy     (lane_busy),
    .lane_seq      (lane_seq),
    .fetch_valid   (fetch_valid),
    .fetch_bank    (fetch_bank),
    .fetch_row     (fetch_row),
    .fetch_offset  (fetch_offset),
    .fetch_length  (fetch_length),
    .fetch_index   (fetch_index),
    .fetch_take    (fetch_take),
    .step_valid    (step_valid),
    .step_bank     (step_bank),
    .step_offset   (step_offset),
    .step_length   (step_length),
    .step_root     (step_root),
    .step_seq      (step_seq),
    .step_index    (step_index),
    .step_take     (step_take),
    .queue_tail    (queue_tail),
    .release_valid (release_valid),
    .release_bank  (release_bank),
    .active        (active),
    .active_seq    (active_seq)
  );

  // Automaton lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    pfv8_lane #(
      .LANES (LANES),
      .INDEX (i)
    ) u_lane (
      .clk           (clk),
      .rst_core_n    (rst_core_n),
      .test_mode     (test_mode),
      .fetch_valid   (fetch_valid[i]),
      .fetch_bank    (fetch_bank[i]),
      .fetch_row     (fetch_row[6*i +: 6]),
      .fetch_offset  (fetch_offset[5*i +: 5]),
      .fetch_length  (fetch_length[8*i +: 8]),
      .fetch_index   (fetch_index[5*i +: 5]),
      .fetch_take    (fetch_take[i]),
      .step_valid    (step_valid[i]),
      .step_bank     (step_bank[i]),
      .step_offset   (step_offset[5*i +: 5]),
      .step_length   (step_length[8*i +: 8]),
      .step_root     (step_root[8*i +: 8]),
      .step_seq      (step_seq[8*i +: 8]),
      .step_index    (step_index[5*i +: 5]),
      .step_take     (step_take[i]),
      .queue_tail    (queue_tail[5*i +: 5]),
      .release_valid (release_valid[i]),
      .release_bank  (release_bank[i]),
      .active        (active[i]),
      .active_seq    (active_seq[8*i +: 8]),
      .req_valid     (req_valid[i]),
      .req_bank      (req_bank[i]),
      .req_row       (req_row[6*i +: 6]),
      .rd_valid      (rd_valid),
      .rd_row        (rd_row),
      .rd_data       (rd_data),
      .match_valid   (match_valid[i]),
      .match_seq     (match_seq[8*i +: 8]),
      .match_group   (match_group[6*i +: 6]),
      .match_pop     (match_pop[i]),
      .tw_valid      (tw_valid),
      .tw_space      (tw_space),
      .tw_addr       (tw_addr),
      .tw_data       (tw_data),
      .tw_ready_dfa  (tw_ready_dfa[i]),
      .test_en       (test_en_dfa),
      .test_we       (test_we),
      .test_addr     (test_addr),
      .test_bit      (test_bit),
      .test_check    (test_check),
      .test_expect   (test_expect),
      .test_clear    (test_clear),
      .test_checker  (test_checker),
      .test_fail     (test_fail_dfa[i])
    );
  end

  // Verdict merge
  pfv_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .test_mode       (test_mode),
    .pkt_open        (pkt_open),
    .pkt_flow        (pkt_flow),
    .pkt_close_count (pkt_close_count),
    .lane_busy       (lane_busy),
    .lane_seq        (lane_seq),
    .match_valid     (match_valid),
    .match_seq       (match_seq),
    .match_group     (match_group),
    .match_pop       (match_pop),
    .oq_room         (oq_room),
    .oq_empty        (oq_empty),
    .vd_valid_q      (vd_valid_q),
    .vd_ready        (vd_ready),
    .vd_match        (vd_match),
    .vd_flow         (vd_flow),
    .ev_verdict      (ev_verdict)
  );

  // Table-write readiness: class bounds and accept maps are written at once
  assign tw_ready = (tw_space == 3'd1 && tw_ready_table) || (tw_space == 3'd3 && |tw_ready_dfa) || tw_space == 3'd2 || tw_space == 3'd4;

  // Ring node
  pfv_ring #(
    .LANES (LANES)
  ) u_ring (
    .ring_clk           (ring_clk),
    .rst_ring_n         (rst_ring_n),
    .rst_ring_port_n    (rst_ring_port_n),
    .ring_in            (ring_in),
    .ring_id            (ring_id),
    .ring_out_q         (ring_out_q),
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .rst_core_port_n    (rst_core_port_n),
    .test_mode          (test_mode),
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

  // Memory test
  pfv8_mbist #(
    .LANES (LANES)
  ) u_mbist (
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .mbist_start        (mbist_start),
    .mbist_groups       (mbist_groups),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .mbist_hold         (mbist_hold),
    .mbist_clear_enable (mbist_clear_enable),
    .mbist_active       (mbist_active),
    .walker_idle        (walker_idle),
    .oq_empty           (oq_empty),
    .ring_idle          (ring_idle),
    .test_en_dfa        (test_en_dfa),
    .test_en_fbuf       (test_en_fbuf),
    .test_en_rgt        (test_en_rgt),
    .test_we            (test_we),
    .test_addr          (test_addr),
    .test_bit           (test_bit),
    .test_check         (test_check),
    .test_expect        (test_expect),
    .test_clear         (test_clear),
    .test_checker       (test_checker),
    .test_fail_dfa      (test_fail_dfa),
    .test_fail_fbuf     (test_fail_fbuf),
    .test_fail_rgt      (test_fail_rgt)
  );

  // Test access port
  pfv8_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .mbist_start  (mbist_start),
    .mbist_groups (mbist_groups),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .core_port_n  (rst_core_port_n),
    .core_rst_n   (rst_core_n)
  );

endmodule
