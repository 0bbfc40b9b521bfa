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

*The routed top, 874 x 196 um, from run `deskew_top` (RTL 727a2d6, flow
f219e0b): M2 to M7 of its GDS, with the six `csirx_port` partitions in a
row along the south edge, the crossbar in the north strip and rows in
the west channel. The placed top and the placed partition of 134 x
132 um, from the same build, are in `runs/csirx_top_placed.png` and
`runs/csirx_port_placed.png`. The pictures are drawn by `make pictures`
(scripts/layout_picture.py, scripts/routed_picture.py).*

## Status

Cervantite-CSIRX is not signed off. By the requirements the design is
signed off when one `make signoff` run from a clean checkout gives
`SIGNOFF PASS` at every level and the project's own checks pass. No such
single run has been made, and the project's flat timing check fails
(below).

Both levels stand on the RTL of 727a2d6, with the repaired deskew, in
one build folder that was empty when run `deskew_rebuild` began:

- Partition `csirx_port`: built from synthesis to its views in run
  `deskew_rebuild` (`runs/deskew_rebuild.rst`). Its whole `signoff` ran
  again in run `deskew_top` on the bench of 0e3ac19:
  `SIGNOFF PASS csirx_port: 27 passed` (setup +15.0 ps in `func` at SS,
  hold +7.4 ps at FF, IR drop 0.80% (VDD) and 0.72% (VSS), 35.05 mW on
  the workload at TT, 22,167 cells; `runs/deskew_top.rst` section 2).
