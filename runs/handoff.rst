Hand-off set for chip integration
=================================

``make handoff`` fills ``build/handoff/`` with what chip integration takes: the assembled GDS,
each partition's abstract, timing views at SS, TT and FF, netlist, SPEF at SS and FF, GDS and
budget file, the flat netlist with its constraints for each mode and corner, the clock table
and a MANIFEST. It makes no layout. The signed-off databases in ``build/emt_*`` are copied as
they stand, and each copy must match the sha256 that its whole sign-off run recorded among its
inputs. The netlists and SPEF come from the sign-off runs' own outputs, the folders named by
``SIGNOFF_OUT`` (or ``emt_top_OUT``, ``emt_frontend_OUT`` and ``emt_bank_OUT`` one by one).
The top's own abstract, timing views and port constraints are made by the rules in
``tools/handoff_top.mk``, which ``make handoff`` depends on.

The run recorded here built the set for release 1.1 (``release_1.1.rst``): ``make handoff`` in
the clone where ``make signoff`` of ``b20980a`` had built every level, after the release runs
of ``5bfe768`` had written their outputs to ``build/signoff/emt_bank``, ``emt_frontend`` and
``emt_top`` (SIGNOFF PASS each, with ``--release``). ``make check-clock``, ``check-flat``,
``check-irsum`` and ``report-worst`` had run on the same folders first. At ``5bfe768`` it made
every derived file from empty, the top's abstract and its three timing views included, in
621 s with four threads a session. ``make check-handoff`` then found two faults of the set's
scripts (below), and after their fix at ``c350778`` ``make handoff`` copied the changed loader
and README and wrote the MANIFEST again (3 s); the budget files, written at ``5bfe768``, were
not remade, so their heading names that commit while the MANIFEST names ``c350778``. Its last
line::

    hand-off set build/handoff: PASS, 35 files in its MANIFEST, faults: 0

On that set ``check-handoff-bad`` and ``check-handoff-good`` passed, and ``make
check-handoff`` failed in one part only: the top's SS view against flat timing, where 49
register-port and scan ports lie 0.1 to 1.8 ps beyond the 25 ps tolerance (below). Every other
part passed.

The two faults that the first ``check-handoff`` found, both mended at ``c350778``:

* The delivered ``load_flat.tcl`` left every register behind a clock gate untimed in shift
  mode, where ``scan_en`` holds the gates' test enables at 1 and OpenSTA then passes no clock
  edge. The set's flat hold at SS in shift mode read +15.9 ps against check-flat's +11.8 ps.
  The loader now takes the gates' test pins at 0 in shift mode, as check-flat does, and the
  figures agree.
* The budget script's good and bad cases still put the partitions' clock at 230 ps before
  the tree, against the 250 ps budget of release 1.1, so the good case failed and the bad
  case failed for the wrong reason. The cases now put it at 250 ps (good) and 270 ps (bad).

What the set holds
------------------

=====================  ===========================================================  =====================================
Folder                 Files                                                        Source
=====================  ===========================================================  =====================================
``emt_top/``           ``emt_top.gds``                                              ``build/emt_top/final.gds``
``emt_top/``           LEF, Liberty at SS and FF, SDC for func and shift            ``tools/handoff_top.mk``
``emt_bank/``          LEF, Liberty at SS, TT and FF, GDS                           ``build/emt_bank/``
``emt_bank/``          ``emt_bank.v``, SPEF at SS and FF                            the bank's sign-off run
``emt_bank/``          ``emt_bank_budget.toml``                                     ``flow/handoff/budget.py``
``emt_frontend/``      the same for the front-end                                   as for the bank
``flat/``              ``emt_top_flat.v``                                           ``flow/handoff/flat_netlist.py``
``flat/``              ``emt_top_MODE_CORNER.sdc`` (four files)                     ``flow/handoff/write_constraints.tcl``
``flat/``              the top's SPEF at SS and FF, ``load_flat.tcl``               the top's sign-off run
(root)                 ``clock_table.txt``, ``README``, ``MANIFEST``                 ``make check-clock``, ``make handoff``
=====================  ===========================================================  =====================================

The top's timing views are written by the partitions' own script
(``flow/common/timing_view.tcl``), from a folder for each corner that links the top's final
database and its sign-off extraction, and they are the same files as before byte for byte.
The top's abstract takes its pin list, outline and pocketed obstructions from the functions
of ``flow/common/abstract_pins.py``. After that file was split into those functions,
``make views`` rebuilt both partition abstracts in place, and every file in
``build/emt_bank/views`` and ``build/emt_frontend/views`` matched its copy taken before
(``cmp``). Their timestamps were then set back from the copies.

