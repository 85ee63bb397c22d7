R27 Wide derivative, worst paths from a fresh rebuild
=====================================================

The record run's timing reports of the wide derivative (R24) gave its worst paths at
sign-off. To show that they come from committed files, the layout was rebuilt on a fresh
clone of ef8d85d with an empty build folder, and sign-off's slack check ran on it alone::

  make DERIVATIVE=wide THREADS=8 gds
  signoff run signoff/vffn_wide.toml --only slack --out build/wide/so_slack

The build took under two minutes from the patched copies to the GDS and gave the released
layout::

  9333df2ed1e582559b24e9d2fef51426c04a62be4657c068299e45d4e3a18ed8  build/wide/final/vffn.def
  958bd37ae0189f5dee667b179af766b4db4789c7a281ac0c1dc167ba941f73f4  build/wide/final/vffn.gds

Sign-off (version 1.6d)::

  PASS  slack        36 of 36 items passed, 110 s
        note: paths that touch fakeram7_128x64, fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are typical only
  figures: period_ns=1 setup_slack_ns=0.066261 hold_slack_ns=0.008529
  SIGNOFF PARTIAL vffn_wide (not signed off): 1 passed; not run: lock, design, ...

A partial run signs nothing off; the derivative's sign-off stands on R24 and R25. The
setup and hold reports of both modes at SS, TT and FF, and the slack rows of the
per-endpoint tables, equal those of the record run (R24) and of the release run (R25)
byte for byte, so the paths that R24 now lists are the released layout's.

``scripts/slack_by_unit.py``, which gives the worst endpoint of each unit from such a
table, stops on a slack it cannot read: a table with one slack written ``0.09O000``
(``tests/cases/slack_table_bad.tsv``) fails it, and CI runs both that and the good
table.

What it decided
---------------

R24's worst paths stand for the released layout of ``vffn_wide``, and rebuild from
committed files. No built file changed.
