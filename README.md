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

*The routed top, 874 x 196 um, from run `clean_rebuild` (flow at
bbe75ef): M2 to M7 of its GDS, with the six `csirx_port` partitions in a
row along the south edge and the crossbar in the north strip. The placed
top and the placed partition of 134 x 132 um, from the same run, are in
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

The top `csirx_top` is not signed off. Its last whole `signoff` run
(run `top_closure`, flow at 3d378fb) ended `SIGNOFF FAIL` with 25 checks
passed, drc and routing among them, and four failed: slack, electrical,
clocks and ir (`signoff/pending`, `runs/top_closure.rst` sections 7
and 8). A routed-database repair for those four was written
(`flow/lib/route_fix.tcl`, `route_fix_wires.tcl`, `mesh.tcl`); its mesh
straps pass `ir` on the 3d378fb top, and the repaired top of b0f9d54
read setup -1.9 ps and hold +10.5 ps at SS in the flow's own mode, with
61 slew misses left (section 9). That build was lost with its machine
before any `signoff` run on it. The repair stage now also rebalances the
partitions' clock pins on the extracted parasitics
(`flow/lib/clock_balance.tcl`) and puts repeaters by distance on the
nets still over the slew limit (`flow/lib/slew_repeaters.tcl`), and a
lead buffer breaks the clock spine's long first span. The top was
rebuilt with these changes on 12 threads (run `clean_rebuild`, sections
2 and 3) through detailed routing (no violation), the swap stage
(extracted: setup -28.3 ps, hold +1.1 ps, 175 slew misses in `func` at
SS) and the repair stage (three pads on the western partitions' `clk`
pins, 138 repeaters; on its estimates setup +2.7 ps, hold +10.0 ps,
10 slew misses). Its routing of the repair had not ended when the
working session did, so the rebuilt top has no GDS and no `signoff` run
yet. Partition figures below are from
`port_closure` unless `clean_rebuild` is named, top figures from
`top_closure`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | partition, extracted, `signoff`: setup +8.4 ps, hold +2.7 ps over `func` and `shift` at every corner. Top, extracted, `signoff`: setup -39.6 ps (25 endpoints, `func` SS), hold -14.7 ps (50 endpoints at FF). Flat across the hierarchy (`make check-flat-timing`): setup -75.8 ps at SS, hold -25.3 ps at FF | `port_closure`, `top_closure` |
| Port throughput | 52.8 Gbit/s | 52.8 Gbit/s (lowest of four ports at full rate) | bench `test=workload` |
| Frame-start latency | 24 cycles | 23 cycles, also with three ports contending for one output | bench `test=latency`, `review_cases` |
| Trio input, output and ring budgets | 320 ps, 450 ps, 2.25 ns | in the SDC; the partition's `signoff` sdc check passes | `port_closure` |
| Insertion delay and skew of `clk` | 590 ps, 100 ps; partition share 230 ps | partition after routing 185.4 to 232.5 ps at SS (mean 209.2, skew 47.1): its share missed by 2.5 ps. Flat across the routed hierarchy: 528.6 to 713.8 ps at SS (latest an SRAM clock pin in `u_port4`), skew 114.7 ps: 590 ps missed by 124 ps, 100 ps by 15 ps | `port_closure`, `top_closure` |
| Partition utilization | 54% (routed) | 55.0% routed (cells, taps and SRAMs, no fill), 134 x 132 um | `port_closure` |
| Top channels | at most 12 um | 9.86 to 10.3 um (partitions on a 0.432 um grid) | floorplan of the top at this commit |
| Static IR drop | 1% partition, 2% top | partition 0.78% (VDD) and 0.74% (VSS), fed over its pins; top 2.48% (VDD) and 2.95% (VSS) in its whole run at 3d378fb: missed. With two more M8 and M9 straps in each pitch on that database, `signoff --only ir`: 1.42% and 1.64%, pass | `port_closure`, `top_closure` |
| Approved cells only, SLVT share | no removed cell, at most 28% | routed partition: 0 unapproved, SLVT 16.7% of 27,101 logic instances; routed top: 0 unapproved, SLVT 14.0% of 26,986 | `port_closure`, `top_closure` |
| Partition size | about 23,000 cells | 21,933 after synthesis at `PIXELS_PER_CYCLE` = 7; `signoff` counts 22,340 | synthesis at 4eb3131 |
| Top size | about 10,000 cells | 17,083 after synthesis (crossbar marker slots) | synthesis at 4eb3131 |
| Bench, coverage, mutants | pass, 90%, 85% of 30 and 70% of 20 | pass at both levels in their whole runs; 4 mutants survive in each level's draw, traced in `runs/port_closure.rst` and `runs/top_mutants.rst` | `port_closure`, `top_closure` |

