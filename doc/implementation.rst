==========================================================================
Cervantite-CSIRX implementation
==========================================================================

.. Floorplan, clocking, constraints and flow settings of both levels

1. Partition floorplan
======================

1.1 Size
--------

``csirx_port`` is a 134.0 x 132.0 um block. Its width is set by the line
buffer: two mirrored pairs of 16.72 um SRAMs with a 16.2 um channel inside
each pair and 35 um between the pairs take 133.9 um. Its height was first
sized from the synthesis at 54% utilization (118 um), counting standard
cells, taps and SRAMs over the core area. The first clock tree and hold
repair then brought the partition to 60%, so the height grew to 132 um,
for 54% after the tree and repair.

The first derivation is given in the following table.

=====================================  ============  ==========================
Item                                   Value         Source
=====================================  ============  ==========================
Standard cells after synthesis         2,682 um2     21,094 cells, LEF area
Taps and row end cells                 75 um2        2,566 cells
SRAMs                                  5,618 um2     4 x 16.72 x 84.0 um
Sum                                    8,375 um2
Core area at 54%                       15,509 um2
Core width                             133.974 um    2,481 sites of 0.054 um
Core height                            115.83 um     429 rows of 0.27 um
Core area                              15,518 um2    54.0% utilized
Die                                    134 x 118 um  core inset 1.08 um north
                                                     and south
Cells and taps after tree and repair   3,747 um2     first tree run, 60%
Core height for 54%                    129.4 um      die 132 um
=====================================  ============  ==========================

1.2 SRAMs and channels
----------------------

The four ``fakeram_256x128`` SRAMs stand upright, flush with the north
edge of the core, as two pairs, the eastern pair flush with the east edge
and the western pair 4.806 um off the west edge: the first site past
4.05 um from which its pins have the east pair's phase against the M3 to
M5 tracks and lie at least 90 nm inside global routing's 0.57 um cells
(``runs/port_sram_pin_access.rst``). Each pair is an ``MY`` copy and an ``R0``
copy whose pin edges face a 16.2 um channel between them, where the bank
logic and the hold buffers of the SRAM inputs are placed. The 30.6 um
region between the pairs holds the line reader and the output registers
under the stream pins. The front end and the unpacker occupy the 45 um band
along the south edge, below the SRAMs and under the trio pins.

The SRAM positions are listed in the following table (lower left corner,
um).

===============================  =======  =======  ======
Instance                         x        y        Orient
===============================  =======  =======  ======
``u_line_buffer.u_bank0.u_ram``  4.806    46.680   MY
``u_line_buffer.u_bank1.u_ram``  37.746   46.680   R0
``u_line_buffer.u_bank2.u_ram``  84.294   46.680   MY
``u_line_buffer.u_bank3.u_ram``  117.234  46.680   R0
===============================  =======  =======  ======

Rows end 3 um beside every SRAM and 1 um above and below it, which is the
keep-out. The SRAM pins are 24 nm squares on M4, 0.288 um apart on one
edge, inside the macro's M1 to M4 obstruction. Their centres lie 24 nm
off the platform's M4 tracks, and the router could not reach some of the
first SRAM's pins in ten floorplans (DRT-0255). The floorplan therefore
lays the partition's M4 tracks from 0.036 um instead of 0.012 um, through
every SRAM pin's centre, and checks each pin; each is then reached by a
straight M4 wire from its channel (``runs/port_sram_pin_access.rst``).
The rows of each channel are 10.2 um long and end in tap cells at both
ends.

1.3 Pins
--------

Pins are placed by ``place_pins`` on M5 (north and south edges) inside
regions found from the SRAM positions. The regions are listed in the
following table.

=========================================  ======  ==================
Ports                                      Edge    Span (um)
=========================================  ======  ==================
``clk``                                    north   67.0 (centre)
``ring_clk``, ``ring_in_*``                north   2 to 12
Resets, test controls and scan data        north   40.7 to 53.5
``stream_*`` and ``stream_data[47:0]``     north   54.7 to 66.0
``stream_data[127:48]``                    north   68.0 to 83.3
``ring_out_*``                             north   122 to 132
``trio0_*``                                south   4 to 40.7
``trio1_*``                                south   48.7 to 85.3
``trio2_*``                                south   93.3 to 130
=========================================  ======  ==================

1.4 Supply grid
---------------

