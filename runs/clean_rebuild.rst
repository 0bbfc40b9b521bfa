==========================================================================
Clean rebuild: both levels from a new checkout on a new machine
==========================================================================

.. Run clean_rebuild: every stage from an empty build folder, flow at
   5703b7c and after

The build folder of the earlier runs was lost with its machine. Both
levels were built again from an empty ``build/`` on a new machine of the
same kind (15 cores, 48 GiB), with the RTL of 4eb3131 unchanged. The top's
flow was changed before its stages ran (section 2).

1. Partition
============

``make -j3 build/csirx_port/final.gds abstract-port`` took 1 h 47 min 52 s
of wall time from synthesis to the three Liberty views, on 8 threads, with
``make test`` running beside it for part of the time. Stage times
(``build/csirx_port/logs/times.txt``)::

  synth-port 93 s          cts-port 180 s         eco-port 318 s
  floorplan-port 51 s      grt-port 581 s         final-port 100 s
  scan-port 17 s           timing-port-shift 23 s gds-port 14 s
  global-port 43 s         route-port 4966 s      abstract-port 9 s
  place-port 53 s                                 abstract-port-SS/TT/FF 45, 46, 50 s

The result is close to run ``port_closure`` but not the same database,
although both ran on 8 threads from the same committed inputs: the
routed partition's figures moved by a few picoseconds. The cause was not
traced; the earlier machine is gone, so the two could not be compared
stage by stage.

=================================  ===================  ===================
Figure                             ``port_closure``     this run
=================================  ===================  ===================
``clk`` insertion at SS (routed)   185.4 to 232.5 ps    184.9 to 231.9 ps
``clk`` mean at SS, skew           209.2 ps, 47.1 ps    209.1 ps, 47.0 ps
``clk`` insertion at FF            123.2 to 156.7 ps    122.8 to 156.2 ps
``signoff`` setup, hold            +8.4 ps, +2.7 ps     +5.6 ps, +2.8 ps
``signoff`` power                  34.71 mW             34.71 mW
Wire length                        191,891 um           191,842 um
=================================  ===================  ===================

``signoff run signoff/csirx_port.toml -j 4 --record`` on this database
and GDS ended in 2,366 s (39 min, beside the top's placement stages)::

  SIGNOFF PASS csirx_port: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

The partition's own insertion share of 230 ps is missed by 1.9 ps in
this run (``build/csirx_port/final_latency.rpt``).

2. Top: changes before the rebuild
==================================

Three changes were made to the top's flow before its stages ran, each
from a figure of the repaired top of b0f9d54, measured by extraction of
its routed database before that build was lost:

- The repair stage's sizing repair works on the platform's wire estimate
  (32 ohm and 0.17 fF a micron); long nets that the router put on M2 to
  M4 read about 50 ohm and 0.33 fF a micron extracted, and 61 pins stayed
  over the 250 ps slew limit (worst 560.8 ps, a ``BUFx24`` driving 150 um
  to ``out0_data_reg[77]/D``). The repair stage now gives each signal net
  with a pin over the slew or capacitance limit on the extracted
  parasitics repeaters by distance (``flow/lib/slew_repeaters.tcl``).
  Tried on the b0f9d54 database as a stage of its own, the rule gave 69
  repeaters and 3 driver buffers on 37 nets, 109 nets to route again;
  that stage was not routed. Folded into the repair stage, it needs no
  second routing of the whole die.
- The trunk's last buffer drove the east spine's first buffer over
  206 um, and its input edge read 297 ps at SS. A spine side whose first
  pin lies over 120 um from the trunk's last buffer now gets ``BUFx24``
  lead buffers (``spine_reach`` in ``flow/csirx_top/clock.tcl``).
- The top's OpenROAD stages run on 12 threads (``csirx_top_THREADS``);
  detailed routing of the whole die is the longest stage.

One more change went in while the top's detailed routing ran, from the
probe of section 3: the repair stage rebalances the partitions' clock
pins on the extracted parasitics (``flow/lib/clock_balance.tcl``).

3. Top: stages run
==================

``make build/csirx_top/final.gds`` from the partition's views (flow at
5703b7c; the repair stage read the files of 2b59d15, which were committed
while detailed routing ran and which a stage reads when it starts). Stage times on 12 threads, the
partition's ``signoff`` run beside the placement stages::

  synth-top 60 s           place-top 529 s        eco-top 1279 s
  floorplan-top 296 s      cts-top 461 s          fix-top 990 s
  scan-top 17 s            grt-top 1936 s
  global-top 860 s         route-top 6958 s

