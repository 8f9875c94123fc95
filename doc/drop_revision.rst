Drop revision against the base
==============================

The drop revision adds the probe taps of port voltage and current (interface,
Drop revision) to the base. It is laid out from the base's floorplan: the
same outline, macro sites, pins (``flow/pins.tcl``), keep-out and power
grid, with placement, scan stitching and the clock tree rebuilt. The figures
below come from the final layouts of release 1.4, the base and drop layouts
of the RTL of commit ``0402a18`` built at commit ``c8c51eb``.

Both final layouts were compared by ``make compare-revisions``: all 278 pins
are equal in name, direction, layer, shape, side and order, and every special
wire and via of VDD and VSS (37,652 wire segments and 193,342 vias), every
blockage and the keep-out are equal, with the keep-out clear in both. The
IR feed points of the drop's final DEF equal the committed ones (``make
power-sources REVISION=drop``).

.. image:: layout_drop.png
   :alt: Drop revision, routed

The picture is the drop's routed layout (``make picture REVISION=drop``),
with the macro stacks and keep-out where the base has them.

Size
----

==================================  =================  =================
Figure                              Base               Drop
==================================  =================  =================
Synthesized cells                   102,662            114,735
Registers                           15,790             16,312
Cell area, final (mm2)              1.930              2.076
Utilization, placed                 60.7%              64.1%
Utilization, final                  61.9%              65.4%
Scan chains (core)                  15 x 1,039-1,047   15 x 1,071-1,082
==================================  =================  =================

Utilization is cells and macros over the core less the keep-out
(``make utilization``, and ``UTILIZATION_STAGE=3_place`` for the placed
figure). The drop ends at 65.4% against the base's 61.9%, under the 66.0%
that release 1.2 set for it, and its floorplan check holds it to 63 to 66%.
Its logic is 11.8% larger than the base in cells and 8.6% in standard-cell
area (1.719 against 1.582 mm2), where 8% was planned. Release 1.1 ended at
68.7% and release 1.2 at 66.7%. Release 1.2 took the hold buffers out of
both layouts and trimmed the probe multiplier, and release 1.3 reads each
conductance word for its product in place of holding all of them for the
step (runs/area_recovery.rst).

``make drop-area-split`` shows where the added logic goes. Registers are
counted in the two flat synthesized netlists; cells and area come from each
changed unit synthesized alone with Yosys's generic script and the kit's
slow Liberty, which is an estimate beside the project's flat synthesis.
Per engine:

==================================  =========  =========  ========  ==========
Unit                                Revision   Registers  Cells     Area (um2)
==================================  =========  =========  ========  ==========
Probe tap, multiplier included      base       914        4,545     80,938
Probe tap, multiplier included      drop       1,088      8,251     124,657
Probe multiplier alone (25 x 24)    drop       112        2,421     30,174
==================================  =========  =========  ========  ==========

The tap's growth, about 0.044 mm2 an engine, comes to about 0.13 mm2 over
three engines, 3.1 points of the core less the keep-out, against about 2
points that an 8% growth would give. Of it the multiplier is about
0.030 mm2. The rest is the operand selection over the eight taps, the pick
of a tap with its conductance read, the sum and difference, and the sources
of the FIFO words. Release 1.2's drop also had a conductance reader of 224
registers and about 18,700 um2 an engine, which held each context's four
conductances for the whole step; release 1.1's multiplier had 191 registers
and 36,589 um2 here.

Timing
------

Sign-off's slack on each final layout, in ns, from its timing checks
(``build/signoff/check_base`` and ``build/signoff/check_drop``, in which the
crossings, electrical, slack, exceptions and constrained checks passed):

=======  ======  ============  ============  ============  ============
Mode     Corner  Base setup    Drop setup    Base hold     Drop hold
=======  ======  ============  ============  ============  ============
func     slow    +0.325        +0.514        +0.165        +0.140
func     typ     +1.259        +1.453        +0.146        +0.161
func     fast    +1.751        +1.867        +0.056        +0.042
shift    slow    +1.477        +1.745        +0.165        +0.140
shift    typ     +3.409        +3.602        +0.146        +0.120
shift    fast    +4.464        +4.619        +0.056        +0.042
=======  ======  ============  ============  ============  ============

The drop's worst setup slack is +0.514 ns against the base's +0.325 ns
(``func`` at the slow corner), and its worst hold slack +0.042 ns against
+0.056 ns (fast corner).

The ECO stage repairs setup ends at or below +0.32 ns in both revisions.
The base left routing at +0.198 ns, on the multiplicand register of engine
2's datapath, and the ECO stage resized 6 cells. Its worst end is now the
sequencer's pick into the wave store's forwarding registers in engine 1
(+0.325 ns). The drop left routing at +0.514 ns, so the ECO stage left its
database as it was. Its worst setup ends are the wave store's read capture
registers in engine 2 (``u_sram.a_rdata``, from the macro's ``A_DOUT``).
The worst hold ends of both revisions are wave store data inputs
(``B_DIN``). The multiply and the conductance read are not among the
drop's worst paths.

The flow's final timing report (``6_final_paths.rpt``) gives the same worst
setup and hold slack as sign-off at the slow and fast corners of ``func``,
within 2 ps. ``make timing-compare`` against the record runs
(``build/signoff/record``, ``build/signoff/drop/record``) finds the worst
endpoint of every mode and corner within 2 ps of sign-off in the base and
within 1 ps in the drop.

Power and IR drop
-----------------

Sign-off's power and static IR drop, from the release runs and the
slow-corner runs of ``make signoff`` in a clean checkout of ``85c8d6a``:

=======================  ==================  ==================
Figure                   Base                Drop
=======================  ==================  ==================
Power, typical           104.9 mW            111.2 mW
Power, slow corner       84.0 mW             89.2 mW
IR drop, typical         0.043% (0.51 mV)    0.044% (0.53 mV)
IR drop, slow corner     0.042% (0.46 mV)    0.046% (0.49 mV)
=======================  ==================  ==================

Both use the same 832 feed points of each net, against the specification's
3% for each rail.

Sign-off
--------

``make signoff`` in a clean checkout of ``85c8d6a`` rebuilt both layouts
equal to the ones above and ended both release runs with ``SIGNOFF PASS``
(runs/signoff_full.rst, Release 1.4). The drop's run also holds the
outline, pins and pin order to the base's final layout (``frozen``). Its
coverage is 99.0% of lines and 97.6% of branches, and its mutants check
catches 29 of 30 and 17 of 20 in control logic.
