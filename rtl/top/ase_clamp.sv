// ============================================================================
// ase_clamp.sv
// Output clamps of one slice
// ============================================================================

module ase_clamp (
  input  logic        isolate,
  input  logic        scan_en,

  input  logic        slice_disp_credit,
  input  logic        slice_resp_valid,
  input  logic [52:0] slice_resp_data,
  input  logic        slice_ctl_ready,
  input  logic        slice_ctl_idle,
  input  logic [3:0]  slice_scan_out,

  output logic        disp_credit,
  output logic        resp_valid,
  output logic [52:0] resp_data,
  output logic        ctl_ready,
  output logic        ctl_idle,
  output logic [3:0]  scan_out
);

  logic pass;

  // Scan shift opens the clamps to let the chains of a powered slice shift
  // while the sequencer holds it isolated.
  assign pass = !(isolate && !scan_en);

  // Every slice output idles at 0
  assign disp_credit = slice_disp_credit & pass;
  assign resp_valid  = slice_resp_valid & pass;
  assign resp_data   = slice_resp_data & {53{pass}};
  assign ctl_ready   = slice_ctl_ready & pass;
  assign ctl_idle    = slice_ctl_idle & pass;
  assign scan_out    = slice_scan_out & {4{pass}};

endmodule
