==========================================================================
First placement of csirx_port
==========================================================================

.. The partition's RTL through placement, and the two changes it led to

The first run of the partition's RTL (19,316 cells after synthesis, 4,443
flops, 114 clock gates) went through placement at 57.0% utilization with
a setup slack of -3.3 ps. Every one of the worst paths began at
``scan_en``. The flow then timed a mode of its own in which ``scan_en``
and ``test_mode`` were left free, so the scan enable was held to the
909 ps period through its 4,443-load tree::

  150.00  150.00 v input external delay
   44.43  194.43 v scan_en (in)
  222.50  502.07 v load_slew742/Y (BUFx24_ASAP7_75t_SL)
  ...
    6.11  831.04 v u_front_end.u_deskew.g_lane[1].u_lane.entries[21]/SE (SDFHx1_ASAP7_75t_L)
   -3.31   slack (VIOLATED)

Neither sign-off mode has such a path, because ``scan_en`` is a constant
in both. The flow now reads the SDC in ``func`` mode and reports ``shift``
mode in a session of its own. The partition's timing views are written in
``func`` mode too, which also removed the test bypass of the reset from
the view of ``rst_n`` (558 ps of setup at the top before, see
``top_first_placement.rst``).

In the same run the slowest paths used ``HB1xp67`` hold buffers as plain
buffers on nets of fanout 10. ABC takes them because they are approved.
Synthesis now leaves them out, and they stay approved for hold repair.

The worst path is now a clock gate's enable::

  Startpoint: u_front_end.merge_header_data[20]
  Endpoint: u_front_end.u_packet_decode.u_data_gate.u_icg
            (rising clock gating-check end-point clocked by clk)
  ...   744.39   data arrival time
        830.88   data required time
         86.49   slack (MET)

The figures before and after the two changes were as follows.

=============================  ============  ============
Item                           Before        After
=============================  ============  ============
Cells after synthesis          19,316        20,030
Flops, clock gates             4,443, 114    4,477, 114
Setup WNS, func (flow mode)    -3.3 ps       +86.5 ps
Setup WNS, shift               not run       +264.9 ps
Hold WNS at SS, ideal clocks   -8.0 ps       -8.1 ps
Placed utilization             57.0%         57.3%
SLVT share                     16.1%         15.6%
=============================  ============  ============

The RTL changed between the two runs (714 more cells), so the second
column is not the first with the two changes alone. The hold misses are
inputs straight into flops with a 0 ps minimum input delay and the 8 ps
hold uncertainty. They are left to hold repair after the clock tree.
Not run: clock tree, routing, the fast corner, and ``shift`` timing with
registers behind clock gates (with ``SE`` at 1 OpenSTA passes no edge
through an ICG, so those registers are untimed in the flow's ``shift``
report).
