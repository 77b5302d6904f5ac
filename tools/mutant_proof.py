#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# UNITS OF THE TOP
UNITS = {
    'zns_intake': 'u_intake',
    'zns_window': 'u_window',
    'zns_hold_queue': 'u_hold_queue',
    'zns_zone_alloc': 'u_zone_alloc',
    'zns_reorder': 'u_reorder',
    'zns_map_pipe': 'u_map_pipe',
    'zns_regs': 'u_regs',
    'zns_reg_bridge': 'u_reg_bridge',
}

# The map macros are cut at their wrappers, so their read data is free in both copies alike.
MACRO_WRAPPERS = {
    'sram_sp_256x34': ['u_map_pipe.g_way[%d].u_tag' % way for way in range(4)],
    'sram_sp_256x64': ['u_map_pipe.g_way[%d].g_slice[%d].u_data' % (way, part)
                       for way in range(4) for part in range(4)],
}

# Units inside the map pipeline, cut only where an entry names them
SUBUNITS = {
    'zns_noc_if': 'u_map_pipe.u_noc_if',
    'zns_dispatch': 'u_map_pipe.u_dispatch',
    'zns_gc_port': 'u_map_pipe.u_gc_port',
}

# MUTANTS
# Each entry gives the change as the sign-off draws it, the units kept whole (the others are
# cut at their pins), the registers that may differ and the invariants that bound them.
# G. and M. stand for the design and the mutant. An entry with a reg_clk period is proved only
# for clocks in which every cycle of reg_clk, from rising edge to rising edge, holds at least
# and at most that many rising edges of clk. An observer keeps a design signal as it was before
# the last rising edge of a clock, for invariants that need it.
MUTANTS = {
    '93': {
        'change': ('zns_zone_alloc.sv', 284,
                   'if (rst || !scan_want || least_close) begin',
                   "if (rst || !scan_want || 1'b0) begin"),
        'keep': ['zns_zone_alloc', 'zns_regs'],
        'apart': ['u_zone_alloc.scan_done', 'u_zone_alloc.best_index', 'u_zone_alloc.best_room'],
        'invariants': [
            # scan state of one design
            '!(G.u_zone_alloc.scan_active && G.u_zone_alloc.scan_done)',
            '!(M.u_zone_alloc.scan_active && M.u_zone_alloc.scan_done)',
            '!G.u_zone_alloc.scan_done || (G.u_zone_alloc.scan_index == 0)',
            '!M.u_zone_alloc.scan_done || (M.u_zone_alloc.scan_index == 0)',
            '!G.u_zone_alloc.scan_done || (&G.u_zone_alloc.entry_open)',
            # the mutant holds scan_done for one cycle after a least-room close
            '(G.u_zone_alloc.scan_done == M.u_zone_alloc.scan_done) || '
            '(M.u_zone_alloc.scan_done && !(&M.u_zone_alloc.entry_open))',
            # and so clears the search registers one cycle late, while both searches stand
            '((G.u_zone_alloc.best_index == M.u_zone_alloc.best_index) && '
            '(G.u_zone_alloc.best_room == M.u_zone_alloc.best_room)) || '
            '(!G.u_zone_alloc.scan_active && !G.u_zone_alloc.scan_done && !M.u_zone_alloc.scan_done)',
        ],
    },
    '108': {
        'change': ('zns_map_pipe.sv', 563,
                   '!sweep_busy && !s2_valid && !miss_active && !flush_active && !flush_push_pending',
                   "1'b1"),
        'keep': ['zns_map_pipe', 'zns_regs', 'zns_reg_bridge'],
        'apart': ['u_regs.settle_count'],
        'invariants': [
            # reservations count the operations from the grant to the result words
            'G.u_map_pipe.u_dispatch.reserved == 5\'d8 * ('
            '5\'(G.u_map_pipe.s2_valid && ((G.u_map_pipe.s2_kind == 2\'d0) || (G.u_map_pipe.s2_kind == 2\'d2))) + '
            '5\'(G.u_map_pipe.miss_active && (G.u_map_pipe.s2_kind == 2\'d0)) + '
            '5\'(G.u_map_pipe.s3_read_result) + 5\'(G.u_map_pipe.u_dispatch.run_valid))',
            'G.u_map_pipe.u_gc_port.reserved == 5\'d8 * ('
            '5\'(G.u_map_pipe.s2_valid && (G.u_map_pipe.s2_kind == 2\'d1)) + '
            '5\'(G.u_map_pipe.miss_active && (G.u_map_pipe.s2_kind == 2\'d1)) + '
            '5\'(G.u_map_pipe.s3_update_result) + 5\'(G.u_map_pipe.u_gc_port.word_valid))',
            '!(G.u_map_pipe.s2_valid && G.u_map_pipe.miss_active)',
            '!G.u_map_pipe.miss_active || (G.u_map_pipe.s2_kind == 2\'d0) || (G.u_map_pipe.s2_kind == 2\'d1)',
            # the flush walk runs only in the sweep state of the flush
            '!G.u_map_pipe.flush_active || (G.u_regs.flush_state == 3\'d2)',
            '!G.u_map_pipe.flush_push_pending || (G.u_regs.flush_state == 3\'d2)',
            '!G.u_map_pipe.flush_sweep_done || ((G.u_regs.flush_state == 3\'d2) && !G.u_map_pipe.flush_active && '
            '!G.u_map_pipe.flush_push_pending && !G.u_map_pipe.s2_valid)',
            '!G.u_regs.flush_start || ((G.u_regs.flush_state == 3\'d2) && !G.u_map_pipe.flush_active && '
            '!G.u_map_pipe.flush_sweep_done && !G.u_map_pipe.flush_push_pending)',
            '!G.u_map_pipe.flush_push_pending || G.u_map_pipe.flush_active',
            '!(G.u_map_pipe.s2_valid && (G.u_map_pipe.s2_kind == 2\'d3)) || G.u_map_pipe.flush_active',
            '!(G.u_map_pipe.s2_valid && (G.u_map_pipe.s2_kind == 2\'d3)) || (G.u_regs.flush_state == 3\'d2)',
            # no register access and no flush during the tag sweep
            '!G.u_map_pipe.sweep_busy || (!G.u_reg_bridge.acc_valid && (G.u_regs.flush_state == 3\'d0))',
            # the drain count may differ outside the drain, which every flush write enters afresh
            '(G.u_regs.settle_count == M.u_regs.settle_count) || (G.u_regs.flush_state != 3\'d1)',
        ],
    },
    '96': {
        'change': ('zns_reg_bridge.sv', 174,
                   'busy && acc_done',
                   "busy && 1'b1"),
        'keep': ['zns_reg_bridge', 'zns_regs', 'zns_map_pipe'],
        'cut': ['zns_noc_if', 'zns_dispatch', 'zns_gc_port'],
        'reg_clk_period': (7, 11),
        'observers': [('reg_clk', 'request_before', 'G.u_reg_bridge.req_level')],
        'apart': ['u_reg_bridge.core_rdata'],
        'invariants': [
            # nothing moves before the second reg_clk edge, under the power-on reset
            'rose_twice || (!G.u_reg_por_sync.stage2 && !G.u_reg_por_sync.stage3 && '
            '(rose || !G.u_reg_por_sync.stage1) && !G.u_reg_bridge.req_level && '
            '!G.u_reg_bridge.u_req_sync.stage1 && !G.u_reg_bridge.u_req_sync.stage2 && '
            '!G.u_reg_bridge.busy && !G.u_reg_bridge.acc_valid && !G.u_regs.acc_done && '
            '!G.u_reg_bridge.done_level && !G.u_reg_bridge.u_done_sync.stage1 && !G.u_reg_bridge.u_done_sync.stage2)',
            # every level of the request lasts a reg_clk cycle, so the core sees each one
            '!(G.u_reg_bridge.u_req_sync.stage1 != G.u_reg_bridge.req_level) || '
            '((request_before != G.u_reg_bridge.req_level) && (clk_edges_since <= 1))',
            '!(G.u_reg_bridge.u_req_sync.stage2 != G.u_reg_bridge.u_req_sync.stage1) || '
            '((G.u_reg_bridge.req_level == G.u_reg_bridge.u_req_sync.stage1) && '
            '(request_before != G.u_reg_bridge.req_level) && (clk_edges_since <= 2))',
            # one access at a time
            '!G.u_reg_bridge.busy || !G.u_reg_bridge.done_level',
            '!G.u_reg_bridge.acc_valid || (G.u_reg_bridge.busy && !G.u_regs.acc_done)',
            '!G.u_regs.acc_done || G.u_reg_bridge.busy',
            '!G.u_reg_bridge.busy || G.u_reg_bridge.acc_valid || G.u_regs.acc_done',
            '!G.u_map_pipe.sweep_busy || (!G.u_reg_bridge.busy && !G.u_reg_bridge.acc_valid && '
            '!G.u_reg_bridge.done_level)',
            # request behind an access
            '!(G.u_reg_bridge.busy || G.u_reg_bridge.done_level) || '
            '((!G.u_reg_bridge.req_level || G.u_reg_bridge.u_req_sync.stage1) && '
            '(!G.u_reg_bridge.u_req_sync.stage1 || G.u_reg_bridge.u_req_sync.stage2))',
            '!(G.u_reg_bridge.acc_valid && !G.u_reg_bridge.req_level && !G.u_reg_bridge.u_req_sync.stage1 && '
            '!G.u_reg_bridge.u_req_sync.stage2) || (request_before && clk_edges_since <= 3)',
            '!(G.u_regs.acc_done && !G.u_reg_bridge.req_level && !G.u_reg_bridge.u_req_sync.stage1 && '
            '!G.u_reg_bridge.u_req_sync.stage2) || (request_before && clk_edges_since <= 4)',
            '!(G.u_reg_bridge.done_level && !G.u_reg_bridge.req_level && !G.u_reg_bridge.u_req_sync.stage1 && '
            '!G.u_reg_bridge.u_req_sync.stage2) || (request_before && clk_edges_since <= 5)',
            # acknowledge synchronizer
            '!G.u_reg_bridge.busy || (!G.u_reg_bridge.u_done_sync.stage1 && !G.u_reg_bridge.u_done_sync.stage2)',
            '!(G.u_reg_bridge.req_level || G.u_reg_bridge.u_req_sync.stage1 || G.u_reg_bridge.u_req_sync.stage2) || '
            'G.u_reg_bridge.done_level || G.core_hold || '
            '(!G.u_reg_bridge.u_done_sync.stage1 && !G.u_reg_bridge.u_done_sync.stage2)',
            '!(G.u_reg_bridge.u_done_sync.stage2 && !G.u_reg_bridge.u_done_sync.stage1) || '
            '!G.u_reg_bridge.done_level',
            '!(G.u_reg_bridge.req_level && G.u_reg_bridge.u_done_sync.stage2) || G.core_hold || '
            '(G.u_reg_bridge.u_done_sync.stage1 && G.u_reg_bridge.done_level)',
            '!(request_before && !G.u_reg_bridge.req_level && !G.u_reg_bridge.u_done_sync.stage2 && '
            '!G.u_reg_bridge.por_wait) || G.core_rst || '
            '(G.u_map_pipe.sweep_busy && (G.u_map_pipe.sweep_count <= clk_edges_since + 30))',
            '!(G.u_reg_bridge.u_done_sync.stage1 && !G.u_reg_bridge.u_done_sync.stage2 && '
            '!G.u_reg_bridge.done_level && !G.core_hold) || G.u_reg_bridge.por_wait',
            # an acknowledge dropped by a core reset leaves the synchronizer early in the sweep
            '!(G.u_reg_bridge.u_done_sync.stage1 && !G.u_reg_bridge.done_level && G.u_map_pipe.sweep_busy && '
            '!G.core_rst) || (G.u_map_pipe.sweep_count <= clk_edges_since + 1)',
            '!(G.u_reg_bridge.u_done_sync.stage2 && !G.u_reg_bridge.done_level && G.u_map_pipe.sweep_busy && '
            '!G.core_rst) || (G.u_map_pipe.sweep_count <= clk_edges_since + 13)',
            # early read data, never taken
            '(G.u_reg_bridge.core_rdata == M.u_reg_bridge.core_rdata) || (!G.u_reg_bridge.done_level && '
            '!G.u_reg_bridge.u_done_sync.stage1 && !G.u_reg_bridge.u_done_sync.stage2)',
        ],
    },
    '2': {
        'change': ('zns_zone_alloc.sv', 296,
                   'if (!scan_active && !scan_done) begin',
                   "if (!scan_active && 1'b0) begin"),
        'keep': ['zns_zone_alloc', 'zns_regs'],
        'apart': [],
        'invariants': [],
    },
    '4': {
        'change': ('zns_reg_bridge.sv', 60,
                   'held_write <= reg_write;',
                   "held_write <= 1'b0;"),
        'keep': ['zns_reg_bridge', 'zns_regs', 'zns_map_pipe'],
        'cut': ['zns_noc_if', 'zns_dispatch', 'zns_gc_port'],
        'reg_clk_period': (7, 11),
        'apart': [],
        'invariants': [],
    },
}


