========================
Badger-EMT design review
========================

The plan was reviewed before any design work, with only the requirements
and the plan to hand, by working concrete cases through it and recomputing
its budgets. Each row below gives a failing case found that way, its
severity, the fix now in the specification or the reason for none, and the
test or run that covers it. R1 to R14 come from the review of the plan and
R15 to R18 from a second reading of the revised plan. R19 came up while the
specification was written, and R20 to R24 are counterexamples of the flush
model. Later findings follow them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - When a group took a whole key row and a whole indirection word, a bank
       needed about 350 groups for 4,096 uniform keys against 256 of each, so
       the first refusal came at 56% to 59% of the table.
     - serious
     - Groups own only the ways in their mask and share rows, with a
       free-way mask per row. An indirection word holds two group entries and
       the rank's low bit picks the half. The estimate is now 3,790 keys held
       and the first refusal near 3,450.
     - Reference model before the RTL, ``occupancy`` run
   * - R2
     - A bucket's group entries must be adjacent, but a free list hands out
       single words in release order, so a bucket got words 5 and 9 and its
       second group read another bucket's word 6.
     - serious
     - A free map of indirection words per bank, with runs of up to four
       words taken first-fit.
     - ``collide`` run
   * - R3
     - Insert A extended a group by writing way 2 and then the group entry.
       Insert B to the same bucket read the group entry before A's write
       executed, saw way 2 free and overwrote A, which had been acknowledged.
       Forwarding the bucket word could not cover group and key words, and a
       forwarded word outlived a clear or a raw write.
     - serious
     - The engine issues a command's first bank access only after every
       response of the previous command, and forwards nothing.
     - Pipeline model, ``collide`` run, the engine's ``first_op_quiet``
       assertion
   * - R4
     - The engine rehashed uncorrected keys. A key with one flipped bit still
       hit, but a colliding insert filed it under the wrong tag and rewrote it
       with fresh check bits, losing it without an error. A parity error in a
       group entry's row field made the rebuild free another bucket's live
       row.
     - serious
     - The read-back is taken after ECC correction, with each way's flags.
       The engine checks the parity of every word it reads, and a command
       that meets a bad word is refused with code 4 and frees nothing.
     - ``errors`` run
   * - R5
     - The simple insert did not rewrite the bucket word, so a bucket
       re-grouped at five keys and filled to eight by simple inserts still
       counted five and accepted a ninth.
     - serious
     - The simple path writes the bucket word with the count plus one after
       the group entry.
     - ``fill8`` run
   * - R6
     - A register reset alone cleared the queue pointers while the engine
       later completed an old command, so a new command read as done while
       it was still queued. A core reset alone could drop a push that had
       just been acknowledged.
     - serious
     - A flush handshake between the domains, started by either reset, which
       aligns the pointers and counts, flags discarded commands in STATUS and
       refuses pushes until it ends.
     - Message model, ``core_reset`` and ``reg_reset`` runs
   * - R7
     - Four request buses of about 155 wires needed 620 tracks east of the
       front-end, where a 12 um channel has 437 on M4 and M6, and a front-end
       north edge of 25 to 34 um could not hold the pins.
     - serious
     - A 25 um north bay, a front-end of 65 x 90 um and a die of
       426 x 213 um.
     - Trial placement and global route of the top, overflow and pin density
   * - R8
     - A registered ready that decided on old queue state let in up to eight
       requests that all landed in one bank queue with one free entry, so
       requests were lost and the reorder buffer hung.
     - moderate
     - The front-end counts every request in flight and keeps ready high only
       while every queue and the reorder buffer can take all of them.
     - ``threshold`` run, the bank queues' ``queue_no_overflow`` assertion
   * - R9
     - A split of 20%, 60% and 20% left nothing for 28 ps of uncertainty,
       about 54 ps of derate on two long clock branches and up to 60 ps
       between latencies, so a path inside every budget failed flat by 80 to
       140 ps.
     - moderate
     - 17% in each partition, 51% for the top's run and 15% held back, with
       each partition's latency in its SDC (20% and 45% since R25).
     - Flat timing at SS and FF
   * - R10
     - 300 ps in the top and 240 ps in a partition, with the 20 ps tolerances
       and the 5% late derate, came to about 609 ps against 595 ps.
     - moderate
     - 270 ps and 230 ps, 567 ps at worst (a partition budget of 250 ps and
       588 ps at worst since the clock gating of release 1.1).
     - Per-instance insertion and skew table from the routed levels
   * - R11
     - The bank's two columns hold only four key SRAMs, so the cell-count
       rule could pick a ``WAYS`` that the floorplan cannot hold.
     - moderate
     - A bank about 95 um wide is specified for 5 or 6 ways, and the die is
       redrawn by the same rules.
     - First synthesis count and the ``WAYS`` decision in the run records
   * - R12
     - The bank needs seven register edges (input, three SRAM captures, raw
       words, ECC and output), not six, so the latency table was one short.
     - moderate
     - 11 cycles for banks 0 and 1 and 13 for banks 2 and 3, with the lookup
       pins going straight to the front-end's input register and a parallel
       rank in stage 7.
     - ``latency`` run
   * - R13
     - Bank 3's read-back input lay on the die edge, where nothing could
       drive its ties.
     - moderate
     - A 5 um strip of the top east of bank 3.
     - Trial placement of the top
   * - R14
     - A raw write of a 128-bit key slot did not fit one 128-bit queue entry
       together with its address and opcode.
     - moderate
     - A raw write takes two entries.
     - ``errors`` run
   * - R15
     - A register reset between the two entries of a raw write left the
       engine waiting for a data entry that never came, so the insert path
       hung.
     - serious
     - The raw data has registers of its own and the pair is pushed at once,
       with the write pointer moving only after the data entry, so either
       reset discards a partial pair.
     - ``reg_reset`` run
   * - R16
     - A register reset cleared the write pointer, and when the cleared
       pointer reached the clock side ahead of the flush request, the engine
       executed old commands left in the queue memory.
     - serious
     - A register reset leaves the write pointer and PUSHED alone until the
       clock side has stopped taking commands, and the flush clears them.
     - ``reg_reset`` run, message model
   * - R17
     - The result and ready outputs seemed unable to meet the 380 ps output
       delay with 500 ps of clock insertion.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the
       port registers, so an output register has 943 - 28 - 380 = 535 ps from
       its own clock edge.
     - Placed top at SS with ideal clocks at 500 ps: result outputs meet by
       222 ps (``make place-top``, commit ``e03b061``); flat timing at SS and
       FF once the levels are routed
   * - R18
     - The top's IR analysis had no current for the partitions, so it would
       pass on the top's own cells alone.
     - moderate
     - The top takes each partition instance with the power of its own
       sign-off run, cells and SRAMs with the specified additions, and the sum
       of the levels' drops is checked against 3%.
     - Top's sign-off run, IR sum script
   * - R19
     - A clear that wrote all four banks every cycle and then waited for
       every response hung. Bank 1's response of one cycle and bank 0's of the
       next meet at bank 0's read-back register, which keeps its own, so some
       responses never arrive.
     - serious
     - The clear writes one bank after another and counts every response,
       so it takes about 1,040 cycles. Every other command also issues its
       ops to one bank, whose responses never meet. The bank asserts that no
       two responses meet in its read-back register.
     - ``basic`` and ``core_reset`` runs, which complete a clear, and the
       ``one_answer`` assertion, seen to fire on a planted fault
   * - R20
     - With pushes resumed as soon as ``flush_req`` fell, the register side
       still held a read pointer copy from before the flush, so a queue of
       two looked three entries full and software could read a completion
       with nothing pushed.
     - serious
     - Pushes resume only after a whole handshake, once the copies of the
       read pointer and of COMPLETED both read 0.
     - Flush model, ``reg_reset`` run
   * - R21
     - A core reset that cleared the read pointer and the completion count
       left the register side counting free entries from a stale copy, and it
       overfilled the queue.
     - serious
     - Only the flush clears them.
     - Flush model, ``core_reset`` run
   * - R22
     - With the read pointer moved when the engine takes a command, a command
       aborted by a core reset left the queue empty, and the flush reported no
       discard.
     - serious
     - The flush compares the pushed and completed counts, so an aborted
       command counts as discarded and sets STATUS[3].
     - Flush model, ``core_reset`` run
   * - R23
     - A core reset cut a handshake short and left ``flush_ack`` high. After
       the clear the clock side took that old answer for its new request and
       ran, and the register side then discarded a command that the clock
       side executed.
     - serious
     - The clock side raises ``flush_req`` only while it sees ``flush_ack``
       low.
     - Flush model, ``core_reset`` run
   * - R24
     - A register reset in mid-handshake made the register side answer a
       request that the clock side had already withdrawn, and a discarded
       command later ran.
     - serious
     - After a register reset the register side holds off for longer than a
       round trip through the synchronisers before it answers ``flush_req``.
     - Flush model, ``reg_reset`` run
   * - R25
     - With 17% inside each partition and a hold bound of 0 at its inputs, a
       bank read-back register clocked with the mean at SS and 18 ps after
       it at FF needed 27 ps of hold delay at FF, about 51 ps at SS, where
       setup left 67 ps for it and the port buffer. The routed bank missed
       setup by up to 11 ps at such inputs and by up to 6 ps at outputs
       whose registers sit late on the tree.
     - moderate
     - 20% in each partition and 45% for the top, and a hold budget of
       20 ps after the mean arrival at every partition port.
     - Whole sign-off runs of both partitions, flat timing at SS and FF

