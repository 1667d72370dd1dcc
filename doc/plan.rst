========================
Badger-EMT specification
========================

Badger-EMT is a 4,096-entry exact-match table for one packet pipeline of a
router ASIC, built in ASAP7 for a 943 ps core clock at the SS corner. Two
lanes each offer one lookup per cycle with a 96-bit key and an 8-bit request
tag, and each gets back hit, error, a 24-bit result and the tag, in request
order. Inserts arrive through a 32-bit register port on its own 250 MHz clock.
The design has three levels: the top ``emt_top``, one front-end partition
``emt_frontend`` (instance ``u_frontend``) and four instances of the bank
partition ``emt_bank`` (``u_bank0`` to ``u_bank3``). Together they hold about
113,000 cells and 26 SRAMs.

The front-end hashes each key to a bank, a bucket and a tag source, queues
the lookups per bank and runs the insert engine. Each bank holds a quarter of
the table in six SRAMs and completes one lookup per cycle. The top holds the
crossbar between the front-end and the banks, a reorder buffer per lane and
the register port. What is
seen at the ports and registers is specified in the Badger-EMT interface
specification, which this page does not repeat.

``WAYS`` is the only sizing parameter, planned at 4 and accepted from 3 to 6.
It sets the key SRAMs per bank, the compares per lookup and the read-back
width of 128 x ``WAYS`` bits. After the first synthesis it is set to the
value whose total comes nearest 113,000 cells. Every width and size on this
page is for 4.


Table organisation
==================

The hash is CRC-32C of the key (reflected polynomial 0x82F63B78, initial
value and final XOR 0xFFFFFFFF), taken over the 12 key bytes with key[7:0]
first and computed in one stage. Bits [1:0] of the CRC select the bank, bits
[9:2] the bucket and bits [25:10] form the 16-bit tag source.

Each bank holds 256 buckets, 256 indirection words of two group entries each,
and 256 key rows of ``WAYS`` slots each.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Memory
     - Macro
     - Word
   * - Bucket
     - fakeram7_256x34
     - One per bucket: collision vector, tag select, indirection base, key
       count, parity
   * - Indirection
     - fakeram7_256x32
     - Two group entries
   * - Key, one per way
     - fakeram_256x128
     - One slot per row: key, result, SEC-DED check bits

The tag select of a bucket gives a width of 0 to 4 bits and a nibble offset
of 0 to 3. The key's tag is that many bits of its tag source, starting at bit
4 x offset, and width 0 gives tag 0. Keys of one bucket with equal tags form a
group. Bit t of the collision vector is set when group t exists. A group's
keys sit in one key row, at most one per way, and the group owns only the
ways in the mask of its group entry. So groups of different buckets share
rows, and a row can hold up to ``WAYS`` keys of up to ``WAYS`` buckets.

A bucket's group entries form a run of indirection words that starts at the
bucket's indirection base. The group of tag t has rank r, the number of set
vector bits below t, and its entry is the low half of word base + r/2 for
even r and the high half for odd r. A bucket with no more keys than ``WAYS``
has one group at width 0. A bucket holds at most eight keys, so it never has
more than eight groups and four words. These fixed slots per key, with an
overflow flag, follow the Hit Buffer of the trigger processor in the SVT
workshop slides "XTF HB AM" (October 1998), slide "Hit Buffer (HB) board".

Word formats
------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Word
     - Bits
     - Field
   * - Bucket, 34 bits
     - 15:0
     - Collision vector
   * -
     - 18:16
     - Tag width, 0 to 4
   * -
     - 20:19
     - Nibble offset, 0 to 3
   * -
     - 28:21
     - Indirection base
   * -
     - 32:29
     - Key count, 0 to 8
   * -
     - 33
     - Even parity over [32:0]. The all-zero word is an empty bucket.
   * - Group entry, 16 bits
     - 7:0
     - Key row
   * -
     - 13:8
     - Way valid mask, bit w for way w, 0 from ``WAYS`` up
   * -
     - 14
     - Spare, 0
   * -
     - 15
     - Even parity over [14:0]
   * - Indirection, 32 bits
     - 15:0
     - Low group entry
   * -
     - 31:16
     - High group entry
   * - Key slot, 128 bits
     - 95:0
     - Key
   * -
     - 119:96
     - Result
   * -
     - 127:120
     - SEC-DED check bits over [119:0]

An example lookup
-----------------

Take the key 0x0A010203_C0A80007_C00001BB, whose bytes enter the CRC in the
order BB 01 00 C0 07 00 A8 C0 03 02 01 0A. Its CRC-32C is 0xFB2215BF, so the
key belongs to bank 3 (bits [1:0] = 3), bucket 111 (bits [9:2] = 0x6F) and
has tag source 0xC885.

Suppose bucket 111 of bank 3 holds six keys. That is more than ``WAYS``, so
width 0 is out, and the first candidate, width 1 at offset 0, splits them
three and three. The bucket word then reads 0x2_C281_0003: vector 0x0003
(groups 0 and 1), width 1, offset 0, base 20, count 6 and parity 1.

Our key's tag is bit 0 of 0xC885, which is 1. Its rank is the number of set
vector bits below bit 1, which is 1, so its entry is in word 20 + 1/2 = 20,
in the high half because the rank is odd. Say word 20 reads 0x0B37_8712. Its
high entry 0x0B37 names row 0x37 (55) with ways 0, 1 and 3 valid and parity
0, and its low entry 0x8712 belongs to group 0 in row 18. The bank reads row
55 from all four key SRAMs at once, corrects each slot and compares the key
of ways 0, 1 and 3. Way 2 of row 55 is not compared, because it belongs to
another bucket or is free. If way 3 holds our key, the lookup hits and
returns the result stored in way 3. The result leaves the top 13 cycles after
the accepting edge, because bank 3 is one of the far banks.


Lookup pipeline
===============

The latency limit of 16 cycles runs from the clock edge at which a lane's
handshake completes to the edge that registers the result at the output,
without contention. The register stages are listed below with the edge at
which each is written, counting the accepting edge as 0.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 14 50

   * - Stage
     - Where
     - Banks 0, 1
     - Banks 2, 3
     - Work
   * - 1
     - front-end
     - 0
     - 0
     - Input register, written by the accepting edge
   * - 2
     - front-end
     - 1
     - 1
     - Hash
   * - 3
     - front-end
     - 2
     - 2
     - Per-bank queue, bypassed when empty, and dispatch register
   * - 4
     - top
     -
     - 3
     - North bay register
   * - 5
     - bank
     - 3
     - 4
     - Bank input register
   * - 6
     - bank
     - 4
     - 5
     - Bucket SRAM captures the address
   * - 7
     - bank
     - 5
     - 6
     - Indirection SRAM captures base + r/2 (tag, rank and add in between)
   * - 8
     - bank
     - 6
     - 7
     - Key SRAMs capture the row (parity and entry select in between)
   * - 9
     - bank
     - 7
     - 8
     - Raw key words registered
   * - 10
     - bank
     - 8
     - 9
     - ECC syndrome and correction registered
   * - 11
     - bank
     - 9
     - 10
     - Compares, way select, bank output register
   * - 12
     - top
     -
     - 11
     - South bay register
   * - 13
     - top
     - 10
     - 12
     - Reorder buffer write
   * - 14
     - top
     - 11
     - 13
     - In-order release and output register

So a result is registered 11 cycles after the accepting edge for banks 0 and
1 and 13 for banks 2 and 3, which leaves three cycles in hand. The lookup pins
go straight to the front-end's input register, with no top register in front
of it. The far banks get a register in each bay because their runs from the
front-end reach about 300 um.