def run(command, log, cwd):
    with open(log, 'w') as stream:
        return subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT).returncode


def read_list(path):
    names = []
    for line in open(path):
        line = line.split('#')[0].strip()
        if line:
            names.append(line)
    return names


def header(text, module):
    start = re.search(r'^module\s+%s\b' % module, text, re.M)
    end = re.compile(r'^\s*\);', re.M).search(text, start.end())
    return text[start.start():end.end()]


def ports(text, module):
    found = []
    for match in re.finditer(r'^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)', header(text, module), re.M):
        found.append((match.group(1), match.group(3)))
    return found


def stub(text, module):
    # Outputs are driven from wires that nothing drives, which become free inputs of the proof.
    body = [header(text, module), '']
    for match in re.finditer(r'^\s*output\s+logic\s*(\[[^\]]*\])?\s*(\w+)', header(text, module), re.M):
        body.append('  logic %s %s_proof_input;' % (match.group(1) or '', match.group(2)))
        body.append('  assign %s = %s_proof_input;' % (match.group(2), match.group(2)))
    return '\n'.join(body) + '\n\nendmodule\n'


def rename_modules(text, modules):
    pattern = re.compile(r'\b(%s)\b' % '|'.join(sorted(modules, key=len, reverse=True)))
    return pattern.sub(lambda match: match.group(1) + '_m', text)


