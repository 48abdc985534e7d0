ECO on the rebuilt top, and make signoff from a clean clone
===========================================================

The rebuilt top (run top_rebuild) missed sign-off on hold in scan shift at FF (-7.1 ps on 71 paths from the sample ports) and on slew at SS (21 pins, worst 0.348 ns). Both are for the ECO stage on the routed database, whose repair was off. These tries ran on the routed database of commit ae39028 (``build/txeq/route.odb`` and ``route.spef``, unchanged since), each with ``make top-run SCRIPT=flow/scripts/top_eco.tcl`` and then ``top_eco_route.tcl`` in a scratch stage folder, so that the built layout stayed as it was. The scripts are those of commit cd689e8; eco1 and eco2 ran with earlier states of them that differed only in which wires they destroyed, as the table gives.

Why the old ECO missed the shift-mode hold
------------------------------------------

The old session timed the flow's constraints at SS and asked 20 ps more hold of the input ports against ``scan_clk``. It repaired hold on only 2 endpoints, because in the flow's constraints ``clk_half`` and ``clk_qtr`` are generated clocks on the branch gates' outputs, and ``scan_clk`` stops there: the input stages and gearboxes behind the half-rate gates are never timed against ``scan_clk``. In sign-off's shift mode they are, against the mean ``scan_clk`` arrival over all registers, and those registers are clocked up to 65 ps after it.

The ECO session now reads the shift constraints (``constraints/txeq.shift.sdc``) without their case analysis, and loads SS and FF at once. Sign-off holds ``test_mode`` and ``scan_en`` at 1; with a gate's test enable held at 1, OpenSTA passes no rising edge through the gate, and the constraints' ``at_mean_arrival scan_clk`` stops with "scan_clk reaches every register inverted". Left free, as in the flow's constraints, ``scan_clk`` reaches every register through the root mux and every gate, and with no divided clock in the session both corners can be loaded without the mixed latencies that a divided clock gets. Before any repair the session read, on the same wires::

    g_tributary[1].u_gearbox.word_i[133]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  286.7  280.1   -6.5 (VIOLATED)

at FF, against sign-off's -7.1 ps on the same path, and the same 21 slew violators as sign-off, the worst at 347.8 ps against sign-off's 0.3478 ns.

Four tries
----------

Each try repaired slew with a 5% margin (45 nets, 61 buffers) and hold with a 5 ps margin (243 endpoints, 247 buffers), locked every other cell through legalization, and then destroyed wires before the router ran:

.. list-table::
   :header-rows: 1

   * - Try
     - Wires destroyed
     - Router
   * - eco1
     - the 600 touched nets and every signal net with a pin on a cell within 2 um of a new cell: 4,862 wires
     - 4,640 violations after iteration 0, 16 from the seventh iteration to the ninth (M1 and M2 spacing, M7 rectangles); stopped
   * - eco2
     - every signal net's wire, the clock nets' kept: 22,670 wires
     - 6,429 after iteration 0, 32 at the sixth, 20 to 23 from the eleventh to the sixteenth (M1 spacing 5, M2 spacing 6, M6 and M7 rectangles 9); the 17th iteration broke the ``scan_clk`` port's net, and the router stopped with DRT-0206 (checkConnectivity) before writing its report
   * - eco3
     - as eco2, but the ports' nets and those with a non-default rule keep their wires: 21,602 wires
     - stopped in its pin access, when eco4 was started; not counted
   * - eco4
     - every wire, the clock nets' too, with every net's guides kept: 22,916 wires
     - 6,642 after iteration 0, 975 after the first, 3 from the 11th to the 15th (M5), none in the 16th; 2,690 s on 14 threads in all, with 0 antenna violations

The route stage's own run on this placement had M1 spacing and M6 and M7 violations too, but only in its first three iterations; from its fourth on they were all on M2 to M5, 3 were left at its 11th iteration and none at its 16th. eco4 followed the same course. In the first three tries the kept clock wires were the difference: M1 carries no routing here, so its spacing violations are pin access beside new cells, and M6 and M7 are the layers of the clock trunk's wide wires, which the router could not move. The per-iteration reports of eco4 are in ``build/txeq/reports/eco_drc.rpt-N.rpt``.

