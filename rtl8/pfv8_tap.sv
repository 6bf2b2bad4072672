// IEEE 1149.1 test access port with IDCODE, BYPASS and the memory test
// control and status registers. Every flop is cleared asynchronously by
// trst_n, with no release synchronizer, so the controller follows TMS from the
// first rising edge of tck after trst_n rises. The MBIST done bit crosses from
// the core through a synchronizer, and the fail bits are taken only while the
// synchronized done is set. The status shows done only while the core's done
// and both stages of its reset are also set, so a reset or a new run hides
// the result at once.
module pfv8_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  output logic        mbist_start,
  output logic [2:0]  mbist_groups,
  input  logic        mbist_done,
  input  logic [13:0] mbist_fail,
  input  logic        core_port_n,
  input  logic        core_rst_n
);

  typedef enum logic [3:0] {
    EXIT2_DR   = 4'h0,
    EXIT1_DR   = 4'h1,
    SHIFT_DR   = 4'h2,
    PAUSE_DR   = 4'h3,
    SELECT_IR  = 4'h4,
    UPDATE_DR  = 4'h5,
    CAPTURE_DR = 4'h6,
    SELECT_DR  = 4'h7,
    EXIT2_IR   = 4'h8,
    EXIT1_IR   = 4'h9,
    SHIFT_IR   = 4'hA,
    PAUSE_IR   = 4'hB,
    RUN_IDLE   = 4'hC,
    UPDATE_IR  = 4'hD,
    CAPTURE_IR = 4'hE,
    RESET      = 4'hF
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE       = 4'b0010;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1504_8001;

  tap_state_t  state_q;
  tap_state_t  state_next;
  logic [3:0]  ir_q;
  logic [3:0]  ir_shift_q;
  logic [31:0] dr_q;
  logic [31:0] dr_shifted;
  logic [31:0] dr_capture;
  logic [3:0]  ctrl_q;
  logic [15:0] status_word;
  logic        done_sync;
  logic        done_shown;
  logic        tdo_q;
  logic        tdo_en_q;

  // Controller
  always_comb begin
    unique case (state_q)
      RESET:      state_next = tms ? RESET      : RUN_IDLE;
      RUN_IDLE:   state_next = tms ? SELECT_DR  : RUN_IDLE;
      SELECT_DR:  state_next = tms ? SELECT_IR  : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR   : SHIFT_DR;
      SHIFT_DR:   state_next = tms ? EXIT1_DR   : SHIFT_DR;
      EXIT1_DR:   state_next = tms ? UPDATE_DR  : PAUSE_DR;
      PAUSE_DR:   state_next = tms ? EXIT2_DR   : PAUSE_DR;
      EXIT2_DR:   state_next = tms ? UPDATE_DR  : SHIFT_DR;
      UPDATE_DR:  state_next = tms ? SELECT_DR  : RUN_IDLE;
      SELECT_IR:  state_next = tms ? RESET      : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR   : SHIFT_IR;
      SHIFT_IR:   state_next = tms ? EXIT1_IR   : SHIFT_IR;
      EXIT1_IR:   state_next = tms ? UPDATE_IR  : PAUSE_IR;
      PAUSE_IR:   state_next = tms ? EXIT2_IR   : PAUSE_IR;
      EXIT2_IR:   state_next = tms ? UPDATE_IR  : SHIFT_IR;
      UPDATE_IR:  state_next = tms ? SELECT_DR  : RUN_IDLE;
      default:    state_next = RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // Update-IR and Test-Logic-Reset act on the falling edge, as IEEE 1149.1 asks
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // Status capture
  pfv_sync u_done_sync (
    .clk (tck),
    .d   (mbist_done),
    .q   (done_sync)
  );

  // Done also reads the core's own done and both reset stages through plain
  // logic, without a synchronizer. The port gate falls as rst_n asserts and
  // the internal reset one clk edge before the engine's registers clear, so
  // done reads 0 before any fail bit can change.
  assign done_shown  = done_sync & mbist_done & core_port_n & core_rst_n;
  assign status_word = {mbist_fail & {14{done_sync}}, 1'b0, done_shown};

  // Data registers
  always_comb begin
    unique case (ir_q)
      IR_IDCODE:       dr_capture = IDCODE_VALUE;
      IR_MBIST_CTRL:   dr_capture = {28'd0, ctrl_q};
      IR_MBIST_STATUS: dr_capture = {16'd0, status_word};
      default:         dr_capture = 32'd0;
    endcase
  end

  // Each register takes tdi at its own top bit, so one shifter serves all.
  always_comb begin
    dr_shifted = {1'b0, dr_q[31:1]};
    unique case (ir_q)
      IR_IDCODE:       dr_shifted[31] = tdi;
      IR_MBIST_CTRL:   dr_shifted[3]  = tdi;
      IR_MBIST_STATUS: dr_shifted[15] = tdi;
      default:         dr_shifted[0]  = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_q <= 32'd0;
    end else if (state_q == CAPTURE_DR) begin
      dr_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_q <= dr_shifted;
    end
  end

  // MBIST control register, written on the falling edge in Update-DR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ctrl_q <= 4'd0;
    end else if (state_q == RESET) begin
      ctrl_q <= 4'd0;
    end else if (state_q == UPDATE_DR && ir_q == IR_MBIST_CTRL) begin
      ctrl_q <= dr_q[3:0];
    end
  end

  assign mbist_start  = ctrl_q[0];
  assign mbist_groups = ctrl_q[3:1];

  // Output on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q    <= 1'b0;
      tdo_en_q <= 1'b0;
    end else begin
      tdo_q    <= (state_q == SHIFT_IR) ? ir_shift_q[0] : dr_q[0];
      tdo_en_q <= (state_q == SHIFT_IR) || (state_q == SHIFT_DR);
    end
  end

  assign tdo    = tdo_q;
  assign tdo_en = tdo_en_q;

endmodule
