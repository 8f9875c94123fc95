Bulawayo-WDF specification
==========================

Bulawayo-WDF solves wave digital filter circuits in real time for the
hardware-in-the-loop emulator chip. In each 1 us emulation step, which is 160
cycles of the 160 MHz core clock, each circuit advances by one time step.
The host loads circuit programs, coefficients and nonlinearity tables over
AHB-Lite on the 50 MHz fabric clock. Source samples arrive on a valid/ready
input, switch states come from the PWM capture block, and probe words leave on
a valid/ready output to the DAC block.

The block is one sign-off level, ``bulawayo_wdf``, implemented flat in IHP
SG13G2. What is seen at the ports and registers, the solver arithmetic and the
resets are defined in the interface document, and this specification does not
repeat them. The targets come from the Bulawayo-WDF requirements and are not
eased anywhere below.


Engines and contexts
--------------------

The block contains ``ENGINES`` identical solver engines (3 to 8, planned at
6). Each engine runs two circuit contexts, so context ``c = 2e + k`` is
context ``k`` of engine ``e``, and six engines give 12 circuits at a 1 MHz
step.

A context is a binary tree of up to 16 three-port adaptors, at most six
levels deep, over one-port leaves (resistors, capacitors, inductors and
sources). The root's free port faces one nonlinear element, a diode or a
switch body diode, described by a piecewise-linear table. The switch state of
a context selects one of 8 coefficient sets, so a switch event changes the
scattering at the next step without changing the tree.

As an example, take a half-wave rectifier feeding an RC load. Adaptor 0 joins
the load capacitor and resistor in parallel, and adaptor 1, the root, puts
the source in series with adaptor 0. The diode sits at port 3 of adaptor 1.
In each step the engine computes ``b3`` of adaptor 0 and then of adaptor 1
(the up sweep), solves the diode with two Newton iterations (the root), and
then sends waves back to the source and into adaptor 0, which passes them to
the capacitor and the resistor (the down sweep). The wave written to the
capacitor is its state for the next step.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 60

   * - Unit
     - Clock
     - Count
     - Job
   * - ``ahb_slave``
     - fabric
     - 1
     - AHB-Lite slave, control and status registers, memory windows, wait
       states and ERROR responses
   * - ``cfg_bridge``
     - both
     - 1
     - carries one outstanding request to the core by a toggle handshake with
       held data, and returns the answer the same way
   * - ``step_timer``
     - core
     - 1
     - 160-cycle step strobe and step count
   * - ``input_stage``
     - core
     - 1
     - registers ``sw_state`` and the source samples at the west edge and
       routes each sample to its context's buffer
   * - ``spine``
     - core
     - 1
     - registered broadcast of the step strobe, switch sets, samples and
       configuration, and the probe merge chain, one register stage per engine
       column
   * - ``probe_out``
     - core
     - 1
     - output FIFO of 16 words and skid buffer at the east edge, drop counter
   * - ``engine``
     - core
     - ``ENGINES``
     - one solver engine, made of the units below
   * - ``tree_sequencer``
     - core
     - per engine
     - up sweep, root and down sweep of both contexts, the scoreboard of ready
       waves, wave-store port reservation and the register copy of the tree
       records
   * - ``adaptor_datapath``
     - core
     - per engine
     - one adaptor operation issued a cycle, one 24 x 18 multiplier
   * - ``root_newton``
     - core
     - per engine
     - two Newton iterations per step, on a second 24 x 24 multiplier
   * - ``wave_store``, ``coef_store``, ``nl_table``
     - core
     - per engine
     - wrappers over the three SRAM macros, with capture registers and the
       host access path
   * - ``probe_tap``
     - core
     - per engine
     - up to four tapped ports a context

SRAMs, clock gates (sg13g2_slgcp_1) and synchronizers sit behind wrappers of
their own. Each engine gates the clocks of its datapath, Newton unit and
sequencer state while neither context is running.

Each engine has three macros, so the block has ``3 * ENGINES`` (18 at six
engines):

.. list-table::
   :header-rows: 1
   :widths: 22 36 20 22

   * - Memory
     - Macro
     - Size (um)
     - Contents
   * - program and coefficients
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - coefficient and tree record for each {context, switch set, adaptor}
   * - wave store
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - ``b3`` of each adaptor and the leaf states, 128 words a context
   * - nonlinearity table
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - 128 segments a context, current and slope

The DLY pins are tied to 1 and the BIST pins are tied inactive. Memory test
uses AHB writes and reads.


Engine pipeline
---------------

The operand loop runs from the wave-store read through the multiply and the
add back into the store. It is 8 cycles long, so an operation that depends
on another can issue 8 cycles after it.

=====  ==========  ==========================================================
Cycle  Stage       Work
=====  ==========  ==========================================================
0      issue       the sequencer picks a ready operation and drives the
                   wave-store and coefficient read addresses
