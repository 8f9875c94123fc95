// Nonlinearity table: the Newton unit's read port and the host port share
// the single-port macro. A host request waits for the reserved slot cycle,
// in which the engine's read is refused and must be repeated. The host
// answers two cycles after its slot, when a read's data is in the capture
// register.

module nl_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot,
  input  logic        table_read,
  input  logic [7:0]  table_addr,
  output logic        table_grant,
  output logic [47:0] table_data,
  input  logic        host_valid,
  input  logic        host_write,
  input  logic [8:0]  host_word,
  input  logic [23:0] host_wdata,
  output logic        host_done,
  output logic [23:0] host_rdata
);

  logic        host_access;
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [47:0] macro_mask;
  logic [47:0] read_data;
  logic [1:0]  host_pending_q;
  logic [1:0]  host_half_q;

  assign host_access = slot & host_valid;
  assign table_grant = ~slot;

  assign macro_enable = slot ? host_valid : table_read;
  assign macro_write = host_access & host_write;
  assign macro_addr = slot ? host_word[8:1] : table_addr;
  assign macro_mask = host_word[0] ? {{24{1'b1}}, 24'd0} : {24'd0, {24{1'b1}}};

  sram_1p_256x48 u_sram (
    .clk    (clk),
    .enable (macro_enable),
    .write  (macro_write),
    .addr   (macro_addr),
    .wdata  ({host_wdata, host_wdata}),
    .wmask  (macro_mask),
    .rdata  (read_data)
  );

  // Host answer two cycles after its slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending_q <= 2'b00;
      host_half_q <= 2'b00;
    end else begin
      host_pending_q <= {host_pending_q[0], host_access};
      host_half_q <= {host_half_q[0], host_word[0]};
    end
  end

  assign host_done = host_pending_q[1];
  assign host_rdata = host_half_q[1] ? read_data[47:24] : read_data[23:0];
  assign table_data = read_data;

endmodule
