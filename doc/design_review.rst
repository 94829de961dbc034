Design review
=============

The architecture plan was reviewed once, before any design work started. The
reviewers had no part in the plan and received only the requirements and the
plan. They tried to break it by working concrete cases through it step by step:
ordinary operation; limits, errors and mode changes; and the budgets, which
they recomputed from the kit's LEF and Liberty data. Only faults that they could
show with a failing case were reported. The plan was then changed as the table
states, and no requirement was eased. Two findings were raised twice and are
listed once.

A finding stays open until the test or run that covers it exists and passes.
Where a finding is covered by both a model run and a testbench run, it closes
only when both pass. The testbench states below come from the sign-off
command's bench check (``signoff run signoff/rxdma.toml --only
lock,design,bench``) on commit 5ea5819, and the model states from
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 27 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - Four exchanges miss and fill all parking banks. A 2-KB frame then hits
       line L, prefetches L+1 at its last entry and reaches L+1 before the
       fill returns. Its rest cannot park and replays only run between live
       frames, so nothing moves. Replaying in global parking order also
       deadlocks when later parked frames pin both ways of the first one's set.
     - Serious
     - Replays are ordered within each exchange only, and any exchange whose
       oldest parked frame has its line resident may replay. A live frame that
       stalls on a missing line with no bank free yields the translator to
       replays and keeps its resume point in a register.
     - Message model (deadlock check, three banks full with a stalled live
       frame); testbench run with four parked frames and a live frame that
       walks into a missing line
     - Closed: message model passes; bench run park (seed 3) passes
   * - 2
     - Frame N walks 512-byte entries in way 0 of set s while way 1 is pinned
       by a parked frame. A fill for another line of set s takes way 0, and N's
       next entry read returns the new line's entry, so N's payload is written
       into another exchange's buffer.
     - Serious
     - A line is pinned from the tag compare of any frame until its walk
       leaves it, and from its fill until its parked frames have replayed. A
       fill with both ways pinned waits in a one-line fill buffer. A victim's
       tag is invalidated before its first data beat.
     - Message model (eviction during a walk); testbench run with a same-set
       completion during a long walk
     - Closed: message model passes; bench run park (seed 3) passes
   * - 3
     - Frame N misses in cycle 4 just before its line lands. Frame N+1 of the
       same exchange reads the context before N's write-back, hits and is
       translated ahead of N, and its write-back moves the cursor past N's
       offset.
     - Serious
     - The park decision is taken when a frame leaves the translator's queue,
       in arrival order, so N+1 sees N's park record and parks behind it. N+1's
       stale cursor is replaced there by N's last cursor.
     - Pipeline model of the core as designed (runs ``pipeline_walks`` and
       ``pipeline_held``); testbench run of back-to-back minimum frames of one
       exchange whose first frame misses as its line arrives
     - Closed: pipeline model passes; bench run b2b (seed 2) passes
   * - 4
     - The two-clock RAMs hold exactly 16 regions of 128 bytes. With 16 slots
       and 16 interleaved exchanges every region is held by an open window and
       each 128 bytes waits about 25 cycles for a release, about 0.42 GB/s
       against the 0.85 GB/s required.
     - Serious
     - ``COALESCE_SLOTS`` is set within 8 to 12, so four regions can drain. If
       the cell count is still off, the planned size is corrected.
     - Workload run with at least 16 interleaved exchanges at the chosen slot
       count, ``sustained_gbps`` at least 0.85
     - Closed: bench run workload (seed 1), 20 exchanges at 8 slots, 0.945 GB/s
   * - 5
     - With the coalescer backpressuring, or a replay starting after N+1's last
       header beat, N+1's entry waits at the translator past cycle 8.
     - Moderate
     - The last header beat is accepted only once the translator's next user
       is decided and can take the frame, and the latency assertion is
       unconditional.
     - RTL latency assertion in every testbench run, including the sustained
       workload and the replay runs; the pipeline model checks that a hit
       always finds a queue place in cycle 6 (no stage waits after cycle 0)
     - Closed: the assertion held in all twelve bench runs; pipeline model passes
   * - 6
     - A PCIe reset alone leaves parked frames waiting for dropped fetches, so
       the next miss is a fifth park and the stream blocks for good. Frames in
       flight write contexts back after the sweep, and open slots send old
       payload after the reset.
     - Serious
     - A PCIe reset flushes the core data path. Parked frames, slots and the
       frame in progress are dropped and counted, intake discards to the end of
       that frame, and the sweep starts only on an empty pipeline and blocks
       write-back.
     - Testbench run: PCIe reset alone in mid-traffic with parked frames and
       open slots, then an access in the first cycle after it ends
     - Closed: bench run pcie_reset (seed 7) passes, and the PCIe reset stress runs (pcie_stress, six seeds in an extra bench, repeated resets at random points with parked frames, open slots and outstanding reads) pass after two counting fixes at the flush's first cycle
   * - 7
     - After a core reset alone, a late completion for an old tag is installed
       as a new line with the same tag, and a region whose packet is still
       being sent on port B is rewritten on port A after the sweep.
     - Serious
     - Read tags and region ownership are kept in the PCIe domain. After a
       core reset ``fc_rx_ready`` stays low until no tag is outstanding and no
       packet is in progress.
     - Testbench run: core reset alone with reads outstanding and a packet
       held by ``pcie_wr_ready`` low, completions returning after the reset
     - Closed: bench run core_reset (seed 6) passes
   * - 8
     - A prefetch past the last entry gets an Unsupported Request or no
       completion. The tag and the fetch entry are never freed, and every later
       miss parks for good.
     - Serious
     - No prefetch past an entry with the LAST flag. A frame running past the
       SGL end is dropped from there and counted. ``pcie_cpl`` carries a status,
       and a completion timeout frees the tag and drops the frames parked on
       that line.
     - Message model (error completion, timeout and late completion);
       testbench run with error completions, a missing completion, an SGL that
       ends mid-line and a frame that runs past it
     - Closed: message model passes; bench run errors (seed 8) passes
   * - 9
     - A context write for an exchange with a parked frame is followed by that
       frame's replay into freed buffers and a write-back of the old context.
     - Serious
     - A context write to an exchange with parked frames cancels them, and
       every replay checks the full exchange ID and the context generation
       before it writes back.
     - Message and pipeline models with a context write; testbench run with a
       context write to an exchange that has a parked frame
     - Closed: models pass; bench runs config (seed 5) and races (seed 12) pass
   * - 10
     - At the slow corner the SRAM data and bit-mask pins need 1.02 to 1.05 ns
       of hold, so a 0.7 ns early clock branch leaves about -0.05 ns on every
       register-driven data pin. MEN and WEN have +0.3 ns of setup, so a bank
       enable decided from the tag compare has only about 1.5 ns after the tag
       read.
     - Moderate
     - Input windows are quoted by pin class, and the early branch is set from
       the tables at both corners. A budget of about 900 hold cells is kept.
       SRAM enables always come from registers, and the bank pair is read
       speculatively.
     - Trial placement timing at the slow and fast corners (SRAM read paths,
       data-pin hold, the tag-to-bank path), kept as a run record
     - Open: routed and extracted in run 48, data and address pins of every SRAM meet hold at the slow corner, and the enables are driven from registers. At the fast corner 20 endpoints miss hold by up to 0.082 ns, the worst ``bank_address[2]`` to ``sgl_bank0`` ``A_ADDR[2]``. The tree stage put in 2,049 hold buffers, of which 80 end on SRAM pins and about 1,500 on scan input pins, against the budget of about 900; the scan pins now take their own margin (1,385 buffers in trial 51, not yet through a clean rebuild). On run 48's unscaled extraction no tag-to-bank address path is among the 50 worst, and the tag read to the way register (``c5_way``) is 31st at -0.441 ns. The row stays open until hold passes at both corners and the count is within the budget
   * - 11
     - VDDARRAY! runs on Metal4 from 45 um (53 um on the two-clock RAM) to the
       far edge, so straps kept near the pin edge overlap it by only 1.6 to
       9.5 um, too little for about 6 mA.
     - Moderate
     - Metal5 straps also cross each macro's array half, and their tracks are
       counted against the signals that cross the macros.
     - Sign-off grid and IR-drop checks; the floorplan check in CI confirms
       straps over every VDDARRAY! pin
     - Closed: the floorplan check confirms straps over every VDDARRAY! pin, and in run 48 the sign-off grid (7 of 7), IR-drop (both rails) and power checks pass on the routed block
   * - 12
     - 2,048 payload bytes fill the 256 rows of a parking bank, so the three
       header beats do not fit, and a 2,112-byte data field would need 267
       rows.
     - Moderate
     - Headers and resume points are kept in registers. The HBA advertises a
       2,048-byte receive data field, and a longer frame is dropped and
       counted.
     - Testbench run parking a 2,048-byte frame and sending a longer one
     - Closed: bench run errors (seed 8) passes
   * - 13
     - The core was sized for 29,000 cells. At 32,000 cells the floorplan
       utilization is about 54%, not 52%.
     - Moderate
     - The core is sized from 32,000 cells now (about 2,300 x 1,645 um) and
       again from the first synthesis.
     - First synthesis cell count and the floorplan run record
     - Closed: first synthesis and floorplan run record 01

