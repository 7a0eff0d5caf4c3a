=================================================
Run 15: clock trees of the current RTL, balanced
=================================================

1 Result
========

Run 14's placed database (commit 6f6984b, wirelength-driven, no setup
repair) was legalized and taken through the clock-tree stage of b91938f,
which balances the gated branches of clk to the free registers before hold
repair, at three threads. The flow stopped there for lack of time, so the
figures are at the tree with placement parasitics. Against run 12, whose
netlist predates the reset copies, the coder's register copies and the bank
selects, the tree and hold both improve:

==============================  ==============  ==============
Figure                          Run 12          Run 15
==============================  ==============  ==============
Netlist                         005f88d         6f6984b
clk WNS at the tree (ps)        -1,821.9        -888.1
Failing clk endpoints           11,272          8,032
Hold after repair (ps)          -104.6          -51.6
Hold buffers                    21,158          19,665
clk skew SS / FF (ps)           155.2 / 113.5   120.4 / 71.7
clk mean insertion SS (ps)      578.7           593.2
clk slew (ps)                   57.4            63.1
axil_clk skew SS (ps)           28.8            29.8
==============================  ==============  ==============

The balancing put 24 buffers ahead of the gates in its first round and 4 in
its second, and none in the third:

.. code-block:: text

   cts: round 0, 24 buffers ahead of clock gates, free registers at 682.1 ps
   cts: round 1, 4 buffers ahead of clock gates, free registers at 682.1 ps
   cts: 28 buffers ahead of 35 clock gates of clk
   cts: 14 buffers on axil_clk, lead 5.0 ps at SS, 13.5 ps at FF

2 Not checked
=============

The skew is still four times the 30 ps target, and the clk slew of 63.1 ps
misses the kit's 60 ps: the free tree's own spread (128 ps in run 12) is the
next cause to read. Global and detailed routing, extraction and sign-off did
not run on this netlist.
