Release 1.1
===========

Release 1.1 is commit 19a1aa0. Run release_1_1 built it from a clean clone of that commit, in a folder of its own under ``/var/cache``, with the locked limits beside the clone so that the lock check could run. The clone's ``build/`` was a plain folder and started empty. These steps ran in that clone:

1. ``make signoff-eco THREADS=10``, from 17:07:40 UTC for 9,577 s, to 19:47 UTC, exit status 0.
2. ``signoff run signoff/txeq_lane.toml --release -j 3 --out build/release/txeq_lane``, from 17:25 to 17:36 UTC, beside step 1's top flow, exit status 0.
3. ``signoff run signoff/txeq_lane.toml --release --seed 2 -j 3 --out build/release/txeq_lane_seed2``, from 17:35 to 17:47 UTC, exit status 0.
4. ``signoff run signoff/txeq_eco.toml --release -j 5 --out build/release/txeq_eco``, from 19:18 UTC, once the ECO's layout was written and beside step 1's sign-off of it, exit status 0, in 1,871 s.
5. ``make handoff-eco RELEASE_RUN=release_1_1 THREADS=4`` from 19:39 UTC (152 s), then ``make handoff-check``.
6. ``make flat-timing-lane FLAT_DIR=build/flat_eco`` and ``make integration-figures-eco FIGURES_RUN=release_1_1``, whose tables in the integration notes were copied into this checkout.

Other work shared the machine during step 1: a CI trial on 4 threads and the trunk's third try on 4 threads (run eco_1_1_held), so the step times below are longer than on an idle machine. Runs repeat exactly at a fixed thread count, and the ECO's lists, sign-off figures and flat figures equal those of run eco_1_1_record, whose ECO was made at the same count.

make signoff-eco
----------------

