"""Shared by the own simulation checks: kit models, the Icarus build and the result lines."""

import json
import os
import re
import shutil
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get('PDK_ROOT', '/nonexistent'), 'ihp-sg13g2', 'libs.ref')
SRAM_MODELS = [
    os.path.join(KIT, 'sg13g2_sram', 'verilog', 'RM_IHPSG13_1P_1024x64_c2_bm_bist.v'),
    os.path.join(KIT, 'sg13g2_sram', 'verilog', 'RM_IHPSG13_1P_core_behavioral_bm_bist.v'),
]
# The bench's SRAM model: the kit's behavioural core, with each access noted for the testbench
PROJECT_SRAM_MODELS = [
    os.path.join(ROOT, 'tb', 'basslet_macro_watch.sv'),
    os.path.join(ROOT, 'tb', 'basslet_sram_model.sv'),
    SRAM_MODELS[1],
]
CELL_MODELS = [
    os.path.join(KIT, 'sg13g2_stdcell', 'verilog', 'sg13g2_stdcell.v'),
    os.path.join(KIT, 'sg13g2_stdcell', 'verilog', 'sg13g2_udp.v'),
]
LIBERTY = os.path.join(KIT, 'sg13g2_stdcell', 'lib', 'sg13g2_stdcell_slow_1p08V_125C.lib')
# Icarus leaves out these specify paths of the kit's cell models, which carry no delay
KIT_SORRY = 'ifnone with an edge-sensitive path is not supported'

misses = 0


def report(ok, text):
    global misses
    print('%-4s %s' % ('ok' if ok else 'FAIL', text))
    if not ok:
        misses += 1
    return ok


def verdict(name):
    print('%s: %s' % (name, 'FAIL, %d misses' % misses if misses else 'PASS'))
    return 1 if misses else 0


def own(name):
    return os.path.join(ROOT, 'tests', 'own', name)


def work_folder(name):
    path = os.path.join(ROOT, 'build', 'own', name)
    os.makedirs(path, exist_ok=True)
    return path


def rtl_files():
    design = json.load(open(os.path.join(ROOT, 'design.json')))
    return [os.path.join(ROOT, name) for name in design['files']]


def icarus(label, top, files, defines, image):
    """Builds image with one top or a list of them; the result line names any missing file or
    compiler message."""
    missing = [name for name in files if not os.path.isfile(name)]
    tools = [tool for tool in ('iverilog', 'vvp') if not shutil.which(tool)]
    if missing or tools:
        return report(False, '%s: missing %s' % (label, ', '.join(missing + tools)))
    tops = [argument for name in ([top] if isinstance(top, str) else top) for argument in ('-s', name)]
    run = subprocess.run(['iverilog', '-g2012', '-DFUNCTIONAL'] + defines + tops + ['-o', image] + files,
                         capture_output=True, text=True)
    errors = [line for line in (run.stdout + run.stderr).splitlines() if KIT_SORRY not in line]
    return report(run.returncode == 0 and not errors, '%s: iverilog exit %d%s' % (
        label, run.returncode, ''.join('\n     ' + line for line in errors[:8])))


