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

*The placed top, 874 x 182 um, from run `skid_at_crossbar` (RTL at
commit 2363779, before the partition grew to 132 um): six `csirx_port` partitions in a row along the south
edge, the crossbar and its skid and output registers at the centre of
the north strip. The placed partition of 134 x 132 um (RTL at 4eb3131,
density 0.45, run `port_routed`) is in
`runs/csirx_port_placed.png`. Both pictures are drawn by `make pictures` (scripts/layout_picture.py).*

## Status

The design is not signed off. The RTL was frozen at commit 4eb3131
(specification section 9). The partition has been taken to GDS and
through a whole `signoff` run; the top has been placed on the routed
partition's views, with its own clock trunk, but not routed, and has had
no whole run yet. Partition figures below are from the run
`port_routed` (flow at commit 33736f1 and this commit's checks; the
`signoff` run is in `runs/port_signoff.rst`), top figures from
`top_clock_trial`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | partition, extracted, `signoff`: setup met in `func` and `shift` at every corner; hold missed by 0.75 ps on one `scan_in[3]` path at FF; the flow's own report after extraction: setup +5.0 ps, hold +0.9 ps | `port_routed` |
| Port throughput | 52.8 Gbit/s | 52.8 Gbit/s (lowest of four ports at full rate) | bench `test=workload` |
| Frame-start latency | 24 cycles | 23 cycles, also with three ports contending for one output | bench `test=latency`, `review_cases` |
| Trio input, output and ring budgets | 320 ps, 450 ps, 2.25 ns | in the SDC; the partition's `signoff` sdc check passes | `port_routed` |
| Insertion delay and skew of `clk` | 590 ps, 100 ps | partition tree after routing 201 to 259 ps at SS (mean 223.5, against a 230 ps share); top after its tree on the routed partition's views, parasitics estimated: partition pins 365 to 380 ps, top registers 580.5 to 613.7 ps, so registers across the hierarchy at about 566 to 639 ps (spread about 73 ps): 590 ps missed by 49 ps | `port_routed`, `top_clock_trial` |
| Partition utilization | 54% (routed) | 55.0% routed (cells, taps and SRAMs, no fill), 134 x 132 um | `port_routed` |
| Top channels | at most 12 um | 9.86 to 10.3 um (partitions on a 0.432 um grid) | floorplan of the top at this commit |
| Static IR drop | 1% partition, 2% top | not measured: the partition's power and IR checks stop on SPEF names that clash with register names (`runs/port_signoff.rst`); top not routed | `port_routed` |
| Approved cells only, SLVT share | no removed cell, at most 28% | routed partition: 0 unapproved, SLVT 16.8% of 27,191 logic instances | `port_routed` |
| Partition size | about 23,000 cells | 21,933 after synthesis at `PIXELS_PER_CYCLE` = 7; `signoff` counts 20,703 | synthesis at 4eb3131 |
| Top size | about 10,000 cells | 17,083 after synthesis (crossbar marker slots) | synthesis at 4eb3131 |
| Bench, coverage, mutants | pass, 90%, 85% of 30 and 70% of 20 | bench, coverage and mutants pass in the partition's whole run; mutants 27 of 30 at both levels | `port_routed`, `signoff run --only ...` at 6007a13 |

The SRAM has a typical timing view only, which the constraints derate by
10%.

### Open items

- Partition `signoff` misses, each in `signoff/pending` with its figure
  (`runs/port_signoff.rst`): parasitics of 170 output port nets whose
  registers share their names, which also stops power and IR; slew over
  250 ps on 30 pins at SS; hold at FF by 0.75 ps on one scan path; and
  gate-level simulation from random starts, where `out0_valid` is still
  set two edges into a reset.
- The own checks on the routed partition pass: scan shift on all 5
  chains of the final netlist, the four-state reset run, the cell audit
  (SLVT 16.8%) and the routed floorplan check (55.0%). The flat timing
  across the hierarchy waits for the top's final netlist.
- The top: routing, fill, GDS, its whole `signoff` run, IR drop, and the
  own checks on its final netlist. Its placement and clock trunk on the
  routed partition's views are built by `make grt-top`.
- Insertion delay across the hierarchy: 590 ps is missed in all three
  attempts at the top's tree (`runs/top_clock_trial.rst`); the best,
  on the routed partition's views with estimated parasitics, puts the far
  partitions' registers at about 639 ps. The trunk's wire from the
  southwest corner sets the floor.
- `make signoff` has not been run from a clean checkout to the end, so
  its time is not known. In this session's runs the partition's detailed
  routing stage took 64 min at 14 threads, its other stages about
  25 min, and its whole `signoff` run 16 min at `-j 8`.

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
with coverage and mutants at both levels, the partition from RTL through
placement with its floorplan and cell checks, and `signoff run --early`
at both levels. `.ci/run` calls it.

Other targets: the stages `synth-`, `floorplan-`, `place-`, `cts-`,
`grt-`, `route-`, `final-` and `gds-` of `port` and `top`,
`abstract-port`, `check-floorplan-port`, `audit-port`, `make checks` (the
own checks on the final netlists), `make signoff` (every level to GDS,
the whole `signoff` of each and the own checks) and `make pictures`.
`build/` holds all outputs.
