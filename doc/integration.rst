Bulawayo-WDF integration notes
==============================

Bulawayo-WDF is delivered to chip integration as one hardened block,
``bulawayo_wdf``, laid out flat in IHP SG13G2 with three engines and nine
SRAM macros. The top places it, feeds it from TopMetal2, places the process
and temperature monitor in its keep-out, and connects its ports to the PWM
capture block, the source stream, the DAC block and the fabric's AHB-Lite
interconnect. What is seen at the ports is defined in the interface
document, and the design in the specification.

Two revisions are delivered from the same floorplan. The base revision is
the RTL in ``rtl/``. The drop revision adds the probe taps of port voltages
and currents. Outline, pins, keep-out and power grid are the same in both, and
placement and clock tree are rebuilt for each.

The figures below come from the final layouts of release 1.4: the base and
drop layouts of the RTL of commit ``0402a18`` (base netlist sha1
``260742cd945d``), built at commit ``c8c51eb``. Unless a figure says
otherwise, it is the base revision's, and the drop revision's own figures
are given beside it where they differ. Figures of the views come from
``make handoff`` and ``make handoff-check`` on these layouts. Both
revisions passed sign-off in the release runs of ``make signoff``
(runs/signoff_full.rst, Release 1.4).


Views
-----

``make handoff`` builds the views of one revision from its final layout
into ``build/handoff/REVISION/``, and ``make handoff REVISION=drop`` builds
the drop revision's. The layout must have been built first (``make synth
place cts route eco final``).

=============================  ===============================================
View                           Contents
=============================  ===============================================
``bulawayo_wdf.gds``           the final GDS, with the kit's SRAM layouts
``bulawayo_wdf.lef``           outline, signal pins, TopMetal1 supply pins and
                               obstructions
``bulawayo_wdf_slow.lib``      timing view at 1.08 V, 125 C, maximum RC
``bulawayo_wdf_fast.lib``      timing view at 1.32 V, -40 C (macros -55 C),
                               minimum RC
``bulawayo_wdf.v``             final netlist without supply pins
``bulawayo_wdf_supply.v``      final netlist with VDD and VSS connections
``bulawayo_wdf_slow.spef``     parasitics at maximum RC
``bulawayo_wdf_typ.spef``      parasitics at nominal RC
``bulawayo_wdf_fast.spef``     parasitics at minimum RC
``bulawayo_wdf.sdc``           functional constraints for the top, with the
                               budgets and insertion delays as numbers
=============================  ===============================================

The LEF, both Liberty views and the SDC of each revision are committed in
``handoff/REVISION/``, together with a ``MANIFEST`` that gives the size and
SHA-256 of the larger views. ``make handoff-check`` fails when a view just
built differs from the committed one or from the manifest, and the sign-off
configuration compares the committed views with a fresh build
(``[[rebuilt]]``). ``make handoff-update`` copies the views just built into
``handoff/REVISION/`` when they are meant to change. The GDS and SPEF views
are copied from the final layout with their time stamps blanked (the dates
of every GDS library and structure record are zero, and the SPEF's
``*DATE`` is empty), so that their checksums follow the layout alone and a
rebuild of the same layout reproduces the manifest. The netlists leave out
fill cells, which have no signal pin, and keep the antenna diodes.

Each Liberty view is written in a session that has only its own corner
loaded, from the functional constraints without the input driving cells.
With both corners loaded, the fast view would carry the slow corner's
clock-to-output times and hide hold problems at the top. The views are for
the functional mode, with ``scan_en`` and ``test_mode`` at 0.

The SPEF files come from one extraction of the final layout with the kit's
rules, by the same extractor that makes the sign-off parasitics. The typical
file is that extraction, and the slow and fast files scale its capacitance by
1.12 and 0.88, the maximum and minimum RC corners at which sign-off times
the block. The Liberty views are timed on the SPEF of their corner.


Outline and pins
----------------

The die is 2,660.16 x 1,682.10 um (4.475 mm2) and the core lies 20.16 um
inside it east and west and 22.68 um north and south. The outline was fixed
at RTL freeze and does not change between revisions. All coordinates below
are die coordinates in um, as in the LEF.

