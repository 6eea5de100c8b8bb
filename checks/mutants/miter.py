#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# miter.py : miter of the release RTL and one mutant
# ----------------------------------------------------------------------------
import argparse
import csv
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
FF_TYPES = {'$dff', '$dffe', '$adff', '$adffe', '$sdff', '$sdffe', '$sdffce',
            '$aldff', '$aldffe', '$dffsr', '$dffsre', '$dlatch', '$adlatch',
            '$dlatchsr', '$ff'}


# ============================================================================
# Sources
# ============================================================================
def copy_sources(source_dir, patch, work):
    for side in ('gold', 'gate'):
        target = work / side / 'rtl'
        shutil.rmtree(target.parent, ignore_errors=True)
        shutil.copytree(source_dir / 'rtl', target)
    result = subprocess.run(['patch', '-p1', '--forward', '-i', str(patch.resolve())],
                            cwd=work / 'gate', capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f'miter: {patch} does not apply\n{result.stdout}{result.stderr}')
    changed = subprocess.run(['diff', '-r', '-q', str(work / 'gold' / 'rtl'), str(work / 'gate' / 'rtl')],
                             capture_output=True, text=True).stdout
    if not changed.strip():
        sys.exit(f'miter: {patch} changed nothing')


def split_copies(split, side_dir, gold_dir):
    # MODULE:MUTATED:KEPT gives two renamed copies, the first from this
    # side's sources and the second from the release
    if not split:
        return []
    module, mutated, kept = split.split(':')
    copies = side_dir / 'copies.sv'
    text = ''
    for suffix, source in ((mutated, side_dir), (kept, gold_dir)):
        original = (source / 'rtl' / f'{module}.sv').read_text()
        if original.count(f'module {module} ') != 1:
            sys.exit(f'miter: {module} is not found once in {source}')
        text += original.replace(f'module {module} ', f'module {module}_{suffix} ')
    copies.write_text(text)
    return [str(copies)]


def file_list(root, source_dir, side_dir, abstract_macro):
    design = json.loads((root / 'gating' / 'design.json').read_text())
    files = [str(source_dir / 'models' / 'asap7_clock_cells.sv')]
    for name in design['files']:
        base = pathlib.Path(name).name
        if abstract_macro and base == 'iqs_regfile_128x64.sv':
            files.append(str(HERE / 'regfile_abstract.sv'))
        else:
            files.append(str(side_dir / 'rtl' / base))
    if not abstract_macro:
        files.append(str(source_dir / 'models' / 'fakeregfile_128x64.sv'))
    files.append(str(HERE / 'miter_tops.sv'))
    return files


# ============================================================================
# Miter netlist
# ============================================================================
def side_script(files, top, name):
    return '\n'.join([
        f'read_slang {" ".join(files)} --top {top}',
        f'hierarchy -top {top}',
        'proc',
        'flatten',
        'chformal -remove',
        'setundef -zero',
        'memory -nomap',
        'memory_map',
        'opt_clean',
        f'rename {top} {name}',
        f'hierarchy -top {name}',
    ])


def build_miter(work, gold_files, gate_files, top, multiclock):
    script = '\n'.join([
        side_script(gold_files, top, 'gold'),
        'design -stash gold',
        side_script(gate_files, top, 'gate'),
        'design -copy-from gold -as gold gold',
        'miter -equiv -flatten -make_assert gold gate miter',
        'hierarchy -top miter',
        'opt_clean',
        'write_rtlil miter.il',
    ]) + '\n'
    # Every clock becomes a free input of one global clock, as SBY's
    # multiclock mode does, so that the samples can start alike too. The
    # clock gates keep their latches, since the rewrite into flops assumes
    # an enable that is steady while the clock is low.
    if multiclock:
        script += 'clk2fflogic -nopeepopt\nwrite_rtlil miter_sampled.il\n'
    (work / 'miter.ys').write_text(script)
    with open(work / 'miter.log', 'w') as log:
        status = subprocess.run(['yosys', '-q', '-l', 'miter_full.log', '-s', 'miter.ys'],
                                cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f'miter: yosys failed, see {work}/miter.log')


# ============================================================================
# Shared start state and shared macro words
# ============================================================================
def parse_cells(text):
    cells = []
    for match in re.finditer(r'^  cell (\S+) (\S+)\n(.*?)^  end\n', text, re.M | re.S):
        kind, body = match.group(1), match.group(3)
        ports = dict(re.findall(r'^    connect \\(\S+) (.+)$', body, re.M))
        width = re.search(r'^    parameter \\WIDTH (\d+)$', body, re.M)
        cells.append((kind, ports, int(width.group(1)) if width else None))
    return cells


