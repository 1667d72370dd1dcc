Front-end clock trees, routing and first sign-off
=================================================

The front-end's placed layout from ``make place-frontend`` was taken through ``make
cts-frontend route-frontend gds-frontend`` and then through one whole sign-off run,
``signoff run signoff/emt_frontend.toml -j 4 --out build/signoff/emt_frontend_full``. The
stages after placement time at SS and FF together, with the register files' one typical view
read at both corners. The placed DEF is older than the commit that dropped the RTL's internal
assertions, so make was run with ``-o build/emt_frontend/placed.def``, which keeps it from
synthesizing and placing the front-end again. On 4 threads the chain from the placed DEF to
the GDS takes about 3.5 minutes, most of it in setup repair behind the trees, and the sign-off
run took 45 minutes. The verdict was SIGNOFF FAIL.

Clock trees
-----------

The front-end has two clocks. ``clk`` reaches 14,822 flops and the read side (``rclk``) of
both register files, and ``reg_clk`` reaches 274 flops and their write side (``wclk``). Both
trees are built in one step of SLVT buffers, BUFx16f at the root and BUFx12 and BUFx16f
below, 369 buffers in all, with a skew bound of 20 ps. Clock wires are estimated on M5 until
routing, and the trees' upper nets are routed on M4 to M6.

Three changes brought both clocks to the 230 ps budget at SS, counted late from the clock pin
as the top's clock check counts it:

- RVT buffers, as in the bank, gave ``clk`` five levels and 338 ps by the estimate. SLVT
  buffers take it to 225 ps.
- Without a skew bound the tree builder clocked the register files' ``wclk`` about 90 ps
  before the ``reg_clk`` flops. ``cmd_data`` runs from its pins straight into the register
  files, so they would have stood outside the port registers' spread. With ``-max_skew 20``
  they arrive with the flops.
- The estimates read the trees later than the extracted wires do, ``clk`` by about 30 ps and
  ``reg_clk`` by about 15 ps, so the root cells were chosen on the routed layout. Routed,
  ``clk`` alone reached its sinks in 196 ps, and a BUFx2 (LVT) and a BUFx12f (SLVT) now stand
  between its port and its root. ``reg_clk``'s tree of 276 sinks took 106 ps by the estimate,
  and an HB2xp67, a BUFx2 and a BUFx4 (RVT) make up the rest.

The variants below were run from the same placement. Latencies are the flow's own, late at
SS from the clock pin, by the estimate after the trees and on extracted wires after routing.

=====================================  ==========  ==========  ============  ============
Trees                                  clk, est.   clk, rout.  reg_clk, est  reg_clk, rout
=====================================  ==========  ==========  ============  ============
RVT, no skew bound                     338.1 ps                202.3 ps
SLVT, skew bound, no root cells        224.8 ps    195.8 ps    106.3 ps
one clk cell, three reg_clk cells      241.5 ps    211.1 ps    245.8 ps      231.0 ps
two clk cells, three reg_clk (kept)    267.4 ps    236.8 ps    245.8 ps      231.0 ps
=====================================  ==========  ==========  ============  ============

Sign-off counts the arrival midway between early and late, from the clock port.

=======================  ===========  ===========
Sign-off, clocks         clk          reg_clk
=======================  ===========  ===========
mean arrival, SS         221.9 ps     217.4 ps
mean arrival, TT         173.7 ps     157.7 ps
mean arrival, FF         147.9 ps     125.1 ps
port register skew, SS   4.7 ps       0.9 ps
=======================  ===========  ===========

Skew is 9.9 ps and the largest clock slew at TT is 29.6 ps (limit 60). On the routed layout
the ``clk`` flops' late arrivals at SS span 232.7 to 243.2 ps and the register files' ``rclk``
lies inside that span, and the ``reg_clk`` flops and ``wclk`` lie within 230.7 to 233.1 ps.

Stages
------

Each stage writes its figures to ``build/emt_frontend/STAGE_figures.txt``. Slack is in ps,
total negative slack in ns, with the number of failing ends.

