Layouts built from an older netlist
===================================

The first full sign-off run on a routed layout of the freeze netlist found
the routed netlist different from the synthesized one. Equivalence of the
routed netlist with the RTL failed on ``ahb_hresp``, and the gate-level
runs ``reset_core`` and ``bridge_core`` failed on the routed netlist only::

    Verdict: NOT-EQUIVALENT (exit 1)
    suspect: u_cfg_bridge.u_fabric.u_core_open_sync.stage2_q$_DFF_PP0_ ...
    note: 1 registers of the synthesised netlist have no partner: u_cfg_bridge.u_fabric.core_alive_q
    ERROR 56085.7 ns ahb: 0x9a14: transfer waiting at the core reset not ended within 3 fabric cycles

Cause
-----

The layout target passes the synthesized netlist to the flow as its
synthesis result, and tells make never to remake that file (``-o``). Make
then also never remakes anything on account of it, so the database that
the flow reads the netlist into (``1_synth.odb``) stayed as it was first
built in the folder. The floorplan log gave it away, with 102,240 instances
where synthesis had written 102,030, and the database's date was the
evening before.

Every layout in ``build/pnr`` since the netlist first changed had been of
that old netlist, which lacks the bridge's abort flop. That also explains
why a layout of one commit passed the shift-mode recovery check in that
folder and failed it in a fresh clone: only the clone had the abort flop.

Fix
---

Commit ``f78f416`` deletes the netlist's database at the start of the
floorplan stage. The layout of the freeze netlist, run again in an empty
folder, reads 102,030 instances.

==============================  ====================  ====================
                                Old database          Rebuilt database
==============================  ====================  ====================
Instances read                  102,240               102,030
Abort flop in routed netlist    no                    yes
Routed netlist equal to RTL     not equivalent        equivalent
Gate-level items (sign-off)     22 of 24              24 of 24
Setup, routed, slow (flow)      +0.500 ns             +0.416 ns
Hold, routed, fast (flow)       +0.129 ns             +0.136 ns
==============================  ====================  ====================

The stages after the floorplan still rebuild whenever they are asked to,
not when their inputs' content changes, so a stage is only as fresh as the
make call that ran it. The run table in ``README.rst`` marks the rows that
held the old netlist.
