# Cervantite-CSIRX

Cervantite-CSIRX is the six-port MIPI CSI-2 C-PHY receive front end of an
application processor's camera subsystem. Each camera port delivers three
C-PHY trios of 16-bit words; the block deskews and merges them, checks the
packet headers and payload CRC, unpacks RAW8, RAW10, RAW12, RAW14 and
8-bit YUV422 lines into 16-bit pixels, buffers them in SRAM and routes
them through a 6 x 4 crossbar to the ISP and raw-DMA write ports. A
byte-wide register ring on its own 200 MHz clock reaches every register.
The block targets ASAP7 at 1.1 GHz with only the yield-approved cell list:
one partition, `csirx_port`, placed six times, and a top level,
`csirx_top`.

![csirx_top routed: M2 to M7 of the top's GDS](runs/csirx_top_routed.png)

*The routed top, 874 x 196 um, from run `clean_make` (second repair
round of 17a5022): M2 to M7 of its GDS, with the six `csirx_port` partitions in a
row along the south edge and the crossbar in the north strip. The placed
top and the placed partition of 134 x 132 um, from run `clean_rebuild`, are in
`runs/csirx_top_placed.png` and `runs/csirx_port_placed.png`. The
pictures are drawn by `make pictures` (scripts/layout_picture.py,
scripts/routed_picture.py).*

## Status

The partition `csirx_port` is signed off: `signoff run` on its final
database and GDS ended `SIGNOFF PASS` (27 checks passed; run
`port_closure`, flow at f2d04a0, RTL frozen at 4eb3131, bench at 5bf1e3b,
record in `runs/port_closure.rst`). Built again from a clean checkout on
a new machine (run `clean_rebuild`, flow at 5703b7c, partition flow
unchanged since f2d04a0), it passed its whole `signoff` run again
(27 checks; setup +5.6 ps, hold +2.8 ps; `runs/clean_rebuild.rst`).

The top `csirx_top` is not signed off. It was rebuilt from a clean
checkout (run `clean_rebuild`, flow at bbe75ef) through the repair stage
(`flow/lib/route_fix.tcl`: the partitions' `clk` pins rebalanced on the
extracted parasitics, repeaters by distance, leaf splits), its routing,
the mesh straps, the final stage and the GDS. Its whole `signoff` run on
that database ended `SIGNOFF FAIL` with 25 checks passed, drc, routing
and lvs among them, slack and electrical open, and ir and clocks failed
only because their rows in `signoff/pending` were stale: both now pass
(IR drop 1.42% and 1.66%; no clock pin over the clock slew limit), and
the two rows have been taken out. Setup misses
by 21.8 ps at SS (9 crossbar endpoints), hold by 15.8 ps at FF on three
scan-input paths, and 32 pins stand over the slew limit at SS, against
-39.6 ps, -14.7 ps and 226 pins in the run at 3d378fb (`top_closure`).
Records:
`runs/clean_rebuild.rst` sections 3 to 5, `signoff/pending`.

A second repair round on that routed database, timed in the sign-off
modes (`flow/lib/route_fix2.tcl`), was routed to zero violations once
its double-width rule was dropped (run `top_fix2b`, flow at c78e938,
`runs/top_fix2b.rst`). The whole `signoff` run on that final database
and GDS ended `SIGNOFF OPEN`, not signed off: 27 checks passed, hold
among them; setup misses by 9.3 ps at SS on 7 crossbar endpoints and 3
pins stand over the slew limit at SS (worst 297.8 ps). The top figures
in the table below that name `clean_rebuild` are from before this round.

Both levels were built once more from an empty build folder on a new
machine with `make signoff` (run `clean_make`, started with the files of
9ef0bc0, the second repair round of 17a5022; `runs/clean_make.rst`). The
partition came out as the database of `port_closure` and passed its
whole `signoff` again (`SIGNOFF PASS`, 28 checks, setup +8.4 ps, hold
+2.7 ps). On the top, the second repair round now also gives the worst
crossbar output registers a later clock edge (`flow/lib/useful_skew.tcl`).
Its whole `signoff` run met setup (by 0.009 ps) and hold (+5.6 ps) at
every corner and mode, for the first time at this level, and ended
`SIGNOFF FAIL` (27 passed) only on the stale `csirx_top:slack` row, since
taken out, with electrical open: 5 pins stand over the slew limit at SS
(worst 287.5 ps). The first repair round's routing in that run had left
635 violations without stopping the stage (the routing stages now stop on
any, a520d6f), which the second round's routing cleared; the committed
flow will route that round again, so this top is not what the committed
files give.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | partition, extracted, `signoff`: setup +8.4 ps, hold +2.7 ps over `func` and `shift` at every corner (`clean_rebuild`: +5.6 ps, +2.8 ps). Top, extracted, `signoff`: setup and hold met in `clean_make` (setup +0.009 ps in `func` at SS, hold +5.6 ps), -9.3 ps in `top_fix2b`. Flat across the hierarchy (`make check-flat-timing`): setup -45.9 ps at SS, hold -10.2 ps at FF in `clean_make` (-17.5 ps and +1.8 ps in `top_fix2b`) | `port_closure`, `clean_rebuild`, `top_fix2b`, `clean_make` |
| Port throughput | 52.8 Gbit/s | 52.8 Gbit/s (lowest of four ports at full rate) | bench `test=workload` |
| Frame-start latency | 24 cycles | 23 cycles, also with three ports contending for one output | bench `test=latency`, `review_cases` |
| Trio input, output and ring budgets | 320 ps, 450 ps, 2.25 ns | in the SDC; the partition's `signoff` sdc check passes | `port_closure` |
| Insertion delay and skew of `clk` | 590 ps, 100 ps; partition share 230 ps | partition after routing 185.4 to 232.5 ps at SS (mean 209.2, skew 47.1): its share missed by 2.5 ps (1.9 ps in `clean_rebuild`). Flat across the routed hierarchy: 494.8 to 642.2 ps at SS (latest an SRAM clock pin in `u_port5`), skew 79.3 ps: 590 ps missed by 52.2 ps, 100 ps met; in `clean_make` 522.3 to 706.8 ps (latest `out2_data_reg[6]`), skew 113.0 ps: both missed. The partitions' `clk` pins stand at 363.2 to 386.7 ps at SS, over the top's 340 ps (370.7 to 414.5 ps before the pads in `clean_make`) | `port_closure`, `clean_rebuild`, `clean_make` |
| Partition utilization | 54% (routed) | 55.0% routed (cells, taps and SRAMs, no fill), 134 x 132 um | `port_closure` |
| Top channels | at most 12 um | 9.86 to 10.3 um (partitions on a 0.432 um grid) | floorplan of the top at this commit |
| Static IR drop | 1% partition, 2% top | partition 0.78% (VDD) and 0.74% (VSS), fed over its pins; top 1.42% (VDD) and 1.66% (VSS) with the bump feed points of `signoff/csirx_top_bumps.toml` and two more M8 and M9 straps in each pitch (2.48% and 2.95% at 3d378fb without them) | `port_closure`, `clean_rebuild` |
| Approved cells only, SLVT share | no removed cell, at most 28% | routed partition: 0 unapproved, SLVT 16.7% of 27,101 logic instances; routed top: 0 unapproved, SLVT 15.6% of 27,046 (14.5% of 27,300 in `clean_make`) | `port_closure`, `clean_rebuild`, `clean_make` |
| Partition size | about 23,000 cells | 21,933 after synthesis at `PIXELS_PER_CYCLE` = 7; `signoff` counts 22,340 | synthesis at 4eb3131 |
| Top size | about 10,000 cells | 17,083 after synthesis (crossbar marker slots) | synthesis at 4eb3131 |
| Bench, coverage, mutants | pass, 90%, 85% of 30 and 70% of 20 | pass at both levels in their whole runs; 4 mutants survive in each level's draw, traced in `runs/port_closure.rst` and `runs/top_mutants.rst` | `port_closure`, `top_closure` |

The SRAM has a typical timing view only, which the constraints derate by
10%.

### Open items

- The top's slew: in run `clean_make` its whole `signoff` run leaves
  electrical open with 5 pins over the 250 ps limit at SS, 4 at TT and 3
  at FF (worst `_26815_/A1` 287.5 ps, then `slew_rep_118538/A` 284.3 ps);
  setup and hold pass, setup by 0.009 ps on
  `gen_stream[3].u_skid.gen_slot[1].target_q[0]` to `out0_data_reg[4]`
  (launch clock 691.4 ps, capture 601.3 ps at SS), a register that the
  later capture edge passed over for its D-pin hold (28.0 ps against
  30 ps). In run `top_fix2b` setup had missed by 9.3 ps and 3 pins had
  stood over the slew limit.
- The first repair round's routing in run `clean_make` ended with 635
  violations (clock nets against the supply rails on M1 and M2) after a
  DRT-1231 stop and a retry; the stage has since been made to fail on
  any violation, and the flop joins the list whose nets are cleared first.
  Whether the round then routes clean is not known until the next build.
- The final stage's own figures are read in the flow's mode, without the
  clock derate of the sign-off modes; the `modes-top` stage reads the final
  top in the sign-off modes and gave `signoff`'s figures on the same
  database (`runs/top_fix2b.rst`).
- Flat timing across the hierarchy fails: in run `clean_make` setup
  -45.9 ps at SS in `func` (5,729 ps in all; from the crossbar's
  `gen_stream[5].u_skid.marker_ready[0]` into `u_port5`'s marker queue),
  hold -10.2 ps at FF (trio inputs into `u_port4`'s deskew), `clk`
  insertion 706.8 ps and skew 113.0 ps at SS. The top's registers were
  clocked at 594.7 to 661.8 ps at SS there, against 555.1 to 599.1 ps
  in run `top_fix2b` (setup -17.5 ps, hold +1.8 ps); the cause was not
  traced.
- Insertion delay across the hierarchy: 590 ps is missed by 53.2 ps
  (643.2 ps at SS in run `top_fix2b`, 642.2 ps in `clean_rebuild`); in
  `clean_rebuild` the partitions' `clk` pins stand at 363.2 to 386.7
  ps, over the top's 340 ps. The partition's own share of 230 ps is
  missed by 2.5 ps after three attempts at its tree (1.9 ps in its clean
  rebuild).
- `make signoff` has not run from a clean checkout to its end in one go.
  In run `clean_make` (`make -j3 signoff` from an empty build folder, on
  a machine about three times as fast as that of run `clean_rebuild`) it
  stopped after 3 h 54 min in the top's second-round routing, on a script
  edited while that stage ran; the rest was run stage by stage. Its
  stages took 37.5 min for the partition (to its views, 8 threads) and
  3 h 5 min for the top from its floorplan to its GDS (12 threads, the
  second round's routing 7), 3 h 42.5 min in series; the partition's
  whole `signoff` took 10 min at `-j 8` beside the top's stages, and the
  top's 54 min at `-j 8` (`runs/clean_make.rst`, section 6). A full
  `make signoff` on this machine therefore takes about 4 h 40 min,
  not yet measured as one run.

### Noticed

- The repair's routing stopped twice on DRT-1231 (a pin without an
  access point) on the scan pins of crossbar skid flops that the repair
  had not touched; `pin_access` found an access point on every pin of
  the database. All six flops that have stopped it so far (two more in
  run `top_fix2`, on a `D` and an `SE` pin, each at the start of an
  attempt's third iteration) are `SDFHx1_ASAP7_75t_L` in `MX`
  orientation. The stage clears the known ones' nets up front and
  retries up to three times; the cause in the router was not found
  (`runs/clean_rebuild.rst` section 4, `runs/top_fix2.rst` section 3).
  The second round's routing without the double-width rule (run
  `top_fix2b`) met no DRT-1231.
- The west channel beside `u_port0` holds no rows, so repeaters meant
  for the nets that cross it from the south band to the north strip are
  legalised to either end; the second round gives those stages a
  `BUFx12f` driver. One such repeater still sees a 297.8 ps edge at SS
  (run `top_fix2b`).
- The three padded `clk` pins came out 12.2 to 13.5 ps earlier at SS
  than the repair stage planned; the cause was not traced.
- The flat timing script and `signoff` both time the scan-input hold
  checks in `func`, where `scan_en` is 0.
- The rebuilt top's first detailed-routing iteration left 13,048
  violations against 4,907 at 3d378fb, and routing took 1 h 56 min on 12
  threads against 1 h 42 min on 8; the cause was not traced
  (`runs/clean_rebuild.rst`).
- The partition built again on 8 threads from the same committed inputs
  on a new machine gave figures a few picoseconds off run
  `port_closure`; the cause was not traced. Built once more on another
  new machine (run `clean_make`), it gave `port_closure`'s figures
  exactly.
- OpenROAD reads a stage script as it runs it: an edit of
  `route_fix_wires.tcl` while the stage ran made it fail at its end, after
  55 min of routing, on a call whose `source` line it had already passed
  (run `clean_make`).

- The unpacker's second line record (`next_*`) was never filled in any
  bench run or in about 1,800 random line starts, so its logic is not
  exercised and a mutant drawn there survives (`runs/top_mutants.rst`).
- A top mutant of the line buffer bank's write enable stays hidden only
  because the SRAM model returns the old word in a write cycle.
- `global_route -resistance_aware` had not finished after 13 minutes on
  the top (131 s without).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | Testbench, Python reference model, generated test cases |
| `constraints/` | SDC of both levels, `func` and `shift` modes |
| `flow/` | Tcl flow library (`flow/lib`), per-block setup, floorplan, clock and ECO files, approved cell lists |
| `scripts/` | Approved cell list, cell audit, floorplan check, layout picture, scan shift simulation, four-state run, flat timing, bump feed points |
| `signoff/` | Sign-off configurations and the specification's locked limits |
| `designs/` | Design descriptions of both levels |
| `doc/` | Specification, interface, implementation, integration notes, design review |
| `runs/` | Run table, run records and layout pictures |

## Tools

The project needs the tools of the `chip` machine as installed: Yosys
(with `read_slang`), OpenROAD, Verilator, KLayout's Python module, the
ASAP7 kit in `$FLOW_HOME/platforms/asap7`, and the `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from `signoff`
counts as signed off. Python tests need `pytest`, which `.ci/run`
installs.

## Use

The test command is `make test`. It runs the model's tests, the bench
with coverage and mutants at both levels, the register handshake's runs
with a synchronizer model of random settling (`make test-jitter`), the
partition from RTL through
placement with its floorplan and cell checks, and `signoff run --early`
at both levels. `.ci/run` calls it.

Other targets: the stages `synth-`, `floorplan-`, `place-`, `cts-`,
`grt-`, `route-`, `eco-`, `final-` and `gds-` of `port` and `top`, the
top's repair rounds on the routed database (`fix-top`, `fixroute-top`,
`fix2-top`, `fixroute2-top`, `fix3-top`, `fixroute3-top`) and its timing
in the sign-off modes (`modes-top`),
`abstract-port`, `check-floorplan-port`, `audit-port`, `make checks` (the
own checks on the final netlists), `make signoff` (every level to GDS,
the whole `signoff` of each and the own checks) and `make pictures`.
`build/` holds all outputs.
