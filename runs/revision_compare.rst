Revision comparison and utilization
===================================

The base and the drop revision must share their outline, pins, keep-out and
power grid, while placement, scan and clock tree are rebuilt for the drop.
``make compare-revisions`` holds two final DEF files to that:
``scripts/compare_pins.py`` compares every pin's direction, layers, placed
shapes, side and order along the side, and ``scripts/compare_grid.py``
compares every wire and via of VDD and VSS, every blockage, and what lies in
the 400 x 300 um keep-out at the core's northeast corner below TopMetal1.
Each prints a table of differences, writes a text report to
``build/compare/``, and exits with 1 on any difference and 2 when it cannot
read its inputs. ``make utilization PNR_VARIANT=...`` prints the utilization
of a layout stage with its parts.

The drop revision's final DEF did not exist yet, so the scripts were run on
the base's final DEF (freeze netlist ``bb3860f29dca``, DEF sha1
``f50810fa9919``) and on copies of it with one fault each.

Checks seen to fail
-------------------

======================================================  ===========================  ============================  ====
Second DEF                                              Pins                         Grid and keep-out             Exit
======================================================  ===========================  ============================  ====
Copy of the base, unchanged                             pass, 278 pins equal         pass                          0
``probe_data[5]`` moved 8.4 um south on the east edge   12 differences in 11 pins    pass                          2
VDD TopMetal1 stripe at x = 2610.6 um moved 3 um east   pass                         2 differences                 2
A cell and a Metal3 segment moved into the keep-out     not run                      2 keep-out faults             1
Base placement (``3_place.def``)                        pass                         54 differences                2
A later layout of the same netlist (see below)          383 differences in 194 pins  pass                          2
Missing file                                            cannot run                   not run                       2
======================================================  ===========================  ============================  ====

The exit code is make's (2) where make ran both scripts, and the script's own
otherwise. The moved pin shows as its new shape and as a shift in the order
of the ten pins below it::

    Pin             Field   Base                                       Drop
    probe_data[5]   shapes  Metal3(2659.440 912.560 2660.160 912.760)  Metal3(2659.440 904.160 2660.160 904.360)
    probe_data[5]   order   10                                         0
    probe_data[6]   order   5                                          6
    ...
    FAIL compare_pins: 12 differences in 11 pins

The moved stripe shows as one wire on each side::

    Where      Net  Shape                            Position (um)                      Count
    base only  VDD  wire TopMetal1 width 2.2 STRIPE  2610.600 22.460 2610.600 1659.640  1
    drop only  VDD  wire TopMetal1 width 2.2 STRIPE  2613.600 22.460 2613.600 1659.640  1
    FAIL compare_grid: 2 differences, 0 keep-out faults

Against the placed DEF the grid comparison fails on purpose: the placed DEF
lists each supply net's connections cell by cell where the final one uses
``( * VDD )``, and it still holds the 50 soft halo blockages around the
macros, which the flow drops after placement. Only final DEFs are compared.

Pins follow the placement
-------------------------

The main build folder was rebuilt later the same day from the same netlist,
and its final DEF (sha1 ``8af1f3eb203e``) differs from the base in 194 of
its 276 signal pins, for example::

    ahb_haddr[0]    shapes  Metal2(1237.820 0.000 1238.020 0.720)  Metal2(1333.820 0.000 1334.020 0.720)
    sw_state[15]    shapes  Metal3(0.000 892.400 0.720 892.600)    Metal3(0.000 957.920 0.720 958.120)

Every pin keeps its side, but its position and order change. The pins are
placed by the flow's pin placer after the first global placement, inside the
regions that ``flow/pin_regions.tcl`` gives each group, so they follow the
placement and are written as PLACED, not FIXED. The drop revision's
placement will differ from the base's, so its pins will move unless the
drop's flow places them from the base's DEF. A rebuild of the base from
commit ``d59133d`` in a separate build folder gave a final DEF identical to
the base (sha1 ``f50810fa9919``), so the later layout differs by a change in
the flow, which we did not look for.

Since commit ``352e9b0`` the pins are placed from ``flow/pins.tcl``. The
layout of commit ``0444cb5`` (sha1 ``ebd13afbd345``, the same in the main
build folder and in ours) has the later layout's pins, and still differs
from the base's layout above in the same 194 pins. The frozen pins therefore
come from the later layout, not from the layout that the sign-off run of
commit ``9518abe`` passed.

=================================================  ===========================  ====
Layouts compared                                   Pins                         Grid
=================================================  ===========================  ====
``0444cb5`` against the main build folder's        pass                         pass
``0444cb5`` against the base (``f50810fa9919``)    383 differences in 194 pins  pass
=================================================  ===========================  ====

Utilization
-----------

Utilization is the area of every standard cell of class CORE or CORE
ANTENNACELL (netlist cells, the buffers that the flow inserts and antenna
diodes) and of the macros, over the core less the keep-out. Fill cells
(class CORE SPACER) are left out, and the kit has no tap cells. The script
gives exactly the flow's 60.2% placed and 62.7% final for the base:

=====================  ===========  ===========  ===========  ===========
Part                   Placed (mm2) Placed cells Final (mm2)  Final cells
=====================  ===========  ===========  ===========  ===========
Netlist cells          1.7427       96,562       1.7409       96,170
Clock tree buffers     0            0            0.0419       3,363
Hold buffers           0            0            0.0649       7,797
Repair buffers         0.1150       16,745       0.1159       16,851
Port buffers           0.0015       206          0.0015       206
Antenna diodes         0            0            0.0003       47
Macros                 0.6498       9            0.6498       9
Fill (left out)        0            0            1.5182       433,222
Utilization            60.2%                     62.7%
=====================  ===========  ===========  ===========  ===========

The core is 2,619.84 x 1,636.74 um (4.2880 mm2), 4.1680 mm2 without the
keep-out. The final layout of commit ``0444cb5`` measures 62.9%. The 2.5 points between placement and the final layout are the
clock tree (1.0) and hold buffers (1.6). The flow's own design area report
divides by the whole core, so it gives 58.5% and 61.0% for the same areas.

Not checked
-----------

The comparison has not run on a drop revision. The keep-out test takes a
signal wire as its centre line widened by the layer's default width and a
via as its centre point, so a via whose enclosure alone reaches into the
keep-out would not be seen. Pins with polygon or via ports, and supply nets
with RECT or POLYGON shapes, stop the scripts rather than being compared.