1      read        macro access
2      capture     read data registered at the macro pins
3      pre-add     operand select, forwarding, sums and differences
4      multiply 1  partial products and compression
5      multiply 2  final carry-propagate add and rounding
6      post-add    add back and saturation to 24 bits
7      write       result into the write buffer and forwarded to waiting
                   operations
=====  ==========  ==========================================================

Each operation reads at most two words in its issue cycle, one on each
wave-store port, and fewer when an operand comes from a forwarding register or
the write buffer. A series adaptor's down operation reads ``a1`` and ``b3``,
and a parallel adaptor's reads ``a1`` and ``a2`` and forms its product again
on the multiplier that would otherwise stand idle. The ``a3`` of a child
adaptor waits in a forwarding register until that child issues. Results go
into a write buffer of a few entries, which retires into any free port slot
and serves reads of the words it still holds. We need the buffer because
results cannot claim a port at a fixed cycle. An operation issued 6 cycles
after another would find both ports taken by its reads in the cycle in which
the first one writes. The macro has no conflict handling, and the
sequencer does not read and write one address in the same cycle.

The sequencer keeps a register copy of each context's 16 tree records,
written when the host loads them, because the topology does not change with
the switch set. The issue stage then reads only the coefficient from the
program memory and does not wait for a record.

The Newton unit starts from the previous step's root voltage. Each iteration
reads a table segment, forms ``G (a - v)`` on its multiplier while the table
read is under way, forms the residual, looks up a reciprocal seed of
``s + G`` and multiplies by it. Its loop is about 10 cycles, and the two
iterations and the returned wave take at most 24 cycles.

Host accesses to an engine's memories use port cycles that the sequencer
reserves, one in 16 core cycles on each memory. In a reserved cycle that a
host access takes, no operation issues. A host access therefore finishes
within a fixed time whatever the trees are, and the bus cannot hang on a busy
engine.


Step schedule
-------------

The two contexts of an engine start half a step apart, context 0 at the step
edge and context 1 80 cycles later. Their roots then do not queue for the one
Newton unit, and one context's down sweep overlaps the other's up sweep. A
context's step must end within 160 cycles, and the cycle model must show
each context of the worst pairs of legal trees ending within 150, which
leaves 10 cycles of margin.

The deepest legal trees have 16 adaptors on six levels. Two of them bound
the schedule: 1, 1, 1, 2, 4 and 7 adaptors on levels one to six (wide at the
bottom), and 1, 1, 2, 3, 4 and 5. The table gives the dependency bound of one
context alone, which we get by list scheduling with one issue a cycle, 8
cycles between dependent issues, and no port limits. It counts from the first
issue. The RTL adds a fixed delay of its choice from the start edge to the first
issue.

============  ===========================  ====================  ===============
Phase         Work                          1, 1, 1, 2, 4, 7      1, 1, 2, 3, 4, 5
============  ===========================  ====================  ===============
up sweep      16 operations, root ``b3``    54                    52
              written last
root          two Newton iterations and     24                    24
              the returned ``a3``
down sweep    16 operations, leaf states    54                    52
              written last
step          first issue to last write     132                   128
============  ===========================  ====================  ===============

In the up sweep the seven level-six adaptors issue in cycles 0 to 6. Five
dependent levels follow, so the root issues no earlier than 6 + 5 x 8 = 46
and writes ``b3`` at 53. The down sweep is the mirror image. These figures are
lower bounds. Three things add to them, which only the cycle model below
measures:

* The reserved host cycles take 10 of the 160 issue slots. If all of them
  fell on the critical path of a step, it would add at most
  ``ceil(132 / 16) = 9`` cycles.
* The other context's sweep shares the issue slot and the ports. In the
  80 cycles after context 1 starts, context 0's down sweep and context 1's up
  sweep issue 32 operations between them.
* Writes need a port that the issue of that cycle leaves free.

Port use per engine in 160 cycles, counted from the adaptor equations:

==================  ==================================================  ===========
Memory              Accesses in one step of both contexts               Capacity
==================  ==================================================  ===========
wave store          64 issues of two reads at most (fewer when an       320 port
                    operand is forwarded), 32 ``b3`` writes, 34 leaf    slots, 20
                    state writes                                        reserved
program memory      at most 64 coefficient reads (none for a series     160, 10
                    up operation)                                       reserved
nonlinearity table  4 reads                                             160, 10
                                                                        reserved
Newton unit         2 jobs of at most 24 cycles, 80 cycles apart        160
==================  ==================================================  ===========

The adaptor loop itself is measured on chain trees, which have one adaptor a
level. A six-level chain takes 48 + 24 + 48 = 120 cycles by the same bound
and a five-level chain 40 + 24 + 40 = 104. The difference, 16 cycles, is two
dependent operations, one in each sweep, so the testbench reports half of it
as ``loop_cycles`` (8).

