SGL miss and replay protocol
============================

The SGL cache, the fetch table, the line fill, the miss parking and the
translator share cache lines, parking banks and the translator among live
frames, parked frames and context writes. The rules below settle who may use
what, and when. They were fixed before the RTL and checked with two Murphi
models. The rules are numbered so that the RTL and the testbench can refer to
them.

Normal operation
----------------

A data frame's lookup reads the context of its exchange, compares the tags of
the set that holds the cursor's line and reads the cursor's entry from one
bank pair. On a hit the frame becomes the *live frame* and its *walk* starts in
the translator. The walk reads one entry after another, and when it reaches
the end of a line it looks up the next line. When the frame's last payload
byte has been placed, the cursor of the exchange is written back through the
context write-back stage. The next frame of the exchange takes that cursor
from the forwarding path if its own context read came too early.

When the cursor's line is missing, the frame is *parked*: its payload goes into
a free parking bank and its header and resume point into the parked-frame
table, and the fetch table reads the line over PCIe. The stream moves on with
frames of other exchanges. Once the line is filled, the parked frame is
*replayed*: it takes the translator between two live frames, walks from its
resume point and frees its bank when its last byte is placed.

The example below shows the common case, with exchanges A and B and a cache
set that holds neither A's line nor B's.

#. A's frame 1 misses on line La. It parks in bank 0 and La is requested.
#. A's frame 2 arrives. A already has a parked frame, so frame 2 parks behind
   it in bank 1 without a lookup of its own.
#. B's frame 1 hits and is translated while La is on its way.
#. La is filled. A's frame 1 is the oldest parked frame of A and its line is
   resident, so it replays, then frame 2 replays from the cursor that frame 1
   wrote back.

Terms
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Term
     - Meaning
   * - Walk
     - The translator's pass over the entries of one frame, live or replayed
   * - Live frame
     - The frame that the intake most recently looked up and that has not
       finished or parked. There is at most one.
   * - Stalled live frame
     - A live frame that needs a missing line, or must park behind, while no
       bank is free. Its resume point is held in a register and its remaining
       beats wait upstream.
   * - Head
     - The oldest parked frame of an exchange
   * - Waiting head
     - A head that waits for a known line (it missed, or its walk ran into a
       missing line)
   * - Frame parked behind
     - A frame parked only because its exchange already had a parked frame. Its
       line is not known until the frames before it have been translated.
   * - Pin
     - A hold on a cache way that keeps it from being chosen as a victim

Rules
-----

Translator and intake
~~~~~~~~~~~~~~~~~~~~~

R1. The translator serves one walk at a time, either the live frame or one
replay. An exchange never has two walks at once.

R2. The intake accepts a frame's last header beat only when no replay has
been granted the translator ahead of it. A frame of an exchange that has a
parked frame, or an earlier frame that has decided to park but not yet written
the parked-frame table (R20), parks behind it as a whole frame, whatever its
own lookup would return.

R3. A lookup miss parks the whole frame as a waiting head in a free bank. If
no bank is free, the frame becomes the stalled live frame instead, which
stalls ``fc_rx`` (the fifth park of the interface). A frame that must park
behind its exchange while no bank is free also becomes the stalled live frame,
and waits for a bank.

R4. A walk that leaves a line and finds the next line missing writes back the
cursor of the part it has done, and parks the rest with its resume point. A
replay parks the rest in its own bank. A live frame takes a free bank, or
becomes the stalled live frame when none is free. A frame whose last byte is
the last one of an entry without LAST writes back the next entry as its
cursor (core pipeline specification, Write-back). When that entry is the
first of the next line, the cursor moves into that line without a read of
it, so the frame never parks for it, and the next frame of the exchange
looks the line up.

R5. Replays are ordered within each exchange only. Any head may replay, the
oldest parked frame of its exchange, when one of these holds:

* it waits for a line and that line is resident,
* it is parked behind, in which case its replay first looks up the line of the
  cursor. If that line is missing, the head becomes a waiting head in its own
  bank, without using the translator.

A replay takes the translator between live frames and also while the live
frame is stalled. There is no order among exchanges. Replaying in global
parking order deadlocks (design review, finding 1).

R6. A stalled live frame resumes once its line is resident and no replay
holds the translator.

R7. A replay reads the context of its exchange and compares the full OX_ID
and the generation number with those that the frame carried when it arrived.
On a mismatch, or when the exchange is marked in error, the frame is dropped
and its bank freed. The comparison is made again at the replay's context
write-back, and a mismatch suppresses the write-back.

Cache and fetch table
~~~~~~~~~~~~~~~~~~~~~

R8. A way is pinned while any of these holds:

* a walk, live or replayed, is in its line (from the tag compare until the walk
  leaves that line),
* its line is waited for by a waiting head or by the stalled live frame (from
  the fill until that frame replays, resumes or is dropped),
* a lookup of its set is in cycle 4, whose compare result is not yet
  registered (both ways of the set are held for that cycle),
* a live frame whose lookup hit it waits in the frame queue, while no frame
  is held (R23).

A pinned way is never chosen as a victim. No holder waits for a fill while
it pins a way, so every fill finds a victim in the end.

R9. A fill chooses an invalid way of the set if there is one, and otherwise
an unpinned way. If both ways are pinned, the line waits in the one-line fill
buffer, and the completion buffer keeps taking completions behind it. A
second line that finds both ways of its set pinned while the fill buffer is
full holds back the completions behind it, and the fill buffer waits until
that line is installed.

R10. The victim's tag valid bit is cleared no later than the cycle in which
its first data beat is written, and the tag is written valid with the new
line only after the last data beat.

R11. A line is read when a waiting head or the stalled live frame needs it
and it is neither resident nor requested. A line counts as requested from its
read request until its fill has written the tag, including while it waits in
the fill buffer. There is never more than one read of a line outstanding.

R12. When a walk reads the last entry of a line, and that entry does not carry
the LAST flag, the next line is prefetched unless it is resident or requested
or ``CONTROL.PREFETCH`` is clear. A prefetch is issued only while fewer than
three prefetches are outstanding, so that five of the eight tags always remain
for demand reads (four banks and the stalled live frame). A prefetch that
finds no tag is dropped, not queued.

Errors and configuration writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R13. An error completion frees its tag. A completion timeout retires its tag
(R14). In both cases the line stays invalid, and every waiting head and
the stalled live frame that wait for the line are dropped (``DROP_FETCH``),
and their exchanges are marked in error. Frames parked behind them are
dropped at their replay (``DROP_EXCHANGE``, rule R7).

