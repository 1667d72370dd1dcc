Release 1.2.1
=============

Release 1.2.1 is commit RELEASE_COMMIT. It mends five functional faults of release 1.2, times
the scan enable in shift mode, measures the register clock's insertion and skew, and lays every
level out again from ``rtl/``, which now holds release 1.2's function (``eco/rtl.patch`` and
``eco/bench.patch`` applied at ``03be74f``). The spare cells are placed at every level as in
the base of release 1.2. Release 1.2's change in metal is no longer built, and its scripts
and patches run at ``bdca616``.

Faults and their tests
----------------------

Each fault got a case in the project's testbench first, and the case was run on the RTL
without the mend.

1. An INSERT into a bucket word with a tag width above 4 was executed. The engine's decision
   took only the parity of the bucket word and of the key's group entry as bad. The decision
   register that refuses an uncorrectable way after a miss (``decide_refused``) now also takes
   a width above 4 and a group entry with any of bits 14 to 8 + WAYS set, so a hit still gives
   code 1 and anything else code 4 before the count is looked at.
2. An INSERT through a group entry with a valid bit from way WAYS up, or the spare bit, was
   executed. The same decision covers the key's own entry, and the check of the old run's
   entries on the colliding path (``check_bad``) takes the same bits as bad.
3. RAW_RDATA brought back pre-reset data after a register reset, because the register side
   loaded it from the engine's raw read data at every completion. The engine now flags the
   completion of a RAW_READ (``raw_read_done``), and only that loads RAW_RDATA.
4. Counter reads returned the count from before a core reset while the core was held in reset,
   and the first counter read after a register reset waited for as long as ``rst_n`` stayed
   low. A flag on ``clk`` (``core_settling``) spans the core reset and the settle wait after it
   and crosses to ``reg_clk`` through a two-flop synchronizer. While it is seen, the register
   side's copy reads 0 and a counter read waits for nothing.
5. During a core reset and its table clear the register port accepted pushes that the flush
   then discarded, and STATUS[8] read 0. The synchronized core reset now sets a hold on the
   register side (``core_hold``), which only the end of the flush after the reset releases.
   For a core reset of at least six ``clk`` edges and two ``reg_clk`` cycles, STATUS[8] reads 1
   and every push is refused with STATUS[5] from four ``clk`` cycles plus four ``reg_clk``
   cycles after ``rst_n`` falls (interface specification, Core reset alone). The bench checks
   this at a 4 ns ``reg_clk`` only. The flush's Murphi model follows the new rule
   (``model-murphi.rst``).

The bench's ``errors`` run carries faults 1 and 2 (widths 5, 6 and 7; entry bits 12, 13 and
14 on the simple and the colliding path), ``reg_reset`` fault 3 and ``core_reset`` faults 4
and 5. The reference model refuses inserts through such words before its lookup, as it does
for parity. ``signoff run signoff/emt_top.toml --only lock,design,bench``:

=======================================  ===========  ==========================================
RTL                                      bench        failing runs
=======================================  ===========  ==========================================
without the mends (``6805bbb``)          13 of 16     ``errors`` 65 errors, ``core_reset`` 17,
                                                      ``reg_reset`` 4
reset mends only (``13dc748``)           15 of 16     ``errors`` 65 errors
every mend (``758d8a5``)                 16 of 16     none
=======================================  ===========  ==========================================

Lines from the run without the mends::

    ERROR 80437.377 ns: bucket word of tag width 5: INSERT gave code 0, expected 4 (a word outside its format is a bad word)
    ERROR 46861.377 ns: RAW_RDATA after a register reset and a RAW_WRITE (only a RAW_READ loads it): RAW_RDATA0 reads fe4ac79d, expected 00000000
    ERROR 67113.377 ns: push during a core reset: STATUS reads 00400000 11 reg_clk cycles after rst_n falls, expected bit 8 (a flush is pending from the core reset)

Each reset mend alone cleared only its own cases. The counter cases read every counter 8 and
40 ``reg_clk`` cycles after ``rst_n`` falls, where the specification allows 4, to leave a
margin.

Scan enable and the register clock
----------------------------------

