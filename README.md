# Badger-EMT

Badger-EMT is a 4,096-entry exact-match table for one packet pipeline of a router ASIC, in
ASAP7 at a 943 ps core clock. Two lanes each offer one lookup a cycle (96-bit key, 8-bit
request tag) and get hit, error, a 24-bit result and the tag back in request order. Keys are
hashed by CRC-32C to one of four banks, a bucket and a tag, and each bank reads its bucket,
indirection and key SRAMs in three dependent stages, corrects the key words with SEC-DED and
compares four ways in parallel. Inserts arrive through a 32-bit register port on its own
250 MHz clock and are run by an insert engine in the front-end. The design has three levels:
the top `emt_top`, the front-end partition `emt_frontend` (`u_frontend`) and four instances
of the bank partition `emt_bank` (`u_bank0` to `u_bank3`), with 26 SRAMs.

![Routed top level with its five partitions](runs/emt_top_routed.png)

The specification is in `doc/plan.rst`, the ports, registers and commands in
`doc/interface.rst`, the design review in `doc/design_review.rst` and the notes for chip
integration in `doc/integration.rst`. The RTL was frozen at commit `42b0c67`
(`runs/rtl_freeze.rst`). Release 1.1 gates the clocks of the idle register groups and SRAMs
behind 175 integrated clock gates per copy (specification, section Clock gating), with the
function, the outlines and every target of release 1.0 held (`runs/power.rst`,
`runs/clock_gating.rst`).

## Status

Release 1.1 (clock gating) is commit `5bfe768`; its layouts are those of `6987e88`. Every level
gives SIGNOFF PASS in its release run at `5bfe768` (`signoff run --release`, bank 29 passed,
front-end 29, top 30), every own check passes on those runs, and `signoff/pending` is empty. `make signoff` from a clean checkout of
`b20980a` rebuilt the same GDS byte for byte and passed every level and every own check with
the same figures, and the equivalence check proved every placed level equal to its RTL
(`runs/release_1.1.rst`). The figures below come from the release runs
and the own checks on them unless the table names another.

Release 1.0 is commit `fd92852` (`runs/release_1.0.rst`). It rebuilds with `git checkout fd92852`
and `make signoff NUM_CORES=8`: its Makefile's default was 4 threads, while its layouts were
built with 8, and the placer and router repeat a layout only at the thread count it was made
with. The Makefile now defaults to 8 (`tools/README.rst`, section Threads).

Closed: every target of the specification at every level, flat timing across the levels at
SS and FF in both modes, the power targets of release 1.1 at the workload and at low load,
the hand-off set (`make handoff`), whose check fails in one part (below).

Open, and written down in the run records:

- Every SRAM has a typical view only, so paths through the SRAMs, their power and the IR drop
  are estimates (`runs/worst_paths.txt` marks each path that starts or ends at one).
