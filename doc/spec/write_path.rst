Write path, crossings and block services
========================================

The write path takes 8-byte host words from the translator, gathers
contiguous bytes of one aligned 128-byte window of host memory in a
coalescer slot, and stores them straight into regions of the two-clock RAMs
wr_ram0 and wr_ram1: one or two 32-byte quarter regions, and a 64-byte half
region for a write of more than eight 8-byte rows. When a slot closes, its descriptor
crosses to the PCIe clock, and the PCIe side reads the regions back on port
B and sends them as one memory write request. When the request has left,
the PCIe side retires the descriptor and the regions return to the core
side. The same PCIe side sends the SGL line reads of the core pipeline and
buffers their completions. This part of the specification also covers the
three clock-domain crossing FIFOs, the resets of the two domains, the
registers and counters, clock gating and scan, and the transmit through-bus.

The behaviour seen at the ports is given in the interface document
(sections Host writes and their order, Memory write requests, SGL line reads
and completions, Registers and Resets). This section says how the block
produces it.

Units and clocks
----------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Job
   * - ``u_coalescer``
     - ``rxdma_coalescer``
     - core
     - Slots, region allocation, port A of wr_ram0/1, descriptors
   * - ``wr_ram0``, ``wr_ram1``
     - ``rxdma_sram_2p_256x32``
     - both
     - 64 quarter regions of 32 bytes (low and high dwords)
   * - ``u_pcie``
     - ``rxdma_pcie_side``
     - pcie
     - Write requests (``rxdma_pcie_writer``), line reads, tags, timeout and
       completions (``rxdma_pcie_reader``)
   * - ``u_crossings``
     - ``rxdma_crossings``
     - both
     - Three Gray-pointer FIFOs (``rxdma_cdc_fifo``), the level
       synchronizers and the reset handshake (``rxdma_crossing_control``,
       one per domain)
   * - ``u_registers``
     - ``rxdma_registers``
     - core
     - Registers, counters, response buffer
   * - ``u_resets``
     - ``rxdma_resets``
     - both
     - Reset synchronizers and the derived resets
   * - ``u_throughbus``
     - ``rxdma_throughbus``
     - core
     - Two register stages on the 144-bit transmit bus

Coalescer
---------

Regions
~~~~~~~

wr_ram0 holds the low dword and wr_ram1 the high dword of every 8-byte row.
A quarter region is 4 consecutive rows, so the 256 rows of the pair give 64
quarters of 32 bytes (quarter ``q`` is rows ``4q`` to ``4q + 3``). A half
region is the two quarters ``2h`` and ``2h + 1``, 8 rows of 64 bytes. A slot
keeps its rows from its own first row on, in three regions. Byte ``b`` (0 to
127) of a window whose first written byte is ``F`` is kept in offset row
``o = b[6:3] - F[6:3]``, at this RAM row:

.. list-table::
   :header-rows: 1

   * - Offset row ``o``
     - Region
     - RAM row
   * - 0 to 3
     - First quarter ``q1``
     - ``{q1, o[1:0]}``
   * - 4 to 7
     - Second quarter ``q2``
     - ``{q2, o[1:0]}``
   * - 8 to 15
     - Half ``h``
     - ``{h, o[2:0]}``

The byte is in wr_ram0 when ``b[2]`` is 0 and in wr_ram1 when it is 1, in
byte lane ``b[1:0]`` of that RAM. Only the bytes between the slot's first and
last byte are ever sent.

A slot takes its first quarter when it opens. It takes its second quarter
with the merge that first writes offset row 4, that is a merge into offset
row 4 while the slot's last byte is in offset row 3, and its half with the
merge into offset row 8 while its last byte is in offset row 7. A later word
in the same row, or in a later row of the same region, uses the region that
the slot already holds. A write of up to four rows therefore holds one
quarter whatever its alignment in the window, a write of five to eight rows
two quarters, and a longer one two quarters and a half. The rows are counted
from the write's own first row, so a write that does not start on an 8-byte
boundary can need one row more than its length. For example, a 64-byte
buffer at window byte 32 takes two quarters (rows 4 to 11 are offset rows 0
to 7), but a 64-byte buffer at window byte 3 covers bytes 3 to 66, nine
rows, and holds two quarters and a half (128 bytes of regions). A 136-byte
buffer that starts a window makes a write of 128 bytes in two quarters and a
half and a write of 8 bytes in one quarter, 160 bytes of regions in all. A slot with one quarter keeps it in both quarter fields, and
its half field means nothing until the slot takes a half. The last eight
rows share one half rather than two more quarters, because a write entry
then needs 17 bits for its regions instead of 24, and a write that reaches
offset row 8 is usually a full window that fills the half.

Port A of both RAMs belongs to the coalescer and port B to the PCIe side.
A region belongs to exactly one side at a time: to the coalescer from its
allocation until its slot closes, and to the PCIe side from then until its
descriptor is retired and handed back. The PCIe side reads only rows of the
regions that its write owns (Write requests), so the two ports never meet on
one row.

Slots
~~~~~

The coalescer has ``COALESCE_SLOTS`` slots, 8 by default (the choice is
derived under Sizes). Each slot holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Contents
   * - valid
     - 1
     - The slot is open
   * - window
     - 57
     - Host address bits 63:7
   * - first quarter, second quarter, half
     - 6 + 6 + 5
     - Regions of offset rows 0 to 3, 4 to 7 and 8 to 15 in wr_ram0/1
   * - first, last
     - 7 + 7
     - Window offsets of the first and last byte written
   * - idle count
     - 16
     - Cycles since the last word joined the slot
   * - expired
     - 1
     - The slot waits to close on the idle-close path (Idle close lists
       when the mark is set and cleared)

Host words
~~~~~~~~~~

Every host word carries host address bits 63:3, eight byte lanes with a
contiguous mask, a close flag (End_Sequence) and an end flag. The translator
sets the end flag on a word after which the walk goes on elsewhere in host
memory, because the word empties its SGL entry and the next entry starts
somewhere else (Core pipeline, Walk and realignment). The word's window is bits
63:7, its row bits 6:3, and its first and last byte the row joined to the
first and last enabled lane. The word is compared with the window of every
open slot. A closed slot keeps its old window, so its valid bit is part of
the match. At most one slot can match, because a window never has two open
slots. The comparison is made while the word enters the input register, one
cycle ahead of its decision, and is corrected for whatever the word ahead of
it does to the slots in that cycle. When the word ahead opens or merges in
the same window, the match, both quarter fields, the half field and the
first and last byte are taken from that word's update rather than from the
slot. When a slot closes, its match is cleared. The expired mark is read
from the slot itself. The decision then starts from registered match and
slot fields. A word that waits in the decision stage keeps its fields, and
only its match is corrected, in every cycle of the wait. If its slot closes
meanwhile (an idle close or a drain, see Idle close), the word loses the
match and is decided again as a word without one, so it opens a new slot
and its bytes start a new write.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Action
   * - Match, first byte is the slot's last byte plus 1
     - Merge: write the row, set last, restart the idle count. A merge that
       first writes offset row 4 also takes the lowest free quarter as the
       second quarter, and waits while no quarter is free. One that first
       writes offset row 8 takes the lowest free half
   * - Match, contiguous, first write of offset row 8, no half free, a
       closed write holds a half
     - Wait until a half is handed back
   * - Match, contiguous, first write of offset row 8, no half free, no
       closed write holds a half
     - Close the slot. The word stays and opens a slot in the next cycle
   * - Match, not contiguous
     - Close the slot. The word stays and opens a slot in the next cycle
   * - No match, a slot is free
     - Open the lowest free slot with the lowest free quarter
   * - No match, all slots open, a quarter is free
     - Evict (close) the slot under the round-robin victim pointer, and open
       the word's window in that slot in the same cycle
   * - No match, all slots open, no quarter is free
     - Evict the victim alone. The word stays until a quarter is handed back

