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

![csirx_top placed: six partitions (orange) and the crossbar in the north strip (blue)](runs/csirx_top_placed.png)

*The placed top, 874 x 196 um, from run `top_closure` (flow at aa548ce):
six `csirx_port` partitions in a row along the south edge, the crossbar
and its skid and output registers in the north strip. The placed
partition of 134 x 132 um (run `port_closure`) is in
`runs/csirx_port_placed.png`. Both pictures are drawn by `make pictures`
(scripts/layout_picture.py).*

## Status

The partition `csirx_port` is signed off: `signoff run` on its final
database and GDS ended `SIGNOFF PASS` (27 checks passed; run
`port_closure`, flow at f2d04a0, RTL frozen at 4eb3131, record in
`runs/port_closure.rst`). The top `csirx_top` is not signed off. It has
been placed, given its clock tree and globally routed on the routed
partition's views, with setup and hold still missed; its detailed
routing, GDS and whole `signoff` run are the open work (see below).
Partition figures are from `port_closure`, top figures from the run named
in each row.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | partition, extracted, `signoff`: setup +8.4 ps, hold +2.7 ps over `func` and `shift` at every corner | `port_closure` |
| Port throughput | 52.8 Gbit/s | 52.8 Gbit/s (lowest of four ports at full rate) | bench `test=workload` |
| Frame-start latency | 24 cycles | 23 cycles, also with three ports contending for one output | bench `test=latency`, `review_cases` |
| Trio input, output and ring budgets | 320 ps, 450 ps, 2.25 ns | in the SDC; the partition's `signoff` sdc check passes | `port_closure` |
| Insertion delay and skew of `clk` | 590 ps, 100 ps; partition share 230 ps | partition after routing 185.4 to 232.5 ps at SS (mean 209.2, skew 47.1): its share missed by 2.5 ps. Top after its tree, parasitics estimated: top registers 546.2 to 599.5 ps at SS (skew 53.3), partitions' clock pins at 366.1 ps on average, so about 543 to 605 ps across the hierarchy: 590 ps missed by about 15 ps. Not yet measured on routed parasitics | `port_closure`, `top_closure` |
| Partition utilization | 54% (routed) | 55.0% routed (cells, taps and SRAMs, no fill), 134 x 132 um | `port_closure` |
| Top channels | at most 12 um | 9.86 to 10.3 um (partitions on a 0.432 um grid) | floorplan of the top at this commit |
| Static IR drop | 1% partition, 2% top | partition 0.78% (VDD) and 0.74% (VSS), fed over its pins; top not yet measured | `port_closure` |
| Approved cells only, SLVT share | no removed cell, at most 28% | routed partition: 0 unapproved, SLVT 16.7% of 27,101 logic instances | `port_closure` |
| Partition size | about 23,000 cells | 21,933 after synthesis at `PIXELS_PER_CYCLE` = 7; `signoff` counts 22,340 | synthesis at 4eb3131 |
| Top size | about 10,000 cells | 17,083 after synthesis (crossbar marker slots) | synthesis at 4eb3131 |
| Bench, coverage, mutants | pass, 90%, 85% of 30 and 70% of 20 | bench, coverage, mutants and gate-level simulation pass in the partition's whole run | `port_closure` |

The SRAM has a typical timing view only, which the constraints derate by
10%.

### Open items

- The top: global and detailed routing, fill, GDS, its whole `signoff`
  run and IR drop, the flat timing across the hierarchy, and the own
  checks on its final netlist. Its tree stage met hold (+8.3 ps) and
  missed setup by 2.7 ps on placement estimates (run `top_closure`, flow
  at aa548ce). Its repair passes were slow because of the clock-network
  derates in the flow's mode (`runs/top_closure.rst`); the top's SDC now
  derates the clock network only in the sign-off modes. Built again with
  it, the top's tree stage took 374 s instead of 1,747 s (setup +12.8 ps,
  hold +7.4 ps), but its global-routing stage ended at setup -149 ps and
  hold -5.2 ps: the output skid's gated clock branch came out 140 ps late
  on global-route estimates, and `ring_clk` reaches its tree's root with
  844 ps of slew because nothing buffers the wire from its pin
  (`runs/top_closure.rst`). Both are for the next pass at the top's clock.
- The partition's own insertion delay misses its 230 ps share by 2.5 ps
  at its latest register (`runs/port_closure.rst`), after three attempts
  at its tree.
- Insertion delay across the hierarchy: 590 ps was missed by 49 ps in the
  three attempts at the top's tree of `runs/top_clock_trial.rst`; with the
  routed partition of `port_closure` the registers across the hierarchy
  stand at about 543 to 605 ps after the top's tree (estimated).
- `make signoff` has not been run from a clean checkout to the end, so
  its time is not known. In run `port_closure` the partition's stages took
  about 2 h 15 min at 8 threads from synthesis to its views (detailed
  routing 83 min), and its whole `signoff` run 20 min at `-j 6`.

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
`grt-`, `route-`, `final-` and `gds-` of `port` and `top`,
`abstract-port`, `check-floorplan-port`, `audit-port`, `make checks` (the
own checks on the final netlists), `make signoff` (every level to GDS,
the whole `signoff` of each and the own checks) and `make pictures`.
`build/` holds all outputs.
