# Findlay-TXEQ

Findlay-TXEQ is the AMUX DAC precompensation block of a coherent optical transmitter. Each of the four tributaries (XI, XQ, YI, YQ) drives an analog selector that interleaves two sub-DACs, and the block filters each tributary with a 2x2 polyphase MIMO FIR so that the selector's crosstalk, clock feedthrough and imaging are undone before the sub-DACs. It computes 32 sub-DAC samples per 1.0 GHz cycle for one slice of the parallel datapath, and the chip places 16 blocks abreast. The block is eight hardened lane partitions (`txeq_lane`) and a top level (`txeq`) with the input gearboxes, a tap store and a capture buffer in eight SRAMs, a packet port for configuration and a clock generator that makes the 500 MHz and 250 MHz clocks with its own clock gates. It is implemented in ASAP7 with OpenROAD.

![Routed top level](doc/images/txeq_routed.png)

The routed top of release 1.2's ECO (197.91 x 395.82 um), drawn by `flow/scripts/top_routed_picture.tcl` from `build/txeq_eco/final.odb` of run release_1_2b, with the eight lanes, the tap SRAMs beside them and the capture SRAMs at the west edge. The routed lane is in `doc/images/txeq_lane_routed.png`, release 1.0's top in `doc/images/txeq_routed_1_0.png` and release 1.1's in `doc/images/txeq_routed_1_1.png`.

There are three releases:

- Release 1.0 is commit 87e901e, and it is signed off. One `make signoff THREADS=10` from a clean clone of that commit (run release_1_0) ran in one go in 12,696 s, gave SIGNOFF PASS at both levels, and every own script passed. `signoff run --release` then passed at both levels, and the hand-off views were collected and checked (`runs/release_1_0.rst`). `make signoff` still builds release 1.0 from the frozen RTL and scripts: from a clean clone of commit c9e5436 it ran in one go in 5,814 s on 10 threads (run release_1_0_check), with SIGNOFF PASS at both levels, every own script passing, every timing, clock and level figure as in run release_1_0 and the same routed pictures; only the top's power (113.17 mW) and the idle ratio (5.16%) move, with the lane's full load now from its own bench (`runs/release_1_0_check.rst`).
- Release 1.1 is commit 19a1aa0, and it is signed off; release 1.2 replaces it. It adds the malformed packet count in bits `[27:22]` of the `STATUS` word, made as an ECO on release 1.0's routed top. One `make signoff-eco THREADS=10` from a clean clone of that commit (run release_1_1) ran in one go in 9,577 s with SIGNOFF PASS for `txeq_lane` and `txeq_eco`, and `signoff run --release` passed at both levels (`runs/release_1_1.rst`, with the ECO itself in `runs/release_1_1_eco.rst`). Release 1.1's ECO patches and scripts, in the form that builds release 1.1, run with `make signoff-eco` at commit 8a1fc2d; later commits build release 1.2 with the same target.
- Release 1.2 is commit fbd3506, and it is signed off. It keeps release 1.1's count, and the packet port takes a word or advances a response only on a handshake that the pins show, from the asynchronous assertion of `rst_qtr_n` until the port's own reset has acted, so a word held on the packet pins across that assertion is never taken on an edge at which `pkt_in_ready_o` is low. Nothing else changes at the ports. Both changes are made as one ECO on release 1.0's routed top: the RTL and testbench changes are patches in `eco/`, and `make eco` applies them to release 1.0's routed database before fill, with the lanes, the floorplan, every start cell and the clock trunk's wires kept. Release 1.2's constraints add one bound, from the quarter-rate reset's two `clk_fast` registers through the port's handshake block, with its proof (below). In run release_1_2b, on a clean clone made at commit afb4d74 and brought to commit fbd3506, `make signoff-eco THREADS=14 SIGNOFF_ECO_FLAGS=--record` passed all 13 steps in one go with SIGNOFF PASS for `txeq_lane` and `txeq_eco` and every own script passing, `signoff run signoff/txeq_eco.toml --release` passed (31 checks), and the hand-off was collected and checked (`runs/release_1_2b.rst`). The ECO adds 90 cells, moves none and gives 352 nets changed wires by sign-off's count. The lane is release 1.0's, and its `--release` runs passed at the default draw and with `--seed 2` in run release_1_2. This is the block to integrate.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | lane +18.8 ps; top +147.9 ps; flat +39.4 ps at lane endpoints | release_1_2b (fbd3506) |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | lane +30.4 ps SS, +9.9 ps FF; top +9.4 ps (function and shift at FF, capture SRAM write data, its worst); flat function +30.4 ps SS, +9.4 ps FF, flat shift +30.4 ps SS, +9.4 ps FF | release_1_2b (fbd3506) |
| Insertion delay, top registers and SRAMs | 350 ps, 420 ps on divided clocks | flat, SS: `clk_fast` 333.2 ps, `clk_half` 342.0 ps, `clk_qtr` 349.6 ps, SRAMs 272.0 to 300.4 ps | release_1_2b (fbd3506) |
| Insertion delay, lane registers | 600 ps | flat, SS: 368.7 ps, 43.0 ps after the top's `clk_fast` registers on average | release_1_2b (fbd3506) |
| Skew within each clock | 100 ps | flat, SS: 77.0 ps `clk_fast`, 54.4 ps `clk_half`, 77.6 ps `clk_qtr`; 96.7 ps `scan_clk` in shift | release_1_2b (fbd3506) |
| Skew on crossings between clk_fast and a divided clock | 80 ps | flat, SS: 48.1 ps worst (`clk_qtr` to `clk_fast`) | release_1_2b (fbd3506) |
| Crossings, worst slack over the six directions | slack >= 0 | flat, SS: setup +137.5 ps (`clk_qtr` to `clk_fast`), hold +65.2 ps (`clk_half` to `clk_fast`); FF: hold +17.5 ps (`clk_half` to `clk_fast`) | release_1_2b (fbd3506) |
| Idle power, standard cells | 15% of full load | 5.17% (estimate: SRAMs left out, typical corner) | release_1_2b (fbd3506) |
| SLVT share of cells | 28% | 0.44% of 111,111 cells (lane 0.23%, top 1.31%) | release_1_2b (fbd3506) |
| Lane utilization at the start | 58% | 57.3% after scan swap, 60.9% routed | release_1_2b (fbd3506) |
| Channels between partitions | 12 um | 5.93 to 5.95 um between lanes and rows, 6.05 um beside the tap SRAMs, 8.88 um between capture SRAMs | release_1_2b (fbd3506) |
| Static IR drop per rail | 3% over both levels | VDD 1.19%, VSS 1.68% (lane 0.164% and 0.157%, top 1.023% and 1.526%) | release_1_2b (fbd3506) |
| Latency, largest over lanes | 16 cycles, equal on all lanes | 6 cycles, spread 0 | release_1_2b (fbd3506), bench at both levels |
| Throughput | 32 samples per cycle | 32 | release_1_2b (fbd3506), bench at both levels |

