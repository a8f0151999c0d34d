"""Scan shift check of a netlist, which traces every chain and flushes a pattern through all of them."""
import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CHAIN_LINE = re.compile(r'^chain (\d+) domain (\w+) length (\d+) first (\S+) last (\S+)')
CHAINS = 9
EXTRA_CYCLES = 1024
SEEDS = (1, 2)


def read_netlist(path):
    """Instances as (cell, {pin: [nets]}) and the top-level ports with their direction."""
    with open(path) as netlist:
        tokens = TOKEN.findall(netlist.read())
    tokens = [token[1:] if token.startswith('\\') else token for token in tokens]
    instances = {}
    ports = {}
    assigns = []
    position = 0

    def net_list(position):
        """Nets of one connection from a token position, up to its closing bracket."""
        nets = []
        depth = 0
        while True:
            token = tokens[position]
            if token == '(' or token == '{':
                depth += 1
            elif token == ')' or token == '}':
                depth -= 1
                if depth == 0:
                    return nets, position + 1
            elif token == '[' and nets:
                nets[-1] += f'[{tokens[position + 1]}]'
                position += 2
            elif token != ',':
                nets.append(token)
            position += 1

    while position < len(tokens):
        token = tokens[position]
        if token in ('module', 'wire', 'endmodule'):
            while token != 'endmodule' and tokens[position] != ';':
                position += 1
            position += 1
        elif token in ('input', 'output', 'inout'):
            end = tokens.index(';', position)
            statement = tokens[position + 1:end]
            width = 1
            if statement[0] == '[':
                width = abs(int(statement[1]) - int(statement[3])) + 1
                low = min(int(statement[1]), int(statement[3]))
                statement = statement[5:]
            for name in statement:
                if name != ',':
                    bits = [name] if width == 1 else [f'{name}[{low + i}]' for i in range(width)]
                    for bit in bits:
                        ports[bit] = token
            position = end + 1
        elif token == 'assign':
            end = tokens.index(';', position)
            statement = tokens[position + 1:end]
            equal = statement.index('=')
            target = ''.join(statement[:equal])
            source = ''.join(statement[equal + 1:])
            assigns.append((target, source))
            position = end + 1
        else:
            cell, name = token, tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] == '.':
                pin = tokens[position + 1]
                pins[pin], position = net_list(position + 2)
                if tokens[position] == ',':
                    position += 1
            if tokens[position] != ')' or tokens[position + 1] != ';':
                raise ValueError(f'cannot parse instance {name} of {cell}')
            instances[name] = (cell, pins)
            position += 2
    return instances, ports, assigns


def read_report(path):
    """Domain, length and end flops of each chain, with the report's Tcl escapes removed."""
    chains = {}
    with open(path) as report:
        for line in report:
            match = CHAIN_LINE.match(line)
            if match:
                index, domain, length, first, last = match.groups()
                chains[int(index)] = (domain, int(length), first.replace('\\', ''), last.replace('\\', ''))
    return chains


class Netlist:
    """Drivers of every net, and the buffers and inverters that pass a value through unchanged or inverted."""

    def __init__(self, instances, ports, assigns, library):
        self.instances = instances
        self.drivers = {}
        for port, direction in ports.items():
            if direction == 'input':
                self.drivers[port] = ('port', port)
        for target, source in assigns:
            self.drivers[target] = ('assign', source)
        for name, (cell, pins) in instances.items():
            outputs = {pin for pin, info in library.get(cell, {'pins': {}})['pins'].items()
                       if info.get('direction') == 'output'}
            for pin, nets in pins.items():
                if pin in outputs:
                    for net in nets:
                        self.drivers[net] = (name, pin)
        self.passes = {}
        for cell, info in library.items():
            inputs = [pin for pin, pin_info in info['pins'].items() if pin_info.get('direction') == 'input']
            outputs = [pin_info.get('function', '').replace(' ', '') for pin_info in info['pins'].values()
                       if pin_info.get('direction') == 'output']
            if len(inputs) == 1 and len(outputs) == 1 and not info['ff']:
                if outputs[0] in (inputs[0], f'({inputs[0]})'):
                    self.passes[cell] = (inputs[0], 0)
                elif outputs[0] in (f'!{inputs[0]}', f'(!{inputs[0]})'):
                    self.passes[cell] = (inputs[0], 1)

    def source(self, net):
        """Driver of a net behind buffers and inverters, with the inversions and cells passed on the way."""
        inversions = 0
        cells = 0
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                return ('undriven', net), inversions, cells
            name, pin = driver
            if name == 'assign':
                net = pin
                continue
            if name == 'port':
                return driver, inversions, cells
            cell, pins = self.instances[name]
            if cell not in self.passes:
                return driver, inversions, cells
            input_pin, inverts = self.passes[cell]
            inversions += inverts
            cells += 1
            net = pins[input_pin][0]


