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
database and its sign-off extraction. In release 1.1's set they were the same files as before
byte for byte. They are now written with the inputs of a gate that carry one signal timed one
by one (below), so they differ from release 1.1's.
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

The flat constraints are the top's own SDC as check-flat reads it, with the 10% derate on the
SRAMs, written out by the timer with every mean clock arrival resolved. The port budgets then
count from one register clock pin, and that pin is not the same at SS
(``u_frontend/u_engine.u_freemap.free_ways[913]$_DFF_P_/CLK`` for ``clk``) and at FF
(``u_bank1/u_correct.row[499]$_DFF_P_/CLK``), so there is a file for each mode and corner. The
same run now also writes each reference pin's arrival, from which the top's own constraints
count (below). The writer listed the SRAM derates in a different order from one run to the
next, so they are sorted, and two runs now give the same file. The written SDC carries no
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
``tools/handoff_top.mk``) and compares the setup and hold slack at every port with the flat
run of the same corner in func mode from ``make check-handoff-flat``. The chip SDC writes each
budget from the macro's clock pin with that corner's arrival at the reference register, so no
port delay has to be moved by hand. The check lists every difference, by port in
``build/handoff/logs/view_CORNER-func.txt`` and by port group below.

In release 1.1's set the two sides counted a clock's ports from different registers. The
view's constraints took the register nearest the mean arrival over the top's own registers,
as the view's session found it with the partitions hidden behind their views, and flat timing
the one nearest the mean over every register of the design. On ``reg_clk`` at SS the two lay
25.9 ps apart late and 24.3 ps early, which moved every register port's slack by that much,
and the check allowed 25 ps of optimism to cover it. That also let a view 20 ps optimistic on
a ``clk`` port pass, where the two references lay only 4 ps apart.

Both sides now count from one register for each clock, mode and corner. The run that writes
the flat constraints also writes the arrival, early and late, at the reference pin that they
name for each clock (``build/handoff/logs/flat_arrival_MODE_CORNER.txt``), at SS, TT and FF,
and ``top_constraints.tcl`` takes the chip SDC's arrivals from those files, with the
register's name beside them. The check reads that table for the corner and fails unless each
clock's register and arrivals are the ones flat timing counts from (within 0.05 ps). With the
offset gone, a difference is the view's own, so the check now fails on any port that lies
more than 5 ps from flat timing, optimistic or pessimistic.

The first comparison on one reference showed the view pessimistic beyond 5 ps on 23 ports at
SS and one at FF, by up to 14.2 ps. The paths that we traced put the cause in how the view's
writer times a gate that has one net on two of its inputs. The router, which writes the views,
takes such inputs as switching together unless told otherwise, and flat timing takes them one
by one. On ``reg_wdata[16]`` the min delay through ``_19252_``, an AO332x1 with B2 and B3 on
one net, was 34.3 ps in the view's session against 52.6 ps flat, and the view's hold slack
read 59.3 ps against 73.5 ps. OpenROAD, which sign-off runs, found the same worst hold path on
that port as flat timing, at 72.4 ps in a session of the top alone. On ``reg_addr[3]`` an
OA33x2 with A1 and B1 on one net gave 91.7 ps of max delay against 84.7 ps. The top's views
are now written with such inputs timed one by one (``tools/handoff_top.mk``), so they are no
longer the same files as release 1.1's. The four ports still beyond 5 ps pass the same kind of
gate (an AO32x1 with A2 and A3 on one net) inside the front-end, whose view ``make views``
writes with the router's default. A front-end and a bank view written the other way, outside
the set, brought those four within 2.5 ps at SS (below).

