// Field buffer: two 64x256 banks, each with one port that takes the walker's row writes first and serves lane
// reads in its other cycles, round-robin over the lanes that ask for that bank. Every row read is broadcast on
// the bank's bus in the next cycle, straight from the macro, with its row number, so any lane waiting for the
// same row takes it. A lane whose row is on the bus in this cycle is not granted again.
module pfv8_fbuf #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_core_n,

  // row writes from the walker
  input  logic                 row_write,
  input  logic                 row_bank,
  input  logic [5:0]           row_index,
  input  logic [255:0]         row_data,

  // lane row requests
  input  logic [LANES-1:0]     req_valid,
  input  logic [LANES-1:0]     req_bank,
  input  logic [6*LANES-1:0]   req_row,

  // rows read, one bus per bank; rd_data comes straight from the macro
  output logic [1:0]           rd_valid,
  output logic [11:0]          rd_row,
  output logic [511:0]         rd_data,

  // memory test port
  input  logic                 test_en,
  input  logic                 test_we,
  input  logic [7:0]           test_addr,
  input  logic                 test_bit,
  input  logic                 test_check,
  input  logic                 test_expect,
  input  logic                 test_clear,
  input  logic                 test_checker,
  output logic [1:0]           test_fail
);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                write;
    logic [LANES-1:0]    ask;
    logic [LANES-1:0]    ask_above;
    logic [LANES-1:0]    pick_from;
    logic [LANES-1:0]    grant;
    logic [LANES-1:0]    above_q;
    logic                read;
    logic [5:0]          read_row;
    logic                ce;
    logic [5:0]          addr;

    assign write = row_write && row_bank == b[0];

    // Requests for this bank
    for (genvar l = 0; l < LANES; l++) begin : g_ask
      assign ask[l] = req_valid[l] && req_bank[l] == b[0] && !write
                      && !(rd_valid[b] && rd_row[6*b +: 6] == req_row[6*l +: 6]);
    end

    // Round-robin grant, starting above the last lane served
    assign ask_above = ask & above_q;
    assign pick_from = (ask_above != '0) ? ask_above : ask;
    assign grant = pick_from & (~pick_from + LANES'(1));
    assign read = ask != '0;

    always_comb begin
      read_row = 6'd0;
      for (int l = 0; l < LANES; l++) begin
        read_row = read_row | ({6{grant[l]}} & req_row[6*l +: 6]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        above_q <= '0;
        rd_valid[b] <= 1'b0;
      end else begin
        if (read) begin
          above_q <= ~(grant | (grant - LANES'(1)));
        end
        rd_valid[b] <= read;
      end
    end

    always_ff @(posedge clk) begin
      rd_row[6*b +: 6] <= read_row;
    end

    // Bank port
    assign ce = write || read;
    assign addr = write ? row_index : read_row;

    pfv8_sram_fbuf u_bank (
      .clk          (clk),
      .rst_n        (rst_core_n),
      .ce           (ce),
      .we           (write),
      .addr         (addr),
      .wdata        (row_data),
      .rdata        (rd_data[256*b +: 256]),
      .test_en      (test_en),
      .test_we      (test_we),
      .test_addr    (test_addr),
      .test_bit     (test_bit),
      .test_check   (test_check),
      .test_expect  (test_expect),
      .test_clear   (test_clear),
      .test_checker (test_checker),
      .test_fail    (test_fail[b])
    );
  end

endmodule
