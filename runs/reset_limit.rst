Run reset_limit: the reset limit in the handshake block check's model
=====================================================================

The specification's Resets section now limits overlapping resets: while one reset is asserted, a second must not be released within four ``clk_fast`` cycles of the third being asserted. Without it, the clock generator forces the divide counter to 2 while the first synchronized forms of all three resets are asserted, and when that lasts only one or two edges, the edge that forces the counter can itself be a divided edge, so ``clk_qtr`` rises again two or three ``clk_fast`` cycles later. The generator's assertion ``quarter_spacing`` catches it. The RTL, the layout and the block check were not changed.

``make eco-block-check`` models ``clk_qtr`` with the generator and the reset control, and its reset pins are held only as long as the specification asks. The check therefore admits this input, and it leaves the generator's own assertions out. This run holds that model to the limit instead, with the generator's assertions kept, to see whether the limit as written is enough.

Setup
-----

All runs are at commit 041afc9, from the repository's top folder. The probe file ``tests/cases/reset_limit_assumptions.sv`` replaces the check's last line and adds the limit as assumptions for every order of the three pins: pin b is not released within ``LIMIT`` ``clk_fast`` edges of pin c's assertion while pin a is asserted. Pin a counts when it is asserted at the release or at the assertion, or, with ``AT_ASSERTION`` set to 0, at the release only. Each task runs alone in its own prefix::

    R=build/reset_limit
    mkdir -p $R
    head -n -1 eco/handshake_block_check.sv > $R/limit_check.sv
    cat tests/cases/reset_limit_assumptions.sv >> $R/limit_check.sv
    probe() { sed -e '/^chformal -assert -remove/d' -e "s#^read_verilog -formal -sv #&$2 #" \
              -e "s#eco/handshake_block_check.sv#$R/limit_check.sv#" eco/handshake_block_check.sby > $R/$1.sby; }
    probe limit4 "-DLIMIT=4"; probe limit1 "-DLIMIT=1"; probe release4 "-DLIMIT=4 -DAT_ASSERTION=0"
    sed -e '/^chformal -assert -remove/d' eco/handshake_block_check.sby > $R/open.sby
    sby -f --prefix $R/limit4 $R/limit4.sby prove
    sby -f --prefix $R/limit4c $R/limit4.sby cover
    sby -f --prefix $R/release4 $R/release4.sby prove
    sby -f --prefix $R/open $R/open.sby prove

``limit1.sby`` was run with its ``timeout`` raised from 600 to 1800 s (``sed -i 's/^timeout 600/timeout 1800/'``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Task
     - Result
     - Time
   * - no limit (``open``)
     - prove
     - FAIL, ``quarter_spacing`` at step 38
     - 2 s
   * - limit of 4 edges, pin a at the release or at the assertion (``limit4``)
     - prove
     - PASS, every assertion of the model
     - 203 s
   * - the same
     - cover
     - PASS, all four covers reached in 68 to 80 steps
     - 14 s
   * - limit of 1 edge, pin a at the release or at the assertion (``limit1``)
     - prove
     - PASS
     - 369 s
   * - limit of 4 edges, pin a at the release only (``release4``)
     - prove
     - FAIL, ``quarter_spacing`` at step 70
     - 25 s

The model without the limit fails as the README's open item gives it::

    summary:   failed assertion txeq_handshake_block_check.u_clock_gen.quarter_spacing at txeq_clock_gen.sv:133.3-134.110 step 38

In its trace, ``rst_qtr_n`` is held from power-up, ``rst_fast_n`` is released, and ``rst_half_n`` is released in the ``clk_fast`` cycle before ``rst_fast_n`` is asserted again. ``clk_qtr`` then rises twice three ``clk_fast`` cycles apart. The limit forbids that input. The README's earlier item and the run record release_1_2b described this failure as ``rst_fast_n`` asserted again three edges after its release, with ``clk_qtr`` edges two ``clk_fast`` edges apart. In this run, ``rst_fast_n``'s release and its new assertion are about eight ``clk_fast`` cycles apart, and the ``clk_qtr`` edges three cycles apart.

With the limit, and the third pin counted at the release or at the assertion, the model holds ``half_spacing``, ``quarter_spacing`` and ``block_holds`` at a window of 4 edges and at a window of 1. The covers show that the assumptions still let each reset register change late and a handshake follow a release. The first run of ``limit1`` ran beside five other jobs and stopped at the 600 s timeout without a verdict. The second run, beside one other, passed in 369 s.

Counted at the release only, the limit is not enough. In the ``release4`` trace, ``rst_qtr_n`` is released while the other two pins are high, and ``rst_fast_n`` and ``rst_half_n`` are asserted together half a ``clk_fast`` cycle later. ``clk_qtr`` then rises twice three ``clk_fast`` cycles apart::

    summary:   failed assertion txeq_handshake_block_check.u_clock_gen.quarter_spacing at txeq_clock_gen.sv:133.3-134.110 step 70

Read strictly, the specification's sentence applies to a release made while another reset is asserted, so it leaves this input allowed. The README lists it as an open item.

Not run
-------

No simulation of the design was made for the limit. The probe is not part of ``make ci`` or ``make signoff-eco``, and it covers only the clock generator, the reset control and the handshake block, in function mode. The block check's own prove, cover and bad tasks were run again at this commit (``make eco-block-check eco-block-check-bad``) and passed.

CI
--

``.ci/run`` on a clean clone of commit 3421d3c, with an empty environment on all 15 threads, passed its 14 steps in 779 s, the block check and its bad block among them.