The run: ``make handoff`` and ``make check-handoff`` with ``HANDOFF_DIR`` set to a folder of
their own, in a working tree on commit ``a6ab1af`` with this change, on the base layouts
(release 1.1's function with spare cells) and their sign-off runs in
``build/signoff/emt_bank``, ``emt_frontend`` and ``emt_top``, each SIGNOFF PASS with
``--release``. ``make check-flat`` ran on the same folders first. ``make handoff`` took 16
minutes with four threads a session, ``make check-handoff`` 10::

    reference of clk at SS: u_bank2/u_access.stage6_data[21]$_DFF_P_/CLK, 453.9 / 525.1 ps early / late, on both sides
    reference of reg_clk at SS: spare_001_sdfhx1_11/CLK, 278.9 / 316.3 ps early / late, on both sides
    FAIL  port lkp1_key[81]: hold -9.5 ps pessimistic in the view (101.7 against 111.2 ps flat)
    FAIL  port lkp1_key[60]: hold -5.6 ps pessimistic in the view (97.8 against 103.5 ps flat)
    FAIL  port lkp1_key[51]: hold -7.0 ps pessimistic in the view (96.0 against 103.0 ps flat)
    FAIL  port lkp1_key[48]: hold -6.4 ps pessimistic in the view (98.6 against 105.0 ps flat)
    timing view SS-func: FAIL, 390 ports, faults: 4 (tolerance 5 ps either way)
    reference of clk at FF: u_bank2/u_correct.indir[27]$_DFF_P_/CLK, 295.6 / 339.4 ps early / late, on both sides
    reference of reg_clk at FF: u_regport.g_key[2].word[5]$_DFF_P_/CLK, 170.9 / 194.5 ps early / late, on both sides
    timing view FF-func: PASS, 390 ports, faults: 0 (tolerance 5 ps either way)

Note that a spare flop beside the register port is the reference of ``reg_clk`` at SS. It is
a register on the free-running ``reg_clk`` tree like any other, and only its clock arrival
matters here. The top's own registers would have given references 8.8 ps (``clk``, late) and
22.9 ps (``reg_clk``, late) earlier at SS, and 1.2 and 8.1 ps earlier at FF.

The differences by port group, view less flat, with release 1.1's scheme (the top's own
references, the views as release 1.1 wrote them) and with this change, on the same layouts:

=============  =====  ==================  ==================  =================  =================
Ports, corner  Count  Setup, before       Hold, before        Setup, after       Hold, after
=============  =====  ==================  ==================  =================  =================
Lookups, SS    210    +6.1 to +9.2 ps     -15.5 to -3.7 ps    -2.6 to +0.4 ps    -9.5 to +2.3 ps
Results, SS    72     -10.6 to -8.9 ps    +5.6 to +6.9 ps     -1.9 to -0.2 ps    -0.4 to +0.9 ps
Reg. in, SS    41     +15.0 to +23.8 ps   -38.1 to -24.8 ps   -0.3 to +0.9 ps    -1.2 to -1.0 ps
Reg. out, SS   33     -24.5 to -24.4 ps   +24.5 to +24.6 ps   -1.6 to -1.5 ps    +0.7 to +0.8 ps
``rst_n``, SS  1      +2.0 ps             untimed both        -4.1 ps            untimed both
Scan in, SS    16     +5.0 to +22.8 ps    -24.0 to -2.3 ps    -3.8 to +2.0 ps    -1.8 to +3.7 ps
Scan out, SS   16     -25.1 to -5.9 ps    +3.1 to +24.5 ps    -2.2 to +2.9 ps    -3.0 to +1.2 ps
Lookups, FF    210    -1.0 to +1.4 ps     -5.1 to +1.5 ps     -2.2 to +0.2 ps    -4.7 to +1.9 ps
Results, FF    72     -1.9 to -1.2 ps     -0.3 to +0.1 ps     -0.7 to -0.0 ps    -0.7 to -0.3 ps
Reg. in, FF    41     +4.8 to +9.2 ps     -16.4 to -8.6 ps    +0.4 to +1.1 ps    -1.4 to -1.3 ps
Reg. out, FF   33     -9.8 to -9.7 ps     +8.2 to +8.3 ps     -1.7 to -1.6 ps    +0.9 to +1.0 ps
``rst_n``, FF  1      +2.7 ps             untimed both        +2.4 ps            untimed both
Scan in, FF    16     -1.8 to +8.2 ps     -7.8 to +2.8 ps     -3.0 to +0.2 ps    -0.6 to +3.2 ps
Scan out, FF   16     -10.0 to +3.2 ps    -3.9 to +8.2 ps     -1.9 to +4.4 ps    -4.2 to +0.9 ps
=============  =====  ==================  ==================  =================  =================

