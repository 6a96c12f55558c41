#!/usr/bin/env python3
"""Expected (q, lz) of every pivot for tests/unit/gsic_recip_tb.sv.

Writes build/solver/vectors/recip.hex, one line per pivot 1 to 131071,
holding q * 32 + lz from recip() of model/gsic_model.py. The bench is built
like tests/unit/gsic_solver_tb.sv (see gen_gsic_solver.py), with top
gsic_recip_tb and the files rtl/gsic_recip.sv, rtl/gsic_solver_booth.sv,
rtl/gsic_solver_csa.sv, rtl/gsic_solver_add.sv, rtl/gsic_solver_store.sv
and rtl/gsic_clock_gate.sv.
"""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gsic_model as model  # noqa: E402

OUT = os.path.join(ROOT, "build", "solver", "vectors")


def main():
    os.makedirs(OUT, exist_ok=True)
    with open(os.path.join(OUT, "recip.hex"), "w") as out:
        for pivot in range(1, model.PIVOT_MAX + 1):
            q, lz = model.recip(pivot)
            out.write("%05x\n" % ((q << 5) | lz))
    print("pivots %d" % model.PIVOT_MAX)


if __name__ == "__main__":
    main()