===========================  ======================  ========  ========  ======================
Stage (wires)                SS setup                SS hold   FF setup  FF hold
===========================  ======================  ========  ========  ======================
trees and repair (placed)    -58.9, -28.49, 812      +14.2     +27.9     +5.0
global route (estimated)     -77.0, -31.78, 813      +17.2     +22.0     +3.9
first route (extracted)      -63.7, -27.12, 810      +8.4      +29.0     -1.5, -0.00, 1
routed (extracted)           -68.1, -22.06, 797      +16.6     +26.5     +2.2
filled (extracted)           -64.8, -19.41, 809      +13.5     +29.0     +0.03
sign-off                     -68.6, -19.28, 797      +13.4     +29.9     -0.3, -0.00, 1
===========================  ======================  ========  ========  ======================

Global routing ended with no overflow. Its first pass was 437 tracks short on 376 gcell
edges, and its own extra rounds cleared them. M4 is the busiest layer at 32% of its tracks,
and the tightest spot lies at the low register file's pins on the south edge, at 119% of
what detailed routing can fill (0.5% of the die is over 100%). The incremental route after
the repair round left an overflow of 4 and cleared it. Detailed routing closed with no
violation, and ``check_antennas`` found nothing (ASAP7 has no antenna rules). The final
layout has 61,658 cells (10,193 um2), 2,608 hold buffers (1.9% of cell area) and 8.3% of
its cells in SLVT. It fills 57.9% of the core less the register files, and
``check-util-frontend`` passes (55 +-3).

The input window
----------------

Almost every miss starts at an input port. The front-end meets the same window as the bank
(Bank clock tree, routing and first sign-off, section The input window). Every ``clk`` input
has ``-min 0`` and ``-max 783 ps`` against the mean arrival, and the timer gives no
reconvergence credit between the reference register and the capturing one, so the 5% derates
count on both clock arrivals. At SS the early and late arrivals differ by 33 ps at the
reference register and by 34 ps at the capturing one. Before any hold repair ``lkp0_tag[6]``
had +16.5 ps of setup and -18.1 ps of hold at SS, so no delay met both even at SS, and hold
at FF asked for 21.8 ps more at FF, about 40 ps at SS.

When hold repair gave way to setup, the flow met setup at SS and left 800 ends missing hold
at FF by up to 21.8 ps. The front-end's repair now meets hold first (``repair_timing -hold
-allow_setup_violations``), because the top cannot mend a hold miss, and the setup shortfall
stays on the inputs. Hold repair uses SLVT delay cells, as the bank's does. The front-end's
SLVT share is low, so they cost nothing against the 35% limit.

==================================  ==================  ==================
Repair (stage, wires)               SS setup            FF hold
==================================  ==================  ==================
hold gives way (trees, estimated)   +0.1 ps             -21.8 ps, 800 ends
hold first (trees, estimated)       -58.9 ps, 812 ends  +5.0 ps
hold first (routed, extracted)      -68.1 ps, 797 ends  +2.2 ps
==================================  ==================  ==================

Sign-off's worst setup path shows the window::

    clkbuf_leaf_115_clk/Y (BUFx12_ASAP7_75t_SL)        0.2378   reference, late
    input external delay                               1.0220
    rb_indir[24] (in)                                  1.0231
    hold19992/Y (HB1xp67_ASAP7_75t_SL)                 1.0401
    input392/Y (HB1xp67_ASAP7_75t_SL)                  1.1026
    hold21499/Y (BUFx2_ASAP7_75t_R)                    1.1590
    clkbuf_leaf_307_clk/Y (BUFx12_ASAP7_75t_SL)        1.1470   capture, early
    clock reconvergence pessimism                      0.0000
    library setup time                                -0.0299
    slack (VIOLATED)                                  -0.0685

Setup repair on the routed layout first stopped with 262 paths from the dispatch registers
to the request pins up to 10 ps short, because it priced the last ps of period above their
area (RSZ-9933). The core has about 7,000 um2 free, so the front-end's repairs now pay more
for period (``tools/frontend_repair.tcl``). In the flow 12 of those paths remain, by 2.8 ps
at most, and sign-off finds none (output setup +11.1 ps at SS).

