// Clock-domain bridge between the AHB slave and the core configuration bus

module cfg_bridge #(
  parameter int unsigned ENGINES = 6
) (
  // fabric side
  input  logic               fabric_clk,
  input  logic               fabric_rst_n,
  input  logic               accept,
  input  logic               accept_write,
  input  logic [15:2]        accept_address,
  input  logic               launch,
  input  logic [31:0]        launch_wdata,
  output logic               link_ready,
  output logic               link_up,
  output logic               answer,
  output logic               abort,
  output logic               answer_error,
  output logic [31:0]        answer_rdata,

  // core side
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               core_pin_rst_n,
  input  logic [15:0]        step_number,
  input  logic [15:0]        probe_drops,
  output logic               probe_drops_clear,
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

  logic        request_toggle;
  logic        fabric_open;
  logic        hold_write;
  logic [15:2] hold_address;
  logic [31:0] hold_wdata;
  logic        answer_toggle;
  logic        core_open;

  cfg_bridge_fabric u_fabric (
    .clk            (fabric_clk),
    .rst_n          (fabric_rst_n),
    .core_pin_rst_n (core_pin_rst_n),
    .accept         (accept),
    .accept_write   (accept_write),
    .accept_address (accept_address),
    .launch         (launch),
    .launch_wdata   (launch_wdata),
    .link_ready     (link_ready),
    .link_up        (link_up),
    .answer         (answer),
    .abort          (abort),
    .request_toggle (request_toggle),
    .fabric_open    (fabric_open),
    .hold_write     (hold_write),
    .hold_address   (hold_address),
    .hold_wdata     (hold_wdata),
    .answer_toggle  (answer_toggle),
    .core_open      (core_open)
  );

  cfg_bridge_core #(
    .ENGINES (ENGINES)
  ) u_core (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .request_toggle    (request_toggle),
    .fabric_open       (fabric_open),
    .hold_write        (hold_write),
    .hold_address      (hold_address),
    .hold_wdata        (hold_wdata),
    .answer_toggle     (answer_toggle),
    .core_open         (core_open),
    .answer_error      (answer_error),
    .answer_rdata      (answer_rdata),
    .step_number       (step_number),
    .probe_drops       (probe_drops),
    .probe_drops_clear (probe_drops_clear),
    .cfg_load          (cfg_load),
    .cfg_select        (cfg_select),
    .cfg_write         (cfg_write),
    .cfg_mem           (cfg_mem),
    .cfg_offset        (cfg_offset),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done),
    .cfg_error         (cfg_error),
    .cfg_rdata         (cfg_rdata)
  );

endmodule
