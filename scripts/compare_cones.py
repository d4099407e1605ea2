#!/usr/bin/env python3
"""Next-state cones of two gate netlists, compared register by register"""

import argparse
import random
import re
import sys

FLOP_SUFFIX = re.compile(r'\$_[A-Z0-9_]+$')


# Read cell functions from Liberty
def read_liberty(path):
    cells = {}
    cell = pin = direction = None
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {'outputs': {}, 'inputs': set(), 'sequential': False})
                continue
            if cell is None:
                continue
            if re.match(r'\s*(ff|latch|memory)\s*\(', line):
                cell['sequential'] = True
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                direction = None
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin:
                direction = match.group(1)
                if direction == 'input':
                    cell['inputs'].add(pin)
                elif direction == 'output':
                    cell['outputs'].setdefault(pin, None)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin and direction == 'output':
                cell['outputs'][pin] = match.group(1)
    return cells


# Turn a Liberty function into a Python expression on integers
# Precedence, highest first: ! and ', then ^, then & (or a space), then |.
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!&|*+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == '!':
            result = f'(m ^ {factor()})'
        elif token == '(':
            result = f'({either()})'
            if take() != ')':
                raise ValueError(f'unbalanced function {text}')
        elif token in ('0', '1'):
            result = 'm' if token == '1' else '0'
        elif re.fullmatch(r'[A-Za-z_]\w*', token):
            result = f'v["{token}"]'
        else:
            raise ValueError(f'cannot read function {text}')
        while peek() == "'":
            take()
            result = f'(m ^ {result})'
        return result

    def exclusive():
        result = factor()
        while peek() == '^':
            take()
            result = f'({result} ^ {factor()})'
        return result

    def both():
        result = exclusive()
        while peek() in ('&', '*') or (peek() is not None and peek() not in ('|', '+', ')', '^')):
            if peek() in ('&', '*'):
                take()
            result = f'({result} & {exclusive()})'
        return result

    def either():
        result = both()
        while peek() in ('|', '+'):
            take()
            result = f'({result} | {both()})'
        return result

    expression = either()
    if peek() is not None:
        raise ValueError(f'cannot read function {text}')
    return compile(expression, text, 'eval')


# Read a flat structural netlist
def read_netlist(path):
    text = open(path).read()
    body = text[text.index('module'):]
    ports = set()
    for kind, bus, names in re.findall(r'^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;]*);', body, re.M):
        for name in names.split(','):
            name = name.strip().lstrip('\\')
            if bus:
                high, low = sorted(map(int, re.findall(r'\d+', bus)), reverse=True)
                ports.update((kind, f'{name}[{bit}]') for bit in range(low, high + 1))
            else:
                ports.add((kind, name))
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', pins):
            net = net.strip()
            if net.startswith('{'):
                bits = [bit.strip().lstrip('\\') for bit in net.strip('{} \n').split(',')]
                for index, bit in enumerate(bits):
                    connections[f'{pin}[{len(bits) - 1 - index}]'] = bit
            else:
                connections[pin] = net.lstrip('\\').strip()
        instances[name.lstrip('\\')] = (master, connections)
    assigns = [(a.replace('\\', '').strip(), b.replace('\\', '').strip())
               for a, b in re.findall(r'^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*([^;]+);', body, re.M)]
    return ports, instances, assigns


def register_name(name):
    return FLOP_SUFFIX.sub('', name)


