RTL assertions put back
=======================

The RTL's internal assertions were dropped in commit ``7edbeb4`` because they fired from the
random start states of the sign-off's gate-level runs before any reset had acted. In those runs
one level is a netlist and the levels around it are RTL, and Verilator starts every register,
the reset synchronizers' too, from random values or all ones. A check held off only by
``rst_n !== 1'b1`` was live as soon as a random synchronizer read 1. We put concurrent
assertions back in the modules that own each hazard, nine modules in all, and arm them with
``checks_on``, the output of one small module (``emt_check_arm`` in ``rtl/common``) that each of
them instantiates on its own clock and reset. Inside it ``reset_seen`` is set at an edge where
the reset is low, and the output at a later edge where the reset is high again. Both flags are
declared with a start value of 0, which Verilator applies after its random fill, and only the
assertions read the output, so synthesis drops the module. Checks of the protocol are also off
while the reset is low. Checks that no port accepts a transfer in reset stay on through every
later reset.

The flags were first written out in each of the nine modules, twelve equal lines a copy. The
shared module replaced those copies with one instance line and the ``checks_on`` declaration
each, and it was added to ``design.json`` and ``designs/*.json``. The make include's source
lists take every file of ``rtl/common`` and needed no change. The first round of runs below,
with the copies (called "inline flags" in the tables), was of the working tree on top of
commit ``8286704``. Every figure called "shared module" is of the working tree on top of
commit ``53dc594``, with the shared module and the testbench case of the section Core reset
with the lanes ready. Both rounds ran in a clone of the repository with its own ``build/``.

Assertions and planted faults
-----------------------------

Each assertion was seen to fail once. ``make check-assertions`` applies each patch under
``tests/cases/assertions/`` to a fresh copy of the work tree, runs ``signoff run
signoff/emt_top.toml --only bench`` on it and looks for the expected label in the bench's logs
(``checks/assertions.mk``, ``tests/assertion_fault.sh``). With the shared module every patch
fired its assertion, ``15 of 15 planted faults fired their assertion``, where the first round
had 14 of 15. The last column gives the runs that fired in the second round, which are those of
the first round for every patch that fired then, and the first line that fired is quoted below
the table. No patch needed new
context, because every one of them changes a line above the checks.

.. list-table::
   :header-rows: 1
   :widths: 20 16 26 24 14

   * - Assertion
     - Module
     - Guards
     - Planted fault
     - Fired in
   * - ``first_op_quiet``
     - ``emt_engine``
     - A command's first bank op goes out only with no response outstanding, so every write of
       the previous command has executed (review row R3)
     - ``S_WAIT`` does not wait for ``quiet``
     - 7 runs, first ``collide``
   * - ``bucket_word_last``
     - ``emt_engine``
     - A colliding insert writes its bucket word only after all its keys and group words
     - The run's words stop after the first
     - ``collide``, ``fill8``, ``occupancy``
   * - ``slot_free``
     - ``emt_rob``
     - A response never lands in a slot that has not been released
     - A released slot stays marked in use
     - 11 runs
   * - ``head_flag``
     - ``emt_rob``
     - The head's stored flag matches the slot it points at
     - The flag misses a response landing in the release cycle
     - 10 runs
   * - ``head_in_order``
     - ``emt_rob``
     - The one-hot head and its index step together, so slots are released in request order
     - The index steps by two
     - all 12 runs
   * - ``queue_overrun``
     - ``emt_cmd_write``
     - A queue entry is written only with room for it, counted against the read pointer copy
     - The register port pushes without room
     - ``core_reset``
   * - ``queue_underrun``
     - ``emt_cmd_read``
     - The engine pops only an entry that the write pointer copy shows
     - The engine pops in every idle cycle
     - all 12 runs
   * - ``lane_quiet_in_reset``
     - ``emt_frontend``
     - No lane transfer while the front-end is in reset or in the table clear that follows it
     - Ready ignores the hold of the clear (``lane_quiet_in_clear.patch``). The ready pins stay
       high for one edge into a core reset (``lane_quiet_in_reset.patch``)
     - ``core_reset``, both patches
   * - ``regport_quiet_in_reset``
     - ``emt_regport``
     - No acknowledge and no queue entry from an access sampled in the register reset
     - An access sampled in reset is acknowledged
     - ``reg_reset``
   * - ``regport_no_push_in_flush``
     - ``emt_regport``
     - No push while the front-end reports a flush
     - The port ignores ``cmd_flushing`` and the front-end reports room during a flush
     - ``reg_reset``
   * - ``cmd_quiet_in_flush``
     - ``emt_cmd_write``
     - The insert queue takes no entry in the register reset or while pushes are held after it
     - ``cmd_flushing`` leaves out the held pushes
     - ``reg_reset``
   * - ``bank_quiet_in_reset``
     - ``emt_bank_input``
     - The bank's request register takes nothing in the bank's reset
     - The valid flop loads the request in reset
     - ``core_reset``
   * - ``queue_no_overflow``
     - ``emt_bank_queue``
     - A lookup queue never holds more than its 9 entries (review row R8)
     - Ready's threshold counts 11 entries
     - 8 runs, first ``basic``
   * - ``one_answer``
     - ``emt_bank_readback``
     - An east response never meets the bank's own in the west register (review row R19)
     - The table clear writes all four banks every cycle
     - all 12 runs

The register port and the front-end's lanes are the ports with a handshake. The bank's request
port has a valid alone, and its input register is checked. The read-back inputs of the bank and
the front-end and the ``relN`` pulses have no assertion of their own.

Lines from the bench logs, one for each patch::

   [2311000] %Error: emt_engine.sv:1080: Assertion failed in emt_tb.dut.u_frontend.u_engine.first_op_quiet: 'assert' failed.
   [2060000] %Error: emt_engine.sv:1083: Assertion failed in emt_tb.dut.u_frontend.u_engine.bucket_word_last: 'assert' failed.
   [1968000] %Error: emt_rob.sv:189: Assertion failed in emt_tb.dut.u_rob1.slot_free: 'assert' failed.
   [1923000] %Error: emt_rob.sv:190: Assertion failed in emt_tb.dut.u_rob1.head_flag: 'assert' failed.
   [1923000] %Error: emt_rob.sv:191: Assertion failed in emt_tb.dut.u_rob1.head_in_order: 'assert' failed.
   [8127000] %Error: emt_cmd_write.sv:278: Assertion failed in emt_tb.dut.u_frontend.u_cmd_queue.u_cmd_write.queue_overrun: 'assert' failed.
   [1086000] %Error: emt_cmd_read.sv:255: Assertion failed in emt_tb.dut.u_frontend.u_cmd_queue.u_cmd_read.queue_underrun: 'assert' failed.
   [4590000] %Error: emt_frontend.sv:371: Assertion failed in emt_tb.dut.u_frontend.lane_quiet_in_reset: 'assert' failed.
   [59294000] %Error: emt_frontend.sv:371: Assertion failed in emt_tb.dut.u_frontend.lane_quiet_in_reset: 'assert' failed.
   [5627000] %Error: emt_regport.sv:206: Assertion failed in emt_tb.dut.u_regport.regport_quiet_in_reset: 'assert' failed.
   [7899000] %Error: emt_regport.sv:207: Assertion failed in emt_tb.dut.u_regport.regport_no_push_in_flush: 'assert' failed.
   [38143000] %Error: emt_cmd_write.sv:280: Assertion failed in emt_tb.dut.u_frontend.u_cmd_queue.u_cmd_write.cmd_quiet_in_flush: 'assert' failed.
   [4530000] %Error: emt_bank_input.sv:51: Assertion failed in emt_tb.dut.u_bank0.u_input.bank_quiet_in_reset: 'assert' failed.
   [14790000] %Error: emt_bank_queue.sv:93: Assertion failed in emt_tb.dut.u_frontend.g_bank[0].u_bank_queue.queue_no_overflow: 'assert' failed.
   [44000] %Error: emt_bank_readback.sv:113: Assertion failed in emt_tb.dut.u_bank0.u_readback.one_answer: 'assert' failed.

The two ``lane_quiet_in_reset`` lines are of ``lane_quiet_in_clear.patch`` (4,590 ns) and
``lane_quiet_in_reset.patch`` (59,294 ns).

Core reset with the lanes ready
-------------------------------

In the first round ``lane_quiet_in_reset.patch`` did not fire, and every bench run passed with
it. The patch keeps the lanes' ready pins high for one edge after the front-end's registered
reset has fallen, which the specification forbids (no port behind a reset accepts a transfer
while it is in effect). The bench asserted a core reset in mid-traffic twice, and both times
ready was already low, once during a CLEAR command that fills the bank queues and once with
every key sent to bank 0. No lookup was offered with ready high at the edge where the reset
takes effect, and the lookup that such an edge takes is dropped by the reset anyway, so only
the assertion could have seen it.

The ``core_reset`` run now ends with three more core resets, after 40, 100 and 160 cycles of
lookups on both lanes with keys in every bank. Each is asserted in a cycle where both lanes
offer a lookup and show ready, and the lanes keep offering through the reset and the clear that
follows. The lookups taken at the first three edges are dropped with the rest in flight, the
first ready edge after the clear must take a lookup, the flush must set no sticky bit, and every
lookup after the clear must miss. The bench checks the ports in two ways, both from the
specification's rule that a reset takes effect within four edges after the pin falls:

- a lookup taken at the fourth or a later edge that samples ``rst_n`` low is an error, in every
  run;
- both lanes must show ready low for the fourth edge of a mid-traffic core reset, and from then
  until 256 edges after the pin rises. This window used to begin two edges later.

On the RTL as it stands each of the three resets takes two lookups at each of the first three
edges (``lookups taken at reset edges 1 to 3: 2 2 2``) and the run passes. The
``core_reset`` run's simulated time grew from 58 us to 66 us, and the twelve runs of the top's
bench took 7.8 s of simulation together (``rtl_simulation_s`` of the top's bench run).

To see the bench's own checks fail, the top's bench ran once more on a copy of the tree with
``lane_quiet_in_reset.patch`` applied and the ``lane_quiet_in_reset`` assertion removed. Only
``core_reset`` failed, with six errors, two for each of the three resets::

   FAIL  bench        15 of 16 items passed, 28 s
   ERROR 59293.954 ns: lane ready 1 1, 0 edges into the core reset's not-ready window
   ERROR 59294.426 ns: lane 0 took a lookup at edge 4 of a core reset, after the reset took effect

With the assertion in place the ready check reports first and the assertion ends the run at the
next edge.

Unknown resets
--------------

The first form of the flags, ``reset_seen <= reset_seen || !rst_n``, failed ``make
check-reset``, the four-state run of the whole RTL: ``queue_no_overflow`` in every bank queue
and ``one_answer`` in banks 0 to 2 failed at the second edge. The front-end's and the banks'
reset pin registers start unknown, the flags took the unknown value, and an unknown ``disable
iff`` does not disable. The flags are now set only under an ``if``, which an unknown reset does
not take. ``make check-reset`` passed in both rounds with no assertion failing, the second time
on the shared module (``reset run: 0 unknown control outputs, 48 results, 2 register
acknowledges``, ``RESET PASS``).

Synthesis
---------

``make synth-bank synth-frontend synth-top`` with ``NUM_CORES=4`` in the clone gave netlists
byte-identical to the signed-off ``build/emt_*/synth.v`` in both rounds, and so did the same
targets on an unchanged clone of ``8286704``:

