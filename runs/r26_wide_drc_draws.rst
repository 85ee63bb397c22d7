R26 Wide derivative, drc draws
==============================

Sign-off's drc check runs the deck on a draw of 40 of the die's 198 windows (9.70 x
9.92 um) and favours windows with many signal wires. Beside the default draw of the
record run (R24), six further draws ran on the derivative's GDS of R24, which the release
run rebuilt byte for byte (R25)::

  signoff run signoff/vffn_wide.toml --only drc --seed N -j 2 --out build/wide/drc_seedN

Each passed (3 of 3 items, 40 windows clean). ``scripts/drc_windows.py`` counts the
windows that no draw has checked::

  build/wide/so_rec2/drc: 40 windows, 40 new, 40 of 198 so far
  build/wide/drc_seed2/drc: 40 windows, 27 new, 67 of 198 so far
  build/wide/drc_seed3/drc: 40 windows, 21 new, 88 of 198 so far
  build/wide/drc_seed4/drc: 40 windows, 14 new, 102 of 198 so far
  build/wide/drc_seed5/drc: 40 windows, 8 new, 110 of 198 so far
  build/wide/drc_seed6/drc: 40 windows, 8 new, 118 of 198 so far
  build/wide/drc_seed7/drc: 40 windows, 9 new, 127 of 198 so far
  checked 127 of 198 windows of 9.70 x 9.92 um
  unchecked windows hold 11.5% of 721737 signal route points

The 71 windows that no draw reached lie mostly east of the lanes: 38 over the two tall
buffers, the shared channel and the accumulators' west pair (columns 9 to 15 of 18) and
12 along the east edge (columns 16 and 17); the other 21 lie in the lane region. The new
draws add fewer windows each, since the draw keeps favouring the same dense ones, so the
rest stays open with the share of route points it holds.
