Findlay-TXEQ integration notes
==============================

These notes are for you if you place Findlay-TXEQ in the transmitter. The chip places 16 blocks abreast, and each block computes the eight sub-DAC streams of one slice of the parallel datapath. Ports and packets are given in the interface document (Findlay-TXEQ interface), and the design in the specification (Findlay-TXEQ specification).

Clocks and start-up
-------------------

``clk_fast`` comes from the transmit PLL through one pin, and the block makes ``clk_half`` and ``clk_qtr`` from it with its own clock gates. The divided clocks are not brought out, so a source or sink on the sample or packet ports finds its edges from ``clk_fast`` and ``sync_phase_o``.

Bring the block up as follows:

1. Assert ``rst_fast_n``, ``rst_half_n`` and ``rst_qtr_n`` together for at least 32 ns with ``clk_fast`` running, then release them. While all three are asserted, ``sync_phase_o`` reads 2.
2. Pulse ``sync_i`` on the ``clk_fast`` edge that the upstream DSP treats as phase 0. The divided clocks rise on that edge plus every fourth edge from the eighth on.
3. Send a ``NOP`` as the first packet. Send one again after every later release of ``rst_qtr_n``.
4. Write the tap sets with ``TAP_WRITE``, then ``TAP_LOAD`` and ``TAP_SWITCH`` the first set.
5. Clear squelch with ``CONTROL``. The block leaves reset squelched.

Each reset may later be applied alone, for at least 8 edges of its domain's clock. The specification gives what a reset of one domain does to the others, and its limit on releasing a reset beside the assertion of another where resets overlap (Findlay-TXEQ specification, Resets).

Samples across the slices
-------------------------

Each window carries eight new samples and the six samples that precede them in the tributary's stream. With 16 blocks abreast, the six older samples of a block's window belong to the neighbouring slice, so the upstream DSP must supply them. The block never takes them from its own earlier windows.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``smp_*``
     - ``clk_half``
     - 800 ps input delay
   * - ``dac_*``
     - ``clk_fast``
     - 500 ps output delay
   * - ``pkt_*``
     - ``clk_qtr``
     - 1,600 ps each way
   * - ``sync_i``
     - ``clk_fast``
     - 400 ps input delay
   * - ``sync_phase_o``
     - ``clk_fast``
     - 500 ps output delay
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 2,000 ps each way, shift only
   * - ``rst_*_n``
     - asynchronous
     - release within 1,000 ps of the synchronizers

Budgets count from the mean clock arrival at the block's port registers. Inputs are characterized with a BUFx4_ASAP7_75t_R driver and outputs with a 10 fF load. Input-to-output latency is 6 ``clk_fast`` cycles on every lane.

Views handed over
-----------------

``make handoff`` collects the views of both levels into ``build/handoff``, one folder for each level (``txeq`` and ``txeq_lane``), and lists every file in ``build/handoff/manifest.tsv`` with its size, SHA-256 digest, kind, corner, mode, the stage that wrote it and its source in the build. The manifest also records the commit that collected the views and the run named by ``RELEASE_RUN``. In the table, ``LEVEL`` stands for ``txeq`` or ``txeq_lane``.

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff``
     - Written by
     - Corner
     - Mode
   * - ``LEVEL/LEVEL.gds``
     - GDS stage (``stream_gds.py`` for the lane, ``top_stream_gds.py`` for the top)
     - \-
     - \-
   * - ``LEVEL/LEVEL.lef``
     - views stage, ``views_physical.tcl`` (abstract with every used layer covered)
     - \-
     - \-
   * - ``LEVEL/LEVEL.v``
     - views stage, ``views_physical.tcl`` (netlist without taps and fill)
     - \-
     - \-
   * - ``LEVEL/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - views stage, ``views_timing.tcl``
     - SS, TT, FF
     - flow constraints, test pins free
   * - ``LEVEL/LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - views stage, ``views_timing.tcl``
     - SS, TT, FF
     - \-
   * - ``LEVEL/LEVEL_func.sdc``, ``LEVEL/LEVEL_shift.sdc``
     - views stage, ``views_sdc.tcl`` for the lane, ``top_views_sdc.tcl`` for the top
     - read against the SS parasitics
     - func, shift
   * - ``LEVEL/LEVEL_pins.txt``
     - ``make handoff``, ``scripts/pin_order.py`` from the level's final database
     - \-
     - \-
   * - ``manifest.tsv``
     - ``make handoff``, ``scripts/handoff.py``
     - \-
     - \-

