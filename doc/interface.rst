Interface of the receive DMA block
==================================

The block ``rxdma`` takes Fibre Channel frames from the FC-2 receive buffer
manager, looks up where each payload byte belongs in host memory through the
scatter-gather list (SGL) of its exchange, and writes the payload to the host
through the PCIe core. Configuration travels in the same frame stream, in
frames with vendor-unique R_CTL codes, and each of them is answered on the
response port. This document gives what is seen at the ports, which is enough
to build a testbench from. The inside of the block is described in the
specification.

Every link uses valid/ready handshakes. A beat is transferred on a rising
clock edge where both valid and ready are high. Once valid is high it stays
high, with the beat unchanged, until the beat is transferred. Ready may change
at any time. Byte lane ``k`` of a 64-bit word is bits ``8k+7`` to ``8k``, and
lane 0 holds the byte that comes first in the stream or sits at the lowest
host address.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 133 MHz (7.518 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``pcie_clk``
     - in
     - 1
     -
     - PCIe user clock, 125 MHz (8.0 ns), asynchronous to ``core_clk``
   * - ``pcie_rst_n``
     - in
     - 1
     - async
     - PCIe-side reset, active low, as ``core_rst_n``
   * - ``fc_rx_valid``
     - in
     - 1
     - core
     - Frame beat valid
   * - ``fc_rx_ready``
     - out
     - 1
     - core
     - Frame beat accepted
   * - ``fc_rx_data``
     - in
     - 64
     - core
     - Frame bytes, eight per beat
   * - ``fc_rx_sof``
     - in
     - 1
     - core
     - First beat of a frame
   * - ``fc_rx_eof``
     - in
     - 1
     - core
     - Last beat of a frame
   * - ``fc_rx_keep``
     - in
     - 8
     - core
     - Valid bytes of the last beat, contiguous from lane 0; ignored on other beats
   * - ``cfg_rsp_valid``
     - out
     - 1
     - core
     - Response word valid
   * - ``cfg_rsp_ready``
     - in
     - 1
     - core
     - Response word accepted
   * - ``cfg_rsp_data``
     - out
     - 32
     - core
     - Response word
   * - ``cfg_rsp_last``
     - out
     - 1
     - core
     - Last word of a response
   * - ``pcie_wr_valid``
     - out
     - 1
     - pcie
     - Memory write beat valid
   * - ``pcie_wr_ready``
     - in
     - 1
     - pcie
     - Memory write beat accepted
   * - ``pcie_wr_data``
     - out
     - 64
     - pcie
     - Header beat: host byte address. Data beats: payload
   * - ``pcie_wr_sop``
     - out
     - 1
     - pcie
     - Header beat of a write request
   * - ``pcie_wr_eop``
     - out
     - 1
     - pcie
     - Last beat of a write request
   * - ``pcie_wr_len``
     - out
     - 6
     - pcie
     - Length in dwords, 1 to 32, valid on the header beat
   * - ``pcie_wr_first_be``
     - out
     - 4
     - pcie
     - Byte enables of the first dword, valid on the header beat
   * - ``pcie_wr_last_be``
     - out
     - 4
     - pcie
     - Byte enables of the last dword, zero when the length is one, valid on the header beat
   * - ``pcie_rd_valid``
     - out
     - 1
     - pcie
     - SGL line read request valid
   * - ``pcie_rd_ready``
     - in
     - 1
     - pcie
     - Read request accepted
   * - ``pcie_rd_addr``
     - out
     - 64
     - pcie
     - Host address of a 64-byte SGL line (bits 5:0 are zero)
   * - ``pcie_rd_tag``
     - out
     - 3
     - pcie
     - Tag of the read, returned with its completion
   * - ``pcie_cpl_valid``
     - in
     - 1
     - pcie
     - Completion beat valid
   * - ``pcie_cpl_ready``
     - out
     - 1
     - pcie
     - Completion beat accepted
   * - ``pcie_cpl_data``
     - in
     - 64
     - pcie
     - Line bytes, eight per beat
   * - ``pcie_cpl_tag``
     - in
     - 3
     - pcie
     - Tag of the read that this completion answers
   * - ``pcie_cpl_status``
     - in
     - 3
     - pcie
     - Completion status: 0 successful, any other value an error
   * - ``pcie_cpl_last``
     - in
     - 1
     - pcie
     - Last beat of a completion
   * - ``txbus_in``
     - in
     - 144
     - core
     - Transmit through-bus from the north neighbour
   * - ``txbus_out``
     - out
     - 144
     - core
     - Transmit through-bus to the south neighbour, two cycles later
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; also opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode; the resets come straight from their pins
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

``scan_en`` and ``scan_mode`` are held low in functional operation. The scan
chains are stitched after synthesis, so ``scan_out`` is tied low in the RTL.

With ``scan_mode`` set, every reset reaches the registers straight from its
pin. A pulse on both reset pins then resets the block even while the clocks
are stopped, except the SGL cache's line request and the coalescer, which
clear only at a ``core_clk`` edge while the reset is asserted. So after a
pulse with the clocks stopped, ``scan_mode`` must be low when the clocks
start, or the pins must stay low until ``core_clk`` has given an edge. The
release is
not delayed by the synchronizers and the units' reset copies, so
``fc_rx_ready`` rises three cycles sooner than after the same reset in
functional operation.

With the clocks stopped, the two reset pins must be pulsed together. The
handshake that empties the crossings runs on both clocks, and it is reset
only when both domains are in reset at once, so a pulse on ``pcie_rst_n``
alone with the clocks stopped leaves the crossings waiting, and
``fc_rx_ready`` stays low until ``pcie_rst_n`` is pulsed again with both
clocks running.

Frames
------

A frame is a run of beats from a beat with ``fc_rx_sof`` to a beat with
``fc_rx_eof``. The first 24 bytes are the Fibre Channel frame header, and the
rest is payload. The buffer manager forwards only frames whose CRC has passed
and strips fill bytes, so the byte count given by ``fc_rx_keep`` on the last
beat is exact. Byte ``b`` of a frame is in beat ``b / 8``, lane ``b % 8``.

.. list-table:: Header fields used by the block
   :header-rows: 1

   * - Bytes
     - Field
     - Use
   * - 0
     - R_CTL
     - Frame class (below)
   * - 9 to 11
     - F_CTL
     - Bit 23 (Exchange Context) selects the exchange ID (below); bit 19
       (End_Sequence) closes the write that holds the frame's last byte
   * - 13
     - DF_CTL
     - Must be zero in a data frame; ignored in a configuration frame.
       Optional headers are not supported
   * - 16 to 17
     - OX_ID
     - Exchange ID of the originator (byte 16 is bits 15:8)
   * - 18 to 19
     - RX_ID
     - Exchange ID of the responder (byte 18 is bits 15:8)
   * - 20 to 23
     - Parameter
     - Relative offset of the first payload byte (byte 20 is bits 31:24)

Multi-byte header fields are big-endian, as on the link. All other header
fields are ignored.

.. list-table:: Frame classes
   :header-rows: 1

   * - R_CTL
     - Class
   * - ``0x01``
     - Solicited data
   * - ``0xF0``
     - Register write
   * - ``0xF1``
     - Register read
   * - ``0xF2``
     - Context write
   * - ``0xF3``
     - Context read

A frame of any other R_CTL, a frame that ends before its header is complete,
and a data frame whose DF_CTL is not zero are discarded and counted in
``DROP_FORMAT``. A beat without ``fc_rx_sof`` between frames is discarded
silently, and a beat with ``fc_rx_sof`` inside a frame ends the earlier frame as
if it had ended there, with its last beat complete.

Data frames
-----------

A data frame belongs to the exchange ID that the HBA assigned. When F_CTL bit
23 is 1 the frame was sent by the responder, so the HBA originated the exchange
and its ID is OX_ID. When bit 23 is 0 the frame was sent by the originator, the
HBA is the responder, and its ID is RX_ID. The exchange index is bits 7:0 of
that ID. A data frame is processed when the context of its exchange is valid,
holds the same full ID, and is not marked in error. Otherwise it is discarded
and counted in ``DROP_EXCHANGE``. A processed frame is counted in
``DATA_FRAMES``.

For example, a remote port originates an exchange with OX_ID ``0x0005`` and
the HBA answers as responder with RX_ID ``0x0021`` and a context write for ID
``0x0021``. Its data frames arrive with F_CTL bit 23 clear and go to context
``0x21``, even while the HBA's own exchange ``0x0005`` is open in context
``0x05``.

Scatter-gather lists
~~~~~~~~~~~~~~~~~~~~

Each exchange has an SGL in host memory, an array of 16-byte entries that
starts at a 64-byte aligned base address. Four entries make one 64-byte line,
and the line after the last entry of a line follows it in memory.

.. list-table:: SGL entry
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 7
     - Host byte address of the buffer (little-endian, any alignment)
   * - 8 to 11
     - Buffer length in bytes (little-endian)
   * - 12 to 15
     - Flags; bit 0 (LAST) marks the last entry of the list

Entry ``j`` covers relative offsets ``S(j)`` up to ``S(j) + L(j) - 1``, where
``L(j)`` is its length, ``S(0)`` is the start offset given by the context
write, and ``S(j+1) = S(j) + L(j)``. The payload byte at relative offset
``x`` in entry ``j`` is written to host address ``A(j) + x - S(j)``. An entry
of length zero covers nothing and is stepped over.

For example, an SGL with entries (``0x1000``, 100 bytes) and (``0x8004``, 4,000
bytes) and start offset 0 sends a frame with relative offset 96 and 8 payload
bytes to host bytes ``0x1060`` to ``0x1063`` and ``0x8004`` to ``0x8007``.
A frame at offset 0 with 100 payload bytes leaves the cursor on the second
entry (start offset 100), so a later frame at offset 96 is discarded.

The context holds a cursor, the entry that holds the last payload byte of the
latest processed frame of the exchange (entry 0 after a context write, and,
while a frame that walked into a missing line is parked, entry 0 of that
line). When that byte is the last one of its entry and the entry does not
have the LAST flag, the cursor is the next entry instead, which after entry
3 is entry 0 of the next line. A frame is translated from the cursor
onwards, so:

- A frame whose relative offset lies below the start of the cursor's entry is
  discarded and counted in ``DROP_OFFSET``. The context does not change.
- Frames may skip offsets; skipped bytes are simply not written.
- Payload bytes beyond the entry with the LAST flag are discarded from the
  first such byte, the frame is counted once in ``DROP_SGL_END``, and the
  exchange is marked in error, so its later frames count in
  ``DROP_EXCHANGE``. Bytes before that point are written.
- Payload beyond 2,048 bytes in one frame is discarded, the frame is counted in
  ``DROP_LONG``, and the exchange is marked in error. The first 2,048 bytes are
  processed as usual.

A data frame with no payload changes no context. Its lookup may still read
the cursor's line (``LINE_READS``, and ``FETCH_ERRORS`` if that read fails).

Host writes and their order
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every payload byte that is processed is written exactly once, in a memory
write request on ``pcie_wr``. Writes never cross an aligned 128-byte window,
and each write covers contiguous bytes. Writes of different windows can leave
in any order. Within one window the writes leave in the order in which the
block produced their bytes.

Frames of one exchange are translated in arrival order, so where two frames of
one exchange write the same host byte, the later frame's value remains. Frames
of different exchanges may be translated in any order (a frame that waits for
its SGL line lets others pass), so where the buffers of two exchanges overlap,
the final value of a shared byte is either frame's.

A write holds the bytes of a window for a bounded time only. It leaves when its
window is full, when the next byte produced for that window does not follow
its last byte, when the block needs its slot for another window, at the end of
a frame with End_Sequence set, or when no byte has joined it for ``IDLE_CLOSE``
core cycles. It also leaves, without waiting for ``IDLE_CLOSE`` or for its
slot to be needed, when its last byte ends an SGL entry and the next entry of
the list, already read by the block, starts elsewhere in host memory. Whether
the next entry has been read by then depends on the walk's timing (it usually
has when the walk has spent two words or more in the entry), and where it has
not, the write stays open as described above. A byte that a later entry or
another exchange then places right after such a write starts a new write, or
joins it while the write still waits in the block for its turn to leave, so
the split of such bytes into writes is free. Once the block is idle, every
processed byte has been written.

