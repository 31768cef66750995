#!/usr/bin/env python3
# ------------------------------------------------------------------
# bypass_clamp.py: netlist copy with one clamp gate bypassed
# ------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help='top netlist to read')
    parser.add_argument('--out', required=True, help='netlist copy to write')
    parser.add_argument('--instance', default='u_clamp_cmd.g_bit[27].u_and',
                        help='clamp gate (default: the move_cmd_valid bit)')
    parser.add_argument('--data-pin', default='A', help="gate pin on the region's output")
    parser.add_argument('--enable-pin', default='B', help='gate pin on the clamp enable')
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()

    # The gate's statement, from its master to the closing parenthesis
    name = re.escape(arguments.instance)
    statement = re.compile(rf'^(\s*\w+\s+\\?{name}\s*\()(.*?)\);', re.M | re.S)
    matches = list(statement.finditer(text))
    if len(matches) != 1:
        sys.exit(f'bypass_clamp: {len(matches)} statements for {arguments.instance} in {arguments.netlist}')
    match = matches[0]

    pins = dict(re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', match.group(2)))
    for pin in (arguments.data_pin, arguments.enable_pin):
        if pin not in pins:
            sys.exit(f'bypass_clamp: {arguments.instance} has no pin {pin}')

    # Both inputs on the data net make the gate a buffer of the region's output
    data = pins[arguments.data_pin]
    pattern = rf'(\.{arguments.enable_pin}\s*\(\s*)[^()]*?(\s*\))'
    connections = re.sub(pattern, lambda found: f'{found.group(1)}{data}{found.group(2)}', match.group(2), count=1)
    text = text[:match.start(2)] + connections + text[match.end(2):]

    with open(arguments.out, 'w') as out:
        out.write(text)
    print(f'bypass_clamp: {arguments.instance} pin {arguments.enable_pin} moved from '
          f'{pins[arguments.enable_pin].strip()} to {data.strip()} in {arguments.out}')


if __name__ == '__main__':
    main()