The stage now destroys every wire (``TOP_ECO_CLEAR_UM := every`` in ``flow/top.mk``) with its repair on. ``build/txeq/eco_placed.odb`` and ``eco.odb`` of eco4 were copied into the build, after the stage's stamp had been written by make with the committed settings (commit fcd348a), and ``make top-route-all THREADS=14`` then ran fill, GDS, the views, the picture and the power sources on them. The clock nets were routed again, so their wires, and the clock latencies, differ from run top_rebuild's.

make signoff from a clean clone
-------------------------------

``make signoff THREADS=8`` ran from a clean clone of commit de80c54 in a fresh folder, in one go, in 11,347 s::

    lane-finish    pass   1298 s
    signoff-lane   pass    799 s  SIGNOFF PASS txeq_lane: 26 passed
    top-route-all  pass   5491 s
    signoff-top    open   2111 s  SIGNOFF OPEN txeq (not signed off): 27 passed; open: slack, electrical
    flat-timing    FAIL    603 s  flat_timing: FAIL (1 misses, 0 errors)
    idle-ratio     pass    650 s
    level-figures  pass     10 s  9 passed, 0 failed
    sim-scan-lane  pass     21 s  4 passed, 0 failed
    sim-scan-top   pass    329 s  40 passed, 0 failed
    sim-reset      pass     34 s  49 passed, 0 failed
    signoff: 1 of 10 steps failed

The one failed step is flat timing's listed miss (hold in scan shift at FF, -0.8 ps at the top's input-port endpoints). The top's sign-off gave the same figures as run top_rebuild on 10 threads (hold -0.007095 ns on 71 endpoints, slew 0.3478 ns on 21 pins, and its record check 23 of 23), and every figure of flat timing's output was equal to that of the earlier run on this layout, apart from run times and dates.

Sign-off on the ECO's layout (run top_eco_signoff)
--------------------------------------------------

A whole run with ``--record`` (``-j 14``) on the layout of eco4 ended::

    FAIL  electrical   13 of 15 items passed
            fail pending/slew/func/SS: nothing fails under the pending row txeq:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row txeq:electrical:slew/shift/SS: remove the row
    FAIL  slack        42 of 43 items passed
            fail pending/hold/shift/FF: nothing fails under the pending row txeq:slack:hold/shift/FF: remove the row
    SIGNOFF FAIL txeq (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

so the three rows came out of ``signoff/pending``, and a second whole run (``-j 12``, into its own folder, 1,281 s, comparing its figures with the record of the first) ended::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS txeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures, against run top_rebuild's:

.. list-table::
   :header-rows: 1

   * - Figure
     - top_rebuild (3b3ae8e, ECO off)
     - top_eco_signoff (fcd348a)
   * - worst setup, SS
     - +147.7 ps
     - +148.3 ps
   * - worst hold
     - -7.1 ps (scan shift, FF, 71 endpoints)
     - +2.7 ps (scan shift, FF)
   * - slew over 0.32 ns at SS
     - 21 pins, worst 0.348 ns
     - none
   * - placed cells, cell area
     - 20,104
     - 20,412, 2,636.1 um2
   * - wire length
     - 486,301 um
     - 486,623 um
   * - DRC, LVS, IR drop
     - clean, clean, 1.02% and 1.52%
     - clean, clean, 1.020% and 1.525%

The project's own figures on this layout: flat timing passes with no miss (function: setup +39.3 ps at SS at lane endpoints, hold +30.4 ps at SS and +7.7 ps at FF; scan shift: hold +30.4 ps at SS and +7.6 ps at FF; ``clk_fast`` top registers at 330.7 ps, ``clk_half`` 344.8 ps, ``clk_qtr`` 353.7 ps, SRAMs 278.7 to 295.7 ps, lane registers 375.1 ps; skew 80.8, 54.1 and 75.0 ps; crossing skew 58.5 ps at most); the idle ratio is 4.80%; the level figures pass 9 of 9 (SLVT 0.42% of 110,340 cells; IR drop summed 1.184% and 1.682%); the scan shift simulation passes all 40 top chains and the four-state reset simulation 49 checks.