Two more cases depend on the write buffer (Throughput). A write leaves when
its next byte is the first of its ninth 8-byte row, counted from the row of
its first byte, the write buffer has no 64-byte half free, and no earlier
write of nine rows or more waits for the link or is being sent. The split
is free for a few cycles after such a write leaves its slot and after its
last beat is taken, because the block learns of both with a delay. A byte that
waits for space in the write buffer has not joined its write, so the write
can leave on ``IDLE_CLOSE`` during the wait. In both cases the byte starts a
new write.

Memory write requests
~~~~~~~~~~~~~~~~~~~~~

A request is a header beat followed by one or more data beats. The header beat
has ``pcie_wr_sop`` set, carries the host byte address of the first enabled
byte rounded down to a dword in ``pcie_wr_data``, and gives ``pcie_wr_len``,
``pcie_wr_first_be`` and ``pcie_wr_last_be``. Dword ``k`` of the payload is in
data beat ``k / 2``, bits 31:0 for even ``k`` and 63:32 for odd ``k``. The last
data beat has ``pcie_wr_eop`` set; if the length is odd, its bits 63:32 are
don't-care. Only enabled bytes are written. Every dword between the first and
the last is fully enabled.

SGL line reads and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block reads SGL lines of 64 bytes with ``pcie_rd`` requests, each with a
tag from 0 to 7 that is neither outstanding nor retired. A tag is outstanding from its request
until its completion's last beat, or until the completion timeout
(``CPL_TIMEOUT`` pcie cycles after the request) expires. A completion whose
first beat is taken ``CPL_TIMEOUT`` or more pcie cycles after its request is
late. The block reads a line
when a frame needs it and it is not cached, and prefetches the next line when
an exchange reaches the last entry of a line, unless that entry has the LAST
flag or ``CONTROL.PREFETCH`` is clear. At most three prefetches are in flight,
and a prefetch beyond them is dropped.

