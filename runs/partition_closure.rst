Partition timing closure
========================

The first routed partitions missed setup at SS on their input ports (bank -40.9 ps,
front-end -68.6 ps in their sign-off runs). With a minimum input delay of 0 and 17% of the
period inside, an input register needed a delay cell for hold at FF that cost about twice
its FF delay at SS. Seven layout runs of both partitions followed, each from synthesis to
the final database with ``make gds-bank gds-frontend`` at four threads (about two minutes
for the bank and three for the front-end). The figures are the flow's own, at the final
stage on extracted wires, which were within 4 ps of sign-off's in the first runs.

=====  ==========  ==============================================  ================  ================
Run    Commit      Change                                          Bank SS / FF      Front-end SS / FF
=====  ==========  ==============================================  ================  ================
A      45acabe     hold budget of 15 ps at every partition port,   -13.5 / -4.1 ps   -28.5 / +4.1 ps
                   outlines sized for the routed cell area
B      d7dcb7b     port buffers kept out of hold repair            -11.3 / -0.4 ps   not run
C      ec6a442     20% inside each partition, 45% for the top      -11.7 / +5.7 ps   -0.5 / +5.2 ps
D      77cf118     hold budget of 20 ps, hold margin of 2 ps       -19.7 / +2.7 ps   not read
E      dd20467     constraints read again on the extracted wires   -5.8 / +4.6 ps    -3.6 / +2.7 ps
F      bc4b6a1     ECO stage, one pass                             -2.9 / +4.6 ps    -3.3 / +2.7 ps
G      f118e31     ECO in three rounds                             +2.4 / +4.6 ps    +3.1 / +2.5 ps
=====  ==========  ==============================================  ================  ================

Cause
-----

Every partition port is registered next to its pin, and its budget counts from the mean
clock arrival at the registers. The partition's own run takes the 5% derates on both the
reference arrival and the capturing register's, about 25 ps at SS, and nothing cancels them
as a common path would in flat timing. A register at the bank's east edge was clocked with
the mean at SS but 18 ps after it at FF, where the tree's wires weigh more than its buffers.
In run A that register needed 27 ps of delay at FF, about 51 ps at SS, where setup left
67 ps for it and the port buffer::

    input external delay                  782.69
    rb_in_row[369] (in)                     5.89
    hold8250/Y (HB1xp67_ASAP7_75t_SL)      21.34
    input371/Y (HB1xp67_ASAP7_75t_SL)      30.01   port buffer, made a delay cell
    hold9322/Y (HB1xp67_ASAP7_75t_SL)      29.35
    library setup time                    -33.31
    slack (VIOLATED)                      -13.50

Fixes
-----

- A hold budget. Each partition output holds its value until 20 ps after the mean arrival
  (a flip-flop's clock-to-output at FF is at least 21 ps with the early derate), and each
  input counts on it (runs A and D).
- The port buffers keep their size through hold repair. Made delay cells, they drove the
  wire to their register with up to 90 ps of slew (run B).
- 20% of the period inside each partition and 45% for the top. The top's longest path
  between partitions had 143 ps in hand at placement with 51% (run C). Review row R25.
- The constraints are read again after extraction. Read before it, they took a reference
  register 8 ps off the mean that sign-off finds, and moved every port window from run to
  run (run D against E).
- An ECO stage on the routed database (``flow/common/eco.tcl``). On the paths under 3 ps
  it swaps hold cells for faster ones where hold at FF keeps 1 ps, then sizes the path's
  other cells (flops by threshold only), legalizes only those cells, routes their nets
  again and extracts. Three rounds changed 101 cells in the bank and 79 in the front-end.

After run G the bank's routed utilization is 54.7% and the front-end's 54.5%
(``make check-util``), against 54% and 55%.

Not run here: sign-off of these layouts, flat timing, and the top on their views.
