Power before and after clock gating
===================================

Release 1.0 draws 255.0 mW per copy at the workload with every clock free-running, and 238.2 mW
at low load, so it drew nearly the same power with almost nothing to do. With the clock gates of
release 1.1 a copy draws 173.9 mW at the workload and 122.2 mW at low load. Without the SRAMs'
specified power, which no design change moves, that is 156.0 to 74.9 mW at the workload and
139.2 to 23.2 mW at low load. Every figure below is at TT with extracted parasitics, from the
sign-off power check alone, and ``make power-report`` repeats all of them on whatever layouts
are built.

Runs
----

Every level was measured at two loads, each with
``signoff run CONFIG --only power -j N --out build/power/LOAD/LEVEL``.

======== ==================================== ============================== ===========================
Load     Bench run and window                 Configurations                 Folder
======== ==================================== ============================== ===========================
workload ``test=workload``, the whole run     ``emt_bank.toml``,             ``build/power/workload``
                                              ``emt_frontend.toml``,
                                              ``emt_top_workload.toml``
low load ``test=latency``, its lookup phase   ``emt_bank_lowload.toml``,     ``build/power/lowload``
         (861.9 ns)                           ``emt_frontend_lowload.toml``,
                                              ``emt_top_lowload.toml``
======== ==================================== ============================== ===========================

The before figures were measured on the layouts of commit ``e8edebd``, whose GDS is release
1.0's byte for byte, with ``make -j 2 power-report POWER_DIR=build/power/r10_make`` repeating the
first runs exactly. The after figures were measured with ``make -j 2 power-report
POWER_JOBS=3`` on the layouts of commit ``6987e88``, the ones that the release runs of the gated
design judged.

The latency run resets both domains, which clears the table, inserts three keys into each bank
and waits 20 cycles. It then offers one lookup at a time on each lane, 48 in all, and ends
after the results drain. The low-load window is that lookup phase, from the first lookup
offered to the end of the run, found by simulating the latency run on the RTL inside a small
testbench that instantiates the bench and prints the times (``tests/power_window_tb.sv``, ``make
power-window``). On release 1.0 it runs from 2,663.975 to 3,525.877 ns. On the gated RTL the
inserts ahead of it wait on stopped free-map rings, so it runs from 2,719.612 to 3,581.514 ns,
the same 861.9 ns of the same lookups. The gated netlist runs end at 3,590 ns, so they leave the
last 8.5 ns of quiet outside the window. The workload run takes 30,052.5 ns on release 1.0 and
29,984.6 ns on the gated design, for the same stimulus. The bank's runs use the bench instance
``dut.u_bank0``.

The top counts each partition copy at the power of that partition's run at the same load,
given as ``power.macro_mw`` in a file that ``make`` writes from the partitions' runs. A run of
the power check alone records no layout, so the top cannot find it as it finds a whole
sign-off run. At the workload the composition gives the sign-off record exactly.

========================= ======== ======== ======== ======== ======== =========
Figure (mW)               workload          low load          sign-off record
------------------------- ----------------- ----------------- ------------------
\                         1.0      1.1      1.0      1.1      1.0      1.1
========================= ======== ======== ======== ======== ======== =========
bank, one copy            50.217   36.232   48.370   27.972   50.2169  36.2317
front-end                 44.617   23.562   37.870   8.122    44.6171  23.5618
top's own cells           9.524    5.444    6.884    2.195
top, all levels           255.008  173.932  238.232  122.205  255.008  173.932
========================= ======== ======== ======== ======== ======== =========

Targets
-------

