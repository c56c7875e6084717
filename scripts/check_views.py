#!/usr/bin/env python3
import argparse
import bisect
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

DESIGN = 'vdsp'
DIE = (330.48, 87.48)
# the spine's width as the flow places pins and macros around it
SPINE = float(re.search(r'^export SPINE_WIDTH = ([0-9.]+)', Path('flow/config.mk').read_text(), re.M).group(1))
SIGNAL_LAYERS = [f'M{number}' for number in range(1, 8)]
GRID_LAYERS = ['M8', 'M9']
SUPPLY_LAYER = 'M9'
CLOCK = 'clk'
PERIOD = 1111.0
CORNERS = {'SS': (0.63, 100.0)}
VIEWS = ['vdsp.lef', 'vdsp.gds', 'vdsp.v', 'vdsp.spef', 'vdsp.sdc', 'vdsp_SS.lib', 'vdsp_FF.lib']
INPUTS = ['isp_tvalid', 'isp_tlast', 'isp_tuser[0]', 'isp_tdata[0]', 'isp_tdata[127]', 'noc_tready']
OUTPUTS = ['isp_tready', 'noc_tvalid', 'noc_tlast', 'noc_tuser', 'noc_tdata[0]', 'noc_tdata[127]', 'irq']

# The timing views are written by the same timer from the same netlist,
# parasitics and constraints, so an arc may differ from the timer's report
# only by rounding and by the linear interpolation of the load table, which
# is nearly linear between its points. Setup arcs and insertion delays agree
# to within 0.01 ps, so 1 ps separates a numerical difference from a fault.
# The OCV derates are left out of the comparison because write_timing_model
# ignores set_timing_derate. The derated figure is printed beside it.
TOLERANCE = 1.0

# known warnings of the kit's own Liberty files
KIT_WARNINGS = re.compile(r'Warning:? ?(1212|1111|1140)\b|\[WARNING STA-(1212|1111|1140)\]')
STA_TIMEOUT = 1800


