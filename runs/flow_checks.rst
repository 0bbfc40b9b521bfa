==========================================================================
Flow and floorplan checks on planted faults
==========================================================================

.. Each own check of the flow seen to fail once

Every check of the flow was run once on a copy of the project with one
fault planted, on the partition's databases of 2363779, in a scratch
folder outside the repository. Each run stopped with exit code 1 at the
first stage that the fault reaches.

The flow's own checks gave these messages::

  unconstrained (stream output delays deleted from the SDC), place.tcl:
    Error: place.tcl, 31 constraints: check_setup found problems (see out/check_setup.rpt):
    Warning: There are 150 output ports missing set_output_delay.
    Warning: There are 150 unconstrained endpoints.
  nomatch (set_input_delay on get_ports trio3_data* added), place.tcl:
    Error: place.tcl, 10 constraints: constraints/csirx_port.sdc gave 1 warning(s):
    [WARNING STA-0366] port 'trio3_data*' not found.
  macro (first SRAM moved 10 nm off the site grid), floorplan.tcl:
    Error: floorplan.tcl, 23 macros: u_line_buffer.u_bank0.u_ram is off the site grid in x
  supply (VSS joined only to instances not named u*), floorplan.tcl:
    Error: floorplan.tcl, 35 supply: 4221 supply pin(s) unconnected: u_core_reset.sync_stage1/VSS ...

Two cruder faults were stopped by the tools before these checks: a
negative SRAM channel by ``place_macro`` (MPL-0041), and a missing VSS
connection by ``pdngen`` (PDN-1004). On the real top, the checks found
two faults of their own before any was planted: partitions off the site
grid (``macros: u_port0 is off the site grid in x``) and tap cells on the
die's edge row whose VSS no strap reached (``check_power_grid``,
PSM-0069). Both were fixed in the plan.

``scripts/check_floorplan.tcl`` was run on a copy of the placed partition
in which the SRAM of bank 1 was turned to ``MY``, the ``scan_en`` pin was
moved to the south edge and one scan flop was taken off its chain::

  check_floorplan: FAIL macros: u_line_buffer.u_bank1.u_ram is MY, R0 expected
  check_floorplan: FAIL macros: channel before u_line_buffer.u_bank1.u_ram is -0.72 um, 16.0 expected
  check_floorplan: FAIL keepout: _19124_ inside the keep-out of u_line_buffer.u_bank1.u_ram
  check_floorplan: FAIL pins: scan_en at 60.01, top edge 0 50 um expected
  check_floorplan: FAIL scan: chain 1 after 692 flops reaches 0 scan inputs or ends
  check_floorplan: FAIL scan: 423 scan flops on no chain, e.g. descriptor_dt\[0\]
  check_floorplan: FAIL (10 item(s))

The first version printed a pass line for the macros after their
failures, which is fixed. A missing database gives
``check_floorplan: FAIL: ... is missing`` and exit code 1.

``scripts/audit_cells.tcl`` was run on the partition's netlist with one
``NAND2xp5`` changed to ``NAND2xp33`` and one flop changed to its SLVT
version::

  unapproved cells             2
    NAND2xp33_ASAP7_75t_L: 1 instance(s), e.g. _19420_
    DFFHQNx1_ASAP7_75t_SL: 1 instance(s), e.g. descriptor_dt\[0\]
  audit_cells: FAIL: 2 unapproved cell type(s) in use

The checks on the clean databases, for comparison, were as follows.

==========================  =====================  =====================
Check                       Planted fault          Clean database
==========================  =====================  =====================
check_setup                 300 findings           none
SDC warnings                1                      0
Macro placement             off grid               pass
Supply pins                 4,221 open             0 open
check_floorplan, partition  10 failed items        pass
audit_cells, partition      2 unapproved types     pass, SLVT 14.3%
==========================  =====================  =====================

Not tried: an SLVT share over 28% (the audit's limit is a plain
comparison), and a fault in the top's chains.

``scripts/flat_timing.tcl`` holds ``scan_en`` at the SE pins of the scan
flops in ``shift`` mode, in place of the port (``runs/top_closure.rst``,
section 6). Run in ``shift`` mode on the two synthesised netlists, which
hold no scan flop, it stopped with exit code 1::

  flat_timing: FAIL: no SDFH scan flop found

On the final netlists of the 3d378fb top it timed all 31,661 ``clk``
sinks in ``shift`` mode at SS (none without a clock, against 26,623
before), with setup +587.6 ps and hold +9.4 ps. It still failed there on
the insertion delay (713.8 ps) and the skew (114.7 ps).