=================  ======  =======  =========  ===============================
Pins               Side    Count    Layer      Span
=================  ======  =======  =========  ===============================
``sw_state``,      west    82       Metal3     y 719.4 to 959.0
``src_*``
``probe_*``        east    66       Metal3     y 904.2 to 959.0
``ahb_*``          south   90       Metal2     x 1,069.8 to 1,239.9
clocks, resets     south   4        Metal2     x 1,404.9 to 1,463.6
``scan_*``,        south   34       Metal2     x 1,464.4 to 1,589.4
``test_mode``
VDD, VSS           top     104      TopMetal1  stripes over the whole core
                           each
=================  ======  =======  =========  ===============================

Signal pins are 0.2 um wide and 0.72 um deep at the die edge. Below eight
engines the ``sw_state`` bits of absent contexts are unread (bits 47:18 at
three engines), as are ``ahb_htrans[0]`` and ``src_data[27:24]``, and the
top may leave them unconnected.


Port budgets
------------

Each budget is the share of the period that the top may use outside the
block, counted from the mean clock arrival at the block's registers. Inputs
are timed as driven by sg13g2_buf_4 and outputs as loaded with 20 fF, and a
weaker driver or a heavier load uses up part of the top's share. The
earliest change is 0 ns after the mean arrival on every port.

=================  =========================================  ==========  =========  ========
Interface          Ports                                      Clock       In (ns)    Out (ns)
=================  =========================================  ==========  =========  ========
switch states      ``sw_state[47:0]``                         core_clk    2.5
source samples     ``src_valid``, ``src_data[31:0]``,         core_clk    2.8        2.8
                   ``src_ready``
probe output       ``probe_ready``, ``probe_valid``,          core_clk    3.4        3.4
                   ``probe_data[63:0]``
AHB-Lite           ``ahb_h*``                                 fabric_clk  9.0        9.0
scan, functional   ``scan_in[14:0]``, ``scan_out[14:0]``      core_clk    1.56       1.56
scan, functional   ``scan_in[15]``, ``scan_out[15]``          fabric_clk  5.0        5.0
scan shift mode    every port                                 both        10.0       10.0
=================  =========================================  ==========  =========  ========

``bulawayo_wdf.sdc`` states these budgets with the block's insertion delay
added, so that it reads no file outside itself. An input's maximum delay is
the budget plus the late insertion delay below, and its minimum delay the
earliest change plus the early one. An output's maximum delay is the budget
less the early insertion delay, and its minimum delay 0 less the late one.
For example, ``sw_state`` gets ``-max [expr {2.5 + $core_late}]``, which is
4.323 ns at the slow corner. Setting ``bulawayo_wdf_corner`` to ``fast``
before reading the file takes the fast corner's insertion delays.


Clocks
------

``core_clk`` runs at 160 MHz (6.25 ns) and ``fabric_clk`` at 50 MHz (20 ns),
asynchronous to each other. Every path between them lies inside the block
and is bounded there, so the top needs no relation between the two at this
block. In the scan shift mode both run at 25 MHz (40 ns). The block is
timed with these uncertainties and 5% on-chip variation:

============  ======  ===========  ===========  ==========================  ==========================
Clock         Period  Setup        Hold         Insertion, slow (ns),       Insertion, fast (ns),
              (ns)    uncertainty  uncertainty  late and early              late and early
============  ======  ===========  ===========  ==========================  ==========================
core_clk      6.25    0.19         0.05         1.823, 1.649                0.800, 0.724
fabric_clk    20      0.6          0.05         0.618, 0.559                0.285, 0.258
============  ======  ===========  ===========  ==========================  ==========================

The insertion delay is the mean clock arrival at the block's 15,697
``core_clk`` and 93 ``fabric_clk`` registers, late and early with the 5%
derates, from the clock reports that ``make handoff`` writes on the final
layout with the SPEF of each corner (``work/clocks_slow.rpt`` and
``work/clocks_fast.rpt``). The clock pin is driven by sg13g2_buf_4, as in
the block's constraints. At the slow corner the ``core_clk`` registers lie
between 1.746 and 1.918 ns late (0.172 ns of skew) and the ``fabric_clk``
registers between 0.614 and 0.621 ns. In the drop revision the 16,219
``core_clk`` registers have a mean of 1.829 ns late and 1.655 ns early at
the slow corner (0.808 and 0.731 ns at the fast corner). Its 93
``fabric_clk`` registers have 0.493 and 0.446 ns at the slow corner (0.212
and 0.192 ns at the fast corner), and the drop's top SDC carries these
numbers. The Liberty views carry the same trees as clock tree path delays,
so a top timed with them sees the latency, and its own tree must balance
its registers to the block's registers, because the port budgets count
from their mean arrival.

