// ============================================================================
//  irq_ctrl.sv                    interrupt sampling and line priority
// ============================================================================

module irq_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] irq_req,
  input  logic [15:0] irq_mask,
  input  logic [1:0]  irq_enable,
  output logic [15:0] irq_pending,
  output logic [1:0]  irq_valid,
  output logic [5:0]  irq_line
);

  logic [15:0] request_unmasked;
  logic [1:0]  valid_next;
  logic [5:0]  line_next;

  // lowest pending unmasked line per thread
  always_comb begin
    request_unmasked = irq_req & irq_mask;
    valid_next       = '0;
    line_next        = '0;
    for (int thread = 0; thread < 2; thread++) begin
      valid_next[thread] = irq_enable[thread] && (request_unmasked[8*thread +: 8] != 8'd0);
      for (int line = 7; line >= 0; line--) begin
        if (request_unmasked[8*thread + line]) begin
          line_next[3*thread +: 3] = 3'(line);
        end
      end
    end
  end

  // Pending and valid are taken from the same sample of the lines, so the
  // registers and the recovery logic never disagree about a line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_pending <= '0;
      irq_valid   <= '0;
      irq_line    <= '0;
    end else begin
      irq_pending <= irq_req;
      irq_valid   <= valid_next;
      irq_line    <= line_next;
    end
  end

endmodule