Each Liberty view is a timing model written in a session that loads its corner alone, so that no view takes the slow corner's clock-to-output. The session reads the constraints without a driving cell on the clock, because the model would otherwise add that cell's delay to every arc. The platform has one set of extraction rules, so the three SPEF files of a level differ only in name. The top's GDS holds the lane's GDS. The SRAMs have no layout and stay empty cells in it, and their LEF and Liberty are the platform's ``fakeram`` views, which are not part of the hand-off.

The released set is built by one run from a clean checkout, named here and in its manifest:

* release run: release_1_2b (release 1.2)
* commit: fbd3506

Run release_1_2b built release 1.0's lane and top from a clean clone, then ran ``make signoff-eco THREADS=14 SIGNOFF_ECO_FLAGS=--record`` at commit fbd3506, ``signoff run signoff/txeq_eco.toml --release``, and then ``make handoff-eco RELEASE_RUN=release_1_2b`` and ``make handoff-check`` in the same clone. The manifest of that collection lists 24 files. Release 1.0's set came from run release_1_0 at commit 87e901e in the same way, with ``make signoff`` and ``make handoff``. Run ``make handoff-check`` after ``make handoff`` to confirm that the SDC views read on their own.

Reading the SDC views
---------------------

The SDC views are written by ``write_sdc`` and source nothing. Every port delay in them is a number against a clock of its mode. In the function views and in the lane's shift view, each delay also names a reference pin, the clock pin of the register nearest the mean clock arrival, so the budget counts from that register's clock arrival. The reference pins are found in the hand-off netlist.

``make handoff-check`` opens each level's views in a plain OpenSTA session (``sta``, taken from the PATH or beside ``openroad``) with nothing but the hand-off folder and the kit's SS Liberty from the platform. For the top, it also reads the platform's ``fakeram`` Liberty and the lane's ``txeq_lane_SS.lib`` from the hand-off folder. It reads the netlist, the SS parasitics and each mode's SDC in a session of its own. A view fails when its text holds anything but SDC commands and object queries (a ``source`` line or a variable, for example), when a port delay is not a literal number or names no clock, when sta reports an error or an object that it cannot find, and when a port has no minimum and maximum delay. The ports that may go without a delay are the clock ports of the mode, the ports held by case analysis (``test_mode`` and ``scan_en``), the clock port of the other mode, and the asynchronous resets, which a ``set_max_delay`` bounds. ``make handoff-bad`` runs the check on six edited copies of the lane's views and passes only when each ends as its case expects.

The check passed on the four views of the release's collection (``handoff_check: 4 passed, 0 failed``, run release_1_2b). The plain session's worst slack at SS is given for comparison with sign-off. It is not a sign-off figure.

.. list-table::
   :header-rows: 1

   * - View
     - Ports
     - Worst setup
     - Worst hold
     - Unconstrained endpoints
   * - ``txeq_lane_func.sdc``
     - 287
     - 18.8 ps
     - 30.4 ps
     - 0
   * - ``txeq_lane_shift.sdc``
     - 287
     - 4,018.8 ps
     - 30.4 ps
     - 0
   * - ``txeq_func.sdc``
     - 1,313
     - 147.9 ps
     - 45.7 ps
     - 40 (``scan_out``, false paths in function)
   * - ``txeq_shift.sdc``
     - 1,313
     - 913.4 ps
     - none timed
     - 8,675

