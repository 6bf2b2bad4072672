// Rule-group table: one bank for DNS types and one for HTTP types, read by the walker and written from the ring.
// A lookup reads the bank named by type bit 7 at the 7-bit field type, and the entry appears one
// cycle later. The banks have one port each, so a ring write first holds the walker and is done
// once the walker reports that no lookup is left for the beats it has taken.
module pfv8_rgt #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_core_n,

  // walker lookups
  input  logic               lookup_valid,
  input  logic [7:0]         lookup_type,
  input  logic               lookup_idle,
  output logic               entry_valid,
  output logic [LANES-1:0]   entry_lanes,
  output logic [7:0]         entry_root,
  output logic               entry_fold,
  output logic               walker_hold,

  // table writes
  input  logic               tw_valid,
  input  logic [2:0]         tw_space,
  input  logic [7:0]         tw_addr,
  input  logic [63:0]        tw_data,
  output logic               tw_ready_table,

  // memory test
  input  logic               test_en,
  input  logic               test_we,
  input  logic [7:0]         test_addr,
  input  logic               test_bit,
  input  logic               test_check,
  input  logic               test_expect,
  input  logic               test_clear,
  input  logic               test_checker,
  output logic [1:0]         test_fail
);

  logic              table_request;
  logic              write_go;
  logic              write_now;
  logic              entry_bank;
  logic [6:0]        bank_addr;
  logic [1:0][63:0]  bank_rdata;
  logic [63:0]       entry;
  logic [54-LANES:0] entry_unused;

  // Write sequence
  assign table_request = tw_valid && tw_space == 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      walker_hold <= 1'b0;
      write_go <= 1'b0;
    end else begin
      walker_hold <= table_request && !write_go;
      write_go <= table_request && walker_hold && !write_go && lookup_idle;
    end
  end

  // A request withdrawn by a ring reset is not written
  assign write_now = write_go && table_request;
  assign tw_ready_table = write_go;

  // Banks
  assign bank_addr = write_now ? tw_addr[6:0] : lookup_type[6:0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic select;
    logic bank_ce;

    assign select = write_now ? tw_addr[7] == 1'(bank) : lookup_type[7] == 1'(bank);
    assign bank_ce = (write_now || lookup_valid) && select;

    pfv8_sram_rgt u_bank (
      .clk          (clk),
      .rst_n        (rst_core_n),
      .ce           (bank_ce),
      .we           (write_now),
      .addr         (bank_addr),
      .wdata        (tw_data),
      .rdata        (bank_rdata[bank]),
      .test_en      (test_en),
      .test_we      (test_we),
      .test_addr    (test_addr),
      .test_bit     (test_bit),
      .test_check   (test_check),
      .test_expect  (test_expect),
      .test_clear   (test_clear),
      .test_checker (test_checker),
      .test_fail    (test_fail[bank])
    );
  end

  // Entry, straight from the bank that was read
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      entry_valid <= 1'b0;
      entry_bank <= 1'b0;
    end else begin
      entry_valid <= lookup_valid;
      entry_bank <= lookup_type[7];
    end
  end

  assign entry = bank_rdata[entry_bank];
  assign entry_lanes = entry[LANES-1:0];
  assign entry_root = entry[23:16];
  assign entry_fold = entry[24];

  // Entry bits with no meaning
  assign entry_unused = {entry[63:25], entry[15:LANES]};

endmodule