A successful completion (status 0) has eight beats, beat ``k`` holding line
bytes ``8k`` to ``8k+7``, the last with ``pcie_cpl_last``. An error completion
has one beat, with ``pcie_cpl_last``. The beats of one completion are never
interleaved with those of another. A completion whose tag is not outstanding
(one that arrives after its timeout, say) is accepted and discarded.
A tag whose read timed out is retired. It is not requested again until its
late completion has been discarded or the PCIe side is reset, because a late
completion carries no line address and would otherwise be taken as the next
read's line. While every tag is outstanding or retired, line reads wait. Once
every read requested before it has been sent or has failed, a read waits at
most ``CPL_TIMEOUT`` pcie cycles more for a free tag. It then fails without
being sent, as a timed-out read does, so the block keeps going when the link
has lost every tag.

When a read fails, by error status, timeout or for want of a tag, its line
stays invalid, the frames waiting for it are discarded and counted in
``DROP_FETCH``, their exchanges are marked in error, and ``FETCH_ERRORS``
counts the failure.
``pcie_cpl_ready`` is low only while the block's completion buffer of 16 beats
could be full, or while the PCIe side is in reset. The room is decided a
cycle early, from the beats held in the previous cycle plus the beats that
entered in it, so the buffer's own reads of that cycle are not yet counted.