def trace_chains(netlist, is_scan_flop, clock_port):
    """Chains from scan_in[i] to scan_out[i] with their flops, inversions and problems."""
    scan_flops = sorted(name for name, (cell, _) in netlist.instances.items() if is_scan_flop(cell))
    predecessor = {}
    problems = []
    for flop in scan_flops:
        nets = netlist.instances[flop][1].get('SI', [])
        if len(nets) != 1:
            problems.append(f'{flop} has no SI connection')
            continue
        driver, inversions, cells = netlist.source(nets[0])
        predecessor[flop] = (driver, inversions, cells)

    successors = {}
    for flop, (driver, inversions, cells) in predecessor.items():
        successors.setdefault(driver, []).append((flop, inversions, cells))

    chains = {}
    for index in range(CHAINS):
        chain = {'flops': [], 'inversions': 0, 'cells': 0, 'problems': [], 'domains': set()}
        chains[index] = chain
        tail = netlist.source(f'scan_out[{index}]')
        position = ('port', f'scan_in[{index}]')
        seen = set()
        while True:
            following = successors.get(position, [])
            if position == tail[0]:
                if following:
                    chain['problems'].append(f'{position[0]} drives scan_out[{index}] and also the SI of '
                                             f'{" ".join(flop for flop, _, _ in following)}')
                chain['inversions'] += tail[1]
                chain['cells'] += tail[2]
                break
            if len(following) != 1:
                where = 'scan_in' if position[0] == 'port' else position[0]
                if following:
                    chain['problems'].append(f'forks after {where} into the SI of '
                                             f'{" ".join(flop for flop, _, _ in following)}')
                else:
                    chain['problems'].append(f'ends after {where} at stage {len(chain["flops"])}, '
                                             f'scan_out[{index}] comes from {tail[0][0]}/{tail[0][1]}')
                break
            flop, inversions, cells = following[0]
            if flop in seen:
                chain['problems'].append(f'loops back to {flop}')
                break
            seen.add(flop)
            chain['flops'].append(flop)

            # SDFH has only a QN output, so every stage inverts
            chain['inversions'] += inversions + 1
            chain['cells'] += cells
            chain['domains'].add(clock_port(flop))
            position = (flop, 'QN')

    # Flops whose SI comes from anything else than a scan flop or scan_in
    for flop, (driver, _, _) in predecessor.items():
        if driver[0] != 'port' and driver[0] not in netlist.instances:
            problems.append(f'SI of {flop} is {driver[0]} {driver[1]}')
        elif driver[0] == 'port' and not driver[1].startswith('scan_in['):
            problems.append(f'SI of {flop} comes from port {driver[1]}')
        elif driver[0] in netlist.instances and driver[0] not in predecessor:
            problems.append(f'SI of {flop} comes from {driver[0]}/{driver[1]}, not a scan flop')
    return scan_flops, chains, problems


def clock_tracer(netlist, library):
    """Clock port behind a flop's CLK pin, through buffers, inverters and clock gates."""
    gates = {cell for cell, info in library.items() if 'GCLK' in info['pins']}

    def clock_port(flop):
        net = netlist.instances[flop][1]['CLK'][0]
        for _ in range(1000):
            driver, _, _ = netlist.source(net)
            if driver[0] == 'port':
                return driver[1]
            if driver[0] not in netlist.instances or netlist.instances[driver[0]][0] not in gates:
                return f'{driver[0]}/{driver[1]}'
            net = netlist.instances[driver[0]][1]['CLK'][0]
        return 'a loop'
    return clock_port


def digest(paths, extra):
    hashes = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, 'rb') as content:
            hashes.update(hashlib.file_digest(content, 'sha256').digest())
    return hashes.hexdigest()


def build(simulator, sources, folder, threads, log):
    """Simulation binary of the bench and netlist, rebuilt only when a source changed."""
    if simulator == 'verilator':
        command = ['verilator', '--binary', '--timing', '-j', str(threads), '--build-jobs', str(threads),
                   '-Wno-fatal', '-Wno-lint', '-Wno-style', '--timescale', '1ns/1ps',
                   '--x-assign', 'unique', '--x-initial', 'unique',
                   '--top-module', 'scan_flush_tb', '--Mdir', os.path.join(folder, 'obj'), '-o', 'scan_flush']
        binary = os.path.join(folder, 'obj', 'scan_flush')
    else:
        binary = os.path.join(folder, 'scan_flush.vvp')
        command = ['iverilog', '-g2012', '-s', 'scan_flush_tb', '-o', binary]
    command += sources
    stamp = os.path.join(folder, f'{simulator}.sha256')
    key = digest(sources, ' '.join(command))
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == key:
        return binary, 0.0, True
    if os.path.exists(stamp):
        os.remove(stamp)
    start = time.time()
    with open(log, 'w') as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=3 * 3600)
    if result.returncode != 0 or not os.path.exists(binary):
        raise RuntimeError(f'{simulator} build failed, see {log}')
    with open(stamp, 'w') as stamp_file:
        stamp_file.write(key)
    return binary, time.time() - start, False


