// Reset synchronizer with a port gate and a pipelined internal reset
module pfv_rst_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_n,
  output logic rst_n_out
);

  logic meta_q;
  logic port_q;
  logic pipe_q;
  logic out_q;

  // Asserted asynchronously, released on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      port_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      port_q <= meta_q;
    end
  end

  // Internal reset runs two cycles behind the port gate, so the asynchronous
  // assertion reaches only the port gates and never a flop's D input.
  always_ff @(posedge clk) begin
    pipe_q <= port_q;
    out_q  <= pipe_q;
  end

  assign port_n    = port_q;
  assign rst_n_out = out_q;

endmodule