The cycle model, which is part of the reference model, runs both contexts
of an engine cycle by cycle for four step periods. It writes its schedule
report in ``model/`` when ``make model`` runs, with the
port use phase by phase and a cycle listing of one period. Its step lengths
count from the start edge to the last write and include the host slots and
the other context. It leaves out the Newton unit's table reads, which lie
inside its 24 cycles, and the probe taps, which need no port. The step
lengths in the table below are the cycle model's, not the RTL's.

======================================================  ===========  ==============
Case (cycle model)                                      Step         Margin to 150
                                                        (cycles)
======================================================  ===========  ==============
``workload`` pair (1, 1, 1, 2, 4, 7 in context 0 with   142 and 135  8
1, 1, 2, 3, 4, 5 in context 1), worst host phase
``mixed`` pair (same profiles, other kinds and          141 and 135  9
leaves), worst host phase
all 408 legal trees of 16 adaptors on six levels (51    144          6
level profiles), each with itself
the worst four of those, paired both ways, every host   145          5
phase
chains of six and of five levels, one context each      121 and 105  difference 16
======================================================  ===========  ==============

The longest ``workload`` step splits into 63 cycles of up sweep, 24 of root
and 55 of down sweep. Against the dependency bound the other context and the
host slots cost about 10 cycles, and the loop comes out at 8. In the cycle
model every context ends within 145 cycles, so the fallback of a register
file of child waves (about 1,500 flops an engine) is not needed.

The RTL's own longest step is 146 cycles, read as ``LONGEST`` by the
testbench run ``longest``, which runs every legal order of the level counts
1, 1, 2, 2, 4 and 6 in both contexts of every engine. The 146 comes with
back-to-back host reads and writes of the wave store (levels 1, 2, 1, 2, 4,
6, with some seeds), and the same tree gives 145 without host traffic, so
the margin to 150 is 4 cycles.


Clocks, resets and modes
------------------------

========  ==============  ==========  ==========  ===================  ============
Clock     Port            ``func``    ``shift``   Setup uncertainty    Hold
========  ==============  ==========  ==========  ===================  ============
core      ``core_clk``    6.25 ns     40 ns       0.19 ns              0.05 ns
fabric    ``fabric_clk``  20 ns       40 ns       0.6 ns               0.05 ns
========  ==============  ==========  ==========  ===================  ============

The two clocks are asynchronous. Timing is signed off with 5% on-chip
variation, early and late, at the slow corner (1.08 V, 125 C) for setup and
hold and at the fast corner for hold, in both modes. The kit has fast SRAM
views only at 1.32 V and -55 C, so the fast corner pairs them with the cells'
1.32 V, -40 C views.

The modes are ``func`` (``scan_en`` and ``test_mode`` at 0) and ``shift``
(both at 1). Scan is full scan with 16 chains. Chains 0 to 14 are on
``core_clk`` and chain 15 on ``fabric_clk``, so no chain mixes clocks.

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their domain. The core reset is then pipelined to
the engines so that all engines leave reset in the same cycle. Each
reset is also synchronized into the other domain, where it clears that
domain's half of ``cfg_bridge``. In ``test_mode`` each asynchronous reset
comes straight from its pin, through a mux at each engine's reset input after
the pipeline. The mux has to sit there because the pipeline registers are in
the scan chains and would otherwise clear the engines during shift. What each
reset does alone, and its minimum length, are given in the interface document
(Resets).


Floorplan
---------

The RTL was frozen at commit ``3962825``, and the outline was fixed then
from the base netlist as placed. The drop revision must fit the same
outline, and from the freeze on an RTL change needs a reason from a report,
a review or a failing test. After the freeze the base RTL was changed at
commits ``9d0abb3`` and ``0402a18`` to mend four faults that testbench runs
show (``tap_move``, ``reenable``, ``start_late`` and the bridge's timed
reset-phase simulation, ``make bridge-phase``), with the outline, pins, grid
and keep-out unchanged. All coordinates below are core coordinates in
um, with the origin at the southwest corner of the core.

The block is built with three engines (see Sizing), in a core of
2,619.84 x 1,636.74 um (1.60 to 1, 4.288 mm2) with a margin of 20.16 um
east and west and 22.68 um north and south, so the die is 2,660.16 x
1,682.10 um (4.475 mm2). Engine 0's macro stack sits at the southwest
corner, engine 1's at the southeast and engine 2's at the northwest, every
stack with its pin edges facing the spine, and the keep-out at the
northeast corner is 799 um from the nearest macro.

``flow/floorplan.py`` derived the outline from the base netlist. Its cells
come to 1.852 mm2 as placed (the netlist's cell area with the script's
allowance for scan flops and placement buffers), the nine macros to
0.650 mm2, and the keep-out to 0.120 mm2. At 60% over the core less the
keep-out the core is ``(1.852 + 0.650) / 0.60 + 0.120 = 4.290 mm2``, and at
1.6 to 1 that is ``sqrt(4.290 * 1.6) = 2.620 mm`` wide and 1.637 mm tall.
Snapped to the 0.48 um site and the 3.78 um row, that gives 2,619.84 x
1,636.74 um. The outline is now set in ``flow/flow.mk``
(``FLOORPLAN_OUTLINE``). The netlist of the freeze commit places at 60.2%
of the core less the keep-out (floorplan check on the placed design).

