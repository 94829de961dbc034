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
becomes the stalled live frame when none is free.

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
  registered (both ways of the set are held for that cycle).

A pinned way is never chosen as a victim.

R9. A fill chooses an invalid way of the set if there is one, and otherwise
an unpinned way. If both ways are pinned, the line waits in the one-line fill
buffer, and the completion buffer keeps taking completions behind it.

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

R13. An error completion frees its tag. A completion timeout puts its tag in
quarantine. In both cases the line stays invalid, and every waiting head and
the stalled live frame that wait for the line are dropped (``DROP_FETCH``),
and their exchanges are marked in error. Frames parked behind them are
dropped at their replay (``DROP_EXCHANGE``, rule R7).

R14. A tag in quarantine is not reused for a further ``CPL_TIMEOUT`` period,
and a completion that arrives for it is discarded. We assume that the PCIe
core delivers no completion later than twice ``CPL_TIMEOUT`` after its
request. A late completion on a reused tag would install the wrong line.

R15. A context write executes in frame order, after every earlier frame of its
exchange has been translated or parked. It waits while a replay of its
exchange holds the translator. It cancels every parked frame of the exchange
in arrival order (``DROP_CANCEL``), frees their banks and advances the
generation number.

Lookup pipeline
~~~~~~~~~~~~~~~

The pipeline is the one of the architecture, counted from the cycle that
captures the last header beat (cycle 0). Stage 7 is the context write-back
register, which is also the translator's cursor register. Replays, a stalled
live frame that resumes, and context writes go through the same stages as
live frames, so they are ordered with them.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 1
     - Context RAM address
   * - 2
     - Context read data registered, forwarding compare against cycles 3 to 7
   * - 3
     - Forwarded context selected, tag RAM address
   * - 4
     - Tag compare, way select, park decision, bank reserved for a park, entry read
   * - 5
     - Entry registered
   * - 6
     - Entry delivered to the translator, new cursor computed, prefetch decided
   * - 7
     - Context and parked-frame table written

R16. Frames enter cycle 1 at least four cycles apart. The spacing is counted
in cycles in which cycle 3 moved, so it holds while cycle 3 waits for a tag
write.

R17. The context RAM is read in cycle 1 and written from the write-back
register. When both fall in one cycle, the read goes first and the write-back
waits one cycle in its register.

R18. The compare in cycle 2 looks for the youngest frame of the same exchange
in cycles 3 to 7 (only cycles 6 and 7 can hold one, by R16). A match in cycle 6
selects the cursor register in cycle 3. A match in cycle 7 takes the waiting
write-back's context in cycle 2. The whole context is forwarded: cursor,
generation and error mark.

R19. The forwarded context is registered in the first cycle that the frame
spends in cycle 3, also when the stage holds for a tag write.

R20. The compare also forwards the park decision. A frame parks behind when
the matched frame decided to park in cycle 4 (a miss, or parked behind), or
when the parked-frame table holds a waiting or parked-behind frame of its
exchange. A replay on its way through the pipeline does not count as parked.

R21. The tag RAM has one access a cycle. The fill's two tag writes (victim
invalidation and the new tag) take it, and a frame in cycle 3 holds, with the
frames in cycles 1 and 2 behind it. Two fills can hold one frame for at most
two cycles, so a hit still reaches the translator by cycle 8.

R22. An entry read in cycle 4 wins its bank pair over a fill write (revision
A0), and the fill writes that pair in a later cycle.

R23. A park decision in cycle 4 reserves a bank. The parked-frame table entry
is written in cycle 7. A live frame that must park and finds no bank leaves
the pipeline into the resume register (R3). It enters cycle 1 again, ahead
of the intake, once its line is resident or, if it waits to park behind, once
a bank is free.

R24. Only frames that were translated, in whole or in part (R4), and context
writes write the context back. A frame that parks at its lookup or is dropped
leaves the context unchanged, so it cannot overwrite the error mark of a
failed line read. That mark is written through the write-back register in a
cycle without a write-back, and the cycle-2 compare covers it while it waits.

