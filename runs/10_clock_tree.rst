Clock tree trials
=================

The clock tree was tried on the stitched and legalized database of run 9's
netlist (copied to a scratch folder), each trial in a session of its own at
four threads. Latency is the late arrival at the register and macro clock pins
of clk_core at ss with placement parasitics, so every figure here is an
estimate. All trials ran on the netlist from before the reciprocal change
below. The targets are 3.5 ns of insertion and 0.6 ns of skew.

=========================================================  =============  ===========
Tree                                                       clk_core (ns)  Skew (ns)
=========================================================  =============  ===========
Stock builder, 20 sinks in 60 um leaf clusters             4.97 to 6.59   1.62
Stock builder, 50 sinks in 200 um leaf clusters            4.94 to 6.68   1.73
Stock builder, no insertion-delay balancing                3.14 to 6.49   3.35
Root buffer in the channel, gated nets built one by one    3.36 to 8.40   5.04
The same, clock gates moved up the tree by arrival         2.13 to 7.28   5.15
Own fanout tree (flow/clock_tree.tcl)                      3.14 to 4.95   1.81
=========================================================  =============  ===========

The stock builder makes a binary tree, and at ss each clkbuf_16 stage costs
0.25 to 0.45 ns. From the pin, a register behind a clock gate saw the port
(0.78 ns into 236 fF), the root (0.77 ns), four to five tree levels, the gate,
and four more levels below a large gate. The builder then pads the free
registers with chains of up to six delay buffers to match, which sets the
latency of every register to that of the deepest gated one::

    clk_core (in)                               0.762    0.762
    clkbuf_0_clk_core/X (clkbuf_16)             0.688    1.450
    delaybuf_106_clk_core/X (clkbuf_16)         0.291    1.743
    ... five more delay buffers ...
    clkbuf_1_0_0_clk_core/X (clkbuf_16)         0.331    3.242

The deepest path ran through a gate behind another gate: the solver's factor
gate and, under it, the reciprocal's result register. The RTL was changed so
that the result register is gated from the free clock with the factor enable
folded into its own enable (gsic_recip, free_clk and run), which leaves no gate
behind another one. The clock gates were also resized from sdlclkp_1 to
sdlclkp_4: the factor gate drove 145 fF with a 2.17 ns edge.

A root buffer inserted by hand stops the stock builder (CTS-0105, the net
already has a clock buffer), and with the nets named by -clk_nets each gated
net is built on its own and never balanced against the rest, which gave 5 ns
of skew. Moving the gates up to earlier tree buffers loaded those buffers and
made the free registers later again.

The own tree has a root in the middle of the channel above the clock pin, then
trunks, spines, branches and leaves, each group cut by halving its sinks'
positions. Free registers hang on leaf buffers of up to 20 sinks. A gate with
up to 16 registers drives them itself from a branch; one with up to ten leaves
drives them from a spine; a larger one drives a buffer beside it, which
carries its own branches, and hangs on the root. Every register is then four
or five cells below the root. Its worst register still sits 1.8 ns after the
earliest, because each level is grouped by count, not by wire length: on the
slowest path a trunk drove 367 fF and a spine 241 fF::

    clk_core (in)                                0.490    0.490
    clk_core_root_807/X (clkbuf_16, 11 loads)    0.985    1.475
    clk_core_trunk_806/X (clkbuf_16, 487 fF in)  0.927    2.402
    clk_core_spine_802/X (clkbuf_16)             0.722    3.125
    u_solver.u_sc_value.u_gate.u_cell/GCLK       0.896    4.021
    clk_core_gated_leaf_171/X (clkbuf_8)         0.667    4.689

clk_cfg is clk_core divided by two at the top, so its small tree is delayed to
the mean latency of clk_core by clkbuf_4 cells at its pin (8 in the first full
pass). On the netlist of the first full pass the own tree gave 2.83 to
4.96 ns at the end of the tree stage. It was taken for the first full pass. Its miss of the
insertion and skew targets stays open; the next step is to group the upper
levels by wire length and to balance the leaves by their measured arrival.
