Bulawayo-WDF interface
======================

This document defines what can be seen at the ports and registers of
``bulawayo_wdf``. The testbench and the reference model are written from
it. Where two requests can meet on one address or resource, the outcome is
given, or the order is stated to be free.

Numbers are decimal unless written as ``0x``. ``E`` is the top parameter
``ENGINES`` (3 to 8). Context ``c`` is context ``k`` (0 or 1) of engine ``e``,
with ``c = 2e + k``, so contexts 0 to ``2E - 1`` exist.


Ports
-----

=================  =====  =======  ===========================================
Port               Dir    Width    Function
=================  =====  =======  ===========================================
``core_clk``       in     1        core clock, 160 MHz
``core_rst_n``     in     1        core reset, active low, asynchronous
``fabric_clk``     in     1        fabric clock, 50 MHz, asynchronous to core
``fabric_rst_n``   in     1        fabric reset, active low, asynchronous
``sw_state``       in     48       switch set of each context, 3 bits each
``src_valid``      in     1        source sample offered
``src_ready``      out    1        source sample taken
``src_data``       in     32       source sample word
``probe_valid``    out    1        probe word offered
``probe_ready``    in     1        probe word taken
``probe_data``     out    64       probe word
``ahb_hsel``       in     1        AHB-Lite slave select
``ahb_haddr``      in     16       byte address
``ahb_htrans``     in     2        transfer type
``ahb_hwrite``     in     1        write
``ahb_hsize``      in     3        transfer size
``ahb_hready``     in     1        previous transfer complete
``ahb_hwdata``     in     32       write data
``ahb_hrdata``     out    32       read data
``ahb_hreadyout``  out    1        this slave's transfer complete
``ahb_hresp``      out    1        ERROR when 1
``scan_en``        in     1        scan shift enable
``test_mode``      in     1        test mode
``scan_in``        in     16       scan chain inputs
``scan_out``       out    16       scan chain outputs
=================  =====  =======  ===========================================

``sw_state``, ``src_*`` and ``probe_*`` are synchronous to ``core_clk``.
``ahb_*`` are synchronous to ``fabric_clk``. ``src_ready`` leaves a register
and ``probe_ready`` enters one. In the functional mode ``scan_en`` and
``test_mode`` are 0.

Chains 0 to 14 are on ``core_clk`` and chain 15 is on ``fabric_clk``. The
chains are stitched in the layout. In the RTL, ``scan_out`` is tied low and
``scan_in`` is unread. In the layout each ``scan_out`` follows the last flop
of its chain, so in the functional mode its value is undefined, and it may
stay unknown after reset where that flop has no reset. The top must not use
it outside test.


Timing of a step
----------------

The core runs a step every 160 ``core_clk`` cycles. Count the rising
``core_clk`` edges from the first one at which ``core_rst_n`` is seen high
after a core reset, starting at 0. Step ``n`` (n = 0, 1, 2, ...) begins at
edge ``S(n) = 8 + 160 n``. The step number is kept modulo 65536.

Each context has a start edge in every step: ``S(n)`` for k = 0 and
``S(n) + 80`` for k = 1. A running context begins its step ``n`` at its start
edge. At that edge it takes

* its switch set, ``sw_state[3c+2:3c]`` as sampled at that edge,
* its source sample, the oldest sample in its buffer (see below),
* the step number ``n``.

It holds all three until the step has ended, so a change of ``sw_state`` at
any other edge first affects the next step of the context. The step of a
context ends when its last wave-store write is made and its probe words are
queued in the engine. Because
contexts with k = 1 start half a step later, their steps end in the
following step period, and their probe words carry the step number that
they started with.


Engine operation
----------------

