==========================================================================
Trial clock tree of the top
==========================================================================

.. The tree builder's tree from the southwest corner, on estimated views

The top was placed on partition views written from the partition's
globally routed database (estimated parasitics, commit e94a984 settings),
and its tree was built by ``clock_tree_synthesis`` alone, to see what the
tree builder gives before a trunk of the project's own is considered.
These runs were not made through ``make`` and their databases are not the
top's result.

The first tree reached the top's registers at 717 to 796 ps at SS. Its
path to a crossbar register showed where the time went::

  11.93   11.93 ^ clk (in)
  26.81   38.74 ^ wire3439/Y (BUFx6f_ASAP7_75t_SL)
  ...
  52.89  240.88 ^ wire3435/Y (BUFx6f_ASAP7_75t_SL)
  46.15  287.03 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
  ...
  21.70  360.70 ^ delaybuf_27_clk/Y (BUFx16f_ASAP7_75t_SL)
  ... 16 more delay buffers ...
  26.22  754.40 ^ clkbuf_leaf_6_clk/Y (BUFx8_ASAP7_75t_SL)

The trunk from the clock pin to the tree's root at the registers' centre
is a long wire that the builder's wire repair buffers with five ``BUFx6f``
(240 ps). The partitions' clock pins are sinks with 240 ps of insertion
of their own, so the builder then delays the crossbar's registers by the
same amount with a chain of delay buffers. Estimating the clock wires on
M7 (12.5 ohm/um against M5's 19), routing clock nets on M6 and M7, a
``BUFx24`` root and buffers every 60 um took about 65 ps off. Upsizing the
trunk's repair buffers after the tree changed nothing.

The figures were as follows (SS, estimated parasitics).

===================================  ================  ================
Item                                 Stock settings    M7, 60 um
===================================  ================  ================
Top registers, ``clk``               717 to 796 ps    632 to 727 ps
Top registers, ``ring_clk``          442 to 458 ps    371 to 387 ps
``u_port5/clk`` pin                  not recorded      431 ps
``u_port5`` registers (pin + tree)   not recorded      641 to 695 ps
===================================  ================  ================

Both miss the specification's 590 ps of insertion across the hierarchy.
A trunk of the project's own (placed buffers along the north strip, with
the tree builder below its taps) is the next attempt. The top's flow uses
the second settings until then.
