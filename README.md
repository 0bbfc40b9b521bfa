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
the west channel. The placed top of the same build is in
`runs/csirx_top_placed.png`; the placed partition of 134 x 132 um, on
the RTL of 435fd7b and the flow of e19ee02 (run `deskew_cut`), is in
`runs/csirx_port_placed.png`. The pictures are drawn by `make pictures`
(scripts/layout_picture.py, scripts/routed_picture.py).*

## Status

Cervantite-CSIRX is not signed off. By the requirements the design is
signed off when one `make signoff` run from a clean checkout gives
`SIGNOFF PASS` at every level and the project's own checks pass. No such
single run has been made, and the top has not been laid out on the
current RTL.

The RTL of 435fd7b changed the deskew a third time: a cut before the
merge drops the cut packet's words in every lane, so that it is counted
as one abort. On that RTL:

- Partition `csirx_port`: built from the committed files to its views
  on a new machine in run `held_route` (`runs/held_route.rst`, `make
  -j3 gds-top` at 2c0c353, each clock gate of more than 64 sinks split
  at the tree stage). Its whole `signoff` at 2c0c353: `SIGNOFF PASS
  csirx_port: 27 passed` (setup +15.9 ps, hold +9.9 ps, IR drop 0.98%
  (VDD), 35.33 mW on the workload at TT, 22,732 cells), and its own
  checks passed (scan shift, four-state, cell audit, routed floorplan).
- Top `csirx_top`: not laid out on this RTL. `make signoff` from a
  clean checkout of ad8fdc6 stopped in the top's first repair round's
  routing with 20 router violations left: that round held the wires of
  the nets that it had not changed (`flow/lib/route_hold.tcl`), and the
  router cannot move a held wire. On the partition's repair round held
  routing also left corner-to-corner spacing markers of the kit's deck
  (rules M2.S.6 and M3.S.6, on which `signoff`'s drc fails) beside 39 of
  40 places tried, where the router had reported none; routing those
  places again in further passes cut them only from 83 to 71 in a pass,
  and was given up (run `held_pass`, `runs/held_pass.rst`).
  Since 147894b no block uses held routing, and the top's three repair
  rounds route the whole die again, as in run `deskew_top`. In run
  `held_pass` the top was built again on the partition views of this
  run's partition (whose figures equal those of run `held_route`) up to
  its first repair round with held routing, then started again from its
  floorplan at 147894b (the same figures through its first repair
  stage). At the landing its first repair round's routing of the whole
  die was in its third session, after stops on DRT-1231 at the SE pins
  of `gen_stream[3].u_skid.head_beat[22]` and
  `gen_stream[5].u_skid.skid_beat[57]`, and the run ended there. Its GDS, whole `signoff` and the project's own checks
  on it were not run. The top's figures below are from run
  `deskew_top`, on the RTL of 727a2d6 and the partition of that RTL, and
  stand for a layout that no longer matches the RTL. The last finished
  layout of the whole block is therefore that of run `deskew_top`: it
  lacks the three deskew repairs of a6dee8a and 435fd7b, and its whole
  `signoff` failed drc.

`runs/signoff.csv` is the record that `signoff run --record` writes:
its `csirx_port` rows come from run `held_route` (`SIGNOFF PASS`), its
`csirx_top` rows from run `deskew_top`, whose whole `signoff` failed
drc on the RTL of 727a2d6; no run since has signed off the top.

Figures that name runs other than `held_pass`, `held_route`,
`deskew_cut`, `deskew_lend`, `deskew_rebuild` and `deskew_top` come from the RTL before the deskew repairs (frozen at
4eb3131); their records are in `runs/`, and `runs/runs.csv` lists every
run's figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | partition, extracted, whole `signoff`: setup +15.9 ps, hold +9.9 ps over `func` and `shift` at every corner (`held_route`). Top, on the earlier RTL, whole `signoff` on the partition views with derated constraints: setup +4.79 ps in `func` at SS, hold +9.10 ps at FF (`deskew_top`; the run failed on drc). Flat across that hierarchy (`make check-flat-timing` as at b5fc7aa, on the `deskew_top` databases): setup -3.7 ps at SS, hold +4.5 ps at FF (`deskew_lend` section 2) | `held_route`, `deskew_lend`, `deskew_top` |
| Port throughput | 52.8 Gbit/s | 52.8 Gbit/s (lowest of four ports at full rate) | bench `test=workload` |
| Frame-start latency | 24 cycles | 23 cycles is the largest the bench measured, also with three ports contending for one output. It is not the worst case: no bench run combines three ports presenting frame starts to one output at once with 8 words of skew at 7 words in 9 cycles and another virtual channel's data on that output, where the latency is higher and has not been measured | bench `test=latency`, `review_cases` |
| Trio input, output and ring budgets | 320 ps, 450 ps, 2.25 ns | in the SDC; the partition's `signoff` sdc check passes | `held_route` |
| Insertion delay and skew of `clk` | 590 ps, 100 ps; partition share 230 ps | partition after routing 154.9 to 208.5 ps at SS (mean 190.4, skew 53.5): its share met with 21.5 ps to spare (`held_route`, clock gates of more than 64 sinks split). Flat across the `deskew_top` hierarchy, on each register's midpoint between early and late: 524.1 to 602.6 ps at SS (latest `gen_output[3].u_skid.skid_valid`, late arrival 640.7 ps), skew 78.5 ps: 590 ps missed by 12.6 ps | `held_route`, `deskew_lend` |
| Partition utilization | 54% (routed) | 55.0% routed (cells, taps and SRAMs, no fill), 134 x 132 um | `port_closure` |
| Top channels | at most 12 um | 9.86 to 10.3 um (partitions on a 0.432 um grid) | floorplan of the top at this commit |
| Static IR drop | 1% partition, 2% top | partition 0.98% (VDD), fed over its pins (`held_route`; 0.73% (VSS) in `deskew_cut`); top 1.44% (VDD) and 1.67% (VSS) with the partitions' power, from the bump feed points of `signoff/csirx_top_bumps.toml` (`deskew_top`) | `held_route`, `deskew_cut`, `deskew_top` |
| Approved cells only, SLVT share | no removed cell, at most 28% | routed top of `deskew_top`: 0 unapproved, SLVT 14.7% of 27,071; routed partition: 0 unapproved, SLVT 16.3% of 29,408 logic instances (`held_route`) | `held_route`, `deskew_top` |
| Partition size | about 23,000 cells | 24,572 after synthesis at `PIXELS_PER_CYCLE` = 7; `signoff` counts 22,732, buffers and ties aside | `held_route` |
| Top size | about 10,000 cells | 17,077 after synthesis (crossbar marker slots) | `deskew_top` |
| Bench, coverage, mutants | pass, 90%, 85% of 30 and 70% of 20 | partition whole `signoff` of `held_route`: bench pass, coverage 98.0% of lines and 98.2% of branches, mutants 28 of 30 and 17 of 20 caught; the five survivors were traced in earlier runs (`runs/deskew_lend.rst` section 6). Top, `--only lock,design,bench,coverage,mutants` on the RTL of 435fd7b and the bench of 7e3d4dd: coverage 98.1% and 98.1%, mutants 28 of 30 and 19 of 20 caught; survivors 12, 22 and 101 are the ones found not observable in `runs/top_mutants.rst` | `held_route`, `deskew_cut`, `top_closure` |

The SRAM has a typical timing view only, which the constraints derate by
10%.

### Open items

- The top has not been laid out, signed off or checked on the RTL of
  435fd7b and the partition of run `held_route` (Status). Flat timing
  and the insertion delay across the hierarchy (590 ps) are therefore
  known only for the `deskew_top` layouts.
- `make signoff` from a clean checkout stopped at ad8fdc6 in the top's
  first repair round's routing (20 violations, held routing). Since
  147894b the top routes its repair rounds whole; no run has yet gone
  through them on this RTL (run `held_pass`).
- The kit's rule M2.S.6, run by KLayout on 40 windows of the partition's
  final GDS of run `held_pass` (routed whole), found one marker at
  (59.47, 87.41) um. `signoff`'s drc runs the deck on a sample of
  windows; the partition's whole `signoff` was not run on that build,
  and the marker was not traced (`runs/held_pass.rst` section 2).
- The partition's static VDD drop is 0.98% against its 1% share (runs
  `deskew_cut` and `held_route`, 0.83% before its clock gates were
  split); the cause of the rise was not traced.
