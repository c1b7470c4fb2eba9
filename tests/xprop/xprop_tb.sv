`timescale 1ns/1ps
// ---------------------------------------------------------------------------
// xprop_tb.sv  Known control outputs after reset, four-state
// ---------------------------------------------------------------------------
module xprop_tb;

  localparam realtime CORE_HALF_PERIOD = 0.5555ns;
  localparam realtime APB_HALF_PERIOD  = 5.0ns;
  localparam int      RESET_CYCLES     = 50;
  localparam int      SETTLE_CYCLES    = 10;
  localparam int      RUN_CYCLES       = 50;

  logic        core_clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b0;
`ifdef XPROP_NO_CORE_RESET
  logic        core_rst_n = 1'b1;
`else
  logic        core_rst_n = 1'b0;
`endif
  logic        checking = 1'b0;
  int          unknown_core = 0;
  int          unknown_apb = 0;

  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         east_valid;
  wire [127:0] east_data;
  wire [3:0]   east_tag;
  wire [35:0]  scan_out;

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  always #(APB_HALF_PERIOD) apb_pclk = ~apb_pclk;

  // Inputs idle, scan off
  swd_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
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
    .scan_en     (1'b0),
    .scan_in     (36'h0),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Control outputs by clock
  // ---------------------------------------------------------------------------
  // apb_prdata, east_data and scan_out carry data and are left out.
  always @(negedge core_clk) begin
    if (checking && $isunknown({east_valid, east_tag})) begin
      unknown_core++;
      if (unknown_core <= 5) begin
        $error("core outputs unknown at %t: east_valid %b east_tag %b", $realtime, east_valid, east_tag);
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (checking && $isunknown({apb_pready, apb_pslverr})) begin
      unknown_apb++;
      if (unknown_apb <= 5) begin
        $error("APB outputs unknown at %t: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Both resets are asserted from the start. XPROP_NO_CORE_RESET leaves
  // core_rst_n high instead, to show that the check fails.
  initial begin
    $timeformat(-9, 3, " ns", 12);
    repeat (SETTLE_CYCLES) @(posedge apb_pclk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge apb_pclk);

    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (RUN_CYCLES) @(posedge apb_pclk);
    checking = 1'b0;

    if (unknown_core + unknown_apb == 0) begin
      $display("XPROP PASS: control outputs known from %0d APB cycles into reset", SETTLE_CYCLES);
    end else begin
      $display("XPROP FAIL: %0d core and %0d APB samples unknown", unknown_core, unknown_apb);
    end
    $finish;
  end

endmodule
