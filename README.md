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

*The routed top, 874 x 196 um, from run `west_rows` (flow at 5ca1c29):
M2 to M7 of its GDS, with the six `csirx_port` partitions in a row along
the south edge, the crossbar in the north strip and rows in the west
channel. The placed
top and the placed partition of 134 x 132 um, from run `clean_rebuild`, are in
`runs/csirx_top_placed.png` and `runs/csirx_port_placed.png`. The
pictures are drawn by `make pictures` (scripts/layout_picture.py,
scripts/routed_picture.py).*

## Status

Cervantite-CSIRX is not signed off. The design is signed off only when
one `make signoff` run from a clean checkout passes at every level, and
no such run has yet gone to its end.

The deskew was repaired for four cases of legal trio input in which it
lost or cut good packets (2e0e461, bench e6151f2, interface
specification sections 3.3 and 3.4), and two registers were changed so
that synthesis keeps one flop for each register of the RTL (3a06bda,
727a2d6). Both levels were built again on this RTL in run
`deskew_rebuild` (`runs/deskew_rebuild.rst`), with `make -k -j2 signoff
SIGNOFF_FLAGS=--record` at 727a2d6, in a build folder that was empty
when the run's first build began.

On this RTL the partition `csirx_port` is signed off: its whole
`signoff` run ended `SIGNOFF PASS csirx_port: 27 passed` (setup
+15.0 ps in `func` at SS, hold +7.4 ps at FF, IR drop 0.80% (VDD) and
0.72% (VSS), 35.05 mW on the workload at TT, 22,167 cells; run
`deskew_rebuild` at 727a2d6, section 5 of its record). Its views for the
top, and its written SDC of each mode, were built from that database.

The top `csirx_top` has not been signed off on this RTL. In the same
run it reached its first repair round on the new partition views
(setup +5.11 ps and hold +10.03 ps in `func` on placement estimates,
after -87.8 ps at global routing and -28.3 ps after the routed ECO); the
session ended during that round's routing (section 6 of the run's
record). Its global placement and placement had run on the views of an
earlier partition build of the same run, which make kept; from 8e8a4d0
every top stage after the floorplan follows the views.

