Release 1.1 ECO
===============

Release 1.1 adds the malformed packet count to the ``STATUS`` word as an ECO on release 1.0's routed top. The ECO ran with ``make eco THREADS=10`` in the working checkout, whose ``build/txeq`` and ``build/txeq_lane`` were copies of run release_1_0's build (commit 87e901e), so that make read release 1.0's routed top before fill (``build/txeq/eco.odb``) and made none of release 1.0's stages again. The run is eco_1_1.

Logic
-----

The RTL change is ``eco/rtl.patch``: six registers ``malformed_count_q`` in the packet port, cleared by the quarter-rate reset and by a ``STATUS``, counting each word that raises the framing error, and the count in status bits ``[27:22]``. ``make eco-synth`` synthesizes the patched copy as release 1.0's top was synthesized, into the reference netlist ``build/txeq_eco/synth.v``, whose parser state machine has the same one-hot code as release 1.0's (``HEADER`` in bit 1, ``COLLECT`` in bit 3).

The insertion (``flow/scripts/eco_insert.py``) adds 81 cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Source
   * - count registers ``u_packet_port.malformed_count_q[5:0]``
     - 6
     - ``SDFHx1_ASAP7_75t_R``, named as in the reference netlist
   * - next-state logic of the count
     - 58
     - the fan-in cone of each count register's D in the reference netlist, down to registers and ports
   * - status merge into ``response_data_q[27:22]``
     - 17
     - ``eco/status_merge.sv``, mapped by ``flow/scripts/eco_map.tcl``

The decode reads only named registers and ports: ``state_q[1]`` and ``state_q[3]``, ``ready_q``, ``word_index_q[2:0]``, ``qtr_reset``, the count itself, ``pkt_in_valid_i``, ``pkt_in_last_i`` and ``pkt_in_data_i[31:28]`` behind their input buffers. A first count decode written by hand from the packet port's terms failed sign-off's equivalence check on all six count registers, while its status merge passed. The copied cone replaced it, and equivalence then passed (``PASS equiv 6 of 6 items passed``). What the specification says about the decode is under Decode from the specification.

The new cells were legalized with every start cell locked, all within 6.8 um of the response register's status bits. The count registers take the clock leaf and scan enable of ``framing_error_q`` and follow it in its chain (chain 33), ahead of ``switch_start``. 103 nets touched the new cells, and the incremental global route released 17 more whose wires crossed the new cells' sites.

Repair before the route
-----------------------

The repair sessions (``flow/scripts/eco_repair.tcl``) read sign-off's function constraints at SS and at FF and the shift constraints at both corners, each with release 1.0's wires extracted. They reproduce release 1.0's sign-off figures, so the function hold at FF that release 1.0's ECO left at +2.0 ps is repaired here::

    eco_repair: SS before repair     worst slack max 147.9   worst slack min 13.2
    eco_repair: FF before repair     worst slack max 276.1   worst slack min 2.0
    eco_repair: shift before repair  worst slack min 2.2

The FF session added one hold buffer and the shift session three, inside the ECO's 5 ps hold margin. The slew pass at SS holds the ECO's own nets to the flow's 25% margin and every net to the ECO's 5%, and found nothing to repair.

Clock trunk
-----------

Release 1.0's ECO routed the clock trunk again because the router flagged the trunk's kept wires in a new session. The cause is in how the router reads a kept wire back: it skips the wire's per-path rule entries, which carry the trunk's non-default rule of three widths on M6 and M7, and gives every segment its layer's default width. The trunk's wide segments then come back at a third of their width, with their vias sticking out of them, and the router reports spacing and rectangle faults on them and routes them again.

The ECO's route therefore held the trunk as special wires for the route: each of the nine trunk nets was made special, with every shape of its wire copied as a special wire at its true width, and its guides set aside. Three runs were made:

