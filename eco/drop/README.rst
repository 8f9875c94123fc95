Drop revision RTL
=================

The drop revision sends the port voltage and current of each probe tap in
place of the two waves of the base. Its RTL is the base in ``rtl/`` with
one patch, ``probe_vi.patch``, which ``make drop-rtl`` applies
(``patch -p1``, no fuzz, no reject) to a copy in ``build/drop/rtl``. The copy
is rebuilt only when the patch or a file of ``rtl/`` changes in content.
``design_drop.json`` lists the drop's files, and ``make synth REVISION=drop``
and ``make equiv REVISION=drop`` run synthesis and the equivalence check on
them, into ``build/synth_drop`` and ``build/equiv_drop``.

The patch is written by hand in a scratch copy of ``rtl/`` and taken with
``diff -ruN a/rtl b/rtl``.

What the patch changes
----------------------

==========================  ===================================================
File                        Change
==========================  ===================================================
``wave_store.sv``           reports the ports that are idle in a cycle (no
                            issue read, no host slot, no buffered write) and
                            takes side reads on them
``probe_multiplier.sv``     new: signed 25 x 24 multiply in three stages (the
                            difference register, multiply 1 to carry-save
                            form, multiply 2 with the limit to 24 bits), with
                            partial products that carry no sign extension
``probe_tap.sv``            picks one tap a cycle once its wave out is in and
                            a port is idle, reads its conductance (slot
                            48 + 4s + t) on that port, forms ``a + b`` and
                            ``a - b`` when the word comes, keeps ``v`` in the tap's incident
                            register and the limited ``i`` in its wave-out
                            register, and writes both into the FIFO in place
                            of ``a`` and ``b``
``engine.sv``               connects the above
``ahb_slave.sv``            ID reads ``0x5744_0100 + E``
==========================  ===================================================

Tap registers
-------------

Each tap keeps its two waves in the base's registers until its product
starts, in the operand cycle two cycles after its pick. In that cycle ``v`` replaces the incident wave, and three cycles
later the current replaces the wave out, so the drop needs no third
register per tap. This relies on each tapped port getting its incident wave
and then its wave out once in a step. The sequencer sets an adaptor's up
and down pending bits only at the step's start edge and clears each when
the operation issues, and the root's down operation waits for the root's
up result, which needs every up result of the tree, so every up operation
of a step comes before its first down operation. A second wave out in the
same step would find ``v`` in place of ``a``. The word of a step is pushed only after its product has landed, and
the next step of that context starts only after its words are in the FIFO.
The first version of the patch kept a separate 24-bit current register per
tap, 576 flops over three engines (runs/drop_utilization.rst).

Multiplier registers
--------------------

The product is ``G * d + 65536`` with ``d = a - b``. Because ``a`` and ``b``
are 24-bit waves, ``|d| < 2^24`` and the sum fits 48 bits for every 24-bit
conductance word, negative ones included, so the rows are kept modulo 2^48.
The conductance keeps all 24 bits. The 18-bit coefficients of the
requirements are the adaptors' own, and a shorter ``G`` would change ``i``
for conductances that the interface allows.

Each engine's multiplier holds 112 flops:

====================  =====  ==================================================
Register              Bits   Contents
====================  =====  ==================================================
``multiplicand_q``    25     ``d``, from the operand cycle
``sum_q``             31     bits 47:17 of the sum row after multiply 1
``carry_q``           31     bits 47:17 of the carry row after multiply 1
``low_carry_q``       1      carry out of bits 16:0 of the two rows
``current``           24     ``i``, limited in multiply 2
====================  =====  ==================================================

The conductance has no register in the multiplier. Multiply 1 takes it from
the tap unit's one conductance register, which loads the word from the
capture register of the port that read it, in the operand cycle. The first
version of the patch registered the Booth digits of ``G`` (36 flops), both carry-save rows
at 49 bits (98 flops) and 32 rounded bits, 191 flops in all.

Conductance reads
-----------------

A read takes only a port cycle that the base would leave unused, so the issue
order, the writes, the step lengths and the host accesses stay exactly those
of the base. Each tap's conductance is read when the tap is picked for its
product: one tap a cycle, the lowest context and tap first, only once its
wave out is in and in a cycle in which port A or port B is idle (A first).
The read's address is the tap's word for the switch set that the step took
at its start edge, and the word comes two cycles later, in the operand
cycle, so a write that ended before the edge is always seen. A tap that
finds no idle port waits, its word waits in the tap registers, and the
words keep the tap order. A step start cancels every product of its context
still in the pipeline. Conductance words are written only by the host,
which takes both ports, so a read never meets a write of its word in the
same cycle. The first version of the patch read all four conductances of a
step after its start edge into eight 24-bit registers an engine, which this
read on demand replaced (runs/area_recovery.rst).

The base netlist check
----------------------

``make base-netlist-check`` synthesizes the base from ``rtl/`` into its own
folder and compares the netlist's sha1 with ``base_netlist.sha1``.