Stage 7 is the tightest. It holds the bucket SRAM's clock-to-output of 218 ps
and the indirection SRAM's setup of 50 ps, both from a typical-only Liberty
view and so derated by 10%, besides the 28 ps uncertainty. That leaves
943 - 28 - 240 - 55 = 620 ps for the tag select, a 15-bit rank and an 8-bit
add. The rank must be a parallel population count, and the
path is built with fast cells.

Each lane has a 32-entry reorder buffer in the top. The front-end gives every
accepted lookup the next slot of its lane and counts the slots in use, adding
one at each accept and taking one away at each ``relN`` pulse. The bank
returns the slot with its response, the top writes the result into that slot,
and the top releases slots in order, one per cycle. Because a lane accepts at
most one lookup per cycle, releasing in order never adds latency beyond the
13 cycles.

Ready
-----

A lane's ready is registered, so the decision for a cycle rests on state that
is a few cycles old. The front-end therefore counts every request that ready
has let in and that has not yet reached a bank queue, including those that
the current ready can still let in. It keeps a lane's ready high only while
every bank queue has room for all of them at once, because they may all hash
to one bank, and while the lane's reorder buffer has a free slot for each of
that lane's. The engine's ops enter a bank's dispatch ahead of its queued
lookups, so a queue also fills while the engine works on its bank.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Value
     - Source
   * - Requests counted in flight (threshold)
     - 8
     - Two in the hash register, two in the input register, two taken at the
       next edge and two taken by the ready being decided
   * - Bank queue depth
     - 9
     - Ready stays high while, for every bank, its count plus the requests in
       flight that may land there plus 2 is at most 9
   * - Reorder buffer entries per lane
     - 32
     - This page


Inserts
=======

Commands
--------

The register port pushes each command into the insert queue, a 64-entry
two-clock FIFO of 128-bit entries in the front-end's two 64x64 register
files. The write side runs on ``reg_clk``, the read side on ``clk``, and the
pointers cross as Gray code.

The write pointer that crosses to ``clk`` (``write_gray``) follows the write
pointer one entry per ``reg_clk`` cycle, so only one of its bits changes at a
time. A RAW_WRITE moves the write pointer by two entries at once, and in
release 1.0 the crossing pointer followed it in one step. From 2 to 4, for
example, its Gray form went from 0000011 to 0000110, and a ``clk`` edge that
caught bit 2 before bit 0 read 0000111, which is pointer 5, so the engine
could take entry 4 before it had been written. Only the flush's return to 0
still jumps, while the ``clk`` side waits for ``flush_ack``. The assertion
``gray_one_step`` checks the step, and before the fix it fired in the
``errors`` and ``reg_reset`` runs. How the queue's clocks are gated, and
when a pushed command becomes visible to the engine, is described in the
section Clock gating.

The insert engine takes one command at a time. It issues its ops through the
same dispatch as the lookups, ahead of them, at most one op per bank per
cycle, and it issues the first op of a command only after every read-back
response of the previous command has arrived. Its reads therefore never
overtake its own writes, and no value is forwarded between commands. The Hit
Buffer met the same read-modify-write hazard with a counter memory at twice
its clock (slide "HB performance" of the same slides). We serialise the engine
instead and forward nothing. An insert takes at least 32 ns at the register
port, so waiting for its own responses costs the engine little.

An insert runs in this order:

#. A PROBE, which is a lookup whose full result goes to the read-back. A bad
   bucket word or group entry refuses the insert (code 4). If the key is
   found, one WRITE_KEY rewrites its result with new check bits (code 1).
#. If the key count is 8, the insert is refused (code 2) before any search.
   If a valid way of the key's group is uncorrectable, it is refused (code
   4), because the key might be hidden there.
#. If the group for the key's tag exists and its row has a free way, the
   simple path writes the key into the lowest free way of that row, then the
   group entry with the new valid bit, then the bucket word with the count
   plus one (code 0). Lookups ignore the count, so the group entry is the
   commit.
#. Otherwise the insert collides. The engine reads every group's indirection
   word and row (READ_INDIR, READ_ROW), and refuses the insert with code 4 if
   any of them is bad, without writing or freeing anything. Only the bucket's
   own group entries and valid ways count; other ways of the rows read are not
   checked. It recomputes the
   tag sources, chooses the first tag select that fits (see Allocation) or
   refuses with code 3 having written nothing, writes the keys into their new
   ways, writes the new run of group entries, and writes the bucket word
   last. The bucket word is the only commit, so a lookup sees the whole old
   bucket or the whole new one. If the run's last word has only a low entry,
   its high half is written as 0, which is a valid empty entry.

The engine may leave gaps of any length between the writes of one command,
and lookups enter the banks in those gaps. The write order is therefore what
keeps every lookup whole, and the pipeline model fails as soon as the bucket
word goes first.

The read-back of a row is taken after the bank's ECC correction, with each
way's corrected 120 bits and its corrected and uncorrectable flags, so the
engine never rehashes or rewrites a key that it read wrong. The engine checks
the parity of every bucket and group word it reads, and never frees a row or
word that a bad word names.

As a simple-path example, take the bucket of the example lookup and a
seventh key with tag 0, while way 3 of row 18 is free. The engine writes the
key into way 3 of row 18, then word 20 with the low entry 0x0F12 (ways 0 to 3
valid), then the bucket word 0x0_E281_0003 with count 7. An eighth key with
tag 0 finds row 18 full and collides.

The old ways and words of a colliding insert return to the free maps when the
commit's response arrives. Every lookup that could have read the old bucket
word entered the bank ahead of the commit, and has made its last SRAM read by
the time the commit's response comes back. The next command cannot write
before that either. A row's free-way mask is written once per cycle with the
released ways set and the allocated ways cleared, so a release and an
allocation that meet on one row both land, and the search of a command sees
every release of the commands before it.

An insert is acknowledged when COMPLETED covers it, and COMPLETED moves only
after the bank has executed the commit. Any lookup issued after software has
seen that value therefore enters the bank after the commit and sees the new
bucket.

A CLEAR writes every bucket word of every bank to 0 and resets the free maps.
The indirection and key memories keep their contents, which no bucket then
names. A core reset runs the same clear. The read-back chain carries one
response a cycle, and a bank that has a response of its own drops the one
arriving from the east, so the clear walks the banks one after another, 256
writes each, and counts every response. It takes about 1,040 cycles. Every
other command also issues its ops to one bank, whose responses never meet.
RAW_READ
and RAW_WRITE use the READ_BUCKET, READ_INDIR, READ_ROW_RAW and write ops on
the stored bits as they are.

Allocation
----------

The engine keeps, for each bank, a free map of the 256 indirection words and
a free-way mask for each of the 256 key rows. The allocation order is fixed,
so that the reference model and the engine place every key in the same slot.

* Tag select candidates are tried in this order: width 0 alone if the keys
  number no more than ``WAYS``, and otherwise width 1 at offsets 0 to 3, then
  width 2, 3 and 4, each at offsets 0 to 3. The first candidate whose groups
  all have at most ``WAYS`` keys, and whose run and groups all fit, is taken.
* A run of n words (n is half the number of groups, rounded up) takes the
  lowest word i such that words i to i + n - 1 are all free and
  i + n - 1 <= 255.
* Groups are placed in increasing tag order. A group of s keys takes the
  lowest row that has at least s free ways left after the earlier groups of
  the same insert, and the lowest free ways of that row.
* Within a group, the keys already in the bucket keep their old order, by old
  group rank and then way, and the new key comes last.
* A simple insert takes the lowest free way of its group's row.
* A colliding insert allocates while its old run and ways are still held, and
  frees them only after the commit, so for a moment the bucket needs room
  twice over.

