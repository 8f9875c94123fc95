// Program memory: coefficient reads of the issue stage and host access in
// the reserved cycle

module coef_store (
  input  logic        clk,
  input  logic        rst_n,

  // coefficient read of the issue stage, data in the pre-add cycle
  input  logic        coef_read,
  input  logic [7:0]  coef_addr,
  output logic [17:0] coefficient,

  // host access in its reserved cycle, claimed two cycles ahead
  input  logic        host_claim,
  input  logic        host_write,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata
);

  logic       host_ahead_q;
  logic       host_own_q;
  logic       host_read_q;
  logic       host_answer_q;
  logic       read_q;
  logic [7:0] read_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_ahead_q <= 1'b0;
      host_own_q <= 1'b0;
      host_read_q <= 1'b0;
      host_answer_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      host_ahead_q <= host_claim;
      host_own_q <= host_ahead_q;
      host_read_q <= host_own_q;
      host_answer_q <= host_read_q;
      read_q <= coef_read;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= coef_addr;
  end

  logic [31:0] rdata;

  sram_1p_256x32 u_sram (
    .clk    (clk),
    .enable (host_own_q | read_q),
    .write  (host_own_q & host_write),
    .addr   (host_own_q ? host_addr : read_addr_q),
    .wdata  (host_wdata),
    .rdata  (rdata)
  );

  assign coefficient = rdata[31:14];
  assign host_done = host_answer_q;
  assign host_rdata = rdata;

endmodule
