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
density 0.45, last run of `port_sram_pin_access`) is in
`runs/csirx_port_placed.png`. Both pictures are drawn by `make pictures` (scripts/layout_picture.py).*

## Status

The design is not signed off. The RTL was frozen at commit 4eb3131
(specification section 9). Both levels are placed; the partition also has
its clock tree and global routing, and its detailed routing still stops
at the first SRAM's pins (`runs/port_sram_pin_access.rst`). The top has
been taken through a trial clock tree only (`runs/top_clock_trial.rst`).
No GDS and no whole `signoff` run exist yet. The table gives each target
of the specification against what has been measured, and names the run
that measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | partition after the tree and global routing, parasitics estimated from placement: `func` setup +13.9 ps, hold +9.9 ps (SS and FF) | `port_sram_pin_access` |
| Port throughput | 52.8 Gbit/s | 52.8 Gbit/s (lowest of four ports at full rate) | bench `test=workload` |
| Frame-start latency | 24 cycles | 23 cycles, also with three ports contending for one output | bench `test=latency`, `review_cases` |
| Trio input, output and ring budgets | 320 ps, 450 ps, 2.25 ns | in the SDC; the `signoff --early` sdc check passes at both levels | `make test-early` |
| Insertion delay and skew of `clk` | 590 ps, 100 ps | partition tree 212 to 260 ps at SS (mean 234, against a 230 ps share); trial top tree 632 to 727 ps at SS: missed | `port_sram_pin_access`, `top_clock_trial` |
| Partition utilization | 54% (routed) | 51.7% placed, 55% after the tree and hold repair, 134 x 132 um; routed figure not yet measured | `port_clock_tree` |
| Top channels | at most 12 um | 9.98 to 10.03 um | floorplan of `skid_at_crossbar` |
| Static IR drop | 1% partition, 2% top | not measured: no routed grid yet | |
| Approved cells only, SLVT share | no removed cell, at most 28% | 0 unapproved; SLVT 14.4% (partition), 17.5% (top) at placement | `skid_at_crossbar` |
| Partition size | about 23,000 cells | 21,933 after synthesis at `PIXELS_PER_CYCLE` = 7 | synthesis at 4eb3131 |
| Top size | about 10,000 cells | 17,083 after synthesis (crossbar marker slots) | synthesis at 4eb3131 |
| Bench, coverage, mutants | pass, 90%, 85% of 30 and 70% of 20 | pass; mutants 27 of 30 at both levels | `signoff run --only lock,design,bench,coverage,mutants` at 6007a13 |

Figures before routing rest on estimated parasitics. The SRAM has a
typical timing view only, which the constraints derate by 10%. The
partition's timing views for the top are written from its routed
database, which does not exist yet; the trial top tree used views from
its global routing.

### Open items

- Detailed routing of the partition: DRT-0255 at `u_bank0`'s pins in
  all eight floorplans tried, while the mirror-image `u_bank2` routes;
  the cause is not found (`runs/port_sram_pin_access.rst`).
- The top's tree: 590 ps across the hierarchy is missed by the tree
  builder's own trunk. A trunk of the project's own is next.
- Routing, fill and GDS of both levels, the views from the routed
  partition, IR drop, the whole `signoff` run of each level with its
  misses in `signoff/pending`, and the own checks on the final netlists
  (scan shift, four-state, flat timing), which have run so far only on
  placed netlists (scan shift passed on all 33 chains; the four-state
  run found the unknown flags that commit 4eb3131 fixed).
- `make signoff` exists but has not been run to the end, so its time is
  not known yet.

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
