// ----------------------------------------------------------------------------
// functional_mode.sv   Input rules that the core proofs assume
// ----------------------------------------------------------------------------

module functional_mode
  import lic_pkg::*;
(
  input  logic             rst,
  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic             mp_launch,
  input  logic             mp_accept,
  input  logic             head_release,
  input  logic             head_slot,
  input  slot_info_t [1:0] slot_info
);

  (* keep *) logic holds;
  (* keep *) logic launch_accepted;
  (* keep *) logic release_filled;

  assign holds = !scan_en && !scan_mode;

  // The rules below are assumed only where a proof cuts the signal to a free
  // value. The sequencer launches only into an accepting main path.
  assign launch_accepted = !mp_launch || mp_accept;

  // A job is released only once it is filled. This follows from the
  // result_head and queue_filled lemmas of the cost-pending proof.
  assign release_filled = rst || !head_release || slot_info[head_slot].filled;

endmodule

bind lic_refine functional_mode u_functional_mode (.*);
