Findlay-TXEQ specification
==========================

Findlay-TXEQ computes the eight sub-DAC streams of one slice of a coherent optical transmitter. Each of the four tributaries (XI, XQ, YI, YQ) drives an analog selector that interleaves two sub-DACs, and the block filters each tributary's samples so that the selector's crosstalk, clock feedthrough and imaging are undone before the sub-DACs. The chip places 16 blocks abreast, each taking eight new samples of each tributary per 1.0 GHz cycle.

The block has eight hardened lane partitions (``txeq_lane``) and a top level (``txeq``) that holds the input stages, the gearboxes, the tap store, the capture buffer, the packet port, the output stage and the clock generator. It is implemented in ASAP7 and closed at 1.0 GHz. Ports, packets and the outcome of colliding requests are given in the interface document (Findlay-TXEQ interface).

Data path
---------

A sample word of 224 bits arrives for each tributary on every ``clk_half`` edge. The input stage takes it, and the tributary's gearbox sends window 0 and then window 1 to both lanes of the tributary on consecutive ``clk_fast`` edges. Each lane filters the window into four sub-DAC samples, and the output stage registers them on their way to the east edge.

Lane filter
~~~~~~~~~~~

A lane is a polyphase FIR with two paths, as in the even and odd coefficient split of an interpolating filter (Digital Up Conversion slides, slide 6, "DUC Filter 2 Simplification"). The two lanes of a tributary see the same windows and differ only in their taps, so that together they form a 2x2 MIMO filter across the selector's two sub-DACs.

With T taps on each path (``TAPS_PER_PATH``), even taps e[k], odd taps o[k] and offset c, the lane computes for j = 0 to 3::

   acc[j] = sum of e[k] * x[2j - 2k] + sum of o[k] * x[2j + 1 - 2k] + 16 * c + 128,   k = 0 to T - 1
   y[j]   = acc[j] shifted right arithmetically by 8, saturated to -128 ... 127

Samples are 8-bit, taps 10-bit and the offset 12-bit, all two's complement. A tap is in units of 1/256, so that 256 would be unity gain, and the offset in units of 1/16 of an output step. The added 128 rounds to the nearest step, with ties toward plus infinity. The sum cannot overflow its 22 bits, because eight products of at most 2^16 and the scaled offset stay below 2^20.

``TAPS_PER_PATH`` is 3 or 4. Four taps use x[-6] exactly, the oldest sample of the window. Five taps are not allowed, although the requirements let the lane size range from 3 to 5. A fifth tap needs x[-8] and x[-7], which are not in the window, and a lane cannot take them from its own previous window, because with 16 blocks abreast the previous window holds samples 120 positions older than the ones needed.

Tap set
~~~~~~~

A lane's tap set is 128 bits, half a tap store word.

.. list-table::
   :header-rows: 1

   * - Bits (T = 4)
     - General form
     - Field
   * - ``[9:0]`` ... ``[39:30]``
     - ``[10k+9:10k]``
     - e[0] to e[T-1]
   * - ``[49:40]`` ... ``[79:70]``
     - ``[10(T+k)+9:10(T+k)]``
     - o[0] to o[T-1]
   * - ``[91:80]``
     - ``[20T+11:20T]``
     - c
   * - ``[127:92]``
     - ``[127:20T+12]``
     - reserved, kept in the tap store and ignored by the lane

Several coefficient sets are held and one is downloaded into the filter when the operating mode changes (Digital Up Conversion slides, slide 5, "DUC Filter 1"), and the coefficients are computed in advance and kept in a table (Gaussian Pulse-Shaping Filter, Appendix B, Eq. B.8). The tap store holds 64 sets for each lane. A set is loaded into every lane's shadow register, and then switched into the active registers of all lanes on one ``clk_fast`` edge, so that every output of one cycle uses one set on all lanes.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - H
     - ``clk_half`` edge, the input stage takes the sample word
   * - H + 1
     - gearbox register takes window 0
   * - H + 2
     - lane input register takes window 0, gearbox takes window 1
   * - H + 2 + L
     - lane output register, with L = ``LANE_LATENCY``
   * - H + 3 + L
     - output stage, the first sample on ``dac_*_o``

