Lane count
==========

The plan sets ``LANES`` to 2 or 3, whichever comes nearer the estimate of
36,000 cells, since one lane carries the 352 MACs of a symbol only at SF32.
Both counts come from the same RTL (commit 910303e) and the same flat
synthesis, with the top parameter set by ``VERILOG_TOP_PARAMS``.

====== ============================= ===========================
LANES  Cells after synthesis         Area after synthesis
====== ============================= ===========================
2      89,380 (run 6)                2.12 mm2 with the macros
3      104,116                       2.21 mm2 with the macros
====== ============================= ===========================

A third lane adds about 14,700 cells and moves the count further from the
estimate, so ``LANES`` stays at 2. The workload run measures 241.9 cycles a
symbol with two lanes, well inside the 329-cycle period. Both counts are far
above 36,000, mostly because of the solver's ten two-stage multipliers and the
lanes' Booth multipliers. The third lane's count was not placed.
