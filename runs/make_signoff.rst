make signoff from a clean checkout
==================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` in a fresh clone of commit ``d0d51ad``, with an
empty ``build/`` of its own, rebuilt every level from the RTL to GDS, ran the whole sign-off at
the bank, the front-end and the top in that order, then the project's own checks. It took
91 min 42 s (about 7 of them in the build) and exited 0. The three GDS files it built are byte
for byte those of the runs recorded in ``signoff.csv`` (bank ``a5f47d48``, front-end
``2a6c2141``, top ``bc925f63``, MD5).

Its summary, ``build/signoff/summary.txt``::

    emt_bank         exit 0  SIGNOFF PASS emt_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    emt_frontend     exit 0  SIGNOFF PASS emt_frontend: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    emt_top          exit 0  SIGNOFF PASS emt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    check-util       exit 0
    check-channels   exit 0
    check-clock      exit 0
    check-flat       exit 0
    check-irsum      exit 0
    check-slvt       exit 0
    check-holdbuf    exit 0
    check-scan       exit 0
    check-reset      exit 0

The clone stood outside the project's own folder, where sign-off found no locked targets to
compare, so ``lock`` had nothing to judge there (N/A). In the project's folder the lock check
passed in each level's recorded run. The ``record`` check compared each run's main figures with
``signoff.csv`` and passed at every level. The own checks gave the figures of
``emt_top_signoff_3.rst`` (for instance insertion 530.2 ps, skew 29.7 ps, worst flat hold
+4.0 ps at FF).
