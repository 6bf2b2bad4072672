// Lane step counter, bound into every lane beside the testbench

// The lane module and testbench top that the harness binds into: pfv's,
// unless the bench ahead of it in the file list defines a derivative's
`ifndef PFV_LANE_MODULE
`define PFV_LANE_MODULE pfv_lane
`endif
`ifndef PFV_TB_TOP
`define PFV_TB_TOP pfv_tb
`endif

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
  initial `PFV_TB_TOP.lane_probed[INDEX] = 1'b1;

  always @(posedge clk) begin
    if (!freeze && run_valid_q && !run_empty_q) `PFV_TB_TOP.lane_steps[INDEX] <= `PFV_TB_TOP.lane_steps[INDEX] + 1;
  end

endmodule

bind `PFV_LANE_MODULE pfv_lane_steps #(.INDEX(INDEX)) u_steps (.*);
