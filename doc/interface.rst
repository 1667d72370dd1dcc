==================================
Badger-EMT interface specification
==================================

Badger-EMT is a 4,096-entry exact-match table for one packet pipeline.
Two lanes on the core clock ``clk`` each offer one lookup per cycle with a
96-bit key and an 8-bit request tag, and get back hit, error, a 24-bit result
and the tag, in request order per lane. The table is filled through a 32-bit
register port on ``reg_clk``, which is asynchronous to ``clk``. Each register
port command is pushed into an insert queue, and the insert engine on ``clk``
executes the commands one at a time. How the table is organised and built is
described in the Badger-EMT specification. Field positions, op codes and
widths below are those of the package ``emt_pkg``, for ``WAYS`` = 4.


Top-level ports
===============

The top module is ``emt_top``. Ports named ``lkpN_*`` and ``resN_*`` exist
for both lanes, N = 0 and 1.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 943 ps
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 4 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register reset, active low
   * - ``lkpN_valid``
     - in
     - 1
     - clk
     - Lookup request
   * - ``lkpN_ready``
     - out
     - 1
     - clk
     - The lane takes a request while high, registered
   * - ``lkpN_key``
     - in
     - 96
     - clk
     - Key
   * - ``lkpN_tag``
     - in
     - 8
     - clk
     - Request tag, returned with the result
   * - ``resN_valid``
     - out
     - 1
     - clk
     - Result valid for one cycle, registered, no backpressure
   * - ``resN_hit``
     - out
     - 1
     - clk
     - The key is in the table
   * - ``resN_error``
     - out
     - 1
     - clk
     - A stored word on the lookup's path was bad (see Lookup results)
   * - ``resN_result``
     - out
     - 24
     - clk
     - Result stored with the key, 0 unless hit
   * - ``resN_tag``
     - out
     - 8
     - clk
     - The request's tag
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Register access request
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - reg_clk
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - Access done, a one-cycle pulse, registered
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid while ``reg_ack`` is high, registered
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

Pin timing and the scan chains are given in the specification, sections
Clocks and budgets and Scan.


Lookups
=======

A request transfers at a ``clk`` edge where ``lkpN_valid`` and
``lkpN_ready`` are both high. A request that meets ``lkpN_ready`` low is not
taken, and the lane may hold it or change it. Ready is registered and never
depends on ``lkpN_valid`` in the same cycle.

Results come back on the same lane in request order, at most one per cycle,
with ``resN_tag`` equal to the request's tag. The lane cannot refuse a result.
There is no order between the two lanes. Without contention, the result is
registered 11 edges after the accepting edge for a key in bank 0 or 1 and 13
edges after it for a key in bank 2 or 3. The bank is bits [1:0] of the key's
CRC-32C. For example, a key accepted at edge 100 that hashes to bank 3 has
``resN_valid`` high after edge 113. A request that waits in a bank queue
comes back later, but never out of order. Each bank takes one request a
cycle, engine ops first, then its lookups in the order the lanes accepted
them, a same-cycle pair in either order, so a lookup's latency grows by the
cycles it waits.

Ready is low while a core reset or the table clear that follows it runs, and
while the front-end's in-flight count says that one more request might not
find room in a bank queue or in the lane's 32-entry reorder buffer. The rule
and its numbers are given in the specification, section Ready.

Lookup results
--------------

A lookup reads the key's bucket word, then the group entry of the key's tag,
then one key row, and compares the corrected key of every valid way of that
group. The outcome is the first row of the table below that applies.

.. list-table::
   :header-rows: 1
   :widths: 52 8 8 32

   * - Case
     - hit
     - error
     - result
   * - Bucket word parity bad
     - 0
     - 1
     - 0
   * - Collision vector bit of the key's tag clear
     - 0
     - 0
     - 0
   * - Group entry parity bad
     - 0
     - 1
     - 0
   * - A valid way that is not uncorrectable holds the key after correction,
       and another valid way is uncorrectable
     - 1
     - 1
     - That way's result after correction (the lowest such way)
   * - A valid way that is not uncorrectable holds the key after correction
     - 1
     - 0
     - That way's result after correction (the lowest such way)
   * - No such way, and some valid way is uncorrectable
     - 0
     - 1
     - 0
   * - No such way, no valid way uncorrectable
     - 0
     - 0
     - 0

