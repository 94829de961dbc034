Core pipeline
=============

The core pipeline takes the frame stream, finds the context of each frame's
exchange, reads the SGL entry that holds the frame's first payload byte, and
turns the payload into 8-byte host words for the coalescer. A frame whose SGL
line is not cached waits in a parking bank while its line is read over PCIe,
and other exchanges go on meanwhile. Everything here runs on ``core_clk``.

The behaviour at the ports is given in the interface document. This section
says how the pipeline produces it, cycle by cycle where the timing matters.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Job
   * - ``u_intake``
     - ``rxdma_intake``
     - Input handshake, header parse, frame classes, payload FIFO,
       configuration operations, start of each lookup
   * - ``u_context``
     - ``rxdma_context``
     - Context read, forwarding, write-back, configuration execution,
       error marks, sweep of the contexts
   * - ``u_sgl_cache``
     - ``rxdma_sgl_cache``
     - Probe pipeline (tag compare, entry read), fetch table, line fills,
       victim choice, fill buffer, prefetch
   * - ``u_sgl_cache.u_arbiter``
     - ``rxdma_sgl_arbiter``
     - Bank slots between entry reads and fill writes, lookup stall
   * - ``u_translator``
     - ``rxdma_translator``
     - Frame queue, activation checks, walk across entries and lines,
       realignment, host words, hold of a stalled live frame
   * - ``u_parking``
     - ``rxdma_parking``
     - Park records, park writes, replay selection and replay reads,
       cancel and failure drops

The ten SRAM wrappers sit directly in ``rxdma_core`` under the names
``ctx_ram0``, ``ctx_ram1``, ``tag_ram0``, ``tag_ram1``, ``sgl_bank0`` to
``sgl_bank3`` and ``park_bank0`` to ``park_bank3``, so the floorplan finds
them at one level. Their enables and write enables always come from
flip-flops.

Frame intake
------------

``fc_rx_ready`` is a flip-flop. It is computed one cycle ahead from the
intake's own state and the pipeline's registered state, so the west-edge
output budget is spent only on the clock-to-output delay.

The intake counts the beats of a frame. Beats 0 to 2 are the header and are
kept in a header register. The fields are taken from these lanes:

.. list-table::
   :header-rows: 1

   * - Field
     - Beat
     - Bits
   * - R_CTL
     - 0
     - ``[7:0]``
   * - F_CTL bit 19 (End_Sequence)
     - 1
     - ``[11]``
   * - DF_CTL
     - 1
     - ``[47:40]``
   * - OX_ID
     - 2
     - ``{[7:0], [15:8]}``
   * - Parameter (relative offset)
     - 2
     - ``{[39:32], [47:40], [55:48], [63:56]}``

Beats after the header of a data frame go into the payload FIFO (11 entries,
each with 64 data bits, a byte count of 0 to 8, a last flag and a long flag).
A beat that is not the last one counts 8 bytes. The FIFO is read by the
translator, which may look at its two oldest entries at once. These two
entries, data and flags, are also kept in registers of their own, updated on
every push and pop, so that the translator's word logic starts from
flip-flops rather than from the read pointer's mux. A register whose entry
is empty takes the incoming beat in every cycle, pushed or not, so its load
waits for the FIFO count and the pop but not for the push decision, and its
contents are only defined while the entry is valid. The replay read buffer
keeps the same two registers for its flags.

A frame ends at its ``fc_rx_eof`` beat, or at a beat with ``fc_rx_sof`` that
starts the next frame. In the second case the intake pushes an end token (a
last entry with count 0) for the frame that ended, and takes the new beat as
beat 0 of the next frame. The 257th payload beat of a data frame is replaced
by an end token with the long flag, and the rest of that frame is discarded.
A frame whose header is incomplete, a frame of another R_CTL and a data frame
with a nonzero DF_CTL are discarded to their end and counted in
``DROP_FORMAT``. A beat without ``fc_rx_sof`` between frames is discarded.

The last header beat of a data frame starts its lookup in the cycle that it
is accepted (cycle 0 below). The intake offers ready for that beat only when
all of the following hold in the next cycle:

- no lookup started in the three cycles before, so lookups start at least
  four cycles apart,
- at most one live frame is in the lookup pipeline or waiting in the
  translator's frame queue (a frame that leaves the queue in this cycle does
  not count), so the queue has a free place when this frame arrives there,
- no replay is waiting to start and no live frame is held,
- the SGL arbiter does not stall lookups, and no sweep, flush, drain,
  configuration operation or error mark is pending.

Four parked frames do not hold back the next data frame, because it may
hit. A frame that then needs a bank while all four are taken is held in the
translator (see Holding a live frame), and the intake takes no further data
frame until it has resumed, so a fifth miss backpressures the stream.

Because the frame queue has two places and at most one of them can be taken
when a frame starts, a hit always enters the queue in its cycle 6. This is
the latency requirement (at most 8 cycles) and it holds whatever the
coalescer does. ``rxdma_translator`` checks it directly with immediate
assertions. It delays the start flag of every live lookup through an 8-bit
shift register, and each frame that reaches the queue (or goes straight to
activation) clears its oldest bit. A bit that is still set in cycle 8, a
frame that arrives with no bit set, and a write into a full queue are
errors.

A configuration frame is collected whole: its header, payload beats 0 and 1,
and the rest discarded. The intake then holds ``fc_rx_ready`` low and hands
the operation to the context unit once the pipeline is empty (no lookup in
flight, the frame queue empty, the translator idle with no held frame, no
context write-back pending and no replay starting). The operation therefore
sees every earlier frame translated or parked.

A waiting operation holds off live frames only. Replays keep starting while
it waits, because a held frame may be waiting for one of them to free its
bank, and the held frame keeps the pipeline from being empty. Once the
pipeline is empty, a replay waits until the operation has been answered, so
the operation never has to wait for a replay that starts in the same cycle.

Lookup pipeline
---------------

Live frames and replays share one lookup pipeline. The cycles are counted
from the edge that captures the last header beat (cycle 0). A replay starts
the same way from its park record, in a cycle in which no live frame starts.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Step
     - RAM access at the end of the cycle
   * - 0
     - Header register loaded, lookup start flag set
     -
   * - 1
     - Context address from the header register
     - ``ctx_ram0/1`` read (enable from the start flag)
   * - 2
     - Context data registered through one AND-OR gate. When the pending
       write-back holds the same exchange, its masked bits are merged by
       terms prepared from registers
     -
   * - 3
     - Forwarded cursor selected (translator's last cursor or the registered
       context), and the set index is the tag address. The pair enable for
       cycle 4 is registered from the cursor's entry bit 0
     - ``tag_ram0/1`` read
   * - 4
     - Tag compare against the registered line, with the way-1 compare
       driving the way bit of the bank address through one gate. The other
       address bits come from one register per bank, loaded in cycle 3. The
       line is also compared with the fetch table's entries, and the eight
       results are registered
     - Entry read from the pair ``sgl_bank0/1`` or ``sgl_bank2/3``
   * - 5
     - Entry registered in the pair's own 128-bit register, with hit, way
       and set (the line is pinned from here). A lookup miss asks for its
       line only when the context is valid, has the frame's full OX_ID and
       is not in error, and is merged or allocated from the registered
       compare results
     -
   * - 6
     - Pair selected, frame written into the translator's frame queue
     -

Cycles 3 to 5 form the probe pipeline of the SGL cache. A cycle-3 slot that
no lookup uses goes, in this order, to a walk probe of the translator (a seek
to another line or an entry read in its current line), to a lead read after
a live lookup (see Walk and realignment), to a read ahead of the walk's next
entries, and last to a prefetch probe. Every user of a slot gets its hit, way
and entry in cycle 6.

