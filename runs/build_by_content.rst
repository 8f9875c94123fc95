Layout stages built by content
==============================

Until now every ``make place cts route eco final`` ran the six layout stages
again, about eleven minutes on four threads, because the flow's own
dependencies do not see our hooks. Each stage now keeps a stamp
(``floorplan.stamp`` to ``final.stamp``) in the results folder. The stamp
holds a digest of everything the stage reads: the netlist, the SDC,
``flow/config.mk``, the flow scripts and hooks it sources, the floorplan
files, the kit's LEF, Liberty and GDS files, the layout tool and the flow's
own scripts, the make variables that change its result, its own steps as
written in ``flow/flow.mk``, and the stamp of the stage before. It also
holds a digest of the stage's results. ``scripts/stage_stamp.py`` checks the
stamp when make is about to run the stage, skips the stage when every digest
matches, and writes a new stamp after the stage succeeds. A stage that runs
rewrites its stamp, which changes an input of the next stage, so every later
stage runs too. File dates are never compared.

Two hazards needed care. A restored build folder has new file dates in any
order, and the flow's own make rules would then redo earlier steps, so each
stage now tells the flow never to remake the results of the stage before
(``-o``). A variable given on the make command line reaches the flow, so it
counts for every stage unless it is one of the stage variables
(``ENGINES``, ``FLOORPLAN_*``, ``ECO_*``) or only picks a report.

Runs
----

All runs are ``make place cts route eco final ENGINES=3`` with the freeze
netlist (``bb3860f29dca``) in this clone's build folder, in this order:

=========================================  ==============================  ==========
Change before the run                      Stages run                      Time
=========================================  ==============================  ==========
Stamps of an older version of the script   all six                         11 min 2 s
Nothing                                    none                            19 s
Build folder copied back, dates shuffled   none                            20 s
Comment line added to the SDC              all six                         11 min 24 s
``ECO_ROUNDS=2``                           eco, final                      4 min 42 s
Nothing (``ECO_ROUNDS=2`` again)           none                            25 s
SDC back to the committed one              all six                         8 min 54 s
=========================================  ==============================  ==========

With nothing changed, the 19 s go to the floorplan generator, which runs at
every call, and to the digests of about 2 GB of databases::

    floorplan: up to date (inputs d959193a1c09)
    place: up to date (inputs e6b29fbba019)
    cts: up to date (inputs d9e8f33add5a)
    route: up to date (inputs 4ccfaca9ebc4)
    eco: up to date (inputs 6d7358be8522)
    final: up to date (inputs 36f416822ea2)

For the restored folder, ``build/pnr`` was copied with ``cp -r``, every file
in it was touched in random order, and the netlist, SDC and flow scripts
were touched after that. Every stage was still up to date. The SDC change
reran from the floorplan, the first stage that reads it::

    floorplan: runs, constraints/bulawayo_wdf_func.sdc changed
    place: runs, constraints/bulawayo_wdf_func.sdc changed; the stage before ran again
    ...
    final: runs, constraints/bulawayo_wdf_func.sdc changed; the stage before ran again

A changed ECO setting reran only the ECO stage and the final stage::

    route: up to date (inputs a6f4ccdf702a)
    eco: runs, ECO_ROUNDS was '3', is '2'
    final: runs, the stage before ran again

The flow is deterministic here: the full reruns of the unchanged netlist and
SDC gave a final DEF identical to the base's (sha1 ``f50810fa9919``).

After the rebase onto commit ``0444cb5`` (frozen pins, sign-off's extractor
in the later stages) we ran the layout again in the same build folder:

=========================================  ==============================  ===========
Change before the run                      Stages run                      Time
=========================================  ==============================  ===========
Rebase (flow scripts, settings, steps)     all six                         16 min 15 s
Nothing                                    none                            21 s
Dates shuffled, clock tree hook changed    cts, route, eco, final          13 min 16 s
Nothing                                    none                            23 s
=========================================  ==============================  ===========

The third run checks that the flow does not redo the floorplan or the
placement when their files look older than the stage's inputs. Every file
in the build folder was touched in random order, and a comment line was
added to ``flow/cts_macro_clocks.tcl``, which only the clock tree stage
reads::

    floorplan: up to date (inputs f977df8fff29)
    place: up to date (inputs 7fe9e3122e3b)
    cts: runs, flow/cts_macro_clocks.tcl changed
    route: runs, the stage before ran again
    eco: runs, the stage before ran again
    final: runs, the stage before ran again

The flow's log of that run holds no floorplan or placement step, and the
next run found the placement's results still equal to those in its stamp.

Not covered
-----------

Environment variables that the flow reads (such as a seed exported in the
shell) are not part of any stamp. The kit and tool files are listed by
name in ``flow/flow.mk``, so a file that the flow starts to read must be
added there. The picture and clock reports are rewritten only when their
stage runs. ``make cts`` and the later targets still run on whatever result
the stage before left, as they did before, and do not bring that stage up to
date themselves. Two makes in one build folder at once are not guarded
against.