Shift mode in OpenSTA
~~~~~~~~~~~~~~~~~~~~~

In scan shift, sign-off holds ``test_mode`` and ``scan_en`` at 1 by case analysis, so the root mux selects ``scan_clk`` and every branch gate is held open by its test enable. The kit's clock gate Liberty gives the gate's falling arc the condition ``(ENA) + (!ENA * SE)``, which is always true with the test enable at 1, and OpenSTA then drops the gate's unconditional arc, the only one that passes a rising edge. A clock gate whose test enable is held at 1 therefore passes no edge in OpenSTA, and no register behind a branch gate has a ``scan_clk`` arrival to take a budget from. This is why only the reset bound is timed in the top's shift view above and 8,675 endpoints are left unconstrained.

For the same reason, the top's shift view leaves ``scan_clk`` ideal. Its port budgets, 2,000 ps each way on the scan ports and on every functional port, count from the ``scan_clk`` edge at its pin with no insertion delay. The functional ports carry no data in shift, and each of them takes the scan budget so that it has a clock. The lane has no clock gate. Its shift view runs ``clk_fast`` at 5,000 ps (the 200 MHz scan clock on the lane's clock pin) with ``scan_en`` held at 1, and its port budgets, 600 ps each way as in function, count from the mean ``clk_fast`` arrival at the lane's registers.

To time the top's shift paths through the gates, read a copy of the kit's sequential Liberty with that condition taken off the gate's falling arc, as the flat timing script does (``make flat-timing``). The flat figures below for ``scan_clk`` come from such a session.

Pin order
---------

The pin order of each level is set by its floorplan stage (``flow/scripts/pins.py`` for the lane, ``flow/scripts/top_floorplan.py`` for the top) and read back from the level's final database. ``make handoff`` writes every pin with its edge, layer and position into ``LEVEL/LEVEL_pins.txt``. The tables below are written by ``scripts/pin_order.py`` (``make integration-figures``) from the final databases of runs make_signoff_2d19a7b (lane) and top_closure_eco (top). Positions and pitches are in um along the edge, measured from the south or west corner, and a pitch range means that the spacing varies along the bus.

In the lane, the window and strobes sit next to the channel where both lanes of a row take the same bus, the lane's own tap set takes the outer half of the west edge, and scan chain i enters and leaves in the i-th quarter of the height. The lower lane of each row (the lanes whose names end in 1) is mirrored about x, so at the top its pins run from north to south.

.. Pin tables of txeq_lane, generated by scripts/pin_order.py from build/txeq_lane/final.odb; do not edit them by hand.

.. list-table:: Buses of txeq_lane (positions and pitch in um along the edge)
   :header-rows: 1

   * - Bus
     - Pins
     - Edge
     - Order
     - Layer
     - Pitch
     - First pin
     - Last pin
   * - ``win_i``
     - 112
     - west
     - south to north, bit 0 first
     - M4
     - 0.144 to 0.336
     - ``win_i[0]`` at 0.876
     - ``win_i[111]`` at 19.260
   * - ``scan_in``
     - 4
     - west
     - south to north, bit 0 first
     - M4
     - 10.080 to 10.128
     - ``scan_in[0]`` at 5.100
     - ``scan_in[3]`` at 35.388
   * - ``tap_i``
     - 128
     - west
     - south to north, bit 0 first
     - M4
     - 0.144 to 0.336
     - ``tap_i[0]`` at 19.452
     - ``tap_i[127]`` at 40.428
   * - ``dac_o``
     - 32
     - east
     - south to north, bit 0 first
     - M4
     - 1.056 to 2.208
     - ``dac_o[0]`` at 1.644
     - ``dac_o[31]`` at 39.948
   * - ``scan_out``
     - 4
     - east
     - south to north, bit 0 first
     - M4
     - 9.840 to 10.944
     - ``scan_out[0]`` at 4.908
     - ``scan_out[3]`` at 35.580

