Release 1.1
===========

Release 1.1 is commit ``5bfe768``. It adds clock gating to release 1.0. Its layouts were last
changed at ``6987e88``; later commits changed records, documents, the own checks' handling of
the clock gates in shift mode (``8042d8e``) and the equivalence jobs and CI (``2637fc4``,
``9776c57``), none of which ``make signoff`` builds a layout from. Three sets of runs make it:
``make signoff`` from a clean checkout of ``b20980a``, a release run of every level
(``signoff run --release``) at ``5bfe768`` on the layouts that run built, and the equivalence
check of every placed level. ``signoff/pending`` was empty for all of them. The hand-off set
was built afterwards from the release runs' outputs with the hand-off scripts of ``c350778``
(``handoff.rst``).

Release runs
------------

The release runs ran in the clone of the clean checkout below after a fast-forward to
``5bfe768``, on the layouts that its ``make signoff`` had built, one level at a time, each into
its own folder: ``signoff run signoff/LEVEL.toml -j 8 --release --out build/signoff/LEVEL``, with
no ``--record``. The top's ``levels`` check reads the partitions' runs from those folders, so
the partitions ran first. Every level gave SIGNOFF PASS with nothing open::

    emt_bank      426 s  SIGNOFF PASS emt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    emt_frontend 1187 s  SIGNOFF PASS emt_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    emt_top      1333 s  SIGNOFF PASS emt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each ``record`` check compared the run's main figures with ``signoff.csv`` and passed, so they
are those of the earlier release runs on the same layouts (the front-end at ``698f034``, the
bank at ``6a0aaa5`` and the top at ``b081022``, which gave the same verdicts). Not applicable
at every level: ``frozen`` (no ECO configuration), ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no committed views) and ``faults`` (no ``[[fault]]`` entries); ``levels`` does
not apply to the partitions. The GDS files have the MD5 sums ``50d77cef`` (bank),
``f84443d3`` (front-end) and ``96df51a5`` (top). On these runs' outputs ``make check-clock``,
``check-flat``, ``check-irsum`` and ``report-worst`` gave the same figures as on the clean
checkout's, and ``make record-checks`` wrote the four excerpts in ``runs/`` again with no change
but the commit in their first lines.

make signoff from a clean checkout
----------------------------------

``make signoff``, with no variable set (8 layout threads and 4 sign-off jobs, the Makefile's
defaults), ran at the start of a session in a fresh clone of ``b20980a`` beside the project
folder, with a ``build/`` of its own that did not exist before the run, on a machine whose
cache held no earlier build. It rebuilt every level from the RTL to GDS, ran the whole
sign-off of the bank, the front-end and the top in that order, then the project's own checks
and the worst-path report. It took 130 min 32 s and exited 0: the layouts about 6 minutes
of that, the sign-off runs of the bank 17, the front-end 41 and the top 49, and the own checks
with the worst-path report 18. The three GDS
files are byte for byte those of the release runs (``50d77cef``, ``f84443d3``, ``96df51a5``).
Its summary::

    emt_bank         exit 0  SIGNOFF PASS emt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    emt_frontend     exit 0  SIGNOFF PASS emt_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    emt_top          exit 0  SIGNOFF PASS emt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-util       exit 0
    check-channels   exit 0
    check-clock      exit 0
    check-flat       exit 0
    check-irsum      exit 0
    check-slvt       exit 0
    check-holdbuf    exit 0
    check-scan       exit 0
    check-reset      exit 0
    report-worst     exit 0

The clone stood next to the project folder, so the lock check compared the locked limits and
passed at every level. Without ``--record`` each run's ``record`` check compared its figures
with ``signoff.csv`` and passed, so every main figure equals the release runs'. ``make
record-checks`` on this run's outputs wrote ``clock_insertion.txt``, both
``flat_timing_*.txt`` and ``worst_paths.txt`` again, and they differ from the committed ones
(written from the release runs at ``8042d8e``) in the commit named in their first lines only.
The own checks' figures:

=====================  ==============================  ==========================================
Check                  Figure                          Limit
=====================  ==============================  ==========================================
utilization            bank 56.01%, front-end 53.23%   54% and 55%, each within 3 points
channels               10.020 to 10.044 um             at most 12 um
clock insertion        543.0 ps                        at most 595 ps
skew                   33.5 ps                         within 100 ps
instance latency       239.6 to 252.2 ps               250 ps within 20 ps
flat setup, SS / FF    +16.7 / +273.6 ps func,         at least 0
                       +552.8 / +739.8 ps shift
flat hold, SS / FF     +11.8 / +3.4 ps, both modes     at least 0
IR sum                 VDD 1.45%, VSS 1.56%            at most 3% per rail
SLVT share             19.8% of 134,658 cells          at most 35%
hold buffers           4.09% of cell area              under 10%
scan shift             2 + 6 + 16 chains               all chains
reset run              no unknown control output       none
=====================  ==============================  ==========================================

Equivalence
-----------