The target's own summary (``build/signoff_eco_steps/summary.txt``)::

    lane-finish    pass    614 s  layout_image: build/txeq_lane/reports/routed.png 1024 x 601 pixels, 172074 bytes
    signoff-lane   pass    289 s  SIGNOFF PASS txeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    top-route-all  pass   3734 s  utilization_pct            47
    eco            pass   3032 s  eco_lists: 85 cell added, 1 cell resized, 0 cell moved, 0 cell removed, 358 net rerouted
    signoff-eco-top pass   1100 s  SIGNOFF PASS txeq_eco: 31 passed; not applicable: antenna, rebuilt, faults
    flat-timing-eco pass    325 s  flat_timing: PASS (0 misses, 0 errors), figures in build/flat_eco/txeq/flat_timing.json
    idle-ratio-eco pass    280 s  SIGNOFF PARTIAL txeq_eco (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants
    level-figures-eco pass      4 s  9 passed, 0 failed
    sim-scan-lane-eco pass      7 s  4 passed, 0 failed
    sim-scan-top-eco pass    173 s  40 passed, 0 failed
    sim-reset-eco  pass     18 s  49 passed, 0 failed
    eco-decode-check pass      1 s  SBY 19:47:14 [build/txeq_eco/decode_check_cover] DONE (PASS, rc=0)
    signoff: all 12 steps passed

The ECO step repeated run eco_1_1_record's to the line: the route destroyed the trunk's 13 wires and routed 140 nets to 0 violations, the repair on the extracted route sized ``u_packet_port.state_q[3]`` for one slew miss and added no buffer, and the route after repair routed 18 nets to 0 violations. Its own list now sorts each wire's shapes::

    eco_lists: 85 cell added, 1 cell resized, 0 cell moved, 0 cell removed, 358 net rerouted

Sign-off's ``[frozen]`` figures were ``cells_added`` 85, ``cells_moved`` 0, ``cells_removed`` 0, ``cells_resized`` 1 and ``nets_rerouted`` 361, and the ECO's three goals passed on them (``PASS goals 7 of 7``). Equivalence passed (6 of 6), gatesim (24 of 24), and ``record`` against the rows of run eco_1_1_record. The idle ratio step passes on its script's own line, after the power-only runs' expected ``PARTIAL``::

    PASS idle ratio: 5.17 % of the workload's standard-cell power, block (at most 15 %)

The lock check ran and passed at both levels, since the locked limits lay beside the clone. The routed pictures of the run (``build/txeq_eco/reports/routed.png`` and ``build/txeq_lane/reports/routed.png``) have the same SHA-256 digests as the committed ``doc/images/txeq_routed_1_1.png`` (``doc/images/txeq_routed.png`` at commit 19a1aa0) and ``doc/images/txeq_lane_routed.png``, so the committed pictures are this run's.

Figures
-------

Every figure of the README's table, against release 1.0 (run release_1_0, commit 87e901e):

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_0
     - release_1_1
     - Cause of the change
   * - Setup, SS: lane / top / flat at lane endpoints
     - +18.8 / +147.9 / +39.4 ps
     - +18.8 / +147.9 / +39.4 ps
     -
   * - Hold, top, worst
     - +2.0 ps (function, FF, port ``sync_i``)
     - +9.4 ps (function and shift, FF, capture SRAM write data)
     - the ECO's repair before its route added a hold buffer in the function view at FF, which release 1.0's ECO session did not time
   * - Hold, flat: function SS / FF, shift SS / FF
     - +30.4 / +9.4 / +30.4 / +6.0 ps
     - +30.4 / +9.4 / +30.4 / +9.4 ps
     - the same repair added three hold buffers in the shift view; the worst shift path at FF is now the SRAM path that also bounds the function view
   * - Insertion, flat SS: ``clk_fast`` / ``clk_half`` / ``clk_qtr`` / SRAMs
     - 333.4 / 341.9 / 349.5 / 272.0 to 300.4 ps
     - 333.3 / 341.8 / 349.4 / 271.8 to 300.3 ps
     - 0.1 to 0.2 ps less; ``u_clock_gen.clk_root`` is the one trunk net whose wire changed, and the difference was not traced further
   * - Insertion, lane registers; offset after the top's ``clk_fast`` registers
     - 368.6 ps; 42.9 ps
     - 368.5 ps; 43.0 ps
     - the same
   * - Skew, flat SS: ``clk_fast`` / ``clk_half`` / ``clk_qtr`` / ``scan_clk``
     - 77.0 / 54.3 / 77.6 / 96.7 ps
     - 77.0 / 54.3 / 77.6 / 96.7 ps
     -
   * - Crossing skew, worst between ``clk_fast`` and a divided clock
     - 48.1 ps
     - 48.1 ps
     -
   * - Crossing slack: SS setup / SS hold / FF hold
     - +137.5 / +64.9 / +17.3 ps
     - +137.5 / +65.2 / +17.5 ps
     - 0.2 to 0.3 ps, within what the rerouted nets and the clock root's new wire can move; not traced further
   * - Idle ratio
     - 5.06%
     - 5.17%
     - the lane's full load from its own bench (see below)
   * - SLVT share, cells
     - 0.44% of 111,021
     - 0.44% of 111,106
     - the ECO's 85 cells
   * - Lane utilization, start / routed
     - 57.3% / 60.9%
     - 57.3% / 60.9%
     - the lane is unchanged
   * - Channels
     - 5.93 to 8.88 um
     - 5.93 to 8.88 um
     -
   * - IR drop over both levels, VDD / VSS
     - 1.19% / 1.68% (lane 0.16%)
     - 1.188% / 1.683% (lane 0.164% and 0.157%, top 1.023% and 1.526%)
     - the lane's drop follows its power, now from its own bench
   * - Power, top's whole run
     - 114.33 mW
     - 113.17 mW
     - each lane counts with its own run's full load, 6.3819 mW in place of 6.5269 mW (8 x 0.145 = 1.16 mW); the count adds 0.0055 mW
   * - Latency; throughput
     - 6 cycles, spread 0; 32 samples per cycle
     - the same
     -

Only the idle ratio and the power figures move by more than the ECO's 85 cells and its rerouted wires can explain, and the lane's full load is the cause of both. With release 1.0's top cells (9.0124 mW at full load, 3.0628 mW idle, run release_1_0) and the lane's new figures (6.3819 mW and 0.0044 mW), release 1.0's ratio would read 5.158%. Release 1.1's top cells read 9.0178 mW and 3.0681 mW, and its ratio 5.166%, so the count's logic adds about 0.01 points, and the lane's new full load takes the ratio from 5.06% to 5.16%. On release 1.0's layout as rebuilt by run eco_1_1_record, a power-only run of the top read 113.169 mW, and the ECO's whole run 113.174 mW.

The release runs
----------------

``--release`` ran every check of the whole run with the release bars and nothing on the pending list. The lane, at the default draw and with ``--seed 2``::

    SIGNOFF PASS txeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Neither lane run listed a survivor, so lane mutants 25 and 101, which release 1.0's lane bench killed only with the lane probes' extra bench, are now killed by the lane's own bench, which is all that a release counts. The lane's figures equal those of its whole run, and ``record`` passed against the rows of run eco_1_1_record.

Release 1.1's top::

    PASS  mutants      2 of 2 items passed, 1619 s
    PASS  drc          3 of 3 items passed, 1867 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS txeq_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its mutant check passed with the two survivors that release 1.0's top release run had, both in the clock generator, which the ECO does not touch::

    note: survivor 9 (all): build/txeq_eco/src/rtl/txeq_clock_gate.sv:10: u_clock_gen.u_gate_capture_xi.test_enable_i inverted at pin SE of u_clock_gen.u_gate_lane_yq.u_icg
    note: survivor 91 (control): build/txeq_eco/src/rtl/txeq_clock_gen.sv:180: 'active || fast_reset' stuck at 1 in 'active || fast_reset || lane_work', in the logic of u_clock_gen.lane_enable_q

The gate probe build of the patched bench, listed as an extra bench, catches both in the whole run, and a release leaves it out. The release runs' folders are in ``build/release``; the hand-off and the integration figures read the whole runs of step 1.

Hand-off
--------

``make handoff-eco RELEASE_RUN=release_1_1`` wrote release 1.1's top views (Liberty at SS, TT and FF, each in a session of its own, the abstract, netlist, SPEF and an SDC for each mode) in 152 s on 4 threads, took the lane's views as the lane's flow had written them, and listed 24 files in ``build/handoff/manifest.tsv``, whose head reads::

    # Findlay-TXEQ hand-off, generated by scripts/handoff.py; do not edit
    # collected at commit 19a1aa0
    # run release_1_1

``make handoff-check`` read each level's two SDC views in a plain ``sta`` session from that folder alone and passed::

    handoff_check: txeq_lane func: 287 ports, delays on clk_fast; worst setup 18.8 ps, worst hold 30.4 ps, 0 unconstrained endpoints
    handoff_check: txeq func: 1313 ports, delays on clk_fast clk_half clk_qtr; worst setup 147.9 ps, worst hold 44.1 ps, 40 unconstrained endpoints
    handoff_check: 4 passed, 0 failed

``make flat-timing-lane FLAT_DIR=build/flat_eco`` passed (``flat_timing: PASS (0 misses, 0 errors)``), and ``make integration-figures-eco FIGURES_RUN=release_1_1`` wrote the crossing, clock tree, idle power and pin tables of the integration notes from this run; they were copied into this checkout. Against release 1.0's tables, the insertion delays move by 0.2 ps at most and the crossing slacks by 1.3 ps at most, except the setup from ``clk_half`` to ``clk_qtr``, which falls from +1,081.2 to +1,045.4 ps at SS. That fits the status merge that the ECO puts in front of ``response_data_q[27:22]``, which the capture read data reaches from ``clk_half``, but the paths were not compared one by one. The idle table carries the lane's new full load.

What was not run
----------------

- ``make signoff``, release 1.0's whole run, was not run again. Steps 1 to 3 of ``make signoff-eco`` are release 1.0's flow and the lane's whole sign-off, and they rebuilt release 1.0's layouts from its frozen RTL and scripts, but release 1.0's top was not signed off again in this run. Its recorded power figure (114.33 mW) counted each lane at the top workload's 6.53 mW; with the lane's own bench each lane now counts at 6.38 mW, and a power-only run on release 1.0's layout of run eco_1_1_record read 113.17 mW, 1.0% off the recorded figure and inside the record's 2%. Run release_1_0_check later ran ``make signoff`` in one go from a clean clone of commit c9e5436 and gave SIGNOFF PASS at both levels, with the same 113.17 mW (``runs/release_1_0_check.rst``).
- ``make ci`` did not run in this clone. A CI trial ran on a clean clone of commit 668d2f2 with an empty environment and ``CI_THREADS=4``, beside step 1, and failed one step, the floorplan check's bad inputs, on a line number that the trunk's hold mode had moved in ``flow/scripts/eco_route.py``; commit 33c51d7 corrects it, and that step then passed on its own. A CI trial on commit c9e5436 with ``CI_THREADS=5`` passed in 1,070 s (run ci_c9e5436); the README's building section gives it.
- The bad-input runs of the own scripts (``make flat-timing-bad signoff-bad sims-bad sim-probes-bad check-targets-bad handoff-bad``) were not run in this clone, apart from ``make eco-decode-check-bad`` in an earlier working clone. They ran for run release_1_0_check, on commit c9e5436, and every bad input failed as expected.
- No fault run: neither configuration lists a ``[[fault]]``.
- The layout with the trunk held (run eco_1_1_held) had sign-off's clocks and slack checks and flat timing only.