.. list-table:: Single pins of txeq_lane (position in um along the edge)
   :header-rows: 1

   * - Pin
     - Edge
     - Layer
     - Position
   * - ``rst_n``
     - west
     - M4
     - 0.060
   * - ``scan_en``
     - west
     - M4
     - 0.252
   * - ``win_valid_i``
     - west
     - M4
     - 0.396
   * - ``tap_switch_i``
     - west
     - M4
     - 0.588
   * - ``tap_load_i``
     - west
     - M4
     - 0.732
   * - ``dac_valid_o``
     - east
     - M4
     - 0.540
   * - ``clk_fast``
     - south
     - M5
     - 34.572

.. End of the pin tables of txeq_lane.

At the top, each tributary's sample word runs along its own row on the west edge, with word bits j and j + 112 side by side because they feed the same window bit. Each sub-DAC word on the east edge is level with its lane's output pins, so it runs in the order of the lane's pins and reverses in the mirrored lanes. On the north edge, ``clk_fast`` is at the centre, the scan inputs and the packet input to its west, and ``sync_i``, the packet output and the scan outputs to its east.

.. Pin tables of txeq, generated by scripts/pin_order.py from build/txeq_eco/final.odb; do not edit them by hand.

.. list-table:: Buses of txeq (positions and pitch in um along the edge)
   :header-rows: 1

   * - Bus
     - Pins
     - Edge
     - Order
     - Layer
     - Pitch
     - First pin
     - Last pin
   * - ``smp_yq_i``
     - 224
     - west
     - south to north, bits 0, 112, 1, 113, ...
     - M6
     - 0.384 to 0.448
     - ``smp_yq_i[0]`` at 0.208
     - ``smp_yq_i[223]`` at 86.736
   * - ``smp_yi_i``
     - 224
     - west
     - south to north, bits 0, 112, 1, 113, ...
     - M6
     - 0.384 to 0.448
     - ``smp_yi_i[0]`` at 93.072
     - ``smp_yi_i[223]`` at 179.600
   * - ``smp_xq_i``
     - 224
     - west
     - south to north, bits 0, 112, 1, 113, ...
     - M6
     - 0.384 to 0.448
     - ``smp_xq_i[0]`` at 185.936
     - ``smp_xq_i[223]`` at 272.528
   * - ``smp_xi_i``
     - 224
     - west
     - south to north, bits 0, 112, 1, 113, ...
     - M6
     - 0.384 to 0.448
     - ``smp_xi_i[0]`` at 278.864
     - ``smp_xi_i[223]`` at 365.392
   * - ``scan_in``
     - 40
     - north
     - west to east, bit 0 first
     - M5
     - 1.152 to 1.200
     - ``scan_in[0]`` at 2.604
     - ``scan_in[39]`` at 48.300
   * - ``pkt_in_data_i``
     - 32
     - north
     - west to east, bit 0 first
     - M5
     - 1.152 to 1.200
     - ``pkt_in_data_i[0]`` at 54.156
     - ``pkt_in_data_i[31]`` at 90.492
   * - ``sync_phase_o``
     - 2
     - north
     - west to east, bit 0 first
     - M5
     - 1.200
     - ``sync_phase_o[0]`` at 102.780
     - ``sync_phase_o[1]`` at 103.980
   * - ``pkt_out_data_o``
     - 32
     - north
     - west to east, bit 0 first
     - M5
     - 1.200 to 1.248
     - ``pkt_out_data_o[0]`` at 106.428
     - ``pkt_out_data_o[31]`` at 144.156
   * - ``scan_out``
     - 40
     - north
     - west to east, bit 0 first
     - M5
     - 1.200 to 1.248
     - ``scan_out[0]`` at 147.804
     - ``scan_out[39]`` at 195.324
   * - ``dac_yq1_o``
     - 32
     - east
     - south to north, bit 31 first, descending
     - M4
     - 1.056 to 2.208
     - ``dac_yq1_o[31]`` at 0.588
     - ``dac_yq1_o[0]`` at 38.892
   * - ``dac_yq0_o``
     - 32
     - east
     - south to north, bit 0 first
     - M4
     - 1.056 to 2.208
     - ``dac_yq0_o[0]`` at 48.108
     - ``dac_yq0_o[31]`` at 86.412
   * - ``dac_yi1_o``
     - 32
     - east
     - south to north, bit 31 first, descending
     - M4
     - 1.056 to 2.208
     - ``dac_yi1_o[31]`` at 93.468
     - ``dac_yi1_o[0]`` at 131.772
   * - ``dac_yi0_o``
     - 32
     - east
     - south to north, bit 0 first
     - M4
     - 1.056 to 2.208
     - ``dac_yi0_o[0]`` at 140.988
     - ``dac_yi0_o[31]`` at 179.292
   * - ``dac_xq1_o``
     - 32
     - east
     - south to north, bit 31 first, descending
     - M4
     - 1.056 to 2.208
     - ``dac_xq1_o[31]`` at 186.348
     - ``dac_xq1_o[0]`` at 224.652
   * - ``dac_xq0_o``
     - 32
     - east
     - south to north, bit 0 first
     - M4
     - 1.056 to 2.208
     - ``dac_xq0_o[0]`` at 233.868
     - ``dac_xq0_o[31]`` at 272.172
   * - ``dac_xi1_o``
     - 32
     - east
     - south to north, bit 31 first, descending
     - M4
     - 1.056 to 2.208
     - ``dac_xi1_o[31]`` at 279.228
     - ``dac_xi1_o[0]`` at 317.532
   * - ``dac_xi0_o``
     - 32
     - east
     - south to north, bit 0 first
     - M4
     - 1.056 to 2.208
     - ``dac_xi0_o[0]`` at 326.748
     - ``dac_xi0_o[31]`` at 365.052

