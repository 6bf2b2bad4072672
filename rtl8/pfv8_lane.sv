// Automaton lane: runs every record of its descriptor queue through the lane's own DFA, one byte per cycle.
// A fetch stage walks the descriptors ahead of the step and fills three 32-byte row slots from the field
// buffer, taking any broadcast row that a waiting slot asks for, whichever lane caused the read. Bytes leave
// the slots in order, are classified one cycle ahead of the step, and the state at each record end is looked
// up in the accept map; records that report a group are queued as {seq, group} for the merge.
module pfv8_lane #(
  parameter int LANES = 8,
  parameter int INDEX = 0
) (
  input  logic           clk,
  input  logic           rst_core_n,
  input  logic           test_mode,

  // fetch head of the descriptor queue
  input  logic           fetch_valid,
  input  logic           fetch_bank,
  input  logic [5:0]     fetch_row,
  input  logic [4:0]     fetch_offset,
  input  logic [7:0]     fetch_length,
  input  logic [4:0]     fetch_index,
  output logic           fetch_take,

  // step head of the descriptor queue
  input  logic           step_valid,
  input  logic           step_bank,
  input  logic [4:0]     step_offset,
  input  logic [7:0]     step_length,
  input  logic [7:0]     step_root,
  input  logic [7:0]     step_seq,
  input  logic [4:0]     step_index,
  output logic           step_take,
  input  logic [4:0]     queue_tail,

  // descriptor state to the dispatch
  output logic           release_valid,
  output logic           release_bank,
  output logic           active,
  output logic [7:0]     active_seq,

  // field buffer
  output logic           req_valid,
  output logic           req_bank,
  output logic [5:0]     req_row,
  input  logic [1:0]     rd_valid,
  input  logic [11:0]    rd_row,
  input  logic [511:0]   rd_data,

  // match queue
  output logic           match_valid,
  output logic [7:0]     match_seq,
  output logic [5:0]     match_group,
  input  logic           match_pop,

  // table writes
  input  logic           tw_valid,
  input  logic [2:0]     tw_space,
  input  logic [15:0]    tw_addr,
  input  logic [127:0]   tw_data,
  output logic           tw_ready_dfa,

  // memory test port
  input  logic           test_en,
  input  logic           test_we,
  input  logic [7:0]     test_addr,
  input  logic           test_bit,
  input  logic           test_check,
  input  logic           test_expect,
  input  logic           test_clear,
  input  logic           test_checker,
  output logic           test_fail
);

  localparam logic [3:0] LANE_NUMBER = 4'(INDEX);

  function automatic logic [1:0] slot_after(input logic [1:0] slot);
    slot_after = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // Table write decode
  logic                  lane_addressed;
  logic                  bound_write;
  logic                  accept_write;
  logic                  dfa_start;
  logic                  write_q;
  logic                  restore_q;
  logic                  far_ack_q;
  logic [7:0]            saved_q;
  logic [3:0]            addr_unused;

  assign addr_unused = tw_addr[15:12];
  assign lane_addressed = tw_addr[11:8] == LANE_NUMBER;
  assign bound_write = tw_valid && tw_space == 3'd2 && tw_addr[3:0] == LANE_NUMBER;
  assign accept_write = tw_valid && tw_space == 3'd4 && lane_addressed;
  assign dfa_start = tw_valid && tw_space == 3'd3 && lane_addressed && !write_q && !restore_q;

  // Class bounds
  logic                  bound_clk;
  logic [14:0][7:0]      bound_q;

  pfv_icg u_bound_gate (
    .clk       (clk),
    .enable    (bound_write),
    .test_en   (test_mode),
    .gated_clk (bound_clk)
  );

  always_ff @(posedge bound_clk) begin
    bound_q <= tw_data[119:0];
  end

  // Accept map, one clock gate per quarter
  logic [3:0][15:0][6:0] accept_map;

  for (genvar q = 0; q < 4; q++) begin : g_accept
    logic              quarter_clk;
    logic [15:0][6:0]  quarter_q;

    pfv_icg u_accept_gate (
      .clk       (clk),
      .enable    (accept_write && tw_addr[1:0] == 2'(q)),
      .test_en   (test_mode),
      .gated_clk (quarter_clk)
    );

    for (genvar k = 0; k < 16; k++) begin : g_entry
      always_ff @(posedge quarter_clk) begin
        quarter_q[k] <= tw_data[8*k +: 7];
      end
    end

    assign accept_map[q] = quarter_q;
  end

  // Stage registers
  logic                  queue_full_q;
  logic                  freeze;

  logic                  place_valid_q;
  logic                  place_bank_q;
  logic [5:0]            place_row_q;
  logic [3:0]            place_left_q;
  logic [4:0]            place_index_q;

  logic [2:0]            slot_wait_q;
  logic [2:0]            slot_full_q;
  logic [2:0]            slot_bank_q;
  logic [2:0][5:0]       slot_row_q;
  logic [2:0][4:0]       slot_end_q;
  logic [2:0][4:0]       slot_snap_q;
  logic [2:0][255:0]     slot_data;
  logic [1:0]            alloc_q;

  logic                  pick_valid_q;
  logic                  pick_empty_q;
  logic [1:0]            pick_slot_q;
  logic [4:0]            pick_pos_q;
  logic [7:0]            pick_left_q;
  logic                  pick_first_q;
  logic [7:0]            pick_root_q;
  logic [7:0]            pick_seq_q;
  logic [4:0]            pick_index_q;
  logic                  pick_bank_q;

  logic                  class_valid_q;
  logic [7:0]            class_byte_q;
  logic                  class_first_q;
  logic                  class_last_q;
  logic                  class_empty_q;
  logic [7:0]            class_root_q;
  logic [7:0]            class_seq_q;

  logic                  run_valid_q;
  logic [15:0]           run_class_q;
  logic                  run_last_q;
  logic                  run_empty_q;
  logic [7:0]            run_root_q;
  logic [7:0]            run_seq_q;

  logic [7:0]            state_q;

  logic                  end_valid_q;
  logic [7:0]            end_state_q;
  logic [7:0]            end_seq_q;

  // Nothing moves while a DFA row is written, while the held state is restored, or while the match queue is full.
  assign freeze = write_q || restore_q || queue_full_q;

  // Row placement
  // The fetch head is placed directly, which saves a cycle on every descriptor, and only the later rows of a
  // record that spans rows wait in the place registers.
  logic                  work_valid;
  logic                  work_bank;
  logic [5:0]            work_row;
  logic [3:0]            work_left;
  logic                  work_first;
  logic [4:0]            work_index;
  logic [3:0]            row_count;
  logic [8:0]            last_byte;
  logic [4:0]            last_byte_unused;
  logic [1:0]            tail;
  logic                  tail_busy;
  logic [4:0]            snap_distance;
  logic                  tail_visible;
  logic                  place_hit;
  logic                  attach;
  logic                  allocate;
  logic                  work_done;
  logic                  pick_free;

  assign last_byte = {4'd0, fetch_offset} + {1'b0, fetch_length} - 9'd1;
  assign row_count = (fetch_length == 8'd0) ? 4'd0 : last_byte[8:5] + 4'd1;
  assign last_byte_unused = last_byte[4:0];

  assign work_valid = place_valid_q || fetch_valid;
  assign work_bank = place_valid_q ? place_bank_q : fetch_bank;
  assign work_row = place_valid_q ? place_row_q : fetch_row;
  assign work_left = place_valid_q ? place_left_q : row_count;
  assign work_first = !place_valid_q;
  assign work_index = place_valid_q ? place_index_q : fetch_index;

  assign tail = (alloc_q == 2'd0) ? 2'd2 : alloc_q - 2'd1;
  assign tail_busy = slot_wait_q[tail] || slot_full_q[tail];

  // A held row serves a descriptor only if the descriptor was already in the queue when the row arrived.
  // snap - index lies in -15..16 for every live pair, so 1..16 means visible.
  assign snap_distance = slot_snap_q[tail] - work_index;
  assign tail_visible = snap_distance != 5'd0 && (!snap_distance[4] || snap_distance[3:0] == 4'd0);

  assign place_hit = rd_valid[work_bank] && rd_row[6*work_bank +: 6] == work_row;

  assign attach = work_valid && work_left != 4'd0 && work_first && tail_busy
                  && slot_bank_q[tail] == work_bank && slot_row_q[tail] == work_row
                  && (slot_wait_q[tail] || tail_visible)
                  && !(pick_free && pick_slot_q == tail);
  assign allocate = work_valid && work_left != 4'd0 && !attach
                    && !slot_wait_q[alloc_q] && !slot_full_q[alloc_q];
  assign work_done = work_left == 4'd0 || (work_left == 4'd1 && (attach || allocate));
  assign fetch_take = fetch_valid && !place_valid_q && (work_done || attach || allocate);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      place_valid_q <= 1'b0;
    end else if (work_valid) begin
      place_valid_q <= !work_done && (place_valid_q || attach || allocate);
    end
  end

  always_ff @(posedge clk) begin
    if (attach || allocate) begin
      place_bank_q <= work_bank;
      place_row_q <= work_row + 6'd1;
      place_left_q <= work_left - 4'd1;
      place_index_q <= work_index;
    end
  end

  // Slot loads
  // A lane takes one row a cycle, from bank 0 when both buses carry a row it waits for, so one multiplexer
  // feeds all three slots. The slot that misses its row keeps asking.
  logic [2:0]            slot_match;
  logic [2:0]            slot_source;
  logic [2:0]            slot_new;
  logic [2:0]            slot_load;
  logic                  take_bank;
  logic [255:0]          row_bus;

  for (genvar s = 0; s < 3; s++) begin : g_match
    assign slot_new[s] = allocate && alloc_q == 2'(s);
    assign slot_source[s] = slot_new[s] ? work_bank : slot_bank_q[s];
    assign slot_match[s] = slot_new[s] ? place_hit
                                       : slot_wait_q[s] && rd_valid[slot_bank_q[s]]
                                         && rd_row[6*slot_bank_q[s] +: 6] == slot_row_q[s];
  end

  assign take_bank = (slot_match & ~slot_source) == 3'd0;
  assign row_bus = take_bank ? rd_data[511:256] : rd_data[255:0];

  for (genvar s = 0; s < 3; s++) begin : g_slot
    assign slot_load[s] = slot_match[s] && slot_source[s] == take_bank;

    logic              slot_clk;
    logic [255:0]      data_q;

    pfv_icg u_slot_gate (
      .clk       (clk),
      .enable    (slot_load[s]),
      .test_en   (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= row_bus;
    end

    assign slot_data[s] = data_q;

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        slot_wait_q[s] <= 1'b0;
        slot_full_q[s] <= 1'b0;
      end else if (slot_new[s]) begin
        slot_wait_q[s] <= !slot_load[s];
        slot_full_q[s] <= slot_load[s];
      end else if (slot_load[s]) begin
        slot_wait_q[s] <= 1'b0;
        slot_full_q[s] <= 1'b1;
      end else if (pick_free && pick_slot_q == 2'(s)) begin
        slot_full_q[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_new[s]) begin
        slot_bank_q[s] <= work_bank;
        slot_row_q[s] <= work_row;
        slot_end_q[s] <= work_index;
      end else if (attach && tail == 2'(s)) begin
        slot_end_q[s] <= work_index;
      end
      if (slot_load[s]) begin
        slot_snap_q[s] <= queue_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      alloc_q <= 2'd0;
    end else if (allocate) begin
      alloc_q <= slot_after(alloc_q);
    end
  end

  // Row request
  // The lane asks for one row at a time, for its oldest waiting slot, and places a new row as soon as a slot
  // frees. On records of 32 bytes or more the other two slots then still hold at least 33 bytes, because two
  // consecutive rows of such records never carry less. The bank grants round-robin, so at ten lanes a request
  // waits behind at most nine reads and the walker's writes to that bank, which at the lanes' own rate of ten
  // bytes a cycle take one cycle in 3.2. The row therefore arrives within about 20 cycles, before byte 33.
  logic [2:0]            wait_next;
  logic [2:0][5:0]       row_next;
  logic [2:0]            bank_next;
  logic [1:0]            order_second;
  logic [1:0]            order_third;
  logic [1:0]            ask_slot;

  for (genvar s = 0; s < 3; s++) begin : g_wait
    assign wait_next[s] = slot_new[s] ? !slot_load[s] : slot_wait_q[s] && !slot_load[s];
    assign row_next[s] = slot_new[s] ? work_row : slot_row_q[s];
    assign bank_next[s] = slot_new[s] ? work_bank : slot_bank_q[s];
  end

  assign order_second = slot_after(pick_slot_q);
  assign order_third = slot_after(order_second);

  always_comb begin
    ask_slot = order_third;
    if (wait_next[order_second]) begin
      ask_slot = order_second;
    end
    if (wait_next[pick_slot_q]) begin
      ask_slot = pick_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= |wait_next;
    end
  end

  always_ff @(posedge clk) begin
    req_bank <= bank_next[ask_slot];
    req_row <= row_next[ask_slot];
  end

  // Byte pick
  logic                  pick_ready;
  logic                  pick_last;
  logic                  fetch_passed;
  logic [255:0]          pick_row;
  logic [7:0]            pick_byte;

  assign pick_ready = pick_valid_q && !freeze && (pick_empty_q || slot_full_q[pick_slot_q]);
  assign pick_last = pick_empty_q || pick_left_q == 8'd1;
  assign pick_free = pick_ready && !pick_empty_q
                     && (pick_last ? slot_end_q[pick_slot_q] == pick_index_q : pick_pos_q == 5'd31);

  // The step head is taken only once the fetch stage has passed its entry, because taking it frees the entry.
  assign fetch_passed = !fetch_valid || fetch_index != step_index;
  assign step_take = step_valid && fetch_passed && !freeze && (!pick_valid_q || (pick_ready && pick_last));

  assign pick_row = slot_data[pick_slot_q];
  assign pick_byte = pick_row[8*pick_pos_q +: 8];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pick_valid_q <= 1'b0;
      pick_slot_q <= 2'd0;
    end else begin
      if (step_take) begin
        pick_valid_q <= 1'b1;
      end else if (pick_ready && pick_last) begin
        pick_valid_q <= 1'b0;
      end
      if (pick_free) begin
        pick_slot_q <= slot_after(pick_slot_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_take) begin
      pick_empty_q <= step_length == 8'd0;
      pick_pos_q <= step_offset;
      pick_left_q <= step_length;
      pick_first_q <= 1'b1;
      pick_root_q <= step_root;
      pick_seq_q <= step_seq;
      pick_index_q <= step_index;
      pick_bank_q <= step_bank;
    end else if (pick_ready) begin
      pick_pos_q <= pick_pos_q + 5'd1;
      pick_left_q <= pick_left_q - 8'd1;
      pick_first_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= pick_ready && pick_last;
    end
  end

  always_ff @(posedge clk) begin
    release_bank <= pick_bank_q;
  end

  // Byte classifier
  logic [15:1]           above;
  logic [15:0]           byte_class;
  logic                  higher;

  always_comb begin
    higher = 1'b0;
    for (int i = 15; i >= 1; i--) begin
      above[i] = class_byte_q >= bound_q[i-1];
      byte_class[i] = above[i] && !higher;
      higher = higher || above[i];
    end
    byte_class[0] = !higher;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      class_valid_q <= 1'b0;
      run_valid_q <= 1'b0;
    end else if (!freeze) begin
      class_valid_q <= pick_ready;
      run_valid_q <= class_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_ready) begin
      class_byte_q <= pick_byte;
      class_first_q <= pick_first_q;
      class_last_q <= pick_last;
      class_empty_q <= pick_empty_q;
      class_root_q <= pick_root_q;
      class_seq_q <= pick_seq_q;
    end
    if (!freeze) begin
      run_class_q <= byte_class;
      run_last_q <= class_last_q;
      run_empty_q <= class_empty_q;
      run_root_q <= class_root_q;
      run_seq_q <= class_seq_q;
    end
  end

  // DFA step loop
  logic [127:0]          dfa_rdata;
  logic [7:0]            next_state;
  logic                  start;
  logic                  select_root;
  logic                  select_next;
  logic                  select_hold;
  logic [7:0]            root_state;
  logic [7:0]            state_d;
  logic                  dfa_ce;

  always_comb begin
    next_state = 8'd0;
    for (int c = 0; c < 16; c++) begin
      next_state = next_state | ({8{run_class_q[c]}} & dfa_rdata[8*c +: 8]);
    end
  end

  // The DFA write address enters through the root input, and the cycle after it reloads the held state from
  // saved_q the same way, so the loop itself carries no write multiplexer.
  assign start = class_valid_q && class_first_q && !class_empty_q;
  assign select_root = write_q || restore_q || (!freeze && start);
  assign select_next = !freeze && run_valid_q && !run_empty_q && !start;
  assign select_hold = !select_root && !select_next;

  always_comb begin
    root_state = class_root_q;
    if (restore_q) begin
      root_state = saved_q;
    end
    if (write_q) begin
      root_state = tw_addr[7:0];
    end
  end

  assign state_d = ({8{select_root}} & root_state)
                   | ({8{select_hold}} & state_q)
                   | ({8{select_next}} & next_state);

  always_ff @(posedge clk) begin
    state_q <= state_d;
  end

  assign dfa_ce = write_q || restore_q || class_valid_q || run_valid_q;

  pfv8_sram_dfa u_dfa (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .ce           (dfa_ce),
    .we           (write_q),
    .addr         (state_d),
    .wdata        (tw_data),
    .rdata        (dfa_rdata),
    .test_en      (test_en),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_bit     (test_bit),
    .test_check   (test_check),
    .test_expect  (test_expect),
    .test_clear   (test_clear),
    .test_checker (test_checker),
    .test_fail    (test_fail)
  );

  // DFA row write
  logic                  far_start;

  if (INDEX == LANES - 1) begin : g_far
    // The last lane acknowledges rows for lane numbers beyond the block, which are dropped.
    assign far_start = tw_valid && tw_space == 3'd3 && tw_addr[11:8] > LANE_NUMBER && !far_ack_q;
  end else begin : g_near
    assign far_start = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_q <= 1'b0;
      restore_q <= 1'b0;
      far_ack_q <= 1'b0;
    end else begin
      write_q <= dfa_start;
      restore_q <= write_q;
      far_ack_q <= far_start;
    end
  end

  always_ff @(posedge clk) begin
    if (write_q) begin
      saved_q <= state_q;
    end
  end

  assign tw_ready_dfa = write_q || far_ack_q;

  // Record end
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      end_valid_q <= 1'b0;
    end else begin
      end_valid_q <= !freeze && run_valid_q && run_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && run_valid_q && run_last_q) begin
      end_state_q <= run_empty_q ? run_root_q : next_state;
      end_seq_q <= run_seq_q;
    end
  end

  // Accept lookup
  logic [6:0]            accept_entry;
  logic                  push;
  logic [13:0]           push_data;

  assign accept_entry = accept_map[end_state_q[5:4]][end_state_q[3:0]];
  assign push = end_valid_q && end_state_q[7:6] == 2'b11 && accept_entry[6];
  assign push_data = {end_seq_q, accept_entry[5:0]};

  // Match queue
  logic [15:0][13:0]     match_store;
  logic [3:0]            write_slot_q;
  logic [3:0]            read_next_q;
  logic [4:0]            count_q;
  logic [4:0]            count_next;
  logic                  pop;
  logic [13:0]           head_next;

  assign pop = match_pop && match_valid;
  assign count_next = count_q + {4'd0, push} - {4'd0, pop};

  always_comb begin
    head_next = {match_seq, match_group};
    if (count_q == 5'd0 || (pop && count_q == 5'd1)) begin
      head_next = push_data;
    end else if (pop) begin
      head_next = match_store[read_next_q];
    end
  end

  // The stages freeze once 15 matches are queued, which leaves room for the two records already past the freeze.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_slot_q <= 4'd0;
      read_next_q <= 4'd1;
      count_q <= 5'd0;
      match_valid <= 1'b0;
      queue_full_q <= 1'b0;
    end else begin
      write_slot_q <= write_slot_q + {3'd0, push};
      read_next_q <= read_next_q + {3'd0, pop};
      count_q <= count_next;
      match_valid <= count_next != 5'd0;
      queue_full_q <= count_next >= 5'd15;
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_match_entry
    logic              entry_clk;
    logic [13:0]       entry_q;

    pfv_icg u_entry_gate (
      .clk       (clk),
      .enable    (push && write_slot_q == 4'(e)),
      .test_en   (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign match_store[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    {match_seq, match_group} <= head_next;
  end

  // Oldest descriptor in the lane
  // The end stage is left out: lane_busy is registered in the dispatch, so it still shows the record in the
  // cycle its match enters the queue.
  assign active = pick_valid_q || class_valid_q || run_valid_q;

  always_comb begin
    active_seq = pick_seq_q;
    if (class_valid_q) begin
      active_seq = class_seq_q;
    end
    if (run_valid_q) begin
      active_seq = run_seq_q;
    end
  end

endmodule
