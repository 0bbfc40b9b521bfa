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

*The routed top, 874 x 196 um, from run `whole_rounds` (RTL 435fd7b, flow
338c7bf): M2 to M7 of its GDS, with the six `csirx_port` partitions in a
row along the south edge, the crossbar in the north strip and rows in
the west channel. The placed top of the same build is in
`runs/csirx_top_placed.png`; the placed partition of 134 x 132 um, on
the RTL of 435fd7b and the flow of e19ee02 (run `deskew_cut`), is in
`runs/csirx_port_placed.png`. The pictures are drawn by `make pictures`
(scripts/layout_picture.py, scripts/routed_picture.py).*

## Status

Cervantite-CSIRX is not signed off. By the requirements the design is
signed off when one `make signoff` run from a clean checkout gives
`SIGNOFF PASS` at every level and the project's own checks pass. No such
single run has been made.

On the RTL of 435fd7b (the deskew's three repairs), in run
`whole_rounds` (`runs/whole_rounds.rst`, flow of 338c7bf, 15 cores,
`AMD EPYC`), both levels were laid out to GDS in one build folder. The
partition was built from the committed files at 55bb03c and the top
from its floorplan at 147894b in run `held_pass`; this run continued
that build with `make -j3 gds-top`, with one step by hand (the top's
first repair round's routing restarted with the names of two flops of
earlier DRT-1231 stops), so it is not one `make signoff` from a clean
checkout.

- Partition `csirx_port`: whole `signoff`, `SIGNOFF PASS csirx_port: 27
  passed` (setup +15.9 ps, hold +9.9 ps, IR drop 0.98% (VDD), 35.33 mW
  on the workload at TT, 22,732 cells), equal to run `held_route`; its
  own checks pass (scan shift, four-state, cell audit, routed
  floorplan). The kit's twelve M2 and M3 width and spacing rules, run by
  KLayout on its whole GDS, give no marker: the M2.S.6 marker that 40
  clipped windows showed in run `held_pass` lies on a window's edge,
  where the clip cuts a wire.
- Top `csirx_top`: its three repair rounds routed the whole die to 0
  router violations. Its whole `signoff` failed on two checks: routing,
  one Metal Spacing marker on M6 between the clock trunk and
  `net15682` (64 nm where the LEF asks 72 nm beside the 96 nm trunk,
  whose non-default rule gives 64 nm), and drc, only because the
  deck's windows no longer held the M6.W.3 markers of run `deskew_top`
  listed as pending. The other 27 checks passed (setup +5.3 ps, hold
  +9.2 ps, IR drop and `levels` among them). The drc row was then
  taken out of `signoff/pending` and the routing marker listed there;
  run again on the same layout, the whole `signoff` gave `SIGNOFF OPEN
  csirx_top: 28 passed; open: routing`. This is the only finished layout
  of the whole block that holds the three deskew repairs, and it is not
  signed off.
- Own checks: scan shift, four-state, cell audit and routed floorplan
  pass at both levels. The flat timing check across the hierarchy
  fails: setup -5.9 ps at SS in `func` and `clk` skew 109.4 ps against
  100 ps, both worse than on the `deskew_top` layouts (-3.7 ps and
  78.5 ps); insertion 577.7 ps meets 590 ps and hold passes (+3.7 ps
  at FF).

`runs/signoff.csv` is the record that `signoff run --record` writes:
its `csirx_port` rows and its `csirx_top` rows come from run
`whole_rounds` (the top's second whole `signoff`, `SIGNOFF OPEN`, as
above).

Figures that name runs other than `whole_rounds`, `held_pass`,
`held_route`, `deskew_cut`, `deskew_lend`, `deskew_rebuild` and
`deskew_top` come from the RTL before the deskew repairs (frozen at
4eb3131); their records are in `runs/`, and `runs/runs.csv` lists every
run's figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | partition, extracted, whole `signoff`: setup +15.9 ps, hold +9.9 ps over `func` and `shift` at every corner. Top, whole `signoff` on the partition views with derated constraints: setup +5.30 ps in `func` at SS, hold +9.20 ps at FF (the run failed on routing). Flat across the hierarchy (`make check-flat-timing`): setup -5.9 ps at SS (missed), hold +3.7 ps at FF | `whole_rounds` |
| Port throughput | 52.8 Gbit/s | 52.8 Gbit/s (lowest of four ports at full rate) | bench `test=workload` |
| Frame-start latency | 24 cycles | 23 cycles is the largest the bench measured, also with three ports contending for one output. It is not the worst case: no bench run combines three ports presenting frame starts to one output at once with 8 words of skew at 7 words in 9 cycles and another virtual channel's data on that output, where the latency is higher and has not been measured | bench `test=latency`, `review_cases` |
| Trio input, output and ring budgets | 320 ps, 450 ps, 2.25 ns | in the SDC; the partition's `signoff` sdc check passes | `held_route` |
| Insertion delay and skew of `clk` | 590 ps, 100 ps; partition share 230 ps | partition after routing 154.9 to 208.5 ps at SS (mean 190.4, skew 53.5): its share met with 21.5 ps to spare (`held_route`, the same layout in `whole_rounds`). Flat across the hierarchy, on each register's midpoint between early and late: 468.3 to 577.7 ps at SS (latest `out3_data_reg[19]`, late arrival 617.4 ps): 590 ps met; skew 109.4 ps: 100 ps missed by 9.4 ps | `held_route`, `whole_rounds` |
| Partition utilization | 54% (routed) | 55.0% routed (cells, taps and SRAMs, no fill), 134 x 132 um | `port_closure` |
| Top channels | at most 12 um | 9.86 to 10.3 um (partitions on a 0.432 um grid) | floorplan of the top at this commit |
| Static IR drop | 1% partition, 2% top | partition 0.98% (VDD) and 0.73% (VSS), fed over its pins; top 1.45% (VDD) and 1.64% (VSS) with the partitions' power, from the bump feed points of `signoff/csirx_top_bumps.toml` | `whole_rounds` |
| Approved cells only, SLVT share | no removed cell, at most 28% | routed top: 0 unapproved, SLVT 12.1% of 27,211 logic instances; routed partition: 0 unapproved, SLVT 16.3% of 29,408 | `whole_rounds` |
| Partition size | about 23,000 cells | 24,572 after synthesis at `PIXELS_PER_CYCLE` = 7; `signoff` counts 22,732, buffers and ties aside | `held_route` |
| Top size | about 10,000 cells | 17,077 after synthesis (crossbar marker slots) | `whole_rounds` |
| Bench, coverage, mutants | pass, 90%, 85% of 30 and 70% of 20 | partition whole `signoff`: bench pass, coverage 98.0% of lines and 98.2% of branches, mutants 28 of 30 and 17 of 20 caught; the five survivors were traced in earlier runs (`runs/deskew_lend.rst` section 6). Top whole `signoff`: bench pass, coverage 98.1% and 98.1%, mutants 28 of 30 and 19 of 20 caught; survivors 12, 22 and 101 are the ones found not observable in `runs/top_mutants.rst` | `whole_rounds`, `top_closure` |

The SRAM has a typical timing view only, which the constraints derate by
10%.

### Open items

- The top's whole `signoff` of run `whole_rounds` failed routing: one
  Metal Spacing marker on M6 at (345.732, 160.224) um between the clock
  trunk (`clk_trunk_net_2`, 96 nm wide) and `net15682`, 64 nm apart
  where the LEF's spacing table asks 72 nm. The trunk's non-default rule
  gave 64 nm, and the router kept it. With three times the minimum
  spacing on M6 and M7 the top's global routing overflowed (scratch
  build, `runs/whole_rounds.rst` section 6); with the `ring_clk` trunk
  on a rule of its own at twice, it did not, but that build was not
  routed further. The flow keeps the rule of 338c7bf; the marker has no
  mend yet.
