Runs
====

One row a run that decided something. Timing is at SS with 5% derates and 28 ps of setup
uncertainty, with ideal clocks at each level's latency budget until the clock tree exists, so
every placed figure is an estimate. Hold is read before any hold repair in placed rows and
after it in routed ones. Overflow and DRC count come with routing, which every level has
reached. Rows of whole sign-off runs carry the run's worst slack over all corners and modes.

============================  ========================  ===========  =========  ==========  ===============  ========  ===========================
Run (commit)                  Level, stage reached      WNS (ps)     TNS (ns)   Hold (ps)   Overflow         DRC       Area (cells, um2)
============================  ========================  ===========  =========  ==========  ===============  ========  ===========================
first_synthesis (a5714c3)     bank, placed              -46.1        -0.70      -8.9        not routed       none run  9,537 cells, 1,768 um2
frontend_top_placement        front-end, placed         -66.3        -33.5      -47.2       not routed       none run  72,403 cells
place-bank (75e78f0)          bank, placed              +16.8        0.00       -9.1        not routed       none run  1,766 um2, 55.0% of core
place-frontend (e03b061)      front-end, placed         +30.0        0.00       -47.2       not routed       none run  51,685 cells, 55.1% of core
place-top (e03b061)           top, placed               +124.2       0.00       -12.2       not routed       none run  17,735 cells, 13.2% of core
emt_bank_first_signoff        bank, GDS, sign-off       -19.4        -2.92      -14.8 (FF)  0                1         12,745 cells, 1,906 um2
emt_frontend_first_signoff    front-end, GDS, sign-off  -68.6        -19.28     -0.3 (FF)   0                0         61,658 cells, 10,193 um2
place-top (ebe6ea6)           top, placed               +143.7       0.00       -11.9       not routed       none run  4,201 um2, 13.4% of core
emt_bank_signoff_2 (0121af1)  bank, GDS, sign-off       -40.9        -11.49     -2.1 (FF)   0                0         2,162 um2, 60.1% of core
closure A (45acabe)           bank, front-end, GDS      -13.5/-28.5  -0.2/-0.4  -4.1 (FF)   0                0         not measured
closure G (f118e31)           bank, front-end, GDS      +2.4/+3.1    0.00       +4.6/+2.5   0                0         54.7%, 54.5% of core
emt_bank_signoff_3 (f118e31)  bank, sign-off PASS       +5.0         0.00       +3.5        0                0         2,202 um2, 54.7% of core
emt_frontend_signoff_2        front-end, sign-off PASS  +6.6         0.00       +2.3 (FF)   0                0         10,117 um2, 54.5% of core
emt_bank (b5887d1)            bank, sign-off PASS       +4.6         0.00       +3.1 (FF)   0                0         2,230 um2, 55.4% of core
emt_frontend (a7d150e)        front-end, sign-off PASS  +1.1         0.00       +2.7 (FF)   0                0         10,042 um2, 54.3% of core
emt_top_signoff               top, GDS, sign-off FAIL   +86.7        0.00       +8.3        0                5         17,730 cells
emt_bank (da3b5f8)            bank, sign-off PASS       +9.3         0.00       +0.6        0                0         2,232 um2
emt_top_signoff 2             top, GDS, sign-off FAIL   +86.7        0.00       +8.3        0                5         17,730 cells
emt_bank (5ce4b85)            bank, sign-off PASS       +4.6         0.00       +3.1 (FF)   0                0         2,230 um2, 55.4% of core
emt_frontend (0ccf26d)        front-end, sign-off PASS  +2.9         0.00       +4.7        0                0         10,060 um2, 54.2% of core
emt_top (26c39dd)             top, sign-off FAIL        +104.5       0.00       +7.5        0                2         17,730 cells
emt_top (a8973f6)             top, sign-off OPEN        +61.0        0.00       +8.0        0                2         17,730 cells
emt_top (0e942a8)             top, sign-off PASS        +73.3        0.00       +9.5        0                0         17,730 cells
make signoff (2b94fb0)        every level, PASS         +2.9         0.00       +3.1        0                0         GDS unchanged
release 1.0 (fd92852)         every level, --release    +2.9         0.00       +3.1        0                0         GDS unchanged
gated bank (df27e3d)          bank, GDS                 -11.4        -0.04      +4.1 (FF)   0                none run  8,798 um2 with the SRAMs
gated front-end (cc10bb6)     front-end, GDS            +3.1         0.00       +4.4 (FF)   0                none run  10,180 um2, 56% of core
emt_bank (49053f4)            bank, sign-off FAIL       +6.4         0.00       +3.4        0                0         die 10,651 um2 over goal
emt_bank (6987e88)            bank, release PASS        +3.9         0.00       +3.5        0                0         9,628 cells, 56.0% of core
emt_frontend (698f034)        front-end, release PASS   +3.1         0.00       +3.4        0                0         47,809 cells, 53.2% of core
emt_top (b081022)             top, release PASS         +90.1        0.00       +9.1        0                0         13,535 cells
make signoff (b20980a)        every level, PASS         +3.1         0.00       +3.4        0                0         GDS unchanged
release 1.1 (5bfe768)         every level, --release    +3.1         0.00       +3.4        0                0         GDS unchanged
base bank, a flop a cluster   bank, GDS                 +3.0         0.00       +5.2 (FF)   0                none run  57.28% of core, over band
base (b9f3e7e), bank          bank, release PASS        +7.2         0.00       +2.1        0                0         9,628 cells, 55.9% of core
base (b9f3e7e), front-end     front-end, release PASS   +0.7         0.00       +3.4        0                0         47,809 cells, 53.5% of core
base (b9f3e7e), top           top, release PASS         +123.7       0.00       +8.1        0                0         13,535 cells, 509 spares
release 1.2 (b9f3e7e), bank   bank, ECO, release PASS   +7.4         0.00       +2.1        0                0         0 cells changed, 6 nets
release 1.2 (b9f3e7e), top    top, ECO, release PASS    +109.5       0.00       +8.1        0                0         0 cells changed, 60 nets
make signoff (b9f3e7e)        base and 1.2, --release   +0.7         0.00       +2.1        0                0         GDS unchanged
front-end, shift (e859231)    front-end, sign-off part  -2787        -40780     not read    0                not run   scan_en under the crossing
1.2.1 bank (469ad00)          bank, sign-off PASS       +5.2         0.00       +4.1 (FF)   0                0         9,620 cells, 55.8% of core
1.2.1 front-end (469ad00)     front-end, sign-off PASS  +3.0         0.00       +2.1 (FF)   0                0         47,153 cells, 52.9% of core
1.2.1 top (469ad00)           top, sign-off FAIL        +89.6        0.00       +9.8 (FF)   0                0         crossings: 2 unlisted
make signoff (7c0e62c)        every level, --release    +3.0         0.00       +2.1        0                0         GDS unchanged, 71 min
make signoff (7c0e62c)        the same, new machine     +3.0         0.00       +2.1        0                0         GDS unchanged, 166 min
============================  ========================  ===========  =========  ==========  ===============  ========  ===========================