The tree stage built one lead buffer on the east spine (207.4 um from the
trunk's last buffer to the first pin), padded the six ``clk`` pins to
within 14.1 ps of 378.4 ps at SS with 15 ``BUFx4``, and delayed the top's
tree with 8 more until its registers' mean was 575.4 ps against a target
of 570.5 ps. Its reports::

  clk   SS registers 4229 latency 556.4 to 595.3 ps mean 575.4 skew 38.9
  clk   FF registers 4229 latency 377.9 to 409.6 ps mean 391.5 skew 31.8
  setup +12.2 ps, hold +6.6 ps (flow mode, placement estimates)

Global routing ended at setup -20.6 ps (TNS -518.8 ps) and hold +3.6 ps
in the flow's mode, against -43.4 ps and +7.6 ps at 3d378fb.

A probe (not a flow stage) read the tree stage's database with placement
estimates and again after global routing with its estimates, and
measured the clock's rise at each partition's ``clk`` pin:

=========  ==================  ==================
Pin        SS place / routed   FF place / routed
=========  ==================  ==================
u_port0    357.7 / 364.7 ps    261.1 / 262.2 ps
u_port1    355.2 / 359.7 ps    252.4 / 251.2 ps
u_port2    365.1 / 364.6 ps    251.7 / 245.6 ps
u_port3    366.3 / 395.2 ps    257.6 / 279.0 ps
u_port4    355.7 / 390.0 ps    258.0 / 284.6 ps
u_port5    366.0 / 402.1 ps    275.0 / 302.8 ps
=========  ==================  ==================

The three pins east of the trunk come out 29 to 36 ps later at SS on the
routed estimates: each stage of the east spine is slower than estimated
(lead buffer to ``clk_spine_east_0`` 61.7 ps against 41.5 ps), while the
west spine's stages moved by 1 to 4 ps. At FF the pins spread over
57.2 ps, more than at SS (42.4 ps), because the pads that balance them at
SS are cells, whose delay shrinks at FF, and the spines' extra delay is
wire, which does not. The repair stage's rebalance therefore measures
both corners on the extracted parasitics and pads only a pin that is
early at both. A first form of it re-measured after each step. Tried on
the global-routing stage's database with its estimates, it overshot: in
five rounds the latest pin went from 408.9 to 464.6 ps, and pins that
got no pad moved as well. Tried on placement estimates, one threshold
voltage swap of a pad on ``u_port4`` moved ``u_port5``'s pin by 31.6 ps:
a change to the netlist drops the parasitics of the nets it touches, and
a spine net read without its wire. The committed form plans every pad
from one measurement, and on the tree stage's database (pins balanced on
placement estimates) it adds none.

Detailed routing (``route-top``) took 6,958 s on 12 threads and ended
with no violation after seven iterations (13,048 after the first, 2,290
after the second, 46 after the fourth). At 3d378fb, on 8 threads, the
first iteration had left 4,907 and the second 617; the cause of the
difference was not traced.

The swap stage (``eco-top``, 1,279 s) read the extracted routed top::

  before  func   setup -51.63 ps  hold -0.34 ps  slew misses 228
  after   func   setup -28.32 ps  hold +1.07 ps  slew misses 175
  after   shift  setup +588.52 ps hold +6.01 ps  slew misses 175
  1,354 cells swapped

No pin on a clock net was among the 175 over the slew limit, so the
east spine's lead buffer took its first span off the list.

The repair stage (``fix-top``) measured the partitions' ``clk`` pins on
the swap stage's extraction and planned one ``BUFx4`` pad on each of the
three western pins::

  pin      SS (early by)     FF (early by)    pads  expected SS / FF
  u_port0  340.5 (44.1) ps   252.0 (45.5) ps  1     375.5 / 270.9 ps
  u_port1  341.7 (42.9) ps   246.2 (51.2) ps  1     376.4 / 264.6 ps
  u_port2  342.5 (42.2) ps   236.8 (60.6) ps  1     378.8 / 256.6 ps
  u_port3  372.7 (11.9) ps   269.2 (28.2) ps  0
  u_port4  378.8 ( 5.8) ps   284.9 (12.6) ps  0
  u_port5  384.6 ( 0.0) ps   297.4 ( 0.0) ps  0

The plan takes the spread from 44.1 to 11.9 ps at SS and from 60.6 to
40.8 ps at FF; the measurement after routing is still to be made. The
stage then split four ``ring_clk`` leaves and gave the 69 signal nets
with a pin over the slew or capacitance limit 138 repeaters and 2 driver
buffers (the longest, ``net13137``, 196.9 um to its far load, three
repeaters).