The maps are flip-flops, 5,120 bits over the four banks. To keep their
searches small, each bank's maps form a ring of eight chunks of 32 rows that
turns by one chunk a cycle while it runs, and the engine reads and writes only
the chunk that stands in a fixed window. A row search waits for chunk 0 and
then checks one chunk a cycle, so it finds the lowest fitting row, as the
order above asks, within 16 cycles. A run search checks all four run lengths
in one turn. A simple insert's way and each release are written when their
row's chunk passes the window, and the sequencer waits for every pending
release to land before it searches again, so an allocation and a release never
meet in one cycle. The rings turn only while the engine uses them, and stop
together with their phase counter (see Clock gating, section Free-map rings).
A simple insert takes about 35 cycles from the queue to its completion and a
colliding one 80 to 250, against one insert per 34 cycles that the register
port can push at its full rate, so sustained inserts fill the queue and later
pushes are refused until it drains. Because each wait for a chunk starts from
where the rings last stopped, the exact count of an insert depends on the ring
position and no longer on the cycles since reset. The slot that it takes and
its result code do not depend on it.

Occupancy stops short of 4,096 keys only through the eight-key rule and
packing. A Monte Carlo estimate of this scheme held about 3,790 of 4,096
uniform keys, with the first refusal for lack of space near 3,450. The
reference model, filled with 4,096 uniform keys for each of 16 seeds, held
3,785 on average (3,761 to 3,815) and refused the first key for lack of space
at 3,496 held (3,304 to 3,624), as recorded in the run record "Table
occupancy on the reference model". Most of the shortfall is key slots,
because each bank has exactly 1,024 slots and receives a binomially spread
share of the keys. The ``occupancy`` run of the testbench measures both
figures on the RTL, and they must agree with the model key for key.


Error protection
================

Each key slot carries an extended Hamming code over its 120 data bits
d[119:0], which corrects one bit and detects two. In the codeword positions 1
to 127, the powers of two (1, 2, 4, 8, 16, 32, 64) hold the Hamming bits h0
to h6, and the other 120 positions hold d0 to d119 in ascending order (d0 at
position 3, d1 at 5, d2 at 6, d3 at 7, d4 at 9). Bit h_i is the XOR of the
data bits whose position has bit i set. The overall parity p is the XOR of
all 120 data bits and h0 to h6. The check byte holds h0 to h6 in slot bits
[126:120], h0 at bit 120, and p in bit 127.

On a read, the syndrome s is the XOR of the recomputed and the stored Hamming
bits. An overall mismatch with s not 0 is a single error at position s, which
is corrected if it is a data position. An overall mismatch with s = 0 is an
error in p alone, so the data are good and the slot counts as corrected. A
syndrome that is not 0 without an overall mismatch is uncorrectable. A slot
with two bad bits cannot hit.

Bucket words and group entries carry even parity. A bad bucket word or group
entry gives a miss with error, never a hit. The outcome of a lookup for every
case, and the counters for each error kind, are listed in the interface
specification, section Lookup results.


Floorplan
=========

Sizes
-----

The sizes follow from the cell estimates, the utilization targets and the
SRAMs' LEF sizes. We take an average ASAP7 cell of about 0.14 um2, which is
an estimate. The kit's gates take 0.04 to 0.13 um2 and a scan flop 0.36 um2,
so the average depends mostly on the share of flops. A cautious 0.2 um2 per
cell would widen the bank to 80 um, and every 0.01 um2 adds about 2.2 um to
its width. The first synthesis gives the real cell area, and the die is then
redrawn by the same rules if it differs. That synthesis, in the run record
"First synthesis and the number of ways", found about 9,500 cells in a bank
and 71,000 in the front-end at 4 ways, on RTL that was still being written,
so the sizes below are the plan's estimates, redrawn in "Outlines at RTL
freeze" below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Bank
     - Front-end
     - Source
   * - Cells
     - 20,000
     - 21,000
     - Estimate
   * - Cell area at 0.14 um2
     - 2,800 um2
     - 2,940 um2
     - Estimate
   * - Utilization
     - 54%
     - 55%
     - Target
   * - Row area for the cells
     - 5,185 um2
     - 5,345 um2
     -
   * - SRAMs
     - 6,344 um2
     - 468 um2
     - LEF
   * - Total
     - 11,529 um2
     - 5,813 um2
     -
   * - Drawn
     - 67 x 172 um
     - 65 x 90 um
     -

The bank's SRAMs are four key SRAMs of 16.72 x 84.0 um, a bucket SRAM of
8.93 x 42.0 um and an indirection SRAM of 8.36 x 42.0 um. Two key SRAMs
stacked make 168 um, and a 4 um gap between them for their clock and address
pins makes the bank 172 um tall.
11,529 um2 over 172 um gives 67 um. Of that width, two key SRAM columns take
33.4 um and the central logic column 33.6 um. The front-end holds two
register files of 8.36 x 28.0 um.

The die's height is the bank's 172 um, the north bay's 25 um, the south bay's
12 um and 2 um at each long edge, 213 um in all. A 2:1 rectangle is then
426 um long. Along it lie, from the east, a 5 um strip, the four banks with
10 um channels between them and a 10 um channel west of bank 0, which leaves
113 um for the west region.

.. list-table:: Placement (origin at the southwest corner of the die)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Block
     - x, um
     - y, um
     - Size, um
   * - Die
     - 0
     - 0
     - 426 x 213
   * - ``u_frontend``
     - 48
     - 96
     - 65 x 90
   * - ``u_bank0``
     - 123
     - 14
     - 67 x 172
   * - ``u_bank1``
     - 200
     - 14
     - 67 x 172
   * - ``u_bank2``
     - 277
     - 14
     - 67 x 172
   * - ``u_bank3``
     - 354
     - 14
     - 67 x 172
   * - South bay
     - 0
     - 2
     - 426 x 12
   * - North bay
     - 0
     - 186
     - 426 x 25
   * - Tie strip
     - 421
     - 14
     - 5 x 172

Outlines at RTL freeze
----------------------

The RTL was frozen at commit ``42b0c67`` (see the run record "RTL freeze").
The outlines below follow from its synthesis at 4 ways and the utilization
targets, counted as standard-cell area over the core less the SRAMs on the
routed partition. The floorplan scripts sized each core from the synthesized
cell area with the scan flops swapped in, and allowed for the growth up to
the routed design that the first routed runs showed: 20% in the bank (clock
tree, hold cells, port buffers and repair) and 10.5% in the front-end.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Bank
     - Front-end
     - Top
   * - Cells after synthesis
     - 9,736
     - 51,810
     - 17,735
   * - Cell area with scan flops
     - 1,856 um2
     - 9,289 um2
     - 2,548 um2
   * - Allowed growth to routing
     - 20%
     - 10.5%
     -
   * - Utilization target
     - 54%
     - 55%
     -
   * - SRAMs
     - 6,344 um2
     - 468 um2
     -
   * - Outline
     - 60.804 x 172.260 um
     - 138.348 x 138.510 um
     - 436.860 x 218.430 um
   * - Routed utilization (run G of "Partition timing closure")
     - 54.7%
     - 54.5%
     -

The bank keeps the height of two key SRAMs and their 4 um gap, and takes the
width that the area asks for. The front-end is square above its least edges
for the request and read-back pins. The top's die is then set by the east
row (four banks, three 10 um channels and the 5 um strip) and the west
region (the front-end and two channels), 436.9 um long, and is 2:1, so it
is 218.4 um tall. The partitions stand at the places below, and the
front-end's north edge is level with the banks'.