Release 1.1's check, 25 ps of optimism allowed, would have passed the "before" column at both
corners, with ``clk`` ports up to 9.2 ps optimistic. The worst slacks after the change, view
and flat, are 151.6 / 152.6 ps of setup on the lookups and 40.5 / 41.4 ps of hold on the
register inputs at SS, and 318.7 / 319.8 and 11.9 / 13.3 ps at FF. With the references alone
made one, and release 1.1's way of writing the views, the SS check found 23 ports beyond 5 ps
(18 register inputs' setup at -5.2 to -7.9 ps, ``reg_wdata[16]`` hold at -14.2 ps and the four
lookup keys) and the FF check one (``reg_wdata[16]`` hold, -9.2 ps).

Every port but those four lies within 4.7 ps of flat timing (-4.7 to +4.4 ps), so a port
whose slack in the view moves by 10 ps, either way, lands beyond the 5 ps tolerance, and a
port 10 ps off flat timing fails. ``scan_en`` is held at 0 in func mode, and the view has no
arc from it, so it is listed but not compared. The view has no hold check on ``rst_n``, and
flat timing has none either. The shift-mode port slacks, on constraints from the shift-mode
references, show no negative slack: every group has over 5,880 ps of setup, and hold is at
least 40.5 ps at SS and 5.0 ps at FF.

This part of ``check-handoff`` fails at SS on the four lookup keys, and is left failing. The
view is pessimistic there, never optimistic, because the front-end's view takes the two inputs
of such a gate as switching together. The fix is to write the partitions' views the same way
as the top's. We tried it outside the set: front-end and bank views at SS written with such
inputs one by one, and the top's SS view written over them, gave lookups -0.5 to +2.5 ps of
hold, every other group as above, and the comparison passed with no fault. The partitions'
views are inputs of the top's sign-off run, so that fix needs the views made again and the top
signed off on them.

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
Top SDC, own references      ``FAIL  reference of clk: the view's constraints count from u_rob1.g_slot[0].slot_result[5]$_DFF_P_/CLK, ...``
                             and the same for ``reg_clk``, 699 faults in all
View moved 10 ps up, SS      ``rst_n setup: view-flat -4.1 ps, moved by +10 to +5.9 ps``, ``FAIL  port rst_n: setup +5.9 ps optimistic``
View moved 10 ps down, SS    ``scan_in[7] hold: view-flat +3.7 ps, moved by -10 to -6.3 ps``, ``FAIL  port scan_in[7]: hold -6.3 ps pessimistic``
View moved 10 ps up, FF      ``lkp1_key[81] hold: view-flat -4.7 ps, moved by +10 to +5.3 ps``, ``FAIL  port lkp1_key[81]: hold +5.3 ps optimistic``
View moved 10 ps down, FF    ``scan_out[5] setup: view-flat +4.4 ps, moved by -10 to -5.6 ps``, ``FAIL  port scan_out[5]: setup -5.6 ps pessimistic``
===========================  =======================================================================

The last five cases are made from the delivered set and its flat runs, so
``check-handoff-flat`` and ``check-handoff-view`` must have run first. The first gives the
top's SDC the references of the top's own registers, as release 1.1's set did, and times the
SS view under it. Each of the other four moves one port's slack in the view's port file by
10 ps, on the port within the tolerance where that move stays nearest flat timing
(``flow/handoff/shift_view.py``). At SS the four lookup keys of the previous section fail as
well, so such a case passes only when the moved port is named among the faults. On the base
layouts' set ``make check-handoff-bad`` took 30 s, and every case behaved as it must.

The good case of the view comparison holds a port 4.5 ps optimistic and one 4.5 ps
pessimistic, and passes.

Release 1.2's set
-----------------