.. list-table::
   :header-rows: 1

   * - Run
     - Route
     - Outcome
   * - 1, 8 threads
     - 1,633 violations after the first iteration, 0 after the 16th, 81 minutes on a loaded machine
     - the process aborted with ``corrupted size vs. prev_size in fastbins`` as the router ended, with the trunk released in the same session; no database was written
   * - 2, 10 threads, the trunk released in a session of its own
     - 1,573 violations after the first iteration, 0 after the 15th, 50 minutes
     - the same abort right after the router's last line, before any statement of the script; no database was written
   * - 3, 4 threads, ``ECO_HOLD_TRUNK=2`` (below)
     - 1,561 violations after the first iteration, 0 after the 12th, 43 minutes
     - the database was written, and the release found the nine trunk wires unchanged

The abort comes from the trunk pins' stored access points, not from the trunk's wire. ``make eco-hold-trial`` shows it in four minutes on the lane's route: it takes the wires off 60 signal nets and routes them with the lane's clock root held, the two nets that carry the lane tree's non-default rule, as ``ECO_HOLD_TRUNK`` says. With ``ECO_HOLD_TRUNK=1``, the form of runs 1 and 2, the router routes them clean in two iterations (30 violations, then 0) and ends::

    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 00:10:14, elapsed time = 00:02:42, memory = 3144.14 (MB), peak = 4048.48 (MB)

    Signal 11 received
    Stack trace:
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin
     4# drt::io::Writer::updateDb(odb::dbDatabase*, drt::RouterConfiguration*, bool, bool) in /usr/local/bin/openroad.bin
     5# drt::TritonRoute::endFR() in /usr/local/bin/openroad.bin

The router reads each pin's preferred access points from the database, and pin access then drops the access data and builds it again. It skips the pins of a special net, which keep pointing at the dropped access points, and the router's writer writes those back to the pins as it leaves, through freed memory: a segmentation fault on the lane, a corrupted heap on the top. A DEF carries no access points, which is why the closing notes' scratch session from the DEF works where one from the database does not. On the lane, the root held with its own wire taken off but its pins' access points kept aborted the same way; with the access points cleared as well, the route wrote its database.

The router's source shows two more faults of the first form. Its writer destroys the wire of every net that is not ``FIXED``, special nets among them, so the trunk's own wire, kept beside its special wires, would have been lost even without the abort. And it reads a special wire of shape ``NONE`` as extended by half its width at both ends, so the held trunk stood out past its true ends.

``ECO_HOLD_TRUNK=2`` holds the trunk in the route's own session, from the database: each trunk net gets its shapes as special wires of shape ``COREWIRE``, which the router reads as they are, its own wire is detached from the net and stays in the database for the route, and its pins' stored access points are cleared. The release session attaches the same wire again by its id and checks it shape by shape against the wire before the route. Nothing is spliced: the routed database is the ECO's, so every net that the router moved keeps its new wire. On the lane trial it routed the 60 nets clean, and the release found the root's wires unchanged. The trunk's pins come out of the route with no stored access points; a later route computes them again, as it does for every pin.

The committed default stays ``ECO_HOLD_TRUNK := 0``, with which run eco_1_1 below was made.

Decode from the specification
-----------------------------