A context is a binary tree of ``N`` three-port adaptors (1 to 16). Adaptor
``j`` has ports 1 and 2 towards its children and port 3 towards its parent,
and port 3 is adapted (reflection free). Adaptors are numbered so that every
child has a lower number than its parent, and the root is adaptor ``N - 1``.
Each of ports 1 and 2 connects either to a child adaptor (its port 3) or to a
one-port leaf. Port 3 of the root connects to the nonlinear element,
described by a piecewise-linear table.

In each step the context

1. sweeps up: for ``j = 0 .. N-1`` in dependency order, computes ``b3`` of
   adaptor ``j`` from its incident waves ``a1`` and ``a2``,
2. solves the root: two Newton iterations on the table give the element
   voltage ``v`` and the wave ``a3`` that returns into the root adaptor,
3. sweeps down: from the root to the leaves, computes ``b1`` and ``b2`` of
   each adaptor from its ``a3``. ``b1`` and ``b2`` become ``a3`` of child
   adaptors, or the waves incident on leaves, which are kept as the leaves'
   states.

The wave that a leaf sends into its port (``a1`` or ``a2`` of its adaptor)
is:

==============  ====  =====================================================
Leaf            Code  Wave into the adaptor
==============  ====  =====================================================
resistor        0     0
capacitor       1     its state
inductor        2     ``sat24(-state)``
source          3     the context's source sample of this step
==============  ====  =====================================================

A leaf's state is the wave that the down sweep sent to it in the previous
step. In the first step after a context is enabled every state reads as 0,
and the Newton start voltage is 0.


Solver arithmetic
-----------------

All waves, voltages, currents and samples are 24-bit two's complement
integers. Coefficients ``g`` are 18-bit two's complement with 16 fraction
bits, so 1.0 is 65536; legal values lie from 0 to 65536. Conductances ``G``
and table slopes ``s`` are 24-bit two's complement with 16 fraction bits;
``G`` must be above 0 and ``s`` at least 0.

Two helper functions are used. ``sat24(x)`` limits ``x`` to the range
-8388608 to 8388607. ``rnd16(x)`` is ``floor((x + 32768) / 65536)``, the
product rounded half up to an integer.

Adaptor equations, with ``g`` the coefficient of the adaptor for the
context's switch set:

=========  =================================================================
Adaptor    Equations
=========  =================================================================
series     up: ``b3 = sat24(-(a1 + a2))``

           down: ``p = rnd16(sat24(a3 - b3) * g)``,
           ``b1 = sat24(a1 - p)``, ``b2 = sat24(p - (a1 + a3))``
parallel   up: ``p = rnd16(sat24(a1 - a2) * g)``, ``b3 = sat24(a2 + p)``

           down: ``p`` as in the up sweep,
           ``b1 = sat24(p + a3 + a2 - a1)``, ``b2 = sat24(a3 + p)``
=========  =================================================================

In the down sweep ``b3`` is the value that the adaptor sent up in the same
step, and ``a1`` and ``a2`` are the same waves as in the up sweep.

Root solution. ``a`` is ``b3`` of the root adaptor, and ``G`` is the root
conductance of the context for its switch set. The table of the context has
128 segments. Starting from ``v``, each of the two iterations computes:

====================  ======================================================
Quantity              Definition
====================  ======================================================
segment               ``i = floor(v / 131072) + 64`` (0 to 127)
offset                ``x = v - (i - 64) * 131072`` (0 to 131071)
table entry           ``I`` (bits 47:24) and ``s`` (bits 23:0) of word ``i``
conductance current   ``q1 = rnd16(G * sat24(a - v))``
element current       ``q2 = rnd16(s * x)``
residual              ``r = sat24(I + q2 - q1)``
slope                 ``d = s + G``
exponent              ``m`` such that ``2^m <= d < 2^(m+1)``
mantissa index        ``u = floor(d * 64 / 2^m) - 64`` (0 to 63)
reciprocal seed       ``w = floor(2^23 / (129 + 2u) + 1/2)``
step                  ``t = floor((r * w + h) / 2^m)``, with ``h = 2^(m-1)``
                      for ``m > 0`` and ``h = 0`` for ``m = 0``
