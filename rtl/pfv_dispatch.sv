// Descriptor dispatch: one 16-entry queue per lane and the bookkeeping of the two buffer banks.
// Each queue has two registered heads, the fetch head that the lane's row fetch walks ahead and the step head,
// whose entry is freed when the lane starts stepping it. A queue slot is reserved at the record start and
// counts against credit_ok until its descriptor is stepped. Per-lane counts of descriptors on each bank, kept
// from issue until the lane has picked the record's last byte, give bank_free.
module pfv_dispatch #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_core_n,
  input  logic                 test_mode,

  // reservations and descriptors from the walker
  input  logic                 reserve_valid,
  input  logic [LANES-1:0]     reserve_lanes,
  input  logic                 desc_valid,
  input  logic [LANES-1:0]     desc_lanes,
  input  logic                 desc_bank,
  input  logic [5:0]           desc_row,
  input  logic [4:0]           desc_offset,
  input  logic [7:0]           desc_length,
  input  logic [7:0]           desc_root,
  input  logic [7:0]           desc_seq,
  output logic [LANES-1:0]     credit_ok,
  output logic [1:0]           bank_free,

  // lane progress to the merge
  output logic [LANES-1:0]     lane_busy,
  output logic [8*LANES-1:0]   lane_seq,

  // fetch head of each queue
  output logic [LANES-1:0]     fetch_valid,
  output logic [LANES-1:0]     fetch_bank,
  output logic [6*LANES-1:0]   fetch_row,
  output logic [5*LANES-1:0]   fetch_offset,
  output logic [8*LANES-1:0]   fetch_length,
  output logic [5*LANES-1:0]   fetch_index,
  input  logic [LANES-1:0]     fetch_take,

  // step head of each queue
  output logic [LANES-1:0]     step_valid,
  output logic [LANES-1:0]     step_bank,
  output logic [5*LANES-1:0]   step_offset,
  output logic [8*LANES-1:0]   step_length,
  output logic [8*LANES-1:0]   step_root,
  output logic [8*LANES-1:0]   step_seq,
  output logic [5*LANES-1:0]   step_index,
  input  logic [LANES-1:0]     step_take,

  // queue write pointers, for row visibility
  output logic [5*LANES-1:0]   queue_tail,

  // lane state
  input  logic [LANES-1:0]     release_valid,
  input  logic [LANES-1:0]     release_bank,
  input  logic [LANES-1:0]     active,
  input  logic [8*LANES-1:0]   active_seq
);

  // Descriptor word: bank, row, offset, length, root, seq
  logic [35:0]            desc_word;

  assign desc_word = {desc_bank, desc_row, desc_offset, desc_length, desc_root, desc_seq};

  logic [1:0][LANES-1:0]  bank_clear;

  for (genvar l = 0; l < LANES; l++) begin : g_queue
    logic                 push;
    logic [4:0]           tail_q;
    logic [4:0]           tail_next;
    logic [15:0][35:0]    entry;

    assign push = desc_valid && desc_lanes[l];
    assign tail_next = tail_q + {4'd0, push};

    // Queue entries
    for (genvar e = 0; e < 16; e++) begin : g_entry
      logic               entry_clk;
      logic [35:0]        word_q;

      pfv_icg u_entry_gate (
        .clk       (clk),
        .enable    (push && tail_q[3:0] == 4'(e)),
        .test_en   (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word_q <= desc_word;
      end

      assign entry[e] = word_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        tail_q <= 5'd0;
      end else begin
        tail_q <= tail_next;
      end
    end

    assign queue_tail[5*l +: 5] = tail_q;

    // Fetch head
    logic                 fetch_go;
    logic [4:0]           fetch_q;
    logic [4:0]           fetch_after_q;
    logic [4:0]           fetch_next;
    logic [19:0]          fetch_head_q;
    logic [19:0]          fetch_source;

    assign fetch_go = fetch_take[l] && fetch_valid[l];
    assign fetch_next = fetch_q + {4'd0, fetch_go};
    assign fetch_source = (fetch_go && fetch_after_q != tail_q) ? entry[fetch_after_q[3:0]][35:16]
                                                                : desc_word[35:16];

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        fetch_q <= 5'd0;
        fetch_after_q <= 5'd1;
        fetch_valid[l] <= 1'b0;
      end else begin
        fetch_q <= fetch_next;
        fetch_after_q <= fetch_after_q + {4'd0, fetch_go};
        fetch_valid[l] <= fetch_next != tail_next;
      end
    end

    always_ff @(posedge clk) begin
      if (fetch_go || !fetch_valid[l]) begin
        fetch_head_q <= fetch_source;
      end
    end

    assign {fetch_bank[l], fetch_row[6*l +: 6], fetch_offset[5*l +: 5], fetch_length[8*l +: 8]} = fetch_head_q;
    assign fetch_index[5*l +: 5] = fetch_q;

    // Step head
    logic                 step_go;
    logic [4:0]           step_q;
    logic [4:0]           step_after_q;
    logic [4:0]           step_next;
    logic [29:0]          step_head_q;
    logic [29:0]          step_source;
    logic [15:0][29:0]    step_field;

    assign step_go = step_take[l] && step_valid[l];
    assign step_next = step_q + {4'd0, step_go};
    for (genvar e = 0; e < 16; e++) begin : g_step_field
      assign step_field[e] = {entry[e][35], entry[e][28:0]};
    end

    assign step_source = (step_go && step_after_q != tail_q) ? step_field[step_after_q[3:0]]
                                                            : {desc_word[35], desc_word[28:0]};

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        step_q <= 5'd0;
        step_after_q <= 5'd1;
        step_valid[l] <= 1'b0;
      end else begin
        step_q <= step_next;
        step_after_q <= step_after_q + {4'd0, step_go};
        step_valid[l] <= step_next != tail_next;
      end
    end

    always_ff @(posedge clk) begin
      if (step_go || !step_valid[l]) begin
        step_head_q <= step_source;
      end
    end

    assign {step_bank[l], step_offset[5*l +: 5], step_length[8*l +: 8], step_root[8*l +: 8], step_seq[8*l +: 8]}
      = step_head_q;
    assign step_index[5*l +: 5] = step_q;

    // Credits
    logic [4:0]           used_q;
    logic [4:0]           used_next;

    assign used_next = used_q + {4'd0, reserve_valid && reserve_lanes[l]} - {4'd0, step_go};

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        used_q <= 5'd0;
        credit_ok[l] <= 1'b0;
      end else begin
        used_q <= used_next;
        credit_ok[l] <= !used_next[4];
      end
    end

    // Descriptors on each bank
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic [4:0]         count_q;
      logic [4:0]         count_next;

      assign count_next = count_q + {4'd0, push && desc_bank == b[0]}
                          - {4'd0, release_valid[l] && release_bank[l] == b[0]};
      assign bank_clear[b][l] = count_next == 5'd0;

      always_ff @(posedge clk) begin
        if (!rst_core_n) begin
          count_q <= 5'd0;
        end else begin
          count_q <= count_next;
        end
      end
    end

    // Oldest descriptor of the lane
    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        lane_busy[l] <= 1'b0;
      end else begin
        lane_busy[l] <= active[l] || step_valid[l] || push;
      end
    end

    always_ff @(posedge clk) begin
      if (active[l]) begin
        lane_seq[8*l +: 8] <= active_seq[8*l +: 8];
      end else if (step_valid[l]) begin
        lane_seq[8*l +: 8] <= step_head_q[7:0];
      end else begin
        lane_seq[8*l +: 8] <= desc_seq;
      end
    end
  end

  // Bank state
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      bank_free <= 2'b11;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_free[b] <= &bank_clear[b];
      end
    end
  end

endmodule