The plan below is the six-engine arrangement that the same script
builds at ``ENGINES`` = 6, with the figures of the architecture.

The first outline is a core of 2,900 x 1,810 um (1.60 to 1) with a 20 um
margin to the die, so the die is 2,940 x 1,850 um (5.44 mm2). The data flow is
west to east. A horizontal spine 120 um tall (y 845 to 965) runs from the
west pins to the east pins. Its west end holds ``input_stage``, its east end
``probe_out``, and the broadcast and merge registers lie in between. Engines
E0, E1 and E2 form the south row and E3, E4 and E5 the north row, each in a
tile about 965 um wide and 845 um tall.

In each tile the three macros form a stack against the outer core edge. The
nonlinearity table is outermost, then the program memory, then the wave
store, with channels of 80 um between them for the capture registers and pin
escape. Each stack is 118.78 + 80 + 118.78 + 80 + 136.97 = 534.5 um tall,
which leaves a logic band of 310 um between the stack and the spine. The
macros have all their signal pins on the bottom edge. North-row macros are
placed R0 and south-row macros MX, so that all pin edges face the spine. The wave
store, innermost, faces the datapath and sequencer, and each Newton unit sits
beside its stack next to the table's channel.

.. list-table::
   :header-rows: 1
   :widths: 10 10 24 56

   * - Engine
     - Row
     - Stack x (um)
     - Reason
   * - E0
     - south
     - 0 to 703
     - west side of its tile, to open the south column
   * - E1
     - south
     - 1,227 to 1,930
     - east side of its tile, to open the south column
   * - E2
     - south
     - 2,197 to 2,900
     - east side, so that E1's and E2's stacks do not abut
   * - E3
     - north
     - 0 to 703
     - the north row packs west, away from the keep-out
   * - E4
     - north
     - 965 to 1,668
     - west side of its tile
   * - E5
     - north
     - 1,860 to 2,563
     - starts at x 1,860 or less, so that the table and program memory clear
       the keep-out

Stacks are 703 um wide because the wave store is. The south row's stacks
occupy y 0 to 534.5 and the north row's y 1,275.5 to 1,810.

Between E0's stack and E1's stack lies the south column, x 703 to 1,227 (524
um wide), free of macros from the south edge up to the spine. It holds the
AHB slave, the bridge, the south pins and the clock entry, and the
configuration bus joins the spine there.

The keep-out for the chip's process and temperature monitor is 400 x 300 um
at the northeast corner (x 2,500 to 2,900, y 1,510 to 1,810). It holds no
cells and no routing below TopMetal1. E5's table ends at x 1,860 + 596.5 =
2,456.5, which is 43.5 um from the keep-out, and its program memory ends at
2,276.6. E5's wave store reaches x 2,563 but its top edge is at y 1,412.4, 97.6
um below the keep-out. E5's Newton unit sits in the gap after E4's table (x
1,561.5 to 1,860).

At 7 or 8 engines the tiles become four columns. The keep-out band, the top
300 um, then holds only the north row's tables and program memories, and the
wave stores lie below it. This floorplan is run at ``ENGINES`` = 3, 6 and 8
through macro placement and checked legal and clear of the keep-out.

Pins are placed by side: ``sw_state`` and ``src_*`` on the west edge,
``probe_*`` on the east edge, and ``ahb_*``, the scan ports, ``test_mode``,
the clocks and the resets on the south edge within the south column. Signals
route on Metal1 to Metal5.


Power grid
----------

The supplies are VDD and VSS. The macros' VDDARRAY pins are joined to VDD, so
the block has one power net and one ground net.

* Metal1 carries the cell rails (0.44 um, one pair for each 3.78 um row).
* Metal5 carries horizontal straps over each macro only, crossing the macro's
  Metal4 supply bars. Over each macro at least one VDD strap crosses the VDD
  bars (the lower 38.8 um of a single-port macro, 47.0 um of the wave store)
  and at least one crosses the VDDARRAY bars above them. No Metal5 strap lies
  over a channel, where the capture registers need Metal5 for routing, or
  over the keep-out.
* TopMetal1 carries vertical stripes over the whole core, the keep-out
  included, 2.2 um wide at a pitch of 25.2 um for each net, with VSS stripes
  midway between VDD stripes. They hold the block's supply pins.