- Top `csirx_top`: redone in run `deskew_top` from its scan stage, on
  the partition's final views, with `make -k gds-top` at 0e3ac19 and
  the slew round's stages again at f219e0b, then `make signoff-top
  checks views SIGNOFF_FLAGS=--record` (`runs/deskew_top.rst` sections 4
  to 6). Its whole `signoff` ended `SIGNOFF FAIL csirx_top (not signed off): 28
  passed; failed: drc`: two markers of rule M6.W.3 (an M6 vertical width
  that is an even multiple of the minimum) at (397.28, 170.38) and
  (397.92, 170.38), in 352 of the die's 1,760 windows that the deck
  drew. Every other check passed, among them slack (setup +4.79 ps in
  `func` at SS, hold +9.10 ps at FF), electrical, clocks and IR drop
  (1.44% VDD, 1.67% VSS, the six partitions' power counted; 227.47 mW).
  The own checks passed except flat timing (Open items). The views of
  both levels were written from the routed databases.

`make` kept every other stage, because their inputs' content had not
changed; no stage of either level ran on inputs other than those of the
commits named.

Figures that name runs other than `deskew_rebuild` and `deskew_top` come
from the RTL before the deskew repair (frozen at 4eb3131); their records
are in `runs/`, and `runs/runs.csv` lists every run's figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | partition, extracted, whole `signoff`: setup +15.0 ps, hold +7.4 ps over `func` and `shift` at every corner (`deskew_rebuild`, again in `deskew_top`). Top, extracted, whole `signoff` on the partition views with derated constraints: setup +4.79 ps in `func` at SS, hold +9.10 ps at FF (`deskew_top`; the run failed on drc). Flat across the hierarchy (`make check-flat-timing`): setup -3.7 ps at SS, hold -48.1 ps at FF (`deskew_top`) | `deskew_rebuild`, `deskew_top` |
| Port throughput | 52.8 Gbit/s | 52.8 Gbit/s (lowest of four ports at full rate) | bench `test=workload` |
| Frame-start latency | 24 cycles | 23 cycles is the largest the bench measured, also with three ports contending for one output. It is not the worst case: no bench run combines three ports presenting frame starts to one output at once with 8 words of skew at 7 words in 9 cycles and another virtual channel's data on that output, where the latency is higher and has not been measured | bench `test=latency`, `review_cases` |
| Trio input, output and ring budgets | 320 ps, 450 ps, 2.25 ns | in the SDC; the partition's `signoff` sdc check passes | `port_closure` |
| Insertion delay and skew of `clk` | 590 ps, 100 ps; partition share 230 ps | partition after routing 185.9 to 239.8 ps at SS (skew 53.9): its share missed by 9.8 ps (`deskew_rebuild`). Flat across the routed hierarchy: 489.2 to 640.7 ps at SS (latest `gen_output[3].u_skid.skid_valid`), skew 81.6 ps: 590 ps missed by 50.7 ps (`deskew_top`) | `deskew_rebuild`, `deskew_top` |
| Partition utilization | 54% (routed) | 55.0% routed (cells, taps and SRAMs, no fill), 134 x 132 um | `port_closure` |
| Top channels | at most 12 um | 9.86 to 10.3 um (partitions on a 0.432 um grid) | floorplan of the top at this commit |
| Static IR drop | 1% partition, 2% top | partition 0.80% (VDD) and 0.72% (VSS), fed over its pins (`deskew_rebuild`); top 1.44% (VDD) and 1.67% (VSS) with the partitions' power, from the bump feed points of `signoff/csirx_top_bumps.toml` (`deskew_top`) | `deskew_rebuild`, `deskew_top` |
| Approved cells only, SLVT share | no removed cell, at most 28% | routed partition: 0 unapproved, SLVT 15.6% of 28,903 logic instances; routed top: 0 unapproved, SLVT 14.7% of 27,071 (`make checks`, `deskew_top`) | `deskew_top` |
| Partition size | about 23,000 cells | 23,929 after synthesis at `PIXELS_PER_CYCLE` = 7; `signoff` counts 22,167, buffers and ties aside | `deskew_rebuild` |
| Top size | about 10,000 cells | 17,077 after synthesis (crossbar marker slots) | `deskew_top` |
| Bench, coverage, mutants | pass, 90%, 85% of 30 and 70% of 20 | pass at both levels in both whole `signoff` runs of `deskew_top` (bench of 0e3ac19); coverage 98.0% of lines and 98.1% of branches, every line and branch of the deskew lane reached; 4 mutants survive in each level's draw, traced in `runs/deskew_top.rst`, `runs/port_closure.rst` and `runs/top_mutants.rst` | `deskew_top`, `top_closure` |

The SRAM has a typical timing view only, which the constraints derate by
10%.

### Open items

- The top's whole `signoff` fails its drc check on two markers of rule
  M6.W.3 at (397.28, 170.38) and (397.92, 170.38) in run `deskew_top`.
  The shapes were not identified: a search of the final database's
  signal wires and special wires for M6 boxes there found none, so they
  may be vias' or the partitions' abstract shapes. The deck ran on a
  random 352 of 1,760 windows, so other windows were not checked.
- Flat timing across the hierarchy (`make check-flat-timing`, run
  `deskew_top`) fails: setup -3.7 ps at SS in `func` (-4.3 ps in all;
  the crossbar's `gen_stream[1].u_skid.marker_ready[2]` into `u_port1`'s
  marker gate), hold -48.1 ps at FF on the ring host outputs
  (`ring_rsp_rdata[3]`, [6], [7]) and the partitions' ring scan outputs
  (`scan_out[14]`, [19]). Their output delays count from the mean ring
  clock arrival, at a partition's register (360 ps at FF), while the
  top's own response registers are clocked at 248 ps. `clk` insertion
  reaches 640.7 ps at SS against 590 ps; skew is 81.6 ps.
- The partition's own clock share of 230 ps is missed by 9.8 ps
  (239.8 ps at SS, run `deskew_rebuild`), after three attempts at its
  tree on the earlier RTL (2.5 ps then).
- After a trio misses a packet's sync, or delivers the words of a packet
  that the skew rule aborted before the merge only after that abort, the
  trios stay a packet out of step: each later packet is lost as a header
  error up to and including the first of 10 or more words per trio
  (interface specification section 3.4). The second form is reachable
  with legal input (9 words of skew, a leading trio without a good copy
  of its own and with words after the end). Bench probes showed 5 and 8
  packets lost that way (`runs/deskew_top.rst` section 3). The deskew
  has no mend for it.
- A trio that leads the others with held words and then delivers nothing
  until a sync word inside the merged header is treated as a stray word,
  so its next packet is lost as well (interface specification section
  3.4).
- `make signoff` has not run from a clean checkout to its end in one go.
  On this machine (15 cores, `AMD EPYC`) the partition's stages took
  43 min and the top's 3 h 47 min from its scan stage to GDS on 12
  threads, of which the four detailed routings took 2 h 45 min; the
  top's whole `signoff` took about an hour on `-j 8`.
- The written SDCs carry no `set_units`; their values are in ps and fF.
- The final stage's own figures are read in the flow's mode, without the
  clock derate of the sign-off modes; the `modes-top` stage reads the
  final top in the sign-off modes (setup +4.8 ps, hold +9.1 ps in
  `func`, run `deskew_top`).

### Noticed

- The partition's sign-off `rtl` check pairs the netlist's registers
  with the RTL's. Two RTL registers of one signal that synthesis merges
  into one flop passed it before the deskew repair, and failed it after
  (`event_abort` and `end_aborted[0]`, 25 registers downstream). Tying
  off the lanes' clean-up logic made it pass again; why that logic
  decides it was not traced (`runs/deskew_rebuild.rst` section 4).

- The repair rounds' routing stops now and then on DRT-1231 (a pin
  without an access point) on scan pins of crossbar skid flops that the
  repair had not touched. The stop lists the flop in the round's access
  file and a new session clears its nets; in run `deskew_top` that path
  ran for the first time (`gen_stream[0].u_skid.head_beat[70]/SE`, second
  round) and the second session routed to 0 violations. The cause in the
  router was not found. The flops on each round's list in
  `flow/csirx_top/setup.tcl`, from earlier layouts, stay there.
- The slew round's setup repair crashed OpenROAD in the global router's
  database callback on the second round's database (run `deskew_top`);
  it now runs inside an incremental global routing (f219e0b). Why the
  first two rounds, which repair the same way, did not crash was not
  traced.
- Until run `west_rows` the west channel beside `u_port0` held no rows,
  so repeaters meant for the 89 nets that cross it were legalised to
  either end of it (up to 53 um away), and stages of 135 to 166 um across
  it stood over the slew limit in runs `top_fix2b` and `clean_make`.
- A buffer after a driver does not mend a resistive net: the three repair
  rounds each put a `BUFx12f` after the driver of `net12637` (105 loads
  within 29 um, 7.4 kohm of wire on M2 to M4), whose loads still saw
  286.5 ps; a buffer at the loads' cluster did (run `west_rows`). The
  first two rounds still use the driver buffer for such nets.
- In run `west_rows` setup read -115.0 ps at global routing in the
  flow's mode, on `out0_ready` into `gen_output[0].u_skid`'s clock gate
  through two hold buffers (-45.8 ps in `clean_make`); the repair rounds
  took the top to +8.6 ps in the sign-off modes. The cause of the hold
  buffers on that input was not traced.
- Rewriting stamps by hand without touching the outputs after them makes
  `make` rebuild those outputs: in run `west_rows` it ran the top's
  synthesis again (the same netlist) before the run was stopped.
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
the hand-off views (`abstract-port`, `abstract-top`, `sdc-port`,
`sdc-top`, all four as `views`), `check-floorplan-port`, `audit-port`,
`make checks` (the own checks on the final netlists), `make signoff`
(every level to GDS, the whole `signoff` of each, the own checks and the
views) and `make pictures`.
`build/` holds all outputs.