.. list-table:: Placement at RTL freeze (lower left corners, um)
   :header-rows: 1
   :widths: 40 30 30

   * - Block
     - x
     - y
   * - ``u_frontend``
     - 10.128
     - 45.888
   * - ``u_bank0``
     - 158.496
     - 12.160
   * - ``u_bank1``
     - 229.344
     - 12.160
   * - ``u_bank2``
     - 300.192
     - 12.160
   * - ``u_bank3``
     - 371.040
     - 12.160

These outlines are a goal on die area from the freeze on: a later change
that needs a larger outline must show why in a run record.

Release 1.1 keeps these outlines. Sized by the same rules from the netlists
with clock gates, the bank would come out 1 um wider and the front-end 4 um
narrower, so the floorplans now give the outlines as fixed numbers, and each
still checks that its outline holds the SRAMs or the pins.

Arrangement
-----------

Inside the bank, the key SRAMs stand in two columns of two, ways 0 and 1 in
the lower row. The west column is mirrored so that the pin edges of both
columns face the central logic column, and the upper row is flipped so that
every key SRAM has its clock and address pins near the middle of the bank.
The bucket and indirection SRAMs are stacked at the north end of the logic
column, next to the request pins. The front-end sits in the north of the
west region beside bank 0, with its north edge in line with the banks'. The
rest of the west region holds the top's own logic: the reorder buffers and
result drivers along the west edge south of the front-end, and the register
port near the southwest corner.

Routing and pins
----------------

ASAP7's M7 runs north-south, so the top can cross a partition only in that
direction, and every east-west bus between partitions runs in a bay or a
channel. M4 and M6 run east-west with pitches of 48 nm and 64 nm.

The north bay carries the four request buses of 158 wires each (valid, op,
address, way, 128 data bits, lane, slot and tag) on M4 and M6. Just east of
the front-end all 632 wires pass, against 520 M4 and 390 M6 tracks in 25 um,
a use of 69%. The 632 pins at every second M4 track need 61 um, so the
front-end's north edge is 65 um long. Every bank has its request pins on its
north edge and its response and clock pins on its south edge.

The south bay carries the four response buses of 44 wires each and the clock
trunk. Its 176 wires use 40% of the 437 tracks that 12 um gives on M4 and M6.

The read-back of 588 wires (valid, op, hit, way, half, bucket word,
indirection word and the 512-bit row) travels from bank to bank through a
registered pass-through in each bank, in on the east edge and out on the west
edge, and into the front-end's east edge. It runs on M6 because the key SRAMs
block M4 there. At every second M6 track the pins need 75 um of edge, and
they sit at the same heights in every bank, within the front-end's span from
y = 96 to 186 um, so the chain runs straight across the channels. The 5 um
strip east of bank 3 holds the ties for bank 3's unused read-back input.

The lookup pins sit on the west edge at the front-end's height, the result
pins on the west edge at the reorder buffers, and the register port pins and
``reg_clk`` on the south edge next to the clock corner. Partition pins are on
M4 to M6. The partitions route signals and supplies up to M6, the top's
signals use up to M7, and the top's grid uses M8 and M9.

A ``WAYS`` of 5 or 6 adds a third column of key SRAMs and a second logic
column to the bank, about 95 um wide, and the die is redrawn by the same
rules.


Clocks and budgets
==================

Clocks
------

``clk`` enters at the southwest corner. The top's tree runs it east along the
south bay to the clock pin on each bank's south edge, and north through the
west region to the clock pin on the front-end's south edge, at one arrival
for every partition. Each partition builds its own tree, flops and SRAM clock
pins together, to a latency budget, and its SDC states that latency. The
clock gates stand in these trees, each ahead of the group that it drives
(see Clock gating). The top's own registers are balanced to the partitions'
sinks. ``reg_clk`` enters with the register port on the south edge and
reaches the register port logic and the write side of the insert queue.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Clock insertion at SS
     - Planned
     - Limit
   * - Top, pin to partition clock pins
     - 270 ps
     -
   * - Partition, clock pin to every sink
     - 250 ps
     -
   * - Total
     - 520 ps
     - 595 ps
   * - Each instance against its partition's budget
     -
     - 20 ps
   * - Skew across all sinks
     -
     - 100 ps

If both levels miss their budgets by 20 ps, the 5% late derate on the clock
nets gives (270 + 20 + 250 + 20) x 1.05 = 588 ps, which is 7 ps below the
limit.

The partition budget was 230 ps in release 1.0. A clock gate adds a stage of
25 to 40 ps at SS to the path of every sink behind it, and the routed trees
of the bank and the front-end with their gates reach their sinks at 231 to
249 ps, so the budget became 250 ps. To hold it, the bank's tree is built
from SLVT buffers with one BUFx2 delay ahead of its root, and the
front-end's core clock tree has no root delay. The top keeps its share of
270 ps.

Budgets
-------

Every partition port is registered inside the partition next to its pin. A
path between partitions is split as in the table below, at 943 ps.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Share
     - Percent
     - ps
   * - Launching partition, register to pin
     - 20
     - 189
   * - Top, pin to pin
     - 45
     - 424
   * - Capturing partition, pin to register
     - 20
     - 189
   * - Held back
     - 15
     - 141
   * - Period
     - 100
     - 943

The 141 ps held back covers the 28 ps setup uncertainty, up to 52 ps of the
5% derate on two clock branches of 520 ps (late on the launching one, early
on the capturing one), and up to 40 ps between two instances' latencies,
which leaves 21 ps. Port budgets count from the mean clock arrival at the
port registers. Each partition's SDC therefore gives the outside of the
partition 80% of the period from that arrival, an input and output delay of
754 ps on its ``clk`` ports. The same shares apply on ``reg_clk``, where 80%
of 4 ns is 3,200 ps.

The first routed partitions had 17% on each side and 51% for the top. Their
input registers then had no delay that met both corners. The partition's own
run counts the 5% derate on both clock arrivals, about 25 ps at SS, and a
register at the bank's east edge is clocked with the mean at SS but 18 ps
after it at FF, where the tree's wires weigh more. Hold at FF then asked for
27 ps of delay, which is about 51 ps at SS, while setup left 67 ps for that
and the port buffer. The read-back inputs missed setup by up to 11 ps, and
outputs whose registers sit late on the tree by up to 6 ps. The top's
longest path between partitions, a request bus across the north bay, had
143 ps in hand at placement with 51%, so the top gives 6% to each partition.

Hold has a budget of its own. A partition output is a register's
clock-to-output and a buffer, at least 21 ps at FF with the early derate in
any threshold flavour, so every partition output holds its value until 20 ps
after the mean clock arrival and every partition input counts on that. The
top's hold repair sees the same bound through the partitions' timing views.

.. list-table:: Top pins (functional mode)
   :header-rows: 1
   :widths: 30 20 50

   * - Pins
     - Delay outside
     - Left inside
   * - Lookups, in
     - 425 ps
     - 943 - 28 - 425 = 490 ps from the pin to the front-end's input register
   * - Results and ready, out
     - 380 ps
     - 943 - 28 - 380 = 535 ps from the output register's own clock edge
   * - Register port, in and out
     - 1.6 ns
     - 4,000 - 28 - 1,600 = 2,372 ps

Because the budgets count from the clock arrival at the port registers, the
520 ps of insertion does not come out of the result pins' 535 ps. In the
``shift`` mode both clocks run at 10 ns and every pin has 3.0 ns outside.
Signals between ``clk`` and ``reg_clk`` cross only through two-flop
synchronisers, as Gray-coded queue pointers, or as values held stable while a
synchronised count qualifies them. Their paths keep a bound of one ``clk``
period by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``.


Clock gating
============