Over one copy (four banks, the front-end and the top's own cells):

============================================ ============== ========= ========= ========
Target                                       Bar            1.0       1.1       Met
============================================ ============== ========= ========= ========
SRAMs' Liberty power, workload               at most 45 mW  79.18 mW  23.75 mW  yes
Logic (all but the SRAMs), workload          at most 69 mW  76.83 mW  51.18 mW  yes
Logic against 1.0, workload                  10% lower      \         33.4%     yes
                                                                      lower
One copy, workload                           at most 215 mW 255.01 mW 173.93 mW yes
All but the specified power, low load        60% lower      139.23 mW 23.20 mW  yes
                                                                      (83.3%
                                                                      lower)
============================================ ============== ========= ========= ========

The SRAMs' specified power is 99.00 mW at both loads in both releases.

Power by kind
-------------

``checks/power_kinds.tcl`` loads in OpenROAD the netlist, parasitics, Liberty files and activity
that each power run used, and checks that it reproduces the run's power of every instance
(largest difference 0 mW in all twelve runs). The clock tree is every buffer, inverter and clock
gate whose output carries a clock. The flops' clock pins are the flops' power with every data
pin and output held at its duty with no toggle, so that only the clock pin toggles. Other logic
is the rest of the flops and the combinational cells. The SRAM clock pins draw 1.345 pJ per edge
in the kit's views, times each clock pin's toggle rate in the activity. The SRAM data pins are
the rest of the SRAMs' Liberty power, leakage aside. ``checks/power_report.py`` adds these up and
holds each level's sum, with the SRAMs' specified power, to its run's ``power_mw`` within 5 uW,
and the top's ``power_mw`` to its own cells plus four banks and the front-end.

At the workload, one copy of each level:

========================= ======== ======== ======== ======== ======== ========
mW                        bank              front-end         top's own cells
------------------------- ----------------- ----------------- -----------------
kind                      1.0      1.1      1.0      1.1      1.0      1.1
========================= ======== ======== ======== ======== ======== ========
clock tree                1.969    1.565    8.058    3.756    2.372    1.528
flops' clock pins         4.256    3.005    18.396   7.304    4.230    1.111
other logic               1.972    1.799    7.780    8.862    2.908    2.786
SRAM clock pins           17.116   4.966    7.050    0.253
SRAM data pins            0.077    0.069    0.005    0.005
leakage                   0.828    0.828    0.328    0.383    0.014    0.019
sum of the kinds          26.217   12.232   41.617   20.562   9.524    5.444
SRAMs' specified power    24.000   24.000   3.000    3.000
========================= ======== ======== ======== ======== ======== ========

At low load:

========================= ======== ======== ======== ======== ======== ========
mW                        bank              front-end         top's own cells
------------------------- ----------------- ----------------- -----------------
kind                      1.0      1.1      1.0      1.1      1.0      1.1
========================= ======== ======== ======== ======== ======== ========
clock tree                1.969    0.946    8.058    1.722    2.372    1.277
flops' clock pins         4.402    1.996    19.056   2.736    4.373    0.773
other logic               0.048    0.045    0.370    0.266    0.125    0.126
SRAM clock pins           17.116   0.150    7.050    0.000
SRAM data pins            0.002    0.002    0.000    0.000
leakage                   0.833    0.834    0.335    0.398    0.015    0.020
sum of the kinds          24.370   3.972    34.870   5.122    6.884    2.195
SRAMs' specified power    24.000   24.000   3.000    3.000
========================= ======== ======== ======== ======== ======== ========

Over the whole design:

========================= ======== ======== ======== ========
mW, all levels            workload          low load
------------------------- ----------------- -----------------
\                         1.0      1.1      1.0      1.1
========================= ======== ======== ======== ========
logic, leakage included   76.83    51.18    60.36    19.25
SRAMs' Liberty power      79.18    23.75    78.87    3.96
SRAMs' specified power    99.00    99.00    99.00    99.00
total                     255.01   173.93   238.23   122.20
========================= ======== ======== ======== ========

In release 1.0 the clock tree (18.3 mW) and the flops' clock pins (39.7 mW) made up three
quarters of the logic's power at the workload and nearly all of it at low load, and the SRAM
clock pins drew 75.5 mW at both loads, 2.85 mW per SRAM on the core clock and 0.67 mW for each
insert queue's write clock. With the gates the SRAM clock pins draw 20.1 mW at the workload, a
bank's six SRAMs clocked in 29% of the cycles on average, and 0.6 mW at low load. The flops'
clock pins fall from 39.7 to 20.4 mW at the workload and from 41.0 to 11.5 mW at low load. What
the gates cannot take is the leakage (3.4 mW of SRAM and 0.4 mW of logic over a copy, most of
the SRAMs' low-load figure), the trunk of each clock tree, the ungated flops, and the
front-end's other logic, which rises by 1.1 mW at the workload because the gates themselves and
the enables' logic switch. Every SRAM figure is an estimate: the views are typical-only, and the
specified power is the specification's allowance for each macro, added as the IR analysis
takes it.

Where the clock went, and the gating plan
-----------------------------------------

Flops are grouped by their register's name in the netlist, without bit indices. A group's
activity is the largest toggle rate of any of its outputs over its clock's cycle rate. That
is a lower bound on the fraction of cycles in which the group loads: a load of an unchanged
value toggles nothing, and a group that loads one entry at a time (a reorder buffer's entries,
a queue's storage) shows only its busiest bit. The largest groups of release 1.0 by flops
times workload activity, with their low-load activity:

================================================  =====  ==============  ==============
group                                             flops  workload        low load
================================================  =====  ==============  ==============
bank ``u_correct.row``                            512    0.209           0.013
bank ``u_correct.stage9_raw``                     512    0.110           0.001
bank ``u_access.stage6_data``                     128    0.229           0.011
bank ``u_access.stage7_data``                     128    0.229           0.011
bank ``u_input.data``                             128    0.229           0.011
bank ``u_access.key``                             96     0.229           0.011
front-end ``u_freemap.free_ways``                 4,096  0.240           0.252
front-end ``u_freemap.free_words``                1,024  0.240           0.252
front-end bank queue ``storage``, each            1,206  0.031 to 0.038  0.002
front-end ``hash_key``, ``input_key``, each lane  96     0.426           0.019
front-end ``u_freemap.window_ways``               128    0.238           0.249
front-end ``req_data``, each bank                 128    0.205 to 0.229  0.010 to 0.013
top ``u_counters.count``                          160    0.584           0.053
top north bay ``out_data``, each                  128    0.205 to 0.228  0.010 to 0.011
top ``u_counters.count_value``                    160    0.115           0.111
top reorder buffer ``entry_result``, each         768    0.010           0.001
================================================  =====  ==============  ==============

Every large group loads in a fifth of the workload's cycles or less, and in 1% or less at low
load, except the free-way and free-word rings, which stepped every cycle whether or not any
command ran. Every SRAM took a clock edge in every cycle. The plan that followed from this list:

* Every SRAM clock pin gets a gate of its own, opened by its accesses, since each costs 2.85 mW
  and none is accessed in more than about half the cycles.
* The rings, the phase counter and the window copy share one gate, opened for the clear's wipe
  and for every pending map operation.
* Every group of 16 flops or more behind a registered valid or a state decode gets a gate: the
  bank's stages 6 to 10, the lanes' hash stages, each bank queue slot, the engine's command,
  request, layout, read-back, run-write and regroup groups, the insert queue's report copy,
  each reorder-buffer slot and the buffer's control, the landing payloads of banks 2 and 3, each
  counter, the counter snapshot and its copy, and the register port's KEY and RAW_WDATA words.
* Registers next to a partition's pins stay on the free clock. Input port registers can only be
  enabled from a pin, whose valid is a level's tightest path (the design review's P3). Output
  port registers must stand at the port registers' mean clock arrival: the bank's west
  read-back register came 37 ps late behind a gate and the front-end's dispatch registers 25 ps
  late, so both went back to the free clock.
* Reset synchronizers, reset pin registers and the flops that drive an enable stay on the free
  clock (P4), and so do groups under 16 flops, which a gate would not pay for.

The specification's section "Clock gating" lists each gate's group and enable. The gates and
their shares, read from each level's netlist by ``checks/power_kinds.tcl`` (its lines ``clock
gates`` in ``build/power/workload/LEVEL_kinds.log``):

============ ============== ======================== ==========================
Level        Gates          Flops behind a gate      SRAM clock pins behind one
============ ============== ======================== ==========================
bank         11             1,923 of 3,337 (57.6%)   6 of 6
front-end    49             13,280 of 15,252 (87.1%) 4 of 4 (two register files)
top          82             3,160 of 3,915 (80.7%)   no SRAM
one copy     175            24,132 of 32,515 (74.2%) 28 of 28
============ ============== ======================== ==========================

The bank's ungated flops are its 158 request input registers, the 588 east and 587 west
read-back registers, the 44 response output registers, the reset pin register and 36 flops
that drive an enable or follow an SRAM's address. The smallest group of flops alone behind a gate
has 32 (the top's counters), one gate clocks the bucket SRAM with the 9 flops that hold its
address and write enable, and five clock an SRAM alone.

What was run and what was not
-----------------------------

Both sets of twelve power runs, with the breakdown, were made by ``make power-report``; each
breakdown passed all its items. ``make power-bad`` shows each of the three power scripts
stopping on its bad input under ``tests/cases/power``. Glitch power is not counted, since the
activity comes from a simulation without cell delays. Only the TT corner and the functional
mode were measured. The full register-group lists, one for each level and release, are in
``build/power/summary.txt``, which ``make power-report`` writes, and were not committed.

Release 1.2
-----------

The base of release 1.2 carries spare cells with their inputs tied low, and release 1.2
rewires 32 of them. ``make -j 2 power-report`` on the base's layouts (commit ``b9f3e7e``) and
``make eco-power``, which measures the workload with release 1.2's bank and top configurations
and the base's front-end, gave over one copy, in mW:

============================= ========= ========= =========== ==============
Figure                        1.1       base      1.2         Bar
============================= ========= ========= =========== ==============
One copy, workload            173.93    173.98    173.98      at most 215
SRAMs' Liberty power          23.75     23.75     23.75       at most 45
Logic, workload               51.18     51.23     51.23       at most 69
One copy, low load            122.20    122.55    not run
============================= ========= ========= =========== ==============

The base draws 0.05 mW more than release 1.1 at the workload, with its spares, a new
placement and new repair. The 44 spare flops at the top and the 96 in the partitions (4 in
each bank, 80 in the front-end) sit on the ungated trees, so their clock pins switch in every
cycle. Low load was not measured on release 1.2, whose change touches no clock.

Release 1.2.1 lays every level out again. ``make power-report`` on its layouts (the sign-off
configurations at ``7c0e62c``, layouts of ``469ad00``) gave one copy 173.55 mW at the workload,
of which the SRAMs' Liberty power is 23.78 mW and the logic 50.77 mW, and 122.20 mW at low
load. A bank draws 36.17 mW (36.25 in release 1.2), the front-end 23.19 mW and the top's own
cells 5.66 mW.
