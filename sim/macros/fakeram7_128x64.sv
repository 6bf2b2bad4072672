// Behavioural model of the fakeram7_128x64 macro
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [128];

  // Planted faults
  // +ram_stuck1=ROW:BIT:INSTANCE makes one cell of that instance read 1 (+ram_stuck0 reads 0).
  // Cells in several instances are given as a list separated by commas, with at most one row of
  // each kind in an instance. Names are compared on their letters and digits alone, as a suffix
  // of %m, because the netlists escape the generate names and may add a prefix to them.
  int          stuck_one_row = -1;
  int          stuck_zero_row = -1;
  logic [63:0] stuck_one_mask = '0;
  logic [63:0] stuck_zero_mask = '0;
  string       path;
  string       value;

  function automatic string letters_digits(input string name);
    string kept = "";
    for (int i = 0; i < name.len(); i++) begin
      byte c = name.getc(i);
      if ((c >= "a" && c <= "z") || (c >= "A" && c <= "Z") || (c >= "0" && c <= "9")) kept = {kept, string'(c)};
    end
    return kept;
  endfunction

  function automatic bit names_me(input string target);
    string mine = letters_digits(path);
    string wanted = letters_digits(target);
    if (wanted.len() == 0 || wanted.len() > mine.len()) return 1'b0;
    return mine.substr(mine.len() - wanted.len(), mine.len() - 1) == wanted;
  endfunction

  task automatic plant(input string list, input bit level);
    string entry;
    string target;
    int    row;
    int    column;
    int    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list.getc(i) != ",") continue;
      entry = list.substr(from, i - 1);
      from = i + 1;
      if ($sscanf(entry, "%d:%d:%s", row, column, target) != 3 || !names_me(target)) continue;
      if (level) begin
        if (stuck_one_row >= 0 && stuck_one_row != row) $error("%s: a second row stuck at 1", path);
        stuck_one_row = row;
        stuck_one_mask[column] = 1'b1;
      end else begin
        if (stuck_zero_row >= 0 && stuck_zero_row != row) $error("%s: a second row stuck at 0", path);
        stuck_zero_row = row;
        stuck_zero_mask[column] = 1'b1;
      end
      $display("INFO %s: row %0d bit %0d stuck at %0d", path, row, column, level);
    end
  endtask

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("ram_stuck1=%s", value)) plant(value, 1'b1);
    if ($value$plusargs("ram_stuck0=%s", value)) plant(value, 1'b0);
  end

  // A read during a write returns the old word, because both use the same edge.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= (mem[addr_in] | (int'(addr_in) == stuck_one_row ? stuck_one_mask : '0))
                & ~(int'(addr_in) == stuck_zero_row ? stuck_zero_mask : '0);
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
