// ----------------------------------------------------------------------------
// lic_regs.sv   Control, status and rate-table registers
// ----------------------------------------------------------------------------

module lic_regs (
  input  logic         clk,
  input  logic         rst,

  input  logic         reg_access,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  input  logic [3:0]   reg_strobe,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         reg_privileged,
  output logic [11:0]  reg_rdata,
  output logic         reg_error,

  input  logic         idle,
  input  logic [1:0]   jobs,
  output logic         enable,
  output logic [191:0] rate_table
);

  import lic_pkg::*;

  // ==========================================================================
  // Decode
  // ==========================================================================

  localparam logic [11:0] ADDR_CTRL   = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [5:0]  PAGE_RATE   = 6'h01;

  localparam logic [31:0] CONFIG_VALUE = {16'd0, VERSION, 8'(SAMPLES_PER_CYCLE)};

  logic [RATE_BITS-1:0] rate [CANDIDATES];

  logic       select_ctrl;
  logic       select_status;
  logic       select_config;
  logic       select_rate;
  logic [3:0] rate_index;
  logic       write_error;
  logic       read_error;
  logic       write_ok;

  assign select_ctrl   = (reg_addr == ADDR_CTRL);
  assign select_status = (reg_addr == ADDR_STATUS);
  assign select_config = (reg_addr == ADDR_CONFIG);
  assign select_rate   = (reg_addr[11:6] == PAGE_RATE) & (reg_addr[1:0] == 2'd0);
  assign rate_index    = reg_addr[5:2];

  // Rules
  assign read_error  = !(select_ctrl | select_status | select_config | select_rate);
  assign write_error = !reg_privileged |
                       !(select_ctrl | select_rate) |
                       (select_rate & (enable | !idle));
  assign write_ok    = reg_access & reg_write & !write_error;

  assign reg_error = reg_write ? write_error : read_error;

  // Read data
  always_comb begin
    reg_rdata = '0;
    if (!reg_write) begin
      if (select_ctrl) begin
        reg_rdata[0] = enable;
      end
      if (select_status) begin
        reg_rdata[2:0] = {jobs, idle};
      end
      if (select_config) begin
        reg_rdata = CONFIG_VALUE[11:0];
      end
      if (select_rate) begin
        reg_rdata[RATE_BITS-1:0] = rate[rate_index];
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else if (write_ok && select_ctrl && reg_strobe[0]) begin
      enable <= reg_wdata[0];
    end
  end

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_rate
    always_ff @(posedge clk) begin
      if (rst) begin
        rate[i] <= '0;
      end else if (write_ok && select_rate && rate_index == 4'(i)) begin
        if (reg_strobe[0]) begin
          rate[i][7:0] <= reg_wdata[7:0];
        end
        if (reg_strobe[1]) begin
          rate[i][RATE_BITS-1:8] <= reg_wdata[RATE_BITS-1:8];
        end
      end
    end

    assign rate_table[RATE_BITS*i +: RATE_BITS] = rate[i];
  end

endmodule
