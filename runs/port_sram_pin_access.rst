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

The rows then ended 3 um beside every SRAM (1 um above and below), and
the resets and scan pins, whose wires come down over the first pair on
M5, moved over the second SRAM's interior. The straps got a 7.68 um pitch
and an offset 3.2 um from every pin edge. The first SRAM was then moved
0.54 um and one site off the west edge. None of this changed the
failure: every run stopped at pins of ``u_bank0`` only, always in the
router's tiles from x = 15.96 to 19.95 um, while the mirror-image pins of
``u_bank2`` routed. The global route of a failing net is a short local
one, from the SRAM pin on M4 down to M1 at a hold buffer 4 um away::

  pin u_line_buffer.u_bank0.u_ram/wd_in[47] fakeram_256x128 17.248 99.444
  pin hold1377/Y HB4xp67_ASAP7_75t_R 21.13 99.495
  guide M4 17.1 99.18 18.81 99.75
  guide M3 18.24 99.18 18.81 99.75
  guide M2 18.24 99.18 21.66 99.75

The first SRAM was then placed 4.05 um off the west edge, one router tile
further east, and the placement density lowered from 0.62 to 0.45, after
the layout picture showed the first pair's channel filled to its rows'
capacity while the second pair's was half empty. The failure moved east
with the SRAM, to the tiles from x = 19.95 to 23.94 um, and stayed with
``u_bank0``'s pins and its clock net ``sram_clock_0``. The cause is not
found; the router's guides and access points of ``u_bank0`` against
``u_bank2`` are the next thing to compare.

The runs were as follows (partition of commit 4eb3131 or earlier, same
tree settings).

==================================  ==========  ===================================
Floorplan                           Result      Figure
==================================  ==========  ===================================
Offset 0.3 um, rows at 1 um         DRT-0255    23 pins of ``u_bank0``, ``u_bank1``
Offset 1.5 um, rows at 1 um         DRT-0255    22 pins of ``u_bank0``, ``u_bank1``
16.2 um channels, offset 2.106 um   DRT-0255    11 pins of ``u_bank0``
Rows end 3 um beside the SRAMs      DRT-0255    7 pins of ``u_bank0``
Pins moved, 7.68 um strap pitch     DRT-0255    4 pins of ``u_bank0``
``u_bank0`` 0.54 um off the edge    DRT-0255    4 pins of ``u_bank0``
``u_bank0`` 0.054 um off the edge   DRT-0255    8 pins of ``u_bank0``
4.05 um off the edge, density 0.45  DRT-0255    ``u_bank0`` pins and clock
==================================  ==========  ===================================

Each of these failures ended the router in its first iteration. After global routing the
0.054 um run's partition met ``func`` setup by 13.9 ps and hold by 9.9 ps,
and ``shift`` hold by 10.1 ps (SS and FF, parasitics estimated from
placement). The last run's tree spans 212 to 260 ps at SS (mean 234 ps),
and the flow's mode met setup by 10.4 ps and hold by 10.0 ps after
global routing.

Three more runs followed (partition at commit 4eb3131's RTL, the
settings above otherwise unchanged):

- **Same track phase as the east pair.** The first SRAM was moved to the
  first site (4.374 um) from which its pins have the same phase against
  the M3, M4 and M5 tracks as the third SRAM's. It still failed at 11 of
  its pins and its clock net. Its guides then showed a second effect: the
  pins stood 4 nm across an edge of global routing's 0.57 um cells, and
  their M4 guides began 8 nm east of the pins' centres.
- **Pins inside the routing cells.** At 4.806 um the pins lie 134 nm and
  more inside a cell, and their guides covered them. The router still
  failed at 11 pins of ``u_bank0``. Counting guides in the failing tiles
  against the same tiles beside ``u_bank2`` showed no shortage: 370 nets
  against 891, and none on M6 against 304.
- **M4 tracks through the pins.** The kit's LEF of ``fakeram_256x128``
  covers the whole macro with M1 to M4 obstructions, pins included, and
  its pins' centres lie 24 nm off the platform's M4 tracks (offset 12 nm,
  pitch 48 nm), so every pin could be reached only by an off-track M4
  stub or a via from M5 beside the obstruction. The floorplan now lays
  the M4 tracks from 36 nm, through every SRAM pin's centre, and checks
  that each pin lies on one. The partition's pins use M5 on the north and
  south edges, so nothing else uses M4 tracks of the platform's phase.
  The first iteration then completed with no DRT-0255, and the router
  ended with no violation after seven iterations (9,517, 1,578, 1,085,
  20, 10, 10, 0), with clean antennas; the stage took 64 minutes at 14
  threads
  (run ``port_routed``, ``runs/port_signoff.rst``).

The floorplan keeps the first two measures (they cost nothing and make
both pairs' pins see the same grid); the M4 tracks are what removed the
failure. Why ``u_bank0`` alone failed while the same geometry at
``u_bank2`` routed was not found.

==================================  ==========  ===================================
Floorplan                           Result      Figure
==================================  ==========  ===================================
Track phase of the east pair        DRT-0255    11 pins and clock of ``u_bank0``
Pins inside routing cells           DRT-0255    11 pins of ``u_bank0``
M4 tracks through the pins          routed      0 violations after 7 iterations
==================================  ==========  ===================================