The copied cone is the usual way to build a functional ECO, and this ECO is built that way: the decode of each count register is the reference netlist's own fan-in cone, with gate and net names of the ECO's own. To find out whether the failed hand decode pointed at a disagreement between the specification and the RTL patch, the condition "a packet is found malformed on this word" was written again from the Findlay-TXEQ interface, section "Malformed packets" (opcode unknown, ``pkt_in_last_i`` high before the last word, or low on it, counted once on that word, and never on the words dropped after a quarter-rate reset), over the packet port's named registers and ports (``eco/malformed_decode.sv``)::

    pkt_in_valid_i && ready_q
    && (state_q == STATE_HEADER
        && (pkt_in_data_i[31:28] > OP_STATUS || (pkt_in_data_i[31:28] == OP_TAP_WRITE) == pkt_in_last_i)
        || state_q == STATE_COLLECT && (word_index_q == 3'd7) != pkt_in_last_i)

``make eco-decode-check`` binds it into the patched packet port and proves with SymbiYosys (Yices, k-induction, depth 16) that it equals the port's ``framing_error`` pulse in every reachable state, that a count built from it with saturation and the ``STATUS`` clear equals ``malformed_count_q``, and that no packet is found malformed on the edge that takes a ``STATUS``. It passed (``successful proof by k-induction``), and its cover task reached a tap write found malformed on its ninth word and a ``STATUS`` that reads two. ``make eco-decode-check-bad`` runs the same proof on a decode that also counts the words dropped after a reset (``tests/cases/malformed_decode_bad.sv``), which fails on the decode assertion at step 2, as it should.

The specification and the RTL patch therefore agree on when a packet counts, and the patch stands. The hand decode was not kept, so why it failed equivalence can't be shown. A scratch decode that took ready from the pin ``pkt_in_ready_o`` instead of ``ready_q`` differed from ``framing_error`` while the fast form of the quarter-rate reset was high and ``qtr_reset`` not yet, on a word that the port takes while its pin shows ready low. The following ``qtr_reset`` clears the count, so no ``STATUS`` can show it, but a register-by-register equivalence flags all six count registers, as the first decode's did. That fits the failure, but it is not shown to be its cause. The proof covers the packet port alone, with its other inputs free, and no bench run was made for it.

The lane's full load
--------------------

With the lane's power taken from its own bench, the lane's full load read 5.3308 mW against 6.5269 mW for ``u_lane_xi0`` in the top's workload (run release_1_0), and the block's idle ratio rose from 5.06% to 6.01%. The cause is the stimulus. The lane bench's workload measured its power over the reference model's vectors, which hold every sample at a constant for 60 of their 320 words, so 18.0% of its windows repeat the one before. A toggle counter bound into each lane in scratch builds of both benches (Verilator, not committed) counted, over each run's measured window, in toggles per bit per cycle:

.. list-table::
   :header-rows: 1

   * - Net
     - Lane bench, vectors
     - Top workload, ``u_lane_xi0``
     - Lane bench, random windows
   * - ``win_i``
     - 0.409
     - 0.500
     - 0.501
   * - ``dac_q``
     - 0.368
     - 0.503
     - 0.499
   * - ``tap_i``
     - 0.0007
     - 0
     - 0

The ratio of the input densities, 0.82, is that of the two power figures (0.817). Loads, switches and valid gaps were 14 strobes in 5,120 cycles and add little. The tap set explains the rest: with the set that the top's workload gives ``u_lane_xi0``, the lane bench's new phase read 6.527 mW on the routed lane, and with the other seven lanes' sets 6.00 to 6.46 mW, a mean of 6.27 mW, so release 1.0 counted the highest of the eight for every copy. These were power-only runs on scratch copies of the bench.

The lane bench's workload now keeps its latency, vector and throughput phases unmeasured and ends with the measured phase: a set drawn as the top's bench draws one for traffic, loaded and switched once, then 2,400 random windows at full rate with ``tap_i`` held, each output checked against the bench's model. On the lane's layout, power-only runs read 6.3819 mW at full load and 0.0044 mW idle. The lane's sign-off figures were recorded again with that bench (``runs/signoff.csv``).

Net counts
----------

Run eco_1_1's ECO list counted 367 nets with changed wires and sign-off's ``[frozen]`` figure was 361. Run eco_1_1_record, which made the ECO again to the same lists, gave the same two counts, and the DEFs that the ``frozen`` check wrote of both layouts (``build/signoff/txeq_eco/frozen/start.def`` and ``final.def``) tell them apart. Compared as a set of route segments, vias and patches, 361 nets differ, 85 of them new, which is sign-off's figure. Against that set the list differed in eleven nets:

.. list-table::
   :header-rows: 1

   * - Nets
     - Change in the DEF
     - Counted by
   * - ``_00137_``, ``_00164_``, ``_01622_``, ``_04884_``, ``tap_ram_write_data[45]``, ``[78]``, ``[142]`` and ``[233]``
     - none; the router wrote the same wire back with its paths in another order
     - the ECO's list only
   * - ``_00181_``
     - an M3 patch (``RECT ( -9 -17 9 -14 )`` at ``( 52677 260973 )``) taken off
     - sign-off only
   * - ``_04891_``
     - an M2 patch at ``( 52641 262323 )`` moved to the other side of its point
     - sign-off only
   * - ``_04829_``
     - a doubled M4 patch at ``( 53073 266892 )`` taken off, and its paths reordered
     - both

367 less the 8 reordered nets plus the 2 patch-only nets gives 361. The list hashed each wire's shapes in the router's order and walked the wire's paths, which carry no patch rectangles. It now sorts each wire's shapes before comparing, so a reordered wire is no longer listed, and gives 358 on the same databases: sign-off's 361 less the three nets changed only in a patch, which the path walk still can't see. The goal on ``nets_rerouted`` is now sign-off's own figure, 361, since that is the figure the goal is judged on.

Route and repair in runs eco_1_1_record and release_1_1
-------------------------------------------------------

Run eco_1_1_record ran ``make signoff-eco THREADS=10 SIGNOFF_ECO_STEPS="lane-finish signoff-lane top-route-all eco"`` from a clean clone of commit 19bf8af, from 14:52 UTC; the ECO step took 2,884 s. The lane's sign-off was then recorded again with the lane bench's new full load (``signoff run signoff/txeq_lane.toml -j 4 --record``, ``SIGNOFF PASS``, at commit 68c4ed1), and the ECO's sign-off recorded for the first time (``signoff run signoff/txeq_eco.toml -j 10 --record`` at commit 5da0b49, ``SIGNOFF PASS txeq_eco: 30 passed``). Run release_1_1 made the ECO again from its own clean clone at 10 threads, and its logs give the same lines as eco_1_1_record's.

The ECO's route destroyed 13 wires of the trunk and the root mux's inputs and routed 140 nets, in 25:32 on 10 threads. The router's violations after each iteration::

    1681, 434, 375, 191, 112, 105, 64, 71, 39, 23, 23, 0

The repair on the extracted route read sign-off's function constraints at SS and at FF, and the shift constraints at both corners::

    eco_repair: SS before repair     worst slack max 147.9   worst slack min 44.1
    eco_repair: FF before repair     worst slack max 276.1   worst slack min 9.4
    eco_repair: shift before repair  worst slack max 923.0   worst slack min 9.1

It added no buffer. At SS one slew miss was repaired by sizing ``u_packet_port.state_q[3]`` from ``SDFHx1`` to ``SDFHx2`` in place, which touched 5 nets, so the route after repair ran on those 5 nets and on the trunk's 13 again (18 nets, violations 239, 18, 4, 4, 0, in 15:43). Sign-off then read, on the routed ECO, setup +147.9 ps at SS and hold +9.4 ps at FF in both modes (``capture_ram_write_data[43]`` into the capture SRAM's ``wd_in[43]``), against release 1.0's +147.9 ps and +2.0 ps. Eight of the nine trunk nets came back with the same shapes, and only ``u_clock_gen.clk_root`` changed.

Run eco_1_1
-----------

``make signoff-eco THREADS=10`` ran from a clean clone of commit b7cadb0 under ``/var/cache``, with the locked limits beside the clone, from 09:13 UTC for 7,383 s, exit status 2. The target's own summary (``build/signoff_eco_steps/summary.txt``)::

    lane-finish    pass    449 s  layout_image: build/txeq_lane/reports/routed.png 1024 x 601 pixels, 172074 bytes
    signoff-lane   pass    233 s  SIGNOFF PASS txeq_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, f
    top-route-all  pass   2701 s  utilization_pct            47
    eco            pass   2461 s  eco_lists: 85 cell added, 1 cell resized, 0 cell moved, 0 cell removed, 367 net rerouted
    signoff-eco-top FAIL    848 s  SIGNOFF FAIL txeq_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt,
    flat-timing-eco pass    250 s  flat_timing: PASS (0 misses, 0 errors), figures in build/flat_eco/txeq/flat_timing.json
    idle-ratio-eco FAIL    229 s  SIGNOFF PARTIAL txeq_eco (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants
    level-figures-eco FAIL      3 s  7 passed, 1 failed
    sim-scan-lane-eco pass      7 s  4 passed, 0 failed
    sim-scan-top-eco FAIL    182 s  39 passed, 1 failed
    sim-reset-eco  pass     20 s  49 passed, 0 failed

The ECO step made release 1.1's layout with the clock trunk routed again. Its own lists::

    eco_lists: 85 cell added, 1 cell resized, 0 cell moved, 0 cell removed, 367 net rerouted

The resized start cell is ``u_packet_port.state_q[3]`` (``SDFHx1`` to ``SDFHx2``), in place. Sign-off's ``[frozen]`` figures were ``cells_added`` 85, ``cells_moved`` 0, ``cells_removed`` 0, ``cells_resized`` 1 and ``nets_rerouted`` 361. The nets between the two counts are named above, under Net counts, and the goal on ``nets_rerouted`` now takes sign-off's figure.

The sign-off step passed every check but ``record`` (``runs/signoff.csv has no row for txeq_eco``), equivalence (6 of 6), gatesim (24 of 24), bench, coverage, mutants, slack, clocks, electrical, frozen, DRC and LVS among them. The idle ratio and level figure steps failed on their scripts, which accepted only a report named ``txeq``; the top scan step failed on chain 33, whose expected length came from release 1.0's chain report (402) while the ECO's chain holds 408, and whose output then came six shifts early. The scripts now take ``--top-name`` and the ECO writes its own chain report (``scripts/eco_chain_report.py``); these three steps were run again below, and all of them passed in run release_1_1's one go. The route's iterations and the repair after the route are under Route and repair above, and the before-and-after table against release_1_0 is in ``runs/release_1_1.rst``.

In the same clone, at commit 19f41c0 with the idle ratio's database comparison since changed (a whole run also lists the ``[frozen]`` start database, which a power-only run doesn't read, so the two runs are now held to the databases that both read), the three failed steps were run again on the build of eco_1_1, each on its own:

- ``make sim-scan-top-eco``: 40 passed, 0 failed, chain 33 at 408 flops from the ECO's chain report. Its first run above, on release 1.0's report, is the check's failing case on a bad input.
- ``make level-figures-eco``: 9 passed, 0 failed; summed IR drop VDD 1.177% (0.154 + 1.023), VSS 1.673% (0.148 + 1.526).
- ``make idle-ratio-eco`` (the power runs) and ``scripts/idle_ratio.py`` by hand on them: ``PASS idle ratio: 6.01 %`` of the workload's standard-cell power (lanes 0.0044 of 5.3308 mW each, the top's own cells 3.0681 of 9.0178 mW), against 5.06% in run release_1_0. The lane's figures now come from the lane's own bench. How much of the change comes from that bench and how much from the count's logic on the packet branch was not separated. Run with the lane's report given as the top's, the script fails as it should (``is the run of 'txeq_lane', not txeq_eco``).

