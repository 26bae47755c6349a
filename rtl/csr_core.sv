// ============================================================================
//  csr_core.sv                    software registers of the commit unit
// ============================================================================

module csr_core #(
  parameter int ROB_ENTRIES = 512,
  parameter int DRAIN       = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // register access
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [11:2]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         resp_valid,
  output logic [31:0]  resp_rdata,
  output logic         resp_error,

  // configuration
  output logic [95:0]  vbase,
  output logic [15:0]  irq_mask,
  output logic [1:0]   irq_enable,
  input  logic [15:0]  irq_pending,

  // trap record
  input  logic         trap_valid,
  input  logic         trap_thread,
  input  logic [1:0]   trap_kind,
  input  logic [6:0]   trap_cause,
  input  logic [9:0]   trap_flags,
  input  logic [47:0]  trap_pc,
  input  logic [47:0]  trap_addr,

  // counters
  input  logic         retire_valid,
  input  logic         retire_thread,
  input  logic [2:0]   retire_count,
  input  logic         recovery_valid,
  input  logic         recovery_thread,

  // status
  input  logic [17:0]  occupancy,
  input  logic [17:0]  stop_distance,
  input  logic [1:0]   recovering
);

  // ==========================================================================
  //  Register map
  // ==========================================================================

  localparam logic [5:0] CONFIG       = 6'h00;
  localparam logic [5:0] SCRATCH      = 6'h01;

  localparam logic [5:0] VBASE_LO     = 6'h00;
  localparam logic [5:0] VBASE_HI     = 6'h01;
  localparam logic [5:0] IRQ_MASK     = 6'h02;
  localparam logic [5:0] IRQ_ENABLE   = 6'h03;
  localparam logic [5:0] IRQ_PENDING  = 6'h04;
  localparam logic [5:0] TRAP_CAUSE   = 6'h05;
  localparam logic [5:0] TRAP_PC_LO   = 6'h06;
  localparam logic [5:0] TRAP_PC_HI   = 6'h07;
  localparam logic [5:0] TRAP_ADDR_LO = 6'h08;
  localparam logic [5:0] TRAP_ADDR_HI = 6'h09;
  localparam logic [5:0] RETIRED_LO   = 6'h0A;
  localparam logic [5:0] RETIRED_HI   = 6'h0B;
  localparam logic [5:0] RECOVERIES   = 6'h0C;
  localparam logic [5:0] STATUS       = 6'h0D;

  localparam logic [3:0]  DRAIN_FIELD  = (DRAIN > 15) ? 4'd15 : 4'(DRAIN);
  localparam logic [31:0] CONFIG_VALUE = {12'd0, DRAIN_FIELD, 6'd0, 10'(ROB_ENTRIES)};

  // kinds of wide register, for the read staging tag
  localparam logic [1:0] WIDE_VBASE     = 2'd0;
  localparam logic [1:0] WIDE_TRAP_PC   = 2'd1;
  localparam logic [1:0] WIDE_TRAP_ADDR = 2'd2;
  localparam logic [1:0] WIDE_RETIRED   = 2'd3;

  localparam logic [1:0] KIND_INTERRUPT = 2'd3;

  // ==========================================================================
  //  Address decode
  // ==========================================================================

  logic [3:0] page;
  logic [5:0] word;
  logic       global_page;
  logic       thread_page;
  logic       thread;
  logic       mapped;
  logic       read_access;
  logic       write_access;

  assign page        = req_addr[11:8];
  assign word        = req_addr[7:2];
  assign global_page = (page == 4'd0);
  assign thread_page = (page == 4'd1) || (page == 4'd2);
  assign thread      = page[1];
  assign mapped      = (global_page && word <= SCRATCH) || (thread_page && word <= STATUS);

  assign read_access  = req_valid && !req_write && mapped;
  assign write_access = req_valid && req_write && mapped;

  // wide register halves
  logic       low_half_read;
  logic       high_half_read;
  logic [1:0] wide_kind;

  // The kind comes from the word alone, so the access check stays off the
  // path from the address to the read data.
  always_comb begin
    case (word)
      VBASE_LO,     VBASE_HI:     wide_kind = WIDE_VBASE;
      TRAP_PC_LO,   TRAP_PC_HI:   wide_kind = WIDE_TRAP_PC;
      TRAP_ADDR_LO, TRAP_ADDR_HI: wide_kind = WIDE_TRAP_ADDR;
      RETIRED_LO,   RETIRED_HI:   wide_kind = WIDE_RETIRED;
      default:                    wide_kind = WIDE_VBASE;
    endcase
  end

  always_comb begin
    low_half_read  = 1'b0;
    high_half_read = 1'b0;
    if (read_access && thread_page) begin
      case (word)
        VBASE_LO, TRAP_PC_LO, TRAP_ADDR_LO, RETIRED_LO: low_half_read  = 1'b1;
        VBASE_HI, TRAP_PC_HI, TRAP_ADDR_HI, RETIRED_HI: high_half_read = 1'b1;
        default: ;
      endcase
    end
  end

  // write strobes
  logic       write_scratch;
  logic [1:0] write_staging;
  logic [1:0] write_vbase;
  logic [1:0] write_mask;
  logic [1:0] write_enable;

  always_comb begin
    write_scratch = write_access && global_page && (word == SCRATCH);
    for (int index = 0; index < 2; index++) begin
      write_staging[index] = write_access && thread_page && (thread == index[0]) && (word == VBASE_LO);
      write_vbase[index]   = write_access && thread_page && (thread == index[0]) && (word == VBASE_HI);
      write_mask[index]    = write_access && thread_page && (thread == index[0]) && (word == IRQ_MASK);
      write_enable[index]  = write_access && thread_page && (thread == index[0]) && (word == IRQ_ENABLE);
    end
  end

  // ==========================================================================
  //  Global registers
  // ==========================================================================

  logic        scratch_clock;
  logic [31:0] scratch;

  clock_gate u_scratch_gate (
    .clk     (clk),
    .en      (write_scratch || !rst_n),
    .scan_en (scan_en),
    .gclk    (scratch_clock)
  );

  always_ff @(posedge scratch_clock) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= req_wdata;
    end
  end

  // ==========================================================================
  //  Thread registers
  // ==========================================================================

  // Counter inputs are registered first, so that the 48-bit add starts from
  // a flop. The counters trail the retire and recovery pulses by one cycle.
  logic       retire_valid_reg;
  logic       retire_thread_reg;
  logic [2:0] retire_count_reg;
  logic       recovery_valid_reg;
  logic       recovery_thread_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid_reg    <= 1'b0;
      retire_thread_reg   <= 1'b0;
      retire_count_reg    <= '0;
      recovery_valid_reg  <= 1'b0;
      recovery_thread_reg <= 1'b0;
    end else begin
      retire_valid_reg    <= retire_valid;
      retire_thread_reg   <= retire_thread;
      retire_count_reg    <= retire_count;
      recovery_valid_reg  <= recovery_valid;
      recovery_thread_reg <= recovery_thread;
    end
  end

  logic [1:0][47:0] vbase_value;
  logic [1:0][7:0]  mask_value;
  logic [1:0]       enable_value;
  logic [1:0][6:0]  cause_value;
  logic [1:0][1:0]  kind_value;
  logic [1:0][9:0]  flags_value;
  logic [1:0][47:0] trap_pc_value;
  logic [1:0][47:0] trap_addr_value;
  logic [1:0][47:0] retired_value;
  logic [1:0][31:0] recoveries_value;

  for (genvar index = 0; index < 2; index++) begin : g_thread

    logic [31:0] write_staging_data;
    logic [47:0] vbase_reg;
    logic [7:0]  mask_reg;
    logic [6:0]  cause_reg;
    logic [1:0]  kind_reg;
    logic [9:0]  flags_reg;
    logic [47:0] trap_pc_reg;
    logic [47:0] trap_addr_reg;
    logic [47:0] retired_reg;
    logic [31:0] recoveries_reg;

    logic trap_here;
    logic retire_here;
    logic recovery_here;
    logic staging_clock;
    logic vbase_clock;
    logic mask_clock;
    logic trap_clock;
    logic retired_clock;
    logic recoveries_clock;

    assign trap_here     = trap_valid && (trap_thread == index[0]);
    assign retire_here   = retire_valid_reg && (retire_thread_reg == index[0]);
    assign recovery_here = recovery_valid_reg && (recovery_thread_reg == index[0]);

    // write staging, low half of the vector base
    clock_gate u_staging_gate (
      .clk     (clk),
      .en      (write_staging[index] || !rst_n),
      .scan_en (scan_en),
      .gclk    (staging_clock)
    );

    always_ff @(posedge staging_clock) begin
      if (!rst_n) begin
        write_staging_data <= '0;
      end else begin
        write_staging_data <= req_wdata;
      end
    end

    // vector base, all 48 bits on the high-half write
    clock_gate u_vbase_gate (
      .clk     (clk),
      .en      (write_vbase[index] || !rst_n),
      .scan_en (scan_en),
      .gclk    (vbase_clock)
    );

    always_ff @(posedge vbase_clock) begin
      if (!rst_n) begin
        vbase_reg <= '0;
      end else begin
        vbase_reg <= {req_wdata[15:0], write_staging_data};
      end
    end

    // interrupt mask
    clock_gate u_mask_gate (
      .clk     (clk),
      .en      (write_mask[index] || !rst_n),
      .scan_en (scan_en),
      .gclk    (mask_clock)
    );

    always_ff @(posedge mask_clock) begin
      if (!rst_n) begin
        mask_reg <= '0;
      end else begin
        mask_reg <= req_wdata[7:0];
      end
    end

    // interrupt enable, a trap clear wins over a write
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_value[index] <= 1'b0;
      end else if (trap_here) begin
        enable_value[index] <= 1'b0;
      end else if (write_enable[index]) begin
        enable_value[index] <= req_wdata[0];
      end
    end

    // trap record
    clock_gate u_trap_gate (
      .clk     (clk),
      .en      (trap_here || !rst_n),
      .scan_en (scan_en),
      .gclk    (trap_clock)
    );

    always_ff @(posedge trap_clock) begin
      if (!rst_n) begin
        cause_reg     <= '0;
        kind_reg      <= '0;
        flags_reg     <= '0;
        trap_pc_reg   <= '0;
        trap_addr_reg <= '0;
      end else begin
        cause_reg     <= trap_cause;
        kind_reg      <= trap_kind;
        flags_reg     <= trap_flags;
        trap_pc_reg   <= trap_pc;
        trap_addr_reg <= (trap_kind == KIND_INTERRUPT) ? 48'd0 : trap_addr;
      end
    end

    // retired entries
    clock_gate u_retired_gate (
      .clk     (clk),
      .en      (retire_here || !rst_n),
      .scan_en (scan_en),
      .gclk    (retired_clock)
    );

    always_ff @(posedge retired_clock) begin
      if (!rst_n) begin
        retired_reg <= '0;
      end else begin
        retired_reg <= retired_reg + 48'(retire_count_reg);
      end
    end

    // recoveries
    clock_gate u_recoveries_gate (
      .clk     (clk),
      .en      (recovery_here || !rst_n),
      .scan_en (scan_en),
      .gclk    (recoveries_clock)
    );

    always_ff @(posedge recoveries_clock) begin
      if (!rst_n) begin
        recoveries_reg <= '0;
      end else begin
        recoveries_reg <= recoveries_reg + 32'd1;
      end
    end

    assign vbase_value[index]      = vbase_reg;
    assign mask_value[index]       = mask_reg;
    assign cause_value[index]      = cause_reg;
    assign kind_value[index]       = kind_reg;
    assign flags_value[index]      = flags_reg;
    assign trap_pc_value[index]    = trap_pc_reg;
    assign trap_addr_value[index]  = trap_addr_reg;
    assign retired_value[index]    = retired_reg;
    assign recoveries_value[index] = recoveries_reg;

  end

  assign vbase      = {vbase_value[1], vbase_value[0]};
  assign irq_mask   = {mask_value[1], mask_value[0]};
  assign irq_enable = enable_value;

  // ==========================================================================
  //  Read staging, one per thread
  // ==========================================================================

  logic [15:0]      live_high_half;
  logic [1:0]       staged_match;
  logic [1:0]       staged_hit;
  logic [1:0][15:0] read_staging_value;

  always_comb begin
    case (wide_kind)
      WIDE_VBASE:     live_high_half = vbase_value[thread][47:32];
      WIDE_TRAP_PC:   live_high_half = trap_pc_value[thread][47:32];
      WIDE_TRAP_ADDR: live_high_half = trap_addr_value[thread][47:32];
      default:        live_high_half = retired_value[thread][47:32];
    endcase
  end

  // high half captured by a low-half read, tagged with its register
  for (genvar index = 0; index < 2; index++) begin : g_read_staging
    logic        capture;
    logic        staging_clock;
    logic        valid_reg;
    logic [1:0]  tag_reg;
    logic [15:0] data_reg;

    assign capture                   = low_half_read && (thread == index[0]);
    assign staged_match[index]       = valid_reg && (tag_reg == wide_kind);
    assign staged_hit[index]         = high_half_read && (thread == index[0]) && staged_match[index];
    assign read_staging_value[index] = data_reg;

    clock_gate u_read_staging_gate (
      .clk     (clk),
      .en      (capture || !rst_n),
      .scan_en (scan_en),
      .gclk    (staging_clock)
    );

    always_ff @(posedge staging_clock) begin
      if (!rst_n) begin
        tag_reg  <= '0;
        data_reg <= '0;
      end else begin
        tag_reg  <= wide_kind;
        data_reg <= live_high_half;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_reg <= 1'b0;
      end else if (capture) begin
        valid_reg <= 1'b1;
      end else if (staged_hit[index]) begin
        valid_reg <= 1'b0;
      end
    end
  end

  // ==========================================================================
  //  Read data and response
  // ==========================================================================

  logic [31:0] read_value;
  logic        response_clock;

  always_comb begin
    read_value = '0;
    if (global_page) begin
      case (word)
        CONFIG:  read_value = CONFIG_VALUE;
        SCRATCH: read_value = scratch;
        default: read_value = '0;
      endcase
    end else begin
      case (word)
        VBASE_LO:     read_value = vbase_value[thread][31:0];
        IRQ_MASK:     read_value = {24'd0, mask_value[thread]};
        IRQ_ENABLE:   read_value = {31'd0, enable_value[thread]};
        IRQ_PENDING:  read_value = {24'd0, irq_pending[8*thread +: 8]};
        TRAP_CAUSE:   read_value = {6'd0, flags_value[thread], 6'd0, kind_value[thread], 1'b0, cause_value[thread]};
        TRAP_PC_LO:   read_value = trap_pc_value[thread][31:0];
        TRAP_ADDR_LO: read_value = trap_addr_value[thread][31:0];
        RETIRED_LO:   read_value = retired_value[thread][31:0];
        RECOVERIES:   read_value = recoveries_value[thread];
        STATUS:       read_value = {3'd0, recovering[thread], 3'd0, stop_distance[9*thread +: 9], 7'd0, occupancy[9*thread +: 9]};
        VBASE_HI, TRAP_PC_HI, TRAP_ADDR_HI, RETIRED_HI:
                      read_value = {16'd0, staged_match[thread] ? read_staging_value[thread] : live_high_half};
        default:      read_value = '0;
      endcase
    end
  end

  clock_gate u_response_gate (
    .clk     (clk),
    .en      (req_valid),
    .scan_en (scan_en),
    .gclk    (response_clock)
  );

  always_ff @(posedge response_clock) begin
    resp_rdata <= read_access ? read_value : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
    end else begin
      resp_valid <= req_valid;
      resp_error <= req_valid && !mapped;
    end
  end

endmodule