.. list-table:: Single pins of txeq (position in um along the edge)
   :header-rows: 1

   * - Pin
     - Edge
     - Layer
     - Position
   * - ``smp_valid_i``
     - west
     - M6
     - 182.800
   * - ``scan_en``
     - north
     - M5
     - 49.500
   * - ``rst_fast_n``
     - north
     - M5
     - 50.652
   * - ``rst_half_n``
     - north
     - M5
     - 51.804
   * - ``rst_qtr_n``
     - north
     - M5
     - 53.004
   * - ``pkt_in_last_i``
     - north
     - M5
     - 91.692
   * - ``pkt_in_ready_o``
     - north
     - M5
     - 92.844
   * - ``pkt_in_valid_i``
     - north
     - M5
     - 94.044
   * - ``test_mode``
     - north
     - M5
     - 95.196
   * - ``scan_clk``
     - north
     - M5
     - 96.348
   * - ``clk_fast``
     - north
     - M5
     - 98.940
   * - ``sync_i``
     - north
     - M5
     - 101.580
   * - ``pkt_out_ready_i``
     - north
     - M5
     - 105.228
   * - ``pkt_out_last_o``
     - north
     - M5
     - 145.404
   * - ``pkt_out_valid_o``
     - north
     - M5
     - 146.604

.. End of the pin tables of txeq.

Crossings, clock trees and idle power
-------------------------------------

.. Generated by scripts/integration_figures.py (make integration-figures); do not edit them by hand.

These figures are from run release_1_2b. The top with its eight lanes was timed flat by the flat timing script at commit fbd3506-dirty, and the lane alone at commit fbd3506-dirty on the views of run release_1_2b. Every figure marked as an estimate rests on the SRAM views, which have one typical timing corner and no layout.

Crossings
~~~~~~~~~

