Release 1.2, first release run
==============================

Run release_1_2b later signed release 1.2 off, with the bound that this record asks for (``runs/release_1_2b.rst``).

Release 1.2 keeps release 1.1's malformed packet count and makes the packet port take a word, or advance a response, only on a handshake that the pins show, from the asynchronous assertion of ``rst_qtr_n`` until the port's own reset has acted. Both changes are made as one ECO on release 1.0's routed top, with the clock trunk held. This run did not end within the working time, so release 1.2 is not signed off.

The fault and the mend
----------------------

Before the mend, ``accept = pkt_in_valid_i && ready_q`` drove the port's state machine, header, tap write data, word index and command registers, and only the pin ``pkt_in_ready_o`` was gated by the three forms of the quarter-rate reset. The port's own reset acts one or two ``clk_qtr`` edges after the fall, so a word that the source held across the fall was taken on an edge where the pins showed ready low. The response had the same form, ``out_valid_q && pkt_out_ready_i``. The patch gates ``accept`` and the response's ready with the same three forms (``eco/rtl.patch``).

The ECO builds the same logic on release 1.0's routed top with four cells (``eco/handshake_gate.sv``, two inverters and two AND4 gates) that read the inverted outputs of the synchronizer's last stage, ``qtr_stage_q[1]`` and the ``clk_qtr`` reset register, and it moves every load of ``pkt_in_valid_i``'s and ``pkt_out_ready_i``'s nets behind them (8 and 4 loads). The count's cone, copied from the reference netlist, now has the synchronizer's output net as a leaf.

The test
--------

Bench run ``reset_qtr`` ends with the test ``reset_qtr_word``, written from the specification: a ``TAP_SWITCH``, a ``CAPTURE_ARM`` and the ninth word of a ``TAP_WRITE`` are held on the pins across the fall of ``rst_qtr_n``, 3/8 of a period into each ``clk_fast`` cycle of a ``clk_qtr`` period, up to the first ``clk_qtr`` edge at least 1,600 ps after the fall and, in a second case, to the edge after it. Built alone on each RTL (Verilator, ``+test=reset_qtr_word``):

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - release 1.1 (before the mend)
     - ``BENCH FAIL`` at the first case. Run case by case, all 24 cases fail: the outputs show set 25 after a ``TAP_SWITCH``, ``STATUS`` reads ``4000001b`` (armed) after a ``CAPTURE_ARM``, and ``TAP_READ`` returns the new word after a ``TAP_WRITE``.
   * - release 1.2 (mended)
     - ``BENCH PASS``, 22,007 checks in about 5,550 cycles, 5 to 6 s

Sign-off allows 12 bench runs, so the test runs inside ``reset_qtr`` (8.3 s with it). The function checks of the patched sources (``signoff run signoff/txeq_eco.toml --only lock,design,bench,coverage,mutants -j 5``) passed: bench 16 of 16, coverage 100% of lines and branches, and every drawn mutant caught (96.7% of all and 95.0% of control mutants by the design's own bench alone). The decode proof passed on the mended port with the decode reading the handshake at the pins, and its bad decode still failed on ``decode_matches``.

How it ran
----------

The top's flow of release 1.0 and the lane's flow ran first, from a clean clone of commit 8a1fc2d under ``/var/cache`` (run release_1_2_base): ``make lane-finish THREADS=10`` (925 s) and then ``make top-route-all THREADS=10`` (9,012 s, 09:16 to 11:46 UTC). The top's detailed route took 63 minutes and release 1.0's own ECO route 42, on a machine that ran the function checks, the lane's release runs and two testbench builds beside it for the first hour.

Run release_1_2 used a clean clone of commit 9c24c1b, whose release 1.0 and lane inputs equal those of 8a1fc2d. Its ``build/`` was seeded with run release_1_2_base's ``build/txeq`` and ``build/txeq_lane``, every file given one date so that make judges by the content stamps alone; ``make lane-finish top-route-all`` then found both up to date and rebuilt nothing. In that clone:

1. ``signoff run signoff/txeq_lane.toml --release -j 2 --out build/release/txeq_lane`` and the same with ``--seed 2``, side by side from 09:51 to 10:25 UTC, with the clone at commit a9fc58a and the lane's build alone in it (the two later commits change only the ECO's files and the documents): ``SIGNOFF PASS txeq_lane: 28 passed`` both times, all 50 mutants caught in each draw, and the lane's figures equal to release 1.1's.
2. ``make signoff-eco THREADS=14 SIGNOFF_ECO_FLAGS="--release --record"`` from 11:54 UTC, so that the top's whole run is also its release run and writes its figures.

The ECO
-------