new voltage           ``v = sat24(v - t)``
====================  ======================================================

If ``d <= 0`` the iteration leaves ``v`` unchanged. After the second
iteration the root returns ``a3 = sat24(2v - a)`` into the root adaptor, and
``v`` is kept as the start of the next step.

Within one linear segment, ``r / (s + G)`` is the exact Newton step, and the
seed approximates ``1 / (s + G)`` to within 0.8%.


Memories
--------

Each engine has three memories, reached by the host through the memory
windows.

Program memory, 256 words of 32 bits. Word ``{k, set, j}`` (bit 7 is ``k``,
bits 6:4 the switch set, bits 3:0 the adaptor) holds:

========  =================================================================
Bits      Field
========  =================================================================
31:14     coefficient ``g`` of adaptor ``j`` in this switch set
13        adaptor kind: 0 series, 1 parallel
12:7      port 1 child
6:1       port 2 child
0         reserved, write 0
========  =================================================================

A child field holds ``1, x, index[3:0]`` for a child adaptor, and
``0, xxx, code[1:0]`` for a leaf, with the leaf codes above. The bits shown
as ``x`` are ignored. The topology
does not change with the switch set. The engine keeps a register copy of the
records (bits 13:1) of each context. Any write to word ``{k, set, j}`` while
context ``k`` is disabled updates the copy of adaptor ``j``; while it is
enabled, the copy is left unchanged. The engine reads only the coefficients
from the memory. The record copies, like the memories, are not cleared by a
reset, and must be written after power-up.

Wave store, 256 words of 32 bits, 128 for each context. Word ``{k, slot}``:

==========  ===============================================================
Slot        Contents
==========  ===============================================================
0 to 15     ``b3`` of adaptor ``slot``, written in the up sweep
16 to 47    state of the leaf at port ``p`` (1 or 2) of adaptor ``j``, in
            slot ``16 + 2j + p - 1``, written in the down sweep
48 to 127   unused
==========  ===============================================================

The engine writes no other word. The slots of adaptors at ``N`` and above,
the state slots of ports that hold a child adaptor, and slots 48 to 127 keep
what the host wrote.

The engine writes bits 23:0 with the wave and bits 31:24 with copies of its
sign, and reads bits 23:0.

Nonlinearity table, 256 words of 48 bits, 128 for each context. Word
``{k, i}`` holds the current ``I`` at the start of segment ``i`` in bits 47:24
and the slope ``s`` in bits 23:0.


Address map
-----------

The slave decodes ``ahb_haddr[15:0]``. Only word transfers (``ahb_hsize`` =
2) at word-aligned addresses are allowed. A wave-store read returns bits 23:0
of the word with bits 31:24 as copies of bit 23. Every other 24-bit field
(``ROOT_V``, ``ROOT_G`` and the table halves) reads 0 in bits 31:24. Bits
that a register does not define read 0 and are ignored on writes. Every
register but ``ID`` reads 0 after a core reset (``STEP`` until step 1
begins).

=====================  ==========  ==========================================
Address                Access      Register or window
=====================  ==========  ==========================================
``0x0000``             R           ``ID``: ``0x5744_0000 + E``
``0x0010``             R           ``STEP``: bits 15:0 the current step number
``0x0014``             R, W        ``PROBE_DROPS``: bits 15:0 probe words
                                   dropped, saturating; a write clears it
``0x0018``             R, W        ``CONTROL``: bit 0 ``BROADCAST``
``0x1000 + 0x100*e``   R, W        engine ``e`` registers, below
``0x8000 + 0x1000*e``  R, W        engine ``e`` memory windows, below
=====================  ==========  ==========================================

Engine registers, at offsets from ``0x1000 + 0x100*e``:

===============================  ======  ====================================
Offset                           Access  Register
===============================  ======  ====================================
``0x00 + 4k``                    R, W    ``CTRL``: bit 0 ``ENABLE``, bits
                                         31:16 ``START_STEP``
``0x08 + 4k``                    R, W    ``TREE``: bits 4:0 adaptor count N
``0x10 + 4k``                    R, W1C  ``STATUS``, below
``0x18 + 4k``                    R       ``ROOT_V``: ``v`` of the latest root solve
``0x20 + 16k + 4t``              R, W    ``TAP`` t (0 to 3): bit 8 enable,
                                         bit 4 port (0: port 1, 1: port 2),
                                         bits 3:0 adaptor
``0x40 + 32k + 4s``              R, W    ``ROOT_G`` for switch set s: bits
                                         23:0 root conductance ``G``
===============================  ======  ====================================

``STATUS`` of context k:

=======  ==============  ====================================================
Bits     Field           Meaning
=======  ==============  ====================================================
7:0      ``LONGEST``     longest step since the last clear: core cycles
                         from the start edge to the cycle in which the last
                         wave-store write of the step is presented to the
                         memory, saturating at 255
8        ``OVERRUN``     a start edge came while the previous step was still
                         running; that start was skipped
9        ``REFUSED``     the records failed the check below, and the context
                         does not run; cleared when ``ENABLE`` is written
                         0
10       ``RUNNING``     the context has started and is enabled
11       ``UNDERRUN``    a step started with an empty source buffer and used
                         the previous sample again
=======  ==============  ====================================================

Bits 8 and 11 are sticky, and a 1 written to either clears it. Any write to
``STATUS`` clears ``LONGEST``. An ``OVERRUN`` or ``UNDERRUN`` event in the
cycle of a write that clears the bit wins, and a step that ends in that cycle
sets ``LONGEST`` to its own length. Bits 9 and 10 are read only.

Memory windows, at offsets from ``0x8000 + 0x1000*e``:

=================  =========================================================
Offset             Window
=================  =========================================================
``0x000 - 0x3FC``  program memory, word ``offset / 4``
``0x400 - 0x7FC``  wave store, word ``(offset - 0x400) / 4``
``0x800 - 0xFFC``  nonlinearity table: word ``(offset - 0x800) / 8``; offset
                   bit 2 selects bits 23:0 (0) or bits 47:24 (1)
=================  =========================================================

While ``BROADCAST`` is 1, a memory write to any engine's window is made in
every engine. Reads always come from the addressed engine.

A transfer gets a two-cycle ERROR response when

* its size is not a word, or its address is not word aligned,
* its address is in no register or window, or names an engine ``e >= E``,
* it writes a read-only register,
* it reaches a core register or window (every address but ``ID``) while the
  core is in reset or the clock-crossing bridge has not settled after a
  reset of either domain,
* it is addressed to the slave after ``fabric_rst_n`` rises and before the
  slave's own reset has ended (the first two ``fabric_clk`` edges, or three
  when the synchronizer resolves late).

An ERROR response holds ``ahb_hreadyout`` low with ``ahb_hresp`` high for
one cycle, then high with ``ahb_hresp`` high for one cycle. IDLE and BUSY
transfers get OKAY with no wait state. Every other transfer gets OKAY.
``ID`` is answered with no wait state.
Every transfer to a core register or window waits for the clock crossing,
and ends within 16 ``fabric_clk`` cycles of its address phase, whatever the
engines are doing.


Context control
---------------

The host loads a context's program, table and ``ROOT_G`` registers, writes
``TREE``, and then writes ``CTRL`` with ``ENABLE`` = 1 and a ``START_STEP``.
The context runs its first step in step ``START_STEP`` and every step after
it until ``ENABLE`` is written 0. A step that has begun always completes.