Setup and hold are the worst slack of the paths of each crossing, and skew is the largest difference between the capture and the launch register's clock arrival over the crossing's register pairs (limit 80 ps at SS).

.. list-table:: Worst slack and skew in ps of each crossing, function mode
   :header-rows: 1

   * - Crossing
     - Setup SS
     - Hold SS
     - Skew SS
     - Setup FF
     - Hold FF
     - Skew FF
   * - ``clk_fast`` to ``clk_half``
     - 276.2
     - 65.6
     - 17.9
     - 358.0
     - 23.4
     - 23.9
   * - ``clk_half`` to ``clk_fast``
     - 210.6
     - 65.2
     - 19.7
     - 330.7
     - 17.5
     - 23.4
   * - ``clk_fast`` to ``clk_qtr``
     - 201.2
     - 114.5
     - 20.8
     - 324.2
     - 43.4
     - 19.2
   * - ``clk_qtr`` to ``clk_fast``
     - 137.5
     - 98.0
     - 48.1
     - 276.1
     - 37.0
     - 24.3
   * - ``clk_half`` to ``clk_qtr``
     - 1060.2
     - 203.9
     - 49.5 (estimate)
     - 1370.4
     - 90.8
     - 36.2 (estimate)
   * - ``clk_qtr`` to ``clk_half``
     - 1214.8 (estimate)
     - 135.4 (estimate)
     - 47.4 (estimate)
     - 1344.0
     - 28.6 (estimate)
     - 33.7 (estimate)

Clock trees
~~~~~~~~~~~

.. list-table:: Insertion delay in ps from the clock port, top with its lanes
   :header-rows: 1

   * - Clock
     - Mode
     - Sinks
     - Count
     - SS min / mean / max
     - FF min / mean / max
     - Limit at SS
   * - ``clk_fast``
     - func
     - top
     - 747
     - 291.7 / 312.8 / 333.2
     - 218.2 / 236.3 / 254.5
     - 350
   * - ``clk_fast``
     - func
     - lane
     - 9048
     - 344.0 / 355.8 / 368.7
     - 240.1 / 250.8 / 262.5
     - 600
   * - ``clk_half``
     - func
     - top
     - 950
     - 296.6 / 318.3 / 342.0
     - 225.5 / 246.4 / 269.0
     - 420
   * - ``clk_half``
     - func
     - sram
     - 4
     - 287.6 / 294.4 / 300.4 (estimate)
     - 213.3 / 220.3 / 226.9 (estimate)
     - 420
   * - ``clk_qtr``
     - func
     - top
     - 1527
     - 306.4 / 333.4 / 349.6
     - 226.7 / 250.0 / 268.3
     - 420
   * - ``clk_qtr``
     - func
     - sram
     - 4
     - 272.0 / 280.0 / 289.2 (estimate)
     - 201.8 / 209.0 / 217.6 (estimate)
     - 420
   * - ``scan_clk``
     - shift
     - top
     - 3224
     - 290.3 / 322.9 / 348.2
     - 216.9 / 244.5 / 267.7
     - -
   * - ``scan_clk``
     - shift
     - sram
     - 8
     - 270.6 / 285.9 / 299.0 (estimate)
     - 200.6 / 213.4 / 225.7 (estimate)
     - -
   * - ``scan_clk``
     - shift
     - lane
     - 9048
     - 342.7 / 354.5 / 367.3
     - 238.8 / 249.5 / 261.2
     - -

.. list-table:: Skew in ps over every sink of each clock, top with its lanes
   :header-rows: 1

   * - Clock
     - Mode
     - Sinks
     - SS
     - FF
     - Limit at SS
   * - ``clk_fast``
     - func
     - 9795
     - 77.0
     - 44.2
     - 100
   * - ``clk_half``
     - func
     - 954
     - 54.4 (estimate)
     - 55.7 (estimate)
     - 100
   * - ``clk_qtr``
     - func
     - 1531
     - 77.6 (estimate)
     - 66.4 (estimate)
     - 100
   * - ``scan_clk``
     - shift
     - 12280
     - 96.7 (estimate)
     - 67.1 (estimate)
     - 100

