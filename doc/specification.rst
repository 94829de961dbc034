Receive DMA block specification
===============================

The receive DMA block sits between the FC-2 layer of a dual-port 4GFC
avionics HBA and its PCIe Gen1 x4 core. It takes received Fibre Channel
frames, finds the host buffer of every payload byte through the
scatter-gather list of the frame's exchange, and writes the payload to host
memory in PCIe memory writes of up to 128 bytes. It is one flat level,
``rxdma``, in IHP SG13G2, with 14 kit SRAMs and about 32,000 cells, running
at 133 MHz in the core domain and 125 MHz in the PCIe domain.

What the ports see, the frame and response formats, the registers and the
outcome wherever two requests meet are given in the interface document. This
document explains how the block does it, so that a new colleague can follow
the RTL.

Data flow
---------

A frame passes through these units, from west to east on the floorplan:

.. list-table::
   :header-rows: 1
   :widths: 18 10 50 22

   * - Unit
     - Clock
     - Job
     - Memories
   * - Intake
     - core
     - Input register, header parse over three beats, frame class, configuration operations
     -
   * - Exchange context
     - core
     - Read, forward and write back the 128-bit context of 256 exchanges
     - ctx_ram0, ctx_ram1 (256x64)
   * - SGL cache
     - core
     - Two ways of 64 sets of 64-byte lines, tag compare, fills, prefetch, outstanding-read table
     - tag_ram0, tag_ram1 (64x64), sgl_bank0..3 (256x64)
   * - Translator
     - core
     - Relative offset to host address, walk across entries, split and realign payload
     -
   * - Miss parking
     - core
     - Up to four frames waiting for their line, replayed in order per exchange
     - park_bank0..3 (256x64)
   * - Coalescer
     - core
     - ``COALESCE_SLOTS`` open writes over 64 quarter regions of 32 bytes
     - wr_ram0, wr_ram1 (two-clock 256x32), port A
   * - PCIe side
     - pcie
     - Write requests from closed regions, line reads, completions, read tags, completion timeout
     - wr_ram0, wr_ram1, port B
   * - Crossings
     - both
     - Gray-pointer FIFOs and synchronizers
     -
   * - Through-bus
     - core
     - Two register stages on the 144-bit transmit bus
     -
   * - Registers and resets
     - both
     - Configuration registers, counters, response buffer, reset synchronizers
     -

A data frame is looked up once its header is in. The context read gives the
SGL position of the exchange, the tag RAMs say whether that line is cached,
and one pair of SGL banks gives the 128-bit entry. The translator then maps
each payload beat to host words, and the coalescer merges the words into open
writes. A closed write crosses to the PCIe side as a descriptor of its
regions, and the PCIe side reads them and sends it. A frame whose line is not
cached is parked in a bank of its own until the line arrives.

The units of the core pipeline are specified in :doc:`spec/core`, the protocol
of misses, parking, replay and fills, with its model check, in
:doc:`spec/protocol`, the write path, crossings, resets and registers in
:doc:`spec/write_path`, and the floorplan, power grid, clocks and scan in
:doc:`spec/floorplan`.

.. toctree::
   :maxdepth: 1

   spec/core
   spec/protocol
   spec/write_path
   spec/floorplan

Rates
-----

The stream is 64 bits at 133 MHz, 1.064 GB/s. On hits the block takes one
beat every cycle and a new frame every four cycles, so a frame of three header
beats and one payload beat never waits. Four-Gb/s Fibre Channel carries about
0.85 GB/s over the two ports of the HBA, so the stream runs above the line
rate, and the difference absorbs the cycles lost to parking and replay.

The PCIe side sends one header beat and sixteen data beats for a full
128-byte write, so at 125 MHz it drains 128 bytes every 17 cycles, or 0.94
GB/s of payload. With 2,048-byte frames the payload is 98.8% of the stream,
so the line rate of 0.85 GB/s needs 0.84 GB/s of writes and leaves 11% of
margin at the PCIe side. A burst of hits above what the link drains fills the
write buffer (64 quarter regions of 32 bytes, 2 KB) before the stream has to
wait. Short writes drain slower, a 64-byte write in nine cycles (0.89 GB/s),
so the buffer is taken 32 bytes at a time and the descriptor FIFO has 32
places, enough for four back-to-back 2,048-byte frames over separate 64-byte
buffers (the write path section, Waiting writes).

Sizing the coalescer
--------------------

The two-clock RAMs hold 256 words of 64 bits, that is 64 quarter regions of
32 bytes, or 16 windows of 128 bytes. A write takes one quarter, a second one
when it reaches its fifth 8-byte row and a 64-byte half when it reaches its
ninth, from its slot's opening to its closing, and its regions then belong
to the PCIe side until the write has left and the retired descriptor comes
back. That round trip takes about 27 pcie cycles for a full window that
finds the link free, of which 17 are its own beats, and the link takes a new
full window every 17 cycles. At full rate the PCIe side thus holds about two
windows, and it needs one more closed write queued so that the link never
idles, 12 quarters in all. With ``c`` slots open on full windows, ``4c``
quarters are held open, so at most 13 slots leave the link its 12 quarters.
The requirements accept 8 to 16 slots. We take 8 to 12 as the usable range:
8 is the smallest accepted count, and 12 leaves four windows (16 quarters) to
the closed writes, one more than the link needs. The rate testbenches run at
8 and at 12 slots. ``COALESCE_SLOTS`` is set in that range from the cell
count of the first full synthesis (:doc:`spec/write_path`, Sizes).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Units
   * - ``core_clk``
     - 7.518 ns (133 MHz)
     - intake, context, SGL cache, translator, parking, coalescer, registers, through-bus
   * - ``pcie_clk``
     - 8.0 ns (125 MHz), asynchronous to ``core_clk``
     - PCIe side
   * - both in scan shift
     - 20 ns (50 MHz)
     - eight scan chains, none mixing the clocks

The two domains meet only in the crossings: Gray-pointer FIFOs for write
descriptors (which come back as they retire), line read requests and
completions, and two-stage
synchronizers for status levels. The paths between the domains are bounded by
``set_max_delay`` of 7.5 ns with no hold check. Each domain has its own reset,
asserted asynchronously and released through a synchronizer; what a reset of
one domain alone does is given in the interface document and, for the inside
of the block, in :doc:`spec/write_path`.

The modes are ``func`` and ``shift``. Every register is a scan flip-flop on
one of eight chains. Clock gates are the kit's gate with a test enable behind
the ``rxdma_clock_gate`` wrapper, and ``scan_en`` opens every gate. With
``scan_mode`` high the reset synchronizers pass the reset pins straight
through, so that the tester controls reset.

Revisions
---------

Revision A0 is the base design. Revision B0 changes only the SGL bank arbiter:
in A0 an entry read always wins a bank over a line-fill write, and in B0 a
5-bit counter lets a fill that has waited 24 cycles take the bank for one
cycle, which delays the next lookup by one cycle. B0 is made as an ECO on the
routed A0 layout.
