Bench mutant survivors
======================

The mutant checks were run at both levels, at the default draw and with ``--seed 2``, first on commit 2d19a7b (3 cores) and again on commit fbcf22d (4 cores). The top's draws left ten survivors and the lane's two. Each survivor was either given a test that kills it or traced to a reason why no port shows it.

Changes to the bench
--------------------

The bench had no run with ``test_mode`` set, so an inverted ``scan_clk`` at the root mux (top, seed 2, mutant 15) survived. The new run ``+test=scan_clock`` loads the vector set on ``clk_fast``, switches the root mux while both clocks are low, and feeds the 320 vector words on a 5.0 ns ``scan_clk`` with ``scan_en`` low and ``clk_fast`` still running. It compares all 640 output cycles with the reference model's vectors, and it fails when ``dac_*_o`` changes at any time other than a ``scan_clk`` rising edge. On mutant 15 it fails with::

    BENCH FAIL dac lane 0 changed at 427.125 ns, 2.500 ns after the last scan_clk rising edge (test scan_clock, cycle 427, 427.125 ns)

A quarter-rate reset raised the squelch copy on the third ``clk_fast`` edge after ``rst_qtr_n`` fell, but the bench allowed 16 edges there, so a copy that waits for the retimed reset (top, seed 2, mutant 99) survived. The specification (Squelch) now gives the edge, and the quarter reset run asserts the reset in traffic at each ``clk_qtr`` phase and expects the squelch code from the fourth edge. On mutant 99 it fails with::

    BENCH FAIL dac e2ebf4d8 e6c9f8de 1cef2d0d 45f94000 05061515 07fa0d29 1f1d080f 1804fe1b, expected the squelch code, lane 0 matches window 0 of the word taken 6 edges earlier (test reset_qtr, cycle 574, 573.750 ns)

A tap branch gate stuck open (top, seed 2, mutant 105) moves a load's shadow writes three edges early. Yosys merges the four equal ``tap_enable_q`` bits into one register, so all four branches open. The taps run now releases ``rst_fast_n`` four edges after a ``TAP_LOAD`` is taken, so that the lanes leave reset during the load's shadow writes. The good design takes the set on the last two writes, and the mutant writes only inside the reset and keeps the zero set, so after the switch::

    BENCH FAIL dac 00000000 00000000 00000000 00000000 00000000 00000000 00000000 00000000, expected 7fd9a134 7f633241 8094fee0 80808080 80808014 80bd80ec cd803280 d7808080 (test taps, cycle 3155, 3154.750 ns)

Lane probes
-----------

A lane's ``dac_o`` during its reset and its gated clock while idle never reach the top's ports. The testbench built with ``TXEQ_LANE_PROBES`` reaches into the eight lane instances. At every lane it steps a model of the lane's reset and valid registers on the lane's own clock edges and checks ``dac_valid_o`` always and ``dac_o`` from the reset until a loaded set is switched in, as the specification (Resets) now states. In the idle run it fails on any lane clock edge from the 27th edge after squelch. It counts the lane clock edges before squelch, so a probe that sees no clock fails. The design check forbids such references in the design's own bench, and the top's mutant runs flatten the lanes into one netlist, in which the probe build cannot be compiled. The probe build therefore runs in three places: as an extra bench at the lane level, where the lane is kept whole, as ``make sim-probes`` on the RTL, and as ``make sim-probes-bad`` on three RTL copies with a fault planted, which CI runs. ``make sim-probes-bad`` ran once, on the bench of commit 0ff2187, and the faults failed as follows::

    lane gate YQ with its test enable inverted (mutant 9):   BENCH FAIL lane 6 clock has an edge 27 cycles after squelch, with the branch idle (test idle, cycle 507, 506.750 ns)
    lane enables stuck high (mutant 91):                      BENCH FAIL lane 0 clock has an edge 27 cycles after squelch, with the branch idle (test idle, cycle 507, 506.750 ns)
    lane output register without its reset:                  BENCH FAIL lane 0 dac_o is 7f7f7f7f in reset with the cleared taps, expected 0 (test reset_fast, cycle 4, 3.750 ns)

At the lane level the extra bench kills both lane survivors::

    mutant 25, dac_q reset bit 14 inverted:    BENCH FAIL lane 0 dac_o is 00004000 in reset with the cleared taps, expected 0 (test idle, cycle 5, 4.750 ns)
    mutant 101, dac_valid_q reset lost:        BENCH FAIL lane 0 dac_valid_o is 1 in reset, expected 0 (test idle, cycle 5, 4.750 ns)

Survivors that remain
---------------------

Mutants 9, 11 and 91 of the top leave a lane or gearbox branch gate open while idle. The lanes' inputs do not move while idle, because the gearbox sends no valid window and the tap read registers change only for a load or read, and a load or switch opens the lane gate anyway. An open gearbox gate lets the window register swap between the windows of its last word, with its valid bit low and the lanes' gate closed. Neither changes a port, so only power differs. The probes catch 9 and 91 on the planted copies above, but they cannot run in the top's mutant runs, and they do not watch the gearbox clocks.