.. list-table:: Insertion delay in ps from the clock port, lane alone
   :header-rows: 1

   * - Clock
     - Mode
     - Sinks
     - Count
     - SS min / mean / max
     - FF min / mean / max
     - Limit at SS
   * - ``clk_fast``
     - func
     - lane
     - 1131
     - 123.3 / 128.2 / 134.8
     - 70.4 / 74.5 / 80.1
     - 600
   * - ``clk_fast``
     - shift
     - lane
     - 1131
     - 123.3 / 128.2 / 134.8
     - 70.4 / 74.5 / 80.1
     - 600

.. list-table:: Skew in ps over every sink of each clock, lane alone
   :header-rows: 1

   * - Clock
     - Mode
     - Sinks
     - SS
     - FF
     - Limit at SS
   * - ``clk_fast``
     - func
     - 1131
     - 11.5
     - 9.7
     - 100
   * - ``clk_fast``
     - shift
     - 1131
     - 11.5
     - 9.7
     - 100

.. list-table:: clk_fast insertion delay in ps at each lane's registers, function mode
   :header-rows: 1

   * - Lane
     - Registers
     - SS min / mean / max
     - SS spread
     - FF min / mean / max
     - FF spread
   * - ``u_lane_xi0``
     - 1131
     - 357.1 / 362.0 / 368.6
     - 11.5
     - 252.8 / 256.9 / 262.4
     - 9.7
   * - ``u_lane_xi1``
     - 1131
     - 357.1 / 362.1 / 368.7
     - 11.6
     - 252.8 / 256.9 / 262.5
     - 9.7
   * - ``u_lane_xq0``
     - 1131
     - 357.0 / 361.9 / 368.5
     - 11.5
     - 252.4 / 256.6 / 262.1
     - 9.7
   * - ``u_lane_xq1``
     - 1131
     - 356.9 / 361.8 / 368.4
     - 11.5
     - 252.3 / 256.5 / 262.0
     - 9.7
   * - ``u_lane_yi0``
     - 1131
     - 345.4 / 350.3 / 356.9
     - 11.6
     - 241.2 / 245.3 / 250.9
     - 9.7
   * - ``u_lane_yi1``
     - 1131
     - 345.7 / 350.6 / 357.2
     - 11.6
     - 241.5 / 245.6 / 251.2
     - 9.7
   * - ``u_lane_yq0``
     - 1131
     - 344.0 / 348.9 / 355.6
     - 11.6
     - 240.1 / 244.2 / 249.8
     - 9.7
   * - ``u_lane_yq1``
     - 1131
     - 344.0 / 349.0 / 355.6
     - 11.5
     - 240.1 / 244.2 / 249.8
     - 9.7

Idle power
~~~~~~~~~~

.. list-table:: Standard-cell power in mW at full load and idle, and the SRAMs apart
   :header-rows: 1

   * - Part
     - Copies
     - Full load
     - Idle
     - Idle %
   * - ``txeq_lane``, standard cells
     - 8
     - 6.3819
     - 0.0044
     - 0.07
   * - ``txeq``, own standard cells (estimate)
     - 1
     - 9.0181
     - 3.0688
     - 34.03
   * - Block, standard cells (estimate)
     - 
     - 60.0734
     - 3.1043
     - 5.17
   * - SRAMs, apart (estimate)
     - 8
     - 9.1012
     - 3.7212
     - 40.89

The idle ratio is 5.17 % of the full-load standard-cell power (limit 15 %), at TT in the func mode. Full load is the bench's workload test (``test=workload``) from 412 to 2812 ns, and idle is its squelched test (``test=idle``) from 556 to 2956 ns, both on the same layout. Each lane copy counts with the lane's own runs. The SRAMs are left out of the ratio and shown apart. Their power is what the ``fakeram`` Liberty views state at their one typical corner, and the loads that the top's cells drive at the SRAM pins come from the same views, so these figures and the ratio are estimates.