Release 1.1's figures and the cause of each change are in `runs/release_1_2b.rst`, and release 1.0's in `runs/release_1_1.rst`. Figures that rest on the SRAM models are estimates, because the `fakeram` views have a single typical timing corner and no layout. The run records are in `runs/`, with the run table in `runs/runs.csv` and sign-off's recorded figures in `runs/signoff.csv`.

## Building and testing

The test command is:

    make ci

It runs the reference model's self-test, the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the lane flow through global placement with its flow checks, the early sign-off runs on the placed lane and on the synthesized top, the testbench's lane probes on their bad inputs, and the floorplan and scan target check with its own bad inputs. The top's function checks run twice, on the frozen RTL and bench and on the copy that `eco/` patches. `.ci/run` installs what it needs and calls it. On a clean clone of commit b7cadb0, with an empty environment and `CI_THREADS=5`, beside a 10-thread flow run, it passed in 1,007 s (17 minutes). A trial on commit 668d2f2 with `CI_THREADS=4`, beside run release_1_1, took 1,168 s and failed one step, the floorplan check's bad inputs, which expected the routing layer line of `flow/scripts/eco_route.py` at its old line number; commit 33c51d7 corrects the case, and that step then passed on its own. A trial on commit c9e5436, with an empty environment and `CI_THREADS=5`, passed in 1,070 s (run ci_c9e5436), and on commit 3e14858 with all 15 threads and nothing else on the machine in 695 s. On commit 1aff900, with the handshake block proof and its bad block among its 14 steps, it passed with an empty environment on all 15 threads in 947 s (run release_1_2b's machine). The lane's workload test now runs 7,659 cycles, against 5,248 before.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the whole sign-off at each level, and then the project's own scripts: flat timing across the hierarchy with the insertion, skew and crossing figures (`make flat-timing`), the idle ratio (`make idle-ratio`), the SLVT share, utilization, channels and summed IR drop (`make level-figures`), the scan shift simulations through every chain (`make sim-scan-lane sim-scan-top`) and the four-state reset simulation (`make sim-reset`). From a clean clone of commit 87e901e on 10 threads (run release_1_0) it ran in 12,696 s, of which the top's flow to GDS took 7,735 s and its whole sign-off run 1,778 s; on the present build machine, from a clean clone of commit c9e5436 (run release_1_0_check), it ran in 5,814 s, with 3,348 s and 942 s for those two steps. Run the whole sign-off of the lane and of the top one after the other, never side by side, since the top's `levels` check reads the lane's run. `make handoff RELEASE_RUN=NAME` collects the hand-off views of both levels from the final databases (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, an SDC for each mode and the pin orders) into `build/handoff/txeq` and `build/handoff/txeq_lane`, with a manifest of their digests, corners, modes and stages. `make handoff-check` then reads each level's SDC views in a plain `sta` session from that folder alone, and `make integration-figures FIGURES_RUN=NAME` writes the crossing, clock tree, latency, idle power and pin tables of `doc/integration.rst` from the flat timing, the idle ratio and the final databases. The own scripts' bad inputs run with `make flat-timing-bad signoff-bad sims-bad sim-probes-bad check-targets-bad handoff-bad eco-decode-check-bad eco-block-check-bad`; every bad input failed as expected in run release_1_0_check (`runs/release_1_0_check.rst`), which predates the block check, whose bad block failed as expected on its own. `make sim-probes` builds the testbench with its lane probes, which reach into the lane instances to check the lane clocks while idle and each lane's outputs through and after its reset, and runs it on the RTL.

`make signoff-eco` builds release 1.2 from a clean checkout: release 1.0's flow of both levels, the lane's whole sign-off, the ECO on release 1.0's routed top before fill (`make eco`), the ECO's whole sign-off (`signoff/txeq_eco.toml`), and the same own scripts on the ECO's layout (`make flat-timing-eco idle-ratio-eco level-figures-eco sim-scan-lane-eco sim-scan-top-eco sim-reset-eco`), ending with the decode proof and the handshake block proof below. `make signoff-eco SIGNOFF_ECO_FLAGS=--record` writes the top's figures to `runs/signoff.csv` after a change that moves them. Sign-off refuses `--record` together with `--release`, so `signoff run signoff/txeq_eco.toml --release` runs afterwards, on its own. At commit 8a1fc2d the same target builds release 1.1, which took 9,577 s on 10 threads in run release_1_1. On the present build machine release 1.2's flow took 466 s for the lane and 3,051 s for release 1.0's top on 10 threads, the ECO about 43 minutes on 14 threads, and the run that signed it off 1,892 s with the flow and the ECO up to date (run release_1_2b). `make handoff-eco RELEASE_RUN=NAME` collects the lane and the ECO's top as `make handoff` does, and `make integration-figures-eco FIGURES_RUN=NAME` writes the integration notes' tables from the ECO's runs. `make eco-hold-trial ECO_HOLD_TRUNK=1` routes 60 of the lane's nets with its clock root held in the form that aborts, and ends in the router's abort in about four minutes; with `ECO_HOLD_TRUNK=2` it routes them and writes its database.

`make eco-decode-check` proves on the patched packet port that the malformed packet decode written from the interface document (`eco/malformed_decode.sv`, which takes a word on a handshake at the pins) equals the port's `framing_error` pulse, and that the count follows it, by k-induction with SymbiYosys. It also reaches a tap write found malformed on its ninth word and a `STATUS` that reads two. `make eco-decode-check-bad` runs the same check on a decode that also reads the words dropped after a reset (`tests/cases/malformed_decode_bad.sv`) and passes only when the decode assertion fails.

Release 1.2's constraints (`constraints/txeq_eco.sdc`, sourced by `txeq_eco.func.sdc` and `txeq_eco.shift.sdc`) are release 1.0's with one bound more: the paths from the quarter-rate reset's two `clk_fast` registers, the synchronizer's last stage and `qtr_stage_q[1]`, through the packet port's handshake block (the ECO's cells `eco_handshake_gate_*`) to `clk_qtr` registers have one `clk_qtr` period (`set_max_delay 4000`), in function mode and in the flow. Their other paths, into the `clk_qtr` reset register, the clock generator and the malformed count's own decode, keep one `clk_fast` period. The ECO's flow, its sign-off modes, its flat timing and its hand-off views read them, and release 1.0's flow and sign-off keep `constraints/txeq.sdc` unchanged. `make eco-block-check` proves the bound's reason with SymbiYosys: with the design's own clock generator and reset control in function mode, a free `sync_i` and the resets held as long as the specification asks, the handshake block's output on every `clk_qtr` edge is the same for every mix of the old and new values of the two registers that changed on the three `clk_fast` edges before it (property-directed reachability, about 30 s). It also reaches each register's late change and a handshake after a release. `make eco-block-check-bad` runs the same proof on a block without the `clk_qtr` reset register (`tests/cases/handshake_gate_bad.sv`) and passes only when the block assertion fails. `make ci` runs both.

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD with OpenSTA, Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 platform is read where it lies under `$FLOW_HOME/platforms/asap7`. `make help` lists the flow's main targets by level and stage. `build/` holds every generated file.

