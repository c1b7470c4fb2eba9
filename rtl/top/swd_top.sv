// ---------------------------------------------------------------------------
// swd_top.sv  AWASH-SWD decoder block
// ---------------------------------------------------------------------------
module swd_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         east_valid,
  output logic [127:0] east_data,
  output logic [3:0]   east_tag,
  input  logic         east_credit,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  localparam int INBOUND_WIDTH  = 1 + 4 + 72 + 10 + 64;
  localparam int OUTBOUND_WIDTH = 1 + 128;

  // ----- Resets -------------------------------------------------------------

  logic core_reset_n;
  logic apb_reset_n;
  logic core_reset_apb_n;
  logic apb_reset_core_n;

  swd_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset_n    (core_reset_n)
  );

  swd_reset_sync u_apb_reset_sync (
    .clk        (apb_pclk),
    .reset_n_in (apb_presetn),
    .reset_n    (apb_reset_n)
  );

  // Core reset for the bridge's APB half
  swd_reset_sync u_core_reset_apb_sync (
    .clk        (apb_pclk),
    .reset_n_in (core_rst_n),
    .reset_n    (core_reset_apb_n)
  );

  // The bridge's core half takes the APB reset after its own synchronizer,
  // so that it leaves reset only after the APB half has cleared its toggle.
  swd_reset_sync u_apb_reset_core_sync (
    .clk        (core_clk),
    .reset_n_in (apb_reset_n),
    .reset_n    (apb_reset_core_n)
  );

  // ----- PHY and framer -----------------------------------------------------

  logic [63:0]  rx_data;
  logic         rx_valid;
  logic [3:0]   rx_tag;
  logic [15:0]  phy_cfg;
  logic [7:0]   phy_status;
  logic [63:0]  word_data;
  logic         word_valid;
  logic [3:0]   word_tag;
  logic         link_enable;
  logic         link_enable_core;
  logic         syn_valid;
  logic [287:0] syn_data;
  logic [3:0]   syn_round;
  logic [15:0]  rounds;
  logic [7:0]   frame_drops;

  link_phy u_phy (
    .clk      (core_clk),
    .rx_data  (rx_data),
    .rx_valid (rx_valid),
    .rx_tag   (rx_tag),
    .cfg      (phy_cfg),
    .status   (phy_status)
  );

  swd_phy_rx u_phy_rx (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_tag     (rx_tag),
    .word_data  (word_data),
    .word_valid (word_valid),
    .word_tag   (word_tag)
  );

  swd_sync2 u_link_enable_sync (
    .clk      (core_clk),
    .data_in  (link_enable),
    .data_out (link_enable_core)
  );

  swd_framer u_framer (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .link_enable (link_enable_core),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_tag    (word_tag),
    .syn_valid   (syn_valid),
    .syn_data    (syn_data),
    .syn_round   (syn_round),
    .rounds      (rounds),
    .frame_drops (frame_drops)
  );

  // ----- Spine stations -----------------------------------------------------

  // Partition index: 0 x0, 1 x1, 2 z0, 3 z1
  logic                           cfg_valid_x;
  logic                           cfg_valid_z;
  logic [9:0]                     cfg_addr;
  logic [63:0]                    cfg_wdata;
  logic [3:0]                     cfg_valid;
  logic [3:0][1:0]                inbound_control_0;
  logic [3:0][1:0]                inbound_control_1;
  logic [3:0][INBOUND_WIDTH-1:0]  inbound_data_0;
  logic [3:0][INBOUND_WIDTH-1:0]  inbound_data_1;
  logic [3:0][INBOUND_WIDTH-1:0]  inbound_payload;
  logic [3:0]                     part_rst_n;
  logic [3:0]                     part_syn_valid;
  logic [3:0][71:0]               part_syn_data;
  logic [3:0][3:0]                part_syn_round;
  logic [3:0]                     part_cfg_valid;
  logic [3:0][9:0]                part_cfg_addr;
  logic [3:0][63:0]               part_cfg_wdata;
  logic [3:0]                     part_cfg_ready;
  logic [3:0][63:0]               part_sts_data;
  logic [3:0]                     part_cor_valid;
  logic [3:0][127:0]              part_cor_data;
  logic [3:0]                     part_cor_last;
  logic [3:0]                     part_cor_credit;
  logic [3:0]                     outbound_valid_0;
  logic [3:0]                     outbound_valid_1;
  logic [3:0][OUTBOUND_WIDTH-1:0] outbound_data_0;
  logic [3:0][OUTBOUND_WIDTH-1:0] outbound_data_1;
  logic [3:0]                     beat_valid;
  logic [3:0][127:0]              beat_data;
  logic [3:0]                     beat_last;
  logic [3:0]                     beat_credit;
  logic [3:0]                     cfg_ready_return;
  logic [3:0][63:0]               part_status;

  // ----- Payload packing ----------------------------------------------------

  // One write strobe per basis
  assign cfg_valid = {cfg_valid_z, cfg_valid_z, cfg_valid_x, cfg_valid_x};

  for (genvar part = 0; part < 4; part++) begin : g_pack
    assign inbound_payload[part] = {core_reset_n,
                                    syn_round,
                                    syn_data[72*part +: 72],
                                    cfg_addr,
                                    cfg_wdata};

    assign {part_rst_n[part],
            part_syn_round[part],
            part_syn_data[part],
            part_cfg_addr[part],
            part_cfg_wdata[part]} = inbound_data_1[part];

    assign {part_syn_valid[part], part_cfg_valid[part]} = inbound_control_1[part];

    assign {beat_last[part], beat_data[part]} = outbound_data_1[part];
    assign beat_valid[part] = outbound_valid_1[part];
  end

  // ----- Stations of u_part_x0 ----------------------------------------------

  swd_spine_station #(.CONTROL_WIDTH(2), .DATA_WIDTH(INBOUND_WIDTH)) u_inbound_x0_0 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  ({syn_valid, cfg_valid[0]}),
    .data_in     (inbound_payload[0]),
    .control_out (inbound_control_0[0]),
    .data_out    (inbound_data_0[0])
  );

  swd_spine_station #(.CONTROL_WIDTH(2), .DATA_WIDTH(INBOUND_WIDTH)) u_inbound_x0_1 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  (inbound_control_0[0]),
    .data_in     (inbound_data_0[0]),
    .control_out (inbound_control_1[0]),
    .data_out    (inbound_data_1[0])
  );

  swd_spine_station #(.CONTROL_WIDTH(1), .DATA_WIDTH(OUTBOUND_WIDTH)) u_outbound_x0_0 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  (part_cor_valid[0]),
    .data_in     ({part_cor_last[0], part_cor_data[0]}),
    .control_out (outbound_valid_0[0]),
    .data_out    (outbound_data_0[0])
  );

  swd_spine_station #(.CONTROL_WIDTH(1), .DATA_WIDTH(OUTBOUND_WIDTH)) u_outbound_x0_1 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  (outbound_valid_0[0]),
    .data_in     (outbound_data_0[0]),
    .control_out (outbound_valid_1[0]),
    .data_out    (outbound_data_1[0])
  );

  swd_spine_station #(.CONTROL_WIDTH(2), .DATA_WIDTH(64)) u_sideband_x0 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  ({part_cfg_ready[0], beat_credit[0]}),
    .data_in     (part_sts_data[0]),
    .control_out ({cfg_ready_return[0], part_cor_credit[0]}),
    .data_out    (part_status[0])
  );

  // ----- Stations of u_part_x1 ----------------------------------------------

  swd_spine_station #(.CONTROL_WIDTH(2), .DATA_WIDTH(INBOUND_WIDTH)) u_inbound_x1_0 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  ({syn_valid, cfg_valid[1]}),
    .data_in     (inbound_payload[1]),
    .control_out (inbound_control_0[1]),
    .data_out    (inbound_data_0[1])
  );

  swd_spine_station #(.CONTROL_WIDTH(2), .DATA_WIDTH(INBOUND_WIDTH)) u_inbound_x1_1 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  (inbound_control_0[1]),
    .data_in     (inbound_data_0[1]),
    .control_out (inbound_control_1[1]),
    .data_out    (inbound_data_1[1])
  );

  swd_spine_station #(.CONTROL_WIDTH(1), .DATA_WIDTH(OUTBOUND_WIDTH)) u_outbound_x1_0 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  (part_cor_valid[1]),
    .data_in     ({part_cor_last[1], part_cor_data[1]}),
    .control_out (outbound_valid_0[1]),
    .data_out    (outbound_data_0[1])
  );

  swd_spine_station #(.CONTROL_WIDTH(1), .DATA_WIDTH(OUTBOUND_WIDTH)) u_outbound_x1_1 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  (outbound_valid_0[1]),
    .data_in     (outbound_data_0[1]),
    .control_out (outbound_valid_1[1]),
    .data_out    (outbound_data_1[1])
  );

  swd_spine_station #(.CONTROL_WIDTH(2), .DATA_WIDTH(64)) u_sideband_x1 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  ({part_cfg_ready[1], beat_credit[1]}),
    .data_in     (part_sts_data[1]),
    .control_out ({cfg_ready_return[1], part_cor_credit[1]}),
    .data_out    (part_status[1])
  );

  // ----- Stations of u_part_z0 ----------------------------------------------

  swd_spine_station #(.CONTROL_WIDTH(2), .DATA_WIDTH(INBOUND_WIDTH)) u_inbound_z0_0 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  ({syn_valid, cfg_valid[2]}),
    .data_in     (inbound_payload[2]),
    .control_out (inbound_control_0[2]),
    .data_out    (inbound_data_0[2])
  );

  swd_spine_station #(.CONTROL_WIDTH(2), .DATA_WIDTH(INBOUND_WIDTH)) u_inbound_z0_1 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  (inbound_control_0[2]),
    .data_in     (inbound_data_0[2]),
    .control_out (inbound_control_1[2]),
    .data_out    (inbound_data_1[2])
  );

  swd_spine_station #(.CONTROL_WIDTH(1), .DATA_WIDTH(OUTBOUND_WIDTH)) u_outbound_z0_0 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  (part_cor_valid[2]),
    .data_in     ({part_cor_last[2], part_cor_data[2]}),
    .control_out (outbound_valid_0[2]),
    .data_out    (outbound_data_0[2])
  );

  swd_spine_station #(.CONTROL_WIDTH(1), .DATA_WIDTH(OUTBOUND_WIDTH)) u_outbound_z0_1 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  (outbound_valid_0[2]),
    .data_in     (outbound_data_0[2]),
    .control_out (outbound_valid_1[2]),
    .data_out    (outbound_data_1[2])
  );

  swd_spine_station #(.CONTROL_WIDTH(2), .DATA_WIDTH(64)) u_sideband_z0 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  ({part_cfg_ready[2], beat_credit[2]}),
    .data_in     (part_sts_data[2]),
    .control_out ({cfg_ready_return[2], part_cor_credit[2]}),
    .data_out    (part_status[2])
  );

  // ----- Stations of u_part_z1 ----------------------------------------------

  swd_spine_station #(.CONTROL_WIDTH(2), .DATA_WIDTH(INBOUND_WIDTH)) u_inbound_z1_0 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  ({syn_valid, cfg_valid[3]}),
    .data_in     (inbound_payload[3]),
    .control_out (inbound_control_0[3]),
    .data_out    (inbound_data_0[3])
  );

  swd_spine_station #(.CONTROL_WIDTH(2), .DATA_WIDTH(INBOUND_WIDTH)) u_inbound_z1_1 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  (inbound_control_0[3]),
    .data_in     (inbound_data_0[3]),
    .control_out (inbound_control_1[3]),
    .data_out    (inbound_data_1[3])
  );

  swd_spine_station #(.CONTROL_WIDTH(1), .DATA_WIDTH(OUTBOUND_WIDTH)) u_outbound_z1_0 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  (part_cor_valid[3]),
    .data_in     ({part_cor_last[3], part_cor_data[3]}),
    .control_out (outbound_valid_0[3]),
    .data_out    (outbound_data_0[3])
  );

  swd_spine_station #(.CONTROL_WIDTH(1), .DATA_WIDTH(OUTBOUND_WIDTH)) u_outbound_z1_1 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  (outbound_valid_0[3]),
    .data_in     (outbound_data_0[3]),
    .control_out (outbound_valid_1[3]),
    .data_out    (outbound_data_1[3])
  );

  swd_spine_station #(.CONTROL_WIDTH(2), .DATA_WIDTH(64)) u_sideband_z1 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .control_in  ({part_cfg_ready[3], beat_credit[3]}),
    .data_in     (part_sts_data[3]),
    .control_out ({cfg_ready_return[3], part_cor_credit[3]}),
    .data_out    (part_status[3])
  );

  // ----- Partitions ---------------------------------------------------------

  logic [3:0][7:0] part_scan_out;

  swd_part u_part_x0 (
    .core_clk   (core_clk),
    .rst_n      (part_rst_n[0]),
    .syn_valid  (part_syn_valid[0]),
    .syn_data   (part_syn_data[0]),
    .syn_round  (part_syn_round[0]),
    .cfg_valid  (part_cfg_valid[0]),
    .cfg_addr   (part_cfg_addr[0]),
    .cfg_wdata  (part_cfg_wdata[0]),
    .cfg_ready  (part_cfg_ready[0]),
    .sts_data   (part_sts_data[0]),
    .cor_valid  (part_cor_valid[0]),
    .cor_data   (part_cor_data[0]),
    .cor_last   (part_cor_last[0]),
    .cor_credit (part_cor_credit[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (part_scan_out[0])
  );

  swd_part u_part_x1 (
    .core_clk   (core_clk),
    .rst_n      (part_rst_n[1]),
    .syn_valid  (part_syn_valid[1]),
    .syn_data   (part_syn_data[1]),
    .syn_round  (part_syn_round[1]),
    .cfg_valid  (part_cfg_valid[1]),
    .cfg_addr   (part_cfg_addr[1]),
    .cfg_wdata  (part_cfg_wdata[1]),
    .cfg_ready  (part_cfg_ready[1]),
    .sts_data   (part_sts_data[1]),
    .cor_valid  (part_cor_valid[1]),
    .cor_data   (part_cor_data[1]),
    .cor_last   (part_cor_last[1]),
    .cor_credit (part_cor_credit[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (part_scan_out[1])
  );

  swd_part u_part_z0 (
    .core_clk   (core_clk),
    .rst_n      (part_rst_n[2]),
    .syn_valid  (part_syn_valid[2]),
    .syn_data   (part_syn_data[2]),
    .syn_round  (part_syn_round[2]),
    .cfg_valid  (part_cfg_valid[2]),
    .cfg_addr   (part_cfg_addr[2]),
    .cfg_wdata  (part_cfg_wdata[2]),
    .cfg_ready  (part_cfg_ready[2]),
    .sts_data   (part_sts_data[2]),
    .cor_valid  (part_cor_valid[2]),
    .cor_data   (part_cor_data[2]),
    .cor_last   (part_cor_last[2]),
    .cor_credit (part_cor_credit[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (part_scan_out[2])
  );

  swd_part u_part_z1 (
    .core_clk   (core_clk),
    .rst_n      (part_rst_n[3]),
    .syn_valid  (part_syn_valid[3]),
    .syn_data   (part_syn_data[3]),
    .syn_round  (part_syn_round[3]),
    .cfg_valid  (part_cfg_valid[3]),
    .cfg_addr   (part_cfg_addr[3]),
    .cfg_wdata  (part_cfg_wdata[3]),
    .cfg_ready  (part_cfg_ready[3]),
    .sts_data   (part_sts_data[3]),
    .cor_valid  (part_cor_valid[3]),
    .cor_data   (part_cor_data[3]),
    .cor_last   (part_cor_last[3]),
    .cor_credit (part_cor_credit[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (part_scan_out[3])
  );

  // The top's own chains 32 to 35 are stitched in the netlist
  assign scan_out = {4'd0, part_scan_out};

  // ----- Merger -------------------------------------------------------------

  logic [3:0] credits;
  logic       credit_overflow;

  swd_merger u_merger (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_credit     (beat_credit),
    .east_valid      (east_valid),
    .east_data       (east_data),
    .east_tag        (east_tag),
    .east_credit     (east_credit),
    .credits         (credits),
    .credit_overflow (credit_overflow)
  );

  // ----- APB registers and bridge -------------------------------------------

  logic        request;
  logic        request_write;
  logic        request_basis;
  logic [3:0]  request_select;
  logic [9:0]  dem_addr;
  logic [63:0] dem_data;
  logic        bridge_busy;
  logic        core_down;
  logic        response_error;
  logic [31:0] response_data;
  logic [31:0] top_status;

  // TOP_STATUS fields
  assign top_status = {3'd0, credits, credit_overflow, frame_drops, rounds};

  swd_apb_regs u_apb_regs (
    .apb_pclk       (apb_pclk),
    .rst_n          (apb_reset_n),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .phy_cfg        (phy_cfg),
    .link_enable    (link_enable),
    .phy_status     (phy_status),
    .request        (request),
    .request_write  (request_write),
    .request_basis  (request_basis),
    .request_select (request_select),
    .dem_addr       (dem_addr),
    .dem_data       (dem_data),
    .bridge_busy    (bridge_busy),
    .core_down      (core_down),
    .response_error (response_error),
    .response_data  (response_data)
  );

  swd_apb_bridge u_apb_bridge (
    .apb_pclk       (apb_pclk),
    .apb_rst_n      (apb_reset_n),
    .core_rst_apb_n (core_reset_apb_n),
    .request        (request),
    .request_write  (request_write),
    .request_basis  (request_basis),
    .request_select (request_select),
    .dem_addr       (dem_addr),
    .dem_data       (dem_data),
    .busy           (bridge_busy),
    .core_down      (core_down),
    .response_error (response_error),
    .response_data  (response_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .apb_rst_core_n (apb_reset_core_n),
    .scan_en        (scan_en),
    .top_status     (top_status),
    .part_status    (part_status),
    .cfg_ready      (cfg_ready_return),
    .cfg_valid_x    (cfg_valid_x),
    .cfg_valid_z    (cfg_valid_z),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata)
  );

endmodule
