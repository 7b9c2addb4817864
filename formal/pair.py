#!/usr/bin/env python3
# Old and new units side by side, for the equivalence runs

import argparse
import re
import sys
from pathlib import Path


def matching_paren(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == '(':
            depth += 1
        elif text[position] == ')':
            depth -= 1
            if depth == 0:
                return position
    raise ValueError('unbalanced parentheses')


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    return re.sub(r'//[^\n]*', '', text)


def connections(body):
    pins = {}
    for match in re.finditer(r'\.(\w+)\s*\(', body):
        close = matching_paren(body, match.end() - 1)
        pins[match.group(1)] = body[match.end():close].strip()
    return pins


def header_end(text, module):
    """Position after the module name, its imports and its parameter list."""
    match = re.search(r'\bmodule\s+' + module + r'\b', text)
    if not match:
        return None, ''
    position = match.end()
    parameters = ''
    while True:
        step = re.compile(r'\s*import\s+[\w:*]+\s*;|\s*#\s*\(').match(text, position)
        if not step:
            return position, parameters
        if step.group(0).endswith('('):
            close = matching_paren(text, step.end() - 1)
            parameters = text[step.end():close].strip()
            position = close + 1
        else:
            position = step.end()


def module_ports(path, module):
    text = strip_comments(Path(path).read_text())
    position, _ = header_end(text, module)
    if position is None:
        sys.exit(f'pair: no module {module} in {path}')
    open_paren = text.index('(', position)
    ports = {}
    for declaration in text[open_paren + 1:matching_paren(text, open_paren)].split(','):
        found = re.fullmatch(r'\s*(input|output)\s+logic\s*((?:\[[^\]]+\]\s*)*)(\w+)\s*', declaration)
        if not found:
            sys.exit(f'pair: cannot read port "{declaration.strip()}" of {module}')
        ports[found.group(3)] = (found.group(1), found.group(2).replace(' ', ''))
    return ports


def read_top(path):
    text = strip_comments(Path(path).read_text())
    name = re.search(r'\bmodule\s+(\w+)', text).group(1)
    position, parameters = header_end(text, name)
    open_paren = text.index('(', position)
    close = matching_paren(text, open_paren)
    ports = set(re.findall(r'(\w+)\s*(?:,|$)', text[open_paren + 1:close]))

    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s*(#\s*\()?', text[close:], re.M):
        start = close + match.end()
        instance_parameters = ''
        if match.group(2):
            end = matching_paren(text, start - 1)
            instance_parameters = '#' + text[start - 1:end + 1]
            start = end + 1
        found = re.compile(r'\s*(u_\w+)\s*\(').match(text, start)
        if found:
            end = matching_paren(text, found.end() - 1)
            instances[found.group(1)] = (match.group(1), instance_parameters,
                                         connections(text[found.end() - 1:end + 1]))

    read_by_assign = set()
    for found in re.finditer(r'^\s*assign\s+\w+\s*=([^;]*);', text, re.M):
        read_by_assign.update(re.findall(r'\b([A-Za-z_]\w*)\b', found.group(1)))
    return parameters, ports, instances, read_by_assign


def side(top, directory, units):
    parameters, top_ports, instances, read_by_assign = read_top(top)
    missing = [unit for unit in units if unit not in instances]
    if missing:
        sys.exit(f'pair: {top} has no instance {", ".join(missing)}')

    nets = {}
    for unit in units:
        module, _, pins = instances[unit]
        ports = module_ports(Path(directory) / f'{module}.sv', module)
        if set(pins) != set(ports):
            sys.exit(f'pair: {top}: {unit} connects {sorted(set(pins) ^ set(ports))} unlike {module}')
        for pin, net in pins.items():
            if not re.fullmatch(r'[A-Za-z_]\w*', net):
                sys.exit(f'pair: {top}: {unit}.{pin} is connected to "{net}", not to a net')
            direction, width = ports[pin]
            entry = nets.setdefault(net, {'width': width, 'drivers': []})
            if entry['width'] != width:
                sys.exit(f'pair: {top}: net {net} is {entry["width"]} and {width} wide')
            if direction == 'output':
                entry['drivers'].append(f'{unit}.{pin}')

    read_outside = set(read_by_assign) | top_ports
    for unit, (_, _, pins) in instances.items():
        if unit not in units:
            for net in pins.values():
                read_outside.update(re.findall(r'\b([A-Za-z_]\w*)\b', net))

    # A net that an included unit drives is an output of the side when the top also takes it to
    # a port, an assign or a unit left out. The nets between included units stay inside.
    inputs, outputs, internal = {}, {}, {}
    for net, entry in nets.items():
        if len(entry['drivers']) > 1:
            sys.exit(f'pair: {top}: net {net} has drivers {entry["drivers"]}')
        if not entry['drivers']:
            inputs[net] = entry['width']
        elif net in read_outside:
            outputs[net] = entry['width']
        else:
            internal[net] = entry['width']
    return {'parameters': parameters, 'instances': instances, 'units': units,
            'inputs': inputs, 'outputs': outputs, 'internal': internal}


def declaration(width, name):
    return f'logic {width} {name}' if width else f'logic {name}'


def emit(info, net_prefix):
    lines = []
    for net, width in sorted(info['internal'].items()):
        lines.append(f'  {declaration(width, net_prefix + net)};')
    for unit in info['units']:
        module, parameters, pins = info['instances'][unit]
        lines.append('')
        head = f'  {module}'
        if parameters:
            head += f' {parameters}'
        lines.append(f'{head} {net_prefix}{unit} (')
        connected = []
        for pin, net in pins.items():
            name = net if net in info['inputs'] else net_prefix + net
            connected.append(f'    .{pin} ({name})')
        lines.append(',\n'.join(connected))
        lines.append('  );')
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', required=True)
    parser.add_argument('--package', default='pfe_pkg')
    parser.add_argument('--old-top', required=True)
    parser.add_argument('--old-dir', required=True)
    parser.add_argument('--new-top', required=True)
    parser.add_argument('--new-dir', required=True)
    parser.add_argument('--units', required=True)
    parser.add_argument('--when', action='append', default=[],
                        help='NET=CONDITION compares NET only while CONDITION holds, and NET[i]=CONDITION '
                             'each element i of a packed array under its own condition')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    units = args.units.split(',')
    old = side(args.old_top, args.old_dir, units)
    new = side(args.new_top, args.new_dir, units)

    problems = []
    for net in sorted(set(old['inputs']) ^ set(new['inputs'])):
        problems.append(f'input {net} of the {"old" if net in old["inputs"] else "new"} side is unmatched')
    for net in sorted(set(old['outputs']) ^ set(new['outputs'])):
        problems.append(f'output {net} of the {"old" if net in old["outputs"] else "new"} side is unmatched')
    for kind in ('inputs', 'outputs'):
        for net in sorted(set(old[kind]) & set(new[kind])):
            if old[kind][net] != new[kind][net]:
                problems.append(f'{kind[:-1]} {net} is {old[kind][net]} and {new[kind][net]} wide')
    if old['parameters'] != new['parameters']:
        problems.append('the two tops have different parameters')
    conditions = {}
    for item in args.when:
        net, condition = item.split('=', 1)
        if net.removesuffix('[i]') not in new['outputs']:
            problems.append(f'--when names {net}, which is no output')
        elif net.endswith('[i]') and not re.match(r'\[(\d+):0\]\[', new['outputs'][net[:-3]]):
            problems.append(f'--when names {net}, which is no packed array')
        conditions[net.removesuffix('[i]')] = (condition, net.endswith('[i]'))
    if problems:
        sys.exit('pair: ' + '\npair: '.join(problems))

    ports = ['  input  logic checking']
    for net, width in sorted(new['inputs'].items()):
        ports.append(f'  input  {declaration(width, net)}')
    for net, width in sorted(new['outputs'].items()):
        ports.append(f'  output {declaration(width, "old_" + net)}')
        ports.append(f'  output {declaration(width, "new_" + net)}')

    text = [f'// {args.name}: generated by formal/pair.py from {args.old_top} and {args.new_top}',
            f'module {args.name}',
            f'  import {args.package}::*;']
    if new['parameters']:
        text.append(f'#(\n  {new["parameters"]}\n)')
    text += ['(', ',\n'.join(ports), ');', '', '  // old side']
    text += emit(old, 'old_')
    text += ['', '  // new side']
    text += emit(new, 'new_')
    text += ['', '  // outputs', '  always_comb begin', '    if (checking) begin']
    for net in sorted(new['outputs']):
        check = f'same_{net}: assert (old_{net} == new_{net});'
        if net not in conditions:
            text.append(f'      {check}')
        elif not conditions[net][1]:
            text.append(f'      if ({conditions[net][0]}) {check}')
    text += ['    end', '  end']
    for net in sorted(new['outputs']):
        if net in conditions and conditions[net][1]:
            count = int(re.match(r'\[(\d+):0\]', new['outputs'][net]).group(1)) + 1
            text += ['', f'  for (genvar i = 0; i < {count}; i++) begin : g_same_{net}',
                     '    always_comb begin',
                     f'      if (checking && ({conditions[net][0]})) same_{net}: assert (old_{net}[i] == new_{net}[i]);',
                     '    end', '  end']
    text += ['', 'endmodule']
    Path(args.out).write_text('\n'.join(text) + '\n')

    print(f'pair: {len(new["inputs"])} inputs, {len(new["outputs"])} outputs compared, '
          f'{len(conditions)} of them under a condition')
    print(f'pair: internal to the old side only: {sorted(set(old["internal"]) - set(new["internal"]))}')
    print(f'pair: internal to the new side only: {sorted(set(new["internal"]) - set(old["internal"]))}')


if __name__ == '__main__':
    main()