================  ================================================================
Level             SHA-256 of ``synth.v``, signed off, inline flags and shared module
================  ================================================================
``emt_bank``      ``8d43dfb9e77467d825c8ddc0551afdc34fa2edf3073f9209d6af92d06a2a05d2``
``emt_frontend``  ``a5f5e67ca3793ac1815056bbcabf99d44333eb7c4672ea9e3d6c592886c10124``
``emt_top``       ``4f3e2b3d19a64c6afe9e9cccf058b81f6772441eaaeeb42e21bb69368a263835``
================  ================================================================

Synthesis passes over concurrent assertions and warns once for each flag that cells keep no
start value. With the copies that was 4 warnings in the bank's log, 10 in the front-end's and
6 in the top's. With the shared module it is 2 in each, both naming ``emt_check_arm``, which
is read once for all its instances. No flag reaches the netlist, because nothing but the
assertions reads ``checks_on``. The flat reference that ``make equiv-bank`` proves the placed
bank against (``build/emt_bank/equiv/in/ref.v``, SHA-256 ``61c97447...a8ee3d52``) is the same
file in both rounds and on ``8286704``. Its findings file lists ``reset_seen``,
``reset_done``, ``armed`` and ``checks_on`` among the unread wires.

Testbench, coverage and mutants
-------------------------------

