============================
Badger-EMT integration notes
============================

``emt_top`` is one Badger-EMT table, a 4,096-entry exact-match table that
serves one packet pipeline. It takes lookups on two lanes on ``clk`` (943 ps)
and is filled through a 32-bit register port on ``reg_clk`` (4 ns,
asynchronous to ``clk``). The router holds eight tables, one per pipeline, so
the chip places ``emt_top`` eight times as a hard macro. Each copy is complete
in itself. It has its own clock and reset pins, its own register port and
scan chains, and its own M8 and M9 supply mesh, fed by bumps that stand
directly above it. The copies share no signal with each other.

Release 1.1 adds clock gating to release 1.0 (commit ``fd92852``) and keeps
its function, outlines and sign-off targets. Unless a figure says otherwise,
it comes from the release 1.1 layouts of commit ``6987e88``, on which every
level gave SIGNOFF PASS in its release run (run record "Release 1.1"), first
at ``698f034``, ``6a0aaa5`` and ``b081022`` and again at ``5bfe768``, release
1.1's commit, with the same figures. Our own checks (``make check-clock``,
``check-flat``, ``check-irsum``, ``check-scan``) ran on the outputs of the
first runs at commit ``8042d8e``; all four gave the same figures in the clean
checkout's ``make signoff`` of ``b20980a``, and the first three on the runs at
``5bfe768``.
Figures that still name commit ``d0d51ad``, ``0e942a8`` or another release
1.0 run were not measured again for release 1.1. What
each port and register does
is specified in the Badger-EMT interface specification, and the clock and port
budgets are derived in the Badger-EMT specification, section Clocks and
budgets. This page gives what the chip needs on top of those.


Outline and pins
================