With L = 3 the latency is 6 ``clk_fast`` cycles, within the limit of 16. It is the same on every lane by construction, because every lane has the same pipeline and every gearbox sends on the same edges.

Inside the lane, the partial products of all eight products, the offset and the rounding constant form one carry-save reduction, followed by one carry-propagate add and the saturation. The taps are recoded into radix-4 Booth digits on their way from the shadow to the active register, so that each product has five partial products and the recoding stays outside the data path. The offset, the rounding constant and the sign corrections of the Booth rows are folded into one correction word per set, which is loaded with the active register.

.. list-table::
   :header-rows: 1

   * - Lane stage
     - Work
   * - input register
     - window, valid bit
   * - stage 1
     - Booth partial products and the first four levels of the 3:2 tree
   * - stage 2
     - rest of the tree and the carry out of the low byte
   * - stage 3
     - upper add, shift and saturation into the output register

A ``tap_switch_i`` strobe sampled at edge S sets the lane's switch register, and the active register and correction word take the shadow set at S + 1. The window taken at S + 1 is the first one filtered with the new set.

Tap store and load sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tributary has one 64x256 SRAM (``fakeram7_64x256``) on ``clk_qtr``. Word s holds set s of both lanes of the tributary, sub-DAC 0's lane in bits ``[127:0]``.

A ``TAP_LOAD`` of set s runs a fixed sequence of ``clk_qtr`` edges. On edge Q0, the ``clk_qtr`` edge after the one that takes the command, all four SRAMs take address s. On Q1 the four 256-bit read registers take the words and ``tap_load_i`` rises for every lane. It falls on Q2, so each lane writes its shadow register on the four ``clk_fast`` edges that follow Q1. The load is busy from the edge that takes the command until Q2.

A ``TAP_SWITCH`` is taken only when no load is busy. A ``clk_qtr`` request register then rises on the edge that takes the command, for one ``clk_qtr`` cycle, and the single switch strobe register, on ``clk_fast``, is high in the ``clk_fast`` cycle that follows the first ``clk_fast`` edge after that ``clk_qtr`` edge. The strobe drives ``tap_switch_i`` of all eight lanes through buffers only, and each lane copies shadow to active on a fixed edge after it.

Capture buffer
~~~~~~~~~~~~~~

Each tributary has one 256x128 SRAM (``fakeram_256x128``) on ``clk_half``. While capture is armed, every sample word taken writes its sixteen new samples at the write pointer. A word taken on ``clk_half`` edge H is written on the next ``clk_half`` edge, when the buffer was armed before that edge. Each tributary keeps its own copy of the write pointer and of the armed and wrapped flags, and the copies move together because the four words are taken together. Arm, freeze and read requests are registered on the ``clk_qtr`` edge that takes the command and are applied on the next ``clk_half`` edge. A frozen buffer holds the words taken from the ``clk_half`` edge that applies the arm up to the ``clk_half`` edge before the one that applies the freeze.

Clocks
------

All functional clocks come from ``clk_fast`` and form one synchronous family. No clock is asynchronous to another, and the sign-off constraints set no false path or clock group among them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Registers
   * - ``clk_fast``
     - 1.0 GHz
     - pin, through the root mux
     - lanes, gearboxes, output stage, switch strobe, clock generator, reset synchronizers
   * - ``clk_half``
     - 500 MHz
     - clock gates that pass every second ``clk_fast`` pulse
     - input stages, capture buffers
   * - ``clk_qtr``
     - 250 MHz
     - clock gates that pass every fourth ``clk_fast`` pulse
     - packet port, tap store
   * - ``scan_clk``
     - 200 MHz
     - pin, through the root mux
     - every register in scan shift

Clock tree structure
~~~~~~~~~~~~~~~~~~~~

``clk_fast`` and ``scan_clk`` meet in the root mux (``txeq_clock_mux``), which selects ``scan_clk`` while ``test_mode`` is high. The mux drives an ungated trunk, and every register and SRAM clock pin is behind exactly one clock gate (``txeq_clock_gate``, an ICG cell) where its branch leaves the trunk. The gate's test enable is ``test_mode``, so in scan shift every branch is open. No gate has its enable tied high, because a timer passes no edge through such a gate. A branch that is always on takes its enable from a register.

