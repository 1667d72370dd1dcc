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

![Release 1.2.1 top level: clock gates and spare cells marked](runs/release_1.2.1_emt_top.png)

The specification is in `doc/plan.rst`, the ports, registers and commands in
`doc/interface.rst`, the design review in `doc/design_review.rst` and the notes for chip
integration in `doc/integration.rst`. The RTL was frozen at commit `42b0c67`
(`runs/rtl_freeze.rst`). Release 1.1 gates the clocks of the idle register groups and SRAMs
behind 175 integrated clock gates per copy (`runs/power.rst`, `runs/clock_gating.rst`).
Release 1.2 returns error 1 on a hit beside an uncorrectable way, with CONTROL bit 0 to mask
it (specification, section Error on a hit), and was made in metal only on the spare cells of
a base layout (`runs/eco.rst`). Release 1.2.1 mends five faults of the insert engine and the
reset handling, times the scan enable in shift mode and measures the register clock's tree,
and lays every level out again from `rtl/`, which now holds release 1.2's function, with the
spare cells at every level (`runs/release_1.2.1.rst`).

## Releases

| Release | Commit | What it is | How it rebuilds |
|---|---|---|---|
| 1.0 | `fd92852` | the first release (`runs/release_1.0.rst`) | `git checkout fd92852`, `make signoff NUM_CORES=8` (its default was 4 threads, its layouts were built with 8) |
| 1.1 | `5bfe768` | clock gating; layouts of `6987e88` (`runs/release_1.1.rst`) | `git checkout 5bfe768`, `make signoff` |
| base of 1.2 | `0959b46` | release 1.1's RTL laid out again with spare cells at every level | `git checkout bdca616`, `make gds` |
| 1.2 | `b9f3e7e` | the error on a hit and CONTROL, made in metal on the base's spares at the bank and the top; the front-end is the base's (`runs/release_1.2.rst`) | `git checkout bdca616`, `make signoff` builds the base, then the change, and signs off both |
| 1.2.1 | `7c0e62c` | five faults mended, the scan enable timed in shift mode, the register clock's insertion measured; every level laid out again from `rtl/` (`runs/release_1.2.1.rst`) | `make signoff` |

Release 1.2's change in metal is no longer built. Its patches (`eco/`), change scripts
(`flow/common/metal_eco.tcl`, `flow/emt_bank/metal_eco.tcl`, `flow/emt_top/metal_eco.tcl`),
make rules (`eco.mk`, `tools/eco.mk`), sign-off configurations (`signoff/*_eco*.toml`) and
planted faults (`tests/cases/eco`) stay in the tree, outside the build and CI, and run at
commit `bdca616`.

## Status

Release 1.2.1 is commit `7c0e62c`. `make signoff SIGNOFF_ARGS=--release` from clean clones of
it gave SIGNOFF PASS at the bank (29 checks passed), the front-end (29) and the top (30) and
passed every own check and report, in 71 minutes and, on a new machine with an empty cache, in
166 minutes, with the same three GDS byte for byte (`runs/release_1.2.1.rst`). The
sign-off runs with `--record` at `469ad00`, on the same layouts, gave SIGNOFF PASS at the bank
and the front-end and failed the top's crossing check on two synchronizers that its
configuration did not list (CONTROL's and the counters' new `core_settling`); they were listed
at `ac6e8ba`, and the top's crossing check then passed on its own. `signoff/pending` is empty.

Open, and written down in the run records:

- Every SRAM has a typical view only, so paths through the SRAMs, their power and the IR drop
  are estimates (`runs/worst_paths.txt` marks each path that starts or ends at one).
- The DRC deck ran on the windows that sign-off draws; windows that no draw took were not run.
- Sustained inserts at the register port's full rate fill the insert queue, which then
  refuses pushes, as specified. An insert's completion time depends on where the free-map
  rings stopped.
- A copy placed with MX or R180 would put the lookup and result pins of one layer off the
  routing grid (`doc/integration.rst`, section Orientation).