Second review
-------------

A second review read the plan and the requirements again and reported six
cases, without running anything. Each case was turned into a directed
testbench phase or a simulation check and run on the design as it stood. Five
of them held for the design and were fixed at their cause; one was already
settled by the specification. The states below come from the sign-off
command's bench check on commit 7bdba93, in which all twelve runs pass, with the checks seen to fail first on the RTL before the
fixes (the phases of cases R1, R2, R4 and R6 failed on it; R3 was shown by the
crossing checks failing in the reset runs).

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 27 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Exchange 5 used the SGL line at ``0x1000`` and ended. The driver writes
       a new list at ``0x1000`` and configures exchange 9 with it. Exchange
       9's first frame hits the old line and writes to exchange 5's buffer.
       A prefetch in flight brings in old contents the same way.
     - Serious
     - Before a context write is answered, every cached line that no walk
       pins and no parked frame keeps is invalidated by a 64-cycle tag sweep,
       and reads that no frame waits for are discarded.
     - Run ``config``, phase ``reused_sgl_line`` (cached line, and a
       prefetch held across both context writes)
     - Closed: run config passes; before the fix exchange 9's bytes went to buffer A
   * - R2
     - Exchange 3's read of line A with tag 2 times out and tag 2 is freed.
       Exchange 7's read of line B gets tag 2, and A's late completion is
       installed as B.
     - Serious
     - A timed-out tag is retired until its late completion has been
       discarded or the PCIe side is reset. ``STATUS`` counts retired tags,
       and the drain after a core reset does not wait for them.
     - Run ``errors``, phase ``late_completion_after_timeout``; a simulation
       check that no tag is sent again before its earlier read ended
     - Closed: run errors passes; before the fix the retired tag was sent again and STATUS showed no retired tag
   * - R3
     - A core reset alone clears the core's write pointer of a crossing at
       once. If the pcie half learns of the reset only through a
       synchronizer, it can see 0 against 5, pop an old slot descriptor and
       write old bytes. Resetting the pcie half at once instead disturbs
       PCIe logic that is still running, which is what the design did.
     - Serious
     - The crossings are emptied by a request and acknowledge handshake.
       The running domain stops using them and clears its halves, the domain
       in reset clears its own only after that, and both wait until they see
       the other side's pointers at zero.
     - Simulation checks in every run that no crossing half is reset or
       cleared while its domain runs outside the handshake; runs
       ``core_reset`` and ``pcie_reset`` with writes queued behind a stalled
       ``pcie_wr_ready``
     - Closed: runs core_reset and pcie_reset pass with the crossing checks; before the fix both runs stopped on them. The reset-stress failures seen outside the bench were a model error (a context write unanswered at the reset may take effect after the sweep); the stress runs are now in an extra bench and pass
   * - R4
     - A frame of exchange 5 leaves 40 bytes in an open write. A context
       write cancels exchange 5 and is answered. The driver reuses the
       buffer, and the idle close then writes the old bytes over it.
     - Serious
     - A context write closes every open write and is answered only after
       every region has come back. The PCIe side releases a region only once
       its request's last beat has been taken.
     - Run ``config``, phase ``cancel_after_open_writes``, also with
       ``pcie_wr_ready`` held low
     - Closed: run config passes, also with pcie_wr_ready held low; before the fix the response left with 104 bytes unwritten
   * - R5
     - A frame with an offset below the start of the cursor's entry is
       translated against the wrong entry and written outside every buffer.
     - Serious
     - None needed: the specification already discards such a frame, counts
       it in ``DROP_OFFSET`` and leaves the context as it is.
     - Run ``errors``, phase ``offset_below_cursor``
     - Closed: run errors passes; the phase fails when the offset compare is forced false
   * - R6
     - Contexts were indexed by OX_ID, which the HBA assigns only for
       exchanges that it originates. A data frame of a remote-originated
       exchange with OX_ID ``0x0005`` and RX_ID ``0x0021`` goes to the
       HBA's own exchange 5.
     - Serious
     - The exchange ID is RX_ID when F_CTL bit 23 is 0 and OX_ID when it is
       1, for the index and for the full-ID check.
     - Run ``config``, phase ``exchange_roles``; the random runs give half
       their exchanges the responder role
     - Closed: run config and the random runs pass; before the fix the bit-23-clear frame for 0x0021 was written through context 5

