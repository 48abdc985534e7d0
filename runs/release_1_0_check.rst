Release 1.0 rebuilt at release 1.1's commit
============================================

Run release_1_0_check asks whether ``make signoff`` still builds and signs off release 1.0 once release 1.1's work is in, since run release_1_1 ran ``make signoff-eco`` and not ``make signoff``. It ran on a new build machine, from a clean clone of commit c9e5436 in a folder of its own under ``/var/cache``, with the locked limits beside the clone. The clone's ``build/`` was a plain folder and started empty. These steps ran in that clone:

1. ``make signoff THREADS=10``, from 20:40:35 UTC for 5,814 s, exit status 0. A CI trial on 5 threads shared the machine for its first 18 minutes, and an ECO with the trunk held on 4 threads from 21:50, on a copy of this build.
2. ``make -k flat-timing-bad sims-bad THREADS=5``, 164 s, exit status 0.
3. ``make handoff RELEASE_RUN=release_1_0_check THREADS=5``, ``make handoff-check`` and ``make handoff-bad``, 87 s together, exit status 0.

make signoff
------------

The target's own summary (``build/signoff_steps/summary.txt``)::

    lane-finish    pass    543 s  layout_image: build/txeq_lane/reports/routed.png 1024 x 601 pixels, 172074 bytes
    signoff-lane   pass    240 s  SIGNOFF PASS txeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    top-route-all  pass   3348 s  utilization_pct            47
    signoff-top    pass    942 s  SIGNOFF PASS txeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat-timing    pass    270 s  flat_timing: PASS (0 misses, 0 errors), figures in build/flat/txeq/flat_timing.json
    idle-ratio     pass    246 s  SIGNOFF PARTIAL txeq (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, ga
    level-figures  pass      4 s  9 passed, 0 failed
    sim-scan-lane  pass      9 s  4 passed, 0 failed
    sim-scan-top   pass    191 s  40 passed, 0 failed
    sim-reset      pass     21 s  49 passed, 0 failed
    signoff: all 10 steps passed

Run release_1_0 took 12,696 s for the same steps on the earlier build machine; the two machines' speeds were not compared. The lock check ran and passed at both levels, and ``record`` passed at both levels (lane 22 of 22 items, top 23 of 23) against the rows in ``runs/signoff.csv``, the lane's rows being those recorded with the lane bench's new full load.

Figures against run release_1_0
-------------------------------

Read from ``build/signoff/txeq/report.json``, ``build/flat/txeq/flat_timing.json`` and the idle ratio and level figure steps' logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_0
     - release_1_0_check
   * - Top setup, SS; hold, worst (function, FF)
     - +147.9 ps; +2.0 ps
     - +147.917 ps; +1.996 ps
   * - Flat setup at lane endpoints; flat hold, lane, SS
     - +39.4 ps; +30.4 ps
     - +39.39 ps; +30.40 ps
   * - Insertion, flat SS: ``clk_fast`` / ``clk_half`` top registers; lane registers
     - 333.4 / 341.9 ps; 368.6 ps
     - 333.43 / 341.89 ps; 368.65 ps
   * - Skew, flat SS: ``clk_fast`` / ``clk_half`` / ``clk_qtr`` / ``scan_clk``
     - 77.0 / 54.3 / 77.6 / 96.7 ps
     - 76.99 / 54.33 / 77.57 / 96.69 ps
   * - SLVT share; lane utilization at the start
     - 0.44% of 111,021; 57.3%
     - 0.44% of 111,021; 57.33%
   * - IR drop over both levels, VDD / VSS
     - 1.19% / 1.68%
     - 1.187% / 1.683%
   * - Power, top's whole run
     - 114.33 mW
     - 113.17 mW
   * - Idle ratio
     - 5.06%
     - 5.16%

Every timing, clock and level figure equals run release_1_0's. The power and the idle ratio move because each lane now counts with the full load of the lane bench's measured phase (6.382 mW in place of 6.527 mW; sign-off's note: "each txeq_lane counts with the 6.382 mW of its own run"), as ``runs/release_1_1.rst`` gives; the power is 1.0% under the recorded figure, inside the record's 2%. The routed pictures of the run (``build/txeq/reports/routed.png`` and ``build/txeq_lane/reports/routed.png``) have the same SHA-256 digests as the committed ``doc/images/txeq_routed_1_0.png`` and ``doc/images/txeq_lane_routed.png``.

Bad inputs and hand-off
-----------------------

The own scripts' bad inputs that need a build ran in this clone::

    flat_bad: 9 of 9 bad inputs failed as expected
    sims-bad: both bad inputs failed as expected
    handoff_bad: 6 of 6 cases ended as expected

The rest ran in the clean clone of the CI trial below, with ``make -k`` on 4 threads: ``signoff-bad`` (idle ratio and level figure cases, each failing as expected), ``sim-probes-bad`` (all three bad inputs failed as expected), ``check-targets-bad`` (19 of 19) and ``eco-decode-check-bad`` (the bad decode's assertion failed at step 2, as expected) passed; ``flat-timing-bad`` and ``sims-bad`` failed there for want of a lane sign-off run and a lane netlist, which that clone did not build, and passed here. ``make handoff-check`` read release 1.0's hand-off (28 lines in its manifest) and passed 4 of 4, with the top's function view at setup +147.9 ps and hold +13.2 ps at the SS view it reads.

CI trial
--------

``.ci/run`` ran on a clean clone of commit c9e5436 with an empty environment (``env -i`` with only ``PATH`` and ``CI_THREADS=5``) beside step 1, and passed in 1,070 s. Its longest steps were the ECO's function checks (839 s), the top's (516 s) and the lane's (231 s).

A second trial ran on commit 3e14858, whose changes after c9e5436 are records only, on a clean clone with an empty environment and no ``CI_THREADS``, so on all 15 threads as CI itself runs, with nothing else on the machine, and passed in 695 s; its longest steps were the ECO's function checks (399 s) and the top's (305 s).
