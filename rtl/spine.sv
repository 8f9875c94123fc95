// Registered spine between the west inputs, the engines and the east output.
// Each broadcast passes one register per engine column, so an engine in column
// c sees the step strobe, step number, switch sets and samples c + 1 cycles
// after the input registers. Probe words travel east through one slot per
// column, and a column adds an engine's word only when the slot from the west
// is empty.

module spine #(
  parameter int unsigned ENGINES = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // west inputs
  input  logic                          step_start,
  input  logic [15:0]                   step_number,
  input  logic [6*ENGINES-1:0]          sw_state,
  input  logic                          sample_valid,
  input  logic [3:0]                    sample_context,
  input  logic [23:0]                   sample_data,
  output logic [2*ENGINES-1:0]          sample_free,
  output logic [2*ENGINES-1:0]          ctx_enabled,

  // configuration bus from the bridge
  input  logic                          cfg_load,
  input  logic [ENGINES-1:0]            cfg_select,
  input  logic                          cfg_write,
  input  logic                          cfg_mem,
  input  logic [11:0]                   cfg_offset,
  input  logic [31:0]                   cfg_wdata,
  output logic [ENGINES-1:0]            cfg_done,
  output logic                          cfg_error,
  output logic [31:0]                   cfg_rdata,

  // east output
  output logic                          probe_valid,
  output logic [63:0]                   probe_data,

  // engines
  output logic [ENGINES-1:0]            engine_step_start,
  output logic [ENGINES-1:0][15:0]      engine_step_number,
  output logic [ENGINES-1:0][5:0]       engine_sw_sets,
  output logic [ENGINES-1:0]            engine_sample_valid,
  output logic [ENGINES-1:0]            engine_sample_ctx,
  output logic [ENGINES-1:0][23:0]      engine_sample_data,
  input  logic [ENGINES-1:0][1:0]       engine_sample_free,
  input  logic [ENGINES-1:0][1:0]       engine_ctx_enabled,
  output logic [ENGINES-1:0]            engine_cfg_valid,
  output logic [ENGINES-1:0]            engine_cfg_write,
  output logic [ENGINES-1:0]            engine_cfg_mem,
  output logic [ENGINES-1:0][11:0]      engine_cfg_offset,
  output logic [ENGINES-1:0][31:0]      engine_cfg_wdata,
  input  logic [ENGINES-1:0]            engine_cfg_done,
  input  logic [ENGINES-1:0]            engine_cfg_error,
  input  logic [ENGINES-1:0][31:0]      engine_cfg_rdata,
  input  logic [ENGINES-1:0]            engine_probe_valid,
  input  logic [ENGINES-1:0][63:0]      engine_probe_data,
  output logic [ENGINES-1:0]            engine_probe_take
);

  // Engines 0 to SOUTH-1 form the south row and the rest the north row, both
  // from west to east, so column c holds north engine SOUTH + c and, where
  // c < SOUTH, south engine c.
  localparam int unsigned SOUTH   = ENGINES / 2;
  localparam int unsigned COLUMNS = ENGINES - SOUTH;

  function automatic int unsigned column_of(int unsigned engine);
    return (engine < SOUTH) ? engine : engine - SOUTH;
  endfunction

  // column registers
  logic [COLUMNS-1:0]         step_start_q;
  logic [COLUMNS-1:0][15:0]   step_number_q;
  logic [COLUMNS-1:0]         sample_valid_q;
  logic [COLUMNS-1:0][3:0]    sample_context_q;
  logic [COLUMNS-1:0][23:0]   sample_data_q;
  logic [COLUMNS-1:0]         cfg_write_q;
  logic [COLUMNS-1:0]         cfg_mem_q;
  logic [COLUMNS-1:0][11:0]   cfg_offset_q;
  logic [COLUMNS-1:0][31:0]   cfg_wdata_q;
  logic [COLUMNS-1:0]         cfg_error_q;
  logic [COLUMNS-1:0][31:0]   cfg_rdata_q;
  logic [COLUMNS-1:0]         probe_valid_q;
  logic [COLUMNS-1:0][63:0]   probe_data_q;

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column

    localparam int unsigned NORTH = SOUTH + c;
    localparam bit HAS_SOUTH = c < SOUTH;

    logic        previous_start;
    logic [15:0] previous_number;
    logic        previous_sample_valid;
    logic [3:0]  previous_sample_context;
    logic [23:0] previous_sample_data;
    logic        previous_probe_valid;
    logic [63:0] previous_probe_data;

    if (c == 0) begin : gen_west
      assign previous_start          = step_start;
      assign previous_number         = step_number;
      assign previous_sample_valid   = sample_valid;
      assign previous_sample_context = sample_context;
      assign previous_sample_data    = sample_data;
      assign previous_probe_valid    = 1'b0;
      assign previous_probe_data     = '0;
    end else begin : gen_chain
      assign previous_start          = step_start_q[c-1];
      assign previous_number         = step_number_q[c-1];
      assign previous_sample_valid   = sample_valid_q[c-1];
      assign previous_sample_context = sample_context_q[c-1];
      assign previous_sample_data    = sample_data_q[c-1];
      assign previous_probe_valid    = probe_valid_q[c-1];
      assign previous_probe_data     = probe_data_q[c-1];
    end

    // step strobe, step number and samples
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_start_q[c]   <= 1'b0;
        step_number_q[c]  <= '0;
        sample_valid_q[c] <= 1'b0;
      end else begin
        step_start_q[c]   <= previous_start;
        step_number_q[c]  <= previous_number;
        sample_valid_q[c] <= previous_sample_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (previous_sample_valid) begin
        sample_context_q[c] <= previous_sample_context;
        sample_data_q[c]    <= previous_sample_data;
      end
    end

    // The bridge loads every column at once, so that each engine sees a
    // request one cycle after the bridge takes it.
    always_ff @(posedge clk) begin
      if (cfg_load) begin
        cfg_write_q[c]  <= cfg_write;
        cfg_mem_q[c]    <= cfg_mem;
        cfg_offset_q[c] <= cfg_offset;
        cfg_wdata_q[c]  <= cfg_wdata;
      end
    end

    // answers of this column's engines
    logic        column_error;
    logic [31:0] column_rdata;

    if (HAS_SOUTH) begin : gen_south_answer
      assign column_error = (engine_cfg_done[c] && engine_cfg_error[c])
                         || (engine_cfg_done[NORTH] && engine_cfg_error[NORTH]);
      assign column_rdata = (engine_cfg_done[c] ? engine_cfg_rdata[c] : '0)
                          | (engine_cfg_done[NORTH] ? engine_cfg_rdata[NORTH] : '0);
    end else begin : gen_north_answer
      assign column_error = engine_cfg_done[NORTH] && engine_cfg_error[NORTH];
      assign column_rdata = engine_cfg_done[NORTH] ? engine_cfg_rdata[NORTH] : '0;
    end

    always_ff @(posedge clk) begin
      cfg_error_q[c] <= column_error;
      cfg_rdata_q[c] <= column_rdata;
    end

    // probe merge: the slot from the west first, then south, then north
    logic        south_offer;
    logic [63:0] south_word;
    logic        north_offer;
    logic [63:0] north_word;

    // The engine does not know its own number, so the column writes it into
    // the context field of the word (bits 63:61, with k in bit 60).
    if (HAS_SOUTH) begin : gen_south_probe
      assign south_offer          = engine_probe_valid[c];
      assign south_word           = {3'(c), engine_probe_data[c][60:0]};
      assign engine_probe_take[c] = !previous_probe_valid && south_offer;
    end else begin : gen_no_south_probe
      assign south_offer = 1'b0;
      assign south_word  = '0;
    end

    assign north_offer              = engine_probe_valid[NORTH];
    assign north_word               = {3'(NORTH), engine_probe_data[NORTH][60:0]};
    assign engine_probe_take[NORTH] = !previous_probe_valid && !south_offer && north_offer;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        probe_valid_q[c] <= 1'b0;
      end else begin
        probe_valid_q[c] <= previous_probe_valid || south_offer || north_offer;
      end
    end

    always_ff @(posedge clk) begin
      if (previous_probe_valid) begin
        probe_data_q[c] <= previous_probe_data;
      end else if (south_offer) begin
        probe_data_q[c] <= south_word;
      end else if (north_offer) begin
        probe_data_q[c] <= north_word;
      end
    end

  end

  // per engine
  logic [ENGINES-1:0]       cfg_valid_q;
  logic [ENGINES-1:0]       cfg_done_q;
  logic [ENGINES-1:0][1:0]  free_near_q;
  logic [ENGINES-1:0][1:0]  free_far_q;
  logic [ENGINES-1:0][1:0]  enabled_near_q;
  logic [ENGINES-1:0][1:0]  enabled_far_q;

  for (genvar e = 0; e < ENGINES; e++) begin : gen_per_engine

    localparam int unsigned COLUMN = column_of(e);

    // as many stages as the step strobe
    logic [COLUMN:0][5:0] sw_delay_q;

    always_ff @(posedge clk) begin
      sw_delay_q[0] <= sw_state[6*e +: 6];
      for (int d = 1; d <= COLUMN; d++) begin
        sw_delay_q[d] <= sw_delay_q[d-1];
      end
    end

    assign engine_step_start[e]   = step_start_q[COLUMN];
    assign engine_step_number[e]  = step_number_q[COLUMN];
    assign engine_sw_sets[e]      = sw_delay_q[COLUMN];
    assign engine_sample_valid[e] = sample_valid_q[COLUMN] && sample_context_q[COLUMN][3:1] == 3'(e);
    assign engine_sample_ctx[e]   = sample_context_q[COLUMN][0];
    assign engine_sample_data[e]  = sample_data_q[COLUMN];
    assign engine_cfg_valid[e]    = cfg_valid_q[e];
    assign engine_cfg_write[e]    = cfg_write_q[COLUMN];
    assign engine_cfg_mem[e]      = cfg_mem_q[COLUMN];
    assign engine_cfg_offset[e]   = cfg_offset_q[COLUMN];
    assign engine_cfg_wdata[e]    = cfg_wdata_q[COLUMN];

  end

  // configuration strobes and answers, and the returns to the input stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q    <= '0;
      cfg_done_q     <= '0;
      free_near_q    <= '0;
      free_far_q     <= '0;
      enabled_near_q <= '0;
      enabled_far_q  <= '0;
    end else begin
      cfg_valid_q    <= cfg_load ? cfg_select : '0;
      cfg_done_q     <= engine_cfg_done;
      free_near_q    <= engine_sample_free;
      free_far_q     <= free_near_q;
      enabled_near_q <= engine_ctx_enabled;
      enabled_far_q  <= enabled_near_q;
    end
  end

  assign sample_free = free_far_q;
  assign ctx_enabled = enabled_far_q;
  assign cfg_done    = cfg_done_q;
  assign cfg_error   = |cfg_error_q;

  always_comb begin
    cfg_rdata = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      cfg_rdata = cfg_rdata | cfg_rdata_q[c];
    end
  end

  assign probe_valid = probe_valid_q[COLUMNS-1];
  assign probe_data  = probe_data_q[COLUMNS-1];

endmodule
