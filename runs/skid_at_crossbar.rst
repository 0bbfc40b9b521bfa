==========================================================================
Skid registers beside the crossbar
==========================================================================

.. The top's crossbar grant loop, fixed in the floorplan

With the partition at 134 x 118 um the top missed setup by 112.4 ps in
``func`` mode. Every failing path was the crossbar's grant loop: a skid
register's head, the arbitration at the centre of the north strip, and
the pop of the same skid register in the same cycle. With the skid
registers above their partitions, the loop ran out to the centre and
back, about 720 um from ``u_port5``'s skid to ``u_port0``'s::

  Startpoint: gen_stream[0].u_skid.head_marker
  Endpoint: gen_stream[0].u_skid.head_target[1]
  ...
                               -112.39   slack (VIOLATED)

The same RTL had met +5.8 ps on the 115.2 um partition, so the loop had
no margin in any placement. The skid registers are the crossbar's input
stage, so they now stand in six 30 x 12 um regions side by side at the
centre of the strip, and the long wires run from each partition's stream
register to its skid register, register to register. The partition's
stream budgets grew from 150 ps to 350 ps for the longer wire
(``doc/implementation.rst`` 4.4), and the partition was placed again
with them.

The figures before and after were as follows (SS, ideal clocks, 5% OCV,
27 ps uncertainty).

=============================  ==============  ==============
Item                           Above ports     At crossbar
=============================  ==============  ==============
Partition setup WNS, func      +1.8 ps         +17.0 ps
Partition setup WNS, shift     +556.5 ps       not recorded
Top setup WNS, func            -112.4 ps       +33.0 ps
Top setup TNS, func            -796.6 ps       0
Top setup WNS, shift           +626.0 ps       +553.3 ps
Top hold WNS at SS             +10.3 ps        +14.5 ps
Top placed utilization         61.7%           61.8%
Top SLVT share                 20.6%           17.5%
=============================  ==============  ==============

The worst path of the top is now a skid register's data to the top's
second scan output in ``func`` mode (+33.0 ps), and the worst partition
interface path is ``stream_ready`` into ``u_port0`` (+51.5 ps). The
partition's views are still written before its clock tree, so slack on
the partition's interface is an estimate. Not checked: clock trees, the
fast corner, flat timing across the hierarchy, routing.