- The DRC deck ran on the windows that sign-off draws (194 of the top's 968) and on two
  more draws in an earlier round; windows that no draw took were not run.
- Sustained inserts at the register port's full rate fill the insert queue, which then
  refuses pushes, as specified. An insert's completion time now depends on where the
  free-map rings stopped, so the cycles of completions differ from release 1.0's.
- A copy placed with MX or R180 would put the lookup and result pins of one layer off the
  routing grid (`doc/integration.rst`, section Orientation).
- `make check-handoff` fails in one part: the top's SS timing view against flat timing, where
  the register port's ports and one scan input lie 0.1 to 1.8 ps beyond the 25 ps tolerance,
  because the view's budgets and flat timing's count from reference registers 24 to 26 ps
  apart at SS (`runs/handoff.rst`). The FF view, the flat figures of the set in both modes, the
  abstracts and the MANIFEST pass.
- Release 1.0's insert queue moved its Gray pointers between the clocks by two steps on a raw
  write. Release 1.1 fixes both pointers (`runs/clock_gating.rst`).

## Targets and results

Release 1.1 figures come from its release runs at `5bfe768` (layouts of `6987e88`) and the own
checks on them, which gave the same figures as the earlier release runs at `698f034`, `6a0aaa5`
and `b081022` and the clean checkout's `make signoff` of `b20980a`; release 1.0's from its release runs at `fd92852` and the `make signoff` of
`2b94fb0`.

| Target | Specification | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Lookup rate, both lanes, inserts running | at least 99% | 99.77% | 99.85% |
| Latency, request to result | at most 16 cycles | 13 (banks 2 and 3), 11 (banks 0 and 1) | the same |
| Keys held of 4,096 uniform keys | at least 90% (3,687) | 3,799 (bench), 3,785 mean of 16 seeds (model) | the same |
| Cells, all levels, synthesized | about 113,000 | 99,856 (front-end 47,809, bank 9,628, top 13,535) | 108,458 (51,808, 9,730, 17,730) |
| Outlines | bank 10,475, front-end 19,163, top 95,424 um2 at most | 10,474.1, 19,162.6 and 95,423.3 um2 | the same |
| Bank, setup / hold over all corners | slack at least 0 | +3.9 ps / +3.5 ps | +4.6 / +3.1 ps |
| Front-end, setup / hold | slack at least 0 | +3.1 ps / +3.4 ps | +2.9 / +4.7 ps |
| Top, setup / hold (partitions by their views) | slack at least 0 | +90.1 ps / +9.1 ps | +73.3 / +9.5 ps |
| Flat timing, SS / FF, func | slack at least 0 | setup +16.7 / +273.6 ps, hold +11.8 / +3.4 ps | setup +40.5 / +264.2, hold +17.2 / +4.0 ps |
| Flat timing, shift | slack at least 0 | setup +552.8 ps SS, hold +11.8 / +3.4 ps | hold +17.2 / +4.0 ps |
| Clock insertion from the top pin | at most 595 ps | 543.0 ps | 530.2 ps |
| Clock skew over all sinks | within 100 ps | 33.5 ps | 29.7 ps |
| Each instance's latency against its budget | within 20 ps of the budget | banks 239.6 to 240.7 ps, front-end 252.2 ps (budget 250) | 236.0 to 241.0 ps (budget 230) |
| Utilization, bank / front-end | 54% / 55% | 56.01% / 53.23% | 55.35% / 54.20% |
| Hold buffers | under 10% of cell area | 4.09% | 3.14% |
| SLVT share | at most 35% of cells | 19.8% | 17.2% |
| Static IR, each level | 1.5% | bank 0.54%, front-end 0.40%, top 1.02% | 0.70%, 1.17%, 1.42% |
| Static IR, sum of the levels | 3% per rail | VDD 1.45%, VSS 1.56% | 2.42%, 2.48% |
| Channels between partitions | at most 12 um | 10.02 to 10.04 um | the same |
| DRC and LVS | clean | no marker, LVS passed at every level | the same |
| Scan shift through every chain | all chains | 16 of 16 at the top, 2 of 2 bank, 6 of 6 front-end | the same |
| Four-state reset run | no control output unknown | passed | passed |
| Coverage, lines / branches | at least 90% | bank 100 / 100%, front-end 98.1 / 97.6%, top 98.6 / 98.0% | 100 / 100, 97.7 / 97.0, 98.4 / 97.6% |
| Mutants caught | 26 of 30, 14 of 20 in control | bank 30 and 18, front-end 26 and 17, top 26 and 16 | 30 and 19, 27 and 16, 26 and 15 |
| Power of one copy, workload (TT) | at most 215 mW (release 1.1) | 173.9 mW | 255.0 mW |
| SRAMs' Liberty power, workload | at most 45 mW | 23.75 mW | 79.18 mW |
| Logic, workload | at most 69 mW, 10% under 1.0 | 51.18 mW (33.4% under) | 76.83 mW |
| All but the specified 99 mW, low load | 60% under 1.0 | 23.20 mW (83.3% under) | 139.23 mW |
| Equivalence, placed netlist with RTL | proved at every level | proved at every level (`b20980a`'s placement) | bank only |
| Sign-off | SIGNOFF PASS at every level | PASS with `--release` at every level | PASS |

The clock table, the flat timing and the ten worst paths of every level are in
`runs/clock_insertion.txt`, `runs/flat_timing_*.txt` and `runs/worst_paths.txt`, and the power
by level and kind, at the workload and at low load, in `runs/power.rst`.

## Hand-off

`make handoff` builds the set that chip integration takes in `build/handoff/`, from the
signed-off databases and the whole sign-off runs' outputs, with no new layout: the assembled
GDS; the top's abstract, Liberty at SS, TT and FF and constraints by mode; the flat netlist
with its constraints and every level's SPEF; the partitions' abstracts, Liberty, netlists,
SPEF and budget files; the per-instance clock table; and a MANIFEST of checksums. `make
check-handoff` reloads the set and compares it with flat timing (`runs/handoff.rst`). How the
eight copies of `emt_top` are placed, clocked, reset, fed and tested is described in
`doc/integration.rst`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS
counts. Synthesis, the router, the simulator and the equivalence checker are named, with
their versions and which one runs each step, in `tools/README.rst`. OpenROAD draws the
layout pictures and OpenSTA runs the flat timing, and Verilator runs the testbench.

## Building and testing

The test command is `make ci` (also run by `.ci/run`). It runs the sign-off's lock, design
and bench groups at every level, the mutant check at the top and the coverage check at every
level, synthesizes and places the bank with the layout tool's run record, proves the placed bank
and front-end equal to their RTL, runs the early sign-off checks of every level and the
floorplan check, and closes with a line `N passed, N failed`. A run from a fresh clone of
commit `14ea853` with an empty HOME passed all 14 steps in 10 minutes (one of `9776c57` in 11).

`make signoff` rebuilds every level to GDS, runs the whole sign-off at the bank, the
front-end and the top in that order, then the project's own checks, and writes a summary to
`build/signoff/summary.txt`. It passes only when every level says SIGNOFF PASS and every own
check passes. Its runs from clean checkouts of `d0d51ad` (`runs/make_signoff.rst`), of
`2b94fb0` (`runs/release_1.0.rst`) and of `b20980a` (`runs/release_1.1.rst`, 131 minutes)
passed. `make power-report` measures every level's power at
the workload and at low load, by kind and by register group (`runs/power.rst`).

| Command | What it builds |
|---|---|
| `make ci` | the CI steps above |
| `make synth`, or `synth-bank`, `synth-frontend`, `synth-top` | synthesized netlists under `build/LEVEL/` |
| `make place`, or `place-bank`, `place-frontend`, `place-top` | placed DEFs and pictures in `runs/` |
| `make cts-LEVEL`, `route-LEVEL`, `gds-LEVEL` (`bank`, `frontend`, `top`) | one level's clock trees; its routing; its timing ECO, fill, final database, netlist, SPEF and GDS |
| `make cts`, `make route`, `make gds` | that stage at every level in order: the bank, the front-end, the partitions' views, the top |
| `make views` | the partitions' abstracts and timing views (SS, TT, FF, one session each) for the top |
| `make equiv`, or `equiv-bank`, `equiv-frontend`, `equiv-top` | equivalence of each placed level with its RTL |
| `make check-equiv-bad` | the front-end's equivalence job on a netlist with one gate changed, which it must fail |
| `make early` | the early sign-off checks of every placed level |
| `make model`, `make model-occupancy` | the Murphi models and the occupancy run |
| `make check-util`, `check-channels`, `check-clock`, `check-flat`, `check-irsum`, `check-slvt`, `check-holdbuf`, `check-scan`, `check-reset`, `check-floorplan-LEVEL` | the project's own checks |
| `make check-bad`, `check-good` | every own check on its bad input, which it must fail, and on a good one |
| `make check-assertions` | each planted fault under `tests/cases/assertions` run through the bench, which must fail on its assertion (outside CI) |
| `make report-worst` | the ten worst paths of every level's sign-off run |
| `make record-checks` | the clock, flat timing and worst-path excerpts in `runs/`, headed by the commit |
| `make signoff` | every level rebuilt and signed off, the own checks and the worst-path report |
| `make power-report`, `power-window`, `power-bad` | power by level, kind and register group at the workload and at low load; the low-load window; the power scripts on bad inputs |
| `make handoff` | the hand-off set in `build/handoff/` |
| `make check-handoff`, `check-handoff-bad`, `check-handoff-good` | the set reloaded and compared with flat timing; its scripts on bad and good inputs |

`build/` may be a link to a cache folder; every result rebuilds from the committed files.