# Evaluate one netlist for random register, macro and port values
def evaluate(path, cells, words, width, ignore):
    ports, instances, assigns = read_netlist(path)
    mask = (1 << width) - 1
    driver = {}
    values = {}
    registers = {}
    functions = {}
    for name, (master, pins) in instances.items():
        if master not in cells:
            raise SystemExit(f'FAIL {path}: cell {master} of {name} is not in the libraries')
        cell = cells[master]
        if cell['sequential'] or not cell['outputs'] or any(f is None for f in cell['outputs'].values()):
            # Sequential cell or macro: outputs are free values keyed by name
            key = register_name(name)
            if 'D' in pins and not master.startswith('RM_'):
                registers[key] = (name, pins['D'])
            for pin, net in pins.items():
                base = pin.split('[')[0]
                if base in cell['outputs'] and net:
                    word = words(f'{key}/{pin}' if base not in ('Q', 'Q_N') else key)
                    values[net] = word if base != 'Q_N' else mask ^ word
            continue
        for pin, function in cell['outputs'].items():
            if pin in pins and pins[pin]:
                driver[pins[pin]] = (name, master, pin)
                functions.setdefault((master, pin), compile_function(function))
    for kind, name in ports:
        if kind == 'input':
            values[name] = 0 if name in ignore else words(name)
    values["1'b0"] = 0
    values["1'b1"] = mask
    for target, source in assigns:
        driver.setdefault(target, ('assign', source, None))

    def value(net, depth=0):
        if net in values:
            return values[net]
        if re.fullmatch(r"\d+'b[01]", net):
            return mask if net.endswith('1') else 0
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in driver:
                raise SystemExit(f'FAIL {path}: net {top} has no driver')
            name, master, pin = driver[top]
            if name == 'assign':
                if master in values:
                    values[top] = values[master]
                    stack.pop()
                else:
                    stack.append(master)
                continue
            inputs = instances[name][1]
            missing = [inputs[p] for p in cells[master]['inputs'] if p in inputs and inputs[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            v = {p: values[inputs[p]] for p in cells[master]['inputs'] if p in inputs}
            values[top] = eval(functions[(master, pin)], {}, {'v': v, 'm': mask}) & mask
            stack.pop()
        return values[net]

    next_state = {key: value(net) for key, (name, net) in registers.items()}
    outputs = {name: value(name) for kind, name in ports if kind == 'output'}
    return next_state, outputs


def main():
    parser = argparse.ArgumentParser(description='Compare the next-state cones of two netlists by register name')
    parser.add_argument('reference')
    parser.add_argument('candidate')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--hold', action='append', default=[], help='input port held at 0 (scan_en)')
    parser.add_argument('--vectors', type=int, default=256)
    parser.add_argument('--expect', action='append', default=[], help='register (prefix) expected to differ')
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty(path))
    print(f'read {len(cells)} cells from {len(arguments.liberty)} libraries')
    seed = {}

    def words(key):
        if key not in seed:
            seed[key] = random.Random(key).getrandbits(arguments.vectors)
        return seed[key]

    print(f'evaluating {arguments.reference}')
    reference, reference_outputs = evaluate(arguments.reference, cells, words, arguments.vectors, set(arguments.hold))
    print(f'evaluating {arguments.candidate}')
    candidate, candidate_outputs = evaluate(arguments.candidate, cells, words, arguments.vectors, set(arguments.hold))
    only_reference = sorted(set(reference) - set(candidate))
    only_candidate = sorted(set(candidate) - set(reference))
    common = sorted(set(reference) & set(candidate))
    differ = [key for key in common if reference[key] != candidate[key]]
    outputs_differ = [key for key in reference_outputs if reference_outputs[key] != candidate_outputs.get(key)]
    print(f'registers: {len(common)} in both, {len(only_reference)} only in the reference, {len(only_candidate)} only in the candidate')
    for key in only_reference:
        print(f'  only in the reference: {key}')
    for key in only_candidate:
        print(f'  only in the candidate: {key}')
    print(f'next-state functions that differ in {arguments.vectors} random vectors: {len(differ)}')
    for key in differ:
        print(f'  differs: {key}')
    print(f'outputs that differ: {len(outputs_differ)}')
    for key in outputs_differ:
        print(f'  output differs: {key}')
    unexpected = [key for key in differ + outputs_differ if not any(key.startswith(e) for e in arguments.expect)]
    missing = [e for e in arguments.expect if not any(key.startswith(e) for key in differ)]
    if unexpected or missing:
        for key in unexpected:
            print(f'FAIL {key} differs and is not expected to')
        for key in missing:
            print(f'FAIL {key} is expected to differ and does not')
        return 1
    print(f'PASS only the expected registers differ ({len(differ)})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
