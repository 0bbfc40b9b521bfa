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

The worst path of the top is now the crossbar's arbitration between skid
registers and the output registers::

  Startpoint: gen_stream[5].u_skid.head_marker
  Endpoint: out1_data[105] (rising edge-triggered flip-flop clocked by clk)
  ...
                                  5.83   slack (MET)

The figures of the first run and of the run with all the changes were as
follows.

=============================  ==============  ==============
Item                           First           Now
=============================  ==============  ==============
Setup WNS, func                -384.7 ps       +5.8 ps
Setup TNS, func                -2,466 ps       0
Setup WNS, shift               -384.7 ps       -291.6 ps
Hold WNS at SS, ideal clocks   +6.7 ps         +25.6 ps
Placed utilization             61.4%           61.3%
SLVT share                     16.9%           19.8%
=============================  ==============  ==============

The ``shift`` figure of the second column comes from the 909 ps bound
that the SDC then put on the raw resets in every mode, which in ``shift``
mode held the reset bypass of the top's own registers to one core
period. The bound now applies in ``func`` mode only, and ``shift`` mode
gives the resets input delays like other test inputs. Not checked here:
flat timing across the hierarchy, the clock trees, and hold at the fast
corner.