Each SRAM macro is clocked ahead of its capture registers, so that its read
data has time to reach them within the period. The lead in the final layout
is 0.476 to 0.603 ns at the slow corner (at least 0.3 ns is needed) and
0.192 to 0.274 ns at the fast corner, from the same clock reports (drop:
0.443 to 0.768 ns and 0.172 to 0.309 ns). The flow's own clock reports on
the final layout give the same leads. The lead lies inside the block and
asks nothing of the top.


Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asserted
asynchronously. Each must be held low for at least 4 ``fabric_clk`` cycles
(80 ns), also when both are asserted together. The interface document
(Resets) gives what each reset alone does.

The core reset is released through a synchronizer inside the block, so the
top may release it at any time.

The fabric reset must be released in step with ``fabric_clk``, as AHB-Lite
releases HRESETn, from a register on that clock. The block's AHB response
register (``u_ahb_slave.ready_q`` and ``error_q``) is reset by the raw pin,
so that a slave in reset answers as AHB-Lite expects, and its recovery is a
timed path. The Liberty views carry it as a setup arc of ``fabric_rst_n``
against ``fabric_clk``, about 0.39 ns at the slow corner and 0.12 ns at the
fast corner for 0.1 ns slews (drop: 0.22 and 0.07 ns), and the top must
time its reset release against that arc. Neither reset pin has a hold
(removal) arc in the views, because the block's constraints do not time
removal at the pins, so the top must check the removal of its own release
path.

In the functional mode ``scan_en`` and ``test_mode`` must be 0. In the scan
shift mode both are 1, and each reset acts straight from its pin.


Power
-----

The block has one supply net, VDD, and one ground net, VSS. The macros'
array supply is joined to VDD inside the block. Its supply pins are the
vertical TopMetal1 stripes of the grid, 2.2 um wide, 104 for each net at a
pitch of 25.2 um, with each VSS stripe 12.6 um from its VDD neighbours. The
VDD stripes lie at die x = 40.2 + 25.2 n and the VSS stripes at
x = 27.6 + 25.2 n (n = 0 to 103), and all run from die y 22.46 to 1,659.64,
over the keep-out too. The block draws nothing on TopMetal2.

The top joins the block by running its TopMetal2 straps east to west across
the stripes, with TopVia2 at each crossing of a strap with a stripe of the
same net. The static IR drop of the block is analysed with straps 200 um
apart for each net:

====  ===============================  ======  =================
Net   Strap centre lines (die y, um)   Straps  Landing points
====  ===============================  ======  =================
VDD   120 + 200 n, n = 0 to 7          8       832 (104 a strap)
VSS   220 + 200 n, n = 0 to 7          8       832 (104 a strap)
====  ===============================  ======  =================

The landing points are listed in ``signoff/bulawayo_wdf.power.toml``,
written from the final DEF by ``scripts/power_sources.py`` (``make
power-sources`` fails when the file no longer matches the layout). From
these points the static IR drop of the release 1.4 layouts is 0.043%
(0.51 mV) in the base and 0.044% (0.53 mV) in the drop revision at the
typical corner, and 0.042% and 0.046% at the slow corner
(``signoff/bulawayo_wdf_slow.toml``, ``signoff/bulawayo_wdf_drop_slow.toml``),
against the specification's 3%. Straps at the same positions or
denser serve as well. Straps further apart must be checked with the block's
own drop analysis first. The drop of the top's grid up to the landing points
adds to the block's, and the top must keep the sum within the chip's budget.


Keep-out and TopMetal2
----------------------

The northeast corner of the core, 400 x 300 um at die x 2,240 to 2,640 and
y 1,359.42 to 1,659.42, is kept free for the chip's process and temperature
monitor. The block has no cells and no wires below TopMetal1 there, which
the floorplan check holds on the final DEF. Only its TopMetal1 supply
stripes cross it.

