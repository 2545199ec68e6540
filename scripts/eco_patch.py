#!/usr/bin/env python3
"""Derives the logic patch of a metal-only fix from the base layout's netlist and the new synthesis."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (CONSTANT_NETS, Design, Instance, MiterWriter, Netlist, NetlistError,  # noqa: E402
                         Simulation, View, function_python, function_text, function_variables, liberty_subset,
                         point_expressions, point_name, prove_pairs, read_liberty, read_verilog,
                         register_name)

GENERATOR = 'scripts/eco_patch.py'
SCAN_OUTPUTS = ('scan_out',)
RESYN2 = ('balance; rewrite; refactor; balance; rewrite; rewrite -z; balance; refactor -z; rewrite -z; '
          'balance')
COMPRESS2RS = ('balance -l; resub -K 6 -l; rewrite -l; resub -K 6 -N 2 -l; refactor -l; resub -K 8 -l; '
               'balance -l; resub -K 8 -N 2 -l; rewrite -l; resub -K 10 -l; rewrite -z -l; resub -K 10 -N 2 -l; '
               'balance -l; resub -K 12 -l; refactor -z -l; resub -K 12 -N 2 -l; rewrite -z -l; balance -l')
MAPPING_SCRIPTS = {
    'map': 'map -a',
    'choices, map': 'dch -f; map -a',
    'resyn2, map': f'{RESYN2}; map -a',
    'resyn2, choices, map': f'{RESYN2}; dch -f; map -a',
    'dc2, choices, map': 'dc2; dch -f; map -a',
    'compress2rs, choices, map': f'{COMPRESS2RS}; dch -f; map -a',
    'choices, amap': 'dch -f; amap',
    'compress2rs, choices, amap': f'{COMPRESS2RS}; dch -f; amap',
}
PATCH_CELL_LIMIT = 400
REFINEMENT_ROUNDS = 8


def log(message):
    print(message, flush=True)


class PatchError(Exception):
    pass


# Spares of the base layout

def spare_inventory(netlist, cells, prefix):
    """Logic masters with their count per bank and in all, and the masters of spare flops and gates."""
    banks = {}
    flops = Counter()
    gates = Counter()
    pattern = re.compile(rf'^{re.escape(prefix)}b(\d+)_([a-z0-9]+)_(\d+)$')
    for name, instance in netlist.instances.items():
        match = pattern.match(name)
        if not match:
            continue
        cell = cells.get(instance.cell)
        if cell is None:
            continue
        if cell.flop:
            flops[instance.cell] += 1
        elif cell.clock_gate:
            gates[instance.cell] += 1
        elif cell.inputs and 'clk' not in match.group(2) and any(cell.outputs.values()):
            banks.setdefault(int(match.group(1)), Counter())[instance.cell] += 1
    if not banks or len(flops) != 1 or len(gates) != 1:
        raise PatchError(f'no usable spare banks under the prefix {prefix}')
    masters = sorted({master for bank in banks.values() for master in bank})
    per_bank = {master: min(bank.get(master, 0) for bank in banks.values()) for master in masters}
    total = {master: sum(bank.get(master, 0) for bank in banks.values()) for master in masters}
    return {'banks': len(banks), 'per_bank': per_bank, 'total': total,
            'flop': next(iter(flops)), 'flops': sum(flops.values()), 'clock_gate': next(iter(gates))}


# Changed points

def simulations(base, new, width, seed, guides):
    free = tuple(base.constants)
    return {
        'base': Simulation(base, width, seed, guides=guides),
        'new': Simulation(new, width, seed, guides=guides),
        'base free': Simulation(base, width, seed, free=free, guides=guides),
        'new free': Simulation(new, width, seed, free=free, guides=guides),
    }


def find_changes(base, new, arguments):
    base_points, base_clocks = point_expressions(base, SCAN_OUTPUTS)
    new_points, new_clocks = point_expressions(new, SCAN_OUTPUTS)
    problems = []

    for point in sorted(set(base_points) - set(new_points), key=str):
        problems.append(f'{point_name(point)} is in the base netlist only')
    new_registers = sorted({point[1] for point in set(new_points) - set(base_points) if point[0] == 'register'})
    for point in sorted(set(new_points) - set(base_points), key=str):
        if point[0] != 'register':
            problems.append(f'{point_name(point)} is in the new netlist only')
    for name in sorted(set(base_clocks) & set(new_clocks)):
        if base_clocks[name] != new_clocks[name]:
            problems.append(f'clock of {name}: {base_clocks[name]} in the base, {new_clocks[name]} in the new netlist')

    common = sorted(set(base_points) & set(new_points), key=str)
    base_simulation = Simulation(base, arguments.vectors, arguments.seed)
    new_simulation = Simulation(new, arguments.vectors, arguments.seed)
    seen = {point for point in common
            if base_simulation.value(base_points[point]) != new_simulation.value(new_points[point])}
    log(f'simulation: {len(common)} common points, {len(seen)} differ over {arguments.vectors} vectors')

    # Random vectors seldom hit a full address decode (as that of hrdata), so every point is also proved
    # with ABC. A counterexample then guides the simulation of the later steps.
    pairs = [(View(new), new_points[point], View(base), base_points[point], False) for point in common]
    status, examples = prove_pairs(pairs, arguments.work, 'changes')
    changed = []
    guides = []
    for index, point in enumerate(common):
        if status[index] == 'undecided':
            problems.append(f'{point_name(point)}: the equivalence check gave no answer')
        elif status[index] == 'equal' and point in seen:
            problems.append(f'{point_name(point)}: simulation differs where the equivalence check proves equal')
        elif status[index] == 'different':
            changed.append(point)
            if point not in seen:
                log(f'  {point_name(point)} differs only on rare vectors; its counterexample guides the simulation')
                if index in examples:
                    guides.append(examples[index])
    log(f'equivalence check: {status.count("equal")} equal, {status.count("different")} different, '
        f'{status.count("undecided")} undecided')

    changed_outputs = []
    for point in changed:
        if point[0] == 'output':
            changed_outputs.append(point[1])
        elif point[0] == 'register' and point[2] == 'next':
            problems.append(f'register {point[1]} loads a new function: the patch would have to cut its own '
                            f'data or enable, which this script does not do')
        else:
            problems.append(f'{point_name(point)} differs')
    log('changed points:')
    for register in new_registers:
        log(f'  register {register} (new)')
    for output in changed_outputs:
        log(f'  output {output} (changed)')
    if problems:
        for problem in problems:
            log(f'ERROR: {problem}')
        raise PatchError(f'{len(problems)} difference{"s" if len(problems) > 1 else ""} that a patch cannot take')
    return new_registers, changed_outputs, guides


# Roots of the patch in the new netlist and their places in the base

def register_roots(new, simulation, registers):
    flops = []
    for register in registers:
        instance = new.netlist.instances[new.registers[register]]
        flop = new.cells[instance.cell].flop
        if flop['next_state'][0] != 'var':
            raise PatchError(f'{register}: next state {function_text(flop["next_state"])} is not a plain D pin')
        root, inverted, gates = new.clock_path[register]
        if root not in new.netlist.ports or inverted:
            raise PatchError(f'{register}: clock {root} (inverted {inverted}) is not a rising port clock')
        if len(gates) > 1:
            raise PatchError(f'{register}: {len(gates)} clock gates in series need an enable term of their own')
        enable = None
        for gate in gates:
            gate_instance = new.netlist.instances[gate]
            roles = new.cells[gate_instance.cell].clock_gate
            test = gate_instance.pins.get(roles['test']) if roles['test'] else None
            if test is not None and simulation.values[test] != 0:
                raise PatchError(f'{register}: test enable of {gate} is not held low')
            enable = gate_instance.pins[roles['enable']]
        reset = None
        if flop['clear'] is not None and simulation.evaluate(flop['clear'], instance.pins) != 0:
            if flop['clear'][0] != 'not' or flop['clear'][1][0] != 'var':
                raise PatchError(f'{register}: clear {function_text(flop["clear"])} is not an active-low pin')
            reset = instance.pins[flop['clear'][1][1]]
        if flop['preset'] is not None and simulation.evaluate(flop['preset'], instance.pins) != 0:
            raise PatchError(f'{register}: a preset is not supported')
        q_net = next(net for net, source in new.sources.items() if source == f'reg:{register}/Q')
        flops.append({'register': register, 'd': instance.pins[flop['next_state'][1]], 'q_new': q_net,
                      'clock': root, 'enable': enable, 'reset': reset})
    return flops


def output_drives(base, outputs):
    """Where the patch takes over each changed output: the input of the base's output buffer."""
    drives = []
    for output in outputs:
        net = output
        name, pin = base.driver[net]
        instance = base.netlist.instances[name]
        cell = base.cells[instance.cell]
        function = cell.outputs[pin]
        if function[0] == 'var':
            net = instance.pins[function[1]]
            name, pin = base.driver.get(net, (None, None))
        if name is None or name == '$assign':
            raise PatchError(f'output {output}: base net {net} has no cell driver')
        loads = [load for load in base.loads.get(net, ()) if not load[0].startswith('ANTENNA')]
        if net != output and len(loads) != 1:
            raise PatchError(f'output {output}: base net {net} feeds {len(loads)} loads besides the port')
        drives.append({'output': output, 'base_net': net, 'old_driver': (name, pin)})
    return drives


