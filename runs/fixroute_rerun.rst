==========================================================================
Fixroute rerun: the committed flow from the first round's routing on
==========================================================================

.. Run fixroute_rerun: the files of affb81b, on the build folder of run
   clean_make, from the top's first-round routing (fixroute-top) to its
   GDS and the sign-off modes (modes-top)

In run ``clean_make`` the top's first repair round's routing had ended
with 635 violations without stopping the stage, and the second round's
routing had cleared them, so that top was not what the committed files
give (``runs/clean_make.rst``). The routing stages have since stopped on
any violation (``flow/lib/route_check.tcl``), and the flop whose DRT-1231
stop came before those violations joined ``fix_clear_instances``. This
run makes the top again with the files of affb81b from that stage on,
on the build folder of run ``clean_make`` (the stamps of the unchanged
stages before it rewritten by hand, so that make started at
``fixroute-top``): ``make build/csirx_top/routed_fix.odb``, then
``make build/csirx_top/final.gds`` and ``make modes-top``, all at the
lowest priority beside the run ``west_rows`` (``runs/west_rows.rst``).

1. Results
==========

Stage times (``build/csirx_top/logs/times.txt``; 12 threads, 7 for the
second round's routing, sharing the machine)::

  fixroute-top 1759 s     fix2-top 380 s          final-top 83 s
  extract-top 21 s        fixroute2-top 3527 s    gds-top 25 s
                                                  modes-top 100 s

- First round's routing: no DRT-1231 stop; its violations after each
  iteration were 5,964, 677, 572, 4 and 0, and the route check passed
  (``route_check: build/csirx_top/route_fix_drc.rpt lists no violation``).
- Second repair round: before it, setup -117.62 ps in ``func`` and 17
  slew pins; after it, on estimates, setup +10.62 ps, hold +10.05 ps, no
  slew pin; 7 skew buffers, 29 long stages (26 drivers upsized), 103 new
  cells, 280 nets routed again. Its routing: 2,891, 319, 264, 2 and 0
  violations.
- The final top in the sign-off modes (``modes-top``,
  ``build/csirx_top/timing_signoff_func.summary`` and
  ``signoff_func_drv.rpt``): setup **-0.87 ps** in ``func`` at SS on one
  endpoint (``gen_stream[3].u_skid.gen_slot[1].target_q[0]`` to
  ``out0_data_reg[4]``, the worst path of ``clean_make`` too), hold
  +5.6 ps in both modes, and the same five pins over the slew limit as in
  ``clean_make``: ``_26815_/A1`` 287.52 ps, ``slew_rep_118538/A`` 284.27,
  ``_26788_/A1`` 269.85, ``place14442/A`` 264.16 and
  ``out0_data_reg[65]/D`` 250.87 ps.

The whole ``signoff`` run was not made on this top: the run ``west_rows``
replaces its floorplan. The committed files of affb81b therefore give a
top that misses setup by 0.87 ps and slew on five pins; run
``clean_make``'s top had met setup by 0.009 ps.
