Findlay-TXEQ interface
======================

This document gives what is seen at the ports of ``txeq`` and of its lane partition ``txeq_lane``, the packets of the configuration port and the outcome wherever two requests can meet on one address or resource. Times are counted in edges of the named clock. The arithmetic of the filter, the clocking and the reset rules are in the specification; they are repeated here only where a port depends on them.

Ports of txeq
-------------

Every input is driven by a BUFx4_ASAP7_75t_R and every output sees 10 fF. Port budgets are counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Edge
     - Clock
     - Budget
     - Function
   * - ``clk_fast``
     - 1
     - north
     - source
     - 1.0 GHz
     - transmit PLL clock, the source of every functional clock
   * - ``scan_clk``
     - 1
     - north
     - source
     - 200 MHz
     - scan shift clock, selected by ``test_mode``
   * - ``test_mode``
     - 1
     - north
     - static
     -
     - selects ``scan_clk`` onto the clock trunk and opens every clock gate
   * - ``scan_en``
     - 1
     - north
     - static
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 40 each
     - north
     - ``scan_clk``
     - shift only
     - chains 0 to 31 are the lanes' (four per lane, lane ``u_lane_xi0`` first), chains 32 to 39 are the top's
   * - ``rst_fast_n``, ``rst_half_n``, ``rst_qtr_n``
     - 1 each
     - north
     - asynchronous
     - bounded delay
     - reset of each functional domain, active low
   * - ``sync_i``
     - 1
     - north
     - ``clk_fast``
     - 400 ps in
     - re-phases the divided clocks
   * - ``sync_phase_o``
     - 2
     - north
     - ``clk_fast``
     -
     - phase of the divide counter
   * - ``pkt_in_data_i``, ``pkt_in_last_i``, ``pkt_in_valid_i``
     - 32, 1, 1
     - north
     - ``clk_qtr``
     - 1,600 ps in
     - configuration packets into the block
   * - ``pkt_in_ready_o``
     - 1
     - north
     - ``clk_qtr``
     - 1,600 ps out
     - the block takes a word on an edge where valid and ready are both high
   * - ``pkt_out_data_o``, ``pkt_out_last_o``, ``pkt_out_valid_o``
     - 32, 1, 1
     - north
     - ``clk_qtr``
     - 1,600 ps out
     - responses from the block
   * - ``pkt_out_ready_i``
     - 1
     - north
     - ``clk_qtr``
     - 1,600 ps in
     - the sink takes a word on an edge where valid and ready are both high
   * - ``smp_xi_i``, ``smp_xq_i``, ``smp_yi_i``, ``smp_yq_i``
     - 224 each
     - west
     - ``clk_half``
     - 800 ps in
     - two windows of samples per tributary
   * - ``smp_valid_i``
     - 1
     - west
     - ``clk_half``
     - 800 ps in
     - the four sample words are valid
   * - ``dac_xi0_o``, ``dac_xi1_o``, ``dac_xq0_o``, ``dac_xq1_o``, ``dac_yi0_o``, ``dac_yi1_o``, ``dac_yq0_o``, ``dac_yq1_o``
     - 32 each
     - east
     - ``clk_fast``
     - 500 ps out
     - four samples for each sub-DAC, sub-DAC 0 and 1 of each tributary

The divided clocks are not brought out. Their phase is given by ``sync_phase_o``, so a source or sink on ``clk_half`` or ``clk_qtr`` finds its edges from ``clk_fast`` and that phase. ``sync_phase_o`` in the cycle after ``clk_fast`` edge E shows the divide counter's value in the cycle before E. A ``clk_qtr`` edge and a ``clk_half`` edge fall on every edge at which the counter moves from 3 to 0, and a further ``clk_half`` edge where it moves from 1 to 2. When ``sync_i`` is high at edge E, the divided clocks rise at E + 4n for every n of 2 or more, and ``clk_half`` also at E + 4n + 2. While all three resets are asserted the counter is held at 2 and ``sync_i`` is ignored.

Samples
-------

Samples are 8-bit two's complement. A sample word carries two windows, each of eight new samples and the six samples before them.

.. list-table::
   :header-rows: 1

   * - Bits of ``smp_*_i``
     - Content
   * - ``[111:0]``
     - window 0, earlier in time
   * - ``[223:112]``
     - window 1

Within a window of 112 bits, bits ``[8i+7:8i]`` hold sample x[i-6] for i = 0 to 13. Samples x[0] to x[7] are the window's new samples, x[0] the oldest, and x[-6] to x[-1] are the six samples that precede x[0] in the tributary's stream. The block takes the older samples as given and never checks them against an earlier window, because on the chip they come from the neighbouring slice of the parallel datapath.

A word is taken on each ``clk_half`` edge where ``smp_valid_i`` is high, while the half domain is out of reset and the block is not squelched. The block does not stall the source, and there is no ready signal.

Sub-DAC outputs
---------------

