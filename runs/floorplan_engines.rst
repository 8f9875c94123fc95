Floorplan at 3, 6 and 8 engines
===============================

We ran the floorplan through macro placement, tap rows and the power grid at
``ENGINES`` = 3, 6 and 8, to show that the stacks, the keep-out and the pins
work at every engine count that sizing may choose. Each run used the netlist
synthesized from the RTL at that count (RTL not frozen, 95,457, 186,323 and
246,454 cells). At 6 and 8 engines the outline was sized for the planned
1.8 mm2 of cells rather than for the netlist, because the sizing rule keeps
the netlist near 100,000 cells whatever the count. That is the tight case for
the stacks and the keep-out. At 3 engines the netlist itself gives about
1.7 mm2, so its own outline is the same case.

Each run was checked with ``scripts/check_floorplan.py`` on the DEF of
``2_floorplan``. All checks passed in all three runs.

Results
-------

========  ===================  ===================  ==========  ==========  ============
Engines   Core (um)            Die (um)             Est. util.  AHB column  Keep-out gap
========  ===================  ===================  ==========  ==========  ============
3         2,531.04 x 1,583.82  2,571.36 x 1,629.18  59.9%       1,125 um    746.2 um
6         2,908.32 x 1,818.18  2,948.64 x 1,863.54  60.0%       533 um      60.0 um
8         3,100.32 x 1,939.14  3,140.64 x 1,984.50  60.0%       144 um      60.0 um
========  ===================  ===================  ==========  ==========  ============

The utilization is estimated over the core less the keep-out. The AHB column
is the room between E0's stack and E1's stack at the south edge. The keep-out
gap is that of the nearest macro, against the specification's 40 um.

At 6 engines E5's stack starts at core x 1,851.84 um, and its table ends
60 um west of the keep-out. At 8 engines the four north tables and program
memories are packed west of the keep-out, and E7's wave store is offset east
to x 2,289.60 um, below the keep-out band, with 103.6 um to spare vertically.
This is the arrangement that the review's fault L4 asked for.

Lines from the checks at 8 engines::

    PASS macro_count: 24 engine stores of 24 at ENGINES = 8
    PASS macro_orientation: 24 of 24 macros face the spine (north N, south FS)
    PASS macro_clearance: nearest macro 60.0 um from the keep-out (at least 40), 0 outside the core, 0 overlaps
    PASS keepout_routing: 0 wires and 0 pins below TopMetal1 in the keep-out

What the runs showed
--------------------

The AHB column shrinks to 144 um at 8 engines, because four wave stores of
703 um fill the south row. The 128 south pins then need Metal4 as well as
Metal2, and ``floorplan.py`` chooses that by itself. The clock entry and the
AHB slave get far less room there than at 6 engines, which was not checked
beyond the floorplan.

The netlists at 6 and 8 engines are much larger than planned. Sized from the
netlists themselves, their cores would be 3,507.84 x 2,192.40 um (7.69 mm2) and
4,028.16 x 2,517.48 um (10.14 mm2), both over the outline limit of 7 mm2. Only
the 3-engine netlist fits, so sizing points at 3 engines.

Not checked
-----------

Placement, timing and routing were not run at 6 or 8 engines in these
outlines, since their netlists do not fit them. The pin placement here is the
floorplan's own. The layout flow places the pins again after a first
placement, in the same regions.
