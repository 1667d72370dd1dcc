Power of release 1.0 by level and kind, before clock gating
===========================================================

Release 1.0 draws 255.0 mW at the workload with every clock free-running, and 238.2 mW at low
load, so the design draws nearly the same power when it has almost nothing to do. These are the
before figures for clock gating. Each is measured on the layouts of commit ``e8edebd``, whose
GDS is the release's byte for byte, at TT with the extracted parasitics, by the sign-off
power check alone. ``make power-report`` repeats every run below on whatever layouts are built,
so the gated design is measured by the same commands.

Runs
----

Every level was measured at two loads, each with
``signoff run CONFIG --only power -j 4 --out build/power/LOAD/LEVEL``.

======== ==================================== ============================== ===========================
Load     Bench run and window                 Configurations                 Folder
======== ==================================== ============================== ===========================
workload ``test=workload``, the whole run,    ``emt_bank.toml``,             ``build/power/workload``
         0 to 30,052.467 ns                   ``emt_frontend.toml``,
                                              ``emt_top_workload.toml``
low load ``test=latency``, 2,663.975 to       ``emt_bank_lowload.toml``,     ``build/power/lowload``
         3,525.877 ns (914 cycles)            ``emt_frontend_lowload.toml``,
                                              ``emt_top_lowload.toml``
======== ==================================== ============================== ===========================

The latency run resets both domains, which clears the table, inserts three keys into each bank
and waits 20 cycles. It then offers one lookup at a time on each lane, 48 in all, and ends
after the results drain. The low-load window is that lookup phase, from the first lookup
offered to the end of the run. We found it by simulating the latency run on the RTL inside a
small testbench that instantiates the bench and prints the times (``tests/power_window_tb.sv``,
``make power-window``). The last register acknowledge of the inserts came at 2,639.377 ns. The
netlist runs agree: each low-load run notes activity counted from 2,663.97 to 3,525.88 ns of
the run's 3,525.88. The bank's runs use the bench instance ``dut.u_bank0``.

The top counts each partition copy at the power of that partition's run at the same load,
given as ``power.macro_mw`` in a file that ``make`` writes from the partitions' runs. A run of
the power check alone records no layout, so the top cannot find it as it finds a whole
sign-off run. At the workload the composition gives the sign-off record exactly.

========================= ======== ======== =================
Figure (mW)               workload low load sign-off record
========================= ======== ======== =================
bank, one copy            50.217   48.370   50.2169
front-end                 44.617   37.870   44.6171
top's own cells           9.524    6.884
top, all levels           255.008  238.232  255.008
========================= ======== ======== =================

Power by kind
-------------

``checks/power_kinds.tcl`` loads in OpenROAD the netlist, parasitics, Liberty files and activity
that each power run used, and checks that it reproduces the run's power of every instance
(largest difference 0 mW in all six runs). The clock tree is every buffer, inverter and clock
gate whose output carries a clock, 129 cells in the bank, 368 in the front-end and 169 at the
top. The flops' clock pins are the flops' power with every data pin and output held at its duty
with no toggle, so that only the clock pin toggles. Other logic is the rest of the flops and
the combinational cells. The SRAM clock pins draw 1.345 pJ per edge in the kit's views, times
each clock pin's toggle rate in the activity. The SRAM data pins are the rest of the SRAMs'
Liberty power, leakage aside. ``checks/power_report.py`` adds these up and holds each level's
sum, with the SRAMs' specified power, to its run's ``power_mw`` within 5 uW, and the top's
``power_mw`` to its own cells plus four banks and the front-end.

========================= ======== ======== ========= ========= ======== ========
mW, one copy              bank              front-end           top's own cells
------------------------- ----------------- ------------------- -----------------
kind                      workload low load workload  low load  workload low load
========================= ======== ======== ========= ========= ======== ========
clock tree                1.969    1.969    8.058     8.058     2.372    2.372
flops' clock pins         4.256    4.402    18.396    19.056    4.230    4.373
other logic               1.972    0.048    7.780     0.370     2.908    0.125
SRAM clock pins           17.116   17.116   7.050     7.050
SRAM data pins            0.077    0.002    0.005     0.000
leakage                   0.828    0.833    0.328     0.335     0.014    0.015
sum of the kinds          26.217   24.370   41.617    34.870    9.524    6.884
SRAMs' specified power    24.000   24.000   3.000     3.000
========================= ======== ======== ========= ========= ======== ========

Over the whole design (four banks, the front-end and the top's own cells) that is:

========================= ======== ========
mW, all levels            workload low load
========================= ======== ========
logic, leakage included   76.83    60.36
SRAMs' Liberty power      79.18    78.87
SRAMs' specified power    99.00    99.00
total                     255.01   238.23
========================= ======== ========

The clock tree (18.3 mW) and the flops' clock pins (39.7 mW at the workload, 41.0 mW at low
load) make up three quarters of the logic's power at the workload and nearly all of it at low
load, where other logic falls from 18.6 mW to 0.7 mW. The SRAM clock pins draw 75.5 mW at both
loads, 2.85 mW per SRAM on the core clock and 0.67 mW for each insert queue's write clock, while
their data pins draw 0.3 mW. The flops' clock pins draw slightly more at low load because the
energy of an ASAP7 flop's clock edge depends on the state that it holds. Every SRAM figure is
an estimate: the views are typical-only, and the specified power is the specification's
allowance for each macro, added as the IR analysis takes it.

Register groups
---------------

Flops are grouped by their register's name in the netlist, without bit indices. A group's
activity is the largest toggle rate of any of its outputs over its clock's cycle rate. That
is a lower bound on the fraction of cycles in which the group loads: a load of an unchanged
value toggles nothing, and a group that loads one entry at a time (a reorder buffer's entries,
a queue's storage) shows only its busiest bit. The largest groups by flops times workload
activity, with their low-load activity:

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

The free-way and free-word rings of the insert engine step every cycle whether or not any
command runs, so they stay as active at low load as at the workload. Every other large group
loads in about a fifth of the workload's cycles and in 1% or less at low load. The full lists,
one for each level, are in ``build/power/summary.txt``, which ``make power-report`` writes.

What was run and what was not
-----------------------------

The six power runs were first started by hand with the commands that ``power.mk`` holds,
into ``build/power``. ``make -j 2 power-report POWER_DIR=build/power/r10_make`` then ran the
whole sequence from ``make`` (about 35 minutes with two runs at a time): the same power figures
at every level and load, all 16 items of the breakdown passed, and its summary is identical to
the first one. ``make power-bad`` shows each of the three power scripts stopping on its bad
input under ``tests/cases/power``. Glitch power is not counted, since the activity comes from a
simulation without cell delays. Only the TT corner and the functional mode were measured.