Each ``dac_*_o`` port carries four 8-bit two's complement samples per ``clk_fast`` cycle, y[0] in bits ``[7:0]`` and first in time, y[3] in bits ``[31:24]``. Port ``dac_t0_o`` is sub-DAC 0 of tributary t and ``dac_t1_o`` is sub-DAC 1. Window 0 of a sample word gives the outputs of one ``clk_fast`` cycle and window 1 those of the next.

When there is no valid window to show, because no word was taken, the block is squelched, a domain is in reset or the divided clocks are being re-phased, every output carries the squelch code 0 (mid-scale).

The first output sample that depends on a word appears exactly 6 ``clk_fast`` edges after the ``clk_half`` edge that took the word, on every lane. Window 1 follows one edge later.

Configuration packets
---------------------

Packets are carried on ``pkt_in_*`` as 32-bit words. A word is transferred on a ``clk_qtr`` edge where valid and ready are both high, and the word with ``pkt_in_last_i`` high ends a packet. The first word is the header. Its opcode is in bits ``[31:28]``. Bits that a command does not use are ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Words
     - Header fields
     - Response words
   * - 0
     - ``NOP``
     - 1
     -
     - none
   * - 1
     - ``TAP_WRITE``
     - 9
     - tributary ``[27:26]``, set ``[5:0]``
     - none
   * - 2
     - ``TAP_LOAD``
     - 1
     - set ``[5:0]``
     - none
   * - 3
     - ``TAP_SWITCH``
     - 1
     -
     - none
   * - 4
     - ``TAP_READ``
     - 1
     - tributary ``[27:26]``, set ``[5:0]``
     - 9
   * - 5
     - ``CAPTURE_ARM``
     - 1
     -
     - none
   * - 6
     - ``CAPTURE_FREEZE``
     - 1
     -
     - none
   * - 7
     - ``CAPTURE_READ``
     - 1
     - tributary ``[27:26]``, entry ``[7:0]``
     - 5
   * - 8
     - ``CONTROL``
     - 1
     - squelch ``[0]``
     - none
   * - 9
     - ``STATUS``
     - 1
     -
     - 2

Tributaries are numbered XI = 0, XQ = 1, YI = 2, YQ = 3.

``TAP_WRITE`` writes one word of the tributary's tap store, the tap sets of both its lanes. Data word k (k = 0 to 7, following the header) holds bits ``[32k+31:32k]`` of the 256-bit tap store word. Bits ``[127:0]`` are the tap set of sub-DAC 0's lane and bits ``[255:128]`` that of sub-DAC 1's lane.

``TAP_LOAD`` reads set s from all four tap stores and writes it into the shadow tap registers of all eight lanes. ``TAP_SWITCH`` copies the shadow registers into the active tap registers of all eight lanes on one ``clk_fast`` edge. A switch always makes the most recently loaded set active.

``TAP_READ`` returns the header as received, then the eight data words of the stored word in the order of ``TAP_WRITE``. The last response word has ``pkt_out_last_o`` high.

``CAPTURE_ARM`` clears the capture write pointer and starts capture in all four tributaries. Each taken sample word then writes its sixteen new samples into the tributary's capture buffer at the write pointer, and the pointer advances by one, wrapping from 255 to 0. ``CAPTURE_FREEZE`` stops capture. The buffers then hold the last 256 words taken before the freeze, the oldest at the write pointer once it has wrapped. Capture is also stopped by squelch, since squelch stops taking words.

``CAPTURE_READ`` returns the header as received, with bit 24 set only when the read is refused, then the buffer entry at the given address in four words, bits ``[31:0]`` first. An entry holds the new samples of window 0 in bits ``[63:0]`` and those of window 1 in bits ``[127:64]``, each as x[0] to x[7] from the lowest byte. While capture is armed the buffer is being written, so the read is refused: the response header has bit 24 set and the four data words are 0.

A tap store word or capture entry that has not been written since power-up holds undefined data, for ``TAP_READ``, ``TAP_LOAD`` and ``CAPTURE_READ`` alike.

``CONTROL`` sets the squelch bit. ``STATUS`` returns the header as received, then one status word, and clears the framing error flag and the malformed packet count.

.. list-table::
   :header-rows: 1

   * - Status bits
     - Content
   * - ``[31]``
     - squelch
   * - ``[30]``
     - capture armed
   * - ``[29]``
     - capture write pointer has wrapped since the last arm
   * - ``[28]``
     - framing error, since reset or the last ``STATUS``
   * - ``[27:22]``
     - malformed packets dropped since reset or the last ``STATUS``, saturating at 63 (from release 1.1; 0 in release 1.0)
   * - ``[21:16]``
     - set made active by the last switch
   * - ``[15:14]``
     - 0
   * - ``[13:8]``
     - set written by the last load
   * - ``[7:0]``
     - capture write pointer

