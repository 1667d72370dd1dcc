Top sign-off, first whole run, and the checks across the levels
================================================================

After the bank and the front-end each passed their whole sign-off runs on their final
layouts (SIGNOFF PASS on the layouts of ``b5887d1`` and ``a7d150e``, recorded in
``signoff.csv``), the top was built with ``make gds-top`` at commit ``a7d150e`` and run
whole once: ``signoff run signoff/emt_top.toml -j 6 --record``. The flat checks then read
the three runs' netlists and parasitics.

Verdict
-------

The run took 38 minutes and ended in SIGNOFF FAIL, with 24 checks passed. These failed::

    FAIL  crossings    5 of 6 items passed
          fail other/rst_n: rst_n, reg_rst_n: matches no crossing that an earlier
          entry has not taken
    FAIL  lvs          6 of 7 items passed
          fail shorts: 2 shorts: _06972_ to the inside of u_frontend, net4311 to net766
    FAIL  routing      5 of 8 items passed
          fail rules/Lef58EolKeepOut/M4: 42 ...
          fail rules/Lef58EolKeepOut/M5: 379 ...
          fail rules/Lef58EolKeepOut/M6: 8188 ...
    FAIL  drc          3 of 5 items passed
          fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at
          (42.59, 184.31) in emt_top, (42.59, 184.30) in emt_top
          fail rule/V5.S.1-2-3: 3 of 'Min. spacing between V5 : 33nm' at (148.07, 48.66),
          (102.06, 184.30), (42.59, 184.30) in emt_top
    FAIL  levels       1 of 2 items passed
          fail emt_bank: no run of its own has judged this GDS

Slack (+86.7 ps setup, +8.3 ps hold over all corners and modes, the partitions by their
views), clocks (475 ps latency and 12.2 ps skew over the top's own flops), electrical,
constraints, exceptions, grid, IR (0.76% on VDD, 0.97% on VSS), power (54.2 mW for the
top's own cells), placement, macros, bench, gate-level runs, coverage and mutants passed.

- The crossing entry for ``rst_n`` and ``reg_rst_n`` in shift mode matched nothing, because
  the top's constraints now time both pins as scan inputs in shift mode. The entry is taken
  out of the configuration after this run, which has not been repeated.
- The two shorts were not traced. The drivers of ``net4311`` and ``net766`` stand just
  north of bank 0.
- The DRC markers stand at the front-end's north edge and one on its east edge, where the
  top's wires meet its pins, and the deck ran on 194 of the die's 968 windows only.
- The bank's ECO, fill and GDS were rebuilt after its own whole run: the ECO script changed
  (commit ``79c6949``), so make rebuilt the bank's later stages while building the top. Its
  final DEF and GDS differ from those that the bank's run judged, and the levels check wants
  a run of the bank's own on this GDS. The bank was not run again.
- The end-of-line markers stand where the top's wires end on partition pins. The router
  met the rule against the abstracts, which show the partitions' shapes only within 1 um
  of their edges and are cut back from the pins, and sign-off reads the partitions' own
  layout there. The next step is to route the top against the partitions' full edge
  geometry, or to end every partition pin with room for the rule inside the partition.

Clock insertion
---------------

``make check-clock`` on the three runs' outputs (SS, late, 5% derate, from the top's pin),
table of the second run in ``clock_insertion.txt``:

==========================  ===================  ===================
Figure                      Limit                Measured
==========================  ===================  ===================
insertion, worst sink       595 ps               555.1 ps
skew over all 31,439 sinks  100 ps               57.3 ps
bank latency (4 copies)     230 ps +-20          239.0 to 239.9 ps
front-end latency           230 ps +-20          262.4 ps (miss)
==========================  ===================  ===================

The front-end's tree grew by about 40 ps when its lookup pins were spread along its west
edge, and dropping its root delay cells brought the flow's own figure back to 223 ps, but
sign-off's and the flat check's figures read 28 to 39 ps more than the flow's. The top's
tree balances it, so insertion and skew pass.

Flat timing
-----------

``make check-flat`` linked the three runs' netlists, read the top's parasitics and each
partition copy's at its instance path, and met every check (excerpts of the second run in
``flat_timing_SS-func.txt`` and ``flat_timing_FF-func.txt``):

==========  ==============  ==============
Run         Worst setup     Worst hold
==========  ==============  ==============
SS, func    +44.4 ps        +17.2 ps
SS, shift   +655.6 ps       +17.2 ps
FF, func    +264.2 ps       +1.5 ps
FF, shift   +772.5 ps       +1.5 ps
==========  ==============  ==============

The worst hold at FF is the top's input ports into bank 0 (+1.5 ps) and inside the
front-end (+2.7 ps). Paths between the partitions keep 30 ps or more at FF.

Other own checks
----------------

``make check-irsum``: VDD 1.93% (top 0.76% + front-end 1.17%) and VSS 2.03% (top 0.97% +
front-end 1.06%), against 3%. ``make check-channels``: every channel 10.0 um against 12 um.
``make check-holdbuf``: 3.0% of cell area in hold buffers. ``make check-slvt``: 17.1% of cells
are SLVT. ``make check-scan``: every chain shifts, 16 of 16 at the top through the
partitions. ``make check-reset``: no control output unknown after reset. ``make check-util``:
bank 55.4%, front-end 54.3%. The floorplan checks of all three levels pass.

Second run
----------

The bank was run whole again on its rebuilt layout (SIGNOFF PASS, +9.3 ps setup, +0.6 ps
hold, recorded), the crossing entry was gone, and the top was run whole again at commit
``da3b5f8``. It ended in SIGNOFF FAIL with 25 checks passed, failed on ``ir`` and open on the
pending LVS, routing and DRC rows, which read as in the first run. Crossings and levels now
pass. With the bank's run judging its GDS, the top took every partition's current from its
own run (255.3 mW in all), and the drop on VSS rose to 1.61% at ``u_bank3`` against the top's
1.5% share. The first run had read 0.97% without the bank's current.

The flat checks on these outputs: setup +41.6 ps at SS and +261.1 ps at FF, hold +13.7 ps at
SS and +1.7 ps at FF, in both modes. Insertion 524.0 ps and skew 41.2 ps pass, but the banks'
latency is now 203.6 to 204.5 ps, under the 210 ps edge of their band, with a spread of
34.8 ps inside each bank (14.6 ps before). The rebuilt bank's ECO had swapped flops and then
destroyed and routed again every net on their pins, clock nets too, so the leaf clock nets
came back as plain signal wires. The ECO must keep clock nets' wires. The sum of the drops is
2.19% on VDD and 2.67% on VSS, against 3%.

Not run: ``make signoff`` from a clean checkout.