- The partition's static VDD drop is 0.98% against its 1% share (runs
  `deskew_cut` and `held_route`, 0.83% before its clock gates were
  split); the cause of the rise was not traced.
- The M6.W.3 markers of run `deskew_top` (a 576 nm M6 segment of the
  clock trunk at twice the minimum width) are gone: in run
  `whole_rounds`, with the trunk at three times the minimum width, the
  deck found no M6.W.3 marker in its random 352 of 1,760 windows. The
  other windows were not checked.
- Flat timing across the hierarchy (`make check-flat-timing`, run
  `whole_rounds`) fails: setup -5.9 ps at SS in `func` (TNS -50.9 ps;
  the crossbar's `gen_stream[5].u_skid.marker_ready[2]` into `u_port5`'s
  marker queue), and `clk` skew 109.4 ps against 100 ps (midpoints
  468.3 ps at `u_port2/pixel_count[0]` to 577.7 ps at
  `out3_data_reg[19]`, SS). Both are worse than on the `deskew_top`
  layouts (setup -3.7 ps, skew 78.5 ps). The insertion delay, 577.7 ps,
  meets 590 ps (latest late arrival 617.4 ps), and hold passes (+3.7 ps
  at FF). The partitions' registers lie about 30 ps ahead of the top's
  (`u_port2`, 24.6 ps ahead of the latest partition pin, got no pad in
  the first repair round), and the worst path the other way, out of
  `u_port0` into the crossbar, has +6.0 ps, so delaying the partitions'
  clocks alone would move the miss there; no mend has been tried
  (`runs/whole_rounds.rst` section 4).