The figures in this section are read from the final DEF of the top layout of
``6987e88``. The outline and the partitions' places are those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Outline
     - 436.860 x 218.430 um, 95,423 um2, long east-west
   * - Rows
     - 809 rows of 0.270 um, 8,090 sites of 0.054 um, bottom row N
   * - Signal layers
     - M2 to M7 (the top's release 1.1 run found no net above M7)
   * - Supply layers
     - M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh over the whole outline
   * - Partitions inside, all R0
     - ``u_frontend`` at (10.128, 45.888) um, ``u_bank0`` to ``u_bank3`` at
       x = 158.496, 229.344, 300.192 and 371.040 um, y = 12.160 um

Signals in a copy use every layer up to M7 and the mesh covers M8 and M9, so
we plan no chip wire across a copy. Chip wiring goes round it.

All 392 signal pins touch the outline. The west edge holds the 282 lookup and
result pins on M4 and M6, and the south edge the clock, both resets, the
register port and the scan pins, 110 pins on M5. The north and east edges have
no signal pin. Each lookup pin stands level with its own pin on the
front-end's west edge, on the same layer, so that its wire runs straight to
the front-end's input register. Each pin is a single shape of
minimum width, 84 nm deep on M4 and M5 and 70 nm on M6. Coordinates below are
pin centres in um from the southwest corner of the copy.

.. list-table::
   :header-rows: 1
   :widths: 36 8 10 12 34

   * - Pins
     - Count
     - Edge
     - Layer
     - Span, um
   * - ``lkp0_valid``, ``lkp0_key``, ``lkp0_tag``, ``lkp0_ready``
     - 106
     - west
     - M4, M6
     - y = 54.096 to 115.088
   * - ``lkp1_valid``, ``lkp1_key``, ``lkp1_tag``, ``lkp1_ready``
     - 106
     - west
     - M4, M6
     - y = 114.396 to 175.504
   * - ``res0_*``
     - 35
     - west
     - M4, M6
     - y = 12.156 to 18.012, ``res0_valid`` at 35.792
   * - ``res1_*``
     - 35
     - west
     - M4, M6
     - y = 12.924 to 18.684, ``res1_valid`` at 35.868
   * - ``clk``
     - 1
     - south
     - M5
     - x = 1.020
   * - ``rst_n``
     - 1
     - south
     - M5
     - x = 9.756
   * - ``reg_*`` with ``reg_clk`` and ``reg_rst_n``
     - 75
     - south
     - M5
     - x = 9.852 to 17.532 (``reg_rst_n`` at 13.308, ``reg_clk`` at 16.860)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - south
     - M5
     - x = 17.628 to 431.772 (``scan_en`` at 41.052)

``VDD`` and ``VSS`` are pins on the M8 and M9 straps, described under Power.


Orientation
===========

The kit fixes most of the answer. ASAP7 rows run east-west and every metal
layer has one direction, vertical on the odd layers and horizontal on the even
ones, so M7 runs north-south. A rotation by 90 degrees (R90, R270 and their
mirrors) would turn the rows and every layer of the copy across the chip, so
only R0, MX, MY and R180 are candidates. A mirror keeps every layer's
direction. The ASAP7 site is symmetric about the y axis, so the cells of a
mirrored copy stand in orientations that its rows allow, and the alternating N
and FS rows hold after a flip about the x axis as well. Under R0 the south
edge of the copy carries a VSS rail and its north edge a VDD rail on M1 and
M2, and a flip about the x axis swaps them.

What decides is whether the pins land on the chip routing tracks. The ASAP7
track script lays M4 and M5 tracks at 12 nm plus a multiple of 48 nm from the
origin, and M6 tracks at 16 nm plus a multiple of 64 nm, and we take it that
the chip lays its own tracks the same way. An R0 copy has every pin on the
chip tracks when its origin lies on a multiple of 48 nm in x and 192 nm in
y. An origin on a multiple of 8.64 um in both axes also keeps every other
layer's tracks, the sites and the row parity in step with those of the chip.

A flip about the x axis moves a west pin from y to y0 + 218.430 um - y. The M4
pins then need y0 to be 42 nm past a multiple of 48 nm, and the M6 pins need
it 34 nm past a multiple of 64 nm. The two conditions differ by 8 nm modulo 16
nm, so no origin puts both layers on their tracks, and MX and R180 leave the
lookup and result pins of one layer off the chip grid. A flip about the y axis
moves only the x of the south pins, which are all on M5, so MY keeps every pin
on the grid when the x of its origin is 12 nm past a multiple of 48 nm (for
example 8.640 n + 0.012 um) and its y is chosen as for R0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 20 22 16 18

   * - Orientation
     - Clock corner
     - Register port and scan
     - Lookups and results
     - Pins on tracks
     - Use
   * - R0
     - southwest
     - south edge, from the west end
     - west edge, results at the south end
     - all
     - signed off
   * - MY
     - southeast
     - south edge, from the east end
     - east edge, results at the south end
     - all, with x0 as above
     - where the parser lies to the east
   * - MX
     - northwest
     - north edge
     - west edge, results at the north end
     - M4 or M6, never both
     - not usable as built
   * - R180
     - northeast
     - north edge
     - east edge, results at the north end
     - M4 or M6, never both
     - not usable as built

A flip changes no delay inside the copy, because the tree, its insertion and
the port timing belong to one layout. It moves the clock corner, the pin edges
and the bumps. Under MY the ``clk`` pin stands at x = 435.840 um on the south
edge and the register port from x = 419.328 to 427.008 um. MX and R180 would
need the lookup and result pins rebuilt on one layer, which we have not done.
We have run no DRC, LVS or timing on a flipped copy.

As an example, eight copies can stand in two columns of four with the parsers
between them, the west column in MY and the east column in R0. Both columns
then face the parsers with their lookup and result edges, and every clock
corner sits at an inner south corner, so a spine down the middle meets each
``clk`` pin within about 1 um of a corner. The south edge of each copy carries
110 pins and its north edge none, so the chip needs a routing channel below
each copy. We have not sized that channel.


Clock
=====

The ``clk`` pin is on M5 at the south edge, 1.020 um from the southwest
corner. One BUFx2 delay cell feeds the root of the top's tree, which runs
east along the south bay to the clock pin of each bank and north to the
front-end's. Release 1.0 had three. The top's share of the insertion is
still 270 ps. Each partition builds its own tree to its budget of 250 ps
(230 ps in release 1.0), since a clock gate adds a stage of 25 to 40 ps at
SS to every sink behind it. The top's own registers are balanced to the
partitions' sinks.

``make check-clock`` times the routed levels flat at SS with the 5% late
derate, and measures each clock from its top pin to every flop and SRAM clock
pin that it clocks. Both ``clk`` and ``reg_clk`` are held to the
specification's 595 ps of insertion and 100 ps of skew over their own sinks,
and each gets its own lines in the report. The partition latency budgets of
250 ps apply to ``clk`` only. ``reg_clk`` reaches the front-end's tree, with
the write clocks of both 64x64 register files, and the top's register port.

On the layouts of release 1.2.1 (sign-off runs at commit ``469ad00``) the
last ``clk`` sink is reached 542.1 ps after the pin, at a result register of
the second reorder buffer, against the specification's limit of 595 ps, so
52.9 ps remain. Skew over all 31,659 ``clk`` sinks is 46.5 ps (limit 100 ps).
``reg_clk`` reaches its 1,035 sinks between 327.5 and 338.2 ps after its pin,
a skew of 10.7 ps. The per-instance table:

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 10 10 10 10 12

   * - Instance
     - Sinks
     - Clock pin, ps
     - First, ps
     - Mean, ps
     - Last, ps
     - Skew, ps
     - Latency (budget 250), ps
   * - top's own, ``clk``
     - 3,352
     -
     - 506.0
     - 519.3
     - 542.1
     - 36.2
     -
   * - ``u_bank0``
     - 3,347
     - 282.1
     - 518.4
     - 523.9
     - 533.3
     - 14.9
     - 241.8
   * - ``u_bank1``
     - 3,347
     - 288.0
     - 527.1
     - 532.6
     - 542.0
     - 14.9
     - 244.6
   * - ``u_bank2``
     - 3,347
     - 287.0
     - 523.3
     - 528.8
     - 538.2
     - 14.9
     - 241.8
   * - ``u_bank3``
     - 3,347
     - 288.0
     - 525.1
     - 530.6
     - 540.0
     - 14.9
     - 242.6
   * - ``u_frontend``, ``clk``
     - 14,919
     - 266.2
     - 495.6
     - 506.8
     - 521.6
     - 26.0
     - 240.7
   * - top's own, ``reg_clk``
     - 616
     -
     - 327.5
     - 335.0
     - 338.2
     - 10.7
     -
   * - ``u_frontend``, ``reg_clk``
     - 419
     -
     - 330.6
     - 333.7
     - 338.2
     - 7.6
     -

The check ran at SS only. Flat insertion at FF was not measured.

What the spine must deliver
---------------------------

Edge rate
  The top SDC drives every input, ``clk`` included, from a
  BUFx4_ASAP7_75t_R. In the top's release run of release 1.1 this gave a
  transition at the ``clk`` pin of 13.1 ps at SS, 8.9 ps at TT and 6.6 ps at
  FF, into a load of about 0.6 fF (the delay cell). The spine must deliver an edge at
  least as fast at each corner. A slower edge was not analysed, and whatever
  it adds to the first stages comes out of the 52.0 ps above.

Duty cycle
  The constraints take a 50% duty cycle. The top's release run of release 1.1
  found 333.3 ps of pulse-width slack at SS, at the front-end's clock pin.

Arrival
  The port budgets count from the mean clock arrival at the port registers
  (see Port timing). In the top's release 1.1 run that mean lies 489.6 ps
  after the ``clk`` pin at SS, 378.3 ps at TT and 318.5 ps at FF, and every
  port register stands within 7.3 ps of it at every corner. The chip
  registers that drive the lookups of a copy and capture its results should
  see the clock at that time, so the spine must bring its ``clk`` pin that
  much ahead of them. The copies exchange no signal, so their pins need
  not arrive together for our sake. Every copy is the same layout, and a
  spine that brings all eight pins to one arrival puts all eight copies' port
  registers at one time. Variation between copies across the chip is not in our
  figures.

``reg_clk`` enters on M5 at x = 16.860 um on the south edge. In the top's
release 1.1 run its pin load was about 10 fF, its transition from the same
driver 49.2 ps at SS, and the mean arrival at its port registers 299.2 ps at
SS, 224.6 ps at TT and 184.5 ps at FF. ``reg_clk``
may have any period longer than that of ``clk`` (see Resets).


Port timing
===========

Every port budget counts from the mean clock arrival at that clock's port
registers, not from the clock pin. The top SDC states each input and output
delay against that arrival, as derived in the specification, section Budgets.
The 489.6 ps of insertion to the port registers therefore does not come out of
any pin budget, and the chip only has to clock its own registers at that
arrival. The minimum delay outside is 0 ps on every input and output, so the
chip must hold every input until the mean arrival at the port registers, and
may count on every output holding until then. Our checks add the 10 ps hold
uncertainty of the specification to this. ``reg_rst_n`` passes a synchroniser
like ``rst_n``, and the SDC bounds its wire with the register port budget.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 38 12 16 14 20

   * - Pins
     - Clock
     - Delay outside, max
     - Hold, min
     - Left inside (specification)
   * - ``lkpN_valid``, ``lkpN_key``, ``lkpN_tag``, in
     - clk
     - 425 ps
     - 0 ps
     - 490 ps to the front-end's input register
   * - ``lkpN_ready``, ``resN_*``, out
     - clk
     - 380 ps
     - 0 ps
     - 535 ps from the output register's edge
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_rst_n``, in
     - reg_clk
     - 1.6 ns
     - 0 ps
     - 2,372 ps
   * - ``reg_ack``, ``reg_rdata``, out
     - reg_clk
     - 1.6 ns
     - 0 ps
     - 2,372 ps
   * - ``scan_in``, ``scan_out`` (no functional use)
     - clk, chains 13 and 15 reg_clk
     - as the lookups and results, or the register port on reg_clk
     - 0 ps
     -
   * - ``scan_en``
     - both
     - held at 0
     -
     -
   * - ``rst_n``
     - none
     - path to the first synchroniser stage bounded to 943 ps
     - not timed
     -

In the ``shift`` mode both clocks run at 10 ns and every pin, ``rst_n`` and
``scan_en`` included, has 3.0 ns outside with a hold of 0 ps.

For example, take an edge that reaches the ``clk`` pin of a copy at 0 ps at
SS. It reaches the port registers at 489.6 ps on average. A chip register that
launches ``lkp0_key`` on that edge at 489.6 ps must get the new value to our
pin by 489.6 + 425 = 914.6 ps, and must not let it arrive before 489.6 ps,
when the port registers take the old value on the same edge.

Margins measured at the pins, beyond these budgets:

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - Check
     - Worst slack
     - Run
   * - Output setup, SS (``res1_tag[6]``)
     - +190.6 ps
     - top's release run of release 1.1, layout of ``6987e88``
   * - Output hold, FF (``reg_rdata[17]``)
     - +50.3 ps
     - same
   * - Input hold into the top's registers, FF
     - +13.6 ps
     - ``make check-flat`` on commit ``8042d8e``
   * - Input hold into the front-end's lookup registers, FF
     - +15.3 ps
     - same
   * - Input hold into the top's registers, SS
     - +41.8 ps
     - same
   * - Input setup, SS
     - no input within 50 ps of failing
     - same


Resets
======

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are active low and asynchronous at the pins. The top samples each with two
flops in its own domain and sends the result to the partitions as a timed
synchronous reset, because the ASAP7 scan flops have no asynchronous reset.
A reset therefore acts only while its clock runs. Every clock gate's enable
includes its domain's registered reset, so every gate is open during a reset
and the resets are applied with the clocks running, as in release 1.0. A
reset takes effect within four
edges of its clock after the pin falls and ends within four edges after the
pin rises. What each reset does at the ports is given in the interface
specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 12 10 44 34

   * - Pin
     - Clock
     - A reset of this domain alone
     - Measured by the testbench in the top's release 1.1 run
   * - ``rst_n``
     - clk
     - Drops the lookups in flight, aborts the current command, clears the
       table and the lookup counters and starts a flush of the insert queue.
       Both lanes stay not ready until the clear has ended.
     - Lanes ready again 1,046 edges after release (``core_reset``)
   * - ``reg_rst_n``
     - reg_clk
     - Ends the register access in progress without an acknowledge, clears
       KEY, RAW_WDATA and STATUS and starts a flush. Pushes are refused until
       the flush ends. Lookups and the table are not affected.
     - 224 of 224 lookups accepted between the reset and the end of the flush
       (``reg_reset``)

The clear after a core reset writes the 1,024 bucket words one bank after
another, so it takes about 1,050 cycles (interface specification, section
Core reset alone).

The rules for the chip:

* Keep both clocks running while either reset is low. ``reg_clk`` may stop
  while both resets are high.
* Hold ``rst_n`` low for at least six ``clk`` edges and two ``reg_clk``
  cycles. The register side sees a shorter core reset late or not at all, and
  then takes pushes that the flush after the table clear discards. The
  testbench holds a core reset for 10 ``clk`` edges and a register reset for
  as little as one ``reg_clk`` edge. Shorter pulses were not tested and may be
  missed.
* Until its reset has been sampled, the outputs of a copy carry whatever the
  flops powered up with. Ignore ``resN_valid``, ``lkpN_ready`` and ``reg_ack``
  until four edges after both resets have fallen. The four-state run of
  ``make check-reset`` (RTL, commit ``5fad15d``, with the kit's model of the
  clock gate cell) found no control output unknown after reset.
* At power-up assert both resets. They may be released in either order, and
  either may later be pulsed alone at any time, because the flush handshake
  keeps the queue and the counts consistent in every order. The lanes accept
  lookups once ``lkpN_ready`` rises. Commands are accepted once STATUS[8]
  reads 0. The first flush may set STATUS[3], because the queue pointers have
  no reset value, so software clears STATUS after power-up.
* ``reg_clk`` may have any period longer than that of ``clk``. The flush relies on two
  ``reg_clk`` cycles outlasting a two-flop synchroniser on ``clk`` (the
  specification, section What had to be decided, rule 1). The testbench ran
  only at 943 ps and 4 ns, and a bring-up mode that slows ``clk`` to the rate
  of ``reg_clk`` or below breaks the rule.


Register port
=============

Each copy has its own register port on the south edge, next to the clock
corner. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, and the port answers with a one-cycle ``reg_ack``, with
``reg_rdata`` valid in that cycle for a read. The full rate is one access per
two ``reg_clk`` cycles. The register map, the commands and the flush are
specified in the interface specification, sections Register port, Commands
and Resets.

All inputs and outputs of the port are timed against the mean ``reg_clk``
arrival at its port registers with 1.6 ns outside (see Port timing). A chip
that serves the eight copies from one register bus gives each copy its own
``reg_req`` and its own ``reg_clk`` branch. Nothing in a copy needs the
``reg_clk`` pins of different copies aligned.

Release 1.2 adds CONTROL at 0x15. Its bit 0 (MASK_HIT_ERROR), cleared by the
register reset, masks the error that a hit now reports beside an
uncorrectable way, so that results read as in release 1.1. Firmware that
takes the error on a hit as the sign for a scrub leaves it at 0. The bit
reaches the result registers through a two-flop synchroniser on ``clk``: a
result registered from the fourth ``clk`` edge after the ``reg_clk`` edge
that acknowledges the write obeys it (interface specification, section
CONTROL). The crossing is the port's only new one, and it keeps the
one-period bound between the clocks that the top's constraints set.

An insert takes about 35 to 250 ``clk`` cycles, against one insert per 34
``clk`` cycles that the port can push at its full rate (specification,
section Allocation). Sustained inserts therefore fill the 64-entry queue, and
further pushes are refused with STATUS[4]. Software paces its inserts by
PUSHED and COMPLETED.


Scan
====

Scan is full, with 16 chains per copy, each on one clock. Chains 0 to 13 pass
straight through the partitions' own chains, and chains 14 and 15 hold the
top's own flops. The flow stitches each chain by location after the first
placement and writes the order of the chains of every level to
``build/LEVEL/scan_chains.txt``. Each scan flop passes its value on through
QN, so a chain with an odd number of inversions gives out the complement of
what went in.

.. list-table:: Chains, as traced by ``make check-scan`` on the layouts of ``6987e88``
   :header-rows: 1
   :widths: 14 24 14 14 34

   * - Chains
     - Through
     - Clock
     - Length
     - Output
   * - 0, 2, 4, 6
     - ``u_bank0`` to ``u_bank3``, chain 0 each
     - clk
     - 1,668 each
     - true
   * - 1, 3, 5, 7
     - ``u_bank0`` to ``u_bank3``, chain 1 each
     - clk
     - 1,669 each
     - complement
   * - 8 to 11
     - ``u_frontend`` chains 0 to 3
     - clk
     - 2,967 each
     - complement
   * - 12
     - ``u_frontend`` chain 4
     - clk
     - 2,968
     - true
   * - 13
     - ``u_frontend`` chain 5
     - reg_clk
     - 416
     - true
   * - 14
     - top
     - clk
     - 3,311
     - complement
   * - 15
     - top
     - reg_clk
     - 604
     - true

In shift both clocks run at 10 ns (100 MHz), so a full load of the longest
chain takes 3,311 shifts, 33.1 us. ``scan_en`` drives every scan mux and the
test enable of every clock gate, through a buffer tree that spans the die.
The ``shift`` mode leaves it free and times it from the pin to every scan
flop's select pin and every clock gate's test pin, with 3.0 ns outside from
the mean clock arrival of each sink's clock and a hold of 0 ps, along with the
shift and capture paths at the shift clock. At the front-end and the top the
enable reaches flops of both clocks, so there its setup is bounded by one
shift period (10 ns) from its launch without the clocks' insertion, and its
hold is checked against each sink's own clock. Sign-off times it so at every
level, and ``make check-flat`` times it flat across the levels, where every
select pin and every test pin must be reached from ``scan_en`` and meet setup
and hold. The functional mode holds ``scan_en`` at 0. It must
therefore change only while both clocks run at the shift rate, and we give no
timing for a scan enable that switches between fast capture pulses.

``make check-scan`` on the layouts of ``6987e88`` shifted a pseudo-random pattern
through all 16 chains of the final netlists with the partitions' netlists in
place, and every bit came out right. That run is a simulation without cell
delays, with ``clk`` and ``reg_clk`` driven from one 10 ns clock, both resets
held asserted and every data input unknown. No ATPG was run, so test coverage
was not measured, and no test protocol file is produced.


Clock gating
============

Release 1.1 gates the clock of every register group and of every SRAM while
it has nothing to do. The groups, the condition that opens each gate and
the registers that stay on the free-running clock are listed in the
Badger-EMT specification, section Clock gating. Every gate is the kit's
integrated clock gate ICGx2 inside the copy, so the chip sees no new pin and
no new clock.

``scan_en`` is the test enable of every gate. In the ``shift`` mode every
gate is therefore open and every flop shifts, the chains are built as in
release 1.0, and the chip's scan protocol is unchanged. Only the lengths in
the table under Scan moved with the flop count.

Every gate's enable includes its domain's registered reset, so every gate is
open while a reset is applied. The resets are applied with the clocks
running, exactly as in release 1.0 (see Resets).


Power
=====

Mesh and bumps
--------------

M8 runs east-west and M9 north-south, each as pairs of 1.6 um straps 1.0 um
apart, a pair every 10.8 um. VSS straps are centred at 12.0 um plus a multiple
of 10.8 um from the west edge (M9) and from the south edge (M8), and VDD
straps 2.6 um further on. There are 40 M9 straps of each supply and 20 VSS and
19 VDD M8 straps. The east-most M9 strap (VDD) ends 0.26 um inside the east
edge and the north-most M8 strap (VSS) 0.43 um inside the north edge, so chip
straps beside a copy must keep the ASAP7 spacing rules from them. Below the
mesh, M7 straps every 5.4 um join the partitions' M6 supply pins, and the
top's own cells take M1 and M2 rails with M5 and M6 straps. These figures are
read from the final DEF of the top layout of ``0e942a8``, as the top floorplan
script draws them, and release 1.1 keeps the same mesh.

Each copy is fed by 80 bumps, 40 of each supply, listed by the top floorplan
in ``build/emt_top/bumps.txt`` (layout of ``6987e88``, as in release 1.0). Each bump is a 16 um
pad on M9, and the bumps stand in eight rows 27.304 um apart. The columns
stand on every second strap pair, VSS and VDD in turn, and each bump is
centred on its own supply's strap, so each supply has a bump every 43.2 um
across and 54.6 um up.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Supply
     - Columns, x in um
     - Rows, y in um
   * - VSS
     - 12.0 plus multiples of 43.2, to 400.8
     - 40.956, 95.563, 150.171, 204.778
   * - VDD
     - 36.2 plus multiples of 43.2, to 425.0
     - 13.652, 68.259, 122.867, 177.474

A flipped copy takes its bumps flipped with it. Under MY the supplies trade
columns, so the west-most column is VDD at 11.860 um. Under MX they trade
rows. The chip bump map must follow the orientation of each copy.

IR drop
-------

The specification's limit of 3% static drop per rail is shared between the
levels, since their drops add. Each partition may drop 1.5% from its M6 pins
to its cells, and the top 1.5% from the bumps to those pins. The analysis
takes ideal supplies at three points on the strap under each bump (at its
centre and 6 um to either side), 120 points per supply. Any drop between the
chip supply and our bumps is outside these figures and must come from the
chip budget.

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 22 18

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - Top, bumps to partition pins
     - 1.5%
     - 0.91% (6.35 mV, at ``u_bank2``)
     - 1.02% (7.17 mV, at ``u_bank1``)
     - top release run, ``6987e88``
   * - Bank
     - 1.5%
     - 0.54% (3.80 mV)
     - 0.54% (3.75 mV)
     - bank sign-off, ``6987e88``
   * - Front-end
     - 1.5%
     - 0.40% (2.79 mV)
     - 0.36% (2.53 mV)
     - front-end sign-off, ``6987e88``
   * - Top plus the worst partition
     - 3%
     - 1.45%
     - 1.56%
     - ``make check-irsum`` on commit ``8042d8e``

Release 1.0 had 1.25% and 1.42% at the top and sums of 2.42% and 2.48%, at its
higher power.

Power at workload and at low load
---------------------------------

Power was measured at the typical corner with extracted parasitics, on the
release 1.1 layouts of ``6987e88``, with release 1.0's layouts measured the
same way beside them (run record "Power before and after clock gating"). The
workload is the ``workload`` run of the testbench, with both lanes offered a
lookup every cycle and inserts at the register port's full rate, 29.98 us.
Low load is the lookup phase of the ``latency`` run. That run clears the
table, inserts three keys into each bank and then offers one lookup at a
time on each lane, 48 in all. The window runs from the first lookup offered
to the end of the run, 861.9 ns. Each partition counts with the power of its
own run at the same load. The SRAMs add the specified power on top of their
Liberty power: 5 mW per 256x128, 2 mW per 256x34 or 256x32 and 1.5 mW per
64x64. A copy holds 26 SRAMs, 16 of 256x128, 4 of 256x34, 4 of 256x32 and 2
of 64x64, so the specified power is 99 mW per copy at both loads.

.. list-table:: At workload
   :header-rows: 1
   :widths: 22 12 12 20 14 20

   * - Part
     - Release 1.1
     - Release 1.0
     - SRAMs, Liberty and specified (1.1)
     - Of which specified
     - Run (1.1)
   * - Bank, each of four
     - 36.23 mW
     - 50.22 mW
     - 29.81 mW
     - 24 mW
     - bank sign-off, ``6987e88``
   * - Front-end
     - 23.56 mW
     - 44.62 mW
     - 3.52 mW
     - 3 mW
     - front-end sign-off, ``6987e88``
   * - Top's own cells
     - 5.44 mW
     - 9.52 mW
     -
     -
     - top's power run, ``6987e88``
   * - One copy
     - 173.9 mW
     - 255.0 mW
     - 122.8 mW
     - 99 mW (56.9%)
     - same
   * - Eight copies
     - 1,391 mW
     - 2,040 mW
     - 982 mW
     - 792 mW
     - eight times one copy

.. list-table:: One copy by kind
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Kind
     - Workload, 1.1
     - Workload, 1.0
     - Low load, 1.1
     - Low load, 1.0
   * - Logic, leakage included
     - 51.18 mW
     - 76.83 mW
     - 19.25 mW
     - 60.36 mW
   * - SRAMs' Liberty power
     - 23.75 mW
     - 79.18 mW
     - 3.96 mW
     - 78.87 mW
   * - SRAMs' specified power
     - 99 mW
     - 99 mW
     - 99 mW
     - 99 mW
   * - One copy
     - 173.9 mW
     - 255.0 mW
     - 122.2 mW
     - 238.2 mW
   * - Eight copies
     - 1,391 mW
     - 2,040 mW
     - 978 mW
     - 1,906 mW

At low load a bank draws 27.97 mW, the front-end 8.12 mW and the top's own
cells 2.20 mW. The top's own 5.44 mW at workload is 2.78 mW internal,
2.64 mW switching and 0.02 mW leakage, of which 1.53 mW is its clock tree.
Every SRAM figure is an estimate, because the kit's SRAM views are
typical-only, and the specified power is the specification's allowance for
each macro. The activity comes from a run without cell delays, so glitch
power is left out. Power at SS and FF, and leakage at the hot corner, were
not measured.


What rests on typical-only SRAM views
=====================================

The kit gives every SRAM a single typical Liberty view (0.7 V, 25 C). We read
it at SS and at FF with twice the cell derate, 10% early and late instead of
5%, in the partitions' constraints and in the flat check. So every slack on a
path that starts or ends at an SRAM pin is an estimate. These are the bank
stages from the bucket SRAM address to the raw key register, including the
stage-7 path that the specification calls the tightest, and the reads and
writes of the insert queue in the front-end. The SRAMs' clock pin loads, their
minimum period, their power (70.6% of a copy at workload, above) and the
IR drop that follows from it rest on the same views.

No chip-facing path passes through an SRAM. Every partition port is registered
next to its pin, the lookup pins go straight to the front-end's input
registers and the results leave from the top's output registers. The port
timing above and the timing views of the copy therefore do not depend on the
SRAM views.


Spare cells and metal-only fixes
================================

From release 1.2 every level carries clusters of spare cells in its base
layers (specification, section Spare cells): inverters, buffers, NAND2,
NOR2, AOI21, OAI21, AOI22 (which with an inverter stands in for a 2:1
multiplexer, since the kit has none), XOR2 and scan flops, each cluster with
its inputs on a TIELO of its own and its outputs open. The spare flops are
stitched into the scan chains and sit on the ungated clock of their area, so
they count in the clock table and the scan shift, and a chain's length
includes them. Their names begin with ``spare_``, and the run record
"Metal-only ECO" gives their count, mix, share and spacing at each level.

A fix made on them changes vias and metal from V1 up, with M1 touched only by
the enclosures of V1 vias on existing pins, and every base mask below that
stays as it is. Release 1.2 itself is such a fix: its bank and top are the
base's layouts with 2 and 30 spares rewired, and its front-end is the base's.
For chip integration this means:

* The bank's and the top's GDS, netlists, SPEF and timing views are new in
  release 1.2, and the bank's abstract is written again from its changed
  database with the same pins and obstructions. The front-end's are the
  base's.
* A chip that taped out the base can take release 1.2's metal masks from V1
  up for the bank and the top. The base masks must then be those of the
  base's commit, since a base rebuilt from other sources places its spares
  elsewhere.
* Spare cells and their ties add leakage and area only. Their inputs are held
  low, so they do not switch.

Known weaknesses and open items
===============================

From the RTL freeze record:

* Sustained inserts at the register port's full rate fill the insert queue,
  and the port then refuses pushes, as specified.

From the clock gating of release 1.1:

* The free-map rings stop while the engine has no map operation, and each
  wait for a chunk starts from where they stopped. An insert's completion
  time therefore depends on the ring position, while its outcome does not.
  Software must not expect an insert to complete in a fixed number of
  cycles.
* In release 1.0 a raw write, which takes two queue entries, moved each of
  the insert queue's two pointers that cross between the clocks by two
  entries at once, the write pointer at the push and the read pointer at
  the command's completion. A clock edge could then catch a Gray code that
  names neither value. Release 1.1 steps both pointers one entry per cycle,
  and an assertion on each, which fired on the old code in the ``errors``
  and ``reg_reset`` runs, holds on the fix. Chips that keep release 1.0
  carry this hazard on raw writes.

Other limits of what was checked:

* MX and R180 leave the lookup and result pins of one layer off the ASAP7
  track grid (see Orientation). No flipped copy has been through DRC, LVS or
  timing.
* The DRC deck at the top ran on the 194 of 968 windows that sign-off drew,
  and on two more draws (``--seed 7`` and ``--seed 11``), with no marker.
  Windows that no draw took were not run.
* The kit has no LVS deck. LVS at the top traced metal and vias to the cells'
  pins without extracting devices, and took the partitions as traced to their
  pins, with their insides checked by their own runs.
* The ASAP7 SRAMs have no layout. The assembled GDS holds the 26 SRAMs as
  empty cells under their macro names, as the merge log of the top layout of
  ``0e942a8`` lists them, so the chip needs real memory layouts and views in
  their place.
* Equivalence was proved with ``scan_en`` at 0 only, on each level's placed
  netlist. The scan paths rest on the shift simulation and the ``shift`` mode
  timing.
* The comparison of the top's timing views with flat timing, both counting a
  clock's ports from the same register, holds every port's setup and hold
  slack within 5 ps of flat timing either way. On release 1.2.1's views it
  fails on four ports at SS and two at FF (the hand-off run record). The
  view is optimistic on the setup of ``rst_n``, by 9.3 ps at SS and 7.4 ps
  at FF, because the bound from ``rst_n`` is cut by the clock arrival of the
  reference register and not by that of the synchronizer where it ends, and
  on the hold of ``scan_in[14]`` at SS, by 6.0 ps. It is pessimistic by 5.1
  to 6.8 ps on the setup of ``scan_in[14]`` and ``lkp0_ready``. Chips that
  time the macro by its views should keep these margins on those ports. The
  top's views have no arcs from ``scan_en``, so its ``shift`` mode timing
  inside the macro comes from the flat design only, and ``emt_top_shift.sdc``
  leaves out the scan enable's bound.

Not measured:

* Flat clock insertion at FF, and the flat insertion and skew of ``reg_clk``
  on a layout.
* Power at SS and FF, leakage at the hot corner, and glitch power.
* ATPG test coverage.
* The routing channel a copy needs below its south edge.
* Anything at the chip level across the eight copies.


Views and how they are rebuilt
==============================

``make handoff`` builds the hand-off views in ``build/handoff/`` from the
signed-off levels. It copies the signed-off databases as they stand and never
rebuilds one, because a rebuilt layout has not been judged by any sign-off
run. The databases themselves are rebuilt by ``make gds``, which builds the
bank, the front-end, their abstracts and timing views (``make views``) and
then the top, and are judged again by ``make signoff``, which rebuilds every
level from a clean checkout and runs the whole sign-off and our own checks. The files that ``make handoff`` writes
itself (the abstract, timing views and constraints of the top, the flat netlist
and constraints, the budgets, the clock table and the MANIFEST) follow from
those databases and are written again by ``make handoff``. ``make
eco-handoff`` builds the same set for release 1.2 in ``build/eco/handoff/``,
from its changed bank and top and the base's front-end.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - View in ``build/handoff/``
     - Contents
   * - Assembled GDS
     - The top with both partitions' layouts merged in
   * - ``emt_top`` LEF
     - Abstract of a copy, with the M8 and M9 mesh as its supply pins
   * - ``emt_top`` Liberty, SS, TT and FF
     - Timing at the pins of a copy in the ``func`` mode, for chip timing
   * - ``emt_top`` SDC, one per mode
     - The port budgets of a copy in the ``func`` and ``shift`` modes, written
       from the ``clk`` and ``reg_clk`` pins for use with the Liberty views
   * - Flat netlist with its SDC and SPEFs
     - All three levels in one netlist, with the extracted parasitics of each
       level and the constraints of each mode and corner, for flat timing of
       a copy
   * - Partition views
     - LEF, Liberty, netlist, SPEF, GDS and port budget files of ``emt_bank``
       and ``emt_frontend``
   * - Per-instance clock table
     - The insertion and skew of every instance, as in the table under Clock
   * - MANIFEST
     - Every file of the hand-off with its checksum, the make target and
       commit that made it and the sign-off run behind it

The Liberty views must be read with the hand-off SDC of the same copy, one
corner at a time. The hand-off SDC counts every port budget
from the mean clock arrival over every register of the copy, partitions
included, taken at the register nearest that mean, which is the register the
flat constraints of the same mode and corner count from. The views hide that
register, so the SDC names it and states each budget from the clock pin with
its arrival at the loaded corner added. The
bound on ``rst_n`` to its first synchroniser stage likewise takes the clock
insertion into account there. Read with the top's own SDC instead, the views
show about 450 ps of slack on ``rst_n`` that is not there. ``make
check-handoff`` reloads the set and compares the views' port slacks with flat
timing (``runs/handoff.rst``).

The GDS files of the release 1.1 layouts of ``6987e88`` have the MD5 sums
``50d77cef`` (bank), ``f84443d3`` (front-end) and ``96df51a5`` (the
assembled top). Release 1.0's were ``a5f47d48``, ``2a6c2141`` and
``bc925f63``, as recorded in the run record "make signoff from a clean
checkout". An assembled GDS with another sum comes from another layout and
needs its own sign-off run.
