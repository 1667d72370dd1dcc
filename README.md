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

![Release 1.2 top level: clock gates, spare cells and the ECO's cells marked](runs/release_1.2_emt_top.png)

The specification is in `doc/plan.rst`, the ports, registers and commands in
`doc/interface.rst`, the design review in `doc/design_review.rst` and the notes for chip
integration in `doc/integration.rst`. The RTL was frozen at commit `42b0c67`
(`runs/rtl_freeze.rst`). Release 1.1 gates the clocks of the idle register groups and SRAMs
behind 175 integrated clock gates per copy (`runs/power.rst`, `runs/clock_gating.rst`).
Release 1.2 returns error 1 on a hit beside an uncorrectable way, with CONTROL bit 0 to mask
it, and makes that change in metal only, on spare cells that a new base layout of release
1.1's RTL carries at every level (specification, sections Error on a hit and Spare cells;
`runs/eco.rst`).

## Releases

| Release | Commit | What it is | How it rebuilds |
|---|---|---|---|
| 1.0 | `fd92852` | the first release (`runs/release_1.0.rst`) | `git checkout fd92852`, `make signoff NUM_CORES=8` (its default was 4 threads, its layouts were built with 8) |
| 1.1 | `5bfe768` | clock gating; layouts of `6987e88` (`runs/release_1.1.rst`) | `git checkout 5bfe768`, `make signoff` |
| base of 1.2 | `0959b46` | release 1.1's RTL laid out again with spare cells at every level | `make gds` at any later commit, byte for byte from `rtl/` |
| 1.2 | `b9f3e7e` | the error on a hit and CONTROL, made in metal on the base's spares at the bank and the top; the front-end is the base's (`runs/release_1.2.rst`) | `make signoff` builds the base, then the change, and signs off both |

`rtl/`, `tb/` and `model/` stay release 1.1's, and the base is built from them. Release 1.2's
function lives in two patches, `eco/rtl.patch` and `eco/bench.patch`, which `make eco-source`
applies to a copy in `build/eco/source`. `make eco` then runs the change scripts
(`flow/emt_bank/metal_eco.tcl`, `flow/emt_top/metal_eco.tcl`) on the base's final databases
and writes release 1.2's bank and top under `build/eco/`. Its sign-off configurations are
`signoff/emt_bank_eco.toml` and `signoff/emt_top_eco.toml`, with the frozen check against the
base.

## Status

