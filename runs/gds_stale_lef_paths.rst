GDS streamed without the cells' LEF
===================================

The first release run on the final base layout (``build/signoff/release_base``,
commit ``1106c92``) passed every check up to the DRC and then found about
2.7 million front-end markers in its main rules (``Gat.b`` 644,564,
``Cnt.b`` 593,800, ``Gat.d`` 560,065, and so on) and 69,105 in the well
rules (``NW.b`` 50,714, ``NBL.e`` 18,048). The run was stopped there, and
LVS did not run.

Cause
-----

In the GDS, every cell placed flipped (``FS``) stood one row too low, over
the unflipped row below it::

    sg13g2_xor2_1   r0 at (41.76, 839.16), box (41.52, 838.94; 45.84, 843.33)
    sg13g2_fill_2   m0 at (42.24, 842.94), box (42.00, 838.77; 43.44, 843.16)

The merge log (``6_1_merge.log``) said why, once for each cell type::

    Warning: Macro not found in LEF file: sg13g2_fill_2 - creating dummy macro

The GDS merge reads the cells' LEF through ``klayout.lyt`` in the layout's
objects folder, where the LEF paths are written relative to the results
folder when the file is first made. The build folder of this checkout was
restored from an earlier one under another path, and the flow kept its
``klayout.lyt``, whose paths now led one folder short. Without the LEF the
merge placed each flipped cell by a cell of no height. The DEF, the
database and every check that reads them were right, so placement, routing,
timing and the project's own checks passed; only the GDS was wrong. The drop
revision's objects folder was new, and its GDS was right (no such warning).

Fix
---

The final stage now deletes ``klayout.lyt`` before the flow's finish step,
so that it is written for the current folder, and fails when the merge log
holds that warning. The base GDS was merged again from the same DEF
(``do-klayout``, ``do-gds-merged``): the flipped cells now stand on their
rows (``sg13g2_nand2b_1 m0 at (39.84, 846.72)``), and the hand-off views
were built again from it. The base's release run was repeated on the new
GDS.