A hit with error still returns the right result, from a way that was read
correctly, and tells that another slot of the key's group can no longer be
read. The router's firmware takes it as the sign that the group needs a
scrub. With CONTROL bit 0 (MASK_HIT_ERROR) set, the error of a hit is masked
and that row reads hit 1, error 0, as in release 1.1. The other rows are the
same with the bit set or clear, and neither the counters nor the insert
engine's read-back depend on it. Two valid ways can hold the same key only
after raw writes, and the lowest way then wins. A lookup also adds to the
counters described under Counters.


Register port
=============

Handshake
---------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable. The port takes the access at the first ``reg_clk``
edge at which it samples ``reg_req`` high, and answers with ``reg_ack`` high
for exactly one cycle, with ``reg_rdata`` valid in that cycle for a read. The
access is done at the edge where the requester sees ``reg_ack`` high, and a
write has taken effect by then. At that same edge the requester may present
the next access, keeping ``reg_req`` high with new fields, or drop
``reg_req``. The port never
acknowledges in two consecutive cycles, so the full rate is one access per two
``reg_clk`` cycles.

Most accesses are answered in the cycle right after the edge that takes them,
as in the table below. A CMD write that pushes a command is answered once its
entries are in the queue, two cycles later than that for one entry and three
for a RAW_WRITE, so that the next push already sees the room it used. A
refused CMD write is answered at once. After a register reset, a read of a
lookup counter waits until the first copy of the counters has arrived, which
is at most 16 ``reg_clk`` cycles after the pin rises while the core runs.
From four ``clk`` cycles plus four ``reg_clk`` cycles after ``rst_n`` falls
until the first copy after the core reset, a counter read waits for nothing,
with or without a register reset before it, and is answered like any other
read (see Counters).

.. list-table:: Two writes at the full rate
   :header-rows: 1
   :widths: 12 10 16 10 52

   * - Edge
     - reg_req
     - reg_addr
     - reg_ack
     - After the edge
   * - 0
     - 1
     - 0x00
     - 0
     - The requester presents a write of KEY0
   * - 1
     - 1
     - 0x00
     - 1
     - The port has sampled the access and acknowledges it
   * - 2
     - 1
     - 0x01
     - 0
     - KEY0 is written, and the requester presents a write of KEY1
   * - 3
     - 1
     - 0x01
     - 1
     - The port acknowledges the KEY1 write
   * - 4
     - 0
     -
     - 0
     - KEY1 is written, and the requester drops ``reg_req``

The column ``reg_req`` gives the level after the edge, as driven by the
requester, and ``reg_ack`` the level driven by the port. While the register
reset is in effect the port gives no acknowledge (see Resets).

Register map
------------

Addresses are word addresses on ``reg_addr``. Reads of addresses not listed
return 0 and writes to them are ignored, as are writes to read-only
registers. Every access is acknowledged. The reset column gives the value
after the reset that clears the register.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - KEY0
     - rw
     - 0, register
     - Key bits [31:0] for INSERT
   * - 0x01
     - KEY1
     - rw
     - 0, register
     - Key bits [63:32]
   * - 0x02
     - KEY2
     - rw
     - 0, register
     - Key bits [95:64]
   * - 0x03
     - CMD
     - w, reads 0
     -
     - Writing it pushes a command (see Commands)
   * - 0x04 to 0x07
     - RAW_WDATA0 to 3
     - rw
     - 0, register
     - 128-bit data for RAW_WRITE, RAW_WDATA0 holds bits [31:0]
   * - 0x08 to 0x0B
     - RAW_RDATA0 to 3
     - r
     - 0, flush
     - Data of the last completed RAW_READ, RAW_RDATA0 holds bits [31:0]
   * - 0x0C
     - PUSHED
     - r
     - 0, flush
     - [15:0] commands accepted into the queue since the last flush
   * - 0x0D
     - COMPLETED
     - r
     - 0, flush
     - [15:0] commands completed since the last flush
   * - 0x0E
     - STATUS
     - r, w1c on [6:0]
     - 0, register
     - Sticky event bits and live state, below
   * - 0x0F
     - LAST_RESULT
     - r
     - 0, flush
     - [2:0] result code of the last completed command, [31:16] its number
   * - 0x10
     - ERR_CORRECTED
     - r
     - 0, core
     - Lookups in which a valid way was corrected
   * - 0x11
     - ERR_UNCORRECTABLE
     - r
     - 0, core
     - Lookups in which a valid way was uncorrectable
   * - 0x12
     - ERR_PARITY
     - r
     - 0, core
     - Lookups that met a bad bucket word or group entry
   * - 0x13
     - LOOKUPS
     - r
     - 0, core
     - Lookups completed
   * - 0x14
     - HITS
     - r
     - 0, core
     - Lookups that hit
   * - 0x15
     - CONTROL
     - rw
     - 0, register
     - [0] MASK_HIT_ERROR, below

