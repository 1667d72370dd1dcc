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

The run recorded here built the set from the release runs of release 1.0 (``release_1.0.rst``):
``make handoff`` in the clone where ``make signoff`` of ``2b94fb0`` had built every level, after
the release runs of ``fd92852`` had written their outputs to ``build/signoff/emt_bank``,
``emt_frontend`` and ``emt_top`` (SIGNOFF PASS each, with ``--release``). It made every
derived file from empty, the top's abstract and its three timing views included, in about
10 minutes with four threads a session. ``make check-clock``, ``check-flat`` and
``check-irsum`` had run on the same folders first. The MANIFEST and the two budget files,
which name the commit, were then written again at ``7367a9b``, which lists the top's TT view
in the MANIFEST too. Its last line::

    hand-off set build/handoff: PASS, 35 files in its MANIFEST, faults: 0

``make check-handoff``, ``check-handoff-bad`` and ``check-handoff-good`` passed on that set,
with the figures below.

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

The flat netlist joins the three sign-off netlists, one module each: ``emt_top`` (139
masters), ``emt_frontend`` (214) and ``emt_bank`` (164). No module name is met twice and
none is the name of a library cell, so no clash had to be settled. The script keeps a module
that two netlists define alike once, and stops on two different modules of one name. We do
not rename, because the partitions' LEF macros and Liberty cells carry those module names.

The flat constraints are the top's own SDC as check-flat reads it, with the 10% derate on
the SRAMs, written out by the timer with every mean clock arrival resolved. The port budgets
then count from one register clock pin, and that pin is not the same at SS
(``u_bank0/u_access.stage6_data[100]$_DFF_P_/CLK`` for ``clk``) and at FF
(``u_bank1/u_readback.east_row[360]$_DFF_P_/CLK``), so there is a file for each mode and
corner. The writer listed the SRAM derates in a different order from one run to the next,
so they are sorted, and two runs now give the same file. The written SDC carries no
comments, so the reasons for its exceptions stay in ``flow/constraints/emt_top.sdc``.

The budget files are read from the partitions' SDC by the timer, before the clock tree,
where the clock stands at its 230 ps budget. Both partitions give the outside 754.4 ps of
``clk`` (3,200 ps of ``reg_clk`` at the front-end) with a hold of +20 ps on inputs and
-20 ps on outputs, and 3,000 ps in shift mode. The latency budget of 230 ps within 20 ps
comes from the top's check table and the IR share of 1.5% from each partition's limits file.
The clock table is the same as the one of the last sign-off round: insertion 530.2 ps, skew
29.7 ps, instance latencies 236.0 to 241.0 ps against 230.

Flat timing of the set
----------------------

``make check-handoff-flat`` loads the delivered netlist, SPEF and constraints with the
delivered ``load_flat.tcl`` (any warning fails it), checks that every loaded net has
parasitics, and compares the figures with check-flat's reports in ``build/checks/flat``, made
on the same release outputs. Every figure agrees, and each equals that of the closing
``make signoff`` of ``2b94fb0``. The checks take the delivered views and constraints as they stand (``make -o``), so that
a check never remakes a view or the layout behind it.

===========  ================  ================  ================  ================
Run          Setup, hand-off   Setup, check      Hold, hand-off    Hold, check
===========  ================  ================  ================  ================
SS func      +40.511 ps        +40.5 ps          +17.169 ps        +17.2 ps
SS shift     +611.856 ps       +611.9 ps         +17.169 ps        +17.2 ps
FF func      +264.177 ps       +264.2 ps         +4.029 ps         +4.0 ps
FF shift     +763.726 ps       +763.7 ps         +4.029 ps         +4.0 ps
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
Both corners pass::

    timing view SS-func: PASS, 390 ports, faults: 0 (tolerance 25 ps optimistic)
    timing view FF-func: PASS, 390 ports, faults: 0 (tolerance 25 ps optimistic)

A positive difference means more slack in the view than flat. The last two columns give the
worst slack of the group in the view and flat.

