// ============================================================================
//  cmt.sv                         commit unit top level
// ============================================================================

module cmt #(
  parameter int ROB_ENTRIES = 512,
  parameter int DRAIN       = 8
) (
  // clocks, resets and test
  input  logic           clk_core,
  input  logic           rst_core_n,
  input  logic           hclk,
  input  logic           hresetn,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,

  // dispatch
  input  logic [3:0]     rn_disp_valid,
  input  logic           rn_disp_thread,
  input  logic [3:0]     rn_disp_serialize,
  input  logic [3:0]     rn_disp_ckpt,
  input  logic [255:0]   rn_disp_payload,
  output logic [1:0]     rn_disp_ready,

  // snapshot write
  input  logic           rn_ckpt_valid,
  input  logic           rn_ckpt_thread,
  input  logic [5:0]     rn_ckpt_id,
  input  logic [511:0]   rn_ckpt_map,

  // retire
  output logic           rn_retire_valid,
  output logic           rn_retire_thread,
  output logic [2:0]     rn_retire_count,
  output logic [2:0]     rn_retire_release,

  // restore
  output logic           rn_restore_valid,
  output logic           rn_restore_thread,
  output logic [1:0]     rn_restore_kind,
  output logic [7:0]     rn_restore_entry,
  output logic [7:0]     rn_restore_resume,
  output logic [511:0]   rn_restore_map,

  // completions
  input  logic [5:0]     cp_valid,
  input  logic [5:0]     cp_thread,
  input  logic [47:0]    cp_index,
  input  logic [5:0]     cp_fault,
  input  logic [5:0]     cp_restart,
  input  logic [35:0]    cp_cause,
  input  logic [287:0]   cp_addr,

  // fetch redirect and interrupts
  output logic           fr_redirect_valid,
  output logic           fr_redirect_thread,
  output logic [47:0]    fr_redirect_pc,
  input  logic [15:0]    irq_req,

  // AHB-Lite slave
  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp
);

  assign scan_out = '0;

endmodule
