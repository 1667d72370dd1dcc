Front-end and top placement
===========================

The front-end and the top were placed with ``make views place-top``, which then placed the
front-end, wrote the abstract and the SS, TT and FF timing views of both partitions from
their placed layouts, and placed the top with the five partitions as macros. The views have
since been written from the partitions' final databases. The settings
are the bank's: SS, 5% derates, 28 ps uncertainty, ideal clocks at the 230 ps budget in the
partitions and at the planned 500 ps at the top's own sinks. The netlists had 71,459 cells
in the front-end and 17,735 of the top's own, at 4 ways, and the bank was the one placed
from the floorplan sized for taps and repair. All figures rest on placed partitions with
ideal clocks, so the top's are estimates.

Front-end
---------

The least outline follows from the pins: 64.7 um of north edge for the 632 request pins on
every other M5 track, and 86.6 um of east edge for the 588 read-back pins on every other free
M6 track. The netlist is three times the plan's estimate, so the core came out square, at
150.0 by 150.1 um. It is sized for 55% once placed: taps, repair and upsizing added 5% of
cell area in the first runs, so the floorplan starts at 52.3%. The register files stand back
to back on the south edge, east of the register-side pins, and the six chains hold 2,964 or
2,965 flops each on ``clk`` and 274 on ``reg_clk``.

=====================  ======================================================  ========
Group                  Worst end                                               Slack
=====================  ======================================================  ========
register to register   ``u_engine.req_addr[1]``                                +10.8 ps
outputs                ``bank3_req_data[70]``                                  +18.2 ps
inputs                 ``g_lane[0].u_lane.input_key[64]``, from ``lkp0_key``   +30.1 ps
hold, ideal clocks     ``u_cmd_queue.u_cmd_mem.u_regfile_low/wdata_in[0]``     -47.2 ps
=====================  ======================================================  ========

The hold miss is at the register file's write data, which takes ``cmd_data`` from the pin
and needs 60 ps of hold. Hold is repaired after the clock tree.

Two RTL faults decided the earlier runs of the day. The first netlist missed by 772 ps,
from ``rst_n`` through the ready logic to ``lkp0_ready`` and from the unregistered reset's
fan-out to every register, and synthesis relaxed the whole clock for it, which left the
engine's paths at -180 ps. Once the reset was registered, the read-back input registers
failed alone: ``rb_valid`` enabled 590 of them along the east edge from one pin, and the
partition's 17% (160 ps less 28 ps of uncertainty) held six buffer levels, the enable gate
and the setup time only with 66 ps more::

    rb_valid (in)                               1025.57
    rebuffer9821/Y (INVx5_ASAP7_75t_SL)         1047.11
    ...
    rebuffer10115/Y (INVx2_ASAP7_75t_SL)        1148.21
    _094840_/Y (AO22x1_ASAP7_75t_SL)            1171.80
    library setup time                           -39.45
    slack (VIOLATED)                              -66.28

The read-back pin registers now load every cycle, and the level meets.

=====================  =============  ==================  =============
Figure                 first netlist  reset registered    this run
=====================  =============  ==================  =============
worst setup slack      -772.4 ps      -66.3 ps            +10.8 ps
total negative slack   -834.6 ns      -33.5 ns            0
failing ends           7,158          585                 0
utilization, placed    58.1%          57.8%               55.0%
=====================  =============  ==================  =============

The read-back pins are not lined up with bank 0's. The bank spreads its ``rb_out`` pins
over 134.5 um of its 172 um height, while the front-end's east edge, level with the bank at
the north bay, offers 146.1 um. The pins are therefore spread over the east edge in the
bank's order and proportion, so that the top's wires fan in across the channel without
crossing. Lined up, they would need the bank to keep its read-back pins within the
front-end's height, in its northern part.

Top
---

The die is 427.2 by 213.6 um. The bank row between the 12 um south bay and the 25 um north
bay would give about 419 by 209 um, but the east row (four 55.5 um banks, three 10 um channels
and the 5 um strip) and the 150 um front-end with a channel on either side need 427.2 um, so
the die grows to 2:1 again and the north bay to 29.2 um. The reorder buffers, the register
port and the counters stand below the front-end, the north bay registers in the north bay,
the south bay and landing registers in the south bay, and 588 ties line the strip east of
bank 3. Two chains hold 3,311 flops on ``clk`` and 565 on ``reg_clk``.

Four faults of the first floorplans were met and fixed:

- Before the tree the partitions' clock pins had their own latency of 270 ps, but a view
  holds its partition's 230 ps tree, and the timer counted it out of the pin's latency, so
  the partitions were clocked at 40 ps. The clock now carries the 500 ps alone, and a
  partition's pin then stands at 270 ps.
- ``scan_en`` missed by 337 ps into the front-end, whose view timed its own enable tree at
  496 ps of setup. The flow now gives the enable two core periods; the sign-off modes hold
  it by case analysis.
- Regions for the reorder buffers' registers did not hold in global placement, and the
  legalizer then moved registers by up to 158 um. A fresh timing-driven placement also
  carried the reorder buffers into the north bay, 170 um from their pins. The channels now
  have soft blockages, and the timing-driven placement starts from the first placement.
- The end-of-run check counted the path from the asynchronous ``rst_n`` to its synchronizer
  as unconstrained, although it is bounded to one period. In the flow the pin is now launched
  by the core clock, under the same bound.

========================================  ========  ========  ================
Top run                                   WNS       TNS       max displacement
========================================  ========  ========  ================
first floorplan, pin latency 270 ps       -337 ps   -1.0 ns   28 um
clock latency 500 ps, enable 2 periods    +44 ps    0         not kept
regions for the top's logic               -460 ps   -4.1 ns   158 um
soft blockages, placement from the first  +76.5 ps  0         62 um
========================================  ========  ========  ================

The first three rows used front-end views of the first netlist. In the last run the worst
end is ``u_rob1.entry_hit[4]`` (+76.5 ps), the enable into the front-end keeps +84.1 ps and
the result outputs +196.0 ps. With ideal clocks the worst hold end is the first stage of the
core reset synchronizer on its scan input (-11.9 ps).

Early sign-off
--------------

``signoff run --early`` on both placed DEFs gave SIGNOFF PARTIAL, with lock, placement
(taps), exceptions, constrained and sdc passed. The top's run read the partitions' SS, TT
and FF views.

Not run: the clock trees, routing, hold repair, the FF corner, flat timing, and the top on
views of routed partitions.
