#!/usr/bin/env python3
# ============================================================================
# power_state.py
# Writes the supply-off tasks of the power bench
# ============================================================================
import re
import sys

IDENTIFIER = r'(\\\S+|[A-Za-z_][\w$]*)'
MODULE = re.compile(r'^module\s+' + IDENTIFIER + r'\s*[(;]')
PORT = re.compile(r'^\s+(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[[^]]+\]\s*)?' + IDENTIFIER + r'\s*;')
REGISTER = re.compile(r'^\s+reg\s+(?:signed\s+)?(?:\[[^]]+\]\s*)?' + IDENTIFIER + r'\s*(\[(\d+):(\d+)\])?\s*;')
INSTANCE = re.compile(r'^\s+' + IDENTIFIER + r'\s+' + IDENTIFIER + r'\s*\(')
FLOP_OUTPUT = re.compile(r'\.(QN|Q)\(')
KEYWORDS = {'module', 'assign', 'reg', 'wire', 'input', 'output', 'inout', 'always', 'initial'}

SEQUENTIAL_CELL = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_\w+$')
MEMORY_MODEL = re.compile(r'^fakeram_\d+x\d+$')
MEMORY_WORDS = 256


def read_modules(paths):
    modules = {}
    for path in paths:
        current = None
        last_instance = None
        for line in open(path):
            match = MODULE.match(line)
            if match:
                current = {'ports': [], 'registers': [], 'instances': [], 'flops': []}
                modules[match.group(1)] = current
                last_instance = None
                continue
            if current is None:
                continue
            if line.startswith('endmodule'):
                current = None
                continue
            match = PORT.match(line)
            if match:
                current['ports'].append((match.group(1), match.group(2)))
                continue
            match = REGISTER.match(line)
            if match:
                name, words = match.group(1), None
                if match.group(2):
                    low, high = sorted((int(match.group(3)), int(match.group(4))))
                    words = (low, high)
                current['registers'].append((name, words))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                last_instance = (match.group(1), match.group(2))
                current['instances'].append(last_instance)
                line = line[match.end():]

            # A netlist that OpenROAD writes puts the first pins on the
            # instance's own line
            match = FLOP_OUTPUT.search(line)
            if match and last_instance and SEQUENTIAL_CELL.match(last_instance[0]):
                current['flops'].append((last_instance[1], match.group(1)))
                last_instance = None
    return modules


def name_part(identifier):
    return identifier + ' ' if identifier.startswith('\\') else identifier


def collect(modules, module_name, path, state, skip):
    module = modules[module_name]
    for name, words in module['registers']:
        if words is None:
            state['registers'].append(path + '.' + name_part(name))
        else:
            state['memories'].append((path + '.' + name_part(name), words))
    for instance, pin in module['flops']:
        state['cells'].append((path + '.' + name_part(instance), pin))
    for cell, instance in module['instances']:
        child = path + '.' + name_part(instance)
        if MEMORY_MODEL.match(cell):
            state['registers'].append(child + '.rd_out')
            state['memories'].append((child + '.mem', (0, MEMORY_WORDS - 1)))
        elif cell in modules and cell not in skip:
            collect(modules, cell, child, state, skip)


def empty_state():
    return {'registers': [], 'memories': [], 'cells': []}


