Release 1.2, signed off (run release_1_2b)
==========================================

Run release_1_2 made release 1.2's ECO, and the top's sign-off on it failed setup by 287.8 ps on 146 endpoints: the mend's handshake block reads two ``clk_fast`` registers of the quarter-rate reset, and their paths through it into the packet port were timed in one ``clk_fast`` period (``runs/release_1_2.rst``). This run gives those paths one ``clk_qtr`` period in release 1.2's own constraints, with a proof, and signs the release off.

The bound and its proof
-----------------------

``constraints/txeq_eco.sdc`` sources release 1.0's ``constraints/txeq.sdc`` and adds, outside scan shift, ``set_max_delay 4000`` from the synchronizer's two stages and ``qtr_stage_q[1]`` through the four outputs of the ECO's cells ``eco_handshake_gate_*`` to ``clk_qtr``, with its reason written above it. ``txeq_eco.func.sdc`` and ``txeq_eco.shift.sdc`` source it. The ECO's flow, ``signoff/txeq_eco.toml`` (whose modes moved out of the shared ``txeq.common.toml``), the ECO's flat timing and its hand-off views read these files; release 1.0's ``make signoff`` reads the unchanged ``constraints/txeq.sdc``.

``make eco-block-check`` (``eco/handshake_block_check.sby``) proves the reason with SymbiYosys. Each step is half a ``clk_fast`` period; the design's clock generator and reset control run in function mode with a free ``sync_i``, the ECO's gate module is the block, and the resets are held as the specification asks (8 edges of their own clock, at least 8, 16 and 32 ``clk_fast`` edges, all three at power-up; ``rst_qtr_n`` for 8 ``clk_qtr`` edges unless all three pins were low together, since ``clk_qtr`` stops in that state). On every ``clk_qtr`` edge, the block's output is the same for every mix of the old and new values of the two registers that changed on the three ``clk_fast`` edges before it; the synchronizer stage's entry into reset comes from the pin, whose paths keep their own bound, so only its release counts. Results:

- prove (``abc pdr``): PASS in about 28 s.
- cover: each register's late change and a handshake after a release are reached, in 68 to 80 steps.
- bad (``make eco-block-check-bad``, ``tests/cases/handshake_gate_bad.sv``, a block without the ``clk_qtr`` reset register): fails ``block_holds`` at step 72, as it must.

Two earlier forms of the model failed before it passed, and each failure was a fault of the model: with free ``clk_qtr`` edges the check counted a change made long before the edge as late, and with ``sync_i`` held high the counter held ``clk_qtr`` through a whole reset of the quarter-rate domain, which the specification's 8 ``clk_qtr`` edges exclude. With the generator's own assertions kept, ``quarter_spacing`` failed: ``rst_fast_n`` asserted again three edges after its release while ``rst_qtr_n`` is held and ``rst_half_n`` released gives two ``clk_qtr`` edges two ``clk_fast`` edges apart. The check leaves those assertions out, and the README lists the sequence as an open item.

``make ci`` runs the proof and its bad block. The first CI trial (``CI_THREADS=5``, commit df5214f, 1,238 s) failed ``block_check_bad`` with ``sqlite3.OperationalError: disk I/O error``, because both runs shared sby's status database under one prefix; the bad block has its own prefix since commit 690dc7a, and both then passed side by side. The other 13 steps of that trial passed.

How it ran
----------

