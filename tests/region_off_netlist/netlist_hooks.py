#!/usr/bin/env python3
# ------------------------------------------------------------------
# netlist_hooks.py: region forces and probes from the layout
# ------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

DECLARATION_PATTERN = re.compile(r'^\s*(input|output|inout|wire)\s+(\[\s*-?\d+\s*:\s*-?\d+\s*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;')
INSTANCE_PATTERN    = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
MODULE_PATTERN      = re.compile(r'^\s*module\s+([A-Za-z_][\w$]*)')
SIMPLE_NAME         = re.compile(r'[A-Za-z_][\w$]*')
BIT_NAME            = re.compile(r'(.+)\[(\d+)\]')
KEYWORDS            = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg', 'supply0', 'supply1'}


def fail(message):
    sys.exit(f'netlist_hooks: {message}')


def escape(name):
    return name if SIMPLE_NAME.fullmatch(name) else f'\\{name} '


def unescape(name):
    return name[1:] if name.startswith('\\') else name


# ------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------

# Declarations and instances of one module of a flat netlist
def read_module(path, module):
    scalars   = set()
    vectors   = {}
    ports     = []
    instances = {}
    inside    = False
    found     = False
    with open(path) as netlist:
        for line in netlist:
            match = MODULE_PATTERN.match(line)
            if match:
                inside = match.group(1) == module
                found |= inside
                continue
            if not inside:
                continue
            if line.lstrip().startswith('endmodule'):
                inside = False
                continue
            match = DECLARATION_PATTERN.match(line)
            if match:
                kind, width, name = match.groups()
                name = unescape(name)
                if width:
                    msb, lsb = (int(value) for value in width.strip('[] ').split(':'))
                    vectors[name] = (min(msb, lsb), max(msb, lsb))
                else:
                    scalars.add(name)
                if kind == 'input':
                    ports.append(name)
                continue
            match = INSTANCE_PATTERN.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances[unescape(match.group(2))] = match.group(1)
    if not found:
        fail(f'{path} holds no module {module}')
    return scalars, vectors, ports, instances


def modules_of(paths):
    names = set()
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                match = MODULE_PATTERN.match(line)
                if match:
                    names.add(match.group(1))
    return names


# A database net name as the netlist spells it, or None
def netlist_net(name, scalars, vectors):
    if name in scalars:
        return escape(name)
    match = BIT_NAME.fullmatch(name)
    if match and match.group(1) in vectors:
        low, high = vectors[match.group(1)]
        if low <= int(match.group(2)) <= high:
            return f'{escape(match.group(1))}[{match.group(2)}]'
    return None


# Cell models holding a timing-check notifier, which is how the kit's
# flops, latches and clock gates keep a state that an X can reach
def state_masters(model_paths):
    masters = set()
    for path in model_paths:
        module = None
        for line in pathlib.Path(path).read_text().splitlines():
            match = MODULE_PATTERN.match(line)
            if match:
                module = match.group(1)
            elif module and re.match(r'^\s*reg\s+notifier\s*;', line):
                masters.add(module)
    return masters


# The database escapes the brackets of a name that the netlist writes
# as one escaped identifier
def database_name(name):
    return name.replace('\\[', '[').replace('\\]', ']')


def read_cells(path):
    header = {}
    cells  = {}
    pins   = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        if fields[0] in ('database', 'supply', 'physical') and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] == 'cell' and len(fields) == 4:
            cells[database_name(fields[1])] = fields[2]
        elif fields[0] == 'pin' and len(fields) == 5:
            pins.append([database_name(field) for field in fields[1:]])
        else:
            fail(f'{path}:{number}: unparsed line: {line}')
    for key in ('database', 'supply', 'physical'):
        if key not in header:
            fail(f'{path} has no {key} line')
    if not cells:
        fail(f'{path} lists no cell on {header["supply"]}')
    return header, cells, pins


