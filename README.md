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
`doc/interface.rst`, and the design review in `doc/design_review.rst`. The RTL is frozen at
commit `42b0c67` (`runs/rtl_freeze.rst`).

## Targets and results

Every level passes its whole sign-off run: the bank (SIGNOFF PASS, layout of `5ce4b85`), the
front-end (SIGNOFF PASS, layout of `0ccf26d`) and the top (SIGNOFF PASS, layout of `0e942a8`,
with the partitions' runs judging their GDS). The project's own checks pass on the outputs of
those runs: flat timing across the levels at SS and FF in both modes, clock insertion, skew and
each instance's latency, the IR sum, utilization, channels, SLVT share, hold buffers, scan and
reset. The record is `runs/emt_top_signoff_3.rst`. `make signoff` from a clean checkout of
`d0d51ad` rebuilt the same three GDS and passed every level and every own check in 92 minutes
(`runs/make_signoff.rst`). The DRC deck ran on the windows that sign-off draws, 194 of the top's
968, and on two more draws (`--seed 7` and `--seed 11`), with no marker; windows that no draw
took were not run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate, both lanes, inserts running | at least 99% | 99.85% | bench `workload`, top sign-off run of `0e942a8` |
| Latency, request to result | at most 16 cycles | 13 (banks 2 and 3), 11 (banks 0 and 1) | bench `latency`, same run |
| Keys held of 4,096 uniform keys | at least 90% (3,687) | 3,785 mean of 16 seeds (model), 3,799 (bench) | `runs/model-occupancy.rst`; bench `occupancy` |
| Cells, all levels | about 113,000 | 108,458 at 4 ways (front-end 51,808, bank 9,730, top 17,730) | sign-off runs of the levels, `runs/signoff.csv` |
| Bank, setup / hold over all corners | 943 ps, slack at least 0 | +4.6 ps / +3.1 ps | bank sign-off, SIGNOFF PASS, layout of `5ce4b85`, `runs/signoff.csv` |
| Front-end, setup / hold over all corners | 943 ps, slack at least 0 | +2.9 ps / +4.7 ps | front-end sign-off, SIGNOFF PASS, layout of `0ccf26d` |
| Top, setup / hold (partitions by their views) | 943 ps, slack at least 0 | +73.3 ps / +9.5 ps, every corner and mode | top sign-off, SIGNOFF PASS, layout of `0e942a8` |
| Flat timing across the levels, SS / FF | slack at least 0 | setup +40.5 / +264.2 ps, hold +17.2 / +4.0 ps in func; hold +17.2 / +4.0 ps in shift | `make check-flat` on those three runs' outputs, commit `d0d51ad`, `runs/flat_timing_*.txt` |
| Clock insertion from the top pin | at most 595 ps | 530.2 ps (late, 5% derate, SS) | `make check-clock`, same outputs, `runs/clock_insertion.txt` |
| Clock skew over all sinks | within 100 ps | 29.7 ps | same |
| Each instance's latency against its budget | within 20 ps of 230 ps | banks 239.4 to 241.0 ps, front-end 236.0 ps | same |
| Utilization, bank | 54% | 55.35% routed | `make check-util`, layout of `5ce4b85` |
| Utilization, front-end | 55% | 54.20% routed | `make check-util`, layout of `0ccf26d` |
| Hold buffers | under 10% of cell area | 3.14% | `make check-holdbuf`, final layouts of `0e942a8` |
| SLVT share | at most 35% of cells | 17.2% | `make check-slvt`, same |
| Static IR, each level | 1.5% per level | bank 0.70%, front-end 1.17%, top 1.42% (VSS) and 1.25% (VDD) | the levels' sign-off runs |
| Static IR, sum of the levels | 3% per rail | VDD 2.42%, VSS 2.48% (top plus the worst partition) | `make check-irsum` on those runs |
| Channels between partitions | at most 12 um | 10.02 to 10.04 um | `make check-channels`, layout of `0e942a8` |
| DRC and LVS | clean | no marker and LVS passed at every level (DRC in the windows that sign-off drew) | the levels' sign-off runs |
| Scan shift through every chain | all chains | 16 of 16 at the top through the partitions, 2 of 2 bank, 6 of 6 front-end | `make check-scan`, layouts of `0e942a8` |
| Four-state reset run | no control output unknown | passed | `make check-reset` |
| Coverage, lines and branches | at least 90% at every level | bank 100% and 100%, front-end 97.7% and 97.0%, top 98.4% and 97.6% | the levels' sign-off runs and `make ci` |
| Mutants caught | 26 of 30, 14 of 20 in control | bank 30 of 30 and 19 of 20, front-end 27 of 30 and 16 of 20, top 26 of 30 and 15 of 20 | the levels' sign-off runs |
| Sign-off | SIGNOFF PASS at every level | bank PASS, front-end PASS, top PASS | `runs/emt_top_signoff_3.rst`, `runs/signoff.csv` |

`signoff/pending` is empty. Every SRAM has a typical view only, so paths through the SRAMs,
their power and the IR drop are estimates.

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
check, and closes with a line `N passed, N failed`. A run from a fresh clone of commit `34a5190` with an empty HOME passed all 13 steps in
13 minutes.

`make signoff` rebuilds every level to GDS, runs the whole sign-off at the bank, the
front-end and the top in that order, then the project's own checks, and writes a summary to
`build/signoff/summary.txt`. It passes only when every level says SIGNOFF PASS and every own
check passes. Its one run so far, from a clean checkout of `d0d51ad`, passed
(`runs/make_signoff.rst`).

| Command | What it builds |
|---|---|
| `make synth-bank`, `synth-frontend`, `synth-top` | synthesized netlists under `build/LEVEL/` |
| `make place-bank`, `place-frontend`, `place-top` | placed DEFs and pictures in `runs/` |
| `make gds-bank`, `gds-frontend`, `gds-top` | clock trees, routing, the timing ECO, fill, final database, netlist, SPEF and GDS |
| `make views` | the partitions' abstracts and timing views (SS, TT, FF, one session each) for the top |
| `make equiv-bank` | equivalence of the placed bank with its RTL |
| `make model`, `make model-occupancy` | the Murphi models and the occupancy run |
| `make check-util`, `check-channels`, `check-clock`, `check-flat`, `check-irsum`, `check-slvt`, `check-holdbuf`, `check-scan`, `check-reset`, `check-floorplan-LEVEL` | the project's own checks |
| `make check-bad`, `check-good` | every own check on its bad input, which it must fail, and on a good one |
| `make signoff` | every level rebuilt and signed off, and the own checks |

`build/` may be a link to a cache folder; every result rebuilds from the committed files.
