=====================================================
Run 11: CI on a clean checkout, with mutants
=====================================================

1 Result
========

``bash .ci/run`` was run on a clean clone of this landing with an empty HOME
and ``CI=true``, as CI runs it. The first attempt, on d31dedb, stopped at
global placement:

.. code-block:: text

   Warning: There are 5 unconstrained endpoints.
     u_axil_reset_sync.u_stage_1/D
     u_core_reset_sync.u_stage_1/D
   Error: global_place.tcl, 72 check_setup found problems

The reset synchronizers now sample their ports on a D pin, and a port without
an arrival left the first stages unconstrained. Commit e7bd454 launches each
reset port at zero delay from its own domain's clock, so that the existing
one-period max_delay bounds the path. The second attempt, on e7bd454, passed everything up to the early sign-off
run, which failed its sdc check: the reset ports' bounds to the handshake
outputs (1.983 ns in func, 3.943 ns in shift) exceeded the specification's
longest bound of 0.943 ns. Commit ebb0c80 removes them, so that the one-period
bound covers those paths too, and the early run was repeated on the same
placed database with the new SDC.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 58 s
   OPEN  mutants      1 of 2 items passed, 457 s
   21 passed, 0 failed
   fail limits/func: set_max_delay: 1.983 (at most 0.943)
   fail limits/shift: set_max_delay: 3.943 (at most 0.943)
   real    38m24.166s

The repeated early run on ebb0c80's SDC passed lock, placement (taps), sdc (24
items), constrained (19) and exceptions (3):

.. code-block:: text

   PASS  sdc          24 of 24 items passed, 346 s
   figures: timed_endpoints=1.1633e+05 exceptions=16 excepted_endpoints=3908 max_delays_ns=0.943

2 Figures
=========

The figures of the flow compare with run 09 as follows. There is no timing
repair in either run, so the slack is the netlist's own.

=============================  ==============  ==============
Figure                         Run 09          Run 11
=============================  ==============  ==============
Commit                         82a8b09         e7bd454
Synthesized cells              207,332         197,112
Flops                          about 26,200    28,186
Placed cells without taps      211,427         201,806     
Utilization after placement    55.45%          55.64% 
Worst slack on clk (ps)        -658            -994 
Failing clk endpoints          7,858           9,190    
Bench runs that pass           11 of 12        12 of 12
Mutants caught (all, control)  not run         22 of 30, 17 of 20
Conformance cases that pass    20 of 21        24 of 25
=============================  ==============  ==============

The worst path starts at an unnamed scan flop whose output fans out across
the die through a chain of eleven BUFx6f that electrical repair built, then
through seven BUFx2 of synthesis at 90 to 150 ps each, before 20 levels of
logic reach the coder's reader (1,877 ps of arrival). Such high-fanout
control nets want a register copy for each unit, or a buffer tree placed by
script before repair.

3 Not checked
=============

The whole of .ci/run was not repeated on ebb0c80, whose change touches only
the SDC: the flow through global placement reads it, so its timing report
differs from the one above on the reset ports' paths alone. The scan shift
simulation, the four-state simulation and the SLVT share were not run on
this netlist. The mutant draw's survivors are listed in
signoff/pending.