As in the bank, the window would widen with reconvergence credit for the common part of the
tree, or with port budgets that leave the derates to the top, whose flat timing has that
credit. The front-end's layout alone did not close it.

Sign-off
--------

The verdict::

    SIGNOFF FAIL emt_frontend (not signed off): 21 passed; failed: bench, coverage, mutants,
    structure, crossings, slack, record; not applicable: frozen, antenna, rebuilt, levels,
    goals, faults

The failing checks::

    FAIL  structure    5 of 6 items passed, 40 s
      fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
        rb_op[0], rb_op[1], rb_op[2], rb_op[3]
    FAIL  bench        15 of 16 items passed, 649 s
      fail run/test=errors: the bench exited with -6; see .../bench/run.test=errors.log
    FAIL  crossings    5 of 6 items passed, 927 s
      fail unlisted/func: 1 crossings with no [[crossing]] entry: reset_n (clk) to
        u_cmd_queue.u_sync_core_reset.stage[0] (reg_clk)
        scheme = "reset"; from = ["reset_n"]
    FAIL  slack        32 of 36 items passed, 967 s
      fail setup/func/SS: -0.06855 ns (at least 0), rb_indir[24] to rb_indir_q[24]$_DFF_P_/D;
        797 of 30339 endpoints miss, by 19.28 ns in all
      fail setup/func/TT: -0.005057 ns (at least 0), rb_indir[24] to rb_indir_q[24]$_DFF_P_/D;
        3 of 30339 endpoints miss, by 0.009012 ns in all
      fail hold/func/FF: -0.000277 ns (at least 0), lkp1_key[51] to
        g_lane[1].u_lane.input_key[51]$_DFFE_PP_/D; 1 of 30336 endpoints miss, by 0.000277 ns in all
      fail hold/shift/FF: the same line as in func
    ERROR coverage     1 of 2 items passed, 996 s
      error run: run test=errors of emt_tb does not pass: the bench exited with -6
    ERROR mutants      0 of 1 items passed, 1515 s
      error run: with no mutant on, run test=errors of emt_tb does not pass on the RTL as
        Yosys reads it: the bench exited with -6
    ERROR record       0 of 1 items passed, 0 s
      error run: runs/signoff.csv has no row for emt_frontend: run once with --record, and commit it

- slack: every setup miss at SS and TT and the one hold miss at FF end at input registers,
  from the window above. TT is not repaired in the flow. The hold miss at FF is 0.3 ps on
  ``lkp1_key[51]``, where the flow's own timing left 0.03 ps.
- bench, coverage and mutants: the bench's ``test=errors`` run ended with ``free(): double
  free detected in tcache 2`` and nothing else in its log, in the bench, the coverage build
  and the mutants' run without a mutant alike. The other 15 tests passed. It does not depend
  on the front-end's layout, and we did not trace it further.
- structure: the front-end takes ``rb_op`` from bank 0's read-back and reads none of its
  bits.
- crossings: ``reset_n`` (``clk``) feeds the first stage of ``u_cmd_queue.u_sync_core_reset``
  on ``reg_clk``. It is a reset synchronizer, which the configuration has no entry for.
- record: ``runs/signoff.csv`` has no row for the front-end yet.

Passed: lock, design, size, placement, grid, equiv, lvs, macros, parasitics, electrical,
corners, routing (0 router violations), rtl, power (45.4 mW), exceptions, constrained, clocks,
sdc, gatesim (24 of 24), drc (0 markers on 40 of 196 windows, 19,534 markers in rules that
stock blocks break too) and ir (0.81%, limit 1.5%). The global router warned 353 times that
VSS has wires or vias outside the die: the M5 straps of the placed grid run 23 nm past the
die's south and north edges. Not
run: the flat clock check across the levels, the front-end's abstract and timing views from
the routed layout, the SLVT and hold buffer checks over the whole design, and hold repair at
TT. The comments of ``flow/emt_frontend/cts.tcl`` and ``tools/frontend_repair.tcl`` were
reworded after the layout was built, so make takes the stages as out of date, though the
commands are those that built it.
