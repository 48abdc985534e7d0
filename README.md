# Findlay-TXEQ

Findlay-TXEQ is the AMUX DAC precompensation block of a coherent optical transmitter. Each of the four tributaries (XI, XQ, YI, YQ) drives an analog selector that interleaves two sub-DACs, and the block filters each tributary with a 2x2 polyphase MIMO FIR so that the selector's crosstalk, clock feedthrough and imaging are undone before the sub-DACs. It computes 32 sub-DAC samples per 1.0 GHz cycle for one slice of the parallel datapath, and the chip places 16 blocks abreast. The block is eight hardened lane partitions (`txeq_lane`) and a top level (`txeq`) with the input gearboxes, a tap store and a capture buffer in eight SRAMs, a packet port for configuration and a clock generator that makes the 500 MHz and 250 MHz clocks with its own clock gates. It is implemented in ASAP7 with OpenROAD.

![Routed top level](doc/images/txeq_routed.png)

The routed top (197.91 x 395.82 um), drawn by `flow/scripts/top_routed_picture.tcl` from `build/txeq/final.odb` at commit fcd348a, with the eight lanes, the tap SRAMs beside them and the capture SRAMs at the west edge. The routed lane is in `doc/images/txeq_lane_routed.png`.

The design is not yet signed off: the requirements sign it off only when one `make signoff` from a clean checkout gives SIGNOFF PASS at both levels with every own script passing, and that run is still to come. Both levels have passed their whole sign-off runs on their last layouts: the lane (`SIGNOFF PASS txeq_lane`, run lane_signoff) and the top (`SIGNOFF PASS txeq: 30 passed`, run top_eco_signoff at commit fcd348a). The top's layout of that run was not made by make alone: its ECO stage ran with the committed scripts in a scratch folder and its databases were copied into the build, and it repaired the route's misses (hold in scan shift at FF, -7.1 ps on 71 input-port paths; 21 pins over the slew limit) with 61 slew and 247 hold buffers, routed again with every wire destroyed (run top_eco_tries). The RTL is frozen at commit 18f1a73 (see the specification, RTL freeze).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | lane +18.8 ps; top +148.3 ps; flat +39.3 ps at lane endpoints | lane_signoff (5d771b7), top_eco_signoff (fcd348a) |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | lane +30.4 ps SS, +9.9 ps FF; top +2.7 ps (scan shift at FF, its worst); flat function +30.4 ps SS, +7.7 ps FF, flat shift +30.4 ps SS, +7.6 ps FF | lane_signoff (5d771b7), top_eco_signoff |
| Insertion delay, top registers and SRAMs | 350 ps, 420 ps on divided clocks | flat, SS: `clk_fast` 330.7 ps, `clk_half` 344.8 ps, `clk_qtr` 353.7 ps, SRAMs 278.7 to 295.7 ps | top_eco_signoff |
| Insertion delay, lane registers | 600 ps | flat, SS: 375.1 ps (lane tree alone 118.8 ps) | top_eco_signoff |
| Skew within each clock | 100 ps | flat, SS: 80.8 ps `clk_fast`, 54.1 ps `clk_half`, 75.0 ps `clk_qtr` | top_eco_signoff |
| Skew on crossings between clk_fast and a divided clock | 80 ps | flat, SS: 58.5 ps worst (`clk_qtr` to `clk_fast`) | top_eco_signoff |
| Idle power, standard cells | 15% of full load | 4.80% (estimate: SRAMs left out, typical corner) | top_eco_signoff |
| SLVT share of cells | 28% | 0.42% of 110,340 cells (lane 0.23%, top 1.24%) | top_eco_signoff |
| Lane utilization at the start | 58% | 57.3% after scan swap, 60.9% routed | lane_placement (d90e4b8), lane_signoff |
| Channels between partitions | 12 um | 5.93 to 5.95 um between lanes and rows, 6.05 um beside the tap SRAMs, 8.88 um between capture SRAMs | top_eco_signoff |
| Static IR drop per rail | 3% over both levels | VDD 1.18%, VSS 1.68% (lane 0.16%, top 1.020% and 1.525%) | lane_signoff, top_eco_signoff |
| Latency, largest over lanes | 16 cycles, equal on all lanes | 6 cycles, spread 0 | bench, every run since 70068f0 |
| Throughput | 32 samples per cycle | 32 | bench, every run since 70068f0 |

