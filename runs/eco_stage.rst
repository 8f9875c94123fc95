ECO stage on the routed layout
==============================

The flow repairs setup and hold on estimated parasitics after the clock tree
and on global-route parasitics after global routing. The routed layout is the
first that is timed on extracted wires, so the last violations of a layout
only show there. On the current layout there are none, but the drop revision
adds a multiply per engine in the down sweep and fills the core to about 65%,
and we would rather mend a few late endpoints on the routed database than run
the tree and routing again. ``make eco`` does that between ``make route`` and
``make final``.

What the stage does
-------------------

``flow/eco.tcl`` runs in the layout tool with the flow's own settings (it is
started through the flow's ``run`` target), so the hold margin, fill cells and
barred cells are those of ``flow/config.mk``. It reads the route stage's
result ``5_3_fillcell.odb``, both corners' Liberty and the functional SDC with
the tree built and clocks propagated, extracts the routed wires and reads the
SPEF at both corners, as the final report does. It then counts, at each
corner, setup ends at or below ``ECO_SETUP_TARGET``, hold ends at or below
``ECO_HOLD_TARGET`` and every slew, capacitance and fanout violation.

With nothing to count it writes the report and stops, and ``5_route.odb``
stays the routed database. Otherwise each round removes the fillers, opens an
incremental global route and runs the repairs that are needed:
``repair_design`` for limit violations, ``repair_timing -setup`` for setup,
and ``repair_timing -hold`` where hold misses show once setup repair is done.
Every cell whose master and place are unchanged is locked around
``detailed_placement``, so only new and resized cells move. The wires of every
net whose pins changed, or whose cells were resized or moved, are destroyed,
and the incremental global route, detailed route and antenna repair (as in the
route stage) wire them again. The result is extracted and counted again. A
second round runs when ends are left, up to ``ECO_ROUNDS``, and stops early
when a round changes no cell. Fill, ``global_connect`` and one more extraction
follow, and the report is written.

=====================  =======  =====================================================
Variable               Default  Use
=====================  =======  =====================================================
``ECO_SETUP_TARGET``   0        setup slack (ns) at or below which an end is violated
``ECO_HOLD_TARGET``    0        hold slack (ns) at or below which an end is violated
``ECO_ROUNDS``         3        most rounds of repair and routing
=====================  =======  =====================================================

Repair aims at the larger of each target and the flow's margin
(``SETUP_SLACK_MARGIN`` 0, ``HOLD_SLACK_MARGIN`` 0.2 ns). So a single hold miss
brings back hold repair to 0.2 ns, as at global route.

The script exits non-zero if any end or limit violation is left, the router
reports a violation, an antenna violation or an unwired net remains, or any
command fails. Only then is ``5_4_eco.odb`` copied to ``5_route.odb``, which
``make final`` reads. ``5_3_fillcell.odb`` is never written, so every ECO
starts from the routed layout, a second ``make eco`` with other targets does
not build on the first, and a run with nothing to repair puts the routed
database back into ``5_route.odb``. ``make route`` replaces both files.

=========================  ==========================================================
File (reports folder)      Contents
=========================  ==========================================================
``5_4_eco.rpt``            counts and worst slacks before and after, one line per
                           round, the ten worst ends of each failing check
``5_4_eco_paths.rpt``      the stage report of the result, as after global routing
``5_4_eco_drc.rpt``        the router's violations, empty when clean
``5_4_eco_antennas.log``   antenna violations left
=========================  ==========================================================

Runs
----

All runs took a copy of the routed layout of variant ``e3`` with 4 threads.
That layout was built before the floorplan stage rebuilt the netlist's
database, so it holds an older three-engine netlist than the freeze netlist
(sha1 ``bb3860f29dca``) that was given to it, without the bridge's abort
flop. The stage does not depend on the netlist's logic, so these runs show
what it does, but their figures are not those of the freeze layout. Before the ECO, setup has
+0.500 ns at the slow corner and hold +0.129 ns at the fast corner and
+0.336 ns at the slow one, with no limit violations. At the fast corner 4 ends
have under 0.15 ns of hold, 586 under 0.2 ns and 13,777 under 0.25 ns. At the
slow corner 1 end has under 0.51 ns of setup and 22 under 0.55 ns, 21 of them
SRAM read paths, whose macro clock-to-output alone is 5.6 ns of the 6.25 ns
period.

