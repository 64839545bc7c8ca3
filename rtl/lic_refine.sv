// ----------------------------------------------------------------------------
// lic_refine.sv   LIC sub-pel refinement unit, top level
// ----------------------------------------------------------------------------

module lic_refine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Reference fill
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [127:0] ref_data,

  // Current-block fill
  input  logic         cur_valid,
  output logic         cur_ready,
  input  logic [127:0] cur_data,

  // Job descriptor
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [63:0]  job_data,

  // Result
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // Configuration
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  input  logic [2:0]   pprot,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  import lic_pkg::*;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_early;
  logic rst;
  logic prst_early;
  logic prst;
  /* verilator lint_off UNUSEDSIGNAL */
  logic apb_core_rst_early;
  /* verilator lint_on UNUSEDSIGNAL */
  logic apb_core_rst;
  logic core_apb_rst_early;
  logic core_apb_rst;

  lic_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_early (rst_early),
    .rst       (rst)
  );

  lic_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_early (prst_early),
    .rst       (prst)
  );

  // Each side of the APB bridge also sees the other domain's reset
  lic_reset_sync u_core_reset_sync_apb (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_early (apb_core_rst_early),
    .rst       (apb_core_rst)
  );

  lic_reset_sync u_apb_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_early (core_apb_rst_early),
    .rst       (core_apb_rst)
  );

  // ==========================================================================
  // Idle gate
  // ==========================================================================

  // One gate at the root of the tree stops every core register and memory
  // clock but the always-on set while nothing is in flight: the reset
  // synchronizers, the crossing's request synchronizer, the port handshake
  // registers, the descriptor input stage and this control.
  localparam int IDLE_HOLD_CYCLES = 15;

  logic       gated_clk;
  logic       gate_open;
  logic       idle_enable;
  logic [3:0] idle_hold;
  logic       busy;

  logic       job_stage_valid;
  logic       apb_busy;
  logic       delay_holding;

  lic_clock_gate u_idle_gate (
    .clk         (clk),
    .enable      (idle_enable),
    .test_enable (scan_en | scan_mode),
    .gclk        (gated_clk)
  );

  // The gate's latch passes an edge when the enable was set before it
  assign gate_open = idle_enable | scan_en | scan_mode;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic         reg_access;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [3:0]   reg_strobe;
  logic         reg_privileged;
  logic [11:0]  reg_rdata;
  logic         reg_error;
  logic         enable;
  logic         idle;
  logic [1:0]   jobs;
  logic [191:0] rate_table;

  lic_apb_bridge u_apb_bridge (
    .pclk               (pclk),
    .prst_early         (prst_early),
    .prst               (prst),
    .apb_core_rst       (apb_core_rst),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .pstrb              (pstrb),
    .pprot              (pprot),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .clk                (gated_clk),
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
    .core_busy          (apb_busy)
  );

  lic_regs u_regs (
    .clk            (gated_clk),
    .rst            (rst),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_strobe     (reg_strobe),
    .reg_privileged (reg_privileged),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .idle           (idle),
    .jobs           (jobs),
    .enable         (enable),
    .rate_table     (rate_table)
  );

  // ==========================================================================
  // Job queue and fills
  // ==========================================================================

  slot_info_t [1:0] slot_info;
  logic             job_take;
  logic             job_take_slot;
  logic             head_release;
  logic             head_slot;

  logic             ref_target_valid;
  logic             ref_target_slot;
  logic [1:0]       ref_target_wcode;
  logic [1:0]       ref_target_hcode;
  logic             ref_fill_end;
  logic             ref_fill_error;
  logic             cur_target_valid;
  logic             cur_target_slot;
  logic [1:0]       cur_target_wcode;
  logic [1:0]       cur_target_hcode;
  logic             cur_fill_end;
  logic             cur_fill_error;

  logic [1:0]       slot_licoff;

  lic_job_queue u_job_queue (
    .clk              (gated_clk),
    .clk_on           (clk),
    .gate_open        (gate_open),
    .rst_early        (rst_early),
    .rst              (rst),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_data         (job_data),
    .stage_valid      (job_stage_valid),
    .enable           (enable),
    .idle             (idle),
    .jobs             (jobs),
    .slot_info        (slot_info),
    .slot_licoff      (slot_licoff),
    .job_take         (job_take),
    .job_take_slot    (job_take_slot),
    .head_release     (head_release),
    .head_slot        (head_slot),
    .ref_target_valid (ref_target_valid),
    .ref_target_slot  (ref_target_slot),
    .ref_target_wcode (ref_target_wcode),
    .ref_target_hcode (ref_target_hcode),
    .ref_fill_end     (ref_fill_end),
    .ref_fill_error   (ref_fill_error),
    .cur_target_valid (cur_target_valid),
    .cur_target_slot  (cur_target_slot),
    .cur_target_wcode (cur_target_wcode),
    .cur_target_hcode (cur_target_hcode),
    .cur_fill_end     (cur_fill_end),
    .cur_fill_error   (cur_fill_error)
  );

  logic [3:0]       ref_rd_en;
  logic [3:0][7:0]  ref_rd_addr;
  logic [3:0]       ref_sram_ce;
  logic [3:0]       ref_sram_we;
  logic [3:0][7:0]  ref_sram_addr;
  logic [127:0]     ref_sram_wdata;

  lic_ref_fill u_ref_fill (
    .clk              (gated_clk),
    .clk_on           (clk),
    .rst_early        (rst_early),
    .rst              (rst),
    .scan_en          (scan_en),
    .ref_valid        (ref_valid),
    .ref_ready        (ref_ready),
    .ref_data         (ref_data),
    .ref_target_valid (ref_target_valid),
    .ref_target_slot  (ref_target_slot),
    .ref_target_wcode (ref_target_wcode),
    .ref_target_hcode (ref_target_hcode),
    .ref_fill_end     (ref_fill_end),
    .ref_fill_error   (ref_fill_error),
    .ref_rd_en        (ref_rd_en),
    .ref_rd_addr      (ref_rd_addr),
    .ref_sram_ce      (ref_sram_ce),
    .ref_sram_we      (ref_sram_we),
    .ref_sram_addr    (ref_sram_addr),
    .ref_sram_wdata   (ref_sram_wdata)
  );

  logic [1:0]       satd_cur_rd_en;
  logic [7:0]       satd_cur_rd_addr;
  logic [1:0]       ta_cur_rd_en;
  logic [7:0]       ta_cur_rd_addr;
  logic [1:0]       tl_cur_rd_en;
  logic [7:0]       tl_cur_rd_addr;
  logic [1:0]       cur_sram_ce;
  logic [1:0]       cur_sram_we;
  logic [1:0][7:0]  cur_sram_addr;
  logic [127:0]     cur_sram_wdata;

  lic_cur_fill u_cur_fill (
    .clk              (gated_clk),
    .clk_on           (clk),
    .rst_early        (rst_early),
    .rst              (rst),
    .scan_en          (scan_en),
    .cur_valid        (cur_valid),
    .cur_ready        (cur_ready),
    .cur_data         (cur_data),
    .cur_target_valid (cur_target_valid),
    .cur_target_slot  (cur_target_slot),
    .cur_target_wcode (cur_target_wcode),
    .cur_target_hcode (cur_target_hcode),
    .cur_fill_end     (cur_fill_end),
    .cur_fill_error   (cur_fill_error),
    .satd_cur_rd_en   (satd_cur_rd_en),
    .satd_cur_rd_addr (satd_cur_rd_addr),
    .ta_cur_rd_en     (ta_cur_rd_en),
    .ta_cur_rd_addr   (ta_cur_rd_addr),
    .tl_cur_rd_en     (tl_cur_rd_en),
    .tl_cur_rd_addr   (tl_cur_rd_addr),
    .cur_sram_ce      (cur_sram_ce),
    .cur_sram_we      (cur_sram_we),
    .cur_sram_addr    (cur_sram_addr),
    .cur_sram_wdata   (cur_sram_wdata)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [3:0][127:0] ref_rd_data;
  logic [1:0][127:0] cur_rd_data;

  // The derivative with 128-word reference banks is built with LIC_REF_R128
  // defined. The bank instances keep their names in both configurations.
`ifdef LIC_REF_R128
  `define LIC_REF_BANK lic_sram_128x128
`else
  `define LIC_REF_BANK lic_sram_256x128
`endif

  // Reference window half 0, even and odd rows
  `LIC_REF_BANK u_ref_sram_w0_b0 (
    .clk         (gated_clk),
    .test_enable (scan_en),
    .ce          (ref_sram_ce[0]),
    .we          (ref_sram_we[0]),
    .addr        (ref_sram_addr[0]),
    .wdata       (ref_sram_wdata),
    .rdata       (ref_rd_data[0])
  );

  `LIC_REF_BANK u_ref_sram_w0_b1 (
    .clk         (gated_clk),
    .test_enable (scan_en),
    .ce          (ref_sram_ce[1]),
    .we          (ref_sram_we[1]),
    .addr        (ref_sram_addr[1]),
    .wdata       (ref_sram_wdata),
    .rdata       (ref_rd_data[1])
  );

  // Reference window half 1, even and odd rows
  `LIC_REF_BANK u_ref_sram_w1_b0 (
    .clk         (gated_clk),
    .test_enable (scan_en),
    .ce          (ref_sram_ce[2]),
    .we          (ref_sram_we[2]),
    .addr        (ref_sram_addr[2]),
    .wdata       (ref_sram_wdata),
    .rdata       (ref_rd_data[2])
  );

  `LIC_REF_BANK u_ref_sram_w1_b1 (
    .clk         (gated_clk),
    .test_enable (scan_en),
    .ce          (ref_sram_ce[3]),
    .we          (ref_sram_we[3]),
    .addr        (ref_sram_addr[3]),
    .wdata       (ref_sram_wdata),
    .rdata       (ref_rd_data[3])
  );

  // Current block and templates, halves 0 and 1
  lic_sram_256x128 u_cur_sram_0 (
    .clk         (gated_clk),
    .test_enable (scan_en),
    .ce          (cur_sram_ce[0]),
    .we          (cur_sram_we[0]),
    .addr        (cur_sram_addr[0]),
    .wdata       (cur_sram_wdata),
    .rdata       (cur_rd_data[0])
  );

  lic_sram_256x128 u_cur_sram_1 (
    .clk         (gated_clk),
    .test_enable (scan_en),
    .ce          (cur_sram_ce[1]),
    .we          (cur_sram_we[1]),
    .addr        (cur_sram_addr[1]),
    .wdata       (cur_sram_wdata),
    .rdata       (cur_rd_data[1])
  );

  // ==========================================================================
  // Sequencing and reference reads
  // ==========================================================================

  logic              tl_start;
  cand_ctx_t         tl_ctx;
  logic              tl_done;
  cand_ctx_t         left_ctx;
  logic              mp_launch;
  cand_ctx_t         mp_launch_ctx;
  logic              mp_accept;
  logic              mp_start;
  cand_ctx_t         mp_ctx;
  logic              win_valid;
  logic signed [2:0] win_qx;
  logic signed [2:0] win_qy;

  lic_sequencer u_sequencer (
    .clk           (gated_clk),
    .rst_early     (rst_early),
    .rst           (rst),
    .slot_info     (slot_info),
    .job_take      (job_take),
    .job_take_slot (job_take_slot),
    .tl_start      (tl_start),
    .tl_ctx        (tl_ctx),
    .tl_done       (tl_done),
    .left_ctx      (left_ctx),
    .mp_launch     (mp_launch),
    .mp_launch_ctx (mp_launch_ctx),
    .mp_accept     (mp_accept),
    .mp_start      (mp_start),
    .mp_ctx        (mp_ctx),
    .win_valid     (win_valid),
    .win_qx        (win_qx),
    .win_qy        (win_qy)
  );

  logic [1:0]        tl_rd_req;
  logic              tl_rd_half;
  logic [1:0][7:0]   tl_rd_addr;
  logic [1:0]        tl_rd_grant;
  logic              rd_valid;
  logic [119:0]      rd_word;
  logic [5:0]        rd_row;
  logic [1:0]        rd_index;
  logic              rd_last;
  cand_ctx_t         rd_ctx;

  lic_ref_read u_ref_read (
    .clk           (gated_clk),
    .rst_early     (rst_early),
    .rst           (rst),
    .mp_launch     (mp_launch),
    .mp_launch_ctx (mp_launch_ctx),
    .mp_accept     (mp_accept),
    .tl_rd_req     (tl_rd_req),
    .tl_rd_half    (tl_rd_half),
    .tl_rd_addr    (tl_rd_addr),
    .tl_rd_grant   (tl_rd_grant),
    .ref_rd_en     (ref_rd_en),
    .ref_rd_addr   (ref_rd_addr),
    .ref_rd_data   (ref_rd_data),
    .rd_valid      (rd_valid),
    .rd_word       (rd_word),
    .rd_row        (rd_row),
    .rd_index      (rd_index),
    .rd_last       (rd_last),
    .rd_ctx        (rd_ctx)
  );

  // ==========================================================================
  // Interpolation
  // ==========================================================================

  logic                                    h_valid;
  logic [GROUP_INTERMEDIATE_BITS-1:0]      h_sample;
  logic [5:0]                              h_row;
  logic [GROUP_INDEX_BITS-1:0]             h_group;
  logic                                    h_last;
  cand_ctx_t                               h_ctx;
  logic                                    lb_read;
  logic [GROUP_INDEX_BITS-1:0]             lb_group;
  logic [6:0][GROUP_INTERMEDIATE_BITS-1:0] lb_rows;
  logic                                    vf_valid;
  logic [GROUP_SAMPLE_BITS-1:0]            vf_sample;
  logic [5:0]                              vf_row;
  logic [GROUP_INDEX_BITS-1:0]             vf_group;
  logic                                    vf_last;
  cand_ctx_t                               vf_ctx;

  lic_interp_h u_interp_h (
    .clk       (gated_clk),
    .rst_early (rst_early),
    .rst       (rst),
    .scan_en   (scan_en),
    .rd_valid  (rd_valid),
    .rd_word   (rd_word),
    .rd_row    (rd_row),
    .rd_index  (rd_index),
    .rd_last   (rd_last),
    .rd_ctx    (rd_ctx),
    .h_valid   (h_valid),
    .h_sample  (h_sample),
    .h_row     (h_row),
    .h_group   (h_group),
    .h_last    (h_last),
    .h_ctx     (h_ctx),
    .lb_read   (lb_read),
    .lb_group  (lb_group)
  );

  lic_line_buffer u_line_buffer (
    .clk      (gated_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .h_valid  (h_valid),
    .h_group  (h_group),
    .h_sample (h_sample),
    .lb_read  (lb_read),
    .lb_group (lb_group),
    .lb_rows  (lb_rows)
  );

  lic_interp_v u_interp_v (
    .clk       (gated_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .h_valid   (h_valid),
    .h_sample  (h_sample),
    .h_row     (h_row),
    .h_group   (h_group),
    .h_last    (h_last),
    .h_ctx     (h_ctx),
    .lb_rows   (lb_rows),
    .vf_valid  (vf_valid),
    .vf_sample (vf_sample),
    .vf_row    (vf_row),
    .vf_group  (vf_group),
    .vf_last   (vf_last),
    .vf_ctx    (vf_ctx)
  );

  // ==========================================================================
  // Templates and derivation
  // ==========================================================================

  logic [14:0]        left_sx;
  logic [14:0]        left_sy;
  logic [24:0]        left_sxx;
  logic [24:0]        left_sxy;
  logic               sum_valid;
  logic [15:0]        sum_x;
  logic [15:0]        sum_y;
  logic [25:0]        sum_xx;
  logic [25:0]        sum_xy;
  logic [6:0]         sum_nt;
  cand_ctx_t          sum_ctx;
  logic               param_valid;
  logic [6:0]         param_scale;
  logic signed [9:0]  param_offset;
  cand_ctx_t          param_ctx;

  lic_template_left u_template_left (
    .clk            (gated_clk),
    .rst_early      (rst_early),
    .rst            (rst),
    .scan_en        (scan_en),
    .tl_start       (tl_start),
    .tl_ctx         (tl_ctx),
    .tl_rd_req      (tl_rd_req),
    .tl_rd_half     (tl_rd_half),
    .tl_rd_addr     (tl_rd_addr),
    .tl_rd_grant    (tl_rd_grant),
    .ref_rd_data    (ref_rd_data),
    .tl_cur_rd_en   (tl_cur_rd_en),
    .tl_cur_rd_addr (tl_cur_rd_addr),
    .cur_rd_data    (cur_rd_data),
    .tl_done        (tl_done),
    .left_ctx       (left_ctx),
    .left_sx        (left_sx),
    .left_sy        (left_sy),
    .left_sxx       (left_sxx),
    .left_sxy       (left_sxy)
  );

  lic_template_acc u_template_acc (
    .clk            (gated_clk),
    .rst_early      (rst_early),
    .rst            (rst),
    .scan_en        (scan_en),
    .mp_start       (mp_start),
    .mp_ctx         (mp_ctx),
    .left_sx        (left_sx),
    .left_sy        (left_sy),
    .left_sxx       (left_sxx),
    .left_sxy       (left_sxy),
    .vf_valid       (vf_valid),
    .vf_sample      (vf_sample),
    .vf_row         (vf_row),
    .vf_group       (vf_group),
    .vf_ctx         (vf_ctx),
    .ta_cur_rd_en   (ta_cur_rd_en),
    .ta_cur_rd_addr (ta_cur_rd_addr),
    .cur_rd_data    (cur_rd_data),
    .sum_valid      (sum_valid),
    .sum_x          (sum_x),
    .sum_y          (sum_y),
    .sum_xx         (sum_xx),
    .sum_xy         (sum_xy),
    .sum_nt         (sum_nt),
    .sum_ctx        (sum_ctx)
  );

  lic_derive u_derive (
    .clk          (gated_clk),
    .rst_early    (rst_early),
    .rst          (rst),
    .scan_en      (scan_en),
    .sum_valid    (sum_valid),
    .sum_x        (sum_x),
    .sum_y        (sum_y),
    .sum_xx       (sum_xx),
    .sum_xy       (sum_xy),
    .sum_nt       (sum_nt),
    .sum_ctx      (sum_ctx),
    .slot_licoff  (slot_licoff),
    .param_valid  (param_valid),
    .param_scale  (param_scale),
    .param_offset (param_offset),
    .param_ctx    (param_ctx)
  );

  // ==========================================================================
  // Compensation and cost
  // ==========================================================================

  logic                         delayed_valid;
  logic [GROUP_SAMPLE_BITS-1:0] delayed_sample;
  logic [5:0]                   delayed_row;
  logic [GROUP_INDEX_BITS-1:0]  delayed_group;
  logic                         delayed_last;
  cand_ctx_t                    delayed_ctx;
  logic                         comp_valid;
  logic [GROUP_SAMPLE_BITS-1:0] comp_sample;
  logic [4:0]                   comp_row;
  logic                         comp_half;
  logic                         comp_last;
  cand_ctx_t                    comp_ctx;
  logic [6:0]                   comp_scale;
  logic signed [9:0]            comp_offset;
  logic                         satd_valid;
  logic [23:0]                  satd_sum;
  logic [6:0]                   satd_scale;
  logic signed [9:0]            satd_offset;
  cand_ctx_t                    satd_ctx;

  lic_delay_line u_delay_line (
    .clk            (gated_clk),
    .rst            (rst),
    .vf_valid       (vf_valid),
    .vf_sample      (vf_sample),
    .vf_row         (vf_row),
    .vf_group       (vf_group),
    .vf_last        (vf_last),
    .vf_ctx         (vf_ctx),
    .delayed_valid  (delayed_valid),
    .delayed_sample (delayed_sample),
    .delayed_row    (delayed_row),
    .delayed_group  (delayed_group),
    .delayed_last   (delayed_last),
    .delayed_ctx    (delayed_ctx),
    .holding        (delay_holding)
  );

  lic_apply u_apply (
    .clk            (gated_clk),
    .rst_early      (rst_early),
    .rst            (rst),
    .delayed_valid  (delayed_valid),
    .delayed_sample (delayed_sample),
    .delayed_row    (delayed_row),
    .delayed_half   (delayed_group[0]),
    .delayed_last   (delayed_last),
    .delayed_ctx    (delayed_ctx),
    .param_valid    (param_valid),
    .param_scale    (param_scale),
    .param_offset   (param_offset),
    .param_ctx      (param_ctx),
    .comp_valid     (comp_valid),
    .comp_sample    (comp_sample),
    .comp_row       (comp_row),
    .comp_half      (comp_half),
    .comp_last      (comp_last),
    .comp_ctx       (comp_ctx),
    .comp_scale     (comp_scale),
    .comp_offset    (comp_offset)
  );

  lic_satd u_satd (
    .clk              (gated_clk),
    .rst_early        (rst_early),
    .rst              (rst),
    .scan_en          (scan_en),
    .delayed_valid    (delayed_valid),
    .delayed_row      (delayed_row),
    .delayed_group    (delayed_group),
    .delayed_ctx      (delayed_ctx),
    .satd_cur_rd_en   (satd_cur_rd_en),
    .satd_cur_rd_addr (satd_cur_rd_addr),
    .cur_rd_data      (cur_rd_data),
    .comp_valid       (comp_valid),
    .comp_sample      (comp_sample),
    .comp_row         (comp_row),
    .comp_half        (comp_half),
    .comp_last        (comp_last),
    .comp_ctx         (comp_ctx),
    .comp_scale       (comp_scale),
    .comp_offset      (comp_offset),
    .satd_valid       (satd_valid),
    .satd_sum         (satd_sum),
    .satd_scale       (satd_scale),
    .satd_offset      (satd_offset),
    .satd_ctx         (satd_ctx)
  );

  logic               best_valid;
  logic               best_ready;
  logic               best_slot;
  logic [24:0]        best_cost;
  logic [6:0]         best_scale;
  logic signed [9:0]  best_offset;
  logic signed [2:0]  best_dx;
  logic signed [2:0]  best_dy;

  lic_cost u_cost (
    .clk         (gated_clk),
    .rst_early   (rst_early),
    .rst         (rst),
    .slot_info   (slot_info),
    .rate_table  (rate_table),
    .comp_valid  (comp_valid),
    .comp_last   (comp_last),
    .comp_ctx    (comp_ctx),
    .satd_valid  (satd_valid),
    .satd_sum    (satd_sum),
    .satd_scale  (satd_scale),
    .satd_offset (satd_offset),
    .satd_ctx    (satd_ctx),
    .win_valid   (win_valid),
    .win_qx      (win_qx),
    .win_qy      (win_qy),
    .best_valid  (best_valid),
    .best_ready  (best_ready),
    .best_slot   (best_slot),
    .best_cost   (best_cost),
    .best_scale  (best_scale),
    .best_offset (best_offset),
    .best_dx     (best_dx),
    .best_dy     (best_dy)
  );

  // ==========================================================================
  // Result
  // ==========================================================================

  lic_result u_result (
    .clk          (gated_clk),
    .clk_on       (clk),
    .rst_early    (rst_early),
    .rst          (rst),
    .slot_info    (slot_info),
    .head_release (head_release),
    .head_slot    (head_slot),
    .best_valid   (best_valid),
    .best_ready   (best_ready),
    .best_slot    (best_slot),
    .best_cost    (best_cost),
    .best_scale   (best_scale),
    .best_offset  (best_offset),
    .best_dx      (best_dx),
    .best_dy      (best_dy),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data)
  );

  // ==========================================================================
  // Idle gate enable
  // ==========================================================================

  // Every term is a register output, so no port reaches the enable within
  // a cycle.
  assign busy = rst_early | rst | core_apb_rst_early | core_apb_rst |
                job_stage_valid | slot_info[0].valid | slot_info[1].valid | res_valid |
                apb_busy | rd_valid | h_valid | vf_valid | delay_holding |
                comp_valid | satd_valid | sum_valid | param_valid | best_valid;

  always_ff @(posedge clk) begin
    if (busy) begin
      idle_hold <= 4'(IDLE_HOLD_CYCLES);
    end else if (idle_hold != 4'd0) begin
      idle_hold <= idle_hold - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    idle_enable <= busy | (idle_hold != 4'd0);
  end

  // ==========================================================================
  // Idle gate checks
  // ==========================================================================

  // Fill beats and results move only at edges that the gated logic sees
  always_ff @(posedge clk) begin
    if (!rst_early && !rst) begin
      assert (!(ref_valid && ref_ready) || gate_open);
      assert (!(cur_valid && cur_ready) || gate_open);
      assert (!res_valid || gate_open);
      assert (!$isunknown(idle_enable));
    end
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched after placement, which replaces this tie-off
  assign scan_out = '0;

endmodule
