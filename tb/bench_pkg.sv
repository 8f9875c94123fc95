// Address map, access rules and small functions common to the testbench modules

`timescale 1ns/1ps

package bench_pkg;

  // top registers
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STEP        = 16'h0010;
  localparam logic [15:0] ADDR_PROBE_DROPS = 16'h0014;
  localparam logic [15:0] ADDR_CONTROL     = 16'h0018;
  localparam logic [31:0] ID_BASE          = 32'h5744_0000;
  localparam logic [31:0] ID_DROP          = 32'h0000_0100;

  // timing of a step
  localparam int STEP_CYCLES = 160;
  localparam int FIRST_START = 8;
  localparam int HALF_STEP   = 80;

  // STATUS fields
  localparam int STATUS_OVERRUN  = 8;
  localparam int STATUS_REFUSED  = 9;
  localparam int STATUS_RUNNING  = 10;

  // leaf codes and child fields of a tree record
  localparam logic [1:0] LEAF_RESISTOR  = 2'd0;
  localparam logic [1:0] LEAF_CAPACITOR = 2'd1;
  localparam logic [1:0] LEAF_INDUCTOR  = 2'd2;
  localparam logic [1:0] LEAF_SOURCE    = 2'd3;

  // how the slave must answer a transfer, from the address map alone
  typedef enum int {
    ACCESS_ERROR,
    ACCESS_ID,
    ACCESS_CORE
  } access_e;

  // expected outcome that a caller attaches to a transfer
  typedef enum int {
    CHECK_NONE,
    CHECK_DATA,
    CHECK_ERROR,
    CHECK_OKAY,
    CHECK_STEP
  } check_e;

  // probe sink modes and ready patterns
  typedef enum int {
    SINK_EXPECT,
    SINK_OVERFLOW,
    SINK_RECORD
  } sink_mode_e;

  typedef enum int {
    READY_ALWAYS,
    READY_SPARSE
  } ready_e;

  // revision under test: +revision=drop for the drop, else the base
  function automatic logic drop_revision();
    string revision;
    return $value$plusargs("revision=%s", revision) && revision == "drop";
  endfunction

  function automatic logic [31:0] id_base();
    return drop_revision() ? ID_BASE + ID_DROP : ID_BASE;
  endfunction

  // conductance word of tap t in switch set s, wave-store slot 48 + 4s + t
  function automatic int conductance_slot(int set, int tap);
    return 48 + 4 * set + tap;
  endfunction

  function automatic logic [15:0] engine_register(int engine, int offset);
    return 16'(32'h1000 + 32'h100 * engine + offset);
  endfunction

  function automatic logic [15:0] ctrl_addr(int engine, int k);
    return engine_register(engine, 4 * k);
  endfunction

  function automatic logic [15:0] tree_addr(int engine, int k);
    return engine_register(engine, 8 + 4 * k);
  endfunction

  function automatic logic [15:0] status_addr(int engine, int k);
    return engine_register(engine, 16 + 4 * k);
  endfunction

  function automatic logic [15:0] root_v_addr(int engine, int k);
    return engine_register(engine, 24 + 4 * k);
  endfunction

  function automatic logic [15:0] tap_addr(int engine, int k, int tap);
    return engine_register(engine, 32 + 16 * k + 4 * tap);
  endfunction

  function automatic logic [15:0] root_g_addr(int engine, int k, int set);
    return engine_register(engine, 64 + 32 * k + 4 * set);
  endfunction

  function automatic logic [15:0] program_addr(int engine, int k, int set, int adaptor);
    return 16'(32'h8000 + 32'h1000 * engine + 4 * (128 * k + 16 * set + adaptor));
  endfunction

  function automatic logic [15:0] wave_addr(int engine, int k, int slot);
    return 16'(32'h8000 + 32'h1000 * engine + 32'h400 + 4 * (128 * k + slot));
  endfunction

  function automatic logic [15:0] table_addr(int engine, int k, int segment, int high_half);
    return 16'(32'h8000 + 32'h1000 * engine + 32'h800 + 8 * (128 * k + segment) + 4 * high_half);
  endfunction

  // Answer class of a transfer under the address map. Engines below 1 means
  // the count is not known yet, and every engine address is taken as present.
  function automatic access_e classify(logic [15:0] addr, logic write, logic [2:0] size, int engines);
    int engine;
    int offset;
    if (size != 3'd2 || addr[1:0] != 2'b00) begin
      return ACCESS_ERROR;
    end
    if (addr == ADDR_ID) begin
      return write ? ACCESS_ERROR : ACCESS_ID;
    end
    if (addr == ADDR_STEP) begin
      return write ? ACCESS_ERROR : ACCESS_CORE;
    end
    if (addr == ADDR_PROBE_DROPS || addr == ADDR_CONTROL) begin
      return ACCESS_CORE;
    end
    if (addr < 16'h1000) begin
      return ACCESS_ERROR;
    end
    if (addr < 16'h2000) begin
      engine = (int'(addr) - 32'h1000) / 32'h100;
      offset = int'(addr[7:0]);
      if (engines > 0 && engine >= engines) begin
        return ACCESS_ERROR;
      end
      if (offset >= 32'h80) begin
        return ACCESS_ERROR;
      end
      if (offset == 32'h18 || offset == 32'h1c) begin
        return write ? ACCESS_ERROR : ACCESS_CORE;
      end
      return ACCESS_CORE;
    end
    if (addr < 16'h8000) begin
      return ACCESS_ERROR;
    end
    engine = (int'(addr) - 32'h8000) / 32'h1000;
    if (engines > 0 && engine >= engines) begin
      return ACCESS_ERROR;
    end
    return ACCESS_CORE;
  endfunction

  // tree record word of the program memory
  function automatic logic [31:0] program_word(logic [17:0] coefficient, logic parallel,
                                               logic [5:0] port1, logic [5:0] port2);
    return {coefficient, parallel, port1, port2, 1'b0};
  endfunction

  function automatic logic [5:0] child_adaptor(int index);
    return {2'b10, 4'(index)};
  endfunction

  function automatic logic [5:0] child_leaf(logic [1:0] code);
    return {4'b0000, code};
  endfunction

  // first rising core_clk edge of step n, counted from the end of a core reset
  function automatic longint step_edge(longint step);
    return FIRST_START + STEP_CYCLES * step;
  endfunction

  // step number that has begun at a core edge count
  function automatic longint step_at(longint count);
    if (count < FIRST_START) begin
      return 0;
    end
    return (count - FIRST_START) / STEP_CYCLES;
  endfunction

  // xorshift generator, so that runs repeat in every simulator for a seed
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    logic [31:0] x;
    x = (state == 32'd0) ? 32'h1234_5678 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state = x;
    return x;
  endfunction

  function automatic int random_below(inout logic [31:0] state, input int limit);
    logic [31:0] value;
    value = next_random(state);
    return int'(value % 32'(limit));
  endfunction

endpackage