def instances(module):
    if module in UNITS:
        return [UNITS[module]]
    if module in SUBUNITS:
        return [SUBUNITS[module]]
    return MACRO_WRAPPERS[module]


# SOURCES
def write_sources(work, mutant, spec):
    sources = read_list(os.path.join(ROOT, 'rtl', 'files.f'))
    texts = {path: open(os.path.join(ROOT, path)).read() for path in sources}
    modules = {}
    for path, text in texts.items():
        for match in re.finditer(r'^module\s+(\w+)', text, re.M):
            modules[match.group(1)] = path
    cut = [unit for unit in UNITS if unit not in spec['keep']]
    if 'zns_map_pipe' in spec['keep']:
        cut += list(MACRO_WRAPPERS) + spec.get('cut', [])

    file_name, line_number, old, new = spec['change']
    lines = texts['rtl/' + file_name].split('\n')
    if lines[line_number - 1].count(old) != 1:
        sys.exit('mutant %s: "%s" not found on line %d of %s' % (mutant, old, line_number, file_name))
    changed = dict(texts)
    lines[line_number - 1] = lines[line_number - 1].replace(old, new)
    changed['rtl/' + file_name] = '\n'.join(lines)

    cells = ['ICGx1_ASAP7_75t_L', 'AOI22x1_ASAP7_75t_L']
    cell_models = [os.path.join(ROOT, 'models', cell + '.v') for cell in cells]
    renamed = [name for name in modules if name != 'zns_pkg'] + cells
    written = []
    for side, side_texts in (('original', texts), ('mutant', changed)):
        folder = os.path.join(work, side)
        os.makedirs(folder, exist_ok=True)
        for path in sources:
            if side == 'mutant' and path.endswith('zns_pkg.sv'):
                continue
            text = side_texts[path]
            for module in cut:
                if modules.get(module) == path:
                    text = text[:text.index(header(text, module))] + stub(text, module)
            if side == 'mutant':
                text = rename_modules(text, renamed)
            target = os.path.join(folder, os.path.basename(path))
            with open(target, 'w') as stream:
                stream.write(text)
            written.append(target)
        for model in cell_models:
            text = open(model).read()
            if side == 'mutant':
                text = rename_modules(text, renamed)
            target = os.path.join(folder, os.path.basename(model))
            with open(target, 'w') as stream:
                stream.write(text)
            written.append(target)

    boxes = []
    for module in cut:
        for direction, name in ports(texts[modules[module]], module):
            for path in instances(module):
                boxes.append((direction, path + '.' + name))
    return written, boxes, texts[modules['manghen_zns']]