def wire_widths(text):
    return {name: int(width or 1) for width, name in
            re.findall(r'^  wire (?:width (\d+) )?(?:\w+ \d+ )*(\S+)$', text, re.M)}


def key_of(signal, side):
    prefix = '\\' + side + '.'
    if prefix not in signal:
        return None
    other = 'gate' if side == 'gold' else 'gold'
    if '\\' + other + '.' in signal:
        return None
    return re.sub(r'\$\d+', '', signal.replace(prefix, '\\@.'))


class Extra:
    def __init__(self):
        self.wires = []
        self.lines = []
        self.count = 0

    def wire(self, width=1):
        self.count += 1
        name = f'$miter_tie${self.count}'
        self.wires.append(f'  wire width {width} {name}')
        return name

    def cell(self, kind, parameters, ports):
        self.count += 1
        self.lines.append(f'  cell {kind} $miter_tie_cell${self.count}')
        for key, value in parameters.items():
            self.lines.append(f'    parameter \\{key} {value}')
        for key, value in ports.items():
            self.lines.append(f'    connect \\{key} {value}')
        self.lines.append('  end')

    def compare(self, kind, a, b, width):
        y = self.wire()
        self.cell(kind, {'A_SIGNED': 0, 'B_SIGNED': 0, 'A_WIDTH': width, 'B_WIDTH': width, 'Y_WIDTH': 1},
                  {'A': a, 'B': b, 'Y': y})
        return y

    def assume(self, condition, enable):
        self.cell('$assume', {}, {'A': condition, 'EN': enable})


def module_body(text):
    start = text.index('module \\miter')
    end = text.index('\nend\n', start)
    return text[start:end], end


