==========================================================================
Routed partition and its whole sign-off run
==========================================================================

.. Run port_routed: the partition to GDS, and signoff run on it

The partition was taken from synthesis to GDS by ``make gds-port
abstract-port`` with the flow of commit 33736f1 (RTL of 4eb3131), the
last floorplan of ``runs/port_sram_pin_access.rst``: M4 tracks through
the SRAM pins, the west pair at 4.806 um. Then
``signoff run signoff/csirx_port.toml -j 8 --record`` ran on its final
database and GDS, and the project's own checks ran on the routed
database.

Flow figures
============

======================================  ====================================
Item                                    Figure
======================================  ====================================
Detailed routing                        0 violations after 7 iterations,
                                        antennas clean, 64 min at 14 threads
Flow's report after extraction          setup +5.0 ps, hold +0.9 ps
(``flow`` mode, SS and FF)
``clk`` insertion at SS                 201.2 to 259.3 ps, mean 223.5 ps,
                                        skew 58.1 ps
``clk`` insertion at FF                 131.4 to 178.2 ps, mean 146.4 ps
``ring_clk`` insertion at SS            59.6 to 72.1 ps
Utilization (``make check-routed-port``) 55.0% of 17,363 um2 (no fill)
Cell audit (``make audit-final-port``)  PASS: 27,191 logic instances, no
                                        unapproved cell, SLVT 16.8%
Slew over the SDC's 250 ps              30 pins at SS (``final_drv.rpt``)
Scan shift (``make check-scan-port``)   PASS: 4,644 flops on 5 chains of the
                                        final netlist, 2,376 shift cycles
Four-state reset run                    PASS: no control output unknown
(``make check-four-state-port``)        after reset, final netlist
======================================  ====================================

The whole sign-off run
======================

The run took 16 minutes at ``-j 8`` and ended::

  SIGNOFF FAIL csirx_port (not signed off): 21 passed; failed: gatesim,
  power, ir, parasitics, slack, electrical; not applicable: frozen,
  antenna, rebuilt, levels, goals, faults, record

Its figures went to ``runs/signoff.csv`` (setup slack +12.8 ps, hold
slack -0.75 ps, 191,814 um of signal wire, 22,340 cells in its count of
the synthesized netlist). With the misses now listed in
``signoff/pending``, the next run is expected to end OPEN, not PASS.

The checks that passed: lock, size (20,703 of 46,000 cells), structure,
design, placement, equiv, corners, grid, crossings, lvs (metal traced to
the cells' pins; the kit has no LVS deck), routing, exceptions,
constrained, clocks, sdc, macros, bench, coverage, drc (40 of 196
windows; 9,839 markers in 12 rules that stock blocks break too are not
judged), rtl and mutants. Not applicable: frozen, rebuilt, antenna (the kit has
no antenna rules).

The misses, each a row of ``signoff/pending``:

- **parasitics**: 170 of 27,782 loaded nets are read with partial
  parasitics, all of them output port nets (``ring_out_data[0]``,
  ``stream_data[112]`` and so on). Each has a register instance of the
  same name in the netlist (``\ring_out_data[0]``), and the timer warns
  that it cannot find pin ``ring_out_data[0]:10``: it reads the SPEF's
  internal node of the net as a pin of the instance. Renaming those
  registers in synthesis should remove the clash; not yet tried.
- **power** and **ir**: both stop on the same names ("pin
  stream_data[112]:8 not found"), so there is no power or drop figure.
- **electrical**: slew over 250 ps on 30 pins at SS (worst 556 ps at
  ``_28893_/B``) and 11 at TT and FF. An ECO stage on the routed
  database is the next step.
- **slack**: hold at FF misses by 0.75 ps on one path, from ``scan_in[3]``
  to ``u_front_end.u_deskew.g_lane[2].u_lane.in_data[6]/SI``, in both
  modes. Setup passes everywhere.
- **gatesim**: all 24 items fail from random and all-ones starts:
  ``out0_valid`` is still set two edges into a core reset. The likely
  cause, not yet confirmed, is the bench's reset sequence: ``rst_n`` is
  low from time 0, so the reset synchroniser's asynchronous assertion
  sees no falling edge, and the output register clears one edge later
  than the bench's check allows.