The flat timing step of eco_1_1 passed with SS skews of 77.0 ps (``clk_fast``), 54.3 ps (``clk_half``), 77.6 ps (``clk_qtr``) and 96.7 ps (``scan_clk`` in shift), the same to 0.1 ps as release_1_0's, although the trunk was routed again. Its build is gone; run release_1_1 made the same ECO, and its flat figures are in ``runs/release_1_1.rst``.

Run eco_1_1_held
----------------

Run eco_1_1_held made the ECO with the trunk held (``ECO_HOLD_TRUNK=2``), on 4 threads, at commit 090b414, which the flat timing figures name; rebased onto run eco_1_1_record's commits it is 9e83aa1, the rebase bringing only that run's record, the sorted net list and the sign-off goals. Its clone's ``build`` was a copy of run eco_1_1_record's build, taken once that build's ECO had written ``build/txeq_eco/prerepaired.odb``; the copy is identical to that build's file. The command was::

    make eco THREADS=4 ECO_HOLD_TRUNK=2 -o build/txeq_eco/prerepaired.odb

The ``-o`` keeps make from making the ECO again from the insertion on: every ECO stage stamps ``flow/txeq_eco/config.mk``, in which only the comment on ``ECO_HOLD_TRUNK`` had changed. The run took 81 minutes, from 15:58 to 17:19 UTC:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Outcome
   * - route
     - 43 min
     - 127 nets; violations per iteration 1,561, 546, 419, 249, 172, 129, 101, 99, 99, 17, 6, 0; ``eco_release: 9 trunk nets released with their wires unchanged``
   * - extraction and repair
     - 2 min
     - at SS one cell new or resized and 5 nets touched, at FF and in shift nothing; worst hold before the repair +44.1 ps at SS, +9.4 ps at FF, +9.3 ps in shift
   * - route after repair
     - 35 min
     - 5 nets; violations 70, 3, 1, 0; the trunk released unchanged again
   * - fill, GDS, picture and lists
     - 1 min
     - ``eco_lists: 85 cell added, 1 cell resized, 0 cell moved, 0 cell removed, 372 net rerouted``; 359 with the sorted net list, made again after the rebase

