Top level to GDS
================

The top was taken from placement through its clock trees, routing and fill to a merged GDS
with ``make gds-top`` at eight threads (about three minutes), on the partitions' views from
their final databases. Four things stood in the way, each fixed in the commits named.

Pin access (commits ``5444b78``, ``8a438ac``, ``b6ba51c``)
    The partitions' abstracts blocked every layer over the whole outline, over their 84 nm
    pins too, and detailed routing of the top stopped at 6,989 markers. Partition pins now
    reach 0.4 um in, each partition keeps its own M4 to M6 wiring out of a 0.5 um ring along
    its outline except at pins and edge macros, and the abstract keeps the real shapes within
    1 um of the edges with little growth. The abstract writer also kept each pin's own metal
    as an obstruction and merged those of neighbouring pins, so a script cuts obstructions
    back from every signal pin.

Lookup pins (commit ``c785362``)
    With access fixed, 3,411 markers were left, all within 20 um of the west edge at the
    front-end's lookup pins: 185 of its 212 lookup pins stood in 20 um of its edge. They are
    now spread a dozen to each slice of the edge, and the top's pins follow them. The top then
    routed with no marker.

Supply nets (commit ``8d0b1ff``)
    With the wider bank, the top's M6 clearance east of bank 3 ended 16 nm inside the die,
    and the supply pin shapes left there had nothing under them, so the layout tool's run
    record failed on supply nets that were not whole.

Grid and IR drop
    With M7 straps every 10.8 um and M8 and M9 every 21.6 um the top read 2.8% of drop on
    VDD against its 1.5% share. The straps are now every 5.4 um on M7 and 10.8 um on M8 and
    M9, fed from 76 bumps of 16 um on M9, which sign-off takes as its power sources.

The clock tree runs from the southwest pin along the south bay on SLVT buffers. The tree
builder balances the top's own flops to the partitions' internal sinks, and a root delay
brings the middle of the partition pins to the 270 ps share, once at the tree and again on
the extracted wires. The flow's own figures at the final stage (extracted wires):

==============================  ===========================================
Figure                          Final stage (commit ``a7d150e``)
==============================  ===========================================
setup at SS                     +4.9 ps (scan enable into the partitions,
                                timed in the flow's own mode only)
hold at SS, FF                  +27.8 ps, +8.8 ps
detailed route markers          0
partition clock pins at SS      banks 291.8 to 297.9 ps, front-end 239.8 ps
top's own flops at SS           489.6 to 501.7 ps, mean 497.7 ps
register clock at SS            front-end pin 66.2 ps, flops 292.3 to 296.6 ps
==============================  ===========================================

The front-end's pin stands 52 to 58 ps before the banks'. Why the tree builder put it there
was not traced; the flat clock check in ``emt_top_signoff.rst`` gives the arrival at every
sink below the partition pins. The scan enable's paths read -53.5 ps at the tree stage in the flow's own mode, where the
enable is timed against both clocks with the one-period bound between them. Sign-off's
modes hold it constant, so they do not see these paths.

The sign-off run of the top and the flat timing across the levels follow in
``emt_top_signoff.rst``.