# Cut points

class CutIndex:
    """Base nets by signature, ranked for their use as patch inputs."""

    def __init__(self, base, new, sims, excluded):
        self.base = base
        self.new = new
        self.sims = sims
        values = sims['base'].values
        mask = sims['base'].mask
        self.mask = mask
        self.by_signature = {}
        for net in sorted(base.driver):
            if net in excluded or net in base.clock_nets or net not in values:
                continue
            signature = values[net]
            if signature == 0 or signature == mask:
                continue
            self.by_signature.setdefault(signature, []).append(net)
        self.shared = set(base.netlist.instances) & set(new.netlist.instances)

    def rank(self, base_net, new_net, inverted):
        base, new = self.base, self.new
        free_base = self.sims['base free'].values.get(base_net)
        free_new = self.sims['new free'].values.get(new_net)
        if inverted and free_base is not None:
            free_base ^= self.mask
        anchors = 0
        if base.driver.get(base_net) == new.driver.get(new_net) and base.driver.get(base_net)[0] in self.shared:
            anchors += 100
        base_loads = {load for load in base.loads.get(base_net, ()) if load[0] in self.shared}
        anchors += len(base_loads & set(new.loads.get(new_net, ())))
        name, pin = base.driver[base_net]
        if name is None:
            kind = 0 if base.netlist.ports[base_net] == 'input' else 4
        elif base.netlist.instances[name].cell in base.cells and base.cells[base.netlist.instances[name].cell].flop:
            kind = 0
        elif any(load_name in base.clock_gates and not load_name.startswith('clockgate') and
                 load_pin == base.cells[base.netlist.instances[load_name].cell].clock_gate['enable']
                 for load_name, load_pin in base.loads.get(base_net, ())):
            kind = 1
        elif base_net == new_net:
            kind = 2
        elif base_net in base.netlist.ports:
            kind = 4
        else:
            kind = 3
        fanout = len(base.loads.get(base_net, ()))
        return (free_base != free_new, -anchors, kind, fanout >= 8, fanout, base_net)

    def affinity(self, base_net, register):
        """Longest name prefix that a register on this net shares with the given one."""
        best = 0
        for name, pin in self.base.loads.get(base_net, ()):
            if name in self.base.netlist.instances and register_name(name) in self.base.registers:
                other = register_name(name)
                length = 0
                while length < min(len(other), len(register)) and other[length] == register[length]:
                    length += 1
                best = max(best, length)
        return best

    def match(self, new_net, register=None):
        """Best base net for a new net, as (net, inverted). With a register given (a new flop's reset
        or enable), the nets that serve registers of a similar name come first."""
        value = self.sims['new'].values.get(new_net)
        if value is None or value == 0 or value == self.mask:
            return None
        for inverted, signature in ((False, value), (True, value ^ self.mask)):
            candidates = self.by_signature.get(signature)
            if candidates:
                if register:
                    def key(net):
                        rank = self.rank(net, new_net, inverted)
                        return (rank[0], rank[3], -self.affinity(net, register)) + rank[1:]
                else:
                    def key(net):
                        return self.rank(net, new_net, inverted)
                return min(candidates, key=key), inverted
        return None


