==============================================
Run 13: CI on a clean checkout, with coverage
==============================================

1 Result
========

``bash .ci/run`` was run on a clean clone of e9f5c3e with an empty HOME and
``CI=true``, as CI runs it. It passed in 45 minutes 5 seconds. Coverage joins
the function group in this landing, and the mutant draw is open as listed in
signoff/pending.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 101 s
           lines 97.684 % (at least 90), 6031 of 6174 covered
           branches 96.078 % (at least 90), 2866 of 2983 covered
   OPEN  mutants      1 of 2 items passed, 735 s
           fail all: 80 % (at least 85), 24 of 30 caught
   12 passed, 0 failed                         (reset domains)
   25 passed, 1 failed                         (conformance, rate_150 listed)
   PASS  utilization: 54.00% of the core at the floorplan (target 54%)
   PASS  die ratio: 2.2000 (413.424 x 187.920 um)
   PASS  sdc          24 of 24 items passed, 325 s
   real    45m5.385s

2 Figures
=========

The flow places by wirelength only in CI and repairs no timing, so the slack
is the netlist's own. The table compares it with run 11.

=============================  ==============  ==============
Figure                         Run 11          Run 13
=============================  ==============  ==============
Commit                         e7bd454         e9f5c3e
Synthesized cells              197,112         193,864
Flops                          28,186          28,054
Placed cells without taps      201,806         198,634
Utilization after placement    55.64%          55.65%
Die                            418.2 x 190.1   413.4 x 187.9
Worst slack on clk (ps)        -994            -1,123
Failing clk endpoints          9,190           10,376
Coverage, lines and branches   not run         97.7%, 96.1%
Mutants caught (all, control)  22 of 30,       24 of 30,
                               17 of 20        17 of 20
Conformance cases that pass    24 of 25        25 of 26
=============================  ==============  ==============

The cell count fell with the 8x8 path's shared residual and Booth quantizer
and the chroma path's narrower levels. The worst paths now start at the core
reset, which reaches the stage 1 clock-gate enables, the bitstream valid and
about 28,000 synchronous resets through one net across the die (run 12).

3 Not checked
=============

The scan shift simulation, the four-state simulation and the SLVT share were
not run on this netlist.
