import argparse
import re
import sys

CLOCK_BUFFER = re.compile(r'sg13g2_(buf|inv|dlygate\w*|dlyb\w*)_\d+$')
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}
STREAMS = [('depth_valid', 'depth_ready'), ('west_bnd_valid', 'west_bnd_ready'),
           ('west_res_valid', 'west_res_ready'), ('east_bnd_valid', 'east_bnd_ready'),
           ('east_res_valid', 'east_res_ready')]


class Failure(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith('\\') else name


# netlist
def read_netlist(path):
    text = re.sub(r'/\*.*?\*/|\(\*.*?\*\)|^\s*//[^\n]*', '', open(path).read(), flags=re.S | re.M)
    modules = re.findall(r'^\s*module\s+(\S+)', text, flags=re.M)
    if len(modules) != 1:
        raise Failure(f'{path} holds {len(modules)} modules, not one flat netlist')
    start = text.find(');', text.find('module'))
    statement = re.compile(r'\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$', re.S)
    connection = re.compile(r'\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)')
    instances = {}
    for body in text[start + 2:].split(';'):
        body = body.strip()
        if not body or body.startswith(('wire ', 'input ', 'output ', 'inout ', 'endmodule', 'assign ')):
            continue
        match = statement.match(body)
        if not match:
            raise Failure(f'unparsed netlist statement: {body[:80]}')
        cell, name, pins = match.groups()
        instances[plain(name)] = (cell, {pin: plain(net) for pin, net in connection.findall(pins) if net})
    return instances


def clock_gates(instances):
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith('A_DOUT'):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def root(net):
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            name, pin = drivers[net]
            cell, pins = instances[name]
            if CLOCK_BUFFER.match(cell):
                net = pins['A']
            elif 'lgcp' in cell and pin == 'GCLK':
                net = pins['CLK']
            else:
                return f'{name}/{pin}'
        return net

    def fanout(net):
        flops = 0
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if CLOCK_BUFFER.match(cell) and pin == 'A':
                    stack.extend(pins[out] for out in ('X', 'Y') if out in pins)
                elif pin == 'CLK' and 'lgcp' not in cell:
                    flops += 1
        return flops

    gates = []
    for name, (cell, pins) in sorted(instances.items()):
        if 'lgcp' in cell:
            for pin in ('GATE', 'CLK', 'GCLK'):
                if pin not in pins:
                    raise Failure(f'clock gate {name} has no {pin} connection')
            gates.append((name, cell, root(pins['CLK']), fanout(pins['GCLK'])))
    return gates


def command_gates(arguments):
    instances = read_netlist(arguments.netlist)
    gates = clock_gates(instances)
    if not gates:
        raise Failure(f'no clock gate (*slgcp*, *lgcp*) in {arguments.netlist}')
    flops = sum(1 for cell, pins in instances.values() if 'CLK' in pins and 'lgcp' not in cell)
    with open(arguments.out, 'w') as out:
        out.write('gate\tcell\tclock\tflops\n')
        for gate in gates:
            out.write('\t'.join(str(field) for field in gate) + '\n')
    gated = sum(gate[3] for gate in gates)
    print(f'{len(gates)} clock gates feed {gated} of {flops} flip-flops in {len(instances)} instances')


# window
def read_gates(path):
    rows = [line.rstrip('\n').split('\t') for line in open(path)][1:]
    return {row[0]: (row[1], row[2], int(row[3])) for row in rows}


def scan_window(path, gates):
    top = {}
    pins = {}
    scopes = []
    vcd = open(path)
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == '$scope':
            scopes.append(words[2])
        elif words[0] == '$upscope':
            scopes.pop()
        elif words[0] == '$var':
            code, name = words[3], words[4]
            if len(scopes) == 2:
                top.setdefault(name, code)
            elif len(scopes) == 3 and scopes[2] in gates and name in ('GATE', 'CLK', 'GCLK'):
                pins.setdefault(scopes[2], {})[name] = code
        elif words[0] == '$enddefinitions':
            break
    missing = sorted(set(gates) - set(pins))
    if missing:
        raise Failure(f'{len(missing)} clock gates have no pins in {path}, first {missing[0]}')
    needed = ['clk', 'hclk', 'ahb_hsel', 'ahb_htrans'] + [name for pair in STREAMS for name in pair]
    absent = [name for name in needed if name not in top]
    if absent:
        raise Failure(f'{path} has no {", ".join(absent)} at the top of the design')

    clocked = {}
    gated = {}
    for gate, codes in pins.items():
        clocked.setdefault(codes['CLK'], []).append(gate)
        gated.setdefault(codes['GCLK'], []).append(gate)
    watched = {top[name] for name in needed} | set(clocked) | set(gated)
    watched |= {codes['GATE'] for codes in pins.values()}
    nets = set(top.values())

    value = {}
    edges = {'clk': [], 'hclk': []}
    clock_edges = dict.fromkeys(gates, 0)
    enabled_edges = dict.fromkeys(gates, 0)
    gated_edges = dict.fromkeys(gates, 0)
    transfers = []
    unknown = set()
    changes = {}
    first = None

    # The changes of a time step are applied together, after the rising edges in it have sampled the old values.
    def settle(time):
        for code, new in changes.items():
            if time == first or value.get(code) != '0' or new != '1':
                continue
            if code == top['clk']:
                edges['clk'].append(time)
                for valid, ready in STREAMS:
                    if value[top[valid]] == '1' and value[top[ready]] == '1':
                        transfers.append(f'{valid} and {ready} at {time / 1000:.3f} ns')
            if code == top['hclk']:
                edges['hclk'].append(time)
                if value[top['ahb_hsel']] == '1' and value[top['ahb_htrans']] != '0':
                    transfers.append(f'ahb_htrans {value[top["ahb_htrans"]]} at {time / 1000:.3f} ns')
            for gate in clocked.get(code, []):
                clock_edges[gate] += 1
                enabled_edges[gate] += value[pins[gate]['GATE']] == '1'
            for gate in gated.get(code, []):
                gated_edges[gate] += 1
        value.update(changes)
        for valid, _ in STREAMS:
            if changes.get(top[valid], '0') != '0':
                transfers.append(f'{valid} at {changes[top[valid]]} at {time / 1000:.3f} ns')
        changes.clear()

    time = None
    for line in vcd:
        head = line[0]
        if head == '#':
            if time is not None:
                settle(time)
            time = int(line[1:])
            if first is None:
                first = time
            continue
        if head in '01xzXZ':
            code = line[1:].strip()
            bits = head.lower()
        elif head in 'bB':
            bits, code = line[1:].split()
            bits = bits.lower().lstrip('0') or '0'
        else:
            continue
        if code in nets and ('x' in bits or 'z' in bits):
            unknown.add(code)
        if code in watched:
            changes[code] = bits
    if time is None:
        raise Failure(f'{path} holds no value changes')
    settle(time)
    names = {code: name for name, code in top.items()}
    readies = {ready: value[top[ready]] for _, ready in STREAMS}
    return {
        'first': first, 'last': time, 'edges': edges, 'transfers': transfers, 'readies': readies,
        'unknown': sorted(names[code] for code in unknown), 'clock_edges': clock_edges,
        'enabled_edges': enabled_edges, 'gated_edges': gated_edges,
    }


def command_window(arguments):
    gates = read_gates(arguments.gates)
    result = scan_window(arguments.vcd, gates)
    first, last = result['first'], result['last']
    clk_edges = result['edges']['clk']
    hclk_edges = result['edges']['hclk']
    cycles = len(clk_edges)
    if abs(first / 1000 - arguments.start) > 0.001 or abs(last / 1000 - arguments.end) > 0.001:
        raise Failure(f'the activity runs from {first / 1000:.3f} to {last / 1000:.3f} ns, the bench\'s window from '
                      f'{arguments.start:.3f} to {arguments.end:.3f} ns')
    if result['transfers']:
        raise Failure(f'{len(result["transfers"])} transfers in the idle window, first {result["transfers"][0]}')
    if result['unknown']:
        raise Failure(f'{len(result["unknown"])} nets unknown in the idle window, first {result["unknown"][0]}')
    if cycles < 2:
        raise Failure(f'the idle window holds {cycles} core clock edges')
    period = (clk_edges[-1] - clk_edges[0]) / (cycles - 1) / 1000
    if abs(period - arguments.period) > 0.001:
        raise Failure(f'clk period {period:.4f} ns in the window, expected {arguments.period} ns')
    if abs((last - first) / 1000 - cycles * period) > period:
        raise Failure(f'{cycles} core cycles do not span the window of {(last - first) / 1000:.3f} ns')
    if cycles < arguments.minimum:
        raise Failure(f'the idle window has {cycles} core cycles, fewer than {arguments.minimum}')

    # gate table
    rows = []
    for gate, (cell, clock, flops) in sorted(gates.items()):
        edges = result['clock_edges'][gate]
        fraction = result['enabled_edges'][gate] / edges if edges else float('nan')
        rows.append((gate, cell, clock, edges, fraction, result['gated_edges'][gate], flops))
    with open(arguments.table, 'w') as out:
        out.write('gate\tcell\tclock\tclock_cycles\tenable_high\tgated_edges\tflops\n')
        for gate, cell, clock, edges, fraction, gated, flops in rows:
            out.write(f'{gate}\t{cell}\t{clock}\t{edges}\t{fraction:.4f}\t{gated}\t{flops}\n')
    silent = [row[0] for row in rows if row[3] == 0]
    if silent:
        raise Failure(f'{len(silent)} clock gates see no clock edge in the idle window, first {silent[0]}')
    opened = [row for row in rows if row[4] > 0]
    always = [row for row in rows if row[4] == 1]
    with open(arguments.out, 'w') as out:
        out.write(f'window_start_ns {first / 1000:.3f}\n')
        out.write(f'window_end_ns {last / 1000:.3f}\n')
        out.write(f'core_cycles {cycles}\n')
        out.write(f'fabric_cycles {len(hclk_edges)}\n')
        out.write(f'clock_gates {len(rows)}\n')
        out.write(f'gates_open {len(opened)}\n')
        out.write(f'gates_always_open {len(always)}\n')
        out.write(f'flops_behind_open_gates {sum(row[6] for row in opened)}\n')
        out.write(f'flops_behind_gates {sum(row[6] for row in rows)}\n')
        for ready, level in result['readies'].items():
            out.write(f'{ready} {level}\n')
    print(f'idle window: {cycles} core and {len(hclk_edges)} fabric cycles from {first / 1000:.3f} to '
          f'{last / 1000:.3f} ns, no transfer; {len(opened)} of {len(rows)} clock gates open')


# power report
def parse_power(path):
    groups = {}
    pattern = re.compile(r'(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$')
    expected = [re.compile(r'Group\s+Internal\s+Switching\s+Leakage\s+Total$'),
                re.compile(r'Power\s+Power\s+Power\s+Power \(Watts\)$'),
                re.compile(r'-+$'),
                re.compile(r'(\S+%\s*){3}$')]
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        match = pattern.match(line)
        if match:
            try:
                groups[match.group(1)] = [float(field) for field in match.groups()[1:]]
            except ValueError:
                raise Failure(f'unparsed power report line: {line}')
        elif not any(form.match(line) for form in expected):
            raise Failure(f'unparsed power report line: {line}')
    for group in ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total'):
        if group not in groups:
            raise Failure(f'no {group} line in {path}')
    parts = sum(groups[group][3] for group in ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad'))
    if abs(parts - groups['Total'][3]) > 1e-3 * max(groups['Total'][3], 1e-9):
        raise Failure(f'the groups of {path} do not add up to its total')
    return {group: values[3] * 1000 for group, values in groups.items()}


def parse_annotation(path):
    counts = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
        elif line.startswith('Annotated ') and words[-1] == 'activities.':
            continue
        else:
            raise Failure(f'unparsed annotation report line: {line.strip()}')
    if 'vcd' not in counts or 'unannotated' not in counts:
        raise Failure(f'{path} gives no count of annotated and unannotated pins')
    return counts


def parse_parasitics(path, nets_path):
    text = open(path).read().strip()
    match = re.fullmatch(r'Found (\d+) unannotated drivers\.\s+Found (\d+) partially unannotated drivers\.', text)
    if not match:
        raise Failure(f'unparsed parasitics report: {text[:80]}')
    words = open(nets_path).read().split()
    if len(words) != 2 or words[0] != 'nets' or not words[1].isdigit():
        raise Failure(f'unparsed net count in {nets_path}')
    return int(match.group(1)) + int(match.group(2)), int(words[1])


def command_report(arguments):
    power = parse_power(arguments.power)
    counts = parse_annotation(arguments.annotation)
    missing, nets = parse_parasitics(arguments.parasitics, arguments.nets)
    if missing > arguments.unannotated * nets:
        raise Failure(f'{missing} of {nets} nets have no parasitics from the SPEF, more than '
                      f'{arguments.unannotated:.0%}')
    window = dict(line.split() for line in open(arguments.window))
    total_pins = sum(counts.values())
    share = counts['unannotated'] / total_pins
    if share > arguments.unannotated:
        raise Failure(f'{counts["unannotated"]} of {total_pins} pins ({share:.1%}) have no activity from the '
                      f'simulation, more than {arguments.unannotated:.0%}')
    if power['Pad'] != 0:
        raise Failure(f'{power["Pad"]:.3f} mW of pad power in a macro')
    line = (f'idle power: {power["Total"]:.3f} mW (clock network {power["Clock"]:.3f} mW, '
            f'sequential {power["Sequential"]:.3f} mW, combinational {power["Combinational"]:.3f} mW, '
            f'macro {power["Macro"]:.3f} mW) over {window["core_cycles"]} core cycles from '
            f'{window["window_start_ns"]} to {window["window_end_ns"]} ns')
    with open(arguments.out, 'w') as out:
        out.write(line + '\n')
        for group in ('Total', 'Clock', 'Sequential', 'Combinational', 'Macro', 'Pad'):
            out.write(f'{group.lower()}_mw {power[group]:.4f}\n')
        for key, text in window.items():
            out.write(f'{key} {text}\n')
        out.write(f'pins_from_simulation {counts["vcd"]}\n')
        out.write(f'pins_unannotated {counts["unannotated"]}\n')
        out.write(f'drivers_without_parasitics {missing}\n')
    print(line)


def main():
    parser = argparse.ArgumentParser(prog='idle_power.py')
    commands = parser.add_subparsers(dest='command', required=True)
    gates = commands.add_parser('gates')
    gates.add_argument('netlist')
    gates.add_argument('out')
    window = commands.add_parser('window')
    window.add_argument('vcd')
    window.add_argument('gates')
    window.add_argument('table')
    window.add_argument('out')
    window.add_argument('--minimum', type=int, default=1000)
    window.add_argument('--period', type=float, default=8.51)
    window.add_argument('--start', type=float, required=True)
    window.add_argument('--end', type=float, required=True)
    report = commands.add_parser('report')
    report.add_argument('power')
    report.add_argument('annotation')
    report.add_argument('window')
    report.add_argument('parasitics')
    report.add_argument('nets')
    report.add_argument('out')
    report.add_argument('--unannotated', type=float, default=0.03)
    arguments = parser.parse_args()
    try:
        {'gates': command_gates, 'window': command_window, 'report': command_report}[arguments.command](arguments)
    except (Failure, OSError) as error:
        print(f'idle power FAILED: {error}', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
