// ----------------------------------------------------------------------------
// lic_delay_line.sv   Prediction delay ahead of the compensation stage
// ----------------------------------------------------------------------------

module lic_delay_line
  import lic_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // Vertical filter output
  input  logic                         vf_valid,
  input  logic [GROUP_SAMPLE_BITS-1:0] vf_sample,
  input  logic [5:0]                   vf_row,
  input  logic [GROUP_INDEX_BITS-1:0]  vf_group,
  input  logic                         vf_last,
  input  cand_ctx_t                    vf_ctx,

  // Delayed copy
  output logic                         delayed_valid,
  output logic [GROUP_SAMPLE_BITS-1:0] delayed_sample,
  output logic [5:0]                   delayed_row,
  output logic [GROUP_INDEX_BITS-1:0]  delayed_group,
  output logic                         delayed_last,
  output cand_ctx_t                    delayed_ctx,
  output logic                         holding
);

  typedef struct packed {
    logic [GROUP_SAMPLE_BITS-1:0] sample;
    logic [5:0]                   row;
    logic [GROUP_INDEX_BITS-1:0]  group;
    logic                         last;
    cand_ctx_t                    ctx;
  } entry_t;

  logic [DELAY_DEPTH-1:0] valid_pipe;
  entry_t                 entry_pipe [DELAY_DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DELAY_DEPTH-2:0], vf_valid};
    end
  end

  always_ff @(posedge clk) begin
    entry_pipe[0] <= '{sample: vf_sample, row: vf_row, group: vf_group, last: vf_last, ctx: vf_ctx};
    for (int stage = 1; stage < DELAY_DEPTH; stage++) begin
      entry_pipe[stage] <= entry_pipe[stage-1];
    end
  end

  assign holding        = |valid_pipe;
  assign delayed_valid  = valid_pipe[DELAY_DEPTH-1];
  assign delayed_sample = entry_pipe[DELAY_DEPTH-1].sample;
  assign delayed_row    = entry_pipe[DELAY_DEPTH-1].row;
  assign delayed_group  = entry_pipe[DELAY_DEPTH-1].group;
  assign delayed_last   = entry_pipe[DELAY_DEPTH-1].last;
  assign delayed_ctx    = entry_pipe[DELAY_DEPTH-1].ctx;

endmodule
