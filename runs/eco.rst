Metal-only ECO
==============

Release 1.2 makes one functional change in metal only, on spare cells that a new base layout of
release 1.1's RTL carries at every level. The change is the error on a hit beside an
uncorrectable way, with CONTROL bit 0 to mask it (specification, section Error on a hit). This
record gives the spare cells of the base, the change cell by cell, the frozen check's figures,
the slack of the changed paths on the base and after, and what was not run.

How it is built
---------------

``rtl/``, ``tb/`` and ``model/`` stay release 1.1's, and ``make gds`` builds the base from them
with the spare cells that placement adds (``flow/common/spare_cells.tcl``). The new function
lives in two patches, ``eco/rtl.patch`` and ``eco/bench.patch``, which ``make eco-source``
applies to a copy of those folders in ``build/eco/source`` together with design descriptions
that name the copy. ``make eco`` then runs each changed level's change script
(``flow/emt_bank/metal_eco.tcl``, ``flow/emt_top/metal_eco.tcl``) through
``flow/common/metal_eco.tcl`` on that level's final base database, after the timing ECO and
the fillers: it rewires spare and tie cells, destroys the wires of the nets whose pins changed,
routes them again incrementally on the level's signal layers (M2 and up), checks antennas and
placement, and writes the database, netlist, extracted SPEF and GDS under ``build/eco/``. The
bank's abstract and timing views are written again from its changed database, and the top's
change is timed and merged over them. The release 1.2 sign-off configurations are
``signoff/emt_bank_eco.toml`` and ``signoff/emt_top_eco.toml``; the front-end does not change.

Spare cells of the base
-----------------------

``make report-spares`` on the base layouts (``build/LEVEL/final.def`` of commit ``b9f3e7e``, the
layouts of the release runs below). Area is the spares' share of the level's cell area without
fillers and taps, ties included. Spacing is the distance between cluster centres, and from each
logic cell to the nearest cluster's centre.

.. list-table::
   :header-rows: 1
   :widths: 10 8 7 9 7 24 26

   * - Level
     - Clusters
     - Cells
     - Area um2
     - Share
     - Cluster to cluster, um
     - Cell to cluster, um
   * - bank
     - 14
     - 172
     - 17.38
     - 0.77%
     - median 14.8, largest 21.9
     - median 7.5, 95% within 17.1
   * - front-end
     - 80
     - 1,040
     - 120.14
     - 1.21%
     - median 12.1, largest 14.9
     - median 5.8, 95% within 10.4
   * - top
     - 37
     - 509
     - 60.36
     - 1.92%
     - median 15.1, largest 54.5
     - median 7.5, 95% within 65.6

Mix, one cluster of each level: two INVx2, one BUFx2, two NAND2x1, two NOR2x1, one AOI21x1,
one OAI21x1, one AOI22x1, one XOR2x1 and one TIELOx1, with one SDFHx1 in every front-end and
top cluster and in the bank's four response clusters only. The top's seven focus clusters
carry one more NAND2x1, NOR2x1, AOI22x1 and SDFHx1 each. The kit has no 2:1 multiplexer cell,
so an AOI22 with an inverter stands in for one. All spares are RVT. The bank has 4 spare flops
and the front-end 80 (75 on ``clk``, 5 on ``reg_clk``).

The bank's share stays under the 1% of finding E2. A first base with a flop in each of the
bank's 14 clusters (21.0 um2, 0.93%) ended at 57.28% utilization against 54% within 3 points:
its clock arrivals at FF spread over 19.6 ps against release 1.1's 13.3 ps, and hold repair
added 2,384 hold cells against 1,995. With flops in the four response clusters only, the
bank's base stands at 55.90% (``make check-util``). The top's logic lies thin along the
bays: at 150 cells a 25 um square its 22 clusters left 5% of its cells more than 180 um from
a spare, and at 40 cells 26 clusters left them 142 um away; at 10 cells a square, 37 clusters
bring 95% of them within 66 um. Its farthest
cells, 171 um from a cluster, are the ties of bank 3's read-back input in the strip east of the
bank, 588 of the 5% farthest. The top's 44 spare flops are 33 on ``clk`` and 11 on ``reg_clk``.


The change, cell by cell
------------------------

The change scripts pick, for each gate, the unused spare of its kind nearest to the cells that
it serves, and for each flop the nearest spare flop on the right clock whose output does not
end a chain. ``build/eco/LEVEL/metal_eco.txt`` lists every pin moved.

Bank (``flow/emt_bank/metal_eco.tcl``), two spares of cluster 010 beside the response
register. The new error is the OR of the next states of ``rsp_parity`` and
``rsp_uncorrectable``, which both stand at their registers' D pins (specification, section
Error on a hit):

