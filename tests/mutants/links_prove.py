#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# links_prove.py    Proofs for changes in the links and weight rows
# ------------------------------------------------------------------------------
"""Proves a changed design equal to the RTL from a state of zeros, or shows
that it differs.

usage: links_prove.py NAME [--out DIR] [--seconds N]

Exit status: 0 proved, 1 a difference was found, 2 no answer (time-out or
tool failure). Every proof starts from all registers at zero, with every
input free in every step and scan_en at 0.
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
HERE = os.path.join(ROOT, 'tests', 'mutants')
RTL = os.path.join(ROOT, 'rtl')

# ==============================================================================
# Changes
# ==============================================================================

# (file, text, replacement); each text must occur exactly once
LOAD_EVERY_CYCLE = ('sga_cfg_receive.sv', 'assign load   = accept & ~acknowledge_q;',
                    "assign load   = accept & 1'b1;")
LOAD_ON_ACKNOWLEDGE = ('sga_cfg_receive.sv', 'assign load   = accept & ~acknowledge_q;',
                       'assign load   = accept & acknowledge_q;')
PIXEL_SIZE_ANY_BEAT = ('sga_seq.sv', 'assign pixel_size = (in_frame | (pin_beat & pin_first))',
                       "assign pixel_size = (in_frame | (pin_beat & 1'b1))")
DROP_INVERTED = ('sga_seq.sv', 'assign drop_now     = pair_drop | weight_drop;',
                 'assign drop_now     = pair_drop | ~weight_drop;')
RUN_NEAR_HELD = ('sga_seq.sv', '      run_near     <= entry_near[next_ptr[0]];',
                 '      run_near     <= run_near;')
RAM_CE_INVERTED = ('sga_wrow.sv', '.ce      (ram_ce),', '.ce      (~ram_ce),')
FREE_CLOCKS = ('links_cfg_pair.sv',
               'assign move_core  = core_full ? 1\'b0 : (core_short ? 1\'b1 : pick_core);',
               'assign move_core  = pick_core;')

SEQ_FILES = ['sga_pkg.sv', 'sga_icg.sv', 'sga_seq.sv']
WROW_FILES = ['sga_pkg.sv', 'sga_icg.sv', 'sga_ram_weight.sv', 'sga_wrow.sv']
CFG_FILES = ['sga_sync.sv', 'sga_icg.sv', 'sga_cfg_send.sv', 'sga_cfg_receive.sv']

# kind miter: the changed module against the original, outputs compared
# kind probe: a bound checker on the original module (or a changed copy)
# kind pair: configuration sender and receiver pairs, outputs compared
PROOFS = {
    'mutant_12': dict(kind='pair', change=LOAD_EVERY_CYCLE),
    'mutant_21': dict(kind='probe', top='sga_wrow', files=WROW_FILES,
                      probe='links_weight_reads.sv'),
    'mutant_25': dict(kind='miter', top='sga_seq', files=SEQ_FILES, change=PIXEL_SIZE_ANY_BEAT),
    'mutant_109': dict(kind='probe', top='sga_seq', files=SEQ_FILES, probe='links_run_near.sv'),
    'bad_12_acknowledge': dict(kind='pair', change=LOAD_ON_ACKNOWLEDGE),
    'bad_12_free_clocks': dict(kind='pair', change=LOAD_EVERY_CYCLE, wrapper=FREE_CLOCKS),
    'bad_21_ram_ce': dict(kind='probe', top='sga_wrow', files=WROW_FILES,
                          probe='links_weight_reads.sv', change=RAM_CE_INVERTED),
    'bad_25_drop': dict(kind='miter', top='sga_seq', files=SEQ_FILES, change=DROP_INVERTED),
    'bad_109_held': dict(kind='probe', top='sga_seq', files=SEQ_FILES, probe='links_run_near.sv',
                         change=RUN_NEAR_HELD),
}

# ==============================================================================
# Script pieces
# ==============================================================================

# Undriven bits are what Yosys's proc leaves on paths that assign nothing;
# they are set to 0 in both copies alike. Start values are set to 0 before
# any optimisation, because opt_dff may fold a register whose start value is
# open.
TO_AIGER = """clk2fflogic
opt -fast
setundef -zero -init
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -map {name}.map {name}.aig
"""


def changed_copy(work, change, module_from=None, module_to=None, source_dir=RTL):
    file_name, text, replacement = change
    source = open(os.path.join(source_dir, file_name)).read()
    if source.count(text) != 1:
        raise SystemExit(f'{file_name}: the text to change occurs {source.count(text)} times')
    source = source.replace(text, replacement)
    if module_from:
        source = source.replace(f'module {module_from} (', f'module {module_to} (', 1)
    path = os.path.join(work, 'changed_' + file_name)
    with open(path, 'w') as handle:
        handle.write(source)
    return path


def rtl_list(files, replaced=None):
    paths = []
    for name in files:
        if replaced and os.path.basename(replaced).endswith('_' + name):
            paths.append(replaced)
        else:
            paths.append(os.path.join(RTL, name))
    return ' '.join(paths)


def miter_script(work, name, proof):
    icg = os.path.join(HERE, 'links_icg.sv')
    changed = changed_copy(work, proof['change'])
    top = proof['top']
    copies = []
    for label, sources in (('gold', rtl_list(proof['files'])),
                           ('gate', rtl_list(proof['files'], changed))):
        copies.append(f"""read_slang --top {top} {icg} {sources}