def tie(work, multiclock, writes, every_step):
    body, _ = module_body((work / 'miter.il').read_text())
    text = (work / ('miter_sampled.il' if multiclock else 'miter.il')).read_text()
    sampled_body, end = module_body(text)
    extra = Extra()

    # Every register pair starts from one shared arbitrary value
    registers = {'gold': {}, 'gate': {}}
    unpaired_outputs = []
    for kind, ports, width in parse_cells(body):
        if kind not in FF_TYPES or 'Q' not in ports or width is None:
            continue
        sides = [side for side in ('gold', 'gate') if key_of(ports['Q'], side) is not None]
        if not sides:
            unpaired_outputs.append(ports['Q'])
        for side in sides:
            registers[side].setdefault(key_of(ports['Q'], side), []).append((ports['Q'], width))
    initial = extra.wire()
    extra.cell('$initstate', {}, {'Y': initial})
    pairs = 0
    unpaired = unpaired_outputs
    for key, gold in registers['gold'].items():
        gate = registers['gate'].get(key)
        if len(gold) == 1 and gate and len(gate) == 1 and gold[0][1] == gate[0][1]:
            equal = extra.compare('$eq', gold[0][0], gate[0][0], gold[0][1])
            extra.assume(equal, initial)
            pairs += 1
        else:
            unpaired.append(key)
    unpaired += [key for key in registers['gate'] if key not in registers['gold']]

    # The samples that hold register state start alike in both copies. The
    # clock samples get their own start values, which rule out an edge in
    # the first step.
    inits = dict((name, value) for value, name in
                 re.findall(r"^  attribute \\init (\S+)\n  wire (?:width \d+ )?(\S+)$", sampled_body, re.M))
    samples = {'gold': {}, 'gate': {}}
    for kind, ports, width in parse_cells(sampled_body):
        signal = ports.get('Q', '')
        if kind != '$ff' or '#sampled' not in signal or set(inits.get(signal, "x").split("'")[-1]) != {'x'}:
            continue
        sides = [side for side in ('gold', 'gate') if key_of(signal, side) is not None]
        if not sides:
            unpaired.append(signal)
        for side in sides:
            samples[side].setdefault(key_of(signal, side), []).append((signal, width))
    for key, gold in samples['gold'].items():
        gate = samples['gate'].get(key)
        if len(gold) == 1 and gate and len(gate) == 1 and gold[0][1] == gate[0][1]:
            equal = extra.compare('$eq', gold[0][0], gate[0][0], gold[0][1])
            extra.assume(equal, initial)
            pairs += 1
        else:
            unpaired.append(key)
    unpaired += [key for key in samples['gate'] if key not in samples['gold']]

    # Macro words: free, and equal in both copies for equal read addresses.
    # With writes set, every step also asserts that both copies make the
    # same write, so that their contents stay equal from the shared start.
    widths = wire_widths(sampled_body)
    words = 0
    write_checks = []
    for name, width in widths.items():
        if not (name.startswith('\\gold.') and name.endswith('.memory_word')):
            continue
        path = name[len('\\gold.'):-len('.memory_word')]
        gate_word = f'\\gate.{path}.memory_word'
        gold_address = f'\\gold.{path}.word_address'
        gate_address = f'\\gate.{path}.word_address'
        if gate_word not in widths or gold_address not in widths or gate_address not in widths:
            sys.exit(f'miter: no partner for the macro word {name}')
        for word in (name, gate_word):
            extra.cell('$anyseq', {'WIDTH': width}, {'Y': word})
        apart = extra.compare('$ne', gold_address, gate_address, widths[gold_address])
        same = extra.compare('$eq', name, gate_word, width)
        either = extra.wire()
        extra.cell('$logic_or', {'A_SIGNED': 0, 'B_SIGNED': 0, 'A_WIDTH': 1, 'B_WIDTH': 1, 'Y_WIDTH': 1},
                   {'A': apart, 'B': same, 'Y': either})
        extra.assume(either, "1'1")
        words += 1
        if writes:
            gold_request = f'\\gold.{path}.write_request'
            gate_request = f'\\gate.{path}.write_request'
            if gold_request not in widths or gate_request not in widths:
                sys.exit(f'miter: no write request for the macro {path}')
            write_checks.append(extra.compare('$eq', gold_request, gate_request, widths[gold_request]))

    # The outputs are compared once every power-up hold of the miter top has
    # ended, as the interface gives outputs in reset only from the third
    # edge of the domain's clock, and never in the first step, where a clock
    # gate's latch shows a start value that the global clock model picks
    # apart from the register it gates.
    later = extra.wire()
    extra.cell('$not', {'A_SIGNED': 0, 'A_WIDTH': 1, 'Y_WIDTH': 1}, {'A': initial, 'Y': later})
    holds = [name for name in widths if re.fullmatch(r'\\gold\.(\S+\.)?started', name)
             and 'power_up' in name]
    if not holds and not every_step:
        sys.exit('miter: the top has no power-up hold')
    for hold in holds:
        both = extra.wire()
        extra.cell('$logic_and', {'A_SIGNED': 0, 'B_SIGNED': 0, 'A_WIDTH': 1, 'B_WIDTH': 1, 'Y_WIDTH': 1},
                   {'A': later, 'B': hold, 'Y': both})
        later = both
    # With every_step the outputs are compared from step 0, the holds still
    # keeping the reset pins low
    enable = "1'1" if every_step else later
    text, count = re.subn(r'(  cell \$assert \S+\n    connect \\A \S+\n    connect \\EN )1\'1',
                          lambda match: match.group(1) + enable, text)
    if count != 1:
        sys.exit(f'miter: {count} equality asserts found, one expected')
    for same in write_checks:
        extra.cell('$assert', {}, {'A': same, 'EN': "1'1"})
    end = module_body(text)[1]
    text = text[:end] + '\n' + '\n'.join(extra.lines) + text[end:]
    header = text.index('\n', text.index('module \\miter')) + 1
    text = text[:header] + '\n'.join(extra.wires) + '\n' + text[header:]
    (work / 'miter_tied.il').write_text(text)
    return pairs, unpaired, words, len(write_checks)


# ============================================================================
# Proof and bounded run
# ============================================================================
def sby_file(mode, engine, depth, multiclock, timeout):
    options = [f'mode {mode}', f'multiclock {"on" if multiclock else "off"}', f'timeout {timeout}']
    if mode == 'bmc':
        options.append(f'depth {depth}')
    return '\n'.join([
        '[options]', *options, '',
        '[engines]', engine, '',
        '[script]', 'read_rtlil miter_tied.il', 'prep -top miter', '',
        '[files]', 'miter_tied.il', '',
    ])


def run_sby(work, name, mode, engine, depth, multiclock, timeout):
    job = work / f'{name}.sby'
    job.write_text(sby_file(mode, engine, depth, multiclock, timeout))
    started = time.time()
    try:
        subprocess.run(['sby', '-f', job.name], cwd=work, capture_output=True, text=True,
                       timeout=timeout + 120)
    except subprocess.TimeoutExpired:
        pass
    seconds = time.time() - started
    log = work / name / 'logfile.txt'
    text = log.read_text() if log.exists() else ''
    done = re.findall(r'DONE \((\w+)', text)
    verdict = done[-1] if done else 'ERROR'
    return verdict, text, seconds


