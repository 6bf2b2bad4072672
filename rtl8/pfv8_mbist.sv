// March C- memory test engine for the DFA, field-buffer and table SRAMs.
// A rising edge of the synchronized start bit from the TAP samples the group
// select, stops the walker and the ring at a quiet point, clears the stream
// enable and then tests the selected groups in turn, all DFA lanes together.
// Each group is marched twice: with the checkerboard, in which adjacent bits
// of a word and the same bit of adjacent rows hold opposite values, then
// with the solid background, which leaves the memories cleared. Commands
// leave through one register stage here and one in each SRAM wrapper, and
// the wrappers' sticky fail flags are collected into the status.
module pfv8_mbist #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_core_n,

  input  logic             mbist_start,
  input  logic [2:0]       mbist_groups,
  output logic             mbist_done,
  output logic [13:0]      mbist_fail,

  output logic             mbist_hold,
  output logic             mbist_clear_enable,
  output logic             mbist_active,
  input  logic             walker_idle,
  input  logic             oq_empty,
  input  logic             ring_idle,

  output logic             test_en_dfa,
  output logic             test_en_fbuf,
  output logic             test_en_rgt,
  output logic             test_we,
  output logic [7:0]       test_addr,
  output logic             test_bit,
  output logic             test_check,
  output logic             test_expect,
  output logic             test_clear,
  output logic             test_checker,
  input  logic [LANES-1:0] test_fail_dfa,
  input  logic [1:0]       test_fail_fbuf,
  input  logic [1:0]       test_fail_rgt
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    QUIESCE,
    CLEAR,
    SELECT,
    MARCH,
    DRAIN,
    FINISH
  } run_state_t;

  localparam int GROUP_DFA  = 0;
  localparam int GROUP_FBUF = 1;
  localparam int GROUP_RGT  = 2;

  // Unit outputs change a few cycles after mbist_hold rises, so the idle
  // inputs are not trusted until this many cycles have passed.
  localparam logic [2:0] SETTLE_LAST = 3'd7;

  // Last command to last fail flag: engine stage, check stage, wrapper
  // stage, wrapper fail flag and the fail input register.
  localparam logic [2:0] DRAIN_LAST = 3'd7;

  run_state_t  state_q;
  logic        start_sync;
  logic        start_prev_q;
  logic        start_rise;
  logic [2:0]  pending_q;
  logic [1:0]  group_q;
  logic [2:0]  element_q;
  logic        second_op_q;
  logic [7:0]  address_q;
  logic [2:0]  count_q;
  logic        idle_q;
  logic        checker_q;

  logic        two_ops;
  logic        descending;
  logic        op_write;
  logic        op_bit;
  logic [7:0]  last_address;
  logic        element_end;
  logic        element_done;
  logic [7:0]  next_address;
  logic [7:0]  first_address;

  logic        hold_q;
  logic        clear_enable_q;
  logic        active_q;
  logic        done_q;
  logic [2:0]  test_en_q;
  logic        test_we_q;
  logic [7:0]  test_addr_q;
  logic        test_bit_q;
  logic        read_q;
  logic        check_q;
  logic        expect_q;
  logic        clear_q;

  logic [LANES-1:0] fail_dfa_in_q;
  logic [1:0]       fail_fbuf_in_q;
  logic [1:0]       fail_rgt_in_q;
  logic [LANES-1:0] fail_dfa_q;
  logic [1:0]       fail_fbuf_q;
  logic [1:0]       fail_rgt_q;

  // Start detection
  pfv_sync u_start_sync (
    .clk (clk),
    .d   (mbist_start),
    .q   (start_sync)
  );

  // The edge register resets to one, so a start bit left set across a core
  // reset starts no run. The TAP must write start as 0 and then 1 again.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      start_prev_q <= 1'b1;
    end else begin
      start_prev_q <= start_sync;
    end
  end

  assign start_rise = start_sync && !start_prev_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= walker_idle && oq_empty && ring_idle;
    end
  end

  // March element decode
  always_comb begin
    two_ops    = (element_q >= 3'd1) && (element_q <= 3'd4);
    descending = (element_q == 3'd3) || (element_q == 3'd4);
    op_write   = (element_q == 3'd0) || second_op_q;

    if (op_write) begin
      op_bit = (element_q == 3'd1) || (element_q == 3'd3);
    end else begin
      op_bit = (element_q == 3'd2) || (element_q == 3'd4);
    end

    unique case (group_q)
      2'(GROUP_DFA):  last_address = 8'd255;
      2'(GROUP_FBUF): last_address = 8'd63;
      default:        last_address = 8'd127;
    endcase

    element_end  = descending ? (address_q == 8'd0) : (address_q == last_address);
    element_done = element_end && (!two_ops || second_op_q);
    next_address = descending ? address_q - 8'd1 : address_q + 8'd1;

    // Elements 3 and 4 start from the top
    first_address = ((element_q == 3'd2) || (element_q == 3'd3)) ? last_address : 8'd0;
  end

  // Run sequencer
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      state_q        <= IDLE;
      pending_q      <= 3'd0;
      group_q        <= 2'd0;
      element_q      <= 3'd0;
      second_op_q    <= 1'b0;
      address_q      <= 8'd0;
      count_q        <= 3'd0;
      hold_q         <= 1'b0;
      clear_enable_q <= 1'b0;
      active_q       <= 1'b0;
      done_q         <= 1'b0;
      test_en_q      <= 3'd0;
      checker_q      <= 1'b0;
    end else begin
      clear_enable_q <= 1'b0;

      unique case (state_q)
        IDLE: begin
          if (start_rise) begin
            pending_q <= mbist_groups;
            done_q    <= 1'b0;
            hold_q    <= 1'b1;
            count_q   <= 3'd0;
            state_q   <= SETTLE;
          end
        end

        SETTLE: begin
          count_q <= count_q + 3'd1;
          if (count_q == SETTLE_LAST) begin
            state_q <= QUIESCE;
          end
        end

        QUIESCE: begin
          if (idle_q) begin
            clear_enable_q <= 1'b1;
            state_q        <= CLEAR;
          end
        end

        // Active rises on the edge that clears enable, so STATE never shows both
        CLEAR: begin
          active_q <= 1'b1;
          state_q  <= SELECT;
        end

        SELECT: begin
          element_q   <= 3'd0;
          second_op_q <= 1'b0;
          address_q   <= 8'd0;
          checker_q   <= |pending_q;
          if (pending_q[GROUP_DFA]) begin
            group_q                <= 2'(GROUP_DFA);
            pending_q[GROUP_DFA]   <= 1'b0;
            test_en_q[GROUP_DFA]   <= 1'b1;
            state_q                <= MARCH;
          end else if (pending_q[GROUP_FBUF]) begin
            group_q                <= 2'(GROUP_FBUF);
            pending_q[GROUP_FBUF]  <= 1'b0;
            test_en_q[GROUP_FBUF]  <= 1'b1;
            state_q                <= MARCH;
          end else if (pending_q[GROUP_RGT]) begin
            group_q                <= 2'(GROUP_RGT);
            pending_q[GROUP_RGT]   <= 1'b0;
            test_en_q[GROUP_RGT]   <= 1'b1;
            state_q                <= MARCH;
          end else begin
            state_q <= FINISH;
          end
        end

        MARCH: begin
          if (two_ops && !second_op_q) begin
            second_op_q <= 1'b1;
          end else if (!element_done) begin
            second_op_q <= 1'b0;
            address_q   <= next_address;
          end else if (element_q == 3'd5) begin
            count_q <= 3'd0;
            state_q <= DRAIN;
          end else begin
            second_op_q <= 1'b0;
            element_q   <= element_q + 3'd1;
            address_q   <= first_address;
          end
        end

        // After the checkerboard pass the same group is marched again with
        // the solid background. The background changes only here and in
        // SELECT, once the last check of the pass before has reached its
        // fail flag.
        DRAIN: begin
          count_q <= count_q + 3'd1;
          if (count_q == DRAIN_LAST) begin
            checker_q <= 1'b0;
            if (checker_q) begin
              element_q   <= 3'd0;
              second_op_q <= 1'b0;
              address_q   <= 8'd0;
              state_q     <= MARCH;
            end else begin
              test_en_q <= 3'd0;
              state_q   <= SELECT;
            end
          end
        end

        FINISH: begin
          active_q <= 1'b0;
          hold_q   <= 1'b0;
          done_q   <= 1'b1;
          state_q  <= IDLE;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Command stage
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      test_we_q <= 1'b0;
      read_q    <= 1'b0;
      check_q   <= 1'b0;
      clear_q   <= 1'b0;
    end else begin
      test_we_q <= (state_q == MARCH) && op_write;
      read_q    <= (state_q == MARCH) && !op_write;
      check_q   <= read_q;
      clear_q   <= start_rise && (state_q == IDLE);
    end
  end

  // The data bit is that of the word's even bits. Under the checkerboard it
  // is inverted on odd rows, and each wrapper inverts it again for the odd
  // bits of the word.
  always_ff @(posedge clk) begin
    test_addr_q <= address_q;
    test_bit_q  <= op_bit ^ (checker_q & address_q[0]);
    expect_q    <= test_bit_q;
  end

  // Fail collection
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      fail_dfa_in_q  <= '0;
      fail_fbuf_in_q <= 2'd0;
      fail_rgt_in_q  <= 2'd0;
    end else begin
      fail_dfa_in_q  <= test_fail_dfa;
      fail_fbuf_in_q <= test_fail_fbuf;
      fail_rgt_in_q  <= test_fail_rgt;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      fail_dfa_q  <= '0;
      fail_fbuf_q <= 2'd0;
      fail_rgt_q  <= 2'd0;
    end else if (start_rise && (state_q == IDLE)) begin
      fail_dfa_q  <= '0;
      fail_fbuf_q <= 2'd0;
      fail_rgt_q  <= 2'd0;
    end else if (active_q) begin
      fail_dfa_q  <= fail_dfa_q | fail_dfa_in_q;
      fail_fbuf_q <= fail_fbuf_q | fail_fbuf_in_q;
      fail_rgt_q  <= fail_rgt_q | fail_rgt_in_q;
    end
  end

  // Outputs
  assign mbist_done         = done_q;
  assign mbist_hold         = hold_q;
  assign mbist_clear_enable = clear_enable_q;
  assign mbist_active       = active_q;

  assign mbist_fail[9:0]   = 10'(fail_dfa_q);
  assign mbist_fail[11:10] = fail_fbuf_q;
  assign mbist_fail[13:12] = fail_rgt_q;

  assign test_en_dfa  = test_en_q[GROUP_DFA];
  assign test_en_fbuf = test_en_q[GROUP_FBUF];
  assign test_en_rgt  = test_en_q[GROUP_RGT];
  assign test_we      = test_we_q;
  assign test_addr    = test_addr_q;
  assign test_bit     = test_bit_q;
  assign test_check   = check_q;
  assign test_expect  = expect_q;
  assign test_clear   = clear_q;
  // Changes only in SELECT and DRAIN, so it is steady over every command of
  // a pass
  assign test_checker = checker_q;

endmodule
