The ECO with the clock trunk held, under a whole sign-off
=======================================================

Run eco_1_1_held made release 1.1's ECO with the clock trunk held (``ECO_HOLD_TRUNK=2``) but had only sign-off's clocks and slack checks, so release 1.1 kept the trunk routed again (``runs/release_1_1_eco.rst``, section Clock trunk). Run eco_1_1_held_full gives that layout the ECO's whole sign-off and every own script, as ``make signoff-eco`` runs them, so that the next change can take the hold as its default on a measured footing.

How it ran
----------

On a copy of run release_1_0_check's clone of commit c9e5436, taken with its build once release 1.0's top was routed (``build/txeq`` and ``build/txeq_lane`` as ``make signoff THREADS=10`` left them, the lane's whole sign-off run among them), beside that run's top sign-off::

    make signoff-eco THREADS=4 ECO_HOLD_TRUNK=2 \
      SIGNOFF_ECO_STEPS="eco signoff-eco-top flat-timing-eco idle-ratio-eco level-figures-eco \
        sim-scan-lane-eco sim-scan-top-eco sim-reset-eco eco-decode-check"

It began at 21:50 UTC and ended with exit status 0 after 8,662 s. The steps of release 1.0's flow and the lane's sign-off were those of run release_1_0_check, which passed, so this is not a one-go clean run. The target's own summary::

    eco            pass   5323 s  eco_lists: 85 cell added, 1 cell resized, 0 cell moved, 0 cell removed, 359 net rerouted
    signoff-eco-top pass   2659 s  SIGNOFF PASS txeq_eco: 31 passed; not applicable: antenna, rebuilt, faults
    flat-timing-eco pass    252 s  flat_timing: PASS (0 misses, 0 errors), figures in build/flat_eco/txeq/flat_timing.json
    idle-ratio-eco pass    226 s  SIGNOFF PARTIAL txeq_eco (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants
    level-figures-eco pass      4 s  9 passed, 0 failed
    sim-scan-lane-eco pass      8 s  4 passed, 0 failed
    sim-scan-top-eco pass    171 s  40 passed, 0 failed
    sim-reset-eco  pass     18 s  49 passed, 0 failed
    eco-decode-check pass      1 s  SBY  0:13:58 [build/txeq_eco/decode_check_cover] DONE (PASS, rc=0)

The ECO
-------

The first route held the nine trunk nets (664 shapes) and went from 1,561 violations after its first iteration to 0 after its twelfth, in 44:15 on 4 threads, as run eco_1_1_held's did; the release then found the nine trunk wires unchanged. The repair on the extracted route sized one cell at SS for a slew miss (5 nets), added no buffer in the function view at FF or in the shift view, and the route after repair held the trunk again and routed the 5 nets to 0 violations in four iterations (70, 3, 1, 0) in 34:02, after which the trunk was again released unchanged.

Sign-off
--------

``signoff run signoff/txeq_eco.toml`` with the configuration as committed, so ``record`` compared with the rows of run eco_1_1_record, made with the trunk routed again, and passed (23 of 23). ``frozen`` passed 9 of 9 and ``goals`` 7 of 7, with sign-off's figures ``cells_added`` 85, ``cells_moved`` 0, ``cells_removed`` 0, ``cells_resized`` 1 and ``nets_rerouted`` 360.

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_1 (trunk routed again)
     - eco_1_1_held_full (trunk held)
   * - ``nets_rerouted``, sign-off; the ECO's own list
     - 361; 358
     - 360; 359
   * - Setup, SS, function
     - +147.9 ps
     - +147.9 ps
   * - Hold, worst: function FF / shift FF
     - +9.4 / +9.4 ps
     - +9.4 / +8.4 ps
   * - Insertion, flat SS: ``clk_fast`` / ``clk_half`` / ``clk_qtr`` top registers; lane registers
     - 333.3 / 341.8 / 349.4 ps; 368.5 ps
     - 333.4 / 341.9 / 349.5 ps; 368.7 ps
   * - Skew, flat SS: ``clk_fast`` / ``clk_half`` / ``clk_qtr`` / ``scan_clk``
     - 77.0 / 54.3 / 77.6 / 96.7 ps
     - 77.0 / 54.3 / 77.6 / 96.7 ps
   * - Flat hold, FF, function and shift
     - +9.4 ps
     - +9.41 ps
   * - Idle ratio; IR drop VDD / VSS
     - 5.17%; 1.188% / 1.683%
     - 5.17%; 1.188% / 1.683%
   * - Power, top's whole run
     - 113.17 mW
     - 113.17 mW

With the trunk held, the flat insertion delays are release 1.0's again (run release_1_0_check: 333.43, 341.89 and 368.65 ps), since ``u_clock_gen.clk_root`` keeps its wire. The worst hold in shift at FF is 1.0 ps lower, as in run eco_1_1_held, and still positive. Sign-off's net count falls by one, the clock root, while the ECO's own list rises by one; the nets behind that were not compared one by one, since release 1.1's build was not at hand on this machine. The routed picture differs from the committed one of release 1.1 and was not committed.

Outcome
-------

The trunk's hold gives a layout that passes the ECO's whole sign-off and every own script, with every start cell in place and every trunk wire kept. Release 1.1 stays as signed off (run release_1_1, trunk routed again, ``ECO_HOLD_TRUNK := 0``): a clean ``make signoff-eco`` with the hold as its default, with the release runs after it, takes about three hours on this machine and could not end within the working time left. The hold goes in as the default at the next change, which then needs its own clean run and records its own sign-off rows.
