// ---------------------------------------------------------------------------
// swd_framer.sv  Round framer for the syndrome link
// ---------------------------------------------------------------------------
module swd_framer (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         link_enable,
  input  logic         word_valid,
  input  logic [63:0]  word_data,
  input  logic [3:0]   word_tag,
  output logic         syn_valid,
  output logic [287:0] syn_data,
  output logic [3:0]   syn_round,
  output logic [15:0]  rounds,
  output logic [7:0]   frame_drops
);

  localparam logic [2:0] LAST_INDEX = 3'd4;

  // ----- Word order ---------------------------------------------------------

  logic       collecting;
  logic [2:0] next_index;
  logic       round_parity;
  logic [2:0] word_index;
  logic       word_parity;
  logic       accept;
  logic       in_order;
  logic       round_start;
  logic       round_done;
  logic       round_drop;
  logic       started_any;
  logic       started_parity;
  logic       round_lost;

  assign word_index  = word_tag[2:0];
  assign word_parity = word_tag[3];
  assign accept      = word_valid && link_enable;
  assign in_order    = collecting && word_index == next_index && word_parity == round_parity;
  assign round_start = accept && word_index == 3'd0;
  assign round_done  = accept && in_order && word_index == LAST_INDEX;

  // Partial round end
  assign round_drop  = collecting && (!link_enable || (accept && !in_order));

  // Whole round lost: a new round with the parity of the last one started
  assign round_lost  = round_start && started_any && word_parity == started_parity;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      started_any <= 1'b0;
    end else if (!link_enable) begin
      started_any <= 1'b0;
    end else if (round_start) begin
      started_any <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (round_start) begin
      started_parity <= word_parity;
    end
  end

  // Round state
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
    end else if (round_start) begin
      collecting <= 1'b1;
    end else if (round_done || round_drop) begin
      collecting <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (round_start) begin
      next_index   <= 3'd1;
      round_parity <= word_parity;
    end else if (accept && in_order) begin
      next_index   <= next_index + 3'd1;
    end
  end

  // ----- Word store ---------------------------------------------------------

  // Words 0 to 3 are stored by index alone. A round completes only after
  // its own words 0 to 3 arrived in order, so stray words are overwritten.
  logic [3:0][63:0] held_word;

  for (genvar word = 0; word < 4; word++) begin : g_word
    logic        word_clk;
    logic [63:0] stored;

    swd_clock_gate u_gate (
      .clk          (core_clk),
      .enable       (accept && word_index == 3'(word)),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gated_clk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= word_data;
    end

    assign held_word[word] = stored;
  end

  // ----- Round output -------------------------------------------------------

  logic round_clk;

  swd_clock_gate u_round_gate (
    .clk          (core_clk),
    .enable       (round_done),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (round_clk)
  );

  logic [3:0] round_number;
  logic [3:0] missed;

  always_ff @(posedge round_clk) begin
    syn_data  <= {word_data[31:0], held_word[3], held_word[2], held_word[1], held_word[0]};
    syn_round <= round_number + missed;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      syn_valid <= 1'b0;
    end else begin
      syn_valid <= round_done;
    end
  end

  // ----- Counters -----------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rounds <= '0;
    end else if (round_done) begin
      rounds <= rounds + 16'd1;
    end
  end

  // Round number
  // After a loss or a link disable the number skips by the rounds missed,
  // at least one and at most 14, so that no gap ever reads as consecutive.
  logic [1:0] rounds_missed;
  logic       delivered_any;
  logic [4:0] missed_sum;
  logic [3:0] missed_next;

  assign rounds_missed = 2'(round_drop) + 2'(round_lost);
  assign missed_sum    = {1'b0, missed} + 5'(rounds_missed);

  always_comb begin
    if (missed_sum > 5'd14) begin
      missed_next = 4'd14;
    end else if (!link_enable && delivered_any && missed_sum == 5'd0) begin
      missed_next = 4'd1;
    end else begin
      missed_next = missed_sum[3:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      delivered_any <= 1'b0;
    end else if (round_done) begin
      delivered_any <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      missed <= '0;
    end else if (round_done) begin
      missed <= '0;
    end else begin
      missed <= missed_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      round_number <= '0;
    end else if (round_done) begin
      round_number <= round_number + missed + 4'd1;
    end
  end

  // Saturating drop count
  logic [8:0] drops_sum;

  assign drops_sum     = {1'b0, frame_drops} + 9'(rounds_missed);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_drops <= '0;
    end else if (drops_sum[8]) begin
      frame_drops <= 8'hff;
    end else begin
      frame_drops <= drops_sum[7:0];
    end
  end

endmodule
