==========================================================================
Partition clock tree and repair across corners
==========================================================================

.. How the partition's tree, hold repair and flow mode were settled

The first clock tree was built on the placed partition of commit 9b4e895
with the tree builder's defaults for SRAMs and LVT buffers. The SRAMs sat
on a macro tree of their own, and two of them were then joined to leaf
nets of the register tree, which slowed those leaves::

  clk  SS  registers 4465  latency 222.1 to 331.3 ps  mean 251.1  skew 109.2
  clknet_leaf_4_clk_regs   3 registers  321 to 334 ps
  [INFO RSZ-0032] Inserted 2158 hold buffers.

Each SRAM now gets a buffer of its own at its clock pin, fed from the
register tree two levels above the nearest leaf, and the tree uses SLVT
buffers (the approved list bars only SLVT clock gates). The SRAMs are then
clocked ahead of the registers that drive them, which covers most of
their 50 ps hold requirement, and the hold buffers at their inputs went.
Most of the rest serve scan shift paths (``SDFH`` ``SI`` pins).

The flow times one mode of its own, in which ``scan_en`` is free, so that
repair sees the shift paths. A first version also left ``test_mode``
free with a bound of half a period: its reset bypass then reached every
flop's reset logic, which gave 6,205 hold endpoints and a setup miss of
113.8 ps on paths that neither sign-off mode has. ``test_mode`` is now
held at 0 in the flow's mode, and ``scan_en`` has a 200 ps budget.

After the tree two clock-gate enables missed the gates' setup in
``func`` mode, because the gates are clocked about 100 ps ahead of the
registers that launch into them::

  u_front_end.u_packet_decode.u_data_gate.u_icg/ENA   -48.19 (VIOLATED)
  u_marker_queue.entry[7].u_gate.u_icg/ENA            -73.52 (VIOLATED)

Both enables now come from registers or shallow logic (commit 4eb3131).

The figures of the three tree runs were as follows (SS unless named,
estimated parasitics after the tree stage's repair).

===================================  ==============  ==============  ==============
Item                                 First           SRAM taps       Commit 4eb3131
===================================  ==============  ==============  ==============
RTL                                  9b4e895         9b4e895         4eb3131
Buffers                              LVT             SLVT            SLVT
Mean latency of ``clk``, SS          251.1 ps        222.3 ps        231.3 ps
Latency spread of ``clk``, SS        109.2 ps        60.4 ps         54.5 ps
Latency spread of ``clk``, FF        77.0 ps         46.2 ps         45.2 ps
Hold buffers                         2,158           1,197           953
Setup WNS, ``func``                  +8.8 ps flow    +9.5 ps flow    +18.7 ps
Hold WNS, ``func``                   not run         not run         -8.9 ps
Utilization                          60%             60%             54%
===================================  ==============  ==============  ==============

The last run's partition is 132 um tall (from 118 um), sized for 54%
after the tree and repair. Its ``func`` hold misses (-8.9 ps) are port
paths (``trio0_valid`` into ``in_valid``), met in the flow's mode: their
port delays count from another reference register in each mode. Hold is
now repaired in ``func`` and ``shift`` as well after global routing.