ASAP7 has one set of RC rules, so each level's SS and FF SPEF files are the same extraction
(same sha256). The netlists leave out taps, fillers and decaps, which are in the GDS.

The flat netlist joins the three sign-off netlists, one module each: ``emt_top``,
``emt_frontend`` and ``emt_bank``. No module name is met twice and
none is the name of a library cell, so no clash had to be settled. The script keeps a module
that two netlists define alike once, and stops on two different modules of one name. We do
not rename, because the partitions' LEF macros and Liberty cells carry those module names.

The flat constraints are the top's own SDC as check-flat reads it, with the 10% derate on
the SRAMs, written out by the timer with every mean clock arrival resolved. The port budgets
then count from one register clock pin, and that pin is not the same at SS
(``u_frontend/u_engine.u_freemap.free_ways[913]$_DFF_P_/CLK`` for ``clk``) and at FF
(``u_bank1/u_correct.row[499]$_DFF_P_/CLK``), so there is a file for each mode and
corner. The writer listed the SRAM derates in a different order from one run to the next,
so they are sorted, and two runs now give the same file. The written SDC carries no
comments, so the reasons for its exceptions stay in ``flow/constraints/emt_top.sdc``.

The budget files are read from the partitions' SDC by the timer, before the clock tree,
where the clock stands at its 250 ps budget. Both partitions give the outside 754.4 ps of
``clk`` (3,200 ps of ``reg_clk`` at the front-end) with a hold of +20 ps on inputs and
-20 ps on outputs, and 3,000 ps in shift mode. The latency budget of 250 ps within 20 ps
comes from the top's check table and the IR share of 1.5% from each partition's limits file.
The clock table is that of the release runs: insertion 543.0 ps, skew 33.5 ps, instance
latencies 239.6 to 252.2 ps against 250.

Flat timing of the set
----------------------

``make check-handoff-flat`` loads the delivered netlist, SPEF and constraints with the
delivered ``load_flat.tcl`` (any warning fails it), checks that every loaded net has
parasitics, and compares the figures with check-flat's reports in ``build/checks/flat``, made
on the same release outputs. Every figure agrees, and each equals that of the clean
checkout's ``make signoff`` of ``b20980a``. The checks take the delivered views and constraints as they stand (``make -o``), so that
a check never remakes a view or the layout behind it.

===========  ================  ================  ================  ================
Run          Setup, hand-off   Setup, check      Hold, hand-off    Hold, check
===========  ================  ================  ================  ================
SS func      +16.664 ps        +16.7 ps          +11.804 ps        +11.8 ps
SS shift     +552.832 ps       +552.8 ps         +11.804 ps        +11.8 ps
FF func      +273.639 ps       +273.6 ps         +3.369 ps         +3.4 ps
FF shift     +739.797 ps       +739.8 ps         +3.369 ps         +3.4 ps
===========  ================  ================  ================  ================

TNS is 0 and no end fails in any run, on both sides.

The top's timing views against flat timing
------------------------------------------

``make check-handoff-view`` puts ``emt_top_SS.lib`` and ``emt_top_FF.lib`` each in a wrapper,
times it with the delivered ``emt_top_func.sdc`` (the port slack runs of
``tools/handoff_top.mk``) and compares the slack at every port with the flat run of the same
corner in func mode from ``make check-handoff-flat``. The chip SDC writes each budget from
the macro's clock pin with that corner's arrival at the reference register, so no port delay
has to be moved by hand. The check lists every difference, by port in
``build/handoff/logs/view_CORNER-func.txt`` and by port group below, and fails only on a port
that is more than 25 ps better in the view than flat, or on a port with no slack on one side.
The FF corner passes and the SS corner fails::

    timing view SS-func: FAIL, 390 ports, faults: 49 (tolerance 25 ps optimistic)
    timing view FF-func: PASS, 390 ports, faults: 0 (tolerance 25 ps optimistic)

A positive difference means more slack in the view than flat. The last two columns give the
worst slack of the group in the view and flat.