"Register" means the register reset clears the value, "core" the core reset,
and "flush" the end of the flush that either reset starts (see Resets).
Bits that a register's row does not name read 0.
Commands are numbered from 1 after each flush. A command's number is the
value that PUSHED reads right after its push, and it has completed when
COMPLETED has reached that number. PUSHED and COMPLETED are 16-bit counts that
wrap, so software compares them modulo 2^16 with at most 32,768 commands
outstanding.

STATUS
------

Bits 0 to 6 are sticky. Each is set by its event and cleared by writing 1 to
it. Bits 8 and 22:16 show live state. Other bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Set when
   * - 0
     - An INSERT was refused because its bucket already held eight keys (code 2)
   * - 1
     - An INSERT was refused for lack of space (code 3)
   * - 2
     - A command was refused because it read an uncorrectable key slot or a bad
       bucket or group word (code 4)
   * - 3
     - A flush discarded commands that had been pushed and not completed
   * - 4
     - A push was refused because the queue had no room for the whole command
   * - 5
     - A push was refused because a flush was in progress
   * - 6
     - A push was refused because its opcode is unknown
   * - 8
     - Live: a flush is pending or in progress
   * - 22:16
     - Live: free queue entries, 0 to 64, and 0 during a flush

Bits 0 to 3 are set when the event reaches the register side, which is a few
``reg_clk`` cycles after the engine or the flush caused it and no later than
the COMPLETED value that reports the command.

CONTROL
-------

CONTROL holds one bit. Bits 31:1 read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - When set
   * - 0
     - MASK_HIT_ERROR: a lookup that hits returns error 0 even when another
       valid way of its group is uncorrectable, as in release 1.1 (see Lookup
       results)

A write of CONTROL takes effect at the ``reg_clk`` edge at which ``reg_ack``
rises, and the bit reaches the lanes' result registers through a two-flop
synchroniser on ``clk``. A result registered at the fourth rising ``clk``
edge after that ``reg_clk`` edge or later obeys the new value, one registered
at the first or second edge obeys the old value, and one at the third may
obey either.

The bit is applied as a result leaves its lane's reorder buffer, so it
depends on when the result is released and not on when the lookup was
accepted, and both lanes change at the same edge. At the specified clocks the
fourth ``clk`` edge comes less than 3.8 ns after the write's ``reg_clk`` edge,
so every result registered after the next access has been acknowledged obeys
the new value.

Counters
--------

The five lookup counters (0x10 to 0x14) count lane lookups only, not the
engine's own reads. They are 32 bits wide and saturate at 2^32 - 1. A valid
way is a way in the mask of a group entry with good parity, under a bucket
word with good parity whose vector bit for the tag is set. One lookup adds at
most 1 to each counter, so a lookup that finds one corrected way and one
uncorrectable way adds 1 to ERR_CORRECTED and 1 to ERR_UNCORRECTABLE. An
error in the overall parity bit of a slot alone counts as corrected. So does
a single error in one of the Hamming bits h0 to h6.

The counters are kept on ``clk`` and copied to the register side. A read
returns one value that the counter held, with every bit from the same count.
Once no lookup has completed for 16 ``reg_clk`` cycles, a read returns the
exact count. A core reset clears the copy. A read taken four ``clk`` cycles
plus four ``reg_clk`` cycles after ``rst_n`` falls, or later, returns 0 until
the first copy after the reset has arrived, which is long before the table
clear ends and the lanes take lookups again.


Commands
========

Writing CMD pushes one command. For an INSERT the key comes from KEY0 to KEY2
as they stand at the write, and for a RAW_WRITE the data comes from
RAW_WDATA0 to 3. Those registers keep their values, so they can be reused for
the next command.

.. list-table:: CMD word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:28
     - Opcode
   * - 23:0
     - INSERT: the result to store with the key
   * - 13:0
     - RAW_READ and RAW_WRITE: the raw address
   * - others
     - Ignored, written as 0

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 10 16 12 62

   * - Code
     - Name
     - Entries
     - Action
   * - 1
     - INSERT
     - 1
     - Insert the key with its result, or rewrite the result of a key already
       present
   * - 2
     - CLEAR
     - 1
     - Write every bucket word of every bank to 0 and free every row and
       indirection word
   * - 3
     - RAW_READ
     - 1
     - Read one stored word into RAW_RDATA, as stored
   * - 4
     - RAW_WRITE
     - 2
     - Write RAW_WDATA into one stored word, as given
   * - others
     -
     - 0
     - Refused with STATUS[6], never queued