R25. A replay of an exchange is not granted while a context write of that
exchange is in cycles 1 to 7. A replay granted earlier is ahead of the write
and finishes before it.

R26. While no parking bank is free, the intake takes no frame into cycle 1
as long as a live frame (or a resumed one) is in cycles 1 to 4, because that
frame may still stall in cycle 4. Nothing of the stream then gets past a
stalled live frame.

Walks over several entries
~~~~~~~~~~~~~~~~~~~~~~~~~~

The next frame of an exchange needs the final cursor of the frame before it
in its cycle 3. When that frame's walk crosses into further entries, its final
cursor can be known later than its cycle 6. In that case the next frame holds
in cycle 3, with the stages behind it, until the cursor register holds the
final cursor. This hold is not in the architecture's table. It only arises
when a frame's payload spans more entries than the frame has payload beats
(entries of a few bytes), but then it delays a hit past cycle 8, so the
latency assertion cannot stay unconditional unless the intake learns of such
a walk before it takes the next last header beat. It cannot today, because
the entries of the frame ahead are read after that beat. This point is open.
Neither model covers it, because the pipeline model gives every frame a single
entry read.

Model checking
--------------

Two models were written in Murphi and checked with Rumur. The message model
takes every unit as a process that acts on its own, so that any order of
events is tried. The pipeline model fires one rule per core clock cycle. Its
inputs in each cycle are what enters cycle 1, which read completes and which
way a fill may take, and it holds all the tables of the lookup (context, tags,
fetch table, parked-frame table) with only the holds and bypasses of rules R16
to R26. ``make model`` runs both, and ``make model-faults`` runs the planted
faults below, each of which must make its run fail. Neither runs in CI.

Both models are held to the same properties:

* Ownership. A parking bank holds one frame, a replay frees only its own bank,
  a waiting frame is always the oldest parked frame of its exchange, and a
  line in use by a walk stays in its way.
* Data. Every entry read returns an entry of the line that the frame looked
  up, from a way whose fill has finished, and every lookup starts from the
  cursor that translation in arrival order gives.
* Order. Frames of one exchange finish in arrival order, no frame is
  translated with a context written after it arrived, and nothing writes back
  an older context over a newer one. When every frame is done, each context
  must equal the result of translating its frames in arrival order.
