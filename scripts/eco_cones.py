#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : late-change cones cut from the patched netlist
# ============================================================================
"""Usage: eco_cones.py PORTS NETLIST OUT_DIR LIBERTY...

Writes each cone of PORTS, cut from the patched RTL's NETLIST at the objects
that PORTS binds to revision A's layout, as OUT_DIR/CONE.v.
"""

import collections
import gzip
import os
import re
import subprocess
import sys

GATE_LIMIT = 30

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
# Only cells whose every output has a function count as gates. Registers,
# latches, clock gates and macros have none, so a walk stops at them.


def read_liberty(paths):
    functions = {}
    output_pins = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as file:
            text = file.read()
        for cell_text in re.split(r'\n\s*cell\s*\(', text)[1:]:
            name = cell_text.split(')', 1)[0].strip().strip('"')
            pins = re.findall(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', cell_text, re.S)
            output_pins[name] = {pin for pin, body in pins if re.search(r'direction\s*:\s*output', body)}
            if re.search(r'\n\s*(ff|latch|statetable)\s*\(', cell_text):
                continue
            outputs = {}
            for pin, body in pins:
                if pin not in output_pins[name]:
                    continue
                match = re.search(r'\n\s*function\s*:\s*"([^"]*)"', body)
                if match is None:
                    outputs = None
                    break
                outputs[pin] = match.group(1)
            if outputs:
                functions[name] = outputs
    return functions, output_pins


def verilog_expression(function, nets):
    def name(match):
        token = match.group(0)
        return nets.get(token, token)
    text = re.sub(r'[A-Za-z_]\w*', name, function)
    return text.replace('!', '~').replace('*', '&').replace('+', '|')


# ----------------------------------------------------------------------------
# Ports file
# ----------------------------------------------------------------------------
# The ports file is Tcl (loops over lanes), so tclsh reads it and prints one
# line for each binding.
PORTS_READER = r'''
proc bind {cone port kind args} {
    puts [join [list bind $cone $port $kind {*}$args] "\t"]
}
proc patched {cone port kind args} {
    puts [join [list patched $cone $port $kind {*}$args] "\t"]
}
proc delay {cone port buffers} {}
source [lindex $argv 0]
'''


def read_ports(path):
    result = subprocess.run(['tclsh', '/dev/stdin', path], input=PORTS_READER,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f'eco_cones: {path} does not read: {result.stderr.strip()}')
    bindings = collections.OrderedDict()
    patched = {}
    for line in result.stdout.splitlines():
        command, cone, port, *binding = line.split('\t')
        if command == 'bind':
            bindings.setdefault(cone, collections.OrderedDict())[port] = binding
        else:
            patched[(cone, port)] = binding
    return bindings, patched


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Names are kept as written without the escape, so that a kept net reads as
# in the ports file (g_lane[0].u_lane.row_end_token).
NAME = r'(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+\'b[01])'


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    inputs = set()
    for width, names in re.findall(r'\n\s*input\s+(\[\d+:\d+\])?\s*([^;]+);', text):
        for name in names.split(','):
            name = plain(name)
            if width:
                high, low = map(int, width[1:-1].split(':'))
                inputs.update(f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(name)
    if re.search(r'\n\s*assign\s', text):
        sys.exit(f'eco_cones: {path} holds assignments, which the walk does not follow')
    cells = {}
    instance = re.compile(r'\n\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(((?:\s*\.\w+\(\s*' + NAME + r'?\s*\)\s*,?)*)\s*\)\s*;')
    for master, name, pins in instance.findall(text):
        connections = {pin: plain(net) for pin, net in re.findall(r'\.(\w+)\(\s*(' + NAME + r')\s*\)', pins)}
        cells[plain(name)] = (master, connections)
    return inputs, cells


# ----------------------------------------------------------------------------
# Cut and walk
# ----------------------------------------------------------------------------
class CutError(Exception):
    pass


def anonymous(name):
    return re.fullmatch(r'_\d+_', name) is not None


def inverted_nets(instance, pin, cells, loads, functions):
    """Nets that carry the inverse of a pin's net through buffers and inverters."""
    if instance not in cells or pin not in cells[instance][1]:
        raise CutError(f'no pin {instance}/{pin} in the patched netlist')
    found = set()
    pending = [(cells[instance][1][pin], False)]
    while pending:
        net, inverse = pending.pop()
        if inverse:
            found.add(net)
        for name in loads.get(net, ()):
            master, connections = cells[name]
            outputs = functions.get(master, {})
            if len(outputs) != 1 or len(connections) != 2:
                continue
            (output, function), = outputs.items()
            if function.replace(' ', '') in ('A', '(A)'):
                pending.append((connections[output], inverse))
            elif function.replace(' ', '') in ('!A', '(!A)'):
                pending.append((connections[output], not inverse))
    return found


def cone_ends(cone, ports, patched, cells, loads, functions):
    """Cut points (net to port) and outputs (port to net) of one cone."""
    cuts = {}
    outputs = collections.OrderedDict()
    for port, binding in ports.items():
        kind = binding[0]
        output = kind == 'loads' or (kind == 'flop' and binding[3] == 'D')
        if (cone, port) in patched:
            kind, *objects = patched[(cone, port)]
        elif kind in ('loads', 'flop'):
            raise CutError(f'{cone} {port} has no object in the patched netlist')
        elif anonymous(binding[1]):
            raise CutError(f'{cone} {port} is bound to {binding[1]}, a name that only revision A\'s '
                           'synthesis gives, and has no object in the patched netlist')
        else:
            objects = binding[1:]
        if kind == 'net':
            nets = [objects[0]]
        elif kind == 'pin':
            instance, pin = objects
            if instance not in cells or pin not in cells[instance][1]:
                raise CutError(f'{cone} {port}: no pin {instance}/{pin} in the patched netlist')
            nets = [cells[instance][1][pin]]
        elif kind == 'inverted':
            nets = sorted(inverted_nets(*objects, cells, loads, functions))
            if not nets:
                raise CutError(f'{cone} {port}: no inverse of {objects[0]}/{objects[1]} in the patched netlist')
        else:
            raise CutError(f'{cone} {port}: patched object of kind {kind} is unknown')
        if output:
            outputs[port] = nets[0]
        else:
            for net in nets:
                cuts[net] = port
    return cuts, outputs


def walk(cone, cuts, outputs, inputs, cells, drivers, functions):
    """Cells of the cone, inputs before their loads, and the cut points reached."""
    gates = collections.OrderedDict()
    reached = set()
    seen = set()

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        if net in cuts:
            reached.add(net)
            return
        if re.fullmatch(r"\d+'b[01]", net):
            return
        if net in inputs:
            raise CutError(f'{cone} reaches the input {net}, which is no cut point')
        if net not in drivers:
            raise CutError(f'{cone} reaches {net}, which has no driver')
        name, pin = drivers[net]
        master, connections = cells[name]
        if master not in functions:
            raise CutError(f'{cone} reaches {name}/{pin} ({master}), a register or macro that is no cut point')
        for input_pin, input_net in connections.items():
            if input_pin not in functions[master]:
                visit(input_net)
        gates[name] = (master, connections)
        if len(gates) > GATE_LIMIT:
            raise CutError(f'{cone} has more than {GATE_LIMIT} cells')

    for net in outputs.values():
        visit(net)
    return gates, reached


# ----------------------------------------------------------------------------
# Cone module
# ----------------------------------------------------------------------------
def port_declarations(ports):
    """Ports in the order of the ports file, with lane bits as one vector."""
    widths = collections.OrderedDict()
    for name, direction in ports:
        match = re.fullmatch(r'(\w+)\[(\d+)\]', name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        widths.setdefault((base, direction), []).append(bit)
    lines = []
    for (base, direction), bits in widths.items():
        width = '' if bits == [None] else f'[{max(bits)}:0] '
        lines.append(f'    {direction} wire {width}{base}')
    return lines


def write_cone(path, cone, ports, cuts, outputs, gates, reached, functions):
    names = {net: port for net, port in cuts.items() if net in reached}
    internal = {}
    for name, (master, connections) in gates.items():
        for pin, net in connections.items():
            if pin in functions[master] and net not in outputs.values():
                internal[net] = f'n{len(internal) + 1}'
    names.update(internal)
    read = set(names.values())
    declared = [(port, 'output' if port in outputs else 'input ') for port in ports
                if port in outputs or port in read]

    lines = [f'module {cone} (', ',\n'.join(port_declarations(declared)), ');', '']
    for wire in internal.values():
        lines.append(f'  wire {wire};')
    lines.append('')
    for name, (master, connections) in gates.items():
        for pin, function in functions[master].items():
            net = connections.get(pin)
            if net is None:
                continue
            targets = [port for port, out in outputs.items() if out == net]
            if not targets and net not in internal:
                continue
            pin_nets = {}
            for input_pin, input_net in connections.items():
                if input_pin in functions[master]:
                    continue
                if re.fullmatch(r"\d+'b[01]", input_net):
                    pin_nets[input_pin] = input_net
                else:
                    pin_nets[input_pin] = names[input_net] if input_net in names else \
                        next(port for port, out in outputs.items() if out == input_net)
            expression = verilog_expression(function, pin_nets)
            expression = {'1': "1'b1", '0': "1'b0"}.get(expression.strip(), expression)
            for target in targets or [internal[net]]:
                lines.append(f'  assign {target} = {expression};  // {name} {master}')
    lines += ['', 'endmodule', '']
    with open(path, 'w') as file:
        file.write('\n'.join(lines))


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    ports_path, netlist_path, out_dir, *liberty = sys.argv[1:]
    functions, output_pins = read_liberty(liberty)
    bindings, patched = read_ports(ports_path)
    inputs, cells = read_netlist(netlist_path)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in output_pins.get(master, ()):
                drivers[net] = (name, pin)
            else:
                loads[net].append(name)

    os.makedirs(out_dir, exist_ok=True)
    failed = False
    for cone, ports in bindings.items():
        try:
            cuts, outputs = cone_ends(cone, ports, patched, cells, loads, functions)
            gates, reached = walk(cone, cuts, outputs, inputs, cells, drivers, functions)
        except CutError as error:
            print(f'FAIL  {error}')
            failed = True
            if os.path.exists(os.path.join(out_dir, f'{cone}.v')):
                os.remove(os.path.join(out_dir, f'{cone}.v'))
            continue
        write_cone(os.path.join(out_dir, f'{cone}.v'), cone, ports, cuts, outputs, gates, reached, functions)
        masters = collections.Counter(re.sub(r'x\w*_ASAP7_75t_\w+$', '', master) for master, _ in gates.values())
        unused = sorted(set(cuts.values()) - {cuts[net] for net in reached})
        print(f'cone  {cone:20s} {len(gates):3d} cells  ' + ' '.join(f'{kind} {count}' for kind, count in sorted(masters.items())))
        if unused:
            print(f'      {cone} does not read ' + ', '.join(unused))
    if failed:
        print('CONES FAILED')
        sys.exit(1)
    print('CONES PASS')


if __name__ == '__main__':
    main()