A write that sets ``ENABLE`` is answered only when the record check below
has ended, N + 3 core cycles after the write reaches the core for a tree of
N adaptors, so the check is part of the transfer. ``START_STEP`` is compared
with the step count as each step begins (when ``STEP`` changes). If the
write's transfer has ended before step ``START_STEP`` begins, the context
runs its first step in that step. If that step has already begun when the
write's address phase starts, the first step is the next one with that
number, 65536 steps later. A transfer still in progress when the step
begins can give either. This holds for both contexts, although the start
edge of context 1 comes 80 cycles into the step.

When a context is enabled the engine checks its records. It refuses the
context, and sets ``REFUSED``, when N is 0 or over 16, a child index is not
below the index of its parent, an adaptor below ``N - 1`` is not the child of
exactly one adaptor, the root is a child, or the tree has more than six
levels of adaptors. A refused context stays idle until it is disabled and
enabled again. Writing ``CTRL`` with ``ENABLE`` = 1 to a refused context
changes only ``START_STEP``, and its ``TREE`` and records must be written
only after ``ENABLE`` is written 0.

``TREE`` and the record copies of an enabled context cannot be changed:
writes to ``TREE`` are ignored and answered OKAY. After ``ENABLE`` is written
0 the step in progress still runs, so records and ``TREE`` must not be
written in the next 256 core cycles; a write in that window can change that
last step's probe words and leaf states. The engine ends any step that runs
longer than 255 cycles, so no record write can hang it. Writing ``CTRL`` with
``ENABLE`` = 1 while the context is already enabled changes only
``START_STEP`` and does not repeat the record check. A
host write to the wave store, table or ``ROOT_G`` of a running context is
allowed, and so is a write to its coefficients in the program memory or to
its ``TAP`` registers. Whether the step that runs at that time sees the old
or the new value is free, and a step that reads a word twice (a coefficient
in both sweeps, the table in both Newton iterations) may see one of each.
``TAP`` registers are the exception: a step copies them at its start edge
and uses one value of each for both fields of its word, so a ``TAP`` write
during a step takes effect in the next step. A host read of a running context returns a value that the
word held at some time during the access.

Host accesses to the memories of a running engine use port cycles that the
engine reserves, one in every 16 core cycles on each memory, so they never
wait for the engine's work to end. A reserved cycle that no host access takes
is an ordinary cycle for the engine, so a step can be a few cycles shorter
without host traffic.

``LONGEST`` is the step length. For every legal tree it is at most 160, so
no start is skipped.


Source samples
--------------

``src_data`` bits 31:28 name the context, bits 27:24 are ignored, and bits
23:0 are the sample. A word is transferred in a cycle in which ``src_valid``
and ``src_ready`` are both 1. The source may change ``src_valid`` and
``src_data`` in any cycle in which no word is transferred.

The input holds one word at a time in a holding register. Out of reset
``src_ready`` is 1 while that register is empty, so the input takes at most
one word every second cycle.

Each enabled context has a buffer of two samples. When one of its steps
begins, the context takes the oldest sample from its buffer. If the buffer is
empty it uses its previous sample again (0 in the first step) and sets
``UNDERRUN``.

* A sample for a context that is not enabled, is refused, or has
  ``c >= 2E``, is taken and discarded.
* A sample for an enabled context with room in its buffer is taken and kept.
* A sample for an enabled context whose buffer is full is taken into the
  input's one-word holding register, and ``src_ready`` then stays low until
  that context's next start edge frees an entry. This holds up samples for
  every other context too. The held sample then enters the buffer and is
  used in order.
* Disabling or refusing a context empties its buffer.

A context that waits for its ``START_STEP`` keeps two samples in its buffer
and a third in the holding register, which holds up every later word, so the
source must not send more than two samples for a context before its first
step. For example, when a context is enabled with ``START_STEP`` three steps
ahead and is sent three samples, all three are taken at once, and the next
word for any context waits at the port until that context's first start
edge.

A sample for a context with room in its buffer, taken at the ports at least
16 core cycles before a start edge, is in the buffer at that edge, and an
entry freed at a start edge is refilled from the holding register or the
ports within 16 core cycles.