A raw address names one word of one memory. Raw reads and writes take the
stored bits as they are, with no parity or check bit computed or checked, so
they can plant errors for test. They do not change the engine's free maps,
so a raw write into a live table can leave it inconsistent. Memory codes from
2 + WAYS up name no memory. A raw command with such a code does nothing and
completes with code 6, and RAW_RDATA is then not specified.

.. list-table:: Raw address
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 7:0
     - Index: bucket, indirection word or key row
   * - 11:8
     - Memory: 0 bucket (34 bits), 1 indirection (32 bits), 2 + w key slot of
       way w (128 bits)
   * - 13:12
     - Bank

RAW_RDATA and RAW_WDATA hold the word right-aligned, so a bucket word is
RAW_RDATA0 with bits [33:32] in RAW_RDATA1[1:0], and the unused bits read 0.
The word formats are given in the specification, section Word formats.

Pushes
------

A push is checked in this order: an unknown opcode is refused (STATUS[6]), a
push during a flush is refused (STATUS[5]), and a push for which the queue
lacks room for the whole command is refused (STATUS[4]). A refused push
queues nothing and leaves PUSHED alone. An accepted push adds 1 to PUSHED
and writes its entries, and the queue's write pointer moves past all of them
at once, so the queue holds the whole command or none of it. A RAW_WRITE is
pushed as its two entries in consecutive ``reg_clk`` cycles, the address
entry first and the data entry second. The pointer that the engine sees
follows the write pointer one entry per ``reg_clk`` cycle, so the engine may
take the address entry a ``reg_clk`` cycle before the data entry becomes
visible, and then waits for it. It never runs one without the other.

.. list-table:: Queue entry (128 bits)
   :header-rows: 1
   :widths: 22 78

   * - Entry
     - Contents
   * - INSERT
     - [127:124] opcode, [119:96] result, [95:0] key
   * - CLEAR
     - [127:124] opcode
   * - RAW_READ, RAW_WRITE address entry
     - [127:124] opcode, [13:0] raw address
   * - RAW_WRITE data entry
     - RAW_WDATA, all 128 bits

Result codes
------------

Each command that the engine completes adds 1 to COMPLETED and leaves its
code and number in LAST_RESULT. LAST_RESULT always holds the code and the
number of the same command.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Code
     - Name
     - Meaning
   * - 0
     - inserted
     - New key stored
   * - 1
     - updated
     - The key was present, its result is rewritten
   * - 2
     - refused, overflow
     - The bucket already holds eight keys
   * - 3
     - refused, no space
     - No tag select fits the bucket's keys in free rows and words
   * - 4
     - refused, bad word
     - The command read an uncorrectable key slot, a bucket or group word with
       bad parity, or a word outside its format, and changed nothing
   * - 5
     - cleared
     - CLEAR done
   * - 6
     - raw done
     - RAW_READ or RAW_WRITE done
   * - 7
     - discarded
     - Discarded by a flush

A discarded command never completes, so code 7 never appears in LAST_RESULT.
The register side reports discards by STATUS[3], and the reference model and
the testbench use code 7 for their own record of the command.

An INSERT decides in this order. A key found by the engine's lookup gives
code 1, even when another way of its group is uncorrectable. Otherwise a
lookup that met a bad word (bucket parity, group parity or an uncorrectable
valid way) gives code 4, before the count is looked at. Then a bucket with
eight keys gives code 2. A collision whose groups hold a bad word gives code
4, code 3 follows when no tag select fits, and code 0 otherwise. Only the
bucket's own group entries and valid ways count; other ways of the rows read
are not checked. Besides parity, the engine takes as bad a bucket word with a
tag width above 4 and a group entry with a valid or spare bit set from way
``WAYS`` up. Only a raw write can make such words, and lookups check parity
alone. A lookup through a bucket word with a tag width above 4, or whose run
passes word 255, returns an unspecified hit, error and result.

Example
-------

To insert key 0x0A010203_C0A80007_C00001BB with result 0x012345, software
writes KEY0 = 0xC00001BB, KEY1 = 0xC0A80007, KEY2 = 0x0A010203 and
CMD = 0x10012345. It reads PUSHED, which now gives the command's number, say
7. A refused push would have left PUSHED alone and set one of STATUS[6:4]. It
then polls COMPLETED until it reads 7 or more. If STATUS[8] reads 1, or
PUSHED reads less than 7, a flush has restarted the numbering. The command
then completed unless STATUS[3] is set, and if it is set software pushes the
command again once STATUS[8] reads 0. LAST_RESULT reads 0x00070000 if no
later command has completed, which is number 7 with code 0. From that point, every lookup that
a lane accepts finds the key.


