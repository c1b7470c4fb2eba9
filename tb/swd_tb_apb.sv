`timescale 1ns/1ps
// ---------------------------------------------------------------------------
// swd_tb_apb.sv  APB master of the swd_top testbench
// ---------------------------------------------------------------------------

module swd_tb_apb (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [15:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  import swd_tb_pkg::*;

  typedef enum int {
    PHASE_IDLE,
    PHASE_SETUP,
    PHASE_ACCESS
  } phase_t;

  phase_t        phase = PHASE_IDLE;
  apb_request_t  request;
  apb_response_t response;
  int            waited = 0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // Requests are driven on the falling edge, half a cycle away from the
  // edge on which the design samples them. A request that is queued while
  // apb_presetn is low waits for its release.
  always @(negedge apb_pclk) begin
    if (!apb_presetn) begin
      if (phase != PHASE_IDLE) begin
        response.result = APB_ABORTED;
        response.data = '0;
        response.done_time = $realtime;
        apb_responses.push_back(response);
        -> apb_done;
      end
      phase = PHASE_IDLE;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (apb_requests.size() > 0) begin
            request = apb_requests.pop_front();
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = request.write;
            apb_paddr = request.address;
            apb_pwdata = request.write ? request.data : 32'($urandom);
            phase = PHASE_SETUP;
          end else begin
            apb_psel = 1'b0;
            apb_penable = 1'b0;
          end
        end
        PHASE_SETUP: begin
          apb_penable = 1'b1;
          phase = PHASE_ACCESS;
          waited = 0;
        end
        default: begin
        end
      endcase
    end
  end

  // Completion on the rising edge
  always @(posedge apb_pclk) begin
    if (phase == PHASE_SETUP) begin
      response.setup_time = $realtime;
    end else if (phase == PHASE_ACCESS && apb_presetn) begin
      if (apb_pready === 1'b1) begin
        response.result = (apb_pslverr === 1'b1) ? APB_ERROR : APB_OKAY;
        response.data = apb_prdata;
        response.done_time = $realtime;
        apb_responses.push_back(response);
        -> apb_done;
        phase = PHASE_IDLE;
      end else begin
        waited++;
        if (waited > 1000) begin
          fail($sformatf("APB access to 0x%04h not answered after %0d cycles", request.address, waited));
          $finish;
        end
      end
    end
  end

endmodule