The grid has M1 and M2 rails on every row, M5 straps (0.12 um, 7.68 um
pitch) and M6 straps (0.288 um, 5.4 um pitch). The M6 straps are the
block's supply pins. The M5 straps run over the SRAMs and are joined to
their M4 supply pins. Their pitch and offset are chosen by the floorplan
script so that no strap pair comes within 2.5 um of an SRAM's pin edge.
Taps are placed every 25 um along each row and at both ends of each row,
within the kit's 30 um.

2. Top-level floorplan
======================

2.1 Size
--------

``csirx_top`` is a 874.0 x 196.0 um block (4.5:1). Six partitions of
134 um with seven 10 um channels give the width. The height is the 8 um
south band, the partition's 132.0 um and the 56 um north strip. The
west channel has rows up to the halo of ``u_port0`` (8.9 um), for the
repeaters of the 89 nets that cross it from the pins at the southwest
corner to the strip and the partitions' north edges; the other channels
carry routing only and have no rows. Without rows in the west channel
those repeaters were legalised to either end of it, and stages of 135 to
166 um across it left three pins over the slew limit in run
``clean_make``.

2.2 Placement
-------------

The partitions are placed in R0 at y = 8 um, ``u_port0`` at the west end,
each on the site grid, so the channels are 9.98 to 10.03 um wide. The
south band holds the input buffer of each trio input, which the flow
places at the pin with every other port buffer.

The stream skid registers of all six partitions
(``gen_stream[P].u_skid``) are held in six 30 x 16 um regions side by
side at the bottom of the north strip, centred on the die, in port order
from west to east. They stand beside the crossbar because the crossbar's
grant returns to them in the same cycle: with the registers above their
partitions that loop crossed up to 720 um and missed setup by 112 ps
(``runs/skid_at_crossbar.rst``). A region is a fence for every other
cell, and synthesis leaves the combinational cells without their
module's name, so the crossbar and the ring master are not fenced. The
crossbar and the output registers follow the output pins to the centre
of the strip, and the ring master follows the host port to its west end.

Global placement of the top is routability- and timing-driven, and its
placement stage ends with a global route and a setup repair on the
global route's estimates, before detailed placement. Around the
crossbar the routed nets run two to three times their bounding box, and
without these steps setup fell from +18.5 ps to -117.9 ps between the
placement's estimate and global routing (``runs/top_closure.rst``).

2.3 Pins
--------

The trio pins of port P are on the south edge under ``u_portP``, in the
same thirds as the partition's. The outputs are on the north edge in four
60 um slots around the centre, ``out0`` to the west. Clocks, resets,
``scan_en``, ``test_mode`` and the ring host port are on the west edge
between 1 and 68 um. The scan data pins of partition P are on the north
edge above that partition's own scan pins, and the top's three chains
(bits 30 to 32) are above the west channel, so that no scan path crosses
the die.

2.4 Supply grid
---------------

The band and the strip have M1 and M2 rails and M5 and M6 straps like the
partition. A mesh covers the die: M7 straps (0.544 um, 10.8 um pitch),
M8 and M9 straps (1.6 um, 21.6 um pitch). The M9 straps are the block's
supply pins. The partitions' M6 pins are joined to the M7 straps above
them. Vias from M6 to M7 use a cut pitch of 0.078 um and vias from M8 to
M9 one of 0.114 um, which the kit's rules need.

The floorplan's M8 and M9 mesh left a static drop of 2.48% on VDD and
2.95% on VSS against the 2% limit (whole sign-off run on the routed top
at commit 3d378fb, ``runs/top_closure.rst``). No signal routes on M8 or
M9, so the routed-database stage (``route_fix.tcl``) adds two copies of
every M8 strap, 7.2 um and 14.4 um above it, and of every M9 strap, 7.2 um
and 14.4 um east of it (``flow/lib/mesh.tcl``), where the copy stays in
the die and clear of other straps. Each new crossing gets the via arrays
that the grid generator drew at the old ones. The mesh is then 1.6 um
straps at a 7.2 um pitch for each rail on both layers. On the 3d378fb
database, OpenROAD's drop analysis with the same resistances and feed
points read 1.67% (VDD) and 1.88% (VSS) with one copy at 10.8 um, and
1.42% and 1.64% with the two copies, and sign-off's ``ir`` check on that
database with the two copies passed at the same figures
(``runs/top_closure.rst``).

3. Clocking
===========

