// ----------------------------------------------------------------------------
// bridge_reset_tb.sv   APB bridge against resets inside a setup window
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

// Two copies of the bridge run in lock step. In copy 0 a reset pin falls
// just before edge k and in copy 1 just after it. Right after edge k a chosen
// subset of copy 0's registers on that edge's side takes copy 1's values, as
// registers whose setup window holds the early reset stage resolve either
// way. Each register keeps the value until its next clocked update.
module bridge_reset_tb;

  import lic_pkg::RATE_BITS;
  import lic_pkg::CANDIDATES;

  localparam longint CLK_PERIOD  = 800;
  localparam longint PCLK_PERIOD = 4000;
  localparam longint CORE_RESET  = 4 * PCLK_PERIOD;
  localparam longint APB_RESET   = 4 * PCLK_PERIOD + CLK_PERIOD;
  localparam longint SKEW        = 2;
  localparam int     TIMEOUT     = 64;
  localparam int     DETAIL_MAX  = 40;

  localparam logic [11:0] ADDR_CTRL   = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_RATE   = 12'h040;
  localparam logic [31:0] CONFIG_READ = 32'h0000_0204;

  localparam logic       IDLE = 1'b1;
  localparam logic [1:0] JOBS = 2'd0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk is 5 times pclk, so the phase set at the start of a case holds for
  // the whole case. A realignment stretches one low phase of pclk.
  logic   clk           = 1'b0;
  logic   pclk          = 1'b0;
  longint pclk_phase    = 300;
  bit     pclk_realign  = 1'b0;
  longint realign_time  = 0;
  longint last_clk_edge = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  always @(posedge clk) last_clk_edge = $time;

  initial begin
    forever begin
      #(PCLK_PERIOD / 2);
      if (pclk_realign) begin
        @(posedge clk);
        #(pclk_phase);
        pclk_realign = 1'b0;
      end
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
    end
  end

  // ==========================================================================
  // Two copies
  // ==========================================================================

  logic         rst_n      [2];
  logic         presetn    [2];
  logic         psel       [2];
  logic         penable    [2];
  logic         pwrite     [2];
  logic [11:0]  paddr      [2];
  logic [31:0]  pwdata     [2];
  logic [3:0]   pstrb      [2];
  logic [2:0]   pprot      [2];
  wire  [31:0]  prdata     [2];
  wire          pready     [2];
  wire          pslverr    [2];
  wire          enable     [2];
  wire  [191:0] rate_table [2];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    /* verilator lint_off UNUSEDSIGNAL */
    logic        rst_early;
    logic        apb_core_rst_early;
    logic        core_apb_rst_early;
    logic        core_busy;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        rst;
    logic        prst_early;
    logic        prst;
    logic        apb_core_rst;
    logic        core_apb_rst;
    logic        reg_access;
    logic        reg_write;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic [3:0]  reg_strobe;
    logic        reg_privileged;
    logic [11:0] reg_rdata;
    logic        reg_error;

    // Reset synchronizers
    lic_reset_sync u_core_reset_sync (
      .clk       (clk),
      .rst_n_in  (rst_n[c]),
      .scan_mode (1'b0),
      .rst_early (rst_early),
      .rst       (rst)
    );

    lic_reset_sync u_apb_reset_sync (
      .clk       (pclk),
      .rst_n_in  (presetn[c]),
      .scan_mode (1'b0),
      .rst_early (prst_early),
      .rst       (prst)
    );

    lic_reset_sync u_core_reset_sync_apb (
      .clk       (pclk),
      .rst_n_in  (rst_n[c]),
      .scan_mode (1'b0),
      .rst_early (apb_core_rst_early),
      .rst       (apb_core_rst)
    );

    lic_reset_sync u_apb_reset_sync_core (
      .clk       (clk),
      .rst_n_in  (presetn[c]),
      .scan_mode (1'b0),
      .rst_early (core_apb_rst_early),
      .rst       (core_apb_rst)
    );

    // Bridge and registers, with the idle gate held open
    lic_apb_bridge u_bridge (
      .pclk               (pclk),
      .prst_early         (prst_early),
      .prst               (prst),
`ifdef BRIDGE_EARLY_RESETS
      .apb_core_rst_early (apb_core_rst_early),
      .rst_early          (rst_early),
      .core_apb_rst_early (core_apb_rst_early),
`endif
      .apb_core_rst       (apb_core_rst),
      .psel               (psel[c]),
      .penable            (penable[c]),
      .pwrite             (pwrite[c]),
      .paddr              (paddr[c]),
      .pwdata             (pwdata[c]),
      .pstrb              (pstrb[c]),
      .pprot              (pprot[c]),
      .prdata             (prdata[c]),
      .pready             (pready[c]),
      .pslverr            (pslverr[c]),
      .clk                (clk),
      .clk_on             (clk),
      .rst                (rst),
      .core_apb_rst       (core_apb_rst),
      .reg_access         (reg_access),
      .reg_write          (reg_write),
      .reg_addr           (reg_addr),
      .reg_wdata          (reg_wdata),
      .reg_strobe         (reg_strobe),
      .reg_privileged     (reg_privileged),
      .reg_rdata          (reg_rdata),
      .reg_error          (reg_error),
      .core_busy          (core_busy)
    );

    lic_regs u_regs (
      .clk            (clk),
      .rst            (rst),
      .reg_access     (reg_access),
      .reg_write      (reg_write),
      .reg_addr       (reg_addr),
      .reg_wdata      (reg_wdata),
      .reg_strobe     (reg_strobe),
      .reg_privileged (reg_privileged),
      .reg_rdata      (reg_rdata),
      .reg_error      (reg_error),
      .idle           (IDLE),
      .jobs           (JOBS),
      .enable         (enable[c]),
      .rate_table     (rate_table[c])
    );
  end

  // ==========================================================================
  // Registers of each side
  // ==========================================================================

  // Every register of the bridge on one clock, and the registered stage of
  // each reset synchronizer on that clock, which also samples an early stage
  // that has just risen. Fields run from the most significant bit down.
  localparam int SIDE_BITS = 72;
  typedef logic [SIDE_BITS-1:0] side_t;

  localparam int APB_SIDE  = 0;
  localparam int CORE_SIDE = 1;

`define APB_REGISTERS(c) { \
    g_copy[c].u_bridge.apb_state, \
    g_copy[c].u_bridge.request, \
    g_copy[c].u_bridge.refused, \
    g_copy[c].u_bridge.pready, \
    g_copy[c].u_bridge.pslverr, \
    g_copy[c].u_bridge.apb_rdata, \
    g_copy[c].u_bridge.apb_write, \
    g_copy[c].u_bridge.apb_addr, \
    g_copy[c].u_bridge.apb_wdata, \
    g_copy[c].u_bridge.apb_strobe, \
    g_copy[c].u_bridge.apb_privileged, \
    g_copy[c].u_bridge.u_acknowledge_sync.sync_stage1, \
    g_copy[c].u_bridge.u_acknowledge_sync.sync_stage2, \
    g_copy[c].u_core_reset_sync_apb.reset_stage3, \
    g_copy[c].u_apb_reset_sync.reset_stage3}

`define CORE_REGISTERS(c) { \
    g_copy[c].u_bridge.armed, \
    g_copy[c].u_bridge.reg_access, \
    g_copy[c].u_bridge.acknowledge, \
    g_copy[c].u_bridge.reg_write, \
    g_copy[c].u_bridge.reg_addr, \
    g_copy[c].u_bridge.reg_wdata, \
    g_copy[c].u_bridge.reg_strobe, \
    g_copy[c].u_bridge.reg_privileged, \
    g_copy[c].u_bridge.response_rdata, \
    g_copy[c].u_bridge.response_error, \
    g_copy[c].u_bridge.u_request_sync.sync_stage1, \
    g_copy[c].u_bridge.u_request_sync.sync_stage2, \
    g_copy[c].u_core_reset_sync.reset_stage3, \
    g_copy[c].u_apb_reset_sync_core.reset_stage3}

  string field_names [2][$] = '{
    '{"apb_state", "request", "refused", "pready", "pslverr", "apb_rdata", "apb_write", "apb_addr",
      "apb_wdata", "apb_strobe", "apb_privileged", "acknowledge_sync_stage1", "acknowledge_sync_stage2",
      "core_reset_stage3", "apb_reset_stage3"},
    '{"armed", "reg_access", "acknowledge", "reg_write", "reg_addr", "reg_wdata", "reg_strobe",
      "reg_privileged", "response_rdata", "response_error", "request_sync_stage1", "request_sync_stage2",
      "core_reset_stage3", "apb_reset_stage3"}
  };
  int field_widths [2][$] = '{
    '{2, 1, 1, 1, 1, 12, 1, 12, 32, 4, 1, 1, 1, 1, 1},
    '{1, 1, 1, 1, 12, 32, 4, 1, 12, 1, 1, 1, 1, 1}
  };

  function automatic int side_width(int side);
    int total = 0;
    foreach (field_widths[side][i]) total += field_widths[side][i];
    return total;
  endfunction

  function automatic side_t field_bits(int side, int field);
    side_t mask = '0;
    int    top  = side_width(side) - 1;
    for (int i = 0; i < field; i++) top -= field_widths[side][i];
    for (int bit_index = 0; bit_index < field_widths[side][field]; bit_index++) mask[top - bit_index] = 1'b1;
    return mask;
  endfunction

  function automatic side_t field_mask(int side, string name);
    foreach (field_names[side][i]) begin
      if (field_names[side][i] == name) return field_bits(side, i);
    end
    $fatal(1, "no register %s on side %0d", name, side);
    return '0;
  endfunction

  // Names the fields that hold set bits, with the count of a wide field
  function automatic string field_list(int side, side_t bits);
    string text = "";
    foreach (field_names[side][i]) begin
      int count = $countones(bits & field_bits(side, i));
      if (count > 0) begin
        if (text != "") text = {text, " "};
        text = {text, field_names[side][i]};
        if (field_widths[side][i] > 1) text = {text, $sformatf("(%0d/%0d)", count, field_widths[side][i])};
      end
    end
    return text;
  endfunction

  function automatic side_t side_value(int side, int c);
    side_t value = '0;
    if (side == APB_SIDE) begin
      if (c == 0) value = side_t'(`APB_REGISTERS(0));
      else        value = side_t'(`APB_REGISTERS(1));
    end else begin
      if (c == 0) value = side_t'(`CORE_REGISTERS(0));
      else        value = side_t'(`CORE_REGISTERS(1));
    end
    return value;
  endfunction

  // Copy 0 takes copy 1's value in every bit of the mask. The registers are
  // written, not forced, because a release in Verilator restores the driven
  // value at once. A written register keeps its value until its next
  // clocked update, as a register that resolved late would.
  function automatic void mix(int side, side_t mask);
    side_t mixed = (side_value(side, 0) & ~mask) | (side_value(side, 1) & mask);
    if (side == APB_SIDE) `APB_REGISTERS(0) = mixed[71:0];
    else                  `CORE_REGISTERS(0) = mixed[69:0];
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned next_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_below(int limit);
    return int'((next_random() >> 16) % longint'(limit));
  endfunction

  // ==========================================================================
  // APB master of each copy
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          privileged;
  } access_t;

  typedef struct {
    bit          done;
    bit          abandoned;
    logic [31:0] data;
    logic        error;
    longint      finish_time;
  } result_t;

  initial begin
    for (int c = 0; c < 2; c++) begin
      rst_n[c]   = 1'b0;
      presetn[c] = 1'b0;
      psel[c]    = 1'b0;
      penable[c] = 1'b0;
      pwrite[c]  = 1'b0;
      paddr[c]   = '0;
      pwdata[c]  = '0;
      pstrb[c]   = '0;
      pprot[c]   = '0;
    end
  end

  // The master leaves an access at the first edge at which it sees its own
  // reset pin low, as a master reset by the same presetn.
  task automatic apb_access(input int c, input access_t access, output result_t result);
    result = '{done: 1'b0, abandoned: 1'b0, data: '0, error: 1'b0, finish_time: 0};
    @(posedge pclk);
    psel[c]    <= 1'b1;
    penable[c] <= 1'b0;
    pwrite[c]  <= access.write;
    paddr[c]   <= access.addr;
    pwdata[c]  <= access.data;
    pstrb[c]   <= access.write ? access.strobe : 4'b0000;
    pprot[c]   <= {2'b00, access.privileged};

    @(posedge pclk);
    if (!presetn[c]) begin
      result.abandoned = 1'b1;
    end else begin
      penable[c] <= 1'b1;
      for (int cycle = 0; cycle < TIMEOUT; cycle++) begin
        @(posedge pclk);
        if (!presetn[c]) begin
          result.abandoned = 1'b1;
          break;
        end
        if (pready[c]) begin
          result.done  = 1'b1;
          result.data  = prdata[c];
          result.error = pslverr[c];
          break;
        end
      end
    end
    result.finish_time = $time;
    psel[c]    <= 1'b0;
    penable[c] <= 1'b0;
  endtask

  task automatic both_access(input access_t access, output result_t first, output result_t second);
    fork
      apb_access(0, access, first);
      apb_access(1, access, second);
    join
  endtask

  // ==========================================================================
  // Register rules
  // ==========================================================================

  typedef logic [192:0] regs_t;

  function automatic regs_t regs_now(int c);
    return {enable[c], rate_table[c]};
  endfunction

  function automatic bit is_rate(logic [11:0] addr);
    return addr[11:6] == 6'h01 && addr[1:0] == 2'd0;
  endfunction

  function automatic logic [RATE_BITS-1:0] rate_of(regs_t state, int index);
    return state[RATE_BITS * index +: RATE_BITS];
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] addr, regs_t state);
    if (addr == ADDR_CTRL)   return {31'd0, state[192]};
    if (addr == ADDR_STATUS) return {29'd0, JOBS, IDLE};
    if (addr == ADDR_CONFIG) return CONFIG_READ;
    if (is_rate(addr))       return {20'd0, rate_of(state, int'(addr[5:2]))};
    return '0;
  endfunction

  // A legal write as sent: RATE bits [7:0] under pstrb[0] and [11:8] under
  // pstrb[1], ENABLE under pstrb[0]
  function automatic regs_t apply_write(regs_t state, access_t access);
    regs_t result = state;
    if (is_rate(access.addr)) begin
      int base = RATE_BITS * int'(access.addr[5:2]);
      if (access.strobe[0]) result[base +: 8] = access.data[7:0];
      if (access.strobe[1]) result[base + 8 +: RATE_BITS - 8] = access.data[RATE_BITS-1:8];
    end else if (access.addr == ADDR_CTRL && access.strobe[0]) begin
      result[192] = access.data[0];
    end
    return result;
  endfunction

  function automatic string register_name(logic [11:0] addr);
    if (addr == ADDR_CTRL)   return "CTRL";
    if (addr == ADDR_STATUS) return "STATUS";
    if (addr == ADDR_CONFIG) return "CONFIG";
    if (is_rate(addr))       return $sformatf("RATE[%0d]", addr[5:2]);
    return $sformatf("0x%03h", addr);
  endfunction

  function automatic string access_name(access_t access);
    string text;
    if (!access.write) return $sformatf("read %s", register_name(access.addr));
    text = $sformatf("write %s 0x%08h pstrb %b", register_name(access.addr), access.data, access.strobe);
    if (!access.privileged) text = {text, " pprot[0] clear"};
    return text;
  endfunction

  // Lists each register that changed, and why the write cannot explain it
  function automatic string regs_change(regs_t old_state, regs_t new_state, access_t write, bit has_write);
    string text = "";
    if (old_state[192] != new_state[192]) begin
      text = $sformatf("ENABLE %0d -> %0d", old_state[192], new_state[192]);
      if (!has_write || write.addr != ADDR_CTRL) text = {text, " (not addressed)"};
    end
    for (int index = 0; index < CANDIDATES; index++) begin
      logic [RATE_BITS-1:0] old_value = rate_of(old_state, index);
      logic [RATE_BITS-1:0] new_value = rate_of(new_state, index);
      if (old_value != new_value) begin
        string cause = " (not addressed)";
        if (has_write && is_rate(write.addr) && int'(write.addr[5:2]) == index) begin
          logic [RATE_BITS-1:0] sent = rate_of(apply_write(old_state, write), index);
          logic [RATE_BITS-1:0] kept = {{(RATE_BITS-8){!write.strobe[1]}}, {8{!write.strobe[0]}}};
          if (new_value == sent)                        cause = "";
          else if (((old_value ^ new_value) & kept) != '0) cause = " (byte not written)";
          else                                          cause = " (not the data sent)";
        end
        if (text != "") text = {text, ", "};
        text = {text, $sformatf("RATE[%0d] 0x%03h -> 0x%03h%s", index, old_value, new_value, cause)};
      end
    end
    return text;
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Between clk edges every change of the registers must be the write as
  // sent or, under a core reset, the return to reset values.
  bit      monitor_on      = 1'b0;
  bit      watch_has_write = 1'b0;
  bit      watch_clear     = 1'b0;
  access_t watch_write;
  regs_t   regs_last       [2];
  bit      regs_applied    [2];
  string   regs_errors     [2];

  function automatic void watch_registers(int c);
    regs_t now = regs_now(c);
    if (now == regs_last[c]) return;
    if (watch_has_write && now == apply_write(regs_last[c], watch_write)) begin
      regs_applied[c] = 1'b1;
    end else if (!(watch_clear && now == '0) && regs_errors[c] == "") begin
      regs_errors[c] = regs_change(regs_last[c], now, watch_write, watch_has_write);
    end
    regs_last[c] = now;
  endfunction

  always @(negedge clk) begin
    if (monitor_on) begin
      watch_registers(0);
      watch_registers(1);
    end
  end

  // pready and pslverr stay low from the second pclk edge of an APB reset
  int    apb_reset_edges [2] = '{0, 0};
  string response_errors [2];

  always @(posedge pclk) begin
    for (int c = 0; c < 2; c++) begin
      if (monitor_on && apb_reset_edges[c] >= 2 && (pready[c] || pslverr[c]) && response_errors[c] == "") begin
        response_errors[c] = $sformatf("pready %0d pslverr %0d in the %0d-th pclk cycle of an APB reset",
                                       pready[c], pslverr[c], apb_reset_edges[c]);
      end
      apb_reset_edges[c] = presetn[c] ? 0 : apb_reset_edges[c] + 1;
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  typedef enum int {
    NO_RESET,
    CORE_RESET_APB_SIDE,
    APB_RESET_CORE_SIDE,
    CORE_RESET_CORE_SIDE,
    APB_RESET_APB_SIDE
  } direction_t;

  function automatic string direction_name(direction_t direction);
    case (direction)
      CORE_RESET_APB_SIDE:  return "core reset, APB side";
      APB_RESET_CORE_SIDE:  return "APB reset, core side";
      CORE_RESET_CORE_SIDE: return "core reset, core side";
      APB_RESET_APB_SIDE:   return "APB reset, APB side";
      default:              return "no reset";
    endcase
  endfunction

  function automatic bit core_reset_of(direction_t direction);
    return direction == CORE_RESET_APB_SIDE || direction == CORE_RESET_CORE_SIDE;
  endfunction

  function automatic int side_of(direction_t direction);
    return (direction == CORE_RESET_APB_SIDE || direction == APB_RESET_APB_SIDE) ? APB_SIDE : CORE_SIDE;
  endfunction

  typedef struct {
    string                name;
    logic [RATE_BITS-1:0] rates [CANDIDATES];
    bit                   enable;
    access_t              previous;
    access_t              target;
  } template_t;

  typedef struct {
    string name;
    side_t mask;
  } subset_t;

  // Named subsets. data_half takes alternate read-data bits, for a mix of
  // zero and response bits.
  localparam side_t ALTERNATE = {(SIDE_BITS / 2){2'b01}};

  function automatic subset_t named_subset(int side, int index);
    subset_t subset;
    if (side == APB_SIDE) begin
      case (index)
        0: subset = '{"stale_data", field_mask(side, "pslverr") | field_mask(side, "apb_rdata")};
        1: subset = '{"error_only", field_mask(side, "pslverr")};
        2: subset = '{"data_half", field_mask(side, "pslverr") | (field_mask(side, "apb_rdata") & ALTERNATE)};
        3: subset = '{"ready_only", field_mask(side, "pready")};
        4: subset = '{"state_request", field_mask(side, "apb_state") | field_mask(side, "request")
                                       | field_mask(side, "refused")};
        default: subset = '{"request_fields", field_mask(side, "request") | field_mask(side, "apb_write")
                                              | field_mask(side, "apb_addr") | field_mask(side, "apb_wdata")
                                              | field_mask(side, "apb_strobe")
                                              | field_mask(side, "apb_privileged")};
      endcase
    end else begin
      side_t access_fields = field_mask(side, "reg_access") | field_mask(side, "reg_write")
                             | field_mask(side, "reg_privileged");
      case (index)
        0: subset = '{"stale_address", access_fields | field_mask(side, "reg_wdata")
                                       | field_mask(side, "reg_strobe")};
        1: subset = '{"stale_strobe", access_fields | field_mask(side, "reg_addr") | field_mask(side, "reg_wdata")};
        2: subset = '{"stale_wdata", access_fields | field_mask(side, "reg_addr") | field_mask(side, "reg_strobe")};
        3: subset = '{"access_only", field_mask(side, "reg_access")};
        4: subset = '{"acknowledge_only", field_mask(side, "acknowledge")};
        default: subset = '{"response_only", field_mask(side, "response_rdata")
                                             | field_mask(side, "response_error")};
      endcase
    end
    return subset;
  endfunction

  localparam int NAMED_SUBSETS = 6;

  function automatic subset_t random_subset(int side, int number);
    subset_t subset;
    int      share = 1 + random_below(3);
    subset.mask = '0;
    for (int bit_index = 0; bit_index < side_width(side); bit_index++) begin
      subset.mask[bit_index] = random_below(4) < share;
    end
    subset.name = $sformatf("random_%0d", number);
    return subset;
  endfunction

  // Run statistics
  longint  sweep_start      = 0;
  int      random_subsets   = 8;
  int      cases_run        [5];
  int      cases_met        [5];
  int      cases_differed   [5];
  int      bits_differed    [5];
  int      cases_failed     [5];
  int      field_differed   [5][string];
  int      failures         = 0;

  function automatic void count_differences(direction_t direction, int side, side_t bits);
    foreach (field_names[side][i]) begin
      if ((bits & field_bits(side, i)) != '0) field_differed[direction][field_names[side][i]] += 1;
    end
  endfunction

  function automatic access_t read_of(logic [11:0] addr);
    return '{write: 1'b0, addr: addr, data: '0, strobe: 4'b0000, privileged: 1'b0};
  endfunction

  function automatic access_t write_of(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, bit privileged);
    return '{write: 1'b1, addr: addr, data: data, strobe: strobe, privileged: privileged};
  endfunction

  function automatic logic [11:0] rate_addr(int index);
    return ADDR_RATE + 12'(4 * index);
  endfunction

  localparam int TEMPLATES = 9;

  // The target of a write changes every byte it writes, so that its effect
  // is always seen.
  function automatic template_t make_template(int index);
    template_t t;
    int        first  = random_below(CANDIDATES);
    int        second = (first + 1 + random_below(CANDIDATES - 1)) % CANDIDATES;
    regs_t     state;
    for (int i = 0; i < CANDIDATES; i++) t.rates[i] = RATE_BITS'(1 + random_below(4095));
    t.enable = 1'b0;
    case (index)
      0: begin
        t.name     = "read RATE[1] after a CONFIG read";
        t.previous = read_of(ADDR_CONFIG);
        t.target   = read_of(rate_addr(1));
      end
      1: begin
        t.name     = "read STATUS after a RATE[3] read of 0xfbe";
        t.rates[3] = 12'hFBE;
        t.previous = read_of(rate_addr(3));
        t.target   = read_of(ADDR_STATUS);
      end
      2: begin
        t.name     = $sformatf("read RATE[%0d] after a RATE[%0d] read", second, first);
        t.previous = read_of(rate_addr(first));
        t.target   = read_of(rate_addr(second));
      end
      3: begin
        t.name     = "read CTRL after a STATUS read, ENABLE set";
        t.enable   = 1'b1;
        t.previous = read_of(ADDR_STATUS);
        t.target   = read_of(ADDR_CTRL);
      end
      4: begin
        t.name     = "write RATE[1] low byte after a RATE[5] write";
        t.previous = write_of(rate_addr(5), 32'(next_random()), 4'b0011, 1'b1);
        t.target   = write_of(rate_addr(1), 32'(next_random()), 4'b0001, 1'b1);
      end
      5: begin
        t.name     = $sformatf("write RATE[%0d] high byte after a RATE[%0d] low-byte write", second, first);
        t.previous = write_of(rate_addr(first), 32'(next_random()), 4'b0001, 1'b1);
        t.target   = write_of(rate_addr(second), 32'(next_random()), 4'b0010, 1'b1);
      end
      6: begin
        t.name     = $sformatf("write RATE[%0d] after a RATE[%0d] read", second, first);
        t.previous = read_of(rate_addr(first));
        t.target   = write_of(rate_addr(second), 32'(next_random()), 4'b1111, 1'b1);
      end
      7: begin
        t.name     = $sformatf("write CTRL after a RATE[%0d] write", first);
        t.previous = write_of(rate_addr(first), 32'(next_random()), 4'b0011, 1'b1);
        t.target   = write_of(ADDR_CTRL, 32'h0000_0001, 4'b0001, 1'b1);
      end
      default: begin
        t.name     = $sformatf("write RATE[%0d] after a refused write of RATE[%0d]", second, first);
        t.previous = write_of(rate_addr(first), 32'(next_random()), 4'b0011, 1'b0);
        t.target   = write_of(rate_addr(second), 32'(next_random()), 4'b0011, 1'b1);
      end
    endcase

    // Written bytes differ from the state before the target
    state = initial_state(t);
    if (t.target.write && is_rate(t.target.addr)) begin
      logic [RATE_BITS-1:0] old_value = rate_of(state, int'(t.target.addr[5:2]));
      if (t.target.data[7:0] == old_value[7:0]) t.target.data[7:0] = ~old_value[7:0];
      if (t.target.data[RATE_BITS-1:8] == old_value[RATE_BITS-1:8]) begin
        t.target.data[RATE_BITS-1:8] = ~old_value[RATE_BITS-1:8];
      end
    end
    return t;
  endfunction

  function automatic regs_t initial_state(template_t t);
    regs_t state = '0;
    for (int i = 0; i < CANDIDATES; i++) state[RATE_BITS * i +: RATE_BITS] = t.rates[i];
    state[192] = t.enable;
    if (t.previous.write && t.previous.privileged) state = apply_write(state, t.previous);
    return state;
  endfunction

  // One case's failures, first in detail and then counted by direction,
  // template and subset
  `include "reset_race.svh"

  task automatic pins(int c, bit core, logic value);
    if (core) rst_n[c] = value;
    else      presetn[c] = value;
  endtask

  // Both copies from reset, programmed alike, with the previous access done
  task automatic prepare(template_t t, longint phase);
    result_t first;
    result_t second;
    for (int c = 0; c < 2; c++) begin
      rst_n[c]   = 1'b0;
      presetn[c] = 1'b0;
    end
    pclk_phase   = phase;
    pclk_realign = 1'b1;
    wait (!pclk_realign);
    realign_time = $time;
    #(APB_RESET);
    for (int c = 0; c < 2; c++) begin
      rst_n[c]   = 1'b1;
      presetn[c] = 1'b1;
    end
    repeat (6) @(posedge pclk);

    for (int i = 0; i < CANDIDATES; i++) begin
      both_access(write_of(rate_addr(i), 32'(t.rates[i]), 4'b0011, 1'b1), first, second);
      if (!first.done || first.error || !second.done || second.error) fail($sformatf("RATE[%0d] setup write", i));
    end
    if (t.enable) begin
      both_access(write_of(ADDR_CTRL, 32'h1, 4'b0001, 1'b1), first, second);
      if (!first.done || first.error || !second.done || second.error) fail("CTRL setup write");
    end
    both_access(t.previous, first, second);
    if (!first.done || !second.done) fail("previous access did not end");
    for (int c = 0; c < 2; c++) begin
      if (regs_now(c) != initial_state(t)) fail($sformatf("copy %0d registers wrong before the target access", c));
    end
  endtask

  task automatic drive_reset(direction_t direction, longint edge_time, side_t mask, output side_t differed,
                             output side_t mixed_differed);
    bit     core   = core_reset_of(direction);
    int     side   = side_of(direction);
    longint length = core ? CORE_RESET : APB_RESET;

    // Pins around edge k, then the mix
    #(edge_time - SKEW - $time);
    pins(0, core, 1'b0);
    #(2 * SKEW);
    pins(1, core, 1'b0);
    #(SKEW);
    differed       = side_value(side, 0) ^ side_value(side, 1);
    mixed_differed = differed & mask;
    mix(side, mask);
    #(length - SKEW);
    pins(0, core, 1'b1);
    pins(1, core, 1'b1);
  endtask

  // Checks of one copy against the rules, from the target access on
  task automatic check_copy(int c, direction_t direction, template_t t, regs_t start_state, result_t result,
                            result_t follow_first, result_t follow_second);
    string   who    = "mixed copy";
    access_t target = t.target;
    bit      core   = core_reset_of(direction);
    logic [31:0] expected = register_value(target.addr, start_state);

    if (c == 1) who = "late copy";

    if (!result.done && !result.abandoned) begin
      fail($sformatf("%s: %s got no pready in %0d pclk cycles", who, access_name(target), TIMEOUT));
    end
    if (result.abandoned && (direction == NO_RESET || core)) begin
      fail($sformatf("%s: %s abandoned without an APB reset", who, access_name(target)));
    end
    if (result.done && !result.error) begin
      if (!target.write && result.data != expected) begin
        fail($sformatf("%s: %s returned 0x%08h without pslverr, register held 0x%08h", who,
                       access_name(target), result.data, expected));
      end
      if (target.write && !regs_applied[c]) begin
        fail($sformatf("%s: %s ended without pslverr and never took effect", who, access_name(target)));
      end
    end
    if (result.done && result.error && target.write && !core && regs_applied[c]) begin
      fail($sformatf("%s: %s ended with pslverr and took effect", who, access_name(target)));
    end
    if (result.done && result.error && direction == NO_RESET) begin
      fail($sformatf("%s: %s ended with pslverr without a reset", who, access_name(target)));
    end
    if (regs_errors[c] != "") begin
      fail($sformatf("%s: %s, registers changed: %s", who, access_name(target), regs_errors[c]));
    end
    if (response_errors[c] != "") fail($sformatf("%s: %s", who, response_errors[c]));

    // Reads after the reset, in its first cycle and once settled
    if (!follow_first.done) begin
      fail($sformatf("%s: read of %s in the first cycle after the reset got no pready", who,
                     register_name(target.addr)));
    end else if (follow_first.error && !core) begin
      fail($sformatf("%s: read of %s in the first cycle after the APB reset ended with pslverr", who,
                     register_name(target.addr)));
    end else if (!follow_first.error && follow_first.data != register_value(target.addr, regs_last[c])) begin
      fail($sformatf("%s: read of %s in the first cycle after the reset returned 0x%08h, register holds 0x%08h",
                     who, register_name(target.addr), follow_first.data,
                     register_value(target.addr, regs_last[c])));
    end
    if (!follow_second.done || follow_second.error
        || follow_second.data != register_value(target.addr, regs_last[c])) begin
      fail($sformatf("%s: settled read of %s: pready %0d pslverr %0d data 0x%08h, register holds 0x%08h", who,
                     register_name(target.addr), follow_second.done, follow_second.error, follow_second.data,
                     register_value(target.addr, regs_last[c])));
    end
  endtask

  // Edge k counts pclk edges from the reference edge, whose next edge
  // starts the setup phase, or clk edges after it
  function automatic longint edge_time_of(bit pclk_edges, int offset, longint reference_time,
                                          longint first_clk_edge);
    if (pclk_edges) return reference_time + longint'(offset) * PCLK_PERIOD;
    return first_clk_edge + longint'(offset - 1) * CLK_PERIOD;
  endfunction

  // One case: returns the finish time of copy 1's target access and the
  // time of the reference edge, for the reference run that sizes a sweep.
  task automatic run_case(direction_t direction, template_t t, longint phase, bit pclk_edges, int offset,
                          subset_t subset, bit check_late, output longint reference_time,
                          output longint finish_time, output longint first_clk_edge);
    result_t result        [2];
    result_t follow_first  [2];
    result_t follow_second [2];
    side_t   differed;
    side_t   mixed_differed;
    regs_t   start_state;
    longint  edge_time;
    int      side = side_of(direction);

    case_failures = 0;
    case_mixed    = "";
    prepare(t, phase);
    start_state = initial_state(t);

    // Target access
    for (int c = 0; c < 2; c++) begin
      regs_last[c]       = regs_now(c);
      regs_applied[c]    = 1'b0;
      regs_errors[c]     = "";
      response_errors[c] = "";
    end
    watch_write     = t.target;
    watch_has_write = t.target.write;
    watch_clear     = core_reset_of(direction);
    monitor_on      = 1'b1;

    @(posedge pclk);
    reference_time = $time;
    first_clk_edge = last_clk_edge + CLK_PERIOD;
    if (direction == NO_RESET) begin
      sweep_start = reference_time - realign_time;
    end else if (reference_time - realign_time != sweep_start) begin
      fail("the target access started later than in the reference run");
    end
    edge_time      = edge_time_of(pclk_edges, offset, reference_time, first_clk_edge);
    differed       = '0;
    mixed_differed = '0;
    fork
      apb_access(0, t.target, result[0]);
      apb_access(1, t.target, result[1]);
      if (direction != NO_RESET) drive_reset(direction, edge_time, subset.mask, differed, mixed_differed);
    join
    finish_time = result[1].finish_time;
    if (mixed_differed != '0) case_mixed = field_list(side, mixed_differed);

    // Follow-up reads
    fork
      apb_access(0, read_of(t.target.addr), follow_first[0]);
      apb_access(1, read_of(t.target.addr), follow_first[1]);
    join
    repeat (8) @(posedge pclk);
    fork
      apb_access(0, read_of(t.target.addr), follow_second[0]);
      apb_access(1, read_of(t.target.addr), follow_second[1]);
    join
    repeat (2) @(posedge clk);
    monitor_on = 1'b0;

    check_copy(0, direction, t, start_state, result[0], follow_first[0], follow_second[0]);
    if (check_late) check_copy(1, direction, t, start_state, result[1], follow_first[1], follow_second[1]);

    // Counts
    cases_run[direction]++;
    if (direction != NO_RESET && edge_time <= result[1].finish_time) cases_met[direction]++;
    if (mixed_differed != '0) cases_differed[direction]++;
    bits_differed[direction] += $countones(mixed_differed);
    if (direction != NO_RESET) count_differences(direction, side, differed);
    if (case_failures > 0) begin
      failures++;
      cases_failed[direction]++;
    end
  endtask

  // ==========================================================================
  // Sweeps
  // ==========================================================================

  // Each sweep takes one template and direction at one phase. The reference
  // run without a reset gives the length of the access, and the reset then
  // falls at every edge of that side from the access's setup phase to one
  // edge after its end.
  task automatic sweep(int template_index, direction_t direction);
    template_t t     = make_template(template_index);
    longint    phase = 10 + longint'(random_below(781));  // pclk edges 10 ps or more from clk edges
    bit        pclk_edges = side_of(direction) == APB_SIDE;
    longint    reference_time;
    longint    finish_time;
    longint    first_clk_edge;
    longint    ignore_reference;
    longint    ignore_finish;
    longint    ignore_clk;
    int        last_offset;
    subset_t   none = '{"none", '0};

    case_text = $sformatf("%s, %s, reference run", direction_name(direction), t.name);
    case_key  = $sformatf("%-22s | %-56s | reference", direction_name(direction), t.name);
    run_case(NO_RESET, t, phase, pclk_edges, 0, none, 1'b1, reference_time, finish_time, first_clk_edge);
    last_offset = pclk_edges ? int'((finish_time - reference_time) / PCLK_PERIOD) + 1
                             : int'((finish_time - first_clk_edge) / CLK_PERIOD) + 3;

    for (int offset = 1; offset <= last_offset; offset++) begin
      longint edge_time = edge_time_of(pclk_edges, offset, reference_time, first_clk_edge);
      longint from_setup_end = edge_time - reference_time - 2 * PCLK_PERIOD;
      string  edge_text;
      if (pclk_edges) edge_text = $sformatf("pclk edge n%s", signed_text(offset - 2));
      else            edge_text = $sformatf("clk edge %0d (n%s ps)", offset, signed_text(from_setup_end));
      for (int number = 0; number < 1 + NAMED_SUBSETS + random_subsets; number++) begin
        subset_t subset;
        if (number == 0)                  subset = none;
        else if (number <= NAMED_SUBSETS) subset = named_subset(side_of(direction), number - 1);
        else                              subset = random_subset(side_of(direction), number - NAMED_SUBSETS);
        case_text = $sformatf("%s, %s, %s, phase %0d ps, subset %s (mask %h)", direction_name(direction),
                              t.name, edge_text, phase, subset.name, subset.mask);
        case_key  = $sformatf("%-22s | %-56s | %s", direction_name(direction), t.name,
                              number > NAMED_SUBSETS ? string'("random") : subset.name);
        run_case(direction, t, phase, pclk_edges, offset, subset, number == 0, ignore_reference, ignore_finish,
                 ignore_clk);
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int     seed = 1;
    int     total;
    int     template_first = 0;
    int     template_last  = TEMPLATES - 1;
    string  line;

    if ($value$plusargs("seed=%d", seed)) random_state ^= longint'(seed) * 64'h1000_0000_01B3;
    void'($value$plusargs("random_subsets=%d", random_subsets));
    if ($value$plusargs("template=%d", template_first)) template_last = template_first;
    for (int i = 0; i < 5; i++) begin
      cases_run[i]      = 0;
      cases_met[i]      = 0;
      cases_differed[i] = 0;
      bits_differed[i]  = 0;
      cases_failed[i]   = 0;
    end

    for (int template_index = template_first; template_index <= template_last; template_index++) begin
      sweep(template_index, CORE_RESET_APB_SIDE);
      sweep(template_index, APB_RESET_CORE_SIDE);
      sweep(template_index, CORE_RESET_CORE_SIDE);
      sweep(template_index, APB_RESET_APB_SIDE);
    end

    // Summary
    $display("");
    $display("%-22s %8s %10s %9s %6s %7s", "direction", "cases", "in access", "differed", "bits", "failed");
    total = 0;
    for (int d = 0; d < 5; d++) begin
      line = $sformatf("%-22s", direction_name(direction_t'(d)));
      $display("%s %8d %10d %9d %6d %7d", line, cases_run[d], cases_met[d], cases_differed[d], bits_differed[d],
               cases_failed[d]);
      total += cases_run[d];
    end
    $display("");
    $display("cases in which each register differed between the copies at the mixing edge:");
    for (int d = 1; d < 5; d++) begin
      line = "";
      foreach (field_differed[d][name]) line = {line, $sformatf(" %s %0d", name, field_differed[d][name])};
      if (line == "") line = " none";
      $display("  %-22s%s", direction_name(direction_t'(d)), line);
    end
    $display("");
    if (failures > 0) begin
      $display("failed cases by direction, template and subset, with the first failure:");
      foreach (failure_count[key]) $display("  %s | %0d | %s", key, failure_count[key], failure_example[key]);
    end

    if (failures == 0 && total > 0) begin
      $display("BRIDGE PASS %0d cases, seed %0d", total, seed);
      $finish;
    end else begin
      $display("BRIDGE FAIL %0d of %0d cases failed, seed %0d", failures, total, seed);
      $fatal(1);
    end
  end

endmodule