The test enable does not depend on ``scan_en``, so every branch is also open while ``test_mode`` is high and ``scan_en`` is low. Every register, the divided domains included, is then clocked on every ``scan_clk`` edge, and the data path runs on ``scan_clk`` with the lanes' active sets. The divide counter still steps on each edge, and the gearbox sends window 0 of the word taken on an edge after which ``sync_phase_o`` is odd and window 1 of the word taken on the next edge, so the source must hold each word over those two edges. The latency is then 6 ``scan_clk`` cycles. Packets are specified only while ``test_mode`` is low.

A divided branch gate is also the divider. Its enable is the branch enable combined with the divide counter's phase, so a ``clk_half`` gate passes one ``clk_fast`` pulse in two and a ``clk_qtr`` gate one in four. Divided branches thereby have the same cell depth as ``clk_fast`` branches, and their insertion delay matches without padding. Each divided clock has a 25% or 12.5% duty cycle, which is harmless because every register uses the rising edge.

In the layout, the root mux sits under the clock pin on the north edge, and a buffer beside it drives the spine on M7 to the die centre. Two leg buffers there drive equal legs to the gaps north and south of the middle rows, and a cluster buffer in each gap drives the gates in the lane channels of the two rows beside it. Each gate drives a branch buffer beside it, which drives one leaf buffer for every group of up to 32 registers within 40 um, placed at the group's middle. A lane gate drives its two lanes' clock pins itself, since the lane's own tree follows. An SRAM hangs on its gate through a buffer beside the gate and one beside its clock pin, so that it is clocked ahead of the registers that feed it, because its inputs need 50 ps of hold. Pad buffers after the faster gates bring the trees below the gates to within a few ps of the slowest, which is the lanes' own. The clock path from the mux to the leaf buffers is SLVT.

.. list-table::
   :header-rows: 1

   * - Branch
     - Clock
     - Copies
     - Registers
     - Open when
   * - ``control``
     - ``clk_fast``
     - 1
     - clock generator, reset synchronizers, switch strobe
     - always (enable register set by reset)
   * - ``control_half``
     - ``clk_half``
     - 1
     - half-rate reset register
     - always
   * - ``packet``
     - ``clk_qtr``
     - 1
     - packet port, quarter-rate reset register
     - always
   * - ``tap``
     - ``clk_qtr``
     - 4
     - tap SRAM and read register of a tributary
     - always
   * - ``lane``
     - ``clk_fast``
     - 4
     - both lanes of a tributary
     - not idle, or fast reset, or a load or switch in flight
   * - ``gear``
     - ``clk_fast``
     - 4
     - gearbox of a tributary
     - not idle, or fast reset
   * - ``output``
     - ``clk_fast``
     - 4
     - output registers of a tributary
     - not idle, or fast reset
   * - ``input``
     - ``clk_half``
     - 4
     - input stage of a tributary
     - not idle, or half reset
   * - ``capture``
     - ``clk_half``
     - 4
     - capture SRAM and control of a tributary
     - not idle, or half reset, or a capture command in flight

Idle means squelched for longer than the data path takes to drain (see Squelch). Every gate enable is a ``clk_fast`` register in the clock generator.

Divide counter and re-phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The divide counter ``phase`` is a two-bit ``clk_fast`` counter. A ``clk_qtr`` edge and a ``clk_half`` edge occur at every ``clk_fast`` edge at which the counter moves from 3 to 0, and a further ``clk_half`` edge where it moves from 1 to 2. ``sync_phase_o`` is the counter value registered once, so in the cycle after edge E it shows the value that the counter held in the cycle before E.

