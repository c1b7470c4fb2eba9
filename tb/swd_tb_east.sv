`timescale 1ns/1ps
// ---------------------------------------------------------------------------
// swd_tb_east.sv  East neighbor model and correction checker
// ---------------------------------------------------------------------------

module swd_tb_east (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         east_valid,
  input  logic [127:0] east_data,
  input  logic [3:0]   east_tag,
  output logic         east_credit,
  output logic [3:0]   credits_held
);

  import swd_tb_pkg::*;

  longint unsigned cycle = 0;
  longint unsigned owed[$];
  int              reset_cycles = 0;
  bit              beat0_pending = 0;
  logic [1:0]      beat0_source = '0;
  logic [127:0]    beat0_data = '0;

  initial begin
    east_credit = 1'b0;
    credits_held = 4'(EAST_DEPTH);
  end

  // -------------------------------------------------------------------------
  // Record check
  // -------------------------------------------------------------------------

  function automatic void check_record(int source, logic [255:0] record);
    int index;
    index = records_seen[source];
    records_seen[source]++;
    record_order.push_back(source);
    last_record[source] = record;
    seen_records[source].push_back(record);
    if (records_unchecked) begin
      return;
    end
    if (index >= expected_records[source].size()) begin
      fail($sformatf("source %0d sent record %0d, only %0d expected: %s",
                     source, index, expected_records[source].size(), record_text(record)));
    end else if (record !== expected_records[source][index]) begin
      fail($sformatf("source %0d record %0d differs\n  expected %s\n  seen     %s",
                     source, index, record_text(expected_records[source][index]), record_text(record)));
    end
  endfunction

  function automatic void receive_beat();
    int source;
    source = int'(east_tag[1:0]);
    if (!east_tag[2]) begin
      if (beat0_pending) begin
        fail($sformatf("beat 0 of source %0d not followed by its beat 1", beat0_source));
      end
      beat0_pending = 1;
      beat0_source = east_tag[1:0];
      beat0_data = east_data;
      if (burst_reset_armed) begin
        burst_seen = 1;
      end
    end else begin
      if (!beat0_pending || beat0_source != east_tag[1:0]) begin
        fail($sformatf("beat 1 of source %0d without its beat 0", source));
      end else begin
        check_record(source, {east_data, beat0_data});
      end
      beat0_pending = 0;
      last_source = source;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Receive side and credit return
  // -------------------------------------------------------------------------

  always @(posedge core_clk) begin
    int held;
    bit credit;
    cycle++;
    if (!core_rst_n) begin
      reset_cycles++;
      if (reset_cycles > 3 && east_valid === 1'b1) begin
        fail("east_valid asserted during a core reset");
      end
      if (beat0_pending) begin
        lone_beats++;
        note($sformatf("lone beat 0 of source %0d cut by the core reset", beat0_source));
      end
      beat0_pending = 0;
      if (!neighbor_keeps_credits) begin
        owed.delete();
      end
      restart_records();
      overflow_expected = 0;
      credits_held <= 4'(EAST_DEPTH);
      credits_model = EAST_DEPTH;
      east_credit <= 1'b0;
    end else if (east_ignored) begin
      // Scan shift drives the port with whatever the chains hold
      reset_cycles = 0;
      beat0_pending = 0;
      east_credit <= 1'b0;
    end else begin
      reset_cycles = 0;
      held = int'(credits_held);
      if (east_valid === 1'b1) begin
        beats_seen++;
        receive_beat();
        if (held > 0) begin
          held--;
        end
        owed.push_back(cycle + longint'($urandom_range(neighbor_max_delay, neighbor_min_delay)));
      end else if (beat0_pending) begin
        fail($sformatf("beat 0 of source %0d not followed by its beat 1", beat0_source));
        beat0_pending = 0;
      end
      if (east_credit) begin
        if (held >= EAST_DEPTH) begin
          overflow_expected = 1;
        end else begin
          held++;
        end
      end
      credits_held <= 4'(held);
      credits_model = held;
      credit = 0;
      if (neighbor_extra_credits > 0) begin
        neighbor_extra_credits--;
        credit = 1;
      end else if (!neighbor_hold && owed.size() > 0 && owed[0] <= cycle) begin
        void'(owed.pop_front());
        credit = 1;
      end
      east_credit <= credit;
    end
    owed_credits = owed.size();
  end

endmodule
