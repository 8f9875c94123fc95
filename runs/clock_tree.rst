Core clock tree: trunk and SRAM taps
====================================

The core tree of the signed-off layout (commit ``4182b38``) had 0.255 ns of
skew at the slow corner in the flow's clock report, and 0.306 ns with
sign-off's parasitics. Its first buffer stood at (1540.8, 812.7) um, 211 um
from the core's centre (1330.1, 841.0). We looked at where the skew comes
from before moving the trunk.

Where the skew comes from
-------------------------

With sign-off's parasitics, 94% of the 15,547 registers are clocked between
1.80 and 1.90 ns. The other 430 or so, from 1.95 to 2.11 ns, are nearly all
SRAM capture and forwarding registers (``pool_data_q``, ``rdata``,
``mem_rdata_q``, ``forward_x_data_q``, ``forward_y_data_q``), on the branches
that the SRAM clock pins join after the tree is built. Each SRAM was joined
straight to a branch net a few levels above its capture registers, so the
macro's pin and the wire to it loaded that branch.

The centre of the register clock pins is (1509.0, 928.2) um, 179 um east
and 87 um north of the core's centre and 120 um from the first buffer of the
stock tree, so the tree builder already starts its first branch near the
register mass rather than at the core's centre.

Trials
------

Each trial builds the tree on one placement and times it with estimated
wires at the slow corner, before timing repair: register clock arrivals in
ns. The first four are on the placement of ``4182b38``, the last two on the
placement of the correlated flow.

=====================================================  =====  =====  =====  ======
Tree                                                   min    p99    max    skew
=====================================================  =====  =====  =====  ======
Stock tree, SRAMs not joined                           1.843  1.911  1.918  0.075
Trunk of 3 buffers from the pin to the register        2.053  2.127  2.137  0.084
centre, SRAMs not joined
SRAM pins joined to their branch (as signed off)       1.843  2.301  2.364  0.521
SRAM pins on a buffer beside the macro                 1.843  2.059  2.085  0.242
Trunk, and SRAM pins on a buffer beside the macro      2.053  2.282  2.349  0.296
SRAM pins on an 8x buffer beside the branch driver     1.843  1.918  1.956  0.113
SRAM pins on a 4x tap beside the branch driver and     1.772  1.855  1.870  0.098
a 16x buffer beside the macro
SRAM pins on a 4x buffer beside the branch driver      1.752  1.836  1.848  0.096
=====================================================  =====  =====  =====  ======

The trunk (``flow/clock_trunk.tcl``, kept for such trials and not used by the
flow) brings the tree's root to the register centre, but the stock tree
builder then splits the sinks three ways as before, and the trunk adds
0.21 ns of insertion delay and 9 ps of skew. A longer common path also
costs more on-chip variation on every path that leaves it. We left it out.

What loaded the branches was the SRAM tap. The 8x buffer beside the branch
driver takes most of the late tail away. A smaller tap there, a 4x buffer
driving a 16x buffer beside the macro, left the branches as the tree builder
made them (0.098 ns), but its longer path made engine 2's memories too late:
in the layout flow their taps climbed to the clock root, and the table
memory led its capture registers by 0.199 ns and the coefficient memory by
0.279 ns, under the 0.3 ns that the read path budget needs, so the clock
report failed the run. A 4x buffer alone drives the long wire to the macro
with a slow edge, which cost up to 0.3 ns of read slack on that memory.
Engine 2's stack is the farthest from the clock pin on the south edge, and
that is what bounds the taps.

The flow now uses the 8x buffer beside the branch driver
(``flow/cts_hook.tcl``).

Result
------

Clock report of the final layouts at the slow corner, extracted as sign-off
extracts them, on the freeze netlist (``make final``):

=====================================  ===========  ==========  ======  =========
Layout                                 Insertion    Mean        Skew    SRAM lead
=====================================  ===========  ==========  ======  =========
Signed off, SRAMs joined to branches   1.803-2.110  1.869       0.306   0.395-0.649
(sign-off's SPEF)
First correlated layout, 8x tap        1.786-2.028  1.889       0.242   0.467-0.664
Final base layout, 8x tap, frozen      1.794-1.972  1.884       0.178   0.437-0.697
pins and scan_en tree
=====================================  ===========  ==========  ======  =========

The flow's own report gave 0.255 ns of skew for the signed-off layout with
its old extraction. At the fast corner the final layout's registers are
clocked from 0.794 to 0.887 ns (0.094 ns). What remains is the spread of the
SRAM capture registers, which still sit on branches that carry a tap, and
the tree builder's own 0.10 ns.