* Deadlock. Some move is possible in every state until every frame is done
  (Rumur's stuttering check). The state with every frame done starts the
  model again.

The size is the one of the reviewed cases: three exchanges, three SGL lines
that all fall into one set of two ways, three parking banks, two read tags,
and an SGL of two lines per exchange (the lines of the exchanges overlap).
Frames advance their exchange's cursor by one or two entries in the message
model, so that walks cross lines and park part of a frame, and by zero or one
entry in the pipeline model. Each run uses four threads, and no run reported
an error. The whole of ``make model``, compilation included, took 260 s.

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
     - 17
   * - ``messages_errors``
     - 3 frames, 2 banks, a context write, a failed read (error completion or
       timeout)
     - 5,804,518
     - 24
   * - ``pipeline_walks``
     - 4 frames, 3 banks
     - 8,374,627
     - 131
   * - ``pipeline_config``
     - 3 frames, 2 banks, a context write
     - 2,681,977
     - 36

The message model with four frames, two banks, a context write and a failed
read was also run once outside ``make model``: 45,693,922 states in 212 s, no
error. It is left out of ``make model`` because it comes close to the limit of
five minutes. With every option at once (four frames, three banks, a context
write and a failed read) the message model did not finish within five
minutes, after more than 41 million states without an error.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The runs with a context write or a failed read use three frames and two
  banks, the smallest size at which every bank is full and a live frame
  stalls behind them. The same events with four frames and three banks were
  not checked to the end (above).
* The pipeline model follows the lookup pipeline of the architecture, with
  the hold for tag writes in cycle 3 and the park decision forwarded by the
  cycle-2 compare. An RTL that instead gives tag writes only the cycle-3
  slots that no lookup uses, or that checks the cursor and the park decision
  when a frame leaves the translator's queue, is a different design, and
  these runs do not cover it.
* The pipeline model gives every frame a single entry read. Walks across
  entries and lines within a frame, partial parks (R4), the hold for walks
  over several entries, and the cycle-4 hold of both ways (R8, third case) are
  not checked cycle by cycle. The message model checks R4 and the pins at the
  level of events.
* The pipeline model has no failed reads, so R13 and R14 are checked only by
  the message model, and the path of the error mark through the write-back
  register (R24) by neither.
* Exchanges are modelled by their index only, so the full OX_ID compare of R7
  is not checked. The generation compare is.
* Only two read tags are modelled, not eight, so the prefetch limit of R12 is
  not checked.
* The completion buffer holds one completion in the message model, and the
  fill takes two data cycles in the pipeline model instead of eight beats.
* R14 rests on an assumption about the PCIe core (no completion later than
  twice ``CPL_TIMEOUT``), which the model takes as given.
* Resets, the coalescer and its backpressure, the B0 fill priority,
  ``CONTROL.PREFETCH``, frames longer than 2,048 bytes and register accesses
  are not modelled.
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
     - No forwarding of the cursor (R18)
     - ``Assertion failed: frame translated with a context written after it``
   * - Pipeline
     - No forwarding of the park decision (R20)
     - ``invariant "a waiting frame is the oldest of its exchange" failed``
   * - Pipeline
     - The forwarded cursor is taken only when cycle 3 moves (R19)
     - ``read of undefined value`` (the cursor of a frame that has left)
   * - Pipeline
     - The frame spacing counts held cycles (R16)
     - ``Assertion failed: two frames of one exchange closer than the frame spacing``
   * - Pipeline
     - A replay may be granted behind a context write of its exchange (R25)
     - ``read of undefined value`` (a replay entering with a cancelled bank,
       trace C3). With the first fix of C3 in place it was ``Assertion failed:
       frames of one exchange finish out of arrival order`` (trace C4)
   * - Pipeline
     - The write-back does not wait for a context read, so the read returns
       the old context (R17)
     - ``Assertion failed: frame translated with a context written after it``
   * - Pipeline
     - The intake ignores a frame that may still stall (R26)
     - ``Assertion failed: frame translated with a context written after it``

Two faults do not make the models fail, and this is expected. Without the
cancel of R15, the generation check of R7 drops the old frames, and without
the generation check, the cancel and R25 leave no replay for it to catch
(``messages_errors`` with no cancel: 7,142,710 states, no error;
``pipeline_config`` with no generation check: 2,681,977 states, no error). The
generation check stays, as a second line of defence behind the cancel.

Counterexamples and the rules they led to
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The message model found no fault in rules R1 to R15, which had been worked
out from the design review before the model was written. The pipeline model
found five, each of which changed the rules.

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
     - R19
   * - C2
     - A fill's tag write holds frame N in cycle 3 for one cycle. N+1 of the
       same exchange enters cycle 1 four cycles after N, so from cycle 4 on
       the two are three cycles apart. At N+1's compare, N is in cycle 5,
       where no forwarding path exists.
     - R16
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
       of X finish out of order, and frame 0 meets the new generation. A first
       fix (taking a grant back when its frame was cancelled in the same
       cycle) cured C3 but not C4.
     - R25
   * - C5
     - With two banks, frames of exchanges 0 and 2 miss and fill both banks.
       A frame of exchange 1 misses in cycle 4 with no bank free and moves to
       the resume register, in the same cycle that the intake takes a context
       write of exchange 1 into cycle 1. The write executes first, and the
       stalled frame later resumes and is translated with the new context.
     - R26

Testbench scenarios
~~~~~~~~~~~~~~~~~~~

Every counterexample becomes a testbench scenario. The parking depth of the
RTL is four banks, so scenarios that need all banks full use four parked
frames. The expected results are those of the interface specification, and
the scoreboard checks the host writes and the counters.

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
       after each frame
     - Every frame's payload at its own entry's address, one frame every four
       cycles once the hold has passed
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