- The trios fall a packet out of step after a trio misses a packet's
  sync, after a cut packet whose next sync reaches a trio without a word
  of it before a trio with one, after a cut whose lagging trio delivers
  its first word of the cut packet no earlier than the sync word that
  cuts it, and after a trio delivers the words of a packet that the skew
  rule aborted before the merge only after that abort. Each later packet
  is then lost as a header error up to and including the first packet of
  which every trio stores 10 or more words (interface specification
  sections 3.3 and 3.4). The last form is reachable with legal input (9
  words of skew, a leading trio without a good copy of its own that
  stores words after the end before a good copy has been checked on any
  trio). The partition cannot tell the second and third forms from an
  ordinary cut, since a late sync word can be the next packet's start
  word for word, and the deskew has no mend for any of them. Bench segment
  `cut_ahead` of `trio_stop` shows the second form (6 header errors and 2
  aborts a port); probes of the third showed 5 and 8 packets lost
  (`runs/deskew_top.rst` section 3).
- `make signoff` has not run from a clean checkout to its end in one go.
  On a machine of 15 cores (`AMD EPYC`) the partition's stages took
  1 h 53 min in the second build of run `deskew_cut`, of which 37 min
  were its detailed routing and 57 min the repair round's routing in two
  sessions (a stop on DRT-1231); the top took 3 h 47 min from its scan
  stage to GDS on 12 threads in run `deskew_top`, and its whole
  `signoff` about an hour on `-j 8`. On the machine of run `held_route`
  (15 cores, `Intel(R) Xeon(R) Processor @ 2.00GHz`) the partition's
  stages took 3 h 6 min, 82 min of them its detailed routing and 75 min
  the repair round's routing, and its whole `signoff` 46 min on `-j 3`.
  In run `held_pass` (15 cores, `AMD EPYC`) the partition's stages took
  1 h 26 min, 40 min of them its detailed routing and 30 min the repair
  round's routing in one session, and the top's from synthesis to its
  first repair stage 1 h 32 min on 12 threads, 45 min of them its
  detailed routing. In run `whole_rounds` (same machine) the top's three
  repair rounds to GDS took 1 h 55 min (the first round's routing two
  sessions, after a first stopped on DRT-1231 after 30 min), the
  partition's whole `signoff` 28 min on `-j 3`, the top's 68 min on
  `-j 8`. That run continued the build of run `held_pass`, with one step
  by hand in the first round's routing (Status).
- The written SDCs carry no `set_units`; their values are in ps and fF.
- The final stage's own figures are read in the flow's mode, without the
  clock derate of the sign-off modes; the `modes-top` stage reads the
  final top in the sign-off modes (setup +5.3 ps, hold +9.2 ps in
  `func`, run `whole_rounds`).

### Noticed

- `make` did not write `placed.def` again from a newer `placed.odb` for
  `make runs/csirx_port_placed.png`, and drew the picture from the old
  DEF; the DEF was written by hand in runs `deskew_lend` and
  `deskew_cut` before the picture was drawn. The cause in the Makefile
  was not traced.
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
  exactly. In run `held_route`, on an `Intel` machine, its figures
  equalled those of run `deskew_cut` (`AMD EPYC`) through global
  routing and differed by a few picoseconds from detailed routing on
  (setup +15.9 ps against +13.9 ps at sign-off).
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
