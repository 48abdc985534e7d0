Release 1.0
===========

Release 1.0 is commit 87e901e. Run release_1_0 built it from a clean clone of that commit, in a folder of its own under ``/var/cache``, with the locked limits beside the clone so that the lock check could run. The clone's ``build/`` was a plain folder and started empty. The run is the closure's clean run and the release run at once: the design and scripts are those of the closure, and the steps below ran one after the other in that clone with nothing else on the machine.

1. ``make signoff THREADS=10``, from 19:27:32 to 22:59:08 UTC (12,696 s), exit status 0.
2. ``signoff run signoff/txeq_lane.toml --release -j 10``, from 23:00:00 to 23:12:08 UTC, exit status 0.
3. ``signoff run signoff/txeq.toml --release -j 10``, from 23:12:08 to 23:44:09 UTC, exit status 0.
4. ``make handoff RELEASE_RUN=release_1_0``, then ``make handoff-check``.
5. ``make flat-timing-lane`` and ``make integration-figures FIGURES_RUN=release_1_0``, whose tables in the integration notes were copied into this checkout.

make signoff
------------

The target's own summary (``build/signoff_steps/summary.txt``)::

    lane-finish    pass    942 s  layout_image: build/txeq_lane/reports/routed.png 1024 x 601 pixels, 172074 bytes
    signoff-lane   pass    825 s  SIGNOFF PASS txeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    top-route-all  pass   7735 s  utilization_pct            47
    signoff-top    pass   1778 s  SIGNOFF PASS txeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat-timing    pass    542 s  flat_timing: PASS (0 misses, 0 errors), figures in build/flat/txeq/flat_timing.json
    idle-ratio     pass    546 s  SIGNOFF PARTIAL txeq (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, ga
    level-figures  pass      7 s  9 passed, 0 failed
    sim-scan-lane  pass     15 s  4 passed, 0 failed
    sim-scan-top   pass    280 s  40 passed, 0 failed
    sim-reset      pass     26 s  49 passed, 0 failed
    signoff: all 10 steps passed

The idle-ratio step's last sign-off line is that of its power-only run, whose ``PARTIAL`` verdict is expected with ``--only power``. The step passes on the ratio script's own line::

    PASS idle ratio: 5.06 % of the workload's standard-cell power, block (at most 15 %)

The lock check ran and passed at both levels (``PASS  lock  2 of 2 items passed``), since the locked limits lay beside the clone.

The top's flow
~~~~~~~~~~~~~~

The flow repeated run make_signoff_2d19a7b and run top_closure_eco to the cell. The clock tree stage's shift session found the same 763 endpoints at -16.8 ps and inserted 1,194 hold buffers. The ECO session, on the extracted route, found 20 endpoints inside its hold margin and routed again the nets beside them and the clock trunk::

    [INFO RSZ-0046] Found 20 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 20 hold buffers.
    eco: 20 cells new or resized, 40 nets touched, 171 nets beside them, 131 wires destroyed
    eco_route: round 1 of 3 on eco_placed.odb, 171 nets to route
    [INFO DRT-0267] cpu time = 05:56:10, elapsed time = 00:39:45, memory = 17702.48 (MB), peak = 20855.34 (MB)
    eco_route: round 1 left 0 router violations

The router's violations fell from 298 to 6, 2, 1, 1 and 0 over six iterations, as in run top_closure_eco. The route stage's whole detailed route took 49:47 on the same 10 threads. No full reroute was needed.

The routed pictures that the run drew (``build/txeq/reports/routed.png`` and ``build/txeq_lane/reports/routed.png``) have the same SHA-256 digests as the committed ``doc/images/txeq_routed_1_0.png`` (``doc/images/txeq_routed.png`` at commit 87e901e) and ``doc/images/txeq_lane_routed.png``, so the committed pictures are this run's.

Figures
~~~~~~~

The sign-off figures of both levels equal those of runs lane_closure_signoff and top_closure_signoff, and every figure in ``build/flat/txeq/flat_timing.json`` equals that of run top_closure_signoff except the analysis times, the commit and the netlists' dates. The level figures' log is the same line for line.

.. list-table::
   :header-rows: 1

   * - Figure (run release_1_0)
     - Lane
     - Top
   * - Setup slack, SS
     - +18.8 ps
     - +147.9 ps
   * - Hold slack, worst corner
     - +9.9 ps (FF)
     - +2.0 ps (function, FF, port ``sync_i``)
   * - Cells
     - 11,241
     - 21,093
   * - Die area
     - 2,799.4 um2
     - 78,337 um2
   * - Power, workload (sign-off's power check)
     - 6.53 mW
     - 114.33 mW

Flat timing at SS: setup +39.4 ps at lane endpoints, hold +30.4 ps; at FF, function hold +9.4 ps and shift hold +6.0 ps. Skew: ``clk_fast`` 77.0 ps, ``clk_half`` 54.3 ps, ``clk_qtr`` 77.6 ps, ``scan_clk`` in shift 96.7 ps, all against 100 ps. Crossing skew worst 48.1 ps against 80 ps. Idle ratio 5.06%. IR drop over both levels: VDD 1.19%, VSS 1.68%.

The release runs
----------------

``--release`` ran every check of the whole run with the release bars and nothing on the pending list. The lane::

    SIGNOFF PASS txeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its mutant check passed with one survivor, lane mutant 25, because a release leaves the lane probes' extra bench out::

    note: survivor 25 (all): rtl/txeq_lane.sv:174: bit 14 of a constant inverted in 'if (!rst_q) begin', in the logic of dac_q (Yosys's $mux, pin A, bit 14 of 32)

The top::

    PASS  mutants      2 of 2 items passed, 1668 s
    PASS  drc          3 of 3 items passed, 1908 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS txeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its mutant check passed with the two survivors that the bench's record lists for the default draw::

    note: survivor 9 (all): rtl/txeq_clock_gate.sv:10: u_clock_gen.u_gate_capture_xi.test_enable_i inverted at pin SE of u_clock_gen.u_gate_lane_yq.u_icg
    note: survivor 91 (control): rtl/txeq_clock_gen.sv:180: 'active || fast_reset' stuck at 1 in 'active || fast_reset || lane_work', in the logic of u_clock_gen.lane_enable_q

The release runs gave the same figures as the whole runs of step 1, and ``record`` passed at both levels against ``runs/signoff.csv``, so that file was not recorded again.

The release runs' folders replaced those of the whole runs in ``build/signoff``, and the hand-off and integration figures below read them.

Hand-off
--------

``make handoff RELEASE_RUN=release_1_0`` took 18 s, since the views had been written by the flow steps of ``make signoff``, and listed 24 files in ``build/handoff/manifest.tsv``, whose head reads::

    # Findlay-TXEQ hand-off, generated by scripts/handoff.py; do not edit
    # collected at commit 87e901e
    # run release_1_0

``make handoff-check`` read each level's two SDC views in a plain ``sta`` session and passed::

    handoff_check: txeq_lane func: 287 ports, delays on clk_fast; worst setup 18.8 ps, worst hold 30.4 ps, 0 unconstrained endpoints
    handoff_check: txeq func: 1313 ports, delays on clk_fast clk_half clk_qtr; worst setup 147.9 ps, worst hold 13.2 ps, 40 unconstrained endpoints
    handoff_check: 4 passed, 0 failed

``make flat-timing-lane`` passed (``flat_timing: PASS (0 misses, 0 errors)``) on the lane's release run, and ``make integration-figures FIGURES_RUN=release_1_0`` wrote its tables into the integration notes of the clone. Every figure in them equals that of run top_closure_signoff, so the only line that changed names the run and commit, and the notes were copied into this checkout with the release fields filled in.

What was not run
----------------

- No full reroute ran: the ECO's incremental route ended clean in its first round.
- ``make ci`` did not run in this clone. ``.ci/run`` ran on a clean clone of the commit that lands these records, with an empty environment; its outcome is in the README's building section.
- The bad-input runs of the own scripts (``make flat-timing-bad signoff-bad sims-bad sim-probes-bad check-targets-bad handoff-bad``) were not run in this clone. They ran in earlier sessions, and the probes' and floorplan check's bad inputs run in CI.
- No fault run: neither configuration lists a ``[[fault]]``.