The source may send samples for a context as soon as the AHB write that
enables it has ended. ``src_ready`` is 0 while the core is in reset.


Probe words
-----------

For every enabled tap of a context, the context sends one probe word per
step, after its down sweep. A tap that names an adaptor at or above ``N``
sends no word.

=======  ==================================================================
Bits     Field
=======  ==================================================================
63:60    context ``c``
59:58    tap ``t``
57:48    bits 9:0 of the step number
47:24    ``a``: the wave into the tapped port, as used in the up sweep
23:0     ``b``: the wave out of the tapped port, from the down sweep
=======  ==================================================================

This is the base revision's word. The drop revision carries the port's
voltage and current in bits 47:0 instead (see Drop revision below).

Each context's words leave in step order, and within a step in tap order.
The order between contexts is free. A word is transferred in a cycle in which
``probe_valid`` and ``probe_ready`` are both 1. Once ``probe_valid`` is 1 it
stays 1, with ``probe_data`` unchanged, until the word is taken or the core
is reset. ``probe_valid`` is 0 while the core is in reset. ``probe_data`` is
undefined while ``probe_valid`` is 0, and it is unknown from power-up until
the first word.

The output holds 16 words. When a word arrives while all 16 places are full,
the word is dropped and ``PROBE_DROPS`` counts it, even in a cycle in which
the sink takes a word. A drop in the cycle of a clearing write is counted
after the clear. Every word is either delivered or
counted. Nothing before the output can overflow, because the engines produce
at most ``4E`` words in 80 cycles.


Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released
through a synchronizer in their own domain. Each must be held low for at
least 4 ``fabric_clk`` cycles (80 ns), which covers both synchronizers of the
bridge on the slower clock. When both are asserted together each still
needs its own minimum.

A core reset alone

* disables every context, returns every register of the address map to its
  reset value except the record copies, empties the source buffers, the
  probe path and the probe output, and restarts the step count at 0,
* keeps the contents of every memory,
* clears both halves of the bridge. A transfer that is waiting on the bridge
  when the core reset asserts ends with ERROR as soon as the fabric domain
  sees the reset: one fabric flop samples the core reset pin at every
  ``fabric_clk`` edge, the slave drives the first ERROR cycle right after
  the first edge that sees it low, and the two-cycle ERROR response ends
  within 3 ``fabric_clk`` edges of the assertion, even if the core's answer
  was already crossing or had just arrived. An assertion within the flop's
  setup time of an edge can be seen one edge later. No request is replayed
  after the reset.

A fabric reset alone

* clears the slave and both halves of the bridge,
* leaves the engines running and every core register unchanged. A write
  still waiting for its response when the reset asserts may or may not take
  effect (this order is free). Every write whose transfer ended before the
  reset has taken effect.

While ``fabric_rst_n`` is low, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0,
as AHB-Lite expects of a slave in reset.

After either reset ends, transfers to core resources get ERROR until the
bridge has settled, at most 8 ``fabric_clk`` cycles after both domains are
out of reset. ``ID`` answers OKAY from the first cycle after the slave's own
reset has ended.

In ``test_mode`` every reset comes straight from its pin, bypassing the
synchronizers and the reset pipeline, so shifting a chain does not clear the
engines. Each flop takes the pin of its own clock's domain. The bridge's
abort flop, which samples the core reset pin in the functional mode, samples
``fabric_rst_n`` in test mode, so that no core input reaches the fabric
chain while shifting.


Drop revision
-------------

The drop revision sends the voltage and current of each tapped port in place
of its two waves. The base revision keeps sending waves. Everything else in
this document holds for the drop unchanged: ports, pins, the address map and
every register but ``ID``, the memories, the timing of a step, the step
schedule and the resets. Probe words are sent in the same order and in the
same cases, through the same output with the same backpressure and drop
counting.