Release 1.1 gates the clocks of registers and SRAMs while they have nothing
to do, and keeps the function, the outlines and every sign-off target of
release 1.0. Every gate is an instance of ``emt_clock_gate``, a wrapper
around the kit's integrated clock gate ICGx2, which latches the enable while
the clock is low and then ANDs it with the clock. Its test enable is
``scan_en``, so in the ``shift`` mode every gate is open, every flop shifts
and the scan chains are those of release 1.0. The power of the SRAMs and of
the logic, at workload and at low load, before and after the gating, is
given in the run record "Power".

Rules
-----

Five rules decide where a gate may stand.

* Every enable includes the level's registered reset, so every gate is open
  during a reset. Our registers reset synchronously, so a group behind a
  closed gate would keep its state through a core reset. A bank queue, for
  example, would keep its pointers and dispatch a lookup that the reset
  should have dropped. At power-up the enable is unknown, and without the
  reset in it the group would stay unknown. The SRAM enables are held low
  during a reset, so an open SRAM clock then accesses nothing.
* No enable comes from a partition input pin. The enable of a gate needs 55
  to 71 ps of setup at SS, against 8 to 25 ps at a flop's D input, and the
  gate is clocked earlier than the flops behind it. The valid pins already
  carry each level's tightest paths. Every enable is therefore decoded from
  flops of the level itself.
* Port registers stay on the free-running clock. The port budgets count
  from the mean clock arrival at the port registers (see Budgets), and a
  register behind a gate is clocked one gate stage later. The bank's west
  read-back register behind a gate came 37 ps late and the front-end's
  dispatch registers 25 ps late, and both missed setup at SS, so both went
  back to the free clock. The stage behind an input port register is gated
  by that register's valid instead.
* The flops whose values drive enables stay on the free clock, and so do
  the reset synchronisers and the register that takes each partition's reset
  next to its pin.
* A gate drives an SRAM clock pin or a group of at least 16 flops. Smaller
  groups stay on the free clock.

Where a gate opens exactly when its group loads, the group's hold
multiplexers go, because the closed gate holds the value.

Gated groups
------------

The table lists every gated group with the condition that opens its clock.
Each clock is also open during its domain's reset.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Level
     - Group
     - Clock runs on
   * - Bank
     - Bucket SRAM, with the registers that hold its address and write enable
     - A LOOKUP, PROBE, READ_BUCKET or WRITE_BUCKET in the input register
   * -
     - Indirection SRAM
     - A LOOKUP, PROBE, READ_INDIR or WRITE_INDIR in the stage 6 registers
   * -
     - Each key SRAM, one gate per way
     - The way's registered enable: a LOOKUP or PROBE whose group exists, a
       READ_ROW or READ_ROW_RAW, or a WRITE_KEY to that way
   * -
     - Stage registers 6 to 10, one gate per stage
     - The valid of the stage before
   * - Front-end
     - Hash stage, one gate per lane
     - The lane's input register valid
   * -
     - Each of the 36 bank queue slots
     - A write into the slot
   * -
     - Insert queue register files, write clock
     - A write, one ``reg_clk`` cycle after the push
   * -
     - Insert queue register files, read clock, with the fetch pointer
     - A pop, the flush's zeroing, and the edge after the synchronised write
       pointer moves
   * -
     - Completion report, with the read pointer that crosses to ``reg_clk``
     - A command's completion until its report is sent, and the flush's
       zeroing
   * -
     - Copy of the report on ``reg_clk`` (COMPLETED, LAST_RESULT, RAW_RDATA)
     - A report waiting to be taken, and the flush's settle wait
   * -
     - Engine command, hash input and the slot being written
     - A pop, and the probe, append, rehash, group pick and key write states
   * -
     - Engine bank op
     - The twelve states that set up an op
   * -
     - Engine decision and layout of a colliding insert
     - Every state except idle, clear, raw access, probe and finish
   * -
     - Engine read-back captures and raw read data
     - The registered read-back valid, and the raw issue state
   * -
     - Free-map rings, phase counter, window copy and search results
     - See Free-map rings below
   * -
     - Word list of a run write
     - A run write starting
   * -
     - Regroup evaluation, three steps
     - A candidate tag select in the pipe
   * - Top
     - Each reorder buffer slot, 32 per lane
     - A write into the slot
   * -
     - Each lane's head, valid bits and output payload
     - A response of the lane landing, or the head already stored
   * -
     - Landing payload of banks 2 and 3
     - The south bay register's valid
   * -
     - Each of the five lookup counters
     - An event for that counter
   * -
     - Counter snapshot, and its copy on ``reg_clk``
     - Their own step of the snapshot handshake
   * -
     - KEY0 to KEY2 and RAW_WDATA0 to 3, one gate per word
     - The registered write select of that word

The registers that stay on the free clock are the port registers of every
partition, the registered resets, and the flops that drive enables. In the
bank these are the input register, the east read-back input, the west
read-back output and the response output register, besides the valid bits,
the op at stage 6 that opens the indirection SRAM's clock, and the key
enables. In the front-end they are the lanes' input registers, the dispatch
registers with their hold multiplexers, the read-back input register, the
insert queue's write-side input and the engine's state, counts and strobes.
In the top the south bay registers and the landing registers of banks 0 and
1 take partition pins and stay ungated, and the lane and slot fields of
every landing register stay ungated because they steer the reorder buffers'
enables. The reorder buffer's ``head_stored`` and ``res_valid`` also stay on
the free clock, since both fall in idle cycles and ``head_stored`` drives
the lane's enable.

Because KEY and RAW_WDATA words may not open their clocks from the port's
pins, a write of one of them is registered first and lands in its word one
``reg_clk`` cycle after the access. That is still no later than the edge at
which the requester sees ``reg_ack``, and the next access comes after it, so
reads and pushes see the same values as in release 1.0.

SRAM clocks and held pins
-------------------------

An SRAM takes power at its clock pin on every edge, enabled or not, so each
of the bank's six SRAMs has a gate of its own. It opens only in the cycles of
that SRAM's own accesses, which are lookups, probes, read-backs, raw
accesses and the clear's writes. The bucket SRAM is reached by lookups,
probes and bucket reads and writes, the indirection SRAM by lookups, probes
and indirection reads and writes, and a key SRAM by a lookup or probe whose
group exists, a row read, or a key write to its own way.

The address, write-enable and data pins of an idle SRAM stay still as well,
so that they do not toggle between accesses. The bucket SRAM's address and
write enable come from the input register during an access, and otherwise
from registers on the bucket SRAM's own clock that keep the last access's
values. The indirection and key addresses are followed by small registers
that an op naming a word or row replaces. The write data pins of all three
carry the data of a write in the cycle of that write and stand at 0 in every
other cycle. Data registers of their own would have held them too, but their
194 flops put the bank at 57.9% utilization inside its frozen outline. Lookups
therefore no longer toggle the 128 data pins of the key SRAMs. The four key
SRAMs share their address, write and data pins, so a key write moves those
pins at all four, while only the written way's clock runs.

Insert queue clocks
-------------------

The insert queue's read side is a show-ahead read. Its read enable is tied
high and its address is the next fetch pointer, so the entry at the head has
been read by the time the engine looks at it. If the read clock opened only
on a pop, an entry pushed into an empty queue would never be read, and the
engine would take the old contents of its slot, or an unknown word after
power-up. That would happen to every command at low load and to the first
after each flush.

The read clock therefore opens on a pop, at the flush's zeroing of the
pointers, at the edge after the synchronised write pointer moves, and during
a core reset. The engine's ``q_valid`` compares a further registered copy of
that pointer (``write_gray_seen``), so it rises one ``clk`` cycle after the
synchronised pointer, at the edge at which the new entry has been read.