Mutants 8 and 106 of the top make capture control read the SRAM on both ``clk_half`` edges of one read request. A read is issued only while capture is disarmed, so no write comes between the two reads, and the second read returns the entry that the response register has already taken. Mutant 18 sets bit 10 of the active register's reset value, Booth digit 0 of product 2, so that the set after a reset holds a tap of 1 instead of 0. With 8-bit samples, (x + 128) shifted right by 8 is 0 for every x, so the outputs are those of the all-zero set, and the next switch overwrites the register. Mutant 98 holds ``tap_read_q`` high, so the tap read register of the addressed tributary reloads from its SRAM on every ``clk_qtr`` edge. The SRAM's output changes only on an access, and each use of that register (the shadow writes of a load, the words of a TAP_READ response) follows its own load with no access in between, because the packet port runs one command at a time. These four change no output.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Survivors at 2d19a7b
     - Survivors now
     - Caught, all / control
   * - top, default
     - 9, 91
     - 9, 91
     - 29 of 30 / 19 of 20, unchanged
   * - top, seed 2
     - 8, 11, 15, 18, 98, 99, 105, 106
     - 8, 11, 18, 98, 106
     - 27 of 30 / 18 of 20, from 26 / 16
   * - lane, default
     - 25
     - none
     - 30 of 30 / 20 of 20, from 29 / 20
   * - lane, seed 2
     - 101
     - none
     - 30 of 30 / 20 of 20, from 30 / 19

The verdict lines of the last runs were::

    top, default draw (--only design,bench,coverage,mutants)
    PASS  design       14 of 14 items passed, 23 s
    PASS  bench        16 of 16 items passed, 371 s
    PASS  coverage     4 of 4 items passed, 427 s
    PASS  mutants      2 of 2 items passed, 742 s
            note: survivor 9 (all): rtl/txeq_clock_gate.sv:10: u_clock_gen.u_gate_capture_xi.test_enable_i inverted at pin SE of u_clock_gen.u_gate_lane_yq.u_icg
            note: survivor 91 (control): rtl/txeq_clock_gen.sv:180: 'active || fast_reset' stuck at 1 in 'active || fast_reset || lane_work', in the logic of u_clock_gen.lane_enable_q
    SIGNOFF PARTIAL txeq (not signed off): 4 passed; not run: lock, gatesim, size, ...

    top, --seed 2 (--only mutants)
    PASS  mutants      2 of 2 items passed, 495 s
    SIGNOFF PARTIAL txeq (not signed off): 1 passed; not run: lock, design, bench, ...

    lane, default draw (--only design,bench,coverage,mutants)
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        15 of 15 items passed, 700 s
    PASS  coverage     3 of 3 items passed, 717 s
    PASS  mutants      2 of 2 items passed, 718 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL txeq_lane (not signed off): 4 passed; not run: lock, gatesim, size, ...

    lane, --seed 2 (--only mutants)
    PASS  mutants      2 of 2 items passed, 290 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL txeq_lane (not signed off): 1 passed; not run: lock, design, bench, ...

    make sim-probes: sim_probes: PASS 4 runs
    make sim-probes-bad: sim-probes-bad: all three bad inputs failed as expected

The twelve bench runs take 3.1 s together at the top (2.9 s at the lane level), against 40 s, and the top's coverage stays at 100% of lines and branches. ``gatesim`` was not run, because this clone holds no synthesized or final netlist, so the scan_clock run has not yet run on a netlist, and ``make ci`` was not run as a whole. The lane probes' kills count only at the lane level and not at a release, and the lane level's own bench alone still misses mutants 25 and 101.

Lane bench and gate probes (release 1.1)
----------------------------------------

Two benches answer the survivors above. The lane now has a testbench at its own ports (``tb/txeq_lane_tb.sv``), driven from the reference model's lane vectors (``model/make_lane_vectors.py``) and checking ``dac_o`` and ``dac_valid_o`` on every edge, through and after each reset and in mid-traffic. It is the lane's main bench. The top gained a gate probe build of its testbench (``tb/txeq_gate_probes.svh``, define ``TXEQ_GATE_PROBES``), with a probe bound to every clock gate cell that fails on an edge of a branch gate while the block is squelched, drained and idle, and on a missing edge where the branch runs. It is an extra bench, so it counts in the mutant and coverage checks of an ordinary run and not in a ``--release`` run.

The mutant runs, each in an output folder of its own at the commits that added the benches:

.. list-table::
   :header-rows: 1

   * - Run
     - Caught (all, control)
     - Survivors
   * - lane, default draw, lane bench
     - 30 of 30, 20 of 20, all by the lane's own bench
     - none; mutant 25 is caught by the ``reset`` run
   * - lane, ``--seed 2``, lane bench
     - 30 of 30, 20 of 20
     - none; mutant 101 is caught by the ``taps`` run from signoff's random start, and by the mid-traffic resets of ``reset`` and ``random`` on a planted copy
   * - top, default draw, with gate probes
     - 30 of 30, 20 of 20 (96.7% and 95.0% by the top's own bench alone)
     - none; the probes catch mutants 9 (lane YQ gate test enable inverted) and 91 (lane enable held on)
   * - top, ``--seed 2``, with gate probes
     - 28 of 30, 18 of 20
     - 8, 18, 98 and 106, as above; the probes catch mutant 11 (gear YQ gate test enable inverted)

At a ``--release`` run of the top, the probes do not count, so mutants 9 and 91 still survive the top's own bench there. At the lane, the own bench catches both 25 and 101, so a lane release run no longer rests on the probes. Hand-planted faults fail the new benches: lane faults 25 and 101 in a scratch copy of ``rtl/txeq_lane.sv``, and in the top an inverted gear XI test enable, capture enables reduced to ``half_tick``, an open lane YQ gate and a capture enable without ``capture_work``.
