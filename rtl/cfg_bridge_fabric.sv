// Fabric half of the configuration bridge. A core access is held here and
// announced by toggling request_toggle, and it ends when the core's answer
// toggle agrees with it again. The open flags of the two halves carry each
// domain's reset to the other, and an access still waiting when the core
// closes is aborted.

module cfg_bridge_fabric (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_pin_rst_n,  // core reset pin, sampled to abort

  // from the slave
  input  logic        accept,          // address phase of a core access
  input  logic        accept_write,
  input  logic [15:2] accept_address,
  input  logic        launch,          // its data phase: send it
  input  logic [31:0] launch_wdata,

  // to the slave
  output logic        link_ready,      // a core access may start now
  output logic        link_up,         // a started access may be sent
  output logic        answer,          // the core has answered
  output logic        abort,           // the core closed while the access waited

  // towards the core half
  output logic        request_toggle,
  output logic        fabric_open,
  output logic        hold_write,
  output logic [15:2] hold_address,
  output logic [31:0] hold_wdata,
  input  logic        answer_toggle,
  input  logic        core_open
);

  logic answer_seen;
  logic core_open_seen;

  sync_bit u_answer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (answer_toggle),
    .q     (answer_seen)
  );

  sync_bit u_core_open_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_open),
    .q     (core_open_seen)
  );

  // The core reset pin is sampled here, by this flop alone, and every other
  // fabric flop acts on core_up, so an access still waiting when the core
  // reset asserts ends with ERROR even if the core's answer is already in
  // the synchronizer. The open flag is low when the pin releases and for two
  // more edges, so a late release cannot reach core_up.
  logic core_pin_q;
  logic core_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_pin_q <= 1'b0;
    end else begin
      core_pin_q <= core_pin_rst_n;
    end
  end

  assign core_up = core_pin_q && core_open_seen;

  // The request toggle and the open flag share one reset and sit side by
  // side, so that a fabric reset changes both at once and the core sees the
  // open flag fall no later than it would take the toggle as a request.
  logic request_q;
  logic open_q;
  logic pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      open_q    <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      open_q <= core_open_seen;
      if (launch) begin
        request_q <= !request_q;
        pending_q <= 1'b1;
      end else if (answer || abort) begin
        pending_q <= 1'b0;
      end
    end
  end

  // The held request has no reset: it must stay still through a fabric reset
  // while the core may be taking it.
  logic        write_q;
  logic [15:2] address_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      write_q   <= accept_write;
      address_q <= accept_address;
    end
    if (launch) begin
      wdata_q <= launch_wdata;
    end
  end

  assign link_up    = open_q && core_up;
  assign link_ready = link_up && !pending_q && answer_seen == request_q;
  assign answer     = pending_q && core_up && answer_seen == request_q;
  assign abort      = pending_q && !core_up;

  assign request_toggle = request_q;
  assign fabric_open    = open_q;
  assign hold_write     = write_q;
  assign hold_address   = address_q;
  assign hold_wdata     = wdata_q;

endmodule