``make equiv`` proved each level's placed netlist equal to its RTL, on the netlists that the
clean checkout above placed (the same files as at ``6987e88``): the bank, the front-end and
the top, the top with its partitions as black boxes compared at their pins, all with
``scan_en`` held at 0 (``tools/README.rst``, section Equivalence check). The front-end's
proof needs the inner stages of its synthesis as hints; without them the job gave no answer
within its budget. ``make check-equiv-bad`` showed the front-end's job finding a single gate
changed in its netlist. CI now proves the placed bank and front-end: a fresh clone of
``9776c57`` with an empty HOME passed its 14 steps in 11 min 11 s.

Figures against release 1.0
---------------------------

Release 1.0's figures are those of its own record (``release_1.0.rst``), and release 1.1's come
from the release runs above and the own checks on their outputs, which repeated figure for
figure those of the earlier release runs on the same layouts (excerpts written at ``8042d8e``)
and of the clean checkout's run.

=================================  ===========================  ===========================
Figure                             Release 1.0                  Release 1.1
=================================  ===========================  ===========================
bank setup / hold                  +4.6 / +3.1 ps               +3.9 / +3.5 ps
front-end setup / hold             +2.9 / +4.7 ps               +3.1 / +3.4 ps
top setup / hold                   +73.3 / +9.5 ps              +90.1 / +9.1 ps
flat setup SS / FF, func           +40.5 / +264.2 ps            +16.7 / +273.6 ps
flat hold SS / FF, func            +17.2 / +4.0 ps              +11.8 / +3.4 ps
flat shift, setup SS / hold FF     not listed / +4.0 ps         +552.8 / +3.4 ps
clock insertion, skew              530.2 ps, 29.7 ps            543.0 ps, 33.5 ps
instance latency (budget)          236.0 to 241.0 ps (230)      239.6 to 252.2 ps (250)
utilization bank / front-end       55.35% / 54.20%              56.01% / 53.23%
hold buffers, SLVT share           3.14%, 17.2%                 4.09%, 19.8%
IR top / bank / front-end          1.42% / 0.70% / 1.17%        1.02% / 0.54% / 0.40%
IR sum VDD / VSS                   2.42% / 2.48%                1.45% / 1.56%
coverage bank, front-end, top      100/100, 97.7/97.0,          100/100, 98.1/97.6,
                                   98.4/97.6%                   98.6/98.0%
mutants bank, front-end, top       30 and 19, 27 and 16,        30 and 18, 26 and 17,
                                   26 and 15                    26 and 16
cells, synthesized                 108,458                      99,856
lookup rate, latency               99.85%, 13 cycles            99.77%, 13 cycles
power, workload / low load         255.0 / 238.2 mW             173.9 / 122.2 mW
=================================  ===========================  ===========================

Every figure meets its target, as the README's table sets out. What moved:

* Timing. The partitions' worst paths are still their port registers (the bank's east
  read-back input and the front-end's lookup inputs) and scan links at FF. The bank's worst
  path from an SRAM fell from +44.4 to +31.7 ps, now ending at the register that follows the
  indirection address, and its worst path into an SRAM is +37.2 ps. The front-end's worst hold
  into a register file rose from +7.5 to +9.1 ps. The top's worst setup is still in its
  counters, at +90.1 ps. Flat setup at SS fell from +40.5 to +16.7 ps, on a path inside the
  front-end's engine from its command registers to its request data, both behind gates, whose
  flat clock arrivals differ from those that the front-end's own run sees.
* Clocks. A gate stage added 25 to 40 ps, the bank's tree went to SLVT buffers, and the
  partitions' latency budget went from 230 to 250 ps, so the insertion rose by 12.8 ps and 52.0
  ps of the 595 ps remain.
* Cells. The gates replaced the hold multiplexers of the queue slots, dispatch fields and
  reorder-buffer slots, so the synthesized count fell by 8.6k, further below the statement's
  estimate of about 113,000, with the outlines unchanged.
* Lookup rate. The workload's rate fell from 99.85% to 99.77%, because the inserts that run
  alongside the lookups wait on stopped rings and complete in other cycles.

What was not run
----------------

* DRC ran on the windows that each sign-off run drew; the other windows were not run.
* No flipped copy (MY, MX, R180) went through DRC, LVS or timing, and the top's views cover the
  functional mode only, as in release 1.0.
* Power was measured at TT in the functional mode only, without glitches.
* The equivalence check judged the placed netlists, with ``scan_en`` at 0; the routed netlists,
  which add the clock trees, the hold cells and the ECO's changes, were judged by sign-off's
  own ``equiv`` and ``rtl`` checks, which passed at every level. At the front-end and the top
  the check ran with both clocks named, so it judged neither glitches nor clock crossings.
* ``make check-handoff`` on the set built from the release runs fails in one part: the top's
  SS timing view against flat timing, on 49 register-port and scan ports 0.1 to 1.8 ps beyond
  its 25 ps tolerance, because the two count the port budgets from registers 24 to 26 ps apart
  (``handoff.rst``). It is listed as a miss; the tolerance was not widened.