Placement is timed with ideal clocks. The clock wires of later stages are
estimated on M5 (``set_wire_rc -clock -layer M5``), because the platform's
default estimate of 51 ohm/um is far above M5's 19 ohm/um. Both clocks
enter at the partition's north edge, ``clk`` at its centre.

The partition's tree is built by ``clock_tree_synthesis`` with SLVT
buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``, root ``BUFx16f``), sinks
clustered by 12 within 20 um, on M4 to M6. The RTL's clock gates
(``ICGx1``) are sized to ``ICGx4`` before the tree is built, and each
gate with more than 64 sinks is split into gates of up to 40 sinks,
ordered by x (``flow/lib/gate_clone.tcl``): eleven gates become 45. The
branches of the seven largest gates (the line buffer banks' data gates
and the line reader's entry gates, 128 to 147 sinks) had three buffer
levels under the gate and came 20 ps and more past every other branch,
and the tree builder padded the rest to them. The register
tree is padded to the gated branches, and both changes together took the
latest register from 278.5 to 247.0 ps at the tree stage, and to
232.5 ps after routing (``runs/port_closure.rst``). The tree builder
overshoots that padding, so the first of the delay buffers on the
register tree's root is removed after the tree is built
(``register_delay_trim``). The approved list bars SLVT
clock gates, not SLVT buffers, and the SLVT tree is about 30 ps shorter
than an LVT one. The SRAMs' clock pins are taken off the net before the
tree is built, because the tree builder would put them on a macro tree
clocked well ahead of the registers. Each SRAM then gets a ``BUFx4`` of
its own at its clock pin, fed from the register tree two levels above the
nearest leaf, so that it is clocked a little ahead of the registers that
drive it. That covers most of the SRAM's 50 ps hold requirement
(``runs/port_clock_tree.rst``).

At the top, ``clk`` enters at the west edge, 64 to 68 um up, and its
trunk (``flow/lib/trunk.tcl``) runs up the west channel into the north
strip and east along it at 160 um: three ``BUFx24`` 150 um apart, on M6
and M7 at three times the width and twice the spacing (an even multiple
of the minimum width breaks M6.W.3 on a segment shorter than 641 nm), to
the root of the tree that the
tree builder makes for the top's own registers. The partitions' clk pins
are not sinks of that tree. A spine runs each way from the trunk's end at
158 um, one ``BUFx24`` above each partition's clock pin driving the pin
and the next spine buffer, and ``BUFx4`` pads bring every pin to within
15 ps of the latest. A side whose first pin lies more than 120 um from the
trunk's last buffer gets ``BUFx24`` lead buffers on the way
(``spine_reach``): unbroken, the east side's first span of 206 um reached
its spine buffer with 297 ps of slew at SS on the extracted top (flow at
b0f9d54). Routed, the spines' stages come out slower than estimated,
the east side more than the west, and the repair stage on the routed
database pads the pins again from one measurement of their arrivals at
SS and FF on the extracted parasitics (``clock_balance.tcl``). A chain
of ``BUFx4`` between the trunk's end and the
tree's root then delays the top's registers until their mean insertion is
the partition's own routed mean (190.5 ps at SS) behind the pins' mean. The tree
builder alone put the pins at 440 to 460 ps and the top's registers at 655
to 732 ps (``runs/top_clock_trial.rst``).

The top's tree clusters its registers by 12 within 20 um, as the
partition does, and its clock gates by 4 within 40 um. Global routing
keeps the clock layers for the nets above the leaves and routes the
leaves on the signal layers, mostly M2 and M3. With clusters of 20
within 40 um one leaf spanned 124 um, and its far register saw 148 ps of
slew (``runs/top_closure.rst``). ``ring_clk`` enters at the west edge
too, 54 um up, and its wire runs up the west channel and east at 146 um
under the same rule as the ``clk`` trunk. One ``BUFx24`` where it turns
east drives it to the tree's two branches. Unbuffered, that wire reached the root with 844 ps of
slew. The partitions stand on a
0.432 um grid, so that the top's M5 tracks run through the centres of
their pins; off the grid, the router found no access point for the first
connected pin of each partition (DRT-0073).

4. Constraints
==============

4.1 Files and modes
-------------------

Each level has one SDC, ``constraints/csirx_port.sdc`` and
``constraints/csirx_top.sdc``, read from the project's root in every mode
and corner. The Tcl variable ``SIGNOFF_MODE`` selects the mode. Without
it the file gives the flow's own mode, ``flow``, which times the ``func``
clocks with ``scan_en`` free, so that hold repair also sees the shift
paths. Its setup from ``scan_en`` is not timed, because ``scan_en`` is
static at the functional clock and ``shift`` times it at the tester's.
After global routing the flow also repairs hold in ``func`` and
``shift``, whose port delays count from reference registers of their
own.

The modes are listed in the following table.

=====  ===========  ================  ============  ===============  ============================
Mode   ``clk``      ``ring_clk``      ``scan_en``   ``test_mode``    ``rst_n``, ``ring_rst_n``
=====  ===========  ================  ============  ===============  ============================
func   909 ps       5,000 ps          0             0                asynchronous, 909 ps bound
shift  10,000 ps    10,000 ps         1             1                1 (released)
flow   909 ps       5,000 ps          free          0                asynchronous, 909 ps bound
=====  ===========  ================  ============  ===============  ============================

Timing views of both levels are written with ``CSIRX_VIEWS`` set to 1,
which leaves the driving cell off the clock ports. At the top it also
turns on the clock-network derate in the flow's mode, so that the view
carries the 5% of the sign-off modes.

4.2 Common settings
-------------------

The settings shared by both levels are listed in the following table.

=================================  =====================================
Item                               Value
=================================  =====================================
Setup uncertainty                  27 ps, both clocks
Hold uncertainty                   8 ps, both clocks
Derate, cells and nets             0.95 early, 1.05 late
Derate, ``fakeram_256x128``        0.90 early, 1.10 late (typical view only)
Driving cell                       ``BUFx4_ASAP7_75t_L``, clocks included
Load                               4 fF (partition), 10 fF (top)
Maximum transition                 250 ps
=================================  =====================================

All port delays are set against ``at_mean_arrival`` of their clock, after
clocks, case analysis, drivers and loads, so that they count from the
mean clock arrival at the registers once the tree is built.

4.3 Top-level port budgets
--------------------------

The top's budgets are the specification's, except for the scan data,
whose budgets are the flow's. They are listed in the following table.

=========================================  ==========  =======  =======
Ports                                      Clock       -max     -min
=========================================  ==========  =======  =======
``port*_trio*`` inputs                     clk         320 ps   0
``out*`` outputs                           clk         450 ps   0
``out*_ready`` inputs                      clk         450 ps   0
``ring_req*``, ``ring_rsp*``               ring_clk    2250 ps  0
``scan_in``, ``scan_out``                  own chain   150 ps   0
=========================================  ==========  =======  =======

4.4 Partition port budgets
--------------------------

The partition's budgets follow from the top's budgets and the top's wires.

A trio input passes one ``BUFx4`` in the south band and about 10 um of
wire before the partition's pin. At SS with the late derate this adds
about 40 ps (31 ps in the top's placement), so the partition's input
delay is 320 + 40 = 360 ps.

A stream output goes to the crossbar's skid register at the centre of the
north strip, at most about 300 um of wire from the pin (``u_port0`` and
``u_port5``). The top's part is the repeated wire (about 0.4 ps/um at SS
with the late derate, 120 ps), the register's setup time (55 ps), a
margin of 85 ps for the difference of clock arrival between the
partition's registers and the top's until both trees are balanced, and
90 ps for the buffers that the wire needs, 350 ps in all. ``stream_ready``
comes from the same register over the same wire, so the partition keeps
the same 350 ps for it.

A ring link joins a node's registered output to the next node's input
through a 10 um channel. Each node keeps 5,000 - 2,600 = 2,400 ps for its
own part, and the wire takes under 100 ps, so the link closes within the
5,000 ps period less its uncertainty.

The partition's budgets are listed in the following table.

=========================================  ==========  =======  =======
Ports                                      Clock       -max     -min
=========================================  ==========  =======  =======
``trio*`` inputs                           clk         360 ps   0
``stream_*`` outputs                       clk         350 ps   0
``stream_ready``, ``stream_marker_ready``  clk         350 ps   0
``ring_in_*`` inputs                       ring_clk    2600 ps  0
``ring_out_*`` outputs                     ring_clk    2600 ps  0
``scan_in[3:0]``, ``scan_out[3:0]``        clk         150 ps   0
``scan_in[4]``, ``scan_out[4]``            ring_clk    150 ps   0
=========================================  ==========  =======  =======

4.5 Asynchronous inputs and crossings
-------------------------------------

``clk`` and ``ring_clk`` are asynchronous. Their only crossings are the
``csirx_sync`` synchronizers of the reset states and of the request and
acknowledge toggles, and the data bundles that those toggles qualify. Each
direction is bounded by ``set_max_delay -ignore_clock_latency`` of one
core period (909 ps) and has no hold check (``set_false_path -hold``).
No clock groups and no full false paths are used.

``rst_n`` and ``ring_rst_n`` reach only the ``csirx_reset_sync`` stages
in ``func`` mode. There they carry an input delay of 0 against their
clock for ``check_setup``, the same 909 ps bound and no hold check. In
``shift`` mode the tester holds them released, and they are set by case
analysis like ``scan_en`` and ``test_mode``.

4.6 Timing views
----------------

The top times each partition through its Liberty view, one view a
corner, each written in an OpenROAD session of its own with only that
corner's libraries loaded (``flow/lib/abstract.tcl``). The views are
written in the flow's mode, which keeps the scan arcs, from the routed
partition and its extraction, with no driving cell on ``clk`` and
``ring_clk``: ``write_timing_model`` would add that cell's delay to
every arc. The data inputs keep their ``BUFx4`` driver, which sets their
slew. In a probe of one buffer and one flop at FF, timed in ``sta`` and
not kept, OpenSTA added 0.39 ps at the port for such a driver of an
input that drives one buffer, as each of the partition's inputs does
after ``buffer_ports``; the view's arcs therefore hold little of that
driver's delay, which the top times again on its own driver.

``write_timing_model`` leaves out the SDC's timing derates: the setup
and hold constraints of an input come from the nominal delays of the
partition's data path and clock tree. The top applies its own 5% derates
to the view's delay arcs (clock to output) but not to its constraint
arcs, so those views made the top's timing of the partitions' inputs
optimistic. On the partition of run ``clean_make``, timing the partition
alone without its derates gave the views' values to within 0.01 ps, and
with its derates gave, for example, a hold constraint of 82.0 ps on
``trio1_data[3]`` at FF against 71.9 ps in the view, and a setup
constraint of 319.2 ps on ``stream_marker_ready[1]`` at SS against
287.9 ps.

The views are therefore corrected after ``write_timing_model``. Each
constrained input gets one more input delay, from the falling edge of
each related clock at its ideal time, of +2 ns for setup and -2 ns for
hold, so that it is that input's worst path in both checks. The input's
worst slack at the port is read for each data edge with the derates and
again without them, and the difference is added to each of the view's
setup or hold values of that input and edge. The step writes
``csirx_port_CORNER.derate.rpt`` beside each view with every value
before and after, and fails on a constraint arc that is a table rather
than a scalar, on a slack that is not a finite number, and when the
number of values changed differs from the number of arcs. On the routed
partition of run ``clean_make`` it changed 298 values in each view; the
largest changes were 31.3 ps (setup) and 22.9 ps (hold) at SS, 23.3 ps
and 17.2 ps at TT, and 19.3 ps and 14.3 ps at FF.

The top's views for the SoC are written the same way, at SS and FF, with
the partitions timed through their own views. Each level's SDC of
``func`` and ``shift`` is written by ``write_sdc`` after the mode is read
on the extracted database, so it names the reference pin of every port
delay and needs none of the flow's procedures.
``scripts/check_sdc.tcl`` reads each written SDC in a plain ``sta``
session with only the netlist and one corner's Liberty, at SS and FF, and
fails on any warning or error while linking or reading, and on a session
without a clock or a timed path. In ``shift`` plain OpenSTA passes no
clock through the clock gates, so ``check_setup`` there lists the same
unclocked endpoints as the project's SDC in OpenROAD. The written SDC
carries no ``set_units``: its values are in ps and fF, the units of the
kit's Liberty.

5. Flow
=======

5.1 Stages
----------

The flow is a set of plain Tcl files in ``flow/lib`` driven by ``make``,
with each block's settings and plan in ``flow/<block>``. Each stage reads
the previous stage's database and writes its own under
``build/<block>``. A stage runs again only when the content of its inputs
changes, which a stamp of content hashes records for each stage.

The stages are listed in the following table, with the times of runs
``port_closure`` and ``top_closure`` on 8 threads, while other runs
shared the machine, for ``fix2``, ``fixroute2`` and ``modes`` of run
``top_fix2b``, and for the partition's ``fix`` and ``fixroute`` of run
``deskew_lend``, the first in which the partition had a repair round. The top's stages run on 12 threads since 5703b7c
(``csirx_top_THREADS`` in the ``Makefile``); the partition's stay on 8,
the count of its signed-off run. The partition's views for the top are written from
its final database, one corner a session.

=========  ========================  =============================================  =========  =========
Stage      Script                    Work                                           Partition  Top
=========  ========================  =============================================  =========  =========
synth      ``synth.tcl``             Yosys, flat, register names kept               95 s       53 s
floorplan  ``floorplan.tcl``         die, rows, tracks, plan, taps, supply grid     54 s       213 s
scan       ``scan.tcl``              functional flops to ``SDFH``                   18 s       13 s
global     ``place.tcl``             global placement, chain stitching, checks      52 s       329 s
placed     ``resize.tcl``            repair, detailed placement, ``func`` timing    61 s       283 s
timing     ``timing.tcl``            ``shift`` timing                               25 s       22 s
cts        ``cts.tcl``               clock gates of over 64 sinks split (partition  295 s      291 s
                                     only), tree, SRAM taps, repair at SS and FF
grt        ``route.tcl``             global routing, repair, hold in every mode     579 s      2,372 s
route      ``detail.tcl``            detailed routing, antennas, fill               5,004 s    6,393 s
eco        ``route_eco.tcl``         threshold-voltage swaps for hold, setup, slew  302 s      1,256 s
fix        ``route_fix.tcl``         partition clock pins balanced (top), leaf      156 s      789 s
                                     split, repeaters by distance, buffers
                                     and sizing inside an incremental global
                                     routing, legalisation, changed nets'
                                     wires taken off (top's time before the
                                     pin balance and the repeaters)
fixroute   ``route_fix_wires.tcl``   routing, fill, mesh straps (top, 14            1,640 s    4,254 s
                                     threads; the top's rounds now route only the
                                     changed nets, which no timed run has done)
extract    ``extract.tcl``           top only: extraction of the first round's      --         47 s
                                     routed database
fix2       ``route_fix2.tcl``        top only: second repair round in the           --         651 s
                                     sign-off modes: reset repeaters, repeaters
                                     by distance, buffers and sizing, long
                                     stages driven harder, legalisation,
                                     changed nets' wires taken off
fixroute2  ``route_fix_wires.tcl``   top only: routing and fill of the second       --         6,332 s
                                     round (``FIX_ROUND=2``, 7 threads; five
                                     iterations to 0 violations, run
                                     ``top_fix2b``)
extract2   ``extract.tcl``           top only: extraction of the second round's     --         20 s
                                     routed database
fix3       ``route_fix3.tcl``        top only: slew round in the sign-off modes:    --         181 s
                                     buffers at load clusters or repeaters by
                                     distance on nets over 240 ps, setup and
                                     hold under 5 ps, legalisation, changed
                                     nets' wires taken off
fixroute3  ``route_fix_wires.tcl``   top only: routing and fill of the slew round   --         1,410 s
                                     (``FIX_ROUND=3``, 12 threads; four
                                     iterations to 0 violations, run
                                     ``west_rows``)
final      ``final.tcl``             extraction, reports, netlist, DEF              82 s       131 s
modes      ``report_modes.tcl``      top only: the final top timed in the           --         208 s
                                     sign-off modes ``func`` and ``shift``
gds        ``gds.sh``                KLayout stream-out with the kit's cells        11 s       114 s
abstract   ``abstract.tcl``          LEF, then one Liberty view a corner            133 s
sdc        ``abstract.tcl``,         each mode's SDC, then its check in ``sta`` at  --         --
           ``check_sdc.tcl``         SS and FF
=========  ========================  =============================================  =========  =========

The ``timing`` times are from an earlier run. The top's global-routing
stage spends most of its time in hold repair in the ``func`` and
``shift`` modes, whose clock-network derates make each timing update
about ten times slower (``runs/top_closure.rst``). The top's ECO stage
reads both modes at two corners in each of its rounds.

Most of the top's floorplan stage is ``check_power_grid`` on the two
supply nets of the whole die (251 s of 307 s in an earlier run).

The make targets are listed in the following table.

===================  =========================================================
Target               Result
===================  =========================================================
``cells``            ``flow/cells``: approved list, don't-use list, run record
``synth-port``       ``build/csirx_port/synth.v`` and ``synth_stat.txt``
``floorplan-port``   ``build/csirx_port/floorplan.odb``
``place-port``       ``placed.odb``, ``timing_func.rpt``, ``timing_shift.rpt``
``abstract-port``    ``build/csirx_port/abstract``: LEF, Liberty at SS, TT, FF
``abstract-top``     ``build/csirx_top/abstract``: LEF, Liberty at SS, FF
``sdc-port``         ``build/csirx_port/abstract``: ``csirx_port_func.sdc`` and
                     ``_shift.sdc``, each checked in ``sta``; likewise
                     ``sdc-top``
``views``            the four targets above, which ``signoff`` builds
``synth-top``        ``build/csirx_top/synth.v``
``place-top``        as ``place-port``, for the top
``cts-port``         the tree stage, and likewise ``grt-``, ``route-``,
                     ``eco-``, ``final-`` and ``gds-`` of ``port`` and ``top``
``fix-top``          the top's first repair round, and likewise ``fixroute-``,
                     ``fix2-`` and ``fixroute2-top``; ``fix2-top`` extracts the
                     first round's routed database first
``modes-top``        ``build/csirx_top/timing_signoff_func`` and ``_shift``
                     (``.summary``, ``.rpt``) and ``signoff_<mode>_drv.rpt``:
                     the final top in the sign-off modes at SS and FF
``check-floorplan``  ``scripts/check_floorplan.tcl`` on the placed partition
``ci-flow``          partition through placement, floorplan check, cell audit
``all``              everything above, both levels (the default)
===================  =========================================================

5.2 Settings by stage
---------------------

The flow settings are listed in the following table.

=========  =========================================================================
Stage      Settings
=========  =========================================================================
synth      Corner SS, LVT first and SLVT allowed, flops from the LVT library,
           ``synth -noabc`` with the Kogge-Stone adder map and no full-adder map,
           ABC speed script at 909 ps, don't-use list and hold buffers (``HB*``)
           left out, ``splitnets`` and ``rename -wire`` so that each flop carries
           its register's name; a register named after a bit of an output port
           takes ``_reg`` before the index, so that no instance shares a net's
           name in the SPEF
floorplan  Site ``asap7sc7p5t``, kit tracks, taps every 25 um, rows cut 1 um around
           macros, skid regions at the top
scan       Every flop but ``*sync_stage*`` swapped to ``SDFHx1`` to ``SDFHx3`` of
           its Vt, ``SE`` on ``scan_en``
global     Density 0.62 (partition) and 0.55 (top), layers M2 to M6 (partition)
           and M2 to M7 (top), one ``BUFx4`` on each trio input at the top
placed     ``repair_design``, ``repair_timing -setup`` to a 20 ps margin,
           ``detailed_placement``, ``optimize_mirroring``, regions removed
fix        Top only. Parasitics of the swap stage's extraction, read before the
           SDC. The partitions' ``clk`` pins, measured once at SS and FF, each
           get ``BUFx4`` pads where they are early at both corners, as many as
           fit their gap at both without passing the latest pin by over 7.5 ps
           (``clock_balance.tcl``). A clock leaf whose farthest register lies over 80 um from its
           driver gets a ``BUFx12f`` for the registers beyond 40 um. Each
           signal net with a pin over the slew or capacitance limit in
           either mode (``report_check_types``, a line that does not parse
           stops the stage) gets repeaters by distance
           (``slew_repeaters.tcl``): loads over 50 um from the driver get a
           chain of ``BUFx6f`` (SLVT), one every 50 um on the line to their
           centroid; a net with every load within 50 um gets one ``BUFx12f``
           after its driver. ``repair_design`` in both modes (5% margin) and ``repair_timing
           -setup`` in ``func`` (5 ps) without ``HB*`` cells, ``repair_timing
           -hold`` in ``func`` (10 ps), a second setup pass. Unchanged cells held
           while the new and resized ones are legalised, wires taken off every
           net whose pins changed or moved
route      Detailed routing to 64 iterations; the stage stops if the router's
           report lists any violation or is missing (``route_check.tcl``, also
           in ``fixroute``, ``fixroute2`` and ``fixroute3``)
fixroute   Top only. Pin access and global routing as in ``grt``, the nets
           of the instances in ``fix_clear_instances`` cleared, detailed
           routing of the whole die (on DRT-1231, the named instances' nets
           cleared and routed again in a new session, up to twelve sessions
           in all), antenna repair and detailed routing again, fill, two
           copies of each M8 and M9 strap. Held routing (``fix_route_hold``,
           ``route_hold.tcl``), which routes only the changed nets around the
           others' wires held as special wires, is not used: the router does
           not judge corner spacing against a held wire, and it left rule
           M2.S.6 and M3.S.6 markers of the kit's deck (``runs/held_pass.rst``)
fix2       Top only. The first round's routed database and its extraction, timed
           in the sign-off modes ``func`` and ``shift`` (the SDC with
           ``SIGNOFF_MODE`` set: clock derate on) at SS and FF. Every repeater of
           the ``rst_n`` and ``ring_rst_n`` trees smaller than ``BUFx10`` made
           ``BUFx10`` in its Vt. Repeaters by distance as in ``fix``,
           ``repair_design`` in both modes (10% margin), ``repair_timing -setup``
           (10 ps) without ``HB*`` cells, ``repair_timing -hold`` in ``func``
           (10 ps, setup margin 10 ps), a second setup pass. Between the setup
           and hold passes, each flop that captures a path under 20 ps in
           ``func`` gets its clock through a ``BUFx4`` (SLVT) of its own, one
           for each clock leaf, where the paths that it launches keep 40 ps
           and its D pin's hold 30 ps (``useful_skew.tcl``). After legalisation,
           each net on a new buffer whose driver lies over 50 um from its farthest
           load gets, if the driver is new, a ``BUFx12f`` (SLVT) driver; the cells
           are legalised again and every changed net's wires taken off. A rule
           of double width and spacing for such nets (``fix2_wide_rule``, over
           ``fix2_wide_span_um``) is off: with it, detailed routing did not
           converge (runs ``top_fix2`` and ``top_fix2b``)
fixroute2  Top only. As ``fixroute`` on the second round's database, with
           ``fix2_clear_instances``, no mesh straps added, 12 threads
           (``csirx_top_FIX2_THREADS``; 7 in run ``top_fix2b``)
fix3       Top only. The second round's routed database and its extraction,
           timed in the sign-off modes at SS and FF. Each pin over 240 ps of
           slew (``fix3_slew_limit``, against the specification's 250 ps) or
           over its capacitance limit in either mode puts its net under
           repair: where every load lies within 50 um of the driver, the
           loads are binned in 10 um squares (``fix3_cluster_um``) and each
           bin whose centroid lies over 10 um from the driver gets a
           ``BUFx12f`` (SLVT) at that centroid driving its loads; other nets
           get the repeaters by distance of ``fix``; then ``repair_timing -setup``
           (5 ps) without ``HB*`` cells and ``repair_timing -hold`` in ``func``
           (5 ps, setup margin 5 ps). Legalisation and wires taken off as in
           ``fix2``
fixroute3  Top only. As ``fixroute2`` on the slew round's database
           (``fix3_clear_instances``, none)
all        8 threads (partition) and 12 (top), Liberty at SS for L, R and SL, the platform's ``setRC.tcl``
           with clock wires on M5, don't-use list applied
=========  =========================================================================

5.3 Scan
--------

Chains are stitched by location after global placement, one chain set per
clock domain. The flops of a domain are cut into slices of equal count
from west to east, each slice is ordered as a serpentine in 5 um bands,
and each chain ends at the flop nearer its ``scan_out`` pin. ``SDFH`` has
only ``QN``, so every link inverts. A new ``BUFx2`` drives each
``scan_out`` port in place of the tie cell of the RTL. Synchronizer flops
are never scanned, so no chain starts or ends on one.

The chain sets are listed in the following table.

=========  ===========================  ==========================
Level      ``clk`` chains               ``ring_clk`` chains
=========  ===========================  ==========================
Partition  ``scan_in[3:0]``             ``scan_in[4]``
Top        ``scan_in[31:30]``           ``scan_in[32]``
=========  ===========================  ==========================

5.4 Checks in the flow
----------------------

A stage stops on any of the following: a warning while the SDC is read
(a name that matches nothing), findings of ``check_setup`` (such as an
unconstrained endpoint), a macro outside the core, off the site grid or
overlapping another, a supply pin on no supply net, a failed
``check_power_grid``, and a failed ``check_placement``.

``scripts/check_floorplan.tcl`` holds a placed database to this document:
utilization (partition 54% within 4 points), the keep-out around macros,
pin edges and spans, SRAM orientation and channels or the partition row,
scan chains traced from each ``scan_in`` to its ``scan_out``, and the top
routing and supply layers (M6 and M6 in the partition, M7 and M9 at the
top). ``scripts/audit_cells.tcl`` fails on any cell that is not approved
and reports the SLVT share of logic instances against 28%.
