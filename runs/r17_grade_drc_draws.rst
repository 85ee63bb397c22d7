R17 Speed grade 1250, further drc draws
=======================================

Sign-off's drc check runs the deck on a draw of 40 of the die's 198 windows of
9.70 x 9.92 um, and favours windows with many signal wires. R16 checked the default draw
on the grade's layout. Six more draws on the same GDS (``signoff run
signoff/vffn_1250.toml --only drc --seed N`` for N = 2 to 7, each with its own output
folder) were all clean, and ``scripts/drc_windows.py`` counted the windows that they
reached::

  release_1250/drc (R16): 40 windows, 40 new, 40 of 198 so far
  seed 2: 40 windows, 27 new, 67 of 198 so far
  seed 3: 40 windows, 20 new, 87 of 198 so far
  seed 4: 40 windows, 15 new, 102 of 198 so far
  seed 5: 40 windows, 8 new, 110 of 198 so far
  seed 6: 40 windows, 9 new, 119 of 198 so far
  seed 7: 40 windows, 7 new, 126 of 198 so far
  checked 126 of 198 windows of 9.70 x 9.92 um
  unchecked windows hold 10.4% of 749223 signal route points

The 72 windows that no draw reached lie mostly along the south edge (14 in the lowest
line), along the north edge over the row buffers (19 in the two top lines) and over the
east columns of memories. The new windows per draw fell from 27 to 7, so further seeds
add little, as on the 1.0 GHz layout (131 of 198 after ten draws, R10).