Configuration frames
--------------------

A configuration frame carries its operation in its payload, and every
configuration frame gets one response. Configuration frames execute in frame
order with data frames: a context write takes effect after every earlier data
frame of that exchange has been translated or parked, and before any later
one. Parked frames of an exchange are cancelled by a context write to it
(below).

.. list-table:: Operations (payload of the first one or two beats)
   :header-rows: 1

   * - R_CTL
     - Operation
     - Payload beat 0
     - Payload beat 1
   * - ``0xF0``
     - Register write
     - bits 15:0 register address, 63:32 value
     -
   * - ``0xF1``
     - Register read
     - bits 15:0 register address
     -
   * - ``0xF2``
     - Context write
     - bits 15:0 exchange ID, bit 16 valid, 63:32 start offset ``S(0)``
     - SGL base address (bits 5:0 taken as zero)
   * - ``0xF3``
     - Context read
     - bits 7:0 exchange index
     -

Payload beats beyond those listed are ignored. A frame with fewer payload beats
than its operation needs has no effect and is answered with status 2.

A context write sets the context of exchange ``ID[7:0]``, where ``ID`` is the
exchange ID of its payload: the full ID, the valid bit, the cursor at entry 0
of the line at the base address, the start offset, and the error mark cleared.
It also advances the context's generation number. Frames of that exchange that
are parked when the write executes are discarded and counted in
``DROP_CANCEL``. Frames of the exchange that were translated before it keep
their writes. A context write with the valid bit clear turns the exchange off.