TopMetal2 belongs to the top. The top's TopMetal2 straps run east to west,
and the block is fed where they cross its TopMetal1 stripes of the same net.
For sign-off we take straps at a pitch of 200 um for each net, VDD at die y
= 120 + 200 n and VSS at die y = 220 + 200 n, for every n that falls inside
the die. The feed points in the sign-off configuration (``power.sources``)
are all crossings of a VDD strap with a VDD stripe, and likewise for VSS, on
TopMetal1 at the stripe's centre line. In the fixed outline (die height
1,682.1 um) that gives 8 rows of 104 points for each net.
``scripts/power_sources.py`` writes them from the final DEF into
``signoff/bulawayo_wdf.power.toml``, and ``make power-sources`` fails when
the committed file no longer matches the layout.

The grid alone does not reach the minimum density of TopMetal1 (25% in each
200 um window), so the layout needs metal fill on it.


Clock tree
----------

The core clock enters in the south column and reaches the six tiles and the
spine over a balanced trunk from the core's centre (x 1,450, y 905). Each
tile's macro clock pins are fed early, from a point of the tree above their
capture registers' leaves, as derived under Macro read path. The fabric clock
tree stays within the south column, where all its registers are. The kit's
cells allow a fanout of 8, on clock nets too, which sets the size of the
tree's leaf clusters.


Sizes and margins
-----------------

The figures below were computed from the kit's Liberty and LEF files, or from
the requirements' estimates where they say so. The timing figures come from
small netlists of the path in question, timed in OpenSTA with the kit's
Liberty, ideal clocks and a stated clock slew and load. They stand until the
placed and routed design replaces them. Figures marked "estimate" rest on the
assumption named beside them.

Macro read path
~~~~~~~~~~~~~~~

Each read data bit goes from the macro's ``A_DOUT`` (or ``B_DOUT``) pin
straight into a capture register (sg13g2_sdfrbp_1 after scan insertion) at
the macro's pin edge. At the slow corner the path is:

* clock slew 0.15 ns at the macro and at the register,
* 10 fF on each data pin, that is the register's D pin (2.6 fF) and about
  40 um of wire at 0.17 fF/um,
* 5% late derate on the clock-to-output, 0.19 ns setup uncertainty, and the
  register's setup from its table at the data slew that the macro gives.

==============================  ============  ==========  ======  ===========  =================
Macro                           Clock to      With 5%     Setup   Slack at     With a load-
                                output (ns)   OCV (ns)    (ns)    zero skew    enable mux (ns)
==============================  ============  ==========  ======  ===========  =================
RM_IHPSG13_1P_256x32 (program)  5.20          5.46        0.31    +0.29        +0.13
RM_IHPSG13_2P_256x32 (wave)     5.33          5.60        0.31    +0.15        -0.01
RM_IHPSG13_1P_256x48 (table)    5.34          5.60        0.31    +0.15        -0.01
==============================  ============  ==========  ======  ===========  =================

The required time is 6.25 - 0.19 = 6.06 ns, so the wave store leaves
6.06 - 5.60 - 0.31 = 0.15 ns with a plain capture register. The macros'
clock-to-output moves by about 0.03 ns for each 0.1 ns of clock slew and
about 0.02 ns for each 10 fF. The kit has no flop with a load enable, so a
capture register that holds its value needs a mux in front of it
(sg13g2_mux2_1, 0.16 ns with derate), which takes the path to -0.01 ns. The path is therefore the tightest
register path in the block. Its margin at zero skew is at most 0.15 ns, and
the clock tree's variation on the two branches comes off it.

So the macros' clock pins are fed at least 0.3 ns before their capture
registers, measured by the timer with the derates applied (macro branch late,
register branch early). That leaves at least +0.29 ns with a load-enable mux
and +0.45 ns without. It costs the macro inputs 0.3 ns of setup, which they
can spare (see below), and it helps their hold.

Macro input hold
~~~~~~~~~~~~~~~~

The macros need long hold times on their inputs at the slow corner, longer
than a register's clock-to-output. The table gives the hold requirement and
the slack at zero skew for a pin driven straight from an sg13g2_sdfrbp_1
through 5 fF of wire, with 5% early derate and 0.05 ns hold uncertainty.
Clock slew is 0.15 ns at slow and 0.08 ns at fast, and the data slew is what
the register gives.

===========================  =========  ============  =========  ============
Pins                         Hold slow  Slack slow    Hold fast  Slack fast
===========================  =========  ============  =========  ============
address, all macros          0.87       -0.54         0.36       -0.26
data and mask, program       0.87       -0.56         0.34       -0.24
data and mask, wave store    0.99       -0.67         0.38       -0.27
data and mask, table         1.04       -0.73         0.40       -0.30
WEN, REN, MEN                0.44       -0.17         0.21       -0.12
===========================  =========  ============  =========  ============

All times are in ns, and each row gives the worst pin of its group. The
register's earliest arrival is 0.37 ns at slow and 0.15 ns at fast. Both
corners need about the same delay in cells, because a delay cell slows down
with the corner as the hold requirement does.

