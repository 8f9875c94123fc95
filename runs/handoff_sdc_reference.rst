The top's SDC against the block's constraints, and reproducible manifests
=========================================================================

Two faults of the hand-off checks, found when ``make handoff`` and
``make handoff-check REVISION=drop`` were run again on the drop's final
layout, rebuilt from the committed files after commit ``ee10235``.

Port budgets counted from a register chosen before extraction
-------------------------------------------------------------

The block's constraints count each port budget from the clock arrival at
the register nearest the mean arrival (``at_mean_arrival``, which sign-off's
SDC helpers give). The register is chosen when the SDC is read. The
check's timing session (``flow/handoff_sdc_timing.tcl``) read the SDC before
the SPEF, so it chose the register on timing without wires, and that
register's clock arrival on the final RC lay 17 ps after the mean. The
top's SDC counts from the mean itself, taken from the clock report on the
same SPEF, so every core-clock input differed:

=====================  =======================  =======================
Drop, slow corner      SDC read before SPEF     SPEF read before SDC
=====================  =======================  =======================
``probe_ready`` setup  0.5509 top, 0.5328 block  equal within 0.0004 ns
``scan_in[0]`` hold    0.8437 top, 0.8597 block  equal within 0.0004 ns
inputs, largest gap    0.0182 ns (126 faults)    0.0004 ns (0 faults)
fast corner inputs     0.0053 ns                 0.0002 ns
base, slow inputs      under 0.010 ns            0.0008 ns
=====================  =======================  =======================

Sign-off's timing scripts read the SPEF before the SDC, so the check now
does too, and so does ``flow/endpoint_slacks.tcl`` (the flow against
sign-off comparison of ``make timing-compare``). The top's SDC itself did
not change. Outputs stay up to 0.14 ns (drop) and 0.08 ns (base) short of
the block's own at the slow corner, on the safe side, for the reason in
doc/integration.rst.

Left as it was at first, and listed: the layout stages themselves
(``flow/eco.tcl``, ``flow/final_report.tcl`` and the stock stages) read the
SDC at load, before their parasitics, so the flow's own port paths counted
from a register chosen on unextracted timing, up to about 18 ps off
sign-off's on an input. After release 1.0 the ECO stage and the final
report were changed to extract first and read the SDC after (commit
``a78f74a``). On both layouts the ECO stage still found nothing to repair
(setup +0.525 and +0.387 ns, hold +0.133 and +0.111 ns at its first
extraction), so both final layouts stayed as they were. The stock stages
before routing still read the SDC first, on estimated parasitics.

Time stamps in the GDS and SPEF views
-------------------------------------

The manifest of each revision lists the GDS and the three SPEF views with
size and SHA-256. A rebuild of the drop's layout from the committed files
gave the same LEF, Liberty, SDC and netlists byte for byte, but a new GDS
and SPEF checksum at the same size: the GDS carries the time of writing in
every library and structure record (403 records in the drop's GDS) and the
SPEF in its ``*DATE`` line. ``make handoff`` now copies those views through
``scripts/blank_timestamps.py``, which sets the dates to zero and the
``*DATE`` to an empty string and fails on a file whose records do not
parse (seen to fail on a text file given as GDS, and on a file without a
``*DATE`` line given as SPEF). Both manifests were renewed from views so
copied.
