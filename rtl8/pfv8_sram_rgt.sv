// Rule-group table bank SRAM with its memory test port
module pfv8_sram_rgt (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           ce,
  input  logic           we,
  input  logic [6:0]     addr,
  input  logic [63:0]    wdata,
  output logic [63:0]    rdata,

  input  logic           test_en,
  input  logic           test_we,
  input  logic [7:0]     test_addr,
  input  logic           test_bit,
  input  logic           test_check,
  input  logic           test_expect,
  input  logic           test_clear,
  input  logic           test_checker,
  output logic           test_fail
);

  logic           test_en_q;
  logic           test_we_q;
  logic [6:0]     test_addr_q;
  logic           test_bit_q;
  logic           test_check_q;
  logic           test_expect_q;
  logic           test_clear_q;
  logic           test_checker_q;
  logic           test_fail_q;

  logic           ram_ce;
  logic           ram_we;
  logic [6:0]     ram_addr;
  logic [63:0]    ram_wdata;
  logic [63:0]    test_word;
  logic [63:0]    expect_word;
  logic           mismatch;

  // Test port stage
  // The test inputs are registered next to the macro, so the whole test port
  // runs one cycle late. test_check still follows its read by one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_en_q    <= 1'b0;
      test_check_q <= 1'b0;
      test_clear_q <= 1'b0;
    end else begin
      test_en_q    <= test_en;
      test_check_q <= test_check && test_en;
      test_clear_q <= test_clear;
    end
  end

  always_ff @(posedge clk) begin
    test_we_q      <= test_we;
    test_addr_q    <= test_addr[6:0];
    test_bit_q     <= test_bit;
    test_expect_q  <= test_expect;
    test_checker_q <= test_checker;
  end

  // Background: test_bit_q is the value of the even bits; under the
  // checkerboard the odd bits hold its inverse
  assign test_word   = {32{test_bit_q ^ test_checker_q, test_bit_q}};
  assign expect_word = {32{test_expect_q ^ test_checker_q, test_expect_q}};

  // Macro input select
  assign ram_ce    = test_en_q | ce;
  assign ram_we    = test_en_q ? test_we_q : we;
  assign ram_addr  = test_en_q ? test_addr_q : addr;
  assign ram_wdata = test_en_q ? test_word : wdata;

  fakeram7_128x64 u_ram (
    .rd_out  (rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // Read comparator
  assign mismatch = |(rdata ^ expect_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_fail_q <= 1'b0;
    end else if (test_clear_q) begin
      test_fail_q <= 1'b0;
    end else if (test_check_q && mismatch) begin
      test_fail_q <= 1'b1;
    end
  end

  assign test_fail = test_fail_q;

endmodule