``sync_i`` sets the phase to match the upstream DSP. When ``sync_i`` is high at ``clk_fast`` edge E, the block re-phases so that the divided clocks rise at E + 4n for every n of 2 or more (``clk_half`` also at E + 4n + 2). When the counter is already in that phase nothing changes. Otherwise the counter holds on edges E + 2 onward for one to three edges until it reaches the new phase, and every divided branch enable is forced low while it holds, whatever the count. The new phase is in force from E + 4 at the latest. A further ``sync_i`` during a hold restarts the count, so the last one wins. A re-phase therefore only lengthens a divided period and never shortens one. A word that the upstream DSP presents during the re-phase may be taken or not. Every word taken keeps the latency of 6 ``clk_fast`` edges, and the outputs carry the squelch code in the cycles that the longer divided period leaves without a window.

The divide counter keeps running through a reset of any one domain. While all three resets are asserted together, which is the case at power-up, it is held at 2 and ``sync_i`` is ignored. The first divided edge then falls on the fourth ``clk_fast`` edge after the first of the three reset pins rises, the edge on which that domain's synchronized reset releases, so every domain sees its reset on at least one edge of its own clock. This hold uses the asynchronous forms of the resets, because the synchronized forms would release the counter only after the divided domains had missed their reset.

Resets
------

Each functional domain has its own reset pin, asserted asynchronously and released through a synchronizer. Because ASAP7 scan flip-flops have no asynchronous reset, logic uses a fully synchronous form of each reset.

For each domain the pin goes through a two-stage synchronizer with asynchronous assertion (``txeq_reset_sync``) on the ``control`` branch, and then through two further ``clk_fast`` flip-flops that synchronize both edges. The second form opens the domain's clock gates and, retimed once into ``clk_half`` or ``clk_qtr``, resets the domain's logic, so that every register of a domain in the top enters and leaves reset on the same edge. The lanes follow two edges later, as the next paragraph gives. The asynchronous form is used only to force ``pkt_in_ready_o``, ``pkt_out_valid_o`` and ``pkt_out_last_o`` low at once and block the packet port's own handshakes with them (the synchronized forms then hold both until the packet port's own reset has acted on a ``clk_qtr`` edge), to open the ``control`` branch at power-up and to hold the divide counter during a reset of all three domains. The ``control`` branch enable is a register that the synchronized fast reset sets and nothing clears, ORed with the asynchronous fast reset. One register drives the lanes' ``rst_n`` port, a copy of the fast reset.

A lane registers ``rst_n`` once more, so it enters and leaves reset two ``clk_fast`` edges after the rest of the fast domain. It is in reset from the second edge at which its ``rst_n`` is low up to and including the first edge at which it is high again, and on each of these edges it clears ``dac_o``, ``dac_valid_o``, the valid bits of its pipeline and both tap registers. After the reset, ``dac_valid_o`` rises ``LANE_LATENCY`` edges after the lane takes a window with ``win_valid_i`` high, as in the pipeline, and ``dac_o`` stays 0 until a loaded set is switched in, because the all-zero set gives 0 for every window. The output stage drives the squelch code throughout the fast reset, so none of this reaches the top's ports.

A reset must be held for at least 8 edges of its domain's own clock (8 ns for ``rst_fast_n``, 16 ns for ``rst_half_n``, 32 ns for ``rst_qtr_n``). The domain's clock gates are open throughout, even when squelched, so no reset is lost. At power-up all three resets must be asserted together. While one reset is asserted, a second must not be released within four ``clk_fast`` cycles of the third being asserted.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Own domain
     - Other domains
   * - ``rst_fast_n``
     - Gearboxes, lanes and output stage are cleared. Both tap registers of every lane are cleared to zero, so the lanes output 0 until a set is loaded and switched. Outputs carry the squelch code from the third ``clk_fast`` edge after ``rst_fast_n`` falls.
     - A load or switch that reaches the lanes during the reset has no effect there, and completes at the packet port. The squelch bit, the framing error flag, the malformed packet count, the tap store and the capture buffer keep their state.
   * - ``rst_half_n``
     - Input stages and capture control are cleared. Capture is disarmed on the second ``clk_half`` edge at or after the third ``clk_fast`` edge after ``rst_half_n`` falls, and its pointer and wrapped flag are cleared. The capture SRAM contents are kept.
     - Windows already in the gearboxes and lanes drain as usual. Outputs carry the squelch code while no word is taken. The packet port, the malformed packet count included, keeps its state.
   * - ``rst_qtr_n``
     - Packet port and tap store control are cleared. The squelch bit is set, and the framing error flag and the malformed packet count are cleared. A packet in flight is lost, and a write to the tap store either completes or does not start. A pending load or switch is cancelled. The tap store contents are kept.
     - The lanes keep their shadow and active sets. Because squelch is set, the outputs carry the squelch code and the branches go idle.

