Clock tree with early SRAM clocks, routing and final layout
===========================================================

These runs take the placement with the capture regions (see the record of
the read capture registers) through the clock tree, global and detailed
routing, fill and the final GDS. Netlist sha1 ``18dda9d30ed6`` (3 engines,
95,457 cells), functional constraints, corners slow and fast, 4 threads.
Each stage took about a minute, detailed routing 25 seconds, and the whole
flow from the floorplan about 7 minutes.

Clock tree
----------

The tree builder sees only the registers. A hook before the tree takes the
12 SRAM clock pins off ``core_clk``. The hook after it hangs each macro on the
branch that feeds most of its capture registers, one buffer level higher at a
time, until the timer shows its clock ahead of theirs by the lead that we ask
for. The lead is measured on the worst read path at the slow corner, macro
branch late and register branch early, with the pessimism credit of the
common branch. Then the constraints are read again with
``::clock_tree_built`` set, so that the port budgets count from the tree's
mean arrival, and setup and hold are repaired at both corners.

In the final run the builder made 2,534 buffers for the 15,547 registers of
``core_clk`` in 8 to 11 levels, and 19 for the 91 registers of
``fabric_clk``. The project's own report (``flow/clock_report.tcl``,
``make clock-report``) gives the register latencies, the tree's first levels
and the macro leads. The sign-off figures count registers only. From the
final layout with extracted parasitics::

    clock        registers      min     mean      max     skew
    core_clk         15547    1.598    1.694    1.993    0.395     (slow)
    fabric_clk          91    0.571    0.575    0.578    0.007     (slow)
    core_clk         15547    0.698    0.741    0.855    0.157     (fast)

The skew at the slow corner was 0.18 to 0.21 ns in the four runs before, on
other placements of the same netlist, and we have not yet looked at what
raised it here. The core tree starts at the clock pin (1450.6, 30.2), and
its first branch point is at (1485.6, 604.8), 240 um south of the core centre
(1330.3, 841.0). The builder centres the tree on the registers, not on the
core, and two of the three engines lie in the south row. In the other runs
that point lay 89 to 190 um from the centre. The fabric tree stays within
x 1,259 to 1,406 um and y 23 to 692 um, in the south column with the AHB
slave.

At the slow corner the report fails when any SRAM clock leads its capture
registers by less than 0.3 ns, so ``make cts``, ``make route`` and
``make final`` stop there. It was seen to fail on the tree stage's
fast-corner figures, where 7 of the 9 leads are under 0.3 ns, and once on a
real fault (below).

Lead asked for at the tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With 0.35 ns asked for, every macro had at least 0.352 ns at the tree stage.
After routing and extraction the program memory of E1 had only 0.289 ns,
because the estimate at the tree stage and the extracted wires differ by up
to 0.06 ns on the lead. We now ask for 0.4 ns. A level up the tree is worth
0.1 to 0.3 ns, so most macros land well above it.

The first run with 0.4 ns then failed the report at the tree stage: E2's
program memory led by 0.294 ns. It had been joined first, and E2's table was
then joined to the same net, whose extra load slowed both macro clocks. The
hook now measures every lead again once all macros are joined, and moves a
macro up again until none moves.

Leads after routing, extracted, slow corner (ns):

============================  =========  =========  ==========
Run                           Table      Program    Wave store
============================  =========  =========  ==========
E0, 0.35 ns asked             0.392      0.687      0.505
E1, 0.35 ns asked             0.441      0.289      0.518
E2, 0.35 ns asked             0.478      0.494      0.740
E0, 0.4 ns asked, final       0.500      0.714      0.520
E1, 0.4 ns asked, final       0.542      0.538      0.417
E2, 0.4 ns asked, final       0.942      0.686      0.719
============================  =========  =========  ==========

The worst read path in the final run has +0.570 ns at the slow corner. At the
fast corner the leads are 0.19 to 0.39 ns, where the read paths have over
4 ns to spare. E2's table went up six levels, because its branch and E2's
program memory share nets, and the lead of 0.942 ns costs its address and
data inputs that much setup, of which they have over 4 ns.

Hold margin
~~~~~~~~~~~

Repair used estimated parasitics after the tree and global-route parasitics
after global routing. The extracted layout then had less hold slack at the
fast corner than the margin, mostly on short scan hops into the flops' SCD
pins. We ran the tree, routing and final stages three times on one placement
(before the port buffer changes below), with three margins:

