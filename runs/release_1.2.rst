Release 1.2
===========

Release 1.2 is commit ``b9f3e7e``. It returns error 1 on a hit beside an uncorrectable way, with
CONTROL bit 0 to mask it, and makes that change in metal only on the spare cells of a base
layout of release 1.1's RTL (``eco.rst``). The base's layout was last changed at ``0959b46``,
and every later commit rebuilds the base's GDS byte for byte (``make gds`` checked it again at
``b290a0a``, whose one change to the spare-cell script is a refactor) from release 1.1's RTL,
which stays in ``rtl/``. The change's RTL and bench are the patches ``eco/rtl.patch`` and
``eco/bench.patch``, and ``make signoff`` builds the base first and the change on it.
``signoff/pending`` was empty.

make signoff from a clean checkout
----------------------------------

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of ``b9f3e7e`` beside the project
folder, with a ``build/`` that the run created, at the Makefile's defaults otherwise (8 layout
threads, 8 jobs for each sign-off run, one run at a time). It rebuilt the base's three levels
from the RTL to GDS, applied the patches, made the change in metal on the bank and the top,
synthesized the patched RTL for the equivalence check, and ran the whole sign-off with
``--release`` at the base's bank, front-end and top and at release 1.2's bank and top, each
into its own folder under ``build/signoff``, then the own checks and reports on the base and on
release 1.2. It took 125 min 50 s and passed: the layouts and the change
about 5 minutes, the sign-off runs of the base's bank 7, front-end 24 and top 19 minutes and of
release 1.2's bank 7 and top 25, and the own checks and reports on the base 25 and on release
1.2 14. The five GDS files are byte for byte those that the project's build had made and
judged (MD5 ``affad82b`` bank, ``c4aa8438`` front-end and ``0afba7ec`` top of the base,
``d0d476de`` bank and ``8a8d1067`` top of release 1.2). Its summary::

    emt_bank         exit 0  SIGNOFF PASS emt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    emt_frontend     exit 0  SIGNOFF PASS emt_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    emt_top          exit 0  SIGNOFF PASS emt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    emt_bank_eco     exit 0  SIGNOFF PASS emt_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    emt_top_eco      exit 0  SIGNOFF PASS emt_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    check-util       exit 0
    ...              (the base's ten own checks and reports, each exit 0)
    eco-check-util   exit 0
    ...              (release 1.2's, each exit 0)

Every run's ``record`` check compared its main figures with ``signoff.csv``, where the base's
and release 1.2's figures had been recorded from runs of the project's build on the same
layouts, and passed. Not applicable: ``antenna`` (the kit has no antenna rules), ``rebuilt``
(no committed views), ``faults`` (no ``[[fault]]`` entries), ``levels`` at the partitions, and
``frozen`` at the base's levels. The base's runs judge release 1.1's RTL, bench and model;
release 1.2's runs judge the patched copy, with the frozen check against the base's final
layouts and the goals of no cell added, removed, resized or moved. Before this run four of the
five configurations had passed with ``--release`` in the project's build, one at a time, on the
same GDS; the base's top had run there only in parts, for its recorded figures.

In the project's build, ``make equiv`` proved the base's placed bank, front-end and top equal to
release 1.1's RTL, the spare cells left out of the comparison as cells that no output depends
on. ``make record-checks CHECKS_DIR=build/eco/checks`` then wrote ``clock_insertion.txt``,
``flat_timing_SS-func.txt``, ``flat_timing_FF-func.txt`` and ``worst_paths.txt`` from release
1.2's runs in the clean checkout. That worst-path report had timed the top over the base bank's
views; at ``a78fff1`` the report takes the views beside the abstracts that the checks name, and
``worst_paths.txt`` was written again from release 1.2's release runs in the project's build
(same GDS): one line moved, the read-back row's hold from +34.0 to +33.9 ps.

What moved against release 1.1: insertion fell from 543.0 to 537.3 ps and the skew rose from
33.5 to 41.1 ps, with the bank copies 2 to 3 ps earlier and the front-end 3.8 ps later than
before, all within 20 ps of the 250 ps budget. The bank's ten worst setup paths are still its
east read-back inputs, now from +7.4 ps (+3.9 in release 1.1), and its worst hold at FF is a
scan link inside the read-back register, +2.1 ps (+3.5). The top's worst hold from a partition
is still the bank's read-back row into the front-end, +33.9 ps (+33.5). The worst flat hold at
FF in shift mode is release 1.2's new read path of CONTROL, +0.3 ps (``eco.rst``).

Again on a new machine
----------------------

On a new machine with an empty cache, ``make signoff SIGNOFF_ARGS=--release`` ran in a fresh
clone of ``0a43da7`` (release 1.2 with its later records and hand-off rules) beside the project
folder, with an empty ``build/``, at the Makefile's defaults, the first 29 minutes beside a CI
run. It passed in 218 min 15 s with the same verdicts as above (base bank 29, front-end 29 and
top 30 passed; release 1.2's bank 30 and top 31; every own check and report exit 0), and its
five GDS are byte for byte those above (``affad82b``, ``c4aa8438``, ``0afba7ec``, ``d0d476de``,
``8a8d1067``). In the same clone ``make eco-handoff`` then built release 1.2's set (PASS, 35
files, 34 min) and ``make eco-check-handoff`` (17 min) failed on the same two parts as in
``handoff.rst``: the SS view on four lookup key holds and the FF view's shift-mode port slack
on ``reg_write``; its MANIFEST, abstracts, flat timing and FF func view passed.

Figures against release 1.1
---------------------------

Release 1.2's figures below come from its runs in the clean checkout and the own checks on
them, the base's from the base's runs there, and release 1.1's from ``release_1.1.rst``. Where
release 1.2 keeps the base's level (the front-end) the figure is the base's.

======================================  ==========================  ==========================  ==========================
Figure                                  Release 1.1                 Base                        Release 1.2
======================================  ==========================  ==========================  ==========================
Bank setup / hold                       +3.9 / +3.5 ps              +7.2 / +2.1 ps              +7.4 / +2.1 ps
Front-end setup / hold                  +3.1 / +3.4 ps              +0.7 / +3.4 ps              the base's
Top setup / hold (views)                +90.1 / +9.1 ps             +123.7 / +8.1 ps            +109.5 / +8.1 ps
Flat SS func setup / hold               +16.7 / +11.8 ps            +17.3 / +12.5 ps            +17.3 / +11.6 ps
Flat FF func setup / hold               +273.6 / +3.4 ps            +269.1 / +2.1 ps            +269.1 / +2.1 ps
Flat shift SS setup, hold SS / FF       +552.8, +11.8 / +3.4 ps     +535.2, +12.5 / +2.1 ps     +535.2, +11.6 / +0.3 ps
Clock insertion, skew                   543.0, 33.5 ps              537.8, 41.9 ps              537.3, 41.1 ps
Instance latencies (budget 250 ps)      239.6 to 252.2 ps           237.4 to 256.0 ps           236.6 to 256.0 ps
Utilization, bank / front-end           56.01 / 53.23%              55.90 / 53.49%              the base's
Spare cells, bank / front-end / top     none                        0.77 / 1.21 / 1.92%         the base's, 32 used
Hold buffers, SLVT                      4.09%, 19.8%                4.27%, 21.1%                4.27%, 21.1%
IR sum VDD / VSS                        1.45 / 1.56%                1.50 / 1.75%                1.50 / 1.75%
Power a copy, SRAMs, logic (workload)   173.93, 23.75, 51.18 mW     173.98, 23.75, 51.23 mW     173.98, 23.75, 51.23 mW
Lookup rate, latency                    99.77%, 13 cycles           the same                    the same
Coverage, top lines / branches          98.6 / 98.0%                98.6 / 98.0%                98.6 / 98.0%
Mutants, top                            26 and 16                   26 and 16                   26 and 18
======================================  ==========================  ==========================  ==========================


What was not run
----------------

* The DRC deck ran on the windows that sign-off draws at each level, as for release 1.1.
* The SRAMs have typical views only, so their paths, power and IR drop are estimates.
* Power was measured at TT in functional mode only; release 1.2 at the workload only.
* The mutant draw on the patched RTL took no mutant from the new logic; seven hand-planted
  faults stand in for it, each caught by the bench (``make eco-check-faults``, ``eco.rst``).
* No flipped copy went through DRC, LVS or timing.
* The hand-off sets of the base and of release 1.2 were built and checked in the project's
  build, on the release runs there, after this run (``handoff.rst``). ``make check-handoff``
  fails on both: the top's SS view is 5.6 to 9.5 ps pessimistic on four lookup key holds; and on
  release 1.2 the FF view's shift-mode port slack reads -1.1 ps of hold on ``reg_write``, where
  flat timing gives +0.3 ps on the new CONTROL read path.
