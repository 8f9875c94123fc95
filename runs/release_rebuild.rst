Base layout rebuilt from a clean checkout at the release
========================================================

The base's release run (``build/signoff/release_base``) judged the layout
built at commit ``b909c61``. Later commits changed the final stage's GDS
merge guard, the drop's cases, the hand-off scripts and the documents, but
none of the base's RTL, constraints or layout settings. To show that the
release builds the layout that was signed off, commit ``69e2c9d`` was cloned
into an empty folder with an empty build folder, and the base was built
from its committed files alone::

    make synth && make place cts route eco final

with four threads, in 16 minutes for the layout stages. Compared with the
signed-off layout:

==========================  ==============================================
File                        Result
==========================  ==============================================
synthesized netlist         equal byte for byte (sha1 ``bb3860f29dca``)
final DEF                   equal byte for byte
final Verilog netlist       equal byte for byte
final SPEF (nominal)        equal but for its ``*DATE`` line
final GDS                   equal but for the dates of its library and
                            structure records; with them blanked it has the
                            SHA-256 that handoff/base/MANIFEST gives
==========================  ==============================================

The base's sign-off at ``b909c61`` therefore stands for the layout that the
release builds. The drop's layout was rebuilt in the working build folder
from the committed files of commit ``ee10235`` before its release run.
