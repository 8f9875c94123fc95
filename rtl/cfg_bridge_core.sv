// Core half of the configuration bridge. It takes a request once the fabric's
// toggle has differed from its answer toggle for two cycles, answers the
// global registers itself, and sends engine accesses on the configuration bus,
// toggling the answer when every addressed engine has answered. After a reset
// of either domain it closes, waits until it has seen the fabric close too,
// and copies the fabric's toggle into its own, so that a request held across
// the reset is dropped and never replayed.

module cfg_bridge_core #(
  parameter int unsigned ENGINES = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  // from the fabric half
  input  logic               request_toggle,
  input  logic               fabric_open,
  input  logic               hold_write,
  input  logic [15:2]        hold_address,
  input  logic [31:0]        hold_wdata,

  // to the fabric half
  output logic               answer_toggle,
  output logic               core_open,
  output logic               answer_error,
  output logic [31:0]        answer_rdata,

  // global registers
  input  logic [15:0]        step_number,
  input  logic [15:0]        probe_drops,
  output logic               probe_drops_clear,

  // configuration bus
  output logic               cfg_load,
  output logic [ENGINES-1:0] cfg_select,
  output logic               cfg_write,
  output logic               cfg_mem,
  output logic [11:0]        cfg_offset,
  output logic [31:0]        cfg_wdata,
  input  logic [ENGINES-1:0] cfg_done,
  input  logic               cfg_error,
  input  logic [31:0]        cfg_rdata
);

  // crossings
  logic request_seen;
  logic request_seen_q;
  logic fabric_open_seen;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  // Reset to open, so that after a core reset the bridge waits until it has
  // really seen the fabric close.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_fabric_open_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fabric_open),
    .q     (fabric_open_seen)
  );

  // link state
  logic active_q;
  logic open_q;
  logic answer_q;
  logic busy_q;
  logic orphan_q;
  logic align;
  logic request;

  // While closed, the answer toggle follows the fabric's request toggle once
  // the fabric is seen closed, which drops any request held across a reset.
  assign align = !active_q && (open_q || !fabric_open_seen);

  // The toggle must have differed for two cycles: a fabric reset clears its
  // toggle and open flag together, and the flag is seen within that time.
  assign request = active_q && fabric_open_seen && !busy_q
                && request_seen != answer_q && request_seen_q != answer_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_q <= 1'b0;
      active_q       <= 1'b0;
      open_q         <= 1'b0;
    end else begin
      request_seen_q <= request_seen;
      if (active_q) begin
        if (!fabric_open_seen) begin
          active_q <= 1'b0;
          open_q   <= 1'b0;
        end
      end else begin
        if (!fabric_open_seen) begin
          open_q <= 1'b1;
        end
        if (open_q && fabric_open_seen) begin
          active_q <= 1'b1;
        end
      end
    end
  end

  // decode of the held request
  logic                global_access;
  logic                memory_access;
  logic [2:0]          engine;
  logic [ENGINES-1:0]  engine_select;
  logic                broadcast_q;
  logic [31:0]         global_rdata;

  assign global_access = hold_address[15:12] == 4'h0;
  assign memory_access = hold_address[15];
  assign engine        = memory_access ? hold_address[14:12] : hold_address[10:8];

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_select[e] = engine == 3'(e) || (broadcast_q && memory_access && hold_write);
    end
  end

  // STEP at 0x10, PROBE_DROPS at 0x14, CONTROL at 0x18
  always_comb begin
    case (hold_address[3:2])
      2'b00:   global_rdata = {16'd0, step_number};
      2'b01:   global_rdata = {16'd0, probe_drops};
      default: global_rdata = {31'd0, broadcast_q};
    endcase
  end

  assign cfg_load   = request && !global_access;
  assign cfg_select = engine_select;
  assign cfg_write  = hold_write;
  assign cfg_mem    = memory_access;
  assign cfg_offset = memory_access ? {hold_address[11:2], 2'b00} : {4'd0, hold_address[7:2], 2'b00};
  assign cfg_wdata  = hold_wdata;

  // engine answers
  logic [ENGINES-1:0] waiting_q;
  logic [ENGINES-1:0] waiting_next;
  logic               error_q;
  logic               engines_answered;
  logic               answer_now;

  assign waiting_next     = waiting_q & ~cfg_done;
  assign engines_answered = busy_q && waiting_next == '0;
  assign answer_now       = (request && global_access) || (engines_answered && !orphan_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q            <= 1'b0;
      orphan_q          <= 1'b0;
      waiting_q         <= '0;
      error_q           <= 1'b0;
      broadcast_q       <= 1'b0;
      probe_drops_clear <= 1'b0;
    end else begin
      if (cfg_load) begin
        busy_q    <= 1'b1;
        waiting_q <= engine_select;
        error_q   <= 1'b0;
      end else if (busy_q) begin
        waiting_q <= waiting_next;
        error_q   <= error_q || cfg_error;
        if (engines_answered) begin
          busy_q   <= 1'b0;
          orphan_q <= 1'b0;
        end
      end

      // An engine access cut off by a fabric reset still runs to its end,
      // but its answer is dropped.
      if (active_q && !fabric_open_seen && busy_q && !engines_answered) begin
        orphan_q <= 1'b1;
      end

      if (request && global_access && hold_write && hold_address[3:2] == 2'b10) begin
        broadcast_q <= hold_wdata[0];
      end
      probe_drops_clear <= request && global_access && hold_write && hold_address[3:2] == 2'b01;
    end
  end

  // The answer toggle and the held answer have no reset: they keep their
  // values through a core reset, so the fabric never sees a false answer.
  // The toggle is set by aligning to the fabric after every reset.
  logic        answer_error_q;
  logic [31:0] answer_rdata_q;

  always_ff @(posedge clk) begin
    if (align) begin
      answer_q <= request_seen;
    end else if (answer_now) begin
      answer_q <= !answer_q;
    end
    // a global register answers in the cycle of its request, an engine later
    if (answer_now) begin
      answer_error_q <= !request && (error_q || cfg_error);
      answer_rdata_q <= request ? global_rdata : cfg_rdata;
    end
  end

  assign answer_toggle = answer_q;
  assign core_open     = open_q;
  assign answer_error  = answer_error_q;
  assign answer_rdata  = answer_rdata_q;

endmodule
