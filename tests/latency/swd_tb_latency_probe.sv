// ---------------------------------------------------------------------------
// swd_tb_latency_probe.sv  Partition port probe for the latency checks
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

// Netlist runs rename the partition instances, so the probe is bound by
// module and finds its partition in its own path.
module swd_tb_latency_probe (
  input logic         syn_valid,
  input logic [71:0]  syn_data,
  input logic         cor_valid,
  input logic [127:0] cor_data,
  input logic         cor_last
);

  import swd_tb_pkg::*;

  int partition = -1;

  initial begin
    partition = Latency::partition_of($sformatf("%m"));
    if (partition < 0) begin
      fail($sformatf("no partition name in %m"));
    end else begin
      Latency::probes++;
    end
  end

  always @(partition or syn_valid or syn_data or cor_valid or cor_data or cor_last) begin
    if (partition >= 0) begin
      port_syn_valid[partition] = syn_valid;
      port_syn_data[partition] = syn_data;
      port_cor_valid[partition] = cor_valid;
      port_cor_data[partition] = cor_data;
      port_cor_last[partition] = cor_last;
    end
  end

endmodule

bind swd_part swd_tb_latency_probe u_latency_probe (
  .syn_valid (syn_valid),
  .syn_data  (syn_data),
  .cor_valid (cor_valid),
  .cor_data  (cor_data),
  .cor_last  (cor_last)
);