def vvp(label, image, plusargs, timeout):
    """Output lines of a run, or None after a failed run's result line."""
    try:
        run = subprocess.run(['vvp', '-n', image] + plusargs, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        report(False, '%s: simulation timed out after %d s' % (label, timeout))
        return None
    if run.returncode != 0:
        report(False, '%s: vvp exit %d' % (label, run.returncode))
        return None
    return run.stdout.splitlines() + run.stderr.splitlines()


def unparsed(label, lines):
    return report(not lines, '%s: %d unparsed output lines%s' % (
        label, len(lines), ''.join('\n     ' + line for line in lines[:5])))


def port_wrapper(netlist, path):
    """Writes module netlist_ports, with the vector ports of basslet_deint, around a netlist's top.
    Returns None, or what is wrong with the netlist."""
    if not os.path.isfile(netlist):
        return 'file not found'
    text = open(netlist).read()
    top = re.search(r'^\s*module\s+basslet_deint\s*\((.*?)\);(.*?)^\s*endmodule', text, re.S | re.M)
    if not top:
        return 'no module basslet_deint'
    ports = {}
    declaration = re.compile(r'^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;', re.M)
    for direction, width, name in declaration.findall(top.group(2)):
        bit = re.match(r'\\(\w+)\[(\d+)\]$', name)
        if bit:
            ports.setdefault(bit.group(1), [direction, set(), 'bits'])[1].add(int(bit.group(2)))
        elif width:
            high, low = map(int, re.findall(r'\d+', width))
            ports[name] = [direction, set(range(low, high + 1)), 'vector']
        else:
            ports[name] = [direction, {0}, 'scalar']
    if not ports:
        return 'no port declarations in basslet_deint'
    declarations, connections = [], []
    for name, (direction, bits, kind) in ports.items():
        if kind == 'scalar':
            declarations.append('  %s %s' % (direction, name))
            connections.append('    .%s(%s)' % (name, name))
            continue
        if bits != set(range(max(bits) + 1)):
            return 'port %s has bits %s, not 0 to %d' % (name, sorted(bits), max(bits))
        declarations.append('  %s [%d:0] %s' % (direction, max(bits), name))
        if kind == 'vector':
            connections.append('    .%s(%s)' % (name, name))
        else:
            connections += ['    .\\%s[%d] (%s[%d])' % (name, i, name, i) for i in sorted(bits)]
    with open(path, 'w') as wrapper:
        wrapper.write('// Written from the ports of %s\n' % netlist)
        wrapper.write('module netlist_ports (\n%s\n);\n' % ',\n'.join(declarations))
        wrapper.write('  basslet_deint u_netlist (\n%s\n  );\nendmodule\n' % ',\n'.join(connections))
    return None


def icarus_copy(source, work, text):
    """Writes text as the Icarus copy of source under work, and returns its path."""
    path = os.path.join(work, 'icarus_' + os.path.basename(source))
    with open(path, 'w') as copy:
        copy.write('// Icarus copy of %s, written by scripts/simulation.py\n' % os.path.relpath(source, ROOT))
        copy.write(text)
    return path


def package_calls(text):
    """Icarus parses a package function called as a statement only once it is imported, so each
    such call loses its package prefix and the file imports the function by name."""
    called = sorted(set(re.findall(r'^\s*basslet_macro_watch::(\w+)\(', text, re.M)))
    text = re.sub(r'^(\s*)basslet_macro_watch::(\w+)\(', r'\1\2(', text, flags=re.M)
    return ''.join('import basslet_macro_watch::%s;\n' % name for name in called) + text


def icarus_macro_watch(work):
    """The macro-watch package as Icarus takes it. Icarus has no unpacked array parameters and no
    default in an array pattern, so the role names become a variable and each default is written
    out per role."""
    package = PROJECT_SRAM_MODELS[0]
    text = open(package).read().replace('localparam string NAMES [ROLES]', 'string NAMES [ROLES]')
    roles = int(re.search(r'localparam int ROLES = (\d+);', text).group(1))
    text = re.sub(r"'\{default: ([^}]+)\}", lambda match: "'{%s}" % ', '.join([match.group(1)] * roles), text)
    return icarus_copy(package, work, text)


def icarus_sram_models(work):
    """The bench's SRAM model and its package, as Icarus takes them."""
    _, model, core = PROJECT_SRAM_MODELS
    return [icarus_macro_watch(work), icarus_copy(model, work, package_calls(open(model).read())), core]


BENCH_RULES = {'ldpc_idle_zero', 'ldpc_word_holds', 'core_outputs_known', 'pass_through_data_known',
               'ring_outputs_known'}


def icarus_bench(work):
    """The top-level bench without its concurrent assertions, which Icarus cannot parse, and with
    its package calls rewritten. tests/own/bench_port_rules.sv checks the same rules from beside
    it. Returns the files to build, or None after a failed result line."""
    bench = os.path.join(ROOT, 'tb', 'basslet_deint_tb.sv')
    text = open(bench).read()
    properties = set(re.findall(r'^\s*property (\w+);', text, re.M))
    text = re.sub(r'^\s*property \w+;.*?^\s*endproperty\n', '', text, flags=re.S | re.M)
    asserted = set(re.findall(r'^\s*assert property \((\w+)\)', text, re.M))
    text = re.sub(r'^\s*assert property \(\w+\)\s*else fail\(.*?\);\n', '', text, flags=re.S | re.M)
    left = re.search(r'\b(property|assert)\b', text)
    if not report(properties == BENCH_RULES and asserted == BENCH_RULES and not left,
                  'bench: properties %s, bench_port_rules.sv checks %s' % (' '.join(sorted(properties)),
                                                                           ' '.join(sorted(BENCH_RULES)))):
        return None
    # Icarus cannot call a method of a package's array element, so messages give the whole role name
    text = re.sub(r'(basslet_macro_watch::NAMES\[(\w+)\])\.substr\(\d+, basslet_macro_watch::NAMES\[\2\]\.len\(\) - 1\)',
                  r'\1', text)
    return [icarus_copy(bench, work, package_calls(text)), own('bench_port_rules.sv')]


def liberty_cells(work):
    """Cell models written by Yosys from the kit's Liberty, whose flops load with nonblocking
    assignments, and our own clock gate, which Liberty leaves out. The kit's own Verilog models
    lose bits in Icarus behind a clock tree of a few buffers, since their flops change Q in the
    delta cycles of the clock edge (tests/own/make_scan_example.py makes such a tree)."""
    path = os.path.join(work, 'liberty_cells.v')
    if not shutil.which('yosys') or not os.path.isfile(LIBERTY):
        report(False, 'cell models: missing %s' % ('yosys' if os.path.isfile(LIBERTY) else LIBERTY))
        return None
    run = subprocess.run(['yosys', '-q', '-p', 'read_liberty -ignore_miss_func %s; write_verilog -noattr %s'
                          % (LIBERTY, path)], capture_output=True, text=True, timeout=600)
    if not report(run.returncode == 0 and os.path.isfile(path), 'cell models from %s: yosys exit %d%s' % (
                  os.path.basename(LIBERTY), run.returncode, ''.join('\n     ' + e for e in run.stderr.splitlines()[:5]))):
        return None
    return [path, own('sg13g2_slgcp_1.v')]


def clock_buffers(netlist):
    """Buffers and inverters driven straight from a clock port: a clock tree."""
    cells = re.compile(r'^\s*(sg13g2_(?:buf|inv|dlygate)\w*)\s+(\\\S+|\w+)\s*\(([^;]*)\);', re.M)
    return [name for _, name, pins in cells.findall(open(netlist).read())
            if re.search(r'\.A\(\s*(clk|ring_clk)\s*\)', pins)]
