// East edge probe output. Words from the spine enter a 15-word FIFO whose
// head moves into the output register, so the output holds 16 words in all.
// A word that arrives while all 16 are held is dropped and counted, judged on
// what was held before this cycle's transfer, so that probe_ready only moves
// the output register and the read side of the FIFO.

module probe_out (
  input  logic        clk,
  input  logic        rst_n,

  // from the spine
  input  logic        word_valid,
  input  logic [63:0] word,

  // probe port
  output logic        probe_valid,
  input  logic        probe_ready,
  output logic [63:0] probe_data,

  // PROBE_DROPS
  input  logic        drops_clear,
  output logic [15:0] drops
);

  localparam int unsigned DEPTH = 15;
  localparam logic [3:0] LAST_ENTRY = 4'(DEPTH - 1);
  localparam logic [3:0] FULL = 4'(DEPTH);

  logic [DEPTH-1:0][63:0] store_q;
  logic [3:0]             write_pointer_q;
  logic [3:0]             read_pointer_q;
  logic [3:0]             count_q;
  logic                   valid_q;
  logic [63:0]            data_q;
  logic [63:0]            head;
  logic [15:0]            drops_q;
  logic                   push;
  logic                   drop;
  logic                   load;

  assign push = word_valid && count_q != FULL;
  assign drop = word_valid && count_q == FULL;
  assign load = (!valid_q || probe_ready) && count_q != 4'd0;

  // FIFO
  always_ff @(posedge clk) begin
    if (push) begin
      store_q[write_pointer_q] <= word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == LAST_ENTRY) ? '0 : write_pointer_q + 4'd1;
      end
      if (load) begin
        read_pointer_q <= (read_pointer_q == LAST_ENTRY) ? '0 : read_pointer_q + 4'd1;
      end
      count_q <= count_q + {3'd0, push} - {3'd0, load};
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= load || (valid_q && !probe_ready);
    end
  end

  // The store has 15 entries, so the head is picked by a loop rather than an
  // index that a 4-bit pointer could take past the end.
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer_q == 4'(i)) begin
        head = store_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      data_q <= head;
    end
  end

  assign probe_valid = valid_q;
  assign probe_data  = data_q;

  // The clear takes effect first, so a word dropped in the cycle of the
  // clearing write is still counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_q <= '0;
    end else if (drops_clear) begin
      drops_q <= {15'd0, drop};
    end else if (drop && drops_q != 16'hFFFF) begin
      drops_q <= drops_q + 16'd1;
    end
  end

  assign drops = drops_q;

endmodule