Release 1.2 is commit `b9f3e7e`. `make signoff SIGNOFF_ARGS=--release` from a clean checkout
of it rebuilt the base and the change, gave SIGNOFF PASS with `--release` at every level of
both (base bank, front-end and top; release 1.2's bank and top) and passed every own check on
each (`runs/release_1.2.rst`). Its base is release 1.1's RTL laid out again with spare cells,
whose layout was last changed at `0959b46`; every later commit rebuilds its GDS byte for byte
(checked again after the refactor of `b290a0a`). The change adds, removes, moves and resizes no cell: sign-off's frozen check at the bank and
the top found no change to placement, base layers, pins or outline (`runs/eco.rst`).
`signoff/pending` is empty.

Open, and written down in the run records:

- Every SRAM has a typical view only, so paths through the SRAMs, their power and the IR drop
  are estimates (`runs/worst_paths.txt` marks each path that starts or ends at one).
- The DRC deck ran on the windows that sign-off draws (194 of the top's 968); windows that no
  draw took were not run.
- Sustained inserts at the register port's full rate fill the insert queue, which then
  refuses pushes, as specified. An insert's completion time depends on where the free-map
  rings stopped.
- A copy placed with MX or R180 would put the lookup and result pins of one layer off the
  routing grid (`doc/integration.rst`, section Orientation).
- `make check-handoff` fails on the hand-off sets of the base and of release 1.2
  (`make eco-handoff`, `make eco-check-handoff`) in the same part: the top's SS timing view is
  5.6 to 9.5 ps pessimistic against flat timing on the hold of four lookup key inputs, beyond
  its tolerance of 5 ps either way, because the front-end's view times a gate's inputs on one
  net as switching together (`runs/handoff.rst`). On release 1.2's set it also fails the FF
  view's shift-mode port slack on `reg_write`, -1.1 ps of hold, 1.4 ps below flat timing as on
  every register input at FF. The FF view in func mode, the flat figures, the abstracts and
  the MANIFEST pass on both.
- Flat hold at FF in shift mode is +0.3 ps on release 1.2, on its new path from `reg_write` to
  `reg_rdata[0]`, which has none of the hold cells of the path that it replaced (base +2.1 ps,
  inside the bank; release 1.1 +3.4 ps).
- The bench's mutant draw took no mutant from release 1.2's new logic; seven faults of it
  planted by hand (a synchronizer of one or four stages, the mask stuck or applied to misses,
  CONTROL without its reset, release 1.1's error rule, one lane a cycle late) are each caught by
  the bench, and a three-stage synchronizer, which the specification allows, passes (`make
  eco-check-faults`, outside CI; `runs/eco.rst`).

## Targets and results

Release 1.2 figures come from its release runs in the clean checkout of `b9f3e7e` and the own
checks on them, the base's from the base's release runs there, and release 1.1's from its
release runs at `5bfe768`. Release 1.0's are in `runs/release_1.0.rst`.

| Target | Specification | Release 1.2 | Base of 1.2 | Release 1.1 |
|---|---|---|---|---|
| Lookup rate, both lanes, inserts running | at least 99% | 99.77% | 99.77% | 99.77% |
| Latency, request to result | at most 16 cycles | 13 (banks 2 and 3), 11 (banks 0 and 1) | the same | the same |
| Keys held of 4,096 uniform keys | at least 90% (3,687) | 3,799 (bench) | the same | the same |
| Cells, all levels, synthesized | about 113,000 | the base's cells; the patched RTL synthesizes to 99,835 | 99,856 (front-end 47,809, bank 9,628, top 13,535), and 2,237 spare cells | 99,856 |
| Outlines | bank 10,475, front-end 19,163, top 95,424 um2 at most | 10,474.1, 19,162.6 and 95,423.3 um2 | the same | the same |
| Bank, setup / hold over all corners | slack at least 0 | +7.4 ps / +2.1 ps | +7.2 / +2.1 ps | +3.9 / +3.5 ps |
| Front-end, setup / hold | slack at least 0 | the base's | +0.7 / +3.4 ps | +3.1 / +3.4 ps |
| Top, setup / hold (partitions by their views) | slack at least 0 | +109.5 / +8.1 ps | +123.7 / +8.1 ps | +90.1 / +9.1 ps |
| Flat timing, SS / FF, func | slack at least 0 | setup +17.3 / +269.1 ps, hold +11.6 / +2.1 ps | setup +17.3 / +269.1 ps, hold +12.5 / +2.1 ps | setup +16.7 / +273.6, hold +11.8 / +3.4 ps |
| Flat timing, shift | slack at least 0 | setup +535.2 ps SS, hold +11.6 / +0.3 ps | setup +535.2 ps SS, hold +12.5 / +2.1 ps | setup +552.8 SS, hold +11.8 / +3.4 ps |
| Clock insertion from the top pin | at most 595 ps | 537.3 ps | 537.8 ps | 543.0 ps |
| Clock skew over all sinks | within 100 ps | 41.1 ps | 41.9 ps | 33.5 ps |
| Each instance's latency against its budget | within 20 ps of the budget | banks 236.6 to 238.0 ps, front-end 256.0 ps (budget 250) | banks 237.4 to 238.8 ps, front-end 256.0 ps | banks 239.6 to 240.7, front-end 252.2 ps |
| Utilization, bank / front-end | 54% / 55% | 55.90% / 53.49% | the same | 56.01% / 53.23% |
| Spare cells, share of cell area | bank at most about 1% | the base's, 32 of them used | bank 0.77%, front-end 1.21%, top 1.92% | none |
| Metal-only change | no cell added, removed, resized or moved | 0, 0, 0, 0 at the bank and the top; 6 and 60 nets routed again | | |
| Hold buffers | under 10% of cell area | 4.27% | 4.27% | 4.09% |
| SLVT share | at most 35% of cells | 21.1% | 21.1% | 19.8% |
| Static IR, each level | 1.5% | bank 0.59%, top 1.20% (front-end the base's) | bank 0.59%, front-end 0.40%, top 1.20% | bank 0.54%, front-end 0.40%, top 1.02% |
| Static IR, sum of the levels | 3% per rail | VDD 1.50%, VSS 1.75% | VDD 1.50%, VSS 1.75% | VDD 1.45%, VSS 1.56% |
| Channels between partitions | at most 12 um | 10.02 to 10.04 um | the same | the same |
| DRC and LVS | clean | no marker, LVS passed at the bank and the top | no marker, LVS passed at every level | the same |
| Scan shift through every chain | all chains | 16 of 16 at the top, spare flops included | 16 of 16 | 16 of 16 |
| Four-state reset run | no control output unknown | passed, CONTROL read back known | passed | passed |
| Coverage, lines / branches | at least 90% | bank 100 / 100%, top 98.6 / 98.0% (front-end the base's) | bank 100 / 100%, front-end 98.1 / 97.6%, top 98.6 / 98.0% | bank 100 / 100, front-end 98.1 / 97.6, top 98.6 / 98.0% |
| Mutants caught | 26 of 30, 14 of 20 in control | bank 30 and 18, top 26 and 18 | bank 30 and 18, front-end 26 and 17, top 26 and 16 | bank 30 and 18, front-end 26 and 17, top 26 and 16 |
| Power of one copy, workload (TT) | at most 215 mW | 173.98 mW | 173.98 mW | 173.93 mW |
| SRAMs' Liberty power, workload | at most 45 mW | 23.75 mW | 23.75 mW | 23.75 mW |
| Logic, workload | at most 69 mW | 51.23 mW | 51.23 mW | 51.18 mW |
| Equivalence | placed netlist equal to its RTL | every changed level's final netlist equal to the patched RTL (sign-off's equiv and rtl) | every placed level equal to release 1.1's RTL (`make equiv`) | the same |
| Sign-off | SIGNOFF PASS at every level | PASS with `--release` at the bank and the top | PASS with `--release` at every level | PASS with `--release` at every level |

The clock table, the flat timing and the ten worst paths of every level are in
`runs/clock_insertion.txt`, `runs/flat_timing_*.txt` and `runs/worst_paths.txt`, of release
1.2, and the power by level and kind in `runs/power.rst`.

## Hand-off

`make handoff` builds the set that chip integration takes in `build/handoff/`, from the
signed-off databases and the whole sign-off runs' outputs, with no new layout: the assembled
GDS; the top's abstract, Liberty at SS, TT and FF and constraints by mode; the flat netlist
with its constraints and every level's SPEF; the partitions' abstracts, Liberty, netlists,
SPEF and budget files; the per-instance clock table; and a MANIFEST of checksums. `make
check-handoff` reloads the set and compares it with flat timing (`runs/handoff.rst`). `make
eco-handoff` builds release 1.2's set, with its changed bank and top, in `build/eco/handoff/`. How the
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
level, and release 1.2's bench at the bank and the top with its mutants and coverage at the
top on the patched copy; it synthesizes and places the bank with the layout tool's run record,
proves the placed bank and front-end equal to their RTL, runs the early sign-off checks of
every level and the floorplan check, and closes with a line `N passed, N failed`. A run from a fresh clone of commit `ba3d14f` with an empty HOME passed
all 18 steps in 20 minutes (one of `a6ab1af` in 21, beside a `make signoff`); on a new
machine, one of `0a43da7` passed all 18 in 29 minutes beside a `make signoff`.

`make signoff` rebuilds every level of the base to GDS, makes release 1.2's change on it, runs
the whole sign-off at the base's bank, front-end and top and at release 1.2's bank and top in
that order, then the project's own checks on the base and on release 1.2, and writes a summary
to `build/signoff/summary.txt`. It passes only when every run says SIGNOFF PASS and every own
check passes. Its runs from clean checkouts of `d0d51ad` (`runs/make_signoff.rst`), of
`2b94fb0` (`runs/release_1.0.rst`), of `b20980a` (`runs/release_1.1.rst`, 131 minutes) and of
`b9f3e7e` with `SIGNOFF_ARGS=--release` (`runs/release_1.2.rst`, 126 minutes) passed, and so
did one of `0a43da7` on a new machine (218 minutes, the same five GDS byte for byte).
`make power-report` measures every level's power at the workload and at low load, by kind and
by register group, and `make eco-power` release 1.2's at the workload (`runs/power.rst`).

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
| `make signoff` | the base and release 1.2 rebuilt and signed off, the own checks and reports on each |
| `make eco-source` | release 1.2's RTL, bench and model: the patches in `eco/` on a copy in `build/eco/source` |
| `make eco`, or `eco-bank`, `eco-top` | release 1.2's change in metal on the base's final databases, the changed bank's views, the GDS and the slack of the changed paths, under `build/eco/` |
| `make eco-checks`, `eco-check-bad`, `eco-power` | the own checks on release 1.2; the reset run on its bad input; its power at the workload |
| `make eco-check-faults` | release 1.2's bench on each fault planted in its new logic (`tests/cases/eco/faults`), which it must fail, and on the allowed three-stage synchronizer, which it must pass (outside CI) |
| `make eco-handoff`, `eco-check-handoff`, `eco-check-handoff-bad` | release 1.2's hand-off set in `build/eco/handoff/` and its checks, after `make eco-checks` |
| `make report-spares` | the spare cells of every level: count, mix, share and spacing |
| `make final-pictures`, `release-pictures` | pictures of the final layouts with clock gates, spares and ECO cells marked |
| `make power-report`, `power-window`, `power-bad` | power by level, kind and register group at the workload and at low load; the low-load window; the power scripts on bad inputs |
| `make handoff` | the hand-off set in `build/handoff/` |
| `make check-handoff`, `check-handoff-bad`, `check-handoff-good` | the set reloaded and compared with flat timing; its scripts on bad and good inputs |

`build/` may be a link to a cache folder; every result rebuilds from the committed files.
