Setup margin of the base revision
=================================

The signed-off layout (commit ``4182b38``) met setup at the slow corner by
+0.064 ns in sign-off (run ``build/signoff/slack0``), too little room for the
drop revision's extra multiply. Its 20 worst setup endpoints of ``func`` at
the slow corner fell into three classes, all but one in engine 2:

=========================================  =====  ===============
Class                                      Ends   Slack (ns)
=========================================  =====  ===============
Forwarding capture: sequencer pick into    7      +0.064 to +0.441
the wave store's forwarding registers
SRAM capture register into the multiplier  11     +0.352 to +0.410
operand register
Sequencer control: ready bits into the     2      +0.366 to +0.404
Newton reservation
=========================================  =====  ===============

The worst path carried a 0.79 ns hold delay cell at the forwarding
register's D pin::

    2.2834 v pick_index_q[3]/Q (sg13g2_sdfrbpq_1)
    6.8144 v _165647_/Y (sg13g2_nand4_1)
    7.6045 v hold39817/X (sg13g2_dlygate4sd3_1)
    7.6048 v forward_x_data_q[1][7]/D
    0.0644   slack (MET)

Causes
------

* Hold repair inserted that cell where the flow's timing showed room: the
  flow read setup 0.15 ns better than sign-off (runs/timing_correlation.rst),
  so the cell landed on a path that sign-off found critical.
* Repair aimed at 0 ns, so nothing beyond a pass was bought.
* The SRAM capture registers were clocked up to 0.2 ns late by the SRAM
  clock taps on their branches (runs/clock_tree.rst), so paths out of them,
  such as the one into the multiplier's operand register, started late.

Fixes, each at its cause and none in the RTL: the flow is timed at
sign-off's corners with sign-off's extractor, repair aims at 0.1 ns of setup
slack (``SETUP_SLACK_MARGIN``), and each SRAM's clock pins hang on their own
buffer so that the capture registers keep the tree's timing.

After
-----

Sign-off's slack run on the final base layout (``build/signoff/slack2``):

=======  ======  =========  ==========
Mode     Corner  Setup      Hold
=======  ======  =========  ==========
func     slow    +0.525     +0.401
func     typ     +1.380     +0.231
func     fast    +1.800     +0.133
shift    slow    +1.658     +0.401
shift    typ     +3.519     +0.231
shift    fast    +4.553     +0.133
=======  ======  =========  ==========

Nineteen of the 20 worst setup endpoints of ``func`` at the slow corner are
now SRAM reads into their capture registers (+0.525 to +0.623 ns), and one is
the ``probe_ready`` input into the probe output's count (+0.605 ns). The
forwarding, operand and control paths left the list. The SRAM read is bound
by the macro's own access time, 5.57 ns of clock to ``A_DOUT`` at the slow
corner::

    1.3343 ^ wave_store.u_sram.u_macro/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
    6.9045 ^ wave_store.u_sram.u_macro/A_DOUT[1]
    7.0496 ^ wave_store.u_sram.a_rdata[1]/D (sg13g2_sdfrbpq_2)
    7.9653 ^ wave_store.u_sram.a_rdata[1]/CLK
   -0.1900   clock uncertainty
    0.1164   clock reconvergence pessimism
   -0.3167   library setup time
    0.5253   slack (MET)

Its only lever is the SRAM clock lead, which the tree already sets to at
least 0.437 ns. Hold is set by the switch-state input registers at the fast
corner (+0.133 ns).