============================  ==========  =============================================
Spare                         Cell        Function
============================  ==========  =============================================
``spare_010_nor2x1_5``        NOR2x1      NOR of the parity and uncorrectable next states
``spare_010_invx2_1``         INVx2       the new D of ``u_compare.rsp_error``
============================  ==========  =============================================

The old D input's cone of release 1.1 stays in place with no load.

Top (``flow/emt_top/metal_eco.tcl``), 30 spares of clusters 000, 001 and 034 at the register
port, 032 between the reorder buffers, and 008 and 033 at the two lanes' result registers:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Spares
     - Function
   * - 5 NAND2, 4 NOR2, 1 INV (clusters 000, 001, 034)
     - access to 0x15: request, no acknowledge, port idle, address 01_0101, from the port buffers and the state flops
   * - ``spare_001_sdfhx1_11`` on ``reg_clk``
     - CONTROL bit 0
   * - 1 NAND2, 2 INV, 1 AOI22, 1 NOR2
     - CONTROL's next state: written in the access cycle, cleared by the synchronized register reset
   * - 2 NOR2, 1 AOI21, 1 INV
     - read data bit 0: CONTROL on a read of 0x15, else the old next state of ``u_regport.reg_rdata[0]``
   * - ``spare_032_sdfhx1_11`` and ``spare_032_sdfhx1_15`` on ``clk``, 2 NOR2
     - the two synchronizer stages, each behind a NOR2 with the synchronized core reset
   * - 1 NAND2, 1 OAI21, 1 INV for each lane (clusters 008, 033)
     - ``u_robN.res_error``'s new D: the old next state AND NOT (the hit's next state AND the release AND the mask)

The mask takes the release from ``res_valid``'s next state, so a held result keeps its error
when the mask changes, as the RTL's enable does. Neither synchronizer stage ends a scan chain,
and the crossing is listed in ``signoff/emt_top_eco.toml`` as a two-flop synchronizer from
``spare_001_sdfhx1_11``.


Frozen check
------------

Sign-off's frozen check ran in each changed level's release run below, from the base's final
layout (``[frozen] start = "build/LEVEL/final.def"``) and keeping placement, base layers, pins
and outline. Both passed with no change in any of the four, and the goals of no cell added,
removed, resized or moved passed too:

=====  ===========  =============  =============  ===========  =============
Level  cells_added  cells_removed  cells_resized  cells_moved  nets_rerouted
=====  ===========  =============  =============  ===========  =============
bank   0            0              0              0            6
top    0            0              0              0            60
=====  ===========  =============  =============  ===========  =============

The bank's script touched exactly the six nets counted. The top's touched 57, and the router
moved the wiring of three neighbours too.

Which layers changed was read once with the same check: a copy of the bank's configuration
with ``layers = ["M1"]`` added, run with ``--only frozen`` outside the release runs, failed as
finding E4 foresaw, on exactly six changes, each a V1 via (``VIA12``) and its M1 enclosure at a
rewired pin::

    fail layer/M1: 6 changes: _09777_ (VIA12 gone from 29.403 25.731), _09782_ (VIA12 new at
    35.667 6.939), _09783_ (VIA12 new at 35.559 6.975), eco_error_bad (VIA12 new at 35.829
    6.975), eco_error_next (VIA12 new at 36.153 6.795) and 1 more

So M1 changes only by the enclosures of vias on existing pins, and the release configurations
freeze placement and base layers and leave the metal free, as E4 asks. The same reading was
not made at the top.


Slack of the changed paths
--------------------------

``make eco`` times each register input that the change rewired on the base and on the ECO
layout, with their extracted wires, at SS and FF (``build/eco/LEVEL/paths.txt``,
``flow/common/eco_paths.tcl``). Slack in ps, on the base and then after the change; the spare
flops' D inputs were tied in the base, so untimed there:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Register input
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - bank ``u_compare.rsp_error``
     - 102.8 to 168.9
     - 523.7 to 556.6
     - 162.3 to 166.9
     - 63.7 to 65.6
   * - top ``u_regport.reg_rdata[0]``
     - 1,604 to 1,551
     - 1,994 to 1,971
     - 175.0 to 124.0
     - 74.0 to 9.9
   * - top ``u_rob0.res_error``
     - 178.2 to 97.0
     - 534.2 to 475.1
     - 144.7 to 144.8
     - 60.9 to 60.2
   * - top ``u_rob1.res_error``
     - 199.0 to 149.1
     - 557.1 to 516.7
     - 143.1 to 132.8
     - 58.5 to 54.6
   * - top CONTROL, ``spare_001_sdfhx1_11``
     - 1,770
     - 2,091
     - 80.3
     - 29.3
   * - top first stage, ``spare_032_sdfhx1_11``
     - 653
     - 811
     - 62.2
     - 37.8
   * - top second stage, ``spare_032_sdfhx1_15``
     - 707
     - 779
     - 64.1
     - 37.2