- The top's whole `signoff` of run `deskew_top` failed drc on two
  markers of rule M6.W.3 at (397.28, 170.38) and (397.92, 170.38): a
  576 nm M6 segment of the clock trunk, whose rule was twice the minimum
  width. The rule is now three times the minimum width (b5fc7aa); no top
  has been routed with it. The deck ran on a random 352 of 1,760
  windows, so other windows were not checked.
- Flat timing across the `deskew_top` hierarchy, measured again with
  the script of b5fc7aa (the SPEF read before the SDC, insertion on each
  register's midpoint), fails: setup -3.7 ps at SS in `func` (-4.3 ps in
  all; the crossbar's `gen_stream[1].u_skid.marker_ready[2]` into
  `u_port1`'s marker gate, +12.2 ps in the top's `signoff` on the
  views), and `clk` insertion 602.6 ps at SS against 590 ps. Hold at FF
  passes (+4.5 ps). The ring outputs' -48.1 ps of run `deskew_top` came
  from the script, which read the SDC before the SPEF (`runs/deskew_lend.rst`
  section 2).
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
  detailed routing.
- The written SDCs carry no `set_units`; their values are in ps and fF.
- The final stage's own figures are read in the flow's mode, without the
  clock derate of the sign-off modes; the `modes-top` stage reads the
  final top in the sign-off modes (setup +4.8 ps, hold +9.1 ps in
  `func`, run `deskew_top`).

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
