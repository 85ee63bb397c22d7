R07 Planted faults and recorded figures
=======================================

With the sparse engine checks, the four-state reset run of the netlists, the hand-off
views and the planted faults in place, the whole sign-off command ran with ``--record`` on
the layout of R06, which the later commits left unchanged (every stage's content stamp
held). The project's own checks had passed on that layout in R06, and the new ones
(``make xprop-gates``, ``make engine-checks``, ``make check-views``) passed on it too.

Sign-off::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       4 of 4 items passed, 44 s
          note: 7 faults are planted only at a release
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vffn: 30 passed; not applicable: frozen, antenna, levels, record

The seven faults that need a layout are planted only at a release. They were run ahead
of it on the same layout, from a copy of the configuration with their release flags
cleared (not committed), and each was caught::

  PASS  faults       11 of 11 items passed, 577 s

============================ ==================== =======================================
fault                        own check            what the faulted copy printed
============================ ==================== =======================================
``clock_skew``               ``clock-report``     ``FAIL skew``
``slvt_share``               ``metrics``          ``FAIL SLVT share``
``ungated_flops``            ``metrics``          ``FAIL clock-gated share``
``ir_vias``                  ``ir-estimate``      ``FAIL VDD drop``
``scan_chain_cut``           ``scan-sim``         ``SCAN FAIL``
``req_valid_reset``          ``xprop-sim``        ``XPROP FAIL``
``handshake_gate_...``       ``xprop-synth``      ``reset edge 3: req_valid is x, not low``
``mutant_pipe_any``          ``engine-checks``    ``ENGINE CHECKS FAIL: up engine control
                                                  clock ran while the engine was idle``
``mutant_read_addr``         ``engine-checks``    ``ENGINE CHECKS FAIL: down engine
                                                  accumulator read address moved ...``
``idle_gates_open``          ``power``            ``FAIL idle is 63.9% of full load``
``sparse_gates_open``        ``power``            ``FAIL 10% density is 82.0% of full
                                                  load`` (idle 17.9% fails too)
============================ ==================== =======================================

The sparse gates fault clears its limit by only 2 points: opening more gates made the
bench itself fail, which stops ``make power`` before its ratios. The power faults take
most of the check's time, since each reruns the three gate-level runs.

Of the mutants, 29 of 30 over all modules and 19 of 20 in control logic are caught by the
bench. The two survivors change only power and are both caught by the sparse engine
checks, as the planted faults above show. Coverage is 99.8% of lines and 98.8% of
branches.
