Release 1.0
===========

Release 1.0 is commit ``fd92852``. Two runs make it: ``make signoff`` from a clean checkout of
``2b94fb0``, the closing run after the outline goals joined the locked limits, and a release
run of every level (``signoff run --release``) at ``fd92852``. Between the two commits only
``doc/integration.rst`` and ``tools/README.rst`` changed, so nothing that ``make signoff``
builds from (RTL, constraints, flow scripts, sign-off configurations, limits) differs, and the
first run serves as the release's ``make signoff``. ``signoff/pending`` was empty for both.

make signoff from a clean checkout
----------------------------------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
``2b94fb0`` beside the project folder, with an empty ``build/`` of its own (a link to an
empty cache folder). It rebuilt every level from the RTL to GDS, ran the whole sign-off of the
bank, the front-end and the top in that order, then the project's own checks and the
worst-path report. It took 84 min 37 s and exited 0. The three GDS files are byte for byte
those of the earlier signed-off layouts (bank ``a5f47d48``, front-end ``2a6c2141``, top
``bc925f63``, MD5), and the three synthesized netlists are those of the commit before the
assertions went in, as ``assertions.rst`` showed. Its summary::

    emt_bank         exit 0  SIGNOFF PASS emt_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    emt_frontend     exit 0  SIGNOFF PASS emt_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    emt_top          exit 0  SIGNOFF PASS emt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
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
passed at every level. Each level's ``goals`` check held the outline to its goal::

    emt_bank      die_area_um2  10474 (at most 10475)
    emt_frontend  die_area_um2  19163 (at most 19163)     19,162.6 um2 unrounded
    emt_top       die_area_um2  95423 (at most 95424)

With ``--record`` each run wrote its figures to ``signoff.csv``, which came out unchanged, so
the ``record`` check had nothing to compare (N/A). The own checks' excerpts
(``clock_insertion.txt``, ``flat_timing_SS-func.txt``, ``flat_timing_FF-func.txt``) and
``worst_paths.txt`` were written from this run by ``make record-checks``.

=====================  =========================  ==========================================
Check                  Figure                     Limit
=====================  =========================  ==========================================
utilization            bank 55.35%, front-end     54% and 55%, each within 3 points
                       54.20%
channels               10.020 to 10.044 um        at most 12 um
clock insertion        530.2 ps                   at most 595 ps
skew                   29.7 ps                    within 100 ps
instance latency       236.0 to 241.0 ps          230 ps within 20 ps
flat setup, SS / FF    +40.5 / +264.2 ps          at least 0
flat hold, SS / FF     +17.2 / +4.0 ps            at least 0
IR sum                 VDD 2.42%, VSS 2.48%       at most 3% per rail
SLVT share             17.2% of 139,905 cells     at most 35%
hold buffers           3.14% of cell area         under 10%
scan shift             2 + 6 + 16 chains          all chains
reset run              no unknown control output  none
=====================  =========================  ==========================================

Release runs
------------

The release runs ran in the same clone after a fast-forward to ``fd92852``, on the layouts that
``make signoff`` had built there, one level at a time, each into its own folder:
``signoff run signoff/LEVEL.toml --release -j 8 --out build/signoff/LEVEL``, with no
``--record``. The top's ``levels`` check reads the partitions' runs from those folders, so the
partitions ran first. Every level gave SIGNOFF PASS with nothing open::

    emt_bank      511 s  SIGNOFF PASS emt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    emt_frontend 1604 s  SIGNOFF PASS emt_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    emt_top      1784 s  SIGNOFF PASS emt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Against the closing run, each level passed the same checks with the same figures, and the
``record`` check, which ``--record`` had left out, compared every main figure with
``signoff.csv`` and passed. Not applicable at every level: ``frozen`` (no ECO configuration),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed views) and ``faults`` (no
``[[fault]]`` entries). ``levels`` does not apply to the partitions.

=====================  ===============  ===============  =========================
Figure                 bank             front-end        top
=====================  ===============  ===============  =========================
setup slack            +4.6 ps          +2.9 ps          +73.3 ps
hold slack             +3.1 ps          +4.7 ps          +9.5 ps
static IR, VDD / VSS   0.69% / 0.70%    1.17% / 1.06%    1.25% / 1.42%
die area               10,474.1 um2     19,162.6 um2     95,423.3 um2
synthesized cells      9,730            51,808           17,730
coverage, lines        100%             97.7%            98.4%
coverage, branches     100%             97.0%            97.6%
mutants, all           30 of 30         27 of 30         26 of 30
mutants, control       19 of 20         16 of 20         15 of 20
power (TT, workload)   50.2 mW          44.6 mW          255.0 mW, all levels
=====================  ===============  ===============  =========================

On the release runs' outputs, ``make check-clock``, ``check-flat`` and ``check-irsum`` gave
the same figures as on the closing run's: insertion 530.2 ps, skew 29.7 ps and instance
latencies 236.0 to 241.0 ps; flat setup +40.5 ps at SS and +264.2 ps at FF and hold +17.2 ps
and +4.0 ps; IR sums 2.42% (VDD) and 2.48% (VSS). ``make report-worst`` on them gave the same
lists, and check-flat's reports were byte for byte those of the closing run. The hand-off set was then built from these folders (``handoff.rst``).

Ten worst paths
---------------

``make report-worst`` lists, for each level, the ten worst setup paths at SS and hold paths at
FF in both modes, and the worst path from and to an SRAM or a partition view, from the whole
sign-off run's own netlist, SPEF and written-out constraints (``worst_paths.txt``). None of the
thirty worst setup paths or sixty worst hold paths of the three levels starts or ends at an
SRAM. The bank's worst setup paths are its read-back and request inputs, the front-end's its
lane 1 lookup inputs, and the top's the counter bank's increment. The worst hold paths are
scan links, the bank's read-back inputs and the register port's write data at the top.

The paths that do touch an SRAM rest on its typical view with the 10% derate, so their slacks
are estimates:

==============  ================================================================  ==========
Level           Worst path at an SRAM                                             Slack
==============  ================================================================  ==========
bank, setup SS  bucket SRAM read into the indirection SRAM's address              +44.4 ps
bank, hold FF   stage 7 register into a key SRAM's write data                     +12.1 ps
front-end,      ``cmd_valid`` input into the insert queue register file's write   +7.5 ps
hold FF         enable
front-end,      insert queue read pointer into the register file's read address   +218.5 ps
setup SS
==============  ================================================================  ==========

At the top the worst path through a partition's view has +22.3 ps of hold at FF (the
front-end's command status into the register port) and +155.9 ps of setup at SS.

Not run
-------

- The DRC deck ran on the windows that sign-off drew (194 of the top's 968 by default); no
  other draw was made in these runs.
- No SS or FF view of any SRAM exists, so every figure on a path through one is an estimate.
- The bench's planted-fault runs for the assertions (``make check-assertions``) ran before these
  runs, on the same RTL and bench (``assertions.rst``), not again here.