On the same bench, the input-to-output latency is 6 ``clk_fast`` cycles, with a spread of 0 cycles between the lanes.

.. End of the generated figures.

Scan
----

The block has 40 chains on its north edge. Chains 0 to 31 are the lanes' own, four for each lane in the order ``u_lane_xi0``, ``u_lane_xi1``, ``u_lane_xq0``, ``u_lane_xq1``, ``u_lane_yi0``, ``u_lane_yi1``, ``u_lane_yq0``, ``u_lane_yq1``. Chains 32 to 39 are the top's. Shift with ``test_mode`` and ``scan_en`` high and ``scan_clk`` at up to 200 MHz. The scan flip-flops have an inverting output only, so a chain inverts a pattern once for every stage, and the chain report gives each chain's length and polarity.

Release 1.1
-----------

Release 1.1 adds the malformed packet count in bits ``[27:22]`` of the ``STATUS`` word, which read 0 in release 1.0. A ``STATUS`` returns it and clears it, and a reset of the quarter-rate domain clears it. Every other bit, command, latency and port timing is that of release 1.0, and so are the ports, the pin places and the outline.

The change was made as an ECO on release 1.0's routed top. The lanes, the floorplan and the clock tree are kept, and every cell of release 1.0 keeps its place. The six count registers are stitched into chain 33 right after ``u_packet_port.framing_error_q``, so that chain is six stages longer than in release 1.0. Take each chain's length and polarity from the chain report of the release that you integrate.

Release 1.2
-----------

Release 1.2 is signed off (run release_1_2b), and it is the release to integrate. It keeps release 1.1's count and changes the packet port under a reset of the quarter-rate domain. From the asynchronous assertion of ``rst_qtr_n`` the port takes a word or advances a response only on a handshake that the pins show, so a word held on the packet pins across the assertion is never taken on an edge at which ``pkt_in_ready_o`` is low. Release 1.1 can take and execute such a word on the first ``clk_qtr`` edges after the fall. Every other bit, command, latency and port timing is that of release 1.1, and so are the ports, the pin places, the outline and the scan chains.

The change is made in the same ECO as the count, on release 1.0's routed top. Four cells are added in front of the port's valid and response ready, and the ECO's routes hold the clock trunk, so that it keeps release 1.0's wires.

The top's function SDC view of release 1.2 holds one bound that release 1.0's and 1.1's do not: a ``set_max_delay`` of 4,000 ps, one ``clk_qtr`` period, from the quarter-rate reset's two ``clk_fast`` registers (``u_reset_control.u_sync_qtr/rst_no`` and ``u_reset_control.qtr_stage_q[1]``, with the synchronizer's first stage named beside them) through the packet port's handshake block (``eco_handshake_gate_*``) to ``clk_qtr``, which reaches the port's registers and the tap store's write data. A change that either register launches on the three ``clk_fast`` edges before a ``clk_qtr`` edge never changes the block's output on that edge, because another form of the reset holds the block then. ``make eco-block-check`` proves this with the design's clock generator and reset control and the resets held as long as the specification asks. Keep the bound when the block is timed in the chip's constraints. Without it these paths are timed in one ``clk_fast`` period, which they miss.

What remains for the integrator
-------------------------------

No scan patterns are handed over. Generate them from the hand-off netlist, with each chain's length and polarity from the chain report. The static IR drop was analysed with the block's own bumps as ideal feed points, so check it again at the chip's bumps with the package and the neighbouring blocks. Replace the ``fakeram`` SRAMs by the real memories' views, with timing at every corner and a layout, and time, analyse and verify the block again with them, since every figure marked as an estimate rests on the ``fakeram`` views.