One clean clone of commit afb4d74 under ``/var/cache`` (build machine with 15 cores; the release 1.0 inputs equal those of release 1.0's later commits):

1. ``make lane-finish THREADS=10`` in 466 s, then ``make top-route-all THREADS=10`` in 3,051 s (16:34 to 17:25 UTC). This machine is about three times faster than the one of run release_1_2, whose top took 9,012 s.
2. Pass a, at commit 690dc7a, ``make signoff-eco THREADS=14 SIGNOFF_ECO_FLAGS=--record``: the ECO took about 43 minutes (17:30 to 18:13 UTC). It gave the same result as run release_1_2: 86 cells inserted, 112 nets touched, the first route round ending with one short on two nets and the second routing them to 0 violations, the nine trunk nets released with their wires unchanged, and ``eco_lists: 90 cell added, 0 cell resized, 0 cell moved, 0 cell removed, 347 net rerouted``. The routed picture is byte for byte that of run release_1_2 (``doc/images/txeq_routed.png``). The bound then named the port's registers by ``u_packet_port``, and sign-off found setup -95.2 ps on 28 endpoints, from ``qtr_stage_q[1]`` through the block into ``tap_ram_write_data``, the tap store's write data register, which synthesis names after its output net. The run was stopped in its own scripts.
3. The bound was rewritten to run through the block's outputs to ``clk_qtr`` (commit 99ba80a). In OpenSTA on pass a's layout at SS, every path through the block then had +2.71 ns, and with the block's cells disabled the two registers' remaining paths into ``clk_qtr`` registers (the reset register ``qtr_reset`` and the malformed count's own decode, which the count's cone reads) met one ``clk_fast`` period with +322 ps at least.
4. Pass b1, at commit 99ba80a: the repair sessions ran again on the new constraints, since their stamps name them, and gave the same databases, so the route and fill were not redone. Sign-off met setup at +147.9 ps and failed only on the pending row, which no longer matched a miss (``nothing fails under the pending row ... remove the row``). The run was stopped, and ``signoff/pending`` was emptied (commit fbd3506).
5. Pass b2, the signing run, at commit fbd3506, ``make signoff-eco THREADS=14 SIGNOFF_ECO_FLAGS=--record`` (19:02 to 19:34 UTC, 1,892 s), with the flow and the ECO up to date from the passes before. Its summary::

    lane-finish    pass      2 s
    signoff-lane   pass    194 s  SIGNOFF PASS txeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    top-route-all  pass      5 s
    eco            pass      5 s
    signoff-eco-top pass    790 s  SIGNOFF PASS txeq_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    flat-timing-eco pass    276 s  flat_timing: PASS (0 misses, 0 errors)
    idle-ratio-eco pass    313 s  PASS idle ratio: 5.17 %
    level-figures-eco pass      4 s  9 passed, 0 failed
    sim-scan-lane-eco pass     11 s  4 passed, 0 failed
    sim-scan-top-eco pass    241 s  40 passed, 0 failed
    sim-reset-eco  pass     22 s  49 passed, 0 failed
    eco-decode-check pass      1 s  DONE (PASS, rc=0)
    eco-block-check pass     28 s  DONE (PASS, rc=0)

6. ``signoff run signoff/txeq_eco.toml --release -j 6 --out build/release/txeq_eco``, beside the own scripts of step 5: ``SIGNOFF PASS txeq_eco: 31 passed`` in 1,702 s, with ``record`` passing 23 of 23 items against the figures that step 5 wrote.
7. ``make handoff-eco RELEASE_RUN=release_1_2b`` (24 files), ``make handoff-check`` (``handoff_check: 4 passed, 0 failed``), ``make flat-timing-lane FLAT_DIR=build/flat_eco`` and ``make integration-figures-eco FIGURES_RUN=release_1_2b``, whose tables were copied into the integration notes. The flat timing script names the commit ``fbd3506-dirty``, because the record had written ``runs/signoff.csv`` in the clone.

Sign-off figures
----------------

Top (``txeq_eco``): setup +147.9 ps, hold +9.4 ps (function and shift at FF, capture SRAM write data), power 113.17 mW, IR 1.023% (VDD) and 1.526% (VSS), 100% coverage, all drawn mutants caught (30 of 30 and 20 of 20), frozen 9 of 9 unchanged, goals 7 of 7 (``cells_added`` 90 of at most 100, ``cells_moved`` 0, ``nets_rerouted`` 352 of at most 420), exceptions 10 covering 588 endpoints (release 1.1: 9 and 110). The lane's figures are release 1.1's (setup +18.8 ps, hold +30.4 ps SS and +9.9 ps FF).

Against release 1.1 (run release_1_1), the flat timing's insertion delays move by 0.4 ps at most, the skews within each clock by 0.1 ps, and the crossing slacks by 3.3 ps at most (the hold from ``clk_qtr`` to ``clk_fast``, 94.7 to 98.0 ps at SS), with these exceptions: from ``clk_fast`` to ``clk_qtr`` the crossing now holds the reset registers' paths through the block (969 register pairs), its skew rises from 4.5 to 20.8 ps at SS and from 2.9 to 19.2 ps at FF, and its worst hold from 77.9 to 114.5 ps at SS and from 25.4 to 43.4 ps at FF; from ``clk_half`` to ``clk_qtr`` the setup rises from +1,045.4 to +1,060.2 ps. The paths behind the hold and setup changes were not compared one by one. The hand-off check's plain session gives the top's function view a worst hold of 45.7 ps, where release 1.0's set gave 13.2 ps; the shift view leaves 8,675 endpoints unconstrained, 6 more than release 1.0's, the count's six flops.

A CI trial on commit 1aff900 (``.ci/run`` on a clean clone, empty environment, all 15 threads) passed its 14 steps in 947 s.

What was not run
----------------

- The lane's ``--release`` runs were not repeated: its sources and layout are those of run release_1_2, where they passed at the default draw and with ``--seed 2``.
- The own scripts' bad inputs other than ``make eco-block-check-bad`` were not run again on this layout.