A driver may reuse a buffer or an SGL as soon as the context write that ends
its exchange is answered, so a context write does two more things before its
response leaves:

- It waits until every payload byte processed before it has left the block.
  Every open write is closed, and the response leaves only after the last beat
  of every write request that holds such bytes has been taken on ``pcie_wr``.
  No byte of a frame processed before the context write is written after its
  response.
- It invalidates every cached SGL line that no frame is walking and no parked
  frame waits for, and a line read still in flight for which no frame waits is
  discarded when its completion arrives. The next frame that needs such a line
  reads it again from host memory, so a list written at a reused address is
  always seen. A line that a frame of another exchange is using stays, since
  its list cannot have been rewritten.

While ``pcie_wr_ready`` is held low the context write waits, and ``fc_rx``
stalls behind it. A PCIe-side reset meanwhile drops the queued writes, and the
response then leaves without them.

For example, exchange 5 used the SGL line at ``0x1000``, whose entry 0 points
to buffer A, and has ended. The driver writes a new list at ``0x1000`` that
points to buffer B and configures exchange 9 with that base address. The first
frame of exchange 9 misses, reads the line again and writes to B.

Responses
~~~~~~~~~

A response is one to five 32-bit words, the last with ``cfg_rsp_last``. Word 0
is ``{status[7:0], R_CTL[7:0], OX_ID[15:0]}`` taken from the configuration
frame's header. Status 0 means done, 1 an unknown register address or a write
to a read-only register, 2 a payload that is too short.