=============  =====  =================  =================  ==================  ================
Ports, corner  Count  Setup, view-flat   Hold, view-flat    Worst setup         Worst hold
=============  =====  =================  =================  ==================  ================
Lookups, SS    210    -3.5 to -0.6 ps    +2.9 to +6.2 ps    160.8 / 162.1 ps    82.7 / 76.6 ps
Results, SS    72     -0.9 to +0.2 ps    -4.1 to -3.4 ps    179.9 / 180.5 ps    150.1 / 153.5 ps
Reg. in, SS    41     +23.1 to +24.0 ps  -22.7 to -21.7 ps  1,145.7 / 1,122.2   15.2 / 37.4 ps
Reg. out, SS   33     -24.8 to -24.7 ps  +21.8 to +21.9 ps  2,112.2 / 2,137.1   151.2 / 129.4 ps
``rst_n``, SS  1      +2.8 ps            untimed both       749.7 / 746.9 ps    none
Scan in, SS    16     -9.0 to +23.4 ps   -21.6 to +11.6 ps  157.7 / 166.7 ps    28.7 / 36.2 ps
Scan out, SS   16     -25.1 to +2.4 ps   -5.9 to +21.7 ps   270.3 / 270.4 ps    155.1 / 159.9 ps
Lookups, FF    210    -9.9 to -8.3 ps    +9.0 to +10.5 ps   321.6 / 330.5 ps    23.7 / 13.2 ps
Results, FF    72     +7.1 to +8.4 ps    -9.6 to -8.3 ps    378.3 / 371.1 ps    79.6 / 88.0 ps
Reg. in, FF    41     +7.6 to +8.4 ps    -8.6 to -8.2 ps    1,760.5 / 1,752.6   2.2 / 10.6 ps
Reg. out, FF   33     -9.1 to -9.0 ps    +7.9 to +8.0 ps    2,255.7 / 2,264.8   65.2 / 57.3 ps
``rst_n``, FF  1      +1.2 ps            untimed both       850.2 / 849.0 ps    none
Scan in, FF    16     -13.9 to +7.8 ps   -7.8 to +13.9 ps   296.0 / 309.9 ps    22.6 / 15.4 ps
Scan out, FF   16     -9.2 to +10.2 ps   -10.9 to +7.9 ps   373.7 / 366.5 ps    74.7 / 83.5 ps
=============  =====  =================  =================  ==================  ================

The differences are the distance between the two reference registers. The view's budgets
count from the register nearest the mean arrival over the top's own registers
(``u_regport.raw_word[3]`` for ``reg_clk``, 272.6 ps late and 238.6 ps early at SS), and flat
timing's from the one nearest the mean over every register of the design
(``u_counters.reg_settle[1]``, 295.8 and 259.6 ps). The register port's inputs therefore show
23.2 ps more setup slack in the view and 21.0 ps less hold slack, and its outputs the reverse.
On ``clk`` the two references are 0.2 ps (late) and 3.2 ps (early) apart at SS, and 7.4 and
8.0 ps at FF, which is what the lookup and result ports show. The scan ports sit on both
clocks and take both offsets. The largest optimistic difference is +24.0 ps (``reg_wdata[20]``
setup at SS), so the 25 ps tolerance holds with 1 ps to spare. ``rst_n``, whose bound ignores
clock latency, now agrees within 3 ps, because the chip SDC cuts that bound by the early
arrival. ``scan_en`` is held at 0 in func mode, and the view has no arc from it, so it is
listed but not compared. The flat port query still prints figures for its pin (-1,895.8 and
259.6 ps at SS), which no timed end carries, since check-flat finds no failing end. The view
has no hold check on ``rst_n``, and flat timing has none either.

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

``make check-handoff-manifest`` recomputed all 34 checksums and found no file missing or
unlisted (PASS).

Bad inputs
----------

``make check-handoff-bad`` runs each hand-off script on an input it must reject, from
``tests/cases/handoff``, and the top's four bad cases of ``tools/handoff_top.mk`` on altered
copies of the delivered abstract and constraints. ``make check-handoff-good`` runs the
scripts on the matching good inputs. All of them behaved as they must (22 s).

===========================  =======================================================================
Case                         Outcome
===========================  =======================================================================
Netlist, module missing      ``FAIL  missing module: case_part, instantiated in case_top, is defined nowhere``
Netlist, name clash          ``FAIL  clash: module case_part in .../part_other.v differs from the one in .../part.v``
MANIFEST                     ``FAIL  checksum: part/layout.txt``, ``FAIL  unlisted: notes.txt``, ``FAIL  missing: part/abstract.txt``
Copy from a failed run       ``FAIL  run ...run_failed: verdict FAIL``, ``FAIL  changed since sign-off``
Budget                       ``FAIL  latency: ... puts clk at 250.0 ps before the tree, and ... budgets 230.0 ps``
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
- The 25 ps tolerance is set by the ``reg_clk`` reference offset at SS. On ``clk`` ports,
  whose references lie within 8 ps, a view up to about 20 ps too optimistic would still pass.
- An earlier build of the set, on the runs before release 1.0, was stopped once because its
  view step remade the partitions from RTL whose files had just been rewritten; the checks
  now take the delivered views and constraints as they stand (``make -o``).
- No DRC or LVS was run on the copied GDS files, which are byte for byte those that the
  sign-off runs judged.