Probe word
~~~~~~~~~~

=======  ==================================================================
Bits     Field
=======  ==================================================================
63:60    context ``c``, as in the base
59:58    tap ``t``, as in the base
57:48    bits 9:0 of the step number, as in the base
47:24    ``v``: the port voltage
23:0     ``i``: the port current
=======  ==================================================================

``a`` and ``b`` are the two fields of the base's word: the wave into the
tapped port as used in the up sweep, and the wave out of it from the down
sweep. ``G`` is the conductance word of the tap for the step's switch set
(below). The fields are computed as follows:

==============  ============================================================
Quantity        Definition
==============  ============================================================
sum             ``s = a + b``, formed at 25 bits
difference      ``d = a - b``, formed at 25 bits, not limited
voltage         ``v = floor(s / 2)``
current         ``i = sat24(floor((G * d + 65536) / 131072))``
==============  ============================================================

So ``i`` is half the difference times ``G``, rounded half up at bit 17 of
the product and then limited to 24 bits. ``v`` cannot saturate, because
``s`` lies from -16777216 to 16777214. ``v`` is in the units of the waves
and ``i`` in those units per ohm. On a port of 1 S, for example, ``a = x``
and ``b = -x`` give ``v = 0`` and ``i = x``. The current is limited when the
port carries more than full scale:

==========  ==========  ============  ==========  ==========
``a``       ``b``       ``G``         ``v``       ``i``
==========  ==========  ============  ==========  ==========
8388607     8388607     any           8388607     0
-8388608    -8388608    any           -8388608    0
8388607     -8388608    ``0x008000``  -1          4194304
8388607     -8388608    ``0x010000``  -1          8388607 (limited)
-8388608    8388607     ``0x010000``  -1          -8388607
-8388608    8388607     ``0x010001``  -1          -8388608 (limited)
-8388608    8388607     ``0x000001``  -1          -128
==========  ==========  ============  ==========  ==========

Conductance words
~~~~~~~~~~~~~~~~~

The conductance ``G`` of tap ``t`` of context ``k`` in switch set ``s`` is
held in the wave store, word ``{k, slot 48 + 4s + t}``, bits 23:0. Its
format is that of ``ROOT_G`` (24-bit two's complement with 16 fraction bits),
and it must be above 0 for the current to mean anything. The engine reads
bits 23:0 and ignores bits 31:24, which the host writes. In the drop the
slots of each context are used as follows:

==========  ===============================================================
Slot        Contents
==========  ===============================================================
0 to 15     ``b3`` of adaptor ``slot``, as in the base
16 to 47    leaf states, as in the base
48 to 79    conductance of tap ``(slot - 48) mod 4`` in switch set
            ``(slot - 48) / 4``, written by the host only
80 to 127   unused
==========  ===============================================================

The host writes and reads the conductance words through the wave-store
window like any other wave-store word, ``BROADCAST`` included, and a read
returns bits 23:0 with bits 31:24 as copies of bit 23. Like the rest of the
wave store they are kept by a core reset and unknown after power-up. A tap
whose conductance word has not been written gives an undefined current.

Each step of a context reads the conductance word of each tap, for the
switch set that it took at its start edge, after the tap's wave out has
come and before its current is formed, in wave-store port cycles that the
sequencer leaves free, so the reads delay no operation and change no step
length. A host write to a conductance word has this effect on a running
context:

=========================================  ================================
Write                                      Effect
=========================================  ================================
ended (AHB transfer complete) before a     the step and every later one use
step's start edge                          the new value
ending during a step that uses the word    the step uses the old or the new
                                           value (order free), every later
                                           step the new value
to a word of another switch set            none on the step
=========================================  ================================

Identification
~~~~~~~~~~~~~~

``ID`` reads ``0x5744_0100 + E`` in the drop and ``0x5744_0000 + E`` in the
base, so bit 8 tells the revisions apart.