==================================  ===========  ===========  ===========
HOLD_SLACK_MARGIN                   0.1          0.15         0.2
==================================  ===========  ===========  ===========
Hold buffers (tree + global route)  196 + 11     763 + 121    6,241 + 807
Setup WNS slow (ns)                 +0.099       +0.230       +0.447
Hold WNS fast (ns)                  +0.004       +0.024       +0.055
Hold WNS slow (ns)                  +0.100       +0.115       +0.192
Hold into SRAM inputs, fast (ns)    +0.063       +0.133       +0.169
Hold into SRAM inputs, slow (ns)    +0.139       +0.308       +0.410
Design area (mm2)                   2.557        2.564        2.606
==================================  ===========  ===========  ===========

We keep 0.2. It costs 2% of area, and leaves 0.055 ns of hold at the fast
corner for the differences between the flow's extraction and sign-off's.
The setup figures differ by more than the hold buffers explain. The worst
setup path is the same in all three (``gen_engine[1].u_engine.u_sequencer.pick_index_q[2]``
to ``u_wave_store.forward_y_data_q[1][5]``), and repair sizes it differently
in each run.

Port buffers
------------

We ran ``signoff run --only slack,electrical`` on the final DEF, with a
configuration whose ``[files]`` pointed at the scratch build. On the run with
a hold margin of 0.2 the slack group passed and ``port_buffers`` failed::

    fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[10], scan_in[12], scan_in[14], scan_in[4], scan_in[6] and 2 more

The netlist leaves the scan inputs unread, so port buffering skips them, and
the chain stitching then joined them straight to the first flop's SCD. Nine
of the 16 had a hold buffer at the port by chance. ``flow/scan_stitch.tcl``
now puts a buffer behind every scan input that has none, at its pin, as it
already did for the scan outputs. The next run failed on one other port::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: src_valid

We first marked every port buffer dont-touch after global placement, and the
run after that failed on ``src_valid`` again. Timing-driven global placement
had already removed that buffer, before any hook runs. ``flow/port_buffers.tcl``
now runs after global placement and the chain stitching. It puts a buffer
behind every signal port that has none (``src_valid`` and ``test_mode`` in
the final run), unless the port reaches a dont-touch cell (``scan_en`` at the
clock gates, which the functional mode holds constant), and marks all 238
port buffers dont-touch.

Routing
-------

Global routing used the layer adjustments of ``flow/fastroute.tcl`` (0.65 on
Metal2, 0.5 on Metal3, 0.15 above). In the final run the first route left its
tightest area at 104% of what detailed routing can fill (x 1,498 to 1,526 um,
y 115 to 144 um, near the clock pin), with none of the die above 100%. After
repair, 432 gcell edges were over the adjusted capacity by 627 tracks, all
with free tracks, so no edge was over its real capacity.

========  =========  ========  ========
Layer     Resource   Demand    Usage
========  =========  ========  ========
Metal2    268,581    137,422   51.2%
Metal3    568,456    227,902   40.1%
Metal4    692,833    289,496   41.8%
Metal5    957,217    303,506   31.7%
========  =========  ========  ========

Antenna repair after global routing inserted 10 diodes, and detailed routing
ended with 0 violations and 0 antenna violations, with 7.03 m of wire.
Filler cells are sg13g2_fill_1 and sg13g2_fill_2 only. The floorplan check
passes on the final DEF, including the keep-out, the routing layers and the
capture registers.

Final figures
-------------

=====================================  ========  ===========  ============  =============
Run                                    Hold 0.2  Scan inputs  Buffers kept  Final
=====================================  ========  ===========  ============  =============
Setup WNS slow, flow (ns)              +0.447    +0.231       +0.301        +0.377
Hold WNS fast, flow (ns)               +0.055    +0.120       +0.129        +0.103
Worst SRAM read path, slow, flow (ns)  +0.589    +0.567       +0.633        +0.570
Hold into SRAM inputs, fast, flow      +0.169    +0.159       +0.158        +0.147
Setup slack, sign-off (ns)             +0.278    +0.053       +0.090        +0.290
Hold slack, sign-off (ns)              +0.081    +0.100       +0.083        +0.118
Ports without a buffer, sign-off       7         1            1             0
Design area (mm2)                      2.606     2.611        2.615         2.617
Utilization, core less keep-out        62.5%     62.6%        62.7%         62.8%
=====================================  ========  ===========  ============  =============

On the final layout both groups passed, the slack group with 42 of 42 items
and electrical with 19 of 19.

The flow's figures read one extracted SPEF for both corners, so its fast
corner is not judged with minimum RC. Sign-off's slack is the worst over both
modes and its three corners. Its setup slack moves between runs by more than
the changes explain, because each placement and repair comes out differently.

Not run
-------

Of sign-off only the slack and electrical groups ran. IR drop after the tree,
KLayout DRC and LVS, the 6-engine size and the drop revision were not run.
Metal fill (``USE_FILL``) was left off. Each setting was tried at one seed.