The pipeline never stalls after cycle 0. Everything that could delay a
lookup (a tag window of a fill, a replay, a full queue) is settled before the
last header beat is taken. The translator decides, when a frame leaves the
queue (activation, below), whether the lookup result is still right. A
lookup therefore only has to be right in the usual case, and the rare races
are caught at activation. For example, frame N of exchange X
that walks into a new entry finishes after frame N+1 of X has read the
context in its cycle 1. N+1 then carries N's old cursor and entry, and the
activation replaces both with the translator's last cursor of X and the
entry kept with it.

Forwarding
~~~~~~~~~~

The translator keeps the last cursor it wrote back (exchange index and the
whole 128-bit context). In cycle 3 this register replaces the context read
from the RAM when its exchange index matches, and in cycle 2 the pending
write-back register does the same. The same register is used again at
activation, so a frame always starts from the newest cursor of its exchange.

With minimum frames four cycles apart, frame N writes back in its cycle 9,
after frame N+1 has passed cycle 3. N+1 then takes N's cursor at its
activation, and with it the entry that N ended in, which the translator
keeps beside its last cursor. N+1 therefore starts from the right entry
whether or not N moved the cursor, and needs no probe. When N+1 starts at
the first byte of the entry after that one, it takes that entry from the
read ahead (see Walk and realignment) in its activation, so it still takes
three translator cycles. When N ended on the last byte of its entry, its
cursor already names the next entry (see Write-back), and N+1 starts in
the kept entry itself.

The kept entry is valid from a write-back without an error mark until the
next frame is chosen or a context is written. The read-ahead window behind
it lives and ends with it. Its line is not pinned in
between and may be evicted and read again into the other way, so the way
kept with the entry is not used for reads. When the frame's own lookup hit
the same entry, the walk takes the way of that hit, which the queue has kept
pinned, and reads by way. Otherwise the walk compares the tag at its next
read in that line. A read ahead placed between frames can carry an old way
too, so a step inside a line whose way the walk has taken from a tag compare
keeps that way and uses only the entry of the read ahead.

A write-back of the same exchange that is taken after cycle 2 marks the
lookup stale, and so does one taken while the frame waits in the queue.
With exchanges in turn the last cursor has usually moved on to another
exchange by the time such a frame is chosen, so the head of the queue keeps
a copy of its own. A stale frame that is, or becomes, the head while the
newest cursor (the write-back of that cycle, or else the last cursor)
belongs to its exchange takes that cursor into its queue place and is no
longer stale. If its own lookup hit the new cursor's entry, it keeps its
hit, way and pin. Otherwise it takes the kept entry as well, when one is
valid, drops its hit and pin, and walks from that entry unverified, as a
frame of the last cursor's exchange would. For example, frames X1, Y1, X2
and Y2 wait while X1 writes back. Y1 is chosen, X2 becomes the head and takes
X1's cursor and the entry X1 ended in, and is translated from them when Y1
has written back, without a context read or a seek. A head that took the
cursor without an entry seeks at activation. The entry in the head's place
counts only while the newest cursor belongs to another exchange. When its
own exchange writes back again in the cycle that chooses the head, that
cursor may have moved past the entry, so the head walks from the
translator's kept entry, from its own lookup when that hit the new entry,
or else from a seek.

A stale frame that gets no copy (the second place of the queue, the queued
replay, or a frame that arrives after another exchange has written back)
and whose exchange is not the translator's last cursor reads the context
again at activation through a free cycle of the context port.
The translator keeps asking until the data returns, so the context unit
starts such a read only when none is in flight and none returns in that
cycle. A second read would return three cycles later, and a frame that reads
its own context by then would take it, whatever its exchange.

The park decision is forwarded at activation. A live frame of an exchange
that has a parked frame is parked behind it, whatever its lookup found.
Activation is strictly in frame order, so no frame of the exchange can pass
a frame that is deciding to park.

Entry kept for the exchange that left
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With exchanges in turn the kept entry and its window end when the other
exchange's frame is chosen, and the window's first read ahead usually
returns only after that. The translator therefore keeps one more entry, for
the exchange of the frame that leaves, in a place of the read-ahead buffer
rather than in registers of its own. Which entry depends on where that frame
ended:

- Inside an entry that it stepped into, or in the entry that its last word
  stepped into, that entry is kept, because the next frame's lookup has
  usually read the cursor before the write-back and hit the entry before
  it. The walk took it from the window, so it is still in its place.
- On the last byte of its entry, with the next entry not yet returned, the
  cursor was moved on alone and the next entry is kept as the cursor's own
  entry. This is the first entry of the window, which stays in its place,
  or is written into a free place when its read returns. A read still in
  flight is kept only when no read of an older window is still to return,
  so that it is the first result after the choice.
- In the entry of length zero that its last word stepped into, the entry
  after it is kept as the next entry.

The exchange, the place and the entry's start offset (the next entry's
start, or the entry's own) are kept with it. An entry that the cursor
moved onto alone is not kept when the next frame belongs to the same
exchange, because that frame is chosen in the same cycle. That frame keeps
the window instead (below). Every frame
choice that drops a window keeps the entry of the frame that leaves, or
none, and a context
write, an error mark of the exchange or a write into the place ends it. The
next window starts behind the kept place, so a short frame of another
exchange leaves it alone, while a long one whose window goes round the
buffer usually ends it. A frame of the exchange can only write back after it
has been chosen, and that choice replaces the kept entry, so the exchange's
cursor is still the one that the entry belongs to whenever a frame of the
exchange is chosen with it.

A frame of that exchange starts its window with the kept entry. A next
entry is stepped into in the activation when the frame starts at its first
byte, whatever entry the frame's own lookup read, because the cursor and
the step start are right. A frame whose cursor is at entry 3 takes it in its
first step instead, because the next line pointers are not settled in the
activation, and so does a frame that reads its context again, because its
step start is rebuilt from its own entry while it waits. A kept own entry is taken only by a frame whose lookup is not
usable, in its activation, and the entry is set up in the next cycle instead
of a seek. The kept way is not trusted, so the walk is not verified and its
next read in that line compares the tag, as after any read ahead placed
between frames. A frame whose exchange arrives with lead reads in flight
takes the kept entry and ignores the lead reads.

A frame of the same exchange that is chosen while the cursor has moved on
alone, and whose own lookup did not read the cursor's new entry, keeps the
window rather than dropping it. The window's first read is that entry, so
the frame takes it in its activation as a kept own entry and sets it up in
the next cycle. While that read is still in flight the frame stays in
activation, and it seeks only when the window has ended without the entry.
For example, over 16-byte entries, X1 at offset 72 waits in the queue behind
a long frame of another exchange and gets no lead reads. Its only word
empties entry 0 of its line before the read of entry 1 returns, so the
cursor moves on alone. X2 at offset 80, chosen at X1's write-back, takes
entry 1 from the window when it returns instead of seeking it for about
seven cycles.

For example, exchanges X and Y take turns with 8-byte frames over 16-byte
entries. X1 ends on the last byte of X's entry 1, before its read of entry 2
has returned, and writes back entry 2 as its cursor. X2's lookup takes that
cursor by forwarding and hits entry 2, so X2 walks from its own entry. X2
ends inside entry 2, and X3 finds entry 2 in the same way. The kept entry
serves a frame whose lookup read the context before that write-back could
be forwarded, which would otherwise wait for a seek of about seven cycles.
With four exchanges in turn, each lookup reads the context long after the
write-back of its exchange's previous frame, so every frame finds its own
entry although only one entry is kept.

Context
-------

A context is 128 bits, low half in ``ctx_ram0`` and high half in
``ctx_ram1`` at the exchange index.

.. list-table::
   :header-rows: 1

   * - RAM
     - Bits
     - Field
   * - ``ctx_ram0``
     - 57:0
     - Line pointer, host address bits 63:6 of the line that holds the
       cursor's entry
   * - ``ctx_ram0``
     - 59:58
     - Entry index of the cursor within that line
   * - ``ctx_ram0``
     - 63:60
     - Generation, advanced by every context write
   * - ``ctx_ram1``
     - 31:0
     - Start offset of the cursor's entry, ``S(j)``
   * - ``ctx_ram1``
     - 47:32
     - Full OX_ID
   * - ``ctx_ram1``
     - 48
     - Valid
   * - ``ctx_ram1``
     - 49
     - Error mark
   * - ``ctx_ram1``
     - 63:50
     - Zero