class PatchNetwork:
    """Logic between cut points and roots, over signals that are base nets, new flop outputs,
    old drivers' outputs or internal nodes ('p:' and the new netlist's net name)."""

    def __init__(self):
        self.nodes = {}
        self.cuts = {}
        self.roots = {}

    def cone(self, signal, found=None):
        found = set() if found is None else found
        stack = [signal]
        while stack:
            current = stack.pop()
            if current in found or current not in self.nodes:
                continue
            found.add(current)
            stack.extend(self.nodes[current][1].values())
        return found

    def live_nodes(self):
        found = set()
        for signal in self.roots.values():
            self.cone(signal, found)
        return found

    def order(self):
        done = []
        placed = set()
        for root in sorted(self.roots):
            stack = [(self.roots[root], False)]
            while stack:
                signal, expanded = stack.pop()
                if signal in placed or signal not in self.nodes:
                    continue
                if expanded:
                    placed.add(signal)
                    done.append(signal)
                    continue
                stack.append((signal, True))
                for operand in sorted(self.nodes[signal][1].values(), reverse=True):
                    stack.append((operand, False))
        return done


def build_network(new, sims, index, roots, new_q, old_nets):
    network = PatchNetwork()
    new_values = sims['new'].values

    def root_signal(label, net):
        """A new flop's reset or enable takes the base net nearest its own registers, so it is matched
        per flop and kept out of the shared resolution."""
        kind, _, register = label.partition(':')
        if kind in ('reset', 'enable') and net not in new_q and net not in CONSTANT_NETS:
            match = index.match(net, register)
            if match and not match[1]:
                network.cuts[label] = match
                return old_nets.get(match[0], match[0])
        return signal_of(net)

    def signal_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in resolved:
                stack.pop()
                continue
            if current in CONSTANT_NETS:
                resolved[current] = current
            elif current in new_q:
                resolved[current] = new_q[current]
            else:
                match = index.match(current)
                if match:
                    base_net, inverted = match
                    network.cuts[current] = match
                    if inverted:
                        network.nodes['p:' + current] = (('not', ('var', 'a')), {'a': old_nets.get(base_net, base_net)})
                        resolved[current] = 'p:' + current
                    else:
                        resolved[current] = old_nets.get(base_net, base_net)
                else:
                    who = new.driver.get(current)
                    if who is None or who[0] is None or who[0] == '$assign':
                        raise PatchError(f'new net {current} matches no base net and has no cell to rebuild it')
                    instance = new.netlist.instances[who[0]]
                    cell = new.cells.get(instance.cell)
                    if cell is None or cell.flop or cell.clock_gate:
                        raise PatchError(f'new net {current} ({instance.cell} {who[0]}) matches no base net')
                    tree = cell.outputs[who[1]]
                    variables = function_variables(tree)
                    pending = [instance.pins[v] for v in variables if instance.pins[v] not in resolved]
                    if pending:
                        stack.extend(pending)
                        continue
                    network.nodes['p:' + current] = (tree, {v: resolved[instance.pins[v]] for v in variables})
                    resolved[current] = 'p:' + current
                    if len(network.nodes) > PATCH_CELL_LIMIT:
                        raise PatchError(f'patch logic exceeds {PATCH_CELL_LIMIT} cells: the cut points are not found')
            stack.pop()
        return resolved[net]

    resolved = {}
    for label, net in roots:
        network.roots[label] = root_signal(label, net)
        if new_values.get(net) is None:
            raise PatchError(f'root {label} ({net}) has no value in the new netlist')
    return network


def signal_values(network, sims, new_q_values, old_nets):
    """Simulated values of every signal of the network."""
    base_values = sims['base'].values
    mask = sims['base'].mask
    reverse_old = {old: base for base, old in old_nets.items()}
    values = {CONSTANT_NETS[0]: 0, CONSTANT_NETS[1]: mask}

    def value(signal):
        if signal in values:
            return values[signal]
        if signal in new_q_values:
            return new_q_values[signal]
        if signal in reverse_old:
            return base_values[reverse_old[signal]]
        return base_values[signal]

    for signal in network.order():
        tree, operands = network.nodes[signal]
        names = {variable: f'x[{index}]' for index, variable in enumerate(operands)}
        arguments = [value(operands[variable]) for variable in operands]
        values[signal] = eval(function_python(tree, names), {'M': mask, 'x': arguments})
    return value


