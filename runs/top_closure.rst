Top misses fixed at their stages, and an incremental ECO
=======================================================

Run top_eco_signoff passed only because its ECO stage repaired two classes of miss that arise earlier, and routed them with every wire destroyed. This work moved each repair to the stage where its miss arises and made the ECO incremental. It also traced the clock offset between the lanes' registers and the top's.

The figures of the first sections are from run make_signoff_2d19a7b, ``make signoff THREADS=10`` from a clean clone of commit 2d19a7b, unless a line names another run. That run stopped at the top's ECO route, as the ECO section gives, so its steps after the lane's sign-off did not run::

    lane-finish    pass    877 s  layout_image: build/txeq_lane/reports/routed.png 1024 x 601 pixels, 172074 bytes
    signoff-lane   pass    530 s  SIGNOFF PASS txeq_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, f
    top-route-all  FAIL   7822 s  test -f build/txeq/eco.odb

The lane's sign-off gave the figures of run lane_signoff (setup +18.8 ps, hold +9.9 ps), and its picture is the committed one to the byte. The target was stopped after the failed step, since every later step reads the top's final database. The ECO was then run again in the same build with the scripts of commit faa824f, as the ECO section gives.

Hold in scan shift
------------------

The flow's constraints generate ``clk_half`` and ``clk_qtr`` on the branch gates, and ``scan_clk`` stops there, so no stage before the ECO timed ``scan_clk`` into the divided branches. The shift view of sign-off times them against the mean ``scan_clk`` arrival, and run top_rebuild missed hold by -7.1 ps on 71 input-port endpoints at FF.

The clock tree and global route stages now end with a shift session. It reads ``constraints/txeq.shift.sdc`` with ``test_mode`` and ``scan_en`` left free (sign-off holds them at 1, and OpenSTA passes no edge through a gate whose test enable is held at 1), loads SS and FF at once, which is safe with no divided clock in the session, and repairs hold with the stage's 10 ps margin. A report session at each corner then checks the functional view. After the tree, on placement estimates::

    repair: cts_ff at shift before repair
    worst slack min -16.8
    [INFO RSZ-0046] Found 763 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1194 hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage (run make_signoff_2d19a7b)
     - Shift hold SS
     - Shift hold FF
     - Function setup SS
     - Function hold FF
   * - clock tree, before the shift session
     - 
     - -16.8 ps (both corners)
     - 
     - 
   * - clock tree, after it
     - +46.7 ps
     - +8.5 ps
     - +114.2 ps
     - +10.0 ps
   * - global route, after its shift session
     - +44.0 ps
     - +10.8 ps
     - +69.4 ps
     - +10.4 ps

The 1,194 buffers are many for a miss of a few picoseconds: the session counts every endpoint under the 10 ps margin at either corner on placement estimates, and most of them sit on the sample ports' paths into the input stages. They cost 82 um2 of cell area (37,078 to 37,160 um2).

Slew at SS
----------

The 21 pins over the 320 ps limit in run top_rebuild were on ten nets, nine of them driven by the ``QN`` pin of an ``SDFHx1`` in the packet port's response register, each about 90 um long. Timed on the same database, the global route's estimates read 10 to 31% less slew on them than extraction did (the route stage repaired with a 10% margin)::

    pin                                               net       global route  extracted  ratio
    _09718_/A                                         _00230_        270.4       347.8     1.29
    u_packet_port.response_data_q[8]$_DFFE_PP_/D      _04822_        248.1       325.5     1.31
    _10923_/A                                         _01462_        269.8       339.8     1.26

The routed wires are as long as the nets' bounding boxes (90.4 to 93.4 um, mostly M3), so the difference is no detour. It is capacitance per length: 19.1 fF extracted on ``_00234_`` against 16.1 fF estimated, about 0.20 fF/um against the platform's 0.154 fF/um on M3. Over every pin above 200 ps the ratio averaged 0.97, with its 95th percentile at 1.13, so the misses were the tail of a distribution that a 10% margin did not cover. The clock tree and global route stages now repair slew with a 25% margin, which covers the worst ratio seen (1.31).

The same session found the lanes' input pins far slower than any cell pin: ``u_lane_yq0/scan_in[1]`` at 658 ps and ``tap_switch_i`` at up to 408 ps. The lane's Liberty views carry no slew limit, so neither the flow nor sign-off checked them. The repair sessions and the ECO now set the cells' 320 ps limit on the whole design, which reaches the lane pins.

In run make_signoff_2d19a7b the global route's repair with the wider margin inserted 38 buffers in 21 nets (``[INFO RSZ-0038] Inserted 38 buffers in 21 nets.``), the ECO session found no pin over the limit on the extracted route, and sign-off's electrical check passed on the final layout (``PASS  electrical   13 of 13 items passed``, run top_closure_signoff).

Clock offset between the lanes and the top
------------------------------------------

