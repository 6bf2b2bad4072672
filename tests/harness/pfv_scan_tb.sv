// Scan shift through every chain of a netlist at once
`timescale 1ns/1ps
module pfv_scan_tb;

  logic           clk = 1'b0;
  logic [7:0]     scan_in = '0;
  wire  [7:0]     scan_out;
  wire            fs_ready;
  wire            vd_valid;
  wire  [63:0]    vd_match;
  wire  [15:0]    vd_flow;
  wire  [7:0]     ring_out;
  wire            tdo;
  wire            tdo_en;

  // Both functional clocks carry the 100 MHz shift clock. Resets stay
  // released and the TAP stays in reset, as on the tester.
  pfv dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .fs_valid   (1'b0),
    .fs_ready   (fs_ready),
    .fs_data    (256'd0),
    .fs_bytes   (6'd0),
    .fs_sop     (1'b0),
    .fs_eop     (1'b0),
    .fs_type    (8'd0),
    .fs_flow    (16'd0),
    .vd_valid   (vd_valid),
    .vd_ready   (1'b0),
    .vd_match   (vd_match),
    .vd_flow    (vd_flow),
    .ring_clk   (clk),
    .ring_rst_n (1'b1),
    .ring_in    (8'd0),
    .ring_out   (ring_out),
    .ring_id    (3'd0),
    .tck        (1'b0),
    .trst_n     (1'b0),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "scan_chains.svh"

  // Stream into each chain: a walking one, zeros until it has left the
  // longest chain, then a random word longer than that chain
  localparam int WALK = MAX_LENGTH + 16;
  localparam int WORD = MAX_LENGTH + 64;
  localparam int WORD_START = 1 + WALK;
  localparam int STREAM = WORD_START + WORD;
  localparam int CYCLES = STREAM + MAX_LENGTH;

  // Stage order is read in a window where the random word fills every chain
  localparam int SNAPSHOTS = 32;
  localparam int ORDER_START = WORD_START + MAX_LENGTH;

  logic            stream [CHAINS][STREAM];
  logic            polarity [CHAINS][MAX_LENGTH];
  int              output_errors [CHAINS];
  int              order_errors [CHAINS];
  int              seed;
  int              shifted;
  int              passed;
  logic            expected;
  logic            relation;

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    process::self().srandom(seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain][0] = 1'b1;
      for (int bit_index = 1; bit_index < WORD_START; bit_index++) begin
        stream[chain][bit_index] = 1'b0;
      end
      for (int bit_index = WORD_START; bit_index < STREAM; bit_index++) begin
        stream[chain][bit_index] = 1'($urandom);
      end
      output_errors[chain] = 0;
      order_errors[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < STREAM ? stream[chain][cycle] : 1'b0;
      end
      @(posedge clk);
      #2;
      shifted = cycle + 1;

      // scan_out after exactly the chain's length
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shifted >= LENGTH[chain] && shifted - LENGTH[chain] < STREAM) begin
          expected = stream[chain][shifted - LENGTH[chain]] ^ INVERT[chain];
          if (scan_out[chain] !== expected) begin
            if (output_errors[chain] < 5) begin
              $display("chain %0d: scan_out %b after %0d shifts, wants %b (stream bit %0d)",
                       chain, scan_out[chain], shifted, expected, shifted - LENGTH[chain]);
            end
            output_errors[chain]++;
          end
        end
      end

      // Each stage holds the stream bit that entered as many shifts before
      // as its place, under a polarity of its own that must stay fixed.
      if (shifted >= ORDER_START && shifted < ORDER_START + SNAPSHOTS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < LENGTH[chain]; position++) begin
            relation = stage[chain][position] ^ stream[chain][shifted - 1 - position];
            if (shifted == ORDER_START) begin
              polarity[chain][position] = relation;
            end
            if ($isunknown(relation) || relation !== polarity[chain][position]) begin
              if (order_errors[chain] < 5) begin
                $display("chain %0d: stage %0d out of order after %0d shifts", chain, position, shifted);
              end
              order_errors[chain]++;
            end
          end
        end
      end
    end

    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d output errors, %0d order errors", chain, LENGTH[chain],
               output_errors[chain], order_errors[chain]);
      if (output_errors[chain] == 0 && order_errors[chain] == 0) begin
        passed++;
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, CHAINS - passed);
    if (passed != CHAINS) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
