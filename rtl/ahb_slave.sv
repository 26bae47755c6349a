// ============================================================================
//  ahb_slave.sv                   AHB-Lite register slave
// ============================================================================

module ahb_slave (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // clk_core side, to the registers
  output logic         csr_req_valid,
  output logic         csr_req_write,
  output logic [11:2]  csr_req_addr,
  output logic [31:0]  csr_req_wdata,
  input  logic         csr_resp_valid,
  input  logic [31:0]  csr_resp_rdata,
  input  logic         csr_resp_error
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] WAIT  = 2'd1;
  localparam logic [1:0] BUSY  = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  logic [1:0]  state;
  logic        accept;
  logic        mapped;
  logic        refused;
  logic        send;
  logic        free;
  logic        done;
  logic        failed;
  logic [31:0] done_rdata;
  logic        done_error;
  logic        core_ready;
  logic        address_clock;
  logic        rdata_clock;
  logic        transfer_write;
  logic [11:2] transfer_addr;

  // ==========================================================================
  //  Address phase
  // ==========================================================================

  assign accept = (state == IDLE) && ahb_hsel && ahb_hready && ahb_htrans[1];

  // The register map is decoded here as well as in the core registers, so
  // that an unmapped address is refused without a crossing.
  assign mapped = ((ahb_haddr[11:8] == 4'd0) && (ahb_haddr[7:2] <= 6'h01))
               || (((ahb_haddr[11:8] == 4'd1) || (ahb_haddr[11:8] == 4'd2)) && (ahb_haddr[7:2] <= 6'h0D));

  assign refused = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00) || !mapped || !core_ready;

  clock_gate u_address_gate (
    .clk     (hclk),
    .en      (accept),
    .scan_en (scan_en),
    .gclk    (address_clock)
  );

  always_ff @(posedge address_clock) begin
    transfer_write <= ahb_hwrite;
    transfer_addr  <= ahb_haddr[11:2];
  end

  // ==========================================================================
  //  Data phase
  // ==========================================================================

  // The two-cycle ERROR response is ERROR (ready low) followed by IDLE with
  // ready and response both high.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept && refused) begin
            state         <= ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else if (accept) begin
            state         <= WAIT;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b0;
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
          end
        end
        WAIT: begin
          if (!core_ready) begin
            state     <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (free) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (failed || (done && done_error)) begin
            state     <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (done) begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
        default: begin
          state         <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // write data is valid in the data phase, so the request goes out from WAIT
  assign send = (state == WAIT) && free;

  // read data, held until the next read completes
  clock_gate u_rdata_gate (
    .clk     (hclk),
    .en      (((state == BUSY) && !failed && done && !done_error && !transfer_write) || !hresetn),
    .scan_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= done_rdata;
    end
  end

  // ==========================================================================
  //  Crossing to clk_core
  // ==========================================================================

  cdc_handshake u_crossing (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .send           (send),
    .send_write     (transfer_write),
    .send_addr      (transfer_addr),
    .send_wdata     (ahb_hwdata),
    .free           (free),
    .done           (done),
    .failed         (failed),
    .done_rdata     (done_rdata),
    .done_error     (done_error),
    .core_ready     (core_ready),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .csr_req_valid  (csr_req_valid),
    .csr_req_write  (csr_req_write),
    .csr_req_addr   (csr_req_addr),
    .csr_req_wdata  (csr_req_wdata),
    .csr_resp_valid (csr_resp_valid),
    .csr_resp_rdata (csr_resp_rdata),
    .csr_resp_error (csr_resp_error)
  );

endmodule