hierarchy -top {top}
proc
flatten
chformal -remove
setundef -zero -init
setundef -undriven -zero
opt_clean
rename {top} {label}
design -stash {label}
""")
    return ''.join(copies) + f"""design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setundef -zero -init
opt_clean
""" + TO_AIGER.format(name=name)


def probe_script(work, name, proof):
    icg = os.path.join(HERE, 'links_icg.sv')
    probe = os.path.join(HERE, proof['probe'])
    changed = changed_copy(work, proof['change']) if 'change' in proof else None
    top = proof['top']
    return f"""read_slang --top {top} {icg} {rtl_list(proof['files'], changed)} {probe}
hierarchy -top {top}
proc
flatten
setundef -zero -init
chformal -remove t:$check a:src=*/rtl/* a:src=*changed_* %u %i
chformal -lower
setundef -undriven -anyseq w:*u_links_probe.pick
setundef -undriven -zero
delete -output *
delete -input w:scan_en
connect -nounset -set scan_en 1'b0
opt_clean
""" + TO_AIGER.format(name=name)


def pair_script(work, name, proof):
    icg = os.path.join(HERE, 'links_icg.sv')
    changed = changed_copy(work, proof['change'], 'sga_cfg_receive', 'sga_cfg_receive_changed')
    wrapper = os.path.join(HERE, 'links_cfg_pair.sv')
    if 'wrapper' in proof:
        wrapper = changed_copy(work, proof['wrapper'], source_dir=HERE)
    sources = ' '.join(os.path.join(RTL, f) for f in CFG_FILES)
    return f"""read_slang {icg} {sources} {changed} --top sga_cfg_send --top sga_cfg_receive --top sga_cfg_receive_changed
read_verilog -sv -formal {wrapper}
hierarchy -top links_cfg_pair
proc
flatten
setundef -zero -init
setundef -undriven -zero
opt_clean
""" + TO_AIGER.format(name=name)


SCRIPTS = {'miter': miter_script, 'probe': probe_script, 'pair': pair_script}

# ==============================================================================
# Run
# ==============================================================================


def verdict(log):
    if re.search(r'Networks are equivalent|Property proved', log):
        return 0, 'proved'
    match = re.search(r'was asserted in frame (\d+)', log)
    if match or re.search(r'NOT EQUIVALENT|not equivalent', log):
        frame = match.group(1) if match else '?'
        return 1, f'differs (step {frame})'
    return 2, 'no answer'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('name', choices=sorted(PROOFS))
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'mutants', 'links'))
    parser.add_argument('--seconds', type=int, default=1500)
    args = parser.parse_args()

    proof = PROOFS[args.name]
    work = os.path.abspath(os.path.join(args.out, args.name))
    os.makedirs(work, exist_ok=True)
    script = SCRIPTS[proof['kind']](work, args.name, proof)
    with open(os.path.join(work, 'prove.ys'), 'w') as handle:
        handle.write(script)

    env = dict(os.environ, TMPDIR='/tmp')
    result = subprocess.run(['yosys', '-q', '-l', 'yosys.log', 'prove.ys'], cwd=work, env=env,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f'{args.name}: FAIL, the model was not built (see {work}/yosys.log)')
        return 2

    # Signal correspondence settles the miters, PDR the probes
    engine = 'dprove' if proof['kind'] in ('miter', 'pair') else f'pdr -T {args.seconds}'
    command = f'read_aiger {args.name}.aig; print_stats; {engine}'
    try:
        result = subprocess.run(['yosys-abc', '-c', command], cwd=work, env=env, text=True,
                                capture_output=True, timeout=args.seconds + 120)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        log = 'time-out'
    with open(os.path.join(work, 'abc.log'), 'w') as handle:
        handle.write(f'yosys-abc -c "{command}"\n{log}')

    status, words = verdict(log)
    print(f'{args.name}: {words} ({engine.split()[0]}, {work}/abc.log)')
    return status


if __name__ == '__main__':
    sys.exit(main())