Context writes, error marks and the sweep store zero in the zero field, and
nothing reads it. The translator clears the field in every context it takes
in (lookup results and its own context reads), so its write-backs store zero
there too and it keeps no registers for the field.

``ctx_ram0/1`` have one port. The lookup read in cycle 1 always wins. The
write-back register holds one write (a finished frame, the resume point of a
partial park, a context write or an error mark) and writes it in the first
cycle without a lookup read, driving the RAM's data and bit-mask pins itself
until that write has passed. The translator's write-back is taken whenever
the register is free, and an error mark waits while the translator asks, so
the accept depends on registers only. The accept (``wb_accept``) is itself a
flip-flop, loaded from the next values of the write-back register's valid
bit, the sweep flag and the operation state, because the translator's choice
of the next frame follows it in the same cycle. A simulation assertion checks
it against the registers it stands for. The sweep writes the port directly.
The translator waits when it
finishes a frame while the register is still full. With lookups four cycles
apart the register waits at most one cycle.

Configuration operations
~~~~~~~~~~~~~~~~~~~~~~~~

The context unit runs one operation at a time and offers it to the registers
unit on ``cfg_*``, holding ``cfg_valid`` until ``cfg_ready``. A register
operation passes straight through. A context write reads the old context
(for its generation), writes the new one with the generation plus one,
entry 0, the line at the base address and the start offset, and tells the
parking unit to cancel the exchange's parked frames. The translator forgets
its last cursor if it belongs to that exchange. A context read returns the
stored context and the parking unit's parked flag for the exchange. A
payload that is too short gives status 2 and no other effect.

A context write with status 0 is answered only after two more steps,
because the driver may reuse a buffer or an SGL as soon as it sees the
response. Both run while the operation holds off live frames and replays, so
nothing new enters the pipeline meanwhile.

- Drain. ``write_drain`` is set in the cycle after the operation is taken,
  and the coalescer then closes every open slot (see Idle close in the write
  path section). The core registers ``writes_drained`` when the translator
  holds no host word and the coalescer is idle, that is with no open slot, no
  word in its input, no descriptor waiting and every region back from the
  PCIe side.
- Line sweep. In the cycle after the context RAM write, the context unit
  pulses ``clean_start`` and the SGL cache runs its line sweep (see Line
  sweep below), during which ``clean_busy`` is set.

The operation waits in its drain state until ``writes_drained`` is set and
``clean_busy`` has fallen, then offers the response. The frames of the
exchange that were parked are cancelled by the write itself, so none of
their bytes reaches the write path. Replays never run during the operation,
because the operation starts only on an empty pipeline and replays wait
until it has been answered. A replay that was in the translator when the
configuration frame arrived therefore finishes first, and its bytes are
drained with the rest.

For example, a frame of exchange 5 leaves 40 bytes at ``0x10000`` in an open
slot, and the next frame is a context write to exchange 5. The slot closes
two cycles after the write is taken, its request of 6 beats goes out on
``pcie_wr``, its two quarter regions come back, and the response follows.
The line sweep takes 64 cycles, which is usually the longer of the two. With
``pcie_wr_ready`` held low, the response waits for as long as the request
does. The drained writes count in ``HOST_WRITES`` when the descriptor FIFO
takes their write entries, and the cancelled frames in ``DROP_CANCEL``. A
PCIe-side reset in the meantime resets the coalescer, which drops the queued
writes and is then idle, and it also ends the line sweep, so the response then
leaves without those writes.

Error marks
~~~~~~~~~~~

A failed line read marks the exchanges of its waiting frames in error. The
mark is a write of the error bit alone (bit mask) through the write-back
register, done while no lookup is between cycles 1 and 6 (new lookups are
held off for those few cycles), no translator context read is pending and
the translator does not ask for the register.
The same mark is applied at once to the translator's last cursor, to the
frames in its queue, to the active frame and to a held frame of that
exchange, so that no later write-back clears it.
In a cycle in which the translator takes its next frame, the active frame
is the one being taken, and the mark is compared with its exchange rather
than with that of the frame leaving.

SGL cache
---------

Line ``P`` (host address bits 63:6) lives in set ``P[5:0]`` with tag
``P[57:6]``. ``tag_ram0`` holds way 0 and ``tag_ram1`` way 1. Bits 51:0 are
the tag and bit 52 is the valid bit. Entry ``e`` of a line lives in bank pair
``e[0]`` (``sgl_bank0/1`` for even entries, ``sgl_bank2/3`` for odd), its
bytes 0 to 7 in the first bank and bytes 8 to 15 in the second, at bank
address ``{way, set, e[1]}``.

Access slots
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - RAM
     - Users, highest priority first
     - Who waits
   * - ``ctx_ram0/1``
     - Lookup read (cycle 1), then the write-back register
     - The write-back, at most a cycle
   * - ``tag_ram0/1``
     - Fill window (probe, victim invalidation, tag write), lookup read
       (cycle 3), walk probe, lead read, read ahead, prefetch probe. The
       reset sweep and the line sweep have the port alone
     - New lookups while a fill window is asked for, and the other probes
       for free cycle-3 slots
   * - ``sgl_bank0..3``
     - Entry read of the cycle-4 user on one pair, then a fill write on a
       bank of the other pair, or of the same pair in a cycle without a read
     - The fill. Revision A0 never lets it win, and revision B0 grants it
       within 24 cycles
   * - ``park_bank0..3``
     - Park writes and replay reads of the bank's own record
     - Nothing, a bank belongs to one record at a time

A fill window blocks new lookups. The arbiter registers the stall in the
cycle after the fill asks, keeps it for one cycle after the grant, and
grants the window (cycle G) once no lookup is in cycles 1 or 2 and no
replay starts. A live start needs no check there, because the intake
decided ``fc_rx_ready`` for the last header beat against the stall a cycle
earlier, so no live start comes while the stall is set. The probe reads both tags of the set at the end of G+1. In G+2 the
tags are compared with the fill's line by the cycle-4 comparator (the line
register is loaded with the fill's line at the end of G+1, when no slot uses
it), and the two hits and valid bits are registered. The victim is chosen
from these registers in G+3, and the invalidation is written at the end of
G+4. We spend the extra cycle because the victim choice and the tag data
select do not fit behind a tag read in one cycle. No other tag read is
placed at the ends of G+2 to G+4, so no frame can hit a victim after it was
chosen, and every earlier read has its hit registered in cycle 6 or in the
translator by G+3, where the pins are looked at. The
tag write that makes the new line valid is a window of its own after the
last data write. New lookups, translator probes and prefetch probes all wait
while a window is asked for.

The bank arbiter (``rxdma_sgl_arbiter``) sees the pair read by the cycle-4
user and the fill's pending bank write, and grants the fill only when that
pair is not read. It also drives the lookup stall from the fill's tag-write
request. Revision B0 adds a wait counter there, so that a fill that waited
24 cycles stalls the next lookup and takes its bank.

Revision B0 bank arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B0 bounds the wait of a fill write. The arbiter keeps a 5-bit wait
counter of the cycles in which a fill beat asks for its bank
(``fill_request``) and is refused. It reads zero in the cycle after one in
which the beat is granted (``fill_grant``) or does not ask, so each of the
eight beats of a line is counted from zero. The reset of the SGL cache
clears it. A flush takes the fill engine back to idle, which drops
``fill_request``, so the counter reads zero in the cycle after the flush.

