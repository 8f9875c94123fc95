// Wave store: the two-port macro with its write buffer and forwarding. The
// issue stage reads operand x on port A and operand y on port B, and results
// wait in a pool until a staging register writes them on a port with no read.
// A read of a wave that is still buffered takes the buffered value and leaves
// the macro idle, so the two ports never meet on one address.

module wave_store #(
  parameter int POOL_ENTRIES = 8
) (
  input  logic            clk,
  input  logic            rst_n,

  // reads of the issue stage
  input  logic            read_x,
  input  logic [7:0]      read_x_addr,
  input  logic            read_y,
  input  logic [7:0]      read_y_addr,

  // operands in the pre-add cycle, three cycles after issue
  output logic [23:0]     operand_x,
  output logic [23:0]     operand_y,

  // results of the post-add stage
  input  logic [1:0]      write_valid,
  input  logic [1:0][7:0] write_addr,
  input  logic [23:0]     write_first,
  input  logic [23:0]     write_second,

  // writes done in this cycle on ports A and B, with their contexts
  output logic [1:0]      written,
  output logic [1:0]      written_ctx,

  // host access in its reserved cycle, claimed two cycles ahead
  input  logic            host_claim,
  input  logic            host_write,
  input  logic [7:0]      host_addr,
  input  logic [23:0]     host_wdata,
  output logic            host_done,
  output logic [31:0]     host_rdata
);

  localparam int ENTRIES = POOL_ENTRIES + 2;

  // Host slot pipeline. The host takes both ports in its slot, since the
  // macro resolves no collision between them.
  logic host_ahead_q;
  logic host_own_q;
  logic host_read_q;
  logic host_answer_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_ahead_q <= 1'b0;
      host_own_q <= 1'b0;
      host_read_q <= 1'b0;
      host_answer_q <= 1'b0;
    end else begin
      host_ahead_q <= host_claim;
      host_own_q <= host_ahead_q;
      host_read_q <= host_own_q;
      host_answer_q <= host_read_q;
    end
  end

  assign host_done = host_answer_q;

  // Pool and staging registers; staging is entry POOL_ENTRIES (port A) and
  // POOL_ENTRIES + 1 (port B) of the search below
  logic [POOL_ENTRIES-1:0]       pool_valid_q;
  logic [POOL_ENTRIES-1:0][7:0]  pool_addr_q;
  logic [POOL_ENTRIES-1:0][23:0] pool_data_q;
  logic [1:0]                    stage_valid_q;
  logic [1:0][7:0]               stage_addr_q;
  logic [1:0][23:0]              stage_data_q;

  logic [ENTRIES-1:0]            entry_valid;
  logic [ENTRIES-1:0][7:0]       entry_addr;
  logic [ENTRIES-1:0][23:0]      entry_data;

  assign entry_valid = {stage_valid_q, pool_valid_q};
  assign entry_addr = {stage_addr_q, pool_addr_q};
  assign entry_data = {stage_data_q, pool_data_q};

  // Forwarding search in the issue cycle
  logic [ENTRIES-1:0] match_x;
  logic [ENTRIES-1:0] match_y;
  logic [23:0]        buffered_x;
  logic [23:0]        buffered_y;

  always_comb begin
    buffered_x = 24'd0;
    buffered_y = 24'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      match_x[i] = entry_valid[i] & (entry_addr[i] == read_x_addr);
      match_y[i] = entry_valid[i] & (entry_addr[i] == read_y_addr);
      buffered_x = buffered_x | (match_x[i] ? entry_data[i] : 24'd0);
      buffered_y = buffered_y | (match_y[i] ? entry_data[i] : 24'd0);
    end
  end

  // Read ports
  logic [1:0]       read_q;
  logic [1:0][7:0]  read_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 2'b00;
    end else begin
      read_q[0] <= read_x & ~(|match_x);
      read_q[1] <= read_y & ~(|match_y);
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q[0] <= read_x_addr;
    read_addr_q[1] <= read_y_addr;
  end

  // Forwarded operands travel beside the macro access
  logic        forward_x_q [1:3];
  logic        forward_y_q [1:3];
  logic [23:0] forward_x_data_q [1:3];
  logic [23:0] forward_y_data_q [1:3];

  always_ff @(posedge clk) begin
    forward_x_q[1] <= |match_x;
    forward_y_q[1] <= |match_y;
    forward_x_data_q[1] <= buffered_x;
    forward_y_data_q[1] <= buffered_y;
    for (int s = 2; s <= 3; s++) begin
      forward_x_q[s] <= forward_x_q[s - 1];
      forward_y_q[s] <= forward_y_q[s - 1];
      forward_x_data_q[s] <= forward_x_data_q[s - 1];
      forward_y_data_q[s] <= forward_y_data_q[s - 1];
    end
  end

  // Macro ports: host, else read, else the staged write
  logic [1:0] port_free;
  // bits 31:24 hold copies of the sign and are not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] a_rdata;
  logic [31:0] b_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        a_enable;
  logic        a_write;
  logic [7:0]  a_addr;
  logic [31:0] a_wdata;
  logic        b_enable;
  logic        b_write;

  assign port_free = ~read_q & {2{~host_own_q}};
  assign written = stage_valid_q & port_free;
  assign written_ctx = {stage_addr_q[1][7], stage_addr_q[0][7]};

  assign a_enable = host_own_q | read_q[0] | stage_valid_q[0];
  assign a_write = host_own_q ? host_write : ~read_q[0];
  assign a_addr = host_own_q ? host_addr : (read_q[0] ? read_addr_q[0] : stage_addr_q[0]);
  assign a_wdata = host_own_q ? {{8{host_wdata[23]}}, host_wdata}
                              : {{8{stage_data_q[0][23]}}, stage_data_q[0]};
  assign b_enable = ~host_own_q & (read_q[1] | stage_valid_q[1]);
  assign b_write = ~read_q[1];

  sram_2p_256x32 u_sram (
    .clk      (clk),
    .a_enable (a_enable),
    .a_write  (a_write),
    .a_addr   (a_addr),
    .a_wdata  (a_wdata),
    .a_rdata  (a_rdata),
    .b_enable (b_enable),
    .b_write  (b_write),
    .b_addr   (read_q[1] ? read_addr_q[1] : stage_addr_q[1]),
    .b_wdata  ({{8{stage_data_q[1][23]}}, stage_data_q[1]}),
    .b_rdata  (b_rdata)
  );

  assign operand_x = forward_x_q[3] ? forward_x_data_q[3] : a_rdata[23:0];
  assign operand_y = forward_y_q[3] ? forward_y_data_q[3] : b_rdata[23:0];
  assign host_rdata = {{8{a_rdata[23]}}, a_rdata[23:0]};

  // Staging refill from the two lowest-numbered pool entries
  logic [1:0]              refill;
  logic                    first_found;
  logic                    second_found;
  logic [POOL_ENTRIES-1:0] first_taken;
  logic [POOL_ENTRIES-1:0] second_taken;

  assign refill = ~stage_valid_q | written;

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_taken = '0;
    second_taken = '0;
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      if (pool_valid_q[i] & first_found & ~second_found) begin
        second_taken[i] = 1'b1;
        second_found = 1'b1;
      end
      if (pool_valid_q[i] & ~first_found) begin
        first_taken[i] = 1'b1;
        first_found = 1'b1;
      end
    end
  end

  // Port A takes the first entry when it refills, port B the next one left
  logic [POOL_ENTRIES-1:0] to_a;
  logic [POOL_ENTRIES-1:0] to_b;

  assign to_a = refill[0] ? first_taken : '0;
  assign to_b = refill[1] ? (refill[0] ? second_taken : first_taken) : '0;

  // Results go into free pool entries, counting those that move out now;
  // the sequencer reserves room before it issues
  logic [POOL_ENTRIES-1:0] free;
  logic [POOL_ENTRIES-1:0] first_free;
  logic [POOL_ENTRIES-1:0] second_free;
  logic                    free_found;
  logic                    next_free_found;

  assign free = ~pool_valid_q | to_a | to_b;

  always_comb begin
    free_found = 1'b0;
    next_free_found = 1'b0;
    first_free = '0;
    second_free = '0;
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      if (free[i] & free_found & ~next_free_found) begin
        second_free[i] = 1'b1;
        next_free_found = 1'b1;
      end
      if (free[i] & ~free_found) begin
        first_free[i] = 1'b1;
        free_found = 1'b1;
      end
    end
  end

  logic [POOL_ENTRIES-1:0] insert_first;
  logic [POOL_ENTRIES-1:0] insert_second;

  assign insert_first = write_valid[0] ? first_free : '0;
  assign insert_second = write_valid[1] ? (write_valid[0] ? second_free : first_free) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_valid_q <= '0;
      stage_valid_q <= 2'b00;
    end else begin
      pool_valid_q <= (pool_valid_q & ~to_a & ~to_b) | insert_first | insert_second;
      if (refill[0]) begin
        stage_valid_q[0] <= |to_a;
      end
      if (refill[1]) begin
        stage_valid_q[1] <= |to_b;
      end
    end
  end

  // Entries moving to the staging registers
  logic [7:0]  to_a_addr;
  logic [23:0] to_a_data;
  logic [7:0]  to_b_addr;
  logic [23:0] to_b_data;

  always_comb begin
    to_a_addr = 8'd0;
    to_a_data = 24'd0;
    to_b_addr = 8'd0;
    to_b_data = 24'd0;
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      to_a_addr = to_a_addr | (to_a[i] ? pool_addr_q[i] : 8'd0);
      to_a_data = to_a_data | (to_a[i] ? pool_data_q[i] : 24'd0);
      to_b_addr = to_b_addr | (to_b[i] ? pool_addr_q[i] : 8'd0);
      to_b_data = to_b_data | (to_b[i] ? pool_data_q[i] : 24'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      if (insert_first[i]) begin
        pool_addr_q[i] <= write_addr[0];
        pool_data_q[i] <= write_first;
      end
      if (insert_second[i]) begin
        pool_addr_q[i] <= write_addr[1];
        pool_data_q[i] <= write_second;
      end
    end
    if (|to_a) begin
      stage_addr_q[0] <= to_a_addr;
      stage_data_q[0] <= to_a_data;
    end
    if (|to_b) begin
      stage_addr_q[1] <= to_b_addr;
      stage_data_q[1] <= to_b_data;
    end
  end

endmodule
