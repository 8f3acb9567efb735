release-trial: the release bars on the released views
=====================================================

``make release THREADS=8`` on a clean clone of commit ``f3f3ad0``, cloned
beside the checkout that holds the specification's lock. This was the first
run of the sign-off at its release bars (``--release``), and the first with
the committed views in ``views/``. Every stage was rebuilt from the
committed files. The make target ended with exit 0 after about 40 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS rbu: 30 passed; not applicable: frozen, antenna, levels, faults
   release verdict: PASS release

   correlation: pass, 1 below sign-off beyond the limit

The layout equals that of run ``signoff-closure``, and so do the main
figures: setup +4.9 ps, hold +7.4 ps, static drop 2.58% (VSS), 36,032 cells,
338.5 mW. ``rebuilt`` held each of the seven released views equal to the
one that ``make views`` wrote in the clone, and ``record`` held 20 figures
within 2% of ``runs/signoff.csv``. At the release bars sign-off listed
nothing as not run. ``frozen``, ``levels`` and ``faults`` have nothing to
judge, and ASAP7 has no antenna rules.

The testbench cases, the clock root check and the macro clock pin count
that came after ``f3f3ad0`` were not part of this run.