``make eco-handoff`` builds release 1.2's set in ``build/eco/handoff/`` by ``make handoff``
with the changed bank and top: their layout folders ``build/eco/emt_bank`` and
``build/eco/emt_top`` (GDS, final database, the bank's views), their release runs
``build/signoff/emt_bank_eco`` and ``emt_top_eco``, and the base's front-end and its run. The
hand-off rules take each level's layout folder, make targets and sign-off configuration from
variables (``emt_bank_LAYOUT`` and so on), whose defaults are the base's. The top's abstract
keeps the base floorplan's bumps, which a metal-only change does not move. ``make
eco-check-handoff`` and ``make eco-check-handoff-bad`` run the checks on it, against
check-flat's reports of ``make eco-checks`` in ``build/eco/checks/flat``.

The run, in the project's build, on the release runs of release 1.2 (SIGNOFF PASS with
``--release`` each, on the GDS that the clean checkout of ``b9f3e7e`` rebuilt byte for byte):
``make eco-handoff`` at ``585da84`` made every file from empty in 15 min 23 s with four threads
a session. The MANIFEST then named the sign-off configuration of the base for the changed
levels' netlists and SPEF, and was written again at ``d2a54c6``, which names
``signoff/emt_bank_eco.toml`` and ``emt_top_eco.toml`` (1 s, no other file made again; the
budget files and the clock table name ``585da84``)::

    hand-off set build/eco/handoff: PASS, 35 files in its MANIFEST, faults: 0

Its copies match the checksums that the release runs recorded, the bank's GDS and views those
of ``build/eco/emt_bank``, and the top's GDS is ``8a8d1067`` (MD5). The top's abstract passed
its pin comparison with the changed top's DEF (392 signal and 2 supply pins) and the wiring of
a chip block to every pin (392 of 392, no violation).

``make eco-check-handoff`` took 5 min 23 s and fails in two parts:

* MANIFEST: 35 checksums, PASS. Abstracts: the router read the three LEF files with no error or
  warning, PASS.
* Flat timing of the set: PASS in all four runs, every figure equal to check-flat's on release
  1.2: setup / hold +17.313 / +11.597 ps at SS in func mode, +535.243 / +11.597 ps at SS in shift
  mode, +269.108 / +2.103 ps at FF in func mode and +749.818 / +0.331 ps at FF in shift mode.