def simulate(simulator, binary, pattern_file, sample_file, cycles, seed, log):
    arguments = [f'+pattern={pattern_file}', f'+samples={sample_file}', f'+cycles={cycles}']
    if simulator == 'verilator':
        command = [binary] + arguments + ['+verilator+rand+reset+2', f'+verilator+seed+{seed}']
    else:
        command = ['vvp', '-n', binary] + arguments
    if os.path.exists(sample_file):
        os.remove(sample_file)
    start = time.time()
    with open(log, 'w') as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=3 * 3600)
    if result.returncode != 0:
        raise RuntimeError(f'simulation failed, see {log}')
    with open(sample_file) as samples:
        lines = [line.strip() for line in samples]
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        raise RuntimeError(f'{sample_file} holds {len(lines)} samples, expected {cycles} of {CHAINS} bits')
    return lines, time.time() - start


def compare(pattern, samples, index, length, inversions):
    """Problems of one chain's scan_out against its scan_in delayed by the length and inverted by the parity."""
    column = CHAINS - 1 - index
    sent = ''.join(line[column] for line in pattern)
    seen = ''.join(line[column] for line in samples)
    unknown = [cycle for cycle in range(length, len(seen)) if seen[cycle] not in '01']
    if unknown:
        return [f'X on scan_out[{index}] in {len(unknown)} cycles from cycle {unknown[0]}']
    flip = str.maketrans('01', '10')
    expected = sent if inversions % 2 == 0 else sent.translate(flip)
    if length >= len(seen) - 64:
        return [f'length {length} leaves too few compared cycles']
    wrong = [cycle for cycle in range(length, len(seen)) if seen[cycle] != expected[cycle - length]]
    if not wrong:
        return []

    return [f'{len(wrong)} of {len(seen) - length} cycles wrong from cycle {wrong[0]}, scan_out {follows(seen, sent)}']