Partition ports
===============

Every partition port is registered inside the partition next to its pin.
Partitions receive their resets already synchronised, as synchronous active
low inputs.

Front-end
---------

The front-end ``emt_frontend`` (instance ``u_frontend``) hashes and queues
the lookups, dispatches them to the banks, runs the insert engine and holds
the insert queue with its flush logic. Ports named ``lkpN_*`` and ``relN``
exist for both lanes, and ``bankB_*`` for B = 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clk
     - Core clock and its synchronised reset
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1
     - reg_clk
     - Register clock and its synchronised reset
   * - ``lkpN_valid``
     - in
     - 1
     - clk
     - From the top pin, with no register in the top
   * - ``lkpN_key``
     - in
     - 96
     - clk
     - From the top pin
   * - ``lkpN_tag``
     - in
     - 8
     - clk
     - From the top pin
   * - ``lkpN_ready``
     - out
     - 1
     - clk
     - Lane ready, registered
   * - ``relN``
     - in
     - 1
     - clk
     - One pulse per result that the top releases on the lane, registered in
       the top
   * - ``bankB_req_valid``
     - out
     - 1
     - clk
     - Dispatch register valid
   * - ``bankB_req_op``
     - out
     - 4
     - clk
     - Bank op code
   * - ``bankB_req_addr``
     - out
     - 8
     - clk
     - Bucket, indirection word or row
   * - ``bankB_req_way``
     - out
     - 3
     - clk
     - Way for WRITE_KEY
   * - ``bankB_req_data``
     - out
     - 128
     - clk
     - LOOKUP and PROBE: [95:0] key, [111:96] tag source. Writes: the word,
       right-aligned
   * - ``bankB_req_lane``
     - out
     - 1
     - clk
     - Lane of a lookup
   * - ``bankB_req_rob``
     - out
     - 5
     - clk
     - Reorder buffer slot of a lookup
   * - ``bankB_req_tag``
     - out
     - 8
     - clk
     - Request tag of a lookup
   * - ``rb_valid``, ``rb_op``, ``rb_hit``, ``rb_way``, ``rb_half``,
       ``rb_bucket``, ``rb_indir``, ``rb_row``
     - in
     - 1, 4, 1, 3, 1, 34, 32, 512
     - clk
     - Read-back from ``u_bank0``
   * - ``cmd_valid``
     - in
     - 1
     - reg_clk
     - One queue entry this cycle
   * - ``cmd_last``
     - in
     - 1
     - reg_clk
     - Last entry of the command, the write pointer moves only then
   * - ``cmd_data``
     - in
     - 128
     - reg_clk
     - Queue entry
   * - ``cmd_space``
     - out
     - 7
     - reg_clk
     - Free entries, 0 while flushing
   * - ``cmd_flushing``
     - out
     - 1
     - reg_clk
     - Flush pending or in progress
   * - ``cmd_pushed``
     - out
     - 16
     - reg_clk
     - PUSHED
   * - ``cmd_completed``
     - out
     - 16
     - reg_clk
     - COMPLETED, synchronised
   * - ``cmd_result``
     - out
     - 19
     - reg_clk
     - LAST_RESULT, [2:0] code and [18:3] number
   * - ``cmd_status``
     - out
     - 4
     - reg_clk
     - Event pulses for STATUS[3:0]: [0] overflow, [1] no space, [2] bad word,
       [3] discarded
   * - ``raw_rdata``
     - out
     - 128
     - reg_clk
     - RAW_RDATA, held, and stable once COMPLETED covers the raw read
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     -
     - Scan chains, chain 5 on ``reg_clk``

The top's register port decodes the register map, keeps KEY, RAW_WDATA and
CONTROL, checks ``cmd_flushing`` and ``cmd_space`` before a push, drives
``cmd_valid``, ``cmd_last`` and ``cmd_data``, and keeps the sticky STATUS bits
from the ``cmd_status`` pulses and its own refusals.

Bank
----