The SRAM has a typical timing view only, which the constraints derate by
10%.

### Open items

- A whole `signoff` run on a repaired top. The repaired top of b0f9d54
  (261 cells added, 742 nets rerouted; setup -1.9 ps and hold +10.5 ps at
  SS in the flow's own mode, 61 slew misses left) was lost with its
  machine before that run. The top is being built again from a clean
  checkout with the repair stage of this commit (run `clean_rebuild`).
  Until a run on it, the top's setup (-39.6 ps), hold (-14.7 ps at FF),
  slew (226 pins at SS, worst 584 ps), clock slew (96.3 ps at TT on a
  `ring_clk` leaf) and IR drop (2.48% and 2.95%) stand as in the whole
  run at 3d378fb (`signoff/pending`).
- The repair stage's new parts (the partitions' clock pins rebalanced
  on the extracted parasitics, repeaters by distance) and the spine's
  lead buffer have not yet been through detailed routing and extraction.
- Flat timing across the hierarchy fails (setup -75.8 ps at SS, hold
  -25.3 ps at FF, on the 3d378fb netlists). In `shift` mode the script
  now holds `scan_en` at the scan flops, so that OpenSTA passes the
  clock through the gates and all 31,661 `clk` sinks are timed.
- Insertion delay across the hierarchy: 590 ps is missed by 124 ps and
  100 ps of skew by 15 ps on the routed top of 3d378fb. The partitions'
  `clk` pins alone stand at 355 to 366 ps at SS on the rebuilt top's
  placement estimates, over the top's 340 ps, and spread to 359.7 to
  402.1 ps on its global-route estimates (`runs/clean_rebuild.rst`).
  The partition's own share of 230 ps is missed by 2.5 ps after three
  attempts at its tree (1.9 ps in its clean rebuild).
- `make signoff` has not been run from a clean checkout to the end, so
  its whole time is not known. In run `clean_rebuild` the partition took
  1 h 48 min from synthesis to its views on 8 threads and its whole
  `signoff` 39 min at `-j 4`; the top took 3 h 43 min from synthesis
  through the repair stage on 12 threads (detailed routing 1 h 56 min).
  The repair's routing took 71 min on 14 threads at b0f9d54, and the
  top's whole `signoff` 2 h 20 min at `-j 8`. The sum is more than one
  working session of eight hours (`runs/clean_rebuild.rst` section 4).

### Noticed

- The rebuilt top's first detailed-routing iteration left 13,048
  violations against 4,907 at 3d378fb, and routing took 1 h 56 min on 12
  threads against 1 h 42 min on 8; the cause was not traced
  (`runs/clean_rebuild.rst`).
- The partitions' `clk` pins, balanced by cell pads at SS, spread more
  at FF (60.6 ps against 44.1 ps on the extracted routed top): the pads'
  delay scales with the corner and the spines' wire delay does not.
- The partition built again on 8 threads from the same committed inputs
  on a new machine gave figures a few picoseconds off run
  `port_closure`; the cause was not traced.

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
top's `fix-top` and `fixroute-top`,
`abstract-port`, `check-floorplan-port`, `audit-port`, `make checks` (the
own checks on the final netlists), `make signoff` (every level to GDS,
the whole `signoff` of each and the own checks) and `make pictures`.
`build/` holds all outputs.
