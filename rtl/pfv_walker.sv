// Field walker: it splits the stream into length-prefixed records, drops the records that no rule group
// covers, folds case and packs the kept bytes into whole field-buffer rows with one descriptor per record.
// W0 registers the ports ahead of a three-beat skid, W1 adds p + 1 + byte[p] at all 32 positions into the
// window register, and W2 is the resync loop that walks the window one record start per cycle into the
// pass register. W3 takes the table entry, reserves lane slots and places the record, waiting only at a
// record start, W4 folds, rotates and merges the bytes into the two staging rows, and W5 writes whole
// rows and releases descriptors and packet closes in order.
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
    logic [5:0]   row_limit;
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
    logic             second;
    logic [LANES-1:0] lanes;
    logic             bank;
    logic [5:0]       row;
    logic [4:0]       offset;
    logic [7:0]       length;
    logic [7:0]       root;
    logic [7:0]       seq;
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

  // Under stop_at_packet, fs_ready rises only while a packet is open and never in two cycles in a row,
  // so the end of the packet is seen before another beat can be taken.
  assign fs_ready_next = enable
                       & ~walker_hold
                       & oq_room
                       & (skid_used_next <= 2'd1)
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
  logic       issue;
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
    pass_in.row_limit    = 6'd62 - {3'b0, pass_in.extra_rows};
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
  logic [7:0]       seq;
  logic             fill_bank;
  logic [6:0]       fill_row;
  logic [4:0]       fill_offset;
  logic             bubble;
  logic             fit_ready;
  logic             fit_q;
  logic [LANES-1:0] reserved_last;

  // placement
  logic       old_taken;
  logic [5:0] old_bytes;
  logic       old_done;
  logic [5:0] old_kept;
  logic [5:0] old_end;
  logic       old_carry;
  logic [4:0] free_offset;
  logic [6:0] free_row;
  logic       fits_row;
  logic       bump;
  logic       new_kept;
  logic       split;
  logic       new_here;
  logic       tight;
  logic       fit_now;
  logic       switch_bank;
  logic       new_bank;
  logic [5:0] new_row;
  logic [4:0] new_offset;
  logic       new_second;
  logic [5:0] new_end;
  logic       after_bank;
  logic [6:0] after_row;
  logic [4:0] after_offset;
  logic       advance;
  logic       old_in_second;
  logic       write_first;
  logic       write_second;
  logic [6:0] first_address;
  logic [6:0] second_address;
  logic [4:0] rotate;
  logic [5:0] span_start;
  logic [5:0] span_bytes;
  logic       credit_fail;
  logic       hold;
  logic [7:0] seq_pass;

  assign old_bytes   = old_taken ? 6'd0 : head.old_bytes;
  assign old_done    = head.old_done & ~old_taken;
  assign old_kept    = record_kept ? old_bytes : 6'd0;
  assign old_end     = {1'b0, fill_offset} + old_kept;
  assign old_carry   = old_end[5];
  assign free_offset = old_end[4:0];
  assign free_row    = fill_row + {6'b0, old_carry};
  assign fits_row    = head.short_record & ({1'b0, free_offset} <= head.room);
  assign bump        = (free_offset != 5'd0) & ~fits_row;
  assign new_kept    = head.start & entry.covered;
  assign tight       = fill_row > {1'b0, head.row_limit};
  assign fit_now     = (free_row + {6'b0, bump} + {4'b0, head.extra_rows}) <= 7'd63;
  assign switch_bank = tight & ~fit_q;

  // A kept record that must start a fresh row behind kept bytes of the previous record is placed in
  // a second operation, so that every operation is one contiguous run of at most 31 bytes. A record is
  // then placed at most one row past the fill row, which sets the row limit of the bank check.
  assign split    = (old_kept != 6'd0) & new_kept & bump;
  assign new_here = new_kept & ~split;

  assign new_bank   = switch_bank ? ~fill_bank : fill_bank;
  assign new_row    = switch_bank ? 6'd0 : free_row[5:0] + {5'b0, bump};
  assign new_offset = bump ? 5'd0 : free_offset;
  assign new_second = old_carry | bump;
  assign new_end    = {1'b0, new_offset} + {1'b0, head.head_bytes};

  always_comb begin
    if (new_here) begin
      after_bank   = new_bank;
      after_row    = {1'b0, new_row} + {6'b0, new_end[5]};
      after_offset = new_end[4:0];
      advance      = new_second | new_end[5];
    end else begin
      after_bank   = fill_bank;
      after_row    = free_row;
      after_offset = free_offset;
      advance      = old_carry;
    end
  end

  // Staging slot 0 is the row at the fill position and slot 1 the row after it. An operation finishes
  // at most one row in each, and a second write takes one idle cycle here.
  assign old_in_second = old_carry & (free_offset != 5'd0);
  assign write_first   = ((old_kept != 6'd0) & (old_carry | old_done))
                       | (record_kept & old_done & (old_kept == 6'd0) & (fill_offset != 5'd0))
                       | (new_here & ~new_second & head.new_done & (head.head_bytes != 5'd0));
  assign write_second  = ((old_kept != 6'd0) & old_done & old_in_second)
                       | (new_here & new_second & head.new_done & (head.head_bytes != 5'd0));
  assign first_address  = (new_here & ~new_second) ? {new_bank, new_row} : {fill_bank, fill_row[5:0]};
  assign second_address = (new_here & new_second) ? {new_bank, new_row} : {fill_bank, fill_row[5:0] + 6'd1};

  // byte run of this operation in the two staging rows
  assign rotate     = (old_kept != 6'd0) ? fill_offset : new_offset - head.start_pos;
  assign span_start = (old_kept != 6'd0) ? {1'b0, fill_offset} : {new_second, new_offset};
  assign span_bytes = old_kept + (new_here ? {1'b0, head.head_bytes} : 6'd0);

  // A bank is left only when it is nearly full, more than 50 operations after the previous change, so
  // the other bank's descriptors have long reached the dispatcher and bank_free can be trusted.
  assign credit_fail = |(entry.lanes & (~credit_ok | reserved_last));
  assign hold        = bubble
                     | (new_kept & credit_fail)
                     | (new_kept & tight & ~fit_ready)
                     | (new_kept & tight & ~fit_q & ~bank_free[~fill_bank]);
  assign issue       = head_valid & ~hold;
  assign consume     = issue & ~split;
  assign entry_pop   = consume & head.last;
  assign seq_pass    = head.open ? seq + 8'd1 : seq;

  // descriptors made by this operation
  desc_t old_desc;
  desc_t new_desc;

  always_comb begin
    old_desc.is_desc = old_done & record_kept;
    old_desc.close   = 1'b0;
    old_desc.second  = old_in_second;
    old_desc.lanes   = record_lanes;
    old_desc.bank    = record_bank;
    old_desc.row     = record_row;
    old_desc.offset  = record_offset;
    old_desc.length  = record_length - ((head.cut & ~head.start) ? head.missing : 8'd0);
    old_desc.root    = record_root;
    old_desc.seq     = seq_pass;
    new_desc.is_desc = head.new_done & new_here;
    new_desc.close   = 1'b0;
    new_desc.second  = new_second & write_first;
    new_desc.lanes   = entry.lanes;
    new_desc.bank    = new_bank;
    new_desc.row     = new_row;
    new_desc.offset  = new_offset;
    new_desc.length  = head.cut ? {3'b0, head.head_bytes} : head.length;
    new_desc.root    = entry.root;
    new_desc.seq     = seq_pass;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      old_taken     <= 1'b0;
      record_kept   <= 1'b0;
      seq           <= 8'hff;
      fill_bank     <= 1'b0;
      fill_row      <= 7'd0;
      fill_offset   <= 5'd0;
      bubble        <= 1'b0;
      fit_ready     <= 1'b0;
      reserved_last <= '0;
      reserve_valid <= 1'b0;
      ev_kept       <= 1'b0;
      ev_dropped    <= 1'b0;
      ev_cut        <= 1'b0;
    end else begin
      bubble        <= issue & write_first & write_second;
      fit_ready     <= head_valid & ~issue;
      reserved_last <= (issue & new_here) ? entry.lanes : '0;
      reserve_valid <= issue & new_here;
      ev_kept       <= consume & head.start & entry.covered;
      ev_dropped    <= consume & head.start & ~entry.covered;
      ev_cut        <= consume & head.cut;
      if (issue) begin
        old_taken   <= split;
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
    fit_q         <= fit_now;
    reserve_lanes <= entry.lanes;
    if (consume & head.start) begin
      record_length <= head.length;
      record_lanes  <= entry.lanes;
      record_root   <= entry.root;
      record_fold   <= entry.fold;
      record_bank   <= new_bank;
      record_row    <= new_row;
      record_offset <= new_offset;
    end
  end

  // W3 to W4
  logic         w4_valid;
  logic [255:0] w4_data;
  logic [5:0]   w4_old_kept;
  logic         w4_old_fold;
  logic         w4_new_fold;
  logic [4:0]   w4_rotate;
  logic [5:0]   w4_span_start;
  logic [5:0]   w4_span_bytes;
  logic         w4_write_first;
  logic         w4_write_second;
  logic [6:0]   w4_first_address;
  logic [6:0]   w4_second_address;
  logic         w4_advance;
  desc_t        w4_old_desc;
  desc_t        w4_new_desc;
  logic         w4_close;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      w4_valid <= 1'b0;
    end else begin
      w4_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    w4_data           <= head.data;
    w4_old_kept       <= old_kept;
    w4_old_fold       <= record_fold;
    w4_new_fold       <= entry.fold;
    w4_rotate         <= rotate;
    w4_span_start     <= span_start;
    w4_span_bytes     <= span_bytes;
    w4_write_first    <= write_first;
    w4_write_second   <= write_second;
    w4_first_address  <= first_address;
    w4_second_address <= second_address;
    w4_advance        <= advance;
    w4_old_desc       <= old_desc;
    w4_new_desc       <= new_desc;
    w4_close          <= head.close & consume;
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

  // byte rotator
  logic [255:0] rotated;

  always_comb begin
    rotated = folded;
    for (int k = 0; k < 5; k++) begin
      if (w4_rotate[k]) begin
        rotated = (rotated << (8 << k)) | (rotated >> (256 - (8 << k)));
      end
    end
  end

  // bytes of slot 0 written by this operation
  logic [6:0]  span_stop;
  logic [31:0] first_mask;

  assign span_stop = {1'b0, w4_span_start} + {1'b0, w4_span_bytes};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      first_mask[j] = (6'(j) >= w4_span_start) & (7'(j) < span_stop);
    end
  end

  // staging rows
  logic [255:0] current;
  logic [255:0] slot_first;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      slot_first[8*j +: 8] = first_mask[j] ? rotated[8*j +: 8] : current[8*j +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (w4_valid) begin
      current <= w4_advance ? rotated : slot_first;
    end
  end

  // ------------------------------------------------------------------ W5
  logic         second_pending;
  logic [6:0]   pending_address;

  // Row writes. When an operation writes both rows, slot 1 has become the current row, so its write
  // follows in the idle cycle from the current row.
  logic write_now_first;
  logic write_now_second;

  assign write_now_first  = w4_valid & w4_write_first;
  assign write_now_second = w4_valid & w4_write_second & ~w4_write_first;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      row_write      <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      row_write      <= write_now_first | write_now_second | second_pending;
      second_pending <= write_now_first & w4_write_second;
    end
  end

  always_ff @(posedge clk) begin
    pending_address <= w4_second_address;
    if (write_now_first) begin
      row_data  <= slot_first;
      row_bank  <= w4_first_address[6];
      row_index <= w4_first_address[5:0];
    end else if (write_now_second) begin
      row_data  <= rotated;
      row_bank  <= w4_second_address[6];
      row_index <= w4_second_address[5:0];
    end else begin
      row_data  <= current;
      row_bank  <= pending_address[6];
      row_index <= pending_address[5:0];
    end
  end

  // descriptor queue
  desc_t      release_queue [4];
  logic [1:0] release_wr;
  logic [1:0] release_rd;
  logic [2:0] release_used;
  desc_t      release_head;
  desc_t      push_first;
  desc_t      push_second;
  logic [1:0] push_count;
  logic       pop;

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

  assign release_head = release_queue[release_rd];
  assign pop          = (release_used != 3'd0) & ~(release_head.second & second_pending);

  always_ff @(posedge clk) begin
    if (push_count != 2'd0) begin
      release_queue[release_wr] <= push_first;
    end
    if (push_count == 2'd2) begin
      release_queue[release_wr + 2'd1] <= push_second;
    end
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
                   & ~second_pending
                   & (release_used == 3'd0)
                   & ~close_delay
                   & ~close_late;
    end
  end

endmodule