def main():
    if len(sys.argv) < 3:
        sys.exit('usage: power_state.py OUTPUT DESIGN_FILE...')
    output, paths = sys.argv[1], sys.argv[2:]
    modules = read_modules(paths)

    for name in ('ase_top', 'ase_slice'):
        if name not in modules:
            sys.exit(f'fourstate: no module {name} in {" ".join(paths)}')
    slices = [instance for cell, instance in modules['ase_top']['instances'] if cell == 'ase_slice']
    if len(slices) != 8:
        sys.exit(f'fourstate: {len(slices)} instances of ase_slice in ase_top, 8 expected')
    outputs = [name for direction, name in modules['ase_slice']['ports'] if direction == 'output']
    if not outputs:
        sys.exit('fourstate: ase_slice has no output ports')
    inputs = [name for direction, name in modules['ase_slice']['ports'] if direction == 'input']
    for port in ('clk_core', 'rst_n'):
        if port not in inputs:
            sys.exit(f'fourstate: ase_slice has no input {port}')

    slice_state = empty_state()
    collect(modules, 'ase_slice', 'SLICE', slice_state, set())
    top_state = empty_state()
    collect(modules, 'ase_top', 'dut', top_state, {'ase_slice'})
    if not (slice_state['registers'] or slice_state['cells']) or not (top_state['registers'] or top_state['cells']):
        sys.exit('fourstate: no registers found in the design files')

    def in_slice(text, instance):
        return text.replace('SLICE', 'dut.' + name_part(instance), 1)

    slice_registers = slice_state['registers'] + [cell + '.' + pin for cell, pin in slice_state['cells']]
    top_registers = top_state['registers'] + [cell + '.' + pin for cell, pin in top_state['cells']]

    lines = [f'// Generated by tests/fourstate/power_state.py from {" ".join(paths)}', '']

    # ------------------------------------------------------------------------
    # Supply off
    # ------------------------------------------------------------------------
    # A variable keeps its forced value after the release. A cell's output
    # net returns to its UDP, so the UDP is made unknown as well, by a change
    # of the cell's timing-check notifier, which every kit flop takes to X.
    lines.append('task automatic slice_supply_off;')
    for instance in slices:
        base = 'dut.' + name_part(instance)
        for port in outputs:
            lines.append(f"  force {base}.{name_part(port)} = 'x;")
        for register in slice_state['registers']:
            lines.append(f"  force {in_slice(register, instance)} = 'x;")
        for cell, pin in slice_state['cells']:
            path = in_slice(cell, instance)
            lines.append(f"  force {path}.{pin} = 1'bx;")
            lines.append(f"  {path}.notifier = ({path}.notifier !== 1'b1);")
        for memory, (low, high) in slice_state['memories']:
            lines.append(f"  for (int word = {low}; word <= {high}; word++) {in_slice(memory, instance)}[word] = 'x;")
    lines.append('endtask')
    lines.append('')

    # ------------------------------------------------------------------------
    # Supply on
    # ------------------------------------------------------------------------
    lines.append('task automatic slice_supply_on;')
    for instance in slices:
        base = 'dut.' + name_part(instance)
        for cell, pin in slice_state['cells']:
            path = in_slice(cell, instance)
            lines.append(f"  {path}.notifier = ({path}.notifier !== 1'b1);")
        for port in outputs:
            lines.append(f'  release {base}.{name_part(port)};')
        for register in slice_state['registers']:
            lines.append(f"  release {in_slice(register, instance)};")
        for cell, pin in slice_state['cells']:
            lines.append(f"  release {in_slice(cell, instance)}.{pin};")
    lines.append('endtask')
    lines.append('')

    # ------------------------------------------------------------------------
    # Slice registers and outputs
    # ------------------------------------------------------------------------
    lines.append('task automatic check_slice_state(output int unknown);')
    lines.append('  unknown = 0;')
    for instance in slices:
        for register in slice_registers:
            lines.append(f"  if ($isunknown({in_slice(register, instance)})) unknown++;")
    lines.append('endtask')
    lines.append('')

    lines.append('task automatic check_slice_outputs(output int known);')
    lines.append('  known = 0;')
    for instance in slices:
        base = 'dut.' + name_part(instance)
        for port in outputs:
            signal = f'{base}.{name_part(port)}'
            lines.append(f"  if (({signal} ^ {signal}) !== 'x) known++;")
    lines.append('endtask')
    lines.append('')

    # ------------------------------------------------------------------------
    # Slice clock and reset
    # ------------------------------------------------------------------------
    lines.append('task automatic check_slice_controls(output int running, output int released);')
    lines.append('  running  = 0;')
    lines.append('  released = 0;')
    for instance in slices:
        base = 'dut.' + name_part(instance)
        lines.append(f"  if ({base}.clk_core !== 1'b0) running++;")
        lines.append(f"  if ({base}.rst_n !== 1'b0) released++;")
    lines.append('endtask')
    lines.append('')

    # The reset is sampled at the falling edge of the core clock, so a gated
    # rising edge always sees the value that the slice's flops take in
    lines.append(f'int   slice_reset_edges   [{len(slices)}];')
    lines.append(f'logic slice_reset_sampled [{len(slices)}];')
    lines.append('')
    lines.append('always @(negedge clk_core) begin')
    for index, instance in enumerate(slices):
        lines.append(f"  slice_reset_sampled[{index}] = dut.{name_part(instance)}.rst_n;")
    lines.append('end')
    lines.append('')
    for index, instance in enumerate(slices):
        base = 'dut.' + name_part(instance)
        lines.append(f"always @(posedge {base}.clk_core) if (slice_reset_sampled[{index}] === 1'b0) slice_reset_edges[{index}]++;")
    lines.append('')

    # ------------------------------------------------------------------------
    # Top registers
    # ------------------------------------------------------------------------
    lines.append('task automatic check_top_state(output int unknown, input bit report);')
    lines.append('  unknown = 0;')
    for register in top_registers:
        text = register.replace('\\', '\\\\')
        lines.append(f'  if ($isunknown({register})) begin')
        lines.append(f'    unknown++;')
        lines.append(f'    if (report) $display("fourstate: unknown top register {text} = %b", {register});')
        lines.append(f'  end')
    for memory, (low, high) in top_state['memories']:
        text = memory.replace('\\', '\\\\')
        lines.append(f'  for (int word = {low}; word <= {high}; word++) begin')
        lines.append(f'    if ($isunknown({memory}[word])) begin')
        lines.append(f'      unknown++;')
        lines.append(f'      if (report) $display("fourstate: unknown top memory word {text}[%0d]", word);')
        lines.append(f'    end')
        lines.append(f'  end')
    lines.append('endtask')
    lines.append('')
    lines.append(f'localparam int SLICE_STATE_REGISTERS = {len(slices) * len(slice_registers)};')
    lines.append(f'localparam int SLICE_OUTPUTS = {len(slices) * len(outputs)};')
    lines.append(f'localparam int SLICES = {len(slices)};')
    lines.append(f'localparam int TOP_STATE_REGISTERS = {len(top_registers)};')

    with open(output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'fourstate: {len(slices)} slices, {len(outputs)} slice outputs, '
          f'{len(slice_state["registers"])} slice registers, {len(slice_state["cells"])} slice flop cells, '
          f'{len(slice_state["memories"])} slice memories, {len(top_state["registers"])} top registers, '
          f'{len(top_state["cells"])} top flop cells, {len(top_state["memories"])} top memories')


if __name__ == '__main__':
    main()