The write clock opens only for a write. Since its enable may not come from
the push pins, the register files are written from registers one ``reg_clk``
cycle after the push. The write pointer still moves at the push, and the
pointer that crosses to ``clk`` follows it an entry per cycle (see Inserts),
so every entry is written before a crossing pointer covers it. A pushed
command thus reaches the engine one or two ``reg_clk`` cycles and one ``clk``
cycle later than in release 1.0, which the register port does not see.

Free-map rings
--------------

The state of the free maps is positional. The four rings of eight chunks,
the phase counter and the window copy step together, and a release or a
simple insert's way lands only when its row's chunk passes the window. All
of them therefore share one gate. A gate on one bank's ring alone would let
that ring fall out of step with the phase, and a live way would be handed
out again. A gate that opened only while a search waits would leave a
release pending forever, and the engine, which waits for every pending
release before it searches again, would hang. It would also stop the clear's
wipe, which needs eight steps.

The ring clock opens during a clear, while any map operation is pending (the
read of a row's free ways, a release, a row or run search, a run write), and
on the step at which the window moves to a new bank, because that step
writes the window back into the bank that it came from. A run write counts
its eight chunks while it holds the ring open, so every count is a ring
step. The command's bank register is reset, because the window's bank
select, which opens the ring clock, follows it.

Five assertions in the free maps check this. ``ring_covers_change`` holds
that the ring is open at every change of the window, ``ring_covers_wait``
that it is open while an operation waits, ``ring_covers_bank_move`` that it
is open while the window moves to a new bank, ``window_matches_ring`` that
the window holds its bank's chunk, and ``window_holds_bank`` that every map
operation sees the command's bank.

Because the phase stops with the rings, where a chunk stands when an insert
starts depends on where the rings stopped. An insert's completion time
therefore depends on the ring position, as described under Allocation, while
its outcome does not.

Checks
------

Besides the ring assertions, ``control_clock_open`` checks that each
reorder buffer's control clock is open at every write and release, and
``report_carry_clocked`` that the completion report's clock is open at the
count's carry. The four-state reset run reads the kit's model of the gate
cell and checks that no control output is unknown after reset with every
gate in place. The enables are timed at every level, placed and routed, like
any other path. In the ``shift`` mode ``scan_en`` is left free, so every
gate passes the clock, and the flat timing checks that the enable reaches
every gate's test pin and every scan flop's select pin.


Error on a hit
==============

Release 1.2 reports an uncorrectable slot that a hit used to hide. A lookup
that hits a way while another valid way of its group is uncorrectable returns
hit 1, error 1 and the hit way's result, where release 1.1 returned error 0
(interface specification, section Lookup results). The router's firmware
takes the error on a hit as the sign that the group needs a scrub. Every
other outcome, the counters and the insert engine's read-back stay as they
were, and so do the outlines and every target of release 1.1.

The change sits in the bank's compare stage, in front of the response
register. Release 1.1 gave error only on a miss, and release 1.2 drops the
miss from the condition. A hitting way is never uncorrectable, and a hit needs
a good bucket word and group entry, so the error of a hit means exactly that
another valid way is uncorrectable. The error register then takes the OR of
the D inputs of the parity and uncorrectable event registers beside it,
which is a single gate between existing nets. All four bank instances share
the one master and change together.

CONTROL bit 0 (MASK_HIT_ERROR) puts back release 1.1's result. The bit is a
flop in the top's register port on ``reg_clk``, cleared by the register
reset. It has no clock gate, so unlike KEY and RAW_WDATA it takes its write
in the cycle of the access, as the clear of STATUS does. The mask acts in the
top, where each reorder buffer's result output register takes the error
AND NOT (hit AND mask). Masking there leaves the bank's ports as they are and
needs one synchroniser for both lanes, where a mask in the bank would need a
new partition pin and a crossing into each of the four instances.

.. list-table:: Registers of the change
   :header-rows: 1
   :widths: 36 14 50

   * - Register
     - Clock
     - Function
   * - ``u_regport.mask_hit_error``
     - reg_clk
     - CONTROL bit 0
   * - ``u_control_sync.stage[0]``, ``stage[1]``
     - clk
     - Two-flop synchroniser (``emt_sync``) of the bit, reset by the core
       reset
   * - ``u_rob0.res_error``, ``u_rob1.res_error``
     - clk
     - Result output registers of release 1.1, with the mask in their D input

The bit changes only on a write or a register reset, and the port takes an
access at most every second ``reg_clk`` cycle, so it crosses to ``clk`` as a
level through the two-flop synchroniser, with no handshake. Its path to the
first stage keeps the one-period bound of every crossing between the two
clocks (see Clocks and budgets). When a result obeys a write is stated in the
interface specification, section CONTROL. A core reset returns the copy on
``clk`` to 0, but the clear that follows lasts far longer than the
synchroniser, so no result sees that copy out of step.

The change costs metal masks only. Release 1.2 first lays out release 1.1's
RTL again with spare cells at every level, and that base rebuilds from the
same RTL and is signed off as it would be taped out. The change described
here is kept as a patch to that RTL, which the ECO build applies to a copy,
and it is made on the base's spare cells by a scripted ECO that changes the
vias and metal from V1 up, with M1 touched only by the enclosures of vias on
existing pins. No cell is added, removed, moved or resized. The spare cells
used and the frozen check's figures are recorded in the run record
"Metal-only ECO".


Spare cells
===========

Every level carries spare cells in its base layers, so that a late fix of
the logic costs metal masks only. The spares are placed in clusters right
after the first global placement, before the scan chains are stitched, and
stay where they were placed through every later stage: their placement
status is fixed, and the later stages keep repair, buffering and removal off
them and off their ties. A cluster holds:

.. list-table:: Cluster of spare cells
   :header-rows: 1
   :widths: 30 12 58

   * - Cells
     - Count
     - Use in a fix
   * - INVx2, BUFx2
     - 2, 1
     - polarity, a stronger drive on a long net
   * - NAND2x1, NOR2x1
     - 2, 2
     - decodes and AND/OR terms
   * - AOI21x1, OAI21x1
     - 1, 1
     - a term and its enable in one stage
   * - AOI22x1
     - 1
     - a 2:1 multiplexer with one inverter; the kit has no mux cell
   * - XOR2x1
     - 1
     - parity and compare bits
   * - SDFHx1
     - 1 (2 in the richer clusters)
     - a new register or a synchroniser stage
   * - TIELOx1
     - 1
     - holds every input of the cluster low

A cluster stands in every 20 um square of the bank's logic, every 15 um
square of the front-end's and every 25 um square of the top's that holds
enough placed cells after the first placement (150 in the partitions, 10 at
the top, whose logic lies thin along the bays and channels). More clusters
go where late changes are likeliest: four at the bank's compare stage and
response register, eight in the insert engine, and at the top two each at
the two reorder buffers' result registers and three in the register port,
these seven with four more gates and a second flop. Outputs are left open.

A spare flop has its D input on the cluster's tie and its clock from the
nearest ungated register's clock at the time of placement, so never from a
clock gate: the core clock in the partitions and in most of the top, the
register clock beside the register port. Each joins a scan chain as the
stitcher finds it, takes its place in the clock tree and counts in the clock
table and the shift run. The tree builder stops on a flop that it may not
touch, so the spare flops, unlike the gates, are not protected from repair,
which had nothing to change on them.

The bank stands near the top of its utilization band in a frozen outline
(56.01% against 54% within 3 points in release 1.1), so its spares and their
ties take under 1% of its cell area, and only its four response clusters
carry a flop. A first base with a flop in every bank cluster spread the
bank's clock arrivals at FF from 13.3 to 19.6 ps, drew 389 more hold cells
and ended at 57.28%, over the band. The measured figures of each level's base
layout are in the run record "Metal-only ECO".


Power
=====

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add. Each partition may drop 1.5% inside itself, from its M6
power pins to its cells and SRAMs, and the top may drop 1.5% from the bumps
to those pins. A short script of our own adds, for each partition instance,
its own drop and the top's drop at its pins, and checks the sum against 3%.

The IR analysis adds a fixed power to each SRAM's Liberty power.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - SRAM
     - Added
     - Per bank
     - Front-end
   * - fakeram_256x128
     - 5 mW
     - 4 x 5 mW
     -
   * - fakeram7_256x34
     - 2 mW
     - 2 mW
     -
   * - fakeram7_256x32
     - 2 mW
     - 2 mW
     -
   * - fakeregfile_64x64
     - 1.5 mW
     -
     - 2 x 1.5 mW
   * - Total
     -
     - 24 mW
     - 3 mW

The four banks and the front-end thus add 99 mW. The top's IR analysis takes
each partition instance with the power of that partition's own sign-off run,
cells and SRAMs with these additions, which is the sign-off's default for a
hardened block. The top is fed from 80 bumps on M9: 16 um pads in eight rows
of 27.3 um, on columns at every second strap pair of the M8 and M9 mesh
(21.6 um apart). VSS and VDD take alternate columns and alternate rows, so each
supply has a bump every 43.2 um across and 54.6 um up. The mesh starts 12 um in from the die's west edge, so that each
supply has a column within 13 um of one side of the die and 35 um of the
other. The floorplan lists the bumps, and the sign-off's feed points (three
points on the strap under each pad) are generated from that list.


