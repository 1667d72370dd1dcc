Murphi models of the flush handshake and the bank pipeline
==========================================================

``make model`` builds and runs the two Murphi models in ``model/murphi/`` with rumur
2025.02.02 (C output compiled with ``-O2 -mcx16``, 4 threads). The flush model holds the
register side, the two-clock insert queue at 2 entries with 2-bit pointers and counts, the
engine taking and completing commands, software reading the completion count, and both
resets, with up to 6 commands and 2 resets of each domain. The pipeline model holds one bank
cycle by cycle (input register, bucket, indirection and key SRAM stages, one output stage),
2 buckets, 3 indirection words, 3 rows of 2 ways and 5 keys, with a lookup of any key or none
offered every cycle while the engine runs a simple insert and two colliding inserts. Each
model has switches that put back an earlier or weaker rule, and ``make model`` requires each of
those to fail.

==================================  ========  ====  =============================================
run                                 states    time  first error
==================================  ========  ====  =============================================
flush                               2,278,011 5 s   none
flush, OLD_POINTER_RESET            427       0 s   commands discarded without the discard flag
flush, EARLY_RESUME                 16,375    0 s   queue holds more than its depth
flush, CORE_RESET_CLEARS_COUNTS     1,696     0 s   queue holds more than its depth
flush, POP_AT_TAKE                  5,274     0 s   aborted command lost without the discard flag
flush, PUSH_IN_CORE_RESET           35        0 s   push taken between a core reset and its flush
pipeline                            273,380   3 s   none
pipeline, COMMIT_FIRST              127,910   5 s   lookup saw a mix of old and new bucket
pipeline, EARLY_RELEASE             273,380   13 s  none
pipeline, NO_DRAIN                  216,860   11 s  none
==================================  ========  ====  =============================================

Runs with a switch use one thread, so their first counterexample does not change from run to
run. The two passing runs with a switch take longer for that reason. Each model also has cover
points that must be reached for a pass: in the flush model a state with every command executed
or discarded after both kinds of reset (reached 19,126 times), and in the pipeline model the end
with every insert acknowledged and the bank empty.

Flush handshake
---------------

The first version of the handshake failed in the model in four ways, each now a rule of the
model. The register side's copies of the read pointer and the completion count can still show
pre-flush values when ``flush_req`` falls, because the clk side clears them only after it sees
``flush_ack``, so the register side refuses pushes until both copies read zero
(with ``EARLY_RESUME`` a stale read pointer copy of 1 against a cleared write pointer makes the
queue look three entries full, and other traces show software reading a completion with
nothing pushed). A core reset must
not clear the read pointer or the completion count, or the register side counts free entries
from a stale copy and overfills the queue (``CORE_RESET_CLEARS_COUNTS``). The read pointer
moves when a command completes, so a command aborted by a core reset is still queued and the
flush flags it as discarded (``POP_AT_TAKE`` loses it silently). The clk side raises
``flush_req`` only while it sees ``flush_ack`` low, because a core reset can cut a handshake
short and leave the old answer standing.

The register side sees the core reset as a level of its own and refuses pushes from then until
a flush has ended after its answer to the request that follows the clear. With
``PUSH_IN_CORE_RESET`` it takes pushes until it sees ``flush_req``, as the RTL once did, and the
model finds a push during the reset in 35 states. The model lets the reset's end cross only once
the copy of ``flush_req`` reads low, which the RTL has for a core reset of at least six ``clk``
edges. The figures above come from a run with 2 threads.

The model also needs two waits that the RTL must provide: the clear after a core reset and a
hold-off after a register reset must each outlast a round trip through the synchronisers. With
a register reset that clears the write pointer at once (``OLD_POINTER_RESET``), the pointer can
cross ahead of the flush request. Searching on past the first error gave 76 traces of a command
executed twice, 48 of an entry executed that was never written, 21 of a discarded command
executed and 15 deadlocks.

Bank pipeline
-------------

Every lookup saw one whole bucket version, lookups issued after an acknowledge saw the new
version, and the third insert reused the row and word that the second had released while
lookups of the old bucket were still in flight (a cover point for such a lookup was reached
4,572 times). Writing the bucket word before a colliding insert's keys and group entries fails
as soon as the engine leaves a gap between its writes. Releasing at the commit's issue, or
starting the next command without waiting for the last responses, still passes in one bank,
because the pipeline is in order and the next allocation waits for a probe response behind
every lookup of the old bucket. The specification keeps the stronger rules for clears, raw
writes and several banks, which this model does not hold.

What the models leave out
-------------------------

The pipeline model has one bank, tag widths 0 and 1 at one offset, and no clear, raw op, ECC
or parity error, overflow refusal or rewrite of an existing key. It merges the three stages
after the key read. The flush model leaves out the table and the Gray coding itself. It also
leaves out values still in flight after their source has moved on, which the two waits above
and the slow register clock rule out.