* The top's views against flat timing, func mode: FF PASS (390 ports, no fault); SS FAIL on the
  same four lookup key holds as on the base, 5.6 to 9.5 ps pessimistic, with the same cause
  (the front-end's view, which release 1.2 keeps). Each side counts from one register for each
  clock, as on the base: at SS ``u_bank1/u_input.data[96]$_DFF_P_/CLK`` for ``clk`` (455.0 /
  523.8 ps early / late; the base's set counted from ``u_bank2/u_access.stage6_data[21]``,
  453.9 / 525.1 ps) and ``spare_001_sdfhx1_11/CLK`` for ``reg_clk``, now release 1.2's CONTROL
  flop (279.2 / 316.6 ps); at FF ``u_frontend/g_bank[0].u_bank_queue.storage[1055]$_DFF_P_/CLK``
  (295.7 / 339.0 ps) and ``u_regport.g_key[2].word[5]$_DFF_P_/CLK`` (171.0 / 194.7 ps).
* The port slack of the FF view in shift mode fails on one port, ``reg_write``, with -1.1 ps of
  hold. Flat timing in shift mode at FF gives that port +0.3 ps, the set's worst hold, on the
  new path from ``reg_write`` to ``u_regport.reg_rdata[0]`` through release 1.2's spare cells.
  The view lies 1.4 ps below flat timing there, as it does on ``reg_write`` in func mode (5.8
  against 7.2 ps) and on every register input at FF (-1.5 to -1.3 ps), so the view is within
  its tolerance and the margin on the path is what is thin. On the base's set, where that path
  had its hold cells, every shift-mode group kept at least 5.0 ps of hold at FF. Before this run
  a failing port slack run stopped ``check-handoff-view`` before its comparisons; the
  comparisons now run after it, and the failure still fails the check.

The differences by port group, view less flat, on release 1.2's set:

=============  =====  ==================  ==================
Ports, corner  Count  Setup               Hold
=============  =====  ==================  ==================
Lookups, SS    210    -2.6 to +0.4 ps     -9.5 to +2.3 ps
Results, SS    72     -1.9 to -0.2 ps     -0.4 to +0.9 ps
Reg. in, SS    41     +0.1 to +0.9 ps     -1.2 to -1.0 ps
Reg. out, SS   33     -1.8 to -1.5 ps     +0.7 to +0.9 ps
``rst_n``, SS  1      -4.9 ps             untimed both
Scan in, SS    16     -3.8 to +2.0 ps     -1.8 to +3.6 ps
Scan out, SS   16     -2.2 to +2.3 ps     -2.4 to +1.2 ps
Lookups, FF    210    -2.1 to +0.2 ps     -4.7 to +1.9 ps
Results, FF    72     -0.7 to -0.1 ps     -0.7 to -0.3 ps
Reg. in, FF    41     +0.6 to +1.1 ps     -1.5 to -1.3 ps
Reg. out, FF   33     -1.7 to -1.6 ps     +0.9 to +1.0 ps
``rst_n``, FF  1      +2.4 ps             untimed both
Scan in, FF    16     -3.0 to +0.2 ps     -0.6 to +3.0 ps
Scan out, FF   16     -1.9 to +3.8 ps     -3.7 to +0.9 ps
=============  =====  ==================  ==================

Against the base's set, no end of a group's range moved by more than 0.8 ps (``rst_n`` setup at
SS, from -4.1 to -4.9 ps). The worst slacks, view and flat, are 153.1 / 154.1 ps of setup on the lookups
and 40.5 / 41.5 ps of hold on the register inputs at SS, and 319.2 / 320.3 and 5.8 / 7.2 ps at
FF, on ``reg_write`` (11.9 / 13.3 ps on the base's set).

``make eco-check-handoff-bad`` (17 s) and ``make check-handoff-good`` passed on this set: every
case of the table above behaved as it must. The cases made from the set moved ``rst_n`` setup
at SS up (to +5.1 ps optimistic), ``scan_in[14]`` hold at SS down (-6.4 ps), ``lkp1_key[81]``
hold at FF up (+5.3 ps) and ``scan_out[5]`` setup at FF down (-6.2 ps), and each failed naming
that port; the own-reference case failed on both clocks' references (758 faults). With the
command line's ``CHECKS_DIR`` of ``make eco-checks``, the logs of these cases are in
``build/eco/checks/bad``.

The clock table of the set equals ``clock_insertion.txt``: insertion 537.3 ps, skew 41.1 ps,
bank latencies 236.6 to 238.0 ps and the front-end's 256.0 ps (the base's 537.8 ps, 41.9 ps
and 237.4 to 238.8 ps). The ten worst paths of release 1.2 are in ``worst_paths.txt``.

Release 1.2.1's set
-------------------

``make handoff`` ran in the clean clone of ``7c0e62c`` on the new machine, after its ``make
signoff SIGNOFF_ARGS=--release`` had written every level's release run to ``build/signoff``
(SIGNOFF PASS each) and run check-flat on them. It stopped after 33 min 38 s on the top's
shift-mode constraints::

    flow/constraints/emt_top.sdc in shift mode: set_max_delay from [get_ports scan_en]: the clock of the register where it ends is not known here

Release 1.2.1 bounds every path from ``scan_en`` in shift mode by one shift period, and the
writer of the top's constraints knew only the bound from ``rst_n``. The top's views are
written in functional mode and have no arc from ``scan_en``, so that bound would match no path
of the view. At ``735050d`` the writer leaves it out, with a comment line in
``emt_top_shift.sdc``. ``make handoff`` in the same clone, fast-forwarded to ``735050d``,
made the rest in 267 s with no layout remade::

    hand-off set build/handoff: PASS, 35 files in its MANIFEST, faults: 0

The MANIFEST, the budget files and the clock table name ``735050d``. The clock table equals
``clock_insertion.txt`` line for line. ``make check-handoff`` took 19 min 19 s and failed in
one part:

* MANIFEST: 35 checksums, PASS. Abstracts: the router read the three LEF files with no error or
  warning, PASS (``emt_top`` 436.860 x 218.430 um, 392 signal and 2 supply pins).
* Flat timing of the set: PASS in all four runs, no figure differing from check-flat's.
* Port slack of the top's views in a wrapper, at SS and FF in each mode: PASS.
* The top's views against flat timing, func mode: FAIL at SS on 4 faults and at FF on 2, out
  of 390 ports, with a tolerance of 5 ps either way.

===============  ======  =====  =======================  ===========
Port             Corner  Check  View less flat           Side
===============  ======  =====  =======================  ===========
``rst_n``        SS      setup  +9.3 ps (688.2 / 678.9)  optimistic
``rst_n``        FF      setup  +7.4 ps (818.5 / 811.1)  optimistic
``scan_in[14]``  SS      hold   +6.0 ps (126.0 / 120.0)  optimistic
``scan_in[14]``  SS      setup  -6.8 ps (159.5 / 166.3)  pessimistic
``scan_in[14]``  FF      setup  -5.1 ps (322.5 / 327.6)  pessimistic
``lkp0_ready``   SS      setup  -5.4 ps (379.4 / 384.8)  pessimistic
===============  ======  =====  =======================  ===========

The ``rst_n`` bound is cut by the early arrival of the ``clk`` reference register, not by that
of the synchronizer where the bound ends (below), so the difference follows the two registers'
arrivals. This set's reference register arrives earlier than release 1.2's (446.8 against
455.0 ps early at SS), and the difference moved from -4.9 ps, pessimistic, to +9.3 ps. The
view is now optimistic there. Its setup slack is still 688.2 ps, but a chip that
relies on the view alone would read ``rst_n`` about 9 ps better than it is. The differences on
``scan_in[14]`` and ``lkp0_ready`` were not traced. The four lookup key holds on which release
1.2's SS view was pessimistic now lie within the tolerance (-0.9 to +2.1 ps).

The flat reader's port slack gives ``scan_en`` -1,934.9 ps of setup at SS (-1,802.6 at FF) in
func mode, where the constraints hold it at 0 by case analysis and check-flat finds no failing
end. The comparison takes the port as untimed in the view and counts no fault. This figure was
not traced either.

``make check-handoff-bad`` (45 s) and ``make check-handoff-good`` passed on this set: each of
the 15 bad cases failed or stopped as it must, and every good case passed.

What was not run
----------------

- The sign-off folder overrides (``SIGNOFF_OUT``, or ``emt_top_OUT``, ``emt_frontend_OUT`` and
  ``emt_bank_OUT``) were tried with ``make -n`` only, and ``HANDOFF_DIR`` was first used on the
  base layouts. ``check-handoff-view`` refuses flat figures older than the set's MANIFEST, so
  check-flat must run on the same folders first.
- The views were compared with flat timing in func mode only, at SS and FF. In shift mode the
  port slack runs only show that no port has negative slack. The TT view and the TT arrivals
  of the top's constraints were compared with nothing.
- The comparison at SS fails on four lookup key inputs, where the view is 5.6 to 9.5 ps
  pessimistic in hold (above). Partition views with such inputs timed one by one were tried
  at SS only, outside the set, and no sign-off run has used such views.
- The ``rst_n`` bound in the top's constraints is cut by the early arrival of the ``clk``
  reference register, not by that of the synchronizer where the bound ends, and lies 4.1 ps
  from flat timing at SS.
- An earlier build of the set, on the runs before release 1.0, was stopped once because its
  view step remade the partitions from RTL whose files had just been rewritten; the checks
  now take the delivered views and constraints as they stand (``make -o``).
- No DRC or LVS was run on the copied GDS files, which are byte for byte those that the
  sign-off runs judged.
- Release 1.2's set was built in the project's build, on its release runs there; the clean
  checkout of ``b9f3e7e`` made no hand-off set. A clean clone of ``0a43da7`` on a new machine
  built it again after its ``make signoff`` and ``make eco-check-handoff`` failed on the same
  two parts (``release_1.2.rst``, section Again on a new machine). Its TT views, like the base's, were compared
  with nothing.
