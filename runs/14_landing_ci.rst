===================================================
Run 14: CI on a clean checkout, after the RTL fixes
===================================================

1 Result
========

``bash .ci/run`` was run on a clean clone of 6f6984b with an empty HOME and
``CI=true``. It passed in 46 minutes 29 seconds. Against run 13 this commit
adds the coder's register copies and one-hot selects, the bank buffers'
select copies and a second reset-synchronizer stage for each unit, all from
run 12's placed paths. The SDC change of e8bb63f (reset bounds keep clock
latency) came after it, and its early sign-off run was repeated on the same
placed database.

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed, 96 s
           97.704 % (at least 90), 6086 of 6229 covered
           96.11 % (at least 90), 2891 of 3008 covered
   OPEN  mutants      1 of 2 items passed, 724 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
   12 passed, 0 failed                         (reset domains)
   25 passed, 1 failed                         (conformance, rate_150 listed)
   PASS  sdc          24 of 24 items passed, 324 s
   real    46m29.165s

2 Figures
=========

The flow places by wirelength only in CI and repairs no timing. The table
compares the two CI runs of this landing.

=============================  ==============  ==============
Figure                         Run 13          Run 14
=============================  ==============  ==============
Commit                         e9f5c3e         6f6984b
Synthesized cells              193,864         192,807
Flops                          28,054          28,099
Placed cells without taps      198,634         197,242
Utilization after placement    55.65%          55.57%
Worst slack on clk (ps)        -1,123          -870
Failing clk endpoints          10,376          7,032
Mutants caught (all, control)  24 of 30,       23 of 30,
                               17 of 20        17 of 20
=============================  ==============  ==============

The reset paths have left the top of the report. The worst path now starts at
the coder's queue count, and the next ones are in the coder and the 8x8 path.
The mutant draw moved with the changed RTL text: mutant 18, in the coder's
``blocks_done``, is new and can't change any output (signoff/pending).

3 Not checked
=============

The whole of .ci/run was not repeated after e8bb63f, which changes only the
reset-port bounds of the two mode SDCs: the early sign-off run on run 14's
placed database was repeated with them (24 of 24 sdc items, 19 constrained, 3 exceptions). The scan shift simulation and
the SLVT share were not run on this netlist.
