#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 16
REPOSITORY = Path(__file__).resolve().parent.parent
CELL = re.compile(r'(\w+?)_ASAP7_75t_(R|L|SL)$')
INSTANCE = re.compile(r'(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)')
QN_PIN = re.compile(r'\.QN\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)')

# The clock tree has no delay in this simulation, so a flop at the end of a
# deep branch could take the new value of its predecessor at the same edge.
# Every scan flop output is delayed by this much in the simulation copy.
CLOCK_TO_OUTPUT = 0.1


def net_name(text):
    return text.strip().lstrip('\\')


def base_cell(cell):
    match = CELL.match(cell)
    return match.group(1) if match else cell


def is_scan_flop(cell):
    return base_cell(cell).startswith('SDF')


def is_other_sequential(cell):
    return re.match(r'(DFF|DHL|DLL|ASYNC)', base_cell(cell)) is not None


def is_buffer(cell):
    return re.match(r'(BUF|HB|CKBUF)', base_cell(cell)) is not None


def is_inverter(cell):
    return re.match(r'(INV|CKINV)', base_cell(cell)) is not None


class Netlist:
    def __init__(self, path):
        text = re.sub(r'//[^\n]*|/\*.*?\*/', '', Path(path).read_text(), flags=re.S)
        self.statements = text.split(';')
        if len(re.findall(r'^\s*module\s', text, re.M)) != 1:
            raise ValueError(f'{path}: expected exactly one module, a flat netlist')
        self.instances = []
        self.alias = {}
        self.loads = {}
        for statement in self.statements:
            body = statement.strip()
            word = body.split(None, 1)[0] if body else ''
            if word in ('', 'module', 'input', 'output', 'inout', 'wire', 'endmodule'):
                continue
            if word == 'assign':
                left, right = body[len('assign'):].split('=', 1)
                self.join(net_name(left), net_name(right))
                continue
            match = INSTANCE.match(body)
            if not match:
                raise ValueError(f'unparsed statement: {body[:120]}')
            cell, name, connections = match.groups()
            pins = {pin: net_name(net) for pin, net in PIN.findall(connections)}
            if len(pins) != len(re.findall(r'\.\w+\s*\(', connections)):
                raise ValueError(f'unparsed connection in {name}')
            self.instances.append((cell, net_name(name), pins))
        for index, (cell, name, pins) in enumerate(self.instances):
            for pin, net in pins.items():
                if net and not net.startswith('{'):
                    self.loads.setdefault(self.find(net), []).append((index, pin))

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right


def scan_targets(netlist, net, ports):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
    found = []
    pending = [(netlist.find(net), 0, 0)]
    seen = set()
    while pending:
        net, buffers, inverters = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            found.append(('port', ports[net], buffers, inverters))
        for index, pin in netlist.loads.get(net, []):
            cell, _, pins = netlist.instances[index]
            if is_scan_flop(cell) and pin == 'SI':
                found.append(('flop', index, buffers, inverters))
            elif pin == 'A' and 'Y' in pins and (is_buffer(cell) or is_inverter(cell)):
                pending.append((netlist.find(pins['Y']), buffers + is_buffer(cell), inverters + is_inverter(cell)))
    return found


def trace(netlist):
    ports = {netlist.find(f'scan_out[{k}]'): k for k in range(CHAINS)}
    owner = {}
    chains = []
    for k in range(CHAINS):
        chain = {'flops': 0, 'buffers': 0, 'inverters': 0, 'error': None}
        chains.append(chain)
        net = f'scan_in[{k}]'
        last = net
        while chain['error'] is None:
            targets = scan_targets(netlist, net, ports)
            if not targets and chain['flops'] == 0:
                chain['error'] = f'scan_in[{k}] reaches no scan input'
                break
            if not targets:
                chain['error'] = f'ends at {last} (flip-flop {chain["flops"]}) without reaching scan_out[{k}]'
                break
            if len(targets) > 1:
                names = [f'scan_out[{t[1]}]' if t[0] == 'port' else netlist.instances[t[1]][1] for t in targets]
                chain['error'] = f'forks after {last} into ' + ', '.join(names[:4])
                break
            kind, target, buffers, inverters = targets[0]
            chain['buffers'] += buffers
            chain['inverters'] += inverters
            if kind == 'port':
                if target != k:
                    chain['error'] = f'scan_in[{k}] reaches scan_out[{target}]'
                break
            cell, name, pins = netlist.instances[target]
            if target in owner:
                chain['error'] = f'reaches {name} a second time, already on chain {owner[target]}'
                break
            owner[target] = k
            chain['flops'] += 1
            last = name
            if not pins.get('QN'):
                chain['error'] = f'ends at {name}, whose QN is open'
                break
            net = pins['QN']
        chain['inverting'] = (chain['flops'] + chain['inverters']) % 2

    scan_flops = [index for index, instance in enumerate(netlist.instances) if is_scan_flop(instance[0])]
    left_out = [netlist.instances[index][1] for index in scan_flops if index not in owner]
    unscanned = [name for cell, name, _ in netlist.instances if is_other_sequential(cell)]
    return chains, len(scan_flops), left_out, unscanned