=============  =====  =================  =================  ==================  ================
Ports, corner  Count  Setup, view-flat   Hold, view-flat    Worst setup         Worst hold
=============  =====  =================  =================  ==================  ================
Lookups, SS    210    -2.0 to +1.4 ps    -6.5 to +2.6 ps    141.6 / 141.6 ps    79.3 / 77.8 ps
Results, SS    72     -4.8 to -0.7 ps    -0.0 to +3.6 ps    187.9 / 192.4 ps    136.5 / 136.5 ps
Reg. in, SS    41     +17.4 to +26.8 ps  -41.1 to -24.6 ps  1,289.9 / 1,270.5   15.9 / 41.8 ps
Reg. out, SS   33     -27.6 to -27.5 ps  +24.9 to +25.2 ps  2,120.1 / 2,147.7   141.9 / 116.8 ps
``rst_n``, SS  1      +0.3 ps            untimed both       741.3 / 741.0 ps    none
Scan in, SS    16     -1.9 to +26.6 ps   -25.5 to +1.6 ps   171.8 / 173.7 ps    16.3 / 41.7 ps
Scan out, SS   16     -27.9 to -1.3 ps   +0.6 to +24.9 ps   234.6 / 239.0 ps    145.3 / 144.6 ps
Lookups, FF    210    +4.6 to +6.2 ps    -8.6 to -2.2 ps    320.9 / 315.5 ps    17.2 / 20.2 ps
Results, FF    72     -10.2 to -5.6 ps   +3.2 to +7.4 ps    373.7 / 383.7 ps    79.3 / 75.7 ps
Reg. in, FF    41     +3.2 to +7.3 ps    -17.0 to -7.7 ps   1,834.5 / 1,830.9   3.5 / 13.6 ps
Reg. out, FF   33     -7.9 ps            +7.7 to +7.9 ps    2,257.7 / 2,265.6   60.7 / 52.9 ps
``rst_n``, FF  1      +1.7 ps            untimed both       846.2 / 844.5 ps    none
Scan in, FF    16     +1.2 to +8.4 ps    -8.0 to -2.7 ps    316.1 / 311.9 ps    7.2 / 15.3 ps
Scan out, FF   16     -10.1 to -6.0 ps   +3.3 to +7.8 ps    359.0 / 369.1 ps    81.3 / 77.5 ps
=============  =====  =================  =================  ==================  ================

The differences are the distance between the two reference registers. The view's budgets
count from the register nearest the mean arrival over the top's own registers
(``u_counters.count_value[81]`` for ``reg_clk``, 292.7 ps late and 254.0 ps early at SS), and
flat timing's from the one nearest the mean over every register of the design, which is now a
front-end register behind a clock gate (``u_frontend/u_cmd_queue.u_cmd_write.cmd_completed[14]``,
318.7 and 278.3 ps). The two lie 25.9 ps apart late and 24.3 ps early, against 23.2 and
21.0 ps in release 1.0, because the front-end's gated registers arrive later than its free
ones did. The register port's inputs therefore show up to 26.8 ps more setup slack in the view
and its outputs up to 25.2 ps more hold slack, and the scan input of the chain on ``reg_clk``
(``scan_in[13]``) 26.6 ps more setup slack. The 49 faults are those ports: 15 bits of
``reg_wdata`` and ``reg_rst_n`` on setup, the 32 bits of ``reg_rdata`` on hold and
``scan_in[13]`` on setup, each 0.1 to 1.8 ps beyond the tolerance. On ``clk`` the two
references lie 4.1 ps (late, ``u_rob0.g_slot[26].slot_result[14]`` at 520.6 ps against
``u_frontend/u_engine.u_freemap.free_ways[913]`` at 524.7 ps) and 3.8 ps (early) apart at SS,
and the lookup and result ports agree within 6.5 ps. ``scan_en`` is held at 0 in func mode,
and the view has no arc from it, so it is listed but not compared. The view has no hold check
on ``rst_n``, and flat timing has none either.

This part of ``check-handoff`` fails and is left failing: the tolerance stays at 25 ps and is
not widened to the new offset. The faults say that the two sets of constraints count the
register port's budgets from registers 24 to 26 ps apart, not that the view's timing is off by
that much; a check that subtracts each clock's reference offset before the tolerance would
judge the view alone, and is not written.

The earlier comparison, which built its own constraints from the flat SDC and moved each port
delay to the clock pin by hand, has been removed with its scripts. It disagreed by 28 to 38 ps
on the outputs and by 450.6 ps on ``rst_n``, because its ``set_max_delay
-ignore_clock_latency`` bound lost the clock latency inside the macro.

