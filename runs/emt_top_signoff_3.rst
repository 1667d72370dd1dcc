Third sign-off round: clock trees kept by the ECO, whole abstracts, bumps on both sides
======================================================================================

The second whole run of the top (commit ``da3b5f8``, ``emt_top_signoff.rst``) failed on IR and
stayed open on LVS, routing and DRC, and the clock check missed each instance's latency. This
round traced each miss to its cause, changed the flow, rebuilt every level and ran each level's
whole sign-off again, bank first.

Causes and changes
------------------

Per-instance clock latency (banks 204 ps, front-end 262 ps against 230 ps +-20)
  The ECO's sizing pass took every cell on a short path, and a path's cells include the clock
  tree's buffers on its launch side: it resized 2 of the bank's tree buffers and 39 of the
  front-end's (one BUFx16f became a BUFx2). It also destroyed and routed again every net on a
  swapped cell, clock nets too. The stage figures show it: the bank's tree read 242.3 ps from
  its clock pin after routing and 206.9 ps after the ECO, the front-end's 183.5 ps and then
  263.0 ps. The ECO now leaves the tree's cells alone (``drives_clock``), and keeps the wiring
  of a cell whose outline, pins and place are unchanged, as a threshold swap leaves them
  (``flow/common/eco_route.tcl``). With its tree kept, the front-end's core clock reached its
  flops 184 ps after the pin, so two buffers ahead of its root (BUFx2 RVT and BUFx2 SLVT, read
  at 257 ps by the estimate at the tree stage) bring it to 235.5 ps on the final layout.