The bank ``emt_bank`` (instances ``u_bank0`` to ``u_bank3``) holds one
quarter of the table and executes one op per cycle in a fixed pipeline.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 12 50

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - south
     - Core clock and its synchronised reset
   * - ``req_valid``
     - in
     - 1
     - north
     - Op valid
   * - ``req_op``
     - in
     - 4
     - north
     - Op code, below
   * - ``req_addr``
     - in
     - 8
     - north
     - Bucket, indirection word or row
   * - ``req_way``
     - in
     - 3
     - north
     - Way of a WRITE_KEY
   * - ``req_data``
     - in
     - 128
     - north
     - As ``bankB_req_data``
   * - ``req_lane``, ``req_rob``, ``req_tag``
     - in
     - 1, 5, 8
     - north
     - Carried to the response of a LOOKUP
   * - ``rsp_valid``
     - out
     - 1
     - south
     - LOOKUP result valid
   * - ``rsp_lane``, ``rsp_rob``, ``rsp_tag``
     - out
     - 1, 5, 8
     - south
     - The request's lane, slot and tag
   * - ``rsp_hit``, ``rsp_error``
     - out
     - 1
     - south
     - As under Lookup results with CONTROL bit 0 clear, because the top
       applies the mask
   * - ``rsp_result``
     - out
     - 24
     - south
     - Result, 0 unless hit
   * - ``rsp_corrected``, ``rsp_uncorrectable``, ``rsp_parity``
     - out
     - 1
     - south
     - Error events of this lookup, for the counters
   * - ``rb_in_*``
     - in
     - 588
     - east
     - Read-back from the bank to the east, the fields of ``rb_*``
   * - ``rb_out_*``
     - out
     - 588
     - west
     - Read-back toward the front-end, registered
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     -
     - Scan chains

.. list-table:: Bank op codes
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Op
     - Action and read-back
   * - 0
     - LOOKUP
     - Lane lookup, answered on ``rsp_*`` only
   * - 1
     - PROBE
     - A lookup for the engine: ``rb_hit``, ``rb_way``, ``rb_bucket``, the
       indirection word read in ``rb_indir``, ``rb_half`` and the corrected row
   * - 2
     - READ_BUCKET
     - ``rb_bucket``
   * - 3
     - READ_INDIR
     - ``rb_indir``
   * - 4
     - READ_ROW
     - ``rb_row``, corrected
   * - 5
     - READ_ROW_RAW
     - ``rb_row``, as stored
   * - 6
     - WRITE_BUCKET
     - Writes ``req_data[33:0]``, answers with ``rb_op`` echoed
   * - 7
     - WRITE_INDIR
     - Writes ``req_data[31:0]``, answers with ``rb_op`` echoed
   * - 8
     - WRITE_KEY
     - Writes ``req_data`` to way ``req_way`` of row ``req_addr``, answers
       with ``rb_op`` echoed

Every op except LOOKUP gives exactly one read-back response, in issue order,
and a write answers only after it has executed. In ``rb_row``, way w takes
bits [w*128 +: 128]. The corrected form holds the 120 data bits after
correction in [119:0], the corrected flag in [120], the uncorrectable flag in
[121] and 0 in [127:122]. The raw form holds the stored 128 bits.

Each bank registers ``rb_out`` from its own response when it has one and from
``rb_in`` otherwise, so the chain carries one response per cycle to the
front-end. A response from bank B reaches the front-end one cycle later for
each bank between B and the front-end. Where two responses would reach the
front-end in the same cycle, the bank with its own response drops the other.
Every command issues its ops to one bank at a time, so its responses never
meet; the clear walks the banks one after another. Bank 3's
``rb_in`` is tied to 0.

The bank executes its ops in the order it takes them, one per cycle. Every
op, read or write, uses the bucket SRAM at stage 6 (the edge after the bank's
input register), the indirection SRAM at stage 7 and the key SRAMs at stage 8.
So every SRAM sees the ops in the same order, and two ops never meet on one
SRAM port.


Resets
======

Both reset pins are asynchronous and active low. Each is synchronised by two
flops in its own domain, so a reset takes effect within four edges of its
clock after the pin falls and ends within four edges after the pin rises.
An acknowledge or a result given before the synchronised reset takes effect
completes normally. While a reset is in effect, no port behind it
accepts a transfer.

Core reset alone
----------------

A core reset drops every lookup in flight, so a lookup gets a result only if
the result was released before the reset took effect. Both lanes show ready
low from then until the reset has ended and the table clear that it starts
has finished. The clear writes every bucket word to 0 and frees every row
and indirection word, so every lookup after it misses. It takes about 1,050
cycles, because the 1,024 bucket words are written one after another and
each write's response is counted. The command in progress is aborted, the error and lookup counters
return to 0, and a flush of the insert queue follows (see Flush). The
register side keeps running, and KEY, RAW_WDATA, STATUS and CONTROL keep their
values. A core reset must hold ``rst_n`` low for at least six ``clk`` edges
and two ``reg_clk`` cycles. The register side sees it within four ``clk``
cycles plus four ``reg_clk`` cycles after ``rst_n`` falls. An access taken
later finds STATUS[8] set, and from then until the flush has ended every push
is refused with STATUS[5]. The copy of CONTROL on ``clk`` returns to 0 during
the core reset and holds CONTROL's value again two ``clk`` cycles after the
reset ends, long before the clear has finished, so the first results after a
core reset obey CONTROL.