Figures that name any other run come from runs on the RTL before the
repair (frozen at 4eb3131). On that RTL the partition passed its whole
`signoff` in runs `port_closure` (f2d04a0), `clean_rebuild` (5703b7c)
and `make_signoff` (446dd6a, setup +6.0 ps, hold +2.1 ps). The top's
last whole `signoff`, in run `west_rows` (flow at 5ca1c29), ended
`SIGNOFF PASS csirx_top: 29 passed` with setup +8.6 ps, but it timed the
partitions through views that were up to 31.3 ps optimistic for setup
and 22.9 ps for hold at SS (`write_timing_model` left out the
partition's 5% derates; `runs/views_ocv.rst`), so it does not count.
The views carry the derates from c0b6074. The project's own flat timing
across both netlists failed on that top (setup -11.1 ps, hold -8.9 ps
at FF; see Open items).

Earlier runs of the top, each with its record in `runs/`:

- `clean_rebuild` (flow at bbe75ef): first repair round only; whole
  `signoff` failed with setup -21.8 ps, hold -15.8 ps and 32 slew pins.
- `top_fix2b` (c78e938): the second repair round, timed in the sign-off
  modes; whole `signoff` open with setup -9.3 ps and 3 slew pins.
- `clean_make` (9ef0bc0 and 17a5022): whole `signoff` met setup
  (+0.009 ps) and hold (+5.6 ps), electrical open with 5 slew pins.
- `west_rows` (5ca1c29): rows in the west channel and a third repair
  round, the slew round; the pass above, with IR drop of 1.45% (VDD) and
  1.75% (VSS) and the six partitions' 208.3 mW counted.
- `make_signoff` (446dd6a): the top on the corrected views reached its
  first repair round (setup +5.9 ps and hold +10.0 ps in `func` on
  placement estimates), whose routing stopped on DRT-1231.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | partition on the repaired RTL, extracted, `signoff`: setup +15.0 ps, hold +7.4 ps over `func` and `shift` at every corner (`deskew_rebuild`). Before the repair: +8.4 ps, +2.7 ps (`port_closure`), +5.6 ps, +2.8 ps (`clean_rebuild`), +6.0 ps, +2.1 ps (`make_signoff`). Top, before the repair, extracted, not signed off. Its whole `signoff` gave setup +8.6 ps in `func` at SS and hold +9.4 ps at FF in `west_rows`, on partition views up to 31.3 ps optimistic for setup (`views_ocv`), and setup +0.009 ps and hold +5.6 ps in `clean_make`. Flat across the hierarchy (`make check-flat-timing`): setup -11.1 ps at SS, hold -1.6 ps at SS and -8.9 ps at FF in `west_rows` (-45.9 ps, -10.2 ps at FF in `clean_make`) | `deskew_rebuild`, `port_closure`, `clean_rebuild`, `clean_make`, `west_rows`, `views_ocv`, `make_signoff` |
| Port throughput | 52.8 Gbit/s | 52.8 Gbit/s (lowest of four ports at full rate) | bench `test=workload` |
| Frame-start latency | 24 cycles | 23 cycles is the largest the bench measured, also with three ports contending for one output. It is not the worst case: no bench run combines three ports presenting frame starts to one output at once with 8 words of skew at 7 words in 9 cycles and another virtual channel's data on that output, where the latency is higher and has not been measured | bench `test=latency`, `review_cases` |
| Trio input, output and ring budgets | 320 ps, 450 ps, 2.25 ns | in the SDC; the partition's `signoff` sdc check passes | `port_closure` |
| Insertion delay and skew of `clk` | 590 ps, 100 ps; partition share 230 ps | partition after routing 185.9 to 239.8 ps at SS (mean 211.9, skew 53.9): its share missed by 9.8 ps (`deskew_rebuild`; 2.5 ps in `port_closure`, 1.9 ps in `clean_rebuild`). Flat across the routed hierarchy in `west_rows`: 484.9 to 652.4 ps at SS (latest `gen_output[3].u_skid.skid_beat[100]`), skew 100.3 ps: 590 ps missed by 62.4 ps, 100 ps by 0.3 ps (706.8 ps and 113.0 ps in `clean_make`). The top's own registers: 539.5 to 608.8 ps at SS. The tree stage put the partitions' `clk` pins within 14.9 ps of 380.4 ps at SS (placement estimates), over the top's 340 ps | `deskew_rebuild`, `port_closure`, `clean_rebuild`, `west_rows` |
| Partition utilization | 54% (routed) | 55.0% routed (cells, taps and SRAMs, no fill), 134 x 132 um | `port_closure` |
| Top channels | at most 12 um | 9.86 to 10.3 um (partitions on a 0.432 um grid) | floorplan of the top at this commit |
| Static IR drop | 1% partition, 2% top | partition 0.80% (VDD) and 0.72% (VSS), fed over its pins (`deskew_rebuild`); top 1.45% (VDD) and 1.75% (VSS) in `west_rows`' whole `signoff`, with the partitions' power (1.35% and 1.62% in its first run without it), with the bump feed points of `signoff/csirx_top_bumps.toml` and two more M8 and M9 straps in each pitch (2.48% and 2.95% at 3d378fb without them) | `port_closure`, `west_rows` |
| Approved cells only, SLVT share | no removed cell, at most 28% | routed partition: 0 unapproved, SLVT 16.7% of 27,101 logic instances; routed top: 0 unapproved, SLVT 12.5% of 27,034 (14.5% of 27,300 in `clean_make`) | `port_closure`, `west_rows` |
| Partition size | about 23,000 cells | 23,929 after synthesis at `PIXELS_PER_CYCLE` = 7; `signoff` counts 22,167, buffers and ties aside | `deskew_rebuild` |
| Top size | about 10,000 cells | 17,083 after synthesis (crossbar marker slots) | synthesis at 4eb3131 |
| Bench, coverage, mutants | pass, 90%, 85% of 30 and 70% of 20 | pass at both levels (`make test-bench` at e6151f2, the partition's whole run in `deskew_rebuild`); partition coverage 96.8% of lines, 97.5% of branches; 4 mutants survive in each level's draw, traced in `runs/deskew_rebuild.rst`, `runs/port_closure.rst` and `runs/top_mutants.rst`. Two clean-up branches of the deskew lane (`keep_latest` and the second held sync pointer) are reached by no bench run | `deskew_rebuild`, `port_closure`, `top_closure` |

The SRAM has a typical timing view only, which the constraints derate by
10%.

### Open items

- The hand-off views of both levels (abstract LEF, Liberty at SS and FF
  for the top and SS, TT and FF for the partition, with the derated
  constraint arcs, and the written SDC of `func` and `shift`, each read
  back by `scripts/check_sdc.tcl` in a plain `sta` session) are built by
  `make signoff` (`make views`). The top's have only been written from
  placed databases, not from a routed and extracted top. The written
  SDC carries no `set_units`; its values are in ps and fF.
- A trio that leads the others with held words and then delivers nothing
  until a sync word inside the merged header is treated as a stray word,
  so its next packet is lost as well (interface specification section
  3.4). The deskew cannot tell that case from a stray word ahead of a
  late packet.
- A retry of the repair rounds' routing after a DRT-1231 stop, in the
  same session, did not converge: in runs `clean_make` and `west_rows` it
  stayed at 635 and 567 violations (metal spacing on M1 and M2), and in
  run `views_ocv` it stopped again on another flop. From 8cd7dcb the stop
  lists its instances in the round's access file and ends the session,
  and the stage's recipe starts a new session that clears them (up to
  four). In run `make_signoff` the first session stopped and listed the
  flop as meant, but the next failed on the name, which the script had
  unescaped; the mended script has not yet run. The flops on each
  round's list in `flow/csirx_top/setup.tcl` (six on the first round's,
  two on the second's) stay there.
- The final stage's own figures are read in the flow's mode, without the
  clock derate of the sign-off modes; the `modes-top` stage reads the final
  top in the sign-off modes and gave `signoff`'s figures on the same
  database (`runs/top_fix2b.rst`, `runs/west_rows.rst`).
- The top is not yet signed off on partition views with the partition's
  derates in their input constraints (c0b6074); its pass in run
  `west_rows` was made on views with nominal constraints, up to 31.3 ps
  optimistic for setup and 22.9 ps for hold at SS (`runs/views_ocv.rst`).
  Run `make_signoff` took it on the corrected views to its first repair
  round.
- Flat timing across the hierarchy fails (run `west_rows`): setup
  -11.1 ps at SS in `func` (177.9 ps in all; the crossbar's
  `gen_stream[5].u_skid.marker_ready[1]` into `u_port5`'s marker queue),
  hold -1.6 ps at SS (`scan_in[16]` into `u_port3`'s deskew) and -8.9 ps
  at FF (trio inputs into `u_port4`'s deskew), `clk` insertion 652.4 ps
  and skew 100.3 ps at SS. In run `clean_make`: -45.9 ps, -10.2 ps at
  FF, 706.8 ps and 113.0 ps.
- Insertion delay across the hierarchy: 590 ps is missed by 62.4 ps
  (run `west_rows`); the partitions' `clk` pins stand near 380 ps at SS,
  over the top's 340 ps. The partition's own share of 230 ps is missed by
  2.5 ps after three attempts at its tree (1.9 ps in its clean rebuild).
- `make signoff` has not run from a clean checkout to its end in one go.
  On the machine of run `deskew_rebuild` (15 cores, `AMD EPYC`) the
  partition's stages took 43 min from synthesis to its views and
  written SDCs, and its whole `signoff` about 10 min beside the top's
  stages. The top's stages took 32 min from synthesis through global
  routing; its later stages had not been timed on this RTL when the
  run's record was written. On
  earlier machines of the kind the top's stages took 2 h 56 min (run
  `west_rows`, 12 threads) and its whole `signoff` about 54 min.

### Noticed

- The partition's sign-off `rtl` check pairs the netlist's registers
  with the RTL's. Two RTL registers of one signal that synthesis merges
  into one flop passed it before the deskew repair, and failed it after
  (`event_abort` and `end_aborted[0]`, 25 registers downstream). Tying
  off the lanes' clean-up logic made it pass again; why that logic
  decides it was not traced (`runs/deskew_rebuild.rst` section 4).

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
  `top_fix2b`) met no DRT-1231. Runs `clean_make` and `west_rows` each
  met one more, on an `SI` pin, in the first round's routing; their cell
  and orientation were not checked.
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