The bank's response got faster, because the new error no longer waits for the key compare.
The worst changed path is lane 0's result error at the top, 97.0 ps at SS, through the three
spares beside its register. No path needed a nearer or stronger spare or a second route. The
levels' worst slack over all corners and modes is that of the release runs: bank +7.4 ps
setup and +2.1 ps hold (base +7.2 and +2.1), top +109.5 and +8.1 ps (base +123.7 and
+8.1).


Sign-off of the change
----------------------

Release 1.2's bank and top ran whole with ``--release`` in the clean checkout of ``b9f3e7e``
(``release_1.2.rst``), after the base's three levels, and both gave SIGNOFF PASS, the bank
with 30 checks passed and the top with 31. Besides the frozen check and the goals above, their
``equiv`` proved each final netlist equal to the patched RTL as synthesized
(``build/eco/LEVEL/synth.v``), ``rtl`` compared it with the patched RTL itself, ``gatesim`` ran
the patched bench on the synthesized and the final netlists, ``crossings`` took the CONTROL
crossing as a two-flop synchronizer, and the top's ``levels`` check took the changed bank's
run. The bank's timing views were written again from its changed database, its abstract came
out byte for byte the base's, and the top's GDS merges the changed bank's. The earlier runs
of the same configurations in the project's build, one with ``--release`` at each level, gave
the same verdicts and figures.

The own checks on release 1.2 (``make eco-checks``: the changed bank and top with the base's
front-end) all passed: utilization 55.90% and 53.49%, channels 10.02 to 10.04 um, insertion
537.3 ps, skew 41.1 ps, instance latencies 236.6 to 256.0 ps against 250, flat setup +17.3 ps
(SS) and hold +0.3 ps (FF, shift), IR sums 1.50% (VDD) and 1.75% (VSS), SLVT 21.1%, hold
buffers 4.27%, 16 of 16 chains shifting with the spare flops in them, and the four-state reset
run with CONTROL read back. The flat hold of +0.3 ps is the new read path of CONTROL, from the
``reg_write`` port through three spares to ``u_regport.reg_rdata[0]``: it has none of the hold
cells that the old path to that register had. A route through those hold cells, or a farther
spare, was not tried.
Power at the workload is 173.98 mW a copy, of which the SRAMs' Liberty power is 23.75 mW and
the logic 51.23 mW (``make eco-power``), the base's within 0.01 mW.

The patched bench passes its 12 runs on the patched RTL and fails 4 of them (basic, errors,
core_reset, reg_reset) on release 1.1's, and release 1.1's bench passes on the base. The
mutants that sign-off drew on the patched RTL (top 26 of 30 and 18 of 20 in control, bank 30
and 18) include none in the new logic. Faults planted by hand in a copy of the patched RTL
stand in for them, one patch each in ``tests/cases/eco/faults``, and ``make eco-check-faults``
runs sign-off's bench on each, with the top's release 1.2 configuration pointed at the copy.
At ``fea1abd`` (10 min 26 s, four jobs a run) the bench failed on all seven faults and passed
the good case:

=====================================================  ============================================
Fault                                                   Bench runs that failed
=====================================================  ============================================
The bank's error rule of release 1.1                    errors (677 errors), core_reset
CONTROL without its register reset                      errors, reg_reset (CONTROL read 00000001)
Lane 1 given the bit a ``clk`` cycle after lane 0       errors (6 errors)
The mask also clears the error of a miss                errors, core_reset
The mask never applied                                  errors (601 errors), core_reset
A synchronizer of one stage                             errors (31 errors)
A synchronizer of four stages                           errors (28 errors)
A synchronizer of three stages (good case)              none: 16 of 16 passed
=====================================================  ============================================

Three stages pass, since the results still obey the bit from the fourth ``clk`` edge, as the
specification allows. The four-state reset run failed on CONTROL without its reset (``make
eco-check-bad``).


What was not run
----------------

* The frozen check with ``layers`` was read at the bank only, and at M1 only.
* No other spare was tried for the changed paths, since all met with margin but the CONTROL
  read path's hold at FF in shift mode.
* The mutant draw on the patched RTL took no mutant from the new logic, so the hand-planted
  faults above (``make eco-check-faults``, outside CI) stand in for it.
* Release 1.2's hand-off set (``make eco-handoff``) was built in the project's build, and
  ``make eco-check-handoff`` fails in two parts (``handoff.rst``): the SS view on four lookup
  key holds, pessimistic, as on the base, and the FF view's shift-mode port slack on
  ``reg_write``, -1.1 ps of hold, where flat timing gives the new CONTROL read path +0.3 ps.
* DRC ran on the windows that sign-off draws, as for release 1.1.