# HARNESS
# The rising clk edges in each reg_clk cycle are counted from snapshots taken on the rising
# reg_clk edges, so the count needs no clock of its own. A clk edge in the same step as a
# reg_clk edge counts in the cycle that this edge begins. The shortest cycle is checked only
# from the second reg_clk edge on, because the cycle before the first edge has no start.
def clock_rule():
    return ['',
            '  // CLOCK RULE',
            '  logic [5:0] clk_edges, edges_at_rise, edges_at_last_rise;',
            '  logic [5:0] clk_edges_since, last_period;',
            '  logic rose, rose_twice;',
            '',
            '  always_ff @(posedge clk)',
            "    clk_edges <= clk_edges + 6'd1;",
            '',
            '  always_ff @(posedge reg_clk) begin',
            '    edges_at_rise <= clk_edges;',
            '    edges_at_last_rise <= edges_at_rise;',
            "    rose <= 1'b1;",
            '    rose_twice <= rose_twice | rose;',
            '  end',
            '',
            '  assign clk_edges_since = clk_edges - edges_at_rise;',
            '  assign last_period = edges_at_rise - edges_at_last_rise;']


def write_harness(work, top_text, boxes, checks, period=None, dropped=(), observers=()):
    top_ports = ports(top_text, 'manghen_zns')
    lines = ['module mutant_proof (']
    inputs = [name for direction, name in top_ports if direction == 'input']
    widths = {}
    for match in re.finditer(r'^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)', header(top_text, 'manghen_zns'), re.M):
        widths[match.group(3)] = match.group(2) or ''
    lines.append(',\n'.join('  input logic %s %s' % (widths[name], name) for name in inputs))
    lines.append(');')
    lines.append('')
    for direction, name in top_ports:
        if direction == 'output':
            lines.append('  logic %s original_%s, mutant_%s;' % (widths[name], name, name))
    for side, module in (('original', 'manghen_zns'), ('mutant', 'manghen_zns_m')):
        connections = []
        for direction, name in top_ports:
            connections.append('    .%s(%s)' % (name, name if direction == 'input' else side + '_' + name))
        lines.append('')
        lines.append('  %s %s (' % (module, side))
        lines.append(',\n'.join(connections))
        lines.append('  );')
    if period is not None:
        lines += clock_rule()
    for clock, name, value in observers:
        lines += ['', '  logic %s;' % name, '', '  always_ff @(posedge %s)' % clock,
                  '    %s <= %s;' % (name, value.replace('G.', 'original.'))]
    lines.append('')
    lines.append('  // PROOF')
    lines.append('  always @* begin')
    lines.append("    assume (scan_en == 1'b0);")
    if period is not None and 'longest' not in dropped:
        lines.append("    assume (clk_edges_since <= 6'd%d);" % period[1])
    if period is not None and 'shortest' not in dropped:
        lines.append("    assume (!rose_twice || (last_period >= 6'd%d));" % period[0])
    for direction, name in top_ports:
        if direction == 'output':
            lines.append('    assert (original_%s == mutant_%s);' % (name, name))
    for direction, name in boxes:
        if direction == 'input':
            lines.append('    assert (original.%s == mutant.%s);' % (name, name))
    for check in checks:
        lines.append('    assert (%s);' % check)
    lines.append('  end')
    lines.append('')
    lines.append('endmodule')
    with open(os.path.join(work, 'mutant_proof.sv'), 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


def registers(work, sources):
    script = os.path.join(work, 'registers.ys')
    with open(script, 'w') as stream:
        stream.write('read_slang %s mutant_proof.sv --top mutant_proof\n' % ' '.join(sources))
        stream.write('proc\nopt_clean\nwrite_json registers.json\n')
    if run(['yosys', '-q', '-s', script], os.path.join(work, 'registers.log'), work):
        sys.exit('register list not written, see %s' % os.path.join(work, 'registers.log'))
    design = json.load(open(os.path.join(work, 'registers.json')))['modules']['mutant_proof']
    stored = set()
    for cell in design['cells'].values():
        if cell['type'] in ('$dff', '$dffe', '$adff', '$sdff', '$sdffe', '$dlatch', '$aldff'):
            stored.update(cell['connections']['Q'])
    found = set()
    for name, net in design['netnames'].items():
        if not name.startswith('original.') or net.get('hide_name'):
            continue
        if net['bits'] and all(bit in stored for bit in net['bits']):
            found.add(name[len('original.'):])
    memories = {}
    for memory, shape in design.get('memories', {}).items():
        if memory.startswith('original.'):
            offset = int(shape.get('start_offset', 0))
            memories[memory[len('original.'):]] = (offset, int(shape['size']))
    return sorted(found), memories


def write_job(work, sources, boxes, depth, timeout):
    names = [os.path.basename(os.path.dirname(path)) + '/' + os.path.basename(path) for path in sources]
    lines = ['[options]', 'mode prove', 'depth %d' % depth, 'multiclock on', 'timeout %d' % timeout, '',
             '[engines]', 'smtbmc yices', '',
             '[script]', 'read_slang %s mutant_proof.sv --top mutant_proof' % ' '.join(names),
             # the units' own assertions are left to the testbench
             'chformal -remove t:$check a:src=mutant_proof.sv:* %d',
             'delete w:*_proof_input %ci1 t:$buf %i']
    for direction, name in boxes:
        if direction == 'output':
            lines.append('connect -set mutant.%s_proof_input original.%s_proof_input' % (name, name))
    lines += ['prep -top mutant_proof', 'memory_map', 'opt_clean', 'setundef -undriven -anyseq',
              'clk2fflogic', 'formalff -anyinit2ff', 'setundef -zero -init', '', '[files]']
    lines += ['%s %s' % (name, path) for name, path in zip(names, sources)]
    lines.append('mutant_proof.sv %s' % os.path.join(work, 'mutant_proof.sv'))
    with open(os.path.join(work, 'proof.sby'), 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('mutant', choices=sorted(MUTANTS))
    parser.add_argument('work')
    parser.add_argument('--expect', choices=['pass', 'fail'], default='pass')
    parser.add_argument('--depth', type=int, default=4)
    parser.add_argument('--timeout', type=int, default=7200)
    parser.add_argument('--free-clocks', action='store_true', help='drop the clock rule of the entry')
    parser.add_argument('--stopping-clock', action='store_true',
                        help='drop only the longest reg_clk cycle, so that reg_clk may stop')
    arguments = parser.parse_args()
    spec = MUTANTS[arguments.mutant]
    work = os.path.abspath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # HARNESS AND REGISTER LIST
    sources, boxes, top_text = write_sources(work, arguments.mutant, spec)
    dropped = ['longest', 'shortest'] if arguments.free_clocks else ['longest'] if arguments.stopping_clock else []
    clocks = (spec.get('reg_clk_period'), dropped, spec.get('observers', ()))
    write_harness(work, top_text, boxes, [], *clocks)
    found, memories = registers(work, sources)

    # CHECKS
    checks = []
    for name in found:
        if any(name == item or name.startswith(item + '[') for item in spec['apart']):
            continue
        checks.append('original.%s == mutant.%s' % (name, name))
    for memory, (offset, size) in sorted(memories.items()):
        for index in range(offset, offset + size):
            checks.append('original.%s[%d] == mutant.%s[%d]' % (memory, index, memory, index))
    paired = len(checks)
    for invariant in spec['invariants']:
        checks.append(invariant.replace('G.', 'original.').replace('M.', 'mutant.'))
    write_harness(work, top_text, boxes, checks, *clocks)
    print('mutant %s: %d registers paired, %d apart, %d invariants, %d box pins' %
          (arguments.mutant, paired, len(spec['apart']), len(spec['invariants']), len(boxes)))

    # PROOF
    write_job(work, sources, boxes, arguments.depth, arguments.timeout)
    run(['sby', '-f', 'proof.sby'], os.path.join(work, 'proof.log'), work)
    status_path = os.path.join(work, 'proof', 'status')
    status = open(status_path).read().split()[0] if os.path.exists(status_path) else 'ERROR'
    for line in open(os.path.join(work, 'proof.log')):
        if 'summary:' in line and ('failed assertion' in line or 'successful proof' in line or 'returned' in line):
            print(line.split('summary:')[1].strip())
    print('mutant %s: %s, expected %s' % (arguments.mutant, status, arguments.expect.upper()))
    sys.exit(0 if status == arguments.expect.upper() else 1)


if __name__ == '__main__':
    main()