def follows(seen, sent):
    """Delay and polarity at which scan_out repeats scan_in, if any."""
    inverted = sent.translate(str.maketrans('01', '10'))
    for delay in range(1, len(seen) - 64):
        if seen[delay:] == sent[:len(seen) - delay]:
            return f'follows scan_in delayed by {delay}'
        if seen[delay:] == inverted[:len(seen) - delay]:
            return f'follows scan_in delayed by {delay} and inverted'
    return 'follows no delayed copy of scan_in'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True, help='chain report of the flow')
    parser.add_argument('--out', required=True, help='work folder')
    parser.add_argument('--simulator', choices=('verilator', 'icarus'), default='verilator')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--liberty', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                         'platforms/asap7/lib/NLDM'))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    summary = open(os.path.join(args.out, 'summary.txt'), 'w')

    def say(line):
        print(line)
        summary.write(line + '\n')

    failures = []
    stopped = False

    def fail(chain, message):
        failures.append(chain)
        say(f'FAIL chain {chain} {message}' if chain is not None else f'FAIL {message}')

    try:
        start = time.time()
        instances, ports, assigns = read_netlist(args.netlist)
        report = read_report(args.chains)
        say(f'netlist {args.netlist}')
        say(f'instances {len(instances)}')

        # Cell models, hand-written in tb/cells or generated from Liberty
        cells = sorted({cell for cell, _ in instances.values()})
        macros = sorted(cell for cell in cells if '_ASAP7_' not in cell)
        library = cell_models.read_liberty(cell_models.liberty_files(args.liberty), set(cells))
        written = {os.path.splitext(name)[0]: os.path.join(ROOT, 'tb/cells', name)
                   for name in os.listdir(os.path.join(ROOT, 'tb/cells'))}
        connected = {cell for cell, pins in instances.values() if pins}
        physical = [cell for cell in cells if cell not in library and cell not in macros and cell not in connected]
        missing = [cell for cell in cells if cell not in library and cell not in macros and cell not in physical]
        if missing:
            raise RuntimeError(f'no Liberty cell for {" ".join(missing)}')
        macro_models = [os.path.join(ROOT, 'tb/macros', f'{macro}.sv') for macro in macros]
        absent = [path for path in macro_models if not os.path.exists(path)]
        if absent:
            raise RuntimeError(f'no macro model {" ".join(absent)}')
        models = os.path.join(args.out, 'cells.sv')
        cell_models.write_models(models, library, [cell for cell in cells if cell in library and cell not in written],
                                 physical)
        hand_models = [written[cell] for cell in cells if cell in written]

        # Chains from the netlist
        netlist = Netlist(instances, ports, assigns, library)
        scan_flops, chains, problems = trace_chains(netlist, lambda cell: cell.startswith('SDFH'),
                                                    clock_tracer(netlist, library))
        say(f'scan flops {len(scan_flops)}')
        for message in problems[:20]:
            fail(None, message)
        if len(problems) > 20:
            fail(None, f'and {len(problems) - 20} more SI problems')
        counted = {}
        for index, chain in chains.items():
            for message in chain['problems']:
                fail(index, message)
            if not chain['problems']:
                counted[index] = len(chain['flops'])
                domain, length, first, last = report.get(index, (None, None, None, None))
                say(f'chain {index} {"/".join(sorted(chain["domains"]))} length {counted[index]} '
                    f'report {length} inversions {chain["inversions"]} buffers {chain["cells"]}')
                if index not in report:
                    fail(index, 'is missing from the chain report')
                    continue
                if counted[index] != length:
                    fail(index, f'has {counted[index]} flops in the netlist, {length} in the report')
                elif (chain['flops'][0], chain['flops'][-1]) != (first, last):
                    fail(index, f'runs from {chain["flops"][0]} to {chain["flops"][-1]}, '
                                f'the report gives {first} to {last}')
                if chain['domains'] != {domain}:
                    fail(index, f'is clocked from {" ".join(sorted(chain["domains"]))}, the report gives {domain}')
        extra = sorted(set(report) - set(range(CHAINS)))
        if extra:
            fail(None, f'chain report lists chains {extra} beyond scan_out[{CHAINS - 1}]')
        on_chains = [flop for chain in chains.values() for flop in chain['flops']]
        outside = len(set(scan_flops) - set(on_chains))
        if outside:
            fail(None, f'{outside} scan flops are on no chain')
        if len(on_chains) != len(set(on_chains)):
            fail(None, f'{len(on_chains) - len(set(on_chains))} scan flops sit on two chains')
        say(f'scan flops on chains {len(set(on_chains))}')
        scan = set(scan_flops)
        plain = [name for name, (cell, _) in instances.items() if library.get(cell, {}).get('ff') and name not in scan]
        say(f'flops without scan {len(plain)}')
        say(f'netlist trace {time.time() - start:.0f} s')

        # Flush
        if not counted:
            raise RuntimeError('no chain could be traced, nothing to simulate')
        cycles = max([length for _, length, _, _ in report.values()] + list(counted.values())) + EXTRA_CYCLES
        generator = random.Random(2025)
        pattern = [format(generator.getrandbits(CHAINS), f'0{CHAINS}b') for _ in range(cycles)]
        pattern_file = os.path.join(args.out, 'pattern.txt')
        with open(pattern_file, 'w') as out:
            out.write('\n'.join(pattern) + '\n')
        sources = [os.path.join(ROOT, 'tb/scan_flush_tb.sv'), models] + hand_models + macro_models + [args.netlist]
        binary, build_time, reused = build(args.simulator, sources, args.out, args.threads,
                                           os.path.join(args.out, 'build.log'))
        say(f'compared cycles per chain {cycles - max(counted.values())} to {cycles - min(counted.values())}')
        say(f'build {build_time:.0f} s' + (' (reused)' if reused else ''))

        # Verilator has two states, so an unknown shows as a wrong value from one of two random start states.
        seeds = SEEDS if args.simulator == 'verilator' else SEEDS[:1]
        say('start state ' + ('random, two seeds' if len(seeds) > 1 else 'unknown, four-state'))
        for seed in seeds:
            samples, run_time = simulate(args.simulator, binary, pattern_file,
                                         os.path.join(args.out, f'samples_{seed}.txt'), cycles, seed,
                                         os.path.join(args.out, f'run_{seed}.log'))
            say(f'simulation run {seed} {cycles} cycles {run_time:.1f} s')
            matched = 0
            for index in counted:
                messages = compare(pattern, samples, index, counted[index], chains[index]['inversions'])
                for message in messages:
                    fail(index, f'run {seed}: {message}')
                matched += not messages
            say(f'simulation run {seed} chains matching {matched} of {len(counted)}')
    except Exception as error:
        stopped = True
        fail(None, f'check could not run: {error}')

    if failures:
        named = ', '.join(f'chain {chain}' for chain in sorted({chain for chain in failures if chain is not None}))
        others = failures.count(None)
        if others:
            named += (' and ' if named else '') + f'{others} other problem{"s" if others > 1 else ""}'
        say(f'SCAN FAIL {named}' + (', the check could not run' if stopped else ''))
        return 1
    say('SCAN PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