Figures that rest on the SRAM models are estimates, because the `fakeram` views have a single typical timing corner and no layout. The run records are in `runs/`, with the run table in `runs/runs.csv` and sign-off's recorded figures in `runs/signoff.csv`.

## Building and testing

The test command is:

    make ci

It runs the reference model's self-test, the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the lane flow through global placement with its flow checks, the early sign-off runs on the placed lane and on the synthesized top, the testbench's lane probes on their bad inputs, and the floorplan and scan target check with its own bad inputs. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the whole sign-off at each level, and then the project's own scripts: flat timing across the hierarchy with the insertion, skew and crossing figures (`make flat-timing`), the idle ratio (`make idle-ratio`), the SLVT share, utilization, channels and summed IR drop (`make level-figures`), the scan shift simulations through every chain (`make sim-scan-lane sim-scan-top`) and the four-state reset simulation (`make sim-reset`). It takes about three hours on 8 threads: from a clean clone of commit de80c54, with the ECO's repair still off, it ran end to end in one go in 11,347 s (run top_eco_tries), and nine of its ten steps passed, flat timing failing on the miss then listed. The ECO's repair was turned on after that, at commit fcd348a, and the target has not run end to end since. `make handoff` builds the hand-off views of both levels (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and an SDC for each mode) under `build/`. The own scripts' bad inputs run with `make flat-timing-bad signoff-bad sims-bad sim-probes-bad check-targets-bad`. `make sim-probes` builds the testbench with its lane probes, which reach into the lane instances to check the lane clocks while idle and each lane's outputs through and after its reset, and runs it on the RTL.

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 platform is read where it lies under `$FLOW_HOME/platforms/asap7`. `make help` lists the flow's main targets by level and stage. `build/` holds every generated file.

## Open items

`signoff/pending` is empty: both levels passed their whole sign-off runs on the layouts of runs lane_signoff and top_eco_signoff. The locked limits now hold the outlines as goals (top at most 78,337 um2, lane at most 2,800 um2) and the lane's cell ceiling of 24,000; the top's lock check passes on them.

- The one clean `make signoff` that signs the design off has not run. It has not run end to end from a clean checkout since the ECO's repair was turned on (commit fcd348a). The top of run top_eco_signoff was built by make up to the route; its ECO ran with the stage's committed scripts and settings in a scratch folder (`make top-run`), and was copied into the build before make ran fill, GDS and the views.
- The comment above the root mux and gate swap in `flow/scripts/top_clock_tree.tcl` still says LVT; they are SLVT. It is left so that the built layout's stamps stay valid.

Known weaknesses of the bench, from its mutant runs (run bench_mutants): a lane or gearbox branch gate left open changes only power, so the top's survivors 9, 11 and 91 stay. The lane probes catch a lane gate left open, but the top's mutant runs flatten the lanes, so the probes count only at the lane level, and there only as an extra bench, which a release leaves out. Survivors 8, 18, 98 and 106 of the top change no output at all, for the reasons given in that record. The scan shift simulations (`make sim-scan-lane sim-scan-top`, 4 and 40 chains) and the four-state reset simulation (`make sim-reset`) pass on the final netlists.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the two SRAMs |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the vector generator |
| `tests/cases/` | vectors and bad inputs written by the project |
| `constraints/` | constraints of each level for the flow and for the two sign-off modes |
| `flow/` | the OpenROAD flow under make, by level and stage |
| `scripts/` | the project's own checks and simulations |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and run records |