Scan
====

Scan is full. Every register uses a synchronous reset, because the kit's
scan flops have no asynchronous one. Chains are kept to one clock domain,
and ``scan_en`` drives the test enable of every clock gate, so every gate
is open while the chains shift. The RTL ties every ``scan_out`` to 0 and the
flow stitches the chains by location after the first global placement. In the ``shift`` mode both clocks run at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Top chains
     - Level
     - Clock
   * - 1:0
     - ``u_bank0`` chains 1:0
     - clk
   * - 3:2
     - ``u_bank1`` chains 1:0
     - clk
   * - 5:4
     - ``u_bank2`` chains 1:0
     - clk
   * - 7:6
     - ``u_bank3`` chains 1:0
     - clk
   * - 12:8
     - ``u_frontend`` chains 4:0
     - clk
   * - 13
     - ``u_frontend`` chain 5
     - reg_clk
   * - 14
     - top
     - clk
   * - 15
     - top
     - reg_clk


Resets
======

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins. The top
synchronises each in its own domain with two flops and sends the result to
the partitions as a timed synchronous reset. A core reset drops the lookups
in flight, aborts the current command, clears the table and holds both lanes
not ready until the clear ends. A register reset ends the register access in
progress. Either reset starts a flush of the insert queue, a handshake
between the domains that keeps the pushed and completed counts consistent
with the queue. The interface specification, section Resets, gives what each
reset does at the ports, with the flush step by step.


Verification
============

The specification, the reference model and the Murphi models come before the
RTL. The self-checking top-level testbench is written from this page and the
interface specification, independently of the RTL. It runs the whole RTL
with the partitions as RTL, and tests the partitions where they stand.

Reference model
---------------

The reference model computes the hash, the SEC-DED code, the tag selects and
the allocation exactly as specified above, and so predicts every lookup
result, every command's result code and every stored word. The testbench
checks the design against it on every result and every register read. Before
the RTL is written it measures the occupancy at the first refusal for lack of
space and at 4,096 keys offered.

Murphi models
-------------

The insert and lookup ordering and the flush are checked by two small Murphi
models at the smallest size at which requests collide, run by ``make model``
outside CI. The message model covers the flush handshake between the two
domains, with either reset at any time and pushes in flight, and treats a
message that a state does not expect as an error. The pipeline model follows
the engine's ops and the lookups through the bank's stages cycle by cycle,
with the bucket, indirection and key memories and the free maps, and with
only the stalls and bypasses stated here. Both check ownership, data, order
and deadlock. Each counterexample becomes a testbench case.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Covers
   * - ``basic``
     - Inserts, rewrites, hits and misses on both lanes, each command and
       result code, the register map, and a raw pattern and its complement
       through every memory of bank 0
   * - ``workload``
     - Both lanes offered a lookup every cycle with uniform keys while inserts
       arrive at the register port's full rate. It prints
       ``FIGURE lookup_rate_pct``, accepted over offered lookups in percent,
       which must be at least 99, and gives the activity for power.
   * - ``latency``
     - Single lookups to each bank without contention. It prints
       ``FIGURE latency_cycles``, which must be at most 16 (11 and 13 are
       expected).
   * - ``collide``
     - Back-to-back inserts to one bucket, colliding inserts that re-group
       many buckets, inserts right after a CLEAR and after a RAW_WRITE, with
       every key looked up and checked against the model, a bucket forced onto
       every tag select of every bank, and every bucket and indirection word
       read back raw and compared with the model's placement
   * - ``fill8``
     - Buckets filled to eight keys by every mix of simple and colliding
       inserts, and a ninth refused with code 2 and STATUS[0]; for each tag
       value, eight keys that share all tag-source bits but one, whose last
       insert must be refused with code 3; one bank filled so that a
       bucket's eighth key fits only with a group for each key, whose regroup
       must take the first free run of four words, at word 148 right after a
       taken word
   * - ``occupancy``
     - The table filled with uniform keys to the first refusal for lack of
       space and to 4,096 offered. It prints both occupancies as
       ``FIGURE occupancy_first_refusal`` and ``FIGURE occupancy_held``, to
       be compared with the model's.
   * - ``errors``
     - Single and double errors in key slots and parity errors in bucket and
       group words planted by RAW_WRITE, then lookups and colliding inserts
       into those buckets, checking every key, every result code and the
       error counters; buckets with all sixteen groups (ranks up to 15) at
       every tag width, and rows with every stored bit flipped once
   * - ``threshold``
     - Keys chosen to one bank on both lanes every cycle, with engine ops to
       that bank, checking that no request is lost and nothing hangs
   * - ``core_reset``
     - Core reset alone in mid-traffic with commands queued and executing,
       and a lookup and a register access in the first cycle after it ends
   * - ``reg_reset``
     - Register reset alone in mid-traffic with commands queued and
       executing, between the writes of RAW_WDATA and CMD, during a push, and
       an access in the first cycle after it ends
   * - ``random``
     - New and repeated inserts, clears, raw reads of bucket words and
       completion checks in a random mix, at a lane load that changes during
       the run, with every key and counter checked against the model at the
       end

Release 1.2's bench, the patch ``eco/bench.patch`` on this one, keeps the
twelve runs and adds to four of them. Every expected result is kept for
CONTROL bit 0 clear and set and judged by the ``clk`` edge that registers it,
so that a write of the bit may change results only where the interface
specification allows. ``basic`` reads CONTROL back after each write and
after reset. ``errors`` looks up keys that hit beside a planted
uncorrectable way, in two banks so that both lanes can meet one in a cycle,
with the bit clear, with it set and while it is written 24 times, checks the
counters and the engine's rewrite of such a key, and repeats the double-error
pass with the bit set. ``core_reset`` keeps the bit set across nine core
resets, and ``reg_reset`` sees it cleared by the register reset.

Our own checks
--------------