The set fields record the last ``TAP_LOAD`` and ``TAP_SWITCH`` executed at the port, also when the lanes could not take them because their domain was in reset. They read 0 after a reset of the quarter-rate domain, which leaves the lanes' tap registers as they are, so a switch after such a reset and before any load reports set 0 whatever the lanes hold.

Commands execute one at a time in packet order. ``pkt_in_ready_o`` is low while a command executes and while its response is being sent, so a command is taken only once the one before it has finished. A ``TAP_SWITCH`` taken right after a ``TAP_LOAD`` therefore always switches to the loaded set. Responses wait for ``pkt_out_ready_i``, and ``pkt_out_data_o`` and ``pkt_out_last_o`` hold while ``pkt_out_valid_o`` is high and ``pkt_out_ready_i`` is low.

``pkt_in_ready_o`` is registered. It falls on the edge that takes the last word of a command that executes, and rises again once the command has finished and its response has been sent. ``NOP``, ``CONTROL`` and malformed packets leave it high. A ``TAP_LOAD`` keeps it low until edge Q2 of its load sequence. The response header is presented on the edge after the one that took the command for ``STATUS``, and two edges after it for ``TAP_READ`` and ``CAPTURE_READ``. A ``TAP_READ`` passes the word through the tributary's tap read register, which also drives the lanes' ``tap_i``, but it never raises ``tap_load_i``, so the lanes are not changed.

Malformed packets
-----------------

A packet is malformed when its opcode is unknown, when ``pkt_in_last_i`` is high before its last word, or when ``pkt_in_last_i`` is low on its last word. A malformed packet is never executed and sets the framing error flag.

From release 1.1 each malformed packet also adds one to the malformed packet count in status bits ``[27:22]``. It counts once, on the word at which the packet is found malformed, however many words are then dropped with it, and the count stays at 63 once it gets there. A ``STATUS`` returns the count of every malformed packet taken before it, and clears the count on the same ``clk_qtr`` edge that clears the framing error flag. A packet can't be found malformed on the edge that takes a ``STATUS``, so no packet is lost between two reads.

* A packet that ends early is dropped at its own last word.
* A packet that runs long, or has an unknown opcode without last, is dropped together with every following word up to and including the next word with ``pkt_in_last_i`` high.
* An unknown opcode with ``pkt_in_last_i`` high is dropped on its own.

After a reset of the quarter-rate domain the port does not know whether the source was part-way through a packet. It drops every word up to and including the next word with ``pkt_in_last_i`` high, without setting the framing error flag or counting a malformed packet. The source must therefore send a ``NOP`` as its first packet after every release of ``rst_qtr_n``. The ``NOP`` is dropped when the source was idle, and ends the interrupted packet when it was not, so that no command is lost.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - ``TAP_WRITE`` and ``TAP_LOAD`` of the same set
     - Packet order. A load after the write loads the written word, a load before it loads the old one.
   * - ``TAP_LOAD`` and ``TAP_SWITCH``
     - Packet order. The switch is taken only after the load has written every shadow register, so it makes the loaded set active.
   * - ``TAP_SWITCH`` while ``rst_fast_n`` is asserted
     - The lanes take no switch while their domain is in reset, and leave reset with zero taps in both registers. The command completes at the port.
   * - ``TAP_LOAD`` or ``TAP_SWITCH`` while squelched
     - Executed as usual. The lane clocks run while a load or switch is in flight.
   * - ``CAPTURE_ARM`` and ``CAPTURE_READ``
     - Packet order. A read while armed is refused as above.
   * - ``CAPTURE_FREEZE`` while squelched, or a read while squelched
     - Executed as usual. The capture clocks run while a capture command is in flight.
   * - ``CAPTURE_ARM``, ``CAPTURE_FREEZE`` or ``CAPTURE_READ`` while ``rst_half_n`` is asserted
     - The command completes at the port. An arm or freeze applied during the reset has no effect. A read taken up to and including the ``clk_half`` edge that disarms capture is refused as above when capture was armed, and a later one returns the stored entry.
   * - A command while the sink holds ``pkt_out_ready_i`` low
     - Not taken until the pending response has been sent.
   * - Reset of the quarter-rate domain part-way through a packet
     - The packet is lost and the next words are dropped as described above. A write to the tap store either completes or does not start.

Lane partition txeq_lane
------------------------

Every input and output of the lane is registered inside it, and all its registers are clocked by ``clk_fast``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk_fast``
     - 1
     - in
     - lane clock, on the channel-facing edge
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low
   * - ``win_i``, ``win_valid_i``
     - 112, 1
     - in
     - window, in the layout of a sample word's window
   * - ``tap_i``, ``tap_load_i``
     - 128, 1
     - in
     - tap set, written into the shadow register on every edge where ``tap_load_i`` is high
   * - ``tap_switch_i``
     - 1
     - in
     - one-cycle strobe that copies shadow to active
   * - ``dac_o``, ``dac_valid_o``
     - 32, 1
     - out
     - four output samples and their valid bit
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in, in, out
     - four scan chains, inserted in the layout
