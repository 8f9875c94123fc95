// Solver engine: two circuit contexts, half a step apart, on one sequencer,
// one adaptor datapath, one Newton unit and three memories. The engine also
// routes host requests to its register block or, in the reserved slot
// cycles, to its memories, and gates the clocks of the datapath, the Newton
// unit and the step state while they have nothing to do.

module engine #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        step_start,
  input  logic [15:0] step_number,
  input  logic [5:0]  sw_sets,

  input  logic        sample_valid,
  input  logic        sample_ctx,
  input  logic [23:0] sample_data,
  output logic [1:0]  sample_free,
  output logic [1:0]  ctx_enabled,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic        cfg_mem,
  // offsets are word aligned, so bits 1:0 are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] cfg_offset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,

  output logic        probe_valid,
  output logic [63:0] probe_data,
  input  logic        probe_take
);

  // Write buffer of the wave store: pool entries plus the two staging
  // registers, all counted by the sequencer's reservation
  localparam int POOL_ENTRIES = 10;
  localparam int SLOT_PHASE = 8;

  localparam logic [1:0] TARGET_PROGRAM = 2'd0;
  localparam logic [1:0] TARGET_WAVE = 2'd1;
  localparam logic [1:0] TARGET_TABLE = 2'd2;

  // Context control and registers
  logic                 slot;
  logic                 slot_ahead;
  logic [1:0]           step_begin;
  logic [1:0][4:0]      tree_count;
  logic [1:0][2:0]      switch_set;
  logic [1:0]           first_step;
  logic [1:0][23:0]     step_sample;
  logic [1:0][9:0]      step_tag;
  logic [1:0][23:0]     root_conductance;
  logic [1:0][3:0][5:0] tap_config;
  logic [1:0]           sequencer_busy;
  logic [1:0]           words_waiting;
  logic [1:0]           step_end;
  logic [1:0][7:0]      step_length;
  logic [23:0]          root_v0;
  logic [23:0]          root_v1;
  logic [1:0]           check_request;
  logic                 check_done;
  logic                 check_ctx;
  logic                 check_pass;
  logic                 reg_done;
  logic                 reg_error;
  logic [31:0]          reg_rdata;

  context_control #(
    .SLOT_PHASE (SLOT_PHASE)
  ) u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .step_start       (step_start),
    .step_number      (step_number),
    .sw_sets          (sw_sets),
    .sample_valid     (sample_valid),
    .sample_ctx       (sample_ctx),
    .sample_data      (sample_data),
    .sample_free      (sample_free),
    .ctx_enabled      (ctx_enabled),
    .reg_valid        (cfg_valid & ~cfg_mem),
    .reg_write        (cfg_write),
    .reg_word         (cfg_offset[7:2]),
    .reg_wdata        (cfg_wdata),
    .reg_done         (reg_done),
    .reg_error        (reg_error),
    .reg_rdata        (reg_rdata),
    .slot             (slot),
    .slot_ahead       (slot_ahead),
    .step_begin       (step_begin),
    .tree_count       (tree_count),
    .switch_set       (switch_set),
    .first_step       (first_step),
    .step_sample      (step_sample),
    .step_tag         (step_tag),
    .root_conductance (root_conductance),
    .tap_config       (tap_config),
    .step_busy        (sequencer_busy | words_waiting),
    .step_end         (step_end),
    .step_length      (step_length),
    .root_v0          (root_v0),
    .root_v1          (root_v1),
    .check_request    (check_request),
    .check_done       (check_done),
    .check_ctx        (check_ctx),
    .check_pass       (check_pass)
  );

  // Host memory request, held until its memory answers
  logic        mem_pending_q;
  logic        mem_claimed_q;
  logic [1:0]  mem_target_q;
  logic        mem_write_q;
  logic [8:0]  mem_word_q;
  logic [31:0] mem_wdata_q;
  logic        mem_done_q;
  logic [31:0] mem_rdata_q;
  logic        host_claim;
  logic        coef_host_done;
  logic [31:0] coef_host_rdata;
  logic        wave_host_done;
  logic [31:0] wave_host_rdata;
  logic        table_host_done;
  logic [23:0] table_host_rdata;
  logic        mem_answer;

  assign host_claim = mem_pending_q & ~mem_claimed_q & slot_ahead & (mem_target_q != TARGET_TABLE);
  assign mem_answer = coef_host_done | wave_host_done | table_host_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_pending_q <= 1'b0;
      mem_claimed_q <= 1'b0;
      mem_target_q <= TARGET_PROGRAM;
      mem_write_q <= 1'b0;
      mem_word_q <= 9'd0;
      mem_wdata_q <= 32'd0;
      mem_done_q <= 1'b0;
      mem_rdata_q <= 32'd0;
    end else begin
      mem_done_q <= mem_answer;
      if (cfg_valid & cfg_mem) begin
        mem_pending_q <= 1'b1;
        mem_write_q <= cfg_write;
        mem_wdata_q <= cfg_wdata;
        if (cfg_offset[11]) begin
          mem_target_q <= TARGET_TABLE;
          mem_word_q <= cfg_offset[10:2];
        end else begin
          mem_target_q <= cfg_offset[10] ? TARGET_WAVE : TARGET_PROGRAM;
          mem_word_q <= {1'b0, cfg_offset[9:2]};
        end
      end else if (mem_answer) begin
        mem_pending_q <= 1'b0;
        mem_claimed_q <= 1'b0;
      end else if (host_claim) begin
        mem_claimed_q <= 1'b1;
      end
      if (mem_write_q) begin
        mem_rdata_q <= 32'd0;
      end else if (coef_host_done) begin
        mem_rdata_q <= coef_host_rdata;
      end else if (wave_host_done) begin
        mem_rdata_q <= wave_host_rdata;
      end else if (table_host_done) begin
        mem_rdata_q <= {8'd0, table_host_rdata};
      end
    end
  end

  assign cfg_done = reg_done | mem_done_q;
  assign cfg_error = reg_done & reg_error;
  assign cfg_rdata = reg_done ? reg_rdata : mem_rdata_q;

  // Clock gates. Each also runs while the reset is asserted, so that the
  // registers behind it see their reset even in a simulation whose reset
  // has no falling edge.
  logic datapath_active;
  logic newton_active;
  logic step_active;
  logic datapath_clk;
  logic newton_clk;
  logic step_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  clock_gate u_newton_gate (
    .clk         (clk),
    .enable      (newton_active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (newton_clk)
  );

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Sequencer
  logic             issue_valid;
  logic             issue_ctx;
  logic [3:0]       issue_index;
  logic             issue_down;
  logic             issue_parallel;
  logic [1:0]       issue_x_mode;
  logic [1:0]       issue_y_mode;
  logic [4:0]       issue_child1;
  logic [4:0]       issue_child2;
  logic             read_x;
  logic [7:0]       read_x_addr;
  logic             read_y;
  logic [7:0]       read_y_addr;
  logic             coef_read;
  logic [7:0]       coef_addr;
  logic             capture_valid;
  logic             capture_ctx;
  logic [3:0]       capture_index;
  logic             capture_down;
  logic [23:0]      wave_a3;
  logic             result_valid;
  logic             result_ctx;
  logic [3:0]       result_index;
  logic             result_down;
  logic [4:0]       result_child1;
  logic [4:0]       result_child2;
  logic [23:0]      result_first;
  logic [23:0]      result_second;
  logic [1:0]       write_valid;
  logic [1:0][7:0]  write_addr;
  logic [1:0]       written;
  logic [1:0]       written_ctx;
  logic             newton_start;
  logic             newton_ctx;
  logic             newton_fresh;
  logic [23:0]      newton_wave;
  logic [23:0]      newton_conductance;
  logic             newton_done;
  logic [23:0]      newton_wave_out;

  tree_sequencer #(
    .BUFFER_ENTRIES (POOL_ENTRIES + 2)
  ) u_sequencer (
    .clk                (clk),
    .step_clk           (step_clk),
    .rst_n              (rst_n),
    .step_begin         (step_begin),
    .tree_count         (tree_count),
    .switch_set         (switch_set),
    .first_step         (first_step),
    .root_conductance   (root_conductance),
    .ctx_enabled        (ctx_enabled),
    .step_busy          (sequencer_busy),
    .step_end           (step_end),
    .step_length        (step_length),
    .check_request      (check_request),
    .check_done         (check_done),
    .check_ctx          (check_ctx),
    .check_pass         (check_pass),
    .record_write       (cfg_valid & cfg_mem & cfg_write & (cfg_offset[11:10] == 2'b00)),
    .record_ctx         (cfg_offset[9]),
    .record_index       (cfg_offset[5:2]),
    .record_parallel    (cfg_wdata[13]),
    .record_children    ({cfg_wdata[12], cfg_wdata[10:7], cfg_wdata[6], cfg_wdata[4:1]}),
    .select_block       (host_claim),
    .issue_valid        (issue_valid),
    .issue_ctx          (issue_ctx),
    .issue_index        (issue_index),
    .issue_down         (issue_down),
    .issue_parallel     (issue_parallel),
    .issue_x_mode       (issue_x_mode),
    .issue_y_mode       (issue_y_mode),
    .issue_child1       (issue_child1),
    .issue_child2       (issue_child2),
    .read_x             (read_x),
    .read_x_addr        (read_x_addr),
    .read_y             (read_y),
    .read_y_addr        (read_y_addr),
    .coef_read          (coef_read),
    .coef_addr          (coef_addr),
    .capture_valid      (capture_valid),
    .capture_ctx        (capture_ctx),
    .capture_index      (capture_index),
    .capture_down       (capture_down),
    .wave_a3            (wave_a3),
    .result_valid       (result_valid),
    .result_ctx         (result_ctx),
    .result_index       (result_index),
    .result_down        (result_down),
    .result_child1      (result_child1),
    .result_child2      (result_child2),
    .result_first       (result_first),
    .result_second      (result_second),
    .written            (written),
    .written_ctx        (written_ctx),
    .newton_start       (newton_start),
    .newton_ctx         (newton_ctx),
    .newton_fresh       (newton_fresh),
    .newton_wave        (newton_wave),
    .newton_conductance (newton_conductance),
    .newton_done        (newton_done),
    .newton_wave_out    (newton_wave_out),
    .newton_active      (newton_active),
    .step_active        (step_active)
  );

  // Datapath
  logic [23:0] operand_x;
  logic [23:0] operand_y;
  logic [17:0] coefficient;
  logic        incident_valid;
  logic        incident_ctx;
  logic [3:0]  incident_index;
  logic [23:0] incident_core1;
  logic        incident_carry1;
  logic [23:0] incident_core2;
  logic        incident_carry2;

  adaptor_datapath u_datapath (
    .clk             (datapath_clk),
    .rst_n           (rst_n),
    .issue_valid     (issue_valid),
    .issue_ctx       (issue_ctx),
    .issue_index     (issue_index),
    .issue_down      (issue_down),
    .issue_parallel  (issue_parallel),
    .issue_x_mode    (issue_x_mode),
    .issue_y_mode    (issue_y_mode),
    .issue_child1    (issue_child1),
    .issue_child2    (issue_child2),
    .operand_x       (operand_x),
    .operand_y       (operand_y),
    .coefficient     (coefficient),
    .wave_a3         (wave_a3),
    .step_sample     (step_sample),
    .capture_valid   (capture_valid),
    .capture_ctx     (capture_ctx),
    .capture_index   (capture_index),
    .capture_down    (capture_down),
    .incident_valid  (incident_valid),
    .incident_ctx    (incident_ctx),
    .incident_index  (incident_index),
    .incident_core1  (incident_core1),
    .incident_carry1 (incident_carry1),
    .incident_core2  (incident_core2),
    .incident_carry2 (incident_carry2),
    .result_valid    (result_valid),
    .result_ctx      (result_ctx),
    .result_index    (result_index),
    .result_down     (result_down),
    .result_child1   (result_child1),
    .result_child2   (result_child2),
    .result_first    (result_first),
    .result_second   (result_second),
    .write_valid     (write_valid),
    .write_addr      (write_addr),
    .active          (datapath_active)
  );

  // Memories
  wave_store #(
    .POOL_ENTRIES (POOL_ENTRIES)
  ) u_wave_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_x       (read_x),
    .read_x_addr  (read_x_addr),
    .read_y       (read_y),
    .read_y_addr  (read_y_addr),
    .operand_x    (operand_x),
    .operand_y    (operand_y),
    .write_valid  (write_valid),
    .write_addr   (write_addr),
    .write_first  (result_first),
    .write_second (result_second),
    .written      (written),
    .written_ctx  (written_ctx),
    .host_claim   (host_claim & (mem_target_q == TARGET_WAVE)),
    .host_write   (mem_write_q),
    .host_addr    (mem_word_q[7:0]),
    .host_wdata   (mem_wdata_q[23:0]),
    .host_done    (wave_host_done),
    .host_rdata   (wave_host_rdata)
  );

  coef_store u_coef_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .coef_read   (coef_read),
    .coef_addr   (coef_addr),
    .coefficient (coefficient),
    .host_claim  (host_claim & (mem_target_q == TARGET_PROGRAM)),
    .host_write  (mem_write_q),
    .host_addr   (mem_word_q[7:0]),
    .host_wdata  (mem_wdata_q),
    .host_done   (coef_host_done),
    .host_rdata  (coef_host_rdata)
  );

  logic        table_read;
  logic [7:0]  table_addr;
  logic        table_grant;
  logic [47:0] table_data;

  nl_table u_nl_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot        (slot),
    .table_read  (table_read),
    .table_addr  (table_addr),
    .table_grant (table_grant),
    .table_data  (table_data),
    .host_valid  (mem_pending_q & (mem_target_q == TARGET_TABLE)),
    .host_write  (mem_write_q),
    .host_word   (mem_word_q),
    .host_wdata  (mem_wdata_q[23:0]),
    .host_done   (table_host_done),
    .host_rdata  (table_host_rdata)
  );

  root_newton u_newton (
    .clk         (newton_clk),
    .rst_n       (rst_n),
    .start       (newton_start),
    .ctx         (newton_ctx),
    .fresh       (newton_fresh),
    .wave_in     (newton_wave),
    .conductance (newton_conductance),
    .done        (newton_done),
    .wave_out    (newton_wave_out),
    .root_v0     (root_v0),
    .root_v1     (root_v1),
    .table_read  (table_read),
    .table_addr  (table_addr),
    .table_grant (table_grant),
    .table_data  (table_data)
  );

  // Probe taps
  probe_tap #(
    .INDEX (INDEX)
  ) u_probe_tap (
    .clk             (clk),
    .rst_n           (rst_n),
    .tap_config      (tap_config),
    .step_begin      (step_begin),
    .step_end        (step_end),
    .step_tag        (step_tag),
    .incident_valid  (incident_valid),
    .incident_ctx    (incident_ctx),
    .incident_index  (incident_index),
    .incident_core1  (incident_core1),
    .incident_carry1 (incident_carry1),
    .incident_core2  (incident_core2),
    .incident_carry2 (incident_carry2),
    .result_valid    (result_valid),
    .result_ctx      (result_ctx),
    .result_index    (result_index),
    .result_down     (result_down),
    .result_first    (result_first),
    .result_second   (result_second),
    .probe_valid     (probe_valid),
    .probe_data      (probe_data),
    .probe_take      (probe_take),
    .words_waiting   (words_waiting)
  );

endmodule