Clock gating of release 1.1
===========================

Before its RTL was written, the plan for clock gating in release 1.1 was
reviewed in the same way, with the requirements, the plan and the RTL and
run records of release 1.0 to hand, for faults in operation, at mode changes
and against the budgets. P1 to P5 come from that review, and P6 and P7 came
up while the gating was built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The insert queue is read ahead, with its read enable tied high and its
       address at the next fetch pointer. With its read clock opened only on
       a pop, a command pushed into an empty queue was never read, and the
       engine took the old contents of the slot, or an unknown word after
       power-up. This hit every command at low load and the first after each
       flush.
     - serious
     - The read clock also opens at the flush's zeroing, at the edge after
       the synchronised write pointer moves and in reset, and ``q_valid``
       compares a further registered copy of that pointer, so it rises after
       the entry has been read. The write clock opens one ``reg_clk`` cycle
       after the push, for a write from registers.
     - ``collide``, ``fill8`` and ``reg_reset`` runs on the gated RTL
   * - P2
     - The free maps are positional. The four rings, the phase counter and
       the window copy step together, and a release lands only when its
       chunk comes round. A ring stopped alone fell out of step with the
       phase and handed out a live way again, and a ring stopped while no
       search waited left a release pending forever, hung the engine and
       stopped the clear's eight-step wipe.
     - serious
     - One gate for all four rings, the phase and the window, open on a
       clear, while any map operation is pending, and on the step at which
       the window moves to a new bank. A run write counts its chunks in
       ring steps. Insert completion times now depend on the ring position,
       and outcomes do not.
     - ``collide``, ``occupancy`` and ``core_reset`` runs, occupancy equal to
       the model's, the ring assertions (``ring_covers_change`` and four
       more)
   * - P3
     - The groups that idle most sit behind partition inputs, and their only
       enables were the valid pins, which are each level's tightest setup
       paths. A gate's enable needs 55 to 71 ps of setup at SS against 8 to
       25 ps at a flop, and the gate is clocked earlier than its flops.
     - serious
     - No enable comes from a partition input. Port registers stay on the
       free clock, and the stage behind each is gated by its registered
       valid.
     - Placed and routed timing of every level, with its ten worst paths
   * - P4
     - Every register resets synchronously, so a group gated by a push or a
       pop got no edge during a core reset, kept its pointers and dispatched
       a lookup that the reset should have dropped. At power-up its enable
       was unknown and the group stayed unknown.
     - serious
     - The level's registered reset is in every enable. Reset synchronisers,
       the registers that take the reset at each partition's pin, and the
       flops that drive enables stay on the free clock.
     - Four-state reset check and ``core_reset`` run on the gated RTL
   * - P5
     - An SRAM's clock pin takes 1.345 pJ on each edge, accessed or not,
       which at 943 ps comes to 2.85 mW per SRAM and, with leakage, to about
       79 mW for all 26, the whole SRAM figure of release 1.0. Gating the
       bank SRAMs by their accesses would alone save about 34 mW, so one
       target on the total would pass with no register gated at all. No
       low-load figure of release 1.0 existed.
     - serious
     - Separate figures for the SRAMs' own power and for the logic, at
       workload and at low load, each measured first on the layouts of
       release 1.0, with its run and window stated.
     - The run record "Power", with its tables before and after
   * - P6
     - A RAW_WRITE moved the insert queue's write pointer by two entries at
       once, so the pointer crossing to ``clk`` changed two Gray bits in one
       cycle. From 2 to 4 it went from 0000011 to 0000110, and a ``clk``
       edge that caught one bit alone could read 0000111, pointer 5, and
       let the engine take entry 4 before it was written.
     - serious
     - The crossing pointer follows the write pointer one entry per
       ``reg_clk`` cycle. Only the flush's return to 0 jumps, while the
       ``clk`` side waits for ``flush_ack``.
     - The ``gray_one_step`` assertion in the ``errors`` and ``reg_reset``
       runs, which fired there before the fix
   * - P7
     - Port registers behind a gate are clocked a gate stage after the mean
       arrival at the port registers, from which the port budgets count. The
       bank's west read-back register came 37 ps late and missed setup by
       11.4 ps at SS on ``rb_out``, and the front-end's dispatch registers
       came 25 ps late and missed by 5.6 ps on ``bank1_req_addr``.
     - moderate
     - Port registers stay on the free clock, the dispatch registers with
       their hold multiplexers.
     - Sign-off's clock and slack checks at the port registers of every
       level