The constraints held ``scan_en`` at 0 in func mode and at 1 in shift mode, so no sign-off mode
timed a path from it. Shift mode now leaves it free at every level, so the enable's tree to
every scan flop's select pin and every clock gate's test pin is timed from the pin, with the
shift and capture paths at the shift clock. At the front-end and the top the enable reaches
flops of both clocks. A path launched by one clock's budget and captured by the other fell
under the 943 ps crossing bound, which 3 ns outside can never meet (-2.787 ns at SS in a first
run on the front-end), so every path from the enable is bounded there by one shift period from
its launch without the clocks' insertion, and its hold is checked within each clock. Two
other forms were tried first and dropped: exceptions from each clock through the port, or
through the load pins of its net, matched no path in sign-off's exceptions check at the top,
and one through the net made sign-off's timer exit with signal 11 at the front-end and the
top. Flat
timing (``make check-flat``) no longer takes the clock gates' test pins at 0 and requires every
select and test pin to be reached from ``scan_en``.

``make check-clock`` now measures every clock that the top's table names, ``clk`` and
``reg_clk``, each against 595 ps of insertion and 100 ps of skew.

Layout
------

``make gds`` at ``469ad00`` laid out the bank, the front-end and the top from ``rtl/`` with 8
threads in 3 min 24 s, spare cells placed after the first placement at every level as in the
base of release 1.2. The flow's own timing at the final stage:

==========  ==================  ==================  ================
Level       SS setup / hold     FF setup / hold     GDS (MD5)
==========  ==================  ==================  ================
bank        +3.07 / +7.22 ps    +67.47 / +5.05 ps   ``a3c15839``
front-end   +3.01 / +9.76 ps    +63.91 / +2.46 ps   ``e51dab93``
top         +76.77 / +28.67 ps  +328.59 / +9.97 ps  ``1796c8b5``
==========  ==================  ==================  ================

The bank's RTL changed only by release 1.2's error rule. The front-end laid out from release
1.2's RTL before the mends gave the base's GDS byte for byte (``c4aa8438``), so the flow
repeats exactly at a fixed thread count. ``make equiv`` proved the placed bank, front-end and
top equal to their RTL (the top with its partitions as boxes).

Sign-off
--------

The whole sign-off ran with ``--record`` at ``469ad00``, one level at a time with 8 jobs, into
``build/signoff``, and renewed the figures in ``signoff.csv``:

=============  ==============  =========  ============  ==========================================
Level          Verdict         Time       Setup / hold  Notes
=============  ==============  =========  ============  ==========================================
bank           PASS, 28        465 s      +5.2 / +4.1   coverage 100 / 100%, mutants 30 and 18
front-end      PASS, 28        1,339 s    +3.0 / +2.1   coverage 98.0 / 97.6%, mutants 26 and 16
top            FAIL, 28        1,407 s    +89.6 / +9.8  crossings: two synchronizers not listed
=============  ==============  =========  ============  ==========================================

The top's crossing check found CONTROL's synchronizer onto ``clk`` (listed in release 1.2's own
configuration, which the base's did not carry) and the counters' new ``core_settling``
synchronizer onto ``reg_clk``. Both are two-flop synchronizers of levels; they were listed in
the top's shared configuration at ``ac6e8ba``, and ``--only crossings`` then passed (9 of 9).

The scan enable in shift mode, at SS: the bank's worst path from it has +6,173.4 ps, the
front-end's shift setup is limited by the core reset's synchronizer (+597.6 ps), and flat
timing reaches all 32,668 scan flop select pins and all 175 clock gate test pins of a copy from
``scan_en`` with +3,752.7 ps of setup and +146.0 ps of hold at SS, +5,294.3 and +56.2 ps at FF.

The own checks on these runs all passed. Against release 1.2:

==========================================  ====================  =====================
Figure                                      Release 1.2           Release 1.2.1
==========================================  ====================  =====================
flat SS func setup / hold                   +17.3 / +11.6 ps      +23.5 / +12.8 ps
flat FF func hold                           +2.1 ps               +2.1 ps
flat FF shift hold                          +0.3 ps (held 1)      +2.1 ps
``clk`` insertion / skew                    537.3 / 41.1 ps       542.1 / 46.5 ps
``reg_clk`` insertion / skew                not measured          338.2 / 10.7 ps
instance latencies (budget 250 ps)          236.6 to 256.0 ps     240.7 to 244.6 ps
utilization, bank / front-end               55.90 / 53.49%        55.75 / 52.86%
spare cells, bank / front-end / top         0.77 / 1.21 / 1.92%   0.82 / 1.26 / 2.06%
hold buffers / SLVT                         4.27 / 21.1%          4.06 / 19.7%
IR sum VDD / VSS                            1.50 / 1.75%          1.36 / 1.68%
copy power at the workload                  173.98 mW             173.55 mW
==========================================  ====================  =====================

Mutants that survive
--------------------

The draws of this release left survivors at every level. Each was traced against the real RTL
at the top's ports by a copy of the bench that prints every output each cycle:

- Top, 2 (``zeroing`` stuck in the flush report): a flush ends one ``reg_clk`` cycle later
  after an odd number of completion reports, which the specification does not fix. 6 and 92:
  equivalent by reasoning (a compare that bit 0 cannot change; a guard that the state machine
  already ensures). 10, 12 and 98: no change at the ports in 9 of the 12 runs traced.
- Bank, control 97 and 102: no change at the top's ports (a response bit read only with its
  valid; a key read whose data no later operation uses).