Let cycle W be the first cycle in which a beat asks. A beat that is refused
in every cycle from W on goes through these steps.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Cycle
     - Counter
     - Arbiter
   * - W to W+19
     - 0 to 19
     - The A0 rule alone. The beat is refused while the cycle-3 slot reads
       its pair
   * - W+20
     - 20
     - ``lookup_stall_next`` is raised
   * - W+21
     - 21
     - ``lookup_stall`` is set. No lookup starts and no probe is injected
   * - W+22
     - 22
     - ``lookup_stall_next`` is raised
   * - W+23
     - 23
     - ``lookup_stall`` is set. No lookup starts and no probe is injected
   * - W+24
     - 24
     - The cycle-3 slot is empty and the beat is granted. The bank's enable
       and write enable are registered at the end of the cycle
   * - W+25
     - 0
     - The bank is written at the end of the cycle

A cycle-3 slot in cycle k is used either by a lookup that started in cycle
k-3 or by a probe injected in cycle k-1. The stalls of W+21 and W+23 hold off
both for the slot of W+24, so that slot is empty and the A0 rule grants the
beat there. No term forces the grant. Every read placed before the stall
(slots up to W+23) gets its own cycle at its pair, and the write follows in
a cycle without a read on either pair, so no read is lost or corrupted. The
counter never passes 24, so it needs no saturation, and the arbiter asserts
that a beat is never refused while its counter reads 24.

A beat that is granted earlier ends its count, and the stall cycles still
ahead of it are not raised. The stall is raised in every cycle in which the
counter reads 20 or 22, also when the beat is granted in that cycle.

Starts and injections in W+20 and W+22 go ahead, because their slots fall
before W+24 or after it. Each stall cycle therefore delays a lookup start or
a probe by one cycle. The intake decides ``fc_rx_ready`` for a last header
beat against ``lookup_stall_next`` a cycle earlier, so that ready is low for
a last header beat in W+21 and W+23, while payload beats are still taken. A
start held in W+21 goes in W+22, and one held in W+23 goes in W+24, so the
next lookup is delayed by one cycle.

The fill asks for a tag window and for a bank in different states, so the
counter reads zero whenever a window is asked for. If the last beat is
granted while the counter reads 20 or 22, the window of the tag write that
follows finds ``lookup_stall`` already set and can be granted in its first
cycle, one cycle earlier than in revision A0. The stall of that cycle holds
off the same starts as a stall raised by the window itself, so the window
keeps its rules.

Note that the present pipeline reads one pair in at most three cycles in a
row. Lookups start at least four cycles apart, the translator's read aheads
go to consecutive entries, which alternate pairs, and so do the lead reads
that follow a lookup's own entry. The walk's own probes wait until no read
ahead is in flight, and prefetch probes read no entry. The longest
run is the last read ahead of a dropped window, the first read ahead of the
next frame and a lookup. A fill beat is therefore refused at most three
cycles in a row, the counter stays below 20 in
any traffic at the ports, and the B0 arbiter makes the same choices as the
A0 arbiter. The B0 rule is a bound that holds whatever the slot traffic, and
it can only be exercised on ``u_core.u_sgl_cache.u_arbiter`` with its inputs
driven. Such a test must keep to the pipeline's side of the rule, which
allows a read in cycle k only when ``lookup_stall`` was clear in cycle k-3
(a start) or in cycle k-1 (a probe). These bounds can then be checked:

- a beat is granted no later than 24 cycles after the first cycle of its
  request,
- the counter raises ``lookup_stall_next`` only in W+20 and W+22, so it
  sets ``lookup_stall`` in at most two cycles for each beat,
- a bank of ``sgl_bank0..3`` is never written in a cycle in which the other
  bank of its pair is enabled, which holds in both revisions.

Fetch table
~~~~~~~~~~~

The fetch table has eight entries, and the entry index is the read tag on
``fetch_tag``. An entry holds the line pointer and whether its request has
been sent. A request for a line that is in the table is merged with it, and a
request that finds the table full is dropped and the requester tries again.
Requests come from a cycle-5 miss of a lookup whose context passes the
exchange check (valid, full OX_ID, no error mark), a translator seek or a
prefetch probe, and from park records whose line has no entry (a record asks
once its beats are written). A frame that activation will discard therefore
never reads a line.

The read of a line that a lookup misses therefore starts in the frame's
cycle 5, while the frame may still wait in the queue, and not only at its
seek or after its beats are parked. A cycle-5 request goes first. A prefetch
gets a new entry only while fewer than three entries hold prefetches, so five
remain for the four records and the held frame, and a refused prefetch is
dropped. The request register ``fetch_*`` is loaded from the lowest unsent
entry and held until taken. Sent requests are counted in ``LINE_READS``. An
entry is freed when its line is installed, found already cached, or fails,
so a line is never read twice at once, except after a line sweep (below).

The line sweep marks every entry that no park record waits for. Such an entry
is freed at once if its request has not been loaded into ``fetch_*``, and
otherwise it is marked discarded. A discarded entry never merges with a
request, so the next frame that needs its line gets a new entry and reads the
line again. Its completion is taken and dropped without a fill window or an
install, and the entry is freed at its last beat. A discarded read that fails
still counts in ``FETCH_ERRORS``, but it drops no frame and marks no
exchange, and no ``done_valid`` is raised for it.

The 58-bit compares of a cycle-5 request with the eight entry lines are made
a cycle early and registered. In cycle 4 the probe's line is compared with
each entry's line as it will be after that cycle's allocation (for the entry
being allocated, with the line being written). In cycle 5 the miss then only
selects these eight registered results, and the allocation of the free entry
follows without a wide compare in front of it. A record's request comes
from the parking unit in the other wing. The cache registers it with its
line and compares that line with the entries in the same way, a cycle
ahead, so a request is served no earlier than the second cycle in which it
is offered. The parking unit holds the line while its request waits.

Line fills
~~~~~~~~~~

The eight beats of a successful completion come in order on ``fill_*``. At
its first beat the fill engine opens a fill window and chooses a victim:

- an invalid way (way 0 first), else
- a way that no holder pins, and of two such ways, the one after the last
  victim.

The victim's tag is invalidated before the first data beat is written, then
the beats are written as they come, each to its bank (beat ``k`` to bank
``{k[1], k[0]}`` at ``{way, set, k[2]}``), and finally the tag is written
valid. If the line is already in the set (a second request raced with the
first), the beats are taken and dropped and the line counts as installed.
While the victim is being chosen and while a beat waits for its bank,
``fill_ready`` is low.

When both ways are pinned, the completion goes into the one-line fill buffer
(512 bits, clock-gated) and the next completion is taken normally. The
buffer tries its window again 15 cycles after each attempt, between other
completions, and is written to the banks the same way. Its entry stays in
the fetch table meanwhile, so the line still counts as requested. A second
completion that also finds both ways pinned while the buffer is full waits
with ``fill_ready`` low and tries again after 15 cycles.

An error completion, or a timeout that the PCIe side turns into one, frees
the entry and the line stays invalid. The parking unit drops the frames that
wait for it. Its count goes to ``FETCH_ERRORS``. Beats of a tag with no
table entry (after a flush) are taken and dropped.

The end of a read, installed or failed, is reported on ``done_*`` one cycle
after the entry is freed, from a register. The park records match it by
their entry's tag alone, so a record that merged with the read in its last
cycle is already linked when the report comes, and the held frame matches it
by line. The next fill chooses its victim no earlier than three cycles after
the previous read ends, when the record's pin on the reported line is
already set.

Pinning
~~~~~~~

A way may not be a victim while it is pinned by any of these holders,
compared by set and way:

- a cycle-5 or cycle-6 probe that hit,
- a frame in the translator's queue whose lookup hit, while no frame is
  held,
- the frame that the translator has chosen next, from the cycle of the
  choice, when it will walk from the entry that its lookup read or from the
  entry kept with the last cursor,
- the line in which the translator is walking,
- a park record whose line has been installed, until its replay ends or it
  parks again,
- the held frame's line once installed, until the frame resumes.

