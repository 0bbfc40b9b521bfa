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

*The routed top, 874 x 196 um, from run `top_closure` (flow at 3d378fb):
M2 to M7 of its GDS, with the six `csirx_port` partitions in a row along
the south edge and the crossbar in the north strip. The placed top and
the placed partition of 134 x 132 um (run `port_closure`) are in
`runs/csirx_top_placed.png` and `runs/csirx_port_placed.png`. The
pictures are drawn by `make pictures` (scripts/layout_picture.py,
scripts/routed_picture.py).*

## Status

The partition `csirx_port` is signed off: `signoff run` on its final
database and GDS ended `SIGNOFF PASS` (27 checks passed; run
`port_closure`, flow at f2d04a0, RTL frozen at 4eb3131, bench at 5bf1e3b,
record in `runs/port_closure.rst`). The top `csirx_top` is not signed
off. It has been routed to GDS on the routed partition's views (run
`top_closure`, flow at 3d378fb, record in `runs/top_closure.rst`). Its
first whole `signoff` run had not ended at this commit: of the checks
that had reported, setup, hold, slew, clock slew and IR drop fail
(`signoff/pending`), and drc and routing had not reported. Partition figures are from `port_closure`, top
figures from `top_closure`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | partition, extracted, `signoff`: setup +8.4 ps, hold +2.7 ps over `func` and `shift` at every corner. Top, extracted, `signoff`: setup -39.6 ps (25 endpoints, `func` SS), hold -14.7 ps (50 endpoints at FF). Flat across the hierarchy (`make check-flat-timing`): setup -75.8 ps at SS, hold -25.3 ps at FF | `port_closure`, `top_closure` |
| Port throughput | 52.8 Gbit/s | 52.8 Gbit/s (lowest of four ports at full rate) | bench `test=workload` |
| Frame-start latency | 24 cycles | 23 cycles, also with three ports contending for one output | bench `test=latency`, `review_cases` |
| Trio input, output and ring budgets | 320 ps, 450 ps, 2.25 ns | in the SDC; the partition's `signoff` sdc check passes | `port_closure` |
| Insertion delay and skew of `clk` | 590 ps, 100 ps; partition share 230 ps | partition after routing 185.4 to 232.5 ps at SS (mean 209.2, skew 47.1): its share missed by 2.5 ps. Flat across the routed hierarchy: 528.6 to 713.8 ps at SS (latest an SRAM clock pin in `u_port4`), skew 114.7 ps: 590 ps missed by 124 ps, 100 ps by 15 ps | `port_closure`, `top_closure` |
| Partition utilization | 54% (routed) | 55.0% routed (cells, taps and SRAMs, no fill), 134 x 132 um | `port_closure` |
| Top channels | at most 12 um | 9.86 to 10.3 um (partitions on a 0.432 um grid) | floorplan of the top at this commit |
| Static IR drop | 1% partition, 2% top | partition 0.78% (VDD) and 0.74% (VSS), fed over its pins; top 2.48% (VDD) and 2.95% (VSS) in its whole run: missed | `port_closure`, `top_closure` |
| Approved cells only, SLVT share | no removed cell, at most 28% | routed partition: 0 unapproved, SLVT 16.7% of 27,101 logic instances; routed top: 0 unapproved, SLVT 14.0% of 26,986 | `port_closure`, `top_closure` |
| Partition size | about 23,000 cells | 21,933 after synthesis at `PIXELS_PER_CYCLE` = 7; `signoff` counts 22,340 | synthesis at 4eb3131 |
| Top size | about 10,000 cells | 17,083 after synthesis (crossbar marker slots) | synthesis at 4eb3131 |
| Bench, coverage, mutants | pass, 90%, 85% of 30 and 70% of 20 | pass at both levels in their whole runs; 4 mutants survive in the partition's draw, each explained in `runs/port_closure.rst` | `port_closure`, `top_closure` |

The SRAM has a typical timing view only, which the constraints derate by
10%.

### Open items

- The top's whole `signoff` run, to its end: drc and routing have not
  yet reported on the routed top.
- The top's IR drop: 2.48% on VDD and 2.95% on VSS against 2%, the worst
  points over partitions 5 and 1; and clock slew at TT over 60 ps on 7
  `ring_clk` pins (worst 96.3 ps).
- The top's misses in the checks of its whole `signoff` run that have
  reported (`signoff/pending`, `runs/top_closure.rst`): setup -39.6 ps
  on crossbar paths into the output registers, hold -14.7 ps at FF on the trio and scan inputs of
  `u_port4`, and slew over 250 ps on 226 pins at SS (worst 584 ps, weak
  gates driving long wires into output skid 0). The ECO stage's
  threshold-voltage swaps took setup from -62.7 to -39.6 ps and the slew
  misses from 332 to 255; the rest needs buffers and a routing ECO on
  the routed top, which has not been written.
- Flat timing across the hierarchy fails (setup -75.8 ps at SS, hold
  -25.3 ps at FF). In `shift` mode it cannot time the 26,623 registers
  behind clock gates, because OpenSTA passes no rising edge through a
  gate whose test enable is held at 1; sign-off times them.
- Insertion delay across the hierarchy: 590 ps is missed by 124 ps and
  100 ps of skew by 15 ps on the routed top. The top's registers came out
  about 65 ps later after extraction than on the tree stage's estimates.
  The partition's own share of 230 ps is missed by 2.5 ps after three
  attempts at its tree.
- `make signoff` has not been run from a clean checkout to the end, so
  its time is not known. In runs `port_closure` and `top_closure` the
  partition took about 2 h 15 min at 8 threads from synthesis to its
  views, the top 2 h 56 min from its tree stage to GDS (detailed routing
  1 h 42 min). The partition's whole `signoff` run takes 17 min at
  `-j 6`. The top's had not ended after 2 h, with DRC 263 of its 352
  windows through.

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
