// ---------------------------------------------------------------------------
// swd_apb_regs.sv  APB register map and PHY sideband
// ---------------------------------------------------------------------------
module swd_apb_regs (
  input  logic        apb_pclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [15:0] phy_cfg,
  output logic        link_enable,
  input  logic [7:0]  phy_status,
  output logic        request,
  output logic        request_write,
  output logic        request_basis,
  output logic [3:0]  request_select,
  output logic [9:0]  dem_addr,
  output logic [63:0] dem_data,
  input  logic        bridge_busy,
  input  logic        core_down,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [31:0] ID_VALUE = 32'h5357_4401;

  localparam logic [13:0] WORD_ID         = 14'h000;
  localparam logic [13:0] WORD_PHY_CFG    = 14'h001;
  localparam logic [13:0] WORD_PHY_STATUS = 14'h002;
  localparam logic [13:0] WORD_DEM_ADDR   = 14'h004;
  localparam logic [13:0] WORD_DEM_LO     = 14'h005;
  localparam logic [13:0] WORD_DEM_HI     = 14'h006;
  localparam logic [13:0] WORD_DEM_WRITE  = 14'h007;
  localparam logic [13:0] WORD_TOP_STATUS = 14'h008;
  localparam logic [10:0] BLOCK_PART_STS  = 11'h002;
  localparam logic [9:0]  CTRL_ADDRESS    = 10'h200;

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT
  } access_state_t;

  access_state_t state;

  // ----- Address decode -----------------------------------------------------

  // Only word addresses are mapped
  logic [13:0] word;
  logic        aligned;
  logic        select_id;
  logic        select_phy_cfg;
  logic        select_phy_status;
  logic        select_dem_addr;
  logic        select_dem_lo;
  logic        select_dem_hi;
  logic        select_dem_write;
  logic        select_top_status;
  logic        select_part_status;
  logic        core_read;
  logic        core_write;
  logic        core_access;
  logic [15:0] phy_cfg_q;
  logic [1:0]  enable_copy;
  logic        cfg_refused;
  logic        dem_refused;
  logic [7:0]  status_sync;
  logic [31:0] local_data;

  assign word               = apb_paddr[15:2];
  assign aligned            = apb_paddr[1:0] == 2'd0;
  assign select_id          = aligned && word == WORD_ID;
  assign select_phy_cfg     = aligned && word == WORD_PHY_CFG;
  assign select_phy_status  = aligned && word == WORD_PHY_STATUS;
  assign select_dem_addr    = aligned && word == WORD_DEM_ADDR;
  assign select_dem_lo      = aligned && word == WORD_DEM_LO;
  assign select_dem_hi      = aligned && word == WORD_DEM_HI;
  assign select_dem_write   = aligned && word == WORD_DEM_WRITE;
  assign select_top_status  = aligned && word == WORD_TOP_STATUS;
  assign select_part_status = aligned && word[13:3] == BLOCK_PART_STS;

  assign core_read   = !apb_pwrite && (select_top_status || select_part_status);
  assign core_write  = apb_pwrite && select_dem_write;
  assign core_access = core_read || core_write;

  // PHY_CFG write rule
  assign cfg_refused = apb_pwrite
                       && select_phy_cfg
                       && phy_cfg_q[0]
                       && (apb_pwdata[0] || apb_pwdata[15:1] != phy_cfg_q[15:1]);

  assign dem_refused = core_write && !dem_addr[9] && enable_copy[apb_pwdata[0]];

  // Local read data
  always_comb begin
    local_data = '0;
    if (select_id) begin
      local_data = ID_VALUE;
    end
    if (select_phy_cfg) begin
      local_data = {16'd0, phy_cfg_q};
    end
    if (select_phy_status) begin
      local_data = {24'd0, status_sync};
    end
    if (select_dem_addr) begin
      local_data = {22'd0, dem_addr};
    end
    if (select_dem_lo) begin
      local_data = dem_data[31:0];
    end
    if (select_dem_hi) begin
      local_data = dem_data[63:32];
    end
  end

  // ----- Access sequence ----------------------------------------------------

  logic        access_start;
  logic        access_end;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        bridge_done;

  // A transfer is taken on its first cycle with psel, which is the access
  // phase itself when the setup phase fell into the reset.
  assign access_start = apb_psel && !apb_pready && state == IDLE;
  assign access_end   = apb_psel && apb_penable && apb_pready;
  assign bridge_done  = state == WAIT && !bridge_busy;

  // Response or bridge request
  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_data  = '0;
    request       = 1'b0;
    case (state)
      IDLE: begin
        if (access_start && core_access) begin
          if (core_down || dem_refused) begin
            respond       = 1'b1;
            respond_error = 1'b1;
          end else begin
            request = !bridge_busy;
          end
        end else if (access_start) begin
          respond       = 1'b1;
          respond_error = cfg_refused;
          respond_data  = apb_pwrite ? 32'd0 : local_data;
        end
      end
      START: begin
        if (core_down) begin
          respond       = 1'b1;
          respond_error = 1'b1;
        end else begin
          request = !bridge_busy;
        end
      end
      WAIT: begin
        if (core_down || bridge_done) begin
          respond       = 1'b1;
          respond_error = core_down || response_error;
          respond_data  = respond_error ? 32'd0 : response_data;
        end
      end
      default: begin
        respond       = 1'b1;
        respond_error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (respond) begin
      state <= IDLE;
    end else if (request) begin
      state <= WAIT;
    end else if (access_start) begin
      state <= START;
    end
  end

  // ----- APB outputs --------------------------------------------------------

  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else if (respond) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= respond_error;
      apb_prdata  <= respond_data;
    end else if (access_end) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // ----- Bridge request -----------------------------------------------------

  assign request_write  = apb_pwrite;
  assign request_basis  = apb_pwdata[0];
  assign request_select = {select_part_status, word[2:0]};

  // ----- Registers ----------------------------------------------------------

  logic        write_done;
  logic        dem_lo_clk;
  logic        dem_hi_clk;
  logic [31:0] dem_data_lo;
  logic [31:0] dem_data_hi;

  // Local writes
  assign write_done = access_end && apb_pwrite && !apb_pslverr;

  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      phy_cfg_q <= '0;
    end else if (write_done && select_phy_cfg) begin
      phy_cfg_q <= apb_pwdata[15:0];
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      dem_addr <= '0;
    end else if (write_done && select_dem_addr) begin
      dem_addr <= apb_pwdata[9:0];
    end
  end

  swd_clock_gate u_dem_lo_gate (
    .clk          (apb_pclk),
    .enable       (write_done && select_dem_lo),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (dem_lo_clk)
  );

  swd_clock_gate u_dem_hi_gate (
    .clk          (apb_pclk),
    .enable       (write_done && select_dem_hi),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (dem_hi_clk)
  );

  always_ff @(posedge dem_lo_clk) begin
    if (!rst_n) begin
      dem_data_lo <= '0;
    end else begin
      dem_data_lo <= apb_pwdata;
    end
  end

  always_ff @(posedge dem_hi_clk) begin
    if (!rst_n) begin
      dem_data_hi <= '0;
    end else begin
      dem_data_hi <= apb_pwdata;
    end
  end

  assign dem_data = {dem_data_hi, dem_data_lo};

  // ----- DEM enable copies --------------------------------------------------

  logic ctrl_written;

  assign ctrl_written = bridge_done && !response_error && apb_pwrite && dem_addr == CTRL_ADDRESS;

  // Cleared by either reset
  always_ff @(posedge apb_pclk) begin
    if (!rst_n || core_down) begin
      enable_copy <= '0;
    end else if (ctrl_written) begin
      enable_copy[apb_pwdata[0]] <= dem_data[0];
    end
  end

  // ----- PHY sideband -------------------------------------------------------

  // Hold the pins at 0 during shift, so that scan never reconfigures the PHY
  assign phy_cfg     = phy_cfg_q & {16{!scan_en}};
  assign link_enable = phy_cfg_q[0];

  // Status synchronizers
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_status
    swd_sync2 u_sync (
      .clk      (apb_pclk),
      .data_in  (phy_status[bit_index]),
      .data_out (status_sync[bit_index])
    );
  end

endmodule
