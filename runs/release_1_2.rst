Release 1.2, first release run
==============================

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

The run was still in the ECO's first route when this record was written.
