// Bulawayo-WDF top level. The AHB slave and the fabric half of the bridge run
// on fabric_clk and everything else on core_clk. Each reset is synchronized in
// its own domain, and the core reset then reaches every engine and the shared
// core logic through one pipeline register each, so all leave reset on the
// same edge. The spine carries the step strobe, switch sets, samples and
// configuration to the engines and merges their probe words.

module bulawayo_wdf #(
  parameter int unsigned ENGINES = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // switch states and source samples (west)
  // Switch bits of absent contexts and src_data bits 27:24 are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] sw_state,
  input  logic        src_valid,
  output logic        src_ready,
  input  logic [31:0] src_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // probe output (east)
  output logic        probe_valid,
  input  logic        probe_ready,
  output logic [63:0] probe_data,

  // AHB-Lite (south)
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // test
  // The scan chains are stitched in the layout, so scan_in is not read here.
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int unsigned CONTEXTS = 2 * ENGINES;

  // The step timer leaves reset after edge 2, counted from the first edge
  // at which core_rst_n is high (two synchronizer flops and one pipeline
  // register), so the first step start, at edge 8, is its sixth active edge.
  localparam int unsigned FIRST_START = 6;

  assign scan_out = '0;

  // resets
  logic               core_sync_rst_n;
  logic [ENGINES:0]   core_branch_rst_n;
  logic               shared_rst_n;
  logic               fabric_sync_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_rst_n)
  );

  // branches 0 to ENGINES-1 go to the engines, the last to the shared logic
  reset_pipeline #(
    .BRANCHES (ENGINES + 1)
  ) u_core_reset_pipeline (
    .clk       (core_clk),
    .rst_n     (core_sync_rst_n),
    .test_mode (test_mode),
    .pin_rst_n (core_rst_n),
    .rst_n_out (core_branch_rst_n)
  );

  assign shared_rst_n = core_branch_rst_n[ENGINES];

  reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_sync_rst_n)
  );

  // step timing
  logic        step_start;
  logic [15:0] step_number;

  step_timer #(
    .FIRST_START (FIRST_START)
  ) u_step_timer (
    .clk         (core_clk),
    .rst_n       (shared_rst_n),
    .step_start  (step_start),
    .step_number (step_number)
  );

  // west input
  logic [6*ENGINES-1:0] sw_state_q;
  logic [CONTEXTS-1:0]  sample_free;
  logic [CONTEXTS-1:0]  ctx_enabled;
  logic                 sample_valid;
  logic [3:0]           sample_context;
  logic [23:0]          sample_data;

  // Only the switch states of existing contexts are read, and src_data
  // bits 27:24 are ignored by the specification.
  input_stage #(
    .ENGINES (ENGINES)
  ) u_input_stage (
    .clk            (core_clk),
    .rst_n          (shared_rst_n),
    .sw_state       (sw_state[6*ENGINES-1:0]),
    .sw_state_q     (sw_state_q),
    .src_valid      (src_valid),
    .src_ready      (src_ready),
    .src_context    (src_data[31:28]),
    .src_sample     (src_data[23:0]),
    .sample_free    (sample_free),
    .ctx_enabled    (ctx_enabled),
    .sample_valid   (sample_valid),
    .sample_context (sample_context),
    .sample_data    (sample_data)
  );

  // AHB slave and bridge
  logic               accept;
  logic               accept_write;
  logic [15:2]        accept_address;
  logic               launch;
  logic [31:0]        launch_wdata;
  logic               link_ready;
  logic               link_up;
  logic               answer;
  logic               abort;
  logic               answer_error;
  logic [31:0]        answer_rdata;
  logic [15:0]        probe_drops;
  logic               probe_drops_clear;
  logic               cfg_load;
  logic [ENGINES-1:0] cfg_select;
  logic               cfg_write;
  logic               cfg_mem;
  logic [11:0]        cfg_offset;
  logic [31:0]        cfg_wdata;
  logic [ENGINES-1:0] cfg_done;
  logic               cfg_error;
  logic [31:0]        cfg_rdata;

  ahb_slave #(
    .ENGINES (ENGINES)
  ) u_ahb_slave (
    .clk            (fabric_clk),
    .rst_n          (fabric_sync_rst_n),
    .pin_rst_n      (fabric_rst_n),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hready         (ahb_hready),
    .hwdata         (ahb_hwdata),
    .hrdata         (ahb_hrdata),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .accept         (accept),
    .accept_write   (accept_write),
    .accept_address (accept_address),
    .launch         (launch),
    .launch_wdata   (launch_wdata),
    .link_ready     (link_ready),
    .link_up        (link_up),
    .answer         (answer),
    .abort          (abort),
    .answer_error   (answer_error),
    .answer_rdata   (answer_rdata)
  );

  // The bridge's abort flop samples the core reset pin on fabric_clk. In test
  // mode it takes the fabric reset pin instead, like the rest of its chain,
  // so that no core input reaches the fabric chain while shifting.
  logic bridge_abort_rst_n;

  assign bridge_abort_rst_n = test_mode ? fabric_rst_n : core_rst_n;

  cfg_bridge #(
    .ENGINES (ENGINES)
  ) u_cfg_bridge (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_sync_rst_n),
    .accept            (accept),
    .accept_write      (accept_write),
    .accept_address    (accept_address),
    .launch            (launch),
    .launch_wdata      (launch_wdata),
    .link_ready        (link_ready),
    .link_up           (link_up),
    .answer            (answer),
    .abort             (abort),
    .answer_error      (answer_error),
    .answer_rdata      (answer_rdata),
    .core_clk          (core_clk),
    .core_rst_n        (shared_rst_n),
    .core_pin_rst_n    (bridge_abort_rst_n),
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

  // spine
  logic                    spine_probe_valid;
  logic [63:0]             spine_probe_data;
  logic [ENGINES-1:0]      engine_step_start;
  logic [ENGINES-1:0][15:0] engine_step_number;
  logic [ENGINES-1:0][5:0] engine_sw_sets;
  logic [ENGINES-1:0]      engine_sample_valid;
  logic [ENGINES-1:0]      engine_sample_ctx;
  logic [ENGINES-1:0][23:0] engine_sample_data;
  logic [ENGINES-1:0][1:0] engine_sample_free;
  logic [ENGINES-1:0][1:0] engine_ctx_enabled;
  logic [ENGINES-1:0]      engine_cfg_valid;
  logic [ENGINES-1:0]      engine_cfg_write;
  logic [ENGINES-1:0]      engine_cfg_mem;
  logic [ENGINES-1:0][11:0] engine_cfg_offset;
  logic [ENGINES-1:0][31:0] engine_cfg_wdata;
  logic [ENGINES-1:0]      engine_cfg_done;
  logic [ENGINES-1:0]      engine_cfg_error;
  logic [ENGINES-1:0][31:0] engine_cfg_rdata;
  logic [ENGINES-1:0]      engine_probe_valid;
  logic [ENGINES-1:0][63:0] engine_probe_data;
  logic [ENGINES-1:0]      engine_probe_take;

  spine #(
    .ENGINES (ENGINES)
  ) u_spine (
    .clk                 (core_clk),
    .rst_n               (shared_rst_n),
    .step_start          (step_start),
    .step_number         (step_number),
    .sw_state            (sw_state_q),
    .sample_valid        (sample_valid),
    .sample_context      (sample_context),
    .sample_data         (sample_data),
    .sample_free         (sample_free),
    .ctx_enabled         (ctx_enabled),
    .cfg_load            (cfg_load),
    .cfg_select          (cfg_select),
    .cfg_write           (cfg_write),
    .cfg_mem             (cfg_mem),
    .cfg_offset          (cfg_offset),
    .cfg_wdata           (cfg_wdata),
    .cfg_done            (cfg_done),
    .cfg_error           (cfg_error),
    .cfg_rdata           (cfg_rdata),
    .probe_valid         (spine_probe_valid),
    .probe_data          (spine_probe_data),
    .engine_step_start   (engine_step_start),
    .engine_step_number  (engine_step_number),
    .engine_sw_sets      (engine_sw_sets),
    .engine_sample_valid (engine_sample_valid),
    .engine_sample_ctx   (engine_sample_ctx),
    .engine_sample_data  (engine_sample_data),
    .engine_sample_free  (engine_sample_free),
    .engine_ctx_enabled  (engine_ctx_enabled),
    .engine_cfg_valid    (engine_cfg_valid),
    .engine_cfg_write    (engine_cfg_write),
    .engine_cfg_mem      (engine_cfg_mem),
    .engine_cfg_offset   (engine_cfg_offset),
    .engine_cfg_wdata    (engine_cfg_wdata),
    .engine_cfg_done     (engine_cfg_done),
    .engine_cfg_error    (engine_cfg_error),
    .engine_cfg_rdata    (engine_cfg_rdata),
    .engine_probe_valid  (engine_probe_valid),
    .engine_probe_data   (engine_probe_data),
    .engine_probe_take   (engine_probe_take)
  );

  // east output
  probe_out u_probe_out (
    .clk         (core_clk),
    .rst_n       (shared_rst_n),
    .word_valid  (spine_probe_valid),
    .word        (spine_probe_data),
    .probe_valid (probe_valid),
    .probe_ready (probe_ready),
    .probe_data  (probe_data),
    .drops_clear (probe_drops_clear),
    .drops       (probe_drops)
  );

  // engines
  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    engine u_engine (
      .clk          (core_clk),
      .rst_n        (core_branch_rst_n[e]),
      .scan_en      (scan_en),
      .step_start   (engine_step_start[e]),
      .step_number  (engine_step_number[e]),
      .sw_sets      (engine_sw_sets[e]),
      .sample_valid (engine_sample_valid[e]),
      .sample_ctx   (engine_sample_ctx[e]),
      .sample_data  (engine_sample_data[e]),
      .sample_free  (engine_sample_free[e]),
      .ctx_enabled  (engine_ctx_enabled[e]),
      .cfg_valid    (engine_cfg_valid[e]),
      .cfg_write    (engine_cfg_write[e]),
      .cfg_mem      (engine_cfg_mem[e]),
      .cfg_offset   (engine_cfg_offset[e]),
      .cfg_wdata    (engine_cfg_wdata[e]),
      .cfg_done     (engine_cfg_done[e]),
      .cfg_error    (engine_cfg_error[e]),
      .cfg_rdata    (engine_cfg_rdata[e]),
      .probe_valid  (engine_probe_valid[e]),
      .probe_data   (engine_probe_data[e]),
      .probe_take   (engine_probe_take[e])
    );
  end

endmodule
