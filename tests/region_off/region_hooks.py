#!/usr/bin/env python3
# ------------------------------------------------------------------
# region_hooks.py: region forces and slice probes from the RTL
# ------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

PORT_PATTERN     = re.compile(r'^\s*(input|output)\s+(?:wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$')
INSTANCE_PATTERN = re.compile(r'^\s*(rbl_\w+)\s+(?:#\([^)]*\)\s*)?(u_\w+)\s*\(')
REGISTER_PATTERN = re.compile(r'^\s*(\w+)\s*(?:\[[^\]]*\])?\s*<=')


def module_file(rtl_root, module):
    matches = sorted(rtl_root.glob(f'*/{module}.v'))
    if not matches:
        sys.exit(f'region_hooks: no RTL file for module {module}')
    return matches[0]


def ports(path, direction):
    found = []
    for line in path.read_text().splitlines():
        match = PORT_PATTERN.match(line)
        if match and match.group(1) == direction:
            found.append(match.group(3))
    return found


def instances(path):
    found = []
    for line in path.read_text().splitlines():
        match = INSTANCE_PATTERN.match(line)
        if match:
            found.append((match.group(1), match.group(2)))
    return found


# Every name on the left of a non-blocking assignment is a flop, since
# combinational blocks use blocking assignments only
def registers(path):
    names = []
    for line in path.read_text().splitlines():
        match = REGISTER_PATTERN.match(line)
        if match and match.group(1) not in names:
            names.append(match.group(1))
    return names


def region_registers(rtl_root, module, scope):
    path  = module_file(rtl_root, module)
    found = [f'{scope}.{name}' for name in registers(path)]
    for child, instance in instances(path):
        found += region_registers(rtl_root, child, f'{scope}.{instance}')
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--rtl', required=True, help='RTL root holding common/, slice/ and top/')
    parser.add_argument('--out', required=True, help='include file to write')
    arguments = parser.parse_args()

    rtl_root = pathlib.Path(arguments.rtl)
    top_path = module_file(rtl_root, 'tisza_rbl')

    region_scope = None
    slice_scopes = []
    for module, instance in instances(top_path):
        if module == 'rbl_region':
            region_scope = f'dut.{instance}'
        elif module == 'rbl_slice':
            slice_scopes.append(f'dut.{instance}')
    if region_scope is None or not slice_scopes:
        sys.exit('region_hooks: the top holds no region or no slice instance')

    region_outputs = ports(module_file(rtl_root, 'rbl_region'), 'output')
    region_flops   = region_registers(rtl_root, 'rbl_region', region_scope)
    slice_path     = module_file(rtl_root, 'rbl_slice')
    slice_inputs   = ports(slice_path, 'input')
    slice_strobes  = [name for name in slice_inputs if re.fullmatch(r'move_\w+_valid', name)]
    if 'move_desc_valid' not in slice_strobes:
        sys.exit('region_hooks: the slice has no move_desc_valid input')
    if not region_outputs or not region_flops or not slice_inputs or not slice_strobes:
        sys.exit('region_hooks: a port or register list came out empty')

    lines = ['// Written by region_hooks.py from the RTL', '']

    # Region outputs and flops unknown while the rail is off
    lines.append('task automatic region_rail_off();')
    for name in region_outputs:
        lines.append(f"    force {region_scope}.{name} = 'x;")
    for name in region_flops:
        lines.append(f"    force {name} = 'x;")
    lines.append('endtask')
    lines.append('')

    # The flops keep their unknown value after the release
    lines.append('task automatic region_rail_on();')
    for name in region_outputs:
        lines.append(f'    release {region_scope}.{name};')
    for name in region_flops:
        lines.append(f'    release {name};')
    lines.append('endtask')
    lines.append('')

    # Slice input probes
    lines.append(f'localparam int SLICES = {len(slice_scopes)};')
    lines.append('')
    lines.append('function automatic string slice_unknown_inputs(input int slice);')
    lines.append('    string names;')
    lines.append('    names = "";')
    lines.append('    case (slice)')
    for index, scope in enumerate(slice_scopes):
        lines.append(f'        {index}: begin')
        for name in slice_inputs:
            lines.append(f'            if ($isunknown({scope}.{name})) names = {{names, " {name}"}};')
        lines.append('        end')
    lines.append('        default: names = " (no such slice)";')
    lines.append('    endcase')
    lines.append('    return names;')
    lines.append('endfunction')
    lines.append('')

    lines.append(f'wire [{len(slice_strobes) - 1}:0] slice_strobes [0:SLICES-1];')
    for index, scope in enumerate(slice_scopes):
        joined = ', '.join(f'{scope}.{name}' for name in slice_strobes)
        lines.append(f'assign slice_strobes[{index}] = {{{joined}}};')
    lines.append('')
    lines.append('wire slice_starts [0:SLICES-1];')
    for index, scope in enumerate(slice_scopes):
        lines.append(f'assign slice_starts[{index}] = {scope}.move_desc_valid;')
    lines.append('')

    lines.append(f'localparam int REGION_OUTPUTS = {len(region_outputs)};')
    lines.append(f'localparam int REGION_FLOPS   = {len(region_flops)};')

    pathlib.Path(arguments.out).write_text('\n'.join(lines) + '\n')
    print(f'region_hooks: {len(region_outputs)} region outputs, {len(region_flops)} region registers, '
          f'{len(slice_scopes)} slices of {len(slice_inputs)} inputs')


if __name__ == '__main__':
    main()