The queue's pin ends when the frame is chosen, and activation takes the next
cycle, so the translator pins the line from the choice on. A fill that chose
its victim in the activation cycle could otherwise take the way, and the
walk's next entry read in that line, which compares no tag, would return an
entry of the new line.

A holder that waits for a missing line or for a bank pins nothing, and
neither do the live frames queued behind the held frame. Those frames cannot
leave the queue before the held frame, and the held frame may wait, through
a parked frame, for a fill into their set. Take the lines of exchanges A, C
and D in one set, four frames of A parked for A's line and a fifth frame of
A held behind them. Hits of C and D that reached the queue before the hold
would pin both ways, A's line would wait in the fill buffer, and neither the
parked frames nor the held frame would ever move. From the first cycle of a
hold, the queue therefore pins nothing, and it clears the hit flags of its
frames, including one that arrives during the hold. Such a frame seeks its
entry when it is chosen, as a stale frame does, because its way may have
been refilled meanwhile.

Every other holder moves on without a fill. A probe leaves cycle 6, a walk
leaves its line, parks or is held, a replay in the queue is chosen before the
held frame, a record whose line is installed replays, and the held frame
retries once its own line is installed. A fill can therefore always find a
victim once these have moved on. This also holds for the fill buffer and a
second line that waits behind it.

Prefetch
~~~~~~~~

When the translator enters entry 3 of a line, the entry does not have the
LAST flag and ``prefetch_enable`` is set, it places a prefetch probe of the
next line in the following cycle. A walk that starts in entry 3 enters it at
activation, so a cursor that moved on alone into entry 3 gets its probe from
the next frame of the exchange. The probe takes a free cycle-3 slot, and on a miss it requests a
fetch unless the line is already in the table. One probe waits at a time, and a
newer one replaces it.

Line sweep
~~~~~~~~~~

After a context write, the SGL cache invalidates every line that no frame
uses, so that a list written by the driver at a reused address is read again.
The sweep waits in ``clean_wait`` until the fill engine is idle or backing
off, no probe is in cycles 3 to 6 and the reset sweep is not running. A fill
that has opened its window therefore ends first, with its line installed or
in the fill buffer, or starts to back off. In the first cycle of the sweep the fetch table is marked
(above) and a waiting prefetch probe is dropped. Then for 64 cycles the sweep
writes one set of both tag RAMs per cycle with the tag and valid bit cleared,
leaving out every way that a holder pins (Pinning, below). A context write
cancels its exchange's park records first, and a cancelled record unpins its
line at once, so the lines of cancelled frames are swept too. Enables, write
enables and the address of the tag RAMs come from the same port registers as
every other tag access.

While the sweep waits or runs, no probe is injected, the fill engine starts
no completion (``fill_ready`` stays low between completions), a fill buffer
does not retry, a fill that is backing off does not try again, and no fetch
entry is allocated, so park records wait with their requests. A fill that is
backing off for a discarded entry drops its completion when it resumes, and
so does the fill buffer. Live lookups and replays are held off by the
configuration operation itself. The sweep costs 64 cycles plus at most the
rest of a fill in progress, and a flush ends it at once.

Because the pipeline is empty when a context write runs, the sweep leaves only
the lines of parked frames that have their line installed. The next frame of
any other exchange that is still running misses once on each line it needs
and reads it again. These reads count in ``LINE_READS`` and the parks they
cause in ``MISSES``, as for any other miss. The sweep itself counts nothing.

For example, exchange 5 used the line at ``0x1000``, whose entry 0 points
to buffer A, and has ended. The driver writes a new list at ``0x1000`` that
points to buffer B and configures exchange 9 with that base. The sweep of
the context write clears the tag of ``0x1000``, so the first frame of
exchange 9 misses, reads the line again and writes to B. Had a prefetch of
``0x1000`` still been in flight, its entry would have been discarded, and
the frame would have read the line with a new entry.

Translator
----------

The translator keeps a frame queue of two live frames and one replay, each
with its token (exchange, OX_ID, offset, End_Sequence, record), the context
its lookup used, the hit flag, way and entry. The head of the queue also
has a flag for an entry taken with a forwarded cursor (see Forwarding), and
a count of its lead reads still to return, with which it walks towards its
first byte while it waits (see Walk and realignment). It works on one frame
at a time (the active frame).

Activation
~~~~~~~~~~

