==========================================================================
First placements of csirx_top
==========================================================================

.. The top with the partition's views, from -385 ps to a met setup

The first placement of the top (14,068 cells and six partitions) missed
setup by 385 ps in ``func`` mode and by 1,660 ps in the flow's own mode of
that time, where ``scan_en`` was free. The worst paths were of three kinds:

- ``rst_n`` from the southwest corner to ``u_port5``: 735 ps of wire and
  buffers, then 558 ps of "setup" in the partition's view, which had been
  written with ``test_mode`` free and so held the reset bypass to every
  register of the partition.
- ``scan_in[28]`` to ``u_port5`` and the top's last chain flop to
  ``scan_out[30]``, across the die to the scan pins at the southwest
  corner (-137 and -166 ps). ``SDFH`` checks ``SI`` against ``CLK``
  without a condition, so these paths are timed in ``func`` mode as well.
- ``gen_stream[5].u_skid.stream_ready`` to ``u_port5`` (-167 ps): the
  skid register had been placed far from its partition's pins.

Each was fixed in the flow or the plan, not in the RTL. The views are now
written in ``func`` mode. The scan data pins moved to the north edge above
each partition, and each chain now ends at the flop nearer its scan
output. The skid registers are held in a region above their partition's
stream pins.

The regions needed three tries. Regions that covered the whole strip
left no room for the other logic (the legalizer gave up after 20 minutes).
Small regions for the crossbar and the ring master failed legalization on
114 combinational cells, which carry no module name after synthesis and
so were outside the crossbar's group but inside its fence. Only the skid
registers are fenced now, in 12 um bands. With the regions in place,
``check_placement`` stopped with a range error (491 against 233 rows), so
the regions are removed once the cells are legal. Synthesis also stopped
using the ``HB1xp67`` hold buffers as plain buffers, which had put
1.6 ns on one crossbar net.

With the partition at 115.2 um the worst path of the top was the
crossbar's arbitration from a skid register to an output register, with
5.8 ps to spare. With the partition at 118.0 um (``port_resize.rst``),
and no change in the top's RTL, the same logic missed by 112 ps: a grant
from the crossbar at the centre of the strip returns to the skid
registers of ``u_port0``, 360 um to the west, in the same cycle::

  Startpoint: gen_stream[0].u_skid.head_marker
  Endpoint: gen_stream[0].u_skid.head_target[1]
   65.83   65.83 v gen_stream[0].u_skid.head_marker/QN (SDFHx4_ASAP7_75t_L)
  ...     275.00 v _12111_/Y (BUFx12f_ASAP7_75t_SL)      4 buffers east
  ...     453.01 v _19862_/Y (NOR5xp2_ASAP7_75t_SL)      6 gates: OA22, OA211, AOI211, OAI211, NAND2, NOR5
  ...     913.84 v _19863_/Y (BUFx6f_ASAP7_75t_SL)       23 buffers west
  ...     956.92 v _19877_/Y (AOI211x1_ASAP7_75t_SL)     2 gates: AOI221, AOI211
  0.07    956.99 v gen_stream[0].u_skid.head_target[1]/D
                               -112.39   slack (VIOLATED)

The figures of the three runs were as follows.

=============================  ==============  ==============  ==============
Item                           First           115.2 um port   118.0 um port
=============================  ==============  ==============  ==============
Setup WNS, func                -384.7 ps       +5.8 ps         -112.4 ps
Setup TNS, func                -2,466 ps       0               -797 ps
Setup WNS, shift               -384.7 ps       -291.6 ps       +626.0 ps
Hold WNS at SS, ideal clocks   +6.7 ps         +25.6 ps        +10.3 ps
Placed utilization             61.4%           61.3%           61.7%
SLVT share                     16.9%           19.8%           20.6%
=============================  ==============  ==============  ==============

The ``shift`` figure of the second column comes from the 909 ps bound
that the SDC then put on the raw resets in every mode, which held the
reset bypass of the top's own registers to one core period. In ``shift``
mode the resets are now held released by case analysis. The ``func``
miss of the last column is a path that crosses the strip twice in one
cycle, which no placement can make short for every partition; it is left
to the RTL (a registered grant, or arbitration at each skid register).
The partition's views come from its placed database, whose clock nets
have no tree yet. ``write_timing_model`` gives the ``clk`` pin 690 fF and
a clock tree path of 0 ps (min) to 534 ps (max), whatever the session's
clock latency, so the top times its paths into and out of the partitions
against that spread: ``u_port3/stream_data[5]`` arrives at -398 ps, and
``stream_ready`` into ``u_port3`` has 518 ps of setup. The top's slack on
those interfaces means little until the views are written again after the
partition's clock tree. Not checked here: flat timing across the
hierarchy, the clock trees, and hold at the fast corner.
