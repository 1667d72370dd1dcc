Bank clock tree, routing and first sign-off
===========================================

The bank's placed layout from ``make place-bank`` was taken through ``make cts-bank
route-bank gds-bank`` and then through one whole sign-off run, ``signoff run
signoff/emt_bank.toml -j 8 --out build/signoff/emt_bank_full``. The stages after placement
time at SS and FF together, with the SRAMs' one typical view read at both corners, so every
slack that touches an SRAM is an estimate. On 4 threads the chain from the placed DEF to the
GDS takes about 70 s, and the sign-off run took 7.5 minutes. The verdict was SIGNOFF FAIL.

Clock tree
----------

The tree is built of RVT buffers, BUFx12 at the root and BUFx8 and BUFx4 below, four levels
and 152 buffers. The four key SRAMs and the bucket and indirection SRAMs are sinks of the
same tree as the 2,732 flops, and their clock pins arrive within the flops' spread. Clock
wires are estimated on M5 until routing, and the tree's upper nets are routed on M4 to M6.
Built alone, the tree reached the sinks 206 ps after the bank's clock pin once routed
(late arrival at SS with the 5% derate, as the top's clock check counts it), 24 ps short of
the 230 ps budget, so a BUFx6f_ASAP7_75t_L stands between the clock port and the root.

==============================  ============  ============  ============
Clock at SS, late, from pin     tree alone    with root     sign-off
==============================  ============  ============  ============
flops, mean                     206.1 ps      246.4 ps
SRAMs, mean                     215.2 ps      256.9 ps
flops, spread                   26.8 ps       18.7 ps
mean arrival, midway                                        231.3 ps
skew                                                        18.5 ps
clock slew at TT                                            23.9 ps
==============================  ============  ============  ============

Stages
------

Each stage writes its figures to ``build/emt_bank/STAGE_figures.txt``. Slack is in ps,
total negative slack in ns, with the number of failing ends.

===========================  ======================  ====================  ==========  ======================
Stage (wires)                SS setup                SS hold               FF setup    FF hold
===========================  ======================  ====================  ==========  ======================
tree and repair (placement)  -8.1, -0.48, 206        -5.3, -0.04, 20       +49.0       -12.6, -1.05, 224
global route (estimated)     -104.1, -12.46, 895     -11.3, -0.26, 77      +38.8       -17.9, -2.65, 366
first route (extracted)      -32.5, -3.67, 600       -7.9, -0.05, 15       +42.6       -15.4, -1.49, 261
routed and filled            -23.4, -5.75, 732       -0.7, 0.00, 1         +42.1       -12.8, -0.57, 126
sign-off                     -19.4, -2.92, 393       -3.5, -0.01, 4        +42.8       -14.8, -0.81, 191
===========================  ======================  ====================  ==========  ======================

Global routing ended with no overflow (M3 at 54% of its tracks, the busiest layer). The
incremental route after repair left one gcell edge one track over its adjusted capacity, with
free tracks around it, and detailed routing cleared it. Detailed routing closed with
one violation, which sign-off finds too (below). ASAP7 has no antenna rules, and
``check_antennas`` found nothing. The final layout has 12,745 cells (1,906 um2 by sign-off's
count), 778 hold buffers (2.7% of cell area) and 34.8% of its cells in SLVT.

The global routes read the clock up to 30 ps later and more spread than the extracted tree
(270.7 against 246.1 ps from the clock pin). In the first runs, hold repair on them padded the
inputs far past their setup bound, and the extracted layout then missed setup by 50.9 ps at 592
ends. Repair therefore waits for the first detailed route and runs on the extracted wires, and
the nets that it changes are routed again.

The input window
----------------

Almost every miss is on a path from an input port to its register. Every input has
``-min 0`` and ``-max 783 ps`` against the mean arrival, so its register must take the data
within a window of 160 ps less the uncertainties (38 ps), the flop's setup and hold (about
35 ps for SDFH at SS) and what the derates take from both clock arrivals. The reference
register and the capturing one share the clock port, the root and the first level, yet the
timer gives no reconvergence credit between them, so the whole 5% early and late derate on
about 250 ps of tree counts on both sides. Sign-off's worst setup path shows it::

    clkbuf_leaf_48_clk/Y (BUFx8_ASAP7_75t_R)          0.2474   reference, late
    input external delay                               1.0308
    _12584_/Y (AO32x1_ASAP7_75t_SL)                    1.1300
    clkbuf_leaf_13_clk/Y (BUFx8_ASAP7_75t_R)           1.1622   capture, early
    clock reconvergence pessimism                      0.0000
    library setup time                                -0.0229
    slack (VIOLATED)                                  -0.0194

At SS the setup and hold slacks of each of the 722 input registers add up to 1.4 to 26.6 ps
(median 14.5 ps), and that sum is the same wherever the register's clock stands. Hold at FF
has to fit in the same window, and delay that FF needs costs 1.7 to 2.0 times as much at SS.
Of the 722 registers, 482 miss setup at SS or hold at FF in sign-off, and 71 miss both. Hold
repair draws on SLVT delay cells, which lose least at SS (1.7 times, against 1.8 for LVT and
2.0 for RVT). The ports are buffered with BUFx2_ASAP7_75t_L, which sign-off's electrical check
asks of every port that switches. With SLVT port buffers the SLVT share was 38.9%. The
variants below were routed in scratch runs from the same placement, and their figures are
the flow's own on extracted wires (latency late at SS, from the clock pin).

