RTL mends after the freeze
==========================

Four faults of the frozen base RTL, so of both revisions, were mended at
commits ``9d0abb3`` and ``0402a18``, and both revisions were laid out again
from the same floorplan. Each fault got a run of the testbench that fails on
the RTL of release 1.3 (``1f322f5``) and passes on the mended RTL, in both
revisions. The bench's runs were written from the interface by someone other
than the author of the mends.

Faults and runs
---------------

``tap_move``: the probe taps compared the live ``TAP`` registers with each
adaptor as the up and the down sweep passed it, so a ``TAP`` write between
the two visits lost the step's word or formed it from two ports. A step now
copies its ``TAP`` registers at its start edge. The run moves ``TAP`` 0 of a
six-level chain between port 2 of adaptor 0 and of the root once a step,
with the write's end swept over the step, against twin contexts that are
never written. Before the mend (base)::

    tap_move: context 2, TAP 0 written 0x115: no word in 42 steps, the write ending 94-98, 101-108, ... cycles after the start edge
    tap_move: context 2, TAP 0 written 0x115: a word of neither allowed port in 69 steps, the write ending 20-23, ... 90-92 cycles after the start edge

``start_late``: a start needed the record check to have passed at the start
edge, and the check of a 16-adaptor tree ends about 19 core cycles after the
enabling write, so a write that ended a few cycles before the edge of step
``START_STEP`` missed it and the first step came 65536 steps later. A
``CTRL`` write that enables a context is now answered when its check has
ended. The run sweeps the write's timing one core cycle at a time in each
context of every engine, alone and back to back, and with a refused tree.
Before the mend, 14 of 14 configurations failed, for example::

    ERROR 146859.4 ns: start_late engine 0 context 0 alone: 2 writes that ended 1.3 to 3.3 core cycles before the step began did not start in it

After it, no write that ended before the edge missed its step, and the
longest transfer was 12 fabric cycles (the limit is 16).

``reenable``: the enabling write cleared the step sample at once, while the
disabled context's last step still read its source leaf from it. The sample
is now cleared at a first step's own start edge when no sample is buffered.
The run disables a context just after a start edge and enables it again
during that step, 17 trials on each engine, against an undisturbed twin::

    reenable: START_STEP n + 1: step n differs from the undisturbed twin in 28 of 33 trials, the re-enable ending 84, 89, ... 132 cycles after its start edge
    reenable: START_STEP n + 8: step n differs from the undisturbed twin in 6 of 9 trials, ...

The bridge's abort (``make bridge-phase``): the abort flop was cleared at
once by the core reset pin, and its output reached the bridge's pending and
request flags and the slave's response register through logic alone, so a
skew between those paths near a ``fabric_clk`` edge left ``ahb_hreadyout``
low for good. One fabric flop now samples the pin, every other flop acts on
its output, and the slave drives the first ERROR cycle in the cycle that
sees the link lost. The timed simulation of the slave and the bridge sweeps
the assertion over a fabric cycle in 0.1 ns steps and over every cycle of a
read and a write, with 0.6 ns delays on the wires between them (54,400
cases). Before the mend::

    FAIL slave_late, read STEP, core phase 0, cycle 2 (waiting), core reset 0.05 ns before the edge: still waiting 200 fabric cycles after the core reset ended
    BRIDGE-PHASE FAIL: 516 of 54400 cases

and after it ``BRIDGE-PHASE PASS: 54400 cases``, in both simulators.

The run ``longest`` measures the RTL's own longest step, which the cycle
model had given as 145: 146 cycles at worst (levels 1, 2, 1, 2, 4, 6 packed,
with host traffic, with some seeds), 145 for 1, 2, 1, 2, 4, 6 without host
traffic, on both the old and the mended RTL.

Synthesis
---------

The first form of the abort flop sampled the AND of the pin and the core's
synchronized open flag. Synthesis then timed the reset inputs' path into that
flop as one that runs on through it, found the clock out of reach and
relaxed it for the whole netlist. Sampling the pin alone and gating the
flop's output with the open flag brought the estimate back:

==========================================  ============  ==========
Synthesis estimate (base)                   Cells         Setup
==========================================  ============  ==========
Freeze netlist (release 1.3's base)         102,030       +0.16 ns
Mends, pin and open flag into one flop      103,003       -1.01 ns
Mends, pin alone into the flop (0402a18)    102,662       +0.17 ns
Drop of 0402a18                             114,735       +0.21 ns
==========================================  ============  ==========

Layouts
-------

Both revisions went through the whole flow in this checkout with four
threads, at commit ``18898a5`` for the layouts and ``c8c51eb`` for the
views. The ECO stage now repairs setup ends under +0.32 ns in both
revisions (it did so only in the drop before).

==========================  ==============  ==============  ==============  ==============
Figure                      Base, 1.3       Base, mended    Drop, 1.3       Drop, mended
==========================  ==============  ==============  ==============  ==============
Setup, routed (flow)        +0.311          +0.198          +0.205          +0.514
Setup after the ECO stage   (no ECO)        +0.323          +0.331          +0.514
Sign-off setup, func slow   +0.312          +0.325          +0.330          +0.514
Sign-off hold, fast         +0.035          +0.056          +0.076          +0.042
Utilization, final          61.6%           61.9%           65.1%           65.4%
Overflow (adjusted edges)   0 (329)         0 (122)         0 (665)         0 (202)
Router DRC                  0               0               0               0
==========================  ==============  ==============  ==============  ==============

The base's ECO resized five cells in its first round and one in its second
(paths into the datapath's multiplicand registers and the wave store's
forwarding registers). The drop needed none. Sign-off figures are from
``signoff run --only lock,slack,electrical,crossings,constrained,exceptions``
on each final layout (``build/signoff/check_base``, ``check_drop``), which
passed, crossings included with the new entry for the abort flop. Pins,
grid and keep-out equal the base's (``make compare-revisions``), and the IR
feed points and frozen pins are unchanged (``make power-sources``,
``make pins``).

Not checked
-----------

The timed simulation models no metastability of the sampling flop and no
skew inside the bridge. ``start_late`` runs one seed and checks only writes
that ended before the edge, not that a write whose address phase came after
the step began waits 65536 steps. ``tap_move`` moves only tap 0 of one
engine between two ports. ``reenable`` compares with a twin, so a fault that
changes every context alike would not show, and it checks leaf states only
in its ``START_STEP`` n + 8 trials. Sign-off's bench takes at most twelve
runs, so the four new runs are run by ``make bench`` (in CI and in
``make signoff``) and not by sign-off's bench, coverage or mutants.
