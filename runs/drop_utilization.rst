Drop utilization: one register less per tap
===========================================

The drop revision ended at 70.1% utilization in the fixed outline (67.1%
placed), against the 65% that the requirements expect, so the floorplan
check held its utilization open in signoff/pending. ``make drop-area-split``
put most of the growth in the probe tap (about 0.063 mm2 an engine) and the
conductance reader (about 0.019 mm2), and left the multiply itself little
to gain (doc/drop_revision.rst).

Cause
-----

Each tap held three 24-bit words: the incident wave ``a`` from the up sweep,
the wave out ``b`` from the down sweep, and the current ``i`` from the
product. ``v = (a + b) / 2`` was formed again at the push. Once a tap's
product starts, though, ``a`` and ``b`` are needed for nothing but ``v``,
because each tapped port gets its incident wave and its wave out once a
step, the up sweep first (eco/drop/README.rst, Tap registers). So the patch
now forms ``a + b`` beside ``a - b`` in the operand stage, writes ``v`` over
``a`` in that cycle, and writes the limited current over ``b`` when the
product lands. The word is pushed from those two registers. This removes
the current register of each tap (8 x 24 flops an engine, 576 in all) and
its 8-to-1 select at the push, and matches the pipeline of the
specification (Drop revision, Probe path), whose first stage forms the sum
and the difference together.

The word that goes out is unchanged, so the model, the cases and the
testbench stay as they were. All 12 runs of ``make bench REVISION=drop``
passed on the new patch, with every probe word compared bit for bit, and
the step and loop figures did not move (longest step 141 cycles, loop 8).

Figures
-------

Both layouts below are built from the committed files with the same flow
and floorplan. The first is the drop of release 1.0 (rebuilt at commit
``1262e2b``), the second the new patch. Synthesis figures are the
synthesizer's own count; utilization is ``make utilization REVISION=drop``;
timing is the flow's own final report (slow setup, fast hold).

===========================  ==============  ==============
Figure                       Release 1.0     One register
                                             less per tap
===========================  ==============  ==============
Synthesized cells            120,538         119,622
Registers                    17,556          16,980
Synthesized area (um2)       2,471,066       2,441,932
Utilization, placed          67.1%           66.1%
Utilization, final           70.1%           68.7%
Hold buffers                 8,648           8,349
Repair buffers, final        21,295          19,310
Global route overflow        641 edges       459 edges
Setup WNS, final (ns)        +0.387          +0.560
Hold WNS, final (ns)         +0.111          +0.129
Router violations            0               0
===========================  ==============  ==============

Final utilization falls by 1.4 points, more than the 1.0 point of the
placed netlist, because the smaller netlist needs fewer repair and hold
buffers and the worst path of the old layout (``pick_ctx_q`` to the wave
store's ``forward_y_data_q``) no longer limits setup. At placement the
new layout showed -1.023 ns on paths from one wave-store register
(``forward_x_q[3]``) into the datapath's multiplicand in engine 2, an
estimate before that net is buffered. It was +0.420 ns after the clock
tree and +0.557 ns at global route.

The drop now lies within the floorplan check's 65 +- 5%, and its row left
signoff/pending. It is still 3.7 points over the 65% that the requirements
expect. The rest of the growth is the multiply and the conductance
registers (192 flops an engine), which the drop needs because the
conductances are read from the wave store in idle port cycles at times
that the schedule does not fix.
