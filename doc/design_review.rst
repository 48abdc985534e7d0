Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given only the requirements and the plan. Each finding below was shown with a concrete failing case. The table keeps the case, its severity, the fix taken into the specification and the test or run that covers it. A finding whose covering run belongs to a later milestone is marked open, with that milestone.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Squelch stops the lane and capture clocks. A set loaded and switched while squelched never reaches the active registers, and a capture read-back while squelched never clocks the SRAM.
     - serious
     - A branch gate stays open while its branch has work in flight (tap load or switch, capture arm, freeze or read), even when squelched.
     - Bench run ``squelch`` (load, switch and read-back while squelched, new set checked after unsquelch).
   * - A domain reset given while squelched is lost, because the gated registers see no edge.
     - serious
     - Gates open while their domain's reset is asserted. A minimum reset length of 8 edges of the domain's own clock. Squelch is set by the quarter-rate reset.
     - Bench runs ``reset_fast``, ``reset_half`` and ``reset_qtr``, each also while squelched. The four-state reset simulation (``make sim-reset``) passed: no control output of the top is unknown after reset.
   * - A re-phase that holds the divide counter lets divided gates pass pulses 1 ns apart, so divided paths get one clk_fast period and a word is taken twice.
     - serious
     - Every divided branch enable is forced low while the counter holds, so a re-phase only lengthens a period.
     - Bench run ``sync`` (every count and every target phase, in mid-traffic), with assertions in the clock generator that no divided enable pulse comes early.
   * - The packet port loses framing when ``rst_qtr_n`` asserts part-way through a packet, and a registered ready lets the source count a word that is dropped.
     - serious
     - Packets are framed by last. After a reset or a malformed packet the parser drops words up to a last word. ``pkt_in_ready_o`` is forced low by the asynchronous reset, and the port takes a word or advances a response only on a handshake that the pins show.
     - Bench runs ``packets`` (reset during each word of a packet, then a good packet executed once) and ``reset_qtr``, which ends with the test ``reset_qtr_word`` (a ``TAP_SWITCH``, a ``CAPTURE_ARM`` and the ninth word of a ``TAP_WRITE`` held on the pins across the assertion of ``rst_qtr_n`` in each ``clk_fast`` cycle of a ``clk_qtr`` period, up to the first ``clk_qtr`` edge at least 1,600 ps after the fall and up to the edge after it, with nothing executed). A fall in the last cycle leaves the next edge inside the 1,600 ps, so there the word is offered while a load holds ready low or, for the ``TAP_WRITE``, raised after the fall. The bound of the reset registers' paths into the port's registers in release 1.2's constraints: ``make eco-block-check`` (proof) and ``make eco-block-check-bad``.
   * - A switch taken just after a load strobes before the load has written the shadow registers, so every lane makes the previous set active.
     - serious
     - Commands execute one at a time. A load is a fixed sequence, and a switch is taken only after it.
     - Bench run ``taps`` (load followed at once by a switch, a switch offered in every clk_fast cycle of a load).
   * - The flow's timing clocks nothing in scan shift, because every register sits behind a gate whose test enable is held at 1.
     - serious
     - The flow's constraints leave ``test_mode`` and ``scan_en`` free, with ``scan_clk`` exclusive behind the root mux. No gate enable is tied high. The sign-off modes hold the test pins by case analysis.
     - The flow's check stage in CI fails on a register unclocked in either mode. At the first full pass both levels were timed in shift mode. The lane passes. The top missed hold at FF on input-port paths in shift by up to 7.1 ps (run top_rebuild): in the flow's constraints ``scan_clk`` stops at the divided gates, where ``clk_half`` and ``clk_qtr`` are created, so no flow stage timed those ports against ``scan_clk``. The ECO stage's session now reads the shift constraints with the test pins left free, finds that miss within 0.6 ps of sign-off and repairs it; the top's shift hold at FF is +2.7 ps (run top_eco_signoff).
   * - A 1% lane and 2% top split of the 3% static drop starves the top, whose west column carries about 2 W/mm2 of SRAM power.
     - serious
     - The split is 0.5% in the lane and 2.5% at the top. Each bump is modelled as its pad footprint. The M8 and M9 mesh is at the west column's density over the whole die, and both rails have a bump column over the west column.
     - Top sign-off's IR drop at the bumps, summed with the lane's by ``make level-figures`` (see the README). The first full pass read 2.99% and 4.82% at the top; after the rebuild with the dense mesh and shared bump columns, 1.02% and 1.52% (run top_rebuild).
   * - One generated clock per divided branch hides the skew between the north and south ends of one divided clock.
     - serious
     - One ``clk_half`` and one ``clk_qtr``, each created on the list of all its branch gate outputs.
     - The early sign-off run in CI reads the constraints. Flat timing (``make flat-timing``) measures skew within each clock over every sink of both levels: 45.1 ps on ``clk_fast``, 46.9 ps on ``clk_half`` and 64.9 ps on ``clk_qtr`` at the first full pass.
   * - The insertion delay budget does not close, and south lanes arrive too late against top registers for the skew limit.
     - serious
     - A spine to the die centre and equal branches to a gate cluster per row, a lane tree of 150 ps built first, top trees padded to match. The clock path from the root mux to the leaf buffers is SLVT, and each branch has only a branch buffer and leaf buffers below its gate.
     - The lane tree is 118.8 ps with 10.4 ps of skew. Flat timing at the first full pass gave 413.5 ps at the top's ``clk_fast`` registers and 423.1 ps at its ``clk_qtr`` registers, over 350 ps and 420 ps. After the rebuild it gives 330.8 ps, 354.3 ps and 375.1 ps at lane registers, with 80.9 ps of skew in ``clk_fast`` and 58.5 ps at most on crossings (run top_rebuild).

