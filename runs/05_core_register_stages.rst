Run 05: core register stages, early sign-off
============================================

The fifth run took the core with its new register stages (commit 7fa09c5,
``rtl/*.sv`` sha1 81e5ab52bd75) through placement. It was the first run
without routability mode in global placement, and its second setup repair
ran without buffering, as run 04 had suggested. Its global placement also
served for the first early sign-off. The run was stopped during the second
setup repair, because that repair was losing what the first had gained.

Repair
------

::

    [INFO RSZ-0099] Repairing 5855 out of 5855 (100.00%) violating endpoints...
           0* | ... |  -22.055 |    -4369.3 |   -24957.9 |   5855 | u_core.u_translator.park_context\[100\]...
        final | ... |   -2.986 |    -1004.8 |    -6268.5 |   4751 | u_coalescer.descriptor\[16\]...
    Rebuffer cells in chains after repair: 250
    [INFO RSZ-0099] Repairing 4822 out of 4822 (100.00%) violating endpoints...
           0* | ... |   -4.687 |    -1516.3 |    -7852.3 |   4822 | u_core.u_translator.park_offset\[10\]...
        1380* | ... |   -3.878 |    -1157.5 |    -6800.4 |   4822 | u_core.u_translator.park_context\[109\]...

The first repair reached -2.986 ns, 0.9 ns better than run 04 on the older
RTL. The rule of run 04 took out every rebuffer cell next to another one,
250 cells here, and the worst slack fell by 1.7 ns at once. Without buffering
the second repair won back only 0.8 ns of it. Most of those cells were pairs
that served real paths. The chains that do harm are long series of ``buf_1``
with one load each (9 and 27 in a row on the run 04 path), so the flow now
removes only series of four or more single-load rebuffer cells (36 cells on
the run 04 database) and repairs again with buffering.

Paths before repair
-------------------

The core's new stages took the context and parking reads and the tag write
data off the list: the context read now has +0.69 ns and the parking read
+0.03 ns before repair. The tag compare into the SGL bank address is at
-2.02 ns, with six levels of compare and the way select, and one
``nor4_1`` of the compare driving 88 fF at 2.3 ns of slew, which sizing can
mend. What heads the list is logic depth that sizing cannot remove. The
figures are at the slow corner after resizing, before timing repair, with
the buffer trees that fanout repair left.

.. list-table::
   :header-rows: 1

   * - Start and end
     - Slack (ns)
     - Logic levels, buffers
     - Cause
   * - ``u_core.u_context.op_state[1]`` to
       ``u_core.u_translator.park_context[109]``, ``active_usable``,
       ``probe_line``, ``active_entry``
     - -22.8
     - 15, 36
     - ``wb_accept`` into the translator's ``may_select``, then
       ``select_*`` and ``bypass_live``, the 128-bit ``selected`` mux and
       the enables of the wide translator registers, all in one cycle; each
       select net drives several hundred enables
   * - ``fc_rx_valid`` (2.6 ns input delay) to ``u_core.u_parking.pin_set``,
       ``u_core.u_translator.held_way``, ``u_core.u_sgl_cache.tag_write_data``,
       ``u_registers.g_counter[7].u_gate``
     - -16.0
     - 19 to 21, 12 to 14
     - The intake uses the port without an input register (``take``,
       ``live_start``), and the lookup start runs on through the context,
       the SGL cache and parking in the same cycle
   * - ``u_core.u_translator.park_token[52]`` to ``active_host``,
       ``host_word``, ``host_data``, ``host_mask``
     - -11.6
     - 20 to 21, 16 to 20
     - Relative offset to host address and byte realignment in one cycle
   * - ``u_core.u_sgl_cache.c5_valid`` to ``entry_sent``, ``entry_line``,
       ``entry_prefetch``
     - -9.0
     - 18, 18
     - ``miss_request`` selects ``request_line``, which is compared with all
       eight 58-bit ``entry_line`` registers, and ``allocate`` writes the
       free entry in the same cycle
   * - ``u_resets.u_pcie_seen_in_core.stage2`` to
       ``u_core.u_context.cfg_context[12]``
     - -9.0
     - 6, 21
     - ``flush`` straight from the synchronizer to every unit's enables
   * - ``u_core.u_translator.last_exchange[0]`` to
       ``u_crossings.u_completions.read_data[9]``
     - -8.8
     - 17, 13
     - The completion FIFO's read follows the fill engine's decision, which
       follows the translator, in one cycle
   * - ``pcie_wr_ready`` (3.6 ns input delay) to
       ``u_pcie.u_writer.pcie_wr_data[60]``
     - -3.2
     - 7, 8
     - The ready input enables the 64-bit output register
   * - ``u_crossings.u_descriptors.read_binary[2]`` to
       ``u_pcie.u_writer.header_last_be[3]``
     - -2.6
     - 16, 12
     - Descriptor read from the FIFO straight into the header fields

At 7.518 ns, with 0.36 ns of flop setup, 0.2 ns of uncertainty and about
0.5 ns of clock-to-output, a path has about 6.4 ns, which allows 12 to 14
levels of these cells with local wire. The first four rows need a register
stage each, or the decision moved a cycle earlier.

Early sign-off
--------------

``make early`` ran ``signoff run --early`` on this run's global placement,
with the scan chains stitched, in 3 min 49 s::

    PASS  exceptions   3 of 3 items passed, 226 s
    PASS  constrained  19 of 19 items passed, 226 s
    FAIL  sdc          15 of 23 items passed, 226 s
      fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns (the SDC has [0, 2.6] ns ...)
      fail driver/func: core_clk, core_rst_n, pcie_clk and 9 more: driven by sg13g2_buf_2, and no [[timing.port]] gives its driver
      fail input_delay/shift: cfg_rsp_ready, fc_rx_data[0], ... no [[timing.port]] gives input_ns (the SDC has [0, 4.1] ns ...)
    SIGNOFF FAIL

Every exception has its reason and matches paths, and no endpoint or port is
unconstrained. The failures come from the other side. The specification's
limits give budgets only to the functional ports in functional mode, while
the constrained check wants a delay on every port in every mode. A port that
has a delay, a driver or a load in the SDC but no ``[[timing.port]]`` entry
fails. The scan ports, the clock and reset pins, and every port in shift mode
have none. The SDC is right to constrain them, so the entries belong in the
sign-off configuration, and these four were checked on a copy of it::

    [[timing.port]]
    name = "scan_*"
    modes = ["func"]
    input_ns = [0.0, 2.6]
    output_ns = [0.0, 2.6]
    driver = "sg13g2_buf_2"
    load_ff = 10

    [[timing.port]]
    name = "*_clk"
    driver = "sg13g2_buf_2"

    [[timing.port]]
    name = "*_rst_n"
    driver = "sg13g2_buf_2"

    [[timing.port]]
    name = "*"
    modes = ["shift"]
    input_ns = [0.0, 2.6]
    output_ns = [0.0, 2.6]
    driver = "sg13g2_buf_2"
    load_ff = 10

With them the same database gave ``PASS sdc 23 of 23`` and ``SIGNOFF
PARTIAL``, the best verdict of an early run. Until they are in
``signoff/rxdma.toml``, ``make early`` fails.

Not reached: the end of the second repair, hold repair, legalization and
the reports of the placed database.
