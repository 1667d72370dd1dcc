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
(`runs/rtl_freeze.rst`). Its internal assertions were put back after freeze, each held off
until its domain's reset has been applied once, and synthesis gives the same netlists with
them (`runs/assertions.rst`).

## Status

Release 1.0 is commit `fd92852`. Every level gives SIGNOFF PASS in its release run
(`signoff run --release`), and `make signoff` from a clean checkout of `2b94fb0` rebuilt every
level to the same GDS as the earlier signed-off layouts, gave SIGNOFF PASS at every level with
the outline goals met, and passed every own check (`runs/release_1.0.rst`). The figures below
come from those runs unless the table names another. `signoff/pending` is empty.

Closed: every target of the specification at every level, flat timing across the levels at
SS and FF in both modes, the hand-off set (`make handoff`, checked by `make check-handoff`).

Open, and written down in the run records:

- Every SRAM has a typical view only, so paths through the SRAMs, their power and the IR drop
  are estimates (`runs/worst_paths.txt` marks each path that starts or ends at one).
- The DRC deck ran on the windows that sign-off draws (194 of the top's 968) and on two
  more draws in an earlier round; windows that no draw took were not run.
- The engine's free-way rings turn every cycle, also when idle, which costs power.
- Sustained inserts at the register port's full rate fill the insert queue, which then
  refuses pushes, as specified.
- A copy placed with MX or R180 would put the lookup and result pins of one layer off the
  routing grid (`doc/integration.rst`, section Orientation).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate, both lanes, inserts running | at least 99% | 99.85% | bench `workload`, release runs at `fd92852` |
| Latency, request to result | at most 16 cycles | 13 (banks 2 and 3), 11 (banks 0 and 1) | bench `latency`, release runs |
| Keys held of 4,096 uniform keys | at least 90% (3,687) | 3,785 mean of 16 seeds (model), 3,799 (bench) | `runs/model-occupancy.rst`; bench `occupancy` |
| Cells, all levels | about 113,000 | 108,458 at 4 ways (front-end 51,808, bank 9,730, top 17,730) | release runs at `fd92852`, `runs/signoff.csv` |
| Outlines | bank 10,475, front-end 19,163, top 95,424 um2 at most | 10,474.1, 19,162.6 and 95,423.3 um2 | release runs |
| Bank, setup / hold over all corners | 943 ps, slack at least 0 | +4.6 ps / +3.1 ps | bank release run |
| Front-end, setup / hold over all corners | 943 ps, slack at least 0 | +2.9 ps / +4.7 ps | front-end release run |
| Top, setup / hold (partitions by their views) | 943 ps, slack at least 0 | +73.3 ps / +9.5 ps, every corner and mode | top release run |
| Flat timing across the levels, SS / FF | slack at least 0 | setup +40.5 / +264.2 ps, hold +17.2 / +4.0 ps in func; hold +17.2 / +4.0 ps in shift | `make check-flat` on the outputs of the release runs at `fd92852`, `runs/flat_timing_*.txt` |
| Clock insertion from the top pin | at most 595 ps | 530.2 ps (late, 5% derate, SS) | `make check-clock`, same outputs, `runs/clock_insertion.txt` |
| Clock skew over all sinks | within 100 ps | 29.7 ps | same |
| Each instance's latency against its budget | within 20 ps of 230 ps | banks 239.4 to 241.0 ps, front-end 236.0 ps | same |
| Utilization, bank | 54% | 55.35% routed | `make check-util`, `make signoff` of `2b94fb0` |
| Utilization, front-end | 55% | 54.20% routed | same |
| Hold buffers | under 10% of cell area | 3.14% | `make check-holdbuf`, same |
| SLVT share | at most 35% of cells | 17.2% | `make check-slvt`, same |
| Static IR, each level | 1.5% per level | bank 0.70%, front-end 1.17%, top 1.42% (VSS) and 1.25% (VDD) | release runs |
| Static IR, sum of the levels | 3% per rail | VDD 2.42%, VSS 2.48% (top plus the worst partition) | `make check-irsum` on the release runs |
| Channels between partitions | at most 12 um | 10.02 to 10.04 um | `make check-channels`, `make signoff` of `2b94fb0` |
| DRC and LVS | clean | no marker and LVS passed at every level (DRC in the windows that sign-off drew) | release runs |
| Scan shift through every chain | all chains | 16 of 16 at the top through the partitions, 2 of 2 bank, 6 of 6 front-end | `make check-scan`, `make signoff` of `2b94fb0` |
| Four-state reset run | no control output unknown | passed | `make check-reset`, same |
| Coverage, lines and branches | at least 90% at every level | bank 100% and 100%, front-end 97.7% and 97.0%, top 98.4% and 97.6% | release runs |
| Mutants caught | 26 of 30, 14 of 20 in control | bank 30 of 30 and 19 of 20, front-end 27 of 30 and 16 of 20, top 26 of 30 and 15 of 20 | release runs |
| Sign-off | SIGNOFF PASS at every level | bank, front-end and top PASS with `--release`; `make signoff` PASS | `runs/release_1.0.rst` |

The ten worst paths of every level at SS and FF are listed in `runs/worst_paths.txt`. Power
at workload activity (TT) is 255.0 mW for the top with its partitions, of which the SRAMs'
specified power is 99 mW (`doc/integration.rst`, section Power).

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
level, synthesizes and places the bank with the layout tool's run record, proves the placed
bank equal to its RTL, runs the early sign-off checks of every level and the floorplan
check, and closes with a line `N passed, N failed`. A run from a fresh clone of commit
`c92e505` with an empty HOME passed all 13 steps in 13 minutes.

`make signoff` rebuilds every level to GDS, runs the whole sign-off at the bank, the
front-end and the top in that order, then the project's own checks, and writes a summary to
`build/signoff/summary.txt`. It passes only when every level says SIGNOFF PASS and every own
check passes. Its runs from clean checkouts of `d0d51ad` (`runs/make_signoff.rst`) and of
`2b94fb0` (`runs/release_1.0.rst`) passed.

| Command | What it builds |
|---|---|
| `make ci` | the CI steps above |
| `make synth`, or `synth-bank`, `synth-frontend`, `synth-top` | synthesized netlists under `build/LEVEL/` |
| `make place`, or `place-bank`, `place-frontend`, `place-top` | placed DEFs and pictures in `runs/` |
| `make cts-LEVEL`, `route-LEVEL`, `gds-LEVEL` (`bank`, `frontend`, `top`) | one level's clock trees; its routing; its timing ECO, fill, final database, netlist, SPEF and GDS |
| `make cts`, `make route`, `make gds` | that stage at every level in order: the bank, the front-end, the partitions' views, the top |
| `make views` | the partitions' abstracts and timing views (SS, TT, FF, one session each) for the top |
| `make equiv-bank` | equivalence of the placed bank with its RTL |
| `make early` | the early sign-off checks of every placed level |
| `make model`, `make model-occupancy` | the Murphi models and the occupancy run |
| `make check-util`, `check-channels`, `check-clock`, `check-flat`, `check-irsum`, `check-slvt`, `check-holdbuf`, `check-scan`, `check-reset`, `check-floorplan-LEVEL` | the project's own checks |
| `make check-bad`, `check-good` | every own check on its bad input, which it must fail, and on a good one |
| `make check-assertions` | each planted fault under `tests/cases/assertions` run through the bench, which must fail on its assertion (outside CI) |
| `make report-worst` | the ten worst paths of every level's sign-off run |
| `make record-checks` | the clock, flat timing and worst-path excerpts in `runs/`, headed by the commit |
| `make signoff` | every level rebuilt and signed off, the own checks and the worst-path report |
| `make handoff` | the hand-off set in `build/handoff/` |
| `make check-handoff`, `check-handoff-bad`, `check-handoff-good` | the set reloaded and compared with flat timing; its scripts on bad and good inputs |

`build/` may be a link to a cache folder; every result rebuilds from the committed files.
