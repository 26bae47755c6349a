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

  // ==========================================================================
  //  Core reset
  // ==========================================================================

  logic core_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  assign scan_out = '0;

  // ==========================================================================
  //  Internal buses
  // ==========================================================================

  // completions, registered
  logic [5:0]             completion_valid;
  logic [5:0]             completion_thread;
  logic [47:0]            completion_index;
  logic [5:0]             completion_fault;
  logic [5:0]             completion_restart;
  logic [35:0]            completion_cause;
  logic [287:0]           completion_address;

  // group written this cycle
  logic [3:0]             alloc_slots;
  logic                   alloc_thread;
  logic [7:0]             alloc_tail;
  logic [3:0]             alloc_serialize;
  logic [3:0]             alloc_checkpoint;

  // thread state
  logic [15:0]            head;
  logic [15:0]            tail;
  logic [17:0]            occupancy;
  logic [17:0]            stop_distance;
  logic [17:0]            status_occupancy;

  // status array to retire scan
  logic [ROB_ENTRIES-1:0] retirable;
  logic [ROB_ENTRIES-1:0] checkpoint;
  logic [ROB_ENTRIES-1:0] fault;
  logic [ROB_ENTRIES-1:0] serialize_done;
  logic [ROB_ENTRIES-1:0] stop;
  logic [ROB_ENTRIES-1:0] retire_clear;
  logic [5:0]             retire_count;
  logic [1:0]             head_fault;
  logic [1:0]             head_serialize_done;
  logic [1:0]             head_stop;

  // recovery control
  logic [1:0]             decide;
  logic [1:0]             busy;
  logic [1:0]             waiting;
  logic [1:0]             completion_block;
  logic [1:0]             retire_block;
  logic [1:0]             flush;
  logic [15:0]            resume;
  logic [1:0]             serialize_retire;
  logic [1:0]             serialize_grant;
  logic [11:0]            tracker_cause;
  logic [95:0]            tracker_address;
  logic [1:0]             copy_match;
  logic [127:0]           copy_payload;
  logic                   checkpoint_read;
  logic                   checkpoint_thread;
  logic [5:0]             checkpoint_id;

  // interrupts and registers
  logic [15:0]            irq_pending;
  logic [1:0]             irq_valid;
  logic [5:0]             irq_line;
  logic [15:0]            irq_mask;
  logic [1:0]             irq_enable;
  logic [95:0]            vbase;
  logic                   trap_valid;
  logic                   trap_thread;
  logic [1:0]             trap_kind;
  logic [6:0]             trap_cause;
  logic [9:0]             trap_flags;
  logic [47:0]            trap_pc;
  logic [47:0]            trap_addr;
  logic                   recovery_valid;
  logic                   recovery_thread;

  // register access crossing
  logic                   csr_req_valid;
  logic                   csr_req_write;
  logic [11:2]            csr_req_addr;
  logic [31:0]            csr_req_wdata;
  logic                   csr_resp_valid;
  logic [31:0]            csr_resp_rdata;
  logic                   csr_resp_error;

  // ==========================================================================
  //  Allocation and status
  // ==========================================================================

  alloc_ctrl #(
    .ROB_ENTRIES (ROB_ENTRIES)
  ) u_alloc_ctrl (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .rn_disp_valid     (rn_disp_valid),
    .rn_disp_thread    (rn_disp_thread),
    .rn_disp_serialize (rn_disp_serialize),
    .rn_disp_ckpt      (rn_disp_ckpt),
    .rn_disp_ready     (rn_disp_ready),
    .busy              (busy),
    .decide            (decide),
    .flush             (flush),
    .resume            (resume),
    .retire_count      (retire_count),
    .alloc_slots       (alloc_slots),
    .alloc_thread      (alloc_thread),
    .alloc_tail        (alloc_tail),
    .alloc_serialize   (alloc_serialize),
    .alloc_checkpoint  (alloc_checkpoint),
    .tail              (tail),
    .occupancy         (occupancy)
  );

  rob_status #(
    .ROB_ENTRIES (ROB_ENTRIES)
  ) u_rob_status (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cp_valid           (cp_valid),
    .cp_thread          (cp_thread),
    .cp_index           (cp_index),
    .cp_fault           (cp_fault),
    .cp_restart         (cp_restart),
    .cp_cause           (cp_cause),
    .cp_addr            (cp_addr),
    .completion_block   (completion_block),
    .completion_valid   (completion_valid),
    .completion_thread  (completion_thread),
    .completion_index   (completion_index),
    .completion_fault   (completion_fault),
    .completion_restart (completion_restart),
    .completion_cause   (completion_cause),
    .completion_address (completion_address),
    .alloc_slots        (alloc_slots),
    .alloc_thread       (alloc_thread),
    .tail               (tail),
    .alloc_serialize    (alloc_serialize),
    .alloc_checkpoint   (alloc_checkpoint),
    .retire_clear       (retire_clear),
    .flush              (flush),
    .retirable          (retirable),
    .checkpoint         (checkpoint),
    .fault              (fault),
    .serialize_done     (serialize_done),
    .stop               (stop)
  );

  retire_scan #(
    .ROB_ENTRIES (ROB_ENTRIES)
  ) u_retire_scan (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .retirable           (retirable),
    .checkpoint          (checkpoint),
    .fault               (fault),
    .serialize_done      (serialize_done),
    .stop                (stop),
    .completion_valid    (completion_valid),
    .completion_thread   (completion_thread),
    .completion_index    (completion_index),
    .completion_fault    (completion_fault),
    .completion_restart  (completion_restart),
    .retire_block        (retire_block),
    .serialize_retire    (serialize_retire),
    .serialize_grant     (serialize_grant),
    .flush               (flush),
    .resume              (resume),
    .occupancy           (occupancy),
    .head                (head),
    .head_fault          (head_fault),
    .head_serialize_done (head_serialize_done),
    .head_stop           (head_stop),
    .retire_count        (retire_count),
    .retire_clear        (retire_clear),
    .rn_retire_valid     (rn_retire_valid),
    .rn_retire_thread    (rn_retire_thread),
    .rn_retire_count     (rn_retire_count),
    .rn_retire_release   (rn_retire_release),
    .stop_distance       (stop_distance),
    .status_occupancy    (status_occupancy)
  );

  // ==========================================================================
  //  Oldest stop of each thread
  // ==========================================================================

  for (genvar thread = 0; thread < 2; thread++) begin : g_tracker
    fault_tracker #(
      .ROB_ENTRIES (ROB_ENTRIES),
      .THREAD      (thread)
    ) u_fault_tracker (
      .clk                (clk_core),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .completion_valid   (completion_valid),
      .completion_thread  (completion_thread),
      .completion_index   (completion_index),
      .completion_fault   (completion_fault),
      .completion_restart (completion_restart),
      .completion_cause   (completion_cause),
      .completion_address (completion_address),
      .completion_block   (completion_block[thread]),
      .head               (head[8*thread +: 8]),
      .tail               (tail[8*thread +: 8]),
      .occupancy          (occupancy[9*thread +: 9]),
      .alloc_slots        (alloc_slots),
      .alloc_thread       (alloc_thread),
      .alloc_serialize    (alloc_serialize),
      .flush              (flush[thread]),
      .cause              (tracker_cause[6*thread +: 6]),
      .address            (tracker_address[48*thread +: 48])
    );
  end

  // ==========================================================================
  //  Payloads and snapshots
  // ==========================================================================

  payload_store #(
    .ROB_ENTRIES (ROB_ENTRIES)
  ) u_payload_store (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rn_disp_valid   (rn_disp_valid),
    .rn_disp_payload (rn_disp_payload),
    .write_slots     (alloc_slots),
    .write_thread    (alloc_thread),
    .write_tail      (alloc_tail),
    .head            (head),
    .tail            (tail),
    .occupancy       (occupancy),
    .waiting         (waiting),
    .copy_match      (copy_match),
    .copy_payload    (copy_payload)
  );

  ckpt_store u_ckpt_store (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rn_ckpt_valid  (rn_ckpt_valid),
    .rn_ckpt_thread (rn_ckpt_thread),
    .rn_ckpt_id     (rn_ckpt_id),
    .rn_ckpt_map    (rn_ckpt_map),
    .read           (checkpoint_read),
    .read_thread    (checkpoint_thread),
    .read_id        (checkpoint_id),
    .rn_restore_map (rn_restore_map)
  );

  // ==========================================================================
  //  Recovery
  // ==========================================================================

  recovery_ctrl #(
    .ROB_ENTRIES (ROB_ENTRIES),
    .DRAIN       (DRAIN)
  ) u_recovery_ctrl (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .head                (head),
    .occupancy           (occupancy),
    .head_fault          (head_fault),
    .head_serialize_done (head_serialize_done),
    .head_stop           (head_stop),
    .irq_valid           (irq_valid),
    .irq_line            (irq_line),
    .cp_valid            (cp_valid),
    .cp_thread           (cp_thread),
    .cp_index            (cp_index),
    .cp_fault            (cp_fault),
    .cp_restart          (cp_restart),
    .completion_valid    (completion_valid),
    .completion_thread   (completion_thread),
    .completion_index    (completion_index),
    .completion_fault    (completion_fault),
    .completion_restart  (completion_restart),
    .tracker_cause       (tracker_cause),
    .tracker_address     (tracker_address),
    .vbase               (vbase),
    .copy_match          (copy_match),
    .copy_payload        (copy_payload),
    .waiting             (waiting),
    .serialize_retire    (serialize_retire),
    .serialize_grant     (serialize_grant),
    .decide              (decide),
    .busy                (busy),
    .completion_block    (completion_block),
    .retire_block        (retire_block),
    .flush               (flush),
    .resume              (resume),
    .checkpoint_read     (checkpoint_read),
    .checkpoint_thread   (checkpoint_thread),
    .checkpoint_id       (checkpoint_id),
    .rn_restore_valid    (rn_restore_valid),
    .rn_restore_thread   (rn_restore_thread),
    .rn_restore_kind     (rn_restore_kind),
    .rn_restore_entry    (rn_restore_entry),
    .rn_restore_resume   (rn_restore_resume),
    .fr_redirect_valid   (fr_redirect_valid),
    .fr_redirect_thread  (fr_redirect_thread),
    .fr_redirect_pc      (fr_redirect_pc),
    .trap_valid          (trap_valid),
    .trap_thread         (trap_thread),
    .trap_kind           (trap_kind),
    .trap_cause          (trap_cause),
    .trap_flags          (trap_flags),
    .trap_pc             (trap_pc),
    .trap_addr           (trap_addr),
    .recovery_valid      (recovery_valid),
    .recovery_thread     (recovery_thread)
  );

  // ==========================================================================
  //  Interrupts, registers and AHB slave
  // ==========================================================================

  irq_ctrl u_irq_ctrl (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .irq_req     (irq_req),
    .irq_mask    (irq_mask),
    .irq_enable  (irq_enable),
    .irq_pending (irq_pending),
    .irq_valid   (irq_valid),
    .irq_line    (irq_line)
  );

  csr_core #(
    .ROB_ENTRIES (ROB_ENTRIES),
    .DRAIN       (DRAIN)
  ) u_csr_core (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (csr_req_valid),
    .req_write       (csr_req_write),
    .req_addr        (csr_req_addr),
    .req_wdata       (csr_req_wdata),
    .resp_valid      (csr_resp_valid),
    .resp_rdata      (csr_resp_rdata),
    .resp_error      (csr_resp_error),
    .vbase           (vbase),
    .irq_mask        (irq_mask),
    .irq_enable      (irq_enable),
    .irq_pending     (irq_pending),
    .trap_valid      (trap_valid),
    .trap_thread     (trap_thread),
    .trap_kind       (trap_kind),
    .trap_cause      (trap_cause),
    .trap_flags      (trap_flags),
    .trap_pc         (trap_pc),
    .trap_addr       (trap_addr),
    .retire_valid    (rn_retire_valid),
    .retire_thread   (rn_retire_thread),
    .retire_count    (rn_retire_count),
    .recovery_valid  (recovery_valid),
    .recovery_thread (recovery_thread),
    .occupancy       (status_occupancy),
    .stop_distance   (stop_distance),
    .recovering      (busy)
  );

  ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .csr_req_valid  (csr_req_valid),
    .csr_req_write  (csr_req_write),
    .csr_req_addr   (csr_req_addr),
    .csr_req_wdata  (csr_req_wdata),
    .csr_resp_valid (csr_resp_valid),
    .csr_resp_rdata (csr_resp_rdata),
    .csr_resp_error (csr_resp_error)
  );

endmodule