A word with the close flag always closes its slot with it, in the cycle in
which it is written. It therefore waits in the input stage until a close may
be made (room, below), also when its last byte is 127 or it has the end
flag. A full window is normally handed on in the cycle of its last word. A
word that opens a window and closes it at once takes no slot, so when every
slot is open it evicts nothing and only needs a free quarter. A word with no
enabled lane is taken and ignored.

A word without the close flag that has the end flag, or whose last byte is
127 (a full window, or the last byte of the window), closes its slot in the
same way when a close may be made in its cycle. Otherwise it is written like
any other word and marks its slot expired, so the slot closes on the
idle-close path, usually one or two cycles later. We do this for two
reasons. A buffer's last write often follows a close at once (a 136-byte
buffer ends with a full window and then one word), and waiting for room
behind that close would cost a cycle per buffer. And while the descriptor
FIFO is full, the words behind can still open and fill other slots, so the
stream waits only once every slot holds a write. Such a word still waits for room
when another close must come before it: a gap, a merge that finds no
half free or coming back, or an eviction when it opens a new window while every slot is open.
A word that later joins an expired slot sets the mark again only if it also
has the end flag or reaches byte 127 (Idle close), so the end flag ends
merging only once the slot has closed. A slot that waits with byte 127 takes
no further word, and a word of the same window finds it not contiguous and
closes it. Bytes are never lost or reordered by either rule, because the
close is an ordinary close.

Only one descriptor can leave per cycle, and no close follows another in the
next cycle (Descriptors and regions), so a gap costs the word one cycle, and
so does a merge that closes its slot for want of a half. An
eviction costs none while a quarter is free and no slot closed in the cycle
before, because the victim's descriptor is the only one of that cycle and the
victim's slot is loaded with the new window at the same edge. Without a free
quarter the victim closes first, because its regions can come back only after
its write has left. An open and a first write of offset row 4 need a free quarter, and any other
close needs room for a descriptor. Without them the word waits in the input stage, and
``host_ready`` falls when the input register and its skid register are both
full. ``host_ready`` comes from
a register, so the core pipeline never sees a combinational path through the
coalescer.

For example, with slot 3 open on window ``0x1234_0080`` for bytes 8 to 23,
a word at host address ``0x1234_0098`` with lanes 0 to 7 merges (bytes 24 to
31). A word at ``0x1234_00A0`` instead closes slot 3 (bytes 8 to 23), and in
the next cycle opens a slot with a free quarter for bytes 32 to 39. A word at
``0x1234_00F8`` with lanes 0 to 7 and no earlier slot opens a slot and closes
it in the same cycle when there is room, because its last byte is 127. With
all eight slots open, the victim pointer at slot 5 and quarter 18 the lowest
free one, a word at ``0x1234_1000`` with lanes 0 to 7 closes slot 5, opens
slot 5 on window ``0x1234_1000`` with quarter 18 in the same cycle, and moves
the victim pointer on to slot 6. If slot 2 is open on window ``0x1234_0000``
for bytes 16 to 47 (offset rows 0 to 3), a word at ``0x1234_0030`` with lanes
0 to 7 is offset row 4, so it takes the lowest free quarter as slot 2's
second quarter and is written to its row 0. When slot 2 reaches byte 79, a
word at ``0x1234_0050`` is offset row 8 and takes the lowest free half in the
same way. If no half is free at that point but a write in the descriptor
FIFO or on the link holds one, the word waits until that write is handed
back. If no closed write holds a half either, slot 2 closes with bytes 16 to
79, and in the next cycle the word opens a slot with a free quarter for
bytes 80 to 87.

A merge waits for a quarter only while none is free, and then at least one
closed write holds quarters that its retirement returns, because an open
slot holds at most four quarters and a slot that waits for its second holds
one (with 16 slots, 15 x 4 + 1 = 61 of the 64). A half is different. Open
slots can hold one quarter of every half while many quarters are free, so a
merge that waited for a half could wait until an idle close. With 12 slots
and ``pcie_wr_ready`` low for a while, for example, slot ``k`` can hold
quarters ``4k`` and ``4k + 2`` (``k`` from 0 to 11) and slots 0 to 7 the
halves 24 to 31, while short writes that have left free the odd quarters 1
to 47. No half is free, and none comes back before an open slot closes.

The coalescer therefore counts the halves held by closed writes. The count
rises when a write entry whose rows reach offset row 8 is pushed into the
descriptor FIFO and falls when such an entry is handed back, and a closed
write holds a half (decision table) while it is above zero. A wait for a
half then ends as the link drains. Under interleaved traffic the halves are
mostly held by closed writes, and waiting keeps the writes long where a
close would split them. A write still in the descriptor register is not yet
counted, so a merge in that cycle closes its slot, which costs a shorter
write but never a stall.

Idle close
~~~~~~~~~~

Each slot counts its idle cycles. A word that opens the slot or joins it
sets the count to 1, and the count then rises by one every cycle. The slot is
marked expired at the end of the first cycle in which its count is at least
the current ``IDLE_CLOSE``, so with a steady register the mark is set exactly
``IDLE_CLOSE`` cycles after the slot's last word (0 acts as 1). The compare
always uses the register's present value, so a new value applies at once. A
slot that has already been idle for longer than the new value expires in the
cycle after the register write, and one that has been idle for less expires
when its count reaches the new value.

For example, with ``IDLE_CLOSE`` at 0xFFFF, eight slots receive their last
words and stay open. When ``IDLE_CLOSE`` is written to 20 some 500 cycles
later, every slot expires in the next cycle, and the eight descriptors leave
over the next cycles, one every second cycle while the descriptor FIFO has
room.

The count stops once the slot has expired and restarts only when a word
joins. It is at most 0xFFFF when its compare fires, so it never wraps before
then. The clock gate of the count opens on registered state only (an open
slot that has not expired, or a word in the decision stage that may open,
join or replace the slot), because the load itself is decided late in the
cycle.

