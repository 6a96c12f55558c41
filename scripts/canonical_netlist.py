#!/usr/bin/env python3
"""Give the synthesized netlist the same instance names on every run.

Yosys's insbuf, the last step of the flow's synthesis, adds a buffer for each
pass-through wire, after hilomap's tie cells. It takes the wires in an order
that changes from run to run, so that two runs of one RTL number the same
buffers differently (review row L18); placement reads the cells in order, and
the layouts then differ. This script keeps the set of numbers and gives them
to the buffers in the order of their output nets' names, written as one block
where the first of them stood. Everything else is copied as it is.

usage: canonical_netlist.py IN.v OUT.v
"""
import re
import sys

TIE = 'sky130_fd_sc_hd__conb_1'
BUFFER = 'sky130_fd_sc_hd__buf_4'
CELL = re.compile(r'  (sky130_fd_sc_hd__\w+) (_(\d+)_) \((.*?)\);\n', re.S)
OUTPUT = re.compile(r'\.X\(([^)]*)\)')


def main(source, target):
    with open(source) as handle:
        text = handle.read()
    cells = list(CELL.finditer(text))
    ties = [int(cell.group(3)) for cell in cells if cell.group(1) == TIE]
    if not ties:
        sys.exit(f'canonical_netlist: no {TIE} in {source}, so the buffers of insbuf cannot be told apart')
    last_tie = max(ties)
    buffers = [cell for cell in cells if cell.group(1) == BUFFER and int(cell.group(3)) > last_tie]
    if not buffers:
        sys.exit(f'canonical_netlist: no {BUFFER} after the tie cell _{last_tie}_ in {source}')
    outputs = {}
    for cell in buffers:
        found = OUTPUT.search(cell.group(4))
        if not found:
            sys.exit(f'canonical_netlist: buffer {cell.group(2)} in {source} has no output X')
        outputs[cell.group(2)] = found.group(1).strip()
    if len(set(outputs.values())) != len(outputs):
        sys.exit(f'canonical_netlist: two buffers after _{last_tie}_ in {source} drive one net')
    width = len(buffers[0].group(2)) - 2
    numbers = sorted(int(cell.group(3)) for cell in buffers)
    ordered = sorted(buffers, key=lambda cell: outputs[cell.group(2)])
    block = ''.join(f'  {BUFFER} _{number:0{width}d}_ ({cell.group(4)});\n'
                    for cell, number in zip(ordered, numbers))
    pieces = []
    position = 0
    for index, cell in enumerate(buffers):
        pieces.append(text[position:cell.start()])
        if index == 0:
            pieces.append(block)
        position = cell.end()
    pieces.append(text[position:])
    with open(target, 'w') as handle:
        handle.write(''.join(pieces))
    print(f'canonical_netlist: {len(buffers)} buffers after tie cell _{last_tie}_ numbered by output net')


if __name__ == '__main__':
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
