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

![Placed top level with its five partitions](runs/emt_top_placed.png)

The specification is in `doc/plan.rst`, the ports, registers and commands in
`doc/interface.rst`, and the design review in `doc/design_review.rst`.

## Targets and results

The design is **not signed off**. The bank has been routed to GDS and through two whole
sign-off runs, the front-end through one; the top is placed. Placed timing uses ideal clocks at the
planned latencies, so those figures are estimates, and every SRAM has a typical view only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate, both lanes, inserts running | at least 99% | 99.85% | bench `workload` in the bank's sign-off run, commit `0121af1` |
| Latency, request to result | at most 16 cycles | 13 (banks 2 and 3), 11 (banks 0 and 1) | bench `latency`, same run |
| Keys held of 4,096 uniform keys | at least 90% (3,687) | 3,785 mean of 16 seeds (model), 3,799 (bench) | `runs/model-occupancy.rst`; bench `occupancy` |
| Cells, all levels | about 113,000 | 106,244 at 4 ways (front-end 51,685, bank 9,206, top 17,735) | synthesis at commit `e03b061`, `runs/first_synthesis.rst` |
| Core clock, bank routed, SS setup / FF hold | 943 ps, slack at least 0 | -40.9 ps / -2.1 ps, all on input registers | bank sign-off, commit `0121af1`, `runs/emt_bank_signoff_2.rst` |
| Core clock, front-end routed, SS setup / FF hold | 943 ps, slack at least 0 | -68.6 ps / -0.3 ps, all on input registers | front-end sign-off, commit `17006b0`, `runs/emt_frontend_first_signoff.rst` |
| Core clock, top placed | 943 ps, slack at least 0 | +143.7 ps (partitions by their placed views) | `make views place-top`, commit `ebe6ea6` |
| Bank clock latency and skew | 230 ps budget, within 20 ps | 233 ps mean at SS, 17.1 ps skew | bank sign-off, commit `0121af1` |
| Front-end clock latency and skew | 230 ps budget, within 20 ps | clk 222 ps and reg_clk 217 ps mean at SS, 9.9 ps skew | front-end sign-off, commit `17006b0` |
| Clock insertion from the top pin, skew | at most 595 ps, 100 ps | not measured (the top has no clock tree yet) | |
| Utilization, bank | 54% | 54.2% placed, 60.1% routed | `make place-bank`, `make check-util-bank`, commit `0121af1` |
| Utilization, front-end | 55% | 55.1% placed, 57.9% routed | `make place-frontend`, commit `e03b061`; front-end sign-off run |
| Hold buffers | under 10% of cell area | 2.7% in the bank, 1.9% in the front-end | first sign-off run of each, `runs/` |
| SLVT share | at most 35% of cells | 34.8% in the routed bank, 8.3% in the front-end | same runs |
| Static IR, partitions | 1.5% each | bank 0.57%, front-end 0.81% | the partitions' sign-off runs |
| Static IR, sum of the levels | 3% | not measured (only the bank is routed) | |
| DRC and LVS, partitions | clean | 0 markers and LVS passed in both | the partitions' sign-off runs |
| Channels between partitions | at most 12 um | 10 um drawn | `flow/emt_top/floorplan.tcl` |
| Coverage, lines and branches | at least 90% | 98.4% and 97.6% | `make ci` coverage step, same clone |
| Mutants caught, top's draw | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | `make ci` mutant step, fresh clone of commit `77e7f58` |
| Mutants caught, partitions' draws | 26 of 30, 14 of 20 in control | bank 30 of 30 and 19 of 20, front-end 27 of 30 and 16 of 20 | `signoff run --only mutants` on the bench of commit `5fc1a70` |
| Sign-off | SIGNOFF PASS at every level | bank: FAIL on two pending rows that no longer failed (since removed), slack open; front-end: FAIL on slack, record, and items since fixed (`runs/emt_frontend_first_signoff.rst`); top: not run whole | `runs/emt_bank_signoff_2.rst` |

Open items stand in `signoff/pending`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS
counts. Synthesis, the router, the simulator and the equivalence checker are named, with
their versions and which one runs each step, in `tools/README.rst`. OpenROAD draws the
layout pictures, and Verilator runs the testbench.

## Building and testing

The test command is `make ci` (also run by `.ci/run`). It runs the sign-off's lock, design
and bench groups at every level and the mutant and coverage checks at the top, synthesizes
and places the bank with the layout tool's run
record, proves the placed bank equal to its RTL, runs the early sign-off checks of every
level and the floorplan check, and closes with a line `N passed, N failed`. A run from a
fresh clone of commit `77e7f58` with an empty HOME passed all 11 steps in about 14 minutes,
12 of them in the mutant check, and a second run at commit `484fb89` passed them too.

| Command | What it builds |
|---|---|
| `make synth-bank`, `synth-frontend`, `synth-top` | synthesized netlists under `build/LEVEL/` |
| `make place-bank`, `place-frontend`, `place-top` | placed DEFs and pictures in `runs/` |
| `make views` | the partitions' abstracts and timing views for the top |
| `make equiv-bank` | equivalence of the placed bank with its RTL |
| `make model`, `make model-occupancy` | the Murphi models and the occupancy run |
| `make cts-bank`, `route-bank`, `gds-bank` | the bank's clock tree, routing, fill, final DEF and GDS |
| `make check-floorplan-bank`, `check-util-bank`, `check-scan` | the project's own checks of the floorplan, utilization and scan shift |
| `make check-bad` | every own check on its bad input, each of which must fail |

`build/` may be a link to a cache folder; every result rebuilds from the committed files.