A transfer is never accepted at a port while the logic behind it is in reset. ``pkt_in_ready_o`` and ``pkt_out_valid_o`` are forced low from the asynchronous assertion of ``rst_qtr_n`` until the first ``clk_qtr`` edge after the packet port's synchronous reset has acted, ``smp_valid_i`` is ignored while the half domain is in reset, and the outputs carry the squelch code while the fast domain is in reset. Words are taken again from the second ``clk_half`` edge at or after the fifth ``clk_fast`` edge after ``rst_half_n`` rises.

Squelch
-------

Squelch is the ``CONTROL`` bit of the packet port, set by the quarter-rate reset. The clock generator keeps a ``clk_fast`` copy of it, which is also high while the quarter-rate domain is in reset. The copy follows the second form of that reset, so it rises on the third ``clk_fast`` edge after ``rst_qtr_n`` falls, and the outputs carry the squelch code from the fourth. While squelched, the output stage drives the squelch code at once, the input stages take no words and capture stops writing. Squelch leaves capture armed, so writing resumes with the first word taken after squelch is left. A drain counter of 24 ``clk_fast`` cycles starts when the copy rises and restarts on every ``clk_fast`` edge on which the second form of the fast reset is asserted. When it expires the branches are idle and the ``lane``, ``gear``, ``output``, ``input`` and ``capture`` gates close. The last edge that these gates pass is the 26th ``clk_fast`` edge after the ``clk_qtr`` edge that sets squelch, and every valid bit in the data path is then low.

A branch gate nevertheless opens while its domain's reset is asserted, and while the branch has work in flight: a tap load or switch for the ``lane`` branch, and a capture arm, freeze or read for the ``capture`` branch. Configuration and read-back therefore work while squelched.

Leaving squelch opens the gates, which pass edges from the third ``clk_fast`` edge after the ``clk_qtr`` edge that clears squelch. When the branches were idle, the first word is taken on the second ``clk_half`` edge after that ``clk_qtr`` edge, and when they were still draining, on the first. Outputs follow after the fixed latency. A window that reaches the output stage after squelch is left is shown, also when its word was taken before squelch was set.

.. list-table::
   :header-rows: 1

   * - Branch
     - Work in flight that keeps the gate open
   * - ``lane``
     - a tap load from the edge that takes the command through Q2, and a switch request until the strobe
   * - ``capture``
     - two ``clk_qtr`` cycles from the edge that takes an arm, freeze or read command

Targets
-------

The block is closed against these targets at both levels and in both modes. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - clock uncertainty
     - 30 ps for setup, 8 ps for hold
   * - sample input (``smp_*``), on ``clk_half``
     - 800 ps input delay
   * - sub-DAC output (``dac_*``), on ``clk_fast``
     - 500 ps output delay
   * - packet port (``pkt_*``), on ``clk_qtr``
     - 1,600 ps each way
   * - ``sync_i``, on ``clk_fast``
     - 400 ps input delay
   * - insertion delay at top registers and SRAMs
     - 350 ps on ``clk_fast``, 420 ps on ``clk_half`` and ``clk_qtr``
   * - insertion delay at lane registers
     - 600 ps
   * - skew within each clock, over every sink
     - 100 ps
   * - skew between ``clk_fast`` and a divided clock, on any crossing register pair
     - 80 ps
   * - standard-cell power squelched with clocks running, against full load
     - 15%
   * - SLVT share of cells
     - 28%
   * - lane utilization at the start
     - 58%
   * - channels between partitions
     - 12 um
   * - routing layers
     - M1 to M5 in a lane, M1 to M7 at the top, M8 and M9 for power
   * - static IR drop per rail
     - 3%, shared as 0.5% in a lane and 2.5% at the top
   * - input-to-output latency
     - 16 ``clk_fast`` cycles, equal on every lane
   * - throughput
     - 32 sub-DAC samples per ``clk_fast`` cycle, without stalls