Records
-------

- ``first_synthesis.rst``: cell counts at 3 to 6 ways, the choice of 4 ways, and the bank's
  first placement.
- ``model-occupancy.rst``: occupancy of the reference model at 4 ways.
- ``model-murphi.rst``: the two Murphi models, as designed and with each rule broken.
- ``frontend_top_placement.rst``: the front-end's and the top's first placements.
- ``emt_bank_first_signoff.rst``: the bank's clock tree, routing, GDS and first whole
  sign-off run, and the window of its input ports.
- ``emt_frontend_first_signoff.rst``: the front-end's two clock trees, routing, GDS and
  first whole sign-off run, with hold met first at its input ports.
- ``emt_bank_signoff_2.rst``: the bank after its read-back pin register and SRAM gap, second
  whole sign-off run, recorded in ``signoff.csv``.
- ``partition_closure.rst``: seven layout runs of both partitions from the first routed
  misses to met timing (hold budget, 20% inside each partition, the ECO stage).
- ``emt_bank_signoff_3.rst`` and ``emt_frontend_signoff_2.rst``: the partitions' whole
  sign-off runs at commit ``f118e31``, both SIGNOFF PASS and recorded in ``signoff.csv``.
- ``rtl_freeze.rst``: the RTL freeze, coverage at every level and the known weaknesses.
- ``emt_top_routed.rst``: the top from placement to a routed GDS, with the pin access, lookup
  pin, supply net and grid fixes.
- ``emt_top_signoff.rst``: the top's whole sign-off run, the flat clock and timing checks and
  the other own checks; ``clock_insertion.txt`` and ``flat_timing_*.txt`` are their outputs.
- ``emt_top_signoff_3.rst``: the third round: the ECO keeping the clock trees, the front-end's
  root delay, whole abstracts with pin pockets, bumps on both sides of the die; the partitions'
  runs again, three top runs to SIGNOFF PASS, and the own checks on the passing runs.
- ``make_signoff.rst``: ``make signoff`` from a clean checkout at ``d0d51ad``: every level
  SIGNOFF PASS and every own check passed, on GDS identical to the recorded runs'.
- ``assertions.rst``: the RTL's assertions put back at the design's hazards, each seen to fire
  on a planted fault, with synthesis, bench, coverage and mutant figures unchanged.
- ``handoff.rst``: ``make handoff``: the delivered set, its flat timing equal to check-flat's
  at SS and FF in both modes, the top's views with their chip constraints against flat timing
  port by port, the LEF reads and the bad inputs, for the base and for release 1.2.
- ``release_1.0.rst``: ``make signoff`` from a clean checkout of ``2b94fb0`` and the release
  runs at ``fd92852``, every level SIGNOFF PASS; ``worst_paths.txt`` lists each level's ten
  worst paths from that run.
- ``power.rst``: power at the workload and at low load by level and kind, release 1.0's
  before clock gating and release 1.1's after it, the register groups, the gating plan and
  the gates' shares.
- ``clock_gating.rst``: the layout runs of the gated design: port registers on the free clock,
  the bank's SLVT tree and the 250 ps budget, frozen outlines, the top's scan enable, hold cells
  taken out by the ECO, the bank's masked SRAM data pins and the crossing pointers.
- ``release_1.1.rst``: the release runs of every level at ``5bfe768``, ``make signoff`` from a
  clean checkout of ``b20980a``, the equivalence check of every level, and release 1.1's figures against
  release 1.0's.
- ``eco.rst``: release 1.2's change in metal: the spare cells of the base, the change cell by
  cell, the frozen check's figures, the slack of the changed paths on the base and after, and
  the sign-off of the change.
- ``release_1.2.rst``: ``make signoff`` with ``--release`` from a clean checkout of ``b9f3e7e``,
  the base's and release 1.2's runs, and their figures against release 1.1's.
- ``release_1.2.1.rst``: the five faults, their testbench cases before and after each mend, the
  scan enable timed in shift mode, the register clock's tree measured, every level laid out
  again from ``rtl/``, the sign-off and own checks of the new layouts, the two clean runs of
  ``make signoff`` with ``--release`` and the hand-off set.
