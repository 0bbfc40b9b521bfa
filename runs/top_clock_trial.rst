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

Two trunks of the project's own followed, on partition views from a
globally routed partition (commit 59c739e's flow, estimated parasitics,
clock wires estimated on M7 at single width although the trunk is routed
at twice the width and spacing):

- **Own trunk, tree builder below.** Three ``BUFx24`` at 150 um along the
  north strip replaced the five ``BUFx6f`` (flow/lib/trunk.tcl); the tree
  builder still balanced the partitions' pins as its sinks. The trunk's
  end came at 209 ps, but the path to ``u_port0/clk`` ran back west
  through four levels and a wire buffer, and ``u_port2/clk`` was padded
  by six delay buffers: pins at 440 to 462 ps, top registers 655 to
  732 ps. The trunk alone did not help.
- **Own trunk, partition spines.** The partitions' clk pins leave the
  tree builder's tree and hang on a spine each way from the trunk's end,
  one ``BUFx24`` above each partition, padded by ``BUFx4`` to within
  15 ps of the latest pin; a chain of nine ``BUFx4`` then delays the tree
  builder's tree until the top's registers' mean is the partition's mean
  insertion (237.2 ps) behind the pins' mean. Pins 371 to 384 ps, top
  registers 593 to 626 ps (mean 603) at SS, 404 to 431 ps at FF. With the
  partition's own 214 to 278 ps, its registers would stand at 585 to
  662 ps.

===================================  ================  ================
Item (SS, estimated)                 Own trunk         Spines
===================================  ================  ================
Partition ``clk`` pins               440 to 462 ps     371 to 384 ps
Top registers, ``clk``               655 to 732 ps     593 to 626 ps
===================================  ================  ================

On the routed partition's views (run ``port_routed``, this commit's
flow, ``make grt-top``), the same tree put the pins at 365 to 380 ps and
the top's registers at 580.5 to 613.7 ps at SS (mean 601.3 ps, skew
33.1 ps) and 395.9 to 419.4 ps at FF. With the routed partition's own
201.2 to 259.3 ps, its registers stand at about 566 to 639 ps: a spread
of about 73 ps across the hierarchy, within 100 ps, but 49 ps over
590 ps at the far end. The balance still aims at the partition's mean
before routing (237.2 ps); the routed mean is 223.5 ps.

The spines are the top's flow now. Their stage delay is mostly the wire:
about 50 ps for each 150 um stage of the trunk on the estimate, so the
far partition's pin, some 900 um of wire from the clock pin at the
southwest corner, cannot be reached much below 370 ps, and the
partition's own tree adds up to 278 ps. The routed figures are in the
README's table.
