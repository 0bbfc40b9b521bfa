==========================================================================
Partition resized to 134 x 118 um
==========================================================================

.. The complete RTL outgrew the first size, and the reset constraints of shift mode

The partition was first sized at 134 x 115.2 um from 19,838 cells. The
complete RTL of ``designs/csirx_port.json`` at 2363779, with
``PIXELS_PER_CYCLE`` = 7, synthesizes to 21,094 cells, and the placed
utilization reached 58.0%, the edge of the 4-point tolerance that
``check_floorplan.tcl`` holds. The height was derived again from this
synthesis at 54% (``doc/implementation.rst`` 1.1) and is now 118.0 um.
The top grows to 182.0 um with it.

The first run at the new size showed two faults of the constraints and
the flow. In ``shift`` mode the resets had been given input delays of
2,500 ps, and ``rst_n`` reaches ring-clock registers through the reset
bypass, where the 909 ps bound of the crossings applied::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: u_regs.u_handshake.u_core_state_sync.sync_stage1[0]
                               -2252.88   slack (VIOLATED)

The tester holds the resets released while the chains shift, so
``shift`` mode now sets them by case analysis, as it does ``scan_en`` and
``test_mode``. In ``func`` mode they keep the 909 ps bound. The other
fault was that ``repair_timing`` stopped at 0 ps of slack, and the
legalizer then took 16 to 26 ps back on the clock gate enable of the
packet decoder. It now repairs to a 20 ps margin.

The three runs compare as follows.

=============================  ==============  ==============  ==============
Item                           115.2 um        118.0 um first  118.0 um now
=============================  ==============  ==============  ==============
Cells after synthesis          21,094          21,094          21,094
Placed utilization             58.0%           56.5%           56.5%
Setup WNS, func                +37.3 ps        -16.2 ps        +1.8 ps
Setup WNS, shift               +81.7 ps        -2,252.9 ps     +556.5 ps
Hold WNS at SS, ideal clocks   -8.1 ps         -8.1 ps         -8.1 ps
Global placement overflow      not kept        not kept        0.099
=============================  ==============  ==============  ==============

The worst path of the partition is 15 cells from
``u_front_end.merge_header_data[40]`` to the enable of
``u_front_end.u_packet_decode.u_data_gate.u_icg``, with 1.8 ps to spare.
Its slack moved between -16 and +86 ps over the runs of this round, so it
is the first candidate for a change in the RTL if the clock tree costs
more than the 27 ps of uncertainty. Not checked: the fast corner, hold
after the tree, and routing.
