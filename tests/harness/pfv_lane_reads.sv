// Lane row reads against the rows its records need, bound into every lane beside the testbench

// The lane module and testbench top that the harness binds into: pfv's,
// unless the bench ahead of it in the file list defines a derivative's
`ifndef PFV_LANE_MODULE
`define PFV_LANE_MODULE pfv_lane
`endif
`ifndef PFV_TB_TOP
`define PFV_TB_TOP pfv_tb
`endif

module pfv_lane_reads #(
  parameter int INDEX = 0
) (
  input logic         clk,
  input logic         rst_core_n,
  input logic         fetch_valid,
  input logic         fetch_bank,
  input logic [5:0]   fetch_row,
  input logic [4:0]   fetch_offset,
  input logic [7:0]   fetch_length,
  input logic [4:0]   fetch_index,
  input logic [4:0]   queue_tail,
  input logic [2:0]   slot_load,
  input logic         take_bank,
  input logic [11:0]  rd_row,
  input logic         release_valid
);

  // A record of length L at byte o of row r needs rows r to r + (o + L - 1) / 32 of its bank, and none
  // when L is 0. Each such row needs one read, except that a record whose first row is the last row of
  // the record before it shares that copy when it was already in the lane's queue as the copy was read.
  // A record that arrives later needs a fresh read, because the walker may have written it into the row
  // after the copy was taken.
  typedef struct packed {
    logic        bank;
    logic [5:0]  row;
    logic [4:0]  index;
    int          number;
    logic        served;
    int          snap;
  } need_t;

  need_t needs[$];
  need_t last_need;
  bit    have_last;
  bit    reset_seen;

  // Records are numbered from the last core reset, since the queue's own index wraps at 32
  logic [4:0] fetch_next;
  logic [4:0] tail_seen;
  int         pushed;
  int         fetched;
  int         released;

  longint cycle = 0;
  int records = 0;
  int rows_needed = 0;
  int rows_shared = 0;
  int rows_read = 0;
  int rows_dropped = 0;
  int faults = 0;

  task automatic fault(input string text);
    faults++;
    if (faults <= 10) $error("lane %0d, cycle %0d: %s", INDEX, cycle, text);
  endtask

  always @(posedge clk) begin
    cycle++;

    // Core reset drops every queued record. A two-state simulator starts the lane from random values, so
    // nothing is judged until the reset has been seen.
    if (rst_core_n !== 1'b1) begin
      reset_seen = 1'b1;
      foreach (needs[n]) if (!needs[n].served) rows_dropped++;
      needs.delete();
      have_last = 1'b0;
      fetch_next = 5'd0;
      tail_seen = 5'd0;
      pushed = 0;
      fetched = 0;
      released = 0;
    end else if (reset_seen) begin
      pushed += 5'(queue_tail - tail_seen);
      tail_seen = queue_tail;

      // Rows of a record, taken once as it reaches the fetch head
      if (fetch_valid && fetch_index == fetch_next) begin
        logic [8:0] last_byte;
        int count;
        last_byte = {4'd0, fetch_offset} + {1'b0, fetch_length} - 9'd1;
        count = (fetch_length == 8'd0) ? 0 : int'(last_byte[8:5]) + 1;
        records++;
        for (int k = 0; k < count; k++) begin
          need_t need;
          need.bank = fetch_bank;
          need.row = fetch_row + 6'(k);
          need.index = fetch_index;
          need.number = fetched;
          need.served = 1'b0;
          need.snap = 0;
          if (k == 0 && have_last && last_need.bank == need.bank && last_need.row == need.row
              && last_need.served && need.number < last_need.snap) begin
            need.served = 1'b1;
            need.snap = last_need.snap;
            rows_shared++;
          end
          needs.push_back(need);
          last_need = need;
          have_last = 1'b1;
          rows_needed++;
        end
        fetch_next = fetch_next + 5'd1;
        fetched++;
      end

      // Rows taken into a slot, whichever lane asked for them
      for (int s = 0; s < 3; s++) begin
        if (slot_load[s]) begin
          logic [5:0] row;
          int first;
          row = take_bank ? rd_row[11:6] : rd_row[5:0];
          rows_read++;
          first = -1;
          for (int n = 0; n < needs.size(); n++) begin
            if (first < 0 && !needs[n].served && needs[n].bank == take_bank && needs[n].row == row) first = n;
          end
          if (first < 0) begin
            bit held;
            held = 1'b0;
            foreach (needs[n]) if (needs[n].bank == take_bank && needs[n].row == row) held = 1'b1;
            if (held) fault($sformatf("bank %0d row %0d read a second time, its queued records already hold a copy",
                                      take_bank, row));
            else fault($sformatf("bank %0d row %0d read, but no queued record needs it", take_bank, row));

            // Later records may share the extra copy, so it becomes the row's newest one
            if (have_last && last_need.served && last_need.bank == take_bank && last_need.row == row) begin
              last_need.snap = pushed;
              foreach (needs[n]) if (needs[n].number == last_need.number && needs[n].row == row) needs[n].snap = pushed;
            end
          end else if (needs[first].number >= pushed) begin
            fault($sformatf("bank %0d row %0d read before record %0d was queued", take_bank, row,
                            needs[first].index));
          end else begin
            for (int n = first; n < needs.size(); n++) begin
              if (n > first && (needs[n].served || needs[n].bank != take_bank || needs[n].row != row
                                || needs[n].number >= pushed)) break;
              if (n > first) rows_shared++;
              needs[n].served = 1'b1;
              needs[n].snap = pushed;
              if (have_last && needs[n].number == last_need.number && needs[n].row == last_need.row)
                last_need = needs[n];
            end
          end
        end
      end

      // A record leaves the lane once its last byte is picked, so every row it needs has been read by then
      if (release_valid) begin
        if (released >= fetched) fault($sformatf("record %0d finished without reaching the fetch head", 5'(released)));
        while (needs.size() > 0 && needs[0].number == released) begin
          if (!needs[0].served) fault($sformatf("bank %0d row %0d never read for record %0d",
                                                 needs[0].bank, needs[0].row, needs[0].index));
          void'(needs.pop_front());
        end
        released++;
      end
    end
  end

  // The summary comes after the testbench's last line, where the sign-off expects BENCH PASS, so it is
  // printed only on request (+lane_reads).
  final begin
    if ($test$plusargs("lane_reads"))
      $display("lane reads: lane %0d, %0d records, %0d rows needed, %0d shared, %0d read, %0d dropped by reset, %0d pending, %0d faults",
               INDEX, records, rows_needed, rows_shared, rows_read, rows_dropped, needs.size(), faults);
  end

endmodule

bind `PFV_LANE_MODULE pfv_lane_reads #(.INDEX(INDEX)) u_reads (.*);