def reached_depth(text, complete=True):
    # A run stopped by its time limit has not finished the last step begun
    steps = [int(step) for step in re.findall(r'Checking assertions in step (\d+)', text)]
    if not steps:
        return None
    return max(steps) if complete else max(steps) - 1


def failing_step(text):
    converted = re.findall(r'Converted (\d+) time steps', text)
    if converted:
        return int(converted[-1]) - 1
    return reached_depth(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--table', default=str(HERE / 'survivors.csv'))
    parser.add_argument('--name', required=True)
    parser.add_argument('--source', default='build/gating/src')
    parser.add_argument('--work', default='build/mutants')
    parser.add_argument('--logs', default=str(HERE / 'logs'))
    parser.add_argument('--patches', default=str(HERE / 'patches'))
    parser.add_argument('--made-by', default='')
    parser.add_argument('--timeout', type=int, default=900)
    parser.add_argument('--bmc-timeout', type=int, default=600)
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    rows = {row['name']: row for row in csv.DictReader(open(args.table))}
    if args.name not in rows:
        sys.exit(f'miter: {args.name} is not in {args.table}')
    row = rows[args.name]
    source_dir = (root / args.source).resolve()
    work = (root / args.work / args.name).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # Two copies, one patched
    copy_sources(source_dir, pathlib.Path(args.patches) / f'{row["patch"]}.patch', work)
    abstract = row['macro'] in ('abstract', 'written')
    writes = row['macro'] == 'written'
    multiclock = row['clocks'] == 'multi'
    build_miter(work,
                file_list(root, source_dir, work / 'gold', abstract)
                + split_copies(row['split'], work / 'gold', work / 'gold'),
                file_list(root, source_dir, work / 'gate', abstract)
                + split_copies(row['split'], work / 'gate', work / 'gold'),
                row['top'], multiclock)
    every_step = row['compare'] == 'every_step'
    pairs, unpaired, words, written = tie(work, multiclock, writes, every_step)

    # Unbounded proof, then a bounded run where it does not close
    summary = [f'made by    {args.made_by}'] if args.made_by else []
    summary += [f'mutant     {args.name}',
               f'patch      {row["patch"]}',
               f'top        {row["top"]} ({row["clocks"]} clock, macro {row["macro"]}, compared {row["compare"]})',
               f'start      {pairs} register pairs from one shared state, {len(unpaired)} unpaired {" ".join(unpaired)}',
               f'macro      {words} read ports with shared words, {written} write ports compared']
    verdict, text, seconds = run_sby(work, 'prove', 'prove', row['engine'], 0, multiclock, args.timeout)
    summary.append(f'prove      {row["engine"]}: {verdict} in {seconds:.0f} s')
    result = 'proved' if verdict == 'PASS' else None
    if verdict == 'FAIL':
        result = f'counterexample at step {failing_step(text)}'
    if verdict == 'ERROR':
        sys.exit(f'miter: the proof of {args.name} did not run, see {work}/prove')
    if result is None:
        depth = int(row['depth'])
        bmc, text_bmc, seconds_bmc = run_sby(work, 'bmc', 'bmc', 'smtbmc yices', depth, multiclock,
                                             args.bmc_timeout)
        reached = reached_depth(text_bmc, bmc != 'TIMEOUT')
        summary.append(f'bmc        smtbmc yices to {depth}: {bmc} in {seconds_bmc:.0f} s, step {reached}')
        if bmc == 'FAIL':
            result = f'counterexample at step {failing_step(text_bmc)}'
        else:
            result = f'open, no counterexample to step {reached}'
        text += text_bmc
    summary.append(f'result     {result}')
    keep = [line for line in text.splitlines()
            if re.search(r'summary|DONE|Status|failed|Assert|counterexample|[Tt]race', line)]
    logs = pathlib.Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    (logs / f'{args.name}.log').write_text('\n'.join(summary + [''] + keep[-25:]) + '\n')
    print('\n'.join(summary))

    expected = row['expect']
    if expected == 'proved' and result != 'proved':
        sys.exit(f'miter: {args.name} was proved before and is not now')
    if expected == 'counterexample' and not result.startswith('counterexample'):
        sys.exit(f'miter: {args.name} should give a counterexample and gave: {result}')


if __name__ == '__main__':
    main()