=================  =======  =======  ===============  ========  ======  ======  ======  =====  ====  ===========
Targets (ns)       Ends     Rounds   Cells added /    Nets      Router  Setup   Hold    Area   Time  Result
                   before            resized          rewired   DRC     slow    fast    (mm2)  (s)
=================  =======  =======  ===============  ========  ======  ======  ======  =====  ====  ===========
none               0        0        0 / 0            0                 +0.500  +0.129  2.608  18    unchanged
hold 0.2           586      1        2,603 / 285      5,627     0       +0.501  +0.203  2.628  57    passed
setup 0.51         1        1        0 / 1            2         0       +0.515  +0.129  2.608  57    passed
hold 0.25          13,777   2        14,599 / 2,733   34,778    0       +0.509  +0.251  2.753  86    passed
setup 0.55         22       2        0 / 9            479       0       +0.524  +0.129  2.608  69    failed
=================  =======  =======  ===============  ========  ======  ======  ======  =====  ====  ===========

The figures after are those of the stage's own extraction, and the time is
the whole ``make eco``. Nets rewired counts the nets that had no wire left
before routing, summed over the rounds. Every run with a target reached the
router's end with 0 violations and 0 antenna violations. The run with no
target, repeated, left ``5_route.odb`` with the same checksum and date. Two
runs with a hold target of 0.2 ns wrote the same database to the byte.

From the report of the 0.2 ns hold target::

    check            corner WNS before     before  WNS after      after
    hold             slow       +0.336          0     +0.529          0
    hold             fast       +0.129        586     +0.203          0

    round     added  resized    moved  removed   rerouted router DRC  ends left
    1          2603      285        0        0       5627          0          0

With 0.25 ns the first round left 4 ends at 0.247 to 0.249 ns, which routing
of the new buffers had taken below the target, and the second round mended
them. A hold margin of 0.25 ns costs 14,599 buffers and 5.5% of area over the
flow's 0.2 ns.

The setup target of 0.55 ns cannot be met. Repair resized 9 cells, and 18
ends stayed between 0.524 and 0.55 ns, the ten worst of them SRAM read paths. The second round changed no
cell, and the stage failed::

    [ERROR FLW-0762] ECO left 18 timing or limit violations, 0 router violations, 0 antenna violations and 0 unrouted nets; see 5_4_eco.rpt.

``make`` stopped with exit code 2 and ``5_route.odb`` kept the result of the
run before. A truncated ``5_3_fillcell.odb`` failed at its reading (exit code
2), and a variant with no routed layout failed at the first line of the
target.

Final layout after the ECO
--------------------------

``make final`` took the database of the 0.2 ns hold target. Its final report
gives the same figures as the stage (setup +0.501 ns slow, hold +0.203 ns
fast, SRAM read paths +0.515 ns), every SRAM clock leads its capture registers
by 0.3 ns or more, and the floorplan check passed at 63.1% utilization. After
the 0.25 ns target the timing figures again matched the stage's, but the
floorplan check failed on utilization::

    FAIL utilization: 66.0% (2.103 mm2 of cells and 0.650 mm2 of macros over 4.168 mm2), target 60 +- 5

So an ECO that adds cells in the tens of thousands needs the utilization
target in view, more so on the drop revision.

Not checked
-----------

Sign-off did not run on any ECO result, and the fast corner is timed with the
same extraction as the slow one, not with minimum RC. No run had a slew,
capacitance or fanout violation, so ``repair_design`` never ran, and no run
left a router, antenna or wiring fault, so those parts of the final check were
not seen to fail. The router never stopped on a pin that it could not reach,
which on other designs has needed the wires of untouched nets destroyed too.
Equivalence of the ECO netlist with the RTL, KLayout DRC and LVS, the drop
revision and other placements were not run.