One further report found only 15 ps of margin on the output budget by adding the whole insertion delay to the output path. It was set aside, because port budgets count from the mean clock arrival at the port registers.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With five taps per path a lane takes x[-8] and x[-7] from its own previous window, which with 16 blocks abreast holds samples 120 positions too old.
     - serious
     - Only three or four taps per path are allowed, and a lane uses its window alone.
     - Every bench run feeds windows whose six older samples are drawn independently of the previous window, so a lane that used its previous window would fail.
   * - The asynchronous assertion of a reset reaches synchronous logic near a clock edge, so the tap store's address register can reset while its write enable still writes.
     - serious
     - Both edges of each reset are synchronized by two further flip-flops before logic or a gate enable uses it. The asynchronous form only forces the packet handshake low and opens the control branch at power-up.
     - Structure in the RTL. The sign-off crossings check holds each raw reset to its synchronizer chain at both levels.
   * - After a short packet the parser drops the next, valid packet, and after a clean reset it drops the first packet.
     - serious
     - A short packet is dropped at its own last word. The source sends a ``NOP`` first after each reset, so the post-reset drop never removes a command.
     - Bench run ``packets`` (a short tap write followed by a tap switch that must execute, and a reset followed by ``NOP`` and a tap write).
   * - A capture read-back while squelched writes the stale input word into every entry, because the input register still holds a valid bit.
     - serious
     - The input stages stop taking words and their valid bits drain before the gates close. Arm, freeze and read commands keep the capture branch open until they take effect.
     - Bench run ``capture`` (squelch during capture, read-back while squelched, freeze after squelch).

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The routed netlist has no net for a malformed word, only the framing error flag's D and Q. A count on the flag's D reads 1 after two malformed packets back to back, and a count on its Q reads 63 after one malformed packet and a ``STATUS`` 1 us later.
     - serious
     - The ECO builds its own decode from named registers and input pins: the parser's state, ``ready_q``, the word index, the count and ``qtr_reset`` by their register names, and ``pkt_in_valid_i``, ``pkt_in_last_i`` and the opcode bits from the ports. The decode's gates are the reference netlist's cone of each count register, copied in, and a decode written from the interface alone is proven equal to the patched port's ``framing_error``. Its cell target comes from the ECO's own cell list, since the reference netlist shares the decode with the flag.
     - Bench run ``packets`` on the patched RTL and through gate simulation on the ECO's netlist: two malformed packets back to back then ``STATUS`` (2), one then 300 ns idle then ``STATUS`` (1), 64 then ``STATUS`` (63) and ``STATUS`` again (0), one then ``rst_qtr_n``, ``NOP`` and ``STATUS`` (0), and a long packet whose dropped tail holds a malformed header (1). Sign-off's equivalence of the ECO's netlist with the reference netlist, and ``make eco-decode-check`` (k-induction on the patched packet port).
   * - The first new cell has no free site, because release 1.0's final database has fill in every gap and the ECO keeps every start cell where it is.
     - serious
     - The ECO starts from release 1.0's routed database before fill, and fill is placed again after it.
     - ``check_placement`` in the ECO's insertion and repair logs. Sign-off's placement and DRC checks, and ``[frozen]`` placement with no start cell moved.
   * - An ECO route of the touched nets stops on the kept clock trunk (DRT-0206), as release 1.0's did, and routing the trunk again moves every sink, while release 1.0 keeps 2 ps of hold at FF and 3.3 ps of ``scan_clk`` skew margin.
     - serious
     - The router reads a kept wire back at each layer's default width, since it skips the per-path rule that gives the trunk three widths on M6 and M7. Two ECO routes that held the trunk as special wires with its exact shapes routed clean with the trunk kept, but the router aborted on leaving both times and wrote no database: pin access skips a special net's pins, which keep the access points read from the database after they are freed, and the router's writer writes through them. ``ECO_HOLD_TRUNK=2`` clears those access points and detaches the trunk's own wire for the route, and the ECO holds the trunk so by default. A full reroute counts as a failure of the ECO.
     - ECO route log. Sign-off's ``[frozen]`` figure ``nets_rerouted``, and flat skew and hold on the ECO's layout.
   * - A new 90 um net from the counter to the response register passes the repair at 270 ps of slew on estimated wires and signs off at 348 ps against 320 ps, because nothing repairs it after the route.
     - serious
     - The new cells are placed beside the response register. After its route the ECO extracts and repairs slew at SS, the ECO's own nets with the 25% margin, and hold in the function view at SS and FF and in scan shift at both, then routes what that repair touched.
     - Sign-off's electrical and slack checks on the ECO's layout, with the figures before and after in the ECO's run record.
