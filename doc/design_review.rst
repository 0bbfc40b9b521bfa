==========================================================================
Cervantite-CSIRX design review
==========================================================================

.. Findings of the plan review, fixes and covering tests

1. Review
=========

The table below gives each finding against the design plan, its
severity, the fix or the reason for none, and the test or run that covers
it. Findings DR-1 to DR-10 were raised before the RTL was written. DR-11
to DR-15 were raised later by reading the plan, and each was then run on
the design as it stood. The status column says whether the covering test
or run has been carried out on the current design and with what result.
The bench results are from ``tb/run_bench.sh`` (12 runs, assertions on) at
the commit that declares RTL freeze.

2. Findings
===========

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - DR-1
     - Port 1 sends a 4,096-pixel RAW10 line to output 0, which holds its
       grant from line start to line end. Port 0's FS reaches the crossbar
       at edge 21 and waits at least 533 cycles against 24. A second VC's
       FS also waits in a single descriptor FIFO behind the first VC's
       line.
     - High
     - Beat-by-beat arbitration at each output with marker beats first. A
       separate marker queue in the partition whose markers may pass lines
       of other VCs, never of their own. The bound is stated for 6 Gsym/s,
       8 words of skew and at most three simultaneous markers on one
       output.
     - Bench run ``test=latency`` (``FIGURE fs_latency_cycles``)
     - Passes: largest latency 23 cycles over all rounds on all four outputs; the run fails above 24
   * - DR-2
     - RAW10 at 6 Gsym/s writes 0.47 words a cycle in bursts. With writes
       winning bank conflicts the reader delivered 0.78 words a cycle, and
       two such ports on one output fill their buffers in about 13,000
       cycles.
     - Medium
     - Reads win. The refused write waits one cycle in a one-word holding
       register of its bank. The reader reads only committed words.
     - Bench run ``test=stall`` (drain rate and data after release);
       assertion in ``csirx_bank`` that a full holding register is never
       loaded
     - Passes: 256 beats on consecutive cycles after release; the assertion never fired
   * - DR-3
     - After an odd number of accesses all handshake toggles are 1. A ring
       reset alone clears the request toggle and the core performs an
       access with the reset bundle. A core reset alone replays the last
       write, and a pending read could return 0 without an error.
     - High
     - The handshake's reset rules of the specification, section 6: the
       request toggle is cleared only by a ring reset, after which the ring
       side waits three cycles; in either reset the core-side acknowledge
       toggle follows the synchronized request toggle; the acknowledge
       status resets to error; an unsolicited acknowledge is ignored. The
       plan's rule of resetting the toggles by either reset caused a double
       access after a short core reset in unit simulation.
     - Bench runs ``test=ring_reset`` and ``test=core_reset``
     - Passes: both runs, with every register and response checked
   * - DR-4
     - A descriptor write pointer behind a clock gate enabled by push never
       sees a clock edge during reset, so its power-up value survives and
       the reader sends stale SRAM lines.
     - High
     - Every clock gate is held open while its domain's synchronized reset
       is asserted.
     - Four-state Icarus run; gate-level simulation from random starts;
       bench run ``test=core_reset``
     - Passes for the partition: ``test=core_reset``, the four-state run on its final netlist (``make check-four-state-port``) and gate-level simulation from random and all-ones starts in its whole sign-off run (run ``port_closure``). On the top's final netlist of run ``whole_rounds``, the four-state run (``make check-four-state-top``) and the gate-level simulation of its whole sign-off run pass
   * - DR-5
     - Trio 1 stops after word 400 of a 1,366-word RAW8 line. FIFOs 0 and
       2 overflow, the line never ends, and when trio 1 resumes its words
       are joined to the broken line.
     - High
     - The deskew aborts an open packet on a buffer overflow, on a sync
       inside it, or when one trio is empty while another holds more than
       9 words. It flushes to the next sync and the line is closed with
       ``line_end`` and ``error``.
     - Bench runs ``test=trio_stop`` and ``test=skew``
     - Passes: both runs, the clean packet after each arrives intact
   * - DR-6
     - An output holds ready low until the descriptor FIFO is full. The
       next FE has no entry, and a dropped line's error flag has nowhere to
       go, so one frame runs into the next with no error.
     - Medium
     - A separate marker queue. A dropped marker is counted. A sticky lost
       flag of each VC sets ``error`` on that VC's next beat with
       ``line_end`` or ``frame_end``.
     - Bench run ``test=stall``
     - Passes: every loss flagged and counted
   * - DR-7
     - 125 x 118 um is 14,750 um2. SRAMs take 38.1%, cells 21.5% and hold
       buffers 1.4%: 61% at synthesis and 63 to 66% routed, against 54%.
     - High
     - The core is sized from the sign-off utilization figure, about
       17,400 um2 (134 x 130 um), and corrected from the first synthesis.
     - Floorplan check on the placed partition in CI; utilization of the
       routed partition
     - Met on the routed partition: 55.0% of 17,363 um2 after routing (cells, taps and SRAMs, no fill; ``make check-routed-port``, runs ``port_routed`` and ``port_closure``), with the partition at 134 x 132 um (``runs/port_clock_tree.rst``, ``runs/port_signoff.rst``)
   * - DR-8
     - The far partition's clock pin is about 873 um of wire from the
       southwest corner. At 275 to 370 ps/mm that is 255 to 335 ps before
       branch stages, against 250 ps planned.
     - Medium
     - 340 ps in the top and at most 230 ps in the partition. The
       crossbar's registers are balanced to the sum.
     - Insertion delay and skew measurement across the hierarchy on the
       routed design
     - Open, missed in three attempts. With the partition of run ``port_closure`` (clock gates sized to ICGx4 and smaller leaf clusters) its routed tree spans 185.4 to 232.5 ps at SS (mean 209.2 ps), 2.5 ps over its 230 ps share. Measured across the routed hierarchy in run ``top_closure`` (``make check-flat-timing``, both final netlists and SPEF in sta): 528.6 to 713.8 ps at SS, skew 114.7 ps, the latest sink an SRAM clock pin in ``u_port4``. 590 ps is missed by 124 ps and 100 ps by 15 ps. The top's registers came out at 602.2 to 666.0 ps after extraction, about 65 ps later than the tree stage's estimate (``runs/top_closure.rst``). In run ``clean_rebuild`` (flow at bbe75ef) the partitions' ``clk`` pins read 340.5 to 384.6 ps at SS and 236.8 to 297.4 ps at FF on the extracted routed top before its repair stage, which padded the three western pins; on the final database they stand at 363.2 to 386.7 ps at SS and 251.6 to 298.8 ps at FF, all over the top's 340 ps. Across that routed hierarchy (``make check-flat-timing``): 494.8 to 642.2 ps at SS with 79.3 ps of skew, the latest sink an SRAM clock pin in ``u_port5``: 590 ps is missed by 52.2 ps, and the skew meets 100 ps (``runs/clean_rebuild.rst``, sections 4 and 5). In run ``west_rows`` (flow at 5ca1c29): 484.9 to 652.4 ps at SS, the latest sink the crossbar's ``gen_output[3].u_skid.skid_beat[100]``, skew 100.3 ps: 590 ps is missed by 62.4 ps and 100 ps by 0.3 ps (``runs/west_rows.rst`` section 6). With each clock gate of more than 64 sinks split at the tree stage, the partition on the RTL of 435fd7b reads 155.5 to 207.0 ps at SS after routing (mean 190.5 ps), inside its 230 ps share (run ``deskew_cut``, ``runs/deskew_cut.rst`` section 7). Across the routed hierarchy on that partition (run ``whole_rounds``): 468.3 to 577.7 ps at SS, skew 109.4 ps, the latest sink the top's ``out3_data_reg[19]``: 590 ps is met and 100 ps missed by 9.4 ps (``runs/whole_rounds.rst`` section 4)
   * - DR-9
     - Port A (RAW8 at 2.34 pixels a cycle) and port B (4.67) share output
       0. A's line held the grant for 3,500 cycles while B's buffer filled
       in 1,752, so B's next line was truncated.
     - High
     - Beat-by-beat arbitration, so sharing follows the rates. The limit
       is stated in pixels per cycle.
     - Bench run ``test=latency`` (two ports at unequal rates on one output,
       no loss)
     - Passes: no loss, overflow counters 0
   * - DR-10
     - Port 0 sends VC0 to output 0 and VC1 to output 2. Output 2 holds
       ready low for 10 us. A VC1 beat at the head of the single stream
       stops VC0 too, and the buffer fills in about 1,750 cycles.
     - High
     - None in the design. Per-VC streams would multiply the partition's
       150 stream wires, and the requirements give the outputs no stall.
       The specification states that an output which holds ready low stops
       every port routed to it, and the overflow flags and counters report
       the loss.
     - Bench run ``test=stall``
     - Passes: the stalled output stops the port's other VC, and the losses are flagged
   * - DR-11
     - Three ports send VC0 lines to output 0 faster than it drains, so
       VC0 beats fill the partition's stream register and the crossbar's
       input skid buffer. Port 0's FS for VC1 waits behind three beats that
       leave one every three cycles and reaches the output near edge 31.
     - High
     - Markers leave the partition on a channel of their own, with a
       marker register and a ready for each VC, and wait at the crossbar
       input in one slot for each VC. A slot waits only for data of its
       own VC that entered before it, and later data of that VC waits for
       the slot.
     - Bench run ``test=latency``, contended segment (FS of VC1 at eight
       points of a VC0 backlog on three ports); assertions in
       ``csirx_stream_skid`` and ``csirx_line_reader`` on slot order
     - Passes after the fix (23 cycles). Before it the run failed with FS at 25 and 26 cycles in 6 of 8 rounds
   * - DR-12
     - An FE of VC0 waits at the head of the marker queue for a long VC0
       line that drains slowly at a shared output, and an FS of VC1 that
       arrives next waits behind it for hundreds of cycles.
     - High
     - The marker queue already sent the oldest marker whose own lines had
       left, so an FE of another VC did not hold it back. The remaining
       wait was behind data beats of other VCs (DR-11), fixed there. The
       marker register loads a marker only when the top slot of its VC is
       known to be free, so a waiting FE never blocks another VC.
     - Bench run ``test=latency``, segments with three 8,192-pixel lines
       on one output (FS of VC1 while 293 beats of port 0's VC0 line are
       queued, and the FE after the line's last beat)
     - Passes after the fix (at most 23 cycles). Before it FS took 26 to 28 cycles
   * - DR-13
     - After an odd number of accesses the request toggle is 1. A ring
       reset alone clears it, and a core edge that sees the new toggle but
       the old reset state performs a stale access.
     - High
     - Already handled. The request toggle is cleared one ``ring_clk``
       cycle (5 ns) after the ring's reset state is exported, and both
       cross through two-flop synchronizers on ``clk``, whose uncertainty
       is one core cycle. The core therefore sees the reset state first,
       and the edge detector follows the toggle in reset. A second guard
       holds ``core_access`` low unless the synchronized reset state is
       high in the same cycle.
     - Bench run ``test=ring_reset``: 24 ring resets alone at swept phases
       with the request toggle at 1, after which register values, counters
       and a RW1C bit are read back. The same run with a synchronizer model
       whose every change takes two or three edges at random
       (``make test-jitter``, ``tb/csirx_sync_jitter.v``)
     - Passes, in zero delay and with jitter (seeds 1 to 5). A mutant that ignores the ring's reset state fails it. A mutant that clears the toggle with the reset state and drops the ``core_access`` guard fails the jitter run on every seed and passes in zero delay. Clearing the toggle in the same cycle alone passes both, because the guard then blocks the access: the model moves two signals that change together at most one edge apart
   * - DR-14
     - A frame is open on VC1 and its next line packet is lost before its
       header is known (six bad header copies, or an abort before the
       header). No VC is known, so no lost flag is set and the frame ends
       without ``error``.
     - High
     - Already handled. A header error or an abort during a header sets
       the lost flag of every VC and counts a header error or an abort
       (interface section 3.4 and 3.5).
     - Bench runs ``test=header`` and ``test=trio_stop``, final segments
       (STATUS, counters and ``error`` on the next end beat of each VC)
     - Passes. Mutants that stop either loss from setting the flags fail it
   * - DR-15
     - A route write in mid-line sends the rest of the line to another
       output, so one output never gets ``line_end`` or ``frame_end`` and
       the other gets the end of a line that never started.
     - High
     - An active route for each (port, VC) pair, loaded from ROUTE_P when
       that pair's frame start enters the crossbar, so a new route takes
       effect at the next frame.
     - Bench run ``test=filter``, final segments (route write near beat
       500 of a 1,024-beat line, and between frames); reference model
       tests of the active route
     - Passes after the fix. Before it beat 601 of the line left on output 2

