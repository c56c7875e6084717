#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')
TABLES = {'cell_rise': ('rise', 'delay'), 'rise_transition': ('rise', 'transition'),
          'cell_fall': ('fall', 'delay'), 'fall_transition': ('fall', 'transition')}


class Group:
    def __init__(self, header, kind, name):
        self.header = header
        self.kind = kind
        self.name = name
        self.body = []
        self.footer = None

    def groups(self, kind=None):
        return [item for item in self.body if isinstance(item, Group) and kind in (None, item.kind)]

    def attribute(self, name):
        for item in self.body:
            if isinstance(item, str):
                match = ATTRIBUTE.match(item)
                if match and match.group(1) == name:
                    return match.group(2).strip('"')
        return None

    def lines(self):
        yield self.header
        for item in self.body:
            if isinstance(item, Group):
                yield from item.lines()
            else:
                yield item
        yield self.footer


def parse(text):
    top = Group(None, None, None)
    stack = [top]
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if stripped.endswith('{'):
            match = GROUP.match(line)
            if not match:
                raise ValueError(f'line {number}: unparsed group header {stripped!r}')
            group = Group(line, match.group(1), match.group(2))
            stack[-1].body.append(group)
            stack.append(group)
        elif stripped == '}':
            if len(stack) == 1:
                raise ValueError(f'line {number}: unbalanced braces')
            stack.pop().footer = line
        elif '{' in stripped or '}' in stripped:
            raise ValueError(f'line {number}: unparsed line {stripped!r}')
        else:
            stack[-1].body.append(line)
    if len(stack) != 1:
        raise ValueError('unbalanced braces at the end of the model')
    libraries = top.groups('library')
    if len(libraries) != 1:
        raise ValueError(f'{len(libraries)} library groups in the model')
    return libraries[0]


def read_arcs(path):
    supplies = {}
    loads = None
    arcs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == 'supply' and len(words) == 3:
            supplies[words[1]] = words[2]
        elif words[0] == 'loads':
            loads = [float(word) for word in words[1:]]
        elif words[0] == 'arc' and len(words) > 4:
            arcs[(words[1], words[2], words[3])] = [float(word) for word in words[4:]]
        else:
            raise ValueError(f'{path}:{number}: unparsed line {line.strip()!r}')
    if not loads:
        raise ValueError(f'{path}: no loads')
    wrong = [' '.join(key) for key, values in arcs.items() if len(values) != len(loads)]
    if wrong:
        raise ValueError(f'{path}: {len(wrong)} arcs without a value at every load, first {wrong[0]}')
    kinds = sorted(supplies.values())
    if kinds != ['primary_ground', 'primary_power']:
        raise ValueError(f'{path}: supplies {supplies}, wanted one power and one ground')
    return supplies, loads, arcs


def numbers(text):
    return [float(value) for value in text.replace('"', '').replace(' ', '').split(',') if value]


def indent_of(line):
    return line[:len(line) - len(line.lstrip())]


def set_attribute(group, name, value):
    for index, item in enumerate(group.body):
        if isinstance(item, str) and (match := ATTRIBUTE.match(item)) and match.group(1) == name:
            group.body[index] = f'{indent_of(item)}{name} : {value};'
            return
    raise ValueError(f'pin {group.name} has no {name}')


def insert_after(group, name, lines):
    for index, item in enumerate(group.body):
        if isinstance(item, str) and (match := ATTRIBUTE.match(item)) and match.group(1) == name:
            group.body[index + 1:index + 1] = [indent_of(item) + line for line in lines]
            return
    raise ValueError(f'{group.kind} {group.name} has no {name}')