The front-end's second ECO stage
  It swapped repair's delay cells once and routed again, and left 10 output ends up to 2.5 ps
  short. Its swaps became a step of every ECO round, rounds go on until no end is short (at most
  five), and the stage is gone. Front-end final: +2.6 ps setup at SS, +13.0 / +4.8 ps hold at
  SS / FF (flow's figures).

Routing markers, LVS shorts and DRC markers at partition pins
  Sign-off's routing check reported 8,609 end-of-line keep-out markers between each partition
  pin's inner end and the abstract's obstruction 30 nm beyond it, and the two shorts and five
  DRC markers stood where top wires and vias met partition pins. The abstract writer had left
  the partitions' 0.5 um edge ring open on M4 to M6, and the top's router used it, beside the
  pins' own wires and vias that the abstract does not show. The abstract now obstructs M1 to M6
  over the whole outline, with a pocket round each signal pin. A first version with 40 nm
  pockets and wide obstructions left 11,417 router markers (an obstruction counts as wide
  metal, which wants 72 nm), so the pockets grew to 80 nm: the top then routed with no marker,
  and sign-off's routing and LVS checks passed (``--only routing,lvs``).

Static IR on VSS (1.61% at ``u_bank3`` against the top's 1.5%)
  With the M8 and M9 mesh from 2 um, VSS had nine bump columns to VDD's ten, none within 46 um
  of either side of the die. The mesh now starts 12 um in and every supply has ten columns, 80
  bumps in all. The sign-off's feed points are generated from the floorplan's bump list
  (``flow/emt_top/power_sources.py``, ``signoff/emt_top.power.toml``).

GDS time stamps
  The GDS merge wrote a time stamp, so an unchanged layout gave a new GDS and the levels check
  wanted a new run of the partition. It writes none now: a clean clone rebuilt all three GDS
  byte for byte (``make gds-bank gds-frontend views gds-top`` in 6 min 22 s at 4 threads).

Partition runs
--------------

``signoff run signoff/emt_bank.toml -j 6 --record`` on the bank rebuilt at ``5ce4b85`` (its GDS
unchanged since): SIGNOFF PASS in 11 min 20 s, +4.6 ps setup, +3.1 ps hold, IR 0.70%,
50.2 mW. ``signoff run signoff/emt_frontend.toml -j 6 --record`` on the front-end of
``0ccf26d``: SIGNOFF PASS, +2.9 ps setup, +4.7 ps hold, IR 1.17%, 44.6 mW. Both in
``signoff.csv``.

Top runs
--------

Three whole runs of the top, each ``signoff run signoff/emt_top.toml -j 8 --record``:

==========  ===========================  ======================================================
Layout      Verdict                      What stood out
==========  ===========================  ======================================================
``26c39dd`` SIGNOFF FAIL, 27 passed      ``ir`` failed only on its pending row, which had no miss
                                         under it any more: VDD 1.25%, VSS 1.42%. DRC open: two
                                         M6.S.2 markers at (148.40, 125.39), front-end east edge
``a8973f6`` SIGNOFF OPEN, 28 passed      DRC open: two M4.S.1 markers at (64.43, 45.86), the
                                         front-end's south edge
``0e942a8`` **SIGNOFF PASS**, 29 passed  every check, in 29 min 40 s
==========  ===========================  ======================================================

The markers of the first run stood where the top reached two neighbouring M6 pins
(``rb_row[268]`` and ``rb_row[269]``, 0.19 um apart) from M7 inside the front-end's outline:
with 80 nm pockets the pockets of neighbouring pins merged, and the top ran an M6 wire of
``rb_row[269]`` between the two pins, 20 nm from the end of a front-end wire that passes there
(``net4478``). The obstructions now carry each layer's minimum width as their design-rule width,
so that the router keeps only the minimum spacing from them, and the pockets reach only the
spacing and the line-end keep-out's side reach (plus 2 nm) along a pin's sides, and 60 nm past
its ends.

The markers of the second run, and two V4.S and two M5.S.2 markers of a trial route of the same
abstracts (``--only routing,lvs,drc`` in a scratch clone), stood at partition edges away from
any pin: the partitions' supply rails (centred on the outline's edge), M5 straps and their via
stacks run up to 23 nm past the outline, which the abstract did not show. The obstructions now
reach 30 nm past the outline, but for the pockets. A scratch run of ``--only routing,lvs,drc``
on that layout passed all three, and the whole run then passed.

The passing run: +73.3 ps setup and +9.5 ps hold over all corners and modes, IR 1.25% on VDD
(at ``u_bank2``) and 1.42% on VSS (at ``u_bank1``) against the top's 1.5%, 255.0 mW with the
partitions' power, routing and LVS clean, no DRC marker in the 194 of 968 windows that the deck
ran (the others were not run). Its figures are in ``signoff.csv``.

Own checks on the passing runs
------------------------------

All pass, on the outputs of the bank's, the front-end's and the passing top run (commit
``d0d51ad``). ``make check-clock``: insertion 530.2 ps (limit 595), skew 29.7 ps over 31,439
sinks (limit 100), each bank's latency 239.4 to 241.0 ps and the front-end's 236.0 ps from its
clock pin (230 ps +-20) (``clock_insertion.txt``). ``make check-flat``: setup +40.5 ps at SS and
+264.2 ps at FF, hold +17.2 ps at SS and +4.0 ps at FF in func, and the same hold in shift
(``flat_timing_SS-func.txt``, ``flat_timing_FF-func.txt``). ``make check-irsum``: VDD 2.42%
(top 1.25% + front-end 1.17%), VSS 2.48% (1.42% + 1.06%), against 3%. ``make check-util``:
bank 55.35%, front-end 54.20%. ``make check-channels``: 10.02 to 10.04 um. ``make
check-slvt``: 17.2%. ``make check-holdbuf``: 3.14%. ``make check-scan``: 16 of 16 chains at the top through the partitions; repair
had put a clock inverter (CKINVDCx16) on one of the front-end's scan links, which the chain
tracer did not take as a stage, and now does. ``make check-reset`` (RTL, run at ``b92b632``):
pass. ``make check-floorplan-bank``, ``-frontend``, ``-top``: pass. ``make check-bad`` and ``check-good``
still fail and pass their cases.

Not run or not covered
----------------------

- The DRC deck ran on 194 of the top's 968 windows, as sign-off draws them. Two more draws on
  the passing layout, ``signoff run signoff/emt_top.toml --only drc --seed 7`` and ``--seed 11``
  (each with its own ``--out``), found no marker either; how far the three draws overlap was not
  read, and the windows that none drew were not run.
- The routing check at the top reads the partitions by their abstracts; the partitions' own
  runs check their insides.

``make signoff`` from a clean checkout then rebuilt the same three GDS and passed every level and
every own check (``make_signoff.rst``).