With the macro clock 0.3 ns early at slow, the worst deficit is 0.73 - 0.30
= 0.43 ns. One sg13g2_dlygate4sd3_1 gives 0.625 ns at slow and 0.269 ns at
fast, or 0.59 and 0.26 ns after the early derate. A clock buffer takes about
0.4 times as long at the fast corner (sg13g2_buf_1 at 0.059 against 0.147 ns),
so we take the early offset there as about 0.12 ns (estimate).
One delay cell on each address, data and mask pin then gives:

* slow: -0.73 + 0.30 + 0.59 = +0.17 ns for the table's data and mask, more
  elsewhere,
* fast: -0.30 + 0.12 + 0.26 = +0.08 ns.

The control pins pass at slow with the early clock alone (+0.13 ns) and are
about even at fast, where the flow's hold repair may add a buffer.

In the wrappers the program memory's and wave store's masks are tied high
and have no hold check. That leaves 224 pins an engine that logic drives (32
address, 144 data and 48 table mask), so about 1,344 delay cells at six
engines, 0.022 mm2 at 16.33 um2 each. If all masks were driven, it would be
320 an engine, 1,920 cells and 0.031 mm2. The setup cost is small. An address
path keeps over 5 ns for its logic after the early clock, the delay cell and
the launch register, because the macros' address and data setup is negative
at the slow corner (-0.64 ns for the address).

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the block's registers. The
outside share is the port delay in the constraints. The inside share is what
remains of the period after the setup uncertainty. Inputs are driven by
sg13g2_buf_4 and outputs loaded with 20 fF. Each port register sits at
its pin edge, within about 100 um of wire (17 fF).

===========================  =======  ========  ========  ===========  ========
Ports                        Clock    Outside   Inside    Inside path  Margin
===========================  =======  ========  ========  ===========  ========
``sw_state`` in              core     2.5       3.56      0.34         3.22
``src_valid``, ``src_data``  core     2.8       3.26      0.34         2.92
``src_ready`` out            core     2.8       3.26      0.70         2.56
``probe_ready`` in           core     3.4       2.66      0.34         2.32
``probe_valid``,             core     3.4       2.66      0.70         1.96
``probe_data`` out
``ahb_*`` in and out         fabric   9.0       10.4
all ports in ``shift``       both     10.0      >= 29.4
===========================  =======  ========  ========  ===========  ========

All times are in ns. An inside input path is the driver's wire delay and the
register's setup (0.32 ns). An inside output path is the register's
clock-to-output (0.47 ns) and an sg13g2_buf_4 into 37 fF (0.24 ns), at the
slow corner with derates. The probe outputs have the least margin because
the DAC block is across the die. The AHB paths have no figure yet because
their inside logic (decode and read mux) is not placed.

Clock crossings
~~~~~~~~~~~~~~~

Each path between the two clocks lands on a synchronizer or on data held
stable behind one. Each direction is bounded by ``set_max_delay`` of one core
period (6.25 ns) with ``-ignore_clock_latency``, and hold is not checked
between the clocks. The bound is safe for the bridge's held data. The data is
launched no later than the request toggle. The toggle is seen after two
destination flops, and the data is registered at the edge after that, which is
at least two destination periods after launch (12.5 ns in the core and 40 ns
in the fabric). A data path within 6.25 ns therefore has at least one core
period of margin. The same bound holds the reset pins to the synchronizers.

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

The macro area comes from the kit's LEF sizes:

=====================  ==========  ==========================
Macro                  Area (um2)  Requirements' estimate
=====================  ==========  ==========================
program memory         49,488      0.05 mm2
wave store             96,267      about 0.08 mm2
nonlinearity table     70,850      about 0.06 mm2
one engine             216,605     0.19 mm2
six engines            1.300 mm2   1.15 mm2
=====================  ==========  ==========================

The kit's macros are about 13% larger than the requirements' estimate
(1.30 against 1.15 mm2 at six engines). The cell
area is taken as 1.8 mm2, the requirements' estimate for about 100,000 cells
(estimate, until synthesis gives the real figure). At 60% utilization over
the core less the keep-out, the core area is
``(1.8 + 1.300) / 0.60 + 0.12 = 5.29 mm2``. At 1.6 to 1 that is
``sqrt(5.29 / 1.6) = 1.82 mm`` tall and 2.91 mm wide. We round it to 2,900 x
1,810 um. The core less the keep-out is then 5.249 - 0.120 = 5.129 mm2, and
utilization is 3.100 / 5.129 = 60.4% (macros 25.3%, cells 35.1%).

The sizing rule below holds the cell count near 100,000 whatever
``ENGINES`` becomes, so the cell area stays near 1.8 mm2 and only the macro
area changes:

=========  ===========  ================  =====================  ===========
ENGINES    Macros       Core at 60% and   Core (um)              Die (mm2)
           (mm2)        1.6:1 (mm2)
