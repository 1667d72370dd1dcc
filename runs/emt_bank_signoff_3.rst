Bank sign-off, third run: SIGNOFF PASS
======================================

The bank was rebuilt with ``make gds-bank`` at commit ``f118e31`` (run G of
``partition_closure.rst``) and the whole sign-off run twice:
``signoff run signoff/emt_bank.toml -j 6``. The first run failed only because the
pending rows for slack and utilization no longer had anything under them, so they
were removed and the second run, with ``--record``, passed. It took 12 minutes and
wrote its figures to ``signoff.csv``::

    PASS  slack        36 of 36 items passed, 140 s
    PASS  clocks       10 of 10 items passed, 350 s
    PASS  gatesim      24 of 24 items passed, 648 s
    PASS  ir           2 of 2 items passed, 663 s
    PASS  drc          3 of 3 items passed, 676 s
    PASS  mutants      2 of 2 items passed, 736 s
    SIGNOFF PASS emt_bank: 27 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

==========================  ====================  ====================
Figure                      second run (0121af1)  third run (f118e31)
==========================  ====================  ====================
verdict                     FAIL                  PASS
setup slack at SS           -40.9 ps              +5.0 ps
hold slack (worst corner)   -2.1 ps (FF)          +3.5 ps (SS), +4.6 ps at FF
clock latency at SS         233 ps                228 ps
clock skew                  17.1 ps               17.6 ps
static IR drop              0.57%                 0.81%
power                       50.4 mW               50.2 mW
core                        58.3 x 172.3 um       60.8 x 172.3 um
routed utilization          60.1%                 54.7%
synthesized cells           9,561                 9,730
==========================  ====================  ====================

The SRAMs have typical views only, so paths through them, their power and the IR
drop are estimates. The equivalence of the RTL with the netlists leaves 499 of
11,236 compare points at the indirection SRAM's address on 20,000 random cycles
rather than a proof, as the run notes.