The LEF has no obstruction on Metal1 to Metal5 over the keep-out and over
the die margin between it and the north and east edges (die x 2,240 to
2,660.16, y 1,359.42 to 1,682.10), so the top can place the monitor there
and route to it from outside the block. Everywhere else Metal1 to Metal5
are obstructed over the whole die, and TopMetal1 is obstructed over the
whole die apart from the supply pins. TopMetal2 and TopVia2 belong to the
top, and the LEF has nothing on them.


Metal fill and density
----------------------

Metal fill and the density rules are left to the top. The block's GDS holds
no metal fill, and its density was not checked: the sign-off runs left the
density rules out. The TopMetal1 grid alone covers less than the layer's
minimum density (25% in each 200 um window), so the top's fill must cover
TopMetal1 over the block as well as the lower layers.


Scan and test
-------------

The block has full scan in 16 chains, stitched in the layout. Chains 0 to
14 are on ``core_clk`` and hold 1,039 to 1,047 flops each (drop: 1,071 to
1,082), and chain 15 is on ``fabric_clk`` with 93 flops (floorplan check on
the final layout).
``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i. In the shift
mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz, with
10 ns each way at every port. In the functional mode ``scan_out`` follows
the last flop of its chain and is undefined, and the top must not use it
outside test. The macros' BIST pins are tied inactive inside the block, and
the memories are tested by AHB writes and reads.

The shift mode is the state in which ``scan_en`` is 1, so the block's shift
constraints hold ``scan_en`` at 1 by case analysis. Its changes between
shift and capture are timed at the 25 MHz shift clock by
``make scan-enable-report``, which frees the pin and gives it the shift
mode's 10 ns input budget against both clocks. On the base revision's final
layout, at the slow corner with the layout's extracted parasitics, the
report gave:

==================  =========  ===================================================
Figure              Result     Where
==================  =========  ===================================================
Latest arrival      21.749 ns  scan-enable pin of a read data flop in engine 1's
                               coefficient store (``u_sram.rdata[16]``)
Largest slew        1.040 ns   scan-enable pin of engine 1's Newton clock gate
                               (``u_newton_gate``)
Setup slack         19.323 ns  against ``core_clk`` (23.162 ns against
                               ``fabric_clk``)
Hold slack          1.566 ns   against ``core_clk`` (2.488 ns against
                               ``fabric_clk``)
==================  =========  ===================================================

The arrival counts from the ``core_clk`` edge at the clock pin, so it
includes the 1.817 ns insertion delay and the 10 ns budget, and the
``scan_en`` tree inside the block takes the remaining 9.9 ns. On the drop's
final layout the latest arrival is 21.898 ns and the largest slew 1.079 ns,
both at read data flops of coefficient stores, with 19.158 ns of setup
slack and 1.543 ns of hold slack against ``core_clk`` (24.212 and 2.906 ns
against ``fabric_clk``).

``make scan-enable-fault`` runs the same report with a planted fault, in
which the top is given the whole 40 ns shift period as the ``scan_en``
budget. That leaves nothing for the tree inside the block, so the report
must miss its max check, and the target fails if it passes or stops for
any other reason. It missed the check by 10.677 ns on the base's layout and
by 10.842 ns on the drop's.


Probe words
-----------

In the base revision each enabled tap of a context sends one 64-bit word
per step on ``probe_data``, after the context's down sweep:

=======  ==============================================================
Bits     Field
=======  ==============================================================
63:60    context
59:58    tap
57:48    bits 9:0 of the step number
47:24    wave into the tapped port, from the up sweep
23:0     wave out of the tapped port, from the down sweep
=======  ==============================================================

A word moves in a cycle in which ``probe_valid`` and ``probe_ready`` are
both 1. The DAC block must take the context from bits 63:60 of each word,
because only each context's own words keep their order (by step, then by
tap), and words of different contexts can come in any order. The output
holds 16 words, and a word that finds it full is dropped and counted in
``PROBE_DROPS``, so the DAC block must take words at least as fast as the
taps produce them (up to 12 words in 80 ``core_clk`` cycles at three
engines). ``probe_data`` is undefined while ``probe_valid`` is 0.

The drop revision sends the tapped port's voltage and current in bits 47:0
in place of the two waves, with the same context, tap and step fields, in
the same order and with the same output and drop counting:

