// Walker queue bounds, bound into the RTL beside the testbench
module pfv_walker_bounds (
  input logic       clk,
  input logic       rst_core_n,
  input logic [2:0] reserve_used,
  input logic [2:0] release_used,
  input logic [2:0] row_load,
  input logic       row_write_next
);

  // The holds at W3 are the only guard on these depths, so a wrong hold
  // would overwrite an entry without any other sign.
  int worst_reserve = 0;
  int worst_release = 0;
  int worst_rows = 0;

  always @(posedge clk) begin
    if (rst_core_n) begin
      if (reserve_used > 3'd4) $error("reservation queue holds %0d entries, 4 at most", reserve_used);
      if (release_used > 3'd4) $error("release queue holds %0d entries, 4 at most", release_used);
      if (row_load - {2'b0, row_write_next} > 3'd2)
        $error("write queue would hold %0d rows, 2 at most", row_load - {2'b0, row_write_next});
      if (reserve_used > worst_reserve) worst_reserve = reserve_used;
      if (release_used > worst_release) worst_release = release_used;
      if (row_load - row_write_next > worst_rows) worst_rows = row_load - row_write_next;
    end
  end

  final $display("walker queues: reservation %0d of 4, release %0d of 4, write %0d of 2",
                 worst_reserve, worst_release, worst_rows);

endmodule

bind pfv_walker pfv_walker_bounds u_bounds (.*);