Abstracts in the router
-----------------------

``make check-handoff-lef`` has the router read the technology LEF, the cell LEFs and the
three delivered abstracts in one session, with no error or warning::

    PASS  build/handoff/emt_bank/emt_bank.lef: macro emt_bank, class BLOCK, 60.804 x 172.260 um, 1385 signal and 2 supply pins, ...
    PASS  build/handoff/emt_frontend/emt_frontend.lef: macro emt_frontend, class BLOCK, 138.348 x 138.510 um, 1772 signal and 2 supply pins, ...
    PASS  build/handoff/emt_top/emt_top.lef: macro emt_top, class BLOCK, 436.860 x 218.430 um, 392 signal and 2 supply pins, ...
    abstracts read: PASS, 3 LEF files, 0 faults

``make check-handoff-manifest`` recomputed all 35 checksums and found no file missing or
unlisted (PASS).

Bad inputs
----------

``make check-handoff-bad`` runs each hand-off script on an input it must reject, from
``tests/cases/handoff``, and the top's four bad cases of ``tools/handoff_top.mk`` on altered
copies of the delivered abstract and constraints. ``make check-handoff-good`` runs the
scripts on the matching good inputs. All of them behaved as they must (21 s for both targets).

===========================  =======================================================================
Case                         Outcome
===========================  =======================================================================
Netlist, module missing      ``FAIL  missing module: case_part, instantiated in case_top, is defined nowhere``
Netlist, name clash          ``FAIL  clash: module case_part in .../part_other.v differs from the one in .../part.v``
MANIFEST                     ``FAIL  checksum: part/layout.txt``, ``FAIL  unlisted: notes.txt``, ``FAIL  missing: part/abstract.txt``
Copy from a failed run       ``FAIL  run ...run_failed: verdict FAIL``, ``FAIL  changed since sign-off``
Budget                       ``FAIL  latency: ... puts clk at 270.0 ps before the tree, and ... budgets 250.0 ps``
Flat figures                 ``flat case: FAIL, 2 figures differ``
View against flat            ``FAIL  port reg_ack: in no group``, ``FAIL  port res0_hit: no hold slack through the view``,
                             ``FAIL  port lkp0_valid: setup +30.0 ps optimistic in the view``
View figures, short line     ``ERROR  .../view_unparsed.txt: line not understood`` (exit 2)
Loader, no SPEF              ``ERROR  load_flat.tcl: Error: cannot read file .../emt_top_SS.spef.`` (exit 2)
Abstract, wrong macro name   ``FAIL  .../case_part.lef: no macro case_part``
Top abstract, pin removed    ``FAIL  signal pins of the DEF in the abstract: 391 of 392, missing lkp1_tag[3]``
Top abstract, layer M10      ``error: undefined layer (M10) referenced``, read as a failure
Top abstract, no pockets     ``FAIL  pin access: 392 of 392 nets wired, 392 violations``
Top SDC, lookups at 900 ps   ``port slack emt_top_wrapper func: FAIL, 2 negative`` (lookups -314.2 ps, scan in -317.3 ps)
===========================  =======================================================================

The good case of the view comparison holds a port 20 ps optimistic and one 35 ps
pessimistic, and passes.

What was not run
----------------

- ``HANDOFF_DIR`` and the sign-off folder overrides (``SIGNOFF_OUT``, or ``emt_top_OUT``,
  ``emt_frontend_OUT`` and ``emt_bank_OUT``) were tried with ``make -n`` only.
  ``check-handoff-view`` refuses flat figures older than the set's MANIFEST, so check-flat
  must run on the same folders first.
- The views were compared with flat timing in func mode only. In shift mode the port slack
  runs only show that no port has negative slack (every group over 5,700 ps of setup).
- The 25 ps tolerance was set by the ``reg_clk`` reference offset at SS in release 1.0, and
  that offset now exceeds it, so the SS view comparison fails on 49 ports (above). On ``clk``
  ports, whose references lie within 8 ps, a view up to about 20 ps too optimistic would still
  pass.
- An earlier build of the set, on the runs before release 1.0, was stopped once because its
  view step remade the partitions from RTL whose files had just been rewritten; the checks
  now take the delivered views and constraints as they stand (``make -o``).
- No DRC or LVS was run on the copied GDS files, which are byte for byte those that the
  sign-off runs judged.
