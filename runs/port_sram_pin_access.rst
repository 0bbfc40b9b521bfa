==========================================================================
SRAM pin access in the partition
==========================================================================

.. Detailed routing stopped at the SRAM pins; strap offset and row ends

The first detailed routing of the partition stopped in its first
iteration at pins of the two western SRAMs::

  [ERROR DRT-0255] Maze Route cannot find path of net net1568 in worker
  of routeBox ( 31920 103740 ) ( 35910 107730 ).
  Failed to find a path between pin u_line_buffer.u_bank1.u_ram/wd_in[87]
  and source aps: ( 307 502 3 ) (Idx) / ( 31920 97212 ) (coords)

Every pin of ``fakeram_256x128`` is a 24 nm square on M4 at the macro's
edge, 0.288 um from the next, inside the macro's M1 to M4 obstruction.
The router can reach it only by a via up to M5. The M5 strap pairs of the
grid (0.12 um, 5.4 um pitch) lay over the pin edges of ``u_bank0``
(VDD at 16.632 to 16.752 um, pins at 16.696 to 16.72 um) and ``u_bank1``
(VSS at 32.64 to 32.76 um, pins at 32.724 to 32.748 um). The eastern pair
had its straps 1.4 um and more from its pin edges and routed.

Moving the straps off the pin edges (offset 1.5 um) was not enough: the
next run stopped at 20 pins of ``u_bank0`` and ``u_bank1``, whose nearest
straps were 0.9 and 1.1 um away. With the channels at 16.2 um, so that the
two pin edges of each pair have the same phase against the straps, and
the offset chosen by the floorplan script for the largest clearance
(1.46 um), 11 pins of ``u_bank0`` still failed. Their drivers had been
placed up to the 1 um keep-out, between the pin edge and the strap.

The rows now end 3 um beside every SRAM (1 um above and below), which
leaves the pin edges' first 3 um to the router. The rows behind the
SRAMs lose the same strip, which the middle region between the pairs can
spare.

The runs were as follows (partition of commit 4eb3131 or earlier, same
tree settings).

==============================  ==============  ===================================
Floorplan                       Result          Figure
==============================  ==============  ===================================
Offset 0.3 um, rows at 1 um     DRT-0255        23 pins of ``u_bank0``, ``u_bank1``
Offset 1.5 um, rows at 1 um     DRT-0255        22 pins of ``u_bank0``, ``u_bank1``
16.2 um channels, offset 2.106  DRT-0255        11 pins of ``u_bank0``
Rows end 3 um beside SRAMs      see below
==============================  ==============  ===================================
