include = ["signoff/gsic.limits.toml", "signoff/gsic.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/narrow/9_final.odb"
gds = "build/narrow/9_final.gds"

# The narrowed revision is the base's netlist in a shorter outline. Layout may size and buffer.
[frozen]
start = "build/flow/9_final.odb"
keep = ["logic", "ports", "pin_order"]
reason = "the north edge moves south for the decoder's second engine; netlist, register names, scan chains and pin order stay the base's"

# outline at 48% utilization: the base's die less 31 rows of 2.72 um, 2284.36 x 1447.04 um
[[goal]]
figure = "die_area_um2"
max = 3310000