## Open items

These items stay open:

- The proof behind release 1.2's bound (`make eco-block-check`) models `clk_qtr` with the design's own clock generator and reset control, and holds the reset pins only as long as the specification asks, not to its limit on a release beside another reset's assertion (specification, Resets). The model therefore admits that input, and the proof of the handshake block covers it. The generator's own assertions need the limit, so the check leaves them out. With them kept, `quarter_spacing` fails in the model: with `rst_qtr_n` held from power-up and `rst_half_n` released in the `clk_fast` cycle before `rst_fast_n` is asserted again, `clk_qtr` rises twice three `clk_fast` cycles apart. The limit forbids that input. With the limit added to the model as assumptions (`tests/cases/reset_limit_assumptions.sv`, run reset_limit), the generator's assertions and the block's hold, provided the third reset counts when it is asserted at the release or at the other reset's assertion. Counted at the release only, as the sentence reads strictly, `quarter_spacing` still fails: `rst_qtr_n` released while the other two pins are high, and `rst_fast_n` and `rst_half_n` asserted together half a `clk_fast` cycle later, gives two `clk_qtr` edges three `clk_fast` cycles apart. That input stays allowed by the specification's wording. The probe is not part of `make ci` or `make signoff-eco`, and no simulation of the design was made for the limit.
- The ECO holds the clock trunk by default (`ECO_HOLD_TRUNK := 2`), so that all nine trunk wires keep release 1.0's shapes; in run release_1_2b all nine were released with their wires unchanged. Release 1.1's ECO routed the trunk again with the touched nets, and eight of the nine trunk nets came back with the same wires. Run eco_1_1_held_full made release 1.1's ECO with the trunk held and gave it the whole sign-off and every own script: SIGNOFF PASS for `txeq_eco` with `record` passing, worst hold +8.4 ps, `nets_rerouted` 360, and release 1.0's insertion delays and skews (`runs/trunk_held.rst`). Holding the trunk needs the router's stored access points of the trunk's pins to be cleared, since the router writes through them as it leaves (`make eco-hold-trial` shows the abort on the lane in four minutes).
- The first count decode of release 1.1, written by hand, failed equivalence and was replaced by the reference netlist's cone, the usual way to build a functional ECO. That decode was not kept, so its failure can't be shown. A decode written from the interface document alone is proven equal to the patched port's `framing_error`, with the handshake read at the pins (`make eco-decode-check`), so the specification and the RTL patch agree on when a packet counts.
- The ECO's own net list sees no patch rectangles, so it can give fewer nets with changed wires than sign-off's `[frozen]` figure, which the goal uses (347 against 352 in run release_1_2b, 358 against 361 in run release_1_1).

