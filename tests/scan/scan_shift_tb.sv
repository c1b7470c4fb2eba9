`timescale 1ns/1ps
// ---------------------------------------------------------------------------
// scan_shift_tb.sv  Shift test through every scan chain
// ---------------------------------------------------------------------------
module scan_shift_tb;

`include "chains.svh"

  localparam realtime HALF_PERIOD = 5.0ns;
  localparam int      EXTRA_CYCLES = 128;

  function automatic int longest_chain();
    int result;
    result = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > result) begin
        result = CHAIN_LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int CYCLES = longest_chain() + EXTRA_CYCLES;

  logic              clk = 1'b0;
  logic              reset_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  bit                applied [CHAINS][CYCLES];
  bit                polarity_known [CHAINS];
  bit                inverted [CHAINS];
  int                mismatches [CHAINS];
  int                unknowns [CHAINS];

  always #(HALF_PERIOD) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
`ifdef SCAN_TOP
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         east_valid;
  wire [127:0] east_data;
  wire [3:0]   east_tag;

  // Both clock domains shift on the tester clock.
  swd_top dut (
    .core_clk    (clk),
    .core_rst_n  (reset_n),
    .apb_pclk    (clk),
    .apb_presetn (reset_n),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'h0000),
    .apb_pwdata  (32'h0000_0000),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .east_valid  (east_valid),
    .east_data   (east_data),
    .east_tag    (east_tag),
    .east_credit (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // PHY configuration during shift
  int cfg_faults = 0;

  always @(dut.u_phy.cfg) begin
    if (scan_en === 1'b1 && dut.u_phy.cfg !== 16'h0000) begin
      cfg_faults++;
      $error("PHY cfg changed to %h during shift at %t", dut.u_phy.cfg, $realtime);
    end
  end
`else
  wire        cfg_ready;
  wire [63:0] sts_data;
  wire        cor_valid;
  wire [127:0] cor_data;
  wire        cor_last;

  swd_part dut (
    .core_clk   (clk),
    .rst_n      (reset_n),
    .syn_valid  (1'b0),
    .syn_data   (72'h0),
    .syn_round  (4'h0),
    .cfg_valid  (1'b0),
    .cfg_addr   (10'h000),
    .cfg_wdata  (64'h0),
    .cfg_ready  (cfg_ready),
    .sts_data   (sts_data),
    .cor_valid  (cor_valid),
    .cor_data   (cor_data),
    .cor_last   (cor_last),
    .cor_credit (1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------
  // After cycle shift edges a chain of length L shows the bit applied at
  // cycle - L, inverted or not, since SDFH has only an inverting output.
  task automatic compare(input int chain, input int cycle);
    int   length;
    logic seen;
    bit   sent;
    length = CHAIN_LENGTH[chain];
    if (cycle < length) begin
      return;
    end
    seen = scan_out[chain];
    sent = applied[chain][cycle - length];
    if ($isunknown(seen)) begin
      unknowns[chain]++;
    end else if (!polarity_known[chain]) begin
      inverted[chain] = (seen != sent);
      polarity_known[chain] = 1'b1;
    end else if ((seen ^ inverted[chain]) != sent) begin
      mismatches[chain]++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    int faults;

    $timeformat(-9, 3, " ns", 12);
    repeat (8) @(negedge clk);
    reset_n = 1'b1;
    repeat (4) @(negedge clk);

    scan_en = 1'b1;
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
`ifdef SCAN_TOP
      if (dut.u_phy.cfg !== 16'h0000) begin
        cfg_faults++;
      end
`endif
      for (int chain = 0; chain < CHAINS; chain++) begin
        compare(chain, cycle);
        if (cycle < CYCLES) begin
          applied[chain][cycle] = 1'($urandom);
          scan_in[chain] = applied[chain][cycle];
        end
      end
      @(negedge clk);
    end
    scan_en = 1'b0;

    faults = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  %s  mismatches %0d  unknown %0d", chain, CHAIN_LENGTH[chain],
               inverted[chain] ? "inverted" : "true    ", mismatches[chain], unknowns[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || !polarity_known[chain]) begin
        faults++;
        $error("chain %0d does not shift the pattern", chain);
      end
    end
`ifdef SCAN_TOP
    if (cfg_faults != 0) begin
      faults++;
      $error("PHY cfg left 0 during shift in %0d samples", cfg_faults);
    end
`endif
    $display("SCAN SHIFT %s: %0d chains, %0d cycles", faults == 0 ? "PASS" : "FAIL", CHAINS, CYCLES);
    $finish;
  end

endmodule
