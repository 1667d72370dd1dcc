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

The design is **not signed off**. The bank and the front-end each pass their whole sign-off
run (SIGNOFF PASS). The top is routed to a merged GDS, and its second whole sign-off run, at
commit `da3b5f8`, fails on static IR (VSS 1.61% against its 1.5% share) and stays open on LVS
(two shorts), routing and DRC (spacing where the top's wires meet partition pins). Flat timing
across the levels meets setup and hold at SS and FF in both modes. Of the own checks, only
the per-instance clock latency misses (banks 204 ps, front-end 262 ps, against 230 ps +-20).
The top's record is `runs/emt_top_signoff.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate, both lanes, inserts running | at least 99% | 99.85% | bench `workload`, bank sign-off run at `da3b5f8` |
| Latency, request to result | at most 16 cycles | 13 (banks 2 and 3), 11 (banks 0 and 1) | bench `latency`, same run |
| Keys held of 4,096 uniform keys | at least 90% (3,687) | 3,785 mean of 16 seeds (model), 3,799 (bench) | `runs/model-occupancy.rst`; bench `occupancy` |
| Cells, all levels | about 113,000 | 108,458 at 4 ways (front-end 51,808, bank 9,730, top 17,730) | sign-off runs of the levels, `runs/signoff.csv` |
| Bank, SS setup / hold | 943 ps, slack at least 0 | +9.3 ps / +0.6 ps | bank sign-off, SIGNOFF PASS, run at `da3b5f8`, `runs/signoff.csv` |
| Front-end, SS setup / hold | 943 ps, slack at least 0 | +1.1 ps / +2.7 ps (FF) | front-end sign-off, SIGNOFF PASS, layout of `a7d150e` |
| Top, SS setup / hold (partitions by their views) | 943 ps, slack at least 0 | +86.7 ps / +8.3 ps, every corner and mode | top sign-off run at `da3b5f8`, `runs/emt_top_signoff.rst` |
| Flat timing across the levels, SS / FF | slack at least 0 | setup +41.6 / +261.1 ps, hold +13.7 / +1.7 ps in func; hold +13.7 / +1.7 ps in shift | `make check-flat` on the levels' sign-off outputs at `da3b5f8`, `runs/flat_timing_*.txt` |
| Clock insertion from the top pin | at most 595 ps | 524.0 ps (late, 5% derate, SS) | `make check-clock`, `runs/clock_insertion.txt` |
| Clock skew over all sinks | within 100 ps | 41.2 ps | same |
| Each instance's latency against its budget | within 20 ps of 230 ps | **banks 203.6 to 204.5 ps, front-end 262.4 ps (misses)** | same |
| Utilization, bank | 54% | 55.4% routed | `make check-util`, layout of `b5887d1` |
| Utilization, front-end | 55% | 54.3% routed | `make check-util`, layout of `a7d150e` |
| Hold buffers | under 10% of cell area | 3.0% | `make check-holdbuf`, final layouts of `a7d150e` |
| SLVT share | at most 35% of cells | 17.1% | `make check-slvt`, same |
| Static IR, each level | 1.5% per level | bank 0.70%, front-end 1.17%, **top 1.61% on VSS (miss)** | the levels' sign-off runs |
| Static IR, sum of the levels | 3% per rail | VDD 2.19%, VSS 2.67% (top plus the worst partition) | `make check-irsum` |
| Channels between partitions | at most 12 um | 10.0 um | `make check-channels` |
| DRC and LVS | clean | partitions: 0 markers, LVS passed; top: **5 markers** (M5 and V5 spacing at the front-end's pins), **LVS 2 shorts** | the levels' sign-off runs |
| Scan shift through every chain | all chains | 16 of 16 at the top through the partitions, 2 of 2 bank, 6 of 6 front-end | `make check-scan` |
| Four-state reset run | no control output unknown | passed | `make check-reset` |
| Coverage, lines and branches | at least 90% at every level | bank 100% and 100%, front-end 97.7% and 97.0%, top 98.4% and 97.6% | the levels' sign-off runs and `make ci` |
| Mutants caught | 26 of 30, 14 of 20 in control | bank 30 of 30 and 19 of 20, front-end 27 of 30 and 16 of 20, top 26 of 30 and 15 of 20 | the levels' sign-off runs |
| Sign-off | SIGNOFF PASS at every level | bank PASS, front-end PASS, top **FAIL** on IR, open on LVS, routing and DRC | `runs/emt_top_signoff.rst` |

Open items stand in `signoff/pending`. Every SRAM has a typical view only, so paths through
the SRAMs, their power and the IR drop are estimates.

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
check, and closes with a line `N passed, N failed`. A run from a fresh clone of commit `a7d150e` with an empty HOME passed all 13 steps in about
14 minutes, 12 of them in the mutant check.

`make signoff` rebuilds every level to GDS, runs the whole sign-off at the bank, the
front-end and the top in that order, then the project's own checks, and writes a summary to
`build/signoff/summary.txt`. It passes only when every level says SIGNOFF PASS and every own
check passes.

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