The expired mark is set in these cases:

- The slot's idle count reaches ``IDLE_CLOSE``, as above.
- ``write_drain`` is held (below).
- A word without the close flag is written into the slot and has the end
  flag or reaches byte 127, and no close may be made in its cycle (Host
  words).

A word that opens or joins the slot sets the mark to the third case, so a
joining word without the end flag that does not reach byte 127 clears it,
and one with either sets it again. The mark is cleared when the slot closes.

An expired slot closes in the first cycle in which the word in the decision
stage neither closes a slot (its own close, a gap, a merge that closes for
want of a half, or an eviction) nor writes this slot, and the descriptor FIFO has room. When
several slots are expired, the lowest-numbered one closes first, and the
others follow one every second cycle while there is room. A merge that waits
in the decision stage for a quarter or a half writes no slot, so its own slot can
expire and close during the wait. The word then opens a new slot (Host
words). A word that waits only for room cannot lose its slot this way,
because it takes the room first when it comes.

Drain for a context write
~~~~~~~~~~~~~~~~~~~~~~~~~

While the core pipeline holds ``write_drain`` (from the cycle after a context
write is taken until its response is offered), every open slot is marked
expired at the next edge, whatever its count. The slots then close through
the idle-close path, one every second cycle while the descriptor FIFO has
room. No new word arrives meanwhile, because the pipeline is empty, and a
word still on its way from the translator merges, clears the mark and is
marked again a cycle later.

The coalescer's ``idle`` output (no word in the input or skid register, no
descriptor in its register, no open slot and every quarter free) tells the
core when the drain is complete. A closed slot's regions are free again only
when the descriptor FIFO hands its write entry back, and the PCIe side
retires a write entry only after the last beat of its request has been taken
on ``pcie_wr``. Then an idle coalescer means that every byte written before
the context write has left the block. The cost is the PCIe side's time to
send the queued requests plus about 27 pcie cycles for the last write's
round trip (Sizes), and
``pcie_wr_ready`` held low stretches it without limit. A PCIe-side reset
resets the coalescer, which is idle straight afterwards, so the wait ends and
the queued writes are dropped.

Descriptors and regions
~~~~~~~~~~~~~~~~~~~~~~~

Closing a slot loads its descriptor (window, regions, first and last byte)
into the descriptor register, which hands it to the descriptor FIFO as
entries of 41 bits, one per cycle. A write entry carries only window
bits 8:0 (host address bits 15:7). The upper window bits go in address
entries ahead of it, and only when they differ from the bits sent last. The
register compares its window with its copy of the last high part (window
bits 56:33) and low part (bits 32:9), and sends whichever part differs, high
first, before the write entry. The PCIe side keeps the last value of each
part and builds the header address from them. Each copy has a valid bit.
Every reset that empties the FIFO halves also resets the coalescer, which
clears both valid bits, so both parts go out again ahead of the first write
after it, whatever their values. Buffers 4 KB apart,
for example, cross a 64 KB boundary every 16 buffers, so the first write of
one buffer in 16 is preceded by a low address entry. With one write per
buffer that is one write in 16, and with 136-byte buffers, which make two
writes each, one write in 32.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Entry
     - Bit 40
     - Bits 39:0
   * - Write
     - 0
     - Window bits 8:0 (39:31), first quarter (30:25), second quarter
       (24:19), half (18:14), first byte (13:7), last byte (6:0)
   * - Address
     - 1
     - Bit 39 set for window bits 56:33 and clear for bits 32:9, the value in
       bits 23:0, bits 38:24 zero

The coalescer counts each write entry that the FIFO takes as one
``HOST_WRITES`` event. Room for a close is a register, computed a cycle
early, so that neither the FIFO count nor the address compare reaches the
decision. A slot may close only if, in the cycle before, no slot closed, the
descriptor register was empty or handed on its write entry, and the FIFO
count left at least two free places. Whether a descriptor that has just
closed needs address entries is known only in the next cycle, so a close is
never followed by another in the next cycle, and each address entry delays
the next close by one more cycle.

Each bit-mask pin of ``wr_ram0/1`` has a register of its own, loaded with its
lane's bit, because one register for eight pins along the macro's edge broke
the slew limit once hold padding was added.

Free quarters are kept in a 64-bit mask that the core reset and the PCIe
reset set to all free, and a half is free when both of its quarters are. An
open, a replacement and the merge that first writes offset row 4 take the
lowest free quarter, and the merge that first writes offset row 8 the lowest
free half. The descriptor
FIFO hands back one retired entry per cycle. A write entry frees both of its
quarters (the same one when the write has one), and its half only when its
last byte's row is 8 or more rows past its first (``L[6:3] - F[6:3]`` of 8
or more), since otherwise the field means nothing.

The RAM write of a word is issued from registers in the cycle after its
decision, and the RAM takes it on the following edge. The write entry of a
slot that closes with that word reaches the FIFO on the same edge, or later
behind its address entries, so the PCIe side sees it at least two pcie
cycles after the last row was written.

Registers that load on one condition and otherwise hold are clock-gated on
that condition: the input register with its hit fields, the skid register,
each slot's window and first fields (on an open), the descriptor register,
the two copies of the parts sent and the port A row registers. No enable
comes straight from a port of the block.

Crossings
---------

Every multi-bit crossing is a FIFO with Gray-coded pointers. The writing
half keeps the storage, the write pointer and a synchronized copy of the read
pointer. The reading half keeps the read pointer and a synchronized copy of
the write pointer. Each pointer bit passes through one ``rxdma_sync`` (two
flip-flops). The read data is selected from the storage by the read pointer,
and it is only taken in a cycle where the synchronized write pointer shows
the entry, so its paths are bounded by a maximum delay and need no
synchronizer. The pointer is decoded to one-hot once for all bits, and each
bit is an AND-OR of the entries, which is smaller than a tree of 4-input
multiplexers in this kit. The completion FIFO adds an output register in the
core domain.

.. list-table::
   :header-rows: 1

   * - FIFO
     - From, to
     - Depth
     - Width
     - Contents
   * - Descriptors
     - core, pcie
     - 32
     - 41
     - Write and address entries, kept until retired
   * - Read requests
     - core, pcie
     - 4
     - 61
     - Line address bits 63:6, tag
   * - Completions
     - pcie, core
     - 16
     - 69
     - Line data, tag, last, error

The descriptor FIFO keeps every entry in its place until the PCIe side
retires it. Its reading half takes entries at a fetch pointer of its own and
moves its Gray pointer only when it retires the oldest entry. The writing
half follows that pointer with a free pointer, and hands each retired entry
back to the coalescer before the place can be written again, which is how
the regions come back without a crossing of their own. The count that the
coalescer sees thus includes the entries that the PCIe side holds or is
sending. The PCIe side reads the storage only at its fetch pointer, as the
other FIFOs do at their read pointer, and counts the entries it may retire
on its own. The writing half selects the retired entry at its free pointer
in the same way as the head.

