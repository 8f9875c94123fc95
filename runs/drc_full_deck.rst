The kit's whole DRC deck
========================

A release run leaves out the kit's extra DRC rules for a block of this size,
so the whole deck was run once on its own, without ``--release``::

    signoff run signoff/bulawayo_wdf.toml --only drc --out build/signoff_drc_full

with ``patience = 10``, started at 12:29 on the GDS of the layout signed off
at commit ``9518abe`` (the layout of commit ``4182b38``), which was the final
layout when it started. The layout was rebuilt later in the session with the
correlated flow (runs/timing_correlation.rst), and the final base layout's
DRC comes from its release run, with the main rules only.

Each deck runs as its own KLayout job, the extra ones on one core each. Run
times are those that the decks printed.

==========  ======================================  ========  ==========
Deck        Rules                                   Result    Time (s)
==========  ======================================  ========  ==========
front       main rules, front end                   clean     1,488
wells       main rules, wells                       clean     1,808
back        main rules, metal and vias              clean     1,166
extra 1     LU.a                                    clean     2,132
extra 2     LU.d                                    clean     2,998
extra 3     LU.d1                                   clean     2,969
extra 5     88 rules, M1.c to the top metals        clean     1,810
extra 0     179 rules, NW.a onwards                 stopped   (9,500)
extra 4     LU.c, LU.c1                             stopped   (9,500)
==========  ======================================  ========  ==========

No deck that ended found a marker. Decks 0 and 4 had not ended after 2 hours
and 38 minutes, and were stopped at 15:13 to free the memory for the release
sign-off runs, so their rules are unchecked. In the previous session the same
two decks, with deck 3, had not ended after two hours on the freeze layout.
The extra decks were not run on the final base layout or on the drop
revision's layout.

Final layouts of release 1.0
----------------------------

The whole deck ran again on the final layouts of both revisions, without
``--release`` and with ``patience = 10``::

    signoff run signoff/bulawayo_wdf.toml --only drc --out build/signoff_drc_full_base
    signoff run signoff/bulawayo_wdf_drop.toml --only drc --out build/signoff_drc_full_drop

The base's started at 20:31 on the GDS of the layout signed off at commit
``b909c61`` (which the release rebuilds, runs/release_rebuild.rst), and the
drop's at 21:00 on the GDS of its layout rebuilt at commit ``ee10235``, the
two side by side. Run times are those that the decks printed, in seconds;
markers are the items of each deck's report.

==========  ======================================  ===============  ===============
Deck        Rules                                   Base             Drop
==========  ======================================  ===============  ===============
front       main rules, front end                   clean, 1,375     clean, 1,399
wells       main rules, wells                       clean, 1,675     clean, 1,654
back        main rules, metal and vias              clean, 1,354     clean, 1,381
extra 1     LU.a                                    clean, 2,219     clean, 1,808
extra 2     LU.d                                    clean, 3,084     clean, 3,270
extra 3     LU.d1                                   clean, 2,684     clean, 3,026
extra 5     88 rules, M1.c to the top metals        clean, 1,742     clean, 1,937
extra 0     179 rules, NW.a onwards                 stopped (14,400)            stopped (12,600)
extra 4     LU.c, LU.c1                             stopped (14,400)            stopped (12,600)
==========  ======================================  ===============  ===============

No deck that ended found a marker, on either layout. Decks 0 and 4 had not
ended after 4 hours (base) and 3 hours 30 minutes (drop), and printed no
progress; both runs were stopped at 00:46 so that the session could end
between runs, so those decks' rules (NW.a onwards, LU.c and LU.c1) remain
unchecked on the final layouts. Each deck took one core and 2 to 6 GB; the
two runs together peaked near 41 GB of the machine's 47. Neither sign-off
run reached its verdict, so the figures come from the decks' own logs and
reports under the two output folders. Metal density was not checked.

Drop layout of release 1.1
--------------------------

The drop's new layout (one register less per tap, commit ``8fcb6bd``) got
the whole deck once more, in a clean clone of commit ``7b19343``, started at
04:41 right after its release run::

    signoff run signoff/bulawayo_wdf_drop.toml --only drc --out build/signoff_drc_full_drop

==========  ======================================  ===============
Deck        Rules                                   Drop, 1.1
==========  ======================================  ===============
front       main rules, front end                   clean, 746
wells       main rules, wells                       clean, 925
back        main rules, metal and vias              clean, 748
extra 1     LU.a                                    clean, 950
extra 2     LU.d                                    clean, 1,573
extra 3     LU.d1                                   clean, 1,461
extra 5     88 rules, M1.c to the top metals        clean, 851
extra 0     179 rules, NW.a onwards                 stopped (6,700)
extra 4     LU.c, LU.c1                             stopped (6,700)
==========  ======================================  ===============

Times are the decks' own, in seconds; every report that ended holds no
marker. Decks 0 and 4 printed nothing and had not ended after about 1 hour
52 minutes when the run was stopped at 06:40, because the clean-checkout
``make signoff`` beside it reached its sign-off runs and the machine had
6 GB of memory left. Their rules stay unchecked on every layout, and
density was not checked.

Layouts of release 1.2
----------------------

The whole deck ran on both final layouts of release 1.2 (the layouts of
commit ``fbd39f7``, which the clean-checkout ``make signoff`` of commit
``18eacdb`` later rebuilt with the same hand-off views), without
``--release``::

    signoff run signoff/bulawayo_wdf_drop.toml --only drc --out build/signoff_drc_full_drop12
    signoff run signoff/bulawayo_wdf.toml --only drc --out build/signoff_drc_full_base12

The drop's started at 19:05 and the base's at 19:55 on the machine of an
earlier session, side by side with a trial layout run. A first start of the drop's, at 17:38, was stopped at
18:07 to leave memory for the clean-checkout release runs. Times are the
decks' own, in seconds; markers are the items of each deck's report.

==========  ======================================  ===============  ===============
Deck        Rules                                   Base, 1.2        Drop, 1.2
==========  ======================================  ===============  ===============
front       main rules, front end                   clean, 620       clean, 596
wells       main rules, wells                       clean, 896       clean, 792
back        main rules, metal and vias              clean, 618       clean, 637
extra 1     LU.a                                    clean, 1,066     clean, 841
extra 2     LU.d                                    clean, 1,324     clean, 1,332
extra 3     LU.d1                                   clean, 1,349     clean, 1,326
extra 5     88 rules, M1.c to the top metals        clean, 842       clean, 777
extra 0     179 rules, NW.a onwards                 stopped (4,100)  stopped (7,100)
extra 4     LU.c, LU.c1                             stopped (4,100)  stopped (7,100)
==========  ======================================  ===============  ===============

Every deck that ended found no marker on either layout. Decks 0 and 4 had
printed nothing when both runs were stopped at 21:10, after about 1 hour 8
minutes (base) and 1 hour 58 minutes (drop), so that the session could end
between runs. Their rules stay unchecked on every layout, neither run
reached a verdict, and density was not checked.