``signoff run signoff/NAME.toml`` in the clone, ``-j 4``, with ``--only design,bench``, then
``--only coverage,mutants`` and ``--only gatesim``, each with its own output folder. The
figures "signed off" are those of the levels' last whole sign-off runs (README, Targets and
results).

===============  ==================  ==================  ==================
Lines            Signed off          Inline flags        Shared module
===============  ==================  ==================  ==================
bank             100% (209 of 209)   100% (223 of 223)   100% (216 of 216)
front-end        97.69% (1015/1039)  97.77% (1050/1074)  97.71% (1022/1046)
top              98.36% (1441/1465)  98.43% (1504/1528)  98.37% (1448/1472)
===============  ==================  ==================  ==================

===============  ==================  ==================  ==================
Branches         Signed off          Inline flags        Shared module
===============  ==================  ==================  ==================
bank             100% (44 of 44)     100% (52 of 52)     100% (48 of 48)
front-end        97.01% (389/401)    97.15% (409/421)    97.04% (393/405)
top              97.62% (534/547)    97.77% (570/583)    97.64% (538/551)
===============  ==================  ==================  ==================

The arming logic adds covered lines and branches only. The shared module counts once for all
its instances, so it adds 7 lines and 4 branches at each level. The copies added 7 and 4 each
(14 and 8 in the bank, 35 and 20 in the front-end, 63 and 36 in the top). The uncovered lines and branches, 24 and 12 in the front-end and 24 and 13 in the top,
are the same in all three columns, and ``coverage/uncovered.txt`` is the same file in both
rounds.

