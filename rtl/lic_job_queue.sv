// ----------------------------------------------------------------------------
// lic_job_queue.sv   Two-slot descriptor queue and fill targets
// ----------------------------------------------------------------------------

module lic_job_queue (
  input  logic                    clk,
  input  logic                    clk_on,
  input  logic                    gate_open,
  input  logic                    rst_early,
  input  logic                    rst,

  // Descriptor port
  input  logic                    job_valid,
  output logic                    job_ready,
  input  logic [63:0]             job_data,
  output logic                    stage_valid,

  // Registers
  input  logic                    enable,
  output logic                    idle,
  output logic [1:0]              jobs,

  // Slot state
  output lic_pkg::slot_info_t [1:0] slot_info,
  output logic [1:0]              slot_licoff,
  input  logic                    job_take,
  input  logic                    job_take_slot,
  input  logic                    head_release,
  input  logic                    head_slot,

  // Reference fill
  output logic                    ref_target_valid,
  output logic                    ref_target_slot,
  output logic [1:0]              ref_target_wcode,
  output logic [1:0]              ref_target_hcode,
  input  logic                    ref_fill_end,
  input  logic                    ref_fill_error,

  // Current fill
  output logic                    cur_target_valid,
  output logic                    cur_target_slot,
  output logic [1:0]              cur_target_wcode,
  output logic [1:0]              cur_target_hcode,
  input  logic                    cur_fill_end,
  input  logic                    cur_fill_error
);

  import lic_pkg::*;

  // ==========================================================================
  // Slot registers
  // ==========================================================================

  localparam int PORT_REF = 0;
  localparam int PORT_CUR = 1;

  logic [1:0]      slot_valid;
  logic [1:0]      slot_taken;
  logic [1:0]      unsupported;
  logic [1:0]      wcode [2];
  logic [1:0]      hcode [2];
  logic [15:0]     lambda [2];
  logic [7:0]      tag [2];
  logic [1:0]      licoff;

  // Fill state, indexed by port and then by slot
  logic [1:0][1:0] fill_done;
  logic [1:0][1:0] fill_failed;

  logic            write_slot;

  logic            accept;
  logic [1:0]      load;
  logic [1:0]      valid_next;
  logic            write_slot_next;

  // ==========================================================================
  // Input stage
  // ==========================================================================

  // The stage and job_ready run on the ungated clock. A descriptor taken at
  // an edge that the idle gate holds back waits in the stage, and job_ready
  // stays low until a gated edge has moved it into its slot.
  logic        port_accept;
  logic        capture;

  // Bits 63:53 are reserved and read by nothing. They are kept in the stage
  // so that a metal-only change can take a new descriptor field from it.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [63:0] stage_data;
  logic [63:0] descriptor;
  /* verilator lint_on UNUSEDSIGNAL */

  assign port_accept = job_valid & job_ready;
  assign capture     = port_accept & !gate_open;

  always_ff @(posedge clk_on) begin
    if (rst_early || rst) begin
      stage_valid <= 1'b0;
    end else if (capture) begin
      stage_valid <= 1'b1;
    end else if (gate_open) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_on) begin
    if (capture) begin
      stage_data <= job_data;
    end
  end

  assign descriptor = stage_valid ? stage_data : job_data;

  // ==========================================================================
  // Descriptor acceptance
  // ==========================================================================

  assign accept          = gate_open & (port_accept | stage_valid);
  assign write_slot_next = write_slot ^ accept;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      load[s]       = accept & (write_slot == 1'(s));
      valid_next[s] = (slot_valid[s] & !(head_release & (head_slot == 1'(s)))) | load[s];
    end
  end

  always_ff @(posedge clk_on) begin
    if (rst_early || rst) begin
      job_ready <= 1'b0;
    end else if (capture) begin
      job_ready <= 1'b0;
    end else if (gate_open) begin
      job_ready <= enable & !valid_next[write_slot_next];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      slot_valid <= 2'b00;
    end else begin
      write_slot <= write_slot_next;
      slot_valid <= valid_next;
    end
  end

  // Decode
  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (rst) begin
        wcode[s]       <= 2'd0;
        hcode[s]       <= 2'd0;
        lambda[s]      <= '0;
        tag[s]         <= '0;
        unsupported[s] <= 1'b0;
      end else if (load[s]) begin
        wcode[s]       <= descriptor[1:0];
        hcode[s]       <= descriptor[3:2];
        lambda[s]      <= descriptor[43:28];
        tag[s]         <= descriptor[51:44];
        unsupported[s] <= (descriptor[1:0] == SIZE_UNSUPPORTED) | (descriptor[3:2] == SIZE_UNSUPPORTED);
      end
    end

    // LICOFF flag, loaded with the descriptor before any candidate of the slot reads it
    always_ff @(posedge clk) begin
      if (load[s]) begin
        licoff[s] <= descriptor[52];
      end
    end

    // Taken by the sequencer
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_taken[s] <= 1'b0;
      end else if (head_release && head_slot == 1'(s)) begin
        slot_taken[s] <= 1'b0;
      end else if (job_take && job_take_slot == 1'(s)) begin
        slot_taken[s] <= 1'b1;
      end
    end

    // Slot state out
    always_comb begin
      slot_info[s].valid  = slot_valid[s];
      slot_info[s].filled = slot_valid[s] & (unsupported[s] | (fill_done[PORT_REF][s] & fill_done[PORT_CUR][s]));
      slot_info[s].taken  = slot_taken[s];
      slot_info[s].wcode  = wcode[s];
      slot_info[s].hcode  = hcode[s];
      slot_info[s].lambda = lambda[s];
      slot_info[s].tag    = tag[s];
      slot_licoff[s]      = licoff[s];
      if (unsupported[s]) begin
        slot_info[s].status = STATUS_UNSUPPORTED;
      end else if (fill_failed[PORT_REF][s]) begin
        slot_info[s].status = STATUS_REF_FRAMING;
      end else if (fill_failed[PORT_CUR][s]) begin
        slot_info[s].status = STATUS_CUR_FRAMING;
      end else begin
        slot_info[s].status = STATUS_DONE;
      end
    end
  end

  // ==========================================================================
  // Fill targets
  // ==========================================================================

  logic [1:0]      fill_end;
  logic [1:0]      fill_error;
  logic [1:0]      target_valid;
  logic [1:0]      target_slot;
  logic [1:0][1:0] target_wcode;
  logic [1:0][1:0] target_hcode;

  assign fill_end[PORT_REF]   = ref_fill_end;
  assign fill_end[PORT_CUR]   = cur_fill_end;
  assign fill_error[PORT_REF] = ref_fill_error;
  assign fill_error[PORT_CUR] = cur_fill_error;

  // Each port works through the jobs in order, and jobs alternate between the
  // slots, so one pointer per port is enough. A done flag stays set until its
  // slot takes a new descriptor, so a pointer that comes back to a slot still
  // holding an older job waits there instead of passing it again.
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic pending;
    logic skip;

    assign pending         = slot_valid[target_slot[p]] & !fill_done[p][target_slot[p]];
    assign target_valid[p] = pending & !unsupported[target_slot[p]];
    assign skip            = pending & unsupported[target_slot[p]];
    assign target_wcode[p] = wcode[target_slot[p]];
    assign target_hcode[p] = hcode[target_slot[p]];

    always_ff @(posedge clk) begin
      if (rst) begin
        target_slot[p] <= 1'b0;
      end else begin
        target_slot[p] <= target_slot[p] ^ (fill_end[p] | skip);
      end
    end

    // Fill progress
    always_ff @(posedge clk) begin
      for (int s = 0; s < 2; s++) begin
        if (rst || load[s]) begin
          fill_done[p][s]   <= 1'b0;
          fill_failed[p][s] <= 1'b0;
        end else if (target_slot[p] == 1'(s) && (fill_end[p] || skip)) begin
          fill_done[p][s]   <= 1'b1;
          fill_failed[p][s] <= fill_end[p] & fill_error[p];
        end
      end
    end

    // Fills end only for a job that the port was filling
    always_ff @(posedge clk) begin
      if (!rst_early && !rst) begin
        assert (!fill_end[p] || target_valid[p]);
      end
    end
  end

  assign ref_target_valid = target_valid[PORT_REF];
  assign ref_target_slot  = target_slot[PORT_REF];
  assign ref_target_wcode = target_wcode[PORT_REF];
  assign ref_target_hcode = target_hcode[PORT_REF];

  assign cur_target_valid = target_valid[PORT_CUR];
  assign cur_target_slot  = target_slot[PORT_CUR];
  assign cur_target_wcode = target_wcode[PORT_CUR];
  assign cur_target_hcode = target_hcode[PORT_CUR];

  // ==========================================================================
  // Status
  // ==========================================================================

  assign idle = !(slot_valid[0] | slot_valid[1]);
  assign jobs = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_early && !rst) begin
      // Jobs are taken once, after their fills
      assert (!job_take || (slot_info[job_take_slot].filled && !slot_taken[job_take_slot]));

      // Releases free a queued job
      assert (!head_release || slot_valid[head_slot]);
    end
  end

  // A held descriptor keeps job_ready low
  always_ff @(posedge clk_on) begin
    if (!rst_early && !rst) begin
      assert (!(stage_valid && job_ready));
    end
  end

endmodule