A waiting replay goes first, then a held frame that may retry, then the
oldest live frame (only when no frame is held, because its payload is
behind the held frame's in the FIFO). The next frame is chosen in the cycle
in which the previous one writes back, so a minimum frame takes three
cycles (activation, one word, write-back).

The choice is split so that its wide loads stay shallow. The registers that
hold the next frame's token, context, entry, way, offset and generation are
loaded whenever the translator may choose (idle, or finishing with its
write-back accepted), and the source (replay, held frame, oldest queued frame
or the frame arriving from cycle 6) is picked from the queue and hold flags
alone. The full choice, which also needs a candidate to be present, only
steers the state and the flag bits. The registers end up exactly as with a
single choice, because a load without a candidate keeps the old value.

At activation the translator takes the context from its last cursor (or
the write-back of that cycle) when the exchange matches, reads it again when
the lookup is stale, and otherwise uses the lookup's. It then checks in this order:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - Context not valid, OX_ID differs or error marked
     - Discarded, ``DROP_EXCHANGE`` (a replay whose generation differs:
       ``DROP_CANCEL``)
   * - No payload
     - Counted only
   * - Live frame, the exchange has a parked frame
     - Parked behind it, or held when no bank is free
   * - Offset below the cursor's entry start
     - Discarded, ``DROP_OFFSET``, context unchanged
   * - Same exchange as the last cursor, with its entry kept
     - Translated from the kept entry
   * - Exchange whose entry was kept when its last frame left
     - Translated from that entry (see Forwarding)
   * - Same exchange as the last cursor, which moved on alone
     - Translated from the window's first entry (see Forwarding)
   * - Queue head that took a forwarded cursor with its entry
     - Translated from the entry in its queue place
   * - Lookup hit on the same cursor
     - Translated from the queued entry, which a head may have moved on
       within its line with its lead reads
   * - Otherwise
     - Seek to the cursor's line and entry

A live frame that passes the exchange check counts once in ``DATA_FRAMES``,
also when it is later parked or dropped for its offset, its SGL end or its
line. A frame without payload is only counted (or dropped for its
exchange), never parked.

A frame that is parked or held behind its exchange is not counted at this
activation. The frame ahead of it may still end in error (a walk past the SGL
end, a long frame or a failed line read), and then the frame behind must count
in ``DROP_EXCHANGE`` alone, as if it had been checked after the frame ahead
had finished. Its record (or the hold register) therefore keeps a flag, and the
frame is counted when its replay or retry passes the exchange check. A record
that is cancelled with this flag set counts in ``DATA_FRAMES`` as well as in
``DROP_CANCEL``, and so does a replay whose generation differs.

Walk and realignment
~~~~~~~~~~~~~~~~~~~~

On entering an entry the translator computes the byte count left in the
entry and the host address of the next byte,
``H = A(j) + x - S(j)``. If ``x`` lies beyond the entry, the entry is stepped
over: in the next cycle the cursor moves to the next entry. The step takes
its own cycle so that the cover test, a 34-bit carry chain, decides only the
translator's state, and the host address and byte count are loaded in every
cycle that may enter an entry. An entry with the LAST flag ends the walk. The
rest of the frame is discarded, counted in ``DROP_SGL_END``, and the
exchange is marked in error at write-back.

While the walk is in an entry without the LAST flag, the translator reads
the entries after it ahead, one per free cycle-3 slot: entries ``j + 1``,
``j + 2`` and on, into the next line and the one after. Each read ahead is
a seek, with a tag compare, and on a miss it asks for no line. A read
returns four cycles after it is placed, and the results come back in order.
Up to five entries are in flight or waiting in a buffer of five places,
which is enough for a step in every cycle. An entry that returns while the
buffer is empty is used in that same cycle. The window goes deeper than
one entry only in the last 48 bytes of the current entry or while the walk
steps, so a walk over long entries uses no more slots than a single read
ahead would, and the banks stay free for line fills. In activation the
window stays in the cursor's line, because the next line pointers are only
settled from the second cycle after the cursor is loaded.

The first miss, or the first entry with LAST, ends the window. Reads placed
behind it are dropped when they return, and nothing more is read ahead
until the walk has taken the entries in front of the end. Up to four reads
past an entry with LAST can therefore be in flight when it returns, but
none of them is ever used. A seek of the walk waits until no read ahead is
in flight. The next entry then costs no cycle in these cases:

- A word that empties the entry moves the walk into the next entry in the
  same cycle, also when it is the frame's last word. The walk is then at
  the new entry's first byte, so ``H = A(j + 1)`` and the byte count is its
  length, both loaded as they are.
- A step whose offset equals the next entry's start goes straight to the
  walk in the same way, without a cycle of entry set-up.
- A frame that walks on from the kept entry and starts at the next entry's
  start takes that entry in its activation in the same way. These loads are
  made before the activation checks are known, which is safe because a
  frame that fails them writes back no cursor and the next frame drops the
  window.
- A step over an entry that ends at or before the offset (and has no LAST)
  is followed by the next step in the next cycle, without entry set-up.
- Any other step takes the entry and goes through entry set-up.

When the word that empties an entry finds the next one still in flight,
the walk moves into it in the cycle it returns, and the frame loses the
cycles in between.

A walk that starts from a frame's own lookup could place its first read
ahead only at activation, and over entries under four words it would then
wait up to three cycles. The SGL cache therefore reads the first entries
ahead for it while the frame is still in the lookup pipeline. After a live
lookup in cycle 3 whose context is usable and whose exchange the translator
does not hold, the cache places lead reads in the slots right after it, one
per slot: seeks of the next entries of the same line, up to entry 3. The
translator holds an exchange while a frame of it is active or queued, and
while the last cursor is of that exchange and still keeps its entry (or has
moved past it). That ends when the next frame of any exchange is chosen and
at a context write, and a cursor written back in error keeps nothing. Each
lead read takes the line and index of the slot before it from the cycle-4
registers, so the run ends at the first slot that goes to another user. Like
read aheads, lead reads ask for no line when they miss. Their results are
flagged apart from the walk's.

For example, with two exchanges X and Y in turn, the last cursor is still
Y's while X2 runs after Y1, but the choice of X2 has dropped the entry kept
for Y1, so Y2 walks from its own lookup, and that lookup gets lead reads.
Over 24-byte entries a 2,048-byte frame ends 8 or 16 bytes into an entry,
so Y2 needs its next entry one or two words after its start, and the lead
reads have it in the window by then.

A frame that arrives at a free translator with an empty queue, and will walk
from its own lookup's hit (no kept entry, no LAST in that entry), takes the
lead reads still in flight into its window when it is chosen in cycle 6. They
return in cycles 7 to 9 and count as the window's first reads. In the same
cycle the next line sums are loaded from the arriving frame's line, so the
window's first own read may go to the next line already in activation.

A frame that goes into the queue as its head gets its lead reads back while
it waits, in the three cycles after its cycle 6. While its offset lies past
its queued entry, and that entry has no LAST, the head steps into each lead
read as it returns: the queued entry is replaced by the lead read's entry,
its start by the end of the old entry, and its index goes up by one. The
head thus leaves the queue in the entry that its first byte lies in, or as
far towards it as its returned lead reads go. The walk stops at the first
lead read that the head does not step into, and the lead reads after that
one are ignored. When the head is chosen, a lead read that returns in that
cycle is stepped into on the way to the active registers if the frame is
still short of its first byte, and otherwise becomes the first entry of the
new window. The lead reads still in flight join the window as for an
arriving frame, and the next line sums are loaded from the head's line.

Only a head whose lookup hit and whose context is its own walks. A stale
head, a head while a frame is held, and a head of the last cursor's exchange
do not, the last because its lookup counts at activation only on that
cursor's entry. The second place of the queue, and a frame that moves up to
the head, ignore their lead reads, and so does any other frame.

A frame that walks from its own lookup with lead reads, arriving or queued,
takes its entry's end as the start of the next entry in its choice, and the
choice also makes the cover test of that entry. When the entry ends at or
before the frame's offset, the frame steps into the next entry of its window
in its activation, as a step would, rather than entering its own entry
first. The cover test therefore steers only the state in activation, as it
does in every other cycle.

The choice of frame makes no sum of its own. The queue head keeps the end of
its queued entry, and whether that entry covers its offset, in registers
beside its start. A new head takes the sum made for the arriving lookup's
entry (kept also for the second place of the queue), and a step takes the
head's end plus the length of the lead read that returns. The choice then
only selects among these results, both for the head's step and for the
chosen frame's end and cover test. A head that takes the newest cursor of its
exchange rebuilds the two registers from its own start and entry in the next
cycle, and in that cycle it neither steps nor takes its lead reads. With the
sums behind the choice, the path from the queue head to the cover test
register ran 4.5 ns over the clock period at placement.

For example, a frame that starts at entry 0 of a line of 8-byte entries gets
entries 1 to 3 in cycles 7 to 9, and its read of entry 0 of the next line,
placed in activation (cycle 7), returns in cycle 11. The walk emits its first
word in cycle 8 and steps in every cycle from there. A frame whose first
byte lies further into its line steps over one entry per cycle as the lead
reads return, from its activation on, so a frame that starts in entry 3 of a
line whose cursor is entry 0 enters it in cycle 9 and emits its first word
in cycle 10, two cycles late.

Take two new exchanges X and Y with 2,048-byte frames over 16-byte entries,
both from offset 48 (entry 3 of their first line), back to back. X1 reaches
a free translator and emits its first word two cycles late. Y1 reaches the
queue one cycle before X1 writes back and is chosen in the cycle in which
its first lead read returns, so it steps into entry 1 with that read on its
way to the active registers. It steps into entry 2 in its activation, as
the second lead read returns, and into entry 3 in the next cycle, and emits
its first word one cycle late. Its read of entry 0 of the next line, placed
in activation, returns one cycle after the word that empties entry 3, so Y1
loses two cycles in all. The three payload FIFO places beyond eight absorb
a loss of three cycles (see Sizes and margins). Over 12-byte entries from
offset 36, Y1 reaches the queue a cycle earlier and steps into entry 1
there.

A frame that waited in the queue starts its own reads ahead only in
activation, so over entries under four words it still loses up to three
cycles when it starts in the cursor's entry, since the lead reads past that
entry are not kept.

A step without a read ahead (the window ended at a miss, or the entry was
entered too late for it) reads the entry through its own probe as before:
an entry read in the current line, or a seek at entry 3 and whenever the
line has not been pinned since its last tag compare. A seek that misses
parks or holds the frame. The window then starts again behind that entry.

Each cycle the translator emits one host word with up to
``min(8 - H[2:0], bytes left in the entry, bytes available)`` bytes. The
bytes are taken from a 16-byte window over the two oldest payload beats,
starting at byte ``p`` of the older one, and shifted into lanes by
``p - H[2:0]``. It waits for the next beat rather than emit a short word,
unless the frame ends in the window. So an aligned stream gives one full word
per beat, and a misaligned one gives a short first word and then full words.

For example, entry (``0x8004``, 4,000 bytes) at ``S = 100`` and a frame at
offset 100 with 16 payload bytes give a word at ``0x8000`` with lanes 4 to 7
(stream bytes 0 to 3, ``p`` 0 to 4), a full word at ``0x8008`` (bytes 4 to
11) and a word at ``0x8010`` with lanes 0 to 3 (bytes 12 to 15).

A word may also run on into the next entry, when the first entry in the
read-ahead buffer starts exactly where the active one ends in host memory
(``A(j + 1) = A(j) + L(j)``), holds at least 8 bytes, and the active entry has
no LAST flag. The bytes left in the entry then do not bound the word. The word
that empties the entry steps into the next one in the same cycle, even when it
is the frame's last word, because the cursor must name the entry that holds
the byte after the frame. The host address just carries on, and the new
entry's byte count is its length less the bytes that spilled into it, which
leaves it at least one byte. The test is kept in a flag register. It is
computed without a carry chain from the active entry and the buffer's first
place, so a pair of entries can share a word from the second cycle in which
both are in place. An entry that ends across a 4 GB boundary of host memory
never shares one. A boundary inside a host word therefore still costs a word
where the entries do not continue each other, where the next entry is shorter
than 8 bytes, or where the walk reaches it in the word right after it entered
the entry (a bypassed read counts as not yet in place).

For example, over 12-byte entries at ``0x1000``, ``0x100c``, ``0x1018`` and
on, the walk emits a full word at ``0x1000`` from entry 0. The word at
``0x1008`` takes the last 4 bytes of entry 0 and the first 4 of entry 1 and
steps into entry 1 with 8 bytes left. The word at ``0x1010`` empties entry 1
and steps into entry 2, and so on, one word per beat.

The last word of a frame with End_Sequence carries ``host_close``. A word
that empties its entry and steps into a read-ahead entry that does not start
where the active one ends in host memory carries ``host_end``, because no
later byte of the walk follows it there. The coalescer closes the word's
write window after it, as for ``host_close``, but never holds the word back
to do so (see the write path's Host words). The test
compares the same operands as the shared-word test (only the address part,
without the 8-byte length bound) and is kept in a register under the same
conditions, so it holds from the second cycle in which both entries are in
place. A word that empties its entry before then, or before the next entry
has returned, carries no ``host_end``, and its window closes as before. An
entry that ends across a 4 GB boundary counts as apart, which only splits
that write.

For example, over 64-byte buffers 4 KB apart, the eighth word of every
buffer carries ``host_end``, and the buffer's write leaves without waiting
for an eviction or ``IDLE_CLOSE``.

The walk keeps the offset, host address and bytes left split at bit 3.
A step adds at most 8 bytes to the low three bits and only records their
carry or borrow, which the next step applies. The host address also keeps a
pending carry into bit 32: from the entry's sum, and from a step whose low
part wraps, in which case the word stage adds it to that word's address. No
carry chain of a step is longer than 32 bits. The offset is read outside
the walk too (parking, holds), so its pending carry is applied in the first
cycle without a step, which comes before any such use.

A word takes two cycles on its way out. In the cycle in which it is emitted,
the translator decides its byte count, lane mask and host address, pops its
source and registers the two window beats with the lane shift in a word
stage. In the next cycle the stage's beats are shifted into lanes on their
way into the host word register (``host_*``). The stage moves whenever that
register is empty or taken, so a stream still gives one word per cycle, and
a word is emitted only while the stage is free or moving. Every host word
therefore leaves one cycle after its emit. The core counts a word in the
stage as output still pending, in the same way as ``host_valid``.

Write-back
~~~~~~~~~~

At the end of a frame the translator writes back the cursor and the error
mark, and keeps it as its last cursor. The cursor is the entry that holds
the frame's last processed byte, or the entry after it when that byte is
the entry's last one and the entry has no LAST flag. The next frame of the
exchange usually starts there, and its own lookup then reads that entry
instead of the one before, which it could only leave through the read
ahead of an earlier walk. When the next entry has been read ahead by the
last word, the walk steps into it as within a frame. Otherwise only the
cursor moves (start offset ``S(j) + L(j)``, index plus one, and the next
line pointer after entry 3), and the translator no longer holds the
cursor's entry. A discarded frame and a frame without payload write
nothing.

Holding a live frame
~~~~~~~~~~~~~~~~~~~~

When a live frame needs a line that is missing, or must park behind its
exchange, and no parking bank is free, its resume point (token, next offset,
byte ``p``, and the line and entry index of its cursor) moves into the hold
register and the translator takes replays. Its remaining beats stay in the
FIFO, and the intake takes no new data frame. Up to two live frames that the
intake took before the hold wait in the queue behind it without pins (see
Pinning). The held frame retries after any line is installed or any record
is freed, when no replay waits. It reads its context again and passes
activation again, and is counted then only if it was held behind its
exchange and has not been counted yet. It then walks from the context it has
just read (or the translator's last cursor of the exchange), never from the
cursor stored at the hold. Replays of its exchange may have moved the cursor
while it waited, so a frame that has placed no byte yet would otherwise
translate into an entry that an earlier frame has already used. A frame that
had placed bytes finds the cursor it started from, because no other frame of
its exchange can pass it, and steps over the entries it had already walked.
Of the context, the hold therefore keeps only the line, which line installs
are matched against, and the entry index. It parks its rest if the line is
still missing and a bank is now free. When the read of its line fails, the
frame is discarded at its next turn (``DROP_FETCH``) and its exchange is
marked in error by its write-back. A frame held behind its exchange waits
for no line, so it only meets the error mark of the frame ahead at its
retry.

A line or record that is freed in the same cycle as the hold also sets the
retry flag. Otherwise a frame held in the cycle in which the last record it
could wait for is freed would never retry.

Miss parking
------------

Record ``i`` owns ``park_bank{i}``. It keeps the frame's token, the resume
point (relative offset of the first parked byte and the byte ``p`` in the
first parked beat), the first and last beat numbers in the bank, the
generation of its context, the line it waits for with its fetch entry, and
whether that line has been installed (with set and way, for pinning). An age
matrix keeps the order of the records.

A live frame parks from the FIFO. The translator writes the remaining beats
into the free bank with the lowest number, one per cycle, the first one
being the beat that holds byte ``p``. A whole park starts at beat 0 with
``p`` 0. A partial park also writes back the resume point as the cursor
(entry 0 of the missing line, with its start offset), so that the replay
reads the right cursor. A replay that walks into another missing line parks
again in place: its record gets a new resume point and line, and its bank
keeps the beats. ``MISSES`` counts each park.

A frame parked behind its exchange starts ready, with no line and no pin.
Its replay's lookup finds the cursor's line, and if that line is missing the
replay parks again in place. Any other record asks for its line once its
beats are written, and becomes ready when the line is installed. The
records' requests leave the parking unit from a request register, loaded
from the lowest waiting record without an entry whenever no request is
pending, so a record's request reaches the fetch table one cycle after its
beats are written at the earliest, and it is linked a cycle later (see Fetch
table). The register stops offering a request as soon as its record leaves
the waiting state or is linked. If the line is installed while the frame's
beats are still being written (the seek read it), the translator matches the
end-of-read report with the parking frame's line, and the record takes the
line's set and way from it, pins it and becomes ready when its copy ends,
without a second read. A failed read during the copy is not taken this way,
and the record asks again. A record may replay when it is ready and no older
record has the same exchange. Of those, the oldest starts its lookup in a
free start cycle.

A record's line request can merge with a fetch entry in the cycle in which
that entry's line is installed and the entry is freed. The record then takes
the installation in that same cycle and becomes ready, because a link to the
freed entry would leave it waiting for a line that never comes.
The replay reads its beats from its bank through a five-beat read buffer
that gives the translator the same two-beat window as the FIFO. A bank read
is issued while the buffered and in-flight beats number fewer than five.
The translator's pop of the same cycle is left out of that count, so that
the pop never reaches a bank address or enable. With the two cycles of read
latency, two beats then stay ready at one beat a cycle, as a four-beat buffer
gave when the pop was counted. When the
replay's walk ends, the record is freed. The record checks the full OX_ID
and generation at activation, so a replay never writes back into a context
that was rewritten.

A context write cancels every record of its exchange (``DROP_CANCEL``, one
per cycle). A failed line read drops every record and the held frame that
wait for it (``DROP_FETCH``) and requests the error marks.

Resets and flush
----------------

The core reset clears every register. The sweep then writes zero into every
context and every tag, one context address per cycle and one set in each
tag RAM in the first 64 cycles, 256 cycles in all. ``sweep_active`` is set
while it runs, and the write-back register is blocked. After a core reset
``fc_rx_ready`` also stays low until ``pcie_busy`` has been low once.

``pcie_in_reset`` comes from the crossing control, which sees the PCIe reset
through a two-stage synchronizer. Each core unit gets a register copy of it,
so the flush starts in every unit in the same cycle, three core cycles after
the reset pin falls, and ``fc_rx_ready`` falls in the cycle after that. While the flush is set, the core flushes: the FIFO, the lookup
pipeline, the frame queue, the active and held frames, the records, the
fetch table, the fill engine and the fill buffer are cleared, and the
outstanding reads are abandoned. Every data frame dropped this way (parked,
between cycle 1 and the translator, held, active, with its header only
partly received, or with its first beat taken in the first cycle of the
flush, while ``fc_rx_ready`` is still high) is counted in ``DROP_RESET``, one
per cycle from the first cycle of the flush. Frames parked or held behind their exchange and not yet
counted are counted in ``DATA_FRAMES`` in the same way. The intake returns
to between frames, so the rest of the interrupted frame lacks ``fc_rx_sof``
and is discarded. A configuration frame in progress is kept and answered,
and a line sweep that it started ends with the flush. A sweep follows once
the flush has ended and the pipeline is empty. ``fc_rx_ready`` is low
throughout.

Counter events
--------------

The translator's and parking's events, and those that the core combines from
them, pass a register on their way to the counters, so a counter moves one
cycle after its event.

.. list-table::
   :header-rows: 1

   * - Event
     - Raised by
     - When
   * - ``event_data_frame``
     - translator, parking, core
     - First activation of a live frame that passes the exchange check. For
       a frame behind its exchange, the replay or retry that passes it, or
       the cancel or flush that drops it first
   * - ``event_config_frame``
     - context
     - ``cfg_valid`` and ``cfg_ready``
   * - ``event_drop_format``
     - intake
     - End of a discarded frame
   * - ``event_drop_exchange``
     - translator
     - Exchange check fails
   * - ``event_drop_offset``
     - translator
     - Offset below the cursor's entry
   * - ``event_drop_sgl_end``
     - translator
     - Walk runs past LAST
   * - ``event_drop_long``
     - translator
     - Write-back of a frame with the long flag
   * - ``event_drop_fetch``
     - parking, translator
     - Each record, or the held frame, dropped by a failed read
   * - ``event_drop_cancel``
     - parking, translator
     - Each cancelled record, or a replay whose generation differs
   * - ``event_drop_reset``
     - core
     - Each frame dropped by the flush
   * - ``event_miss``
     - translator
     - Each park: whole, behind its exchange, partial, or again in place
   * - ``event_line_read``
     - SGL cache
     - ``fetch_valid`` and ``fetch_ready``
   * - ``event_fetch_error``
     - SGL cache
     - Error completion taken

Protocol rules
--------------

The miss and replay protocol section numbers its rules. The core keeps all of
them in effect, but a few are reached by another mechanism, listed here so
that a failing check can be traced.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Rule
     - How the core meets it
   * - R2, R20
     - The park decision is taken at activation, which is in frame order, so
       there is no separate cycle-4 forward.
   * - R5
     - A frame parked behind replays through a lookup, and parks again in its
       own bank when the cursor's line is missing. It uses the translator for
       its activation and seek.
   * - R7
     - OX_ID and generation are compared at activation only. A context write
       runs only on an empty pipeline with no replay active, so no replay can
       reach its write-back after one.
   * - R11
     - A record asks for its line after its beats are written. A line
       installed during the copy is taken from the end-of-read report. If it
       was installed by another requester between the copy's end and the
       record's request, a second read is sent and the fill finds the line
       cached (no duplicate line, one extra read).
   * - R14
     - Retiring a timed-out tag is left to the PCIe side, which owns the
       timeout and sends each read under a link tag of its own. The core frees
       the entry on ``fill_error`` and may reuse its fetch tag at once.
   * - R16, R21
     - Cycle 3 never holds. A fill's tag windows stall lookup starts instead,
       so no stage after cycle 0 waits and the latency bound has no
       exception.
   * - Walks over several entries
     - The next frame of the exchange is not held in cycle 3. Its stale
       cursor is caught at activation and the walk starts from the last
       cursor and the entry kept with it, without a seek.

Sizes and margins
-----------------

A park bank holds 256 beats of 8 bytes, exactly the 2,048-byte limit, so a
parked frame always fits and its header stays in the record.

The payload FIFO holds 11 beats. A live frame's beats arrive from cycle 1.
When the translator is idle, a frame that arrives in cycle 6 with an empty
queue goes straight to activation (cycle 7) and its first word is emitted
in cycle 8 (and reaches ``host_*`` at the end of cycle 9), so 7 beats are
queued by then and the eighth place absorbs the registered ready. Long hit
frames therefore run at one beat per cycle, and minimum frames take the
translator three cycles (activation with entry set-up, one word, write-back
with the next choice) within the four between them. A minimum frame that
starts in the next entry takes it from the read-ahead window in its
activation, so minimum frames keep their rate with an entry of their own (8
bytes) too, also with two exchanges in turn through the entry kept for the
exchange that left, and so do minimum frames whose 8 bytes fall into two
host words, as over entries that are not 8-byte aligned (activation, two
words, write-back). The window's five places cover the four cycles from a
read ahead to its use and the cycle in which its place is counted free
again, which is what a step in every cycle needs over 8-byte entries.

The other three FIFO places let a walk start up to three cycles late
without stalling the stream. A walk that steps over the entries before its
first byte one a cycle as its lead reads return loses up to two cycles, as
does a head that walked in the queue and needs the next line right after
entry 3 (see Walk and realignment), and a walk from a frame that waited in
the queue over entries under four words loses up to three. The translator
needs 258 cycles for a 2,048-byte frame against the stream's 259, so it wins
one place back during each such frame. Two 2,048-byte frames of a new
exchange from entry 3 of its line, two or three each of two exchanges in
turn over 16, 20 and 24-byte entries, and the 2,048-byte frames of two new
exchanges that both start in entry 3 over 16-byte entries (two cycles lost
by each) therefore run at one beat a cycle. A long run of frames that each
start two or three cycles late still loses the rest. With exchanges in turn,
a frame that reaches a free translator has the rest of its first line in
flight from its lead reads, and a frame that waits at the head of the queue
walks over them, so the late starts that add up are mainly those of frames
that need the next line soon after they start.

A frame whose first byte lies inside a host word needs one word more than it
has beats, and each of its words waits for the beat after the one it starts
in. Such a frame takes the translator 259 cycles, as long as the stream
takes, and the places beyond eight hold the extra word, so four
back-to-back 2,048-byte frames take 1,036 beats in 1,036 cycles.

Such frames win no place back and leave only two spare places. When the
2,048-byte frames of two new exchanges both start in entry 3 over 12-byte
entries (offset 36, 4 bytes into a host word), each walk needs entry 0 of
the next line for its third word and entry 1 for the word that spans the
two, while the window's first read of that line is placed only in
activation. The first frame, two cycles late, gets entry 0 in time but not
entry 1, and loses a word. The second, which starts on time in its
activation, waits two cycles for entry 0 and loses the same word. The pair takes 522 cycles for
518 beats (0.992 beats a cycle). Reading the next line before activation
would need that line's address before the frame is chosen, which neither
the lead reads (they stay in their line) nor the queue provide.

Two queue places cover the latency argument of the intake. Eight fetch
entries match the eight PCIe read tags, with at most three of them used for
prefetches. The flush counter is 4 bits: at most 4 records, 2 live frames
between cycle 1 and the queue, 2 in the queue, the active and the held
frame, and the frame being received.
