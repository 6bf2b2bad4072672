// Four-state reset of the RTL or a netlist: no control output unknown after reset
`timescale 1ns/1ps
module pfv_reset_tb;

  localparam real CLK_NS = 1.0667;
  localparam real RING_NS = 5.0;
  localparam real TCK_NS = 20.0;
  localparam real RESET_NS = 200.0;
  localparam real ACTED_NS = 100.0;
  localparam real CHECK_NS = 1000.0;
  localparam real SAMPLE_NS = 0.25;
  localparam int  CONTROL = 6;

  logic           clk = 1'b0;
  logic           ring_clk = 1'b0;
  logic           tck = 1'b0;
  logic           rst_n;
  logic           ring_rst_n;
  logic           trst_n;

  wire            fs_ready;
  wire            vd_valid;
  wire  [63:0]    vd_match;
  wire  [15:0]    vd_flow;
  wire  [7:0]     ring_out;
  wire            tdo;
  wire            tdo_en;
  wire  [7:0]     scan_out;

  // Idle and functional mode on every qualifier, unknown data behind them.
  // The sink is held not ready, so the verdict port register keeps its own value.
  pfv dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fs_valid   (1'b0),
    .fs_ready   (fs_ready),
    .fs_data    ('x),
    .fs_bytes   ('x),
    .fs_sop     (1'bx),
    .fs_eop     (1'bx),
    .fs_type    ('x),
    .fs_flow    ('x),
    .vd_valid   (vd_valid),
    .vd_ready   (1'b0),
    .vd_match   (vd_match),
    .vd_flow    (vd_flow),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (8'h00),
    .ring_out   (ring_out),
    .ring_id    (3'd0),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (1'b1),
    .tdi        (1'bx),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('x),
    .scan_out   (scan_out)
  );

  always #(CLK_NS / 2) clk = ~clk;
  always #(RING_NS / 2) ring_clk = ~ring_clk;
  always #(TCK_NS / 2) tck = ~tck;

  // The handshake qualifiers, the ring's unqualified byte stream, the TAP's
  // output and its enable, and the scan outputs
  string          names [CONTROL] = '{"fs_ready", "vd_valid", "ring_out", "tdo", "tdo_en", "scan_out"};
  int             errors [CONTROL];
  int             samples;
  int             passed;
  logic [7:0]     field;

  function automatic logic [7:0] control_value(int index);
    case (index)
      0:       return {7'd0, fs_ready};
      1:       return {7'd0, vd_valid};
      2:       return ring_out;
      3:       return {7'd0, tdo};
      4:       return {7'd0, tdo_en};
      default: return scan_out;
    endcase
  endfunction

  initial begin
    for (int index = 0; index < CONTROL; index++) begin
      errors[index] = 0;
    end
    samples = 0;

    // Resets asserted out of the unknown start, clocks running, then
    // released together
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #(RESET_NS);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        trst_n = 1'b1;
      end
      // checked from once every reset has acted, through the release and
      // a microsecond beyond
      begin
        #(ACTED_NS);
        repeat ($rtoi((RESET_NS - ACTED_NS + CHECK_NS) / SAMPLE_NS)) begin
          #(SAMPLE_NS);
          samples++;
          for (int index = 0; index < CONTROL; index++) begin
            field = control_value(index);
            if ($isunknown(field)) begin
              if (errors[index] == 0) begin
                $display("%s is %b at %0t ps", names[index], field, $time);
              end
              errors[index]++;
            end
          end
        end
      end
    join

    passed = 0;
    for (int index = 0; index < CONTROL; index++) begin
      $display("%s: %0d of %0d samples unknown", names[index], errors[index], samples);
      if (errors[index] == 0) begin
        passed++;
      end
    end
    $display("reset: %0d passed, %0d failed", passed, CONTROL - passed);
    if (passed != CONTROL) begin
      $error("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
