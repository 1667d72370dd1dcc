Front-end sign-off, second run: SIGNOFF PASS
============================================

The front-end was rebuilt with ``make gds-frontend`` at commit ``f118e31`` (run G
of ``partition_closure.rst``) and the whole sign-off run once, with ``--record``:
``signoff run signoff/emt_frontend.toml -j 6 --record``. It took 31 minutes, with
other layout runs sharing the machine, and wrote its figures to ``signoff.csv``::

    PASS  slack        36 of 36 items passed, 565 s
    PASS  crossings    7 of 7 items passed, 600 s
    PASS  ir           2 of 2 items passed, 1267 s
    PASS  drc          3 of 3 items passed, 1656 s
    PASS  mutants      2 of 2 items passed, 1860 s
    SIGNOFF PASS emt_frontend: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

==========================  ====================  ====================
Figure                      first run (17006b0)   second run (f118e31)
==========================  ====================  ====================
verdict                     FAIL                  PASS
setup slack at SS           -68.6 ps              +6.6 ps
hold slack at FF            -0.3 ps               +2.3 ps
clock latency at SS         clk 222, reg_clk 217  clk 206, reg_clk 212 ps
clock skew                  9.9 ps                12.3 ps
static IR drop              0.81%                 1.17%
power                       not recorded          44.6 mW
core                        134.9 x 135.0 um      138.3 x 138.5 um
routed utilization          57.8%                 54.5%
synthesized cells           51,685                51,808
coverage, lines, branches   97.7%, 97.0%          97.7%, 97.0%
mutants, all and control    27 of 30, 16 of 20    27 of 30, 16 of 20
==========================  ====================  ====================

The register files have a typical view only, so paths through them, their power
and the IR drop are estimates. Hold at FF has 2.3 ps, and flat timing found hold
inside a partition 4 to 6 ps worse than alone on another design, so the front-end's
input registers are the first place to look in the flat run.
