// AHB-Lite slave on the fabric clock. It decodes each address phase, answers
// ID and every ERROR case itself, and hands core register and window accesses
// to the bridge, holding ahb_hreadyout low until the core answers or the
// bridge aborts. The response register runs on the raw reset pin, so that a
// transfer in the two cycles before the synchronized reset ends is still
// seen and gets a two-cycle ERROR. When the core link goes down, the first
// ERROR cycle is driven in the cycle that sees it, so that a core reset ends
// a waiting transfer within three edges.

module ahb_slave #(
  parameter int unsigned ENGINES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  // SEQ and NONSEQ are answered alike, so htrans[0] is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // bridge
  output logic        accept,
  output logic        accept_write,
  output logic [15:2] accept_address,
  output logic        launch,
  output logic [31:0] launch_wdata,
  input  logic        link_ready,
  input  logic        link_up,
  input  logic        answer,
  input  logic        abort,
  input  logic        answer_error,
  input  logic [31:0] answer_rdata
);

  localparam logic [31:0] ID = 32'h5744_0000 + 32'(ENGINES);
  localparam logic [3:0]  ENGINE_LIMIT = 4'(ENGINES);

  // address decode
  logic address_phase;
  logic word_access;
  logic id_read;
  logic global_access;
  logic engine_register;
  logic engine_memory;
  logic core_access;

  assign address_phase   = hsel && htrans[1] && hready;
  assign word_access     = hsize == 3'd2 && haddr[1:0] == 2'b00;
  assign id_read         = haddr[15:2] == 14'h0000 && !hwrite;
  // STEP (0x10) is read only, PROBE_DROPS (0x14) and CONTROL (0x18) are not
  assign global_access   = (haddr[15:2] == 14'h0004 && !hwrite)
                        || haddr[15:2] == 14'h0005
                        || haddr[15:2] == 14'h0006;
  assign engine_register = haddr[15:11] == 5'b00010 && {1'b0, haddr[10:8]} < ENGINE_LIMIT;
  assign engine_memory   = haddr[15] && {1'b0, haddr[14:12]} < ENGINE_LIMIT;
  assign core_access     = global_access || engine_register || engine_memory;

  // response register: {hreadyout, hresp}
  // 10 idle or OKAY, 00 waiting on the bridge, 01 first ERROR cycle,
  // 11 second ERROR cycle
  logic ready_q;
  logic error_q;
  logic ready_next;
  logic error_next;
  logic waiting;
  logic first_error;
  logic launch_q;
  logic answered_q;
  logic load_id;
  logic load_answer;
  logic cut;

  assign waiting     = !ready_q && !error_q;
  assign first_error = !ready_q && error_q;

  // Link lost: while waiting, in the data phase's first cycle, or in the
  // OKAY cycle of an answer that the lost link may have outrun
  assign cut = (waiting && (launch_q ? !link_up : abort))
            || (answered_q && !link_up);

  always_comb begin
    ready_next  = 1'b1;
    error_next  = 1'b0;
    accept      = 1'b0;
    launch      = 1'b0;
    load_id     = 1'b0;
    load_answer = 1'b0;
    if (first_error || cut) begin
      error_next = 1'b1;
    end else if (waiting) begin
      if (launch_q) begin
        launch     = 1'b1;
        ready_next = 1'b0;
      end else if (answer) begin
        ready_next  = !answer_error;
        error_next  = answer_error;
        load_answer = 1'b1;
      end else begin
        ready_next = 1'b0;
      end
    end else if (address_phase) begin
      // Until the synchronized reset ends only this register is awake, and
      // it answers every transfer with ERROR.
      if (rst_n && word_access && id_read) begin
        load_id = 1'b1;
      end else if (rst_n && word_access && core_access && link_ready) begin
        accept     = 1'b1;
        ready_next = 1'b0;
      end else begin
        ready_next = 1'b0;
        error_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      ready_q    <= 1'b1;
      error_q    <= 1'b0;
      answered_q <= 1'b0;
    end else begin
      ready_q    <= ready_next;
      error_q    <= error_next;
      answered_q <= load_answer && !answer_error;
    end
  end

  // data phase
  logic [31:0] hrdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_q <= 1'b0;
      hrdata_q <= '0;
    end else begin
      launch_q <= accept;
      if (load_id) begin
        hrdata_q <= ID;
      end else if (load_answer) begin
        hrdata_q <= answer_rdata;
      end
    end
  end

  assign accept_write   = hwrite;
  assign accept_address = haddr[15:2];
  assign launch_wdata   = hwdata;

  assign hrdata    = hrdata_q;
  assign hreadyout = ready_q && !cut;
  assign hresp     = error_q || cut;

endmodule