Register reset alone
--------------------

A register reset ends the register access in progress without an
acknowledge. If the requester still holds ``reg_req`` when the reset ends,
the port takes it as a new access. KEY, RAW_WDATA, STATUS and CONTROL return
to 0, and results obey the cleared CONTROL with the delay given under CONTROL,
counted from the ``reg_clk`` edge at which the reset takes effect. The reset
sets a flush request, and the register port refuses every push until
the flush has ended. The insert queue's write pointer and PUSHED are left
alone until the clock side has stopped taking commands, because a cleared
pointer reaching the clock side ahead of the flush would make the engine
execute old entries. The command in progress finishes. Lookups, the table
and the counters are not affected, apart from the error of a hit, which
follows the cleared CONTROL.

Both together
-------------

At power-up both resets are asserted. The table is cleared, every register
returns to its reset value and a flush runs. The queue pointers and PUSHED
have no reset value, because a reset of one domain must leave them alone, so
this first flush may set STATUS[3]. Software clears STATUS after power-up
before it relies on it.

Flush
-----

A flush empties the insert queue and restarts the command numbering. It is a
handshake between the two domains over three levels, each crossing through a
two-flop synchroniser.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Signal
     - Direction
     - Meaning
   * - ``flush_want``
     - register to clock
     - Set by a register reset (its reset value is 1), cleared when
       ``flush_ack`` rises
   * - ``flush_req``
     - clock to register
     - The clock side has stopped taking commands and asks for a flush
   * - ``flush_ack``
     - register to clock
     - The register side has emptied its half of the queue

.. list-table:: Flush after a register reset
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Register side
     - Clock side
   * - 1
     - The reset takes effect. No acknowledge is given, ``flush_want`` is 1,
       and the write pointer and PUSHED keep their values.
     -
   * - 2
     -
     - Sees ``flush_want``, takes no new command, finishes the current one,
       reports its last completion and raises ``flush_req`` once it sees
       ``flush_ack`` low.
   * - 3
     - The reset ends, before or after step 2. Pushes are acknowledged and
       refused (STATUS[5]) until step 6.
     -
   * - 4
     - Sees ``flush_req``, after a hold-off since its reset that is longer
       than a round trip through the synchronisers, and waits until its copy
       of the read pointer equals the clock side's. Sets STATUS[3] if
       commands are outstanding, sets the write pointer and PUSHED to 0 and
       raises ``flush_ack``. ``flush_want`` falls.
     -
   * - 5
     -
     - Sees ``flush_ack``, sets the read pointer, COMPLETED and LAST_RESULT
       to 0, waits until its copy of the write pointer reads 0 and lowers
       ``flush_req``.
   * - 6
     - Sees ``flush_req`` low and lowers ``flush_ack``. Accepts pushes again
       once its copies of the read pointer and of COMPLETED both read 0.
     -
   * - 7
     -
     - Sees ``flush_ack`` low and takes commands again.

The flush ends, and STATUS[8] falls, only after a whole handshake since the
last register reset or core reset and only when both copies read 0, because
the clock side clears its read pointer and count after it sees ``flush_ack``.
A core reset can cut a handshake short, and the register side then waits for
the next one.
The clock side raises ``flush_req`` only while it sees ``flush_ack`` low, so
an answer left standing by a handshake that a core reset cut short is never
taken for a new one.

After a core reset the clock side raises ``flush_req`` once its table clear
has finished, and steps 4 to 7 follow. The core reset has already aborted the
command in progress, and the read pointer keeps its value so that the free
entries stay right. The register side is not reset, but it refuses pushes
from the moment it sees the core reset, four ``clk`` cycles plus four
``reg_clk`` cycles after ``rst_n`` falls at the latest, until the flush has
ended. Only an answer in step 4 given after it has seen the core reset end
releases this hold. The
clock side lowers ``flush_req`` one ``clk`` cycle into the reset, so the copy
of ``flush_req`` reads low before the register side sees the reset end, and a
request from before the reset is never taken for the one that follows the
clear. A register reset during the core reset leaves the hold in place. No
command runs between the reset and the end of the flush, and every command
pushed before step 4 is discarded.