R14. A tag whose read timed out is retired, and is not reused until its late
completion has been discarded or the PCIe side is reset. A late completion
carries no line address, so on a reused tag it would install the wrong line.

R15. A context write executes in frame order, after every earlier frame of its
exchange has been translated or parked. It waits while a replay of its
exchange holds the translator. It cancels every parked frame of the exchange
in arrival order (``DROP_CANCEL``), frees their banks and advances the
generation number. Before it is answered, it closes every open write and
waits until every write that holds earlier bytes has left, and it
invalidates every cached line that no walk pins and no parked frame keeps. A
line read that no frame waits for is then either not sent or discarded when
its completion arrives.

Lookup pipeline
~~~~~~~~~~~~~~~

The rules below are those of the core pipeline as designed (core pipeline
specification, sections Lookup pipeline, Translator and SGL cache). Its
lookup never waits after cycle 0. Races that the architecture settled with
holds and cycle-2 forwards are instead caught when a frame leaves the
translator's frame queue (activation), which takes frames in arrival order.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - Last header beat taken, lookup start
   * - 1
     - Context RAM read
   * - 2
     - Context data registered, replaced by the pending write-back of the
       same exchange
   * - 3
     - Replaced by the translator's last cursor of the same exchange, tag RAM
       read
   * - 4
     - Tag compare, entry read
   * - 5
     - Entry registered, line request on a miss
   * - 6
     - Frame written into the frame queue (two live places, one replay place)

R16. Lookups, live and replays alike, start at least four cycles apart, and
no stage after cycle 0 ever waits. A replay starts only in a cycle without a
live start, while its queue place is free and no other replay is in cycles 1
to 6.

R17. The context RAM is read in cycle 1 and written from the write-back
register in the first cycle without that read. A translator read for a stale
frame takes a cycle with neither. The translator waits to write back while the
register is full.

R18. The whole context is forwarded twice: the pending write-back replaces the
RAM data in cycle 2, and the last cursor replaces it in cycle 3.

R19. A write-back of the same exchange taken after a frame's cycle 2, or while
it waits in the queue, marks its lookup stale. At activation the frame takes
the last cursor when the exchange matches, reads the context again when it is
stale, and otherwise keeps its lookup's context. The queued entry is used only
when the lookup hit on that same cursor, else the translator seeks. For
example, frame N of X walks from entry 0 into entry 1 and writes back after
N+1 of X has passed cycle 3. N+1 carries cursor 0, takes cursor 1 from the
last cursor at activation and seeks entry 1.

R20. The park decision is taken at activation. A live frame whose exchange
has a parked frame that is not cancelled parks behind it as a whole frame,
whatever its lookup found, or is held when no bank is free. A replay never
parks behind.

R21. A fill's tag accesses are windows that stall lookup starts. A window is
granted once no lookup is in cycles 1 or 2 and none starts. The probe reads
the tags at the end of G+1, the victim is chosen in G+2 from the pins seen in
that cycle, and the invalidation is written at the end of G+3. The tag write
that makes the line valid is a window of its own after the last data write.
Translator and prefetch probes take only free cycle-3 slots and wait while a
window is asked for. The tag RAM therefore has one access a cycle.

R22. An entry read in cycle 4 wins its bank pair over a fill write (revision
A0), and the fill writes that pair in a later cycle.

R23. A live frame that must park while no bank is free is held: its resume
point goes into the hold register and the intake stops. It tries again after
a line is installed or a record is freed, when no replay waits. It reads its
context again (or takes the last cursor), and a frame that has not yet placed
a byte also takes that context's cursor, because replays of its exchange may
have moved it while it was held. A frame held in mid-walk continues from its
stored cursor. The live frames in the queue behind the held frame cannot
leave before it, and it may wait for a fill into their set. They therefore
pin nothing while it is held, and their hits are cleared, so each seeks its
entry when it is chosen.

R24. Only frames that were translated, in whole or in part (R4), and context
writes write the context back. A frame that parks whole or is dropped leaves
the context unchanged.

R25. A context write runs only when the pipeline is empty: no lookup in
flight, the queue empty, the translator idle with no held frame, the
write-back register empty and no replay starting. It marks every record of its
exchange cancelled at once, and a cancelled record never replays.

R26. The intake takes a last header beat only when at most one live frame is
in cycles 1 to 6 or in the queue (one that leaves the queue in that cycle does
not count), no replay waits and no frame is held, lookups are not stalled and
no configuration operation is pending. A hit then always enters the queue in
cycle 6, so the latency bound of 8 cycles holds without exception. Parked
frames do not count, so hits of other exchanges go on while every bank is
parked. A frame that then needs a bank is held (R23), and the frames that the
intake took before the hold became visible wait behind it.

Walks over several entries
~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame whose payload spans more entries than it has payload beats (entries of
a few bytes) finishes its walk late, after the next frame of its exchange has
read the context. The next frame does not wait for it. Its stale cursor is
caught at activation (R19) and it seeks the right entry, which costs a
cycle-3 slot and three cycles. The pipeline model checks this case with
one-beat frames that cross up to two entries.

Model checking
--------------

Two models were written in Murphi and checked with Rumur. The message model
takes every unit as a process that acts on its own, so that any order of
events is tried. The pipeline model fires one rule per core clock cycle and
follows the core pipeline as designed: the lookup stages, the lead reads
after a live lookup, the frame queue with the direct choice of a frame that
reaches a free translator, activation, the walk with its cycle-3 slots and
its window of read aheads, the write-back register and last cursor with the
entry kept beside it, the cursor's own entry kept for the exchange that
left, the copy of the newest cursor in the queue head, the parking records
with their age order, the hold register, the fetch table, the fill engine
with its windows and fill buffer, and the prefetch probe.
The queue places pin their ways as in the RTL, and they drop their hits
while a frame is held. The intake's ready is a register, as in R26, so a
frame held or a record made eligible in one cycle stops the intake only from
the next. A frame that walks on from the kept entry and starts
at the next entry's first byte takes that entry from the window in
activation, and an entry from the window that ends before the frame's first
byte is stepped over in the next cycle.

A frame that ends on the last byte of an entry without LAST leaves the
cursor on the next entry. Its last word steps into that entry when the
window has it. Otherwise only the cursor moves, the walk lets go of its
entry and pin, and no entry is kept beside the last cursor. When a frame of
another exchange is then chosen, the window's first entry, in the buffer or
still in flight with no read of an older window ahead of it, is kept for
the exchange as the cursor's own entry, and a read in flight fills it when
it returns. When the next frame belongs to the same exchange, nothing is
kept. A frame that ended inside an entry it took from the window keeps that
entry in the same way. A live frame of that exchange takes the kept entry
at activation only when its own lookup is not usable, and then sets it up in
the next cycle, unverified and without a pin, instead of seeking. The queue
head's copy of a kept entry counts only while the newest cursor belongs to
another exchange.