The completion FIFO is the completion buffer of 16 beats, two successful
completions. The read request FIFO needs only to cover the crossing, since
there are eight tags in all.

Single level signals use ``rxdma_sync``. Each starts at a flip-flop of its
own domain, with no logic before the first synchronizer stage.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Reset value in the receiving domain
   * - ``CPL_TIMEOUT`` bits 19:0
     - core, pcie
     - 0
   * - ``pcie_busy``
     - pcie, core
     - 1
   * - Retired tags, one bit per tag
     - pcie, core
     - 0
   * - ``down``, ``request``, ``acknowledge`` of each side
     - both ways
     - 1, 0, 0

``CPL_TIMEOUT`` crosses bit by bit. The interface document allows writes to it
only while ``STATUS.IDLE`` is set, when no read is outstanding, but a core
reset also changes it, at any time. The PCIe side therefore takes a new value
only when two successive synchronized samples agree, so a value that settles
over two pcie cycles is never used half-changed. The core counts the retired
tags from their eight bits for ``STATUS``.

Emptying the crossings
~~~~~~~~~~~~~~~~~~~~~~

Each half of a FIFO has an enable and a synchronous clear. While its enable
is low, the half neither pushes nor pops and offers nothing (``read_valid``
and ``write_ready`` low). The clear sets its pointer to zero and, on the
completion FIFO, empties the output register. The pointer synchronizers are
never cleared, so each half keeps following the other half's pointer. The
asynchronous reset of a half is used only while both domains are in reset
together, which is the case at power-up.

A reset of one domain alone must not disturb the other half. If the PCIe
halves were reset with the core, their outputs would change at an arbitrary
time in the pcie cycle while the writer and reader sample them. If instead
each half were reset by its own domain only, the core's write pointer of the
descriptor FIFO would fall from 5 to 0 while the PCIe side still holds 0 as
its read pointer, so the PCIe side would see five descriptors and send old
payload to old host addresses. Both halves are therefore emptied by a
handshake between the two domains, carried by ``rxdma_crossing_control``, of
which each domain has one instance.

An instance runs two small state machines. The first handles a reset of its
own domain, as the requester:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - State
     - Action
     - Leaves when
   * - ``OWN_IDLE``
     - Crossings in use if the other machine is idle too
     - Its own reset is seen (two cycles after it asserts)
   * - ``OWN_REQUEST``
     - ``request`` set, halves held
     - ``acknowledge`` of the other side is seen
   * - ``OWN_CLEAR``
     - Own halves cleared at the end of this cycle
     - After one cycle
   * - ``OWN_SETTLE``
     - ``down`` cleared once its own reset has ended
     - The other side's pointers read zero in two successive cycles and its
       own reset has ended
   * - ``OWN_DONE``
     - ``request`` cleared
     - ``acknowledge`` of the other side is seen low

The second answers a reset of the other domain:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - State
     - Action
     - Leaves when
   * - ``PARTNER_IDLE``
     - Crossings in use if the first machine is idle too
     - ``request`` of the other side is seen
   * - ``PARTNER_CLEAR``
     - Halves held, and cleared at the end of this cycle
     - After one cycle
   * - ``PARTNER_ACKNOWLEDGE``
     - ``acknowledge`` set
     - ``request`` of the other side is seen low
   * - ``PARTNER_SETTLE``
     - ``acknowledge`` still set
     - The other side's pointers read zero in two successive cycles

The crossings are in use (``run``, a flip-flop that enables every half of the
domain) only while both machines are idle, the own reset is not seen and the
other side's ``down`` is not seen. ``down`` is set asynchronously by the own
reset, so the other domain stops using its halves two of its cycles after
the reset asserts, before the request arrives. ``request`` and
``acknowledge`` follow the four-phase rule: a requester never raises a new
request before it has seen the last acknowledge fall, so neither side acts on
a stale level. A half is therefore cleared only while the other domain holds,
a domain that has been reset clears its halves only after the other side
reports that it has stopped and cleared, and neither side uses the crossings
again until each has seen the other's pointers at zero. The Gray pointers
jump from any value to zero in one edge, so one synchronized sample may mix
old and new bits, and two zero samples in a row are required. A reset that
comes while the requester is in ``OWN_DONE`` starts another round as soon as
this one ends. The machines themselves are reset only when both domains are
in reset together, and then start in ``OWN_REQUEST``, so power-up runs the
same handshake with both sides as requesters.

Counted in cycles of the domain that was reset (R) and of the other one (O),
a handshake takes these steps:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Time
   * - The other side stops using its halves (``down`` seen)
     - 2 O after the reset asserts
   * - ``request`` set
     - 3 R after the reset asserts
   * - The other side clears its halves and sets ``acknowledge``
     - 2 O to see the request, 2 O to clear and acknowledge
   * - The reset domain clears its halves
     - 2 R to see the acknowledge, 2 R to clear
   * - ``request`` cleared
     - 1 R later, but not before 6 R after the reset pin is released
   * - The other side uses the crossings again
     - 2 O to see it, 2 O to check the pointers
   * - The reset domain uses the crossings again
     - 2 R to see ``acknowledge`` fall, 1 R

A short reset therefore keeps the crossings down for about 20 core cycles,
and a long one for about 14 core cycles after its pin is released (the
synchronizer and the unit copy take 3 of them). Both are well inside the 256
cycles of the context sweep that follows every reset.

Meanwhile the domains do the following. In the domain that was reset every
unit is cleared by its own reset, and the coalescer stays in reset until
``run`` is set. In the other domain the units see ``flush``, which is the
other side's ``down`` or the second machine out of idle, and which is held
off while the own domain runs its own round. On the core side ``flush`` is
``pcie_in_reset`` and drives the core pipeline's flush. On the PCIe side it
drives the writer and reader as described under A core reset alone. The core
also sees ``pcie_busy`` set while its crossings are not in use, so
``fc_rx_ready`` stays low and ``STATUS.IDLE`` clear until they are back.
After its own reset, the PCIe side keeps ``pcie_rd_valid``, ``pcie_wr_valid``
and ``pcie_cpl_ready`` low until its crossings are back.

Both clocks must run while either reset is asserted, since each handshake
needs both. The assertion of a reset is itself asynchronous, so a push or pop
in the very cycle in which a reset pin falls is the one case that the
handshake does not cover. A register that the reset clears in the setup and
hold window of an edge can leave a crossing half, which keeps running, with a
pointer or an entry made of old and cleared bits. The core side's pushes are
therefore made from registers that change only at an edge (Reset-domain
crossings below). The pops of the core's completion half and the pushes and
pops of the PCIe side still follow registers that their own reset clears at
once, because the interface wants those ports low straight away. Their
crossing halves are cleared by the handshake, and what the other side takes
from them meanwhile is discarded, with one narrow exception given there.