``make signoff-eco``'s summary (``build/signoff_eco_steps/summary.txt``)::

    lane-finish    pass      6 s
    signoff-lane   pass    512 s  SIGNOFF PASS txeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    top-route-all  pass     12 s  cmp -s build/txeq/reports/power_sources.toml signoff/txeq.sources.toml || cp ...
    eco            pass   6598 s  eco_lists: 90 cell added, 0 cell resized, 0 cell moved, 0 cell removed, 347 net rerouted
    signoff-eco-top FAIL      2 s  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The insertion placed 86 cells (``eco_insert: 86 cells added (6 flops, 80 gates), 112 nets touched``). The repair before the route added one cell in the function view at FF and three hold buffers in the shift view, and none at SS. The first route held the nine trunk nets (664 shapes) and routed 142 nets. It stopped at its iteration limit with one short on M2 between ``_00165_`` and ``_04850_``, whose two nets lost their wires, and the second round routed them to 0 violations. ``eco_release: 9 trunk nets released with their wires unchanged``. The repair on the extracted route changed nothing at SS, at FF or in shift, so no route followed it. Release 1.1's ECO inserted 81 cells and added 4 hold buffers, and its list gave 358 nets with the trunk routed again and 359 with it held. Among this run's 347 nets are ``clock_branch_packet`` and four ``clock_leaf`` nets; which nets the router moves differs from run to run, and the lists were not compared net by net. The routed top is in ``doc/images/txeq_routed.png``.

The ECO step took 6,598 s on 14 threads, against 3,032 s on 10 threads in run release_1_1. The route's first round took about 90 minutes.

Sign-off
--------

Sign-off refuses ``--record`` together with ``--release``, so the top's whole run ended in ``SIGNOFF ERROR`` in 2 s, and the steps after it failed for want of its output. The run was stopped, and the top's whole run was started on its own in the same clone at 13:56 UTC (``signoff run signoff/txeq_eco.toml -j 14 --record``). ``SIGNOFF_ECO_FLAGS`` now takes ``--record`` alone (commit ab19772).

That run failed setup::

    FAIL  slack        41 of 42 items passed, 142 s
            fail setup/func/SS: -0.28777 ns (at least 0), u_reset_control.qtr_stage_q[1]$_DFF_P_/QN to
            u_packet_port.response_data_q[27]$_SDFFE_PP0P_/D; 146 of 9752 endpoints miss, by 21.1 ns in all

The five worst paths of ``timing/func/SS/setup.rpt`` all start at ``qtr_stage_q[1]``, a ``clk_fast`` register, and run through ``eco_handshake_gate_1`` and ``eco_handshake_gate_2`` (an AND4x1 with 9 loads and 178 ps of slew) into the port's decode and the response register, which a ``clk_qtr`` edge takes one ``clk_fast`` period after the launch. Hold met in every view, and placement, structure, electrical, crossings, frozen (9 of 9), equivalence (6 of 6), LVS, clocks, exceptions, constrained and sdc passed.

The cause is in the mend's form, not in the ECO. The pin's handshake block reads the same two ``clk_fast`` registers, and the constraints bound those paths to the pins by one ``clk_qtr`` period, because a change of either register never changes the pins. With the reset held for the 8 ``clk_qtr`` edges that the specification asks, the asynchronous form is already high when ``qtr_stage_q[1]`` enters reset, and the port's ``clk_qtr`` reset register is still high when either of them leaves it. The same holds for the paths that the mend adds into the port's registers, but the constraints give them one ``clk_fast`` period, and the port's decode behind ``pkt_in_valid_i`` was built for the 2.4 ns that the packet input budget leaves. The next run needs an exception of one ``clk_qtr`` period from these two registers into the packet port's registers, with an assertion or a proof that ``handshake_blocked`` is high on every ``clk_qtr`` edge at which either register has changed since the edge before, and scoped so that release 1.0's constraints, in which no such path exists, stay as they are.

The run ended at 14:29 UTC (2,076 s) with ``SIGNOFF FAIL txeq_eco (not signed off): 29 passed; failed: slack``. Every other check passed, gatesim (24 of 24), bench (16 of 16), coverage, mutants, power, IR, DRC, routing, levels and goals (7 of 7, within the ECO's budget) among them. Worst hold was +9.4 ps, and power 113.17 mW. ``record`` wrote 21 figures to the clone's ``runs/signoff.csv``, which were not committed, since the run failed.

What was not run
----------------

- The top's whole sign-off on the ECO's layout failed on slack alone, and its ``--release`` run, the idle ratio, the flat timing, the level figures and the reset simulation on the ECO's layout were not run. ``make sim-scan-lane-eco`` (27 s), ``make sim-scan-top-eco`` (375 s) and ``make eco-decode-check`` passed on the ECO's layout and sources, one thread each, beside the sign-off run.
- No hand-off was collected for release 1.2, and the integration notes' tables are still those of run release_1_1.
- A CI trial on commit a68f65d (``CI_THREADS=5``, beside the sign-off run) had passed 5 of its 12 steps, the top's and the lane's function checks among them, when this record was written. Its other steps were still running. The function checks that CI runs on the patched sources had passed in run function_1_2.