=========  ===========  ================  =====================  ===========
3          0.650        4.20              2,593 x 1,621          4.37
6          1.300        5.29              2,908 x 1,818          5.48
8          1.733        6.01              3,100 x 1,938          6.21
=========  ===========  ================  =====================  ===========

All three stay under the requirements' 7 mm2. If instead the cell area
grew with the engine count (0.3 mm2 an engine), 8 engines would need a die
of 7.23 mm2 at 60%, over the limit. At the same time they would give about
133,000 cells, which the sizing rule would not choose.

The drop revision adds about 8% of logic. In the same outline that gives
(1.8 x 1.08 + 1.300) / 5.129 = 63% before repair and clock tree (estimate).
The requirements expect it to end near 65%.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of the supply on each rail (VDD and VSS), measured from the
feed points above. That is 32.4 mV at 1.08 V (slow corner) and 36 mV at
1.20 V (typical corner), and both corners must meet it. The sign-off run
checks one corner at a time, so each corner gets a run. The block's 3% is its
share alone. The top's drop to the feed points comes on top of it, and the
chip team budgets that separately.

We estimate the drop of the grid itself from the kit's sheet and via
resistances, for power spread evenly at 0.1 W/mm2 (estimate, for scale
only). The real power comes from the sign-off power run on the workload.

==========================================  ==========================  ========
Part                                        Basis                       mV
==========================================  ==========================  ========
Metal1 rail between vias 25.2 um apart      0.135 ohm/sq, 0.44 um wide  0.01
Via stack Metal1 to TopMetal1               4 layers of 5 cuts at 20    0.16
                                            ohm, 2 TopVia1 cuts at 4
                                            ohm (18 ohm)
TopMetal1 stripe between feed points 200    0.021 ohm/sq, 2.2 um wide   0.11
um apart
total                                                                   0.28
==========================================  ==========================  ========

The rail part falls with the square of the stripe pitch and the other two
with the pitch itself, so a pitch of 75.6 um would give 0.89 mV. On that
basis the grid reaches 3% only near 11 W/mm2 of evenly spread power.
The evenly spread case is far from the limit, so the real drop will come
from where the power concentrates, at the macros and the datapaths beside
them. A strap pitch of 200 um is not the limit, since
the TopMetal1 part grows with the square of the pitch (0.44 mV at 400 um).

Sizing
~~~~~~

``ENGINES`` (3 to 8) is set after the first synthesis to the value whose cell
count comes nearest 100,000. The table gives the counts that decided it,
from the synthesis of the RTL at commit ``6209d77`` (tools/README.rst has the
run). Five, seven and eight engines were not synthesized, since each engine
adds about 32,500 cells. The macro columns follow from ``3 * ENGINES``.

=========  ==================  ======  ============
ENGINES    Synthesized cells   Macros  Macro area
                                       (mm2)
=========  ==================  ======  ============
3          102,240             9       0.650
4          134,854             12      0.866
5          not run             15      1.083
6          199,920             18      1.300
7          not run             21      1.516
8          not run             24      1.733
=========  ==================  ======  ============

So the block is built with three engines, six contexts and nine SRAM macros.
An engine is about 1.7 times the cell area that the requirements' estimate
of 1.8 mm2 for six engines implies, so six engines would need about
3.0 mm2 of cells, twice the planned count, and would not fit the 7 mm2
outline at 60% utilization. Three engines serve six circuits at a 1 us step.

The sign-off command fits about 150,000 synthesized cells at this node in one
level. A netlist over that is a sizing fault, fixed by a lower ``ENGINES``.


Drop revision
-------------

The drop revision changes only what a probe word carries. Each tapped port
reports its voltage ``v = (a + b) / 2`` and its current ``i = G (a - b) / 2``
instead of its two waves, where ``G`` is the port's conductance, loaded by
the host into the wave store for every tap and switch set. The interface
document (Drop revision) gives the word, the conductance words and the ID.
The base revision is frozen, keeps sending waves and is delivered as well.
Ports, pins, registers, memories, the step schedule, the resets, the outline
and the power grid are the same in both.

Probe path
~~~~~~~~~~

Each engine gets one signed 25 x 24 multiplier on the down-sweep path. It
takes the down-sweep result of a tapped port from the write stage of the
operand pipeline, beside the wave ``a`` that the tap register kept from the
up sweep, so it sits off the operand loop. In the cycle model the path has
five stages:

=====  ===============  ======================================================
Stage  Name             Work
=====  ===============  ======================================================
0      read             the tap is picked and its conductance word read from
                        the wave store (below)
1      sum              ``s = a + b`` and ``d = a - b`` at 25 bits, ``v`` is
                        ``s`` shifted right by one
2      multiply 1       partial products of ``G * d`` and compression
3      multiply 2       final add
4      round and limit  add 65536, shift right by 17, limit to 24 bits, word
                        into the engine's probe FIFO
=====  ===============  ======================================================

