Drop revision RTL
=================

The drop revision sends the port voltage and current of each probe tap in
place of the two waves of the base. Its RTL is the frozen base in ``rtl/``
with one patch, ``probe_vi.patch``, which ``make drop-rtl`` applies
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
``conductance_reader.sv``   new: reads the four conductances of a context's
                            switch set (slots 48 + 4s + t) after each step
                            start, in idle port cycles only
``probe_multiplier.sv``     new: signed 25 x 24 multiply in three stages (the
                            difference register, multiply 1 to carry-save
                            form, multiply 2 with the limit to 24 bits), with
                            partial products that carry no sign extension
``probe_tap.sv``            forms ``a + b`` and ``a - b`` and starts one product
                            a cycle once the wave out and the conductance of a
                            tap are in, keeps ``v`` in the tap's incident
                            register and the limited ``i`` in its wave-out
                            register, and writes both into the FIFO in place
                            of ``a`` and ``b``
``engine.sv``               connects the above
``ahb_slave.sv``            ID reads ``0x5744_0100 + E``
==========================  ===================================================

Tap registers
-------------

Each tap keeps its two waves in the base's registers until its product
starts. In that cycle ``v`` replaces the incident wave, and three cycles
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

The conductance has no register in the multiplier. Multiply 1 selects it
from the conductance reader by the tap number that the pipeline carries.
A tap is picked only when its conductance is loaded, and the reader loads a
tap's conductance once a step, so the value cannot change before multiply 1
unless a step start has cancelled the product. The first version of the
patch registered the Booth digits of ``G`` (36 flops), both carry-save rows
at 49 bits (98 flops) and 32 rounded bits, 191 flops in all.

Conductance reads
-----------------

A read takes only a port cycle that the base would leave unused, so the issue
order, the writes, the step lengths and the host accesses stay exactly those
of the base. Because an idle port cycle cannot be shown to exist before the
first down-sweep result of a tapped port in every case, the current of a tap
is formed when both its wave out and its conductance are in, whichever comes
last. If a conductance came late, its word would wait in the tap registers,
and the words keep the tap order. The value used is always the one read after
the step start edge, so a write that ended before the edge is always seen.
This is where the drop departs from its probe contract: the reads are not
bound to end before the first down-sweep result, only to end before the word
goes out.

The base netlist check
----------------------

``make base-netlist-check`` synthesizes the base from ``rtl/`` into its own
folder and compares the netlist's sha1 with ``base_netlist.sha1``.