Checks in simulation
~~~~~~~~~~~~~~~~~~~~

The RTL carries these checks, left out of synthesis:

- A half is never reset while its domain is out of reset, and never cleared
  while its crossings are in use.
- A half never pushes or pops while its crossings are held.
- While a half is in use, its synchronized copy of the other pointer moves
  forward by at most the depth per cycle, and the occupancy that either half
  sees stays between zero and the depth.
- A popped entry was written after the writing half was last cleared. Every
  entry records the number of clears of its writing half at its push.
- The descriptor FIFO retires only entries that its reading half has taken.
  At most three writes are between their issue load and their last beat,
  and at most two address entries come ahead of one write.
- A PCIe tag is never sent again before a completion has ended its earlier
  read.

PCIe side
---------

Write requests
~~~~~~~~~~~~~~

The writer takes the descriptor FIFO's entries one at a time into a stage
register. An address entry sets the high or low part of the upper window bits
and leaves the stage at once. A write entry goes on to the issue stage, which
counts its row reads, and to the header register. For a write entry with
first byte ``F`` and last byte ``L`` the request is:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - Address (header beat)
     - ``{high part, low part, window bits 8:0, F[6:2], 2'b00}``
   * - ``pcie_wr_len``
     - ``L[6:2] - F[6:2] + 1``
   * - ``pcie_wr_first_be``
     - Bytes ``F[1:0]`` to 3, or to ``L[1:0]`` when the length is one
   * - ``pcie_wr_last_be``
     - Bytes 0 to ``L[1:0]``, or 0 when the length is one
   * - Data beats
     - ``(len + 1) / 2``

Payload dword ``k`` is window dword ``d = F[6:2] + k``. When ``F[6:2]`` is
even, data beat ``j`` is offset row ``j`` of both RAMs in their natural
order. When it is odd, the beat starts with a high dword, so the writer
reads wr_ram1 at offset row ``j`` and wr_ram0 at offset row ``j + 1``, and
puts the wr_ram1 dword in bits 31:0 and the wr_ram0 dword in bits 63:32. The
two RAMs have separate addresses for exactly this. Offset rows map to RAM
rows as given under Regions. When ``F[6:2]`` is odd and the length is odd,
the last beat sends no wr_ram0 dword, and its wr_ram0 read is made at the
write's last offset row instead of the row after it, which may belong to
another write. Every row that the writer reads is therefore in a region that
the write owns.

For example, bytes 6 to 21 of a window give ``F[6:2]`` = 1, a length of 5
dwords (bytes 4 to 23), first byte enables ``4'b1100`` and last byte enables
``4'b0011``. The window's rows 0 to 2 are offset rows 0 to 2 of the first
quarter. Beat 0 is {wr_ram0 row 1, wr_ram1 row 0}, beat 1 {wr_ram0 row 2,
wr_ram1 row 1} and beat 2 {wr_ram0 row 2, not sent; wr_ram1 row 2}.

Port B reads are issued from registers. The RAM takes the address on the next
edge, and its data (5.25 ns after the clock at the slow corner) is registered
on the edge after that, straight after the dword swap. Registered beats wait
in a four-entry beat buffer ahead of the output register that drives
``pcie_wr``. A read is issued only while the beats in the buffer and in the
two pipeline stages number fewer than four, so a stall of ``pcie_wr_ready``
never loses a beat. The header of the next request sits in its own register
and goes out right after the last data beat of the request before, so a full
window takes 17 beats and back-to-back full windows leave at 125 MHz x 128 /
17 = 0.94 GB/s while ``pcie_wr_ready`` stays high.

The issue stage takes a write entry as soon as the write ahead of it has
issued its last read, even while the header register still holds that
write's header, and the stage register keeps the entry until the header
register is free as well. We do this because a short write waits for its
header behind a long one, and if the reads of the write after it started
only once that header had left, the link would idle for two cycles after
every short write. For 264-byte buffers (writes of 128, 128 and 8 bytes)
those gaps alone cost 5% of the link. The header register takes the high and
low parts when it is loaded, so the address entries of a later write never
change a header that waits.

A write entry is retired once the request's last beat has been taken on
``pcie_wr``. A flag for the last beat travels with the beats through the
beat buffer. Regions handed back to the coalescer therefore mean that their
bytes have left the block, which is what a context write waits for. The
address entries just ahead of a write are retired with it, because their
values are already in the writer's registers. The writer counts them for
each write at its issue load, keeps the count in a queue of four until the
write's last beat, and then retires the count plus one entry, one per
cycle. For example, a write behind a low address entry retires two entries
in the two cycles after its last beat, and the coalescer gets its regions
back about six core cycles later.

The stage register, the two upper parts, the header register, the issue
stage and the port B read registers are clock-gated on their loads. The
output registers are not, because they load on ``pcie_wr_ready`` in the same
cycle, and the enable of a gate must settle ahead of the gate's earlier clock.

Line reads and tags
~~~~~~~~~~~~~~~~~~~

The core names each read by its fetch tag, the index of its fetch table
entry. The reader sends the read with a link tag of its own, the lowest of
the eight that is neither outstanding, nor retired, nor waiting on
``pcie_rd``, and records the fetch tag beside it. Every completion beat
and every timeout error goes to the core under that fetch tag, so the core
never sees a link tag. A read request from the FIFO is loaded into the
registers that drive ``pcie_rd`` once a link tag is free. When it is
accepted, the link tag becomes outstanding and its deadline is set to a
20-bit free-running pcie timer plus ``CPL_TIMEOUT`` (0 taken as 1). The timer
wraps at 2^20, beyond the largest timeout, so the equality with the deadline
comes exactly ``CPL_TIMEOUT`` cycles after the request.

.. list-table:: State per link tag
   :header-rows: 1

   * - Field
     - Meaning
   * - outstanding
     - Requested, neither its last completion beat nor its timeout seen
   * - receiving
     - A beat of its completion has been taken, which stops the timeout
   * - stale
     - Requested before a core reset, so its data is discarded
   * - timed out
     - The timeout has passed and its error beat waits for the buffer
   * - retired
     - The timeout has passed and its completion has not yet come
   * - deadline
     - 20 bits, the end of the timeout
   * - fetch tag
     - 3 bits, the core's name for the read

Completions
~~~~~~~~~~~

Completion beats are registered at the port and then handled:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beat
     - Action
   * - Tag outstanding, not stale, status 0
     - Written into the completion FIFO under its fetch tag, and the last
       beat ends the tag
   * - Tag outstanding, not stale, status not 0
     - One beat with error and last is written and the tag ends. Any further
       beat of that completion is discarded
   * - Tag outstanding and stale
     - Discarded, and the last beat or an error ends the tag
   * - Tag not outstanding
     - Discarded, and a beat with last or error ends the tag's retirement

A timed-out tag stops being outstanding at once, and a beat with error and
last for it is written into the completion FIFO in the first cycle that no
completion beat is written and no completion is half written. So the core
sees the beats of each completion together, and a late completion for that
tag is discarded as not outstanding.

Retired tags
~~~~~~~~~~~~

A late completion carries only its tag, not the line address. If its tag had
been sent again, the late data would be taken for the new read's line. For
example, exchange 3 misses on line A and the read goes out with tag 2. The
timeout expires, and exchange 7 later misses on line B. If line B were read
with tag 2 again, the completion of A that now arrives with good status and
tag 2 would be installed as line B. The reader therefore retires a tag at its
timeout and sends it again only after a beat with last or error of that tag
has been discarded, or after a PCIe reset, which clears the tag table because
the PCIe core drops its own outstanding requests. A stale tag that times out
is retired in the same way. The core is not involved, because it frees its
fetch tag on the error beat as before and the reader simply picks another
link tag.

Over the life of the card, lost completions can retire every link tag with no
PCIe reset in between. The head of the read request FIFO would then wait
forever, and with it the frames parked on its line and, once the banks are full,
the whole stream. So the head of the queue gets a deadline of its own,
``CPL_TIMEOUT`` pcie cycles after it becomes the head. If it has not been
loaded by then and no link tag is free, the reader takes it from the FIFO
without sending it and writes one beat with error and last under its fetch
tag, in the same way and with the same priority as a timeout beat (timed-out
tags go first). The core handles it as a failed read. The next request then
becomes the head and gets a deadline of its own, so with every tag retired
each request fails ``CPL_TIMEOUT`` cycles after the one ahead of it. A
refused request uses no link tag, so no retired tag is ever sent again.
For example, with ``CPL_TIMEOUT`` at 100 and all eight tags retired, five
misses fail about 100, 200, 300, 400 and 500 pcie cycles after the first
reaches the head, and each failure frees a parking bank.

``pcie_busy`` leaves retired tags out, because no read is outstanding on the
link and their completions may never come, so neither ``STATUS.IDLE`` nor the
drain after a core reset waits for them. ``STATUS`` bits 15:12 give their
number.

``pcie_cpl_ready`` is high while the crossings are in use and the completion
FIFO and the input register together hold fewer than 16 beats. That room is
registered, so it is computed a cycle early from the count plus the beat and
the timeout beat that may enter in the same cycle. It can therefore be one
cycle late to rise after the FIFO drains, never late to fall. While the
PCIe side flushes for a core reset, ``pcie_cpl_ready`` stays high so that
stale completions drain, since every beat is then discarded.

Resets
------

``rxdma_resets`` holds four reset synchronizers. Each domain has its own,
driven by its pin, and each domain sees the other domain's synchronized reset
through a second synchronizer of its own clock. A synchronized reset asserts
at once and is held for two clock edges after its source is released, so a
pulse on ``pcie_rst_n`` shorter than a clock period still reaches the core
domain for at least two core cycles. The reset seen from the other domain is
used for two things only: the coalescer's reset, and the reset of the
crossing halves when both domains are in reset together. Everything else
that one domain learns of the other's reset comes through the crossing
handshake (Emptying the crossings), whose ``flush`` is ``pcie_in_reset`` in
the core domain and ``core_in_reset`` in the pcie domain.

Every unit takes its reset from a registered copy of its own. A copy is a
flip-flop that is cleared asynchronously by its source and set on the next
clock edge after the source is released, so the unit's reset asserts at once
and releases one cycle after the synchronizer. The core pipeline has five
copies, one each for the intake with the pipeline registers, the context
unit, the SGL cache, the translator and the parking unit. We do this to avoid one
synchronizer output driving every register of a domain through a deep buffer
tree, which fails recovery timing. In scan mode the copies are bypassed like
the synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Units
   * - ``core_reset_n`` (five copies)
     - Core reset
     - Core pipeline, one copy per unit
   * - ``register_reset_n``
     - Core reset
     - Registers, counters, response buffer, ``pcie_busy`` synchronizer,
       core side of the crossing handshake (as its own reset)
   * - ``coalescer_reset_n``
     - Core reset or PCIe reset seen in the core domain, released only once
       the core side of the crossings is in use
     - Coalescer
   * - ``core_fifo_reset_n``
     - Core reset and PCIe reset seen in the core domain, both at once
     - Core halves of the FIFOs, core side of the handshake, retired tag
       synchronizers
   * - ``pcie_reset_n``
     - PCIe reset
     - PCIe side, ``CPL_TIMEOUT`` synchronizers, pcie side of the crossing
       handshake (as its own reset)
   * - ``pcie_fifo_reset_n``
     - PCIe reset and core reset seen in the pcie domain, both at once
     - PCIe halves of the FIFOs, pcie side of the handshake

A core reset alone
~~~~~~~~~~~~~~~~~~

The PCIe side sees the core reset as ``flush``, two pcie cycles after it
asserts, and keeps it until the handshake is over and its own crossing halves
are in use again. Meanwhile, and until the write in progress has ended:

- The write whose header is in the output register, or has been sent, is
  finished, with its remaining row reads. Its entry is not retired, because
  the coalescer has restarted with all regions free.
- No descriptor is taken, so the queued ones are lost when the crossing
  halves are cleared. Beats of later requests that were already read are discarded.
- A read request on ``pcie_rd`` stays until it is accepted, and no new one is
  taken. Every tag that is outstanding at the reset, or is requested while
  ``flush`` is set, is marked stale. Its completion beats are accepted and
  discarded, and its timeout retires it without an error beat.

``pcie_busy`` is registered in the pcie domain as any tag outstanding, any
request or beat in the writer, a read request on ``pcie_rd``, an error beat
not yet written, or ``flush``.
Its synchronizer in the core domain resets to 1, and the core also takes
``pcie_busy`` as set while its own crossing halves are not in use. The core
thus sees it busy from the start of its reset until the handshake is over and
the PCIe side has finished all of the above, but not for retired tags. The
coalescer also holds ``host_ready`` low until ``pcie_busy`` has been low once
after its reset, so no region that the PCIe side is still reading can be
rewritten.

A PCIe reset alone
~~~~~~~~~~~~~~~~~~

The PCIe side clears everything, with every valid output and
``pcie_cpl_ready`` low, and keeps them low after the reset until its
crossing halves are in use again. The retired tags are cleared with the tag
table. In the core domain ``pcie_in_reset`` is set two core cycles after the
reset asserts (the PCIe side's ``down``), so ``fc_rx_ready`` falls within
four core cycles, and it stays set until the handshake is over. The core
pipeline does its own flush on it. The coalescer is reset at the next core
clock edge, which drops its open slots and frees every region, and stays in
reset until the core halves are in use again. The closed slots still in the descriptor FIFO
are dropped when the core halves are cleared.

Reset-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

A reset clears most registers of its domain at once, at any point of the
clock cycle. A register that the reset leaves running and that loads from a
cleared one in the edge that the reset falls into can keep a mix of old and
cleared bits. Inside a unit that the same reset clears this does no harm, but
a crossing half or a unit that the reset leaves running would keep the mix.
For example, a line request pushed in that edge could carry the upper bits of
its line address and zeros below them, and the PCIe side would read the host
at that address before it sees the reset. The paths into halves and units
that a reset leaves running therefore start at registers without an
asynchronous reset:

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Path
     - Reset
     - Registers
   * - SGL cache line requests into the read request FIFO
     - core
     - ``fetch_valid`` is cleared synchronously. ``fetch_line``,
       ``fetch_tag``, the pick register and the entry lines have no reset
   * - Coalescer descriptors into the descriptor FIFO
     - core or PCIe
     - Every coalescer register is reset synchronously
   * - Coalescer ``host_ready`` into the translator, intake and parking unit
     - PCIe
     - As above

The line and tag registers load only while ``fetch_valid`` is clear, from the
pick register and the entry lines, which the reset does not touch in that
edge. A push in the cycle after the reset edge thus carries the request held
before it, or a whole pick, or nothing. Whatever the cleared table gives the
pick register in the reset edge reaches the line register one edge later,
when ``fetch_valid`` is certainly clear, so it is never pushed. The coalescer
sees its reset in its next edge at the latest, and a descriptor or
``host_ready`` that it gives in between comes from registers that were set
before the reset.

Some paths still start at registers that their reset clears at once, because
the ports behind them must go low at once, and each crossing half on them is
cleared by the handshake:

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Path
     - Reset
     - Why it is left
   * - SGL cache ``fill_ready`` into the pops of the completion FIFO
     - core
     - The core discards what it pops while in reset, and the PCIe side sees
       ``down`` no later than a changed read pointer and then pushes nothing
   * - Reader and writer into the PCIe halves of all three FIFOs
     - PCIe
     - The core sees ``down`` no later than a changed pointer and stops within
       a cycle, and everything that crossed before the reset is dropped. If
       ``down`` is caught one edge after a changed completion pointer, the
       SGL cache can take one beat of a mixed completion before its flush, and
       a wrong line install or ``FETCH_ERRORS`` count can follow. The sweep
       after the reset invalidates such a line

Registers
---------

The registers unit takes one configuration operation at a time from the core
pipeline, with its status (0, or 2 for a short payload), and turns it into a
response. Register addresses, access and reset values are those of the
interface document. The unit answers status 1 for an unknown address and for
a register write to a read-only register. Only ``CONTROL`` bit 0,
``IDLE_CLOSE`` bits 15:0 and ``CPL_TIMEOUT`` bits 19:0 are stored, and the
other bits of those registers read as 0.

``STATUS.IDLE`` is the AND of the core pipeline's idle, an idle coalescer (no
open slot, no word in its input, no descriptor in its register, every
quarter free) and ``pcie_busy`` clear. A region comes back free only after
the PCIe side has read it, and the PCIe side stays busy until the request's
last beat has gone, so ``IDLE`` cannot be set while a write is still on its
way.
Retired tags leave ``IDLE`` set, and their number is in ``STATUS`` bits
15:12.

Response buffer
~~~~~~~~~~~~~~~

Responses wait in a queue of eight 32-bit words, each with its last flag,
whose head drives ``cfg_rsp`` from flip-flops. An accepted operation is
captured whole (word 0 and up to four more words) and copied into the queue
one word per cycle. ``cfg_ready`` is high only while no response is being
copied and the queue holds at most three words, so the words held in the
queue and in the capture never exceed eight. A register read takes its value
when the operation is accepted.

Counters
~~~~~~~~

Each counter is a 32-bit register that adds one on its event pulse and wraps.
The events come from the core pipeline, except ``HOST_WRITES``, which comes
from the coalescer. Counters are cleared by the core reset only.

Clock gating and scan
---------------------

Registers that load rarely sit behind ``rxdma_clock_gate`` (the kit's
``sg13g2_slgcp_1``): each coalescer slot, each storage entry of the wide
FIFOs (descriptors, read requests, completions), each entry of the beat
buffer in the writer and each counter. The gate's enable is the register's
load condition, and ``scan_en`` drives the test enable, so every gate is open
while scan shifts.

The kit has no flip-flop with a load enable, so a register that holds its
value otherwise needs a multiplexer in front of every flop. In every unit,
most groups of flops that load on one enable therefore sit behind a gate of
their own as well, from the wide data registers down to a few groups of five
to eight flops, where the gate still costs less than their multiplexers.
Examples are the fetch table's entry lines,
the probe stages 4 to 6, the parked records and their bank addresses, the
write-back register, the operation fields, the window registers of the
payload FIFO, the output register of the completion FIFO, and in the
translator the queued frames, the read-ahead places, the word stage and the
host word. A register whose own loads are too many to share one enable, such
as the translator's active cursor and entry, still saves the multiplexer of
its flush hold, because its gate closes while ``flush`` is asserted. The
coalescer's second quarter and high half keep their multiplexers, because
their enables come late from the merge decision, and with gates on them
synthesis spent more area on those paths than the gates saved. The same
holds for the translator's active token, whose enable is the frame choice.

A gate needs its enable a setup time before its own clock edge, which comes
about 0.5 ns earlier than that of its flops. An enable that comes from an
input port through two or three gates still meets that within the port
budgets of 4.9 ns (west edge) and 4.4 ns (PCIe links). The configuration
payload, the frame's control byte, OX_ID and beat count (``fc_rx_valid``),
the response queue (``cfg_rsp_ready``), the read request
(``pcie_rd_ready``) and the writer's output data and header fields
(``pcie_wr_ready``) are gated for that reason. The context port address
keeps its multiplexer, because its enable is the live start, which is
decided from the input beat and is already the slowest path into that
register. Two registers avoid the input instead. The cycle-1 token is read
only while its stage is valid, so it loads in every cycle, and the
completion input register of the PCIe reader loads whenever it is free,
whether or not a beat comes. The gate of a group with an asynchronous reset
also opens while the reset is asserted, because a reset that is already low
at time zero gives the flops no edge in simulation.

With ``scan_mode`` set, every reset synchronizer and every unit copy passes
its source straight through, so the derived resets are ANDs of the two pins
and the tester controls every reset. ``scan_out`` is tied low in the RTL, and
the chains are stitched after synthesis.

Through-bus
-----------

``txbus_in`` passes through two stages of 144 flip-flops on ``core_clk``,
without reset or clock gate, to ``txbus_out``. The first stage is placed at
the north edge and the second at the south edge of the corridor.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Quantity
     - Value
     - Derivation
   * - Quarter regions
     - 64
     - 2 x 256 rows of 32 bits = 64 x 32 bytes, or 32 halves of 64 bytes
   * - ``COALESCE_SLOTS``
     - 8
     - The smallest count that the slot rule allows (see below)
   * - PCIe drain
     - 0.94 GB/s
     - 128 bytes every 17 cycles of 8.0 ns
   * - Drain of 64-byte writes
     - 0.89 GB/s
     - 64 bytes every 9 cycles of 8.0 ns
   * - Write round trip
     - about 27 pcie cycles
     - A full window on a free link, from its write entry's push to its
       hand-back: 29 core cycles in the entry rate testbench (long
       entries). 17 of them are its beats
   * - Descriptor FIFO
     - 32 x 41 bits
     - Holds the writes that wait at the end of a burst of 64-byte writes
       (below). A write entry is 1 + 9 + 6 + 6 + 5 + 7 + 7 bits
   * - Completion buffer
     - 16 beats
     - Two full completions
   * - Beat buffer
     - 4
     - Two reads in flight, one beat registered, one leaving

The slot count follows one rule: within the usable range of 8 to 12, which
the specification derives from this round trip (Sizing the coalescer), take
the count that brings the block nearest its planned size of 32,000 cells.
The first synthesis of the whole block gave about 55,000 cells (ABC buffers
not counted) against the planned 32,000, so the count is the smallest in the
range, 8. The RTL is correct for any count from 8 to 16, the range that the
requirements accept. The only width that depends on it, the victim pointer,
is ``$clog2(COALESCE_SLOTS)`` bits and wraps at the last slot, and every wait
for a region ends once the writes already closed have left (Host words).

The table gives the cells of each unit, synthesized alone and mapped to the
slow-corner library without buffering, and of the whole block at 8 and at 12
slots with the same script.

.. list-table::
   :header-rows: 1

   * - Design
     - Cells
   * - Coalescer, 8 slots
     - 4,997
   * - Coalescer, 12 slots
     - 6,482
   * - PCIe side (writer and reader)
     - 2,495
   * - Crossings
     - 4,157
   * - Registers
     - 3,737
   * - Resets
     - 38
   * - Through-bus
     - 288
   * - Whole block, 8 slots
     - 42,670
   * - Whole block, 12 slots
     - 44,972

These figures come from a plain synthesis script and are lower than the
flow's count, so they are only comparable with each other. Going from 12 to 8
slots saves about 1,500 cells in the coalescer, a small part of the gap to
32,000. They predate the present write buffer regions and the 32-place
descriptor FIFO. In the same plain synthesis of the whole block, the quarter
regions with their 41-bit places take 25,700 um2 (874 cells) more than
64-byte half regions with 34-bit places would. Of that, 16,800 um2 are in the
descriptor FIFO, 6,000 um2 in the coalescer and 1,600 um2 in the writer. The
other 1,300 um2 are spread over units whose RTL is the same in both
versions, where the mapping comes out slightly different.

Waiting writes
~~~~~~~~~~~~~~

The descriptor FIFO and the regions are sized for a burst of small writes
that no later byte continues. Four 2,048-byte frames back to back over
64-byte buffers 4 KB apart are 1,036 beats, 7.8 us at one beat a cycle, and
make 128 writes of 64 bytes. Each takes 9 pcie cycles (a header beat and
eight data beats), so the link drains 0.89 GB/s of the 1.06 GB/s that
arrives and the rest waits. Each write closes with its buffer's last word,
which has the end flag, so the first write is handed on about 11 cycles into
the burst. At the last beat about 1,400 bytes wait in 23 places and 46
quarters.

Two bounds apply. The bytes are bounded by the 2 KB of the RAMs, taken in
quarters up to a write's eighth row and in a half beyond it. A write of 8
bytes therefore holds 32, a write of 64 bytes holds 64 at any 8-byte
alignment but 128 when it starts inside a row, and a full window 128. The writes are bounded by the 32 places,
less the two that a close needs free, the address entries, the write being
sent and the retired entries still crossing back. A write whose last word
finds the FIFO full waits in its slot, expired, while the next buffers open
other slots (Host words), so up to ``COALESCE_SLOTS`` more writes can wait
in the slots before the stream is held.

The table gives the state at the last beat of four back-to-back 2,048-byte
frames, as measured with the entry rate testbench. Bytes waiting are those
written into the RAMs and not yet sent. In every case the link drains less
than the 1.06 GB/s that arrives.

.. list-table::
   :header-rows: 1

   * - Buffers, 4 KB apart
     - Writes per buffer
     - Link drain
     - Waiting at the last beat
     - Fewest free quarters
     - Cycles for 1,036 beats
   * - 64 bytes
     - 64
     - 0.89 GB/s
     - 1,392 bytes, 46 quarters, 23 places
     - 18
     - 1,036
   * - 96 bytes
     - 96
     - 0.92 GB/s
     - 1,200 bytes, 50 quarters, 13 places
     - 11
     - 1,036
   * - 136 bytes
     - 128 and 8
     - 0.89 GB/s
     - 1,448 bytes, 54 quarters, 20 places
     - 7
     - 1,036
   * - 264 bytes
     - 128, 128 and 8
     - 0.92 GB/s
     - 1,248 bytes, 47 quarters, 15 places
     - 17
     - 1,036
   * - 64 bytes, 4,128 apart
     - 64, or 32 and 32 where a buffer crosses a window
     - 0.86 GB/s
     - 1,584 bytes, 52 quarters, 31 places and 1 slot
     - 12
     - 1,036

A 136-byte buffer holds 160 bytes of regions, two quarters and a half for
its full window and one quarter for its last 8 bytes. Over the 4,128-byte
step, four buffers make five writes in 37 pcie cycles, so the 8 KB need
1,184 beats on ``pcie_wr`` against the 977 pcie cycles of the run, and more
than 200 beats, about 28 writes of 32 or 64 bytes, wait at the last beat.
They fill the places, and the last writes wait in their slots, at most two
of them at a time. The 264-byte case also needs the issue stage to take each
write early (Write requests), because a short write otherwise leaves the
link idle for two cycles. Its 8-byte write comes in the cycle after the
close of the full window before it, which is why a word with the end flag
that finds no room does not wait (Host words).

Writes of 48 bytes leave at only 0.86 GB/s, and with a write for every 48
bytes about 32 of them wait at the end of an 8 KB burst. Each holds two
quarters, so they need all 64 quarters and nearly every place, and buffers
of 48 bytes or less 4 KB apart cannot keep one beat a cycle over such a
burst.

Buffers that start inside a row cost more regions. A 64-byte buffer at
window byte 3 is a write of 17 dwords, 10 pcie cycles, and holds two
quarters and a half. Four 2,048-byte frames over such buffers 4 KB apart make
128 of these writes, which need about 1,280 pcie cycles against the 974 of
the burst, so about 30 writes would wait, 120 quarters' worth against 64.
The stream is therefore held after about 500 beats (worked out from the
rates above, not measured). Contiguous buffers of 512 bytes and more at
the same offsets make full windows and keep one beat a cycle (interface document,
Throughput).