def replace_table(table, port, edge, kind, loads, arcs):
    index_lines = [item for item in table.body if isinstance(item, str) and item.strip().startswith('index_1(')]
    value_lines = [position for position, item in enumerate(table.body)
                   if isinstance(item, str) and item.strip().startswith('values(')]
    if len(index_lines) != 1 or len(value_lines) != 1:
        raise ValueError(f'{port} {table.kind}: not a one-dimensional table')
    measured = arcs.pop((port, edge, kind), None)
    if measured is None:
        raise ValueError(f'{port} {table.kind}: not measured')
    values = []
    for load in numbers(index_lines[0].strip()[len('index_1('):-2]):
        found = [value for point, value in zip(loads, measured) if abs(point - load) < 1e-6]
        if not found:
            raise ValueError(f'{port} {table.kind}: no measurement at {load} fF')
        values.append(f'{found[0]:.5f}')
    line = table.body[value_lines[0]]
    table.body[value_lines[0]] = f'{indent_of(line)}values("{",".join(values)}");'


def convert(library, supplies, loads, arcs):
    voltage = library.attribute('nom_voltage')
    if voltage is None:
        raise ValueError('the model has no nom_voltage')
    power = next(name for name, kind in supplies.items() if kind == 'primary_power')
    ground = next(name for name, kind in supplies.items() if kind == 'primary_ground')
    insert_after(library, 'nom_voltage', [f'voltage_map ({power}, {float(voltage)});',
                                          f'voltage_map ({ground}, 0.0);'])

    cells = library.groups('cell')
    if len(cells) != 1:
        raise ValueError(f'{len(cells)} cells in the model')
    cell = cells[0]
    found = set()
    for position, item in enumerate(cell.body):
        if isinstance(item, Group) and item.kind == 'pin' and item.name in supplies:
            indent = indent_of(item.header)
            pg_pin = Group(f'{indent}pg_pin("{item.name}") {{', 'pg_pin', item.name)
            pg_pin.body = [f'{indent}  voltage_name : {item.name};', f'{indent}  pg_type : {supplies[item.name]};']
            pg_pin.footer = item.footer
            cell.body[position] = pg_pin
            found.add(item.name)
    if found != set(supplies):
        raise ValueError(f'no pin in the model for the supplies {", ".join(sorted(set(supplies) - found))}')

    pins = cell.groups('pin') + [pin for bus in cell.groups('bus') for pin in bus.groups('pin')]
    outputs = 0
    for pin in pins:
        insert_after(pin, 'direction', [f'related_power_pin : {power};', f'related_ground_pin : {ground};'])
        if pin.attribute('direction') != 'output':
            continue
        # the tables are indexed by the load outside the block, so the pin adds none
        set_attribute(pin, 'capacitance', '0.0000')
        timings = [timing for timing in pin.groups('timing') if timing.attribute('timing_type') == 'rising_edge']
        if len(timings) != 1 or len(pin.groups('timing')) != 1:
            raise ValueError(f'{pin.name}: {len(pin.groups("timing"))} arcs, wanted one clock-to-output arc')
        tables = [table for table in timings[0].groups() if table.kind in TABLES]
        if sorted(table.kind for table in tables) != sorted(TABLES):
            raise ValueError(f'{pin.name}: tables {", ".join(table.kind for table in tables)}')
        for table in tables:
            replace_table(table, pin.name, *TABLES[table.kind], loads, arcs)
        outputs += 1
    if arcs:
        raise ValueError(f'{len(arcs)} measured arcs without an output pin, first {" ".join(next(iter(arcs)))}')
    return outputs


def main():
    parser = argparse.ArgumentParser(description='put measured clock-to-output tables and supply pins into a timing model')
    parser.add_argument('model', type=Path, help='Liberty from write_timing_model')
    parser.add_argument('arcs', type=Path, help='measured clock-to-output arcs and supplies')
    parser.add_argument('output', type=Path)
    arguments = parser.parse_args()
    try:
        supplies, loads, arcs = read_arcs(arguments.arcs)
        model = parse(arguments.model.read_text())
        outputs = convert(model, supplies, loads, arcs)
    except (OSError, ValueError) as error:
        print(f'timing view: {error}', file=sys.stderr)
        return 1
    arguments.output.write_text('\n'.join(model.lines()) + '\n')
    print(f'timing view: {outputs} clock-to-output arcs at {len(loads)} loads, supplies {", ".join(sorted(supplies))}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