The sign-off command checks the testbench, coverage and mutants,
equivalence, crossings, timing in every mode at both corners, the layout, the
power grid and IR drop, DRC and LVS. Short scripts of our own cover the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Target
   * - Utilization, standard cells over the core less the SRAMs
     - 54% in the bank, 55% in the front-end
   * - Channel widths between partitions
     - At most 12 um (planned 10)
   * - Clock insertion, flat, to every flop and SRAM clock pin
     - At most 595 ps
   * - Skew across all sinks
     - At most 100 ps
   * - Each instance's latency against its partition's budget
     - Within 20 ps
   * - Hold buffer area
     - Under 10% of cell area
   * - SLVT cells
     - At most 35% of cells
   * - Scan shift simulation
     - Every chain shifts a pattern through
   * - Four-state simulation from reset
     - No control output unknown after reset
   * - Flat timing across the levels
     - Setup and hold met at SS and FF
   * - IR sum over the levels
     - At most 3% per rail

The per-instance table of insertion delay and skew comes from the routed
levels.


Model findings
==============

Both Murphi models pass as the design stands. Each has switches that put back
an earlier or weaker rule, and ``make model`` requires every such switch to
fail, except two that are shown to pass. The runs are recorded in the run
record "Murphi models of the flush handshake and the bank pipeline".

.. list-table::
   :header-rows: 1
   :widths: 30 12 8 50

   * - Run
     - States
     - Time
     - Result
   * - Flush model
     - 840,706
     - 1 s
     - Passes, no deadlock
   * - Flush, write pointer cleared by a register reset
     - 320
     - 0 s
     - Fails, commands discarded without STATUS[3]
   * - Flush, pushes resumed when ``flush_req`` falls
     - 7,527
     - 0 s
     - Fails, queue holds more than its depth
   * - Flush, counts cleared by a core reset
     - 1,021
     - 0 s
     - Fails, queue holds more than its depth
   * - Flush, read pointer moved when a command is taken
     - 1,913
     - 0 s
     - Fails, aborted command lost without STATUS[3]
   * - Pipeline model
     - 273,380
     - 3 s
     - Passes, no deadlock
   * - Pipeline, bucket word written first
     - 127,910
     - 5 s
     - Fails, a lookup saw a mix of old and new bucket
   * - Pipeline, release when the commit is issued
     - 273,380
     - 13 s
     - Passes
   * - Pipeline, next command without waiting for responses
     - 216,860
     - 11 s
     - Passes

The flush model holds the register side, the queue at 2 entries with 2-bit
pointers and counts, the engine taking and completing commands, software
reading the completion count, and both resets, with up to 6 commands and 2
resets of each domain. The pipeline model holds one bank cycle by cycle, with
2 buckets, 3 indirection words, 3 rows of 2 ways and 5 keys, a lookup of any
key or none offered every cycle, and a simple insert followed by two
colliding ones.

What the models found
---------------------

* A register reset that clears the write pointer at once lets the cleared
  pointer reach the clock side ahead of the flush request. The engine then
  executes old entries, and commands are lost without STATUS[3]. Searching
  past the first error gave 76 traces of a command executed twice and 15
  deadlocks. The write pointer is therefore left alone until the clock side
  has stopped.
* The clock side clears its read pointer and count only after it sees
  ``flush_ack``, so when ``flush_req`` falls the register side's copies can
  still show values from before the flush. If pushes resume then, a stale
  read pointer copy of 1 against a cleared write pointer makes a queue of two
  look three entries full. Pushes therefore resume only once both copies read
  0 after a whole handshake.
* A core reset must not clear the read pointer or the completion count, or
  the register side counts free entries from a stale copy and overfills the
  queue.
* A command aborted by a core reset must still be reported. The model keeps
  the read pointer that the register side sees until a command completes.
  The design reaches the same outcome by comparing the pushed and completed
  counts in the flush, which counts the aborted command as not completed.
* A core reset can cut a handshake short and leave ``flush_ack`` high. The
  clock side therefore raises ``flush_req`` only while it sees ``flush_ack``
  low. This was found while the model was written.
* Writing the bucket word before a colliding insert's keys and group entries
  fails as soon as the engine leaves a gap between its writes. A lookup of a
  key held in both versions reads the new bucket word before the new group
  entries exist, and misses.
* Releasing the old ways when the commit is issued, or starting the next
  command without waiting for the last responses, still passes in one bank,
  because the pipeline is in order and the next allocation waits for a probe
  response behind every lookup of the old bucket. We keep the stronger rules
  because they also cover clears, raw writes and several banks. A cover point
  for a lookup that read the old bucket word and finished after the commit
  was reached 4,572 times.
* A release and an allocation never meet in one cycle in this engine, since
  an allocation follows a probe response of a later command. The free-way
  mask update still merges both.

What had to be decided
----------------------

The models take a synchronised signal as a copy that takes the source's
value at some later step, so values can be skipped and copies of different
signals arrive in any order. Four timing rules are added, and the RTL must
keep them:

#. The register side changes the write pointer, ``flush_ack`` or
   ``flush_want`` again only after the clock side has seen its previous
   change. Two ``reg_clk`` cycles (8 ns) against a two-flop ``clk``
   synchroniser (about 2 ns) give this. A register reset is exempt.
#. The clock side may change its pointer and count in any order.
#. The clear after a core reset lasts longer than a round trip through the
   synchronisers.
#. After a register reset, the register side holds off for longer than a
   round trip (about 8 ``reg_clk`` cycles) before it answers ``flush_req``.
   Without this hold-off, a register reset in mid-handshake made the register
   side answer a request that the clock side had already withdrawn, and a
   discarded command later ran.

The register side's wait for its read pointer copy to settle is taken as a
wait until the copy equals the clock side's pointer, which no longer moves.
A core reset during the flush of a register reset may let that flush finish
and pushes be accepted, which the core reset's own flush then discards with
STATUS[3], and this is allowed. A register reset lets a running command
finish, and a core reset aborts it.

The reference model also had to settle some rules that the interface
specification now states: the lookup outcome and error events for each bad
word, the order of an insert's result codes (a hit before a bad word, a bad
word before the count), the allocation with the old run and ways still held,
the empty high half of a run's last word, and the clear leaving the
indirection and key memories as they are.

What the models leave out
-------------------------

The pipeline model has one bank, so it has no crossbar, bay registers or
read-back chain through other banks. It uses tag widths 0 and 1 at one
offset, and has no clear, raw op, ECC or parity error, overflow refusal or
rewrite of an existing key, no lookup queue or ready threshold, and it merges
stages 9 to 11. The flush model leaves out the table and the Gray coding
itself, and values still in flight after their source has moved on, which
timing rules 1, 3 and 4 rule out.

Tests from the models
---------------------

Each counterexample becomes a case of a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Case
     - Run
   * - Register reset alone after a completion, with PUSHED and COMPLETED
       read until STATUS[8] falls, and a push in the first cycle after it
     - ``reg_reset``
   * - Core reset alone with one insert completed and one queued
     - ``core_reset``
   * - Core reset between the probe and the commit of a colliding insert
     - ``core_reset``
   * - Core reset during the flush of a register reset, with pushes as soon
       as they are accepted
     - ``core_reset``
   * - Register reset with about 60 entries queued behind colliding inserts
     - ``reg_reset``
   * - Register reset while ``flush_ack`` is high in the flush of a core
       reset
     - ``reg_reset``
   * - Lookups of two keys every cycle while a third insert regroups their
       bucket
     - ``collide``
   * - Inserts that take the freed row and word at once, with those lookups
       still running
     - ``collide``
   * - A lookup of the new key in the first cycle after COMPLETED covers a
       simple and a colliding insert
     - ``collide``