def simulation_netlist(netlist, path):
    """Writes the netlist with RVT models for every flavour and delayed scan flop outputs."""
    statements = []
    delayed = 0
    for statement in netlist.statements:
        body = statement.lstrip()
        match = re.match(r'(\w+?_ASAP7_75t_)(L|SL)(\s)', body)
        # the project's own clock gate model keeps the LVT name
        if match and not body.startswith('ICGx1_ASAP7_75t_L'):
            statement = statement.replace(match.group(0), match.group(1) + 'R' + match.group(3), 1)
        output = QN_PIN.search(statement) if re.match(r'SDF\w+_ASAP7_75t_', body) else None
        if output:
            wire = f'scan_flop_output_{delayed}'
            statement = (f'\n wire {wire};' + statement[:output.start(1)] + wire + statement[output.end(1):]
                         + f';\n assign #({CLOCK_TO_OUTPUT}) {output.group(1).strip()} = {wire}')
            delayed += 1
        statements.append(statement)
    Path(path).write_text('`timescale 1ns/1ps\n' + ';'.join(statements))


def run(command, log, timeout):
    with open(log, 'w') as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            output.write(f'\ntimed out after {timeout} s\n')
            return 'timeout'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--out', default='build/scan-shift')
    parser.add_argument('--timeout', type=int, default=1200)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    if not Path(args.netlist).is_file():
        print(f'{args.netlist}: no such netlist')
        print('SCAN SHIFT FAIL')
        return 1
    try:
        netlist = Netlist(args.netlist)
    except ValueError as error:
        print(error)
        print('SCAN SHIFT FAIL')
        return 1

    # chains from the netlist
    chains, flop_count, left_out, unscanned = trace(netlist)
    on_chains = sum(chain['flops'] for chain in chains)
    print(f'{args.netlist}: {flop_count} scan flip-flops, {on_chains} on the chains')
    if flop_count == 0:
        failures.append('the netlist has no scan flip-flop')
    if left_out:
        failures.append(f'{len(left_out)} scan flip-flops are on no chain, first {left_out[0]}')
    if unscanned:
        failures.append(f'{len(unscanned)} flip-flops or latches have no scan input, first {unscanned[0]}')
    for k, chain in enumerate(chains):
        if chain['error']:
            failures.append(f'chain {k}: {chain["error"]}')
    with open(out / 'chains.txt', 'w') as table:
        for k, chain in enumerate(chains):
            length = 0 if chain['error'] else chain['flops']
            table.write(f'{k} {length} {chain["inverting"]}\n')

    # shift simulation
    results = {}
    traced = [k for k, chain in enumerate(chains) if not chain['error']]
    if traced:
        simulation_netlist(netlist, out / 'netlist.v')
        cells = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms/asap7/verilog/stdcell'
        # dff.v repeats three of the Liberate flop models for Verilator
        models = sorted(str(path) for path in cells.glob('*.v') if path.name != 'dff.v')
        compile_status = run(['iverilog', '-g2012', '-o', str(out / 'scan_shift.vvp'), '-s', 'scan_shift_tb',
                              str(REPOSITORY / 'tb/scan_shift_tb.sv'), str(out / 'netlist.v'), *models,
                              *sorted(str(path) for path in (REPOSITORY / 'models').glob('*.sv')),
                              str(REPOSITORY / 'scripts/sim/ICGx1_ASAP7_75t_L.v')],
                             out / 'compile.log', args.timeout)
        if compile_status != 0:
            failures.append(f'iverilog failed ({compile_status}), see {out / "compile.log"}')
        else:
            run_status = run(['vvp', '-n', str(out / 'scan_shift.vvp'), f'+chains={out / "chains.txt"}'],
                             out / 'run.log', args.timeout)
            log = (out / 'run.log').read_text()
            for line in log.splitlines():
                match = re.match(r'chain (\d+) length (\d+) (pass|FAIL)', line)
                if match:
                    results[int(match.group(1))] = (int(match.group(2)), match.group(3))
                elif line.startswith('cycle '):
                    print(line)
            if run_status != 0 or 'SHIFT DONE' not in log:
                failures.append(f'vvp did not finish ({run_status}), see {out / "run.log"}')
    else:
        failures.append('no chain could be traced, so nothing was simulated')

    # per chain
    for k, chain in enumerate(chains):
        name = f'scan_in[{k}] -> scan_out[{k}]'
        links = f'{chain["buffers"]} buffers, {chain["inverters"]} inverters on links'
        if chain['error']:
            verdict = 'FAIL (not traced, not simulated)'
        elif k not in results:
            verdict = 'FAIL (no simulation result)'
            failures.append(f'chain {k}: no simulation result')
        elif results[k] != (chain['flops'], 'pass'):
            verdict = 'FAIL'
            failures.append(f'chain {k}: shift mismatch in simulation')
        else:
            verdict = 'pass'
        length = '-' if chain['error'] else chain['flops']
        inversion = '-' if chain['error'] else 'inverting' if chain['inverting'] else 'non-inverting'
        print(f'chain {k:2d}  {name:28s} length {length:>5}  {inversion:13s}  {links:36s} {verdict}')

    for failure in failures:
        print(failure)
    print('SCAN SHIFT FAIL' if failures else 'SCAN SHIFT PASS')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