def roots_agree(network, sims, new_q_values, old_nets, targets):
    value = signal_values(network, sims, new_q_values, old_nets)
    return all(value(network.roots[label]) == target for label, target in targets.items())


def simplify_with_old(network, sims, new_q_values, old_nets, targets, label, old_signal, operation):
    """Folds the old function into a changed output, then drops every operand that the old function
    already covers by tying it to a constant while every root keeps its simulated value."""
    root = network.roots[label]
    combined = 'o:' + label
    tree = ('or' if operation == 'or' else 'and', ('var', 'a'), ('var', 'b'))
    network.nodes[combined] = (tree, {'a': old_signal, 'b': root})
    network.roots[label] = combined
    if not roots_agree(network, sims, new_q_values, old_nets, targets):
        raise PatchError(f'{label}: old function combined by {operation} does not give the new one')
    dropped = 0
    for signal in [s for s in reversed(network.order()) if s != combined]:
        if signal not in network.cone(combined):
            continue
        tree, operands = network.nodes[signal]
        for variable in sorted(operands):
            original = operands[variable]
            if original in CONSTANT_NETS:
                continue
            for constant in CONSTANT_NETS:
                operands[variable] = constant
                if roots_agree(network, sims, new_q_values, old_nets, targets):
                    dropped += 1
                    break
                operands[variable] = original
    return dropped


def network_overlay(network, new_q_sources, old_nets):
    overlay = {}
    for signal, (tree, operands) in network.nodes.items():
        overlay[signal] = ('tree', tree, operands)
    for signal, source in new_q_sources.items():
        overlay[signal] = ('source', source)
    for base_net, old in old_nets.items():
        overlay[old] = ('net', base_net)
    return overlay


def fanout_cone(design, nets):
    """Nets whose function follows from the given ones through logic cells (a redriven net's cone)."""
    found = set(nets)
    stack = sorted(nets)
    while stack:
        net = stack.pop()
        for name, pin in design.loads.get(net, ()):
            if name == '$assign':
                targets = [pin]
            else:
                instance = design.netlist.instances[name]
                cell = design.cells.get(instance.cell)
                if cell is None or cell.flop or cell.clock_gate:
                    continue
                targets = [instance.pins.get(out) for out in cell.outputs if cell.outputs[out] is not None]
            for target in targets:
                if target is not None and target not in found:
                    found.add(target)
                    stack.append(target)
    return found


def write_network(network, path):
    with open(path, 'w') as handle:
        handle.write(f'# generated by {GENERATOR}: patch logic before mapping\n')
        for label in sorted(network.roots):
            handle.write(f'root {label} = {network.roots[label]}\n')
        for signal in network.order():
            tree, operands = network.nodes[signal]
            text = function_text(tree)
            handle.write(f'node {signal} = {text}  ' +
                         ' '.join(f'{v}={operands[v]}' for v in sorted(operands)) + '\n')
        for new_net, (base_net, inverted) in sorted(network.cuts.items()):
            handle.write(f'cut {new_net} = {"!" if inverted else ""}{base_net}\n')


def derive_network(base, new, arguments, guides, flops, drives):
    """Cut points, patch logic and its simplification, refined until the equivalence check agrees."""
    old_nets = {drive['base_net']: f'eco_old_{number}' for number, drive in enumerate(drives, 1)}
    new_q = {flop['q_new']: f'eco_q_{number}' for number, flop in enumerate(flops, 1)}
    new_q_sources = {f'eco_q_{number}': f'reg:{flop["register"]}/Q' for number, flop in enumerate(flops, 1)}
    roots = []
    for number, flop in enumerate(flops, 1):
        roots.append((f'd:{flop["register"]}', flop['d']))
        if flop['enable'] is not None:
            roots.append((f'enable:{flop["register"]}', flop['enable']))
        if flop['reset'] is not None:
            roots.append((f'reset:{flop["register"]}', flop['reset']))
    for drive in drives:
        roots.append((f'output:{drive["output"]}', drive['output']))

    # Cut points rest on signatures, so the roots are proved, and a root that differs on a rare vector
    # brings its counterexample into the next round's simulation.
    excluded = fanout_cone(base, set(old_nets))
    for round_number in range(1, REFINEMENT_ROUNDS + 1):
        sims = simulations(base, new, arguments.vectors, arguments.seed, guides)
        index = CutIndex(base, new, sims, excluded)
        for base_net in sorted(old_nets):
            signature = sims['base'].values[base_net]
            if signature not in (0, sims['base'].mask):
                index.by_signature.setdefault(signature, []).insert(0, base_net)
        network = build_network(new, sims, index, roots, new_q, old_nets)
        new_q_values = {signal: sims['new'].values[net] for net, signal in new_q.items()}
        targets = {label: sims['new'].values[net] for label, net in roots}
        if not roots_agree(network, sims, new_q_values, old_nets, targets):
            raise PatchError('patch logic does not reproduce the new roots in simulation')
        for drive in drives:
            label = f'output:{drive["output"]}'
            old_value = sims['base'].values[drive['base_net']]
            target = targets[label]
            old_signal = old_nets[drive['base_net']]
            if network.roots[label] == old_signal:
                continue
            if target & ~old_value & sims['base'].mask == target ^ old_value:
                operation = 'or'
            elif old_value & ~target & sims['base'].mask == target ^ old_value:
                operation = 'and'
            else:
                continue
            dropped = simplify_with_old(network, sims, new_q_values, old_nets, targets, label, old_signal,
                                        operation)
            log(f'  {drive["output"]}: new = old {operation} patch term, {dropped} operands covered by the old '
                f'function')
        live = network.live_nodes()
        network.nodes = {signal: node for signal, node in network.nodes.items() if signal in live}

        overlay = network_overlay(network, new_q_sources, old_nets)
        base_view = View(base, overlay)
        new_view = View(new)
        labels = sorted(network.roots)
        root_nets = dict(roots)
        pairs = [(new_view, root_nets[label], base_view, network.roots[label], False) for label in labels]
        status, examples = prove_pairs(pairs, arguments.work, f'roots{round_number}')
        failing = [label for label, result in zip(labels, status) if result != 'equal']
        log(f'round {round_number}: {len(network.nodes)} patch nodes, {len(network.cuts)} cut points, '
            f'{len(failing)} roots not proved')
        if not failing:
            write_network(network, os.path.join(arguments.work, 'patch_network.txt'))
            return network, sims, old_nets, new_q
        if any(result == 'undecided' for result in status):
            raise PatchError(f'equivalence check gave no answer on {failing}')
        added = [examples[i] for i, label in enumerate(labels) if label in failing and i in examples]
        if not added:
            raise PatchError(f'roots {failing} differ and no counterexample came back')
        guides = guides + added
        for label in failing:
            log(f'  {label} differs on a rare vector; its counterexample guides the next round')
    raise PatchError(f'patch not proved after {REFINEMENT_ROUNDS} rounds')


