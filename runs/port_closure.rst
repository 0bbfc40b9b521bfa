==========================================================================
Partition closure: port names, slew, clock gates and the ECO stage
==========================================================================

.. Run port_closure: the partition to GDS again after the first sign-off run

The first whole sign-off run of the partition (``runs/port_signoff.rst``)
failed in gatesim, power, ir, parasitics, slack and electrical. The
causes were found and the partition was built again from synthesis by
``make gds-port abstract-port``, with the RTL of 4eb3131 unchanged.

1. Causes and fixes
===================

Parasitics, power and IR. A register that drives one bit of a multi-bit
output port took the bit's name in synthesis (``rename -wire
-move-to-cell`` finds no wire called ``ring_out_data[0]``, because the
port is one wire). The SPEF then held a net and an instance of one name,
and the timer read the net's nodes as pins of the instance::

  [WARNING STA-1652] final.spef line 1555669, pin stream_data[112]:8 not found.

Synthesis now renames those 170 registers with ``_reg`` before the index
(``flow/lib/synth.tcl``).

Electrical. The 556 ps slew was on the test-mode reset bypass
(``NOR2xp67`` driving ten loads). In the flow's mode ``test_mode`` is held
at 0, the net is constant, and ``repair_design`` leaves constant nets
alone. Design rules are now repaired with ``test_mode`` free, and after
global routing with 10% slew and capacitance margin. On the routed
database of the first run this cleared 58 nets.

Gate-level simulation. The bench held both resets low from time 0, so
the reset synchronizers saw no falling edge and cleared one edge late from
random starts. The bench now drops the resets just after time 0, and the
gate-level runs on the first run's netlists passed (24 of 24 items,
``signoff run --only gatesim``).

Hold and the last misses. The 0.75 ps miss on ``scan_in[3]`` came from
clock arrivals that moved in detailed routing. A stage after detailed
routing (``flow/lib/route_eco.tcl``) extracts, reads both sign-off modes,
and swaps threshold voltages: one cell a step slower on a path with hold
under 2 ps, the LVT and RVT cells of a path with setup under 2 ps to
SLVT where hold has 10 ps to spare, and the driver of a net over the slew
limit to SLVT. Every ASAP7 cell has the same footprint in each threshold
voltage, so no cell or wire moves. Three faults of the stage were found
on the way:

- It wrote the database of the session that had run extraction, which
  drops the router's patches. The sign-off run on that database found
  7,694 ``Min_Area`` and 525 ``Corner_Spacing`` markers on M2 alone, and
  two wires missing from the GDS. The swaps are now made on a fresh copy
  of the routed database.
- Path ends held across a later timing search or a swap crashed the
  timer (an assertion in ``TableBlock<Edge>``). Both searches now run
  first, and the paths are kept as pin lists.
- A version without the setup swaps was committed for a while, on the
  belief that its first reading of -6.39 ps was an artefact. It was not:
  the path ran through the net over the slew limit, and the slew swap
  cleared both.

On the routed partition the stage read, in ``func`` mode::

  route_eco: before func  setup    -6.39 ps  hold     1.81 ps  slew misses 3
  route_eco: after  func  setup     9.71 ps  hold     2.73 ps  slew misses 0
  route_eco: 10 cells swapped

Clock tree. The RTL's clock gates (ICGx1) are sized to ICGx4 before the
tree is built, and sinks are clustered by 12 within 20 um instead of 20
within 40 um. At the tree stage the slowest leaf had taken 54 ps at SS.

2. Results
==========

The table compares the first routed run (``port_routed``, flow at
33736f1) with this one (``port_closure``, flow at f2d04a0).

======================================  ==================  ==================
Item                                    port_routed         port_closure
======================================  ==================  ==================
``clk`` insertion at SS (routed)        201.2 to 259.3 ps   185.4 to 232.5 ps
``clk`` mean at SS, skew                223.5 ps, 58.1 ps   209.2 ps, 47.1 ps
``clk`` insertion at FF                 131.4 to 178.2 ps   123.2 to 156.7 ps
Setup WNS after global route (flow)     -5.6 ps             -1.8 ps
Detailed routing                        0 violations,       0 violations,
                                        7 iterations        5,004 s at 8 threads
ECO stage, func                         not run             10 swaps; setup
                                                            -6.39 to +9.71 ps,
                                                            hold +1.81 to
                                                            +2.73 ps