=======  ==============================================================
Bits     Field
=======  ==============================================================
63:60    context
59:58    tap
57:48    bits 9:0 of the step number
47:24    ``v``, the port voltage, half the sum of the two waves
23:0     ``i``, the port current, half their difference times the
         port's conductance, limited to 24 bits
=======  ==============================================================

The interface document (Drop revision) defines both fields bit by bit. A
receiver of the drop must read the ``ID`` register (``0x5744_0100 + E`` in
the drop, ``0x5744_0000 + E`` in the base) to tell the two formats apart,
and the host must load each tap's conductance for each switch set into the
wave store (slots 48 to 79 of each context) before enabling a context;
otherwise the currents are formed from whatever those slots hold. A current
at full scale (``0x7FFFFF`` or ``0x800000``) may have been limited.


What was checked
----------------

``make handoff-check`` ran on the base revision's views:

==============================  =================================================
Check                           Result
==============================  =================================================
LEF pins against the final DEF  278 pins alike in name, direction, layer and
                                shape (484 shapes on Metal2, Metal3 and
                                TopMetal1)
LEF obstructions                Metal1 to Metal5 cover the core less the
                                keep-out, nothing on them over the keep-out,
                                nothing on TopVia2 or TopMetal2
Liberty against the layout      every port but the two resets, at both
                                corners: setup and hold slack with a port
                                delay of 0 and clock-to-output, 702 figures
                                a corner, all within 0.014 ns
Fast against slow               clock-to-output at the fast corner 0.40 to
                                0.44 of the slow one, over 116 outputs
Manifest                        every view equal to the committed one and to
                                the manifest
SDC for the top                 every port's setup and hold slack of the
                                layout under this file and under the block's
                                own constraints, at both corners: inputs
                                within 0.001 ns, outputs up to 0.11 ns
                                short of the block's own (see below)
==============================  =================================================

The comparison times the layout flat on the SPEF of each corner and the
Liberty view as the only cell of a wrapper, under the same constraints and
0.1 ns input slews. The reset pins are left out of it, because the block
bounds them by ``set_max_delay`` without clock latency, which a timing view
can't hold. Some of the figures it compared, in ns:

=================  ===============  ==========  ==========  ==========  ==========
Port               Figure           Slow view   Slow        Fast view   Fast
                                                layout                  layout
=================  ===============  ==========  ==========  ==========  ==========
``src_ready``      clock-to-output  3.1680      3.1677      1.3195      1.3190
``probe_data[0]``  clock-to-output  2.6595      2.6588      1.1310      1.1304
``ahb_hrdata[0]``  clock-to-output  2.0377      2.0377      0.8214      0.8213
``sw_state[0]``    setup slack      7.1088      7.0984      6.5504      6.5417
``sw_state[0]``    hold slack       -1.3938     -1.3936     -0.6651     -0.6650
``ahb_hsel``       setup slack      17.0555     17.0555     18.5602     18.5607
=================  ===============  ==========  ==========  ==========  ==========

Times count from the clock edge at the block's clock pin, so they include
the insertion delay. The hold slack of ``sw_state[0]`` at a port delay of 0
means that the bit must stay 1.39 ns after that edge at the slow corner,
which the budget's earliest change covers (0 ns after the early mean
arrival, that is 1.649 ns after the edge).

The block's own constraints count each budget from the clock arrival at
one register near the mean, and for an output the timer then credits the
part of the clock tree that the launching register shares with that
register. A number can't carry that credit, so the SDC leaves the outputs
up to 0.11 ns short at the slow corner and 0.05 ns at the fast corner,
which errs on the safe side.

The drop revision's views pass the same checks. On its final layout its
Liberty views agree with the layout within 0.014 ns over 702 figures a
corner, its fast clock-to-output is 0.40 to 0.44 of the slow one, and its
SDC gives inputs within 0.001 ns at both corners and outputs up to 0.12 ns
short of the drop's own constraints at the slow corner and 0.06 ns at the
fast one. An earlier run of the check read the constraints before the
parasitics, so the block's port budgets counted from a register chosen on
unextracted timing, and the drop's inputs then differed by 18 ps. The check
now reads the SPEF first, as sign-off does
(runs/handoff_sdc_reference.rst). Every figure of both tables comes from
``make handoff-check`` on the base revision's final layout of release 1.4,
and the drop's figures from the same check on its own final layout. Not
checked: the shift mode, which has no view of its own.