# Mapping onto the spare masters

def write_spare_liberty(liberty_paths, masters, path):
    """Spare masters only, each of unit area, so that ABC's area is the cell count."""
    for liberty in liberty_paths:
        with open(liberty) as handle:
            text = handle.read()
        subset = liberty_subset(text, set(masters))
        if all(f'cell ({master})' in subset or f'cell ("{master}")' in subset for master in masters):
            break
    else:
        raise PatchError('spare masters are missing from the Liberty files')
    subset = re.sub(r'\barea\s*:\s*[\d.]+\s*;', 'area : 1;', subset)
    with open(path, 'w') as handle:
        handle.write(subset)


def map_network(network, arguments, spares, cells):
    work = arguments.work
    library = os.path.join(work, 'spare_masters.lib')
    write_spare_liberty(arguments.liberty, sorted(spares['per_bank']), library)

    names = {}
    outside = []
    for signal in network.order():
        for operand in network.nodes[signal][1].values():
            if operand not in network.nodes and operand not in names:
                names[operand] = f'x{len(outside)}'
                outside.append(operand)
    inner = {signal: f'w{number}' for number, signal in enumerate(network.order())}
    names.update(inner)
    labels = sorted(label for label in network.roots if network.roots[label] in network.nodes)
    lines = ['.model patch', '.inputs ' + ' '.join(names[s] for s in outside if s not in CONSTANT_NETS),
             '.outputs ' + ' '.join(f'y{number}' for number in range(len(labels)))]
    if CONSTANT_NETS[0] in names:
        lines.append(f'.names {names[CONSTANT_NETS[0]]}')
    if CONSTANT_NETS[1] in names:
        lines += [f'.names {names[CONSTANT_NETS[1]]}', '1']
    writer = MiterWriter()
    for signal in network.order():
        tree, operands = network.nodes[signal]
        writer.emit_tree(tree, {variable: names[operand] for variable, operand in operands.items()}, names[signal])
    lines += writer.lines
    for number, label in enumerate(labels):
        lines += [f'.names {names[network.roots[label]]} y{number}', '1 1']
    source = os.path.join(work, 'patch.blif')
    with open(source, 'w') as handle:
        handle.write('\n'.join(lines + ['.end', '']))

    results = []
    for number, (script, commands) in enumerate(MAPPING_SCRIPTS.items()):
        mapped = os.path.join(work, f'patch_mapped{number}.blif')
        if os.path.exists(mapped):
            os.remove(mapped)
        command = f'read_lib -w {library}; read_blif {source}; strash; {commands}; write_blif {mapped}'
        run = subprocess.run(['yosys-abc', '-c', command], capture_output=True, text=True, timeout=300,
                             cwd=work)
        if run.returncode != 0 or not os.path.exists(mapped):
            log(f'  mapping "{script}" failed in ABC; left out')
            continue
        gates, outputs = read_mapped(mapped, cells)
        count = Counter(gate['master'] for gate in gates)
        unknown = sorted(set(count) - set(spares['per_bank']))
        if unknown:
            raise PatchError(f'ABC mapped onto {unknown}, which are not spare masters')
        pressure = max((count[m] / spares['per_bank'][m] for m in count), default=0)
        results.append(((len(gates), pressure, number), script, gates, outputs))
        log(f'  mapping "{script}": {len(gates)} cells ' + ', '.join(f'{m} {c}' for m, c in sorted(count.items())))
    if not results:
        raise PatchError('no mapping script gave a netlist')
    results.sort(key=lambda result: result[0])
    _, script, gates, outputs = results[0]
    log(f'mapping chosen: "{script}"')
    reverse = {name: signal for signal, name in names.items() if signal not in network.nodes}
    return gates, outputs, labels, reverse, script


