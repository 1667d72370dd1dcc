Clock gating: layout runs
=========================

The gated RTL of release 1.1 went through the unchanged flow first, at eight threads, on the
outlines that the floorplans computed from the synthesized cells. These are the runs that
changed the flow, the RTL or the budgets before the sign-off runs. Figures are the flow's own
final reports at SS (late, 5% derate) unless a line names a sign-off run.

Port registers behind a gate
----------------------------

The first gated bank (commit ``df27e3d``) closed at -11.4 ps at SS, on the read-back outputs.
Its west read-back register, which drives the ``rb_out`` pins, sat behind a gate and took its
clock 37 ps after the register that the port budgets count from::

    u_readback.rb_out_row[250]$_DFF_P_/CLK   280.91  (launch, behind the gate)
    u_correct.row[343]$_DFF_P_/CLK           243.93  (reference, capture edge)
    rb_out_row[250] (out)                    slack -11.41 (VIOLATED)

The front-end's dispatch registers, which drive the request pins, did the same 25 ps late
(-5.6 ps on ``bank1_req_addr[3]``). A gate adds its own delay and a buffer level ahead of its
group, and the tree builder balances the free branches against the gated ones only roughly,
so a register next to an output pin must stay on the free clock. Both went back to it with
their hold multiplexers (``805d898``, ``4f752da``).

Tree latency
------------

Behind the gates the bank's RVT tree reached its sinks 316 to 320 ps after the clock pin, and
the front-end's 286 ps, against the partitions' budget of 230 ps. The path to a gated flop ran
through seven levels: three buffers, the gate, and three more buffers under a gate of 700
flops. We tried, on the bank at the tree stage:

=================================================  ==================  ==========
Tree                                               Sinks from the pin  Skew
=================================================  ==================  ==========
RVT, no skew bound (as in 1.0)                     289.6 ps            32 ps
RVT, ``-max_skew 20``                              392.6 ps            10 ps
RVT, ``-max_skew 55``                              316.0 ps            33 ps
RVT, ``-clone_clock_gates``                        289.6 ps (no copy)  32 ps
SLVT buffers, BUFx16f root, no root delay          200.1 ps            13 ps
=================================================  ==================  ==========

A skew bound buys its skew with latency, and no gate was copied. SLVT buffers, as the
front-end and the top already used, took 90 ps off, and one BUFx2 ahead of the root puts the
routed bank at 231 to 259 ps across runs. The front-end's tree needs no root delay any more,
and its register clock keeps three buffers.

The routed trees then stood at 231 to 259 ps, outside the budget's 20 ps window on some runs,
so the partitions' latency budget was re-derived as 250 ps, with the top keeping its 270 ps
share (``49053f4``). The plan's sum becomes 520 ps, and the worst case with the tolerances and
the late derate 588 ps against 595.

Outlines
--------

The floorplans sized each partition from its synthesized cells, so the gated netlists came out
with the bank 1 um wider (61.830 against 60.804 um) and the front-end 4 um narrower (134.298
against 138.348 um). The bank's whole run failed its die-area goal (10,651 against 10,475
um2). The outlines now stand as the numbers frozen with the RTL (``4fe1eb5``).

Scan enable at the top
----------------------

Inside the partitions ``scan_en`` now also reaches every gate's test pin, whose check counts
from the gate's early clock. The partitions' views give the pin a setup need that the top's
flow, with the enable timed against the register clock and bounded by the crossing's one core
period, could not meet: -47.6 ps at ``u_bank3/scan_en`` after a chain of seven buffers. In the
flow's own mode the top now leaves the enable's setup to the shift mode that sign-off times,
and keeps its hold. The top then closed at +101.4 ps with no such chain.

Hold cells on the request outputs
---------------------------------

With the dispatch registers on the free clock the front-end still closed at -10.2 ps on the
request data outputs, each path through a hold cell that repair had put in before routing::

    g_bank[3].u_dispatch.req_data[79]/QN    331.49
    hold6457/Y (BUFx2_ASAP7_75t_SL)          380.42   (+37.0)
    bank3_req_data[79] (out)                 slack -11.12 (VIOLATED), hold at FF +31.4

The ECO swapped hold cells only for faster ones, and this one was already the fastest. It now
also takes a hold cell out where the end stays short and hold at FF keeps its margin
(``7c24b63``): ten went, and the worst end moved to -3.3 ps by the flow's reference. Sign-off
times the front-end at +3.1 ps setup and +3.4 ps hold, since its reference register sits
nearer the mean.

Bank utilization
----------------

To keep idle SRAM pins still, the first gated bank held the key, indirection and bucket write
data in registers of their own, 194 flops. At the frozen outline the routed bank then stood at
57.91% against the specification's 54% and our band of 3 points (``make check-util``). The data
pins now carry a write's data and stand at 0 otherwise, masked by the access (``6987e88``),
which keeps them still as well: 56.01%, 3,337 flops against 3,499, final +3.0 ps setup and
+3.6 ps hold.

Crossing pointers
-----------------

Reading the insert queue for its gates showed that a raw write's two entries moved both Gray
pointers between the clocks by two steps at once, the write pointer at the push and the read
pointer at the command's completion. Both now step one entry per cycle, each checked by an
assertion that fired on the old code in the ``errors`` and ``reg_reset`` runs (``c0af04b``,
``6fac13e``). This was in release 1.0 too.

Before and after
----------------

==================================  ===========================  ===========================
Figure                              first gated runs             sign-off runs
==================================  ===========================  ===========================
bank setup / hold                   -11.4 / +4.1 ps              +3.9 / +3.5 ps
front-end setup / hold              -5.6 / +1.9 ps               +3.1 / +3.4 ps
bank latency from the pin           280 ps (RVT)                 223 ps
front-end latency from the pin      286 ps                       243 ps
bank die area                       10,651 um2                   10,474 um2
bank utilization, routed            57.9%                        56.0%
==================================  ===========================  ===========================

The sign-off figures are those of the release runs, ``build/signoff/emt_bank`` and
``build/signoff/emt_frontend``. Not tried: a gate for each small cluster of flops, which would
put the gates at the leaves of the tree and their delay in place of a buffer's.