`signoff/pending` is empty: both levels passed their whole sign-off runs on the layouts of run release_1_2b, the top passed its `--release` run there, and the lane, whose layout and sources are those of release 1.0 and 1.1, passed its `--release` runs at the default draw and with `--seed 2` in run release_1_2. The locked limits hold the outlines as goals (top at most 78,337 um2, lane at most 2,800 um2) and the lane's cell ceiling of 24,000, and the lock check passed on them in both levels' runs.

Weaknesses that stay, each with its reason:

- The worst hold of release 1.2's top is +9.4 ps, as release 1.1's (function and shift at FF, the capture SRAM's write data, an estimate on the SRAM's typical view). Release 1.0's top keeps +2.0 ps (function, FF, port `sync_i`), since its ECO session times only the shift view after the route. The ECO of releases 1.1 and 1.2 repairs both views at SS and FF before and after its route.
- Each ECO route takes 15 to 26 minutes on 10 threads however few nets are open (run release_1_1: 140 nets in 25 minutes, then 18 nets in 18 minutes on a shared machine), because the router's first iterations visit the whole die.
- The clock tree stage's shift session adds 1,194 hold buffers for a worst miss of 16.8 ps, and `scan_clk` skew in shift is 96.7 ps of its 100 ps.
- The lanes' registers sit 43.0 ps after the top's `clk_fast` registers on average (42.9 ps in release 1.0). The parts of that offset and why it stays are in `runs/top_closure.rst`.
- The lane's full load is measured on the lane bench's own random windows with one drawn traffic set (6.3819 mW). On the eight sets that the top's workload gives its lanes the same phase reads 6.00 to 6.53 mW, so the idle ratio counts a typical lane, not the most loaded one.