# ------------------------------------------------------------------
# Include files
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cells', required=True, help='cell list of region_cells.tcl')
    parser.add_argument('--netlist', required=True, help='top netlist')
    parser.add_argument('--top', default='tisza_rbl', help='top module of the netlist')
    parser.add_argument('--slice-netlist', required=True, help='slice netlist')
    parser.add_argument('--models', nargs='+', required=True, help='cell models')
    parser.add_argument('--scope', default='dut.u_netlist', help='netlist instance as the testbench sees it')
    parser.add_argument('--hooks', required=True, help='testbench include to write')
    parser.add_argument('--probes', required=True, help='shell include to write')
    arguments = parser.parse_args()

    header, cells, pins = read_cells(arguments.cells)
    supply = header['supply']
    scalars, vectors, _, instances = read_module(arguments.netlist, arguments.top)

    # Every cell on the supply must be in the netlist as the same master
    missing = [name for name in cells if name not in instances]
    if missing:
        fail(f'{len(missing)} cells on {supply} are not in {arguments.netlist}, first {missing[:5]}')
    changed = [name for name, master in cells.items() if instances[name] != master]
    if changed:
        fail(f'{len(changed)} cells on {supply} have another master in the netlist, first {changed[:5]}')

    forced   = {}
    crossing = {}
    for instance, pin, net, kind in pins:
        if net == '-':
            continue
        spelled = netlist_net(net, scalars, vectors)
        if spelled is None:
            fail(f'net {net} of {instance}/{pin} is not declared in {arguments.netlist}')
        forced[spelled] = True
        if kind == 'crossing':
            crossing[spelled] = True
    if not forced or not crossing:
        fail(f'no output net of a cell on {supply} {"leaves it" if forced else "is connected"}')

    holding = state_masters(arguments.models)
    state_cells = [name for name, master in sorted(cells.items()) if master in holding]

    slice_modules = modules_of([arguments.slice_netlist])
    slices = [name for name, master in instances.items() if master in slice_modules]
    if not slices:
        fail(f'{arguments.netlist} instantiates no module of {arguments.slice_netlist}')
    slice_module = instances[slices[0]]
    _, _, slice_inputs, _ = read_module(arguments.slice_netlist, slice_module)
    slice_strobes = [name for name in slice_inputs if re.fullmatch(r'move_\w+_valid', name)]
    for name in ('slice_ready', 'rb_ready', 'move_desc_valid', 'move_cmd_valid', 'move_cmd_code'):
        if not re.search(rf'^\s*(input|output)\s+(\[[^\]]*\]\s*)?{name}\s*;', pathlib.Path(arguments.slice_netlist).read_text(), re.M):
            fail(f'{slice_module} has no port {name}')
    if 'move_desc_valid' not in slice_strobes:
        fail(f'{slice_module} has no move_desc_valid input')
    if not slice_inputs or not slice_strobes:
        fail(f'{slice_module} has no inputs or no move strobes')

    scope = arguments.scope
    lines = [f'// Written by netlist_hooks.py from {arguments.cells}', '']

    # Outputs unknown while the rail is off
    lines.append('task automatic region_rail_off();')
    for net in forced:
        lines.append(f"    force {scope}.{net} = 1'bx;")
    lines.append('endtask')
    lines.append('')

    # A forced net returns to its driver on release, but a state element
    # keeps what it held, so each one's notifier is toggled a picosecond
    # later to make its state unknown, as after a real power loss. The
    # delay lets the released nets settle first.
    lines.append('task automatic region_rail_on();')
    for net in forced:
        lines.append(f'    release {scope}.{net};')
    lines.append('    #(0.001);')
    for name in state_cells:
        notifier = f'{scope}.{escape(name)}.notifier'
        lines.append(f"    {notifier} = ({notifier} === 1'b0);")
    lines.append('endtask')
    lines.append('')

    # Slice input probes
    lines.append(f'localparam int SLICES = {len(slices)};')
    lines.append('')
    lines.append('function automatic string slice_unknown_inputs(input int slice);')
    lines.append('    string names;')
    lines.append('    names = "";')
    lines.append('    case (slice)')
    for index, name in enumerate(slices):
        lines.append(f'        {index}: begin')
        for port in slice_inputs:
            lines.append(f'            if ($isunknown({scope}.{escape(name)}.{port})) names = {{names, " {port}"}};')
        lines.append('        end')
    lines.append('        default: names = " (no such slice)";')
    lines.append('    endcase')
    lines.append('    return names;')
    lines.append('endfunction')
    lines.append('')

    lines.append(f'wire [{len(slice_strobes) - 1}:0] slice_strobes [0:SLICES-1];')
    for index, name in enumerate(slices):
        joined = ', '.join(f'{scope}.{escape(name)}.{port}' for port in slice_strobes)
        lines.append(f'assign slice_strobes[{index}] = {{{joined}}};')
    lines.append('')
    lines.append('wire slice_starts [0:SLICES-1];')
    for index, name in enumerate(slices):
        lines.append(f'assign slice_starts[{index}] = {scope}.{escape(name)}.move_desc_valid;')
    lines.append('')

    lines.append(f'localparam int REGION_OUTPUTS = {len(forced)};')
    lines.append(f'localparam int REGION_FLOPS   = {len(state_cells)};')
    pathlib.Path(arguments.hooks).write_text('\n'.join(lines) + '\n')

    # Names that the testbench reads in the RTL, here taken at the first
    # slice's ports and at the nets that leave the region
    first = escape(slices[0])
    lines = [f'// Written by netlist_hooks.py from {arguments.cells}', '']
    ready = ', '.join(f'u_netlist.{escape(name)}.slice_ready' for name in reversed(slices))
    lines.append(f'assign slice_ready     = {{{ready}}};')
    lines.append(f'assign rb_ready        = u_netlist.{first}.rb_ready;')
    lines.append(f'assign move_desc_valid = u_netlist.{first}.move_desc_valid;')
    lines.append(f'assign move_cmd_valid  = u_netlist.{first}.move_cmd_valid;')
    lines.append(f'assign move_cmd_code   = u_netlist.{first}.move_cmd_code;')
    lines.append('')
    lines.append(f'wire [{len(crossing) - 1}:0] region_crossing;')
    lines.append('assign region_crossing = {')
    lines.append(',\n'.join(f'    u_netlist.{net}' for net in crossing))
    lines.append('};')
    pathlib.Path(arguments.probes).write_text('\n'.join(lines) + '\n')

    print(f'netlist_hooks: {len(cells)} cells on {supply} ({len(state_cells)} holding state, '
          f'{header["physical"]} physical only), {len(forced)} nets forced, {len(crossing)} of them leave {supply}, '
          f'{len(slices)} slices of {len(slice_inputs)} inputs')


if __name__ == '__main__':
    main()