In flat timing of run top_eco_signoff the lanes' registers sit 54.1 ps after the top's ``clk_fast`` registers on average (late arrivals at SS), and ``clk_fast`` skew is 80.8 ps. The parts, measured on that layout:

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - lane gate (``ICGx2``, driving two lanes' clock pins, 10.7 fF) against the other ``clk_fast`` gates
     - +18.3
   * - wire from a lane gate to its lanes' clock pins
     - +6.9
   * - lane view's tree latency against the top's routed trees below their gates
     - +10.4
   * - the lane's own tree with a 64 ps clock slew at its pin, against its view, written with none
     - +15.9
   * - view midpoint against register mean, pin load and the 5% late derate
     - +2.6
   * - offset of the late arrivals
     - 54.1

The ECO's full reroute moved the lanes' clock pins by 0.05 ps, and the SLVT swap of the root mux and gates reduced the offset by 15.3 ps, so neither is a cause. The padding aims every tree at the slowest one from each gate's output, so it cannot see the lane gate's own delay. The lane gates now take ``ICGx4_ASAP7_75t_SL``. Closing the rest by padding would put the top's ``clk_fast`` registers at about 385 ps against their 350 ps limit, and every path between a lane and the top keeps at least 54 ps of hold at FF, so the rest stays.

On the layout of run top_closure_eco, with the ``ICGx4`` lane gates, flat timing at SS puts the lanes' registers at 355.8 ps on average and the top's ``clk_fast`` registers at 312.9 ps, an offset of 42.9 ps against the 43.2 ps that the analysis expected, and ``clk_fast`` skew is 77.0 ps (80.8 ps before). The paths through the lanes' pins are given below. The figures before are from the offset analysis of run top_eco_signoff, which took the paths between top registers and lane registers. The figures after are flat timing's new record (commit 8219bd1), which takes every path through a lane's input or output pins, so the setup into the lanes now includes the tap loads from ``clk_qtr``. The hold figures cover the same paths in both.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup SS before
     - Setup SS after
     - Hold SS before
     - Hold SS after
     - Hold FF before
     - Hold FF after
   * - top to lane
     - +196.8 ps
     - +137.5 ps (tap load, ``clk_qtr``)
     - +117.2 ps
     - +129.2 ps
     - +54.4 ps
     - +55.4 ps
   * - lane to top
     - +513.4 ps
     - +524.9 ps
     - +155.2 ps
     - +144.9 ps
     - +58.9 ps
     - +55.5 ps

ECO
---

With both classes repaired at their stages, the routed database of run make_signoff_2d19a7b met scan-shift hold and the slew limit before the ECO. The ECO session, on the extracted route with the shift constraints at SS and FF, found no slew violation and 20 endpoints inside its 5 ps hold margin, none of them violating::

    tap_ram_write_data[237]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  332.0  335.5    3.5 (MET)
    capture_ram_write_data[403]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  263.4  265.9    2.4 (MET)
    [INFO RSZ-0032] Inserted 20 hold buffers.
    eco: 20 cells new or resized, 40 nets touched, 158 nets beside them, 118 wires destroyed

The route then kept every other wire. Its first round did not end clean. From its first iteration the router flagged 25 violations on the clock trunk's kept wires, which it had not flagged at the end of the route stage: spacing between the trunk and the rails or the gates' pins on M1 and M2, and rectangle-only shapes on M6 and M7. All nine nets that carry the trunk's non-default rule (``u_clock_gen.clk_root``, ``clock_spine``, both legs and the five clusters) were among them, and no violation lay beside a new cell. The count stayed at 25 from the 9th to the 20th iteration, and the router then stopped in post-processing::

    [INFO DRT-0199]   Number of violations = 25.
    INSTTERM: (INST/CELL/TERM/NET) u_clock_gen.u_root_mux/u_mux AO22x2_ASAP7_75t_SL B1 scan_clk
    [ERROR DRT-0206] checkConnectivity error.
    eco_route: the router stopped: DRT-0206

That message names no pin, so the stage stopped with it, and the next rounds found no database. The round took 52 minutes on 10 threads, because the router's first two iterations sweep the whole die (16 and 17 minutes) however few nets are open.

Two changes followed, at commit faa824f. The ECO now routes the trunk again with the touched nets: every net with a non-default rule and the nets into the cells that drive one, which adds the root mux's inputs (131 wires destroyed in all). A round that stops takes the nets of its last iteration's violation report as well as those that its message names. A stop that names no net, or violations after the last round, leave the database to a full reroute in a session of its own, which destroys every wire and keeps the guides, as the ECO of run top_eco_signoff did.

The ECO was then run again on the same routed database with the scripts of commit faa824f (run top_closure_eco, ``make top-route-all THREADS=8`` in the build of run make_signoff_2d19a7b). The stale per-iteration violation reports of the stopped round were deleted first, since the script of that commit does not yet delete them itself. The repair was the same, and with the trunk routed again the first round ended clean in its sixth iteration::

    eco: 20 cells new or resized, 40 nets touched, 171 nets beside them, 131 wires destroyed
    eco_route: round 1 of 3 on eco_placed.odb, 171 nets to route
    [INFO DRT-0199]   Number of violations = 298.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco_route: round 1 left 0 router violations

The two whole-die iterations took 22:55 and 24:45 of the route's 48:11. A full reroute of the same database ran beside it on 6 threads as a fallback, and was stopped in its second iteration once this round had ended clean, so the route's time is on a shared machine.

.. list-table::
   :header-rows: 1

   * - ECO
     - Run top_eco_signoff (commit fcd348a)
     - Run top_closure_eco (commit faa824f)
   * - misses before the ECO
     - shift hold -7.1 ps at FF on 71 endpoints, 21 pins over the slew limit
     - none (20 endpoints inside the 5 ps hold margin, worst +2.4 ps)
   * - cells added
     - 308 (61 slew and 247 hold buffers)
     - 20 hold buffers
   * - wires destroyed
     - every wire
     - 131 (touched nets, nets of abutting cells, clock trunk)
   * - detailed route
     - clean in the 16th iteration, 45 minutes on 14 threads
     - clean in the 6th iteration, 48 minutes on 8 threads beside another route

The incremental route is no faster on this die, because the router's first two iterations visit every tile whatever the number of open nets. Its gain is that every other wire, the lanes' boundary nets and the rest of the clock tree stay as the route stage left them.

Results
-------

Both levels were signed off on the layout of run top_closure_eco at commit 8219bd1, which adds only flat timing's lane-pin record to the flow of commit faa824f. The lane's run reused the lane of run make_signoff_2d19a7b. The top's first whole run ran while the lane's was still writing its folder, and failed only ``levels`` ("no run of its own has judged this GDS"). That run had also counted the lanes with no power of their own (62.1 mW for the block against 114.3 mW). Run alone afterwards, that check passed, and the top's whole run was repeated on its own (run top_closure_signoff) with the same slack figures::

    PASS  slack        42 of 42 items passed, 118 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS txeq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Flat timing, the idle ratio, the level figures and the integration figures were then run on that run's outputs. The three simulations ran on the same final databases, flat timing of the lane alone on the lane's run, and ``make handoff`` and ``make handoff-check`` on the same build. Every one passed::

    sim-scan-lane pass 24 s 4 passed, 0 failed
    sim-scan-top pass 315 s 40 passed, 0 failed
    sim-reset pass 19 s 49 passed, 0 failed
    flat_timing: PASS (0 misses, 0 errors), figures in build/flat/txeq/flat_timing.json
    9 passed, 0 failed
    PASS idle ratio: 5.06 % of the workload's standard-cell power, block (at most 15 %)
    handoff_check: 4 passed, 0 failed

The lock check reads the locked limits beside the checkout, which the build's clone did not have, so both runs mark it not applicable. It passes in this checkout (``signoff run --only lock``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top_eco_signoff (fcd348a)
     - Run top_closure_signoff (8219bd1)
   * - top setup, SS
     - +148.3 ps
     - +147.9 ps
   * - top hold, worst
     - +2.7 ps (scan shift, FF)
     - +2.0 ps (function, FF, ``sync_i`` to ``u_clock_gen.sync_q``)
   * - top hold in scan shift, FF
     - +2.7 ps
     - +2.2 ps (``scan_in[34]``)
   * - flat hold, function FF and shift FF
     - +7.7 ps, +7.6 ps
     - +9.4 ps, +6.0 ps
   * - ``clk_fast`` skew, SS
     - 80.8 ps
     - 77.0 ps
   * - worst crossing skew (``clk_fast`` and a divided clock)
     - 58.5 ps
     - 48.1 ps
   * - top cells (lanes as one cell each)
     - 20,412
     - 21,093
   * - idle ratio
     - 4.80%
     - 5.06%

The top's worst hold is 0.7 ps below that of run top_eco_signoff. It is now in the function mode at FF, on the input port ``sync_i`` into its first register, whose budget counts from that register's clock. The ECO session times only the shift view, so the function view's hold at FF is left as the route stage made it. The route stage read +1.4 ps as the function view's worst hold at FF on its own extraction. The ECO should time the function view at FF as well. That is open. The scan shift hold at FF, the class that the ECO repaired before, is +2.2 ps against +2.7 ps, with no repair of its own after the route, and ``scan_clk`` skew in shift is 96.7 ps of its 100 ps at SS.

The 1,194 hold buffers of the clock tree stage's shift session are many for a miss of 16.8 ps, and they cost cells: the top has 681 cells more than run top_eco_signoff.

The clean run
-------------

The one clean run came at commit 87e901e, whose flow and scripts are those of commit 8219bd1 (the commits between change only documents). ``make signoff THREADS=10`` from a clean clone of that commit (run release_1_0) ran in one go in 12,696 s and passed all ten steps, with ``SIGNOFF PASS`` at both levels and every own script passing. Its top repeated the layout of run top_closure_eco to the cell: the same 1,194 shift hold buffers at the clock tree, the same 20 hold buffers and 171 nets in the ECO, whose incremental route ended clean in its sixth iteration after 39:45 on 10 threads, and the same sign-off figures. With the locked limits beside the clone, the lock check ran and passed at both levels. ``runs/release_1_0.rst`` gives its steps, times and verdicts, and the release that it also served for.