The repair then read, with the extraction for the nets it did not touch
and estimates for those it did::

  repaired  func   setup +2.68 ps    hold +10.02 ps  slew misses 10
  repaired  shift  setup +588.52 ps  hold +10.56 ps  slew misses 10
  296 new cells, 764 nets to route again; largest move of a repeater
  in legalisation 63.0 um

The stage took 990 s.

4. Top: repair routing, final stage and GDS
===========================================

The repair's routing (``fixroute-top``) was first started in the working
session that built the stages above and was stopped when that session
ended. Started again on the same database (flow at 2b59d15), it stopped
twice on DRT-1231, a pin without an access point, on scan pins of two
crossbar skid flops that the repair had not touched:

- first attempt: ``gen_stream[3].u_skid.skid_beat[75]/SE``, in the first
  iteration at 90% (about 23 minutes into detailed routing);
- the stage's own retry, with that flop's five nets taken off:
  ``gen_stream[2].u_skid.head_beat[15]/SI``, in the retry's third
  iteration; the stage failed 1 h 48 min after it had started.

A probe (not a flow stage) ran ``pin_access`` on the repaired database
and found a preferred access point on every signal pin, the four flops
that have stopped this stage so far among them; all four are
``SDFHx1_ASAP7_75t_L`` in ``MX`` orientation. The cause inside the router
was not found. The stage now takes the wires off both flops' nets up
front (``fix_clear_instances`` in the top's setup) and retries up to three
times (bbe75ef); only that stage ran again, the earlier ones' stamps
being renewed since none of them reads the list. Its one attempt routed
clean in 5,451 s on 12 threads: 6,419 violations after the first
iteration, 667 after the second, 0 after the eighth. The mesh added
196 straps and 8,598 via arrays on M8 and M9. The final stage took 135 s
and the GDS 38 s.

The final stage's report (flow mode: ``scan_en`` free, so that shift
paths are timed too; SS and FF on its own extraction)::

  setup -0.6 ps (TNS -0.6 ps), hold -9.3 ps (TNS -9.3 ps)
  clk       SS  registers 4229  latency 554.1 to 598.1 ps  mean 575.1  skew 44.0
  clk       FF  registers 4229  latency 379.6 to 415.7 ps  mean 393.5  skew 36.2
  ring_clk  SS  registers  173  latency 386.5 to 445.1 ps  mean 396.7  skew 58.5
  ring_clk  FF  registers  173  latency 277.9 to 327.4 ps  mean 287.8  skew 49.5
  32 pins over the slew limit, worst _26736_/A at 390.7 ps

The one hold miss is a ``ring_clk`` scan-shift path at FF,
``u_ring_master.in_data[2]`` to ``u_ring_master.timer[1]/SI``, whose
capture flop is clocked 38.3 ps after the launch flop: the repair stage's
split of a ``ring_clk`` leaf gave the far registers a buffer of their
own, and its hold repair, on estimates for the new wires, saw +10.0 ps.

A second probe read the final database with its extraction and measured
the clock's rise at each partition's ``clk`` pin, against the repair
stage's plan of section 3::

  pin      SS final (planned)   FF final (planned)
  u_port0  363.2 (375.5) ps     266.7 (270.9) ps
  u_port1  364.2 (376.4) ps     260.8 (264.6) ps
  u_port2  365.3 (378.8) ps     251.6 (256.6) ps
  u_port3  374.8 (372.7) ps     270.6 (269.2) ps
  u_port4  380.9 (378.8) ps     286.3 (284.9) ps
  u_port5  386.7 (384.6) ps     298.8 (297.4) ps

The pins spread over 23.5 ps at SS and 47.2 ps at FF, against 44.1 and
60.6 ps before the pads and 11.9 and 40.8 ps planned. The padded pins
came 12.2 to 13.5 ps earlier at SS than planned (3.8 to 5.0 ps at FF),
the others 1.4 to 2.1 ps later than measured before the repair; why the
pads gave less than planned was not traced. All six pins stand over the
top's 340 ps.

5. Top: whole sign-off run and own checks
=========================================

``signoff run signoff/csirx_top.toml -j 12 --record`` on the final
database and GDS took 1 h 53 min (the own checks below ran beside it)::

  SIGNOFF FAIL csirx_top (not signed off): 25 passed; failed: ir, clocks;
  open: slack, electrical; not applicable: frozen, antenna, rebuilt,
  faults, record

ir and clocks failed only on their rows in ``signoff/pending``, which
stood from the run at 3d378fb: nothing under them failed any more, and
both rows have been taken out. The static drop read 1.42% on VDD and
1.66% on VSS (limit 2%), against 2.48% and 2.95% at 3d378fb, and no clock
pin was over the clock slew limit. drc, lvs, routing, placement, grid,
power, bench, coverage, mutants and the rest passed.