Spare cells and the metal-only change of release 1.2
====================================================

The plan of release 1.2, which lays out release 1.1 again with spare cells
and then makes one functional change on them in metal only, was reviewed in
the same way before the work began, with the requirements, the plan and the
records, RTL, flow and checks of release 1.1 to hand. E1 to E5 come from
that review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A STATUS bit that was high while ERR_UNCORRECTABLE or ERR_PARITY was
       not 0 never fell in service. Both counters are read-only, saturate
       and return to 0 only at a core reset, which also clears the table, so
       after the first error the bit read 1 at every poll and could not tell
       that another scrub was due. Its source on the register side had no
       reset and was read before the first copy of the counters arrived, so
       the bit was unknown for about a dozen ``reg_clk`` cycles after a
       reset.
     - serious
     - No STATUS bit. A hit reports the uncorrectable way beside it with
       error, and CONTROL bit 0 (MASK_HIT_ERROR), read-write and cleared by
       the register reset, masks that error to give the results of release
       1.1. The bit crosses to ``clk`` through a two-flop synchroniser, and
       the interface specification states from which ``clk`` edge a result
       obeys a write.
     - ECO bench on the patched RTL, with hits beside a planted
       uncorrectable way in ``errors`` with the bit clear and set and written
       while lookups run, and CONTROL read back; the four-state reset run on
       the patched RTL
   * - E2
     - The bank has about 2,257 um2 of cells at 56.01% utilization against
       54% within 3 points, in a frozen outline, which leaves about 40 um2,
       or 1.8% of its cell area. Spares at 2% would give 57.1%, and each
       tie cell costs three quarters of a NAND2.
     - serious
     - The bank's spares, tie cells included, take at most about 1% of its
       cell area. Each level's share, mix and spacing of spares is stated
       and measured.
     - ``make check-util`` and the spare-cell table of the run record
       "Metal-only ECO", on the base
   * - E3
     - Spare flops with every input tied, the clock included. Placed before
       the chains are stitched, they stop the stitcher, which takes no flop
       without a clock. Added after it, they fail the floorplan check's scan
       coverage and the check after placement, as unclocked registers.
     - serious
     - Only D is tied. Each spare flop takes its clock from the ungated tree
       of its area (the core clock in the partitions, the register clock
       beside the register port), never from behind a gate, and is stitched
       into a chain. Spare flops count in the clock table and in the shift
       run.
     - ``make check-scan``, ``make check-clock`` and the floorplan check on
       the base
   * - E4
     - Every spare or tie pin that the change rewires is an M1 pin, reached
       by a V1 via with its M1 enclosure. A rule that nothing below M2 may
       change therefore fails on every connection, and loosened until it
       passes it proves nothing. A comparison of layouts of our own would
       also repeat a check that sign-off already makes.
     - serious
     - V1 is the first layer that the ECO may change, and M1 changes only by
       the enclosures of vias on existing pins. The proof is sign-off's
       frozen check at each changed level, started from the base's final
       database and keeping placement, base layers, pins and outline. No
       comparison of our own is written.
     - Sign-off's frozen check with placement and base_layers at each
       changed level, in its run with ``--release``, and its figures in the
       run record "Metal-only ECO"
   * - E5
     - With the bench and the model changed in place, the base's netlists
       fail the bench, whose ``errors`` run looks up keys that hit beside a
       planted uncorrectable way. With the new RTL in place of release 1.1's,
       a rebuild of the base at the release commit no longer has release
       1.1's function and cannot repeat the base's GDS.
     - serious
     - The RTL, the bench and the model in the tree stay release 1.1's, so
       the base rebuilds byte for byte from committed files and release
       1.1's bench passes on it. The new function and its bench are
       committed as patches, which the ECO build applies to a copy of the
       sources. The SRAM models are not patched.
     - ``make signoff`` at the release commit, rebuilding the base's GDS,
       the base's bench run, and the ECO bench on the patched copy
