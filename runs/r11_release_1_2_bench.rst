R11 Release 1.2 with the held-request cases
===========================================

After R10, two listed gaps of the bench's cap phases were closed in ``config_change``: a
request held at the port by ``req_ready`` while the cap is set or cleared, and requests
placed on the first and second edges after the configuration beat. ``make cap-mutants``
gained three mutants (the cap acting an edge early, an edge late, and a request withdrawn
under the cap), and all 43 are caught. The RTL, the flow and the layout are unchanged.

``make release THREADS=8`` ran on a fresh clone of commit 03937ca, with an empty build
folder and the locked limits beside the checkout, and took 30 minutes 44 seconds on 8 threads. The base
equals release 1.1 again, and the final DEF and GDS are the same files, byte for byte, as
those of R10, so every layout figure of R10 holds.

The verdict::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 1 s
  PASS  frozen       12 of 12 items passed, 136 s
  PASS  bench        15 of 15 items passed, 152 s
  PASS  equiv        6 of 6 items passed, 152 s
  PASS  rtl          7 of 7 items passed, 531 s
  PASS  gatesim      24 of 24 items passed, 782 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       13 of 13 items passed, 589 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS vffn: 32 passed; not applicable: antenna, levels

Every own check passed as in R10 (views, port budgets, clocks, metrics, IR, spare map,
pin access, scan shift, four-state runs, sparse engine checks and power at its three
loads).

The bench figures are those of R10 (``bench_cycles_per_group`` 1,036.3, capped spacing
1,117.5, 1,503.4 and 1,893.1 cycles a group), and the other eleven runs give the same
logs as before. ``config_change`` now runs about 41,000 cycles instead of 25,000, and the
twelve runs take 12.1 s together.