- Front-end: 100 (``raw_read_done`` set during a whole RAW_READ) was caught by a new
  ``reg_reset`` case at ``8cca83e``, which moved the control count from 16 to 17 of 20. 27 (a
  17th tag-select candidate) only delays a refused insert by about 5 cycles with the same code.
  10, 28, 95, 98 and 108 showed no change at the ports in the 11 runs traced (not
  ``occupancy``). 25 lets the free-map search take words 19 to 22 of a chunk of 32 as a run of
  four while word 19 is held. Only a colliding insert that needs four words reaches it, and
  that needs a bank in which every row but one has at most one free way, at least 765
  keys. A phase of ``fill8`` added at ``f595e69`` builds that state in one bank (787 keys, the
  first free run of four at word 148) and checks the regrouped bucket word, indirection words
  147 to 151 and a lookup of every key of the bank against the model.

These verdicts rest on reasoning and traces, not on a proof.

``signoff run signoff/emt_frontend.toml --only mutants -j 4`` before and after the phase:

=======  ===========================  ===========================
Draw     at ``7c0e62c`` (8 min 31 s)  at ``f595e69`` (9 min 14 s)
=======  ===========================  ===========================
all      26 of 30                     27 of 30
control  17 of 20                     17 of 20
=======  ===========================  ===========================

Mutant 25 is reported ``caught, test=fill8``, and the other survivors are unchanged (10, 27
and 28 of all, 95, 98 and 108 of control). With the phase the bench at the top and at the
front-end still passed 16 of 16, and ``fill8`` grew from 27 to 73 us of simulated time. The
CI at ``f3de3ec`` ran the top's draw with it (26 of 30 and 18 of 20, as before) and
coverage at every level: branches rose from 97.6 to 98.2% at the front-end and from 98.1 to
98.5% at the top, lines stayed. The bank's draw and the gate-level runs were not run again with
it.

Clean runs
----------

``make signoff SIGNOFF_ARGS=--release`` ran twice from a clean clone of ``7c0e62c``, with the
Makefile's defaults (8 layout threads, 8 sign-off jobs). Both rebuilt every level to the GDS of
``469ad00`` byte for byte (bank ``a3c15839``, front-end ``e51dab93``, top ``1796c8b5``), gave
SIGNOFF PASS with ``--release`` at every level and passed every own check and report. The
second ran on a new machine with an empty cache, about 2.3 times slower on the same work:

=========================  ==============  ====================================
Step                       first run       second run, new machine
=========================  ==============  ====================================
layouts, synthesis to GDS  not timed       10 min
bank                       PASS, 29        PASS, 29, 16 min
front-end                  PASS, 29        PASS, 29, 57 min
top                        PASS, 30        PASS, 30, 47 min
own checks and reports     all exit 0      all exit 0, 37 min
whole run                  71 min 9 s      166 min
=========================  ==============  ====================================

The second run's ``build/signoff/summary.txt``::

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
    report-spares    exit 0

The front-end's run ended with its exceptions check, whose audit in shift mode at SS alone
took 40 minutes on the new machine. The clock table and the flat timing that the second run's
checks wrote equal ``clock_insertion.txt`` and ``flat_timing_*.txt``, which ``make
record-checks`` copied from the first run, line for line.

Hand-off set
------------

``make handoff`` in the second clean clone stopped on the top's shift-mode constraints, whose
writer did not know the scan enable's new bound. At ``735050d`` it leaves that bound out,
since the top's functional-mode views have no arc from ``scan_en``, and ``make handoff`` then
built the set from the release runs (35 files, MANIFEST PASS). ``make check-handoff`` failed
in one part, the top's views against flat timing in func mode: ``rst_n`` setup 9.3 ps (SS) and
7.4 ps (FF) optimistic in the view, ``scan_in[14]`` hold 6.0 ps optimistic at SS, and three
pessimistic setups from 5.1 to 6.8 ps, against a tolerance of 5 ps. Every other part passed,
and so did ``check-handoff-bad`` and ``check-handoff-good`` (``handoff.rst``, section Release
1.2.1's set).