===============  ==============  ==============  ==============
Mutants          Signed off      Inline flags    Shared module
===============  ==============  ==============  ==============
bank             30 of 30        30 of 30        30 of 30
front-end        27 of 30        27 of 30        27 of 30
top              26 of 30        26 of 30        26 of 30
===============  ==============  ==============  ==============

===============  ==============  ==============  ==============
Control mutants  Signed off      Inline flags    Shared module
===============  ==============  ==============  ==============
bank             19 of 20        19 of 20        19 of 20
front-end        16 of 20        16 of 20        16 of 20
top              15 of 20        15 of 20        15 of 20
===============  ==============  ==============  ==============

The shared module's round drew the same mutants as the inline flags' round, at every level,
with the same verdicts. Only the name that the mutant list gives a reset or clock net changed
where that net now also reaches an ``emt_check_arm`` instance, for example the bank's survivor
(``emt_bank_compare.sv:97``, stuck at 1 in ``if (!rst_n)``) now reads
``u_input.u_check_arm.rst_n`` where it read ``u_access.rst_n``. Three of the bank's mutants
that hung in the first round now fail a check first (``emt_bank.sv:128`` ``reset_n`` stuck at 1
and stuck at 0, ``emt_bank_input.sv:35`` ``u_input.lane`` stuck at 1), and one still hangs. As
in the first round, the front-end's and the top's draws are those of the whole runs. In the
bank's draw one mutant of the same statement moved to another bit
(``u_correct.stage9_raw[399]`` stuck at 1 became ``stage9_raw[15]``, both caught), and an
unchanged clone of ``8286704`` drew bit 399 again, so the added lines moved it. Some mutants
that were caught by a result check in the whole runs now stop at an assertion or hang first.

