// ----------------------------------------------------------------------------
// lic_apb_bridge.sv   APB4 slave and register access crossing
// ----------------------------------------------------------------------------

module lic_apb_bridge (
  // APB domain
  input  logic        pclk,
  input  logic        prst_early,
  input  logic        prst,
  input  logic        apb_core_rst,
  input  logic        psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core domain
  input  logic        clk,
  input  logic        clk_on,
  input  logic        rst,
  input  logic        core_apb_rst,
  output logic        reg_access,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_strobe,
  output logic        reg_privileged,
  input  logic [11:0] reg_rdata,
  input  logic        reg_error,
  output logic        core_busy
);

  // ==========================================================================
  // APB side
  // ==========================================================================

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_RESPOND
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic        refused;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [3:0]  apb_strobe;
  logic        apb_privileged;
  logic [11:0] apb_rdata;

  logic        acknowledge_sync;
  logic        core_in_reset;
  logic        start;
  logic        finish_refused;
  logic        finish_normal;

  logic        acknowledge;
  logic [11:0] response_rdata;
  logic        response_error;

  // The request and acknowledge are levels (four-phase), so neither side
  // can mistake a reset of the other for a new access. An access starts on
  // psel alone, because a setup phase inside the synchronized APB reset is
  // lost, and only once the previous acknowledge has fallen.
  //
  // Decisions take the registered reset stages only. An early stage rises
  // asynchronously, so registers that sample it at one edge can resolve
  // apart, and a response or request made of both reaches a side that this
  // reset does not clear.
  assign core_in_reset  = apb_core_rst;
  assign start          = (apb_state == APB_IDLE) & psel & !prst & !acknowledge_sync;
  assign finish_refused = (apb_state == APB_WAIT) & (refused | core_in_reset);
  assign finish_normal  = (apb_state == APB_WAIT) & !refused & !core_in_reset & acknowledge_sync;

  // Access state
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_state <= APB_IDLE;
      request   <= 1'b0;
      refused   <= 1'b0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (start) begin
            apb_state <= APB_WAIT;
            refused   <= core_in_reset;
            request   <= !core_in_reset;
          end
        end
        APB_WAIT: begin
          if (finish_refused || finish_normal) begin
            apb_state <= APB_RESPOND;
            request   <= 1'b0;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase

      // A core reset drops the request, which lets the core side rearm
      if (core_in_reset) begin
        request <= 1'b0;
      end
    end
  end

  // Request fields, held while the request crosses
  always_ff @(posedge pclk) begin
    if (start) begin
      apb_write      <= pwrite;
      apb_addr       <= paddr;
      apb_wdata      <= pwdata;
      apb_strobe     <= pstrb;
      apb_privileged <= pprot[0];
    end
  end

  // Response
  always_ff @(posedge pclk) begin
    if (prst_early || prst) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready  <= finish_refused | finish_normal;
      pslverr <= finish_refused | (finish_normal & response_error);
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_rdata <= '0;
    end else if (finish_refused) begin
      apb_rdata <= '0;
    end else if (finish_normal) begin
      apb_rdata <= response_rdata;
    end
  end

  // No register field lies above bit 11
  assign prdata = {20'd0, apb_rdata};

  lic_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic request_sync;
  logic armed;
  logic core_reset;
  logic new_request;

  // The synchronizer runs on the ungated clock, so that a request seen on
  // the core side can open the idle gate.
  lic_sync u_request_sync (
    .clk      (clk_on),
    .data_in  (request),
    .data_out (request_sync)
  );

  // A request, or an acknowledge still waiting for the request to fall
  assign core_busy = request_sync | acknowledge;

  // After either reset the core side waits to see the request low before it
  // takes one. A request still high from before the reset, which the APB
  // side has not yet dropped, is therefore never carried out.
  assign core_reset  = rst | core_apb_rst;
  assign new_request = armed & request_sync & !acknowledge & !reg_access & !core_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      armed       <= 1'b0;
      reg_access  <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      reg_access <= new_request;
      if (!request_sync) begin
        armed       <= 1'b1;
        acknowledge <= 1'b0;
      end else if (reg_access) begin
        acknowledge <= 1'b1;
      end
    end
  end

  // Request fields, taken when the request is carried out
  always_ff @(posedge clk) begin
    if (new_request) begin
      reg_write      <= apb_write;
      reg_addr       <= apb_addr;
      reg_wdata      <= apb_wdata;
      reg_strobe     <= apb_strobe;
      reg_privileged <= apb_privileged;
    end
  end

  // The response registers have no reset and change only with an access.
  // An acknowledge already on its way to the APB side therefore still
  // carries the right data when a core reset follows it.
  always_ff @(posedge clk) begin
    if (reg_access && !core_reset) begin
      response_rdata <= reg_rdata;
      response_error <= reg_error;
    end
  end

endmodule