Review of the throughput mends
------------------------------

The mends for the hit rates (the cursor left on the next entry, three more
payload FIFO places, the write buffer in half regions with a 32-place
descriptor FIFO, the end flag on host words) change the architecture, so
they were reviewed in the same way: a reviewer with no part in them read the
requirements and the changed specification, worked cases through it and
reported ten findings, without reading the RTL. Each case that concerns
behaviour at the ports was then written as a directed run from the
interface document and run on the RTL, and where the RTL passed, the run
was seen to fail once on a copy of the RTL with the fault put in by hand.
The states below come from the directed benches on commit 1f1ddf0.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 27 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - T1
     - A write to window ``0x0001_0000`` sends low address part 1. After a
       core reset alone the coalescer's copies read 0, so the next write to
       ``0x0000_2000`` sends no address entry and goes out as
       ``0x0001_2000``.
     - Serious
     - None in the RTL, whose copies have valid bits that the reset clears;
       the write path section now says so.
     - ``rxdma_write_address_tb`` ``+case=reset_parts``
     - Closed: passes; fails with the valid bits taken out
   * - T2
     - No protocol model has the cursor that moves on alone, the read in
       flight kept as the cursor's own entry, the same-exchange exclusion or
       the new queue head rule.
     - Serious
     - Both Murphi models follow the new write-back rule, with two new
       pipeline runs, a new message run and four seeded faults.
     - ``make model`` and ``make model-faults``
     - Closed: 13 runs pass, each of the 27 seeded faults fails its run
   * - T3
     - Frames X1 (offset 8) and X2 (offset 16) over 16-byte entries wait
       behind a 2,048-byte frame of Y. X1's word empties entry 0 before its
       read of entry 1 returns, so the cursor moves on alone, and X2, of the
       same exchange, is excluded from the kept place and seeks.
     - Moderate
     - The next frame of an exchange whose cursor moved on alone keeps the
       window and takes that entry when its read returns, rather than
       seeking it.
     - ``rxdma_turn_rate_tb`` ``+case=queued_pairs``
     - Closed: 1,602 beats in 1,602 cycles (1,614 before the fix)
   * - T4
     - A core reset alone two pcie cycles after two short writes leave, with
       retirements still pending. If the retire count survived the reset,
       entries pushed after it would be retired unsent and their halves
       rewritten while the PCIe side reads them.
     - Moderate
     - None in the RTL, whose writer flush clears the count.
     - ``rxdma_write_address_tb`` ``+case=reset_retire`` (reset 0 to 23
       core cycles after the first write's last beat)
     - Closed: passes; fails with the count kept through the flush
   * - T5
     - The 264-byte buffer burst was sized at 28 halves and 15 places; the
       reviewer's count gives 31 to 32 halves and about 18 places.
     - Moderate
     - The sizing table in the write path section gives the state measured
       at the last beat.
     - ``rxdma_entry_rate_tb`` ``+case=separate_buffer_264``
     - Closed: 1,036 beats in 1,036 cycles
   * - T6
     - A frame ends on entry 2's last byte before entry 3 returns, so the
       cursor moves on alone to entry 3. If the next-line prefetch fired only
       on a walk into entry 3, the next line would never be read and the
       walk into it would miss and park.
     - Moderate
     - None in the RTL. The next frame of the exchange starts its walk in
       entry 3 from its own lookup, enters it at activation and places the
       probe then; the core pipeline section says so.
     - ``rxdma_turn_rate_tb`` ``+case=skipped_prefetch``
     - Closed: passes (line read 24 cycles later, no park); fails with the
       probe placed only on a step into entry 3
   * - T7
     - The mends add cells after the outline was frozen, so the starting
       utilization moves past the floorplan target.
     - Moderate
     - Register groups that load on one enable sit behind clock gates, and
       the crossing FIFOs select their head by an AND-OR of a one-hot
       decode; no function is taken out.
     - ``make check-floorplan``
     - Closed: 52.63% on 3704dd6 (54.41% on 1f1ddf0, run 101; record 32)
   * - T8
     - New exchanges X and Y, 2,048-byte frames over 16-byte entries, both
       from offset 48. X1 starts three cycles late and Y1, which waited in
       the queue, later still, so the late starts add up past the three
       spare FIFO places.
     - Minor
     - None. Y1 is chosen from the queue after its lead reads began to
       return and ignores them, so it starts six cycles late. A walk of the
       queue head over its lead reads mended the case, but its placement
       missed setup by 4.517 ns, 0.634 ns with its sums in registers
       (record 32), and 0.190 and 0.687 ns with two other forms of the
       cover test (record 33), so it is not in the RTL.
     - ``rxdma_turn_rate_tb`` ``+case=late_both_16``, ``+case=late_both_12``
     - Open: 518 beats in 523 cycles, and in 525 over 12-byte entries from
       offset 36 (``turn_rate`` in the pending list)
   * - T9
     - With the writer's early issue, write N+1's address entries are taken
       while N's header waits. A header address built from the part
       registers at send time would carry N+1's parts.
     - Minor
     - None in the RTL, which loads the header's address when the write is
       taken; the write path section says so.
     - ``rxdma_write_address_tb`` ``+case=early_issue``
     - Closed: passes; fails with the address built at send time
   * - T10
     - The overview still gave 16 regions of 128 bytes and a release
       crossing, and the drain example counted ``HOST_WRITES`` at the slot
       close.
     - Minor
     - Text corrected.
     - Reading
     - Closed

Review of the write buffer regions
----------------------------------

The write buffer in 32-byte quarters and 64-byte halves, with 41-bit write
entries, changes the architecture again, so it was reviewed the same way: a
reviewer with no part in it read the requirements and the changed
specification, worked cases through it without reading the RTL, and
reported eleven findings and three ambiguities. Each finding at the ports
was then written as a directed case of ``rxdma_write_address_tb`` from the
interface document, by someone other than the RTL's author. Where the RTL
passed, the case was seen to fail on a copy of the coalescer with the fault
put in by hand. The states below come from the bench on commit 8d9fcf1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 27 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - W1
     - With ``pcie_wr_ready`` low and every quarter taken, a slot's word for
       offset row 4 waits for a quarter. The slot's idle count runs on, the
       slot closes with rows 0 to 3, and a word that kept its match would
       write into a quarter that no entry names, so the coalescer would
       never be idle again.
     - Serious
     - None in the RTL, where a slot that closes clears the match of the
       word that waits for it, so the word opens a new write. The write path
       and the interface now say so.
     - ``+case=quarter_wait``, ``+case=half_wait``
     - Closed: passes; fails with the match kept after the close
   * - W2
     - Read literally, the decision table lets a second word in offset row
       4 or 8 take another region, leaking the first and sending stale
       bytes.
     - Moderate
     - None in the RTL, which takes a region only with the merge that first
       writes that row; the table now says so.
     - ``+case=row_rejoin``
     - Closed: passes; fails with a region taken at every merge into the row
   * - W3
     - At 12 slots, quarters taken lowest first leave 24 free quarters and
       no free half, and a merge into offset row 8 waits for an idle close,
       up to 65,000 core cycles with the stream stalled.
     - Moderate
     - A merge that needs a half when none is free waits only while a
       closed write holds a half, whose hand-back ends the wait. Otherwise
       it closes its own slot, and the word opens a new write in the next
       cycle. The sustained workload keeps 0.946 GB/s, against 0.908 GB/s
       when every such merge closes its slot.
     - ``+case=region_stall`` at 12 slots (``make
       bench-write-address-slots``) and at 8, sustained workload
     - Closed: 82 cycles at 12 slots (64,268 when the merge always waits)
   * - W4
     - The throughput row for buffers 3 or 5 bytes off the 8-byte grid gave
       no buffer size; 64-byte buffers off the grid hold 128 bytes of regions
       each and cannot keep one beat a cycle.
     - Minor
     - The row gives the buffer size, and the write path gives the regions
       of an unaligned write.
     - Reading
     - Closed
   * - W5
     - "Neither rule ever holds a word back" is false when an end-flag or
       byte-127 word needs a slot while every slot is open and no close may
       be made.
     - Minor
     - Sentence corrected.
     - ``+case=full_slots``
     - Closed: passes; fails with the victim replaced unclosed
   * - W6
     - The interface put a byte placed right after a write ended by its
       entry into a new write; the coalescer joins it to that write while
       the write still waits for the descriptor FIFO.
     - Minor
     - The interface leaves that split free.
     - ``+case=adjacent_end`` (the split is checked where the ended write
       has left)
     - Closed
   * - W7
     - A close-flag word without room could be read as waiting or as
       marking its slot expired, and a word with both the close flag and
       byte 127 had no rule.
     - Minor
     - The close flag always waits for room; stated.
     - ``+case=close_after_full``
     - Closed: passes; fails with the slot left open
   * - W8
     - The sections disagreed on when the expired mark is set and cleared;
       built from one of them, a full window joined without room stays open
       until ``IDLE_CLOSE``.
     - Minor
     - Every way the mark is set and cleared is listed once, in Idle close.
     - ``+case=expired_join``
     - Closed: passes; fails with the mark cleared by that join
   * - W9
     - The slot-count range did not follow from its own round-trip figures.
     - Minor
     - One round trip (29 core cycles, measured on a copy of the RTL with a
       counter added) and the range 8 to 12 derived from it.
     - Reading
     - Closed
   * - W10
     - The area parts did not add up to the stated total.
     - Minor
     - Measured again.
     - Reading
     - Closed
   * - W11
     - One throughput case had two figures in two documents; the ambiguities
       (fields passed on from the word ahead, the order of expired closes,
       one address entry in 16 writes) were not stated.
     - Minor
     - Each stated once.
     - Reading
     - Closed
