Global placement without timing
===============================

Global placement takes most of the flow's time, so the database of the first placement was placed
again without ``-timing_driven``, with everything else unchanged.

============================= ================ =================
Global placement stage        Timing-driven    Wire length only
============================= ================ =================
Run time, 4 threads           46 min 54 s      10 min 59 s
WNS after repair_design       -0.15 ns         -3.39 ns
TNS after repair_design       -0.29 ns         -1127.94 ns
============================= ================ =================

Most of the timing-driven time goes to the resizer runs inside its two reweighting iterations.
Without them the channel logic is placed for wire length alone, and the long solver and lane paths
miss by more than 3 ns, which later repair would have to recover. Timing-driven placement stays.
