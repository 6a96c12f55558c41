Flat synthesis
==============

The same flow as the first placement, with flat synthesis, port buffers named as ``buf_4`` and
the scan enable repaired with its case analysis lifted. The RTL had also changed since the first
run, so the effect of flat synthesis alone was measured on one RTL by synthesizing it both ways.

========================= =================== ===================
Synthesis of one RTL      Hierarchical        Flat
========================= =================== ===================
Cells (macros included)   115,441             95,619
Cell area                 0.718 mm2           0.638 mm2
========================= =================== ===================

Results
-------

====================================== ==================================
Quantity                               Value
====================================== ==================================
Cells after scan replacement           95,619 movable (taps excluded)
Flops and clock gates                  11,212 and 236
Core                                   2006.06 x 1670.08 um, 1.20:1
Channel                                767.0 um
Utilization after placement            42.3% (0.774 mm2 of 1.831 mm2)
WNS, TNS (setup, clk_core)             +0.048 ns, 0
Worst slack, clk_cfg                   +7.46 ns
Hold, ideal clocks                     -0.43 ns
``make place`` from RTL, 4 threads     41 min 13 s
====================================== ==================================

Setup is met at placement. The worst paths are still the reciprocal's seed, now from the
solver's operation register, then the correlation input's skid buffer and the lanes' partial
products::

    Startpoint: u_solver.f_op[33]$_DFF_PN0_
    Endpoint: u_solver.u_recip.k1[17]$_DFF_P_
       0.048   slack (MET)
    u_corr_buf.u_skid.head_data[28]$_DFF_P_/D    0.48 (MET)
    g_lane[1].u_lane.part_i_high[22]$_DFF_P_/D   0.61 (MET)

The scan enable now has a tree of 303 buffers, 20 deep. The signoff early run passed (lock, sdc,
constrained, exceptions, taps). The floorplan check failed only on the aspect.

Remaining faults
----------------

Synthesis leaves one tie cell of each kind for the whole block. The low one drove 690 pins across
the die, among them the SRAMs' ``web0`` and ``wmask0``, and the resizer does not repair tie nets,
so 45 pins stayed above 1.5 ns of slew (3.07 ns at ``web0`` of CORR1). Tie fanout is now repaired
after global placement, which gave 689 and 27 tie cells on this database.
