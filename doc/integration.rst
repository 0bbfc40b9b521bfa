==========================================================================
Cervantite-CSIRX integration notes
==========================================================================

.. How the SoC connects, clocks, resets and programs the block

1. Connection
=============

``csirx_top`` is delivered as a hard block with its GDS, abstract LEF,
Liberty views at the slow and fast corners, netlist, parasitics and SDC.
It sits along the C-PHY edge of the SoC. The trio inputs of port P are on
the south edge directly under partition ``u_portP``, in port order from
west to east. The four outputs are on the north edge. Clock, resets,
``scan_en``, ``test_mode`` and the ring host port are on the west edge at
the southwest corner, where the SoC's clock controller sits. The scan
data pins of partition P are on the north edge above that partition, and
those of the top's own chains above the west channel, so that no scan
path crosses the die.

The SoC connects the block as follows.

=================  =============================================================
Interface          Connection
=================  =============================================================
Trio inputs        The C-PHY receivers of each camera port, one word per trio per
                   cycle on ``clk``, 320 ps input delay budget
Outputs 0 and 1    The two ISP input ports
Outputs 2 and 3    The two raw-DMA write ports
Output budget      450 ps output delay on data and valid, 450 ps input delay on
                   ``ready``
Ring host port     The SoC's register bus bridge on ``ring_clk``, 2.25 ns input
                   and output delay
Scan               Test controller: 33 chains, ``scan_en``, ``test_mode``
=================  =============================================================

2. Clocks and resets
====================

``clk`` (1.1 GHz) and ``ring_clk`` (200 MHz) are asynchronous to each
other and may come from unrelated sources. The insertion delay of ``clk``
from the block's pin to its registers is at most 590 ps, which the SoC's
clock tree must account for when it balances the block against its
neighbours. The resets may be asserted asynchronously and released in any
order. Each is synchronized inside the block, and its release takes effect
two to three cycles of its clock later. In scan test ``test_mode`` = 1 gives
the reset pins direct control of the internal resets.

3. Bring-up
===========

After both resets are released, every port is enabled, every data type of
every virtual channel is accepted, and port P is routed to output P mod 4.
A typical bring-up is:

1. Release ``ring_rst_n`` and ``rst_n``.
2. Read TOP_ID and each PORT_ID over the ring to confirm the block.
3. Write ROUTE_P for each port to route its virtual channels to the
   wanted outputs, keeping the pixel rate of each output below 8 pixels
   per cycle.
4. Write DT_ENABLE of each port for the formats that its sensor sends.
5. Start the sensors, and watch CNT_HEADER_ERR, CNT_CRC_ERR, CNT_ABORT
   and CNT_LINE_OVERFLOW while frames flow.

4. Flow control
===============

The outputs never drop a beat that has been presented. An output that
holds ``ready`` low stops every port routed to it, including that port's
other virtual channels, and those ports then lose lines after about 1,750
cycles at full rate. The losses are flagged with ``error`` and counted.
The ISP and DMA ports should therefore hold ``ready`` low only briefly.
