// Lane step counter, bound into every lane beside the testbench
module pfv_lane_steps #(
  parameter int INDEX = 0
) (
  input logic clk,
  input logic freeze,
  input logic run_valid_q,
  input logic run_empty_q
);

  // A byte is stepped in the cycle that the run stage hands its class to the state loop, which is
  // also the cycle in which a record's last byte goes to the end stage.
  initial pfv_tb.lane_probed[INDEX] = 1'b1;

  always @(posedge clk) begin
    if (!freeze && run_valid_q && !run_empty_q) pfv_tb.lane_steps[INDEX] <= pfv_tb.lane_steps[INDEX] + 1;
  end

endmodule

bind pfv_lane pfv_lane_steps #(.INDEX(INDEX)) u_steps (.*);
