`timescale 1ns/1ps
// ---------------------------------------------------------------------------
// swd_tb_protocol.sv  Port protocol assertions of swd_top
// ---------------------------------------------------------------------------

module swd_tb_protocol (
  input logic        apb_pclk,
  input logic        apb_presetn,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        east_valid,
  input logic [3:0]  east_tag,
  input logic [3:0]  credits_held,
  input logic        apb_checks,
  input logic        core_checks
);

  import swd_tb_pkg::*;

  // -------------------------------------------------------------------------
  // APB
  // -------------------------------------------------------------------------

  apb_ready_in_access : assert property (
    @(posedge apb_pclk) disable iff (!apb_presetn || !apb_checks)
    apb_pready |-> (apb_psel && apb_penable))
    else fail("apb_pready outside an access phase");

  apb_error_in_access : assert property (
    @(posedge apb_pclk) disable iff (!apb_presetn || !apb_checks)
    apb_pslverr |-> (apb_psel && apb_penable && apb_pready))
    else fail("apb_pslverr outside the last cycle of an access");

  apb_outputs_known : assert property (
    @(posedge apb_pclk) disable iff (!apb_presetn || !apb_checks)
    !$isunknown({apb_pready, apb_pslverr}))
    else fail("apb_pready or apb_pslverr unknown");

  apb_read_data_known : assert property (
    @(posedge apb_pclk) disable iff (!apb_presetn || !apb_checks)
    (apb_psel && apb_penable && apb_pready && !apb_pwrite && !apb_pslverr) |-> !$isunknown(apb_prdata))
    else fail("apb_prdata unknown at the end of a read");

  // -------------------------------------------------------------------------
  // Correction beats
  // -------------------------------------------------------------------------

  east_valid_known : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !core_checks)
    !$isunknown(east_valid) && (east_valid -> !$isunknown(east_tag)))
    else fail("east_valid or east_tag unknown");

  east_tag_spare : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !core_checks)
    east_valid |-> !east_tag[3])
    else fail("east_tag bit 3 set");

  east_beat1_follows : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !core_checks)
    (east_valid && !east_tag[2]) |=> (east_valid && east_tag[2] && east_tag[1:0] == $past(east_tag[1:0])))
    else fail("beat 0 not followed by beat 1 of the same source");

  east_beat1_preceded : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !core_checks)
    (east_valid && east_tag[2]) |-> ($past(east_valid) && !$past(east_tag[2]) && $past(east_tag[1:0]) == east_tag[1:0]))
    else fail("beat 1 without beat 0 of the same source in the cycle before");

  east_beat_credit : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !core_checks)
    east_valid |-> (credits_held >= 4'd1))
    else fail("east beat sent without a credit");

  east_correction_credits : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !core_checks)
    (east_valid && !east_tag[2]) |-> (credits_held >= 4'd2))
    else fail("correction started with fewer than 2 credits");

endmodule