The multiplier has two pipeline stages like the base's coefficient and
Newton multipliers, so each register path fits the 6.25 ns period. The RTL
may add stages: the last probe word of a step is queued by cycle 153 after
its start edge in the cycle model, and the next start edge of the same
context is at cycle 160, so the path has 7 cycles to spare.
In the RTL the read takes two cycles, the word's and the capture
register's, and multiply 2 also rounds and limits, so stages 3 and 4 share
one register (eco/drop/README.rst).

Widths. ``a`` and ``b`` lie from -2^23 to 2^23 - 1, so ``s`` lies from
-2^24 to 2^24 - 2 and ``d`` from -(2^24 - 1) to 2^24 - 1. Both need 25
bits, and neither can be limited first: at 24 bits, ``a = b = 8388607``
would give ``s = -2`` and ``v = -1``. ``v = floor(s / 2)`` lies from -2^23
to 2^23 - 1, so ``v`` never saturates. A signed 25 x 24 product needs 49 bits
in general, because (-2^24)(-2^23) = 2^47. Here ``d`` never reaches -2^24, so
``|G d| <= 2^23 (2^24 - 1) = 2^47 - 2^23``, and with the rounding constant
the sum stays below 2^47. It fits 48 bits for any conductance word, negative
ones included. After the shift by 17 the value has 31 bits, and the limit
to 24 bits looks at bits 47:40 of the product.

Conductance reads
~~~~~~~~~~~~~~~~~

A tap's product reads its conductance word from the wave store when the
tap is picked for the multiplier, after its wave out has come: the word of
the tap for the switch set that the step took at its start edge. The read
takes a port slot that neither the issue, the host slot nor the write
buffer takes, and a tap is picked only in a cycle with such a slot, one tap
a cycle. The word is in the port's capture register two cycles later, when
the tap's sum and difference are formed, and one conductance register an
engine holds it for multiply 1, so no conductance is held for a whole step.
Reads that take only leftover slots cannot delay an issue, so the step
length and the loop stay as in the base. What has to be shown is that the
picks still find slots soon enough for every step's words to be queued
before the next start edge of the same context, 160 cycles after its own.

The cycle model's drop mode (``cycle_model.py --drop``, output in
``model/schedule_report_drop.txt``) runs the base schedule with the picks
added at the lowest priority and the probe path above, with all four taps
of every step on its last down operation, so that the four picks queue
behind each other. The figures below are from that report, which ``make
model`` writes:

======================================================  =====  ======  =======  ===============
Case (cycle model, drop mode)                           Step   Wait    Last     Schedule
                                                                       probe
                                                                       word
======================================================  =====  ======  =======  ===============
``workload`` pair, all 16 host phases                   142    3       152      same as base
``mixed`` pair, all 16 host phases                      141    3       151      same as base
all 408 legal trees of 16 adaptors, each with itself,   144    6       153      same as base
host phases 0 and 8
chains of six and five levels                           121,   --      within   same as base
                                                        105            160
======================================================  =====  ======  =======  ===============

Step is the longest step in cycles, wait the most cycles that a step's four
picks lost to busy port slots beyond one pick a cycle, and last probe word
the cycle, from the start edge, in which the step's fourth word is queued.
"Same as base" means that every operation issues in the same cycle as in
the base schedule. The loop stays at 8 cycles (the chains still differ by
16), and every step ends within 150 cycles.

Cost
~~~~

Per engine the drop adds the multiplier and its pipeline registers. The
conductance words need one register an engine, since each is read for its
product.
Each tap keeps its two waves in the base's registers and then reuses them,
``v`` over ``a`` when its product starts and ``i`` over ``b`` when the
product lands, so the current needs no register of its own. The
requirements put the drop at about 8% more logic. Synthesized from the RTL
of commit ``0402a18``, the drop has 114,735 cells against the base's
102,662 (11.8% more) and 16,312 registers against 15,790, with 1.719 mm2 of
standard cells against 1.582 mm2 (8.6% more). Besides the multiplier, the
patch adds the tap's pick of one product a cycle with its conductance read,
and a queue for taps whose results come in the same cycle. In the fixed
outline the drop's layout of release 1.4, built at commit ``c8c51eb``,
places at 64.1% and ends at 65.4% (``make utilization REVISION=drop``), near
the 65% that the requirements expect (runs/area_recovery.rst).

How the drop is built
~~~~~~~~~~~~~~~~~~~~~

The base RTL in ``rtl/`` does not change. The drop's difference is one
patch, ``eco/drop/probe_vi.patch``, which ``make drop-rtl`` applies to a copy
of ``rtl/`` in ``build/drop/rtl``. ``design_drop.json`` lists the drop's
files from there and its testbench runs. The testbench is shared by both
revisions and runs the drop's cases from ``tests/cases/drop`` with
``+revision=drop``, which ``make bench REVISION=drop`` passes (tb/README.rst).