Every bench run passes at every level with the assertions live and the new ``core_reset``
case: ``design`` 14 of 14 items, ``bench`` 15 of 15 (bank) and 16 of 16 (front-end, top), with
``lookup_rate_pct`` 99.85, ``latency_cycles`` 13, ``occupancy_first_refusal`` 3530 and
``occupancy_held`` 3799, as in ``runs/signoff.csv``. The twelve runs took 7.8 s (top), 9.5 s
(front-end) and 10.6 s (bank) of simulation together (``rtl_simulation_s``).

Gate-level runs
---------------

``--only gatesim`` runs every bench run on ``synth.v`` and the final netlist, from three random
starts and from all ones. The final DEFs are the signed-off ones, linked read-only into the
clone's ``build/``, and the netlists are the clone's own, byte-identical to the signed-off
ones. In the bank's runs the front-end and the top are RTL with their assertions, and in the
top's runs both partitions are.

===============  ============================  ====================  ====================
Level            gatesim, both rounds          Time, inline flags    Time, shared module
===============  ============================  ====================  ====================
bank             PASS, 24 of 24 items          318 s                 285 s
top              PASS, 24 of 24 items          349 s                 320 s
front-end        PASS, 24 of 24 items          561 s                 491 s
===============  ============================  ====================  ====================

To see that the flags are what holds the checks off, the bank's gatesim was run once more in
the first round on a copy of the work tree whose assertions were held off by ``!rst_n`` alone,
as before ``7edbeb4`` (``disable iff (!checks_on || !rst_n)`` made ``disable iff (!rst_n)``,
and the port checks left on at all times). It failed 24 of 24 items, every one from the
all-ones start and at time 0, and passed from the three random starts::

   FAIL  gatesim      0 of 24 items passed, 249 s
   fail synth/test=basic: fails from ones: %Error: emt_rob.sv:201: Assertion failed in emt_tb.dut.u_rob0.head_in_order: 'assert' failed.

From all ones the top's reset synchronizer reads 1 at the first edge, and the reorder buffer's
one-hot head, all ones, does not match its index. This run was not repeated with the shared
module, whose flags start and move exactly as the copies did.

Not run
-------

- Whole sign-off runs. The RTL files changed, so each partition needs a whole run on this RTL
  before the top's ``levels`` check can pass again. The ``rtl``, ``equiv``, ``structure`` and
  ``crossings`` checks were not run on the new RTL; the netlists are unchanged.
- ``make ci`` as a whole. Its lock, design, bench, coverage and mutant steps were run as above,
  the placement, equivalence and early sign-off steps were not.
- The planted faults were run on the top's bench configuration only, which runs the same bench
  as the partitions' configurations.
- ``make check-bad`` as a whole. Only its reset case was repeated, by hand with the same
  four-state command on a copy of ``rtl/`` with ``rob_entry_valid_no_reset.patch``: it still
  fails as it must (exit 1, ``unknown control output`` from 1,064 ns on), and the reorder
  buffer's ``slot_free`` assertion now fails in it too.
- The RTL freeze record still lists the missing assertions among its known weaknesses, as it
  stood at the freeze.