- The test `reset_qtr_word` lets `rst_qtr_n` fall 3/8 of a `clk_fast` period into each cycle of the `clk_qtr` period, not at every offset. A fall in the last cycle leaves the next `clk_qtr` edge inside the ready pin's 1,600 ps budget, where either outcome is allowed, so there the `TAP_SWITCH` and `CAPTURE_ARM` are held while a load keeps ready low before the fall, and the ninth `TAP_WRITE` word is raised just after the fall. Since the set fields of `STATUS` read 0 after a quarter-rate reset, a wrong switch is caught from the outputs, not from `STATUS`.
- The port's response no longer advances while `pkt_out_valid_o` is forced low, but no test shows the difference, since the port's reset drops the response anyway and the interface leaves `pkt_out_data_o` free while `pkt_out_valid_o` is low. A mutant that takes the block off the response's ready would only move `pkt_out_data_o` for up to two `clk_qtr` edges while the valid pin is low.

Known weaknesses of the bench, from its mutant runs at the default draw and with `--seed 2` (run bench_mutants), each survivor with its reason:

- Top mutants 9, 11 and 91 leave a lane or gearbox branch gate open while idle. The lanes' inputs do not move while idle and a load or switch opens the lane gate anyway, and an open gearbox gate only lets the window register swap with its valid bit low, so no port changes and only power differs. The lane probes catch an open lane gate (9 and 91 on planted copies), but the top's mutant runs flatten the lanes, so the probes count only at the lane level. The top's gate probe build of the bench counts as an extra bench in an ordinary run and not at a release: release 1.1's top release run (run release_1_1) kept 9 and 91 as survivors, as release 1.0's did. No probe watches the gearbox clocks.
- Top mutants 8 and 106 make capture control read the SRAM on both `clk_half` edges of one read request. A read is issued only while capture is disarmed, so the second read returns the entry that the response register has already taken.
- Top mutant 18 sets the Booth digit of one tap in the active register's reset value. With 8-bit samples that tap of 1 rounds to an output of 0, so the outputs equal those of the all-zero set until the next switch overwrites the register.
- Top mutant 98 holds the tap read strobe high, so a tap read register reloads on every `clk_qtr` edge. The SRAM's output changes only on an access, and the packet port runs one command at a time, so every use of the register reads the value of its own load.
- Lane mutants 25 (a bit of `dac_q`'s reset value inverted) and 101 (`dac_valid_q`'s reset lost) were killed only by the lane probes' extra bench in release 1.0. The lane bench's own tests now kill them: the lane's `--release` runs of run release_1_1, which leave the extra bench out, listed no survivor at the default draw or with `--seed 2`.

The scan shift simulations (`make sim-scan-lane sim-scan-top`, 4 and 40 chains) and the four-state reset simulation (`make sim-reset`) pass on the final netlists of run release_1_0, and their ECO targets on those of run release_1_2b (and of run release_1_1 before), where chain 33 holds the six count registers (408 flops).

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the two SRAMs |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the vector generator |
| `tests/cases/` | vectors and bad inputs written by the project |
| `eco/` | the ECO's RTL and testbench patches, its status merge and handshake gate, and the decode proof |
| `constraints/` | constraints of each level for the flow and for the two sign-off modes |
| `flow/` | the OpenROAD flow under make, by level and stage |
| `scripts/` | the project's own checks and simulations |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and run records |