The two open checks::

  setup func SS   -21.8 ps, 9 of 9,307 endpoints (90.4 ps in all),
                  gen_stream[3].u_skid.slot_ahead[0]/QN to out0_data_reg[12]/D
  hold  func/shift TT  -7.8 ps, 2 endpoints
  hold  func/shift FF  -15.8 ps, 3 endpoints (31.9 ps in all),
                  u_ring_master.in_data[2]/QN to u_ring_master.timer[1]/SI
  slew  SS 32 pins, TT 10, FF 8 (each mode); worst _26736_/A at 390.7 ps
                  (SS), 352.0 ps (TT), 331.3 ps (FF)

Against the run at 3d378fb (setup -39.6 ps on 25 endpoints, hold
-14.7 ps on 50, slew 226 pins at SS, worst 584 ps) the setup and slew
misses shrank; the hold misses are now only the three scan-input paths
of section 4. The final stage's own extraction read the worst setup path
at -0.6 ps, ``signoff`` at -21.8 ps; the same path reads -21.8 ps in the
flat timing below. No repair round was run after this ``signoff`` run:
its routing alone takes one to one and a half hours.

The own checks ran on the final netlists and SPEF of both levels, beside
the ``signoff`` run, on three threads (``make -k audit-final-top
check-routed-top check-four-state-top check-scan-top check-flat-timing
CHECK_THREADS=3``; the partition's four likewise, on two threads, while
the repair's routing ran). Every one passed except flat timing.

===============================  ======  ==============================================
Check                            Result  Figures
===============================  ======  ==============================================
Scan shift, partition            pass    5 chains, 4,644 scan flops, 105 s
Four-state reset run, partition  pass    537 checks of 8 control outputs, 0 unknown
Cell audit, partition            pass    27,101 logic instances, SLVT 16.7%
Routed floorplan check, part.    pass    5 chains (4,644 flops)
Scan shift, top                  pass    33 chains, 32,258 scan flops, 314 s
Four-state reset run, top        pass    620 checks of 27 control outputs, 0 unknown
Cell audit, top                  pass    27,046 logic instances, SLVT 15.6%
Routed floorplan check, top      pass    3 top chains (4,394 flops), 6 partitions, 64.7%
Flat timing                      fail    see below
===============================  ======  ==============================================

Flat timing (``scripts/flat_timing.tcl``, both final netlists and their
SPEF in ``sta``, 3 to 4 minutes a run)::

  mode   corner  setup WNS   hold WNS   clk latency        clk skew
  func   SS      -36.4 ps    +2.5 ps    494.8-642.2 ps     79.3 ps
  func   FF      +192.3 ps   -15.8 ps   343.0-476.2 ps     86.8 ps
  shift  SS      +589.0 ps   +2.5 ps    494.8-642.2 ps     79.3 ps
  shift  FF      +736.3 ps   -15.8 ps   343.0-476.2 ps     86.8 ps

Against the 3d378fb top (setup -75.8 ps, hold -25.3 ps, latency up to
713.8 ps, skew 114.7 ps), every figure moved the right way, and the skew
across the hierarchy now meets its 100 ps; the insertion delay misses
590 ps by 52.2 ps, at an SRAM clock pin in ``u_port5``. The worst setup
path is the reset input ``rst_n`` to ``u_port5``'s reset logic against
its 909 ps maximum delay (14 buffers across the top, then the
partition's input buffer); the next are crossbar paths into the output
registers (-21.8 ps) and from the stream skids into ``u_port4``'s marker
queue (-20.6 ps). The hold misses at FF are the ``ring_clk`` scan path of
section 4 (-15.8 ps flat against -9.3 ps in the final stage), a crossbar
skid scan path (``gen_stream[2].u_skid.route[3]`` to
``active_route[4]/SI``, -13.6 ps) and, inside ``u_port4``, an SRAM data
input (-2.5 ps). The two scan paths are timed in ``func`` as well, where
``scan_en`` is 0.

6. Time of a full build
=======================

From these stage times, a ``make signoff`` from a clean checkout needs
about 1 h 48 min for the partition, 3 h 43 min for the top from
synthesis through the repair stage, 1 h 31 min for the repair's routing
when its first attempt routes clean (5,451 s on 12 threads; each
DRT-1231 stop costs up to another hour), 3 minutes for the final and GDS
stages, and then the two whole ``signoff`` runs (39 min, and 1 h 53 min
for the top at ``-j 12``) and the own checks (about 25 minutes on three threads):
more than one working session of eight hours. No run of it from end to end has been made.
