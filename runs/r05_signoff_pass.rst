R05 Sign-off from a clean checkout
==================================

``make signoff`` ran in a fresh clone of commit ee7143d with an empty build folder. It
synthesized the RTL, took it through every stage to GDS with the routed ECO stage, ran
the project's own checks, and then the whole sign-off command. It took 20 minutes on 8
threads.

The own checks::

  PASS insertion delay at most 350.0 ps and skew at most 80.0 ps at every corner
  PASS SLVT share and clock-gated share
  PASS every rail within 3.0% of the supply
  SCAN PASS
  XPROP PASS
  idle           2.1% of full-load standard-cell power, limit 15%  PASS  (totals 3.0%)
  10% density   74.0% of full-load standard-cell power, limit 80%  PASS  (totals 52.9%)
  POWER PASS

The sign-off command::

  PASS  drc          3 of 3 items passed, 688 s
          note: the deck ran on 40 of the die's 198 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS vffn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals R04's, since every stage repeats exactly with the same inputs and
thread count: setup slack +60.8 ps at SS and hold slack +8.2 ps at FF in the functional
mode, +1,943 ps and +8.2 ps in shift mode, clock arrival 262 ps with 34 ps of skew,
0.51% IR drop, 99.8% of lines and 98.8% of branches covered, 28 of 30 and 19 of 20
mutants caught.

The drc check was run again on the same layout with ``--seed 3``, ``4`` and ``5``; each
draw of 40 windows passed. ``--seed 2`` had passed on a layout built identically from the
same scripts. How much the draws overlap was not computed.

Not judged here: the drc deck covers 40 of the 198 windows in one draw, and macro power
and timing come from typical-only views. The three surviving mutants are listed in the
README.