.. list-table:: Response words after word 0, when status is 0
   :header-rows: 1

   * - Operation
     - Words
   * - Register write
     - none
   * - Register read
     - the value
   * - Context write
     - none
   * - Context read
     - 1: ``{7'b0, parked, generation[3:0], entry[1:0], error, valid, ID[15:0]}``;
       2: start offset of the cursor's entry; 3 and 4: host address of the
       cursor's entry, bits 31:0 then 63:32

``parked`` is set while the exchange has parked frames. The block holds the
responses of up to eight words. While that buffer cannot take a configuration
frame's response, the frame waits, and ``fc_rx`` stalls behind it, so responses
are never lost and leave in frame order.

Registers
---------

Registers are 32 bits wide at byte addresses. Counters count events of the
core clock domain, wrap at 2^32, and are cleared by the core reset. A counter
is exact whenever ``STATUS.IDLE`` is set; while frames are in flight it may lag.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x52584441``
     - Block identifier
   * - ``0x004``
     - ``CONTROL``
     - RW
     - ``0x1``
     - Bit 0 PREFETCH: prefetch the next SGL line
   * - ``0x008``
     - ``IDLE_CLOSE``
     - RW
     - 64
     - Bits 15:0: core cycles after which an idle write leaves (0 acts as 1)
   * - ``0x00C``
     - ``CPL_TIMEOUT``
     - RW
     - 16384
     - Bits 19:0: pcie cycles before an outstanding line read fails (0 acts as 1). Write it only while ``STATUS.IDLE`` is set
   * - ``0x010``
     - ``STATUS``
     - RO
     -
     - Bit 0 IDLE: nothing parked, in flight, outstanding or waiting to be written, and clear while a completion beat is being taken, a late one included; bit 1 SWEEP: the context sweep runs; bits 6:4 parked frames; bits 11:8 outstanding line reads; bits 15:12 retired tags (timed out, late completion not yet seen), which IDLE ignores
   * - ``0x020``
     - ``DATA_FRAMES``
     - RO
     - 0
     - Data frames processed
   * - ``0x024``
     - ``CONFIG_FRAMES``
     - RO
     - 0
     - Configuration frames executed
   * - ``0x028``
     - ``DROP_FORMAT``
     - RO
     - 0
     - Frames discarded for class or format
   * - ``0x02C``
     - ``DROP_EXCHANGE``
     - RO
     - 0
     - Data frames of an invalid, mismatched or failed exchange
   * - ``0x030``
     - ``DROP_OFFSET``
     - RO
     - 0
     - Data frames whose offset lies below the cursor's entry
   * - ``0x034``
     - ``DROP_SGL_END``
     - RO
     - 0
     - Data frames that ran past the last SGL entry
   * - ``0x038``
     - ``DROP_LONG``
     - RO
     - 0
     - Data frames with more than 2,048 payload bytes
   * - ``0x03C``
     - ``DROP_FETCH``
     - RO
     - 0
     - Parked frames discarded because their line read failed
   * - ``0x040``
     - ``DROP_CANCEL``
     - RO
     - 0
     - Parked frames cancelled by a context write
   * - ``0x044``
     - ``DROP_RESET``
     - RO
     - 0
     - Frames discarded by a PCIe-side reset (parked and in progress)
   * - ``0x048``
     - ``MISSES``
     - RO
     - 0
     - Frames parked for a missing SGL line
   * - ``0x04C``
     - ``LINE_READS``
     - RO
     - 0
     - SGL line read requests, prefetches included
   * - ``0x050``
     - ``HOST_WRITES``
     - RO
     - 0
     - Memory write requests handed to the PCIe side
   * - ``0x054``
     - ``FETCH_ERRORS``
     - RO
     - 0
     - Line reads that failed by status, timeout or for want of a tag

Counting rules
~~~~~~~~~~~~~~

- ``DATA_FRAMES`` counts every data frame that passes the exchange check when
  it first reaches the translator, frames without payload included. A frame
  that is dropped later (offset, SGL end, length, failed read, cancel, reset)
  also counts in that drop counter. A frame parked or held behind an earlier
  frame of its exchange is checked when its own turn comes, so if the frame
  ahead of it marks the exchange in error, it counts in ``DROP_EXCHANGE``
  and not in ``DATA_FRAMES``, and its park counts in ``MISSES``. A frame
  without payload never parks; it is checked and
  counted when it reaches the translator.
- A frame that reaches the translator with an offset below its cursor's entry
  and no payload counts only in ``DATA_FRAMES``.
- ``MISSES`` counts every park: a frame that misses, a frame parked behind an
  earlier parked frame of its exchange, the rest of a frame whose walk runs
  into a missing line, and a replay that parks again.
- A failed line read drops the frames that wait for that line (``DROP_FETCH``)
  and marks their exchanges in error. Frames parked behind them, which wait for
  no line of their own, then meet the error mark and count in
  ``DROP_EXCHANGE``. A failed prefetch that no frame waits for counts only in
  ``FETCH_ERRORS``.
- ``CONFIG_FRAMES`` counts every configuration frame answered, whatever its
  status. A read of it returns the count before the reading frame.
- ``HOST_WRITES`` counts write requests when they pass to the PCIe side, so
  it includes writes that a later PCIe-side reset drops.
- ``LINE_READS`` likewise counts line reads when they pass to the PCIe side,
  so it includes a read that fails for want of a tag and never appears on
  ``pcie_rd``.
- A PCIe-side reset counts in ``DROP_RESET`` every parked frame, every data
  frame between the intake and the translator, the frame being translated or
  held, and a data frame whose header has been received in part or whole but
  not yet looked up, including one whose first beat is taken in the first
  cycle of the flush (``fc_rx_ready`` falls a cycle later). A data frame that
  ends before its header is complete counts only in ``DROP_FORMAT``, also
  when the flush starts on its last beat. Reads abandoned by the reset do not count in
  ``FETCH_ERRORS``. A configuration frame in progress is still executed and
  answered. A context write that is not yet answered when the reset starts
  may take effect before the context sweep (which then clears it) or after
  it, so the order is free, and a context read tells which. A context read
  not yet answered likewise sees the context before or after the sweep.

In a context read, words 3 and 4 give the address of the cursor's entry in the
SGL (line address plus 16 times the entry index), not the buffer address.
After reset every context reads as zero, generation included, and each
context write advances the generation by one, modulo 16. While the error
mark is set, the entry, start offset and entry address are free. A partial
last beat counts as a payload beat when the operation's beat count is
checked, and its lanes beyond ``fc_rx_keep`` are taken as they are on the
bus.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two frames of one exchange
     - Translated in arrival order; a frame parked for its line holds back every later frame of that exchange, which parks behind it. A frame without payload never parks; it is checked and counted when it reaches the translator
   * - A context write and a data frame of one exchange
     - Frame order: the earlier frame uses the old context, the later one the new; frames parked at the write are cancelled
   * - A register write and a later read of it
     - The read returns the written value
   * - Frames of different exchanges
     - Order free; a parked frame lets others pass
   * - Line fill and entry read on one SGL bank
     - Invisible at the ports, except for throughput; revision A0 gives the entry read priority, revision B0 lets a fill that has waited 24 cycles take the bank for one cycle
   * - Two windows on one write region
     - Cannot happen; a region belongs to one window from its opening until its write has left
   * - Overlapping host buffers of two exchanges
     - Final value of a shared byte is either frame's
   * - A fifth frame that needs parking
     - ``fc_rx_ready`` stays low until a parking bank is free
   * - A stalled response port
     - The configuration frame that finds the response buffer full waits, and ``fc_rx`` stalls behind it
   * - A context write and the host writes of earlier frames
     - The response leaves after the last of those writes has been taken on ``pcie_wr``
   * - A context write and a cached SGL line
     - Lines that no frame uses are read again from host memory by the next frame that needs them
   * - A late completion and a new read with the same tag
     - Cannot happen; a timed-out tag is retired until its completion arrives or the PCIe side is reset

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Either reset alone leaves the other domain running.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Event
     - Core side
     - PCIe side
   * - ``core_rst_n`` alone
     - Everything cleared; counters and registers to their reset values
     - Finishes the write request in progress, drops queued writes without sending any of them, keeps outstanding line reads until their completions or timeouts and discards their data
   * - ``pcie_rst_n`` alone
     - Discards parked frames, open and waiting writes and the frame in progress (counted in ``DROP_RESET``); discards the stream up to the end of that frame; abandons outstanding line reads
     - Everything cleared; every valid output low and ``pcie_cpl_ready`` low during reset and until the crossings are emptied
   * - After either reset ends
     - All contexts and cached lines invalid, cleared by a sweep of 256 cycles once the data path is empty
     -

``fc_rx_ready`` falls within four core cycles of ``pcie_rst_n`` being
asserted, and may rise in those cycles when a core reset's recovery ends
then; a frame whose first beat is taken in them counts in ``DROP_RESET``.
It falls at once with ``core_rst_n``. It is low while either domain is
in reset, while the crossings are emptied after a reset, while the sweep runs,
and after a core reset until the PCIe side reports no read outstanding and no
write request in progress (retired tags are not waited for). ``cfg_rsp_valid`` is low during the core reset.
Because all contexts are invalid after the sweep, a data frame in the first
cycle after ``fc_rx_ready`` rises is counted in ``DROP_EXCHANGE`` unless a
context write has come before it.

The crossings between the two domains are emptied by a handshake, never by
the other domain's reset directly. The running domain sees the reset through a
synchronizer, stops taking from and giving to every crossing, clears its own
halves and reports that. The domain in reset clears its halves only after that
report, and each side starts using the crossings again once it sees the other
side's cleared pointers. A write request from before a core reset therefore
never leaves after it, except the one in progress when the reset was seen.
Both clocks must run while either reset is asserted.

The through-bus has no reset: ``txbus_out`` is ``txbus_in`` two ``core_clk``
cycles later, in every mode except scan shift.

Parameter
---------

``COALESCE_SLOTS`` (8 in this design, 8 to 12 usable) is the number of writes
that can be open at once. A new window that finds every slot open closes one
of them, unless its first bytes also close it (they reach the end of the
window or of the sequence).

Throughput
----------

With every SGL line cached, the block takes one beat every core cycle and a
new frame every four cycles (one-beat payloads), 1.064 GB/s of stream. This
holds where frames cross SGL entries too. A host word spans an entry
boundary when the next entry starts where the one before ends in host
memory and holds at least 8 bytes, so such entries cost nothing whatever
their length or alignment. Any other entry boundary inside a host word
costs a word, and so can one that the walk reaches in the word right after
it entered the entry. A frame that starts inside a host word needs one word
more than it has beats.

A walk that starts from a frame's own lookup has the rest of its first
entry's line read ahead during the lookup when the translator is free, and
steps over one entry a cycle as those reads return. A frame that waits in
the queue reads its next entries only from its activation. Either can start
a few cycles late over entries under four words, and the payload FIFO holds
three beats more than an undelayed walk needs, so a late start of up to
three cycles does not stall the stream. The translator needs 258 cycles for
a 2,048-byte frame against the stream's 259, so it wins one place back
during each such frame, and a long run of frames that each start two or
three cycles late still loses the rest. A frame that ends on the last byte of its entry
leaves the cursor on the next entry (see Scatter-gather lists), where the
next frame's lookup finds it.

A buffer that does not continue the previous one starts a new write window.
A 64-byte write takes nine pcie cycles on ``pcie_wr`` (0.89 GB/s of
payload), and the PCIe side sends 128-byte writes with one header beat at up
to 0.94 GB/s. Writes that wait are held in the write buffer, 2 KB taken 32
bytes at a time up to a write's first eight 8-byte rows and 64 bytes at a
time beyond them, and a buffer's last write leaves as soon as the block has
read the next entry. The rows are counted from the row of the write's first
byte, so a 64-byte write that starts inside a row takes 128 bytes.

The table gives the measured rates of back-to-back traffic on hits, with
``pcie_wr_ready`` high (the entry rate and turn rate testbenches).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Traffic
     - Rate
   * - One exchange, minimum frames, 8-byte and longer entries, also 4 bytes
       off the 8-byte grid
     - 4.00 cycles a frame
   * - Two exchanges in turn, minimum frames over 8-, 16- and 512-byte
       entries, also after a write stall or a context write; three or four
       in turn over 16-byte entries, four over 8-byte entries
     - 4.00 cycles a frame
   * - Two minimum frames of one exchange behind a 2,048-byte frame of
       another, over 16-byte entries
     - 8 cycles for the pair, one beat a cycle overall
   * - 2,048-byte frames over 8- to 48-byte and 12-byte entries, from entry
       3 of a line, or two exchanges in turn over 16-, 20- and 24-byte
       entries
     - one beat a cycle
   * - Four 2,048-byte frames over separate buffers of 64, 96, 128, 136 and
       264 bytes 4 KB apart, or of 64 bytes 4,128 bytes apart
     - one beat a cycle
   * - Four 2,048-byte frames into contiguous buffers of 4,096 bytes that
       start 3 bytes, or of 512 bytes that start 5 bytes, past a multiple of
       8
     - one beat a cycle
   * - Two 2,048-byte frames of two new exchanges, both from entry 3 of
       their line over 16-byte entries
     - 518 beats in 523 cycles (0.990)
   * - The same over 12-byte entries
     - 518 beats in 525 cycles (0.987)

The last two rows fall short of one beat a cycle. The second frame is chosen
from the queue after its lead reads have begun to return, ignores them and
starts late.

After a miss, every later frame of that exchange parks behind the parked
one, so a back-to-back stream of one exchange goes through the parking banks
while its frames keep coming: about 16 core cycles a minimum frame, and 0.53
GB/s with 2,048-byte frames. Line traffic is still taken. Line traffic of
0.85 GB/s is sustained with at least 16 exchanges interleaved.