All nine trunk nets of ``build/txeq_eco/final.odb`` have release 1.0's wires, shape for shape (``build/txeq/eco.odb``). Run eco_1_1_record's ECO routed the trunk again (``ECO_HOLD_TRUNK=0``, 140 nets, 26 minutes on 10 threads, 358 nets rerouted by the sorted list). There, eight of the nine trunk nets came back from the router with the same shapes and only ``u_clock_gen.clk_root`` changed, which would explain why eco_1_1's skews equal release_1_0's; eco_1_1's own database was not compared. Holding the trunk spares that one net. The other nets that the router moves differ from run to run: by the sorted lists, 308 nets are in both, 51 only in this run's and 50 only in eco_1_1_record's.

The clock figures were measured on this layout, with the lane's sign-off output of eco_1_1_record's build:

- ``signoff run signoff/txeq_eco.toml --only clocks,slack -j 4 --out build/trunk_signoff``: ``PASS slack 42 of 42``, ``PASS clocks 16 of 16`` (``SIGNOFF PARTIAL``, the other checks not run); setup +147.9 ps (function, SS), hold +8.4 ps (shift, FF, ``smp_yq_i[94]`` into ``capture_ram_write_data[430]``) against eco_1_1_record's +9.4 ps, clock skew 78.8 ps, port skew 29.4 ps at most (``scan_clk``, SS), clock slew 42.5 ps at TT.
- ``make flat-timing FLAT_TOP=build/trunk_signoff FLAT_DIR=build/flat_trunk THREADS=4``, the recipe of ``make flat-timing-eco`` on that sign-off output: ``flat_timing: PASS (0 misses, 0 errors)``.