def read_mapped(path, cells):
    with open(path) as handle:
        text = handle.read().replace('\\\n', ' ')
    gates = []
    outputs = {}
    aliases = {}
    lines = text.split('\n')
    for number, line in enumerate(lines):
        parts = line.split()
        if not parts:
            continue
        if parts[0] == '.gate':
            master = parts[1]
            pins = dict(part.split('=', 1) for part in parts[2:])
            gates.append({'master': master, 'pins': pins})
        elif parts[0] == '.names':
            cover = lines[number + 1].split() if number + 1 < len(lines) else []
            if len(parts) == 3 and cover == ['1', '1']:
                aliases[parts[2]] = parts[1]
            elif len(parts) == 2:
                aliases[parts[1]] = CONSTANT_NETS[1] if cover == ['1'] else CONSTANT_NETS[0]
            else:
                raise PatchError(f'{path}: unexpected node {line}')
    # ABC buffers an output that equals an input or another output; the patch needs no cell for that.
    kept = []
    for gate in gates:
        master = cells[gate['master']]
        for pin in gate['pins']:
            if pin not in master.inputs and pin not in master.outputs:
                raise PatchError(f'{path}: {gate["master"]} has no pin {pin}')
        (out, tree), = master.outputs.items()
        if tree[0] == 'var':
            aliases[gate['pins'][out]] = gate['pins'][tree[1]]
        else:
            kept.append(gate)
    gates = kept
    for name in list(aliases):
        seen = 0
        while aliases[name] in aliases and seen < 100:
            aliases[name] = aliases[aliases[name]]
            seen += 1
    for gate in gates:
        gate['pins'] = {pin: aliases.get(net, net) for pin, net in gate['pins'].items()}
    for name, target in aliases.items():
        if name.startswith('y'):
            outputs[name] = target
    return gates, outputs


# Patch file

def assemble(network, mapped, flops, drives, old_nets, new_q, changed, cells):
    gates, outputs, labels, reverse, _ = mapped
    output_net = {}
    net_names = {}
    counter = 0
    for gate in gates:
        master = cells[gate['master']]
        for pin in master.outputs:
            net = gate['pins'][pin]
            if net not in net_names:
                counter += 1
                net_names[net] = f'eco_n_{counter}'

    def outside(name):
        if name in net_names:
            return net_names[name]
        if name in CONSTANT_NETS:
            raise PatchError('the mapped patch needs a constant input')
        if name not in reverse:
            raise PatchError(f'mapped net {name} has no driver')
        return reverse[name]

    for number, label in enumerate(labels):
        name = f'y{number}'
        name = outputs.get(name, name)
        output_net[label] = outside(name)
    for label, signal in network.roots.items():
        if signal not in network.nodes:
            if signal in CONSTANT_NETS:
                raise PatchError(f'{label} is a constant')
            output_net[label] = signal

    patch_gates = []
    for number, gate in enumerate(gates, 1):
        master = cells[gate['master']]
        pins = {pin: outside(gate['pins'][pin]) for pin in master.inputs + list(master.outputs)}
        function = next(function_text(tree) for tree in master.outputs.values())
        patch_gates.append({'id': f'g{number}', 'master': gate['master'], 'function': function, 'pins': pins})

    patch_flops = []
    for number, flop in enumerate(flops, 1):
        register = flop['register']
        enable = output_net[f'enable:{register}'] if flop['enable'] is not None else '1'
        reset = output_net[f'reset:{register}'] if flop['reset'] is not None else None
        if reset is not None and reset.startswith('eco_n_'):
            raise PatchError(f'{register}: its reset would come from patch logic')
        patch_flops.append({'id': f'f{number}', 'register': register, 'd': output_net[f'd:{register}'],
                            'q': new_q[flop['q_new']], 'reset': reset, 'clock': flop['clock'],
                            'enable': enable})

    patch_drives = []
    for drive in drives:
        by = output_net[f'output:{drive["output"]}']
        if not by.startswith('eco_n_'):
            raise PatchError(f'output {drive["output"]}: the patch output is {by}, not a patch gate')
        name, pin = drive['old_driver']
        patch_drives.append({'base_net': drive['base_net'], 'by': by,
                             'old_driver': {'instance': name, 'pin': pin},
                             'old_driver_net': old_nets[drive['base_net']]})

    used = set()
    for gate in patch_gates:
        used.update(gate['pins'].values())
    for flop in patch_flops:
        used.update(net for net in (flop['d'], flop['enable'], flop['reset']) if net)
    cuts = {}
    for new_net, (base_net, inverted) in sorted(network.cuts.items()):
        if base_net in used or (not inverted and old_nets.get(base_net) in used):
            cuts[('!' if inverted else '') + new_net] = base_net
    for base_net, old in sorted(old_nets.items()):
        if old in used:
            cuts[old] = base_net

    return {
        'generator': GENERATOR,
        'changed': changed,
        'cuts': cuts,
        'gates': patch_gates,
        'flops': patch_flops,
        'drives': patch_drives,
    }


# Self-check

def patched_netlist(base_netlist, patch, spares, cells):
    patched = Netlist()
    patched.name = base_netlist.name
    patched.ports = dict(base_netlist.ports)
    patched.port_order = list(base_netlist.port_order)
    patched.assigns = list(base_netlist.assigns)
    patched.instances = dict(base_netlist.instances)
    renamed = {}
    for drive in patch['drives']:
        name = drive['old_driver']['instance']
        original = patched.instances[name]
        pins = dict(original.pins)
        if pins.get(drive['old_driver']['pin']) != drive['base_net']:
            raise PatchError(f'{name}/{drive["old_driver"]["pin"]} does not drive {drive["base_net"]}')
        pins[drive['old_driver']['pin']] = drive['old_driver_net']
        patched.instances[name] = Instance(name, original.cell, pins)
        renamed[drive['by']] = drive['base_net']
    for gate in patch['gates']:
        name = f'eco_{gate["id"]}'
        if gate['master'] not in spares['per_bank']:
            raise PatchError(f'gate {gate["id"]}: {gate["master"]} is not a spare master')
        patched.instances[name] = Instance(name, gate['master'],
                                           {pin: renamed.get(net, net) for pin, net in gate['pins'].items()})
    for flop in patch['flops']:
        clock = f'eco_clock_{flop["id"]}'
        gate = cells[spares['clock_gate']].clock_gate
        pins = {gate['clock']: flop['clock'], gate['out']: clock,
                gate['enable']: CONSTANT_NETS[1] if flop['enable'] == '1' else flop['enable']}
        if gate['test']:
            pins[gate['test']] = CONSTANT_NETS[0]
        patched.instances[f'eco_clock_gate_{flop["id"]}'] = Instance(f'eco_clock_gate_{flop["id"]}',
                                                                     spares['clock_gate'], pins)
        master = cells[spares['flop']]
        if not {'CLK', 'D', 'RESET_B'} <= set(master.inputs) or 'Q' not in master.outputs:
            raise PatchError(f'spare flop {spares["flop"]} lacks CLK, D, RESET_B or Q')
        pins = {pin: CONSTANT_NETS[0] for pin in master.inputs}
        pins.update({'CLK': clock, 'D': renamed.get(flop['d'], flop['d']),
                     'RESET_B': flop['reset'] if flop['reset'] else CONSTANT_NETS[1], 'Q': flop['q']})
        patched.instances[f'{flop["register"]}$_ECO_'] = Instance(f'{flop["register"]}$_ECO_', spares['flop'], pins)
    return patched