================================================  ==============  ==============  ======  =======
Variant                                           SS setup        FF hold         SLVT    latency
================================================  ==============  ==============  ======  =======
tree alone, no port buffers                       -16.7 ps, 285   -20.1 ps, 340           206 ps
root buffer, no port buffers                      -20.1 ps, 373   -19.0 ps, 487           231 ps
root buffer, SLVT port buffers                    -29.2 ps, 796   -6.5 ps, 9      38.9%   244 ps
BUFx12f root, LVT port and hold buffers           -44.2 ps, 719   -14.4 ps, 21    27.4%   238 ps
root buffer, LVT port buffers, SLVT hold (kept)   -23.4 ps, 732   -12.8 ps, 126   34.8%   246 ps
================================================  ==============  ==============  ======  =======

We found no change within the bank that closes this. The window would widen with reconvergence
credit for the common part of the tree, a shorter tree than the budget allows, or port budgets
that leave the derates to the top, whose flat timing has that credit.

Sign-off
--------

A first start of the run was stopped after 30 s, once its grid check had failed on 29,544
supply pins that no net reached, the first of them on fill cells. The DEF keeps no supply
rules, so the later stages had nothing to join new cells by. Each stage now sets the rules again
and joins its cells before writing. The whole run below then ran once, on this layout.

The verdict::

    SIGNOFF FAIL emt_bank (not signed off): 23 passed; failed: mutants, gatesim, routing,
    slack, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The failing checks::

    FAIL  slack        28 of 36 items passed, 60 s
      fail setup/func/SS: -0.019414 ns (at least 0), rb_in_row[473] to
        u_readback.rb_out_row[473]$_DFF_P_/D; 393 of 6102 endpoints miss, by 2.915 ns in all
      fail output_setup/func/SS: -0.010365 ns (at least 0), u_readback.rb_out_row[140]$_DFF_P_/QN
        to rb_out_row[140]; 4 of 634 endpoints miss, by 0.02056 ns in all
      fail hold/func/SS: -0.003522 ns (at least 0), req_data[28] to u_input.data[28]$_DFF_P_/D;
        4 of 6102 endpoints miss, by 0.00662 ns in all
      fail hold/func/TT: -0.011396 ns (at least 0), req_data[28] to u_input.data[28]$_DFF_P_/D;
        68 of 6102 endpoints miss, by 0.282 ns in all
      fail hold/func/FF: -0.014756 ns (at least 0), req_data[28] to u_input.data[28]$_DFF_P_/D;
        191 of 6102 endpoints miss, by 0.8129 ns in all
      fail hold/shift/SS, hold/shift/TT, hold/shift/FF: the same lines as in func
    FAIL  routing      5 of 6 items passed, 183 s
      fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: _02765_ and
        inst:u_indir_sram.u_macro at 23.985 130.248 um
    FAIL  gatesim      0 of 24 items passed, 340 s
      fail synth/test=basic: fails from seed1, seed2, ones: %Error: emt_lane.sv:104: Assertion
        failed in emt_tb.dut.u_frontend.g_lane[0].u_lane.a_release_in_use: 'assert' failed.
      (the same line for all 12 tests, on synth and on final)
    FAIL  mutants      1 of 2 items passed, 383 s
      fail all: 63.333 % (at least 85), 19 of 30 caught (0 others proved equivalent, 1 set aside)
    ERROR record       0 of 1 items passed, 0 s
      error run: runs/signoff.csv has no row for emt_bank: run once with --record, and commit it

- slack: of the 393 setup misses at SS, 391 start at an input port (267 into the read-back
  row registers, 85 into the request data) and 2 are inside ``u_correct``. Every hold miss ends at
  an input register. The cause is the input window above. TT was not repaired in the flow,
  and it holds 68 of the hold misses. The 4 output misses go from the read-back registers
  across the west key SRAMs to their pins, by up to 10.4 ps.
- routing: the bucket SRAM stands directly on the indirection SRAM. Its ``rd_out[0]`` pin on
  M4 lies 48 nm above its lower edge, and so 48 nm from the indirection SRAM's M4
  obstruction, where the rule for wide metal asks for 72 nm. Only a gap between the two
  SRAMs in the floorplan mends it.
- gatesim: the assertion fails at time 0 in the front-end's lane, from random starts and from
  all ones, with the synthesized netlist as well as the final one, while the bench passes on
  the RTL. The check is disabled only while ``rst_n`` is not 1, and the top's synchronized
  reset is a register that can start at 1, so the check most likely fires on the random start
  before the reset arrives. We did not trace it further. It does not depend on the bank's
  layout.
- mutants: the bench catches 19 of 30 mutants in the bank's RTL. Survivors sit in the
  ECC decode, the compare's corrected and uncorrectable flags, the rank logic and the reset.
- record: ``runs/signoff.csv`` has no row for the bank yet.

Passed: lock, design, size, structure, parasitics, equiv, electrical, corners, lvs,
crossings, bench, coverage, placement, grid, power (48.9 mW), rtl, drc (0 markers, 36 of 108
windows), ir (0.60%), exceptions, clocks, constrained, sdc. The bank's own checks gave
``check-util-bank`` a FAIL at 61.1% of the core less the SRAMs against 54 +-3 (55.0% when
placed; the port buffers alone add 3 points), the SLVT share 34.8% (limit 35%) and hold
buffer area 2.7% (limit 10%). Not run: the flat clock check across the levels, timing views
and abstract from the routed bank, and hold repair at TT.