In step 4 the register side sets STATUS[3] when a command pushed since the
previous flush has not completed. After a register reset the clock side
reports its last completion before it raises ``flush_req``, so only queued
commands count. After a core reset the aborted command counts as well. While
STATUS[8] is set, PUSHED, COMPLETED, LAST_RESULT and the free entries read 0,
and the fate of the commands still outstanding is given by STATUS[3] alone.
Outside a flush, each step of COMPLETED acknowledges the oldest outstanding
command.

The counts stay consistent through either flush. No command pushed before a
flush executes after it, no count runs ahead of or behind the commands it
reports, and after the flush PUSHED and COMPLETED both read 0.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource. Where the outcome depends on an order that the design leaves free,
the table says so.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A lookup and an engine write to one word
     - The bank's single pipeline orders them, and a write executes at its
       SRAM's stage, where the reads of that SRAM happen too. A lookup that
       the bank takes before the write reads the old word, and one taken
       after it reads the new word. The engine's ops go ahead of queued lookups in
       the bank's dispatch, and no two ops share a cycle in one bank.
   * - Lookups against an insert in progress
     - A lookup sees either the whole old bucket or the whole new one. The
       group entry is the commit of a simple insert and the bucket word the
       commit of a colliding one. A lookup accepted after software has read a
       COMPLETED value covering the insert finds the new key.
   * - Two lookups to one bank in one cycle, one per lane
     - The bank takes them in consecutive cycles, in a free order. An engine
       op may fall between them, so each sees the table as it stands when the
       bank takes it.
   * - Back-to-back inserts to one bucket
     - The engine executes commands one at a time and issues a command's
       first bank access only after every response of the previous command
       has arrived. The second insert therefore sees every write of the
       first. Inserting one key twice gives code 0 and then code 1.
   * - Insert right after a CLEAR or a RAW_WRITE
     - The insert sees the cleared or written words, for the same reason.
   * - A release and an allocation on one row's free-way mask in one cycle
     - Both land. The mask is written once with the released ways set and the
       allocated ways cleared. The two sets cannot share a way, because an
       allocated way was free and a released way was in use. A command's
       search sees every release of the commands before it.
   * - Old ways and words of a colliding insert against lookups
     - They return to the free maps when the commit's response arrives. Every
       lookup that read the old bucket word entered the bank before the commit
       and has made its last SRAM read by then, and the next command cannot
       write before it starts.
   * - A push to a full queue
     - Acknowledged and refused with STATUS[4]. Nothing is queued and PUSHED
       does not change. A RAW_WRITE needs two free entries.
   * - A push during a register reset
     - No acknowledge while the reset is in effect.
   * - A push during a flush
     - Acknowledged and refused with STATUS[5].
   * - A push after a core reset
     - Taken earlier than four ``clk`` cycles plus four ``reg_clk`` cycles
       after ``rst_n`` falls, it may be accepted if the queue has room, and is
       then discarded by the flush and reported by STATUS[3]. It never
       executes. Taken later and until the flush has ended, it is refused with
       STATUS[5].
   * - A core reset during the flush of a register reset
     - The register side may finish that flush, but it refuses pushes from
       the moment it sees the core reset until the core reset's own flush has
       ended. A push accepted before then is discarded by that flush and
       reported by STATUS[3], and never executes.
   * - A lookup during a CLEAR command
     - The lanes are not held, but the clear's writes take each bank's
       dispatch in turn for 256 cycles, so ready falls once that bank's queue
       fills.
       Each bucket word is read whole, old or cleared, so a lookup hits only
       on data that the clear has not yet reached. Every lookup accepted
       after COMPLETED covers the CLEAR misses.
   * - A lookup during the clear after a core reset
     - Not possible, ready is low until the clear ends. The first lookups
       accepted then miss.
   * - A register reset between the writes of RAW_WDATA and CMD
     - RAW_WDATA returns to 0. A CMD write during the reset is not
       acknowledged, and one during the flush is refused. A RAW_WRITE pushed
       after the flush without rewriting RAW_WDATA writes zeros.
   * - Either reset between the two entries of a RAW_WRITE
     - The write pointer moves only after the data entry, so a register reset
       leaves a partial pair outside the queue. A core reset does not stop
       the register side, and the flush discards the whole pair.
   * - A write of CONTROL while lookups run
     - Each result obeys the bit as it stands on ``clk`` when the result
       leaves the reorder buffer. Around the write the results switch once
       from the old value to the new, at the same edge on both lanes, within
       the window given under CONTROL.
   * - A read of a counter while lookups complete
     - One value that the counter held. Exact once the counters have been
       still for 16 ``reg_clk`` cycles.
