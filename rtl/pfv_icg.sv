// Clock gate wrapper
module pfv_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_en),
    .CLK  (clk)
  );

endmodule
