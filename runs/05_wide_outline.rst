Outline at 1.5:1 with tie fanout repaired
=========================================

The outline now keeps the specified 1.5:1 aspect, so the core is wider than the macro row and the
spare width goes to the four vertical gaps (98 um each). Tie fanout is repaired after global
placement. The RTL had changed again since the flat-synthesis run (fewer flops, Booth-recoded
solver multipliers).

Results
-------

====================================== ==================================
Quantity                               Value
====================================== ==================================
Cells after synthesis                  89,380 (macros included)
Cell area after synthesis              0.603 mm2
Flops and clock gates                  10,895 and 233
Core                                   2241.12 x 1496.00 um, 1.50:1
Vertical gaps, channel                 98.0 um, 592.9 um
Side pins (west and east)              y = 482.4 to 953.8 um
Utilization after placement            40.4% (0.741 mm2 of 1.833 mm2)
WNS, TNS (setup, clk_core)             -0.443 ns, -6.55 ns (27 endpoints)
Hold, ideal clocks                     -0.43 ns
Slew, capacitance and fanout misses    0
``make place`` from RTL, 4 threads     32 min 19 s (global placement 30 min 21 s)
Floorplan check                        all passed, 15 s
signoff early                          PARTIAL, 5 of 5 groups passed, 54 s
====================================== ==================================

The slack is within the stage's goal of -0.63 ns. Twenty-six of the 27 failing endpoints are the
Booth recoding registers of the factor multiplier, fed from the L scaler's output through 30
levels of logic::

    Startpoint: u_solver.u_l_scale.total_im[35]$_DFF_P_
    Endpoint: u_solver.u_factor_mac.u_b.plus_one[8]$_DFF_P_
      -0.443   slack (VIOLATED)
    u_solver.u_factor_mac.u_b.minus_two[6]$_DFF_P_/D   -0.42 (VIOLATED)
    u_solver.u_factor_mac.u_b.plus_two[6]$_DFF_P_/D    -0.41 (VIOLATED)

The other is in ``u_solver.u_solve_im.u_a``. A register between the scaler's sum and the recoding,
or the recoding moved after the register, would take the miss out.

Not checked
-----------

Clocks are ideal and parasitics are estimated from placement, so hold and the port budgets against
the mean clock arrival are not yet meaningful. In shift mode the same database is fully
constrained (``check_setup`` clean) with no setup miss, but the scan chains are not stitched yet.
Global routing was not run, so there is no overflow figure.
