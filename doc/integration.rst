Bulawayo-WDF integration notes
==============================

Bulawayo-WDF is delivered to chip integration as one hardened block,
``bulawayo_wdf``, laid out flat in IHP SG13G2. The top places it, feeds it
power from TopMetal2, and connects its ports to the PWM capture block, the
source stream, the DAC block and the fabric's AHB-Lite interconnect. The
behaviour at the ports is defined in the interface document, and the design in
the specification.

The outline is provisional until RTL freeze. The first outline is a die of
2,940 x 1,850 um with the core 20 um inside it on each side. Once frozen,
it does not change between the base and drop revisions.


Ports and sides
---------------

Each budget below counts from the mean arrival of the port's clock at the
block's registers, and gives the share of the period that the top may use
outside the block. Inputs are timed as driven by sg13g2_buf_4 and outputs as
loaded with 20 fF. A weaker driver or a heavier load uses up part of the
top's share.

=================  ======  ===================================================  ==========  =============
Interface          Side    Ports                                                Clock       Top's share
=================  ======  ===================================================  ==========  =============
switch states      west    ``sw_state[47:0]``                                   core_clk    2.5 ns in
source samples     west    ``src_valid``, ``src_data[31:0]`` in,                core_clk    2.8 ns each
                           ``src_ready`` out                                                way
probe output       east    ``probe_valid``, ``probe_data[63:0]`` out,           core_clk    3.4 ns each
                           ``probe_ready`` in                                               way
AHB-Lite           south   ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans``,   fabric_clk  9 ns each way
                           ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``,
                           ``ahb_hwdata``, ``ahb_hrdata``, ``ahb_hreadyout``,
                           ``ahb_hresp``
test               south   ``scan_en``, ``test_mode``, ``scan_in[15:0]``,       both        10 ns each way
                           ``scan_out[15:0]``                                               in shift
clocks, resets     south   ``core_clk``, ``core_rst_n``, ``fabric_clk``,
                           ``fabric_rst_n``
=================  ======  ===================================================  ==========  =============

Below 8 engines the ``sw_state`` bits of absent contexts are unread (bits
47:36 at six engines), samples named for absent contexts are discarded, and
some context bits of the probe word are constant. The top may leave the
unread bits unconnected.


Clocks
------

``core_clk`` runs at 160 MHz (6.25 ns) and ``fabric_clk`` at 50 MHz (20 ns).
The two are asynchronous. All paths between them lies inside the block and
is constrained there, so the top needs no relation between them at this
block. In the scan shift mode both run at 25 MHz (40 ns). The block is signed
off with setup uncertainty of 0.19 ns on ``core_clk`` and 0.6 ns on
``fabric_clk``, hold uncertainty of 0.05 ns, and 5% on-chip variation.

The Liberty views give each clock pin's latency to the registers. The top's
tree must balance to that latency, because the port budgets count from it.
The macros inside are clocked at least 0.3 ns before their capture registers,
which the views already include.


Resets and modes
----------------

``core_rst_n`` and ``fabric_rst_n`` are active low, asserted asynchronously
and released through synchronizers inside the block, so the top may release
them at any time. Each must be held low for at least 4 ``fabric_clk`` cycles
(80 ns), including when both are asserted together.

A core reset alone stops every context, clears the core registers, the
source buffers and the probe path, and restarts the step count, but keeps
the memories and the tree records. The host must then enable the contexts
again. A fabric reset alone clears the AHB slave and the bridge and leaves
the engines running. After either, core registers and memories answer ERROR
for a few ``fabric_clk`` cycles while the bridge settles. During a core
reset ``src_ready`` and ``probe_valid`` are low. The interface document
(Resets) gives the exact rules and the time limits.

In the functional mode ``scan_en`` and ``test_mode`` must be 0. In the scan
shift mode both are 1, and each reset comes straight from its pin. Chains 0
to 14 are clocked by ``core_clk`` and chain 15 by ``fabric_clk``.


Power
-----

The block has one supply net, VDD, and one ground net, VSS. Its supply pins
are vertical TopMetal1 stripes over the whole core, the keep-out included,
2.2 um wide at a pitch of 75.6 um for each net. The macros' array supply is
joined to VDD inside the block. The block uses no TopMetal2, which belongs to
the top.

The top joins the block by landing its TopMetal2 straps on those stripes,
with vias at each crossing of the same net. The block was signed off with
straps 200 um apart for each net, VDD at die y = 120 + 200 n um and VSS at
die y = 220 + 200 n um (n = 0 to 8). Straps that are denser, or as dense at
other positions, serve as well. Straps further apart than 200 um should be
checked with the block's drop analysis first.

The block's static IR drop is held to 3% of the supply on each rail, counted
from those feed points, at the slow and typical corners. The drop of the
top's grid up to the feed points adds to it, and the top must keep its own
share within the chip's budget.


Keep-out
--------

The northeast corner of the core, 400 x 300 um (die x 2,520 to 2,920 um, y
1,530 to 1,830 um), is kept free for the chip's process and temperature
monitor. It holds no cells of the block and no routing below TopMetal1. Only
the block's TopMetal1 supply stripes cross it. The LEF shows no obstruction
below TopMetal1 there, nor in the die margin between it and the north and
east edges, so the top can place the monitor and reach it from outside the
block.


Timing views and budgets
------------------------

Each corner's Liberty view is written in a session with that corner alone,
from a constraint file without the input driving cells, so that the fast view
carries fast clock-to-output times.

===========  ==================================  ===============================
Corner       Cells                               Macros
===========  ==================================  ===============================
slow         1.08 V, 125 C                       1.08 V, 125 C
typical      1.20 V, 25 C                        1.20 V, 25 C
fast         1.32 V, -40 C                       1.32 V, -55 C (the kit's only
                                                 fast macro view)
===========  ==================================  ===============================

The port budgets in the table above are the block's side of each
interface. The probe output has the least margin inside the block (about
2 ns at the slow corner, an estimate before layout) and runs across the die to the DAC block, so its
outside share of 3.4 ns is the tightest for the top.


Base and drop revisions
-----------------------

Two revisions are delivered. The base revision sends the incident and
reflected wave of each tapped port on the probe output. The drop revision
adds probe taps of port voltages and currents, formed in the down sweep and
sent on the same probe port, with about 8% more logic and a multiply per
engine. Both are signed off from the same floorplan. The outline, pins,
keep-out and power grid are identical, and the hand-off includes a pin
comparison that shows it. Placement and clock tree may differ. The drop's
utilization is expected near 65%, against 60% for the base.

The probe word format of the drop revision is not yet in the interface
document. The DAC block's team should expect it there before that revision.


Hand-off contents
-----------------

The Makefile builds the views from a checkout of the repository, for each
revision.

=========================  ===================================================
View                       Contents
=========================  ===================================================
GDS                        the merged layout, with the kit's macros
LEF                        outline, pins by side, obstructions, and the
                           TopMetal1 supply stripes as pins
Liberty                    one view for each corner above
netlist                    the final Verilog netlist, with scan stitched
SPEF                       parasitics extracted at each corner (slow with
                           maximum RC, fast with minimum RC, typical)
SDC                        the constraints of the functional and the scan
                           shift mode
pin comparison             base against drop, showing no change
sign-off notes             the drop's utilization and worst slack against the
                           base, and any miss with its figure and cause
=========================  ===================================================