def side_of(port):
    if port.startswith('isp_'):
        return 'north'
    if port.startswith('noc_'):
        return 'south'
    if port in ('clk', 'rst_n', 'test_mode', 'scan_en', 'irq') or port.startswith(('scan_in[', 'scan_out[')):
        return 'west'
    return None


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, text):
        print(f'{"PASS" if ok else "FAIL"} {name} {text}', flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def close(value, reference, tolerance=1e-6):
    return abs(value - reference) <= tolerance


def listed(names, count=6):
    names = sorted(names)
    text = ', '.join(names[:count])
    return text + (f' and {len(names) - count} more' if len(names) > count else '')


# lef

class Lef:
    def __init__(self, path):
        text = re.sub(r'#[^\n]*', '', Path(path).read_text())
        self.tokens = text.split()
        self.position = 0
        self.macros = {}
        while self.position < len(self.tokens):
            word = self.next()
            if word == 'MACRO':
                name = self.next()
                self.macros[name] = self.macro(name)
            elif word in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR'):
                self.statement()
            elif word == 'UNITS':
                self.skip_to('END', 'UNITS')
            elif word == 'END' and self.peek() == 'LIBRARY':
                self.next()
            else:
                raise ValueError(f'unexpected {word!r} at token {self.position}')

    def next(self):
        if self.position >= len(self.tokens):
            raise ValueError('unexpected end of file')
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def statement(self):
        words = []
        while (word := self.next()) != ';':
            words.append(word)
        return words

    def skip_to(self, *words):
        while tuple(self.tokens[self.position:self.position + len(words)]) != words:
            self.next()
        self.position += len(words)

    def shapes(self, until):
        shapes = []
        layer = None
        while self.peek() != until:
            word = self.next()
            if word == 'LAYER':
                layer = self.statement()[0]
            elif word == 'RECT':
                values = [float(value) for value in self.statement() if value != 'MASK']
                if len(values) != 4 or layer is None:
                    raise ValueError(f'bad RECT on layer {layer}')
                shapes.append((layer, tuple(values)))
            else:
                raise ValueError(f'unexpected {word!r} in a shape list')
        return shapes

    def macro(self, name):
        macro = {'pins': {}, 'obstructions': [], 'class': None, 'size': None}
        while True:
            word = self.next()
            if word == 'END':
                if self.next() != name:
                    raise ValueError(f'MACRO {name} ends with another name')
                return macro
            if word == 'CLASS':
                macro['class'] = ' '.join(self.statement())
            elif word == 'SIZE':
                words = self.statement()
                macro['size'] = (float(words[0]), float(words[2]))
            elif word == 'PIN':
                pin = self.next()
                macro['pins'][pin] = self.pin(pin)
            elif word == 'OBS':
                macro['obstructions'] = self.shapes('END')
                self.next()
            else:
                self.statement()

    def pin(self, name):
        pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
        while True:
            word = self.next()
            if word == 'END':
                if self.next() != name:
                    raise ValueError(f'PIN {name} ends with another name')
                return pin
            if word == 'DIRECTION':
                pin['direction'] = self.statement()[0]
            elif word == 'USE':
                pin['use'] = self.statement()[0]
            elif word == 'PORT':
                pin['shapes'] += self.shapes('END')
                self.next()
            else:
                self.statement()


# liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|\n|[^\s(){};:,"]+')


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = [token for token in LIBERTY_TOKEN.findall(text)]
    position = 0

    def skip_lines():
        nonlocal position
        while position < len(tokens) and tokens[position] in ('\n', ';'):
            position += 1

    def arguments():
        nonlocal position
        values = []
        while tokens[position] != ')':
            token = tokens[position]
            if token not in (',', '\n'):
                values.append(token.strip('"'))
            position += 1
        position += 1
        return values

    def group(kind, values):
        nonlocal position
        node = Group(kind, values)
        while True:
            skip_lines()
            token = tokens[position]
            position += 1
            if token == '}':
                return node
            name = token
            while tokens[position] == '\n':
                position += 1
            mark = tokens[position]
            position += 1
            if mark == ':':
                words = []
                while tokens[position] not in (';', '\n', '}'):
                    words.append(tokens[position].strip('"'))
                    position += 1
                node.attributes[name] = ' '.join(words)
            elif mark == '(':
                values = arguments()
                while tokens[position] == '\n':
                    position += 1
                if tokens[position] == '{':
                    position += 1
                    node.groups.append(group(name, values))
                else:
                    node.attributes.setdefault(name, values)
            else:
                raise ValueError(f'{path}: unexpected {mark!r} after {name!r}')

    skip_lines()
    if tokens[position:position + 2] != ['library', '(']:
        raise ValueError(f'{path}: no library group')
    position += 2
    try:
        values = arguments()
        skip_lines()
        if tokens[position] != '{':
            raise ValueError(f'{path}: no library body')
        position += 1
        library = group('library', values)
    except IndexError:
        raise ValueError(f'{path}: unexpected end of file') from None
    skip_lines()
    if position != len(tokens):
        raise ValueError(f'{path}: text after the library group')
    return library


def numbers(values):
    return [float(value) for value in ','.join(values).replace(' ', '').split(',') if value]


def table_value(table, load):
    values = numbers(table.attributes['values'])
    if 'index_1' not in table.attributes:
        if len(values) != 1:
            raise ValueError('table without an index holds more than one value')
        return values[0]
    index = numbers(table.attributes['index_1'])
    if len(index) != len(values) or len(index) < 2:
        raise ValueError('index and values differ in length')
    upper = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (load - low) / (high - low)


def liberty_pins(cell):
    pins = {}
    for pin in cell.find('pin'):
        pins[pin.arguments[0]] = pin
    for bus in cell.find('bus'):
        for pin in bus.find('pin'):
            pins[pin.arguments[0]] = pin
    return pins


def arcs(pin, kind):
    return [timing for timing in pin.find('timing') if timing.attributes.get('timing_type') == kind]


# netlist, spef and sdc

def read_netlist_ports(path):
    header = []
    with open(path) as netlist:
        for line in netlist:
            header.append(line)
            if re.match(r'\s*(wire|[A-Za-z_]\w*\s+\\?\S+\s*\()', line) and not re.match(r'\s*(input|output|inout|module)\b', line):
                break
    text = re.sub(r'//[^\n]*', '', ''.join(header))
    module = re.search(r'module\s+(\S+)\s*\(([^)]*)\)\s*;', text)
    if not module or module.group(1) != DESIGN:
        raise ValueError(f'no module {DESIGN} at the top of the netlist')
    listed_ports = [name.strip() for name in module.group(2).split(',') if name.strip()]
    ports = {}
    declared = set()
    for direction, low, high, names in re.findall(r'\b(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);', text):
        for name in [name.strip() for name in names.split(',')]:
            declared.add(name)
            if low:
                first, last = sorted((int(low), int(high)))
                for bit in range(first, last + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    if sorted(declared) != sorted(listed_ports):
        raise ValueError('the port list and the port declarations of the module differ')
    return ports


def read_spef_ports(path):
    names = {}
    ports = {}
    design = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == '*DESIGN':
                design = words[1].strip('"')
            elif words[0] in ('*NAME_MAP', '*PORTS'):
                section = words[0]
            elif words[0].startswith('*D_NET') or words[0].startswith('*R_NET'):
                break
            elif section == '*NAME_MAP' and len(words) == 2 and words[0].startswith('*'):
                names[words[0]] = words[1].replace('\\', '')
            elif section == '*PORTS' and len(words) >= 2:
                ports[names.get(words[0], words[0]).replace('\\', '')] = words[1]
    return design, ports


PORTS = r'\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]'


def sdc_loads(text):
    loads = {}
    for value, braced, plain in re.findall(r'set_load\s+(?:-pin_load\s+)?([\d.]+)\s+' + PORTS, text):
        for port in (braced or plain).split():
            loads[port] = float(value)
    return loads


# timing report of the views' own netlist

STA_SCRIPT = '''
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {{{netlist}}}
link_design {design}
read_spef {{{spef}}}
read_sdc {{{sdc}}}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

proc report_ports {{kind}} {{
    foreach port {{{inputs}}} {{
        puts "REPORT $kind from $port"
        report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded -digits 3
    }}
    foreach port {{{outputs}}} {{
        puts "REPORT $kind to $port"
        report_checks -to [get_ports $port] -path_delay max -format full_clock_expanded -digits 3
    }}
    puts "REPORT $kind latency"
    report_clock_latency -digits 3
}}

unset_timing_derate
report_ports nominal

source {{{derates}}}
report_ports derated
puts "REPORT END"
'''


def timing_inputs(views, out, corner_libs):
    sdc_text = (views / 'vdsp.sdc').read_text()
    # the timing views are written without a driving cell
    kept = [line for line in sdc_text.splitlines() if not line.startswith('set_driving_cell')]
    derates = [line for line in sdc_text.splitlines() if line.startswith('set_timing_derate')]
    if not derates:
        raise ValueError('the constraints set no timing derate')
    (out / 'timing.sdc').write_text('\n'.join(kept) + '\n')
    (out / 'derates.sdc').write_text('\n'.join(derates) + '\n')
    scripts = {}
    for corner, libs in corner_libs.items():
        scripts[corner] = STA_SCRIPT.format(
            libs=' '.join(libs), netlist=(views / 'vdsp.v').resolve(), design=DESIGN,
            spef=(views / 'vdsp.spef').resolve(), sdc=(out / 'timing.sdc').resolve(),
            derates=(out / 'derates.sdc').resolve(),
            inputs=' '.join('{%s}' % port for port in INPUTS),
            outputs=' '.join('{%s}' % port for port in OUTPUTS))
    return scripts


def file_digest(path, digest):
    with open(path, 'rb') as data:
        while chunk := data.read(1 << 24):
            digest.update(chunk)


def cache_key(views, out, libs):
    digest = hashlib.sha256((STA_SCRIPT + ' '.join(INPUTS + OUTPUTS)).encode())
    for path in [views / 'vdsp.v', views / 'vdsp.spef', out / 'timing.sdc', out / 'derates.sdc'] + [Path(lib) for lib in libs]:
        digest.update(str(path.name).encode())
        file_digest(path, digest)
    return digest.hexdigest()


def run_timing(views, out, corner_libs, threads, cache):
    scripts = timing_inputs(views, out, corner_libs)
    logs = {}
    running = {}
    failures = {}
    for corner, script in scripts.items():
        log = out / f'timing_{corner}.log'
        logs[corner] = log
        key = cache_key(views, out, corner_libs[corner]) if cache else None
        if key and (cache / f'{key}.log').is_file():
            shutil.copyfile(cache / f'{key}.log', log)
            continue
        (out / f'timing_{corner}.tcl').write_text(script)
        command = ['sta', '-no_init', '-exit', '-threads', str(max(1, threads // len(scripts))),
                   str(out / f'timing_{corner}.tcl')]
        with open(log, 'w') as output:
            try:
                running[corner] = (subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT), key)
            except OSError as error:
                failures[corner] = f'could not start: {error}'
    for corner, (process, key) in running.items():
        try:
            code = process.wait(timeout=STA_TIMEOUT)
        except subprocess.TimeoutExpired:
            process.kill()
            failures[corner] = f'timed out after {STA_TIMEOUT} s'
            continue
        if code:
            failures[corner] = f'exited with {code}'
        elif key:
            cache.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(logs[corner], cache / f'{key}.log')
    return logs, failures


POINT = re.compile(r'^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:([\^v])\s+)?(.*?)\s*$')
SUMMARY = re.compile(r'^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$')


def parse_path(lines, port, kind):
    points = []
    arrival = None
    edges = []
    for line in lines:
        summary = SUMMARY.match(line)
        if summary:
            if summary.group(2) == 'data arrival time' and arrival is None:
                arrival = float(summary.group(1))
            continue
        point = POINT.match(line)
        if not point:
            continue
        delay, time, transition, description = point.groups()
        points.append((float(delay), float(time), transition, description))
        if re.match(r'clock \S+ \((rise|fall) edge\)', description):
            edges.append((len(points) - 1, float(time)))
    if arrival is None or len(edges) != 2:
        raise ValueError(f'no complete path reported for {port}')
    if kind == 'from':
        start = [point for point in points if point[3] == f'{port} (in)']
        setup = [point for point in points if point[3] == 'library setup time']
        capture_start = edges[1][0]
        marks = [index for index, point in enumerate(points) if point[3] == 'clock uncertainty' and index > capture_start]
        if len(start) != 1 or len(setup) != 1 or len(marks) != 1:
            raise ValueError(f'unparsed setup path from {port}')
        clock_pin = points[marks[0] - 1]
        latency = clock_pin[1] - edges[1][1]
        margin = (arrival - start[0][1]) - latency - setup[0][0]
        return margin, start[0][2]
    end = [point for point in points if point[3] == f'{port} (out)']
    if len(end) != 1:
        raise ValueError(f'unparsed path to {port}')
    return arrival - edges[0][1], end[0][2]


def parse_latency(lines):
    found = {}
    edge = None
    for line in lines:
        heading = re.match(r'\s*(rise|fall) -> (rise|fall)', line)
        if heading:
            edge = heading.group(1)
        total = re.match(r'^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+latency\s*$', line)
        if total and edge:
            found[edge] = (float(total.group(1)), float(total.group(2)))
    if set(found) != {'rise', 'fall'}:
        raise ValueError('unparsed clock latency report')
    return found


def parse_timing(log):
    text = log.read_text()
    if 'REPORT END' not in text:
        raise ValueError(f'{log.name} stops before the end of its reports')
    unknown = [line for line in text.splitlines()
               if re.search(r'\b(Error|ERROR)\b|Warning|WARNING', line) and not KIT_WARNINGS.search(line)]
    if unknown:
        raise ValueError(f'{log.name}: {unknown[0].strip()}')
    reports = {}
    name = None
    for line in text.splitlines():
        if line.startswith('REPORT '):
            name = tuple(line.split()[1:])
            reports[name] = []
        elif name:
            reports[name].append(line)
    results = {}
    for mode in ('nominal', 'derated'):
        for port in INPUTS:
            results[(mode, 'from', port)] = parse_path(reports.get((mode, 'from', port), []), port, 'from')
        for port in OUTPUTS:
            results[(mode, 'to', port)] = parse_path(reports.get((mode, 'to', port), []), port, 'to')
        results[(mode, 'latency')] = parse_latency(reports.get((mode, 'latency'), []))
    return results


# checks

def check_lef(report, lef, netlist_ports):
    if not report.item('lef/macro', list(lef.macros) == [DESIGN] and lef.macros[DESIGN]['class'] == 'BLOCK',
                       f'macros {listed(lef.macros)}, class {lef.macros.get(DESIGN, {}).get("class")}'):
        return None
    macro = lef.macros[DESIGN]
    width, height = macro['size']
    report.item('lef/size', close(width, DIE[0]) and close(height, DIE[1]),
                f'{width} x {height} um (die {DIE[0]} x {DIE[1]} um)')

    signals = {name: pin for name, pin in macro['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
    edges = {}
    misplaced = []
    for name, pin in signals.items():
        found = set()
        for layer, (x1, y1, x2, y2) in pin['shapes']:
            if close(y2, height):
                found.add('north')
            if close(y1, 0.0):
                found.add('south')
            if close(x1, 0.0):
                found.add('west')
            if close(x2, width):
                found.add('east')
        edges[name] = found
        wanted = side_of(name)
        if wanted is None or found != {wanted}:
            misplaced.append(f'{name} on {"/".join(sorted(found)) or "no edge"}, '
                             f'wanted {wanted or "no side given"}')
    counts = {side: sum(1 for found in edges.values() if found == {side}) for side in ('north', 'south', 'west')}
    report.item('lef/sides', not misplaced and bool(signals),
                f'{len(misplaced)} misplaced: {listed(misplaced, 3)}' if misplaced else
                f'north {counts["north"]}, south {counts["south"]}, west {counts["west"]} pins')

    middle = width / 2
    spans = []
    ok = True
    for side in ('north', 'south'):
        xs = [x for name, pin in signals.items() if edges[name] == {side}
              for layer, (x1, y1, x2, y2) in pin['shapes'] for x in (x1, x2)]
        if not xs:
            ok = False
            spans.append(f'{side} none')
            continue
        low, high = min(xs), max(xs)
        ok &= low >= middle - SPINE / 2 and high <= middle + SPINE / 2 and abs((low + high) / 2 - middle) <= 1.0
        spans.append(f'{side} {low:.3f} to {high:.3f}')
    report.item('lef/centred', ok, f'{", ".join(spans)} um, spine {middle - SPINE / 2:.2f} to {middle + SPINE / 2:.2f} um')

    layers = {layer for pin in signals.values() for layer, shape in pin['shapes']}
    shapeless = [name for name, pin in signals.items() if not pin['shapes']]
    report.item('lef/layers', layers <= set(SIGNAL_LAYERS) and not shapeless,
                f'signal pins on {", ".join(sorted(layers))}'
                + (f', without shapes: {listed(shapeless)}' if shapeless else ''))

    directions = {'INPUT': 'input', 'OUTPUT': 'output', 'INOUT': 'inout'}
    missing = set(netlist_ports) - set(signals)
    extra = set(signals) - set(netlist_ports)
    wrong = [name for name in set(signals) & set(netlist_ports)
             if directions.get(signals[name]['direction']) != netlist_ports[name]]
    report.item('lef/ports', not missing and not extra and not wrong,
                f'{len(signals)} signal pins, {len(netlist_ports)} netlist ports'
                + (f'; no pin: {listed(missing)}' if missing else '')
                + (f'; no port: {listed(extra)}' if extra else '')
                + (f'; direction differs: {listed(wrong)}' if wrong else ''))

    supplies = {name: pin for name, pin in macro['pins'].items() if pin['use'] in ('POWER', 'GROUND')}
    problems = []
    for name, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        pin = supplies.get(name)
        if pin is None or pin['use'] != use:
            problems.append(f'no {use.lower()} pin {name}')
        elif not pin['shapes']:
            problems.append(f'{name} has no shapes')
    for name, pin in supplies.items():
        if name not in ('VDD', 'VSS'):
            problems.append(f'other supply pin {name}')
        off = {layer for layer, shape in pin['shapes'] if layer != SUPPLY_LAYER}
        if off:
            problems.append(f'{name} on {", ".join(sorted(off))}')
    stripes = ', '.join(f'{name} {len(pin["shapes"])}' for name, pin in sorted(supplies.items()))
    report.item('lef/supply', not problems,
                '; '.join(problems) if problems else f'{stripes} shapes, all on {SUPPLY_LAYER}')
    return macro


def check_gds(report, path, macro, platform):
    try:
        import klayout.db as kdb
    except ImportError as error:
        report.item('gds/read', False, f'klayout module not found ({error})')
        return
    layer_map = {}
    technology = platform / 'KLayout' / 'asap7.lyt'
    for name, layer, datatype in re.findall(r"'(M\d)\s*:\s*(\d+)/(\d+)'", technology.read_text()):
        layer_map[name] = (int(layer), int(datatype))
    labels = {}
    for name, layer, datatype in re.findall(r"'(M\d)\.LABEL\s*:\s*(\d+)/(\d+)'", technology.read_text()):
        labels[name] = (int(layer), int(datatype))
    if not report.item('gds/layers', all(name in layer_map for name in SIGNAL_LAYERS + GRID_LAYERS),
                       f'{len(layer_map)} metal layers in the layer map of {technology.name}'):
        return

    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if not report.item('gds/top', tops == [DESIGN], f'top cells {listed(tops)}'):
        return
    top = layout.top_cells()[0]
    box = top.dbbox()
    report.item('gds/outline', close(box.left, 0) and close(box.bottom, 0) and close(box.right, DIE[0])
                and close(box.top, DIE[1]), f'{box.left} {box.bottom} {box.right} {box.top} um')
    if macro is None:
        report.item('lef/obstructions', False, 'not checked: no usable LEF macro')
        return

    # every shape of the block must lie under an obstruction or a pin of its layer
    uncovered = []
    blocked = []
    for name in SIGNAL_LAYERS + GRID_LAYERS:
        rectangles = [shape for layer, shape in macro['obstructions'] if layer == name]
        rectangles += [shape for pin in macro['pins'].values() for layer, shape in pin['shapes'] if layer == name]
        if name in SIGNAL_LAYERS and not any(layer == name for layer, shape in macro['obstructions']):
            blocked.append(name)
        index = layout.find_layer(*layer_map[name])
        if index is None:
            continue
        extent = top.dbbox_per_layer(index)
        if extent.empty():
            continue
        covered = kdb.Region()
        for x1, y1, x2, y2 in rectangles:
            covered.insert(kdb.Box(round(x1 / layout.dbu), round(y1 / layout.dbu), round(x2 / layout.dbu), round(y2 / layout.dbu)))
        rest = kdb.Region(extent.to_itype(layout.dbu)) - covered
        if not rest.is_empty():
            uncovered.append(f'{name} ({rest.bbox().to_dtype(layout.dbu)})')
    report.item('lef/obstructions', not uncovered and not blocked,
                (f'no obstruction on {", ".join(blocked)}; ' if blocked else '')
                + (f'shapes outside the obstructions on {", ".join(uncovered)}' if uncovered else
                   f'{SIGNAL_LAYERS[0]} to {GRID_LAYERS[-1]} cover every shape of the GDS'))

    # pin labels of the GDS against the LEF pins
    texts = {}
    for name, (layer, datatype) in labels.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                texts.setdefault(shape.text_string, []).append((name, shape.text_dpos.x, shape.text_dpos.y))
    wrong = []
    for name, pin in macro['pins'].items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        found = any(layer == label_layer and x1 <= x <= x2 and y1 <= y <= y2
                    for layer, (x1, y1, x2, y2) in pin['shapes']
                    for label_layer, x, y in texts.get(name, []))
        if not found:
            wrong.append(name)
    report.item('gds/pins', not wrong, f'{len(wrong)} LEF pins without a GDS label inside them: {listed(wrong)}'
                if wrong else 'every LEF signal pin has its label on its layer in the GDS')


def check_liberty(report, corner, library, netlist_ports):
    cells = library.find('cell')
    if not report.item(f'liberty/{corner}/cell', [cell.arguments[0] for cell in cells] == [DESIGN],
                       f'library {library.arguments[0]}, cells {listed([cell.arguments[0] for cell in cells])}, '
                       f'{library.attributes.get("nom_voltage")} V, {library.attributes.get("nom_temperature")} C'):
        return None
    cell = cells[0]
    pins = liberty_pins(cell)
    if corner in CORNERS:
        voltage, temperature = CORNERS[corner]
        report.item(f'liberty/{corner}/corner',
                    close(float(library.attributes.get('nom_voltage', 'nan')), voltage)
                    and close(float(library.attributes.get('nom_temperature', 'nan')), temperature),
                    f'{library.attributes.get("nom_voltage")} V, {library.attributes.get("nom_temperature")} C '
                    f'(specification {voltage} V, {temperature} C)')

    supplies = {'VDD', 'VSS'}
    signals = {name: pin for name, pin in pins.items() if name not in supplies}
    missing = set(netlist_ports) - set(signals)
    extra = set(signals) - set(netlist_ports)
    wrong = [name for name in set(signals) & set(netlist_ports)
             if signals[name].attributes.get('direction') != netlist_ports[name]]
    report.item(f'liberty/{corner}/pins', not missing and not extra and not wrong,
                f'{len(signals)} signal pins, {len(netlist_ports)} netlist ports'
                + (f'; no pin: {listed(missing)}' if missing else '')
                + (f'; no port: {listed(extra)}' if extra else '')
                + (f'; direction differs: {listed(wrong)}' if wrong else ''))

    # the netlist has no supply ports, so a supply that is a plain pin becomes a
    # floating input of the block in the chip's netlist and timing
    plain = sorted(supplies & set(pins))
    power = sorted(group.arguments[0] for group in cell.find('pg_pin'))
    report.item(f'liberty/{corner}/supply', not plain,
                f'{", ".join(plain)} declared as {"/".join(sorted({pins[name].attributes.get("direction", "?") for name in plain}))} '
                f'signal pins, not pg_pin' if plain else f'pg_pin {", ".join(power) or "none"}')

    clock = pins.get(CLOCK)
    unrelated = sorted({timing.attributes.get('related_pin') for pin in signals.values()
                        for timing in pin.find('timing') if timing.attributes.get('related_pin')} - {CLOCK})
    report.item(f'liberty/{corner}/clock', clock is not None and clock.attributes.get('clock') == 'true'
                and not unrelated and bool(arcs(clock, 'max_clock_tree_path')),
                f'{CLOCK}: clock {clock.attributes.get("clock") if clock else "missing"}, '
                f'clock tree arcs {len(arcs(clock, "min_clock_tree_path")) + len(arcs(clock, "max_clock_tree_path")) if clock else 0}'
                + (f', arcs related to {", ".join(unrelated)}' if unrelated else ''))
    return cell


def arc_value(pin, kind, transition, load=None):
    timings = arcs(pin, kind)
    if len(timings) != 1:
        raise ValueError(f'{len(timings)} {kind} arcs')
    table_kind = {'setup_rising': ('rise_constraint', 'fall_constraint'),
                  'rising_edge': ('cell_rise', 'cell_fall'),
                  'max_clock_tree_path': ('cell_rise', 'cell_fall'),
                  'min_clock_tree_path': ('cell_rise', 'cell_fall')}[kind][0 if transition == '^' else 1]
    tables = timings[0].find(table_kind)
    if len(tables) != 1:
        raise ValueError(f'no {table_kind} table')
    return table_value(tables[0], load if load is not None else 0.0)


# A timer adds the pin capacitance of a model's output to the load of its net.
def pin_capacitance(pin):
    return float(pin.attributes.get('capacitance', 0.0))


def check_timing(report, corner, cell, timing, loads):
    pins = liberty_pins(cell)
    for port in INPUTS:
        name = f'liberty/{corner}/setup'
        try:
            margin, transition = timing[('nominal', 'from', port)]
            derated, _ = timing[('derated', 'from', port)]
            value = arc_value(pins[port], 'setup_rising', transition)
        except (KeyError, ValueError) as error:
            report.item(name, False, f'{port}: {error}')
            continue
        report.item(name, abs(value - margin) <= TOLERANCE,
                    f'{port} {"rise" if transition == "^" else "fall"} {value:.2f} ps, timer {margin:.2f} ps '
                    f'(at most {TOLERANCE} ps apart; {derated:.2f} ps with the derates)')
    for port in OUTPUTS:
        name = f'liberty/{corner}/output'
        try:
            arrival, transition = timing[('nominal', 'to', port)]
            derated, _ = timing[('derated', 'to', port)]
            own = pin_capacitance(pins[port])
            value = arc_value(pins[port], 'rising_edge', transition, loads[port] + own)
        except (KeyError, ValueError) as error:
            report.item(name, False, f'{port}: {error}')
            continue
        report.item(name, abs(value - arrival) <= TOLERANCE,
                    f'{port} {"rise" if transition == "^" else "fall"} {value:.2f} ps at {loads[port]} fF'
                    + (f' and {own} fF of pin capacitance' if own else '') + ', '
                    f'timer {arrival:.2f} ps (at most {TOLERANCE} ps apart; {derated:.2f} ps with the derates)')
    name = f'liberty/{corner}/insertion'
    try:
        latency = timing[('nominal', 'latency')]
        texts = []
        ok = True
        for edge, mark in (('rise', '^'), ('fall', 'v')):
            low = arc_value(pins[CLOCK], 'min_clock_tree_path', mark)
            high = arc_value(pins[CLOCK], 'max_clock_tree_path', mark)
            ok &= abs(low - latency[edge][0]) <= TOLERANCE and abs(high - latency[edge][1]) <= TOLERANCE
            texts.append(f'{edge} {low:.2f} to {high:.2f} ps, timer {latency[edge][0]:.2f} to {latency[edge][1]:.2f} ps')
        report.item(name, ok, '; '.join(texts))
    except (KeyError, ValueError) as error:
        report.item(name, False, str(error))


def check_arcs(report, corner, cell, sdc_text):
    pins = liberty_pins(cell)
    constant = {port for braced, plain in re.findall(r'set_case_analysis\s+\S+\s+' + PORTS, sdc_text)
                for port in (braced or plain).split()}
    without = []
    for name, pin in pins.items():
        direction = pin.attributes.get('direction')
        if name in ('VDD', 'VSS', CLOCK) or name in constant:
            continue
        if direction == 'input' and not arcs(pin, 'setup_rising'):
            without.append(f'{name} (setup)')
        if direction == 'output' and not arcs(pin, 'rising_edge'):
            without.append(f'{name} (clock to output)')
    report.item(f'liberty/{corner}/arcs', not without,
                f'{len(without)} ports without their arc: {listed(without)}' if without else
                f'every timed port has its arc; untimed by case analysis: {", ".join(sorted(constant)) or "none"}')


def check_corners(report, slow, fast, loads):
    slow_pins, fast_pins = liberty_pins(slow), liberty_pins(fast)
    slower = []
    count = 0
    for name, pin in slow_pins.items():
        if pin.attributes.get('direction') != 'output' or name not in fast_pins:
            continue
        for mark in ('^', 'v'):
            load = loads.get(name, 0.0)
            try:
                if arc_value(fast_pins[name], 'rising_edge', mark, load + pin_capacitance(fast_pins[name])) >= \
                        arc_value(pin, 'rising_edge', mark, load + pin_capacitance(pin)):
                    slower.append(name)
            except ValueError as error:
                slower.append(f'{name} ({error})')
        count += 1
    try:
        fast_tree = arc_value(fast_pins[CLOCK], 'max_clock_tree_path', '^')
        slow_tree = arc_value(slow_pins[CLOCK], 'max_clock_tree_path', '^')
    except (KeyError, ValueError) as error:
        report.item('liberty/corners', False, f'clock tree path: {error}')
        return
    report.item('liberty/corners', not slower and count > 0 and fast_tree < slow_tree,
                f'FF clock to output below SS on {count - len(set(slower))} of {count} outputs'
                + (f', not on {listed(set(slower))}' if slower else '')
                + f'; insertion {fast_tree:.2f} ps at FF, {slow_tree:.2f} ps at SS')


def main():
    parser = argparse.ArgumentParser(description='read back the hand-off views')
    parser.add_argument('views', type=Path)
    parser.add_argument('--slow-libs', required=True, help='the kit Liberty files of the slow corner')
    parser.add_argument('--fast-libs', required=True, help='the kit Liberty files of the fast corner')
    parser.add_argument('--platform', type=Path, required=True)
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--cache', type=Path, help='keep timing reports by the hash of their inputs')
    arguments = parser.parse_args()
    report = Report()
    arguments.out.mkdir(parents=True, exist_ok=True)

    usable = {}
    for view in VIEWS:
        path = arguments.views / view
        if not path.is_file():
            report.item(f'view/{view}', False, f'{path} is missing')
        elif path.stat().st_size == 0:
            report.item(f'view/{view}', False, f'{path} is empty')
        else:
            usable[view] = path

    def read(view, reader):
        if view not in usable:
            return None
        try:
            data = reader(usable[view])
        except (ValueError, IndexError, KeyError, UnicodeDecodeError) as error:
            report.item(f'view/{view}', False, f'unparsable: {error}')
            return None
        report.item(f'view/{view}', True, f'read, {usable[view].stat().st_size} bytes')
        return data

    netlist_ports = read('vdsp.v', read_netlist_ports)
    lef = read('vdsp.lef', Lef)
    spef = read('vdsp.spef', read_spef_ports)
    sdc_text = read('vdsp.sdc', lambda path: path.read_text())
    libraries = {corner: read(f'vdsp_{corner}.lib', read_liberty) for corner in ('SS', 'FF')}
    if 'vdsp.gds' in usable:
        report.item('view/vdsp.gds', True, f'present, {usable["vdsp.gds"].stat().st_size} bytes')

    if netlist_ports is None:
        report.item('netlist/ports', False, 'not checked: no usable netlist')
        netlist_ports = {}
    else:
        report.item('netlist/ports', bool(netlist_ports), f'{len(netlist_ports)} port bits')

    macro = None
    if lef is not None:
        macro = check_lef(report, lef, netlist_ports)
    else:
        report.item('lef/checks', False, 'not checked: no usable LEF')
    if 'vdsp.gds' in usable:
        try:
            check_gds(report, usable['vdsp.gds'], macro, arguments.platform)
        except (OSError, RuntimeError) as error:
            report.item('gds/read', False, f'unreadable: {error}')
    else:
        report.item('gds/checks', False, 'not checked: no GDS')

    if spef is not None:
        design, ports = spef
        missing = set(netlist_ports) - set(ports)
        extra = set(ports) - set(netlist_ports)
        report.item('spef/ports', design == DESIGN and not missing and not extra and bool(ports),
                    f'design {design}, {len(ports)} ports'
                    + (f'; not in the SPEF: {listed(missing)}' if missing else '')
                    + (f'; not in the netlist: {listed(extra)}' if extra else ''))

    loads = {}
    if sdc_text is not None:
        clock = re.search(r'create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+' + PORTS, sdc_text)
        source = (clock.group(3) or clock.group(4)).strip() if clock else None
        report.item('sdc/clock', bool(clock) and source == CLOCK and close(float(clock.group(2)), PERIOD),
                    f'{clock.group(1)} on {source}, {clock.group(2)} ps' if clock else 'no create_clock')
        loads = sdc_loads(sdc_text)
        unloaded = [port for port, direction in netlist_ports.items() if direction == 'output' and port not in loads]
        report.item('sdc/loads', bool(loads) and not unloaded,
                    f'{len(unloaded)} outputs without a load: {listed(unloaded)}' if unloaded else
                    f'{len(loads)} outputs loaded, {", ".join(sorted({f"{load} fF" for load in loads.values()}))}')

    cells = {}
    for corner, library in libraries.items():
        if library is None:
            report.item(f'liberty/{corner}/checks', False, 'not checked: no usable Liberty view')
            continue
        cell = check_liberty(report, corner, library, netlist_ports)
        if cell is not None:
            cells[corner] = cell
            if sdc_text is not None:
                check_arcs(report, corner, cell, sdc_text)
    if set(cells) == {'SS', 'FF'}:
        check_corners(report, cells['SS'], cells['FF'], loads)
    else:
        report.item('liberty/corners', False, 'not checked: a Liberty view is unusable')

    needed = ['vdsp.v', 'vdsp.spef', 'vdsp.sdc']
    if all(view in usable for view in needed) and netlist_ports and sdc_text is not None:
        corner_libs = {'SS': arguments.slow_libs.split(), 'FF': arguments.fast_libs.split()}
        absent = [lib for libs in corner_libs.values() for lib in libs if not Path(lib).is_file()]
        if not all(corner_libs.values()) or absent:
            report.item('timing/libraries', False, f'kit Liberty missing: {listed(absent) or "empty corner list"}')
        else:
            logs, failures = run_timing(arguments.views, arguments.out, corner_libs, arguments.threads, arguments.cache)
            for corner in ('SS', 'FF'):
                if corner in failures:
                    report.item(f'timing/{corner}', False, f'timer {failures[corner]}, see {logs[corner]}')
                    continue
                try:
                    timing = parse_timing(logs[corner])
                except ValueError as error:
                    report.item(f'timing/{corner}', False, f'{error}, see {logs[corner]}')
                    continue
                report.item(f'timing/{corner}', True, f'{len(INPUTS)} inputs and {len(OUTPUTS)} outputs reported, '
                            f'log {logs[corner]}')
                if corner in cells:
                    check_timing(report, corner, cells[corner], timing, loads)
                else:
                    report.item(f'liberty/{corner}/timing', False, 'not compared: the Liberty view is unusable')
    else:
        report.item('timing/run', False, 'not run: the netlist, SPEF or constraints are unusable')

    (arguments.out / 'summary.json').write_text(json.dumps({'passed': report.passed, 'failed': report.failed}) + '\n')
    print(f'views: {report.passed} passed, {report.failed} failed')
    print('VIEWS FAIL' if report.failed else 'VIEWS PASS')
    return 1 if report.failed else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Exception as error:
        print(f'FAIL check stopped: {type(error).__name__}: {error}')
        print('VIEWS FAIL')
        sys.exit(2)