def patch_nets(patch, base):
    """Net names of the patch that are neither base nets nor new eco_<word>_<n> nets."""
    names = []
    for gate in patch['gates']:
        names += gate['pins'].values()
    for flop in patch['flops']:
        names += [flop['d'], flop['q'], flop['reset']] + ([flop['enable']] if flop['enable'] != '1' else [])
    for drive in patch['drives']:
        names += [drive['base_net'], drive['by'], drive['old_driver_net']]
    known = set(base.driver) | set(base.loads)
    return sorted({name for name in names if name is not None and name not in known and
                   not re.fullmatch(r'eco_[a-z]+_\d+', name)})


def self_check(base_netlist, base, new, patch, spares, cells, arguments, guides):
    problems = [f'net {name} is neither a base net nor an eco_<word>_<n> net' for name in patch_nets(patch, base)]
    if patch.get('generator') != GENERATOR:
        problems.append(f'generator is {patch.get("generator")}, not {GENERATOR}')
    patched = Design(patched_netlist(base_netlist, patch, spares, cells), cells, new.constants, 'patched base',
                     arguments.spare_prefix)
    for net in sorted(set(patched.undriven) - set(base.undriven)):
        problems.append(f'net {net} has no driver in the patched base')
    for net in sorted(patched.driver):
        if net.startswith('eco_') and not patched.loads.get(net):
            problems.append(f'patch net {net} drives nothing')
    patched_points, patched_clocks = point_expressions(patched, SCAN_OUTPUTS)
    new_points, new_clocks = point_expressions(new, SCAN_OUTPUTS)
    for point in sorted(set(patched_points) ^ set(new_points), key=str):
        problems.append(f'{point_name(point)} is in one netlist only')
    for name in sorted(set(patched_clocks) | set(new_clocks)):
        if patched_clocks.get(name) != new_clocks.get(name):
            problems.append(f'clock of {name}: {patched_clocks.get(name)} patched, {new_clocks.get(name)} new')
    common = sorted(set(patched_points) & set(new_points), key=str)
    seed = arguments.seed + 1
    patched_simulation = Simulation(patched, arguments.vectors, seed, guides=guides)
    new_simulation = Simulation(new, arguments.vectors, seed, guides=guides)
    differ = [point for point in common
              if patched_simulation.value(patched_points[point]) != new_simulation.value(new_points[point])]
    for point in differ:
        problems.append(f'{point_name(point)} differs in simulation')
    results = [f'simulation: {len(common) - len(differ)} of {len(common)} points equal over {arguments.vectors} '
               f'vectors (seed {seed}, {len(guides)} guided sets)']
    log(f'self-check {results[-1]}')
    pairs = [(View(new), new_points[point], View(patched), patched_points[point], False) for point in common]
    status, _ = prove_pairs(pairs, arguments.work, 'check')
    for point, result in zip(common, status):
        if result != 'equal':
            problems.append(f'{point_name(point)}: equivalence check says {result}')
    results.append(f'equivalence check: {status.count("equal")} of {len(common)} points proved equal')
    log(f'self-check {results[-1]}')
    return problems, results


# Summary

