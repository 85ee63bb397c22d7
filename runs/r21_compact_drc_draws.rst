R21 Compact derivative, further drc draws
=========================================

Sign-off's drc check runs the deck on a draw of 36 of the derivative's 160 windows of
9.57 x 9.61 um, and favours windows with many signal wires. The record run R19 checked
the default draw. Seven more draws on the same GDS (``signoff run
signoff/vffn_compact.toml --only drc --seed N`` for N = 2 to 8, each with its own output
folder) were all clean, and ``scripts/drc_windows.py`` counted the windows that they
reached::

  record/drc (R19): 36 windows, 36 new, 36 of 160 so far
  seed 2: 36 windows, 20 new, 56 of 160 so far
  seed 3: 36 windows, 18 new, 74 of 160 so far
  seed 4: 36 windows, 13 new, 87 of 160 so far
  seed 5: 36 windows, 5 new, 92 of 160 so far
  seed 6: 36 windows, 6 new, 98 of 160 so far
  seed 7: 36 windows, 6 new, 104 of 160 so far
  seed 8: 36 windows, 4 new, 108 of 160 so far
  checked 108 of 160 windows of 9.57 x 9.61 um
  unchecked windows hold 8.2% of 730223 signal route points

The 52 windows that no draw reached lie mostly over the memories: the row buffers in
the north-east (lines 5 to 9 of columns 6 to 15) and the accumulators on the south edge
(10 in the lowest line). The lane region in the west was reached nearly whole. The new
windows per draw fell from 20 to 4, so further seeds add little. The release run (R20)
checked its own default draw on the same layout.
