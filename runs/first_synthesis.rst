First synthesis and the number of ways
======================================

Each level was synthesized on its own at the SS corner with the project's constraints
(``make synth-bank synth-frontend synth-top``), the top with both partitions as black boxes.
To apply the sizing rule, the same RTL was also synthesized with ``WAYS`` set to 3, 5 and 6 in
a scratch copy of the package, outside the repository. The counts are all synthesized cells,
buffers and ties included.

=====  ======  =========  ======  =======================
WAYS   bank    front-end  top     front-end + 4 banks + top
=====  ======  =========  ======  =======================
3      7,724   66,223     17,705  114,824
4      9,537   71,459     17,714  127,321
5      10,976  78,973     17,911  140,788
6      12,540  81,480     17,881  149,521
=====  ======  =========  ======  =======================

The total nearest 113,000 cells is that of 3 ways (114,824). The package still holds 4; the
choice is made there.

The front-end dominates. At 4 ways its free maps hold about 33,000 cells and its four bank
queues about 20,000, against the plan's estimate of 21,000 for the whole partition, and its
register count (15,023) is above the bank's cell count. Its synthesis also missed the core
clock by 806 ps (worst path from ``rst_n`` to ``lkp0_ready``), so the netlist was built
against a clock out of reach, and the count will move once that path is registered. The bank
came out at half the plan's estimate of 20,000 cells. All figures therefore rest on RTL that
was still being written, and the rule should be applied again on the frozen RTL.

Bank placement
--------------

The bank at 4 ways was placed with ``make place-bank`` (scan flops, SS, 5% derates, 28 ps
uncertainty, ideal clocks at the 230 ps latency budget). The outline came to 54.4 by 172.3 um
from 54% utilization of the core less the SRAMs, narrower than the plan's 67 um because the
netlist is smaller than estimated.

=====================================  ===========
Figure                                 placed bank
=====================================  ===========
worst setup slack                      -46.1 ps
total negative slack                   -0.70 ns
worst slack not from ``rst_n``         +2.1 ps
worst register-to-register slack       +5.8 ps
worst hold slack (SS, ideal clocks)    -8.9 ps
utilization (core less SRAMs)          58.3%
SLVT share of cells                    9.1%
=====================================  ===========

In the first placement (worst slack -142.7 ps) every failing end was fed by ``scan_en``,
which had the partition's port budget of 160 ps for a fan-out of 2,731 flops. The scan enable
changes only while the clock runs at the shift rate, so the flow now gives it the whole
period and the modes hold it by case analysis. The remaining misses all start at ``rst_n``,
which the bank's RTL uses straight from the pin to gate the SRAM enables and every synchronous
reset. Moving that pin to the north edge, next to the bucket SRAM and the input register, and
letting repair close every end that can meet, took the worst slack from -55.7 to -46.1 ps.
The bank's RTL should register the reset next to its pin, as every other port is. The worst
path left would then be the stage-7 path from the bucket SRAM to the indirection address, at
+5.8 ps.

Not run yet: clock tree, routing, hold repair at the fast corner, and sign-off beyond the
early checks, which passed on every level.

Count on the complete RTL and the choice of WAYS
------------------------------------------------

The counts above were taken while the insert engine was still being written. Once every unit
was complete (commit ``cd61d48`` and the engine of the commit after it), the three levels were
synthesized again the same way at 4, 5 and 6 ways, 5 and 6 from scratch copies of the package.

=====  ======  =========  ======  =========================
WAYS   bank    front-end  top     front-end + 4 banks + top
=====  ======  =========  ======  =========================
4      9,206   72,403     17,735  126,962
5      11,326  78,278     17,768  141,350
6      12,918  86,514     17,821  156,007
=====  ======  =========  ======  =========================

Three ways still come nearest 113,000 cells by the count alone, but three ways hold at most
3 x 256 x 4 = 3,072 keys, 75% of the 4,096 that the table must offer, and the reference model
held 2,936 (71.7%) at three ways against 3,785 (92.4%) at four. The specification asks for at
least 90% of 4,096 held, so three ways cannot serve, and we keep ``WAYS = 4``, the next nearest.
The bank keeps its two columns of two key SRAMs, and the die keeps the plan's arrangement.

The front-end is the level that moves the total. Its free maps cost about 29,000 cells, and
the count above is over the sign-off's size bar for that level (1.5 times 42,000 logic cells
is the most that the synthesized netlist may hold, buffers aside). The free maps were then turned
into rings that pass a window one 32-row chunk a cycle (commit ``7b88ca7``), which trades
cycles per insert for area, and the front-end came to 51,685 cells at commit ``e03b061``:

=====  ======  =========  ======  =========================
WAYS   bank    front-end  top     front-end + 4 banks + top
=====  ======  =========  ======  =========================
4      9,206   51,685     17,735  106,244
=====  ======  =========  ======  =========================

That is 6% under the plan's 113,000. Five ways would add about 2,100 cells a bank and some
6,000 in the front-end's wider maps and read-back, about 120,000 in all, and need a third
column of key SRAMs in every bank. We keep four ways, which the occupancy target needs and
the plan's floorplan holds.