def summary_text(patch, spares, base, statistics):
    count = Counter(gate['master'] for gate in patch['gates'])
    lines = [f'# generated by {GENERATOR}', '', 'Changed points']
    for change in patch['changed']:
        lines.append(f'  {change["kind"]:<9} {change["point"]} ({change["status"]})')
    if not patch['changed']:
        lines.append('  none, so the patch is empty')
    lines += ['', 'Cut points (patch input -> base net, with the base net\'s loads)']
    for name, net in patch['cuts'].items():
        lines.append(f'  {name} -> {net} ({len(base.loads.get(net, ()))})')
    lines += ['', f'Gates ({len(patch["gates"])} cells, mapping "{statistics["script"]}")',
              f'  {"master":<16} {"used":>4} {"per bank":>8} {"in all":>6}']
    for master in sorted(spares['per_bank']):
        if count[master]:
            lines.append(f'  {master:<16} {count[master]:>4} {spares["per_bank"][master]:>8} '
                         f'{spares["total"][master]:>6}')
    for gate in patch['gates']:
        pins = ' '.join(f'{pin}={net}' for pin, net in gate['pins'].items())
        lines.append(f'  {gate["id"]:<4} {gate["master"]:<16} {gate["function"]:<20} {pins}')
    lines += ['', f'Flops ({len(patch["flops"])} of {spares["flops"]} spare {spares["flop"]})']
    for flop in patch['flops']:
        lines.append(f'  {flop["id"]:<4} {flop["register"]:<24} d={flop["d"]} q={flop["q"]} reset={flop["reset"]} '
                     f'clock={flop["clock"]} enable={flop["enable"]}')
    lines += ['', 'Drives']
    for drive in patch['drives']:
        lines.append(f'  {drive["base_net"]} now driven by {drive["by"]}; {drive["old_driver"]["instance"]}/'
                     f'{drive["old_driver"]["pin"]} moves to {drive["old_driver_net"]}')
    lines += ['', 'Self-check (every register, output and macro pin of the new netlist against the patched base)']
    lines += [f'  {line}' for line in statistics['results']]
    lines += [f'  {", ".join(prefix + "*" for prefix in SCAN_OUTPUTS)} not compared (scan ports)',
              f'  result {statistics["result"]}', '']
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='routed netlist of the base layout')
    parser.add_argument('--new', required=True, help='synthesized netlist of the new RTL')
    parser.add_argument('--liberty', required=True, action='append', help='Liberty with the cell functions')
    parser.add_argument('--spare-prefix', default='spare_')
    parser.add_argument('--constant', action='append', default=[], help='PORT=0|1 in functional mode')
    parser.add_argument('--work', required=True, help='scratch folder')
    parser.add_argument('--output', help='patch JSON to write')
    parser.add_argument('--summary', help='text summary to write')
    parser.add_argument('--check', help='only check this patch JSON against the two netlists')
    parser.add_argument('--vectors', type=int, default=4096)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    if not arguments.check and not (arguments.output and arguments.summary):
        parser.error('--output and --summary are needed unless --check is given')
    start = time.time()
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)

    constants = {}
    for item in arguments.constant:
        port, _, value = item.partition('=')
        if value not in ('0', '1'):
            parser.error(f'--constant {item}: the value must be 0 or 1')
        constants[port] = int(value)

    try:
        # Inputs
        cells = {}
        for path in arguments.liberty:
            cells.update(read_liberty(path))
        base_netlist = read_verilog(arguments.base)
        new_netlist = read_verilog(arguments.new)
        for port in constants:
            for label, netlist in (('base', base_netlist), ('new', new_netlist)):
                if netlist.ports.get(port) != 'input':
                    raise PatchError(f'--constant {port}: no such input in the {label} netlist')
        base = Design(base_netlist, cells, constants, 'base', arguments.spare_prefix)
        new = Design(new_netlist, cells, constants, 'new', arguments.spare_prefix)
        spares = spare_inventory(base_netlist, cells, arguments.spare_prefix)
        log(f'base: {len(base.registers)} registers, {len(base.combinational)} logic cells, '
            f'{spares["banks"]} spare banks; new: {len(new.registers)} registers, {len(new.combinational)} logic cells')

        if arguments.check:
            with open(arguments.check) as handle:
                patch = json.load(handle)
            try:
                problems, _ = self_check(base_netlist, base, new, patch, spares, cells, arguments, [])
            except (KeyError, TypeError, AttributeError) as error:
                raise PatchError(f'{arguments.check} does not keep to the patch format: {error!r}')
            for problem in problems:
                log(f'ERROR: {problem}')
            log(f'{arguments.check}: ' + ('PASS' if not problems else f'FAIL ({len(problems)} problems)'))
            return 0 if not problems else 1

        # Changes and the patch logic
        new_registers, changed_outputs, guides = find_changes(base, new, arguments)
        changed = [{'point': register, 'kind': 'register', 'status': 'new'} for register in new_registers]
        changed += [{'point': output, 'kind': 'output', 'status': 'changed'} for output in changed_outputs]

        if changed:
            constant_simulation = Simulation(new, arguments.vectors, arguments.seed)
            flops = register_roots(new, constant_simulation, new_registers)
            if len(flops) > spares['flops']:
                raise PatchError(f'{len(flops)} new registers for {spares["flops"]} spare flops')
            drives = output_drives(base, changed_outputs)
            network, sims, old_nets, new_q = derive_network(base, new, arguments, guides, flops, drives)
            guides = sims['base'].guides

            # Spare masters
            mapped = map_network(network, arguments, spares, cells)
            patch = assemble(network, mapped, flops, drives, old_nets, new_q, changed, cells)
            count = Counter(gate['master'] for gate in patch['gates'])
            for master, used in count.items():
                if used > spares['total'][master]:
                    raise PatchError(f'{used} cells of {master} for {spares["total"][master]} spares')
            script = mapped[4]
        else:
            # Nothing to map: the patch is empty, and the self-check below proves the base as it is.
            log('no changed point: the patch is empty')
            patch = {'generator': GENERATOR, 'changed': [], 'cuts': {}, 'gates': [], 'flops': [], 'drives': []}
            script = 'none'

        # Check and write
        problems, results = self_check(base_netlist, base, new, patch, spares, cells, arguments, guides)
        result = 'PASS' if not problems else f'FAIL ({len(problems)} problems)'
        statistics = {'script': script, 'results': results, 'result': result}
        # A patch that fails its check goes to the scratch folder only, so that no later step takes it.
        output = arguments.output if not problems else os.path.join(arguments.work, 'failed_patch.json')
        if problems and os.path.exists(arguments.output):
            os.remove(arguments.output)
        with open(output, 'w') as handle:
            json.dump(patch, handle, indent=2)
            handle.write('\n')
        text = summary_text(patch, spares, base, statistics)
        with open(arguments.summary, 'w') as handle:
            handle.write(text)
        log(text)
        for problem in problems:
            log(f'ERROR: {problem}')
        log(f'runtime {time.time() - start:.0f} s')
        return 0 if not problems else 1
    except (PatchError, NetlistError, OSError, subprocess.SubprocessError) as error:
        log(f'ERROR: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
