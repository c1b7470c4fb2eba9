// ---------------------------------------------------------------------------
// swd_apb_bridge.sv  APB to core request and acknowledge bridge
// ---------------------------------------------------------------------------
module swd_apb_bridge (
  input  logic             apb_pclk,
  input  logic             apb_rst_n,
  input  logic             core_rst_apb_n,
  input  logic             request,
  input  logic             request_write,
  input  logic             request_basis,
  input  logic [3:0]       request_select,
  input  logic [9:0]       dem_addr,
  input  logic [63:0]      dem_data,
  output logic             busy,
  output logic             core_down,
  output logic             response_error,
  output logic [31:0]      response_data,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             apb_rst_core_n,
  input  logic             scan_en,
  input  logic [31:0]      top_status,
  input  logic [3:0][63:0] part_status,
  input  logic [3:0]       cfg_ready,
  output logic             cfg_valid_x,
  output logic             cfg_valid_z,
  output logic [9:0]       cfg_addr,
  output logic [63:0]      cfg_wdata
);

  // ----- APB half -----------------------------------------------------------

  logic       apb_half_rst_n;
  logic       request_toggle;
  logic       held_write;
  logic       held_basis;
  logic [3:0] held_select;
  logic       echo;
  logic       acknowledge_sync;
  logic       flag_sync;
  logic       acknowledge_toggle;
  logic       reset_flag;

  assign apb_half_rst_n = apb_rst_n && core_rst_apb_n;

  swd_sync2 u_acknowledge_sync (
    .clk      (apb_pclk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  swd_sync2 u_flag_sync (
    .clk      (apb_pclk),
    .data_in  (reset_flag),
    .data_out (flag_sync)
  );

  // Echo the core's reset flag one cycle late, so that a request toggled in
  // the cycle the flag arrived reaches the core before the echo does.
  always_ff @(posedge apb_pclk) begin
    if (!apb_half_rst_n) begin
      request_toggle <= 1'b0;
      echo           <= 1'b0;
    end else begin
      echo <= flag_sync;
      if (request) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  // Request fields stay still until the next request
  always_ff @(posedge apb_pclk) begin
    if (request) begin
      held_write  <= request_write;
      held_basis  <= request_basis;
      held_select <= request_select;
    end
  end

  // Bridge state for the registers
  assign busy      = request_toggle != acknowledge_sync;
  assign core_down = !core_rst_apb_n || flag_sync;

  // ----- Core half ----------------------------------------------------------

  logic       request_sync;
  logic       echo_sync;
  logic       core_ready;
  logic       request_seen;
  logic       writing;
  logic [1:0] write_wait;
  logic       write_basis;
  logic       new_request;
  logic       read_start;
  logic       write_start;
  logic       both_ready;

  swd_sync2 u_request_sync (
    .clk      (core_clk),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  swd_sync2 u_echo_sync (
    .clk      (core_clk),
    .data_in  (echo),
    .data_out (echo_sync)
  );

  // ----- Core reset handshake -----------------------------------------------

  // Raise the flag only once the echo of an earlier flag has gone, and serve
  // requests once the APB half has echoed it. The APB clock may miss a short
  // core reset, but never the flag.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_flag <= 1'b0;
      core_ready <= 1'b0;
    end else if (!core_ready && !reset_flag && !echo_sync) begin
      reset_flag <= 1'b1;
    end else if (reset_flag && echo_sync) begin
      reset_flag <= 1'b0;
      core_ready <= 1'b1;
    end
  end

  // ----- Requests -----------------------------------------------------------

  assign new_request = request_sync != request_seen;
  assign read_start  = new_request && !writing && !held_write;
  assign write_start = new_request && !writing && held_write;
  assign both_ready  = write_basis ? &cfg_ready[3:2] : &cfg_ready[1:0];

  // Until the core half is ready, every request is answered at once with an
  // error and never carried out. The APB reset clears both toggles instead,
  // because the APB half starts again from 0.
  always_ff @(posedge core_clk) begin
    if (!apb_rst_core_n) begin
      request_seen       <= 1'b0;
      acknowledge_toggle <= 1'b0;
      response_error     <= 1'b0;
      writing            <= 1'b0;
      cfg_valid_x        <= 1'b0;
      cfg_valid_z        <= 1'b0;
    end else if (!core_rst_n || !core_ready) begin
      request_seen <= request_sync;
      writing      <= 1'b0;
      cfg_valid_x  <= 1'b0;
      cfg_valid_z  <= 1'b0;
      if (request_sync != acknowledge_toggle) begin
        acknowledge_toggle <= request_sync;
        response_error     <= 1'b1;
      end
    end else begin
      cfg_valid_x <= write_start && !held_basis;
      cfg_valid_z <= write_start && held_basis;
      if (new_request && !writing) begin
        request_seen <= request_sync;
      end
      if (read_start) begin
        acknowledge_toggle <= request_sync;
        response_error     <= 1'b0;
      end
      if (write_start) begin
        writing <= 1'b1;
      end else if (writing && write_wait == 2'd3) begin
        writing            <= 1'b0;
        acknowledge_toggle <= request_seen;
        response_error     <= !both_ready;
      end
    end
  end

  // Acceptance shows 4 cycles after the start: two stations out, one back
  always_ff @(posedge core_clk) begin
    if (write_start) begin
      write_wait  <= 2'd0;
      write_basis <= held_basis;
    end else if (writing) begin
      write_wait <= write_wait + 2'd1;
    end
  end

  // ----- Read capture and write data ----------------------------------------

  logic        serving;
  logic        read_clk;
  logic        write_clk;
  logic [63:0] selected_status;

  assign serving         = core_ready && core_rst_n && apb_rst_core_n;
  assign selected_status = part_status[held_select[2:1]];

  // This gate stays shut during reset. The answer has no reset and must hold
  // still while the APB half may be sampling it.
  swd_clock_gate u_read_gate (
    .clk          (core_clk),
    .enable       (read_start && serving),
    .reset_active (1'b0),
    .scan_en      (scan_en),
    .gated_clk    (read_clk)
  );

  // Status read
  always_ff @(posedge read_clk) begin
    if (!held_select[3]) begin
      response_data <= top_status;
    end else if (held_select[0]) begin
      response_data <= selected_status[63:32];
    end else begin
      response_data <= selected_status[31:0];
    end
  end

  swd_clock_gate u_write_gate (
    .clk          (core_clk),
    .enable       (write_start && serving),
    .reset_active (!core_rst_n),
    .scan_en      (scan_en),
    .gated_clk    (write_clk)
  );

  // Configuration write
  always_ff @(posedge write_clk) begin
    cfg_addr  <= dem_addr;
    cfg_wdata <= dem_data;
  end

endmodule