Floorplan
---------

The outline is a 1:2 tall rectangle. Samples enter on the west edge, sub-DAC words leave on the east edge, and the packet port, clocks, resets, sync and scan pins are on the north edge. Under a north strip, four tributary rows follow the data flow from west to east, XI at the north and YQ at the south.

.. list-table::
   :header-rows: 1

   * - West to east in a row
     - Width (um)
     - Content
   * - capture SRAM
     - 16.72
     - ``fakeram_256x128``, mirrored about y so its pins face east
   * - row logic
     - 39.98
     - input stage, gearbox, tap read register, capture control
   * - tap SRAM
     - 33.25
     - ``fakeram7_64x256``, pins facing west
   * - channel
     - 6.05
     -
   * - lanes
     - 69.12
     - lane 0 above, lane 1 below and mirrored about x
   * - east strip
     - 32.79
     - output registers

Both lanes of a row take the same window and tap word, so these buses stay within the row. The mirrored lower lane puts both clock pins on the channel between the two lanes, where the row's branch gate sits, and keeps its inputs on the west edge and its outputs on the east edge.

Sizes
~~~~~

The lane is sized from its synthesized netlist: 10,058 cells and 1,522.5 um2, or 1,605.0 um2 once its 1,131 flip-flops become scan flip-flops. At the starting utilization of 58% that needs 2,767.2 um2 of core. A lane is 150 rows of 0.27 um (40.5 um) tall, so that two lanes and a channel fill a row, which gives 68.33 um, rounded up to 69.12 um on the 2.16 um step of the lane's M5 straps.

A row is two lanes and a channel of 5.94 um, 86.94 um in all, which also holds the 84 um capture SRAM. Four rows, three channels of 5.94 um between them and a north strip of 30.24 um give a height of 395.82 um, so the width is 197.91 um. Channels and strips are whole even numbers of rows, so that the mirrored lanes keep their rails aligned.

The capture SRAM's height and the 1:2 outline set the die, not the logic. The lanes came out at 10,058 cells against the plan's estimate of 24,000 (see the run record Lane first synthesis and the choice of taps per path), so they fill 69 um of the 198 um width, and the top's own 12,162 cells fill about 11% of the row logic column and less of the strips.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 18f1a73, the last change to ``rtl/`` and ``models/``. The outline that it gives is 197.91 um wide and 395.82 um tall (1:2), from lanes of 69.12 x 40.5 um that start at 57.3% utilization once their flip-flops are scan flip-flops, channels of 5.94 um between the lanes and between the rows, and 6.05 um between the tap SRAMs and the lanes. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in the run records.

Power grid
~~~~~~~~~~

Every level has M1 and M2 rails. The lane's M5 straps, 0.12 um wide on a 4.32 um pitch, are its only supply pins, and nothing in the lane is above M5. The top adds M5 straps outside the lanes and over the SRAMs, whose supply pins are on M4, and an M8 and M9 mesh over the whole die at the density that the west column needs: for each net, M8 straps 0.544 um wide every 5.4 um and M9 straps 1.6 um wide every 10.8 um. Via stacks join the M8 straps to the lanes' and the top's M5 straps. The M8 width keeps the M6 pads of those stacks under the deck's 0.64 um limit on an M6 shape's height. The 3% static drop is shared as 0.5% in a lane and 2.5% at the top, because the drops of the two levels add.

The top is fed from VDD and VSS bumps on a 50 um pitch for each rail, 16 um pads on the M9 straps. Both rails use the same four columns, centred on the die, with the first 24 um from the west edge, and their rows alternate every 25 um, so that every SRAM and lane has bumps of both rails within about 25 um. Sign-off takes each bump as feed points 4 um apart along the M9 straps of its net under its pad, as listed in ``signoff/txeq.sources.toml``.
