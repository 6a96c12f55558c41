One timing iteration in global placement
========================================

To shorten the flow, the database of the flat-synthesis run (03_flat_synthesis.rst) was placed again with a single
timing-driven reweighting at 30% overflow (``-timing_driven_net_reweight_overflow {30}``) instead
of the placer's two.

============================= ================ =================
Global placement stage        Two iterations   One iteration
============================= ================ =================
Run time                      39 min 3 s       28 min 32 s
WNS after repair_design       0.00 ns          -0.31 ns
TNS after repair_design       0.00 ns          -0.35 ns
============================= ================ =================

The single iteration ran on 2 threads beside another placement, so its time is if anything long.
It saves about ten minutes and costs 0.3 ns. The two iterations are kept, because the slack is
needed after the clock tree, and the flow through detailed placement stays near 40 minutes.
