#!/usr/bin/env python3
"""Find the nets of the configuration parser's decode in a routed top netlist by their function."""
import argparse
import random
import re
import sys

CRC_POLYNOMIAL = 0x1021


def crc16(bits80):
    state = 0xFFFF
    for index in range(79, -1, -1):
        feedback = ((state >> 15) & 1) ^ ((bits80 >> index) & 1)
        state = (state << 1) & 0xFFFF
        if feedback:
            state ^= CRC_POLYNOMIAL
    return state


def read_functions(liberty_path):
    functions = {}
    cell = None
    pin = None
    for line in open(liberty_path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell:
            functions[cell][pin] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace('*', '&').replace('+', '|').replace('!', 'MASK^')
    return compile(re.sub(r'\b([A-Z]\w*)\b', lambda m: m.group(1) if m.group(1) == 'MASK' else f'pins["{m.group(1)}"]', text), function, 'eval')


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(');', text.index('module')) + 2:]
    instances = []
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ('wire', 'input', 'output', 'assign'):
            continue
        connections = {}
        for pin_match in re.finditer(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', pins):
            connections[pin_match.group(1)] = pin_match.group(2).strip()
        instances.append((cell, name.lstrip('\\').strip(), connections))
    assigns = re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body, re.M)
    return instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--patterns', type=int, default=512)
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    instances, assigns = read_netlist(arguments.netlist)

    # Combinational drivers
    driver = {}
    compiled = {}
    for cell, name, connections in instances:
        outputs = functions.get(cell, {})
        for pin, function in outputs.items():
            if pin in connections and function not in ('IQ', 'IQN') and 'int_GATE' not in function:
                driver[connections[pin]] = (cell, name, pin, connections)
                compiled.setdefault(function, python_expression(function))
    for target, source in assigns:
        driver[target] = ('assign', target, None, {'A': source})

    # Beat and config_beat registers
    beat_nets = {}
    config_beat = None
    for cell, name, connections in instances:
        match = re.fullmatch(r'u_config_parser\.beat\[(\d+)\]\$\S*', name)
        if match and 'Q' in connections:
            beat_nets[int(match.group(1))] = connections['Q']
        if re.fullmatch(r'u_config_parser\.config_beat\$\S*', name) and 'Q' in connections:
            config_beat = connections['Q']
    if len(beat_nets) != 96 or config_beat is None:
        sys.exit(f'find_decode: found {len(beat_nets)} of 96 beat registers and config_beat {config_beat}')

    # Patterns: a third with a good CRC, a third with one bit wrong, a third random
    random.seed(1)
    count = arguments.patterns
    mask = (1 << count) - 1
    values = {net: 0 for net in beat_nets.values()}
    golden_good = 0
    opcode_five = 0
    config_value = random.getrandbits(count)
    for pattern in range(count):
        payload = random.getrandbits(80)
        if pattern % 6 == 0:
            payload = (payload & ~(0xF << 76)) | (5 << 76)
        crc = crc16(payload)
        kind = pattern % 3
        if kind == 1:
            crc ^= 1 << random.randrange(16)
        elif kind == 2:
            crc = random.getrandbits(16)
        beat = (payload << 16) | crc
        if crc16(payload) == crc:
            golden_good |= 1 << pattern
        if (beat >> 92) & 0xF == 5:
            opcode_five |= 1 << pattern
        for index, net in beat_nets.items():
            if (beat >> index) & 1:
                values[net] |= 1 << pattern
    values[config_beat] = config_value
    values["1'b0"] = 0
    values["1'b1"] = mask

    # Every other register, macro and port output is a random source
    def evaluate(net, depth=0):
        if net in values:
            return values[net]
        if net not in driver:
            values[net] = random.getrandbits(count)
            return values[net]
        cell, name, pin, connections = driver[net]
        if cell == 'assign':
            result = evaluate(connections['A'], depth + 1)
        else:
            function = functions[cell][pin]
            pins = {input_pin: evaluate(input_net, depth + 1) for input_pin, input_net in connections.items()
                    if input_pin != pin}
            result = eval(compiled[function], {'MASK': mask, 'pins': pins}) & mask
        values[net] = result
        return result

    sys.setrecursionlimit(100000)

    # Nets in the combinational fanout of the beat registers
    loads = {}
    for cell, name, connections in instances:
        for pin, net in connections.items():
            loads.setdefault(net, []).append((cell, name, pin, connections))
    frontier = list(beat_nets.values()) + [config_beat]
    reached = set(frontier)
    while frontier:
        net = frontier.pop()
        for cell, name, pin, connections in loads.get(net, []):
            for output_pin in functions.get(cell, {}):
                output_net = connections.get(output_pin)
                if output_net and output_net in driver and output_net not in reached:
                    reached.add(output_net)
                    frontier.append(output_net)

    wanted = {
        'good': golden_good,
        'config_beat': config_value,
    }
    for index in (92, 93, 94, 95):
        wanted[f'beat{index}'] = values[beat_nets[index]]
    found = {key: [] for key in wanted}
    for net in sorted(reached):
        signature = evaluate(net)
        for key, target in wanted.items():
            if signature == target:
                found[key].append((net, 1))
            elif signature == mask ^ target:
                found[key].append((net, 0))

    with open(arguments.output, 'w') as output:
        output.write('# Nets of the parser decode, found by their function on random beats\n')
        for key, nets in found.items():
            if not nets:
                sys.exit(f'find_decode: no net computes {key}')
            entries = ' '.join('{%s %d}' % (net.lstrip('\\'), polarity) for net, polarity in nets)
            output.write('set decode_nets(%s) {%s}\n' % (key, entries))
            print(f'{key}: {len(nets)} nets, {nets[:6]}')


if __name__ == '__main__':
    main()
