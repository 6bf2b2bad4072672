// Field walker: it splits the stream into length-prefixed records, drops the records that no rule group
// covers, folds case and packs the kept bytes into whole field-buffer rows with one descriptor per record.
// W0 registers the ports ahead of a three-beat skid, W1 adds p + 1 + byte[p] at all 32 positions into the
// window register, and W2 is the resync loop that walks the window one record start per cycle into the
// pass register. W3 takes the table entry and places the old record's tail and the new record's head in
// one operation, W4 folds, rotates and merges the bytes into up to three staging rows, and W5 queues
// the row writes, sends the lane reservations and releases descriptors and packet closes in order.
module pfv_walker #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_core_n,

  // field stream
  input  logic               fs_valid,
  output logic               fs_ready_q,
  input  logic [255:0]       fs_data,
  input  logic [5:0]         fs_bytes,
  input  logic               fs_sop,
  input  logic               fs_eop,
  input  logic [7:0]         fs_type,
  input  logic [15:0]        fs_flow,

  // flow control
  input  logic               enable,
  input  logic               walker_hold,
  input  logic               stop_at_packet,
  input  logic               oq_room,
  input  logic [LANES-1:0]   credit_ok,
  input  logic [1:0]         bank_free,

  // rule-group table
  output logic               lookup_valid,
  output logic [7:0]         lookup_type,
  output logic               lookup_idle,
  input  logic               entry_valid,
  input  logic [LANES-1:0]   entry_lanes,
  input  logic [7:0]         entry_root,
  input  logic               entry_fold,

  // field buffer rows
  output logic               row_write,
  output logic               row_bank,
  output logic [5:0]         row_index,
  output logic [255:0]       row_data,

  // descriptors
  output logic               reserve_valid,
  output logic [LANES-1:0]   reserve_lanes,
  output logic               desc_valid,
  output logic [LANES-1:0]   desc_lanes,
  output logic               desc_bank,
  output logic [5:0]         desc_row,
  output logic [4:0]         desc_offset,
  output logic [7:0]         desc_length,
  output logic [7:0]         desc_root,
  output logic [7:0]         desc_seq,

  // packets
  output logic               pkt_open,
  output logic [15:0]        pkt_flow,
  output logic [1:0]         pkt_close_count,
  output logic               walker_idle,

  // events
  output logic               ev_kept,
  output logic               ev_dropped,
  output logic               ev_sop_close,
  output logic               ev_outside,
  output logic               ev_cut,
  output logic               ev_opened
);

  // Entries wait for beats in the skid, the window and the pass register.
  localparam int SKID_DEPTH  = 3;
  localparam int ENTRY_DEPTH = SKID_DEPTH + 2;

  // Kept records placed ahead of their lane reservations.
  localparam int RESERVE_DEPTH = 4;

  // One pass is the part of a beat that holds at most one record start.
  typedef struct packed {
    logic [255:0] data;
    logic         start;
    logic [4:0]   start_pos;
    logic [7:0]   length;
    logic [5:0]   old_bytes;
    logic [4:0]   head_bytes;
    logic [7:0]   missing;
    logic         old_done;
    logic         new_done;
    logic         close;
    logic         cut;
    logic         open;
    logic         last;
    logic         short_record;
    logic [5:0]   room;
    logic [2:0]   extra_rows;
  } pass_t;

  typedef struct packed {
    logic             covered;
    logic [LANES-1:0] lanes;
    logic [7:0]       root;
    logic             fold;
  } entry_t;

  typedef struct packed {
    logic             is_desc;
    logic             close;
    logic [LANES-1:0] lanes;
    logic             bank;
    logic [5:0]       row;
    logic [4:0]       offset;
    logic [7:0]       length;
    logic [7:0]       root;
    logic [7:0]       seq;
    logic [3:0]       ticket;
  } desc_t;

  // ------------------------------------------------------------------ W0
  // port registers
  logic         w0_valid;
  logic         w0_ready;
  logic [255:0] w0_data;
  logic [5:0]   w0_bytes;
  logic         w0_sop;
  logic         w0_eop;
  logic [7:0]   w0_type;
  logic [15:0]  w0_flow;

  always_ff @(posedge clk) begin
    w0_valid <= fs_valid;
    w0_data  <= fs_data;
    w0_bytes <= fs_bytes;
    w0_sop   <= fs_sop;
    w0_eop   <= fs_eop;
    w0_type  <= fs_type;
    w0_flow  <= fs_flow;
  end

  // packet framing
  logic       in_packet;
  logic       take;
  logic       accept;
  logic       outside;
  logic       in_packet_next;
  logic [5:0] w0_count;

  assign take           = w0_valid & w0_ready;
  assign outside        = take & ~w0_sop & ~in_packet;
  assign accept         = take & (w0_sop | in_packet);
  assign in_packet_next = take ? ((w0_sop | in_packet) & ~w0_eop) : in_packet;
  assign w0_count       = (w0_bytes > 6'd32) ? 6'd32 : w0_bytes;

  // Skid. Every beat passes through it, which keeps a beat one cycle behind its table lookup, so the
  // entry is always there when the beat's first pass reaches W3.
  logic [255:0] skid_data  [SKID_DEPTH];
  logic [5:0]   skid_count [SKID_DEPTH];
  logic         skid_sop   [SKID_DEPTH];
  logic         skid_eop   [SKID_DEPTH];
  logic         skid_close [SKID_DEPTH];
  logic [1:0]   skid_wr;
  logic [1:0]   skid_rd;
  logic [1:0]   skid_used;
  logic [1:0]   skid_used_next;
  logic         skid_pop;
  logic         window_load;
  logic [2:0]   skid_load;
  logic         fs_ready_next;

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_data[skid_wr]  <= w0_data;
      skid_count[skid_wr] <= w0_count;
      skid_sop[skid_wr]   <= w0_sop;
      skid_eop[skid_wr]   <= w0_eop;
      skid_close[skid_wr] <= w0_sop & in_packet;
    end
  end

  assign skid_pop       = window_load & (skid_used != 2'd0);
  assign skid_used_next = skid_used + {1'b0, accept} - {1'b0, skid_pop};

  // The skid keeps room for the beat that may be taken in this cycle, which lets fs_ready stay high
  // with one beat waiting, so a one-cycle stall costs one beat. Under stop_at_packet, fs_ready rises
  // only while a packet is open and never in two cycles in a row, so the end of the packet is seen
  // before another beat can be taken.
  assign skid_load     = {1'b0, skid_used_next} + {2'b0, fs_ready_q};
  assign fs_ready_next = enable
                       & ~walker_hold
                       & oq_room
                       & (skid_load <= 3'd2)
                       & (~stop_at_packet | (in_packet_next & ~fs_ready_q));

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      w0_ready     <= 1'b0;
      fs_ready_q   <= 1'b0;
      in_packet    <= 1'b0;
      skid_wr      <= 2'd0;
      skid_rd      <= 2'd0;
      skid_used    <= 2'd0;
      pkt_open     <= 1'b0;
      ev_opened    <= 1'b0;
      ev_sop_close <= 1'b0;
      ev_outside   <= 1'b0;
      lookup_valid <= 1'b0;
      lookup_idle  <= 1'b0;
    end else begin
      w0_ready     <= fs_ready_q;
      fs_ready_q   <= fs_ready_next;
      in_packet    <= in_packet_next;
      if (accept) begin
        skid_wr <= (skid_wr == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_wr + 2'd1;
      end
      if (skid_pop) begin
        skid_rd <= (skid_rd == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_rd + 2'd1;
      end
      skid_used    <= skid_used_next;
      pkt_open     <= take & w0_sop;
      ev_opened    <= take & w0_sop;
      ev_sop_close <= take & w0_sop & in_packet;
      ev_outside   <= outside;
      lookup_valid <= accept;
      lookup_idle  <= ~fs_ready_next & ~fs_ready_q & ~accept;
    end
  end

  always_ff @(posedge clk) begin
    pkt_flow    <= w0_flow;
    lookup_type <= w0_type;
  end

  // ------------------------------------------------------------------ W1
  // oldest beat of the skid
  logic         source_valid;
  logic [255:0] source_data;
  logic [5:0]   source_count;
  logic         source_sop;
  logic         source_eop;
  logic         source_close;

  assign source_valid = skid_used != 2'd0;
  assign source_data  = skid_data[skid_rd];
  assign source_count = skid_count[skid_rd];
  assign source_sop   = skid_sop[skid_rd];
  assign source_eop   = skid_eop[skid_rd];
  assign source_close = skid_close[skid_rd];

  // next record start for a length byte at every position
  logic [8:0]  source_next [32];
  logic [31:0] source_past;
  logic [31:0] source_within;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      source_next[p]   = 9'(p + 1) + {1'b0, source_data[8*p +: 8]};
      source_past[p]   = source_next[p] >= {3'b0, source_count};
      source_within[p] = source_next[p] <= {3'b0, source_count};
    end
  end

  // window register
  logic         window_valid;
  logic [255:0] window_data;
  logic [5:0]   window_count;
  logic         window_sop;
  logic         window_eop;
  logic         window_close;
  logic [7:0]   window_next [32];
  logic [31:0]  window_past;
  logic [31:0]  window_within;

  always_ff @(posedge clk) begin
    if (window_load) begin
      window_data   <= source_data;
      window_count  <= source_count;
      window_sop    <= source_sop;
      window_eop    <= source_eop;
      window_close  <= source_close;
      for (int p = 0; p < 32; p++) begin
        window_next[p] <= source_next[p][7:0];
      end
      window_past   <= source_past;
      window_within <= source_within;
    end
  end

  // ------------------------------------------------------------------ W2
  logic [7:0] position;
  logic       first;
  logic       close_done;
  logic       push;
  logic       consume;
  logic       head_valid;

  // resync loop
  logic       close_pass;
  logic       start;
  logic [4:0] select;
  logic [7:0] next_start;
  logic       next_past;
  logic       next_within;
  logic       use_next;
  logic [7:0] walked;
  logic [5:0] subtrahend;
  logic [7:0] carried;
  logic       last;
  logic [7:0] position_next;

  assign close_pass    = window_close & ~close_done;
  assign start         = {1'b0, position} < {3'b0, window_count};
  assign select        = position[4:0];
  assign next_start    = window_next[select];
  assign next_past     = window_past[select];
  assign next_within   = window_within[select];
  assign use_next      = start & ~close_pass;
  assign walked        = use_next ? next_start : position;
  assign subtrahend    = close_pass ? 6'd0 : window_count;
  assign carried       = walked - {2'b0, subtrahend};
  assign last          = ~close_pass & (~start | next_past);
  assign position_next = close_pass ? 8'd0 : (last ? carried : next_start);

  assign push        = window_valid & (~head_valid | consume);
  assign window_load = ~window_valid | (push & last);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      window_valid <= 1'b0;
      position     <= 8'd0;
      first        <= 1'b1;
      close_done   <= 1'b0;
    end else if (window_load) begin
      window_valid <= source_valid;
      first        <= 1'b1;
      close_done   <= 1'b0;
      if (source_valid & source_sop & ~source_close) begin
        position <= 8'd0;
      end else if (push) begin
        position <= position_next;
      end
    end else if (push) begin
      position <= position_next;
      if (close_pass) begin
        close_done <= 1'b1;
      end else begin
        first <= 1'b0;
      end
    end
  end

  // pass fields
  pass_t        pass_in;
  logic [7:0]   length;
  logic         at_end;
  logic [255:0] packed_data;

  assign length = window_data[8*select +: 8];
  assign at_end = {1'b0, position} == {3'b0, window_count};

  // drop the length byte, so that the record's bytes follow the previous record's tail
  logic [255:0] window_shifted;

  assign window_shifted = window_data >> 8;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      if (use_next & (5'(j) >= select)) begin
        packed_data[8*j +: 8] = window_shifted[8*j +: 8];
      end else begin
        packed_data[8*j +: 8] = window_data[8*j +: 8];
      end
    end
  end

  always_comb begin
    pass_in.data       = packed_data;
    pass_in.start      = use_next;
    pass_in.start_pos  = select;
    pass_in.length     = length;
    pass_in.old_bytes  = (first & ~close_pass) ? (start ? {1'b0, select} : window_count) : 6'd0;
    pass_in.missing    = carried;
    pass_in.close      = close_pass | (window_eop & last);
    pass_in.open       = window_sop & first & ~close_pass;
    pass_in.last       = last;
    pass_in.new_done   = use_next & (next_within | window_eop);
    if (close_pass) begin
      pass_in.old_done = position != 8'd0;
      pass_in.cut      = position != 8'd0;
    end else begin
      pass_in.old_done = first & (position != 8'd0) & (start | at_end | window_eop);
      pass_in.cut      = window_eop & last & (start ? ~next_within : ~at_end);
    end
    if (!use_next) begin
      pass_in.head_bytes = 5'd0;
    end else if (next_past) begin
      pass_in.head_bytes = window_count[4:0] - 5'd1 - select;
    end else begin
      pass_in.head_bytes = length[4:0];
    end
    pass_in.short_record = length <= 8'd32;
    pass_in.room         = 6'd32 - length[5:0];
    pass_in.extra_rows   = (length <= 8'd32) ? 3'd0 : 3'((length - 8'd1) >> 5);
  end

  // Pass register. W2 moves on in the cycle that W3 finishes the previous pass, so the W3 hold reaches
  // the resync loop and the window load through consume.
  pass_t head;

  always_ff @(posedge clk) begin
    if (push) begin
      head <= pass_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= push | (head_valid & ~consume);
    end
  end

  // ------------------------------------------------------------------ W3
  // table entries, one per beat in stream order
  entry_t     entry_queue [ENTRY_DEPTH];
  logic [2:0] entry_wr;
  logic [2:0] entry_rd;
  entry_t     entry;
  entry_t     entry_in;
  logic       entry_pop;

  assign entry_in.covered = |entry_lanes;
  assign entry_in.lanes   = entry_lanes;
  assign entry_in.root    = entry_root;
  assign entry_in.fold    = entry_fold;

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      entry_queue[entry_wr] <= entry_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      entry_wr <= 3'd0;
      entry_rd <= 3'd0;
    end else begin
      if (entry_valid) begin
        entry_wr <= (entry_wr == 3'(ENTRY_DEPTH - 1)) ? 3'd0 : entry_wr + 3'd1;
      end
      if (entry_pop) begin
        entry_rd <= (entry_rd == 3'(ENTRY_DEPTH - 1)) ? 3'd0 : entry_rd + 3'd1;
      end
    end
  end

  assign entry = entry_queue[entry_rd];

  // open record and buffer position
  logic             record_kept;
  logic [7:0]       record_length;
  logic [LANES-1:0] record_lanes;
  logic [7:0]       record_root;
  logic             record_fold;
  logic             record_bank;
  logic [5:0]       record_row;
  logic [4:0]       record_offset;
  logic [3:0]       record_ticket;
  logic [7:0]       seq;
  logic             fill_bank;
  logic [6:0]       fill_row;
  logic [4:0]       fill_offset;

  // placement
  logic       old_done;
  logic [5:0] old_kept;
  logic       old_any;
  logic [5:0] old_end;
  logic       old_carry;
  logic [4:0] free_offset;
  logic       fits_row;
  logic       bump;
  logic [1:0] step;
  logic       new_kept;
  logic [6:0] bank_need;
  logic       fit_same;
  logic       fit_next;
  logic       fit_far;
  logic       fit_now;
  logic       switch_bank;
  logic [6:0] row_plus [3];
  logic [5:0] run_end;
  logic [4:0] rotate_run;
  logic [4:0] rotate_fresh;
  logic       new_bank;
  logic [5:0] new_row;
  logic [4:0] new_offset;
  logic       after_bank;
  logic [6:0] after_row;
  logic [4:0] after_offset;
  logic [1:0] stage_slot;
  logic       new_ends;
  logic [2:0] write;
  logic [1:0] write_count;
  logic [6:0] address [3];
  logic [4:0] rotate_new;
  logic [7:0] seq_pass;
  logic [3:0] ticket_next;

  assign old_done    = head.old_done;
  assign old_kept    = record_kept ? head.old_bytes : 6'd0;
  assign old_any     = old_kept != 6'd0;
  assign old_end     = {1'b0, fill_offset} + old_kept;
  assign old_carry   = old_end[5];
  assign free_offset = old_end[4:0];
  assign fits_row    = head.short_record & ({1'b0, free_offset} <= head.room);
  assign bump        = (free_offset != 5'd0) & ~fits_row;
  assign new_kept    = head.start & entry.covered;

  // The old tail and the new head are placed in the same operation, so a record starts at most two rows
  // past the fill row. The three bank checks only need the registers and run beside the placement adds.
  assign step      = {old_carry & bump, old_carry ^ bump};
  assign bank_need = fill_row + {4'b0, head.extra_rows};
  assign fit_same  = bank_need <= 7'd63;
  assign fit_next  = bank_need <= 7'd62;
  assign fit_far   = bank_need <= 7'd61;
  assign fit_now   = step[1] ? fit_far : (step[0] ? fit_next : fit_same);

  // The sums that the placement picks from come straight from the registers, beside the fit checks.
  assign row_plus[0]   = fill_row;
  assign row_plus[1]   = fill_row + 7'd1;
  assign row_plus[2]   = fill_row + 7'd2;
  assign run_end       = {1'b0, fill_offset} + old_kept + {1'b0, head.head_bytes};
  assign rotate_run    = fill_offset + old_kept[4:0] - head.start_pos;
  assign rotate_fresh  = 5'd0 - head.start_pos;

  // A record that changes bank without a bump follows an old tail that ended on a row boundary, so its
  // offset and rotation are those of a fresh row either way.
  assign switch_bank = ~fit_now;
  assign new_bank    = switch_bank ? ~fill_bank : fill_bank;
  assign new_row     = switch_bank ? 6'd0 : row_plus[step][5:0];
  assign new_offset  = bump ? 5'd0 : free_offset;
  assign rotate_new  = bump ? rotate_fresh : rotate_run;

  // A fresh row takes at most 31 head bytes, so only a run that follows the old tail can end a row. The
  // tail and the head share a beat, so such a run never reaches past the row after the fill row.
  always_comb begin
    if (new_kept) begin
      after_bank   = new_bank;
      after_row    = switch_bank ? 7'd0 : (bump ? row_plus[step] : row_plus[{1'b0, run_end[5]}]);
      after_offset = bump ? head.head_bytes : run_end[4:0];
      stage_slot   = step;
    end else begin
      after_bank   = fill_bank;
      after_row    = row_plus[old_carry];
      after_offset = free_offset;
      stage_slot   = {1'b0, old_carry};
    end
  end

  // Staging slot k is the row k rows past the fill row, or the new record's row when it lies in slot k.
  // Slot 0 is written when it fills or a record ends in it, slot 1 when a record ends in it, and slot 2
  // only for a new record that the packet end cuts behind an old tail that crossed into slot 1.
  assign new_ends    = new_kept & head.new_done & (head.head_bytes != 5'd0);
  assign write[0]    = (old_any & (old_carry | old_done))
                     | (record_kept & old_done & ~old_any & (fill_offset != 5'd0))
                     | (new_ends & (step == 2'd0));
  assign write[1]    = (old_any & old_done & old_carry & (free_offset != 5'd0))
                     | (new_ends & (step == 2'd1));
  assign write[2]    = new_ends & (step == 2'd2);
  assign write_count = {1'b0, write[0]} + {1'b0, write[1]} + {1'b0, write[2]};
  assign address[0]  = (new_kept & (step == 2'd0)) ? {new_bank, new_row} : {fill_bank, fill_row[5:0]};
  assign address[1]  = (new_kept & (step == 2'd1)) ? {new_bank, new_row} : {fill_bank, fill_row[5:0] + 6'd1};
  assign address[2]  = {new_bank, new_row};

  // holds
  logic       bank_hold;
  logic       row_hold;
  logic       release_hold;
  logic       hold;
  logic [2:0] reserve_used;
  logic [1:0] queued_rows;
  logic [1:0] w4_write_count;
  logic [2:0] row_load;
  logic       two_rows;
  logic       three_rows;
  logic [2:0] release_used;
  logic [1:0] push_count;
  logic       pop;
  logic [3:0] release_load;

  // Near the end of a bank the walker waits for the other bank to be free before it places a kept record,
  // so the exact fit check stays out of the hold. A bank is left only when it is nearly full, more than
  // 50 operations after the previous change, so the other bank's descriptors have long reached the
  // dispatcher and bank_free can be trusted.
  assign bank_hold    = new_kept & ~fit_far & ~bank_free[~fill_bank];

  // Room in the row queue and the release queue for this operation, from registers only. Only an old
  // tail that ends here can give two row writes, and only a new record that the packet end cuts behind
  // it can give three, so an operation with at most one write always fits. Keeping room for two release
  // entries also keeps at most four reservations unsent: two descriptors in the release queue, the
  // record that ends in W4 and the record placed now.
  assign row_load     = {1'b0, queued_rows} + {1'b0, w4_write_count};
  assign two_rows     = record_kept & old_done & (head.old_bytes != 6'd0);
  assign three_rows   = two_rows & head.start & head.cut & entry.covered;
  assign row_hold     = (two_rows & (row_load > 3'd2)) | (three_rows & (row_load > 3'd1));
  assign release_load = {1'b0, release_used} + {2'b0, push_count} - {3'b0, pop};
  assign release_hold = release_load > 4'd2;

  assign hold      = bank_hold | row_hold | release_hold;
  assign consume   = head_valid & ~hold;
  assign entry_pop = consume & head.last;
  assign seq_pass  = head.open ? seq + 8'd1 : seq;

  // descriptors made by this operation
  desc_t old_desc;
  desc_t new_desc;

  always_comb begin
    old_desc.is_desc = old_done & record_kept;
    old_desc.close   = 1'b0;
    old_desc.lanes   = record_lanes;
    old_desc.bank    = record_bank;
    old_desc.row     = record_row;
    old_desc.offset  = record_offset;
    old_desc.length  = record_length - ((head.cut & ~head.start) ? head.missing : 8'd0);
    old_desc.root    = record_root;
    old_desc.seq     = seq_pass;
    old_desc.ticket  = record_ticket;
    new_desc.is_desc = head.new_done & new_kept;
    new_desc.close   = 1'b0;
    new_desc.lanes   = entry.lanes;
    new_desc.bank    = new_bank;
    new_desc.row     = new_row;
    new_desc.offset  = new_offset;
    new_desc.length  = head.cut ? {3'b0, head.head_bytes} : head.length;
    new_desc.root    = entry.root;
    new_desc.seq     = seq_pass;
    new_desc.ticket  = ticket_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      record_kept <= 1'b0;
      seq         <= 8'hff;
      fill_bank   <= 1'b0;
      fill_row    <= 7'd0;
      fill_offset <= 5'd0;
      ev_kept     <= 1'b0;
      ev_dropped  <= 1'b0;
      ev_cut      <= 1'b0;
    end else begin
      ev_kept    <= consume & head.start & entry.covered;
      ev_dropped <= consume & head.start & ~entry.covered;
      ev_cut     <= consume & head.cut;
      if (consume) begin
        seq         <= seq_pass;
        fill_bank   <= after_bank;
        fill_row    <= after_row;
        fill_offset <= after_offset;
      end
      if (consume & head.start) begin
        record_kept <= new_kept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume & head.start) begin
      record_length <= head.length;
      record_lanes  <= entry.lanes;
      record_root   <= entry.root;
      record_fold   <= entry.fold;
      record_bank   <= new_bank;
      record_row    <= new_row;
      record_offset <= new_offset;
      record_ticket <= ticket_next;
    end
  end

  // Reservations. A kept record's lane mask waits here until every named lane has credit_ok. credit_ok
  // shows a reservation only two cycles after it is made, so a lane reserved in the previous cycle
  // waits one cycle more. The walker places records meanwhile, and each descriptor waits in the release
  // queue for its reservation, so a full lane queue stops the walker at a later record start.
  logic [LANES-1:0] reserve_queue [RESERVE_DEPTH];
  logic [1:0]       reserve_wr;
  logic [1:0]       reserve_rd;
  logic [LANES-1:0] reserve_head;
  logic             reserve_push;
  logic             reserve_send;
  logic [3:0]       reserve_made;
  logic [3:0]       reserve_sent;

  assign reserve_push = consume & new_kept;
  assign reserve_head = reserve_queue[reserve_rd];
  assign reserve_send = (reserve_used != 3'd0)
                      & ~|(reserve_head & ~credit_ok)
                      & ~|(reserve_head & reserve_lanes & {LANES{reserve_valid}});
  assign ticket_next  = reserve_made + 4'd1;

  always_ff @(posedge clk) begin
    if (reserve_push) begin
      reserve_queue[reserve_wr] <= entry.lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      reserve_wr    <= 2'd0;
      reserve_rd    <= 2'd0;
      reserve_used  <= 3'd0;
      reserve_made  <= 4'd0;
      reserve_sent  <= 4'd0;
      reserve_valid <= 1'b0;
    end else begin
      reserve_wr    <= reserve_wr + {1'b0, reserve_push};
      reserve_rd    <= reserve_rd + {1'b0, reserve_send};
      reserve_used  <= reserve_used + {2'b0, reserve_push} - {2'b0, reserve_send};
      reserve_made  <= reserve_made + {3'b0, reserve_push};
      reserve_sent  <= reserve_sent + {3'b0, reserve_send};
      reserve_valid <= reserve_send;
    end
  end

  always_ff @(posedge clk) begin
    reserve_lanes <= reserve_head;
  end

  // W3 to W4
  logic         w4_valid;
  logic [255:0] w4_data;
  logic [5:0]   w4_old_kept;
  logic         w4_old_fold;
  logic         w4_new_fold;
  logic [4:0]   w4_fill_offset;
  logic [5:0]   w4_old_end;
  logic [4:0]   w4_rotate_new;
  logic [1:0]   w4_stage_slot;
  logic [2:0]   w4_write;
  logic [6:0]   w4_address [3];
  desc_t        w4_old_desc;
  desc_t        w4_new_desc;
  logic         w4_close;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      w4_valid       <= 1'b0;
      w4_write_count <= 2'd0;
    end else begin
      w4_valid       <= consume;
      w4_write_count <= consume ? write_count : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    w4_data        <= head.data;
    w4_old_kept    <= old_kept;
    w4_old_fold    <= record_fold;
    w4_new_fold    <= entry.fold;
    w4_fill_offset <= fill_offset;
    w4_old_end     <= old_end;
    w4_rotate_new  <= rotate_new;
    w4_stage_slot  <= stage_slot;
    w4_write       <= write;
    w4_address     <= address;
    w4_old_desc    <= old_desc;
    w4_new_desc    <= new_desc;
    w4_close       <= head.close & consume;
  end

  // ------------------------------------------------------------------ W4
  // case fold
  logic [255:0] folded;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [7:0] value;
      logic       upper;
      logic       fold;
      value = w4_data[8*i +: 8];
      upper = (value >= 8'h41) & (value <= 8'h5a);
      fold  = (6'(i) < w4_old_kept) ? w4_old_fold : w4_new_fold;
      folded[8*i +: 8] = value | {2'b0, fold & upper, 5'b0};
    end
  end

  // The old tail goes to the fill offset and the new head to its own offset, which differs when the new
  // record starts a fresh row, so each has its own rotator.
  logic [255:0] rotated_old;
  logic [255:0] rotated_new;

  always_comb begin
    rotated_old = folded;
    rotated_new = folded;
    for (int k = 0; k < 5; k++) begin
      if (w4_fill_offset[k]) begin
        rotated_old = (rotated_old << (8 << k)) | (rotated_old >> (256 - (8 << k)));
      end
      if (w4_rotate_new[k]) begin
        rotated_new = (rotated_new << (8 << k)) | (rotated_new >> (256 - (8 << k)));
      end
    end
  end

  // Staging slots. Below the fill offset slot 0 keeps the staged row, up to the old tail's end slots 0
  // and 1 take the old rotation, and every other byte takes the new one. Bytes past the last placed
  // byte of a slot are never read, so they need no mask. The same byte choices, made once per byte,
  // give the next staged row and the first row write.
  logic [31:0]  keep_slot0;
  logic [31:0]  old_slot0;
  logic [31:0]  old_slot1;
  logic [31:0]  keep_current;
  logic [31:0]  old_current;
  logic [31:0]  keep_first;
  logic [31:0]  old_first;
  logic [255:0] current;
  logic [255:0] current_next;
  logic [255:0] first_data;
  logic [255:0] second_data;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      keep_slot0[j] = 5'(j) < w4_fill_offset;
      old_slot0[j]  = 6'(j) < w4_old_end;
      old_slot1[j]  = 6'(j + 32) < w4_old_end;
    end
  end

  always_comb begin
    case (w4_stage_slot)
      2'd0: begin
        keep_current = keep_slot0;
        old_current  = old_slot0;
      end
      2'd1: begin
        keep_current = '0;
        old_current  = old_slot1;
      end
      default: begin
        keep_current = '0;
        old_current  = '0;
      end
    endcase
    keep_first = w4_write[0] ? keep_slot0 : '0;
    old_first  = w4_write[0] ? old_slot0 : old_slot1;
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      if (keep_current[j]) begin
        current_next[8*j +: 8] = current[8*j +: 8];
      end else if (old_current[j]) begin
        current_next[8*j +: 8] = rotated_old[8*j +: 8];
      end else begin
        current_next[8*j +: 8] = rotated_new[8*j +: 8];
      end
      if (keep_first[j]) begin
        first_data[8*j +: 8] = current[8*j +: 8];
      end else if (old_first[j]) begin
        first_data[8*j +: 8] = rotated_old[8*j +: 8];
      end else begin
        first_data[8*j +: 8] = rotated_new[8*j +: 8];
      end
      second_data[8*j +: 8] = old_slot1[j] ? rotated_old[8*j +: 8] : rotated_new[8*j +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (w4_valid) begin
      current <= current_next;
    end
  end

  // ------------------------------------------------------------------ W5
  // Row writes leave in slot order through a queue of two rows behind the output register. A third
  // write only comes with writes to slots 0 and 1, so the second write of an operation is always slot 1
  // and the third slot 2. The holds in W3 let two writes arrive only at a queue of at most one row, and
  // three only at an empty one.
  logic [6:0]   first_address;
  logic         row_write_next;
  logic [255:0] queued_data    [2];
  logic [6:0]   queued_address [2];
  logic [4:0]   rows_made;
  logic [4:0]   rows_written;
  logic [4:0]   rows_written_next;
  logic [4:0]   row_tag;

  assign first_address  = w4_write[0] ? w4_address[0] : w4_address[1];
  assign row_write_next = (queued_rows != 2'd0) | (w4_write_count != 2'd0);

  always_ff @(posedge clk) begin
    if (queued_rows != 2'd0) begin
      row_data  <= queued_data[0];
      row_bank  <= queued_address[0][6];
      row_index <= queued_address[0][5:0];
    end else begin
      row_data  <= first_data;
      row_bank  <= first_address[6];
      row_index <= first_address[5:0];
    end
    case (queued_rows)
      2'd0: begin
        queued_data[0]    <= second_data;
        queued_address[0] <= w4_address[1];
        queued_data[1]    <= rotated_new;
        queued_address[1] <= w4_address[2];
      end
      2'd1: begin
        queued_data[0]    <= first_data;
        queued_address[0] <= first_address;
        queued_data[1]    <= second_data;
        queued_address[1] <= w4_address[1];
      end
      default: begin
        queued_data[0]    <= queued_data[1];
        queued_address[0] <= queued_address[1];
        queued_data[1]    <= first_data;
        queued_address[1] <= first_address;
      end
    endcase
  end

  assign rows_written_next = rows_written + {4'b0, row_write_next};
  assign row_tag           = rows_made + {3'b0, w4_write_count};

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      row_write    <= 1'b0;
      queued_rows  <= 2'd0;
      rows_made    <= 5'd0;
      rows_written <= 5'd0;
    end else begin
      row_write    <= row_write_next;
      queued_rows  <= 2'(row_load - {2'b0, row_write_next});
      rows_made    <= row_tag;
      rows_written <= rows_written_next;
    end
  end

  // Release queue. An entry leaves once the rows of its operation are written and, for a descriptor,
  // once its reservation has been sent, so each descriptor follows both by at least one cycle. The two
  // flags are set when the counters reach the entry's tags, which they do one step at a time, and stay
  // set however far the counters run on.
  desc_t      release_queue   [4];
  logic [4:0] release_row_tag [4];
  logic [3:0] release_written;
  logic [3:0] release_reserved;
  logic [1:0] release_wr;
  logic [1:0] release_rd;
  desc_t      release_head;
  desc_t      push_first;
  desc_t      push_second;
  logic [1:0] slot_second;

  always_comb begin
    push_first  = w4_old_desc.is_desc ? w4_old_desc : w4_new_desc;
    push_second = w4_new_desc;
    push_count  = 2'd0;
    if (w4_valid) begin
      if (w4_old_desc.is_desc & w4_new_desc.is_desc) begin
        push_count        = 2'd2;
        push_second.close = w4_close;
      end else if (w4_old_desc.is_desc | w4_new_desc.is_desc | w4_close) begin
        push_count       = 2'd1;
        push_first.close = w4_close;
      end
    end
  end

  assign slot_second  = release_wr + 2'd1;
  assign release_head = release_queue[release_rd];
  assign pop          = (release_used != 3'd0)
                      & release_written[release_rd]
                      & (release_reserved[release_rd] | ~release_head.is_desc);

  always_ff @(posedge clk) begin
    if (push_count != 2'd0) begin
      release_queue[release_wr]   <= push_first;
      release_row_tag[release_wr] <= row_tag;
    end
    if (push_count == 2'd2) begin
      release_queue[slot_second]   <= push_second;
      release_row_tag[slot_second] <= row_tag;
    end
  end

  logic [3:0] sent_next;
  logic [3:0] first_behind;
  logic [3:0] second_behind;
  logic [3:0] written_next;
  logic [3:0] reserved_next;

  // A descriptor can arrive one reservation late, when the operation that ends its record also starts
  // the next one, so a new entry takes the sign of the difference and older entries wait for equality.
  assign sent_next     = reserve_sent + {3'b0, reserve_send};
  assign first_behind  = sent_next - push_first.ticket;
  assign second_behind = sent_next - push_second.ticket;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if ((push_count == 2'd2) & (2'(e) == slot_second)) begin
        written_next[e]  = row_tag == rows_written_next;
        reserved_next[e] = ~second_behind[3];
      end else if ((push_count != 2'd0) & (2'(e) == release_wr)) begin
        written_next[e]  = row_tag == rows_written_next;
        reserved_next[e] = ~first_behind[3];
      end else begin
        written_next[e]  = release_written[e] | (release_row_tag[e] == rows_written_next);
        reserved_next[e] = release_reserved[e] | (release_queue[e].ticket == sent_next);
      end
    end
  end

  always_ff @(posedge clk) begin
    release_written  <= written_next;
    release_reserved <= reserved_next;
  end

  // Closes leave two cycles after the packet's last descriptor, so the lane queues already show it
  // when the merge sees the packet closed.
  logic close_delay;
  logic close_late;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      release_wr      <= 2'd0;
      release_rd      <= 2'd0;
      release_used    <= 3'd0;
      desc_valid      <= 1'b0;
      close_delay     <= 1'b0;
      close_late      <= 1'b0;
      pkt_close_count <= 2'd0;
    end else begin
      release_wr      <= release_wr + push_count;
      release_rd      <= release_rd + {1'b0, pop};
      release_used    <= release_used + {1'b0, push_count} - {2'b0, pop};
      desc_valid      <= pop & release_head.is_desc;
      close_delay     <= pop & release_head.close;
      close_late      <= close_delay;
      pkt_close_count <= {1'b0, close_late};
    end
  end

  always_ff @(posedge clk) begin
    desc_lanes  <= release_head.lanes;
    desc_bank   <= release_head.bank;
    desc_row    <= release_head.row;
    desc_offset <= release_head.offset;
    desc_length <= release_head.length;
    desc_root   <= release_head.root;
    desc_seq    <= release_head.seq;
  end

  // idle
  // While stopping, idle also waits for fs_ready to be low in this cycle and the next, so that no beat
  // can be taken after the walker reports idle.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      walker_idle <= 1'b0;
    end else begin
      walker_idle <= ~(stop_at_packet & (fs_ready_next | fs_ready_q))
                   & ~in_packet_next
                   & ~take
                   & (skid_used == 2'd0)
                   & ~window_valid
                   & ~head_valid
                   & ~w4_valid
                   & (queued_rows == 2'd0)
                   & (release_used == 3'd0)
                   & ~close_delay
                   & ~close_late
                   & (reserve_used == 3'd0);
    end
  end

endmodule