Its inputs in each cycle are whether a last header beat or a configuration
frame arrives (with the frame's exchange, the entries it crosses, whether
it starts one or two entries after the cursor and whether it ends on its
entry's last byte), which outstanding read completes, and when the fill
buffer tries again. ``make model`` runs both, and ``make model-faults`` runs the planted
faults below, each of which must make its run fail. Neither runs in CI.

Both models are held to the same properties:

* Ownership. A parking bank holds one frame, a replay frees only its own bank,
  a waiting frame is always the oldest parked frame of its exchange, and a
  line in use by a walk stays in its way. The pipeline model also checks that
  the tag RAM has one access a cycle, that the frame queue always has a place
  for a hit in cycle 6, and that a probe of the walk never shares the lookup
  pipeline with another translator probe. Of the read-ahead window it checks
  that its counts match the reads in flight, that the lead reads it took
  are among them, that it never holds more than five entries and that
  nothing is read ahead past its end.
* Data. Every entry read returns the entry asked for, of the line that the
  frame looked up, from a way whose fill has finished. Every entry that the
  translator uses, whether from its lookup, its own probe, the read-ahead
  window (lead reads included) or the kept entry, is the one that
  translation in arrival order gives, and no read past the SGL end enters
  the window.
* Order. Frames of one exchange finish in arrival order, no frame is
  translated with a context written after it arrived, and nothing writes back
  an older context over a newer one. When every frame is done, each context
  must equal the result of translating its frames in arrival order.
* Deadlock. Some move is possible in every state until every frame is done
  (Rumur's stuttering check). The state with every frame done starts the
  model again. The pipeline model also checks that a line in the fill buffer
  never finds both ways of its set pinned only by frames in the queue while
  the held frame waits for that line, either directly or for a bank that only
  its fill can free. That state is a deadlock, and the invariant names it
  when it arises, a cycle before the stuttering check could.

The message model's size is the one of the reviewed cases: three exchanges,
three SGL lines that all fall into one set of two ways, three parking banks,
two read tags, and an SGL of two lines per exchange (the lines of the
exchanges overlap). Frames advance their exchange's cursor by one or two
entries. In ``messages_ends`` a frame may also end on the last byte of the
entry before its new cursor, so it does not read the cursor's entry, and a
cursor that moves into the next line leaves that line unread, missing or
not. The pipeline model has the same exchanges, lines, ways and tags,
with four entries a line as in the RTL and four entries an exchange. An
exchange's list starts at the third entry of its own line, so a walk leaves
that line after two entries, and a lookup of entry 0, 2 or 3 is followed by
one, three or two lead reads. Its frames have one payload beat and cross
zero, one or two entry boundaries, so a frame can walk into the next entry,
into the next line (a partial park when that line is missing) and past the
SGL end. In ``pipeline_kept`` a frame may also start at the first byte of
the entry after the cursor, so that its walk steps over the kept entry at
activation. Because a frame that ends on its entry's last byte now leaves
the cursor on the next entry, such a frame is one whose offset passes over
the rest of the cursor's entry. In ``pipeline_ends`` and
``pipeline_ends_steps`` a frame may end on the last byte of an entry
without LAST, from entry 1 into the next line as well. The read-ahead
window has the depth of the RTL, five entries.
With four entries an exchange, the reads behind the last one, and the last
two lead reads after entry 2, are placed past the SGL end, into entries of
another exchange, so reads past LAST are in flight and dropped in the runs.
Over
long entries the RTL keeps the window to one entry until the last 48 bytes,
which the model's one-word entries never do, so ``pipeline_shallow`` repeats
``pipeline_walks`` with a window that reads at most two entries ahead by
itself, where the walk more often waits for its next entry. Lead reads
still take it to three.

The number of boundaries that a frame may cross sets the size of the
pipeline runs, far more than the depth of the window does. With three
exchanges, three frames, three banks and the intake of R26, frames that
cross up to two boundaries ran past five minutes (15,086,884 states in
393 s with the window's own reads held to three entries, and 14,488,663
states in 384 s with two), while frames that cross one boundary need 2.7
million states. ``pipeline_walks``, ``pipeline_shallow`` and
``pipeline_held`` therefore let a frame cross one boundary. That still
takes a walk into the next entry, into the next line (from entry 1) and
past the SGL end (from entry 3), and three frames of one exchange still
cover all four entries. A second step in one frame, and so a second entry
taken from the window, is left to ``pipeline_steps``, which has the full
window and two exchanges, so that its three frames can still be two of
one exchange with one of the other between them. ``pipeline_kept`` also
has two exchanges, with two banks and frames that cross at most one
boundary, because with three exchanges it ran past five minutes (no end in
400 s with two banks, and 13,765,432 states in 289 s with one bank, too
close to the limit). All figures below were taken with two threads, the
default of the makefile, on a machine shared with other work, so the
times are a guide only.

``pipeline_sets`` is the smallest size at which C8 arises: one bank, two
frames of A (one parks, one is held), one hit each of C and D, and the
lines of C and D resident at reset, so that no frames are spent to bring
them in. Its frames stay in their first entry. The earlier runs missed C8
for three reasons. They had at most three frames, they started from an
empty cache, which would take two more frames to fill both ways, and their
intake stopped while every bank was parked, a term that the RTL's ready
never had.
Measured before the model had the rule of C8, the run fails in 41,420
states with the ready as built. With the stop on a held frame added, it
still fails (122,111 states), because A2 can follow C1 and D1 is then taken
before A2 is held. With the stop on all banks parked added, it passes
(82,611 states). ``pipeline_passed`` lets a frame start one or two entries
after its cursor, so that the walk steps over a read-ahead entry that ends
before the frame's first byte, with one bank and frames that stay in their
first entry.

.. list-table:: Runs of ``make model``
   :header-rows: 1
   :widths: 20 44 14 12

   * - Run
     - Size
     - States
     - Time (s)
   * - ``messages_walks``
     - 4 frames, 3 banks
     - 3,155,791
     - 33
   * - ``messages_ends``
     - 4 frames, 2 banks, frames that may end on an entry's last byte
     - 4,095,655
     - 32
   * - ``messages_errors``
     - 3 frames, 2 banks, a context write with its line sweep, a failed read
       (error completion or timeout)
     - 10,891,096
     - 93
   * - ``pipeline_walks``
     - 3 frames, 3 banks, frames that cross at most one boundary
     - 2,969,572
     - 95
   * - ``pipeline_steps``
     - 2 exchanges, 3 frames, 3 banks
     - 3,157,159
     - 101
   * - ``pipeline_shallow``
     - 3 frames, 3 banks, frames that cross at most one boundary, own reads
       two entries ahead
     - 2,618,479
     - 84
   * - ``pipeline_kept``
     - 2 exchanges, 3 frames, 2 banks, frames that start in the entry after
       the cursor and cross at most one boundary
     - 5,515,510
     - 142
   * - ``pipeline_held``
     - 3 frames, 2 banks, frames that cross at most one boundary
     - 2,892,946
     - 86
   * - ``pipeline_config``
     - 2 frames, 1 bank, a context write
     - 1,333,801
     - 49
   * - ``pipeline_sets``
     - 4 frames, 1 bank, frames that cross no boundary, the lines of two
       exchanges resident at reset
     - 286,967
     - 6
   * - ``pipeline_passed``
     - 3 frames, 1 bank, frames that start up to two entries after the
       cursor and cross no boundary
     - 7,999,765
     - 178
   * - ``pipeline_ends``
     - 3 frames, 3 banks, frames that cross no boundary and may end on
       their entry's last byte
     - 1,613,626
     - 41
   * - ``pipeline_ends_steps``
     - 2 exchanges, 3 frames, 3 banks, frames that cross at most one
       boundary and may end on their entry's last byte
     - 3,541,236
     - 96

The message model with frames that end on an entry's last byte and three
banks was also run once outside ``make model``: 20,325,967 states in 233 s,
no error. ``messages_ends`` has two banks because that run comes close to
the limit of five minutes.

The message model with four frames, two banks, a context write and a failed
read was also run once outside ``make model``: 45,693,922 states in 212 s, no
error. It is left out of ``make model`` because it comes close to the limit of
five minutes. With every option at once (four frames, three banks, a context
write and a failed read) the message model did not finish within five
minutes, after more than 41 million states without an error.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Of the entry kept for the exchange that left, only the cursor's own
  entry is modelled. The next entry kept after an entry of length zero is
  not, because the model has no entries of length zero, so a frame never
  starts its window with a kept next entry or steps into one in
  activation. The kept entry's buffer place is not modelled either, so a
  window of another exchange never ends the entry by writing into that
  place, and the model cannot show a walk that takes an overwritten place.
  The turn rate and entry walk benches and the ``ahead_tried`` proof cover
  these.
* Frames that end on the last byte of their entry are checked only in
  ``pipeline_ends`` (three exchanges, frames that stay in their first
  entry) and ``pipeline_ends_steps`` (two exchanges, frames that cross at
  most one boundary), both with three banks, so no such frame is held and
  none meets a context write. With frames that cross one boundary and three
  exchanges, as in ``pipeline_walks``, the run did not end within five
  minutes (9,820,000 states in 299 s). A frame that ends on an entry's
  last byte and also starts past its cursor is not run.
* Every pipeline run except ``pipeline_sets`` starts from an empty cache,
  and three frames are too few for two frames to hit back to back after a
  miss. The pending write-back
  replacing the context in cycle 2 (R18) is therefore never needed in these
  runs: with that path removed, ``pipeline_walks`` still finds no error
  (7,376,857 states, 273 s on one thread, measured before the model had
  the read ahead and the kept entry). The case needs a write-back of X
  that waits one cycle behind the lookup read of the next frame of X, and a
  write-back of another exchange in the cycle that it passes, so that the last
  cursor no longer holds X in the frame's cycle 3. It is a testbench scenario
  below.
* A frame is chosen and passes its activation checks in one step. A frame
  that walks from its queued or kept entry then spends the activation cycle
  in that entry, as in the RTL, and its pin is taken at the choice, so the
  model cannot show a gap there (Core pipeline, Pinning). A frame that seeks
  asks for its slot one cycle earlier than the RTL does. A frame that parks,
  is held or is dropped at activation frees the translator one cycle earlier
  than in the RTL, so the next choice of frame can come a cycle sooner.
  Because the checks come first, the model cannot show the RTL taking the
  next entry in activation before its checks are known, nor the prefetch
  that such a step arms waiting for them. A fault there goes unseen.
* An exchange uses two entries of each of its lines, so the only reads by
  way are of entry 1 (index 3) and entry 3 (index 1). The RTL reads indexes
  1 to 3 by way after a read ahead that missed, so a stale way of the kept
  entry or of a read ahead is only checked for those two.
* Every entry takes one word, so the window may always reach past the next
  entry, and the rule that keeps it to one entry outside the last 48 bytes of
  an entry is not checked as such. ``pipeline_shallow`` stands in for it with
  a window that reads two entries ahead. A window held to one entry, as over
  a long entry, is not run. A frame crosses at most two boundaries, so it
  takes at most two entries from the window.
* Frames that cross two boundaries are checked with two exchanges only
  (``pipeline_steps``). Where three exchanges meet, as in ``pipeline_walks``,
  ``pipeline_shallow`` and ``pipeline_held``, a walk takes at most one entry
  from the window, so a second step in one frame never meets a third
  exchange's lookup with its lead reads or a dropped window of a third
  exchange. ``pipeline_kept`` has two exchanges as well, so a frame that
  starts past its cursor meets the frames of one other exchange only.
* The window's buffer is modelled as a list taken from its head, without the
  RTL's read and write pointers, and the line of every read is computed from
  its entry, without the next-line sums. With two lines an exchange, the
  window reaches two lines ahead only with reads past the SGL end. The RTL's
  own assertions cover the pointers and the sums. The load of the sums at a
  frame's choice, from the arriving frame's line or, for a frame that walks
  on from the kept entry, from the last cursor's line, is therefore not
  checked either.
  The model only lets the window read into the next line in activation when
  the frame took lead reads, as the RTL does.
* The lists limit what the lead reads do. The only lookup with three lead
  reads is of entry 2, whose next entry carries LAST, so a window that takes
  them ends at the first and drops the other two, and a walk takes at most
  one lead read. Lookups start at least four cycles apart (R16), so the lead
  reads of a chosen frame return before any frame of another exchange can
  be chosen, and no choice drops a window with lead reads of its own in
  flight. Such choices meet only lead reads that no window took, which are
  ignored. In the earlier run of three exchanges with frames that cross two
  boundaries, no walk was seen to step while a lead read of its own was
  still in flight, and this was not looked at again in ``pipeline_steps``.
  A window that ends at LAST with lead reads behind it is reached there,
  because the planted fault of lead reads kept at that end fails in it.
* Where frames start at their cursor and cross one boundary, it takes two
  frames of an exchange to bring its cursor to entry 2, and the last cursor
  then holds that exchange until a frame of another exchange writes back.
  A third frame that looks up entry 2 or 3 therefore gets no lead reads, and
  ``pipeline_walks``, ``pipeline_shallow`` and ``pipeline_held`` have lead
  reads only after a lookup of entry 0, one read each. The planted fault of
  lead reads kept when a window ends passes ``pipeline_walks`` (2,664,745
  states, no error), so it is planted in ``pipeline_steps``.
  The model refuses lead reads to every lookup of the last cursor's
  exchange. The RTL refuses them only while that cursor still keeps its
  entry, so it also places them for a lookup whose exchange's entry was
  dropped by the choice of another exchange's frame. Those lead reads are
  not modelled, and the RTL's own assertions and the benches cover them.
* In the model, a frame that parks behind its exchange or is dropped at
  activation places no read ahead. The RTL may place one in that activation
  cycle, because its gate leaves out the park-behind, generation, offset and
  empty-frame checks, and the next choice of frame drops it. Such a read only
  takes a cycle-3 slot and makes the next seek of the walk wait until it has
  returned.
* Every pipeline run takes frames with the registered ready of R26. In
  ``pipeline_walks`` and ``pipeline_steps`` the three banks are never all
  parked while a frame is still to come, so no frame is held there.
* ``pipeline_sets`` has one bank, and its frames stay in their first entry,
  so the frames queued behind the held frame seek only their first entry
  when chosen. Whether it would catch a queued frame that keeps its hit but
  drops its pin was not tried.
* The queue head takes the kept entry only when a write-back finishes a
  frame. In the cycle of a partial park's write-back the RTL offers the
  active entry as kept, and the model offers none, so that head seeks. In
  the RTL such a head should park behind the partially parked frame before
  it uses the entry, but this is not checked.
* A frame starts at most two entries after its cursor, and only in
  ``pipeline_kept`` (one entry) and ``pipeline_passed`` (one or two).
* A held frame needs all banks parked, so it is checked with two banks,
  three frames and one boundary (``pipeline_held``, and ``pipeline_kept``
  with two exchanges), and with one bank in ``pipeline_config``,
  ``pipeline_sets`` and ``pipeline_passed``. Three banks with a held frame
  (four frames) ran past five minutes and are not checked.
* The circular wait that the rule of R23 prevents (C8) is reached only in
  ``pipeline_sets``, whose two lines are resident at reset. From an empty
  cache it needs six frames: one each of the two exchanges that fill both
  ways, a miss, a frame held behind it and a hit of each of the two
  exchanges queued behind that. No run has that many frames.
* The context write is checked with two frames and one bank only.
* Frames have one payload beat, so parks write one beat, and the payload FIFO,
  the replay read buffer, realignment and the offsets within an entry are not
  modelled. Frames are placed by entry, and the offset check (``DROP_OFFSET``)
  is not modelled.
* A fill writes two data beats (one per bank pair) instead of eight, and the
  fill buffer tries again at any later cycle in which a victim is free,
  instead of 15 cycles after its last attempt.
* The pipeline model has no failed reads or error marks, so R13, R14 and the
  path of the error mark (R24) are checked only by the message model, and the
  mark's path through the write-back register by neither.
* Exchanges are modelled by their index only, so the full OX_ID compare of R7
  is not checked. The generation compare is.
* Only two read tags are modelled, not eight, so the prefetch limit of R12 is
  not checked.
* A timed-out tag is retired until its late completion or a PCIe reset
  (R14). The model has two tags and no late completions, so the retirement
  itself is checked only by the testbench.
* Lines have no contents in the model, so it cannot show a stale list being
  used after a context write. It checks that the line sweep never takes a
  pinned way. Two planted faults in the discard of reads that no frame waits
  for went unseen: a new request that merges with a discarded read runs to
  completion without an error, and discarding every read ran past the five
  minutes without one, because a request here only gates the read and is not
  a link that can be left waiting. The reused-address case is a testbench
  scenario.
* Resets, the sweep, the coalescer and its backpressure, the B0 fill
  priority, ``CONTROL.PREFETCH``, frames longer than 2,048 bytes and register
  accesses are not modelled.
* The models check that no state is stuck, not that every parked frame is
  replayed in bounded time. Starvation of one exchange is not checked.

Planted faults
~~~~~~~~~~~~~~

Before a pass was trusted, each model was run with a known fault planted. Each
fault is a constant in the model, and ``make model-faults`` runs them. The
result column quotes the verifier.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Model
     - Fault
     - Result
   * - Message
     - A fill may take a pinned way
     - ``invariant "a line in use by a walk stays in its way" failed``
   * - Message
     - The victim's tag stays valid until the fill's last beat
     - ``Assertion failed: entry read from another line``
   * - Message
     - No replay while the live frame is stalled (R5)
     - ``deadlock``
   * - Message
     - A frame of an exchange with a parked frame looks up on its own (R2)
     - ``Assertion failed: frame translated ahead of an earlier frame of its exchange``
   * - Message
     - No cancel by a context write and no generation check (R7, R15)
     - ``Assertion failed: frame translated with a context written after it``
   * - Pipeline
     - Activation keeps the lookup's context, so a stale cursor is not
       corrected (R19)
     - ``Assertion failed: frame translated from another entry than arrival
       order gives`` (48,644 states, 1 s)
   * - Pipeline
     - No park-behind decision at activation (R20)
     - ``invariant "a waiting frame is the oldest of its exchange" failed``
       (33,883 states, 0 s)
   * - Pipeline
     - The fill's valid tag write is not a window, so it may fall on a lookup
       in cycles 1 to 3 (R21)
     - ``Assertion failed: two accesses to the tag RAM in one cycle``
       (96,491 states, 2 s)
   * - Pipeline
     - The line in which the translator walks is not pinned (R8)
     - ``Assertion failed: a line in use by a walk left its way``
       (1,010,428 states, 22 s)
   * - Pipeline
     - A walk that starts from the kept entry reads the rest of that line by
       way, as if its line had stayed pinned between frames
     - ``Assertion failed: a line in use by a walk left its way``
       (1,163,998 states, 25 s)
   * - Pipeline
     - Reads ahead still in flight when a frame of another exchange is chosen
       stay in the count of the window, so that frame takes them when they
       return
     - ``Assertion failed: entry read from another line``
       (477,291 states, 11 s)
   * - Pipeline
     - A frame of another exchange is chosen and the window stays, with its
       buffer and its reads in flight
     - ``Assertion failed: entry read from another line``
       (70,053 states, 2 s)
   * - Pipeline
     - An entry with LAST does not end the window
     - ``Assertion failed: read ahead past the SGL end taken into the
       window`` (237,889 states, 6 s)
   * - Pipeline
     - A miss does not end the window, so the entry behind it is taken in its
       place
     - ``Assertion failed: entry read from another line``
       (219,032 states, 5 s)
   * - Pipeline
     - A seek of the walk waits for the reads of its own window only, not for
       those of a dropped window
     - ``invariant "a walk probe is alone in the pipeline" failed``
       (27,651 states, 0 s)
   * - Pipeline
     - Lead reads return on the translator's probe result instead of their
       own flag, so a walking frame of another exchange counts them as its
       reads
     - ``invariant "the window counts every read ahead in flight" failed``
       (19,845 states, 0 s)
   * - Pipeline
     - A window that ends or is dropped keeps its lead reads in flight, and
       takes them when they return
     - ``invariant "nothing is read ahead past the end of the window"
       failed`` (354,703 states, 8 s)
   * - Pipeline
     - A held frame that has not started walks from the cursor it stored when
       it was held (R23)
     - ``Assertion failed: frame translated from another entry than arrival
       order gives`` (332,594 states, 6 s, trace C6)
   * - Pipeline
     - Replays wait while a configuration frame waits for an empty pipeline
       (R25)
     - ``deadlock`` (22,127 states, 1 s, trace C7)
   * - Pipeline
     - A stale queue head that takes the newest cursor keeps its hit even
       when the hit is on another entry
     - ``Assertion failed: entry read from another line``
       (553,924 states, 12 s)
   * - Pipeline
     - A frame that walks on from the kept entry takes the next entry in
       activation whatever its first byte
     - ``write of out-of-range value into walk.moved``, a step past the
       frame's last entry (152,557 states, 3 s)
   * - Pipeline
     - An entry with LAST that ends before the frame's first byte is stepped
       over like any other
     - ``Assertion failed: walk stepped out of the entry with LAST``
       (619,441 states, 10 s)
   * - Pipeline
     - Frames queued behind a held frame keep their hits and pins, as in
       the RTL before the rule of C8
     - ``invariant "a waiting fill is not blocked by frames queued behind
       the frame that waits for it" failed`` (42,569 states, 1 s, trace C8)
   * - Pipeline
     - A frame that ends on its entry's last byte writes back that entry as
       its cursor, the write-back rule before the next-entry cursor
     - ``Assertion failed: frame translated from another entry than arrival
       order gives`` (108,021 states, 3 s)
   * - Pipeline
     - A frame whose cursor moved on alone still keeps its entry beside the
       last cursor for the next frame of its exchange
     - ``Assertion failed: entry read from another line``
       (21,096 states, 1 s)
   * - Pipeline
     - The queue head walks from its own copy of a kept entry also when its
       own exchange writes back in the cycle that chooses it, the rule
       before the next-entry cursor
     - ``Assertion failed: entry read from another line``
       (1,546,339 states, 41 s)
   * - Pipeline
     - The window's first entry is kept after a cursor moved on alone also
       when the next frame belongs to the same exchange
     - ``Assertion failed: entry read from another line``
       (1,544,549 states, 39 s)

The pipeline faults are planted in ``pipeline_walks``, except the held
cursor (``pipeline_held``), the configuration wait (``pipeline_config``),
LAST passed (``pipeline_passed``), the queue pins (``pipeline_sets``), the
lead reads kept when a window ends (``pipeline_steps``), the cursor left on
the entry and the entry kept after the cursor moved alone
(``pipeline_ends``), and the queue head's copy and the entry kept for the
same exchange (``pipeline_ends_steps``). They ran with
two threads, so the number of states before the error varies from run to
run. With the LAST fault no entry past the SGL end is ever used, because
the walk never steps out of an entry with LAST. The model therefore checks
that no such read enters the window.

In the trace of the kept entry fault (one thread, taken before the lead
reads), a frame of exchange 0
ends in entry 0 of its first line, a prefetch for exchange 1 evicts that
line while the translator is idle, and the next frame of exchange 0 walks
from the kept entry. Its window ends at once with a miss of entry 1, and the
read by way of entry 1 returns an entry of the line that took the way.

A kept entry that survives a context write does not make ``pipeline_config``
fail (906,586 states, no error), and this is expected. The kept entry is used
only by a frame of the last cursor's exchange, a context write of that
exchange clears the last cursor, and a write of another exchange leaves this
exchange's list as it was. The line sweep, which would make a kept entry of a
rewritten list stale, is not in the pipeline model.

Two faults do not make the message model fail, and this is expected.
Without the cancel of R15, the generation check of R7 drops the old frames,
and without the generation check, the cancel leaves no replay for it to catch (``messages_errors`` with
no cancel: 7,142,710 states, no error). The generation check stays, as a
second line of defence behind the cancel.

The two lead faults are first caught by the window's counts. With the
window's invariants taken out, other checks catch them as well (one
thread): the kept lead reads give ``Assertion failed: read ahead past the
SGL end taken into the window`` (3,238,836 states, 141 s), because the
window that ends at LAST in entry 3 takes the lead read of entry 4, and the
unflagged results give ``invariant "a walk probe is alone in the pipeline"
failed`` (1,478,397 states, 61 s). A third fault, in which a frame chosen
from the queue also takes the lead reads in flight, does not make
``pipeline_walks`` fail as it was before the copy of the newest cursor in
the queue head, with frames that cross two boundaries (11,817,574 states,
no error), nor a run with four
frames and two banks within five minutes. It is not among the planted
faults. For such a frame to take an entry of another exchange, it must
have hit while the frame ahead of it still walks, a third exchange's lookup
must pass cycle 3 then, and that lead read must hit. Why the runs do not
reach this was not traced.

Counterexamples and the rules they led to
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The message model found no fault in rules R1 to R15, which had been worked
out from the design review before the model was written. An earlier pipeline
model, which followed the architecture's pipeline with its cycle-3 hold and
cycle-2 forward of the park decision, found C1 to C5. That pipeline was not
built. C1 and C2 cannot arise in the core as designed, because no stage waits
after cycle 0. C3 and C4 are met by R25 and C5 by R25 and R26. The pipeline
model of the core found C6. C8 was found at the ports first, by the set
conflict bench, and the pipeline model reached it only once it was given
the intake's ready as built, two lines resident at reset and a fourth
frame (``pipeline_sets``).

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - No.
     - Trace
     - Rule
   * - C1
     - Frame N of exchange X is in cycle 6 when N+1 of X is in cycle 2, so N+1
       will take the cursor register in cycle 3. In that cycle a fill writes the
       tags and N+1 holds in cycle 3. N writes back and leaves the register,
       and the next cycle N+1 selects a register that no longer holds N's
       cursor.
     - Architecture only
   * - C2
     - A fill's tag write holds frame N in cycle 3 for one cycle. N+1 of the
       same exchange enters cycle 1 four cycles after N, so from cycle 4 on
       the two are three cycles apart. At N+1's compare, N is in cycle 5,
       where no forwarding path exists.
     - Architecture only
   * - C3
     - Frame 0 of X waits in bank 0 for its line. A context write of X reaches
       write-back and cancels bank 0 in the same cycle that bank 0's replay is
       granted, so the replay enters the pipeline with a freed bank.
     - R25
   * - C4
     - Frame 0 of X waits in bank 0 and frame 1 of X is parked behind it in
       bank 1. A context write of X enters, and four cycles later frame 0's
       line arrives and its replay is granted behind the write. The write
       cancels frame 1 while frame 0 is still in the pipeline, so the frames
       of X finish out of order, and frame 0 meets the new generation.
     - R25
   * - C5
     - With two banks, frames of exchanges 0 and 2 miss and fill both banks.
       A frame of exchange 1 misses with no bank free and is held, in the same
       cycle that a context write of exchange 1 is taken. The write executes
       first, and the held frame later resumes and is translated with the new
       context.
     - R25, R26
   * - C6
     - With two banks, frame 0 of X misses and parks. Frame 1 of X must park
       behind it while frame 0 of another exchange holds the second bank, so
       frame 1 is held with the cursor it had at activation. Frame 0's line
       arrives, its replay moves X's cursor to the next entry and frees its
       bank. Frame 1 retries, and walking from its stored cursor it would
       translate into the entry that frame 0 has already used.
     - R23
   * - C7
     - With one bank, frame 0 of X misses and parks. Frame 1 of X must park
       behind it and is held, because the bank is taken. A configuration frame
       arrives and waits for an empty pipeline, which the held frame prevents.
       Frame 0's line is installed, but its replay waits because a
       configuration operation is pending, and the held frame waits for the
       replay. Nothing moves.
     - R25 (a waiting configuration operation holds off live frames only)
   * - C8
     - With one bank, the lines of exchanges C and D take both ways of the
       set and A's line is missing. A1 misses in cycle 5 and parks. A2 is
       chosen in cycle 13, must park behind A1 and is held. The intake's
       ready for cycle 14 was settled before the hold and counts no parked
       bank, so it takes D1's last header beat. C1 hits way 0 and is queued
       behind A2 in cycle 16. A's completion arrived in cycle 13, and its
       victim choice in cycle 19 sees way 0 pinned by C1 and way 1 by D1's
       lookup in cycle 5, so the line goes to the fill buffer. D1 is queued
       in cycle 20 and pins way 1. The fill waits for a victim, A1 for the
       fill, A2 for A1's bank, and C1 and D1 for A2.
     - Frames queued behind a held frame pin nothing and seek their entry
       when chosen

The pipeline model with the read-ahead window found no fault in the design.
Its run with a window of two entries found one in the model itself. A frame
of exchange 0 ends in entry 2, whose line then leaves way 0 and is filled
again into way 1. The kept window reads entry 3 while the line is missing,
so it ends at that miss. The next frame of exchange 0 hits entry 2 in way 1
and walks from the kept entry. The model gave the walk the kept way 0 and
marked it verified, so the walk read entry 3 by way from the line that had
taken way 0. The RTL takes the way of the lookup whenever that lookup hit
the same entry (core pipeline specification, Forwarding), and the model now
does the same. The run with the full window did not reach this case with
three frames.

The model with the lead reads found no fault in the design. Writing it
showed that the model had queued every hit and chosen it a cycle after its
cycle 6, so a frame that found the translator free started its walk a cycle
later than in the RTL. The RTL chooses a frame that reaches a free
translator with an empty queue in its cycle 6, and it counts the lead reads
in flight in that cycle, so the model now does the same.

The model with the next-entry cursor found no fault in the design. Two of
its planted faults show cases that the rules must cover. With the queue
head's copy counted whatever the newest cursor, as before the cursor could
move on alone, ``pipeline_ends_steps`` fails with three frames of one
exchange. The first misses at entry 0, parks, and its replay walks from
entry 0 into entry 1 while the second (which ends on the last byte of
entry 1) and the third (which starts in entry 2) wait in the queue. The
replay writes back entry 1, the second frame walks on from the kept entry,
and the third becomes the head and takes that cursor with a copy of entry
1. The second frame ends before its read of entry 2 has returned, so its
cursor moves to entry 2 alone, and the third frame, chosen in that cycle,
walks from its copy of entry 1. The set conflict bench had found the same
fault at the ports (``+case=turns``).

Keeping the window's first entry when the next frame belongs to the same
exchange fails too, and the reason goes beyond that frame being chosen in
the same cycle. Frame 0 of X ends on the last byte of entry 0 and its
cursor moves on alone. Frame 1 of X is chosen, and the window's first
entry, entry 1, would be kept for X. Frame 1 ends on the last byte of entry
1 and moves the cursor to entry 2 alone, so nothing is kept beside the last
cursor. Frame 2 of X, whose lookup read cursor 1 before that write-back, is
then chosen without a usable lookup and would take the kept entry 1 for
cursor 2.

Testbench scenarios
~~~~~~~~~~~~~~~~~~~

Every counterexample becomes a testbench scenario, and so do the cases that
only the pipeline model reaches. The parking depth of the RTL is four banks,
so scenarios that need all banks full use four parked frames. The expected
results are those of the interface specification, and the scoreboard checks
the host writes and the counters.

.. list-table::
   :header-rows: 1
   :widths: 6 60 34

   * - From
     - Stimulus
     - Expected
   * - C1
     - Back-to-back minimum frames of one exchange, the first ending on an
       entry boundary so that the second starts in the next entry, with a
       completion for another line of the same set timed so that its fill's
       first tag write falls in the second frame's cycle 3
     - The second frame's payload goes to the next entry's buffer
   * - C2
     - Three back-to-back minimum frames of one exchange, with a fill tag
       write in the first frame's cycle 3, the cursor moving to the next entry
       after each frame. The line is cached after the last context write
       before them, which would otherwise invalidate it, so all three hit
     - Every frame's payload at its own entry's address, one frame every four
       cycles
   * - C3, C4
     - An exchange with one frame waiting for its line and one parked behind
       it. A context write of that exchange arrives, and the line's completion
       arrives zero to eight cycles after it
     - Both parked frames counted in ``DROP_CANCEL`` and not written to the
       host, later frames translated with the new context
   * - C5
     - Four exchanges miss and fill all parking banks. A fifth exchange's frame
       misses, immediately followed by a context write of that exchange
     - The frame is written with the old SGL once its line arrives, then the
       context write takes effect. ``DROP_CANCEL`` does not change
   * - C6
     - Four banks taken, the oldest by frame 0 of X. Frame 1 of X arrives and
       is held. Frame 0's line arrives and frame 0 ends in a later entry than
       it started
     - Frame 1 written from the entry where frame 0 ended, at the address
       that the offsets give
   * - C7
     - Four banks taken, the oldest by frame 0 of X, and frame 1 of X held. A
       context write of another exchange follows, then frame 0's completion
     - Frame 0 and frame 1 written, then the context write answered
   * - R19
     - Back-to-back minimum frames of one exchange over entries of 4 bytes,
       so that each frame crosses two entry boundaries, on a hit line
     - Every byte at the address its offset gives, ``DROP_OFFSET`` unchanged
   * - R18
     - Frame N of X, then a frame of Y and N+1 of X back to back, all hits,
       with N's write-back delayed one cycle by N+1's context read and Y's
       write-back in the cycle that N's passes
     - N+1 written from the entry where N ended
   * - C8
     - The lines of C and D take both ways of a set and A's line of that set
       is held. Frames of A fill every bank and one more is held, then a hit
       each of C and D and a second frame of C follow at once. A's line is
       released (set conflict bench)
     - Every frame taken and written within 2,000 cycles of the release

The interface specification adds the cases below, each a phase of the named
bench run. Several of them exist to catch faults that leave the counters and
the ordinary traffic untouched, such as a stale line or tag that is only seen
after a reset, a read tag that is rarely used, or a forwarding compare that
matters only when two cursors differ in their line alone.

.. list-table::
   :header-rows: 1
   :widths: 12 54 34

   * - Run
     - Stimulus
     - Expected
   * - config
     - Exchange 5 uses the SGL line at ``0x1000`` (entry 0 to buffer A) and is
       turned off once its frame is written. The line is rewritten to point
       to buffer B, and exchange 9 is configured with base ``0x1000``. Then
       the same at ``0x1800`` with the prefetch of that line held back across
       both context writes
     - Exchange 9 writes to B only, and the line is read again
   * - config
     - Three frames of exchange 5 leave writes open at ``0x10000`` (no
       End_Sequence, ``IDLE_CLOSE`` at its maximum), then a context write
       turns exchange 5 off. Again with ``pcie_wr_ready`` held low for 600
       cycles, and the buffer reused by the next round
     - Every byte of those frames taken on ``pcie_wr`` before the response
       appears on ``cfg_rsp``, no response while ``pcie_wr_ready`` is low, and
       no byte of them written afterwards
   * - config
     - Exchange ``0x0005`` of the HBA (F_CTL bit 23 set, OX_ID ``0x0005``)
       and a remote-originated exchange configured as ``0x0021`` (bit 23
       clear, OX_ID ``0x0005``, RX_ID ``0x0021``) interleaved, and one frame
       with bit 23 clear for an RX_ID that has no context
     - Each exchange written through its own context; the last frame counted
       in ``DROP_EXCHANGE``. The random runs give half of their exchanges
       the responder's role
   * - errors
     - ``CPL_TIMEOUT`` at 300. A read gets no completion and times out. Ten
       more misses follow, some of them held together, then the line is
       rewritten for another exchange, whose read is held while the late
       completion (good status, a line that points elsewhere) arrives
     - No read uses the timed-out tag before its late completion; STATUS bits
       15:12 read 1 with IDLE set until then and 0 afterwards; nothing is
       written from the late completion
   * - errors
     - Entries of 2,048 bytes at ``0x10000``, ``0x50000`` and ``0x90000``.
       Frames at offsets 0 (2,048 bytes), 4,096 (1,024 bytes), 2,048 and
       5,120
     - The frame at 2,048 counted in ``DROP_OFFSET``, nothing written for it,
       cursor still at entry 2 with start offset 4,096, the frame at 5,120
       written
   * - core_reset
     - At least two write requests queued behind ``pcie_wr_ready`` low, two
       line reads held, a long frame in progress, then ``core_rst_n`` alone.
       Writes are released 400 and completions 600 pcie cycles after the
       reset, both after the sweep has ended. Afterwards every SGL is
       rewritten in place with new buffers, including the two lines whose
       completions came back after the reset
     - Only the request in progress when the reset was seen carries bytes from
       before it. ``fc_rx_ready`` stays low until both held completions and
       that request are done. Every frame after the reset uses the rewritten
       lists
   * - pcie_reset
     - Both PCIe resets of the run, with parked frames, writes held and a frame
       in progress, followed by SGLs rewritten in place
     - No byte from before a PCIe reset is written after it, and the
       rewritten lists are used
   * - park
     - Three exchanges reach the last entry of their line, with the next line
       held, four frames park on held lines and a fifth is held for want of a
       bank
     - Eight line reads outstanding at once, so every tag is used, and every
       frame written once the lines arrive
   * - park
     - Four frames of one exchange parked behind each other on one held line,
       the third with an offset below the entry that the second leaves; entry
       and frame sizes of 16, 64 and 256 bytes, so that each replay is looked
       up while the one ahead of it still walks
     - The replays follow each other's cursors. The third frame is counted in
       ``DROP_OFFSET`` and ``MISSES`` and writes nothing
   * - b2b
     - Entries of 16 bytes. A frame walks exactly four entries into the next
       line, and the next frame follows back to back, its lookup having hit
       on the same entry index of the previous line
     - The following frames written from the entry where the long frame ended
   * - races
     - Line A of a set is cached, a frame misses on line B of the same set,
       and a frame of A is looked up just before B's completion is released
     - Both lines stay cached, so A is not read again. The bench flags a
       second read of a line, with no reset or context write in between, in a
       set that has seen at most two lines in the run