Flow's report after extraction          setup +5.0 ps,      setup +9.7 ps,
                                        hold +0.9 ps        hold +2.7 ps
======================================  ==================  ==================

The partition's insertion delay of 230 ps is missed by 2.5 ps at its
latest register.

3. Whole sign-off run
=====================

``signoff run signoff/csirx_port.toml -j 6 --record`` ran on the final
database and GDS of this record and took 20 minutes. It ended::

  SIGNOFF PASS csirx_port: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

The figures went to ``runs/signoff.csv``. The main ones are below.

======================================  ====================================
Item                                    Figure
======================================  ====================================
Setup slack, worst mode and corner      +8.4 ps
Hold slack, worst mode and corner       +2.7 ps
Slew, worst pin                         245.4 ps at SS (at most 250 ps)
Static IR drop, VDD and VSS             0.78% and 0.74% (at most 1%), fed
                                        over the 48 pin shapes on M6
Power, ``test=workload`` at TT          34.7 mW
Gate-level simulation                   24 of 24 items
Coverage, mutants                       pass; 5 mutants survived, 4 after
                                        the bench change of section 4
DRC                                     pass on 40 of 196 windows; 9,945
                                        markers in 12 rules that stock
                                        blocks break too are not judged
======================================  ====================================

An earlier whole run on the same RTL and flow, before the ECO stage made
its swaps on a fresh database, failed routing and lvs as described in
section 1, and was stopped. The project's own checks on this final
database also passed: routed floorplan check (55.0% of 17,363 um2, 4,644
flops on 5 chains), cell audit (27,101 logic instances, SLVT 16.7%),
scan shift on all 5 chains, and the four-state reset run.

4. Surviving mutants
====================

Five of the 50 drawn mutants survived the run of section 3. Each was
applied by hand to a copy of the RTL, and the bench was run on it with
every port output recorded on every cycle and compared with the
unmodified design over all 12 runs. The table gives the finding for each.

===  =============================================  ==================================================
No.  Mutant                                         Finding
===  =============================================  ==================================================
27   ``csirx_marker_queue.v:279``, ``push_vc[1]``   Observable. After 16 lines a frame end's line count
     stuck at 0 in ``push_holds``                   wraps to VC 0's count after reset, and the mutant
                                                    holds VC 2 for a cycle. A new segment at the end
                                                    of ``test=stall`` (VC 2, sixteen 8-pixel lines,
                                                    ``out0`` stalled and released before the frame end)
                                                    requires a beat on every cycle after the release.
                                                    It fails on the mutant (``out0 paused after 11
                                                    beats``) and passes on the design.
5    ``csirx_deskew_lane.v:144``, reset term of a   Outputs equal in all 12 runs. The entry has no
     lane entry's clock gate lost                   reset, and the read pointer reaches entry 4 only
                                                    after a write to it, which opens the gate anyway.
30   ``csirx_packet_decode.v:160``, ``word_bytes``  Outputs equal in all 12 runs. A 5-byte word falls
     bit 0 inverted in the 5-byte mask             to the 6-byte mask, and the extra byte is the CRC's,
                                                    which the payload CRC, the unpacker and the line
                                                    writer never use.
99   ``csirx_marker_queue.v:229``, entry 4's gate   Outputs equal in all 12 runs. The gate is closed
     reset term stuck at 1                          only while the queue is empty, and then the entry
                                                    reloads its own value.
102  ``csirx_unpacker.v:205``, ``overflow``'s       Outputs equal in all 12 runs. ``overflow`` never
     ``~newest_truncated`` term stuck at 0          rises in the design: the bench's largest byte count
                                                    at a payload beat was 20 of 22, and no two lines
                                                    share the buffer.
===  =============================================  ==================================================

The other four are taken to be equivalent by reading, not by proof:
``signoff`` could not decide them within its time and keeps them as
survivors. The margin of the new segment is about two cycles of
front-end latency, and the segment must be retimed if that latency
changes. Note that the unpacker's overflow flag cannot be raised by any
traffic that the bench produces, so its logic is not exercised.

``signoff run signoff/csirx_port.toml -j 6 --record`` on the same final
database and GDS with the new bench again ended ``SIGNOFF PASS
csirx_port: 27 passed`` in 17 minutes, with 4 mutants surviving and
every other figure as in section 3.
