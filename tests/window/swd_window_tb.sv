`timescale 1ns/1ps
// ---------------------------------------------------------------------------
// swd_window_tb.sv  Window buffer unit testbench
// ---------------------------------------------------------------------------
module swd_window_tb;

  localparam realtime HALF_PERIOD      = 5.0ns;
  localparam realtime DRIVE_DELAY      = 1.0ns;
  localparam realtime WATCHDOG_TIME    = 200us;
  localparam int      RESET_CYCLES     = 4;
  localparam int      SATURATION_DROPS = 260;

  localparam logic [71:0] FIRST_BOUNDARY  = 72'hA5_0F3C_96E1_7B2D_48C3;
  localparam logic [71:0] SECOND_BOUNDARY = 72'h3C_D219_5AF0_846E_B71D;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         enabled = 1'b0;
  logic         syn_valid = 1'b0;
  logic [71:0]  syn_data = '0;
  logic [3:0]   syn_round = '0;
  logic         load_take = 1'b0;
  logic         load_first = 1'b0;
  logic         boundary_write = 1'b0;
  logic [71:0]  boundary_final = '0;

  wire  [2:0]   rounds_held;
  wire  [7:0]   dropped;
  wire          rounds_discarded;
  wire  [431:0] load_det;
  wire  [71:0]  load_boundary;
  wire  [23:0]  load_rounds;

  string        case_name = "reset";
  int           case_failures = 0;
  int           failures = 0;
  int unsigned  serial = 0;

  // Rounds sent since the last reset
  logic [71:0]  sent_data [$];
  logic [3:0]   sent_number [$];

  always #(HALF_PERIOD) core_clk = ~core_clk;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  swd_window dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .enabled          (enabled),
    .syn_valid        (syn_valid),
    .syn_data         (syn_data),
    .syn_round        (syn_round),
    .rounds_held      (rounds_held),
    .dropped          (dropped),
    .rounds_discarded (rounds_discarded),
    .load_take        (load_take),
    .load_first       (load_first),
    .load_det         (load_det),
    .load_boundary    (load_boundary),
    .load_rounds      (load_rounds),
    .boundary_write   (boundary_write),
    .boundary_final   (boundary_final)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  task automatic report_mismatch(input string what, input string expected, input string seen);
    case_failures++;
    failures++;
    $display("WINDOW FAIL %s: %s expected %s seen %s", case_name, what, expected, seen);
    $error("%s: %s differs", case_name, what);
  endtask

  task automatic expect_count(input string what, input logic [31:0] expected, input logic [31:0] seen);
    if (seen !== expected) begin
      report_mismatch(what, $sformatf("%0d", expected), $sformatf("%0d", seen));
    end
  endtask

  task automatic expect_bits(input string what, input logic [431:0] expected, input logic [431:0] seen);
    if (seen !== expected) begin
      report_mismatch(what, $sformatf("%0h", expected), $sformatf("%0h", seen));
    end
  endtask

  // Detector data, distinct for every round sent
  function automatic logic [71:0] pattern(input int unsigned index);
    logic [63:0] mix;
    mix = 64'h9E37_79B9_7F4A_7C15 * 64'(index + 1);
    mix = (mix ^ (mix >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mix = (mix ^ (mix >> 27)) * 64'h94D0_49BB_1331_11EB;
    mix = mix ^ (mix >> 31);
    return {mix[7:0] ^ index[7:0], mix};
  endfunction

  // Expected windows by index of the oldest round sent
  function automatic logic [431:0] six_rounds(input int oldest);
    logic [431:0] value;
    for (int k = 0; k < 6; k++) begin
      value[72*k +: 72] = sent_data[oldest + k];
    end
    return value;
  endfunction

  function automatic logic [23:0] six_numbers(input int oldest);
    logic [23:0] value;
    for (int k = 0; k < 6; k++) begin
      value[4*k +: 4] = sent_number[oldest + k];
    end
    return value;
  endfunction

  function automatic logic [215:0] three_rounds(input int oldest);
    logic [215:0] value;
    for (int k = 0; k < 3; k++) begin
      value[72*k +: 72] = sent_data[oldest + k];
    end
    return value;
  endfunction

  function automatic logic [11:0] three_numbers(input int oldest);
    logic [11:0] value;
    for (int k = 0; k < 3; k++) begin
      value[4*k +: 4] = sent_number[oldest + k];
    end
    return value;
  endfunction

  task automatic check_held(input int expected);
    expect_count("rounds_held", 32'(expected), 32'(rounds_held));
  endtask

  task automatic check_dropped(input int expected);
    expect_count("dropped", 32'(expected), 32'(dropped));
  endtask

  task automatic check_discarded(input logic expected);
    expect_count("rounds_discarded", 32'(expected), 32'(rounds_discarded));
  endtask

  // Used in the cycle after load_take
  task automatic check_first_window(input int oldest);
    expect_bits("load_det", six_rounds(oldest), load_det);
    expect_bits("load_rounds", 432'(six_numbers(oldest)), 432'(load_rounds));
    expect_bits("load_boundary", '0, 432'(load_boundary));
  endtask

  task automatic check_next_window(input int oldest, input logic [23:0] previous);
    expect_bits("load_det[431:216]", 432'(three_rounds(oldest)), 432'(load_det[431:216]));
    expect_bits("load_rounds", 432'({three_numbers(oldest), previous[23:12]}), 432'(load_rounds));
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  // Inputs change one delay after the rising edge and outputs are read at
  // the falling edge, so that neither races the unit's registers.
  task automatic begin_cycle();
    @(posedge core_clk);
    #(DRIVE_DELAY);
    syn_valid      = 1'b0;
    syn_round      = '0;
    syn_data       = '0;
    load_take      = 1'b0;
    load_first     = 1'b0;
    boundary_write = 1'b0;
    boundary_final = '0;
  endtask

  task automatic end_cycle();
    @(negedge core_clk);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      begin_cycle();
      end_cycle();
    end
  endtask

  task automatic put_round(input logic [3:0] number);
    syn_valid = 1'b1;
    syn_round = number;
    syn_data  = pattern(serial);
    serial++;
    sent_data.push_back(syn_data);
    sent_number.push_back(number);
  endtask

  task automatic arrive(input logic [3:0] number);
    begin_cycle();
    put_round(number);
    end_cycle();
  endtask

  task automatic take(input logic first);
    begin_cycle();
    load_take  = 1'b1;
    load_first = first;
    end_cycle();
  endtask

  task automatic arrive_in_load(input logic [3:0] number, input logic first);
    begin_cycle();
    put_round(number);
    load_take  = 1'b1;
    load_first = first;
    end_cycle();
  endtask

  task automatic write_boundary(input logic [71:0] value);
    begin_cycle();
    boundary_write = 1'b1;
    boundary_final = value;
    end_cycle();
  endtask

  // Spaced arrivals, with the count checked after each
  task automatic fill(input logic [3:0] first_number, input int count, input int held_before);
    for (int i = 0; i < count; i++) begin
      arrive(first_number + 4'(i));
      idle(1);
      check_held(held_before + i + 1);
      idle(1);
    end
  endtask

  task automatic start_case(input string name);
    case_name     = name;
    case_failures = 0;
    sent_data.delete();
    sent_number.delete();

    begin_cycle();
    rst_n   = 1'b0;
    enabled = 1'b0;
    end_cycle();
    idle(RESET_CYCLES - 1);

    begin_cycle();
    rst_n   = 1'b1;
    enabled = 1'b1;
    end_cycle();
    check_held(0);
    check_dropped(0);
  endtask

  task automatic finish_case();
    if (case_failures == 0) begin
      $display("CASE %s ok", case_name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------
  task automatic case_normal();
    logic [23:0] previous;
    start_case("normal");

    // Six rounds
    for (int i = 0; i < 6; i++) begin
      arrive(4'(3 + i));
      if (i > 0) begin
        check_discarded(1'b0);
      end
      idle(1);
      check_held(i + 1);
      idle(2);
    end

    // First window
    take(1'b1);
    check_held(6);
    idle(1);
    check_held(0);
    check_dropped(0);
    check_first_window(0);
    previous = six_numbers(0);

    // Committed boundary
    write_boundary(FIRST_BOUNDARY);
    idle(1);
    expect_bits("load_boundary", 432'(FIRST_BOUNDARY), 432'(load_boundary));

    // Window in slots 0 to 2
    fill(4'd9, 3, 0);
    take(1'b0);
    check_held(3);
    idle(1);
    check_held(0);
    check_dropped(0);
    check_next_window(6, previous);
    expect_bits("load_boundary", 432'(FIRST_BOUNDARY), 432'(load_boundary));
    previous = {three_numbers(6), previous[23:12]};

    // Window in slots 3 to 5, back-to-back rounds
    for (int i = 0; i < 3; i++) begin
      arrive(4'(12 + i));
      check_discarded(1'b0);
    end
    idle(1);
    check_held(3);
    take(1'b0);
    idle(1);
    check_held(0);
    check_dropped(0);
    check_next_window(9, previous);

    finish_case();
  endtask

  task automatic case_gap_idle();
    start_case("gap_idle");

    fill(4'd3, 4, 0);

    // Round 10 after round 6
    arrive(4'd10);
    check_discarded(1'b1);
    idle(1);
    check_held(1);
    check_dropped(0);

    fill(4'd11, 5, 1);
    take(1'b1);
    idle(1);
    check_held(0);
    check_dropped(0);
    check_first_window(4);

    finish_case();
  endtask

  task automatic case_full();
    start_case("full");

    // Six rounds across the wrap of the round number
    for (int i = 0; i < 6; i++) begin
      arrive(4'd12 + 4'(i));
      if (i > 0) begin
        check_discarded(1'b0);
      end
    end

    // Seventh round, no free slot
    arrive(4'd2);
    check_held(6);
    check_discarded(1'b1);
    idle(1);
    check_held(0);
    check_dropped(1);

    fill(4'd3, 6, 0);
    take(1'b1);
    idle(1);
    check_held(0);
    check_dropped(1);
    check_first_window(7);

    finish_case();
  endtask

  task automatic case_full_load();
    start_case("full_load");

    fill(4'd3, 6, 0);

    // Next round in the cycle of the first load
    arrive_in_load(4'd9, 1'b1);
    check_held(6);
    check_discarded(1'b1);
    idle(1);
    check_held(0);
    check_dropped(1);
    check_first_window(0);

    fill(4'd10, 6, 0);
    take(1'b1);
    idle(1);
    check_dropped(1);
    check_first_window(7);

    finish_case();
  endtask

  task automatic case_gap_first_load();
    start_case("gap_first_load");

    fill(4'd3, 6, 0);

    // Round 12 after round 8, in the cycle of the first load
    arrive_in_load(4'd12, 1'b1);
    check_held(6);
    check_discarded(1'b1);
    idle(1);
    check_held(0);
    check_dropped(1);
    check_first_window(0);

    fill(4'd13, 6, 0);
    take(1'b1);
    idle(1);
    check_held(0);
    check_dropped(1);
    check_first_window(7);

    finish_case();
  endtask

  task automatic case_gap_low_load();
    logic [23:0] previous;
    start_case("gap_low_load");

    fill(4'd3, 6, 0);
    take(1'b1);
    idle(1);
    check_first_window(0);
    previous = six_numbers(0);

    fill(4'd9, 3, 0);

    // Round 14 after round 11, in the cycle of the load of slots 0 to 2
    arrive_in_load(4'd14, 1'b0);
    check_held(3);
    check_discarded(1'b1);
    idle(1);
    check_held(0);
    check_dropped(1);
    check_next_window(6, previous);

    fill(4'd15, 6, 0);
    take(1'b1);
    idle(1);
    check_held(0);
    check_dropped(1);
    check_first_window(10);

    finish_case();
  endtask

  task automatic case_gap_high_load();
    logic [23:0] previous;
    start_case("gap_high_load");

    fill(4'd3, 6, 0);
    take(1'b1);
    idle(1);
    check_first_window(0);
    previous = six_numbers(0);

    fill(4'd9, 3, 0);
    take(1'b0);
    idle(1);
    check_next_window(6, previous);
    previous = {three_numbers(6), previous[23:12]};

    fill(4'd12, 3, 0);

    // Round 2 after round 14, in the cycle of the load of slots 3 to 5
    arrive_in_load(4'd2, 1'b0);
    check_held(3);
    check_discarded(1'b1);
    idle(1);
    check_held(1);
    check_dropped(0);
    check_next_window(9, previous);

    // A boundary written before a first window must not reach it
    write_boundary(SECOND_BOUNDARY);
    fill(4'd3, 5, 1);
    take(1'b1);
    idle(1);
    check_held(0);
    check_dropped(0);
    check_first_window(12);

    finish_case();
  endtask

  task automatic case_disable();
    start_case("disable");

    fill(4'd3, 4, 0);

    // Enable low for one cycle
    begin_cycle();
    enabled = 1'b0;
    end_cycle();
    begin_cycle();
    enabled = 1'b1;
    end_cycle();
    check_held(0);
    check_dropped(0);

    fill(4'd7, 6, 0);
    take(1'b1);
    idle(1);
    check_held(0);
    check_dropped(0);
    check_first_window(4);

    finish_case();
  endtask

  task automatic case_saturation();
    logic [3:0] number;
    start_case("saturation");

    // Seven back-to-back rounds give one drop
    number = 4'd0;
    for (int drop = 1; drop <= SATURATION_DROPS; drop++) begin
      repeat (7) begin
        arrive(number);
        number++;
      end
      check_discarded(1'b1);
      idle(1);
      check_held(0);
      check_dropped(drop < 255 ? drop : 255);
    end

    finish_case();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    $timeformat(-9, 3, " ns", 12);
    case_normal();
    case_gap_idle();
    case_full();
    case_full_load();
    case_gap_first_load();
    case_gap_low_load();
    case_gap_high_load();
    case_disable();
    case_saturation();

    if (failures == 0) begin
      $display("WINDOW PASS");
    end else begin
      $display("WINDOW FAIL %0d mismatches", failures);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_TIME);
    $display("WINDOW FAIL %s: watchdog expired at %t", case_name, $realtime);
    $error("watchdog expired");
    $finish;
  end

endmodule