.. list-table::
   :header-rows: 1

   * - Flat figure
     - eco_1_1_held
     - release_1_1 (trunk routed again)
   * - skew at SS, ``clk_fast`` / ``clk_half`` / ``clk_qtr`` / ``scan_clk``
     - 77.0 / 54.3 / 77.6 / 96.7 ps
     - 77.0 / 54.3 / 77.6 / 96.7 ps
   * - worst hold, SS (function and shift, lane endpoints)
     - +30.4 ps
     - +30.4 ps
   * - worst hold, FF (function and shift, at an SRAM)
     - +9.4 ps
     - +9.4 ps
   * - setup at SS (lane endpoints)
     - +39.4 ps
     - +39.4 ps
   * - worst crossing skew (``clk_half`` to ``clk_qtr``)
     - 51.1 ps against 80 ps
     - 48.9 ps against 80 ps

Release_1_0 had the same skews, hold +30.4 ps at SS, +9.4 ps (function) and +6.0 ps (shift) at FF, setup +39.4 ps, a worst crossing skew of 48.1 ps between ``clk_fast`` and a divided clock, and 48.3 ps from ``clk_half`` to ``clk_qtr`` (integration notes of run release_1_0). The crossing skew from ``clk_half`` to ``clk_qtr`` is thus 2.8 ps above release 1.0's and 2.2 ps above release_1_1's; with the trunk's wires unchanged, it comes from the ECO's other changes, and it was not run down. These include the tree below the trunk: among the 359 nets are ``clock_branch_packet`` and nine ``clock_leaf`` nets, and eco_1_1_record's ECO moved six ``clock_leaf`` nets besides ``u_clock_gen.clk_root``. The trunk routed again gave the same skews only because the router laid eight of its nine nets where they were; the held trunk keeps all nine by construction, and the release checks it. Neither the clock leaf nor the data nets of ``capture_ram_write_data[430]`` are among either run's rerouted nets; the 1 ps of hold between the two runs was not run down. The rest of sign-off (DRC, LVS, frozen, the benches), the idle ratio, the level figures and the simulations were not run on this layout, and ``ECO_HOLD_TRUNK`` stays 0 for the release run.