- The hand-off set of release 1.2.1 was built at `735050d`, whose writer of the top's
  shift-mode constraints leaves out the scan enable's bound that the views cannot carry. `make
  check-handoff` failed on the top's views against flat timing: the view reads `rst_n` setup
  9.3 ps (SS) and 7.4 ps (FF) and `scan_in[14]` hold 6.0 ps (SS) better than flat timing, over
  the 5 ps tolerance, and three setups 5.1 to 6.8 ps worse. The `rst_n` bound is cut by the
  reference register's clock arrival, not by the synchronizer's; the `scan_in[14]` and
  `lkp0_ready` differences were not traced (`runs/handoff.rst`).
- The register side sees a core reset only if `rst_n` stays low for at least six `clk` edges and
  two `reg_clk` cycles, and then within four `clk` cycles plus four `reg_clk` cycles after the
  fall (interface specification, Core reset alone); the testbench runs `reg_clk` at 4 ns only and
  shorter core resets were not simulated.
- For a key already held in a bucket word with a tag width above 4, an INSERT gives code 1 or 4
  depending on whether the engine's lookup finds the key, which the specification leaves
  unspecified for such words; the reference model gives 4.
- The scan enable's setup at the front-end and the top is bounded by one shift period from its
  launch without the clocks' insertion, and its hold across the two clocks is not checked,
  since the crossing rules remove hold between them (`runs/release_1.2.1.rst`).
- Mutants that survive the bench: at the top 4 of 30 and 2 of 20 in control, at the bank 2 of
  20 in control, at the front-end 3 of 30 and 3 of 20. Each was traced and found unobservable
  at the top's ports or changing only timing that the specification leaves open. The verdicts
  rest on reasoning and on traces of the top's ports in most of the bench's runs, not on a
  proof (`runs/release_1.2.1.rst`). The front-end's mutant 25, in the free-map run search, is
  caught since `f595e69` by a phase of the `fill8` run that fills one bank to 787 keys. CI at
  `f3de3ec` ran the top's draw with it (26 of 30 and 18 of 20, as before); the bank's draw was
  not run again with it.

## Targets and results

Release 1.2.1 figures come from the sign-off runs with `--record` at `469ad00` and the own
checks on them in the project's build, on the layouts that the clean runs of `7c0e62c`
rebuilt; the mutant counts of the front-end come from a run with `--only mutants` at `f595e69`,
whose bench adds one phase to the release's. Release 1.2 figures come from its release runs in
the clean checkout of `b9f3e7e` and release 1.1's from its release runs at `5bfe768`. Release
1.0's are in `runs/release_1.0.rst`. Release 1.2's and 1.1's shift-mode figures were taken with `scan_en` held at 1.

| Target | Specification | Release 1.2.1 | Release 1.2 | Release 1.1 |
|---|---|---|---|---|
| Lookup rate, both lanes, inserts running | at least 99% | 99.77% | 99.77% | 99.77% |
| Latency, request to result | at most 16 cycles | 13 (banks 2 and 3), 11 (banks 0 and 1) | the same | the same |
| Keys held of 4,096 uniform keys | at least 90% (3,687) | 3,799 (bench) | the same | the same |
| Cells, all levels, synthesized | about 113,000 | 99,135 (front-end 47,153, bank 9,620, top 13,502), and 2,350 spare cells (each bank copy counted) | the base's 99,856, and 2,237 spare cells | 99,856 |
| Outlines | bank 10,475, front-end 19,163, top 95,424 um2 at most | 10,474.1, 19,162.6 and 95,423.3 um2 | the same | the same |
| Bank, setup / hold over all corners | slack at least 0 | +5.2 / +4.1 ps | +7.4 / +2.1 ps | +3.9 / +3.5 ps |
| Front-end, setup / hold | slack at least 0 | +3.0 / +2.1 ps | +0.7 / +3.4 ps (the base's) | +3.1 / +3.4 ps |
| Top, setup / hold (partitions by their views) | slack at least 0 | +89.6 / +9.8 ps | +109.5 / +8.1 ps | +90.1 / +9.1 ps |
| Flat timing, SS / FF, func | slack at least 0 | setup +23.5 / +266.4 ps, hold +12.8 / +2.1 ps | setup +17.3 / +269.1 ps, hold +11.6 / +2.1 ps | setup +16.7 / +273.6, hold +11.8 / +3.4 ps |
| Flat timing, shift | slack at least 0 | setup +597.6 SS / +745.7 FF, hold +12.8 / +2.1 ps | setup +535.2 ps SS, hold +11.6 / +0.3 ps | setup +552.8 SS, hold +11.8 / +3.4 ps |
| Scan enable, shift, to 32,668 select pins and 175 gate test pins | slack at least 0 | setup +3,752.7 SS / +5,294.3 FF, hold +146.0 / +56.2 ps (flat) | not timed | not timed |
| Clock insertion from the top pin, `clk` | at most 595 ps | 542.1 ps over 31,659 sinks | 537.3 ps | 543.0 ps |
| Clock skew, `clk` | within 100 ps | 46.5 ps | 41.1 ps | 33.5 ps |
| Clock insertion and skew, `reg_clk` | at most 595 ps, within 100 ps | 338.2 ps and 10.7 ps over 1,035 sinks | not measured | not measured |
| Each instance's latency against its budget | within 20 ps of the budget | banks 241.8 to 244.6 ps, front-end 240.7 ps (budget 250) | banks 236.6 to 238.0 ps, front-end 256.0 ps | banks 239.6 to 240.7, front-end 252.2 ps |
| Utilization, bank / front-end | 54% / 55% | 55.75% / 52.86% | 55.90% / 53.49% | 56.01% / 53.23% |
| Spare cells, share of cell area | bank at most about 1% | bank 0.82%, front-end 1.26%, top 2.06% | bank 0.77%, front-end 1.21%, top 1.92% (32 used) | none |
| Hold buffers | under 10% of cell area | 4.06% | 4.27% | 4.09% |
| SLVT share | at most 35% of cells | 19.7% | 21.1% | 19.8% |
| Static IR, each level | 1.5% | bank 0.47%, front-end 0.40%, top 1.21% | bank 0.59%, front-end 0.40%, top 1.20% | bank 0.54%, front-end 0.40%, top 1.02% |
| Static IR, sum of the levels | 3% per rail | VDD 1.36%, VSS 1.68% | VDD 1.50%, VSS 1.75% | VDD 1.45%, VSS 1.56% |
| Channels between partitions | at most 12 um | 10.02 to 10.04 um | the same | the same |
| DRC and LVS | clean | no marker, LVS passed at every level | no marker, LVS passed at the bank and the top | the same |
| Scan shift through every chain | all chains | 16 of 16 at the top, spare flops included | 16 of 16 | 16 of 16 |
| Four-state reset run | no control output unknown | passed | passed, CONTROL read back known | passed |
| Coverage, lines / branches | at least 90% | bank 100 / 100%, front-end 98.0 / 97.6%, top 98.6 / 98.1%; with the `fill8` phase (CI at `f3de3ec`) front-end 98.0 / 98.2%, top 98.6 / 98.5% | bank 100 / 100%, top 98.6 / 98.0% | bank 100 / 100, front-end 98.1 / 97.6, top 98.6 / 98.0% |
| Mutants caught | 26 of 30, 14 of 20 in control | bank 30 and 18, front-end 27 and 17, top 26 and 18 | bank 30 and 18, top 26 and 18 | bank 30 and 18, front-end 26 and 17, top 26 and 16 |
| Power of one copy, workload (TT) | at most 215 mW | 173.55 mW | 173.98 mW | 173.93 mW |
| SRAMs' Liberty power, workload | at most 45 mW | 23.78 mW | 23.75 mW | 23.75 mW |
| Logic, workload | at most 69 mW | 50.77 mW | 51.23 mW | 51.18 mW |
| Equivalence | placed netlist equal to its RTL | every placed level (`make equiv`) and every final netlist (sign-off's equiv and rtl) | every changed level's final netlist equal to the patched RTL | the same |
| Sign-off | SIGNOFF PASS at every level | PASS with `--release` at every level (clean clones of `7c0e62c`) | PASS with `--release` at the bank and the top | PASS with `--release` at every level |

The clock table, the flat timing and the ten worst paths of every level are in
`runs/clock_insertion.txt`, `runs/flat_timing_*.txt` and `runs/worst_paths.txt`, of release
1.2.1, and the power by level and kind in `runs/power.rst`.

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
layout pictures and OpenSTA runs the flat timing, and Verilator runs the testbench. `make
model` needs rumur, Debian's package `rumur` (2025.02.02), which `.ci/run` does not install
because CI does not run the Murphi models.

## Building and testing

The test command is `make ci` (also run by `.ci/run`). It runs the sign-off's lock, design
and bench groups at every level, the mutant check at the top and the coverage check at every
level; it synthesizes and places the bank with the layout tool's run record,
proves the placed bank and front-end equal to their RTL, runs the early sign-off checks of
every level and the floorplan check, and closes with a line `N passed, N failed`. A run from
a fresh clone of commit `469ad00` with an empty HOME passed all 14 steps in 8 minutes.
One of `f595e69`, beside a whole `make signoff` on a new machine, passed all 14 in 16 minutes,
and one of `f3de3ec`, alone on that machine, in 14 minutes.

`make signoff` rebuilds every level to GDS, runs the whole sign-off at the bank, the
front-end and the top in that order, then the project's own checks and reports, and writes a
summary to `build/signoff/summary.txt`. It passes only when every run says SIGNOFF PASS and every own
check passes. Its runs from clean checkouts of `d0d51ad` (`runs/make_signoff.rst`), of
`2b94fb0` (`runs/release_1.0.rst`), of `b20980a` (`runs/release_1.1.rst`, 131 minutes) and of
`b9f3e7e` with `SIGNOFF_ARGS=--release` (`runs/release_1.2.rst`, 126 minutes) passed, and so
did one of `0a43da7` on a new machine (218 minutes, the same five GDS byte for byte).
So did two of `7c0e62c` with `SIGNOFF_ARGS=--release` (`runs/release_1.2.1.rst`, 71 minutes,
and 166 on a new machine).
`make power-report` measures every level's power at the workload and at low load, by kind and
by register group (`runs/power.rst`).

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
| `make signoff` | every level rebuilt and signed off, the own checks and reports |
| `make report-spares` | the spare cells of every level: count, mix, share and spacing |
| `make final-pictures`, `release-pictures` | pictures of the final layouts with clock gates and spares marked |
| `make power-report`, `power-window`, `power-bad` | power by level, kind and register group at the workload and at low load; the low-load window; the power scripts on bad inputs |
| `make handoff` | the hand-off set in `build/handoff/` |
| `make check-handoff`, `check-handoff-bad`, `check-handoff-good` | the set reloaded and compared with flat timing; its scripts on bad and good inputs |

`build/` may be a link to a cache folder; every result rebuilds from the committed files.
