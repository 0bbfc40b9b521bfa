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
commit 2363779): six `csirx_port` partitions in a row along the south
edge, the crossbar and its skid and output registers at the centre of
the north strip. The placed partition is in `runs/csirx_port_placed.png`. Both pictures are drawn by `make pictures` (scripts/layout_picture.py).*

## Status

The design is not signed off. The RTL, testbench, constraints and flow
are complete through placement at both levels; clock trees, routing,
GDS and the whole `signoff` run are the next work. The table gives each
target of the specification against what has been measured, and names
the run that measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | setup slack at placement, ideal clocks: partition +17.0 ps, top +33.0 ps | `skid_at_crossbar` |
| Port throughput | 52.8 Gbit/s | 52.8 Gbit/s (lowest of four ports at full rate) | bench `test=workload` |
| Frame-start latency | 24 cycles | 24 cycles | bench `test=latency` |
| Trio input, output and ring budgets | 320 ps, 450 ps, 2.25 ns | in the SDC; the `signoff --early` sdc check passes at both levels | `make test-early` |
| Insertion delay and skew of `clk` | 590 ps, 100 ps | not measured: no clock tree yet | |
| Partition utilization | 54% (routed) | 54.0% at sizing, 56.5% placed, before the tree and hold buffers | `port_resize` |
| Top channels | at most 12 um | 9.98 to 10.03 um | floorplan of `skid_at_crossbar` |
| Static IR drop | 1% partition, 2% top | not measured: no routed grid yet | |
| Approved cells only, SLVT share | no removed cell, at most 28% | 0 unapproved; SLVT 14.4% (partition), 17.5% (top) at placement | `skid_at_crossbar` |
| Partition size | about 23,000 cells | 21,094 after synthesis at `PIXELS_PER_CYCLE` = 7 | `port_resize` |
| Top size | about 10,000 cells | 13,470 after synthesis | `skid_at_crossbar` |
| Bench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | pass at both levels | `make test-bench` at 597a599 |

Figures at placement are from ideal clocks at the SS corner; the hold
corner, clock trees, routing and the whole sign-off run have not been
run. The partition's timing views for the top are written before its
clock tree, so the top's slack on partition interfaces is an estimate.
The SRAM has a typical timing view only, which the constraints derate by
10%.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | Testbench, Python reference model, generated test cases |
| `constraints/` | SDC of both levels, `func` and `shift` modes |
| `flow/` | Tcl flow library (`flow/lib`), per-block setup, floorplan, clock and ECO files, approved cell lists |
| `scripts/` | Approved cell list, cell audit, floorplan check, layout picture |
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

Other targets: `make place-port`, `make abstract-port`, `make place-top`,
`make check-floorplan-port`, `make audit-port`, `make pictures`, and
`make` for every result. `build/` holds all outputs.
